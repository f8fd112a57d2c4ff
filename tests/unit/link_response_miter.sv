// Link response pair miter

module link_response_miter
  import guard_pkg::*;
(
  input  logic          clk,
  input  logic          reset,
  input  logic          decision_valid,
  input  notice_t       decision_notice,
  input  logic          slot_valid,
  input  notice_t       slot_notice,
  input  logic          fabric_rsp_valid,
  input  logic [255:0]  fabric_rsp_data,
  input  logic          fabric_rsp_poison,
  input  logic [13:0]   fabric_rsp_tag,
  input  logic          fabric_rsp_last,
  input  logic          link_rsp_ready,
  output logic [8:0]    mismatch
);

  logic [3:0]    new_local_free;
  logic          new_fabric_rsp_ready;
  logic          new_link_rsp_valid;
  logic [255:0]  new_link_rsp_data;
  logic          new_link_rsp_poison;
  logic [13:0]   new_link_rsp_tag;
  logic [1:0]    new_link_rsp_kind;
  logic          new_link_rsp_last;
  logic          new_read_return;

  logic [3:0]    old_local_free;
  logic          old_fabric_rsp_ready;
  logic          old_link_rsp_valid;
  logic [255:0]  old_link_rsp_data;
  logic          old_link_rsp_poison;
  logic [13:0]   old_link_rsp_tag;
  logic [1:0]    old_link_rsp_kind;
  logic          old_link_rsp_last;
  logic          old_read_return;

  // Head of each merge, into its output stage
  logic          new_head_valid;
  logic          new_head_ready;
  logic [255:0]  new_head_data;
  logic          new_head_poison;
  logic [13:0]   new_head_tag;
  logic [1:0]    new_head_kind;
  logic          new_head_last;
  logic          new_head_local;
  logic          new_head_return;
  logic          new_local_stays;

  logic          old_head_valid;
  logic          old_head_ready;
  logic [255:0]  old_head_data;
  logic          old_head_poison;
  logic [13:0]   old_head_tag;
  logic [1:0]    old_head_kind;
  logic          old_head_last;
  logic          old_head_local;
  logic          old_head_return;
  logic          old_local_held;

  // Withdraw a fabric beat after six cycles without a handshake
  // The reference has no bound on the wait, so a beat must not become due here.
  // The count mirrors the new merge's wait count cycle for cycle.
  logic [2:0]    waited;
  logic          fabric_valid;

  assign fabric_valid = fabric_rsp_valid & (waited != 3'd6);

  always_ff @(posedge clk) begin
    if (reset) begin
      waited <= '0;
    end else begin
      waited <= (fabric_valid & !new_fabric_rsp_ready) ? waited + 3'd1 : 3'd0;
    end
  end

  // Wire the new pair as in the slice
  // Tie test_enable low, because test mode forces every gate open and leaves the function undefined
  // Tie port_reset to reset, so that the port flops reset with the unit as in the reference
  response_merge u_new_merge (
    .clk               (clk),
    .reset             (reset),
    .port_reset        (reset),
    .test_enable       (1'b0),
    .decision_valid    (decision_valid),
    .decision_notice   (decision_notice),
    .slot_valid        (slot_valid),
    .slot_notice       (slot_notice),
    .local_free        (new_local_free),
    .fabric_rsp_valid  (fabric_valid),
    .fabric_rsp_ready  (new_fabric_rsp_ready),
    .fabric_rsp_data   (fabric_rsp_data),
    .fabric_rsp_poison (fabric_rsp_poison),
    .fabric_rsp_tag    (fabric_rsp_tag),
    .fabric_rsp_last   (fabric_rsp_last),
    .link_rsp_valid    (new_head_valid),
    .link_rsp_ready    (new_head_ready),
    .link_rsp_data     (new_head_data),
    .link_rsp_poison   (new_head_poison),
    .link_rsp_tag      (new_head_tag),
    .link_rsp_kind     (new_head_kind),
    .link_rsp_last     (new_head_last),
    .link_rsp_local    (new_head_local),
    .port_ready        (link_rsp_ready),
    .local_stays       (new_local_stays),
    .read_return       (new_head_return)
  );

  response_output u_new_output (
    .clk             (clk),
    .reset           (reset),
    .port_reset      (reset),
    .test_enable     (1'b0),
    .head_valid      (new_head_valid),
    .head_ready      (new_head_ready),
    .head_data       (new_head_data),
    .head_poison     (new_head_poison),
    .head_tag        (new_head_tag),
    .head_kind       (new_head_kind),
    .head_last       (new_head_last),
    .head_return     (new_head_return),
    .head_local      (new_head_local),
    .local_stays     (new_local_stays),
    .link_rsp_valid  (new_link_rsp_valid),
    .link_rsp_ready  (link_rsp_ready),
    .link_rsp_data   (new_link_rsp_data),
    .link_rsp_poison (new_link_rsp_poison),
    .link_rsp_tag    (new_link_rsp_tag),
    .link_rsp_kind   (new_link_rsp_kind),
    .link_rsp_last   (new_link_rsp_last),
    .read_return     (new_read_return)
  );

  // Wire the frozen pair as in the slice at that commit
  response_merge_frozen u_old_merge (
    .clk               (clk),
    .reset             (reset),
    .test_enable       (1'b0),
    .decision_valid    (decision_valid),
    .decision_notice   (decision_notice),
    .slot_valid        (slot_valid),
    .slot_notice       (slot_notice),
    .local_free        (old_local_free),
    .fabric_rsp_valid  (fabric_valid),
    .fabric_rsp_ready  (old_fabric_rsp_ready),
    .fabric_rsp_data   (fabric_rsp_data),
    .fabric_rsp_poison (fabric_rsp_poison),
    .fabric_rsp_tag    (fabric_rsp_tag),
    .fabric_rsp_last   (fabric_rsp_last),
    .link_rsp_valid    (old_head_valid),
    .link_rsp_ready    (old_head_ready),
    .link_rsp_data     (old_head_data),
    .link_rsp_poison   (old_head_poison),
    .link_rsp_tag      (old_head_tag),
    .link_rsp_kind     (old_head_kind),
    .link_rsp_last     (old_head_last),
    .link_rsp_local    (old_head_local),
    .local_held        (old_local_held),
    .read_return       (old_head_return)
  );

  response_output_frozen u_old_output (
    .clk             (clk),
    .reset           (reset),
    .test_enable     (1'b0),
    .head_valid      (old_head_valid),
    .head_ready      (old_head_ready),
    .head_data       (old_head_data),
    .head_poison     (old_head_poison),
    .head_tag        (old_head_tag),
    .head_kind       (old_head_kind),
    .head_last       (old_head_last),
    .head_return     (old_head_return),
    .head_local      (old_head_local),
    .local_held      (old_local_held),
    .link_rsp_valid  (old_link_rsp_valid),
    .link_rsp_ready  (link_rsp_ready),
    .link_rsp_data   (old_link_rsp_data),
    .link_rsp_poison (old_link_rsp_poison),
    .link_rsp_tag    (old_link_rsp_tag),
    .link_rsp_kind   (old_link_rsp_kind),
    .link_rsp_last   (old_link_rsp_last),
    .read_return     (old_read_return)
  );

  // Flag each output that differs
  assign mismatch[0] = new_local_free != old_local_free;
  assign mismatch[1] = new_fabric_rsp_ready != old_fabric_rsp_ready;
  assign mismatch[2] = new_link_rsp_valid != old_link_rsp_valid;
  assign mismatch[3] = new_link_rsp_data != old_link_rsp_data;
  assign mismatch[4] = new_link_rsp_poison != old_link_rsp_poison;
  assign mismatch[5] = new_link_rsp_tag != old_link_rsp_tag;
  assign mismatch[6] = new_link_rsp_kind != old_link_rsp_kind;
  assign mismatch[7] = new_link_rsp_last != old_link_rsp_last;
  assign mismatch[8] = new_read_return != old_read_return;

endmodule
