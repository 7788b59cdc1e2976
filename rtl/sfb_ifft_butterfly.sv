// Inverse FFT delay-feedback butterfly

module sfb_ifft_butterfly #(
  parameter int WIDTH = 12,
  parameter int DELAY = 32
) (
  input  logic                    clk,
  input  logic                    second_half,
  input  logic                    rotate,
  input  logic signed [WIDTH-1:0] in_i,
  input  logic signed [WIDTH-1:0] in_q,
  input  logic                    carry_i,
  input  logic                    carry_q,
  output logic signed [WIDTH:0]   out_i,
  output logic signed [WIDTH:0]   out_q
);

  logic signed [WIDTH:0] value   [2];
  logic                  negate  [2];
  logic                  carry   [2];
  logic signed [WIDTH:0] result  [2];

  // Rotate by +j ahead of the butterfly
  assign value[0] = rotate ? (WIDTH + 1)'(in_q) : (WIDTH + 1)'(in_i);
  assign value[1] = rotate ? (WIDTH + 1)'(in_i) : (WIDTH + 1)'(in_q);
  assign negate[0] = rotate;
  assign negate[1] = 1'b0;
  assign carry[0] = carry_i;
  assign carry[1] = carry_q;

  // A lane adds x = (negate ? -value : value) + carry. The rotation and the rounding carry of the twiddle never
  // meet in one butterfly, so both fold into the carry input of a single adder.
  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic signed [WIDTH:0] delay_line [DELAY];
    logic signed [WIDTH:0] extended;
    logic signed [WIDTH:0] operand_plus;
    logic signed [WIDTH:0] operand_minus;
    logic                  carry_plus;
    logic                  carry_minus;
    logic signed [WIDTH:0] feedback;
    logic signed [WIDTH:0] sum;
    logic signed [WIDTH:0] fifo_base;
    logic signed [WIDTH:0] fifo_operand;
    logic                  fifo_carry;
    logic signed [WIDTH:0] fifo_in;

    assign extended = value[lane];
    assign feedback = delay_line[DELAY-1];

    // Form x and -x as operand and carry
    assign operand_plus = negate[lane] ? ~extended : extended;
    assign carry_plus = negate[lane] | carry[lane];
    assign operand_minus = negate[lane] ? extended : ~extended;
    assign carry_minus = ~negate[lane] & ~carry[lane];

    // Pass the sum in the second half and the stored difference in the first
    assign sum = feedback + operand_plus + (WIDTH + 1)'(carry_plus);
    assign result[lane] = second_half ? sum : feedback;

    // Store x in the first half and the difference in the second
    assign fifo_base = second_half ? feedback : '0;
    assign fifo_operand = second_half ? operand_minus : operand_plus;
    assign fifo_carry = second_half ? carry_minus : carry_plus;
    assign fifo_in = fifo_base + fifo_operand + (WIDTH + 1)'(fifo_carry);

    // Shift the feedback delay line
    always_ff @(posedge clk) begin
      delay_line[0] <= fifo_in;
      for (int stage = 1; stage < DELAY; stage++) begin
        delay_line[stage] <= delay_line[stage-1];
      end
    end
  end

  assign out_i = result[0];
  assign out_q = result[1];

endmodule
