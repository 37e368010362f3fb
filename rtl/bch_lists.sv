module bch_lists
  import gf11_pkg::*;
#(
  parameter int LISTS_PER_ROW = 16
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  in_mf_locked,
  input  logic [3:0]            in_row,
  input  logic [1:0]            in_mf,

  input  logic                  result_valid,
  output logic                  result_ready,
  input  logic [1:0]            result_status,
  input  logic [3:0]            result_count,
  input  logic [7:0][10:0]      result_positions,
  input  logic [3:0]            result_row,
  input  logic [15:0]           result_mf,
  input  logic [3:0]            result_codeword,

  input  logic                  drop_valid,
  output logic                  drop_ready,
  input  logic [3:0]            drop_codeword,
  input  logic [3:0]            drop_row,
  input  logic [15:0]           drop_mf,

  output logic                  list_valid,
  input  logic                  list_ready,
  output logic [3:0]            list_row,
  output logic [1:0]            list_mf,
  output logic [3:0]            list_count,
  output logic [0:7][14:0]      list_pos,
  input  logic                  fold_done,
  input  logic                  fold_accept,

  input  logic                  query_valid,
  input  logic [3:0]            query_row,
  input  logic [6:0]            query_word,
  input  logic [1:0]            query_mf,
  output logic [319:0]          inner_mask,

  output logic                  inner_event_valid,
  output logic [1:0]            inner_event_status,
  output logic [3:0]            inner_event_count,
  output logic [3:0]            inner_event_row,
  output logic [3:0]            inner_event_codeword,
  output logic [15:0]           inner_event_mf
);

  localparam int STAGES = 5;
  localparam int SLOTS = 5;

  typedef struct packed {
    logic [3:0]       count;
    logic [7:0][10:0] positions;
  } list_t;

  // segments of a word in lane order: owner 0..15 is a codeword's information, 16..31 its parity zone
  typedef struct packed {
    logic               valid;
    logic               parity;
    logic signed [15:0] offset;
  } segment_t;

  function automatic int lane_owner(input int lane);
    if (lane < PARITY_ZONE_START / 10) begin
      return lane / INFO_LANES_PER_CODEWORD;
    end
    return 16 + (lane - PARITY_ZONE_START / 10) / 9;
  endfunction

  // owner of a slot of a word and its first lane, or -1
  function automatic int slot_owner(input int word, input int slot, input bit first);
    int index;
    int previous;
    index = -1;
    previous = -1;
    for (int lane = LANES_PER_WORD * word; lane < LANES_PER_WORD * (word + 1); lane++) begin
      if (lane_owner(lane) != previous) begin
        index = index + 1;
        previous = lane_owner(lane);
        if (index == slot) begin
          return first ? lane - LANES_PER_WORD * word : previous;
        end
      end
    end
    return first ? LANES_PER_WORD : -1;
  endfunction

  function automatic segment_t word_segment(input int word, input int slot);
    segment_t segment;
    int owner;
    owner = slot_owner(word, slot, 1'b0);
    segment = '0;
    if (owner >= 0) begin
      segment.valid = 1'b1;
      segment.parity = owner >= 16;
      if (owner < 16) begin
        segment.offset = 16'(INFO_BITS_PER_CODEWORD * owner - 320 * word);
      end else begin
        segment.offset = 16'(PARITY_ZONE_START + PARITY_ZONE_BITS * (owner - 16) - INFO_BITS_PER_CODEWORD - 320 * word);
      end
    end
    return segment;
  endfunction

  function automatic logic [ROW_WORDS-1:0] words_of(input int slot, input int codeword);
    logic [ROW_WORDS-1:0] words;
    for (int word = 0; word < ROW_WORDS; word++) begin
      words[word] = slot_owner(word, slot, 1'b0) >= 0 && slot_owner(word, slot, 1'b0) % 16 == codeword;
    end
    return words;
  endfunction

  function automatic int slot_first_lane(input int slot);
    int lowest;
    lowest = LANES_PER_WORD;
    for (int word = 0; word < ROW_WORDS; word++) begin
      if (slot_owner(word, slot, 1'b1) < lowest) begin
        lowest = slot_owner(word, slot, 1'b1);
      end
    end
    return lowest;
  endfunction

  function automatic logic [14:0] to_row_bit(input logic [3:0] codeword, input logic [10:0] position);
    if (position < 11'(INFO_BITS_PER_CODEWORD)) begin
      return 15'(INFO_BITS_PER_CODEWORD) * 15'(codeword) + 15'(position);
    end
    return 15'(PARITY_ZONE_START - INFO_BITS_PER_CODEWORD) + 15'(PARITY_ZONE_BITS) * 15'(codeword) + 15'(position);
  endfunction

  // row stages
  // Stages hold rows in order and the queried row is in the last one.

  // With 16 entries a row an entry is its codeword's own; with fewer, entries are taken in order and
  // tagged with their codeword.
  localparam int  ENTRIES = LISTS_PER_ROW;
  localparam bit  DIRECT = ENTRIES == CODEWORDS_PER_ROW;
  localparam int  ENTRY_BITS = $clog2(ENTRIES);

  logic [STAGES-1:0][ENTRIES-1:0][3:0]       stored_count;
  logic [STAGES-1:0][ENTRIES-1:0][7:0][10:0] stored_positions;
  logic [STAGES-1:0][ENTRIES-1:0][3:0]       stored_codeword;
  logic        stage_valid [STAGES];
  logic [5:0]  stage_tag [STAGES];
  logic        shift;

  assign shift = query_word == 7'd0;

  // fold handshake

  typedef enum logic [1:0] {
    EMPTY,
    OFFER,
    WAIT,
    COMMIT
  } fold_state_t;

  fold_state_t           fold_state;
  logic [3:0]            fold_row;
  logic [15:0]           fold_mf;
  logic [3:0]            fold_codeword;
  list_t                 fold_list;
  logic                  fold_accepted;
  logic                  fold_completes;
  logic                  write_stage;
  logic                  write_found;
  logic [ENTRY_BITS-1:0] write_entry;
  logic                  room;
  logic                  offer_room;
  logic                  withdraw;
  logic                  take_list;

  // entry for a list of row {mf, row} and codeword k in stage 0 or 1, if there is one
  function automatic logic [ENTRY_BITS+1:0] place(input logic [1:0] mf, input logic [3:0] row,
                                                  input logic [3:0] codeword);
    logic                  found_stage;
    logic                  which;
    logic                  free;
    logic [ENTRY_BITS-1:0] entry;
    found_stage = 1'b0;
    which = 1'b0;
    free = 1'b0;
    entry = '0;
    for (int stage = 1; stage >= 0; stage--) begin
      if (stage_valid[stage] && stage_tag[stage] == {mf, row}) begin
        found_stage = 1'b1;
        which = 1'(stage);
      end
    end
    if (DIRECT) begin
      entry = ENTRY_BITS'(codeword);
      free = stored_count[32'(which)][32'(codeword)] == '0;
    end else begin
      for (int e = ENTRIES - 1; e >= 0; e--) begin
        if (stored_count[32'(which)][e] == '0) begin
          free = 1'b1;
          entry = ENTRY_BITS'(e);
        end
      end
    end
    return {found_stage && free, which, entry};
  endfunction

  // A list is offered to the fold only if it can be stored, because a folded list must be applied.
  // A row in stage 1 takes lists only early in the stage, so the fold always answers before it moves on.
  always_comb begin
    logic [ENTRY_BITS+1:0] target;
    target = place(result_mf[1:0], result_row, result_codeword);
    room = target[ENTRY_BITS+1] && (!target[ENTRY_BITS] || query_word < 7'd70);
    target = place(fold_mf[1:0], fold_row, fold_codeword);
    write_found = target[ENTRY_BITS+1];
    write_stage = target[ENTRY_BITS];
    write_entry = target[ENTRY_BITS-1:0];
    offer_room = write_found && (!write_stage || query_word < 7'd70);
  end

  // an offer that the fold has not taken while its row moved on is withdrawn as overload
  assign withdraw = fold_state == OFFER && !list_ready && !offer_room;

  assign take_list = result_valid && result_status == 2'd1 && fold_state == EMPTY && room;
  assign list_valid = fold_state == OFFER;
  assign list_row = fold_row;
  assign list_mf = fold_mf[1:0];
  assign list_count = fold_list.count;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      list_pos[i] = to_row_bit(fold_codeword, fold_list.positions[i]);
    end
  end

  // a list is written when no shift moves the stages under it
  assign fold_completes = fold_state == COMMIT && !shift;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fold_state <= EMPTY;
      fold_accepted <= 1'b0;
    end else begin
      case (fold_state)
        EMPTY: begin
          if (take_list) begin
            fold_state <= OFFER;
          end
        end
        OFFER: begin
          if (withdraw) begin
            fold_state <= EMPTY;
            fold_accepted <= 1'b0;
          end else if (list_ready) begin
            fold_state <= fold_done ? COMMIT : WAIT;
            fold_accepted <= fold_accept;
          end
        end
        WAIT: begin
          if (fold_done) begin
            fold_state <= COMMIT;
            fold_accepted <= fold_accept;
          end
        end
        default: begin
          if (fold_completes) begin
            fold_state <= EMPTY;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (take_list) begin
      fold_row <= result_row;
      fold_mf <= result_mf;
      fold_codeword <= result_codeword;
      fold_list <= '{count: result_count, positions: result_positions};
    end
  end

  // shift and writes

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 0; stage < STAGES; stage++) begin
        stage_valid[stage] <= 1'b0;
        stage_tag[stage] <= '0;
      end
    end else if (shift) begin
      stage_valid[0] <= in_mf_locked;
      stage_tag[0] <= {in_mf, in_row};
      for (int stage = 1; stage < STAGES; stage++) begin
        stage_valid[stage] <= stage_valid[stage - 1];
        stage_tag[stage] <= stage_tag[stage - 1];
      end
    end
  end

  logic write_list;
  assign write_list = fold_completes && fold_accepted && write_found;

  // the fold answers well within the 32 cycles that a row in stage 1 still takes lists
  folded_list_stored: assert property (@(posedge clk) disable iff (!rst_n) fold_completes && fold_accepted |-> write_found)
    else $error("bch_lists: folded list of row %0d codeword %0d has no entry", fold_row, fold_codeword);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stored_count <= '0;
    end else if (shift) begin
      for (int e = 0; e < ENTRIES; e++) begin
        stored_count[0][e] <= '0;
        for (int stage = 1; stage < STAGES; stage++) begin
          stored_count[stage][e] <= stored_count[stage - 1][e];
        end
      end
    end else if (write_list) begin
      stored_count[3'(write_stage)][write_entry] <= fold_list.count;
    end
  end

  always_ff @(posedge clk) begin
    if (shift) begin
      for (int e = 0; e < ENTRIES; e++) begin
        for (int stage = 1; stage < STAGES; stage++) begin
          stored_positions[stage][e] <= stored_positions[stage - 1][e];
        end
      end
    end else if (write_list) begin
      stored_positions[3'(write_stage)][write_entry] <= fold_list.positions;
    end
  end

  if (!DIRECT) begin : tags
    always_ff @(posedge clk) begin
      if (shift) begin
        for (int e = 0; e < ENTRIES; e++) begin
          for (int stage = 1; stage < STAGES; stage++) begin
            stored_codeword[stage][e] <= stored_codeword[stage - 1][e];
          end
        end
      end else if (write_list) begin
        stored_codeword[3'(write_stage)][write_entry] <= fold_codeword;
      end
    end
  end else begin : no_tags
    assign stored_codeword = '0;
  end

  // events
  // The fold outcome goes first, then direct outcomes, then dropped codewords.

  logic direct_event;
  logic fold_event;

  assign fold_event = fold_completes || withdraw;
  assign direct_event = result_valid && !fold_event && (result_status != 2'd1 || (fold_state == EMPTY && !room));
  assign result_ready = take_list || direct_event;
  assign drop_ready = !fold_event && !direct_event;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inner_event_valid <= 1'b0;
      inner_event_status <= '0;
      inner_event_count <= '0;
      inner_event_row <= '0;
      inner_event_codeword <= '0;
      inner_event_mf <= '0;
    end else begin
      inner_event_valid <= fold_event || direct_event || drop_valid;
      if (fold_event) begin
        inner_event_status <= write_list ? 2'd1 : 2'd3;
        inner_event_count <= write_list ? fold_list.count : 4'd0;
        inner_event_row <= fold_row;
        inner_event_codeword <= fold_codeword;
        inner_event_mf <= fold_mf;
      end else if (direct_event) begin
        inner_event_status <= result_status == 2'd1 ? 2'd3 : result_status;
        inner_event_count <= '0;
        inner_event_row <= result_row;
        inner_event_codeword <= result_codeword;
        inner_event_mf <= result_mf;
      end else begin
        inner_event_status <= 2'd3;
        inner_event_count <= '0;
        inner_event_row <= drop_row;
        inner_event_codeword <= drop_codeword;
        inner_event_mf <= drop_mf;
      end
    end
  end

  // query register

  logic       query_hit;
  logic [6:0] word_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      query_hit <= 1'b0;
      word_q <= '0;
    end else begin
      query_hit <= query_valid && (shift ? stage_valid[STAGES - 2] && stage_tag[STAGES - 2] == {query_mf, query_row}
                                         : stage_valid[STAGES - 1] && stage_tag[STAGES - 1] == {query_mf, query_row});
      word_q <= query_word;
    end
  end

  // mask
  // Each list position has its own decoder, limited to the lanes that its segment can reach.

  logic [319:0]          mask;
  logic [ROW_WORDS-1:0]  word_select;

  always_comb begin
    for (int word = 0; word < ROW_WORDS; word++) begin
      word_select[word] = word_q == 7'(word);
    end
  end

  for (genvar slot = 0; slot < SLOTS; slot++) begin : segment
    localparam int FIRST = slot_first_lane(slot);

    logic               info_valid;
    logic               info_parity;
    logic signed [15:0] info_offset;
    list_t              list;
    logic [15:0]        codeword_select;
    logic [319:0]       slot_mask;

    always_comb begin
      {info_valid, info_parity, info_offset} = '0;
      for (int word = 0; word < ROW_WORDS; word++) begin
        if (word_select[word]) begin
          {info_valid, info_parity, info_offset} = word_segment(word, slot);
        end
      end
    end

    // a slot reaches only the codewords that its words hold, so most selects are constant
    for (genvar codeword = 0; codeword < 16; codeword++) begin : reach
      localparam logic [ROW_WORDS-1:0] WORDS = words_of(slot, codeword);
      assign codeword_select[codeword] = |(word_select & WORDS);
    end

    logic [ENTRIES-1:0] entry_select;

    always_comb begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (DIRECT) begin
          entry_select[e] = codeword_select[e % 16];
        end else begin
          entry_select[e] = stored_count[STAGES - 1][e] != '0
                            && codeword_select[stored_codeword[STAGES - 1][e]];
        end
      end
      list = '0;
      for (int e = 0; e < ENTRIES; e++) begin
        if (entry_select[e]) begin
          list.count = list.count | stored_count[STAGES - 1][e];
          list.positions = list.positions | stored_positions[STAGES - 1][e];
        end
      end
    end

    // offset = 32 high + low
    always_comb begin
      slot_mask = '0;
      for (int i = 0; i < 8; i++) begin
        logic signed [15:0] offset;
        logic               hit;
        logic [9:0]         high;
        logic [31:0]        low;
        offset = info_offset + 16'(list.positions[i]);
        hit = info_valid && 4'(i) < list.count && offset >= 16'sd0 && offset < 16'sd320
              && (info_parity ? list.positions[i] >= 11'(INFO_BITS_PER_CODEWORD)
                              : list.positions[i] < 11'(INFO_BITS_PER_CODEWORD));
        for (int h = 0; h < 10; h++) begin
          high[h] = hit && offset[8:5] == 4'(h);
        end
        for (int l = 0; l < 32; l++) begin
          low[l] = offset[4:0] == 5'(l);
        end
        for (int bit_offset = 10 * FIRST; bit_offset < 320; bit_offset++) begin
          slot_mask[319 - bit_offset] = slot_mask[319 - bit_offset] | (high[bit_offset / 32] & low[bit_offset % 32]);
        end
      end
    end
  end

  assign mask = segment[0].slot_mask | segment[1].slot_mask | segment[2].slot_mask
              | segment[3].slot_mask | segment[4].slot_mask;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inner_mask <= '0;
    end else begin
      inner_mask <= query_hit ? mask : '0;
    end
  end

endmodule
