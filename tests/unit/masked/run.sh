#!/bin/bash
set -euo pipefail
root="$(cd "$(dirname "$0")/../../.." && pwd)"
models="${CELL_MODELS:-$root/tb/models}"
build="$root/build/masked/unit"
mkdir -p "$build"
python3 "$root/tests/unit/masked/gen_vectors.py" "$build" 7
read -r blocks hashes < "$build/counts.txt"

verilator --binary --timing --assert -Wno-fatal -Wno-TICKCOUNT -j 4 --top-module tb_masked \
  --Mdir "$build/obj" -o tb_masked \
  "$root/rtl/slh_pkg.sv" "$models/ICGx2_ASAP7_75t_L.v" "$root/rtl/slh_clock_gate.sv" \
  "$root/rtl/slh_dom_and.sv" "$root/rtl/slh_prng.sv" "$root/rtl/slh_masked_keccak.sv" \
  "$root/rtl/slh_entropy.sv" "$root/tests/unit/masked/tb_masked.sv" > "$build/build.log"

# RUNS
# Two entropy seeds must give the same results from different share values.
cd "$build"
for seed in 11 29; do
  ./obj/tb_masked +blocks="$blocks" +hashes="$hashes" +ent_seed="$seed" | tee "run_$seed.log"
done
first=$(grep 'share signature' run_11.log)
second=$(grep 'share signature' run_29.log)
if [ "$first" = "$second" ]; then
  echo "share signatures equal under different entropy seeds"
  exit 1
fi
grep -q '^[0-9]* passed, 0 failed' run_11.log
grep -q '^[0-9]* passed, 0 failed' run_29.log
