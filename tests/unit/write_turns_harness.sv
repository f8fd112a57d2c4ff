// Write buffer pick order harness

module write_turns_harness (
  input  wire         reset,
  input  wire         allocate,
  input  wire         refill,
  input  wire         drop,
  input  wire [5:0]   target,
  input  wire         held,
  input  wire [1:0]   resends,
  input  wire [63:0]  word,
  input  wire         order_push,
  input  wire         release_valid,
  input  wire [5:0]   release_slot,
  input  wire         link_wr_valid,
  input  wire [63:0]  link_wr_mac,
  input  wire         link_wr_last,
  input  wire         line_ready,
  input  wire         result_valid,
  input  wire [5:0]   result_slot,
  input  wire         result_pass,
  input  wire         write_grant,
  input  wire         write_left,
  input  wire         beat_free,
  input  wire         notice_room,
  input  wire [5:0]   watched,
  output wire         differ,
  output wire         unmatched,
  output wire         failed
);

  reg          clk = 1'b0;
  reg          started = 1'b0;
  reg          held_reset = 1'b1;
  reg          held_allocate;
  reg          held_refill;
  reg          held_drop;
  reg [5:0]    held_target;
  reg          held_held;
  reg [1:0]    held_resends;
  reg [63:0]   held_word;
  reg          held_order_push;
  reg          held_release_valid;
  reg [5:0]    held_release_slot;
  reg          held_link_wr_valid;
  reg [63:0]   held_link_wr_mac;
  reg          held_link_wr_last;
  reg          held_line_ready;
  reg          held_result_valid;
  reg [5:0]    held_result_slot;
  reg          held_result_pass;
  reg          held_write_grant;
  reg          held_write_left;
  reg          held_beat_free;
  reg          held_notice_room;
  reg [5:0]    held_watched;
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
      held_refill <= refill;
      held_drop <= drop;
      held_target <= target;
      held_held <= held;
      held_resends <= resends;
      held_word <= word;
      held_order_push <= order_push;
      held_release_valid <= release_valid;
      held_release_slot <= release_slot;
      held_link_wr_valid <= link_wr_valid;
      held_link_wr_mac <= link_wr_mac;
      held_link_wr_last <= link_wr_last;
      held_line_ready <= line_ready;
      held_result_valid <= result_valid;
      held_result_slot <= result_slot;
      held_result_pass <= result_pass;
      held_write_grant <= write_grant;
      held_write_left <= write_left;
      held_beat_free <= beat_free;
      held_notice_room <= notice_room;
    end
  end

  // Choose the watched slot once, in the first step
  always @($global_clock) begin
    if (!started) begin
      held_watched <= watched;
    end
  end

  write_turns_miter u_miter (
    .clk           (clk),
    .reset         (held_reset),
    .allocate      (held_allocate),
    .refill        (held_refill),
    .drop          (held_drop),
    .target        (held_target),
    .held          (held_held),
    .resends       (held_resends),
    .word          (held_word),
    .order_push    (held_order_push),
    .release_valid (held_release_valid),
    .release_slot  (held_release_slot),
    .link_wr_valid (held_link_wr_valid),
    .link_wr_mac   (held_link_wr_mac),
    .link_wr_last  (held_link_wr_last),
    .line_ready    (held_line_ready),
    .result_valid  (held_result_valid),
    .result_slot   (held_result_slot),
    .result_pass   (held_result_pass),
    .write_grant   (held_write_grant),
    .write_left    (held_write_left),
    .beat_free     (held_beat_free),
    .notice_room   (held_notice_room),
    .watched       (held_watched),
    .broken        (broken),
    .state_differs (state_differs)
  );

  // Flag a broken property and a broken invariant out of reset
  assign differ = (clk | started) & !held_reset & (broken != 4'd0);
  assign unmatched = (clk | started) & !held_reset & state_differs;
  assign failed = differ | unmatched;

endmodule
