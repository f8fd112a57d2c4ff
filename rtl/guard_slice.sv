// Guard slice

module guard_slice
  import guard_pkg::*;
#(
  parameter int ROUNDS = 2
) (
  input  logic          guard_clk,
  input  logic          guard_rst_n,

  input  logic          link_req_valid,
  output logic          link_req_ready,
  input  logic [63:0]   link_req_data,
  input  logic          link_wr_valid,
  output logic          link_wr_ready,
  input  logic [255:0]  link_wr_data,
  input  logic [63:0]   link_wr_mac,
  input  logic          link_wr_last,
  output logic          link_rsp_valid,
  input  logic          link_rsp_ready,
  output logic [255:0]  link_rsp_data,
  output logic          link_rsp_poison,
  output logic [13:0]   link_rsp_tag,
  output logic [1:0]    link_rsp_kind,
  output logic          link_rsp_last,

  output logic          fabric_req_valid,
  input  logic          fabric_req_ready,
  output logic [63:0]   fabric_req_data,
  output logic          fabric_wr_valid,
  input  logic          fabric_wr_ready,
  output logic [255:0]  fabric_wr_data,
  output logic          fabric_wr_poison,
  output logic          fabric_wr_last,
  input  logic          fabric_rsp_valid,
  output logic          fabric_rsp_ready,
  input  logic [255:0]  fabric_rsp_data,
  input  logic          fabric_rsp_poison,
  input  logic [13:0]   fabric_rsp_tag,
  input  logic          fabric_rsp_last,

  input  logic          cfg_valid,
  input  logic [7:0]    cfg_addr,
  input  logic [63:0]   cfg_data,
  output logic          cfg_busy,

  output logic          err_valid,
  input  logic          err_ready,
  output logic [63:0]   err_data,

  input  logic          scan_en,
  input  logic          test_mode,
  input  logic [15:0]   scan_in,
  output logic [15:0]   scan_out
);

  logic [9:0]                reset;
  logic                      port_reset;
  logic                      test_enable;
  logic                      test_entered;
  (* keep *) logic           scan_shift;

  // Configuration
  range_t [RANGES-1:0]       staged;
  logic                      commit;
  logic                      epoch;
  logic                      load_pending;
  logic                      load_start;
  logic [KEY_BITS-1:0]       load_key;
  logic                      key_in_pipe;
  logic                      key_in_slots;
  logic                      key_in_tracker;
  logic [63:0]               key_in_engine;
  logic                      attr_steal;
  logic                      attr_write;
  logic [ATTR_BITS-1:0]      attr_write_data;
  logic                      key_write_valid;
  logic                      key_write_ready;
  logic [255:0]              key_write_data;
  logic                      old_in_pipe;
  logic                      old_in_slots;
  logic                      old_in_tracker;
  logic                      read_return;

  // Response merge head
  logic                      head_valid;
  logic                      head_ready;
  logic [255:0]              head_data;
  logic                      head_poison;
  logic [13:0]               head_tag;
  logic [1:0]                head_kind;
  logic                      head_last;
  logic                      head_return;
  logic                      head_local;
  logic                      local_stays;

  // Lookup and compares
  logic [LINE_BITS-1:0]      query_line;
  logic [KEY_BITS-1:0]       query_key;
  logic                      owned;
  logic [LINE_BITS-1:0]      compare_line;
  logic [TAG_BITS-1:0]       compare_tag;
  logic [SLOTS-1:0]          slot_line_match;
  logic [SLOTS-1:0]          slot_tag_match;
  logic [SLOTS-1:0]          slot_occupied;
  logic [SLOTS-1:0]          slot_waiting;
  logic [SLOTS-1:0]          slot_leaving;
  logic [SLOT_BITS-1:0]      slot_free_index;
  logic [6:0]                slot_free_count;
  logic [TRACKER_ENTRIES-1:0] tracker_match;
  logic [TRACKER_ENTRIES-1:0] tracker_valid;
  logic                      tracker_full;
  logic [TRACKER_BITS-1:0]   tracker_free_index;
  logic [RETRY_ENTRIES-1:0]  retry_line_match;
  logic [RETRY_ENTRIES-1:0]  retry_tag_match;
  logic [RETRY_ENTRIES-1:0]  retry_valid;
  logic [RETRY_ENTRIES-1:0]  retry_head;
  logic [RETRY_ENTRIES-1:0]  retry_second;
  logic                      retry_full;
  logic [RETRY_BITS-1:0]     retry_free_index;

  // Decision
  logic                      slot_allocate;
  logic                      slot_refill;
  logic                      slot_drop;
  logic [SLOT_BITS-1:0]      slot_target;
  logic                      slot_held;
  logic [1:0]                slot_resends;
  logic                      order_push;
  logic                      order_store;
  logic                      tracker_allocate;
  logic [SLOTS-1:0]          tracker_slot_mask;
  logic [TRACKER_ENTRIES-1:0] tracker_entry_mask;
  logic                      retry_add;
  logic [RETRY_BITS-1:0]     retry_add_count;
  logic                      retry_remove;
  logic [RETRY_BITS-1:0]     retry_remove_index;
  logic [RETRY_ENTRIES-1:0]  retry_same_line;
  request_t                  decision_word;
  logic                      decision_epoch;
  logic                      read_valid;
  logic                      read_old;
  logic                      decision_notice_valid;
  notice_t                   decision_notice;
  logic                      request_error_valid;
  request_t                  request_error;

  // Queues and release
  logic [3:0]                local_free;
  logic [2:0]                egress_free;
  logic [2:0]                order_free;
  logic                      notice_room;
  logic                      side_room;
  logic                      slot_notice_valid;
  notice_t                   slot_notice;
  logic                      tracker_read_valid;
  request_t                  tracker_read_word;
  logic                      tracker_read_old;
  logic                      tracker_read_load_key;
  logic                      tracker_read_grant;
  logic                      tracker_write_release;
  logic [SLOT_BITS-1:0]      tracker_write_slot;
  logic                      write_valid;
  request_t                  write_word;
  logic                      write_grant;
  logic                      write_left;
  logic                      beat_load;
  logic [255:0]              beat_data;
  logic                      beat_poison;
  logic                      beat_last;
  logic                      beat_free;
  logic                      poison_valid;
  request_t                  poison_record;
  logic                      framing_valid;
  request_t                  framing_record;

  // Engine
  logic                      line_valid;
  logic                      line_ready;
  logic [5:0]                line_slot;
  logic [5:0]                line_key;
  logic [39:0]               line_address;
  logic [255:0]              line_half0;
  logic [255:0]              line_half1;
  logic [63:0]               line_mac;
  logic                      result_valid;
  logic [5:0]                result_slot;
  logic                      result_pass;

  // Reset, test enable and the scan qualifier
  reset_sync #(
    .COPIES (10)
  ) u_reset_sync (
    .clk        (guard_clk),
    .reset_n_in (guard_rst_n),
    .test_mode  (test_mode),
    .reset      (reset),
    .port_reset (port_reset)
  );

  assign test_enable = scan_en | test_mode;

  // Honour scan enable only once the key clears of test entry have happened
  always_ff @(posedge guard_clk) begin
    test_entered <= test_mode;
  end

  assign scan_shift = scan_en & test_entered;
  assign scan_out = '0;

  config_sink u_config_sink (
    .clk             (guard_clk),
    .reset           (reset[0]),
    .test_mode       (test_mode),
    .test_enable     (test_enable),
    .cfg_valid       (cfg_valid),
    .cfg_addr        (cfg_addr),
    .cfg_data        (cfg_data),
    .cfg_busy        (cfg_busy),
    .staged          (staged),
    .commit          (commit),
    .epoch           (epoch),
    .load_pending    (load_pending),
    .load_start      (load_start),
    .load_key        (load_key),
    .key_in_pipe     (key_in_pipe),
    .key_in_slots    (key_in_slots),
    .key_in_tracker  (key_in_tracker),
    .key_in_engine   (key_in_engine),
    .attr_steal      (attr_steal),
    .attr_write      (attr_write),
    .attr_write_data (attr_write_data),
    .key_write_valid (key_write_valid),
    .key_write_ready (key_write_ready),
    .key_write_data  (key_write_data),
    .old_in_pipe     (old_in_pipe),
    .old_in_slots    (old_in_slots),
    .old_in_tracker  (old_in_tracker),
    .read_issue      (2'(read_valid) + 2'(tracker_read_grant)),
    .read_issue_old  ((read_valid & read_old) | (tracker_read_grant & tracker_read_old)),
    .read_issue_key  ((read_valid & (decision_word.key == load_key))
                      | (tracker_read_grant & tracker_read_load_key)),
    .read_return     (read_return)
  );

  owner_table u_owner_table (
    .clk         (guard_clk),
    .reset       (reset[1]),
    .test_enable (test_enable),
    .commit      (commit),
    .staged      (staged),
    .query_line  (query_line),
    .query_key   (query_key),
    .owned       (owned)
  );

  request_check u_request_check (
    .clk                (guard_clk),
    .reset              (reset[2]),
    .port_reset         (port_reset),
    .test_enable        (test_enable),
    .link_req_valid     (link_req_valid),
    .link_req_ready     (link_req_ready),
    .link_req_data      (link_req_data),
    .epoch              (epoch),
    .load_pending       (load_pending),
    .load_start         (load_start),
    .load_key           (load_key),
    .attr_steal         (attr_steal),
    .attr_write         (attr_write),
    .attr_write_data    (attr_write_data),
    .key_in_pipe        (key_in_pipe),
    .old_in_pipe        (old_in_pipe),
    .query_line         (query_line),
    .query_key          (query_key),
    .owned              (owned),
    .compare_line       (compare_line),
    .compare_tag        (compare_tag),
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
    .slot_allocate      (slot_allocate),
    .slot_refill        (slot_refill),
    .slot_drop          (slot_drop),
    .slot_target        (slot_target),
    .slot_held          (slot_held),
    .slot_resends       (slot_resends),
    .order_push         (order_push),
    .order_store        (order_store),
    .tracker_allocate   (tracker_allocate),
    .tracker_slot_mask  (tracker_slot_mask),
    .tracker_entry_mask (tracker_entry_mask),
    .retry_add          (retry_add),
    .retry_add_count    (retry_add_count),
    .retry_remove       (retry_remove),
    .retry_remove_index (retry_remove_index),
    .retry_same_line    (retry_same_line),
    .decision_word      (decision_word),
    .decision_epoch     (decision_epoch),
    .read_valid         (read_valid),
    .read_old           (read_old),
    .notice_valid       (decision_notice_valid),
    .notice             (decision_notice),
    .error_valid        (request_error_valid),
    .error_record       (request_error),
    .local_free         (local_free),
    .egress_free        (egress_free),
    .order_free         (order_free),
    .slot_notice_push   (slot_notice_valid),
    .egress_side_push   (tracker_read_grant | write_grant),
    .notice_room        (notice_room),
    .side_room          (side_room)
  );

  write_buffer u_write_buffer (
    .clk            (guard_clk),
    .reset          (reset[3]),
    .port_reset     (port_reset),
    .test_enable    (test_enable),
    .epoch          (epoch),
    .load_key       (load_key),
    .compare_line   (compare_line),
    .compare_tag    (compare_tag),
    .line_match     (slot_line_match),
    .tag_match      (slot_tag_match),
    .occupied       (slot_occupied),
    .waiting        (slot_waiting),
    .free_index     (slot_free_index),
    .free_count     (slot_free_count),
    .leaving        (slot_leaving),
    .allocate       (slot_allocate),
    .refill         (slot_refill),
    .drop           (slot_drop),
    .target         (slot_target),
    .held           (slot_held),
    .resends        (slot_resends),
    .word           (decision_word),
    .word_epoch     (decision_epoch),
    .order_push     (order_push),
    .order_store    (order_store),
    .order_free     (order_free),
    .release_valid  (tracker_write_release),
    .release_slot   (tracker_write_slot),
    .link_wr_valid  (link_wr_valid),
    .link_wr_ready  (link_wr_ready),
    .link_wr_data   (link_wr_data),
    .link_wr_mac    (link_wr_mac),
    .link_wr_last   (link_wr_last),
    .framing_valid  (framing_valid),
    .framing_record (framing_record),
    .line_valid     (line_valid),
    .line_ready     (line_ready),
    .line_slot      (line_slot),
    .line_key       (line_key),
    .line_address   (line_address),
    .line_half0     (line_half0),
    .line_half1     (line_half1),
    .line_mac       (line_mac),
    .result_valid   (result_valid),
    .result_slot    (result_slot),
    .result_pass    (result_pass),
    .write_valid    (write_valid),
    .write_word     (write_word),
    .write_grant    (write_grant),
    .write_left     (write_left),
    .beat_load      (beat_load),
    .beat_data      (beat_data),
    .beat_poison    (beat_poison),
    .beat_last      (beat_last),
    .beat_free      (beat_free),
    .poison_valid   (poison_valid),
    .poison_record  (poison_record),
    .notice_valid   (slot_notice_valid),
    .notice         (slot_notice),
    .notice_room    (notice_room),
    .key_in_slots   (key_in_slots),
    .old_in_slots   (old_in_slots)
  );

  line_tracker u_line_tracker (
    .clk                 (guard_clk),
    .reset               (reset[4]),
    .test_enable         (test_enable),
    .epoch               (epoch),
    .load_key            (load_key),
    .compare_line        (compare_line),
    .match               (tracker_match),
    .valid               (tracker_valid),
    .full                (tracker_full),
    .free_index          (tracker_free_index),
    .allocate            (tracker_allocate),
    .allocate_word       (decision_word),
    .allocate_slot       (slot_free_index),
    .allocate_epoch      (decision_epoch),
    .allocate_slot_mask  (tracker_slot_mask),
    .allocate_entry_mask (tracker_entry_mask),
    .slot_leaving        (slot_leaving),
    .read_valid          (tracker_read_valid),
    .read_word           (tracker_read_word),
    .read_old            (tracker_read_old),
    .read_load_key       (tracker_read_load_key),
    .read_grant          (tracker_read_grant),
    .write_release       (tracker_write_release),
    .write_slot          (tracker_write_slot),
    .key_in_tracker      (key_in_tracker),
    .old_in_tracker      (old_in_tracker)
  );

  retry_list u_retry_list (
    .clk          (guard_clk),
    .reset        (reset[5]),
    .test_enable  (test_enable),
    .compare_line (compare_line),
    .compare_tag  (compare_tag),
    .line_match   (retry_line_match),
    .tag_match    (retry_tag_match),
    .valid        (retry_valid),
    .head         (retry_head),
    .second       (retry_second),
    .full         (retry_full),
    .free_index   (retry_free_index),
    .add          (retry_add),
    .add_line     (decision_word.line),
    .add_tag      (decision_word.tag),
    .add_count    (retry_add_count),
    .remove       (retry_remove),
    .remove_index (retry_remove_index),
    .same_line    (retry_same_line)
  );

  fabric_egress u_fabric_egress (
    .clk              (guard_clk),
    .reset            (reset[6]),
    .port_reset       (port_reset),
    .test_enable      (test_enable),
    .decision_valid   (read_valid),
    .decision_word    (decision_word),
    .side_room        (side_room),
    .tracker_valid    (tracker_read_valid),
    .tracker_word     (tracker_read_word),
    .tracker_grant    (tracker_read_grant),
    .write_valid      (write_valid),
    .write_word       (write_word),
    .write_grant      (write_grant),
    .queue_free       (egress_free),
    .beat_load        (beat_load),
    .beat_data        (beat_data),
    .beat_poison      (beat_poison),
    .beat_last        (beat_last),
    .beat_free        (beat_free),
    .write_left       (write_left),
    .fabric_req_valid (fabric_req_valid),
    .fabric_req_ready (fabric_req_ready),
    .fabric_req_data  (fabric_req_data),
    .fabric_wr_valid  (fabric_wr_valid),
    .fabric_wr_ready  (fabric_wr_ready),
    .fabric_wr_data   (fabric_wr_data),
    .fabric_wr_poison (fabric_wr_poison),
    .fabric_wr_last   (fabric_wr_last)
  );

  response_merge u_response_merge (
    .clk               (guard_clk),
    .reset             (reset[7]),
    .port_reset        (port_reset),
    .test_enable       (test_enable),
    .decision_valid    (decision_notice_valid),
    .decision_notice   (decision_notice),
    .slot_valid        (slot_notice_valid),
    .slot_notice       (slot_notice),
    .local_free        (local_free),
    .fabric_rsp_valid  (fabric_rsp_valid),
    .fabric_rsp_ready  (fabric_rsp_ready),
    .fabric_rsp_data   (fabric_rsp_data),
    .fabric_rsp_poison (fabric_rsp_poison),
    .fabric_rsp_tag    (fabric_rsp_tag),
    .fabric_rsp_last   (fabric_rsp_last),
    .link_rsp_valid    (head_valid),
    .link_rsp_ready    (head_ready),
    .link_rsp_data     (head_data),
    .link_rsp_poison   (head_poison),
    .link_rsp_tag      (head_tag),
    .link_rsp_kind     (head_kind),
    .link_rsp_last     (head_last),
    .link_rsp_local    (head_local),
    .port_ready        (link_rsp_ready),
    .local_stays       (local_stays),
    .read_return       (head_return)
  );

  response_output u_response_output (
    .clk             (guard_clk),
    .reset           (reset[7]),
    .port_reset      (port_reset),
    .test_enable     (test_enable),
    .head_valid      (head_valid),
    .head_ready      (head_ready),
    .head_data       (head_data),
    .head_poison     (head_poison),
    .head_tag        (head_tag),
    .head_kind       (head_kind),
    .head_last       (head_last),
    .head_return     (head_return),
    .head_local      (head_local),
    .local_stays     (local_stays),
    .link_rsp_valid  (link_rsp_valid),
    .link_rsp_ready  (link_rsp_ready),
    .link_rsp_data   (link_rsp_data),
    .link_rsp_poison (link_rsp_poison),
    .link_rsp_tag    (link_rsp_tag),
    .link_rsp_kind   (link_rsp_kind),
    .link_rsp_last   (link_rsp_last),
    .read_return     (read_return)
  );

  error_queue u_error_queue (
    .clk            (guard_clk),
    .reset          (reset[8]),
    .port_reset     (port_reset),
    .test_enable    (test_enable),
    .request_valid  (request_error_valid),
    .request_record (request_error),
    .poison_valid   (poison_valid),
    .poison_record  (poison_record),
    .framing_valid  (framing_valid),
    .framing_record (framing_record),
    .err_valid      (err_valid),
    .err_ready      (err_ready),
    .err_data       (err_data)
  );

  mac_engine #(
    .ROUNDS (ROUNDS)
  ) u_mac_engine (
    .clk             (guard_clk),
    .reset           (reset[9]),
    .test_mode       (test_mode),
    .test_enable     (test_enable),
    .line_valid      (line_valid),
    .line_ready      (line_ready),
    .line_slot       (line_slot),
    .line_key        (line_key),
    .line_address    (line_address),
    .line_half0      (line_half0),
    .line_half1      (line_half1),
    .line_mac        (line_mac),
    .result_valid    (result_valid),
    .result_slot     (result_slot),
    .result_pass     (result_pass),
    .key_in_use      (key_in_engine),
    .key_write_valid (key_write_valid),
    .key_write_ready (key_write_ready),
    .key_write_id    (load_key),
    .key_write_data  (key_write_data)
  );

endmodule
