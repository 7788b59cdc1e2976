// Plan requests at a dwell switch over two plan banks

`timescale 1ns/1ps

module plan_switch_dwell32_tb;

  localparam real PERIOD = 6.4;
  localparam int DWELLS = 32;
  localparam int BANK_DWELLS = 16;
  localparam int WORDS = 16;
  localparam int FRAME = 64;
  localparam int ERROR_LIMIT = 12;
  localparam int RESPONSE_LIMIT = 8;
  localparam int NEAREST = -3;
  localparam int FARTHEST = 3;
  localparam int HOLD_CYCLES = 12;
  localparam int KINDS = 6;
  localparam logic [3:0] PLAN_WRITE = 4'h3;
  localparam logic [3:0] PLAN_READ = 4'h4;
  localparam logic [3:0] COMMIT = 4'h5;
  localparam logic [3:0] PLAN_WRITE_HIGH = 4'h6;
  localparam logic [3:0] PLAN_READ_HIGH = 4'h7;
  localparam logic [3:0] COMMIT_HIGH = 4'h8;

  typedef enum int {OTHER_WRITE, OWN_WRITE, OWN_COMMIT, BANK_WRITE, OWN_READ, OTHER_READ} kind_t;

  string kind_names [KINDS] = '{"write to another dwell", "write to the new dwell", "commit of the new dwell",
                                "write to another dwell in the same bank", "plan read of the new dwell",
                                "plan read of another dwell"};

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        in_valid = 1'b0;
  logic [31:0] in_data = '0;
  logic        dwell_strobe = 1'b0;
  logic [4:0]  last_dwell = 5'd31;
  logic        read_request = 1'b0;
  logic [8:0]  read_address = '0;
  logic        plan_request = 1'b0;
  logic [3:0]  plan_command = '0;
  logic [7:0]  plan_address = '0;
  logic [63:0] plan_word = '0;
  logic        output_hold = 1'b0;

  logic        in_ready;
  logic        in_open;
  logic        in_stock;
  logic        advance_next;
  logic        switch_allowed;
  logic        accept_start;
  logic        accept_first;
  logic        accept_take;
  logic        status_synced;
  logic        start_ready;
  logic        start_take;
  logic        write_enable;
  logic [1:0]  write_slot;
  logic [5:0]  write_subchannel;
  logic [23:0] write_data;
  logic [5:0]  write_position;
  logic        write_synced;
  logic        event_misplaced_marker;
  logic        event_missing_marker;
  logic        event_realign;
  logic [4:0]  write_dwell;
  logic        write_mute;
  logic [4:0]  write_previous;
  logic        write_previous_mute;
  logic [2:0]  write_step;
  logic [4:0]  read_dwell;
  logic        read_mute;
  logic [4:0]  read_previous;
  logic        read_previous_mute;
  logic [2:0]  read_step;
  logic        read_empty;
  logic [31:0] busy_dwells;
  logic [4:0]  status_dwell;
  logic [2:0]  status_ramp_step;
  logic        status_armed;
  logic        event_strobe_merged;
  logic        event_unready_switch;
  logic [55:0] entries;
  logic        uncorrectable;
  logic        event_corrected;
  logic        event_uncorrectable;
  logic        plan_done;
  logic        plan_refused;
  logic [63:0] plan_read_word;
  logic [31:0] ready_bits;
  logic [31:0] ready_next;
  logic        event_refused_write;

  // Front end as wired in gannet_sfb, where output_hold stands for a full output stream
  sfb_advance u_advance (
    .in_open      (in_open),
    .in_valid     (in_valid),
    .in_stock     (in_stock),
    .out_ready    (~output_hold),
    .out_space    (~output_hold),
    .advance_next (advance_next)
  );

  sfb_stream_in u_stream_in (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .scan_en                (1'b0),
    .advance_next           (advance_next),
    .in_valid               (in_valid),
    .in_ready               (in_ready),
    .in_data                (in_data),
    .in_open                (in_open),
    .in_stock               (in_stock),
    .switch_allowed         (switch_allowed),
    .accept_start           (accept_start),
    .accept_first           (accept_first),
    .accept_take            (accept_take),
    .status_synced          (status_synced),
    .start_ready            (start_ready),
    .start_take             (start_take),
    .write_enable           (write_enable),
    .write_slot             (write_slot),
    .write_subchannel       (write_subchannel),
    .write_data             (write_data),
    .write_position         (write_position),
    .write_synced           (write_synced),
    .event_misplaced_marker (event_misplaced_marker),
    .event_missing_marker   (event_missing_marker),
    .event_realign          (event_realign)
  );

  sfb_dwell_sequencer u_dwell (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (1'b0),
    .advance_next         (advance_next),
    .dwell_strobe         (dwell_strobe),
    .last_dwell           (last_dwell),
    .ready_next           (ready_next),
    .accept_start         (accept_start),
    .accept_first         (accept_first),
    .accept_take          (accept_take),
    .status_synced        (status_synced),
    .switch_allowed       (switch_allowed),
    .start_ready          (start_ready),
    .start_take           (start_take),
    .write_synced         (write_synced),
    .write_dwell          (write_dwell),
    .write_mute           (write_mute),
    .write_previous       (write_previous),
    .write_previous_mute  (write_previous_mute),
    .write_step           (write_step),
    .read_dwell           (read_dwell),
    .read_mute            (read_mute),
    .read_previous        (read_previous),
    .read_previous_mute   (read_previous_mute),
    .read_step            (read_step),
    .read_empty           (read_empty),
    .busy_dwells          (busy_dwells),
    .status_dwell         (status_dwell),
    .status_ramp_step     (status_ramp_step),
    .status_armed         (status_armed),
    .event_strobe_merged  (event_strobe_merged),
    .event_unready_switch (event_unready_switch)
  );

  // Plan table with both banks, their clock gates and the shared decoder
  sfb_plan_table u_plan_table (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (1'b0),
    .advance_next        (advance_next),
    .read_request        (read_request),
    .read_address        (read_address),
    .entries             (entries),
    .uncorrectable       (uncorrectable),
    .event_corrected     (event_corrected),
    .event_uncorrectable (event_uncorrectable),
    .plan_request        (plan_request),
    .plan_command        (plan_command),
    .plan_address        (plan_address),
    .plan_word           (plan_word),
    .plan_done           (plan_done),
    .plan_refused        (plan_refused),
    .plan_read_word      (plan_read_word),
    .busy_dwells         (busy_dwells),
    .ready_bits          (ready_bits),
    .ready_next          (ready_next),
    .event_refused_write (event_refused_write)
  );

  always #(PERIOD / 2.0) clk = ~clk;

  // Advance enable as registered, and the count of edges at which the pipeline advanced
  logic        advance_seen = 1'b0;
  int unsigned advance_edges = 0;

  // Error reporting
  int unsigned cycle = 0;
  int unsigned error_count = 0;

  task automatic fail(input string message);
    error_count++;
    if (error_count <= ERROR_LIMIT)
      $display("ERROR at cycle %0d: %s", cycle, message);
  endtask

  // Stream state. The word driven in this cycle is word_index, and a marker opens every frame. Frames start at
  // word phase, and from shift_word on at phase + 1, where the word before shift_word is sent twice.
  bit          streaming = 1'b0;
  bit          taking = 1'b0;
  int unsigned word_index = 0;
  int unsigned phase = 0;
  int unsigned shift_word = '1;
  int          flag_frame = -1;
  bit          random_reads = 1'b0;

  // Events seen at the unit's outputs, each with the edge that registered it
  int unsigned done_edge = 0;
  logic        done_refused = 1'b0;
  logic [63:0] done_word = '0;
  int unsigned done_count = 0;
  int unsigned switch_edge = 0;
  int unsigned switch_count = 0;
  int unsigned unready_edge = 0;
  int unsigned unready_count = 0;
  int unsigned refused_write_edge = 0;
  int unsigned refused_write_count = 0;
  int unsigned realign_count = 0;
  int unsigned record_count = 0;
  logic [4:0]  record_dwell = 5'd0;
  logic        record_mute = 1'b0;
  logic [2:0]  last_step = 3'd0;

  // Ring request timing. A staged request runs in the first cycle with no pipeline read in either bank, so
  // its plan_done follows the first such edge. Delays are counted by request bank and read bank.
  bit          ring_pending = 1'b0;
  int          ring_bank = 0;
  int unsigned expected_done_edge = 0;
  int unsigned delays [2][2];

  // Staged ring request, and the words that accepted plan writes stored in both banks
  logic [3:0]  staged_command = '0;
  logic [7:0]  staged_address = '0;
  logic [63:0] staged_word = '0;
  bit   [63:0] stored [DWELLS][WORDS];

  // Pipeline counter events expected for each edge, indexed by edge modulo 4. A pipeline read at edge n is
  // captured at n + 1 and counted at n + 2.
  bit          events_checked = 1'b0;
  bit   [1:0]  expected_events [4];
  int unsigned pipeline_reads = 0;
  int unsigned corrected_count = 0;
  int unsigned uncorrectable_count = 0;

  // Decode a stored word as the interface defines the code, giving {corrected, uncorrectable}
  function automatic bit [1:0] decode_events(input bit [63:0] word);
    bit [5:0] syndrome = '0;
    int       data_bit = 0;
    int       check_bit = 0;
    bit       value;
    for (int position = 1; position <= 62; position++) begin
      if ((position & (position - 1)) == 0) begin
        value = word[56 + check_bit];
        check_bit++;
      end else begin
        value = word[data_bit];
        data_bit++;
      end
      if (value)
        syndrome ^= 6'(position);
    end
    if (^word[62:0])
      return {syndrome != 6'd63, syndrome == 6'd63};
    return {1'b0, syndrome != 6'd0};
  endfunction

  function automatic bit is_read(input logic [3:0] command);
    return command == PLAN_READ || command == PLAN_READ_HIGH;
  endfunction

  function automatic bit is_high(input logic [3:0] command);
    return command == PLAN_WRITE_HIGH || command == PLAN_READ_HIGH || command == COMMIT_HIGH;
  endfunction

  // Status watch around a held switch. While holding, and until the frame start may have been reached, STATUS
  // must show the old dwell.
  typedef enum int {WATCH_OFF, WATCH_HOLDING, WATCH_RELEASED} watch_t;

  watch_t      watch = WATCH_OFF;
  int          watch_old = 0;
  int unsigned watch_base = 0;
  int unsigned watch_earliest = 0;
  int unsigned early_count = 0;
  string       watch_label = "";

  // Advance to the next falling edge, note what the last rising edge registered, and drive this cycle
  task automatic tick();
    int unsigned stream_word;
    int unsigned frame;
    int unsigned position;
    int unsigned edges;
    @(negedge clk);
    cycle++;
    if (taking)
      word_index++;
    if (plan_request === 1'b1) begin
      ring_pending = 1'b1;
      ring_bank = int'(is_high(plan_command));
      expected_done_edge = 0;
      staged_command = plan_command;
      staged_address = plan_address;
      staged_word = plan_word;
    end

    // Note the response, and store the word of an accepted plan write
    if (plan_done === 1'b1) begin
      done_edge = cycle;
      done_refused = plan_refused;
      done_word = plan_read_word;
      done_count++;
      if ((staged_command == PLAN_WRITE || staged_command == PLAN_WRITE_HIGH) && plan_refused === 1'b0)
        stored[{is_high(staged_command), staged_address[7:4]}][staged_address[3:0]] = staged_word;
    end

    // Check the pipeline counter events against the words read
    if (events_checked && {event_corrected, event_uncorrectable} !== expected_events[cycle % 4])
      fail($sformatf("corrected and uncorrectable events %b%b, expected %b from the pipeline read two edges before",
                     event_corrected, event_uncorrectable, expected_events[cycle % 4]));
    if (event_corrected === 1'b1)
      corrected_count++;
    if (event_uncorrectable === 1'b1)
      uncorrectable_count++;
    expected_events[cycle % 4] = 2'b00;

    if (event_unready_switch === 1'b1) begin
      unready_edge = cycle;
      unready_count++;
    end
    if (event_refused_write === 1'b1) begin
      refused_write_edge = cycle;
      refused_write_count++;
    end
    if (event_realign === 1'b1)
      realign_count++;
    if (write_step === 3'd1 && last_step !== 3'd1) begin
      record_dwell = write_dwell;
      record_mute = write_mute;
      record_count++;
    end
    last_step = write_step;

    // Check STATUS against the held switch
    edges = advance_edges - watch_base;
    if (watch != WATCH_OFF && status_dwell !== 5'(watch_old)
        && (watch == WATCH_HOLDING || edges < watch_earliest)) begin
      early_count++;
      if (early_count == 1)
        fail($sformatf("%s: status dwell %0d after %0d advance cycles, expected %0d until the frame start",
                       watch_label, status_dwell, edges, watch_old));
    end

    stream_word = word_index - phase - int'(word_index >= shift_word);
    frame = stream_word / FRAME;
    position = stream_word % FRAME;
    in_valid = streaming;
    in_data = {position == 0, position == 0 && int'(frame) == flag_frame, 6'(position), 12'(word_index),
               12'(frame)};
    read_request = random_reads && cycle[0] == 1'b0 && $urandom_range(0, 1) == 1;
    read_address = 9'($urandom);

    // Predict the events of this cycle's pipeline read
    if (advance_seen === 1'b1 && read_request) begin
      expected_events[(cycle + 3) % 4] = decode_events(stored[{read_address[8], read_address[7:4]}][read_address[3:0]]);
      pipeline_reads++;
    end

    // Predict the ring request's done edge from this cycle's pipeline read. A plan read answers one edge later.
    if (ring_pending && advance_seen === 1'b1 && read_request) begin
      delays[ring_bank][read_address[8]]++;
    end else if (ring_pending) begin
      expected_done_edge = cycle + 1 + int'(is_read(staged_command));
      ring_pending = 1'b0;
    end
    #1;
    taking = in_valid && in_ready === 1'b1;
    if (accept_take === 1'b1) begin
      switch_edge = cycle + 1;
      switch_count++;
    end
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) tick();
  endtask

  // Commands of each bank
  function automatic logic [3:0] write_command(input int dwell);
    return dwell >= BANK_DWELLS ? PLAN_WRITE_HIGH : PLAN_WRITE;
  endfunction

  function automatic logic [3:0] commit_command(input int dwell);
    return dwell >= BANK_DWELLS ? COMMIT_HIGH : COMMIT;
  endfunction

  function automatic logic [3:0] read_command(input int dwell);
    return dwell >= BANK_DWELLS ? PLAN_READ_HIGH : PLAN_READ;
  endfunction

  function automatic bit is_commit(input logic [3:0] command);
    return command == COMMIT || command == COMMIT_HIGH;
  endfunction

  // Reference of the ready bits and written masks, as the interface defines them
  bit [31:0] ready_reference = '0;
  bit [15:0] mask_reference [DWELLS];

  function automatic void apply(input logic [3:0] command, input int dwell, input int word, input bit refused);
    if (is_read(command)) begin
      return;
    end else if (!is_commit(command) && !refused) begin
      ready_reference[dwell] = 1'b0;
      mask_reference[dwell][word] = 1'b1;
    end else if (!is_commit(command)) begin
      mask_reference[dwell] = '0;
    end else if (!refused) begin
      ready_reference[dwell] = 1'b1;
      mask_reference[dwell] = '0;
    end
  endfunction

  // Put one request on the plan port for one cycle, as the register unit does. The command names the bank, and
  // the address carries the dwell within it.
  task automatic issue(input logic [3:0] command, input int dwell, input int word);
    plan_request = 1'b1;
    plan_command = command;
    plan_address = is_commit(command) ? {4'($urandom), 4'(dwell % BANK_DWELLS)}
                                      : {4'(dwell % BANK_DWELLS), 4'(word)};
    plan_word = {$urandom, $urandom};
    tick();
    plan_request = 1'b0;
    plan_command = 4'($urandom);
    plan_address = 8'($urandom);
    plan_word = {$urandom, $urandom};
  endtask

  task automatic await_done(input int unsigned count_before, input string label, output bit seen);
    int waited = 0;
    while (done_count == count_before && waited < RESPONSE_LIMIT) begin
      tick();
      waited++;
    end
    seen = done_count != count_before;
    if (!seen)
      fail($sformatf("%s: no plan_done within %0d cycles", label, RESPONSE_LIMIT));
    else if (done_edge != expected_done_edge)
      fail($sformatf("%s: plan_done at edge %0d, expected %0d after the first cycle with no pipeline read", label,
                     done_edge, expected_done_edge));
  endtask

  // A request away from any switch, which must be accepted
  task automatic request(input logic [3:0] command, input int dwell, input int word, input string label);
    int unsigned count_before = done_count;
    bit          seen;
    issue(command, dwell, word);
    await_done(count_before, label, seen);
    if (!seen)
      return;
    if (done_refused !== 1'b0)
      fail($sformatf("%s: command %0h to dwell %0d word %0d refused", label, command, dwell, word));
    apply(command, dwell, word, done_refused === 1'b1);
    tick();
    if (ready_bits !== ready_reference)
      fail($sformatf("%s: ready bits %h, expected %h", label, ready_bits, ready_reference));
  endtask

  task automatic write_dwell_words(input int dwell, input string label);
    for (int word = 0; word < WORDS; word++)
      request(write_command(dwell), dwell, word, label);
  endtask

  task automatic prepare(input int dwell, input string label);
    write_dwell_words(dwell, label);
    request(commit_command(dwell), dwell, 0, label);
  endtask

  // Coverage of the distance from the request's edge to the switch edge, for each kind and new dwell
  int unsigned covered [KINDS][DWELLS][FARTHEST - NEAREST + 1];
  int          current_dwell = 0;
  int          previous_dwell = 0;
  int          last_switch_frame = 0;

  // Switches that only 32 dwells have
  int unsigned bank_crossings = 0;
  int unsigned full_wraps = 0;
  int unsigned lowered_wraps = 0;

  function automatic int next_dwell(input int dwell);
    return dwell >= int'(last_dwell) ? 0 : dwell + 1;
  endfunction

  // Write the twin of the new dwell in the other bank, stepping past any dwell still in progress
  function automatic int other_dwell(input int dwell);
    int other = (dwell + BANK_DWELLS) % DWELLS;
    while (other == dwell || other == current_dwell || other == previous_dwell)
      other = (other + 1) % DWELLS;
    return other;
  endfunction

  // Write a dwell of the new dwell's own bank, turning through the bank from one round to the next. The dwell
  // being left may be picked, and its write must be refused. The new dwell and the one left before are skipped.
  int          bank_turn = 0;
  int unsigned bank_edge_writes [2];

  function automatic int bank_dwell(input int dwell);
    int base = dwell - dwell % BANK_DWELLS;
    int index = (dwell % BANK_DWELLS + 1 + bank_turn % (BANK_DWELLS - 1)) % BANK_DWELLS;
    while (base + index == dwell || base + index == previous_dwell)
      index = (index + 1) % BANK_DWELLS;
    return base + index;
  endfunction

  function automatic void note_switch(input int dwell);
    if (current_dwell == BANK_DWELLS - 1 && dwell == BANK_DWELLS)
      bank_crossings++;
    if (current_dwell == DWELLS - 1 && dwell == 0)
      full_wraps++;
    if (current_dwell != DWELLS - 1 && dwell == 0)
      lowered_wraps++;
    previous_dwell = current_dwell;
    current_dwell = dwell;
  endfunction

  task automatic wait_word(input int unsigned target, input string label);
    while (word_index < target)
      tick();
    if (word_index != target)
      fail($sformatf("%s: schedule missed word %0d (at %0d)", label, target, word_index));
  endtask

  // One switch into the next dwell with one plan request placed at an offset from it. An offset of 0 puts
  // the request's edge on the edge that accepts the flagged marker.
  task automatic round(input kind_t kind, input int offset);
    int          old = current_dwell;
    int          dwell = next_dwell(current_dwell);
    int          other = other_dwell(dwell);
    int          target = kind == OTHER_WRITE || kind == OTHER_READ ? other : dwell;
    int          word = $urandom_range(0, WORDS - 1);
    logic [3:0]  command;
    string       plan = last_dwell == 5'(DWELLS - 1) ? ""
                        : $sformatf(" from dwell %0d at last_dwell %0d", current_dwell, last_dwell);
    string       label = $sformatf("switch into dwell %0d%s, %s, offset %0d", dwell, plan, kind_names[kind], offset);
    int unsigned frame;
    int unsigned marker;
    int unsigned done_before;
    int unsigned switches_before;
    int unsigned unready_before;
    int unsigned refused_before;
    int unsigned records_before;
    int          distance;
    int          waited;
    bit          seen;
    bit          expect_refused;
    bit [31:0]   ready_at_switch;
    bit          expect_mute;

    // Pick the request
    if (kind == BANK_WRITE) begin
      target = bank_dwell(dwell);
      bank_turn++;
    end
    if (kind == OWN_COMMIT)
      command = commit_command(target);
    else if (kind == OWN_READ || kind == OTHER_READ)
      command = read_command(target);
    else
      command = write_command(target);
    if (kind == BANK_WRITE)
      label = $sformatf("%s, dwell %0d", label, target);

    // Prepare the new dwell
    if (kind == OWN_COMMIT)
      write_dwell_words(dwell, label);
    else if (!ready_reference[dwell])
      prepare(dwell, label);

    // Leave the other dwell written in full and not committed, so that the commit after the round shows its mask
    if (kind == OTHER_READ)
      write_dwell_words(target, label);

    // Flag a frame that may take the switch, far enough ahead to arm the strobe first
    frame = (word_index + 40) / FRAME + 1;
    if (frame < last_switch_frame + 4)
      frame = last_switch_frame + 4;
    marker = frame * FRAME + phase;
    flag_frame = frame;
    done_before = done_count;
    switches_before = switch_count;
    unready_before = unready_count;
    refused_before = refused_write_count;
    records_before = record_count;
    wait_word(marker - 16, label);
    dwell_strobe = 1'b1;
    wait_word(marker - 12, label);
    dwell_strobe = 1'b0;

    // Place the request
    wait_word(marker + offset - 1, label);
    issue(command, target, word);
    await_done(done_before, label, seen);
    waited = 0;
    while ((switch_count == switches_before || record_count == records_before) && waited < 2 * FRAME) begin
      tick();
      waited++;
    end
    idle(2);
    if (switch_count != switches_before + 1) begin
      fail($sformatf("%s: %0d switches taken, expected 1", label, switch_count - switches_before));
      return;
    end
    if (!seen)
      return;

    // Expected outcome. A request on the switch edge acts first, and the new dwell is in progress after it. The
    // dwell being left is in progress throughout, and a plan read is never refused.
    distance = int'(done_edge) - int'(switch_edge) - int'(is_read(command));
    expect_refused = !is_read(command) && (target == old || (target == dwell && distance > 0));
    ready_at_switch = ready_reference;
    if (distance <= 0 && !is_read(command) && !expect_refused)
      ready_at_switch[target] = is_commit(command);
    expect_mute = !ready_at_switch[dwell];
    if (distance >= NEAREST && distance <= FARTHEST)
      covered[kind][dwell][distance - NEAREST]++;
    if (kind == BANK_WRITE && distance == 0)
      bank_edge_writes[expect_refused]++;

    // Compare the unit's outputs
    if (done_refused !== expect_refused)
      fail($sformatf("%s, request %0d cycles from the switch: refused %b, expected %b", label, distance,
                     done_refused, expect_refused));
    if (refused_write_count != refused_before + int'(!is_commit(command) && expect_refused))
      fail($sformatf("%s, request %0d cycles from the switch: %0d refused-write events, expected %0d", label,
                     distance, refused_write_count - refused_before, !is_commit(command) && expect_refused));
    if (unready_count != unready_before + int'(expect_mute) || (expect_mute && unready_edge != switch_edge))
      fail($sformatf("%s, request %0d cycles from the switch: %0d unready-switch events, expected %0d", label,
                     distance, unready_count - unready_before, expect_mute));
    if (record_count == records_before)
      fail($sformatf("%s: the flagged frame never reached the write register", label));
    else if (record_dwell !== 5'(dwell) || record_mute !== expect_mute)
      fail($sformatf("%s, request %0d cycles from the switch: frame record dwell %0d mute %b, expected dwell %0d mute %b",
                     label, distance, record_dwell, record_mute, dwell, expect_mute));

    if (is_read(command) && done_word !== stored[target][word])
      fail($sformatf("%s, request %0d cycles from the switch: plan read of dwell %0d word %0d gave %h, expected %h",
                     label, distance, target, word, done_word, stored[target][word]));

    apply(command, target, word, done_refused === 1'b1);
    if (ready_bits !== ready_reference)
      fail($sformatf("%s: ready bits %h, expected %h", label, ready_bits, ready_reference));
    note_switch(dwell);
    last_switch_frame = frame;

    // Commit the other dwell, which needs the mask that the plan read must have left complete
    if (kind == OTHER_READ)
      request(commit_command(target), target, 0, $sformatf("%s, commit of dwell %0d after the read", label, target));
  endtask

  // Plan write to a dwell in progress, which must be refused
  task automatic refused_request(input int dwell, input string label);
    int unsigned count_before = done_count;
    int unsigned refused_before = refused_write_count;
    int          word = $urandom_range(0, WORDS - 1);
    bit          seen;
    issue(write_command(dwell), dwell, word);
    await_done(count_before, label, seen);
    if (!seen)
      return;
    tick();
    if (done_refused !== 1'b1 || refused_write_count != refused_before + 1)
      fail($sformatf("%s: plan write to dwell %0d accepted, expected refused", label, dwell));
    apply(write_command(dwell), dwell, word, done_refused === 1'b1);
  endtask

  // One switch into the next dwell with the pipeline held between the acceptance of the flagged marker and the
  // start of its frame. With realign set the stream slips by one word a frame earlier, so the flagged marker
  // completes a realignment at position 1 while the frame it cuts short still waits in the input skid.
  task automatic held_round(input bit realign);
    int          old = current_dwell;
    int          dwell = next_dwell(current_dwell);
    string       label = $sformatf("held switch into dwell %0d%s", dwell, realign ? " by realignment" : "");
    int unsigned frame;
    int unsigned marker;
    int unsigned first;
    int unsigned hold_cycle;
    int unsigned latest;
    int unsigned switches_before = switch_count;
    int unsigned unready_before = unready_count;
    int unsigned records_before = record_count;
    int unsigned realigns_before = realign_count;
    int          waited;

    if (!ready_reference[dwell])
      prepare(dwell, label);

    // Flag a frame with room for the slip ahead of it and for the last ramp behind it
    frame = (word_index - phase + 40) / FRAME + 2;
    if (frame < last_switch_frame + 5)
      frame = last_switch_frame + 5;
    marker = frame * FRAME + phase + int'(realign);
    if (realign)
      shift_word = (frame - 1) * FRAME + phase;
    first = realign ? marker - 1 : marker;
    flag_frame = frame;
    wait_word(marker - 16, label);
    dwell_strobe = 1'b1;
    wait_word(marker - 12, label);
    dwell_strobe = 1'b0;

    // Hold the pipeline from the cycle that drives the first word of the hold, so that the skid keeps it
    wait_word(first, label);
    output_hold = 1'b1;
    hold_cycle = cycle;
    watch_label = label;
    watch_old = old;
    watch_base = advance_edges;
    early_count = 0;
    watch = WATCH_HOLDING;
    idle(2);
    if (switch_count != switches_before + 1)
      fail($sformatf("%s: flagged marker not accepted at the start of the hold", label));
    refused_request(old, {label, ", old dwell written in the hold"});
    while (cycle - hold_cycle < HOLD_CYCLES)
      tick();

    // Release and wait for the frame start. The marker is written at the first or second advance edge, as the
    // skid holds two words, and a marker that realigns at position 1 also waits the 63 edges of the hold.
    output_hold = 1'b0;
    watch_base = advance_edges;
    watch_earliest = realign ? 64 : 1;
    watch = WATCH_RELEASED;
    latest = watch_earliest + 1;
    waited = 0;
    while ((status_dwell !== 5'(dwell) || status_ramp_step !== 3'd1) && advance_edges - watch_base < latest
           && waited < 2 * FRAME) begin
      tick();
      waited++;
    end
    watch = WATCH_OFF;
    if (status_dwell !== 5'(dwell) || status_ramp_step !== 3'd1)
      fail($sformatf("%s: status dwell %0d ramp step %0d after %0d advance cycles, expected dwell %0d ramp step 1",
                     label, status_dwell, status_ramp_step, advance_edges - watch_base, dwell));

    // The dwell being left stays in progress through the ramp
    refused_request(old, {label, ", old dwell written in the ramp"});

    waited = 0;
    while (record_count == records_before && waited < 2 * FRAME) begin
      tick();
      waited++;
    end
    if (switch_count != switches_before + 1)
      fail($sformatf("%s: %0d switches taken, expected 1", label, switch_count - switches_before));
    if (realign_count != realigns_before + int'(realign))
      fail($sformatf("%s: %0d realignments, expected %0d", label, realign_count - realigns_before, realign));
    if (unready_count != unready_before)
      fail($sformatf("%s: %0d unready-switch events, expected 0", label, unready_count - unready_before));
    if (record_count == records_before)
      fail($sformatf("%s: the flagged frame never reached the write register", label));
    else if (record_dwell !== 5'(dwell) || record_mute !== 1'b0)
      fail($sformatf("%s: frame record dwell %0d mute %b, expected dwell %0d mute 0", label, record_dwell,
                     record_mute, dwell));
    if (ready_bits !== ready_reference)
      fail($sformatf("%s: ready bits %h, expected %h", label, ready_bits, ready_reference));

    if (realign) begin
      phase++;
      shift_word = '1;
    end
    note_switch(dwell);
    last_switch_frame = frame;
  endtask

  // Climb to dwell start, lower last_dwell to last below it, and run on to the wrap after last. The switch out of
  // start and the wrap both carry a request of the given kind on the switch edge.
  task automatic lowered_plan(input kind_t kind, input int start, input int last);
    int unsigned errors_before = error_count;
    int unsigned switches_before = switch_count;
    int unsigned wraps_before = lowered_wraps;
    int          rounds = 0;

    while (current_dwell != start && rounds < 2 * DWELLS) begin
      round(kind_t'(rounds % KINDS), $urandom_range(0, 4) - 2);
      rounds++;
    end
    if (current_dwell != start)
      fail($sformatf("lowered last_dwell: dwell %0d not reached, at dwell %0d", start, current_dwell));

    last_dwell = 5'(last);
    round(kind, 0);
    rounds = 0;
    while (current_dwell != last && rounds < 2 * DWELLS) begin
      round(kind_t'(rounds % KINDS), $urandom_range(0, 4) - 2);
      rounds++;
    end
    round(kind, 0);
    if (lowered_wraps != wraps_before + 2)
      fail($sformatf("lowered last_dwell %0d from dwell %0d: %0d wraps to dwell 0, expected 2", last, start,
                     lowered_wraps - wraps_before));
    last_dwell = 5'(DWELLS - 1);
    $display("[plan_switch_dwell32_tb] cycle %0d: last_dwell lowered to %0d at dwell %0d, %s on both wraps, %0d switches, %0d errors",
             cycle, last, start, kind_names[kind], switch_count - switches_before, error_count - errors_before);
  endtask

  // Main sequence
  initial begin
    int unsigned errors_before;
    int unsigned switches_before;
    int          offset;
    int          missing;

    $display("[plan_switch_dwell32_tb] plan requests at the switch into each of %0d dwells in two banks", DWELLS);

    // Pulse the reset so that a two-state simulator sees its falling edge
    idle(2);
    rst_n = 1'b0;
    idle(4);
    @(posedge clk);
    #1;
    rst_n = 1'b1;
    idle(2);
    events_checked = 1'b1;

    // Write and commit every dwell of both banks before the first marker
    $display("[plan_switch_dwell32_tb] cycle %0d: write and commit all dwells before traffic", cycle);
    for (int dwell = 0; dwell < DWELLS; dwell++)
      prepare(dwell, $sformatf("set-up of dwell %0d", dwell));
    streaming = 1'b1;
    idle(2 * FRAME);
    if (write_dwell !== 5'd0 || write_mute !== 1'b0 || unready_count != 0)
      fail($sformatf("first frame: dwell %0d mute %b, %0d unready switches", write_dwell, write_mute, unready_count));

    // Sweep the request from two cycles before the switch edge to two after, for each kind and every dwell
    for (int kind = OTHER_WRITE; kind < KINDS; kind++) begin
      for (offset = -2; offset <= 2; offset++) begin
        errors_before = error_count;
        switches_before = switch_count;
        for (int index = 0; index < DWELLS; index++)
          round(kind_t'(kind), offset);
        $display("[plan_switch_dwell32_tb] cycle %0d: %s at offset %0d, %0d switches, %0d errors", cycle,
                 kind_names[kind], offset, switch_count - switches_before, error_count - errors_before);
      end
    end

    // Repeat with pipeline reads of either bank in random cycles, which delay the ring's request by one cycle
    random_reads = 1'b1;
    for (int pass = 0; pass < 2; pass++) begin
      for (int kind = OTHER_WRITE; kind < KINDS; kind++) begin
        errors_before = error_count;
        switches_before = switch_count;
        for (int index = 0; index < DWELLS; index++)
          round(kind_t'(kind), $urandom_range(0, 2) - 1);
        $display("[plan_switch_dwell32_tb] cycle %0d: %s with pipeline reads, %0d switches, %0d errors", cycle,
                 kind_names[kind], switch_count - switches_before, error_count - errors_before);
      end
    end
    random_reads = 1'b0;

    // Hold the pipeline at the switch into every dwell, at a frame boundary and after a realignment
    for (int realign = 0; realign < 2; realign++) begin
      errors_before = error_count;
      switches_before = switch_count;
      for (int index = 0; index < DWELLS; index++)
        held_round(realign);
      $display("[plan_switch_dwell32_tb] cycle %0d: held switches%s, %0d switches, %0d errors", cycle,
               realign ? " after a realignment" : " at a frame boundary", switch_count - switches_before,
               error_count - errors_before);
    end

    // Lower last_dwell below a bank-1 dwell in progress, once for each kind, and to 15 as in a 2.x plan
    lowered_plan(OTHER_WRITE, 20, 9);
    lowered_plan(OWN_WRITE, 27, 3);
    lowered_plan(OWN_COMMIT, 17, 15);

    // Every dwell must have met a request of each kind on its switch edge
    missing = 0;
    for (int kind = OTHER_WRITE; kind < KINDS; kind++)
      for (int dwell = 0; dwell < DWELLS; dwell++)
        if (covered[kind][dwell][-NEAREST] == 0) begin
          missing++;
          fail($sformatf("not covered: %s on the edge of the switch into dwell %0d", kind_names[kind], dwell));
        end
    for (int bank = 0; bank < 2; bank++)
      for (int read_bank = 0; read_bank < 2; read_bank++)
        if (delays[bank][read_bank] == 0)
          fail($sformatf("not covered: a bank-%0d request delayed by a bank-%0d pipeline read", bank, read_bank));
    $display("[plan_switch_dwell32_tb] cycle %0d: ring request cycles lost to pipeline reads (request bank by read bank): %0d %0d %0d %0d",
             cycle, delays[0][0], delays[0][1], delays[1][0], delays[1][1]);
    if (corrected_count == 0 || uncorrectable_count == 0)
      fail($sformatf("not covered: %0d corrected and %0d uncorrectable events", corrected_count, uncorrectable_count));
    $display("[plan_switch_dwell32_tb] cycle %0d: %0d pipeline reads, %0d corrected and %0d uncorrectable events as decoded",
             cycle, pipeline_reads, corrected_count, uncorrectable_count);
    if (bank_edge_writes[0] == 0 || bank_edge_writes[1] == 0)
      fail($sformatf("not covered: %0d same-bank writes on the switch edge to a dwell not in progress, %0d to the dwell being left",
                     bank_edge_writes[0], bank_edge_writes[1]));
    $display("[plan_switch_dwell32_tb] cycle %0d: same-bank writes on the switch edge, %0d to a dwell not in progress and %0d to the dwell being left",
             cycle, bank_edge_writes[0], bank_edge_writes[1]);
    if (bank_crossings == 0 || full_wraps == 0 || lowered_wraps == 0)
      fail($sformatf("not covered: %0d switches from 15 to 16, %0d from 31 to 0, %0d wraps below last_dwell 31",
                     bank_crossings, full_wraps, lowered_wraps));
    $display("[plan_switch_dwell32_tb] cycle %0d: %0d switches (%0d from 15 to 16, %0d from 31 to 0, %0d wraps at a lowered last_dwell)",
             cycle, switch_count, bank_crossings, full_wraps, lowered_wraps);
    $display("[plan_switch_dwell32_tb] cycle %0d: %0d of %0d kind and dwell pairs met on the switch edge", cycle,
             KINDS * DWELLS - missing, KINDS * DWELLS);

    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors, first at the top of the log", error_count);
      $error("plan_switch_dwell32_tb failed");
    end
    $finish;
  end

  // Place these processes after the main sequence, because a process declared ahead of it changes its random draws
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      advance_seen <= 1'b0;
    else
      advance_seen <= advance_next;
  end

  always @(posedge clk) begin
    if (advance_seen === 1'b1)
      advance_edges++;
  end

endmodule
