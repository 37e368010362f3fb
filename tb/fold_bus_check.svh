module fold_bus_check #(
    parameter int ENGINES = 1
) (
    input logic                         clk,
    input logic                         rst_n,
    input logic                         close_request,
    input logic [4:0]                   close_set,
    input logic                         close_grant,
    input logic                         parity_request,
    input logic [4:0]                   parity_request_set,
    input logic                         parity_grant,
    input logic [1:0][ENGINES-1:0]      fold_valid,
    input logic [1:0][ENGINES-1:0]      bus_valid,
    input logic [1:0][ENGINES-1:0][4:0] bus_set,
    input logic [1:0][ENGINES-1:0][4:0] fold_set
);

  logic [1:0] close_wants;
  logic [1:0] parity_wants;

  for (genvar b = 0; b < 2; b++) begin : g_bus
    assign close_wants[b] = close_request && close_set[0] == 1'(b);
    assign parity_wants[b] = parity_request && parity_request_set[0] == 1'(b);

    // the hold stops the dispatch into every fold engine of the bus, whose results reach the bus four
    // cycles later, so a fold already in an engine still takes the bus ahead of the write, which then waits
    for (genvar e = 0; e < ENGINES; e++) begin : g_engine
      held_bus_takes_no_fold: assert property (
          @(posedge clk) disable iff (!rst_n)
          $past(close_wants[b] || parity_wants[b], 4) |-> !fold_valid[b][e])
      else efec_tb.fail($sformatf("fold on set bus %0d lane %0d dispatched while a closing or parity write held it",
                                  b, e));

      fold_on_own_bus: assert property (
          @(posedge clk) disable iff (!rst_n)
          fold_valid[b][e] |-> fold_set[b][e][0] == 1'(b))
      else efec_tb.fail($sformatf("fold for set %0d on set bus %0d lane %0d", fold_set[b][e], b, e));

      lane_carries_fold: assert property (
          @(posedge clk) disable iff (!rst_n)
          fold_valid[b][e] |-> bus_valid[b][e] && bus_set[b][e] == fold_set[b][e])
      else efec_tb.fail($sformatf("fold of set bus %0d lane %0d lost on the bus", b, e));
    end

    free_bus_takes_closing_write: assert property (
        @(posedge clk) disable iff (!rst_n)
        close_wants[b] && fold_valid[b] == '0 |-> close_grant && bus_valid[b][0] && bus_set[b][0] == close_set)
    else efec_tb.fail($sformatf("closing write not granted on free set bus %0d", b));

    free_bus_takes_parity_write: assert property (
        @(posedge clk) disable iff (!rst_n)
        parity_wants[b] && !close_wants[b] && fold_valid[b] == '0
        |-> parity_grant && bus_valid[b][0] && bus_set[b][0] == parity_request_set)
    else efec_tb.fail($sformatf("parity write not granted on free set bus %0d", b));
  end

endmodule

bind rs_syndrome fold_bus_check #(
    .ENGINES (BUS_ENGINES)
) u_fold_bus_check (
    .clk                (clk),
    .rst_n              (rst_n),
    .close_request      (close_request),
    .close_set          (close_set),
    .close_grant        (close_grant),
    .parity_request     (parity_request),
    .parity_request_set (parity_request_set),
    .parity_grant       (parity_grant),
    .fold_valid         (fold_valid),
    .bus_valid          (bus_valid),
    .bus_set            (bus_set),
    .fold_set           (fold_set)
);

module fold_answer_check (
    input logic       clk,
    input logic       rst_n,
    input logic       list_valid,
    input logic       list_ready,
    input logic [3:0] list_count,
    input logic       fold_done
);

  logic [15:0] cycle;
  logic [15:0] due [8];
  logic [2:0]  takes;
  logic [2:0]  answers;
  logic [3:0]  pairs;

  assign pairs = list_count == 4'd0 ? 4'd1 : (list_count + 4'd1) >> 1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle <= '0;
      takes <= '0;
      answers <= '0;
    end else begin
      cycle <= cycle + 16'd1;
      if (list_valid && list_ready) begin
        due[takes] <= cycle + 16'(pairs) + 16'd10;
        takes <= takes + 3'd1;
      end
      if (fold_done) begin
        answers <= answers + 3'd1;
      end
    end
  end

  // bch_lists writes a list only while its row is early in stage 1, so the answer must not wait
  answer_in_order_on_time: assert property (
      @(posedge clk) disable iff (!rst_n)
      fold_done |-> answers != takes && cycle == due[answers])
  else efec_tb.fail($sformatf("fold answer %0d not ceil(n/2) + 10 cycles after its list was taken", answers));

endmodule

bind rs_fold fold_answer_check u_fold_answer_check (
    .clk        (clk),
    .rst_n      (rst_n),
    .list_valid (list_valid),
    .list_ready (list_ready),
    .list_count (list_count),
    .fold_done  (fold_done)
);

// internal checks of the inner decoder
`include "inner_decoder_check.svh"
