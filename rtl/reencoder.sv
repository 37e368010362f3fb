module reencoder
    import efec_pkg::pos_t;
(
    input  logic         clk,
    input  logic         rst_n,

    input  logic [319:0] word_in,
    input  pos_t         pos_in,

    output logic [319:0] word_out,
    output pos_t         pos_out
);

    logic [319:0] outer_word;
    pos_t         outer_pos;

    // the outer field is rewritten first, because the inner parity covers it
    outer_encoder u_outer_encoder (
        .clk      (clk),
        .rst_n    (rst_n),
        .word_in  (word_in),
        .pos_in   (pos_in),
        .word_out (outer_word),
        .pos_out  (outer_pos)
    );

    inner_encoder u_inner_encoder (
        .clk      (clk),
        .rst_n    (rst_n),
        .word_in  (outer_word),
        .pos_in   (outer_pos),
        .word_out (word_out),
        .pos_out  (pos_out)
    );

endmodule
