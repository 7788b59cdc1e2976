// Dwell sequencer

module sfb_dwell_sequencer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        advance_next,

  input  logic        dwell_strobe,
  input  logic [3:0]  last_dwell,
  input  logic [15:0] ready_next,

  input  logic        accept_start,
  input  logic        accept_first,
  input  logic        accept_take,
  input  logic        status_synced,
  output logic        switch_allowed,

  input  logic        start_ready,
  input  logic        start_take,
  input  logic        write_synced,

  output logic [3:0]  write_dwell,
  output logic        write_mute,
  output logic [3:0]  write_previous,
  output logic        write_previous_mute,
  output logic [2:0]  write_step,
  output logic [3:0]  read_dwell,
  output logic        read_mute,
  output logic [3:0]  read_previous,
  output logic        read_previous_mute,
  output logic [2:0]  read_step,
  output logic        read_empty,

  output logic [15:0] busy_dwells,
  output logic [3:0]  status_dwell,
  output logic [2:0]  status_ramp_step,
  output logic        status_armed,
  output logic        event_strobe_merged,
  output logic        event_unready_switch
);

  logic       advance;
  logic       start_clk;
  logic       strobe_last;
  logic       rise;
  logic       armed;
  logic [3:0] tag_dwell;
  logic       tag_mute;
  logic [2:0] tag_step;
  logic [3:0] next_dwell;
  logic       next_unready;

  // Step a ramp on to the next frame
  function automatic logic [2:0] step_after(input logic [2:0] step);
    return (step == 3'd0 || step == 3'd4) ? 3'd0 : step + 3'd1;
  endfunction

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

  // Clock the frame records only when a frame start enters the write register
  sfb_clock_gate u_clock_gate (
    .clock       (clk),
    .enable      (advance & start_ready),
    .test_enable (scan_en),
    .gated_clock (start_clk)
  );

  // Arm on a strobe rising edge
  assign rise = dwell_strobe & ~strobe_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe_last <= 1'b0;
      armed <= 1'b0;
      event_strobe_merged <= 1'b0;
    end else begin
      strobe_last <= dwell_strobe;
      armed <= (armed & ~accept_take) | rise;
      event_strobe_merged <= rise & armed & ~accept_take;
    end
  end

  // Decide switches in acceptance order
  assign switch_allowed = armed & ~ramping(tag_step);
  assign next_dwell = (tag_dwell >= last_dwell) ? 4'd0 : tag_dwell + 4'd1;
  assign next_unready = ~ready_next[next_dwell];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_dwell <= 4'd0;
      tag_mute <= 1'b0;
      tag_step <= 3'd0;
      event_unready_switch <= 1'b0;
    end else begin
      event_unready_switch <= accept_take & next_unready;
      if (accept_take) begin
        tag_dwell <= next_dwell;
        tag_mute <= next_unready;
        tag_step <= 3'd1;
      end else if (accept_first) begin
        tag_mute <= ~ready_next[0];
      end else if (accept_start) begin
        tag_step <= step_after(tag_step);
      end
    end
  end

  // Frame records of the frames being written and read
  always_ff @(posedge start_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_dwell <= 4'd0;
      write_mute <= 1'b0;
      write_previous <= 4'd0;
      write_previous_mute <= 1'b0;
      write_step <= 3'd0;
      read_dwell <= 4'd0;
      read_mute <= 1'b0;
      read_previous <= 4'd0;
      read_previous_mute <= 1'b0;
      read_step <= 3'd0;
      read_empty <= 1'b1;
    end else begin
      read_dwell <= write_dwell;
      read_mute <= write_mute;
      read_previous <= write_previous;
      read_previous_mute <= write_previous_mute;
      read_step <= write_step;
      read_empty <= ~write_synced;
      if (start_take) begin
        write_previous <= write_dwell;
        write_previous_mute <= write_mute;
        write_dwell <= tag_dwell;
        write_mute <= tag_mute;
        write_step <= 3'd1;
      end else begin
        write_step <= step_after(write_step);
        if (!write_synced) begin
          write_mute <= tag_mute;
        end
      end
    end
  end

  // Dwells that a plan write must not touch
  always_comb begin
    busy_dwells = '0;
    if (status_synced) begin
      busy_dwells[tag_dwell] = 1'b1;
    end
    if (write_synced) begin
      busy_dwells[write_dwell] = 1'b1;
      if (write_step != 3'd0) begin
        busy_dwells[write_previous] = 1'b1;
      end
    end
    if (!read_empty) begin
      busy_dwells[read_dwell] = 1'b1;
      if (read_step != 3'd0) begin
        busy_dwells[read_previous] = 1'b1;
      end
    end
  end

  assign status_dwell = write_dwell;
  assign status_ramp_step = write_step;
  assign status_armed = armed;

endmodule
