module reset_length_tb;

    timeunit 100fs;
    timeprecision 100fs;

    localparam time RX3_PERIOD      = 7.4388ns;
    localparam time RX2_PERIOD      = 29.88ns;
    localparam time SCAN_PERIOD     = 40ns;
    localparam time RING_PERIOD     = 40ns;
    localparam time CORE_RESET_MIN  = 120ns;
    localparam time RING_RESET_MIN  = 160ns;
    localparam time RELEASE_LIMIT   = 1us;
    localparam int  PHASES          = 5;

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
    bit   started;
    int   errors;
    time  slowest_release [3] = '{default: 0};

    initial begin
        #0.7ns;
        forever #(RX3_PERIOD / 2) rx3_clk = ~rx3_clk;
    end

    initial begin
        #3.3ns;
        forever #(RX2_PERIOD / 2) rx2_clk = ~rx2_clk;
    end

    initial begin
        #13.1ns;
        forever #(SCAN_PERIOD / 2) scan_clk = ~scan_clk;
    end

    initial begin
        #6.2ns;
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

    clock_watch #(.NAME("core_clk")) u_watch_core (.clk(core_clk));
    clock_watch #(.NAME("ring_domain_clk")) u_watch_ring (.clk(ring_domain_clk));

    // no control output unknown once the first reset has been released
    always @(core_clk or ring_domain_clk or rst_n_core or rst_n_ring) begin
        if (started && $isunknown({core_clk, ring_domain_clk, rst_n_core, rst_n_ring})) begin
            errors++;
            $error("unknown control output %b at %t", {core_clk, ring_domain_clk, rst_n_core, rst_n_ring}, $realtime);
        end
    end

    function automatic time line_period();
        if (scan_mode) begin
            return SCAN_PERIOD;
        end
        return mode_otu3 ? RX3_PERIOD : RX2_PERIOD;
    endfunction

    task automatic check(input bit condition, input string what);
        if (!condition) begin
            errors++;
            $error("%s at %t", what, $realtime);
        end
    endtask

    task automatic wait_release(input logic which);
        fork
            begin
                if (which) begin
                    wait (rst_n_core === 1'b1);
                end else begin
                    wait (rst_n_ring === 1'b1);
                end
            end
            begin
                #RELEASE_LIMIT;
            end
        join_any
        disable fork;
    endtask

    // hold rst_n for exactly its minimum, then expect a running clock and a released core
    task automatic core_reset(input int phase);
        int  rises;
        int  mode;
        time released_at;

        @(posedge rx3_clk);
        #(RX2_PERIOD * phase / PHASES + 1.1ns * phase);
        rst_n = 1'b0;
        #1ns;
        check(rst_n_core === 1'b0, "rst_n_core not asserted by rst_n");
        #(CORE_RESET_MIN - 1ns);
        rst_n = 1'b1;
        released_at = $time;
        wait_release(1'b1);
        check(rst_n_core === 1'b1, "core reset not released");
        released_at = $time - released_at;
        mode = scan_mode ? 2 : mode_otu3 ? 0 : 1;
        if (released_at > slowest_release[mode]) begin
            slowest_release[mode] = released_at;
        end

        // in scan the reset follows the pin at once, and the scan clock returns within eight cycles
        if (scan_mode) begin
            #(8 * SCAN_PERIOD);
        end
        rises = u_watch_core.rises;
        #(4 * line_period() + 1ns);
        check(u_watch_core.rises - rises == 4, "core_clk not running after reset");
        check(u_watch_core.period == line_period(), "core_clk on the wrong clock after reset");
    endtask

    task automatic ring_reset(input int phase);
        int rises;

        @(posedge ring_clk);
        #(RING_PERIOD * phase / PHASES + 0.9ns * phase);
        ring_rst_n = 1'b0;
        #1ns;
        check(rst_n_ring === 1'b0, "rst_n_ring not asserted by ring_rst_n");
        #(RING_RESET_MIN - 1ns);
        ring_rst_n = 1'b1;
        wait_release(1'b0);
        check(rst_n_ring === 1'b1, "ring reset not released");
        if (scan_mode) begin
            #(8 * SCAN_PERIOD);
        end
        rises = u_watch_ring.rises;
        #(4 * (scan_mode ? SCAN_PERIOD : RING_PERIOD) + 1ns);
        check(u_watch_ring.rises - rises == 4, "ring_domain_clk not running after reset");
    endtask

    initial begin
        #CORE_RESET_MIN;
        rst_n = 1'b1;
        #(RING_RESET_MIN - CORE_RESET_MIN);
        ring_rst_n = 1'b1;
        wait_release(1'b1);
        wait_release(1'b0);
        started = 1'b1;

        for (int mode = 0; mode < 3; mode++) begin
            mode_otu3 = mode != 1;
            #1us;
            scan_mode = mode == 2;
            #1us;

            // each reset alone, the other domain untouched
            for (int phase = 0; phase < PHASES; phase++) begin
                core_reset(phase);
                check(rst_n_ring === 1'b1, "ring reset moved with rst_n");
                ring_reset(phase);
                check(rst_n_core === 1'b1, "core reset moved with ring_rst_n");
            end

            // both together
            for (int phase = 0; phase < PHASES; phase++) begin
                fork
                    core_reset(phase);
                    ring_reset(phase);
                join
            end
        end

        errors += u_watch_core.faults + u_watch_ring.faults;
        $display("rst_n_core release after rst_n: %0.1f ns in otu3, %0.1f ns in otu2, %0.1f ns in scan",
                 real'(slowest_release[0]) / 1.0e4, real'(slowest_release[1]) / 1.0e4, real'(slowest_release[2]) / 1.0e4);
        if (errors == 0) begin
            $display("reset length: %0d core and %0d ring resets at their minimum, all released", 6 * PHASES, 6 * PHASES);
            $display("BENCH PASS");
        end else begin
            $error("BENCH FAIL: %0d errors", errors);
        end
        $finish;
    end

    initial begin
        #500us;
        $fatal(1, "BENCH FAIL: watchdog");
    end

endmodule
