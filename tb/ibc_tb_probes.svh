// Runs aimed at corners of the control logic that the other runs reach only by chance

  // CTUs that wait in the visibility tracker behind an older one. Each must become visible
  // FS_VISIBLE cycles after its own last beat, not when the entry ahead of it leaves.
  task automatic test_visibility_queue();
    config_t configuration;

    // One CTU row 8 samples high, so a CTU is 8 units and CTUs 0 and 1 wait in the tracker together
    configuration = make_config(512, 8, 512, 40'h00_1300_0000, 40'h00_1400_0000, 40'h00_1500_0000, 400);
    setup_config(configuration);
    send_picture_start();
    for (int ctu = 0; ctu < 3; ctu++)
      send_block(1, ctu * 64, 0, 64, 8, 0, 0);
    send_block(0, 192, 0, 64, 8, -128, 0);
    drain("visibility_queue two back");

    // The tracker entry of a CTU that has wholly left before the next CTU's first unit is emitted
    // never starts, and only the idle rule frees it. Each CTU therefore starts with a bank read of its
    // left neighbor, which never waits, and CTUs 3 and 7 then read two back.
    lf_stall_percent = 20;
    lf_stall_burst = 60;
    send_picture_start();
    send_block(1, 0, 0, 64, 8, 0, 0);
    for (int ctu = 1; ctu < 8; ctu++) begin
      send_block(0, ctu * 64, 0, 32, 8, -61, 0);
      send_block(0, ctu * 64 + 32, 0, 32, 8, ctu % 4 == 3 ? ctu - 157 : -32, 0);
    end
    drain("visibility_queue chain");
    lf_stall_percent = 0;
    lf_stall_burst = 0;

    $display("visibility_queue: %0d remote units, %0d bursts, closest read %0d cycles after FS_VISIBLE",
             remote_units, reads_issued, closest_read);
    check_status("visibility_queue");
  endtask

  // A counter or flag read once the status copy has caught up with the core
  task automatic read_settled(int register, output logic [15:0] value);
    ring_cycles(12);
    ring_read(register, value);
  endtask

  // Vector rule 4 with CTU rows or columns of 64 or more (Myeik-IBC interface, section Outcomes of a block
  // command): a valid copy in a slice that starts at CTU 191 of a picture 128 CTUs wide, and a reference
  // into the skipped CTUs before a slice at CTU 100 of a picture one CTU wide and 128 high. The bench's
  // own reference is held to the rule on both first.
  task automatic test_slice_ctu();
    logic [15:0] count_before;
    logic [15:0] count_after;
    logic [5:1] broken;
    int reads_before;

    // 8192x192: CTU 191 is (4032,64), CTU 192 is (4096,64)
    setup_config(make_config(8192, 192, 8192, 40'h00_2300_0000, 40'h00_2400_0000, 40'h00_2500_0000, 100));
    send_picture_start();
    send_block(1, 0, 0, 64, 64, 0, 0);
    send_block(1, 64, 0, 64, 64, 0, 0);
    send(slice_start_word(191));
    send_block(1, 4032, 64, 64, 64, 0, 0);
    send_block(1, 4096, 64, 8, 8, 0, 0);
    broken = broken_rules(4104, 64, 8, 8, -8, 0);
    if (broken != 5'd0)
      error($sformatf("slice_ctu: the bench reference breaks rules %b of the copy at (4104,64) with vector (-8,0)",
                      broken));
    drain("slice_ctu 8192x192 externals");
    read_settled(REG_BV_ERRORS, count_before);
    send_block(0, 4104, 64, 8, 8, -8, 0);
    drain("slice_ctu 8192x192 copy");
    read_settled(REG_BV_ERRORS, count_after);
    if (count_after != count_before)
      error({"slice_ctu 8192x192: the copy at (4104,64) reads (4096,64) in CTU 192 of a slice from CTU 191,",
             $sformatf(" which rule 4 allows, but BV_ERRORS went from %0d to %0d", count_before, count_after)});

    // 64x8192: the reference (2,6315) lies in CTU 98, a skipped CTU before the slice at CTU 100. A long
    // FS_VISIBLE holds back the reads of a copy that is wrongly taken as valid, so that the count is
    // judged before them.
    setup_config(make_config(64, 8192, 64, 40'h00_2600_0000, 40'h00_2700_0000, 40'h00_2800_0000, 4000));
    send_picture_start();
    send_block(1, 0, 0, 64, 64, 0, 0);
    send(slice_start_word(100));
    send_block(1, 0, 6400, 64, 32, 0, 0);
    broken = broken_rules(0, 6432, 8, 8, 2, -117);
    if (broken != 5'b01000)
      error($sformatf("slice_ctu: the bench reference breaks rules %b of the copy at (0,6432) with vector (2,-117)",
                      broken));
    drain("slice_ctu 64x8192 external");
    read_settled(REG_BV_ERRORS, count_before);
    reads_before = reads_issued;
    send_block(0, 0, 6432, 8, 8, 2, -117);
    while (command_queue.size() != 0)
      @(posedge clk_core);
    read_settled(REG_BV_ERRORS, count_after);
    if (count_after != count_before + 16'd1)
      error({"slice_ctu 64x8192: the copy at (0,6432) reads (2,6315) in CTU 98, before the slice's first CTU 100,",
             $sformatf(" which breaks rule 4, but BV_ERRORS went from %0d to %0d", count_before, count_after)});
    drain("slice_ctu 64x8192 copy");
    if (reads_issued != reads_before)
      error($sformatf("slice_ctu 64x8192: %0d frame-store bursts for the copy whose reference breaks rule 4",
                      reads_issued - reads_before));
    ring_read(REG_STATUS, count_after);
    if (!count_after[3])
      error($sformatf("slice_ctu 64x8192: STATUS %h without bv_error after a copy that breaks rule 4", count_after));
    check_status("slice_ctu");
  endtask

  // Copies of one CTU, 8x8 in z-scan order, each from the same column of the CTU two back and from its
  // row modulo rows
  function automatic void queue_copies_two_back(int ctu, int rows);
    int unit_x;
    int unit_y;
    for (int code = 0; code < morton_codes; code++) begin
      unit_x = 0;
      unit_y = 0;
      for (int bit_index = 0; bit_index < component_count; bit_index++) begin
        unit_x |= ((code >> (2 * bit_index)) & 1) << bit_index;
        unit_y |= ((code >> (2 * bit_index + 1)) & 1) << bit_index;
      end
      batch_words.push_back(block_word(0, ctu * 64 + unit_x * 8, unit_y * 8, 8, 8, -128,
                                       (unit_y * 8) % rows - unit_y * 8));
    end
  endfunction

  // Throughput of frame-store copies under FS_VISIBLE (Myeik-IBC specification, section Frame-store
  // path). One CTU row, memory answering in 2 to 4 cycles, the loop filter always ready and commands
  // back to back.
  // Each picture goes once with FS_VISIBLE 0 and once with 512, and the two times must stay close:
  //   picture 1: CTUs 0 and 1 external, then CTUs 2 to 4 copied from CTU n-2, timed from the picture
  //              start to the last loop-filter beat;
  //   picture 2: CTUs 0 to 3 external, 3,000 cycles without commands, then CTUs 4 and 5 copied from the
  //              first 16 rows of CTU n-2, timed from the end of the pause.
  // Bound on the difference: a read waits only for the CTUs it touches, here CTU n-2, and the full CTU
  // n-1 between takes at least 384 cycles at the bank bound after CTU n-2 has left, so FS_VISIBLE 512
  // holds the first reads of CTU n at most 128 cycles longer than FS_VISIBLE 0. Add the 8 units of the
  // queue that FS_VISIBLE 0 lets ask early (48 cycles) and the reads and readout of one unit that the
  // stall no longer hides (about 120): 300 cycles per copied CTU, once per CTU since each CTU waits for
  // its own CTU n-2. In picture 2 CTUs 2 and 3 left long before the pause ended, so nothing should wait.
  // After the pause the AR port sets the pace with either setting: an aligned 8x8 copy is 24 single-beat
  // bursts, one per clk_mem cycle, so 48 core cycles a unit, plus 400 to fill and empty the pipeline.
  task automatic test_visibility_rate();
    longint took [2][2];
    longint start;
    longint bound;
    int visible;
    string where;
    int copied [2] = '{3, 2};
    read_latency_min = 1;
    read_latency_max = 2;
    arready_percent = 100;
    read_interleave = 1'b0;
    cmd_gap_percent = 0;
    res_gap_percent = 0;
    lf_stall_percent = 0;
    lf_stall_burst = 0;
    for (int setting = 0; setting < 2; setting++) begin
      visible = setting == 0 ? 0 : 512;
      setup_config(make_config(512, 64, 512, 40'h00_1600_0000 + 40'(setting) * 40'h10_0000,
                               40'h00_1700_0000 + 40'(setting) * 40'h10_0000,
                               40'h00_1800_0000 + 40'(setting) * 40'h10_0000, visible));
      send_picture_start();
      send_block(1, 0, 0, 64, 64, 0, 0);
      send_block(1, 64, 0, 64, 64, 0, 0);
      for (int ctu = 2; ctu < 2 + copied[0]; ctu++)
        queue_copies_two_back(ctu, 64);
      send_batch();
      where = $sformatf("visibility_rate back to back, FS_VISIBLE %0d", visible);
      drain(where, 250000);
      took[0][setting] = lf_last_edge - picture_start_edge;
      $display("%s: %0d core cycles from the picture start to the last loop-filter beat", where, took[0][setting]);

      send_picture_start();
      for (int ctu = 0; ctu < 4; ctu++)
        send_block(1, ctu * 64, 0, 64, 64, 0, 0);
      while (command_queue.size() != 0)
        @(posedge clk_core);
      repeat (3000) @(posedge clk_core);
      start = core_cycle;
      for (int ctu = 4; ctu < 4 + copied[1]; ctu++)
        queue_copies_two_back(ctu, 16);
      send_batch();
      where = $sformatf("visibility_rate after a pause, FS_VISIBLE %0d", visible);
      drain(where, 250000);
      took[1][setting] = lf_last_edge - start;
      $display("%s: %0d core cycles from the end of the pause to the last loop-filter beat", where, took[1][setting]);
    end
    for (int setting = 0; setting < 2; setting++) begin
      bound = 48 * 64 * copied[1] + 400;
      if (took[1][setting] > bound)
        error({$sformatf("visibility_rate after a pause, FS_VISIBLE %0d: %0d core cycles for %0d units",
                         setting == 0 ? 0 : 512, took[1][setting], 64 * copied[1]),
               $sformatf(" copied from CTUs that left before the pause, over the %0d that the AR port allows", bound)});
    end
    for (int part = 0; part < 2; part++) begin
      bound = 300 * copied[part];
      where = "back to back";
      if (part != 0)
        where = "after a pause";
      if (took[part][1] - took[part][0] > bound)
        error({$sformatf("visibility_rate %s: %0d core cycles with FS_VISIBLE 512 against %0d with FS_VISIBLE 0,",
                         where, took[part][1], took[part][0]),
               $sformatf(" %0d more for %0d CTUs copied from the frame store (bound %0d)",
                         took[part][1] - took[part][0], copied[part], bound)});
    end
    read_latency_min = 2;
    read_latency_max = 12;
    check_status("visibility_rate");
  endtask

  // STATUS read back to back after a COMMIT while a set is in use (Myeik-IBC interface, section Register
  // ring): committed at once, in_core once the set has reached the core, and active only once a picture
  // start has applied it.
  task automatic commit_status_round(string where, config_t configuration, int gap);
    logic [15:0] value;
    bit in_core_seen;
    bit active_seen;
    string shown;
    post_config(configuration);
    ring_flush();
    commit_and_read(REG_STATUS, 16, gap);
    shown = "";
    foreach (burst_values[index])
      shown = {shown, $sformatf(" %h", burst_values[index])};
    $display("%s: STATUS after COMMIT%s", where, shown);
    in_core_seen = 1'b0;
    active_seen = 1'b0;
    foreach (burst_values[index]) begin
      value = burst_values[index];
      if (!value[0])
        error($sformatf("%s: STATUS read %0d after COMMIT is %h, without committed", where, index + 1, value));
      if (value[2] && !active_seen) begin
        active_seen = 1'b1;
        error({$sformatf("%s: STATUS read %0d after COMMIT is %h, active before a picture start", where, index + 1,
                         value), $sformatf(" applied the set (reads%s)", shown)});
      end
      if (in_core_seen && !value[1])
        error($sformatf("%s: STATUS read %0d after COMMIT is %h, in_core fell again", where, index + 1, value));
      in_core_seen |= value[1];
    end
    if (burst_values.size() == 0 || !in_core_seen)
      error($sformatf("%s: in_core did not rise in %0d STATUS reads after COMMIT", where, burst_values.size()));
    wait_set_in_core();
    check_config_bits({where, ", set waiting"}, 3'b011);
    send_picture_start();
    send_ctus(0, 1, PART_LARGE, VECTOR_MIX);
    drain(where);
    check_config_bits({where, ", set applied"}, 3'b111);
  endtask

  task automatic test_commit_status();
    config_t sets [2];
    sets[0] = make_config(128, 64, 128, 40'h00_1900_0000, 40'h00_1A00_0000, 40'h00_1B00_0000, 200);
    sets[1] = make_config(192, 64, 192, 40'h00_1C00_0000, 40'h00_1D00_0000, 40'h00_1E00_0000, 300);
    // A set in use and a picture decoded and drained
    setup_config(sets[0]);
    send_picture_start();
    send_ctus(0, 1, PART_LARGE, VECTOR_MIX);
    drain("commit_status first picture");
    // Reads come every 2 ring cycles, so half of the rounds leave one idle cycle after the COMMIT and
    // sample the other parity
    for (int round = 1; round <= 8; round++)
      commit_status_round($sformatf("commit_status round %0d", round), sets[round % 2], round / 2 % 2);
    // The first COMMIT after a reset of the ring alone, which keeps the core's set in use
    ring_flush();
    ring_reset_assert();
    ring_cycles(4);
    ring_reset_release(1'b0);
    ring_cycles(10);
    check_config_bits("commit_status after a ring reset", 3'b000);
    commit_status_round("commit_status first COMMIT after a ring reset", sets[1], 0);
    check_status("commit_status");
  endtask

  // A picture start that reaches the intake while the core still works on the earlier picture, with a
  // wider set waiting for it (Myeik-IBC specification, section Command intake). The intake takes at
  // most two more commands and decodes none until the core has applied the set, so the first blocks of
  // the new picture are checked against its own width: one lies in CTU 2, right of the earlier
  // picture's edge. The acknowledge of a picture start crosses to clk_cmd, and where it stands at the
  // clk_cmd edges depends on the clk_core cycle of the clk_cmd period in which the core domain leaves
  // reset. Each round therefore starts with a core reset whose pin rises in another of the four cycles,
  // after E28, so that the block leaves reset at F3.
  task automatic core_reset_rise_in_cycle(int cycle);
    @(posedge clk_core);
    #(period_ns * 0.5);
    rst_core_n = 1'b0;
    wait_core_state_lost();
    send_picture_start();
    pulse_div_align_in_reset();
    while (core_edge < LEAVE_RESET_LATEST + 2)
      @(posedge clk_core);
    do
      @(posedge clk_core);
    while (((core_cycle - align_edge) & 3) != longint'(cycle));
    #(period_ns * 0.5);
    rst_core_n = 1'b1;
  endtask

  task automatic test_picture_wait();
    config_t narrow;
    config_t wide;
    string where;
    narrow = make_config(128, 128, 128, 40'h00_2100_0000, 40'h00_2200_0000, 40'h00_2300_0000, 150);
    wide = make_config(192, 128, 192, 40'h00_2400_0000, 40'h00_2500_0000, 40'h00_2600_0000, 150);
    for (int round = 0; round < 4; round++) begin
      where = $sformatf("picture_wait round %0d", round);
      // The ring holds the narrow set, which the core takes again after its reset
      setup_config(narrow);
      core_reset_rise_in_cycle(round);
      core_reloads_from_ring();
      send_ctu(0, PART_RANDOM, VECTOR_MIX);
      expect_first_command();
      post_config(wide);
      ring_write(REG_COMMIT, 16'd1);
      ring_flush();
      wait_set_in_core();
      check_config_bits({where, ", wide set waiting"}, 3'b011);
      send_ctus(1, 4, PART_LARGE, VECTOR_MIX);
      send_picture_start();
      for (int ctu = 0; ctu < 3; ctu++)
        send_block(1, ctu * 64, 0, 64, 64, 0, 0);
      send_ctus(3, 6, PART_RANDOM, VECTOR_MIX);
      drain(where);
      if (earlier_beats_at_start == 0)
        error($sformatf("bench: %s: the picture start found the earlier picture wholly out", where));
      $display("%s: %0d beats of the earlier picture to come at the picture start, %0d commands taken behind it",
               where, earlier_beats_at_start, commands_behind_start);
      check_config_bits({where, ", wide set in use"}, 3'b111);
      check_status(where);
    end
  endtask
