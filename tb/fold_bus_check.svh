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

    // the hold stops the dispatch into the fold engine, whose result reaches the bus four cycles later,
    // so a fold already in the engine still takes the bus ahead of the write, which then waits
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

// internal checks of the inner decoder
`include "inner_decoder_check.svh"
