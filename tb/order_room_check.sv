// Write order room check

`timescale 1ns/1ps

module order_room_check #(
  parameter int    DEPTH = 6,
  parameter string SLICE = "",
  parameter string FAIL_PREFIX = "BENCH FAIL"
) (
  input  logic       guard_clk,
  input  logic       reset,
  input  logic       push,
  input  logic       pop,
  input  logic [2:0] count,
  output logic [2:0] peak
);

  // Keep the highest count since reset
  always @(posedge guard_clk) begin
    if (reset)
      peak <= '0;
    else if (count > peak)
      peak <= count;
  end

  // Stop on a push into a full queue
  // The write buffer's proof against its earlier form assumes that this never
  // happens, so the bench holds every run to it.
  always @(posedge guard_clk) begin
    if (!reset && push && !pop && count >= 3'(DEPTH)) begin
      $display("%s write order queue of %s: push into a full queue (count %0d) at %0.3f ns",
               FAIL_PREFIX, SLICE, count, $realtime);
      $fatal(1, "write order queue overflow");
    end
  end

endmodule
