// MAC datapath port declarations

module threefish_round #(
  parameter bit INJECT = 1'b0
) (
  input  logic [255:0] state_in,
  input  logic [2:0]   round_low,
  input  logic [63:0]  subkey_word1,
  input  logic [63:0]  subkey_sum01,
  input  logic [63:0]  subkey_word3,
  input  logic [63:0]  subkey_sum23,
  output logic [255:0] state_out
);
endmodule

module mac_adder (
  input  logic [63:0] a,
  input  logic [63:0] b,
  output logic [63:0] sum
);
endmodule
