// Command intake on clk_cmd. Commands pass a two-entry skid buffer and two decode stages, then a
// state stage that drops malformed commands, checks the vector against the rules that depend on
// earlier commands (slice, decoding order, CTU order) and pushes one descriptor per accepted
// block or picture start. After a picture start nothing leaves the skid buffer until the core
// reports the new picture set up, because the decode stages use the picture size.

module ibc_cmd_intake (
  input  logic        clk_cmd,
  input  logic        cmd_run,
  input  logic        cmd_open,

  input  logic        cmd_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] cmd_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        cmd_ready,

  // core registers, sampled on clk_cmd
  input  logic        cfg_active,
  input  logic [13:0] cfg_pic_width,
  input  logic [13:0] cfg_pic_height,
  input  logic        pic_ack,

  // descriptor FIFO write side
  output logic        desc_push,
  output logic [88:0] desc_data,
  input  logic        desc_space,

  // event toggles
  output logic        bad_command_toggle,
  output logic        bv_error_toggle
);

  localparam logic [1:0] KIND_COPY     = 2'd0;
  localparam logic [1:0] KIND_EXTERNAL = 2'd1;
  localparam logic [1:0] KIND_MARKER   = 2'd2;
  localparam logic [1:0] DESC_REJECTED = 2'd2;
  localparam logic [1:0] DESC_PICTURE  = 2'd3;

  logic clk;
  logic rst_n;

  assign clk   = clk_cmd;
  assign rst_n = cmd_run;

  // core state seen on clk_cmd
  logic        active_seen;
  logic        ack_seen;
  logic [13:0] width;
  logic [13:0] height;
  logic [7:0]  columns;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_seen <= 1'b0;
      ack_seen    <= 1'b0;
    end else begin
      active_seen <= cfg_active;
      ack_seen    <= pic_ack;
    end
  end

  always_ff @(posedge clk) begin
    width   <= cfg_pic_width;
    height  <= cfg_pic_height;
    columns <= 8'((15'(width) + 15'd63) >> 6);
  end

  // skid buffer
  logic [63:8] slot [2];
  logic [1:0]  slot_count;
  logic [1:0]  slot_count_next;
  logic        ready;
  logic        accept;
  logic        move;
  logic        decode_ready;
  logic        pic_wait;
  logic        pic_sent;
  logic        pic_request;

  assign accept          = cmd_valid && cmd_ready;
  assign move            = slot_count != 2'd0 && decode_ready && !pic_wait;
  assign slot_count_next = slot_count + 2'(accept) - 2'(move);
  assign cmd_ready       = ready && cmd_open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_count <= 2'd0;
      ready      <= 1'b0;
    end else begin
      slot_count <= slot_count_next;
      ready      <= slot_count_next != 2'd2 && active_seen;
    end
  end

  always_ff @(posedge clk) begin
    if (move && slot_count == 2'd2) begin
      slot[0] <= slot[1];
    end
    if (accept) begin
      slot[1'(slot_count - 2'(move))] <= cmd_data[63:8];
    end
  end

  // first decode stage: fields, block CTU, reference position
  logic        d1_valid;
  logic [1:0]  d1_kind;
  logic [1:0]  d1_marker;
  logic [13:0] d1_slice_ctu;
  logic [9:0]  d1_x8;
  logic [9:0]  d1_y8;
  logic [2:0]  d1_w8m1;
  logic [2:0]  d1_h8m1;
  logic [13:0] d1_bvx;
  logic [13:0] d1_bvy;
  logic [13:0] d1_ctu;
  logic [15:0] d1_xr;
  logic [15:0] d1_yr;
  logic [6:0]  d1_units;
  logic        d1_outside;
  logic        d1_crossing;
  logic        d2_ready;
  logic [63:8] head;

  assign head         = slot[0];
  assign decode_ready = !d1_valid || d2_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d1_valid <= 1'b0;
      pic_wait <= 1'b0;
    end else begin
      if (decode_ready) begin
        d1_valid <= move;
      end
      if (move && head[63:62] == KIND_MARKER && head[61:60] == 2'd0) begin
        pic_wait <= 1'b1;
      end else if (pic_sent && ack_seen == pic_request) begin
        pic_wait <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (move) begin
      d1_kind      <= head[63:62];
      d1_marker    <= head[61:60];
      d1_slice_ctu <= head[59:46];
      d1_x8        <= head[61:52];
      d1_y8        <= head[51:42];
      d1_w8m1      <= head[41:39];
      d1_h8m1      <= head[38:36];
      d1_bvx       <= head[35:22];
      d1_bvy       <= head[21:8];
      d1_ctu       <= 14'(head[51:45]) * 14'(columns) + 14'(head[61:55]);
      d1_xr        <= 16'({head[61:52], 3'b000}) + {{2{head[35]}}, head[35:22]};
      d1_yr        <= 16'({head[51:42], 3'b000}) + {{2{head[21]}}, head[21:8]};
      d1_units     <= (7'(head[41:39]) + 7'd1) * (7'(head[38:36]) + 7'd1);
      d1_outside   <= 12'(head[61:52]) + 12'(head[41:39]) + 12'd1 > 12'(width[13:3])
                      || 12'(head[51:42]) + 12'(head[38:36]) + 12'd1 > 12'(height[13:3]);
      d1_crossing  <= 4'(head[54:52]) + 4'(head[41:39]) > 4'd7
                      || 4'(head[44:42]) + 4'(head[38:36]) > 4'd7;
    end
  end

  // second decode stage: rules 1 to 3, reference CTU, region masks
  logic        d2_valid;
  logic [1:0]  d2_kind;
  logic [1:0]  d2_marker;
  logic [13:0] d2_slice_ctu;
  logic [9:0]  d2_x8;
  logic [9:0]  d2_y8;
  logic [2:0]  d2_w8m1;
  logic [2:0]  d2_h8m1;
  logic [12:0] d2_bvx;
  logic [12:0] d2_bvy;
  logic [13:0] d2_ctu;
  logic [6:0]  d2_units;
  logic        d2_drop;
  logic        d2_rules;
  logic [13:0] d2_ref_ctu;
  logic        d2_span_x;
  logic        d2_span_y;
  logic [63:0] d2_ref_mask;
  logic [63:0] d2_prev_mask;
  logic [63:0] d2_block_mask;
  logic        state_go;

  assign d2_ready = !d2_valid || state_go;

  logic signed [15:0] xr;
  logic signed [15:0] yr;
  logic signed [15:0] x_end;
  logic signed [15:0] y_end;
  logic signed [15:0] width_8;
  logic signed [15:0] height_8;
  logic signed [9:0]  ref_x_ctu;
  logic signed [9:0]  ref_y_ctu;
  logic signed [9:0]  end_x_ctu;
  logic signed [9:0]  end_y_ctu;
  logic signed [9:0]  block_x_ctu;
  logic signed [9:0]  block_y_ctu;
  logic               rule_inside;
  logic               rule_disjoint;
  logic               rule_row_order;
  logic signed [13:0] col_first;
  logic signed [13:0] col_last;
  logic signed [13:0] row_first;
  logic signed [13:0] row_last;
  logic [7:0]         col_mask;
  logic [7:0]         row_mask;
  logic signed [13:0] prev_col_origin;
  logic signed [13:0] prev_row_origin;
  logic [7:0]         prev_col_mask;
  logic [7:0]         prev_row_mask;
  logic [7:0]         block_cols;
  logic [7:0]         block_rows;

  always_comb begin
    xr          = $signed(d1_xr);
    yr          = $signed(d1_yr);
    width_8     = $signed({9'd0, d1_w8m1, 3'b000}) + 16'sd8;
    height_8    = $signed({9'd0, d1_h8m1, 3'b000}) + 16'sd8;
    x_end       = xr + width_8 - 16'sd1;
    y_end       = yr + height_8 - 16'sd1;
    ref_x_ctu   = 10'(xr >>> 6);
    ref_y_ctu   = 10'(yr >>> 6);
    end_x_ctu   = 10'(x_end >>> 6);
    end_y_ctu   = 10'(y_end >>> 6);
    block_x_ctu = $signed({3'b000, d1_x8[9:3]});
    block_y_ctu = $signed({3'b000, d1_y8[9:3]});

    rule_inside    = xr >= 16'sd0 && yr >= 16'sd0
                     && x_end < $signed({2'b00, width}) && y_end < $signed({2'b00, height});
    rule_disjoint  = $signed({{2{d1_bvx[13]}}, d1_bvx}) + width_8 <= 16'sd0
                     || $signed({{2{d1_bvy[13]}}, d1_bvy}) + height_8 <= 16'sd0;
    rule_row_order = end_y_ctu <= block_y_ctu
                     && end_x_ctu - block_x_ctu <= block_y_ctu - end_y_ctu;

    // reference regions relative to the 8x8 grid of the block's CTU
    col_first = 14'(xr >>> 3) - $signed({4'd0, d1_x8[9:3], 3'b000});
    col_last  = 14'(x_end >>> 3) - $signed({4'd0, d1_x8[9:3], 3'b000});
    row_first = 14'(yr >>> 3) - $signed({4'd0, d1_y8[9:3], 3'b000});
    row_last  = 14'(y_end >>> 3) - $signed({4'd0, d1_y8[9:3], 3'b000});
    // the CTU before the block's in decoding order: left, or the last of the row above
    prev_col_origin = d1_x8[9:3] != 7'd0 ? $signed({4'd0, d1_x8[9:3] - 7'd1, 3'b000})
                                         : $signed({4'd0, 7'(columns - 8'd1), 3'b000});
    prev_row_origin = d1_x8[9:3] != 7'd0 ? $signed({4'd0, d1_y8[9:3], 3'b000})
                                         : $signed({4'd0, d1_y8[9:3], 3'b000}) - 14'sd8;

    for (int n = 0; n < 8; n++) begin
      prev_col_mask[n] = 14'(n) >= 14'(xr >>> 3) - prev_col_origin && 14'(n) <= 14'(x_end >>> 3) - prev_col_origin;
      prev_row_mask[n] = 14'(n) >= 14'(yr >>> 3) - prev_row_origin && 14'(n) <= 14'(y_end >>> 3) - prev_row_origin;
      col_mask[n]   = 14'(n) >= col_first && 14'(n) <= col_last;
      row_mask[n]   = 14'(n) >= row_first && 14'(n) <= row_last;
      block_cols[n] = 4'(n) >= 4'(d1_x8[2:0]) && 4'(n) <= 4'(d1_x8[2:0]) + 4'(d1_w8m1);
      block_rows[n] = 4'(n) >= 4'(d1_y8[2:0]) && 4'(n) <= 4'(d1_y8[2:0]) + 4'(d1_h8m1);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d2_valid <= 1'b0;
    end else if (d2_ready) begin
      d2_valid <= d1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (d1_valid && d2_ready) begin
      d2_kind       <= d1_kind;
      d2_marker     <= d1_marker;
      d2_slice_ctu  <= d1_slice_ctu;
      d2_x8         <= d1_x8;
      d2_y8         <= d1_y8;
      d2_w8m1       <= d1_w8m1;
      d2_h8m1       <= d1_h8m1;
      d2_bvx        <= d1_bvx[12:0];
      d2_bvy        <= d1_bvy[12:0];
      d2_ctu        <= d1_ctu;
      d2_units      <= d1_units;
      d2_drop       <= d1_outside || d1_crossing;
      d2_rules      <= rule_inside && rule_disjoint && rule_row_order;
      // unsigned bits: a size cast keeps a signed operand signed, and CTU rows and columns
      // 64 to 127 would be sign-extended
      d2_ref_ctu    <= 14'(ref_y_ctu[6:0]) * 14'(columns) + 14'(ref_x_ctu[6:0]);
      d2_span_x     <= end_x_ctu != ref_x_ctu;
      d2_span_y     <= end_y_ctu != ref_y_ctu;
      for (int r = 0; r < 8; r++) begin
        for (int c = 0; c < 8; c++) begin
          d2_ref_mask[r*8+c]   <= row_mask[r] && col_mask[c];
          d2_prev_mask[r*8+c]  <= prev_row_mask[r] && prev_col_mask[c];
          d2_block_mask[r*8+c] <= block_rows[r] && block_cols[c];
        end
      end
    end
  end

  // state stage: CTU order, slice, decoding order, descriptor push
  logic [13:0] last_ctu;
  logic [13:0] slice_first;
  logic [63:0] covered;
  logic        is_block;
  logic        is_picture;
  logic        is_slice;
  logic        bad;
  logic        new_ctu;
  logic [63:0] covered_now;
  logic [63:0] covered_prev;
  logic [63:0] previous_now;
  logic        rejected;
  logic [13:0] fs_limit;
  logic [13:0] candidate [4];
  logic [3:0]  candidate_fs;
  logic [13:0] fs_ctu;
  logic        push;

  always_comb begin
    is_block   = d2_kind == KIND_COPY || d2_kind == KIND_EXTERNAL;
    is_picture = d2_kind == KIND_MARKER && d2_marker == 2'd0;
    is_slice   = d2_kind == KIND_MARKER && d2_marker == 2'd1;
    bad        = is_block ? (d2_drop || d2_ctu < last_ctu) : !(is_picture || is_slice);
    new_ctu    = d2_ctu != last_ctu;
    covered_now = new_ctu ? 64'd0 : covered;
    // A CTU that did not come just before the new one was not decoded, so nothing of it counts.
    previous_now = !new_ctu ? covered_prev : d2_ctu == last_ctu + 14'd1 ? covered : 64'd0;
    rejected   = d2_kind == KIND_COPY
                 && !(d2_rules && d2_ref_ctu >= slice_first && (d2_ref_mask & ~covered_now) == 64'd0
                      && (d2_prev_mask & ~previous_now) == 64'd0);

    // frame-store CTUs: the highest touched CTU at least two back
    fs_limit     = d2_ctu - 14'd2;
    candidate[0] = d2_ref_ctu;
    candidate[1] = d2_ref_ctu + 14'd1;
    candidate[2] = d2_ref_ctu + 14'(columns);
    candidate[3] = d2_ref_ctu + 14'(columns) + 14'd1;
    candidate_fs[0] = d2_ctu >= 14'd2 && candidate[0] <= fs_limit;
    candidate_fs[1] = candidate_fs[0] && d2_span_x && candidate[1] <= fs_limit;
    candidate_fs[2] = candidate_fs[0] && d2_span_y && candidate[2] <= fs_limit;
    candidate_fs[3] = candidate_fs[0] && d2_span_x && d2_span_y && candidate[3] <= fs_limit;
    if (candidate_fs[3]) begin
      fs_ctu = candidate[3];
    end else if (candidate_fs[2]) begin
      fs_ctu = candidate[2];
    end else if (candidate_fs[1]) begin
      fs_ctu = candidate[1];
    end else begin
      fs_ctu = candidate[0];
    end

    push     = d2_valid && ((is_block && !bad) || is_picture);
    state_go = d2_valid && (!push || desc_space);
  end

  assign desc_push = push && desc_space;
  assign desc_data = {d2_units, fs_ctu, d2_ctu, d2_bvy, d2_bvx, d2_h8m1, d2_w8m1, d2_y8, d2_x8,
                      is_picture ? DESC_PICTURE : rejected ? DESC_REJECTED : d2_kind};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_ctu           <= '0;
      slice_first        <= '0;
      covered            <= '0;
      covered_prev       <= '0;
      pic_sent           <= 1'b0;
      pic_request        <= 1'b0;
      bad_command_toggle <= 1'b0;
      bv_error_toggle    <= 1'b0;
    end else begin
      if (state_go) begin
        if (is_picture) begin
          last_ctu    <= '0;
          slice_first <= '0;
          covered     <= '0;
          covered_prev <= '0;
          pic_sent    <= 1'b1;
          pic_request <= !pic_request;
        end else if (is_slice) begin
          slice_first <= d2_slice_ctu;
        end else if (is_block && !bad) begin
          last_ctu <= d2_ctu;
          covered  <= covered_now | d2_block_mask;
          covered_prev <= previous_now;
        end
        if (bad) begin
          bad_command_toggle <= !bad_command_toggle;
        end
        if (rejected && !bad) begin
          bv_error_toggle <= !bv_error_toggle;
        end
      end
      if (pic_sent && ack_seen == pic_request) begin
        pic_sent <= 1'b0;
      end
    end
  end

endmodule
