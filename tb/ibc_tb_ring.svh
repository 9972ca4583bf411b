// Register ring: master, flit checker and the ring node's registers as the bench expects them

  typedef struct packed {
    logic valid;
    logic [15:0] data;
  } flit_t;

  localparam logic [2:0] RING_EXACT = 3'd0;
  localparam logic [2:0] RING_ANY = 3'd1;
  localparam logic [2:0] RING_VALUE_OR_ZERO = 3'd2;
  localparam logic [2:0] RING_COMMIT = 3'd3;
  localparam logic [2:0] RING_LOW_BITS = 3'd4;

  localparam int REG_ID = 8'h00;
  localparam int REG_FS_VISIBLE = 8'h0D;
  localparam int REG_COMMIT = 8'h0E;
  localparam int REG_STATUS = 8'h10;
  localparam int REG_BV_ERRORS = 8'h11;
  localparam int REG_FS_ERRORS = 8'h12;

  flit_t ring_transmit [$];
  logic [15:0] ring_responses [$];
  int ring_pending = 0;

  // Expected flit at the next ring edge
  bit expect_ring_valid = 1'b0;
  logic [15:0] expect_ring_data;
  logic [2:0] expect_ring_mode;
  bit expect_ring_deliver = 1'b0;

  // Packet parser of the incoming flits
  bit ring_header_next = 1'b1;
  bit ring_packet_mine = 1'b0;
  logic [1:0] ring_packet_kind;
  logic [7:0] ring_packet_register;
  int ring_flits_checked = 0;

  // Ring node registers
  logic [15:0] staging [1:13];
  bit ring_committed = 1'b0;
  config_t committed_config;
  int commit_count = 0;
  config_t ring_set_before_reset;
  bit ring_set_before_reset_valid = 1'b0;

  function automatic logic [15:0] staging_reset(int register);
    return register == REG_FS_VISIBLE ? 16'd512 : 16'd0;
  endfunction

  function automatic config_t config_from_staging();
    config_t configuration;
    configuration.width = staging[1];
    configuration.height = staging[2];
    configuration.stride = staging[3];
    configuration.base_y = {staging[6][7:0], staging[5], staging[4]};
    configuration.base_cb = {staging[9][7:0], staging[8], staging[7]};
    configuration.base_cr = {staging[12][7:0], staging[11], staging[10]};
    configuration.fs_visible = staging[13];
    return configuration;
  endfunction

  function automatic void ring_registers_reset();
    if (ring_committed) begin
      ring_set_before_reset = committed_config;
      ring_set_before_reset_valid = 1'b1;
    end
    for (int register = 1; register <= 13; register++)
      staging[register] = staging_reset(register);
    ring_committed = 1'b0;
  endfunction

  // The master stops with the pin, the node's registers follow when its port closes
  function automatic void ring_model_reset();
    ring_registers_reset();
    ring_transmit.delete();
    ring_responses.delete();
    ring_pending = 0;
  endfunction

  // Value in the response to a packet for this node, and how exactly the bench can know it
  function automatic void ring_register_access(logic [1:0] kind, logic [7:0] register, logic [15:0] data,
                                               output logic [15:0] value, output logic [2:0] mode);
    value = 16'd0;
    mode = RING_EXACT;
    if (kind == 2'd1 && register >= 8'h01 && register <= 8'h0D)
      staging[int'(register)] = data;
    if (register >= 8'h01 && register <= 8'h0D) begin
      value = staging[int'(register)];
      if (register == 8'h03 || register == 8'h04 || register == 8'h07 || register == 8'h0A)
        mode = RING_LOW_BITS;
    end else if (register == 8'(REG_ID)) begin
      value = 16'h1BC1;
      if (kind == 2'd1)
        mode = RING_VALUE_OR_ZERO;
    end else if (register == 8'(REG_COMMIT)) begin
      mode = RING_COMMIT;
      if (kind == 2'd1) begin
        ring_committed = 1'b1;
        committed_config = config_from_staging();
        commit_count++;
        cmd_ready_must_stay_low = 1'b0;
      end
    end else if (register >= 8'(REG_STATUS) && register <= 8'(REG_FS_ERRORS)) begin
      mode = RING_ANY;
    end
  endfunction

  function automatic void ring_pre_edge();
    logic [15:0] value;
    logic [2:0] mode;
    logic [5:0] node;
    bit agrees;
    bit accepted;
    if (scan_capture)
      return;
    if (!port_open(DOMAIN_RING)) begin
      if (sequencer_known[DOMAIN_RING])
        check_closed("ring_out_valid", ring_out_valid, DOMAIN_RING);
    end else begin
      if (ring_out_valid !== expect_ring_valid) begin
        error($sformatf("ring_out_valid %b, expected %b", ring_out_valid, expect_ring_valid));
      end else if (expect_ring_valid) begin
        case (expect_ring_mode)
          RING_ANY: agrees = !$isunknown(ring_out_data);
          RING_VALUE_OR_ZERO: agrees = ring_out_data === expect_ring_data || ring_out_data === 16'd0;
          RING_COMMIT: agrees = ring_out_data[15:1] === 15'd0 && !$isunknown(ring_out_data[0]);
          RING_LOW_BITS: agrees = ring_out_data === expect_ring_data || ring_out_data === (expect_ring_data & ~16'h7);
          default: agrees = ring_out_data === expect_ring_data;
        endcase
        if (!agrees)
          error($sformatf("ring flit %h, expected %h (check %0d)", ring_out_data, expect_ring_data, expect_ring_mode));
        if (expect_ring_deliver)
          ring_responses.push_back(ring_out_data);
        ring_flits_checked++;
      end
    end

    // What leaves one ring cycle after this edge. A flit at the closing edge is taken, but the
    // port is closed by the time it would leave.
    expect_ring_valid = 1'b0;
    expect_ring_deliver = 1'b0;
    expect_ring_mode = RING_EXACT;
    accepted = port_open(DOMAIN_RING);
    sequencer_edge(DOMAIN_RING, rst_ring_n);
    if (!accepted) begin
      ring_header_next = 1'b1;
    end else if (ring_in_valid) begin
      expect_ring_valid = 1'b1;
      expect_ring_data = ring_in_data;
      if (ring_header_next) begin
        ring_packet_kind = ring_in_data[15:14];
        node = ring_in_data[13:8];
        ring_packet_register = ring_in_data[7:0];
        ring_packet_mine = (ring_packet_kind == 2'd1 || ring_packet_kind == 2'd2) && node == 6'd1;
        if (ring_packet_mine)
          expect_ring_data = {2'd3, node, ring_packet_register};
        ring_header_next = 1'b0;
      end else begin
        if (ring_packet_mine) begin
          ring_register_access(ring_packet_kind, ring_packet_register, ring_in_data, value, mode);
          expect_ring_data = value;
          expect_ring_mode = mode;
          expect_ring_deliver = 1'b1;
        end
        ring_header_next = 1'b1;
      end
    end
    if (!port_open(DOMAIN_RING)) begin
      expect_ring_valid = 1'b0;
      expect_ring_deliver = 1'b0;
      if (!rst_ring_n)
        ring_registers_reset();
    end
  endfunction

  function automatic void ring_drive();
    flit_t flit;
    if (scan_capture)
      return;
    if (ring_transmit.size() != 0) begin
      flit = ring_transmit.pop_front();
      ring_in_valid = flit.valid;
      ring_in_data = flit.valid ? flit.data : 16'(random32());
    end else begin
      ring_in_valid = 1'b0;
      ring_in_data = 16'(random32());
    end
  endfunction

  // Master side
  function automatic void ring_post(int kind, int node, int register, logic [15:0] data);
    ring_transmit.push_back({1'b1, 2'(kind), 6'(node), 8'(register)});
    ring_transmit.push_back({1'b1, data});
    if ((kind == 1 || kind == 2) && node == 1)
      ring_pending++;
  endfunction

  function automatic void ring_gap(int cycles);
    for (int index = 0; index < cycles; index++)
      ring_transmit.push_back({1'b0, 16'd0});
  endfunction

  task automatic ring_cycles(int cycles);
    repeat (cycles) @(posedge clk_ring);
  endtask

  task automatic ring_flush_now();
    longint limit;
    limit = ring_cycle + 40 + 3 * longint'(ring_transmit.size());
    while (ring_responses.size() < ring_pending && ring_cycle < limit)
      @(posedge clk_ring);
    if (ring_responses.size() < ring_pending)
      error($sformatf("ring: %0d responses of %0d came back", ring_responses.size(), ring_pending));
    ring_responses.delete();
    ring_pending = 0;
  endtask

  task automatic ring_read_now(int register, output logic [15:0] value);
    ring_flush_now();
    ring_post(2, 1, register, 16'(random32()));
    ring_flush_keep(value);
  endtask

  task automatic ring_flush_keep(output logic [15:0] value);
    longint limit;
    limit = ring_cycle + 40 + 3 * longint'(ring_transmit.size());
    while (ring_responses.size() < ring_pending && ring_cycle < limit)
      @(posedge clk_ring);
    value = ring_responses.size() != 0 ? ring_responses[$] : 16'hDEAD;
    if (ring_responses.size() < ring_pending)
      error("ring: no response to a read");
    ring_responses.delete();
    ring_pending = 0;
  endtask

  task automatic ring_write(int register, logic [15:0] data);
    ring_post(1, 1, register, data);
  endtask

  function automatic void post_config(config_t configuration);
    ring_post(1, 1, 8'h01, configuration.width);
    ring_post(1, 1, 8'h02, configuration.height);
    ring_post(1, 1, 8'h03, configuration.stride);
    ring_post(1, 1, 8'h04, configuration.base_y[15:0]);
    ring_post(1, 1, 8'h05, configuration.base_y[31:16]);
    ring_post(1, 1, 8'h06, {8'd0, configuration.base_y[39:32]});
    ring_post(1, 1, 8'h07, configuration.base_cb[15:0]);
    ring_post(1, 1, 8'h08, configuration.base_cb[31:16]);
    ring_post(1, 1, 8'h09, {8'd0, configuration.base_cb[39:32]});
    ring_post(1, 1, 8'h0A, configuration.base_cr[15:0]);
    ring_post(1, 1, 8'h0B, configuration.base_cr[31:16]);
    ring_post(1, 1, 8'h0C, {8'd0, configuration.base_cr[39:32]});
    ring_post(1, 1, 8'h0D, configuration.fs_visible);
  endfunction

  // The core takes a committed set at once when it holds none, else at the next picture start
  function automatic void core_receives_set();
    if (!core_has_set) begin
      active_config = committed_config;
      core_has_set = 1'b1;
      picture_config[picture_id] = active_config;
    end else begin
      waiting_config = committed_config;
      waiting_valid = 1'b1;
    end
  endfunction

  // COMMIT, then wait until the ring says the set reached the core
  task automatic commit_and_wait_now();
    ring_write(REG_COMMIT, 16'd1);
    ring_flush_now();
    wait_set_in_core_now();
  endtask

  task automatic setup_config_now(config_t configuration);
    longint plane_size;
    plane_size = longint'(configuration.height) * longint'(configuration.stride & ~16'h7);
    for (int first = 0; first < 3; first++)
      for (int second = 0; second < 3; second++)
        if (first != second && plane_base(configuration, second) >= plane_base(configuration, first)
            && longint'(plane_base(configuration, second) - plane_base(configuration, first)) < plane_size)
          error("bench: the planes of this configuration overlap in the frame store");
    // The picture start that would apply a waiting set must not be in flight yet
    if (core_has_set)
      while (command_queue.size() != 0)
        @(posedge clk_core);
    post_config(configuration);
    ring_flush_now();
    commit_and_wait_now();
  endtask

  // Flags and counts, once the status copy has caught up
  task automatic check_status_now(string where);
    logic [15:0] value;
    logic [6:3] expected;
    ring_cycles(12);
    ring_read_now(REG_STATUS, value);
    expected = {ref_flag_align, ref_flag_bad, ref_flag_fs, ref_flag_bv};
    if (value[6:3] !== expected)
      error($sformatf("%s: STATUS flags align/bad/fs/bv %b, expected %b", where, value[6:3], expected));
    if (value[15:7] !== 9'd0)
      error($sformatf("%s: STATUS unused bits %h", where, value));
    ring_read_now(REG_BV_ERRORS, value);
    if (value !== 16'(ref_bv_errors))
      error($sformatf("%s: BV_ERRORS %0d, expected %0d", where, value, ref_bv_errors));
    ring_read_now(REG_FS_ERRORS, value);
    if (value !== 16'(ref_fs_errors))
      error($sformatf("%s: FS_ERRORS %0d, expected %0d", where, value, ref_fs_errors));
  endtask

  task automatic check_config_bits_now(string where, logic [2:0] expected, logic [2:0] mask);
    logic [15:0] value;
    ring_cycles(12);
    ring_read_now(REG_STATUS, value);
    if ((value[2:0] & mask) !== (expected & mask))
      error($sformatf("%s: STATUS committed/in_core/active %b, expected %b", where,
                      {value[0], value[1], value[2]}, {expected[0], expected[1], expected[2]}));
  endtask

  task automatic wait_set_in_core_now();
    logic [15:0] value;
    longint limit;
    limit = ring_cycle + 120;
    value = 16'd1;
    while (value[0] && ring_cycle < limit)
      ring_read_now(REG_COMMIT, value);
    // STATUS trails the core by up to 8 ring cycles, so an earlier in_core may still be the last set's
    ring_cycles(10);
    ring_read_now(REG_STATUS, value);
    while (!value[1] && ring_cycle < limit)
      ring_read_now(REG_STATUS, value);
    if (!value[1] || !value[0])
      error($sformatf("ring: committed set did not reach the core, STATUS %h", value));
    core_receives_set();
  endtask

  // COMMIT, then after gap idle cycles reads of one register back to back, a read packet every 2 ring
  // cycles. burst_values holds the value of each read, in order.
  logic [15:0] burst_values [$];

  task automatic commit_and_read_now(int register, int reads, int gap);
    longint limit;
    ring_flush_now();
    ring_write(REG_COMMIT, 16'd1);
    ring_gap(gap);
    for (int index = 0; index < reads; index++)
      ring_post(2, 1, register, 16'(random32()));
    limit = ring_cycle + 40 + 3 * longint'(ring_transmit.size());
    while (ring_responses.size() < ring_pending && ring_cycle < limit)
      @(posedge clk_ring);
    if (ring_responses.size() < ring_pending)
      error($sformatf("ring: %0d responses of %0d came back", ring_responses.size(), ring_pending));
    burst_values.delete();
    for (int index = 1; index < ring_responses.size(); index++)
      burst_values.push_back(ring_responses[index]);
    ring_responses.delete();
    ring_pending = 0;
  endtask

  // Timed operations run in one process of their own, for the same reason as the reference requests
  typedef struct packed {
    logic [3:0] operation;
    logic [15:0] argument;
    logic [2:0] expected;
    logic [2:0] mask;
    config_t configuration;
  } timed_t;

  localparam logic [3:0] TIMED_READ = 4'd0;
  localparam logic [3:0] TIMED_FLUSH = 4'd1;
  localparam logic [3:0] TIMED_SETUP = 4'd2;
  localparam logic [3:0] TIMED_STATUS = 4'd3;
  localparam logic [3:0] TIMED_CONFIG_BITS = 4'd4;
  localparam logic [3:0] TIMED_SET_IN_CORE = 4'd5;
  localparam logic [3:0] TIMED_DRAIN = 4'd6;
  localparam logic [3:0] TIMED_COMMIT_READS = 4'd7;

  timed_t timed_requests [$];
  string timed_wheres [$];
  longint timed_posted = 0;
  longint timed_done = 0;
  logic [15:0] timed_result;
  event timed_request_posted;
  event timed_request_finished;

  initial begin
    timed_t request;
    string where;
    forever begin
      while (timed_requests.size() == 0)
        @(timed_request_posted);
      request = timed_requests.pop_front();
      where = timed_wheres.pop_front();
      case (request.operation)
        TIMED_READ: ring_read_now(int'(request.argument), timed_result);
        TIMED_FLUSH: ring_flush_now();
        TIMED_SETUP: setup_config_now(request.configuration);
        TIMED_STATUS: check_status_now(where);
        TIMED_CONFIG_BITS: check_config_bits_now(where, request.expected, request.mask);
        TIMED_SET_IN_CORE: wait_set_in_core_now();
        TIMED_COMMIT_READS: commit_and_read_now(int'(request.argument[15:8]), int'(request.argument[7:0]),
                                                int'(request.expected));
        default: drain_now(where, int'(request.argument) * 1000);
      endcase
      timed_done++;
      ->timed_request_finished;
    end
  end

  task automatic post_timed(logic [3:0] operation, string where, logic [15:0] argument = 16'd0,
                            config_t configuration = '0, logic [2:0] expected = 3'd0, logic [2:0] mask = 3'd0);
    longint ticket;
    timed_requests.push_back({operation, argument, expected, mask, configuration});
    timed_wheres.push_back(where);
    timed_posted++;
    ticket = timed_posted;
    ->timed_request_posted;
    while (timed_done < ticket)
      @(timed_request_finished);
  endtask

  task automatic ring_read(int register, output logic [15:0] value);
    post_timed(TIMED_READ, "", 16'(register));
    value = timed_result;
  endtask

  task automatic ring_flush();
    post_timed(TIMED_FLUSH, "");
  endtask

  task automatic setup_config(config_t configuration);
    post_timed(TIMED_SETUP, "", 16'd0, configuration);
  endtask

  task automatic check_status(string where);
    post_timed(TIMED_STATUS, where);
  endtask

  task automatic check_config_bits(string where, logic [2:0] expected, logic [2:0] mask = 3'b111);
    post_timed(TIMED_CONFIG_BITS, where, 16'd0, '0, expected, mask);
  endtask

  task automatic wait_set_in_core();
    post_timed(TIMED_SET_IN_CORE, "");
  endtask

  task automatic commit_and_read(int register, int reads, int gap = 0);
    post_timed(TIMED_COMMIT_READS, "", {8'(register), 8'(reads)}, '0, 3'(gap));
  endtask

  task automatic drain(string where, int limit = 60000);
    post_timed(TIMED_DRAIN, where, 16'(limit / 1000));
  endtask
