source flow/setup.tcl
read_db $build/3_place.odb
finish_setup

# clock tree
# the liberty fanout limit of 8 binds the tree too, so leaves are clustered by eight;
# skew is bounded to 5% of the period (0.37 ns) so that the leaves and the store macros' lead stay within 0.6 ns together
set_wire_rc -clock -layer Metal4
clock_tree_synthesis -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16 \
    -sink_clustering_size 8 -sink_clustering_max_diameter 80 -max_skew 5%
set_propagated_clock [all_clocks]

# the gated branches come out of the builder unevenly (1.06 ns of register spread on the first pass),
# so the tree is evened out for skew before the store's lead is made
repair_clock_tree -max_skew 5% -judge_by skew -rounds 4

# store macros lead the register leaves
# the macro's read access of 6.62 ns leaves its capture path short with balanced clocks, so each store macro
# clock pin moves from its leaf buffer to that buffer's input net, about one buffer (0.2 ns) earlier.
# a tree latency on the pins would do the same, but the builder then pads every other branch and adds 0.6 ns
set block [ord::get_db_block]
set moved 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $store_macro} {
        continue
    }
    foreach pin {A_CLK B_CLK} {
        set iterm [$inst findITerm $pin]
        set leaf_net [$iterm getNet]
        set driver [lindex [lmap term [$leaf_net getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0]
        set leaf_buffer [$driver getInst]
        if {![string match sg13g2_buf* [[$leaf_buffer getMaster] getName]]} {
            error "cts: $pin of [$inst getName] is not behind a tree buffer"
        }
        set parent_net [[$leaf_buffer findITerm A] getNet]
        $iterm disconnect
        $iterm connect $parent_net
        incr moved
    }
}
puts "cts: $moved store macro clock pins moved one tree level up"

# port budgets count from the tree, so the constraints are read again behind it
set ::clock_tree_built 1
read_sdc -echo flow/efec_otu3.sdc
set_propagated_clock [all_clocks]

estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin 0.03
detailed_placement
check_placement

write_db $build/4_cts.odb
write_def $build/4_cts.def

report_wns
report_tns
report_worst_slack -min
report_clock_skew
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $build/reports/4_cts_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $build/reports/4_cts_hold.rpt
report_checks -path_delay max -through [get_pins -hierarchical */B_DOUT*] -format full_clock_expanded > $build/reports/4_cts_store_read.rpt
