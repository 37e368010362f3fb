module outer_encoder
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

    localparam int FIELD_LAST_WORD = 97;
    localparam int SPILL_LANES = outer_spill_lanes();
    localparam int IMAGE_LANES = OUTER_FIELD_LANES + SPILL_LANES;
    localparam logic [OUTER_CODEWORDS-1:0][5:0] PARITY_START = outer_parity_start();

    typedef logic [39:0] quad_t;

    logic       locked;
    logic [6:0] word_index;

    assign locked = pos_in.mf_locked;
    assign word_index = pos_in.word_index;

    // data symbols of this word, the last 8 bits of lane 3059 forced to zero
    logic [319:0] data_word;
    logic [3:0]   data_quads;

    always_comb begin
        data_word = word_in;
        if (word_index == 7'd95) begin
            data_word[127:120] = '0;
        end
    end

    always_comb begin
        if (word_index < 7'd95) begin
            data_quads = 4'd8;
        end else if (word_index == 7'd95) begin
            data_quads = 4'd5;
        end else begin
            data_quads = 4'd0;
        end
    end

    // quad gearbox
    // A row holds 765 quads, so rows start at quad (5 x row) mod 8 of the virtual word grid.
    // On that grid every 960-symbol block is exactly 30 virtual words and no codeword starts or
    // ends inside a virtual word.
    logic [2:0]  phase;
    logic [4:0]  quad_count;
    quad_t       quad_in [8];
    quad_t       rotated [8];
    quad_t       virtual_word [8];
    quad_t       residue [8];
    logic        virtual_valid;

    assign phase = pos_in.row[2:0] * 3'd5;
    assign quad_count = 5'(phase) + 5'(data_quads);
    assign virtual_valid = locked && quad_count >= 5'd8;

    always_comb begin
        for (int i = 0; i < 8; i++) begin
            quad_in[i] = data_word[319-40*i -: 40];
        end
        for (int i = 0; i < 8; i++) begin
            rotated[i] = quad_in[3'(i) - phase];
        end
        for (int i = 0; i < 8; i++) begin
            virtual_word[i] = (3'(i) < phase) ? residue[i] : rotated[i];
        end
    end

    // words 96 to 101 carry no data and leave the residue alone
    always_ff @(posedge clk) begin
        if (word_index <= 7'd95) begin
            for (int i = 0; i < 8; i++) begin
                residue[i] <= (quad_count >= 5'd8) ? rotated[i] : virtual_word[i];
            end
        end
    end

    // position on the virtual word grid, restarted at every multiframe
    logic       multiframe_start;
    logic [4:0] virtual_count;
    logic [5:0] block;
    logic [4:0] current_count;
    logic [5:0] current_block;
    logic       block_start;
    logic       block_end;

    assign multiframe_start = pos_in.row == 4'd0 && word_index == 7'd0;
    assign current_count = multiframe_start ? 5'd0 : virtual_count;
    assign current_block = multiframe_start ? 6'd0 : block;
    assign block_start = current_count == 5'd0;
    assign block_end = current_count == 5'(BLOCK_VIRTUAL_WORDS - 1);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            virtual_count <= '0;
            block <= '0;
        end else if (virtual_valid) begin
            if (block_end) begin
                virtual_count <= '0;
                block <= (current_block == 6'(OUTER_CODEWORDS - 1)) ? 6'd0 : current_block + 6'd1;
            end else begin
                virtual_count <= current_count + 5'd1;
                block <= current_block;
            end
        end
    end

    // one remainder per interleave group
    // Slot g holds D(x) x^8 mod g(x) of the codeword now in group g. At a block start the
    // codewords move up one group, the one leaving group 3 is closed and slot 0 starts afresh.
    remainder_t slot [4];
    remainder_t shifted [4];
    remainder_t injected [4];
    logic [3:0] slot_valid;

    for (genvar g = 0; g < 4; g++) begin : g_slot
        always_comb begin
            shifted[g] = outer_shift(slot[g]);
        end

        always_comb begin
            injected[g] = '0;
            for (int i = 0; i < 8; i++) begin
                injected[g][15-i] = virtual_word[i][39-10*g -: 10];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (virtual_valid) begin
            if (block_start) begin
                slot[0] <= injected[0];
                for (int g = 1; g < 4; g++) begin
                    slot[g] <= shifted[g-1] ^ injected[g];
                end
            end else begin
                for (int g = 0; g < 4; g++) begin
                    slot[g] <= shifted[g] ^ injected[g];
                end
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_valid <= '0;
        end else if (!locked) begin
            slot_valid <= '0;
        end else if (virtual_valid && block_start) begin
            slot_valid <= {slot_valid[2:0], 1'b1};
        end
    end

    // closing, one cycle after the last virtual word of the codeword
    logic       closing;
    logic [5:0] closing_codeword;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            closing <= 1'b0;
            closing_codeword <= '0;
        end else begin
            closing <= virtual_valid && block_end && slot_valid[3];
            closing_codeword <= (current_block >= 6'd3) ? current_block - 6'd3 : current_block + 6'(OUTER_CODEWORDS - 3);
        end
    end

    // parity lanes of the closing codeword, placed by the table
    logic [OUTER_PARITY-1:0]  parity_select [IMAGE_LANES];
    symbol_t                  write_symbol [IMAGE_LANES];
    logic [IMAGE_LANES-1:0]   write_lane;

    always_comb begin
        for (int lane = 0; lane < IMAGE_LANES; lane++) begin
            parity_select[lane] = '0;
        end
        for (int codeword = 0; codeword < OUTER_CODEWORDS; codeword++) begin
            for (int index = 0; index < OUTER_PARITY; index++) begin
                if (closing_codeword == 6'(codeword)) begin
                    parity_select[int'(PARITY_START[codeword]) + index][index] = 1'b1;
                end
            end
        end
        for (int lane = 0; lane < IMAGE_LANES; lane++) begin
            write_symbol[lane] = '0;
            for (int index = 0; index < OUTER_PARITY; index++) begin
                write_symbol[lane] = write_symbol[lane] | (parity_select[lane][index] ? shifted[3][OUTER_PARITY-1-index] : '0);
            end
            write_lane[lane] = closing && (parity_select[lane] != '0);
        end
    end

    // outer field of the current row, then the lanes that run into the next row
    symbol_t                field_symbol [IMAGE_LANES];
    logic [IMAGE_LANES-1:0] field_filled;
    logic                   field_done;

    assign field_done = word_index == 7'(FIELD_LAST_WORD);

    always_ff @(posedge clk) begin
        for (int lane = 0; lane < SPILL_LANES; lane++) begin
            if (write_lane[lane]) begin
                field_symbol[lane] <= write_symbol[lane];
            end else if (field_done) begin
                field_symbol[lane] <= field_symbol[OUTER_FIELD_LANES + lane];
            end
        end
        for (int lane = SPILL_LANES; lane < IMAGE_LANES; lane++) begin
            if (write_lane[lane]) begin
                field_symbol[lane] <= write_symbol[lane];
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            field_filled <= '0;
        end else if (!locked) begin
            field_filled <= '0;
        end else begin
            for (int lane = 0; lane < SPILL_LANES; lane++) begin
                if (write_lane[lane]) begin
                    field_filled[lane] <= 1'b1;
                end else if (field_done) begin
                    field_filled[lane] <= field_filled[OUTER_FIELD_LANES + lane];
                end
            end
            for (int lane = SPILL_LANES; lane < IMAGE_LANES; lane++) begin
                if (write_lane[lane]) begin
                    field_filled[lane] <= 1'b1;
                end else if (field_done) begin
                    field_filled[lane] <= 1'b0;
                end
            end
        end
    end

    // field lanes as they leave: parity, else the received lane where the table uses it, else zero
    // A lane of a codeword that began before lock passes unchanged.
    symbol_t field_out [OUTER_FIELD_LANES];
    symbol_t field_in [OUTER_FIELD_LANES];
    logic    field_used [OUTER_FIELD_LANES];

    always_comb begin
        for (int lane = 0; lane < OUTER_FIELD_LANES; lane++) begin
            field_in[lane] = word_in[319 - 10*((OUTER_FIELD_FIRST_LANE + lane) % WORD_LANES) -: 10];
            field_used[lane] = efec_tables_pkg::OUTER_FIELD_USED[OUTER_FIELD_LANES * int'(pos_in.row) + lane] == 1'b1;
            if (field_filled[lane]) begin
                field_out[lane] = field_symbol[lane];
            end else if (field_used[lane]) begin
                field_out[lane] = field_in[lane];
            end else begin
                field_out[lane] = '0;
            end
        end
    end

    logic [319:0] patched;

    always_comb begin
        patched = data_word;
        for (int lane = 0; lane < WORD_LANES; lane++) begin
            if (word_index == 7'd95 && lane >= 20) begin
                patched[319-10*lane -: 10] = field_out[lane - 20];
            end
            if (word_index == 7'd96) begin
                patched[319-10*lane -: 10] = field_out[lane + 12];
            end
            if (word_index == 7'd97 && lane < 16) begin
                patched[319-10*lane -: 10] = field_out[lane + 44];
            end
        end
    end

    assign word_out = locked ? patched : word_in;
    assign pos_out = pos_in;

endmodule
