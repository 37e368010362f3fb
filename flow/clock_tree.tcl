# core clock tree, built by this script rather than by the tree builder
#
# The tree builder splits the die in two at every level and put 14 buffers between the core mux and the
# registers, which with the two muxes gave 3.7 ns of insertion at the slow corner against the 3.0 ns of the
# Specification (section Clock insertion and skew). This tree follows the plan there: a trunk from the core
# mux at the west edge to the middle of the sinks, a two-way and a four-way split over the die, then
# eight-way ones down to leaf buffers of at most eight registers each. The sinks are split at the median of
# their wider span at every level, so every branch of one level holds the same number of sinks and has the
# same depth. A register far from its leaf buffer moves to a nearer leaf with room.
#
# Clock gates hang their own registers under a subtree split by place, with a buffer beside the gate. The
# gates and the store macros do not load the main tree: each gate has a feeder beside it, reached from a
# side root at the core mux through a driver of its own beside the mux (the large far gates directly, the
# others through hubs), and each store macro a branch of its own behind the trunk's driver: a side root, a
# store node beside the macro, the macro's feeder and the leaves of its capture registers. The registers in
# the pin channels between rows of store macros get trees of their own on the nearer half's node.
# balance_core_clock_gates (flow/cts_balance.tcl) then pads each gate and each store macro's side root
# with delay buffers by the placement's estimate.
#
# The tree is split by count and not by delay, so its registers spread by about 0.6 ns after routing.
# balance_routed_clock, run by flow/route.tcl on the global routes' estimate and then on the routed
# layout's extraction, pads branches so that every register arrives within a window below the target, and
# places each store branch so that its capture registers come with the latest registers and its macro ahead
# of them (Specification, sections Store read path and Clock insertion and skew). skew_repair, run by
# flow/eco.tcl, mends the last setup misses by the clock.
#
# Sourced by flow/cts.tcl after the placed database is read, and by flow/cts_balance.tcl and
# flow/route.tcl.

set clock_tree_leaf_size 8
set clock_tree_buffer sg13g2_buf_16
set clock_tree_leaf_buffer sg13g2_buf_8
# leaves whose registers span more than this (um, half perimeter) get the larger buffer
set clock_tree_wide_leaf 60
# farthest that a register, gate or macro clock pin may lie from its driver before repeaters go in (um,
# Manhattan). Sign-off's clock check found 8 register clock pins over the 150 ps slew limit at the typical
# corner (333 ps at the key equation's window[89], 2.2 mm from its leaf buffer), and 34 sinks lay over
# 400 um from their drivers (layout of d318b63)
set clock_tree_sink_reach 400
# a sink farther than this (um, Manhattan) from its leaf buffer moves to the nearest leaf of its own tree that
# has room, where that lies at most half as far. The median split left the key equation's window[89] in a
# leaf 1.9 mm away whose other registers lay elsewhere, with a leaf of its own tree 0.2 mm away (layout of
# 4b5b58f)
set clock_tree_reassign_reach 100
# a main-tree register whose way to its leaf buffer's parent node is longer than this (um) moves to a leaf
# with room that at least halves it
set clock_tree_leaf_way 300
# a main-tree leaf or node of the level above farther than this (um, Manhattan) from its parent trades
# parents with a node nearer another parent
set clock_tree_parent_reach 200
# a gate with at least this many registers, farther than this from the mux (um, Manhattan), has a driver of
# its own beside the mux: the key equation's 515, the forney gate's 310, the chien bank's 275 and the error
# injector's 224 (in the RTL of a93d744); behind a hub the error injector's registers came latest of all
set clock_tree_large_gate 200
set clock_tree_far_gate 1000

proc ct_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL" || $master eq ""} {
        error "clock_tree: no cell $name"
    }
    return $master
}

proc ct_pin_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list $x $y]
}

# a buffer at (x, y) with a new output net; returns {x y inst net}
proc ct_buffer {master_name prefix x y} {
    global ct_count ct_nets
    if {![info exists ct_count]} {
        set ct_count 0
    }
    set block [ord::get_db_block]
    set master [ct_master $master_name]
    set index [incr ct_count]
    while {[$block findInst ${prefix}_$index] ne "NULL" && [$block findInst ${prefix}_$index] ne ""} {
        set index [incr ct_count]
    }
    set inst [odb::dbInst_create $block $master ${prefix}_$index]
    set half_w [expr {[$master getWidth] / 2}]
    set half_h [expr {[$master getHeight] / 2}]
    $inst setLocation [expr {int($x) - $half_w}] [expr {int($y) - $half_h}]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block clknet_${prefix}_$index]
    $net setSigType [expr {[info exists ::ct_net_type] ? $::ct_net_type : "CLOCK"}]
    [$inst findITerm X] connect $net
    lappend ct_nets $net
    return [list $x $y $inst $net]
}

proc ct_centroid {points} {
    set sx 0.0
    set sy 0.0
    foreach point $points {
        set sx [expr {$sx + [lindex $point 0]}]
        set sy [expr {$sy + [lindex $point 1]}]
    }
    set n [llength $points]
    return [list [expr {$sx / $n}] [expr {$sy / $n}]]
}

# items: {x y iterm}; splits at the median of the wider span
proc ct_split {items} {
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    set xs [lsort -real $xs]
    set ys [lsort -real $ys]
    set axis [expr {([lindex $xs end] - [lindex $xs 0]) >= ([lindex $ys end] - [lindex $ys 0]) ? 0 : 1}]
    set sorted [lsort -real -index $axis $items]
    set half [expr {[llength $sorted] / 2}]
    return [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
}

proc ct_pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# splits items into groups of at most `size` by place
proc ct_groups {items size} {
    if {[llength $items] <= $size} {
        return [list $items]
    }
    lassign [ct_split $items] low high
    return [concat [ct_groups $low $size] [ct_groups $high $size]]
}

# a leaf buffer at the middle of its sinks {x y iterm}, which move onto it, recorded at bisection depth
# `depth` of the tree `prefix`; returns the node. A leaf whose registers lie far apart drives a long net:
# the larger buffer
proc ct_leaf {items depth prefix} {
    global ct_nodes clock_tree_buffer clock_tree_leaf_buffer
    lassign [ct_centroid $items] x y
    set xs [lsort -real [lmap item $items {lindex $item 0}]]
    set ys [lsort -real [lmap item $items {lindex $item 1}]]
    set span [expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / [[ord::get_db_block] getDefUnits]}]
    set cell [expr {$span > $::clock_tree_wide_leaf ? $clock_tree_buffer : $clock_tree_leaf_buffer}]
    set node [ct_buffer $cell ${prefix}_d$depth $x $y]
    foreach item $items {
        set iterm [lindex $item 2]
        $iterm disconnect
        $iterm connect [lindex $node 3]
    }
    lappend ct_nodes($prefix,$depth) $node
    lappend ::ct_leaves($prefix) $node
    return $node
}

# grows the levels below bisection depth `depth`; returns the nodes of the next buffer level
# (or the sinks themselves below the leaves); buffers sit at the depths in `levels`, the last being the leaves
proc ct_grow {items depth levels prefix} {
    global ct_nodes clock_tree_buffer
    if {[llength $items] == 0} {
        return {}
    }
    set leaf_depth [lindex $levels end]
    if {$depth == $leaf_depth} {
        return [list [ct_leaf $items $depth $prefix]]
    }
    lassign [ct_split $items] low high
    set below [concat [ct_grow $low [expr {$depth + 1}] $levels $prefix] \
        [ct_grow $high [expr {$depth + 1}] $levels $prefix]]
    if {[lsearch -exact $levels $depth] < 0} {
        return $below
    }
    lassign [ct_centroid $below] x y
    set node [ct_buffer $clock_tree_buffer ${prefix}_d$depth $x $y]
    foreach child $below {
        [[lindex $child 2] findITerm A] connect [lindex $node 3]
    }
    lappend ct_nodes($prefix,$depth) $node
    return [list $node]
}

# a gated subtree grown by place rather than by count: the sinks are split at the middle of their wider
# span until at most `clock_tree_leaf_size` remain, which get a leaf buffer, and a buffer gathers the nodes
# below every third split, at most eight. Split by count, the key equation's 515 registers, thin over half
# the die, gave four-way nodes whose leaves lay 2.5 mm apart, and its registers came 0.8 ns after the main
# tree's (routed layout of this flow without it); a tree by place has shorter wires where its registers are
# few, and balance_routed_clock evens out the depths. Returns the nodes below depth 0
proc ct_grow_spatial {items depth prefix} {
    global ct_nodes clock_tree_buffer clock_tree_leaf_size
    if {[llength $items] <= $clock_tree_leaf_size} {
        return [list [ct_leaf $items $depth $prefix]]
    }
    set xs [lsort -real [lmap item $items {lindex $item 0}]]
    set ys [lsort -real [lmap item $items {lindex $item 1}]]
    set axis [expr {([lindex $xs end] - [lindex $xs 0]) >= ([lindex $ys end] - [lindex $ys 0]) ? 0 : 1}]
    set values [expr {$axis == 0 ? $xs : $ys}]
    set middle [expr {([lindex $values 0] + [lindex $values end]) / 2.0}]
    set low {}
    set high {}
    foreach item $items {
        if {[lindex $item $axis] <= $middle} {
            lappend low $item
        } else {
            lappend high $item
        }
    }
    # sinks on one spot: split by count
    if {[llength $low] == 0 || [llength $high] == 0} {
        lassign [ct_split $items] low high
    }
    set below [concat [ct_grow_spatial $low [expr {$depth + 1}] $prefix] \
        [ct_grow_spatial $high [expr {$depth + 1}] $prefix]]
    if {$depth == 0 || $depth % 3 != 0} {
        return $below
    }
    lassign [ct_centroid $below] x y
    set node [ct_buffer $clock_tree_buffer ${prefix}_d$depth $x $y]
    foreach child $below {
        [[lindex $child 2] findITerm A] connect [lindex $node 3]
    }
    lappend ct_nodes($prefix,$depth) $node
    return [list $node]
}

# buffer depths for a tree whose leaves sit at bisection depth `leaf_depth`: `eight_way` eight-way steps up
# from the leaves, four-way steps above them, and a root at 0 over what is left
proc ct_levels {leaf_depth eight_way} {
    set levels {}
    set depth $leaf_depth
    for {set step 0} {$step <= $eight_way && $depth >= 0} {incr step} {
        lappend levels $depth
        incr depth -3
    }
    incr depth 3
    for {set depth [expr {$depth - 2}]} {$depth >= 0} {incr depth -2} {
        lappend levels $depth
    }
    # the root
    if {[lsearch -exact $levels 0] < 0} {
        lappend levels 0
    }
    return [lsort -integer $levels]
}

proc ct_leaf_depth {count} {
    global clock_tree_leaf_size
    set depth 0
    while {$count > $clock_tree_leaf_size * (1 << $depth)} {
        incr depth
    }
    return $depth
}

# the node of a level nearest to (x, y)
proc ct_nearest {nodes x y} {
    set best {}
    set best_distance {}
    foreach node $nodes {
        set distance [expr {abs([lindex $node 0] - $x) + abs([lindex $node 1] - $y)}]
        if {$best_distance eq "" || $distance < $best_distance} {
            set best $node
            set best_distance $distance
        }
    }
    return $best
}

# pins {x y iterm} move onto feeders, at most eight pins each, grouped by place; returns {x y input} of the
# feeders, whose inputs are not yet connected. Each feeder sits at the middle of its pins, or, given a point
# `toward` that drives it, at the corner of its pins' box nearest that point, so that the wire from there to
# each pin runs the shortest way (a feeder in the middle of pins spread over 1.8 mm sent the chien bank's
# gate 1.2 mm away from the mux and back, in the layout of c138618)
proc ct_feed {items prefix {toward {}}} {
    set nodes {}
    foreach group [ct_groups $items 8] {
        lassign [ct_centroid $group] x y
        if {[llength $toward] == 2} {
            set xs [lsort -real [lmap item $group {lindex $item 0}]]
            set ys [lsort -real [lmap item $group {lindex $item 1}]]
            set x [expr {min(max([lindex $toward 0], [lindex $xs 0]), [lindex $xs end])}]
            set y [expr {min(max([lindex $toward 1], [lindex $ys 0]), [lindex $ys end])}]
        }
        set feeder [ct_buffer $::clock_tree_buffer $prefix $x $y]
        foreach item $group {
            set iterm [lindex $item 2]
            if {[$iterm getNet] ne "NULL"} {
                $iterm disconnect
            }
            $iterm connect [lindex $feeder 3]
        }
        lappend nodes [list $x $y [[lindex $feeder 2] findITerm A]]
    }
    return $nodes
}

# the pin channels between rows of store macros: {x0 y0 x1 y1} in database units, across the macros' span,
# where two rows lie more than 60 um apart (the narrower gaps between macros back to back hold no registers)
proc ct_macro_channels {macros} {
    set block [ord::get_db_block]
    set units [$block getDefUnits]
    set boxes {}
    foreach macro [lsort -unique [lmap iterm $macros {$iterm getInst}]] {
        set box [$macro getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    if {[llength $boxes] == 0} {
        return {}
    }
    set x0 [lindex [lsort -integer [lmap box $boxes {lindex $box 0}]] 0]
    set x1 [lindex [lsort -integer [lmap box $boxes {lindex $box 2}]] end]
    # rows: the macros' vertical spans, merged where they touch or overlap
    set rows {}
    foreach box [lsort -integer -index 1 $boxes] {
        lassign $box bx0 by0 bx1 by1
        if {[llength $rows] > 0 && $by0 <= [lindex $rows end 1]} {
            lset rows end 1 [expr {max([lindex $rows end 1], $by1)}]
        } else {
            lappend rows [list $by0 $by1]
        }
    }
    set channels {}
    for {set index 1} {$index < [llength $rows]} {incr index} {
        set low [lindex $rows [expr {$index - 1}] 1]
        set high [lindex $rows $index 0]
        if {$high - $low > 60 * $units} {
            lappend channels [list $x0 $low $x1 $high]
        }
    }
    return $channels
}

proc build_core_clock_tree {root_net_name store_macro} {
    global ct_nodes ct_nets ct_count
    set ct_count 0
    set ct_nets {}
    array unset ct_nodes
    set block [ord::get_db_block]
    set root_net [$block findNet $root_net_name]
    if {$root_net eq "NULL" || $root_net eq ""} {
        error "clock_tree: no net $root_net_name"
    }

    array unset joins
    array unset ::ct_leaves
    set driver {}
    set registers {}
    set gates {}
    set macros {}
    foreach iterm [$root_net getITerms] {
        set master [[$iterm getInst] getMaster]
        set cell [$master getName]
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[string match sg13g2_*lgcp* $cell]} {
            lappend gates $iterm
        } elseif {$cell eq $store_macro} {
            lappend macros $iterm
        } elseif {[$master isBlock]} {
            error "clock_tree: macro pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no place in the tree"
        } else {
            lappend registers [concat [ct_pin_xy $iterm] [list $iterm]]
        }
    }
    if {$driver eq ""} {
        error "clock_tree: $root_net_name has no driver"
    }

    # the store's capture registers (STORE.capture*) hang on their macro's branch, below
    array unset captures
    set stores [lsort -unique [lmap macro $macros {regsub {\.u_ram\.u_macro$} [[$macro getInst] getName] {}}]]
    set kept {}
    foreach item $registers {
        set name [[[lindex $item 2] getInst] getName]
        set owner ""
        foreach store $stores {
            if {[string first "$store.capture" $name] == 0} {
                set owner $store
                break
            }
        }
        if {$owner eq ""} {
            lappend kept $item
        } else {
            lappend captures($owner) $item
        }
    }
    set registers $kept
    foreach store $stores {
        if {![info exists captures($store)] || [llength $captures($store)] != 32} {
            error "clock_tree: store $store has not 32 capture registers on $root_net_name"
        }
    }

    # registers in the pin channels between rows of store macros get trees of their own (below)
    set channels [ct_macro_channels $macros]
    array unset in_channel
    set kept {}
    foreach item $registers {
        lassign $item x y
        set found -1
        for {set index 0} {$index < [llength $channels]} {incr index} {
            lassign [lindex $channels $index] x0 y0 x1 y1
            if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                set found $index
                break
            }
        }
        if {$found < 0} {
            lappend kept $item
        } else {
            lappend in_channel($found) $item
        }
    }
    set registers $kept

    set ::ct_main_sinks [lmap item $registers {ct_pin_name [lindex $item 2]}]

    # main tree
    set leaf_depth [ct_leaf_depth [llength $registers]]
    set levels [ct_levels $leaf_depth 3]
    puts "clock_tree: [llength $registers] registers, leaves at depth $leaf_depth, buffers at depths $levels"
    # no root at the middle of the die: the store macros fill it, and the trunk ran there from the mux and
    # back out to the western half. The trunk drives both halves' nodes instead; the nearer half is padded
    # to the farther one by balance_core_clock_gates
    set levels [lsearch -all -inline -not -exact $levels 0]
    set top [ct_grow $registers 0 $levels core]
    if {[llength $top] != 2} {
        error "clock_tree: the main tree has [llength $top] halves"
    }

    # trunk: a driver beside the core mux, and the wires to the halves
    lassign [ct_pin_xy $driver] mux_x mux_y
    set trunk [ct_buffer sg13g2_buf_16 trunk [expr {$mux_x + 20000}] $mux_y]
    [[lindex $trunk 2] findITerm A] connect $root_net
    foreach half $top {
        [[lindex $half 2] findITerm A] connect [lindex $trunk 3]
    }

    # channel trees: the registers of each pin channel between rows of store macros, split by place, under a
    # root in the middle of the channel, on the net of the half's node nearest the channel's end towards the
    # mux, so that its wire enters the channel from that end. In the main tree these registers' leaves and
    # nodes had parents across a row of macros, and their registers came up to 0.2 ns after every other
    # register, past the insertion limit; with the channel roots behind a hub on the trunk, their wires ran
    # beside the trunk's and made both halves 0.2 ns later (layouts of this flow at a93d744 with the store
    # branches)
    foreach index [lsort -integer [array names in_channel]] {
        set prefix channel$index
        set nodes [ct_grow_spatial $in_channel($index) 0 $prefix]
        lassign [ct_centroid $nodes] x y
        set root [ct_buffer $::clock_tree_buffer ${prefix}_root $x $y]
        foreach node $nodes {
            [[lindex $node 2] findITerm A] connect [lindex $root 3]
        }
        lassign [lindex $channels $index] x0 y0 x1 y1
        set end_x [expr {abs($x0 - $mux_x) <= abs($x1 - $mux_x) ? $x0 : $x1}]
        set half [ct_nearest $top $end_x [expr {($y0 + $y1) / 2}]]
        [[lindex $root 2] findITerm A] connect [lindex $half 3]
        puts "clock_tree: channel $index ([lindex $channels $index]): [llength $in_channel($index)] registers, [llength $nodes] nodes below its root on [[lindex $half 2] getName]"
    }

    # gated subtrees
    foreach gate $gates {
        set inst [$gate getInst]
        set gated_net [[$inst findITerm GCLK] getNet]
        set sinks {}
        foreach iterm [$gated_net getITerms] {
            if {![$iterm isOutputSignal]} {
                lappend sinks [concat [ct_pin_xy $iterm] [list $iterm]]
            }
        }
        set ::ct_gate_sinks([$inst getName]) [lmap item $sinks {ct_pin_name [lindex $item 2]}]
        set gate_depth [ct_leaf_depth [llength $sinks]]
        set below 0
        if {$gate_depth > 0} {
            set prefix gated[incr ::ct_gate_count]
            set top_nodes [ct_grow_spatial $sinks 0 $prefix]
            set below [expr {[llength [lsort -unique [lmap key [array names ct_nodes $prefix,*] {lindex [split $key ,] 1}]]]}]
            # the gate cell is weak: a buffer beside it drives the subtree
            lassign [ct_pin_xy [$inst findITerm GCLK]] x y
            set drive [ct_buffer $::clock_tree_buffer ${prefix}_drive $x $y]
            [[lindex $drive 2] findITerm A] connect $gated_net
            set gated_net [lindex $drive 3]
            incr below
            foreach node $top_nodes {
                [[lindex $node 2] findITerm A] connect $gated_net
            }
        }
        # every gate joins through a feeder on a side branch of its own from the core mux, and
        # balance_core_clock_gates pads it down to the registers of the main tree; feeders on the main tree
        # would slow its registers around them
        lappend joins(gate) [concat [ct_pin_xy $gate] [list $gate]]
        puts "clock_tree: gate [$inst getName]: [llength $sinks] sinks, $below buffer levels below it"
    }

    # store macros join through feeders on another side branch, padded to lead the registers
    foreach macro $macros {
        lappend joins(macro) [concat [ct_pin_xy $macro] [list $macro]]
    }
    puts "clock_tree: [llength $macros] store macro clock pins join through feeders on a side branch"

    # pins that join a level do so through feeders of that level, at most eight pins each, grouped by
    # place; a feeder hangs on the nearest node of the level above, or on the trunk
    set ::ct_macro_feeders {}
    # gates: a side root on the core mux's output drives, beside the mux, one driver for each long wire: to
    # the feeder beside each large gate far from the mux (`clock_tree_large_gate`), and to each hub over
    # the other gates' feeders, eight at most, at the corner of their feeders nearest the mux. One side root
    # with all the hubs on its net took 0.54 to 0.92 ns to the hubs, and the key equation's registers,
    # behind a hub, came latest of all, 3.11 ns at the slow corner (layout of c138618). A feeder in the
    # middle of a group of gates reached the farthest gate through three repeaters, and the chien bank
    # gate's registers came 0.5 ns after the main tree's (layout of 4b5b58f). Side roots beside the halves'
    # nodes on the trunk lengthened the trunk by 0.74 mm, and every register came 0.2 ns later; the four
    # largest gates' feeders on the side root's own net, beside four hubs, made that net so slow that a
    # syndrome gate's registers came 0.8 ns late (routed layouts of this flow with each of those)
    if {[info exists joins(gate)]} {
        set side [ct_buffer $::clock_tree_buffer side_gate [expr {$mux_x + 20000}] [expr {$mux_y - 20000}]]
        [[lindex $side 2] findITerm A] connect $root_net
        set large {}
        set nodes {}
        foreach item $joins(gate) {
            lassign $item x y iterm
            set feeder [ct_buffer $::clock_tree_buffer feed_gate $x $y]
            set gate_name [[$iterm getInst] getName]
            $iterm disconnect
            $iterm connect [lindex $feeder 3]
            set node [list $x $y [[lindex $feeder 2] findITerm A]]
            set distance [expr {(abs($x - $mux_x) + abs($y - $mux_y)) / double([$block getDefUnits])}]
            if {[llength $::ct_gate_sinks($gate_name)] >= $::clock_tree_large_gate && $distance > $::clock_tree_far_gate} {
                lappend large $node
                puts "clock_tree: gate $gate_name: a driver of its own beside the mux"
            } else {
                lappend nodes $node
            }
        }
        while {[llength $nodes] > 1 && [llength $nodes] + [llength $large] > 8} {
            set nodes [ct_feed $nodes hub_gate [list $mux_x $mux_y]]
        }
        foreach node [concat $large $nodes] {
            set driver [ct_buffer $::clock_tree_buffer side_gate [expr {$mux_x + 20000}] [expr {$mux_y - 20000}]]
            [[lindex $driver 2] findITerm A] connect [lindex $side 3]
            [lindex $node 2] connect [lindex $driver 3]
        }
    }
    # store macros: each macro has a side root of its own, beside the trunk's driver and behind it, so that
    # its delay buffers go in front of the side root, by the mux, and the side root drives the long wire to
    # a store node beside the macro, so that each macro is padded on its own. The store node drives the
    # macro's feeder and the leaves of the macro's 32 capture registers, so that the macro's lead over its
    # capture registers is set beside the macro, and the two clocks part there rather than at the trunk,
    # which gives the read path back most of the 5% derates of the two branches. In the main tree, the capture
    # registers' leaves held other registers, which came as late as the capture registers, 0.4 ns after their
    # neighbours, and paths from them missed setup by up to 0.2 ns (layout of this flow at a93d744 with the
    # side roots of its own for the large gates). Hubs on the trunk keep every driver within eight loads
    if {[info exists joins(macro)]} {
        array unset by_macro
        foreach item $joins(macro) {
            lappend by_macro([[[lindex $item 2] getInst] getName]) $item
        }
        set macro_names [lsort [array names by_macro]]
        set hubs {}
        for {set first 0} {$first < [llength $macro_names]} {incr first 8} {
            set hub [ct_buffer $::clock_tree_buffer hub_macro [expr {$mux_x + 20000}] [expr {$mux_y + 20000}]]
            [[lindex $hub 2] findITerm A] connect [lindex $trunk 3]
            lappend hubs $hub
        }
        set index 0
        foreach name $macro_names {
            set group $by_macro($name)
            set store [regsub {\.u_ram\.u_macro$} $name {}]
            set hub [lindex $hubs [expr {$index / 8}]]
            incr index
            lassign [ct_centroid $group] x y
            set side [ct_buffer $::clock_tree_buffer side_macro [expr {$mux_x + 20000}] [expr {$mux_y + 20000}]]
            [[lindex $side 2] findITerm A] connect [lindex $hub 3]
            lassign [ct_centroid [concat $group $captures($store)]] node_x node_y
            set node [ct_buffer $::clock_tree_buffer store_node $node_x $node_y]
            [[lindex $node 2] findITerm A] connect [lindex $side 3]
            set feeder [ct_buffer $::clock_tree_buffer feed_macro $x $y]
            [[lindex $feeder 2] findITerm A] connect [lindex $node 3]
            foreach item $group {
                set iterm [lindex $item 2]
                $iterm disconnect
                $iterm connect [lindex $feeder 3]
            }
            # the capture leaves start three delay buffers (about 0.4 ns) behind the store node, so that the
            # tree stage's repairs find the read path as the balance will leave it: without them, that
            # path missed by 0.46 ns there and the repairs stopped with 488 endpoints unmet (layout of this
            # flow at a93d744 with the store branches)
            foreach part [ct_groups $captures($store) $::clock_tree_leaf_size] {
                set leaf [ct_leaf $part 0 capture]
                [[lindex $leaf 2] findITerm A] connect [lindex $node 3]
                ct_pad [[lindex $leaf 2] findITerm A] 3 sg13g2_buf_4
            }
            lappend ::ct_macro_feeders [list [[lindex $side 2] getName] [lmap item $group {ct_pin_name [lindex $item 2]}]]
        }
    }
    foreach prefix [lsort [array names ::ct_leaves]] {
        if {$prefix eq "capture"} {
            continue
        }
        ct_reassign_sinks $::ct_leaves($prefix) $::clock_tree_leaf_size $::clock_tree_reassign_reach
    }
    set ::ct_leaves(core) [ct_reassign_sinks $::ct_leaves(core) $::clock_tree_leaf_size $::clock_tree_leaf_way 1]
    ct_trade_parents $::ct_leaves(core) $::clock_tree_parent_reach
    ct_trade_parents $ct_nodes(core,[lindex $levels end-1]) $::clock_tree_parent_reach
    ct_reach_far_sinks $ct_nets $::clock_tree_sink_reach
    puts "clock_tree: $ct_count buffers"

    # the upper levels carry long wires
    set upper {}
    lappend upper [lindex $trunk 3]
    foreach depth [lrange $levels 0 end-2] {
        foreach node $ct_nodes(core,$depth) {
            lappend upper [lindex $node 3]
        }
    }
    return $upper
}

# Manhattan distance of two points {x y}, in um
proc ct_gap {a b units} {
    return [expr {(abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])) / double($units)}]
}

# nodes: {x y inst net} of one level of the main tree. A node farther than `reach` um from its parent node
# moves to a nearer parent with room, or trades parents with a node of a nearer parent, where that brings
# the longer of the wires down by at least a quarter. The median split by count put leaves across a row of store macros from their
# parent, 287 um and more, and their registers came 0.1 ns after every other register, past the insertion
# limit (layout of this flow at a93d744 with the store branches)
proc ct_trade_parents {nodes reach} {
    set units [[ord::get_db_block] getDefUnits]
    foreach node $nodes {
        set inst [lindex $node 2]
        set net [[$inst findITerm A] getNet]
        set parent_of($inst) $net
        lappend children($net) $inst
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set place($net) [ct_pin_xy $term]
            }
        }
        set spot($inst) [lrange $node 0 1]
    }
    set traded 0
    foreach node $nodes {
        set inst [lindex $node 2]
        set net $parent_of($inst)
        set far [ct_gap $spot($inst) $place($net) $units]
        if {$far <= $reach} {
            continue
        }
        set best {}
        set best_far [expr {$far * 0.75}]
        foreach other [array names children] {
            if {$other eq $net || [ct_gap $spot($inst) $place($other) $units] >= $best_far} {
                continue
            }
            # a parent with room takes the node alone
            if {[llength $children($other)] < $::clock_tree_leaf_size && [llength $children($net)] > 1} {
                set best [list $other ""]
                set best_far [ct_gap $spot($inst) $place($other) $units]
                continue
            }
            foreach peer $children($other) {
                set longer [expr {max([ct_gap $spot($inst) $place($other) $units], [ct_gap $spot($peer) $place($net) $units])}]
                if {$longer < $best_far} {
                    set best [list $other $peer]
                    set best_far $longer
                }
            }
        }
        if {$best eq ""} {
            continue
        }
        lassign $best other peer
        [$inst findITerm A] disconnect
        [$inst findITerm A] connect $other
        set parent_of($inst) $other
        set index [lsearch -exact $children($net) $inst]
        if {$peer eq ""} {
            set children($net) [lreplace $children($net) $index $index]
            lappend children($other) $inst
            puts [format "clock_tree: %s moves to a parent with room: %.0f um to its parent, now %.0f" [$inst getName] $far $best_far]
        } else {
            [$peer findITerm A] disconnect
            [$peer findITerm A] connect $net
            set parent_of($peer) $net
            set children($net) [lreplace $children($net) $index $index $peer]
            set index [lsearch -exact $children($other) $peer]
            set children($other) [lreplace $children($other) $index $index $inst]
            puts [format "clock_tree: %s trades parents with %s: %.0f um to its parent, now %.0f" [$inst getName] [$peer getName] $far $best_far]
        }
        incr traded
    }
    return $traded
}

# leaves: nodes {x y inst net} of one tree's leaf level. Sinks farther than `reach` um from their leaf
# buffer, the farthest first, move to the nearest leaf with fewer than `size` sinks where that lies at most
# half as far. With `through_parent`, the distance is a sink's way through its leaf to the leaf's parent
# node, only leaves that still have sinks take more, and a leaf left without sinks goes: the median split
# put a leaf of seven registers of store macro 7 567 um from its parent, across a macro row, and its
# registers came 0.1 ns after every other register, past the insertion limit (layout of this flow at
# a93d744 with the side roots of its own for the large gates). Returns the leaves kept
proc ct_reassign_sinks {leaves size reach {through_parent 0}} {
    set units [[ord::get_db_block] getDefUnits]
    set far {}
    foreach leaf $leaves {
        lassign $leaf lx ly inst net
        set up($inst) 0.0
        if {$through_parent} {
            set driver ""
            foreach term [[[$inst findITerm A] getNet] getITerms] {
                if {[$term isOutputSignal]} {
                    set driver $term
                }
            }
            lassign [ct_pin_xy $driver] px py
            set up($inst) [expr {(abs($px - $lx) + abs($py - $ly)) / double($units)}]
        }
        set count($inst) 0
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                continue
            }
            incr count($inst)
            lassign [ct_pin_xy $term] x y
            set distance [expr {(abs($x - $lx) + abs($y - $ly)) / double($units) + $up($inst)}]
            if {$distance > $reach} {
                lappend far [list $distance $x $y $term $inst]
            }
        }
    }
    foreach item [lsort -real -decreasing -index 0 $far] {
        lassign $item distance x y term from
        set best {}
        set best_distance $distance
        foreach leaf $leaves {
            lassign $leaf lx ly inst net
            if {$count($inst) >= $size || ($through_parent && ($inst eq $from || $count($inst) == 0))} {
                continue
            }
            set candidate [expr {(abs($x - $lx) + abs($y - $ly)) / double($units) + $up($inst)}]
            if {$candidate < $best_distance} {
                set best $leaf
                set best_distance $candidate
            }
        }
        if {$best eq "" || $best_distance > $distance / 2} {
            continue
        }
        $term disconnect
        $term connect [lindex $best 3]
        incr count($from) -1
        incr count([lindex $best 2])
        if {$through_parent} {
            puts [format "clock_tree: %s moves from a way of %.0f um to %.0f um to its leaf's parent" [ct_pin_name $term] $distance $best_distance]
        } else {
            puts [format "clock_tree: %s moves from %.0f um to %.0f um of its leaf" [ct_pin_name $term] $distance $best_distance]
        }
    }
    if {!$through_parent} {
        return $leaves
    }
    # leaves left without registers go
    set kept {}
    foreach leaf $leaves {
        lassign $leaf lx ly inst net
        if {$count($inst) > 0} {
            lappend kept $leaf
            continue
        }
        [$inst findITerm A] disconnect
        odb::dbInst_destroy $inst
        set index [lsearch -exact $::ct_nets $net]
        set ::ct_nets [lreplace $::ct_nets $index $index]
        odb::dbNet_destroy $net
        puts "clock_tree: leaf [lindex $leaf 2] left without registers goes"
    }
    return $kept
}

# a sink other than a buffer that lies farther than `reach` um from its driver gets repeaters, one for each
# `reach`, evenly along the line between them; the driver keeps its count of loads
proc ct_reach_far_sinks {nets reach} {
    set units [[ord::get_db_block] getDefUnits]
    set added 0
    foreach net $nets {
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver $term
            }
        }
        if {$driver eq ""} {
            continue
        }
        lassign [ct_pin_xy $driver] x0 y0
        foreach term [$net getITerms] {
            if {[$term isOutputSignal] || [string match sg13g2_buf_* [[[$term getInst] getMaster] getName]]} {
                continue
            }
            lassign [ct_pin_xy $term] x1 y1
            set count [expr {int((abs($x1 - $x0) + abs($y1 - $y0)) / double($units) / $reach)}]
            if {$count == 0} {
                continue
            }
            $term disconnect
            set from $net
            for {set index 1} {$index <= $count} {incr index} {
                set share [expr {double($index) / ($count + 1)}]
                set repeater [ct_buffer $::clock_tree_leaf_buffer reach [expr {$x0 + ($x1 - $x0) * $share}] \
                    [expr {$y0 + ($y1 - $y0) * $share}]]
                [[lindex $repeater 2] findITerm A] connect $from
                set from [lindex $repeater 3]
            }
            $term connect $from
            incr added $count
        }
    }
    puts "clock_tree: $added repeaters towards far sinks"
}

# latest rising arrival of a pin at the slow corner
proc ct_arrival {pin_name} {
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
        return ""
    }
    return [ct_pin_arrival $pin]
}

# the same for a pin found already
proc ct_pin_arrival {pin} {
    sta::with_output_to_variable text [list report_arrival -scene slow -digits 4 $pin]
    if {[regexp {\(\S+ \^\) r [-\d.]+:([-\d.]+)} $text all late]} {
        return $late
    }
    return ""
}

proc ct_mean_arrival {pins samples} {
    set step [expr {max(1, [llength $pins] / $samples)}]
    set sum 0.0
    set count 0
    for {set index 0} {$index < [llength $pins]} {incr index $step} {
        set arrival [ct_arrival [lindex $pins $index]]
        if {$arrival ne ""} {
            set sum [expr {$sum + $arrival}]
            incr count
        }
    }
    if {$count == 0} {
        error "clock_tree: no arrival at [lindex $pins 0]"
    }
    return [expr {$sum / $count}]
}

# the wires of every net that delay buffers or resized buffers cut (::ct_touched) go, so that the router
# lays them anew
proc ct_destroy_touched_wires {} {
    foreach net [lsort -unique $::ct_touched] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}

# delay buffers in front of a pin
proc ct_pad {iterm count pad_cell} {
    set net [$iterm getNet]
    lappend ::ct_touched $net
    lassign [ct_pin_xy $iterm] x y
    $iterm disconnect
    for {set index 0} {$index < $count} {incr index} {
        set pad [ct_buffer $pad_cell pad $x $y]
        [[lindex $pad 2] findITerm A] connect $net
        set net [lindex $pad 3]
    }
    $iterm connect $net
}

# the sink pins below a net, through buffers only
proc ct_sinks_below {net} {
    set sinks {}
    set nets [list $net]
    while {[llength $nets] > 0} {
        set nets [lassign $nets current]
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                lappend nets [[$inst findITerm X] getNet]
            } else {
                lappend sinks $iterm
            }
        }
    }
    return $sinks
}

# finds the tree's parts again in a database read afresh: the main tree's registers, each gate's registers
# and the store macro feeders with their pins
proc ct_collect {root_net_name} {
    set block [ord::get_db_block]
    set ::ct_main_sinks {}
    array unset ::ct_gate_sinks
    set ::ct_macro_feeders {}
    foreach iterm [ct_sinks_below [$block findNet $root_net_name]] {
        set inst [$iterm getInst]
        set cell [[$inst getMaster] getName]
        if {[string match sg13g2_*lgcp* $cell]} {
            set ::ct_gate_sinks([$inst getName]) [lmap sink [ct_sinks_below [[$inst findITerm GCLK] getNet]] {ct_pin_name $sink}]
        } elseif {![[$inst getMaster] isBlock]} {
            lappend ::ct_main_sinks [ct_pin_name $iterm]
        }
    }
    foreach inst [$block getInsts] {
        if {[string match side_macro_* [$inst getName]]} {
            set pins {}
            foreach sink [ct_sinks_below [[$inst findITerm X] getNet]] {
                if {[[[$sink getInst] getMaster] isBlock]} {
                    lappend pins [ct_pin_name $sink]
                }
            }
            lappend ::ct_macro_feeders [list [$inst getName] $pins]
        }
    }
    # the nodes of the main tree's upper levels, each with the registers below it: the two halves on the
    # trunk, then the eight- and sixty-four-way branches
    array unset ::ct_branches
    foreach inst [$block getInsts] {
        if {[regexp {^core_d(\d+)_} [$inst getName] all level] && $level in {1 3 6}} {
            set pins {}
            foreach sink [ct_sinks_below [[$inst findITerm X] getNet]] {
                if {![[[$sink getInst] getMaster] isBlock] &&
                    ![string match sg13g2_*lgcp* [[[$sink getInst] getMaster] getName]]} {
                    lappend pins [ct_pin_name $sink]
                }
            }
            lappend ::ct_branches($level) [list [$inst getName] $pins]
        }
    }
    set ::ct_halves $::ct_branches(1)
    puts "clock_tree: [llength $::ct_main_sinks] registers on the main tree in [llength $::ct_halves] halves, [array size ::ct_gate_sinks] gates, [llength $::ct_macro_feeders] store macro side roots"
}

# removes up to `count` delay buffers of ct_pad in front of a pin; returns how many it removed
proc ct_unpad {iterm count} {
    set block [ord::get_db_block]
    set removed 0
    while {$removed < $count} {
        set net [$iterm getNet]
        set driver {}
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver $term
            }
        }
        if {$driver eq "" || ![string match pad_* [[$driver getInst] getName]] || [llength [$net getITerms]] != 2} {
            break
        }
        set pad [$driver getInst]
        set upstream [[$pad findITerm A] getNet]
        $iterm disconnect
        odb::dbInst_destroy $pad
        odb::dbNet_destroy $net
        $iterm connect $upstream
        incr removed
    }
    if {$removed > 0} {
        lappend ::ct_touched [$iterm getNet]
    }
    return $removed
}

# moves a pin's arrival by `count` delay buffers: adds them, or for a negative count removes earlier ones
proc ct_shift {iterm count pad_cell} {
    if {$count > 0} {
        ct_pad $iterm $count $pad_cell
        return $count
    } elseif {$count < 0} {
        return [expr {-[ct_unpad $iterm [expr {-$count}]]}]
    }
    return 0
}

# gated branches get delay buffers in front of their gate, and store macro groups in front of their side root,
# one for each `pad_delay` by which they lead the main tree's registers (the macros: `macro_lead` less);
# buffers of an earlier round are removed where a branch comes out late. Rounds go on until no branch moves.
# Needs placed buffers; estimates parasitics itself.
proc balance_core_clock_gates {pad_cell pad_delay macro_lead {levels {1 3 6}} {rounds 3}} {
    set block [ord::get_db_block]
    for {set round 1} {$round <= $rounds} {incr round} {
        estimate_parasitics -placement
        set moved 0
        # the main tree's branches wait for the latest of their level: the nearer half for the farther one,
        # then each eight- and sixty-four-way branch, so that the registers' spread shrinks and the latest
        # arrival stays where it was
        foreach level $levels {
            set means {}
            foreach branch $::ct_branches($level) {
                lappend means [ct_mean_arrival [lindex $branch 1] 60]
            }
            set latest [lindex [lsort -real $means] end]
            set level_moved 0
            foreach branch $::ct_branches($level) mean $means {
                set count [expr {int(round(($latest - $mean) / $pad_delay))}]
                set done [ct_shift [[$block findInst [lindex $branch 0]] findITerm A] $count $pad_cell]
                incr level_moved [expr {abs($done)}]
            }
            puts [format "clock_tree: level %d: %d branches from %.3f to %.3f ns, %d delay buffers moved" \
                $level [llength $means] [lindex [lsort -real $means] 0] $latest $level_moved]
            if {$level_moved > 0} {
                incr moved $level_moved
                global_connect
                detailed_placement
                estimate_parasitics -placement
            }
        }
        set target [ct_mean_arrival $::ct_main_sinks 400]
        puts [format "clock_tree: round %d: main registers arrive at %.3f ns on average" $round $target]
        foreach gate_name [lsort [array names ::ct_gate_sinks]] {
            set gate [$block findInst $gate_name]
            set mean [ct_mean_arrival $::ct_gate_sinks($gate_name) 40]
            set count [expr {int(round(($target - $mean) / $pad_delay))}]
            set done [ct_shift [$gate findITerm CLK] $count $pad_cell]
            puts [format "clock_tree: gate %s arrives at %.3f ns, %+d delay buffers" $gate_name $mean $done]
            incr moved [expr {abs($done)}]
        }
        foreach feeder $::ct_macro_feeders {
            lassign $feeder name pins
            set mean [ct_mean_arrival $pins 8]
            set count [expr {int(round(($target - $macro_lead - $mean) / $pad_delay))}]
            set done [ct_shift [[$block findInst $name] findITerm A] $count $pad_cell]
            puts [format "clock_tree: store macro side root %s arrives at %.3f ns, %+d delay buffers" $name $mean $done]
            incr moved [expr {abs($done)}]
        }
        puts "clock_tree: round $round moved $moved delay buffers"
        if {$moved == 0} {
            break
        }
        global_connect
        detailed_placement
    }
}

# the store's capture registers wait for their macro: each leaf buffer that clocks capture registers of a
# macro gets delay buffers until its earliest capture register comes `capture_lead` after the macro, so
# that the read path keeps its lead where the capture registers sit early in the main tree. The leaf's
# other registers come later with them, within the main tree's spread. Needs placed buffers.
proc delay_store_capture_leaves {pad_cell pad_delay capture_lead} {
    set block [ord::get_db_block]
    estimate_parasitics -placement
    set padded 0
    foreach feeder $::ct_macro_feeders {
        lassign $feeder name pins
        set macro_arrival [ct_mean_arrival $pins 8]
        set stores [lsort -unique [lmap pin $pins {regsub {\.u_ram\.u_macro/.*$} $pin {}}]]
        array unset leaf_earliest
        set count 0
        foreach store $stores {
            foreach capture [get_pins -quiet "$store.capture*/CLK"] {
                set late [ct_pin_arrival $capture]
                if {$late eq ""} {
                    error "clock_tree: no arrival at [get_full_name $capture]"
                }
                set iterm [sta::sta_to_db_pin $capture]
                set leaf ""
                foreach term [[$iterm getNet] getITerms] {
                    if {[$term isOutputSignal]} {
                        set leaf [[$term getInst] getName]
                    }
                }
                if {![info exists leaf_earliest($leaf)] || $late < $leaf_earliest($leaf)} {
                    set leaf_earliest($leaf) $late
                }
                incr count
            }
        }
        if {$count != 32 * [llength $stores]} {
            error "clock_tree: $count capture registers for the store macros behind $name"
        }
        foreach leaf [lsort [array names leaf_earliest]] {
            set pads [expr {int(ceil(($macro_arrival + $capture_lead - $leaf_earliest($leaf)) / $pad_delay))}]
            if {$pads > 0} {
                ct_pad [[$block findInst $leaf] findITerm A] $pads $pad_cell
                incr padded $pads
            }
            puts [format "clock_tree: capture leaf %s of %s at %.3f ns, macro at %.3f, +%d delay buffers" \
                $leaf [join $stores] $leaf_earliest($leaf) $macro_arrival [expr {max(0, $pads)}]]
        }
    }
    puts "clock_tree: $padded delay buffers in front of capture leaves"
    if {$padded > 0} {
        global_connect
        detailed_placement
    }
}

# reset distribution: each reset synchronizer's output (after its scan bypass mux) reaches hundreds to
# thousands of registers. The buffers that placement's repairs strung along these nets made chains of up to
# 40 cells, which missed recovery by 0.42 ns at sign-off; each net gets a tree of the same kind as the clock's
# instead, eight-way from the leaves up.
proc build_reset_trees {pattern} {
    set block [ord::get_db_block]
    set ::ct_net_type SIGNAL
    set roots {}
    foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]]} {
            lappend roots $inst
        }
    }
    foreach inst $roots {
        set root_net [[$inst findITerm X] getNet]
        # the buffers below the net, and the pins that they reach
        set sinks {}
        set buffers {}
        set nets [list $root_net]
        while {[llength $nets] > 0} {
            set nets [lassign $nets current]
            foreach iterm [$current getITerms] {
                if {[$iterm isOutputSignal]} {
                    continue
                }
                set load [$iterm getInst]
                if {[string match sg13g2_buf_* [[$load getMaster] getName]]} {
                    lappend buffers $load
                    lappend nets [[$load findITerm X] getNet]
                } else {
                    lappend sinks $iterm
                }
            }
        }
        set items {}
        foreach iterm $sinks {
            lappend items [concat [ct_pin_xy $iterm] [list $iterm]]
            $iterm disconnect
        }
        foreach buffer $buffers {
            set net [[$buffer findITerm X] getNet]
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $net
        }
        set depth [ct_leaf_depth [llength $items]]
        if {$depth == 0} {
            foreach item $items {
                [lindex $item 2] connect $root_net
            }
            continue
        }
        set first [llength $::ct_nets]
        set top [ct_grow $items 0 [ct_levels $depth 8] rst]
        foreach node $top {
            [[lindex $node 2] findITerm A] connect $root_net
        }
        # the tree is kept as built: later repairs resized its buffers down and strung up to 30 buffers along
        # it, and the reset of the line input and the line store took 6.6 ns to their registers and missed
        # recovery by up to 0.58 ns at the slow corner (routed layouts of this flow without this)
        $root_net setDoNotTouch 1
        foreach net [lrange $::ct_nets $first end] {
            $net setDoNotTouch 1
            foreach term [$net getITerms] {
                if {[$term isOutputSignal]} {
                    [$term getInst] setDoNotTouch 1
                }
            }
        }
        puts "reset_tree: [$inst getName]: [llength $buffers] buffers removed, [llength $items] pins under [llength [ct_levels $depth 8]] levels"
    }
    unset ::ct_net_type
}

# the tree below a net, for balance_routed_clock: buffers and clock gates are nodes, with the pin at which
# delay buffers go in front of them; every other pin is a sink. Delay buffers of ct_pad count as part of
# the node behind them
proc ct_walk {net parent} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set cell [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $cell]} {
            set out [[$inst findITerm X] getNet]
        } elseif {[string match sg13g2_*lgcp* $cell] && [[$iterm getMTerm] getName] eq "CLK"} {
            set out [[$inst findITerm GCLK] getNet]
        } else {
            lappend ::ctw_sinks($parent) $iterm
            continue
        }
        if {[string match pad_* [$inst getName]]} {
            ct_walk $out $parent
            continue
        }
        # the node's own input, behind any delay buffers in front of it
        set input [expr {[string match sg13g2_buf_* $cell] ? [$inst findITerm A] : [$inst findITerm CLK]}]
        lappend ::ctw_children($parent) [list [$inst getName] $input]
        set ::ctw_sinks([$inst getName]) {}
        set ::ctw_children([$inst getName]) {}
        ct_walk $out [$inst getName]
    }
}

# the earliest and the latest register arrival below a node; store macro pins are timed and kept aside
proc ct_latest_below {name store_macro} {
    set earliest ""
    set latest ""
    foreach iterm $::ctw_sinks($name) {
        set pin [ct_pin_name $iterm]
        set arrival [ct_arrival $pin]
        if {$arrival eq ""} {
            error "clock_tree: no arrival at $pin"
        }
        set ::ctw_arrival($pin) $arrival
        set ::ctw_parent($pin) $name
        if {[[[$iterm getInst] getMaster] getName] eq $store_macro} {
            lappend ::ctw_stores $pin
            continue
        }
        lappend ::ctw_registers [list $arrival $pin]
        if {$latest eq "" || $arrival > $latest} {
            set latest $arrival
        }
        if {$earliest eq "" || $arrival < $earliest} {
            set earliest $arrival
        }
    }
    foreach child $::ctw_children($name) {
        set child_name [lindex $child 0]
        set ::ctw_parent($child_name) $name
        ct_latest_below $child_name $store_macro
        # the store branches' capture registers are placed with their macros (ct_place_store_macros), not
        # with the main tree's registers above them
        if {$::ctw_latest($child_name) eq "" || [regexp {^(hub|side)_macro_} $child_name]} {
            continue
        }
        if {$latest eq "" || $::ctw_latest($child_name) > $latest} {
            set latest $::ctw_latest($child_name)
        }
        if {$earliest eq "" || $::ctw_earliest($child_name) < $earliest} {
            set earliest $::ctw_earliest($child_name)
        }
    }
    set ::ctw_latest($name) $latest
    set ::ctw_earliest($name) $earliest
}

# delay buffers that move registers arriving from `early` to `late` up to `floor` without passing `limit`,
# or, for a node whose registers should come as late as they may (`top`), as near the limit as they go;
# negative where the latest comes after the limit
proc ct_pad_count {early late floor limit pad_delay top} {
    if {$late > $limit} {
        # a node whose registers spread wider than the window keeps its delay buffers where its latest
        # comes less than half a delay buffer late: moved down to its earlier branches, they came back up
        # to 0.25 ns later than foreseen (layout of this flow at a93d744 with the store branches)
        if {$late - $limit < $pad_delay / 2 && $early - $pad_delay < $floor} {
            return 0
        }
        return [expr {-int(ceil(($late - $limit) / $pad_delay))}]
    }
    set allowed [expr {int(floor(($limit - $late) / $pad_delay))}]
    if {$top} {
        return $allowed
    }
    if {$early >= $floor} {
        return 0
    }
    return [expr {min($allowed, int(ceil(($floor - $early) / $pad_delay)))}]
}

# from the top down, each node gets the delay buffers that bring the earliest register below it up to
# `floor` without the latest passing `limit`, counting the buffers given above it, so that registers keep
# the arrivals that the tree gave them where these lie between the two and the paths that the earlier
# stages timed on them keep their timing. The leaves of the store's capture registers (::ctw_top) come as
# near the limit as delay buffers and their own size take them, since their macros lead them. A node whose
# latest register comes after the limit loses delay buffers in front of it, where it has any. Branches of
# store macros alone are left to ct_place_store_macros
proc ct_shift_below {name shift floor limit pad_cell pad_delay} {
    set moved 0
    foreach child $::ctw_children($name) {
        lassign $child child_name input
        if {$::ctw_latest($child_name) eq "" || [regexp {^(hub|side)_macro_} $child_name]} {
            continue
        }
        set early [expr {$::ctw_earliest($child_name) + $shift}]
        set late [expr {$::ctw_latest($child_name) + $shift}]
        set top [info exists ::ctw_top($child_name)]
        set leaf [expr {[llength $::ctw_children($child_name)] == 0}]
        if {$top && $leaf && $late <= $limit && $::ct_local != 2} {
            # a capture leaf: the count of delay buffers and the leaf's size together that come nearest to
            # the limit without passing it. Counted first and sized after, a leaf already at its slowest
            # size stayed up to one delay buffer (0.145 ns) below the limit (layout of c138618)
            lassign [ct_top_leaf $child_name [expr {$limit - $late}] $pad_delay] count size
            set done [ct_shift $input $count $pad_cell]
            incr moved [expr {abs($done)}]
            set change [ct_set_leaf_size $child_name $size]
            if {$change != 0} {
                incr moved
            }
            set ::ctw_shift($child_name) [expr {$shift + $done * $pad_delay + $change}]
            incr moved [ct_shift_below $child_name $::ctw_shift($child_name) $floor $limit $pad_cell $pad_delay]
            continue
        }
        set count [ct_pad_count $early $late $floor $limit $pad_delay $top]
        # in the closing rounds only leaves gain delay buffers: a buffer in front of a node above them cuts a
        # long net, which the router then lays anew, and moved its branch by up to twice the buffer's delay
        # (layout of this flow at a93d744 with the store branches)
        if {($::ct_local == 1 && $count > 0 && !$leaf) || ($::ct_local == 2 && $count > 0)} {
            set count 0
        }
        set done [ct_shift $input $count $pad_cell]
        incr moved [expr {abs($done)}]
        set ::ctw_shift($child_name) [expr {$shift + $done * $pad_delay}]
        # a capture leaf takes up what is left below the limit by its own size; a leaf after the limit
        # takes its fastest size
        set room [expr {$limit - $late - $done * $pad_delay}]
        if {$leaf && ($top || $room < 0)} {
            set change [ct_size_leaf $child_name $room]
            if {$change != 0} {
                incr moved
                set ::ctw_shift($child_name) [expr {$::ctw_shift($child_name) + $change}]
            }
        }
        if {$done != 0 && ![regexp {^core_d(9|12)_} $child_name]} {
            puts [format "clock_tree: %s, registers from %.3f to %.3f ns after %+.3f above: %+d delay buffers" \
                $child_name $::ctw_earliest($child_name) $::ctw_latest($child_name) $shift $done]
        }
        incr moved [ct_shift_below $child_name $::ctw_shift($child_name) $floor $limit $pad_cell $pad_delay]
    }
    # registers that share their driver with further tree nodes, as beside a repeater towards a far
    # register, cannot wait with the driver: each gets delay buffers of its own
    if {[llength $::ctw_children($name)] > 0 && $name ne "root"} {
        foreach iterm $::ctw_sinks($name) {
            set pin [ct_pin_name $iterm]
            if {[[[$iterm getInst] getMaster] isBlock]} {
                continue
            }
            set late [expr {$::ctw_arrival($pin) + $shift}]
            set done [ct_shift $iterm [ct_pad_count $late $late $floor $limit $pad_delay 0] $pad_cell]
            if {$done != 0} {
                incr moved [expr {abs($done)}]
                puts [format "clock_tree: register %s at %.3f ns beside further nodes: %+d delay buffers" $pin $late $done]
            }
        }
    }
    return $moved
}

# delay of a leaf buffer at each size against the largest, at the slow corner with a leaf's load of up to
# eight registers and their wires (Liberty tables of the kit's slow corner, about 0.05 pF)
array set ct_leaf_delay {sg13g2_buf_16 0.0 sg13g2_buf_8 0.02 sg13g2_buf_4 0.09}

# resizes a leaf buffer to the size whose delay comes nearest to `room` ns more than its present one
# without passing it, or to the fastest size where none fits; returns the change of delay foreseen
proc ct_size_leaf {name room} {
    set inst [[ord::get_db_block] findInst $name]
    set cell [[$inst getMaster] getName]
    if {![info exists ::ct_leaf_delay($cell)]} {
        return 0.0
    }
    set best sg13g2_buf_16
    foreach size [array names ::ct_leaf_delay] {
        set change [expr {$::ct_leaf_delay($size) - $::ct_leaf_delay($cell)}]
        if {$change <= $room + 0.001 && $::ct_leaf_delay($size) > $::ct_leaf_delay($best)} {
            set best $size
        }
    }
    return [ct_set_leaf_size $name $best]
}

# the count of delay buffers (none or more) and the leaf size whose delays together come nearest to `room`
# ns later than the leaf's present arrival without passing it; returns {count size}
proc ct_top_leaf {name room pad_delay} {
    set cell [[[[ord::get_db_block] findInst $name] getMaster] getName]
    if {![info exists ::ct_leaf_delay($cell)]} {
        return [list [expr {int(floor($room / $pad_delay))}] $cell]
    }
    set best [list 0 $cell 0.0]
    foreach size [lsort [array names ::ct_leaf_delay]] {
        set extra [expr {$::ct_leaf_delay($size) - $::ct_leaf_delay($cell)}]
        if {$extra > $room + 0.001} {
            continue
        }
        set count [expr {int(floor(($room - $extra + 0.001) / $pad_delay))}]
        set value [expr {$count * $pad_delay + $extra}]
        if {$value > [lindex $best 2] + 0.001} {
            set best [list $count $size $value]
        }
    }
    return [lrange $best 0 1]
}

# gives a leaf buffer the size named; returns the change of delay foreseen
proc ct_set_leaf_size {name size} {
    set inst [[ord::get_db_block] findInst $name]
    set cell [[$inst getMaster] getName]
    if {$size eq $cell} {
        return 0.0
    }
    $inst swapMaster [ct_master $size]
    lappend ::ct_touched [[$inst findITerm A] getNet] [[$inst findITerm X] getNet]
    return [expr {$::ct_leaf_delay($size) - $::ct_leaf_delay($cell)}]
}

# delay of a store macro's feeder at each size against the largest, at the slow corner with the feeder's
# load of two macro clock pins and their wires (Liberty tables of the kit's slow corner, about 0.1 pF)
array set ct_feeder_delay {sg13g2_buf_16 0.0 sg13g2_buf_8 0.03 sg13g2_buf_4 0.12}

# each store branch (side root at the mux, store node beside the macro, the macro's feeder and the leaves of
# its capture registers) as one: delay buffers in front of the side root move the whole branch so that its
# latest capture leaf comes within one delay buffer below `limit`; each capture leaf then comes as near the
# limit as delay buffers and its size take it (ct_top_leaf); the macro comes `capture_lead` before the
# earliest capture register, but no earlier than `earliest_macro`, which bounds the skew against the
# latest registers, and never less than `min_lead` before it, which its read path needs, by delay buffers in
# front of its feeder and the feeder's size. Where the macro cannot come that
# early, the capture leaves get further delay buffers. Rounded down to the lead, with the capture registers
# in the main tree's leaves, the macros came up to 0.16 ns earlier than wanted and set a skew of 0.715 ns
# (layout of c138618). Returns the number of delay buffers moved
proc ct_place_store_macros {capture_lead min_lead earliest_macro limit pad_cell pad_delay} {
    set block [ord::get_db_block]
    set moved 0
    # capture leaves aimed at the limit itself came up to 0.03 ns after it and were the latest sinks (layout
    # of this flow at a93d744 with the store branches): they aim 0.03 ns below it
    set capture_limit [expr {$limit - 0.03}]
    foreach macro_pin [lsort $::ctw_stores] {
        if {![regexp {^(.*)\.u_ram\.u_macro/B_CLK$} $macro_pin all store]} {
            continue
        }
        set feeder [$block findInst $::ctw_parent($macro_pin)]
        set node $::ctw_parent([$feeder getName])
        set side [$block findInst $::ctw_parent($node)]
        if {![string match side_macro_* [$side getName]]} {
            error "clock_tree: store macro $store is not behind a side root of its own"
        }
        # capture leaves, their earliest and latest capture register now
        array unset leaf_early
        array unset leaf_late
        foreach pin $::ctw_captures($store) {
            set leaf $::ctw_parent($pin)
            if {$::ctw_parent($leaf) ne $node} {
                error "clock_tree: capture register $pin is not on a leaf of its store node $node"
            }
            set arrival $::ctw_arrival($pin)
            if {![info exists leaf_early($leaf)] || $arrival < $leaf_early($leaf)} {
                set leaf_early($leaf) $arrival
            }
            if {![info exists leaf_late($leaf)] || $arrival > $leaf_late($leaf)} {
                set leaf_late($leaf) $arrival
            }
        }
        set latest [lindex [lsort -real [lmap leaf [array names leaf_late] {set leaf_late($leaf)}]] end]
        # the whole branch: its latest capture leaf within one delay buffer below the capture limit
        set count [expr {int(floor(($capture_limit - $latest) / $pad_delay))}]
        if {$::ct_local == 2 && $count > 0} {
            set count 0
        }
        # a branch whose latest capture leaf comes less than half a delay buffer late keeps its delay
        # buffers: losing one for 0.01 ns, three branches' macros came 0.63 ns before the latest register
        # (layout of this flow at a93d744 with the store branches)
        if {$count < 0 && $latest - $capture_limit < $pad_delay / 2} {
            set count 0
        }
        set group [ct_shift [$side findITerm A] $count $pad_cell]
        incr moved [expr {abs($group)}]
        set shift [expr {$group * $pad_delay}]
        # each capture leaf as near the limit as it goes
        set earliest ""
        foreach leaf [lsort [array names leaf_late]] {
            set room [expr {$capture_limit - $leaf_late($leaf) - $shift}]
            set change 0.0
            if {$room >= 0 && $::ct_local != 2} {
                lassign [ct_top_leaf $leaf $room $pad_delay] pads size
                set done [ct_shift [[$block findInst $leaf] findITerm A] $pads $pad_cell]
                incr moved [expr {abs($done)}]
                set change [expr {$done * $pad_delay + [ct_set_leaf_size $leaf $size]}]
            }
            set ::ctw_shift($leaf) [expr {$shift + $change}]
            set early [expr {$leaf_early($leaf) + $::ctw_shift($leaf)}]
            if {$earliest eq "" || $early < $earliest} {
                set earliest $early
            }
        }
        # the macro, by delay buffers in front of its feeder and its size
        set cell [[$feeder getMaster] getName]
        set base [expr {$::ctw_arrival($macro_pin) + $shift - $::ct_feeder_delay($cell)}]
        set wanted [expr {max($earliest - $capture_lead, $earliest_macro)}]
        set highest [expr {$earliest - $min_lead}]
        set best ""
        foreach size [lsort [array names ::ct_feeder_delay]] {
            set raw [expr {($wanted - $base - $::ct_feeder_delay($size)) / $pad_delay}]
            set below [expr {int(floor(($highest - $base - $::ct_feeder_delay($size)) / $pad_delay))}]
            foreach count [list [expr {int(floor($raw))}] [expr {int(ceil($raw))}] $below] {
                set count [expr {min($count, $below)}]
                set value [expr {$base + $::ct_feeder_delay($size) + $count * $pad_delay}]
                set miss [expr {abs($value - $wanted)}]
                if {$best eq "" || $miss < [lindex $best 3] - 0.001} {
                    set best [list $size $count $value $miss]
                }
            }
        }
        lassign $best size count value
        set done [ct_shift [$feeder findITerm A] $count $pad_cell]
        incr moved [expr {abs($done)}]
        if {$size ne $cell} {
            $feeder swapMaster [ct_master $size]
            lappend ::ct_touched [[$feeder findITerm A] getNet] [[$feeder findITerm X] getNet]
            incr moved
        }
        set macro_arrival [expr {$base + $::ct_feeder_delay($size) + $done * $pad_delay}]
        puts [format "clock_tree: store %s: branch %+d delay buffers; capture registers from %.3f ns; macro at %.3f ns, wanted %.3f, at most %.3f: %+d delay buffers, feeder %s" \
            $store $group $earliest $macro_arrival $wanted $highest $done $size]
        # where the feeder has no delay buffers left to lose, the capture leaves wait
        foreach leaf [lsort [array names leaf_early]] {
            set early [expr {$leaf_early($leaf) + $::ctw_shift($leaf)}]
            set count [expr {int(ceil(($macro_arrival + $min_lead - $early - 0.005) / $pad_delay))}]
            if {$count > 0} {
                ct_pad [[$block findInst $leaf] findITerm A] $count $pad_cell
                incr moved $count
                puts [format "clock_tree: capture leaf %s of %s at %.3f ns: +%d delay buffers" $leaf $store $early $count]
            }
        }
    }
    return $moved
}

# balance of the routed core tree on the extracted parasitics loaded: every register and store macro clock
# pin below the net is timed at the slow corner. The target is the arrival by which all but one in a
# thousand registers arrive, at most `latest`. Delay buffers go in front of tree nodes from the top down so
# that every register arrives between `spread` before the target and `margin` before it, the capture
# registers of the store as late as they may (ct_shift_below); then each store macro is placed
# `capture_lead` ahead of its capture registers, but no earlier than `skew` before the latest register
# (or the target, where that is later) and never less than `min_lead` ahead (ct_place_store_macros), which
# is what sets the skew: the macros come earliest. Each delay buffer and each net that it cuts moves its
# branch a little more than foreseen, so that a first round keeps a margin below the target and later
# rounds close in; with `local` 1 only leaves gain delay buffers, with 2 no register's branch does.
# Returns the number of delay buffers added or removed and of buffers resized; the caller places and
# routes them, after ct_destroy_touched_wires.
proc balance_routed_clock {root_net_name store_macro pad_cell pad_delay capture_lead min_lead skew latest margin spread {local 0}} {
    set ::ct_local $local
    foreach name {sinks children latest earliest arrival parent shift top captures} {
        array unset ::ctw_$name
    }
    set ::ctw_registers {}
    set ::ctw_stores {}
    set root [[ord::get_db_block] findNet $root_net_name]
    set ::ctw_sinks(root) {}
    set ::ctw_children(root) {}
    set ::ctw_shift(root) 0.0
    ct_walk $root root
    ct_latest_below root $store_macro
    set registers [lsort -real -index 0 $::ctw_registers]
    set arrivals [lmap register $registers {lindex $register 0}]
    set count [llength $arrivals]
    if {$count == 0} {
        error "clock_tree: no register below $root_net_name"
    }
    set quantile [lindex $arrivals [expr {min($count - 1, int($count * 0.999))}]]
    set target [expr {min($quantile, $latest)}]
    set ::ct_target $target
    puts [format "clock_tree: %d registers from %.3f to %.3f ns, 99.9%% by %.3f ns; target %.3f ns" \
        $count [lindex $arrivals 0] [lindex $arrivals end] $quantile $target]
    foreach register [lrange $registers end-19 end] {
        puts [format "clock_tree: late register %s at %.3f ns" [lindex $register 1] [lindex $register 0]]
    }
    array unset bins
    foreach arrival $arrivals {
        incr bins([expr {int(floor($arrival / 0.05))}])
    }
    foreach bin [lsort -integer [array names bins]] {
        puts [format "clock_tree: registers from %.2f ns: %d" [expr {$bin * 0.05}] $bins($bin)]
    }
    foreach pin [lsort $::ctw_stores] {
        puts [format "clock_tree: store macro pin %s at %.3f ns" $pin $::ctw_arrival($pin)]
    }
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^(trunk|core_d[13]|side_gate|hub_gate|feed_gate|gated\d+_drive)_\d+$} [$inst getName]]} {
            puts [format "clock_tree: node %s output at %s ns" [$inst getName] [ct_arrival "[$inst getName]/X"]]
        }
    }
    # the store's capture registers (STORE.capture*) and their leaves
    foreach macro_pin $::ctw_stores {
        if {[regexp {^(.*)\.u_ram\.u_macro/B_CLK$} $macro_pin all store]} {
            set ::ctw_captures($store) {}
            foreach pin [array names ::ctw_arrival] {
                if {[string first "$store.capture" $pin] == 0} {
                    lappend ::ctw_captures($store) $pin
                    set ::ctw_top($::ctw_parent($pin)) 1
                }
            }
            if {[llength $::ctw_captures($store)] == 0} {
                error "clock_tree: no capture register of $store"
            }
        }
    }
    puts "clock_tree: [array size ::ctw_top] leaves of capture registers"
    set moved [ct_shift_below root 0.0 [expr {$target - $spread}] [expr {$target - $margin}] $pad_cell $pad_delay]
    # the store branches follow the latest register as it is now, where that lies after the target: their
    # capture registers come just below it and their macros within `skew` of it. Held to the target while
    # the latest registers came 0.07 ns after it, two store branches lost a delay buffer in the last round
    # and their macros came 0.76 ns before the latest register (layout of this flow at a93d744 with the
    # store branches)
    set top_arrival [expr {max($target, [lindex $arrivals end])}]
    incr moved [ct_place_store_macros $capture_lead $min_lead [expr {$top_arrival - $skew}] [expr {$top_arrival - $margin}] $pad_cell $pad_delay]
    puts "clock_tree: $moved delay buffers moved"
    return $moved
}

# setup misses mended by the clock, on the routed layout with its parasitics loaded: the leaf buffer that
# clocks each failing path's capturing register gets one delay buffer of `pad_delay` in front of it, or,
# where that cannot be, the leaf of its launching register loses one that it has. Either only where every
# register on that leaf keeps `hold_margin` or `setup_margin` ns of slack beyond the buffer's delay on the
# checks that the move worsens (hold at inputs and setup of launched paths for a later clock, setup at inputs and hold of
# launched paths for an earlier one), and stays within `latest` ns of clock arrival at the slow corner.
# Returns the number of leaves moved
proc ct_leaf_of {inst} {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || $clock eq "" || [$clock getNet] eq "NULL"} {
        return ""
    }
    foreach term [[$clock getNet] getITerms] {
        if {[$term isOutputSignal] && [string match sg13g2_buf_* [[[$term getInst] getMaster] getName]]} {
            return [[$term getInst] getName]
        }
    }
    return ""
}

# why a leaf may not move by `shift` ns (positive: later), or "" where it may
proc ct_leaf_blocked {name shift hold_margin setup_margin latest} {
    set leaf [[ord::get_db_block] findInst $name]
    foreach term [[[$leaf findITerm X] getNet] getITerms] {
        if {[$term isOutputSignal]} {
            continue
        }
        set inst [$term getInst]
        if {[[$inst getMaster] isBlock] || [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            return "drives [$inst getName]"
        }
        set arrival [ct_arrival [ct_pin_name $term]]
        if {$arrival eq "" || $arrival + $shift > $latest} {
            return "[ct_pin_name $term] at $arrival ns"
        }
        foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
            if {[get_property $pin lib_pin_name] eq "CLK"} {
                continue
            }
            set input [expr {[get_property $pin direction] eq "input"}]
            # a later clock worsens hold at inputs and setup after outputs; an earlier one the others
            set check [expr {$input == ($shift > 0) ? "slack_min" : "slack_max"}]
            set margin [expr {$check eq "slack_min" ? $hold_margin : $setup_margin}]
            set slack [get_property $pin $check]
            if {$slack ne "" && [string is double -strict $slack] && $slack < abs($shift) + $margin} {
                return "[get_full_name $pin] with $slack ns"
            }
        }
    }
    return ""
}

proc skew_repair {pad_cell pad_delay hold_margin setup_margin latest} {
    set total 0
    set done {}
    # twice, the second time on the timing of the first's moves (the timer estimates the nets that they cut)
    for {set pass 1} {$pass <= 2} {incr pass} {
        set moved [ct_skew_pass $pad_cell $pad_delay $hold_margin $setup_margin $latest done]
        incr total $moved
        if {$moved == 0} {
            break
        }
    }
    return $total
}

proc ct_skew_pass {pad_cell pad_delay hold_margin setup_margin latest done_name} {
    upvar $done_name done
    set block [ord::get_db_block]
    set moved 0
    foreach end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
        set pin [get_property $end endpoint]
        set start [get_property $end startpoint]
        if {[get_property $pin is_port] || [get_property $start is_port]} {
            continue
        }
        set capture [ct_leaf_of [[sta::sta_to_db_pin $pin] getInst]]
        set launch [ct_leaf_of [[sta::sta_to_db_pin $start] getInst]]
        if {$capture eq "" || $capture in $done || $launch in $done} {
            continue
        }
        set reason [ct_leaf_blocked $capture $pad_delay $hold_margin $setup_margin $latest]
        if {$reason eq ""} {
            ct_pad [[$block findInst $capture] findITerm A] 1 $pad_cell
            lappend done $capture
            incr moved
            puts "skew_repair: [get_full_name $pin]: its leaf $capture delayed by one delay buffer"
            continue
        }
        set why "leaf $capture kept: $reason"
        if {$launch ne ""} {
            set reason [ct_leaf_blocked $launch -$pad_delay $hold_margin $setup_margin $latest]
            if {$reason eq ""} {
                if {[ct_unpad [[$block findInst $launch] findITerm A] 1] == 1} {
                    lappend done $launch
                    incr moved
                    puts "skew_repair: [get_full_name $pin]: $why; the launching leaf $launch one delay buffer earlier"
                    continue
                }
                set reason "no delay buffer in front of it"
            }
            append why "; launching leaf $launch kept: $reason"
        }
        puts "skew_repair: [get_full_name $pin]: $why"
    }
    if {$moved > 0} {
        global_connect
    }
    puts "skew_repair: $moved leaves moved"
    return $moved
}
