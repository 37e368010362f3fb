source flow/setup.tcl
read_db $build/4_cts.odb
finish_setup
set ::clock_tree_built 1
read_sdc flow/efec_otu3.sdc
set_propagated_clock [all_clocks]

# global route
# Metal2 is held back most because the cells' pins crowd it
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
global_route -congestion_report_file $build/reports/5_congestion.rpt -allow_congestion
estimate_parasitics -global_routing
repair_timing -setup
repair_timing -hold -hold_margin 0.03
detailed_placement
global_route -start_incremental
global_route -end_incremental -congestion_report_file $build/reports/5_congestion_after_repair.rpt

repair_antennas -ratio_margin 30
check_antennas

# detailed route
detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 \
    -output_drc $build/reports/5_route_drc.rpt -verbose 1
write_db $build/5_route.odb

# routed timing from extracted parasitics
extract_corner_parasitics $build/5_route_1.spef
set summary [open $build/reports/5_route_summary.txt w]
# slacks in ns
puts $summary "setup_wns [expr {[sta::worst_slack_cmd max] * 1e9}]"
puts $summary "setup_tns [expr {[sta::total_negative_slack_cmd max] * 1e9}]"
puts $summary "hold_wns [expr {[sta::worst_slack_cmd min] * 1e9}]"
puts $summary "hold_tns [expr {[sta::total_negative_slack_cmd min] * 1e9}]"
puts $summary "router_violations [detailed_route_num_drvs]"
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getITermCount] + [$net getBTermCount] < 2} {
        continue
    }
    if {[$net getWire] eq "NULL"} {
        incr unrouted
    }
}
puts $summary "unrouted_nets $unrouted"
close $summary
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $build/reports/5_route_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $build/reports/5_route_hold.rpt
