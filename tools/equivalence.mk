# equivalence in eqcheck, included by the Makefile
# only exit 0 of eqcheck passes: a difference (1), no answer (2) or a refused input fails the target

EQUIV_HINTS ?= $(wildcard $(BUILD)/synth/stages)
EQUIV_WALL ?= 3600
EQUIV_THREADS ?= 2
EQUIV_OPTIONS = --chien-positions $(CHIEN_POSITIONS) --lib $(SLOW_LIB) $(addprefix --lib ,$(MACRO_SLOW_LIBS)) \
	--wall $(EQUIV_WALL) --threads $(EQUIV_THREADS)

.PHONY: equivalence equivalence-layout

# a netlist against the RTL, by default the synthesized one: the final netlist against the RTL ended with no
# answer after 41 minutes (README.rst), so the final netlist is proved against the synthesized one
equivalence: EQUIV_NETLIST ?= $(BUILD)/synth/synth.v
equivalence:
	python3 tools/eq_job.py $(EQUIV_NETLIST) --work build/dft/equivalence $(EQUIV_OPTIONS) \
		$(if $(EQUIV_HINTS),--hints $(EQUIV_HINTS))

# the layout netlist against the synthesized one, which takes a minute and isolates the layout steps
equivalence-layout: EQUIV_NETLIST ?= $(BUILD)/6_final.v
equivalence-layout:
	python3 tools/eq_job.py $(EQUIV_NETLIST) --work build/dft/equivalence_layout $(EQUIV_OPTIONS) \
		--reference-netlist $(BUILD)/synth/synth.v
