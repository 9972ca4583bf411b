// Behavioural reference: configuration, vector rules, picture memory and expected traffic

  localparam int MAX_WIDTH = 2048;
  localparam int MAX_HEIGHT = 256;

  typedef struct packed {
    logic [15:0] width;
    logic [15:0] height;
    logic [15:0] stride;
    logic [15:0] fs_visible;
    logic [39:0] base_y;
    logic [39:0] base_cb;
    logic [39:0] base_cr;
  } config_t;

  typedef struct packed {
    logic [63:0] word;
    logic [31:0] beats;
    logic [15:0] picture;
  } command_t;

  typedef struct packed {
    logic [383:0] data;
    logic [31:0] serial;
    logic [15:0] picture;
    logic [15:0] ctu;
    logic [15:0] unit_x;
    logic [15:0] unit_y;
    logic [1:0] beat;
    logic block_end;
    logic [31:0] block;
  } expect_t;

  typedef struct packed {
    logic [39:0] address;
    logic [1:0] beats;
    logic [15:0] picture;
    logic [15:0] ctu_first;
    logic [15:0] ctu_second;
  } read_t;

  // Core configuration as the bench believes it
  config_t active_config;
  config_t waiting_config;
  bit core_has_set = 1'b0;
  bit waiting_valid = 1'b0;
  config_t picture_config [int];

  // Picture and slice state
  int picture_id = 0;
  int last_ctu = 0;
  int slice_first = 0;
  int current_ctu = -1;
  logic [63:0] covered = '0;
  logic [63:0] covered_previous = '0;
  logic [7:0] picture [0:2][0:MAX_HEIGHT-1][0:MAX_WIDTH-1];
  // Samples outside that array, for pictures of up to 8192 samples a side, kept sparsely
  logic [7:0] picture_far [longint];

  // Flags and counts the core should report
  int ref_bv_errors = 0;
  int ref_fs_errors = 0;
  bit ref_flag_bv = 1'b0;
  bit ref_flag_fs = 1'b0;
  bit ref_flag_bad = 1'b0;
  bit ref_flag_align = 1'b0;

  // Expected traffic
  command_t command_queue [$];
  logic [431:0] residual_queue [$];
  expect_t expect_queue [$];
  read_t read_queue [$];
  logic [1:0] poisoned [longint];
  longint ctu_last_sequence [longint];
  longint ctu_done_sequence [longint];
  longint ctu_done_edge [longint];
  longint expect_sequence = 0;
  int block_count = 0;
  int units_sent = 0;
  int remote_units = 0;
  int broken_blocks = 0;
  int dropped_commands = 0;

  // Residual source: bench random, or the model's xorshift32 in replay
  bit residual_from_case = 1'b0;
  logic [31:0] case_residual_state = 32'd1;
  int case_residual_bits = 6;
  int residual_bits = 6;
  int residual_wide_percent = 10;

  // Loop bounds kept in variables hold Verilator back from unrolling the reference loops into every caller
  int component_count = 3;
  int unit_lines = 8;
  int line_samples = 8;
  int beat_samples = 48;
  int unit_beats = 4;
  int morton_codes = 64;
  int beat_halves = 2;

  // Previous block, for chains
  int previous_x = -1;
  int previous_y = -1;

  function automatic longint ctu_key(int picture_index, int ctu);
    return longint'(picture_index) * 65536 + longint'(ctu);
  endfunction

  function automatic int ctu_columns(config_t configuration);
    return (int'(configuration.width) + 63) / 64;
  endfunction

  function automatic int ctu_of(config_t configuration, int x, int y);
    return (y >> 6) * ctu_columns(configuration) + (x >> 6);
  endfunction

  function automatic logic [39:0] plane_base(config_t configuration, int component);
    logic [39:0] base;
    base = component == 0 ? configuration.base_y : component == 1 ? configuration.base_cb : configuration.base_cr;
    return base & ~40'h7;
  endfunction

  function automatic logic [39:0] fs_address(config_t configuration, int component, int x, int y);
    logic [63:0] sum;
    sum = 64'(plane_base(configuration, component)) + 64'(y) * 64'(configuration.stride & ~16'h7) + 64'(x);
    return sum[39:0];
  endfunction

  function automatic logic [7:0] fs_pattern(logic [39:0] address);
    logic [39:0] folded;
    folded = address ^ (address >> 8) ^ (address >> 16) ^ (address >> 24) ^ (address >> 32);
    return folded[7:0] ^ 8'hA5;
  endfunction

  function automatic longint far_key(int component, int x, int y);
    return (longint'(component) << 32) | (longint'(y) << 16) | longint'(x);
  endfunction

  function automatic logic [7:0] picture_sample(int component, int x, int y);
    if (x < MAX_WIDTH && y < MAX_HEIGHT)
      return picture[component][y][x];
    if (picture_far.exists(far_key(component, x, y)))
      return picture_far[far_key(component, x, y)];
    return 8'hxx;
  endfunction

  function automatic void picture_write(int component, int x, int y, logic [7:0] value);
    if (x < MAX_WIDTH && y < MAX_HEIGHT)
      picture[component][y][x] = value;
    else
      picture_far[far_key(component, x, y)] = value;
  endfunction

  function automatic int clip(int value);
    return value < 0 ? 0 : value > 255 ? 255 : value;
  endfunction

  // Command words
  function automatic logic [63:0] block_word(int kind, int x, int y, int width, int height, int bvx, int bvy);
    logic [63:0] word;
    word = '0;
    word[63:62] = 2'(kind);
    word[61:52] = 10'(x / 8);
    word[51:42] = 10'(y / 8);
    word[41:39] = 3'(width / 8 - 1);
    word[38:36] = 3'(height / 8 - 1);
    word[35:22] = 14'(bvx);
    word[21:8] = 14'(bvy);
    return word;
  endfunction

  function automatic logic [63:0] picture_start_word();
    return {2'd2, 2'd0, 60'd0};
  endfunction

  function automatic logic [63:0] slice_start_word(int first_ctu);
    logic [63:0] word;
    word = '0;
    word[63:62] = 2'd2;
    word[61:60] = 2'd1;
    word[59:46] = 14'(first_ctu);
    return word;
  endfunction

  // Vector rules 1 to 5, as a mask with bit n for rule n
  function automatic logic [5:1] broken_rules(int x, int y, int width, int height, int bvx, int bvy);
    logic [5:1] broken;
    int xr;
    int yr;
    int bottom_row;
    int right_column;
    int current;
    logic [63:0] done;
    config_t configuration;
    configuration = active_config;
    broken = '0;
    xr = x + bvx;
    yr = y + bvy;
    if (xr < 0 || yr < 0 || xr + width > int'(configuration.width) || yr + height > int'(configuration.height))
      broken[1] = 1'b1;
    if (!(bvx + width <= 0 || bvy + height <= 0))
      broken[2] = 1'b1;
    bottom_row = (yr + height - 1) >>> 6;
    right_column = (xr + width - 1) >>> 6;
    if (!(bottom_row <= (y >> 6) && right_column - (x >> 6) <= (y >> 6) - bottom_row))
      broken[3] = 1'b1;
    if (xr >= 0 && yr >= 0 && ctu_of(configuration, xr, yr) < slice_first)
      broken[4] = 1'b1;
    current = ctu_of(configuration, x, y);
    done = current == current_ctu ? covered : 64'd0;
    for (int region_y = yr >>> 3; region_y <= (yr + height - 1) >>> 3; region_y++)
      for (int region_x = xr >>> 3; region_x <= (xr + width - 1) >>> 3; region_x++)
        if (region_x >= 0 && region_y >= 0 && ctu_of(configuration, region_x * 8, region_y * 8) == current) begin
          if (!done[(region_y & 7) * 8 + (region_x & 7)])
            broken[5] = 1'b1;
        end else if (region_x >= 0 && region_y >= 0 && ctu_of(configuration, region_x * 8, region_y * 8) == current - 1) begin
          if (!covered_previous[(region_y & 7) * 8 + (region_x & 7)])
            broken[5] = 1'b1;
        end
    return broken;
  endfunction

  function automatic bit block_dropped(int x, int y, int width, int height);
    if (x + width > int'(active_config.width) || y + height > int'(active_config.height))
      return 1'b1;
    if ((x >> 6) != ((x + width - 1) >> 6) || (y >> 6) != ((y + height - 1) >> 6))
      return 1'b1;
    return ctu_of(active_config, x, y) < last_ctu;
  endfunction

  // A legal vector reads from the frame store where a word lies two or more CTUs back
  function automatic bit word_is_remote(int word_x, int row, int current);
    return ctu_of(active_config, word_x, row) <= current - 2;
  endfunction

  function automatic bit vector_is_remote(int x, int y, int width, int height, int bvx, int bvy);
    int current;
    current = ctu_of(active_config, x, y);
    for (int row = y + bvy; row < y + bvy + height; row++)
      for (int word_x = (x + bvx) & ~7; word_x < x + bvx + width; word_x += 8)
        if (word_is_remote(word_x, row, current))
          return 1'b1;
    return 1'b0;
  endfunction

  function automatic logic [431:0] next_residual();
    logic [431:0] beat;
    int bits;
    int value;
    bits = residual_bits;
    if (!residual_from_case && chance(residual_wide_percent))
      bits = 9;
    for (int index = 0; index < beat_samples; index++) begin
      if (residual_from_case) begin
        case_residual_state ^= case_residual_state << 13;
        case_residual_state ^= case_residual_state >> 17;
        case_residual_state ^= case_residual_state << 5;
        value = int'((case_residual_state >> 16) & ((32'd1 << case_residual_bits) - 1)) - (1 << (case_residual_bits - 1));
      end else begin
        value = random_range(-(1 << (bits - 1)), (1 << (bits - 1)) - 1);
      end
      beat[index * 9 +: 9] = 9'(value);
    end
    return beat;
  endfunction

  function automatic void expect_read(int component, int word_x, int row, int beats, int current);
    read_t entry;
    entry.address = fs_address(active_config, component, word_x, row);
    entry.beats = 2'(beats);
    entry.picture = 16'(picture_id);
    entry.ctu_first = 16'(ctu_of(active_config, word_x, row));
    entry.ctu_second = 16'(ctu_of(active_config, word_x + 8 * (beats - 1), row));
    read_queue.push_back(entry);
  endfunction

  // One accepted block: fetch units in z-scan order, 4 beats each
  function automatic int reference_block(int kind, int x, int y, int width, int height, int bvx, int bvy);
    logic [5:1] broken;
    int current;
    int units;
    int unit_x;
    int unit_y;
    int xr;
    int row;
    int first_word;
    bit two_words;
    bit remote_first;
    bit remote_second;
    bit unit_error;
    bit unit_remote;
    logic [39:0] address_first;
    logic [39:0] address_second;
    logic [39:0] sample_address;
    int prediction [3][8][8];
    logic [431:0] residual;
    expect_t entry;
    int value;
    current = ctu_of(active_config, x, y);
    if (current != current_ctu) begin
      // Only the CTU just before this one counts as decoded
      covered_previous = current == current_ctu + 1 ? covered : '0;
      current_ctu = current;
      covered = '0;
    end
    last_ctu = current;
    broken = kind == 0 ? broken_rules(x, y, width, height, bvx, bvy) : 5'd0;
    if (broken != 0) begin
      broken_blocks++;
      ref_flag_bv = 1'b1;
      if (ref_bv_errors < 16'hFFFF)
        ref_bv_errors++;
    end
    units = 0;
    for (int code = 0; code < morton_codes; code++) begin
      unit_x = 0;
      unit_y = 0;
      for (int bit_index = 0; bit_index < component_count; bit_index++) begin
        unit_x |= ((code >> (2 * bit_index)) & 1) << bit_index;
        unit_y |= ((code >> (2 * bit_index + 1)) & 1) << bit_index;
      end
      if (unit_x >= width / 8 || unit_y >= height / 8)
        continue;
      unit_x = x + unit_x * 8;
      unit_y = y + unit_y * 8;
      unit_error = 1'b0;
      unit_remote = 1'b0;

      // Prediction of the unit
      for (int component = 0; component < component_count; component++)
        for (int line = 0; line < unit_lines; line++) begin
          if (kind == 1 || broken != 0) begin
            for (int sample = 0; sample < line_samples; sample++)
              prediction[component][line][sample] = kind == 1 ? 0 : 128;
            continue;
          end
          xr = unit_x + bvx;
          row = unit_y + line + bvy;
          first_word = xr & ~7;
          two_words = (xr & 7) != 0;
          remote_first = word_is_remote(first_word, row, current);
          remote_second = two_words && word_is_remote(first_word + 8, row, current);
          address_first = fs_address(active_config, component, first_word, row);
          address_second = fs_address(active_config, component, first_word + 8, row);
          if (remote_first && remote_second && address_first[39:12] == address_second[39:12]) begin
            expect_read(component, first_word, row, 2, current);
          end else begin
            if (remote_first)
              expect_read(component, first_word, row, 1, current);
            if (remote_second)
              expect_read(component, first_word + 8, row, 1, current);
          end
          unit_remote |= remote_first | remote_second;
          for (int sample = 0; sample < line_samples; sample++) begin
            value = int'(picture_sample(component, xr + sample, row));
            if ((((xr + sample) & ~7) == first_word) ? remote_first : remote_second) begin
              sample_address = fs_address(active_config, component, xr + sample, row);
              if (poisoned.exists(longint'(sample_address & ~40'h7))) begin
                value = 0;
                unit_error = 1'b1;
              end
            end
            prediction[component][line][sample] = value;
          end
        end

      // Residual, clip and the loop-filter beats
      for (int beat = 0; beat < unit_beats; beat++) begin
        residual = next_residual();
        residual_queue.push_back(residual);
        entry.data = '0;
        for (int component = 0; component < component_count; component++)
          for (int half = 0; half < beat_halves; half++)
            for (int sample = 0; sample < line_samples; sample++) begin
              value = clip(prediction[component][2 * beat + half][sample]
                           + int'($signed(residual[(component * 16 + half * 8 + sample) * 9 +: 9])));
              entry.data[(component * 16 + half * 8 + sample) * 8 +: 8] = 8'(value);
              picture_write(component, unit_x + sample, unit_y + 2 * beat + half, 8'(value));
            end
        entry.serial = 32'(expect_sequence);
        entry.picture = 16'(picture_id);
        entry.ctu = 16'(current);
        entry.unit_x = 16'(unit_x);
        entry.unit_y = 16'(unit_y);
        entry.beat = 2'(beat);
        entry.block_end = 1'b0;
        entry.block = 32'(block_count);
        expect_queue.push_back(entry);
        ctu_last_sequence[ctu_key(picture_id, current)] = expect_sequence;
        expect_sequence++;
      end
      if (unit_error) begin
        ref_flag_fs = 1'b1;
        if (ref_fs_errors < 16'hFFFF)
          ref_fs_errors++;
      end
      if (unit_remote)
        remote_units++;
      units++;
    end
    expect_queue[$].block_end = 1'b1;
    for (int region_y = 0; region_y < height / 8; region_y++)
      for (int region_x = 0; region_x < width / 8; region_x++)
        covered[(((y >> 3) + region_y) & 7) * 8 + (((x >> 3) + region_x) & 7)] = 1'b1;
    block_count++;
    units_sent += units;
    return units;
  endfunction

  function automatic void apply_waiting_set();
    if (waiting_valid) begin
      active_config = waiting_config;
      waiting_valid = 1'b0;
    end
  endfunction

  // Run a command through the reference and queue it with its residual beats
  function automatic void reference_command(logic [63:0] word);
    command_t entry;
    int units;
    int x;
    int y;
    int width;
    int height;
    entry.word = word;
    entry.beats = 0;
    case (word[63:62])
      2'd3: begin
        ref_flag_bad = 1'b1;
        dropped_commands++;
      end
      2'd2: begin
        if (word[61:60] == 2'd0) begin
          apply_waiting_set();
          picture_id++;
          picture_config[picture_id] = active_config;
          last_ctu = 0;
          slice_first = 0;
          current_ctu = -1;
          covered = '0;
          covered_previous = '0;
          previous_x = -1;
        end else if (word[61:60] == 2'd1) begin
          slice_first = int'(word[59:46]);
        end else begin
          ref_flag_bad = 1'b1;
          dropped_commands++;
        end
      end
      default: begin
        x = int'(word[61:52]) * 8;
        y = int'(word[51:42]) * 8;
        width = (int'(word[41:39]) + 1) * 8;
        height = (int'(word[38:36]) + 1) * 8;
        if (block_dropped(x, y, width, height)) begin
          ref_flag_bad = 1'b1;
          dropped_commands++;
        end else begin
          units = reference_block(int'(word[63:62]), x, y, width, height,
                                  int'($signed(word[35:22])), int'($signed(word[21:8])));
          entry.beats = 32'(4 * units);
          previous_x = x;
          previous_y = y;
        end
      end
    endcase
    entry.picture = 16'(picture_id);
    command_queue.push_back(entry);
  endfunction


  // Forget everything in flight, as rst_core_n does
  function automatic void reference_core_reset();
    command_queue.delete();
    residual_queue.delete();
    expect_queue.delete();
    read_queue.delete();
    core_has_set = 1'b0;
    waiting_valid = 1'b0;
    ref_bv_errors = 0;
    ref_fs_errors = 0;
    ref_flag_bv = 1'b0;
    ref_flag_fs = 1'b0;
    ref_flag_bad = 1'b0;
    ref_flag_align = 1'b0;
    last_ctu = 0;
    slice_first = 0;
    current_ctu = -1;
    covered = '0;
    covered_previous = '0;
  endfunction
