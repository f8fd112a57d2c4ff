// Scan port timing check

`timescale 1ns/1ps

module scan_timing_check #(
  parameter int    SCAN_WIDTH = 18,
  parameter real   GUARD_PERIOD_NS = 0.889,
  parameter int    MULTICYCLE = 11,
  parameter real   INPUT_DELAY_NS = 0.445,
  parameter real   RESET_BEFORE_NS = 8 * 0.889,
  parameter string FAIL_PREFIX = "BENCH FAIL"
) (
  input logic                  guard_clk,
  input logic                  fabric_clk,
  input logic                  guard_rst_n,
  input logic                  fabric_rst_n,
  input logic                  scan_en,
  input logic                  test_mode,
  input logic [SCAN_WIDTH-1:0] scan_in
);

  // The flow's multicycles give these paths eleven guard periods from the launching edge
  localparam real WINDOW_NS = MULTICYCLE * GUARD_PERIOD_NS;
  localparam real SLACK_NS = 0.0005;

  realtime last_edge = -1.0e9;
  realtime scan_launch = -1.0e9;
  realtime test_change = -1.0e9;
  realtime reset_since = -1.0e9;
  bit      reset_held = 1'b0;
  bit      in_reset;

  assign in_reset = !guard_rst_n && !fabric_rst_n;

  task automatic fail(input string message);
    $display("%s scan timing: %0.3f ns: %s", FAIL_PREFIX, $realtime, message);
    $fatal(1, "scan timing rule broken");
  endtask

  // Record when both resets went low
  always @(in_reset) begin
    if (in_reset) begin
      reset_since = $realtime;
    end else if ($realtime > 0.0 && $realtime - test_change < WINDOW_NS - SLACK_NS) begin
      fail($sformatf("reset released %0.3f ns after test_mode changed, %0.3f ns needed",
                     $realtime - test_change, WINDOW_NS));
    end
  end

  // Launch scan_en and scan_in from a guard_clk edge, within the input delay
  always @(scan_en or scan_in) begin
    if ($realtime > 0.0) begin
      if ($realtime - last_edge > INPUT_DELAY_NS + SLACK_NS) begin
        fail($sformatf("scan_en or scan_in changed %0.3f ns after the last guard_clk edge, at most %0.3f ns allowed",
                       $realtime - last_edge, INPUT_DELAY_NS));
      end
      scan_launch = last_edge;
    end
  end

  // Change test_mode with scan_en low, and either inside a held reset or well before the next edge
  always @(test_mode) begin
    if ($realtime > 0.0) begin
      if (scan_en !== 1'b0) begin
        fail("test_mode changed while scan_en was high");
      end
      test_change = $realtime;
      reset_held = in_reset && $realtime - reset_since >= RESET_BEFORE_NS - SLACK_NS;
    end
  end

  task automatic check_edge(input string clock);
    if ($realtime - scan_launch < WINDOW_NS - SLACK_NS) begin
      fail($sformatf("%s edge %0.3f ns after the edge that launched scan_en or scan_in, %0.3f ns needed",
                     clock, $realtime - scan_launch, WINDOW_NS));
    end
    if ($realtime - test_change < WINDOW_NS - SLACK_NS && !reset_held) begin
      fail($sformatf("%s edge %0.3f ns after test_mode changed outside a held reset, %0.3f ns needed",
                     clock, $realtime - test_change, WINDOW_NS));
    end
  endtask

  always @(posedge guard_clk) begin
    check_edge("guard_clk");
    last_edge = $realtime;
  end

  always @(posedge fabric_clk) begin
    check_edge("fabric_clk");
  end

endmodule
