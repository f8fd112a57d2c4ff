// Fabric egress miter

module fabric_egress_miter
  import guard_pkg::*;
(
  input  logic          clk,
  input  logic          reset,
  input  logic          decision_valid,
  input  request_t      decision_word,
  input  logic          side_room,
  input  logic          tracker_valid,
  input  request_t      tracker_word,
  input  logic          write_valid,
  input  request_t      write_word,
  input  logic          beat_load,
  input  logic [255:0]  beat_data,
  input  logic          beat_poison,
  input  logic          beat_last,
  input  logic          fabric_req_ready,
  input  logic          fabric_wr_ready,
  output logic [2:0]    queue_free,
  output logic          control_differs,
  output logic          data_differs,
  output logic          state_differs
);

  logic          new_tracker_grant;
  logic          new_write_grant;
  logic [2:0]    new_queue_free;
  logic          new_beat_free;
  logic          new_write_left;
  logic          new_req_valid;
  logic [63:0]   new_req_data;
  logic          new_wr_valid;
  logic [255:0]  new_wr_data;
  logic          new_wr_poison;
  logic          new_wr_last;
  logic          old_tracker_grant;
  logic          old_write_grant;
  logic [2:0]    old_queue_free;
  logic          old_beat_free;
  logic          old_write_left;
  logic          old_req_valid;
  logic [63:0]   old_req_data;
  logic          old_wr_valid;
  logic [255:0]  old_wr_data;
  logic          old_wr_poison;
  logic          old_wr_last;

  // Tie test_enable low, because test mode opens every gate
  // Tie port_reset to reset, so that the port flops reset with the unit as in the reference
  fabric_egress u_new (
    .clk              (clk),
    .reset            (reset),
    .port_reset       (reset),
    .test_enable      (1'b0),
    .decision_valid   (decision_valid),
    .decision_word    (decision_word),
    .side_room        (side_room),
    .tracker_valid    (tracker_valid),
    .tracker_word     (tracker_word),
    .tracker_grant    (new_tracker_grant),
    .write_valid      (write_valid),
    .write_word       (write_word),
    .write_grant      (new_write_grant),
    .queue_free       (new_queue_free),
    .beat_load        (beat_load),
    .beat_data        (beat_data),
    .beat_poison      (beat_poison),
    .beat_last        (beat_last),
    .beat_free        (new_beat_free),
    .write_left       (new_write_left),
    .fabric_req_valid (new_req_valid),
    .fabric_req_ready (fabric_req_ready),
    .fabric_req_data  (new_req_data),
    .fabric_wr_valid  (new_wr_valid),
    .fabric_wr_ready  (fabric_wr_ready),
    .fabric_wr_data   (new_wr_data),
    .fabric_wr_poison (new_wr_poison),
    .fabric_wr_last   (new_wr_last)
  );

  fabric_egress_frozen u_old (
    .clk              (clk),
    .reset            (reset),
    .test_enable      (1'b0),
    .decision_valid   (decision_valid),
    .decision_word    (decision_word),
    .side_room        (side_room),
    .tracker_valid    (tracker_valid),
    .tracker_word     (tracker_word),
    .tracker_grant    (old_tracker_grant),
    .write_valid      (write_valid),
    .write_word       (write_word),
    .write_grant      (old_write_grant),
    .queue_free       (old_queue_free),
    .beat_load        (beat_load),
    .beat_data        (beat_data),
    .beat_poison      (beat_poison),
    .beat_last        (beat_last),
    .beat_free        (old_beat_free),
    .write_left       (old_write_left),
    .fabric_req_valid (old_req_valid),
    .fabric_req_ready (fabric_req_ready),
    .fabric_req_data  (old_req_data),
    .fabric_wr_valid  (old_wr_valid),
    .fabric_wr_ready  (fabric_wr_ready),
    .fabric_wr_data   (old_wr_data),
    .fabric_wr_poison (old_wr_poison),
    .fabric_wr_last   (old_wr_last)
  );

  assign queue_free = old_queue_free;

  // Flag each group of outputs that differs
  // The request word counts only while it is offered. In a reset cycle the
  // register loads the head slot in one file and the decided read in the other.
  assign control_differs = (new_tracker_grant != old_tracker_grant) | (new_write_grant != old_write_grant)
                         | (new_queue_free != old_queue_free) | (new_beat_free != old_beat_free)
                         | (new_write_left != old_write_left) | (new_req_valid != old_req_valid)
                         | (new_wr_valid != old_wr_valid);
  assign data_differs = (old_req_valid & (new_req_data != old_req_data)) | (new_wr_data != old_wr_data)
                      | (new_wr_poison != old_wr_poison) | (new_wr_last != old_wr_last);

  // Gather both queues' slots
  request_t new_slot [EGRESS_DEPTH];
  request_t old_slot [EGRESS_DEPTH];

  for (genvar e = 0; e < EGRESS_DEPTH; e++) begin : g_slot
    assign new_slot[e] = u_new.g_queue[e].stored;
    assign old_slot[e] = u_old.g_queue[e].stored;
  end

  // Match the two copies' registers for the unbounded proof
  // The read pointers may differ, since the new file skips the slot of every
  // read that goes straight to the register, so the queues are matched entry
  // by entry from each pointer up to the count.
  always_comb begin
    logic [3:0] new_index;
    logic [3:0] old_index;
    state_differs = (u_new.queue_count != u_old.queue_count) | (u_old.queue_count > 3'(EGRESS_DEPTH))
                  | (u_new.queue_read >= 3'(EGRESS_DEPTH)) | (u_old.queue_read >= 3'(EGRESS_DEPTH))
                  | (u_new.write_first != u_old.write_first);
    for (int i = 0; i < EGRESS_DEPTH; i++) begin
      new_index = 4'(u_new.queue_read) + 4'(i);
      old_index = 4'(u_old.queue_read) + 4'(i);
      if (new_index >= 4'(EGRESS_DEPTH)) begin
        new_index = new_index - 4'(EGRESS_DEPTH);
      end
      if (old_index >= 4'(EGRESS_DEPTH)) begin
        old_index = old_index - 4'(EGRESS_DEPTH);
      end
      if (3'(i) < u_old.queue_count && new_slot[new_index[2:0]] != old_slot[old_index[2:0]]) begin
        state_differs = 1'b1;
      end
    end
  end

endmodule
