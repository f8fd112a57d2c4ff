// Error queue input stage miter

module error_input_miter
  import guard_pkg::*;
(
  input  logic      clk,
  input  logic      reset,
  input  logic      request_valid,
  input  request_t  request_record,
  input  logic      poison_valid,
  input  request_t  poison_record,
  input  logic      framing_valid,
  input  request_t  framing_record,
  input  logic      err_ready,
  output logic      valid_differs,
  output logic      data_differs
);

  logic         new_err_valid;
  logic [63:0]  new_err_data;
  logic         old_err_valid;
  logic [63:0]  old_err_data;

  // Tie test_enable low, because test mode opens every gate and leaves the entries undefined
  // Tie port_reset to reset, so that the port flops reset with the unit as in the reference
  error_queue u_new (
    .clk            (clk),
    .reset          (reset),
    .port_reset     (reset),
    .test_enable    (1'b0),
    .request_valid  (request_valid),
    .request_record (request_record),
    .poison_valid   (poison_valid),
    .poison_record  (poison_record),
    .framing_valid  (framing_valid),
    .framing_record (framing_record),
    .err_valid      (new_err_valid),
    .err_ready      (err_ready),
    .err_data       (new_err_data)
  );

  error_queue_frozen u_old (
    .clk            (clk),
    .reset          (reset),
    .test_enable    (1'b0),
    .request_valid  (request_valid),
    .request_record (request_record),
    .poison_valid   (poison_valid),
    .poison_record  (poison_record),
    .framing_valid  (framing_valid),
    .framing_record (framing_record),
    .err_valid      (old_err_valid),
    .err_ready      (err_ready),
    .err_data       (old_err_data)
  );

  // Flag each output that differs
  assign valid_differs = new_err_valid != old_err_valid;
  assign data_differs = new_err_data != old_err_data;

endmodule
