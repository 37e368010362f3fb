# pins by edge
# line bus and both line clocks on the west edge in bit order with the clocks at its centre,
# the transmit bus mirrored on the east edge, ring, scan, reset and mode pins on the north edge

set pin_pitch 3.36
set pin_depth 1.0
set pin_width 0.3
set middle [expr {$die_height / 2}]

proc edge_pin {name layer x y} {
    global pin_width pin_depth
    if {$layer eq "Metal3"} {
        place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary -pin_size [list $pin_depth $pin_width]
    } else {
        place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary -pin_size [list $pin_width $pin_depth]
    }
}

# west: rx_data[319] at the top, rx_data[0] at the bottom, clocks and frame start between the halves
set west_pins {}
for {set bit 319} {$bit >= 160} {incr bit -1} {
    lappend west_pins "rx_data\[$bit\]"
}
lappend west_pins rx_sof rx3_clk rx2_clk
for {set bit 159} {$bit >= 0} {incr bit -1} {
    lappend west_pins "rx_data\[$bit\]"
}
set y [expr {$middle + ([llength $west_pins] - 1) * $pin_pitch / 2}]
foreach name $west_pins {
    edge_pin $name Metal3 0 [expr {round($y / 0.42) * 0.42 + 0.21}]
    set y [expr {$y - $pin_pitch}]
}

# east: the transmit bus in the same order
set east_pins {}
for {set bit 319} {$bit >= 160} {incr bit -1} {
    lappend east_pins "tx_data\[$bit\]"
}
lappend east_pins tx_sof
for {set bit 159} {$bit >= 0} {incr bit -1} {
    lappend east_pins "tx_data\[$bit\]"
}
set y [expr {$middle + ([llength $east_pins] - 1) * $pin_pitch / 2}]
foreach name $east_pins {
    edge_pin $name Metal3 $die_width [expr {round($y / 0.42) * 0.42 + 0.21}]
    set y [expr {$y - $pin_pitch}]
}

# north: ring pins over the key-equation strip, scan and mode pins west of them
set north_pins {rst_n mode_otu3 scan_mode scan_en scan_clk}
for {set bit 0} {$bit < 16} {incr bit} {
    lappend north_pins "scan_in\[$bit\]" "scan_out\[$bit\]"
}
lappend north_pins ring_clk ring_rst_n ring_in_valid ring_out_valid
for {set bit 0} {$bit < 16} {incr bit} {
    lappend north_pins "ring_in_data\[$bit\]" "ring_out_data\[$bit\]"
}
set north_pitch 6.72
set x [expr {$die_width / 2 - ([llength $north_pins] - 1) * $north_pitch / 2}]
foreach name $north_pins {
    edge_pin $name Metal2 [expr {round($x / 0.48) * 0.48 + 0.24}] $die_height
    set x [expr {$x + $north_pitch}]
}
