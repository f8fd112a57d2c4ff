// Scan enable fed by a functional register

module guard_slice (guard_clk, scan_en, test_mode, data_in, data_out, scan_in, scan_out);
  input guard_clk;
  input scan_en;
  input test_mode;
  input data_in;
  output data_out;
  input [0:0] scan_in;
  output [0:0] scan_out;
  wire entered_n;
  wire entered;
  wire scan_shift;
  wire scan_shift_buffered;
  wire state_n;
  wire faulty_enable;
  wire scan_in_buffered;
  wire first_n;
  wire second_n;

  // Honour scan_en only after test entry
  DFFHQNx1_ASAP7_75t_L test_entered_reg (.CLK(guard_clk), .D(test_mode), .QN(entered_n));
  INVx1_ASAP7_75t_L entered_inverter (.A(entered_n), .Y(entered));
  AND2x2_ASAP7_75t_L scan_shift_gate (.A(scan_en), .B(entered), .Y(scan_shift));
  BUFx2_ASAP7_75t_L scan_shift_buffer (.A(scan_shift), .Y(scan_shift_buffered));

  // Planted fault: a functional register joins the second flop's scan enable
  DFFHQNx1_ASAP7_75t_L \u_fault.state_reg (.CLK(guard_clk), .D(data_in), .QN(state_n));
  OR2x2_ASAP7_75t_L fault_gate (.A(scan_shift_buffered), .B(state_n), .Y(faulty_enable));

  // Two-flop chain
  BUFx2_ASAP7_75t_L scan_in_buffer (.A(scan_in[0]), .Y(scan_in_buffered));
  SDFHx1_ASAP7_75t_L \first_reg (.CLK(guard_clk), .D(data_in), .SE(scan_shift_buffered), .SI(scan_in_buffered), .QN(first_n));
  SDFHx1_ASAP7_75t_L \second_reg (.CLK(guard_clk), .D(first_n), .SE(faulty_enable), .SI(first_n), .QN(second_n));
  BUFx2_ASAP7_75t_L scan_out_buffer (.A(second_n), .Y(scan_out[0]));
  INVx1_ASAP7_75t_L data_out_inverter (.A(second_n), .Y(data_out));
endmodule
