module tb_bch_key_chien;
  import gf11_pkg::*;

  parameter int POSITIONS = 320;
  localparam int CASES = 267;
  localparam int REPEATS = 40;
  localparam int TAG_BITS = 34;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [9:0] now = '0;

  always #5 clk = ~clk;

  int cycle_count = 0;

  always_ff @(posedge clk) begin
    now <= now + 10'd1;
    cycle_count <= cycle_count + 1;
  end

  logic [183:0] cases [CASES];
  string vectors;
  int errors = 0;

  // solver under test

  logic                start;
  logic                idle;
  gf11_t [7:0]         syndromes;
  logic                done_valid;
  logic                done_ready;
  gf11_t [8:0]         locator;
  logic [3:0]          degree;
  logic                uncorrectable;
  logic [TAG_BITS-1:0] done_tag;

  bch_key_equation #(.TAG_BITS(TAG_BITS)) u_solver (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (start),
    .idle          (idle),
    .syndromes     (syndromes),
    .start_tag     ('0),
    .done_valid    (done_valid),
    .done_ready    (done_ready),
    .locator       (locator),
    .degree        (degree),
    .uncorrectable (uncorrectable),
    .done_tag      (done_tag)
  );

  // chien bank under test

  logic                push_valid;
  logic                push_ready;
  gf11_t [8:0]         push_locator;
  logic [3:0]          push_degree;
  logic                push_uncorrectable;
  logic [TAG_BITS-1:0] push_tag;
  logic                result_valid;
  logic                result_ready;
  logic [1:0]          result_status;
  logic [3:0]          result_count;
  logic [7:0][10:0]    result_positions;
  logic [TAG_BITS-11:0] result_tag;

  bch_chien #(.POSITIONS(POSITIONS), .TAG_BITS(TAG_BITS)) u_chien (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .now                (now),
    .push_valid         (push_valid),
    .push_ready         (push_ready),
    .push_locator       (push_locator),
    .push_degree        (push_degree),
    .push_uncorrectable (push_uncorrectable),
    .push_tag           (push_tag),
    .result_valid       (result_valid),
    .result_ready       (result_ready),
    .result_status      (result_status),
    .result_count       (result_count),
    .result_positions   (result_positions),
    .result_tag         (result_tag)
  );

  // locators of every case, solved one after the other
  gf11_t [8:0] solved_locator [CASES + 1];
  logic [3:0]  solved_degree [CASES + 1];
  logic        solved_uncorrectable [CASES + 1];

  function automatic logic [1:0] expected_status(input int index);
    return cases[index][89:88];
  endfunction

  task automatic check_result(input int index, input logic [1:0] status, input logic [3:0] count,
                              input logic [7:0][10:0] positions);
    logic [1:0] want_status;
    logic [3:0] want_count;
    want_status = expected_status(index);
    want_count = cases[index][95:92];
    if (want_status == 2'd1) begin
      if (status != 2'd1 || count != want_count) begin
        $display("FAIL case %0d: status %0d count %0d, expected corrected with %0d", index, status, count, want_count);
        errors++;
      end else begin
        // a segment gives up its roots from both ends, so the list is compared as a set
        for (int i = 0; i < int'(want_count); i++) begin
          logic present;
          present = 1'b0;
          for (int k = 0; k < int'(want_count); k++) begin
            if (positions[k] == cases[index][96 + 11 * i +: 11]) begin
              present = 1'b1;
            end
          end
          if (!present) begin
            $display("FAIL case %0d: position %0d missing from the list", index, cases[index][96 + 11 * i +: 11]);
            errors++;
          end
        end
      end
    end else if (status != 2'd2) begin
      $display("FAIL case %0d: status %0d, expected uncorrectable", index, status);
      errors++;
    end
  endtask

  int clean_cases;
  int pushed;
  int checked;
  int first_cycle;
  int last_cycle;
  int overload_seen;

  initial begin
    if (!$value$plusargs("vectors=%s", vectors)) begin
      vectors = "build/inner/unit";
    end
    $readmemh({vectors, "/key.hex"}, cases);
    start = 1'b0;
    syndromes = '0;
    done_ready = 1'b1;
    push_valid = 1'b0;
    push_locator = '0;
    push_degree = '0;
    push_uncorrectable = 1'b0;
    push_tag = '0;
    result_ready = 1'b1;
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);

    // key equation for every case that is not clean
    clean_cases = 0;
    for (int index = 0; index < CASES; index++) begin
      if (cases[index][87:0] == '0) begin
        clean_cases++;
        continue;
      end
      start <= 1'b1;
      syndromes <= cases[index][87:0];
      @(posedge clk);
      start <= 1'b0;
      while (!done_valid) @(posedge clk);
      solved_locator[index] = locator;
      solved_degree[index] = degree;
      solved_uncorrectable[index] = uncorrectable;
      @(posedge clk);
    end

    // all locators back to back, so that scans share cycles
    fork
      begin
        for (int index = 0; index < CASES; index++) begin
          if (cases[index][87:0] == '0) continue;
          push_valid <= 1'b1;
          push_locator <= solved_locator[index];
          push_degree <= solved_degree[index];
          push_uncorrectable <= solved_uncorrectable[index];
          push_tag <= {14'd0, 10'(index), now + 10'd400};
          @(posedge clk);
          while (!push_ready) @(posedge clk);
        end
        // one locator whose deadline has passed
        push_locator <= solved_locator[1];
        push_degree <= solved_degree[1];
        push_uncorrectable <= 1'b0;
        push_tag <= {14'd0, 10'd1023, now};
        @(posedge clk);
        while (!push_ready) @(posedge clk);
        push_valid <= 1'b0;
      end
      begin
        checked = 0;
        overload_seen = 0;
        first_cycle = -1;
        while (checked < CASES - clean_cases + 1) begin
          @(posedge clk);
          if (first_cycle < 0 && push_valid) begin
            first_cycle = int'(now);
          end
          if (result_valid && result_ready) begin
            if (result_tag[9:0] == 10'd1023) begin
              overload_seen++;
              if (result_status != 2'd3) begin
                $display("FAIL late locator: status %0d, expected overload", result_status);
                errors++;
              end
            end else begin
              check_result(int'(result_tag[9:0]), result_status, result_count, result_positions);
            end
            checked++;
          end
        end
      end
    join

    // full passes back to back must take no more cycles than their positions need
    begin
      int start_cycle;
      int cycles;
      int results;
      int ideal;
      results = 0;
      @(posedge clk);
      start_cycle = cycle_count;
      fork
        begin
          for (int n = 0; n < REPEATS; n++) begin
            push_valid <= 1'b1;
            push_locator <= solved_locator[CASES - 1];
            push_degree <= solved_degree[CASES - 1];
            push_uncorrectable <= 1'b0;
            push_tag <= {14'd0, 10'(CASES - 1), now + 10'd500};
            @(posedge clk);
            while (!push_ready) @(posedge clk);
          end
          push_valid <= 1'b0;
        end
        begin
          while (results < REPEATS) begin
            @(posedge clk);
            if (result_valid && result_ready) begin
              check_result(CASES - 1, result_status, result_count, result_positions);
              results++;
            end
          end
        end
      join
      cycles = cycle_count - start_cycle;
      ideal = (REPEATS * 2040 + POSITIONS - 1) / POSITIONS;
      $display("P %0d: %0d full passes in %0d cycles, %0d at P positions a cycle", POSITIONS, REPEATS, cycles, ideal);
      if (cycles > ideal + 8) begin
        $display("FAIL scan is not continuous: %0d cycles for %0d", cycles, ideal);
        errors++;
      end
    end

    if (overload_seen != 1) begin
      $display("FAIL late locator not reported");
      errors++;
    end
    $display("P %0d: %0d cases, %0d clean, %0d lists checked", POSITIONS, CASES, clean_cases, checked);
    if (errors == 0) begin
      $display("PASS tb_bch_key_chien P=%0d", POSITIONS);
    end else begin
      $display("FAIL tb_bch_key_chien P=%0d: %0d errors", POSITIONS, errors);
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("FAIL tb_bch_key_chien: timeout");
    $finish;
  end

endmodule
