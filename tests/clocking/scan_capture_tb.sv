module scan_capture_tb;

    timeunit 100fs;
    timeprecision 100fs;

    localparam time RX3_PERIOD  = 7.4388ns;
    localparam time RX2_PERIOD  = 28.84ns;
    localparam time SCAN_PERIOD = 40ns;
    localparam time RING_PERIOD = 40ns;
    localparam int  PHASES      = 5;

    logic rx3_clk = 1'b0;
    logic rx2_clk = 1'b0;
    logic scan_source = 1'b0;
    logic scan_clk;
    logic ring_clk = 1'b0;
    logic rst_n = 1'b0;
    logic ring_rst_n = 1'b0;
    logic mode_otu3 = 1'b1;
    logic scan_mode = 1'b0;
    logic scan_en = 1'b0;
    logic core_clk;
    logic ring_domain_clk;
    logic rst_n_core;
    logic rst_n_ring;
    bit   scan_running = 1'b1;
    int   errors;

    initial begin
        #2.3ns;
        forever #(RX3_PERIOD / 2) rx3_clk = ~rx3_clk;
    end

    initial begin
        #7.7ns;
        forever #(RX2_PERIOD / 2) rx2_clk = ~rx2_clk;
    end

    // the tester may stop scan_clk low around a capture
    initial begin
        #9.5ns;
        forever #(SCAN_PERIOD / 2) scan_source = ~scan_source;
    end

    always @(scan_source) begin
        if (scan_running || scan_source === 1'b0) begin
            scan_clk = scan_source;
        end
    end

    initial begin
        #4.4ns;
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

    clock_watch #(.NAME("scan_clk")) u_watch_scan (.clk(scan_clk));
    clock_watch #(.NAME("core_clk")) u_watch_core (.clk(core_clk));
    clock_watch #(.NAME("ring_domain_clk")) u_watch_ring (.clk(ring_domain_clk));

    task automatic check(input bit condition, input string what);
        if (!condition) begin
            errors++;
            $error("%s at %t", what, $realtime);
        end
    endtask

    task automatic shift(input int cycles);
        int scan_rises;
        int core_rises;
        int ring_rises;

        @(negedge scan_clk);
        scan_rises = u_watch_scan.rises;
        core_rises = u_watch_core.rises;
        ring_rises = u_watch_ring.rises;
        repeat (cycles) @(negedge scan_clk);
        check(u_watch_core.rises - core_rises == cycles, "core_clk missed a shift pulse");
        check(u_watch_ring.rises - ring_rises == cycles, "ring_domain_clk missed a shift pulse");
        check(u_watch_scan.rises - scan_rises == cycles, "scan_clk count");
    endtask

    // scan_en low for a window, then exactly one pulse of the domain's functional clock
    task automatic capture(input bit stop_scan_clk, input int phase, input time window,
                           input int core_pulses, input int ring_pulses);
        int core_rises;
        int ring_rises;

        if (stop_scan_clk) begin
            @(negedge scan_clk);
            scan_running = 1'b0;
        end else begin
            @(posedge scan_clk);
            #(SCAN_PERIOD * phase / PHASES + 1.3ns * phase);
        end
        core_rises = u_watch_core.rises;
        ring_rises = u_watch_ring.rises;
        scan_en = 1'b0;
        #window;
        check(u_watch_core.rises - core_rises == core_pulses, $sformatf("core_clk gave %0d capture pulses", u_watch_core.rises - core_rises));
        check(u_watch_ring.rises - ring_rises == ring_pulses, $sformatf("ring_domain_clk gave %0d capture pulses", u_watch_ring.rises - ring_rises));
        if (core_pulses == 1) begin
            check(u_watch_core.high_time == RX3_PERIOD / 2, "core capture pulse is not one rx3_clk pulse");
        end
        if (ring_pulses == 1) begin
            check(u_watch_ring.high_time == RING_PERIOD / 2, "ring capture pulse is not one ring_clk pulse");
        end
        scan_en = 1'b1;
        if (stop_scan_clk) begin
            #(SCAN_PERIOD / 4);
            scan_running = 1'b1;
        end
        shift(4);
    endtask

    initial begin
        #120ns;
        rst_n = 1'b1;
        #40ns;
        ring_rst_n = 1'b1;
        #1us;
        check(u_watch_core.period == RX3_PERIOD, "core_clk not on rx3_clk before scan");

        // enter scan
        scan_en = 1'b1;
        #100ns;
        scan_mode = 1'b1;
        #1us;
        check(u_watch_core.period == SCAN_PERIOD, "core_clk not on scan_clk");
        check(u_watch_ring.period == SCAN_PERIOD, "ring_domain_clk not on scan_clk");

        // zeros shifted through the reset synchronizers reset nothing
        force dut.u_core_reset.stage = 1'b0;
        force dut.u_core_reset.released = 1'b0;
        force dut.u_ring_reset.stage = 1'b0;
        force dut.u_ring_reset.released = 1'b0;
        #1ns;
        check(rst_n_core === 1'b1 && rst_n_ring === 1'b1, "a scanned 0 in a reset synchronizer reached its domain");
        shift(8);
        check(rst_n_core === 1'b1 && rst_n_ring === 1'b1, "a domain reset during shift");
        release dut.u_core_reset.stage;
        release dut.u_core_reset.released;
        release dut.u_ring_reset.stage;
        release dut.u_ring_reset.released;
        shift(16);

        // capture in the core on rx3_clk
        capture(1'b1, 0, 300ns, 1, 0);
        for (int phase = 0; phase < PHASES; phase++) begin
            capture(1'b0, phase, 300ns, 1, 0);
        end

        // capture in the ring domain on ring_clk
        mode_otu3 = 1'b0;
        #1us;
        capture(1'b1, 0, 1us, 0, 1);
        for (int phase = 0; phase < PHASES; phase++) begin
            capture(1'b0, phase, 1us, 0, 1);
        end

        // leave scan, then a core and a ring reset make the state known again
        mode_otu3 = 1'b1;
        #1us;
        scan_mode = 1'b0;
        #1us;
        rst_n = 1'b0;
        ring_rst_n = 1'b0;
        #160ns;
        rst_n = 1'b1;
        ring_rst_n = 1'b1;
        #2us;
        check(u_watch_core.period == RX3_PERIOD, "core_clk not back on rx3_clk");
        check(u_watch_ring.period == RING_PERIOD, "ring_domain_clk not back on ring_clk");
        check(rst_n_core === 1'b1 && rst_n_ring === 1'b1, "resets not released after scan");

        errors += u_watch_core.faults + u_watch_ring.faults;
        if (errors == 0) begin
            $display("scan: shift on scan_clk, %0d single capture pulses in each domain, exit by reset", PHASES + 1);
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
