// Response merge miter

module fabric_stage_miter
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
  output logic [8:0]    mismatch,
  output logic          state_differs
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

  // Tie test_enable low, because test mode forces every gate open and leaves the function undefined
  // Tie local_stays low, because the frozen merge has no output stage to hold a local beat;
  // the output stage's ready then selects between equal terms
  // Withdraw a fabric beat after six cycles without a handshake
  // The frozen merge has no bound on the wait, so a beat must not become due
  // here. The count mirrors the new file's wait count cycle for cycle.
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

  // Tie port_reset to reset, so that the port flops reset with the unit as in the reference
  response_merge u_new (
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
    .link_rsp_valid    (new_link_rsp_valid),
    .link_rsp_ready    (link_rsp_ready),
    .link_rsp_data     (new_link_rsp_data),
    .link_rsp_poison   (new_link_rsp_poison),
    .link_rsp_tag      (new_link_rsp_tag),
    .link_rsp_kind     (new_link_rsp_kind),
    .link_rsp_last     (new_link_rsp_last),
    .link_rsp_local    (),
    .port_ready        (link_rsp_ready),
    .local_stays       (1'b0),
    .read_return       (new_read_return)
  );

  response_merge_frozen u_old (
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
    .link_rsp_valid    (old_link_rsp_valid),
    .link_rsp_ready    (link_rsp_ready),
    .link_rsp_data     (old_link_rsp_data),
    .link_rsp_poison   (old_link_rsp_poison),
    .link_rsp_tag      (old_link_rsp_tag),
    .link_rsp_kind     (old_link_rsp_kind),
    .link_rsp_last     (old_link_rsp_last),
    .read_return       (old_read_return)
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

  // Match the two copies' registers for the unbounded proof
  // The control registers and local entries are the same in both. A fabric
  // entry whose stage_write bit is set has not yet been written from the
  // stage, so the frozen entry matches the staged beat, and the head selects
  // follow from the owner, the read pointer and stage_write.
  logic [8:0] control_differs;
  logic [7:0] local_differs;
  logic [1:0] entry_differs;
  logic [2:0] offer_expected;

  assign control_differs = {u_new.owner != u_old.owner, u_new.local_read != u_old.local_read,
                            u_new.local_count != u_old.local_count, u_new.local_beat != u_old.local_beat,
                            u_new.fabric_read != u_old.fabric_read, u_new.fabric_count != u_old.fabric_count,
                            u_new.fabric_open != u_old.fabric_open,
                            u_new.fabric_rsp_ready != u_old.fabric_rsp_ready,
                            u_new.owner == 2'd3};

  for (genvar e = 0; e < RESPONSE_DEPTH; e++) begin : g_local
    assign local_differs[e] = u_new.g_local[e].stored != u_old.g_local[e].stored;
  end

  for (genvar e = 0; e < 2; e++) begin : g_fabric
    assign entry_differs[e] = u_new.stage_write[e] ? (u_old.g_fabric[e].stored != u_new.stage_beat)
                                                   : (u_old.g_fabric[e].stored != u_new.g_fabric[e].stored);
  end

  always_comb begin
    offer_expected = '0;
    if (u_new.owner == 2'd2) begin
      offer_expected[2] = u_new.stage_write[u_new.fabric_read];
      offer_expected[u_new.fabric_read] = !u_new.stage_write[u_new.fabric_read];
    end
  end

  assign state_differs = (control_differs != '0) | (local_differs != '0) | (entry_differs != '0)
                       | ({u_new.offer_stage, u_new.offer_entry} != offer_expected)
                       | (u_new.wait_count != waited) | u_new.fabric_due;

endmodule
