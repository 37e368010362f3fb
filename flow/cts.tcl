source flow/setup.tcl
read_db $build/3_place.odb
finish_setup

# clock trees
# the core tree is the project's own (flow/clock_tree.tcl): the tree builder's two-way splits gave 3.7 ns of
# insertion against 3.0; the small trees around the muxes and the ring tree are the builder's.
# the liberty fanout limit of 8 binds every tree, so leaves drive eight registers at most
# the builder's trees are not balanced against what lies behind the muxes' gates: balanced so, the muxes' own
# select registers waited for the core tree and came 3.17 ns after the clock pin
source flow/clock_tree.tcl
set block [ord::get_db_block]
set die [$block getDieArea]
proc mux_output {name} {
    return [[[[ord::get_db_block] findInst u_clock_reset.$name.u_merge] findITerm X] getNet]
}
build_core_clock_tree [[mux_output u_core_mux] getName] $store_macro
build_reset_trees *g_bypass.u_bypass
global_connect
detailed_placement

set_wire_rc -clock -layer Metal4
clock_tree_synthesis -clk_nets [list scan_clk ring_clk [[mux_output u_ring_mux] getName] [[mux_output u_line_mux] getName]] \
    -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16 \
    -sink_clustering_size 8 -sink_clustering_max_diameter 80 -max_skew 5% -no_insertion_delay
set_propagated_clock [all_clocks]

# the long nets at the top of the core tree (trunk, root, the two- and four-way levels, the side roots), the
# gates' feeders and every net of a gated subtree above its leaves are routed twice as far apart, which
# lowers their capacitance: at sign-off the root's stage alone took 0.62 ns at the least spacing. They keep
# the least width: sign-off's extraction reads a wide net at the least width (1.5 times the flow's
# resistance on the wide trunk and feeders of the layout of 27f3221, where a gate's registers then
# launched 0.3 ns later than in the flow's timing), so the flow times them as sign-off does
proc drives_buffers {net} {
    foreach term [$net getITerms] {
        if {![$term isOutputSignal] && [string match sg13g2_buf_* [[[$term getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}
create_ndr -name core_clock_spaced -spacing {Metal2:Metal5 *2}
set spaced 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[string match clknet_trunk_* $name] || [string match clknet_side_* $name] ||
        [regexp {^clknet_core_d[013]_} $name] || [string match clknet_feed_gate_* $name] ||
        [string match clknet_hub_gate_* $name] ||
        ([string match clknet_gated* $name] && [drives_buffers $net])} {
        assign_ndr -ndr core_clock_spaced -net $name
        incr spaced
    }
}
puts "cts: $spaced core clock nets routed apart"

# the core mux's gate takes the line mux's output ahead of the buffers that the builder put there, and the
# line mux's merge gate drives at the size of the core mux's
set gate_clk [[$block findInst u_clock_reset.u_core_mux.u_gate_a] findITerm CLK]
while 1 {
    set gate_driver [lindex [lmap term [[$gate_clk getNet] getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0]
    if {$gate_driver eq ""} {
        break
    }
    set gate_buffer [$gate_driver getInst]
    if {![string match sg13g2_buf* [[$gate_buffer getMaster] getName]]} {
        break
    }
    set line_net [[$gate_buffer findITerm A] getNet]
    $gate_clk disconnect
    $gate_clk connect $line_net
    puts "cts: the core mux's gate moved ahead of [$gate_buffer getName]"
}
replace_cell u_clock_reset.u_line_mux.u_merge sg13g2_or2_2

# each line clock pin drives its gate of the line mux over its own wire, and a buffer beside the pin drives
# that side's registers of the mux, so that no pin drives more than the Liberty fanout limit of eight and no
# tree of the builder stands in front of the gate
foreach {port gate} {rx3_clk u_line_mux.u_gate_a rx2_clk u_line_mux.u_gate_b} {
    set port_net [[$block findBTerm $port] getNet]
    set gate_clk [[$block findInst u_clock_reset.$gate] findITerm CLK]
    set box [[$block findBTerm $port] getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$die xMin] + 40000), [$die xMax] - 40000)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$die yMin] + 40000), [$die yMax] - 40000)}]
    set side [ct_buffer sg13g2_buf_8 line_side $x $y]
    foreach term [$port_net getITerms] {
        if {[$term getInst] ne [$gate_clk getInst]} {
            $term disconnect
            $term connect [lindex $side 3]
        }
    }
    [[lindex $side 2] findITerm A] connect $port_net
    puts "cts: $port drives [llength [$port_net getITerms]] pins, its side buffer [llength [[lindex $side 3] getITerms]]"
}

# in shift the core tree takes scan_clk through the core mux's other gate: a buffer beside the scan_clk pin
# drives that gate over one wire, rather than through the builder's tree of the mux registers
set scan_gate_clk [[$block findInst u_clock_reset.u_core_mux.u_gate_b] findITerm CLK]
set scan_pin [[$block findBTerm scan_clk] getBBox]
set die [$block getDieArea]
set scan_x [expr {min(max(([$scan_pin xMin] + [$scan_pin xMax]) / 2, [$die xMin] + 40000), [$die xMax] - 40000)}]
set scan_y [expr {min(max(([$scan_pin yMin] + [$scan_pin yMax]) / 2, [$die yMin] + 40000), [$die yMax] - 40000)}]
set scan_feed [ct_buffer sg13g2_buf_16 scan_feed $scan_x $scan_y]
[[lindex $scan_feed 2] findITerm A] connect [[$block findBTerm scan_clk] getNet]
$scan_gate_clk disconnect
$scan_gate_clk connect [lindex $scan_feed 3]
global_connect
detailed_placement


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

# the balance of gated branches and store macros follows in flow/cts_balance.tcl, in a session of its own
write_db $build/4_cts_tree.odb
