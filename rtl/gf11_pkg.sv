package gf11_pkg;

  typedef logic [10:0] gf11_t;

  // inner code layout
  localparam int CODEWORD_BITS = 2040;
  localparam int CODEWORDS_PER_ROW = 16;
  localparam int INFO_BITS_PER_CODEWORD = 1950;
  localparam int INFO_LANES_PER_CODEWORD = 195;
  localparam int PARITY_ZONE_BITS = 90;
  localparam int PARITY_ZONE_START = 31200;
  localparam int ROW_WORDS = 102;
  localparam int LANES_PER_WORD = 32;

  // a list must reach the outer fold within this many cycles of the row's last word
  localparam int INNER_BUDGET = 150;

  // the last cycle after the row's last word at which a codeword may still enter a key equation solver
  localparam int DISPATCH_BUDGET = 90;

  // field arithmetic, x^11 + x^2 + 1
  function automatic gf11_t gf_multiply(input gf11_t a, input gf11_t b);
    logic [20:0] product;
    product = '0;
    for (int i = 0; i < 11; i++) begin
      if (b[i]) begin
        product = product ^ (21'(a) << i);
      end
    end
    for (int i = 20; i >= 11; i--) begin
      if (product[i]) begin
        product = product ^ (21'h805 << (i - 11));
      end
    end
    return product[10:0];
  endfunction

  function automatic gf11_t gf_square(input gf11_t a);
    return gf_multiply(a, a);
  endfunction

  function automatic gf11_t gf_times_alpha(input gf11_t a);
    return {a[9:0], 1'b0} ^ (a[10] ? 11'h005 : 11'h000);
  endfunction

  function automatic gf11_t gf_power(input int exponent);
    int reduced;
    gf11_t result;
    gf11_t base;
    reduced = exponent % 2047;
    if (reduced < 0) begin
      reduced = reduced + 2047;
    end
    result = 11'd1;
    base = 11'd2;
    while (reduced != 0) begin
      if (reduced[0]) begin
        result = gf_multiply(result, base);
      end
      base = gf_multiply(base, base);
      reduced = reduced >> 1;
    end
    return result;
  endfunction

  // multiply by a constant, written as a bit matrix so that synthesis sees plain xor trees
  function automatic gf11_t gf_scale(input gf11_t a, input gf11_t constant);
    gf11_t result;
    gf11_t column;
    result = '0;
    column = constant;
    for (int i = 0; i < 11; i++) begin
      if (a[i]) begin
        result = result ^ column;
      end
      column = gf_times_alpha(column);
    end
    return result;
  endfunction

endpackage
