module reset_sync #(
    parameter bit SCAN_BYPASS = 1'b1
) (
    input  logic clk,
    input  logic rst_n,
    input  logic bypass,
    output logic rst_n_sync
);

    logic stage;
    logic released;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage    <= 1'b0;
            released <= 1'b0;
        end else begin
            stage    <= 1'b1;
            released <= stage;
        end
    end

    // in scan the pin drives the reset directly, so a scanned 0 in either stage resets nothing.
    // a mux cell is placed so that the reset cannot pulse while bypass changes.
    if (SCAN_BYPASS) begin : g_bypass
        sg13g2_mux2_1 u_bypass (
            .A0 (released),
            .A1 (rst_n),
            .S  (bypass),
            .X  (rst_n_sync)
        );
    end else begin : g_direct
        logic unused_bypass;

        assign unused_bypass = bypass;
        assign rst_n_sync = released;
    end

endmodule
