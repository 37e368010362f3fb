source flow/setup.tcl

read_verilog $build/synth/synth.v
link_design efec
finish_setup

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set site_width 0.48
set row_height 3.78

# outline from the netlist
# every register is counted as its scan twin, because the scan swap follows the floorplan
set scan_twin {sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2}
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
set halo 20.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set width [expr {[$master getWidth] / double($dbu)}]
    set height [expr {[$master getHeight] / double($dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + ($width + 2 * $halo) * ($height + 2 * $halo)}]
        continue
    }
    set name [$master getName]
    if {[dict exists $scan_twin $name]} {
        set twin [$db findMaster [dict get $scan_twin $name]]
        set width [expr {[$twin getWidth] / double($dbu)}]
    }
    set cell_area [expr {$cell_area + $width * $height}]
}

# the store block with its pin channels is one keep-out of 1431 x 1419 um
# pin channels are 120 um rather than 80: at 80 um the first routed pass overflowed at the channel mouths,
# where each channel carries the write data, read data and addresses of four macros
set store_width 1431.0
set store_height 1419.0
proc macros_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [list [$inst getName] $inst]
        }
    }
    return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
}
set store_macros [macros_of $store_macro]
set log_macros [macros_of $log_macro]
puts "floorplan: [llength $store_macros] store macros, [llength $log_macros] log macros"
if {[llength $store_macros] != 10 || [llength $log_macros] != 2} {
    error "floorplan: expected 10 store and 2 log macros"
}

set log_area 0.0
foreach inst $log_macros {
    set master [$inst getMaster]
    set log_area [expr {$log_area + ([$master getWidth] / double($dbu) + 2 * $halo) * ([$master getHeight] / double($dbu) + 2 * $halo)}]
}
set utilization 0.58
set aspect 1.30
set core_area [expr {$store_width * $store_height + $log_area + $cell_area / $utilization}]
set core_width [expr {sqrt($core_area * $aspect)}]
set core_height [expr {$core_width / $aspect}]
set margin 30.0
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "floorplan: cells %.0f um2 as scan, macros with halos %.0f um2, die %.1f x %.1f um" \
    $cell_area [expr {$store_width * $store_height + $log_area}] $die_width $die_height]

initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

# tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# store: two columns of five macros around the die centre
# pins are on the macro's bottom edge, so rows face each other in pairs across a 120 um channel
# and the lowest row faces the south strip
set store_master [[lindex $store_macros 0] getMaster]
set macro_width [expr {[$store_master getWidth] / double($dbu)}]
set macro_height [expr {[$store_master getHeight] / double($dbu)}]
set pin_channel 120.0
set back_gap 40.0
set column_gap [expr {$store_width - 2 * $macro_width}]
set store_x [expr {$die_width / 2 - $store_width / 2}]
set store_y [expr {$die_height / 2 - $store_height / 2}]

# rows from the bottom with their orientation (R0 pins down, MX pins up)
set rows {}
set y $store_y
lappend rows [list $y R0]
set y [expr {$y + $macro_height + $back_gap}]
lappend rows [list $y MX]
set y [expr {$y + $macro_height + $pin_channel}]
lappend rows [list $y R0]
set y [expr {$y + $macro_height + $back_gap}]
lappend rows [list $y MX]
set y [expr {$y + $macro_height + $pin_channel}]
lappend rows [list $y R0]

# slice i holds word bits 32i to 32i+31; high slices go north, as the line pins do
proc snap {value grid} {
    return [expr {round($value / $grid) * $grid}]
}
foreach inst $store_macros slice {0 1 2 3 4 5 6 7 8 9} {
    set column [expr {$slice / 5}]
    set row [expr {$slice % 5}]
    lassign [lindex $rows $row] y orient
    set x [expr {$store_x + $column * ($macro_width + $column_gap)}]
    place_macro -macro_name [$inst getName] -location [list [snap $x 0.48] [snap $y 0.42]] -orientation $orient
}

# log macros in the north-east corner, pins down towards the merge logic
set log_master [[lindex $log_macros 0] getMaster]
set log_width [expr {[$log_master getWidth] / double($dbu)}]
set log_height [expr {[$log_master getHeight] / double($dbu)}]
set x [expr {$margin + $core_width - $log_width - 10}]
set y [expr {$margin + $core_height - $log_height - 10}]
foreach inst $log_macros {
    place_macro -macro_name [$inst getName] -location [list [snap $x 0.48] [snap $y 0.42]] -orientation R0
    set x [expr {$x - $log_width - 2 * $halo}]
}

# rows stop at the halos
cut_rows -halo_width_x $halo -halo_width_y $halo

# halos as hard placement blockages
foreach inst [concat $store_macros $log_macros] {
    set box [$inst getBBox]
    set h [expr {int($halo * $dbu)}]
    odb::dbBlockage_create $block [expr {[$box xMin] - $h}] [expr {[$box yMin] - $h}] [expr {[$box xMax] + $h}] [expr {[$box yMax] + $h}]
}

# the back-to-back gaps and the column gap stay free of cells
set gap_boxes {}
foreach row {0 2} {
    lassign [lindex $rows $row] y
    lappend gap_boxes [list $store_x [expr {$y + $macro_height}] [expr {$store_x + $store_width}] [expr {$y + $macro_height + $back_gap}]]
}
lappend gap_boxes [list [expr {$store_x + $macro_width}] $store_y [expr {$store_x + $macro_width + $column_gap}] [expr {$store_y + $store_height}]]
foreach box $gap_boxes {
    lassign $box x1 y1 x2 y2
    odb::dbBlockage_create $block [expr {int($x1 * $dbu)}] [expr {int($y1 * $dbu)}] [expr {int($x2 * $dbu)}] [expr {int($y2 * $dbu)}]
}

source flow/pins.tcl
source flow/scan_settings.tcl
source flow/scan_swap.tcl
source flow/pdn.tcl

write_db $build/2_floorplan.odb
write_def $build/2_floorplan.def
