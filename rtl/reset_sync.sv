// Reset synchronizer

module reset_sync #(
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              reset_n_in,
  input  logic              test_mode,
  output logic [COPIES-1:0] reset,
  output logic              port_reset
);

  logic first;
  logic second;
  (* keep *) logic [COPIES-1:0] copy;

  // Sample the raw reset on plain flops, since every flop must be scannable
  always_ff @(posedge clk) begin
    first <= !reset_n_in;
    second <= first;
  end

  // Give each unit a copy register of its own, placed near the flops it
  // resets. The copies load the second stage, not the first, because the
  // first stage of a synchronizer must feed one flop and nothing else. They
  // add one edge to the assertion and the release.
  if (COPIES > 1) begin : g_rank
    always_ff @(posedge clk) begin
      for (int unit = 0; unit < COPIES; unit++) begin
        copy[unit] <= second;
      end
    end
  end else begin : g_single
    assign copy = second;
  end

  // Bypass from the port in test mode
  always_comb begin
    for (int unit = 0; unit < COPIES; unit++) begin
      reset[unit] = test_mode ? !reset_n_in : copy[unit];
    end
  end

  // Reset the port handshake flops from the second stage. A flop with a
  // synchronous reset changes one edge after its reset does, so these flops
  // then change on the same edge as the copies, and no port takes or offers a
  // transfer in a cycle in which the copies hold the logic in reset.
  assign port_reset = test_mode ? !reset_n_in : second;

endmodule
