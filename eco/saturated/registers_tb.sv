// SATURATED counter testbench of sfb_registers

`timescale 1ns/1ps

module registers_tb;

  localparam int TAPS = 3;
  localparam int COUNTERS = 10;
  localparam int ERROR_LIMIT = 4;
  localparam int RESPONSE_LIMIT = 6;
  localparam real PERIOD = 7.2727;
  localparam int unsigned STOP = 32'hFFFF;
  localparam logic [3:0] REGISTER_WRITE = 4'h1;
  localparam logic [3:0] REGISTER_READ = 4'h2;
  localparam logic [7:0] FIRST_COUNTER = 8'h10;
  localparam logic [7:0] SATURATED = 8'h19;
  localparam logic [7:0] PAST_COUNTERS = 8'h1A;
  localparam int SATURATED_INDEX = 9;
  localparam int PARITY_INDEX = 2;
  localparam int NONE = -1;

  string names [COUNTERS] = '{"CORRECTED", "UNCORRECTABLE", "PARITY", "MISPLACED_MARKER", "MISSING_MARKER",
                              "STROBE_MERGED", "REFUSED_WRITE", "UNREADY_SWITCH", "REALIGN", "SATURATED"};

  logic                clk = 1'b0;
  logic                rst_n = 1'b1;
  logic                request_valid = 1'b0;
  logic [3:0]          request_command = '0;
  logic [7:0]          request_address = '0;
  logic [63:0]         request_data = '0;
  logic                response_valid;
  logic                response_refused;
  logic [63:0]         response_data;
  logic [COUNTERS-1:0] events = '0;
  logic [TAPS:0]       parity_error = '0;
  logic [3:0]          last_dwell;
  logic [TAPS:0]       parity_inject;
  logic                plan_request;
  logic [3:0]          plan_command;
  logic [7:0]          plan_address;
  logic [63:0]         plan_word;

  // Bit 2 of events is unused because the parity counter counts parity_error
  sfb_registers #(
    .TAPS (TAPS)
  ) dut (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .request_valid          (request_valid),
    .request_command        (request_command),
    .request_address        (request_address),
    .request_data           (request_data),
    .response_valid         (response_valid),
    .response_refused       (response_refused),
    .response_data          (response_data),
    .status_dwell           (4'h3),
    .status_ramp_step       (3'h0),
    .status_armed           (1'b0),
    .status_synced          (1'b1),
    .ready_bits             (16'h0009),
    .event_corrected        (events[0]),
    .event_uncorrectable    (events[1]),
    .event_misplaced_marker (events[3]),
    .event_missing_marker   (events[4]),
    .event_strobe_merged    (events[5]),
    .event_refused_write    (events[6]),
    .event_unready_switch   (events[7]),
    .event_realign          (events[8]),
    .event_saturated        (events[9]),
    .last_dwell             (last_dwell),
    .parity_error           (parity_error),
    .parity_inject          (parity_inject),
    .plan_request           (plan_request),
    .plan_command           (plan_command),
    .plan_address           (plan_address),
    .plan_word              (plan_word),
    .plan_done              (1'b0),
    .plan_refused           (1'b0),
    .plan_read_word         (64'd0)
  );

  always #(PERIOD / 2.0) clk = ~clk;

  // Error reporting, limited in each step so that every failing step shows its first errors
  int unsigned cycle = 0;
  int unsigned error_count = 0;
  int unsigned step_errors = 0;
  string       first_error = "";

  task automatic fail(input string message);
    error_count++;
    step_errors++;
    if (error_count == 1)
      first_error = message;
    if (step_errors <= ERROR_LIMIT)
      $display("ERROR at cycle %0d: %s", cycle, message);
  endtask

  function automatic bit is_counter(input logic [7:0] address);
    return address >= FIRST_COUNTER && address < FIRST_COUNTER + COUNTERS;
  endfunction

  // Reference counts. An event driven in one cycle is counted at the second edge after it, and a write to a
  // counter takes effect at the second edge after request_valid, keeping the event counted at that edge.
  int unsigned         expected [COUNTERS];
  int unsigned         sampled [COUNTERS];
  logic [COUNTERS-1:0] clearing = '0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < COUNTERS; index++) begin
        expected[index] = 0;
        sampled[index] = 0;
      end
      clearing = '0;
    end else begin
      for (int index = 0; index < COUNTERS; index++) begin
        if (clearing[index])
          expected[index] = sampled[index];
        else if (expected[index] + sampled[index] > STOP)
          expected[index] = STOP;
        else
          expected[index] = expected[index] + sampled[index];
      end
      for (int index = 0; index < COUNTERS; index++)
        sampled[index] = index == PARITY_INDEX ? $countones(parity_error) : int'(events[index]);
      clearing = '0;
      if (request_valid && request_command == REGISTER_WRITE && is_counter(request_address))
        clearing[request_address - FIRST_COUNTER] = 1'b1;
    end
  end

  // Advance one cycle and drive the events at their rates (in 256ths)
  int   saturated_rate = 0;
  int   other_rate = 0;
  logic awaiting = 1'b0;
  logic watching = 1'b0;

  task automatic tick();
    @(negedge clk);
    cycle++;
    if (watching && !awaiting && response_valid !== 1'b0)
      fail($sformatf("response_valid %b with no request outstanding", response_valid));
    for (int index = 0; index < COUNTERS; index++)
      events[index] = index != PARITY_INDEX && $urandom_range(0, 255) < (index == SATURATED_INDEX ? saturated_rate : other_rate);
    for (int line = 0; line <= TAPS; line++)
      parity_error[line] = $urandom_range(0, 255) < other_rate / 2;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) tick();
  endtask

  // One request as the crossing issues it. An event_cycle of 0 or 1 forces a SATURATED event into the
  // request cycle or the one after it.
  task automatic access(input logic [3:0] command, input logic [7:0] address, input logic [31:0] value,
                        input int event_cycle, output logic refused, output logic [31:0] result,
                        output int unsigned expect_value);
    int waited;
    tick();
    request_valid = 1'b1;
    request_command = command;
    request_address = address;
    request_data = {$urandom, value};
    if (event_cycle == 0)
      events[SATURATED_INDEX] = 1'b1;
    awaiting = 1'b1;

    // Scramble the fields after capture to show that the module keeps its own copy
    tick();
    request_valid = 1'b0;
    request_command = 4'($urandom);
    request_address = 8'($urandom);
    request_data = {$urandom, $urandom};
    if (event_cycle == 1)
      events[SATURATED_INDEX] = 1'b1;
    expect_value = is_counter(address) ? expected[address - FIRST_COUNTER] : 0;

    waited = 0;
    while (response_valid !== 1'b1 && waited < RESPONSE_LIMIT) begin
      tick();
      waited++;
    end
    refused = response_refused;
    result = response_data[31:0];
    if (response_valid !== 1'b1)
      fail($sformatf("no response to command %0d at 0x%h", command, address));
    else if (response_data[63:32] !== 32'd0)
      fail($sformatf("response data 63:32 %h at 0x%h", response_data[63:32], address));
    awaiting = 1'b0;

    // Leave one idle cycle after the response, as the crossing does
    tick();
  endtask

  // Read a counter and compare it with the reference
  task automatic read_counter(input logic [7:0] address, input string label, output int unsigned value);
    logic        refused;
    logic [31:0] result;
    int unsigned expect_value;
    access(REGISTER_READ, address, '0, NONE, refused, result, expect_value);
    value = result;
    if (refused !== 1'b0)
      fail($sformatf("%s: read of %s refused (%b)", label, names[address - FIRST_COUNTER], refused));
    else if (result !== expect_value)
      fail($sformatf("%s: %s reads %0d (%h), expected %0d", label, names[address - FIRST_COUNTER], result, result,
                     expect_value));
  endtask

  // Write a counter, which clears it
  task automatic write_counter(input logic [7:0] address, input int event_cycle, input string label);
    logic        refused;
    logic [31:0] result;
    int unsigned expect_value;
    access(REGISTER_WRITE, address, $urandom, event_cycle, refused, result, expect_value);
    if (refused !== 1'b0 || result !== 32'd0)
      fail($sformatf("%s: write of %s answered refused %b data %h", label, names[address - FIRST_COUNTER], refused,
                     result));
  endtask

  task automatic expect_refused(input logic [3:0] command, input logic [7:0] address, input string label);
    logic        refused;
    logic [31:0] result;
    int unsigned expect_value;
    access(command, address, $urandom, NONE, refused, result, expect_value);
    if (refused !== 1'b1 || result !== 32'd0)
      fail($sformatf("%s: command %0d at 0x%h answered refused %b data %h, expected refused", label, command,
                     address, refused, result));
  endtask

  task automatic read_all(input string label);
    int unsigned value;
    for (int index = 0; index < COUNTERS; index++)
      read_counter(FIRST_COUNTER + 8'(index), label, value);
  endtask

  // Read SATURATED where its value is known in advance
  task automatic read_saturated(input int unsigned literal, input string label);
    logic        refused;
    logic [31:0] result;
    int unsigned expect_value;
    access(REGISTER_READ, SATURATED, '0, NONE, refused, result, expect_value);
    if (expect_value != literal)
      fail($sformatf("%s: reference count %0d, should be %0d", label, expect_value, literal));
    if (refused !== 1'b0)
      fail($sformatf("%s: read of SATURATED refused (%b)", label, refused));
    else if (result !== literal)
      fail($sformatf("%s: SATURATED reads %0d (%h), expected %0d", label, result, result, literal));
  endtask

  // Drive a number of SATURATED events on their own, then let them settle
  task automatic pulse_saturated(input int count);
    repeat (count) begin
      tick();
      events[SATURATED_INDEX] = 1'b1;
      tick();
    end
    idle(3);
  endtask

  // Steps
  int unsigned errors_before;

  task automatic start_step(input string title);
    errors_before = error_count;
    step_errors = 0;
    $display("[registers_tb] cycle %0d: %s", cycle, title);
  endtask

  task automatic end_step();
    if (error_count != errors_before)
      $display("[registers_tb]   %0d errors", error_count - errors_before);
  endtask

  int unsigned held [COUNTERS];

  task automatic hold_others();
    for (int index = 0; index < COUNTERS; index++)
      held[index] = expected[index];
  endtask

  task automatic check_others_held(input string label);
    logic        refused;
    logic [31:0] result;
    int unsigned expect_value;
    for (int index = 0; index < COUNTERS; index++) begin
      if (index == SATURATED_INDEX)
        continue;
      access(REGISTER_READ, FIRST_COUNTER + 8'(index), '0, NONE, refused, result, expect_value);
      if (expect_value != held[index])
        fail($sformatf("%s: reference count of %s moved from %0d to %0d", label, names[index], held[index],
                       expect_value));
      if (refused !== 1'b0 || result !== held[index])
        fail($sformatf("%s: %s moved from %0d to %0d (refused %b)", label, names[index], held[index], result,
                       refused));
    end
  endtask

  task automatic random_traffic(input int operations);
    int unsigned value;
    int          choice;
    int          other;
    int unsigned kinds [5] = '{default: 0};
    for (int operation = 0; operation < operations; operation++) begin
      idle($urandom_range(0, 12));
      choice = $urandom_range(0, 99);
      other = $urandom_range(0, COUNTERS - 2);
      if (choice < 45) begin
        read_counter(SATURATED, "traffic", value);
        kinds[0]++;
      end else if (choice < 65) begin
        write_counter(SATURATED, $urandom_range(0, 3) == 0 ? int'($urandom_range(0, 1)) : NONE, "traffic");
        kinds[1]++;
      end else if (choice < 85) begin
        read_counter(FIRST_COUNTER + 8'(other), "traffic", value);
        kinds[2]++;
      end else if (choice < 90) begin
        write_counter(FIRST_COUNTER + 8'(other), NONE, "traffic");
        kinds[3]++;
      end else begin
        expect_refused($urandom_range(0, 1) ? REGISTER_READ : REGISTER_WRITE, PAST_COUNTERS, "traffic");
        kinds[4]++;
      end
    end
    $display("[registers_tb]   %0d SATURATED reads, %0d clears, %0d other reads, %0d other clears, %0d refused",
             kinds[0], kinds[1], kinds[2], kinds[3], kinds[4]);
  endtask

  // Main sequence
  initial begin
    int unsigned value;

    $display("[registers_tb] sfb_registers with %0d taps, SATURATED at 0x%h", TAPS, SATURATED);

    // Pulse the reset so that a two-state simulator sees its falling edge
    idle(2);
    rst_n = 1'b0;
    watching = 1'b1;
    idle(4);
    @(posedge clk);
    #1;
    rst_n = 1'b1;

    start_step("power-up reset and decoding");
    read_saturated(0, "power-up");
    read_all("power-up");
    write_counter(SATURATED, NONE, "decoding");
    expect_refused(REGISTER_READ, PAST_COUNTERS, "decoding");
    expect_refused(REGISTER_WRITE, PAST_COUNTERS, "decoding");
    end_step();

    start_step("random traffic with events");
    saturated_rate = 96;
    other_rate = 24;
    random_traffic(600);
    read_all("after traffic");
    end_step();

    start_step("a read does not clear");
    saturated_rate = 0;
    other_rate = 0;
    idle(3);
    write_counter(SATURATED, NONE, "read");
    pulse_saturated(5);
    read_saturated(5, "first read");
    read_saturated(5, "second read");
    read_saturated(5, "third read");
    end_step();

    start_step("clear with an event next to the write");
    hold_others();
    pulse_saturated(3);
    tick();
    events[SATURATED_INDEX] = 1'b1;
    write_counter(SATURATED, NONE, "event before");
    idle(3);
    read_saturated(0, "event in the cycle before the write");
    pulse_saturated(3);
    write_counter(SATURATED, 0, "event with");
    idle(3);
    read_saturated(1, "event in the cycle of the write");
    pulse_saturated(3);
    write_counter(SATURATED, 1, "event after");
    idle(3);
    read_saturated(1, "event in the cycle after the write");
    check_others_held("others after SATURATED clears");
    end_step();

    start_step("stop at 0xFFFF");
    write_counter(SATURATED, NONE, "stop");
    saturated_rate = 256;
    idle(65528);
    read_counter(SATURATED, "below the stop", value);
    $display("[registers_tb]   SATURATED reads %0d after 65528 events", value);
    if (value >= STOP || value < 65520)
      fail($sformatf("below the stop: SATURATED reads %0d", value));
    idle(16);
    read_saturated(STOP, "at the stop");
    idle(3000);
    read_saturated(STOP, "past the stop");
    saturated_rate = 0;
    idle(3);
    read_saturated(STOP, "read at the stop");
    read_saturated(STOP, "second read at the stop");
    write_counter(SATURATED, 0, "clear at the stop");
    idle(3);
    read_saturated(1, "cleared at the stop with an event");
    check_others_held("others after the stop");
    end_step();

    start_step("rst_n alone in traffic");
    saturated_rate = 128;
    other_rate = 32;
    random_traffic(40);

    // Reset with a read captured and unanswered. No response may follow.
    tick();
    request_valid = 1'b1;
    request_command = REGISTER_READ;
    request_address = SATURATED;
    tick();
    request_valid = 1'b0;
    #1.5;
    rst_n = 1'b0;
    idle(5);

    // Release just after an edge, as the reset synchronizer does, and read in the first cycle
    @(posedge clk);
    #1;
    rst_n = 1'b1;
    read_saturated(0, "first cycle after rst_n");
    idle(200);
    read_counter(SATURATED, "events after rst_n", value);
    if (value == 0)
      fail("events after rst_n: SATURATED did not count");
    read_all("after rst_n");
    end_step();

    start_step("random traffic after the reset");
    random_traffic(200);
    saturated_rate = 0;
    other_rate = 0;
    idle(3);
    read_all("end");
    end_step();

    $display("[registers_tb] %0d cycles", cycle);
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
    #(PERIOD * 200000);
    $display("BENCH FAIL time-out");
    $error("bench timed out");
    $finish;
  end

endmodule
