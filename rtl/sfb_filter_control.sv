// Polyphase filter control

module sfb_filter_control #(
  parameter int TAPS = 4
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            advance_next,
  input  logic [31:0]     ifft_sample,
  input  logic [5:0]      ifft_position,
  input  logic            ifft_valid,
  input  logic            ifft_live,
  input  logic            ifft_transmit,
  output logic [2:0]      rotation,
  output logic [TAPS:0]   frame_valid,
  output logic            write_parity,
  output logic [2:0]      tap_rotation,
  output logic [5:0]      tap_branch,
  output logic            sum_start,
  output logic            sum_transmit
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

  // Rotate the filling line after the last position of each frame
  // Frames before the first frame start after reset do not rotate, so the
  // empty frame read while frame 0 is written always fills line 0.
  logic frame_end;

  assign frame_end = ifft_position == 6'd63;

  always_ff @(posedge pipeline_clock or negedge rst_n) begin
    if (!rst_n) begin
      rotation <= '0;
    end else if (frame_end && ifft_live) begin
      rotation <= (rotation == 3'(TAPS)) ? 3'd0 : rotation + 3'd1;
    end
  end

  // Mark each line with the frame that fills it
  for (genvar line = 0; line <= TAPS; line++) begin : g_line
    always_ff @(posedge pipeline_clock or negedge rst_n) begin
      if (!rst_n) begin
        frame_valid[line] <= 1'b0;
      end else if (ifft_position == 6'd0 && rotation == 3'(line)) begin
        frame_valid[line] <= ifft_valid;
      end
    end
  end

  // Hold the transmit flag of the newest complete frame
  logic read_transmit;

  always_ff @(posedge pipeline_clock or negedge rst_n) begin
    if (!rst_n) begin
      read_transmit <= 1'b0;
    end else if (frame_end) begin
      read_transmit <= ifft_transmit;
    end
  end

  // Form the even parity of the written word
  assign write_parity = ^ifft_sample;

  // Follow the reads from the line registers to the tap coefficient lookup
  logic [2:0] address_rotation;
  logic [5:0] address_branch;

  always_ff @(posedge pipeline_clock) begin
    address_rotation <= rotation;
    address_branch <= ifft_position;
    tap_rotation <= address_rotation;
    tap_branch <= address_branch;
  end

  // Carry the output flags to the tap products
  logic [4:0] start_delay;
  logic [4:0] transmit_delay;

  always_ff @(posedge pipeline_clock or negedge rst_n) begin
    if (!rst_n) begin
      start_delay <= '0;
      transmit_delay <= '0;
    end else begin
      start_delay <= {start_delay[3:0], ifft_position == 6'd0};
      transmit_delay <= {transmit_delay[3:0], read_transmit};
    end
  end

  assign sum_start = start_delay[4];
  assign sum_transmit = transmit_delay[4];

endmodule
