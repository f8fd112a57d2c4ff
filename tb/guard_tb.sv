// Rigel-LG top-level testbench

`timescale 1ns/1ps

module guard_tb;

  import threefish_pkg::*;

  localparam int SLICES = 8;
  localparam int MAX_OPEN = 64;
  localparam int HOLD_BUDGET = 12;

  // error path sizes
  localparam int ERROR_QUEUE_DEPTH = 4;
  localparam int ERROR_STAGE_DEPTH = 2;
  localparam int LOG_DEPTH = 32;

  // reads sent behind a blocked line in the retry-list overflow, past the 64 that the list holds
  localparam int OVERFLOW_READS = 71;

  // bursts of the count record step: pairs of a dropped write with both last flags misplaced and an illegal
  // opcode, four records a pair, from two slices at a time
  localparam int BURST_PAIRS = 4;
  localparam int BURST_SLICES = 2;
  localparam int COUNT_ROUNDS = 8;

  // order queue run: writes on each slice, two to each of its lines, offered with the write beats held
  localparam int ORDER_FULL_WRITES = 10;
  localparam int ORDER_FULL_LINES = 5;
  localparam logic [39:0] ORDER_FULL_BASE = 40'h0000_1600;

  // Hold the beats for longer than a write takes from its beats to its write done (about 100 cycles), so
  // that a write answered or sent away during the hold shows in the run.
  localparam int ORDER_FULL_HOLD = 200;

  // key load run: latency of the key 1 read that is out at the fabric when the load is commanded
  localparam int KEY1_READ_LATENCY = 60;

  // A key load must be written within LOAD_BOUND cycles of the last event that may hold it (the command, the
  // fabric's first offer of a key 1 read, or the answer to a key 2 request taken before the load). LOAD_BOUND
  // is a generous margin, since no figure is given for it. While link_rsp_ready is high, a fabric read beat
  // is taken by the ninth cycle in which it is offered, so it waits at most FABRIC_WAIT_BOUND cycles.
  localparam int LOAD_BOUND = 300;
  localparam int FABRIC_WAIT_BOUND = 8;
  localparam int LOAD_LIMIT = 4000;

  // Write wait round. A line whose second beat has been taken is checked after at most 63 other lines, and a
  // checked write leaves after at most 63 other writes. With the fabric taking writes at once and one key,
  // write done follows the second beat within 64 line checks of 144/ROUNDS cycles (ROUNDS is 2) and 20 more.
  localparam int LINE_CHECK_CYCLES = 72;
  localparam int WRITE_DONE_LATENCY = 20;
  localparam int WRITE_WAIT_BOUND = 64 * LINE_CHECK_CYCLES + WRITE_DONE_LATENCY;
  localparam int WRITE_PASS_BOUND = 63 + 63;
  localparam int WRITE_WAIT_CYCLES = 7000;
  localparam int WRITE_WAIT_DRAIN = 8000;

  // resend delay that stops a stream's resends, used to end a round whose load never completes
  localparam int RESEND_HOLD = 1000000;

  // The guard synchronizer and its copy rank take three edges, and the internal reset gates every valid
  // and ready output of a slice. No slice may take or offer a transfer from the fourth guard edge after
  // guard_rst_n falls to the third edge after it rises, and every slice takes link requests and fabric
  // read data from the fourth edge after the release exactly. link_wr_ready rises only once a write
  // request has been ordered into the write buffer.
  localparam int GUARD_READY_EDGE = 4;

  // A write's first beat, offered from the edge after its request, waits four cycles while the request is
  // decided and is taken at the fifth edge.
  localparam int WRITE_BEAT_EDGE = 5;

  // outcome classes of a request
  localparam int OUT_FABRIC_READ = 0;
  localparam int OUT_LOCAL_READ = 1;
  localparam int OUT_WRITE = 2;
  localparam int OUT_DROP = 3;
  localparam int OUT_ILLEGAL = 4;
  localparam int OUT_EITHER_READ = 5;
  localparam int OUT_EITHER_WRITE = 6;

  // response kinds
  localparam logic [1:0] KIND_READ = 2'd0;
  localparam logic [1:0] KIND_DONE = 2'd1;
  localparam logic [1:0] KIND_RETRY = 2'd2;

  // AHB register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_COMMAND = 12'h008;
  localparam logic [11:0] REG_KEY_ID = 12'h00C;
  localparam logic [11:0] REG_KEY_ATTR = 12'h010;
  localparam logic [11:0] REG_KEY_WORD = 12'h020;
  localparam logic [11:0] REG_RANGE_INDEX = 12'h040;
  localparam logic [11:0] REG_RANGE_BASE_LO = 12'h044;
  localparam logic [11:0] REG_RANGE_BASE_HI = 12'h048;
  localparam logic [11:0] REG_RANGE_LIMIT_LO = 12'h04C;
  localparam logic [11:0] REG_RANGE_LIMIT_HI = 12'h050;
  localparam logic [11:0] REG_RANGE_CTRL = 12'h054;
  localparam logic [11:0] REG_LOG_STATUS = 12'h080;
  localparam logic [11:0] REG_LOG_POP = 12'h084;
  localparam logic [11:0] REG_LOG_LOW = 12'h088;
  localparam logic [11:0] REG_LOG_HIGH = 12'h08C;
  localparam logic [11:0] REG_LOG_SLICE = 12'h090;
  localparam logic [31:0] ID_VALUE = 32'h5247_4C01;

  // Ports of the top
  logic guard_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic guard_rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;

  logic [7:0] link_req_valid = '0;
  wire [7:0] link_req_ready;
  logic [511:0] link_req_data = '0;
  logic [7:0] link_wr_valid = '0;
  wire [7:0] link_wr_ready;
  logic [2047:0] link_wr_data = '0;
  logic [511:0] link_wr_mac = '0;
  logic [7:0] link_wr_last = '0;
  wire [7:0] link_rsp_valid;
  logic [7:0] link_rsp_ready = '0;
  wire [2047:0] link_rsp_data;
  wire [7:0] link_rsp_poison;
  wire [111:0] link_rsp_tag;
  wire [15:0] link_rsp_kind;
  wire [7:0] link_rsp_last;

  wire [7:0] fabric_req_valid;
  logic [7:0] fabric_req_ready = '0;
  wire [511:0] fabric_req_data;
  wire [7:0] fabric_wr_valid;
  logic [7:0] fabric_wr_ready = '0;
  wire [2047:0] fabric_wr_data;
  wire [7:0] fabric_wr_poison;
  wire [7:0] fabric_wr_last;
  logic [7:0] fabric_rsp_valid = '0;
  wire [7:0] fabric_rsp_ready;
  logic [2047:0] fabric_rsp_data = '0;
  logic [7:0] fabric_rsp_poison = '0;
  logic [111:0] fabric_rsp_tag = '0;
  logic [7:0] fabric_rsp_last = '0;

  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = '0;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'b010;
  logic [31:0] ahb_hwdata = '0;
  wire ahb_hready;
  wire [31:0] ahb_hrdata;
  wire ahb_hreadyout;
  wire ahb_hresp;

  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [17:0] scan_in = '0;
  wire [17:0] scan_out;

  // Single slave on the bus, so HREADY is its own HREADYOUT
  assign ahb_hready = ahb_hreadyout;

  guard_top dut (.*);

  // Scan port timing that the flow's scan multicycles assume
  scan_timing_check u_scan_timing (
    .guard_clk    (guard_clk),
    .fabric_clk   (fabric_clk),
    .guard_rst_n  (guard_rst_n),
    .fabric_rst_n (fabric_rst_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in)
  );

  // Clocks
  real guard_period_ns = 0.889;
  real fabric_period_ns = 1.25;

  initial begin
    if (!$value$plusargs("period_ns=%f", guard_period_ns))
      guard_period_ns = 0.889;
    forever begin
      #(guard_period_ns / 2.0) guard_clk = 1'b1;
      #(guard_period_ns - guard_period_ns / 2.0) guard_clk = 1'b0;
    end
  end

  initial begin
    #0.3;
    forever begin
      #(fabric_period_ns / 2.0) fabric_clk = 1'b1;
      #(fabric_period_ns / 2.0) fabric_clk = 1'b0;
    end
  end

  // Request record, one per request from its first send to its close
  class Request;
    int slice;
    int serial;
    logic [39:0] line;
    logic [5:0] key;
    logic [3:0] opcode;
    logic [13:0] tag;
    bit has_tag;
    int outcome;
    logic [511:0] data;
    logic [63:0] mac;
    int bad_sends;
    bit corrupt_data;
    int limit;
    int failures;
    int sends;
    int accepted_sends;
    bit allow_order_retry;
    bit manual_resend;
    longint resend_cycle;
    bit placed;
    longint place;
    bit departed;
    bit depart_poison;
    bit opened;
    bit closed;
    bit maybe_held;
    logic [511:0] sent_data;
    logic [63:0] sent_mac;
    bit sent_bad;
    bit check_data;
    logic [511:0] expect_data;
    logic [255:0] fabric_beat [2];
    bit fabric_poison [2];
    int fabric_beats;
    longint fabric_beat_cycle [2];
    int link_beats;
    longint accept_cycle;
    longint fabric_valid_cycle;
    longint close_cycle;
    int retries;
    int order_retries;
    int final_kind;
    bit final_poison;
    bit took_new;
    bit use_bad_mac;
    bit early_last;
    bit swapped_last;
    logic [63:0] bad_mac;
    int resend_delay = -1;
    longint fabric_offer_cycle = -1;
    longint last_beat_cycle = -1;
    int answered_at_beat;
    bit [1:0] wait_reported;

    function logic [63:0] word();
      return {tag, opcode, key, line};
    endfunction
  endclass

  // Write data of one accepted send, queued for link_wr
  class WriteBeats;
    Request request;
    logic [511:0] data;
    logic [63:0] mac;
  endclass

  // One operation seen by the fabric model
  class FabricOp;
    Request request;
    bit write;
    logic [39:0] line;
    logic [13:0] tag;
    logic [511:0] data;
    bit poison [2];
    int beats;
    longint ready_cycle;
  endclass

  // Bench state
  string test_name;
  int seed = 1;
  longint cycle = 0;
  longint fabric_cycle = 0;
  int fail_count = 0;
  int serial_counter = 0;
  logic [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

  Request new_queue [SLICES][$];
  Request resend_queue [SLICES][$];
  Request offer [SLICES];
  WriteBeats write_queue [SLICES][$];
  int write_beat [SLICES];
  bit write_offer [SLICES];
  Request open_table [longint];
  int open_count [SLICES];
  int open_writes [SLICES];
  int held_count [SLICES];
  int open_line_writes [longint];
  longint place_counter [SLICES];
  longint last_depart_place [longint];
  longint last_final_place [longint];
  logic [13:0] next_tag [SLICES];
  Request response_owner [SLICES];
  int response_beat [SLICES];

  FabricOp fabric_order [SLICES][$];
  FabricOp fabric_write_wait [SLICES][$];
  FabricOp fabric_return [SLICES][$];
  int fabric_return_beat [SLICES];
  logic [511:0] memory_data [longint];
  bit memory_poison [longint];

  // knobs set by the tests
  int request_idle_pct = 0;
  int write_idle_pct = 0;
  int response_ready_pct = 100;
  int fabric_ready_pct = 100;
  int fabric_latency_min = 2;
  int fabric_latency_max = 2;
  int fabric_poison_pct = 0;
  bit fabric_hold [SLICES];
  bit write_hold [SLICES];
  int fabric_req_budget [SLICES];
  int stall_slice = -1;
  int stall_period = 400;
  int stall_open = 0;
  bit workload_failures = 1'b0;
  bit generator_on [SLICES];
  int generated [SLICES];
  int generate_limit = 0;
  int generator_mode = 0;
  int workload_serial [SLICES];
  int error_budget = 0;
  bit guard_flush = 1'b0;
  bit open_limit_off [SLICES];
  int guard_reset_edges = 0;
  bit ahb_abort = 1'b0;
  realtime guard_reset_time = 0.0;
  realtime guard_release_time = 0.0;

  // link request and write channels driven by a directed step instead of the sender model
  bit link_direct = 1'b0;
  bit direct_was_high = 1'b1;
  longint direct_fall_edge = -1;
  longint direct_release_edge = -1;
  longint direct_request_edges [SLICES][$];
  longint direct_beat_edges [SLICES][$];
  bit direct_second [SLICES];
  bit direct_offer = 1'b0;
  logic [7:0] direct_req_valid = '0;
  logic [511:0] direct_req_data = '0;
  logic [7:0] direct_wr_valid = '0;
  logic [2047:0] direct_wr_data = '0;
  logic [511:0] direct_wr_mac = '0;
  logic [7:0] direct_wr_last = '0;

  // response counts for the run summary
  int count_read = 0;
  int count_local = 0;
  int count_done = 0;
  int count_poisoned = 0;
  int count_retry = 0;
  int count_fabric_writes = 0;

  // expected error records, one queue for each slice
  logic [63:0] expected_errors [SLICES][$];

  // shadow of the configuration
  typedef struct packed {
    logic [39:0] base;
    logic [39:0] limit;
    logic [5:0] owner;
    logic valid;
  } range_entry_t;

  range_entry_t active_ranges [16];
  range_entry_t staged_ranges [16];
  logic [27:0] key_attr [64];
  logic [255:0] key_value [64];

  // latency samples
  longint request_latency_max = -1;
  longint response_latency_max = -1;
  int request_latency_samples = 0;
  int response_latency_samples = 0;
  longint done_cycles [SLICES][$];

  // Per-cycle link and fabric models
  logic [7:0] next_link_req_valid;
  logic [511:0] next_link_req_data;
  logic [7:0] next_link_wr_valid;
  logic [2047:0] next_link_wr_data;
  logic [511:0] next_link_wr_mac;
  logic [7:0] next_link_wr_last;
  logic [7:0] next_link_rsp_ready;
  logic [7:0] next_fabric_req_ready;
  logic [7:0] next_fabric_wr_ready;
  logic [7:0] next_fabric_rsp_valid;
  logic [2047:0] next_fabric_rsp_data;
  logic [7:0] next_fabric_rsp_poison;
  logic [111:0] next_fabric_rsp_tag;
  logic [7:0] next_fabric_rsp_last;

  // previous samples for the stability checks
  logic [7:0] last_link_rsp_valid = '0;
  logic [7:0] last_link_rsp_ready = '0;
  logic [7:0] last_fabric_req_valid = '0;
  logic [7:0] last_fabric_req_ready = '0;
  logic [7:0] last_fabric_wr_valid = '0;
  logic [7:0] last_fabric_wr_ready = '0;
  logic [2047:0] last_link_rsp_data;
  logic [7:0] last_link_rsp_poison;
  logic [111:0] last_link_rsp_tag;
  logic [15:0] last_link_rsp_kind;
  logic [7:0] last_link_rsp_last;
  logic [511:0] last_fabric_req_data;
  logic [2047:0] last_fabric_wr_data;
  logic [7:0] last_fabric_wr_poison;
  logic [7:0] last_fabric_wr_last;

  int case_slice = 0;

  // per-slice fabric ready for the write wait round: a percentage for fabric_req_ready (-1 takes
  // fabric_ready_pct) and fabric_wr_ready high one cycle in N at random (0 takes fabric_ready_pct)
  int fabric_req_pct [SLICES];
  int fabric_wr_one_in [SLICES];

  // write wait round: each slice's case, its writes in the order of their second beats, the writes that it
  // has answered, the writes found over a bound and the longest wait and most writes passed seen
  localparam int WAIT_WRITES = 0;
  localparam int WAIT_SLOW_OUT = 1;
  localparam int WAIT_SLOWER_OUT = 2;
  localparam int WAIT_MIXED = 3;
  bit wait_watch = 1'b0;
  int wait_case [SLICES];
  Request wait_beats [SLICES][$];
  int wait_answered [SLICES];
  int wait_over_time [SLICES];
  int wait_over_order [SLICES];
  longint wait_most [SLICES];
  int pass_most [SLICES];

  // fabric read data wait bound checked by the monitor, zero for none, and the longest wait seen under it
  int fabric_wait_limit = 0;
  int fabric_wait_most = 0;

  // one slice's part of a key load round
  typedef struct {
    int count;
    int delay;
    bit write;
    bit early;
    bit fabric_read;
  } load_case_t;

  // records read from the log for each slice since its last guard reset, the queue entries (record count
  // modulo the queue depth) that have carried a code 15 record, and the drops counted in the last log read
  int log_records [SLICES];
  bit [ERROR_QUEUE_DEPTH-1:0] count_entries [SLICES];
  int last_count_index [SLICES];
  int drop_counts [SLICES];

  // Bench procedures, kept in a class so that the simulator does not inline them
  class Bench;

    // Report a failed check
    function automatic void fail(string message);
      $display("BENCH FAIL %s (guard cycle %0d, test %s)", message, cycle, test_name);
      fail_count++;
    endfunction

    // Draw a pseudo-random number (xorshift64*)
    function automatic int unsigned random32();
      random_state ^= random_state >> 12;
      random_state ^= random_state << 25;
      random_state ^= random_state >> 27;
      return 32'((random_state * 64'h2545_F491_4F6C_DD1D) >> 32);
    endfunction

    function automatic int random_range(int low, int high);
      return low + int'(random32() % 32'(high - low + 1));
    endfunction

    function automatic bit chance(int percent);
      return int'(random32() % 100) < percent;
    endfunction

    function automatic logic [511:0] random_line_data();
      logic [511:0] value;
      for (int i = 0; i < 16; i++)
        value[32*i +: 32] = random32();
      return value;
    endfunction

    function automatic longint line_key(int slice, logic [39:0] line);
      return (longint'(slice) << 40) | longint'(line);
    endfunction

    function automatic longint tag_key(int slice, logic [13:0] tag);
      return (longint'(slice) << 14) | longint'(tag);
    endfunction

    // Content of a line the fabric has never seen written
    function automatic logic [511:0] initial_line(int slice, logic [39:0] line);
      logic [63:0] mix;
      logic [511:0] value;
      mix = {24'h5A5A5A, line} ^ (64'(slice) << 56);
      for (int i = 0; i < 8; i++) begin
        mix = mix * 64'h9E37_79B9_7F4A_7C15 + 64'h1234_5678_9ABC_DEF1;
        value[64*i +: 64] = mix ^ (mix >> 29);
      end
      return value;
    endfunction

    // Outcome of a request under the shadow configuration
    function automatic int expected_outcome(logic [39:0] line, logic [5:0] key, logic [3:0] opcode,
                                            range_entry_t table_in [16]);
      logic [27:0] attr;
      bit key_ok;
      bit permitted;
      bit owned;
      if (opcode != 4'h1 && opcode != 4'h2)
        return OUT_ILLEGAL;
      attr = key_attr[key];
      key_ok = attr[0] && (attr[27:5] == '0);
      permitted = (opcode == 4'h1) ? attr[1] : attr[2];
      owned = 1'b0;
      for (int n = 0; n < 16; n++)
        if (table_in[n].valid && table_in[n].base <= line && line <= table_in[n].limit && table_in[n].owner == key)
          owned = 1'b1;
      if (key_ok && permitted && owned)
        return (opcode == 4'h1) ? OUT_FABRIC_READ : OUT_WRITE;
      return (opcode == 4'h1) ? OUT_LOCAL_READ : OUT_DROP;
    endfunction

    // Build a request from the shadow configuration
    function automatic Request make_request(int slice, logic [39:0] line, logic [5:0] key, logic [3:0] opcode);
      Request r = new;
      r.slice = slice;
      r.serial = serial_counter++;
      r.line = line;
      r.key = key;
      r.opcode = opcode;
      r.outcome = expected_outcome(line, key, opcode, active_ranges);
      r.limit = int'(key_attr[key][4:3]);
      r.data = random_line_data();
      r.mac = line_mac(key_value[key], line, r.data);
      r.fabric_valid_cycle = -1;
      r.final_kind = -1;
      return r;
    endfunction

    function automatic Request make_read(int slice, logic [39:0] line, logic [5:0] key);
      return make_request(slice, line, key, 4'h1);
    endfunction

    function automatic Request make_write(int slice, logic [39:0] line, logic [5:0] key, int bad_sends = 0);
      Request r = make_request(slice, line, key, 4'h2);
      r.bad_sends = bad_sends;
      return r;
    endfunction

    // Queue a request for its first send
    function automatic void send(Request r);
      new_queue[r.slice].push_back(r);
    endfunction

    // Queue a resend that the test controls
    function automatic void resend(Request r);
      resend_queue[r.slice].push_back(r);
    endfunction

    function automatic bit is_fabric_bound(Request r);
      return r.outcome == OUT_FABRIC_READ || r.outcome == OUT_WRITE;
    endfunction

    function automatic logic [63:0] error_record(Request r, int code);
      return {r.tag, 4'(code), r.key, r.line};
    endfunction

    // Give a request its tag and count it open
    function automatic void open_request(Request r);
      int s = r.slice;
      if (!r.has_tag) begin
        while (open_table.exists(tag_key(s, next_tag[s])))
          next_tag[s] = next_tag[s] + 14'd1;
        r.tag = next_tag[s];
        next_tag[s] = next_tag[s] + 14'd1 + 14'(random32() % 5);
        r.has_tag = 1'b1;
      end else if (open_table.exists(tag_key(s, r.tag))) begin
        fail($sformatf("bench: tag %0h of slice %0d reused while open", r.tag, s));
      end
      open_table[tag_key(s, r.tag)] = r;
      r.opened = 1'b1;
      open_count[s]++;
      if (open_line_writes.exists(line_key(s, r.line)) && open_line_writes[line_key(s, r.line)] > 0) begin
        r.maybe_held = 1'b1;
        held_count[s]++;
      end
      if (r.opcode == 4'h2) begin
        open_writes[s]++;
        if (open_line_writes.exists(line_key(s, r.line)))
          open_line_writes[line_key(s, r.line)]++;
        else
          open_line_writes[line_key(s, r.line)] = 1;
      end
    endfunction

    function automatic void close_request(Request r);
      int s = r.slice;
      r.closed = 1'b1;
      r.close_cycle = cycle;
      open_table.delete(tag_key(s, r.tag));
      open_count[s]--;
      if (r.maybe_held)
        held_count[s]--;
      if (r.opcode == 4'h2) begin
        open_writes[s]--;
        open_line_writes[line_key(s, r.line)]--;
      end
    endfunction

    // Data and MAC of the next send of a write
    function automatic void prepare_send(Request r, output logic [511:0] data, output logic [63:0] mac,
                                         output bit bad);
      data = r.data;
      mac = r.mac;
      bad = r.sends < r.bad_sends;
      if (bad) begin
        if (r.use_bad_mac)
          mac = r.bad_mac;
        else if (r.corrupt_data)
          data[(r.sends * 131 + 7) % 512] = ~data[(r.sends * 131 + 7) % 512];
        else
          mac = mac ^ (64'h1 << (r.sends * 13 % 64));
      end
    endfunction

    // Link request accepted
    function automatic void on_request_taken(Request r);
      int s = r.slice;
      logic [511:0] data;
      logic [63:0] mac;
      bit bad;
      WriteBeats beats;
      r.accepted_sends++;
      r.accept_cycle = cycle;
      if (!r.placed) begin
        r.placed = 1'b1;
        r.place = place_counter[s]++;
      end
      if (r.opcode == 4'h2) begin
        prepare_send(r, data, mac, bad);
        r.sends++;
        r.sent_data = data;
        r.sent_mac = mac;
        r.sent_bad = bad;
        beats = new;
        beats.request = r;
        beats.data = data;
        beats.mac = mac;
        write_queue[s].push_back(beats);
      end else begin
        r.sends++;
      end
    endfunction

    // Check the order of one line at a departure or a final response
    function automatic void check_line_order(Request r, bit departure);
      longint key = line_key(r.slice, r.line);
      if (!r.placed) begin
        fail($sformatf("slice %0d tag %0h line %0h: %s of a request that holds no place (retried and not resent)",
                       r.slice, r.tag, r.line, departure ? "fabric departure" : "response"));
        return;
      end
      if (departure) begin
        if (last_depart_place.exists(key) && last_depart_place[key] > r.place)
          fail($sformatf("slice %0d line %0h: tag %0h left for the fabric after a request taken later",
                         r.slice, r.line, r.tag));
        else
          last_depart_place[key] = r.place;
      end else begin
        if (last_final_place.exists(key) && last_final_place[key] > r.place)
          fail($sformatf("slice %0d line %0h: tag %0h answered after a request taken later",
                         r.slice, r.line, r.tag));
        else
          last_final_place[key] = r.place;
      end
    endfunction

    // Schedule a resend after a retry
    function automatic void schedule_resend(Request r);
      if (!r.manual_resend) begin
        if (r.resend_delay >= 0)
          r.resend_cycle = cycle + longint'(r.resend_delay);
        else
          r.resend_cycle = cycle + longint'(random_range(1, 12));
        resend_queue[r.slice].push_back(r);
      end
    endfunction

    // Link response beat
    function automatic void on_response_beat(int s, logic [1:0] kind, logic [13:0] tag, logic [255:0] data,
                                             bit poison, bit last);
      Request r;
      longint key = tag_key(s, tag);
      bit local_read;

      // beats of two responses never interleave
      if (response_owner[s] != null) begin
        if (kind != KIND_READ || tag != response_owner[s].tag) begin
          fail($sformatf("slice %0d: response tag %0h kind %0d interleaves the read of tag %0h",
                         s, tag, kind, response_owner[s].tag));
          response_owner[s] = null;
        end
      end

      if (!open_table.exists(key)) begin
        fail($sformatf("slice %0d: response kind %0d for tag %0h that is not open", s, kind, tag));
        return;
      end
      r = open_table[key];

      if (kind == 2'd3) begin
        fail($sformatf("slice %0d tag %0h: response kind 3", s, tag));
        return;
      end

      if (kind == KIND_READ) begin
        if (r.opcode == 4'h2) begin
          fail($sformatf("slice %0d tag %0h: read data for a write", s, tag));
          return;
        end
        if (last != (r.link_beats == 1))
          fail($sformatf("slice %0d tag %0h: read beat %0d with last=%0d", s, tag, r.link_beats, last));
        local_read = (r.outcome == OUT_LOCAL_READ || r.outcome == OUT_ILLEGAL ||
                      (r.outcome == OUT_EITHER_READ && !r.departed));
        if (local_read) begin
          if (r.departed)
            fail($sformatf("slice %0d tag %0h line %0h: read that failed the check reached the fabric", s, tag, r.line));
          if (data != '0 || !poison)
            fail($sformatf("slice %0d tag %0h line %0h: local read beat %0d not zero with poison (poison %0d)",
                           s, tag, r.line, r.link_beats, poison));
        end else begin
          if (!r.departed || r.fabric_beats <= r.link_beats) begin
            fail($sformatf("slice %0d tag %0h line %0h: read data beat %0d before the fabric returned it",
                           s, tag, r.line, r.link_beats));
          end else begin
            if (data != r.fabric_beat[r.link_beats])
              fail($sformatf("slice %0d tag %0h line %0h: read beat %0d data differs from the fabric's",
                             s, tag, r.line, r.link_beats));
            if (poison != r.fabric_poison[r.link_beats])
              fail($sformatf("slice %0d tag %0h line %0h: read beat %0d poison %0d, fabric gave %0d",
                             s, tag, r.line, r.link_beats, poison, r.fabric_poison[r.link_beats]));
            if (r.link_beats < 2) begin
              longint latency = cycle - r.fabric_beat_cycle[r.link_beats];
              if (latency > response_latency_max)
                response_latency_max = latency;
              response_latency_samples++;
            end
          end
          if (r.check_data && data != r.expect_data[256*r.link_beats +: 256])
            fail($sformatf("slice %0d tag %0h line %0h: read beat %0d is not the expected line data",
                           s, tag, r.line, r.link_beats));
        end
        r.link_beats++;
        if (r.link_beats == 1) begin
          response_owner[s] = r;
          return;
        end
        response_owner[s] = null;
        r.final_kind = KIND_READ;
        count_read++;
        if (local_read)
          count_local++;
        r.final_poison = poison;
        if (local_read)
          expected_errors[s].push_back(error_record(r, r.outcome == OUT_ILLEGAL ? 4 : 1));
        close_request(r);
        return;
      end

      // write done and retry are one beat with zero data
      if (!last)
        fail($sformatf("slice %0d tag %0h: one-beat response kind %0d without last", s, tag, kind));
      if (data != '0)
        fail($sformatf("slice %0d tag %0h: response kind %0d with non-zero data", s, tag, kind));

      if (kind == KIND_RETRY) begin
        r.retries++;
        count_retry++;
        if (r.departed) begin
          fail($sformatf("slice %0d tag %0h: retry after the request left for the fabric", s, tag));
          return;
        end
        if (r.opcode == 4'h2 && r.sent_bad && (r.outcome == OUT_WRITE || r.outcome == OUT_EITHER_WRITE)) begin
          if (r.failures >= r.limit)
            fail($sformatf("slice %0d tag %0h line %0h: retry after %0d MAC failures, limit %0d",
                           s, tag, r.line, r.failures + 1, r.limit));
          r.failures++;
        end else begin
          if (!r.allow_order_retry)
            fail($sformatf("slice %0d tag %0h line %0h opcode %0d: unexpected retry", s, tag, r.line, r.opcode));
          r.order_retries++;
          r.placed = 1'b0;
        end
        schedule_resend(r);
        return;
      end

      // write done
      if (r.opcode != 4'h2) begin
        fail($sformatf("slice %0d tag %0h: write done for a read", s, tag));
        return;
      end
      r.final_kind = KIND_DONE;
      r.final_poison = poison;
      count_done++;
      if (poison)
        count_poisoned++;
      if (r.outcome == OUT_DROP || (r.outcome == OUT_EITHER_WRITE && poison && !r.departed)) begin
        if (!poison)
          fail($sformatf("slice %0d tag %0h line %0h: dropped write answered without poison", s, tag, r.line));
        if (r.departed)
          fail($sformatf("slice %0d tag %0h line %0h: write that failed the check reached the fabric", s, tag, r.line));
        expected_errors[s].push_back(error_record(r, 2));
      end else begin
        bit poisoned = r.sent_bad && r.failures >= r.limit;
        if (poison != poisoned)
          fail($sformatf("slice %0d tag %0h line %0h: write done poison %0d, expected %0d (failures %0d, limit %0d)",
                         s, tag, r.line, poison, poisoned, r.failures, r.limit));
        if (poisoned)
          expected_errors[s].push_back(error_record(r, 3));
        if (!r.departed)
          fail($sformatf("slice %0d tag %0h line %0h: write done before the write left for the fabric", s, tag, r.line));
      end
      on_wait_done(r);
      close_request(r);
    endfunction

    // Tell whether the response offered on a slice's link is a notice or a locally poisoned read
    function automatic bit local_response(int s);
      longint key = tag_key(s, link_rsp_tag[14*s +: 14]);
      Request r;
      if (link_rsp_kind[2*s +: 2] != KIND_READ)
        return 1'b1;
      if (!open_table.exists(key))
        return 1'b0;
      r = open_table[key];
      return r.outcome == OUT_LOCAL_READ || r.outcome == OUT_ILLEGAL || (r.outcome == OUT_EITHER_READ && !r.departed);
    endfunction

    // Fabric request taken
    function automatic void on_fabric_request(int s, logic [63:0] word);
      FabricOp op = new;
      Request r;
      longint key = tag_key(s, word[63:50]);
      op.line = word[39:0];
      op.tag = word[63:50];
      op.write = word[49:46] == 4'h2;
      if (word[49:46] != 4'h1 && word[49:46] != 4'h2)
        fail($sformatf("slice %0d: fabric request with opcode %0h", s, word[49:46]));
      if (!open_table.exists(key)) begin
        fail($sformatf("slice %0d: fabric request for tag %0h line %0h that is not open", s, op.tag, op.line));
      end else begin
        r = open_table[key];
        op.request = r;
        if (word != r.word())
          fail($sformatf("slice %0d tag %0h: fabric request word %0h differs from the link's %0h", s, op.tag, word, r.word()));
        if (!(is_fabric_bound(r) || r.outcome == OUT_EITHER_READ || r.outcome == OUT_EITHER_WRITE))
          fail($sformatf("slice %0d tag %0h line %0h key %0d opcode %0d: request that failed the check reached the fabric",
                         s, op.tag, op.line, r.key, r.opcode));
        if (r.departed)
          fail($sformatf("slice %0d tag %0h: request left for the fabric twice", s, op.tag));
        if (r.opcode == 4'h2 && r.sent_bad && r.failures < r.limit)
          fail($sformatf("slice %0d tag %0h line %0h: write with a failed MAC left for the fabric with resends left",
                         s, op.tag, op.line));
        if (r.opcode == 4'h2 && r.link_beats == 0 && write_pending(r))
          fail($sformatf("slice %0d tag %0h: write left for the fabric before its data was taken", s, op.tag));
        r.departed = 1'b1;
        check_line_order(r, 1'b1);
        if (r.outcome == OUT_EITHER_READ || r.outcome == OUT_EITHER_WRITE)
          r.took_new = 1'b1;
      end
      fabric_order[s].push_back(op);
      if (op.write)
        fabric_write_wait[s].push_back(op);
    endfunction

    // A write still has beats queued on the link
    function automatic bit write_pending(Request r);
      foreach (write_queue[r.slice][i])
        if (write_queue[r.slice][i].request == r)
          return 1'b1;
      return 1'b0;
    endfunction

    // Fabric write beat taken
    function automatic void on_fabric_write_beat(int s, logic [255:0] data, bit poison, bit last);
      FabricOp op;
      Request r;
      bit expect_poison;
      if (fabric_write_wait[s].size() == 0) begin
        fail($sformatf("slice %0d: fabric write beat without a write request", s));
        return;
      end
      op = fabric_write_wait[s][0];
      if (last != (op.beats == 1))
        fail($sformatf("slice %0d tag %0h: fabric write beat %0d with last=%0d", s, op.tag, op.beats, last));
      op.data[256*op.beats +: 256] = data;
      op.poison[op.beats] = poison;
      op.beats++;
      if (op.beats < 2)
        return;
      void'(fabric_write_wait[s].pop_front());
      count_fabric_writes++;
      r = op.request;
      if (op.poison[0] != op.poison[1])
        fail($sformatf("slice %0d tag %0h: fabric write poison differs between beats", s, op.tag));
      if (r == null)
        return;
      r.depart_poison = op.poison[1];
      expect_poison = r.sent_bad && r.failures >= r.limit;
      if (op.data != r.sent_data)
        fail($sformatf("slice %0d tag %0h line %0h: fabric write data is not the last data received", s, op.tag, op.line));
      if (op.poison[1] != expect_poison)
        fail($sformatf("slice %0d tag %0h line %0h: fabric write poison %0d, expected %0d", s, op.tag, op.line,
                       op.poison[1], expect_poison));
    endfunction

    // Resolve fabric operations in the order they were taken
    function automatic void fabric_commit(int s);
      while (fabric_order[s].size() > 0) begin
        FabricOp op = fabric_order[s][0];
        longint key = line_key(s, op.line);
        if (op.write) begin
          if (op.beats < 2)
            break;
          memory_data[key] = op.data;
          memory_poison[key] = op.poison[1];
        end else begin
          op.data = memory_data.exists(key) ? memory_data[key] : initial_line(s, op.line);
          op.poison[0] = memory_poison.exists(key) ? memory_poison[key] : 1'b0;
          op.poison[1] = op.poison[0];
          if (fabric_poison_pct > 0) begin
            if (chance(fabric_poison_pct))
              op.poison[0] = ~op.poison[0];
            if (chance(fabric_poison_pct))
              op.poison[1] = ~op.poison[1];
          end
          op.ready_cycle = cycle + longint'(random_range(fabric_latency_min, fabric_latency_max));
          fabric_return[s].push_back(op);
        end
        void'(fabric_order[s].pop_front());
      end
    endfunction

    // Fabric read beat handed to the slice
    function automatic void on_fabric_response_beat(int s);
      FabricOp op = fabric_return[s][0];
      int beat = fabric_return_beat[s];
      if (op.request != null) begin
        op.request.fabric_beat[beat] = op.data[256*beat +: 256];
        op.request.fabric_poison[beat] = op.poison[beat];
        op.request.fabric_beat_cycle[beat] = cycle;
        op.request.fabric_beats++;
      end
      if (beat == 1) begin
        void'(fabric_return[s].pop_front());
        fabric_return_beat[s] = 0;
      end else begin
        fabric_return_beat[s] = 1;
      end
    endfunction

    // Drop every request and model queue of the guard side
    function automatic void flush_guard_side();
      for (int s = 0; s < SLICES; s++) begin
        new_queue[s].delete();
        resend_queue[s].delete();
        offer[s] = null;
        write_queue[s].delete();
        write_beat[s] = 0;
        write_offer[s] = 1'b0;
        open_count[s] = 0;
        open_writes[s] = 0;
        held_count[s] = 0;
        response_owner[s] = null;
        fabric_order[s].delete();
        fabric_write_wait[s].delete();
        fabric_return[s].delete();
        fabric_return_beat[s] = 0;
        generator_on[s] = 1'b0;
        expected_errors[s].delete();
        done_cycles[s].delete();
      end
      open_table.delete();
      open_line_writes.delete();
      last_depart_place.delete();
      last_final_place.delete();
    endfunction

    // Random request for the constrained-random traffic
    function automatic void generate_request(int s);
      Request r;
      int pick;
      logic [39:0] line;
      logic [5:0] key;
      logic [3:0] opcode;
      bit error_case;

      pick = random_range(0, 99);
      error_case = error_budget > 0 && pick >= 94;
      if (pick < 62)
        line = 40'h0000_1000 + 40'(random_range(0, 9));
      else if (pick < 86)
        line = 40'h0000_2000 + 40'(random_range(0, 5));
      else if (pick < 94)
        line = 40'h0000_1000 + 40'(random_range(0, 9));
      else
        line = 40'h0000_2000 + 40'(random_range(0, 9));
      key = (line >= 40'h2000) ? 6'd2 : 6'd1;
      opcode = chance(50) ? 4'h1 : 4'h2;
      if (error_case) begin
        case (random_range(0, 3))
          0: key = (key == 6'd1) ? 6'd2 : 6'd1;
          1: key = 6'd3;
          2: opcode = 4'h7;
          default: line = 40'h0000_9000 + 40'(random_range(0, 3));
        endcase
      end

      // keep the tracker from filling, so that no retry for order is legal
      if (open_line_writes.exists(line_key(s, line)) && open_line_writes[line_key(s, line)] > 0 &&
          held_count[s] >= HOLD_BUDGET)
        return;

      r = make_request(s, line, key, opcode);
      if (r.outcome != OUT_FABRIC_READ && r.outcome != OUT_WRITE)
        error_budget--;
      if (r.outcome == OUT_WRITE && chance(14)) begin
        r.bad_sends = random_range(1, r.limit + 1);
        r.corrupt_data = chance(50);
        if (r.bad_sends > r.limit) begin
          if (error_budget <= 0)
            r.bad_sends = r.limit;
          else
            error_budget--;
        end
      end
      generated[s]++;
      send(r);
    endfunction

    // Workload request: three writes to new lines for every read
    function automatic void generate_workload(int s);
      Request r;
      int n = workload_serial[s]++;
      // spread the upper line bits, keeping every line new and reads apart from writes
      logic [26:0] upper = 27'((32'(n) * 32'h9E37_79B1 + 32'(s) * 32'h85EB_CA6B) >> 5);
      if (n % 4 == 3)
        r = make_read(s, {1'b1, upper, 12'(n)}, 6'd1);
      else
        r = make_write(s, {1'b0, upper, 12'(n)}, 6'd1);

      // fail the MACs of slice 0 writes 32 to 63, which fill the upper slots and are checked after the rate window
      if (workload_failures && s == 0 && n >= 43 && n < 85 && r.opcode == 4'h2 && chance(70)) begin
        r.bad_sends = chance(12) ? r.limit + 1 : random_range(1, 2);
        r.corrupt_data = chance(50);
      end
      generated[s]++;
      send(r);
    endfunction

    // Write wait request: a write to a new line, or in the mixed case four reads for every write
    function automatic void generate_wait_request(int s);
      Request r;
      int n = workload_serial[s]++;
      logic [26:0] upper = 27'((32'(n) * 32'h9E37_79B1 + 32'(s) * 32'h85EB_CA6B) >> 5);
      if (wait_case[s] == WAIT_MIXED && chance(80))
        r = make_read(s, {1'b1, upper, 12'(n)}, 6'd1);
      else
        r = make_write(s, {1'b0, upper, 12'(n)}, 6'd1);
      generated[s]++;
      send(r);
    endfunction

    // Note the second beat of a write in the write wait round
    function automatic void on_last_beat(Request r);
      if (!wait_watch || r.opcode != 4'h2)
        return;
      r.last_beat_cycle = cycle;
      r.answered_at_beat = wait_answered[r.slice];
      wait_beats[r.slice].push_back(r);
    endfunction

    // Hold a write's wait to the time bound, where the fabric takes writes at once, and to the order bound
    function automatic void check_write_wait(Request r, longint waited, int passed, bit answered);
      int s = r.slice;
      string state = answered ? "answered" : "still open";
      if (wait_case[s] == WAIT_WRITES && waited > longint'(WRITE_WAIT_BOUND) && !r.wait_reported[0]) begin
        r.wait_reported[0] = 1'b1;
        if (wait_over_time[s] < 3)
          fail($sformatf("write_wait: slice %0d tag %0h line %0h %s %0d cycles after its second beat, bound %0d (%0d other writes answered)",
                         s, r.tag, r.line, state, waited, WRITE_WAIT_BOUND, passed));
        wait_over_time[s]++;
      end
      if (passed > WRITE_PASS_BOUND && !r.wait_reported[1]) begin
        r.wait_reported[1] = 1'b1;
        if (wait_over_order[s] < 3)
          fail($sformatf("write_wait: slice %0d tag %0h line %0h %s after %0d other writes were answered since its second beat, bound %0d (%0d cycles)",
                         s, r.tag, r.line, state, passed, WRITE_PASS_BOUND, waited));
        wait_over_order[s]++;
      end
    endfunction

    // Check a write's wait at its write done
    function automatic void on_wait_done(Request r);
      int s = r.slice;
      longint waited;
      int passed;
      if (!wait_watch)
        return;
      if (r.last_beat_cycle >= 0) begin
        waited = cycle - r.last_beat_cycle;
        passed = wait_answered[s] - r.answered_at_beat;
        if (waited > wait_most[s])
          wait_most[s] = waited;
        if (passed > pass_most[s])
          pass_most[s] = passed;
        check_write_wait(r, waited, passed, 1'b1);
      end
      wait_answered[s]++;
    endfunction

    // Check the oldest open write every cycle, so that a write passed over fails before the drain
    function automatic void watch_oldest_write(int s);
      Request r;
      while (wait_beats[s].size() > 0 && wait_beats[s][0].closed)
        void'(wait_beats[s].pop_front());
      if (wait_beats[s].size() == 0)
        return;
      r = wait_beats[s][0];
      check_write_wait(r, cycle - r.last_beat_cycle, wait_answered[s] - r.answered_at_beat, 1'b0);
    endfunction

    // Wait a number of guard cycles
    task automatic guard_cycles(int count);
      repeat (count) @(posedge guard_clk);
    endtask

    task automatic fabric_cycles(int count);
      repeat (count) @(posedge fabric_clk);
    endtask

    // AHB-Lite access; reports error responses and abandoned accesses
    task automatic ahb_access(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                              input logic [2:0] size, output logic [31:0] read_data, output bit error,
                              output bit abandoned);
      int waited = 0;
      bit last_resp = 1'b0;
      bit last_ready = 1'b1;
      realtime made_time;
      realtime response_time = -1.0;
      bit made_in_reset;
      read_data = '0;
      error = 1'b0;
      abandoned = 1'b0;

      // address phase
      @(posedge fabric_clk);
      ahb_hsel <= 1'b1;
      ahb_htrans <= 2'b10;
      ahb_haddr <= address;
      ahb_hwrite <= write;
      ahb_hsize <= size;
      do begin
        @(posedge fabric_clk);
        waited++;
        if (ahb_abort || !fabric_rst_n) begin
          abandoned = 1'b1;
          ahb_hsel <= 1'b0;
          ahb_htrans <= 2'b00;
          return;
        end
        if (waited > 400) begin
          fail($sformatf("AHB: address phase of %0h not taken in 400 fabric cycles", address));
          ahb_hsel <= 1'b0;
          ahb_htrans <= 2'b00;
          abandoned = 1'b1;
          return;
        end
      end while (!ahb_hready);
      made_time = $realtime;
      made_in_reset = !guard_rst_n;

      // data phase
      ahb_hsel <= 1'b0;
      ahb_htrans <= 2'b00;
      ahb_hwdata <= write_data;
      waited = 0;
      forever begin
        @(posedge fabric_clk);
        waited++;
        if (ahb_abort || !fabric_rst_n) begin
          abandoned = 1'b1;
          return;
        end
        if (response_time < 0.0 && (ahb_hreadyout || ahb_hresp))
          response_time = $realtime;
        if (ahb_hreadyout) begin
          error = ahb_hresp;
          read_data = ahb_hrdata;
          check_reset_response(address, made_time, made_in_reset, response_time, error);
          if (waited == 1)
            fail($sformatf("AHB: access to %0h ended in its first data cycle, without the bridge's wait states",
                           address));
          if (error && !(last_resp && !last_ready))
            fail($sformatf("AHB: error response to %0h is not two cycles long", address));
          if (!error && last_resp)
            fail($sformatf("AHB: HRESP raised during the wait of %0h without an error response", address));
          return;
        end
        last_resp = ahb_hresp;
        last_ready = ahb_hreadyout;
        if (waited > 400) begin
          fail($sformatf("AHB: data phase of %0h did not end in 400 fabric cycles", address));
          abandoned = 1'b1;
          return;
        end
      end
    endtask

    // Check the response of an access that met a guard reset. The fabric side learns of the reset once it
    // has passed the guard synchronizer with its copy rank, the copy register and the fabric synchronizer
    // (four guard and three fabric edges, one lost to each synchronizer), and from then on an access waits at
    // most four fabric cycles before the first cycle of its error response.
    // After the release the fabric side sees the guard side down for more than three guard periods and one
    // fabric period, and an access that sees it at four fabric edges gets the error. Only an access made less
    // than three fabric periods minus three guard periods (1.08 ns) before the release may end without it.
    function automatic void check_reset_response(logic [11:0] address, realtime made, bit made_in_reset,
                                                 realtime response, bit error);
      realtime learned = guard_reset_time + 4.0 * guard_period_ns + 3.0 * fabric_period_ns;
      realtime window = 5.0 * fabric_period_ns + 0.01;
      realtime late_limit = 3.0 * fabric_period_ns - 3.0 * guard_period_ns;
      realtime origin;
      bit met_fall = guard_reset_time > made && guard_reset_time < response;
      bit made_late;
      if (!made_in_reset && !met_fall)
        return;
      made_late = made_in_reset && guard_release_time > made && guard_release_time - made < late_limit + 0.01;
      if (made_in_reset && !made_late && !error)
        fail($sformatf("AHB: access to %0h made in a guard reset, %0.2f ns before its release, completed without an error response",
                       address, guard_release_time - made));
      origin = (made > learned) ? made : learned;
      if (!made_late && response - origin > window)
        fail($sformatf("AHB: access to %0h met a guard reset and waited %0.2f ns after the fabric side learned of it, over four fabric cycles",
                       address, response - origin - fabric_period_ns));
      $display("ahb: access to %03h met a guard reset (%s), %s %0.2f ns after the reset port fell", address,
               made_in_reset ? (made_late ? "made in its last cycle" : "made in it") : "waiting at its start",
               error ? "error response" : "normal end", response - guard_reset_time);
    endfunction

    task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
      logic [31:0] unused;
      bit error;
      bit abandoned;
      ahb_access(1'b1, address, data, 3'b010, unused, error, abandoned);
      if (error)
        fail($sformatf("AHB: write of %0h to %0h got an error response", data, address));
    endtask

    task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
      bit error;
      bit abandoned;
      ahb_access(1'b0, address, 32'h0, 3'b010, data, error, abandoned);
      if (error)
        fail($sformatf("AHB: read of %0h got an error response", address));
    endtask

    task automatic ahb_expect(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask);
      logic [31:0] data;
      ahb_read(address, data);
      if ((data & mask) != (expected & mask))
        fail($sformatf("AHB: register %0h reads %0h, expected %0h (mask %0h)", address, data, expected, mask));
    endtask

    task automatic ahb_expect_error(input bit write, input logic [11:0] address, input logic [2:0] size);
      logic [31:0] data;
      bit error;
      bit abandoned;
      ahb_access(write, address, 32'hA5A5_0001, size, data, error, abandoned);
      if (!error)
        fail($sformatf("AHB: %s of %0h with size %0d did not get an error response", write ? "write" : "read",
                       address, size));
    endtask

    // Wait for the busy bit to fall
    task automatic wait_not_busy(int limit = 3000);
      logic [31:0] status;
      int polls = 0;
      do begin
        ahb_read(REG_STATUS, status);
        polls++;
        if (polls > limit / 8) begin
          fail("STATUS busy bit did not fall");
          return;
        end
      end while (status[0]);
    endtask

    // Stage and load one key through the registers
    task automatic load_key(input int id, input logic [255:0] key, input logic [27:0] attr, input bit wait_done = 1'b1);
      for (int i = 0; i < 8; i++)
        ahb_write(REG_KEY_WORD + 12'(4 * i), key[32*i +: 32]);
      ahb_write(REG_KEY_ATTR, {4'h0, attr});
      ahb_write(REG_KEY_ID, 32'(id));
      ahb_write(REG_COMMAND, 32'h2);
      key_attr[id] = attr;
      key_value[id] = key;
      if (wait_done)
        wait_not_busy();
    endtask

    task automatic stage_range(input int index, input logic [39:0] base, input logic [39:0] limit,
                               input logic [5:0] owner, input bit valid);
      ahb_write(REG_RANGE_INDEX, 32'(index));
      ahb_write(REG_RANGE_BASE_LO, base[31:0]);
      ahb_write(REG_RANGE_BASE_HI, {24'h0, base[39:32]});
      ahb_write(REG_RANGE_LIMIT_LO, limit[31:0]);
      ahb_write(REG_RANGE_LIMIT_HI, {24'h0, limit[39:32]});
      ahb_write(REG_RANGE_CTRL, {valid, 25'h0, owner});
      staged_ranges[index] = '{base: base, limit: limit, owner: owner, valid: valid};
    endtask

    task automatic commit_ranges(input bit wait_done = 1'b1);
      ahb_write(REG_COMMAND, 32'h1);
      if (wait_done) begin
        wait_not_busy();
        active_ranges = staged_ranges;
      end
    endtask

    // Spread the key bits over the whole word, so that the MAC's additions carry through every bit
    function automatic logic [255:0] make_key(int id);
      logic [255:0] key;
      logic [63:0] mix = 64'hC0DE_5EED_0000_0000 ^ 64'(id);
      for (int i = 0; i < 4; i++) begin
        mix = mix * 64'hBF58_476D_1CE4_E5B9 + 64'h9E37_79B9_7F4A_7C15;
        key[64*i +: 64] = mix ^ (mix >> 31);
      end
      return key;
    endfunction

    // Reset both domains together and clear the shadow
    task automatic reset_all();
      guard_flush = 1'b1;
      guard_rst_n = 1'b0;
      fabric_rst_n = 1'b0;
      guard_cycles(20);
      #0.2;
      guard_rst_n = 1'b1;
      fabric_rst_n = 1'b1;
      guard_release_time = $realtime;
      guard_flush = 1'b0;
      clear_log_counts();
      guard_cycles(4);
      for (int n = 0; n < 16; n++) begin
        active_ranges[n] = '0;
        staged_ranges[n] = '0;
      end
    endtask

    // Standard configuration used by most runs
    task automatic configure_standard();
      // key 1 reads and writes, three resends; key 2 one resend; key 3 read only
      load_key(1, make_key(1), 28'h1F);
      load_key(2, make_key(2), 28'h0F);
      load_key(3, make_key(3), 28'h03);
      stage_range(0, 40'h0000_1000, 40'h0000_1FFF, 6'd1, 1'b1);
      stage_range(1, 40'h0000_2000, 40'h0000_2FFF, 6'd2, 1'b1);
      stage_range(2, 40'h0000_3000, 40'h0000_3FFF, 6'd3, 1'b1);
      commit_ranges();
    endtask

    // Wait until every open request is answered and the models are empty
    task automatic drain(int limit_cycles);
      int waited = 0;
      bit busy;
      for (int s = 0; s < SLICES; s++)
        generator_on[s] = 1'b0;
      do begin
        busy = 1'b0;
        for (int s = 0; s < SLICES; s++)
          if (open_count[s] > 0 || new_queue[s].size() > 0 || resend_queue[s].size() > 0 || offer[s] != null ||
              write_queue[s].size() > 0 || fabric_order[s].size() > 0 || fabric_return[s].size() > 0)
            busy = 1'b1;
        if (busy)
          @(posedge guard_clk);
        waited++;
      end while (busy && waited < limit_cycles);
      if (busy) begin
        int shown = 0;
        foreach (open_table[key]) begin
          Request r = open_table[key];
          if (shown < 6)
            fail($sformatf("drain: slice %0d tag %0h line %0h opcode %0d never answered (sends %0d, retries %0d, departed %0d)",
                           r.slice, r.tag, r.line, r.opcode, r.sends, r.retries, r.departed));
          shown++;
        end
        if (shown == 0)
          fail("drain: models did not empty");
      end
      // the fabric must take every write beat of a departed write
      for (int s = 0; s < SLICES; s++)
        if (fabric_write_wait[s].size() > 0)
          fail($sformatf("drain: slice %0d fabric write without its beats", s));
    endtask

    // Wait until a request is closed or has the given number of retries
    task automatic wait_closed(Request r, int limit_cycles);
      int waited = 0;
      while (!r.closed && waited < limit_cycles) begin
        @(posedge guard_clk);
        waited++;
      end
      if (!r.closed)
        fail($sformatf("slice %0d tag %0h line %0h: no final response in %0d cycles", r.slice, r.tag, r.line, limit_cycles));
    endtask

    task automatic wait_retries(Request r, int count, int limit_cycles);
      int waited = 0;
      while (r.retries < count && !r.closed && waited < limit_cycles) begin
        @(posedge guard_clk);
        waited++;
      end
      if (r.retries < count)
        fail($sformatf("slice %0d tag %0h line %0h: expected retry %0d, saw %0d retries (closed %0d)",
                       r.slice, r.tag, r.line, count, r.retries, r.closed));
    endtask

    task automatic wait_taken(Request r, int sends, int limit_cycles);
      int waited = 0;
      while (r.accepted_sends < sends && waited < limit_cycles) begin
        @(posedge guard_clk);
        waited++;
      end
      if (r.accepted_sends < sends)
        fail($sformatf("slice %0d tag %0h: send %0d not taken", r.slice, r.tag, sends));
    endtask

    // Read the whole error log and compare it with the expected records
    task automatic check_error_log(int expected_lost = 0);
      logic [31:0] status;
      logic [31:0] low;
      logic [31:0] high;
      logic [31:0] slice_word;
      int expected_total = 0;
      int held;
      for (int s = 0; s < SLICES; s++)
        expected_total += expected_errors[s].size();
      ahb_read(REG_LOG_STATUS, status);
      held = int'(status[5:0]);
      $display("error log: %0d entries held, %0d lost, %0d expected", held, status[31:16], expected_total);
      if (held != expected_total || int'(status[31:16]) != expected_lost)
        fail($sformatf("error log holds %0d entries and lost %0d, expected %0d and %0d lost",
                       held, status[31:16], expected_total, expected_lost));
      for (int n = 0; n < held; n++) begin
        logic [63:0] entry;
        int s;
        bit found = 1'b0;
        ahb_read(REG_LOG_LOW, low);
        ahb_read(REG_LOG_HIGH, high);
        ahb_read(REG_LOG_SLICE, slice_word);
        ahb_write(REG_LOG_POP, 32'h1);
        entry = {high, low};
        s = int'(slice_word[2:0]);
        note_log_record(s, entry);
        foreach (expected_errors[s][i])
          if (!found && expected_errors[s][i] == entry) begin
            expected_errors[s].delete(i);
            found = 1'b1;
          end
        if (!found)
          fail($sformatf("error log entry %0h from slice %0d (code %0d) not expected", entry, s, entry[49:46]));
      end
      for (int s = 0; s < SLICES; s++)
        foreach (expected_errors[s][i])
          fail($sformatf("error record %0h (code %0d) of slice %0d missing from the log", expected_errors[s][i],
                         expected_errors[s][i][49:46], s));
      for (int s = 0; s < SLICES; s++)
        expected_errors[s].delete();
      ahb_expect(REG_LOG_STATUS, 32'h0, 32'h0000_003F);
    endtask

    // Read the whole log after error queues have dropped records. Each record must be an expected one, and the
    // code 15 counts of a slice must add up to its expected records that are missing. The callers send the
    // requests of each code in rising line order, and neither a queue nor a stage may reorder records, so the
    // lines of one code and slice must not fall.
    task automatic check_error_log_drops(int expected_lost = 0);
      logic [31:0] status;
      logic [31:0] low;
      logic [31:0] high;
      logic [31:0] slice_word;
      int dropped [SLICES];
      logic [39:0] last_line [SLICES][16];
      bit seen [SLICES][16];
      int held;
      ahb_read(REG_LOG_STATUS, status);
      held = int'(status[5:0]);
      $display("error log: %0d entries held, %0d lost, queues may drop", held, status[31:16]);
      if (int'(status[31:16]) != expected_lost)
        fail($sformatf("error log lost %0d records, expected %0d", status[31:16], expected_lost));
      for (int s = 0; s < SLICES; s++) begin
        dropped[s] = 0;
        last_count_index[s] = -1;
        for (int code = 0; code < 16; code++)
          seen[s][code] = 1'b0;
      end
      for (int n = 0; n < held; n++) begin
        logic [63:0] entry;
        int s;
        bit found = 1'b0;
        ahb_read(REG_LOG_LOW, low);
        ahb_read(REG_LOG_HIGH, high);
        ahb_read(REG_LOG_SLICE, slice_word);
        ahb_write(REG_LOG_POP, 32'h1);
        entry = {high, low};
        s = int'(slice_word[2:0]);
        note_log_record(s, entry);
        if (entry[49:46] == 4'd15) begin
          dropped[s] += int'(entry[15:0]);
          continue;
        end

        // check the order within one code
        if (seen[s][entry[49:46]] && entry[39:0] < last_line[s][entry[49:46]])
          fail($sformatf("error log entry %0h from slice %0d (code %0d) came after line %0h of the same code",
                         entry, s, entry[49:46], last_line[s][entry[49:46]]));
        seen[s][entry[49:46]] = 1'b1;
        last_line[s][entry[49:46]] = entry[39:0];

        foreach (expected_errors[s][i])
          if (!found && expected_errors[s][i] == entry) begin
            expected_errors[s].delete(i);
            found = 1'b1;
          end
        if (!found)
          fail($sformatf("error log entry %0h from slice %0d (code %0d) not expected", entry, s, entry[49:46]));
      end
      for (int s = 0; s < SLICES; s++) begin
        drop_counts[s] = dropped[s];
        if (dropped[s] > 0)
          $display("error log: slice %0d dropped %0d records", s, dropped[s]);
        if (expected_errors[s].size() != dropped[s])
          fail($sformatf("slice %0d: %0d expected error records missing from the log, its code 15 records count %0d",
                         s, expected_errors[s].size(), dropped[s]));
        expected_errors[s].delete();
      end
      ahb_expect(REG_LOG_STATUS, 32'h0, 32'h0000_003F);
    endtask

    // Check the cipher against the known answers in tests/cases
    task automatic check_cipher();
      logic [255:0] kat [8];
      logic [255:0] macs [160];
      int checked = 0;
      for (int i = 0; i < 8; i++)
        kat[i] = 'x;
      $readmemh("tests/cases/threefish_kat.hex", kat);
      for (int n = 0; n < 2; n++) begin
        if (^kat[4*n+3] === 1'bx) begin
          fail("tests/cases/threefish_kat.hex missing or short");
          break;
        end
        if (threefish256(kat[4*n], kat[4*n+1][127:0], kat[4*n+2]) != kat[4*n+3])
          fail($sformatf("bench Threefish-256 differs from known answer %0d", n));
        checked++;
      end
      for (int i = 0; i < 160; i++)
        macs[i] = 'x;
      $readmemh("tests/cases/line_mac.hex", macs);
      for (int n = 0; n < 32; n++) begin
        if (^macs[5*n+4] === 1'bx) begin
          fail("tests/cases/line_mac.hex missing or short");
          break;
        end
        if (line_mac(macs[5*n], macs[5*n+1][39:0], {macs[5*n+3], macs[5*n+2]}) != macs[5*n+4][63:0])
          fail($sformatf("bench line MAC differs from record %0d", n));
        checked++;
      end
      $display("cipher: %0d known answers checked", checked);
    endtask

    // Start random traffic on every slice
    task automatic start_random(int per_slice, int errors);
      generate_limit = per_slice;
      error_budget = errors;
      for (int s = 0; s < SLICES; s++) begin
        generated[s] = 0;
        generator_on[s] = 1'b1;
      end
    endtask

    // Stage a key without loading it
    task automatic stage_key(input int id, input logic [255:0] key, input logic [27:0] attr);
      for (int i = 0; i < 8; i++)
        ahb_write(REG_KEY_WORD + 12'(4 * i), key[32*i +: 32]);
      ahb_write(REG_KEY_ATTR, {4'h0, attr});
      ahb_write(REG_KEY_ID, 32'(id));
    endtask

    task automatic command_key_load(input int id, input logic [255:0] key, input logic [27:0] attr);
      ahb_write(REG_COMMAND, 32'h2);
      key_attr[id] = attr;
      key_value[id] = key;
    endtask

    // Drop the bench's guard-side drives at a reset assertion
    function automatic void drop_guard_drives();
      if (!link_direct) begin
        link_req_valid <= '0;
        link_wr_valid <= '0;
        link_rsp_ready <= '0;
      end
      fabric_req_ready <= '0;
      fabric_wr_ready <= '0;
      fabric_rsp_valid <= '0;
    endfunction

    function automatic void clear_log_counts();
      for (int s = 0; s < SLICES; s++) begin
        log_records[s] = 0;
        count_entries[s] = '0;
        last_count_index[s] = -1;
        drop_counts[s] = 0;
      end
    endfunction

    // Count one log record of a slice and note the queue entry of a code 15 record
    function automatic void note_log_record(int s, logic [63:0] entry);
      if (entry[49:46] == 4'd15) begin
        count_entries[s][log_records[s] % ERROR_QUEUE_DEPTH] = 1'b1;
        if (last_count_index[s] < 0)
          last_count_index[s] = log_records[s];
      end
      log_records[s]++;
    endfunction

    function automatic void clear_range_shadow();
      for (int n = 0; n < 16; n++) begin
        active_ranges[n] = '0;
        staged_ranges[n] = '0;
      end
    endfunction

    // Hold the guard reset for a time from now
    task automatic pulse_guard_reset(real length_ns);
      guard_flush = 1'b1;
      guard_rst_n = 1'b0;
      guard_reset_time = $realtime;
      drop_guard_drives();
      clear_range_shadow();
      clear_log_counts();
      #(length_ns);
      guard_rst_n = 1'b1;
      guard_release_time = $realtime;
      guard_flush = 1'b0;
    endtask

    task automatic pulse_fabric_reset(real length_ns);
      fabric_rst_n = 1'b0;
      ahb_hsel <= 1'b0;
      ahb_htrans <= 2'b00;
      #(length_ns);
      fabric_rst_n = 1'b1;
    endtask

    // Form the link request and write drives of a directed step at one guard edge
    // Keep the drives for three edges after guard_rst_n falls, because a slice works normally until its
    // synchronized reset arrives, and drop them at the fourth, where no slice may take them. The monitor
    // applies the drives, because a port written from a class method reaches the design's logic only at
    // the next edge in this simulator.
    function automatic void direct_edge();
      if (!guard_rst_n && direct_was_high)
        direct_fall_edge = cycle;
      if (guard_rst_n && !direct_was_high)
        direct_release_edge = cycle;
      direct_was_high = guard_rst_n;
      for (int s = 0; s < SLICES; s++) begin
        if (link_req_valid[s] && link_req_ready[s]) begin
          direct_request_edges[s].push_back(cycle);
          direct_req_valid[s] = 1'b0;
          direct_wr_valid[s] = 1'b1;
          direct_wr_data[256*s +: 256] = {8{32'h5EED_0000 | 32'(s)}};
          direct_wr_mac[64*s +: 64] = '0;
          direct_wr_last[s] = 1'b0;
          direct_second[s] = 1'b0;
        end
        if (link_wr_valid[s] && link_wr_ready[s]) begin
          direct_beat_edges[s].push_back(cycle);
          if (!direct_second[s]) begin
            direct_wr_data[256*s +: 256] = ~{8{32'h5EED_0000 | 32'(s)}};
            direct_wr_mac[64*s +: 64] = 64'h5EED_0000_0000_0000 | 64'(s);
            direct_wr_last[s] = 1'b1;
            direct_second[s] = 1'b1;
          end else begin
            direct_wr_valid[s] = 1'b0;
          end
        end
      end
      if (!guard_rst_n && cycle - direct_fall_edge == longint'(GUARD_READY_EDGE - 1)) begin
        direct_req_valid = '0;
        direct_wr_valid = '0;
      end
      if (direct_offer) begin
        direct_req_valid = '1;
        direct_offer = 1'b0;
      end
    endfunction

    // Check the edges at which every slice took the directed write and its beats
    // Edges are counted from the edge named by base, which is edge 1, and the edges before it are 0, -1 and
    // so on. No beat may be taken after the edge last, and no request at all when taken is low.
    function automatic void check_write_edges(string step, string base_name, longint base, bit taken,
                                              int request_edge, int last);
      longint expected [$];
      string seen;
      for (int s = 0; s < SLICES; s++) begin
        expected.delete();
        if (taken)
          for (int b = 0; b < 2; b++)
            if (request_edge + WRITE_BEAT_EDGE + b <= last)
              expected.push_back(base + longint'(request_edge + WRITE_BEAT_EDGE + b - 1));
        if (taken && (direct_request_edges[s].size() != 1 ||
                      direct_request_edges[s][0] != base + longint'(request_edge - 1)))
          fail($sformatf("%s: slice %0d took the write request %0s, expected edge %0d after %s", step, s,
                         direct_request_edges[s].size() == 0 ? "never" :
                         $sformatf("at edge %0d", direct_request_edges[s][0] - base + 1), request_edge, base_name));
        else if (!taken && direct_request_edges[s].size() != 0)
          fail($sformatf("%s: slice %0d took the write request at edge %0d after %s, expected none", step, s,
                         direct_request_edges[s][0] - base + 1, base_name));
        if (direct_beat_edges[s] != expected) begin
          seen = "";
          foreach (direct_beat_edges[s][n])
            seen = {seen, $sformatf(" %0d", direct_beat_edges[s][n] - base + 1)};
          fail($sformatf("%s: slice %0d took %0d write beats (edges%s after %s), expected %0d%s", step, s,
                         direct_beat_edges[s].size(), seen, base_name, expected.size(),
                         expected.size() == 0 ? "" : $sformatf(" from edge %0d", expected[0] - base + 1)));
        end
      end
    endfunction

    function automatic void clear_direct_edges();
      for (int s = 0; s < SLICES; s++) begin
        direct_request_edges[s].delete();
        direct_beat_edges[s].delete();
      end
    endfunction

    // Wait until a request has left for the fabric
    task automatic wait_departed(Request r, int limit_cycles);
      int waited = 0;
      while (!r.departed && waited < limit_cycles) begin
        @(posedge guard_clk);
        waited++;
      end
      if (!r.departed)
        fail($sformatf("slice %0d tag %0h line %0h: did not leave for the fabric", r.slice, r.tag, r.line));
    endtask

    // Sustained workload and throughput
    task automatic run_workload();
      real worst = 0.0;
      int taken = 0;
      bit measured_all = 1'b1;
      check_cipher();
      load_key(1, make_key(1), 28'h1F);
      stage_range(0, 40'h0, 40'hFF_FFFF_FFFF, 6'd1, 1'b1);
      commit_ranges();
      for (int s = 0; s < SLICES; s++)
        done_cycles[s].delete();
      generator_mode = 1;
      workload_failures = 1'b1;
      start_random(1000000, 0);
      guard_cycles(1700);
      for (int s = 0; s < SLICES; s++)
        generator_on[s] = 1'b0;
      for (int s = 0; s < SLICES; s++) begin
        int count = done_cycles[s].size();
        int first;
        real average;
        taken += generated[s];
        if (count < 8) begin
          fail($sformatf("workload: slice %0d finished only %0d writes, no rate measured", s, count));
          measured_all = 1'b0;
          continue;
        end
        first = count / 4;
        average = real'(done_cycles[s][count-1] - done_cycles[s][first]) / real'(count - 1 - first);
        $display("workload: slice %0d, %0d writes done, %0.2f cycles a line after the first %0d", s, count,
                 average, first);
        if (average > worst)
          worst = average;
      end
      $display("workload: %0d requests taken in 1700 cycles on 8 slices", taken);
      // print no figure when a slice gave no rate, so that the goal cannot pass on a partial result
      if (measured_all)
        $display("FIGURE line_check_cycles %0.2f", worst);

      // drain with slice 0's responses stalled, so that MAC failure notices and write-outs wait together
      $display("workload: draining with MAC failures and stalled responses on slice 0");
      stall_slice = 0;
      stall_period = 150;
      stall_open = 3;
      fabric_ready_pct = 60;
      drain(9000);
      stall_slice = -1;
      fabric_ready_pct = 100;
    endtask

    // Uncontended latency and request interval
    task automatic run_latency();
      Request burst [$];
      Request r;
      longint request_max = 0;
      longint response_max;
      real interval;
      configure_standard();
      fabric_latency_min = 1;
      fabric_latency_max = 1;
      response_latency_max = -1;
      for (int n = 0; n < 16; n++) begin
        r = make_read(n % SLICES, 40'h0000_1000 + 40'(3 * n), 6'd1);
        send(r);
        wait_closed(r, 300);
        if (r.fabric_valid_cycle < 0)
          fail($sformatf("latency: read %0d never showed on fabric_req", n));
        else if (r.fabric_valid_cycle - r.accept_cycle > request_max)
          request_max = r.fabric_valid_cycle - r.accept_cycle;
        guard_cycles(4);
      end
      response_max = response_latency_max;
      $display("FIGURE read_request_latency_cycles %0d", request_max);
      $display("FIGURE read_response_latency_cycles %0d", response_max);
      if (request_max > 5)
        fail($sformatf("read request latency %0d cycles, the interface allows 5", request_max));
      if (response_max > 4 || response_max < 0)
        fail($sformatf("read response latency %0d cycles, the interface allows 4", response_max));

      // burst of 32 reads into an idle slice
      for (int n = 0; n < 32; n++) begin
        r = make_read(2, 40'h0000_1100 + 40'(n), 6'd1);
        burst.push_back(r);
        send(r);
      end
      foreach (burst[i])
        wait_closed(burst[i], 800);
      interval = real'(burst[31].accept_cycle - burst[0].accept_cycle) / 31.0;
      $display("FIGURE request_interval_cycles %0.2f", interval);
      if (interval > 1.0)
        fail($sformatf("request interval %0.2f cycles over a burst of 32 reads, the interface allows 1", interval));
      drain(1000);

      // writes under sustained load, from a fresh reset
      reset_all();
      run_write_wait();
    endtask

    // Print each slice's answered writes and the wait of its oldest open write
    function automatic void report_write_wait(string phase);
      string answered = "";
      string oldest = "";
      for (int s = 0; s < SLICES; s++) begin
        longint waited = 0;
        foreach (wait_beats[s][i])
          if (!wait_beats[s][i].closed) begin
            waited = cycle - wait_beats[s][i].last_beat_cycle;
            break;
          end
        answered = {answered, $sformatf(" %0d", wait_answered[s])};
        oldest = {oldest, $sformatf(" %0d", waited)};
      end
      $display("write_wait: %s, writes answered by slice%s, oldest open write waiting%s cycles", phase, answered, oldest);
    endfunction

    // Sustained writes with every write answered within its bound
    task automatic run_write_wait();
      string labels [4];
      int spent = 0;
      bit busy;
      labels[WAIT_WRITES] = "writes, fabric ready";
      labels[WAIT_SLOW_OUT] = "writes, fabric_wr_ready one cycle in 20";
      labels[WAIT_SLOWER_OUT] = "writes, fabric_wr_ready one cycle in 35";
      labels[WAIT_MIXED] = "80% reads, fabric_req_ready half the time";
      check_cipher();
      load_key(1, make_key(1), 28'h07);
      stage_range(0, 40'h0, 40'hFF_FFFF_FFFF, 6'd1, 1'b1);
      commit_ranges();

      // set each slice's case
      // A line is checked every 72 cycles, so with fabric_wr_ready one cycle in 20 writes still leave faster
      // than they are checked. Slices 2 and 6 take one in 35 (about 90 cycles a write), so that checked writes
      // queue for the write-out, and the load lasts long enough for a write passed over there to see more
      // than 126 others answered.
      request_idle_pct = 0;
      write_idle_pct = 0;
      response_ready_pct = 100;
      fabric_ready_pct = 100;
      fabric_latency_min = 2;
      fabric_latency_max = 2;
      for (int s = 0; s < SLICES; s++) begin
        wait_case[s] = s % 4;
        fabric_req_pct[s] = (wait_case[s] == WAIT_MIXED) ? 50 : -1;
        fabric_wr_one_in[s] = (wait_case[s] == WAIT_SLOW_OUT) ? 20 : (wait_case[s] == WAIT_SLOWER_OUT) ? 35 : 0;
        wait_beats[s].delete();
        wait_answered[s] = 0;
        wait_over_time[s] = 0;
        wait_over_order[s] = 0;
        wait_most[s] = 0;
        pass_most[s] = 0;
        $display("write_wait: slice %0d: %s", s, labels[wait_case[s]]);
      end

      // offer a request whenever fewer than 64 are open
      wait_watch = 1'b1;
      generator_mode = 2;
      start_random(1000000, 0);
      for (int step = 1; step <= WRITE_WAIT_CYCLES / 1000; step++) begin
        guard_cycles(1000);
        report_write_wait($sformatf("%0d cycles of load", 1000 * step));
      end

      // stop offering and let every slice empty
      for (int s = 0; s < SLICES; s++)
        generator_on[s] = 1'b0;
      do begin
        guard_cycles(1000);
        spent += 1000;
        busy = 1'b0;
        for (int s = 0; s < SLICES; s++)
          if (open_count[s] > 0 || new_queue[s].size() > 0)
            busy = 1'b1;
        report_write_wait($sformatf("%0d cycles of drain", spent));
      end while (busy && spent < WRITE_WAIT_DRAIN);
      drain(1000);
      wait_watch = 1'b0;

      // summarize each slice
      for (int s = 0; s < SLICES; s++) begin
        $display("write_wait: slice %0d (%s): %0d writes answered, longest wait %0d cycles, most other writes answered during a wait %0d",
                 s, labels[wait_case[s]], wait_answered[s], wait_most[s], pass_most[s]);
        if (wait_over_time[s] > 3)
          fail($sformatf("write_wait: slice %0d: %0d writes waited more than %0d cycles", s, wait_over_time[s], WRITE_WAIT_BOUND));
        if (wait_over_order[s] > 3)
          fail($sformatf("write_wait: slice %0d: %0d writes waited while more than %0d other writes were answered",
                         s, wait_over_order[s], WRITE_PASS_BOUND));
      end
      $display("write_wait: time bound %0d cycles on slices 0 and 4, order bound %0d writes on every slice",
               WRITE_WAIT_BOUND, WRITE_PASS_BOUND);

      // put back the fabric's defaults
      for (int s = 0; s < SLICES; s++) begin
        fabric_req_pct[s] = -1;
        fabric_wr_one_in[s] = 0;
      end
      generator_mode = 0;
      check_error_log();
    endtask

    // Ownership failures and the error log

    function automatic void ownership_case(logic [39:0] line, logic [5:0] key, logic [3:0] opcode, int intended);
      Request r = make_request(case_slice, line, key, opcode);
      if (r.outcome != intended)
        fail($sformatf("bench: case line %0h key %0d opcode %0d classed %0d, meant %0d", line, key, opcode,
                       r.outcome, intended));
      r.outcome = intended;
      send(r);
      case_slice = (case_slice + 1) % SLICES;
    endfunction

    // Resends dropped by a range commit and writes with good MACs wait to leave together behind a write whose
    // request the fabric holds, on every slice. Each must still get its own outcome once the fabric takes requests.
    task automatic drops_beside_passed();
      Request dropped [$];
      Request passed [$];
      Request r;
      $display("ownership: dropped resends and passed writes leaving together on every slice");
      for (int s = 0; s < SLICES; s++) begin
        fabric_req_budget[s] = 0;
        for (int n = 0; n < 2; n++) begin
          r = make_write(s, 40'h110 + 40'(8 * s + n), 6'd1, 1);
          r.manual_resend = 1'b1;
          dropped.push_back(r);
          send(r);
        end
        for (int n = 0; n < 4; n++) begin
          r = make_write(s, 40'hAB_0000_0040 + 40'(8 * s + n), 6'd1);
          passed.push_back(r);
          send(r);
        end
      end
      foreach (dropped[i])
        wait_retries(dropped[i], 1, 1500);

      // revoke range 0, so that the resends fail the ownership check
      stage_range(0, 40'h100, 40'h1FF, 6'd1, 1'b0);
      commit_ranges(1'b0);
      foreach (dropped[i]) begin
        dropped[i].outcome = OUT_DROP;
        resend(dropped[i]);
      end
      foreach (dropped[i])
        wait_taken(dropped[i], 2, 300);
      guard_cycles(300);
      foreach (passed[i])
        if (passed[i].closed)
          fail($sformatf("ownership: slice %0d write tag %0h answered while the fabric took no request",
                         passed[i].slice, passed[i].tag));
      for (int s = 0; s < SLICES; s++)
        fabric_req_budget[s] = -1;
      foreach (dropped[i])
        wait_closed(dropped[i], 1500);
      foreach (passed[i])
        wait_closed(passed[i], 1500);
      wait_not_busy();
      active_ranges = staged_ranges;
      drain(2000);
      guard_cycles(100);
      check_error_log();
    endtask

    task automatic run_ownership();
      load_key(1, make_key(1), 28'h1F);
      load_key(4, make_key(4), 28'h407);
      load_key(5, make_key(5), 28'h06);
      load_key(6, make_key(6), 28'h03);
      load_key(7, make_key(7), 28'h05);
      load_key(8, make_key(8), 28'h07);
      stage_range(0, 40'h100, 40'h1FF, 6'd1, 1'b1);
      stage_range(1, 40'h200, 40'h2FF, 6'd8, 1'b1);
      stage_range(2, 40'h300, 40'h3FF, 6'd6, 1'b1);
      stage_range(3, 40'h400, 40'h4FF, 6'd7, 1'b1);
      stage_range(4, 40'h500, 40'h5FF, 6'd4, 1'b1);
      stage_range(5, 40'h600, 40'h6FF, 6'd5, 1'b1);
      stage_range(6, 40'h700, 40'h7FF, 6'd1, 1'b0);
      stage_range(7, 40'h1C0, 40'h27F, 6'd8, 1'b1);
      stage_range(8, 40'hAB_0000_0000, 40'hAB_0000_00FF, 6'd1, 1'b1);
      commit_ranges();

      // bounds of one range
      ownership_case(40'h100, 6'd1, 4'h1, OUT_FABRIC_READ);
      ownership_case(40'h1FF, 6'd1, 4'h1, OUT_FABRIC_READ);
      ownership_case(40'h0FF, 6'd1, 4'h1, OUT_LOCAL_READ);
      ownership_case(40'h200, 6'd1, 4'h1, OUT_LOCAL_READ);
      ownership_case(40'h150, 6'd1, 4'h2, OUT_WRITE);
      ownership_case(40'h250, 6'd1, 4'h2, OUT_DROP);

      // overlapping ranges
      ownership_case(40'h1D0, 6'd8, 4'h1, OUT_FABRIC_READ);
      ownership_case(40'h1D1, 6'd8, 4'h2, OUT_WRITE);
      ownership_case(40'h1D2, 6'd1, 4'h1, OUT_FABRIC_READ);

      // attributes
      ownership_case(40'h310, 6'd6, 4'h1, OUT_FABRIC_READ);
      ownership_case(40'h320, 6'd6, 4'h2, OUT_DROP);
      ownership_case(40'h410, 6'd7, 4'h1, OUT_LOCAL_READ);
      ownership_case(40'h420, 6'd7, 4'h2, OUT_WRITE);
      ownership_case(40'h510, 6'd4, 4'h1, OUT_LOCAL_READ);
      ownership_case(40'h520, 6'd4, 4'h2, OUT_DROP);
      ownership_case(40'h610, 6'd5, 4'h1, OUT_LOCAL_READ);
      ownership_case(40'h620, 6'd5, 4'h2, OUT_DROP);

      // invalid range and upper address bits
      ownership_case(40'h710, 6'd1, 4'h1, OUT_LOCAL_READ);
      ownership_case(40'hAB_0000_0010, 6'd1, 4'h1, OUT_FABRIC_READ);
      ownership_case(40'hAB_0000_0100, 6'd1, 4'h1, OUT_LOCAL_READ);
      ownership_case(40'hAC_0000_0010, 6'd1, 4'h1, OUT_LOCAL_READ);
      ownership_case(40'hAB_0000_0020, 6'd8, 4'h1, OUT_LOCAL_READ);
      ownership_case(40'h9000, 6'd1, 4'h1, OUT_LOCAL_READ);

      // illegal opcodes
      ownership_case(40'h160, 6'd1, 4'h0, OUT_ILLEGAL);
      ownership_case(40'h161, 6'd1, 4'h3, OUT_ILLEGAL);
      ownership_case(40'h162, 6'd1, 4'hF, OUT_ILLEGAL);
      drain(2000);
      check_error_log();
      drops_beside_passed();

      // every range entry with its bounds set to a pattern and then to its complement
      load_key(21, make_key(21), 28'h07);
      load_key(42, make_key(42), 28'h07);
      for (int phase = 0; phase < 2; phase++) begin
        $display("ownership: all 16 entries, bound pattern %0d", phase);
        for (int n = 0; n < 16; n++) begin
          logic [39:0] pattern = 40'((64'(n + 1) * 64'h9E37_79B9_7F4A_7C15) >> 20);
          if (phase == 1)
            pattern = ~pattern;
          stage_range(n, {pattern[39:4], 4'h0}, {pattern[39:4], 4'hF}, phase == 0 ? 6'd21 : 6'd42, 1'b1);
        end
        commit_ranges();

        // check the log after every eight entries, which give 24 records, to keep it from filling
        for (int n = 0; n < 16; n++) begin
          logic [39:0] base = staged_ranges[n].base;
          logic [5:0] owner = staged_ranges[n].owner;
          send(make_read(n % SLICES, base, owner));
          send(make_read(n % SLICES, base + 40'hF, owner));
          send(make_read(n % SLICES, base - 40'h1, owner));
          send(make_read(n % SLICES, base + 40'h10, owner));
          send(make_read(n % SLICES, base + 40'h7, owner == 6'd21 ? 6'd42 : 6'd21));
          if (n % 8 == 7) begin
            drain(2000);
            guard_cycles(200);
            check_error_log();
          end
        end
      end

      // local reads waiting on stalled responses, one slice at a time
      $display("ownership: local reads behind stalled responses on every slice");
      stall_period = 400;
      stall_open = 0;
      for (int s = 0; s < SLICES; s++) begin
        logic [39:0] base = staged_ranges[s].base;
        logic [5:0] owner = staged_ranges[s].owner;
        stall_slice = s;
        send(make_read(s, base - 40'h1, owner));
        send(make_read(s, base, owner));
        send(make_read(s, base + 40'h10, owner));
        send(make_read(s, base + 40'h1, owner));
        guard_cycles(40);
        stall_slice = -1;
        guard_cycles(20);
      end
      drain(2000);
      guard_cycles(200);
      check_error_log();
    endtask

    // MAC failures, the retry limit and R1
    task automatic run_mac_failure();
      Request writes [$];
      Request reads [$];
      Request blocker;
      Request r;
      int retried = 0;
      int expected_retries [4] = '{3, 0, 2, 1};
      bit expected_poison [4] = '{1'b1, 1'b1, 1'b0, 1'b1};
      check_cipher();
      load_key(1, make_key(1), 28'h1F);
      load_key(2, make_key(2), 28'h0F);
      load_key(9, make_key(9), 28'h07);
      load_key(10, make_key(10), 28'h17);
      load_key(11, carry_key(0), 28'h1F);
      load_key(12, carry_key(1), 28'h1F);
      stage_range(0, 40'h1000, 40'h1FFF, 6'd1, 1'b1);
      stage_range(1, 40'h2000, 40'h2FFF, 6'd2, 1'b1);
      stage_range(2, 40'h4000, 40'h4FFF, 6'd9, 1'b1);
      stage_range(3, 40'h5000, 40'h5FFF, 6'd10, 1'b1);
      stage_range(4, 40'h6000, 40'h6FFF, 6'd11, 1'b1);
      stage_range(5, 40'h7000, 40'h7FFF, 6'd12, 1'b1);
      stage_range(6, 40'h0, 40'hFF, 6'd11, 1'b1);
      stage_range(7, 40'h0, 40'hFF, 6'd12, 1'b1);
      commit_ranges();

      // retry limits 3, 0, 2 and 1
      writes.push_back(make_write(0, 40'h1010, 6'd1, 4));
      writes.push_back(make_write(1, 40'h4010, 6'd9, 1));
      writes.push_back(make_write(2, 40'h5010, 6'd10, 2));
      writes.push_back(make_write(3, 40'h2010, 6'd2, 2));
      writes[2].corrupt_data = 1'b1;
      writes[3].corrupt_data = 1'b1;
      foreach (writes[i])
        send(writes[i]);
      foreach (writes[i]) begin
        wait_closed(writes[i], 2500);
        if (writes[i].retries != expected_retries[i] || writes[i].final_poison != expected_poison[i])
          fail($sformatf("mac_failure: write %0d saw %0d retries and poison %0d, expected %0d and %0d", i,
                         writes[i].retries, writes[i].final_poison, expected_retries[i], expected_poison[i]));
      end

      // read the lines back
      foreach (writes[i]) begin
        r = make_read(writes[i].slice, writes[i].line, writes[i].key);
        r.check_data = 1'b1;
        r.expect_data = writes[i].sent_data;
        send(r);
        wait_closed(r, 400);
        if (r.final_poison != expected_poison[i])
          fail($sformatf("mac_failure: line %0h read back with poison %0d", writes[i].line, r.final_poison));
      end

      // R1: tracker full of reads behind a failed line
      blocker = make_write(4, 40'h1100, 6'd1, 1);
      blocker.manual_resend = 1'b1;
      send(blocker);
      wait_retries(blocker, 1, 1500);
      for (int n = 0; n < 20; n++) begin
        r = make_read(4, 40'h1100, 6'd1);
        r.allow_order_retry = 1'b1;
        r.check_data = 1'b1;
        r.expect_data = blocker.data;
        reads.push_back(r);
        send(r);
      end
      guard_cycles(150);
      foreach (reads[i]) begin
        if (reads[i].retries > 0)
          retried++;
        if (reads[i].closed || reads[i].departed)
          fail($sformatf("mac_failure: read %0d left before the failed line was resent", i));
      end
      $display("mac_failure: %0d of 20 reads retried while the tracker was full", retried);
      if (retried < 4)
        fail($sformatf("mac_failure: only %0d reads retried with 20 behind a failed line", retried));
      resend(blocker);
      wait_closed(blocker, 1500);
      if (blocker.final_poison || blocker.retries != 1)
        fail("mac_failure: resend into the waiting slot did not pass");
      foreach (reads[i])
        wait_closed(reads[i], 1500);

      // subkey sums that carry into the top bits, with good and bad MACs
      $display("mac_failure: keys whose subkey sums carry into bit 63");
      writes.delete();
      for (int s = 0; s < SLICES; s++)
        for (int n = 0; n < 8; n++) begin
          logic [39:0] carry_lines [4] = '{40'h6FFF, 40'h6001, 40'h7ABD, 40'h7FFE};
          logic [39:0] line = carry_lines[n % 4] ^ 40'(n / 4 * 16);
          r = make_write(s, line, line < 40'h7000 ? 6'd11 : 6'd12, n / 4);
          r.corrupt_data = n == 7;
          writes.push_back(r);
          send(r);
        end
      foreach (writes[i]) begin
        wait_closed(writes[i], 2500);
        if (writes[i].retries != writes[i].bad_sends || writes[i].final_poison)
          fail($sformatf("mac_failure: carry key write %0d on slice %0d saw %0d retries and poison %0d, expected %0d and 0",
                         i % 8, writes[i].slice, writes[i].retries, writes[i].final_poison, writes[i].bad_sends));
      end
      foreach (writes[i])
        send(read_back(writes[i]));

      // lines 1 and 3F carry through every bit of key word 1 plus the line
      writes.delete();
      for (int s = 0; s < SLICES; s++) begin
        writes.push_back(make_write(s, 40'h01, 6'd11));
        writes.push_back(make_write(s, 40'h3F, 6'd12));
      end
      foreach (writes[i])
        send(writes[i]);
      foreach (writes[i])
        wait_closed(writes[i], 1500);
      drain(2000);
      check_error_log();

      // four poisoned writes on every slice, so that each error queue takes code 3 records in every entry
      $display("mac_failure: four writes poisoned at once on every slice");
      for (int s = 0; s < SLICES; s++)
        for (int n = 0; n < 4; n++)
          send(make_write(s, 40'h4100 + 40'(16 * s + n), 6'd9, 1));
      drain(2000);
      check_error_log();

      // hold a write in each of slots 16 to 31 on every slice
      // Slots are taken lowest first, so sixteen writes to new lines fill slots 0 to 15 while the engine checks
      // them, and a second write to each line is then held in the next slot until the first has left.
      $display("mac_failure: sixteen held writes behind sixteen writes on every slice");
      writes.delete();
      for (int round = 0; round < 2; round++)
        for (int n = 0; n < 16; n++)
          for (int s = 0; s < SLICES; s++)
            writes.push_back(make_write(s, 40'h1800 + 40'(16 * s + n), 6'd1));
      foreach (writes[i])
        send(writes[i]);
      foreach (writes[i])
        wait_closed(writes[i], 4000);
      drain(2000);
      check_error_log();
    endtask

    // Key with four of its five schedule words 64'h1FFF_FFFF_FFFF_FFFF (or 3FFF), so that adding a tweak or the
    // subkey number carries from bit 0 up to bit 61
    function automatic logic [255:0] carry_key(int variant);
      logic [63:0] run = (variant == 0) ? 64'h1FFF_FFFF_FFFF_FFFF : 64'h3FFF_FFFF_FFFF_FFFF;
      if (variant == 0)
        return {run, run, run, KEY_PARITY};
      return {KEY_PARITY, run, run, run};
    endfunction

    // Block a line with a failed write and fill the tracker behind it
    task automatic block_line(input int s, input logic [39:0] line, output Request blocker, inout Request held [$]);
      Request r;
      logic [511:0] last_data;
      blocker = make_write(s, line, 6'd1, 1);
      blocker.manual_resend = 1'b1;
      send(blocker);
      wait_retries(blocker, 1, 1500);
      last_data = blocker.data;
      for (int n = 0; n < 16; n++) begin
        if (n % 4 == 2) begin
          r = make_write(s, line, 6'd1);
          last_data = r.data;
        end else begin
          r = make_read(s, line, 6'd1);
          r.check_data = 1'b1;
          r.expect_data = last_data;
        end
        held.push_back(r);
        send(r);
      end
      foreach (held[i])
        wait_taken(held[i], 1, 300);
      guard_cycles(10);
      foreach (held[i])
        if (held[i].closed || held[i].departed)
          fail($sformatf("tracker: held request %0d left before the failed write was resent", i));
    endtask

    task automatic release_line(Request blocker, Request held [$]);
      resend(blocker);
      wait_closed(blocker, 1500);
      foreach (held[i])
        wait_closed(held[i], 2500);
    endtask

    function automatic Request order_write(int s, logic [39:0] line);
      Request r = make_write(s, line, 6'd1);
      r.allow_order_retry = 1'b1;
      r.manual_resend = 1'b1;
      return r;
    endfunction

    task automatic read_expect(int s, logic [39:0] line, logic [511:0] data);
      Request r = make_read(s, line, 6'd1);
      r.check_data = 1'b1;
      r.expect_data = data;
      send(r);
      wait_closed(r, 500);
    endtask

    // Current fabric content of a line, as a read sent now would return it
    function automatic logic [511:0] fabric_line(int s, logic [39:0] line);
      longint key = line_key(s, line);
      return memory_data.exists(key) ? memory_data[key] : initial_line(s, line);
    endfunction

    function automatic Request order_read(int s, logic [39:0] line, logic [511:0] data);
      Request r = make_read(s, line, 6'd1);
      r.allow_order_retry = 1'b1;
      r.check_data = 1'b1;
      r.expect_data = data;
      return r;
    endfunction

    // M1 and P2: reads to one line arrive while the write ahead of them leaves. The fabric request channel is
    // shut until the write waits in its register, and the stream starts a number of cycles after it opens, so
    // that the slot frees under a different read on every slice.
    task automatic stream_across_departure(int s, logic [39:0] line, int lead);
      Request writer;
      Request reads [$];
      Request r;
      fabric_req_budget[s] = 0;
      writer = make_write(s, line, 6'd1);
      send(writer);
      while (writer.fabric_valid_cycle < 0 && !writer.closed)
        @(posedge guard_clk);
      fabric_req_budget[s] = -1;
      guard_cycles(lead);
      for (int n = 0; n < 12; n++) begin
        r = order_read(s, line, writer.data);
        reads.push_back(r);
        send(r);
      end
      wait_closed(writer, 600);
      foreach (reads[i])
        wait_closed(reads[i], 800);
    endtask

    // M2: a read waits at the fabric while a later write to its line passes its MAC and leaves. The write done
    // must come first and the read must return the data from before the write.
    task automatic read_ahead_of_write(int s, logic [39:0] line);
      Request filler;
      Request reader;
      Request writer;
      Request others [$];
      fabric_req_budget[s] = 0;
      fabric_hold[s] = 1'b1;
      filler = make_read(s, line + 40'h1, 6'd1);
      reader = make_read(s, line, 6'd1);
      reader.check_data = 1'b1;
      reader.expect_data = fabric_line(s, line);
      send(filler);
      send(reader);
      wait_taken(reader, 1, 300);
      writer = make_write(s, line, 6'd1);
      send(writer);
      for (int n = 2; n < 4; n++) begin
        others.push_back(make_write(s, line + 40'(n), 6'd1));
        send(others[$]);
      end
      foreach (others[i])
        wait_taken(others[i], 1, 300);

      // fill the egress queue behind the reader, with more reads waiting on the link
      for (int n = 0; n < 8; n++) begin
        others.push_back(make_read(s, line + 40'h100 + 40'(n), 6'd1));
        send(others[$]);
      end

      // let the three MACs finish while the reads wait on fabric_req, so that two slots wait to leave
      guard_cycles(300);
      fabric_req_budget[s] = -1;
      wait_closed(writer, 600);
      if (reader.closed)
        fail($sformatf("M2: slice %0d read of line %0h answered before the fabric returned it", s, line));
      if (!reader.departed || !writer.departed)
        fail($sformatf("M2: slice %0d read or write of line %0h did not leave", s, line));
      fabric_hold[s] = 1'b0;
      wait_closed(reader, 400);
      wait_closed(filler, 400);
      foreach (others[i])
        wait_closed(others[i], 600);
      read_expect(s, line, writer.data);
    endtask

    // P1 and P3: the tracker frees its only releasable entry while the first read of a blocked line is
    // retried. Every later read of the line must be retried until that read is resent, and its resend must
    // be taken even right behind a new request that joins the list.
    task automatic retry_at_release(int s, logic [39:0] held_line, logic [39:0] line, int lead);
      Request blocker;
      Request line_writer;
      Request second_writer;
      Request held [$];
      Request stream [$];
      Request newcomer;
      Request oldest;
      Request r;
      int first = -1;
      fabric_req_budget[s] = 0;

      // fill the tracker: one releasable write and 14 reads behind the blocker, one read behind the line's write
      blocker = make_write(s, held_line, 6'd1);
      line_writer = make_write(s, line, 6'd1);
      second_writer = make_write(s, held_line, 6'd1);
      second_writer.allow_order_retry = 1'b1;
      send(blocker);
      send(line_writer);
      send(second_writer);
      for (int n = 0; n < 14; n++) begin
        r = order_read(s, held_line, second_writer.data);
        held.push_back(r);
        send(r);
      end
      r = order_read(s, line, line_writer.data);
      held.push_back(r);
      send(r);
      foreach (held[i])
        wait_taken(held[i], 1, 300);
      while (blocker.fabric_valid_cycle < 0 && !blocker.closed)
        @(posedge guard_clk);

      // let the blocker alone leave, then stream reads to the blocked line
      fabric_req_budget[s] = 1;
      guard_cycles(lead);
      for (int n = 0; n < 8; n++) begin
        r = order_read(s, line, line_writer.data);
        r.manual_resend = 1'b1;
        stream.push_back(r);
        send(r);
      end
      foreach (stream[i])
        wait_taken(stream[i], 1, 300);
      guard_cycles(30);
      foreach (stream[i])
        if (first < 0 && stream[i].retries > 0)
          first = i;
      if (first < 0) begin
        fail($sformatf("P1: slice %0d, no read of line %0h was retried with the tracker full", s, line));
        first = 0;
      end
      $display("tracker: slice %0d, read %0d of the stream was the first retried", s, first);
      for (int i = first + 1; i < stream.size(); i++)
        if (stream[i].retries == 0)
          fail($sformatf("P1: slice %0d read tag %0h of line %0h was taken behind retried tag %0h before its resend",
                         s, stream[i].tag, line, stream[first].tag));

      // a new read joins the list just ahead of the oldest entry's resend
      oldest = stream[first];
      newcomer = order_read(s, line, line_writer.data);
      newcomer.manual_resend = 1'b1;
      oldest.resend_cycle = cycle + 2;
      resend(oldest);
      send(newcomer);
      wait_taken(oldest, 2, 200);
      guard_cycles(12);

      // the released entry is still free only when the first read of the stream was the one retried
      if (first == 0 && oldest.retries != 1)
        fail($sformatf("P3: slice %0d oldest listed read tag %0h of line %0h retried again behind a new request",
                       s, oldest.tag, line));

      // open the fabric and resend the rest until every read is served
      fabric_req_budget[s] = -1;
      stream.push_back(newcomer);
      foreach (stream[i]) begin
        stream[i].manual_resend = 1'b0;
        if (!stream[i].closed && stream[i].retries >= stream[i].accepted_sends) begin
          stream[i].resend_cycle = cycle + longint'(i);
          resend(stream[i]);
        end
      end
      wait_closed(blocker, 800);
      wait_closed(line_writer, 800);
      wait_closed(second_writer, 800);
      foreach (held[i])
        wait_closed(held[i], 800);
      foreach (stream[i])
        wait_closed(stream[i], 1500);
    endtask

    // Block a line, send 71 reads behind it with the open-request limit lifted and serve them in list order. The
    // last seven find the list full and are logged with code 5, one a cycle, so the slice may drop some of them
    // and count them. Up to three illegal opcodes go first, a different number on each slice. When only the
    // 64th entry is left, the first unlisted read is resent and must be retried and listed. It is then resent
    // with another unlisted read right behind it, which must be taken normally.
    task automatic overflow_retry_list(int s, logic [39:0] line);
      Request blocker;
      Request held [$];
      Request listed [$];
      int total = OVERFLOW_READS;
      for (int n = 0; n < s % 4; n++)
        send(make_request(s, line + 40'h40 + 40'(n), 6'd1, 4'hB));
      block_line(s, line, blocker, held);
      open_limit_off[s] = 1'b1;
      for (int n = 0; n < total; n++) begin
        Request r = make_read(s, line, 6'd1);
        r.allow_order_retry = 1'b1;
        r.manual_resend = 1'b1;
        listed.push_back(r);
        send(r);
      end
      foreach (listed[i])
        wait_retries(listed[i], 1, 600);
      open_limit_off[s] = 1'b0;
      for (int i = 64; i < total; i++)
        expected_errors[s].push_back(error_record(listed[i], 5));
      release_line(blocker, held);
      for (int i = 0; i < 63; i++) begin
        resend(listed[i]);
        wait_closed(listed[i], 400);
      end

      // resend an unlisted read while the last list entry is the line's only one, so it must be listed
      resend(listed[64]);
      wait_retries(listed[64], 2, 400);
      resend(listed[63]);
      wait_closed(listed[63], 400);

      // resend the newly listed read with an unlisted one right behind it
      listed[65].allow_order_retry = 1'b0;
      for (int i = 64; i < total; i++)
        resend(listed[i]);
      for (int i = 64; i < total; i++)
        wait_closed(listed[i], 400);
    endtask

    // Send illegal opcodes one at a time. Callers send fewer than the queue holds, so none can be dropped.
    task automatic spaced_illegal(int s, int count);
      Request r;
      for (int n = 0; n < count; n++) begin
        r = make_request(s, 40'h1580 + 40'(n), 6'd1, 4'hB);
        send(r);
        wait_closed(r, 300);
        guard_cycles(4);
      end
    endtask

    // Error records that the retry-list overflow raises on a slice, the code 4 records first
    function automatic int overflow_records(int s);
      return s % 4 + OVERFLOW_READS - MAX_OPEN;
    endfunction

    // Send one burst on a slice. The dropped writes raise code 2 and two code 6 records each, and the illegal
    // opcodes code 4, so the slice raises 16 records in about as many cycles as its 8 requests take.
    task automatic count_record_burst(int s, inout Request writes [$]);
      Request w;
      for (int n = 0; n < BURST_PAIRS; n++) begin
        w = make_write(s, 40'h5000 + 40'(n), 6'd1);
        w.swapped_last = 1'b1;
        writes.push_back(w);
        send(w);
        send(make_request(s, 40'h15C0 + 40'(n), 6'd1, 4'hB));
      end
    endtask

    // Raise exactly six records on each of four slices while the other four keep the log busy with two each. A
    // slice holds six records, four in its queue and two in its stage, so none may be dropped however late the
    // log takes them, and the 32 records fit the log.
    task automatic six_records_held();
      for (int half = 0; half < 2; half++) begin
        Request writes [$];
        Request w;
        $display("tracker: six records at once on slices %0d to %0d, two on the others", 4 * half, 4 * half + 3);
        for (int s = 0; s < SLICES; s++) begin
          if (s / 4 == half) begin
            w = make_write(s, 40'h5100, 6'd1);
            w.swapped_last = 1'b1;
            writes.push_back(w);
            send(w);
            w = make_write(s, 40'h5101, 6'd1);
            w.early_last = 1'b1;
            writes.push_back(w);
            send(w);
            send(make_request(s, 40'h15E0, 6'd1, 4'hB));
          end else begin
            send(make_request(s, 40'h15E0, 6'd1, 4'hB));
            send(make_request(s, 40'h15E1, 6'd1, 4'hB));
          end
        end
        drain(1000);
        foreach (writes[i]) begin
          expected_errors[writes[i].slice].push_back(error_record(writes[i], 6));
          if (writes[i].swapped_last)
            expected_errors[writes[i].slice].push_back(error_record(writes[i], 6));
        end
        guard_cycles(60);
        check_error_log();
      end
    endtask

    // Move the code 15 record of each slice through all four entries of its error queue. Each burst raises 16
    // records in about ten cycles on each of two slices, while the log takes at most one record a cycle for both
    // and a slice holds at most six, four in its queue and two in its stage. Every burst must therefore drop
    // records on both slices. Each count record stands for at least one dropped record, so a round never sends the log
    // more than the 32 records it raises and the log must lose none. The bench knows from the log how many
    // records a queue has passed, and first sends a few spaced illegal opcodes to bring the count record to an
    // entry that has not carried one yet.
    task automatic move_count_record();
      int burst_stored [SLICES];
      int base [SLICES];
      int shift [SLICES];
      int burst_records = 4 * BURST_PAIRS;
      bit covered;
      if (burst_records * BURST_SLICES > LOG_DEPTH)
        fail($sformatf("bench: count record bursts raise %0d records a round, more than the log holds",
                       burst_records * BURST_SLICES));
      for (int s = 0; s < SLICES; s++)
        burst_stored[s] = ERROR_QUEUE_DEPTH + ERROR_STAGE_DEPTH;
      for (int group = 0; group < SLICES; group += BURST_SLICES) begin
        for (int round = 0; round < COUNT_ROUNDS; round++) begin
          Request writes [$];
          bit any_shift = 1'b0;
          covered = 1'b1;
          for (int s = group; s < group + BURST_SLICES; s++)
            if (!(&count_entries[s]))
              covered = 1'b0;
          if (covered)
            break;

          // pick the shift that lands the count record on the lowest entry still missing
          for (int s = group; s < group + BURST_SLICES; s++) begin
            int target = 0;
            while (target < ERROR_QUEUE_DEPTH - 1 && count_entries[s][target])
              target++;
            if (&count_entries[s])
              shift[s] = 0;
            else
              shift[s] = ((target - log_records[s] - burst_stored[s]) % ERROR_QUEUE_DEPTH + 2 * ERROR_QUEUE_DEPTH) %
                         ERROR_QUEUE_DEPTH;
            any_shift |= shift[s] != 0;
          end
          $display("tracker: count record round %0d on slices %0d to %0d, shifts %0d and %0d", round, group,
                   group + BURST_SLICES - 1, shift[group], shift[group + BURST_SLICES - 1]);

          // move the queue's write position with records that can never fill it
          if (any_shift) begin
            for (int s = group; s < group + BURST_SLICES; s++) begin
              automatic int slice = s;
              fork
                spaced_illegal(slice, shift[slice]);
              join_none
            end
            wait fork;
            drain(1000);
            guard_cycles(60);
            check_error_log();
          end

          // burst on both slices at once
          for (int s = group; s < group + BURST_SLICES; s++) begin
            base[s] = log_records[s];
            count_record_burst(s, writes);
          end
          drain(1000);
          foreach (writes[i]) begin
            expected_errors[writes[i].slice].push_back(error_record(writes[i], 6));
            expected_errors[writes[i].slice].push_back(error_record(writes[i], 6));
          end
          guard_cycles(60);
          check_error_log_drops();

          // check the drop count and note where the count record went
          for (int s = group; s < group + BURST_SLICES; s++) begin
            if (drop_counts[s] == 0)
              fail($sformatf("tracker: slice %0d dropped none of a burst of %0d records", s, burst_records));
            if (last_count_index[s] >= 0)
              burst_stored[s] = last_count_index[s] - base[s];
          end
        end
        for (int s = group; s < group + BURST_SLICES; s++) begin
          $display("tracker: slice %0d count record seen in queue entries %b", s, count_entries[s]);
          if (!(&count_entries[s]))
            fail($sformatf("tracker: slice %0d count record reached queue entries %b in %0d rounds, not all four",
                           s, count_entries[s], COUNT_ROUNDS));
        end
      end
    endtask

    // Tracker full, the retry list and R2
    task automatic run_tracker();
      Request blocker;
      Request held [$];
      Request first;
      Request second;
      Request third;
      int next_slice;
      configure_standard();

      // R2: a second write to the line of a retried write
      $display("tracker: second write behind a retried write");
      block_line(0, 40'h1200, blocker, held);
      first = order_write(0, 40'h1200);
      send(first);
      wait_retries(first, 1, 300);
      second = order_write(0, 40'h1200);
      send(second);
      wait_retries(second, 1, 300);
      release_line(blocker, held);
      resend(second);
      wait_retries(second, 2, 300);
      resend(first);
      wait_closed(first, 1500);
      resend(second);
      wait_closed(second, 1500);
      read_expect(0, 40'h1200, second.data);

      // two retried in turn and a new request before the second's resend
      $display("tracker: new request before the second retried request is resent");
      held.delete();
      block_line(1, 40'h1300, blocker, held);
      first = order_write(1, 40'h1300);
      send(first);
      wait_retries(first, 1, 300);
      second = order_write(1, 40'h1300);
      send(second);
      wait_retries(second, 1, 300);
      release_line(blocker, held);
      resend(first);
      wait_taken(first, 2, 300);
      third = order_write(1, 40'h1300);
      send(third);
      wait_retries(third, 1, 300);
      resend(second);
      wait_closed(second, 1500);
      resend(third);
      wait_closed(third, 1500);
      if (!first.closed)
        wait_closed(first, 1500);
      read_expect(1, 40'h1300, third.data);
      drain(3000);
      check_error_log();

      // Fill the retry lists past the open-request limit, as many slices at a time as the log holds their
      // records. A count record stands for at least one dropped record, so the log then loses none.
      next_slice = 0;
      while (next_slice < SLICES) begin
        int raised = 0;
        int first_slice = next_slice;
        while (next_slice < SLICES && raised + overflow_records(next_slice) <= LOG_DEPTH) begin
          raised += overflow_records(next_slice);
          next_slice++;
        end
        $display("tracker: retry lists filled past the open-request limit on slices %0d to %0d, %0d records",
                 first_slice, next_slice - 1, raised);
        for (int s = first_slice; s < next_slice; s++) begin
          automatic int slice = s;
          fork
            overflow_retry_list(slice, 40'h1500 + 40'(slice));
          join_none
        end
        wait fork;
        drain(3000);
        check_error_log_drops();
      end
      six_records_held();
      move_count_record();

      // M1 and P2, the stream starting at another cycle of the write's departure on each slice
      $display("tracker: read streams across the departure of their line's write on slices 1 to 7");
      for (int s = 1; s < SLICES; s++) begin
        automatic int slice = s;
        fork
          stream_across_departure(slice, 40'h1600 + 40'(slice), slice + 1);
        join_none
      end
      wait fork;

      // M2 on slices 1 to 7
      $display("tracker: reads waiting at the fabric ahead of a later write to their line");
      for (int s = 1; s < SLICES; s++) begin
        automatic int slice = s;
        fork
          read_ahead_of_write(slice, 40'h1640 + 40'(4 * slice));
        join_none
      end
      wait fork;

      // P1 and P3, the stream starting at another cycle of the release on each slice
      $display("tracker: retries in the cycle of a tracker release on slices 1 to 7");
      for (int s = 1; s < SLICES; s++) begin
        automatic int slice = s;
        fork
          retry_at_release(slice, 40'h1680 + 40'(slice), 40'h16C0 + 40'(slice), slice + 1);
        join_none
      end
      wait fork;
      drain(3000);
      check_error_log();
    endtask

    // Range commit and key loads in mid-traffic
    task automatic run_config();
      Request old_writes [$];
      Request stream [$];
      Request r;
      Request w;
      Request held_write;
      Request reader;
      logic [255:0] key_a;
      logic [255:0] key_b;
      logic [255:0] key_c;
      logic [31:0] status;
      longint commit_start;
      longint busy_low;
      int polls = 0;
      check_cipher();
      key_a = make_key(5);
      load_key(5, key_a, 28'h0F);
      load_key(9, make_key(9), 28'h0F);
      stage_range(0, 40'h100, 40'h1FF, 6'd5, 1'b1);
      commit_ranges();

      // R5: move range 0 from key 5 to key 9 while key 5 writes wait
      $display("config: range commit with old writes in the buffers");
      for (int n = 0; n < 24; n++) begin
        w = make_write(n % 4, 40'h100 + 40'(n), 6'd5);
        old_writes.push_back(w);
        send(w);
      end
      foreach (old_writes[i])
        wait_taken(old_writes[i], 1, 400);
      stage_range(0, 40'h200, 40'h2FF, 6'd9, 1'b1);

      // R7: requests in every stage around the commit see one whole table
      for (int n = 0; n < 160; n++) begin
        int s = 4 + n % 4;
        case ((n / 4) % 4)
          0: r = make_read(s, 40'h150, 6'd9);
          1: r = make_read(s, 40'h250, 6'd5);
          2: r = make_read(s, 40'h160, 6'd5);
          default: r = make_read(s, 40'h260, 6'd9);
        endcase
        r.outcome = ((n / 4) % 4 < 2) ? OUT_LOCAL_READ : OUT_EITHER_READ;
        stream.push_back(r);
        send(r);
      end
      guard_cycles(6);
      commit_start = cycle;
      commit_ranges(1'b0);
      do begin
        ahb_read(REG_STATUS, status);
        polls++;
      end while (status[0] && polls < 300);
      busy_low = cycle;
      if (status[0])
        fail("config: busy did not fall after the range commit");
      foreach (old_writes[i])
        if (!old_writes[i].departed && !old_writes[i].closed)
          fail($sformatf("config: busy fell while old write %0d to line %0h had not left", i, old_writes[i].line));
      active_ranges = staged_ranges;
      foreach (old_writes[i])
        wait_closed(old_writes[i], 2000);
      foreach (stream[i])
        wait_closed(stream[i], 2000);

      // switch from the old table to the new one happens once on each slice
      for (int s = 4; s < SLICES; s++) begin
        bit seen_new = 1'b0;
        int old_count = 0;
        int new_count = 0;
        foreach (stream[i]) begin
          bit took_new;
          if (stream[i].slice != s || stream[i].outcome != OUT_EITHER_READ)
            continue;
          took_new = (stream[i].key == 6'd9) ? stream[i].departed : !stream[i].departed;
          if (took_new)
            new_count++;
          else
            old_count++;
          if (seen_new && !took_new)
            fail($sformatf("config: slice %0d read tag %0h saw the old table after a read that saw the new one",
                           s, stream[i].tag));
          if (took_new && stream[i].accept_cycle < commit_start)
            fail($sformatf("config: slice %0d read tag %0h saw the new table before the commit was written", s,
                           stream[i].tag));
          if (!took_new && stream[i].accept_cycle > busy_low)
            fail($sformatf("config: slice %0d read tag %0h saw the old table after busy fell", s, stream[i].tag));
          seen_new |= took_new;
        end
        $display("config: slice %0d, %0d reads under the old table, %0d under the new", s, old_count, new_count);
      end

      // key 5 writes now dropped, key 9 writes allowed
      w = make_write(0, 40'h180, 6'd5);
      send(w);
      w = make_write(1, 40'h280, 6'd9);
      send(w);
      wait_closed(w, 1500);

      // a read out at the fabric keeps busy high
      $display("config: busy held by a read out at the fabric");
      fabric_hold[0] = 1'b1;
      reader = make_read(0, 40'h210, 6'd9);
      send(reader);
      wait_departed(reader, 300);
      stage_range(1, 40'h900, 40'h9FF, 6'd9, 1'b1);
      commit_ranges(1'b0);
      guard_cycles(20);
      for (int p = 0; p < 6; p++) begin
        ahb_read(REG_STATUS, status);
        if (!status[0])
          fail("config: busy fell while an old read was out at the fabric");
      end
      fabric_hold[0] = 1'b0;
      wait_not_busy();
      if (!reader.closed)
        fail("config: busy fell before the old read returned its last beat");
      active_ranges = staged_ranges;

      // a write under the old key taken just before a key load
      $display("config: key load behind a write under the old key");
      stage_range(2, 40'h100, 40'h1FF, 6'd5, 1'b1);
      commit_ranges();
      key_b = key_a ^ {4{64'h0F0F_0F0F_0F0F_0F0F}};
      stage_key(5, key_b, 28'h0F);
      w = make_write(2, 40'h120, 6'd5);
      send(w);
      wait_taken(w, 1, 300);
      command_key_load(5, key_b, 28'h0F);
      wait_closed(w, 1500);
      wait_not_busy();
      w = make_write(2, 40'h121, 6'd5);
      send(w);
      wait_closed(w, 1500);
      w = make_write(2, 40'h122, 6'd5, 1);
      w.use_bad_mac = 1'b1;
      w.bad_mac = line_mac(key_a, 40'h122, w.data);
      send(w);
      wait_closed(w, 1500);
      if (w.retries != 1)
        fail("config: a MAC under the replaced key was not refused");

      // a key load pending while a slot waits for its resend
      $display("config: key load while a slot waits for its resend");
      held_write = make_write(3, 40'h140, 6'd5, 1);
      held_write.manual_resend = 1'b1;
      send(held_write);
      wait_retries(held_write, 1, 1500);
      key_c = key_b ^ {4{64'h3333_5555_3333_5555}};
      stage_key(5, key_c, 28'h0F);
      command_key_load(5, key_c, 28'h0F);
      guard_cycles(30);
      ahb_read(REG_STATUS, status);
      if (!status[0])
        fail("config: busy fell while a slot of the key waits for its resend");
      reader = make_read(3, 40'h150, 6'd5);
      reader.allow_order_retry = 1'b1;
      reader.manual_resend = 1'b1;
      send(reader);
      wait_retries(reader, 1, 300);
      resend(held_write);
      wait_closed(held_write, 1500);
      wait_not_busy();
      resend(reader);
      wait_closed(reader, 500);
      w = make_write(3, 40'h141, 6'd5);
      send(w);
      wait_closed(w, 1500);
      read_expect_key(3, 40'h141, 6'd5, w.data);

      // a load that changes only the attributes, pending while other keys run
      $display("config: key load that keeps the key and removes write permission");
      held_write = make_write(0, 40'h1A0, 6'd5, 1);
      held_write.manual_resend = 1'b1;
      send(held_write);
      wait_retries(held_write, 1, 1500);
      stage_key(5, key_c, 28'h0B);
      command_key_load(5, key_c, 28'h0B);
      for (int n = 0; n < 24; n++) begin
        case (n % 4)
          0: r = make_write(0, 40'h2A0 + 40'(n), 6'd9);
          1: r = make_read(0, 40'h2A0 + 40'(n - 1), 6'd9);
          2: r = make_write(0, 40'h1B0 + 40'(n), 6'd9);
          default: r = make_read(0, 40'h9A0 + 40'(n), 6'd9);
        endcase
        stream.push_back(r);
        send(r);
      end
      foreach (stream[i])
        wait_closed(stream[i], 1500);
      ahb_read(REG_STATUS, status);
      if (!status[0])
        fail("config: busy fell while the key load waits for a slot's resend");
      resend(held_write);
      wait_closed(held_write, 1500);
      wait_not_busy();
      w = make_write(0, 40'h1C0, 6'd5);
      r = make_read(0, 40'h1C0, 6'd5);
      send(w);
      send(r);
      wait_closed(w, 1500);
      wait_closed(r, 500);
      if (w.final_poison != 1'b1 || r.final_poison != 1'b0)
        fail("config: key 5 did not take its new attributes exactly");
      w = make_write(0, 40'h2C0, 6'd9);
      send(w);
      wait_closed(w, 1500);
      read_expect_key(0, 40'h2C0, 6'd9, w.data);

      // reads taken before the load became pending see the old attributes, later ones are retried
      $display("config: key load that removes read permission in the middle of a read stream");
      stage_key(5, key_c, 28'h05);
      stream.delete();
      for (int n = 0; n < 48; n++) begin
        r = make_read(0, 40'h1D0 + 40'(n), 6'd5);
        r.allow_order_retry = 1'b1;
        r.manual_resend = 1'b1;
        stream.push_back(r);
        send(r);
      end
      guard_cycles(4);
      command_key_load(5, key_c, 28'h05);
      foreach (stream[i])
        while (!stream[i].closed && stream[i].retries == 0)
          @(posedge guard_clk);
      wait_not_busy();
      polls = 0;
      foreach (stream[i])
        if (!stream[i].closed) begin
          stream[i].outcome = OUT_LOCAL_READ;
          resend(stream[i]);
          polls++;
        end
      $display("config: %0d reads under the old attributes, %0d retried for the load", 48 - polls, polls);
      foreach (stream[i])
        wait_closed(stream[i], 500);

      // held requests around range commits
      load_key(1, make_key(1), 28'h1F);
      stage_range(3, 40'h1000, 40'h1FFF, 6'd1, 1'b1);
      commit_ranges();
      epoch_old_held(0, 40'h1300, 14);
      epoch_old_held(0, 40'h1310, 14);
      epoch_new_held(40'h1320, 40'h1330);
      for (int s = 0; s < SLICES; s++)
        epoch_last_entry(s, 40'h1340 + 40'(s), 40'h1350 + 40'(s));
      revoke_with_reads_out();

      drain(3000);
      for (int s = 0; s < SLICES; s++)
        expected_errors[s].delete();

      // key loads with the key's requests resent promptly, from a fresh reset
      reset_all();
      run_key_resend();
    endtask

    // Send one read of a key under load to every slice; each must be retried while the load waits
    task automatic probe_pending_load(logic [5:0] key, logic [39:0] base, inout Request probes [$]);
      Request r;
      Request sent [$];
      for (int s = 0; s < SLICES; s++) begin
        r = make_read(s, base + 40'(16 * s + probes.size() / SLICES), key);
        r.outcome = OUT_LOCAL_READ;
        r.allow_order_retry = 1'b1;
        r.manual_resend = 1'b1;
        sent.push_back(r);
        probes.push_back(r);
        send(r);
      end
      foreach (sent[i]) begin
        wait_taken(sent[i], 1, 300);
        guard_cycles(8);
        if (sent[i].closed || sent[i].retries == 0)
          fail($sformatf("M3: slice %0d answered read tag %0h of key %0d while the key's load waited for its reads",
                         sent[i].slice, sent[i].tag, key));
      end
    endtask

    // M3: loads that revoke key 13 while its reads are out at the fabric, first reads sent before the command,
    // then reads held behind a write of the key and released after the command
    task automatic revoke_with_reads_out();
      Request outstanding [$];
      Request probes [$];
      Request writes [$];
      Request r;
      logic [31:0] status;
      $display("config: key 13 revoked with two of its reads out at the fabric on every slice");
      load_key(13, make_key(13), 28'h07);
      stage_range(4, 40'h8000, 40'h8FFF, 6'd13, 1'b1);
      commit_ranges();
      for (int s = 0; s < SLICES; s++) begin
        fabric_hold[s] = 1'b1;
        for (int n = 0; n < 2; n++) begin
          r = make_read(s, 40'h8000 + 40'(16 * s + n), 6'd13);
          outstanding.push_back(r);
          send(r);
        end
      end
      foreach (outstanding[i])
        wait_departed(outstanding[i], 300);
      stage_key(13, make_key(13), 28'h0);
      command_key_load(13, make_key(13), 28'h0);
      guard_cycles(40);
      ahb_read(REG_STATUS, status);
      if (!status[0])
        fail("M3: busy fell while reads of the revoked key were out at the fabric");
      probe_pending_load(6'd13, 40'h8008, probes);
      foreach (outstanding[i])
        if (outstanding[i].closed)
          fail($sformatf("M3: slice %0d read tag %0h answered while the fabric held it", outstanding[i].slice,
                         outstanding[i].tag));
      for (int s = 0; s < SLICES; s++)
        fabric_hold[s] = 1'b0;
      wait_not_busy();
      foreach (outstanding[i])
        if (!outstanding[i].closed || outstanding[i].final_poison)
          fail($sformatf("M3: slice %0d read tag %0h not answered with its fabric data before busy fell",
                         outstanding[i].slice, outstanding[i].tag));

      // a held read of the key leaves after the command and must hold the load again
      $display("config: key 13 revoked with a read held behind a write of the key on every slice");
      load_key(13, make_key(13), 28'h07);
      stage_key(13, make_key(13), 28'h0);
      outstanding.delete();
      for (int s = 0; s < SLICES; s++) begin
        fabric_hold[s] = 1'b1;
        fabric_req_budget[s] = 0;
        r = make_write(s, 40'h8100 + 40'(s), 6'd13);
        writes.push_back(r);
        send(r);
        r = make_read(s, 40'h8100 + 40'(s), 6'd13);
        outstanding.push_back(r);
        send(r);
      end
      foreach (outstanding[i])
        wait_taken(outstanding[i], 1, 300);
      command_key_load(13, make_key(13), 28'h0);
      for (int s = 0; s < SLICES; s++)
        fabric_req_budget[s] = -1;
      foreach (writes[i])
        wait_closed(writes[i], 1500);
      foreach (outstanding[i])
        wait_departed(outstanding[i], 300);
      guard_cycles(20);
      probe_pending_load(6'd13, 40'h8008, probes);
      for (int s = 0; s < SLICES; s++)
        fabric_hold[s] = 1'b0;
      wait_not_busy();
      foreach (outstanding[i])
        if (!outstanding[i].closed)
          fail($sformatf("M3: slice %0d held read tag %0h not answered before busy fell", outstanding[i].slice,
                         outstanding[i].tag));
      foreach (probes[i]) begin
        resend(probes[i]);
        wait_closed(probes[i], 400);
      end
    endtask

    // Hold reads behind a failed write on one slice and commit, then let the write and the reads leave one at a time
    // with prompt fabric data, so that the last old requests are held ones
    task automatic epoch_old_held(int s, logic [39:0] line, int count);
      Request blocker;
      Request reads [$];
      Request r;
      logic [31:0] status;
      $display("config: commit with %0d reads held behind a failed write on slice %0d line %0h", count, s, line);
      blocker = make_write(s, line, 6'd1, 1);
      blocker.manual_resend = 1'b1;
      send(blocker);
      wait_retries(blocker, 1, 1500);
      for (int n = 0; n < count; n++) begin
        r = make_read(s, line, 6'd1);
        r.check_data = 1'b1;
        r.expect_data = blocker.data;
        reads.push_back(r);
        send(r);
      end
      foreach (reads[i])
        wait_taken(reads[i], 1, 300);
      guard_cycles(8);
      commit_ranges(1'b0);
      fabric_req_budget[s] = 0;
      resend(blocker);
      wait_taken(blocker, 2, 300);
      guard_cycles(90);
      fabric_req_budget[s] = 1;
      wait_closed(blocker, 1500);
      foreach (reads[i]) begin
        fabric_req_budget[s] = 1;
        wait_closed(reads[i], 300);
        if (i < count - 1) begin
          ahb_read(REG_STATUS, status);
          if (!status[0])
            fail($sformatf("config: busy fell with %0d old held reads of slice %0d line %0h not yet answered", count - 1 - i, s, line));
        end
      end
      fabric_req_budget[s] = -1;
      wait_not_busy();
      active_ranges = staged_ranges;
    endtask

    // Fill tracker entries with 15 reads of one line and a 16th with a read of another line, both lines behind failed
    // writes. Release the first line before the commit, then resend the second line's write after it and keep the
    // fabric's read data back. The last entry's read is then the only old request left, and busy must stay high.
    task automatic epoch_last_entry(int s, logic [39:0] first_line, logic [39:0] last_line);
      Request first_blocker;
      Request last_blocker;
      Request reads [$];
      Request last_read;
      Request r;
      logic [31:0] status;
      $display("config: commit with one old read held in the last tracker entry of slice %0d", s);
      first_blocker = make_write(s, first_line, 6'd1, 1);
      first_blocker.manual_resend = 1'b1;
      send(first_blocker);
      last_blocker = make_write(s, last_line, 6'd1, 1);
      last_blocker.manual_resend = 1'b1;
      send(last_blocker);
      wait_retries(first_blocker, 1, 1500);
      wait_retries(last_blocker, 1, 1500);
      for (int n = 0; n < 15; n++) begin
        r = make_read(s, first_line, 6'd1);
        r.check_data = 1'b1;
        r.expect_data = first_blocker.data;
        reads.push_back(r);
        send(r);
      end
      foreach (reads[i])
        wait_taken(reads[i], 1, 300);
      last_read = make_read(s, last_line, 6'd1);
      last_read.check_data = 1'b1;
      last_read.expect_data = last_blocker.data;
      send(last_read);
      wait_taken(last_read, 1, 300);

      // empty the first 15 entries before the commit
      resend(first_blocker);
      wait_closed(first_blocker, 1500);
      foreach (reads[i])
        wait_closed(reads[i], 600);
      guard_cycles(8);
      commit_ranges(1'b0);
      guard_cycles(20);

      fabric_hold[s] = 1'b1;
      resend(last_blocker);
      wait_closed(last_blocker, 1500);
      wait_departed(last_read, 300);
      guard_cycles(20);
      for (int p = 0; p < 3; p++) begin
        ahb_read(REG_STATUS, status);
        if (!status[0])
          fail($sformatf("config: busy fell while slice %0d's old read from the last tracker entry had not returned", s));
      end
      fabric_hold[s] = 1'b0;
      wait_closed(last_read, 300);
      wait_not_busy();
      active_ranges = staged_ranges;
    endtask

    // Commit with an old read out at the fabric, then hold 16 new reads; busy must fall once the old read returns
    task automatic epoch_new_held(logic [39:0] old_line, logic [39:0] line);
      Request blocker;
      Request reader;
      Request reads [$];
      Request r;
      $display("config: commit followed by 16 new reads held behind a failed write on line %0h", line);
      fabric_hold[0] = 1'b1;
      reader = make_read(0, old_line, 6'd1);
      send(reader);
      wait_departed(reader, 300);
      commit_ranges(1'b0);
      guard_cycles(20);
      blocker = make_write(0, line, 6'd1, 1);
      blocker.manual_resend = 1'b1;
      send(blocker);
      wait_retries(blocker, 1, 1500);
      for (int n = 0; n < 16; n++) begin
        r = make_read(0, line, 6'd1);
        r.check_data = 1'b1;
        r.expect_data = blocker.data;
        reads.push_back(r);
        send(r);
      end
      foreach (reads[i])
        wait_taken(reads[i], 1, 300);
      fabric_hold[0] = 1'b0;
      wait_closed(reader, 300);
      wait_not_busy(800);
      active_ranges = staged_ranges;
      foreach (reads[i])
        if (reads[i].departed || reads[i].closed)
          fail($sformatf("config: read %0d of line %0h left before its failed write was resent", i, line));
      resend(blocker);
      wait_closed(blocker, 1500);
      foreach (reads[i])
        wait_closed(reads[i], 1500);
    endtask

    function automatic Request read_back(Request w);
      Request r = make_read(w.slice, w.line, w.key);
      r.check_data = 1'b1;
      r.expect_data = w.data;
      return r;
    endfunction

    task automatic read_expect_key(int s, logic [39:0] line, logic [5:0] key, logic [511:0] data);
      Request r = make_read(s, line, key);
      r.check_data = 1'b1;
      r.expect_data = data;
      send(r);
      wait_closed(r, 500);
    endtask

    // Key load with its key's requests resent promptly

    // Fill one round's cases from a count and a resend delay for each slice
    function automatic void fill_cases(ref load_case_t cases [SLICES], input int counts [SLICES],
                                       input int delays [SLICES], input bit write, input bit early,
                                       input logic [SLICES-1:0] fabric_reads);
      for (int s = 0; s < SLICES; s++)
        cases[s] = '{count: counts[s], delay: delays[s], write: write, early: early,
                     fabric_read: fabric_reads[s]};
    endfunction

    // Reload key 2 while each slice runs its own case: a stream of key 2 requests that the sender resends a
    // fixed number of cycles after each retry, sent before or after the command, with or without a key 1
    // read out at the fabric. Requests taken before the load and fabric data may hold it, resends may not.
    task automatic load_round(string name, load_case_t cases [SLICES], logic [39:0] base);
      Request reads [$];
      Request requests [$];
      Request streams [SLICES][$];
      Request r;
      logic [31:0] status;
      longint command_end;
      longint held_from;
      longint busy_low;
      longint deadline;
      int most_retries = 0;
      int longest_writes = 0;
      bit pending = 1'b1;
      $display("key_resend: %s", name);

      // stage the same key and attributes, so that every MAC stays good across the load
      stage_key(2, key_value[2], key_attr[2]);

      // put a key 1 read out at the fabric on the chosen slices
      fabric_latency_min = KEY1_READ_LATENCY;
      fabric_latency_max = KEY1_READ_LATENCY;
      for (int s = 0; s < SLICES; s++)
        if (cases[s].fabric_read) begin
          r = make_read(s, 40'h100, 6'd1);
          reads.push_back(r);
          send(r);
        end
      foreach (reads[i])
        wait_departed(reads[i], 100);
      fabric_latency_min = 2;
      fabric_latency_max = 2;

      // build the key 2 streams
      for (int s = 0; s < SLICES; s++) begin
        for (int n = 0; n < cases[s].count; n++) begin
          if (cases[s].write)
            r = make_write(s, base + 40'(64 * n), 6'd2);
          else
            r = make_read(s, base + 40'(64 * n), 6'd2);
          r.allow_order_retry = 1'b1;
          r.resend_delay = cases[s].delay;
          requests.push_back(r);
          streams[s].push_back(r);
        end
        if (cases[s].write && cases[s].count > longest_writes)
          longest_writes = cases[s].count;
      end

      // Send the early streams one request every third cycle from the start of the command, so that the
      // longer ones straddle the cycle in which the load becomes pending.
      fork
        begin
          command_key_load(2, key_value[2], key_attr[2]);
          command_end = cycle;
        end
        for (int n = 0; n < 12; n++) begin
          for (int s = 0; s < SLICES; s++)
            if (cases[s].early && n < streams[s].size())
              send(streams[s][n]);
          guard_cycles(3);
        end
      join

      // send the late streams seven cycles after the command
      guard_cycles(7);
      foreach (requests[i])
        if (!cases[requests[i].slice].early)
          send(requests[i]);

      // wait for the load, measured from the last event that may hold it
      while (pending) begin
        ahb_read(REG_STATUS, status);
        pending = status[0];
        held_from = command_end;
        foreach (reads[i]) begin
          if (reads[i].fabric_offer_cycle < 0)
            held_from = cycle;
          else if (reads[i].fabric_offer_cycle > held_from)
            held_from = reads[i].fabric_offer_cycle;
        end
        foreach (requests[i])
          if (requests[i].retries == 0 && requests[i].accepted_sends > 0) begin
            if (!requests[i].closed)
              held_from = cycle;
            else if (requests[i].close_cycle > held_from)
              held_from = requests[i].close_cycle;
          end
        if (pending && (cycle - held_from > LOAD_BOUND || cycle - command_end > LOAD_LIMIT))
          break;
      end
      foreach (requests[i])
        if (requests[i].retries > most_retries)
          most_retries = requests[i].retries;

      // stop the resends of a load that never completes, so that the round can end
      if (pending) begin
        fail($sformatf("key_resend: %s: key 2 load still pending %0d cycles after the command and %0d after the last event that may hold it, up to %0d retries of one request",
                       name, cycle - command_end, cycle - held_from, most_retries));
        foreach (requests[i])
          requests[i].resend_delay = RESEND_HOLD;
        wait_not_busy();
        foreach (requests[i]) begin
          requests[i].resend_delay = cases[requests[i].slice].delay;
          if (requests[i].resend_cycle > cycle)
            requests[i].resend_cycle = cycle;
        end
      end
      busy_low = cycle;
      $display("key_resend: %s: busy low %0d cycles after the command, %0d after the last event that may hold the load, up to %0d retries of one request",
               name, busy_low - command_end, busy_low - held_from, most_retries);

      // serve every request once the load is written
      deadline = cycle + 300 + 100 * longint'(longest_writes);
      foreach (requests[i])
        while (!requests[i].closed && cycle < deadline)
          @(posedge guard_clk);
      foreach (requests[i])
        if (!requests[i].closed)
          fail($sformatf("key_resend: %s: slice %0d tag %0h line %0h of key 2 not served %0d cycles after the load (sends %0d, retries %0d)",
                         name, requests[i].slice, requests[i].tag, requests[i].line, cycle - busy_low,
                         requests[i].accepted_sends, requests[i].retries));
      drain(2000);
    endtask

    task automatic run_key_resend();
      load_case_t cases [SLICES];
      int counts [SLICES];
      int delays [SLICES];
      check_cipher();
      load_key(1, make_key(1), 28'h0F);
      load_key(2, make_key(2), 28'h0F);
      stage_range(0, 40'h0, 40'hFF_FFFF_FFFF, 6'd1, 1'b1);
      stage_range(1, 40'h0, 40'hFF_FFFF_FFFF, 6'd2, 1'b1);
      commit_ranges();
      fabric_wait_limit = FABRIC_WAIT_BOUND;

      // eight reads after the command, each resent in the cycle after its retry
      counts = '{8, 8, 8, 8, 8, 8, 8, 8};
      delays = '{0, 0, 0, 0, 0, 0, 0, 0};
      fill_cases(cases, counts, delays, 1'b0, 1'b0, '1);
      load_round("eight reads resent at once, a key 1 read at the fabric", cases, 40'h1000);

      // sweep the count and the resend delay
      counts = '{1, 4, 4, 6, 12, 12, 12, 12};
      delays = '{0, 0, 3, 1, 0, 2, 5, 8};
      fill_cases(cases, counts, delays, 1'b0, 1'b0, '1);
      load_round("reads after the command, a key 1 read at the fabric", cases, 40'h2000);
      counts = '{4, 12, 8, 12, 6, 12, 10, 12};
      delays = '{0, 0, 1, 2, 4, 6, 8, 3};
      fill_cases(cases, counts, delays, 1'b0, 1'b1, 8'h55);
      load_round("reads from before the command, a key 1 read at the fabric on even slices", cases, 40'h3000);
      counts = '{1, 4, 6, 12, 8, 12, 12, 12};
      delays = '{0, 0, 2, 0, 4, 8, 20, 1};
      fill_cases(cases, counts, delays, 1'b1, 1'b0, 8'hAA);
      load_round("writes after the command, a key 1 read at the fabric on odd slices", cases, 40'h4000);
      counts = '{4, 12, 8, 12, 12, 12, 6, 12};
      delays = '{0, 0, 3, 5, 20, 8, 1, 2};
      fill_cases(cases, counts, delays, 1'b1, 1'b1, 8'h0F);
      load_round("writes from before the command, a key 1 read at the fabric on slices 0 to 3", cases, 40'h5000);

      $display("key_resend: longest fabric read wait with fabric_rsp_ready low %0d cycles", fabric_wait_most);
      fabric_wait_limit = 0;
      check_error_log();
    endtask

    // AHB register access
    task automatic run_ahb();
      Request r;
      Request reads [$];
      Request writes [$];
      logic [31:0] low;
      logic [31:0] high;
      logic [31:0] slice_word;
      logic [31:0] status;

      // identity and status after power-up
      ahb_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF);
      ahb_expect(REG_STATUS, 32'h2, 32'h7);
      ahb_write(REG_STATUS, 32'h2);
      ahb_expect(REG_STATUS, 32'h0, 32'h7);

      // error responses
      ahb_expect_error(1'b0, REG_ID, 3'b000);
      ahb_expect_error(1'b0, REG_ID, 3'b001);
      ahb_expect_error(1'b0, REG_ID, 3'b011);
      ahb_expect_error(1'b0, 12'h014, 3'b010);
      ahb_expect_error(1'b1, 12'h018, 3'b010);
      ahb_expect_error(1'b0, 12'h060, 3'b010);
      ahb_expect_error(1'b0, 12'h094, 3'b010);
      ahb_expect_error(1'b0, 12'hFFC, 3'b010);
      ahb_expect_error(1'b1, REG_ID, 3'b010);
      ahb_expect_error(1'b1, REG_LOG_STATUS, 3'b010);
      ahb_expect_error(1'b1, REG_LOG_LOW, 3'b010);
      ahb_expect_error(1'b1, REG_LOG_HIGH, 3'b010);
      ahb_expect_error(1'b1, REG_LOG_SLICE, 3'b010);

      // read-write registers, and no effect from a refused write
      ahb_write(REG_KEY_ID, 32'h2A);
      ahb_expect(REG_KEY_ID, 32'h2A, 32'h3F);
      ahb_expect_error(1'b1, REG_KEY_ID, 3'b000);
      ahb_expect(REG_KEY_ID, 32'h2A, 32'h3F);
      ahb_write(REG_RANGE_INDEX, 32'h9);
      ahb_write(REG_RANGE_BASE_LO, 32'hDEAD_BEEF);
      ahb_write(REG_RANGE_BASE_HI, 32'hAB);
      ahb_write(REG_RANGE_LIMIT_LO, 32'h1234_5678);
      ahb_write(REG_RANGE_LIMIT_HI, 32'hCD);
      ahb_expect(REG_RANGE_INDEX, 32'h9, 32'hF);
      ahb_expect(REG_RANGE_BASE_LO, 32'hDEAD_BEEF, 32'hFFFF_FFFF);
      ahb_expect(REG_RANGE_BASE_HI, 32'hAB, 32'hFF);
      ahb_expect(REG_RANGE_LIMIT_LO, 32'h1234_5678, 32'hFFFF_FFFF);
      ahb_expect(REG_RANGE_LIMIT_HI, 32'hCD, 32'hFF);

      // write-only key staging reads zero
      ahb_write(REG_KEY_ATTR, 32'h0ABC_DEF1);
      ahb_expect(REG_KEY_ATTR, 32'h0, 32'hFFFF_FFFF);
      for (int i = 0; i < 8; i++)
        ahb_write(REG_KEY_WORD + 12'(4 * i), 32'hFEED_0000 | 32'(i));
      for (int i = 0; i < 8; i++)
        ahb_expect(REG_KEY_WORD + 12'(4 * i), 32'h0, 32'hFFFF_FFFF);

      // writes refused while busy
      $display("ahb: writes while busy");
      configure_standard();
      ahb_expect(REG_KEY_ATTR, 32'h0, 32'hFFFF_FFFF);
      fabric_hold[1] = 1'b1;
      r = make_read(1, 40'h1010, 6'd1);
      send(r);
      wait_departed(r, 300);
      ahb_write(REG_COMMAND, 32'h1);
      guard_cycles(10);
      ahb_expect(REG_STATUS, 32'h1, 32'h1);
      ahb_expect_error(1'b1, REG_COMMAND, 3'b010);
      ahb_expect_error(1'b1, REG_KEY_ATTR, 3'b010);
      ahb_expect_error(1'b1, REG_KEY_WORD + 12'hC, 3'b010);
      ahb_expect_error(1'b1, REG_RANGE_CTRL, 3'b010);
      ahb_expect(REG_STATUS, 32'h5, 32'h5);
      ahb_write(REG_KEY_ID, 32'h11);
      ahb_expect(REG_KEY_ID, 32'h11, 32'h3F);
      fabric_hold[1] = 1'b0;
      wait_not_busy();
      wait_closed(r, 300);
      ahb_write(REG_STATUS, 32'h4);
      ahb_expect(REG_STATUS, 32'h0, 32'h7);

      // fill the error log past 32 entries from one slice
      $display("ahb: error log overflow");
      for (int n = 0; n < 40; n++) begin
        r = make_read(5, 40'h9000 + 40'(n), 6'd1);
        reads.push_back(r);
        send(r);
      end
      foreach (reads[i])
        wait_closed(reads[i], 1000);
      guard_cycles(20);
      ahb_read(REG_LOG_STATUS, status);
      if (status[5:0] != 6'd32 || status[31:16] != 16'd8)
        fail($sformatf("ahb: log status %0h after 40 records, expected 32 held and 8 lost", status));
      for (int n = 0; n < 32; n++) begin
        logic [63:0] expected;
        ahb_read(REG_LOG_LOW, low);
        ahb_read(REG_LOG_HIGH, high);
        ahb_read(REG_LOG_SLICE, slice_word);
        ahb_write(REG_LOG_POP, 32'h0);
        expected = expected_errors[5].size() > n ? expected_errors[5][n] : 64'h0;
        if ({high, low} != expected || slice_word[2:0] != 3'd5)
          fail($sformatf("ahb: log entry %0d is %0h from slice %0d, expected %0h from slice 5", n, {high, low},
                         slice_word[2:0], expected));
      end
      ahb_expect(REG_LOG_STATUS, 32'h0, 32'h3F);
      expected_errors[5].delete();

      // records of several slices
      for (int s = 0; s < SLICES; s += 3) begin
        r = make_read(s, 40'h9100 + 40'(s), 6'd2);
        send(r);
      end
      drain(1000);
      guard_cycles(10);
      check_error_log(8);

      // a write on every slice whose first beat carries link_wr_last, logged with code 6 and written normally
      $display("ahb: write beats with last out of place on every slice");
      for (int s = 0; s < SLICES; s++) begin
        r = make_write(s, 40'h1300 + 40'(s), 6'd1);
        r.early_last = 1'b1;
        writes.push_back(r);
        send(r);
      end
      foreach (writes[i]) begin
        wait_closed(writes[i], 1500);
        expected_errors[writes[i].slice].push_back(error_record(writes[i], 6));
      end
      drain(1000);
      guard_cycles(20);
      check_error_log(8);
    endtask

    // Light random traffic that keeps running across a reset
    task automatic background_traffic(int per_slice);
      request_idle_pct = 30;
      generator_mode = 0;
      start_random(per_slice, 0);
    endtask

    // Guard reset alone in mid-traffic
    task automatic run_reset_guard();
      Request blocker;
      Request r;
      Request first;
      logic [31:0] data;
      bit error;
      bit abandoned;
      bit early_error;
      bit early_abandoned;
      logic [31:0] early_data;
      configure_standard();
      ahb_write(REG_STATUS, 32'h2);

      // leave a slot waiting for a resend and traffic in flight
      blocker = make_write(0, 40'h1005, 6'd1, 1);
      blocker.manual_resend = 1'b1;
      send(blocker);
      wait_retries(blocker, 1, 1500);
      background_traffic(400);

      // stall slice 0's responses so that MAC failure notices are still waiting when the reset comes
      stall_slice = 0;
      stall_open = 0;
      for (int n = 0; n < 4; n++)
        send(make_write(0, 40'h1040 + 40'(n), 6'd1, 1));
      guard_cycles(300);

      // reset in the middle of an AHB write, then an access while still in reset
      $display("reset_guard: guard reset during traffic and an AHB write");
      fork
        begin
          ahb_access(1'b1, REG_KEY_ID, 32'h33, 3'b010, data, error, abandoned);
          if (!error && guard_rst_n == 1'b0 && $realtime > guard_reset_time + 5 * fabric_period_ns)
            fail("reset_guard: AHB write waiting for the guard side did not end with an error response");
          fabric_cycles(2);
          ahb_access(1'b0, REG_ID, 32'h0, 3'b010, early_data, early_error, early_abandoned);
          if (guard_rst_n == 1'b0 && !early_error)
            fail("reset_guard: AHB read during the guard reset did not get an error response");
        end
        begin
          fabric_cycles(2);
          #0.1;
          pulse_guard_reset(40 * guard_period_ns);
          stall_slice = -1;
          first = make_read(0, 40'h1005, 6'd1);
          send(first);
        end
      join

      // first cycle after the reset: the link request above and an AHB access
      ahb_access(1'b0, REG_ID, 32'h0, 3'b010, data, error, abandoned);
      if (!error && data != ID_VALUE)
        fail($sformatf("reset_guard: ID read right after the reset returned %0h", data));
      wait_closed(first, 500);
      if (first.outcome != OUT_LOCAL_READ)
        fail("bench: ranges not cleared in the shadow");
      ahb_expect(REG_STATUS, 32'h2, 32'h2);
      ahb_write(REG_STATUS, 32'h2);
      ahb_expect(REG_STATUS, 32'h0, 32'h7);
      ahb_expect(REG_KEY_ATTR, 32'h0, 32'hFFFF_FFFF);
      check_error_log();

      // the line whose slot waited before the reset works again
      configure_standard();
      r = make_read(0, 40'h1005, 6'd1);
      send(r);
      wait_closed(r, 500);
      r = make_write(0, 40'h1005, 6'd1);
      send(r);
      wait_closed(r, 1500);
      read_expect(0, 40'h1005, r.data);
      background_traffic(60);
      guard_cycles(100);
      drain(4000);
      check_error_log();
      test_mode_reset();
    endtask

    // Enter test mode with both resets asserted. The synchronizers are bypassed from the reset ports then, so every
    // slice must stay in reset, and the port monitor checks the ports at every edge. Leave test mode with both resets
    // still asserted, as required after test, for twelve cycles so that the flow's eleven-cycle budget on test_mode
    // paths has passed, and check that a line works again.
    task automatic test_mode_reset();
      Request r;
      $display("reset_guard: both resets held through test mode");
      guard_flush = 1'b1;
      guard_rst_n = 1'b0;
      fabric_rst_n = 1'b0;
      drop_guard_drives();
      clear_range_shadow();
      clear_log_counts();
      guard_cycles(10);
      test_mode = 1'b1;
      guard_cycles(16);
      test_mode = 1'b0;
      guard_cycles(12);
      guard_rst_n = 1'b1;
      fabric_rst_n = 1'b1;
      guard_release_time = $realtime;
      guard_flush = 1'b0;
      guard_cycles(4);
      configure_standard();
      r = make_write(2, 40'h1009, 6'd1);
      send(r);
      wait_closed(r, 1500);
      read_expect(2, 40'h1009, r.data);
      drain(1000);
      check_error_log();
    endtask

    // Fabric reset alone in mid-traffic and mid-access
    task automatic run_reset_fabric();
      logic [31:0] data;
      bit error;
      bit abandoned;
      configure_standard();
      ahb_write(REG_STATUS, 32'h2);
      ahb_write(REG_KEY_ID, 32'h2A);
      background_traffic(120);
      guard_cycles(200);

      // reset in the middle of a read
      $display("reset_fabric: fabric reset during an AHB read");
      fork
        begin
          ahb_access(1'b0, REG_STATUS, 32'h0, 3'b010, data, error, abandoned);
          if (!abandoned)
            $display("reset_fabric: read ended before the reset");
        end
        begin
          fabric_cycles(3);
          #0.2;
          pulse_fabric_reset(6 * fabric_period_ns);
        end
      join
      ahb_access(1'b0, REG_KEY_ID, 32'h0, 3'b010, data, error, abandoned);
      if (error || abandoned || data[5:0] != 6'h2A)
        fail($sformatf("reset_fabric: KEY_ID right after the reset read %0h (error %0d)", data, error));
      ahb_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF);
      ahb_expect(REG_KEY_ID, 32'h2A, 32'h3F);

      // reset in the middle of a write
      $display("reset_fabric: fabric reset during an AHB write");
      fork
        ahb_access(1'b1, REG_KEY_ID, 32'h15, 3'b010, data, error, abandoned);
        begin
          fabric_cycles(2);
          #0.2;
          pulse_fabric_reset(6 * fabric_period_ns);
        end
      join
      ahb_access(1'b0, REG_KEY_ID, 32'h0, 3'b010, data, error, abandoned);
      if (error || abandoned || (data[5:0] != 6'h2A && data[5:0] != 6'h15))
        fail($sformatf("reset_fabric: KEY_ID after an abandoned write read %0h (error %0d)", data, error));
      ahb_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF);
      ahb_expect(REG_STATUS, 32'h0, 32'h2);
      drain(5000);
      check_error_log();
    endtask

    // Offer a write on every slice at each edge around a guard reset of the minimum length. The write lies
    // outside every range, so it is dropped and its beats are still taken. A slice takes the request and
    // the beats that fall on the first three edges after guard_rst_n falls as if there were no reset, and
    // none later. After the release it takes the next request at the fourth edge and its beats five and
    // six edges after that. The fall moves from five edges before the request to one edge after it.
    task automatic write_edges_at_reset();
      drain(3000);
      $display("reset_min: link writes at the edges of a guard reset");
      direct_req_valid = '0;
      direct_wr_valid = '0;
      for (int s = 0; s < SLICES; s++)
        direct_req_data[64*s +: 64] = {14'h3F00 + 14'(s), 4'h2, 6'd1, 40'h9000 + 40'(s)};
      link_direct = 1'b1;
      guard_cycles(2);

      for (int offset = -5; offset <= 1; offset++) begin
        clear_direct_edges();

        // offer the request from edge 5, so that it is taken at edge 6, and let guard_rst_n fall after edge
        // 6 + offset
        fork
          begin
            guard_cycles(6 + offset);
            #0.1;
            pulse_guard_reset(8 * guard_period_ns);
          end
          begin
            guard_cycles(4);
            #0.1;
            direct_offer = 1'b1;
          end
        join
        check_write_edges($sformatf("reset_min: fall %0d edges after the request", offset), "the fall",
                          direct_fall_edge, offset > -GUARD_READY_EDGE, -offset, GUARD_READY_EDGE - 1);

        // offer the next request from the first edge after the release
        clear_direct_edges();
        direct_offer = 1'b1;
        guard_cycles(GUARD_READY_EDGE + WRITE_BEAT_EDGE + 4);
        check_write_edges($sformatf("reset_min: release after the fall %0d edges after the request", offset),
                          "the release", direct_release_edge, 1'b1, GUARD_READY_EDGE,
                          GUARD_READY_EDGE + WRITE_BEAT_EDGE + 4);
        guard_cycles(4);
      end

      // leave direct drive inside a guard reset, so that the scoreboard sees none of these responses
      fork
        pulse_guard_reset(8 * guard_period_ns);
        begin
          guard_cycles(GUARD_READY_EDGE + 1);
          link_direct = 1'b0;
        end
      join
      guard_cycles(4);
    endtask

    // Both resets at their minimum lengths in each cycle of a bridge transfer
    task automatic run_reset_min();
      logic [31:0] data;
      bit error;
      bit abandoned;
      longint start;
      int length;
      Request r;
      configure_standard();
      ahb_write(REG_STATUS, 32'h2);

      // measure one bridge transfer
      start = fabric_cycle;
      ahb_access(1'b0, REG_KEY_ID, 32'h0, 3'b010, data, error, abandoned);
      length = int'(fabric_cycle - start);
      $display("reset_min: one register read takes %0d fabric cycles", length);

      for (int mode = 0; mode < 3; mode++) begin
        bit guard_hit = mode != 1;
        bit fabric_hit = mode != 0;
        $display("reset_min: %s reset in each of %0d cycles of a transfer", mode == 0 ? "guard" :
                 mode == 1 ? "fabric" : "guard and fabric", length + 1);
        for (int k = 0; k <= length; k++) begin
          bit write_access = k % 2 == 0;

          // random start state: traffic in flight, a slot waiting for its resend
          background_traffic(10);
          r = make_write(k % SLICES, 40'h1800 + 40'(k), 6'd1, 1);
          r.manual_resend = 1'b1;
          send(r);
          guard_cycles(12 + (k * 7) % 11);
          fork
            ahb_access(write_access, write_access ? REG_KEY_ID : REG_STATUS, 32'(k), 3'b010, data, error, abandoned);
            begin
              fabric_cycles(k);
              #0.2;
              fork
                if (guard_hit)
                  pulse_guard_reset(8 * guard_period_ns);
                if (fabric_hit)
                  pulse_fabric_reset(4 * fabric_period_ns);
              join
            end
          join
          if (!guard_hit) begin
            wait_retries(r, 1, 1500);
            resend(r);
            drain(3000);
          end

          // read the ID from the third fabric cycle after the reset, the fabric synchronizer's latency
          fabric_cycles(3);
          ahb_access(1'b0, REG_ID, 32'h0, 3'b010, data, error, abandoned);
          if (error || abandoned || data != ID_VALUE)
            fail($sformatf("reset_min: mode %0d cycle %0d: ID read %0h error %0d after the reset", mode, k, data, error));
          ahb_write(REG_KEY_ID, 32'h30 | 32'(k));
          ahb_expect(REG_KEY_ID, 32'h30 | 32'(k), 32'h3F);
          ahb_expect(REG_STATUS, guard_hit ? 32'h2 : 32'h0, 32'h3);
          ahb_write(REG_STATUS, 32'h2);

          // reload key 1 and its range, which the guard reset cleared, as software must
          if (guard_hit) begin
            load_key(1, make_key(1), 28'h1F);
            stage_range(0, 40'h0000_1000, 40'h0000_1FFF, 6'd1, 1'b1);
            commit_ranges();
          end
          r = make_read(k % SLICES, 40'h1800 + 40'(k), 6'd1);
          send(r);
          wait_closed(r, 600);
        end
      end

      write_edges_at_reset();

      // clear the log with one more reset, then full traffic with checks
      $display("reset_min: traffic after the last reset");
      pulse_guard_reset(8 * guard_period_ns);
      guard_cycles(3);
      configure_standard();
      background_traffic(40);
      guard_cycles(100);
      drain(4000);
      check_error_log();
    endtask

    // Write order queue filled

    // Every slice is offered more writes than its order queue holds while the sender holds back every write
    // beat. A write cannot leave or be answered before its beats arrive, so the port must stay quiet until
    // the beats are released.
    task automatic run_order_full();
      Request writes [SLICES][$];
      Request reads [$];
      Request r;
      int taken;
      configure_standard();

      // Offer the writes with the beats held
      for (int s = 0; s < SLICES; s++) begin
        write_hold[s] = 1'b1;
        for (int n = 0; n < ORDER_FULL_WRITES; n++) begin
          r = make_write(s, ORDER_FULL_BASE + 40'(n % ORDER_FULL_LINES), 6'd1);
          writes[s].push_back(r);
          send(r);
        end
      end
      guard_cycles(ORDER_FULL_HOLD);

      // Check that nothing left or was answered without its beats
      for (int s = 0; s < SLICES; s++) begin
        taken = 0;
        foreach (writes[s][i]) begin
          r = writes[s][i];
          if (r.accepted_sends > 0)
            taken++;
          if (r.departed || r.closed || r.retries > 0)
            fail($sformatf("order_full: slice %0d tag %0h line %0h answered or sent to the fabric with its beats held",
                           s, r.tag, r.line));
        end
        $display("order_full: slice %0d took %0d of %0d writes with the beats held", s, taken, ORDER_FULL_WRITES);
      end

      // Release the beats and wait for every write done
      for (int s = 0; s < SLICES; s++)
        write_hold[s] = 1'b0;
      for (int s = 0; s < SLICES; s++)
        foreach (writes[s][i])
          wait_closed(writes[s][i], 1500);

      // Read back the second write of each line
      for (int s = 0; s < SLICES; s++)
        for (int n = ORDER_FULL_WRITES - ORDER_FULL_LINES; n < ORDER_FULL_WRITES; n++) begin
          r = make_read(s, writes[s][n].line, 6'd1);
          r.check_data = 1'b1;
          r.expect_data = writes[s][n].data;
          reads.push_back(r);
          send(r);
        end
      foreach (reads[i])
        wait_closed(reads[i], 500);
      drain(1000);
      check_error_log();
    endtask

    // Constrained-random traffic with a scoreboard
    task automatic run_random();
      int waited = 0;
      bit heavy = seed % 2 == 0;
      check_cipher();
      configure_standard();
      if (heavy) begin
        response_ready_pct = 60;
        fabric_ready_pct = 55;
        fabric_latency_min = 1;
        fabric_latency_max = 24;
        fabric_poison_pct = 5;
        request_idle_pct = 10;
        write_idle_pct = 25;
      end else begin
        response_ready_pct = 92;
        fabric_ready_pct = 85;
        fabric_latency_min = 1;
        fabric_latency_max = 6;
        request_idle_pct = 15;
        write_idle_pct = 5;
      end
      $display("random: %s back-pressure", heavy ? "heavy" : "light");
      generator_mode = 0;
      start_random(100, 24);
      for (int s = 0; s < SLICES; s++)
        while (generated[s] < generate_limit && waited < 20000) begin
          @(posedge guard_clk);
          waited++;
        end
      drain(8000);
      $display("random: %0d reads (%0d poisoned locally), %0d write done (%0d with poison), %0d retries, %0d fabric writes",
               count_read, count_local, count_done, count_poisoned, count_retry, count_fabric_writes);
      check_error_log();
    endtask

  endclass

  Bench bench = new;

  int guard_release_edges = 0;

  always @(posedge guard_clk) begin
    cycle++;
    if (link_direct) begin
      bench.direct_edge();
      link_req_valid <= direct_req_valid;
      link_req_data <= direct_req_data;
      link_wr_valid <= direct_wr_valid;
      link_wr_data <= direct_wr_data;
      link_wr_mac <= direct_wr_mac;
      link_wr_last <= direct_wr_last;
      link_rsp_ready <= '0;
    end
    if (!guard_rst_n || guard_flush) begin
      guard_reset_edges++;
      if ((guard_reset_edges >= GUARD_READY_EDGE || test_mode) && !guard_rst_n) begin
        if (link_req_ready != '0 || link_wr_ready != '0 || fabric_rsp_ready != '0)
          bench.fail($sformatf("guard reset: a slice takes a transfer %0d edges after the fall (link_req_ready %h link_wr_ready %h fabric_rsp_ready %h)",
                         guard_reset_edges, link_req_ready, link_wr_ready, fabric_rsp_ready));
        if (link_rsp_valid != '0 || fabric_req_valid != '0 || fabric_wr_valid != '0)
          bench.fail($sformatf("guard reset: a slice offers a transfer %0d edges after the fall (link_rsp_valid %h fabric_req_valid %h fabric_wr_valid %h)",
                         guard_reset_edges, link_rsp_valid, fabric_req_valid, fabric_wr_valid));
      end
      bench.flush_guard_side();
      if (!link_direct) begin
        link_req_valid <= '0;
        link_wr_valid <= '0;
        link_rsp_ready <= '0;
      end
      fabric_req_ready <= '0;
      fabric_wr_ready <= '0;
      fabric_rsp_valid <= '0;
      last_link_rsp_valid <= '0;
      last_fabric_req_valid <= '0;
      last_fabric_wr_valid <= '0;
    end else begin
      guard_reset_edges = 0;
      next_link_req_valid = link_req_valid;
      next_link_req_data = link_req_data;
      next_link_wr_valid = link_wr_valid;
      next_link_wr_data = link_wr_data;
      next_link_wr_mac = link_wr_mac;
      next_link_wr_last = link_wr_last;
      next_fabric_rsp_valid = fabric_rsp_valid;
      next_fabric_rsp_data = fabric_rsp_data;
      next_fabric_rsp_poison = fabric_rsp_poison;
      next_fabric_rsp_tag = fabric_rsp_tag;
      next_fabric_rsp_last = fabric_rsp_last;

      for (int s = 0; s < SLICES; s++) begin
        // check that offered payloads hold until taken
        if (last_link_rsp_valid[s] && !last_link_rsp_ready[s]) begin
          if (!link_rsp_valid[s])
            bench.fail($sformatf("slice %0d: link_rsp_valid fell before the beat was taken", s));
          else if (link_rsp_data[256*s +: 256] != last_link_rsp_data[256*s +: 256] ||
                   link_rsp_poison[s] != last_link_rsp_poison[s] || link_rsp_tag[14*s +: 14] != last_link_rsp_tag[14*s +: 14] ||
                   link_rsp_kind[2*s +: 2] != last_link_rsp_kind[2*s +: 2] || link_rsp_last[s] != last_link_rsp_last[s])
            bench.fail($sformatf("slice %0d: link response payload changed while waiting", s));
        end
        if (last_fabric_req_valid[s] && !last_fabric_req_ready[s]) begin
          if (!fabric_req_valid[s] || fabric_req_data[64*s +: 64] != last_fabric_req_data[64*s +: 64])
            bench.fail($sformatf("slice %0d: fabric request withdrawn or changed while waiting", s));
        end
        if (last_fabric_wr_valid[s] && !last_fabric_wr_ready[s]) begin
          if (!fabric_wr_valid[s] || fabric_wr_data[256*s +: 256] != last_fabric_wr_data[256*s +: 256] ||
              fabric_wr_poison[s] != last_fabric_wr_poison[s] || fabric_wr_last[s] != last_fabric_wr_last[s])
            bench.fail($sformatf("slice %0d: fabric write beat withdrawn or changed while waiting", s));
        end

        // record when a new fabric request first shows valid
        if (fabric_req_valid[s] && !(last_fabric_req_valid[s] && !last_fabric_req_ready[s])) begin
          automatic longint key = bench.tag_key(s, fabric_req_data[64*s + 50 +: 14]);
          if (open_table.exists(key) && open_table[key].fabric_valid_cycle < 0)
            open_table[key].fabric_valid_cycle = cycle;
        end

        // fabric side handshakes first
        if (fabric_rsp_valid[s] && fabric_rsp_ready[s]) begin
          bench.on_fabric_response_beat(s);
          next_fabric_rsp_valid[s] = 1'b0;
        end
        if (fabric_req_valid[s] && fabric_req_ready[s]) begin
          bench.on_fabric_request(s, fabric_req_data[64*s +: 64]);
          if (fabric_req_budget[s] > 0)
            fabric_req_budget[s]--;
        end
        if (fabric_wr_valid[s] && fabric_wr_ready[s])
          bench.on_fabric_write_beat(s, fabric_wr_data[256*s +: 256], fabric_wr_poison[s], fabric_wr_last[s]);

        // link side handshakes
        if (!link_direct && link_req_valid[s] && link_req_ready[s]) begin
          if (offer[s] != null)
            bench.on_request_taken(offer[s]);
          offer[s] = null;
          next_link_req_valid[s] = 1'b0;
        end
        if (!link_direct && link_wr_valid[s] && link_wr_ready[s]) begin
          if (write_beat[s] == 1) begin
            bench.on_last_beat(write_queue[s][0].request);
            void'(write_queue[s].pop_front());
            write_beat[s] = 0;
          end else begin
            write_beat[s] = 1;
          end
          next_link_wr_valid[s] = 1'b0;
        end
        if (!link_direct && link_rsp_valid[s] && link_rsp_ready[s])
          bench.on_response_beat(s, link_rsp_kind[2*s +: 2], link_rsp_tag[14*s +: 14], link_rsp_data[256*s +: 256],
                           link_rsp_poison[s], link_rsp_last[s]);

        bench.fabric_commit(s);
        if (wait_watch)
          bench.watch_oldest_write(s);

        // random traffic
        if (generator_on[s] && new_queue[s].size() == 0 && generated[s] < generate_limit) begin
          if (generator_mode == 1)
            bench.generate_workload(s);
          else if (generator_mode == 2)
            bench.generate_wait_request(s);
          else
            bench.generate_request(s);
        end

        // next request offer
        if (!next_link_req_valid[s] && !bench.chance(request_idle_pct)) begin
          automatic Request r = null;
          if (resend_queue[s].size() > 0 && resend_queue[s][0].resend_cycle <= cycle)
            r = resend_queue[s].pop_front();
          else if (new_queue[s].size() > 0 && (open_count[s] < MAX_OPEN || open_limit_off[s]))
            r = new_queue[s].pop_front();
          if (r != null) begin
            if (!r.opened)
              bench.open_request(r);
            offer[s] = r;
            next_link_req_valid[s] = 1'b1;
            next_link_req_data[64*s +: 64] = r.word();
          end
        end

        // next write beat
        if (!next_link_wr_valid[s] && write_queue[s].size() > 0 && !write_hold[s] && !bench.chance(write_idle_pct)) begin
          automatic WriteBeats beats = write_queue[s][0];
          next_link_wr_valid[s] = 1'b1;
          next_link_wr_data[256*s +: 256] = beats.data[256*write_beat[s] +: 256];
          next_link_wr_mac[64*s +: 64] = (write_beat[s] == 1) ? beats.mac : 64'h0;
          if (beats.request.swapped_last)
            next_link_wr_last[s] = write_beat[s] == 0;
          else
            next_link_wr_last[s] = write_beat[s] == 1 || beats.request.early_last;
        end

        // next fabric read beat
        if (!next_fabric_rsp_valid[s] && fabric_return[s].size() > 0 && !fabric_hold[s] &&
            fabric_return[s][0].ready_cycle <= cycle) begin
          automatic FabricOp op = fabric_return[s][0];
          automatic int beat = fabric_return_beat[s];
          if (beat == 0 && op.request != null && op.request.fabric_offer_cycle < 0)
            op.request.fabric_offer_cycle = cycle + 1;
          next_fabric_rsp_valid[s] = 1'b1;
          next_fabric_rsp_data[256*s +: 256] = op.data[256*beat +: 256];
          next_fabric_rsp_poison[s] = op.poison[beat];
          next_fabric_rsp_tag[14*s +: 14] = op.tag;
          next_fabric_rsp_last[s] = beat == 1;
        end

        // a stalled slice takes responses only in the first stall_open cycles of each period
        next_link_rsp_ready[s] = bench.chance(response_ready_pct) &&
                                 !(s == stall_slice && int'(cycle % longint'(stall_period)) >= stall_open);
        if (fabric_req_pct[s] >= 0)
          next_fabric_req_ready[s] = bench.chance(fabric_req_pct[s]) && fabric_req_budget[s] != 0;
        else
          next_fabric_req_ready[s] = bench.chance(fabric_ready_pct) && fabric_req_budget[s] != 0;
        if (fabric_wr_one_in[s] > 0)
          next_fabric_wr_ready[s] = bench.random32() % 32'(fabric_wr_one_in[s]) == 0;
        else
          next_fabric_wr_ready[s] = bench.chance(fabric_ready_pct);
      end

      last_link_rsp_valid <= link_rsp_valid;
      last_link_rsp_ready <= link_rsp_ready;
      last_fabric_req_valid <= fabric_req_valid;
      last_fabric_req_ready <= fabric_req_ready;
      last_fabric_wr_valid <= fabric_wr_valid;
      last_fabric_wr_ready <= fabric_wr_ready;
      last_link_rsp_data <= link_rsp_data;
      last_link_rsp_poison <= link_rsp_poison;
      last_link_rsp_tag <= link_rsp_tag;
      last_link_rsp_kind <= link_rsp_kind;
      last_link_rsp_last <= link_rsp_last;
      last_fabric_req_data <= fabric_req_data;
      last_fabric_wr_data <= fabric_wr_data;
      last_fabric_wr_poison <= fabric_wr_poison;
      last_fabric_wr_last <= fabric_wr_last;

      if (!link_direct) begin
        link_req_valid <= next_link_req_valid;
        link_req_data <= next_link_req_data;
        link_wr_valid <= next_link_wr_valid;
        link_wr_data <= next_link_wr_data;
        link_wr_mac <= next_link_wr_mac;
        link_wr_last <= next_link_wr_last;
        link_rsp_ready <= next_link_rsp_ready;
      end
      fabric_req_ready <= next_fabric_req_ready;
      fabric_wr_ready <= next_fabric_wr_ready;
      fabric_rsp_valid <= next_fabric_rsp_valid;
      fabric_rsp_data <= next_fabric_rsp_data;
      fabric_rsp_poison <= next_fabric_rsp_poison;
      fabric_rsp_tag <= next_fabric_rsp_tag;
      fabric_rsp_last <= next_fabric_rsp_last;
    end
  end

  // Record write done times for the throughput figure
  always @(posedge guard_clk) begin
    if (guard_rst_n)
      for (int s = 0; s < SLICES; s++)
        if (link_rsp_valid[s] && link_rsp_ready[s] && link_rsp_kind[2*s +: 2] == KIND_DONE)
          done_cycles[s].push_back(cycle);
  end

  // Check that fabric_rsp_ready falls behind a waiting local response unless a fabric response is between its
  // beats. The ready flop follows the cycle in which the local response waited. Only a beat not yet offered on
  // link_rsp holds it low, so the rule applies while the first beat of a local read waits.
  bit fabric_open [SLICES];
  bit local_waited [SLICES];

  always @(posedge guard_clk) begin
    for (int s = 0; s < SLICES; s++) begin
      if (!guard_rst_n || guard_flush) begin
        fabric_open[s] = 1'b0;
        local_waited[s] = 1'b0;
      end else begin
        if (local_waited[s] && fabric_rsp_ready[s])
          bench.fail($sformatf("slice %0d: fabric_rsp_ready high while a local response waited", s));
        if (fabric_rsp_valid[s] && fabric_rsp_ready[s])
          fabric_open[s] = !fabric_rsp_last[s];
        local_waited[s] = link_rsp_valid[s] && !link_rsp_ready[s] && !fabric_open[s] && bench.local_response(s) &&
                          link_rsp_kind[2*s +: 2] == KIND_READ && !link_rsp_last[s];
      end
    end
  end

  // Check the edges at which the slices leave a guard reset
  always @(posedge guard_clk) begin
    if (!guard_rst_n || test_mode) begin
      guard_release_edges = 0;
    end else if (guard_release_edges < GUARD_READY_EDGE) begin
      guard_release_edges++;
      if (guard_release_edges < GUARD_READY_EDGE && (link_req_ready != '0 || link_wr_ready != '0 || fabric_rsp_ready != '0))
        bench.fail($sformatf("guard reset: a slice takes a transfer %0d edges after the release (link_req_ready %h link_wr_ready %h fabric_rsp_ready %h)",
                             guard_release_edges, link_req_ready, link_wr_ready, fabric_rsp_ready));
      if (guard_release_edges < GUARD_READY_EDGE && (link_rsp_valid != '0 || fabric_req_valid != '0 || fabric_wr_valid != '0))
        bench.fail($sformatf("guard reset: a slice offers a transfer %0d edges after the release (link_rsp_valid %h fabric_req_valid %h fabric_wr_valid %h)",
                             guard_release_edges, link_rsp_valid, fabric_req_valid, fabric_wr_valid));
      if (guard_release_edges == GUARD_READY_EDGE && (link_req_ready != '1 || fabric_rsp_ready != '1))
        bench.fail($sformatf("guard reset: a slice is not ready %0d edges after the release (link_req_ready %h fabric_rsp_ready %h)",
                             guard_release_edges, link_req_ready, fabric_rsp_ready));
    end
  end

  // Check how long fabric read data waits with fabric_rsp_ready low, in the runs that bound it
  int fabric_wait [SLICES];
  bit fabric_wait_failed [SLICES];

  always @(posedge guard_clk) begin
    for (int s = 0; s < SLICES; s++) begin
      if (!guard_rst_n || guard_flush || !fabric_rsp_valid[s] || fabric_rsp_ready[s]) begin
        fabric_wait[s] = 0;
        fabric_wait_failed[s] = 1'b0;
      end else begin
        fabric_wait[s]++;
        if (fabric_wait_limit > 0 && fabric_wait[s] > fabric_wait_most)
          fabric_wait_most = fabric_wait[s];
        if (fabric_wait_limit > 0 && fabric_wait[s] > fabric_wait_limit && !fabric_wait_failed[s]) begin
          bench.fail($sformatf("slice %0d: fabric read beat of tag %0h has waited %0d cycles with fabric_rsp_ready low",
                               s, fabric_rsp_tag[14*s +: 14], fabric_wait[s]));
          fabric_wait_failed[s] = 1'b1;
        end
      end
    end
  end

  always @(posedge fabric_clk)
    fabric_cycle++;

  // Print the handshakes of one slice with +trace_slice=N
  int trace_slice = -1;

  initial
    if (!$value$plusargs("trace_slice=%d", trace_slice))
      trace_slice = -1;

  always @(posedge guard_clk)
    if (trace_slice >= 0 && guard_rst_n) begin
      automatic int s = trace_slice;
      if (link_req_valid[s] && link_req_ready[s])
        $display("trace %0d link_req %h", cycle, link_req_data[64*s +: 64]);
      if (link_wr_valid[s] && link_wr_ready[s])
        $display("trace %0d link_wr last %b mac %h", cycle, link_wr_last[s], link_wr_mac[64*s +: 64]);
      if (link_rsp_valid[s] && link_rsp_ready[s])
        $display("trace %0d link_rsp kind %0d tag %h poison %b last %b", cycle, link_rsp_kind[2*s +: 2],
                 link_rsp_tag[14*s +: 14], link_rsp_poison[s], link_rsp_last[s]);
      if (fabric_req_valid[s] && fabric_req_ready[s])
        $display("trace %0d fabric_req %h", cycle, fabric_req_data[64*s +: 64]);
      if (fabric_wr_valid[s] && fabric_wr_ready[s])
        $display("trace %0d fabric_wr last %b poison %b", cycle, fabric_wr_last[s], fabric_wr_poison[s]);
      if (fabric_rsp_valid[s] && fabric_rsp_ready[s])
        $display("trace %0d fabric_rsp tag %h last %b", cycle, fabric_rsp_tag[14*s +: 14], fabric_rsp_last[s]);
      if (link_req_valid[s] && !link_req_ready[s])
        $display("trace %0d link_req waits", cycle);
      if (link_wr_valid[s] && !link_wr_ready[s])
        $display("trace %0d link_wr waits", cycle);
    end

  // Print the AHB port at every fabric edge with +trace_ahb
  bit trace_ahb = 1'b0;

  initial
    trace_ahb = $test$plusargs("trace_ahb");

  always @(posedge fabric_clk)
    if (trace_ahb)
      $display("ahb %0t rst %b sel %b trans %0d addr %03h write %b size %0d wdata %08h ready %b resp %b rdata %08h",
               $time, fabric_rst_n, ahb_hsel, ahb_htrans, ahb_haddr, ahb_hwrite, ahb_hsize, ahb_hwdata,
               ahb_hreadyout, ahb_hresp, ahb_hrdata);

  // Watchdog
  initial begin
    #(60us);
    bench.fail("watchdog: run did not finish in 60 us of simulated time");
    $display("BENCH FAIL watchdog");
    $finish;
  end

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "random";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = random_state ^ (64'(seed) * 64'hD1B5_4A32_D192_ED03);
    for (int s = 0; s < SLICES; s++) begin
      next_tag[s] = 14'(s * 97);
      fabric_hold[s] = 1'b0;
      write_hold[s] = 1'b0;
      fabric_req_budget[s] = -1;
      fabric_req_pct[s] = -1;
      fabric_wr_one_in[s] = 0;
      wait_case[s] = WAIT_WRITES;
    end
    for (int k = 0; k < 64; k++) begin
      key_attr[k] = '0;
      key_value[k] = '0;
    end
    $display("run %s seed %0d, guard clock %0.3f ns", test_name, seed, guard_period_ns);
    bench.reset_all();
    case (test_name)
      "workload": bench.run_workload();
      "latency": bench.run_latency();
      "ownership": bench.run_ownership();
      "mac_failure": bench.run_mac_failure();
      "tracker": bench.run_tracker();
      "order_full": bench.run_order_full();
      "config": bench.run_config();
      "ahb": bench.run_ahb();
      "reset_guard": bench.run_reset_guard();
      "reset_fabric": bench.run_reset_fabric();
      "reset_min": bench.run_reset_min();
      "key_resend": bench.run_key_resend();
      "write_wait": bench.run_write_wait();
      "random": bench.run_random();
      default: bench.fail($sformatf("unknown test %s", test_name));
    endcase
    $display("run %s ended at guard cycle %0d, %0d failures", test_name, cycle, fail_count);
    if (fail_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d checks failed", fail_count);
    $finish;
  end

endmodule
