# equivalence in eqcheck, included by the Makefile
# only exit 0 of eqcheck passes: a difference (1), no answer (2) or a refused input fails the target

EQUIV_NETLIST ?= $(BUILD)/6_final.v
EQUIV_HINTS ?= $(wildcard $(BUILD)/synth/stages)
EQUIV_WALL ?= 3600
EQUIV_THREADS ?= 2
EQUIV_OPTIONS = --chien-positions $(CHIEN_POSITIONS) --lib $(SLOW_LIB) $(addprefix --lib ,$(MACRO_SLOW_LIBS)) \
	--wall $(EQUIV_WALL) --threads $(EQUIV_THREADS)

.PHONY: equivalence equivalence-layout

# the layout netlist against the RTL
equivalence:
	python3 tools/eq_job.py $(EQUIV_NETLIST) --work build/dft/equivalence $(EQUIV_OPTIONS) \
		$(if $(EQUIV_HINTS),--hints $(EQUIV_HINTS))

# the layout netlist against the synthesized one, which takes a minute and isolates the layout steps
equivalence-layout:
	python3 tools/eq_job.py $(EQUIV_NETLIST) --work build/dft/equivalence_layout $(EQUIV_OPTIONS) \
		--reference-netlist $(BUILD)/synth/synth.v
