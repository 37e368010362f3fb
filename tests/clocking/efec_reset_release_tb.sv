// line clock edges from the rise of rst_n to the last unit release and to the first word
`ifndef UNIT_RELEASE_EDGE
`define UNIT_RELEASE_EDGE 14
`endif
`ifndef FIRST_WORD_EDGE
`define FIRST_WORD_EDGE 15
`endif

module efec_reset_release_tb;

    timeunit 100fs;
    timeprecision 100fs;

    localparam time RX3_PERIOD     = 7.4388ns;
    localparam time RX2_PERIOD     = 29.88ns;
    localparam time SCAN_PERIOD    = 40ns;
    localparam time RING_PERIOD    = 40ns;
    localparam time INPUT_DELAY    = 1ns;
    localparam time CORE_RESET_MIN = 120ns;
    localparam int  UNIT_EDGE      = `UNIT_RELEASE_EDGE;
    localparam int  WORD_EDGE      = `FIRST_WORD_EDGE;
    localparam int  WAIT_EDGES     = 40;
    localparam int  SPREAD_PHASES  = 17;
    localparam int  PHASES         = SPREAD_PHASES + 8;

    logic         rx3_clk = 1'b0;
    logic         rx2_clk = 1'b0;
    logic         scan_clk = 1'b0;
    logic         ring_clk = 1'b0;
    logic [319:0] rx_data = '0;
    logic         rx_sof = 1'b0;
    logic [319:0] tx_data;
    logic         tx_sof;
    logic         ring_rst_n = 1'b0;
    logic [15:0]  ring_out_data;
    logic         ring_out_valid;
    logic         rst_n = 1'b0;
    logic         mode_otu3 = 1'b1;
    logic [15:0]  scan_out;
    logic         line_pin;
    logic [8:0]   unit_resets;
    int           edges;
    time          line_rise;
    time          rx3_rise;
    time          rx2_rise;
    time          scan_rise;
    time          ring_rise;
    int           errors;
    int           worst_core [2];
    int           worst_unit [2];
    int           worst_word [2];
    int           worst_word_phase [2];
    string        worst_word_rise [2];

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
        .ring_in_data   (16'h0000),
        .ring_in_valid  (1'b0),
        .ring_out_data  (ring_out_data),
        .ring_out_valid (ring_out_valid),
        .rst_n          (rst_n),
        .mode_otu3      (mode_otu3),
        .scan_mode      (1'b0),
        .scan_en        (1'b0),
        .scan_clk       (scan_clk),
        .scan_in        (16'h0000),
        .scan_out       (scan_out)
    );

    clock_watch #(.NAME("core_clk")) u_watch_core (.clk(dut.core_clk));

    assign line_pin = mode_otu3 ? rx3_clk : rx2_clk;
    assign unit_resets = {dut.rst_n_line_input, dut.rst_n_line_store, dut.rst_n_bch_decoder, dut.rst_n_rs_decoder,
                          dut.rst_n_merge_stats, dut.rst_n_reencoder, dut.rst_n_error_injector,
                          dut.rst_n_ring_core_access, dut.rst_n_output};

    // edge count of the selected line clock
    always @(posedge line_pin) begin
        edges++;
        line_rise = $time;
    end

    always @(posedge rx3_clk) rx3_rise = $time;
    always @(posedge rx2_clk) rx2_rise = $time;
    always @(posedge scan_clk) scan_rise = $time;
    always @(posedge ring_clk) ring_rise = $time;

    // every lane of the word driven after edge n carries n
    initial begin
        forever begin
            @(posedge line_pin);
            #INPUT_DELAY;
            rx_data = {10{32'(edges)}};
        end
    end

    function automatic real ns(input time value);
        return real'(value) / 1.0e4;
    endfunction

    // offset of the rise of rst_n after a line clock edge: close to the edge on both sides, then spread
    function automatic time release_offset(input int phase, input time period);
        case (phase)
            0, 1: return 0;
            2: return 0.0001ns;
            3: return 0.01ns;
            4: return 0.03ns;
            5: return period - 0.03ns;
            6: return period - 0.01ns;
            7: return period - 0.0001ns;
            default: return period * (2 * (phase - 8) + 1) / (2 * SPREAD_PHASES);
        endcase
    endfunction

    task automatic fail(input string what);
        errors++;
        $error("%s", what);
    endtask

    // the synchronizers have no recovery or removal window in a zero-delay run, so only a rise in the time
    // step of an edge (phases 0 and 1) is at that edge and may be one edge late. every other rise must give
    // the documented figure, even those within 0.03 ns of an edge (phases 2 to 7).
    task automatic check_edge(input string name, input int phase, input string what, input int count,
                              input int documented, input bit at_edge);
        if (count == documented || (at_edge && count == documented + 1)) begin
            return;
        end
        if (at_edge) begin
            fail($sformatf("%s phase %0d: %s at line clock edge %0d, expected %0d or %0d for a rise at an edge",
                           name, phase, what, count, documented, documented + 1));
        end else begin
            fail($sformatf("%s phase %0d: %s at line clock edge %0d, expected %0d", name, phase, what, count,
                           documented));
        end
    endtask

    // rst_n low for exactly its minimum, rising at the given offset after a line clock edge
    task automatic release_core(input int phase);
        int    mode;
        string name;
        time   period;
        time   offset;
        int    base;
        int    core_edge;
        int    unit_edge;
        int    word_edge;
        int    sample_edge;
        int    word;
        bit    at_edge;
        string rise;
        string other_phases;

        mode = mode_otu3 ? 0 : 1;
        name = mode_otu3 ? "otu3" : "otu2";
        period = mode_otu3 ? RX3_PERIOD : RX2_PERIOD;
        offset = release_offset(phase, period);

        @(posedge line_pin);
        #((CORE_RESET_MIN / period + 1) * period + offset - CORE_RESET_MIN);
        rst_n = 1'b0;
        #CORE_RESET_MIN;

        // phase 1 releases after the edge of the same time step has been taken, as a synchronizer that
        // resolves late would. phase 0 leaves the order to the simulator.
        if (phase == 1) begin
            #0;
        end
        if (dut.rst_n_core !== 1'b0 || unit_resets !== '0) begin
            fail($sformatf("%s phase %0d: rst_n_core %b and unit resets %b not asserted by rst_n", name, phase,
                           dut.rst_n_core, unit_resets));
        end
        rst_n = 1'b1;

        // an edge in the same time step as the rise counts as the first, whichever the simulator runs first
        at_edge = offset == 0;
        base = edges - (line_rise == $time);
        rise = phase == 1 ? "with a line clock edge, after it is taken" :
               at_edge ? "with a line clock edge, in the simulator's order" :
               $sformatf("%0.4f ns after a line clock edge", ns(offset));
        other_phases = $sformatf("rx3_clk %7.4f, rx2_clk %7.4f, scan_clk %7.4f, ring_clk %7.4f ns after their rise",
                                 ns($time - rx3_rise), ns($time - rx2_rise), ns($time - scan_rise),
                                 ns($time - ring_rise));

        core_edge = 0;
        unit_edge = 0;
        word_edge = 0;
        sample_edge = 0;
        fork
            begin
                fork
                    begin
                        wait (dut.rst_n_core === 1'b1);
                        core_edge = edges - base;
                    end
                    begin
                        wait (unit_resets === '1);
                        unit_edge = edges - base;
                    end
                    begin
                        wait (dut.rst_n_line_input === 1'b1);
                        @(posedge dut.core_clk);
                        #(INPUT_DELAY / 2);
                        sample_edge = edges - base;
                        word = dut.u_line_input.data_pin[31:0];
                        word_edge = word - base + 1;
                        if (dut.u_line_input.data_pin !== {10{32'(word)}}) begin
                            fail($sformatf("%s phase %0d: line input holds %h", name, phase,
                                           dut.u_line_input.data_pin));
                        end
                    end
                join
            end
            begin
                #(WAIT_EDGES * period);
            end
        join_any
        disable fork;

        $display("%s phase %2d, rst_n rises %s (%s): rst_n_core at edge %0d, last unit reset at edge %0d, first word at edge %0d",
                 name, phase, rise, other_phases, core_edge, unit_edge, word_edge);

        if (core_edge == 0 || unit_edge == 0 || word_edge == 0) begin
            fail($sformatf("%s phase %0d: core not running within %0d line clock edges", name, phase, WAIT_EDGES));
        end
        if (word_edge != sample_edge) begin
            fail($sformatf("%s phase %0d: word of edge %0d taken at edge %0d", name, phase, word_edge - 1, sample_edge));
        end
        if (unit_edge >= word_edge) begin
            fail($sformatf("%s phase %0d: last unit reset released at edge %0d, not before the first word at edge %0d",
                           name, phase, unit_edge, word_edge));
        end
        check_edge(name, phase, "last unit reset released", unit_edge, UNIT_EDGE, at_edge);
        check_edge(name, phase, "first word sampled", word_edge, WORD_EDGE, at_edge);

        if (core_edge > worst_core[mode]) begin
            worst_core[mode] = core_edge;
        end
        if (unit_edge > worst_unit[mode]) begin
            worst_unit[mode] = unit_edge;
        end
        if (word_edge > worst_word[mode]) begin
            worst_word[mode] = word_edge;
            worst_word_phase[mode] = phase;
            worst_word_rise[mode] = rise;
        end
    endtask

    initial begin
        #CORE_RESET_MIN;
        rst_n = 1'b1;
        #40ns;
        ring_rst_n = 1'b1;
        #1us;

        for (int mode = 0; mode < 2; mode++) begin
            mode_otu3 = mode == 0;
            #1us;
            for (int phase = 0; phase < PHASES; phase++) begin
                release_core(phase);

                // move the other clocks against the line clock before the next release
                #(phase * 3.1ns);
            end
        end

        errors += u_watch_core.faults;
        for (int mode = 0; mode < 2; mode++) begin
            $display("%s worst: rst_n_core at edge %0d, last unit reset at edge %0d, first word at edge %0d (phase %0d, rst_n rises %s)",
                     mode == 0 ? "otu3" : "otu2", worst_core[mode], worst_unit[mode], worst_word[mode],
                     worst_word_phase[mode], worst_word_rise[mode]);
        end
        if (errors == 0) begin
            $display("reset release: %0d releases of rst_n at its minimum, last unit reset at line clock edge %0d and first word at edge %0d, one edge later at most for a rise at an edge",
                     2 * PHASES, UNIT_EDGE, WORD_EDGE);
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
