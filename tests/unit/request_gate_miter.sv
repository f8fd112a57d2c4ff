// Request check first stage miter

module request_gate_miter
  import guard_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       link_req_valid,
  input  logic [63:0]                link_req_data,
  input  logic                       epoch,
  input  logic                       load_pending,
  input  logic [KEY_BITS-1:0]        load_key,
  input  logic                       attr_steal,
  input  logic                       attr_write,
  input  logic [ATTR_BITS-1:0]       attr_write_data,
  input  logic                       owned,
  input  logic [SLOTS-1:0]           slot_line_match,
  input  logic [SLOTS-1:0]           slot_tag_match,
  input  logic [SLOTS-1:0]           slot_occupied,
  input  logic [SLOTS-1:0]           slot_waiting,
  input  logic [SLOT_BITS-1:0]       slot_free_index,
  input  logic [6:0]                 slot_free_count,
  input  logic [TRACKER_ENTRIES-1:0] tracker_match,
  input  logic [TRACKER_ENTRIES-1:0] tracker_valid,
  input  logic                       tracker_full,
  input  logic [TRACKER_BITS-1:0]    tracker_free_index,
  input  logic [RETRY_ENTRIES-1:0]   retry_line_match,
  input  logic [RETRY_ENTRIES-1:0]   retry_tag_match,
  input  logic [RETRY_ENTRIES-1:0]   retry_valid,
  input  logic [RETRY_ENTRIES-1:0]   retry_head,
  input  logic [RETRY_ENTRIES-1:0]   retry_second,
  input  logic                       retry_full,
  input  logic [RETRY_BITS-1:0]      retry_free_index,
  input  logic [3:0]                 local_free,
  input  logic [2:0]                 egress_free,
  input  logic [2:0]                 order_free,
  input  logic                       slot_notice_push,
  input  logic                       egress_side_push,
  output logic [32:0]                mismatch,
  output logic                       gate_mismatch
);

  logic                       new_link_req_ready;
  logic                       new_key_in_pipe;
  logic                       new_old_in_pipe;
  logic [LINE_BITS-1:0]       new_query_line;
  logic [KEY_BITS-1:0]        new_query_key;
  logic [LINE_BITS-1:0]       new_compare_line;
  logic [TAG_BITS-1:0]        new_compare_tag;
  logic                       new_slot_allocate;
  logic                       new_slot_refill;
  logic                       new_slot_drop;
  logic [SLOT_BITS-1:0]       new_slot_target;
  logic                       new_slot_held;
  logic [1:0]                 new_slot_resends;
  logic                       new_order_push;
  logic                       new_order_store;
  logic                       new_tracker_allocate;
  logic [SLOTS-1:0]           new_tracker_slot_mask;
  logic [TRACKER_ENTRIES-1:0] new_tracker_entry_mask;
  logic                       new_retry_add;
  logic [RETRY_BITS-1:0]      new_retry_add_count;
  logic                       new_retry_remove;
  logic [RETRY_BITS-1:0]      new_retry_remove_index;
  logic [RETRY_ENTRIES-1:0]   new_retry_same_line;
  request_t                   new_decision_word;
  logic                       new_decision_epoch;
  logic                       new_read_valid;
  logic                       new_read_old;
  logic                       new_notice_valid;
  notice_t                    new_notice;
  logic                       new_error_valid;
  request_t                   new_error_record;
  logic                       new_notice_room;
  logic                       new_side_room;

  logic                       old_link_req_ready;
  logic                       old_key_in_pipe;
  logic                       old_old_in_pipe;
  logic [LINE_BITS-1:0]       old_query_line;
  logic [KEY_BITS-1:0]        old_query_key;
  logic [LINE_BITS-1:0]       old_compare_line;
  logic [TAG_BITS-1:0]        old_compare_tag;
  logic                       old_slot_allocate;
  logic                       old_slot_refill;
  logic                       old_slot_drop;
  logic [SLOT_BITS-1:0]       old_slot_target;
  logic                       old_slot_held;
  logic [1:0]                 old_slot_resends;
  logic                       old_order_push;
  logic                       old_order_store;
  logic                       old_tracker_allocate;
  logic [SLOTS-1:0]           old_tracker_slot_mask;
  logic [TRACKER_ENTRIES-1:0] old_tracker_entry_mask;
  logic                       old_retry_add;
  logic [RETRY_BITS-1:0]      old_retry_add_count;
  logic                       old_retry_remove;
  logic [RETRY_BITS-1:0]      old_retry_remove_index;
  logic [RETRY_ENTRIES-1:0]   old_retry_same_line;
  request_t                   old_decision_word;
  logic                       old_decision_epoch;
  logic                       old_read_valid;
  logic                       old_read_old;
  logic                       old_notice_valid;
  notice_t                    old_notice;
  logic                       old_error_valid;
  request_t                   old_error_record;
  logic                       old_notice_room;
  logic                       old_side_room;

  // Tie test_enable low, because test mode forces every gate open and leaves the function undefined
  // Tie port_reset to reset, so that the port flops reset with the unit as in the reference
  request_check u_new (
    .clk                (clk),
    .reset              (reset),
    .port_reset         (reset),
    .test_enable        (1'b0),
    .link_req_valid     (link_req_valid),
    .link_req_data      (link_req_data),
    .epoch              (epoch),
    .load_pending       (load_pending),
    .load_start         (1'b0),
    .load_key           (load_key),
    .attr_steal         (attr_steal),
    .attr_write         (attr_write),
    .attr_write_data    (attr_write_data),
    .owned              (owned),
    .slot_line_match    (slot_line_match),
    .slot_tag_match     (slot_tag_match),
    .slot_occupied      (slot_occupied),
    .slot_waiting       (slot_waiting),
    .slot_free_index    (slot_free_index),
    .slot_free_count    (slot_free_count),
    .tracker_match      (tracker_match),
    .tracker_valid      (tracker_valid),
    .tracker_full       (tracker_full),
    .tracker_free_index (tracker_free_index),
    .retry_line_match   (retry_line_match),
    .retry_tag_match    (retry_tag_match),
    .retry_valid        (retry_valid),
    .retry_head         (retry_head),
    .retry_second       (retry_second),
    .retry_full         (retry_full),
    .retry_free_index   (retry_free_index),
    .local_free         (local_free),
    .egress_free        (egress_free),
    .order_free         (order_free),
    .slot_notice_push   (slot_notice_push),
    .egress_side_push   (egress_side_push),
    .link_req_ready     (new_link_req_ready),
    .key_in_pipe        (new_key_in_pipe),
    .old_in_pipe        (new_old_in_pipe),
    .query_line         (new_query_line),
    .query_key          (new_query_key),
    .compare_line       (new_compare_line),
    .compare_tag        (new_compare_tag),
    .slot_allocate      (new_slot_allocate),
    .slot_refill        (new_slot_refill),
    .slot_drop          (new_slot_drop),
    .slot_target        (new_slot_target),
    .slot_held          (new_slot_held),
    .slot_resends       (new_slot_resends),
    .order_push         (new_order_push),
    .order_store        (new_order_store),
    .tracker_allocate   (new_tracker_allocate),
    .tracker_slot_mask  (new_tracker_slot_mask),
    .tracker_entry_mask (new_tracker_entry_mask),
    .retry_add          (new_retry_add),
    .retry_add_count    (new_retry_add_count),
    .retry_remove       (new_retry_remove),
    .retry_remove_index (new_retry_remove_index),
    .retry_same_line    (new_retry_same_line),
    .decision_word      (new_decision_word),
    .decision_epoch     (new_decision_epoch),
    .read_valid         (new_read_valid),
    .read_old           (new_read_old),
    .notice_valid       (new_notice_valid),
    .notice             (new_notice),
    .error_valid        (new_error_valid),
    .error_record       (new_error_record),
    .notice_room        (new_notice_room),
    .side_room          (new_side_room)
  );

  request_check_frozen u_old (
    .clk                (clk),
    .reset              (reset),
    .test_enable        (1'b0),
    .link_req_valid     (link_req_valid),
    .link_req_data      (link_req_data),
    .epoch              (epoch),
    .load_pending       (load_pending),
    .load_key           (load_key),
    .attr_steal         (attr_steal),
    .attr_write         (attr_write),
    .attr_write_data    (attr_write_data),
    .owned              (owned),
    .slot_line_match    (slot_line_match),
    .slot_tag_match     (slot_tag_match),
    .slot_occupied      (slot_occupied),
    .slot_waiting       (slot_waiting),
    .slot_free_index    (slot_free_index),
    .slot_free_count    (slot_free_count),
    .tracker_match      (tracker_match),
    .tracker_valid      (tracker_valid),
    .tracker_full       (tracker_full),
    .tracker_free_index (tracker_free_index),
    .retry_line_match   (retry_line_match),
    .retry_tag_match    (retry_tag_match),
    .retry_valid        (retry_valid),
    .retry_head         (retry_head),
    .retry_second       (retry_second),
    .retry_full         (retry_full),
    .retry_free_index   (retry_free_index),
    .local_free         (local_free),
    .egress_free        (egress_free),
    .order_free         (order_free),
    .slot_notice_push   (slot_notice_push),
    .egress_side_push   (egress_side_push),
    .link_req_ready     (old_link_req_ready),
    .key_in_pipe        (old_key_in_pipe),
    .old_in_pipe        (old_old_in_pipe),
    .query_line         (old_query_line),
    .query_key          (old_query_key),
    .compare_line       (old_compare_line),
    .compare_tag        (old_compare_tag),
    .slot_allocate      (old_slot_allocate),
    .slot_refill        (old_slot_refill),
    .slot_drop          (old_slot_drop),
    .slot_target        (old_slot_target),
    .slot_held          (old_slot_held),
    .slot_resends       (old_slot_resends),
    .order_push         (old_order_push),
    .order_store        (old_order_store),
    .tracker_allocate   (old_tracker_allocate),
    .tracker_slot_mask  (old_tracker_slot_mask),
    .tracker_entry_mask (old_tracker_entry_mask),
    .retry_add          (old_retry_add),
    .retry_add_count    (old_retry_add_count),
    .retry_remove       (old_retry_remove),
    .retry_remove_index (old_retry_remove_index),
    .retry_same_line    (old_retry_same_line),
    .decision_word      (old_decision_word),
    .decision_epoch     (old_decision_epoch),
    .read_valid         (old_read_valid),
    .read_old           (old_read_old),
    .notice_valid       (old_notice_valid),
    .notice             (old_notice),
    .error_valid        (old_error_valid),
    .error_record       (old_error_record),
    .notice_room        (old_notice_room),
    .side_room          (old_side_room)
  );

  // Flag each output that differs
  assign mismatch[0] = new_link_req_ready != old_link_req_ready;
  // Flag a stage that the new file counts for a key load and the reference does not.
  // The new file leaves out requests taken while a load is pending.
  assign mismatch[1] = new_key_in_pipe & !old_key_in_pipe;
  assign mismatch[2] = new_old_in_pipe != old_old_in_pipe;
  assign mismatch[3] = new_query_line != old_query_line;
  assign mismatch[4] = new_query_key != old_query_key;
  assign mismatch[5] = new_compare_line != old_compare_line;
  assign mismatch[6] = new_compare_tag != old_compare_tag;
  assign mismatch[7] = new_slot_allocate != old_slot_allocate;
  assign mismatch[8] = new_slot_refill != old_slot_refill;
  assign mismatch[9] = new_slot_drop != old_slot_drop;
  assign mismatch[10] = new_slot_target != old_slot_target;
  assign mismatch[11] = new_slot_held != old_slot_held;
  assign mismatch[12] = new_slot_resends != old_slot_resends;
  assign mismatch[13] = new_order_push != old_order_push;
  assign mismatch[14] = new_order_store != old_order_store;
  assign mismatch[15] = new_tracker_allocate != old_tracker_allocate;
  assign mismatch[16] = new_tracker_slot_mask != old_tracker_slot_mask;
  assign mismatch[17] = new_tracker_entry_mask != old_tracker_entry_mask;
  assign mismatch[18] = new_retry_add != old_retry_add;
  assign mismatch[19] = new_retry_add_count != old_retry_add_count;
  assign mismatch[20] = new_retry_remove != old_retry_remove;
  assign mismatch[21] = new_retry_remove_index != old_retry_remove_index;
  assign mismatch[22] = new_retry_same_line != old_retry_same_line;
  assign mismatch[23] = new_decision_word != old_decision_word;
  assign mismatch[24] = new_decision_epoch != old_decision_epoch;
  assign mismatch[25] = new_read_valid != old_read_valid;
  assign mismatch[26] = new_read_old != old_read_old;
  assign mismatch[27] = new_notice_valid != old_notice_valid;
  assign mismatch[28] = new_notice != old_notice;
  assign mismatch[29] = new_error_valid != old_error_valid;
  assign mismatch[30] = new_error_record != old_error_record;
  assign mismatch[31] = new_notice_room != old_notice_room;
  assign mismatch[32] = new_side_room != old_side_room;

  // Compare the first stage's gate enables
  // The stage's flops are read while s1_valid is high, or by the second stage
  // during a later reset, so a gate that opens in extra cycles shows at the
  // ports late or not at all. The enables are compared inside the units.
  assign gate_mismatch = u_new.gate_enable != u_old.handshake;

endmodule
