// Bench with its ring clock period set from +ring_period_ns

`timescale 1ns/1ps

module ring_period_top;

  gannet_sfb_tb tb ();

  real period = 50.0;
  real first_edge = 0.0;
  int  edges = 0;
  bit  trace = 1'b0;

  // Set the bench's ring period before its clock starts
  initial begin
    if ($value$plusargs("ring_period_ns=%f", period))
      tb.ring_period = period;
    trace = $test$plusargs("trace_plan");
  end

  // Measure the ring clock as it runs
  always @(posedge tb.ring_clk) begin
    edges++;
    if (edges == 10)
      first_edge = $realtime;
    if (edges == 1010)
      $display("[wrapper] ring_clk measured %0.4f ns over 1000 cycles, clk %0.4f ns", ($realtime - first_edge) / 1000.0, tb.clk_period);
  end

  // Trace plan-table requests and dwell switches
  always @(posedge tb.clk) begin
    if (trace && tb.dut.u_plan_table.execute && tb.dut.u_plan_table.command != 4'd4)
      $display("[wrapper] cycle %0d word %0d ring %0d plan command %0d address %02h busy %b mask_full %b refused %b",
               tb.edge_count, tb.next_word, tb.ring_cycle, tb.dut.u_plan_table.command, tb.dut.u_plan_table.address,
               tb.dut.u_plan_table.busy, tb.dut.u_plan_table.mask_full, tb.dut.u_plan_table.refused);
    if (trace && tb.dut.u_dwell.event_unready_switch)
      $display("[wrapper] cycle %0d word %0d unready switch", tb.edge_count, tb.next_word);
  end

endmodule
