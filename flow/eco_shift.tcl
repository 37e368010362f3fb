source flow/setup.tcl
read_db $build/5_route.odb

# shift mode alone in this session, because constraints of two modes cannot be read into one
read_sdc -echo flow/efec_shift.sdc
source $platform/setRC.tcl
set_extraction_rules_file $platform/rcx_patterns.rules
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_ebufn_* sg13g2_einvn_*}
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

# hold from scan_in, timed against the pin while scan_clk reaches the flops some 3 ns later, and along the chains
global_route -start_incremental
repair_timing -hold -hold_margin 0.05
detailed_placement
global_route -end_incremental
write_db $build/5_eco_shift.odb
report_worst_slack -min
