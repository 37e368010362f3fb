# scan settings
# the clock muxes' select registers and the capture pulse controller stay off the chains,
# because scan_mode forces them and they clock the chains themselves
set scan_exclude {*clock_select* *capture_control*}
set scan_chains 16
