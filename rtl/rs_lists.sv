module rs_lists
  import gf10_pkg::*;
  import rs_pkg::*;
(
    input  logic          clk,
    input  logic          rst_n,

    input  logic          open_valid,
    input  logic [2:0]    open_record,
    input  logic [5:0]    open_codeword,
    input  logic [2:0]    open_mf,

    input  logic          entry_valid,
    input  logic [2:0]    entry_record,
    input  logic [2:0]    entry_number,
    input  correction_t   entry,

    input  logic          result_valid,
    input  logic [2:0]    result_record,
    input  logic          result_corrected,
    input  logic [3:0]    result_count,
    input  logic [5:0]    result_codeword,
    input  logic [15:0]   result_mf,

    input  logic [2:0]    in_mf,
    input  logic          query_valid,
    input  logic [3:0]    query_row,
    input  logic [6:0]    query_word,
    input  logic [1:0]    query_mf,
    output logic [319:0]  outer_mask,

    output logic          outer_event_valid,
    output logic [1:0]    outer_event_status,
    output logic [3:0]    outer_event_count,
    output logic [5:0]    outer_event_codeword,
    output logic [15:0]   outer_event_mf
);

  localparam int FIELD_FIRST_WORD = LAST_DATA_WORD;
  localparam logic [0:OUTER_CODEWORDS-1][7:0] RECORD_LIVES = record_lives();

  // a record is opened with its locator, filled by the Forney values and marked when the root count is
  // known. Only a marked record is applied. The mark is dropped after the last query that reads the record,
  // because a later codeword with the same tag that starts no search would otherwise find it.
  record_t [0:RECORD_COUNT-1]   records;
  logic [0:RECORD_COUNT-1][7:0] lives;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      records <= '0;
      lives <= '0;
    end else begin
      for (int r = 0; r < RECORD_COUNT; r++) begin
        if (lives[r] != '0) begin
          lives[r] <= lives[r] - 8'd1;
        end
        if (lives[r] == 8'd1) begin
          records[r].corrected <= 1'b0;
        end
      end
      if (open_valid) begin
        records[open_record] <= '{corrected: 1'b0, codeword: open_codeword, multiframe: open_mf, entries: '0};
        lives[open_record] <= RECORD_LIVES[open_codeword];
      end
      if (entry_valid) begin
        records[entry_record].entries[entry_number] <= entry;
      end
      if (result_valid) begin
        records[result_record].corrected <= result_corrected;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outer_event_valid <= 1'b0;
      outer_event_status <= '0;
      outer_event_count <= '0;
      outer_event_codeword <= '0;
      outer_event_mf <= '0;
    end else begin
      outer_event_valid <= result_valid;
      outer_event_status <= result_corrected ? 2'd1 : 2'd2;
      outer_event_count <= result_count;
      outer_event_codeword <= result_codeword;
      outer_event_mf <= result_mf;
    end
  end

  // block position of the queried word
  logic        frame_start_query;
  logic [7:0]  quad_in_block;
  logic [5:0]  block;
  logic [7:0]  quad_in_block_now;
  logic [5:0]  block_now;
  logic        data_query;
  logic [3:0]  quads_query;
  logic        shift_query;
  logic [3:0]  split_query;
  logic [2:0]  query_multiframe;

  assign frame_start_query = (query_row == 4'd0) && (query_word == 7'd0);
  assign quad_in_block_now = frame_start_query ? 8'd0 : quad_in_block;
  assign block_now = frame_start_query ? 6'd0 : block;
  assign data_query = query_word <= 7'(LAST_DATA_WORD);
  assign quads_query = (query_word == 7'(LAST_DATA_WORD)) ? 4'd5 : 4'd8;
  assign shift_query = data_query && ({1'b0, quad_in_block_now} + 9'(quads_query) >= 9'(BLOCK_QUADS));
  assign split_query = shift_query ? 4'(9'(BLOCK_QUADS) - {1'b0, quad_in_block_now}) : 4'd8;
  assign query_multiframe = in_mf - 3'(2'(in_mf[1:0] - query_mf));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quad_in_block <= '0;
      block <= '0;
    end else if (shift_query) begin
      quad_in_block <= 8'(quads_query - split_query);
      block <= (block_now == 6'(OUTER_CODEWORDS - 1)) ? 6'd0 : block_now + 6'd1;
    end else if (data_query) begin
      quad_in_block <= quad_in_block_now + 8'(quads_query);
      block <= block_now;
    end else begin
      quad_in_block <= quad_in_block_now;
      block <= block_now;
    end
  end

  // query stage
  logic        valid;
  logic        data;
  logic [3:0]  quads;
  logic [3:0]  split;
  logic [7:0]  base;
  logic [3:0]  row;
  logic [6:0]  word_index;
  logic [2:0]  multiframe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= 1'b0;
      data <= 1'b0;
      quads <= 4'd8;
      split <= 4'd8;
      base <= '0;
      row <= '0;
      word_index <= '0;
      multiframe <= '0;
    end else begin
      valid <= query_valid;
      data <= data_query;
      quads <= quads_query;
      split <= split_query;
      base <= quad_in_block_now;
      row <= query_row;
      word_index <= query_word;
      multiframe <= query_multiframe;
    end
  end

  // slot k holds codeword block + 1 - k of the queried word, whose record is found a cycle ahead
  logic [0:4][5:0]    slot_codeword;
  logic [0:4][2:0]    slot_multiframe;
  logic [0:4][2:0]    slot_record;
  logic [0:4]         slot_match;
  corrections_t [0:4] slot_entries;
  symbol_t [0:4][0:7] slot_values;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_codeword <= '0;
      slot_multiframe <= '0;
      slot_record <= '0;
    end else begin
      for (int k = 0; k <= 4; k++) begin
        int owner;
        int owner_multiframe;
        owner = int'(block_now) + 1 - k;
        owner_multiframe = int'(query_multiframe);
        if (owner < 0) begin
          owner = owner + OUTER_CODEWORDS;
          owner_multiframe = owner_multiframe - 1;
        end else if (owner >= OUTER_CODEWORDS) begin
          owner = owner - OUTER_CODEWORDS;
          owner_multiframe = owner_multiframe + 1;
        end
        slot_codeword[k] <= 6'(owner);
        slot_multiframe[k] <= 3'(owner_multiframe);
        slot_record[k] <= record_of(3'(owner), 3'(owner_multiframe));
      end
    end
  end

  always_comb begin
    for (int k = 0; k <= 4; k++) begin
      record_t record;
      record = records[slot_record[k]];
      slot_match[k] = valid && data && record.corrected
                   && (record.codeword == slot_codeword[k]) && (record.multiframe == slot_multiframe[k]);
      slot_entries[k] = record.entries;
    end
  end

  // scatter each slot's corrections over the eight positions of the word
  always_comb begin
    for (int k = 0; k <= 4; k++) begin
      logic [10:0] window;
      window = 11'(base) + 11'(BLOCK_QUADS * k) - 11'(BLOCK_QUADS);
      slot_values[k] = '0;
      for (int e = 0; e < OUTER_T; e++) begin
        logic [10:0] offset;
        logic        hit;
        offset = 11'(slot_entries[k][e].position) - window;
        hit = slot_match[k] && (slot_entries[k][e].position < 10'(OUTER_DATA)) && (offset < 11'd8);
        for (int p = 0; p < 8; p++) begin
          if (hit && offset[2:0] == 3'(p)) begin
            slot_values[k][p] = slot_values[k][p] | slot_entries[k][e].value;
          end
        end
      end
      for (int p = 0; p < 8; p++) begin
        if (!((4'(p) < quads) && ((k != 0) || (4'(p) >= split)) && ((k != 4) || (4'(p) < split)))) begin
          slot_values[k][p] = '0;
        end
      end
    end
  end

  // outer-field corrections of the queried row, gathered one lane a cycle over words 0..59
  symbol_t [0:FIELD_LANES-1] field;
  symbol_t                   field_value;
  logic [5:0]                field_lane;

  assign field_lane = 6'(word_index);

  always_comb begin
    int      owner;
    int      owner_multiframe;
    logic [6:0] shifted;
    record_t record;
    field_value = '0;
    owner = 0;
    owner_multiframe = int'(multiframe[2:0]);
    shifted = '0;
    for (int r = 0; r < 16; r++) begin
      if (row == 4'(r)) begin
        shifted = 7'(field_first_parity(r)) + 7'(field_lane);
        owner = int'(field_first_codeword(r)) + int'(shifted[6:4]);
        if (field_first_previous(r)) begin
          owner = owner - OUTER_CODEWORDS;
        end
      end
    end
    if (owner < 0) begin
      owner = owner + OUTER_CODEWORDS;
      owner_multiframe = owner_multiframe - 1;
    end
    record = records[record_of(3'(owner), 3'(owner_multiframe))];
    if (record.corrected && record.codeword == 6'(owner) && record.multiframe == 3'(owner_multiframe)) begin
      for (int e = 0; e < OUTER_T; e++) begin
        if (record.entries[e].position == 10'(OUTER_DATA) + 10'(shifted[3:0])) begin
          field_value = field_value | record.entries[e].value;
        end
      end
    end
  end

  logic [5:0] row_used;

  always_comb begin
    row_used = '0;
    for (int r = 0; r < 16; r++) begin
      if (row == 4'(r)) begin
        row_used = field_used(r);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      field <= '0;
    end else if (word_index < 7'(FIELD_LANES)) begin
      field[field_lane] <= (valid && field_lane < row_used) ? field_value : '0;
    end
  end

  // mask in rx_data bit order
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outer_mask <= '0;
    end else begin
      outer_mask <= '0;
      for (int p = 0; p < 8; p++) begin
        for (int g = 0; g < 4; g++) begin
          outer_mask[319 - 10 * (4 * p + g) -: 10] <= (4'(p) < split) ? slot_values[g + 1][p] : slot_values[g][p];
        end
      end
      if (valid && word_index == 7'(FIELD_FIRST_WORD)) begin
        for (int lane = 0; lane < 12; lane++) begin
          outer_mask[319 - 10 * (20 + lane) -: 10] <= field[lane];
        end
      end
      if (valid && word_index == 7'(FIELD_FIRST_WORD + 1)) begin
        for (int lane = 0; lane < 32; lane++) begin
          outer_mask[319 - 10 * lane -: 10] <= field[12 + lane];
        end
      end
      if (valid && word_index == 7'(FIELD_FIRST_WORD + 2)) begin
        for (int lane = 0; lane < 16; lane++) begin
          outer_mask[319 - 10 * lane -: 10] <= field[44 + lane];
        end
      end
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) !(open_valid && lives[open_record] != '0))
  else $error("record reopened while a query still needs it");

endmodule
