// Error record queue

module error_queue
  import guard_pkg::*;
(
  input  logic     clk,
  input  logic     reset,
  input  logic     port_reset,
  input  logic     test_enable,

  // Records of one cycle, queued in code order
  input  logic     request_valid,
  input  request_t request_record,
  input  logic     poison_valid,
  input  request_t poison_record,
  input  logic     framing_valid,
  input  request_t framing_record,

  output logic     err_valid,
  input  logic     err_ready,
  output logic [63:0] err_data
);

  localparam int CANDIDATES = 5;

  logic           request_held;
  request_t       request_word;
  logic           poison_held;
  request_t       poison_word;
  logic           framing_held;
  request_t       framing_word;

  request_t       entry [ERROR_DEPTH];
  logic           entry_clk [ERROR_DEPTH];
  logic [ERROR_DEPTH-1:0] entry_write;
  request_t       entry_data [ERROR_DEPTH];
  logic [1:0]     read_pointer;
  logic [2:0]     count;
  logic [2:0]     room;
  logic [15:0]    dropped;
  logic           dropped_any;
  logic [2:0]     lost;
  request_t       dropped_record;
  logic           candidate_valid [CANDIDATES];
  request_t       candidate [CANDIDATES];
  logic [2:0]     position [CANDIDATES];
  logic           taken [CANDIDATES];
  logic [2:0]     taken_count;
  logic [2:0]     lost_count;
  logic [16:0]    dropped_sum;
  logic           pop;

  // Register the records of one cycle before queueing them
  // The sources decide late in their cycle, so every record enters the queue
  // one cycle after it is raised, in the same order. The words load on every
  // edge and are read only behind their held valid. They have no clock gate,
  // because its enable would come from the link ports and arrive too late for
  // the gate's early clock.
  always_ff @(posedge clk) begin
    request_word <= request_record;
    poison_word <= poison_record;
    framing_word <= framing_record;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      request_held <= 1'b0;
      poison_held <= 1'b0;
      framing_held <= 1'b0;
    end else begin
      request_held <= request_valid;
      poison_held <= poison_valid;
      framing_held <= framing_valid;
    end
  end

  // Order the candidates, the count record first
  // Records lost in the previous cycle are added into the count record here,
  // so that the ordering never waits for the count adder.
  assign dropped_sum = {1'b0, dropped} + 17'(lost);
  assign dropped_record = {14'd0, ERROR_DROPPED, 6'd0, 24'd0, dropped_sum[16] ? 16'hFFFF : dropped_sum[15:0]};

  always_comb begin
    candidate_valid[0] = dropped_any;
    candidate[0] = dropped_record;
    candidate_valid[1] = request_held & (request_word.opcode < ERROR_MAC_POISON);
    candidate[1] = request_word;
    candidate_valid[2] = poison_held;
    candidate[2] = poison_word;
    candidate_valid[3] = request_held & (request_word.opcode > ERROR_MAC_POISON);
    candidate[3] = request_word;
    candidate_valid[4] = framing_held;
    candidate[4] = framing_word;
  end

  // Place each candidate behind the earlier ones
  assign room = 3'(ERROR_DEPTH) - count;

  always_comb begin
    logic [2:0] ahead;
    ahead = '0;
    taken_count = '0;
    lost_count = '0;
    for (int k = 0; k < CANDIDATES; k++) begin
      position[k] = ahead;
      taken[k] = candidate_valid[k] & (ahead < room);
      ahead = ahead + 3'(candidate_valid[k]);
      taken_count = taken_count + 3'(taken[k]);
      if (k != 0) begin
        lost_count = lost_count + 3'(candidate_valid[k] & !taken[k]);
      end
    end
  end

  // Write the taken candidates from the write pointer on
  always_comb begin
    for (int e = 0; e < ERROR_DEPTH; e++) begin
      logic [1:0] offset;
      offset = 2'(e) - (read_pointer + 2'(count));
      entry_write[e] = 1'b0;
      entry_data[e] = candidate[CANDIDATES-1];
      for (int k = 0; k < CANDIDATES; k++) begin
        if (taken[k] && position[k] == {1'b0, offset}) begin
          entry_write[e] = 1'b1;
          entry_data[e] = candidate[k];
        end
      end
    end
  end

  for (genvar e = 0; e < ERROR_DEPTH; e++) begin : g_entry
    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_write[e]),
      .reset       (reset),
      .test_enable (test_enable),
      .gated_clk   (entry_clk[e])
    );

    request_t stored;

    always_ff @(posedge entry_clk[e]) begin
      stored <= entry_data[e];
    end

    assign entry[e] = stored;
  end

  // Count records that found the queue full
  assign pop = err_valid & err_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pointer <= '0;
      dropped <= '0;
      dropped_any <= 1'b0;
      lost <= '0;
    end else begin
      read_pointer <= read_pointer + 2'(pop);
      dropped <= taken[0] ? 16'd0 : dropped_record[15:0];
      dropped_any <= (!taken[0] & dropped_any) | (lost_count != 0);
      lost <= lost_count;
    end
  end

  // Clear the count with the port reset, since err_valid is formed from it
  always_ff @(posedge clk) begin
    if (port_reset) begin
      count <= '0;
    end else begin
      count <= count + taken_count - 3'(pop);
    end
  end

  assign err_valid = count != 0;
  assign err_data = entry[read_pointer];

endmodule
