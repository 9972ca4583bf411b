// Written-region scoreboard of the two window halves, one bit per 8x8 region. A bit is set by
// the last bank write of its region when the write's CTU tag matches the CTU that owns the half,
// and the first unit of a CTU clears its half and takes ownership when it issues. Issue holds
// that unit until no write to the half is pending, so an old write can never mark the new CTU.

module ibc_scoreboard (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pic_clear,

  // ready check of the issue candidate
  input  logic [127:0] need_mask,
  output logic         need_ready,

  // issue of a unit
  input  logic        issue_valid,
  input  logic        issue_ctu_first,
  input  logic        issue_half,
  input  logic        issue_tag,

  // last write of a unit, per word parity
  input  logic [1:0]  done_valid,
  input  logic [13:0] done_region,
  input  logic [1:0]  done_tag,

  output logic [1:0]  half_idle,
  output logic        writes_idle
);

  logic [127:0] written;
  logic [1:0]   owner_tag;
  logic [2:0]   pending [2];

  assign need_ready = (need_mask & ~written) == 128'd0;

  // region bits and owners
  always_ff @(posedge clk) begin
    if (!rst_n || pic_clear) begin
      written <= '0;
    end else begin
      if (issue_valid && issue_ctu_first) begin
        written[issue_half*64 +: 64] <= '0;
      end
      for (int p = 0; p < 2; p++) begin
        if (done_valid[p] && done_tag[p] == owner_tag[done_region[p*7+6]]) begin
          written[done_region[p*7 +: 7]] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owner_tag <= 2'b00;
    end else if (issue_valid && issue_ctu_first) begin
      owner_tag[issue_half] <= issue_tag;
    end
  end

  // units issued to a half and not yet written
  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      if (!rst_n) begin
        pending[h] <= '0;
      end else begin
        pending[h] <= pending[h]
                      + 3'(issue_valid && issue_half == h[0])
                      - 3'(done_valid[0] && done_region[6] == h[0])
                      - 3'(done_valid[1] && done_region[13] == h[0]);
      end
    end
  end

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      half_idle[h] = pending[h] == '0;
    end
  end

  assign writes_idle = &half_idle;

endmodule
