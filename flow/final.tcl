source flow/setup.tcl
read_db $build/5_route_eco.odb
finish_setup
set ::clock_tree_built 1
read_sdc flow/efec_otu3.sdc
set_propagated_clock [all_clocks]

# fill: filler cells only, because decap cells break Metal1 spacing here
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v
write_verilog -include_pwr_gnd $build/6_final_power.v
write_abstract_lef -bloat_occupied_layers $build/efec.lef

# parasitics from the kit's extraction rules
extract_corner_parasitics $build/6_final.spef
report_wns
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $build/reports/6_final_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $build/reports/6_final_hold.rpt
write_sdc $build/6_final.sdc

# router violations and unrouted nets of the database as handed off, after the routing of every ECO
drt::check_drc -output_file $build/reports/6_final_drc.rpt
set violations 0
set report [open $build/reports/6_final_drc.rpt]
foreach line [split [read $report] \n] {
    if {[string match "violation type:*" [string trim $line]]} {
        incr violations
    }
}
close $report
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getITermCount] + [$net getBTermCount] < 2} {
        continue
    }
    if {[$net getWire] eq "NULL"} {
        incr unrouted
    }
}
set summary [open $build/reports/6_final_summary.txt w]
puts $summary "router_violations $violations"
puts $summary "unrouted_nets $unrouted"
close $summary
