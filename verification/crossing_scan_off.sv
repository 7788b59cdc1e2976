// Crossing with scan shift off

module sfb_ring_crossing (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        issue,
  input  logic [3:0]  issue_command,
  input  logic [7:0]  issue_address,
  input  logic [63:0] issue_data,
  output logic        sample_ready,
  output logic        outstanding,
  output logic        complete,
  output logic        complete_refused,
  output logic [63:0] complete_data,
  input  logic        clk,
  input  logic        rst_n,
  output logic        request_valid,
  output logic [3:0]  request_command,
  output logic [7:0]  request_address,
  output logic [63:0] request_data,
  input  logic        response_valid,
  input  logic        response_refused,
  input  logic [63:0] response_data
);

  // Hold scan_en low because the miter checks functional mode, where a forced-open gate would load the held
  // request on every ring_clk edge.
  sfb_ring_crossing_scan u_crossing (
    .scan_en (1'b0),
    .*
  );

endmodule
