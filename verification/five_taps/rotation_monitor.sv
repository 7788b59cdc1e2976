// Rotation wrap monitor

module rotation_monitor #(
  parameter int TAPS = 5
) (
  input logic       clk,
  input logic       rst_n,
  input logic       advance,
  input logic [2:0] rotation,
  input logic [5:0] ifft_position,
  input logic       ifft_live
);

  int unsigned wraps = 0;
  int unsigned held_wraps = 0;
  int unsigned framed_wraps = 0;
  int unsigned held_cycles = 0;
  int unsigned frame_stalls = 0;
  logic [2:0]  last_rotation = '0;

  // Count the stalled cycles in which the last line's frame waits at its last position, and in the whole frame
  always @(posedge clk) begin
    if (!rst_n) begin
      held_cycles = 0;
      frame_stalls = 0;
    end else begin
      if (!advance && rotation == 3'(TAPS)) begin
        frame_stalls++;
        if (ifft_position == 6'd63 && ifft_live)
          held_cycles++;
      end
      if (last_rotation == 3'(TAPS) && rotation == 3'd0) begin
        wraps++;
        if (held_cycles > 0)
          held_wraps++;
        if (frame_stalls > 0)
          framed_wraps++;
        held_cycles = 0;
        frame_stalls = 0;
      end
    end
    last_rotation <= rotation;
  end

  final
    $display("[rotation] %0d wraps from %0d to 0, %0d held by a stall at the last position, %0d with a stall in the frame",
             wraps, TAPS, held_wraps, framed_wraps);

endmodule

bind sfb_filter_control rotation_monitor #(.TAPS(TAPS)) u_rotation_monitor (
  .clk           (clk),
  .rst_n         (rst_n),
  .advance       (advance),
  .rotation      (rotation),
  .ifft_position (ifft_position),
  .ifft_live     (ifft_live)
);
