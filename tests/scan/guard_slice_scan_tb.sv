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
  logic [255:0]      id_key;
  logic [CHAINS-1:0] stimulus [`SCAN_SHIFT_CYCLES];
  string             stimulus_file;
  string             dump_file;
  string             capture_file;
  int                dump;
  int                capture_dump;
  int                engine_cycles;
  bit                late_scan_in;

  task automatic cycles(input int count);
    repeat (count) @(negedge guard_clk);
  endtask

  // Capture targets: feed_state[0], feed_state[1] and staged_valid, which
  // decide whether the engine reads the key SRAM, load_pending, which decides
  // whether a key load writes it, then line_key[0] to [5]
  localparam int CONTROLS = 4;
  localparam int TARGETS = 10;
  localparam int TARGET_CHAIN [TARGETS] = `CAPTURE_CHAINS;
  localparam int TARGET_ROW [TARGETS] = `CAPTURE_ROWS;

  // Watch the key SRAM's pins and rows, never drive them
  wire       key_ram_enable = dut.\u_mac_engine.u_keys.u_ram .ce_in;
  wire       key_ram_write = dut.\u_mac_engine.u_keys.u_ram .we_in;
  wire [5:0] key_ram_address = dut.\u_mac_engine.u_keys.u_ram .addr_in;

  logic [CONTROLS-1:0] control_state;
  logic [5:0]          key_mask;
  bit                  found;
  bit                  blocked;

  // Shift one load into every chain from 0.1 ns after a rising edge, and
  // record the unload of the last capture. Row r enters at edge r + 1, so flop
  // p of a chain, counted from scan_in, ends with row LOAD - 1 - p.
  task automatic load_chains(input logic [CONTROLS-1:0] control, input logic [5:0] line_key, input bit record);
    logic [CHAINS-1:0] row;
    for (int r = 0; r < `CAPTURE_LOAD; r++) begin
      row = '0;
      for (int t = 0; t < TARGETS; t++) begin
        if (TARGET_ROW[t] == r) begin
          row[TARGET_CHAIN[t]] = t < CONTROLS ? control[t] : line_key[t - CONTROLS];
        end
      end
      scan_in = row;
      @(negedge guard_clk);
      #(half_period / 2);
      if (record) begin
        $fdisplay(capture_dump, "%b", scan_out);
      end
      @(posedge guard_clk);
      #0.1;
    end
  endtask

  // Release the reset with scan_en low, which starts the read that the loaded
  // state asks for, and give the capture edges. A key SRAM write due at a
  // later edge is blocked by the reset and reported.
  task automatic release_reset();
    scan_en = 1'b0;
    guard_rst_n = 1'b1;
  endtask

  task automatic capture(input int count, output bit write_blocked);
    write_blocked = 0;
    for (int edge_count = 0; edge_count < count; edge_count++) begin
      if (edge_count > 0 && key_ram_enable === 1'b1 && key_ram_write === 1'b1) begin
        write_blocked = 1;
        guard_rst_n = 1'b0;
      end
      @(posedge guard_clk);
      #0.1;
    end
    scan_en = 1'b1;
    guard_rst_n = 1'b0;
  endtask

  // Give each key ID its own key, the test key rotated by four bits a step
  // from ID 5, so that every SRAM row holds a different word
  function automatic logic [255:0] key_of(input logic [255:0] base, input int id);
    int amount;
    amount = 4 * ((id + 59) % 64);
    return amount == 0 ? base : (base << amount) | (base >> (256 - amount));
  endfunction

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
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("dump=%s", dump_file)
        || !$value$plusargs("capture=%s", capture_file)) begin
      $display("scan_tb: FAIL +stimulus, +dump and +capture are required");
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

    // Load a key into every row of the key SRAM, then give key 5 a range
    for (int id = 0; id < 64; id++) begin
      id_key = key_of(key, id);
      cfg_write(8'h30, id_key[63:0]);
      cfg_write(8'h31, id_key[127:64]);
      cfg_write(8'h32, id_key[191:128]);
      cfg_write(8'h33, id_key[255:192]);
      cfg_write(8'h34, 64'h7);
      cfg_write(8'h35, 64'(id));
      fork
        wait (cfg_busy === 1'b0);
        cycles(200);
      join_any
      disable fork;
    end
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
    $display("scan_tb: %0.3f ns 64 keys loaded through cfg, key %0d owns a range", $realtime, KEY_ID);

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

    // Hold the reset through every shift. In test mode it reaches the logic
    // from the port, and it keeps the scanned states from reading or writing
    // the key SRAM, whose rows the capture rounds below need.
    guard_rst_n = 1'b0;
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

    // Find the control state that makes the engine read the key SRAM and
    // leaves no key load to write it. The polarity of each target flop's cell
    // state is not known, so all sixteen states are tried, and the row that
    // line key zero reads gives the mask.
    capture_dump = $fopen(capture_file, "w");
    @(posedge guard_clk);
    #0.1;
    found = 0;
    for (int control = 0; control < 2 ** CONTROLS && !found; control++) begin
      load_chains(CONTROLS'(control), 6'd0, 1'b0);
      release_reset();
      #0.1;
      if (key_ram_enable === 1'b1 && key_ram_write === 1'b0) begin
        key_mask = key_ram_address;
        capture(`CAPTURE_CLOCKS, blocked);
        found = !blocked;
        control_state = CONTROLS'(control);
      end else begin
        @(posedge guard_clk);
        #0.1;
        scan_en = 1'b1;
        guard_rst_n = 1'b0;
      end
    end
    if (!found) begin
      $display("scan_tb: FAIL no loaded state makes the engine read the key SRAM without a write after it");
      $finish;
    end
    $display("scan_tb: %0.3f ns control state %b reads the key SRAM, line key zero reads row %0d",
             $realtime, control_state, key_mask);

    // Read every row in a capture and unload it while the next round loads
    for (int address = 0; address < 64; address++) begin
      load_chains(control_state, 6'(address) ^ key_mask, address > 0);
      release_reset();
      #0.1;
      $display("scan_tb: capture round %0d reads row %0d %0s, %0s", address, key_ram_address,
               key_ram_enable === 1'b1 && key_ram_write === 1'b0 ? "in a read" : "not in a read",
               dut.\u_mac_engine.u_keys.u_ram .memory[address] === key_of(key, address)
                 ? "row holds its key" : "row overwritten");
      capture(`CAPTURE_CLOCKS, blocked);
      if (blocked) begin
        $display("scan_tb: capture round %0d blocked a key SRAM write", address);
      end
    end
    load_chains(CONTROLS'(0), 6'd0, 1'b1);
    $fclose(capture_dump);
    $display("scan_tb: %0.3f ns 64 capture rounds unloaded", $realtime);
    $display("scan_tb: done");
    $finish;
  end

endmodule
