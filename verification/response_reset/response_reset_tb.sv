// Response across a sample reset

`timescale 1ns/10fs

module response_reset_tb;

  localparam int PACKET = 21;
  localparam int KINDS = 5;
  localparam int RESET_CYCLES = 6;
  localparam int SETTLE_CYCLES = 4;
  localparam int PACKET_GAP = 8;
  localparam int READY_LIMIT = 400;
  localparam int ANSWER_LIMIT = 8;
  localparam int PHASE_BINS = 64;

  localparam logic [3:0] NO_OPERATION = 4'h0;
  localparam logic [3:0] REGISTER_WRITE = 4'h1;
  localparam logic [3:0] REGISTER_READ = 4'h2;
  localparam logic [3:0] PLAN_WRITE = 4'h3;
  localparam logic [3:0] COMMIT = 4'h5;

  localparam logic [7:0] IDENT = 8'h00;
  localparam logic [7:0] STATUS = 8'h02;
  localparam logic [7:0] READY = 8'h03;
  localparam logic [7:0] NO_REGISTER = 8'h0C;

  // Partial dwell of the commit case: one word written out of 16
  localparam logic [3:0] PARTIAL_DWELL = 4'd5;
  localparam logic [3:0] PARTIAL_WORD = 4'd9;
  localparam logic [55:0] PARTIAL_DATA = 56'h9C_3A5E_71B2_D408;
  localparam logic [63:0] WRITE_DATA = 64'h0000_0000_A5C3_0F96;

  localparam logic [3:0] DONE_STATUS = 4'b1001;
  localparam logic [3:0] REFUSED_STATUS = 4'b1011;

  // Ports
  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        in_ready;
  logic        out_valid;
  logic [31:0] out_data;
  logic [3:0]  ring_in = '0;
  logic [3:0]  ring_out;
  logic [8:0]  scan_out;

  gannet_sfb dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_rst_n),
    .in_valid     (1'b0),
    .in_ready     (in_ready),
    .in_data      (32'd0),
    .out_valid    (out_valid),
    .out_ready    (1'b1),
    .out_data     (out_data),
    .dwell_strobe (1'b0),
    .ring_in      (ring_in),
    .ring_out     (ring_out),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (9'd0),
    .scan_out     (scan_out)
  );

  // Run options
  real         clk_period = 7.2727;
  real         ring_period = 50.0;
  real         step_ns = 0.7;
  real         last_ns = 500.0;
  int          taps = 3;
  int          plan_dwells = 16;
  string       kind_list = "all";
  bit          trace = 1'b0;

  // Clocks. Ring edges and every rst_n edge fall on whole picoseconds and clk edges never do at either rated
  // period, so that no rst_n or ring edge shares a time step with a clk edge.
  realtime     clk_rise = 0.0;

  initial begin
    #1.00001;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  always @(posedge clk)
    clk_rise = $realtime;

  initial begin
    #3.101;
    forever #(ring_period / 2.0) ring_clk = ~ring_clk;
  end

  // Collect answer packets from ring_out
  logic [4*PACKET-1:0] answers[$];
  logic [4*PACKET-1:0] collecting;
  int                  collected = 0;

  always @(negedge ring_clk) begin
    if (!ring_rst_n) begin
      collected = 0;
    end else if (collected == 0) begin
      if (ring_out === 4'hA) begin
        collecting = '0;
        collecting[4*PACKET-1 -: 4] = ring_out;
        collected = 1;
      end
    end else begin
      collecting[4*(PACKET-collected)-1 -: 4] = ring_out;
      collected++;
      if (collected == PACKET) begin
        answers.push_back(collecting);
        collected = 0;
      end
    end
  end

  // Results
  int          setup_errors = 0;
  int          answer_errors = 0;
  int          points_run[KINDS];
  int          points_failed[KINDS];
  string       windows[KINDS];
  bit          phase_met[KINDS][PHASE_BINS];
  logic [31:0] ident_value;

  function automatic string kind_name(input int kind);
    case (kind)
      0: return "write_ident";
      1: return "write_status";
      2: return "write_ready";
      3: return "read_0x0c";
      default: return "commit_incomplete";
    endcase
  endfunction

  task automatic setup_error(input string message);
    setup_errors++;
    $display("ERROR setup: %s at %0.3f ns", message, $realtime);
  endtask

  // Send one packet to hop count 0, nibble n in ring cycle n, and return at the edge that takes nibble 20
  task automatic send_packet(input logic [3:0] command, input logic [7:0] address, input logic [63:0] data);
    logic [4*PACKET-1:0] nibbles;
    nibbles = {4'hA, 4'h0, command, address, data};
    for (int n = 0; n < PACKET; n++) begin
      @(negedge ring_clk);
      ring_in = nibbles[4*(PACKET-n)-1 -: 4];
    end
    @(posedge ring_clk);
    fork
      begin
        @(negedge ring_clk);
        ring_in = 4'h0;
      end
    join_none
  endtask

  // Wait for the answer to the packet just sent and split it
  task automatic take_answer(input logic [7:0] address, output logic [3:0] status, output logic [63:0] data,
                             output bit taken);
    logic [4*PACKET-1:0] answer;
    int waited = 0;
    while (answers.size() == 0 && waited < ANSWER_LIMIT) begin
      @(posedge ring_clk);
      waited++;
    end
    taken = answers.size() > 0;
    if (!taken) begin
      setup_error("no answer packet on ring_out");
      status = 'x;
      data = 'x;
      return;
    end
    answer = answers.pop_front();
    status = answer[4*PACKET-9 -: 4];
    data = answer[63:0];
    if (answer[4*PACKET-5 -: 4] !== 4'hF || answer[4*PACKET-13 -: 8] !== address)
      setup_error($sformatf("answer header %h, expected hop count f and address %h", answer[4*PACKET-1 -: 20],
                            address));
    if (answers.size() != 0)
      setup_error($sformatf("%0d answer packets more than packets sent", answers.size()));
  endtask

  // Check the answer that the next packet collects
  task automatic expect_answer(input string label, input logic [7:0] address, input logic [3:0] want_status,
                               input logic [63:0] want_data);
    logic [3:0]  status;
    logic [63:0] data;
    bit          taken;
    take_answer(address, status, data, taken);
    if (taken && (status !== want_status || data !== want_data))
      setup_error($sformatf("%s: status %b data %h, expected %b and %h", label, status, data, want_status, want_data));
  endtask

  task automatic wait_in_ready(output bit up);
    int waited = 0;
    while (in_ready !== 1'b1 && waited < READY_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    up = in_ready === 1'b1;
  endtask

  // Start from both resets, as after power-up
  task automatic reset_both();
    bit up;
    @(negedge ring_clk);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge ring_clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    wait_in_ready(up);
    if (!up)
      setup_error("in_ready stays low after both resets");
    repeat (SETTLE_CYCLES) @(negedge ring_clk);
    answers.delete();
  endtask

  task automatic idle_gap();
    repeat (PACKET_GAP) @(posedge ring_clk);
  endtask

  // One sweep point: a refused request, rst_n falling delay_ns after the edge that takes its nibble 20, and
  // the no-operation that collects its answer once in_ready is high again
  task automatic run_point(input int kind, input real delay_ns, output bit failed);
    logic [3:0]  command;
    logic [7:0]  address;
    logic [63:0] data;
    logic [63:0] earlier_data;
    logic [3:0]  status;
    logic [63:0] answer_data;
    bit          taken;
    bit          up;
    bit          reset_over;
    int          errors_before;
    realtime     clk_phase;

    failed = 1'b0;
    errors_before = setup_errors;
    reset_both();

    // Read IDENT first, so that the refused request follows one that completed. Its own answer is the one that
    // both resets leave.
    send_packet(REGISTER_READ, IDENT, '0);
    expect_answer("after both resets", IDENT, REFUSED_STATUS, '0);
    idle_gap();
    earlier_data = {32'd0, ident_value};

    // Write one word of the partial dwell
    if (kind == 4) begin
      send_packet(PLAN_WRITE, {PARTIAL_DWELL, PARTIAL_WORD}, {8'd0, PARTIAL_DATA});
      expect_answer("IDENT read", {PARTIAL_DWELL, PARTIAL_WORD}, DONE_STATUS, {32'd0, ident_value});
      idle_gap();
      earlier_data = '0;
    end

    // Pick the refused request
    command = REGISTER_WRITE;
    data = WRITE_DATA;
    case (kind)
      0: address = IDENT;
      1: address = STATUS;
      2: address = READY;
      3: begin
        command = REGISTER_READ;
        address = NO_REGISTER;
        data = '0;
      end
      default: begin
        command = COMMIT;
        address = {4'd0, PARTIAL_DWELL};
        data = '0;
      end
    endcase

    // Cut the request with rst_n
    reset_over = 1'b0;
    send_packet(command, address, data);
    clk_phase = $realtime - clk_rise;
    phase_met[kind][int'($floor((clk_phase + delay_ns) / clk_period * PHASE_BINS)) % PHASE_BINS] = 1'b1;
    fork
      begin
        #(delay_ns);
        rst_n = 1'b0;
        #(RESET_CYCLES * ring_period);
        if (in_ready !== 1'b0 || out_valid !== 1'b0)
          setup_error($sformatf("in_ready %b out_valid %b at the end of rst_n", in_ready, out_valid));
        rst_n = 1'b1;
        reset_over = 1'b1;
      end
    join_none
    expect_answer(kind == 4 ? "plan write" : "IDENT read", address, DONE_STATUS, earlier_data);
    wait (reset_over);
    wait_in_ready(up);
    if (!up)
      setup_error("in_ready stays low after rst_n");

    // Collect the answer
    send_packet(NO_OPERATION, 8'h00, '0);
    take_answer(8'h00, status, answer_data, taken);
    idle_gap();

    if (trace)
      $display("[point] %s R0 + %0.1f ns, clk rose %0.3f ns before R0: status %b data %h", kind_name(kind), delay_ns,
               clk_phase, status, answer_data);

    // The ready bit is not checked here, because the ring sees the release through its own synchronizer
    if (setup_errors != errors_before || !taken) begin
      failed = 1'b1;
    end else if (status[3] !== 1'b1 || status[2] !== 1'b0 || status[1] !== 1'b1 || answer_data !== 64'd0) begin
      failed = 1'b1;
      answer_errors++;
      $display("ERROR answer: %s with rst_n at R0 + %0.1f ns (clk rose %0.3f ns before R0): status %b data %h, %s",
               kind_name(kind), delay_ns, clk_phase, status, answer_data, "expected 1x1x refused with data 0");
    end
  endtask

  function automatic string window_text(input real first, input real last);
    return $sformatf("%0.1f-%0.1f", first, last);
  endfunction

  // Sweep
  initial begin
    int   points;
    int   step_ps;
    int   phases;
    bit   failed;
    bit   in_window;
    real  window_start;
    real  previous;
    real  delay_ns;

    void'($value$plusargs("period_ns=%f", clk_period));
    void'($value$plusargs("step_ns=%f", step_ns));
    void'($value$plusargs("last_ns=%f", last_ns));
    void'($value$plusargs("taps=%d", taps));
    void'($value$plusargs("dwells=%d", plan_dwells));
    void'($value$plusargs("kinds=%s", kind_list));
    trace = $test$plusargs("trace");
    ident_value = {16'h5FB1, 7'd0, plan_dwells == 32, 8'(taps)};
    step_ps = int'(step_ns * 1000.0);
    points = int'($ceil(last_ns * 1000.0 / step_ps)) + 1;
    $display("[bench] clk %0.4f ns, ring_clk %0.1f ns, TAPS %0d, %0d dwells, IDENT %h", clk_period, ring_period,
             taps, plan_dwells, ident_value);
    $display("[bench] rst_n at R0 + 0 to %0.1f ns in steps of %0.3f ns, %0d points a kind",
             (points - 1) * step_ps / 1000.0, step_ps / 1000.0, points);

    for (int kind = 0; kind < KINDS; kind++) begin
      points_run[kind] = 0;
      points_failed[kind] = 0;
      windows[kind] = "";
      if (kind_list != "all" && kind_list != kind_name(kind))
        continue;
      in_window = 1'b0;
      for (int point = 0; point < points; point++) begin
        delay_ns = point * step_ps / 1000.0;
        run_point(kind, delay_ns, failed);
        points_run[kind]++;
        if (failed) begin
          points_failed[kind]++;
          if (!in_window)
            window_start = delay_ns;
          in_window = 1'b1;
        end else if (in_window) begin
          windows[kind] = {windows[kind], windows[kind] == "" ? "" : ",", window_text(window_start, previous)};
          in_window = 1'b0;
        end
        previous = delay_ns;
      end
      if (in_window)
        windows[kind] = {windows[kind], windows[kind] == "" ? "" : ",", window_text(window_start, previous)};

      // Every clk phase must meet the falling rst_n, in bins of a 64th of the period
      phases = 0;
      for (int bin = 0; bin < PHASE_BINS; bin++)
        phases += phase_met[kind][bin];
      if (phases < PHASE_BINS)
        setup_error($sformatf("%s: rst_n fell in %0d of %0d clk phase bins", kind_name(kind), phases, PHASE_BINS));
      $display("KIND %s points %0d failed %0d windows %s phases %0d/%0d", kind_name(kind), points_run[kind],
               points_failed[kind], windows[kind] == "" ? "none" : windows[kind], phases, PHASE_BINS);
    end

    if (setup_errors == 0 && answer_errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d answers not refused, %0d setup errors", answer_errors, setup_errors);
      $error("bench failed");
    end
    $finish;
  end

endmodule
