package efec_tb_pkg;

  // line format
  localparam int WORD_BITS = 320;
  localparam int ROW_WORDS = 102;
  localparam int ROW_BITS = 32640;
  localparam int ROW_LANES = 3264;
  localparam int FRAME_ROWS = 4;
  localparam int MF_ROWS = 16;
  localparam int MF_WORDS = MF_ROWS * ROW_WORDS;
  localparam int INFO_BITS = 30592;
  localparam int DATA_LANES = 3060;
  localparam int FIELD_LANES = 60;
  localparam int INNER_ZONE = 31200;
  localparam int LATENCY = 512;

  // inner code
  localparam int INNER_CODEWORDS = 16;
  localparam int INNER_INFO = 1950;
  localparam int INNER_PARITY = 88;
  localparam int INNER_LENGTH = 2040;
  localparam int INNER_T = 8;

  // outer code
  localparam int OUTER_CODEWORDS = 51;
  localparam int OUTER_DATA = 960;
  localparam int OUTER_PARITY = 16;
  localparam int OUTER_T = 8;

  // the block under test is built with this value
`ifdef BENCH_CHIEN_POSITIONS
  localparam int CHIEN_POSITIONS = `BENCH_CHIEN_POSITIONS;
`else
  localparam int CHIEN_POSITIONS = 40;
`endif

  typedef logic [WORD_BITS-1:0] word_t;
  typedef word_t row_t [ROW_WORDS];

  function automatic logic get_bit(const ref row_t row, input int position);
    return row[position / WORD_BITS][WORD_BITS - 1 - position % WORD_BITS];
  endfunction

  function automatic void flip_bit(ref row_t row, input int position);
    row[position / WORD_BITS][WORD_BITS - 1 - position % WORD_BITS] ^= 1'b1;
  endfunction

  function automatic void put_bit(ref row_t row, input int position, input logic value);
    row[position / WORD_BITS][WORD_BITS - 1 - position % WORD_BITS] = value;
  endfunction

  function automatic int get_lane(const ref row_t row, input int lane);
    return int'(row[lane / 32][WORD_BITS - 1 - 10 * (lane % 32) -: 10]);
  endfunction

  function automatic void put_lane(ref row_t row, input int lane, input int value);
    row[lane / 32][WORD_BITS - 1 - 10 * (lane % 32) -: 10] = value[9:0];
  endfunction

  // inner codeword of a row bit
  function automatic int inner_codeword_of(input int position);
    if (position < INNER_CODEWORDS * INNER_INFO)
      return position / INNER_INFO;
    return (position - INNER_ZONE) / 90;
  endfunction

  function automatic int floor_div(input longint value, input longint divisor);
    longint quotient;
    quotient = value / divisor;
    if (value < 0 && quotient * divisor != value)
      quotient = quotient - 1;
    return int'(quotient);
  endfunction

  function automatic int floor_mod(input longint value, input longint divisor);
    return int'(value - longint'(floor_div(value, divisor)) * divisor);
  endfunction

  `include "line_encoder.svh"

endpackage
