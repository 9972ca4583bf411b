// Bank scheduling for the twelve reference banks. Reads from the issue sequencer always win the
// next bank cycle on the word parities they use. The head of each write buffer (one per word
// parity) is written in every cycle that leaves its banks free, so the two heads go together
// whenever both wait. A beat arriving at an empty buffer skips it when its banks are free.
// Bank N = component*4 + row_parity*2 + word_parity, address {row[5:1], half, word[2:1]}.

module ibc_bank_ctrl #(
  parameter int WB_BEATS = 8
) (
  input  logic         clk,
  input  logic         rst_n,

  // reads from the issue sequencer
  input  logic [1:0]   rd_go,
  input  logic [31:0]  rd_addr,

  // reconstructed beats into the write buffer
  input  logic         wb_push,
  input  logic         wb_parity,
  input  logic [1:0]   wb_beat,
  input  logic [2:0]   wb_row,
  input  logic         wb_half,
  input  logic [1:0]   wb_word,
  input  logic         wb_tag,
  input  logic [383:0] wb_data,

  // last write of a unit, per word parity
  output logic [1:0]   done_valid,
  output logic [13:0]  done_region,
  output logic [1:0]   done_tag,

  output logic [767:0] bank_rdata
);

  localparam int PTR_BITS = $clog2(WB_BEATS);

  // write buffer, one FIFO per word parity, read through a one-hot pointer to keep the wide read
  // mux shallow
  // meta: tag, half, row[5:3], word[2:1], beat
  logic [383:0]        buffer_data [2][WB_BEATS];
  logic [8:0]          buffer_meta [2][WB_BEATS];
  logic [PTR_BITS-1:0] write_ptr   [2];
  logic [WB_BEATS-1:0] read_select [2];
  logic [PTR_BITS:0]   count       [2];
  logic [1:0]          head_valid;
  logic [383:0]        head_data   [2];
  logic [8:0]          head_meta   [2];
  logic [1:0]          incoming;
  logic [1:0]          bypass;
  logic [1:0]          store;
  logic [1:0]          write_go;
  logic [383:0]        write_data  [2];
  logic [8:0]          write_meta  [2];

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      head_valid[p] = count[p] != '0;
      head_data[p]  = '0;
      head_meta[p]  = '0;
      for (int e = 0; e < WB_BEATS; e++) begin
        head_data[p] = head_data[p] | ({384{read_select[p][e]}} & buffer_data[p][e]);
        head_meta[p] = head_meta[p] | ({9{read_select[p][e]}} & buffer_meta[p][e]);
      end
      incoming[p]   = wb_push && wb_parity == p[0];
      write_go[p]   = (head_valid[p] || incoming[p]) && !rd_go[p];
      bypass[p]     = write_go[p] && !head_valid[p];
      store[p]      = incoming[p] && !bypass[p];
      write_data[p] = head_valid[p] ? head_data[p] : wb_data;
      write_meta[p] = head_valid[p] ? head_meta[p] : {wb_tag, wb_half, wb_row, wb_word, wb_beat};
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      for (int e = 0; e < WB_BEATS; e++) begin
        if (store[p] && write_ptr[p] == e[PTR_BITS-1:0]) begin
          buffer_data[p][e] <= wb_data;
          buffer_meta[p][e] <= {wb_tag, wb_half, wb_row, wb_word, wb_beat};
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (!rst_n) begin
        write_ptr[p] <= '0;
        read_select[p] <= WB_BEATS'(1);
        count[p]     <= '0;
      end else begin
        if (store[p]) begin
          write_ptr[p] <= write_ptr[p] + 1'b1;
        end
        if (write_go[p] && head_valid[p]) begin
          read_select[p] <= {read_select[p][WB_BEATS-2:0], read_select[p][WB_BEATS-1]};
        end
        count[p] <= count[p] + (PTR_BITS+1)'(store[p]) - (PTR_BITS+1)'(write_go[p] && head_valid[p]);
      end
    end
  end

  // bank port registers
  logic [11:0] bank_enable;
  logic [11:0] bank_write;
  logic [7:0]  bank_addr  [12];
  logic [63:0] bank_wdata [12];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_enable <= '0;
      bank_write  <= '0;
    end else begin
      for (int c = 0; c < 3; c++) begin
        for (int b = 0; b < 4; b++) begin
          bank_enable[c*4+b] <= rd_go[b%2] || write_go[b%2];
          bank_write[c*4+b]  <= write_go[b%2];
        end
      end
    end
  end

  // A write beat holds rows 2k (row parity 0) and 2k+1 (row parity 1) of one word.
  always_ff @(posedge clk) begin
    for (int c = 0; c < 3; c++) begin
      for (int b = 0; b < 4; b++) begin
        if (rd_go[b%2]) begin
          bank_addr[c*4+b] <= rd_addr[b*8 +: 8];
        end else if (write_go[b%2]) begin
          bank_addr[c*4+b] <= {write_meta[b%2][6:4], write_meta[b%2][1:0], write_meta[b%2][7],
                               write_meta[b%2][3:2]};
          bank_wdata[c*4+b] <= write_data[b%2][c*128 + (b/2)*64 +: 64];
        end
      end
    end
  end

  // scoreboard update at the edge that writes the last beat of a unit
  logic [1:0]  last_write;
  logic [13:0] last_region;
  logic [1:0]  last_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_write <= 2'b00;
    end else begin
      for (int p = 0; p < 2; p++) begin
        last_write[p] <= write_go[p] && write_meta[p][1:0] == 2'd3;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (write_go[p]) begin
        last_region[p*7 +: 7] <= {write_meta[p][7], write_meta[p][6:4], write_meta[p][3:2], p[0]};
        last_tag[p]           <= write_meta[p][8];
      end
    end
  end

  assign done_valid  = last_write;
  assign done_region = last_region;
  assign done_tag    = last_tag;

  // banks
  for (genvar n = 0; n < 12; n++) begin : g_bank
    ibc_sram_256x64 u_sram (
      .clk    (clk),
      .enable (bank_enable[n]),
      .write  (bank_write[n]),
      .addr   (bank_addr[n]),
      .wdata  (bank_wdata[n]),
      .rdata  (bank_rdata[n*64 +: 64])
    );
  end

endmodule
