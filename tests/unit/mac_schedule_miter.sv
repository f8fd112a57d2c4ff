// MAC key schedule miter

module mac_schedule_miter (
  input  logic          clk,
  input  logic          reset,
  input  logic          test_mode,
  input  logic          test_enable,
  input  logic          line_valid,
  input  logic [5:0]    line_slot,
  input  logic [5:0]    line_key,
  input  logic [39:0]   line_address,
  input  logic [255:0]  line_half0,
  input  logic [255:0]  line_half1,
  input  logic [63:0]   line_mac,
  input  logic          key_write_valid,
  input  logic [5:0]    key_write_id,
  input  logic [255:0]  key_write_data,
  output logic [5:0]    mismatch,
  output logic          state_differs
);

  localparam int ROUNDS = 2;
  localparam int PASSES = 72 / ROUNDS;

  logic          new_line_ready;
  logic          new_result_valid;
  logic [5:0]    new_result_slot;
  logic          new_result_pass;
  logic [63:0]   new_key_in_use;
  logic          new_key_write_ready;

  logic          old_line_ready;
  logic          old_result_valid;
  logic [5:0]    old_result_slot;
  logic          old_result_pass;
  logic [63:0]   old_key_in_use;
  logic          old_key_write_ready;

  logic          register_differs;
  logic          gate_differs;
  logic          schedule_differs;
  logic          select_differs;
  logic          pass_differs;
  logic          cut_differs;

  // Wire both copies at the slice's ROUNDS
  // test_enable is left free, because the loop gate that clocks the new
  // select registers also opens on it.
  mac_engine #(
    .ROUNDS (ROUNDS)
  ) u_new (
    .clk             (clk),
    .reset           (reset),
    .test_mode       (test_mode),
    .test_enable     (test_enable),
    .line_valid      (line_valid),
    .line_ready      (new_line_ready),
    .line_slot       (line_slot),
    .line_key        (line_key),
    .line_address    (line_address),
    .line_half0      (line_half0),
    .line_half1      (line_half1),
    .line_mac        (line_mac),
    .result_valid    (new_result_valid),
    .result_slot     (new_result_slot),
    .result_pass     (new_result_pass),
    .key_in_use      (new_key_in_use),
    .key_write_valid (key_write_valid),
    .key_write_ready (new_key_write_ready),
    .key_write_id    (key_write_id),
    .key_write_data  (key_write_data)
  );

  mac_engine_frozen #(
    .ROUNDS (ROUNDS)
  ) u_old (
    .clk             (clk),
    .reset           (reset),
    .test_mode       (test_mode),
    .test_enable     (test_enable),
    .line_valid      (line_valid),
    .line_ready      (old_line_ready),
    .line_slot       (line_slot),
    .line_key        (line_key),
    .line_address    (line_address),
    .line_half0      (line_half0),
    .line_half1      (line_half1),
    .line_mac        (line_mac),
    .result_valid    (old_result_valid),
    .result_slot     (old_result_slot),
    .result_pass     (old_result_pass),
    .key_in_use      (old_key_in_use),
    .key_write_valid (key_write_valid),
    .key_write_ready (old_key_write_ready),
    .key_write_id    (key_write_id),
    .key_write_data  (key_write_data)
  );

  // Flag each output that differs
  assign mismatch[0] = new_line_ready != old_line_ready;
  assign mismatch[1] = new_result_valid != old_result_valid;
  assign mismatch[2] = new_result_slot != old_result_slot;
  assign mismatch[3] = new_result_pass != old_result_pass;
  assign mismatch[4] = new_key_in_use != old_key_in_use;
  assign mismatch[5] = new_key_write_ready != old_key_write_ready;

  // Match every register of the two copies for the unbounded proof
  assign register_differs = (u_new.staged_valid != u_old.staged_valid) | (u_new.staged_key != u_old.staged_key)
                          | (u_new.key_fetch != u_old.key_fetch) | (u_new.key_settle != u_old.key_settle)
                          | (u_new.staged_key_words != u_old.staged_key_words)
                          | (u_new.fresh_sum01 != u_old.fresh_sum01) | (u_new.fresh_word1 != u_old.fresh_word1)
                          | (u_new.fresh_sum23 != u_old.fresh_sum23)
                          | (u_new.staged_slot != u_old.staged_slot) | (u_new.staged_address != u_old.staged_address)
                          | (u_new.staged_half0 != u_old.staged_half0) | (u_new.staged_half1 != u_old.staged_half1)
                          | (u_new.staged_mac != u_old.staged_mac)
                          | (u_new.phase != u_old.phase) | (u_new.entering != u_old.entering)
                          | (u_new.fresh != u_old.fresh) | (u_new.fresh_copy != u_old.fresh_copy)
                          | (u_new.valid != u_old.valid)
                          | (u_new.pass[0] != u_old.pass[0]) | (u_new.pass[1] != u_old.pass[1])
                          | (u_new.state[0] != u_old.state[0]) | (u_new.state[1] != u_old.state[1])
                          | (u_new.g_stage[0].g_inject.subkey_word1 != u_old.g_stage[0].g_inject.subkey_word1)
                          | (u_new.g_stage[0].g_inject.subkey_sum01 != u_old.g_stage[0].g_inject.subkey_sum01)
                          | (u_new.g_stage[0].g_inject.subkey_word3 != u_old.g_stage[0].g_inject.subkey_word3)
                          | (u_new.g_stage[0].g_inject.subkey_sum23 != u_old.g_stage[0].g_inject.subkey_sum23)
                          | (u_new.g_lane[0].key_words != u_old.g_lane[0].key_words)
                          | (u_new.g_lane[0].held != u_old.g_lane[0].held)
                          | (u_new.g_lane[0].address != u_old.g_lane[0].address)
                          | (u_new.g_lane[0].mac != u_old.g_lane[0].mac)
                          | (u_new.g_lane[0].slot_id != u_old.g_lane[0].slot_id)
                          | (u_new.g_lane[0].key_id != u_old.g_lane[0].key_id)
                          | (u_new.cipher0 != u_old.cipher0) | (u_new.check_cipher != u_old.check_cipher)
                          | (u_new.check_expect != u_old.check_expect) | (u_new.check_valid != u_old.check_valid)
                          | (u_new.check_slot != u_old.check_slot) | (u_new.check_key != u_old.check_key)
                          | (u_new.result_valid != u_old.result_valid) | (u_new.result_slot != u_old.result_slot)
                          | (u_new.result_pass != u_old.result_pass);

  // Match the latch of every clock gate
  assign gate_differs = (u_new.u_staging_gate.enable_latched != u_old.u_staging_gate.enable_latched)
                      | (u_new.u_key_gate.enable_latched != u_old.u_key_gate.enable_latched)
                      | (u_new.u_fresh_gate.enable_latched != u_old.u_fresh_gate.enable_latched)
                      | (u_new.u_line_gate.enable_latched != u_old.u_line_gate.enable_latched)
                      | (u_new.u_loop_gate.enable_latched != u_old.u_loop_gate.enable_latched)
                      | (u_new.u_result_gate.enable_latched != u_old.u_result_gate.enable_latched)
                      | (u_new.g_lane[0].u_gate.enable_latched != u_old.g_lane[0].u_gate.enable_latched)
                      | (u_new.g_lane[0].u_load_gate.enable_latched != u_old.g_lane[0].u_load_gate.enable_latched);

  // Take the held words and the selects out of both schedules
  logic [389:0] new_held;
  logic [389:0] old_held;
  logic [4:0]   new_select [4];
  logic [2:0]   new_tweak_select [2];
  logic [4:0]   new_index;
  logic         old_enable;
  logic [2:0]   old_select [4];
  logic [1:0]   old_tweak_select [2];
  logic [4:0]   old_count;

  assign new_held = {u_new.g_stage[0].g_inject.u_schedule.held_key0, u_new.g_stage[0].g_inject.u_schedule.held_key1,
                     u_new.g_stage[0].g_inject.u_schedule.held_key2, u_new.g_stage[0].g_inject.u_schedule.held_key3,
                     u_new.g_stage[0].g_inject.u_schedule.held_tweak0,
                     u_new.g_stage[0].g_inject.u_schedule.held_tweak1,
                     u_new.g_stage[0].g_inject.u_schedule.held_count};
  assign old_held = {u_old.g_stage[0].g_inject.u_schedule.held_key0, u_old.g_stage[0].g_inject.u_schedule.held_key1,
                     u_old.g_stage[0].g_inject.u_schedule.held_key2, u_old.g_stage[0].g_inject.u_schedule.held_key3,
                     u_old.g_stage[0].g_inject.u_schedule.held_tweak0,
                     u_old.g_stage[0].g_inject.u_schedule.held_tweak1,
                     u_old.g_stage[0].g_inject.u_schedule.held_count};

  assign new_select[0] = u_new.g_stage[0].g_inject.u_schedule.select0;
  assign new_select[1] = u_new.g_stage[0].g_inject.u_schedule.select1;
  assign new_select[2] = u_new.g_stage[0].g_inject.u_schedule.select2;
  assign new_select[3] = u_new.g_stage[0].g_inject.u_schedule.select3;
  assign new_tweak_select[0] = u_new.g_stage[0].g_inject.u_schedule.tweak_select0;
  assign new_tweak_select[1] = u_new.g_stage[0].g_inject.u_schedule.tweak_select1;
  assign new_index = u_new.g_stage[0].g_inject.u_schedule.index;

  assign old_enable = u_old.g_stage[0].g_inject.u_schedule.enable;
  assign old_select[0] = u_old.g_stage[0].g_inject.u_schedule.select0;
  assign old_select[1] = u_old.g_stage[0].g_inject.u_schedule.select1;
  assign old_select[2] = u_old.g_stage[0].g_inject.u_schedule.select2;
  assign old_select[3] = u_old.g_stage[0].g_inject.u_schedule.select3;
  assign old_tweak_select[0] = u_old.g_stage[0].g_inject.u_schedule.tweak_select0;
  assign old_tweak_select[1] = u_old.g_stage[0].g_inject.u_schedule.tweak_select1;
  assign old_count = u_old.g_stage[0].g_inject.u_schedule.count;

  // Match the schedule's held words with their namesakes
  assign schedule_differs = new_held != old_held;

  // Match the new select registers with the old combinational decode
  // The old schedule decodes the word rotation from subkey_index and zeroes
  // the words without enable. Each new select register must hold the one-hot
  // form of that decode, and none is set without enable.
  assign select_differs = (new_select[0] != ({5{old_enable}} & (5'd1 << old_select[0])))
                        | (new_select[1] != ({5{old_enable}} & (5'd1 << old_select[1])))
                        | (new_select[2] != ({5{old_enable}} & (5'd1 << old_select[2])))
                        | (new_select[3] != ({5{old_enable}} & (5'd1 << old_select[3])))
                        | (new_tweak_select[0] != ({3{old_enable}} & (3'd1 << old_tweak_select[0])))
                        | (new_tweak_select[1] != ({3{old_enable}} & (3'd1 << old_tweak_select[1])))
                        | (new_index != old_count);

  // Hold the pass count of every valid block below its last pass
  // The old decode selects key word 0 for an index past the last subkey and
  // the new registers select nothing, so the match needs every due index to
  // be a subkey. It is, while a valid block's pass count stays in range, as
  // it does from reset. Invalid blocks count on freely in both copies.
  for (genvar k = 0; k < ROUNDS; k++) begin : g_pass
    logic out_of_range;

    assign out_of_range = u_new.valid[k] & (u_new.pass[k] >= PASSES);
  end

  assign pass_differs = g_pass[0].out_of_range | g_pass[1].out_of_range;

  // Compare the inputs of every block cut out of the model
  // The key SRAM, both rounds and the seven adders are removed from both
  // copies, and the old copy reads the new copy's outputs, which are free
  // inputs. That stands for the real blocks only while their inputs are
  // equal, so the inputs are compared at every step. The key schedules stay
  // in, apart from their three adders, whose operands come from the held
  // words alone and so are matched above.
  assign cut_differs = (u_new.u_keys.enable != u_old.u_keys.enable)
                     | (u_new.u_keys.enable & ((u_new.u_keys.write != u_old.u_keys.write)
                                             | (u_new.u_keys.address != u_old.u_keys.address)))
                     | (u_new.u_keys.enable & u_new.u_keys.write
                        & (u_new.u_keys.write_data != u_old.u_keys.write_data))
                     | (u_new.u_keys.read_block != u_old.u_keys.read_block)
                     | (u_new.g_stage[0].round_low != u_old.g_stage[0].round_low)
                     | (u_new.g_stage[1].round_low != u_old.g_stage[1].round_low)
                     | (u_new.loop_clk != u_old.loop_clk) | (u_new.wipe != u_old.wipe)
                     | (u_new.lane_key[0] != u_old.lane_key[0]) | (u_new.lane_address[0] != u_old.lane_address[0])
                     | (u_new.half != u_old.half) | (u_new.lane[0] != u_old.lane[0])
                     | (u_new.fresh_partial01 != u_old.fresh_partial01)
                     | (u_new.fresh_partial23 != u_old.fresh_partial23)
                     | (u_new.final_sum != u_old.final_sum) | (u_new.final_carry != u_old.final_carry);

  assign state_differs = register_differs | gate_differs | schedule_differs | select_differs | pass_differs
                       | cut_differs;

endmodule
