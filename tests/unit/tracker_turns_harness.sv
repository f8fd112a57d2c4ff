// Tracker release order harness

module tracker_turns_harness (
  input  wire         reset,
  input  wire         allocate,
  input  wire [63:0]  word,
  input  wire [5:0]   slot,
  input  wire [63:0]  slot_mask,
  input  wire [15:0]  entry_mask,
  input  wire [63:0]  slot_leaving,
  input  wire         read_grant,
  input  wire [3:0]   watched,
  output wire         differ,
  output wire         unmatched,
  output wire         failed
);

  reg          clk = 1'b0;
  reg          started = 1'b0;
  reg          held_reset = 1'b1;
  reg          held_allocate;
  reg [63:0]   held_word;
  reg [5:0]    held_slot;
  reg [63:0]   held_slot_mask;
  reg [15:0]   held_entry_mask;
  reg [63:0]   held_slot_leaving;
  reg          held_read_grant;
  reg [3:0]    held_watched;
  wire [3:0]   broken;
  wire         state_differs;

  // Toggle the clock every solver step, so a cycle is a low step then a high step
  always @($global_clock) begin
    clk <= !clk;
  end

  // Change the inputs at falling edges only, and hold reset through the first two cycles
  always @($global_clock) begin
    if (clk) begin
      started <= 1'b1;
      held_reset <= reset | !started;
      held_allocate <= allocate;
      held_word <= word;
      held_slot <= slot;
      held_slot_mask <= slot_mask;
      held_entry_mask <= entry_mask;
      held_slot_leaving <= slot_leaving;
      held_read_grant <= read_grant;
    end
  end

  // Choose the watched entry once, in the first step
  always @($global_clock) begin
    if (!started) begin
      held_watched <= watched;
    end
  end

  tracker_turns_miter u_miter (
    .clk           (clk),
    .reset         (held_reset),
    .allocate      (held_allocate),
    .word          (held_word),
    .slot          (held_slot),
    .slot_mask     (held_slot_mask),
    .entry_mask    (held_entry_mask),
    .slot_leaving  (held_slot_leaving),
    .read_grant    (held_read_grant),
    .watched       (held_watched),
    .broken        (broken),
    .state_differs (state_differs)
  );

  // Flag a broken property and a broken invariant out of reset
  assign differ = (clk | started) & !held_reset & (broken != 4'd0);
  assign unmatched = (clk | started) & !held_reset & state_differs;
  assign failed = differ | unmatched;

endmodule
