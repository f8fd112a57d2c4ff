// Fabric egress

module fabric_egress
  import guard_pkg::*;
(
  input  logic          clk,
  input  logic          reset,
  input  logic          port_reset,
  input  logic          test_enable,

  // Allowed read from the decision stage
  input  logic          decision_valid,
  input  request_t      decision_word,

  // Released reads and buffered writes, taken while room is left
  input  logic          side_room,
  input  logic          tracker_valid,
  input  request_t      tracker_word,
  output logic          tracker_grant,
  input  logic          write_valid,
  input  request_t      write_word,
  output logic          write_grant,
  output logic [2:0]    queue_free,

  // Write beats read from the slot memories
  input  logic          beat_load,
  input  logic [255:0]  beat_data,
  input  logic          beat_poison,
  input  logic          beat_last,
  output logic          beat_free,
  output logic          write_left,

  output logic          fabric_req_valid,
  input  logic          fabric_req_ready,
  output logic [63:0]   fabric_req_data,
  output logic          fabric_wr_valid,
  input  logic          fabric_wr_ready,
  output logic [255:0]  fabric_wr_data,
  output logic          fabric_wr_poison,
  output logic          fabric_wr_last
);

  request_t       queue [EGRESS_DEPTH];
  logic           queue_clk [EGRESS_DEPTH];
  logic [EGRESS_DEPTH-1:0] queue_write;
  request_t       queue_data [EGRESS_DEPTH];
  logic [2:0]     queue_read;
  logic [2:0]     queue_count;
  logic [2:0]     count_kept;
  logic [2:0]     count_loaded;
  logic           register_free;
  logic           request_waiting;
  logic           side_push;
  request_t       side_word;
  logic           write_first;
  logic           request_clk;
  logic           request_load;
  request_t       request_next;
  logic           beat_clk;
  (* keep *) logic write_offered;

  function automatic logic [2:0] wrap(input logic [3:0] index);
    return (index >= 4'(EGRESS_DEPTH)) ? 3'(index - 4'(EGRESS_DEPTH)) : index[2:0];
  endfunction

  // Load the register whenever it is free and a request waits
  assign register_free = !fabric_req_valid | fabric_req_ready;
  assign request_waiting = (queue_count != 0) | decision_valid;
  assign request_load = register_free & request_waiting;

  // Alternate between released reads and writes
  assign tracker_grant = side_room & tracker_valid & !(write_valid & write_first);
  assign write_grant = side_room & write_valid & !tracker_grant;
  assign side_push = tracker_grant | write_grant;
  assign side_word = tracker_grant ? tracker_word : write_word;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_first <= 1'b0;
    end else if (side_push) begin
      write_first <= tracker_grant;
    end
  end

  // Queue every decided read and side word. A decided read takes the first
  // free slot even when it goes straight to the register, so that no slot's
  // gate or data depends on fabric_req_ready. The read pointer then skips
  // that slot. A slot written but not counted is still free.
  always_comb begin
    logic [2:0] first;
    logic [2:0] after;
    first = wrap(4'(queue_read) + 4'(queue_count));
    after = wrap(4'(first) + 4'd1);
    for (int e = 0; e < EGRESS_DEPTH; e++) begin
      queue_write[e] = 1'b0;
      queue_data[e] = side_word;
      if (first == 3'(e)) begin
        queue_write[e] = decision_valid | side_push;
        if (decision_valid) begin
          queue_data[e] = decision_word;
        end
      end
      if (after == 3'(e) && queue_count < 3'(EGRESS_DEPTH - 1)) begin
        queue_write[e] = side_push;
      end
    end
  end

  for (genvar e = 0; e < EGRESS_DEPTH; e++) begin : g_queue
    clock_gate u_queue_gate (
      .clk         (clk),
      .enable      (queue_write[e]),
      .reset       (reset),
      .test_enable (test_enable),
      .gated_clk   (queue_clk[e])
    );

    request_t stored;

    always_ff @(posedge queue_clk[e]) begin
      stored <= queue_data[e];
    end

    assign queue[e] = stored;
  end

  // Form both next counts ahead of fabric_req_ready
  assign count_kept = queue_count + 3'(decision_valid) + 3'(side_push);
  assign count_loaded = count_kept - 3'd1;

  // Advance the read pointer with every load
  always_ff @(posedge clk) begin
    if (reset) begin
      queue_read <= '0;
      queue_count <= '0;
    end else begin
      if (request_load) begin
        queue_read <= wrap(4'(queue_read) + 4'd1);
      end
      queue_count <= request_load ? count_loaded : count_kept;
    end
  end

  assign queue_free = 3'(EGRESS_DEPTH) - queue_count;

  // Select the register's word from the queue state alone
  assign request_next = (queue_count != 0) ? queue[queue_read] : decision_word;

  clock_gate u_request_gate (
    .clk         (clk),
    .enable      (request_load),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    fabric_req_data <= request_next;
  end

  always_ff @(posedge clk) begin
    if (port_reset) begin
      fabric_req_valid <= 1'b0;
    end else if (register_free) begin
      fabric_req_valid <= request_waiting;
    end
  end

  // Form the registered part of write_left apart from fabric_req_ready
  // Keep it, so that fabric_req_ready meets it only in the write buffer's
  // state cell rather than in a wide AND beside the request register.
  assign write_offered = fabric_req_valid & (fabric_req_data[49:46] == OP_WRITE);
  assign write_left = write_offered & fabric_req_ready;

  // Hold one write beat at a time
  clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (beat_load),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    fabric_wr_data <= beat_data;
    fabric_wr_poison <= beat_poison & !reset;
    fabric_wr_last <= beat_last & !reset;
  end

  assign beat_free = !fabric_wr_valid;

  always_ff @(posedge clk) begin
    if (port_reset) begin
      fabric_wr_valid <= 1'b0;
    end else if (beat_load) begin
      fabric_wr_valid <= 1'b1;
    end else if (fabric_wr_ready) begin
      fabric_wr_valid <= 1'b0;
    end
  end

endmodule
