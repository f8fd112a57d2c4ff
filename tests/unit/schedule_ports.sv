// Key schedule port declarations before RTL change 25

module mac_key_schedule (
  input  logic         clk,
  input  logic         wipe,
  input  logic [319:0] key_words,
  input  logic [39:0]  line_address,
  input  logic         half,
  input  logic [4:0]   subkey_index,
  input  logic         enable,
  output logic [63:0]  subkey_word1,
  output logic [63:0]  subkey_sum01,
  output logic [63:0]  subkey_word3,
  output logic [63:0]  subkey_sum23
);
endmodule
