// Control ring receiver and forwarder

module sfb_ring (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [3:0]  ring_in,
  output logic [3:0]  ring_out,

  // Requests to the sample domain
  output logic        issue,
  output logic [3:0]  issue_command,
  output logic [7:0]  issue_address,
  output logic [63:0] issue_data,
  input  logic        sample_ready,
  input  logic        outstanding,
  input  logic        complete,
  input  logic        complete_refused,
  input  logic [63:0] complete_data
);

  localparam logic [3:0] START = 4'hA;

  localparam logic [3:0] NO_OPERATION = 4'h0;
  localparam logic [3:0] REGISTER_WRITE = 4'h1;
  localparam logic [3:0] REGISTER_READ = 4'h2;
  localparam logic [3:0] PLAN_WRITE = 4'h3;
  localparam logic [3:0] PLAN_READ = 4'h4;
  localparam logic [3:0] COMMIT = 4'h5;

  localparam logic [7:0] INJECT_LOW = 8'h04;
  localparam logic [7:0] INJECT_HIGH = 8'h05;

  // Position 0 is idle; 1 to 20 number the nibble now on ring_in
  logic [4:0]  position;
  logic        addressed;
  logic [3:0]  command;
  logic [7:0]  address;
  logic [63:0] data_shift;
  logic [63:0] inject;
  logic        last_refused;
  logic [63:0] last_data;
  logic [3:0]  forward;

  logic        request_end;
  logic [63:0] packet_data;
  logic [63:0] plan_word;
  logic [3:0]  status;
  logic        local_done;
  logic        local_refused;
  logic [63:0] local_data;
  logic        to_sample;

  // Follow the packet
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      position <= 5'd0;
    end else if (position == 5'd0) begin
      if (ring_in == START) begin
        position <= 5'd1;
      end
    end else if (position == 5'd20) begin
      position <= 5'd0;
    end else begin
      position <= position + 5'd1;
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      addressed <= 1'b0;
    end else if (position == 5'd1) begin
      addressed <= ring_in == 4'h0;
    end
  end

  // Capture command and address
  always_ff @(posedge ring_clk) begin
    if (position == 5'd2) begin
      command <= ring_in;
    end
    if (position == 5'd3) begin
      address[7:4] <= ring_in;
    end
    if (position == 5'd4) begin
      address[3:0] <= ring_in;
    end
  end

  // One register serves both data directions. It is loaded with the response at nibble 5 and shifts one
  // nibble a cycle, so the response leaves at the top while the request data fills it from the bottom.
  always_ff @(posedge ring_clk) begin
    if (position == 5'd5) begin
      data_shift <= {last_data[59:0], ring_in};
    end else if (position > 5'd5) begin
      data_shift <= {data_shift[59:0], ring_in};
    end
  end

  // Substitute status and response data
  assign status = {1'b1, outstanding, last_refused, sample_ready};

  always_comb begin
    forward = ring_in;
    if (position == 5'd1) begin
      forward = ring_in - 4'd1;
    end else if (addressed && position == 5'd2) begin
      forward = status;
    end else if (addressed && position == 5'd5) begin
      forward = last_data[63:60];
    end else if (addressed && position > 5'd5) begin
      forward = data_shift[63:60];
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_out <= 4'h0;
    end else begin
      ring_out <= forward;
    end
  end

  // Encode plan words and plant the injected errors
  assign packet_data = {data_shift[59:0], ring_in};

  sfb_secded_encode u_encode (
    .data (packet_data[55:0]),
    .word (plan_word)
  );

  // Decide at nibble 20
  assign request_end = addressed && position == 5'd20;

  always_comb begin
    to_sample = 1'b0;
    local_refused = 1'b0;
    local_data = 64'd0;
    if (!sample_ready || outstanding) begin
      local_refused = 1'b1;
    end else begin
      case (command)
        NO_OPERATION: begin
        end
        REGISTER_WRITE: begin
          to_sample = address != INJECT_LOW && address != INJECT_HIGH;
        end
        REGISTER_READ: begin
          if (address == INJECT_LOW) begin
            local_data = {32'd0, inject[31:0]};
          end else if (address == INJECT_HIGH) begin
            local_data = {32'd0, inject[63:32]};
          end else begin
            to_sample = 1'b1;
          end
        end
        PLAN_WRITE, PLAN_READ, COMMIT: begin
          to_sample = 1'b1;
        end
        default: begin
          local_refused = 1'b1;
        end
      endcase
    end
  end

  assign issue = request_end && to_sample;
  assign local_done = request_end && !to_sample;
  assign issue_command = command;
  assign issue_address = address;
  assign issue_data = command == PLAN_WRITE ? plan_word ^ inject : packet_data;

  // Injection mask
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      inject <= 64'd0;
    end else if (local_done && !local_refused && command == REGISTER_WRITE) begin
      if (address == INJECT_LOW) begin
        inject[31:0] <= packet_data[31:0];
      end else begin
        inject[63:32] <= packet_data[31:0];
      end
    end
  end

  // Keep the last completed request. A refusal at nibble 20 is newer than a response arriving in the same
  // cycle, so it wins.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      last_refused <= 1'b1;
      last_data <= 64'd0;
    end else if (local_done) begin
      last_refused <= local_refused;
      last_data <= local_data;
    end else if (complete) begin
      last_refused <= complete_refused;
      last_data <= complete_refused ? 64'd0 : complete_data;
    end
  end

endmodule
