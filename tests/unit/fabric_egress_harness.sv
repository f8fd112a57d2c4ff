// Fabric egress harness

module fabric_egress_harness (
  input  wire          reset,
  input  wire          decision_valid,
  input  wire [63:0]   decision_word,
  input  wire          side_room,
  input  wire          tracker_valid,
  input  wire [63:0]   tracker_word,
  input  wire          write_valid,
  input  wire [63:0]   write_word,
  input  wire          beat_load,
  input  wire [255:0]  beat_data,
  input  wire          beat_poison,
  input  wire          beat_last,
  input  wire          fabric_req_ready,
  input  wire          fabric_wr_ready,
  output wire          differ,
  output wire          unmatched,
  output wire          failed
);

  reg          clk = 1'b0;
  reg          started = 1'b0;
  reg          held_reset = 1'b1;
  reg          held_decision_valid;
  reg [63:0]   held_decision_word;
  reg          held_side_room;
  reg          held_tracker_valid;
  reg [63:0]   held_tracker_word;
  reg          held_write_valid;
  reg [63:0]   held_write_word;
  reg          held_beat_load;
  reg [255:0]  held_beat_data;
  reg          held_beat_poison;
  reg          held_beat_last;
  reg          held_fabric_req_ready;
  reg          held_fabric_wr_ready;
  wire [2:0]   queue_free;
  wire         control_differs;
  wire         data_differs;
  wire         state_differs;

  // Toggle the clock every solver step, so a cycle is a low step then a high step
  always @($global_clock) begin
    clk <= !clk;
  end

  // Change the inputs at falling edges only and hold reset through the first cycle
  // Offer a decided read and a side word only into free slots, as the request
  // check's room test does in the slice, since neither file defines an overflow.
  always @($global_clock) begin
    if (clk) begin
      started <= 1'b1;
      held_reset <= reset | !started;
      held_decision_valid <= decision_valid & (queue_free != 3'd0);
      held_decision_word <= decision_word;
      held_side_room <= side_room & (queue_free > 3'(decision_valid & (queue_free != 3'd0)));
      held_tracker_valid <= tracker_valid;
      held_tracker_word <= tracker_word;
      held_write_valid <= write_valid;
      held_write_word <= write_word;
      held_beat_load <= beat_load;
      held_beat_data <= beat_data;
      held_beat_poison <= beat_poison;
      held_beat_last <= beat_last;
      held_fabric_req_ready <= fabric_req_ready;
      held_fabric_wr_ready <= fabric_wr_ready;
    end
  end

  fabric_egress_miter u_miter (
    .clk              (clk),
    .reset            (held_reset),
    .decision_valid   (held_decision_valid),
    .decision_word    (held_decision_word),
    .side_room        (held_side_room),
    .tracker_valid    (held_tracker_valid),
    .tracker_word     (held_tracker_word),
    .write_valid      (held_write_valid),
    .write_word       (held_write_word),
    .beat_load        (held_beat_load),
    .beat_data        (held_beat_data),
    .beat_poison      (held_beat_poison),
    .beat_last        (held_beat_last),
    .fabric_req_ready (held_fabric_req_ready),
    .fabric_wr_ready  (held_fabric_wr_ready),
    .queue_free       (queue_free),
    .control_differs  (control_differs),
    .data_differs     (data_differs),
    .state_differs    (state_differs)
  );

  // Compare every output from the first rising edge
  assign differ = (clk | started) & (control_differs | data_differs);

  // Flag a break in the register match that the unbounded proof carries
  assign unmatched = (clk | started) & state_differs;
  assign failed = differ | unmatched;

endmodule
