// Plan word SEC-DED encoder

module sfb_secded_encode (
  input  logic [55:0] data,
  output logic [63:0] word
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

  logic [5:0] check;
  logic       parity;

  // Hamming check bits
  always_comb begin
    check = '0;
    for (int index = 0; index < 56; index++) begin
      for (int bit_index = 0; bit_index < 6; bit_index++) begin
        if (data_position(index)[bit_index]) begin
          check[bit_index] = check[bit_index] ^ data[index];
        end
      end
    end
  end

  // Overall parity
  assign parity = ^{check, data};

  assign word = {1'b0, parity, check, data};

endmodule
