// Polyphase tap sum and output register

module sfb_sum #(
  parameter int TAPS = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   advance_next,
  input  logic [30*(TAPS+1)-1:0] product_i,
  input  logic [30*(TAPS+1)-1:0] product_q,
  input  logic                   sum_start,
  input  logic                   sum_transmit,
  output logic [31:0]            filter_sample,
  output logic                   filter_start,
  output logic                   filter_transmit
);

  localparam int LINES = TAPS + 1;
  localparam int BANDS = (LINES + 1) / 2;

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

  // Add the two lines of each band
  logic signed [30:0] band_i [BANDS];
  logic signed [30:0] band_q [BANDS];

  for (genvar band = 0; band < BANDS; band++) begin : g_band
    logic signed [29:0] first_i;
    logic signed [29:0] first_q;
    logic signed [29:0] second_i;
    logic signed [29:0] second_q;

    assign first_i = product_i[60*band+:30];
    assign first_q = product_q[60*band+:30];

    if (2 * band + 1 < LINES) begin : g_pair
      assign second_i = product_i[60*band+30+:30];
      assign second_q = product_q[60*band+30+:30];
    end else begin : g_single
      assign second_i = '0;
      assign second_q = '0;
    end

    always_ff @(posedge pipeline_clock) begin
      band_i[band] <= 31'(first_i) + 31'(second_i);
      band_q[band] <= 31'(first_q) + 31'(second_q);
    end
  end

  // Add across the bands
  logic signed [32:0] across_i;
  logic signed [32:0] across_q;
  logic signed [32:0] total_i;
  logic signed [32:0] total_q;

  always_comb begin
    across_i = '0;
    across_q = '0;
    for (int band = 0; band < BANDS; band++) begin
      across_i = across_i + 33'(band_i[band]);
      across_q = across_q + 33'(band_q[band]);
    end
  end

  always_ff @(posedge pipeline_clock) begin
    total_i <= across_i;
    total_q <= across_q;
  end

  // Scale by 2^-13 into the output register
  logic signed [15:0] scaled_i;
  logic signed [15:0] scaled_q;

  sfb_round_saturate #(
    .WIDTH (33),
    .SHIFT (13)
  ) u_scale_i (
    .value  (total_i),
    .result (scaled_i)
  );

  sfb_round_saturate #(
    .WIDTH (33),
    .SHIFT (13)
  ) u_scale_q (
    .value  (total_q),
    .result (scaled_q)
  );

  always_ff @(posedge pipeline_clock) begin
    filter_sample <= {scaled_i, scaled_q};
  end

  // Carry the flags beside the sums
  logic [1:0] start_delay;
  logic [1:0] transmit_delay;

  always_ff @(posedge pipeline_clock or negedge rst_n) begin
    if (!rst_n) begin
      start_delay <= '0;
      transmit_delay <= '0;
      filter_start <= 1'b0;
      filter_transmit <= 1'b0;
    end else begin
      start_delay <= {start_delay[0], sum_start};
      transmit_delay <= {transmit_delay[0], sum_transmit};
      filter_start <= start_delay[1];
      filter_transmit <= transmit_delay[1];
    end
  end

endmodule
