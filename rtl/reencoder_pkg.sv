package reencoder_pkg;

    // outer code, GF(2^10) with x^10 + x^3 + 1
    localparam int OUTER_PARITY = 16;
    localparam int OUTER_FIELD_LANES = 60;
    localparam int OUTER_FIELD_FIRST_LANE = 3060;
    localparam int OUTER_CODEWORDS = 51;
    localparam int BLOCK_VIRTUAL_WORDS = 30;

    // inner code, GF(2^11) with x^11 + x^2 + 1
    localparam int INNER_CODEWORDS = 16;
    localparam int INNER_SYNDROMES = 8;
    localparam int INNER_PARITY_BITS = 88;
    localparam int INNER_ZONE_BITS = 90;
    localparam int INNER_ZONE_FIRST_BIT = 31200;
    localparam int INNER_LANES = 195;

    localparam int WORD_BITS = 320;
    localparam int WORD_LANES = 32;

    typedef logic [9:0] symbol_t;
    typedef logic [10:0] element_t;
    typedef logic [INNER_SYNDROMES-1:0][10:0] syndromes_t;
    typedef logic [OUTER_PARITY-1:0][9:0] remainder_t;

    function automatic symbol_t gf10_multiply(symbol_t a, symbol_t b);
        symbol_t product;
        symbol_t shifted;
        product = '0;
        shifted = a;
        for (int k = 0; k < 10; k++) begin
            product = product ^ (b[k] ? shifted : '0);
            shifted = {shifted[8:0], 1'b0} ^ (shifted[9] ? 10'h009 : 10'h000);
        end
        return product;
    endfunction

    function automatic element_t gf11_multiply(element_t a, element_t b);
        element_t product;
        element_t shifted;
        product = '0;
        shifted = a;
        for (int k = 0; k < 11; k++) begin
            product = product ^ (b[k] ? shifted : '0);
            shifted = {shifted[9:0], 1'b0} ^ (shifted[10] ? 11'h005 : 11'h000);
        end
        return product;
    endfunction

    function automatic element_t gf11_power(int exponent);
        element_t result;
        element_t square;
        int remaining;
        result = 11'd1;
        square = 11'd2;
        remaining = exponent % 2047;
        while (remaining > 0) begin
            if (remaining % 2 == 1) begin
                result = gf11_multiply(result, square);
            end
            square = gf11_multiply(square, square);
            remaining = remaining / 2;
        end
        return result;
    endfunction

    // g(x) = (x + 1)(x + alpha)...(x + alpha^15), coefficient 16 is 1
    function automatic logic [OUTER_PARITY:0][9:0] outer_generator();
        logic [OUTER_PARITY:0][9:0] g;
        symbol_t root;
        g = '0;
        g[0] = 10'd1;
        root = 10'd1;
        for (int i = 0; i < OUTER_PARITY; i++) begin
            for (int t = OUTER_PARITY; t > 0; t--) begin
                g[t] = g[t-1] ^ gf10_multiply(g[t], root);
            end
            g[0] = gf10_multiply(g[0], root);
            root = gf10_multiply(root, 10'd2);
        end
        return g;
    endfunction

    // x^(16+j) mod g(x) for j = 0..7
    function automatic logic [7:0][OUTER_PARITY-1:0][9:0] outer_feedback();
        logic [OUTER_PARITY:0][9:0] g;
        logic [7:0][OUTER_PARITY-1:0][9:0] table_out;
        remainder_t power;
        symbol_t top;
        g = outer_generator();
        for (int t = 0; t < OUTER_PARITY; t++) begin
            power[t] = g[t];
        end
        for (int j = 0; j < 8; j++) begin
            table_out[j] = power;
            top = power[OUTER_PARITY-1];
            for (int t = OUTER_PARITY - 1; t > 0; t--) begin
                power[t] = power[t-1] ^ gf10_multiply(top, g[t]);
            end
            power[0] = gf10_multiply(top, g[0]);
        end
        return table_out;
    endfunction

    localparam logic [7:0][OUTER_PARITY-1:0][9:0] OUTER_FEEDBACK = outer_feedback();

    // R * x^8 mod g(x)
    function automatic remainder_t outer_shift(remainder_t state);
        remainder_t result;
        for (int t = 0; t < OUTER_PARITY; t++) begin
            result[t] = (t >= 8) ? state[t-8] : '0;
            for (int j = 0; j < 8; j++) begin
                result[t] = result[t] ^ gf10_multiply(state[8+j], OUTER_FEEDBACK[j][t]);
            end
        end
        return result;
    endfunction

    // first field lane (0..59) of each outer codeword's parity, from the generated table
    function automatic logic [OUTER_CODEWORDS-1:0][5:0] outer_parity_start();
        logic [OUTER_CODEWORDS-1:0][5:0] start;
        start = '0;
        for (int entry = 0; entry < 16 * OUTER_FIELD_LANES; entry++) begin
            if (efec_tables_pkg::OUTER_FIELD_USED[entry] == 1'b1 && efec_tables_pkg::OUTER_FIELD_PARITY[entry] == 4'd0) begin
                start[efec_tables_pkg::OUTER_FIELD_CODEWORD[entry]] = 6'(entry % OUTER_FIELD_LANES);
            end
        end
        return start;
    endfunction

    function automatic int outer_spill_lanes();
        logic [OUTER_CODEWORDS-1:0][5:0] start;
        int spill;
        start = outer_parity_start();
        spill = 0;
        for (int codeword = 0; codeword < OUTER_CODEWORDS; codeword++) begin
            if (int'(start[codeword]) + OUTER_PARITY - OUTER_FIELD_LANES > spill) begin
                spill = int'(start[codeword]) + OUTER_PARITY - OUTER_FIELD_LANES;
            end
        end
        return spill;
    endfunction

    // alpha^(i p) for the odd syndromes i = 2s+1, p the rx_data bit index
    function automatic logic [WORD_BITS-1:0][INNER_SYNDROMES-1:0][10:0] inner_bit_weights();
        logic [WORD_BITS-1:0][INNER_SYNDROMES-1:0][10:0] weight;
        element_t step;
        for (int s = 0; s < INNER_SYNDROMES; s++) begin
            step = gf11_power(2 * s + 1);
            weight[0][s] = 11'd1;
            for (int p = 1; p < WORD_BITS; p++) begin
                weight[p][s] = gf11_multiply(weight[p-1][s], step);
            end
        end
        return weight;
    endfunction

    function automatic syndromes_t inner_word_step();
        syndromes_t step;
        for (int s = 0; s < INNER_SYNDROMES; s++) begin
            step[s] = gf11_power((2 * s + 1) * WORD_BITS);
        end
        return step;
    endfunction

    // word in which codeword k's information ends, i.e. where codeword k+1 starts
    function automatic int inner_closing_word(int k);
        return (INNER_LANES * (k + 1)) / WORD_LANES;
    endfunction

    // lane of each word where an inner codeword starts, 32 where none does
    function automatic logic [101:0][5:0] inner_boundary_lane();
        logic [101:0][5:0] lane;
        for (int w = 0; w < 102; w++) begin
            lane[w] = 6'd32;
        end
        for (int k = 0; k <= INNER_CODEWORDS; k++) begin
            lane[(INNER_LANES * k) / WORD_LANES] = 6'((INNER_LANES * k) % WORD_LANES);
        end
        return lane;
    endfunction

    // lanes where some word has a codeword boundary; the lanes between never need to be told apart
    function automatic logic [WORD_LANES-1:0] inner_segment_starts();
        logic [WORD_LANES-1:0] starts;
        starts = '0;
        for (int k = 0; k <= INNER_CODEWORDS; k++) begin
            starts[(INNER_LANES * k) % WORD_LANES] = 1'b1;
        end
        return starts;
    endfunction

    // codeword whose information ends at a boundary of the word
    function automatic logic [101:0][3:0] inner_closing_codeword();
        logic [101:0][3:0] codeword;
        for (int w = 0; w < 102; w++) begin
            codeword[w] = 4'((WORD_LANES * w + WORD_LANES - 1) / INNER_LANES - 1);
        end
        return codeword;
    endfunction

    // takes the word-aligned sum of codeword k to its syndromes
    function automatic logic [INNER_CODEWORDS-1:0][INNER_SYNDROMES-1:0][10:0] inner_scale();
        logic [INNER_CODEWORDS-1:0][INNER_SYNDROMES-1:0][10:0] scale;
        int exponent;
        for (int k = 0; k < INNER_CODEWORDS; k++) begin
            exponent = 2039 + 10 * INNER_LANES * k - WORD_BITS * inner_closing_word(k) - (WORD_BITS - 1);
            exponent = ((exponent % 2047) + 2047) % 2047;
            for (int s = 0; s < INNER_SYNDROMES; s++) begin
                scale[k][s] = gf11_power(((2 * s + 1) * exponent) % 2047);
            end
        end
        return scale;
    endfunction

    // parity bit j is the coefficient of x^(87-j); row j lists the syndrome bits it sums
    function automatic logic [INNER_PARITY_BITS-1:0][INNER_PARITY_BITS-1:0] inner_parity_matrix();
        logic [2*INNER_PARITY_BITS-1:0] rows [INNER_PARITY_BITS];
        logic [2*INNER_PARITY_BITS-1:0] swap;
        logic [2*INNER_PARITY_BITS-1:0] row;
        logic [INNER_PARITY_BITS-1:0][INNER_PARITY_BITS-1:0] inverse;
        element_t value;
        element_t step;
        int pivot;

        // rows are syndrome bits, columns parity bits, identity alongside
        for (int r = 0; r < INNER_PARITY_BITS; r++) begin
            row = '0;
            row[INNER_PARITY_BITS + r] = 1'b1;
            rows[r] = row;
        end
        for (int s = 0; s < INNER_SYNDROMES; s++) begin
            step = gf11_power(2 * s + 1);
            value = 11'd1;
            for (int j = INNER_PARITY_BITS - 1; j >= 0; j--) begin
                for (int b = 0; b < 11; b++) begin
                    row = rows[11 * s + b];
                    row[j] = value[b];
                    rows[11 * s + b] = row;
                end
                value = gf11_multiply(value, step);
            end
        end

        // Gauss-Jordan over GF(2)
        for (int j = 0; j < INNER_PARITY_BITS; j++) begin
            pivot = -1;
            for (int r = INNER_PARITY_BITS - 1; r >= j; r--) begin
                if (rows[r][j]) begin
                    pivot = r;
                end
            end
            if (pivot >= 0) begin
                swap = rows[pivot];
                rows[pivot] = rows[j];
                rows[j] = swap;
                for (int r = 0; r < INNER_PARITY_BITS; r++) begin
                    if (r != j && rows[r][j]) begin
                        rows[r] = rows[r] ^ rows[j];
                    end
                end
            end
        end

        for (int j = 0; j < INNER_PARITY_BITS; j++) begin
            inverse[j] = rows[j][2*INNER_PARITY_BITS-1:INNER_PARITY_BITS];
        end
        return inverse;
    endfunction

endpackage
