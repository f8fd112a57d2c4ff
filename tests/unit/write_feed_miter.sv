// Write buffer feed properties

module write_feed_miter
  import guard_pkg::*;
(
  input  logic          clk,
  input  logic          reset,
  input  logic          allocate,
  input  logic          refill,
  input  logic          drop,
  input  logic [5:0]    target,
  input  logic          held,
  input  logic [1:0]    resends,
  input  request_t      word,
  input  logic          order_push,
  input  logic          release_valid,
  input  logic [5:0]    release_slot,
  input  logic          link_wr_valid,
  input  logic [63:0]   link_wr_mac,
  input  logic          link_wr_last,
  input  logic          line_ready,
  input  logic          result_valid,
  input  logic [5:0]    result_slot,
  input  logic          result_pass,
  input  logic          write_grant,
  input  logic          write_left,
  input  logic          beat_free,
  input  logic          notice_room,
  output logic [5:0]    broken,
  output logic          state_differs
);

  localparam logic [1:0] FEED_IDLE = 2'd0;
  localparam logic [1:0] FEED_GATHER = 2'd1;
  localparam logic [1:0] FEED_OFFER = 2'd2;
  localparam logic [2:0] OUT_IDLE = 3'd0;
  localparam logic [2:0] OUT_WORD = 3'd1;

  logic [63:0]   occupied;
  logic [2:0]    order_free;
  logic          line_valid;
  logic [5:0]    line_slot;
  logic [5:0]    line_key;
  logic [39:0]   line_address;
  logic [63:0]   line_mac;
  logic          write_valid;
  request_t      write_word;
  logic          notice_valid;
  notice_t       notice;
  logic          room;
  logic          allocate_taken;
  logic          refill_taken;
  logic          drop_taken;
  logic          push_taken;
  logic          result_taken;
  slot_state_t   target_state;

  // Drive the decisions that the request check can make
  // A write is allocated a free slot, and a resend refills or drops its own
  // waiting slot. Every write pushes an order, and only an allocated or
  // refilled one stores its beats. All of it waits for room in the order
  // queue. Results come only for a slot under check. Without these rules a
  // slot being fed could be rewritten, which the request check never does.
  assign target_state = u_buffer.state[target];
  assign room = order_free != 3'd0;
  assign allocate_taken = room & allocate & (target_state == SLOT_FREE);
  assign refill_taken = room & !allocate & refill & (target_state == SLOT_RESEND);
  assign drop_taken = room & !allocate & !refill & drop & (target_state == SLOT_RESEND);
  assign push_taken = room & (order_push | allocate_taken | refill_taken | drop_taken);
  assign result_taken = result_valid & (u_buffer.state[result_slot] == SLOT_CHECK);

  // Tie test_enable low, because test mode forces every gate open
  write_buffer u_buffer (
    .clk            (clk),
    .reset          (reset),
    .port_reset     (reset),
    .test_enable    (1'b0),
    .epoch          (1'b0),
    .load_key       ('0),
    .compare_line   ('0),
    .compare_tag    ('0),
    .line_match     (),
    .tag_match      (),
    .occupied       (occupied),
    .waiting        (),
    .free_index     (),
    .free_count     (),
    .leaving        (),
    .allocate       (allocate_taken),
    .refill         (refill_taken),
    .drop           (drop_taken),
    .target         (target),
    .held           (held),
    .resends        (resends),
    .word           (word),
    .word_epoch     (1'b0),
    .order_push     (push_taken),
    .order_store    (allocate_taken | refill_taken),
    .order_free     (order_free),
    .release_valid  (release_valid),
    .release_slot   (release_slot),
    .link_wr_valid  (link_wr_valid),
    .link_wr_ready  (),
    .link_wr_data   ('0),
    .link_wr_mac    (link_wr_mac),
    .link_wr_last   (link_wr_last),
    .framing_valid  (),
    .framing_record (),
    .line_valid     (line_valid),
    .line_ready     (line_ready),
    .line_slot      (line_slot),
    .line_key       (line_key),
    .line_address   (line_address),
    .line_half0     (),
    .line_half1     (),
    .line_mac       (line_mac),
    .result_valid   (result_taken),
    .result_slot    (result_slot),
    .result_pass    (result_pass),
    .write_valid    (write_valid),
    .write_word     (write_word),
    .write_grant    (write_grant),
    .write_left     (write_left),
    .beat_load      (),
    .beat_data      (),
    .beat_poison    (),
    .beat_last      (),
    .beat_free      (beat_free),
    .poison_valid   (),
    .poison_record  (),
    .notice_valid   (notice_valid),
    .notice         (notice),
    .notice_room    (notice_room),
    .key_in_slots   (),
    .old_in_slots   ()
  );

  // Count the feed's cycles in FEED_GATHER
  logic [1:0] gather_cycles;

  always_ff @(posedge clk) begin
    if (reset || u_buffer.feed_state != FEED_GATHER) begin
      gather_cycles <= '0;
    end else if (gather_cycles != 2'd3) begin
      gather_cycles <= gather_cycles + 2'd1;
    end
  end

  // Check the offered line against its slot
  // The MAC is checked at the watched address of the register file model,
  // which may be any slot.
  logic watched_line;

  assign watched_line = line_slot == u_buffer.u_macs.u_ram.watched;
  assign broken[0] = line_valid & ((line_key != u_buffer.slot_key[line_slot])
                                 | (line_address != u_buffer.slot_line[line_slot]));
  assign broken[1] = line_valid & watched_line & (line_mac != u_buffer.u_macs.u_ram.watched_word);

  // Check the write-out word and the retry notice against their slots
  request_t out_word;

  assign out_word = {u_buffer.slot_tag[u_buffer.out_slot], OP_WRITE, u_buffer.slot_key[u_buffer.out_slot],
                     u_buffer.slot_line[u_buffer.out_slot]};
  assign broken[2] = write_valid & (write_word != out_word);
  assign broken[3] = notice_valid & (notice.kind == KIND_RETRY)
                   & (notice.tag != u_buffer.slot_tag[u_buffer.notice_pick]);

  // Flag a third cycle of gathering, so that the line is offered by the third cycle after feed_start
  assign broken[4] = (u_buffer.feed_state == FEED_GATHER) & (gather_cycles >= 2'd2);

  // Flag a fetch within two cycles of the last one
  // The write-out word and a retry notice yield the shared read only to
  // feed_fetch, so they then wait at most one cycle in three for the feed.
  logic [1:0] fetch_history;

  always_ff @(posedge clk) begin
    if (reset) begin
      fetch_history <= '0;
    end else begin
      fetch_history <= {fetch_history[0], u_buffer.feed_fetch};
    end
  end

  assign broken[5] = u_buffer.feed_fetch & (fetch_history != 2'd0);

  // Hold the invariants that make the properties inductive
  // Every live order that stores its beats names a slot in SLOT_FILL, no two
  // of them the same slot, and neither the slot whose second beat is staged.
  // Each registered pick names a slot in the state that its action takes, and
  // the fed slot stays ready until the line is accepted.
  localparam int DEPTH = WRITE_ORDER_DEPTH;

  logic [DEPTH-1:0] live;
  logic [DEPTH-1:0] live_store;
  logic [DEPTH-1:0] order_differs;

  for (genvar e = 0; e < DEPTH; e++) begin : g_order
    logic [3:0]       distance;
    logic [DEPTH-1:0] clash;

    assign distance = (e >= u_buffer.order_read) ? 4'(e) - 4'(u_buffer.order_read)
                                                 : 4'(e) + 4'(DEPTH) - 4'(u_buffer.order_read);
    assign live[e] = distance < 4'(u_buffer.order_count);
    assign live_store[e] = live[e] & u_buffer.g_order[e].stored.store;
    assign order_differs[e] = live_store[e] & (u_buffer.state[u_buffer.g_order[e].stored.slot] != SLOT_FILL);

    for (genvar f = 0; f < DEPTH; f++) begin : g_other
      if (f != e) begin : g_pair
        assign clash[f] = live_store[e] & live_store[f]
                           & (u_buffer.g_order[e].stored.slot == u_buffer.g_order[f].stored.slot);
      end else begin : g_self
        assign clash[f] = u_buffer.stage_write1 & live_store[e]
                           & (u_buffer.g_order[e].stored.slot == u_buffer.stage_slot);
      end
    end
  end

  logic [DEPTH*DEPTH-1:0] clashes;

  for (genvar e = 0; e < DEPTH; e++) begin : g_clash
    assign clashes[e * DEPTH +: DEPTH] = g_order[e].clash;
  end

  logic order_broken;
  logic stage_broken;
  logic pick_broken;
  logic feed_broken;
  logic meta_broken;
  slot_state_t out_state_slot;
  slot_state_t leave_state;

  assign order_broken = (order_differs != '0) | (clashes != '0)
                      | (u_buffer.order_read >= 3'(DEPTH)) | (u_buffer.order_count > 3'(DEPTH))
                      | (u_buffer.beat_ready != (u_buffer.order_count != 3'd0));

  assign stage_broken = ((u_buffer.stage_write0 | u_buffer.stage_write1)
                         & (u_buffer.state[u_buffer.stage_slot] != SLOT_FILL))
                      | (u_buffer.stage_write0 & !u_buffer.beat)
                      | (u_buffer.stage_write1 & u_buffer.beat);

  assign out_state_slot = u_buffer.state[u_buffer.out_slot];
  assign leave_state = u_buffer.state[u_buffer.leave_pick];
  assign pick_broken = (u_buffer.feed_waiting & (u_buffer.state[u_buffer.feed_pick] != SLOT_READY))
                     | (u_buffer.notice_waiting & (u_buffer.state[u_buffer.notice_pick] != SLOT_NOTICE))
                     | (u_buffer.leave_valid & (leave_state != SLOT_PASSED) & (leave_state != SLOT_POISONED)
                        & (leave_state != SLOT_DROPPED))
                     | (((u_buffer.out_state != OUT_IDLE) | u_buffer.done_left) & (out_state_slot != SLOT_OUT))
                     | (u_buffer.done_left & (u_buffer.out_state != OUT_IDLE));

  // Hold the fed slot, its fetched metadata and its MAC from the fetch to the accept
  logic fetched;

  assign fetched = (u_buffer.feed_state == FEED_OFFER)
                 | ((u_buffer.feed_state == FEED_GATHER) & !u_buffer.feed_fetch);
  assign feed_broken = (u_buffer.feed_state == 2'd3)
                     | (fetch_history[0] & (u_buffer.feed_state == FEED_IDLE))
                     | ((u_buffer.feed_state != FEED_IDLE) & (u_buffer.state[line_slot] != SLOT_READY))
                     | (u_buffer.feed_fetch != ((u_buffer.feed_state == FEED_GATHER) & (gather_cycles == 2'd0)))
                     | (u_buffer.feed_fetch & !(u_buffer.feed_need0 & u_buffer.feed_need1))
                     | ((u_buffer.feed_state == FEED_IDLE) & (gather_cycles != 2'd0))
                     | ((u_buffer.feed_state == FEED_GATHER) & !u_buffer.feed_fetch
                        & ((u_buffer.feed_need0 & u_buffer.feed_need1)
                           | (u_buffer.feed_need0 & u_buffer.stage_write0)
                           | (u_buffer.feed_need1 & u_buffer.stage_write1)))
                     | (fetched & ((line_key != u_buffer.slot_key[line_slot])
                                   | (line_address != u_buffer.slot_line[line_slot])))
                     | (fetched & watched_line & (u_buffer.u_macs.read_data != u_buffer.u_macs.u_ram.watched_word));

  // Hold the shared read's registered slot to the fed, write-out or notice slot
  assign meta_broken = u_buffer.meta_slot != (u_buffer.feed_fetch ? u_buffer.line_slot
                                              : (u_buffer.out_state == OUT_WORD) ? u_buffer.out_slot
                                              : u_buffer.notice_pick);

  assign state_differs = order_broken | stage_broken | pick_broken | feed_broken | meta_broken;

endmodule
