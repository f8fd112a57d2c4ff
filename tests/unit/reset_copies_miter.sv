// Reset synchronizer copies miter

module reset_copies_miter #(
  parameter int COPIES = 10
) (
  input  logic  clk,
  input  logic  reset_n_in,
  input  logic  test_mode,
  output logic  copy_rank,
  output logic  copy_differs,
  output logic  copies_disagree,
  output logic  port_differs
);

  logic [COPIES-1:0]  new_reset;
  logic               new_port_reset;
  logic               old_second;
  logic               old_delayed;
  logic               expected;

  reset_sync #(
    .COPIES (COPIES)
  ) u_new (
    .clk        (clk),
    .reset_n_in (reset_n_in),
    .test_mode  (test_mode),
    .reset      (new_reset),
    .port_reset (new_port_reset)
  );

  // Take the old second stage without its bypass
  reset_sync_frozen u_old (
    .clk        (clk),
    .reset_n_in (reset_n_in),
    .test_mode  (1'b0),
    .reset      (old_second)
  );

  // Delay the old second stage by the copy rank's edge
  always_ff @(posedge clk) begin
    old_delayed <= old_second;
  end

  // Expect one edge more than the old stage where there is a rank
  assign copy_rank = COPIES > 1;
  assign expected = test_mode ? !reset_n_in : (copy_rank ? old_delayed : old_second);

  // Compare every copy with the expected output, and the copies with each other
  assign copy_differs = new_reset != {COPIES{expected}};
  assign copies_disagree = (new_reset != '0) & (new_reset != '1);

  // Expect the port reset to follow the old second stage, one edge ahead of the copies
  assign port_differs = new_port_reset != (test_mode ? !reset_n_in : old_second);

endmodule
