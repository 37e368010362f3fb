# scan stitching by location
# core flops are ordered in a serpentine over 60 um bands and cut into equal chains;
# the ring domain's flops close the last chain behind a lockup latch

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set band [expr {60 * $dbu}]

set core_flops {}
set ring_flops {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![string match sg13g2_sdfrbp* $master_name]} {
        continue
    }
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    if {[string match *u_ring_node* [$inst getName]]} {
        lappend ring_flops [list $row $key $inst]
    } else {
        lappend core_flops [list $row $key $inst]
    }
}
set core_order [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $core_flops]] {lindex $entry 2}]
set ring_order [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $ring_flops]] {lindex $entry 2}]
set total [expr {[llength $core_order] + [llength $ring_order]}]
puts "scan stitch: [llength $core_order] core flops, [llength $ring_order] ring flops, $scan_chains chains"

proc output_net {inst} {
    set block [ord::get_db_block]
    set iterm [$inst findITerm Q]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_[$inst getName]_q"]
        $iterm connect $net
    }
    return $net
}

# a chain must not end on the first stage of a synchronizer, because its output may be metastable
proc first_stage {inst} {
    return [regexp {\.stage(\$|\\?\[)} [$inst getName]]
}

# chain lengths differ by one at most
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lappend lengths [expr {$total / $scan_chains + ($chain < $total % $scan_chains ? 1 : 0)}]
}

set position 0
set lockup_master [$db findMaster sg13g2_dllrq_1]
set tie_high [$db findMaster sg13g2_tiehi]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set length [lindex $lengths $chain]
    if {$chain == $scan_chains - 1} {
        set members [concat [lrange $core_order $position end] $ring_order]
        set core_count [expr {[llength $core_order] - $position}]
    } else {
        set members [lrange $core_order $position [expr {$position + $length - 1}]]
        set core_count $length
        if {[first_stage [lindex $members end]]} {
            set members [lreplace $members end-1 end [lindex $members end] [lindex $members end-1]]
        }
    }
    set position [expr {$position + $length}]

    # scan_in port to the first flop
    set source_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set index 0
    foreach inst $members {
        if {$index == $core_count && $index > 0} {
            # lockup latch, transparent while the launching core clock is low
            set previous [lindex $members [expr {$index - 1}]]
            set latch [odb::dbInst_create $block $lockup_master "scan_lockup_$chain"]
            [$latch findITerm D] connect $source_net
            [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
            set tie [odb::dbInst_create $block $tie_high "scan_lockup_tie_$chain"]
            set tie_net [odb::dbNet_create $block "scan_lockup_tie_net_$chain"]
            [$tie findITerm L_HI] connect $tie_net
            [$latch findITerm RESET_B] connect $tie_net
            set source_net [odb::dbNet_create $block "scan_lockup_q_$chain"]
            [$latch findITerm Q] connect $source_net
        }
        [$inst findITerm SCD] connect $source_net
        set source_net [output_net $inst]
        incr index
    }

    # last flop to the scan_out port; the tie that held the port low goes once it drives nothing else
    set port [$block findBTerm "scan_out\[$chain\]"]
    set old_net [$port getNet]
    $port disconnect
    set loads 0
    set ties {}
    foreach iterm [$old_net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend ties [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads == 0 && [llength [$old_net getBTerms]] == 0} {
        foreach tie $ties {
            odb::dbInst_destroy $tie
        }
        odb::dbNet_destroy $old_net
    } elseif {[$old_net getName] eq "scan_out\[$chain\]" || [$old_net getName] eq "scan_out\\\[$chain\\\]"} {
        # the constant keeps its loads but must not keep the port's name, which checks read as the port
        $old_net rename "scan_tie_$chain"
    }
    $port connect $source_net
    puts "scan stitch: chain $chain has [llength $members] flops"
}

# new cells get legal places and supplies
global_connect
