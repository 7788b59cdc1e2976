// Advance enable next state

module sfb_advance (
  input  logic in_open,
  input  logic in_valid,
  input  logic in_stock,
  input  logic out_ready,
  input  logic out_space,
  output logic advance_next
);

  // Keep the late stream inputs two gates from the replicas
  assign advance_next = in_open & (in_valid | in_stock) & (out_ready | out_space);

endmodule
