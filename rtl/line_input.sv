module line_input
  import efec_pkg::*;
(
    input  logic                 clk,
    input  logic                 rst_n,

    input  logic [WORD_BITS-1:0] rx_data,
    input  logic                 rx_sof,

    output logic [WORD_BITS-1:0] in_word,
    output pos_t                 in_pos,
    output pos_t                 out_pos,

    output logic                 frame_slip,
    output logic                 mf_lock_loss
);

  localparam int STATE_BITS = $bits(pos_t) - 1;
  localparam int QUEUE_DEPTH = 8;
  localparam logic [8:0] DUE_OFFSET = 9'(QUERY_DELAY - 1);

  typedef logic [STATE_BITS-1:0] state_t;

  typedef struct packed {
    logic [8:0] due;
    state_t     state;
  } change_t;

  // position of the next word when nothing unusual happens
  function automatic state_t advance(state_t current_state);
    pos_t current;
    pos_t result;
    current = {1'b0, current_state};
    result = current;
    if (current.frame_locked) begin
      if (current.word_index == 7'(ROW_WORDS - 1)) begin
        result.word_index = 7'd0;
        result.row = current.row + 4'd1;
      end else begin
        result.word_index = current.word_index + 7'd1;
      end
      if (current.mf_locked && result.row == 4'd0 && result.word_index == 7'd0) begin
        result.mf_count = current.mf_count + 16'd1;
      end
    end
    return result[STATE_BITS-1:0];
  endfunction

  // pin registers
  logic [WORD_BITS-1:0] data_pin;
  logic                 sof_pin;

  always_ff @(posedge clk) begin
    data_pin <= rx_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sof_pin <= 1'b0;
    end else begin
      sof_pin <= rx_sof;
    end
  end

  // frame and multiframe flywheel
  logic [8:0] candidate;
  logic       candidate_valid;
  logic [1:0] previous_mfas;
  logic       previous_valid;
  logic [1:0] miss_count;

  pos_t       advanced;
  pos_t       next_pos;
  logic [8:0] advanced_offset;
  logic       advanced_start;
  logic [1:0] mfas;
  logic       frame_start;
  logic       restart;
  logic       next_slip;
  logic       next_lock_loss;
  logic [8:0] next_candidate;
  logic       next_candidate_valid;
  logic [1:0] next_previous_mfas;
  logic       next_previous_valid;
  logic [1:0] next_miss_count;

  assign advanced = {1'b0, advance(in_pos[STATE_BITS-1:0])};
  assign advanced_offset = {advanced.row[1:0], advanced.word_index};
  assign advanced_start = advanced_offset == 9'd0;
  assign mfas = {data_pin[MFAS_BIT1], data_pin[MFAS_BIT0]};

  always_comb begin
    next_pos = advanced;
    next_pos.sof = sof_pin;
    frame_start = 1'b0;
    restart = 1'b0;
    next_slip = 1'b0;
    next_lock_loss = 1'b0;
    next_candidate = candidate;
    next_candidate_valid = candidate_valid;
    next_previous_mfas = previous_mfas;
    next_previous_valid = previous_valid;
    next_miss_count = miss_count;

    // frame alignment
    if (!in_pos.frame_locked) begin
      if (sof_pin) begin
        next_pos.frame_locked = 1'b1;
        next_pos.row = 4'd0;
        next_pos.word_index = 7'd0;
        frame_start = 1'b1;
        restart = 1'b1;
      end
    end else if (sof_pin && !advanced_start) begin
      next_slip = 1'b1;
      if (candidate_valid && candidate == advanced_offset) begin
        next_pos.row = 4'd0;
        next_pos.word_index = 7'd0;
        next_pos.mf_locked = 1'b0;
        next_lock_loss = in_pos.mf_locked;
        next_miss_count = 2'd0;
        next_candidate_valid = 1'b0;
        frame_start = 1'b1;
        restart = 1'b1;
      end else begin
        next_candidate = advanced_offset;
        next_candidate_valid = 1'b1;
      end
    end else begin
      frame_start = advanced_start;
      if (!sof_pin && candidate_valid && candidate == advanced_offset) begin
        next_candidate_valid = 1'b0;
      end
    end

    // multiframe alignment on every frame start
    if (frame_start) begin
      if (!next_pos.mf_locked) begin
        if (previous_valid && !restart && previous_mfas == 2'd3 && mfas == 2'd0) begin
          next_pos.mf_locked = 1'b1;
          next_pos.row = 4'd0;
          next_pos.mf_count = in_pos.mf_count + 16'd1;
          next_miss_count = 2'd0;
        end
      end else if (mfas == next_pos.row[3:2]) begin
        next_miss_count = 2'd0;
      end else if (miss_count == 2'd2) begin
        next_pos.mf_locked = 1'b0;
        next_lock_loss = 1'b1;
        next_miss_count = 2'd0;
      end else begin
        next_miss_count = miss_count + 2'd1;
      end
      next_previous_mfas = mfas;
      next_previous_valid = 1'b1;
    end
  end

  logic change;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_pos <= '0;
      candidate <= 9'd0;
      candidate_valid <= 1'b0;
      previous_mfas <= 2'd0;
      previous_valid <= 1'b0;
      miss_count <= 2'd0;
      frame_slip <= 1'b0;
      mf_lock_loss <= 1'b0;
      change <= 1'b0;
    end else begin
      in_pos <= next_pos;
      candidate <= next_candidate;
      candidate_valid <= next_candidate_valid;
      previous_mfas <= next_previous_mfas;
      previous_valid <= next_previous_valid;
      miss_count <= next_miss_count;
      frame_slip <= next_slip;
      mf_lock_loss <= next_lock_loss;
      change <= next_pos[STATE_BITS-1:0] != advanced[STATE_BITS-1:0];
    end
  end

  always_ff @(posedge clk) begin
    in_word <= data_pin;
  end

  // the out side advances exactly as the in side did between changes, so only the positions that broke
  // the count are queued, each with the cycle at which the out side must load it
  logic [8:0]                     tick;
  change_t                        queue [QUEUE_DEPTH];
  logic [$clog2(QUEUE_DEPTH)-1:0] queue_head;
  logic [$clog2(QUEUE_DEPTH)-1:0] queue_tail;
  logic [$clog2(QUEUE_DEPTH):0]   queue_count;
  logic                           queue_pop;
  state_t                         out_state;

  assign queue_pop = queue_count != '0 && queue[queue_head].due == tick;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tick <= 9'd0;
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
      out_state <= '0;
    end else begin
      tick <= tick + 9'd1;
      if (change) begin
        queue_tail <= queue_tail + 1'b1;
      end
      if (queue_pop) begin
        queue_head <= queue_head + 1'b1;
      end
      queue_count <= queue_count + {3'd0, change} - {3'd0, queue_pop};
      if (queue_pop) begin
        out_state <= queue[queue_head].state;
      end else begin
        out_state <= advance(out_state);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (change) begin
      queue[queue_tail] <= '{due: tick + DUE_OFFSET, state: in_pos[STATE_BITS-1:0]};
    end
  end

  // raw frame start delay for tx_sof, which must follow rx_sof even where the flywheel ignores it
  logic [QUERY_DELAY-1:0] sof_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sof_delay <= '0;
    end else begin
      sof_delay <= {sof_delay[QUERY_DELAY-2:0], in_pos.sof};
    end
  end

  always_comb begin
    out_pos = {1'b0, out_state};
    out_pos.sof = sof_delay[QUERY_DELAY-1];
  end

  // at most five changes fall within one query delay
  queue_bound : assert property (@(posedge clk) disable iff (!rst_n) !(change && queue_count == 4'(QUEUE_DEPTH) && !queue_pop));

endmodule
