# laypnr's own settings for steps of the layout flow, beyond OpenROAD's commands. tools.mk names this file to
# every stage (FLOW_TOOL_SETTINGS); flow/setup.tcl sources it, and a stage calls 'tool_step NAME' where a
# step may take settings. A step without a proc here runs on OpenROAD's commands alone.

# setup repair on the routed layout. At its default prices laypnr stopped the otu3 repair 0.04 ns short
# (sign-off: 0.10 ns) with 56% of the core free, telling that further steps gained less than they cost
# (RSZ-9933). Cell area counts for little on this core, so speed is priced at 20% of area for 1% of period,
# within the 10 to 30 that laypnr's guide gives for a core with room.
proc tool_step_eco_setup {} {
    set_opt_config -area_per_period 20
}
