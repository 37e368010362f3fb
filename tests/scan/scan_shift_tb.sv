`timescale 1ns/1ps

module scan_shift_tb;

    localparam int CHAINS = 16;

    logic         rx3_clk = 1'b0;
    logic         rx2_clk = 1'b0;
    logic         ring_clk = 1'b0;
    logic         scan_clk = 1'b0;
    logic         rst_n = 1'b0;
    logic         ring_rst_n = 1'b0;
    logic         mode_otu3 = 1'b1;
    logic         scan_mode = 1'b1;
    logic         scan_en = 1'b1;
    logic [15:0]  scan_in = '0;
    logic [15:0]  scan_out;
    logic [319:0] rx_data = '0;
    logic         rx_sof = 1'b0;
    logic [15:0]  ring_in_data = '0;
    logic         ring_in_valid = 1'b0;
    logic [319:0] tx_data;
    logic         tx_sof;
    logic [15:0]  ring_out_data;
    logic         ring_out_valid;

    efec dut (
        .rx3_clk        (rx3_clk),
        .rx2_clk        (rx2_clk),
        .rx_data        (rx_data),
        .rx_sof         (rx_sof),
        .tx_data        (tx_data),
        .tx_sof         (tx_sof),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .ring_in_data   (ring_in_data),
        .ring_in_valid  (ring_in_valid),
        .ring_out_data  (ring_out_data),
        .ring_out_valid (ring_out_valid),
        .rst_n          (rst_n),
        .mode_otu3      (mode_otu3),
        .scan_mode      (scan_mode),
        .scan_en        (scan_en),
        .scan_clk       (scan_clk),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // clocks
    always #3.7194 rx3_clk = ~rx3_clk;
    always #14.42 rx2_clk = ~rx2_clk;
    always #20 ring_clk = ~ring_clk;
    always #20 scan_clk = ~scan_clk;

    // chain lengths from the netlist, bit 31 marks an inverting chain
    logic [31:0] chain_entry [CHAINS];
    int          length [CHAINS];
    logic        inverted [CHAINS];
    int          longest;
    int          segment;
    int          shifts;
    int          errors [CHAINS];
    int          total_errors;
    string       lengths_file;

    // shifted stream: zeros, ones, then alternating ones and zeros, then zeros to flush
    function automatic logic stream_bit(int index);
        if (index < segment) begin
            return 1'b0;
        end
        if (index < 2 * segment) begin
            return 1'b1;
        end
        if (index < 3 * segment) begin
            return index[0];
        end
        return 1'b0;
    endfunction

    initial begin
        if (!$value$plusargs("lengths=%s", lengths_file)) begin
            $fatal(1, "no +lengths=FILE");
        end
        $readmemh(lengths_file, chain_entry);
        longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            length[chain] = int'(chain_entry[chain][30:0]);
            inverted[chain] = chain_entry[chain][31];
            if (length[chain] == 0) begin
                $fatal(1, "chain %0d has no length in %s", chain, lengths_file);
            end
            if (length[chain] > longest) begin
                longest = length[chain];
            end
            errors[chain] = 0;
        end
        segment = longest + 8;
        shifts = 3 * segment + longest + 1;

        // reset, then let the muxes take scan_clk; the line and ring clocks keep running
        #200;
        rst_n = 1'b1;
        ring_rst_n = 1'b1;
        repeat (40) @(negedge scan_clk);

        // sample before each rising edge, then drive the next bit
        for (int cycle = 0; cycle < shifts; cycle++) begin
            @(negedge scan_clk);
            for (int chain = 0; chain < CHAINS; chain++) begin
                int  sent;
                logic expected;
                sent = cycle - length[chain];
                if (sent >= 0 && sent < 3 * segment) begin
                    expected = stream_bit(sent) ^ inverted[chain];
                    if (scan_out[chain] !== expected) begin
                        if (errors[chain] < 5) begin
                            $display("chain %0d: bit %0d read %b after %0d shifts, expected %b",
                                     chain, sent, scan_out[chain], cycle, expected);
                        end
                        errors[chain]++;
                    end
                end
            end
            for (int chain = 0; chain < CHAINS; chain++) begin
                scan_in[chain] = stream_bit(cycle);
            end
        end

        // results
        total_errors = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            $display("chain %0d: %0d flops, %0d bits checked, %0d wrong", chain, length[chain],
                     3 * segment, errors[chain]);
            total_errors += errors[chain];
        end
        if (total_errors != 0) begin
            $display("BENCH FAIL: %0d wrong bits", total_errors);
            $fatal(1, "scan shift failed");
        end
        $display("BENCH PASS");
        $finish;
    end

endmodule
