`timescale 1ns / 1ps

module merge_stats_tb;

    localparam real PERIOD = 7.4388;

    logic clk = 1'b0;
    logic rst_n = 1'b0;

    always #(PERIOD / 2.0) clk = !clk;

    logic [319:0] raw_word = '0;
    logic [319:0] inner_mask = '0;
    logic [319:0] outer_mask = '0;
    logic [319:0] merged_word;
    logic         frame_slip = 1'b0;
    logic         mf_lock_loss = 1'b0;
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
    logic         counter_clear = 1'b0;
    logic         counter_snapshot = 1'b0;
    logic         stats_request = 1'b0;
    logic         stats_write = 1'b0;
    logic [7:0]   stats_address = '0;
    logic [7:0]   stats_write_data = '0;
    logic [15:0]  stats_read_data;

    merge_stats u_stats (
        .clk                  (clk),
        .rst_n                (rst_n),
        .scan_en              (1'b0),
        .raw_word             (raw_word),
        .inner_mask           (inner_mask),
        .outer_mask           (outer_mask),
        .merged_word          (merged_word),
        .frame_locked         (1'b1),
        .mf_locked            (1'b0),
        .frame_slip           (frame_slip),
        .mf_lock_loss         (mf_lock_loss),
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

    int errors = 0;
    int test_errors = 0;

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

    // inputs change half a nanosecond after the rising edge
    task automatic step(input int count = 1);
        repeat (count) @(posedge clk);
        #0.5;
    endtask

    task automatic reset_unit();
        rst_n = 1'b0;
        step(2);
        rst_n = 1'b1;
        step(2);
    endtask

    // register port, timed as the core register block drives it
    task automatic port(input logic write, input logic [7:0] address, input logic [7:0] data,
                        output logic [15:0] value);
        stats_request = 1'b1;
        stats_write = write;
        stats_address = address;
        stats_write_data = data;
        step();
        stats_request = 1'b0;
        step(3);
        value = stats_read_data;
        step();
    endtask

    task automatic port_write(input logic [7:0] address, input logic [7:0] data);
        logic [15:0] value;
        port(1'b1, address, data, value);
    endtask

    task automatic port_read(input logic [7:0] address, output logic [15:0] value);
        port(1'b0, address, 8'd0, value);
    endtask

    task automatic snapshot_now();
        counter_snapshot = 1'b1;
        step();
        counter_snapshot = 1'b0;
    endtask

    task automatic read_counter(input int index, output logic [31:0] value);
        logic [15:0] high;
        logic [15:0] low;
        port_read(8'(8'h10 + 2 * index), high);
        port_read(8'(8'h11 + 2 * index), low);
        value = {high, low};
    endtask

    task automatic expect_counter(input int index, input logic [31:0] want, input string what);
        logic [31:0] value;
        read_counter(index, value);
        if (value !== want) begin
            fail($sformatf("%s: counter %0d is %0d, expected %0d", what, index, value, want));
        end
    endtask

    task automatic expect_port(input logic [7:0] address, input logic [15:0] want, input string what);
        logic [15:0] value;
        port_read(address, value);
        if (value !== want) begin
            fail($sformatf("%s: register %02h is %04h, expected %04h", what, address, value, want));
        end
    endtask

    task automatic read_entry(output logic [31:0] entry);
        logic [15:0] value;
        port_read(8'h34, value);
        entry[31:16] = value;
        port_read(8'h35, value);
        entry[15:0] = value;
    endtask

    function automatic logic [31:0] inner_entry_of(input logic [15:0] tag);
        return {1'b0, 2'd1, 4'd2, 1'b0, 4'd3, 4'd4, tag};
    endfunction

    function automatic logic [31:0] outer_entry_of(input logic [15:0] tag);
        return {1'b1, 2'd3, 4'd0, 3'd0, 6'd33, tag};
    endfunction

    task automatic drive_events(input logic inner, input logic outer, input logic [15:0] tag);
        inner_event_valid = inner;
        inner_event_status = 2'd1;
        inner_event_count = 4'd2;
        inner_event_row = 4'd3;
        inner_event_codeword = 4'd4;
        inner_event_mf = tag;
        outer_event_valid = outer;
        outer_event_status = 2'd3;
        outer_event_count = 4'd0;
        outer_event_codeword = 6'd33;
        outer_event_mf = tag ^ 16'h8000;
    endtask

    // merged word and corrected ones and zeros against a reference count
    task automatic test_merge_counts();
        logic [31:0] reference [4];
        logic [319:0] expected_merged;
        begin_test("merge_counts");
        reset_unit();
        reference = '{default: '0};
        for (int cycle = 0; cycle < 400; cycle++) begin
            for (int w = 0; w < 10; w++) begin
                raw_word[32*w +: 32] = $urandom;
                inner_mask[32*w +: 32] = $urandom & $urandom & $urandom;
                outer_mask[32*w +: 32] = $urandom & $urandom & $urandom;
            end
            if (cycle % 50 == 0) begin
                inner_mask = '1;
                outer_mask = '1;
            end
            reference[0] += $countones(inner_mask & raw_word);
            reference[1] += $countones(inner_mask & ~raw_word);
            reference[2] += $countones(outer_mask & (raw_word ^ inner_mask));
            reference[3] += $countones(outer_mask & ~(raw_word ^ inner_mask));
            expected_merged = raw_word ^ inner_mask ^ outer_mask;
            step();
            if (merged_word !== expected_merged) begin
                fail("merged word differs");
            end
        end
        raw_word = '0;
        inner_mask = '0;
        outer_mask = '0;
        step(4);
        snapshot_now();
        for (int n = 0; n < 4; n++) begin
            expect_counter(n, reference[n], "random masks");
        end
        end_test("merge_counts");
    endtask

    // snapshot and clear in the cycle of an increment
    task automatic test_snapshot_clear();
        begin_test("snapshot_clear");
        reset_unit();
        drive_events(1'b1, 1'b0, 16'd1);
        inner_event_status = 2'd2;
        step();
        drive_events(1'b1, 1'b0, 16'd2);
        inner_event_status = 2'd2;
        counter_snapshot = 1'b1;
        step();
        drive_events(1'b0, 1'b0, 16'd0);
        counter_snapshot = 1'b0;
        step(2);
        expect_counter(4, 32'd2, "snapshot with an increment in its cycle");

        drive_events(1'b1, 1'b0, 16'd3);
        inner_event_status = 2'd2;
        frame_slip = 1'b1;
        counter_clear = 1'b1;
        step();
        drive_events(1'b0, 1'b0, 16'd0);
        frame_slip = 1'b0;
        counter_clear = 1'b0;
        step(2);
        snapshot_now();
        expect_counter(4, 32'd0, "clear with an increment in its cycle");
        expect_counter(9, 32'd0, "clear with a slip in its cycle");

        drive_events(1'b1, 1'b1, 16'd4);
        inner_event_status = 2'd3;
        mf_lock_loss = 1'b1;
        step();
        drive_events(1'b1, 1'b1, 16'd5);
        inner_event_status = 2'd3;
        outer_event_status = 2'd2;
        mf_lock_loss = 1'b1;
        counter_snapshot = 1'b1;
        counter_clear = 1'b1;
        step();
        drive_events(1'b0, 1'b0, 16'd0);
        mf_lock_loss = 1'b0;
        counter_snapshot = 1'b0;
        counter_clear = 1'b0;
        step(2);
        expect_counter(6, 32'd2, "snapshot and clear together");
        expect_counter(7, 32'd1, "snapshot and clear together");
        expect_counter(5, 32'd1, "snapshot and clear together");
        expect_counter(10, 32'd2, "snapshot and clear together");
        snapshot_now();
        expect_counter(6, 32'd0, "after snapshot and clear");
        expect_counter(10, 32'd0, "after snapshot and clear");
        end_test("snapshot_clear");
    endtask

    // Every entry must land in exactly one bank, in order, wherever its write falls
    // against the release.
    task automatic test_release_race();
        logic [15:0] read_count;
        logic [15:0] active_count;
        logic [31:0] entry;
        logic [15:0] value;
        begin_test("release_race");
        for (int offset = 0; offset < 8; offset++) begin
            reset_unit();
            for (int e = 0; e < 3; e++) begin
                drive_events(1'b1, 1'b0, 16'(e));
                step();
            end
            drive_events(1'b0, 1'b0, 16'd0);
            step(4);

            fork
                port_write(8'h32, 8'd0);
                begin
                    step(offset);
                    drive_events(1'b1, 1'b0, 16'd3);
                    step();
                    drive_events(1'b0, 1'b0, 16'd0);
                end
            join
            step(4);
            drive_events(1'b1, 1'b0, 16'd4);
            step();
            drive_events(1'b0, 1'b0, 16'd0);
            step(4);

            port_read(8'h30, read_count);
            port_read(8'h31, active_count);
            if (read_count + active_count != 16'd5 || read_count < 16'd3) begin
                fail($sformatf("offset %0d: released %0d, active %0d", offset, read_count, active_count));
            end
            for (int e = 0; e < 5; e++) begin
                if (e == int'(read_count)) begin
                    port_write(8'h32, 8'd0);
                    expect_port(8'h30, 16'(5 - int'(read_count)), "second release");
                end
                read_entry(entry);
                if (entry !== inner_entry_of(16'(e))) begin
                    fail($sformatf("offset %0d: entry %0d is %08h", offset, e, entry));
                end
            end
            port_read(8'h33, value);
            if (value !== 16'(5 - int'(read_count))) begin
                fail($sformatf("offset %0d: index %0d after reading", offset, value));
            end
        end
        end_test("release_race");
    endtask

    // full bank, drops, queue overflow, empty release and reads past the count
    task automatic test_full_and_drops();
        logic [31:0] entry;
        logic [15:0] value;
        logic [31:0] dropped;
        int arrivals;
        begin_test("full_and_drops");
        reset_unit();
        expect_port(8'h34, 16'd0, "fetch from an empty bank");
        port_write(8'h32, 8'd0);
        expect_port(8'h30, 16'd0, "release of an empty bank");

        for (int e = 0; e < 259; e++) begin
            drive_events(1'b1, 1'b0, 16'(e));
            step();
        end
        drive_events(1'b0, 1'b0, 16'd0);
        step(6);
        expect_port(8'h31, 16'd256, "full bank");
        snapshot_now();
        expect_counter(8, 32'd3, "entries beyond a full bank");

        port_write(8'h32, 8'd0);
        expect_port(8'h30, 16'd256, "released full bank");
        expect_port(8'h31, 16'd0, "new active bank");
        port_write(8'h33, 8'd255);
        read_entry(entry);
        if (entry !== inner_entry_of(16'd255)) begin
            fail($sformatf("entry 255 is %08h", entry));
        end
        expect_port(8'h33, 16'd0, "index after the last entry");
        read_entry(entry);
        if (entry !== inner_entry_of(16'd0)) begin
            fail($sformatf("entry 0 is %08h", entry));
        end

        // both codes every cycle, twice what the queue drains
        arrivals = 0;
        for (int c = 0; c < 12; c++) begin
            drive_events(1'b1, 1'b1, 16'(16'h1000 + c));
            arrivals += 2;
            step();
        end
        drive_events(1'b0, 1'b0, 16'd0);
        step(8);
        port_read(8'h31, value);
        snapshot_now();
        read_counter(8, dropped);
        if (32'(value) + dropped - 32'd3 != 32'(arrivals) || dropped == 32'd3) begin
            fail($sformatf("written %0d and dropped %0d of %0d arrivals", value, dropped - 3, arrivals));
        end

        // queue order: every inner entry ahead of the outer one of its cycle
        port_write(8'h32, 8'd0);
        begin
            logic [31:0] previous;
            previous = 32'hFFFF_FFFF;
            for (int e = 0; e < int'(value); e++) begin
                read_entry(entry);
                if (entry !== inner_entry_of(entry[15:0]) && entry !== outer_entry_of(entry[15:0])) begin
                    fail($sformatf("overflow entry %0d is %08h", e, entry));
                end
                if (previous != 32'hFFFF_FFFF && entry[31] == 1'b0 && previous[31] == 1'b0
                    && entry[15:0] <= previous[15:0]) begin
                    fail("inner entries out of order");
                end
                previous = entry;
            end
        end
        expect_port(8'h34, 16'd0, "fetch past the count");
        expect_port(8'h35, 16'd0, "low half past the count");
        end_test("full_and_drops");
    endtask

    // the low half stays latched across a release, which restarts the index
    task automatic test_read_across_release();
        logic [31:0] entry;
        begin_test("read_across_release");
        reset_unit();
        drive_events(1'b1, 1'b0, 16'hAAAA);
        step();
        drive_events(1'b0, 1'b0, 16'd0);
        step(4);
        port_write(8'h32, 8'd0);
        drive_events(1'b1, 1'b0, 16'hBBBB);
        step();
        drive_events(1'b0, 1'b0, 16'd0);
        step(4);
        expect_port(8'h34, 16'(inner_entry_of(16'hAAAA) >> 16), "high half");
        port_write(8'h32, 8'd0);
        expect_port(8'h33, 16'd0, "index after a release");
        expect_port(8'h35, 16'hAAAA, "low half latched before the release");
        expect_port(8'h33, 16'd1, "index after a low half");
        port_write(8'h33, 8'd0);
        read_entry(entry);
        if (entry !== inner_entry_of(16'hBBBB)) begin
            fail($sformatf("entry after the swap %08h", entry));
        end
        end_test("read_across_release");
    endtask

    initial begin
        test_merge_counts();
        test_snapshot_clear();
        test_release_race();
        test_full_and_drops();
        test_read_across_release();
        if (errors == 0) begin
            $display("STATS UNIT PASS");
        end else begin
            $display("STATS UNIT FAIL: %0d errors", errors);
        end
        $finish;
    end

    initial begin
        #10ms;
        $display("STATS UNIT FAIL: simulation time limit");
        $finish;
    end

endmodule
