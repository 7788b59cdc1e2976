// Polyphase tap slice

module sfb_tap #(
  parameter int TAPS = 4,
  parameter int INDEX = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        advance_next,
  input  logic [2:0]  tap_rotation,
  input  logic [5:0]  tap_branch,
  input  logic [32:0] read_data,
  input  logic        read_live,
  output logic [29:0] product_i,
  output logic [29:0] product_q,
  output logic        parity_error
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

  // Find the age of this line's frame, TAPS while the line fills
  logic [3:0] age_sum;
  logic [2:0] age;

  assign age_sum = 4'(tap_rotation) + 4'(TAPS - INDEX);
  assign age = (age_sum > 4'(TAPS)) ? 3'(age_sum - 4'(TAPS + 1)) : age_sum[2:0];

  // Look up the coefficient alongside the macro read
  logic signed [13:0] coefficient;
  logic signed [13:0] coefficient_held;

  sfb_prototype_rom u_rom (
    .age         (age),
    .branch      (tap_branch),
    .coefficient (coefficient)
  );

  always_ff @(posedge pipeline_clock) begin
    coefficient_held <= coefficient;
  end

  // Check the word's parity
  logic parity_fail;

  assign parity_fail = ^read_data;

  // Multiply
  logic signed [15:0] sample_i;
  logic signed [15:0] sample_q;
  logic signed [29:0] full_i;
  logic signed [29:0] full_q;

  assign sample_i = read_data[31:16];
  assign sample_q = read_data[15:0];

  always_ff @(posedge pipeline_clock) begin
    full_i <= sample_i * coefficient_held;
    full_q <= sample_q * coefficient_held;
  end

  // Drop the tap for a filling or empty line or a failed word
  logic drop;
  logic failed;

  always_ff @(posedge pipeline_clock or negedge rst_n) begin
    if (!rst_n) begin
      drop <= 1'b1;
      failed <= 1'b0;
    end else begin
      drop <= ~read_live | parity_fail;
      failed <= read_live & parity_fail;
    end
  end

  always_ff @(posedge pipeline_clock) begin
    product_i <= drop ? '0 : full_i;
    product_q <= drop ? '0 : full_q;
  end

  // Report a failed read once, in the cycle that moves it on
  assign parity_error = advance & failed;

endmodule
