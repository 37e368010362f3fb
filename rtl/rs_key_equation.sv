module rs_key_equation
  import gf10_pkg::*;
  import rs_pkg::*;
(
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        start_valid,
    input  syndromes_t  start_syndromes,
    input  logic [5:0]  start_codeword,
    input  logic [15:0] start_mf,

    output logic        done_valid,
    output locator_t    locator,
    output logic [4:0]  locator_length,
    output logic [5:0]  done_codeword,
    output logic [15:0] done_mf,

    output logic        evaluator_valid,
    output evaluator_t  evaluator
);

  // inversionless Berlekamp-Massey, one iteration a cycle, then Omega = S Lambda mod x^16 over
  // eight more cycles on the same inner-product multipliers
  localparam int ROUNDS = 2 * OUTER_T;

  logic       running;
  logic       evaluating;
  logic [4:0] round;
  logic       clean;
  logic       gated_clk;

  assign clean = start_syndromes == '0;

  clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (running || evaluating || start_valid),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
  );

  // syndromes rotate so that the next one is at the head, and the window holds S(r - i)
  syndromes_t          rotation;
  symbol_t [0:OUTER_T] window;
  locator_t            lambda;
  locator_t            previous;
  symbol_t             gamma;
  logic [4:0]          length;
  symbol_t             product;
  locator_t            lambda_next;
  logic                swap;

  always_comb begin
    product = '0;
    for (int i = 0; i <= OUTER_T; i++) begin
      product = product ^ gf10_multiply(lambda[i], window[i]);
    end
  end

  assign swap = (product != '0) && ({length, 1'b0} <= {1'b0, round});

  always_comb begin
    for (int i = 0; i <= OUTER_T; i++) begin
      lambda_next[i] = gf10_multiply(gamma, lambda[i])
                     ^ ((i > 0) ? gf10_multiply(product, previous[(i + OUTER_T) % (OUTER_T + 1)]) : '0);
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      rotation <= '0;
      window <= '0;
      lambda <= '0;
      previous <= '0;
      gamma <= '0;
      length <= '0;
      evaluator <= '0;
    end else if (running) begin
      lambda <= lambda_next;
      if (swap) begin
        previous <= lambda;
        gamma <= product;
        length <= round + 5'd1 - length;
      end else begin
        previous <= {symbol_t'(0), previous[0:OUTER_T-1]};
      end
      rotation <= {rotation[1:OUTER_SYNDROMES-1], rotation[0]};
      if (round == 5'(ROUNDS - 1)) begin
        window <= {rotation[0], {OUTER_T{symbol_t'(0)}}};
      end else begin
        window <= {rotation[0], window[0:OUTER_T-1]};
      end
    end else if (evaluating) begin
      evaluator[round[2:0]] <= product;
      rotation <= {rotation[1:OUTER_SYNDROMES-1], rotation[0]};
      window <= {rotation[0], window[0:OUTER_T-1]};
    end else begin
      rotation <= {start_syndromes[1:OUTER_SYNDROMES-1], start_syndromes[0]};
      window <= {start_syndromes[0], {OUTER_T{symbol_t'(0)}}};
      lambda <= {symbol_t'(1), {OUTER_T{symbol_t'(0)}}};
      previous <= {symbol_t'(1), {OUTER_T{symbol_t'(0)}}};
      gamma <= symbol_t'(1);
      length <= '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      evaluating <= 1'b0;
      round <= '0;
      done_valid <= 1'b0;
      evaluator_valid <= 1'b0;
      done_codeword <= '0;
      done_mf <= '0;
    end else begin
      done_valid <= running && (round == 5'(ROUNDS - 1));
      evaluator_valid <= evaluating && (round[2:0] == 3'(OUTER_T - 1));
      if (start_valid && !clean && !running && !evaluating) begin
        running <= 1'b1;
        round <= '0;
        done_codeword <= start_codeword;
        done_mf <= start_mf;
      end else if (running) begin
        round <= round + 5'd1;
        if (round == 5'(ROUNDS - 1)) begin
          running <= 1'b0;
          evaluating <= 1'b1;
          round <= '0;
        end
      end else if (evaluating) begin
        round <= round + 5'd1;
        if (round[2:0] == 3'(OUTER_T - 1)) begin
          evaluating <= 1'b0;
        end
      end
    end
  end

  assign locator = lambda;
  assign locator_length = length;

  assert property (@(posedge clk) disable iff (!rst_n) !(start_valid && (running || evaluating)))
  else $error("key equation started while busy");

endmodule
