module efec #(
    parameter int CHIEN_POSITIONS = 40
) (
    // line side
    input  logic         rx3_clk,
    input  logic         rx2_clk,
    input  logic [319:0] rx_data,
    input  logic         rx_sof,

    // transmit side
    output logic [319:0] tx_data,
    output logic         tx_sof,

    // register ring
    input  logic         ring_clk,
    input  logic         ring_rst_n,
    input  logic [15:0]  ring_in_data,
    input  logic         ring_in_valid,
    output logic [15:0]  ring_out_data,
    output logic         ring_out_valid,

    // reset and mode
    input  logic         rst_n,
    input  logic         mode_otu3,

    // scan
    input  logic         scan_mode,
    input  logic         scan_en,
    input  logic         scan_clk,
    input  logic [15:0]  scan_in,
    output logic [15:0]  scan_out
);

  import efec_pkg::*;

  // clocks and resets
  logic core_clk;
  logic ring_domain_clk;
  logic rst_n_core;
  logic rst_n_ring;

  clock_reset u_clock_reset (
      .rx3_clk         (rx3_clk),
      .rx2_clk         (rx2_clk),
      .scan_clk        (scan_clk),
      .ring_clk        (ring_clk),
      .rst_n           (rst_n),
      .ring_rst_n      (ring_rst_n),
      .mode_otu3       (mode_otu3),
      .scan_mode       (scan_mode),
      .scan_en         (scan_en),
      .core_clk        (core_clk),
      .ring_domain_clk (ring_domain_clk),
      .rst_n_core      (rst_n_core),
      .rst_n_ring      (rst_n_ring)
  );

  // each unit gets its own release stage, so that no reset net spans the die and every release has a full cycle.
  // in scan the stages pass rst_n_core through, as the core synchronizer passes the pin.
  logic rst_n_line_input;
  logic rst_n_line_store;
  logic rst_n_bch_decoder;
  logic rst_n_rs_decoder;
  logic rst_n_merge_stats;
  logic rst_n_reencoder;
  logic rst_n_error_injector;
  logic rst_n_ring_core_access;
  logic rst_n_output;

  reset_sync u_reset_line_input (
      .clk        (core_clk),
      .rst_n      (rst_n_core),
      .bypass     (scan_mode),
      .rst_n_sync (rst_n_line_input)
  );

  reset_sync u_reset_line_store (
      .clk        (core_clk),
      .rst_n      (rst_n_core),
      .bypass     (scan_mode),
      .rst_n_sync (rst_n_line_store)
  );

  reset_sync u_reset_bch_decoder (
      .clk        (core_clk),
      .rst_n      (rst_n_core),
      .bypass     (scan_mode),
      .rst_n_sync (rst_n_bch_decoder)
  );

  reset_sync u_reset_rs_decoder (
      .clk        (core_clk),
      .rst_n      (rst_n_core),
      .bypass     (scan_mode),
      .rst_n_sync (rst_n_rs_decoder)
  );

  reset_sync u_reset_merge_stats (
      .clk        (core_clk),
      .rst_n      (rst_n_core),
      .bypass     (scan_mode),
      .rst_n_sync (rst_n_merge_stats)
  );

  reset_sync u_reset_reencoder (
      .clk        (core_clk),
      .rst_n      (rst_n_core),
      .bypass     (scan_mode),
      .rst_n_sync (rst_n_reencoder)
  );

  reset_sync u_reset_error_injector (
      .clk        (core_clk),
      .rst_n      (rst_n_core),
      .bypass     (scan_mode),
      .rst_n_sync (rst_n_error_injector)
  );

  reset_sync u_reset_ring_core_access (
      .clk        (core_clk),
      .rst_n      (rst_n_core),
      .bypass     (scan_mode),
      .rst_n_sync (rst_n_ring_core_access)
  );

  reset_sync u_reset_output (
      .clk        (core_clk),
      .rst_n      (rst_n_core),
      .bypass     (scan_mode),
      .rst_n_sync (rst_n_output)
  );

  // input pins, held at 0 while scan_en is high. The registers that take them shift on scan_clk through the
  // whole core or ring tree, about 2.9 ns after the scan_clk pin at the slow corner, while the tester may change
  // the pins at that pin's edge; a scan flop ignores its data pin while shifting, but the gate makes the pins
  // constant there, so shifting never races them (sign-off's shift-mode hold, 340 data pins at -2.41 ns).
  // scan_en is low in both functional modes and in capture, so the pins pass unchanged there.
  logic [WORD_BITS-1:0] rx_data_pin;
  logic                 rx_sof_pin;
  logic [15:0]          ring_in_data_pin;
  logic                 ring_in_valid_pin;

  assign rx_data_pin = rx_data & {WORD_BITS{~scan_en}};
  assign rx_sof_pin = rx_sof & ~scan_en;
  assign ring_in_data_pin = ring_in_data & {16{~scan_en}};
  assign ring_in_valid_pin = ring_in_valid & ~scan_en;

  // line input and flywheel
  logic [WORD_BITS-1:0] in_word;
  pos_t                 in_pos;
  pos_t                 out_pos;
  logic                 frame_slip;
  logic                 mf_lock_loss;

  line_input u_line_input (
      .clk           (core_clk),
      .rst_n         (rst_n_line_input),
      .rx_data       (rx_data_pin),
      .rx_sof        (rx_sof_pin),
      .in_word       (in_word),
      .in_pos        (in_pos),
      .out_pos       (out_pos),
      .frame_slip    (frame_slip),
      .mf_lock_loss  (mf_lock_loss)
  );

  // store
  logic [WORD_BITS-1:0] raw_word;

  line_store u_line_store (
      .clk        (core_clk),
      .rst_n      (rst_n_line_store),
      .write_word (in_word),
      .read_word  (raw_word)
  );

  // register access
  logic        core_request;
  logic        core_write;
  logic [7:0]  core_address;
  logic [15:0] core_write_data;
  logic        core_acknowledge;
  logic        core_heartbeat;
  logic [15:0] core_read_data;
  logic        injector_enable;
  logic [31:0] injector_threshold;
  logic [31:0] injector_seed;
  logic        counter_clear;
  logic        counter_snapshot;
  logic        stats_request;
  logic        stats_write;
  logic [7:0]  stats_address;
  logic [7:0]  stats_write_data;
  logic [15:0] stats_read_data;

  ring_node u_ring_node (
      .clk              (ring_domain_clk),
      .rst_n            (rst_n_ring),
      .ring_in_data     (ring_in_data_pin),
      .ring_in_valid    (ring_in_valid_pin),
      .ring_out_data    (ring_out_data),
      .ring_out_valid   (ring_out_valid),
      .core_request     (core_request),
      .core_write       (core_write),
      .core_address     (core_address),
      .core_write_data  (core_write_data),
      .core_acknowledge (core_acknowledge),
      .core_heartbeat   (core_heartbeat),
      .core_read_data   (core_read_data)
  );

  ring_core_access u_ring_core_access (
      .clk                (core_clk),
      .rst_n              (rst_n_ring_core_access),
      .core_request       (core_request),
      .core_write         (core_write),
      .core_address       (core_address),
      .core_write_data    (core_write_data),
      .core_acknowledge   (core_acknowledge),
      .core_heartbeat     (core_heartbeat),
      .core_read_data     (core_read_data),
      .injector_enable    (injector_enable),
      .injector_threshold (injector_threshold),
      .injector_seed      (injector_seed),
      .counter_clear      (counter_clear),
      .counter_snapshot   (counter_snapshot),
      .stats_request      (stats_request),
      .stats_write        (stats_write),
      .stats_address      (stats_address),
      .stats_write_data   (stats_write_data),
      .stats_read_data    (stats_read_data)
  );

  // query for the word now leaving the store
  logic       query_valid;
  logic [3:0] query_row;
  logic [6:0] query_word;
  logic [1:0] query_mf;

  assign query_valid = out_pos.mf_locked;
  assign query_row = out_pos.row;
  assign query_word = out_pos.word_index;
  assign query_mf = out_pos.mf_count[1:0];

  // inner lists to the outer fold
  logic             list_valid;
  logic [3:0]       list_row;
  logic [1:0]       list_mf;
  logic [3:0]       list_count;
  logic [0:7][14:0] list_pos;
  logic             list_ready;
  logic             fold_done;
  logic             fold_accept;

  // inner decoder
  logic [WORD_BITS-1:0] inner_mask;
  logic                 inner_event_valid;
  logic [1:0]           inner_event_status;
  logic [3:0]           inner_event_count;
  logic [3:0]           inner_event_row;
  logic [3:0]           inner_event_codeword;
  logic [15:0]          inner_event_mf;

  bch_decoder #(
      .CHIEN_POSITIONS (CHIEN_POSITIONS)
  ) u_bch_decoder (
      .clk                  (core_clk),
      .rst_n                (rst_n_bch_decoder),
      .scan_en              (scan_en),
      .in_word              (in_word),
      .in_mf_locked         (in_pos.mf_locked),
      .in_row               (in_pos.row),
      .in_word_index        (in_pos.word_index),
      .in_mf_count          (in_pos.mf_count),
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

  // outer decoder
  logic [WORD_BITS-1:0] outer_mask;
  logic                 outer_event_valid;
  logic [1:0]           outer_event_status;
  logic [3:0]           outer_event_count;
  logic [5:0]           outer_event_codeword;
  logic [15:0]          outer_event_mf;

  rs_decoder #(
      .CHIEN_POSITIONS (CHIEN_POSITIONS)
  ) u_rs_decoder (
      .clk                  (core_clk),
      .rst_n                (rst_n_rs_decoder),
      .scan_en              (scan_en),
      .in_word              (in_word),
      .in_pos               (in_pos),
      .list_valid           (list_valid),
      .list_row             (list_row),
      .list_mf              (list_mf),
      .list_count           (list_count),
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

  // merge and statistics
  logic [WORD_BITS-1:0] merged_word;

  merge_stats u_merge_stats (
      .clk                  (core_clk),
      .rst_n                (rst_n_merge_stats),
      .scan_en              (scan_en),
      .raw_word             (raw_word),
      .inner_mask           (inner_mask),
      .outer_mask           (outer_mask),
      .merged_word          (merged_word),
      .frame_locked         (in_pos.frame_locked),
      .mf_locked            (in_pos.mf_locked),
      .frame_slip           (frame_slip),
      .mf_lock_loss         (mf_lock_loss),
      .inner_event_valid    (inner_event_valid),
      .inner_event_status   (inner_event_status),
      .inner_event_count    (inner_event_count),
      .inner_event_row      (inner_event_row),
      .inner_event_codeword (inner_event_codeword),
      .inner_event_mf       (inner_event_mf),
      .outer_event_valid    (outer_event_valid),
      .outer_event_status   (outer_event_status),
      .outer_event_count    (outer_event_count),
      .outer_event_codeword (outer_event_codeword),
      .outer_event_mf       (outer_event_mf),
      .counter_clear        (counter_clear),
      .counter_snapshot     (counter_snapshot),
      .stats_request        (stats_request),
      .stats_write          (stats_write),
      .stats_address        (stats_address),
      .stats_write_data     (stats_write_data),
      .stats_read_data      (stats_read_data)
  );

  // position of the merged word
  pos_t merge_pos [MASK_LATENCY + MERGE_LATENCY];

  always_ff @(posedge core_clk or negedge rst_n_output) begin
    if (!rst_n_output) begin
      for (int i = 0; i < MASK_LATENCY + MERGE_LATENCY; i++) begin
        merge_pos[i] <= '0;
      end
    end else begin
      merge_pos[0] <= out_pos;
      for (int i = 1; i < MASK_LATENCY + MERGE_LATENCY; i++) begin
        merge_pos[i] <= merge_pos[i-1];
      end
    end
  end

  // re-encoder
  logic [WORD_BITS-1:0] encoded_word;
  pos_t                 encoded_pos;

  reencoder u_reencoder (
      .clk      (core_clk),
      .rst_n    (rst_n_reencoder),
      .word_in  (merged_word),
      .pos_in   (merge_pos[MASK_LATENCY + MERGE_LATENCY - 1]),
      .word_out (encoded_word),
      .pos_out  (encoded_pos)
  );

  // error injector
  logic [WORD_BITS-1:0] injected_word;
  logic                 injected_sof;

  error_injector u_error_injector (
      .clk              (core_clk),
      .rst_n            (rst_n_error_injector),
      .scan_en          (scan_en),
      .inject_enable    (injector_enable),
      .inject_threshold (injector_threshold),
      .inject_seed      (injector_seed),
      .data_in          (encoded_word),
      .sof_in           (encoded_pos.sof),
      .data_out         (injected_word),
      .sof_out          (injected_sof),
      .inject_count     ()
  );

  // output alignment
  // units deeper than the latency allows make OUTPUT_PADDING negative and leave the aligned word undriven,
  // which lint and synthesis refuse.
  logic [WORD_BITS-1:0] aligned_word;
  logic                 aligned_sof;

  if (OUTPUT_PADDING > 0) begin : g_padding
    logic [WORD_BITS-1:0] word_delay [OUTPUT_PADDING];
    logic [OUTPUT_PADDING-1:0] sof_delay;

    always_ff @(posedge core_clk) begin
      word_delay[0] <= injected_word;
      for (int i = 1; i < OUTPUT_PADDING; i++) begin
        word_delay[i] <= word_delay[i-1];
      end
    end

    always_ff @(posedge core_clk or negedge rst_n_output) begin
      if (!rst_n_output) begin
        sof_delay <= '0;
      end else begin
        sof_delay <= OUTPUT_PADDING'({sof_delay, injected_sof});
      end
    end

    assign aligned_word = word_delay[OUTPUT_PADDING-1];
    assign aligned_sof = sof_delay[OUTPUT_PADDING-1];
  end else if (OUTPUT_PADDING == 0) begin : g_no_padding
    assign aligned_word = injected_word;
    assign aligned_sof = injected_sof;
  end

  // transmit registers
  always_ff @(posedge core_clk or negedge rst_n_output) begin
    if (!rst_n_output) begin
      tx_data <= '0;
      tx_sof <= 1'b0;
    end else begin
      tx_data <= aligned_word;
      tx_sof <= aligned_sof;
    end
  end

  // the layout flow stitches the chains and drives these
  assign scan_out = '0;

endmodule
