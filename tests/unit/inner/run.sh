#!/bin/sh
# inner decoder unit tests: vectors from the reference model, benches in Verilator.
# INNER_POSITIONS lists the bank widths to build (each build takes one to three minutes).
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${INNER_UNIT_DIR:-$root/build/inner/unit}
positions=${INNER_POSITIONS:-"40 64 96 320"}
mkdir -p "$out"

python3 "$root/tests/unit/inner/inner_vectors.py" "$out/heavy" 20 -1
for p in $positions; do
    python3 "$root/tests/unit/inner/inner_vectors.py" "$out/load$p" 20 "$p"
    python3 "$root/tests/unit/inner/inner_vectors.py" "$out/grouped$p" 20 "$p" 2040 grouped
done

rtl="$root/rtl"
files="$rtl/efec_pkg.sv $rtl/gf11_pkg.sv $rtl/clock_gate.sv $root/tb/cells/sg13g2_slgcp_1.sv $rtl/bch_syndrome.sv
  $rtl/bch_key_equation.sv $rtl/bch_chien.sv $rtl/bch_lists.sv $rtl/bch_decoder.sv"

build() {
    verilator --binary --timing -j 2 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0" -Wno-fatal -Wno-lint -Wno-style --assert -GPOSITIONS="$2" \
        --top-module "$1" -Mdir "$out/obj_$1_$2" $files "$root/tests/unit/inner/$1.sv" \
        > "$out/build_$1_$2.log" 2>&1 || { tail -30 "$out/build_$1_$2.log"; exit 1; }
}

status=0
for p in $positions; do
    build tb_bch_key_chien "$p"
    "$out/obj_tb_bch_key_chien_$p/Vtb_bch_key_chien" +vectors="$out/heavy" | tee "$out/run_key_$p.log"
    grep -q "^PASS tb_bch_key_chien P=$p" "$out/run_key_$p.log" || status=1

    build tb_bch_decoder "$p"
    "$out/obj_tb_bch_decoder_$p/Vtb_bch_decoder" +vectors="$out/load$p" | tee "$out/run_decoder_load_$p.log"
    grep -q "^PASS tb_bch_decoder P=$p" "$out/run_decoder_load_$p.log" || status=1
    "$out/obj_tb_bch_decoder_$p/Vtb_bch_decoder" +vectors="$out/grouped$p" | tee "$out/run_decoder_grouped_$p.log"
    grep -q "^PASS tb_bch_decoder P=$p" "$out/run_decoder_grouped_$p.log" || status=1
    "$out/obj_tb_bch_decoder_$p/Vtb_bch_decoder" +vectors="$out/heavy" +allow_overload \
        | tee "$out/run_decoder_heavy_$p.log"
    grep -q "^PASS tb_bch_decoder P=$p" "$out/run_decoder_heavy_$p.log" || status=1
done
exit $status
