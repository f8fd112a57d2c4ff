// Held request tracker

module line_tracker
  import guard_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       test_enable,
  input  logic                       epoch,
  input  logic [KEY_BITS-1:0]        load_key,

  input  logic [LINE_BITS-1:0]       compare_line,
  output logic [TRACKER_ENTRIES-1:0] match,
  output logic [TRACKER_ENTRIES-1:0] valid,
  output logic                       full,
  output logic [TRACKER_BITS-1:0]    free_index,

  // New held request
  input  logic                       allocate,
  input  request_t                   allocate_word,
  input  logic [SLOT_BITS-1:0]       allocate_slot,
  input  logic                       allocate_epoch,
  input  logic [SLOTS-1:0]           allocate_slot_mask,
  input  logic [TRACKER_ENTRIES-1:0] allocate_entry_mask,

  // Writes that left their slots
  input  logic [SLOTS-1:0]           slot_leaving,

  // Release of held requests
  output logic                       read_valid,
  output request_t                   read_word,
  output logic                       read_old,
  output logic                       read_load_key,
  input  logic                       read_grant,
  output logic                       write_release,
  output logic [SLOT_BITS-1:0]       write_slot,

  output logic                       key_in_tracker,
  output logic                       old_in_tracker
);

  logic [LINE_BITS-1:0]       line [TRACKER_ENTRIES];
  logic [KEY_BITS-1:0]        key [TRACKER_ENTRIES];
  logic [TAG_BITS-1:0]        tag [TRACKER_ENTRIES];
  logic                       is_write [TRACKER_ENTRIES];
  logic [SLOT_BITS-1:0]       slot [TRACKER_ENTRIES];
  logic                       entry_epoch [TRACKER_ENTRIES];
  logic [SLOTS-1:0]           slot_mask [TRACKER_ENTRIES];
  logic [TRACKER_ENTRIES-1:0] entry_mask [TRACKER_ENTRIES];
  logic                       entry_clk [TRACKER_ENTRIES];
  logic [TRACKER_ENTRIES-1:0] write;
  logic [TRACKER_ENTRIES-1:0] read_ready;
  logic [TRACKER_ENTRIES-1:0] write_ready;
  logic [TRACKER_ENTRIES-1:0] read_first;
  logic [TRACKER_ENTRIES-1:0] write_first;
  logic [TRACKER_ENTRIES-1:0] read_later;
  logic [TRACKER_ENTRIES-1:0] write_later;
  logic [TRACKER_ENTRIES-1:0] read_above;
  logic [TRACKER_ENTRIES-1:0] write_above;
  logic [TRACKER_ENTRIES-1:0] free_first;
  logic [TRACKER_ENTRIES-1:0] ready;
  logic [TRACKER_ENTRIES-1:0] keep_clear;
  logic [TRACKER_ENTRIES-1:0] keep_clear_write;
  logic [TRACKER_ENTRIES-1:0] keep_clear_both;
  logic                       allocate_clear;
  logic                       allocate_clear_write;
  logic                       allocate_clear_both;
  logic                       last_free;
  logic [TRACKER_ENTRIES-1:0] released;
  logic [TRACKER_ENTRIES-1:0] key_hit;
  logic [TRACKER_ENTRIES-1:0] old_hit;

  // Keep the lowest set bit, each bit against all below it at once
  function automatic logic [TRACKER_ENTRIES-1:0] lowest(input logic [TRACKER_ENTRIES-1:0] vector);
    logic [TRACKER_ENTRIES-1:0] first;
    for (int e = 0; e < TRACKER_ENTRIES; e++) begin
      first[e] = vector[e] & !(|(vector & ((TRACKER_ENTRIES'(1) << e) - 1'b1)));
    end
    return first;
  endfunction

  function automatic logic [TRACKER_ENTRIES-1:0] above(input logic [TRACKER_ENTRIES-1:0] first);
    logic [TRACKER_ENTRIES-1:0] mask;
    for (int e = 0; e < TRACKER_ENTRIES; e++) begin
      mask[e] = |(first & ((TRACKER_ENTRIES'(1) << e) - 1'b1));
    end
    return mask;
  endfunction

  function automatic logic [TRACKER_BITS-1:0] encode(input logic [TRACKER_ENTRIES-1:0] vector);
    logic [TRACKER_BITS-1:0] index;
    index = '0;
    for (int e = 0; e < TRACKER_ENTRIES; e++) begin
      index = index | ({TRACKER_BITS{vector[e]}} & TRACKER_BITS'(e));
    end
    return index;
  endfunction

  // Find the first free entry
  assign free_first = lowest(~valid);
  assign free_index = encode(free_first);

  // Register the full flag, since it decides retries late in the cycle
  // An allocation fills the list when exactly one entry is free, and any
  // release in the same cycle leaves one free.
  assign last_free = free_first == ~valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      full <= 1'b0;
    end else if (allocate) begin
      full <= last_free & (released == '0);
    end else begin
      full <= full & (released == '0);
    end
  end

  // Release an entry once no earlier write or held request of its line is left
  // The ready flag of each entry is formed from the next masks a cycle ahead,
  // so that the release pick starts from a register.
  // The entry masks are tested against both possible releases, and the late
  // read grant only selects the result.
  always_comb begin
    for (int e = 0; e < TRACKER_ENTRIES; e++) begin
      keep_clear_write[e] = (entry_mask[e] & ~write_first) == '0;
      keep_clear_both[e] = (entry_mask[e] & ~(write_first | read_first)) == '0;
      keep_clear[e] = ((slot_mask[e] & ~slot_leaving) == '0) & (read_grant ? keep_clear_both[e] : keep_clear_write[e]);
    end
    allocate_clear_write = (allocate_entry_mask & ~write_first) == '0;
    allocate_clear_both = (allocate_entry_mask & ~(write_first | read_first)) == '0;
    allocate_clear = ((allocate_slot_mask & ~slot_leaving) == '0) & (read_grant ? allocate_clear_both : allocate_clear_write);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ready <= '0;
    end else begin
      for (int e = 0; e < TRACKER_ENTRIES; e++) begin
        ready[e] <= write[e] ? allocate_clear : (valid[e] & !released[e] & keep_clear[e]);
      end
    end
  end

  always_comb begin
    for (int e = 0; e < TRACKER_ENTRIES; e++) begin
      read_ready[e] = ready[e] & !is_write[e];
      write_ready[e] = ready[e] & is_write[e];
    end
    read_later = read_ready & read_above;
    write_later = write_ready & write_above;
    read_first = (|read_later) ? lowest(read_later) : lowest(read_ready);
    write_first = (|write_later) ? lowest(write_later) : lowest(write_ready);
  end

  // Release round robin, from above the entry released last
  // A lowest-first release would let refilled low entries pass a ready one for
  // as long as traffic lasts. The masks of the entries above the last release
  // are kept in flops, so that the pick starts from registers.
  always_ff @(posedge clk) begin
    if (reset) begin
      read_above <= '0;
      write_above <= '0;
    end else begin
      if (read_grant && read_valid) begin
        read_above <= above(read_first);
      end
      if (write_release) begin
        write_above <= above(write_first);
      end
    end
  end

  // Select the released entries with one-hot AND-OR muxes
  always_comb begin
    read_word = '0;
    read_old = 1'b0;
    read_load_key = 1'b0;
    write_slot = '0;
    for (int e = 0; e < TRACKER_ENTRIES; e++) begin
      read_word = read_word | ({$bits(request_t){read_first[e]}} & {tag[e], OP_READ, key[e], line[e]});
      read_old = read_old | (read_first[e] & (entry_epoch[e] != epoch));
      read_load_key = read_load_key | (read_first[e] & key_hit[e]);
      write_slot = write_slot | ({SLOT_BITS{write_first[e]}} & slot[e]);
    end
  end

  assign read_valid = |read_ready;
  assign write_release = |write_ready;
  assign released = (read_first & {TRACKER_ENTRIES{read_grant}}) | write_first;

  for (genvar e = 0; e < TRACKER_ENTRIES; e++) begin : g_entry
    assign write[e] = allocate & free_first[e];

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (write[e]),
      .reset       (reset),
      .test_enable (test_enable),
      .gated_clk   (entry_clk[e])
    );

    // Keep one bit of the opcode, since a held request is a read or a write
    logic [LINE_BITS-1:0] stored_line;
    logic [KEY_BITS-1:0]  stored_key;
    logic [TAG_BITS-1:0]  stored_tag;
    logic                 stored_write;
    logic [SLOT_BITS-1:0] stored_slot;
    logic                 stored_epoch;

    always_ff @(posedge entry_clk[e]) begin
      stored_line <= allocate_word.line;
      stored_key <= allocate_word.key;
      stored_tag <= allocate_word.tag;
      stored_write <= allocate_word.opcode == OP_WRITE;
      stored_slot <= allocate_slot;
      stored_epoch <= allocate_epoch;
    end

    assign line[e] = stored_line;
    assign key[e] = stored_key;
    assign tag[e] = stored_tag;
    assign is_write[e] = stored_write;
    assign slot[e] = stored_slot;
    assign entry_epoch[e] = stored_epoch;

    // Clear the mask bits of writes and entries that have gone
    always_ff @(posedge clk) begin
      if (reset) begin
        valid[e] <= 1'b0;
      end else if (write[e]) begin
        valid[e] <= 1'b1;
      end else if (released[e]) begin
        valid[e] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (write[e]) begin
        slot_mask[e] <= allocate_slot_mask & ~slot_leaving;
        entry_mask[e] <= allocate_entry_mask & ~released;
      end else begin
        slot_mask[e] <= slot_mask[e] & ~slot_leaving;
        entry_mask[e] <= entry_mask[e] & ~released;
      end
    end

    assign match[e] = line[e] == compare_line;
    assign key_hit[e] = valid[e] & (key[e] == load_key);
    assign old_hit[e] = valid[e] & (entry_epoch[e] != epoch);
  end

  assign key_in_tracker = |key_hit;
  assign old_in_tracker = |old_hit;

endmodule
