// MAC key schedule harness

module mac_schedule_harness (
  input  wire          reset,
  input  wire          test_mode,
  input  wire          test_enable,
  input  wire          line_valid,
  input  wire [5:0]    line_slot,
  input  wire [5:0]    line_key,
  input  wire [39:0]   line_address,
  input  wire [255:0]  line_half0,
  input  wire [255:0]  line_half1,
  input  wire [63:0]   line_mac,
  input  wire          key_write_valid,
  input  wire [5:0]    key_write_id,
  input  wire [255:0]  key_write_data,
  output wire          differ,
  output wire          unmatched,
  output wire          failed
);

  reg          clk = 1'b0;
  reg          started = 1'b0;
  reg          held_reset = 1'b1;
  reg          held_test_mode;
  reg          held_test_enable;
  reg          held_line_valid;
  reg [5:0]    held_line_slot;
  reg [5:0]    held_line_key;
  reg [39:0]   held_line_address;
  reg [255:0]  held_line_half0;
  reg [255:0]  held_line_half1;
  reg [63:0]   held_line_mac;
  reg          held_key_write_valid;
  reg [5:0]    held_key_write_id;
  reg [255:0]  held_key_write_data;
  wire [5:0]   mismatch;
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
      held_test_mode <= test_mode;
      held_test_enable <= test_enable;
      held_line_valid <= line_valid;
      held_line_slot <= line_slot;
      held_line_key <= line_key;
      held_line_address <= line_address;
      held_line_half0 <= line_half0;
      held_line_half1 <= line_half1;
      held_line_mac <= line_mac;
      held_key_write_valid <= key_write_valid;
      held_key_write_id <= key_write_id;
      held_key_write_data <= key_write_data;
    end
  end

  mac_schedule_miter u_miter (
    .clk             (clk),
    .reset           (held_reset),
    .test_mode       (held_test_mode),
    .test_enable     (held_test_enable),
    .line_valid      (held_line_valid),
    .line_slot       (held_line_slot),
    .line_key        (held_line_key),
    .line_address    (held_line_address),
    .line_half0      (held_line_half0),
    .line_half1      (held_line_half1),
    .line_mac        (held_line_mac),
    .key_write_valid (held_key_write_valid),
    .key_write_id    (held_key_write_id),
    .key_write_data  (held_key_write_data),
    .mismatch        (mismatch),
    .state_differs   (state_differs)
  );

  // Compare every output from the first step
  // Both copies start with every flop at zero, and the flops without reset
  // load the same inputs in both, so no output needs a settling time.
  assign differ = mismatch != 6'd0;

  // Flag a break in the register match that the unbounded proof carries
  assign unmatched = state_differs;
  assign failed = differ | unmatched;

endmodule
