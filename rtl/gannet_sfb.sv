// Gannet-SFB beam slice

module gannet_sfb #(
  parameter int TAPS = 3
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [31:0] in_data,
  output logic        out_valid,
  input  logic        out_ready,
  output logic [31:0] out_data,
  input  logic        dwell_strobe,
  input  logic [3:0]  ring_in,
  output logic [3:0]  ring_out,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out
);

  // Internal resets
  logic        sample_rst_n;
  logic        ring_domain_rst_n;

  // Gain stage to inverse FFT
  logic [11:0] gain_i;
  logic [11:0] gain_q;
  logic        gain_start;
  logic        gain_empty;
  logic        gain_transmit;

  // Filter to output stream
  logic [31:0] filter_sample;
  logic        filter_start;
  logic        filter_transmit;

  // Registers to sample path
  logic [3:0]  last_dwell;
  logic [TAPS:0] parity_inject;
  logic [TAPS:0] parity_error;
  logic [3:0]  status_dwell;
  logic [2:0]  status_ramp_step;
  logic        status_armed;
  logic        status_synced;
  logic [15:0] ready_bits;
  logic        event_corrected;
  logic        event_uncorrectable;
  logic        event_misplaced_marker;
  logic        event_missing_marker;
  logic        event_realign;
  logic        event_strobe_merged;
  logic        event_unready_switch;
  logic        event_refused_write;

  // Plan table access
  logic        plan_request;
  logic [3:0]  plan_command;
  logic [7:0]  plan_address;
  logic [63:0] plan_word;
  logic        plan_done;
  logic        plan_refused;
  logic [63:0] plan_read_word;

  // Tie scan outputs until the chains are stitched
  assign scan_out = '0;

  // Control side nets
  logic        ring_issue;
  logic [3:0]  ring_issue_command;
  logic [7:0]  ring_issue_address;
  logic [63:0] ring_issue_data;
  logic        ring_sample_ready;
  logic        ring_outstanding;
  logic        ring_complete;
  logic        ring_complete_refused;
  logic [63:0] ring_complete_data;
  logic        register_request_valid;
  logic [3:0]  register_request_command;
  logic [7:0]  register_request_address;
  logic [63:0] register_request_data;
  logic        register_response_valid;
  logic        register_response_refused;
  logic [63:0] register_response_data;

  // Reset synchronizers
  sfb_reset_sync u_reset_sample (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .synced_rst_n (sample_rst_n)
  );

  sfb_reset_sync u_reset_ring (
    .clk          (ring_clk),
    .rst_n        (ring_rst_n),
    .test_mode    (test_mode),
    .synced_rst_n (ring_domain_rst_n)
  );

  // Control ring
  sfb_ring u_ring (
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_domain_rst_n),
    .ring_in          (ring_in),
    .ring_out         (ring_out),
    .issue            (ring_issue),
    .issue_command    (ring_issue_command),
    .issue_address    (ring_issue_address),
    .issue_data       (ring_issue_data),
    .sample_ready     (ring_sample_ready),
    .outstanding      (ring_outstanding),
    .complete         (ring_complete),
    .complete_refused (ring_complete_refused),
    .complete_data    (ring_complete_data)
  );

  // Ring to sample clock crossing
  sfb_ring_crossing u_crossing (
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_domain_rst_n),
    .issue            (ring_issue),
    .issue_command    (ring_issue_command),
    .issue_address    (ring_issue_address),
    .issue_data       (ring_issue_data),
    .sample_ready     (ring_sample_ready),
    .outstanding      (ring_outstanding),
    .complete         (ring_complete),
    .complete_refused (ring_complete_refused),
    .complete_data    (ring_complete_data),
    .clk              (clk),
    .rst_n            (sample_rst_n),
    .request_valid    (register_request_valid),
    .request_command  (register_request_command),
    .request_address  (register_request_address),
    .request_data     (register_request_data),
    .response_valid   (register_response_valid),
    .response_refused (register_response_refused),
    .response_data    (register_response_data)
  );

  // Registers and command executor
  sfb_registers #(
    .TAPS (TAPS)
  ) u_registers (
    .clk                    (clk),
    .rst_n                  (sample_rst_n),
    .request_valid          (register_request_valid),
    .request_command        (register_request_command),
    .request_address        (register_request_address),
    .request_data           (register_request_data),
    .response_valid         (register_response_valid),
    .response_refused       (register_response_refused),
    .response_data          (register_response_data),
    .status_dwell           (status_dwell),
    .status_ramp_step       (status_ramp_step),
    .status_armed           (status_armed),
    .status_synced          (status_synced),
    .ready_bits             (ready_bits),
    .event_corrected        (event_corrected),
    .event_uncorrectable    (event_uncorrectable),
    .event_misplaced_marker (event_misplaced_marker),
    .event_missing_marker   (event_missing_marker),
    .event_realign          (event_realign),
    .event_strobe_merged    (event_strobe_merged),
    .event_unready_switch   (event_unready_switch),
    .event_refused_write    (event_refused_write),
    .last_dwell             (last_dwell),
    .parity_error           (parity_error),
    .parity_inject          (parity_inject),
    .plan_request           (plan_request),
    .plan_command           (plan_command),
    .plan_address           (plan_address),
    .plan_word              (plan_word),
    .plan_done              (plan_done),
    .plan_refused           (plan_refused),
    .plan_read_word         (plan_read_word)
  );

  // Front end nets
  logic        advance_next;
  logic        in_open;
  logic        in_stock;
  logic        out_space;
  logic        switch_allowed;
  logic        accept_start;
  logic        accept_first;
  logic        accept_take;
  logic        start_ready;
  logic        start_take;
  logic        write_enable;
  logic [1:0]  write_slot;
  logic [5:0]  write_subchannel;
  logic [23:0] write_data;
  logic [5:0]  write_position;
  logic        write_synced;
  logic [3:0]  write_dwell;
  logic        write_mute;
  logic [3:0]  write_previous;
  logic        write_previous_mute;
  logic [2:0]  write_step;
  logic [3:0]  read_dwell;
  logic        read_mute;
  logic [3:0]  read_previous;
  logic        read_previous_mute;
  logic [2:0]  read_step;
  logic        read_empty;
  logic [15:0] busy_dwells;
  logic [15:0] ready_next;
  logic        plan_read_request;
  logic [7:0]  plan_read_address;
  logic [55:0] plan_entries;
  logic        plan_uncorrectable;
  logic        sample_read_enable;
  logic [7:0]  sample_read_address;
  logic [23:0] sample;

  sfb_advance u_advance (
    .in_open      (in_open),
    .in_valid     (in_valid),
    .in_stock     (in_stock),
    .out_ready    (out_ready),
    .out_space    (out_space),
    .advance_next (advance_next)
  );

  sfb_stream_in u_stream_in (
    .clk                    (clk),
    .rst_n                  (sample_rst_n),
    .scan_en                (scan_en),
    .advance_next           (advance_next),
    .in_valid               (in_valid),
    .in_ready               (in_ready),
    .in_data                (in_data),
    .in_open                (in_open),
    .in_stock               (in_stock),
    .switch_allowed         (switch_allowed),
    .accept_start           (accept_start),
    .accept_first           (accept_first),
    .accept_take            (accept_take),
    .status_synced          (status_synced),
    .start_ready            (start_ready),
    .start_take             (start_take),
    .write_enable           (write_enable),
    .write_slot             (write_slot),
    .write_subchannel       (write_subchannel),
    .write_data             (write_data),
    .write_position         (write_position),
    .write_synced           (write_synced),
    .event_misplaced_marker (event_misplaced_marker),
    .event_missing_marker   (event_missing_marker),
    .event_realign          (event_realign)
  );

  sfb_dwell_sequencer u_dwell (
    .clk                  (clk),
    .rst_n                (sample_rst_n),
    .scan_en              (scan_en),
    .advance_next         (advance_next),
    .dwell_strobe         (dwell_strobe),
    .last_dwell           (last_dwell),
    .ready_next           (ready_next),
    .accept_start         (accept_start),
    .accept_first         (accept_first),
    .accept_take          (accept_take),
    .status_synced        (status_synced),
    .switch_allowed       (switch_allowed),
    .start_ready          (start_ready),
    .start_take           (start_take),
    .write_synced         (write_synced),
    .write_dwell          (write_dwell),
    .write_mute           (write_mute),
    .write_previous       (write_previous),
    .write_previous_mute  (write_previous_mute),
    .write_step           (write_step),
    .read_dwell           (read_dwell),
    .read_mute            (read_mute),
    .read_previous        (read_previous),
    .read_previous_mute   (read_previous_mute),
    .read_step            (read_step),
    .read_empty           (read_empty),
    .busy_dwells          (busy_dwells),
    .status_dwell         (status_dwell),
    .status_ramp_step     (status_ramp_step),
    .status_armed         (status_armed),
    .event_strobe_merged  (event_strobe_merged),
    .event_unready_switch (event_unready_switch)
  );

  sfb_frame_buffer u_frame_buffer (
    .clk              (clk),
    .rst_n            (sample_rst_n),
    .scan_en          (scan_en),
    .advance_next     (advance_next),
    .write_enable     (write_enable),
    .write_slot       (write_slot),
    .write_subchannel (write_subchannel),
    .write_data       (write_data),
    .read_enable      (sample_read_enable),
    .read_address     (sample_read_address),
    .sample           (sample)
  );

  sfb_plan_table u_plan_table (
    .clk                 (clk),
    .rst_n               (sample_rst_n),
    .scan_en             (scan_en),
    .advance_next        (advance_next),
    .read_request        (plan_read_request),
    .read_address        (plan_read_address),
    .entries             (plan_entries),
    .uncorrectable       (plan_uncorrectable),
    .event_corrected     (event_corrected),
    .event_uncorrectable (event_uncorrectable),
    .plan_request        (plan_request),
    .plan_command        (plan_command),
    .plan_address        (plan_address),
    .plan_word           (plan_word),
    .plan_done           (plan_done),
    .plan_refused        (plan_refused),
    .plan_read_word      (plan_read_word),
    .busy_dwells         (busy_dwells),
    .ready_bits          (ready_bits),
    .ready_next          (ready_next),
    .event_refused_write (event_refused_write)
  );

  sfb_gain u_gain (
    .clk                 (clk),
    .rst_n               (sample_rst_n),
    .scan_en             (scan_en),
    .advance_next        (advance_next),
    .write_position      (write_position),
    .write_slot          (write_slot),
    .write_synced        (write_synced),
    .start_ready         (start_ready),
    .write_dwell         (write_dwell),
    .write_mute          (write_mute),
    .write_previous      (write_previous),
    .write_previous_mute (write_previous_mute),
    .write_step          (write_step),
    .read_dwell          (read_dwell),
    .read_mute           (read_mute),
    .read_previous       (read_previous),
    .read_previous_mute  (read_previous_mute),
    .read_step           (read_step),
    .read_empty          (read_empty),
    .plan_read_request   (plan_read_request),
    .plan_read_address   (plan_read_address),
    .entries             (plan_entries),
    .uncorrectable       (plan_uncorrectable),
    .sample_read_enable  (sample_read_enable),
    .sample_read_address (sample_read_address),
    .sample              (sample),
    .gain_i              (gain_i),
    .gain_q              (gain_q),
    .gain_start          (gain_start),
    .gain_empty          (gain_empty),
    .gain_transmit       (gain_transmit)
  );

  sfb_stream_out u_stream_out (
    .clk             (clk),
    .rst_n           (sample_rst_n),
    .advance_next    (advance_next),
    .filter_sample   (filter_sample),
    .filter_transmit (filter_transmit),
    .out_valid       (out_valid),
    .out_ready       (out_ready),
    .out_data        (out_data),
    .out_space       (out_space)
  );

  // Inverse FFT
  logic [31:0]            ifft_sample;
  logic [5:0]             ifft_position;
  logic                   ifft_valid;
  logic                   ifft_live;
  logic                   ifft_transmit;

  sfb_ifft u_ifft (
    .clk           (clk),
    .rst_n         (sample_rst_n),
    .scan_en       (scan_en),
    .advance_next  (advance_next),
    .gain_i        (gain_i),
    .gain_q        (gain_q),
    .gain_start    (gain_start),
    .gain_empty    (gain_empty),
    .gain_transmit (gain_transmit),
    .ifft_sample   (ifft_sample),
    .ifft_position (ifft_position),
    .ifft_valid    (ifft_valid),
    .ifft_live     (ifft_live),
    .ifft_transmit (ifft_transmit)
  );

  // Filter control and rotation broadcast
  logic [2:0]             line_rotation;
  logic [TAPS:0]          frame_valid;
  logic                   write_parity;
  logic [2:0]             tap_rotation;
  logic [5:0]             tap_branch;
  logic                   sum_start;
  logic                   sum_transmit;

  sfb_filter_control #(
    .TAPS (TAPS)
  ) u_filter_control (
    .clk           (clk),
    .rst_n         (sample_rst_n),
    .scan_en       (scan_en),
    .advance_next  (advance_next),
    .ifft_sample   (ifft_sample),
    .ifft_position (ifft_position),
    .ifft_valid    (ifft_valid),
    .ifft_live     (ifft_live),
    .ifft_transmit (ifft_transmit),
    .rotation      (line_rotation),
    .frame_valid   (frame_valid),
    .write_parity  (write_parity),
    .tap_rotation  (tap_rotation),
    .tap_branch    (tap_branch),
    .sum_start     (sum_start),
    .sum_transmit  (sum_transmit)
  );

  // Delay lines and their tap slices
  logic [30*(TAPS+1)-1:0] product_i;
  logic [30*(TAPS+1)-1:0] product_q;

  for (genvar line = 0; line <= TAPS; line++) begin : g_line
    logic [32:0] read_data;
    logic        read_live;

    sfb_delay_line #(
      .INDEX (line)
    ) u_delay_line (
      .clk           (clk),
      .rst_n         (sample_rst_n),
      .scan_en       (scan_en),
      .advance_next  (advance_next),
      .position      (ifft_position),
      .rotation      (line_rotation),
      .frame_valid   (frame_valid[line]),
      .write_valid   (ifft_valid),
      .write_sample  (ifft_sample),
      .write_parity  (write_parity),
      .parity_inject (parity_inject[line]),
      .read_data     (read_data),
      .read_live     (read_live)
    );

    sfb_tap #(
      .TAPS  (TAPS),
      .INDEX (line)
    ) u_tap (
      .clk          (clk),
      .rst_n        (sample_rst_n),
      .scan_en      (scan_en),
      .advance_next (advance_next),
      .tap_rotation (tap_rotation),
      .tap_branch   (tap_branch),
      .read_data    (read_data),
      .read_live    (read_live),
      .product_i    (product_i[30*line+:30]),
      .product_q    (product_q[30*line+:30]),
      .parity_error (parity_error[line])
    );
  end

  // Sum across the taps
  sfb_sum #(
    .TAPS (TAPS)
  ) u_sum (
    .clk             (clk),
    .rst_n           (sample_rst_n),
    .scan_en         (scan_en),
    .advance_next    (advance_next),
    .product_i       (product_i),
    .product_q       (product_q),
    .sum_start       (sum_start),
    .sum_transmit    (sum_transmit),
    .filter_sample   (filter_sample),
    .filter_start    (filter_start),
    .filter_transmit (filter_transmit)
  );

endmodule
