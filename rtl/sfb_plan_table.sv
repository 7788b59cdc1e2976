// Hop plan table

module sfb_plan_table (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        advance_next,

  input  logic        read_request,
  input  logic [7:0]  read_address,
  output logic [55:0] entries,
  output logic        uncorrectable,
  output logic        event_corrected,
  output logic        event_uncorrectable,

  input  logic        plan_request,
  input  logic [3:0]  plan_command,
  input  logic [7:0]  plan_address,
  input  logic [63:0] plan_word,
  output logic        plan_done,
  output logic        plan_refused,
  output logic [63:0] plan_read_word,

  input  logic [15:0] busy_dwells,
  output logic [15:0] ready_bits,
  output logic [15:0] ready_next,
  output logic        event_refused_write
);

  localparam logic [3:0] PlanWrite  = 4'h3;
  localparam logic [3:0] PlanRead   = 4'h4;
  localparam logic [3:0] PlanCommit = 4'h5;

  logic        advance;
  logic        pipe_read;
  logic        pipe_issued;
  logic        pipe_fresh;
  logic        ring_issued;
  logic        capture_clk;
  logic        response_clk;
  logic [63:0] read_data;
  logic [63:0] captured;
  logic        corrected;

  logic        pending;
  logic [3:0]  command;
  logic [7:0]  address;
  logic [63:0] word;
  logic        execute;
  logic [3:0]  dwell;
  logic        busy;
  logic        mask_full;
  logic        write_go;
  logic        write_refused;
  logic        read_go;
  logic        commit_go;
  logic        refused;
  logic [15:0] mask [16];

  // Advance replica
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      advance <= 1'b0;
    end else begin
      advance <= advance_next;
    end
  end

  // Latch the ring request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else if (plan_request) begin
      pending <= 1'b1;
    end else if (execute) begin
      pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (plan_request) begin
      command <= plan_command;
      address <= plan_address;
      word <= plan_word;
    end
  end

  // Pipeline reads first, the ring takes any other cycle
  assign pipe_read = advance & read_request;
  assign execute = pending & ~pipe_read;

  assign dwell = (command == PlanCommit) ? address[3:0] : address[7:4];
  assign busy = busy_dwells[dwell];
  assign mask_full = &mask[dwell];

  assign write_go = execute & (command == PlanWrite) & ~busy;
  assign write_refused = execute & (command == PlanWrite) & busy;
  assign read_go = execute & (command == PlanRead);
  assign commit_go = execute & (command == PlanCommit) & ~busy & mask_full;
  assign refused = ~write_go & ~commit_go;

  sfb_sram_1p_256x64 u_ram (
    .clock      (clk),
    .enable     (pipe_read | write_go | read_go),
    .write      (write_go),
    .address    (pipe_read ? read_address : address),
    .write_data (word),
    .read_data  (read_data)
  );

  // Capture every read in the cycle after it, stalled or not
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pipe_issued <= 1'b0;
      pipe_fresh <= 1'b0;
      ring_issued <= 1'b0;
    end else begin
      pipe_issued <= pipe_read;
      pipe_fresh <= pipe_issued;
      ring_issued <= read_go;
    end
  end

  sfb_clock_gate u_capture_gate (
    .clock       (clk),
    .enable      (pipe_issued),
    .test_enable (scan_en),
    .gated_clock (capture_clk)
  );

  sfb_clock_gate u_response_gate (
    .clock       (clk),
    .enable      (ring_issued),
    .test_enable (scan_en),
    .gated_clock (response_clk)
  );

  always_ff @(posedge capture_clk) begin
    captured <= read_data;
  end

  always_ff @(posedge response_clk) begin
    plan_read_word <= read_data;
  end

  // Decode the pipeline word
  sfb_secded_decode u_decode (
    .word          (captured),
    .data          (entries),
    .corrected     (corrected),
    .uncorrectable (uncorrectable)
  );

  // Count each pipeline read once
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_corrected <= 1'b0;
      event_uncorrectable <= 1'b0;
      event_refused_write <= 1'b0;
    end else begin
      event_corrected <= pipe_fresh & corrected;
      event_uncorrectable <= pipe_fresh & uncorrectable;
      event_refused_write <= write_refused;
    end
  end

  // Answer the ring
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      plan_done <= 1'b0;
      plan_refused <= 1'b0;
    end else begin
      plan_done <= (execute & (command != PlanRead)) | ring_issued;
      if (execute & (command != PlanRead)) begin
        plan_refused <= refused;
      end else if (ring_issued) begin
        plan_refused <= 1'b0;
      end
    end
  end

  // Ready bits and written masks
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_bits <= '0;
      for (int index = 0; index < 16; index++) begin
        mask[index] <= '0;
      end
    end else if (write_go) begin
      ready_bits[dwell] <= 1'b0;
      mask[dwell][address[3:0]] <= 1'b1;
    end else if (write_refused) begin
      mask[dwell] <= '0;
    end else if (commit_go) begin
      ready_bits[dwell] <= 1'b1;
      mask[dwell] <= '0;
    end
  end

  always_comb begin
    ready_next = ready_bits;
    if (write_go) begin
      ready_next[dwell] = 1'b0;
    end
    if (commit_go) begin
      ready_next[dwell] = 1'b1;
    end
  end

endmodule
