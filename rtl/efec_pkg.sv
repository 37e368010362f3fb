package efec_pkg;

  // line format
  localparam int WORD_BITS = 320;
  localparam int ROW_WORDS = 102;
  localparam int FRAME_ROWS = 4;
  localparam int MULTIFRAME_ROWS = 16;

  // MFAS low bits in the frame-start word (row bits 54 and 55)
  localparam int MFAS_BIT1 = WORD_BITS - 1 - 54;
  localparam int MFAS_BIT0 = WORD_BITS - 1 - 55;

  // latency from the rx_data sampling edge to the tx_data launching edge
  localparam int THROUGH_LATENCY = 512;
  localparam int QUERY_DELAY = 505;
  localparam int MASK_LATENCY = 2;
  localparam int MERGE_LATENCY = 1;
  localparam int REENCODER_LATENCY = 1;
  localparam int INJECTOR_LATENCY = 1;

  // the in-side bus is the second register after the pins, and tx_data has its own register
  localparam int INPUT_STAGES = 2;
  localparam int TAIL_STAGES = THROUGH_LATENCY - (INPUT_STAGES - 1) - QUERY_DELAY - MASK_LATENCY;
  localparam int OUTPUT_PADDING = TAIL_STAGES - MERGE_LATENCY - REENCODER_LATENCY - INJECTOR_LATENCY - 1;

  // store distance between write and read of a word
  localparam int STORE_DEPTH = 512;
  localparam int STORE_DISTANCE = QUERY_DELAY - 1;

  typedef struct packed {
    logic        sof;
    logic        frame_locked;
    logic        mf_locked;
    logic [3:0]  row;
    logic [6:0]  word_index;
    logic [15:0] mf_count;
  } pos_t;

endpackage
