// Round to nearest and saturate to 16 bits

module sfb_round_saturate #(
  parameter int WIDTH = 20,
  parameter int SHIFT = 2
) (
  input  logic signed [WIDTH-1:0] value,
  output logic signed [15:0]      result
);

  localparam int FLOOR = WIDTH - SHIFT;

  logic signed [FLOOR-1:0] floor_part;
  logic                    round_up;
  logic signed [FLOOR:0]   rounded;

  // Round half away from zero
  assign floor_part = value[WIDTH-1:SHIFT];
  if (SHIFT > 1) begin : g_sticky
    assign round_up = value[SHIFT-1] & ((|value[SHIFT-2:0]) | ~value[WIDTH-1]);
  end else begin : g_plain
    assign round_up = value[SHIFT-1] & ~value[WIDTH-1];
  end
  assign rounded = (FLOOR + 1)'(floor_part) + (FLOOR + 1)'(round_up);

  // Clip to the 16-bit range
  always_comb begin
    if (rounded > (FLOOR + 1)'(32767)) begin
      result = 16'sh7fff;
    end else if (rounded < -(FLOOR + 1)'(32768)) begin
      result = -16'sh8000;
    end else begin
      result = rounded[15:0];
    end
  end

endmodule
