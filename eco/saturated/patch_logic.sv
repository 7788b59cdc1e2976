// SATURATED counter added to the routed 1.0 block

module sfb_saturated_patch (
  input  logic        clk,
  input  logic        rst_n,

  // Tap sum
  input  logic        advance,
  input  logic        transmit,
  input  logic [32:0] total_i,
  input  logic [32:0] total_q,

  // Crossing
  input  logic        linked_sample,
  input  logic        ring_up_sample,
  input  logic        busy,
  input  logic        request_toggle_sample,
  input  logic        request_seen,
  input  logic [3:0]  request_command,
  input  logic [7:0]  request_address,

  // Register step, and the 1.0 next state of the response it changes
  input  logic        register_step,
  input  logic [3:0]  command,
  input  logic [7:0]  address,
  input  logic [15:0] data_next,
  input  logic        refused_next,
  output logic [15:0] data_patched,
  output logic        refused_patched
);

  localparam logic [3:0] REGISTER_WRITE = 4'h1;
  localparam logic [3:0] REGISTER_READ = 4'h2;
  localparam logic [7:0] SATURATED = 8'h19;

  logic        clipped_i;
  logic        clipped_q;
  logic        filter_saturated;
  logic        event_bit;
  logic        clear_select;
  logic [15:0] counter;
  logic [16:0] sum;
  logic        request_valid;
  logic        step_at_counter;

  // Clip flags of the output rounding, as in the tap sum
  sfb_round_saturate #(
    .WIDTH (33),
    .SHIFT (13)
  ) u_scale_i (
    .value   (total_i),
    .result  (),
    .clipped (clipped_i)
  );

  sfb_round_saturate #(
    .WIDTH (33),
    .SHIFT (13)
  ) u_scale_q (
    .value   (total_q),
    .result  (),
    .clipped (clipped_q)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filter_saturated <= 1'b0;
    end else begin
      filter_saturated <= advance && transmit && (clipped_i || clipped_q);
    end
  end

  // Event register and clear decode, as for the other counters
  assign request_valid = linked_sample && ring_up_sample && !busy && (request_toggle_sample != request_seen);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_bit <= 1'b0;
      clear_select <= 1'b0;
    end else begin
      event_bit <= filter_saturated;
      if (request_valid) begin
        clear_select <= request_command == REGISTER_WRITE && request_address == SATURATED;
      end
    end
  end

  // Counter that stops at its top and clears on a write
  assign sum = {1'b0, counter} + 17'(event_bit);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      counter <= 16'd0;
    end else if (register_step && clear_select) begin
      counter <= 16'(event_bit);
    end else if (sum[16]) begin
      counter <= 16'hFFFF;
    end else begin
      counter <= sum[15:0];
    end
  end

  // A register step at 0x19 now reads the counter, and neither a read nor a write there is refused. In 1.0 the
  // response data register loaded zero for it and the refusal flag loaded one.
  assign step_at_counter = register_step && address == SATURATED;
  assign data_patched = data_next | ({16{step_at_counter && !request_valid && command == REGISTER_READ}} & counter);
  assign refused_patched = refused_next && !(step_at_counter && (command == REGISTER_READ || command == REGISTER_WRITE));

endmodule
