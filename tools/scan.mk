# four-state scan shift in poppy with the kit's cell models, included by the Makefile
# tests/scan/run.sh traces the chains and checks the log; poppy compiles and runs the bench

KIT_CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

.PHONY: scan-sim-four-state
scan-sim-four-state:
	SCAN_OUT=build/dft/scan_four_state \
	SCAN_SIMULATOR="poppy sim --timescale 1ns/1ps -nospecify --seed 1 --threads 2 --build-threads 2 --top scan_shift_tb" \
	SCAN_CELL_MODELS="$(KIT_CELL_MODELS)/sg13g2_stdcell.v $(KIT_CELL_MODELS)/sg13g2_udp.v" \
	tests/scan/run.sh $(SCAN_NETLIST)
