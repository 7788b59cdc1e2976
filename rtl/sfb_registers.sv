// Sample-domain registers and command executor

module sfb_registers #(
  parameter int TAPS = 4
) (
  input  logic            clk,
  input  logic            rst_n,

  // Requests from the crossing
  input  logic            request_valid,
  input  logic [3:0]      request_command,
  input  logic [7:0]      request_address,
  input  logic [63:0]     request_data,
  output logic            response_valid,
  output logic            response_refused,
  output logic [63:0]     response_data,

  // Front end
  input  logic [3:0]      status_dwell,
  input  logic [2:0]      status_ramp_step,
  input  logic            status_armed,
  input  logic            status_synced,
  input  logic [15:0]     ready_bits,
  input  logic            event_corrected,
  input  logic            event_uncorrectable,
  input  logic            event_misplaced_marker,
  input  logic            event_missing_marker,
  input  logic            event_realign,
  input  logic            event_strobe_merged,
  input  logic            event_unready_switch,
  input  logic            event_refused_write,
  output logic [3:0]      last_dwell,

  // Back end
  input  logic [TAPS:0]   parity_error,
  output logic [TAPS:0]   parity_inject,

  // Plan table
  output logic            plan_request,
  output logic [3:0]      plan_command,
  output logic [7:0]      plan_address,
  output logic [63:0]     plan_word,
  input  logic            plan_done,
  input  logic            plan_refused,
  input  logic [63:0]     plan_read_word
);

  localparam logic [3:0] REGISTER_WRITE = 4'h1;
  localparam logic [3:0] REGISTER_READ = 4'h2;
  localparam logic [3:0] PLAN_WRITE = 4'h3;
  localparam logic [3:0] PLAN_READ = 4'h4;
  localparam logic [3:0] COMMIT = 4'h5;

  localparam logic [7:0] IDENT = 8'h00;
  localparam logic [7:0] CONTROL = 8'h01;
  localparam logic [7:0] STATUS = 8'h02;
  localparam logic [7:0] READY = 8'h03;
  localparam logic [7:0] PARITY_INJECT = 8'h06;
  localparam logic [7:0] FIRST_COUNTER = 8'h10;

  localparam int COUNTERS = 9;

  logic [3:0]  command;
  logic [7:0]  address;
  logic [63:0] data;
  logic        register_step;
  logic        is_plan;
  logic        is_counter;
  logic        writable;
  logic        readable;
  logic        write_strobe;
  logic [31:0] read_value;
  logic        step_refused;
  logic [31:0] step_data;

  logic [15:0]         counter [COUNTERS];
  logic [2:0]          increment [COUNTERS];
  logic [COUNTERS-1:0] clear_select;
  logic [7:0]          event_bits;
  logic [TAPS:0]       parity_bits;
  logic [2:0]          parity_count;

  // Capture the request
  assign is_plan = request_command == PLAN_WRITE || request_command == PLAN_READ || request_command == COMMIT;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command <= 4'h0;
      address <= 8'h00;
    end else if (request_valid) begin
      command <= request_command;
      address <= request_address;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      register_step <= 1'b0;
      plan_request <= 1'b0;
    end else begin
      register_step <= request_valid && !is_plan;
      plan_request <= request_valid && is_plan;
    end
  end

  assign plan_command = command;
  assign plan_address = address;
  assign plan_word = data;

  // Decode the register address
  assign is_counter = address >= FIRST_COUNTER && address < FIRST_COUNTER + 8'(COUNTERS);

  always_comb begin
    case (address)
      IDENT, STATUS, READY: begin
        writable = 1'b0;
        readable = 1'b1;
      end
      CONTROL, PARITY_INJECT: begin
        writable = 1'b1;
        readable = 1'b1;
      end
      default: begin
        writable = is_counter;
        readable = is_counter;
      end
    endcase
  end

  always_comb begin
    read_value = 32'd0;
    case (address)
      IDENT: read_value = {16'h5FB1, 8'h00, 8'(TAPS)};
      CONTROL: read_value[3:0] = last_dwell;
      STATUS: read_value[8:0] = {status_synced, status_armed, status_ramp_step, status_dwell};
      READY: read_value[15:0] = ready_bits;
      PARITY_INJECT: read_value[TAPS:0] = parity_inject;
      default: begin
        for (int index = 0; index < COUNTERS; index++) begin
          if (address == FIRST_COUNTER + 8'(index)) begin
            read_value[15:0] = counter[index];
          end
        end
      end
    endcase
  end

  assign write_strobe = register_step && command == REGISTER_WRITE && writable;

  // Execute a register request the cycle after capture
  always_comb begin
    step_refused = 1'b1;
    step_data = 32'd0;
    if (command == REGISTER_WRITE) begin
      step_refused = !writable;
    end
    if (command == REGISTER_READ) begin
      step_refused = !readable;
      step_data = read_value;
    end
  end

  // The request data register holds the response once the request is done, until the next request.
  always_ff @(posedge clk) begin
    if (request_valid) begin
      data <= request_data;
    end else if (register_step) begin
      data <= {32'd0, step_refused ? 32'd0 : step_data};
    end else if (plan_done) begin
      data <= command == PLAN_READ && !plan_refused ? plan_read_word : 64'd0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      response_valid <= 1'b0;
      response_refused <= 1'b0;
    end else begin
      response_valid <= register_step || plan_done;
      if (register_step) begin
        response_refused <= step_refused;
      end else if (plan_done) begin
        response_refused <= plan_refused;
      end
    end
  end

  assign response_data = data;

  // Writable registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_dwell <= 4'hF;
      parity_inject <= '0;
    end else if (write_strobe) begin
      if (address == CONTROL) begin
        last_dwell <= data[3:0];
      end
      if (address == PARITY_INJECT) begin
        parity_inject <= data[TAPS:0];
      end
    end
  end

  // Register the event pulses, which come from far across the block
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_bits <= '0;
      parity_bits <= '0;
    end else begin
      event_bits <= {event_realign, event_unready_switch, event_refused_write, event_strobe_merged,
                     event_missing_marker, event_misplaced_marker, event_uncorrectable, event_corrected};
      parity_bits <= parity_error;
    end
  end

  // Count the parity errors of one cycle
  always_comb begin
    parity_count = 3'd0;
    for (int tap = 0; tap <= TAPS; tap++) begin
      parity_count = parity_count + 3'(parity_bits[tap]);
    end
  end

  assign increment[0] = 3'(event_bits[0]);
  assign increment[1] = 3'(event_bits[1]);
  assign increment[2] = parity_count;
  assign increment[3] = 3'(event_bits[2]);
  assign increment[4] = 3'(event_bits[3]);
  assign increment[5] = 3'(event_bits[4]);
  assign increment[6] = 3'(event_bits[5]);
  assign increment[7] = 3'(event_bits[6]);
  assign increment[8] = 3'(event_bits[7]);

  // Decode counter clears at capture, off the adder path
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_select <= '0;
    end else if (request_valid) begin
      for (int index = 0; index < COUNTERS; index++) begin
        clear_select[index] <= request_command == REGISTER_WRITE && request_address == FIRST_COUNTER + 8'(index);
      end
    end
  end

  // A write clears the counter, and the events that reach it in the same cycle still count, so that none is lost.
  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    logic [16:0] sum;

    assign sum = {1'b0, counter[index]} + 17'(increment[index]);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        counter[index] <= 16'd0;
      end else if (register_step && clear_select[index]) begin
        counter[index] <= 16'(increment[index]);
      end else if (sum[16]) begin
        counter[index] <= 16'hFFFF;
      end else begin
        counter[index] <= sum[15:0];
      end
    end
  end

endmodule
