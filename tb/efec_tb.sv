// internal checks, bound into the RTL only in runs outside sign-off, whose bench must not reach inside
`ifdef FOLD_BUS_CHECK
`include "fold_bus_check.svh"
`endif

module efec_tb;
  import efec_tb_pkg::*;
  `include "locator_cases.svh"

  // register map
  localparam logic [9:0] REG_ID = 10'h000;
  localparam logic [9:0] REG_VERSION = 10'h001;
  localparam logic [9:0] REG_SCRATCH = 10'h002;
  localparam logic [9:0] REG_RING_STATUS = 10'h003;
  localparam logic [9:0] REG_CONTROL = 10'h100;
  localparam logic [9:0] REG_STATUS = 10'h101;
  localparam logic [9:0] REG_INJ_THRESHOLD_HI = 10'h102;
  localparam logic [9:0] REG_INJ_THRESHOLD_LO = 10'h103;
  localparam logic [9:0] REG_INJ_SEED_HI = 10'h104;
  localparam logic [9:0] REG_INJ_SEED_LO = 10'h105;
  localparam logic [9:0] REG_COUNTER = 10'h110;
  localparam logic [9:0] REG_LOG_READ_COUNT = 10'h130;
  localparam logic [9:0] REG_LOG_ACTIVE_COUNT = 10'h131;
  localparam logic [9:0] REG_LOG_RELEASE = 10'h132;
  localparam logic [9:0] REG_LOG_INDEX = 10'h133;
  localparam logic [9:0] REG_LOG_DATA_HI = 10'h134;
  localparam logic [9:0] REG_LOG_DATA_LO = 10'h135;

  localparam int COUNTERS = 11;
  localparam int INNER_ONES = 0;
  localparam int INNER_ZEROS = 1;
  localparam int OUTER_ONES = 2;
  localparam int OUTER_ZEROS = 3;
  localparam int INNER_UNCORRECTABLE = 4;
  localparam int OUTER_UNCORRECTABLE = 5;
  localparam int INNER_OVERLOAD = 6;
  localparam int OUTER_OVERLOAD = 7;
  localparam int LOG_DROPPED = 8;
  localparam int FRAME_LOSSES = 9;
  localparam int MF_LOSSES = 10;

  localparam int MIN_RESET_NS = 120;
  localparam int MIN_RING_RESET_NS = 160;
  localparam int CHECK_GUARD = 16;

  // ports
  logic rx3_clk = 1'b0;
  logic rx2_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic mode_otu3 = 1'b1;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  word_t rx_data = '0;
  logic rx_sof = 1'b0;
  word_t tx_data;
  logic tx_sof;
  logic [15:0] ring_in_data;
  logic ring_in_valid;
  logic [15:0] ring_out_data;
  logic ring_out_valid;
  logic [15:0] scan_out;

  efec dut (
      .rx3_clk,
      .rx2_clk,
      .rx_data,
      .rx_sof,
      .tx_data,
      .tx_sof,
      .ring_clk,
      .ring_rst_n,
      .ring_in_data,
      .ring_in_valid,
      .ring_out_data,
      .ring_out_valid,
      .rst_n,
      .mode_otu3,
      .scan_mode,
      .scan_en,
      .scan_clk,
      .scan_in,
      .scan_out
  );

  efec_ring_master u_ring (
      .ring_clk,
      .ring_in_data,
      .ring_in_valid,
      .ring_out_data,
      .ring_out_valid
  );

  string test;
  real rx3_period = 7.4388;
  real rx2_period = 28.84;
  real ring_period = 40.0;
  real scan_period = 40.0;
  bit scan_clock_on = 1'b0;
  int failures = 0;

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", rx3_period));
    #(1.3);
    forever begin
      #(rx3_period / 2.0) rx3_clk = ~rx3_clk;
    end
  end

  initial begin
    #(4.1 + $urandom_range(2000) / 100.0);
    forever begin
      #(rx2_period / 2.0) rx2_clk = ~rx2_clk;
    end
  end

  initial begin
    #(7.7);
    forever begin
      #(ring_period / 2.0) ring_clk = ~ring_clk;
    end
  end

  initial begin
    #(11.9);
    forever begin
      #(scan_period / 2.0);
      if (scan_clock_on)
        scan_clk = ~scan_clk;
      else
        scan_clk = 1'b0;
    end
  end

  logic line_clk;
  assign line_clk = mode_otu3 ? rx3_clk : rx2_clk;

  function automatic void fail(input string message);
    failures++;
    if (failures <= 20)
      $display("BENCH FAIL %s (time %0t, word %0d)", message, $time, word_count);
  endfunction

  // line stream

  line_encoder line_code = new();
  line_encoder expected_code = new();

  longint word_count = 0;
  int first_row = 8;
  int stream_row;
  int word_in_row = 0;
  bit stream_on = 1'b0;

  row_t clean_rows[8];
  row_t line_rows[8];
  row_t expected_rows[8];
  int line_errors[8][$];
  int post_inner[8][$];
  // bits of the outer field sent wrong with inner codeword 15 kept valid (stale outer parity), by row
  int transparent[8][$];
  int stale_field_from = -1;
  int stale_field_to = -1;
  int sof_word[8];

  // words in flight
  int sent_row[1024];
  int sent_word[1024];
  logic sent_sof[1024];
  bit sent_checked[1024];
  longint check_from = 0;

  // scheduled errors and sof moves
  int scheduled_row[$];
  int scheduled_bit[$];
  int moved_sof_row[$];
  int moved_sof_word[$];

  // Background load: inner codewords of rows in [load_from, load_to) that fall on the load pattern get
  // load_min..load_max bit errors, and every load_beyond_every-th of them gets load_beyond_weight errors
  // spread over outer codewords instead, so that the outer code has work too.
  int load_from = 0;
  int load_to = 0;
  int load_numerator = 0;
  int load_denominator = 320;
  int load_min = 1;
  int load_max = INNER_T;
  int load_beyond_every = 0;
  int load_beyond_weight = 9;

  // Load shapes by row range, with the random load above outside them. A one-parity codeword has its errors
  // in lanes of even outer codewords alone, so that all its corrections go to one set bus of the outer fold.
  typedef enum int {
    LOAD_RANDOM,
    LOAD_CLUSTERED,
    LOAD_ONE_PARITY
  } load_shape_t;
  int shape_from[$];
  int shape_to[$];
  load_shape_t shape_kind[$];

  // Overload rows: every inner codeword of rows in [overload_from, overload_to) gets errors in its parity
  // zone alone, which the re-encoder rewrites, so the output stays exact whatever the decoder discards.
  // Whether each codeword was corrected or discarded is taken from the log and checked against its errors.
  int overload_from = -1;
  int overload_to = -1;
  int overload_key[$];
  int overload_count[$];
  int overload_ones[$];
  int overload_zeros[$];

  // scheduled resets and mode change
  longint reset_assert_word[$];
  longint reset_release_word[$];
  longint mode_switch_word = -1;

  // expected counters and log
  longint expected_counter[COUNTERS];
  logic [31:0] expected_inner_log[$];
  logic [31:0] expected_outer_log[$];
  int outer_symbols[int];
  bit symbol_seen[longint];
  bit outer_decided[int];

  // tolerated and injected windows
  longint tolerate_from = -1;
  longint tolerate_to = -1;
  longint tolerated_words = 0;
  longint inject_from = -1;
  longint inject_to = -1;
  longint flip_word[$];
  int flip_slots[$];

  // measuring window
  longint window_from = -1;
  longint window_to = -1;
  longint window_good = 0;
  longint mismatched_words = 0;

  // The flywheel model runs on the words as they are generated, a row ahead of the line, so that the
  // lock state of a row is known when its expected output is built.
  bit model_frame_locked;
  bit model_mf_locked;
  int model_row;
  int model_word;
  bit model_candidate_valid;
  int model_candidate;
  bit model_previous_valid;
  int model_previous;
  int model_miss;
  int model_mf_count;
  int model_lock_start;
  int model_slips;
  int model_mf_losses;
  int row_locked[64];
  int row_lock_start[64];
  int row_mf[64];
  int first_lock_row = -1;

  function automatic void model_reset();
    model_frame_locked = 1'b0;
    model_mf_locked = 1'b0;
    model_row = 0;
    model_word = 0;
    model_candidate_valid = 1'b0;
    model_previous_valid = 1'b0;
    model_miss = 0;
    model_mf_count = 0;
    model_lock_start = -1;
  endfunction

  function automatic void model_word_step(input int row, input int word, input logic sof, input logic [1:0] mfas);
    int position;
    bit frame_start;

    if (!model_frame_locked) begin
      if (sof) begin
        model_frame_locked = 1'b1;
        model_row = 0;
        model_word = 0;
        model_previous_valid = 1'b1;
        model_previous = mfas;
      end
      return;
    end

    model_word++;
    if (model_word == ROW_WORDS) begin
      model_word = 0;
      model_row = (model_row + 1) % MF_ROWS;
    end
    position = (model_row % FRAME_ROWS) * ROW_WORDS + model_word;
    frame_start = (position == 0);

    if (sof && !frame_start) begin
      model_slips++;
      if (model_candidate_valid && model_candidate == position) begin
        model_row = 0;
        model_word = 0;
        if (model_mf_locked)
          model_mf_losses++;
        model_mf_locked = 1'b0;
        model_miss = 0;
        model_candidate_valid = 1'b0;
        model_previous_valid = 1'b1;
        model_previous = mfas;
        return;
      end
      model_candidate_valid = 1'b1;
      model_candidate = position;
    end else if (model_candidate_valid && model_candidate == position && !sof) begin
      model_candidate_valid = 1'b0;
    end

    if (frame_start) begin
      if (!model_mf_locked) begin
        if (model_previous_valid && model_previous == 3 && mfas == 0) begin
          model_mf_locked = 1'b1;
          model_row = 0;
          model_miss = 0;
          model_lock_start = row;
        end
      end else if (mfas == model_row / FRAME_ROWS) begin
        model_miss = 0;
      end else begin
        model_miss++;
        if (model_miss == 3) begin
          model_mf_locked = 1'b0;
          model_miss = 0;
          model_mf_losses++;
        end
      end
      if (model_mf_locked && model_row == 0)
        model_mf_count = (model_mf_count + 1) % 65536;
      model_previous = mfas;
      model_previous_valid = 1'b1;
    end
  endfunction

  // line slip: the words after slip_word of slip_row up to slip_word + slip_length are never sent
  int slip_row = -1;
  int slip_word = 0;
  int slip_length = 0;
  int misaligned_rows = 0;

  function automatic bit slipped(input int row, input int word);
    return row == slip_row && word > slip_word && word <= slip_word + slip_length;
  endfunction

  function automatic longint row_word(input int row);
    return longint'(row - first_row) * ROW_WORDS - ((row > slip_row && slip_row >= 0) ? slip_length : 0);
  endfunction

  function automatic bit in_reset_window(input longint index);
    foreach (reset_assert_word[i])
      if (index >= reset_assert_word[i] && index < reset_release_word[i] + CHECK_GUARD)
        return 1'b1;
    return 1'b0;
  endfunction

  // lock state of a generated row
  function automatic void model_row_step(input int row);
    longint index;
    logic sof;
    logic [1:0] mfas;

    for (int w = 0; w < ROW_WORDS; w++) begin
      if (slipped(row, w))
        continue;
      index = row_word(row) + w - ((row == slip_row && w > slip_word) ? slip_length : 0);
      if (in_reset_window(index)) begin
        model_reset();
        if (w == 0) begin
          row_locked[row % 64] = 0;
          row_lock_start[row % 64] = -1;
          row_mf[row % 64] = 0;
        end
        continue;
      end
      sof = (w == sof_word[row % 8]);
      mfas = {get_bit(line_rows[row % 8], 54), get_bit(line_rows[row % 8], 55)};
      model_word_step(row, w, sof, mfas);
      if (w == 0) begin
        row_locked[row % 64] = model_mf_locked;
        row_lock_start[row % 64] = model_mf_locked ? model_lock_start : -1;
        row_mf[row % 64] = model_mf_count;
        // locked on a slipped stream: the output is not defined until the realign
        if (model_mf_locked && model_row != floor_mod(row, MF_ROWS)) begin
          row_locked[row % 64] = 0;
          row_lock_start[row % 64] = -1;
          misaligned_rows++;
        end
        if (model_mf_locked && first_lock_row < 0)
          first_lock_row = row;
      end else if (row_locked[row % 64] && !model_mf_locked) begin
        row_locked[row % 64] = 0;
      end
    end
  endfunction

  // outer codeword validity
  function automatic bit outer_valid(input int codeword);
    int first;
    int last;
    int start;
    first = floor_div(longint'(codeword) * OUTER_DATA, DATA_LANES);
    last = MF_ROWS * floor_div(codeword, OUTER_CODEWORDS)
         + line_code.parity_row[floor_mod(codeword, OUTER_CODEWORDS)][OUTER_PARITY - 1];
    if (first < first_row)
      return 1'b0;
    start = row_lock_start[first % 64];
    if (!row_locked[first % 64] || start > first || start < 0)
      return 1'b0;
    for (int r = first; r <= last; r++)
      if (!row_locked[r % 64] || row_lock_start[r % 64] != start)
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic void fill_information(input int row, ref row_t words);
    foreach (words[w])
      for (int piece = 0; piece < 10; piece++)
        words[w][32 * piece +: 32] = $urandom;
    if (row % FRAME_ROWS == 0) begin
      for (int b = 0; b < 48; b++)
        put_bit(words, b, 48'hF6F6F6282828 >> (47 - b));
      for (int b = 0; b < 8; b++)
        put_bit(words, 48 + b, 8'(row / FRAME_ROWS) >> (7 - b));
    end
  endfunction

  function automatic void add_error(input int row, input int position);
    foreach (line_errors[row % 8][i])
      if (line_errors[row % 8][i] == position)
        return;
    line_errors[row % 8].push_back(position);
  endfunction

  // random bits of inner codeword k
  function automatic void add_inner_errors(input int row, input int k, input int count);
    int position;
    int added;
    int old_size;
    added = 0;
    while (added < count) begin
      position = $urandom_range(INNER_INFO + 89, 0);
      if (position < INNER_INFO)
        position = INNER_INFO * k + position;
      else
        position = INNER_ZONE + 90 * k + position - INNER_INFO;
      old_size = line_errors[row % 8].size();
      add_error(row, position);
      if (line_errors[row % 8].size() > old_size)
        added++;
    end
  endfunction

  // one bit in each of count lanes of codeword k
  function automatic void add_spread_errors(input int row, input int k, input int count);
    int first;
    int span;
    first = INNER_INFO / 10 * k;
    span = (k == INNER_CODEWORDS - 1) ? DATA_LANES - first : INNER_INFO / 10;
    for (int i = 0; i < count; i++)
      add_error(row, 10 * (first + span * i / count + $urandom_range(span / count - 1, 0)) + $urandom_range(9, 0));
  endfunction

  // count distinct bits among the last 40 of codeword k
  function automatic void add_tail_errors(input int row, input int k, input int count);
    int old_size;
    while (count > 0) begin
      old_size = line_errors[row % 8].size();
      add_error(row, INNER_ZONE + 90 * k + 50 + $urandom_range(39, 0));
      if (line_errors[row % 8].size() > old_size)
        count--;
    end
  endfunction

  // Errors on the parity zone of codeword k that have the syndromes of seven of its last 40 bits and of
  // one bit ahead of its first (degree 2040, outside the shortened code): the seven bits plus the parity
  // of x^2040. The decoder finds a degree-8 locator with seven roots, so the codeword is uncorrectable only
  // at the end of a full Chien pass.
  function automatic void add_outside_root_errors(input int row, input int k);
    logic [INNER_PARITY:0] remainder;
    logic [89:0] pattern;
    bit chosen[40];
    int degree;
    int added;
    remainder = 1;
    for (int i = 0; i < 2040; i++) begin
      remainder = remainder << 1;
      if (remainder[INNER_PARITY])
        remainder = {1'b0, remainder[INNER_PARITY-1:0] ^ line_code.bch_generator};
    end
    pattern = 90'(remainder[INNER_PARITY-1:0]);
    added = 0;
    while (added < 7) begin
      degree = $urandom_range(39, 0);
      if (!chosen[degree]) begin
        chosen[degree] = 1'b1;
        pattern[degree] ^= 1'b1;
        added++;
      end
    end
    for (int d = 0; d < 90; d++)
      if (pattern[d])
        add_error(row, INNER_ZONE + 90 * k + 89 - d);
  endfunction

  // row bit of transmitted bit i of inner codeword k
  function automatic int inner_bit(input int k, input int i);
    return (i < INNER_INFO) ? INNER_INFO * k + i : INNER_ZONE + 90 * k + i - INNER_INFO;
  endfunction

  // seven bits of one group of 40 and the last bit of codeword k
  function automatic void add_clustered_errors(input int row, input int k);
    int group;
    int old_size;
    int added;
    group = $urandom_range(INNER_LENGTH / 40 - 1, 0);
    add_error(row, inner_bit(k, INNER_LENGTH - 1));
    added = 0;
    while (added < INNER_T - 1) begin
      old_size = line_errors[row % 8].size();
      add_error(row, inner_bit(k, 40 * group + $urandom_range(39, 0)));
      if (line_errors[row % 8].size() > old_size)
        added++;
    end
  endfunction

  // eight lanes of even outer codewords among the first 90 of codeword k, one bit each
  function automatic void add_one_parity_errors(input int row, input int k);
    int lanes[$];
    int codeword;
    int position;
    int share;
    for (int lane = INNER_INFO / 10 * k; lane < INNER_INFO / 10 * k + 90; lane++)
      if (line_code.outer_codeword_of(row, lane, codeword, position) && floor_mod(codeword, 2) == 0)
        lanes.push_back(lane);
    share = lanes.size() / INNER_T;
    for (int i = 0; i < INNER_T; i++)
      add_error(row, 10 * lanes[share * i + $urandom_range(share - 1, 0)] + $urandom_range(9, 0));
  endfunction

  function automatic load_shape_t load_shape(input int row);
    foreach (shape_kind[i])
      if (row >= shape_from[i] && row < shape_to[i])
        return shape_kind[i];
    return LOAD_RANDOM;
  endfunction

  function automatic void add_load_shape(input int from, input int to, input load_shape_t kind);
    shape_from.push_back(from);
    shape_to.push_back(to);
    shape_kind.push_back(kind);
  endfunction

  function automatic void plan_errors(input int row);
    longint order;
    longint correcting;
    line_errors[row % 8].delete();
    if (row >= load_from && row < load_to && load_numerator > 0) begin
      for (int k = 0; k < INNER_CODEWORDS; k++) begin
        order = longint'(row - load_from) * INNER_CODEWORDS + k;
        correcting = (order + 1) * load_numerator / load_denominator;
        if (correcting != order * load_numerator / load_denominator) begin
          case (load_shape(row))
            LOAD_CLUSTERED: add_clustered_errors(row, k);
            LOAD_ONE_PARITY: add_one_parity_errors(row, k);
            default:
              if (load_beyond_every > 0 && floor_mod(correcting, load_beyond_every) == load_beyond_every / 2)
                add_spread_errors(row, k, load_beyond_weight);
              else
                add_inner_errors(row, k, $urandom_range(load_max, load_min));
          endcase
        end
      end
    end
    if (row >= overload_from && row < overload_to)
      for (int k = 0; k < INNER_CODEWORDS; k++)
        if (k == INNER_CODEWORDS - 1)
          add_outside_root_errors(row, k);
        else
          add_tail_errors(row, k, k == 0 ? 4 : INNER_T);
    for (int i = 0; i < scheduled_row.size(); i++)
      if (scheduled_row[i] == row)
        add_error(row, scheduled_bit[i]);
    sof_word[row % 8] = (row % FRAME_ROWS == 0) ? 0 : -1;
    for (int i = 0; i < moved_sof_row.size(); i++)
      if (moved_sof_row[i] == row)
        sof_word[row % 8] = moved_sof_word[i];
  endfunction

  function automatic void count_bit(input logic clean, input int ones, input int zeros);
    if (clean == 1'b0)
      expected_counter[ones]++;
    else
      expected_counter[zeros]++;
  endfunction

  // inner decoding of a new row
  function automatic void decide_inner(input int row);
    int count[INNER_CODEWORDS];
    int lane;
    int codeword;
    int position;
    longint symbol;
    int k;
    int ones;
    int zeros;
    bit locked;
    bit overloaded;

    locked = row_locked[row % 64];
    overloaded = locked && row >= overload_from && row < overload_to;
    foreach (count[i])
      count[i] = 0;
    foreach (line_errors[row % 8][i])
      count[inner_codeword_of(line_errors[row % 8][i])]++;

    post_inner[row % 8].delete();
    foreach (line_errors[row % 8][i]) begin
      k = inner_codeword_of(line_errors[row % 8][i]);
      if (locked && count[k] <= INNER_T && !overloaded)
        count_bit(get_bit(clean_rows[row % 8], line_errors[row % 8][i]), INNER_ONES, INNER_ZEROS);
      else
        post_inner[row % 8].push_back(line_errors[row % 8][i]);
    end
    foreach (transparent[row % 8][i])
      post_inner[row % 8].push_back(transparent[row % 8][i]);

    for (int i = 0; i < INNER_CODEWORDS; i++) begin
      if (!locked || count[i] == 0)
        continue;
      if (overloaded) begin
        ones = 0;
        zeros = 0;
        foreach (line_errors[row % 8][j])
          if (inner_codeword_of(line_errors[row % 8][j]) == i) begin
            if (get_bit(clean_rows[row % 8], line_errors[row % 8][j]) == 1'b0)
              ones++;
            else
              zeros++;
          end
        overload_key.push_back(int'({4'(floor_mod(row, MF_ROWS)), 4'(i), 16'(row_mf[row % 64])}));
        overload_count.push_back(count[i]);
        overload_ones.push_back(ones);
        overload_zeros.push_back(zeros);
        continue;
      end
      if (count[i] <= INNER_T) begin
        expected_inner_log.push_back({1'b0, 2'd1, 4'(count[i]), 1'b0, 4'(floor_mod(row, MF_ROWS)), 4'(i),
                                      16'(row_mf[row % 64])});
      end else begin
        expected_counter[INNER_UNCORRECTABLE]++;
        expected_inner_log.push_back({1'b0, 2'd2, 4'd0, 1'b0, 4'(floor_mod(row, MF_ROWS)), 4'(i),
                                      16'(row_mf[row % 64])});
      end
    end

    foreach (post_inner[row % 8][i]) begin
      lane = post_inner[row % 8][i] / 10;
      if (!line_code.outer_codeword_of(row, lane, codeword, position))
        continue;
      symbol = longint'(row) * ROW_LANES + lane;
      if (symbol_seen.exists(symbol))
        continue;
      symbol_seen[symbol] = 1'b1;
      if (outer_symbols.exists(codeword))
        outer_symbols[codeword]++;
      else
        outer_symbols[codeword] = 1;
    end
  endfunction

  // Outer decoding runs three rows behind the line, when every outer codeword that touches the row has
  // its last parity symbol generated.
  function automatic void decide_outer(input int row);
    int lane;
    int codeword;
    int position;
    int first;
    int last;
    row_t info;

    info = clean_rows[row % 8];
    foreach (post_inner[row % 8][i]) begin
      lane = post_inner[row % 8][i] / 10;
      if (line_code.outer_codeword_of(row, lane, codeword, position)) begin
        last = MF_ROWS * floor_div(codeword, OUTER_CODEWORDS)
             + line_code.parity_row[floor_mod(codeword, OUTER_CODEWORDS)][OUTER_PARITY - 1];
        if (last > stream_row)
          $fatal(1, "outer codeword %0d decided before its last row %0d", codeword, last);
        if (outer_valid(codeword)) begin
          if (!outer_decided.exists(codeword)) begin
            outer_decided[codeword] = 1'b1;
            first = floor_div(longint'(codeword) * OUTER_DATA, DATA_LANES);
            if (outer_symbols[codeword] > OUTER_T) begin
              expected_counter[OUTER_UNCORRECTABLE]++;
              expected_outer_log.push_back({1'b1, 2'd2, 4'd0, 1'b0, 2'b00, 6'(floor_mod(codeword, OUTER_CODEWORDS)),
                                            16'(row_mf[first % 64])});
            end else begin
              expected_outer_log.push_back({1'b1, 2'd1, 4'(outer_symbols[codeword]), 1'b0, 2'b00,
                                            6'(floor_mod(codeword, OUTER_CODEWORDS)), 16'(row_mf[first % 64])});
            end
          end
          if (outer_symbols[codeword] <= OUTER_T) begin
            count_bit(get_bit(clean_rows[row % 8], post_inner[row % 8][i]), OUTER_ONES, OUTER_ZEROS);
            continue;
          end
        end
      end
      if (post_inner[row % 8][i] < INFO_BITS)
        flip_bit(info, post_inner[row % 8][i]);
    end

    expected_code.encode_row(row, info);
    if (row_locked[row % 64])
      expected_rows[row % 8] = info;
    else
      expected_rows[row % 8] = line_rows[row % 8];
  endfunction

  // One bit of every used outer field lane of the row is sent wrong, and inner codeword 15's parity with it,
  // so that the inner code sees a valid codeword and each outer codeword whose parity lies there gets wrong
  // parity symbols. Those with more than t of them stay uncorrectable, and the re-encoder must still write
  // their parity from the data; the line bits are counted as they reach the outer code.
  function automatic void stale_outer_field(input int row, ref row_t words);
    row_t pattern;
    logic [INNER_PARITY-1:0] state;
    int codeword;
    int position;
    int k;
    int b;
    k = INNER_CODEWORDS - 1;
    foreach (pattern[w])
      pattern[w] = '0;
    for (int l = 0; l < FIELD_LANES; l++)
      if (line_code.outer_codeword_of(row, DATA_LANES + l, codeword, position)) begin
        b = 10 * (DATA_LANES + l) + $urandom_range(9, 0);
        put_bit(pattern, b, 1'b1);
        transparent[row % 8].push_back(b);
      end
    state = line_code.inner_parity(pattern, k);
    foreach (transparent[row % 8][i])
      flip_bit(words, transparent[row % 8][i]);
    for (int j = 0; j < INNER_PARITY; j++)
      if (state[INNER_PARITY - 1 - j])
        flip_bit(words, INNER_ZONE + 90 * k + 2 + j);
  endfunction

  function automatic void new_row(input int row);
    row_t words;
    fill_information(row, words);
    line_code.encode_row(row, words);
    clean_rows[row % 8] = words;
    plan_errors(row);
    transparent[row % 8].delete();
    if (row >= stale_field_from && row < stale_field_to)
      stale_outer_field(row, words);
    foreach (line_errors[row % 8][i])
      flip_bit(words, line_errors[row % 8][i]);
    line_rows[row % 8] = words;
    model_row_step(row);
    decide_inner(row);
    if (row - 3 >= first_row)
      decide_outer(row - 3);
  endfunction

  // injected flips, one byte a slot
  function automatic void record_flips(input longint word, input word_t difference);
    int packed_slots;
    int count;
    packed_slots = 0;
    for (int s = 0; s < 4; s++) begin
      count = 0;
      for (int p = 0; p < 80; p++)
        if (difference[WORD_BITS - 1 - 80 * s - p]) begin
          count++;
          packed_slots |= (p + 1) << (8 * s);
        end
      if (count > 1)
        fail($sformatf("injector flipped %0d bits in slot %0d of word %0d", count, s, word));
    end
    if (packed_slots != 0) begin
      flip_word.push_back(word);
      flip_slots.push_back(packed_slots);
    end
  endfunction

  // output check and next word
  task automatic line_step();
    longint checked;
    int slot;
    word_t expected;
    word_t difference;

    checked = word_count - LATENCY - 1;
    if (rst_n !== 1'b1) begin
      if (tx_data !== '0 || tx_sof !== 1'b0)
        fail("tx_data or tx_sof not zero during core reset");
    end else if (checked >= 0) begin
      slot = int'(checked % 1024);
      if (sent_checked[slot] && checked >= check_from) begin
        expected = expected_rows[sent_row[slot] % 8][sent_word[slot]];
        difference = tx_data ^ expected;
        if (tx_sof !== sent_sof[slot])
          fail($sformatf("tx_sof %b, expected %b, row %0d word %0d", tx_sof, sent_sof[slot], sent_row[slot],
                         sent_word[slot]));
        if (checked >= inject_from && checked < inject_to && ^tx_data !== 1'bx) begin
          record_flips(checked, difference);
        end else if (checked >= tolerate_from && checked < tolerate_to) begin
          if (difference != '0 || ^tx_data === 1'bx)
            tolerated_words++;
        end else if (^tx_data === 1'bx || difference != '0) begin
          mismatched_words++;
          if (mismatched_words <= 8)
            for (int b = 0; b < WORD_BITS; b++)
              if (difference[WORD_BITS - 1 - b] !== 1'b0) begin
                fail($sformatf("tx word row %0d word %0d (row bit %0d) is %b, expected %b", sent_row[slot],
                               sent_word[slot], sent_word[slot] * WORD_BITS + b, tx_data[WORD_BITS - 1 - b],
                               expected[WORD_BITS - 1 - b]));
                break;
              end
          if (mismatched_words == 8)
            $display("BENCH more mismatched words are counted, not shown");
        end else if (checked >= window_from && checked < window_to) begin
          window_good++;
        end
      end
    end

    if (word_count == mode_switch_word)
      mode_otu3 = ~mode_otu3;
    foreach (reset_assert_word[i]) begin
      if (word_count == reset_assert_word[i])
        rst_n = 1'b0;
      if (word_count == reset_release_word[i])
        rst_n = 1'b1;
    end

    if (word_in_row == 0)
      new_row(stream_row);
    rx_data = line_rows[stream_row % 8][word_in_row];
    rx_sof = (word_in_row == sof_word[stream_row % 8]);
    slot = int'(word_count % 1024);
    sent_row[slot] = stream_row;
    sent_word[slot] = word_in_row;
    sent_sof[slot] = rx_sof;
    sent_checked[slot] = 1'b1;

    word_count++;
    word_in_row++;
    if (stream_row == slip_row && word_in_row == slip_word + 1)
      word_in_row += slip_length;
    if (word_in_row == ROW_WORDS) begin
      word_in_row = 0;
      stream_row++;
    end
  endtask

  initial begin : stream
    stream_row = first_row;
    model_reset();
    foreach (row_locked[i]) begin
      row_locked[i] = 0;
      row_lock_start[i] = -1;
      row_mf[i] = 0;
    end
    foreach (sent_checked[i])
      sent_checked[i] = 1'b0;
    wait (stream_on);
    forever begin
      @(negedge line_clk);
      line_step();
    end
  end

  always @(negedge ring_clk)
    if (ring_rst_n === 1'b0 && ring_out_valid !== 1'b0)
      fail("ring_out_valid not low during the ring reset");

  // words in flight across a core reset are not checked
  always @(rst_n) begin
    if (rst_n === 1'b1)
      check_from = word_count + CHECK_GUARD;
    else
      check_from = 64'h7fff_ffff_ffff_ffff;
  end

  // helpers

  task automatic wait_words(input longint count);
    longint target;
    target = word_count + count;
    wait (word_count >= target);
  endtask

  task automatic wait_row(input int row);
    wait (stream_row >= row);
  endtask

  task automatic drain();
    wait_words(LATENCY + 4);
  endtask

  task automatic read_counters(output logic [31:0] values[COUNTERS]);
    u_ring.write(REG_CONTROL, 16'h0004);
    read_snapshot(values);
  endtask

  task automatic read_snapshot(output logic [31:0] values[COUNTERS]);
    for (int n = 0; n < COUNTERS; n++)
      u_ring.read32(REG_COUNTER + 10'(2 * n), values[n]);
  endtask

  // log bank overflow
  longint log_dropped_base = 0;

  function automatic longint log_overflow();
    longint pending;
    pending = expected_inner_log.size() + expected_outer_log.size();
    return (pending > 256) ? pending - 256 : 0;
  endfunction

  task automatic check_counters(input string where);
    logic [31:0] values[COUNTERS];
    expected_counter[LOG_DROPPED] = log_dropped_base + log_overflow();
    read_counters(values);
    for (int n = 0; n < COUNTERS; n++)
      if (values[n] !== 32'(expected_counter[n]))
        fail($sformatf("%s: counter %0d is %0d, expected %0d", where, n, values[n], expected_counter[n]));
      else
        $display("BENCH counter %0d = %0d", n, values[n]);
  endtask

  task automatic check_status(input logic [1:0] expected, input string where);
    logic [15:0] value;
    u_ring.read(REG_STATUS, value);
    if (value[1:0] !== expected)
      fail($sformatf("%s: STATUS is 0x%04h, expected locks %b", where, value, expected));
  endtask

  // stream start and reset release
  // An asynchronous reset acts only on a falling edge in simulation. From a random start a synchronized
  // reset net may already be low, so both resets are pulsed once and released before the real reset, which
  // then gives every reset net a falling edge.
  task automatic assert_resets();
    #(1.0);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(MIN_RING_RESET_NS);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    #(500);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
  endtask

  task automatic bring_up(input bit otu3, input int release_word);
    mode_otu3 = otu3;
    assert_resets();
    reset_assert_word.push_back(0);
    reset_release_word.push_back(release_word);
    stream_on = 1'b1;
    #(200);
    release_ring();
  endtask

  // The ring node serves a header sampled at the ninth rising edge after the release, which the next send drives.
  task automatic release_ring();
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    u_ring.idle(7);
  endtask

  function automatic void clear_expectations();
    foreach (expected_counter[n])
      expected_counter[n] = 0;
    expected_inner_log.delete();
    expected_outer_log.delete();
    log_dropped_base = 0;
  endfunction

  function automatic void report_window();
    real figure;
    figure = (window_to > window_from) ? real'(window_good) / real'(window_to - window_from) : 0.0;
    $display("FIGURE words_per_cycle %0.4f", figure);
    if (figure < 1.0)
      fail($sformatf("words_per_cycle %0.4f below 1.0", figure));
  endfunction

  // tests

  // The core is released in frame 2, sees its first sof in frame 3 and locks at row 16.
  localparam int LOCK_ROW = 16;
  localparam int FIRST_ERROR_ROW = LOCK_ROW + 4;

  function automatic int words_for_ns(input real ns);
    real period;
    period = mode_otu3 ? rx3_period : rx2_period;
    return int'(ns / period + 0.999);
  endfunction

  task automatic expect_lock();
    wait_row(LOCK_ROW + 1);
    if (first_lock_row != LOCK_ROW)
      fail($sformatf("bench expected lock at row %0d, its model says %0d", LOCK_ROW, first_lock_row));
    check_status(2'b11, "after lock");
  endtask

  function automatic int key_of(input logic [31:0] entry);
    return int'(entry[31:16]);
  endfunction

  int released_entries;

  // log entries as a multiset
  task automatic check_log(input string where, input bit released = 1'b0);
    logic [15:0] count;
    logic [15:0] high;
    logic [15:0] low;
    logic [31:0] entry;
    logic [31:0] inner_left[$];
    logic [31:0] outer_left[$];
    bit found;

    inner_left = expected_inner_log;
    outer_left = expected_outer_log;
    released_entries = inner_left.size() + outer_left.size();
    if (released_entries > 256)
      fail($sformatf("%s: bench expects %0d log entries, more than a bank", where, released_entries));
    if (!released) begin
      u_ring.read(REG_LOG_ACTIVE_COUNT, count);
      if (count !== 16'(inner_left.size() + outer_left.size()))
        fail($sformatf("%s: LOG_ACTIVE_COUNT %0d, expected %0d", where, count, inner_left.size() + outer_left.size()));
      u_ring.write(REG_LOG_RELEASE, 16'h0001);
      u_ring.read(REG_LOG_ACTIVE_COUNT, high);
      if (high !== 16'h0000)
        fail($sformatf("%s: LOG_ACTIVE_COUNT %0d after release", where, high));
    end
    u_ring.read(REG_LOG_READ_COUNT, count);
    if (count !== 16'(inner_left.size() + outer_left.size()))
      fail($sformatf("%s: LOG_READ_COUNT %0d, expected %0d", where, count, inner_left.size() + outer_left.size()));

    for (int i = 0; i < int'(count) && i < 256; i++) begin
      u_ring.read(REG_LOG_DATA_HI, high);
      u_ring.read(REG_LOG_DATA_LO, low);
      entry = {high, low};
      found = 1'b0;
      if (entry[31] == 1'b0) begin
        foreach (inner_left[j])
          if (!found && inner_left[j] == entry) begin
            inner_left.delete(j);
            found = 1'b1;
          end
      end else begin
        foreach (outer_left[j])
          if (!found && outer_left[j] == entry) begin
            outer_left.delete(j);
            found = 1'b1;
          end
      end
      if (!found)
        fail($sformatf("%s: unexpected log entry 0x%08h", where, entry));
      else if (i < 4)
        $display("BENCH log entry %0d = 0x%08h", i, entry);
    end
    foreach (inner_left[j])
      fail($sformatf("%s: missing inner log entry 0x%08h", where, inner_left[j]));
    foreach (outer_left[j])
      fail($sformatf("%s: missing outer log entry 0x%08h", where, outer_left[j]));

    // past the end reads zero
    u_ring.read(REG_LOG_DATA_HI, high);
    u_ring.read(REG_LOG_DATA_LO, low);
    if (int'(count) < 256 && {high, low} !== 32'h0)
      fail($sformatf("%s: log read past the end gave 0x%04h%04h", where, high, low));
    expected_inner_log.delete();
    expected_outer_log.delete();
  endtask

  // Every codeword of the overload rows must leave exactly one inner entry: corrected with its own error
  // count, uncorrectable only beyond t, or discarded. The entries then give the counters' expected values.
  task automatic check_overload(input string where);
    logic [15:0] count;
    logic [15:0] high;
    logic [15:0] low;
    logic [31:0] entry;
    int index;
    int discarded;

    u_ring.write(REG_LOG_RELEASE, 16'h0001);
    u_ring.read(REG_LOG_READ_COUNT, count);
    if (count !== 16'(overload_key.size()))
      fail($sformatf("%s: LOG_READ_COUNT %0d for %0d codewords with errors", where, count, overload_key.size()));
    discarded = 0;
    for (int i = 0; i < int'(count) && i < 256; i++) begin
      u_ring.read(REG_LOG_DATA_HI, high);
      u_ring.read(REG_LOG_DATA_LO, low);
      entry = {high, low};
      index = -1;
      foreach (overload_key[j])
        if (index < 0 && entry[31] == 1'b0 && entry[24] == 1'b0 && int'(entry[23:0]) == overload_key[j])
          index = j;
      if (index < 0) begin
        fail($sformatf("%s: unexpected log entry 0x%08h", where, entry));
        continue;
      end
      if (entry[30:29] == 2'd1 && overload_count[index] <= INNER_T && int'(entry[28:25]) == overload_count[index]) begin
        expected_counter[INNER_ONES] += overload_ones[index];
        expected_counter[INNER_ZEROS] += overload_zeros[index];
      end else if (entry[30:29] == 2'd2 && overload_count[index] > INNER_T && entry[28:25] == 4'd0) begin
        expected_counter[INNER_UNCORRECTABLE]++;
      end else if (entry[30:29] == 2'd3 && entry[28:25] == 4'd0) begin
        expected_counter[INNER_OVERLOAD]++;
        discarded++;
      end else begin
        fail($sformatf("%s: log entry 0x%08h for a codeword with %0d errors", where, entry, overload_count[index]));
      end
      overload_key.delete(index);
      overload_count.delete(index);
      overload_ones.delete(index);
      overload_zeros.delete(index);
    end
    foreach (overload_key[j])
      fail($sformatf("%s: no log entry for row %0d codeword %0d of multiframe %0d", where, overload_key[j] >> 20,
                     (overload_key[j] >> 16) % 16, overload_key[j] % 65536));
    $display("BENCH %s: %0d of %0d codewords discarded", where, discarded, count);
    if (discarded == 0)
      fail($sformatf("%s: no codeword discarded in rows far beyond P = %0d", where, CHIEN_POSITIONS));
    overload_key.delete();
  endtask

  task automatic test_workload(input bit otu3, input int multiframes, input int clustered_rows);
    logic [15:0] value;
    bit error;
    int round_trip;
    clear_expectations();
    load_from = FIRST_ERROR_ROW;
    load_to = FIRST_ERROR_ROW + multiframes * MF_ROWS + clustered_rows;
    add_load_shape(load_to - clustered_rows, load_to, LOAD_CLUSTERED);
    load_numerator = CHIEN_POSITIONS;
    load_beyond_every = 16;
    window_from = row_word(load_from);
    window_to = row_word(load_to);
    if (!otu3) begin
      // start in OTU3 and change to OTU2 before the first frame, with both clocks running, then reset the core
      mode_switch_word = row_word(first_row + 2);
      reset_assert_word.push_back(mode_switch_word + 4);
      reset_release_word.push_back(mode_switch_word + 4 + longint'(MIN_RESET_NS / rx2_period + 1));
    end
    bring_up(1'b1, 30);
    expect_lock();
    u_ring.access(2'b00, REG_CONTROL, 16'h0000, value, error, round_trip);
    if (round_trip != (otu3 ? 9 : 11) || error)
      fail($sformatf("core read on an idle ring took %0d ring cycles", round_trip));
    wait_row(load_to + 1);
    drain();
    report_window();
    check_counters("workload");
  endtask

  // Nine positions of a weight-17 codeword are sent as errors. The other eight, one of them outside the
  // shortened code, form the weight-8 pattern that the decoder finds, so its locator has a root outside.
  function automatic void add_outside_root_case(input int row);
    int codeword;
    int position;
    int exponents[17];
    int value;
    int product;
    int n0;
    int lane;
    int start_row;
    int error_row;
    int error_lane;
    int inner_k;
    bit same;

    codeword = floor_div(longint'(row) * DATA_LANES, OUTER_DATA) + 1;
    // nine group-0 positions in one inner codeword
    for (n0 = 0; n0 < 200; n0++) begin
      same = 1'b1;
      for (int i = 0; i < 9; i++) begin
        value = 4 * (240 * codeword + n0 + i);
        if (floor_div(value, DATA_LANES) != floor_div(4 * (240 * codeword + n0), DATA_LANES) ||
            inner_codeword_of(10 * floor_mod(value, DATA_LANES)) !=
            inner_codeword_of(10 * floor_mod(4 * (240 * codeword + n0), DATA_LANES)))
          same = 1'b0;
      end
      if (same)
        break;
    end
    for (int i = 0; i < 9; i++)
      exponents[i] = 975 - (n0 + i);
    for (int i = 0; i < 7; i++)
      exponents[9 + i] = 975 - (500 + 37 * i);
    exponents[16] = 1000;

    for (int j = 0; j < 9; j++) begin
      product = 1;
      for (int k = 0; k < 17; k++)
        if (k != j)
          product = line_code.gf_mul(product, line_code.gf_exp[exponents[j]] ^ line_code.gf_exp[exponents[k]]);
      value = line_code.gf_exp[(1023 - line_code.gf_log[product]) % 1023];
      lane = 4 * (240 * codeword + n0 + j);
      error_row = floor_div(lane, DATA_LANES);
      error_lane = floor_mod(lane, DATA_LANES);
      for (int b = 0; b < 10; b++)
        if (value[9 - b]) begin
          scheduled_row.push_back(error_row);
          scheduled_bit.push_back(10 * error_lane + b);
        end
    end
    $display("BENCH outer codeword %0d gets a weight-9 pattern with an outside locator root at row %0d", codeword,
             error_row);
  endfunction

  // symbols of one outer codeword inside inner codeword k
  function automatic void add_outer_symbols(input int row, input int k, input int count);
    int lane;
    int codeword;
    int position;
    int target;
    int added;
    lane = INNER_INFO / 10 * k;
    void'(line_code.outer_codeword_of(row, lane, target, position));
    added = 0;
    while (added < count) begin
      void'(line_code.outer_codeword_of(row, lane, codeword, position));
      if (codeword == target) begin
        scheduled_row.push_back(row);
        scheduled_bit.push_back(10 * lane + $urandom_range(9, 0));
        added++;
      end
      lane++;
    end
  endfunction

  task automatic test_uncorrectable();
    int row;
    clear_expectations();
    bring_up(1'b1, 30);

    // inner beyond t, outer repairs it
    row = FIRST_ERROR_ROW;
    for (int i = 0; i < 12; i++) begin
      scheduled_row.push_back(row);
      scheduled_bit.push_back(10 * (195 * 3 + 16 * i + $urandom_range(15, 0)) + $urandom_range(9, 0));
    end
    // outer at exactly t
    add_outer_symbols(row + 1, 5, 8);
    scheduled_row.push_back(row + 1);
    scheduled_bit.push_back(INNER_INFO * 5 + 1900);
    // both codes beyond t
    add_outer_symbols(row + 4, 9, 10);
    // An inner correction in the last block of an outer codeword is folded long after later outer
    // codewords opened, and must not reach them.
    scheduled_row.push_back(row + 6);
    scheduled_bit.push_back(10 * 3040 + 3);
    // outer locator root outside the code
    add_outside_root_case(row + 8);
    // inner beyond t in its parity only
    for (int i = 0; i < 9; i++) begin
      scheduled_row.push_back(row + 12);
      scheduled_bit.push_back(INNER_ZONE + 90 * 7 + 2 + 9 * i);
    end
    // two neighbors in the dispatch order with errors, in two rows: the second of each pair reaches the
    // second key-equation solver while the first still works, outside any tolerated window
    for (int i = 0; i < 2; i++)
      for (int j = 0; j < 2; j++)
        for (int e = 0; e < 4; e++) begin
          scheduled_row.push_back(row + 13 + i);
          scheduled_bit.push_back(INNER_INFO * (3 + 6 * i + j) + 480 * e + $urandom_range(479, 0));
        end
    // eight errors whose locator reaches degree 8 before the solver's last iteration, so that the last
    // iteration multiplies its top coefficient (tb/locator_cases.svh), each behind a one-error neighbor
    // in the dispatch order so that the second solver takes it; one case a row, within the specified load
    for (int i = 0; i < LOCATOR_CASES; i++) begin
      scheduled_row.push_back(row + 15 + 2 * i);
      scheduled_bit.push_back(INNER_INFO * 3 + 700);
      for (int e = 0; e < LOCATOR_CASE_ERRORS; e++) begin
        scheduled_row.push_back(row + 15 + 2 * i);
        scheduled_bit.push_back(INNER_INFO * 4 + LOCATOR_CASE_OFFSET[i][e]);
      end
    end
    // a multiframe of stale outer parity: every outer codeword whose parity lies in it is uncorrectable or
    // corrected in its parity alone, and every parity lane leaves as the re-encoder writes it
    stale_field_from = row + 16;
    stale_field_to = row + 32;

    expect_lock();
    wait_row(row + 36);
    drain();
    check_counters("uncorrectable");
    check_log("uncorrectable");

    // sustained inner overload, a Chien pass for every codeword of eleven rows
    overload_from = stream_row + 2;
    overload_to = overload_from + 11;
    wait_row(overload_to + 2);
    drain();
    check_overload("overload");
    check_counters("overload");
  endtask

  task automatic test_burst();
    int burst_from;
    int burst_to;
    int budget_rows;
    logic [31:0] values[COUNTERS];
    longint burst_codewords;

    clear_expectations();
    // four rows beyond the inner capacity, outer errors throughout
    burst_from = FIRST_ERROR_ROW + 8;
    burst_to = burst_from + 4;
    budget_rows = (LATENCY + ROW_WORDS - 1) / ROW_WORDS + 1;
    load_from = FIRST_ERROR_ROW;
    load_to = burst_to + budget_rows + 8;
    load_numerator = CHIEN_POSITIONS;
    load_beyond_every = 2;
    for (int r = burst_from; r < burst_to; r++)
      for (int k = 0; k < INNER_CODEWORDS; k++) begin
        scheduled_row.push_back(r);
        scheduled_bit.push_back(INNER_INFO * k + 1940);
        if (k % 4 == 1)
          for (int i = 0; i < 12; i++) begin
            scheduled_row.push_back(r);
            scheduled_bit.push_back(INNER_INFO * k + 150 * i + $urandom_range(149, 0));
          end
        else
          for (int i = 0; i < k % 4 + 2; i++) begin
            scheduled_row.push_back(r);
            scheduled_bit.push_back(INNER_INFO * k + 17 * i + $urandom_range(16, 0));
          end
      end
    burst_codewords = INNER_CODEWORDS * (burst_to + budget_rows - burst_from);
    // An outer codeword takes its symbols from four blocks of 960 lanes, up to 1.25 rows (codes, section Outer
    // code), so one that the burst leaves uncorrectable can start up to two rows ahead of the burst, and its
    // symbols there keep the load's errors that the inner code does not correct.
    tolerate_from = row_word(burst_from - 2);
    tolerate_to = row_word(burst_to + budget_rows);
    bring_up(1'b1, 30);
    expect_lock();

    wait_row(load_to + 1);
    drain();
    read_counters(values);
    $display("BENCH burst: inner overload %0d, outer overload %0d, tolerated words %0d", values[INNER_OVERLOAD],
             values[OUTER_OVERLOAD], tolerated_words);
    // The uncorrectable codewords of the burst alone need full passes, more than the bank has cycles for
    // from the burst to two rows after it at small P.
    if (longint'(burst_to - burst_from) * 4 * ((2040 + CHIEN_POSITIONS - 1) / CHIEN_POSITIONS) >
        longint'(burst_to - burst_from + 2) * ROW_WORDS && values[INNER_OVERLOAD] == 0)
      fail($sformatf("no inner overload counted for a burst far beyond P = %0d", CHIEN_POSITIONS));
    if (values[INNER_OVERLOAD] == 0 && values[OUTER_OVERLOAD] == 0) begin
      if (tolerated_words != 0)
        fail($sformatf("%0d words wrong in the burst with no overload counted", tolerated_words));
      for (int n = 0; n < COUNTERS; n++)
        if (values[n] !== 32'(expected_counter[n]))
          fail($sformatf("burst: counter %0d is %0d, expected %0d", n, values[n], expected_counter[n]));
    end else begin
      if (values[INNER_OVERLOAD] > burst_codewords)
        fail($sformatf("inner overload %0d exceeds the %0d codewords of the burst and its budget",
                       values[INNER_OVERLOAD], burst_codewords));
      if (values[INNER_UNCORRECTABLE] + values[INNER_OVERLOAD] < expected_counter[INNER_UNCORRECTABLE])
        fail("inner uncorrectable and overload counts below the uncorrectable codewords sent");
      if (values[INNER_ONES] > expected_counter[INNER_ONES] || values[INNER_ZEROS] > expected_counter[INNER_ZEROS])
        fail("inner corrected more bits than were sent");
      if (values[OUTER_OVERLOAD] > 4 * (burst_to - burst_from + budget_rows))
        fail($sformatf("outer overload %0d beyond the outer codewords near the burst", values[OUTER_OVERLOAD]));
    end
  endtask

  task automatic flip_mfas(input int frame);
    scheduled_row.push_back(FRAME_ROWS * frame);
    scheduled_bit.push_back(55);
  endtask

  task automatic test_lock();
    clear_expectations();
    // one, two and three wrong MFAS in a row; only three lose the multiframe
    flip_mfas(6);
    flip_mfas(8);
    flip_mfas(9);
    flip_mfas(13);
    flip_mfas(14);
    flip_mfas(15);
    // one displaced sof
    moved_sof_row.push_back(44);
    moved_sof_word.push_back(-1);
    moved_sof_row.push_back(45);
    moved_sof_word.push_back(50);
    // errors while unlocked and right after the relock
    for (int i = 0; i < 5; i++) begin
      scheduled_row.push_back(70);
      scheduled_bit.push_back(INNER_INFO * 3 + 97 * i);
      scheduled_row.push_back(80);
      scheduled_bit.push_back(INNER_INFO * 15 + 300 * i);
    end
    load_from = 84;
    load_to = 96;
    load_numerator = CHIEN_POSITIONS / 2;
    bring_up(1'b1, 30);
    expect_lock();

    wait_row(62);
    check_status(2'b01, "after three MFAS errors");
    wait_row(81);
    check_status(2'b11, "after relock");
    if (!row_locked[80 % 64] || row_locked[79 % 64])
      fail("bench model does not relock at row 80");
    expected_counter[MF_LOSSES] = model_mf_losses;
    expected_counter[FRAME_LOSSES] = model_slips;
    wait_row(load_to + 2);
    drain();
    check_counters("lock");
  endtask

  task automatic test_slip();
    logic [31:0] values[COUNTERS];
    clear_expectations();
    // the line loses 37 words in row 26, the flywheel realigns one frame later and relocks at row 48
    slip_row = 26;
    slip_word = 40;
    slip_length = 37;
    tolerate_from = row_word(slip_row) + slip_word + 1;
    tolerate_to = row_word(48);
    load_from = 52;
    load_to = 64;
    load_numerator = CHIEN_POSITIONS;
    load_beyond_every = 4;
    bring_up(1'b1, 30);
    expect_lock();

    wait_row(42);
    check_status(2'b01, "after the realign");
    wait_row(50);
    check_status(2'b11, "after the relock");
    if (!row_locked[48 % 64] || row_locked[47 % 64] || misaligned_rows == 0)
      fail("bench model does not see the slip and the relock at row 48");
    u_ring.write(REG_CONTROL, 16'h0006);
    if (stream_row >= load_from)
      fail("counters cleared after the first errors of the relocked line");
    read_snapshot(values);
    if (values[FRAME_LOSSES] !== 2 || values[MF_LOSSES] !== 1)
      fail($sformatf("slip: %0d frame slips and %0d multiframe losses, expected 2 and 1", values[FRAME_LOSSES],
                     values[MF_LOSSES]));

    wait_row(load_to + 2);
    drain();
    check_counters("after the relock");
    $display("BENCH slip: %0d words differ between the slip and the relock", tolerated_words);
  endtask

  // One parity bit in error in each of count inner codewords from row first on, on the workload's pattern,
  // so that no more than ceil(n P / 320) of any n consecutive codewords need correction. Returns the last row.
  function automatic int add_parity_errors(input int first, input int count);
    longint order;
    int row;
    int added;
    order = 0;
    row = first;
    added = 0;
    while (added < count) begin
      if ((order + 1) * CHIEN_POSITIONS / load_denominator != order * CHIEN_POSITIONS / load_denominator) begin
        row = first + int'(order / INNER_CODEWORDS);
        scheduled_row.push_back(row);
        scheduled_bit.push_back(INNER_ZONE + 90 * int'(order % INNER_CODEWORDS) + 2 + row % INNER_PARITY);
        added++;
      end
      order++;
    end
    return row;
  endfunction

  task automatic test_log();
    logic [31:0] values[COUNTERS];
    logic [31:0] entry;
    logic [31:0] first_bank[$];
    logic [31:0] last_three[$];
    logic [15:0] high;
    logic [15:0] low;
    bit found;
    int first_last_row;
    int second_row;
    int second_last_row;

    // 272 corrected codewords fill the active bank and drop 16 entries, then 3 more go into the next bank
    clear_expectations();
    first_last_row = add_parity_errors(FIRST_ERROR_ROW, 272);
    second_row = first_last_row + 16;
    second_last_row = add_parity_errors(second_row, 3);
    bring_up(1'b1, 30);
    expect_lock();

    wait_row(first_last_row + 5);
    u_ring.write(REG_LOG_RELEASE, 16'h0001);
    expect_read(REG_LOG_READ_COUNT, 16'd256, "full bank released");
    expect_read(REG_LOG_ACTIVE_COUNT, 16'd0, "after release");
    u_ring.write(REG_LOG_INDEX, 16'd5);
    u_ring.read(REG_LOG_DATA_HI, high);
    u_ring.read(REG_LOG_DATA_LO, low);
    entry = {high, low};
    for (int i = 0; i < 256 && i < expected_inner_log.size(); i++)
      first_bank.push_back(expected_inner_log[i]);
    found = 1'b0;
    foreach (first_bank[j])
      if (first_bank[j] == entry)
        found = 1'b1;
    if (!found || entry[30:25] !== {2'd1, 4'd1})
      fail($sformatf("log entry 5 is 0x%08h, not a corrected codeword of the first bank", entry));
    if (stream_row >= second_row)
      fail("log release ran into the rows of the second bank");

    // a release between the two halves keeps the fetched lower half and moves on in the new bank
    wait_row(second_last_row + 4);
    expect_read(REG_LOG_ACTIVE_COUNT, 16'd3, "second bank");
    u_ring.write(REG_LOG_INDEX, 16'd5);
    u_ring.read(REG_LOG_DATA_HI, high);
    u_ring.write(REG_LOG_RELEASE, 16'h0001);
    u_ring.read(REG_LOG_DATA_LO, low);
    if ({high, low} !== entry)
      fail($sformatf("entry read across a release is 0x%04h%04h, expected 0x%08h", high, low, entry));
    expect_read(REG_LOG_INDEX, 16'd1, "index after a release between the halves");
    expect_read(REG_LOG_READ_COUNT, 16'd3, "second bank released");
    for (int i = expected_inner_log.size() - 3; i < expected_inner_log.size(); i++)
      last_three.push_back(expected_inner_log[i]);
    for (int i = 0; i < 3; i++) begin
      if (i == 2)
        u_ring.write(REG_LOG_INDEX, 16'd0);
      u_ring.read(REG_LOG_DATA_HI, high);
      u_ring.read(REG_LOG_DATA_LO, low);
      found = 1'b0;
      foreach (last_three[j])
        if (!found && last_three[j] == {high, low}) begin
          last_three.delete(j);
          found = 1'b1;
        end
      if (!found)
        fail($sformatf("unexpected entry 0x%04h%04h in the second bank", high, low));
    end

    // every one of the 275 codewords corrected, none as overload
    drain();
    expected_counter[LOG_DROPPED] = 16;
    read_counters(values);
    for (int n = 0; n < COUNTERS; n++)
      if (values[n] !== 32'(expected_counter[n]))
        fail($sformatf("log: counter %0d is %0d, expected %0d", n, values[n], expected_counter[n]));
    if (expected_counter[INNER_ONES] + expected_counter[INNER_ZEROS] != 275)
      fail($sformatf("bench expects %0d inner corrections for 275 codewords",
                     expected_counter[INNER_ONES] + expected_counter[INNER_ZEROS]));
  endtask

  task automatic expect_error(input logic [1:0] kind, input logic [9:0] address, input logic [15:0] code);
    logic [15:0] data;
    bit error;
    int round_trip;
    u_ring.access(kind, address, 16'h5a5a, data, error, round_trip);
    if (!error || data !== code)
      fail($sformatf("access 0x%03h kind %0d answered %s 0x%04h, expected error 0x%04h", address, kind,
                     error ? "error" : "ok", data, code));
  endtask

  task automatic expect_read(input logic [9:0] address, input logic [15:0] expected, input string where);
    logic [15:0] value;
    u_ring.read(address, value);
    if (value !== expected)
      fail($sformatf("%s: register 0x%03h reads 0x%04h, expected 0x%04h", where, address, value, expected));
  endtask

  task automatic test_registers();
    logic [15:0] value;
    logic [15:0] header;
    logic [15:0] data;
    logic [31:0] values[COUNTERS];
    longint sent_cycle;
    longint header_cycle;
    bit timed_out;
    logic [9:0] read_write[4];
    int round_trip;
    bit error;
    int error_row;

    // errors after the reset values are read
    clear_expectations();
    error_row = FIRST_ERROR_ROW + 4 * MF_ROWS;
    scheduled_row.push_back(error_row);
    scheduled_bit.push_back(17);
    for (int i = 0; i < 8; i++) begin
      scheduled_row.push_back(error_row + 1);
      scheduled_bit.push_back(INNER_INFO * 6 + 211 * i + 5);
    end
    for (int i = 0; i < 9; i++) begin
      scheduled_row.push_back(error_row + 2);
      scheduled_bit.push_back(10 * (195 * 2 + 20 * i + 3) + 4);
    end
    bring_up(1'b1, 30);

    // reset values
    expect_read(REG_RING_STATUS, 16'h0001, "ring status right after ring reset");
    expect_read(REG_STATUS, 16'h0000, "status before the first frame");
    u_ring.access(2'b00, REG_CONTROL, 16'h0000, value, error, round_trip);
    if (round_trip != 9 || error)
      fail($sformatf("core read on an idle ring took %0d ring cycles", round_trip));
    expect_read(REG_ID, 16'hEFEC, "reset");
    expect_read(REG_VERSION, 16'h0001, "reset");
    expect_read(REG_SCRATCH, 16'h0000, "reset");
    u_ring.write(REG_SCRATCH, 16'hA5C3);
    expect_read(REG_SCRATCH, 16'hA5C3, "scratch");
    u_ring.write(REG_SCRATCH, 16'h3C5A);
    expect_read(REG_SCRATCH, 16'h3C5A, "scratch");
    expect_read(REG_CONTROL, 16'h0000, "reset");
    expect_read(REG_INJ_THRESHOLD_HI, 16'h0000, "reset");
    expect_read(REG_INJ_THRESHOLD_LO, 16'h0000, "reset");
    expect_read(REG_INJ_SEED_HI, 16'h0000, "reset");
    expect_read(REG_INJ_SEED_LO, 16'h0000, "reset");
    for (int n = 0; n < 2 * COUNTERS; n++)
      expect_read(REG_COUNTER + 10'(n), 16'h0000, "reset");
    expect_read(REG_LOG_READ_COUNT, 16'h0000, "reset");
    expect_read(REG_LOG_ACTIVE_COUNT, 16'h0000, "reset");
    expect_read(REG_LOG_INDEX, 16'h0000, "reset");
    expect_read(REG_LOG_DATA_HI, 16'h0000, "reset");
    expect_read(REG_LOG_DATA_LO, 16'h0000, "reset");
    expect_read(REG_RING_STATUS, 16'h0000, "ring status after recovery");

    // read and write
    read_write = '{REG_INJ_THRESHOLD_HI, REG_INJ_THRESHOLD_LO, REG_INJ_SEED_HI, REG_INJ_SEED_LO};
    foreach (read_write[i]) begin
      u_ring.write(read_write[i], 16'h1234 * 16'(i + 1) ^ 16'h8001);
      expect_read(read_write[i], 16'h1234 * 16'(i + 1) ^ 16'h8001, "write");
      u_ring.write(read_write[i], 16'h0000);
      expect_read(read_write[i], 16'h0000, "write");
    end
    u_ring.write(REG_CONTROL, 16'h0001);
    expect_read(REG_CONTROL, 16'h0001, "control");
    u_ring.write(REG_CONTROL, 16'h0000);
    expect_read(REG_CONTROL, 16'h0000, "control");
    u_ring.write(REG_LOG_INDEX, 16'h0055);
    expect_read(REG_LOG_INDEX, 16'h0055, "log index");
    u_ring.write(REG_LOG_INDEX, 16'h0000);

    // refused accesses
    expect_error(2'b00, 10'h010, 16'h0001);
    expect_error(2'b00, 10'h1FF, 16'h0001);
    expect_error(2'b00, 10'h3FF, 16'h0001);
    expect_error(2'b01, REG_ID, 16'h0001);
    expect_error(2'b01, REG_STATUS, 16'h0001);
    expect_error(2'b01, REG_COUNTER + 10'd3, 16'h0001);
    expect_error(2'b00, REG_LOG_RELEASE, 16'h0001);
    expect_read(REG_ID, 16'hEFEC, "after refused write");

    // forwarding
    u_ring.received_data.delete();
    u_ring.received_cycle.delete();
    u_ring.send({4'd2, 2'b01, 10'h100}, 16'hBEEF, sent_cycle);
    u_ring.receive(header, data, header_cycle, timed_out);
    if (timed_out || header !== {4'd2, 2'b01, 10'h100} || data !== 16'hBEEF || header_cycle != sent_cycle + 3)
      fail($sformatf("packet for node 2 came back as 0x%04h 0x%04h after %0d cycles", header, data,
                     header_cycle - sent_cycle));
    u_ring.send({4'd1, 2'b10, 10'h002}, 16'h7777, sent_cycle);
    u_ring.receive(header, data, header_cycle, timed_out);
    if (timed_out || header !== {4'd1, 2'b10, 10'h002} || data !== 16'h7777 || header_cycle != sent_cycle + 3)
      fail("a response for node 1 was not forwarded unchanged");

    // busy answer
    u_ring.received_data.delete();
    u_ring.received_cycle.delete();
    u_ring.send({4'd1, 2'b00, REG_STATUS}, 16'h0000, sent_cycle);
    u_ring.send({4'd1, 2'b00, REG_ID}, 16'h0000, header_cycle);
    u_ring.receive(header, data, header_cycle, timed_out);
    if (timed_out || header !== {4'd1, 2'b11, REG_ID} || data !== 16'h0002)
      fail($sformatf("request behind a core access answered 0x%04h 0x%04h", header, data));
    u_ring.receive(header, data, header_cycle, timed_out);
    if (timed_out || header[11:10] !== 2'b10 || header[9:0] !== REG_STATUS)
      fail($sformatf("core read behind the busy answer came back as 0x%04h 0x%04h", header, data));

    // snapshot
    if (stream_row >= error_row - 2)
      fail("register checks ran into the rows with errors");
    wait_row(error_row + 8);
    drain();
    u_ring.read32(REG_COUNTER, values[0]);
    if (values[0] !== 0)
      fail("counter copy changed without a snapshot");
    check_counters("registers");
    check_log("registers");
    u_ring.write(REG_LOG_RELEASE, 16'h0000);
    expect_read(REG_LOG_READ_COUNT, 16'(released_entries), "release of an empty bank");

    // snapshot with clear
    u_ring.write(REG_CONTROL, 16'h0006);
    expect_read(REG_CONTROL, 16'h0000, "control after snapshot and clear");
    u_ring.read32(REG_COUNTER + 10'(2 * INNER_ONES), values[0]);
    if (values[0] !== 32'(expected_counter[INNER_ONES]))
      fail("snapshot with clear lost the values");
    u_ring.write(REG_CONTROL, 16'h0004);
    clear_expectations();
    check_counters("after clear");
  endtask

  // injector state, 48 steps a word
  function automatic logic [47:0] injector_step(input logic [47:0] state);
    logic [47:0] next;
    next = state;
    for (int i = 0; i < 48; i++) begin
      if (next[47])
        next = (next << 1) ^ 48'h0000_1800_0003;
      else
        next = next << 1;
    end
    return next;
  endfunction

  task automatic test_injector();
    logic [31:0] seed;
    logic [31:0] threshold;
    logic [47:0] state[4];
    int decisions[$];
    int packed_slots;
    int offset;
    int matched;
    int first_hit;
    int hits = 0;
    int index;
    int model_slots;
    longint words;

    clear_expectations();
    seed = 32'h1357_9BDF;
    threshold = 32'h4000_0000;
    bring_up(1'b1, 30);
    expect_lock();
    u_ring.write(REG_INJ_SEED_HI, seed[31:16]);
    u_ring.write(REG_INJ_SEED_LO, seed[15:0]);
    u_ring.write(REG_INJ_THRESHOLD_HI, threshold[31:16]);
    u_ring.write(REG_INJ_THRESHOLD_LO, threshold[15:0]);
    wait_words(LATENCY);
    inject_from = word_count - LATENCY;
    inject_to = 64'h7fff_ffff_ffff_ffff;
    u_ring.write(REG_CONTROL, 16'h0001);
    wait_words(600);
    u_ring.write(REG_CONTROL, 16'h0000);
    wait_words(LATENCY + 200);
    inject_to = word_count - LATENCY;
    drain();

    // model decisions
    foreach (state[s])
      state[s] = {seed ^ (32'(s) * 32'h9E37_79B9), 16'(s + 1)};
    words = inject_to - inject_from;
    for (longint k = 0; k < words; k++) begin
      packed_slots = 0;
      foreach (state[s]) begin
        state[s] = injector_step(state[s]);
        if (state[s][47:16] < threshold)
          packed_slots |= (((32'(state[s][15:0]) * 80) >> 16) + 1) << (8 * s);
      end
      decisions.push_back(packed_slots);
    end

    // alignment on the first flipped word
    if (flip_word.size() < 100)
      fail($sformatf("injector flipped only %0d words", flip_word.size()));
    else begin
      first_hit = 0;
      while (first_hit < decisions.size() - 1 && decisions[first_hit] == 0)
        first_hit++;
      offset = int'(flip_word[0] - inject_from) - first_hit;
      matched = 0;
      foreach (flip_word[i]) begin
        index = int'(flip_word[i] - inject_from) - offset;
        if (index >= decisions.size())
          break;
        model_slots = decisions[index];
        if (model_slots == flip_slots[i])
          matched++;
      end
      // no hit may be missing
      index = int'(flip_word[$] - inject_from) - offset;
      for (int k = first_hit; k <= index && k < decisions.size(); k++)
        if (decisions[k] != 0)
          hits++;
      if (hits != flip_word.size())
        fail($sformatf("model has %0d hits over the injected span, the output %0d", hits, flip_word.size()));
      $display("BENCH injector flipped %0d words, %0d match the model", flip_word.size(), matched);
      if (matched != flip_word.size())
        fail($sformatf("%0d injected words differ from the model", flip_word.size() - matched));
      if (flip_word[$] - flip_word[0] > 700)
        fail("injector kept flipping after it was disabled");
    end
    check_counters("injector");
  endtask

  // resets at their minimum lengths
  task automatic pulse_reset(input bit core, input bit ring);
    if (core)
      rst_n = 1'b0;
    if (ring)
      ring_rst_n = 1'b0;
    if (core) begin
      #(MIN_RESET_NS);
      rst_n = 1'b1;
    end
    if (ring) begin
      #(core ? MIN_RING_RESET_NS - MIN_RESET_NS : MIN_RING_RESET_NS);
      ring_rst_n = 1'b1;
    end
  endtask

  // core read after a reset
  task automatic read_after_reset(input string where);
    logic [15:0] data;
    bit error;
    int round_trip;
    u_ring.access(2'b00, REG_CONTROL, 16'h0000, data, error, round_trip);
    if (round_trip < 0 || round_trip > 132 || error || data !== 16'h0000)
      fail($sformatf("%s: core read answered %s 0x%04h after %0d ring cycles", where, error ? "error" : "ok", data,
                     round_trip));
  endtask

  task automatic test_resets();
    longint release_word;
    logic [15:0] data;
    logic [15:0] header;
    bit error;
    int round_trip;
    longint sent_cycle;
    longint header_cycle;
    bit timed_out;
    bit ring_reset;

    clear_expectations();
    scan_clock_on = 1'b1;
    load_from = FIRST_ERROR_ROW;
    load_to = FIRST_ERROR_ROW + 12;
    load_numerator = CHIEN_POSITIONS / 4;
    bring_up(1'b1, 30);
    expect_lock();

    // A ring reset in mid-traffic leaves the line and the core registers alone. A header before the ninth
    // ring edge after the release is ignored, one at the ninth is served.
    wait_row(FIRST_ERROR_ROW + 2);
    u_ring.write(REG_SCRATCH, 16'h1111);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    #(MIN_RING_RESET_NS);
    if (ring_out_valid !== 1'b0)
      fail("ring_out_valid high during the ring reset");
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    u_ring.idle(2);
    u_ring.received_data.delete();
    u_ring.received_cycle.delete();
    u_ring.send({4'd1, 2'b00, REG_ID}, 16'h0000, sent_cycle);
    u_ring.idle(2);
    u_ring.access(2'b00, REG_ID, 16'h0000, data, error, round_trip);
    if (round_trip != 3 || error || data !== 16'hEFEC)
      fail($sformatf("read at the ninth ring edge after the ring reset answered 0x%04h after %0d cycles", data,
                     round_trip));
    if (u_ring.received_data.size() != 0)
      fail("flits left the ring for a request sent during the ring reset release");
    expect_read(REG_SCRATCH, 16'h0000, "scratch after ring reset");
    expect_read(REG_STATUS, 16'h0003, "core read after ring reset");

    // core reset in mid-traffic
    wait_row(load_to + 1);
    release_word = row_word(load_to + 2) + 40;
    reset_assert_word.push_back(release_word - words_for_ns(MIN_RESET_NS));
    reset_release_word.push_back(release_word);
    wait (word_count == release_word + 1);
    clear_expectations();
    read_after_reset("first ring cycle after the core reset");
    wait_row(load_to + 2 + 2 * MF_ROWS);
    check_counters("two multiframes after the core reset");

    // long core reset: every core read times out, and RING_STATUS[15:8] counts the timeouts since the ring
    // reset; 32 of them carry into bit 13
    @(negedge line_clk);
    rst_n = 1'b0;
    for (int i = 0; i < 32; i++) begin
      u_ring.access(2'b00, REG_CONTROL, 16'h0000, data, error, round_trip);
      if (!error || data !== 16'h0003 || round_trip != 132)
        fail($sformatf("core read %0d during core reset answered %s 0x%04h after %0d", i, error ? "error" : "ok",
                       data, round_trip));
      if (i == 0)
        expect_read(REG_RING_STATUS, 16'h0101, "in recovery after a core timeout");
    end
    expect_read(REG_ID, 16'hEFEC, "during core reset");
    @(negedge line_clk);
    rst_n = 1'b1;
    read_after_reset("after a timeout");
    expect_read(REG_RING_STATUS, 16'h2000, "after 32 core timeouts");

    // minimum resets at random moments
    for (int i = 0; i < 6; i++) begin
      u_ring.idle($urandom_range(40, 1));
      #($urandom_range(3900, 0) / 100.0);
      ring_reset = (i % 3 != 0);
      pulse_reset(i % 3 != 1, ring_reset);
      if (ring_reset) begin
        @(negedge ring_clk);
        u_ring.idle(8);
      end
      read_after_reset($sformatf("after minimum reset %0d", i));
      expect_read(REG_ID, 16'hEFEC, "after minimum reset");
    end

    // a reset in every ring cycle of a core write
    for (int d = 0; d < 12; d++) begin
      for (int domain = 0; domain < 2; domain++) begin
        u_ring.received_data.delete();
        u_ring.received_cycle.delete();
        fork
          u_ring.send({4'd1, 2'b01, REG_INJ_SEED_LO}, 16'h6B00 + 16'(d), sent_cycle);
          begin
            @(negedge ring_clk);
            u_ring.idle(d);
            #(3.0);
            pulse_reset(domain == 0, domain == 1);
          end
        join
        u_ring.timeout_cycles = (domain == 1) ? 20 : 150;
        u_ring.receive(header, data, header_cycle, timed_out);
        u_ring.timeout_cycles = 150;
        if (domain == 0 && timed_out)
          fail($sformatf("write cut by a core reset at ring cycle %0d was not answered", d));
        if (!timed_out && !(header == {4'd1, 2'b10, REG_INJ_SEED_LO} && data == 16'h6B00 + 16'(d)) &&
            !(header == {4'd1, 2'b11, REG_INJ_SEED_LO} && data == 16'h0003))
          fail($sformatf("write cut by reset %0d at ring cycle %0d answered 0x%04h 0x%04h", domain, d, header, data));
        u_ring.idle(10);
        u_ring.read(REG_INJ_SEED_LO, data);
        if (data !== 16'h0000 && data !== 16'h6B00 + 16'(d))
          fail($sformatf("seed register holds 0x%04h after a reset in ring cycle %0d", data, d));
        if (data !== 16'h0000)
          u_ring.write(REG_INJ_SEED_LO, 16'h0000);
      end
    end
    scan_clock_on = 1'b0;
  endtask

  // one shape of load from two rows ahead of the line, checked after it
  task automatic shaped_load(input load_shape_t kind, input int rows, input string where);
    load_from = stream_row + 2;
    load_to = load_from + rows;
    add_load_shape(load_from, load_to, kind);
    wait_row(load_to + 1);
    drain();
    check_counters(where);
  endtask

  // load at the specified limit: P/320 of the inner codewords, 1 to 8 errors each and then exactly 8,
  // then clustered and one-parity loads
  task automatic test_capacity();
    int exact_from;
    clear_expectations();
    load_from = FIRST_ERROR_ROW;
    exact_from = load_from + 10;
    load_to = exact_from + 6;
    load_numerator = CHIEN_POSITIONS;
    bring_up(1'b1, 30);
    expect_lock();

    wait_row(exact_from);
    load_min = INNER_T;
    wait_row(load_to + 1);
    drain();
    check_counters("capacity");
    if (expected_counter[INNER_ONES] + expected_counter[INNER_ZEROS] == 0)
      fail("capacity: bench put no inner errors on the line");

    shaped_load(LOAD_CLUSTERED, MF_ROWS, "clustered load");
    shaped_load(LOAD_ONE_PARITY, 8, "one-parity load");
  endtask

  // a random nonzero error value on a lane
  function automatic void add_lane_error(input int row, input int lane);
    logic [9:0] pattern;
    pattern = 10'($urandom_range(1023, 1));
    for (int b = 0; b < 10; b++)
      if (pattern[9 - b]) begin
        scheduled_row.push_back(row);
        scheduled_bit.push_back(10 * lane + b);
      end
  endfunction

  // twelve errors in the parity of inner codeword k, so that only the outer code corrects its symbols
  function automatic void break_inner(input int row, input int k);
    for (int i = 0; i < 12; i++) begin
      scheduled_row.push_back(row);
      scheduled_bit.push_back(INNER_ZONE + 90 * k + 2 + 7 * i);
    end
  endfunction

  // count symbols of an outer codeword, spread over inner codeword k of a row, which is then made uncorrectable
  function automatic void add_codeword_symbols(input int row, input int k, input longint target, input int count);
    int lanes[$];
    int codeword;
    int position;
    for (int lane = INNER_INFO / 10 * k; lane < INNER_INFO / 10 * (k + 1) && lane < DATA_LANES - 1; lane++)
      if (line_code.outer_codeword_of(row, lane, codeword, position) && codeword == target)
        lanes.push_back(lane);
    if (lanes.size() < count)
      $fatal(1, "row %0d codeword %0d holds %0d symbols of outer codeword %0d", row, k, lanes.size(), target);
    for (int i = 0; i < count; i++)
      add_lane_error(row, lanes[i * lanes.size() / count]);
    break_inner(row, k);
  endfunction

  // In multiframe 2, outer codeword 20 gets eight wrong data symbols in two uncorrectable inner codewords,
  // one a row to stay within the load of P = 40, and parity symbols 12 to 15 of outer codeword 12 and a data
  // symbol of codeword 18 lie in inner codeword 15 of row 5, made uncorrectable. The line is error-free for
  // nine multiframes after it.
  localparam int OUTER_MULTIFRAME = 2;
  localparam int OUTER_CODEWORD = 20;

  task automatic test_outer();
    longint codeword;
    int row;
    clear_expectations();
    codeword = longint'(OUTER_CODEWORDS) * OUTER_MULTIFRAME + OUTER_CODEWORD;
    add_codeword_symbols(MF_ROWS * OUTER_MULTIFRAME + 6, 6, codeword, 5);
    add_codeword_symbols(MF_ROWS * OUTER_MULTIFRAME + 7, 5, codeword, 3);
    row = MF_ROWS * OUTER_MULTIFRAME + line_code.parity_row[12][12];
    for (int i = 12; i < OUTER_PARITY; i++)
      add_lane_error(row, line_code.parity_lane[12][i]);
    add_codeword_symbols(row, INNER_CODEWORDS - 1, longint'(OUTER_CODEWORDS) * OUTER_MULTIFRAME + 18, 1);
    bring_up(1'b1, 30);
    expect_lock();

    wait_row(MF_ROWS * (OUTER_MULTIFRAME + 1) + 4);
    drain();
    check_counters("outer codewords corrected");
    check_log("outer codewords corrected");

    wait_row(MF_ROWS * (OUTER_MULTIFRAME + 9) + 4);
    drain();
    check_counters("eight multiframes later");
    expect_read(REG_LOG_ACTIVE_COUNT, 16'd0, "eight multiframes later");
  endtask

  // After the run's own checks, a core reset falls every 10 ns across a ring read of INJ_THRESHOLD_HI. The response must carry the value
  // written or error 0x0003. A read that the core serves after the reset returns the reset value, but its
  // response cannot leave earlier than two ring cycles after rst_n rose.
  task automatic test_reset_read(input bit otu3);
    logic [15:0] header;
    logic [15:0] data;
    longint sent_cycle;
    longint header_cycle;
    longint release_cycle;
    bit timed_out;
    int span;
    int written;
    int refused;
    int reset_value;

    wait_words(64);
    span = otu3 ? 560 : 680;
    written = 0;
    refused = 0;
    reset_value = 0;
    for (int offset = 0; offset <= span; offset += 10) begin
      u_ring.write(REG_INJ_THRESHOLD_HI, 16'hABCD);
      u_ring.received_data.delete();
      u_ring.received_cycle.delete();
      fork
        u_ring.send({4'd1, 2'b00, REG_INJ_THRESHOLD_HI}, 16'h0000, sent_cycle);
        begin
          @(negedge ring_clk);
          #(offset);
          pulse_reset(1'b1, 1'b0);
          release_cycle = u_ring.cycle;
        end
      join
      u_ring.receive(header, data, header_cycle, timed_out);
      if (timed_out) begin
        fail($sformatf("core reset %0d ns into a read: no response", offset));
      end else if (header == {4'd1, 2'b10, REG_INJ_THRESHOLD_HI} && data == 16'hABCD) begin
        written++;
      end else if (header == {4'd1, 2'b11, REG_INJ_THRESHOLD_HI} && data == 16'h0003) begin
        refused++;
      end else if (header == {4'd1, 2'b10, REG_INJ_THRESHOLD_HI} && data == 16'h0000 &&
                   header_cycle >= release_cycle + 2) begin
        reset_value++;
      end else begin
        fail($sformatf("core reset %0d ns into a read: answered 0x%04h 0x%04h at ring cycle %0d, rst_n rose at %0d",
                       offset, header, data, header_cycle - sent_cycle, release_cycle - sent_cycle));
      end
      u_ring.idle(4);
    end
    $display("BENCH reset during a read: %0d answered 0xABCD, %0d error 0x0003, %0d the reset value after the reset",
             written, refused, reset_value);
  endtask

  // model vectors
  localparam int VECTOR_WORDS = 5 * MF_WORDS;
  localparam int VECTOR_LOG = 256;
  localparam int VECTOR_DEFINED = VECTOR_WORDS - 510;
  localparam int VECTOR_SNAPSHOT_WORD = 7400;
  logic [320:0] vector_rx[VECTOR_WORDS];
  logic [320:0] vector_tx[VECTOR_WORDS];
  logic [31:0] vector_counters[COUNTERS];
  logic [31:0] vector_log[VECTOR_LOG];

  task automatic test_vectors();
    int errors;
    logic [31:0] values[COUNTERS];
    foreach (vector_rx[i]) begin
      vector_rx[i] = '1;
      vector_tx[i] = '1;
    end
    foreach (vector_log[i])
      vector_log[i] = '1;
    foreach (vector_counters[i])
      vector_counters[i] = '1;
    $readmemh("tests/cases/vectors_rx.hex", vector_rx);
    $readmemh("tests/cases/vectors_tx.hex", vector_tx);
    $readmemh("tests/cases/vectors_counters.hex", vector_counters);
    $readmemh("tests/cases/vectors_log.hex", vector_log);
    if (&vector_rx[VECTOR_WORDS - 1] || &vector_tx[VECTOR_DEFINED - 1] || &vector_counters[COUNTERS - 1] ||
        &vector_log[0]) begin
      fail("model vectors are missing or short");
      return;
    end

    // word 0 follows the core reset release
    mode_otu3 = 1'b1;
    assert_resets();
    #(200);
    release_ring();
    @(negedge line_clk);
    rst_n = 1'b1;
    repeat (CHECK_GUARD) @(negedge line_clk);

    errors = 0;
    for (int n = 0; n < VECTOR_WORDS + LATENCY + 1; n++) begin
      if (n >= LATENCY + 1 && n < VECTOR_DEFINED + LATENCY + 1 && {tx_sof, tx_data} !== vector_tx[n - LATENCY - 1]) begin
        errors++;
        if (errors <= 8)
          fail($sformatf("vector word %0d: tx differs from the model", n - LATENCY - 1));
      end
      {rx_sof, rx_data} = (n < VECTOR_WORDS) ? vector_rx[n] : '0;
      // Counters and log are taken while the model's events are all in and before the words after the
      // file reach the decoders.
      if (n == VECTOR_SNAPSHOT_WORD)
        fork
          begin
            u_ring.write(REG_CONTROL, 16'h0004);
            u_ring.write(REG_LOG_RELEASE, 16'h0001);
          end
        join_none
      @(negedge line_clk);
    end
    mismatched_words = errors;

    for (int n = 0; n < COUNTERS; n++) begin
      u_ring.read32(REG_COUNTER + 10'(2 * n), values[n]);
      if (values[n] !== vector_counters[n])
        fail($sformatf("vectors: counter %0d is %0d, model %0d", n, values[n], vector_counters[n]));
    end

    // the log file ends where the all-ones fill starts
    clear_expectations();
    foreach (vector_log[i])
      if (!(&vector_log[i])) begin
        if (vector_log[i][31])
          expected_outer_log.push_back(vector_log[i]);
        else
          expected_inner_log.push_back(vector_log[i]);
      end
    check_log("vectors", 1'b1);
  endtask

  initial begin : main
    bit known;
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    $display("BENCH test %s, rx3_clk %0.4f ns, CHIEN_POSITIONS %0d", test, rx3_period, CHIEN_POSITIONS);
    known = 1'b1;
    case (test)
      "workload": test_workload(1'b1, 2, MF_ROWS);
      "otu2": begin
        test_workload(1'b0, 1, 0);
        test_reset_read(1'b0);
      end
      "uncorrectable": test_uncorrectable();
      "burst": test_burst();
      "lock": test_lock();
      "slip": test_slip();
      "log": test_log();
      "registers": begin
        test_registers();
        test_reset_read(1'b1);
      end
      "injector": test_injector();
      "resets": test_resets();
      "vectors": test_vectors();
      "capacity": test_capacity();
      "outer": test_outer();
      default: known = 1'b0;
    endcase
    if (!known)
      fail($sformatf("unknown test %s", test));
    $display("BENCH %0d words sent", word_count);
    if (failures == 0 && mismatched_words == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d failures, %0d mismatched words", failures, mismatched_words);
    end
    $finish;
  end

  // watchdog
  initial begin
    #(400us);
    $display("BENCH FAIL watchdog at %0t", $time);
    $fatal(1, "watchdog");
  end

endmodule
