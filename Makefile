# efec: RTL to GDS
# stages are redone when the content of their inputs changes (stamps under build/stamps)

# the sizing parameter is the RTL's own default, so that every tool sees the design as the testbench does
CHIEN_POSITIONS := $(shell sed -n 's/.*parameter int CHIEN_POSITIONS = \([0-9]*\).*/\1/p' rtl/efec.sv)
BUILD := build/efec
STAMPS := build/stamps

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
UNITS := line_input line_store bch_decoder rs_decoder merge_stats reencoder error_injector ring_node ring_core_access clock_reset

PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
TECH_LEF := $(PLATFORM)/lef/sg13g2_tech.lef
STD_LEF := $(PLATFORM)/lef/sg13g2_stdcell.lef
SLOW_LIB := $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
MACROS := RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
MACRO_LEFS := $(foreach m,$(MACROS),$(SRAM)/lef/$(m).lef)
MACRO_SLOW_LIBS := $(foreach m,$(MACROS),$(SRAM)/lib/$(m)_slow_1p08V_125C.lib)
SYNTH_SDC := flow/efec_otu3.sdc
SDC_FILES := $(wildcard flow/*.sdc)

SCAN_NETLIST ?= $(BUILD)/6_final.v
# the chip's feed points for sign-off's IR drop, generated from the final layout and committed
POWER_SOURCES ?= signoff/efec_power.toml
include tools/tools.mk
include tools/sim.mk
include tools/equivalence.mk
include tools/scan.mk

.PHONY: ci-bench ci-gatesim ci-equivalence eco scan-sim views all ci lint model-test unit-test bench synth floorplan place cts route final check-floorplan check-route injector-check signoff early clean FORCE
all: final

# content stamps
$(STAMPS)/rtl: FORCE
	@scripts/content_stamp.sh $@ $(RTL_FILES) design.json
$(STAMPS)/sdc: FORCE
	@scripts/content_stamp.sh $@ $(SDC_FILES)
$(STAMPS)/synth_script: FORCE
	@scripts/content_stamp.sh $@ tools/synth.tcl tools/tools.mk Makefile
$(STAMPS)/floorplan_scripts: FORCE
	@scripts/content_stamp.sh $@ flow/setup.tcl flow/floorplan.tcl flow/pins.tcl flow/pdn.tcl flow/scan_swap.tcl flow/scan_settings.tcl
$(STAMPS)/place_scripts: FORCE
	@scripts/content_stamp.sh $@ flow/place.tcl flow/scan_stitch.tcl
$(STAMPS)/cts_scripts: FORCE
	@scripts/content_stamp.sh $@ flow/cts.tcl flow/cts_balance.tcl flow/clock_tree.tcl
$(STAMPS)/route_scripts: FORCE
	@scripts/content_stamp.sh $@ flow/route.tcl
$(STAMPS)/eco_scripts: FORCE
	@scripts/content_stamp.sh $@ flow/eco_shift.tcl flow/eco.tcl $(PNR_SETTINGS)
$(STAMPS)/final_scripts: FORCE
	@scripts/content_stamp.sh $@ flow/final.tcl scripts/merge_gds.py scripts/power_sources.py
$(STAMPS)/view_scripts: FORCE
	@scripts/content_stamp.sh $@ flow/views.tcl

# synthesis
synth: $(BUILD)/synth/synth.v
$(BUILD)/synth/synth.v: $(STAMPS)/rtl $(STAMPS)/sdc $(STAMPS)/synth_script
	mkdir -p $(BUILD)/synth
	$(call run_synthesis,$(BUILD)/synth)

# layout stages, each saving its database
floorplan: $(BUILD)/2_floorplan.odb
$(BUILD)/2_floorplan.odb: $(BUILD)/synth/synth.v $(STAMPS)/floorplan_scripts
	mkdir -p $(BUILD)/reports $(BUILD)/logs
	$(call run_stage,flow/floorplan.tcl,$(BUILD)/logs/2_floorplan.log)

place: $(BUILD)/3_place.odb
$(BUILD)/3_place.odb: $(BUILD)/2_floorplan.odb $(STAMPS)/place_scripts
	$(call run_stage,flow/place.tcl,$(BUILD)/logs/3_place.log)

$(BUILD)/3_place.def $(BUILD)/3_place.v: $(BUILD)/3_place.odb ;

cts: $(BUILD)/4_cts.odb
$(BUILD)/4_cts.odb: $(BUILD)/3_place.odb $(STAMPS)/cts_scripts
	$(call run_stage,flow/cts.tcl,$(BUILD)/logs/4_cts.log)
	$(call run_stage,flow/cts_balance.tcl,$(BUILD)/logs/4_cts_balance.log)

route: $(BUILD)/5_route.odb
$(BUILD)/5_route.odb: $(BUILD)/4_cts.odb $(STAMPS)/route_scripts
	$(call run_stage,flow/route.tcl,$(BUILD)/logs/5_route.log)

$(BUILD)/5_route_summary.txt: $(BUILD)/5_route.odb ;
$(BUILD)/6_final.v: $(BUILD)/6_final.def ;

# scripted ECO on the routed database: shift-mode hold, port buffers, last setup and hold of otu3
eco: $(BUILD)/5_route_eco.odb
$(BUILD)/5_route_eco.odb: $(BUILD)/5_route.odb $(STAMPS)/eco_scripts
	$(call run_stage,flow/eco_shift.tcl,$(BUILD)/logs/5_eco_shift.log)
	$(call run_stage,flow/eco.tcl,$(BUILD)/logs/5_eco.log)

final: $(BUILD)/6_final.def
$(BUILD)/6_final.def: $(BUILD)/5_route_eco.odb $(STAMPS)/final_scripts
	$(call run_stage,flow/final.tcl,$(BUILD)/logs/6_final.log)
	$(PYTHON_EXE) scripts/merge_gds.py $(BUILD)/6_final.def $(BUILD)/6_final.gds
	python3 scripts/power_sources.py $(BUILD)/6_final.def $(POWER_SOURCES)

# Liberty timing views of the routed block, one session for each mode and corner
VIEW_MODES := otu3 otu2 shift
VIEW_CORNERS := slow typ fast
VIEW_CORNER_NAMES := slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C
view_file = $(BUILD)/views/efec_$(1)_$(patsubst $(2):%,%,$(filter $(2):%,$(VIEW_CORNER_NAMES))).lib
VIEW_FILES := $(foreach m,$(VIEW_MODES),$(foreach c,$(VIEW_CORNERS),$(call view_file,$(m),$(c))))
views: $(VIEW_FILES)
define view_rule
$(call view_file,$(1),$(2)): $(BUILD)/6_final.def $(STAMPS)/view_scripts $(STAMPS)/sdc
	mkdir -p $(BUILD)/views
	export VIEW_MODE=$(1) VIEW_CORNER=$(2); $$(call run_stage,flow/views.tcl,$(BUILD)/logs/7_view_$(1)_$(2).log)
endef
$(foreach m,$(VIEW_MODES),$(foreach c,$(VIEW_CORNERS),$(eval $(call view_rule,$(m),$(c)))))

# checks
lint:
	tests/lint.sh

model-test:
	python3 -m pytest -q tests/model

check-floorplan: $(BUILD)/3_place.def
	python3 scripts/check_floorplan.py $(BUILD)/3_place.def flow/setup.tcl $(TECH_LEF) $(STD_LEF) $(MACRO_LEFS)

unit-test:
	tests/unit/ring/run.sh
	tests/unit/reencoder/run.sh
	tests/unit/inner/run.sh
	tests/unit/outer/run.sh

bench:
	signoff run signoff/efec.toml --only lock,design,bench,mutants --out build/signoff-bench

early: $(BUILD)/3_place.def
	signoff run signoff/efec.toml --early $(BUILD)/3_place.def

check-route: $(BUILD)/6_final.def
	python3 scripts/check_route.py $(BUILD)/reports/6_final_summary.txt signoff/pending \
	    $(BUILD)/reports/6_final_setup.rpt $(BUILD)/reports/6_final_hold.rpt

# every error injector register of both netlists against the RTL, from every state, paired by slot
injector-check: final
	python3 scripts/injector_next_state.py $(BUILD)/synth/synth.v
	python3 scripts/injector_next_state.py $(BUILD)/6_final.v

# scan shift through every chain, four-state and two-state
scan-sim: scan-sim-four-state
	tests/scan/run.sh $(SCAN_NETLIST)

# continuous integration: the test command of the README
ci: ci-bench bench-internal bench-positions model-test sim-clocking sim-xprop check-floorplan early final views check-route injector-check ci-equivalence ci-gatesim scan-sim sim-netlist-clocking

# mutants stay out of continuous integration: their bench compile alone takes about 43 GB of this machine's 47
ci-bench:
	signoff run signoff/efec.toml --only lock,design,bench,coverage --out build/signoff-ci

# the bench on the synthesized and the final netlist, from random starts
ci-gatesim: final
	signoff run signoff/efec.toml --only gatesim --out build/signoff-ci-gatesim

# the synthesized netlist against the RTL, then the final netlist against the synthesized one
ci-equivalence: final
	$(MAKE) equivalence EQUIV_NETLIST=$(BUILD)/synth/synth.v
	$(MAKE) equivalence-layout EQUIV_NETLIST=$(BUILD)/6_final.v

# full sign-off from a clean checkout
signoff: final views
	signoff run signoff/efec.toml
	$(MAKE) scan-sim sim-netlist-clocking ci-equivalence
	openroad -no_init -exit scripts/clock_report.tcl

clean:
	rm -rf $(BUILD) $(STAMPS)
