// Input frame buffer

module sfb_frame_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        advance_next,

  input  logic        write_enable,
  input  logic [1:0]  write_slot,
  input  logic [5:0]  write_subchannel,
  input  logic [23:0] write_data,

  input  logic        read_enable,
  input  logic [7:0]  read_address,
  output logic [23:0] sample
);

  logic        advance;
  logic        gated_clk;
  // Bits 31:24 are never written
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] read_data;
  /* verilator lint_on UNUSEDSIGNAL */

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

  // Write at the subchannel index, read by source subchannel
  sfb_sram_2p_256x32 u_ram (
    .clock         (clk),
    .write_enable  (advance & write_enable),
    .write_address ({write_slot, write_subchannel}),
    .write_data    ({8'd0, write_data}),
    .write_mask    (32'h00ff_ffff),
    .read_enable   (advance & read_enable),
    .read_address  (read_address),
    .read_data     (read_data)
  );

  // Capture at the macro pins
  always_ff @(posedge gated_clk) begin
    sample <= read_data[23:0];
  end

endmodule
