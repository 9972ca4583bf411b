// In-order issue of fetch units and the read sequencer behind it. The unit at the queue head
// issues once its window regions are written, the first unit of a CTU finds no write pending to
// its half, write-buffer and prediction credits are free, and its frame-store words are in the
// return buffers. A bank unit then reads in 4 consecutive cycles. A frame-store unit reads its 24
// return-buffer rows one per cycle and its bank words in the cycle of the last row of each beat,
// so the alignment slices find the staged rows complete when that beat reaches the merge.

module ibc_fetch_issue #(
  parameter int WB_UNITS   = 2,
  parameter int PRED_UNITS = 2
) (
  input  logic        clk,
  input  logic        rst_n,

  // fetch-unit queue head
  input  logic        q_valid,
  output logic        q_pop,
  input  logic [1:0]  q_kind,
  input  logic        q_ctu_first,
  input  logic        q_dest_half,
  input  logic        q_dest_tag,
  input  logic [2:0]  q_dest_row,
  input  logic [2:0]  q_dest_word,
  input  logic [2:0]  q_ref_shift,
  input  logic [2:0]  q_ref_word,
  input  logic [5:0]  q_ref_row,
  input  logic [3:0]  q_ref_half,
  input  logic        q_fs,
  input  logic [2:0]  q_slot,
  input  logic [7:0]  q_fs_left,
  input  logic [7:0]  q_fs_right,
  input  logic [3:0]  q_need_valid,
  input  logic [27:0] q_need_region,

  // scoreboard
  output logic [127:0] need_mask,
  input  logic        need_ready,
  input  logic [1:0]  half_idle,

  // issue, to the scoreboard and the reconstruction control
  output logic        issue_valid,
  output logic        issue_ctu_first,
  output logic        issue_half,
  output logic        issue_tag,
  output logic [2:0]  issue_row,
  output logic [2:0]  issue_word,

  // credit returns
  input  logic [1:0]  wb_release,
  input  logic        pred_release,

  // bank reads
  output logic [1:0]  rd_go,
  output logic [31:0] rd_addr,

  // beat token to the alignment slices
  output logic        beat_valid,
  output logic [1:0]  beat_const,
  output logic [2:0]  beat_shift,
  output logic        beat_row_swap,
  output logic        beat_word_swap,
  output logic [3:0]  beat_fs,

  // return buffers
  input  logic [4:0]  rb_done,
  input  logic [4:0]  rb_error,
  output logic        rb_release,
  output logic [2:0]  rb_release_unit,
  output logic        rb_read,
  output logic [6:0]  rb_read_addr,
  output logic [1:0]  rb_comp,
  output logic        rb_lower,
  output logic        ev_fs_error
);

  // candidate
  logic        cand_valid;
  logic [1:0]  cand_kind;
  logic        cand_ctu_first;
  logic        cand_dest_half;
  logic        cand_dest_tag;
  logic [2:0]  cand_dest_row;
  logic [2:0]  cand_dest_word;
  logic [2:0]  cand_ref_shift;
  logic [2:0]  cand_ref_word;
  logic [5:0]  cand_ref_row;
  logic [3:0]  cand_ref_half;
  logic        cand_fs;
  logic [2:0]  cand_slot;
  logic [7:0]  cand_fs_left;
  logic [7:0]  cand_fs_right;
  logic [3:0]  cand_need_valid;
  logic [127:0] cand_need_mask;
  logic [127:0] queue_need_mask;

  // credits
  localparam int WB_BITS   = $clog2(WB_UNITS + 1);
  localparam int PRED_BITS = $clog2(PRED_UNITS + 1);

  logic [WB_BITS-1:0]   wb_credit [2];
  logic [PRED_BITS-1:0] pred_credit;

  // sequencer
  logic        seq_active;
  logic        seq_fs;
  logic        seq_has_bank;
  logic [1:0]  seq_kind;
  logic [2:0]  seq_shift;
  logic        seq_row_swap;
  logic        seq_word_swap;
  logic [4:0]  seq_row_base;
  logic [1:0]  seq_left_word;
  logic [1:0]  seq_right_word;
  logic [3:0]  seq_half;
  logic [7:0]  seq_fs_left;
  logic [7:0]  seq_fs_right;
  logic [2:0]  seq_slot;
  logic [6:0]  seq_slot_base;
  logic [1:0]  seq_beat;
  logic [2:0]  seq_step;
  logic        seq_last;
  logic        seq_free;
  logic        issue;

  assign seq_last = seq_beat == 2'd3 && seq_step == 3'd5;
  assign seq_free = !seq_active || seq_last;

  // ready check and issue
  always_comb begin
    issue = cand_valid
            && need_ready
            && (!cand_ctu_first || half_idle[cand_dest_half])
            && wb_credit[cand_dest_word[0]] != '0
            && pred_credit != '0
            && seq_free
            && (!cand_fs || rb_done[cand_slot]);
  end

  assign q_pop       = q_valid && (!cand_valid || issue);
  assign need_mask = cand_need_mask;

  // Regions to wait for, decoded when the unit becomes the candidate so that the ready check is
  // a plain AND over the scoreboard.
  always_comb begin
    queue_need_mask = '0;
    for (int n = 0; n < 4; n++) begin
      if (q_need_valid[n]) begin
        queue_need_mask[q_need_region[n*7 +: 7]] = 1'b1;
      end
    end
  end

  assign issue_valid     = issue;
  assign issue_ctu_first = cand_ctu_first;
  assign issue_half      = cand_dest_half;
  assign issue_tag       = cand_dest_tag;
  assign issue_row       = cand_dest_row;
  assign issue_word      = cand_dest_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cand_valid <= 1'b0;
    end else if (q_pop) begin
      cand_valid <= 1'b1;
    end else if (issue) begin
      cand_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (q_pop) begin
      cand_kind        <= q_kind;
      cand_ctu_first   <= q_ctu_first;
      cand_dest_half   <= q_dest_half;
      cand_dest_tag    <= q_dest_tag;
      cand_dest_row    <= q_dest_row;
      cand_dest_word   <= q_dest_word;
      cand_ref_shift   <= q_ref_shift;
      cand_ref_word    <= q_ref_word;
      cand_ref_row     <= q_ref_row;
      cand_ref_half    <= q_ref_half;
      cand_fs          <= q_fs;
      cand_slot        <= q_slot;
      cand_fs_left     <= q_fs_left;
      cand_fs_right    <= q_fs_right;
      cand_need_valid  <= q_need_valid;
      cand_need_mask   <= queue_need_mask;
    end
  end

  // credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_credit[0] <= WB_BITS'(WB_UNITS);
      wb_credit[1] <= WB_BITS'(WB_UNITS);
      pred_credit  <= PRED_BITS'(PRED_UNITS);
    end else begin
      for (int p = 0; p < 2; p++) begin
        wb_credit[p] <= wb_credit[p] + WB_BITS'(wb_release[p])
                        - WB_BITS'(issue && cand_dest_word[0] == p[0]);
      end
      pred_credit <= pred_credit + PRED_BITS'(pred_release) - PRED_BITS'(issue);
    end
  end

  // sequencer state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seq_active <= 1'b0;
    end else if (issue) begin
      seq_active <= 1'b1;
    end else if (seq_last) begin
      seq_active <= 1'b0;
    end
  end

  // A bank unit holds step 5 so that every cycle is a bank beat.
  always_ff @(posedge clk) begin
    if (issue) begin
      seq_beat <= 2'd0;
      seq_step <= cand_fs ? 3'd0 : 3'd5;
    end else if (seq_active) begin
      if (seq_step == 3'd5) begin
        seq_beat <= seq_beat + 1'b1;
        seq_step <= seq_fs ? 3'd0 : 3'd5;
      end else begin
        seq_step <= seq_step + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      seq_fs         <= cand_fs;
      seq_has_bank   <= cand_kind == 2'd0 && cand_need_valid != 4'd0;
      seq_kind       <= cand_kind;
      seq_shift      <= cand_ref_shift;
      seq_row_swap   <= cand_ref_row[0];
      seq_word_swap  <= cand_ref_word[0];
      seq_row_base   <= cand_ref_row[5:1];
      seq_left_word  <= cand_ref_word[2:1];
      seq_right_word <= 2'(({1'b0, cand_ref_word} + 4'd1) >> 1);
      seq_half       <= cand_ref_half;
      seq_fs_left    <= cand_fs_left;
      seq_fs_right   <= cand_fs_right;
      seq_slot       <= cand_slot;
      seq_slot_base  <= {cand_slot, 4'b0000} + {1'b0, cand_slot, 3'b000};
    end
  end

  // bank beat
  logic [5:0] row_odd;
  logic [5:0] row_even;

  assign row_odd  = {1'b0, seq_row_base} + {4'b0000, seq_beat};
  assign row_even = row_odd + {5'b00000, seq_row_swap};

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      logic [5:0] row;
      logic       right;
      row   = b[1] ? row_odd : row_even;
      right = b[0] != seq_word_swap;
      rd_addr[b*8 +: 8] = {row[4:0], seq_half[{row[5], right}], right ? seq_right_word : seq_left_word};
    end
  end

  assign beat_valid     = seq_active && seq_step == 3'd5;

  // Banks read in the next cycle, per word parity, registered from the sequencer's next state so
  // that the write slot choice starts from flops. An aligned reference needs only its left
  // words, so the banks of the other word parity stay free for writes in the same cycle.
  logic       next_beat;
  logic       next_bank;
  logic [2:0] next_shift;
  logic       next_swap;

  always_comb begin
    if (issue) begin
      next_beat  = !cand_fs;
      next_bank  = cand_kind == 2'd0 && cand_need_valid != 4'd0;
      next_shift = cand_ref_shift;
      next_swap  = cand_ref_word[0];
    end else begin
      next_beat  = seq_active && !seq_last && (seq_fs ? seq_step == 3'd4 : 1'b1);
      next_bank  = seq_has_bank;
      next_shift = seq_shift;
      next_swap  = seq_word_swap;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_go <= 2'b00;
    end else begin
      rd_go[0] <= next_beat && next_bank && (next_shift != 3'd0 || !next_swap);
      rd_go[1] <= next_beat && next_bank && (next_shift != 3'd0 || next_swap);
    end
  end
  assign beat_const     = seq_kind;
  assign beat_shift     = seq_shift;
  assign beat_row_swap  = seq_row_swap;
  assign beat_word_swap = seq_word_swap;
  assign beat_fs        = {seq_fs_right[{seq_beat, 1'b1}], seq_fs_left[{seq_beat, 1'b1}],
                           seq_fs_right[{seq_beat, 1'b0}], seq_fs_left[{seq_beat, 1'b0}]};

  // return-buffer rows: component = step[2:1], row = 2*beat + step[0]
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rb_read     <= 1'b0;
      rb_release  <= 1'b0;
      ev_fs_error <= 1'b0;
    end else begin
      rb_read     <= seq_active && seq_fs;
      rb_release  <= seq_active && seq_fs && seq_last;
      ev_fs_error <= seq_active && seq_fs && seq_last && rb_error[seq_slot];
    end
  end

  always_ff @(posedge clk) begin
    if (seq_active && seq_fs) begin
      rb_read_addr    <= seq_slot_base + {2'b00, seq_step[2:1], seq_beat, seq_step[0]};
      rb_comp         <= seq_step[2:1];
      rb_lower        <= seq_step[0];
      rb_release_unit <= seq_slot;
    end
  end

endmodule
