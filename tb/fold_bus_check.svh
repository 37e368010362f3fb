module fold_bus_check (
    input logic       clk,
    input logic       rst_n,
    input logic       close_request,
    input logic [4:0] close_set,
    input logic       close_grant,
    input logic       parity_request,
    input logic [4:0] parity_request_set,
    input logic       parity_grant,
    input logic [1:0] fold_valid
);

  logic [1:0] close_wants;
  logic [1:0] parity_wants;

  for (genvar b = 0; b < 2; b++) begin : g_bus
    assign close_wants[b] = close_request && close_set[0] == 1'(b);
    assign parity_wants[b] = parity_request && parity_request_set[0] == 1'(b);

    // the hold stops the dispatch into the bus's fold engine, whose result reaches the bus four cycles
    // later, so a fold already in the engine still takes the bus ahead of the write, which then waits
    held_bus_takes_no_fold: assert property (
        @(posedge clk) disable iff (!rst_n)
        $past(close_wants[b] || parity_wants[b], 4) |-> !fold_valid[b])
    else efec_tb.fail($sformatf("fold on set bus %0d dispatched while a closing or parity write held it", b));

    free_bus_takes_closing_write: assert property (
        @(posedge clk) disable iff (!rst_n)
        close_wants[b] && !fold_valid[b] |-> close_grant)
    else efec_tb.fail($sformatf("closing write not granted on free set bus %0d", b));

    free_bus_takes_parity_write: assert property (
        @(posedge clk) disable iff (!rst_n)
        parity_wants[b] && !close_wants[b] && !fold_valid[b] |-> parity_grant)
    else efec_tb.fail($sformatf("parity write not granted on free set bus %0d", b));
  end

endmodule

bind rs_syndrome fold_bus_check u_fold_bus_check (
    .clk                (clk),
    .rst_n              (rst_n),
    .close_request      (close_request),
    .close_set          (close_set),
    .close_grant        (close_grant),
    .parity_request     (parity_request),
    .parity_request_set (parity_request_set),
    .parity_grant       (parity_grant),
    .fold_valid         (fold_valid)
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
