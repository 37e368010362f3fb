source flow/setup.tcl
read_db $build/5_eco_shift.odb
finish_setup
set ::clock_tree_built 1
read_sdc flow/efec_otu3.sdc
set_propagated_clock [all_clocks]
extract_corner_parasitics $build/5_eco_1.spef

# eco on the routed database, after the shift-mode hold repair of eco_shift.tcl: that repair sees no
# functional timing, and when it followed this one it lengthened delay cells on otu3 paths and lost 0.3 ns
# of setup (layout of the flow of 27f3221 with the extraction read as sign-off's corners). The hold repair
# here follows the setup repair and mends the functional paths that it shortened; shift-mode paths that it
# shortened are seen only by sign-off
# sign-off found ports that meet logic with no buffer and a few picoseconds of setup and hold in otu3;
# each is repaired here and the changed nets are routed again
# the changes of a repair pass placed and routed: the global route's incremental session, opened before the
# repairs, ends, and the router wires the changed nets
proc eco_route_changes {congestion_report} {
    global build
    detailed_placement
    check_placement
    global_route -end_incremental -congestion_report_file $congestion_report
    detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 -output_drc $build/reports/5_eco_drc.rpt
    repair_antennas -ratio_margin 30
    detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 -output_drc $build/reports/5_eco_drc.rpt
}

global_route -start_incremental
buffer_ports -inputs -buffer_cell sg13g2_buf_4
buffer_ports -outputs -buffer_cell sg13g2_buf_4
# sign-off's extraction found loads over the drivers' limits on a few long nets
repair_design -cap_margin 20 -slew_margin 20
tool_step eco_setup
repair_timing -setup -setup_margin 0.1
repair_timing -hold -hold_margin 0.05
eco_route_changes $build/reports/5_eco_congestion.rpt

# further passes on the routed repairs' own extraction, up to three, while setup misses remain: the hold
# repair above, timed on estimates for the nets that it changed, left an end of the BCH lists 0.09 ns short
# of setup once routed (build efec36). Ahead of a pass's repairs, the misses are mended by the clock where
# they can be: the leaf buffer of each failing register gets one delay buffer in front of it where every
# register on the leaf keeps 0.02 ns of hold at its inputs and 0.01 ns of setup on the paths that it
# launches beyond the buffer's delay (the repairs after it work on what is left) and stays within 2.96 ns
# of clock arrival, 0.04 ns below the insertion limit; where it cannot, the launching register's leaf
# loses a delay buffer under the converse checks (skew_repair in flow/clock_tree.tcl). The balance of the
# routed tree leaves registers up to 0.25 ns apart, and with the derates a deep path from a late register
# to an early one missed by up to 0.38 ns, which no repair of its logic mended (layouts of this flow at
# a93d744 with the store branches). The hold repair after it mends what the moved clocks took from hold
extract_corner_parasitics $build/5_eco_2.spef
source flow/clock_tree.tcl
# up to three such passes, while setup misses remain
for {set pass 2} {$pass <= 4 && [sta::worst_slack_cmd max] < 0} {incr pass} {
    set ::ct_touched {}
    global_route -start_incremental
    skew_repair sg13g2_buf_4 0.145 0.02 0.01 2.96
    ct_destroy_touched_wires
    detailed_placement
    tool_step eco_setup
    repair_timing -setup -setup_margin 0.05
    repair_timing -hold -hold_margin 0.05
    eco_route_changes $build/reports/5_eco_congestion_$pass.rpt
    extract_corner_parasitics $build/5_eco_2.spef
}
write_db $build/5_route_eco.odb
report_wns
report_tns
report_worst_slack -min
puts "router violations [detailed_route_num_drvs]"
