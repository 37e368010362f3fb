module sg13g2_mux2_1 (
    output logic X,
    input  logic A0,
    input  logic A1,
    input  logic S
);

    // equal arms win over an unknown select, as in the cell
    assign X = (A0 === A1) ? A0 : (S ? A1 : A0);

endmodule
