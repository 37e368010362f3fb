module reencoder_tb;
    import efec_pkg::pos_t;

    localparam int DEPTH = 8192;
    localparam int LATENCY = 1;
    localparam int INFORMATION_BITS = 30592;

    logic         clk = 1'b0;
    logic         rst_n = 1'b0;
    logic [319:0] word_in = '0;
    pos_t         pos_in = '0;
    logic [319:0] word_out;
    pos_t         pos_out;

    reencoder dut (
        .clk      (clk),
        .rst_n    (rst_n),
        .word_in  (word_in),
        .pos_in   (pos_in),
        .word_out (word_out),
        .pos_out  (pos_out)
    );

    always #5 clk = ~clk;

    logic [319:0] stimulus [DEPTH];
    logic [29:0]  positions [DEPTH];
    logic [319:0] expected [DEPTH];
    logic [31:0]  count [1];

    // bits of a word that carry information, in rx_data order
    function automatic logic [319:0] information_mask(logic [6:0] word_index);
        logic [319:0] mask;
        for (int p = 0; p < 320; p++) begin
            mask[p] = 320 * int'(word_index) + 319 - p < INFORMATION_BITS;
        end
        return mask;
    endfunction

    int words;
    int mismatches;
    int information_changes;
    int position_errors;
    int locked_words;
    int rewritten_words;
    string directory;

    initial begin
        if (!$value$plusargs("vectors=%s", directory)) begin
            $fatal(1, "no +vectors=DIR given");
        end
        $readmemh({directory, "/reencoder_count.hex"}, count);
        $readmemh({directory, "/reencoder_stimulus.hex"}, stimulus);
        $readmemh({directory, "/reencoder_position.hex"}, positions);
        $readmemh({directory, "/reencoder_expected.hex"}, expected);
        words = int'(count[0]);
        if (words <= 0 || words > DEPTH) begin
            $fatal(1, "bad vector count %0d", words);
        end

        mismatches = 0;
        information_changes = 0;
        position_errors = 0;
        locked_words = 0;
        rewritten_words = 0;
        repeat (3) @(negedge clk);
        rst_n = 1'b1;

        for (int cycle = 0; cycle < words + LATENCY; cycle++) begin
            @(negedge clk);
            if (cycle >= LATENCY) begin
                automatic int index = cycle - LATENCY;
                automatic pos_t reference = pos_t'(positions[index]);
                if (pos_out != reference) begin
                    position_errors++;
                end
                if (((word_out ^ stimulus[index]) & information_mask(reference.word_index)) != '0) begin
                    information_changes++;
                end
                if (reference.mf_locked) begin
                    locked_words++;
                end
                if (word_out != stimulus[index]) begin
                    rewritten_words++;
                end
                if (word_out !== expected[index]) begin
                    mismatches++;
                    if (mismatches <= 10) begin
                        $display("ERROR word %0d (row %0d word %0d locked %0b): %0d bits differ, first at rx_data[%0d]",
                                 index, reference.row, reference.word_index, reference.mf_locked,
                                 $countones(word_out ^ expected[index]), highest_bit(word_out ^ expected[index]));
                    end
                end
            end
            if (cycle < words) begin
                word_in = stimulus[cycle];
                pos_in = pos_t'(positions[cycle]);
            end else begin
                word_in = '0;
                pos_in = '0;
            end
        end

        $display("TEST words %0d, locked %0d, rewritten %0d", words, locked_words, rewritten_words);
        $display("TEST output against model: %0d mismatching words %s", mismatches, mismatches == 0 ? "PASS" : "FAIL");
        $display("TEST information bits changed: %0d words %s", information_changes, information_changes == 0 ? "PASS" : "FAIL");
        $display("TEST position bus delayed by %0d: %0d errors %s", LATENCY, position_errors, position_errors == 0 ? "PASS" : "FAIL");
        if (mismatches == 0 && information_changes == 0 && position_errors == 0 && rewritten_words > 0) begin
            $display("REENCODER UNIT PASS");
        end else begin
            $display("REENCODER UNIT FAIL");
        end
        $finish;
    end

    function automatic int highest_bit(logic [319:0] value);
        for (int p = 319; p >= 0; p--) begin
            if (value[p]) begin
                return p;
            end
        end
        return -1;
    endfunction

endmodule
