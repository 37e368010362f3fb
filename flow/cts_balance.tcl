# balance of the core clock tree's gated branches and store macros
#
# Read afresh from the tree stage's database: in that stage's own session, after the tree builder has run,
# the timer reads the main tree 0.35 ns later than a fresh session does, and a fresh session's estimate came
# within 0.01 ns of the routed extraction at the store capture registers. Gated branches are padded to the
# registers of the main tree, and each store macro to 0.35 ns ahead of their mean by this estimate: the
# routed macro branch, a long wire to the macro's feeder, comes out about 0.1 ns later than estimated, and
# the store's read path needs a lead of at least 0.2 ns (Specification, section Store read path). Each macro's
# capture registers then wait until the earliest is 0.5 ns after the macro by this estimate: with the macro
# branch 0.1 ns later when routed and 5% derates either way, a macro whose capture registers sat 0.1 ns
# before the mean missed the read path by 0.11 ns at the slow corner (flow build of the RTL of a93d744);
# clocking the macros earlier in their place would widen the skew by as much.

source flow/setup.tcl
read_db $build/4_cts_tree.odb
finish_setup
set ::clock_tree_built 1
read_sdc flow/efec_otu3.sdc
set_propagated_clock [all_clocks]

source flow/clock_tree.tcl
set block [ord::get_db_block]
ct_collect [[[[$block findInst u_clock_reset.u_core_mux.u_merge] findITerm X] getNet] getName]
# no branch of the main tree is padded: padding the earlier halves and branches by this estimate made the
# routed tree 0.4 ns later at its latest register (3.27 ns against 2.85 by the flow's extraction)
balance_core_clock_gates sg13g2_buf_4 0.13 0.35 {}
delay_store_capture_leaves sg13g2_buf_4 0.13 0.5
check_placement

write_db $build/4_cts.odb
write_def $build/4_cts.def

estimate_parasitics -placement
report_wns
report_tns
report_worst_slack -min
report_clock_skew
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $build/reports/4_cts_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $build/reports/4_cts_hold.rpt
report_checks -path_delay max -through [get_pins -hierarchical */B_DOUT*] -format full_clock_expanded > $build/reports/4_cts_store_read.rpt
