source flow/setup.tcl
read_db $build/3_place.odb
finish_setup

# clock tree
# the liberty fanout limit of 8 binds the tree too, so leaves are clustered by eight
set_wire_rc -clock -layer Metal4
clock_tree_synthesis -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16 \
    -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 80 -balance_levels
set_propagated_clock [all_clocks]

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
