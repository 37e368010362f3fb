module sg13g2_lgcp_1 (
    output logic GCLK,
    input  logic GATE,
    input  logic CLK
);

    logic enabled;

    always_latch begin
        if (!CLK) begin
            enabled = GATE;
        end
    end

    assign GCLK = CLK & enabled;

endmodule
