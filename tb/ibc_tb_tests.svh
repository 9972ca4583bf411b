// Runs, one per +test name

  logic [63:0] case_memory [0:8191];

  task automatic print_figure(string name, int first);
    real value;
    if (block_done_edge.size() < first + 2) begin
      error($sformatf("%s: only %0d blocks measured", name, block_done_edge.size()));
      return;
    end
    value = real'(block_done_edge[$] - block_done_edge[first]) / real'(block_done_edge.size() - 1 - first);
    $display("%s: %0d blocks, %0d to %0d", name, block_done_edge.size() - 1 - first, block_done_edge[first],
             block_done_edge[$]);
    $display("FIGURE %s %0.3f", name, value);
  endtask

  // Sustained 8x8 copies from the banks on a picture whose last CTU is 24 wide
  task automatic test_workload();
    config_t configuration;
    configuration = make_config(1368, 64, 1368, 40'h00_0100_0000, 40'h00_0200_0000, 40'h00_0300_0000, 512);
    send_picture_start();
    setup_config(configuration);
    residual_bits = 6;
    measuring = 1'b1;
    send_ctus(0, 22, PART_ALL8, VECTOR_BANK);
    drain("workload");
    measuring = 1'b0;
    print_figure("cycles_per_block", 64);
    check_status("workload");
  endtask

  // Every block reads the block decoded just before it
  task automatic test_dependent();
    config_t configuration;
    configuration = make_config(256, 64, 256, 40'h00_0400_0000, 40'h00_0500_0000, 40'h00_0600_0000, 512);
    send_picture_start();
    setup_config(configuration);
    measuring = 1'b1;
    send_ctus(0, 4, PART_ALL8, VECTOR_PREVIOUS);
    drain("dependent");
    measuring = 1'b0;
    print_figure("dependent_cycles_per_block", 8);
    check_status("dependent");
  endtask

  // Reordered reads, rows split at a 4 KB line, error responses on one piece
  task automatic test_frame_store();
    config_t configuration;
    arready_percent = 60;
    read_latency_min = 1;
    read_latency_max = 60;
    read_interleave = 1'b1;
    // Plane rows start 128 bytes below a 4 KB line, and the low bits of STRIDE and BASE_Y must be ignored
    configuration = make_config(256, 128, 4096 + 5, 40'h12_3450_0F83, 40'h12_3460_0F80, 40'h00_0000_0F80, 64);
    send_picture_start();
    setup_config(configuration);
    poisoned[longint'(fs_address(configuration, 0, 128, 20))] = 2'd2;
    poisoned[longint'(fs_address(configuration, 1, 120, 40))] = 2'd2;
    poisoned[longint'(fs_address(configuration, 2, 40, 10))] = 2'd3;
    send_ctus(0, 4, PART_RANDOM, VECTOR_BANK);
    force_vector(36, -60);
    send_ctu(4, PART_FIRST8, VECTOR_REMOTE);
    prefer_4k_split = 1'b1;
    force_vector(57, -48);
    send_ctu(5, PART_FIRST8, VECTOR_REMOTE);
    force_vector(-5, -28);
    send_ctu(6, PART_FIRST8, VECTOR_REMOTE);
    send_ctu(7, PART_RANDOM, VECTOR_REMOTE);
    drain("frame_store picture 1");
    // Every tracker entry must come free again, so the second picture fills the tracker too
    if (most_outstanding != OUTSTANDING_READS)
      error($sformatf("frame_store picture 1: the tracker never held %0d bursts at once", OUTSTANDING_READS));
    most_outstanding = 0;
    send_picture_start();
    send_ctus(0, 8, PART_RANDOM, VECTOR_REMOTE);
    drain("frame_store picture 2");
    $display("frame_store: %0d remote units, %0d bursts, %0d error beats, split rows left first %0d, right first %0d",
             remote_units, reads_issued, read_errors_returned, split_left_first, split_right_first);
    $display("frame_store: closest read %0d cycles after FS_VISIBLE", closest_read);
    $display("frame_store: at most %0d bursts outstanding", most_outstanding);
    if (most_outstanding != OUTSTANDING_READS)
      error($sformatf("frame_store: the tracker never held %0d bursts at once", OUTSTANDING_READS));
    if (split_left_first == 0 || split_right_first == 0)
      error("frame_store: the two halves of a split row did not come back in both orders");
    if (ref_fs_errors == 0)
      error("frame_store: no fetch unit read a poisoned word");
    check_status("frame_store");
  endtask

  // Row starts of a 25-CTU row and of a one-CTU-wide picture, with chains reading the newest samples
  task automatic test_window_edge();
    config_t configuration;
    configuration = make_config(1600, 128, 1600, 40'h00_0700_0000, 40'h00_0800_0000, 40'h00_0900_0000, 512);
    send_picture_start();
    setup_config(configuration);
    send(slice_start_word(22));
    send_ctus(22, 28, PART_ALL8, VECTOR_EDGE);
    drain("window_edge 1600x128");
    configuration = make_config(64, 256, 64, 40'h00_0A00_0000, 40'h00_0B00_0000, 40'h00_0C00_0000, 512);
    setup_config(configuration);
    send_picture_start();
    send_ctus(0, 4, PART_ALL8, VECTOR_EDGE);
    drain("window_edge 64x256");
    check_status("window_edge");
  endtask

  // The last block of a narrow CTU row read by the next row, from the banks or the frame store, then the
  // tracker's queue and the cost of FS_VISIBLE to frame-store copies (visibility_queue, visibility_rate)
  task automatic test_visibility();
    config_t configuration;
    configuration = make_config(64, 256, 64, 40'h00_0D00_0000, 40'h00_0E00_0000, 40'h00_0F00_0000, 512);
    send_picture_start();
    setup_config(configuration);
    for (int ctu = 0; ctu < 4; ctu++) begin
      force_vector(56, -8);
      force_vector(48, -72);
      send_ctu(ctu, PART_FIRST8, VECTOR_ANY);
    end
    drain("visibility 64x256");
    configuration = make_config(128, 192, 128, 40'h00_1000_0000, 40'h00_1100_0000, 40'h00_1200_0000, 400);
    setup_config(configuration);
    send_picture_start();
    for (int ctu = 0; ctu < 6; ctu++) begin
      if (ctu % 2 == 0)
        force_vector(120, -8);
      else
        force_vector(56, -8);
      send_ctu(ctu, PART_FIRST8, VECTOR_ANY);
    end
    drain("visibility 128x192");
    $display("visibility: %0d remote units, %0d bursts, closest read %0d cycles after FS_VISIBLE", remote_units,
             reads_issued, closest_read);
    check_status("visibility");
    test_visibility_queue();
    test_visibility_rate();
  endtask

  // Each vector rule broken, bad commands, external blocks and a lost slice, then rule 4 with CTU rows and
  // columns of 64 or more (slice_ctu)
  task automatic test_illegal();
    config_t configuration;
    configuration = make_config(200, 104, 200, 40'h00_2000_0000, 40'h00_2100_0000, 40'h00_2200_0000, 100);
    send_picture_start();
    setup_config(configuration);
    check_status("illegal before any error");

    // CTU 0
    send_block(1, 0, 0, 8, 8, 1000, -1000);
    send_block(0, 8, 0, 8, 8, -9, 0);
    send({2'd3, 62'h0123_4567_89AB});
    send_block(0, 0, 8, 8, 8, 16, -8);
    send_block(0, 8, 8, 8, 8, -4, 0);
    send_block(0, 56, 0, 16, 8, -8, 0);
    send_block(0, 16, 0, 16, 16, -16, 0);
    send_block(0, 0, 16, 16, 16, 0, -16);
    send_block(0, 16, 16, 16, 16, -16, 0);
    send({2'd2, 2'd2, 60'd0});
    send_block(0, 32, 0, 32, 32, -32, 64);
    send_block(0, 0, 32, 32, 32, 0, -40);
    send_block(0, 32, 32, 32, 32, -32, 0);
    drain("illegal CTU 0");
    check_status("illegal after CTU 0");

    // CTU 1, then a slice from CTU 2, a block that goes back, a block out of the picture
    send_block(0, 64, 0, 64, 64, -64, 0);
    send(slice_start_word(2));
    send_block(0, 128, 0, 64, 32, -64, 0);
    send_block(0, 128, 32, 64, 32, 0, -32);
    send_block(1, 64, 0, 8, 8, 0, 0);
    send({2'd2, 2'd3, 60'h5});
    send_block(1, 192, 0, 16, 8, 0, 0);
    send_block(1, 192, 0, 8, 64, 0, 0);

    // CTUs 4 and 5 lost: the slice restarts at CTU 6
    send(slice_start_word(6));
    send_block(0, 128, 64, 32, 32, 0, -64);
    send_block(0, 160, 64, 32, 32, -32, 0);
    send_block(0, 128, 96, 32, 8, 0, -32);
    send_block(0, 160, 96, 32, 8, -32, 0);
    send_block(0, 192, 64, 8, 32, -64, 0);
    send_block(1, 192, 96, 8, 8, 0, 0);
    drain("illegal picture 1");
    check_status("illegal picture 1");

    // A dropped block leaves its region unwritten, so a reference into it from the next CTU is
    // rejected instead of waiting for a write that never comes
    send_picture_start();
    send_block(1, 0, 0, 56, 64, 0, 0);
    send_block(1, 56, 8, 8, 56, 0, 0);
    send_block(1, 56, 0, 16, 8, 0, 0);
    send_block(0, 64, 0, 8, 8, -8, 0);
    send_block(0, 72, 0, 8, 8, -16, 8);
    drain("illegal reference into a dropped block");
    check_status("illegal reference into a dropped block");

    // A whole picture after the errors, with a reference too far right in the row above
    send_picture_start();
    send_ctus(0, 4, PART_LARGE, VECTOR_MIX);
    force_vector(128, -64);
    send_ctu(4, PART_FIRST8, VECTOR_ANY);
    send_ctus(5, 8, PART_RANDOM, VECTOR_MIX);
    drain("illegal picture 2");
    $display("illegal: %0d blocks broke a rule, %0d commands dropped", broken_blocks, dropped_commands);
    check_status("illegal picture 2");
    test_slice_ctu();
  endtask

  // Gaps on every input and stalls of the loop filter
  task automatic test_backpressure();
    config_t configuration;
    configuration = make_config(256, 128, 256, 40'h00_3000_0000, 40'h00_3100_0000, 40'h00_3200_0000, 80);
    cmd_gap_percent = 30;
    res_gap_percent = 40;
    lf_stall_percent = 40;
    lf_stall_burst = 300;
    arready_percent = 50;
    read_latency_min = 1;
    read_latency_max = 40;
    send_picture_start();
    setup_config(configuration);
    for (int picture_index = 0; picture_index < 2; picture_index++) begin
      if (picture_index != 0)
        send_picture_start();
      send_ctus(0, 8, PART_RANDOM, VECTOR_MIX);
    end
    drain("backpressure", 150000);
    check_status("backpressure");
  endtask

  task automatic pulse_div_align_at_phase(int phase);
    // The pulse is sampled at edge core_cycle + 1, so edge core_cycle + 2 is the one it names
    do
      @(posedge clk_core);
    while (((core_cycle + 2 - align_edge) & 3) != longint'(phase));
    #(period_ns * 0.2);
    div_align = 1'b1;
    @(posedge clk_core);
    #(period_ns * 0.2);
    div_align = 1'b0;
  endtask


  // Register access, commits, a set applied at the next picture start, and the ring reset alone, then
  // STATUS read back to back after each COMMIT (commit_status)
  task automatic test_ring();
    config_t set_a;
    config_t set_b;
    config_t set_c;
    config_t set_e;
    logic [15:0] value;

    // Reset values and pass-through
    ring_read(REG_ID, value);
    if (value !== 16'h1BC1)
      error($sformatf("ID %h", value));
    for (int register = 1; register <= 13; register++)
      ring_read(register, value);
    ring_read(REG_COMMIT, value);
    if (value !== 16'd0)
      error($sformatf("COMMIT reads %h before any commit", value));
    check_config_bits("before any commit", 3'b000);
    check_status("before any commit");
    ring_read(8'h0F, value);
    ring_read(8'h13, value);
    ring_read(8'h7F, value);
    ring_read(8'hFF, value);
    ring_write(8'h0F, 16'hFFFF);
    ring_write(8'hC3, 16'h5A5A);
    ring_write(REG_ID, 16'h1234);
    ring_write(REG_BV_ERRORS, 16'h0055);
    ring_write(REG_STATUS, 16'h00FF);
    ring_flush();
    ring_read(8'h0F, value);
    ring_read(REG_ID, value);
    if (value !== 16'h1BC1)
      error($sformatf("ID %h after a write to it", value));
    ring_post(2, 5, 8'h01, 16'h1111);
    ring_post(1, 0, 8'h02, 16'h2222);
    ring_post(0, 1, 8'h03, 16'h3333);
    ring_post(3, 1, 8'h04, 16'h4444);
    ring_post(1, 63, 8'h0E, 16'h0001);
    ring_post(2, 1, 8'h00, 16'h0000);
    ring_post(1, 1, 8'h0D, 16'h0123);
    ring_post(2, 1, 8'h0D, 16'h0000);
    ring_gap(3);
    ring_flush();
    for (int register = 1; register <= 13; register++) begin
      value = register == 6 || register == 9 || register == 12 ? 16'(random_range(0, 255))
              : register <= 3 ? 16'(8 * random_range(1, 1024)) : 16'(random32()) & ~16'h7;
      ring_write(register, value);
      ring_read(register, value);
    end
    check_config_bits("staging writes only", 3'b000);

    // Set A in use, set B waits for the next picture while staging writes go on
    set_a = make_config(256, 128, 256, 40'h00_4000_0000, 40'h00_4100_0000, 40'h00_4200_0000, 300);
    set_b = make_config(192, 128, 192, 40'h00_5000_0000, 40'h00_5100_0000, 40'h00_5200_0000, 200);
    set_c = make_config(64, 64, 64, 40'h00_6000_0000, 40'h00_6100_0000, 40'h00_6200_0000, 100);
    send_picture_start();
    setup_config(set_a);
    check_config_bits("set A committed", 3'b111);
    send_ctus(0, 4, PART_RANDOM, VECTOR_MIX);
    wait_lf_beats(200);
    post_config(set_b);
    ring_write(REG_COMMIT, 16'd1);
    post_config(set_c);
    ring_flush();
    wait_set_in_core();
    check_config_bits("set B waiting", 3'b011);
    send_ctus(4, 8, PART_RANDOM, VECTOR_MIX);
    drain("ring picture with set A");
    check_config_bits("set B still waiting", 3'b011);
    send_picture_start();
    send_ctus(0, 6, PART_RANDOM, VECTOR_MIX);
    drain("ring picture with set B");
    check_config_bits("set B in use", 3'b111);

    // Two commits back to back: the second goes once the first has arrived
    post_config(set_c);
    ring_write(REG_COMMIT, 16'd1);
    set_e = make_config(128, 64, 128, 40'h00_7000_0000, 40'h00_7100_0000, 40'h00_7200_0000, 150);
    post_config(set_e);
    ring_write(REG_COMMIT, 16'd1);
    ring_flush();
    wait_set_in_core();
    send_picture_start();
    send_ctus(0, 2, PART_RANDOM, VECTOR_MIX);
    drain("ring picture with set E");
    check_config_bits("set E in use", 3'b111);

    // Ring reset alone in mid-traffic: the core keeps its set and the traffic goes on
    send_picture_start();
    send_ctus(0, 2, PART_LARGE, VECTOR_MIX);
    wait_lf_beats(40);
    ring_reset_assert();
    ring_transmit.push_back({1'b1, 2'd2, 6'd1, 8'h00});
    ring_transmit.push_back({1'b1, 16'h0000});
    ring_cycles(4);
    ring_reset_release(1'b1);
    ring_flush();
    for (int register = 1; register <= 13; register++)
      ring_read(register, value);
    drain("ring reset in mid-traffic");
    check_config_bits("after the ring reset", 3'b000, 3'b001);
    check_status("after the ring reset");

    // A div_align pulse in phase is harmless, one out of phase is flagged and ignored
    send_picture_start();
    send_ctu(0, PART_RANDOM, VECTOR_MIX);
    pulse_div_align_at_phase(0);
    check_status("after an aligned div_align");
    pulse_div_align_at_phase(1);
    ref_flag_align = 1'b1;
    // Loop-filter stalls after the pulse make cmd_ready fall and rise, which shows whether
    // clk_cmd kept its phase
    lf_stall_percent = 40;
    lf_stall_burst = 300;
    send_ctu(1, PART_ALL8, VECTOR_MIX);
    drain("ring after a div_align out of phase");
    lf_stall_percent = 0;
    check_status("after a div_align out of phase");
    test_commit_status();
  endtask

  // The reference model's cases, compared with the model's checksums and with the bench's own reference
  task automatic test_model_cases();
    logic [63:0] count [0:0];
    int commands;
    int units;
    int poisons;
    int position;
    config_t configuration;
    logic [15:0] value;
    count[0] = '0;
    $readmemh("tests/cases/cases.hex", count);
    if (count[0] == 64'd0 || $isunknown(count[0]))
      error("model_cases: no cases in tests/cases");
    for (int index = 0; index < int'(count[0]); index++) begin
      foreach (case_memory[word])
        case_memory[word] = '0;
      $readmemh($sformatf("tests/cases/case_%0d.hex", index), case_memory);
      if (case_memory[0][63:48] != 16'h1BC1) begin
        error($sformatf("model case %0d has no header", index));
        continue;
      end
      commands = int'(case_memory[0][47:32]);
      units = int'(case_memory[0][31:16]);
      poisons = int'(case_memory[0][15:0]);
      configuration = make_config(int'(case_memory[1][63:48]), int'(case_memory[1][47:32]),
                                  int'(case_memory[1][31:16]), case_memory[2][39:0], case_memory[3][39:0],
                                  case_memory[4][39:0], int'(case_memory[1][15:0]));

      // Each case starts from a core reset, so the counts compare exactly
      if (index != 0) begin
        core_reset_at(random_range(0, 3), 0.5, CORE_RESET_CYCLES);
        core_reloads_from_ring();
      end
      setup_config(configuration);
      poisoned.delete();
      position = 7 + commands;
      for (int entry = 0; entry < poisons; entry++)
        poisoned[longint'(case_memory[position + entry][39:0])] = case_memory[position + entry][63:62];
      position += poisons;
      for (int entry = 0; entry < units; entry++)
        case_unit_queue.push_back(case_memory[position + entry]);
      residual_from_case = 1'b1;
      case_residual_state = case_memory[5][63:32];
      case_residual_bits = int'(case_memory[5][31:24]);
      checking_cases = 1'b1;
      for (int entry = 0; entry < commands; entry++)
        batch_words.push_back(case_memory[7 + entry]);
      send_batch();
      drain($sformatf("model case %0d", index));
      if (case_unit_queue.size() != 0)
        error($sformatf("model case %0d: %0d fetch units never came out", index, case_unit_queue.size()));
      case_unit_queue.delete();
      if (ref_bv_errors != int'(case_memory[6][63:48]) || ref_fs_errors != int'(case_memory[6][47:32])
          || {ref_flag_bad, ref_flag_fs, ref_flag_bv} != case_memory[6][5:3])
        error($sformatf("model case %0d: bench reference and model disagree on the counts", index));
      check_status($sformatf("model case %0d", index));
      $display("model case %0d: %0d commands, %0d fetch units checked against the model", index, commands,
               case_units_checked);
      case_units_checked = 0;
    end
    checking_cases = 1'b0;
    residual_from_case = 1'b0;
  endtask

  task automatic run_test();
    power_on();
    case (test_name)
      "workload": test_workload();
      "dependent": test_dependent();
      "frame_store": test_frame_store();
      "window_edge": test_window_edge();
      "visibility": test_visibility();
      "illegal": test_illegal();
      "backpressure": test_backpressure();
      "ring": test_ring();
      "reset_phase": test_reset_phase();
      "reset_burst": test_reset_burst();
      "reset_minimum": test_reset_minimum();
      "model_cases": test_model_cases();
      "visibility_queue": test_visibility_queue();
      "visibility_rate": test_visibility_rate();
      "slice_ctu": test_slice_ctu();
      "commit_status": test_commit_status();
      "picture_wait": test_picture_wait();
      default: error($sformatf("unknown test %s", test_name));
    endcase
    drain("end of run");
    if (store_queue.size() > 100000)
      error("store queue did not drain");
  endtask
