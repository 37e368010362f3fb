// Clock switch run on a netlist of the whole block (design review R6): the same switches as
// clock_switch_tb, entering and leaving scan mode from and to each line clock at several phases, with the
// clocks watched at the three mux outputs and at leaf clock pins after the clock tree. Any pulse narrower
// than half an rx3_clk period, any unknown clock after the first clean edge, or a wrong period at a leaf
// fails the run.
//
// The leaf pins named below are those of the final netlist of the flow; a netlist without one of these
// instances does not compile, which fails the run.
module netlist_clock_switch_tb;

    timeunit 100fs;
    timeprecision 100fs;

    localparam time RX3_PERIOD  = 7.4388ns;
    localparam time RX2_PERIOD  = 28.84ns;
    localparam time SCAN_PERIOD = 40ns;
    localparam time RING_PERIOD = 40ns;
    localparam int  PHASES      = 6;

    logic         rx3_clk = 1'b0;
    logic         rx2_clk = 1'b0;
    logic         scan_clk = 1'b0;
    logic         ring_clk = 1'b0;
    logic         rst_n = 1'b0;
    logic         ring_rst_n = 1'b0;
    logic         mode_otu3 = 1'b1;
    logic         scan_mode = 1'b0;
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
    int           errors;
    int           switches;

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

    // mux outputs
    clock_watch #(.NAME("line mux output")) u_watch_line (.clk(dut.\u_clock_reset.u_line_mux.u_merge .X));
    clock_watch #(.NAME("core mux output")) u_watch_core_mux (.clk(dut.\u_clock_reset.u_core_mux.u_merge .X));
    clock_watch #(.NAME("ring mux output")) u_watch_ring_mux (.clk(dut.\u_clock_reset.u_ring_mux.u_merge .X));

    // leaves: the core reset synchronizer, a store macro's read and write clocks, far key equation
    // registers of both decoders, and the ring reset synchronizer
    clock_watch #(.NAME("core reset synchronizer")) u_watch_core (
        .clk(dut.\u_clock_reset.u_core_reset.released$_DFF_PN0_ .CLK));
    clock_watch #(.NAME("store macro 0 B_CLK")) u_watch_store_b (
        .clk(dut.\u_line_store.g_macro[0].u_ram.u_macro .B_CLK));
    clock_watch #(.NAME("store macro 0 A_CLK")) u_watch_store_a (
        .clk(dut.\u_line_store.g_macro[0].u_ram.u_macro .A_CLK));
    clock_watch #(.NAME("inner key equation 1")) u_watch_inner (
        .clk(dut.\u_bch_decoder.key_equation[1].u_solver.window[76]$_DFFE_PP_ .CLK));
    clock_watch #(.NAME("outer key equation")) u_watch_outer (
        .clk(dut.\u_rs_decoder.u_key_equation.window[76]$_DFF_PN0_ .CLK));
    clock_watch #(.NAME("ring reset synchronizer")) u_watch_ring (
        .clk(dut.\u_clock_reset.u_ring_reset.released$_DFF_PN0_ .CLK));

    task automatic expect_period(input string what, input time period, input time expected);
        if (period != expected) begin
            errors++;
            $error("%s period %0.4f ns, expected %0.4f ns at %t", what, real'(period) / 1.0e4,
                   real'(expected) / 1.0e4, $realtime);
        end
    endtask

    // every core leaf at the expected period
    task automatic expect_core(input string what, input time expected);
        expect_period({what, ", core mux output"}, u_watch_core_mux.period, expected);
        expect_period({what, ", core reset synchronizer"}, u_watch_core.period, expected);
        expect_period({what, ", store macro 0 B_CLK"}, u_watch_store_b.period, expected);
        expect_period({what, ", store macro 0 A_CLK"}, u_watch_store_a.period, expected);
        expect_period({what, ", inner key equation 1"}, u_watch_inner.period, expected);
        expect_period({what, ", outer key equation"}, u_watch_outer.period, expected);
    endtask

    task automatic expect_ring(input string what, input time expected);
        expect_period({what, ", ring mux output"}, u_watch_ring_mux.period, expected);
        expect_period({what, ", ring reset synchronizer"}, u_watch_ring.period, expected);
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
        expect_core("after reset", RX3_PERIOD);
        expect_ring("after reset", RING_PERIOD);

        // line clocks in both directions
        for (int phase = 0; phase < PHASES; phase++) begin
            wait_phase(phase);
            mode_otu3 = 1'b0;
            #600ns;
            expect_core("on rx2_clk", RX2_PERIOD);
            expect_period("line mux on rx2_clk", u_watch_line.period, RX2_PERIOD);
            wait_phase(phase);
            mode_otu3 = 1'b1;
            #600ns;
            expect_core("on rx3_clk", RX3_PERIOD);
            expect_period("line mux on rx3_clk", u_watch_line.period, RX3_PERIOD);
            switches += 2;
        end

        // scan clock from and to each line clock
        for (int phase = 0; phase < 2 * PHASES; phase++) begin
            mode_otu3 = phase < PHASES;
            #600ns;
            wait_phase(phase % PHASES);
            scan_mode = 1'b1;
            #900ns;
            expect_core("on scan_clk", SCAN_PERIOD);
            expect_ring("on scan_clk", SCAN_PERIOD);
            wait_phase(phase % PHASES);
            scan_mode = 1'b0;
            #900ns;
            expect_core("back on a line clock", mode_otu3 ? RX3_PERIOD : RX2_PERIOD);
            expect_ring("back on ring_clk", RING_PERIOD);
            switches += 2;
        end

        errors += u_watch_line.faults + u_watch_core_mux.faults + u_watch_ring_mux.faults
                + u_watch_core.faults + u_watch_store_b.faults + u_watch_store_a.faults
                + u_watch_inner.faults + u_watch_outer.faults + u_watch_ring.faults;
        if (errors == 0) begin
            $display("netlist clock switch: %0d switches, %0d core and %0d ring leaf edges, no narrow pulse, no unknown clock",
                     switches, u_watch_core.rises, u_watch_ring.rises);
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
