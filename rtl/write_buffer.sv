// Write line buffer

module write_buffer
  import guard_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   port_reset,
  input  logic                   test_enable,
  input  logic                   epoch,
  input  logic [KEY_BITS-1:0]    load_key,

  // Compares for the request pipeline
  input  logic [LINE_BITS-1:0]   compare_line,
  input  logic [TAG_BITS-1:0]    compare_tag,
  output logic [SLOTS-1:0]       line_match,
  output logic [SLOTS-1:0]       tag_match,
  output logic [SLOTS-1:0]       occupied,
  output logic [SLOTS-1:0]       waiting,
  output logic [SLOT_BITS-1:0]   free_index,
  output logic [6:0]             free_count,
  output logic [SLOTS-1:0]       leaving,

  // Decision
  input  logic                   allocate,
  input  logic                   refill,
  input  logic                   drop,
  input  logic [SLOT_BITS-1:0]   target,
  input  logic                   held,
  input  logic [1:0]             resends,
  input  request_t               word,
  input  logic                   word_epoch,
  input  logic                   order_push,
  input  logic                   order_store,
  output logic [2:0]             order_free,

  // Release of held writes
  input  logic                   release_valid,
  input  logic [SLOT_BITS-1:0]   release_slot,

  // Link write data
  input  logic                   link_wr_valid,
  (* keep *) output logic        link_wr_ready,
  input  logic [255:0]           link_wr_data,
  input  logic [63:0]            link_wr_mac,
  input  logic                   link_wr_last,
  output logic                   framing_valid,
  output request_t               framing_record,

  // MAC engine
  output logic                   line_valid,
  input  logic                   line_ready,
  output logic [5:0]             line_slot,
  output logic [5:0]             line_key,
  output logic [39:0]            line_address,
  output logic [255:0]           line_half0,
  output logic [255:0]           line_half1,
  output logic [63:0]            line_mac,
  input  logic                   result_valid,
  input  logic [5:0]             result_slot,
  input  logic                   result_pass,

  // Fabric write-out
  output logic                   write_valid,
  output request_t               write_word,
  input  logic                   write_grant,
  input  logic                   write_left,
  output logic                   beat_load,
  output logic [255:0]           beat_data,
  output logic                   beat_poison,
  output logic                   beat_last,
  input  logic                   beat_free,
  output logic                   poison_valid,
  output request_t               poison_record,

  // Write done and retry notices
  output logic                   notice_valid,
  output notice_t                notice,
  input  logic                   notice_room,

  output logic                   key_in_slots,
  output logic                   old_in_slots
);

  typedef struct packed {
    logic                 store;
    logic [SLOT_BITS-1:0] slot;
    request_t             word;
  } order_t;

  typedef enum logic [1:0] {
    FEED_IDLE   = 2'd0,
    FEED_GATHER = 2'd1,
    FEED_OFFER  = 2'd2
  } feed_state_t;

  typedef enum logic [2:0] {
    OUT_IDLE  = 3'd0,
    OUT_WORD  = 3'd1,
    OUT_WAIT  = 3'd2,
    OUT_READ0 = 3'd3,
    OUT_LOAD0 = 3'd4,
    OUT_READ1 = 3'd5,
    OUT_LOAD1 = 3'd6,
    OUT_DONE  = 3'd7
  } out_state_t;

  // Slot metadata
  logic [LINE_BITS-1:0]  slot_line [SLOTS];
  logic [KEY_BITS-1:0]   slot_key [SLOTS];
  logic [TAG_BITS-1:0]   slot_tag [SLOTS];
  logic                  slot_epoch [SLOTS];
  slot_state_t           state [SLOTS];
  logic [1:0]            slot_resends [SLOTS];
  logic [SLOTS-1:0]      slot_held;
  logic                  meta_clk [SLOTS];
  logic [SLOTS-1:0]      meta_write;
  logic [SLOTS-1:0]      key_hit;
  logic [SLOTS-1:0]      old_hit;
  logic [SLOTS-1:0]      ready_vector;
  logic [SLOTS-1:0]      leave_vector;
  logic [SLOTS-1:0]      dropped_vector;
  logic [SLOTS-1:0]      poisoned_vector;
  logic [SLOTS-1:0]      notice_vector;

  // Decided writes waiting for their beats
  order_t                order [WRITE_ORDER_DEPTH];
  logic                  order_clk [WRITE_ORDER_DEPTH];
  logic [WRITE_ORDER_DEPTH-1:0] order_write;
  logic [2:0]            order_read;
  logic [2:0]            order_count;
  logic [2:0]            order_count_next;
  logic                  order_pop;
  order_t                order_head;
  logic                  beat;
  logic                  beat_take;
  (* keep *) logic       beat_ready;
  (* keep *) logic       ready_taking;
  (* keep *) logic       ready_waiting;
  logic                  reserve0;
  logic                  reserve1;

  // Link write stage
  logic                  stage_clk;
  logic [255:0]          stage_data;
  logic [63:0]           stage_mac;
  logic [SLOT_BITS-1:0]  stage_slot;
  logic                  stage_write0;
  logic                  stage_write1;

  // Memories
  logic                  wbuf0_read;
  logic                  wbuf1_read;
  logic [SLOT_BITS-1:0]  wbuf0_address;
  logic [SLOT_BITS-1:0]  wbuf1_address;
  logic [255:0]          wbuf0_data;
  logic [255:0]          wbuf1_data;
  logic [63:0]           macs_data;

  // Engine feed
  feed_state_t           feed_state;
  logic [SLOT_BITS-1:0]  feed_pick;
  logic [SLOTS-1:0]      feed_candidates;
  logic                  feed_waiting;
  logic                  feed_start;
  logic                  feed_need0;
  logic                  feed_need1;
  logic                  feed_read0;
  logic                  feed_read1;
  logic                  feed_hold0;
  logic                  feed_hold1;
  logic                  feed_accept;
  logic                  feed_fetch;
  logic                  fetch_clk;

  // Write-out
  out_state_t            out_state;
  out_state_t            out_next;
  (* keep *) logic       out_next_low;
  (* keep *) logic       wait_select;
  logic [SLOT_BITS-1:0]  out_slot;
  logic [SLOT_BITS-1:0]  leave_pick;
  logic [SLOTS-1:0]      leave_candidates;
  logic                  leave_valid;
  logic                  leave_drop;
  logic                  leave_poison;
  logic                  out_start;
  logic                  out_poison;
  logic [TAG_BITS-1:0]   out_tag;
  logic                  out_read0;
  logic                  out_read1;
  logic                  out_done;
  logic                  drop_free;

  // Notices
  logic [SLOT_BITS-1:0]  notice_pick;
  logic [SLOT_BITS-1:0]  notice_last;
  logic [SLOTS-1:0]      notice_candidates;
  logic                  notice_waiting;
  logic [SLOTS-1:0]      free_candidates;
  logic                  notice_push;
  logic                  done_leave;
  logic                  done_left;
  logic [7:0]            free_all;
  logic [7:0]            free_rest;
  logic [7:0]            feed_all;
  logic [7:0]            feed_rest;
  logic [7:0]            notice_all;
  logic [7:0]            notice_rest;
  logic [7:0]            leave_all;
  logic [7:0]            leave_rest;
  logic [7:0]            leave_drop_all;
  logic [7:0]            leave_drop_rest;
  logic [6:0]            free_gain;

  // Shared metadata read
  logic [SLOT_BITS-1:0]  notice_next;
  logic [SLOT_BITS-1:0]  meta_slot;
  logic [SLOT_BITS-1:0]  meta_index;
  request_t              meta_word;

  function automatic logic [2:0] first8(input logic [7:0] vector);
    logic [2:0] index;
    index = '0;
    for (int i = 7; i >= 0; i--) begin
      if (vector[i]) begin
        index = 3'(i);
      end
    end
    return index;
  endfunction

  // Find the lowest set bit in each group of eight, then pick the group, so
  // that the search is two short levels rather than one 64-bit prefix chain.
  // The result is {found, index, mark bit of the found slot}.
  function automatic logic [7:0] pick64(input logic [63:0] vector, input logic [63:0] mark);
    logic [7:0] any;
    logic [2:0] low [8];
    logic [7:0] marked;
    logic [2:0] group;
    for (int g = 0; g < 8; g++) begin
      any[g] = |vector[8 * g +: 8];
      low[g] = first8(vector[8 * g +: 8]);
      marked[g] = mark[8 * g + int'(low[g])];
    end
    group = first8(any);
    return {|any, group, low[group], marked[group]};
  endfunction

  // Pick round robin, the first candidate above the last slot taken
  // A lowest-first pick would let a few refilled low slots pass the others for
  // as long as traffic lasts, so every pick that a slot can wait on starts
  // above the slot that its action took last and wraps to slot 0.
  function automatic logic [7:0] pick_after(input logic [63:0] vector, input logic [63:0] mark,
                                            input logic [SLOT_BITS-1:0] last);
    logic [63:0] later;
    for (int i = 0; i < SLOTS; i++) begin
      later[i] = vector[i] & (SLOT_BITS'(i) > last);
    end
    return (|later) ? pick64(later, mark) : pick64(vector, mark);
  endfunction

  // Slot vectors
  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      occupied[i] = state[i] != SLOT_FREE;
      waiting[i] = state[i] == SLOT_RESEND;
      ready_vector[i] = state[i] == SLOT_READY;
      notice_vector[i] = state[i] == SLOT_NOTICE;
      dropped_vector[i] = state[i] == SLOT_DROPPED;
      poisoned_vector[i] = state[i] == SLOT_POISONED;
      leave_vector[i] = !slot_held[i] & ((state[i] == SLOT_PASSED) | poisoned_vector[i] | dropped_vector[i]);
      line_match[i] = slot_line[i] == compare_line;
      tag_match[i] = slot_tag[i] == compare_tag;
      key_hit[i] = occupied[i] & (slot_key[i] == load_key);
      old_hit[i] = occupied[i] & (slot_epoch[i] != epoch);
    end
  end

  // Pick the slots to allocate, feed and answer a cycle ahead
  // Each pick masks the slot that its own action takes in this cycle, and a
  // picked slot keeps its state until that action takes it. Slots that leave
  // in this cycle count as free, as they do in the free count. Both picks,
  // with and without the slot taken now, come from registered state, and the
  // late action only selects between them.
  always_comb begin
    free_candidates = ~occupied | leaving;
    feed_candidates = ready_vector;
    notice_candidates = notice_vector;
    free_all = pick64(free_candidates, '0);
    feed_all = pick_after(feed_candidates, '0, line_slot);
    notice_all = pick_after(notice_candidates, '0, notice_last);
    free_candidates[free_index] = 1'b0;
    feed_candidates[line_slot] = 1'b0;
    notice_candidates[notice_pick] = 1'b0;
    free_rest = pick64(free_candidates, '0);
    feed_rest = pick_after(feed_candidates, '0, line_slot);
    notice_rest = pick_after(notice_candidates, '0, notice_pick);
  end

  assign notice_next = notice_push ? notice_rest[6:1] : notice_all[6:1];

  always_ff @(posedge clk) begin
    if (reset) begin
      free_index <= '0;
      feed_waiting <= 1'b0;
      feed_pick <= '0;
      notice_waiting <= 1'b0;
      notice_pick <= '0;
    end else begin
      free_index <= allocate ? free_rest[6:1] : free_all[6:1];
      feed_waiting <= feed_accept ? feed_rest[7] : feed_all[7];
      feed_pick <= feed_accept ? feed_rest[6:1] : feed_all[6:1];
      notice_waiting <= notice_push ? notice_rest[7] : notice_all[7];
      notice_pick <= notice_next;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      notice_last <= '0;
    end else if (notice_push) begin
      notice_last <= notice_pick;
    end
  end
  assign key_in_slots = |key_hit;
  assign old_in_slots = |old_hit;

  // Write the metadata of a new slot
  for (genvar i = 0; i < SLOTS; i++) begin : g_meta
    assign meta_write[i] = allocate & (target == SLOT_BITS'(i));

    clock_gate u_meta_gate (
      .clk         (clk),
      .enable      (meta_write[i]),
      .reset       (reset),
      .test_enable (test_enable),
      .gated_clk   (meta_clk[i])
    );

    logic [LINE_BITS-1:0] stored_line;
    logic [KEY_BITS-1:0]  stored_key;
    logic [TAG_BITS-1:0]  stored_tag;
    logic                 stored_epoch;

    always_ff @(posedge meta_clk[i]) begin
      stored_line <= word.line;
      stored_key <= word.key;
      stored_tag <= word.tag;
      stored_epoch <= word_epoch;
    end

    assign slot_line[i] = stored_line;
    assign slot_key[i] = stored_key;
    assign slot_tag[i] = stored_tag;
    assign slot_epoch[i] = stored_epoch;
  end

  // Register the read slot a cycle ahead
  // meta_slot is the index of the 64-way read, with no select in front of it.
  // A feed_fetch select there looks free at global route, but after detailed
  // routing its buffer tree of 74 loads puts the slice's worst setup paths
  // into the queues. meta_slot equals line_slot in the fetch cycle, out_slot
  // in OUT_WORD and notice_pick in every other state, reset included.
  // out_next decides OUT_WORD alone, since write_left moves only OUT_WAIT.
  // feed_start selects only at these six flops.
  always_ff @(posedge clk) begin
    if (reset) begin
      meta_slot <= '0;
    end else if (feed_start) begin
      meta_slot <= feed_pick;
    end else if (out_next == OUT_WORD) begin
      meta_slot <= out_start ? leave_pick : out_slot;
    end else begin
      meta_slot <= notice_next;
    end
  end

  // Read one slot's metadata, the engine feed first
  assign meta_index = meta_slot;
  assign meta_word = {slot_tag[meta_index], OP_WRITE, slot_key[meta_index], slot_line[meta_index]};

  // Queue decided writes for their beats
  always_comb begin
    logic [3:0] tail;
    tail = 4'(order_read) + 4'(order_count);
    if (tail >= 4'(WRITE_ORDER_DEPTH)) begin
      tail = tail - 4'(WRITE_ORDER_DEPTH);
    end
    for (int e = 0; e < WRITE_ORDER_DEPTH; e++) begin
      order_write[e] = order_push & (tail[2:0] == 3'(e));
    end
  end

  for (genvar e = 0; e < WRITE_ORDER_DEPTH; e++) begin : g_order
    clock_gate u_order_gate (
      .clk         (clk),
      .enable      (order_write[e]),
      .reset       (reset),
      .test_enable (test_enable),
      .gated_clk   (order_clk[e])
    );

    order_t stored;

    always_ff @(posedge order_clk[e]) begin
      stored <= {order_store, target, word};
    end

    assign order[e] = stored;
  end

  assign order_head = order[order_read];
  assign beat_take = link_wr_valid & beat_ready;
  assign order_pop = beat_take & beat;
  assign order_count_next = order_count + 3'(order_push) - 3'(order_pop);
  assign order_free = 3'(WRITE_ORDER_DEPTH) - order_count;

  // Load the ready flop and its port copy together. The copy drives only
  // link_wr_ready, so that it can be placed at the south edge.
  always_ff @(posedge clk) begin
    if (reset) begin
      order_read <= '0;
      order_count <= '0;
      beat <= 1'b0;
      beat_ready <= 1'b0;
    end else begin
      if (order_pop) begin
        order_read <= (order_read == 3'(WRITE_ORDER_DEPTH - 1)) ? '0 : order_read + 3'd1;
      end
      order_count <= order_count_next;
      if (beat_take) begin
        beat <= !beat;
      end
      beat_ready <= order_count_next != 0;
    end
  end

  // Form the port copy's next value with and without a beat
  // Keep both values, with the port reset, so that the valid alone selects at
  // the flop. Folded into one count, link_wr_valid would pass several cells
  // placed away from its pin and from this flop. The select is AND-OR, because
  // Yosys's coarse passes push a mux of two AND cells back past the kept nets.
  assign ready_taking = !port_reset & ((order_count + 3'(order_push) - 3'(beat_ready & beat)) != 0);
  assign ready_waiting = !port_reset & ((order_count + 3'(order_push)) != 0);

  always_ff @(posedge clk) begin
    link_wr_ready <= (link_wr_valid & ready_taking) | (!link_wr_valid & ready_waiting);
  end

  // Stage the beat at the port
  // The data flops load straight from the pins, because a port path into the
  // SRAMs needs about 50 ps of hold delay. The gate opens in every cycle in
  // which a beat may be taken, so its enable is the ready flop and no link
  // input reaches it.
  clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (beat_ready),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_data <= link_wr_data;
    stage_mac <= link_wr_mac;
    stage_slot <= order_head.slot;
  end

  // Flag a taken beat for its half memory
  // These flops decide the write, since the stage also loads in cycles
  // without a beat. The order entry pops with the second beat, so the slot
  // travels with the stage.
  always_ff @(posedge clk) begin
    if (reset) begin
      stage_write0 <= 1'b0;
      stage_write1 <= 1'b0;
    end else begin
      stage_write0 <= beat_take & order_head.store & !beat;
      stage_write1 <= beat_take & order_head.store & beat;
    end
  end

  // Reserve the half memory that the staged beat writes
  // The staged write takes the single port one cycle after its beat, so the
  // engine feed and the write-out read that half only in other cycles.
  assign reserve0 = stage_write0;
  assign reserve1 = stage_write1;

  // Log a beat whose last flag is out of place
  // The check stays at the port, because the head word that names the write
  // pops with the second beat. It needs nothing from the memories.
  assign framing_valid = beat_take & (link_wr_last != beat);
  always_comb begin
    framing_record = order_head.word;
    framing_record.opcode = ERROR_LAST;
  end

  // Gather both halves and the MAC, then offer the line. Each half memory
  // keeps its read data until its next read, and a write leaves it alone, so
  // the halves may be read in different cycles and held while staged beats
  // are written. feed_start takes the slot into line_slot. In the next cycle,
  // the first of FEED_GATHER, feed_fetch reads the slot's key, line and MAC
  // from line_slot, so they are loaded by the first cycle of FEED_OFFER, and
  // the halves are read from that cycle on. The slot stays ready until
  // feed_accept, so neither its metadata nor its MAC is written before the
  // fetch.
  assign feed_start = (feed_state == FEED_IDLE) & line_ready & feed_waiting;
  assign feed_read0 = (feed_state == FEED_GATHER) & feed_need0 & !reserve0;
  assign feed_read1 = (feed_state == FEED_GATHER) & feed_need1 & !reserve1;
  assign feed_hold0 = ((feed_state == FEED_GATHER) & !feed_need0) | (feed_state == FEED_OFFER);
  assign feed_hold1 = ((feed_state == FEED_GATHER) & !feed_need1) | (feed_state == FEED_OFFER);
  assign line_valid = feed_state == FEED_OFFER;
  assign feed_accept = line_valid & line_ready;

  // Load line_slot on the free clock. It selects the 64-way read in the fetch
  // cycle, and behind a clock gate it would launch about 100 ps late.
  always_ff @(posedge clk) begin
    if (reset) begin
      line_slot <= '0;
    end else if (feed_start) begin
      line_slot <= feed_pick;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      feed_fetch <= 1'b0;
    end else begin
      feed_fetch <= feed_start;
    end
  end

  clock_gate u_fetch_gate (
    .clk         (clk),
    .enable      (feed_fetch),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (fetch_clk)
  );

  always_ff @(posedge fetch_clk) begin
    line_key <= meta_word.key;
    line_address <= meta_word.line;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      feed_state <= FEED_IDLE;
      feed_need0 <= 1'b0;
      feed_need1 <= 1'b0;
    end else begin
      case (feed_state)
        FEED_IDLE: begin
          if (feed_start) begin
            feed_state <= FEED_GATHER;
            feed_need0 <= 1'b1;
            feed_need1 <= 1'b1;
          end
        end
        FEED_GATHER: begin
          feed_need0 <= feed_need0 & !feed_read0;
          feed_need1 <= feed_need1 & !feed_read1;
          if ((!feed_need0 | feed_read0) && (!feed_need1 | feed_read1)) begin
            feed_state <= FEED_OFFER;
          end
        end
        default: begin
          if (feed_accept) begin
            feed_state <= FEED_IDLE;
          end
        end
      endcase
    end
  end

  assign line_half0 = wbuf0_data;
  assign line_half1 = wbuf1_data;
  assign line_mac = macs_data;

  // Send the request word, then both beats, then write done
  // Pick the next slot to leave a cycle ahead
  // The slot taken in this cycle is masked, since its state changes only at
  // the end of the cycle. A picked slot stays ready to leave until taken.
  always_comb begin
    leave_candidates = leave_vector;
    leave_all = pick_after(leave_candidates, poisoned_vector, out_slot);
    leave_drop_all = pick_after(leave_candidates, dropped_vector, out_slot);
    leave_candidates[leave_pick] = 1'b0;
    leave_rest = pick_after(leave_candidates, poisoned_vector, leave_pick);
    leave_drop_rest = pick_after(leave_candidates, dropped_vector, leave_pick);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      leave_valid <= 1'b0;
      leave_pick <= '0;
      leave_drop <= 1'b0;
      leave_poison <= 1'b0;
    end else begin
      leave_valid <= out_start ? leave_rest[7] : leave_all[7];
      leave_pick <= out_start ? leave_rest[6:1] : leave_all[6:1];
      leave_drop <= out_start ? leave_drop_rest[0] : leave_drop_all[0];
      leave_poison <= out_start ? leave_rest[0] : leave_all[0];
    end
  end

  assign out_start = (out_state == OUT_IDLE) & leave_valid;
  assign drop_free = out_start & leave_drop;

  assign write_valid = (out_state == OUT_WORD) & !feed_fetch;
  assign write_word = meta_word;
  assign poison_valid = write_valid & write_grant & out_poison;
  always_comb begin
    poison_record = meta_word;
    poison_record.opcode = ERROR_MAC_POISON;
  end

  assign out_read0 = (out_state == OUT_READ0) & beat_free & !reserve0 & !feed_read0 & !feed_hold0;
  assign out_read1 = (out_state == OUT_READ1) & beat_free & !reserve1 & !feed_read1 & !feed_hold1;
  assign beat_load = (out_state == OUT_LOAD0) | (out_state == OUT_LOAD1);
  assign beat_data = (out_state == OUT_LOAD1) ? wbuf1_data : wbuf0_data;
  assign beat_poison = out_poison;
  assign beat_last = out_state == OUT_LOAD1;
  assign out_done = (out_state == OUT_DONE) & notice_room;
  assign done_leave = out_done & beat_free;

  // Leave OUT_WAIT on write_left alone, and let write_left select last.
  // It comes from fabric_req_ready at the north edge late in the cycle, after
  // a 170 um wire, too late to pass the whole next-state logic. OUT_WAIT and
  // OUT_READ0 differ only in bit 0, so the next state is formed here with
  // write_left low, and write_left sets bit 0 in one cell at the flop. Only
  // bit 0 is kept, because ABC rebuilds the other bits' inputs and a kept
  // copy is left without loads.
  always_comb begin
    out_next = out_state;
    if (reset) begin
      out_next = OUT_IDLE;
    end else if (out_state == OUT_WAIT) begin
      out_next = OUT_WAIT;
    end else begin
      case (out_state)
        OUT_IDLE: begin
          if (out_start && !drop_free) begin
            out_next = OUT_WORD;
          end
        end
        OUT_WORD: begin
          if (write_valid && write_grant) begin
            out_next = OUT_WAIT;
          end
        end
        OUT_READ0: begin
          if (out_read0) begin
            out_next = OUT_LOAD0;
          end
        end
        OUT_LOAD0: begin
          out_next = OUT_READ1;
        end
        OUT_READ1: begin
          if (out_read1) begin
            out_next = OUT_LOAD1;
          end
        end
        OUT_LOAD1: begin
          out_next = OUT_DONE;
        end
        default: begin
          if (beat_free && out_done) begin
            out_next = OUT_IDLE;
          end
        end
      endcase
    end
  end

  assign out_next_low = out_next[0];
  assign wait_select = !reset & (out_state == OUT_WAIT);

  always_ff @(posedge clk) begin
    out_state <= out_state_t'({out_next[2:1], out_next_low | (write_left & wait_select)});
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      out_slot <= '0;
    end else if (out_start) begin
      out_slot <= leave_pick;
    end
  end

  always_ff @(posedge clk) begin
    if (out_start) begin
      out_poison <= leave_poison;
    end
    if (write_valid && write_grant) begin
      out_tag <= meta_word.tag;
    end
  end

  // Retry notices after a failed check, write done first
  assign notice_push = notice_waiting & notice_room & !feed_fetch & (out_state != OUT_WORD)
                     & !((out_state == OUT_DONE) & beat_free);

  always_comb begin
    notice_valid = 1'b0;
    notice.tag = meta_word.tag;
    notice.kind = KIND_RETRY;
    notice.poison = 1'b0;
    if (out_state == OUT_DONE && beat_free && notice_room) begin
      notice_valid = 1'b1;
      notice.tag = out_tag;
      notice.kind = KIND_WRITE_DONE;
      notice.poison = out_poison;
    end else if (notice_push) begin
      notice_valid = 1'b1;
    end
  end

  // Free a written slot the cycle after its write done
  // The write done depends on room for the notice, which is known late, so
  // the slot leaves from a registered flag. out_slot is still valid then.
  always_ff @(posedge clk) begin
    if (reset) begin
      done_left <= 1'b0;
    end else begin
      done_left <= done_leave;
    end
  end

  // Slots that leave this cycle
  always_comb begin
    leaving = '0;
    if (drop_free) begin
      leaving[leave_pick] = 1'b1;
    end
    if (done_left) begin
      leaving[out_slot] = 1'b1;
    end
  end

  // Slot state
  // A filling slot is never the target of any other action. It turns ready at
  // the edge that writes its staged second half and MAC, and the feed picks
  // it a cycle later at the earliest, so no half or MAC of a line is read
  // before its last beat has landed or in the cycle of that write.
  for (genvar i = 0; i < SLOTS; i++) begin : g_state
    always_ff @(posedge clk) begin
      if (reset) begin
        state[i] <= SLOT_FREE;
      end else if (stage_write1 && stage_slot == SLOT_BITS'(i)) begin
        state[i] <= SLOT_READY;
      end else if (leaving[i]) begin
        state[i] <= SLOT_FREE;
      end else if (allocate && target == SLOT_BITS'(i)) begin
        state[i] <= SLOT_FILL;
      end else if (refill && target == SLOT_BITS'(i)) begin
        state[i] <= SLOT_FILL;
      end else if (drop && target == SLOT_BITS'(i)) begin
        state[i] <= SLOT_DROPPED;
      end else if (feed_accept && line_slot == SLOT_BITS'(i)) begin
        state[i] <= SLOT_CHECK;
      end else if (result_valid && result_slot == SLOT_BITS'(i)) begin
        if (result_pass) begin
          state[i] <= SLOT_PASSED;
        end else if (slot_resends[i] != 0) begin
          state[i] <= SLOT_NOTICE;
        end else begin
          state[i] <= SLOT_POISONED;
        end
      end else if (notice_push && notice_pick == SLOT_BITS'(i)) begin
        state[i] <= SLOT_RESEND;
      end else if (out_start && leave_pick == SLOT_BITS'(i)) begin
        state[i] <= SLOT_OUT;
      end
    end

    always_ff @(posedge clk) begin
      if (allocate && target == SLOT_BITS'(i)) begin
        slot_resends[i] <= resends;
        slot_held[i] <= held;
      end else begin
        if (result_valid && !result_pass && result_slot == SLOT_BITS'(i) && slot_resends[i] != 0) begin
          slot_resends[i] <= slot_resends[i] - 2'd1;
        end
        if (release_valid && release_slot == SLOT_BITS'(i)) begin
          slot_held[i] <= 1'b0;
        end
      end
    end
  end

  // Count free slots
  // A dropped slot and a written slot can leave in the same cycle.
  assign free_gain = free_count + 7'(drop_free) + 7'(done_left);

  always_ff @(posedge clk) begin
    if (reset) begin
      free_count <= 7'(SLOTS);
    end else begin
      free_count <= allocate ? free_gain - 7'd1 : free_gain;
    end
  end

  // Share each half memory: staged write first, then the engine, then the write-out
  assign wbuf0_read = feed_read0 | out_read0;
  assign wbuf1_read = feed_read1 | out_read1;
  assign wbuf0_address = reserve0 ? stage_slot : (feed_read0 ? line_slot : out_slot);
  assign wbuf1_address = reserve1 ? stage_slot : (feed_read1 ? line_slot : out_slot);

  sram_64x256 u_wbuf0 (
    .clk        (clk),
    .enable     (reserve0 | wbuf0_read),
    .write      (reserve0),
    .address    (wbuf0_address),
    .write_data (stage_data),
    .read_data  (wbuf0_data),
    .read_block (1'b0)
  );

  sram_64x256 u_wbuf1 (
    .clk        (clk),
    .enable     (reserve1 | wbuf1_read),
    .write      (reserve1),
    .address    (wbuf1_address),
    .write_data (stage_data),
    .read_data  (wbuf1_data),
    .read_block (1'b0)
  );

  regfile_64x64 u_macs (
    .clk           (clk),
    .write_enable  (stage_write1),
    .write_address (stage_slot),
    .write_data    (stage_mac),
    .read_enable   (feed_fetch),
    .read_address  (line_slot),
    .read_data     (macs_data)
  );

endmodule
