module error_injector_tb;

    localparam int DEPTH = 1024;

    logic         clk = 1'b0;
    logic         rst_n = 1'b0;
    logic         inject_enable = 1'b0;
    logic [31:0]  inject_threshold = '0;
    logic [31:0]  inject_seed = '0;
    logic [319:0] data_in = '0;
    logic         sof_in = 1'b0;
    logic [319:0] data_out;
    logic         sof_out;
    logic [2:0]   inject_count;

    error_injector dut (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_en          (1'b0),
        .inject_enable    (inject_enable),
        .inject_threshold (inject_threshold),
        .inject_seed      (inject_seed),
        .data_in          (data_in),
        .sof_in           (sof_in),
        .data_out         (data_out),
        .sof_out          (sof_out),
        .inject_count     (inject_count)
    );

    always #5 clk = ~clk;

    logic [64:0]  control [DEPTH];
    logic [319:0] stimulus [DEPTH];
    logic [319:0] expected [DEPTH];
    logic [3:0]   counts [DEPTH];
    logic [31:0]  cycles [1];

    int total;
    int mismatches;
    int count_errors;
    int sof_errors;
    int flips;
    string directory;

    initial begin
        if (!$value$plusargs("vectors=%s", directory)) begin
            $fatal(1, "no +vectors=DIR given");
        end
        $readmemh({directory, "/injector_cycles.hex"}, cycles);
        $readmemh({directory, "/injector_control.hex"}, control);
        $readmemh({directory, "/injector_stimulus.hex"}, stimulus);
        $readmemh({directory, "/injector_expected.hex"}, expected);
        $readmemh({directory, "/injector_count.hex"}, counts);
        total = int'(cycles[0]);
        if (total <= 0 || total > DEPTH) begin
            $fatal(1, "bad vector count %0d", total);
        end

        mismatches = 0;
        count_errors = 0;
        sof_errors = 0;
        flips = 0;
        repeat (3) @(negedge clk);
        rst_n = 1'b1;

        for (int cycle = 0; cycle <= total; cycle++) begin
            @(negedge clk);
            if (cycle > 0) begin
                if (data_out !== expected[cycle-1]) begin
                    mismatches++;
                    if (mismatches <= 10) begin
                        $display("ERROR cycle %0d: %0d bits differ from the model", cycle - 1, $countones(data_out ^ expected[cycle-1]));
                    end
                end
                if (4'(inject_count) != counts[cycle-1]) begin
                    count_errors++;
                end
                if (sof_out != stimulus[cycle-1][0]) begin
                    sof_errors++;
                end
                flips += $countones(data_out ^ stimulus[cycle-1]);
            end
            if (cycle < total) begin
                inject_enable = control[cycle][64];
                inject_threshold = control[cycle][63:32];
                inject_seed = control[cycle][31:0];
                data_in = stimulus[cycle];
                sof_in = stimulus[cycle][0];
            end
        end

        $display("TEST cycles %0d, bits flipped %0d", total, flips);
        $display("TEST flips against model: %0d mismatching words %s", mismatches, mismatches == 0 ? "PASS" : "FAIL");
        $display("TEST inject_count: %0d errors %s", count_errors, count_errors == 0 ? "PASS" : "FAIL");
        $display("TEST sof delay: %0d errors %s", sof_errors, sof_errors == 0 ? "PASS" : "FAIL");
        if (mismatches == 0 && count_errors == 0 && sof_errors == 0 && flips > 0) begin
            $display("INJECTOR UNIT PASS");
        end else begin
            $display("INJECTOR UNIT FAIL");
        end
        $finish;
    end

endmodule
