// Port agents on clk_core and its divided clocks: command, residual, loop filter, frame store

  typedef struct packed {
    logic [5:0] id;
    logic [39:0] address;
    logic [1:0] beats;
    logic [1:0] sent;
    longint due;
    logic [63:0] data_first;
    logic [63:0] data_second;
    logic [1:0] response_first;
    logic [1:0] response_second;
  } burst_t;

  typedef struct packed {
    longint due;
    longint word;
    logic [63:0] data;
  } store_t;

  // Divider phase as the bench set it with div_align
  longint align_edge = 0;
  bit edge_is_cmd = 1'b0;
  bit edge_is_mem = 1'b0;
  bit divider_aligned = 1'b0;
  bit divider_known = 1'b0;

  // Test-mode segment: the pins drive run and open directly, so the port models stand aside
  bit scan_capture = 1'b0;

  // Ring node sequencer as the bench expects it
  localparam int DOMAIN_CMD = 0;
  localparam int DOMAIN_CORE = 1;
  localparam int DOMAIN_MEM = 2;
  localparam int DOMAIN_RING = 3;

  typedef struct packed {
    logic [2:0] stages;
    logic run;
    logic open;
    logic [7:0] low_edges;
    logic [7:0] high_edges;
  } sequencer_t;

  sequencer_t sequencers [4] = '{default: '0};

  // Minimum low times of the reset pins
  localparam int CORE_RESET_CYCLES = 2;
  localparam int RING_RESET_CYCLES = 2;

  // open is taken from the second and third stages and run, run from the third stage
  function automatic void sequencer_step(int domain, logic pin);
    sequencer_t state;
    state = sequencers[domain];
    state.open = state.stages[1] & state.stages[2] & state.run;
    state.run = state.stages[2];
    state.stages = {state.stages[1:0], pin};
    if (pin) begin
      state.low_edges = 0;
      if (state.high_edges != 8'hFF)
        state.high_edges++;
    end else begin
      state.high_edges = 0;
      if (state.low_edges != 8'hFF)
        state.low_edges++;
    end
    sequencers[domain] = state;
  endfunction

  // The ring's outputs are judged once the pin has been low for three of its edges, as at power-on
  // the registers start in any state
  bit sequencer_known [4] = '{1'b0, 1'b0, 1'b0, 1'b0};

  function automatic void sequencer_edge(int domain, logic pin);
    sequencer_step(domain, pin);
    if (!pin && sequencers[domain].low_edges >= 3)
      sequencer_known[domain] = 1'b1;
  endfunction

  // Core reset controller, seen from the three ports of rst_core_n. Edges are numbered from E1, the
  // first clk_core edge that samples the pin low, and keep counting after the rise.
  localparam int PORT_UNKNOWN = 0;
  localparam int PORT_OPEN = 1;
  localparam int PORT_CLOSED = 2;
  localparam int PORT_OPENING = 3;

  // Last edge at which each port may still close (clk_cmd, clk_core, clk_mem)
  localparam int CLOSE_BY_EDGE [3] = '{7, 4, 5};

  // Every domain is in reset from E12 until the block leaves reset, which is at F3 (the third edge
  // that samples the pin high) but no earlier than E25 to E28
  localparam int CORE_RESET_BY_EDGE = 12;
  localparam int LEAVE_RESET_EARLIEST = 25;
  localparam int LEAVE_RESET_LATEST = 28;

  // Each port may open from this many edges after leaving reset, over 4 edges
  localparam int OPEN_AFTER_LEAVE [3] = '{5, 3, 3};
  localparam int OPEN_SPREAD = 3;

  int port_state [3] = '{PORT_UNKNOWN, PORT_UNKNOWN, PORT_UNKNOWN};
  bit core_in_sequence = 1'b0;
  int core_edge = 0;
  int core_high_edges = 0;
  int core_first_high_edge = 0;
  int core_sequences = 0;
  int cmd_low_edges = 0;
  bit core_state_cleared = 1'b0;

  function automatic int core_leaves_reset(int bound);
    return core_first_high_edge + 2 > bound ? core_first_high_edge + 2 : bound;
  endfunction

  // div_align surely phases the divider here. Around both ends of this window it may or may not.
  function automatic bit core_surely_in_reset();
    return core_in_sequence && core_edge >= CORE_RESET_BY_EDGE
           && (core_edge < LEAVE_RESET_EARLIEST || core_high_edges <= 2);
  endfunction

  function automatic void core_sequence_edge(logic pin);
    bit all_open;
    if (!pin && (!core_in_sequence || core_high_edges != 0)) begin
      if (!core_in_sequence) begin
        core_sequences++;
        core_state_cleared = 1'b0;
        cmd_low_edges = 0;
        cmd_offer_edge = -1;
        cmd_taken_edge = -1;
      end
      // A fall before the ports have opened again starts the count afresh
      core_in_sequence = 1'b1;
      core_edge = 0;
      core_high_edges = 0;
      core_first_high_edge = 0;
    end
    if (!core_in_sequence)
      return;
    core_edge++;
    if (pin) begin
      core_high_edges++;
      if (core_high_edges == 1)
        core_first_high_edge = core_edge;
    end
    all_open = 1'b1;
    for (int domain = 0; domain < 3; domain++) begin
      if (port_state[domain] != PORT_CLOSED && core_edge > CLOSE_BY_EDGE[domain]
          && core_edge <= LEAVE_RESET_EARLIEST)
        port_state[domain] = PORT_CLOSED;
      if (core_high_edges != 0) begin
        if (port_state[domain] == PORT_CLOSED
            && core_edge > core_leaves_reset(LEAVE_RESET_EARLIEST) + OPEN_AFTER_LEAVE[domain])
          port_state[domain] = PORT_OPENING;
        if (port_state[domain] == PORT_OPENING
            && core_edge > core_leaves_reset(LEAVE_RESET_LATEST) + OPEN_AFTER_LEAVE[domain] + OPEN_SPREAD)
          port_state[domain] = PORT_OPEN;
      end
      if (port_state[domain] != PORT_OPEN)
        all_open = 1'b0;
    end
    if (all_open && core_high_edges != 0 && core_edge > LEAVE_RESET_EARLIEST)
      core_in_sequence = 1'b0;
  endfunction

  // A port in its opening window counts as open once an output shows it
  function automatic void port_seen_open(int domain, logic value);
    if (domain != DOMAIN_RING && port_state[domain] == PORT_OPENING && value === 1'b1)
      port_state[domain] = PORT_OPEN;
  endfunction

  function automatic bit port_open(int domain);
    if (domain == DOMAIN_RING)
      return sequencer_known[domain] && sequencers[domain].open;
    return port_state[domain] == PORT_OPEN || port_state[domain] == PORT_OPENING;
  endfunction

  function automatic bit port_closed(int domain);
    if (domain == DOMAIN_RING)
      return !sequencer_known[domain] || !sequencers[domain].open;
    return port_state[domain] == PORT_CLOSED || port_state[domain] == PORT_UNKNOWN;
  endfunction

  function automatic bit port_judged_closed(int domain);
    if (domain == DOMAIN_RING)
      return sequencer_known[domain];
    return port_state[domain] == PORT_CLOSED;
  endfunction

  // Port policies that tests change
  int cmd_gap_percent = 0;
  int res_gap_percent = 0;
  int lf_stall_percent = 0;
  int lf_stall_burst = 0;
  int arready_percent = 100;
  int read_latency_min = 2;
  int read_latency_max = 12;
  bit read_interleave = 1'b0;
  bit cmd_hold_in_reset = 1'b1;
  bit cmd_ready_must_stay_low = 1'b0;
  int early_sets = 0;
  bit cmd_hold = 1'b0;
  longint residual_limit = -1;
  int lf_ready_script [$];
  bit r_noise_when_closed = 1'b1;

  // Handshake bookkeeping
  bit cmd_taken = 1'b0;
  int cmd_offer_edge = -1;
  int cmd_taken_edge = -1;
  int closing_commands [1:CLOSE_BY_EDGE[DOMAIN_CMD] + 4] = '{default: 0};
  int lf_last_beat = -1;
  bit lf_taken = 1'b0;
  bit res_taken = 1'b0;
  bit r_taken = 1'b0;
  bit r_noise = 1'b0;
  bit residual_dummy = 1'b0;
  longint residual_allowed = 0;
  longint residual_taken = 0;
  longint commands_taken = 0;
  longint lf_beats = 0;
  longint lf_last_edge = -1;
  longint picture_start_edge = -1;
  // After a picture start the intake takes at most two more commands until the core has taken the
  // earlier picture's last loop-filter beat (Myeik-IBC specification, section Command intake)
  int started_picture = -1;
  int commands_behind_start = 0;
  int earlier_beats_at_start = 0;
  bit lf_waiting = 1'b0;
  logic [383:0] lf_waiting_data;
  expect_t lf_unit_beats [$];
  logic [383:0] lf_unit_data [$];
  bit ar_waiting = 1'b0;
  logic [58:0] ar_waiting_fields;
  int lf_stall_left = 0;

  // Frame store and its AXI slave
  logic [63:0] fs_memory [longint];
  store_t store_queue [$];
  burst_t burst_queue [$];
  int burst_in_progress = -1;
  int split_left_first = 0;
  int split_right_first = 0;
  int reads_issued = 0;
  longint closest_read = 1 << 30;
  int read_errors_returned = 0;

  // Tracker entries of the block, each one outstanding burst
  localparam int OUTSTANDING_READS = 16;
  int most_outstanding = 0;

  // Measurement and replay checks
  bit measuring = 1'b0;
  longint block_done_edge [$];
  bit checking_cases = 1'b0;
  logic [63:0] case_unit_queue [$];
  logic [31:0] unit_checksum = 32'h811C_9DC5;
  int case_units_checked = 0;

  function automatic bit divided_edge(longint edge_index, int ratio);
    return ((edge_index - align_edge) & longint'(ratio - 1)) == 0;
  endfunction

  function automatic void check_closed(string name, logic value, int domain);
    if (value === 1'b0)
      return;
    if (domain == DOMAIN_RING)
      error($sformatf("%s is %b while its port is closed (ring edge %0d after the reset pin fell, %0d after it rose)",
                      name, value, sequencers[domain].low_edges, sequencers[domain].high_edges));
    else
      error($sformatf("%s is %b while its port is closed (core edge E%0d of the reset, %0d after the pin was seen high)",
                      name, value, core_edge, core_high_edges));
  endfunction

  function automatic logic [63:0] fs_word(logic [39:0] address);
    logic [63:0] word;
    if (fs_memory.exists(longint'(address >> 3)))
      return fs_memory[longint'(address >> 3)];
    for (int index = 0; index < line_samples; index++)
      word[index * 8 +: 8] = fs_pattern(address + 40'(index));
    return word;
  endfunction

  // The loop filter's copy reaches the frame store FS_VISIBLE cycles after the beat, the latest the SoC may take
  function automatic void store_beat(expect_t entry, logic [383:0] data, longint edge_index);
    config_t configuration;
    store_t write;
    configuration = picture_config[int'(entry.picture)];
    for (int component = 0; component < component_count; component++)
      for (int half = 0; half < beat_halves; half++) begin
        write.due = edge_index + longint'(configuration.fs_visible);
        write.word = longint'(fs_address(configuration, component, int'(entry.unit_x),
                                         int'(entry.unit_y) + 2 * int'(entry.beat) + half) >> 3);
        write.data = data[component * 128 + half * 64 +: 64];
        // A later, shorter latency must not let an older write land on top of a newer one
        for (int index = store_queue.size() - 1; index >= 0 && store_queue[index].due > write.due; index--)
          store_queue[index].due = write.due;
        store_queue.push_back(write);
      end
  endfunction

  function automatic void apply_store(longint edge_index);
    while (store_queue.size() != 0 && store_queue[0].due <= edge_index) begin
      fs_memory[store_queue[0].word] = store_queue[0].data;
      void'(store_queue.pop_front());
    end
  endfunction

  // Command port, on clk_cmd edges
  function automatic void monitor_command(longint edge_index);
    command_t entry;
    cmd_taken = 1'b0;
    if (core_in_sequence) begin
      cmd_low_edges++;
      if (cmd_valid && cmd_offer_edge < 0)
        cmd_offer_edge = core_edge;
    end
    if (!port_open(DOMAIN_CMD)) begin
      if (port_judged_closed(DOMAIN_CMD))
        check_closed("cmd_ready", cmd_ready, DOMAIN_CMD);
      return;
    end
    port_seen_open(DOMAIN_CMD, cmd_ready);
    // Counted as one error per run. The bench then takes it that the core holds the set the ring had
    // before its reset, so the rest of the run is still checked.
    if (cmd_ready_must_stay_low && cmd_ready === 1'b1) begin
      early_sets++;
      if (early_sets == 1)
        error("cmd_ready rose before a new COMMIT: the core holds a set that the ring no longer has");
      else
        $display("cmd_ready rose before a new COMMIT again (%0d times), core cycle %0d", early_sets, core_cycle);
      cmd_ready_must_stay_low = 1'b0;
      if (ring_set_before_reset_valid && !core_has_set) begin
        active_config = ring_set_before_reset;
        core_has_set = 1'b1;
        picture_config[picture_id] = active_config;
      end
    end
    if (cmd_valid && cmd_ready === 1'b1) begin
      cmd_taken = 1'b1;
      if (core_in_sequence && cmd_taken_edge < 0) begin
        cmd_taken_edge = core_edge;
        if (core_edge <= CLOSE_BY_EDGE[DOMAIN_CMD] + 4)
          closing_commands[core_edge]++;
      end
      if (command_queue.size() == 0) begin
        error("bench: a command was taken that the bench did not offer");
      end else begin
        entry = command_queue.pop_front();
        if (entry.word[63:60] == 4'b1000) begin
          picture_start_edge = edge_index;
          started_picture = int'(entry.picture);
          commands_behind_start = 0;
          earlier_beats_at_start = 0;
          while (earlier_beats_at_start < expect_queue.size()
                 && int'(expect_queue[earlier_beats_at_start].picture) < started_picture)
            earlier_beats_at_start++;
        end else if (expect_queue.size() != 0 && int'(expect_queue[0].picture) < started_picture) begin
          commands_behind_start++;
          if (commands_behind_start == 3)
            error({$sformatf("cmd port took a third command after the start of picture %0d while beat %0d",
                             started_picture, expect_queue[0].beat),
                   $sformatf(" of unit (%0d,%0d) of picture %0d was still to come on the loop-filter port",
                             expect_queue[0].unit_x, expect_queue[0].unit_y, expect_queue[0].picture)});
        end
        residual_allowed += longint'(entry.beats);
        commands_taken++;
      end
    end
  endfunction

  function automatic void drive_command();
    if ((!rst_core_n && !cmd_hold_in_reset) || (cmd_hold && !(cmd_valid && !cmd_taken))) begin
      cmd_valid = 1'b0;
      return;
    end
    if (cmd_valid && !cmd_taken && command_queue.size() != 0) begin
      cmd_data = command_queue[0].word;
      return;
    end
    if (command_queue.size() != 0 && (rst_core_n == 1'b0 || !chance(cmd_gap_percent))) begin
      cmd_valid = 1'b1;
      cmd_data = command_queue[0].word;
    end else begin
      cmd_valid = 1'b0;
      cmd_data = {4'hF, 60'(random32())};
    end
  endfunction

  // Residual port
  function automatic void monitor_residual();
    res_taken = 1'b0;
    if (!port_open(DOMAIN_CORE)) begin
      if (port_judged_closed(DOMAIN_CORE))
        check_closed("res_ready", res_ready, DOMAIN_CORE);
      return;
    end
    port_seen_open(DOMAIN_CORE, res_ready);
    if (res_valid && res_ready === 1'b1) begin
      res_taken = 1'b1;
      if (residual_dummy)
        error("bench: a placeholder residual beat was taken");
      else if (residual_taken >= residual_allowed)
        error($sformatf("residual beat %0d taken before the command of its fetch unit", residual_taken));
      else if (residual_queue.size() == 0)
        error("bench: residual queue empty");
      if (!residual_dummy && residual_queue.size() != 0) begin
        void'(residual_queue.pop_front());
        residual_taken++;
      end
    end
  endfunction

  function automatic void drive_residual();
    // Offered while the port is closed, so that a res_ready that is not gated shows up
    if (port_closed(DOMAIN_CORE)) begin
      res_valid = 1'b1;
      res_data = {14{random32()}};
      residual_dummy = 1'b1;
      return;
    end
    if (res_valid && !res_taken && !residual_dummy)
      return;
    residual_dummy = 1'b0;
    if (residual_queue.size() != 0 && (residual_limit < 0 || residual_taken < residual_limit)
        && !chance(res_gap_percent)) begin
      res_valid = 1'b1;
      res_data = residual_queue[0];
    end else begin
      res_valid = 1'b0;
      res_data = {14{random32()}};
    end
  endfunction

  // Loop-filter port: every beat against the reference
  function automatic void report_lf_mismatch(expect_t entry);
    int shown;
    shown = 0;
    for (int component = 0; component < component_count; component++)
      for (int half = 0; half < beat_halves; half++)
        for (int sample = 0; sample < line_samples; sample++) begin
          int offset;
          offset = (component * 16 + half * 8 + sample) * 8;
          if (lf_data[offset +: 8] !== entry.data[offset +: 8] && shown < 3) begin
            $display("  component %0d sample (%0d,%0d): got %0d expected %0d", component,
                     int'(entry.unit_x) + sample, int'(entry.unit_y) + 2 * int'(entry.beat) + half,
                     lf_data[offset +: 8], entry.data[offset +: 8]);
            shown++;
          end
        end
    error($sformatf("loop-filter beat %0d of unit (%0d,%0d) in block %0d, CTU %0d of picture %0d differs",
                    entry.beat, entry.unit_x, entry.unit_y, entry.block, entry.ctu, entry.picture));
  endfunction

  function automatic void monitor_lf(longint edge_index);
    expect_t entry;
    logic [63:0] case_entry;
    longint key;
    lf_taken = 1'b0;
    if (!port_open(DOMAIN_CORE)) begin
      if (port_judged_closed(DOMAIN_CORE))
        check_closed("lf_valid", lf_valid, DOMAIN_CORE);
      lf_waiting = 1'b0;
      return;
    end
    port_seen_open(DOMAIN_CORE, lf_valid);
    if (lf_waiting) begin
      if (lf_valid !== 1'b1)
        error("lf_valid fell before the beat was taken");
      else if (lf_data !== lf_waiting_data)
        error("lf_data changed while lf_valid waited for lf_ready");
    end
    if (lf_valid === 1'b1 && lf_ready) begin
      lf_taken = 1'b1;
      if (expect_queue.size() == 0) begin
        error("loop-filter beat that no command asked for");
      end else begin
        entry = expect_queue.pop_front();
        if (lf_data !== entry.data)
          report_lf_mismatch(entry);
        lf_last_beat = int'(entry.beat);
        lf_unit_beats.push_back(entry);
        lf_unit_data.push_back(lf_data);
        if (entry.beat == 2'd3) begin
          foreach (lf_unit_beats[index])
            store_beat(lf_unit_beats[index], lf_unit_data[index], edge_index);
          lf_unit_beats.delete();
          lf_unit_data.delete();
        end
        key = ctu_key(int'(entry.picture), int'(entry.ctu));
        if (ctu_last_sequence.exists(key) && ctu_last_sequence[key] == longint'(entry.serial)) begin
          ctu_done_sequence[key] = longint'(entry.serial);
          ctu_done_edge[key] = edge_index;
        end
        if (entry.block_end && measuring)
          block_done_edge.push_back(edge_index);
        if (checking_cases) begin
          for (int index = 0; index < beat_samples; index++)
            unit_checksum = (unit_checksum ^ 32'(lf_data[index * 8 +: 8])) * 32'h0100_0193;
          if (entry.beat == 2'd3) begin
            if (case_unit_queue.size() == 0) begin
              error("model case: more fetch units than the model gave");
            end else begin
              case_entry = case_unit_queue.pop_front();
              if (case_entry[63:54] != 10'(entry.unit_x / 8) || case_entry[53:44] != 10'(entry.unit_y / 8))
                error($sformatf("model case: unit at (%0d,%0d), model has (%0d,%0d)", entry.unit_x, entry.unit_y,
                                case_entry[63:54] * 8, case_entry[53:44] * 8));
              else if (case_entry[31:0] != unit_checksum)
                error($sformatf("model case: unit (%0d,%0d) checksum %h, model %h", entry.unit_x, entry.unit_y,
                                unit_checksum, case_entry[31:0]));
              case_units_checked++;
            end
            unit_checksum = 32'h811C_9DC5;
          end
        end
      end
      lf_beats++;
      lf_last_edge = edge_index;
    end
    lf_waiting = lf_valid === 1'b1 && !lf_ready;
    lf_waiting_data = lf_data;
  endfunction

  function automatic void drive_lf();
    if (lf_ready_script.size() != 0) begin
      lf_ready = 1'(lf_ready_script.pop_front());
      return;
    end
    if (!rst_core_n || port_closed(DOMAIN_CORE)) begin
      lf_ready = 1'b1;
      return;
    end
    if (lf_stall_left > 0) begin
      lf_stall_left--;
      lf_ready = 1'b0;
    end else if (lf_stall_burst > 0 && chance(1)) begin
      lf_stall_left = random_range(1, lf_stall_burst);
      lf_ready = 1'b0;
    end else begin
      lf_ready = !chance(lf_stall_percent);
    end
  endfunction

  // Frame-store reads, on clk_mem edges
  function automatic bit ctu_visible(int picture_index, int ctu, longint edge_index, output longint age);
    longint key;
    key = ctu_key(picture_index, ctu);
    age = -1;
    if (!ctu_done_sequence.exists(key) || !ctu_last_sequence.exists(key))
      return 1'b0;
    if (ctu_done_sequence[key] != ctu_last_sequence[key])
      return 1'b0;
    age = edge_index - ctu_done_edge[key];
    if (age - longint'(picture_config[picture_index].fs_visible) < closest_read)
      closest_read = age - longint'(picture_config[picture_index].fs_visible);
    return age >= longint'(picture_config[picture_index].fs_visible);
  endfunction

  function automatic void accept_read(longint edge_index);
    burst_t burst;
    read_t entry;
    int found;
    longint age;
    logic [39:0] address;
    address = axi_araddr;
    if (axi_arsize != 3'd3)
      error($sformatf("axi_arsize %0d, not 3", axi_arsize));
    if (axi_arburst != 2'd1)
      error($sformatf("axi_arburst %0d, not INCR", axi_arburst));
    if (axi_arlen > 8'd1)
      error($sformatf("axi_arlen %0d, not 0 or 1", axi_arlen));
    if (address[2:0] != 3'd0)
      error($sformatf("axi_araddr %h not 8-byte aligned", address));
    if (axi_arlen == 8'd1 && address[11:3] == 9'h1FF)
      error($sformatf("burst at %h crosses a 4 KB line", address));
    foreach (burst_queue[index])
      if (burst_queue[index].id == axi_arid)
        error($sformatf("axi_arid %0d reused while its burst is outstanding", axi_arid));
    found = -1;
    foreach (read_queue[index])
      if (found < 0 && read_queue[index].address == address && 8'(read_queue[index].beats) == axi_arlen + 8'd1)
        found = index;
    if (found < 0) begin
      error($sformatf("frame-store read at %h, %0d beats, that no fetch unit needs", address, axi_arlen + 1));
    end else begin
      entry = read_queue[found];
      read_queue.delete(found);
      if (!ctu_visible(int'(entry.picture), int'(entry.ctu_first), edge_index, age))
        error($sformatf("read at %h of CTU %0d issued %0d cycles after the CTU left the loop-filter port (FS_VISIBLE %0d)",
                        address, entry.ctu_first, age, picture_config[int'(entry.picture)].fs_visible));
      else if (!ctu_visible(int'(entry.picture), int'(entry.ctu_second), edge_index, age))
        error($sformatf("read at %h of CTU %0d issued %0d cycles after the CTU left the loop-filter port (FS_VISIBLE %0d)",
                        address, entry.ctu_second, age, picture_config[int'(entry.picture)].fs_visible));
    end
    burst.id = axi_arid;
    burst.address = address;
    burst.beats = axi_arlen == 8'd0 ? 2'd1 : 2'd2;
    burst.sent = 2'd0;
    burst.due = edge_index + 2 * longint'(random_range(read_latency_min, read_latency_max));
    burst.data_first = fs_word(address);
    burst.data_second = fs_word(address + 40'd8);
    burst.response_first = poisoned.exists(longint'(address)) ? poisoned[longint'(address)] : 2'd0;
    burst.response_second = poisoned.exists(longint'(address + 40'd8)) ? poisoned[longint'(address + 40'd8)] : 2'd0;
    burst_queue.push_back(burst);
    reads_issued++;
    if (burst_queue.size() > most_outstanding)
      most_outstanding = burst_queue.size();
    if (burst_queue.size() > OUTSTANDING_READS)
      error($sformatf("%0d frame-store bursts outstanding, more than %0d", burst_queue.size(), OUTSTANDING_READS));
  endfunction

  function automatic void monitor_axi(longint edge_index);
    int index;
    r_taken = 1'b0;
    if (!port_open(DOMAIN_MEM)) begin
      if (port_judged_closed(DOMAIN_MEM)) begin
        check_closed("axi_arvalid", axi_arvalid, DOMAIN_MEM);
        check_closed("axi_rready", axi_rready, DOMAIN_MEM);
      end
      ar_waiting = 1'b0;
      return;
    end
    port_seen_open(DOMAIN_MEM, axi_rready);
    if (port_state[DOMAIN_MEM] == PORT_OPEN && axi_rready !== 1'b1) begin
      if (core_in_sequence && core_high_edges != 0)
        error($sformatf("axi_rready is %b at core edge E%0d of the reset, %0d edges after the pin was seen high",
                        axi_rready, core_edge, core_high_edges));
      else
        error($sformatf("axi_rready is %b while the block is out of reset", axi_rready));
    end
    if (ar_waiting) begin
      if (axi_arvalid !== 1'b1)
        error("axi_arvalid fell before axi_arready");
      else if ({axi_arid, axi_araddr, axi_arlen, axi_arsize, axi_arburst} != ar_waiting_fields)
        error("AR address or control changed while axi_arvalid waited");
    end
    if (axi_arvalid === 1'b1 && axi_arready)
      accept_read(edge_index);
    ar_waiting = axi_arvalid === 1'b1 && !axi_arready;
    ar_waiting_fields = {axi_arid, axi_araddr, axi_arlen, axi_arsize, axi_arburst};

    if (axi_rvalid) begin
      if (axi_rready === 1'b1) begin
        r_taken = 1'b1;
        index = -1;
        foreach (burst_queue[position])
          if (burst_queue[position].id == axi_rid)
            index = position;
        if (index >= 0) begin
          if (axi_rresp != 2'd0)
            read_errors_returned++;
          burst_queue[index].sent++;
          if (burst_queue[index].sent == burst_queue[index].beats) begin
            // Order of the two halves of a row split at a 4 KB line
            if (burst_queue[index].beats == 2'd1 && burst_queue[index].address[11:0] == 12'hFF8)
              foreach (burst_queue[other])
                if (burst_queue[other].address == burst_queue[index].address + 40'd8)
                  split_left_first++;
            if (burst_queue[index].beats == 2'd1 && burst_queue[index].address[11:0] == 12'h000)
              foreach (burst_queue[other])
                if (burst_queue[other].address == burst_queue[index].address - 40'd8)
                  split_right_first++;
            burst_queue.delete(index);
            burst_in_progress = -1;
          end else begin
            burst_in_progress = int'(axi_rid);
          end
        end
      end
    end
  endfunction

  function automatic void drive_axi(longint edge_index);
    int choices [$];
    int pick;
    axi_arready = rst_core_n ? chance(arready_percent) : 1'b1;
    // The interconnect is reset with the core. Stray R beats go on while the port is closed, to show
    // that they are ignored.
    if (!rst_core_n || port_closed(DOMAIN_MEM)) begin
      axi_rvalid = port_closed(DOMAIN_MEM) && r_noise_when_closed && chance(50);
      r_noise = 1'b1;
      axi_rid = 6'(random32());
      axi_rdata = {2{random32()}};
      axi_rresp = 2'(random32());
      axi_rlast = 1'(random32());
      return;
    end
    if (r_noise)
      axi_rvalid = 1'b0;
    r_noise = 1'b0;
    if (axi_rvalid && !r_taken)
      return;
    pick = -1;
    if (burst_in_progress >= 0 && !read_interleave)
      foreach (burst_queue[index])
        if (int'(burst_queue[index].id) == burst_in_progress)
          pick = index;
    if (pick < 0) begin
      foreach (burst_queue[index])
        if (burst_queue[index].due <= edge_index)
          choices.push_back(index);
      if (choices.size() != 0)
        pick = choices[random_range(0, choices.size() - 1)];
    end
    if (pick < 0) begin
      axi_rvalid = 1'b0;
      axi_rdata = {2{random32()}};
      return;
    end
    axi_rvalid = 1'b1;
    axi_rid = burst_queue[pick].id;
    axi_rdata = burst_queue[pick].sent == 2'd0 ? burst_queue[pick].data_first : burst_queue[pick].data_second;
    axi_rresp = burst_queue[pick].sent == 2'd0 ? burst_queue[pick].response_first : burst_queue[pick].response_second;
    axi_rlast = burst_queue[pick].sent + 2'd1 == burst_queue[pick].beats;
  endfunction

  // One clk_core edge: sample before it, drive after it
  function automatic void core_pre_edge();
    longint edge_index;
    edge_index = core_cycle + 1;
    edge_is_cmd = divided_edge(edge_index, 4);
    edge_is_mem = divided_edge(edge_index, 2);
    if (divider_aligned && edge_index == align_edge)
      divider_known = 1'b1;
    if (scan_out !== 16'd0 && core_cycle > 64)
      error($sformatf("scan_out %h outside scan mode", scan_out));
    if (scan_capture)
      return;
    apply_store(edge_index);
    core_sequence_edge(rst_core_n);
    if (edge_is_cmd && divider_known)
      monitor_command(edge_index);
    monitor_residual();
    monitor_lf(edge_index);
    if (edge_is_mem && divider_known)
      monitor_axi(edge_index);

    // The divider takes div_align only while all three domains are in reset
    if (div_align) begin
      if (core_surely_in_reset()) begin
        align_edge = edge_index + 1;
        divider_aligned = 1'b1;
      end else if (core_in_sequence && divider_aligned && !divided_edge(edge_index + 1, 4)) begin
        error($sformatf("bench: div_align out of phase at core edge E%0d of a reset, where it may or may not be taken",
                        core_edge));
      end
    end

    // What the domains lose once every port of rst_core_n is closed
    if (!core_state_cleared && port_state[DOMAIN_CMD] == PORT_CLOSED && port_state[DOMAIN_CORE] == PORT_CLOSED
        && port_state[DOMAIN_MEM] == PORT_CLOSED) begin
      core_state_cleared = 1'b1;
      reference_core_reset();
      agents_core_reset();
    end
  endfunction

  function automatic void core_drive();
    if (scan_capture)
      return;
    if (edge_is_cmd)
      drive_command();
    drive_residual();
    drive_lf();
    if (edge_is_mem)
      drive_axi(core_cycle);
  endfunction

  // The AXI interconnect is reset with the core, and reads in flight are forgotten
  function automatic void agents_core_reset();
    burst_queue.delete();
    burst_in_progress = -1;
    axi_rvalid = 1'b0;
    lf_waiting = 1'b0;
    ar_waiting = 1'b0;
    residual_allowed = 0;
    residual_taken = 0;
    residual_limit = -1;
    unit_checksum = 32'h811C_9DC5;
    lf_unit_beats.delete();
    lf_unit_data.delete();
  endfunction
