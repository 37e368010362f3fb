# power grid
# Metal1 rails and TopMetal1 straps, Metal5 over the SRAMs; the block's supply pins are its TopMetal1 straps,
# which the chip feeds from TopMetal2 at their crossings

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# standard cell grid
# rails reach TopMetal1 by via stacks; Metal5 straps stay over the macros, where a strap of one net
# over the cell rows would block the other net's stacks
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 3.0 -pitch 50.16 -offset 12.0
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}

# SRAM grid: Metal5 stripes across the macros' upright Metal4 supply pins
define_pdn_grid -name sram_grid -macro -cells [list $store_macro $log_macro] -halo {2 2 2 2} \
    -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid sram_grid -layer Metal5 -width 2.0 -pitch 20.16 -offset 6.0
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen
