// Response merge proof harness

module fabric_stage_harness (
  input  wire          reset,
  input  wire          decision_valid,
  input  wire [16:0]   decision_notice,
  input  wire          slot_valid,
  input  wire [16:0]   slot_notice,
  input  wire          fabric_rsp_valid,
  input  wire [255:0]  fabric_rsp_data,
  input  wire          fabric_rsp_poison,
  input  wire [13:0]   fabric_rsp_tag,
  input  wire          fabric_rsp_last,
  input  wire          link_rsp_ready,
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
  reg [255:0]  held_fabric_rsp_data;
  reg          held_fabric_rsp_poison;
  reg [13:0]   held_fabric_rsp_tag;
  reg          held_fabric_rsp_last;
  reg          held_link_rsp_ready;
  wire [8:0]   mismatch;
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
      held_fabric_rsp_data <= fabric_rsp_data;
      held_fabric_rsp_poison <= fabric_rsp_poison;
      held_fabric_rsp_tag <= fabric_rsp_tag;
      held_fabric_rsp_last <= fabric_rsp_last;
      held_link_rsp_ready <= link_rsp_ready;
    end
  end

  fabric_stage_miter u_miter (
    .clk               (clk),
    .reset             (held_reset),
    .decision_valid    (held_decision_valid),
    .decision_notice   (held_decision_notice),
    .slot_valid        (held_slot_valid),
    .slot_notice       (held_slot_notice),
    .fabric_rsp_valid  (held_fabric_rsp_valid),
    .fabric_rsp_data   (held_fabric_rsp_data),
    .fabric_rsp_poison (held_fabric_rsp_poison),
    .fabric_rsp_tag    (held_fabric_rsp_tag),
    .fabric_rsp_last   (held_fabric_rsp_last),
    .link_rsp_ready    (held_link_rsp_ready),
    .mismatch          (mismatch),
    .state_differs     (state_differs)
  );

  // Compare from the first rising edge on, since the reset cycle starts from arbitrary state
  assign differ = (clk | started) & (mismatch != 9'd0);

  // Flag a break in the register match that the unbounded proof carries
  // The match is left out while reset is asserted, because the first reset
  // edge writes local entries picked by each copy's arbitrary start pointers.
  // The second reset edge writes them all again from equal pointers.
  assign unmatched = (clk | started) & !held_reset & state_differs;
  assign failed = differ | unmatched;

endmodule
