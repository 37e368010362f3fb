module bch_chien
  import gf11_pkg::*;
#(
  parameter int POSITIONS = 320,
  parameter int TAG_BITS = 34,
  parameter int QUEUE_DEPTH = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [9:0]            now,

  input  logic                  push_valid,
  output logic                  push_ready,
  input  gf11_t [8:0]           push_locator,
  input  logic [3:0]            push_degree,
  input  logic                  push_uncorrectable,
  input  logic [TAG_BITS-1:0]   push_tag,

  output logic                  result_valid,
  input  logic                  result_ready,
  output logic [1:0]            result_status,
  output logic [3:0]            result_count,
  output logic [7:0][10:0]      result_positions,
  output logic [TAG_BITS-11:0]  result_tag
);

  function automatic int greatest_divisor(input int a, input int b);
    int x;
    int y;
    int t;
    x = a;
    y = b;
    while (y != 0) begin
      t = x % y;
      x = y;
      y = t;
    end
    return x;
  endfunction

  function automatic int segment_size(input int group_size);
    for (int size = 40; size > 1; size--) begin
      if (group_size % size == 0) begin
        return size;
      end
    end
    return 1;
  endfunction

  // positions of a codeword are scanned in groups that divide both 2040 and the bank
  localparam int GROUP = greatest_divisor(CODEWORD_BITS, POSITIONS);
  localparam int GROUPS = POSITIONS / GROUP;
  localparam int CODEWORD_GROUPS = CODEWORD_BITS / GROUP;
  // root extraction segments lie inside one group and hold at most 40 positions
  localparam int SEGMENT = segment_size(GROUP);
  localparam int SEGMENTS = POSITIONS / SEGMENT;
  localparam int CANDIDATES = 2 * SEGMENTS;
  localparam int SCAN_CYCLES = (CODEWORD_GROUPS + GROUPS - 1) / GROUPS + 4;
  localparam int SEGMENT_BITS = $clog2(SEGMENT);
  localparam int QUEUE_BITS = $clog2(QUEUE_DEPTH);

  typedef struct packed {
    gf11_t [8:0]         locator;
    logic [3:0]          degree;
    logic                uncorrectable;
    logic [TAG_BITS-1:0] tag;
  } entry_t;

  // rows[b] selects the input bits that make output bit b of a product with a constant
  function automatic logic [10:0][10:0] matrix_rows(input gf11_t constant);
    logic [10:0][10:0] rows;
    gf11_t column;
    column = constant;
    for (int i = 0; i < 11; i++) begin
      for (int b = 0; b < 11; b++) begin
        rows[b][i] = column[b];
      end
      column = gf_times_alpha(column);
    end
    return rows;
  endfunction

  // locator queue

  entry_t                 queue [QUEUE_DEPTH];
  logic [QUEUE_BITS-1:0]  queue_head;
  logic [QUEUE_BITS-1:0]  queue_tail;
  logic [QUEUE_BITS:0]    queue_count;
  logic                   queue_pop;
  logic                   queue_push;
  entry_t                 head;
  logic                   head_valid;
  logic                   head_late;
  logic                   head_scan;
  logic                   head_direct;

  assign push_ready = queue_count != (QUEUE_BITS + 1)'(QUEUE_DEPTH);
  assign queue_push = push_valid && push_ready;
  assign head = queue[queue_head];
  assign head_valid = queue_count != '0;
  assign head_late = $signed(head.tag[9:0] - (now + 10'(SCAN_CYCLES))) < 0;
  assign head_scan = head_valid && !head.uncorrectable && !head_late;
  assign head_direct = head_valid && (head.uncorrectable || head_late);

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue[queue_tail] <= '{locator: push_locator, degree: push_degree,
                             uncorrectable: push_uncorrectable, tag: push_tag};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else begin
      if (queue_push) begin
        queue_tail <= queue_tail + 1'b1;
      end
      if (queue_pop) begin
        queue_head <= queue_head + 1'b1;
      end
      queue_count <= queue_count + (QUEUE_BITS + 1)'(queue_push) - (QUEUE_BITS + 1)'(queue_pop);
    end
  end

  // bank state

  logic                gated_clk;
  logic                bank_enable;
  logic                advance;

  gf11_t [8:0]         a_value;
  logic                a_valid;
  logic [7:0]          a_left;
  logic [TAG_BITS-11:0] a_tag;
  logic [3:0]          a_degree;
  gf11_t [8:0]         b_value;
  logic                b_valid;
  logic [7:0]          b_start;
  logic [TAG_BITS-11:0] b_tag;
  logic [3:0]          b_degree;

  logic                a_end;
  logic                a_generation;
  logic                low_generation;
  logic                cut;
  logic                cut_bank;
  logic                direct_take;
  logic                list_done;
  logic [7:0]          split;
  logic                next_a_valid;
  logic [7:0]          next_a_left;
  logic                load_a;
  logic                load_b;
  logic [7:0]          load_start;
  gf11_t [8:0]         loaded;
  gf11_t [8:0]         a_advanced;
  gf11_t [8:0]         b_advanced;

  assign a_end = a_valid && a_left <= 8'(GROUPS);
  assign split = !a_valid ? 8'd0 : (a_end ? a_left : 8'(GROUPS));

  always_comb begin
    load_a = 1'b0;
    load_b = 1'b0;
    next_a_valid = 1'b0;
    next_a_left = a_left;
    if (a_valid && !a_end && !cut_bank) begin
      next_a_valid = 1'b1;
      next_a_left = a_left - 8'(GROUPS);
    end else if (a_end && b_valid) begin
      next_a_valid = 1'b1;
      next_a_left = 8'(CODEWORD_GROUPS - GROUPS) + b_start;
    end else if (head_scan) begin
      load_a = 1'b1;
      next_a_valid = 1'b1;
      next_a_left = 8'(CODEWORD_GROUPS);
    end
    if (!load_a && head_scan && next_a_valid && next_a_left < 8'(GROUPS)) begin
      load_b = 1'b1;
    end
    load_start = load_a ? 8'd0 : next_a_left;
  end

  // scale a new locator so that hardware position h evaluates its position h - start * GROUP
  gf11_t [GROUPS-1:0][8:1] start_scaled;

  for (genvar start = 0; start < GROUPS; start++) begin : load_scale
    for (genvar m = 1; m < 9; m++) begin : power
      localparam gf11_t SCALE = gf_power(-m * (CODEWORD_BITS - 1 + start * GROUP));
      assign start_scaled[start][m] = gf_scale(head.locator[m], SCALE);
    end
  end

  always_comb begin
    loaded[0] = head.locator[0];
    for (int m = 1; m < 9; m++) begin
      loaded[m] = '0;
      for (int start = 0; start < GROUPS; start++) begin
        if (load_start == 8'(start)) begin
          loaded[m] = start_scaled[start][m];
        end
      end
    end
  end

  assign a_advanced[0] = a_value[0];
  assign b_advanced[0] = b_value[0];

  for (genvar m = 1; m < 9; m++) begin : advance_scale
    localparam gf11_t STEP = gf_power(m * POSITIONS);
    assign a_advanced[m] = gf_scale(a_value[m], STEP);
    assign b_advanced[m] = gf_scale(b_value[m], STEP);
  end

  assign advance = bank_enable && (a_valid || b_valid || head_scan);

  // A pass ends once its list holds as many roots as the locator's degree. The count is registered
  // two cycles after the evaluation, so the locator in the bank is cut only if it is still the same one.
  assign cut_bank = cut && low_generation == a_generation && a_valid && !a_end;
  assign queue_pop = (advance && (load_a || load_b)) || direct_take;

  clock_gate u_bank_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (a_valid && !a_end && !cut_bank) begin
      a_value <= a_advanced;
    end else if (a_end && b_valid) begin
      a_value <= b_advanced;
      a_tag <= b_tag;
      a_degree <= b_degree;
    end else if (load_a) begin
      a_value <= loaded;
      a_tag <= head.tag[TAG_BITS-1:10];
      a_degree <= head.degree;
    end
    if (load_b) begin
      b_value <= loaded;
      b_tag <= head.tag[TAG_BITS-1:10];
      b_degree <= head.degree;
      b_start <= next_a_left;
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
      a_left <= '0;
      a_generation <= 1'b0;
      b_valid <= 1'b0;
    end else begin
      a_valid <= next_a_valid;
      a_left <= next_a_left;
      b_valid <= load_b;
      if ((a_end && b_valid) || load_a) begin
        a_generation <= ~a_generation;
      end
    end
  end

  // evaluation

  logic [POSITIONS-1:0] roots;

  // group owners
  logic [GROUPS-1:0] owner_a;
  logic [GROUPS-1:0] owned;
  logic [7:0]        next_split;

  assign next_split = !next_a_valid ? 8'd0 : (next_a_left <= 8'(GROUPS) ? next_a_left : 8'(GROUPS));

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      owner_a <= '0;
      owned <= '0;
    end else begin
      for (int g = 0; g < GROUPS; g++) begin
        owner_a[g] <= 8'(g) < next_split;
        owned[g] <= 8'(g) < next_split || (load_b && 8'(g) >= next_a_left);
      end
    end
  end

  for (genvar g = 0; g < GROUPS; g++) begin : group
    gf11_t [8:0] value;

    assign value = owner_a[g] ? a_value : b_value;

    for (genvar m = 1; m < 9; m++) begin : power
      logic [7:0]  low_a;
      logic [7:0]  low_b;
      logic [3:0]  high_a;
      logic [7:0]  high_b;
      logic [63:0] low;
      logic [31:0] high;

      // partial sums shared by every position of the group
      always_comb begin
        for (int r = 0; r < 8; r++) begin
          low_a[r] = ^(value[m][2:0] & 3'(r));
          low_b[r] = ^(value[m][5:3] & 3'(r));
          high_b[r] = ^(value[m][10:8] & 3'(r));
        end
        for (int r = 0; r < 4; r++) begin
          high_a[r] = ^(value[m][7:6] & 2'(r));
        end
        for (int r = 0; r < 64; r++) begin
          low[r] = low_a[r % 8] ^ low_b[r / 8];
        end
        for (int r = 0; r < 32; r++) begin
          high[r] = high_a[r % 4] ^ high_b[r / 4];
        end
      end
    end

    for (genvar q = 0; q < GROUP; q++) begin : position
      localparam int HARDWARE = g * GROUP + q;
      gf11_t [8:1] term;

      for (genvar m = 1; m < 9; m++) begin : power_term
        localparam logic [10:0][10:0] ROWS = matrix_rows(gf_power(m * HARDWARE));
        for (genvar b = 0; b < 11; b++) begin : output_bit
          assign term[m][b] = power[m].low[ROWS[b] % 64] ^ power[m].high[ROWS[b] / 64];
        end
      end

      assign roots[HARDWARE] = owned[g] && (value[0] ^ term[1] ^ term[2] ^ term[3] ^ term[4]
                                         ^ term[5] ^ term[6] ^ term[7] ^ term[8]) == '0;
    end
  end

  // root registers
  // A second root register takes the bank's output while the first is still being emptied, so the
  // bank's enable comes from a register and not from the end of the root extraction.

  typedef struct packed {
    logic [POSITIONS-1:0] found;
    logic                 low_valid;
    logic                 low_end;
    logic                 low_generation;
    logic [7:0]           low_groups;
    logic [10:0]          low_base;
    logic [TAG_BITS-11:0] low_tag;
    logic [3:0]           low_degree;
    logic                 high_valid;
    logic [7:0]           high_start;
  } flags_t;

  flags_t               evaluated;
  flags_t               current;
  flags_t               waiting;
  logic                 waiting_valid;
  logic [POSITIONS-1:0] found;
  logic                 low_valid;
  logic                 low_end;
  logic                 emitted;
  logic                 emitted_generation;
  logic                 stale;
  logic [7:0]           low_groups;
  logic [10:0]          low_base;
  logic [TAG_BITS-11:0] low_tag;
  logic [3:0]           low_degree;
  logic                 high_valid;
  logic [7:0]           high_start;
  logic [POSITIONS-1:0] taken;
  logic                 more;
  logic                 final_step;
  logic                 result_hold;
  logic                 commit;
  logic                 current_done;

  always_comb begin
    evaluated.found = roots & {POSITIONS{advance}};
    evaluated.low_valid = a_valid && advance;
    evaluated.low_end = a_end;
    evaluated.low_generation = a_generation;
    evaluated.low_groups = split;
    evaluated.low_base = 11'((CODEWORD_GROUPS - int'(a_left)) * GROUP);
    evaluated.low_tag = a_tag;
    evaluated.low_degree = a_degree;
    evaluated.high_valid = b_valid && advance;
    evaluated.high_start = b_start;
  end

  assign current_done = commit && !more;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current <= '0;
      waiting <= '0;
      waiting_valid <= 1'b0;
    end else if (current_done) begin
      current <= waiting_valid ? waiting : evaluated;
      waiting_valid <= 1'b0;
    end else begin
      if (commit) begin
        current.found <= current.found & ~taken;
      end
      if (advance) begin
        waiting <= evaluated;
        waiting_valid <= 1'b1;
      end
    end
  end

  assign found = current.found;
  assign low_valid = current.low_valid;
  assign low_end = current.low_end;
  assign low_generation = current.low_generation;
  assign low_groups = current.low_groups;
  assign low_base = current.low_base;
  assign low_tag = current.low_tag;
  assign low_degree = current.low_degree;
  assign high_valid = current.high_valid;
  assign high_start = current.high_start;

  // root extraction
  // Each segment gives up its lowest and highest root a cycle; a third one holds the bank.

  logic [CANDIDATES-1:0]       candidate_valid;
  logic [CANDIDATES-1:0]       candidate_low;
  logic [CANDIDATES-1:0][10:0] candidate_position;

  always_comb begin
    taken = '0;
    more = 1'b0;
    for (int s = 0; s < SEGMENTS; s++) begin
      logic [SEGMENT-1:0] bits;
      logic [SEGMENT-1:0] ends;
      logic [SEGMENT_BITS-1:0] first;
      logic [SEGMENT_BITS-1:0] last;
      bits = found[s * SEGMENT +: SEGMENT];
      first = '0;
      last = '0;
      for (int i = SEGMENT - 1; i >= 0; i--) begin
        if (bits[i]) begin
          first = SEGMENT_BITS'(i);
        end
      end
      for (int i = 0; i < SEGMENT; i++) begin
        if (bits[i]) begin
          last = SEGMENT_BITS'(i);
        end
      end
      ends = '0;
      ends[first] = |bits;
      ends[last] = |bits;
      taken[s * SEGMENT +: SEGMENT] = ends;
      more = more || (bits & ~ends) != '0;
      candidate_valid[2 * s] = |bits;
      candidate_valid[2 * s + 1] = |bits && first != last;
      candidate_low[2 * s] = 8'((s * SEGMENT) / GROUP) < low_groups;
      candidate_low[2 * s + 1] = candidate_low[2 * s];
      if (candidate_low[2 * s]) begin
        candidate_position[2 * s] = low_base + 11'(s * SEGMENT) + 11'(first);
        candidate_position[2 * s + 1] = low_base + 11'(s * SEGMENT) + 11'(last);
      end else begin
        candidate_position[2 * s] = 11'(s * SEGMENT) + 11'(first) - 11'(high_start * GROUP);
        candidate_position[2 * s + 1] = 11'(s * SEGMENT) + 11'(last) - 11'(high_start * GROUP);
      end
    end
  end

  // lists of the two owners

  logic [3:0]       low_count;
  logic [7:0][10:0] low_positions;
  logic [3:0]       high_count;
  logic [7:0][10:0] high_positions;
  logic [3:0]       low_count_next;
  logic [7:0][10:0] low_positions_next;
  logic [3:0]       high_count_next;
  logic [7:0][10:0] high_positions_next;

  always_comb begin
    int low_rank;
    int high_rank;
    low_rank = int'(low_count);
    high_rank = int'(high_count);
    low_positions_next = low_positions;
    high_positions_next = high_positions;
    for (int c = 0; c < CANDIDATES; c++) begin
      if (candidate_valid[c] && candidate_low[c]) begin
        if (low_rank < 8) begin
          low_positions_next[low_rank] = candidate_position[c];
        end
        if (low_rank < 9) begin
          low_rank = low_rank + 1;
        end
      end
      if (candidate_valid[c] && !candidate_low[c]) begin
        if (high_rank < 8) begin
          high_positions_next[high_rank] = candidate_position[c];
        end
        if (high_rank < 9) begin
          high_rank = high_rank + 1;
        end
      end
    end
    low_count_next = 4'(low_rank);
    high_count_next = 4'(high_rank);
  end

  // result register

  assign final_step = !more;
  assign stale = emitted && emitted_generation == low_generation;
  assign cut = low_valid && !low_end && !stale && low_degree != 4'd0 && low_count == low_degree;
  assign list_done = low_valid && !stale && ((final_step && low_end) || cut);
  assign result_hold = list_done && result_valid && !result_ready;
  assign commit = !result_hold;
  assign bank_enable = !waiting_valid;
  assign direct_take = head_direct && !(list_done && commit) && (!result_valid || result_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low_count <= '0;
      high_count <= '0;
    end else if (commit) begin
      if ((final_step && (!low_valid || low_end)) || cut) begin
        low_count <= high_valid ? high_count_next : 4'd0;
        high_count <= '0;
      end else begin
        low_count <= low_count_next;
        high_count <= high_count_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (commit) begin
      if ((final_step && (!low_valid || low_end)) || cut) begin
        low_positions <= high_positions_next;
      end else begin
        low_positions <= low_positions_next;
        high_positions <= high_positions_next;
      end
    end
  end

  // flags still in flight for a locator whose list left early are ignored
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      emitted <= 1'b0;
      emitted_generation <= 1'b0;
    end else if (commit && cut) begin
      emitted <= 1'b1;
      emitted_generation <= low_generation;
    end else if (commit && final_step && low_valid && low_generation != emitted_generation) begin
      emitted <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      result_status <= '0;
      result_count <= '0;
    end else if (list_done && commit) begin
      result_valid <= 1'b1;
      result_status <= (low_count_next == low_degree && low_degree != 4'd0) ? 2'd1 : 2'd2;
      result_count <= low_count_next;
    end else if (direct_take) begin
      result_valid <= 1'b1;
      result_status <= head.uncorrectable ? 2'd2 : 2'd3;
      result_count <= '0;
    end else if (result_ready) begin
      result_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (list_done && commit) begin
      result_positions <= low_positions_next;
      result_tag <= low_tag;
    end else if (direct_take) begin
      result_tag <= head.tag[TAG_BITS-1:10];
    end
  end

endmodule
