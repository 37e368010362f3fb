source flow/setup.tcl
read_db $build/5_route.odb

# shift mode alone in this session, because constraints of two modes cannot be read into one
read_sdc -echo flow/efec_shift.sdc
source $platform/setRC.tcl
set_extraction_rules_file $platform/rcx_patterns.rules
lef_cut_resistances $platform/lef/sg13g2_tech.lef
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_ebufn_* sg13g2_einvn_*}
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
extract_corner_parasitics $build/5_eco_shift_1.spef

# hold from scan_in and every other input, timed against the pin while scan_clk reaches the flops some 2 to
# 3 ns later, and along the chains
global_route -start_incremental
repair_timing -hold -hold_margin 0.05
# sign-off's slow corner takes 1.12 times the extracted capacitance: loads are kept a quarter below the limits
repair_design -cap_margin 25 -slew_margin 25
detailed_placement
global_route -end_incremental
detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 -output_drc $build/reports/5_eco_shift_drc.rpt
repair_antennas -ratio_margin 30
detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 -output_drc $build/reports/5_eco_shift_drc.rpt
write_db $build/5_eco_shift.odb
report_worst_slack -min
