// Gannet-SFB top-level testbench

`timescale 1ns/1ps

module gannet_sfb_tb;

  localparam int LATENCY = 216;
  localparam int FRAME = 64;
  localparam int PACKET = 21;
  localparam int RING_GAP = 4;
  localparam int IDLE_LIMIT = 3000;
  localparam int READY_LIMIT = 32;
  localparam int DRAIN_CYCLES = 300;
  localparam int ERROR_LIMIT = 8;
  localparam int OUTPUT_LEAD = 8;
  localparam logic [31:0] NONE = 32'hFFFF_FFFF;

  // Ports
  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        in_valid = 1'b0;
  logic        in_ready;
  logic [31:0] in_data = '0;
  logic        out_valid;
  logic        out_ready = 1'b0;
  logic [31:0] out_data;
  logic        dwell_strobe = 1'b0;
  logic [3:0]  ring_in = '0;
  logic [3:0]  ring_out;
  logic [8:0]  scan_out;

  gannet_sfb dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_rst_n),
    .in_valid     (in_valid),
    .in_ready     (in_ready),
    .in_data      (in_data),
    .out_valid    (out_valid),
    .out_ready    (out_ready),
    .out_data     (out_data),
    .dwell_strobe (dwell_strobe),
    .ring_in      (ring_in),
    .ring_out     (ring_out),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (9'd0),
    .scan_out     (scan_out)
  );

  // Run options
  string       case_name = "";
  string       case_root = "tests/cases";
  int unsigned seed = 0;
  real         clk_period = 7.2727;
  real         ring_period = 50.0;
  bit          clocks_on = 1'b0;
  bit          check_latency = 1'b0;
  bit          hold_for_ring = 1'b0;
  bit          reset_checks = 1'b0;
  bit          hold_output = 1'b0;

  // Vectors
  logic [31:0]  counts[$];
  logic [31:0]  in_words[$];
  logic [31:0]  out_words[$];
  logic [191:0] events[$];
  int           initial_events[$];
  int           triggered_events[$];
  int           reset_starts[$];
  int unsigned  n_in;
  int unsigned  n_out;

  // Results
  int          error_count = 0;
  string       first_error = "";
  int unsigned compared = 0;
  int unsigned frames_checked = 0;
  int unsigned max_latency = 0;
  int unsigned packets_checked = 0;
  int unsigned packets_aborted = 0;
  int unsigned first_delivery = 0;
  int unsigned last_delivery = 0;
  bit          delivered_any = 1'b0;
  real         first_delivery_ns = 0.0;
  real         last_delivery_ns = 0.0;
  bit          finishing = 1'b0;

  // Clocks
  initial begin
    wait (clocks_on);
    forever #(clk_period / 2.0) clk = ~clk;
  end

  // Start the ring clock an odd number of picoseconds late. At the default period every
  // clk edge falls on an even picosecond, so the two clocks never share a time step.
  initial begin
    wait (clocks_on);
    #3.101;
    forever #(ring_period / 2.0) ring_clk = ~ring_clk;
  end

  int unsigned edge_count = 0;
  int unsigned ring_cycle = 0;

  always @(posedge clk)
    edge_count++;

  always @(posedge ring_clk)
    ring_cycle++;

  // Report and stop
  task automatic finish_run();
    real rate;
    if (finishing)
      return;
    finishing = 1'b1;
    $display("[bench] compared %0d samples of %0d, %0d frames latency-checked, %0d ring packets checked, %0d aborted by reset",
             compared, n_out, frames_checked, packets_checked, packets_aborted);
    if (delivered_any && last_delivery > first_delivery) begin
      rate = real'(compared) / real'(last_delivery - first_delivery + 1);
      $display("FIGURE output_samples_per_cycle %0.4f", rate);
      $display("FIGURE first_delivery_ns %0.1f", first_delivery_ns);
      $display("FIGURE last_delivery_ns %0.1f", last_delivery_ns);
    end
    if (check_latency && frames_checked > 0)
      $display("FIGURE latency_cycles %0d", max_latency);
    $display("FIGURE cycles %0d", edge_count);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s (%0d errors)", first_error, error_count);
      $error("bench failed");
    end
    $finish;
  endtask

  task automatic fail(input string message);
    if (finishing)
      return;
    error_count++;
    if (error_count == 1)
      first_error = message;
    if (error_count <= ERROR_LIMIT)
      $display("ERROR at %0.1f ns: %s", $realtime, message);
    if (error_count >= ERROR_LIMIT && !finishing)
      finish_run();
  endtask

  task automatic fatal(input string message);
    fail(message);
    if (!finishing)
      finish_run();
  endtask

  // Vector files
  task automatic read_words(input string path, output logic [31:0] words[$]);
    int fd;
    int found;
    logic [31:0] word;
    words = {};
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fatal($sformatf("cannot open %s", path));
      return;
    end
    while (!$feof(fd)) begin
      found = $fscanf(fd, "%h", word);
      if (found == 1)
        words.push_back(word);
      else
        break;
    end
    $fclose(fd);
  endtask

  task automatic read_events(input string path);
    int fd;
    int found;
    logic [191:0] line;
    events = {};
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fatal($sformatf("cannot open %s", path));
      return;
    end
    while (!$feof(fd)) begin
      found = $fscanf(fd, "%h", line);
      if (found == 1)
        events.push_back(line);
      else
        break;
    end
    $fclose(fd);
  endtask

  task automatic load_case();
    string folder;
    folder = {case_root, "/", case_name};
    read_words({folder, "/counts.hex"}, counts);
    read_words({folder, "/in.hex"}, in_words);
    read_words({folder, "/out.hex"}, out_words);
    read_events({folder, "/events.hex"});
    if (counts.size() != 4)
      fatal($sformatf("%s/counts.hex holds %0d lines, not 4", folder, counts.size()));
    n_in = counts[0];
    n_out = counts[1];
    if (in_words.size() != n_in)
      fatal($sformatf("in.hex holds %0d words, counts.hex says %0d", in_words.size(), n_in));
    if (out_words.size() != n_out)
      fatal($sformatf("out.hex holds %0d samples, counts.hex says %0d", out_words.size(), n_out));
    if (events.size() != counts[2])
      fatal($sformatf("events.hex holds %0d events, counts.hex says %0d", events.size(), counts[2]));
    if (n_in == 0 || n_out == 0)
      fatal($sformatf("case %s is empty", case_name));

    // Split events and collect reset segment starts
    foreach (events[i]) begin
      if (events[i][191:160] == NONE)
        initial_events.push_back(i);
      else
        triggered_events.push_back(i);
      if (events[i][159:156] == 4'd3)
        reset_starts.push_back(int'(events[i][63:32]));
      if (events[i][159:156] < 4'd1 || events[i][159:156] > 4'd4)
        fatal($sformatf("event %0d has unknown kind %0d", i, events[i][159:156]));
      if (events[i][159:156] >= 4'd3 && events[i][31:0] < 4)
        fatal($sformatf("event %0d holds a reset for under 4 ring cycles", i));
    end
    foreach (reset_starts[i])
      if (reset_starts[i] > n_out)
        fatal($sformatf("reset %0d restarts at sample %0d beyond out.hex", i, reset_starts[i]));
    if (counts[3] == NONE)
      $display("[bench] case %s: %0d words in, %0d samples out, %0d events, no switch",
               case_name, n_in, n_out, events.size());
    else
      $display("[bench] case %s: %0d words in, %0d samples out, %0d events, switch at sample %0d",
               case_name, n_in, n_out, events.size(), counts[3]);
  endtask

  // Stall patterns
  int unsigned random_state = 32'h1234_5678;
  int unsigned in_density = 0;
  int unsigned in_burst = 1;
  int unsigned out_density = 0;
  int unsigned out_burst = 1;
  int unsigned in_stall_left = 0;
  int unsigned out_stall_left = 0;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  task automatic set_stall_profile();
    random_state = (seed * 32'h9E37_79B9) ^ 32'h5A5A_C3C3;
    if (random_state == 0)
      random_state = 1;
    case (seed % 4)
      1: begin in_density = 32;  in_burst = 2;  out_density = 32;  out_burst = 2;  end
      2: begin in_density = 8;   in_burst = 16; out_density = 40;  out_burst = 4;  end
      3: begin in_density = 64;  in_burst = 3;  out_density = 6;   out_burst = 40; end
      default: begin in_density = 85; in_burst = 6; out_density = 85; out_burst = 6; end
    endcase
    $display("[bench] stall profile for seed %0d: input %0d/256 bursts up to %0d, output %0d/256 bursts up to %0d",
             seed, in_density, in_burst, out_density, out_burst);
  endtask

  function automatic bit stall_input();
    if (seed == 0)
      return 1'b0;
    if (in_stall_left > 0) begin
      in_stall_left--;
      return 1'b1;
    end
    if ((next_random() & 255) < in_density) begin
      in_stall_left = next_random() % in_burst;
      return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic bit stall_output();
    if (seed == 0)
      return 1'b0;
    if (out_stall_left > 0) begin
      out_stall_left--;
      return 1'b1;
    end
    if ((next_random() & 255) < out_density) begin
      out_stall_left = next_random() % out_burst;
      return 1'b1;
    end
    return 1'b0;
  endfunction

  // In the runs that check latency, out_ready stays low from the start of each segment until OUTPUT_LEAD
  // cycles before its first sample is due. The output skid is empty all that time, so by the advance rule
  // the pipeline must run on as if out_ready were high, and every latency stays 216.
  function automatic bit hold_before_output(input int unsigned edge_number);
    if (!hold_output)
      return 1'b0;
    return !marker_seen || edge_number + OUTPUT_LEAD < first_marker_edge + LATENCY;
  endfunction

  // Shared state of the two drivers
  int          ring_queue[$];
  bit          ring_busy = 1'b0;
  // The ring logic leaves reset two ring_clk edges after the port, so the
  // first nibble is sampled at the third edge after the release
  int unsigned ring_gap = RING_GAP - 1;
  int unsigned ring_reset_request = 0;
  bit          ring_reset_active = 1'b0;
  bit          sample_reset_active = 1'b0;
  bit          sample_reset_release = 1'b0;
  int unsigned strobes_waiting = 0;
  bit          init_done = 1'b0;
  bit          ring_hold = 1'b0;
  int unsigned hold_start = 0;
  int unsigned hold_stopped_cycles = 0;
  int unsigned hold_deliveries = 0;

  // Sample stream state
  int unsigned next_word = 0;
  int unsigned out_index = 0;
  int unsigned segment_start = 0;
  int unsigned segment_limit = 0;
  int unsigned reset_number = 0;
  int unsigned triggered_next = 0;
  bit          word_taken = 1'b0;
  int unsigned word_taken_index = 0;
  bit          held_valid = 1'b0;
  logic [31:0] held_data = '0;
  int unsigned release_edge = 0;
  bit          waiting_first_word = 1'b0;

  // Framing and switch tracking
  bit          synced = 1'b0;
  int          position = 0;
  int          last_misplaced = -1;
  int          this_misplaced = -1;
  int unsigned frame_edges[$];
  int unsigned frame_extra[$];
  bit          marker_seen = 1'b0;
  int unsigned first_marker_edge = 0;
  bit          armed = 1'b0;
  int unsigned armed_edge = 0;
  int unsigned ramp_end = 0;
  bit          switch_found = 1'b0;
  int unsigned switch_index = 0;

  task automatic start_frame(input int unsigned edge_number, input int unsigned extra, input logic [31:0] word);
    int unsigned frame;
    frame = frame_edges.size();
    frame_edges.push_back(edge_number);
    frame_extra.push_back(extra);
    if (word[31] && word[30] && armed && edge_number > armed_edge && frame >= ramp_end) begin
      armed = 1'b0;
      ramp_end = frame + 4;
      if (!switch_found) begin
        switch_found = 1'b1;
        switch_index = segment_start + frame * FRAME;
      end
    end
  endtask

  // Follow the frame counter as the specification defines it
  task automatic track_word(input logic [31:0] word, input int unsigned edge_number);
    if (!synced) begin
      if (word[31]) begin
        synced = 1'b1;
        position = 0;
        last_misplaced = -1;
        this_misplaced = -1;
        marker_seen = 1'b1;
        first_marker_edge = edge_number;
        start_frame(edge_number, 0, word);
      end
      return;
    end
    position = (position + 1) % FRAME;
    if (word[31] && position != 0) begin

      // Realign on the second misplaced marker in a row at one position
      if (last_misplaced == position) begin
        start_frame(edge_number, FRAME - position, word);
        position = 0;
        last_misplaced = -1;
        this_misplaced = -1;
        return;
      end
      this_misplaced = position;
      return;
    end
    if (position == 0) begin
      last_misplaced = this_misplaced;
      this_misplaced = -1;
      start_frame(edge_number, 0, word);
    end
  endtask

  task automatic restart_tracking();
    synced = 1'b0;
    position = 0;
    last_misplaced = -1;
    this_misplaced = -1;
    frame_edges = {};
    frame_extra = {};
    marker_seen = 1'b0;
    armed = 1'b0;
    ramp_end = 0;
  endtask

  // Events
  task automatic start_event(input int index);
    logic [191:0] line;
    line = events[index];
    case (line[159:156])
      4'd1: strobes_waiting++;
      4'd2: ring_queue.push_back(index);
      4'd3: begin
        rst_n = 1'b0;
        sample_reset_active = 1'b1;
        held_valid = 1'b0;
        waiting_first_word = 1'b0;
        reset_number++;
        out_index = int'(line[63:32]);
        segment_start = out_index;
        segment_limit = (reset_number < reset_starts.size()) ? reset_starts[reset_number] : n_out;
        restart_tracking();
        $display("[bench] rst_n asserted after word %0d, output restarts at sample %0d", next_word - 1, out_index);
        fork
          begin
            automatic int unsigned length = line[31:0];
            repeat (length) @(posedge ring_clk);
            sample_reset_release = 1'b1;
          end
        join_none
      end
      4'd4: begin
        ring_reset_request = line[31:0];
        ring_reset_active = 1'b1;
        $display("[bench] ring reset requested after word %0d", next_word - 1);
      end
      default: ;
    endcase
  endtask

  // Deliver one sample to the checker
  task automatic take_sample(input int unsigned edge_number);
    int unsigned offset;
    int unsigned frame;
    int unsigned latency;
    if (out_index >= segment_limit) begin
      fail($sformatf("sample %0d delivered beyond the expected %0d (data %08h)", out_index, segment_limit, out_data));
      return;
    end
    if (out_data !== out_words[out_index])
      fail($sformatf("sample %0d is %08h, expected %08h", out_index, out_data, out_words[out_index]));
    compared++;
    if (compared % 4096 == 0)
      $display("[bench] %0d samples compared", compared);

    // Check frame latency
    offset = out_index - segment_start;
    if (offset % FRAME == 0) begin
      frame = offset / FRAME;
      if (frame >= frame_edges.size()) begin
        fail($sformatf("output frame %0d at sample %0d has no input frame", frame, out_index));
      end else begin
        latency = edge_number - frame_edges[frame];

        // A realigning frame waits out its hold like a stall, so it is checked
        // against its own figure but left out of the fixed latency
        if (frame_extra[frame] == 0 && latency > max_latency)
          max_latency = latency;
        if (frame_extra[frame] != 0)
          $display("[bench] realigned frame %0d latency %0d cycles, %0d of them the realignment hold",
                   frame, latency, frame_extra[frame]);
        if (check_latency) begin
          frames_checked++;
          if (latency != LATENCY + frame_extra[frame])
            fail($sformatf("frame %0d (sample %0d) latency %0d cycles, expected %0d",
                           frame, out_index, latency, LATENCY + frame_extra[frame]));
        end
      end
    end
    out_index++;

    if (!delivered_any) begin
      first_delivery = edge_number;
      first_delivery_ns = $realtime;
    end
    delivered_any = 1'b1;
    last_delivery = edge_number;
    last_delivery_ns = $realtime;
  endtask

  // Sample-domain driver and checker
  task automatic sample_loop();
    int unsigned upcoming;
    int unsigned idle = 0;
    int unsigned drain = 0;
    bit in_transfer;
    bit out_transfer;
    bit all_sent;
    bit ready_seen;
    bit word_waiting = 1'b0;

    forever begin
      @(negedge clk);
      upcoming = edge_count + 1;

      // Release a sample reset whose time is up
      if (sample_reset_release) begin
        sample_reset_release = 1'b0;
        sample_reset_active = 1'b0;
        rst_n = 1'b1;
        release_edge = upcoming;
        waiting_first_word = 1'b1;
        $display("[bench] rst_n released at cycle %0d", upcoming);
      end

      // Start the events of the word taken at the last edge
      if (word_taken) begin
        while (triggered_next < triggered_events.size() &&
               events[triggered_events[triggered_next]][191:160] <= word_taken_index) begin
          start_event(triggered_events[triggered_next]);
          triggered_next++;
        end
        word_taken = 1'b0;
      end

      // Pulse the strobe for one cycle
      if (dwell_strobe) begin
        dwell_strobe = 1'b0;
      end else if (strobes_waiting > 0) begin
        dwell_strobe = 1'b1;
        strobes_waiting--;
        if (rst_n && !armed) begin
          armed = 1'b1;
          armed_edge = upcoming;
        end
      end

      // Open traffic once the start-up events are done
      if (!init_done && ring_queue.size() == 0 && !ring_busy && ring_gap >= RING_GAP &&
          !sample_reset_active && !ring_reset_active && strobes_waiting == 0 && !dwell_strobe) begin
        init_done = 1'b1;
        $display("[bench] start-up events done, traffic starts at cycle %0d", upcoming);
      end

      // Offer words
      if (!init_done) begin
        in_valid = 1'b0;
      end else if (word_waiting) begin
        in_valid = 1'b1;
      end else if (next_word < n_in && (!stall_input() || finishing)) begin
        in_valid = 1'b1;
        in_data = in_words[next_word];
      end else begin
        in_valid = 1'b0;
        in_data = next_random();
      end

      // Take samples
      out_ready = !(stall_output() || ring_hold || hold_before_output(upcoming)) || drain > 0;

      // Let the design settle before it is observed
      #0.01;

      if ($isunknown(in_ready) || $isunknown(out_valid))
        fail($sformatf("in_ready %b or out_valid %b unknown", in_ready, out_valid));
      if (out_valid === 1'b1 && $isunknown(out_data))
        fail($sformatf("out_data %h unknown while out_valid is high", out_data));

      if (!rst_n) begin
        assert (in_ready === 1'b0 && out_valid === 1'b0)
        else fail("in_ready or out_valid high while rst_n is asserted");
      end

      // Stream protocol
      if (held_valid) begin
        assert (out_valid === 1'b1 && out_data === held_data)
        else fail($sformatf("stalled sample %08h changed to %08h (out_valid %b) before it was taken",
                            held_data, out_data, out_valid));
      end
      if (rst_n && out_valid === 1'b1) begin
        assert (marker_seen && upcoming >= first_marker_edge + LATENCY)
        else fail($sformatf("out_valid high at cycle %0d before the first sample is due", upcoming));
      end

      in_transfer = rst_n && in_valid && in_ready === 1'b1;
      word_waiting = in_valid && !in_transfer;
      out_transfer = rst_n && out_valid === 1'b1 && out_ready;
      held_valid = rst_n && out_valid === 1'b1 && !out_ready;
      held_data = out_data;

      // First access after a reset
      ready_seen = in_ready === 1'b1;
      if (waiting_first_word) begin
        if (in_transfer) begin
          waiting_first_word = 1'b0;
          $display("[bench] first word after rst_n release accepted %0d cycles after it", upcoming - release_edge);
        end else if (upcoming - release_edge > READY_LIMIT) begin
          waiting_first_word = 1'b0;
          fail($sformatf("in_ready still low %0d cycles after rst_n release", READY_LIMIT));
        end
      end

      if (ring_hold) begin
        if (!ready_seen)
          hold_stopped_cycles++;
        if (out_transfer)
          hold_deliveries++;
      end

      if (in_transfer) begin
        track_word(in_words[next_word], upcoming);
        word_taken = 1'b1;
        word_taken_index = next_word;
        next_word++;
      end
      if (out_transfer) begin
        if (drain > 0)
          fail($sformatf("sample %08h delivered after the last expected sample", out_data));
        else
          take_sample(upcoming);
      end

      // Watchdog
      if (in_transfer || out_transfer || ring_busy || ring_queue.size() > 0 || ring_hold ||
          sample_reset_active || ring_reset_active || !init_done)
        idle = 0;
      else
        idle++;
      if (idle > IDLE_LIMIT)
        fatal($sformatf("watchdog: no progress for %0d cycles, %0d of %0d words taken, sample %0d of %0d, event %0d of %0d",
                        IDLE_LIMIT, next_word, n_in, out_index, n_out, triggered_next, triggered_events.size()));

      // Finish once everything was sent and received
      all_sent = init_done && next_word == n_in && triggered_next == triggered_events.size() &&
                 ring_queue.size() == 0 && !ring_busy && !ring_hold && repeat_of < 0 &&
                 !sample_reset_active && !ring_reset_active && strobes_waiting == 0;
      if (drain > 0) begin
        drain--;
        if (drain == 0)
          return;
      end else if (all_sent && reset_number == reset_starts.size() && out_index == n_out) begin
        drain = DRAIN_CYCLES;
      end
    end
  endtask

  // Control ring driver and checker
  int          packet_event = 0;
  int          packet_number = 0;
  int          tx_position = 0;
  logic [3:0]  tx_nibbles[PACKET];
  logic [3:0]  rx_expected[PACKET];
  logic [3:0]  rx_mask[PACKET];
  int unsigned packet_errors = 0;
  bit          last_idle = 1'b0;
  bit          ring_reset_seen = 1'b0;
  bit          repeat_packet = 1'b0;
  int          repeat_of = -1;
  int          repeat_expect = -1;
  int unsigned holds_done = 0;
  int          packet_gap[int];
  string       packet_note[int];

  // Idle nibbles before the next packet, fewer than the usual gap for a collecting packet
  function automatic int unsigned next_gap();
    if (repeat_of < 0 && ring_queue.size() > 0 && packet_gap.exists(ring_queue[0]))
      return packet_gap[ring_queue[0]];
    return RING_GAP;
  endfunction

  task automatic build_packet(input int index);
    logic [191:0] line;
    logic [63:0] data;
    logic [63:0] response;
    line = events[index];
    data = line[139:76];
    response = line[67:4];
    tx_nibbles[0] = 4'hA;
    tx_nibbles[1] = line[155:152];
    tx_nibbles[2] = line[151:148];
    tx_nibbles[3] = line[147:144];
    tx_nibbles[4] = line[143:140];
    rx_expected[0] = 4'hA;
    rx_expected[1] = line[155:152] - 4'd1;
    rx_expected[2] = line[75:72];
    rx_expected[3] = line[147:144];
    rx_expected[4] = line[143:140];
    rx_mask[0] = 4'hF;
    rx_mask[1] = 4'hF;
    rx_mask[2] = line[71:68];
    rx_mask[3] = 4'hF;
    rx_mask[4] = 4'hF;
    for (int i = 0; i < 16; i++) begin
      tx_nibbles[5 + i] = data[63 - 4 * i -: 4];
      rx_expected[5 + i] = response[63 - 4 * i -: 4];
      rx_mask[5 + i] = line[0] ? 4'hF : 4'h0;
    end
  endtask

  // Expect what the next addressed packet of the vectors expects
  task automatic expect_as(input int index);
    logic [191:0] line;
    logic [63:0] response;
    line = events[index];
    response = line[67:4];
    rx_expected[2] = line[75:72];
    rx_mask[2] = line[71:68];
    for (int i = 0; i < 16; i++)
      rx_expected[5 + i] = response[63 - 4 * i -: 4];
  endtask

  task automatic ring_loop();
    logic [3:0] seen;
    int rx_position;
    string source;
    logic [191:0] line;

    forever begin
      @(negedge ring_clk);
      seen = ring_out;
      if (ring_reset_seen && $isunknown(seen))
        fail($sformatf("ring_out %b unknown", seen));

      // Ring reset
      if (!ring_rst_n) begin
        ring_reset_seen = 1'b1;
        if (seen !== 4'h0)
          fail($sformatf("ring_out %h during ring reset", seen));
        if (ring_reset_request > 0) begin
          ring_reset_request--;
          continue;
        end
        if (!ring_reset_active)
          continue;
        ring_rst_n = 1'b1;
        ring_reset_active = 1'b0;
        ring_gap = RING_GAP - 2;
        last_idle = 1'b0;
        $display("[bench] ring_rst_n released at ring cycle %0d", ring_cycle);
      end else if (ring_reset_request > 0) begin
        ring_rst_n = 1'b0;
        ring_in = 4'h0;
        ring_reset_request--;
        if (ring_busy) begin
          ring_busy = 1'b0;
          packets_aborted++;
          $display("[bench] ring reset aborts packet %0d", packet_number);
        end
        if (ring_hold) begin
          ring_hold = 1'b0;
          repeat_of = -1;
          $display("[bench] ring reset ends the stream hold");
        end
        continue;
      end else begin

        // Check the packet coming out
        if (ring_busy) begin
          rx_position = tx_position - 1;
          if (rx_position >= 0 && ((seen ^ rx_expected[rx_position]) & rx_mask[rx_position]) != 0) begin
            packet_errors++;
            line = events[packet_event];
            source = repeat_packet ? "bench repeat of event" : "event";
            if (packet_note.exists(packet_event))
              source = {"reset check, ", packet_note[packet_event], ", event"};
            fail($sformatf("ring packet %0d (%s %0d, command %h, address %02h) nibble %0d is %h, expected %h mask %h",
                           packet_number, source, packet_event, line[151:148], line[147:140],
                           rx_position, seen, rx_expected[rx_position], rx_mask[rx_position]));
          end
          if (rx_position == PACKET - 1) begin
            ring_busy = 1'b0;
            ring_gap = 0;
            packets_checked++;
            if (repeat_packet)
              end_ring_hold();
            else if (ring_hold)
              queue_repeat();
          end
        end else if (last_idle && seen !== 4'h0) begin
          fail($sformatf("ring_out %h one cycle after an idle nibble", seen));
        end
      end

      // Send the next nibble
      if (ring_busy) begin
        ring_in = (tx_position < PACKET) ? tx_nibbles[tx_position] : 4'h0;
        last_idle = 1'b0;
        tx_position++;
      end else if ((repeat_of >= 0 || ring_queue.size() > 0) && ring_gap >= next_gap()) begin
        packet_number++;
        packet_errors = 0;
        if (repeat_of >= 0) begin
          packet_event = repeat_of;
          repeat_packet = 1'b1;
          repeat_of = -1;
          build_packet(packet_event);
          expect_as(repeat_expect);
        end else begin
          packet_event = ring_queue.pop_front();
          repeat_packet = 1'b0;
          build_packet(packet_event);
          start_ring_hold();
        end
        ring_busy = 1'b1;
        ring_in = tx_nibbles[0];
        last_idle = 1'b0;
        tx_position = 1;
      end else begin
        ring_in = 4'h0;
        last_idle = 1'b1;
        if (ring_gap < RING_GAP)
          ring_gap++;
      end
    end
  endtask

  // Stop the DAC stream while a plan read is in flight
  task automatic start_ring_hold();
    logic [191:0] line;
    line = events[packet_event];
    if (!hold_for_ring || !init_done || line[151:148] != 4'h4 || line[155:152] != 4'h0)
      return;
    ring_hold = 1'b1;
    hold_start = edge_count;
    hold_stopped_cycles = 0;
    hold_deliveries = 0;
    $display("[bench] out_ready held low from cycle %0d for the plan read of word %02h in packet %0d",
             edge_count, line[147:140], packet_number);
  endtask

  // Repeat the read while the stream is still stopped, so that the answer is seen at once.
  // A second read of the same word leaves the state that the next packet of the vectors collects unchanged.
  task automatic queue_repeat();
    logic [191:0] line;
    repeat_expect = -1;
    for (int i = packet_event + 1; i < events.size(); i++) begin
      line = events[i];
      if (line[159:156] == 4'd2 && line[155:152] == 4'h0) begin
        repeat_expect = i;
        break;
      end
    end
    line = (repeat_expect >= 0) ? events[repeat_expect] : '0;
    if (repeat_expect < 0 || !line[0]) begin
      ring_hold = 1'b0;
      fail($sformatf("no later packet gives the answer to the plan read in packet %0d", packet_number));
      return;
    end
    repeat_of = packet_event;
  endtask

  task automatic end_ring_hold();
    logic [191:0] line;
    line = events[packet_event];
    ring_hold = 1'b0;
    holds_done++;
    if (hold_deliveries != 0)
      fail($sformatf("%0d samples delivered while out_ready was held low", hold_deliveries));
    if (hold_stopped_cycles == 0)
      fail("the input stream never stopped while out_ready was held low");
    if (packet_errors == 0 && hold_deliveries == 0 && hold_stopped_cycles > 0)
      $display("[bench] plan read of word %02h answered while the stream was stopped: response %016h in packet %0d, out_ready low for %0d cycles, in_ready low for %0d",
               line[147:140], events[repeat_expect][67:4], packet_number, edge_count - hold_start, hold_stopped_cycles);
  endtask

  // Reset and response checks after the case's stream has ended
  localparam logic [3:0] NO_OPERATION = 4'h0;
  localparam logic [3:0] REGISTER_WRITE = 4'h1;
  localparam logic [3:0] REGISTER_READ = 4'h2;
  localparam logic [3:0] PLAN_WRITE = 4'h3;
  localparam logic [3:0] PLAN_READ = 4'h4;
  localparam logic [7:0] CONTROL = 8'h01;
  localparam logic [7:0] STATUS = 8'h02;
  localparam logic [7:0] READY = 8'h03;
  localparam logic [7:0] STROBE_MERGED = 8'h15;
  localparam logic [7:0] FIRST_COUNTER = 8'h10;
  localparam logic [7:0] LAST_COUNTER = 8'h18;
  localparam int RESET_WAIT = 16;

  // Last completed request as the ring reports it, and the one before it
  bit          answer_refused = 1'b1;
  logic [63:0] answer_data = '0;
  bit          earlier_refused = 1'b1;
  bit          answer_pending = 1'b0;
  string       check_step = "";

  // Encode a plan word as the plan table stores it
  function automatic logic [63:0] plan_encode(input logic [55:0] data);
    logic [5:0] check;
    logic [63:0] word;
    int position;
    check = '0;
    position = 1;
    for (int i = 0; i < 56; i++) begin
      position++;
      while ((position & (position - 1)) == 0)
        position++;
      if (data[i])
        check ^= 6'(position);
    end
    word = {2'b00, check, data};
    word[62] = ^word[61:0];
    return word;
  endfunction

  // Queue one addressed packet with what it must carry out, then record its own outcome.
  // A packet sent right after a request to the sample domain may find that request still
  // outstanding at nibble 2, so busy is not compared and refused only where both candidates agree.
  task automatic queue_checked(input logic [3:0] command, input logic [7:0] address, input logic [63:0] data,
                               input int unsigned gap, input bit ready, input bit issued, input bit refused,
                               input logic [63:0] response);
    logic [191:0] line;
    logic [3:0] mask;
    mask = 4'hF;
    if (answer_pending) begin
      mask[2] = 1'b0;
      if (answer_refused != earlier_refused)
        mask[1] = 1'b0;
    end
    line = '0;
    line[191:160] = NONE;
    line[159:156] = 4'd2;
    line[151:148] = command;
    line[147:140] = address;
    line[139:76] = data;
    line[75:72] = {1'b1, 1'b0, answer_refused, ready};
    line[71:68] = mask;
    line[67:4] = answer_data;
    line[0] = 1'b1;
    events.push_back(line);
    packet_gap[events.size() - 1] = gap;
    packet_note[events.size() - 1] = check_step;
    ring_queue.push_back(events.size() - 1);
    earlier_refused = answer_refused;
    answer_refused = refused;
    answer_data = response;
    answer_pending = issued;
  endtask

  // Read a register and collect it with a no-operation sent right behind
  task automatic read_checked(input logic [7:0] address, input logic [31:0] value);
    queue_checked(REGISTER_READ, address, '0, RING_GAP, 1'b1, 1'b1, 1'b0, {32'd0, value});
    queue_checked(NO_OPERATION, 8'h00, '0, 0, 1'b1, 1'b0, 1'b0, '0);
  endtask

  task automatic wait_ring_idle();
    int unsigned cycles;
    cycles = 0;
    while (ring_queue.size() > 0 || ring_busy || ring_reset_active) begin
      @(posedge ring_clk);
      cycles++;
      if (cycles > 4000) begin
        fatal("ring checks: the ring driver did not finish its packets");
        return;
      end
    end
  endtask

  task automatic start_step(input string name);
    check_step = name;
    $display("[bench] reset checks: %s", name);
  endtask

  task automatic end_step(input int unsigned errors_before);
    wait_ring_idle();
    if (error_count == errors_before)
      $display("[bench] reset checks: %s passed", check_step);
    else
      $display("[bench] reset checks: %s gave %0d errors", check_step, error_count - errors_before);
  endtask

  task automatic pulse_strobes(input int count);
    repeat (count) begin
      @(negedge clk);
      dwell_strobe = 1'b1;
      @(negedge clk);
      dwell_strobe = 1'b0;
      repeat (3) @(negedge clk);
    end
  endtask

  task automatic ring_reset_alone();
    wait_ring_idle();
    ring_reset_request = 6;
    ring_reset_active = 1'b1;
    wait_ring_idle();
    answer_refused = 1'b1;
    answer_data = '0;
    answer_pending = 1'b0;
  endtask

  task automatic run_reset_checks();
    logic [55:0] plan_data;
    int unsigned errors_before;
    in_valid = 1'b0;
    out_ready = 1'b1;
    $display("[bench] reset checks start at ring cycle %0d", ring_cycle);

    // Ring reset alone, then the first packet allowed after it
    errors_before = error_count;
    start_step("first packet after a ring reset");
    ring_reset_alone();
    queue_checked(NO_OPERATION, 8'h00, '0, RING_GAP, 1'b1, 1'b0, 1'b0, '0);
    queue_checked(REGISTER_WRITE, CONTROL, 64'd6, RING_GAP, 1'b1, 1'b1, 1'b0, '0);
    read_checked(CONTROL, 32'd6);
    queue_checked(REGISTER_WRITE, CONTROL, 64'd9, RING_GAP, 1'b1, 1'b1, 1'b0, '0);
    queue_checked(NO_OPERATION, 8'h00, '0, RING_GAP, 1'b1, 1'b0, 1'b0, '0);
    end_step(errors_before);

    // Reset the sample domain alone with a write as the last request, and send a read inside the reset.
    // An odd number of requests went out since the ring reset, the case in which a toggle handshake
    // left at 1 can pass for a new request once the reset ends.
    errors_before = error_count;
    start_step("request inside rst_n");
    @(negedge clk);
    rst_n = 1'b0;
    repeat (4) @(posedge ring_clk);
    queue_checked(REGISTER_READ, STATUS, '0, RING_GAP, 1'b0, 1'b0, 1'b1, '0);
    wait_ring_idle();
    repeat (4) @(posedge ring_clk);
    @(negedge clk);
    rst_n = 1'b1;
    $display("[bench] reset checks: rst_n released at cycle %0d", edge_count + 1);
    repeat (RESET_WAIT) @(posedge ring_clk);
    queue_checked(NO_OPERATION, 8'h00, '0, RING_GAP, 1'b1, 1'b0, 1'b0, '0);
    end_step(errors_before);

    // Nothing that came before the reset may run again
    errors_before = error_count;
    start_step("registers after rst_n");
    read_checked(CONTROL, 32'd15);
    read_checked(READY, 32'd0);
    read_checked(STATUS, 32'd0);
    read_checked(STROBE_MERGED, 32'd0);
    end_step(errors_before);

    // Every counter of release 1.0 is reset by rst_n, and a read does not clear it, so each reads 0 twice
    errors_before = error_count;
    start_step("counters after rst_n");
    for (int address = FIRST_COUNTER; address <= LAST_COUNTER; address++)
      read_checked(8'(address), 32'd0);
    for (int address = FIRST_COUNTER; address <= LAST_COUNTER; address++)
      read_checked(8'(address), 32'd0);
    end_step(errors_before);

    // Merge strobe edges into one armed switch, clear the count and merge two more
    errors_before = error_count;
    start_step("strobe count across a ring reset");
    pulse_strobes(3);
    read_checked(STROBE_MERGED, 32'd2);
    queue_checked(REGISTER_WRITE, STROBE_MERGED, '0, RING_GAP, 1'b1, 1'b1, 1'b0, '0);
    queue_checked(NO_OPERATION, 8'h00, '0, RING_GAP, 1'b1, 1'b0, 1'b0, '0);
    wait_ring_idle();
    pulse_strobes(2);

    // Ring reset alone with the clear as the last request, again after an odd number of requests
    ring_reset_alone();
    queue_checked(NO_OPERATION, 8'h00, '0, RING_GAP, 1'b1, 1'b0, 1'b0, '0);
    read_checked(STROBE_MERGED, 32'd2);
    end_step(errors_before);

    // Plan read collected by the packet right behind it
    errors_before = error_count;
    start_step("plan read collected by the next packet");
    plan_data = 56'h9C_3A5E_71B2_D408;
    queue_checked(PLAN_WRITE, 8'h95, {8'd0, plan_data}, RING_GAP, 1'b1, 1'b1, 1'b0, '0);
    queue_checked(PLAN_READ, 8'h95, '0, 0, 1'b1, 1'b1, 1'b0, plan_encode(plan_data));
    queue_checked(NO_OPERATION, 8'h00, '0, 0, 1'b1, 1'b0, 1'b0, '0);
    end_step(errors_before);

    // A request still outstanding when rst_n falls is answered as refused with data 0, whether or not it
    // took effect. rst_n falls in the clk cycle after the edge that takes nibble 20 of a register read, long
    // before its answer can cross back. The request before it completed without refusal.
    errors_before = error_count;
    start_step("request outstanding at rst_n");
    queue_checked(NO_OPERATION, 8'h00, '0, RING_GAP, 1'b1, 1'b0, 1'b0, '0);
    wait_ring_idle();
    queue_checked(REGISTER_READ, CONTROL, '0, RING_GAP, 1'b1, 1'b1, 1'b1, '0);
    wait (ring_busy && tx_position == PACKET);
    @(posedge ring_clk);
    @(negedge clk);
    rst_n = 1'b0;
    $display("[bench] reset checks: rst_n asserted at ring cycle %0d, right after nibble 20", ring_cycle);
    repeat (6) @(posedge ring_clk);
    wait_ring_idle();
    @(negedge clk);
    rst_n = 1'b1;
    repeat (RESET_WAIT) @(posedge ring_clk);
    answer_pending = 1'b0;
    queue_checked(NO_OPERATION, 8'h00, '0, RING_GAP, 1'b1, 1'b0, 1'b0, '0);
    read_checked(CONTROL, 32'd15);
    end_step(errors_before);
  endtask

  // Main sequence
  initial begin
    int unsigned words;
    if (!$value$plusargs("case=%s", case_name))
      case_name = "workload";
    void'($value$plusargs("cases=%s", case_root));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", clk_period));
    if (clk_period <= 0.0)
      clk_period = 7.2727;
    $display("[bench] case %s seed %0d, clk period %0.4f ns, ring_clk period %0.1f ns",
             case_name, seed, clk_period, ring_period);

    load_case();
    segment_limit = (reset_starts.size() > 0) ? reset_starts[0] : n_out;
    check_latency = seed == 0 && case_name != "ring_stall";
    hold_for_ring = case_name == "ring_stall";
    hold_output = check_latency;
    if (hold_output)
      $display("[bench] out_ready held low until %0d cycles before the first sample of each segment is due", OUTPUT_LEAD);
    reset_checks = case_name == "reset_sample" || case_name == "reset_ring";
    if (seed != 0)
      set_stall_profile();

    // Pulse both resets before the real one, so that every register's
    // asynchronous reset sees a falling edge in a two-state simulator
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    clocks_on = 1'b1;
    repeat (4) @(posedge ring_clk);
    @(negedge clk);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;

    // Hold both resets, then release them one after the other
    repeat (6) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_reset_seen = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    release_edge = edge_count + 1;
    $display("[bench] resets released at cycle %0d", release_edge);

    foreach (initial_events[i])
      start_event(initial_events[i]);
    waiting_first_word = initial_events.size() == 0;

    fork
      ring_loop();
    join_none
    sample_loop();
    if (reset_checks && !finishing)
      run_reset_checks();

    // Final checks
    if (hold_for_ring && holds_done == 0)
      fail("no plan read was in flight during traffic");
    if (counts[3] != NONE) begin
      $display("FIGURE switch_sample_index %0d", switch_index);
      if (!switch_found)
        fail($sformatf("no flagged frame took the switch expected at sample %0d", counts[3]));
      else if (switch_index != counts[3])
        fail($sformatf("switch observed at sample %0d, counts.hex says %0d", switch_index, counts[3]));
    end else if (case_name == "stalls") begin
      fail("the stalls case has no dwell switch");
    end
    if (case_name == "workload" && compared != last_delivery - first_delivery + 1)
      fail($sformatf("%0d samples over %0d cycles, not one a cycle", compared, last_delivery - first_delivery + 1));
    if (check_latency && frames_checked == 0)
      fail("no frame latency was measured");
    finish_run();
  end

  // Global time limit
  initial begin
    longint unsigned limit;
    wait (clocks_on);
    #1;
    limit = 64 * (longint'(n_in) + longint'(n_out)) + 400 * longint'(events.size()) + 100000;
    while (edge_count < limit)
      @(posedge clk);
    fatal($sformatf("time limit of %0d cycles reached", limit));
  end

endmodule
