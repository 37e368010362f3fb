module clock_switch_tb;

    timeunit 100fs;
    timeprecision 100fs;

    localparam time RX3_PERIOD  = 7.4388ns;
    localparam time RX2_PERIOD  = 28.84ns;
    localparam time SCAN_PERIOD = 40ns;
    localparam time RING_PERIOD = 40ns;
    localparam int  PHASES      = 6;

    logic rx3_clk = 1'b0;
    logic rx2_clk = 1'b0;
    logic scan_clk = 1'b0;
    logic ring_clk = 1'b0;
    logic rst_n = 1'b0;
    logic ring_rst_n = 1'b0;
    logic mode_otu3 = 1'b1;
    logic scan_mode = 1'b0;
    logic scan_en = 1'b1;
    logic core_clk;
    logic ring_domain_clk;
    logic rst_n_core;
    logic rst_n_ring;
    int   errors;

    // free-running sources at unrelated phases
    initial begin
        #1.3ns;
        forever #(RX3_PERIOD / 2) rx3_clk = ~rx3_clk;
    end

    initial begin
        #5.1ns;
        forever #(RX2_PERIOD / 2) rx2_clk = ~rx2_clk;
    end

    initial begin
        #11.7ns;
        forever #(SCAN_PERIOD / 2) scan_clk = ~scan_clk;
    end

    initial begin
        #2.9ns;
        forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
    end

    clock_reset dut (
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

    clock_watch #(.NAME("line mux")) u_watch_line (.clk(dut.line_clk));
    clock_watch #(.NAME("core_clk")) u_watch_core (.clk(core_clk));
    clock_watch #(.NAME("ring_domain_clk")) u_watch_ring (.clk(ring_domain_clk));

    task automatic expect_period(input string what, input time period, input time expected);
        if (period != expected) begin
            errors++;
            $error("%s period %0.4f ns, expected %0.4f ns at %t", what, real'(period) / 1.0e4, real'(expected) / 1.0e4, $realtime);
        end
    endtask

    // change a select at a chosen fraction of an rx3_clk cycle
    task automatic wait_phase(input int phase);
        @(posedge rx3_clk);
        #(RX3_PERIOD * phase / PHASES + 0.37ns * phase);
    endtask

    initial begin
        #120ns;
        rst_n = 1'b1;
        ring_rst_n = 1'b1;
        #600ns;
        expect_period("core_clk after reset", u_watch_core.period, RX3_PERIOD);
        expect_period("ring domain after reset", u_watch_ring.period, RING_PERIOD);

        // line clocks in both directions
        for (int phase = 0; phase < PHASES; phase++) begin
            wait_phase(phase);
            mode_otu3 = 1'b0;
            #600ns;
            expect_period("core_clk on rx2_clk", u_watch_core.period, RX2_PERIOD);
            wait_phase(phase);
            mode_otu3 = 1'b1;
            #600ns;
            expect_period("core_clk on rx3_clk", u_watch_core.period, RX3_PERIOD);
        end

        // scan clock from and to each line clock
        for (int phase = 0; phase < 2 * PHASES; phase++) begin
            mode_otu3 = phase < PHASES;
            #600ns;
            wait_phase(phase % PHASES);
            scan_mode = 1'b1;
            #900ns;
            expect_period("core_clk on scan_clk", u_watch_core.period, SCAN_PERIOD);
            expect_period("ring domain on scan_clk", u_watch_ring.period, SCAN_PERIOD);
            wait_phase(phase % PHASES);
            scan_mode = 1'b0;
            #900ns;
            expect_period("core_clk back on a line clock", u_watch_core.period, mode_otu3 ? RX3_PERIOD : RX2_PERIOD);
            expect_period("ring domain back on ring_clk", u_watch_ring.period, RING_PERIOD);
        end

        errors += u_watch_line.faults + u_watch_core.faults + u_watch_ring.faults;
        if (errors == 0) begin
            $display("clock switch: %0d switches, no narrow pulse, no unknown clock", 6 * PHASES);
            $display("BENCH PASS");
        end else begin
            $error("BENCH FAIL: %0d errors", errors);
        end
        $finish;
    end

    initial begin
        #200us;
        $fatal(1, "BENCH FAIL: watchdog");
    end

endmodule
