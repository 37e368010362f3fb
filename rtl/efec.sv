module efec #(
    parameter int CHIEN_POSITIONS = 320
) (
    // line side
    input  logic         rx3_clk,
    input  logic         rx2_clk,
    input  logic [319:0] rx_data,
    input  logic         rx_sof,

    // transmit side
    output logic [319:0] tx_data,
    output logic         tx_sof,

    // register ring
    input  logic         ring_clk,
    input  logic         ring_rst_n,
    input  logic [15:0]  ring_in_data,
    input  logic         ring_in_valid,
    output logic [15:0]  ring_out_data,
    output logic         ring_out_valid,

    // reset and mode
    input  logic         rst_n,
    input  logic         mode_otu3,

    // scan
    input  logic         scan_mode,
    input  logic         scan_en,
    input  logic         scan_clk,
    input  logic [15:0]  scan_in,
    output logic [15:0]  scan_out
);

endmodule
