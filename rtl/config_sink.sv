// Configuration sink

module config_sink
  import guard_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  test_mode,
  input  logic                  test_enable,

  input  logic                  cfg_valid,
  input  logic [7:0]            cfg_addr,
  input  logic [63:0]           cfg_data,
  output logic                  cfg_busy,

  // Range staging and commit
  output range_t [RANGES-1:0]   staged,
  output logic                  commit,
  output logic                  epoch,

  // Key load
  output logic                  load_pending,
  output logic                  load_start,
  output logic [KEY_BITS-1:0]   load_key,
  input  logic                  key_in_pipe,
  input  logic                  key_in_slots,
  input  logic                  key_in_tracker,
  input  logic [63:0]           key_in_engine,
  output logic                  attr_steal,
  output logic                  attr_write,
  output logic [ATTR_BITS-1:0]  attr_write_data,
  output logic                  key_write_valid,
  input  logic                  key_write_ready,
  output logic [255:0]          key_write_data,

  // Old work after a commit
  input  logic                  old_in_pipe,
  input  logic                  old_in_slots,
  input  logic                  old_in_tracker,
  input  logic [1:0]            read_issue,
  input  logic                  read_issue_old,
  input  logic                  read_issue_key,
  input  logic                  read_return
);

  typedef enum logic [1:0] {
    LOAD_WAIT  = 2'd0,
    LOAD_GAP   = 2'd1,
    LOAD_ATTR  = 2'd2,
    LOAD_KEY   = 2'd3
  } load_state_t;

  logic                 write_base [RANGES];
  logic                 write_limit [RANGES];
  logic                 base_clk [RANGES];
  logic                 limit_clk [RANGES];
  logic [3:0]           write_word;
  logic                 word_clk [4];
  logic [63:0]          key_word [4];
  logic                 write_attr;
  logic                 attr_clk;
  logic [ATTR_BITS-1:0] key_attr;
  logic                 wipe_staging;
  logic                 load_command;
  logic                 commit_command;
  load_state_t          load_state;
  logic                 key_clear;
  logic                 load_done;
  logic                 draining;
  logic                 just_committed;
  logic                 old_work;
  logic [6:0]           reads_open;
  logic [6:0]           reads_open_next;
  logic [6:0]           reads_open_less;
  logic [6:0]           reads_open_more;
  logic [6:0]           reads_open_more2;
  logic                 returned;
  logic [6:0]           reads_old;
  logic                 key_read_issued;
  logic [6:0]           reads_key;

  // Decode the bus
  assign commit_command = cfg_valid & (cfg_addr == CFG_RANGE_COMMIT);
  assign load_command = cfg_valid & (cfg_addr == CFG_KEY_LOAD) & !load_pending;
  assign load_start = load_command;
  assign commit = commit_command & !draining & !reset;

  always_comb begin
    for (int n = 0; n < RANGES; n++) begin
      write_base[n] = cfg_valid & (cfg_addr == CFG_RANGE_BASE + 8'(n));
      write_limit[n] = cfg_valid & (cfg_addr == CFG_RANGE_LIMIT + 8'(n));
    end
    for (int w = 0; w < 4; w++) begin
      write_word[w] = cfg_valid & (cfg_addr == CFG_KEY_WORD + 8'(w)) & !load_pending;
    end
  end

  assign write_attr = cfg_valid & (cfg_addr == CFG_KEY_ATTR) & !load_pending;

  // Stage range entries
  for (genvar n = 0; n < RANGES; n++) begin : g_range
    clock_gate u_base_gate (
      .clk         (clk),
      .enable      (write_base[n]),
      .reset       (reset),
      .test_enable (test_enable),
      .gated_clk   (base_clk[n])
    );

    clock_gate u_limit_gate (
      .clk         (clk),
      .enable      (write_limit[n]),
      .reset       (reset),
      .test_enable (test_enable),
      .gated_clk   (limit_clk[n])
    );

    logic [LINE_BITS-1:0] base;
    logic [LINE_BITS-1:0] limit;
    logic [KEY_BITS-1:0]  owner;
    logic                 valid;

    always_ff @(posedge base_clk[n]) begin
      base <= cfg_data[LINE_BITS-1:0];
    end

    always_ff @(posedge limit_clk[n]) begin
      limit <= cfg_data[LINE_BITS-1:0];
      owner <= cfg_data[45:40];
      valid <= cfg_data[63] & !reset;
    end

    assign staged[n] = {base, limit, owner, valid};
  end

  // Stage the key, cleared after a load, in reset and in test mode
  assign wipe_staging = load_done | test_mode | reset;

  for (genvar w = 0; w < 4; w++) begin : g_word
    clock_gate u_word_gate (
      .clk         (clk),
      .enable      (write_word[w] | load_done),
      .reset       (reset),
      .test_enable (test_enable),
      .gated_clk   (word_clk[w])
    );

    logic [63:0] word;

    always_ff @(posedge word_clk[w]) begin
      word <= wipe_staging ? '0 : cfg_data;
    end

    assign key_word[w] = word;
  end

  clock_gate u_attr_gate (
    .clk         (clk),
    .enable      (write_attr | load_done),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (attr_clk)
  );

  always_ff @(posedge attr_clk) begin
    key_attr <= wipe_staging ? '0 : cfg_data[ATTR_BITS-1:0];
  end

  assign key_write_data = {key_word[3], key_word[2], key_word[1], key_word[0]};
  assign attr_write_data = key_attr;

  // Wait until nothing holds the key, then steal one lookup cycle
  always_ff @(posedge clk) begin
    key_clear <= load_pending
               & !(key_in_pipe | key_in_slots | key_in_tracker | key_in_engine[load_key])
               & !key_read_issued
               & (reads_key == 0);
  end

  assign attr_steal = load_pending & (load_state == LOAD_WAIT) & key_clear;
  assign attr_write = load_pending & (load_state == LOAD_ATTR);
  assign key_write_valid = load_pending & ((load_state == LOAD_ATTR) | (load_state == LOAD_KEY));
  assign load_done = key_write_valid & key_write_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      load_pending <= 1'b0;
      load_state <= LOAD_WAIT;
    end else if (load_command) begin
      load_pending <= 1'b1;
      load_state <= LOAD_WAIT;
    end else if (load_done) begin
      load_pending <= 1'b0;
      load_state <= LOAD_WAIT;
    end else if (attr_steal) begin
      load_state <= LOAD_GAP;
    end else if (load_state == LOAD_GAP) begin
      load_state <= LOAD_ATTR;
    end else if (load_state == LOAD_ATTR) begin
      load_state <= LOAD_KEY;
    end
  end

  always_ff @(posedge clk) begin
    if (load_command) begin
      load_key <= cfg_data[KEY_BITS-1:0];
    end
  end

  // Count fabric reads that have not returned, and those issued before the commit
  // Count a returned read a cycle late, since the return follows the link
  // response handshake. Each count then stays high one cycle longer.
  always_ff @(posedge clk) begin
    if (reset) begin
      returned <= 1'b0;
    end else begin
      returned <= read_return;
    end
  end

  // Form each step from the register and select it with the late issue
  // The select is written as an AND-OR, because synthesis folds a mux of
  // sums back into one adder with the late issue at its input.
  assign reads_open_less = reads_open - 7'd1;
  assign reads_open_more = reads_open + 7'd1;
  assign reads_open_more2 = reads_open + 7'd2;

  always_comb begin
    logic step_less;
    logic step_more;
    logic step_more2;
    logic step_none;
    step_less = returned & (read_issue == 2'd0);
    step_more = returned ? (read_issue == 2'd2) : (read_issue == 2'd1);
    step_more2 = !returned & (read_issue == 2'd2);
    step_none = !(step_less | step_more | step_more2);
    reads_open_next = ({7{step_less}} & reads_open_less)
                    | ({7{step_more}} & reads_open_more)
                    | ({7{step_more2}} & reads_open_more2)
                    | ({7{step_none}} & reads_open);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      reads_open <= '0;
      reads_old <= '0;
    end else begin
      reads_open <= reads_open_next;
      if (commit | read_issue_old) begin
        reads_old <= reads_open_next;
      end else if (returned && reads_old != 0) begin
        reads_old <= reads_old - 7'd1;
      end
    end
  end

  // Count the reads a key load waits for. A read of the load's key that leaves
  // after the command (held, or in the pipeline then) renews the count too.
  always_ff @(posedge clk) begin
    if (reset) begin
      key_read_issued <= 1'b0;
      reads_key <= '0;
    end else begin
      key_read_issued <= load_pending & read_issue_key;
      if (load_command | (load_pending & key_read_issued)) begin
        reads_key <= reads_open_next;
      end else if (returned && reads_key != 0) begin
        reads_key <= reads_key - 7'd1;
      end
    end
  end

  // Drain old work after a commit
  always_ff @(posedge clk) begin
    old_work <= old_in_pipe | old_in_slots | old_in_tracker | (reads_old != 0);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      epoch <= 1'b0;
      draining <= 1'b0;
      just_committed <= 1'b0;
    end else begin
      just_committed <= commit;
      if (commit) begin
        epoch <= !epoch;
        draining <= 1'b1;
      end else if (draining && !just_committed && !old_work) begin
        draining <= 1'b0;
      end
    end
  end

  assign cfg_busy = load_pending | draining;

endmodule
