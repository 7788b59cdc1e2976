// Register file with scan shift off

module sfb_registers (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        request_valid,
  input  logic [3:0]  request_command,
  input  logic [7:0]  request_address,
  input  logic [63:0] request_data,
  output logic        response_valid,
  output logic        response_refused,
  output logic [63:0] response_data,
  output logic        plan_request,
  input  logic        plan_done,
  input  logic        plan_refused
);

  // Hold scan_en low, because a forced-open gate would load the response register on every clk edge. The other
  // ports stay open, so they are free in the check.
  sfb_registers_scan u_registers (
    .scan_en          (1'b0),
    .clk              (clk),
    .rst_n            (rst_n),
    .request_valid    (request_valid),
    .request_command  (request_command),
    .request_address  (request_address),
    .request_data     (request_data),
    .response_valid   (response_valid),
    .response_refused (response_refused),
    .response_data    (response_data),
    .plan_request     (plan_request),
    .plan_done        (plan_done),
    .plan_refused     (plan_refused)
  );

endmodule
