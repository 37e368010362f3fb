module gf10_inverse
  import gf10_pkg::*;
(
    input  logic    clk,
    input  symbol_t value,
    output symbol_t inverse
);

  // a^-1 = (a^511)^2, with a^511 built as a^3, a^15, a^255, one multiply a cycle
  symbol_t value1;
  symbol_t value2;
  symbol_t value3;
  symbol_t power3;
  symbol_t power15;
  symbol_t power255;

  always_ff @(posedge clk) begin
    value1 <= value;
    power3 <= gf10_multiply(gf10_square(value), value);
  end

  always_ff @(posedge clk) begin
    value2 <= value1;
    power15 <= gf10_multiply(gf10_square(gf10_square(power3)), power3);
  end

  always_ff @(posedge clk) begin
    symbol_t shifted;
    shifted = power15;
    for (int i = 0; i < 4; i++) begin
      shifted = gf10_square(shifted);
    end
    value3 <= value2;
    power255 <= gf10_multiply(shifted, power15);
  end

  always_ff @(posedge clk) begin
    inverse <= gf10_square(gf10_multiply(gf10_square(power255), value3));
  end

endmodule
