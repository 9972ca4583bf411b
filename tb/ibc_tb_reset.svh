// Reset tests: the closing edges of each port, cuts in mid-burst, minimum-length resets, test mode

  int cut_residual_units = 0;
  int cut_lf_units = 0;

  // After rst_core_n the command port opens once the core holds the ring's set again
  task automatic expect_first_command();
    longint taken;
    realtime limit;
    taken = commands_taken;
    limit = $realtime + 12 * 20.0 + (LEAVE_RESET_LATEST + 20) * period_ns;
    while (commands_taken == taken && $realtime < limit)
      @(posedge clk_core);
    if (commands_taken == taken)
      error("no command taken within 12 clk_ring cycles of the core ports opening");
  endtask

  function automatic void core_reloads_from_ring();
    if (ring_committed && rst_ring_n) begin
      active_config = committed_config;
      core_has_set = 1'b1;
      picture_config[picture_id] = active_config;
    end
  endfunction

  // The pin is low from the first edge after the call
  task automatic wait_core_state_lost();
    longint limit;
    @(posedge clk_core);
    limit = core_cycle + 40;
    while (!core_state_cleared && core_cycle < limit)
      @(posedge clk_core);
    if (!core_state_cleared)
      error("bench: the ports of rst_core_n were not all closed 40 cycles after the fall");
  endtask

  // rst_core_n low for length clk_core cycles from now, whatever the caller waits for meanwhile
  task automatic core_pin_low(int length, output realtime asserted);
    rst_core_n = 1'b0;
    asserted = $realtime;
    fork
      begin
        #(length * period_ns);
        rst_core_n = 1'b1;
      end
    join_none
  endtask

  // rst_core_n falls at offset into the given core cycle of a clk_cmd period. wanted picks what should
  // be live at the fall: 1 a command with cmd_ready high, 2 a residual beat or an AR request, 3 a command
  // that waits for cmd_ready.
  task automatic core_reset_fall(int phase, real offset, int wanted, int length, output realtime asserted);
    longint limit;
    bit live;
    limit = core_cycle + 3000;
    do begin
      @(posedge clk_core);
      #(period_ns * offset);
      live = wanted == 0 || (wanted == 1 && cmd_valid && cmd_ready === 1'b1)
             || (wanted == 2 && ((res_valid && !residual_dummy && res_ready === 1'b1) || axi_arvalid === 1'b1))
             || (wanted == 3 && cmd_valid && cmd_ready !== 1'b1);
    end while (((core_cycle - align_edge) & 3) != longint'(phase) || (!live && core_cycle < limit));
    if (!live)
      $display("%s: no live handshake found for the reset in phase %0d", test_name, phase);
    core_pin_low(length, asserted);
  endtask

  // Once every port is closed the bench forgets what was in flight and queues the next picture start.
  // div_align comes at E12 to E24, where it may move the divider to a new phase.
  task automatic core_reset_complete(realtime asserted, int length, bit set_lost = 1'b0);
    wait_core_state_lost();
    if (set_lost)
      cmd_ready_must_stay_low = 1'b1;
    send_picture_start();
    pulse_div_align_in_reset();
    while (!rst_core_n)
      @(posedge clk_core);
  endtask

  task automatic core_reset_at(int phase, real offset, int length, int wanted = 0, bit set_lost = 1'b0);
    realtime asserted;
    core_reset_fall(phase, offset, wanted, length, asserted);
    core_reset_complete(asserted, length, set_lost);
  endtask

  // Both pins, rst_ring_n first. rst_core_n falls up to 35 ns later, clear of a clk_core edge, and
  // stays low for at least its minimum and until 4 clk_ring cycles after rst_ring_n fell.
  task automatic both_resets(int ring_cycles_low, bit set_lost);
    realtime ring_fell;
    realtime asserted;
    int length;
    @(posedge clk_ring);
    #5.0;
    rst_ring_n = 1'b0;
    ring_fell = $realtime;
    ring_model_reset();
    #(0.1 * random_range(0, 330));
    @(posedge clk_core);
    #(period_ns * 0.1 * random_range(1, 8));
    length = int'($ceil((ring_fell + 4 * 20.0 - $realtime) / period_ns));
    if (length < CORE_RESET_CYCLES)
      length = CORE_RESET_CYCLES;
    core_pin_low(length, asserted);
    fork
      begin
        #(ring_fell + ring_cycles_low * 20.0 - $realtime);
        rst_ring_n = 1'b1;
      end
      core_reset_complete(asserted, length, set_lost);
    join
  endtask

  // The node passes flits from the sixth ring edge after the release
  task automatic ring_wait_open();
    while (!port_open(DOMAIN_RING))
      @(posedge clk_ring);
  endtask

  // rst_ring_n low for exactly cycles ring periods, from 5 ns after a ring edge
  task automatic ring_reset_exact(int cycles, bit first_cycle_read);
    @(posedge clk_ring);
    #5.0;
    rst_ring_n = 1'b0;
    ring_model_reset();
    #(cycles * 20.0);
    rst_ring_n = 1'b1;
    if (first_cycle_read) begin
      // The first flit pushed now is sampled at the second edge after the release
      @(posedge clk_ring);
      #1.0;
      ring_gap(4);
      ring_post(2, 1, REG_ID, 16'h0000);
    end
  endtask

  task automatic test_reset_phase();
    config_t set_a;
    config_t set_b;
    logic [15:0] value;
    realtime asserted;
    int edge_number;
    int phase;
    real offset;
    int lengths [4] = '{CORE_RESET_CYCLES, 9, 30, 70};
    int refused_commands = 0;
    set_a = make_config(128, 192, 128, 40'h00_8000_0000, 40'h00_8100_0000, 40'h00_8200_0000, 120);
    set_b = make_config(192, 128, 192, 40'h00_9000_0000, 40'h00_9100_0000, 40'h00_9200_0000, 90);
    send_picture_start();
    setup_config(set_a);

    // In traffic, with a command offered at the fall, in each core cycle of clk_cmd, early and late.
    // The pin rises before the ports close, during the hold, and after E27 where the rise sets the
    // reopening bound.
    for (int step = 0; step < 8; step++) begin
      send_ctus(0, 6, PART_RANDOM, VECTOR_MIX);
      wait_lf_beats(longint'(random_range(60, 500)));
      if (step == 3)
        fork
          begin
            wait (rst_core_n == 1'b0);
            ring_read(REG_ID, value);
            if (value !== 16'h1BC1)
              error($sformatf("reset_phase: ID %h read through a core reset", value));
          end
        join_none
      core_reset_at(step % 4, step < 4 ? 0.1 : 0.9, lengths[step / 2], step % 2 == 0 ? 1 : 3);
      core_reloads_from_ring();
      send_ctus(0, 2, PART_RANDOM, VECTOR_MIX);
      expect_first_command();
      drain($sformatf("reset_phase in traffic, step %0d", step));
      send_picture_start();
    end

    // From idle, one command first offered at the first or second clk_cmd edge after the fall. It
    // must be taken there if that edge is E7 or earlier, and never after, and a command taken is lost,
    // so the picture after the reset shows nothing of it. The bench forgets its queue at E8, so no
    // command is offered from a third edge.
    for (int step = 0; step < 12; step++) begin
      edge_number = step % 2 + 1;
      phase = (step / 2) % 4;
      offset = step < 8 ? 0.1 : 0.9;
      drain($sformatf("reset_phase before the idle step %0d", step));
      cmd_hold = 1'b1;
      send_block(1, 64, 64, 16, 16, 0, 0);
      do
        @(posedge clk_core);
      while (((core_cycle - align_edge) & 3) != 0);
      if (edge_number == 1)
        cmd_hold = 1'b0;
      repeat (phase) @(posedge clk_core);
      #(period_ns * offset);
      if (cmd_ready !== 1'b1)
        error($sformatf("reset_phase: cmd_ready is %b in an idle block", cmd_ready));
      core_pin_low(CORE_RESET_CYCLES, asserted);
      do
        @(posedge clk_core);
      while (cmd_low_edges < edge_number - 1);
      cmd_hold = 1'b0;
      wait_core_state_lost();
      while (cmd_low_edges < edge_number)
        @(posedge clk_core);
      if (cmd_offer_edge < 0)
        error("bench: no command offered in the idle step");
      else if (cmd_offer_edge <= CLOSE_BY_EDGE[DOMAIN_CMD] && cmd_taken_edge != cmd_offer_edge)
        error($sformatf("reset_phase: a command offered from core edge E%0d after the fall was %s", cmd_offer_edge,
                        cmd_taken_edge < 0 ? "not taken" : $sformatf("taken at E%0d", cmd_taken_edge)));
      else if (cmd_offer_edge > CLOSE_BY_EDGE[DOMAIN_CMD] && cmd_taken_edge >= 0)
        error($sformatf("reset_phase: a command offered from core edge E%0d was taken at E%0d, after the port closed",
                        cmd_offer_edge, cmd_taken_edge));
      else if (cmd_offer_edge > CLOSE_BY_EDGE[DOMAIN_CMD])
        refused_commands++;
      core_reset_complete(asserted, CORE_RESET_CYCLES);
      core_reloads_from_ring();
      send_ctus(0, 3, PART_RANDOM, VECTOR_MIX);
      expect_first_command();
      drain($sformatf("reset_phase after the idle step %0d", step));
      send_picture_start();
    end
    $display("reset_phase: commands taken at core edges E1 to E11 after the fall: %p, %0d offered later and refused",
             closing_commands, refused_commands);

    // Both resets, rst_core_n released first with a command waiting, rst_ring_n later. rst_core_n
    // stays low for 4 clk_ring cycles after rst_ring_n fell.
    send_ctus(0, 3, PART_RANDOM, VECTOR_MIX);
    wait_lf_beats(100);
    @(posedge clk_ring);
    #3.0;
    rst_ring_n = 1'b0;
    ring_model_reset();
    core_reset_at(random_range(0, 3), 0.4, 4 * 20 + 10, 0, 1'b1);
    ring_cycles(RING_RESET_CYCLES);
    ring_reset_release(1'b1);
    ring_flush();
    ring_cycles(30);
    setup_config(set_b);
    send_ctus(0, 6, PART_RANDOM, VECTOR_MIX);
    drain("reset_phase after both resets");
    check_status("reset_phase after both resets");
    test_picture_wait();
  endtask

  task automatic test_reset_burst();
    config_t configuration;
    config_t other;
    realtime asserted;
    int delivered;
    int beat;
    logic [15:0] value;
    configuration = make_config(192, 128, 192, 40'h00_C000_0000, 40'h00_C100_0000, 40'h00_C200_0000, 100);
    other = make_config(128, 128, 128, 40'h00_D000_0000, 40'h00_D100_0000, 40'h00_D200_0000, 150);
    send_picture_start();
    setup_config(configuration);

    // Residual port: the fall comes just after beat 1, 2 or 3 of a unit, and the bench offers no more
    // than the rest of that unit, so the port closes inside it
    for (int step = 0; step < 6; step++) begin
      send_ctus(0, 4, PART_LARGE, VECTOR_BANK);
      wait_lf_beats(longint'(random_range(20, 200)));
      delivered = step % 3 + 1;
      do
        @(posedge clk_core);
      while (!(res_taken && residual_taken % 4 == delivered));
      residual_limit = residual_taken + random_range(0, 3 - delivered);
      #(period_ns * 0.1);
      core_pin_low(CORE_RESET_CYCLES, asserted);
      while (!port_closed(DOMAIN_CORE))
        @(posedge clk_core);
      if (residual_taken % 4 != 0)
        cut_residual_units++;
      $display("reset_burst: residual port closed with %0d beats of a unit taken", residual_taken % 4);
      core_reset_complete(asserted, CORE_RESET_CYCLES);
      core_reloads_from_ring();
      send_ctus(0, 3, PART_RANDOM, VECTOR_MIX);
      expect_first_command();
      drain($sformatf("reset_burst residual step %0d", step));
      send_picture_start();
    end
    if (cut_residual_units == 0)
      error("reset_burst: the residual port never closed inside a unit");

    // Loop-filter port: the fall comes just after a beat, and lf_ready for E1 to E4 is scripted so that
    // the unit is cut, once with a beat taken at E4 itself
    for (int step = 0; step < 6; step++) begin
      send_ctus(0, 4, PART_LARGE, VECTOR_BANK);
      wait_lf_beats(longint'(random_range(20, 200)));
      beat = step % 3;
      do
        @(posedge clk_core);
      while (!(lf_taken && lf_last_beat == beat));
      case (step)
        0: lf_ready_script = '{1, 0, 0, 1};
        1: lf_ready_script = '{0, 0, 0, 1};
        default: lf_ready_script = '{0, 0, 0, 0};
      endcase
      #(period_ns * 0.1);
      core_pin_low(CORE_RESET_CYCLES, asserted);
      while (!port_closed(DOMAIN_CORE))
        @(posedge clk_core);
      if (lf_unit_beats.size() != 0)
        cut_lf_units++;
      $display("reset_burst: loop-filter port closed with %0d beats of a unit taken", lf_unit_beats.size());
      core_reset_complete(asserted, CORE_RESET_CYCLES);
      core_reloads_from_ring();
      send_ctus(0, 3, PART_RANDOM, VECTOR_MIX);
      expect_first_command();
      drain($sformatf("reset_burst loop-filter step %0d", step));
      send_picture_start();
    end
    if (cut_lf_units == 0)
      error("reset_burst: the loop-filter port never closed inside a unit");

    // Ring: a write to this node, then a packet to another node, with the header of the first at
    // ring edge E1 to E4 after the fall. Flits at E1 and E2 pass, the one at E3 is taken but does not
    // leave, later ones are dropped, and the write is undone by the reset.
    for (int step = 0; step < 4; step++) begin
      send_ctus(0, 2, PART_RANDOM, VECTOR_MIX);
      wait_lf_beats(40);
      ring_flush();
      @(posedge clk_ring);
      #1.0;
      ring_gap(step);
      ring_transmit.push_back({1'b1, 2'd1, 6'd1, 8'h01});
      ring_transmit.push_back({1'b1, 16'h0100});
      ring_transmit.push_back({1'b1, 2'd1, 6'd9, 8'h22});
      ring_transmit.push_back({1'b1, 16'hBEEF});
      #4.0;
      rst_ring_n = 1'b0;
      ring_cycles(8);
      if (ring_transmit.size() != 0)
        error("bench: ring flits left after the ring reset");
      ring_responses.delete();
      ring_reset_release(1'b1);
      ring_flush();
      ring_read(8'h01, value);
      if (value !== 16'd0)
        error($sformatf("reset_burst: PIC_WIDTH reads %h after a ring reset", value));
      drain($sformatf("reset_burst ring step %0d", step));
      check_config_bits($sformatf("reset_burst ring step %0d", step), 3'b000, 3'b001);
      setup_config(step % 2 == 0 ? other : configuration);
      send_picture_start();
    end
    $display("reset_burst: %0d units cut at the residual port, %0d at the loop-filter port", cut_residual_units,
             cut_lf_units);
    send_ctus(0, 4, PART_RANDOM, VECTOR_MIX);
    drain("reset_burst");
    check_status("reset_burst");
  endtask

  // Test mode with scan_en low: the divided clocks and the ring logic run on every clk_core edge, and
  // the pins drive run and open of every domain without the sequencers
  // Handshake outputs in the order cmd_ready, res_ready, lf_valid, axi_arvalid, axi_rready, ring_out_valid
  function automatic logic [5:0] handshake_outputs();
    return {cmd_ready, res_ready, lf_valid, axi_arvalid, axi_rready, ring_out_valid};
  endfunction

  task automatic scan_drive_point();
    @(posedge clk_core);
    #(period_ns * 0.2);
  endtask

  task automatic scan_sample_point();
    #(period_ns * 0.75);
  endtask

  // Switched while clk_core and clk_ring are both low, so the ring clock select makes no edge
  task automatic set_test_mode(logic value);
    @(negedge clk_ring);
    @(negedge clk_core);
    #(period_ns * 0.1);
    test_mode = value;
  endtask

  // Each flit leaves one clk_core edge after it arrives, as the expected flit of the same index.
  // Returns at the drive point of the cycle in which the last flit is on ring_out, before it is checked.
  task automatic scan_ring_pass(logic [15:0] flits [$], logic [15:0] expected [$], string where);
    foreach (flits[index]) begin
      scan_drive_point();
      ring_in_valid = 1'b1;
      ring_in_data = flits[index];
      scan_sample_point();
      if (index == 0 && ring_out_valid !== 1'b0)
        error($sformatf("test mode %s: ring_out_valid %b before the first flit", where, ring_out_valid));
      if (index != 0 && (ring_out_valid !== 1'b1 || ring_out_data !== expected[index - 1]))
        error($sformatf("test mode %s: ring out %b %h, expected flit %0d (%h) one clk_core edge after it arrived",
                        where, ring_out_valid, ring_out_data, index - 1, expected[index - 1]));
    end
    scan_drive_point();
    ring_in_valid = 1'b0;
  endtask

  // Models back to their power-up state, for a reset that starts from unknown registers
  function automatic void bench_power_up_state();
    divider_aligned = 1'b0;
    divider_known = 1'b0;
    sequencers = '{default: '0};
    sequencer_known = '{default: 1'b0};
    port_state = '{default: PORT_UNKNOWN};
    core_in_sequence = 1'b0;
    core_edge = 0;
    core_high_edges = 0;
    core_first_high_edge = 0;
    cmd_low_edges = 0;
    core_state_cleared = 1'b0;
    cmd_taken = 1'b0;
    res_taken = 1'b0;
    lf_taken = 1'b0;
    r_taken = 1'b0;
    residual_dummy = 1'b0;
    expect_ring_valid = 1'b0;
    expect_ring_deliver = 1'b0;
    ring_header_next = 1'b1;
    agents_core_reset();
  endfunction

  task automatic test_mode_capture(config_t configuration);
    logic [15:0] flits [$];
    logic [15:0] expected [$];
    logic [5:0] outputs;
    longint limit;

    // Two packets for node 9, then a read of PIC_WIDTH, which the ring reset must clear
    for (int packet = 0; packet < 2; packet++) begin
      flits.push_back({2'd1, 6'd9, 8'(random32())});
      flits.push_back(16'(random32()));
    end
    flits.push_back({2'd2, 6'd1, 8'h01});
    flits.push_back(16'(random32()));
    expected = flits;
    expected[4] = {2'd3, 6'd1, 8'h01};
    expected[5] = staging[1];

    // One external 8x8 unit whose first loop-filter beat waits for lf_ready, every input port idle
    ring_flush();
    lf_stall_percent = 100;
    send_picture_start();
    send_block(1, 0, 0, 8, 8, 0, 0);
    limit = core_cycle + 2000;
    while ((command_queue.size() != 0 || residual_queue.size() != 0 || lf_valid !== 1'b1) && core_cycle < limit)
      @(posedge clk_core);
    scan_capture = 1'b1;
    lf_stall_percent = 0;
    scan_drive_point();
    cmd_valid = 1'b0;
    res_valid = 1'b0;
    lf_ready = 1'b0;
    axi_arready = 1'b1;
    axi_rvalid = 1'b0;
    ring_in_valid = 1'b0;
    scan_en = 1'b0;
    set_test_mode(1'b1);
    scan_drive_point();
    scan_sample_point();
    if (cmd_ready !== 1'b1 || lf_valid !== 1'b1 || axi_rready !== 1'b1)
      error($sformatf("bench: cmd_ready %b, lf_valid %b and axi_rready %b in test mode, where all three should be high",
                      cmd_ready, lf_valid, axi_rready));

    // Both pins fall while the last flit is on ring_out and cmd_ready, lf_valid and axi_rready are
    // high. Every handshake output must be 0 before the next clk_core edge. Flits offered meanwhile
    // are dropped.
    scan_ring_pass(flits, expected, "before the reset");
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    for (int cycle = 0; cycle < 4; cycle++) begin
      if (cycle != 0)
        scan_drive_point();
      ring_in_valid = 1'b1;
      ring_in_data = {2'd1, 6'd9, 8'(random32())};
      scan_sample_point();
      outputs = handshake_outputs();
      if (outputs !== 6'd0)
        error($sformatf("test mode: %0d cycles after both pins fell, handshake outputs %b", cycle, outputs));
    end

    // Both pins rise: axi_rready is back after one clk_core edge, cmd_ready waits for a new COMMIT
    scan_drive_point();
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;
    ring_in_valid = 1'b0;
    for (int cycle = 0; cycle < 4; cycle++) begin
      if (cycle != 0)
        scan_drive_point();
      scan_sample_point();
      if (cycle != 0 && axi_rready !== 1'b1)
        error($sformatf("test mode: axi_rready %b %0d cycles after both pins rose", axi_rready, cycle));
      if ({cmd_ready, lf_valid, axi_arvalid, ring_out_valid} !== 4'd0)
        error($sformatf("test mode: %0d cycles after both pins rose, cmd_ready lf_valid axi_arvalid ring_out_valid = %b",
                        cycle, {cmd_ready, lf_valid, axi_arvalid, ring_out_valid}));
    end
    expected[5] = staging_reset(1);
    scan_ring_pass(flits, expected, "after the reset");
    scan_sample_point();
    if (ring_out_valid !== 1'b1 || ring_out_data !== expected[$])
      error($sformatf("test mode: PIC_WIDTH reads %b %h after the ring reset, expected %h", ring_out_valid, ring_out_data,
                      expected[$]));

    // Leave with both pins low, then the reset of power-up
    scan_drive_point();
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    scan_sample_point();
    if (handshake_outputs() !== 6'd0)
      error($sformatf("test mode: handshake outputs %b with both pins low before leaving", handshake_outputs()));
    set_test_mode(1'b0);
    bench_power_up_state();
    scan_capture = 1'b0;
    power_on();
    $display("test mode: %0d flits passed on clk_core", 2 * flits.size());

    send_picture_start();
    setup_config(configuration);
    send_ctus(0, 3, PART_RANDOM, VECTOR_MIX);
    drain("after test mode");
    check_status("after test mode");
  endtask

  // Both pins held for exactly their minimum, alone and together, from random traffic and during the
  // transfer that a COMMIT starts. The run ends with a reset in test mode and the one that leaves it.
  task automatic test_reset_minimum();
    config_t sets [2];
    config_t next;
    int kind;
    int commits_before;
    sets[0] = make_config(128, 128, 128, 40'h00_A000_0000, 40'h00_A100_0000, 40'h00_A200_0000, 100);
    sets[1] = make_config(192, 128, 192, 40'h00_B000_0000, 40'h00_B100_0000, 40'h00_B200_0000, 140);
    send_picture_start();
    setup_config(sets[0]);

    for (int iteration = 0; iteration < 48; iteration++) begin
      send_ctus(0, 3, PART_LARGE, VECTOR_MIX);
      kind = iteration % 3;
      next = sets[(iteration / 3) % 2];
      if (iteration < 12) begin
        wait_lf_beats(longint'(random_range(0, 300)));
        repeat (random_range(0, 40)) @(posedge clk_core);
      end else begin
        wait_lf_beats(20);
        post_config(next);
        ring_flush();
        commits_before = commit_count;
        ring_write(REG_COMMIT, 16'd1);
        while (commit_count == commits_before)
          @(posedge clk_ring);
        ring_cycles((iteration - 12) / 3);
        repeat (random_range(0, 19)) @(posedge clk_core);
      end

      case (kind)
        0: begin
          core_reset_at(random_range(0, 3), 0.1 * random_range(1, 9), CORE_RESET_CYCLES, iteration % 2 == 0 ? 2 : 0);
          core_reloads_from_ring();
          expect_first_command();
          ring_flush();
        end
        1: begin
          ring_reset_exact(RING_RESET_CYCLES, 1'b1);
          ring_flush();
          drain($sformatf("reset_minimum %0d", iteration));
          setup_config(next);
          send_picture_start();
        end
        default: begin
          both_resets(RING_RESET_CYCLES, 1'b1);
          ring_wait_open();
          setup_config(next);
        end
      endcase
      if (iteration % 12 == 11) begin
        drain($sformatf("reset_minimum %0d", iteration));
        check_status($sformatf("reset_minimum %0d", iteration));
      end
    end
    drain("reset_minimum");
    check_status("reset_minimum");

    test_mode_capture(sets[1]);
  endtask
