// Fabric response wait harness

module merge_wait_harness (
  input  wire          reset,
  input  wire          decision_valid,
  input  wire [16:0]   decision_notice,
  input  wire          slot_valid,
  input  wire [16:0]   slot_notice,
  input  wire          fabric_rsp_valid,
  input  wire          fabric_rsp_last,
  output wire          differ,
  output wire          unmatched,
  output wire          failed
);

  reg          clk = 1'b0;
  reg          started = 1'b0;
  reg          held_reset = 1'b1;
  reg          held_decision_valid;
  reg [16:0]   held_decision_notice;
  reg          held_slot_valid;
  reg [16:0]   held_slot_notice;
  reg          held_fabric_rsp_valid;
  reg          held_fabric_rsp_last;
  wire         overdue;
  wire         late;
  wire         state_differs;

  // Toggle the clock every solver step, so a cycle is a low step then a high step
  always @($global_clock) begin
    clk <= !clk;
  end

  // Change the inputs at falling edges only, and hold reset through the first two cycles
  always @($global_clock) begin
    if (clk) begin
      started <= 1'b1;
      held_reset <= reset | !started;
      held_decision_valid <= decision_valid;
      held_decision_notice <= decision_notice;
      held_slot_valid <= slot_valid;
      held_slot_notice <= slot_notice;
      held_fabric_rsp_valid <= fabric_rsp_valid;
      held_fabric_rsp_last <= fabric_rsp_last;
    end
  end

  merge_wait_miter u_miter (
    .clk              (clk),
    .reset            (held_reset),
    .decision_valid   (held_decision_valid),
    .decision_notice  (held_decision_notice),
    .slot_valid       (held_slot_valid),
    .slot_notice      (held_slot_notice),
    .fabric_rsp_valid (held_fabric_rsp_valid),
    .fabric_rsp_last  (held_fabric_rsp_last),
    .overdue          (overdue),
    .late             (late),
    .state_differs    (state_differs)
  );

  // Flag an overdue or late beat and a break in the state match, out of reset
  assign differ = (clk | started) & !held_reset & (overdue | late);
  assign unmatched = (clk | started) & !held_reset & state_differs;
  assign failed = differ | unmatched;

endmodule
