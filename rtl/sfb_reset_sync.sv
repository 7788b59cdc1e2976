// Reset synchronizer

module sfb_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic synced_rst_n
);

  // First stage named meta, as in sfb_sync
  logic meta;
  logic stable;

  // Assert at once, release on the second edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta <= 1'b0;
      stable <= 1'b0;
    end else begin
      meta <= 1'b1;
      stable <= meta;
    end
  end

  // Follow the port in test mode
  assign synced_rst_n = test_mode ? rst_n : stable;

endmodule
