// Scan shift testbench

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 9;
  localparam int COMPARED = 128;
  localparam real PERIOD = 40.0;

  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        ring_rst_n = 1'b1;
  logic        scan_en = 1'b1;
  logic        test_mode = 1'b1;
  logic [8:0]  scan_in = '0;
  logic [8:0]  scan_out;
  logic [31:0] out_data;
  logic [3:0]  ring_out;
  logic        in_ready;
  logic        out_valid;

  gannet_sfb dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_rst_n),
    .in_valid     (1'b0),
    .in_ready     (in_ready),
    .in_data      (32'd0),
    .out_valid    (out_valid),
    .out_ready    (1'b0),
    .out_data     (out_data),
    .dwell_strobe (1'b0),
    .ring_in      (4'd0),
    .ring_out     (ring_out),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Shift clocks, both at the shift period
  always #(PERIOD / 2) clk = ~clk;
  always #(PERIOD / 2) ring_clk = ~ring_clk;

  int lengths [CHAINS];
  logic [31:0] state [CHAINS];
  logic history [CHAINS][$];
  int errors = 0;
  int longest = 0;

  // Step each chain's pattern generator
  function automatic logic [31:0] next_state(input logic [31:0] value);
    return {value[30:0], value[31] ^ value[21] ^ value[1] ^ value[0]};
  endfunction

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), lengths[chain])) begin
        $display("SCAN FAIL no +length%0d given", chain);
        $fatal(1);
      end
      state[chain] = 32'h1234_5678 + 32'(chain) * 32'h0101_0101;
      if (lengths[chain] > longest)
        longest = lengths[chain];
    end
    $display("[scan] shifting %0d cycles, longest chain %0d", longest + COMPARED, longest);

    // Drive each input after the falling edge and check each output before the rising edge
    for (int cycle = 0; cycle < longest + COMPARED; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= lengths[chain] && cycle < lengths[chain] + COMPARED) begin
          if (scan_out[chain] !== history[chain][cycle - lengths[chain]]) begin
            errors++;
            if (errors <= 10)
              $display("[scan] chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain],
                       history[chain][cycle - lengths[chain]]);
          end
        end
        state[chain] = next_state(state[chain]);
        scan_in[chain] = state[chain][0];
        history[chain].push_back(state[chain][0]);
      end
    end

    for (int chain = 0; chain < CHAINS; chain++)
      $display("[scan] chain %0d: %0d flops, %0d bits compared", chain, lengths[chain], COMPARED);
    if (errors != 0) begin
      $display("SCAN FAIL %0d mismatches", errors);
      $fatal(1);
    end
    $display("SCAN PASS");
    $finish;
  end

endmodule
