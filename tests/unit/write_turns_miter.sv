// Write buffer pick order properties

module write_turns_miter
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
  input  logic [5:0]    watched,
  output logic [3:0]    broken,
  output logic          state_differs
);

  localparam logic [1:0] FEED_IDLE = 2'd0;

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

  // Track the watched slot while it is ready for the feed and to leave
  // A pass is a start that takes another slot while the watched one waits.
  // The counts clear when the slot is taken and whenever it stops waiting.
  logic       feed_ready;
  logic       leave_ready;
  logic       feed_ready_before;
  logic       leave_ready_before;
  logic       feed_pass;
  logic       leave_pass;
  logic       feed_taken;
  logic       leave_taken;
  logic [6:0] feed_passes;
  logic [6:0] leave_passes;

  assign feed_ready = u_buffer.state[watched] == SLOT_READY;
  assign leave_ready = u_buffer.leave_vector[watched];
  assign feed_pass = feed_ready & u_buffer.feed_start & (u_buffer.feed_pick != watched);
  assign leave_pass = leave_ready & u_buffer.out_start & (u_buffer.leave_pick != watched);
  assign feed_taken = u_buffer.feed_start & (u_buffer.feed_pick == watched);
  assign leave_taken = u_buffer.out_start & (u_buffer.leave_pick == watched);

  always_ff @(posedge clk) begin
    if (reset) begin
      feed_ready_before <= 1'b0;
      leave_ready_before <= 1'b0;
      feed_passes <= '0;
      leave_passes <= '0;
    end else begin
      feed_ready_before <= feed_ready;
      leave_ready_before <= leave_ready;
      feed_passes <= (feed_ready & !feed_taken) ? feed_passes + 7'(feed_pass) : 7'd0;
      leave_passes <= (leave_ready & !leave_taken) ? leave_passes + 7'(leave_pass) : 7'd0;
    end
  end

  // Count the slots strictly between the last one taken and a candidate, going up and wrapping
  function automatic logic [5:0] after(input logic [5:0] last, input logic [5:0] slot);
    return slot - last - 6'd1;
  endfunction

  // Flag a pass that takes a slot beyond the watched one
  // A pick made while the watched slot already waited must come before it in
  // round-robin order from the last slot taken, so each such pass brings the
  // watched slot nearer the front. Only the first pass may jump it, when the
  // slot became ready after the pick was registered.
  assign broken[0] = feed_pass & feed_ready_before
                   & (after(u_buffer.line_slot, u_buffer.feed_pick) >= after(u_buffer.line_slot, watched));
  assign broken[2] = leave_pass & leave_ready_before
                   & (after(u_buffer.out_slot, u_buffer.leave_pick) >= after(u_buffer.out_slot, watched));

  // Flag a slot passed over a 64th time
  assign broken[1] = feed_passes > 7'd63;
  assign broken[3] = leave_passes > 7'd63;

  // Hold the invariants that make the bound inductive
  // A count above zero means that the slot also waited in the last cycle. A
  // pick registered while the slot waited, with the last slot taken since
  // unchanged, comes no later than the slot in round-robin order, so the
  // feed's pick is held only while the feed is idle, as line_slot changes
  // under feed_start. The passes so far and the slots still ahead of the
  // watched one make at most 63.
  logic feed_order_broken;
  logic leave_order_broken;
  logic count_broken;

  assign feed_order_broken = feed_ready_before & feed_ready & u_buffer.feed_waiting
                           & (u_buffer.feed_state == FEED_IDLE) & (u_buffer.feed_pick != watched)
                           & (after(u_buffer.line_slot, u_buffer.feed_pick) >= after(u_buffer.line_slot, watched));
  assign leave_order_broken = leave_ready_before & leave_ready & u_buffer.leave_valid
                            & (u_buffer.leave_pick != watched)
                            & (after(u_buffer.out_slot, u_buffer.leave_pick) >= after(u_buffer.out_slot, watched));
  assign count_broken = ((feed_passes != 7'd0) & !feed_ready_before)
                      | ((leave_passes != 7'd0) & !leave_ready_before)
                      | ((feed_passes != 7'd0) & ((feed_passes + 7'(after(u_buffer.line_slot, watched))) > 7'd63))
                      | ((leave_passes != 7'd0) & ((leave_passes + 7'(after(u_buffer.out_slot, watched))) > 7'd63));

  assign state_differs = feed_order_broken | leave_order_broken | count_broken;

endmodule
