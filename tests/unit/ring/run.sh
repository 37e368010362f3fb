#!/usr/bin/env bash
# usage: tests/unit/ring/run.sh [testbench ...] [-- plusargs]
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"

: "${PDK_ROOT:?PDK_ROOT must point at the installed kits}"
sram="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
build="$root/build/ring"
mkdir -p "$build"

benches=()
plusargs=()
while [ $# -gt 0 ]; do
    case "$1" in
        --) shift; plusargs=("$@"); break ;;
        *) benches+=("$1"); shift ;;
    esac
done
[ ${#benches[@]} -gt 0 ] || benches=(ring_tb merge_stats_tb)

sources=(rtl/ring_node.sv rtl/ring_core_access.sv rtl/merge_stats.sv rtl/sync_two_flop.sv
         rtl/clock_gate.sv rtl/log_ram.sv tb/cells/sg13g2_slgcp_1.sv
         "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
for file in "${sources[@]}"; do
    [ -f "$file" ] || { echo "missing source $file"; exit 1; }
done

status=0
for bench in "${benches[@]}"; do
    out="$build/$bench"
    rm -rf "$out"
    verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
        --x-initial unique --x-assign unique \
        --top-module "$bench" -Mdir "$out" -o "$bench" \
        "${sources[@]}" "tests/unit/ring/$bench.sv" >"$out.build.log" 2>&1 \
        || { echo "$bench: build failed, see $out.build.log"; status=1; continue; }
    timeout 600 "$out/$bench" +verilator+rand+reset+2 "${plusargs[@]}" >"$out.log" 2>&1 || true
    grep -E '^(TEST|ERROR|RING UNIT|STATS UNIT)' "$out.log" | grep -v ' PASS$' || true
    if grep -qE '^(RING|STATS) UNIT PASS$' "$out.log"; then
        echo "$bench: PASS ($(grep -c ' PASS$' "$out.log") checks passed)"
    else
        echo "$bench: FAIL, see $out.log"
        status=1
    fi
done

# The ring bench must catch a node that starts a core access without recovery.
if [ -x "$build/ring_tb/ring_tb" ] && [ ${#plusargs[@]} -eq 0 ]; then
    timeout 600 "$build/ring_tb/ring_tb" +verilator+rand+reset+2 +no_recovery >"$build/ring_tb.no_recovery.log" 2>&1 || true
    if grep -q 'held access changed while the core could sample it' "$build/ring_tb.no_recovery.log" \
        && grep -q '^RING UNIT FAIL' "$build/ring_tb.no_recovery.log"; then
        echo "ring_tb without recovery: FAIL as expected"
    else
        echo "ring_tb without recovery: not detected, see $build/ring_tb.no_recovery.log"
        status=1
    fi
fi
exit $status
