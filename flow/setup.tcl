# libraries, corners and wire models shared by every stage

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set store_macro RM_IHPSG13_2P_512x32_c2_bm_bist
set log_macro RM_IHPSG13_1P_256x32_c2_bm_bist
set build [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/efec"}]

# the layout tool's own settings for some steps, in a file that its make include names; a stage calls
# tool_step NAME where such a step may take them, and with no file named every step runs as written here
if {[info exists ::env(FLOW_TOOL_SETTINGS)] && $::env(FLOW_TOOL_SETTINGS) ne ""} {
    source $::env(FLOW_TOOL_SETTINGS)
}
proc tool_step {name} {
    if {[info commands ::tool_step_$name] ne ""} {
        ::tool_step_$name
    }
}

# corners
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach macro [list $store_macro $log_macro] {
    read_liberty -corner slow $sram_views/lib/${macro}_slow_1p08V_125C.lib
    read_liberty -corner fast $sram_views/lib/${macro}_fast_1p32V_m55C.lib
}

# physical views
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram_views/lef/$store_macro.lef
read_lef $sram_views/lef/$log_macro.lef

# the platform's wire models set every via to 2 ohm, where the technology LEF and sign-off's extraction give a
# cut 20 ohm (4 and 2.2 for the top vias); the cut layers take the LEF's values again, so that extracted
# clock and signal delays match sign-off's
proc lef_cut_resistances {lef} {
    set tech [ord::get_db_tech]
    set handle [open $lef]
    set layer ""
    set type ""
    while {[gets $handle line] >= 0} {
        if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line all name]} {
            set layer $name
            set type ""
        } elseif {[regexp {^\s*TYPE\s+(\S+)\s*;} $line all kind]} {
            set type $kind
        } elseif {$type eq "CUT" && [regexp {^\s*RESISTANCE\s+([\d.]+)\s*;} $line all ohms]} {
            [$tech findLayer $layer] setResistance $ohms
        } elseif {[regexp {^\s*END\s+(\S+)} $line all name] && $name eq $layer} {
            set layer ""
            set type ""
        }
    }
    close $handle
}

# sign-off times its extraction with 1.12 times the capacitance at the slow corner and 0.88 times at the fast
# one (the kit's rules are nominal only); each stage reads its own extraction so too, through a copy whose
# capacitance unit is scaled
proc read_corner_parasitics {spef} {
    set handle [open $spef]
    set unit ""
    while {[gets $handle line] >= 0 && ![string match {\*NAME_MAP*} $line]} {
        if {[string match {\*C_UNIT *} $line]} {
            set unit $line
            break
        }
    }
    close $handle
    if {$unit ne "*C_UNIT 1 PF"} {
        error "read_corner_parasitics: $spef has '$unit', not '*C_UNIT 1 PF'"
    }
    foreach {corner scale} {slow 1.12 fast 0.88} {
        set copy [file rootname $spef].$corner.spef
        exec sed -e "0,/^\\*C_UNIT /s/^\\*C_UNIT 1 PF\$/*C_UNIT $scale PF/" $spef > $copy
        read_spef -corner $corner $copy
        file delete $copy
    }
}

# extracts the routed wires, writes them to `spef` and hands them to the timer, which sees them only once read
# back
proc extract_corner_parasitics {spef} {
    global platform
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
    read_corner_parasitics $spef
}

proc finish_setup {} {
    global platform
    read_sdc -echo flow/efec_otu3.sdc
    source $platform/setRC.tcl
    set_extraction_rules_file $platform/rcx_patterns.rules
    lef_cut_resistances $platform/lef/sg13g2_tech.lef

    # TopMetal2 belongs to the chip
    if {[llength [[ord::get_db_block] getTrackGrids]] > 0} {
        set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
    }
    set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_ebufn_* sg13g2_einvn_*}

    # 5% on-chip variation, as at sign-off
    set_timing_derate -early 0.95
    set_timing_derate -late 1.05
}
