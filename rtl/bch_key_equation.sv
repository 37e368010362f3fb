module bch_key_equation
  import gf11_pkg::*;
#(
  parameter int TAG_BITS = 34
) (
  input  logic                clk,
  input  logic                rst_n,

  input  logic                start,
  output logic                idle,
  input  gf11_t [7:0]         syndromes,
  input  logic [TAG_BITS-1:0] start_tag,

  output logic                done_valid,
  input  logic                done_ready,
  output gf11_t [8:0]         locator,
  output logic [3:0]          degree,
  output logic                uncorrectable,
  output logic [TAG_BITS-1:0] done_tag
);

  typedef enum logic [1:0] {
    IDLE,
    ITERATE,
    DONE
  } state_t;

  state_t      state;
  logic [2:0]  iteration;
  gf11_t [8:0] sigma;
  gf11_t [8:0] correction;
  gf11_t       gamma;
  logic [4:0]  length;

  // window[i] holds S(n - i), upcoming[j] holds S(n + 1 + j)
  gf11_t [8:0]  window;
  gf11_t [13:0] upcoming;

  // even syndromes are squares
  gf11_t [15:1] full_set;

  always_comb begin
    full_set[1] = syndromes[0];
    for (int j = 1; j < 8; j++) begin
      full_set[2 * j + 1] = syndromes[j];
    end
    for (int j = 1; j < 8; j++) begin
      full_set[2 * j] = gf_square(full_set[j]);
    end
  end

  // one iteration

  gf11_t       delta;
  gf11_t [8:0] next_sigma;
  logic        lengthen;
  logic [4:0]  step_index;

  assign step_index = {1'b0, iteration, 1'b1};

  always_comb begin
    delta = '0;
    for (int i = 0; i < 9; i++) begin
      delta = delta ^ gf_multiply(sigma[i], window[i]);
    end
    next_sigma[0] = gf_multiply(gamma, sigma[0]);
    for (int i = 1; i < 9; i++) begin
      next_sigma[i] = gf_multiply(gamma, sigma[i]) ^ gf_multiply(delta, correction[i - 1]);
    end
    lengthen = (delta != '0) && ({length, 1'b0} <= {1'b0, step_index} - 6'd1);
  end

  // datapath

  always_ff @(posedge clk) begin
    if (start && idle) begin
      sigma <= {{8{11'd0}}, 11'd1};
      correction <= {{8{11'd0}}, 11'd1};
      gamma <= 11'd1;
      window <= {{8{11'd0}}, full_set[1]};
      for (int j = 0; j < 14; j++) begin
        upcoming[j] <= full_set[j + 2];
      end
      done_tag <= start_tag;
    end else if (state == ITERATE) begin
      sigma <= next_sigma;
      if (lengthen) begin
        correction <= {sigma[7:0], 11'd0};
        gamma <= delta;
      end else begin
        correction <= {correction[6:0], 22'd0};
      end
      window <= {window[6:0], upcoming[0], upcoming[1]};
      upcoming <= {22'd0, upcoming[13:2]};
    end
  end

  // control

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      iteration <= '0;
      length <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= ITERATE;
            iteration <= '0;
            length <= '0;
          end
        end
        ITERATE: begin
          if (lengthen) begin
            length <= step_index - length;
          end
          iteration <= iteration + 3'd1;
          if (iteration == 3'd7) begin
            state <= DONE;
          end
        end
        default: begin
          if (done_ready) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  assign idle = state == IDLE;
  assign done_valid = state == DONE;
  assign locator = sigma;
  assign degree = length[3:0];
  assign uncorrectable = length > 5'd8;

endmodule
