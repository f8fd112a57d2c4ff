// Fabric response wait miter

module merge_wait_miter
  import guard_pkg::*;
(
  input  logic          clk,
  input  logic          reset,
  input  logic          decision_valid,
  input  notice_t       decision_notice,
  input  logic          slot_valid,
  input  notice_t       slot_notice,
  input  logic          fabric_rsp_valid,
  input  logic          fabric_rsp_last,
  output logic          overdue,
  output logic          late,
  output logic          state_differs
);

  logic [3:0]    local_free;
  logic          fabric_rsp_ready;
  logic          link_rsp_valid;
  logic          decision_push;
  logic          slot_push;
  logic [3:0]    waited;
  logic          waiting;
  logic          take;
  logic          pop;
  logic [1:0]    head_age;
  logic [1:0]    next_age;

  // Queue local notices only with room, as the request check does
  assign decision_push = decision_valid & (local_free != 4'd0);
  assign slot_push = slot_valid & (local_free > 4'(decision_push));

  // Hold the link port and the output stage ready, the condition of the bound
  // Tie test_enable low, because test mode forces every gate open
  response_merge u_merge (
    .clk               (clk),
    .reset             (reset),
    .port_reset        (reset),
    .test_enable       (1'b0),
    .decision_valid    (decision_push),
    .decision_notice   (decision_notice),
    .slot_valid        (slot_push),
    .slot_notice       (slot_notice),
    .local_free        (local_free),
    .fabric_rsp_valid  (fabric_rsp_valid),
    .fabric_rsp_ready  (fabric_rsp_ready),
    .fabric_rsp_data   ('0),
    .fabric_rsp_poison (1'b0),
    .fabric_rsp_tag    ('0),
    .fabric_rsp_last   (fabric_rsp_last),
    .link_rsp_valid    (link_rsp_valid),
    .link_rsp_ready    (1'b1),
    .link_rsp_data     (),
    .link_rsp_poison   (),
    .link_rsp_tag      (),
    .link_rsp_kind     (),
    .link_rsp_last     (),
    .link_rsp_local    (),
    .port_ready        (1'b1),
    .local_stays       (1'b0),
    .read_return       ()
  );

  // Count the cycles that the beat on offer has waited before this one
  assign waiting = fabric_rsp_valid & !fabric_rsp_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      waited <= '0;
    end else if (!waiting) begin
      waited <= '0;
    end else if (waited != 4'd15) begin
      waited <= waited + 4'd1;
    end
  end

  // Flag a ninth cycle on the port without a handshake
  assign overdue = waiting & (waited >= 4'd8);

  // Age the two beats taken and not yet handed to the output stage
  // A beat taken in cycle 0 must leave the merge by cycle 2, so that it is
  // offered on the link in cycle 3, inside the limit of four.
  assign take = fabric_rsp_valid & fabric_rsp_ready;
  assign pop = u_merge.fabric_pop;

  always_ff @(posedge clk) begin
    if (reset) begin
      head_age <= '0;
      next_age <= '0;
    end else begin
      if (pop) begin
        head_age <= (u_merge.fabric_count == 2'd2) ? next_age + 2'd1 : 2'd1;
      end else if (u_merge.fabric_count != 2'd0) begin
        head_age <= (head_age == 2'd3) ? head_age : head_age + 2'd1;
      end else begin
        head_age <= 2'd1;
      end
      next_age <= (u_merge.fabric_count == 2'd2 && !pop) ? next_age + 2'd1 : 2'd1;
    end
  end

  assign late = (u_merge.fabric_count != 2'd0) & ((head_age == 2'd3) | ((head_age == 2'd2) & !pop));

  // Match the merge's wait count and due flag to the cycles waited
  // and the owner to the queues it serves
  assign state_differs = (u_merge.wait_count != waited[2:0]) | (u_merge.fabric_due != (waited >= 4'd7))
                       | (u_merge.owner == 2'd3) | (u_merge.fabric_count == 2'd3)
                       | (u_merge.local_count > 4'(RESPONSE_DEPTH))
                       | ((u_merge.owner == 2'd0) & ((u_merge.fabric_count != 2'd0) | (u_merge.local_count != 4'd0)))
                       | ((u_merge.owner == 2'd1) & (u_merge.local_count == 4'd0))
                       | ((u_merge.owner != 2'd1) & u_merge.local_beat)
                       | ((u_merge.owner == 2'd2) & (u_merge.fabric_count == 2'd0) & !u_merge.fabric_open);

endmodule
