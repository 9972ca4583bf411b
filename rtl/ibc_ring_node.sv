// Register ring node on clk_ring.
// Flits pass through one register, and a write or read packet addressed to this node leaves as a
// response carrying the register value. Ring writes fill a staging set, COMMIT copies it into the
// committed set, and a toggle handshake carries a held copy of that set to the core, again after
// every core reset. The core returns its flags and counts the same way every few ring cycles.

module ibc_ring_node #(
  parameter logic [5:0] RING_NODE = 6'd1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_open,

  // Ring
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,

  // Configuration transfer, held while config_request differs from the core's acknowledge
  output logic        config_request,
  output logic [13:0] send_pic_width,
  output logic [13:0] send_pic_height,
  output logic [15:0] send_stride,
  output logic [39:0] send_base_y,
  output logic [39:0] send_base_cb,
  output logic [39:0] send_base_cr,
  output logic [15:0] send_fs_visible,
  input  logic        config_ack,
  input  logic        core_needs_set,

  // Status copy from the core
  input  logic        status_request,
  output logic        status_ack,
  input  logic        snapshot_current,
  input  logic        snapshot_config_ack,
  input  logic        snapshot_bv_error,
  input  logic        snapshot_fs_error,
  input  logic        snapshot_bad_command,
  input  logic        snapshot_align_error,
  input  logic [15:0] snapshot_bv_count,
  input  logic [15:0] snapshot_fs_count
);

  localparam logic [1:0]  KIND_WRITE    = 2'd1;
  localparam logic [1:0]  KIND_READ     = 2'd2;
  localparam logic [1:0]  KIND_RESPONSE = 2'd3;
  localparam logic [15:0] ID_VALUE      = 16'h1BC1;
  localparam logic [15:0] FS_VISIBLE_RESET = 16'd512;

  localparam logic [7:0] ADDR_ID         = 8'h00;
  localparam logic [7:0] ADDR_PIC_WIDTH  = 8'h01;
  localparam logic [7:0] ADDR_PIC_HEIGHT = 8'h02;
  localparam logic [7:0] ADDR_STRIDE     = 8'h03;
  localparam logic [7:0] ADDR_BASE_Y0    = 8'h04;
  localparam logic [7:0] ADDR_BASE_Y1    = 8'h05;
  localparam logic [7:0] ADDR_BASE_Y2    = 8'h06;
  localparam logic [7:0] ADDR_BASE_CB0   = 8'h07;
  localparam logic [7:0] ADDR_BASE_CB1   = 8'h08;
  localparam logic [7:0] ADDR_BASE_CB2   = 8'h09;
  localparam logic [7:0] ADDR_BASE_CR0   = 8'h0A;
  localparam logic [7:0] ADDR_BASE_CR1   = 8'h0B;
  localparam logic [7:0] ADDR_BASE_CR2   = 8'h0C;
  localparam logic [7:0] ADDR_FS_VISIBLE = 8'h0D;
  localparam logic [7:0] ADDR_COMMIT     = 8'h0E;
  localparam logic [7:0] ADDR_STATUS     = 8'h10;
  localparam logic [7:0] ADDR_BV_ERRORS  = 8'h11;
  localparam logic [7:0] ADDR_FS_ERRORS  = 8'h12;

  // Synchronizers from the core
  logic config_ack_sync;
  logic core_needs_set_sync;
  logic status_request_sync;

  ibc_sync u_sync_config_ack (
    .clk      (clk),
    .async_in (config_ack),
    .sync_out (config_ack_sync)
  );

  ibc_sync u_sync_needs_set (
    .clk      (clk),
    .async_in (core_needs_set),
    .sync_out (core_needs_set_sync)
  );

  ibc_sync u_sync_status_request (
    .clk      (clk),
    .async_in (status_request),
    .sync_out (status_request_sync)
  );

  // Packet decode
  logic       flit_valid;
  logic       header_pending;
  logic       header_hit;
  logic       header_write;
  logic [7:0] header_addr;
  logic       in_header;
  logic       in_data;
  logic       hit;
  logic       register_write;
  logic       commit_write;

  assign flit_valid     = ring_in_valid && port_open;
  assign in_header      = flit_valid && !header_pending;
  assign in_data        = flit_valid && header_pending;
  assign hit            = (ring_in_data[15:14] == KIND_WRITE || ring_in_data[15:14] == KIND_READ)
                          && ring_in_data[13:8] == RING_NODE;
  assign register_write = in_data && header_hit && header_write;
  assign commit_write   = register_write && header_addr == ADDR_COMMIT;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_pending <= 1'b0;
      header_hit     <= 1'b0;
      header_write   <= 1'b0;
      header_addr    <= 8'd0;
    end else begin
      header_pending <= in_header;
      if (in_header) begin
        header_hit   <= hit;
        header_write <= ring_in_data[15:14] == KIND_WRITE;
        header_addr  <= ring_in_data[7:0];
      end
    end
  end

  // Staging set
  logic [13:0] stage_pic_width;
  logic [13:0] stage_pic_height;
  logic [15:0] stage_stride;
  logic [39:0] stage_base_y;
  logic [39:0] stage_base_cb;
  logic [39:0] stage_base_cr;
  logic [15:0] stage_fs_visible;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_pic_width  <= '0;
      stage_pic_height <= '0;
      stage_stride     <= '0;
      stage_base_y     <= '0;
      stage_base_cb    <= '0;
      stage_base_cr    <= '0;
      stage_fs_visible <= FS_VISIBLE_RESET;
    end else if (register_write) begin
      case (header_addr)
        ADDR_PIC_WIDTH:  stage_pic_width        <= ring_in_data[13:0];
        ADDR_PIC_HEIGHT: stage_pic_height       <= ring_in_data[13:0];
        ADDR_STRIDE:     stage_stride           <= ring_in_data;
        ADDR_BASE_Y0:    stage_base_y[15:0]     <= ring_in_data;
        ADDR_BASE_Y1:    stage_base_y[31:16]    <= ring_in_data;
        ADDR_BASE_Y2:    stage_base_y[39:32]    <= ring_in_data[7:0];
        ADDR_BASE_CB0:   stage_base_cb[15:0]    <= ring_in_data;
        ADDR_BASE_CB1:   stage_base_cb[31:16]   <= ring_in_data;
        ADDR_BASE_CB2:   stage_base_cb[39:32]   <= ring_in_data[7:0];
        ADDR_BASE_CR0:   stage_base_cr[15:0]    <= ring_in_data;
        ADDR_BASE_CR1:   stage_base_cr[31:16]   <= ring_in_data;
        ADDR_BASE_CR2:   stage_base_cr[39:32]   <= ring_in_data[7:0];
        ADDR_FS_VISIBLE: stage_fs_visible       <= ring_in_data;
        default: ;
      endcase
    end
  end

  // Committed set
  logic [13:0] commit_pic_width;
  logic [13:0] commit_pic_height;
  logic [15:0] commit_stride;
  logic [39:0] commit_base_y;
  logic [39:0] commit_base_cb;
  logic [39:0] commit_base_cr;
  logic [15:0] commit_fs_visible;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_pic_width  <= '0;
      commit_pic_height <= '0;
      commit_stride     <= '0;
      commit_base_y     <= '0;
      commit_base_cb    <= '0;
      commit_base_cr    <= '0;
      commit_fs_visible <= FS_VISIBLE_RESET;
    end else if (commit_write) begin
      commit_pic_width  <= stage_pic_width;
      commit_pic_height <= stage_pic_height;
      commit_stride     <= stage_stride;
      commit_base_y     <= stage_base_y;
      commit_base_cb    <= stage_base_cb;
      commit_base_cr    <= stage_base_cr;
      commit_fs_visible <= stage_fs_visible;
    end
  end

  // Transfer to the core.
  // We wait two quiet cycles after an acknowledge before reading core_needs_set, because the core
  // drops it on the same edge as the acknowledge and the two synchronizers may differ by a cycle.
  // A transfer that the core acknowledged while in reset leaves core_needs_set high and is sent
  // again.
  logic       committed;
  logic       pending;
  logic       in_flight;
  logic       delivered;
  logic [1:0] quiet_count;
  logic       config_idle;
  logic       transfer_start;
  logic       transfer_done;

  assign config_idle    = config_request == config_ack_sync;
  assign transfer_done  = in_flight && config_idle;
  assign transfer_start = !in_flight && config_idle && quiet_count == 2'd2 && committed
                          && (pending || core_needs_set_sync);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_request <= 1'b0;
      committed      <= 1'b0;
      pending        <= 1'b0;
      in_flight      <= 1'b0;
      delivered      <= 1'b0;
      quiet_count    <= 2'd0;
    end else begin
      if (commit_write) begin
        committed <= 1'b1;
      end

      if (commit_write) begin
        pending <= 1'b1;
      end else if (transfer_start) begin
        pending <= 1'b0;
      end

      if (transfer_start) begin
        config_request <= !config_request;
      end

      if (transfer_start) begin
        in_flight <= 1'b1;
      end else if (transfer_done) begin
        in_flight <= 1'b0;
      end

      if (commit_write) begin
        delivered <= 1'b0;
      end else if (transfer_done) begin
        delivered <= !pending;
      end

      if (in_flight) begin
        quiet_count <= 2'd0;
      end else if (quiet_count != 2'd2) begin
        quiet_count <= quiet_count + 2'd1;
      end
    end
  end

  // Held copy, loaded only when a transfer starts
  always_ff @(posedge clk) begin
    if (transfer_start) begin
      send_pic_width  <= commit_pic_width;
      send_pic_height <= commit_pic_height;
      send_stride     <= commit_stride;
      send_base_y     <= commit_base_y;
      send_base_cb    <= commit_base_cb;
      send_base_cr    <= commit_base_cr;
      send_fs_visible <= commit_fs_visible;
    end
  end

  // Status copy, captured when the core toggles status_request
  logic        copy_current;
  logic        copy_config_ack;
  logic        copy_bv_error;
  logic        copy_fs_error;
  logic        copy_bad_command;
  logic        copy_align_error;
  logic [15:0] copy_bv_count;
  logic [15:0] copy_fs_count;
  logic        status_capture;

  assign status_capture = status_request_sync != status_ack;

  always_ff @(posedge clk) begin
    status_ack <= status_request_sync;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_current     <= 1'b0;
      copy_config_ack  <= 1'b0;
      copy_bv_error    <= 1'b0;
      copy_fs_error    <= 1'b0;
      copy_bad_command <= 1'b0;
      copy_align_error <= 1'b0;
      copy_bv_count    <= '0;
      copy_fs_count    <= '0;
    end else if (status_capture) begin
      copy_current     <= snapshot_current;
      copy_config_ack  <= snapshot_config_ack;
      copy_bv_error    <= snapshot_bv_error;
      copy_fs_error    <= snapshot_fs_error;
      copy_bad_command <= snapshot_bad_command;
      copy_align_error <= snapshot_align_error;
      copy_bv_count    <= snapshot_bv_count;
      copy_fs_count    <= snapshot_fs_count;
    end
  end

  // Register reads
  logic        in_core;
  logic        active;
  logic [15:0] status_value;
  logic [15:0] read_value;
  logic [15:0] write_value;
  logic [15:0] response_value;

  assign in_core      = delivered && !core_needs_set_sync;
  // The snapshot describes the last set only once it carries that set's acknowledge: a snapshot
  // taken before the core took the set still tells of the one before.
  assign active       = in_core && copy_current && copy_config_ack == config_request;
  assign status_value = {9'd0, copy_align_error, copy_bad_command, copy_fs_error, copy_bv_error,
                         active, in_core, committed};

  always_comb begin
    case (header_addr)
      ADDR_ID:         read_value = ID_VALUE;
      ADDR_PIC_WIDTH:  read_value = {2'd0, stage_pic_width};
      ADDR_PIC_HEIGHT: read_value = {2'd0, stage_pic_height};
      ADDR_STRIDE:     read_value = stage_stride;
      ADDR_BASE_Y0:    read_value = stage_base_y[15:0];
      ADDR_BASE_Y1:    read_value = stage_base_y[31:16];
      ADDR_BASE_Y2:    read_value = {8'd0, stage_base_y[39:32]};
      ADDR_BASE_CB0:   read_value = stage_base_cb[15:0];
      ADDR_BASE_CB1:   read_value = stage_base_cb[31:16];
      ADDR_BASE_CB2:   read_value = {8'd0, stage_base_cb[39:32]};
      ADDR_BASE_CR0:   read_value = stage_base_cr[15:0];
      ADDR_BASE_CR1:   read_value = stage_base_cr[31:16];
      ADDR_BASE_CR2:   read_value = {8'd0, stage_base_cr[39:32]};
      ADDR_FS_VISIBLE: read_value = stage_fs_visible;
      ADDR_COMMIT:     read_value = {15'd0, in_flight || pending};
      ADDR_STATUS:     read_value = status_value;
      ADDR_BV_ERRORS:  read_value = copy_bv_count;
      ADDR_FS_ERRORS:  read_value = copy_fs_count;
      default:         read_value = 16'd0;
    endcase
  end

  // A write answers with the value that the register reads after it
  always_comb begin
    case (header_addr)
      ADDR_PIC_WIDTH,
      ADDR_PIC_HEIGHT: write_value = {2'd0, ring_in_data[13:0]};
      ADDR_BASE_Y2,
      ADDR_BASE_CB2,
      ADDR_BASE_CR2:   write_value = {8'd0, ring_in_data[7:0]};
      ADDR_STRIDE,
      ADDR_BASE_Y0,
      ADDR_BASE_Y1,
      ADDR_BASE_CB0,
      ADDR_BASE_CB1,
      ADDR_BASE_CR0,
      ADDR_BASE_CR1,
      ADDR_FS_VISIBLE: write_value = ring_in_data;
      ADDR_COMMIT:     write_value = 16'd1;
      default:         write_value = read_value;
    endcase
  end

  assign response_value = header_write ? write_value : read_value;

  // Pass-through register
  logic        out_valid;
  logic [15:0] out_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_data  <= 16'd0;
    end else begin
      out_valid <= flit_valid;
      if (in_header && hit) begin
        out_data <= {KIND_RESPONSE, ring_in_data[13:0]};
      end else if (in_data && header_hit) begin
        out_data <= response_value;
      end else begin
        out_data <= ring_in_data;
      end
    end
  end

  assign ring_out_valid = out_valid && port_open;
  assign ring_out_data  = out_data;

endmodule
