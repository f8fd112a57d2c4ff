// Tracker release order properties

module tracker_turns_miter
  import guard_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       allocate,
  input  request_t                   word,
  input  logic [SLOT_BITS-1:0]       slot,
  input  logic [SLOTS-1:0]           slot_mask,
  input  logic [TRACKER_ENTRIES-1:0] entry_mask,
  input  logic [SLOTS-1:0]           slot_leaving,
  input  logic                       read_grant,
  input  logic [TRACKER_BITS-1:0]    watched,
  output logic [3:0]                 broken,
  output logic                       state_differs
);

  logic full;
  logic read_valid;
  logic write_release;
  logic allocate_taken;
  logic grant_taken;

  // Drive the inputs as the slice does
  // The request check allocates only while the tracker is not full, and the
  // egress queue grants a read only while one is offered. Masks, leaving
  // slots and the request word are free.
  assign allocate_taken = allocate & !full;
  assign grant_taken = read_grant & read_valid;

  // Tie test_enable low, because test mode forces every gate open
  line_tracker u_tracker (
    .clk                 (clk),
    .reset               (reset),
    .test_enable         (1'b0),
    .epoch               (1'b0),
    .load_key            ('0),
    .compare_line        ('0),
    .match               (),
    .valid               (),
    .full                (full),
    .free_index          (),
    .allocate            (allocate_taken),
    .allocate_word       (word),
    .allocate_slot       (slot),
    .allocate_epoch      (1'b0),
    .allocate_slot_mask  (slot_mask),
    .allocate_entry_mask (entry_mask),
    .slot_leaving        (slot_leaving),
    .read_valid          (read_valid),
    .read_word           (),
    .read_old            (),
    .read_load_key       (),
    .read_grant          (grant_taken),
    .write_release       (write_release),
    .write_slot          (),
    .key_in_tracker      (),
    .old_in_tracker      ()
  );

  // Record the entry that each kind of release took last
  // Both start at the top entry, since nothing lies above it and the pick
  // then starts from entry 0, as it does out of reset.
  logic [TRACKER_ENTRIES-1:0] read_pick;
  logic [TRACKER_ENTRIES-1:0] write_pick;
  logic [TRACKER_BITS-1:0]    read_index;
  logic [TRACKER_BITS-1:0]    write_index;
  logic [TRACKER_BITS-1:0]    read_last;
  logic [TRACKER_BITS-1:0]    write_last;

  assign read_pick = u_tracker.read_first;
  assign write_pick = u_tracker.write_first;

  always_comb begin
    read_index = '0;
    write_index = '0;
    for (int e = 0; e < TRACKER_ENTRIES; e++) begin
      if (read_pick[e]) begin
        read_index = TRACKER_BITS'(e);
      end
      if (write_pick[e]) begin
        write_index = TRACKER_BITS'(e);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_last <= '1;
      write_last <= '1;
    end else begin
      if (grant_taken) begin
        read_last <= read_index;
      end
      if (write_release) begin
        write_last <= write_index;
      end
    end
  end

  // Count the entries strictly between the last one taken and a candidate, going up and wrapping
  function automatic logic [TRACKER_BITS-1:0] after(input logic [TRACKER_BITS-1:0] last,
                                                    input logic [TRACKER_BITS-1:0] entry);
    return entry - last - 1'b1;
  endfunction

  // Track the watched entry while it is ready
  // A pass is a release of the same kind that takes another entry. The count
  // clears when the entry is taken and whenever it is not ready.
  logic       read_waiting;
  logic       write_waiting;
  logic       read_pass;
  logic       write_pass;
  logic       read_taken;
  logic       write_taken;
  logic [4:0] read_passes;
  logic [4:0] write_passes;

  assign read_waiting = u_tracker.read_ready[watched];
  assign write_waiting = u_tracker.write_ready[watched];
  assign read_taken = grant_taken & read_pick[watched];
  assign write_taken = write_release & write_pick[watched];
  assign read_pass = read_waiting & grant_taken & !read_pick[watched];
  assign write_pass = write_waiting & write_release & !write_pick[watched];

  always_ff @(posedge clk) begin
    if (reset) begin
      read_passes <= '0;
      write_passes <= '0;
    end else begin
      read_passes <= (read_waiting & !read_taken) ? read_passes + 5'(read_pass) : 5'd0;
      write_passes <= (write_waiting & !write_taken) ? write_passes + 5'(write_pass) : 5'd0;
    end
  end

  // Check that a release takes exactly one ready entry of its kind
  function automatic logic single(input logic [TRACKER_ENTRIES-1:0] pick, input logic [TRACKER_ENTRIES-1:0] ready);
    return (pick != '0) & ((pick & (pick - 1'b1)) == '0) & ((pick & ~ready) == '0);
  endfunction

  // Flag a pass that takes an entry beyond the watched one
  // The order runs up from the entry that the same kind of release took
  // last and wraps, so each pass brings the watched entry nearer the front.
  assign broken[0] = (grant_taken & !single(read_pick, u_tracker.read_ready))
                   | (read_pass & (after(read_last, read_index) >= after(read_last, watched)));
  assign broken[2] = (write_release & !single(write_pick, u_tracker.write_ready))
                   | (write_pass & (after(write_last, write_index) >= after(write_last, watched)));

  // Flag an entry passed over a 16th time
  assign broken[1] = read_passes > 5'd15;
  assign broken[3] = write_passes > 5'd15;

  // Hold the invariants that make the bound inductive
  // Each round-robin mask holds exactly the entries above the last entry of
  // its kind. The passes so far and the entries still ahead of the watched
  // one make at most 15.
  logic [TRACKER_ENTRIES-1:0] read_above;
  logic [TRACKER_ENTRIES-1:0] write_above;
  logic                       count_broken;

  always_comb begin
    for (int e = 0; e < TRACKER_ENTRIES; e++) begin
      read_above[e] = TRACKER_BITS'(e) > read_last;
      write_above[e] = TRACKER_BITS'(e) > write_last;
    end
  end

  assign count_broken = ((6'(read_passes) + 6'(after(read_last, watched))) > 6'd15)
                      | ((6'(write_passes) + 6'(after(write_last, watched))) > 6'd15);

  assign state_differs = (u_tracker.read_above != read_above) | (u_tracker.write_above != write_above)
                       | count_broken;

endmodule
