// Reset synchronizer copies harness

module reset_copies_harness (
  input  wire  reset_n_in,
  input  wire  test_mode,
  output wire  differ
);

  reg   clk = 1'b0;
  reg   started = 1'b0;
  reg   settled = 1'b0;
  reg   filled = 1'b0;
  reg   held_reset_n_in;
  reg   held_test_mode;
  wire  copy_rank;
  wire  copy_differs;
  wire  copies_disagree;
  wire  port_differs;
  wire  second_edge;
  wire  third_edge;

  // Toggle the clock every solver step, so a cycle is a low step then a high step
  always @($global_clock) begin
    clk <= !clk;
  end

  // Change the inputs at falling edges only
  // The reset port stays free from the first cycle, which includes the held
  // reset of power-up and every other start.
  always @($global_clock) begin
    if (clk) begin
      started <= 1'b1;
      settled <= started;
      filled <= settled;
      held_reset_n_in <= reset_n_in;
      held_test_mode <= test_mode;
    end
  end

  reset_copies_miter u_miter (
    .clk             (clk),
    .reset_n_in      (held_reset_n_in),
    .test_mode       (held_test_mode),
    .copy_rank       (copy_rank),
    .copy_differs    (copy_differs),
    .copies_disagree (copies_disagree),
    .port_differs    (port_differs)
  );

  // Mark the steps from the second and from the third rising edge
  assign second_edge = (clk & started) | settled;
  assign third_edge = (clk & settled) | filled;

  // Compare the copies with each other from the first rising edge
  // Every flop of both modules starts free and unrelated. One edge makes the
  // copies agree. Two edges fill both second stages from the same inputs, and
  // a third fills the copy rank and the delayed old stage. The port reset
  // comes from the second stage and is compared from the second edge.
  assign differ = ((clk | started) & copies_disagree)
                | ((copy_rank ? third_edge : second_edge) & copy_differs)
                | (second_edge & port_differs);

endmodule
