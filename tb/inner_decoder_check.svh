module dispatch_bank_check (
    input logic       clk,
    input logic       rst_n,
    input logic       dispatch_bank,
    input logic [4:0] dispatch_step
);

  // a row still in dispatch at the next row's end keeps its own bank and drops what is left
  bank_changes_at_restart: assert property (
      @(posedge clk) disable iff (!rst_n)
      dispatch_bank != $past(dispatch_bank) |-> dispatch_step == 5'd0)
  else efec_tb.fail($sformatf("inner dispatch moved to bank %0d at step %0d, not at a restart",
                              $sampled(dispatch_bank), $sampled(dispatch_step)));

endmodule

module chien_cut_check #(
    parameter int TAG_WIDTH = 24
) (
    input logic                 clk,
    input logic                 rst_n,
    input logic                 cut,
    input logic                 advance,
    input logic                 a_valid,
    input logic                 a_end,
    input logic [TAG_WIDTH-1:0] a_tag,
    input logic [TAG_WIDTH-1:0] low_tag
);

  // the tag names the locator, since a codeword of a row reaches the bank at most once; a cut that
  // comes while the bank waits is not kept and that pass runs to its end, so only advancing cycles count
  early_list_ends_pass: assert property (
      @(posedge clk) disable iff (!rst_n)
      cut && advance && a_valid && !a_end && a_tag == low_tag |=> !a_valid || a_tag != $past(a_tag))
  else efec_tb.fail($sformatf("chien pass of tag %h went on after its list left with all roots found",
                              $past(a_tag)));

endmodule

bind bch_syndrome dispatch_bank_check u_dispatch_bank_check (
    .clk           (clk),
    .rst_n         (rst_n),
    .dispatch_bank (dispatch_bank),
    .dispatch_step (dispatch_step)
);

bind bch_chien chien_cut_check #(
    .TAG_WIDTH (TAG_BITS - 10)
) u_chien_cut_check (
    .clk     (clk),
    .rst_n   (rst_n),
    .cut     (cut),
    .advance (advance),
    .a_valid (a_valid),
    .a_end   (a_end),
    .a_tag   (a_tag),
    .low_tag (low_tag)
);
