// Link response output register

module response_output (
  input  logic          clk,
  input  logic          reset,
  input  logic          test_enable,

  // Head of the response merge
  input  logic          head_valid,
  output logic          head_ready,
  input  logic [255:0]  head_data,
  input  logic          head_poison,
  input  logic [13:0]   head_tag,
  input  logic [1:0]    head_kind,
  input  logic          head_last,
  input  logic          head_return,

  // The port valid has a flop of its own, so that every link_rsp port leaves a
  // register that drives nothing else and can be placed at the south edge.
  (* keep *) output logic link_rsp_valid,
  input  logic          link_rsp_ready,
  output logic [255:0]  link_rsp_data,
  output logic          link_rsp_poison,
  output logic [13:0]   link_rsp_tag,
  output logic [1:0]    link_rsp_kind,
  output logic          link_rsp_last,

  output logic          read_return
);

  (* keep *) logic full;
  logic            returning;
  logic            gated_clk;

  // Take the head whenever the register is empty or its beat leaves
  assign head_ready = !full | link_rsp_ready;

  // Clock the register from a gate, so that no flop feeds its own output
  // back through an enable mux. link_rsp_ready reaches the gate enable through
  // one gate only, because the gate's clock arrives ahead of the registers.
  clock_gate u_gate (
    .clk         (clk),
    .enable      (head_ready),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      full <= 1'b0;
      link_rsp_valid <= 1'b0;
    end else begin
      full <= head_valid;
      link_rsp_valid <= head_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    link_rsp_data <= head_data;
    link_rsp_poison <= head_poison;
    link_rsp_tag <= head_tag;
    link_rsp_kind <= head_kind;
    link_rsp_last <= head_last;
    returning <= head_return;
  end

  // Count a fabric read as returned when its last beat leaves the port
  assign read_return = full & link_rsp_ready & returning;

endmodule
