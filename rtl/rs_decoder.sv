module rs_decoder
  import gf10_pkg::*;
  import rs_pkg::*;
  import efec_pkg::pos_t;
#(
    parameter int CHIEN_POSITIONS = 40
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,

    input  logic [319:0]     in_word,
    input  pos_t             in_pos,

    input  logic             list_valid,
    input  logic [3:0]       list_row,
    input  logic [1:0]       list_mf,
    input  logic [3:0]       list_count,
    input  logic [0:7][14:0] list_pos,
    output logic             list_ready,
    output logic             fold_done,
    output logic             fold_accept,

    input  logic             query_valid,
    input  logic [3:0]       query_row,
    input  logic [6:0]       query_word,
    input  logic [1:0]       query_mf,
    output logic [319:0]     outer_mask,

    output logic             outer_event_valid,
    output logic [1:0]       outer_event_status,
    output logic [3:0]       outer_event_count,
    output logic [5:0]       outer_event_codeword,
    output logic [15:0]      outer_event_mf
);

  logic        start_valid;
  syndromes_t  start_syndromes;
  logic [5:0]  start_codeword;
  logic [15:0] start_mf;

  rs_syndrome #(
      .CHIEN_POSITIONS (CHIEN_POSITIONS)
  ) u_syndrome (
      .clk             (clk),
      .rst_n           (rst_n),
      .scan_en         (scan_en),
      .in_word         (in_word),
      .in_pos          (in_pos),
      .list_valid      (list_valid),
      .list_row        (list_row),
      .list_mf         (list_mf),
      .list_count      (list_count),
      .list_pos        (list_pos),
      .list_ready      (list_ready),
      .fold_done       (fold_done),
      .fold_accept     (fold_accept),
      .start_valid     (start_valid),
      .start_syndromes (start_syndromes),
      .start_codeword  (start_codeword),
      .start_mf        (start_mf)
  );

  logic        done_valid;
  locator_t    locator;
  logic        evaluator_valid;
  evaluator_t  evaluator;
  logic [4:0]  locator_length;
  logic [5:0]  done_codeword;
  logic [15:0] done_mf;

  rs_key_equation u_key_equation (
      .clk             (clk),
      .rst_n           (rst_n),
      .scan_en         (scan_en),
      .start_valid     (start_valid),
      .start_syndromes (start_syndromes),
      .start_codeword  (start_codeword),
      .start_mf        (start_mf),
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
      .scan_en          (scan_en),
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

  rs_lists u_lists (
      .clk                  (clk),
      .rst_n                (rst_n),
      .open_valid           (open_valid),
      .open_record          (open_record),
      .open_codeword        (open_codeword),
      .open_mf              (open_mf),
      .entry_valid          (entry_valid),
      .entry_record         (entry_record),
      .entry_number         (entry_number),
      .entry                (entry),
      .result_valid         (result_valid),
      .result_record        (result_record),
      .result_corrected     (result_corrected),
      .result_count         (result_count),
      .result_codeword      (result_codeword),
      .result_mf            (result_mf),
      .in_mf                (in_pos.mf_count[2:0]),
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

endmodule
