package gf10_pkg;

  // GF(2^10) with x^10 + x^3 + 1, alpha = x, bit i is the coefficient of x^i
  localparam int GF_BITS = 10;
  localparam int GF_ORDER = 1023;

  typedef logic [GF_BITS-1:0] symbol_t;

  function automatic symbol_t gf10_times_alpha(symbol_t a);
    return {a[GF_BITS-2:0], 1'b0} ^ (a[GF_BITS-1] ? symbol_t'(10'b00_0000_1001) : symbol_t'(0));
  endfunction

  function automatic symbol_t gf10_multiply(symbol_t a, symbol_t b);
    symbol_t product;
    symbol_t shifted;
    product = '0;
    shifted = a;
    for (int i = 0; i < GF_BITS; i++) begin
      if (b[i]) begin
        product = product ^ shifted;
      end
      shifted = gf10_times_alpha(shifted);
    end
    return product;
  endfunction

  function automatic symbol_t gf10_square(symbol_t a);
    return gf10_multiply(a, a);
  endfunction

  typedef symbol_t [0:GF_ORDER-1] power_table_t;

  function automatic power_table_t power_table();
    power_table_t table_values;
    symbol_t value;
    value = symbol_t'(1);
    for (int i = 0; i < GF_ORDER; i++) begin
      table_values[i] = value;
      value = gf10_times_alpha(value);
    end
    return table_values;
  endfunction

  localparam power_table_t ALPHA_POWERS = power_table();

  // alpha^power for any integer power, for constants
  function automatic symbol_t gf10_alpha(int power);
    int reduced;
    reduced = power % GF_ORDER;
    if (reduced < 0) begin
      reduced = reduced + GF_ORDER;
    end
    return ALPHA_POWERS[reduced];
  endfunction

  // a * alpha^power with a constant power
  function automatic symbol_t gf10_scale(symbol_t a, int power);
    symbol_t product;
    product = '0;
    for (int i = 0; i < GF_BITS; i++) begin
      if (a[i]) begin
        product = product ^ gf10_alpha(power + i);
      end
    end
    return product;
  endfunction

endpackage
