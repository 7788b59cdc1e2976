// Plan word SEC-DED encoder

module sfb_secded_encode (
  input  logic [55:0] data,
  output logic [63:0] word
);

  // Select the data bits of each check bit by code position
  function automatic logic [5:0][55:0] check_masks();
    logic [5:0][55:0] masks;
    int position;
    int index;
    masks = '0;
    position = 0;
    index = 0;
    while (index < 56) begin
      position = position + 1;
      if ((position & (position - 1)) != 0) begin
        for (int bit_index = 0; bit_index < 6; bit_index++) begin
          masks[bit_index][index] = position[bit_index];
        end
        index = index + 1;
      end
    end
    return masks;
  endfunction

  localparam logic [5:0][55:0] MASKS = check_masks();

  logic [5:0] check;
  logic       parity;

  // Hamming check bits
  for (genvar bit_index = 0; bit_index < 6; bit_index++) begin : g_check
    assign check[bit_index] = ^(data & MASKS[bit_index]);
  end

  // Overall parity
  assign parity = ^{check, data};

  assign word = {1'b0, parity, check, data};

endmodule
