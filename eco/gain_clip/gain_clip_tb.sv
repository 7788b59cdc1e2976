// Gain-stage clip counter testbench

`timescale 1ns/1ps

module gain_clip_tb;

  localparam int TAPS = 4;
  localparam real PERIOD = 6.4;
  localparam int ERROR_LIMIT = 6;
  localparam int RESPONSE_LIMIT = 6;
  localparam int unsigned STOP = 32'hFFFF;
  localparam logic [3:0] REGISTER_WRITE = 4'h1;
  localparam logic [3:0] REGISTER_READ = 4'h2;
  localparam logic [7:0] REALIGN = 8'h18;
  localparam logic [7:0] SATURATED = 8'h19;
  localparam int STAGES = 6;
  localparam int OUTPUT_STAGE = STAGES - 1;
  localparam int LAST_STAGE = STAGES - 2;

  // Plan pages by use
  localparam int HOT_DWELL = 0;
  localparam int HOT_SCRAMBLED_DWELL = 1;
  localparam int FIRST_MIXED_DWELL = 2;
  localparam int LAST_MIXED_DWELL = 9;
  localparam int MUTED_DWELL = 10;
  localparam int BAD_DWELL = 11;

  // Sample styles of a frame
  localparam int MIXED = 0;
  localparam int EXTREME = 1;
  localparam int SMALL = 2;
  localparam int PATTERN = 3;

  typedef struct packed {
    logic [3:0] dwell;
    logic       mute;
    logic [3:0] previous;
    logic       previous_mute;
    logic [2:0] step;
  } frame_t;

  typedef struct packed {
    logic        valid;
    logic        empty;
    logic        start;
    logic        silenced_clip;
    logic [11:0] i;
    logic [11:0] q;
    logic        clip_i;
    logic        clip_q;
    logic        positive_i;
    logic        positive_q;
  } bin_t;

  // Gain stage
  logic               clk = 1'b0;
  logic               rst_n = 1'b1;
  logic               advance_next = 1'b0;
  logic [5:0]         write_position;
  logic [1:0]         write_slot;
  logic               write_synced;
  logic               start_ready;
  frame_t             write_frame;
  frame_t             read_frame;
  logic               read_empty;
  logic               plan_read_request;
  logic [7:0]         plan_read_address;
  logic [55:0]        entries;
  logic               uncorrectable;
  logic               sample_read_enable;
  logic [7:0]         sample_read_address;
  logic [23:0]        sample;
  logic signed [11:0] gain_i;
  logic signed [11:0] gain_q;
  logic               gain_start;
  logic               gain_empty;
  logic               gain_transmit;
  logic               gain_saturated;

  sfb_gain dut_gain (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (1'b0),
    .advance_next        (advance_next),
    .write_position      (write_position),
    .write_slot          (write_slot),
    .write_synced        (write_synced),
    .start_ready         (start_ready),
    .write_dwell         (write_frame.dwell),
    .write_mute          (write_frame.mute),
    .write_previous      (write_frame.previous),
    .write_previous_mute (write_frame.previous_mute),
    .write_step          (write_frame.step),
    .read_dwell          (read_frame.dwell),
    .read_mute           (read_frame.mute),
    .read_previous       (read_frame.previous),
    .read_previous_mute  (read_frame.previous_mute),
    .read_step           (read_frame.step),
    .read_empty          (read_empty),
    .plan_read_request   (plan_read_request),
    .plan_read_address   (plan_read_address),
    .entries             (entries),
    .uncorrectable       (uncorrectable),
    .sample_read_enable  (sample_read_enable),
    .sample_read_address (sample_read_address),
    .sample              (sample),
    .gain_i              (gain_i),
    .gain_q              (gain_q),
    .gain_start          (gain_start),
    .gain_empty          (gain_empty),
    .gain_transmit       (gain_transmit),
    .gain_saturated      (gain_saturated)
  );

  // Register file, wired as in the top
  logic         request_valid = 1'b0;
  logic [3:0]   request_command = '0;
  logic [7:0]   request_address = '0;
  logic [63:0]  request_data = '0;
  logic         response_valid;
  logic         response_refused;
  logic [63:0]  response_data;
  logic [3:0]   last_dwell;
  logic [TAPS:0] parity_inject;
  logic         plan_request;
  logic [3:0]   plan_command;
  logic [7:0]   plan_address;
  logic [63:0]  plan_word;

  sfb_registers #(
    .TAPS (TAPS)
  ) dut_registers (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .request_valid          (request_valid),
    .request_command        (request_command),
    .request_address        (request_address),
    .request_data           (request_data),
    .response_valid         (response_valid),
    .response_refused       (response_refused),
    .response_data          (response_data),
    .status_dwell           (4'h0),
    .status_ramp_step       (3'h0),
    .status_armed           (1'b0),
    .status_synced          (1'b1),
    .ready_bits             (16'hFFFF),
    .event_corrected        (1'b0),
    .event_uncorrectable    (1'b0),
    .event_misplaced_marker (1'b0),
    .event_missing_marker   (1'b0),
    .event_realign          (1'b0),
    .event_strobe_merged    (1'b0),
    .event_unready_switch   (1'b0),
    .event_refused_write    (1'b0),
    .event_saturated        (gain_saturated),
    .last_dwell             (last_dwell),
    .parity_error           ('0),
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

  // Error reporting, limited in each step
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

  // Advance replica
  logic advance;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      advance <= 1'b0;
    end else begin
      advance <= advance_next;
    end
  end

  // Plan table, read in an advance cycle and decoded in the cycle after it. Nothing here is reset, so that
  // the words read before a sample reset stay on the entries as the macro and capture register keep them.
  logic [55:0] plan_words [256];
  logic        plan_bad [256];
  logic [55:0] plan_read_data;
  logic        plan_read_bad;
  logic        plan_issued;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      plan_issued <= 1'b0;
    end else begin
      plan_issued <= advance & plan_read_request;
    end
  end

  always @(posedge clk) begin
    if (advance && plan_read_request) begin
      plan_read_data <= plan_words[plan_read_address];
      plan_read_bad <= plan_bad[plan_read_address];
    end
    if (plan_issued) begin
      entries <= plan_read_data;
      uncorrectable <= plan_read_bad;
    end
  end

  // Frame buffer, read in an advance cycle and captured at the next advance edge, never reset
  logic [23:0] buffer_words [256];
  logic [23:0] buffer_read_data;

  always @(posedge clk) begin
    if (advance && sample_read_enable)
      buffer_read_data <= buffer_words[sample_read_address];
    if (advance)
      sample <= buffer_read_data;
  end

  // Reference arithmetic
  function automatic int signed12(input logic [11:0] bits);
    return int'($signed(bits));
  endfunction

  function automatic int round_gain(input int value, input int weight);
    int product;
    product = value * weight;
    if (product >= 0)
      return (product + 256) / 512;
    return -((-product + 256) / 512);
  endfunction

  function automatic bit clips(input int value);
    return value > 2047 || value < -2048;
  endfunction

  function automatic logic [11:0] saturate(input int value);
    if (value > 2047)
      return 12'h7FF;
    if (value < -2048)
      return 12'h800;
    return 12'(value);
  endfunction

  function automatic bit ramping(input logic [2:0] step);
    return step == 3'd1 || step == 3'd2 || step == 3'd3;
  endfunction

  function automatic logic [2:0] step_after(input logic [2:0] step);
    return (step == 3'd0 || step == 3'd4) ? 3'd0 : step + 3'd1;
  endfunction

  function automatic logic [13:0] plan_entry(input int dwell, input int bin);
    return plan_words[16 * dwell + bin / 4][14 * (bin % 4) +: 14];
  endfunction

  // Weight of one bin in a frame, as the plan gives it, and its source subchannel
  function automatic int bin_weight(input frame_t frame, input int bin, input bit ignore_mute, output int source);
    logic [13:0] new_entry;
    logic [13:0] old_entry;
    int          share;
    int          old_gain;
    new_entry = plan_entry(frame.dwell, bin);
    source = new_entry[13:8];
    if (!ignore_mute && (frame.mute || plan_bad[16 * frame.dwell + bin / 4]))
      return 0;
    share = frame.step == 3'd0 ? 4 : int'(frame.step);
    old_gain = 0;
    if (ramping(frame.step) && !frame.previous_mute) begin
      old_entry = plan_entry(frame.previous, bin);
      if (!plan_bad[16 * frame.previous + bin / 4] && old_entry[13:8] == new_entry[13:8])
        old_gain = old_entry[7:0];
    end
    return old_gain * (4 - share) + int'(new_entry[7:0]) * share;
  endfunction

  // Plan contents, written once before the first reset
  int target_bin [16][64];

  function automatic int mixed_gain();
    int choice;
    choice = $urandom_range(0, 99);
    if (choice < 30)
      return $urandom_range(129, 255);
    if (choice < 55)
      return $urandom_range(0, 255);
    if (choice < 65)
      return 128;
    if (choice < 75)
      return 0;
    return $urandom_range(110, 150);
  endfunction

  task automatic setup_plan();
    int source;
    int gain;
    for (int dwell = 0; dwell < 16; dwell++) begin
      for (int word = 0; word < 16; word++) begin
        plan_words[16 * dwell + word] = '0;
        plan_bad[16 * dwell + word] = dwell == BAD_DWELL;
      end
      for (int bin = 0; bin < 64; bin++) begin
        if (dwell == HOT_DWELL || dwell == MUTED_DWELL || dwell == BAD_DWELL) begin
          source = bin;
          gain = $urandom_range(230, 255);
        end else if (dwell == HOT_SCRAMBLED_DWELL) begin
          source = $urandom_range(0, 63);
          gain = $urandom_range(230, 255);
        end else begin
          source = $urandom_range(0, 1) ? bin : $urandom_range(0, 63);
          gain = mixed_gain();
        end
        plan_words[16 * dwell + bin / 4][14 * (bin % 4) +: 14] = {6'(source), 8'(gain)};
      end
    end

    // Mark a few words uncorrectable outside the hot page
    plan_bad[16 * HOT_SCRAMBLED_DWELL + 5] = 1'b1;
    plan_bad[16 * 3 + 7] = 1'b1;
    plan_bad[16 * 6 + 12] = 1'b1;
    plan_bad[16 * 8 + 0] = 1'b1;

    // Find one bin of each source for the rounding edges
    for (int dwell = 0; dwell < 16; dwell++) begin
      for (int subchannel = 0; subchannel < 64; subchannel++)
        target_bin[dwell][subchannel] = -1;
      for (int bin = 63; bin >= 0; bin--)
        target_bin[dwell][plan_entry(dwell, bin) >> 8] = bin;
    end
  endtask

  // Sample components
  function automatic int extreme_value();
    int choice;
    choice = $urandom_range(0, 9);
    if (choice == 0)
      return 2047;
    if (choice == 1)
      return -2048;
    if (choice < 6)
      return $urandom_range(1600, 2047);
    return -int'($urandom_range(1600, 2048));
  endfunction

  function automatic int small_value();
    return int'($urandom_range(0, 300)) - 150;
  endfunction

  function automatic int uniform_value();
    return int'($urandom_range(0, 4095)) - 2048;
  endfunction

  // Pick a value that rounds to one side of a clipping edge at this weight
  int edge_targets [4] = '{2047, 2048, -2048, -2049};

  function automatic int edge_value(input int weight);
    int target;
    int centre;
    target = edge_targets[$urandom_range(0, 3)];
    if (weight == 0)
      return uniform_value();
    centre = target * 512 / weight;
    for (int offset = -3; offset <= 3; offset++)
      if (centre + offset >= -2048 && centre + offset <= 2047 && round_gain(centre + offset, weight) == target)
        return centre + offset;
    return extreme_value();
  endfunction

  function automatic int mixed_value(input int weight);
    int choice;
    choice = $urandom_range(0, 99);
    if (choice < 30)
      return extreme_value();
    if (choice < 55)
      return small_value();
    if (choice < 75)
      return uniform_value();
    return edge_value(weight);
  endfunction

  // Fill one slot with the samples of the frame about to be written
  int sample_style = MIXED;

  task automatic fill_slot(input logic [1:0] slot, input frame_t frame);
    int bin;
    int weight;
    int source;
    int value_i;
    int value_q;
    int sign;
    for (int subchannel = 0; subchannel < 64; subchannel++) begin
      bin = target_bin[frame.dwell][subchannel];
      weight = bin < 0 ? 0 : bin_weight(frame, bin, 1'b1, source);
      sign = (subchannel / 4) % 2 ? -1 : 1;
      case (sample_style)
        EXTREME: begin
          value_i = extreme_value();
          value_q = extreme_value();
        end
        SMALL: begin
          value_i = small_value();
          value_q = small_value();
        end
        PATTERN: begin
          value_i = subchannel % 4 == 0 || subchannel % 4 == 2 ? (sign > 0 ? 2047 : -2048) : small_value();
          value_q = subchannel % 4 == 1 || subchannel % 4 == 2 ? sign * int'($urandom_range(1700, 2047)) :
                                                                 small_value();
        end
        default: begin
          value_i = mixed_value(weight);
          value_q = mixed_value(weight);
        end
      endcase
      buffer_words[{slot, 6'(subchannel)}] <= {12'(value_i), 12'(value_q)};
    end
  endtask

  // Frame choices at each frame start
  int unsigned marker_delay = 0;
  logic        first_mute = 1'b0;
  int          switch_rate = 0;
  int          mute_rate = 0;
  int          dwell_low = FIRST_MIXED_DWELL;
  int          dwell_high = LAST_MIXED_DWELL;
  int          forced_dwell = -1;
  logic        forced_mute = 1'b0;
  int unsigned frames = 0;
  int unsigned switches = 0;

  function automatic frame_t next_frame();
    frame_t frame;
    int     dwell;
    frame = write_frame;
    if (!write_synced) begin
      frame.step = step_after(frame.step);
      frame.mute = first_mute;
      return frame;
    end
    if (write_frame.step == 3'd0 || write_frame.step == 3'd4) begin
      if (forced_dwell >= 0) begin
        frame.previous = write_frame.dwell;
        frame.previous_mute = write_frame.mute;
        frame.dwell = 4'(forced_dwell);
        frame.mute = forced_mute;
        frame.step = 3'd1;
        return frame;
      end
      if (int'($urandom_range(0, 99)) < switch_rate) begin
        dwell = $urandom_range(dwell_low, dwell_high);
        if (dwell == int'(write_frame.dwell))
          dwell = dwell == dwell_high ? dwell_low : dwell + 1;
        frame.previous = write_frame.dwell;
        frame.previous_mute = write_frame.mute;
        frame.dwell = 4'(dwell);
        frame.mute = int'($urandom_range(0, 99)) < mute_rate;
        frame.step = 3'd1;
        return frame;
      end
    end
    frame.step = step_after(frame.step);
    return frame;
  endfunction

  // Front end: frame counter, slot, sync and frame records, moved by the advance replica. Words before the
  // first marker after a reset still move the counter, so position 63 can come round out of sync, and the
  // stage then loads a bin that is neither valid nor empty from whatever the entries and samples still hold.
  logic [8:0] words_to_marker;

  assign start_ready = write_synced ? write_position == 6'd63 : words_to_marker == 9'd0;

  // Reference pipeline of the a to e stages and the output register
  bin_t        stages [STAGES];
  logic        expect_saturated = 1'b0;
  logic        edge_advanced = 1'b0;
  int unsigned expected_count = 0;
  logic        expected_bit = 1'b0;
  logic        clearing = 1'b0;

  // Case coverage
  int unsigned delivered = 0;
  int unsigned one_side [2][2];
  int unsigned both_clipped = 0;
  int unsigned edge_hits [2][4];
  int unsigned held_clips = 0;
  int unsigned stalled_edges = 0;
  int unsigned silenced_clips = 0;
  int unsigned empty_bins = 0;
  int unsigned unsynced_own = 0;
  int unsigned reference_events = 0;

  task automatic count_edges(input int component, input int value);
    for (int index = 0; index < 4; index++)
      if (value == edge_targets[index])
        edge_hits[component][index]++;
  endtask

  // Work out the bin that the a stage loads at this advance edge
  task automatic load_bin(output bin_t loaded);
    logic        first;
    logic        own;
    frame_t      frame;
    int          bin;
    logic [1:0]  slot;
    int          weight;
    int          full_weight;
    int          source;
    logic [23:0] word;
    int          value_i;
    int          value_q;

    first = start_ready && !write_synced;
    own = write_position == 6'd63;
    loaded = '0;
    loaded.valid = write_synced || first;
    loaded.empty = first || (!own && read_empty);
    loaded.start = first || own;
    if (!loaded.valid && own)
      unsynced_own++;
    if (!loaded.valid || loaded.empty)
      return;

    bin = own ? 0 : int'(write_position) + 1;
    frame = own ? write_frame : read_frame;
    slot = own ? write_slot : write_slot - 2'd1;
    weight = bin_weight(frame, bin, 1'b0, source);
    full_weight = bin_weight(frame, bin, 1'b1, source);
    word = buffer_words[{slot, 6'(source)}];
    value_i = round_gain(signed12(word[23:12]), weight);
    value_q = round_gain(signed12(word[11:0]), weight);
    loaded.i = saturate(value_i);
    loaded.q = saturate(value_q);
    loaded.clip_i = clips(value_i);
    loaded.clip_q = clips(value_q);
    loaded.positive_i = value_i > 0;
    loaded.positive_q = value_q > 0;
    loaded.silenced_clip = weight == 0 && (clips(round_gain(signed12(word[23:12]), full_weight)) ||
                                           clips(round_gain(signed12(word[11:0]), full_weight)));
    count_edges(0, value_i);
    count_edges(1, value_q);
  endtask

  // Tally a bin as it enters the output register
  task automatic count_delivery(input bin_t bin);
    if (!bin.valid)
      return;
    if (bin.empty) begin
      empty_bins++;
      return;
    end
    delivered++;
    if (bin.silenced_clip)
      silenced_clips++;
    if (bin.clip_i && bin.clip_q)
      both_clipped++;
    if (bin.clip_i != bin.clip_q)
      one_side[bin.clip_q][bin.clip_q ? bin.positive_q : bin.positive_i]++;
  endtask

  task automatic start_frame();
    frame_t     frame;
    logic [1:0] slot;
    frame = next_frame();
    slot = write_synced ? write_slot + 2'd1 : 2'd0;
    if (write_synced && frame.step == 3'd1)
      switches++;
    fill_slot(slot, frame);
    read_frame <= write_frame;
    read_empty <= ~write_synced;
    write_frame <= frame;
    write_slot <= slot;
    write_synced <= 1'b1;
    write_position <= 6'd0;
    frames++;
  endtask

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_position <= 6'd0;
      write_slot <= 2'd0;
      write_synced <= 1'b0;
      write_frame <= '0;
      read_frame <= '0;
      read_empty <= 1'b1;
      words_to_marker <= 9'(marker_delay);
      for (int stage = 0; stage < STAGES; stage++) begin
        stages[stage] = '0;
        stages[stage].empty = 1'b1;
      end
      expect_saturated = 1'b0;
      edge_advanced = 1'b0;
      expected_count = 0;
      expected_bit = 1'b0;
      clearing = 1'b0;
    end else begin
      // Count into the reference register, then take this cycle's event and any clearing write. The register
      // file registers the event again, so an event reaches the count at the second edge after it, as does a
      // clearing write after its request.
      if (clearing)
        expected_count = expected_bit;
      else if (expected_count + expected_bit > STOP)
        expected_count = STOP;
      else
        expected_count = expected_count + expected_bit;
      expected_bit = expect_saturated;
      clearing = request_valid && request_command == REGISTER_WRITE && request_address == SATURATED;

      // Move the stages and the front end
      edge_advanced = advance;
      expect_saturated = 1'b0;
      if (advance) begin
        if (stages[LAST_STAGE].valid && !stages[LAST_STAGE].empty &&
            (stages[LAST_STAGE].clip_i || stages[LAST_STAGE].clip_q)) begin
          expect_saturated = 1'b1;
          reference_events++;
        end
        count_delivery(stages[LAST_STAGE]);
        for (int stage = OUTPUT_STAGE; stage > 0; stage--)
          stages[stage] = stages[stage - 1];
        load_bin(stages[0]);
        if (start_ready) begin
          start_frame();
        end else begin
          write_position <= write_position + 6'd1;
          if (!write_synced)
            words_to_marker <= words_to_marker - 9'd1;
        end
      end else begin
        stalled_edges++;
        if (stages[LAST_STAGE].valid && !stages[LAST_STAGE].empty &&
            (stages[LAST_STAGE].clip_i || stages[LAST_STAGE].clip_q))
          held_clips++;
      end
    end
  end

  // Compare the outputs after every edge
  logic checking = 1'b0;
  bin_t shown;

  always @(negedge clk) begin
    if (checking) begin
      shown = stages[OUTPUT_STAGE];
      if (gain_saturated !== expect_saturated) begin
        if (!rst_n)
          fail($sformatf("gain_saturated %b in reset", gain_saturated));
        else if (!edge_advanced)
          fail($sformatf("gain_saturated %b after a stalled edge", gain_saturated));
        else if (!shown.valid)
          fail($sformatf("gain_saturated %b for a bin without the valid flag", gain_saturated));
        else if (shown.empty)
          fail($sformatf("gain_saturated %b for a bin of an empty frame", gain_saturated));
        else
          fail($sformatf("gain_saturated %b for a bin with I %0d (clip %b), Q %0d (clip %b)", gain_saturated,
                         $signed(shown.i), shown.clip_i, $signed(shown.q), shown.clip_q));
      end
      if (gain_transmit !== (shown.valid & ~shown.empty))
        fail($sformatf("gain_transmit %b, expected %b", gain_transmit, shown.valid & ~shown.empty));
      if (gain_empty !== (shown.valid & shown.empty))
        fail($sformatf("gain_empty %b, expected %b", gain_empty, shown.valid & shown.empty));
      if (gain_start !== (shown.valid & shown.start))
        fail($sformatf("gain_start %b, expected %b", gain_start, shown.valid & shown.start));
      if (shown.valid && (gain_i !== shown.i || gain_q !== shown.q))
        fail($sformatf("gain I %0d Q %0d, expected I %0d Q %0d", gain_i, gain_q, $signed(shown.i),
                       $signed(shown.q)));
    end
  end

  // Stalls in runs of random length, or single advance pulses at a chosen cycle
  int unsigned stall_rate = 0;
  int unsigned stall_longest = 12;
  int unsigned stall_left = 0;
  logic        manual = 1'b0;
  int unsigned pulse_cycle = 0;

  task automatic drive_advance();
    if (manual) begin
      advance_next = cycle == pulse_cycle;
      return;
    end
    if (stall_left == 0 && $urandom_range(0, 999) < stall_rate)
      stall_left = $urandom_range(1, stall_longest);
    if (stall_left > 0) begin
      advance_next = 1'b0;
      stall_left--;
    end else begin
      advance_next = 1'b1;
    end
  endtask

  task automatic tick();
    @(negedge clk);
    cycle++;
    drive_advance();
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) tick();
  endtask

  // One register request as the crossing issues it
  task automatic access(input logic [3:0] command, input logic [7:0] address, input logic [31:0] value,
                        output logic refused, output logic [31:0] result, output int unsigned reference);
    int waited;
    tick();
    request_valid = 1'b1;
    request_command = command;
    request_address = address;
    request_data = {$urandom, value};

    // Scramble the fields after capture
    tick();
    request_valid = 1'b0;
    request_command = 4'($urandom);
    request_address = 8'($urandom);
    request_data = {$urandom, $urandom};
    reference = expected_count;

    waited = 0;
    while (response_valid !== 1'b1 && waited < RESPONSE_LIMIT) begin
      tick();
      waited++;
    end
    refused = response_refused;
    result = response_data[31:0];
    if (response_valid !== 1'b1)
      fail($sformatf("no response to command %0d at 0x%h", command, address));
    else if (refused !== 1'b0)
      fail($sformatf("command %0d at 0x%h refused", command, address));
    tick();
  endtask

  // Read SATURATED and compare it with the reference count
  task automatic read_saturated(input string label, output int unsigned value);
    logic        refused;
    logic [31:0] result;
    int unsigned reference;
    access(REGISTER_READ, SATURATED, '0, refused, result, reference);
    value = result;
    if (result !== reference)
      fail($sformatf("%s: SATURATED reads %0d (%h), reference %0d", label, result, result, reference));
  endtask

  // Read SATURATED where its value is known in advance
  task automatic read_literal(input int unsigned literal, input string label);
    logic        refused;
    logic [31:0] result;
    int unsigned reference;
    access(REGISTER_READ, SATURATED, '0, refused, result, reference);
    if (reference != literal)
      fail($sformatf("%s: reference count %0d, should be %0d", label, reference, literal));
    if (result !== literal)
      fail($sformatf("%s: SATURATED reads %0d (%h), expected %0d", label, result, result, literal));
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] value);
    logic        refused;
    logic [31:0] result;
    int unsigned reference;
    access(REGISTER_WRITE, address, value, refused, result, reference);
  endtask

  // Stop the stream and let the last events reach the counter
  task automatic hold_stream();
    manual = 1'b1;
    pulse_cycle = 0;
    idle(6);
  endtask

  task automatic release_stream();
    manual = 1'b0;
  endtask

  // Check that the bin waiting in the e stage will clip, so that one advance pulse makes one event
  task automatic expect_primed(input string label);
    if (!stages[LAST_STAGE].valid || stages[LAST_STAGE].empty ||
        !(stages[LAST_STAGE].clip_i || stages[LAST_STAGE].clip_q))
      fail($sformatf("%s: the e stage holds no clipping bin", label));
  endtask

  // One advance pulse, gap cycles before a clearing write
  task automatic clear_near_pulse(input int gap, input int unsigned literal, input string label);
    hold_stream();
    write_register(SATURATED, $urandom);
    idle(3);
    read_literal(0, {label, ", cleared"});
    hold_stream();
    expect_primed(label);
    pulse_cycle = cycle + 2;
    idle(pulse_cycle + gap - 1 - cycle);
    write_register(SATURATED, gap % 2 ? 32'd0 : 32'hFFFF_FFFF);
    idle(3);
    read_literal(literal, label);
  endtask

  // Reset the sample domain, asynchronously within a cycle, and release it just after an edge
  task automatic sample_reset(input int cycles);
    tick();
    #(0.1 * $urandom_range(2, 28));
    rst_n = 1'b0;
    idle(cycles);
    @(posedge clk);
    #0.5;
    rst_n = 1'b1;
  endtask

  // Steps
  int unsigned errors_before;

  task automatic start_step(input string title);
    errors_before = error_count;
    step_errors = 0;
    $display("[gain_clip_tb] cycle %0d: %s", cycle, title);
  endtask

  task automatic end_step();
    if (error_count != errors_before)
      $display("[gain_clip_tb]   %0d errors", error_count - errors_before);
  endtask

  // Register traffic alongside the stream
  task automatic register_traffic(input int operations);
    int unsigned value;
    int          choice;
    int unsigned reads = 0;
    int unsigned clears = 0;
    int unsigned others = 0;
    for (int operation = 0; operation < operations; operation++) begin
      idle($urandom_range(0, 40));
      choice = $urandom_range(0, 99);
      if (choice < 65) begin
        read_saturated("traffic", value);
        reads++;
      end else if (choice < 90) begin
        write_register(SATURATED, $urandom_range(0, 3) == 0 ? 32'd0 : $urandom);
        clears++;
      end else begin
        write_register(REALIGN, $urandom);
        others++;
      end
    end
    $display("[gain_clip_tb]   %0d reads, %0d clears, %0d writes to REALIGN, %0d bins delivered, %0d events",
             reads, clears, others, delivered, reference_events);
  endtask

  // Main sequence
  initial begin
    int unsigned value;
    int unsigned earlier;
    int unsigned delta;
    int unsigned stepped [2];
    int unsigned resets;
    int unsigned empty_before;

    $display("[gain_clip_tb] sfb_gain into sfb_registers, SATURATED at 0x%h", SATURATED);
    setup_plan();

    // Drive a falling reset edge, which a two-state run needs to see
    idle(2);
    rst_n = 1'b0;
    idle(4);
    @(posedge clk);
    #0.5;
    rst_n = 1'b1;
    checking = 1'b1;

    start_step("power-up reset, read in the first cycle after it");
    read_literal(0, "first cycle after reset");
    idle(20);
    read_literal(0, "before any frame");
    end_step();

    start_step("one bin at a time: I only, Q only, both and neither");
    sample_style = PATTERN;
    idle(200);
    hold_stream();
    write_register(SATURATED, $urandom);
    idle(3);
    read_literal(0, "cleared");
    stepped = '{0, 0};
    for (int step = 0; step < 24; step++) begin
      hold_stream();
      read_saturated("before the step", earlier);
      pulse_cycle = cycle + 1;
      idle(6);
      read_saturated("after the step", value);
      delta = value - earlier;
      if (delta != int'(stages[OUTPUT_STAGE].clip_i || stages[OUTPUT_STAGE].clip_q))
        fail($sformatf("bin with clip I %b Q %b added %0d", stages[OUTPUT_STAGE].clip_i,
                       stages[OUTPUT_STAGE].clip_q, delta));
      if (delta < 2)
        stepped[delta]++;
    end
    $display("[gain_clip_tb]   24 single steps, %0d counted, %0d not", stepped[1], stepped[0]);
    if (stepped[0] < 4 || stepped[1] < 12)
      fail("single steps missed the pattern");
    end_step();

    start_step("clear next to an event");
    sample_style = EXTREME;
    release_stream();
    idle(150);
    clear_near_pulse(3, 0, "event counted the cycle before the clear");
    clear_near_pulse(2, 1, "event in the clearing cycle");
    clear_near_pulse(1, 1, "event counted the cycle after the clear");
    clear_near_pulse(0, 1, "event two cycles after the clear");
    hold_stream();
    read_saturated("before other writes", earlier);
    pulse_cycle = cycle + 1;
    idle(2);
    write_register(REALIGN, $urandom);
    read_literal(earlier + 1, "write to REALIGN");
    read_literal(earlier + 1, "read again");
    end_step();

    start_step("stalls hold clipping bins");
    release_stream();
    stall_rate = 150;
    stall_longest = 40;
    register_traffic(40);
    hold_stream();
    expect_primed("long stall");
    read_saturated("stall start", earlier);
    idle(300);
    read_literal(earlier, "after 300 stalled cycles");
    end_step();

    start_step("random plans, ramps, mutes and stalls");
    sample_style = MIXED;
    switch_rate = 35;
    mute_rate = 12;
    dwell_low = HOT_SCRAMBLED_DWELL;
    dwell_high = LAST_MIXED_DWELL;
    stall_rate = 60;
    stall_longest = 16;
    release_stream();
    register_traffic(500);
    $display("[gain_clip_tb]   %0d frames, %0d switches", frames, switches);
    end_step();

    start_step("muted dwell and uncorrectable words");
    stall_rate = 20;
    stall_longest = 8;
    for (int round = 0; round < 2; round++) begin
      sample_style = EXTREME;
      switch_rate = 0;
      forced_dwell = round == 0 ? MUTED_DWELL : BAD_DWELL;
      forced_mute = round == 0;
      release_stream();
      idle(700);
      forced_dwell = -1;
      hold_stream();
      read_saturated("muted frames reach the output", earlier);
      release_stream();
      idle(260);
      hold_stream();
      read_literal(earlier, round == 0 ? "four muted frames later" : "four uncorrectable frames later");
      forced_dwell = HOT_DWELL;
      forced_mute = 1'b0;
      release_stream();
      idle(400);
      forced_dwell = -1;
    end
    end_step();

    start_step("sample reset in mid-traffic while every bin clips");
    sample_style = EXTREME;
    switch_rate = 0;
    stall_rate = 40;
    stall_longest = 10;
    resets = 0;
    for (int round = 0; round < 12; round++) begin
      marker_delay = round % 3 == 0 ? $urandom_range(0, 8) : $urandom_range(64, 200);
      first_mute = round % 4 == 2;
      release_stream();
      idle($urandom_range(300, 900));
      empty_before = empty_bins;
      sample_reset($urandom_range(32, 40));
      resets++;
      read_literal(0, "first cycle after the sample reset");
      idle(12);
      read_literal(0, "stale contents");
      register_traffic(8);
      idle(300);
      if (empty_bins == empty_before)
        fail("no empty frame after the reset");
    end
    $display("[gain_clip_tb]   %0d resets, %0d unsynced bins at position 63", resets, unsynced_own);
    end_step();

    start_step("stop at 0xFFFF");
    sample_style = EXTREME;
    first_mute = 1'b0;
    marker_delay = 0;
    stall_rate = 0;
    release_stream();
    sample_reset(32);
    while (expected_count < STOP - 3000) begin
      idle(2500);
      $display("[gain_clip_tb]   cycle %0d: reference count %0d", cycle, expected_count);
    end
    read_saturated("below the stop", value);
    if (value >= STOP)
      fail($sformatf("below the stop: SATURATED reads %0d", value));
    stall_rate = 60;
    idle(4000);
    read_literal(STOP, "at the stop");
    idle(2000);
    read_literal(STOP, "past the stop");
    clear_near_pulse(2, 1, "clear at the stop with an event in the clearing cycle");
    release_stream();
    idle(100);
    read_saturated("counting again", value);
    end_step();

    release_stream();
    stall_rate = 0;
    idle(10);
    checking = 1'b0;

    // Fail a run that missed a case, whatever came before
    step_errors = 0;
    $display("[gain_clip_tb] %0d bins delivered, %0d stalled edges, %0d of them holding a clipping bin", delivered,
             stalled_edges, held_clips);
    $display("[gain_clip_tb] clipped: I only %0d positive %0d negative, Q only %0d positive %0d negative, both %0d",
             one_side[0][1], one_side[0][0], one_side[1][1], one_side[1][0], both_clipped);
    for (int component = 0; component < 2; component++)
      $display("[gain_clip_tb] %s rounded to 2047: %0d, 2048: %0d, -2048: %0d, -2049: %0d",
               component == 0 ? "I" : "Q", edge_hits[component][0], edge_hits[component][1],
               edge_hits[component][2], edge_hits[component][3]);
    $display("[gain_clip_tb] muted bins that would clip %0d, bins of empty frames %0d, unsynced bins at 63 %0d",
             silenced_clips, empty_bins, unsynced_own);
    if (one_side[0][1] == 0 || one_side[0][0] == 0 || one_side[1][1] == 0 || one_side[1][0] == 0 ||
        both_clipped == 0)
      fail("a clipping case was never delivered");
    for (int component = 0; component < 2; component++)
      for (int index = 0; index < 4; index++)
        if (edge_hits[component][index] == 0)
          fail($sformatf("rounded value %0d never reached", edge_targets[index]));
    if (held_clips == 0)
      fail("no stall held a clipping bin");
    if (silenced_clips == 0 || empty_bins == 0 || unsynced_own == 0)
      fail("muted bins, empty frames or unsynced bins were not driven");

    $display("[gain_clip_tb] %0d cycles", cycle);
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
    #(PERIOD * 300000);
    $display("BENCH FAIL time-out");
    $error("bench timed out");
    $finish;
  end

endmodule
