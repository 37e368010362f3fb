set max_insertion 3.0
set max_skew 0.6
proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# every functional mode and corner; a quick look may name fewer, but then the report is no verdict
set modes [setting CLOCK_REPORT_MODES {otu3 otu2}]
set corners [setting CLOCK_REPORT_CORNERS {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C}]

set def [setting CLOCK_REPORT_DEF build/efec/6_final.def]
set spef_dir [setting CLOCK_REPORT_SPEF build/signoff/efec/parasitics]
set out [setting CLOCK_REPORT_OUT build/efec/reports/clock_report.txt]
set platform [setting PLATFORM_DIR $::env(FLOW_HOME)/platforms/ihp-sg13g2]
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}

# one mode and corner in a session of its own
if {[info exists ::env(CLOCK_REPORT_MODE)]} {
    set mode $::env(CLOCK_REPORT_MODE)
    set corner $::env(CLOCK_REPORT_CORNER)

    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    foreach macro $macros {
        read_lef $sram_dir/lef/$macro.lef
    }
    read_def $def

    # the kit's fast SRAM view is characterized at -55 C
    read_liberty $platform/lib/sg13g2_stdcell_$corner.lib
    set sram_corner [string map {m40C m55C} $corner]
    foreach macro $macros {
        read_liberty $sram_dir/lib/${macro}_$sram_corner.lib
    }
    read_spef $spef_dir/$corner.spef

    set ::clock_tree_built 1
    read_sdc flow/efec_$mode.sdc
    set_propagated_clock [all_clocks]

    # every register and macro clock pin, leaving out clock gates, whose outputs are clocks
    set sinks {}
    foreach pin [all_registers -clock_pins] {
        set outputs [get_pins -of_objects [$pin instance] -filter "direction == output"]
        if {[lsearch -exact [lmap output $outputs { sta::is_clock $output }] 1] < 0} {
            lappend sinks $pin
        }
    }

    # rising edge at each sink from the rising edge of its clock, early and late.
    # the muxes' own select registers sit ahead of the trees, so they are held to the insertion limit alone.
    set unread 0
    foreach pin $sinks {
        set name [get_full_name $pin]
        set group [expr {[string match u_clock_reset.u_*_mux.* $name] ? "select" : "tree"}]
        sta::with_output_to_variable text [list report_arrival -digits 4 $pin]
        set found 0
        foreach {all clock early late} [regexp -all -inline {\((\S+) \^\) r ([-\d.]+):([-\d.]+)} $text] {
            lappend arrivals($clock,$group) [list $early $late $name]
            set found 1
        }
        if {!$found} {
            incr unread
            puts "UNREAD $mode $corner $name"
        }
    }

    foreach key [lsort [array names arrivals]] {
        lassign [split $key ,] clock group
        set latest [lindex [lsort -real -index 1 $arrivals($key)] end]
        # each sink's mean arrival with its name; the earliest sets the skew against the latest
        set middles [lsort -real -index 0 [lmap arrival $arrivals($key) {
            list [expr {([lindex $arrival 0] + [lindex $arrival 1]) / 2}] [lindex $arrival 2]
        }]]
        set skew [expr {$group eq "tree" ? [lindex $middles end 0] - [lindex $middles 0 0] : 0.0}]
        puts [format "FIGURE %s %s %s %s %d %.3f %.3f %s %s" $mode $corner $clock $group [llength $arrivals($key)] \
            [lindex $latest 1] $skew [lindex $latest 2] [lindex $middles 0 1]]
    }
    # the registers' mean arrival, from which the port budgets count
    foreach clock [list [expr {$mode eq "otu3" ? "rx3_clk" : "rx2_clk"}] ring_clk] {
        puts [format "MEAN %s %s %s %.3f" $mode $corner $clock [mean_clock_arrival $clock]]
    }
    puts "UNREAD_COUNT $unread"
    exit 0
}

# every mode and corner, then the verdict
foreach path [list $def {*}[lmap corner $corners { string cat $spef_dir/$corner.spef }]] {
    if {![file exists $path]} {
        puts "clock report: $path is missing"
        exit 1
    }
}

file mkdir [file dirname $out]
set report [open $out w]
puts $report "insertion: latest rising arrival at a sink, from the clock pin, late derate included"
puts $report "skew: spread of the sinks' mean arrivals (midway between early and late) in one tree\n"
puts $report [format "%-6s %-16s %-9s %-7s %6s %10s %8s  %-4s %s" mode corner clock group sinks insertion skew "" "latest sink"]
set failures 0
set mean_lines {}
foreach mode $modes {
    foreach corner $corners {
        set ::env(CLOCK_REPORT_MODE) $mode
        set ::env(CLOCK_REPORT_CORNER) $corner
        set log [file rootname $out].$mode.$corner.log
        if {[catch {exec openroad -no_init -exit [info script] > $log 2>@1} message]} {
            puts "clock report: $mode $corner did not finish ($message), see $log"
            incr failures
            continue
        }
        set text [read [set handle [open $log]]]
        close $handle

        # exactly the mode's line clock and ring_clk reach the trees, and every sink has a figure
        set expected [lsort [list [expr {$mode eq "otu3" ? "rx3_clk" : "rx2_clk"}] ring_clk]]
        set trees [lsort [lmap {line clock} [regexp -all -inline -line "^FIGURE $mode $corner (\\S+) tree " $text] { set clock }]]
        if {$trees ne $expected || ![regexp {UNREAD_COUNT 0} $text]} {
            puts "clock report: $mode $corner has trees of {$trees}, not {$expected}, or an unread sink, see $log"
            incr failures
        }
        set means [regexp -all -inline -line "^MEAN $mode $corner \\S+ \\S+$" $text]
        if {[llength $means] != 2} {
            puts "clock report: $mode $corner gives [llength $means] mean arrivals, not 2, see $log"
            incr failures
        }
        lappend mean_lines {*}$means
        foreach {line insertion skew} [regexp -all -inline -line {^FIGURE \S+ \S+ \S+ \S+ \d+ ([-\d.]+) ([-\d.]+) .*$} $text] {
            set verdict ok
            if {$insertion > $max_insertion || $skew > $max_skew} {
                set verdict OVER
                incr failures
            }
            lassign [lrange $line 1 end] _ _ clock group count _ _ latest
            puts $report [format "%-6s %-16s %-9s %-7s %6d %10.3f %8.3f  %-4s %s" $mode $corner $clock $group $count $insertion $skew $verdict $latest]
        }
    }
}
puts $report "\nmean arrival of the registers (macros and clock gates left out), which the port budgets count from\n"
puts $report [format "%-6s %-16s %-9s %8s" mode corner clock mean]
foreach line $mean_lines {
    lassign $line _ mode corner clock mean
    puts $report [format "%-6s %-16s %-9s %8.3f" $mode $corner $clock $mean]
}
close $report
puts [read [set handle [open $out]]]
close $handle

if {$failures} {
    puts "clock report: $failures figures over $max_insertion ns insertion or $max_skew ns skew, or not read"
    exit 1
}
if {$modes ne {otu3 otu2} || $corners ne {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C}} {
    puts "clock report: only $modes at $corners were read, so this is no verdict"
    exit 1
}
puts "clock report: insertion within $max_insertion ns and skew within $max_skew ns in every mode and corner"
