source flow/setup.tcl
read_db $build/2_floorplan.odb
finish_setup
source flow/scan_settings.tcl

# buffers from synthesis were chosen before the cells had places
remove_buffers

# store pin registers
# each macro's address, write data and capture registers are fenced into the 20 um strip in front of its pins (its half of the channel),
# because the read access leaves the capture path no room for wire or buffers
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set strip_near [expr {20 * $dbu}]
set strip_far [expr {40 * $dbu}]
set slice 0
foreach entry [lsort -dictionary -index 0 [lmap inst [$block getInsts] {
        expr {[[$inst getMaster] getName] eq $store_macro ? [list [$inst getName] $inst] : [continue]}}]] {
    set macro [lindex $entry 1]
    regexp {g_macro.?\[(\d+)} [$macro getName] -> slice
    set box [$macro getBBox]
    if {[$macro getOrient] eq "R0"} {
        set y1 [expr {[$box yMin] - $strip_far}]
        set y2 [expr {[$box yMin] - $strip_near}]
    } else {
        set y1 [expr {[$box yMax] + $strip_near}]
        set y2 [expr {[$box yMax] + $strip_far}]
    }
    set region [odb::dbRegion_create $block "store_pins_$slice"]
    odb::dbBox_create $region [$box xMin] $y1 [$box xMax] $y2
    set group [odb::dbGroup_create $region "store_pins_$slice"]
    set members 0
    foreach inst [$block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {[string first "u_line_store.g_macro\[$slice\]." $name] == 0 && ![[$inst getMaster] isBlock]} {
            $group addInst $inst
            incr members
        }
    }
    puts "place: store slice $slice fences $members cells"
    set store_group($slice) $group
    set store_macro_of($slice) $macro
}

# clock muxes
# the line and core muxes sit beside the line clock pins at the middle of the west edge, so the core tree
# starts there; the ring mux sits under the ring and scan clock pins on the north edge
proc fence {name patterns x1 y1 x2 y2} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region [expr {int($x1 * $dbu)}] [expr {int($y1 * $dbu)}] [expr {int($x2 * $dbu)}] [expr {int($y2 * $dbu)}]
    set group [odb::dbGroup_create $region $name]
    set members 0
    foreach inst [$block getInsts] {
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                $group addInst $inst
                incr members
                break
            }
        }
    }
    puts "place: fence $name holds $members cells"
}
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
fence clock_muxes {u_clock_reset.u_line_mux.* u_clock_reset.u_core_mux.*} 32 [expr {$die_height / 2 - 40}] 112 [expr {$die_height / 2 + 40}]

# first placement, for the scan order
set placement_density 0.62
global_placement -density $placement_density -skip_io -routability_driven
source flow/scan_stitch.tcl

# timing-driven placement with the chains in
global_placement -density $placement_density -timing_driven -routability_driven -incremental
estimate_parasitics -placement
repair_design
detailed_placement
improve_placement
estimate_parasitics -placement
repair_timing -setup

# repair buffers on the store pins
# a buffer tree that the repairs put between a macro pin and the registers of its fence joins the fence,
# because outside it the legalizer can move the buffers past the macro, and the read path then crosses the
# macro twice
foreach slice [lsort -integer [array names store_group]] {
    set group $store_group($slice)
    set macro $store_macro_of($slice)
    set joined 0
    foreach pin [$macro getITerms] {
        set net [$pin getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set buffers {}
        set inside 1
        set frontier [list $net]
        set seen [list $net]
        while {[llength $frontier] > 0} {
            set net [lindex $frontier 0]
            set frontier [lrange $frontier 1 end]
            foreach term [$net getITerms] {
                set inst [$term getInst]
                if {$inst eq $macro || [lsearch -exact $buffers $inst] >= 0} {
                    continue
                }
                if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]] || [$inst getGroup] ne "NULL"} {
                    if {[$inst getGroup] ne $group} {
                        set inside 0
                    }
                    continue
                }
                lappend buffers $inst
                foreach other [$inst getITerms] {
                    set next [$other getNet]
                    if {$next ne "NULL" && [$next getSigType] eq "SIGNAL" && [lsearch -exact $seen $next] < 0} {
                        lappend seen $next
                        lappend frontier $next
                    }
                }
            }
        }
        if {$inside} {
            foreach inst $buffers {
                $group addInst $inst
                incr joined
            }
        }
    }
    puts "place: store slice $slice fence takes $joined repair buffers"
}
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
