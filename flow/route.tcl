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

# a first round of the clock balance below, on the global routes' estimate, ahead of the repairs, so that
# they time the paths on about the clock that the routed layout will have. Balanced only after the repairs,
# the routed tree moved halves of the die by up to 0.3 ns against each other, and paths that the repairs
# had left with little slack missed by up to 0.85 ns (layout of this flow at a93d744 with the side roots of
# its own for the large gates)
source flow/clock_tree.tcl
set core_clock [[[[[ord::get_db_block] findInst u_clock_reset.u_core_mux.u_merge] findITerm X] getNet] getName]
set ::ct_touched {}
global_route -start_incremental
balance_routed_clock $core_clock $store_macro sg13g2_buf_4 0.145 0.42 0.37 0.52 2.75 0.1 0.25
detailed_placement
global_route -end_incremental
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

write_db $build/5_route_unbalanced.odb

# routed timing from extracted parasitics
extract_corner_parasitics $build/5_route_1.spef

# balance of the routed core clock tree on that extraction (balance_routed_clock in flow/clock_tree.tcl).
# The tree is split by register count, not by delay: its registers spread over 0.8 ns at the slow corner
# here, and delay buffers set by an estimate miss the routed arrivals by up to 0.2 ns, against the 0.6 ns of
# skew of the specification (section Clock insertion and skew). The target is where all but one in a
# thousand registers arrive, at most 2.92 ns: the insertion limit of 3.0 ns less what the last rounds, the
# repairs after them and sign-off's extraction added to the latest registers (0.06 ns on the layout of this
# flow at a93d744 with the side roots of its own for the large gates). Registers more than 0.25 ns earlier
# are padded up: with 0.5 ns, deep paths from the late end of the window to its early end missed setup by
# up to 0.85 ns, and with 0.35 ns by up to 0.34 ns (layouts of this flow at a93d744). Each store branch's
# capture registers go just below the latest registers, and its macro 0.42 ns before its earliest capture
# register, which leaves the read path about 0.1 ns (Specification, section Store read path), but no
# earlier than 0.52 ns before the latest register, which keeps the skew, late arrivals, within 0.52 ns, and
# never less than 0.37 ns before it. A delay buffer of sg13g2_buf_4 adds about 0.145 ns. Four rounds, each
# placed, routed and extracted again; each cut net and delay buffer moves its branch a little more than
# foreseen, so the first keeps 0.04 ns below the target; in the second and third only leaves gain delay
# buffers, and in the fourth no register's branch does, so that the rounds end on removals
# (ct_shift_below in flow/clock_tree.tcl). The wires of every net that a round cuts are routed anew.
set latest 2.92
foreach {round margin local} {1 0.04 0 2 0.0 1 3 0.0 1 4 0.0 2} {
    set ::ct_touched {}
    global_route -start_incremental
    set moved [balance_routed_clock $core_clock $store_macro sg13g2_buf_4 0.145 0.42 0.37 0.52 $latest $margin 0.25 $local]
    # later rounds keep the first routed round's target: taken afresh, it rose by 0.05 to 0.09 ns a round,
    # since the padded registers and the capture registers then lay at it (layout of this flow at a93d744
    # with the side roots of its own for the large gates)
    set latest $::ct_target
    ct_destroy_touched_wires
    detailed_placement
    global_route -end_incremental
    if {$moved == 0} {
        break
    }
    detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 \
        -output_drc $build/reports/5_route_drc.rpt -verbose 1
    extract_corner_parasitics $build/5_route_1.spef
}
write_db $build/5_route.odb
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
