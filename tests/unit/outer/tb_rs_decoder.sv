`timescale 1ns / 1ps

module tb_rs_decoder;

  import efec_pkg::pos_t;

  localparam int MULTIFRAME_WORDS = 1632;
  localparam int ROW_WORDS = 102;
  localparam int QUERY_DELAY = 496;
  localparam int MASK_LATENCY = 2;
  localparam int MAX_WORDS = 8160;
  localparam int MAX_LISTS = 128;
  localparam int MAX_STARTS = 512;
  localparam int MAX_EVENTS = 512;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #3.72 clk = ~clk;

  // vectors
  logic [319:0] words [MAX_WORDS];
  logic [319:0] masks [MAX_WORDS];
  logic [319:0] cares [MAX_WORDS];
  logic [151:0] lists [MAX_LISTS];
  logic [167:0] starts [MAX_STARTS];
  logic [31:0]  events [MAX_EVENTS];
  int word_count;
  int list_count;
  int start_count;
  int event_count;
  int cycles;
  int unlock_from;
  int unlock_to;
  int last_checked;
  string directory;

  initial begin
    int file;
    if (!$value$plusargs("vectors=%s", directory)) begin
      directory = "build/outer/unit";
    end
    file = $fopen({directory, "/counts.txt"}, "r");
    if (file == 0) begin
      $fatal(1, "no vectors in %s", directory);
    end
    void'($fscanf(file, "%d %d %d %d %d %d %d", list_count, start_count, event_count, word_count, unlock_from,
                  unlock_to, last_checked));
    $fclose(file);
    $readmemh({directory, "/words.hex"}, words);
    $readmemh({directory, "/masks.hex"}, masks);
    $readmemh({directory, "/care.hex"}, cares);
    $readmemh({directory, "/lists.hex"}, lists);
    $readmemh({directory, "/starts.hex"}, starts);
    $readmemh({directory, "/events.hex"}, events);
    cycles = word_count + 600;
  end

  // line side, locked from word 0 of a multiframe
  int     cycle = 0;
  pos_t   in_pos;
  logic [319:0] in_word;

  always_comb begin
    in_pos.sof = (cycle % 408) == 0;
    in_pos.frame_locked = 1'b1;
    in_pos.mf_locked = !(cycle >= unlock_from && cycle < unlock_to);
    in_pos.row = 4'((cycle % MULTIFRAME_WORDS) / ROW_WORDS);
    in_pos.word_index = 7'(cycle % ROW_WORDS);
    in_pos.mf_count = 16'(cycle / MULTIFRAME_WORDS + 1);
    in_word = (cycle < word_count) ? words[cycle] : '0;
  end

  // queries 496 cycles behind
  int   queried;
  logic query_valid;
  logic [3:0] query_row;
  logic [6:0] query_word;
  logic [1:0] query_mf;

  assign queried = cycle - QUERY_DELAY;
  assign query_valid = queried >= 0 && !(queried >= unlock_from && queried < unlock_to);
  assign query_row = 4'(((queried < 0 ? 0 : queried) % MULTIFRAME_WORDS) / ROW_WORDS);
  assign query_word = 7'((queried < 0 ? 0 : queried) % ROW_WORDS);
  assign query_mf = 2'((queried < 0 ? 0 : queried) / MULTIFRAME_WORDS + 1);

  // inner lists
  int   list_index = 0;
  int   fold_index = 0;
  logic list_valid;
  logic list_ready;
  logic fold_done;
  logic fold_accept;
  logic [151:0] list_entry;
  logic [0:7][14:0] list_pos;

  assign list_entry = lists[list_index < MAX_LISTS ? list_index : 0];
  assign list_valid = (list_index < list_count) && (cycle >= int'(list_entry[151:136]));
  assign list_pos = list_entry[119:0];

  // outer decoder
  logic [319:0] outer_mask;
  logic         outer_event_valid;
  logic [1:0]   outer_event_status;
  logic [3:0]   outer_event_count;
  logic [5:0]   outer_event_codeword;
  logic [15:0]  outer_event_mf;

  rs_decoder u_dut (
      .clk                  (clk),
      .rst_n                (rst_n),
      .scan_en              (1'b0),
      .in_word              (in_word),
      .in_pos               (in_pos),
      .list_valid           (list_valid),
      .list_row             (list_entry[135:132]),
      .list_mf              (list_entry[129:128]),
      .list_count           (list_entry[127:124]),
      .list_pos             (list_pos),
      .list_ready           (list_ready),
      .fold_done            (fold_done),
      .fold_accept          (fold_accept),
      .query_valid          (query_valid),
      .query_row            (query_row),
      .query_word           (query_word),
      .query_mf             (query_mf),
      .outer_mask           (outer_mask),
      .outer_event_valid    (outer_event_valid),
      .outer_event_status   (outer_event_status),
      .outer_event_count    (outer_event_count),
      .outer_event_codeword (outer_event_codeword),
      .outer_event_mf       (outer_event_mf)
  );

  // checks
  int errors = 0;
  int start_index = 0;
  int event_index = 0;
  int mask_checks = 0;
  int masked_words = 0;
  int ready_offset = 0;

  task automatic fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("FAIL cycle %0d: %s", cycle, message);
    end
  endtask

  always @(posedge clk) begin
    if (rst_n) begin
      cycle <= cycle + 1;
      if (list_valid && list_ready) begin
        list_index <= list_index + 1;
      end
      if (fold_done) begin
        if (fold_index >= list_count) begin
          fail("fold_done without a list");
        end else if (fold_accept != lists[fold_index][120]) begin
          fail($sformatf("list %0d: fold_accept %0d", fold_index, fold_accept));
        end
        fold_index <= fold_index + 1;
      end
      if (u_dut.u_syndrome.start_valid && start_index < start_count) begin
        if (u_dut.u_syndrome.start_codeword != starts[start_index][165:160]
            || u_dut.u_syndrome.start_syndromes != starts[start_index][159:0]) begin
          fail($sformatf("syndromes of codeword %0d: %h, expected codeword %0d %h",
                         u_dut.u_syndrome.start_codeword, u_dut.u_syndrome.start_syndromes,
                         starts[start_index][165:160], starts[start_index][159:0]));
        end
        start_index <= start_index + 1;
      end
      // records are marked this many cycles after the scheduled key-equation start
      if (u_dut.u_chien_forney.result_valid) begin
        int offset;
        offset = cycle - (436 + 32 * ((int'(u_dut.u_chien_forney.result_mf) - 1) * 51
                                      + int'(u_dut.u_chien_forney.result_codeword)));
        if (offset > ready_offset) begin
          ready_offset <= offset;
        end
      end
      if (outer_event_valid && event_index < event_count) begin
        if ({outer_event_mf, 2'b00, outer_event_codeword, 2'b00, outer_event_status, outer_event_count}
            != events[event_index]) begin
          fail($sformatf("event mf %0d codeword %0d status %0d count %0d, expected %h",
                         outer_event_mf, outer_event_codeword, outer_event_status, outer_event_count,
                         events[event_index]));
        end
        event_index <= event_index + 1;
      end else if (outer_event_valid) begin
        if ((int'(outer_event_mf) - 1) * 51 + int'(outer_event_codeword) <= last_checked) begin
          fail($sformatf("unexpected event for codeword %0d of multiframe %0d", outer_event_codeword,
                         outer_event_mf));
        end
      end
      if (cycle - QUERY_DELAY - MASK_LATENCY >= 0 && cycle - QUERY_DELAY - MASK_LATENCY < word_count) begin
        int word;
        word = cycle - QUERY_DELAY - MASK_LATENCY;
        mask_checks <= mask_checks + 1;
        if (masks[word] != '0) begin
          masked_words <= masked_words + 1;
        end
        if ((outer_mask & cares[word]) != masks[word]) begin
          fail($sformatf("mask of word %0d (row %0d word %0d): %h, expected %h", word, word / ROW_WORDS,
                         word % ROW_WORDS, outer_mask & cares[word], masks[word]));
        end
      end
      if (cycle == cycles) begin
        if (fold_index != list_count) fail($sformatf("%0d of %0d lists answered", fold_index, list_count));
        if (start_index != start_count) fail($sformatf("%0d of %0d starts", start_index, start_count));
        if (event_index != event_count) fail($sformatf("%0d of %0d events", event_index, event_count));
        $display("%0d words checked (%0d with corrections), %0d starts, %0d events, %0d lists, %0d errors",
                 mask_checks, masked_words, start_index, event_index, fold_index, errors);
        $display("list results at most %0d cycles after the key-equation start", ready_offset);
        if (errors == 0) begin
          $display("PASS tb_rs_decoder");
        end else begin
          $display("FAIL tb_rs_decoder");
        end
        $finish;
      end
    end
  end

  initial begin
    repeat (4) @(posedge clk);
    #1 rst_n = 1'b1;
  end

endmodule
