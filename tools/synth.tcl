# synthesis of efec with gatesyn; called from tools/tools.mk
# env: SYNTH_OUT, SYNTH_FILES, SYNTH_SDC, CHIEN_POSITIONS, SYNTH_THREADS, TECH_LEF, STD_LEF, SLOW_LIB, MACRO_LEFS, MACRO_SLOW_LIBS

set out $::env(SYNTH_OUT)
file mkdir $out
set_thread_count $::env(SYNTH_THREADS)

# libraries, macros last since the first file sets the units
read_liberty $::env(SLOW_LIB)
foreach lib $::env(MACRO_SLOW_LIBS) {
    read_liberty $lib
}
read_lef -tech $::env(TECH_LEF)
read_lef -library $::env(STD_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef -library $lef
}

# cells kept out of mapping
# the clock gate, lockup latch and delay cells are instantiated by hand where needed
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_dllrq_1 sg13g2_dlygate4sd* sg13g2_sdf* sg13g2_ebufn_* sg13g2_einvn_*}

# registers stay as written, so the register-level checks and the scan swap see each one
set_memory_limit 16384
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_slang -sv -top efec -G CHIEN_POSITIONS=$::env(CHIEN_POSITIONS) {*}$::env(SYNTH_FILES)
link_design efec
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -effort medium -stages $out/stages

report_results
stat
write_netlist -flat $out/synth.v
report_checks -path_count 20
