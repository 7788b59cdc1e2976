// Inverse FFT twiddle multiplier

module sfb_ifft_twiddle #(
  parameter int WIDTH = 14,
  parameter int OUT_WIDTH = 15,
  parameter int LENGTH = 64
) (
  input  logic                        clk,
  input  logic [5:0]                  position,
  input  logic signed [WIDTH-1:0]     in_i,
  input  logic signed [WIDTH-1:0]     in_q,
  output logic signed [OUT_WIDTH-1:0] out_i,
  output logic signed [OUT_WIDTH-1:0] out_q,
  output logic                        round_i,
  output logic                        round_q
);

  localparam int PRODUCT = WIDTH + 16;
  localparam int TOTAL = PRODUCT + 1;

  logic signed [15:0]        cosine;
  logic signed [15:0]        sine;
  logic signed [15:0]        cosine_held;
  logic signed [15:0]        sine_held;
  logic signed [PRODUCT-1:0] product_ac;
  logic signed [PRODUCT-1:0] product_bs;
  logic signed [PRODUCT-1:0] product_as;
  logic signed [PRODUCT-1:0] product_bc;
  logic signed [TOTAL-1:0]   real_part;
  logic signed [TOTAL-1:0]   imaginary_part;

  // Look up the twiddle of the sample entering the input register
  sfb_twiddle_rom #(
    .LENGTH (LENGTH)
  ) u_rom (
    .position (position),
    .cosine   (cosine),
    .sine     (sine)
  );

  always_ff @(posedge clk) begin
    cosine_held <= cosine;
    sine_held <= sine;
  end

  // Multiply
  always_ff @(posedge clk) begin
    product_ac <= in_i * cosine_held;
    product_bs <= in_q * sine_held;
    product_as <= in_i * sine_held;
    product_bc <= in_q * cosine_held;
  end

  // Combine the products
  assign real_part = TOTAL'(product_ac) - TOTAL'(product_bs);
  assign imaginary_part = TOTAL'(product_as) + TOTAL'(product_bc);

  // Keep the floor of the product over 2^15 and the bit that rounds it to nearest, ties away from zero. The next
  // butterfly adds that bit as its carry, so no incrementer sits here.
  always_ff @(posedge clk) begin
    out_i <= real_part[OUT_WIDTH+14:15];
    out_q <= imaginary_part[OUT_WIDTH+14:15];
    round_i <= real_part[14] & ((|real_part[13:0]) | ~real_part[TOTAL-1]);
    round_q <= imaginary_part[14] & ((|imaginary_part[13:0]) | ~imaginary_part[TOTAL-1]);
  end

endmodule
