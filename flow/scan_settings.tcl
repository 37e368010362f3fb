# scan settings
# the clock muxes' select registers and the capture pulse controller stay off the chains,
# because scan_mode forces them and they clock the chains themselves
set scan_exclude {*u_clock_reset.u_line_mux.* *u_clock_reset.u_core_mux.* *u_clock_reset.u_ring_mux.*}
set scan_chains 16
