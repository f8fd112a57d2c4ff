// Link response output register

module response_output (
  input  logic          clk,
  input  logic          reset,
  input  logic          port_reset,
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
  input  logic          head_local,
  output logic          local_stays,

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
  (* keep *) logic full_near;
  logic            returning;
  logic            load;
  logic            gate_load;
  logic            gated_clk;

  logic            skid_valid;
  logic            skid_next;
  (* keep *) logic room;
  logic            skid_clk;
  logic [255:0]    skid_data;
  logic            skid_poison;
  logic [13:0]     skid_tag;
  logic [1:0]      skid_kind;
  logic            skid_last;
  logic            skid_return;
  logic            skid_local;

  // Load when empty or leaving
  // full_near is always equal to full, but it has a flop of its own that
  // drives only the gate's enable, gate_load, whose only loads are the gate
  // copies at the south edge. full also feeds the skid entry's state beside
  // the merge, which would pull the enable's gates to the north edge and make
  // link_rsp_ready cross the slice twice on its way to the gate. The state
  // flops take their enable from load, formed beside them.
  assign load = !full | link_rsp_ready;
  assign gate_load = !full_near | link_rsp_ready;

  // Clock the port flops from a gate, so that no flop feeds its own output
  // back through an enable mux. link_rsp_ready reaches the gate enable through
  // one gate only, because the gate's clock arrives ahead of the registers.
  clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_load),
    .reset       (port_reset),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  // Load the port flops, skid entry first
  always_ff @(posedge gated_clk) begin
    if (port_reset) begin
      link_rsp_valid <= 1'b0;
    end else begin
      link_rsp_valid <= skid_valid | head_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (skid_valid) begin
      link_rsp_data <= skid_data;
      link_rsp_poison <= skid_poison;
      link_rsp_tag <= skid_tag;
      link_rsp_kind <= skid_kind;
      link_rsp_last <= skid_last;
    end else begin
      link_rsp_data <= head_data;
      link_rsp_poison <= head_poison;
      link_rsp_tag <= head_tag;
      link_rsp_kind <= head_kind;
      link_rsp_last <= head_last;
    end
  end

  // Hold a beat the register cannot take
  // The merge's ready is a flop, so the merge may hand over a beat in a cycle
  // in which the register is full and its beat stays. That beat waits in the
  // skid entry, and the ready is low until it has moved on.
  assign skid_next = !link_rsp_ready & (skid_valid | (head_valid & full));

  // Register the skid state
  // room is always !skid_valid, but it has a flop of its own so that the
  // merge's loads and the 275 select loads of skid_valid are placed apart.
  always_ff @(posedge clk) begin
    if (reset) begin
      full <= 1'b0;
      full_near <= 1'b0;
      skid_valid <= 1'b0;
      room <= 1'b1;
    end else begin
      if (load) begin
        full <= skid_valid | head_valid;
        full_near <= skid_valid | head_valid;
      end
      skid_valid <= skid_next;
      room <= !skid_next;
    end
  end

  assign head_ready = room;

  // Capture every beat handed over
  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (room & head_valid),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= head_data;
    skid_poison <= head_poison;
    skid_tag <= head_tag;
    skid_kind <= head_kind;
    skid_last <= head_last;
    skid_return <= head_return;
    skid_local <= head_local;
  end

  // Flag a local beat that the skid entry holds next if link_rsp_ready is low
  // fabric_rsp_ready must be low while a local beat waits that has not been
  // offered on link_rsp, as one in the skid entry has not. The beat is held
  // when !link_rsp_ready & local_stays. local_stays comes from registers
  // only, and the merge forms its ready for both values of link_rsp_ready,
  // which only selects beside the ready flop. A held flag formed here as one
  // signal would carry link_rsp_ready from the south edge through the skid
  // logic to the merge in the north, and that path of wire and logic does
  // not fit in the cycle.
  assign local_stays = (skid_valid | (head_valid & full)) & (skid_valid ? skid_local : head_local);

  // Count a fabric read as returned when its last beat leaves the port
  always_ff @(posedge clk) begin
    if (load) begin
      returning <= skid_valid ? skid_return : head_return;
    end
  end

  assign read_return = full & link_rsp_ready & returning;

endmodule
