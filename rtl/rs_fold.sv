module rs_fold
  import gf10_pkg::*;
  import rs_pkg::*;
  import efec_tables_pkg::*;
#(
    parameter int BUS_ENGINES = 1
) (
    input  logic                 clk,
    input  logic                 rst_n,

    input  logic                 list_valid,
    input  logic [3:0]           list_row,
    input  logic [1:0]           list_mf,
    input  logic [3:0]           list_count,
    input  logic [0:7][14:0]     list_pos,
    output logic                 list_ready,
    output logic                 fold_done,
    output logic                 fold_accept,

    input  logic                 now_locked,
    input  logic [10:0]          now_cycle,
    input  logic [1:0]           now_mf,
    input  logic [4:0]           now_base,

    input  logic [1:0]                        hold,
    output logic [1:0][BUS_ENGINES-1:0]       fold_valid,
    output logic [1:0][BUS_ENGINES-1:0][4:0]  fold_set,
    output syndromes_t [1:0][BUS_ENGINES-1:0] fold_value
);

  // a list is accepted only if every codeword it touches starts its key equation at least this many
  // cycles after the position leaves the decode. On a bus with one engine that covers the rest of the
  // decode and the answer (4), the folds of the three older slots (24) and its own (8), bus holds for
  // closing and parity writes (up to 20) and the engine (4), with the rest kept as reserve. Two engines
  // on a bus halve the fold cycles.
  localparam int FOLD_MARGIN = 64;

  typedef struct packed {
    logic       fold;
    logic       late;
    logic [4:0] set;
    logic [9:0] exponent;
    logic [3:0] bit_index;
  } target_t;

  // decode of one row bit position in eight steps: four for lane = position / 10, quad within the row,
  // block, codeword, deadline
  typedef struct packed {
    logic [11:0] high;
    logic [10:0] sum;
  } product_step_t;

  typedef struct packed {
    logic [11:0] high;
    logic [3:0]  upper;
    logic [7:0]  rest;
  } rest_step_t;

  typedef struct packed {
    logic [11:0] high;
    logic [3:0]  upper;
    logic [7:0]  rest;
    logic [4:0]  quotient;
  } divide_step_t;

  typedef struct packed {
    logic [11:0] lane;
    logic [3:0]  bit_index;
  } lane_step_t;

  typedef struct packed {
    logic       data;
    logic       field;
    logic [3:0] bit_index;
    logic [9:0] quad;
    logic [1:0] group;
    logic [5:0] field_lane;
  } quad_step_t;

  typedef struct packed {
    logic       data;
    logic       field;
    logic [3:0] bit_index;
    logic [2:0] step;
    logic [7:0] quad_in_block;
    logic [1:0] group;
    logic [5:0] field_lane;
  } block_step_t;

  typedef struct packed {
    logic       fold;
    logic [5:0] owner;
    logic       previous;
    logic [9:0] exponent;
    logic [3:0] bit_index;
  } owner_step_t;

  // position = 1024 upper + lower, so position / 10 = 102 upper + (4 upper + lower) / 10
  function automatic product_step_t product_step(logic [14:0] position);
    product_step_t result;
    result.high = 12'(position[14:10]) * 12'd102;
    result.sum = {4'd0, position[14:10], 2'b00} + {1'b0, position[9:0]};
    return result;
  endfunction

  // sum = 128 upper + lower, so sum / 10 = 12 upper + rest / 10 with rest = 8 upper + lower <= 191,
  // and rest / 10 = rest * 205 >> 11 over that range
  function automatic rest_step_t rest_step(product_step_t value);
    rest_step_t result;
    result.high = value.high;
    result.upper = value.sum[10:7];
    result.rest = {value.sum[10:7], 3'b000} + {1'b0, value.sum[6:0]};
    return result;
  endfunction

  function automatic divide_step_t divide_step(rest_step_t value);
    divide_step_t result;
    result.high = value.high;
    result.upper = value.upper;
    result.rest = value.rest;
    result.quotient = 5'(((16'(value.rest) << 7) + (16'(value.rest) << 6) + (16'(value.rest) << 3)
                        + (16'(value.rest) << 2) + 16'(value.rest)) >> 11);
    return result;
  endfunction

  function automatic lane_step_t lane_step(divide_step_t value);
    lane_step_t result;
    logic [3:0] remainder;
    remainder = value.rest[3:0] - {value.quotient[0], 3'b000} - {value.quotient[2:0], 1'b0};
    result.lane = value.high + {6'd0, value.upper, 2'b00} + {5'd0, value.upper, 3'b000} + 12'(value.quotient);
    result.bit_index = 4'd9 - remainder;
    return result;
  endfunction

  // constants of the list's row, looked up once at intake
  typedef struct packed {
    logic [5:0] first_block;
    logic [5:0] used;
    logic [3:0] first_parity;
    logic [5:0] first_codeword;
    logic       first_previous;
  } row_info_t;

  function automatic row_info_t row_info_of(logic [3:0] row);
    row_info_t result;
    result = '0;
    for (int r = 0; r < 16; r++) begin
      if (row == 4'(r)) begin
        result.first_block = 6'((765 * r) / BLOCK_QUADS);
        result.used = field_used(r);
        result.first_parity = field_first_parity(r);
        result.first_codeword = field_first_codeword(r);
        result.first_previous = field_first_previous(r);
      end
    end
    return result;
  endfunction

  function automatic logic [7:0] row_offset_of(logic [3:0] row);
    logic [7:0] result;
    result = '0;
    for (int r = 0; r < 16; r++) begin
      if (row == 4'(r)) begin
        result = 8'((765 * r) % BLOCK_QUADS);
      end
    end
    return result;
  endfunction

  function automatic quad_step_t quad_step(lane_step_t value, logic [7:0] row_offset);
    quad_step_t result;
    result.bit_index = value.bit_index;
    result.data = value.lane < 12'(DATA_LANES);
    result.field = !result.data && (value.lane < 12'(DATA_LANES + FIELD_LANES));
    result.quad = 10'(row_offset) + 10'(value.lane[11:2]);
    result.group = value.lane[1:0];
    result.field_lane = 6'(value.lane - 12'(DATA_LANES));
    return result;
  endfunction

  function automatic block_step_t block_step(quad_step_t value);
    block_step_t result;
    int          step;
    step = 0;
    for (int k = 1; k <= 4; k++) begin
      if (value.quad >= 10'(BLOCK_QUADS * k)) begin
        step = k;
      end
    end
    result.data = value.data;
    result.field = value.field;
    result.bit_index = value.bit_index;
    result.step = 3'(step);
    result.quad_in_block = 8'(value.quad - 10'(BLOCK_QUADS * step));
    result.group = value.group;
    result.field_lane = value.field_lane;
    return result;
  endfunction

  function automatic owner_step_t owner_step(block_step_t value, row_info_t row_info);
    owner_step_t       result;
    logic signed [7:0] owner;
    logic [6:0]        shifted;
    result = '0;
    result.bit_index = value.bit_index;
    owner = '0;
    shifted = 7'(row_info.first_parity) + 7'(value.field_lane);
    if (value.data) begin
      owner = $signed({2'b00, row_info.first_block}) + $signed({5'd0, value.step}) - $signed({6'd0, value.group});
      result.exponent = 10'(OUTER_LENGTH - 1) - (10'(value.quad_in_block) + 10'(value.group) * 10'(BLOCK_QUADS));
      result.fold = 1'b1;
    end else if (value.field && value.field_lane < row_info.used) begin
      owner = $signed({2'b00, row_info.first_codeword}) + $signed({5'd0, shifted[6:4]})
            - (row_info.first_previous ? $signed(8'(OUTER_CODEWORDS)) : 8'sd0);
      result.exponent = 10'(4'd15 - shifted[3:0]);
      result.fold = 1'b1;
    end
    if (owner < 0) begin
      owner = owner + $signed(8'(OUTER_CODEWORDS));
      result.previous = 1'b1;
    end
    result.owner = owner[5:0];
    return result;
  endfunction

  typedef struct packed {
    logic               fold;
    logic signed [13:0] start;
    logic [4:0]         set;
    logic [9:0]         exponent;
    logic [3:0]         bit_index;
  } schedule_step_t;

  // key-equation start of the owner in cycles of the list's multiframe. The base and mf_behind are
  // taken in one cycle, so the set is right across a multiframe start.
  function automatic schedule_step_t schedule_step(owner_step_t value, logic [1:0] mf_behind, logic [4:0] base);
    schedule_step_t result;
    result.fold = value.fold;
    result.start = 14'(int'(OUTER_KE_START[value.owner])
                 + MULTIFRAME_WORDS * (int'(OUTER_KE_START_MF[value.owner]) - int'(value.previous)));
    result.set = set_of(base, value.owner, int'(mf_behind) + int'(value.previous));
    result.exponent = value.exponent;
    result.bit_index = value.bit_index;
    return result;
  endfunction

  function automatic target_t deadline_step(schedule_step_t value, logic [1:0] mf_behind, logic [10:0] cycle,
                                            logic locked);
    target_t            target;
    logic signed [13:0] ahead;
    ahead = value.start - 14'(MULTIFRAME_WORDS * int'(mf_behind)) - $signed({3'b000, cycle});
    target.fold = value.fold;
    target.late = locked && value.fold && (ahead < $signed(14'(FOLD_MARGIN)));
    target.set = value.set;
    target.exponent = value.exponent;
    target.bit_index = value.bit_index;
    return target;
  endfunction

  // list slots, taken, answered and released in ring order
  localparam int SLOTS = 4;

  typedef struct packed {
    logic [1:0] slot;
    logic       last;
    logic [1:0] present;
    logic [1:0] pair;
    logic [1:0] multiframe;
  } context_t;

  logic [2:0]       take_pointer;
  logic [2:0]       answer_pointer;
  logic [2:0]       release_pointer;
  logic [1:0][2:0]  bus_pointer;
  target_t [SLOTS-1:0][0:7] targets;
  logic [SLOTS-1:0][7:0]    pending;
  logic [SLOTS-1:0]         decoded;
  logic             take;
  logic             answer;
  logic             accept;

  // list intake, two positions a cycle into the decode
  logic              busy;
  logic [1:0]        slot;
  row_info_t         row;
  logic [7:0]        row_offset;
  logic [1:0]        multiframe;
  logic [3:0]        count;
  logic [0:7][14:0]  positions;
  logic [2:0]        step;
  logic              last_pair;

  assign list_ready = !busy && (take_pointer - release_pointer) != 3'(SLOTS);
  assign take = list_valid && list_ready;
  assign last_pair = {1'b0, step, 1'b0} + 5'd2 >= {1'b0, count};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      slot <= '0;
      row <= '0;
      row_offset <= '0;
      multiframe <= '0;
      count <= '0;
      positions <= '0;
      step <= '0;
    end else if (take) begin
      busy <= 1'b1;
      slot <= take_pointer[1:0];
      row <= row_info_of(list_row);
      row_offset <= row_offset_of(list_row);
      multiframe <= list_mf;
      count <= list_count;
      positions <= list_pos;
      step <= '0;
    end else if (busy) begin
      busy <= !last_pair;
      step <= step + 3'd1;
      positions <= {positions[2:7], 30'd0};
    end
  end

  // decode pipeline, each pair with its list's constants
  logic [7:0]              stage_valid;
  context_t [7:0]          stage_context;
  logic [3:0][7:0]         stage_row_offset;
  row_info_t [5:0]         stage_row;
  product_step_t [1:0]     product_values;
  rest_step_t [1:0]        rest_values;
  divide_step_t [1:0]      divide_values;
  lane_step_t [1:0]        lane_values;
  quad_step_t [1:0]        quad_values;
  block_step_t [1:0]       block_values;
  owner_step_t [1:0]       owner_values;
  schedule_step_t [1:0]    schedule_values;
  context_t                issue_context;

  always_comb begin
    issue_context.slot = slot;
    issue_context.last = last_pair;
    issue_context.present[0] = {1'b0, step, 1'b0} < {1'b0, count};
    issue_context.present[1] = {1'b0, step, 1'b1} < {1'b0, count};
    issue_context.pair = step[1:0];
    issue_context.multiframe = multiframe;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_context <= '0;
      stage_row_offset <= '0;
      stage_row <= '0;
      product_values <= '0;
      rest_values <= '0;
      divide_values <= '0;
      lane_values <= '0;
      quad_values <= '0;
      block_values <= '0;
      owner_values <= '0;
      schedule_values <= '0;
    end else begin
      stage_valid <= {stage_valid[6:0], busy};
      stage_context <= {stage_context[6:0], issue_context};
      stage_row_offset <= {stage_row_offset[2:0], row_offset};
      stage_row <= {stage_row[4:0], row};
      for (int h = 0; h < 2; h++) begin
        product_values[h] <= product_step(positions[h]);
        rest_values[h] <= rest_step(product_values[h]);
        divide_values[h] <= divide_step(rest_values[h]);
        lane_values[h] <= lane_step(divide_values[h]);
        quad_values[h] <= quad_step(lane_values[h], stage_row_offset[3]);
        block_values[h] <= block_step(quad_values[h]);
        owner_values[h] <= owner_step(block_values[h], stage_row[5]);
        schedule_values[h] <= schedule_step(owner_values[h], now_mf - stage_context[6].multiframe, now_base);
      end
    end
  end

  // targets of each slot; a slot is decoded once its last pair is through
  context_t done_context;

  assign done_context = stage_context[7];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      targets <= '0;
      decoded <= '0;
    end else begin
      if (take) begin
        decoded[take_pointer[1:0]] <= 1'b0;
        for (int i = 0; i < 8; i++) begin
          targets[take_pointer[1:0]][i].fold <= 1'b0;
          targets[take_pointer[1:0]][i].late <= 1'b0;
        end
      end
      if (stage_valid[7]) begin
        for (int h = 0; h < 2; h++) begin
          if (done_context.present[h]) begin
            targets[done_context.slot][{done_context.pair, 1'(h)}] <=
                deadline_step(schedule_values[h], now_mf - done_context.multiframe, now_cycle, now_locked);
          end
        end
        if (done_context.last) begin
          decoded[done_context.slot] <= 1'b1;
        end
      end
    end
  end

  // answers in the order the lists were taken
  assign answer = answer_pointer != take_pointer && decoded[answer_pointer[1:0]];

  always_comb begin
    accept = 1'b1;
    for (int i = 0; i < 8; i++) begin
      if (targets[answer_pointer[1:0]][i].late) begin
        accept = 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fold_done <= 1'b0;
      fold_accept <= 1'b0;
    end else begin
      fold_done <= answer;
      if (answer) begin
        fold_accept <= accept;
      end
    end
  end

  // dispatch, the lowest waiting folds of the oldest slot that still has folds for the bus, one for each
  // of its engines, none to a bus held for a closing or parity write
  logic [1:0][BUS_ENGINES-1:0]      engine_valid;
  logic [1:0][BUS_ENGINES-1:0][2:0] engine_entry;
  logic [1:0]                       bus_advance;
  logic                             release_slot;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      logic [7:0] left;
      for (int i = 0; i < 8; i++) begin
        left[i] = pending[bus_pointer[b][1:0]][i] && targets[bus_pointer[b][1:0]][i].set[0] == 1'(b);
      end
      for (int e = 0; e < BUS_ENGINES; e++) begin
        engine_valid[b][e] = 1'b0;
        engine_entry[b][e] = '0;
        for (int i = 7; i >= 0; i--) begin
          if (left[i] && !hold[b]) begin
            engine_valid[b][e] = 1'b1;
            engine_entry[b][e] = 3'(i);
          end
        end
        if (engine_valid[b][e]) begin
          left[engine_entry[b][e]] = 1'b0;
        end
      end
      bus_advance[b] = bus_pointer[b] != answer_pointer && left == '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
    end else begin
      if (answer) begin
        for (int i = 0; i < 8; i++) begin
          pending[answer_pointer[1:0]][i] <= accept && targets[answer_pointer[1:0]][i].fold;
        end
      end
      for (int b = 0; b < 2; b++) begin
        for (int e = 0; e < BUS_ENGINES; e++) begin
          if (engine_valid[b][e]) begin
            pending[bus_pointer[b][1:0]][engine_entry[b][e]] <= 1'b0;
          end
        end
      end
    end
  end

  // a slot is free once both buses are past it
  assign release_slot = release_pointer != bus_pointer[0] && release_pointer != bus_pointer[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      take_pointer <= '0;
      answer_pointer <= '0;
      release_pointer <= '0;
      bus_pointer <= '0;
    end else begin
      if (take) begin
        take_pointer <= take_pointer + 3'd1;
      end
      if (answer) begin
        answer_pointer <= answer_pointer + 3'd1;
      end
      if (release_slot) begin
        release_pointer <= release_pointer + 3'd1;
      end
      for (int b = 0; b < 2; b++) begin
        if (bus_advance[b]) begin
          bus_pointer[b] <= bus_pointer[b] + 3'd1;
        end
      end
    end
  end

  // fold engines of each bus, each driving its own lane of the bus
  for (genvar b = 0; b < 2; b++) begin : g_bus
    for (genvar e = 0; e < BUS_ENGINES; e++) begin : g_engine
      rs_fold_engine u_engine (
          .clk         (clk),
          .rst_n       (rst_n),
          .in_valid    (engine_valid[b][e]),
          .in_set      (targets[bus_pointer[b][1:0]][engine_entry[b][e]].set),
          .in_exponent (targets[bus_pointer[b][1:0]][engine_entry[b][e]].exponent),
          .in_bit      (targets[bus_pointer[b][1:0]][engine_entry[b][e]].bit_index),
          .out_valid   (fold_valid[b][e]),
          .out_set     (fold_set[b][e]),
          .out_value   (fold_value[b][e])
      );
    end
  end

endmodule
