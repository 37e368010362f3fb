module rs_fold_engine
  import gf10_pkg::*;
  import rs_pkg::*;
(
    input  logic       clk,
    input  logic       rst_n,

    input  logic       in_valid,
    input  logic [4:0] in_set,
    input  logic [9:0] in_exponent,
    input  logic [3:0] in_bit,

    output logic       out_valid,
    output logic [4:0] out_set,
    output syndromes_t out_value
);

  function automatic symbol_t alpha_high(logic [4:0] index);
    symbol_t value;
    value = '0;
    for (int i = 0; i < 32; i++) begin
      if (index == 5'(i)) begin
        value = gf10_alpha(32 * i);
      end
    end
    return value;
  endfunction

  function automatic symbol_t alpha_low(logic [4:0] index);
    symbol_t value;
    value = '0;
    for (int i = 0; i < 32; i++) begin
      if (index == 5'(i)) begin
        value = gf10_alpha(i);
      end
    end
    return value;
  endfunction

  // inputs registered at the engine
  logic       input_valid;
  logic [4:0] input_set;
  logic [9:0] input_exponent;
  logic [3:0] input_bit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    input_set <= in_set;
    input_exponent <= in_exponent;
    input_bit <= in_bit;
  end

  // the flipped bit as a symbol and alpha^exponent
  logic       first_valid;
  logic [4:0] first_set;
  symbol_t    error;
  symbol_t    beta;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_valid <= 1'b0;
    end else begin
      first_valid <= input_valid;
    end
  end

  always_ff @(posedge clk) begin
    first_set <= input_set;
    error <= symbol_t'(1) << input_bit;
    beta <= gf10_multiply(alpha_high(input_exponent[9:5]), alpha_low(input_exponent[4:0]));
  end

  // error times beta^j for j = 0..3, and beta^4, beta^8
  logic            second_valid;
  logic [4:0]      second_set;
  symbol_t [0:3]   low_terms;
  symbol_t         beta4;
  symbol_t         beta8;
  symbol_t         beta2;

  assign beta2 = gf10_square(beta);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second_valid <= 1'b0;
    end else begin
      second_valid <= first_valid;
    end
  end

  always_ff @(posedge clk) begin
    second_set <= first_set;
    low_terms[0] <= error;
    low_terms[1] <= gf10_multiply(error, beta);
    low_terms[2] <= gf10_multiply(error, beta2);
    low_terms[3] <= gf10_multiply(gf10_multiply(error, beta), beta2);
    beta4 <= gf10_square(beta2);
    beta8 <= gf10_square(gf10_square(beta2));
  end

  // four chains with step beta^4
  syndromes_t terms;

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      terms[r] = low_terms[r];
      terms[r + 4] = gf10_multiply(low_terms[r], beta4);
      terms[r + 8] = gf10_multiply(low_terms[r], beta8);
      terms[r + 12] = gf10_multiply(terms[r + 4], beta8);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= second_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_set <= second_set;
    out_value <= terms;
  end

endmodule
