// Block sequencer. Each block descriptor is split into 8x8 fetch units in z-scan order, and each
// unit learns per row and word whether its reference word is in the window (the current or the
// previous CTU, read from the banks) or older (read from the frame store). Frame-store requests
// leave here, ahead of the bank pipeline, once a return-buffer slot is free and the referenced
// CTUs have been visible long enough. A picture start waits until every unit has left the block,
// then applies a waiting configuration and clears the picture state.

module ibc_block_seq #(
  parameter int QUEUE_DEPTH = 8,
  parameter int RB_SLOTS    = 5
) (
  input  logic         clk,
  input  logic         rst_n,

  // descriptor FIFO read side
  input  logic         desc_valid,
  input  logic [88:0]  desc_data,
  output logic         desc_pop,

  // configuration
  input  logic         cfg_wait_valid,
  input  logic [13:0]  cfg_wait_pic_width,
  input  logic [13:0]  cfg_wait_pic_height,
  input  logic [15:0]  cfg_wait_stride,
  input  logic [39:0]  cfg_wait_base_y,
  input  logic [39:0]  cfg_wait_base_cb,
  input  logic [39:0]  cfg_wait_base_cr,
  input  logic [15:0]  cfg_wait_fs_visible,
  output logic         cfg_take,
  output logic         cfg_active,
  output logic [13:0]  cfg_pic_width,
  output logic [13:0]  cfg_pic_height,
  output logic [15:0]  cfg_stride,
  output logic [39:0]  cfg_base_y,
  output logic [39:0]  cfg_base_cb,
  output logic [39:0]  cfg_base_cr,
  output logic [15:0]  cfg_fs_visible,
  output logic         pic_ack,
  output logic         pic_clear,

  // residual credit
  output logic         res_owed_add,
  output logic [6:0]   res_owed_units,

  // frame-store requests
  output logic         fsq_valid,
  input  logic         fsq_ready,
  output logic [2:0]   fsq_unit,
  output logic [12:0]  fsq_x,
  output logic [12:0]  fsq_y,
  output logic [7:0]   fsq_left,
  output logic [7:0]   fsq_right,
  input  logic         slot_free,

  // progress of issued units
  input  logic         unit_done,
  input  logic         writes_idle,

  // fetch-unit queue head
  output logic         q_valid,
  input  logic         q_pop,
  output logic [1:0]   q_kind,
  output logic         q_ctu_first,
  output logic         q_dest_half,
  output logic         q_dest_tag,
  output logic [2:0]   q_dest_row,
  output logic [2:0]   q_dest_word,
  output logic [2:0]   q_ref_shift,
  output logic [2:0]   q_ref_word,
  output logic [5:0]   q_ref_row,
  output logic [3:0]   q_ref_half,
  output logic         q_fs,
  output logic [2:0]   q_slot,
  output logic [7:0]   q_fs_left,
  output logic [7:0]   q_fs_right,
  output logic [3:0]   q_need_valid,
  output logic [27:0]  q_need_region
);

  localparam logic [1:0] KIND_COPY    = 2'd0;
  localparam logic [1:0] DESC_PICTURE = 2'd3;

  // next descriptor, held in a register so that the decisions below start from flops
  logic        next_valid;
  logic [88:0] next_data;
  logic        next_taken;

  assign desc_pop = desc_valid && (!next_valid || next_taken);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
    end else if (desc_pop) begin
      next_valid <= 1'b1;
    end else if (next_taken) begin
      next_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (desc_pop) begin
      next_data <= desc_data;
    end
  end

  // descriptor fields
  logic [1:0]  desc_kind;
  logic [9:0]  desc_x8;
  logic [9:0]  desc_y8;
  logic [2:0]  desc_w8m1;
  logic [2:0]  desc_h8m1;
  logic [12:0] desc_bvx;
  logic [12:0] desc_bvy;
  logic [13:0] desc_ctu;
  logic [13:0] desc_fs_ctu;
  logic [6:0]  desc_units;

  assign desc_kind   = next_data[1:0];
  assign desc_x8     = next_data[11:2];
  assign desc_y8     = next_data[21:12];
  assign desc_w8m1   = next_data[24:22];
  assign desc_h8m1   = next_data[27:25];
  assign desc_bvx    = next_data[40:28];
  assign desc_bvy    = next_data[53:41];
  assign desc_ctu    = next_data[67:54];
  assign desc_fs_ctu = next_data[81:68];
  assign desc_units  = next_data[88:82];

  // picture start and configuration
  logic       block_active;
  logic       p1_valid;
  logic       p2_valid;
  logic       fifo_empty;
  logic [7:0] generated;
  logic [7:0] completed;
  logic       drained;
  logic       pic_apply;
  logic       block_load;
  logic [6:0] columns_m1;

  assign drained = !block_active && !p1_valid && !p2_valid && fifo_empty && !fsq_valid
                   && generated == completed && writes_idle;
  assign pic_apply  = next_valid && desc_kind == DESC_PICTURE && drained;
  assign block_load = next_valid && desc_kind != DESC_PICTURE && !block_active && cfg_active;
  assign next_taken = pic_apply || block_load;
  assign cfg_take   = cfg_wait_valid && (!cfg_active || pic_apply);
  assign pic_clear  = pic_apply;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_active     <= 1'b0;
      cfg_pic_width  <= '0;
      cfg_pic_height <= '0;
      cfg_stride     <= '0;
      cfg_base_y     <= '0;
      cfg_base_cb    <= '0;
      cfg_base_cr    <= '0;
      cfg_fs_visible <= '0;
      columns_m1     <= '0;
      pic_ack        <= 1'b0;
    end else begin
      if (cfg_take) begin
        cfg_active     <= 1'b1;
        cfg_pic_width  <= cfg_wait_pic_width;
        cfg_pic_height <= cfg_wait_pic_height;
        cfg_stride     <= cfg_wait_stride;
        cfg_base_y     <= cfg_wait_base_y;
        cfg_base_cb    <= cfg_wait_base_cb;
        cfg_base_cr    <= cfg_wait_base_cr;
        cfg_fs_visible <= cfg_wait_fs_visible;
        columns_m1     <= 7'((cfg_wait_pic_width - 14'd1) >> 6);
      end
      if (pic_apply) begin
        pic_ack <= !pic_ack;
      end
    end
  end

  // current block
  logic [1:0]  block_kind;
  logic [9:0]  block_x8;
  logic [9:0]  block_y8;
  logic [2:0]  block_w8m1;
  logic [2:0]  block_h8m1;
  logic [12:0] block_bvx;
  logic [12:0] block_bvy;
  logic [13:0] block_ctu;
  logic [13:0] block_fs_ctu;
  logic        block_first;
  logic [13:0] last_ctu;
  logic        last_ctu_valid;

  // z-scan position: x in the even bits, y in the odd bits
  logic [5:0] morton;
  logic [2:0] unit_i;
  logic [2:0] unit_j;
  logic       unit_inside;
  logic       unit_last;
  logic       p1_take;
  logic       generate_unit;

  assign unit_i        = {morton[4], morton[2], morton[0]};
  assign unit_j        = {morton[5], morton[3], morton[1]};
  assign unit_inside   = unit_i <= block_w8m1 && unit_j <= block_h8m1;
  assign unit_last     = unit_i == block_w8m1 && unit_j == block_h8m1;
  assign generate_unit = block_active && unit_inside && p1_take;

  assign res_owed_add   = block_load;
  assign res_owed_units = desc_units;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_active   <= 1'b0;
      last_ctu_valid <= 1'b0;
    end else begin
      if (block_load) begin
        block_active   <= 1'b1;
        last_ctu_valid <= 1'b1;
      end else if (generate_unit && unit_last) begin
        block_active <= 1'b0;
      end
      if (pic_apply) begin
        last_ctu_valid <= 1'b0;
      end
    end
  end

  // An empty z-scan position starts an aligned run of empty positions as long as its lowest set
  // bit, so the whole run is skipped in one step.
  always_ff @(posedge clk) begin
    if (block_load) begin
      block_kind   <= desc_kind;
      block_x8     <= desc_x8;
      block_y8     <= desc_y8;
      block_w8m1   <= desc_w8m1;
      block_h8m1   <= desc_h8m1;
      block_bvx    <= desc_bvx;
      block_bvy    <= desc_bvy;
      block_ctu    <= desc_ctu;
      block_fs_ctu <= desc_fs_ctu;
      block_first  <= !last_ctu_valid || desc_ctu != last_ctu;
      last_ctu     <= desc_ctu;
      morton       <= '0;
    end else if (block_active) begin
      if (!unit_inside) begin
        morton <= morton + (morton & (~morton + 6'd1));
      end else if (generate_unit) begin
        morton      <= morton + 6'd1;
        block_first <= 1'b0;
      end
    end
  end

  // first unit stage: positions
  logic [1:0]  p1_kind;
  logic        p1_ctu_first;
  logic [13:0] p1_ctu;
  logic [13:0] p1_fs_ctu;
  logic [2:0]  p1_dest_row;
  logic [2:0]  p1_dest_word;
  logic [12:0] p1_ref_x;
  logic [12:0] p1_ref_y;
  logic [6:0]  p1_ctu_x;
  logic [6:0]  p1_ctu_y;
  logic        p2_take;
  logic [9:0]  unit_x8;
  logic [9:0]  unit_y8;

  assign p1_take = !p1_valid || p2_take;
  assign unit_x8 = block_x8 + 10'(unit_i);
  assign unit_y8 = block_y8 + 10'(unit_j);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p1_valid <= 1'b0;
    end else if (p1_take) begin
      p1_valid <= generate_unit;
    end
  end

  always_ff @(posedge clk) begin
    if (generate_unit) begin
      p1_kind      <= block_kind;
      p1_ctu_first <= block_first;
      p1_ctu       <= block_ctu;
      p1_fs_ctu    <= block_fs_ctu;
      p1_dest_row  <= unit_y8[2:0];
      p1_dest_word <= unit_x8[2:0];
      p1_ref_x     <= {unit_x8, 3'b000} + block_bvx;
      p1_ref_y     <= {unit_y8, 3'b000} + block_bvy;
      p1_ctu_x     <= block_x8[9:3];
      p1_ctu_y     <= block_y8[9:3];
    end
  end

  // second unit stage: source of every word, regions to wait for
  logic [6:0]  ref_ctu_x [2];
  logic [6:0]  ref_ctu_y [2];
  logic        has_right;
  logic        has_bottom;
  logic        is_copy;
  logic [3:0]  in_window;
  logic [3:0]  word_half;
  logic [7:0]  row_bottom;
  logic [7:0]  fs_left;
  logic [7:0]  fs_right;
  logic [3:0]  need_valid;
  logic [27:0] need_region;

  always_comb begin
    is_copy      = p1_kind == KIND_COPY;
    has_right    = p1_ref_x[2:0] != 3'd0;
    has_bottom   = p1_ref_y[2:0] != 3'd0;
    ref_ctu_x[0] = p1_ref_x[12:6];
    ref_ctu_x[1] = 7'((p1_ref_x[12:3] + 10'd1) >> 3);
    ref_ctu_y[0] = p1_ref_y[12:6];
    ref_ctu_y[1] = 7'((p1_ref_y + 13'd7) >> 6);

    // class k: bit 1 bottom CTU row, bit 0 right word
    for (int k = 0; k < 4; k++) begin
      logic same_row;
      logic current;
      logic previous;
      same_row     = ref_ctu_y[k/2] == p1_ctu_y;
      current      = same_row && ref_ctu_x[k%2] == p1_ctu_x;
      previous     = (same_row && {1'b0, ref_ctu_x[k%2]} + 8'd1 == {1'b0, p1_ctu_x})
                     || (p1_ctu_x == 7'd0 && {1'b0, ref_ctu_y[k/2]} + 8'd1 == {1'b0, p1_ctu_y}
                         && ref_ctu_x[k%2] == columns_m1);
      in_window[k] = current || previous;
      word_half[k] = p1_ctu[0] ^ !current;
    end

    for (int r = 0; r < 8; r++) begin
      row_bottom[r] = 7'(p1_ref_y[5:0]) + 7'(r) >= 7'd64;
      fs_left[r]    = is_copy && !in_window[{row_bottom[r], 1'b0}];
      fs_right[r]   = is_copy && has_right && !in_window[{row_bottom[r], 1'b1}];
    end

    need_valid[0] = is_copy && in_window[0];
    need_valid[1] = is_copy && has_right && in_window[1];
    need_valid[2] = is_copy && has_bottom && in_window[2];
    need_valid[3] = is_copy && has_right && has_bottom && in_window[3];
    for (int k = 0; k < 4; k++) begin
      need_region[k*7 +: 7] = {word_half[k], p1_ref_y[5:3] + 3'(k/2), p1_ref_x[5:3] + 3'(k%2)};
    end
  end

  logic [1:0]  p2_kind;
  logic        p2_ctu_first;
  logic [13:0] p2_ctu;
  logic [13:0] p2_fs_ctu;
  logic [2:0]  p2_dest_row;
  logic [2:0]  p2_dest_word;
  logic [12:0] p2_ref_x;
  logic [12:0] p2_ref_y;
  logic [3:0]  p2_ref_half;
  logic        p2_fs;
  logic [7:0]  p2_fs_left;
  logic [7:0]  p2_fs_right;
  logic [3:0]  p2_need_valid;
  logic [27:0] p2_need_region;
  logic        emit;

  assign p2_take = !p2_valid || emit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p2_valid <= 1'b0;
    end else if (p2_take) begin
      p2_valid <= p1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (p1_valid && p2_take) begin
      p2_kind        <= p1_kind;
      p2_ctu_first   <= p1_ctu_first;
      p2_ctu         <= p1_ctu;
      p2_fs_ctu      <= p1_fs_ctu;
      p2_dest_row    <= p1_dest_row;
      p2_dest_word   <= p1_dest_word;
      p2_ref_x       <= p1_ref_x;
      p2_ref_y       <= p1_ref_y;
      p2_ref_half    <= word_half;
      p2_fs          <= |{fs_left, fs_right};
      p2_fs_left     <= fs_left;
      p2_fs_right    <= fs_right;
      p2_need_valid  <= need_valid;
      p2_need_region <= need_region;
    end
  end

  // frame-store visibility: a CTU is visible once its last unit left the loop-filter port
  // FS_VISIBLE cycles ago, or once every generated unit has left and the block was idle as long
  localparam int TRACK = 4;

  logic [TRACK-1:0] track_valid;
  logic [TRACK-1:0] track_started;
  logic [13:0]      track_ctu   [TRACK];
  logic [7:0]       track_last  [TRACK];
  logic [15:0]      track_count [TRACK];
  logic             visible_valid;
  logic [13:0]      visible_ctu;
  logic [15:0]      idle_count;
  logic [13:0]      emitted_ctu;
  logic             emitted_valid;
  logic             boundary;
  logic             visible;
  logic             all_visible;
  logic [7:0]       generated_next;
  logic [7:0]       completed_next;
  logic [15:0]      idle_next;

  assign boundary = emit && p2_ctu_first && emitted_valid;

  // The CTU compare is registered. It is one cycle old, which only delays a request, except just
  // after P2 takes a new unit, when it belongs to the unit before.
  logic visible_before;
  logic p2_fresh;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      visible_before <= 1'b0;
      p2_fresh       <= 1'b0;
    end else begin
      visible_before <= visible_valid && visible_ctu >= p2_fs_ctu;
      p2_fresh       <= p2_take && p1_valid;
    end
  end

  assign visible = all_visible || (visible_before && !p2_fresh);

  always_ff @(posedge clk) begin
    if (!rst_n || pic_apply) begin
      track_valid   <= '0;
      visible_valid <= 1'b0;
      emitted_valid <= 1'b0;
    end else begin
      logic [TRACK-1:0] valid_next;
      logic [TRACK-1:0] started_next;
      logic [13:0]      ctu_next   [TRACK];
      logic [7:0]       last_next  [TRACK];
      logic [15:0]      count_next [TRACK];
      logic             pop;
      int               fill;

      for (int e = 0; e < TRACK; e++) begin
        valid_next[e]   = track_valid[e];
        started_next[e] = track_started[e];
        ctu_next[e]     = track_ctu[e];
        last_next[e]    = track_last[e];
        count_next[e]   = track_count[e];
        if (track_valid[e] && !track_started[e] && unit_done && completed == track_last[e]) begin
          started_next[e] = 1'b1;
          count_next[e]   = cfg_fs_visible;
        end else if (track_started[e] && track_count[e] != 16'd0) begin
          count_next[e] = track_count[e] - 16'd1;
        end
      end

      pop = track_valid[0] && track_started[0] && track_count[0] == 16'd0;
      if (pop) begin
        visible_valid <= 1'b1;
        visible_ctu   <= track_ctu[0];
        for (int e = 0; e < TRACK - 1; e++) begin
          valid_next[e]   = valid_next[e+1];
          started_next[e] = started_next[e+1];
          ctu_next[e]     = ctu_next[e+1];
          last_next[e]    = last_next[e+1];
          count_next[e]   = count_next[e+1];
        end
        valid_next[TRACK-1] = 1'b0;
      end

      // When the tracker is full the newest entry is overwritten, which only delays that CTU.
      if (boundary) begin
        fill = 0;
        for (int e = 0; e < TRACK; e++) begin
          if (valid_next[e]) begin
            fill = e + 1;
          end
        end
        if (fill == TRACK) begin
          fill = TRACK - 1;
        end
        valid_next[fill]   = 1'b1;
        ctu_next[fill]     = emitted_ctu;
        last_next[fill]    = generated - 8'd1;
        // Units leave in order, so the CTU's last unit has left (or leaves now) exactly when every
        // generated unit has: the entry then counts on from that unit's leaving.
        if (completed_next == generated) begin
          started_next[fill] = 1'b1;
          count_next[fill]   = idle_next;
        end else begin
          started_next[fill] = 1'b0;
          count_next[fill]   = 16'd0;
        end
      end

      track_valid   <= valid_next;
      track_started <= started_next;
      for (int e = 0; e < TRACK; e++) begin
        track_ctu[e]   <= ctu_next[e];
        track_last[e]  <= last_next[e];
        track_count[e] <= count_next[e];
      end

      if (emit) begin
        emitted_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      emitted_ctu <= p2_ctu;
    end
  end

  always_comb begin
    generated_next = generated + 8'(emit);
    completed_next = completed + 8'(unit_done);
    if (unit_done) begin
      idle_next = cfg_fs_visible;
    end else if (idle_count != 16'd0) begin
      idle_next = idle_count - 16'd1;
    end else begin
      idle_next = idle_count;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      generated   <= '0;
      completed   <= '0;
      idle_count  <= '0;
      all_visible <= 1'b1;
    end else begin
      generated   <= generated_next;
      completed   <= completed_next;
      idle_count  <= idle_next;
      all_visible <= generated_next == completed_next && idle_next == 16'd0;
    end
  end

  // return-buffer slots, allocated and released in order
  logic [2:0] slot_next;
  logic [2:0] slots_used;
  logic       queue_space;
  logic       fs_ok;

  assign fs_ok = slots_used != 3'(RB_SLOTS) && visible && (!fsq_valid || fsq_ready);
  assign emit  = p2_valid && queue_space && (!p2_fs || fs_ok);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_next  <= '0;
      slots_used <= '0;
      fsq_valid  <= 1'b0;
    end else begin
      if (emit && p2_fs) begin
        slot_next <= slot_next == 3'(RB_SLOTS - 1) ? 3'd0 : slot_next + 3'd1;
      end
      slots_used <= slots_used + 3'(emit && p2_fs) - 3'(slot_free);
      if (emit && p2_fs) begin
        fsq_valid <= 1'b1;
      end else if (fsq_ready) begin
        fsq_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (emit && p2_fs) begin
      fsq_unit  <= slot_next;
      fsq_x     <= p2_ref_x;
      fsq_y     <= p2_ref_y;
      fsq_left  <= p2_fs_left;
      fsq_right <= p2_fs_right;
    end
  end

  // fetch-unit queue
  localparam int QUEUE_BITS = $clog2(QUEUE_DEPTH);

  logic [78:0]         queue [QUEUE_DEPTH];
  logic [QUEUE_BITS:0] queue_write;
  logic [QUEUE_BITS:0] queue_read;
  logic [78:0]         queue_in;
  logic [78:0]         queue_head;

  assign queue_in = {p2_need_region, p2_need_valid, p2_fs_right, p2_fs_left, slot_next, p2_fs,
                     p2_ref_half, p2_ref_y[5:0], p2_ref_x[5:3], p2_ref_x[2:0], p2_dest_word,
                     p2_dest_row, p2_ctu[1], p2_ctu[0], p2_ctu_first, p2_kind};

  assign queue_space = queue_write - queue_read != (QUEUE_BITS+1)'(QUEUE_DEPTH);
  assign fifo_empty  = queue_write == queue_read;
  assign q_valid     = !fifo_empty;
  assign queue_head  = queue[queue_read[QUEUE_BITS-1:0]];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read  <= '0;
    end else begin
      if (emit) begin
        queue_write <= queue_write + 1'b1;
      end
      if (q_pop) begin
        queue_read <= queue_read + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      queue[queue_write[QUEUE_BITS-1:0]] <= queue_in;
    end
  end

  assign {q_need_region, q_need_valid, q_fs_right, q_fs_left, q_slot, q_fs, q_ref_half, q_ref_row,
          q_ref_word, q_ref_shift, q_dest_word, q_dest_row, q_dest_tag, q_dest_half, q_ctu_first,
          q_kind} = queue_head;

endmodule
