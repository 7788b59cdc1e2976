// Polyphase delay line

module sfb_delay_line #(
  parameter int INDEX = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        advance_next,
  input  logic [5:0]  position,
  input  logic [2:0]  rotation,
  input  logic        frame_valid,
  input  logic        write_valid,
  input  logic [31:0] write_sample,
  input  logic        write_parity,
  input  logic        parity_inject,
  output logic [32:0] read_data,
  output logic        read_live
);

  logic advance;
  logic pipeline_clock;

  // Advance replica and clock gate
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
    .gated_clock (pipeline_clock)
  );

  // Write at the bit-reversed position while filling, else read the branch
  logic       filling;
  logic [5:0] reversed_position;

  assign filling = rotation == 3'(INDEX);

  for (genvar bit_index = 0; bit_index < 6; bit_index++) begin : g_reverse
    assign reversed_position[bit_index] = position[5-bit_index];
  end

  // Registers at the macro inputs
  logic [5:0]  address;
  logic [32:0] write_word;
  logic        write_enable;
  logic        read_enable;

  always_ff @(posedge pipeline_clock) begin
    address <= filling ? reversed_position : position;
    write_word <= {write_parity ^ parity_inject, write_sample};
  end

  always_ff @(posedge pipeline_clock or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
      read_enable <= 1'b0;
    end else begin
      write_enable <= filling & write_valid;
      read_enable <= ~filling & frame_valid;
    end
  end

  // Macro, clocked freely and enabled only in advance cycles. Bits 63:33 are written as zero and never read.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] macro_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        memory_enable;

  assign memory_enable = advance & (write_enable | read_enable);

  sfb_sram_1p_64x64 u_ram (
    .clock        (clk),
    .enable       (memory_enable),
    .write_enable (write_enable),
    .read_enable  (read_enable),
    .address      (address),
    .write_data   ({31'd0, write_word}),
    .read_data    (macro_data)
  );

  // Capture at the macro outputs. The read data arrives late in the cycle, so nothing may sit between the pins and
  // these registers.
  logic [32:0] capture;

  always_ff @(posedge pipeline_clock) begin
    capture <= macro_data[32:0];
  end

  assign read_data = capture;

  // Follow the read through the macro
  logic [1:0] live_delay;

  always_ff @(posedge pipeline_clock or negedge rst_n) begin
    if (!rst_n) begin
      live_delay <= '0;
    end else begin
      live_delay <= {live_delay[0], read_enable};
    end
  end

  assign read_live = live_delay[1];

endmodule
