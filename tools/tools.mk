# commands of the team's tools, included by the Makefile
# synthesis: gatesyn, place and route: laypnr, simulation: poppy, equivalence: eqcheck

SYNTH_THREADS ?= 8
PNR_THREADS ?= 8

SYNTH = gatesyn
PNR = laypnr
# the layout tool's own settings, step by step (see the file)
PNR_SETTINGS = tools/layout_settings.tcl
SIM = poppy
EQUIV = eqcheck

# synthesis of the block; run-record makes the run fail on anything dropped or guessed
define run_synthesis
	SYNTH_OUT=$(1) SYNTH_FILES="$(RTL_FILES)" SYNTH_SDC=$(SYNTH_SDC) CHIEN_POSITIONS=$(CHIEN_POSITIONS) \
	SYNTH_THREADS=$(SYNTH_THREADS) TECH_LEF=$(TECH_LEF) STD_LEF=$(STD_LEF) \
	SLOW_LIB=$(SLOW_LIB) MACRO_LEFS="$(MACRO_LEFS)" MACRO_SLOW_LIBS="$(MACRO_SLOW_LIBS)" \
	$(SYNTH) tools/synth.tcl > $(1)/synth.log 2>&1
endef

# one layout stage: a Tcl script of OpenROAD commands run in the place-and-route tool
define run_stage
	cd $(CURDIR) && FLOW_BUILD=$(BUILD) FLOW_THREADS=$(PNR_THREADS) FLOW_TOOL_SETTINGS=$(PNR_SETTINGS) $(PNR) -threads $(PNR_THREADS) -exit $(1) > $(2) 2>&1
endef
