module clock_watch #(
    parameter string NAME      = "clock",
    parameter time   MIN_WIDTH = 3.7194ns
) (
    input logic clk
);

    timeunit 100fs;
    timeprecision 100fs;

    bit  armed;
    time last_change;
    time last_rise;
    time period;
    time high_time;
    int  rises;
    int  faults;

    // count from the first clean rising edge, which ends the start in reset
    always @(clk) begin
        if (armed && $isunknown(clk)) begin
            faults++;
            $error("%s is %b at %t", NAME, clk, $realtime);
        end
        if (armed && !$isunknown(clk) && ($time - last_change) < MIN_WIDTH) begin
            faults++;
            $error("%s %s pulse of %0.4f ns at %t", NAME, clk ? "low" : "high", real'($time - last_change) / 1.0e4, $realtime);
        end
        if (clk === 1'b1) begin
            if (armed) begin
                period = $time - last_rise;
            end
            last_rise = $time;
            rises++;
            armed = 1'b1;
        end
        if (clk === 1'b0 && armed) begin
            high_time = $time - last_rise;
        end
        last_change = $time;
    end

endmodule
