// Output saturation testbench of sfb_sum

`timescale 1ns/1ps

module sum_tb;

  localparam int TAPS = 3;
  localparam int LINES = TAPS + 1;
  localparam int ERROR_LIMIT = 10;
  localparam real PERIOD = 7.2727;
  localparam longint SCALE = 8192;
  localparam longint TOP_EDGE = 32767 * SCALE;
  localparam longint BOTTOM_EDGE = -32768 * SCALE;

  logic                  clk = 1'b0;
  logic                  rst_n = 1'b1;
  logic                  advance_next = 1'b0;
  logic                  sum_transmit = 1'b0;
  logic [30*LINES-1:0]   product_i = '0;
  logic [30*LINES-1:0]   product_q = '0;
  logic [31:0]           filter_sample;
  logic                  filter_start;
  logic                  filter_transmit;
  logic                  filter_saturated;

  sfb_sum #(
    .TAPS (TAPS)
  ) dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .advance_next     (advance_next),
    .product_i        (product_i),
    .product_q        (product_q),
    .sum_start        (1'b0),
    .sum_transmit     (sum_transmit),
    .filter_sample    (filter_sample),
    .filter_start     (filter_start),
    .filter_transmit  (filter_transmit),
    .filter_saturated (filter_saturated)
  );

  always #(PERIOD / 2.0) clk = ~clk;

  // Error reporting
  int unsigned cycles = 20000;
  int unsigned cycle = 0;
  int unsigned error_count = 0;
  int unsigned shown = 0;
  string       first_error = "";

  task automatic fail(input string message);
    error_count++;
    if (error_count == 1)
      first_error = message;
    if (shown < ERROR_LIMIT) begin
      shown++;
      $display("ERROR at cycle %0d: %s", cycle, message);
    end
  endtask

  // Reference arithmetic
  function automatic longint tap_total(input logic [30*LINES-1:0] products);
    longint total;
    logic signed [29:0] product;
    total = 0;
    for (int line = 0; line < LINES; line++) begin
      product = products[30*line+:30];
      total += product;
    end
    return total;
  endfunction

  // Round to nearest with ties away from zero
  function automatic longint round_scaled(input longint total);
    if (total >= 0)
      return (total + SCALE / 2) / SCALE;
    return -((-total + SCALE / 2) / SCALE);
  endfunction

  function automatic bit clips(input longint value);
    return value > 32767 || value < -32768;
  endfunction

  function automatic logic [15:0] saturate(input longint value);
    if (value > 32767)
      return 16'h7FFF;
    if (value < -32768)
      return 16'h8000;
    return 16'(value);
  endfunction

  // Stimulus for one component
  function automatic logic [29:0] random_bits(input int width);
    logic signed [29:0] bits;
    bits = 30'($urandom);
    return bits >>> (30 - width);
  endfunction

  // Spread a chosen total over the lines, the last line taking the rest
  function automatic logic [30*LINES-1:0] spread(input longint total);
    logic [30*LINES-1:0] products;
    longint rest;
    logic signed [29:0] part;
    rest = total;
    for (int line = 0; line < LINES - 1; line++) begin
      part = random_bits(27);
      products[30*line+:30] = part;
      rest -= part;
    end
    if (rest > 536870911 || rest < -536870912)
      $fatal(1, "[sum_tb] total %0d does not fit the lines", total);
    products[30*(LINES-1)+:30] = 30'(rest);
    return products;
  endfunction

  // Totals on both sides of each rounding edge
  longint edge_totals[$] = '{
    TOP_EDGE - SCALE / 2 - 1, TOP_EDGE - SCALE / 2, TOP_EDGE, TOP_EDGE + SCALE / 2 - 1, TOP_EDGE + SCALE / 2,
    TOP_EDGE + SCALE / 2 + 1, TOP_EDGE + SCALE,
    BOTTOM_EDGE + SCALE / 2 + 1, BOTTOM_EDGE + SCALE / 2, BOTTOM_EDGE, BOTTOM_EDGE - SCALE / 2 + 1,
    BOTTOM_EDGE - SCALE / 2, BOTTOM_EDGE - SCALE / 2 - 1, BOTTOM_EDGE - SCALE
  };

  function automatic logic [30*LINES-1:0] pick_products();
    logic [30*LINES-1:0] products;
    int choice;
    choice = $urandom_range(0, 99);
    if (choice < 30) begin
      for (int line = 0; line < LINES; line++)
        products[30*line+:30] = random_bits(27);
    end else if (choice < 55) begin
      for (int line = 0; line < LINES; line++)
        products[30*line+:30] = random_bits(30);
    end else if (choice < 92) begin
      products = spread(edge_totals[$urandom_range(0, edge_totals.size() - 1)]);
    end else begin
      for (int line = 0; line < LINES; line++)
        products[30*line+:30] = $urandom_range(0, 1) ? 30'h1FFF_FFFF : 30'h2000_0000;
    end
    return products;
  endfunction

  // Reference pipeline of three loads, moved by the registered advance
  logic        advance_model = 1'b0;
  logic        edge_advanced = 1'b0;
  int unsigned loads = 0;
  longint      stage1_i;
  longint      stage1_q;
  longint      stage2_i;
  longint      stage2_q;
  longint      out_i;
  longint      out_q;
  longint      before_i;
  longint      before_q;
  logic        stage1_transmit = 1'b0;
  logic        stage2_transmit = 1'b0;
  logic        out_transmit = 1'b0;
  logic        out_clipped = 1'b0;
  logic        expect_flag = 1'b0;
  logic        sample_known = 1'b0;
  logic [31:0] expect_sample;

  // Case coverage
  int unsigned samples = 0;
  int unsigned stalled_edges = 0;
  int unsigned held_clips = 0;
  int unsigned expected_count = 0;
  int unsigned pulse_count = 0;
  int unsigned i_positive = 0;
  int unsigned i_negative = 0;
  int unsigned q_positive = 0;
  int unsigned q_negative = 0;
  int unsigned both_clipped = 0;
  int unsigned transmitted = 0;
  int unsigned clipped_sent = 0;
  int unsigned clipped_unsent = 0;
  int unsigned clipped_after_change = 0;
  int unsigned clipped_before_change = 0;
  int unsigned run_length = 0;
  int unsigned longest_run [2] = '{0, 0};
  int unsigned edge_hits [2][4];
  longint      edge_values [4] = '{32767, 32768, -32768, -32769};

  task automatic count_edges(input int component, input longint value);
    for (int index = 0; index < 4; index++)
      if (value == edge_values[index])
        edge_hits[component][index]++;
  endtask

  // Measure the runs of the transmit flag at the output
  task automatic count_run(input logic previous, input logic current);
    if (current != previous)
      run_length = 0;
    run_length++;
    if (run_length > longest_run[current])
      longest_run[current] = run_length;
  endtask

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      advance_model = 1'b0;
      edge_advanced = 1'b0;
      loads = 0;
      stage1_transmit = 1'b0;
      stage2_transmit = 1'b0;
      out_transmit = 1'b0;
      out_clipped = 1'b0;
      expect_flag = 1'b0;
      sample_known = 1'b0;
    end else begin
      edge_advanced = advance_model;
      if (advance_model) begin
        // Totals held from before the first two loads carry the reset flag of 0, so they must not count
        expect_flag = 1'b0;
        out_clipped = 1'b0;
        if (loads >= 2) begin
          before_i = out_i;
          before_q = out_q;
          out_i = round_scaled(stage2_i);
          out_q = round_scaled(stage2_q);
          out_clipped = clips(out_i) || clips(out_q);
          expect_flag = out_clipped && stage2_transmit;
          expect_sample = {saturate(out_i), saturate(out_q)};
          sample_known = 1'b1;
          samples++;
          count_edges(0, out_i);
          count_edges(1, out_q);
          if (clips(out_i) && clips(out_q)) begin
            both_clipped++;
          end else if (clips(out_i)) begin
            if (out_i > 0)
              i_positive++;
            else
              i_negative++;
          end else if (clips(out_q)) begin
            if (out_q > 0)
              q_positive++;
            else
              q_negative++;
          end

          // Count the flag cases against the samples before and after
          count_run(out_transmit, stage2_transmit);
          if (stage2_transmit)
            transmitted++;
          if (out_clipped && stage2_transmit)
            clipped_sent++;
          if (out_clipped && !stage2_transmit)
            clipped_unsent++;
          if (out_clipped && stage2_transmit != out_transmit)
            clipped_after_change++;
          if (out_clipped && stage2_transmit != stage1_transmit)
            clipped_before_change++;
        end

        // Move the totals and their flags
        out_transmit = stage2_transmit;
        stage2_transmit = stage1_transmit;
        stage1_transmit = sum_transmit;
        stage2_i = stage1_i;
        stage2_q = stage1_q;
        stage1_i = tap_total(product_i);
        stage1_q = tap_total(product_q);
        loads++;
      end else begin
        expect_flag = 1'b0;
        stalled_edges++;
        if (loads >= 2 && stage2_transmit && (clips(round_scaled(stage2_i)) || clips(round_scaled(stage2_q))))
          held_clips++;
      end
      advance_model = advance_next;
    end
  end

  // Compare after every edge
  logic checking = 1'b0;

  always @(negedge clk) begin
    if (checking) begin
      if (filter_saturated !== expect_flag) begin
        if (!edge_advanced)
          fail($sformatf("filter_saturated %b in a stalled cycle", filter_saturated));
        else if (!sample_known)
          fail($sformatf("filter_saturated %b for a total held from before the first load, without the transmit flag",
                         filter_saturated));
        else if (expect_flag)
          fail($sformatf("filter_saturated %b for a clipped sample (I %0d, Q %0d)", filter_saturated, out_i, out_q));
        else if (out_clipped)
          fail($sformatf("filter_saturated %b for a clipped sample without the transmit flag (I %0d, Q %0d)",
                         filter_saturated, out_i, out_q));
        else
          fail($sformatf("filter_saturated %b for a sample that did not clip (I %0d, Q %0d, the one before I %0d, Q %0d)",
                         filter_saturated, out_i, out_q, before_i, before_q));
      end
      if (sample_known && filter_sample !== expect_sample)
        fail($sformatf("filter_sample %h, expected %h (I %0d, Q %0d)", filter_sample, expect_sample, out_i, out_q));
      if (filter_transmit !== out_transmit)
        fail($sformatf("filter_transmit %b, expected %b", filter_transmit, out_transmit));
      if (expect_flag)
        expected_count++;
      if (filter_saturated === 1'b1)
        pulse_count++;
    end
  end

  // Stall in runs of random length
  int unsigned stall_left = 0;

  task automatic drive_advance();
    if (stall_left == 0 && $urandom_range(0, 99) < 8)
      stall_left = $urandom_range(1, 12);
    if (stall_left > 0) begin
      advance_next = 1'b0;
      stall_left--;
    end else begin
      advance_next = 1'b1;
    end
  endtask

  // Transmit flag in runs, mostly long, of alternating value
  int unsigned transmit_left = 0;

  task automatic drive_transmit();
    if (transmit_left == 0) begin
      sum_transmit = ~sum_transmit;
      if ($urandom_range(0, 99) < 25)
        transmit_left = $urandom_range(1, 4);
      else
        transmit_left = $urandom_range(24, 200);
    end
    transmit_left--;
  endtask

  // Main sequence
  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    $display("[sum_tb] sfb_sum with %0d taps, %0d cycles of random products and stalls", TAPS, cycles);

    // Pulse the reset so that a two-state simulator sees its falling edge
    repeat (2) @(negedge clk);
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    @(posedge clk);
    #1;
    rst_n = 1'b1;
    checking = 1'b1;

    for (cycle = 1; cycle <= cycles; cycle++) begin
      @(negedge clk);
      drive_advance();
      drive_transmit();
      product_i = pick_products();
      product_q = pick_products();
      if (cycle % 5000 == 0)
        $display("[sum_tb] cycle %0d: %0d samples, %0d clipped, %0d pulses", cycle, samples, expected_count,
                 pulse_count);
    end

    // Let the last samples out
    repeat (4) begin
      @(negedge clk);
      advance_next = 1'b1;
    end
    repeat (2) @(negedge clk);
    checking = 1'b0;

    $display("[sum_tb] %0d samples checked, %0d stalled cycles, %0d of them holding a clipped total with the flag",
             samples, stalled_edges, held_clips);
    $display("[sum_tb] clipped samples: I only %0d positive %0d negative, Q only %0d positive %0d negative, both %0d",
             i_positive, i_negative, q_positive, q_negative, both_clipped);
    for (int component = 0; component < 2; component++)
      $display("[sum_tb] %s rounded to 32767: %0d, 32768: %0d, -32768: %0d, -32769: %0d",
               component == 0 ? "I" : "Q", edge_hits[component][0], edge_hits[component][1],
               edge_hits[component][2], edge_hits[component][3]);
    $display("[sum_tb] transmit flag set on %0d samples, longest run of 0: %0d, of 1: %0d", transmitted,
             longest_run[0], longest_run[1]);
    $display("[sum_tb] clipped samples with the flag %0d, without %0d, next to a change of the flag %0d after, %0d before",
             clipped_sent, clipped_unsent, clipped_after_change, clipped_before_change);
    $display("[sum_tb] filter_saturated counted %0d clipped samples, reference %0d", pulse_count, expected_count);

    // Fail a run that missed a case, showing these errors whatever came before
    shown = 0;
    if (i_positive == 0 || i_negative == 0 || q_positive == 0 || q_negative == 0 || both_clipped == 0)
      fail("a clipping case was never driven");
    for (int component = 0; component < 2; component++)
      for (int index = 0; index < 4; index++)
        if (edge_hits[component][index] == 0)
          fail($sformatf("rounded value %0d never reached", edge_values[index]));
    if (held_clips == 0)
      fail("no stall held a clipped total with the transmit flag");
    if (clipped_sent == 0 || clipped_unsent == 0)
      fail("clipped totals were not driven both with and without the transmit flag");
    if (clipped_after_change == 0 || clipped_before_change == 0)
      fail("no clipped sample next to a change of the transmit flag");
    if (longest_run[0] < 32 || longest_run[1] < 32)
      fail($sformatf("transmit flag runs too short (0: %0d, 1: %0d)", longest_run[0], longest_run[1]));
    if (pulse_count != expected_count)
      fail($sformatf("%0d pulses for %0d clipped samples", pulse_count, expected_count));

    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s (%0d errors)", first_error, error_count);
      $error("bench failed");
    end
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #1;
    #(PERIOD * (cycles + 1000));
    $display("BENCH FAIL time-out");
    $error("bench timed out");
    $finish;
  end

endmodule
