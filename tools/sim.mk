# four-state simulations in poppy, included by the Makefile
# each run must end on BENCH PASS; poppy exits 1 on $error, $fatal or a failed assertion

SIM ?= poppy
SIM_OPTIONS := --timescale 1ns/100fs
SIM_OUT := build/clocking

CLOCKING_RTL := rtl/clock_reset.sv rtl/glitch_free_mux.sv rtl/sync_two_flop.sv rtl/reset_sync.sv
CELL_MODELS := tb/cells/sg13g2_slgcp_1.sv tb/cells/sg13g2_lgcp_1.sv tb/cells/sg13g2_or2_1.sv tb/cells/sg13g2_mux2_1.sv
CLOCKING_BENCHES := clock_switch_tb reset_length_tb scan_capture_tb

# run one bench: $(1) top, $(2) files, $(3) options, $(4) log suffix
define run_sim
	@mkdir -p $(SIM_OUT)
	$(SIM) sim $(SIM_OPTIONS) $(3) --top $(1) $(2) > $(SIM_OUT)/$(1)$(4).log 2>&1 || (tail -20 $(SIM_OUT)/$(1)$(4).log; false)
	@tail -1 $(SIM_OUT)/$(1)$(4).log | grep -qx 'BENCH PASS' || (echo "$(1)$(4): no BENCH PASS"; false)
	@echo "$(1)$(4): pass"
endef

.PHONY: sim-clocking sim-xprop $(CLOCKING_BENCHES:%=sim-%)

sim-clocking: $(CLOCKING_BENCHES:%=sim-%) sim-reset_length_random

$(CLOCKING_BENCHES:%=sim-%): sim-%:
	$(call run_sim,$*,$(CLOCKING_RTL) $(CELL_MODELS) tests/clocking/clock_watch.sv tests/clocking/$*.sv,--seed 1)

# the reset bench again from random register contents
.PHONY: sim-reset_length_random
sim-reset_length_random:
	$(call run_sim,reset_length_tb,$(CLOCKING_RTL) $(CELL_MODELS) tests/clocking/clock_watch.sv tests/clocking/reset_length_tb.sv,--seed 7 --two-state=random:7 --two-state-module clock_reset,_random)

# whole block from unknown state: no control output may be unknown after reset
SRAM_MODELS := $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/, \
	RM_IHPSG13_2P_512x32_c2_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	RM_IHPSG13_1P_256x32_c2_bm_bist.v RM_IHPSG13_1P_core_behavioral_bm_bist.v)
BLOCK_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

sim-xprop: sim-reset-release
	$(call run_sim,efec_xprop_tb,$(BLOCK_RTL) $(CELL_MODELS) $(SRAM_MODELS) tests/clocking/efec_xprop_tb.sv,--seed 1 -notimingchecks)

# line clock edges from the rise of rst_n to the last unit release and to the first sampled word, in both
# modes over 25 phases of the rise. UNIT_RELEASE_EDGE and FIRST_WORD_EDGE set other figures than the
# documented 14 and 15, and such a run is logged apart.
UNIT_RELEASE_EDGE ?= 14
FIRST_WORD_EDGE ?= 15
RESET_RELEASE_LOG := $(if $(filter-out 14_15,$(UNIT_RELEASE_EDGE)_$(FIRST_WORD_EDGE)),_$(UNIT_RELEASE_EDGE)_$(FIRST_WORD_EDGE))
.PHONY: sim-reset-release
sim-reset-release:
	$(call run_sim,efec_reset_release_tb,$(BLOCK_RTL) $(CELL_MODELS) $(SRAM_MODELS) tests/clocking/clock_watch.sv \
		tests/clocking/efec_reset_release_tb.sv,--seed 1 -notimingchecks --threads 2 --build-threads 2 \
		-DUNIT_RELEASE_EDGE=$(UNIT_RELEASE_EDGE) -DFIRST_WORD_EDGE=$(FIRST_WORD_EDGE),$(RESET_RELEASE_LOG))

# the clock switch run on the final netlist (design review R6), with the kit's cell models (tools/scan.mk)
# and SRAM models; the netlist's clock tree is timed by sign-off, so its cells run without delays here
NETLIST_CLOCKING ?= $(BUILD)/6_final.v
.PHONY: sim-netlist-clocking
sim-netlist-clocking: $(NETLIST_CLOCKING)
	$(call run_sim,netlist_clock_switch_tb,tests/clocking/clock_watch.sv tests/clocking/netlist_clock_switch_tb.sv \
		$(NETLIST_CLOCKING) $(KIT_CELL_MODELS)/sg13g2_stdcell.v $(KIT_CELL_MODELS)/sg13g2_udp.v $(SRAM_MODELS),\
		-nospecify --seed 1 --threads 4 --build-threads 4)

# the testbench runs again in poppy with internal checks that sign-off's bench may not hold
# (tb/fold_bus_check.svh, included with FOLD_BUS_CHECK); a run passes on BENCH PASS and no BENCH FAIL
BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
BENCH_TESTS := $(shell python3 -c 'import json; print(" ".join(a.split("=", 1)[1] for a in json.load(open("design.json"))["bench"]["plusargs"]))')
BENCH_RTL ?= $(BLOCK_RTL)
BENCH_OUT ?= build/bench_internal
.PHONY: bench-internal $(BENCH_TESTS:%=bench-internal-%)
bench-internal: $(BENCH_TESTS:%=bench-internal-%)
$(BENCH_TESTS:%=bench-internal-%): bench-internal-%:
	@mkdir -p $(BENCH_OUT)
	$(SIM) sim --timescale 1ns/1ps --seed 1 -notimingchecks --threads 2 --build-threads 2 -DFOLD_BUS_CHECK -Itb \
		--top efec_tb $(SRAM_MODELS) $(wildcard tb/cells/*.sv) $(BENCH_RTL) $(BENCH_FILES) +test=$* +period_ns=7.4388 \
		> $(BENCH_OUT)/$*.log 2>&1 || (tail -20 $(BENCH_OUT)/$*.log; false)
	@grep -qx 'BENCH PASS' $(BENCH_OUT)/$*.log || (grep -m5 'BENCH FAIL' $(BENCH_OUT)/$*.log; echo "bench-internal $*: no BENCH PASS"; false)
	@! grep -m5 'BENCH FAIL' $(BENCH_OUT)/$*.log || (echo "bench-internal $*: BENCH FAIL"; false)
	@echo "bench-internal $*: pass"

# the capacity run with the block and the testbench built at the block's own P of 40 and at both ends of the
# specified range of P, where a load of P/320 of the inner codewords must be corrected in full
BENCH_POSITIONS := 40 96 320
.PHONY: bench-positions $(BENCH_POSITIONS:%=bench-positions-%)
bench-positions: $(BENCH_POSITIONS:%=bench-positions-%)
# the block is built from a copy of efec.sv whose default P is changed, since sign-off's bench keeps to a
# plain instance
$(BENCH_POSITIONS:%=bench-positions-%): bench-positions-%:
	@mkdir -p $(BENCH_OUT)/positions_$*
	sed 's/parameter int CHIEN_POSITIONS = [0-9]*/parameter int CHIEN_POSITIONS = $*/' rtl/efec.sv > $(BENCH_OUT)/positions_$*/efec.sv
	@grep -q 'parameter int CHIEN_POSITIONS = $*$$' $(BENCH_OUT)/positions_$*/efec.sv || (echo "bench-positions $*: block not built at P = $*"; false)
	$(SIM) sim --timescale 1ns/1ps --seed 1 -notimingchecks --threads 2 --build-threads 2 -DFOLD_BUS_CHECK \
		-DBENCH_CHIEN_POSITIONS=$* -Itb --top efec_tb $(SRAM_MODELS) $(wildcard tb/cells/*.sv) \
		$(patsubst rtl/efec.sv,$(BENCH_OUT)/positions_$*/efec.sv,$(BENCH_RTL)) $(BENCH_FILES) \
		+test=capacity +period_ns=7.4388 > $(BENCH_OUT)/capacity_$*.log 2>&1 || (tail -20 $(BENCH_OUT)/capacity_$*.log; false)
	@grep -q 'CHIEN_POSITIONS $*$$' $(BENCH_OUT)/capacity_$*.log || (echo "bench-positions $*: testbench not built at P = $*"; false)
	@grep -qx 'BENCH PASS' $(BENCH_OUT)/capacity_$*.log || (grep -m5 'BENCH FAIL' $(BENCH_OUT)/capacity_$*.log; echo "bench-positions $*: no BENCH PASS"; false)
	@! grep -m5 'BENCH FAIL' $(BENCH_OUT)/capacity_$*.log || (echo "bench-positions $*: BENCH FAIL"; false)
	@echo "bench-positions $*: pass"
