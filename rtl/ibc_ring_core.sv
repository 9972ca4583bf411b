// Core side of the ring handshakes on clk_core.
// A toggle of config_request brings the ring's held set into the waiting set, which the core takes
// with cfg_take. The error flags and saturating counts live here, and a snapshot of them is handed
// to the ring whenever the ring has taken the previous one. A ring reset alone leaves all of it.

module ibc_ring_core (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_rst_n,

  // Configuration transfer from the ring
  input  logic        config_request,
  input  logic [13:0] send_pic_width,
  input  logic [13:0] send_pic_height,
  input  logic [15:0] send_stride,
  input  logic [39:0] send_base_y,
  input  logic [39:0] send_base_cb,
  input  logic [39:0] send_base_cr,
  input  logic [15:0] send_fs_visible,
  output logic        config_ack,
  output logic        core_needs_set,

  // Waiting set
  output logic        cfg_wait_valid,
  output logic [13:0] cfg_wait_pic_width,
  output logic [13:0] cfg_wait_pic_height,
  output logic [15:0] cfg_wait_stride,
  output logic [39:0] cfg_wait_base_y,
  output logic [39:0] cfg_wait_base_cb,
  output logic [39:0] cfg_wait_base_cr,
  output logic [15:0] cfg_wait_fs_visible,
  input  logic        cfg_take,
  input  logic        cfg_active,

  // Events
  input  logic        ev_bv_error,
  input  logic        ev_fs_error,
  input  logic        ev_bad_command,
  input  logic        align_error,

  // Status copy to the ring
  output logic        status_request,
  input  logic        status_ack,
  output logic        snapshot_current,
  output logic        snapshot_config_ack,
  output logic        snapshot_bv_error,
  output logic        snapshot_fs_error,
  output logic        snapshot_bad_command,
  output logic        snapshot_align_error,
  output logic [15:0] snapshot_bv_count,
  output logic [15:0] snapshot_fs_count
);

  // Synchronizers from the ring
  logic ring_rst_sync_n;
  logic config_request_sync;
  logic status_ack_sync;

  ibc_sync u_sync_ring_reset (
    .clk      (clk),
    .async_in (ring_rst_n),
    .sync_out (ring_rst_sync_n)
  );

  ibc_sync u_sync_config_request (
    .clk      (clk),
    .async_in (config_request),
    .sync_out (config_request_sync)
  );

  ibc_sync u_sync_status_ack (
    .clk      (clk),
    .async_in (status_ack),
    .sync_out (status_ack_sync)
  );

  // Configuration receive.
  // config_ack follows the request at all times. While either side is in reset a toggle is
  // acknowledged without being taken, and core_needs_set stays high so that the ring sends again.
  logic accept;

  assign accept = rst_n && ring_rst_sync_n && config_request_sync != config_ack;

  always_ff @(posedge clk) begin
    config_ack <= config_request_sync;
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      cfg_wait_pic_width  <= send_pic_width;
      cfg_wait_pic_height <= send_pic_height;
      cfg_wait_stride     <= send_stride;
      cfg_wait_base_y     <= send_base_y;
      cfg_wait_base_cb    <= send_base_cb;
      cfg_wait_base_cr    <= send_base_cr;
      cfg_wait_fs_visible <= send_fs_visible;
    end
  end

  // core_needs_set falls on the edge that acknowledges, so the ring sees both within a cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_wait_valid <= 1'b0;
      core_needs_set <= 1'b1;
    end else begin
      if (accept) begin
        cfg_wait_valid <= 1'b1;
      end else if (cfg_take) begin
        cfg_wait_valid <= 1'b0;
      end
      core_needs_set <= !(cfg_active || cfg_take || accept || cfg_wait_valid);
    end
  end

  // Flags and counts
  logic        bv_error;
  logic        fs_error;
  logic        bad_command;
  logic [15:0] bv_count;
  logic [15:0] fs_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bv_error    <= 1'b0;
      fs_error    <= 1'b0;
      bad_command <= 1'b0;
      bv_count    <= 16'd0;
      fs_count    <= 16'd0;
    end else begin
      if (ev_bv_error) begin
        bv_error <= 1'b1;
      end
      if (ev_fs_error) begin
        fs_error <= 1'b1;
      end
      if (ev_bad_command) begin
        bad_command <= 1'b1;
      end
      if (ev_bv_error && bv_count != 16'hFFFF) begin
        bv_count <= bv_count + 16'd1;
      end
      if (ev_fs_error && fs_count != 16'hFFFF) begin
        fs_count <= fs_count + 16'd1;
      end
    end
  end

  // Status snapshot.
  // The request toggle is cleared by a ring reset, not by a core reset, so that a core reset
  // never changes the snapshot while the ring may be sampling it.
  logic status_idle;

  assign status_idle = status_request == status_ack_sync;

  always_ff @(posedge clk) begin
    if (!ring_rst_sync_n) begin
      status_request <= 1'b0;
    end else if (status_idle) begin
      status_request <= !status_request;
    end
  end

  always_ff @(posedge clk) begin
    if (ring_rst_sync_n && status_idle) begin
      snapshot_current     <= cfg_active && !cfg_wait_valid;
      snapshot_config_ack  <= config_ack;
      snapshot_bv_error    <= bv_error;
      snapshot_fs_error    <= fs_error;
      snapshot_bad_command <= bad_command;
      snapshot_align_error <= align_error;
      snapshot_bv_count    <= bv_count;
      snapshot_fs_count    <= fs_count;
    end
  end

endmodule
