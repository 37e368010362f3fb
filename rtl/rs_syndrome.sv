module rs_syndrome
  import gf10_pkg::*;
  import rs_pkg::*;
  import efec_pkg::pos_t;
  import efec_tables_pkg::*;
#(
    parameter int CHIEN_POSITIONS = 40
) (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 scan_en,

    input  logic [319:0]         in_word,
    input  pos_t                 in_pos,

    input  logic                 list_valid,
    input  logic [3:0]           list_row,
    input  logic [1:0]           list_mf,
    input  logic [3:0]           list_count,
    input  logic [0:7][14:0]     list_pos,
    output logic                 list_ready,
    output logic                 fold_done,
    output logic                 fold_accept,

    output logic                 start_valid,
    output syndromes_t           start_syndromes,
    output logic [5:0]           start_codeword,
    output logic [15:0]          start_mf
);

  localparam int FIX_WORD = LAST_DATA_WORD + 1;
  localparam int FIELD_START_WORD = LAST_DATA_WORD + 3;
  localparam logic [5:0] FIRST_START = first_start_codeword();

  // above P = 160 the folds of a row's lists can all want one bus and outnumber its free cycles, so each
  // bus gets a second fold engine there
  localparam int BUS_ENGINES = (CHIEN_POSITIONS > 160) ? 2 : 1;

  function automatic symbol_t lane_of(logic [319:0] word, int lane);
    return word[319 - 10 * lane -: 10];
  endfunction

  // eight consecutive positions, the first one highest
  function automatic syndromes_t horner8(symbol_t [0:7] symbols);
    syndromes_t result;
    for (int j = 0; j < OUTER_SYNDROMES; j++) begin
      result[j] = '0;
      for (int p = 0; p < 8; p++) begin
        result[j] = result[j] ^ gf10_scale(symbols[p], j * (7 - p));
      end
    end
    return result;
  endfunction

  // block position of the arriving word, and the set base of its multiframe
  logic [7:0] quad_in_block;
  logic [4:0] block_set;
  logic [4:0] base;
  logic [4:0] base_now;

  logic       frame_start_in;
  logic [7:0] quad_in_block_now;
  logic [4:0] block_set_now;
  logic       data_in;
  logic       short_in;
  logic [3:0] quads_in;
  logic       shift_in;
  logic [3:0] split_in;

  logic [10:0] cycle_in;

  assign frame_start_in = (in_pos.row == 4'd0) && (in_pos.word_index == 7'd0);
  assign cycle_in = 11'(in_pos.row) * 11'd102 + 11'(in_pos.word_index);
  assign quad_in_block_now = frame_start_in ? 8'd0 : quad_in_block;
  assign base_now = (frame_start_in && in_pos.mf_locked) ? set_add(base, SET_MULTIFRAME_STEP) : base;
  assign block_set_now = frame_start_in ? base_now : block_set;
  assign data_in = in_pos.word_index <= 7'(LAST_DATA_WORD);
  assign short_in = in_pos.word_index == 7'(LAST_DATA_WORD);
  assign quads_in = short_in ? 4'd5 : 4'd8;
  assign shift_in = data_in && ({1'b0, quad_in_block_now} + 9'(quads_in) >= 9'(BLOCK_QUADS));
  assign split_in = shift_in ? 4'(9'(BLOCK_QUADS) - {1'b0, quad_in_block_now}) : 4'd8;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      base <= '0;
    end else begin
      base <= base_now;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quad_in_block <= '0;
      block_set <= '0;
    end else if (shift_in) begin
      quad_in_block <= 8'(quads_in - split_in);
      block_set <= set_add(block_set_now, 1);
    end else if (data_in) begin
      quad_in_block <= quad_in_block_now + 8'(quads_in);
      block_set <= block_set_now;
    end else begin
      quad_in_block <= quad_in_block_now;
      block_set <= block_set_now;
    end
  end

  // word stage
  logic [319:0] word;
  logic         data;
  logic         short_word;
  logic         shift;
  logic [3:0]   split;
  logic         fix;
  logic [4:0]   word_block_set;
  logic [4:0]   word_base;
  logic [10:0]  cycle_in_mf;
  logic         locked;
  logic         frame_start;
  logic [3:0]   row;
  logic [6:0]   word_index;
  logic [15:0]  multiframe;

  always_ff @(posedge clk) begin
    word <= in_word;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data <= 1'b0;
      short_word <= 1'b0;
      shift <= 1'b0;
      split <= 4'd8;
      fix <= 1'b0;
      word_block_set <= '0;
      word_base <= '0;
      cycle_in_mf <= '0;
      locked <= 1'b0;
      frame_start <= 1'b0;
      row <= '0;
      word_index <= '0;
      multiframe <= '0;
    end else begin
      data <= data_in;
      short_word <= short_in;
      shift <= shift_in;
      split <= split_in;
      fix <= in_pos.word_index == 7'(FIX_WORD);
      word_block_set <= block_set_now;
      word_base <= base_now;
      cycle_in_mf <= cycle_in;
      locked <= in_pos.mf_locked;
      frame_start <= frame_start_in;
      row <= in_pos.row;
      word_index <= in_pos.word_index;
      multiframe <= in_pos.mf_count;
    end
  end

  // slot inputs: slot 0 shares its matrix with slot 4, whose last symbols go to the closing engine
  symbol_t [0:3][0:7] slot_symbols;
  symbol_t [0:7]      prefix_symbols;

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      logic present;
      logic prefix;
      present = data && (p < (short_word ? 5 : 8));
      prefix = 4'(p) < split;
      prefix_symbols[p] = lane_of(word, 4 * p + 3);
      if (!present) begin
        slot_symbols[0][p] = '0;
      end else if (shift) begin
        slot_symbols[0][p] = prefix ? '0 : lane_of(word, 4 * p);
      end else begin
        slot_symbols[0][p] = lane_of(word, 4 * p + 3);
      end
      for (int k = 1; k < 4; k++) begin
        if (!present) begin
          slot_symbols[k][p] = '0;
        end else if (prefix) begin
          slot_symbols[k][p] = lane_of(word, 4 * p + k - 1);
        end else begin
          slot_symbols[k][p] = lane_of(word, 4 * p + k);
        end
      end
    end
  end

  syndromes_t [0:3] slot_sums;

  for (genvar k = 0; k < 4; k++) begin : g_slot
    assign slot_sums[k] = horner8(slot_symbols[k]);
  end

  // data accumulators of the four open data codewords, each taking its neighbour's codeword in a shift word
  syndromes_t [1:4] accumulator;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator <= '0;
    end else if (data && shift) begin
      accumulator[1] <= slot_sums[0];
      for (int k = 2; k <= 4; k++) begin
        accumulator[k] <= scale_syndromes(accumulator[k-1], 8) ^ slot_sums[k-1];
      end
    end else if (data) begin
      // codeword 0 of a multiframe starts afresh, which also cleans up after a lock gained here
      accumulator[1] <= (frame_start ? '0 : scale_syndromes(accumulator[1], 8)) ^ slot_sums[1];
      for (int k = 2; k < 4; k++) begin
        accumulator[k] <= scale_syndromes(accumulator[k], 8) ^ slot_sums[k];
      end
      accumulator[4] <= scale_syndromes(accumulator[4], 8) ^ slot_sums[0];
    end else if (fix) begin
      // word 95 was taken as eight positions with three trailing zeros
      for (int k = 1; k <= 4; k++) begin
        accumulator[k] <= scale_syndromes(accumulator[k], -3);
      end
    end
  end

  // closing engine: last data symbols one at a time, then 16 parity positions
  syndromes_t   close_value;
  symbol_t [0:7] close_symbols;
  logic [3:0]   close_data_left;
  logic [4:0]   close_steps_left;
  logic [4:0]   close_set;
  logic         close_busy;
  logic         close_request;
  logic         close_grant;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      close_value <= '0;
      close_symbols <= '0;
      close_data_left <= '0;
      close_steps_left <= '0;
      close_set <= '0;
      close_busy <= 1'b0;
      close_request <= 1'b0;
    end else if (data && shift) begin
      close_value <= accumulator[4];
      close_symbols <= prefix_symbols;
      close_data_left <= split;
      close_steps_left <= 5'(OUTER_SYNDROMES);
      close_set <= set_add(word_block_set, -3);
      close_busy <= 1'b1;
      close_request <= 1'b0;
    end else if (close_request) begin
      if (close_grant) begin
        close_request <= 1'b0;
      end
    end else if (close_busy) begin
      if (close_data_left != 4'd0) begin
        close_value <= scale_syndromes(close_value, 1) ^ {OUTER_SYNDROMES{close_symbols[0]}};
        close_symbols <= {close_symbols[1:7], symbol_t'(0)};
        close_data_left <= close_data_left - 4'd1;
      end else begin
        close_value <= scale_syndromes(close_value, 1);
        close_steps_left <= close_steps_left - 5'd1;
        if (close_steps_left == 5'd1) begin
          close_busy <= 1'b0;
          close_request <= 1'b1;
        end
      end
    end
  end

  // parity engine: outer field of a row, one lane a cycle, Horner across the codeword's 16 lanes
  symbol_t [0:FIELD_LANES-1] field;
  syndromes_t parity_value;
  logic [5:0] parity_lane;
  logic [5:0] parity_last;
  logic [3:0] parity_index;
  logic [4:0] parity_set;
  logic       parity_busy;
  logic       parity_request;
  syndromes_t parity_request_value;
  logic [4:0] parity_request_set;
  logic       parity_grant;
  logic       parity_stall;
  syndromes_t parity_next;

  // the three parts of the field are written in words 95, 96 and 97 only, each behind its own clock gate
  symbol_t [0:11] field_first;
  symbol_t [0:31] field_second;
  symbol_t [0:15] field_third;
  logic [2:0]     field_clk;

  for (genvar part = 0; part < 3; part++) begin : g_field_gate
    clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (word_index == 7'(LAST_DATA_WORD + part)),
        .test_enable (scan_en),
        .gated_clk   (field_clk[part])
    );
  end

  always_ff @(posedge field_clk[0]) begin
    for (int lane = 0; lane < 12; lane++) begin
      field_first[lane] <= lane_of(word, 20 + lane);
    end
  end

  always_ff @(posedge field_clk[1]) begin
    for (int lane = 0; lane < 32; lane++) begin
      field_second[lane] <= lane_of(word, lane);
    end
  end

  always_ff @(posedge field_clk[2]) begin
    for (int lane = 0; lane < 16; lane++) begin
      field_third[lane] <= lane_of(word, lane);
    end
  end

  assign field = {field_first, field_second, field_third};

  logic [5:0] row_used;
  logic [3:0] row_first_parity;
  logic [4:0] row_first_set;

  // row constants of the outer field, registered since the engine starts three words later
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_used <= '0;
      row_first_parity <= '0;
      row_first_set <= '0;
    end else begin
      for (int r = 0; r < 16; r++) begin
        if (row == 4'(r)) begin
          row_used <= field_used(r);
          row_first_parity <= field_first_parity(r);
          row_first_set <= set_of(word_base, field_first_codeword(r), int'(field_first_previous(r)));
        end
      end
    end
  end

  assign parity_next = scale_syndromes(parity_value, 1) ^ {OUTER_SYNDROMES{field[parity_lane]}};
  assign parity_stall = parity_request && !parity_grant && (parity_index == 4'd15);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      parity_value <= '0;
      parity_lane <= '0;
      parity_last <= '0;
      parity_index <= '0;
      parity_set <= '0;
      parity_busy <= 1'b0;
      parity_request <= 1'b0;
      parity_request_value <= '0;
      parity_request_set <= '0;
    end else begin
      if (parity_grant) begin
        parity_request <= 1'b0;
      end
      if (word_index == 7'(FIELD_START_WORD)) begin
        parity_busy <= row_used != 6'd0;
        parity_lane <= '0;
        parity_last <= row_used - 6'd1;
        parity_index <= row_first_parity;
        parity_set <= row_first_set;
        if (row_first_parity == 4'd0) begin
          parity_value <= '0;
        end
      end else if (parity_busy && !parity_stall) begin
        if (parity_index == 4'd15) begin
          parity_request <= 1'b1;
          parity_request_value <= parity_next;
          parity_request_set <= parity_set;
          parity_value <= '0;
          parity_set <= set_add(parity_set, 1);
        end else begin
          parity_value <= parity_next;
        end
        parity_index <= parity_index + 4'd1;
        parity_lane <= parity_lane + 6'd1;
        if (parity_lane == parity_last) begin
          parity_busy <= 1'b0;
        end
      end
    end
  end

  // folds of inner corrections
  logic [1:0][BUS_ENGINES-1:0]       fold_valid;
  logic [1:0][BUS_ENGINES-1:0][4:0]  fold_set;
  syndromes_t [1:0][BUS_ENGINES-1:0] fold_value;
  logic [1:0]                        hold;

  rs_fold #(
      .BUS_ENGINES (BUS_ENGINES)
  ) u_fold (
      .clk         (clk),
      .rst_n       (rst_n),
      .list_valid  (list_valid),
      .list_row    (list_row),
      .list_mf     (list_mf),
      .list_count  (list_count),
      .list_pos    (list_pos),
      .list_ready  (list_ready),
      .fold_done   (fold_done),
      .fold_accept (fold_accept),
      .now_locked  (locked),
      .now_cycle   (cycle_in_mf),
      .now_mf      (multiframe[1:0]),
      .now_base    (word_base),
      .hold        (hold),
      .fold_valid  (fold_valid),
      .fold_set    (fold_set),
      .fold_value  (fold_value)
  );

  // set write buses, one per bank of sets (even and odd set numbers), with a lane for each fold engine.
  // a closing or parity write takes lane 0 of a bus that carries no fold
  logic [1:0][BUS_ENGINES-1:0]       bus_valid;
  logic [1:0][BUS_ENGINES-1:0][4:0]  bus_set;
  syndromes_t [1:0][BUS_ENGINES-1:0] bus_value;
  logic [1:0]                        close_on_bank;
  logic [1:0]                        parity_on_bank;

  always_comb begin
    close_grant = 1'b0;
    parity_grant = 1'b0;
    for (int b = 0; b < 2; b++) begin
      close_on_bank[b] = close_request && (close_set[0] == b[0]);
      parity_on_bank[b] = parity_request && (parity_request_set[0] == b[0]);
      hold[b] = close_on_bank[b] || parity_on_bank[b];
      bus_valid[b] = fold_valid[b];
      bus_set[b] = fold_set[b];
      bus_value[b] = fold_value[b];
      if (fold_valid[b] == '0) begin
        if (close_on_bank[b]) begin
          close_grant = 1'b1;
          bus_valid[b][0] = 1'b1;
          bus_set[b][0] = close_set;
          bus_value[b][0] = close_value;
        end else if (parity_on_bank[b]) begin
          parity_grant = 1'b1;
          bus_valid[b][0] = 1'b1;
          bus_set[b][0] = parity_request_set;
          bus_value[b][0] = parity_request_value;
        end
      end
    end
  end

  // syndrome sets, written only on entry and by the buses, so each sits behind its own clock gate
  syndromes_t           sets [SET_COUNT];
  logic [SET_COUNT-1:0] set_valid;
  logic [SET_COUNT-1:0] set_open;
  logic [4:0]           entering_set;
  logic                 entering;

  assign entering = (data && shift) || frame_start;
  assign entering_set = frame_start ? word_block_set : set_add(word_block_set, 1);

  for (genvar s = 0; s < SET_COUNT; s++) begin : g_set
    logic                   clear;
    logic [BUS_ENGINES-1:0] hit;
    logic                   update;
    logic                   set_clk;
    syndromes_t             addend;

    assign clear = entering && (entering_set == 5'(s));
    for (genvar e = 0; e < BUS_ENGINES; e++) begin : g_lane
      assign hit[e] = bus_valid[s % 2][e] && (bus_set[s % 2][e] == 5'(s));
    end
    assign update = hit != '0;

    // the set's clock runs only on a hit, so a lane needs no mask unless the other lane hits too
    if (BUS_ENGINES == 1) begin : g_one_lane
      assign addend = bus_value[s % 2][0];
    end else begin : g_two_lanes
      assign addend = !hit[1] ? bus_value[s % 2][0]
                    : !hit[0] ? bus_value[s % 2][1]
                    : bus_value[s % 2][0] ^ bus_value[s % 2][1];
    end

    clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (clear || update),
        .test_enable (scan_en),
        .gated_clk   (set_clk)
    );

    syndromes_t value;

    always_ff @(posedge set_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else if (clear) begin
        value <= '0;
      end else begin
        value <= value ^ addend;
      end
    end

    assign sets[s] = value;
  end

  // key-equation schedule, decided one cycle ahead, with consecutive sets for consecutive codewords
  localparam int FIRST_BACK = int'(OUTER_KE_START_MF[FIRST_START]);

  logic [5:0]  start_next;
  logic [10:0] start_next_cycle;
  logic [4:0]  start_next_set;
  logic [5:0]  start_candidate;
  logic [4:0]  start_candidate_set;
  logic        start_due_in;
  logic        start_due;
  logic [5:0]  start_index;
  logic        start_back;
  logic [4:0]  start_set;

  assign start_candidate = frame_start_in ? FIRST_START : start_next;
  assign start_due_in = cycle_in == (frame_start_in ? OUTER_KE_START[FIRST_START] : start_next_cycle);

  // the sets of the candidate and of the one after it, each chosen late from values known early
  localparam int FIRST_STEP_LOCKED = SET_MULTIFRAME_STEP * (1 - FIRST_BACK) + int'(FIRST_START);
  localparam int FIRST_STEP_UNLOCKED = int'(FIRST_START) - SET_MULTIFRAME_STEP * FIRST_BACK;

  logic [4:0] start_following_set;

  always_comb begin
    if (!frame_start_in) begin
      start_candidate_set = start_next_set;
      start_following_set = set_add(start_next_set, 1);
    end else if (in_pos.mf_locked) begin
      start_candidate_set = set_add(base, FIRST_STEP_LOCKED);
      start_following_set = set_add(base, FIRST_STEP_LOCKED + 1);
    end else begin
      start_candidate_set = set_add(base, FIRST_STEP_UNLOCKED);
      start_following_set = set_add(base, FIRST_STEP_UNLOCKED + 1);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_next <= '0;
      start_next_cycle <= '0;
      start_next_set <= '0;
      start_due <= 1'b0;
      start_index <= '0;
      start_back <= 1'b0;
      start_set <= '0;
    end else begin
      start_due <= start_due_in;
      start_index <= start_candidate;
      start_back <= OUTER_KE_START_MF[start_candidate];
      start_set <= start_candidate_set;
      if (start_due_in) begin
        start_next <= (start_candidate == 6'(OUTER_CODEWORDS - 1)) ? 6'd0 : start_candidate + 6'd1;
        start_next_set <= start_following_set;
      end else begin
        start_next <= start_candidate;
        start_next_set <= start_candidate_set;
      end
      // looked up from the pointer a cycle later, which is safe since starts are 32 cycles apart
      start_next_cycle <= OUTER_KE_START[start_next];
    end
  end

  // a codeword is valid only if the multiframe stayed locked from its first symbol on
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      set_valid <= '0;
      set_open <= '0;
    end else begin
      for (int s = 0; s < SET_COUNT; s++) begin
        if (entering && entering_set == 5'(s)) begin
          set_valid[s] <= locked;
          set_open[s] <= 1'b1;
        end else begin
          set_valid[s] <= set_valid[s] && locked;
          if (start_due && start_set == 5'(s)) begin
            set_open[s] <= 1'b0;
          end
        end
      end
    end
  end

  // the key equation takes the set at the edge that ends this cycle
  assign start_valid = start_due && locked && set_valid[start_set[3:0]];
  assign start_syndromes = sets[start_set[3:0]];
  assign start_codeword = start_index;
  assign start_mf = multiframe - 16'(start_back);

  // a write must never reach a valid set after its key equation has taken it
  logic [1:0][BUS_ENGINES-1:0] late_write;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      for (int e = 0; e < BUS_ENGINES; e++) begin
        late_write[b][e] = locked && bus_valid[b][e] && set_valid[bus_set[b][e][3:0]]
                        && (!set_open[bus_set[b][e][3:0]] || (start_due && start_set == bus_set[b][e]));
      end
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) late_write == '0)
  else $error("write to a set after its key equation started");

  assert property (@(posedge clk) disable iff (!rst_n) !(data && shift && (close_busy || close_request)))
  else $error("closing engine still busy at a block end");

endmodule
