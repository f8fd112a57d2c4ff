// Scan lockup latch

module scan_lockup #(
  parameter int WIDTH = 16
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  // Keep the latch output, so that each latch is named after this instance
  // and not after the next slice's scan_in net
  (* keep *) logic [WIDTH-1:0] held;

  // Open the latch while the clock is low
  always_latch begin
    if (!clk) begin
      held = data_in;
    end
  end

  assign data_out = held;

endmodule
