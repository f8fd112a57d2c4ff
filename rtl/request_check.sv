// Request check pipeline

module request_check
  import guard_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   port_reset,
  input  logic                   test_enable,

  input  logic                   link_req_valid,
  (* keep *) output logic        link_req_ready,
  input  logic [63:0]            link_req_data,

  // Configuration state
  input  logic                   epoch,
  input  logic                   load_pending,
  input  logic                   load_start,
  input  logic [KEY_BITS-1:0]    load_key,
  input  logic                   attr_steal,
  input  logic                   attr_write,
  input  logic [ATTR_BITS-1:0]   attr_write_data,
  output logic                   key_in_pipe,
  output logic                   old_in_pipe,

  // Ownership lookup
  output logic [LINE_BITS-1:0]   query_line,
  output logic [KEY_BITS-1:0]    query_key,
  input  logic                   owned,

  // Slot state and compares
  output logic [LINE_BITS-1:0]   compare_line,
  output logic [TAG_BITS-1:0]    compare_tag,
  input  logic [SLOTS-1:0]       slot_line_match,
  input  logic [SLOTS-1:0]       slot_tag_match,
  input  logic [SLOTS-1:0]       slot_occupied,
  input  logic [SLOTS-1:0]       slot_waiting,
  input  logic [SLOT_BITS-1:0]   slot_free_index,
  input  logic [6:0]             slot_free_count,

  // Tracker state and compares
  input  logic [TRACKER_ENTRIES-1:0] tracker_match,
  input  logic [TRACKER_ENTRIES-1:0] tracker_valid,
  input  logic                   tracker_full,
  input  logic [TRACKER_BITS-1:0] tracker_free_index,

  // Retry list state and compares
  input  logic [RETRY_ENTRIES-1:0] retry_line_match,
  input  logic [RETRY_ENTRIES-1:0] retry_tag_match,
  input  logic [RETRY_ENTRIES-1:0] retry_valid,
  input  logic [RETRY_ENTRIES-1:0] retry_head,
  input  logic [RETRY_ENTRIES-1:0] retry_second,
  input  logic                   retry_full,
  input  logic [RETRY_BITS-1:0]  retry_free_index,

  // Slot updates
  output logic                   slot_allocate,
  output logic                   slot_refill,
  output logic                   slot_drop,
  output logic [SLOT_BITS-1:0]   slot_target,
  output logic                   slot_held,
  output logic [1:0]             slot_resends,
  output logic                   order_push,
  output logic                   order_store,

  // Tracker updates
  output logic                   tracker_allocate,
  output logic [SLOTS-1:0]       tracker_slot_mask,
  output logic [TRACKER_ENTRIES-1:0] tracker_entry_mask,

  // Retry list updates
  output logic                   retry_add,
  output logic [RETRY_BITS-1:0]  retry_add_count,
  output logic                   retry_remove,
  output logic [RETRY_BITS-1:0]  retry_remove_index,
  output logic [RETRY_ENTRIES-1:0] retry_same_line,

  // Decided request and its answer
  output request_t               decision_word,
  output logic                   decision_epoch,
  output logic                   read_valid,
  output logic                   read_old,
  output logic                   notice_valid,
  output notice_t                notice,
  output logic                   error_valid,
  output request_t               error_record,

  // Room in the queues behind the decision
  input  logic [3:0]             local_free,
  input  logic [2:0]             egress_free,
  input  logic [2:0]             order_free,
  input  logic                   slot_notice_push,
  input  logic                   egress_side_push,
  output logic                   notice_room,
  output logic                   side_room
);

  // Decision of the previous cycle, for the requests behind it
  typedef struct packed {
    logic                    slot_allocate;
    logic [SLOT_BITS-1:0]    slot;
    logic                    tracker_allocate;
    logic [TRACKER_BITS-1:0] entry;
    logic                    retry_add;
    logic [RETRY_BITS-1:0]   retry;
    logic                    retry_remove;
  } record_t;

  logic                      handshake;
  logic                      ready_next;
  (* keep *) logic           request_ready;
  (* keep *) logic           gate_ready;
  logic                      gate_enable;

  logic                      s1_valid;
  logic                      s1_counted;
  request_t                  s1_word;
  logic                      s1_epoch;
  logic                      s1_clk;

  logic                      s2_valid;
  logic                      s2_counted;
  request_t                  s2_word;
  logic                      s2_epoch;
  logic                      s2_load_hit;
  logic                      s2_clk;
  logic [ATTR_BITS-1:0]      attr;
  logic                      attr_ok;
  logic                      s2_allowed;
  logic                      s2_same_next;
  logic                      s2_same_last;

  logic                      s3_valid;
  logic                      s3_counted;
  request_t                  s3_word;
  logic                      s3_epoch;
  logic                      s3_load_hit;
  logic                      s3_allowed;
  logic [1:0]                s3_resends;
  logic                      s3_same_next;
  logic                      s3_same_last;
  logic [SLOTS-1:0]          s3_slot_line;
  logic [SLOTS-1:0]          s3_slot_tag;
  logic [TRACKER_ENTRIES-1:0] s3_tracker;
  logic [RETRY_ENTRIES-1:0]  s3_retry_line;
  logic [RETRY_ENTRIES-1:0]  s3_retry_tag;
  logic                      s3_clk;

  logic [SLOTS-1:0]          s3_slot_line_bypass;
  logic [SLOTS-1:0]          s3_slot_tag_bypass;
  logic [TRACKER_ENTRIES-1:0] s3_tracker_bypass;
  logic [RETRY_ENTRIES-1:0]  s3_retry_line_bypass;
  logic [RETRY_ENTRIES-1:0]  s3_retry_tag_bypass;
  logic [RETRY_ENTRIES-1:0]  s3_listed_vector;
  logic [RETRY_ENTRIES-1:0]  s3_pair_vector;
  logic [SLOTS-1:0]          s3_resend_vector;

  logic                      s4_valid;
  logic                      s4_counted;
  request_t                  s4_word;
  logic                      s4_epoch;
  logic                      s4_load_hit;
  logic                      s4_allowed;
  logic [1:0]                s4_resends;
  logic                      s4_same_next;
  logic                      s4_slot_hazard;
  logic                      s4_tracker_hazard;
  logic                      s4_resend;
  logic [SLOT_BITS-1:0]      s4_resend_index;
  logic                      s4_listed;
  logic                      s4_listed_one;
  logic [3:0]                s4_listed_groups [8];
  logic [6:0]                listed_count;
  logic                      s4_pair_listed;
  logic                      s4_head;
  logic                      s4_second;
  logic [RETRY_BITS-1:0]     s4_pair_index;
  logic [SLOTS-1:0]          s4_slot_line;
  logic [TRACKER_ENTRIES-1:0] s4_tracker;
  logic [RETRY_ENTRIES-1:0]  s4_retry_line;
  logic                      s4_clk;

  record_t                   record;
  record_t                   record_next;

  function automatic logic [5:0] encode64(input logic [63:0] vector);
    logic [5:0] index;
    index = '0;
    for (int i = 0; i < 64; i++) begin
      index = index | ({6{vector[i]}} & 6'(i));
    end
    return index;
  endfunction

  function automatic logic [3:0] count8(input logic [7:0] vector);
    logic [3:0] count;
    count = '0;
    for (int i = 0; i < 8; i++) begin
      count = count + 4'(vector[i]);
    end
    return count;
  endfunction

  function automatic logic several8(input logic [7:0] vector);
    logic result;
    result = 1'b0;
    for (int i = 0; i < 8; i++) begin
      for (int j = i + 1; j < 8; j++) begin
        result = result | (vector[i] & vector[j]);
      end
    end
    return result;
  endfunction

  // Test for exactly one set bit, by groups of eight
  function automatic logic single64(input logic [63:0] vector);
    logic [7:0] any;
    logic [7:0] several;
    for (int g = 0; g < 8; g++) begin
      any[g] = |vector[8 * g +: 8];
      several[g] = several8(vector[8 * g +: 8]);
    end
    return (|any) & !(|several) & !several8(any);
  endfunction

  // Capture the request and read its key attributes
  assign handshake = link_req_valid & request_ready;

  // The gate's enable has a ready flop of its own, gate_ready, whose only
  // load is this AND, so that the enable's cells feed nothing but the gate
  // copies and can be placed beside them at the south edge. Formed from
  // request_ready, they would also feed s1_valid and the in-flight count and
  // draw link_req_valid north to them and back to the copies.
  assign gate_enable = link_req_valid & gate_ready;

  clock_gate u_s1_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    s1_word <= link_req_data;
    s1_epoch <= epoch;
  end

  sram_64x28 u_attr (
    .clk        (clk),
    .enable     (s1_valid | attr_write),
    .write      (attr_write),
    .address    (attr_write ? load_key : s1_word.key),
    .write_data (attr_write_data),
    .read_data  (attr)
  );

  // Check attributes and ranges, compare the line
  clock_gate u_s2_gate (
    .clk         (clk),
    .enable      (s1_valid),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    s2_word <= s1_word;
    s2_epoch <= s1_epoch;
    s2_load_hit <= load_pending & (s1_word.key == load_key);
  end

  assign query_line = s2_word.line;
  assign query_key = s2_word.key;
  assign compare_line = s2_word.line;
  assign compare_tag = s2_word.tag;

  assign attr_ok = attr[0]
                 & (attr[ATTR_BITS-1:5] == '0)
                 & ((s2_word.opcode == OP_READ) ? attr[1] : attr[2]);
  assign s2_allowed = owned & attr_ok;
  assign s2_same_next = s3_valid & (s2_word.line == s3_word.line);
  assign s2_same_last = s4_valid & (s2_word.line == s4_word.line);

  // Add the decision made since the compare, then reduce against the current
  // state. A slot or entry freed meanwhile still counts here, which can only
  // hold a request that the tracker then releases at once.
  clock_gate u_s3_gate (
    .clk         (clk),
    .enable      (s2_valid),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (s3_clk)
  );

  always_ff @(posedge s3_clk) begin
    s3_word <= s2_word;
    s3_epoch <= s2_epoch;
    s3_load_hit <= s2_load_hit | (load_pending & (s2_word.key == load_key));
    s3_allowed <= s2_allowed;
    s3_resends <= attr[4:3];
    s3_same_next <= s2_same_next;
    s3_same_last <= s2_same_last;
    s3_slot_line <= slot_line_match;
    s3_slot_tag <= slot_tag_match;
    s3_tracker <= tracker_match;
    s3_retry_line <= retry_line_match;
    s3_retry_tag <= retry_tag_match;
  end

  always_comb begin
    s3_slot_line_bypass = s3_slot_line;
    s3_slot_tag_bypass = s3_slot_tag;
    s3_tracker_bypass = s3_tracker;
    s3_retry_line_bypass = s3_retry_line;
    s3_retry_tag_bypass = s3_retry_tag;
    if (record.slot_allocate) begin
      s3_slot_line_bypass[record.slot] = s3_same_last;
      s3_slot_tag_bypass[record.slot] = 1'b0;
    end
    if (record.tracker_allocate) begin
      s3_tracker_bypass[record.entry] = s3_same_last;
    end
    if (record.retry_add) begin
      s3_retry_line_bypass[record.retry] = s3_same_last;
      s3_retry_tag_bypass[record.retry] = 1'b0;
    end
  end

  assign s3_listed_vector = s3_retry_line_bypass & retry_valid;
  assign s3_pair_vector = s3_listed_vector & s3_retry_tag_bypass;
  assign s3_resend_vector = s3_slot_line_bypass & s3_slot_tag_bypass & slot_waiting;

  // Register the reduced hits
  clock_gate u_s4_gate (
    .clk         (clk),
    .enable      (s3_valid),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (s4_clk)
  );

  always_ff @(posedge s4_clk) begin
    s4_word <= s3_word;
    s4_epoch <= s3_epoch;
    s4_load_hit <= s3_load_hit | (load_pending & (s3_word.key == load_key));
    s4_allowed <= s3_allowed;
    s4_resends <= s3_resends;
    s4_same_next <= s3_same_next;
    s4_slot_hazard <= |(s3_slot_line_bypass & slot_occupied);
    s4_tracker_hazard <= |(s3_tracker_bypass & tracker_valid);
    s4_resend <= |s3_resend_vector;
    s4_resend_index <= encode64(s3_resend_vector);
    s4_listed <= |s3_listed_vector;
    s4_listed_one <= single64(s3_listed_vector);
    for (int g = 0; g < 8; g++) begin
      s4_listed_groups[g] <= count8(s3_listed_vector[8 * g +: 8]);
    end
    s4_pair_listed <= |s3_pair_vector;
    s4_head <= |(s3_pair_vector & retry_head);
    s4_second <= |(s3_pair_vector & retry_second);
    s4_pair_index <= encode64(s3_pair_vector);
    s4_slot_line <= s3_slot_line_bypass;
    s4_tracker <= s3_tracker_bypass;
    s4_retry_line <= s3_retry_line_bypass;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
    end else begin
      s1_valid <= handshake;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
      s4_valid <= s3_valid;
    end
  end

  // Decide, with the decision of the request just ahead added
  logic                      same_slot;
  logic                      same_entry;
  logic                      same_add;
  logic                      same_remove;
  logic                      hazard;
  logic                      listed;
  logic                      head;
  logic                      load_hit;
  logic                      is_read;
  logic                      is_write;
  logic                      illegal;
  logic                      resend;
  logic                      blocked;
  logic                      retry;
  logic                      deny;
  logic                      accept;
  logic                      unlisted;

  assign same_slot = s4_same_next & record.slot_allocate;
  assign same_entry = s4_same_next & record.tracker_allocate;
  assign same_add = s4_same_next & record.retry_add;
  assign same_remove = s4_same_next & record.retry_remove;

  assign hazard = s4_slot_hazard | s4_tracker_hazard | same_slot | same_entry;
  assign listed = (s4_listed & !(same_remove & s4_listed_one)) | same_add;
  assign head = s4_head | (same_remove & s4_second);
  assign load_hit = s4_load_hit | (load_pending & (s4_word.key == load_key));

  assign is_read = s4_word.opcode == OP_READ;
  assign is_write = s4_word.opcode == OP_WRITE;
  assign illegal = !is_read & !is_write;
  assign resend = is_write & s4_resend;
  assign blocked = listed & !head;
  assign retry = !illegal & !resend & (blocked | load_hit | (s4_allowed & hazard & tracker_full));
  assign deny = !illegal & !resend & !blocked & !load_hit & !s4_allowed;
  assign accept = !illegal & !resend & !blocked & !load_hit & s4_allowed & !(hazard & tracker_full);
  assign unlisted = retry & !s4_pair_listed & retry_full;

  // Drive the slots, the tracker and the retry list
  assign decision_word = s4_word;
  assign decision_epoch = s4_epoch;

  assign slot_allocate = s4_valid & accept & is_write;
  assign slot_refill = s4_valid & resend & s4_allowed;
  assign slot_drop = s4_valid & resend & !s4_allowed;
  assign slot_target = resend ? s4_resend_index : slot_free_index;
  assign slot_held = hazard;
  assign slot_resends = s4_resends;
  assign order_push = s4_valid & is_write;
  assign order_store = accept | (resend & s4_allowed);

  assign tracker_allocate = s4_valid & accept & hazard;

  always_comb begin
    tracker_slot_mask = s4_slot_line;
    tracker_entry_mask = s4_tracker;
    retry_same_line = s4_retry_line;
    if (record.slot_allocate) begin
      tracker_slot_mask[record.slot] = s4_same_next;
    end
    if (record.tracker_allocate) begin
      tracker_entry_mask[record.entry] = s4_same_next;
    end
    if (record.retry_add) begin
      retry_same_line[record.retry] = s4_same_next;
    end
    tracker_slot_mask = tracker_slot_mask & slot_occupied;
    tracker_entry_mask = tracker_entry_mask & tracker_valid;
    retry_same_line = retry_same_line & retry_valid;
  end

  assign retry_add = s4_valid & retry & !s4_pair_listed & !retry_full;
  // Count the entries of the line only for the add
  // The count is split over two stages: each group of eight is counted
  // before the register, and the eight group counts are added here.
  always_comb begin
    listed_count = '0;
    for (int g = 0; g < 8; g++) begin
      listed_count = listed_count + 7'(s4_listed_groups[g]);
    end
  end

  assign retry_add_count = 6'(listed_count - 7'(same_remove) + 7'(same_add));
  assign retry_remove = s4_valid & (accept | deny) & head;
  assign retry_remove_index = s4_pair_index;

  // Send the read, or answer locally
  assign read_valid = s4_valid & accept & is_read & !hazard;
  assign read_old = s4_epoch != epoch;

  always_comb begin
    notice_valid = s4_valid & (illegal | retry | deny | (resend & !s4_allowed));
    notice.tag = s4_word.tag;
    notice.kind = KIND_READ;
    notice.poison = 1'b1;
    error_valid = s4_valid & (illegal | deny | (resend & !s4_allowed) | unlisted);
    error_record = s4_word;
    error_record.opcode = ERROR_OPCODE;
    if (retry) begin
      notice.kind = KIND_RETRY;
      notice.poison = 1'b0;
      error_record.opcode = ERROR_UNLISTED;
    end else if (is_write) begin
      notice.kind = KIND_WRITE_DONE;
      error_record.opcode = ERROR_WRITE_DENIED;
    end else if (is_read) begin
      error_record.opcode = ERROR_READ_DENIED;
    end
  end

  // Record the decision for the two requests behind
  always_comb begin
    record_next.slot_allocate = slot_allocate;
    record_next.slot = slot_free_index;
    record_next.tracker_allocate = tracker_allocate;
    record_next.entry = tracker_free_index;
    record_next.retry_add = retry_add;
    record_next.retry = retry_free_index;
    record_next.retry_remove = retry_remove;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      record <= '0;
    end else begin
      record <= record_next;
    end
  end

  // Mark the requests that a key load waits for
  // A key load waits only for requests taken before it became pending. Those
  // taken later are retried and may be resent at once, so one of them can sit
  // in the stages in nearly every cycle. The command marks every stage, and a
  // request entering stage 1 is marked unless a load was pending. The marks
  // are read only with their stage's valid and need no reset.
  always_ff @(posedge clk) begin
    s1_counted <= !load_pending;
    s2_counted <= load_start | s1_counted;
    s3_counted <= load_start | s2_counted;
    s4_counted <= load_start | s3_counted;
  end

  // Report the key load and the commit drain
  assign key_in_pipe = (s1_valid & s1_counted & (s1_word.key == load_key))
                     | (s2_valid & s2_counted & (s2_word.key == load_key))
                     | (s3_valid & s3_counted & (s3_word.key == load_key))
                     | (s4_valid & s4_counted & (s4_word.key == load_key));
  assign old_in_pipe = (s1_valid & (s1_epoch != epoch))
                     | (s2_valid & (s2_epoch != epoch))
                     | (s3_valid & (s3_epoch != epoch))
                     | (s4_valid & (s4_epoch != epoch));

  // Keep room for every request that may reach the decision. The ready flop
  // is low for one cycle before a key load writes u_attr, so that no request
  // is in stage 1 when the write happens.
  logic [2:0] in_flight;
  logic [3:0] needed;

  // Count the requests in the stages from registers, since the room tests
  // lie on the write done and retry notice paths
  always_ff @(posedge clk) begin
    if (reset) begin
      in_flight <= '0;
    end else begin
      in_flight <= 3'(handshake) + 3'(s1_valid) + 3'(s2_valid) + 3'(s3_valid);
    end
  end

  assign needed = 4'(in_flight) + 4'(request_ready) + 4'd1;
  assign notice_room = local_free >= needed;
  assign side_room = {1'b0, egress_free} >= needed;

  assign ready_next = !attr_steal
                    & (local_free >= needed + 4'(slot_notice_push))
                    & ({1'b0, egress_free} >= needed + 4'(egress_side_push))
                    & ({1'b0, order_free} >= needed)
                    & (slot_free_count >= 7'(needed));

  // Drive the port from a copy of the ready flop that feeds nothing else, so
  // that it can be placed at the south edge, and the first stage's gate from
  // another copy. All three take the port reset from the second synchronizer
  // stage, so that they fall on the edge at which the stages enter reset and
  // rise on the edge at which they leave it.
  always_ff @(posedge clk) begin
    if (port_reset) begin
      request_ready <= 1'b0;
      gate_ready <= 1'b0;
      link_req_ready <= 1'b0;
    end else begin
      request_ready <= ready_next;
      gate_ready <= ready_next;
      link_req_ready <= ready_next;
    end
  end

endmodule
