// Rigel-LG top level

module guard_top (
  input  logic           guard_clk,
  input  logic           guard_rst_n,
  input  logic           fabric_clk,
  input  logic           fabric_rst_n,

  input  logic           ahb_hsel,
  input  logic [11:0]    ahb_haddr,
  input  logic [1:0]     ahb_htrans,
  input  logic           ahb_hwrite,
  input  logic [2:0]     ahb_hsize,
  input  logic [31:0]    ahb_hwdata,
  input  logic           ahb_hready,
  output logic [31:0]    ahb_hrdata,
  output logic           ahb_hreadyout,
  output logic           ahb_hresp,

  input  logic [7:0]     link_req_valid,
  output logic [7:0]     link_req_ready,
  input  logic [511:0]   link_req_data,
  input  logic [7:0]     link_wr_valid,
  output logic [7:0]     link_wr_ready,
  input  logic [2047:0]  link_wr_data,
  input  logic [511:0]   link_wr_mac,
  input  logic [7:0]     link_wr_last,
  output logic [7:0]     link_rsp_valid,
  input  logic [7:0]     link_rsp_ready,
  output logic [2047:0]  link_rsp_data,
  output logic [7:0]     link_rsp_poison,
  output logic [111:0]   link_rsp_tag,
  output logic [15:0]    link_rsp_kind,
  output logic [7:0]     link_rsp_last,
  output logic [7:0]     fabric_req_valid,
  input  logic [7:0]     fabric_req_ready,
  output logic [511:0]   fabric_req_data,
  output logic [7:0]     fabric_wr_valid,
  input  logic [7:0]     fabric_wr_ready,
  output logic [2047:0]  fabric_wr_data,
  output logic [7:0]     fabric_wr_poison,
  output logic [7:0]     fabric_wr_last,
  input  logic [7:0]     fabric_rsp_valid,
  output logic [7:0]     fabric_rsp_ready,
  input  logic [2047:0]  fabric_rsp_data,
  input  logic [7:0]     fabric_rsp_poison,
  input  logic [111:0]   fabric_rsp_tag,
  input  logic [7:0]     fabric_rsp_last,

  input  logic           scan_en,
  input  logic           test_mode,
  input  logic [17:0]    scan_in,
  output logic [17:0]    scan_out
);

  logic       guard_reset;
  logic [7:0] slice_reset;
  logic       fabric_reset;
  logic       test_enable;

  logic [7:0]   cfg_valid;
  logic [63:0]  cfg_addr;
  logic [511:0] cfg_data;
  logic [7:0]   cfg_busy;
  logic [7:0]   slice_err_valid;
  logic [7:0]   slice_err_ready;
  logic [511:0] slice_err_data;
  logic [7:0]   err_valid;
  logic [7:0]   err_ready;
  logic [511:0] err_data;

  // Synchronize the guard reset with one copy for each slice's error stage
  // and configuration copy, and one for the rest. The flop rows beside the
  // slices span the whole 1,276 um row, which one copy cannot reach in a cycle.
  reset_sync #(
    .COPIES (9)
  ) u_guard_reset_sync (
    .clk        (guard_clk),
    .reset_n_in (guard_rst_n),
    .test_mode  (test_mode),
    .reset      ({guard_reset, slice_reset}),
    .port_reset ()
  );

  reset_sync u_fabric_reset_sync (
    .clk        (fabric_clk),
    .reset_n_in (fabric_rst_n),
    .test_mode  (test_mode),
    .reset      (fabric_reset),
    .port_reset ()
  );

  assign test_enable = scan_en | test_mode;

  // Hold off scan_en on each of the top's own chains until one cycle of test
  // mode has cleared the key staging and the broadcast words. The scan
  // insertion connects every scan enable of chain 16 to scan_shift_guard and
  // of chain 17 to scan_shift_fabric.
  logic guard_test_entered;
  logic fabric_test_entered;
  (* keep *) logic scan_shift_guard;
  (* keep *) logic scan_shift_fabric;

  always_ff @(posedge guard_clk)
    guard_test_entered <= test_mode;

  always_ff @(posedge fabric_clk)
    fabric_test_entered <= test_mode;

  assign scan_shift_guard = scan_en & guard_test_entered;
  assign scan_shift_fabric = scan_en & fabric_test_entered;

  // AHB-Lite port
  logic        access_valid;
  logic        access_write;
  logic [9:0]  access_address;
  logic        access_done;
  logic        access_error;
  logic [31:0] access_read_data;
  logic        guard_down;

  ahb_slave u_ahb_slave (
    .clk              (fabric_clk),
    .reset            (fabric_reset),
    .test_enable      (test_enable),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (ahb_hsize),
    .ahb_hready       (ahb_hready),
    .ahb_hrdata       (ahb_hrdata),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hresp        (ahb_hresp),
    .access_valid     (access_valid),
    .access_write     (access_write),
    .access_address   (access_address),
    .access_done      (access_done),
    .access_error     (access_error),
    .access_read_data (access_read_data),
    .guard_down       (guard_down)
  );

  // cross to guard_clk
  logic        register_access;
  logic        register_write;
  logic [9:0]  register_address;
  logic [31:0] register_write_data;
  logic [31:0] register_read_data;
  logic        register_error;

  register_bridge u_register_bridge (
    .fabric_clk          (fabric_clk),
    .fabric_reset        (fabric_reset),
    .fabric_test_enable  (test_enable),
    .guard_clk           (guard_clk),
    .guard_reset         (guard_reset),
    .guard_test_enable   (test_enable),
    .test_mode           (test_mode),
    .access_valid        (access_valid),
    .access_write        (access_write),
    .access_address      (access_address),
    .access_write_data   (ahb_hwdata),
    .access_done         (access_done),
    .access_error        (access_error),
    .access_read_data    (access_read_data),
    .guard_down          (guard_down),
    .register_access     (register_access),
    .register_write      (register_write),
    .register_address    (register_address),
    .register_write_data (register_write_data),
    .register_read_data  (register_read_data),
    .register_error      (register_error)
  );

  // registers and sequencer
  logic        source_valid;
  logic [7:0]  source_addr;
  logic [63:0] source_data;
  logic        slices_busy;
  logic        log_pop;
  logic [5:0]  log_count;
  logic [15:0] log_lost;
  logic [63:0] log_record;
  logic [2:0]  log_slice;

  guard_registers u_guard_registers (
    .clk                 (guard_clk),
    .reset               (guard_reset),
    .test_mode           (test_mode),
    .test_enable         (test_enable),
    .register_access     (register_access),
    .register_write      (register_write),
    .register_address    (register_address),
    .register_write_data (register_write_data),
    .register_read_data  (register_read_data),
    .register_error      (register_error),
    .cfg_valid           (source_valid),
    .cfg_addr            (source_addr),
    .cfg_data            (source_data),
    .slices_busy         (slices_busy),
    .log_pop             (log_pop),
    .log_count           (log_count),
    .log_lost            (log_lost),
    .log_record          (log_record),
    .log_slice           (log_slice)
  );

  // configuration broadcast
  config_broadcast u_config_broadcast (
    .clk          (guard_clk),
    .reset        (guard_reset),
    .slice_reset  (slice_reset),
    .test_mode    (test_mode),
    .test_enable  (test_enable),
    .source_valid (source_valid),
    .source_addr  (source_addr),
    .source_data  (source_data),
    .busy         (slices_busy),
    .cfg_valid    (cfg_valid),
    .cfg_addr     (cfg_addr),
    .cfg_data     (cfg_data),
    .cfg_busy     (cfg_busy)
  );

  // Register every error channel beside its slice. The err_* pins span the
  // whole row, so wherever the log is placed an end slice is more than
  // 500 um away, and that wire does not fit in one cycle behind the slice's
  // clock-to-output.
  error_channel_stage u_slice0_err_stage (
    .clk         (guard_clk),
    .reset       (slice_reset[0]),
    .test_enable (test_enable),
    .slice_valid (slice_err_valid[0]),
    .slice_ready (slice_err_ready[0]),
    .slice_data  (slice_err_data[63:0]),
    .log_valid   (err_valid[0]),
    .log_ready   (err_ready[0]),
    .log_data    (err_data[63:0])
  );

  error_channel_stage u_slice1_err_stage (
    .clk         (guard_clk),
    .reset       (slice_reset[1]),
    .test_enable (test_enable),
    .slice_valid (slice_err_valid[1]),
    .slice_ready (slice_err_ready[1]),
    .slice_data  (slice_err_data[127:64]),
    .log_valid   (err_valid[1]),
    .log_ready   (err_ready[1]),
    .log_data    (err_data[127:64])
  );

  error_channel_stage u_slice2_err_stage (
    .clk         (guard_clk),
    .reset       (slice_reset[2]),
    .test_enable (test_enable),
    .slice_valid (slice_err_valid[2]),
    .slice_ready (slice_err_ready[2]),
    .slice_data  (slice_err_data[191:128]),
    .log_valid   (err_valid[2]),
    .log_ready   (err_ready[2]),
    .log_data    (err_data[191:128])
  );

  error_channel_stage u_slice3_err_stage (
    .clk         (guard_clk),
    .reset       (slice_reset[3]),
    .test_enable (test_enable),
    .slice_valid (slice_err_valid[3]),
    .slice_ready (slice_err_ready[3]),
    .slice_data  (slice_err_data[255:192]),
    .log_valid   (err_valid[3]),
    .log_ready   (err_ready[3]),
    .log_data    (err_data[255:192])
  );

  error_channel_stage u_slice4_err_stage (
    .clk         (guard_clk),
    .reset       (slice_reset[4]),
    .test_enable (test_enable),
    .slice_valid (slice_err_valid[4]),
    .slice_ready (slice_err_ready[4]),
    .slice_data  (slice_err_data[319:256]),
    .log_valid   (err_valid[4]),
    .log_ready   (err_ready[4]),
    .log_data    (err_data[319:256])
  );

  error_channel_stage u_slice5_err_stage (
    .clk         (guard_clk),
    .reset       (slice_reset[5]),
    .test_enable (test_enable),
    .slice_valid (slice_err_valid[5]),
    .slice_ready (slice_err_ready[5]),
    .slice_data  (slice_err_data[383:320]),
    .log_valid   (err_valid[5]),
    .log_ready   (err_ready[5]),
    .log_data    (err_data[383:320])
  );

  error_channel_stage u_slice6_err_stage (
    .clk         (guard_clk),
    .reset       (slice_reset[6]),
    .test_enable (test_enable),
    .slice_valid (slice_err_valid[6]),
    .slice_ready (slice_err_ready[6]),
    .slice_data  (slice_err_data[447:384]),
    .log_valid   (err_valid[6]),
    .log_ready   (err_ready[6]),
    .log_data    (err_data[447:384])
  );

  error_channel_stage u_slice7_err_stage (
    .clk         (guard_clk),
    .reset       (slice_reset[7]),
    .test_enable (test_enable),
    .slice_valid (slice_err_valid[7]),
    .slice_ready (slice_err_ready[7]),
    .slice_data  (slice_err_data[511:448]),
    .log_valid   (err_valid[7]),
    .log_ready   (err_ready[7]),
    .log_data    (err_data[511:448])
  );

  // error log
  error_log u_error_log (
    .clk         (guard_clk),
    .reset       (guard_reset),
    .test_enable (test_enable),
    .err_valid   (err_valid),
    .err_ready   (err_ready),
    .err_data    (err_data),
    .pop         (log_pop),
    .count       (log_count),
    .lost        (log_lost),
    .head_record (log_record),
    .head_slice  (log_slice)
  );

  // Chains 0 to 15 run through the slices in order and leave each slice
  // through a lockup latch on guard_clk. The scan insertion adds the top's own
  // chains 16 and 17 after placement.
  logic [8:0][15:0] slice_chain;
  logic [7:0][15:0] slice_scan_out;

  assign slice_chain[0] = scan_in[15:0];

  scan_lockup u_slice0_scan_lockup (
    .clk      (guard_clk),
    .data_in  (slice_scan_out[0]),
    .data_out (slice_chain[1])
  );

  scan_lockup u_slice1_scan_lockup (
    .clk      (guard_clk),
    .data_in  (slice_scan_out[1]),
    .data_out (slice_chain[2])
  );

  scan_lockup u_slice2_scan_lockup (
    .clk      (guard_clk),
    .data_in  (slice_scan_out[2]),
    .data_out (slice_chain[3])
  );

  scan_lockup u_slice3_scan_lockup (
    .clk      (guard_clk),
    .data_in  (slice_scan_out[3]),
    .data_out (slice_chain[4])
  );

  scan_lockup u_slice4_scan_lockup (
    .clk      (guard_clk),
    .data_in  (slice_scan_out[4]),
    .data_out (slice_chain[5])
  );

  scan_lockup u_slice5_scan_lockup (
    .clk      (guard_clk),
    .data_in  (slice_scan_out[5]),
    .data_out (slice_chain[6])
  );

  scan_lockup u_slice6_scan_lockup (
    .clk      (guard_clk),
    .data_in  (slice_scan_out[6]),
    .data_out (slice_chain[7])
  );

  scan_lockup u_slice7_scan_lockup (
    .clk      (guard_clk),
    .data_in  (slice_scan_out[7]),
    .data_out (slice_chain[8])
  );

  // Hold every chain output low outside test mode. The functional mode's case
  // analysis on test_mode then removes the paths from the last latches, which
  // sit about 1.2 mm from their pins, and no state shows at the ports. The
  // scan insertion gates chains 16 and 17 the same way.
  assign scan_out[15:0] = test_mode ? slice_chain[8] : 16'h0000;
  assign scan_out[17:16] = 2'b00;

  // slices, slice 0 beside the PLL keep-out
  guard_slice u_slice0 (
    .guard_clk         (guard_clk),
    .guard_rst_n       (guard_rst_n),
    .link_req_valid    (link_req_valid[0]),
    .link_req_ready    (link_req_ready[0]),
    .link_req_data     (link_req_data[63:0]),
    .link_wr_valid     (link_wr_valid[0]),
    .link_wr_ready     (link_wr_ready[0]),
    .link_wr_data      (link_wr_data[255:0]),
    .link_wr_mac       (link_wr_mac[63:0]),
    .link_wr_last      (link_wr_last[0]),
    .link_rsp_valid    (link_rsp_valid[0]),
    .link_rsp_ready    (link_rsp_ready[0]),
    .link_rsp_data     (link_rsp_data[255:0]),
    .link_rsp_poison   (link_rsp_poison[0]),
    .link_rsp_tag      (link_rsp_tag[13:0]),
    .link_rsp_kind     (link_rsp_kind[1:0]),
    .link_rsp_last     (link_rsp_last[0]),
    .fabric_req_valid  (fabric_req_valid[0]),
    .fabric_req_ready  (fabric_req_ready[0]),
    .fabric_req_data   (fabric_req_data[63:0]),
    .fabric_wr_valid   (fabric_wr_valid[0]),
    .fabric_wr_ready   (fabric_wr_ready[0]),
    .fabric_wr_data    (fabric_wr_data[255:0]),
    .fabric_wr_poison  (fabric_wr_poison[0]),
    .fabric_wr_last    (fabric_wr_last[0]),
    .fabric_rsp_valid  (fabric_rsp_valid[0]),
    .fabric_rsp_ready  (fabric_rsp_ready[0]),
    .fabric_rsp_data   (fabric_rsp_data[255:0]),
    .fabric_rsp_poison (fabric_rsp_poison[0]),
    .fabric_rsp_tag    (fabric_rsp_tag[13:0]),
    .fabric_rsp_last   (fabric_rsp_last[0]),
    .cfg_valid         (cfg_valid[0]),
    .cfg_addr          (cfg_addr[7:0]),
    .cfg_data          (cfg_data[63:0]),
    .cfg_busy          (cfg_busy[0]),
    .err_valid         (slice_err_valid[0]),
    .err_ready         (slice_err_ready[0]),
    .err_data          (slice_err_data[63:0]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (slice_chain[0]),
    .scan_out          (slice_scan_out[0])
  );

  guard_slice u_slice1 (
    .guard_clk         (guard_clk),
    .guard_rst_n       (guard_rst_n),
    .link_req_valid    (link_req_valid[1]),
    .link_req_ready    (link_req_ready[1]),
    .link_req_data     (link_req_data[127:64]),
    .link_wr_valid     (link_wr_valid[1]),
    .link_wr_ready     (link_wr_ready[1]),
    .link_wr_data      (link_wr_data[511:256]),
    .link_wr_mac       (link_wr_mac[127:64]),
    .link_wr_last      (link_wr_last[1]),
    .link_rsp_valid    (link_rsp_valid[1]),
    .link_rsp_ready    (link_rsp_ready[1]),
    .link_rsp_data     (link_rsp_data[511:256]),
    .link_rsp_poison   (link_rsp_poison[1]),
    .link_rsp_tag      (link_rsp_tag[27:14]),
    .link_rsp_kind     (link_rsp_kind[3:2]),
    .link_rsp_last     (link_rsp_last[1]),
    .fabric_req_valid  (fabric_req_valid[1]),
    .fabric_req_ready  (fabric_req_ready[1]),
    .fabric_req_data   (fabric_req_data[127:64]),
    .fabric_wr_valid   (fabric_wr_valid[1]),
    .fabric_wr_ready   (fabric_wr_ready[1]),
    .fabric_wr_data    (fabric_wr_data[511:256]),
    .fabric_wr_poison  (fabric_wr_poison[1]),
    .fabric_wr_last    (fabric_wr_last[1]),
    .fabric_rsp_valid  (fabric_rsp_valid[1]),
    .fabric_rsp_ready  (fabric_rsp_ready[1]),
    .fabric_rsp_data   (fabric_rsp_data[511:256]),
    .fabric_rsp_poison (fabric_rsp_poison[1]),
    .fabric_rsp_tag    (fabric_rsp_tag[27:14]),
    .fabric_rsp_last   (fabric_rsp_last[1]),
    .cfg_valid         (cfg_valid[1]),
    .cfg_addr          (cfg_addr[15:8]),
    .cfg_data          (cfg_data[127:64]),
    .cfg_busy          (cfg_busy[1]),
    .err_valid         (slice_err_valid[1]),
    .err_ready         (slice_err_ready[1]),
    .err_data          (slice_err_data[127:64]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (slice_chain[1]),
    .scan_out          (slice_scan_out[1])
  );

  guard_slice u_slice2 (
    .guard_clk         (guard_clk),
    .guard_rst_n       (guard_rst_n),
    .link_req_valid    (link_req_valid[2]),
    .link_req_ready    (link_req_ready[2]),
    .link_req_data     (link_req_data[191:128]),
    .link_wr_valid     (link_wr_valid[2]),
    .link_wr_ready     (link_wr_ready[2]),
    .link_wr_data      (link_wr_data[767:512]),
    .link_wr_mac       (link_wr_mac[191:128]),
    .link_wr_last      (link_wr_last[2]),
    .link_rsp_valid    (link_rsp_valid[2]),
    .link_rsp_ready    (link_rsp_ready[2]),
    .link_rsp_data     (link_rsp_data[767:512]),
    .link_rsp_poison   (link_rsp_poison[2]),
    .link_rsp_tag      (link_rsp_tag[41:28]),
    .link_rsp_kind     (link_rsp_kind[5:4]),
    .link_rsp_last     (link_rsp_last[2]),
    .fabric_req_valid  (fabric_req_valid[2]),
    .fabric_req_ready  (fabric_req_ready[2]),
    .fabric_req_data   (fabric_req_data[191:128]),
    .fabric_wr_valid   (fabric_wr_valid[2]),
    .fabric_wr_ready   (fabric_wr_ready[2]),
    .fabric_wr_data    (fabric_wr_data[767:512]),
    .fabric_wr_poison  (fabric_wr_poison[2]),
    .fabric_wr_last    (fabric_wr_last[2]),
    .fabric_rsp_valid  (fabric_rsp_valid[2]),
    .fabric_rsp_ready  (fabric_rsp_ready[2]),
    .fabric_rsp_data   (fabric_rsp_data[767:512]),
    .fabric_rsp_poison (fabric_rsp_poison[2]),
    .fabric_rsp_tag    (fabric_rsp_tag[41:28]),
    .fabric_rsp_last   (fabric_rsp_last[2]),
    .cfg_valid         (cfg_valid[2]),
    .cfg_addr          (cfg_addr[23:16]),
    .cfg_data          (cfg_data[191:128]),
    .cfg_busy          (cfg_busy[2]),
    .err_valid         (slice_err_valid[2]),
    .err_ready         (slice_err_ready[2]),
    .err_data          (slice_err_data[191:128]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (slice_chain[2]),
    .scan_out          (slice_scan_out[2])
  );

  guard_slice u_slice3 (
    .guard_clk         (guard_clk),
    .guard_rst_n       (guard_rst_n),
    .link_req_valid    (link_req_valid[3]),
    .link_req_ready    (link_req_ready[3]),
    .link_req_data     (link_req_data[255:192]),
    .link_wr_valid     (link_wr_valid[3]),
    .link_wr_ready     (link_wr_ready[3]),
    .link_wr_data      (link_wr_data[1023:768]),
    .link_wr_mac       (link_wr_mac[255:192]),
    .link_wr_last      (link_wr_last[3]),
    .link_rsp_valid    (link_rsp_valid[3]),
    .link_rsp_ready    (link_rsp_ready[3]),
    .link_rsp_data     (link_rsp_data[1023:768]),
    .link_rsp_poison   (link_rsp_poison[3]),
    .link_rsp_tag      (link_rsp_tag[55:42]),
    .link_rsp_kind     (link_rsp_kind[7:6]),
    .link_rsp_last     (link_rsp_last[3]),
    .fabric_req_valid  (fabric_req_valid[3]),
    .fabric_req_ready  (fabric_req_ready[3]),
    .fabric_req_data   (fabric_req_data[255:192]),
    .fabric_wr_valid   (fabric_wr_valid[3]),
    .fabric_wr_ready   (fabric_wr_ready[3]),
    .fabric_wr_data    (fabric_wr_data[1023:768]),
    .fabric_wr_poison  (fabric_wr_poison[3]),
    .fabric_wr_last    (fabric_wr_last[3]),
    .fabric_rsp_valid  (fabric_rsp_valid[3]),
    .fabric_rsp_ready  (fabric_rsp_ready[3]),
    .fabric_rsp_data   (fabric_rsp_data[1023:768]),
    .fabric_rsp_poison (fabric_rsp_poison[3]),
    .fabric_rsp_tag    (fabric_rsp_tag[55:42]),
    .fabric_rsp_last   (fabric_rsp_last[3]),
    .cfg_valid         (cfg_valid[3]),
    .cfg_addr          (cfg_addr[31:24]),
    .cfg_data          (cfg_data[255:192]),
    .cfg_busy          (cfg_busy[3]),
    .err_valid         (slice_err_valid[3]),
    .err_ready         (slice_err_ready[3]),
    .err_data          (slice_err_data[255:192]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (slice_chain[3]),
    .scan_out          (slice_scan_out[3])
  );

  guard_slice u_slice4 (
    .guard_clk         (guard_clk),
    .guard_rst_n       (guard_rst_n),
    .link_req_valid    (link_req_valid[4]),
    .link_req_ready    (link_req_ready[4]),
    .link_req_data     (link_req_data[319:256]),
    .link_wr_valid     (link_wr_valid[4]),
    .link_wr_ready     (link_wr_ready[4]),
    .link_wr_data      (link_wr_data[1279:1024]),
    .link_wr_mac       (link_wr_mac[319:256]),
    .link_wr_last      (link_wr_last[4]),
    .link_rsp_valid    (link_rsp_valid[4]),
    .link_rsp_ready    (link_rsp_ready[4]),
    .link_rsp_data     (link_rsp_data[1279:1024]),
    .link_rsp_poison   (link_rsp_poison[4]),
    .link_rsp_tag      (link_rsp_tag[69:56]),
    .link_rsp_kind     (link_rsp_kind[9:8]),
    .link_rsp_last     (link_rsp_last[4]),
    .fabric_req_valid  (fabric_req_valid[4]),
    .fabric_req_ready  (fabric_req_ready[4]),
    .fabric_req_data   (fabric_req_data[319:256]),
    .fabric_wr_valid   (fabric_wr_valid[4]),
    .fabric_wr_ready   (fabric_wr_ready[4]),
    .fabric_wr_data    (fabric_wr_data[1279:1024]),
    .fabric_wr_poison  (fabric_wr_poison[4]),
    .fabric_wr_last    (fabric_wr_last[4]),
    .fabric_rsp_valid  (fabric_rsp_valid[4]),
    .fabric_rsp_ready  (fabric_rsp_ready[4]),
    .fabric_rsp_data   (fabric_rsp_data[1279:1024]),
    .fabric_rsp_poison (fabric_rsp_poison[4]),
    .fabric_rsp_tag    (fabric_rsp_tag[69:56]),
    .fabric_rsp_last   (fabric_rsp_last[4]),
    .cfg_valid         (cfg_valid[4]),
    .cfg_addr          (cfg_addr[39:32]),
    .cfg_data          (cfg_data[319:256]),
    .cfg_busy          (cfg_busy[4]),
    .err_valid         (slice_err_valid[4]),
    .err_ready         (slice_err_ready[4]),
    .err_data          (slice_err_data[319:256]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (slice_chain[4]),
    .scan_out          (slice_scan_out[4])
  );

  guard_slice u_slice5 (
    .guard_clk         (guard_clk),
    .guard_rst_n       (guard_rst_n),
    .link_req_valid    (link_req_valid[5]),
    .link_req_ready    (link_req_ready[5]),
    .link_req_data     (link_req_data[383:320]),
    .link_wr_valid     (link_wr_valid[5]),
    .link_wr_ready     (link_wr_ready[5]),
    .link_wr_data      (link_wr_data[1535:1280]),
    .link_wr_mac       (link_wr_mac[383:320]),
    .link_wr_last      (link_wr_last[5]),
    .link_rsp_valid    (link_rsp_valid[5]),
    .link_rsp_ready    (link_rsp_ready[5]),
    .link_rsp_data     (link_rsp_data[1535:1280]),
    .link_rsp_poison   (link_rsp_poison[5]),
    .link_rsp_tag      (link_rsp_tag[83:70]),
    .link_rsp_kind     (link_rsp_kind[11:10]),
    .link_rsp_last     (link_rsp_last[5]),
    .fabric_req_valid  (fabric_req_valid[5]),
    .fabric_req_ready  (fabric_req_ready[5]),
    .fabric_req_data   (fabric_req_data[383:320]),
    .fabric_wr_valid   (fabric_wr_valid[5]),
    .fabric_wr_ready   (fabric_wr_ready[5]),
    .fabric_wr_data    (fabric_wr_data[1535:1280]),
    .fabric_wr_poison  (fabric_wr_poison[5]),
    .fabric_wr_last    (fabric_wr_last[5]),
    .fabric_rsp_valid  (fabric_rsp_valid[5]),
    .fabric_rsp_ready  (fabric_rsp_ready[5]),
    .fabric_rsp_data   (fabric_rsp_data[1535:1280]),
    .fabric_rsp_poison (fabric_rsp_poison[5]),
    .fabric_rsp_tag    (fabric_rsp_tag[83:70]),
    .fabric_rsp_last   (fabric_rsp_last[5]),
    .cfg_valid         (cfg_valid[5]),
    .cfg_addr          (cfg_addr[47:40]),
    .cfg_data          (cfg_data[383:320]),
    .cfg_busy          (cfg_busy[5]),
    .err_valid         (slice_err_valid[5]),
    .err_ready         (slice_err_ready[5]),
    .err_data          (slice_err_data[383:320]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (slice_chain[5]),
    .scan_out          (slice_scan_out[5])
  );

  guard_slice u_slice6 (
    .guard_clk         (guard_clk),
    .guard_rst_n       (guard_rst_n),
    .link_req_valid    (link_req_valid[6]),
    .link_req_ready    (link_req_ready[6]),
    .link_req_data     (link_req_data[447:384]),
    .link_wr_valid     (link_wr_valid[6]),
    .link_wr_ready     (link_wr_ready[6]),
    .link_wr_data      (link_wr_data[1791:1536]),
    .link_wr_mac       (link_wr_mac[447:384]),
    .link_wr_last      (link_wr_last[6]),
    .link_rsp_valid    (link_rsp_valid[6]),
    .link_rsp_ready    (link_rsp_ready[6]),
    .link_rsp_data     (link_rsp_data[1791:1536]),
    .link_rsp_poison   (link_rsp_poison[6]),
    .link_rsp_tag      (link_rsp_tag[97:84]),
    .link_rsp_kind     (link_rsp_kind[13:12]),
    .link_rsp_last     (link_rsp_last[6]),
    .fabric_req_valid  (fabric_req_valid[6]),
    .fabric_req_ready  (fabric_req_ready[6]),
    .fabric_req_data   (fabric_req_data[447:384]),
    .fabric_wr_valid   (fabric_wr_valid[6]),
    .fabric_wr_ready   (fabric_wr_ready[6]),
    .fabric_wr_data    (fabric_wr_data[1791:1536]),
    .fabric_wr_poison  (fabric_wr_poison[6]),
    .fabric_wr_last    (fabric_wr_last[6]),
    .fabric_rsp_valid  (fabric_rsp_valid[6]),
    .fabric_rsp_ready  (fabric_rsp_ready[6]),
    .fabric_rsp_data   (fabric_rsp_data[1791:1536]),
    .fabric_rsp_poison (fabric_rsp_poison[6]),
    .fabric_rsp_tag    (fabric_rsp_tag[97:84]),
    .fabric_rsp_last   (fabric_rsp_last[6]),
    .cfg_valid         (cfg_valid[6]),
    .cfg_addr          (cfg_addr[55:48]),
    .cfg_data          (cfg_data[447:384]),
    .cfg_busy          (cfg_busy[6]),
    .err_valid         (slice_err_valid[6]),
    .err_ready         (slice_err_ready[6]),
    .err_data          (slice_err_data[447:384]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (slice_chain[6]),
    .scan_out          (slice_scan_out[6])
  );

  guard_slice u_slice7 (
    .guard_clk         (guard_clk),
    .guard_rst_n       (guard_rst_n),
    .link_req_valid    (link_req_valid[7]),
    .link_req_ready    (link_req_ready[7]),
    .link_req_data     (link_req_data[511:448]),
    .link_wr_valid     (link_wr_valid[7]),
    .link_wr_ready     (link_wr_ready[7]),
    .link_wr_data      (link_wr_data[2047:1792]),
    .link_wr_mac       (link_wr_mac[511:448]),
    .link_wr_last      (link_wr_last[7]),
    .link_rsp_valid    (link_rsp_valid[7]),
    .link_rsp_ready    (link_rsp_ready[7]),
    .link_rsp_data     (link_rsp_data[2047:1792]),
    .link_rsp_poison   (link_rsp_poison[7]),
    .link_rsp_tag      (link_rsp_tag[111:98]),
    .link_rsp_kind     (link_rsp_kind[15:14]),
    .link_rsp_last     (link_rsp_last[7]),
    .fabric_req_valid  (fabric_req_valid[7]),
    .fabric_req_ready  (fabric_req_ready[7]),
    .fabric_req_data   (fabric_req_data[511:448]),
    .fabric_wr_valid   (fabric_wr_valid[7]),
    .fabric_wr_ready   (fabric_wr_ready[7]),
    .fabric_wr_data    (fabric_wr_data[2047:1792]),
    .fabric_wr_poison  (fabric_wr_poison[7]),
    .fabric_wr_last    (fabric_wr_last[7]),
    .fabric_rsp_valid  (fabric_rsp_valid[7]),
    .fabric_rsp_ready  (fabric_rsp_ready[7]),
    .fabric_rsp_data   (fabric_rsp_data[2047:1792]),
    .fabric_rsp_poison (fabric_rsp_poison[7]),
    .fabric_rsp_tag    (fabric_rsp_tag[111:98]),
    .fabric_rsp_last   (fabric_rsp_last[7]),
    .cfg_valid         (cfg_valid[7]),
    .cfg_addr          (cfg_addr[63:56]),
    .cfg_data          (cfg_data[511:448]),
    .cfg_busy          (cfg_busy[7]),
    .err_valid         (slice_err_valid[7]),
    .err_ready         (slice_err_ready[7]),
    .err_data          (slice_err_data[511:448]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (slice_chain[7]),
    .scan_out          (slice_scan_out[7])
  );

endmodule
