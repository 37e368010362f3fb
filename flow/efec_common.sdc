# clocks
create_clock -name rx3_clk -period 7.4388 [get_ports rx3_clk]
create_clock -name rx2_clk -period 28.84 [get_ports rx2_clk]
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]

set_clock_uncertainty -setup 0.22316 [get_clocks rx3_clk]
set_clock_uncertainty -setup 0.8652 [get_clocks rx2_clk]
set_clock_uncertainty -setup 1.2 [get_clocks {scan_clk ring_clk}]
set_clock_uncertainty -hold 0.05 [all_clocks]

# mode selection, with efec_mode set by the mode's own file
# each glitch-free mux passes one clock in a mode, so the closed side's gate output is held at 0
# and exactly one source clock reaches core_clk and ring_domain_clk.
# a gate that is not found stops the read, since every clock would then reach both trees unnoticed.
proc mux_gate {name} {
    set pins [get_pins -quiet u_clock_reset.$name/GCLK]
    if {![llength $pins]} {
        error "no clock mux gate u_clock_reset.$name"
    }
    return $pins
}

if {$efec_mode eq "otu3"} {
    # mode_otu3 high: the line mux keeps rx2_clk out
    set_case_analysis 0 [mux_gate u_line_mux.u_gate_b]
} else {
    # otu2 passes rx2_clk, and scan tests run with mode_otu3 high, so shift passes rx3_clk at the line mux
    set_case_analysis 0 [mux_gate u_line_mux.u_gate_[expr {$efec_mode eq "otu2" ? "a" : "b"}]]
}
if {$efec_mode eq "shift"} {
    # scan_mode high: core and ring domains take scan_clk, their functional sides are closed
    set_case_analysis 1 [get_ports scan_mode]
    set_case_analysis 0 [mux_gate u_core_mux.u_gate_a]
    set_case_analysis 0 [mux_gate u_ring_mux.u_gate_a]
    # scan_en is left free, so that its paths to the shift enables, clock gates, input gating and mux gates are
    # timed against scan_clk. The capture paths that it opens are timed at scan_clk's period here, while the
    # capture pulse itself runs through the functional tree and is timed in otu3 and otu2.
    # the tester holds both reset pins high through a pattern, so the bypassed resets carry no edge while shifting
    set_case_analysis 1 [get_ports {rst_n ring_rst_n}]
} else {
    # functional modes: scan_mode and scan_en are low, so the scan sides of both muxes are closed
    set_case_analysis 0 [get_ports scan_mode]
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [mux_gate u_core_mux.u_gate_b]
    set_case_analysis 0 [mux_gate u_ring_mux.u_gate_b]
}

# each load of an input, past its buffers and inverters, is a gate whose other input comes from scan_en
# through buffers and inverters alone: {gate input output} for each
proc scan_driver_is_enable {pin} {
    for {set depth 0} {$depth < 100} {incr depth} {
        set net [get_nets -of_objects $pin]
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {![llength $driver]} {
            return [expr {[get_full_name $net] eq "scan_en"}]
        }
        set cell [get_cells -of_objects $driver]
        if {![regexp {^sg13g2_(buf|inv|dlygate)} [get_property $cell ref_name]]} {
            return 0
        }
        set pin [get_pins -of_objects $cell -filter "direction == input"]
    }
    return 0
}
proc scan_gate_arcs {port} {
    set arcs {}
    # a port's net bears its name
    set loads [get_pins -of_objects [get_nets $port] -filter "direction == input"]
    while {[llength $loads]} {
        set load [lindex $loads 0]
        set loads [lrange $loads 1 end]
        set cell [get_cells -of_objects $load]
        set output [get_pins -of_objects $cell -filter "direction == output"]
        if {![llength $output]} {
            # antenna diode
            continue
        }
        if {[regexp {^sg13g2_(buf|inv|dlygate)} [get_property $cell ref_name]]} {
            lappend loads {*}[get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]
            continue
        }
        set enabled 0
        foreach other [get_pins -of_objects $cell -filter "direction == input"] {
            if {[get_full_name $other] ne [get_full_name $load] && [scan_driver_is_enable $other]} {
                set enabled 1
            }
        }
        if {!$enabled || [llength $output] != 1} {
            error "no scan_en gate for $port at [get_full_name $cell]"
        }
        lappend arcs [get_full_name $cell] [get_property $load lib_pin_name] [get_property $output lib_pin_name]
    }
    return $arcs
}

# drive, load and derates
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

source /opt/signoff/sdc.tcl

# scan ports
# the tester shifts at the chip's pins, so scan_in and scan_out keep 40% of scan_clk against the pin in every mode
set_input_delay -clock scan_clk -max 16.0 [get_ports {scan_in[*]}]
set_input_delay -clock scan_clk -min 0.0 [get_ports {scan_in[*]}]
set_output_delay -clock scan_clk -max 16.0 [get_ports {scan_out[*]}]
set_output_delay -clock scan_clk -min 0.0 [get_ports {scan_out[*]}]

if {$efec_mode eq "shift"} {
    # every other port at 40% of scan_clk against the pin as well
    set shift_inputs [get_ports {rx_data[*] rx_sof ring_in_data[*] ring_in_valid scan_en}]
    set shift_outputs [get_ports {tx_data[*] tx_sof ring_out_data[*] ring_out_valid}]
    set_input_delay -clock scan_clk -max 16.0 $shift_inputs
    set_input_delay -clock scan_clk -min 0.0 $shift_inputs
    set_output_delay -clock scan_clk -max 16.0 $shift_outputs
    set_output_delay -clock scan_clk -min 0.0 $shift_outputs

    # scan_en also starts the capture pulse of each mux through a two-flop synchronizer on the line clock or
    # ring_clk. The bound counts from the scan_clk edge, 16 ns in which the tester may move the pin and 10 ns
    # for the block's own buffers.
    set_max_delay -ignore_clock_latency 26.0 -from [get_ports scan_en] -to [get_clocks {rx3_clk ring_clk}]

    # the line and ring inputs reach their registers only through gates that scan_en holds at 0, and scan_clk
    # clocks those registers only while scan_en is high, so each input's arc through its gate is disabled
    # here. The gates' arcs from scan_en stay timed. A gate not found stops the read.
    foreach port [get_ports {rx_data[*] rx_sof ring_in_data[*] ring_in_valid}] {
        foreach {gate from to} [scan_gate_arcs [get_full_name $port]] {
            set_disable_timing -from $from -to $to [get_cells $gate]
        }
    }
} else {
    # line interface
    set line_period [expr {$efec_mode eq "otu2" ? 28.84 : 7.4388}]
    set line [at_mean_arrival [expr {$efec_mode eq "otu2" ? "rx2_clk" : "rx3_clk"}]]
    set_input_delay {*}$line -max [expr {0.45 * $line_period}] [get_ports {rx_data[*] rx_sof}]
    set_input_delay {*}$line -min 0.0 [get_ports {rx_data[*] rx_sof}]

    # transmit interface
    set_output_delay {*}$line -max [expr {0.40 * $line_period}] [get_ports {tx_data[*] tx_sof}]
    set_output_delay {*}$line -min 0.0 [get_ports {tx_data[*] tx_sof}]

    # register ring
    set ring [at_mean_arrival ring_clk]
    set_input_delay {*}$ring -max 16.0 [get_ports {ring_in_data[*] ring_in_valid}]
    set_input_delay {*}$ring -min 0.0 [get_ports {ring_in_data[*] ring_in_valid}]
    set_output_delay {*}$ring -max 16.0 [get_ports {ring_out_data[*] ring_out_valid}]
    set_output_delay {*}$ring -min 0.0 [get_ports {ring_out_data[*] ring_out_valid}]

    # each chain ends on a line or ring clock register, whose value at scan_out nobody reads in these modes,
    # so that crossing to scan_clk gets a loose bound of one scan_clk period
    set_max_delay -ignore_clock_latency 40.0 -to [get_ports {scan_out[*]}]

    # scan_in reaches only the scan data pins of the chains' first flops, which the flops take only while
    # scan_en is high; scan_en is held low in these modes, so the crossing from scan_clk gets a loose bound of
    # one scan_clk period and no hold check
    set_max_delay -ignore_clock_latency 40.0 -from [get_ports {scan_in[*]}]
    set_false_path -hold -from [get_ports {scan_in[*]}]
}

# asynchronous inputs
# the resets assert asynchronously and are released through synchronizers, and mode_otu3 is sampled only by
# the clock muxes' synchronizers. The bound keeps each within one cycle of the fastest clock that samples it.
set async_inputs [get_ports {rst_n ring_rst_n mode_otu3}]
set_max_delay -ignore_clock_latency 7.0 -from $async_inputs
set_false_path -hold -from $async_inputs

# crossings
# the clock muxes' handshakes and the ring to core request, acknowledge and held data all pass two-flop
# synchronizers. A bound below the fastest period keeps held data ahead of the qualifier that releases it.
set clocks {rx3_clk rx2_clk scan_clk ring_clk}
foreach from $clocks {
    foreach to $clocks {
        if {$from ne $to} {
            set_max_delay -ignore_clock_latency 7.0 -from [get_clocks $from] -to [get_clocks $to]
            set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
        }
    }
}
