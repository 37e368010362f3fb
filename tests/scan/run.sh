#!/usr/bin/env bash
# usage: tests/scan/run.sh [netlist]   (default build/efec/6_final.v)
# SCAN_SIMULATOR, when set, is a command that compiles and runs the given sources at once (four-state);
# otherwise Verilator builds the bench. SCAN_CELL_MODELS replaces the models built from the Liberty.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

netlist=${1:-build/efec/6_final.v}
out=${SCAN_OUT:-build/dft/scan}
threads=${SCAN_THREADS:-2}

[ -f "$netlist" ] || { echo "scan shift: no netlist $netlist"; exit 1; }
: "${FLOW_HOME:?FLOW_HOME must point at the flow scripts}"
: "${PDK_ROOT:?PDK_ROOT must point at the installed kits}"
stdcell_lib=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
sram_lib=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib
sram_libs="$sram_lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib $sram_lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib"
for lib in $stdcell_lib $sram_libs; do
    [ -f "$lib" ] || { echo "scan shift: missing library $lib"; exit 1; }
done
mkdir -p "$out"
rm -f "$out/scan_shift.log" "$out/chains.hex"

# cell models from the Liberty; the clock gates have no function there and come from tb/cells
# no chain passes through the SRAMs, so they are empty
TMPDIR=/tmp yosys -q -l "$out/cells.log" -p "
    read_liberty -ignore_miss_func $stdcell_lib
    write_verilog -noattr $out/cells.v
    design -reset
    $(for lib in $sram_libs; do echo "read_liberty -lib $lib;"; done)
    write_verilog -noattr -blackboxes $out/sram_stubs.v"
cells=$(grep -oE '^\s*sg13g2_\w+' "$netlist" | sort -u)
models=${SCAN_CELL_MODELS:-}
if [ -z "$models" ]; then
    models=$out/cells.v
    for cell in $cells; do
        if ! grep -q "^module $cell\b" "$out/cells.v" && [ -f "tb/cells/$cell.sv" ]; then
            models="$models tb/cells/$cell.sv"
        fi
    done
fi
for cell in $cells; do
    grep -q "^module $cell\b" $models 2>/dev/null || { echo "scan shift: no model for $cell"; exit 1; }
done

# chains as stitched
status=0
python3 scripts/trace_scan_chains.py "$netlist" "$out/chains.hex" \
    --off-chain 'u_clock_reset.u_line_mux.*' \
    --off-chain 'u_clock_reset.u_core_mux.*' \
    --off-chain 'u_clock_reset.u_ring_mux.*' | tee "$out/chains.log" || status=1

sources="tests/scan/scan_shift_tb.sv $netlist $models $out/sram_stubs.v"
if [ -n "${SCAN_SIMULATOR:-}" ]; then
    $SCAN_SIMULATOR $sources +lengths="$out/chains.hex" > "$out/scan_shift.log" 2>&1 || status=1
else
    # build again only when an input changed
    stamp=$(cat $sources | sha1sum | cut -c1-16)
    if [ "$(cat "$out/obj/stamp" 2>/dev/null)" != "$stamp" ]; then
        rm -rf "$out/obj"
        verilator --binary --timing -O1 --x-assign unique --x-initial unique \
            -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT \
            --top-module scan_shift_tb --Mdir "$out/obj" -j "$threads" -CFLAGS -O1 $sources \
            > "$out/build.log" 2>&1 || { tail -30 "$out/build.log"; echo "scan shift: build failed"; exit 1; }
        echo "$stamp" > "$out/obj/stamp"
    fi
    "$out/obj/Vscan_shift_tb" +lengths="$out/chains.hex" +verilator+rand+reset+2 \
        > "$out/scan_shift.log" 2>&1 || status=1
fi
grep -v ' 0 wrong$' "$out/scan_shift.log" | tail -20
grep -qx 'BENCH PASS' "$out/scan_shift.log" || status=1

if [ $status -ne 0 ]; then
    echo "scan shift: FAIL"
    exit 1
fi
echo "scan shift: pass"
