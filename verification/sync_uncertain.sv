// Two-flop synchronizer for property checks

module sfb_sync (
  input  logic clk,
  input  logic data_in,
  output logic data_out
);

  // A change at the input may be taken one edge late, as after a metastable first stage, but never two edges
  // late in a row.
  (* anyseq *) logic late;
  logic meta;
  logic stable;
  logic held;

  always_ff @(posedge clk) begin
    if (late && !held && data_in != meta) begin
      held <= 1'b1;
    end else begin
      meta <= data_in;
      held <= 1'b0;
    end
    stable <= meta;
  end

  assign data_out = stable;

endmodule
