`timescale 1ns / 1ps

module ring_tb;

    localparam real RING_PERIOD = 40.0;
    localparam real OTU3_PERIOD = 7.4388;
    localparam real OTU2_PERIOD = 28.84;

    localparam logic [1:0] TYPE_READ = 2'b00;
    localparam logic [1:0] TYPE_WRITE = 2'b01;
    localparam logic [1:0] TYPE_OK = 2'b10;
    localparam logic [1:0] TYPE_ERROR = 2'b11;

    localparam int EXPECTED_FORWARD_DELAY = 3;
    localparam int EXPECTED_TIMEOUT_REPLY = 132;

    // clocks and resets
    logic ring_clk = 1'b0;
    logic core_clk = 1'b0;
    logic ring_run = 1'b1;
    logic core_run = 1'b1;
    real  core_period = OTU3_PERIOD;
    logic ring_rst_n = 1'b0;
    logic core_rst_n = 1'b0;

    always begin
        #(RING_PERIOD / 2.0);
        if (ring_run) begin
            ring_clk = !ring_clk;
        end
    end

    always begin
        #(core_period / 2.0);
        if (core_run) begin
            core_clk = !core_clk;
        end
    end

    // units under test
    logic [15:0] ring_in_data = '0;
    logic        ring_in_valid = 1'b0;
    logic [15:0] ring_out_data;
    logic        ring_out_valid;

    logic        core_request;
    logic        core_write;
    logic [7:0]  core_address;
    logic [15:0] core_write_data;
    logic        core_acknowledge;
    logic        core_heartbeat;
    logic [15:0] core_read_data;

    logic        injector_enable;
    logic [31:0] injector_threshold;
    logic [31:0] injector_seed;
    logic        counter_clear;
    logic        counter_snapshot;
    logic        stats_request;
    logic        stats_write;
    logic [7:0]  stats_address;
    logic [7:0]  stats_write_data;
    logic [15:0] stats_read_data;

    logic         frame_locked = 1'b0;
    logic         mf_locked = 1'b0;
    logic [319:0] raw_word = '0;
    logic [319:0] inner_mask = '0;
    logic [319:0] outer_mask = '0;
    logic [319:0] merged_word;
    logic         inner_event_valid = 1'b0;
    logic [1:0]   inner_event_status = '0;
    logic [3:0]   inner_event_count = '0;
    logic [3:0]   inner_event_row = '0;
    logic [3:0]   inner_event_codeword = '0;
    logic [15:0]  inner_event_mf = '0;
    logic         outer_event_valid = 1'b0;
    logic [1:0]   outer_event_status = '0;
    logic [3:0]   outer_event_count = '0;
    logic [5:0]   outer_event_codeword = '0;
    logic [15:0]  outer_event_mf = '0;

    ring_node u_node (
        .clk              (ring_clk),
        .rst_n            (ring_rst_n),
        .ring_in_data     (ring_in_data),
        .ring_in_valid    (ring_in_valid),
        .ring_out_data    (ring_out_data),
        .ring_out_valid   (ring_out_valid),
        .core_request     (core_request),
        .core_write       (core_write),
        .core_address     (core_address),
        .core_write_data  (core_write_data),
        .core_acknowledge (core_acknowledge),
        .core_heartbeat   (core_heartbeat),
        .core_read_data   (core_read_data)
    );

    ring_core_access u_access (
        .clk                (core_clk),
        .rst_n              (core_rst_n),
        .core_request       (core_request),
        .core_write         (core_write),
        .core_address       (core_address),
        .core_write_data    (core_write_data),
        .core_acknowledge   (core_acknowledge),
        .core_heartbeat     (core_heartbeat),
        .core_read_data     (core_read_data),
        .injector_enable    (injector_enable),
        .injector_threshold (injector_threshold),
        .injector_seed      (injector_seed),
        .counter_clear      (counter_clear),
        .counter_snapshot   (counter_snapshot),
        .stats_request      (stats_request),
        .stats_write        (stats_write),
        .stats_address      (stats_address),
        .stats_write_data   (stats_write_data),
        .stats_read_data    (stats_read_data)
    );

    merge_stats u_stats (
        .clk                  (core_clk),
        .rst_n                (core_rst_n),
        .scan_en              (1'b0),
        .raw_word             (raw_word),
        .inner_mask           (inner_mask),
        .outer_mask           (outer_mask),
        .merged_word          (merged_word),
        .frame_locked         (frame_locked),
        .mf_locked            (mf_locked),
        .frame_slip           (1'b0),
        .mf_lock_loss         (1'b0),
        .inner_event_valid    (inner_event_valid),
        .inner_event_status   (inner_event_status),
        .inner_event_count    (inner_event_count),
        .inner_event_row      (inner_event_row),
        .inner_event_codeword (inner_event_codeword),
        .inner_event_mf       (inner_event_mf),
        .outer_event_valid    (outer_event_valid),
        .outer_event_status   (outer_event_status),
        .outer_event_count    (outer_event_count),
        .outer_event_codeword (outer_event_codeword),
        .outer_event_mf       (outer_event_mf),
        .counter_clear        (counter_clear),
        .counter_snapshot     (counter_snapshot),
        .stats_request        (stats_request),
        .stats_write          (stats_write),
        .stats_address        (stats_address),
        .stats_write_data     (stats_write_data),
        .stats_read_data      (stats_read_data)
    );

    // bookkeeping
    int errors = 0;
    int test_errors = 0;
    int ring_cycle = 0;

    task automatic fail(input string message);
        $display("ERROR at %0t: %s", $time, message);
        errors++;
        test_errors++;
    endtask

    task automatic begin_test(input string name);
        test_errors = 0;
        $display("---- %s", name);
    endtask

    task automatic end_test(input string name);
        if (test_errors == 0) begin
            $display("TEST %s PASS", name);
        end else begin
            $display("TEST %s FAIL (%0d errors)", name, test_errors);
        end
    endtask

    // ring output monitor
    typedef struct {
        logic [15:0] header;
        logic [15:0] data;
        int          cycle;
    } packet_t;

    packet_t received [$];
    logic    monitor_expect_data = 1'b0;
    packet_t monitor_packet;

    // a ring reset may cut a packet in flight
    always @(negedge ring_rst_n) begin
        monitor_expect_data = 1'b0;
    end

    always @(posedge ring_clk) begin
        if (ring_out_valid) begin
            if (!monitor_expect_data) begin
                monitor_packet.header = ring_out_data;
                monitor_packet.cycle = ring_cycle;
                monitor_expect_data = 1'b1;
            end else begin
                monitor_packet.data = ring_out_data;
                received.push_back(monitor_packet);
                monitor_expect_data = 1'b0;
            end
        end else if (monitor_expect_data) begin
            fail("ring output packet with one flit");
            monitor_expect_data = 1'b0;
        end
        ring_cycle = ring_cycle + 1;
    end

    // Held access registers may change only while the core side cannot sample them, that is
    // while both stages of its synchronizer hold zero and it is idle.
    logic        hold_seen = 1'b0;
    logic        hold_write_previous;
    logic [7:0]  hold_address_previous;
    logic [15:0] hold_data_previous;

    always @(posedge ring_clk) begin
        if (hold_seen
            && {hold_write_previous, hold_address_previous, hold_data_previous}
               !== {core_write, core_address, core_write_data}) begin
            if (u_access.u_sync_request.stage !== 1'b0 || u_access.u_sync_request.q !== 1'b0
                || u_access.state !== u_access.ACCESS_IDLE) begin
                fail("held access changed while the core could sample it");
            end
        end
        if (!$isunknown({core_write, core_address, core_write_data})) begin
            hold_seen = 1'b1;
        end
        hold_write_previous = core_write;
        hold_address_previous = core_address;
        hold_data_previous = core_write_data;
    end

    // every write seen in the core must be the held access of one raised request
    logic [24:0] raised [$];

    always @(posedge core_request) begin
        raised.push_back({core_write, core_address, core_write_data});
    end

    always @(posedge core_clk) begin
        if (u_access.state == u_access.ACCESS_START && u_access.access_write) begin
            int found;
            found = -1;
            foreach (raised[i]) begin
                if (raised[i] == {1'b1, u_access.access_address, u_access.access_data}) begin
                    found = i;
                end
            end
            if (found < 0) begin
                fail($sformatf("core wrote address %02h data %04h that no raised request held",
                    u_access.access_address, u_access.access_data));
            end else begin
                raised.delete(found);
            end
        end
    end

    // ring master
    task automatic drive_packet(input logic [15:0] header, input logic [15:0] data, output int cycle);
        @(posedge ring_clk);
        #1;
        cycle = ring_cycle;
        ring_in_valid = 1'b1;
        ring_in_data = header;
        @(posedge ring_clk);
        #1;
        ring_in_data = data;
        @(posedge ring_clk);
        #1;
        ring_in_valid = 1'b0;
        ring_in_data = '0;
    endtask

    task automatic drive_packet_now(input logic [15:0] header, input logic [15:0] data, output int cycle);
        cycle = ring_cycle;
        ring_in_valid = 1'b1;
        ring_in_data = header;
        @(posedge ring_clk);
        #1;
        ring_in_data = data;
        @(posedge ring_clk);
        #1;
        ring_in_valid = 1'b0;
        ring_in_data = '0;
    endtask

    task automatic wait_response(input logic [9:0] address, input int start, input int limit,
                                 output logic [1:0] reply_type, output logic [15:0] reply_data, output int delay);
        int waited;
        waited = 0;
        reply_type = 2'bxx;
        reply_data = 'x;
        delay = -1;
        while (waited < limit) begin
            for (int i = 0; i < received.size(); i++) begin
                if (received[i].header[15:12] == 4'd1 && received[i].header[11] && received[i].header[9:0] == address) begin
                    reply_type = received[i].header[11:10];
                    reply_data = received[i].data;
                    delay = received[i].cycle - start;
                    received.delete(i);
                    return;
                end
            end
            @(posedge ring_clk);
            waited++;
        end
        fail($sformatf("no response for address %03h", address));
    endtask

    task automatic access(input logic [1:0] kind, input logic [9:0] address, input logic [15:0] data,
                          output logic [1:0] reply_type, output logic [15:0] reply_data, output int delay);
        int start;
        drive_packet({4'd1, kind, address}, data, start);
        wait_response(address, start, 400, reply_type, reply_data, delay);
    endtask

    task automatic expect_access(input logic [1:0] kind, input logic [9:0] address, input logic [15:0] data,
                                 input logic [1:0] want_type, input logic [15:0] want_data);
        logic [1:0] reply_type;
        logic [15:0] reply_data;
        int delay;
        access(kind, address, data, reply_type, reply_data, delay);
        if (reply_type !== want_type || reply_data !== want_data) begin
            fail($sformatf("%s %03h: got type %b data %04h, expected type %b data %04h",
                kind == TYPE_WRITE ? "write" : "read", address, reply_type, reply_data, want_type, want_data));
        end
    endtask

    task automatic read_register(input logic [9:0] address, output logic [15:0] value);
        logic [1:0] reply_type;
        int delay;
        access(TYPE_READ, address, 16'd0, reply_type, value, delay);
        if (reply_type !== TYPE_OK) begin
            fail($sformatf("read %03h answered with type %b", address, reply_type));
        end
    endtask

    task automatic wait_recovery_done(input int limit);
        logic [15:0] status;
        for (int i = 0; i < limit; i++) begin
            read_register(10'h003, status);
            if (!status[0]) begin
                return;
            end
        end
        fail("recovery did not end");
    endtask

    task automatic core_cycles(input int count);
        repeat (count) @(posedge core_clk);
    endtask

    // resets
    task automatic ring_reset(input int cycles);
        @(posedge ring_clk);
        #2;
        ring_rst_n = 1'b0;
        ring_run = 1'b0;
        #(RING_PERIOD * cycles);
        ring_run = 1'b1;
        @(posedge ring_clk);
        #2;
        ring_rst_n = 1'b1;
    endtask

    task automatic core_reset_start();
        #0.5;
        core_rst_n = 1'b0;
        core_run = 1'b0;
    endtask

    task automatic core_reset_end();
        core_run = 1'b1;
        @(posedge core_clk);
        @(posedge core_clk);
        #0.5;
        core_rst_n = 1'b1;
    endtask

    // tests
    task automatic test_local();
        logic [1:0] reply_type;
        logic [15:0] reply_data;
        int delay;
        begin_test("local");
        access(TYPE_READ, 10'h000, 16'd0, reply_type, reply_data, delay);
        if (reply_type !== TYPE_OK || reply_data !== 16'hEFEC || delay != EXPECTED_FORWARD_DELAY) begin
            fail($sformatf("ID read type %b data %04h delay %0d", reply_type, reply_data, delay));
        end
        expect_access(TYPE_READ, 10'h001, 16'd0, TYPE_OK, 16'h0001);
        expect_access(TYPE_WRITE, 10'h002, 16'h5A3C, TYPE_OK, 16'h5A3C);
        expect_access(TYPE_READ, 10'h002, 16'd0, TYPE_OK, 16'h5A3C);
        expect_access(TYPE_WRITE, 10'h002, 16'hFFFF, TYPE_OK, 16'hFFFF);
        expect_access(TYPE_READ, 10'h002, 16'd0, TYPE_OK, 16'hFFFF);
        end_test("local");
    endtask

    task automatic test_forward();
        int start;
        int first_start;
        begin_test("forward");
        received.delete();
        drive_packet({4'd2, TYPE_READ, 10'h155}, 16'h1234, start);
        wait_forwarded({4'd2, TYPE_READ, 10'h155}, 16'h1234, start);
        drive_packet({4'd1, TYPE_OK, 10'h002}, 16'h4321, start);
        wait_forwarded({4'd1, TYPE_OK, 10'h002}, 16'h4321, start);
        drive_packet({4'd1, TYPE_ERROR, 10'h100}, 16'h0003, start);
        wait_forwarded({4'd1, TYPE_ERROR, 10'h100}, 16'h0003, start);

        // four packets back to back, one of them for this node
        @(posedge ring_clk);
        #1;
        first_start = ring_cycle;
        for (int p = 0; p < 4; p++) begin
            ring_in_valid = 1'b1;
            ring_in_data = p == 2 ? {4'd1, TYPE_READ, 10'h001} : {4'd3, TYPE_WRITE, 10'(p)};
            @(posedge ring_clk);
            #1;
            ring_in_data = 16'(16'hA000 + p);
            @(posedge ring_clk);
            #1;
        end
        ring_in_valid = 1'b0;
        ring_in_data = '0;
        repeat (6) @(posedge ring_clk);
        if (received.size() != 4) begin
            fail($sformatf("%0d packets out of 4 back to back", received.size()));
        end else begin
            for (int p = 0; p < 4; p++) begin
                logic [15:0] want_header;
                logic [15:0] want_data;
                want_header = p == 2 ? {4'd1, TYPE_OK, 10'h001} : {4'd3, TYPE_WRITE, 10'(p)};
                want_data = p == 2 ? 16'h0001 : 16'(16'hA000 + p);
                if (received[p].header != want_header || received[p].data != want_data
                    || received[p].cycle != first_start + 2 * p + EXPECTED_FORWARD_DELAY) begin
                    fail($sformatf("back to back packet %0d: %04h %04h at %0d", p, received[p].header,
                        received[p].data, received[p].cycle - first_start));
                end
            end
        end
        received.delete();
        end_test("forward");
    endtask

    task automatic wait_forwarded(input logic [15:0] header, input logic [15:0] data, input int start);
        repeat (EXPECTED_FORWARD_DELAY + 3) @(posedge ring_clk);
        if (received.size() != 1 || received[0].header != header || received[0].data != data
            || received[0].cycle - start != EXPECTED_FORWARD_DELAY) begin
            fail($sformatf("packet %04h %04h not forwarded unchanged after %0d cycles", header, data,
                EXPECTED_FORWARD_DELAY));
        end
        received.delete();
    endtask

    task automatic test_bad_access();
        begin_test("errors");
        expect_access(TYPE_READ, 10'h050, 16'd0, TYPE_ERROR, 16'h0001);
        expect_access(TYPE_WRITE, 10'h000, 16'h1111, TYPE_ERROR, 16'h0001);
        expect_access(TYPE_WRITE, 10'h003, 16'h1111, TYPE_ERROR, 16'h0001);
        expect_access(TYPE_READ, 10'h132, 16'd0, TYPE_ERROR, 16'h0001);
        expect_access(TYPE_WRITE, 10'h101, 16'h0003, TYPE_ERROR, 16'h0001);
        expect_access(TYPE_WRITE, 10'h110, 16'h0003, TYPE_ERROR, 16'h0001);
        expect_access(TYPE_READ, 10'h126, 16'd0, TYPE_ERROR, 16'h0001);
        expect_access(TYPE_READ, 10'h3FF, 16'd0, TYPE_ERROR, 16'h0001);
        end_test("errors");
    endtask

    task automatic test_lone_header();
        begin_test("lone_header");
        received.delete();
        @(posedge ring_clk);
        #1;
        ring_in_valid = 1'b1;
        ring_in_data = {4'd1, TYPE_WRITE, 10'h002};
        @(posedge ring_clk);
        #1;
        ring_in_valid = 1'b0;
        ring_in_data = 16'h7777;
        repeat (8) @(posedge ring_clk);
        if (received.size() != 0) begin
            fail("a lone header was answered");
        end
        expect_access(TYPE_READ, 10'h002, 16'd0, TYPE_OK, 16'hFFFF);
        end_test("lone_header");
    endtask

    task automatic test_core_access();
        logic [1:0] reply_type;
        logic [15:0] reply_data;
        int delay;
        begin_test("core_access");
        wait_recovery_done(40);
        access(TYPE_WRITE, 10'h102, 16'hCAFE, reply_type, reply_data, delay);
        if (reply_type !== TYPE_OK || reply_data !== 16'hCAFE) begin
            fail("threshold write failed");
        end
        $display("core write round trip %0d ring cycles", delay);
        expect_access(TYPE_WRITE, 10'h103, 16'hBEEF, TYPE_OK, 16'hBEEF);
        expect_access(TYPE_WRITE, 10'h104, 16'h1357, TYPE_OK, 16'h1357);
        expect_access(TYPE_WRITE, 10'h105, 16'h2468, TYPE_OK, 16'h2468);
        expect_access(TYPE_WRITE, 10'h100, 16'h0001, TYPE_OK, 16'h0001);
        if (injector_threshold !== 32'hCAFEBEEF || injector_seed !== 32'h13572468 || injector_enable !== 1'b1) begin
            fail("injector settings not at the outputs");
        end
        expect_access(TYPE_READ, 10'h100, 16'd0, TYPE_OK, 16'h0001);
        expect_access(TYPE_READ, 10'h102, 16'd0, TYPE_OK, 16'hCAFE);
        expect_access(TYPE_READ, 10'h103, 16'd0, TYPE_OK, 16'hBEEF);
        expect_access(TYPE_READ, 10'h104, 16'd0, TYPE_OK, 16'h1357);
        access(TYPE_READ, 10'h105, 16'd0, reply_type, reply_data, delay);
        if (reply_type !== TYPE_OK || reply_data !== 16'h2468) begin
            fail("seed read failed");
        end
        $display("core read round trip %0d ring cycles", delay);
        core_period = OTU2_PERIOD;
        core_cycles(4);
        access(TYPE_READ, 10'h105, 16'd0, reply_type, reply_data, delay);
        $display("core read round trip at OTU2 %0d ring cycles", delay);
        core_period = OTU3_PERIOD;
        core_cycles(4);
        frame_locked = 1'b1;
        expect_access(TYPE_READ, 10'h101, 16'd0, TYPE_OK, 16'h0001);
        mf_locked = 1'b1;
        expect_access(TYPE_READ, 10'h101, 16'd0, TYPE_OK, 16'h0003);
        expect_access(TYPE_WRITE, 10'h100, 16'h0000, TYPE_OK, 16'h0000);
        end_test("core_access");
    endtask

    task automatic test_busy();
        int start;
        int second;
        logic [1:0] reply_type;
        logic [15:0] reply_data;
        int delay;
        begin_test("busy");
        received.delete();
        drive_packet({4'd1, TYPE_READ, 10'h102}, 16'd0, start);
        drive_packet({4'd1, TYPE_READ, 10'h002}, 16'd0, second);
        wait_response(10'h002, second, 20, reply_type, reply_data, delay);
        if (reply_type !== TYPE_ERROR || reply_data !== 16'h0002 || delay != EXPECTED_FORWARD_DELAY) begin
            fail($sformatf("request while busy: type %b data %04h delay %0d", reply_type, reply_data, delay));
        end
        wait_response(10'h102, start, 200, reply_type, reply_data, delay);
        if (reply_type !== TYPE_OK || reply_data !== 16'hCAFE) begin
            fail("owed core read failed after a busy error");
        end
        end_test("busy");
    endtask

    task automatic test_timeout();
        logic [1:0] reply_type;
        logic [15:0] reply_data;
        logic [15:0] status;
        int delay;
        begin_test("timeout");
        read_register(10'h003, status);
        if (status[15:8] != 8'd0) begin
            fail("timeout count not zero");
        end
        core_reset_start();
        access(TYPE_WRITE, 10'h102, 16'h9999, reply_type, reply_data, delay);
        if (reply_type !== TYPE_ERROR || reply_data !== 16'h0003 || delay != EXPECTED_TIMEOUT_REPLY) begin
            fail($sformatf("core in reset: type %b data %04h after %0d cycles", reply_type, reply_data, delay));
        end
        $display("timeout reply after %0d ring cycles", delay);
        read_register(10'h003, status);
        if (status != 16'h0101) begin
            fail($sformatf("ring status %04h after a timeout", status));
        end
        access(TYPE_READ, 10'h102, 16'd0, reply_type, reply_data, delay);
        if (reply_type !== TYPE_ERROR || reply_data !== 16'h0003 || delay != EXPECTED_TIMEOUT_REPLY) begin
            fail($sformatf("core in reset, during recovery: type %b data %04h after %0d", reply_type, reply_data, delay));
        end
        core_reset_end();
        wait_recovery_done(40);
        expect_access(TYPE_READ, 10'h102, 16'd0, TYPE_OK, 16'h0000);
        expect_access(TYPE_READ, 10'h100, 16'd0, TYPE_OK, 16'h0000);
        end_test("timeout");
    endtask

    // A write is caught by a stopped core clock some cycles after its request rose. The
    // following write must wait for recovery, and neither may reach another register.
    task automatic test_clock_stop(input int stop_cycle, input real period, input logic with_ring_reset);
        int start;
        logic [1:0] reply_type;
        logic [15:0] reply_data;
        logic [15:0] value;
        int delay;
        logic second_raised;
        string name;
        name = $sformatf("clock_stop_%s%0d_%0d", with_ring_reset ? "ring_reset_" : "", int'(period), stop_cycle);
        begin_test(name);
        core_period = period;
        wait_recovery_done(60);
        expect_access(TYPE_WRITE, 10'h102, 16'h1111, TYPE_OK, 16'h1111);
        expect_access(TYPE_WRITE, 10'h104, 16'h2222, TYPE_OK, 16'h2222);
        expect_access(TYPE_WRITE, 10'h105, 16'h3333, TYPE_OK, 16'h3333);
        expect_access(TYPE_WRITE, 10'h103, 16'hBEEF, TYPE_OK, 16'hBEEF);

        drive_packet({4'd1, TYPE_WRITE, 10'h102}, 16'(16'hA000 + stop_cycle), start);
        wait (core_request);
        core_cycles(stop_cycle);
        #0.1;
        core_run = 1'b0;
        if (with_ring_reset) begin
            repeat (5) @(posedge ring_clk);
            ring_reset(4);
            received.delete();
        end else begin
            wait_response(10'h102, start, 200, reply_type, reply_data, delay);
        end

        second_raised = 1'b0;
        fork
            begin
                access(TYPE_WRITE, 10'h104, 16'(16'hB000 + stop_cycle), reply_type, reply_data, delay);
            end
            begin
                repeat (140) begin
                    @(posedge ring_clk);
                    if (core_request && core_address == 8'h04) begin
                        second_raised = 1'b1;
                    end
                end
            end
        join
        if (reply_type !== TYPE_ERROR || reply_data !== 16'h0003) begin
            fail("write with the core clock stopped did not time out");
        end
        repeat (50) @(posedge ring_clk);
        core_run = 1'b1;
        wait_recovery_done(60);
        expect_access(TYPE_WRITE, 10'h105, 16'(16'hC000 + stop_cycle), TYPE_OK, 16'(16'hC000 + stop_cycle));

        read_register(10'h102, value);
        if (value != 16'h1111 && value != 16'(16'hA000 + stop_cycle)) begin
            fail($sformatf("threshold high %04h", value));
        end
        read_register(10'h104, value);
        if (value != 16'h2222 && !(second_raised && value == 16'(16'hB000 + stop_cycle))) begin
            fail($sformatf("seed high %04h, second request raised %0b", value, second_raised));
        end
        read_register(10'h105, value);
        if (value != 16'(16'hC000 + stop_cycle)) begin
            fail($sformatf("seed low %04h", value));
        end
        read_register(10'h103, value);
        if (value != 16'hBEEF) begin
            fail($sformatf("threshold low %04h", value));
        end
        read_register(10'h100, value);
        if (value != 16'h0000) begin
            fail($sformatf("control %04h", value));
        end
        core_period = OTU3_PERIOD;
        end_test(name);
    endtask

    // A ring reset lands some ring cycles into a core write. The first request after the
    // reset ends must complete, and no other register may change.
    task automatic test_ring_reset(input int reset_cycle, input real period);
        int start;
        logic [1:0] reply_type;
        logic [15:0] reply_data;
        logic [15:0] value;
        int delay;
        string name;
        name = $sformatf("ring_reset_%0d_%0d", int'(period), reset_cycle);
        begin_test(name);
        core_period = period;
        wait_recovery_done(60);
        expect_access(TYPE_WRITE, 10'h103, 16'h4444, TYPE_OK, 16'h4444);
        expect_access(TYPE_WRITE, 10'h105, 16'h5555, TYPE_OK, 16'h5555);
        drive_packet({4'd1, TYPE_WRITE, 10'h103}, 16'(16'hD000 + reset_cycle), start);
        repeat (reset_cycle) @(posedge ring_clk);
        ring_reset(3);
        received.delete();
        drive_packet_now({4'd1, TYPE_WRITE, 10'h105}, 16'(16'hE000 + reset_cycle), start);
        wait_response(10'h105, start, 400, reply_type, reply_data, delay);
        if (reply_type !== TYPE_OK || reply_data !== 16'(16'hE000 + reset_cycle)) begin
            fail($sformatf("first write after a ring reset: type %b data %04h", reply_type, reply_data));
        end
        $display("first core write after the ring reset answered after %0d ring cycles", delay);
        read_register(10'h103, value);
        if (value != 16'h4444 && value != 16'(16'hD000 + reset_cycle)) begin
            fail($sformatf("threshold low %04h", value));
        end
        read_register(10'h105, value);
        if (value != 16'(16'hE000 + reset_cycle)) begin
            fail($sformatf("seed low %04h", value));
        end
        read_register(10'h102, value);
        read_register(10'h104, value);
        read_register(10'h100, value);
        if (value != 16'h0000) begin
            fail($sformatf("control %04h", value));
        end
        expect_access(TYPE_READ, 10'h002, 16'd0, TYPE_OK, 16'h0000);
        core_period = OTU3_PERIOD;
        end_test(name);
    endtask

    // A core reset lands some ring cycles into a core write, and a request follows in the
    // first ring cycle after the core reset ends.
    task automatic test_core_reset(input int reset_cycle);
        int start;
        logic [1:0] reply_type;
        logic [15:0] reply_data;
        logic [15:0] value;
        int delay;
        string name;
        name = $sformatf("core_reset_%0d", reset_cycle);
        begin_test(name);
        wait_recovery_done(60);
        drive_packet({4'd1, TYPE_WRITE, 10'h104}, 16'(16'hF000 + reset_cycle), start);
        repeat (reset_cycle) @(posedge ring_clk);
        core_reset_start();
        #120;
        core_reset_end();
        wait_response(10'h104, start, 200, reply_type, reply_data, delay);
        @(posedge ring_clk);
        access(TYPE_WRITE, 10'h103, 16'h6666, reply_type, reply_data, delay);
        if (reply_type !== TYPE_OK || reply_data !== 16'h6666) begin
            fail($sformatf("first write after a core reset: type %b data %04h", reply_type, reply_data));
        end
        read_register(10'h104, value);
        if (value != 16'h0000 && value != 16'(16'hF000 + reset_cycle)) begin
            fail($sformatf("seed high %04h", value));
        end
        read_register(10'h103, value);
        if (value != 16'h6666) begin
            fail($sformatf("threshold low %04h", value));
        end
        end_test(name);
    endtask

    // both resets together, some ring cycles into a core write
    task automatic test_both_resets(input int reset_cycle);
        int start;
        logic [1:0] reply_type;
        logic [15:0] reply_data;
        logic [15:0] value;
        int delay;
        string name;
        name = $sformatf("both_resets_%0d", reset_cycle);
        begin_test(name);
        wait_recovery_done(60);
        expect_access(TYPE_WRITE, 10'h002, 16'h7777, TYPE_OK, 16'h7777);
        drive_packet({4'd1, TYPE_WRITE, 10'h102}, 16'(16'h9000 + reset_cycle), start);
        repeat (reset_cycle) @(posedge ring_clk);
        fork
            begin
                core_reset_start();
                #120;
                core_reset_end();
            end
            ring_reset(4);
        join
        received.delete();
        drive_packet_now({4'd1, TYPE_WRITE, 10'h103}, 16'(16'h8000 + reset_cycle), start);
        wait_response(10'h103, start, 400, reply_type, reply_data, delay);
        if (reply_type !== TYPE_OK || reply_data !== 16'(16'h8000 + reset_cycle)) begin
            fail($sformatf("first write after both resets: type %b data %04h", reply_type, reply_data));
        end
        read_register(10'h102, value);
        if (value != 16'h0000 && value != 16'(16'h9000 + reset_cycle)) begin
            fail($sformatf("threshold high %04h", value));
        end
        read_register(10'h103, value);
        if (value != 16'(16'h8000 + reset_cycle)) begin
            fail($sformatf("threshold low %04h", value));
        end
        expect_access(TYPE_READ, 10'h002, 16'd0, TYPE_OK, 16'h0000);
        expect_access(TYPE_READ, 10'h104, 16'd0, TYPE_OK, 16'h0000);
        end_test(name);
    endtask

    // A ring reset while the core clock is stopped with a stale request in its synchronizer and
    // the heartbeat high. The heartbeat is set to toggle at the first core edge after the clock
    // returns, so only the settling of the heartbeat after the reset keeps recovery going.
    task automatic test_stale_request(input int stop_cycle);
        int start;
        logic [1:0] reply_type;
        logic [15:0] reply_data;
        int delay;
        string name;
        name = $sformatf("stale_request_%0d", stop_cycle);
        begin_test(name);
        core_period = OTU2_PERIOD;
        wait_recovery_done(60);
        expect_access(TYPE_WRITE, 10'h133, 16'h0011, TYPE_OK, 16'h0011);
        drive_packet({4'd1, TYPE_WRITE, 10'h133}, 16'h0022, start);
        wait (core_request);
        core_cycles(stop_cycle);
        #0.1;
        core_run = 1'b0;
        force u_access.heartbeat_count = 6'h3F;
        #1;
        release u_access.heartbeat_count;
        repeat (5) @(posedge ring_clk);
        ring_reset(4);
        received.delete();
        drive_packet_now({4'd1, TYPE_READ, 10'h133}, 16'd0, start);
        repeat (10) @(posedge ring_clk);
        core_run = 1'b1;
        wait_response(10'h133, start, 200, reply_type, reply_data, delay);
        if (reply_type !== TYPE_OK || (reply_data !== 16'h0011 && reply_data !== 16'h0022)) begin
            fail($sformatf("read after a stale request: type %b data %04h", reply_type, reply_data));
        end
        expect_access(TYPE_READ, 10'h133, 16'd0, TYPE_OK, reply_data);
        core_period = OTU3_PERIOD;
        end_test(name);
    endtask

    task automatic test_log_and_counters();
        logic [15:0] value;
        logic [31:0] entry;
        logic [31:0] expected [5];
        begin_test("log_counters");
        wait_recovery_done(60);

        // five events and one corrected word
        expected[0] = {1'b0, 2'd1, 4'd3, 1'b0, 4'd5, 4'd9, 16'h1234};
        expected[1] = {1'b1, 2'd2, 4'd0, 3'd0, 6'd50, 16'h1235};
        expected[2] = {1'b0, 2'd3, 4'd0, 1'b0, 4'd15, 4'd15, 16'hFFFF};
        expected[3] = {1'b1, 2'd1, 4'd8, 3'd0, 6'd7, 16'h0001};
        expected[4] = {1'b0, 2'd2, 4'd0, 1'b0, 4'd0, 4'd1, 16'h0002};
        @(posedge core_clk);
        #0.5;
        {inner_event_valid, inner_event_status, inner_event_count, inner_event_row, inner_event_codeword,
         inner_event_mf} = {1'b1, expected[0][30:29], expected[0][28:25], expected[0][23:16], expected[0][15:0]};
        {outer_event_valid, outer_event_status, outer_event_count, outer_event_codeword, outer_event_mf} =
            {1'b1, expected[1][30:29], expected[1][28:25], expected[1][21:16], expected[1][15:0]};
        raw_word = {320{1'b1}} >> 7;
        inner_mask = 320'hF0F;
        outer_mask = 320'h3 << 312;
        @(posedge core_clk);
        #0.5;
        {inner_event_valid, inner_event_status, inner_event_count, inner_event_row, inner_event_codeword,
         inner_event_mf} = {1'b1, expected[2][30:29], expected[2][28:25], expected[2][23:16], expected[2][15:0]};
        {outer_event_valid, outer_event_status, outer_event_count, outer_event_codeword, outer_event_mf} =
            {1'b1, expected[3][30:29], expected[3][28:25], expected[3][21:16], expected[3][15:0]};
        inner_mask = '0;
        outer_mask = '0;
        @(posedge core_clk);
        #0.5;
        {inner_event_valid, inner_event_status, inner_event_count, inner_event_row, inner_event_codeword,
         inner_event_mf} = {1'b1, expected[4][30:29], expected[4][28:25], expected[4][23:16], expected[4][15:0]};
        outer_event_valid = 1'b0;
        @(posedge core_clk);
        #0.5;
        inner_event_valid = 1'b0;
        core_cycles(10);

        expect_access(TYPE_WRITE, 10'h100, 16'h0004, TYPE_OK, 16'h0004);
        check_counter(0, 32'd8);
        check_counter(1, 32'd0);
        check_counter(2, 32'd1);
        check_counter(3, 32'd1);
        check_counter(4, 32'd1);
        check_counter(5, 32'd1);
        check_counter(6, 32'd1);
        check_counter(7, 32'd0);
        check_counter(8, 32'd0);
        expect_access(TYPE_READ, 10'h131, 16'd0, TYPE_OK, 16'd5);
        expect_access(TYPE_READ, 10'h130, 16'd0, TYPE_OK, 16'd0);
        expect_access(TYPE_WRITE, 10'h132, 16'd0, TYPE_OK, 16'd0);
        expect_access(TYPE_READ, 10'h130, 16'd0, TYPE_OK, 16'd5);
        expect_access(TYPE_READ, 10'h131, 16'd0, TYPE_OK, 16'd0);
        for (int i = 0; i < 5; i++) begin
            read_register(10'h134, value);
            entry[31:16] = value;
            read_register(10'h135, value);
            entry[15:0] = value;
            if (entry != expected[i]) begin
                fail($sformatf("log entry %0d: %08h, expected %08h", i, entry, expected[i]));
            end
        end
        expect_access(TYPE_READ, 10'h133, 16'd0, TYPE_OK, 16'd5);
        expect_access(TYPE_READ, 10'h134, 16'd0, TYPE_OK, 16'd0);
        expect_access(TYPE_READ, 10'h135, 16'd0, TYPE_OK, 16'd0);
        expect_access(TYPE_WRITE, 10'h133, 16'd1, TYPE_OK, 16'd1);
        expect_access(TYPE_READ, 10'h134, 16'd0, TYPE_OK, expected[1][31:16]);
        expect_access(TYPE_READ, 10'h135, 16'd0, TYPE_OK, expected[1][15:0]);
        expect_access(TYPE_WRITE, 10'h132, 16'd0, TYPE_OK, 16'd0);
        expect_access(TYPE_READ, 10'h130, 16'd0, TYPE_OK, 16'd5);

        expect_access(TYPE_WRITE, 10'h100, 16'h0006, TYPE_OK, 16'h0006);
        check_counter(0, 32'd8);
        expect_access(TYPE_WRITE, 10'h100, 16'h0004, TYPE_OK, 16'h0004);
        check_counter(0, 32'd0);
        check_counter(4, 32'd0);
        end_test("log_counters");
    endtask

    task automatic check_counter(input int index, input logic [31:0] want);
        logic [15:0] high;
        logic [15:0] low;
        read_register(10'(10'h110 + 2 * index), high);
        read_register(10'(10'h111 + 2 * index), low);
        if ({high, low} != want) begin
            fail($sformatf("counter %0d is %0d, expected %0d", index, {high, low}, want));
        end
    endtask

    initial begin
        // a broken node for the bench's own check
        if ($test$plusargs("no_recovery")) begin
            force u_node.recovery = 1'b0;
        end

        #100;
        core_reset_end();
        #50;
        @(posedge ring_clk);
        #2;
        ring_rst_n = 1'b1;

        test_local();
        test_forward();
        test_bad_access();
        test_lone_header();
        test_core_access();
        test_busy();
        test_timeout();
        for (int k = 0; k <= 8; k++) begin
            test_clock_stop(k, OTU3_PERIOD, 1'b0);
        end
        for (int k = 0; k <= 3; k++) begin
            test_clock_stop(k, OTU2_PERIOD, 1'b0);
        end
        for (int k = 0; k <= 4; k++) begin
            test_clock_stop(k, OTU3_PERIOD, 1'b1);
        end
        for (int k = 0; k <= 12; k++) begin
            test_ring_reset(k, OTU3_PERIOD);
        end
        for (int k = 0; k <= 12; k += 3) begin
            test_ring_reset(k, OTU2_PERIOD);
        end
        for (int k = 0; k <= 10; k++) begin
            test_core_reset(k);
        end
        for (int k = 0; k <= 10; k++) begin
            test_both_resets(k);
        end
        for (int k = 0; k <= 2; k++) begin
            test_stale_request(k);
        end
        test_log_and_counters();

        if (errors == 0) begin
            $display("RING UNIT PASS");
        end else begin
            $display("RING UNIT FAIL: %0d errors", errors);
        end
        $finish;
    end

    initial begin
        #20ms;
        $display("RING UNIT FAIL: simulation time limit");
        $finish;
    end

endmodule
