// Slice scan shift testbench

`timescale 1ns/100fs

`include "scan_params.svh"

module guard_slice_scan_tb;

  localparam int CHAINS = 16;
  localparam logic [5:0] KEY_ID = 6'd5;
  localparam logic [39:0] LINE = 40'h00_0000_0100;

  logic          guard_clk = 1'b0;
  logic          guard_rst_n = 1'b1;

  logic          link_req_valid = 1'b0;
  wire           link_req_ready;
  logic [63:0]   link_req_data = '0;
  logic          link_wr_valid = 1'b0;
  wire           link_wr_ready;
  logic [255:0]  link_wr_data = '0;
  logic [63:0]   link_wr_mac = '0;
  logic          link_wr_last = 1'b0;
  wire           link_rsp_valid;
  logic          link_rsp_ready = 1'b1;
  wire [255:0]   link_rsp_data;
  wire           link_rsp_poison;
  wire [13:0]    link_rsp_tag;
  wire [1:0]     link_rsp_kind;
  wire           link_rsp_last;
  wire           fabric_req_valid;
  logic          fabric_req_ready = 1'b1;
  wire [63:0]    fabric_req_data;
  wire           fabric_wr_valid;
  logic          fabric_wr_ready = 1'b1;
  wire [255:0]   fabric_wr_data;
  wire           fabric_wr_poison;
  wire           fabric_wr_last;
  logic          fabric_rsp_valid = 1'b0;
  wire           fabric_rsp_ready;
  logic [255:0]  fabric_rsp_data = '0;
  logic          fabric_rsp_poison = 1'b0;
  logic [13:0]   fabric_rsp_tag = '0;
  logic          fabric_rsp_last = 1'b0;
  logic          cfg_valid = 1'b0;
  logic [7:0]    cfg_addr = '0;
  logic [63:0]   cfg_data = '0;
  wire           cfg_busy;
  wire           err_valid;
  logic          err_ready = 1'b1;
  wire [63:0]    err_data;
  logic          scan_en = 1'b0;
  logic          test_mode = 1'b0;
  logic [15:0]   scan_in = '0;
  wire [15:0]    scan_out;

  guard_slice dut (.*);

  scan_timing_check #(
    .SCAN_WIDTH  (CHAINS),
    .FAIL_PREFIX ("scan_tb: FAIL")
  ) u_scan_timing (
    .guard_clk    (guard_clk),
    .fabric_clk   (1'b0),
    .guard_rst_n  (guard_rst_n),
    .fabric_rst_n (1'b0),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in)
  );

  // Functional clock first, then the 10 ns shift clock
  real half_period = 0.4445;

  always #(half_period) guard_clk = !guard_clk;

  logic [255:0]      key;
  logic [CHAINS-1:0] stimulus [`SCAN_SHIFT_CYCLES];
  string             stimulus_file;
  string             dump_file;
  int                dump;
  int                engine_cycles;
  bit                late_scan_in;

  task automatic cycles(input int count);
    repeat (count) @(negedge guard_clk);
  endtask

  task automatic cfg_write(input logic [7:0] address, input logic [63:0] data);
    @(negedge guard_clk);
    cfg_valid = 1'b1;
    cfg_addr = address;
    cfg_data = data;
    @(negedge guard_clk);
    cfg_valid = 1'b0;
  endtask

  // Hold valid until the rising edge that takes the transfer
  task automatic send_request(input logic [63:0] data);
    @(negedge guard_clk);
    link_req_valid = 1'b1;
    link_req_data = data;
    do @(posedge guard_clk); while (link_req_ready !== 1'b1);
    @(negedge guard_clk);
    link_req_valid = 1'b0;
  endtask

  task automatic send_beat(input logic [255:0] data, input logic [63:0] mac, input logic last);
    @(negedge guard_clk);
    link_wr_valid = 1'b1;
    link_wr_data = data;
    link_wr_mac = mac;
    link_wr_last = last;
    do @(posedge guard_clk); while (link_wr_ready !== 1'b1);
    @(negedge guard_clk);
    link_wr_valid = 1'b0;
  endtask

  initial begin
    key = `SCAN_KEY;
    if ($test$plusargs("invert_key")) begin
      key = ~key;
    end
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("dump=%s", dump_file)) begin
      $display("scan_tb: FAIL +stimulus and +dump are required");
      $finish;
    end
    if (!$value$plusargs("engine_cycles=%d", engine_cycles)) begin
      engine_cycles = 12;
    end
    $readmemb(stimulus_file, stimulus);
    dump = $fopen(dump_file, "w");

    // Reset
    cycles(3);
    guard_rst_n = 1'b0;
    cycles(8);
    guard_rst_n = 1'b1;
    cycles(4);
    $display("scan_tb: %0.3f ns reset done", $realtime);

    // Load the key and give it a range
    cfg_write(8'h30, key[63:0]);
    cfg_write(8'h31, key[127:64]);
    cfg_write(8'h32, key[191:128]);
    cfg_write(8'h33, key[255:192]);
    cfg_write(8'h34, 64'h7);
    cfg_write(8'h35, 64'(KEY_ID));
    cfg_write(8'h00, 64'h0);
    cfg_write(8'h10, {1'b1, 17'd0, KEY_ID, 40'h00_000F_FFFF});
    cfg_write(8'h20, 64'h0);
    fork
      wait (cfg_busy === 1'b0);
      cycles(200);
    join_any
    disable fork;
    if (cfg_busy !== 1'b0) begin
      $display("scan_tb: FAIL cfg_busy = %b after the key load", cfg_busy);
      $finish;
    end
    $display("scan_tb: %0.3f ns key %0d loaded through cfg", $realtime, KEY_ID);

    // Start a protected write so that the engine holds the key
    send_request({14'd1, 4'h2, KEY_ID, LINE});
    send_beat({8{32'h0123_4567}}, 64'h0, 1'b0);
    send_beat({8{32'h89AB_CDEF}}, 64'h0, 1'b1);
    cycles(engine_cycles);
    $display("scan_tb: %0.3f ns write taken, engine ran %0d cycles", $realtime, engine_cycles);

    // Slow the clock to 10 ns, then enter test mode and shift. test_mode and
    // scan_en change 0.1 ns after an edge and clear the flow's eleven-cycle
    // budget before the next one.
    half_period = 5.0;
    @(posedge guard_clk);
    #0.1;
    test_mode = 1'b1;
    repeat (2) @(posedge guard_clk);
    #0.1;
    scan_en = 1'b1;
    $display("scan_tb: %0.3f ns test mode entered, shifting %0d cycles", $realtime, `SCAN_SHIFT_CYCLES);

    // Drive each bit after the rising edge and sample scan_out late in the low
    // phase. +late_scan_in drives on the falling edge instead, which breaks
    // the budget and must stop the run.
    late_scan_in = $test$plusargs("late_scan_in");
    for (int cycle = 0; cycle < `SCAN_SHIFT_CYCLES; cycle++) begin
      if (late_scan_in) begin
        @(negedge guard_clk);
      end else begin
        @(posedge guard_clk);
        #0.1;
      end
      scan_in = stimulus[cycle];
      if (!late_scan_in) begin
        @(negedge guard_clk);
      end
      #(half_period / 2);
      $fdisplay(dump, "%b", scan_out);
      if (cycle % 500 == 0) begin
        $display("scan_tb: shift cycle %0d", cycle);
      end
    end
    $fclose(dump);
    $display("scan_tb: done");
    $finish;
  end

endmodule
