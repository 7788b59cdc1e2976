// Plan word SEC-DED decoder

module sfb_secded_decode (
  input  logic [63:0] word,
  output logic [55:0] data,
  output logic        corrected,
  output logic        uncorrectable
);

  // Map data bits to code positions
  function automatic logic [5:0] data_position(input int index);
    int position;
    int count;
    position = 0;
    count = -1;
    while (count < index) begin
      position = position + 1;
      if ((position & (position - 1)) != 0) begin
        count = count + 1;
      end
    end
    return position[5:0];
  endfunction

  // Only the check and parity bits of the recoded word are used
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] recoded;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [5:0]  syndrome;
  logic        odd;

  // Recompute the check bits from the stored data
  sfb_secded_encode u_encode (
    .data (word[55:0]),
    .word (recoded)
  );

  assign syndrome = recoded[61:56] ^ word[61:56];

  // Overall parity of bits 62:0, from the recoded parity and the syndrome
  assign odd = word[62] ^ recoded[62] ^ (^syndrome);

  // Flip the data bit that the syndrome names
  always_comb begin
    for (int index = 0; index < 56; index++) begin
      data[index] = word[index] ^ (odd && syndrome == data_position(index));
    end
  end

  // Classify
  assign corrected = odd && syndrome != 6'd63;
  assign uncorrectable = (!odd && syndrome != 6'd0) || (odd && syndrome == 6'd63);

endmodule
