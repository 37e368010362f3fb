module efec_xprop_tb;

    timeunit 100fs;
    timeprecision 100fs;

    localparam time RX3_PERIOD    = 7.4388ns;
    localparam time RX2_PERIOD    = 28.84ns;
    localparam time SCAN_PERIOD   = 40ns;
    localparam time RING_PERIOD   = 40ns;
    localparam time INPUT_DELAY   = 1ns;
    localparam int  FRAME_WORDS   = 408;
    localparam int  CHECK_CYCLES  = 1400;
    localparam int  NODE          = 1;
    localparam int  ANSWER_CYCLES = 200;

    logic         rx3_clk = 1'b0;
    logic         rx2_clk = 1'b0;
    logic         scan_clk = 1'b0;
    logic         ring_clk = 1'b0;
    logic [319:0] rx_data = '0;
    logic         rx_sof = 1'b0;
    logic [319:0] tx_data;
    logic         tx_sof;
    logic         ring_rst_n = 1'b0;
    logic [15:0]  ring_in_data = '0;
    logic         ring_in_valid = 1'b0;
    logic [15:0]  ring_out_data;
    logic         ring_out_valid;
    logic         rst_n = 1'b0;
    logic         mode_otu3 = 1'b1;
    logic         scan_mode = 1'b0;
    logic         scan_en = 1'b0;
    logic [15:0]  scan_in = '0;
    logic [15:0]  scan_out;
    bit           checking;
    int           checked;
    int           errors;

    initial begin
        #1.1ns;
        forever #(RX3_PERIOD / 2) rx3_clk = ~rx3_clk;
    end

    initial begin
        #4.7ns;
        forever #(RX2_PERIOD / 2) rx2_clk = ~rx2_clk;
    end

    initial begin
        #8.3ns;
        forever #(SCAN_PERIOD / 2) scan_clk = ~scan_clk;
    end

    initial begin
        #3.9ns;
        forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
    end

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

    // line words a little after each edge of the line clock in use
    initial begin
        int word;

        forever begin
            @(posedge (mode_otu3 ? rx3_clk : rx2_clk));
            #INPUT_DELAY;
            for (int lane = 0; lane < 10; lane++) begin
                rx_data[32 * lane +: 32] = $urandom;
            end
            rx_sof = word % FRAME_WORDS == 0;
            word++;
        end
    end

    // control outputs on every edge of both domains once the resets are released
    always @(posedge dut.core_clk or posedge dut.ring_domain_clk) begin
        if (checking) begin
            checked++;
            if ($isunknown({tx_sof, ring_out_valid, scan_out})) begin
                errors++;
                $error("unknown control output: tx_sof %b ring_out_valid %b scan_out %h", tx_sof, ring_out_valid, scan_out);
            end
        end
    end

    // one request on the ring, then its answer from this node
    task automatic ring_read(input logic [9:0] address, input logic [15:0] expected, input string what);
        logic [15:0] header;
        bit          answered;

        #INPUT_DELAY;
        ring_in_valid = 1'b1;
        ring_in_data = {4'(NODE), 2'b00, address};
        @(posedge ring_clk);
        #INPUT_DELAY;
        ring_in_data = '0;
        @(posedge ring_clk);
        #INPUT_DELAY;
        ring_in_valid = 1'b0;
        for (int cycle = 0; cycle < ANSWER_CYCLES && !answered; cycle++) begin
            @(negedge ring_clk);
            if (ring_out_valid === 1'b1 && ring_out_data[15:12] == NODE && ring_out_data[11] && ring_out_data[9:0] == address) begin
                header = ring_out_data;
                @(negedge ring_clk);
                answered = 1'b1;
                if (header[10] || ring_out_data !== expected) begin
                    errors++;
                    $error("%s: answer %h %h, expected data %h", what, header, ring_out_data, expected);
                end
            end
        end
        if (!answered) begin
            errors++;
            $error("%s: no answer in %0d ring cycles", what, ANSWER_CYCLES);
        end
    endtask

    task automatic reset_both(input time core_low, input time ring_low);
        checking = 1'b0;
        rst_n = 1'b0;
        ring_rst_n = 1'b0;
        #core_low;
        rst_n = 1'b1;
        #(ring_low - core_low);
        ring_rst_n = 1'b1;
        checking = 1'b1;

        // the ring node serves a header sampled at the ninth ring_clk edge after its reset rises
        repeat (8) @(posedge ring_clk);
        ring_read(10'h000, 16'hefec, "ring register after both resets");
        ring_read(10'h100, 16'h0000, "core register after both resets");
    endtask

    // rst_n alone, then a core access from the first ring cycle after the core reset is released
    task automatic reset_core();
        rst_n = 1'b0;
        #120ns;
        rst_n = 1'b1;
        wait (dut.rst_n_core === 1'b1);
        @(posedge ring_clk);
        ring_read(10'h100, 16'h0000, "core register after rst_n alone");
    endtask

    initial begin
        reset_both(120ns, 160ns);
        repeat (CHECK_CYCLES) @(posedge dut.core_clk);
        reset_core();
        repeat (CHECK_CYCLES / 4) @(posedge dut.core_clk);

        // otu2 after a mode change and a reset
        mode_otu3 = 1'b0;
        #1us;
        reset_both(120ns, 160ns);
        repeat (CHECK_CYCLES / 4) @(posedge dut.core_clk);
        reset_core();
        repeat (CHECK_CYCLES / 4) @(posedge dut.core_clk);

        if (errors == 0 && checked > CHECK_CYCLES) begin
            $display("four-state top: %0d edges after reset with every control output known", checked);
            $display("BENCH PASS");
        end else begin
            $error("BENCH FAIL: %0d errors in %0d edges", errors, checked);
        end
        $finish;
    end

    initial begin
        #200us;
        $fatal(1, "BENCH FAIL: watchdog");
    end

endmodule
