// Ring and sample clock crossing

// Each reset clears its own half asynchronously and is sampled as data by the other half's synchronizer.
/* verilator lint_off SYNCASYNCNET */
module sfb_ring_crossing (
  // Ring side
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

  // Sample side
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
/* verilator lint_on SYNCASYNCNET */

  logic        request_toggle;
  logic        response_toggle;

  // The held request has no reset, so a ring reset never moves the sample side's inputs. The executor holds
  // its response from response_valid until its next request.
  logic [3:0]  held_command;
  logic [7:0]  held_address;
  logic [63:0] held_data;

  // Ring half

  logic sample_up_ring;
  logic response_toggle_synced;
  logic response_toggle_ring;
  logic linked_ring;
  logic response_seen;
  logic response_arrived;

  // Synchronize the sample reset and the response toggle
  sfb_sync u_sync_sample_reset (
    .clk      (ring_clk),
    .data_in  (rst_n),
    .data_out (sample_up_ring)
  );

  sfb_sync u_sync_response (
    .clk      (ring_clk),
    .data_in  (response_toggle),
    .data_out (response_toggle_synced)
  );

  // The toggle takes one edge more than the reset, so that a toggle change caused by a sample reset is never
  // seen before the reset itself.
  always_ff @(posedge ring_clk) begin
    response_toggle_ring <= response_toggle_synced;
  end

  assign sample_ready = linked_ring && sample_up_ring;
  assign response_arrived = response_toggle_ring != response_seen;

  // Track the handshake. The sample reset clears it synchronously, and the toggle is taken before any difference
  // counts.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      linked_ring <= 1'b0;
      response_seen <= 1'b0;
      outstanding <= 1'b0;
      request_toggle <= 1'b0;
    end else if (!sample_up_ring) begin
      linked_ring <= 1'b0;
      response_seen <= response_toggle_ring;
      outstanding <= 1'b0;
    end else if (!linked_ring) begin
      linked_ring <= 1'b1;
      response_seen <= response_toggle_ring;
    end else begin
      if (response_arrived) begin
        response_seen <= response_toggle_ring;
        outstanding <= 1'b0;
      end
      if (issue) begin
        request_toggle <= !request_toggle;
        outstanding <= 1'b1;
      end
    end
  end

  // Hold the request while it is outstanding
  always_ff @(posedge ring_clk) begin
    if (issue) begin
      held_command <= issue_command;
      held_address <= issue_address;
      held_data <= issue_data;
    end
  end

  // Answer a request that meets a sample reset as refused
  assign complete = outstanding && (!sample_up_ring || response_arrived);
  assign complete_refused = !sample_up_ring || response_refused;
  assign complete_data = response_data;

  // Sample half

  logic ring_up_sample;
  logic request_toggle_synced;
  logic request_toggle_sample;
  logic linked_sample;
  logic request_seen;
  logic busy;
  logic answer;
  logic answered;

  // Synchronize the ring reset and the request toggle
  sfb_sync u_sync_ring_reset (
    .clk      (clk),
    .data_in  (ring_rst_n),
    .data_out (ring_up_sample)
  );

  sfb_sync u_sync_request (
    .clk      (clk),
    .data_in  (request_toggle),
    .data_out (request_toggle_synced)
  );

  // One edge more than the ring reset, as on the ring side
  always_ff @(posedge clk) begin
    request_toggle_sample <= request_toggle_synced;
  end

  assign request_valid = linked_sample && ring_up_sample && !busy && (request_toggle_sample != request_seen);
  assign answered = response_valid && answer && ring_up_sample;

  // Track the handshake. The ring reset clears it synchronously, and the toggle is taken before any difference
  // counts.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      linked_sample <= 1'b0;
      request_seen <= 1'b0;
      answer <= 1'b0;
    end else if (!ring_up_sample) begin
      linked_sample <= 1'b0;
      request_seen <= request_toggle_sample;
      answer <= 1'b0;
    end else if (!linked_sample) begin
      linked_sample <= 1'b1;
      request_seen <= request_toggle_sample;
    end else if (request_valid) begin
      request_seen <= request_toggle_sample;
      answer <= 1'b1;
    end else if (response_valid) begin
      answer <= 1'b0;
    end
  end

  // Stay busy until the executor finishes, even across a ring reset, so that one request at most runs at a time.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else if (request_valid) begin
      busy <= 1'b1;
    end else if (response_valid) begin
      busy <= 1'b0;
    end
  end

  // Return the response unless the ring was reset meanwhile
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      response_toggle <= 1'b0;
    end else if (answered) begin
      response_toggle <= !response_toggle;
    end
  end

  assign request_command = held_command;
  assign request_address = held_address;
  assign request_data = held_data;

endmodule
