// Top scan shift testbench

`timescale 1ns/100fs

`include "scan_params.svh"

module guard_top_scan_tb;

  localparam int CHAINS = 18;
  localparam int SLICES = 8;
  localparam logic [5:0] KEY_ID = 6'd5;
  localparam logic [39:0] LINE = 40'h00_0000_0100;

  wire             guard_clk;
  logic            guard_rst_n = 1'b1;
  wire             fabric_clk;
  logic            fabric_rst_n = 1'b1;

  logic            ahb_hsel = 1'b0;
  logic [11:0]     ahb_haddr = '0;
  logic [1:0]      ahb_htrans = '0;
  logic            ahb_hwrite = 1'b0;
  logic [2:0]      ahb_hsize = 3'b010;
  logic [31:0]     ahb_hwdata = '0;
  wire             ahb_hready;
  wire [31:0]      ahb_hrdata;
  wire             ahb_hreadyout;
  wire             ahb_hresp;

  logic [7:0]      link_req_valid = '0;
  wire [7:0]       link_req_ready;
  logic [511:0]    link_req_data = '0;
  logic [7:0]      link_wr_valid = '0;
  wire [7:0]       link_wr_ready;
  logic [2047:0]   link_wr_data = '0;
  logic [511:0]    link_wr_mac = '0;
  logic [7:0]      link_wr_last = '0;
  wire [7:0]       link_rsp_valid;
  logic [7:0]      link_rsp_ready = '1;
  wire [2047:0]    link_rsp_data;
  wire [7:0]       link_rsp_poison;
  wire [111:0]     link_rsp_tag;
  wire [15:0]      link_rsp_kind;
  wire [7:0]       link_rsp_last;
  wire [7:0]       fabric_req_valid;
  logic [7:0]      fabric_req_ready = '1;
  wire [511:0]     fabric_req_data;
  wire [7:0]       fabric_wr_valid;
  logic [7:0]      fabric_wr_ready = '1;
  wire [2047:0]    fabric_wr_data;
  wire [7:0]       fabric_wr_poison;
  wire [7:0]       fabric_wr_last;
  logic [7:0]      fabric_rsp_valid = '0;
  wire [7:0]       fabric_rsp_ready;
  logic [2047:0]   fabric_rsp_data = '0;
  logic [7:0]      fabric_rsp_poison = '0;
  logic [111:0]    fabric_rsp_tag = '0;
  logic [7:0]      fabric_rsp_last = '0;

  logic            scan_en = 1'b0;
  logic            test_mode = 1'b0;
  logic [17:0]     scan_in = '0;
  wire [17:0]      scan_out;

  guard_top dut (.*);

  scan_timing_check #(
    .SCAN_WIDTH  (CHAINS),
    .FAIL_PREFIX ("scan_tb: FAIL")
  ) u_scan_timing (
    .guard_clk    (guard_clk),
    .fabric_clk   (fabric_clk),
    .guard_rst_n  (guard_rst_n),
    .fabric_rst_n (fabric_rst_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in)
  );

  assign ahb_hready = ahb_hreadyout;

  // Functional clocks first, then one 10 ns shift clock on both
  logic guard_functional = 1'b0;
  logic fabric_functional = 1'b0;
  logic shift_clock = 1'b0;
  logic shift_mode = 1'b0;

  // Stop the functional clocks once the shift clock has taken over. Every
  // timed wakeup evaluates the clock logic of all eight slices, and left
  // running they would make up more than nine tenths of the wakeups.
  initial forever begin
    #0.4445 guard_functional = !guard_functional;
    wait (!shift_mode);
  end

  initial forever begin
    #0.625 fabric_functional = !fabric_functional;
    wait (!shift_mode);
  end

  always #5 shift_clock = !shift_clock;

  assign guard_clk = shift_mode ? shift_clock : guard_functional;
  assign fabric_clk = shift_mode ? shift_clock : fabric_functional;

  logic [255:0]      key;
  logic [CHAINS-1:0] stimulus [`SCAN_SHIFT_CYCLES];
  string             stimulus_file;
  string             dump_file;
  int                dump;
  int                engine_cycles;
  logic [31:0]       read_data;

  task automatic cycles(input int count);
    repeat (count) @(negedge guard_clk);
  endtask

  task automatic stop(input string message);
    $display("scan_tb: FAIL %s", message);
    $finish;
  endtask

  // One AHB-Lite transfer, waiting out the bridge
  task automatic ahb_transfer(input logic write, input logic [11:0] address, input logic [31:0] data);
    @(negedge fabric_clk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_haddr = address;
    ahb_hsize = 3'b010;
    do @(posedge fabric_clk); while (ahb_hreadyout !== 1'b1);
    @(negedge fabric_clk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = data;
    do @(posedge fabric_clk); while (ahb_hreadyout !== 1'b1);
    read_data = ahb_hrdata;
    if (ahb_hresp !== 1'b0) begin
      stop($sformatf("error response at address %h", address));
    end
  endtask

  task automatic wait_not_busy();
    for (int poll = 0; poll < 100; poll++) begin
      ahb_transfer(1'b0, 12'h004, 32'h0);
      if (read_data[0] === 1'b0) begin
        return;
      end
    end
    stop("STATUS busy stays high");
  endtask

  // Offer one request, or one beat, on every slice until each has taken it
  task automatic send_request(input logic [63:0] data);
    logic [SLICES-1:0] taken;
    @(negedge guard_clk);
    link_req_valid = '1;
    link_req_data = {SLICES{data}};
    taken = '0;
    while (taken != '1) begin
      @(posedge guard_clk);
      taken |= link_req_valid & link_req_ready;
      @(negedge guard_clk);
      link_req_valid = ~taken;
    end
  endtask

  task automatic send_beat(input logic [255:0] data, input logic [63:0] mac, input logic last);
    logic [SLICES-1:0] taken;
    @(negedge guard_clk);
    link_wr_valid = '1;
    link_wr_data = {SLICES{data}};
    link_wr_mac = {SLICES{mac}};
    link_wr_last = {SLICES{last}};
    taken = '0;
    while (taken != '1) begin
      @(posedge guard_clk);
      taken |= link_wr_valid & link_wr_ready;
      @(negedge guard_clk);
      link_wr_valid = ~taken;
    end
  endtask

  initial begin
    key = `SCAN_KEY;
    if ($test$plusargs("invert_key")) begin
      key = ~key;
    end
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("dump=%s", dump_file)) begin
      stop("+stimulus and +dump are required");
    end
    if (!$value$plusargs("engine_cycles=%d", engine_cycles)) begin
      engine_cycles = 12;
    end
    $readmemb(stimulus_file, stimulus);
    dump = $fopen(dump_file, "w");

    // Reset both domains
    cycles(3);
    guard_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    cycles(10);
    guard_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    cycles(6);
    $display("scan_tb: %0.3f ns reset done", $realtime);

    // Load the key and give it a range through AHB
    for (int word = 0; word < 8; word++) begin
      ahb_transfer(1'b1, 12'h020 + 12'(4 * word), key[32 * word +: 32]);
    end
    ahb_transfer(1'b1, 12'h010, 32'h7);
    ahb_transfer(1'b1, 12'h00C, 32'(KEY_ID));
    ahb_transfer(1'b1, 12'h008, 32'h2);
    wait_not_busy();
    ahb_transfer(1'b1, 12'h040, 32'h0);
    ahb_transfer(1'b1, 12'h044, 32'h0);
    ahb_transfer(1'b1, 12'h048, 32'h0);
    ahb_transfer(1'b1, 12'h04C, 32'h000F_FFFF);
    ahb_transfer(1'b1, 12'h050, 32'h0);
    ahb_transfer(1'b1, 12'h054, {1'b1, 25'd0, KEY_ID});
    ahb_transfer(1'b1, 12'h008, 32'h1);
    wait_not_busy();
    $display("scan_tb: %0.3f ns key %0d loaded through AHB", $realtime, KEY_ID);

    // Start a protected write in every slice so that each engine holds the key
    send_request({14'd1, 4'h2, KEY_ID, LINE});
    send_beat({8{32'h0123_4567}}, 64'h0, 1'b0);
    send_beat({8{32'h89AB_CDEF}}, 64'h0, 1'b1);
    cycles(engine_cycles);
    $display("scan_tb: %0.3f ns writes taken, engines ran %0d cycles", $realtime, engine_cycles);

    // Switch both clocks to the 10 ns shift clock, then enter test mode and
    // shift. test_mode and scan_en change 0.1 ns after an edge and clear the
    // flow's eleven-cycle budget before the next one.
    @(negedge shift_clock);
    shift_mode = 1'b1;
    @(posedge guard_clk);
    #0.1;
    test_mode = 1'b1;
    repeat (2) @(posedge guard_clk);
    #0.1;
    scan_en = 1'b1;
    $display("scan_tb: %0.3f ns test mode entered, shifting %0d cycles", $realtime, `SCAN_SHIFT_CYCLES);

    // Drive each bit after the rising edge and sample scan_out late in the low phase
    for (int cycle = 0; cycle < `SCAN_SHIFT_CYCLES; cycle++) begin
      @(posedge guard_clk);
      #0.1;
      scan_in = stimulus[cycle];
      @(negedge guard_clk);
      #2.5;
      $fdisplay(dump, "%b", scan_out);
      if (cycle % 2000 == 0) begin
        $display("scan_tb: shift cycle %0d", cycle);
      end
    end
    $fclose(dump);
    $display("scan_tb: done");
    $finish;
  end

endmodule
