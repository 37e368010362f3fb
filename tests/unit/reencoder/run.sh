#!/usr/bin/env bash
# Unit tests of the re-encoder and the error injector against the reference model.
# Usage: tests/unit/reencoder/run.sh [testbench ...]
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"

build="$root/build/reencoder"
vectors="$build/vectors"
mkdir -p "$build"

benches=("$@")
[ ${#benches[@]} -gt 0 ] || benches=(reencoder_tb error_injector_tb)

python3 tests/unit/reencoder/gen_vectors.py "$vectors"

declare -A sources
sources[reencoder_tb]="rtl/efec_pkg.sv rtl/efec_tables_pkg.sv rtl/reencoder_pkg.sv rtl/outer_encoder.sv rtl/inner_encoder.sv rtl/reencoder.sv"
sources[error_injector_tb]="rtl/clock_gate.sv tb/cells/sg13g2_slgcp_1.sv rtl/error_injector.sv"
declare -A banner
banner[reencoder_tb]="REENCODER UNIT"
banner[error_injector_tb]="INJECTOR UNIT"

status=0
passed=0
failed=0
for bench in "${benches[@]}"; do
    [ -n "${sources[$bench]:-}" ] || { echo "$bench: unknown testbench"; status=1; failed=$((failed + 1)); continue; }
    out="$build/$bench"
    rm -rf "$out"
    # shellcheck disable=SC2086
    verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique \
        --top-module "$bench" -Mdir "$out" -o "$bench" \
        ${sources[$bench]} "tests/unit/reencoder/$bench.sv" >"$out.build.log" 2>&1 \
        || { echo "$bench: build failed, see $out.build.log"; status=1; failed=$((failed + 1)); continue; }
    timeout 600 "$out/$bench" +verilator+rand+reset+2 "+vectors=$vectors" >"$out.log" 2>&1 || true
    grep -E '^(TEST|ERROR)' "$out.log" || true
    if grep -qx "${banner[$bench]} PASS" "$out.log"; then
        echo "$bench: PASS"
        passed=$((passed + 1))
    else
        echo "$bench: FAIL, see $out.log"
        status=1
        failed=$((failed + 1))
    fi
done
echo "$passed passed, $failed failed"
exit $status
