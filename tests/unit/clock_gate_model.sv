// Clock gate model

module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic reset,
  input  logic test_enable,
  output logic gated_clk
);

  logic enable_latched;

  // Sample the enable at the rising edge, where the latch closes
  // The latch passes the enable through while the clock is low, and with it
  // the model holds a combinational loop from a gated flop back to its own
  // gate, which the AIGER writer refuses. The miter's inputs change only
  // while the clock is low, so the flop holds what the latch would.
  always_ff @(posedge clk) begin
    enable_latched <= enable | reset | test_enable;
  end

  assign gated_clk = clk & enable_latched;

endmodule
