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

# a second pass on the routed repairs' own extraction: the hold repair above, timed on estimates for the
# nets that it changed, left an end of the BCH lists 0.09 ns short of setup once routed (build efec36)
extract_corner_parasitics $build/5_eco_2.spef
if {[sta::worst_slack_cmd max] < 0} {
    global_route -start_incremental
    tool_step eco_setup
    repair_timing -setup -setup_margin 0.05
    repair_timing -hold -hold_margin 0.05
    eco_route_changes $build/reports/5_eco_congestion_2.rpt
    extract_corner_parasitics $build/5_eco_2.spef
}
write_db $build/5_route_eco.odb
report_wns
report_tns
report_worst_slack -min
puts "router violations [detailed_route_num_drvs]"
