// Link response merge

module response_merge
  import guard_pkg::*;
(
  input  logic          clk,
  input  logic          reset,
  input  logic          port_reset,
  input  logic          test_enable,

  // Local responses, from the decision and from the write slots
  input  logic          decision_valid,
  input  notice_t       decision_notice,
  input  logic          slot_valid,
  input  notice_t       slot_notice,
  output logic [3:0]    local_free,

  input  logic          fabric_rsp_valid,
  output logic          fabric_rsp_ready,
  input  logic [255:0]  fabric_rsp_data,
  input  logic          fabric_rsp_poison,
  input  logic [13:0]   fabric_rsp_tag,
  input  logic          fabric_rsp_last,

  output logic          link_rsp_valid,
  input  logic          link_rsp_ready,
  output logic [255:0]  link_rsp_data,
  output logic          link_rsp_poison,
  output logic [13:0]   link_rsp_tag,
  output logic [1:0]    link_rsp_kind,
  output logic          link_rsp_last,
  output logic          link_rsp_local,
  // The link port's ready, and whether the output stage keeps a local beat
  // in its skid entry when that ready is low
  input  logic          port_ready,
  input  logic          local_stays,

  output logic          read_return
);

  typedef enum logic [1:0] {
    OWNER_IDLE   = 2'd0,
    OWNER_LOCAL  = 2'd1,
    OWNER_FABRIC = 2'd2
  } owner_t;

  typedef struct packed {
    logic [255:0] data;
    logic         poison;
    logic [13:0]  tag;
    logic         last;
  } beat_t;

  notice_t        local_entry [RESPONSE_DEPTH];
  logic           local_clk [RESPONSE_DEPTH];
  logic [RESPONSE_DEPTH-1:0] local_write;
  notice_t        local_data [RESPONSE_DEPTH];
  logic [2:0]     local_read;
  logic [3:0]     local_count;
  logic [3:0]     local_count_next;
  logic           local_beat;
  notice_t        local_head;

  beat_t          fabric_entry [2];
  logic           fabric_clk [2];
  logic [1:0]     fabric_write;
  beat_t          stage_beat;
  logic [1:0]     stage_write;
  logic           fabric_read;
  logic           fabric_read_next;
  logic [1:0]     fabric_count;
  logic [1:0]     fabric_count_next;
  logic           fabric_open;
  logic           fabric_open_next;
  logic           fabric_take;
  logic           offer_stage;
  logic [1:0]     offer_entry;
  logic           offer_stage_next;
  logic [1:0]     offer_entry_next;
  beat_t          fabric_head;

  owner_t         owner;
  owner_t         owner_next;
  logic           handshake;
  logic           local_pop;
  logic           fabric_pop;
  logic           boundary;
  logic           local_waiting;
  logic           ready_idle;
  logic           ready_idle_due;
  logic           ready_taken;
  logic           ready_idle_held;
  logic           ready_taken_held;
  (* keep *) logic ready_valid_open;
  (* keep *) logic ready_valid_held;
  (* keep *) logic ready_quiet_open;
  (* keep *) logic ready_quiet_held;
  logic           ready_with_valid;
  logic           ready_without_valid;
  logic [2:0]     wait_count;
  logic           fabric_due;
  logic [2:0]     wait_more;
  logic           due_more;

  // Queue local responses, the decision ahead of the slots
  always_comb begin
    logic [2:0] write_pointer;
    write_pointer = local_read + local_count[2:0];
    for (int e = 0; e < RESPONSE_DEPTH; e++) begin
      local_write[e] = 1'b0;
      local_data[e] = slot_notice;
      if (decision_valid && write_pointer == 3'(e)) begin
        local_write[e] = 1'b1;
        local_data[e] = decision_notice;
      end
      if (slot_valid && write_pointer + 3'(decision_valid) == 3'(e)) begin
        local_write[e] = 1'b1;
      end
    end
  end

  for (genvar e = 0; e < RESPONSE_DEPTH; e++) begin : g_local
    clock_gate u_local_gate (
      .clk         (clk),
      .enable      (local_write[e]),
      .reset       (reset),
      .test_enable (test_enable),
      .gated_clk   (local_clk[e])
    );

    notice_t stored;

    always_ff @(posedge local_clk[e]) begin
      stored <= local_data[e];
    end

    assign local_entry[e] = stored;
  end

  assign local_head = local_entry[local_read];
  assign local_free = 4'(RESPONSE_DEPTH) - local_count;

  // Buffer fabric beats
  assign fabric_take = fabric_rsp_valid & fabric_rsp_ready;

  always_comb begin
    fabric_write = '0;
    fabric_write[fabric_read ^ fabric_count[0]] = fabric_take;
  end

  // Stage every beat on ungated flops and write its entry one cycle later.
  // The port valid arrives too late to reach the entry gates in its own cycle.
  always_ff @(posedge clk) begin
    stage_beat <= {fabric_rsp_data, fabric_rsp_poison, fabric_rsp_tag, fabric_rsp_last};
  end

  for (genvar e = 0; e < 2; e++) begin : g_fabric
    clock_gate u_fabric_gate (
      .clk         (clk),
      .enable      (stage_write[e]),
      .reset       (reset),
      .test_enable (test_enable),
      .gated_clk   (fabric_clk[e])
    );

    beat_t stored;

    always_ff @(posedge fabric_clk[e]) begin
      stored <= stage_beat;
    end

    assign fabric_entry[e] = stored;
  end

  // Select the head from registered selects, all low unless the fabric owns the link
  assign fabric_head = ({$bits(beat_t){offer_stage}} & stage_beat)
                     | ({$bits(beat_t){offer_entry[0]}} & fabric_entry[0])
                     | ({$bits(beat_t){offer_entry[1]}} & fabric_entry[1]);

  // Drive the link from the owner of the current response
  always_comb begin
    link_rsp_valid = 1'b0;
    link_rsp_data = fabric_head.data;
    link_rsp_poison = fabric_head.poison;
    link_rsp_tag = fabric_head.tag;
    link_rsp_kind = KIND_READ;
    link_rsp_last = fabric_head.last;
    if (owner == OWNER_LOCAL) begin
      link_rsp_valid = 1'b1;
      link_rsp_poison = local_head.poison;
      link_rsp_tag = local_head.tag;
      link_rsp_kind = local_head.kind;
      link_rsp_last = (local_head.kind != KIND_READ) | local_beat;
    end else if (owner == OWNER_FABRIC) begin
      link_rsp_valid = fabric_count != 0;
    end
  end

  // Mark a local head for the output stage
  assign link_rsp_local = owner == OWNER_LOCAL;

  assign handshake = link_rsp_valid & link_rsp_ready;
  assign local_pop = handshake & (owner == OWNER_LOCAL) & link_rsp_last;
  assign fabric_pop = handshake & (owner == OWNER_FABRIC);
  assign boundary = (owner == OWNER_IDLE) | (handshake & link_rsp_last);
  assign read_return = fabric_pop & fabric_head.last;

  assign local_count_next = local_count + 4'(decision_valid) + 4'(slot_valid) - 4'(local_pop);
  assign fabric_count_next = fabric_count + 2'(fabric_take) - 2'(fabric_pop);
  assign fabric_read_next = fabric_read ^ fabric_pop;

  // Test the next local count for zero without waiting for its adder
  assign local_waiting = decision_valid | slot_valid | (local_count > 4'd1) | ((local_count == 4'd1) & !local_pop);

  // Pick the next owner, beats already taken first
  always_comb begin
    owner_next = owner;
    if (boundary) begin
      if (fabric_count_next != 0) begin
        owner_next = OWNER_FABRIC;
      end else if (local_waiting) begin
        owner_next = OWNER_LOCAL;
      end else begin
        owner_next = OWNER_IDLE;
      end
    end
  end

  // Offer the staged beat when it becomes the head, otherwise the head entry
  always_comb begin
    offer_stage_next = 1'b0;
    offer_entry_next = '0;
    if (owner_next == OWNER_FABRIC) begin
      offer_stage_next = fabric_write[fabric_read_next];
      offer_entry_next[fabric_read_next] = !fabric_write[fabric_read_next];
    end
  end

  // Count the cycles in which a fabric beat waits
  // Retry notices can keep a local response waiting in nearly every cycle, and
  // a pending key load or a commit drain may wait for this beat, so a beat
  // that has waited seven cycles is due and passes the local responses. Both
  // next values come from registers, and the port valid only gates them.
  assign wait_more = {3{!fabric_rsp_ready}} & (wait_count + 3'd1);
  assign due_more = !fabric_rsp_ready & (fabric_due | (wait_count == 3'd6));

  always_ff @(posedge clk) begin
    if (reset) begin
      wait_count <= '0;
      fabric_due <= 1'b0;
    end else begin
      wait_count <= {3{fabric_rsp_valid}} & wait_more;
      fabric_due <= fabric_rsp_valid & due_more;
    end
  end

  // Form the next ready for both values of fabric_take, and for both values
  // of the link port's ready, so that the port valid and the port ready only
  // select. The output stage holds a local beat in its skid entry when
  // !port_ready & local_stays; port_ready comes from the far edge. A due beat
  // passes the local responses only while port_ready is high, so a local beat
  // held in the skid entry still keeps the ready low.
  assign ready_idle = ((fabric_count - 2'(fabric_pop)) < 2'd2)
                    & (!local_waiting | fabric_open);
  assign ready_idle_due = ((fabric_count - 2'(fabric_pop)) < 2'd2)
                        & (!local_waiting | fabric_open | fabric_due);
  assign ready_taken = ((fabric_count + 2'd1 - 2'(fabric_pop)) < 2'd2)
                     & (!local_waiting | !fabric_rsp_last);
  assign ready_idle_held = ((fabric_count - 2'(fabric_pop)) < 2'd2)
                         & ((!local_waiting & !local_stays) | fabric_open);
  assign ready_taken_held = ((fabric_count + 2'd1 - 2'(fabric_pop)) < 2'd2)
                          & ((!local_waiting & !local_stays) | !fabric_rsp_last);

  // Resolve fabric_take and the reset ahead of both port inputs
  // Keep these nets, so that only the two port inputs remain to be selected
  // beside the flop. Written as one expression, the selects are folded back
  // into the count logic, and the port valid then passes several cells placed
  // away from its pin and from the ready flop. The port reset leaves reset
  // one edge ahead of the merge, so that the ready is already high in the
  // merge's first cycle out of reset.
  assign ready_valid_open = !port_reset & (fabric_rsp_ready ? ready_taken : ready_idle_due);
  assign ready_valid_held = !port_reset & (fabric_rsp_ready ? ready_taken_held : ready_idle_held);
  assign ready_quiet_open = !port_reset & ready_idle;
  assign ready_quiet_held = !port_reset & ready_idle_held;

  // Select on the port ready
  // These selects and the one at the flop are written as AND-OR, because
  // Yosys's coarse passes push a mux of two AND cells back through them, past
  // the kept nets, and the port inputs then enter the count logic again.
  // The two results are not kept, since ABC rebuilds the flop's input from
  // the four kept values anyway and a kept copy is left without loads.
  assign ready_with_valid = (port_ready & ready_valid_open) | (!port_ready & ready_valid_held);
  assign ready_without_valid = (port_ready & ready_quiet_open) | (!port_ready & ready_quiet_held);

  // Take no new fabric response while a local one waits
  always_comb begin
    fabric_open_next = fabric_open;
    if (fabric_take) begin
      fabric_open_next = !fabric_rsp_last;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      owner <= OWNER_IDLE;
      local_read <= '0;
      local_count <= '0;
      local_beat <= 1'b0;
      fabric_read <= 1'b0;
      fabric_count <= '0;
      fabric_open <= 1'b0;
      offer_stage <= 1'b0;
      offer_entry <= '0;
      // Copy the stage into both entries in the first cycle out of reset, so
      // that they hold the bus of the last reset cycle. link_rsp_data shows an
      // entry while a response waits between its beats.
      stage_write <= '1;
    end else begin
      owner <= owner_next;
      local_read <= local_read + 3'(local_pop);
      local_count <= local_count_next;
      if (handshake && owner == OWNER_LOCAL) begin
        local_beat <= !link_rsp_last;
      end
      fabric_read <= fabric_read_next;
      fabric_count <= fabric_count_next;
      fabric_open <= fabric_open_next;
      offer_stage <= offer_stage_next;
      offer_entry <= offer_entry_next;
      stage_write <= fabric_write;
    end
  end

  // Select on the port valid at the ready flop
  // Both values already hold the port reset, so the flop has no reset branch.
  always_ff @(posedge clk) begin
    fabric_rsp_ready <= (fabric_rsp_valid & ready_with_valid) | (!fabric_rsp_valid & ready_without_valid);
  end

endmodule
