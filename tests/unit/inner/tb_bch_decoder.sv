module tb_bch_decoder;

  parameter int POSITIONS = 120;
  parameter int ROWS = 20;
  localparam int WORDS = ROWS * 102;
  localparam int QUERY_DELAY = efec_pkg::QUERY_DELAY;
  localparam int DRAIN_ROWS = 6;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  logic [319:0] words [WORDS];
  logic [215:0] outcomes [ROWS * 16];
  string vectors;
  int errors = 0;
  bit allow_overload;

  // decoder under test

  logic             list_valid;
  logic             list_ready;
  logic [3:0]       list_row;
  logic [1:0]       list_mf;
  logic [3:0]       list_count;
  logic [0:7][14:0] list_pos;
  logic             fold_done;
  logic             fold_accept;
  logic [319:0]     in_word;
  logic             in_mf_locked;
  logic [3:0]       in_row;
  logic [6:0]       in_word_index;
  logic [15:0]      in_mf_count;
  logic             query_valid;
  logic [3:0]       query_row;
  logic [6:0]       query_word;
  logic [1:0]       query_mf;
  logic [319:0]     inner_mask;
  logic             inner_event_valid;
  logic [1:0]       inner_event_status;
  logic [3:0]       inner_event_count;
  logic [3:0]       inner_event_row;
  logic [3:0]       inner_event_codeword;
  logic [15:0]      inner_event_mf;

  bch_decoder #(.CHIEN_POSITIONS(POSITIONS)) u_decoder (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (1'b0),
    .in_word              (in_word),
    .in_mf_locked         (in_mf_locked),
    .in_row               (in_row),
    .in_word_index        (in_word_index),
    .in_mf_count          (in_mf_count),
    .list_valid           (list_valid),
    .list_ready           (list_ready),
    .list_row             (list_row),
    .list_mf              (list_mf),
    .list_count           (list_count),
    .list_pos             (list_pos),
    .fold_done            (fold_done),
    .fold_accept          (fold_accept),
    .query_valid          (query_valid),
    .query_row            (query_row),
    .query_word           (query_word),
    .query_mf             (query_mf),
    .inner_mask           (inner_mask),
    .inner_event_valid    (inner_event_valid),
    .inner_event_status   (inner_event_status),
    .inner_event_count    (inner_event_count),
    .inner_event_row      (inner_event_row),
    .inner_event_codeword (inner_event_codeword),
    .inner_event_mf       (inner_event_mf)
  );

  function automatic int codeword_of(input int row_bit);
    return row_bit < 31200 ? row_bit / 1950 : (row_bit - 31200) / 90;
  endfunction

  function automatic int global_row(input logic [15:0] mf, input logic [3:0] row);
    return 16 * (int'(mf) - 1) + int'(row);
  endfunction

  // line side: one word a cycle, locked from row 0 of multiframe 1, clean rows after the vectors

  int cycle = 0;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      cycle <= cycle + 1;
    end
  end

  always_comb begin
    in_mf_locked = rst_n;
    in_word_index = 7'(cycle % 102);
    in_row = 4'((cycle / 102) % 16);
    in_mf_count = 16'(1 + cycle / 1632);
    in_word = cycle < WORDS ? words[cycle] : '0;
    query_valid = rst_n && cycle >= QUERY_DELAY;
    query_word = 7'((cycle - QUERY_DELAY) % 102);
    query_row = 4'(((cycle - QUERY_DELAY) / 102) % 16);
    query_mf = 2'(1 + (cycle - QUERY_DELAY) / 1632);
  end

  // outer fold: every fifth list is refused as late

  int  lists_taken = 0;
  int  refusals = 0;
  int  overloads = 0;
  logic refused [ROWS][16];
  logic accepted [ROWS][16];
  logic [14:0] accepted_bits [ROWS][16][8];
  int  accepted_count [ROWS][16];
  logic pending_answer = 1'b0;
  logic pending_accept = 1'b0;

  assign list_ready = !pending_answer;

  always_ff @(posedge clk) begin
    fold_done <= 1'b0;
    if (list_valid && list_ready) begin
      int row;
      int codeword;
      int outcome_index;
      logic [215:0] outcome;
      row = global_row({14'd0, list_mf}, list_row);
      codeword = codeword_of(int'(list_pos[0]));
      outcome_index = 16 * row + codeword;
      outcome = outcomes[outcome_index];
      if (outcome[3:0] != 4'd1 || outcome[7:4] != list_count) begin
        $display("FAIL list row %0d codeword %0d: %0d positions, expected status %0d count %0d",
                 row, codeword, list_count, outcome[3:0], outcome[7:4]);
        errors++;
      end
      for (int i = 0; i < int'(list_count); i++) begin
        logic present;
        present = 1'b0;
        for (int k = 0; k < int'(list_count); k++) begin
          if (list_pos[k] == outcome[8 + 15 * i +: 15]) present = 1'b1;
        end
        if (!present) begin
          $display("FAIL list row %0d codeword %0d: bit %0d missing", row, codeword, outcome[8 + 15 * i +: 15]);
          errors++;
        end
      end
      lists_taken++;
      pending_answer <= 1'b1;
      pending_accept <= (lists_taken % 5) != 4;
      if ((lists_taken % 5) != 4) begin
        accepted[row][codeword] <= 1'b1;
        accepted_count[row][codeword] <= int'(list_count);
        for (int i = 0; i < 8; i++) accepted_bits[row][codeword][i] <= list_pos[i];
      end else begin
        refused[row][codeword] <= 1'b1;
        refusals++;
      end
    end
    if (pending_answer) begin
      fold_done <= 1'b1;
      fold_accept <= pending_accept;
      pending_answer <= 1'b0;
    end
  end

  // syndromes handed to the solvers or dropped, once for every codeword that is not clean

  int dispatched [ROWS][16];

  always_ff @(posedge clk) begin
    if ((u_decoder.set_valid && u_decoder.set_ready) || (u_decoder.drop_valid && u_decoder.drop_ready)) begin
      int row;
      int codeword;
      row = u_decoder.set_valid ? global_row(u_decoder.set_mf, u_decoder.set_row)
                                : global_row(u_decoder.drop_mf, u_decoder.drop_row);
      codeword = u_decoder.set_valid ? int'(u_decoder.set_codeword) : int'(u_decoder.drop_codeword);
      dispatched[row][codeword] <= dispatched[row][codeword] + 1;
      if (u_decoder.set_valid && u_decoder.set_syndromes != outcomes[16 * row + codeword][215:128]) begin
        $display("FAIL row %0d codeword %0d: syndromes %h, expected %h", row, codeword, u_decoder.set_syndromes,
                 outcomes[16 * row + codeword][215:128]);
        errors++;
      end
    end
  end

  // events

  int events [ROWS][16];
  logic [1:0] event_status [ROWS][16];
  logic [3:0] event_count [ROWS][16];

  always_ff @(posedge clk) begin
    if (inner_event_valid) begin
      int row;
      row = global_row(inner_event_mf, inner_event_row);
      events[row][inner_event_codeword] <= events[row][inner_event_codeword] + 1;
      event_status[row][inner_event_codeword] <= inner_event_status;
      event_count[row][inner_event_codeword] <= inner_event_count;
    end
  end

  // masks, compared two cycles after their query

  logic        query_check [3];
  int          query_row_index [3];
  int          query_word_index [3];
  int          masks_checked = 0;
  int          mask_bits = 0;

  always_ff @(posedge clk) begin
    query_check[0] <= query_valid && cycle - QUERY_DELAY < WORDS;
    query_row_index[0] <= (cycle - QUERY_DELAY) / 102;
    query_word_index[0] <= (cycle - QUERY_DELAY) % 102;
    for (int i = 1; i < 3; i++) begin
      query_check[i] <= query_check[i - 1];
      query_row_index[i] <= query_row_index[i - 1];
      query_word_index[i] <= query_word_index[i - 1];
    end
  end

  always @(negedge clk) begin
    if (query_check[1]) begin
      logic [319:0] want;
      int row;
      int word;
      row = query_row_index[1];
      word = query_word_index[1];
      want = '0;
      for (int codeword = 0; codeword < 16; codeword++) begin
        if (accepted[row][codeword]) begin
          for (int i = 0; i < accepted_count[row][codeword]; i++) begin
            int bit_index;
            bit_index = int'(accepted_bits[row][codeword][i]);
            if (bit_index / 320 == word) want[319 - bit_index % 320] = 1'b1;
          end
        end
      end
      if (inner_mask != want) begin
        $display("FAIL mask row %0d word %0d: got %h expected %h", row, word, inner_mask, want);
        errors++;
      end
      masks_checked++;
      mask_bits += $countones(want);
    end
  end

  initial begin
    if (!$value$plusargs("vectors=%s", vectors)) begin
      vectors = "build/inner/unit";
    end
    allow_overload = $test$plusargs("allow_overload");
    $readmemh({vectors, "/rows.hex"}, words);
    $readmemh({vectors, "/expect.hex"}, outcomes);
    for (int row = 0; row < ROWS; row++) begin
      for (int codeword = 0; codeword < 16; codeword++) begin
        events[row][codeword] = 0;
        dispatched[row][codeword] = 0;
        accepted[row][codeword] = 1'b0;
        refused[row][codeword] = 1'b0;
        accepted_count[row][codeword] = 0;
      end
    end
    repeat (3) @(posedge clk);
    rst_n = 1'b1;
    repeat (WORDS + QUERY_DELAY + 102 * DRAIN_ROWS) @(posedge clk);

    // one event for every codeword that is not clean, with the outcome of its fold
    for (int row = 0; row < ROWS; row++) begin
      for (int codeword = 0; codeword < 16; codeword++) begin
        logic [215:0] outcome;
        outcome = outcomes[16 * row + codeword];
        if ((outcome[3:0] != 4'd0) != (dispatched[row][codeword] == 1) || dispatched[row][codeword] > 1) begin
          $display("FAIL row %0d codeword %0d: dispatched %0d times", row, codeword, dispatched[row][codeword]);
          errors++;
        end
        if (outcome[3:0] == 4'd0) begin
          if (events[row][codeword] != 0) begin
            $display("FAIL row %0d codeword %0d: event for a clean codeword", row, codeword);
            errors++;
          end
        end else if (events[row][codeword] != 1) begin
          $display("FAIL row %0d codeword %0d: %0d events, expected one", row, codeword, events[row][codeword]);
          errors++;
        end else if (event_status[row][codeword] == 2'd3 && !refused[row][codeword]) begin
          overloads++;
          if (!allow_overload) begin
            $display("FAIL row %0d codeword %0d: overload", row, codeword);
            errors++;
          end
          if (accepted[row][codeword]) begin
            $display("FAIL row %0d codeword %0d: overload with an accepted list", row, codeword);
            errors++;
          end
        end else if (outcome[3:0] == 4'd2 && event_status[row][codeword] != 2'd2) begin
          $display("FAIL row %0d codeword %0d: status %0d, expected uncorrectable", row, codeword,
                   event_status[row][codeword]);
          errors++;
        end else if (outcome[3:0] == 4'd1 && refused[row][codeword] && event_status[row][codeword] != 2'd3) begin
          $display("FAIL row %0d codeword %0d: status %0d, expected overload after a refused fold", row, codeword,
                   event_status[row][codeword]);
          errors++;
        end else if (outcome[3:0] == 4'd1 && !refused[row][codeword]
                     && (event_status[row][codeword] != 2'd1 || event_count[row][codeword] != outcome[7:4])) begin
          $display("FAIL row %0d codeword %0d: status %0d count %0d, expected corrected %0d", row, codeword,
                   event_status[row][codeword], event_count[row][codeword], outcome[7:4]);
          errors++;
        end else if (outcome[3:0] == 4'd1 && !accepted[row][codeword] && !refused[row][codeword]) begin
          $display("FAIL row %0d codeword %0d: no list", row, codeword);
          errors++;
        end
      end
    end
    $display("P %0d: %0d rows, %0d lists (%0d refused), %0d overloads, %0d masks checked with %0d corrected bits",
             POSITIONS, ROWS, lists_taken, refusals, overloads, masks_checked, mask_bits);
    if (masks_checked != WORDS) begin
      $display("FAIL only %0d of %0d words were checked", masks_checked, WORDS);
      errors++;
    end
    if (errors == 0) begin
      $display("PASS tb_bch_decoder P=%0d", POSITIONS);
    end else begin
      $display("FAIL tb_bch_decoder P=%0d: %0d errors", POSITIONS, errors);
    end
    $finish;
  end

endmodule
