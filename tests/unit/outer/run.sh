#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${OUTER_UNIT_DIR:-$root/build/outer/unit}
mkdir -p "$out"

python3 "$root/tests/unit/outer/outer_vectors.py" "$out"
python3 "$root/tests/unit/outer/key_vectors.py" "$out"

rtl="$root/rtl"
files="$rtl/efec_pkg.sv $rtl/efec_tables_pkg.sv $rtl/gf10_pkg.sv $rtl/rs_pkg.sv $rtl/gf10_inverse.sv
  $rtl/rs_fold_engine.sv $rtl/rs_fold.sv $rtl/rs_syndrome.sv $rtl/rs_key_equation.sv $rtl/rs_chien_forney.sv
  $rtl/rs_lists.sv $rtl/rs_decoder.sv $rtl/clock_gate.sv $root/tb/cells/sg13g2_slgcp_1.sv"

verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --assert \
  --top-module tb_rs_key_chien -Mdir "$out/obj_key" \
  $files "$root/tests/unit/outer/tb_rs_key_chien.sv" > "$out/build_key.log" 2>&1 \
  || { tail -30 "$out/build_key.log"; exit 1; }
"$out/obj_key/Vtb_rs_key_chien" +vectors="$out" | tee "$out/run_key.log"

verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --assert \
  --top-module tb_rs_decoder -Mdir "$out/obj_decoder" \
  $files "$root/tests/unit/outer/tb_rs_decoder.sv" > "$out/build_decoder.log" 2>&1 \
  || { tail -30 "$out/build_decoder.log"; exit 1; }
"$out/obj_decoder/Vtb_rs_decoder" +vectors="$out" | tee "$out/run_decoder.log"

# the same with the multiframe lock lost from mid multiframe 2 to the start of multiframe 3
mkdir -p "$out/lock"
python3 "$root/tests/unit/outer/outer_vectors.py" "$out/lock" --seed 977 --unlock 3764 4896
"$out/obj_decoder/Vtb_rs_decoder" +vectors="$out/lock" | tee "$out/run_lock.log"
grep -q "^PASS tb_rs_key_chien" "$out/run_key.log"
grep -q "^PASS tb_rs_decoder" "$out/run_decoder.log"
grep -q "^PASS tb_rs_decoder" "$out/run_lock.log"
