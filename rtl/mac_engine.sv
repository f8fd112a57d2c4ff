// Line MAC engine

module mac_engine #(
  parameter int ROUNDS = 4
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_mode,
  input  logic         test_enable,
  input  logic         line_valid,
  output logic         line_ready,
  input  logic [5:0]   line_slot,
  input  logic [5:0]   line_key,
  input  logic [39:0]  line_address,
  input  logic [255:0] line_half0,
  input  logic [255:0] line_half1,
  input  logic [63:0]  line_mac,
  output logic         result_valid,
  output logic [5:0]   result_slot,
  output logic         result_pass,
  output logic [63:0]  key_in_use,
  input  logic         key_write_valid,
  output logic         key_write_ready,
  input  logic [5:0]   key_write_id,
  input  logic [255:0] key_write_data
);

  localparam int PASSES = 72 / ROUNDS;
  localparam int LANES = ROUNDS / 2;
  localparam int SLOT_BITS = $clog2(ROUNDS);
  localparam int LANE_BITS = (LANES > 1) ? $clog2(LANES) : 1;
  localparam int PASS_BITS = $clog2(PASSES);
  localparam logic [63:0] KEY_PARITY = 64'h1BD1_1BDA_A9FC_1A22;

  logic                 wipe;
  logic                 key_read;
  logic [5:0]           key_address;
  logic [255:0]         key_read_data;
  logic                 key_fetch;
  logic                 key_settle;
  logic                 key_clk;
  logic [255:0]         staged_key_words;
  logic                 fresh_clk;
  logic [127:0]         fresh_partial01;
  logic [127:0]         fresh_partial23;
  logic [63:0]          fresh_sum01_next;
  logic [63:0]          fresh_word1_next;
  logic [63:0]          fresh_sum23_next;
  logic [63:0]          fresh_sum01;
  logic [63:0]          fresh_word1;
  logic [63:0]          fresh_sum23;

  logic                 staging_clk;
  logic                 line_clk;
  logic                 staged_valid;
  logic [5:0]           staged_slot;
  logic [5:0]           staged_key;
  logic [39:0]          staged_address;
  logic [255:0]         staged_half0;
  logic [255:0]         staged_half1;
  logic [63:0]          staged_mac;

  logic                 loop_clk;
  logic                 loop_enable;
  logic [SLOT_BITS-1:0] phase;
  logic                 entering;
  logic                 enter_half0;
  logic                 enter_early;
  logic                 entering_early;
  (* keep *) logic       fresh;
  (* keep *) logic [3:0] fresh_copy;
  logic                 finishing;
  logic [ROUNDS-1:0]    valid;
  logic [PASS_BITS-1:0] pass [ROUNDS];
  logic [ROUNDS-1:0]    valid_next;
  logic [PASS_BITS-1:0] pass_next [ROUNDS];
  logic [SLOT_BITS-1:0] slot [ROUNDS];
  logic [LANE_BITS-1:0] lane [ROUNDS];
  logic [ROUNDS-1:0]    half;
  logic [255:0]         state [ROUNDS];
  logic [255:0]         round_out [ROUNDS];
  logic [255:0]         fresh_block;
  logic [255:0]         loop_block;

  logic [LANES-1:0]     lane_valid;
  logic [319:0]         lane_key [LANES];
  logic [39:0]          lane_address [LANES];
  logic [63:0]          lane_mac [LANES];
  logic [5:0]           lane_slot [LANES];
  logic [5:0]           lane_key_id [LANES];
  logic [LANE_BITS-1:0] exit_lane;
  logic [63:0]          final_sum;
  logic [63:0]          final_carry;
  logic [63:0]          final_word;

  logic                 result_clk;
  logic [63:0]          cipher0;
  logic                 check_valid;
  logic [63:0]          check_cipher;
  logic [63:0]          check_expect;
  logic [5:0]           check_slot;
  logic [5:0]           check_key;

  // Reduce three operands to two in carry-save form
  function automatic logic [127:0] compress(input logic [63:0] a, input logic [63:0] b, input logic [63:0] c);
    logic [63:0] sum_bits;
    logic [62:0] carry_bits;
    sum_bits = a ^ b ^ c;
    carry_bits = (a[62:0] & b[62:0]) | (a[62:0] & c[62:0]) | (b[62:0] & c[62:0]);
    return {carry_bits, 1'b0, sum_bits};
  endfunction

  // Clear key-bearing flops in reset and test mode
  assign wipe = reset | test_mode;

  // Share the key SRAM, engine read first
  assign key_read = line_valid & line_ready;
  assign key_write_ready = key_write_valid & !key_read & !reset;
  assign key_address = key_read ? line_key : key_write_id;

  sram_64x256 u_keys (
    .clk        (clk),
    .enable     (key_read | key_write_ready),
    .write      (key_write_ready),
    .address    (key_address),
    .write_data (key_write_data),
    .read_data  (key_read_data),
    .read_block (test_mode)
  );

  // Stage one line ahead of the loop
  assign line_ready = !staged_valid & !reset;

  clock_gate u_staging_gate (
    .clk         (clk),
    .enable      (key_read | entering),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (staging_clk)
  );

  always_ff @(posedge staging_clk) begin
    if (reset || entering) begin
      staged_valid <= 1'b0;
      staged_key <= '0;
    end else if (key_read) begin
      staged_valid <= 1'b1;
      staged_key <= line_key;
    end
  end

  // Register the key read data before any key arithmetic
  // The SRAM clock-to-output leaves too little of the cycle for the subkey
  // adders, so the staged line waits one cycle for its key register and one
  // more for the subkey 0 words formed from it.
  always_ff @(posedge clk) begin
    if (reset) begin
      key_fetch <= 1'b0;
      key_settle <= 1'b0;
    end else begin
      key_fetch <= key_read;
      key_settle <= key_fetch;
    end
  end

  clock_gate u_key_gate (
    .clk         (clk),
    .enable      (key_fetch | entering),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (key_clk)
  );

  // Clear the key as the line enters the loop, its lane then holds it
  always_ff @(posedge key_clk) begin
    if (wipe || entering) begin
      staged_key_words <= '0;
    end else begin
      staged_key_words <= key_read_data;
    end
  end

  // Form subkey 0 of the staged line a cycle ahead of its entry
  // Half 0 takes the words formed after the key register fills, and half 1
  // the words formed again as half 0 enters, since only t1 differs. The
  // registered key_settle stands for the half, because the words are only
  // taken in the settle cycle (t1 = 0) or as half 0 enters (t1 = 1), and
  // the late entry decision would otherwise feed the adder.
  assign fresh_partial01 = compress(staged_key_words[63:0], staged_key_words[127:64], 64'(staged_address));
  assign fresh_partial23 = compress(staged_key_words[191:128], staged_key_words[255:192], 64'(!key_settle));

  mac_adder u_fresh_sum01 (
    .a   (fresh_partial01[63:0]),
    .b   (fresh_partial01[127:64]),
    .sum (fresh_sum01_next)
  );

  mac_adder u_fresh_word1 (
    .a   (staged_key_words[127:64]),
    .b   (64'(staged_address)),
    .sum (fresh_word1_next)
  );

  mac_adder u_fresh_sum23 (
    .a   (fresh_partial23[63:0]),
    .b   (fresh_partial23[127:64]),
    .sum (fresh_sum23_next)
  );

  clock_gate u_fresh_gate (
    .clk         (clk),
    .enable      (key_settle | fresh),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (fresh_clk)
  );

  always_ff @(posedge fresh_clk) begin
    if (wipe || entering) begin
      fresh_sum01 <= '0;
      fresh_word1 <= '0;
      fresh_sum23 <= '0;
    end else begin
      fresh_sum01 <= fresh_sum01_next;
      fresh_word1 <= fresh_word1_next;
      fresh_sum23 <= fresh_sum23_next;
    end
  end

  // Capture the line itself with no reset, since staged_valid qualifies it
  clock_gate u_line_gate (
    .clk         (clk),
    .enable      (key_read),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (line_clk)
  );

  always_ff @(posedge line_clk) begin
    staged_slot <= line_slot;
    staged_address <= line_address;
    staged_half0 <= line_half0;
    staged_half1 <= line_half1;
    staged_mac <= line_mac;
  end

  // Locate the ring slot, lane and half held by each stage
  always_comb begin
    for (int k = 0; k < ROUNDS; k++) begin
      slot[k] = phase - SLOT_BITS'(k);
      lane[k] = LANE_BITS'(slot[k] >> 1);
      half[k] = slot[k][0];
    end
  end

  // Enter half 0 into an even slot as it frees, half 1 right behind it
  assign finishing = valid[ROUNDS-1] & (pass[ROUNDS-1] == PASS_BITS'(PASSES - 1));
  assign enter_half0 = staged_valid & !key_fetch & !key_settle & !entering & !half[ROUNDS-1] & (!valid[ROUNDS-1] | finishing);
  assign fresh_block = entering ? staged_half1 : staged_half0;
  assign loop_block = round_out[ROUNDS-1] & {256{!finishing}};

  assign loop_enable = staged_valid | (|valid);

  clock_gate u_loop_gate (
    .clk         (clk),
    .enable      (loop_enable),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (loop_clk)
  );

  // Register the fresh select a cycle ahead
  // fresh stands for enter_half0 | entering and is formed from the values
  // that their registers take at this edge, so the select of state[0] and the
  // subkey registers starts at a flop. A staged line can enter at the next
  // edge only if it is not entering now and its key has settled, and if the
  // stage before the last holds an even slot that is free or on its last
  // pass. The loop gate also opens on test_enable, and entering holds while
  // the gate is shut.
  assign enter_early = staged_valid & !entering & !key_fetch & half[ROUNDS-1]
                     & (!valid[ROUNDS-2] | (pass[ROUNDS-2] == PASS_BITS'(PASSES - 1)));
  assign entering_early = (loop_enable | test_enable) ? enter_half0 : entering;

  // Give each 64-bit word of state[0] a select copy of its own
  // fresh drives the control and the subkey registers. All five flops load the
  // same value and are kept, since synthesis would otherwise merge them.
  always_ff @(posedge clk) begin
    if (reset) begin
      fresh <= 1'b0;
      fresh_copy <= '0;
    end else begin
      fresh <= enter_early | entering_early;
      fresh_copy <= {4{enter_early | entering_early}};
    end
  end

  // Form the next pass counts, which the key schedules look up a cycle ahead
  always_comb begin
    valid_next[0] = fresh | (valid[ROUNDS-1] & !finishing);
    pass_next[0] = (fresh || finishing) ? '0 : pass[ROUNDS-1] + 1'b1;
    for (int k = 1; k < ROUNDS; k++) begin
      valid_next[k] = valid[k-1];
      pass_next[k] = pass[k-1];
    end
    if (reset) begin
      valid_next = '0;
      for (int k = 0; k < ROUNDS; k++) begin
        pass_next[k] = '0;
      end
    end
  end

  // Advance the ring control
  always_ff @(posedge loop_clk) begin
    if (reset) begin
      phase <= '0;
      entering <= 1'b0;
    end else begin
      phase <= phase + 1'b1;
      entering <= enter_half0;
    end
    valid <= valid_next;
    for (int k = 0; k < ROUNDS; k++) begin
      pass[k] <= pass_next[k];
    end
  end

  // Advance the block states
  // A slot that empties is loaded with zero, and zero passes through a round
  // unchanged, so no key-dependent state is left behind in the ring.
  always_ff @(posedge loop_clk) begin
    if (wipe) begin
      for (int k = 0; k < ROUNDS; k++) begin
        state[k] <= '0;
      end
    end else begin
      for (int w = 0; w < 4; w++) begin
        state[0][64*w +: 64] <= fresh_copy[w] ? fresh_block[64*w +: 64] : loop_block[64*w +: 64];
      end
      for (int k = 1; k < ROUNDS; k++) begin
        state[k] <= round_out[k-1];
      end
    end
  end

  // Build one round per stage
  for (genvar k = 0; k < ROUNDS; k++) begin : g_stage
    localparam bit INJECT = (k % 4 == 0);

    logic [2:0] round_low;

    assign round_low = 3'(int'(pass[k]) * ROUNDS + k);

    if (INJECT) begin : g_inject
      localparam int EARLIER = (k + ROUNDS - 2) % ROUNDS;

      logic [6:0]   next_round;
      logic         due;
      logic [63:0]  next_word1;
      logic [63:0]  next_sum01;
      logic [63:0]  next_word3;
      logic [63:0]  next_sum23;
      logic [63:0]  subkey_word1;
      logic [63:0]  subkey_sum01;
      logic [63:0]  subkey_word3;
      logic [63:0]  subkey_sum23;

      // Find the round that the block two stages back will run here
      // The schedule registers the word rotation from the next pass count,
      // selects the words in the next cycle, and adds them in the cycle after,
      // when the block is one stage back.
      if (EARLIER >= k) begin : g_wrap
        assign next_round = 7'((int'(pass_next[EARLIER]) + 1) * ROUNDS + k);
        assign due = valid_next[EARLIER] & (pass_next[EARLIER] != PASS_BITS'(PASSES - 1)) & (next_round[1:0] == 2'd0);
      end else begin : g_inner
        assign next_round = 7'(int'(pass_next[EARLIER]) * ROUNDS + k);
        assign due = valid_next[EARLIER] & (next_round[1:0] == 2'd0);
      end

      mac_key_schedule u_schedule (
        .clk          (loop_clk),
        .wipe         (wipe),
        .key_words    (lane_key[lane[EARLIER]]),
        .line_address (lane_address[lane[EARLIER]]),
        .half         (half[EARLIER]),
        .next_index   (next_round[6:2]),
        .next_enable  (due),
        .subkey_word1 (next_word1),
        .subkey_sum01 (next_sum01),
        .subkey_word3 (next_word3),
        .subkey_sum23 (next_sum23)
      );

      // Register the subkey words a stage ahead of injection
      // An entering block takes subkey 0 from the words formed in staging.
      always_ff @(posedge loop_clk) begin
        if (wipe) begin
          subkey_word1 <= '0;
          subkey_sum01 <= '0;
          subkey_word3 <= '0;
          subkey_sum23 <= '0;
        end else if (k == 0 && fresh) begin
          subkey_word1 <= fresh_word1;
          subkey_sum01 <= fresh_sum01;
          subkey_word3 <= staged_key_words[255:192];
          subkey_sum23 <= fresh_sum23;
        end else begin
          subkey_word1 <= next_word1;
          subkey_sum01 <= next_sum01;
          subkey_word3 <= next_word3;
          subkey_sum23 <= next_sum23;
        end
      end

      threefish_round #(
        .INJECT (1'b1)
      ) u_round (
        .state_in     (state[k]),
        .round_low    (round_low),
        .subkey_word1 (subkey_word1),
        .subkey_sum01 (subkey_sum01),
        .subkey_word3 (subkey_word3),
        .subkey_sum23 (subkey_sum23),
        .state_out    (round_out[k])
      );
    end else begin : g_plain
      threefish_round #(
        .INJECT (1'b0)
      ) u_round (
        .state_in     (state[k]),
        .round_low    (round_low),
        .subkey_word1 (64'd0),
        .subkey_sum01 (64'd0),
        .subkey_word3 (64'd0),
        .subkey_sum23 (64'd0),
        .state_out    (round_out[k])
      );
    end
  end

  // Hold the key of each line in flight in its lane
  for (genvar m = 0; m < LANES; m++) begin : g_lane
    logic         load;
    logic         retire;
    logic         gated_clk;
    logic         load_clk;
    logic         held;
    logic [319:0] key_words;
    logic [39:0]  address;
    logic [63:0]  mac;
    logic [5:0]   slot_id;
    logic [5:0]   key_id;

    assign load = entering & (lane[ROUNDS-1] == LANE_BITS'(m));
    assign retire = finishing & half[ROUNDS-1] & (lane[ROUNDS-1] == LANE_BITS'(m));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (load | retire),
      .reset       (reset),
      .test_enable (test_enable),
      .gated_clk   (gated_clk)
    );

    // Load on half 1 entry, clear as half 1 leaves
    always_ff @(posedge gated_clk) begin
      if (wipe) begin
        key_words <= '0;
      end else if (load) begin
        key_words[255:0] <= staged_key_words;
        key_words[319:256] <= KEY_PARITY ^ staged_key_words[63:0] ^ staged_key_words[127:64] ^ staged_key_words[191:128] ^ staged_key_words[255:192];
      end else begin
        key_words <= '0;
      end
    end

    always_ff @(posedge gated_clk) begin
      if (reset) begin
        held <= 1'b0;
      end else begin
        held <= load | (held & !retire);
      end
    end

    clock_gate u_load_gate (
      .clk         (clk),
      .enable      (load),
      .reset       (reset),
      .test_enable (test_enable),
      .gated_clk   (load_clk)
    );

    always_ff @(posedge load_clk) begin
      address <= staged_address;
      mac <= staged_mac;
      slot_id <= staged_slot;
      key_id <= staged_key;
    end

    assign lane_valid[m] = held;
    assign lane_key[m] = key_words;
    assign lane_address[m] = address;
    assign lane_mac[m] = mac;
    assign lane_slot[m] = slot_id;
    assign lane_key_id[m] = key_id;
  end

  // Add the last subkey word 0, which is k3, to the leaving block
  assign exit_lane = lane[ROUNDS-1];
  assign final_sum = state[ROUNDS-1][63:0] ^ state[ROUNDS-1][127:64] ^ lane_key[exit_lane][255:192];
  assign final_carry = (state[ROUNDS-1][63:0] & state[ROUNDS-1][127:64]) | (state[ROUNDS-1][63:0] & lane_key[exit_lane][255:192]) | (state[ROUNDS-1][127:64] & lane_key[exit_lane][255:192]);

  mac_adder u_final (
    .a   (final_sum),
    .b   ({final_carry[62:0], 1'b0}),
    .sum (final_word)
  );

  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (finishing | check_valid | result_valid),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (result_clk)
  );

  // Combine the halves and compare one cycle later
  always_ff @(posedge result_clk) begin
    if (wipe) begin
      cipher0 <= '0;
      check_cipher <= '0;
      check_expect <= '0;
    end else if (finishing && !half[ROUNDS-1]) begin
      cipher0 <= final_word;
      check_cipher <= '0;
      check_expect <= '0;
    end else if (finishing) begin
      cipher0 <= '0;
      check_cipher <= final_word;
      check_expect <= lane_mac[exit_lane] ^ cipher0;
    end else begin
      cipher0 <= cipher0;
      check_cipher <= '0;
      check_expect <= '0;
    end
  end

  always_ff @(posedge result_clk) begin
    if (reset) begin
      check_valid <= 1'b0;
      check_slot <= '0;
      check_key <= '0;
      result_valid <= 1'b0;
      result_slot <= '0;
      result_pass <= 1'b0;
    end else begin
      check_valid <= finishing & half[ROUNDS-1];
      check_slot <= lane_slot[exit_lane];
      check_key <= lane_key_id[exit_lane];
      result_valid <= check_valid;
      result_slot <= check_slot;
      result_pass <= check_valid & (check_cipher == check_expect);
    end
  end

  // Report every key ID held in staging, the lanes or the check
  always_comb begin
    key_in_use = '0;
    if (staged_valid) begin
      key_in_use[staged_key] = 1'b1;
    end
    for (int m = 0; m < LANES; m++) begin
      if (lane_valid[m]) begin
        key_in_use[lane_key_id[m]] = 1'b1;
      end
    end
    if (check_valid) begin
      key_in_use[check_key] = 1'b1;
    end
  end

endmodule
