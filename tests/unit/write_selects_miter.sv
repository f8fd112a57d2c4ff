// Write buffer select miter

module write_selects_miter
  import guard_pkg::*;
(
  input  logic          clk,
  input  logic          reset,
  input  logic          epoch,
  input  logic [5:0]    load_key,
  input  logic [39:0]   compare_line,
  input  logic [13:0]   compare_tag,
  input  logic          allocate,
  input  logic          refill,
  input  logic          drop,
  input  logic [5:0]    target,
  input  logic          held,
  input  logic [1:0]    resends,
  input  request_t      word,
  input  logic          word_epoch,
  input  logic          order_push,
  input  logic          order_store,
  input  logic          release_valid,
  input  logic [5:0]    release_slot,
  input  logic          link_wr_valid,
  input  logic [255:0]  link_wr_data,
  input  logic [63:0]   link_wr_mac,
  input  logic          link_wr_last,
  input  logic          result_valid,
  input  logic [5:0]    result_slot,
  input  logic          result_pass,
  input  logic          write_grant,
  input  logic          write_left,
  input  logic          beat_free,
  input  logic          notice_room,
  output logic [29:0]    mismatch,
  output logic          state_differs
);

  logic [63:0]   new_line_match;
  logic [63:0]   new_tag_match;
  logic [63:0]   new_occupied;
  logic [63:0]   new_waiting;
  logic [5:0]    new_free_index;
  logic [6:0]    new_free_count;
  logic [63:0]   new_leaving;
  logic [2:0]    new_order_free;
  logic          new_link_wr_ready;
  logic          new_framing_valid;
  logic [63:0]   new_framing_record;
  logic          new_line_valid;
  logic [5:0]    new_line_slot;
  logic [5:0]    new_line_key;
  logic [39:0]   new_line_address;
  logic [255:0]  new_line_half0;
  logic [255:0]  new_line_half1;
  logic [63:0]   new_line_mac;
  logic          new_write_valid;
  logic [63:0]   new_write_word;
  logic          new_beat_load;
  logic [255:0]  new_beat_data;
  logic          new_beat_poison;
  logic          new_beat_last;
  logic          new_poison_valid;
  logic [63:0]   new_poison_record;
  logic          new_notice_valid;
  logic [16:0]   new_notice;
  logic          new_key_in_slots;
  logic          new_old_in_slots;

  logic [63:0]   old_line_match;
  logic [63:0]   old_tag_match;
  logic [63:0]   old_occupied;
  logic [63:0]   old_waiting;
  logic [5:0]    old_free_index;
  logic [6:0]    old_free_count;
  logic [63:0]   old_leaving;
  logic [2:0]    old_order_free;
  logic          old_link_wr_ready;
  logic          old_framing_valid;
  logic [63:0]   old_framing_record;
  logic          old_line_valid;
  logic [5:0]    old_line_slot;
  logic [5:0]    old_line_key;
  logic [39:0]   old_line_address;
  logic [255:0]  old_line_half0;
  logic [255:0]  old_line_half1;
  logic [63:0]   old_line_mac;
  logic          old_write_valid;
  logic [63:0]   old_write_word;
  logic          old_beat_load;
  logic [255:0]  old_beat_data;
  logic          old_beat_poison;
  logic          old_beat_last;
  logic          old_poison_valid;
  logic [63:0]   old_poison_record;
  logic          old_notice_valid;
  logic [16:0]   old_notice;
  logic          old_key_in_slots;
  logic          old_old_in_slots;
  logic          order_taken;

  // Push a decided write only while the order queue has room
  // The request check admits a request only with room in the queue for every
  // request in flight, so order_push never meets a zero order_free. The new
  // port ready sums the count at 32 bits and the old one wraps it at three, so
  // after a push into the full queue, a push at a count of seven sets the
  // ready in the new file and clears it in the old one.
  assign order_taken = order_push & (old_order_free != 3'd0);

  // Wire the new module
  // Tie test_enable low, because test mode forces every gate open and leaves the function undefined
  // Tie line_ready low in both copies, so that the engine feed never starts.
  // Since RTL change 23 the feed reads the shared metadata and the MAC a cycle
  // after feed_start, and the write-out word and retry notices yield to it in
  // that cycle, so with a feed running the two files differ at their ports.
  // Nothing here covers the feed, line_key, line_address, line_mac or that
  // yield, which make unit-write-feed proves on the new file alone.
  // Tie port_reset to reset, so that the port flops reset with the unit as in the reference
  write_buffer u_new (
    .clk                (clk),
    .reset              (reset),
    .port_reset         (reset),
    .test_enable        (1'b0),
    .epoch              (epoch),
    .load_key           (load_key),
    .compare_line       (compare_line),
    .compare_tag        (compare_tag),
    .line_match         (new_line_match),
    .tag_match          (new_tag_match),
    .occupied           (new_occupied),
    .waiting            (new_waiting),
    .free_index         (new_free_index),
    .free_count         (new_free_count),
    .leaving            (new_leaving),
    .allocate           (allocate),
    .refill             (refill),
    .drop               (drop),
    .target             (target),
    .held               (held),
    .resends            (resends),
    .word               (word),
    .word_epoch         (word_epoch),
    .order_push         (order_taken),
    .order_store        (order_store),
    .order_free         (new_order_free),
    .release_valid      (release_valid),
    .release_slot       (release_slot),
    .link_wr_valid      (link_wr_valid),
    .link_wr_ready      (new_link_wr_ready),
    .link_wr_data       (link_wr_data),
    .link_wr_mac        (link_wr_mac),
    .link_wr_last       (link_wr_last),
    .framing_valid      (new_framing_valid),
    .framing_record     (new_framing_record),
    .line_valid         (new_line_valid),
    .line_ready         (1'b0),
    .line_slot          (new_line_slot),
    .line_key           (new_line_key),
    .line_address       (new_line_address),
    .line_half0         (new_line_half0),
    .line_half1         (new_line_half1),
    .line_mac           (new_line_mac),
    .result_valid       (result_valid),
    .result_slot        (result_slot),
    .result_pass        (result_pass),
    .write_valid        (new_write_valid),
    .write_word         (new_write_word),
    .write_grant        (write_grant),
    .write_left         (write_left),
    .beat_load          (new_beat_load),
    .beat_data          (new_beat_data),
    .beat_poison        (new_beat_poison),
    .beat_last          (new_beat_last),
    .beat_free          (beat_free),
    .poison_valid       (new_poison_valid),
    .poison_record      (new_poison_record),
    .notice_valid       (new_notice_valid),
    .notice             (new_notice),
    .notice_room        (notice_room),
    .key_in_slots       (new_key_in_slots),
    .old_in_slots       (new_old_in_slots)
  );

  // Wire the module of the parent commit
  write_buffer_frozen u_old (
    .clk                (clk),
    .reset              (reset),
    .test_enable        (1'b0),
    .epoch              (epoch),
    .load_key           (load_key),
    .compare_line       (compare_line),
    .compare_tag        (compare_tag),
    .line_match         (old_line_match),
    .tag_match          (old_tag_match),
    .occupied           (old_occupied),
    .waiting            (old_waiting),
    .free_index         (old_free_index),
    .free_count         (old_free_count),
    .leaving            (old_leaving),
    .allocate           (allocate),
    .refill             (refill),
    .drop               (drop),
    .target             (target),
    .held               (held),
    .resends            (resends),
    .word               (word),
    .word_epoch         (word_epoch),
    .order_push         (order_taken),
    .order_store        (order_store),
    .order_free         (old_order_free),
    .release_valid      (release_valid),
    .release_slot       (release_slot),
    .link_wr_valid      (link_wr_valid),
    .link_wr_ready      (old_link_wr_ready),
    .link_wr_data       (link_wr_data),
    .link_wr_mac        (link_wr_mac),
    .link_wr_last       (link_wr_last),
    .framing_valid      (old_framing_valid),
    .framing_record     (old_framing_record),
    .line_valid         (old_line_valid),
    .line_ready         (1'b0),
    .line_slot          (old_line_slot),
    .line_key           (old_line_key),
    .line_address       (old_line_address),
    .line_half0         (old_line_half0),
    .line_half1         (old_line_half1),
    .line_mac           (old_line_mac),
    .result_valid       (result_valid),
    .result_slot        (result_slot),
    .result_pass        (result_pass),
    .write_valid        (old_write_valid),
    .write_word         (old_write_word),
    .write_grant        (write_grant),
    .write_left         (write_left),
    .beat_load          (old_beat_load),
    .beat_data          (old_beat_data),
    .beat_poison        (old_beat_poison),
    .beat_last          (old_beat_last),
    .beat_free          (beat_free),
    .poison_valid       (old_poison_valid),
    .poison_record      (old_poison_record),
    .notice_valid       (old_notice_valid),
    .notice             (old_notice),
    .notice_room        (notice_room),
    .key_in_slots       (old_key_in_slots),
    .old_in_slots       (old_old_in_slots)
  );

  // Flag each output that differs
  assign mismatch[0] = new_line_match != old_line_match;
  assign mismatch[1] = new_tag_match != old_tag_match;
  assign mismatch[2] = new_occupied != old_occupied;
  assign mismatch[3] = new_waiting != old_waiting;
  assign mismatch[4] = new_free_index != old_free_index;
  assign mismatch[5] = new_free_count != old_free_count;
  assign mismatch[6] = new_leaving != old_leaving;
  assign mismatch[7] = new_order_free != old_order_free;
  assign mismatch[8] = new_link_wr_ready != old_link_wr_ready;
  assign mismatch[9] = new_framing_valid != old_framing_valid;
  assign mismatch[10] = new_framing_record != old_framing_record;
  assign mismatch[11] = new_line_valid != old_line_valid;
  // Compare line_slot only under line_valid, which qualifies it at the port
  // Since line_slot loads on the free clock under feed_start alone, a reset
  // no longer loads it with feed_pick as the gated flop of the reference did.
  // With the feed held idle it is therefore not compared at all.
  assign mismatch[12] = new_line_valid & (new_line_slot != old_line_slot);
  assign mismatch[13] = new_line_key != old_line_key;
  assign mismatch[14] = new_line_address != old_line_address;
  assign mismatch[15] = new_line_half0 != old_line_half0;
  assign mismatch[16] = new_line_half1 != old_line_half1;
  assign mismatch[17] = new_line_mac != old_line_mac;
  assign mismatch[18] = new_write_valid != old_write_valid;
  assign mismatch[19] = new_write_word != old_write_word;
  assign mismatch[20] = new_beat_load != old_beat_load;
  assign mismatch[21] = new_beat_data != old_beat_data;
  // Compare the beat's poison flag only where the egress takes it, because
  // out_poison has no reset and loads only when a slot starts to leave
  assign mismatch[22] = new_beat_load & (new_beat_poison != old_beat_poison);
  assign mismatch[23] = new_beat_last != old_beat_last;
  assign mismatch[24] = new_poison_valid != old_poison_valid;
  assign mismatch[25] = new_poison_record != old_poison_record;
  assign mismatch[26] = new_notice_valid != old_notice_valid;
  assign mismatch[27] = new_notice != old_notice;
  assign mismatch[28] = new_key_in_slots != old_key_in_slots;
  assign mismatch[29] = new_old_in_slots != old_old_in_slots;

  // Match every register of the two copies for the unbounded proof
  // Each register is compared with its namesake where the old copy has one.
  // The new copy's meta_slot, where the old one has none, is compared with
  // the slot that the old copy selects after the feed: out_slot in OUT_WORD,
  // else notice_pick. line_slot is left out, and the feed is held idle with
  // feed_fetch low, since with the feed idle line_slot reaches nothing but
  // its own port. The memory models are cut out of both copies and their
  // read data shared, so their input pins are matched here instead. The order
  // read pointer is held to the six entries, because a read past them is
  // undefined and each copy would get a value of its own. The order count is
  // held to six and the beat ready to a nonzero count, as from reset, since
  // the two files form the port ready differently at a count of seven.
  localparam logic [1:0] FEED_IDLE = 2'd0;
  localparam logic [2:0] OUT_WORD = 3'd1;

  logic [63:0] slot_differs;

  for (genvar i = 0; i < 64; i++) begin : g_slot
    assign slot_differs[i] = (u_new.state[i] != u_old.state[i])
                           | (u_new.slot_resends[i] != u_old.slot_resends[i])
                           | (u_new.g_meta[i].stored_line != u_old.g_meta[i].stored_line)
                           | (u_new.g_meta[i].stored_key != u_old.g_meta[i].stored_key)
                           | (u_new.g_meta[i].stored_tag != u_old.g_meta[i].stored_tag)
                           | (u_new.g_meta[i].stored_epoch != u_old.g_meta[i].stored_epoch);
  end

  logic [WRITE_ORDER_DEPTH-1:0] order_differs;

  for (genvar e = 0; e < WRITE_ORDER_DEPTH; e++) begin : g_order
    assign order_differs[e] = u_new.g_order[e].stored != u_old.g_order[e].stored;
  end

  logic register_differs;
  logic memory_differs;

  assign register_differs = (slot_differs != '0) | (order_differs != '0)
                          | (u_new.slot_held != u_old.slot_held)
                          | (u_new.free_index != u_old.free_index) | (u_new.free_count != u_old.free_count)
                          | (u_new.feed_waiting != u_old.feed_waiting) | (u_new.feed_pick != u_old.feed_pick)
                          | (u_new.notice_waiting != u_old.notice_waiting) | (u_new.notice_pick != u_old.notice_pick)
                          | (u_new.order_read != u_old.order_read) | (u_new.order_count != u_old.order_count)
                          | (u_new.order_read >= 3'(WRITE_ORDER_DEPTH))
                          | (u_new.order_count > 3'(WRITE_ORDER_DEPTH))
                          | (u_new.beat_ready != (u_new.order_count != 3'd0))
                          | (u_new.beat != u_old.beat) | (u_new.beat_ready != u_old.beat_ready)
                          | (u_new.link_wr_ready != u_old.link_wr_ready)
                          | (u_new.stage_data != u_old.stage_data) | (u_new.stage_mac != u_old.stage_mac)
                          | (u_new.stage_slot != u_old.stage_slot)
                          | (u_new.stage_write0 != u_old.stage_write0) | (u_new.stage_write1 != u_old.stage_write1)
                          | (u_new.line_key != u_old.line_key)
                          | (u_new.line_address != u_old.line_address)
                          | (u_new.feed_state != u_old.feed_state) | (u_new.feed_state != FEED_IDLE)
                          | u_new.feed_fetch
                          | (u_new.feed_need0 != u_old.feed_need0) | (u_new.feed_need1 != u_old.feed_need1)
                          | (u_new.leave_valid != u_old.leave_valid) | (u_new.leave_pick != u_old.leave_pick)
                          | (u_new.leave_drop != u_old.leave_drop) | (u_new.leave_poison != u_old.leave_poison)
                          | (u_new.out_state != u_old.out_state) | (u_new.out_slot != u_old.out_slot)
                          | (u_new.out_poison != u_old.out_poison) | (u_new.out_tag != u_old.out_tag)
                          | (u_new.done_left != u_old.done_left)
                          | (u_new.meta_slot != ((u_old.out_state == OUT_WORD) ? u_old.out_slot : u_old.notice_pick));

  // Compare what each memory samples: enables always, the address and data where they are used
  assign memory_differs = (u_new.u_wbuf0.enable != u_old.u_wbuf0.enable)
                        | (u_new.u_wbuf0.enable & ((u_new.u_wbuf0.write != u_old.u_wbuf0.write)
                                                 | (u_new.u_wbuf0.address != u_old.u_wbuf0.address)))
                        | (u_new.u_wbuf0.enable & u_new.u_wbuf0.write
                           & (u_new.u_wbuf0.write_data != u_old.u_wbuf0.write_data))
                        | (u_new.u_wbuf1.enable != u_old.u_wbuf1.enable)
                        | (u_new.u_wbuf1.enable & ((u_new.u_wbuf1.write != u_old.u_wbuf1.write)
                                                 | (u_new.u_wbuf1.address != u_old.u_wbuf1.address)))
                        | (u_new.u_wbuf1.enable & u_new.u_wbuf1.write
                           & (u_new.u_wbuf1.write_data != u_old.u_wbuf1.write_data))
                        | (u_new.u_macs.write_enable != u_old.u_macs.write_enable)
                        | (u_new.u_macs.write_enable & ((u_new.u_macs.write_address != u_old.u_macs.write_address)
                                                      | (u_new.u_macs.write_data != u_old.u_macs.write_data)))
                        | (u_new.u_macs.read_enable != u_old.u_macs.read_enable)
                        | (u_new.u_macs.read_enable & (u_new.u_macs.read_address != u_old.u_macs.read_address));

  assign state_differs = register_differs | memory_differs;

endmodule
