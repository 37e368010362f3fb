module bch_decoder
  import gf11_pkg::*;
#(
  parameter int CHIEN_POSITIONS = 320
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic [319:0]     in_word,
  input  logic             in_mf_locked,
  input  logic [3:0]       in_row,
  input  logic [6:0]       in_word_index,
  input  logic [15:0]      in_mf_count,

  output logic             list_valid,
  input  logic             list_ready,
  output logic [3:0]       list_row,
  output logic [1:0]       list_mf,
  output logic [3:0]       list_count,
  output logic [0:7][14:0] list_pos,
  input  logic             fold_done,
  input  logic             fold_accept,

  input  logic             query_valid,
  input  logic [3:0]       query_row,
  input  logic [6:0]       query_word,
  input  logic [1:0]       query_mf,
  output logic [319:0]     inner_mask,

  output logic             inner_event_valid,
  output logic [1:0]       inner_event_status,
  output logic [3:0]       inner_event_count,
  output logic [3:0]       inner_event_row,
  output logic [3:0]       inner_event_codeword,
  output logic [15:0]      inner_event_mf
);

  // tag carried with a codeword: row, multiframe count, codeword, deadline
  localparam int TAG_BITS = 34;

  logic [9:0] now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      now <= '0;
    end else begin
      now <= now + 10'd1;
    end
  end

  // syndromes

  logic        set_valid;
  logic        set_ready;
  gf11_t [7:0] set_syndromes;
  logic [3:0]  set_codeword;
  logic [3:0]  set_row;
  logic [15:0] set_mf;
  logic [9:0]  set_deadline;
  logic        drop_valid;
  logic        drop_ready;
  logic [3:0]  drop_codeword;
  logic [3:0]  drop_row;
  logic [15:0] drop_mf;

  bch_syndrome u_syndrome (
    .clk           (clk),
    .rst_n         (rst_n),
    .now           (now),
    .in_word       (in_word),
    .in_mf_locked  (in_mf_locked),
    .in_row        (in_row),
    .in_word_index (in_word_index),
    .in_mf_count   (in_mf_count),
    .set_valid     (set_valid),
    .set_ready     (set_ready),
    .set_syndromes (set_syndromes),
    .set_codeword  (set_codeword),
    .set_row       (set_row),
    .set_mf        (set_mf),
    .set_deadline  (set_deadline),
    .drop_valid    (drop_valid),
    .drop_ready    (drop_ready),
    .drop_codeword (drop_codeword),
    .drop_row      (drop_row),
    .drop_mf       (drop_mf)
  );

  // two key equation solvers

  logic [1:0]                idle;
  logic [1:0]                start;
  logic [1:0]                done_valid;
  logic [1:0]                done_ready;
  gf11_t [1:0][8:0]          locator;
  logic [1:0][3:0]           degree;
  logic [1:0]                uncorrectable;
  logic [1:0][TAG_BITS-1:0]  done_tag;

  assign set_ready = idle != 2'b00;
  assign start[0] = set_valid && idle[0];
  assign start[1] = set_valid && !idle[0] && idle[1];

  for (genvar solver = 0; solver < 2; solver++) begin : key_equation
    bch_key_equation #(
      .TAG_BITS (TAG_BITS)
    ) u_solver (
      .clk           (clk),
      .rst_n         (rst_n),
      .start         (start[solver]),
      .idle          (idle[solver]),
      .syndromes     (set_syndromes),
      .start_tag     ({set_row, set_mf, set_codeword, set_deadline}),
      .done_valid    (done_valid[solver]),
      .done_ready    (done_ready[solver]),
      .locator       (locator[solver]),
      .degree        (degree[solver]),
      .uncorrectable (uncorrectable[solver]),
      .done_tag      (done_tag[solver])
    );
  end

  // chien bank

  logic                push_ready;
  logic                pick;
  logic                result_valid;
  logic                result_ready;
  logic [1:0]          result_status;
  logic [3:0]          result_count;
  logic [7:0][10:0]    result_positions;
  logic [TAG_BITS-11:0] result_tag;

  assign pick = !done_valid[0];
  assign done_ready[0] = push_ready;
  assign done_ready[1] = push_ready && !done_valid[0];

  bch_chien #(
    .POSITIONS (CHIEN_POSITIONS),
    .TAG_BITS  (TAG_BITS)
  ) u_chien (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .now                (now),
    .push_valid         (done_valid != 2'b00),
    .push_ready         (push_ready),
    .push_locator       (locator[pick]),
    .push_degree        (degree[pick]),
    .push_uncorrectable (uncorrectable[pick]),
    .push_tag           (done_tag[pick]),
    .result_valid       (result_valid),
    .result_ready       (result_ready),
    .result_status      (result_status),
    .result_count       (result_count),
    .result_positions   (result_positions),
    .result_tag         (result_tag)
  );

  // lists, fold handshake, masks and events

  // lists stored a row: the workload corrects at most P/320 of a row's 16 codewords
  localparam int LISTS_PER_ROW = (16 * CHIEN_POSITIONS + 319) / 320 + 1 < 16 ? (16 * CHIEN_POSITIONS + 319) / 320 + 1 : 16;

  bch_lists #(
    .LISTS_PER_ROW (LISTS_PER_ROW)
  ) u_lists (
    .clk                  (clk),
    .rst_n                (rst_n),
    .in_mf_locked         (in_mf_locked),
    .in_row               (in_row),
    .in_mf                (in_mf_count[1:0]),
    .result_valid         (result_valid),
    .result_ready         (result_ready),
    .result_status        (result_status),
    .result_count         (result_count),
    .result_positions     (result_positions),
    .result_row           (result_tag[23:20]),
    .result_mf            (result_tag[19:4]),
    .result_codeword      (result_tag[3:0]),
    .drop_valid           (drop_valid),
    .drop_ready           (drop_ready),
    .drop_codeword        (drop_codeword),
    .drop_row             (drop_row),
    .drop_mf              (drop_mf),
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

endmodule
