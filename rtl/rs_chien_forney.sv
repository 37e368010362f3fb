module rs_chien_forney
  import gf10_pkg::*;
  import rs_pkg::*;
(
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        load_valid,
    input  locator_t    locator,
    input  logic [4:0]  locator_length,
    input  logic [5:0]  load_codeword,
    input  logic [15:0] load_mf,
    input  logic        evaluator_valid,
    input  evaluator_t  evaluator,

    output logic        open_valid,
    output logic [2:0]  open_record,
    output logic [5:0]  open_codeword,
    output logic [2:0]  open_mf,

    output logic        entry_valid,
    output logic [2:0]  entry_record,
    output logic [2:0]  entry_number,
    output correction_t entry,

    output logic        result_valid,
    output logic [2:0]  result_record,
    output logic        result_corrected,
    output logic [3:0]  result_count,
    output logic [5:0]  result_codeword,
    output logic [15:0] result_mf
);

  localparam int POSITIONS = 32;
  localparam int CHIEN_CYCLES = (OUTER_LENGTH + POSITIONS - 1) / POSITIONS;
  localparam int QUEUE_DEPTH = 8;

  function automatic symbol_t alpha_of_cycle(logic [4:0] cycle);
    symbol_t value;
    value = '0;
    for (int i = 0; i < 32; i++) begin
      if (cycle == 5'(i)) begin
        value = gf10_alpha(POSITIONS * i + (1023 - (OUTER_LENGTH - 1)));
      end
    end
    return value;
  endfunction

  function automatic symbol_t alpha_of_lane(logic [4:0] lane);
    symbol_t value;
    value = '0;
    for (int i = 0; i < 32; i++) begin
      if (lane == 5'(i)) begin
        value = gf10_alpha(i);
      end
    end
    return value;
  endfunction

  // codewords in flight: one in the search, the one before it possibly still in the Forney pipeline
  logic             tag;
  logic [1:0]       omega_ready;
  logic [1:0][2:0]  record;
  logic [1:0][2:0]  written;
  evaluator_t [1:0] omega;
  symbol_t [1:0][0:3] odd;
  logic [1:0][3:0]  degree;
  logic [3:0]       roots;
  logic [1:0][5:0]  codeword;
  logic [1:0][15:0] multiframe;
  logic [3:0]       load_degree;

  // a locator whose degree differs from its register length is refused by forcing degree 0
  always_comb begin
    load_degree = '0;
    for (int i = 1; i <= OUTER_T; i++) begin
      if (locator[i] != '0) begin
        load_degree = 4'(i);
      end
    end
    if (5'(load_degree) != locator_length) begin
      load_degree = '0;
    end
  end

  // Chien search over the 976 positions, first position first
  logic        chien_clk;
  logic        chien_running;
  logic [4:0]  chien_cycle;
  logic        chien_tag;
  locator_t    terms;
  logic [31:0] root_mask;
  logic [5:0]  root_count;

  clock_gate u_chien_gate (
      .clk         (clk),
      .enable      (load_valid || chien_running),
      .test_enable (scan_en),
      .gated_clk   (chien_clk)
  );

  logic [31:0] found_mask;
  logic [4:0]  found_cycle;
  logic        found_tag;
  logic        found_valid;
  logic        found_first;
  logic        found_last;

  always_ff @(posedge chien_clk or negedge rst_n) begin
    if (!rst_n) begin
      terms <= '0;
    end else if (load_valid) begin
      for (int k = 0; k <= OUTER_T; k++) begin
        terms[k] <= gf10_scale(locator[k], k * (1023 - (OUTER_LENGTH - 1)));
      end
    end else begin
      for (int k = 0; k <= OUTER_T; k++) begin
        terms[k] <= gf10_scale(terms[k], k * POSITIONS);
      end
    end
  end

  always_comb begin
    for (int p = 0; p < POSITIONS; p++) begin
      symbol_t sum;
      sum = '0;
      for (int k = 0; k <= OUTER_T; k++) begin
        sum = sum ^ gf10_scale(terms[k], k * p);
      end
      root_mask[p] = chien_running && (degree[chien_tag] != '0) && (sum == '0)
                  && ((chien_cycle != 5'(CHIEN_CYCLES - 1)) || (p < OUTER_LENGTH - POSITIONS * (CHIEN_CYCLES - 1)));
    end
  end

  always_comb begin
    root_count = '0;
    for (int p = 0; p < POSITIONS; p++) begin
      root_count = root_count + 6'(found_mask[p]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chien_running <= 1'b0;
      chien_cycle <= '0;
      chien_tag <= 1'b0;
    end else if (load_valid) begin
      chien_running <= 1'b1;
      chien_cycle <= '0;
      chien_tag <= tag;
    end else if (chien_running) begin
      chien_cycle <= chien_cycle + 5'd1;
      if (chien_cycle == 5'(CHIEN_CYCLES - 1)) begin
        chien_running <= 1'b0;
      end
    end
  end

  // queue of search cycles that found roots, and the one whose roots are being taken
  logic [QUEUE_DEPTH-1:0][31:0] queue_mask;
  logic [QUEUE_DEPTH-1:0][4:0]  queue_cycle;
  logic [QUEUE_DEPTH-1:0]       queue_tag;
  logic [2:0]                   queue_head;
  logic [2:0]                   queue_tail;
  logic [3:0]                   queue_count;
  logic                         queue_push;
  logic                         queue_pop;
  logic [31:0]                  current_mask;
  logic [4:0]                   current_cycle;
  logic                         current_tag;
  logic [31:0]                  below;
  logic [31:0]                  lowest;
  logic [4:0]                   lowest_lane;
  logic                         take_root;
  logic                         refill;

  always_comb begin
    below = current_mask << 1;
    for (int d = 1; d < POSITIONS; d = d * 2) begin
      below = below | (below << d);
    end
    lowest = current_mask & ~below;
    lowest_lane = '0;
    for (int p = 0; p < POSITIONS; p++) begin
      if (lowest[p]) begin
        lowest_lane = lowest_lane | 5'(p);
      end
    end
  end

  // roots are taken from a registered copy of the search cycle's mask
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      found_mask <= '0;
      found_cycle <= '0;
      found_tag <= 1'b0;
      found_valid <= 1'b0;
      found_first <= 1'b0;
      found_last <= 1'b0;
    end else begin
      found_mask <= root_mask;
      found_cycle <= chien_cycle;
      found_tag <= chien_tag;
      found_valid <= chien_running;
      found_first <= chien_running && (chien_cycle == 5'd0);
      found_last <= chien_running && (chien_cycle == 5'(CHIEN_CYCLES - 1));
    end
  end

  assign queue_push = found_mask != '0;
  assign take_root = (current_mask != '0) && omega_ready[current_tag];
  // a new search cycle is taken only once the current one is empty, which keeps this loop short
  assign refill = current_mask == '0;
  assign queue_pop = refill && (queue_count != 4'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_mask <= '0;
      queue_cycle <= '0;
      queue_tag <= '0;
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
      current_mask <= '0;
      current_cycle <= '0;
      current_tag <= 1'b0;
    end else begin
      if (queue_push) begin
        queue_mask[queue_tail] <= found_mask;
        queue_cycle[queue_tail] <= found_cycle;
        queue_tag[queue_tail] <= found_tag;
        queue_tail <= queue_tail + 3'd1;
      end
      if (queue_pop) begin
        queue_head <= queue_head + 3'd1;
      end
      queue_count <= queue_count + 4'(queue_push) - 4'(queue_pop);
      if (refill) begin
        current_mask <= queue_pop ? queue_mask[queue_head] : '0;
        current_cycle <= queue_cycle[queue_head];
        current_tag <= queue_tag[queue_head];
      end else if (take_root) begin
        current_mask <= current_mask & below;
      end
    end
  end

  // Forney pipeline, one root a cycle: Y = Omega(x) / (x Lambda'(x)), x = alpha^(n + 48)
  logic        forney_clk;
  logic [8:0]  stage_valid;
  logic [8:0]  stage_tag;

  clock_gate u_forney_gate (
      .clk         (clk),
      .enable      (take_root || (stage_valid != '0)),
      .test_enable (scan_en),
      .gated_clk   (forney_clk)
  );

  logic [9:0]    position0;
  logic [9:0]    position1;
  symbol_t       point1;
  logic [9:0]    position2;
  symbol_t [1:7] powers2;
  logic [9:0]    position3;
  symbol_t       numerator3;
  symbol_t       odd3;
  logic [9:0]    position4;
  symbol_t       numerator4;
  logic [9:0]    position5;
  symbol_t       numerator5;
  logic [9:0]    position6;
  symbol_t       numerator6;
  symbol_t       inverse7;
  logic [9:0]    position7;
  symbol_t       numerator7;
  logic [9:0]    position8;
  symbol_t       value8;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_tag <= '0;
    end else begin
      stage_valid <= {stage_valid[7:0], take_root};
      stage_tag <= {stage_tag[7:0], current_tag};
    end
  end

  always_ff @(posedge forney_clk) begin
    position0 <= {current_cycle, lowest_lane};
    position1 <= position0;
    point1 <= gf10_multiply(alpha_of_cycle(position0[9:5]), alpha_of_lane(position0[4:0]));
  end

  always_ff @(posedge forney_clk) begin
    symbol_t square;
    symbol_t cube;
    symbol_t fourth;
    square = gf10_square(point1);
    cube = gf10_multiply(square, point1);
    fourth = gf10_square(square);
    position2 <= position1;
    powers2[1] <= point1;
    powers2[2] <= square;
    powers2[3] <= cube;
    powers2[4] <= fourth;
    powers2[5] <= gf10_multiply(fourth, point1);
    powers2[6] <= gf10_square(cube);
    powers2[7] <= gf10_multiply(fourth, cube);
  end

  always_ff @(posedge forney_clk) begin
    symbol_t omega_value;
    symbol_t odd_value;
    omega_value = omega[stage_tag[2]][0];
    for (int i = 1; i < OUTER_T; i++) begin
      omega_value = omega_value ^ gf10_multiply(omega[stage_tag[2]][i], powers2[i]);
    end
    odd_value = '0;
    for (int i = 0; i < 4; i++) begin
      odd_value = odd_value ^ gf10_multiply(odd[stage_tag[2]][i], powers2[2 * i + 1]);
    end
    position3 <= position2;
    numerator3 <= omega_value;
    odd3 <= odd_value;
  end

  gf10_inverse u_inverse (
      .clk     (forney_clk),
      .value   (odd3),
      .inverse (inverse7)
  );

  always_ff @(posedge forney_clk) begin
    position4 <= position3;
    numerator4 <= numerator3;
    position5 <= position4;
    numerator5 <= numerator4;
    position6 <= position5;
    numerator6 <= numerator5;
    position7 <= position6;
    numerator7 <= numerator6;
    position8 <= position7;
    value8 <= gf10_multiply(numerator7, inverse7);
  end

  // per-codeword state, results and entries to the list store. The root count of a search cycle is
  // added two cycles later, so the result comes two cycles after the last search cycle.
  logic [3:0] root_total;
  logic [3:0] cycle_roots;
  logic       count_valid;
  logic       count_first;
  logic       count_last;
  logic       count_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_roots <= '0;
      count_valid <= 1'b0;
      count_first <= 1'b0;
      count_last <= 1'b0;
      count_tag <= 1'b0;
    end else begin
      cycle_roots <= 4'(root_count);
      count_valid <= found_valid;
      count_first <= found_first;
      count_last <= found_last;
      count_tag <= found_tag;
    end
  end

  assign root_total = (count_first ? 4'd0 : roots) + cycle_roots;
  assign open_valid = load_valid;
  assign open_record = record_of(load_codeword[2:0], load_mf[2:0]);
  assign open_codeword = load_codeword;
  assign open_mf = load_mf[2:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag <= 1'b0;
      omega_ready <= '0;
      record <= '0;
      written <= '0;
      omega <= '0;
      odd <= '0;
      degree <= '0;
      roots <= '0;
      codeword <= '0;
      multiframe <= '0;
      result_valid <= 1'b0;
      result_record <= '0;
      result_corrected <= 1'b0;
      result_count <= '0;
      result_codeword <= '0;
      result_mf <= '0;
    end else begin
      result_valid <= 1'b0;
      if (count_valid) begin
        roots <= root_total;
      end
      if (count_last) begin
        result_valid <= 1'b1;
        result_record <= record[count_tag];
        result_corrected <= (root_total == degree[count_tag]) && (degree[count_tag] != '0);
        result_count <= (root_total == degree[count_tag]) ? degree[count_tag] : '0;
        result_codeword <= codeword[count_tag];
        result_mf <= multiframe[count_tag];
      end
      if (load_valid) begin
        tag <= !tag;
        omega_ready[tag] <= 1'b0;
        record[tag] <= open_record;
        written[tag] <= '0;
        for (int i = 0; i < 4; i++) begin
          odd[tag][i] <= locator[2 * i + 1];
        end
        degree[tag] <= load_degree;
        codeword[tag] <= load_codeword;
        multiframe[tag] <= load_mf;
      end
      if (stage_valid[8]) begin
        written[stage_tag[8]] <= written[stage_tag[8]] + 3'd1;
      end
      // the evaluator follows its locator by eight cycles, before the next locator
      if (evaluator_valid) begin
        omega[!tag] <= evaluator;
        omega_ready[!tag] <= 1'b1;
      end
    end
  end

  assign entry_valid = stage_valid[8];
  assign entry_record = record[stage_tag[8]];
  assign entry_number = written[stage_tag[8]];
  assign entry = '{position: position8, value: value8};

  logic stale_forney;

  always_comb begin
    stale_forney = 1'b0;
    for (int i = 0; i < 9; i++) begin
      if (load_valid && stage_valid[i] && stage_tag[i] == tag) begin
        stale_forney = 1'b1;
      end
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) !(queue_push && queue_count == 4'(QUEUE_DEPTH) && !queue_pop))
  else $error("root queue overflow");

  assert property (@(posedge clk) disable iff (!rst_n) !(load_valid && chien_running))
  else $error("locator arrived during a search");

  assert property (@(posedge clk) disable iff (!rst_n) !stale_forney)
  else $error("Forney values of the codeword before the last still in flight");

endmodule
