#!/usr/bin/env bash
# Verilator lint of the whole RTL with efec as top. Fails on any error, and on any warning in rtl/.
# Warnings in the kit's SRAM models and the cell models under tb/cells are shown but do not fail.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

: "${PDK_ROOT:?PDK_ROOT must point at the installed kits}"
sram="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
for model in RM_IHPSG13_2P_512x32_c2_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
             RM_IHPSG13_1P_256x32_c2_bm_bist.v RM_IHPSG13_1P_core_behavioral_bm_bist.v; do
    [ -f "$sram/$model" ] || { echo "lint: missing SRAM model $sram/$model"; exit 1; }
done

sources=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
for file in rtl/*.sv; do
    case " $sources " in
        *" $file "*) ;;
        *) echo "lint: $file is not listed in design.json"; exit 1 ;;
    esac
done
cells=$(ls tb/cells/*.sv)

log=$(mktemp)
trap 'rm -f "$log"' EXIT

status=0
verilator --lint-only -Wall -Wno-fatal --top-module efec tests/lint.vlt \
    $sources $cells \
    "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    >"$log" 2>&1 || status=$?

cat "$log"
if [ "$status" -ne 0 ] || grep -q '^%Error' "$log" || grep -q '^%Warning-[A-Z]*: rtl/' "$log"; then
    echo "LINT FAIL"
    exit 1
fi
echo "LINT PASS"
