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
    for (int size = 8; size > 1; size--) begin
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
  // root compaction segments lie inside one group and hold at most 8 positions
  localparam int SEGMENT = segment_size(GROUP);
  localparam int SEGMENTS = POSITIONS / SEGMENT;
  localparam int OFFSET_BITS = SEGMENT > 1 ? $clog2(SEGMENT) : 1;
  localparam int INDEX_BITS = $clog2(CODEWORD_BITS / SEGMENT);
  localparam int SCAN_CYCLES = (CODEWORD_GROUPS + GROUPS - 1) / GROUPS + 5;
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

  // A pass ends once its list holds as many roots as the locator's degree. The count of an evaluation
  // is known two cycles after it, so the locator in the bank is cut only if it is still the same one.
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
  // A second root register takes the bank's output while the list intake holds the pipeline, so the
  // bank's enable comes from a register and not from the intake.

  typedef struct packed {
    logic [POSITIONS-1:0]  found;
    logic                  low_valid;
    logic                  low_end;
    logic                  low_generation;
    logic [7:0]            low_groups;
    logic [INDEX_BITS-1:0] low_segment;
    logic [TAG_BITS-11:0]  low_tag;
    logic [3:0]            low_degree;
    logic                  high_valid;
    logic [7:0]            high_start;
  } flags_t;

  typedef struct packed {
    logic [SEGMENTS-1:0][3:0]                         count;
    logic [SEGMENTS-1:0][3:0]                         base;
    logic [SEGMENTS-1:0][SEGMENT-1:0][OFFSET_BITS-1:0] offset;
    logic [SEGMENTS-1:0]                              low;
    logic [3:0]                                       low_total;
    logic [3:0]                                       high_total;
    logic                                             low_valid;
    logic                                             low_end;
    logic                                             low_generation;
    logic [INDEX_BITS-1:0]                            low_segment;
    logic [TAG_BITS-11:0]                             low_tag;
    logic [3:0]                                       low_degree;
    logic                                             high_valid;
    logic [7:0]                                       high_start;
  } roots_t;

  flags_t               evaluated;
  flags_t               current;
  flags_t               waiting;
  logic                 waiting_valid;
  roots_t               compacted;
  roots_t               extracted;
  logic                 low_valid;
  logic                 low_end;
  logic                 emitted;
  logic                 emitted_generation;
  logic                 stale;
  logic [TAG_BITS-11:0] low_tag;
  logic [3:0]           low_degree;
  logic                 high_valid;
  logic                 switch_owner;
  logic                 result_hold;
  logic                 commit;

  always_comb begin
    evaluated.found = roots & {POSITIONS{advance}};
    evaluated.low_valid = a_valid && advance;
    evaluated.low_end = a_end;
    evaluated.low_generation = a_generation;
    evaluated.low_groups = split;
    evaluated.low_segment = INDEX_BITS'((CODEWORD_GROUPS - int'(a_left)) * (GROUP / SEGMENT));
    evaluated.low_tag = a_tag;
    evaluated.low_degree = a_degree;
    evaluated.high_valid = b_valid && advance;
    evaluated.high_start = b_start;
  end

  // the whole pipeline behind the bank holds while a finished list waits for the intake
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current <= '0;
      waiting <= '0;
      waiting_valid <= 1'b0;
      extracted <= '0;
    end else if (commit) begin
      current <= waiting_valid ? waiting : evaluated;
      waiting_valid <= 1'b0;
      extracted <= compacted;
    end else if (advance) begin
      waiting <= evaluated;
      waiting_valid <= 1'b1;
    end
  end

  // root compaction
  // The root of rank r within its segment takes slot r, and each segment gets the number of roots in the
  // owner's earlier segments, so that every root of an evaluation is extracted in one cycle. These numbers
  // are counted directly within blocks of up to five segments and summed across the blocks.

  localparam int BLOCK = 5;
  localparam int BLOCKS = (SEGMENTS + BLOCK - 1) / BLOCK;

  always_comb begin
    logic [SEGMENTS-1:0][SEGMENT-1:0] bits;
    logic [9:0]                       low_sum;
    logic [9:0]                       high_sum;
    bits = current.found;
    for (int s = 0; s < SEGMENTS; s++) begin
      logic [3:0] below;
      compacted.low[s] = GROUPS == 1 || 8'((s * SEGMENT) / GROUP) < current.low_groups;
      compacted.count[s] = 4'($countones(bits[s]));
      compacted.offset[s] = '0;
      for (int q = 0; q < SEGMENT; q++) begin
        below = 4'($countones(bits[s] & SEGMENT'((1 << q) - 1)));
        for (int r = 0; r <= q; r++) begin
          if (bits[s][q] && below == 4'(r)) begin
            compacted.offset[s][r] = compacted.offset[s][r] | OFFSET_BITS'(q);
          end
        end
      end
    end

    // roots of the owner's earlier segments
    low_sum = '0;
    high_sum = '0;
    for (int b = 0; b < BLOCKS; b++) begin
      logic [BLOCK-1:0][SEGMENT-1:0] low_bits;
      logic [BLOCK-1:0][SEGMENT-1:0] high_bits;
      low_bits = '0;
      high_bits = '0;
      for (int k = 0; k < BLOCK && b * BLOCK + k < SEGMENTS; k++) begin
        logic [BLOCK-1:0][SEGMENT-1:0] earlier_bits;
        logic [9:0]                    earlier;
        earlier_bits = compacted.low[b * BLOCK + k] ? low_bits : high_bits;
        earlier = (compacted.low[b * BLOCK + k] ? low_sum : high_sum) + 10'($countones(earlier_bits));
        compacted.base[b * BLOCK + k] = earlier > 10'd8 ? 4'd8 : earlier[3:0];
        if (compacted.low[b * BLOCK + k]) begin
          low_bits[k] = bits[b * BLOCK + k];
        end else begin
          high_bits[k] = bits[b * BLOCK + k];
        end
      end
      low_sum = low_sum + 10'($countones(low_bits));
      high_sum = high_sum + 10'($countones(high_bits));
    end
    compacted.low_total = low_sum > 10'd8 ? 4'd9 : low_sum[3:0];
    compacted.high_total = high_sum > 10'd8 ? 4'd9 : high_sum[3:0];
    compacted.low_valid = current.low_valid;
    compacted.low_end = current.low_end;
    compacted.low_generation = current.low_generation;
    compacted.low_segment = current.low_segment;
    compacted.low_tag = current.low_tag;
    compacted.low_degree = current.low_degree;
    compacted.high_valid = current.high_valid;
    compacted.high_start = current.high_start;
  end

  assign low_valid = extracted.low_valid;
  assign low_end = extracted.low_end;
  assign low_generation = extracted.low_generation;
  assign low_tag = extracted.low_tag;
  assign low_degree = extracted.low_degree;
  assign high_valid = extracted.high_valid;

  // lists of the two owners
  // Slot r of a segment goes to the owner's count plus the segment's base plus r. A count above 8 is
  // kept as 9, which no degree matches.

  logic [3:0]       low_count;
  logic [7:0][10:0] low_positions;
  logic [3:0]       low_count_next;
  logic [7:0][10:0] low_positions_next;
  logic [3:0]       high_count_next;
  logic [7:0][10:0] high_positions_next;

  always_comb begin
    logic [7:0]       low_hit;
    logic [7:0][10:0] low_entry;
    logic [4:0]       low_sum;
    low_hit = '0;
    low_entry = '0;
    high_positions_next = '0;
    for (int s = 0; s < SEGMENTS; s++) begin
      logic [10:0] index;
      logic [4:0]  first;
      if (extracted.low[s]) begin
        index = 11'(extracted.low_segment) + 11'(s);
        first = 5'(low_count) + 5'(extracted.base[s]);
      end else begin
        index = 11'(s) - 11'(extracted.high_start * (GROUP / SEGMENT));
        first = 5'(extracted.base[s]);
      end
      for (int r = 0; r < SEGMENT; r++) begin
        logic [10:0] position;
        position = index * 11'(SEGMENT) + 11'(extracted.offset[s][r]);
        for (int j = r; j < 8; j++) begin
          if (4'(r) < extracted.count[s] && first == 5'(j - r)) begin
            if (extracted.low[s]) begin
              low_hit[j] = 1'b1;
              low_entry[j] = low_entry[j] | position;
            end else begin
              high_positions_next[j] = high_positions_next[j] | position;
            end
          end
        end
      end
    end
    for (int j = 0; j < 8; j++) begin
      low_positions_next[j] = low_hit[j] ? low_entry[j] : low_positions[j];
    end
    low_sum = 5'(low_count) + 5'(extracted.low_total);
    low_count_next = low_sum > 5'd8 ? 4'd9 : low_sum[3:0];
    high_count_next = extracted.high_total;
  end

  // result register

  assign stale = emitted && emitted_generation == low_generation;
  assign cut = low_valid && !low_end && !stale && low_degree != 4'd0 && low_count_next == low_degree;
  assign list_done = low_valid && !stale && (low_end || cut);
  assign switch_owner = !low_valid || low_end || cut;
  assign result_hold = list_done && result_valid && !result_ready;
  assign commit = !result_hold;
  assign bank_enable = !waiting_valid;
  assign direct_take = head_direct && !(list_done && commit) && (!result_valid || result_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low_count <= '0;
    end else if (commit) begin
      if (switch_owner) begin
        low_count <= high_valid ? high_count_next : 4'd0;
      end else begin
        low_count <= low_count_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (commit) begin
      if (switch_owner) begin
        low_positions <= high_positions_next;
      end else begin
        low_positions <= low_positions_next;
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
    end else if (commit && low_valid && low_generation != emitted_generation) begin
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
