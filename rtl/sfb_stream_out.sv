// Output stream skid

module sfb_stream_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        advance_next,

  input  logic [31:0] filter_sample,
  input  logic        filter_transmit,

  output logic        out_valid,
  input  logic        out_ready,
  output logic [31:0] out_data,
  output logic        out_space
);

  logic        advance;
  logic [1:0]  count;
  logic [31:0] tail;
  logic        push;
  logic        pop;

  // Advance replica
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      advance <= 1'b0;
    end else begin
      advance <= advance_next;
    end
  end

  assign push = advance & filter_transmit;
  assign out_valid = count != 2'd0;
  assign pop = out_valid & out_ready;
  assign out_space = ~count[1] & ~(count[0] & push);

  // Skid count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 2'd0;
    end else if (push & ~pop) begin
      count <= count + 2'd1;
    end else if (pop & ~push) begin
      count <= count - 2'd1;
    end
  end

  // Skid entries
  always_ff @(posedge clk) begin
    if (pop & count[1]) begin
      out_data <= tail;
    end else if (push & (~count[0] | pop)) begin
      out_data <= filter_sample;
    end
    if (push & count[0] & ~pop) begin
      tail <= filter_sample;
    end
  end

endmodule
