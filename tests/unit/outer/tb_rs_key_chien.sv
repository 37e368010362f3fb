`timescale 1ns / 1ps

module tb_rs_key_chien;

  import gf10_pkg::*;
  import rs_pkg::*;

  localparam int MAX_CASES = 4096;
  localparam int PERIOD = 32;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #3.72 clk = ~clk;

  logic [331:0] cases [MAX_CASES];
  int case_count;
  string directory;

  initial begin
    int file;
    if (!$value$plusargs("vectors=%s", directory)) begin
      directory = "build/outer/unit";
    end
    file = $fopen({directory, "/key_count.txt"}, "r");
    if (file == 0) begin
      $fatal(1, "no vectors in %s", directory);
    end
    void'($fscanf(file, "%d", case_count));
    $fclose(file);
    $readmemh({directory, "/key_cases.hex"}, cases);
  end

  // one codeword every 32 cycles, as the schedule gives them
  int          cycle = 0;
  int          issued = 0;
  logic        start_valid;
  syndromes_t  start_syndromes;

  assign start_valid = rst_n && (cycle % PERIOD == 0) && (issued < case_count) && !cases[issued][328];
  assign start_syndromes = cases[issued < case_count ? issued : 0][319:160];

  logic        done_valid;
  locator_t    locator;
  logic [4:0]  locator_length;
  logic [5:0]  done_codeword;
  logic [15:0] done_mf;
  logic        evaluator_valid;
  evaluator_t  evaluator;

  rs_key_equation u_key_equation (
      .clk             (clk),
      .rst_n           (rst_n),
      .scan_en         (1'b0),
      .start_valid     (start_valid),
      .start_syndromes (start_syndromes),
      .start_codeword  (6'(issued % 51)),
      .start_mf        (16'(issued / 51)),
      .done_valid      (done_valid),
      .locator         (locator),
      .locator_length  (locator_length),
      .done_codeword   (done_codeword),
      .done_mf         (done_mf),
      .evaluator_valid (evaluator_valid),
      .evaluator       (evaluator)
  );

  logic        open_valid;
  logic [2:0]  open_record;
  logic [5:0]  open_codeword;
  logic [2:0]  open_mf;
  logic        entry_valid;
  logic [2:0]  entry_record;
  logic [2:0]  entry_number;
  correction_t entry;
  logic        result_valid;
  logic [2:0]  result_record;
  logic        result_corrected;
  logic [3:0]  result_count;
  logic [5:0]  result_codeword;
  logic [15:0] result_mf;

  rs_chien_forney u_chien_forney (
      .clk              (clk),
      .rst_n            (rst_n),
      .scan_en          (1'b0),
      .load_valid       (done_valid),
      .locator          (locator),
      .locator_length   (locator_length),
      .load_codeword    (done_codeword),
      .load_mf          (done_mf),
      .evaluator_valid  (evaluator_valid),
      .evaluator        (evaluator),
      .open_valid       (open_valid),
      .open_record      (open_record),
      .open_codeword    (open_codeword),
      .open_mf          (open_mf),
      .entry_valid      (entry_valid),
      .entry_record     (entry_record),
      .entry_number     (entry_number),
      .entry            (entry),
      .result_valid     (result_valid),
      .result_record    (result_record),
      .result_corrected (result_corrected),
      .result_count     (result_count),
      .result_codeword  (result_codeword),
      .result_mf        (result_mf)
  );

  // lists collected per record slot, compared one period after the result
  corrections_t collected [8];
  logic [3:0]   collected_count [8];
  int           result_case [8];
  int           result_cycle [8];
  logic [7:0]   pending = '0;
  int errors = 0;
  int checked = 0;
  int corrected_seen = 0;

  task automatic fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("FAIL cycle %0d: %s", cycle, message);
    end
  endtask

  always @(posedge clk) begin
    if (rst_n) begin
      cycle <= cycle + 1;
      if (cycle % PERIOD == 0 && issued < case_count) begin
        issued <= issued + 1;
      end
      if (open_valid) begin
        collected[open_record] <= '0;
        collected_count[open_record] <= '0;
      end
      if (entry_valid) begin
        collected[entry_record][entry_number] <= entry;
        collected_count[entry_record] <= collected_count[entry_record] + 4'd1;
      end
      if (result_valid) begin
        int index;
        index = int'(result_mf) * 51 + int'(result_codeword);
        result_case[result_record] <= index;
        result_cycle[result_record] <= cycle;
        pending[result_record] <= 1'b1;
        if (result_corrected != cases[index][324]) begin
          fail($sformatf("case %0d: corrected %0d", index, result_corrected));
        end
        if (result_corrected && result_count != cases[index][323:320]) begin
          fail($sformatf("case %0d: count %0d", index, result_count));
        end
      end
      for (int r = 0; r < 8; r++) begin
        if (pending[r] && cycle == result_cycle[r] + 16) begin
          int index;
          index = result_case[r];
          pending[r] <= 1'b0;
          checked <= checked + 1;
          if (cases[index][324]) begin
            corrected_seen <= corrected_seen + 1;
            for (int e = 0; e < 8; e++) begin
              if (e < int'(result_count) && collected[r][e] != cases[index][159 - 20 * e -: 20]) begin
                fail($sformatf("case %0d entry %0d: %h, expected %h", index, e, collected[r][e],
                               cases[index][159 - 20 * e -: 20]));
              end
            end
          end
        end
      end
      if (issued == case_count && cycle == case_count * PERIOD + 200) begin
        $display("%0d lists checked, %0d corrected, %0d errors", checked, corrected_seen, errors);
        if (errors == 0 && checked > 0) begin
          $display("PASS tb_rs_key_chien");
        end else begin
          $display("FAIL tb_rs_key_chien");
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
