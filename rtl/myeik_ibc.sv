// Myeik-IBC top: intra block copy predictor with its clocks, register ring and frame-store reads

module myeik_ibc #(
  parameter int         OUTSTANDING = 16,
  parameter logic [5:0] RING_NODE   = 6'd1
) (
  // Clocks, resets and test
  input  logic         clk_core,
  input  logic         div_align,
  input  logic         rst_core_n,
  input  logic         clk_ring,
  input  logic         rst_ring_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  // Command port
  input  logic         cmd_valid,
  input  logic [63:0]  cmd_data,
  output logic         cmd_ready,

  // Residual port
  input  logic         res_valid,
  input  logic [431:0] res_data,
  output logic         res_ready,

  // Loop-filter port
  output logic         lf_valid,
  output logic [383:0] lf_data,
  input  logic         lf_ready,

  // AXI4 read
  output logic         axi_arvalid,
  input  logic         axi_arready,
  output logic [5:0]   axi_arid,
  output logic [39:0]  axi_araddr,
  output logic [7:0]   axi_arlen,
  output logic [2:0]   axi_arsize,
  output logic [1:0]   axi_arburst,
  input  logic         axi_rvalid,
  output logic         axi_rready,
  input  logic [5:0]   axi_rid,
  input  logic [63:0]  axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,

  // Register ring
  input  logic         ring_in_valid,
  input  logic [15:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [15:0]  ring_out_data
);

  // Scan chains are stitched after synthesis
  assign scan_out = 16'd0;

  // Clocks and resets
  logic clk_mem;
  logic clk_cmd;
  logic clk_ring_node;
  logic mem_edge;
  logic core_run;
  logic core_open;
  logic mem_run;
  logic mem_open;
  logic cmd_run;
  logic cmd_open;
  logic ring_run;
  logic ring_open;
  logic align_error;

  ibc_clock_ctrl u_clock (
    .clk_core        (clk_core),
    .clk_ring        (clk_ring),
    .div_align       (div_align),
    .rst_core_n      (rst_core_n),
    .rst_ring_n      (rst_ring_n),
    .test_mode       (test_mode),
    .clk_mem         (clk_mem),
    .clk_cmd         (clk_cmd),
    .clk_ring_node   (clk_ring_node),
    .mem_edge        (mem_edge),
    .core_run        (core_run),
    .core_open       (core_open),
    .mem_run         (mem_run),
    .mem_open        (mem_open),
    .cmd_run         (cmd_run),
    .cmd_open        (cmd_open),
    .ring_run        (ring_run),
    .ring_open       (ring_open),
    .align_error     (align_error)
  );

  // Configuration and status between ring and core
  logic        config_request;
  logic        config_ack;
  logic        core_needs_set;
  logic [13:0] send_pic_width;
  logic [13:0] send_pic_height;
  logic [15:0] send_stride;
  logic [39:0] send_base_y;
  logic [39:0] send_base_cb;
  logic [39:0] send_base_cr;
  logic [15:0] send_fs_visible;
  logic        status_request;
  logic        status_ack;
  logic        snapshot_current;
  logic        snapshot_config_ack;
  logic        snapshot_bv_error;
  logic        snapshot_fs_error;
  logic        snapshot_bad_command;
  logic        snapshot_align_error;
  logic [15:0] snapshot_bv_count;
  logic [15:0] snapshot_fs_count;

  logic        cfg_wait_valid;
  logic [13:0] cfg_wait_pic_width;
  logic [13:0] cfg_wait_pic_height;
  logic [15:0] cfg_wait_stride;
  logic [39:0] cfg_wait_base_y;
  logic [39:0] cfg_wait_base_cb;
  logic [39:0] cfg_wait_base_cr;
  logic [15:0] cfg_wait_fs_visible;
  logic        cfg_take;
  logic        cfg_active;
  logic [15:0] cfg_stride;
  logic [39:0] cfg_base_y;
  logic [39:0] cfg_base_cb;
  logic [39:0] cfg_base_cr;
  logic        ev_bv_error;
  logic        ev_fs_error;
  logic        ev_bad_command;

  ibc_ring_node #(
    .RING_NODE (RING_NODE)
  ) u_ring_node (
    .clk                  (clk_ring_node),
    .rst_n                (ring_run),
    .port_open            (ring_open),
    .ring_in_valid        (ring_in_valid),
    .ring_in_data         (ring_in_data),
    .ring_out_valid       (ring_out_valid),
    .ring_out_data        (ring_out_data),
    .config_request       (config_request),
    .send_pic_width       (send_pic_width),
    .send_pic_height      (send_pic_height),
    .send_stride          (send_stride),
    .send_base_y          (send_base_y),
    .send_base_cb         (send_base_cb),
    .send_base_cr         (send_base_cr),
    .send_fs_visible      (send_fs_visible),
    .config_ack           (config_ack),
    .core_needs_set       (core_needs_set),
    .status_request       (status_request),
    .status_ack           (status_ack),
    .snapshot_current     (snapshot_current),
    .snapshot_config_ack  (snapshot_config_ack),
    .snapshot_bv_error    (snapshot_bv_error),
    .snapshot_fs_error    (snapshot_fs_error),
    .snapshot_bad_command (snapshot_bad_command),
    .snapshot_align_error (snapshot_align_error),
    .snapshot_bv_count    (snapshot_bv_count),
    .snapshot_fs_count    (snapshot_fs_count)
  );

  ibc_ring_core u_ring_core (
    .clk                  (clk_core),
    .rst_n                (core_run),
    .ring_rst_n           (ring_run),
    .config_request       (config_request),
    .send_pic_width       (send_pic_width),
    .send_pic_height      (send_pic_height),
    .send_stride          (send_stride),
    .send_base_y          (send_base_y),
    .send_base_cb         (send_base_cb),
    .send_base_cr         (send_base_cr),
    .send_fs_visible      (send_fs_visible),
    .config_ack           (config_ack),
    .core_needs_set       (core_needs_set),
    .cfg_wait_valid       (cfg_wait_valid),
    .cfg_wait_pic_width   (cfg_wait_pic_width),
    .cfg_wait_pic_height  (cfg_wait_pic_height),
    .cfg_wait_stride      (cfg_wait_stride),
    .cfg_wait_base_y      (cfg_wait_base_y),
    .cfg_wait_base_cb     (cfg_wait_base_cb),
    .cfg_wait_base_cr     (cfg_wait_base_cr),
    .cfg_wait_fs_visible  (cfg_wait_fs_visible),
    .cfg_take             (cfg_take),
    .cfg_active           (cfg_active),
    .ev_bv_error          (ev_bv_error),
    .ev_fs_error          (ev_fs_error),
    .ev_bad_command       (ev_bad_command),
    .align_error          (align_error),
    .status_request       (status_request),
    .status_ack           (status_ack),
    .snapshot_current     (snapshot_current),
    .snapshot_config_ack  (snapshot_config_ack),
    .snapshot_bv_error    (snapshot_bv_error),
    .snapshot_fs_error    (snapshot_fs_error),
    .snapshot_bad_command (snapshot_bad_command),
    .snapshot_align_error (snapshot_align_error),
    .snapshot_bv_count    (snapshot_bv_count),
    .snapshot_fs_count    (snapshot_fs_count)
  );

  // Core pipeline
  logic        fsq_valid;
  logic        fsq_ready;
  logic [2:0]  fsq_unit;
  logic [12:0] fsq_x;
  logic [12:0] fsq_y;
  logic [7:0]  fsq_left;
  logic [7:0]  fsq_right;
  logic [4:0]  rb_done;
  logic [4:0]  rb_error;
  logic        rb_release;
  logic [2:0]  rb_release_unit;
  logic        rb_read;
  logic [6:0]  rb_read_addr;
  logic [63:0] rb_left_data;
  logic [63:0] rb_right_data;

  ibc_core u_core (
    .clk_core            (clk_core),
    .clk_cmd             (clk_cmd),
    .core_run            (core_run),
    .core_open           (core_open),
    .cmd_run             (cmd_run),
    .cmd_open            (cmd_open),
    .cmd_valid           (cmd_valid),
    .cmd_data            (cmd_data),
    .cmd_ready           (cmd_ready),
    .res_valid           (res_valid),
    .res_data            (res_data),
    .res_ready           (res_ready),
    .lf_valid            (lf_valid),
    .lf_data             (lf_data),
    .lf_ready            (lf_ready),
    .cfg_wait_valid      (cfg_wait_valid),
    .cfg_wait_pic_width  (cfg_wait_pic_width),
    .cfg_wait_pic_height (cfg_wait_pic_height),
    .cfg_wait_stride     (cfg_wait_stride),
    .cfg_wait_base_y     (cfg_wait_base_y),
    .cfg_wait_base_cb    (cfg_wait_base_cb),
    .cfg_wait_base_cr    (cfg_wait_base_cr),
    .cfg_wait_fs_visible (cfg_wait_fs_visible),
    .cfg_take            (cfg_take),
    .cfg_active          (cfg_active),
    .cfg_pic_width       (),
    .cfg_pic_height      (),
    .cfg_stride          (cfg_stride),
    .cfg_base_y          (cfg_base_y),
    .cfg_base_cb         (cfg_base_cb),
    .cfg_base_cr         (cfg_base_cr),
    .cfg_fs_visible      (),
    .ev_bv_error         (ev_bv_error),
    .ev_fs_error         (ev_fs_error),
    .ev_bad_command      (ev_bad_command),
    .fsq_valid           (fsq_valid),
    .fsq_ready           (fsq_ready),
    .fsq_unit            (fsq_unit),
    .fsq_x               (fsq_x),
    .fsq_y               (fsq_y),
    .fsq_left            (fsq_left),
    .fsq_right           (fsq_right),
    .rb_done             (rb_done),
    .rb_error            (rb_error),
    .rb_release          (rb_release),
    .rb_release_unit     (rb_release_unit),
    .rb_read             (rb_read),
    .rb_read_addr        (rb_read_addr),
    .rb_left_data        (rb_left_data),
    .rb_right_data       (rb_right_data)
  );

  // Frame-store requests
  logic        unit_start;
  logic [2:0]  unit_start_unit;
  logic [5:0]  unit_start_beats;
  logic        burst_valid;
  logic        burst_ready;
  logic [36:0] burst_word_addr;
  logic        burst_two_beats;
  logic        burst_first_right;
  logic [2:0]  burst_unit;
  logic [6:0]  burst_slot;

  ibc_fs_request u_fs_request (
    .clk_core          (clk_core),
    .rst_core_n        (core_run),
    .fsq_valid         (fsq_valid),
    .fsq_ready         (fsq_ready),
    .fsq_unit          (fsq_unit),
    .fsq_x             (fsq_x),
    .fsq_y             (fsq_y),
    .fsq_left          (fsq_left),
    .fsq_right         (fsq_right),
    .clk_mem           (clk_mem),
    .rst_mem_n         (mem_run),
    .cfg_stride        (cfg_stride[15:3]),
    .cfg_base_y        (cfg_base_y[39:3]),
    .cfg_base_cb       (cfg_base_cb[39:3]),
    .cfg_base_cr       (cfg_base_cr[39:3]),
    .unit_start        (unit_start),
    .unit_start_unit   (unit_start_unit),
    .unit_start_beats  (unit_start_beats),
    .burst_valid       (burst_valid),
    .burst_ready       (burst_ready),
    .burst_word_addr   (burst_word_addr),
    .burst_two_beats   (burst_two_beats),
    .burst_first_right (burst_first_right),
    .burst_unit        (burst_unit),
    .burst_slot        (burst_slot)
  );

  // AXI master
  logic        rb_write_left;
  logic        rb_write_right;
  logic [6:0]  rb_write_addr;
  logic [63:0] rb_write_data;

  ibc_axi_master #(
    .OUTSTANDING (OUTSTANDING)
  ) u_axi_master (
    .clk_mem           (clk_mem),
    .rst_mem_n         (mem_run),
    .mem_open          (mem_open),
    .clk_core          (clk_core),
    .rst_core_n        (core_run),
    .mem_edge          (mem_edge),
    .unit_start        (unit_start),
    .unit_start_unit   (unit_start_unit),
    .unit_start_beats  (unit_start_beats),
    .burst_valid       (burst_valid),
    .burst_ready       (burst_ready),
    .burst_word_addr   (burst_word_addr),
    .burst_two_beats   (burst_two_beats),
    .burst_first_right (burst_first_right),
    .burst_unit        (burst_unit),
    .burst_slot        (burst_slot),
    .axi_arvalid       (axi_arvalid),
    .axi_arready       (axi_arready),
    .axi_arid          (axi_arid),
    .axi_araddr        (axi_araddr),
    .axi_arlen         (axi_arlen),
    .axi_arsize        (axi_arsize),
    .axi_arburst       (axi_arburst),
    .axi_rvalid        (axi_rvalid),
    .axi_rready        (axi_rready),
    .axi_rid           (axi_rid),
    .axi_rdata         (axi_rdata),
    .axi_rresp         (axi_rresp),
    .axi_rlast         (axi_rlast),
    .rb_write_left     (rb_write_left),
    .rb_write_right    (rb_write_right),
    .rb_write_addr     (rb_write_addr),
    .rb_write_data     (rb_write_data),
    .rb_done           (rb_done),
    .rb_error          (rb_error),
    .rb_release        (rb_release),
    .rb_release_unit   (rb_release_unit)
  );

  // Return buffers, the left word of each row in the first and the right word in the second
  ibc_sram_2clk_128x64 u_return_left (
    .write_clk    (clk_mem),
    .write_enable (rb_write_left),
    .write_addr   (rb_write_addr),
    .write_data   (rb_write_data),
    .read_clk     (clk_core),
    .read_enable  (rb_read),
    .read_addr    (rb_read_addr),
    .read_data    (rb_left_data)
  );

  ibc_sram_2clk_128x64 u_return_right (
    .write_clk    (clk_mem),
    .write_enable (rb_write_right),
    .write_addr   (rb_write_addr),
    .write_data   (rb_write_data),
    .read_clk     (clk_core),
    .read_enable  (rb_read),
    .read_addr    (rb_read_addr),
    .read_data    (rb_right_data)
  );

endmodule
