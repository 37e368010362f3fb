source flow/setup.tcl
read_db $build/2_floorplan.odb
finish_setup
source flow/scan_settings.tcl

# buffers from synthesis were chosen before the cells had places
remove_buffers

# first placement, for the scan order
set placement_density 0.62
global_placement -density $placement_density -skip_io
source flow/scan_stitch.tcl

# timing-driven placement with the chains in
global_placement -density $placement_density -timing_driven -routability_driven -incremental
estimate_parasitics -placement
repair_design
detailed_placement
improve_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

write_db $build/3_place.odb
write_def $build/3_place.def
write_verilog $build/3_place.v

report_design_area
report_wns
report_tns
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $build/reports/3_place_setup.rpt
report_checks -path_delay max -through [get_pins -hierarchical */B_DOUT*] -format full_clock_expanded > $build/reports/3_place_store_read.rpt
