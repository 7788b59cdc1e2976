// Bin reader and gain stage

module sfb_gain (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               advance_next,

  input  logic [5:0]         write_position,
  input  logic [1:0]         write_slot,
  input  logic               write_synced,
  input  logic               start_ready,

  input  logic [3:0]         write_dwell,
  input  logic               write_mute,
  input  logic [3:0]         write_previous,
  input  logic               write_previous_mute,
  input  logic [2:0]         write_step,
  input  logic [3:0]         read_dwell,
  input  logic               read_mute,
  input  logic [3:0]         read_previous,
  input  logic               read_previous_mute,
  input  logic [2:0]         read_step,
  input  logic               read_empty,

  output logic               plan_read_request,
  output logic [7:0]         plan_read_address,
  input  logic [55:0]        entries,
  input  logic               uncorrectable,

  output logic               sample_read_enable,
  output logic [7:0]         sample_read_address,
  input  logic [23:0]        sample,

  output logic signed [11:0] gain_i,
  output logic signed [11:0] gain_q,
  output logic               gain_start,
  output logic               gain_empty,
  output logic               gain_transmit
);

  logic        advance;
  logic        gated_clk;
  logic        new_clk;
  logic        old_clk;

  function automatic logic ramping(input logic [2:0] step);
    return step == 3'd1 || step == 3'd2 || step == 3'd3;
  endfunction

  // Advance replica
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      advance <= 1'b0;
    end else begin
      advance <= advance_next;
    end
  end

  sfb_clock_gate u_clock_gate (
    .clock       (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clock (gated_clk)
  );

  // Plan reads for the frame about to be read, current dwell then the one left
  logic       plan_own_frame;
  logic       plan_valid;
  logic [3:0] plan_dwell;
  logic [3:0] plan_previous;
  logic [2:0] plan_step;

  assign plan_own_frame = write_position[5:2] == 4'd15;
  assign plan_valid = plan_own_frame ? write_synced : ~read_empty;
  assign plan_dwell = plan_own_frame ? write_dwell : read_dwell;
  assign plan_previous = plan_own_frame ? write_previous : read_previous;
  assign plan_step = plan_own_frame ? write_step : read_step;

  assign plan_read_request = ~write_position[0] & plan_valid & (~write_position[1] | ramping(plan_step));
  assign plan_read_address = {write_position[1] ? plan_previous : plan_dwell, write_position[5:2] + 4'd1};

  // Hold the decoded words of one group of four bins
  logic [55:0] new_entries;
  logic        new_uncorrectable;
  logic [55:0] old_entries;
  logic        old_uncorrectable;

  sfb_clock_gate u_new_gate (
    .clock       (clk),
    .enable      (advance & (write_position[1:0] == 2'd2)),
    .test_enable (scan_en),
    .gated_clock (new_clk)
  );

  sfb_clock_gate u_old_gate (
    .clock       (clk),
    .enable      (advance & (write_position[1:0] == 2'd0)),
    .test_enable (scan_en),
    .gated_clock (old_clk)
  );

  always_ff @(posedge new_clk) begin
    new_entries <= entries;
    new_uncorrectable <= uncorrectable;
  end

  always_ff @(posedge old_clk) begin
    old_entries <= entries;
    old_uncorrectable <= uncorrectable;
  end

  // Address stage
  logic        first;
  logic        own_frame;
  logic [5:0]  next_bin;
  logic [13:0] new_entry;

  logic        a_valid;
  logic        a_empty;
  logic [5:0]  a_bin;
  logic [1:0]  a_slot;
  logic [5:0]  a_source;
  logic [7:0]  a_gain;
  logic        a_mute;
  logic [2:0]  a_step;
  logic        a_previous_mute;

  assign first = start_ready & ~write_synced;
  assign own_frame = write_position == 6'd63;
  assign next_bin = first ? 6'd0 : write_position + 6'd1;
  assign new_entry = new_entries[14 * next_bin[1:0] +: 14];

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
      a_empty <= 1'b1;
    end else begin
      a_valid <= write_synced | first;
      a_empty <= first | (~own_frame & read_empty);
    end
  end

  always_ff @(posedge gated_clk) begin
    a_bin <= next_bin;
    a_slot <= own_frame ? write_slot : write_slot - 2'd1;
    a_source <= new_entry[13:8];
    a_gain <= new_entry[7:0];
    a_mute <= (own_frame ? write_mute : read_mute) | new_uncorrectable;
    a_step <= own_frame ? write_step : read_step;
    a_previous_mute <= own_frame ? write_previous_mute : read_previous_mute;
  end

  assign sample_read_enable = a_valid & ~a_empty;
  assign sample_read_address = {a_slot, a_source};

  // Frame buffer read stage
  logic        b_valid;
  logic        b_empty;
  logic [5:0]  b_bin;
  logic [5:0]  b_source;
  logic [7:0]  b_gain;
  logic        b_mute;
  logic [2:0]  b_step;
  logic        b_previous_mute;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
      b_empty <= 1'b1;
    end else begin
      b_valid <= a_valid;
      b_empty <= a_empty;
    end
  end

  always_ff @(posedge gated_clk) begin
    b_bin <= a_bin;
    b_source <= a_source;
    b_gain <= a_gain;
    b_mute <= a_mute;
    b_step <= a_step;
    b_previous_mute <= a_previous_mute;
  end

  // Pick the old gain, alongside the sample capture
  logic [13:0] old_entry;
  logic        old_kept;

  assign old_entry = old_entries[14 * b_bin[1:0] +: 14];
  assign old_kept = ramping(b_step) & ~b_previous_mute & ~old_uncorrectable & (old_entry[13:8] == b_source);

  logic        c_valid;
  logic        c_empty;
  logic        c_start;
  logic        c_silent;
  logic [7:0]  c_old_gain;
  logic [7:0]  c_new_gain;
  logic [2:0]  c_share;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      c_valid <= 1'b0;
      c_empty <= 1'b1;
    end else begin
      c_valid <= b_valid;
      c_empty <= b_empty;
    end
  end

  always_ff @(posedge gated_clk) begin
    c_start <= b_bin == 6'd0;
    c_silent <= b_mute | b_empty;
    c_old_gain <= old_kept ? old_entry[7:0] : 8'd0;
    c_new_gain <= b_gain;
    c_share <= (b_step == 3'd0) ? 3'd4 : b_step;
  end

  // Weight
  logic [9:0]  weight;
  logic [9:0]  d_weight;
  logic        d_zero;
  logic [23:0] d_sample;
  logic        d_valid;
  logic        d_empty;
  logic        d_start;

  assign weight = {2'd0, c_old_gain} * {7'd0, 3'd4 - c_share} + {2'd0, c_new_gain} * {7'd0, c_share};

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      d_valid <= 1'b0;
      d_empty <= 1'b1;
    end else begin
      d_valid <= c_valid;
      d_empty <= c_empty;
    end
  end

  always_ff @(posedge gated_clk) begin
    d_start <= c_start;
    d_zero <= c_silent | (weight == 10'd0);
    d_weight <= weight;
    d_sample <= sample;
  end

  // Multiply in two halves of the weight, forcing zero so that an unread sample never reaches the output
  logic signed [11:0] sample_i;
  logic signed [11:0] sample_q;
  logic signed [5:0]  factor_low;
  logic signed [5:0]  factor_high;
  logic signed [16:0] e_low_i;
  logic signed [16:0] e_low_q;
  logic signed [16:0] e_high_i;
  logic signed [16:0] e_high_q;
  logic               e_negative_i;
  logic               e_negative_q;
  logic               e_valid;
  logic               e_empty;
  logic               e_start;

  assign sample_i = d_sample[23:12];
  assign sample_q = d_sample[11:0];
  assign factor_low = {1'b0, d_weight[4:0]};
  assign factor_high = {1'b0, d_weight[9:5]};

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      e_valid <= 1'b0;
      e_empty <= 1'b1;
    end else begin
      e_valid <= d_valid;
      e_empty <= d_empty;
    end
  end

  always_ff @(posedge gated_clk) begin
    e_start <= d_start;
    e_low_i <= d_zero ? 17'sd0 : sample_i * factor_low;
    e_low_q <= d_zero ? 17'sd0 : sample_q * factor_low;
    e_high_i <= d_zero ? 17'sd0 : sample_i * factor_high;
    e_high_q <= d_zero ? 17'sd0 : sample_q * factor_high;
    e_negative_i <= ~d_zero & sample_i[11];
    e_negative_q <= ~d_zero & sample_q[11];
  end

  // Sum the halves and round to nearest, ties away from zero
  function automatic logic signed [12:0] round_product(input logic signed [16:0] low, input logic signed [16:0] high,
                                                       input logic negative);
    logic signed [21:0] biased;
    biased = 22'(low) + (22'(high) <<< 5) + 22'sd255 + 22'(!negative);
    return 13'(biased >>> 9);
  endfunction

  // Saturate to 12 bits
  function automatic logic signed [11:0] saturate(input logic signed [12:0] value);
    if (value > 13'sd2047) begin
      return 12'sd2047;
    end else if (value < -13'sd2048) begin
      return -12'sd2048;
    end
    return value[11:0];
  endfunction

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      gain_i <= '0;
      gain_q <= '0;
      gain_start <= 1'b0;
      gain_empty <= 1'b0;
      gain_transmit <= 1'b0;
    end else begin
      gain_i <= saturate(round_product(e_low_i, e_high_i, e_negative_i));
      gain_q <= saturate(round_product(e_low_q, e_high_q, e_negative_q));
      gain_start <= e_valid & e_start;
      gain_empty <= e_valid & e_empty;
      gain_transmit <= e_valid & ~e_empty;
    end
  end

endmodule
