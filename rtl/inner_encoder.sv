module inner_encoder
    import efec_pkg::pos_t;
    import reencoder_pkg::*;
(
    input  logic         clk,
    input  logic         rst_n,

    input  logic [319:0] word_in,
    input  pos_t         pos_in,

    output logic [319:0] word_out,
    output pos_t         pos_out
);

    localparam logic [WORD_BITS-1:0][INNER_SYNDROMES-1:0][10:0] WEIGHT = inner_bit_weights();
    localparam syndromes_t WORD_STEP = inner_word_step();
    localparam logic [INNER_CODEWORDS-1:0][INNER_SYNDROMES-1:0][10:0] SCALE = inner_scale();
    localparam logic [INNER_PARITY_BITS-1:0][INNER_PARITY_BITS-1:0] PARITY_MATRIX = inner_parity_matrix();
    localparam logic [101:0][5:0] BOUNDARY_LANE = inner_boundary_lane();
    localparam int ZONE_BITS = INNER_CODEWORDS * INNER_ZONE_BITS;
    localparam logic [101:0][3:0] CLOSING_CODEWORD = inner_closing_codeword();
    localparam logic [WORD_LANES-1:0] SEGMENT_START = inner_segment_starts();

    logic       locked;
    logic [6:0] word_index;

    assign locked = pos_in.mf_locked;
    assign word_index = pos_in.word_index;

    // a row is encoded only if it was locked from its first word
    logic row_locked;
    logic row_valid;

    assign row_valid = (word_index == 7'd0) ? locked : row_locked && locked;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            row_locked <= 1'b0;
        end else begin
            row_locked <= row_valid;
        end
    end

    // word syndromes, whole word and the lanes before a codeword boundary
    // Lanes are summed in segments between the lanes where any codeword starts, so the head sum
    // selects 17 segment sums rather than 32 lane sums.
    logic [5:0]  boundary;
    logic [3:0]  closing_codeword;
    syndromes_t  lane_sum [WORD_LANES];
    syndromes_t  word_sum;
    syndromes_t  head_sum;
    syndromes_t  segment_sum;
    logic [5:0]  segment_first;

    assign boundary = (word_index < 7'd102) ? BOUNDARY_LANE[word_index] : 6'd32;
    assign closing_codeword = (word_index < 7'd102) ? CLOSING_CODEWORD[word_index] : 4'd0;

    always_comb begin
        for (int lane = 0; lane < WORD_LANES; lane++) begin
            lane_sum[lane] = '0;
            for (int t = 0; t < 10; t++) begin
                lane_sum[lane] = lane_sum[lane] ^ ({INNER_PARITY_BITS{word_in[WORD_BITS-1-10*lane-t]}} & WEIGHT[WORD_BITS-1-10*lane-t]);
            end
        end
        word_sum = '0;
        head_sum = '0;
        segment_sum = '0;
        segment_first = 6'd0;
        for (int lane = 0; lane < WORD_LANES; lane++) begin
            if (SEGMENT_START[lane] && lane != 0) begin
                word_sum = word_sum ^ segment_sum;
                head_sum = head_sum ^ ((segment_first < boundary) ? segment_sum : '0);
                segment_sum = '0;
                segment_first = 6'(lane);
            end
            segment_sum = segment_sum ^ lane_sum[lane];
        end
        word_sum = word_sum ^ segment_sum;
        head_sum = head_sum ^ ((segment_first < boundary) ? segment_sum : '0);
    end

    logic       sums_boundary;
    logic       sums_closing;
    logic [3:0] sums_codeword;
    syndromes_t sums_word;
    syndromes_t sums_head;

    always_ff @(posedge clk) begin
        sums_word <= word_sum;
        sums_head <= head_sum;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sums_boundary <= 1'b0;
            sums_closing <= 1'b0;
            sums_codeword <= '0;
        end else begin
            sums_boundary <= boundary != 6'd32;
            sums_closing <= row_valid && boundary != 6'd32 && word_index != 7'd0;
            sums_codeword <= closing_codeword;
        end
    end

    // Horner over words, restarted at each codeword boundary
    syndromes_t running;
    syndromes_t stepped;
    syndromes_t closed;
    logic       closed_valid;
    logic [3:0] closed_codeword;

    always_comb begin
        for (int s = 0; s < INNER_SYNDROMES; s++) begin
            stepped[s] = gf11_multiply(running[s], WORD_STEP[s]);
        end
    end

    always_ff @(posedge clk) begin
        if (sums_boundary) begin
            running <= sums_word ^ sums_head;
            closed <= stepped ^ sums_head;
        end else begin
            running <= stepped ^ sums_word;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            closed_valid <= 1'b0;
            closed_codeword <= '0;
        end else begin
            closed_valid <= sums_closing;
            closed_codeword <= sums_codeword;
        end
    end

    // syndromes of the codeword's information part
    syndromes_t scaled;
    logic       scaled_valid;
    logic [3:0] scaled_codeword;

    always_ff @(posedge clk) begin
        for (int s = 0; s < INNER_SYNDROMES; s++) begin
            scaled[s] <= gf11_multiply(closed[s], SCALE[closed_codeword][s]);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            scaled_valid <= 1'b0;
            scaled_codeword <= '0;
        end else begin
            scaled_valid <= closed_valid;
            scaled_codeword <= closed_codeword;
        end
    end

    // parity bits, kept until the row's parity zone leaves
    logic [INNER_PARITY_BITS-1:0] parity;
    logic [INNER_PARITY_BITS-1:0] zone [INNER_CODEWORDS];

    always_comb begin
        for (int j = 0; j < INNER_PARITY_BITS; j++) begin
            parity[j] = ^(PARITY_MATRIX[j] & scaled);
        end
    end

    always_ff @(posedge clk) begin
        for (int k = 0; k < INNER_CODEWORDS; k++) begin
            if (scaled_valid && scaled_codeword == 4'(k)) begin
                zone[k] <= parity;
            end
        end
    end

    // parity zone insertion
    logic [319:0] patched;

    always_comb begin
        patched = word_in;
        for (int z = 0; z < ZONE_BITS; z++) begin
            if (word_index == 7'((INNER_ZONE_FIRST_BIT + z) / WORD_BITS)) begin
                if (z % INNER_ZONE_BITS < 2) begin
                    patched[WORD_BITS - 1 - (INNER_ZONE_FIRST_BIT + z) % WORD_BITS] = 1'b0;
                end else begin
                    patched[WORD_BITS - 1 - (INNER_ZONE_FIRST_BIT + z) % WORD_BITS] = zone[z / INNER_ZONE_BITS][z % INNER_ZONE_BITS - 2];
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        word_out <= row_valid ? patched : word_in;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pos_out <= '0;
        end else begin
            pos_out <= pos_in;
        end
    end

endmodule
