// Streaming 64-point inverse FFT

module sfb_ifft (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        advance_next,
  input  logic [11:0] gain_i,
  input  logic [11:0] gain_q,
  input  logic        gain_start,
  input  logic        gain_empty,
  input  logic        gain_transmit,
  output logic [31:0] ifft_sample,
  output logic [5:0]  ifft_position,
  output logic        ifft_valid,
  output logic        ifft_live,
  output logic        ifft_transmit
);

  logic advance;
  logic pipeline_clock;

  // Advance replica and clock gate
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      advance <= 1'b0;
    end else begin
      advance <= advance_next;
    end
  end

  sfb_clock_gate u_clock_gate (
    .clock       (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clock (pipeline_clock)
  );

  // Count bins, restarting at each frame start
  logic [5:0] count;
  logic [5:0] count_next;

  assign count_next = gain_start ? 6'd0 : count + 6'd1;

  always_ff @(posedge pipeline_clock or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= count_next;
    end
  end

  // Carry the frame flags over the 72 cycles in two steps
  logic input_valid;
  logic input_transmit;
  logic input_live;
  logic middle_valid;
  logic middle_transmit;
  logic middle_live;

  always_ff @(posedge pipeline_clock or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      input_transmit <= 1'b0;
      input_live <= 1'b0;
    end else if (gain_start) begin
      input_valid <= ~gain_empty;
      input_transmit <= gain_transmit;
      input_live <= 1'b1;
    end
  end

  always_ff @(posedge pipeline_clock or negedge rst_n) begin
    if (!rst_n) begin
      middle_valid <= 1'b0;
      middle_transmit <= 1'b0;
      middle_live <= 1'b0;
    end else if (count == 6'd63) begin
      middle_valid <= input_valid;
      middle_transmit <= input_transmit;
      middle_live <= input_live;
    end
  end

  always_ff @(posedge pipeline_clock or negedge rst_n) begin
    if (!rst_n) begin
      ifft_valid <= 1'b0;
      ifft_transmit <= 1'b0;
      ifft_live <= 1'b0;
    end else if (count == 6'd6) begin
      ifft_valid <= middle_valid;
      ifft_transmit <= middle_transmit;
      ifft_live <= middle_live;
    end
  end

  // Count output positions
  always_ff @(posedge pipeline_clock or negedge rst_n) begin
    if (!rst_n) begin
      ifft_position <= '0;
    end else begin
      ifft_position <= count - 6'd6;
    end
  end

  // Address each twiddle by the sample entering its input register
  logic [5:0] twiddle64_position;
  logic [5:0] twiddle16_position;

  assign twiddle64_position = count + 6'd16;
  assign twiddle16_position = count + 6'd1;

  // Register the butterfly controls a cycle ahead, from the next count, to keep the counter's fan-out off the
  // butterfly paths. Each is a bit of its butterfly's input position, and only the upper bits of the offsets are read.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0] stage16_first_next;
  logic [3:0] stage16_second_next;
  logic [1:0] stage4_first_next;
  /* verilator lint_on UNUSEDSIGNAL */
  logic       first64_half;
  logic       second64_half;
  logic       second64_rotate;
  logic       first16_half;
  logic       second16_half;
  logic       second16_rotate;
  logic       first4_half;
  logic       second4_half;
  logic       second4_rotate;

  assign stage16_first_next = count_next[3:0] + 4'd13;
  assign stage16_second_next = count_next[3:0] + 4'd5;
  assign stage4_first_next = count_next[1:0] - 2'd2;

  always_ff @(posedge pipeline_clock or negedge rst_n) begin
    if (!rst_n) begin
      first64_half <= 1'b0;
      second64_half <= 1'b0;
      second64_rotate <= 1'b0;
      first16_half <= 1'b1;
      second16_half <= 1'b1;
      second16_rotate <= 1'b0;
      first4_half <= 1'b1;
      second4_half <= 1'b0;
      second4_rotate <= 1'b0;
    end else begin
      first64_half <= count_next[5];
      second64_half <= count_next[4];
      second64_rotate <= ~count_next[5] & count_next[4];
      first16_half <= stage16_first_next[3];
      second16_half <= stage16_second_next[2];
      second16_rotate <= stage16_second_next[3] & stage16_second_next[2];
      first4_half <= stage4_first_next[1];
      second4_half <= count_next[0];
      second4_rotate <= count_next[1] & count_next[0];
    end
  end

  // Input register
  logic signed [11:0] input_i;
  logic signed [11:0] input_q;

  always_ff @(posedge pipeline_clock) begin
    input_i <= gain_i;
    input_q <= gain_q;
  end

  // Stage 64
  logic signed [12:0] first64_i;
  logic signed [12:0] first64_q;
  logic signed [13:0] second64_i;
  logic signed [13:0] second64_q;
  logic signed [13:0] stage64_i;
  logic signed [13:0] stage64_q;

  sfb_ifft_butterfly #(
    .WIDTH (12),
    .DELAY (32)
  ) u_first64 (
    .clk         (pipeline_clock),
    .second_half (first64_half),
    .rotate      (1'b0),
    .in_i        (input_i),
    .in_q        (input_q),
    .carry_i     (1'b0),
    .carry_q     (1'b0),
    .out_i       (first64_i),
    .out_q       (first64_q)
  );

  sfb_ifft_butterfly #(
    .WIDTH (13),
    .DELAY (16)
  ) u_second64 (
    .clk         (pipeline_clock),
    .second_half (second64_half),
    .rotate      (second64_rotate),
    .in_i        (first64_i),
    .in_q        (first64_q),
    .carry_i     (1'b0),
    .carry_q     (1'b0),
    .out_i       (second64_i),
    .out_q       (second64_q)
  );

  always_ff @(posedge pipeline_clock) begin
    stage64_i <= second64_i;
    stage64_q <= second64_q;
  end

  // Twiddle 64
  logic signed [14:0] twiddle64_i;
  logic signed [14:0] twiddle64_q;
  logic               twiddle64_round_i;
  logic               twiddle64_round_q;

  sfb_ifft_twiddle #(
    .WIDTH     (14),
    .OUT_WIDTH (15),
    .LENGTH    (64)
  ) u_twiddle64 (
    .clk      (pipeline_clock),
    .position (twiddle64_position),
    .in_i     (stage64_i),
    .in_q     (stage64_q),
    .out_i    (twiddle64_i),
    .out_q    (twiddle64_q),
    .round_i  (twiddle64_round_i),
    .round_q  (twiddle64_round_q)
  );

  // Stage 16
  logic signed [15:0] first16_i;
  logic signed [15:0] first16_q;
  logic signed [16:0] second16_i;
  logic signed [16:0] second16_q;
  logic signed [16:0] stage16_i;
  logic signed [16:0] stage16_q;

  sfb_ifft_butterfly #(
    .WIDTH (15),
    .DELAY (8)
  ) u_first16 (
    .clk         (pipeline_clock),
    .second_half (first16_half),
    .rotate      (1'b0),
    .in_i        (twiddle64_i),
    .in_q        (twiddle64_q),
    .carry_i     (twiddle64_round_i),
    .carry_q     (twiddle64_round_q),
    .out_i       (first16_i),
    .out_q       (first16_q)
  );

  sfb_ifft_butterfly #(
    .WIDTH (16),
    .DELAY (4)
  ) u_second16 (
    .clk         (pipeline_clock),
    .second_half (second16_half),
    .rotate      (second16_rotate),
    .in_i        (first16_i),
    .in_q        (first16_q),
    .carry_i     (1'b0),
    .carry_q     (1'b0),
    .out_i       (second16_i),
    .out_q       (second16_q)
  );

  always_ff @(posedge pipeline_clock) begin
    stage16_i <= second16_i;
    stage16_q <= second16_q;
  end

  // Twiddle 16
  logic signed [17:0] twiddle16_i;
  logic signed [17:0] twiddle16_q;
  logic               twiddle16_round_i;
  logic               twiddle16_round_q;

  sfb_ifft_twiddle #(
    .WIDTH     (17),
    .OUT_WIDTH (18),
    .LENGTH    (16)
  ) u_twiddle16 (
    .clk      (pipeline_clock),
    .position (twiddle16_position),
    .in_i     (stage16_i),
    .in_q     (stage16_q),
    .out_i    (twiddle16_i),
    .out_q    (twiddle16_q),
    .round_i  (twiddle16_round_i),
    .round_q  (twiddle16_round_q)
  );

  // Stage 4
  logic signed [18:0] first4_i;
  logic signed [18:0] first4_q;
  logic signed [19:0] second4_i;
  logic signed [19:0] second4_q;
  logic signed [19:0] stage4_i;
  logic signed [19:0] stage4_q;

  sfb_ifft_butterfly #(
    .WIDTH (18),
    .DELAY (2)
  ) u_first4 (
    .clk         (pipeline_clock),
    .second_half (first4_half),
    .rotate      (1'b0),
    .in_i        (twiddle16_i),
    .in_q        (twiddle16_q),
    .carry_i     (twiddle16_round_i),
    .carry_q     (twiddle16_round_q),
    .out_i       (first4_i),
    .out_q       (first4_q)
  );

  sfb_ifft_butterfly #(
    .WIDTH (19),
    .DELAY (1)
  ) u_second4 (
    .clk         (pipeline_clock),
    .second_half (second4_half),
    .rotate      (second4_rotate),
    .in_i        (first4_i),
    .in_q        (first4_q),
    .carry_i     (1'b0),
    .carry_q     (1'b0),
    .out_i       (second4_i),
    .out_q       (second4_q)
  );

  always_ff @(posedge pipeline_clock) begin
    stage4_i <= second4_i;
    stage4_q <= second4_q;
  end

  // Scale by a quarter into the output register
  logic signed [15:0] scaled_i;
  logic signed [15:0] scaled_q;

  sfb_round_saturate #(
    .WIDTH (20),
    .SHIFT (2)
  ) u_scale_i (
    .value  (stage4_i),
    .result (scaled_i)
  );

  sfb_round_saturate #(
    .WIDTH (20),
    .SHIFT (2)
  ) u_scale_q (
    .value  (stage4_q),
    .result (scaled_q)
  );

  always_ff @(posedge pipeline_clock) begin
    ifft_sample <= {scaled_i, scaled_q};
  end

endmodule
