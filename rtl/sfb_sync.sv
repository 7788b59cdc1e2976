// Two-flop synchronizer

module sfb_sync (
  input  logic clk,
  input  logic data_in,
  output logic data_out
);

  // Crossing checks and scan stitching find the first stage by its name, meta.
  // Neither stage is reset, so the pair keeps sampling while either domain is in reset.
  logic meta;
  logic stable;

  always_ff @(posedge clk) begin
    meta <= data_in;
    stable <= meta;
  end

  assign data_out = stable;

endmodule
