package rs_pkg;

  import gf10_pkg::*;
  import efec_tables_pkg::*;
  import efec_pkg::ROW_WORDS;
  import efec_pkg::QUERY_DELAY;

  // code geometry
  localparam int OUTER_CODEWORDS = 51;
  localparam int OUTER_LENGTH = 976;
  localparam int OUTER_DATA = 960;
  localparam int OUTER_SYNDROMES = 16;
  localparam int OUTER_T = 8;
  localparam int BLOCK_QUADS = 240;
  localparam int DATA_LANES = 3060;
  localparam int FIELD_LANES = 60;
  localparam int MULTIFRAME_WORDS = 1632;
  localparam int LAST_DATA_WORD = 95;

  // sets go round in codeword order. At most 14 codewords are open at once, and 51 is 9 modulo 14, so the
  // set of codeword c of a multiframe is c plus that multiframe's base, each base 9 more than the last.
  localparam int SET_COUNT = 14;
  localparam int SET_MULTIFRAME_STEP = OUTER_CODEWORDS % SET_COUNT;

  // records are taken in start order, one every 32 cycles. A record is opened with its locator, 18 cycles
  // after the start, and read for at most 193 cycles, so eight records reused every 256 cycles are enough.
  localparam int RECORD_COUNT = 8;
  localparam int RECORD_OPEN = 18;

  typedef symbol_t [0:OUTER_SYNDROMES-1] syndromes_t;
  typedef symbol_t [0:OUTER_T] locator_t;
  typedef symbol_t [0:OUTER_T-1] evaluator_t;

  typedef struct packed {
    logic [9:0] position;
    symbol_t    value;
  } correction_t;

  typedef correction_t [0:OUTER_T-1] corrections_t;

  typedef struct packed {
    logic         corrected;
    logic [5:0]   codeword;
    logic [2:0]   multiframe;
    corrections_t entries;
  } record_t;

  // (set + step) modulo 14 for steps from -56 to 143, reduced by 112, 56, 28 and 14
  function automatic logic [4:0] set_add(logic [4:0] set, int step);
    logic [7:0] sum;
    sum = 8'(set) + 8'(step + 4 * SET_COUNT);
    for (int k = 3; k >= 0; k--) begin
      if (sum >= 8'(SET_COUNT << k)) begin
        sum = sum - 8'(SET_COUNT << k);
      end
    end
    return 5'(sum);
  endfunction

  // set of codeword c in a multiframe that lies a given number of multiframes back
  function automatic logic [4:0] set_of(logic [4:0] base, logic [5:0] codeword, int back);
    return set_add(base, int'(codeword) - back * SET_MULTIFRAME_STEP);
  endfunction

  // 51 is 3 modulo 8, so the record follows from the low three bits of the codeword and of the multiframe
  function automatic logic [2:0] record_of(logic [2:0] codeword, logic [2:0] multiframe);
    return codeword + {multiframe[1:0], 1'b0} + multiframe;
  endfunction

  // cycles from the open of a codeword's record to the read of the last query that needs it, which is the
  // word of its last data symbol or the gather of its last parity lane, whichever comes later. The query
  // stage reads the records a cycle after the query.
  function automatic logic [0:OUTER_CODEWORDS-1][7:0] record_lives();
    logic [0:OUTER_CODEWORDS-1][12:0] last;
    logic [0:OUTER_CODEWORDS-1][7:0]  lives;
    int                               gather;
    int                               opened;
    for (int c = 0; c < OUTER_CODEWORDS; c++) begin
      last[c] = 13'(OUTER_LAST_DATA[c]);
    end
    for (int i = 0; i < 16 * FIELD_LANES; i++) begin
      if (OUTER_FIELD_USED[i] == 1'b1 && OUTER_FIELD_PARITY[i] == 4'd15) begin
        gather = ROW_WORDS * (i / FIELD_LANES) + i % FIELD_LANES
               + MULTIFRAME_WORDS * int'(OUTER_FIELD_PREVIOUS_MF[i]);
        if (gather > int'(last[OUTER_FIELD_CODEWORD[i]])) begin
          last[OUTER_FIELD_CODEWORD[i]] = 13'(gather);
        end
      end
    end
    for (int c = 0; c < OUTER_CODEWORDS; c++) begin
      opened = int'(OUTER_KE_START[c]) + MULTIFRAME_WORDS * int'(OUTER_KE_START_MF[c]) + RECORD_OPEN;
      lives[c] = 8'(int'(last[c]) + QUERY_DELAY + 1 - opened);
    end
    return lives;
  endfunction

  // syndromes times alpha^(step j), j = 0..15
  function automatic syndromes_t scale_syndromes(syndromes_t value, int step);
    syndromes_t result;
    for (int j = 0; j < OUTER_SYNDROMES; j++) begin
      result[j] = gf10_scale(value[j], step * j);
    end
    return result;
  endfunction

  // outer field of a multiframe row: the used lanes are a prefix, owned by consecutive codewords
  function automatic logic [5:0] field_used(int row);
    int count;
    count = 0;
    for (int lane = 0; lane < FIELD_LANES; lane++) begin
      if (OUTER_FIELD_USED[FIELD_LANES * row + lane]) begin
        count = count + 1;
      end
    end
    return 6'(count);
  endfunction

  function automatic logic [5:0] field_first_codeword(int row);
    return OUTER_FIELD_CODEWORD[FIELD_LANES * row];
  endfunction

  function automatic logic [3:0] field_first_parity(int row);
    return OUTER_FIELD_PARITY[FIELD_LANES * row];
  endfunction

  function automatic logic field_first_previous(int row);
    return OUTER_FIELD_PREVIOUS_MF[FIELD_LANES * row];
  endfunction

  // first codeword whose key equation starts in a multiframe
  function automatic logic [5:0] first_start_codeword();
    logic [5:0] best;
    best = '0;
    for (int c = 1; c < OUTER_CODEWORDS; c++) begin
      if (OUTER_KE_START[c] < OUTER_KE_START[best]) begin
        best = 6'(c);
      end
    end
    return best;
  endfunction

endpackage
