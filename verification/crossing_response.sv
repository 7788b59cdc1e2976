// Crossing and register file response

module crossing_response #(
  parameter int RESET_EDGES = 4,
  parameter int RING_HALF = 6,
  parameter bit PACKETS = 1'b0,
  parameter bit CHECK_HELD = 1'b0,
  parameter bit CHECK_REFUSED = 1'b0
) (
  input logic        rst_n,
  input logic        ring_rst_n,
  input logic        ring_toggle,
  input logic        issue,
  input logic [3:0]  issue_command,
  input logic [7:0]  issue_address,
  input logic [63:0] issue_data,
  input logic        plan_done,
  input logic        plan_refused
);

  // Clocks. clk toggles at every step, and each half period of ring_clk lasts at least RING_HALF steps.
  logic       clk = 1'b0;
  logic       ring_clk = 1'b0;
  logic [3:0] ring_hold = 4'd0;
  logic       started = 1'b0;

  always @($global_clock) begin
    clk <= !clk;
    started <= 1'b1;
    if (ring_toggle && ring_hold >= RING_HALF - 1) begin
      ring_clk <= !ring_clk;
      ring_hold <= 4'd0;
    end else if (ring_hold < RING_HALF - 1) begin
      ring_hold <= ring_hold + 4'd1;
    end
  end

  // Port resets fall at any step and stay low for RESET_EDGES rising edges of ring_clk, and for four at power-up
  logic       last_ring_clk = 1'b0;
  logic [2:0] sample_reset_edges = 3'd0;
  logic [2:0] ring_reset_edges = 3'd0;
  logic       last_rst_n = 1'b0;
  logic       last_ring_rst_n = 1'b0;
  logic       sample_powered = 1'b0;
  logic       ring_powered = 1'b0;
  logic       ring_rise;

  assign ring_rise = ring_clk && !last_ring_clk;

  always @($global_clock) begin
    last_ring_clk <= ring_clk;
    last_rst_n <= rst_n;
    last_ring_rst_n <= ring_rst_n;
    sample_powered <= sample_powered || rst_n;
    ring_powered <= ring_powered || ring_rst_n;
    if (rst_n)
      sample_reset_edges <= 3'd0;
    else if (ring_rise && sample_reset_edges < 3'd7)
      sample_reset_edges <= sample_reset_edges + 3'd1;
    if (ring_rst_n)
      ring_reset_edges <= 3'd0;
    else if (ring_rise && ring_reset_edges < 3'd7)
      ring_reset_edges <= ring_reset_edges + 3'd1;
  end

  always @(*) begin
    if (!started)
      assume (!rst_n && !ring_rst_n);
    if (rst_n && !last_rst_n)
      assume (sample_reset_edges >= (sample_powered ? RESET_EDGES : 4));
    if (ring_rst_n && !last_ring_rst_n)
      assume (ring_reset_edges >= (ring_powered ? RESET_EDGES : 4));
  end

  // Reset synchronizers of gannet_sfb in functional mode
  logic sample_rst_n;
  logic ring_domain_rst_n;

  sfb_reset_sync u_reset_sample (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (1'b0),
    .synced_rst_n (sample_rst_n)
  );

  sfb_reset_sync u_reset_ring (
    .clk          (ring_clk),
    .rst_n        (ring_rst_n),
    .test_mode    (1'b0),
    .synced_rst_n (ring_domain_rst_n)
  );

  // Crossing and register file, wired as in gannet_sfb. Their front-end, back-end and plan read inputs are left
  // open, so they are free at every step. A crossing with a scan_en port takes it from here.
  logic        scan_en;
  logic        sample_ready;
  logic        outstanding;
  logic        complete;
  logic        complete_refused;
  logic [63:0] complete_data;
  logic        request_valid;
  logic [3:0]  request_command;
  logic [7:0]  request_address;
  logic [63:0] request_data;
  logic        response_valid;
  logic        response_refused;
  logic [63:0] response_data;
  logic        plan_request;

  assign scan_en = 1'b0;

  sfb_ring_crossing u_crossing (
    .ring_rst_n (ring_domain_rst_n),
    .rst_n      (sample_rst_n),
    .*
  );

  sfb_registers u_registers (
    .clk              (clk),
    .rst_n            (sample_rst_n),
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

  // Ring side as sfb_ring drives it: nothing in reset, and no request while one is outstanding or the sample
  // domain is down. With PACKETS set, requests also carry only the commands 0x1 to 0x5, which every release
  // issues, and come at least one packet (21 ring_clk cycles) apart.
  logic [4:0] since_issue;

  always @(posedge ring_clk or negedge ring_domain_rst_n) begin
    if (!ring_domain_rst_n)
      since_issue <= 5'd31;
    else if (issue)
      since_issue <= 5'd1;
    else if (since_issue != 5'd31)
      since_issue <= since_issue + 5'd1;
  end

  always @(*) begin
    if (issue)
      assume (ring_domain_rst_n && sample_ready && !outstanding);
    if (issue && PACKETS)
      assume (issue_command >= 4'h1 && issue_command <= 4'h5 && since_issue >= 5'd21);
  end

  // Plan table: one answer to each plan request, at any time after it, and none after a sample reset
  logic plan_pending;

  always @(posedge clk or negedge sample_rst_n) begin
    if (!sample_rst_n)
      plan_pending <= 1'b0;
    else if (plan_request)
      plan_pending <= 1'b1;
    else if (plan_done)
      plan_pending <= 1'b0;
  end

  always @(*) begin
    if (plan_done)
      assume (plan_pending);
  end

  // Response toggle of the crossing, connected by the check script after flattening
  logic response_toggle;

  // Sampled ports. A register takes the value of the step before its clock edge, and a ring reset at the edge
  // overrides what the ring side captures.
  logic        last_response_toggle = 1'b0;
  logic        last_complete = 1'b0;
  logic        last_complete_refused = 1'b0;
  logic        captured;
  logic        answer_change;

  always @($global_clock) begin
    last_response_toggle <= response_toggle;
    last_complete <= complete;
    last_complete_refused <= complete_refused;
  end

  assign captured = ring_rise && last_complete && ring_domain_rst_n;
  assign answer_change = sample_rst_n && response_toggle != last_response_toggle;

  // Held response, from the change of the response toggle while the ring side waits for it until the ring side
  // captures it or the next request is taken
  logic        holding = 1'b0;
  logic        held_refused;
  logic [63:0] held_data;

  always @($global_clock) begin
    if (answer_change && outstanding) begin
      holding <= 1'b1;
      held_refused <= response_refused;
      held_data <= response_data;
    end else if (captured || request_valid) begin
      holding <= 1'b0;
    end
  end

  always @(*) begin
    if (CHECK_HELD && started && holding && !captured)
      assert (response_refused == held_refused && response_data == held_data);
  end

  // Refusal given by the register file, kept through a sample reset until the next request is taken
  logic refusal = 1'b0;
  logic last_refusal = 1'b0;

  always @(posedge clk) begin
    if (request_valid)
      refusal <= 1'b0;
    else if (response_valid && response_refused)
      refusal <= 1'b1;
  end

  always @($global_clock) begin
    last_refusal <= refusal;
  end

  // The ring side records a refused request as refused
  always @(*) begin
    if (CHECK_REFUSED && started && captured && last_refusal)
      assert (last_complete_refused);
  end

endmodule
