module clock_reset (
    input  logic rx3_clk,
    input  logic rx2_clk,
    input  logic scan_clk,
    input  logic ring_clk,
    input  logic rst_n,
    input  logic ring_rst_n,
    input  logic mode_otu3,
    input  logic scan_mode,
    input  logic scan_en,
    output logic core_clk,
    output logic ring_domain_clk,
    output logic rst_n_core,
    output logic rst_n_ring
);

    logic line_clk;

    // line clock
    glitch_free_mux u_line_mux (
        .clk_a          (rx3_clk),
        .clk_b          (rx2_clk),
        .rst_n          (rst_n),
        .select_b       (~mode_otu3),
        .pause_b        (1'b0),
        .pulse_a        (1'b0),
        .pulse_enable_a (1'b0),
        .clk_out        (line_clk)
    );

    // core clock, capture pulse from the line clock in otu3
    glitch_free_mux #(.SINGLE_PULSE(1'b1)) u_core_mux (
        .clk_a          (line_clk),
        .clk_b          (scan_clk),
        .rst_n          (rst_n),
        .select_b       (scan_mode),
        .pause_b        (~scan_en),
        .pulse_a        (~scan_en),
        .pulse_enable_a (mode_otu3),
        .clk_out        (core_clk)
    );

    // ring clock, capture pulse from ring_clk in otu2
    glitch_free_mux #(.SINGLE_PULSE(1'b1)) u_ring_mux (
        .clk_a          (ring_clk),
        .clk_b          (scan_clk),
        .rst_n          (ring_rst_n),
        .select_b       (scan_mode),
        .pause_b        (~scan_en),
        .pulse_a        (~scan_en),
        .pulse_enable_a (~mode_otu3),
        .clk_out        (ring_domain_clk)
    );

    // domain resets
    reset_sync u_core_reset (
        .clk        (core_clk),
        .rst_n      (rst_n),
        .bypass     (scan_mode),
        .rst_n_sync (rst_n_core)
    );

    reset_sync u_ring_reset (
        .clk        (ring_domain_clk),
        .rst_n      (ring_rst_n),
        .bypass     (scan_mode),
        .rst_n_sync (rst_n_ring)
    );

endmodule
