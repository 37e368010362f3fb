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

  // lists at the fold, oldest first
  // A list is taken from the bank straight into the fold, and it waits here for its answer and its write.
  // Two waiting lists carry up to seven lists a row (a store of up to eight entries, P up to 140).
  localparam int OUTSTANDING = ENTRIES > 8 ? 4 : 2;

  typedef struct packed {
    logic [3:0]            row;
    logic [15:0]           mf;
    logic [3:0]            codeword;
    logic [ENTRY_BITS-1:0] entry;
    list_t                 list;
    logic                  answered;
    logic                  accepted;
  } outstanding_t;

  outstanding_t [OUTSTANDING-1:0] queue;
  logic [OUTSTANDING-1:0]         queue_valid;
  logic                           queue_full;
  logic                           room;
  logic [ENTRY_BITS-1:0]          room_entry;
  logic                           take_list;
  logic                           commit;
  logic                           write_found;
  logic                           write_stage;
  logic                           write_list;

  // stage holding row {mf, row}, stage 1 if both do
  function automatic logic [1:0] stage_of(input logic [1:0] mf, input logic [3:0] row);
    logic [1:0] found;
    found = '0;
    for (int stage = 1; stage >= 0; stage--) begin
      if (stage_valid[stage] && stage_tag[stage] == {mf, row}) begin
        found = {1'b1, 1'(stage)};
      end
    end
    return found;
  endfunction

  // A list goes to the fold only if it can be stored, because a folded list must be applied. An entry
  // is reserved when its list is taken, and a row in stage 1 takes lists only early in the stage, so
  // every answer comes before the row moves on.
  logic [1:0][ENTRIES-1:0] occupied;
  logic [1:0][ENTRIES-1:0] occupied_next;
  logic                    take_stage;

  always_comb begin
    logic [1:0] target;
    logic       free;
    target = stage_of(result_mf[1:0], result_row);
    take_stage = target[0];
    free = 1'b0;
    room_entry = '0;
    if (DIRECT) begin
      room_entry = ENTRY_BITS'(result_codeword);
      free = !occupied[target[0]][32'(result_codeword)];
    end else begin
      for (int e = ENTRIES - 1; e >= 0; e--) begin
        if (!occupied[target[0]][e]) begin
          free = 1'b1;
          room_entry = ENTRY_BITS'(e);
        end
      end
    end
    room = target[1] && free && (!target[0] || (query_word < 7'd70 && !shift));
  end

  assign queue_full = queue_valid[OUTSTANDING - 1];
  assign list_valid = result_valid && result_status == 2'd1 && room && !queue_full;
  assign take_list = list_valid && list_ready;
  assign list_row = result_row;
  assign list_mf = result_mf[1:0];
  assign list_count = result_count;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      list_pos[i] = to_row_bit(result_codeword, result_positions[i]);
    end
  end

  // the oldest list is written once answered, when no shift moves the stages under it
  assign commit = queue_valid[0] && queue[0].answered && !shift;
  assign {write_found, write_stage} = stage_of(queue[0].mf[1:0], queue[0].row);
  assign write_list = commit && queue[0].accepted && write_found;

  outstanding_t [OUTSTANDING-1:0] queue_next;
  logic [OUTSTANDING-1:0]         queue_valid_next;

  always_comb begin
    logic                           marked;
    logic [$clog2(OUTSTANDING)-1:0] tail;
    queue_next = queue;
    queue_valid_next = queue_valid;

    // answers come in the order the lists were taken
    marked = 1'b0;
    for (int q = 0; q < OUTSTANDING; q++) begin
      if (fold_done && !marked && queue_valid[q] && !queue[q].answered) begin
        queue_next[q].answered = 1'b1;
        queue_next[q].accepted = fold_accept;
        marked = 1'b1;
      end
    end

    if (commit) begin
      for (int q = 0; q < OUTSTANDING - 1; q++) begin
        queue_next[q] = queue_next[q + 1];
        queue_valid_next[q] = queue_valid_next[q + 1];
      end
      queue_valid_next[OUTSTANDING - 1] = 1'b0;
    end

    tail = '0;
    for (int q = OUTSTANDING - 1; q >= 0; q--) begin
      if (!queue_valid_next[q]) begin
        tail = q[$clog2(OUTSTANDING)-1:0];
      end
    end
    if (take_list) begin
      queue_next[tail] = '{row: result_row, mf: result_mf, codeword: result_codeword, entry: room_entry,
                            list: '{count: result_count, positions: result_positions}, answered: 1'b0,
                            accepted: 1'b0};
      queue_valid_next[tail] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue <= '0;
      queue_valid <= '0;
    end else begin
      queue <= queue_next;
      queue_valid <= queue_valid_next;
    end
  end

  // an entry is freed again only if its list was refused
  always_comb begin
    occupied_next = occupied;
    if (take_list) begin
      occupied_next[take_stage][room_entry] = 1'b1;
    end
    if (commit && write_found && !queue[0].accepted) begin
      occupied_next[write_stage][queue[0].entry] = 1'b0;
    end
    if (shift) begin
      occupied_next[1] = occupied_next[0];
      occupied_next[0] = '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      occupied <= '0;
    end else begin
      occupied <= occupied_next;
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

  // the fold answers within 14 cycles, well within the 32 cycles that a row in stage 1 still takes lists
  folded_list_stored: assert property (@(posedge clk) disable iff (!rst_n) commit && queue[0].accepted |-> write_found)
    else $error("bch_lists: folded list of row %0d codeword %0d has no entry", queue[0].row, queue[0].codeword);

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
      stored_count[3'(write_stage)][queue[0].entry] <= queue[0].list.count;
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
      stored_positions[3'(write_stage)][queue[0].entry] <= queue[0].list.positions;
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
        stored_codeword[3'(write_stage)][queue[0].entry] <= queue[0].codeword;
      end
    end
  end else begin : no_tags
    assign stored_codeword = '0;
  end

  // events
  // The fold outcome goes first, then direct outcomes, then dropped codewords.

  logic direct_event;

  assign direct_event = result_valid && !commit && (result_status != 2'd1 || !room);
  assign result_ready = take_list || direct_event;
  assign drop_ready = !commit && !direct_event;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inner_event_valid <= 1'b0;
      inner_event_status <= '0;
      inner_event_count <= '0;
      inner_event_row <= '0;
      inner_event_codeword <= '0;
      inner_event_mf <= '0;
    end else begin
      inner_event_valid <= commit || direct_event || drop_valid;
      if (commit) begin
        inner_event_status <= write_list ? 2'd1 : 2'd3;
        inner_event_count <= write_list ? queue[0].list.count : 4'd0;
        inner_event_row <= queue[0].row;
        inner_event_codeword <= queue[0].codeword;
        inner_event_mf <= queue[0].mf;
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
