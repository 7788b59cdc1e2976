// Crossing against its busy mutant

module crossing_busy_miter #(
  parameter int RESET_EDGES = 4,
  parameter int RING_HALF = 6,
  parameter int EXECUTE = 8,
  parameter int PACKET = 1,
  parameter bit DIRECT_RESET = 1'b0,
  parameter bit OVERLAP = 1'b0
) (
  input logic        rst_n,
  input logic        ring_rst_n,
  input logic        ring_toggle,
  input logic        issue,
  input logic [3:0]  issue_command,
  input logic [7:0]  issue_address,
  input logic [63:0] issue_data,
  input logic        response_valid,
  input logic        response_refused,
  input logic [63:0] response_data
);

  // Clocks. clk toggles at every step, and each half period of ring_clk lasts at least RING_HALF steps, so a
  // ring_clk period is at least RING_HALF clk periods.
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

  // Port resets held low for RESET_EDGES rising edges of ring_clk, and for four at power-up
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

  // Reset synchronizers of gannet_sfb in functional mode, or the ports straight through
  logic sample_rst_n;
  logic ring_domain_rst_n;

  sfb_reset_sync u_reset_sample (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (DIRECT_RESET),
    .synced_rst_n (sample_rst_n)
  );

  sfb_reset_sync u_reset_ring (
    .clk          (ring_clk),
    .rst_n        (ring_rst_n),
    .test_mode    (DIRECT_RESET),
    .synced_rst_n (ring_domain_rst_n)
  );

  // Both crossings
  logic        sample_ready;
  logic        outstanding;
  logic        complete;
  logic        complete_refused;
  logic [63:0] complete_data;
  logic        request_valid;
  logic [3:0]  request_command;
  logic [7:0]  request_address;
  logic [63:0] request_data;

  logic        mutant_sample_ready;
  logic        mutant_outstanding;
  logic        mutant_complete;
  logic        mutant_complete_refused;
  logic [63:0] mutant_complete_data;
  logic        mutant_request_valid;
  logic [3:0]  mutant_request_command;
  logic [7:0]  mutant_request_address;
  logic [63:0] mutant_request_data;

  sfb_ring_crossing u_original (
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_domain_rst_n),
    .issue            (issue),
    .issue_command    (issue_command),
    .issue_address    (issue_address),
    .issue_data       (issue_data),
    .sample_ready     (sample_ready),
    .outstanding      (outstanding),
    .complete         (complete),
    .complete_refused (complete_refused),
    .complete_data    (complete_data),
    .clk              (clk),
    .rst_n            (sample_rst_n),
    .request_valid    (request_valid),
    .request_command  (request_command),
    .request_address  (request_address),
    .request_data     (request_data),
    .response_valid   (response_valid),
    .response_refused (response_refused),
    .response_data    (response_data)
  );

  sfb_ring_crossing_mutant u_mutant (
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_domain_rst_n),
    .issue            (issue),
    .issue_command    (issue_command),
    .issue_address    (issue_address),
    .issue_data       (issue_data),
    .sample_ready     (mutant_sample_ready),
    .outstanding      (mutant_outstanding),
    .complete         (mutant_complete),
    .complete_refused (mutant_complete_refused),
    .complete_data    (mutant_complete_data),
    .clk              (clk),
    .rst_n            (sample_rst_n),
    .request_valid    (mutant_request_valid),
    .request_command  (mutant_request_command),
    .request_address  (mutant_request_address),
    .request_data     (mutant_request_data),
    .response_valid   (response_valid),
    .response_refused (response_refused),
    .response_data    (response_data)
  );

  // The environment serves the original, or the mutant alone when the check is for overlapping requests
  logic checked_sample_ready;
  logic checked_outstanding;
  logic checked_request_valid;

  assign checked_sample_ready = OVERLAP ? mutant_sample_ready : sample_ready;
  assign checked_outstanding = OVERLAP ? mutant_outstanding : outstanding;
  assign checked_request_valid = OVERLAP ? mutant_request_valid : request_valid;

  // Ring side as sfb_ring drives it: nothing in reset, no request while one is outstanding or the sample domain is
  // down, and at least PACKET ring_clk cycles from one request to the next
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
      assume (ring_domain_rst_n && checked_sample_ready && !checked_outstanding && since_issue >= PACKET);
  end

  // Executor: one response to each request, one to EXECUTE cycles after it, and none after a sample reset
  logic       pending;
  logic [5:0] waited;

  always @(posedge clk or negedge sample_rst_n) begin
    if (!sample_rst_n) begin
      pending <= 1'b0;
      waited <= 6'd0;
    end else if (checked_request_valid) begin
      pending <= 1'b1;
      waited <= 6'd1;
    end else if (response_valid) begin
      pending <= 1'b0;
    end else if (pending) begin
      waited <= waited + 6'd1;
    end
  end

  always @(*) begin
    if (response_valid)
      assume (pending && !checked_request_valid);
    if (pending)
      assume (waited <= EXECUTE);
  end

  // Equal ports in every step. The refusal and the held request are compared where they are taken, and the
  // data fields are not compared because no path leads from busy to them.
  always @(*) begin
    if (started && !OVERLAP) begin
      assert (mutant_request_valid == request_valid);
      assert (mutant_sample_ready == sample_ready);
      assert (mutant_outstanding == outstanding);
      assert (mutant_complete == complete);
      if (complete)
        assert (mutant_complete_refused == complete_refused);
      if (request_valid)
        assert (mutant_request_command == request_command && mutant_request_address == request_address);
    end
  end

  // The mutant never passes on a request while the executor still works on the last one. The original's busy
  // follows pending exactly, so the two then take the same requests.
  always @(*) begin
    if (started && OVERLAP)
      assert (!(mutant_request_valid && pending));
  end

endmodule
