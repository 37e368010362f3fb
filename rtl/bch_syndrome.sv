module bch_syndrome
  import gf11_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic [9:0]        now,

  input  logic [319:0]      in_word,
  input  logic              in_mf_locked,
  input  logic [3:0]        in_row,
  input  logic [6:0]        in_word_index,
  input  logic [15:0]       in_mf_count,

  output logic              set_valid,
  input  logic              set_ready,
  output gf11_t [7:0]       set_syndromes,
  output logic [3:0]        set_codeword,
  output logic [3:0]        set_row,
  output logic [15:0]       set_mf,
  output logic [9:0]        set_deadline,

  output logic              drop_valid,
  input  logic              drop_ready,
  output logic [3:0]        drop_codeword,
  output logic [3:0]        drop_row,
  output logic [15:0]       drop_mf
);

  typedef gf11_t [7:0] syndrome_set_t;

  // syndrome weights

  typedef syndrome_set_t [319:0] weight_table_t;
  typedef syndrome_set_t [15:0] constant_table_t;
  typedef int word_table_t [ROW_WORDS];

  function automatic syndrome_set_t weight(input int exponent);
    syndrome_set_t result;
    for (int q = 0; q < 8; q++) begin
      result[q] = gf_power((2 * q + 1) * exponent);
    end
    return result;
  endfunction

  // weights of consecutive exponents from the first, one multiplication by alpha^i each
  function automatic weight_table_t make_weights(input int count);
    weight_table_t table_out;
    syndrome_set_t current;
    current = {8{11'd1}};
    for (int exponent = 0; exponent < 320; exponent++) begin
      table_out[exponent] = exponent < count ? current : '0;
      for (int q = 0; q < 8; q++) begin
        for (int step = 0; step < 2 * q + 1; step++) begin
          current[q] = gf_times_alpha(current[q]);
        end
      end
    end
    return table_out;
  endfunction

  function automatic int finish_split(input int word);
    int first_lane;
    int codeword;
    int end_lane;
    first_lane = LANES_PER_WORD * word;
    codeword = first_lane / INFO_LANES_PER_CODEWORD;
    if (codeword >= CODEWORDS_PER_ROW) begin
      return LANES_PER_WORD;
    end
    end_lane = INFO_LANES_PER_CODEWORD * (codeword + 1);
    if (end_lane < first_lane + LANES_PER_WORD) begin
      return end_lane - first_lane;
    end
    return LANES_PER_WORD;
  endfunction

  function automatic word_table_t make_splits();
    word_table_t table_out;
    for (int word = 0; word < ROW_WORDS; word++) begin
      table_out[word] = finish_split(word);
    end
    return table_out;
  endfunction

  function automatic int running_codeword(input int word);
    return (LANES_PER_WORD * word) / INFO_LANES_PER_CODEWORD;
  endfunction

  // S(k) = alpha^(i * exponent) times the horner sum at the codeword's last information word
  function automatic int info_exponent(input int codeword);
    int last_word;
    last_word = (INFO_LANES_PER_CODEWORD * (codeword + 1) - 1) / LANES_PER_WORD;
    return CODEWORD_BITS - 320 + INFO_BITS_PER_CODEWORD * codeword - 320 * last_word;
  endfunction

  localparam weight_table_t BIT_WEIGHTS = make_weights(320);
  localparam weight_table_t ZONE_WEIGHTS = make_weights(PARITY_ZONE_BITS);
  localparam word_table_t SPLITS = make_splits();
  localparam syndrome_set_t WORD_STEP = weight(320);

  constant_table_t info_constants;

  for (genvar codeword = 0; codeword < CODEWORDS_PER_ROW; codeword++) begin : info_scale
    localparam syndrome_set_t CONSTANT = weight(info_exponent(codeword));
    assign info_constants[codeword] = CONSTANT;
  end

  // lane and word sums

  syndrome_set_t lane_sum [32];
  logic [31:0]   prefix_lanes;
  syndrome_set_t word_sum;
  syndrome_set_t prefix_sum;
  int            split;

  always_comb begin
    for (int lane = 0; lane < 32; lane++) begin
      lane_sum[lane] = '0;
      for (int v = 310 - 10 * lane; v < 320 - 10 * lane; v++) begin
        for (int q = 0; q < 8; q++) begin
          lane_sum[lane][q] = lane_sum[lane][q] ^ (BIT_WEIGHTS[v][q] & {11{in_word[v]}});
        end
      end
    end
  end

  always_comb begin
    split = LANES_PER_WORD;
    for (int word = 0; word < ROW_WORDS; word++) begin
      if (in_word_index == 7'(word)) begin
        split = SPLITS[word];
      end
    end
    for (int lane = 0; lane < 32; lane++) begin
      prefix_lanes[lane] = lane < split;
    end
  end

  always_comb begin
    word_sum = '0;
    prefix_sum = '0;
    for (int lane = 0; lane < 32; lane++) begin
      word_sum = word_sum ^ lane_sum[lane];
      prefix_sum = prefix_sum ^ (lane_sum[lane] & {88{prefix_lanes[lane]}});
    end
  end

  // stage 1 registers

  syndrome_set_t prefix_q;
  syndrome_set_t suffix_q;
  logic [6:0]    word_q;
  logic          locked_q;
  logic [3:0]    row_q;
  logic [15:0]   mf_q;

  always_ff @(posedge clk) begin
    prefix_q <= prefix_sum;
    suffix_q <= word_sum ^ prefix_sum;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_q <= '0;
      locked_q <= 1'b0;
      row_q <= '0;
      mf_q <= '0;
    end else begin
      word_q <= in_word_index;
      locked_q <= in_mf_locked;
      row_q <= in_row;
      mf_q <= in_mf_count;
    end
  end

  // word decode at stage 1

  logic        word_finishes;
  logic [3:0]  word_codeword;
  logic        word_starts;
  logic [3:0]  word_start_codeword;

  always_comb begin
    word_finishes = 1'b0;
    word_codeword = '0;
    word_starts = 1'b0;
    word_start_codeword = '0;
    for (int word = 0; word < ROW_WORDS; word++) begin
      if (word_q == 7'(word)) begin
        word_finishes = SPLITS[word] < LANES_PER_WORD;
        word_codeword = 4'(running_codeword(word));
        if (word == 0) begin
          word_starts = 1'b1;
          word_start_codeword = '0;
        end else if (SPLITS[word] < LANES_PER_WORD && running_codeword(word) < CODEWORDS_PER_ROW - 1) begin
          word_starts = 1'b1;
          word_start_codeword = 4'(running_codeword(word) + 1);
        end
      end
    end
  end

  // horner accumulation over the information words

  syndrome_set_t accumulator;
  syndrome_set_t carried;
  syndrome_set_t finished_q;
  logic          finished_valid_q;
  logic [3:0]    finished_codeword_q;
  logic          finished_bank_q;
  logic          bank_in;

  always_comb begin
    for (int q = 0; q < 8; q++) begin
      carried[q] = gf_scale(accumulator[q], WORD_STEP[q]);
    end
    if (word_q == 7'd0) begin
      carried = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (word_finishes) begin
      accumulator <= suffix_q;
      finished_q <= carried ^ prefix_q;
    end else begin
      accumulator <= carried ^ prefix_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      finished_valid_q <= 1'b0;
      finished_codeword_q <= '0;
      finished_bank_q <= 1'b0;
    end else begin
      finished_valid_q <= word_finishes;
      finished_codeword_q <= word_codeword;
      finished_bank_q <= (word_q == 7'd0) ? ~bank_in : bank_in;
    end
  end

  // bank of the row at stage 1
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_in <= 1'b0;
    end else if (word_q == 7'd0) begin
      bank_in <= ~bank_in;
    end
  end

  logic bank_now;
  assign bank_now = (word_q == 7'd0) ? ~bank_in : bank_in;

  // information scaling

  gf11_t [7:0] info_constant;
  syndrome_set_t info_scaled;

  always_comb begin
    info_constant = info_constants[finished_codeword_q];
    for (int q = 0; q < 8; q++) begin
      info_scaled[q] = gf_multiply(finished_q[q], info_constant[q]);
    end
  end

  // parity zone capture

  logic [1439:0] parity_bits;

  always_ff @(posedge clk) begin
    if (in_word_index == 7'd97) begin
      for (int v = 0; v < 160; v++) begin
        parity_bits[159 - v] <= in_word[v];
      end
    end
    for (int word = 98; word < ROW_WORDS; word++) begin
      if (in_word_index == 7'(word)) begin
        for (int v = 0; v < 320; v++) begin
          parity_bits[320 * (word - 97) - 160 + 319 - v] <= in_word[v];
        end
      end
    end
  end

  // information banks, one per row parity

  syndrome_set_t bank [2][16];
  logic [15:0]   bank_valid [2];
  logic [3:0]    bank_row [2];
  logic [15:0]   bank_mf [2];
  logic [9:0]    bank_deadline [2];

  always_ff @(posedge clk) begin
    if (finished_valid_q) begin
      bank[finished_bank_q][finished_codeword_q] <= info_scaled;
    end
  end

  // dispatch

  localparam logic [63:0] DISPATCH_ORDER = 64'hEDCB_A987_6543_210F;

  logic          dispatch_bank;
  logic [4:0]    dispatch_step;
  logic [3:0]    dispatch_codeword;
  logic          dispatch_active;
  logic          dispatch_work;
  logic          dispatch_advance;
  logic          restart_pending;
  logic          restart_bank;
  logic [89:0]   zone;
  syndrome_set_t zone_sum;
  syndrome_set_t full_sum;

  assign dispatch_active = dispatch_step != 5'd16;
  assign dispatch_codeword = DISPATCH_ORDER[4 * dispatch_step[3:0] +: 4];

  // the parity zone is added as the codeword leaves, from the captured zone of its row
  always_comb begin
    zone = '0;
    for (int codeword = 0; codeword < CODEWORDS_PER_ROW; codeword++) begin
      if (dispatch_codeword == 4'(codeword)) begin
        zone = parity_bits[90 * codeword +: 90];
      end
    end
    zone_sum = '0;
    for (int position = 0; position < 90; position++) begin
      for (int q = 0; q < 8; q++) begin
        zone_sum[q] = zone_sum[q] ^ (ZONE_WEIGHTS[PARITY_ZONE_BITS - 1 - position][q] & {11{zone[position]}});
      end
    end
    full_sum = bank[dispatch_bank][dispatch_codeword] ^ zone_sum;
  end

  assign dispatch_work = bank_valid[dispatch_bank][dispatch_codeword] && full_sum != '0;

  // one register stage between the bank and the solvers

  logic          slot_full;
  logic          slot_late;
  logic          slot_taken;
  logic          slot_load;
  syndrome_set_t slot_sum;
  logic [3:0]    slot_codeword;
  logic [3:0]    slot_row;
  logic [15:0]   slot_mf;
  logic [9:0]    slot_deadline;

  assign slot_late = $signed(now - (slot_deadline - 10'(INNER_BUDGET - DISPATCH_BUDGET))) >= 0;
  assign slot_taken = (set_valid && set_ready) || (drop_valid && drop_ready);
  assign slot_load = dispatch_active && dispatch_work && (!slot_full || slot_taken);
  assign dispatch_advance = dispatch_active && (!dispatch_work || !slot_full || slot_taken);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_full <= 1'b0;
    end else if (slot_load) begin
      slot_full <= 1'b1;
    end else if (slot_taken) begin
      slot_full <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_load) begin
      slot_sum <= full_sum;
      slot_codeword <= dispatch_codeword;
      slot_row <= bank_row[dispatch_bank];
      slot_mf <= bank_mf[dispatch_bank];
      slot_deadline <= bank_deadline[dispatch_bank];
    end
  end

  assign set_valid = slot_full && !slot_late;
  assign set_syndromes = slot_sum;
  assign set_codeword = slot_codeword;
  assign set_row = slot_row;
  assign set_mf = slot_mf;
  assign set_deadline = slot_deadline;

  assign drop_valid = slot_full && slot_late;
  assign drop_codeword = slot_codeword;
  assign drop_row = slot_row;
  assign drop_mf = slot_mf;

  // bank flags

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_valid[0] <= '0;
      bank_valid[1] <= '0;
      bank_row[0] <= '0;
      bank_row[1] <= '0;
      bank_mf[0] <= '0;
      bank_mf[1] <= '0;
      bank_deadline[0] <= '0;
      bank_deadline[1] <= '0;
    end else begin
      if (word_starts) begin
        bank_valid[bank_now][word_start_codeword] <= locked_q;
      end
      if (!locked_q) begin
        bank_valid[0] <= '0;
        bank_valid[1] <= '0;
      end
      if (word_q == 7'd101) begin
        bank_row[bank_now] <= row_q;
        bank_mf[bank_now] <= mf_q;
        bank_deadline[bank_now] <= now + 10'(INNER_BUDGET);
      end
    end
  end

  // dispatch order 15, 0, 1, ..., 14, from the cycle the row's last word is in

  // A row that is still being dispatched when the next row ends is past its own dispatch
  // deadline, so its remaining codewords are dropped before the restart takes effect.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dispatch_step <= 5'd16;
      dispatch_bank <= 1'b0;
      restart_pending <= 1'b0;
      restart_bank <= 1'b0;
    end else begin
      if (word_q == 7'd101) begin
        restart_pending <= 1'b1;
        restart_bank <= bank_now;
      end
      if (restart_pending && !dispatch_active) begin
        restart_pending <= 1'b0;
        dispatch_step <= '0;
        dispatch_bank <= restart_bank;
      end else if (dispatch_advance) begin
        dispatch_step <= dispatch_step + 5'd1;
      end
    end
  end

endmodule
