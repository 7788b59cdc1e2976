// Input stream skid and framing

module sfb_stream_in (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        advance_next,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic [31:0] in_data,
  output logic        in_open,
  output logic        in_stock,

  input  logic        switch_allowed,
  output logic        accept_start,
  output logic        accept_first,
  output logic        accept_take,
  output logic        status_synced,

  output logic        start_ready,
  output logic        start_take,

  output logic        write_enable,
  output logic [1:0]  write_slot,
  output logic [5:0]  write_subchannel,
  output logic [23:0] write_data,
  output logic [5:0]  write_position,
  output logic        write_synced,

  output logic        event_misplaced_marker,
  output logic        event_missing_marker,
  output logic        event_realign
);

  typedef struct packed {
    logic        write;
    logic        start;
    logic        take;
    logic        hold;
    logic [29:0] word;
  } entry_t;

  logic       advance;
  logic       gated_clk;
  logic [1:0] count;
  entry_t     head;
  entry_t     tail;
  entry_t     arriving;
  logic       accept;
  logic       pop;
  logic       hold_now;

  logic       synced;
  logic [5:0] position;
  logic       armed_valid;
  logic [5:0] armed_position;
  logic       candidate_valid;
  logic [5:0] candidate_position;

  logic       marker;
  logic       boundary;
  logic       realign;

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

  // Open the port one cycle after reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_open <= 1'b0;
    end else begin
      in_open <= 1'b1;
    end
  end

  assign in_ready = in_open & ~count[1];
  assign accept = in_valid & in_ready;

  // Hold a realigned marker until the old frame has run out
  assign hold_now = head.hold & (write_position != 6'd63);
  assign pop = advance & ~hold_now;
  assign in_stock = count[1] | (count[0] & ~pop);

  // Tag each word at acceptance
  assign marker = in_data[31];
  assign boundary = synced & (position == 6'd63);
  assign realign = synced & marker & armed_valid & (position + 6'd1 == armed_position);

  always_comb begin
    arriving.write = synced | marker;
    arriving.start = (~synced & marker) | boundary | realign;
    arriving.take = synced & marker & in_data[30] & (boundary | realign) & switch_allowed;
    arriving.hold = realign;
    arriving.word = in_data[29:0];
  end

  assign accept_start = accept & arriving.start;
  assign accept_first = accept & ~synced & marker;
  assign accept_take = accept & arriving.take;
  assign status_synced = synced;

  // Frame counter and realignment
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      synced <= 1'b0;
      position <= 6'd0;
      armed_valid <= 1'b0;
      armed_position <= 6'd0;
      candidate_valid <= 1'b0;
      candidate_position <= 6'd0;
    end else if (accept) begin
      if (!synced) begin
        synced <= marker;
        position <= 6'd0;
      end else if (realign | boundary) begin
        position <= 6'd0;
        armed_valid <= candidate_valid;
        armed_position <= candidate_position;
        candidate_valid <= 1'b0;
      end else begin
        position <= position + 6'd1;
        if (marker) begin
          candidate_valid <= 1'b1;
          candidate_position <= position + 6'd1;
        end
      end
    end
  end

  // Framing events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_misplaced_marker <= 1'b0;
      event_missing_marker <= 1'b0;
      event_realign <= 1'b0;
    end else begin
      event_misplaced_marker <= accept & synced & marker & ~boundary & ~realign;
      event_missing_marker <= accept & boundary & ~marker;
      event_realign <= accept & realign;
    end
  end

  // Skid count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 2'd0;
    end else if (accept & ~pop) begin
      count <= count + 2'd1;
    end else if (pop & ~accept) begin
      count <= count - 2'd1;
    end
  end

  // Skid entries load whatever arrives, so that the late in_valid only moves the count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
    end else begin
      if (pop & (count == 2'd2)) begin
        head <= tail;
      end else if ((count == 2'd0) | (pop & (count == 2'd1))) begin
        head <= arriving;
      end
      if ((count == 2'd1) & ~pop) begin
        tail <= arriving;
      end
    end
  end

  assign start_ready = (count != 2'd0) & head.start & ~hold_now;
  assign start_take = head.take;

  // Frame buffer write register
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
      write_slot <= 2'd0;
      write_position <= 6'd0;
      write_synced <= 1'b0;
    end else if (hold_now) begin
      write_enable <= 1'b0;
      write_position <= write_position + 6'd1;
    end else begin
      write_enable <= head.write;
      write_synced <= write_synced | head.start;
      if (head.start) begin
        write_slot <= write_synced ? write_slot + 2'd1 : 2'd0;
        write_position <= 6'd0;
      end else begin
        write_position <= write_position + 6'd1;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!hold_now) begin
      write_subchannel <= head.word[29:24];
      write_data <= head.word[23:0];
    end
  end

endmodule
