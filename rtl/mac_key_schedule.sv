// Threefish-256 subkey words

module mac_key_schedule (
  input  logic         clk,
  input  logic         wipe,
  input  logic [319:0] key_words,
  input  logic [39:0]  line_address,
  input  logic         half,
  input  logic [4:0]   next_index,
  input  logic         next_enable,
  output logic [63:0]  subkey_word1,
  output logic [63:0]  subkey_sum01,
  output logic [63:0]  subkey_word3,
  output logic [63:0]  subkey_sum23
);

  localparam int SUBKEYS = 19;

  logic [63:0] key [5];
  logic [63:0] tweak [3];
  logic [4:0]  select0;
  logic [4:0]  select1;
  logic [4:0]  select2;
  logic [4:0]  select3;
  logic [2:0]  tweak_select0;
  logic [2:0]  tweak_select1;
  logic [4:0]  index;
  logic [63:0] key0;
  logic [63:0] key1;
  logic [63:0] key2;
  logic [63:0] key3;
  logic [63:0] tweak0;
  logic [63:0] tweak1;
  logic [4:0]  count;
  logic [63:0] held_key0;
  logic [63:0] held_key1;
  logic [63:0] held_key2;
  logic [63:0] held_key3;
  logic [63:0] held_tweak0;
  logic [63:0] held_tweak1;
  logic [4:0]  held_count;
  logic [127:0] partial01;
  logic [127:0] partial23;
  logic [127:0] reduced23;
  logic [5:0]   low3;

  // Extend the tweak with t2 = t0 ^ t1
  always_comb begin
    for (int i = 0; i < 5; i++) begin
      key[i] = key_words[64 * i +: 64];
    end
    tweak[0] = {24'd0, line_address};
    tweak[1] = {63'd0, half};
    tweak[2] = {24'd0, line_address[39:1], line_address[0] ^ half};
  end

  // Register the word rotation of the next subkey as one-hot selects
  // The rotation is looked up a cycle ahead from the engine's next pass count,
  // so that no compare chain on the pass count lies in front of a select that
  // fans out to every bit of the held words. No select bit is set while no
  // subkey is due, and the held words then load zero.
  always_ff @(posedge clk) begin
    select0 <= '0;
    select1 <= '0;
    select2 <= '0;
    select3 <= '0;
    tweak_select0 <= '0;
    tweak_select1 <= '0;
    index <= '0;
    for (int s = 0; s < SUBKEYS; s++) begin
      if (next_enable && next_index == 5'(s)) begin
        select0[s % 5] <= 1'b1;
        select1[(s + 1) % 5] <= 1'b1;
        select2[(s + 2) % 5] <= 1'b1;
        select3[(s + 3) % 5] <= 1'b1;
        tweak_select0[s % 3] <= 1'b1;
        tweak_select1[(s + 1) % 3] <= 1'b1;
        index <= 5'(s);
      end
    end
  end

  // Select the words with AND-OR muxes
  always_comb begin
    key0 = '0;
    key1 = '0;
    key2 = '0;
    key3 = '0;
    tweak0 = '0;
    tweak1 = '0;
    for (int i = 0; i < 5; i++) begin
      key0 = key0 | ({64{select0[i]}} & key[i]);
      key1 = key1 | ({64{select1[i]}} & key[i]);
      key2 = key2 | ({64{select2[i]}} & key[i]);
      key3 = key3 | ({64{select3[i]}} & key[i]);
    end
    for (int i = 0; i < 3; i++) begin
      tweak0 = tweak0 | ({64{tweak_select0[i]}} & tweak[i]);
      tweak1 = tweak1 | ({64{tweak_select1[i]}} & tweak[i]);
    end
  end
  assign count = index;

  // Register the selected words, so that no add follows the wide selects
  always_ff @(posedge clk) begin
    if (wipe) begin
      held_key0 <= '0;
      held_key1 <= '0;
      held_key2 <= '0;
      held_key3 <= '0;
      held_tweak0 <= '0;
      held_tweak1 <= '0;
      held_count <= '0;
    end else begin
      held_key0 <= key0;
      held_key1 <= key1;
      held_key2 <= key2;
      held_key3 <= key3;
      held_tweak0 <= tweak0;
      held_tweak1 <= tweak1;
      held_count <= count;
    end
  end

  // Reduce three operands to two in carry-save form
  function automatic logic [127:0] compress(input logic [63:0] a, input logic [63:0] b, input logic [63:0] c);
    logic [63:0] sum_bits;
    logic [62:0] carry_bits;
    sum_bits = a ^ b ^ c;
    carry_bits = (a[62:0] & b[62:0]) | (a[62:0] & c[62:0]) | (b[62:0] & c[62:0]);
    return {carry_bits, 1'b0, sum_bits};
  endfunction

  // Form ks1, ks3 and the pair sums
  assign partial01 = compress(held_key0, held_key1, held_tweak0);
  assign partial23 = compress(held_key2, held_key3, held_tweak1);
  assign reduced23 = compress(partial23[63:0], partial23[127:64], {59'd0, held_count});

  mac_adder u_word1 (
    .a   (held_key1),
    .b   (held_tweak0),
    .sum (subkey_word1)
  );

  mac_adder u_sum01 (
    .a   (partial01[63:0]),
    .b   (partial01[127:64]),
    .sum (subkey_sum01)
  );

  // Add the count to the low five bits and carry into the rest through a
  // kept prefix of ones, since the mapper serializes a plain increment.
  assign low3 = {1'b0, held_key3[4:0]} + {1'b0, held_count};

  for (genvar level = 0; level < 7; level++) begin : g_ones
    (* keep *) logic [57:0] run;

    if (level == 0) begin : g_first
      assign run = held_key3[62:5];
    end else begin : g_next
      localparam int SPAN = 1 << (level - 1);

      for (genvar i = 0; i < 58; i++) begin : g_bit
        if (i >= SPAN) begin : g_merge
          assign run[i] = g_ones[level-1].run[i] & g_ones[level-1].run[i - SPAN];
        end else begin : g_pass
          assign run[i] = g_ones[level-1].run[i];
        end
      end
    end
  end

  assign subkey_word3 = {held_key3[63:5] ^ ({g_ones[6].run, 1'b1} & {59{low3[5]}}), low3[4:0]};

  mac_adder u_sum23 (
    .a   (reduced23[63:0]),
    .b   (reduced23[127:64]),
    .sum (subkey_sum23)
  );

endmodule
