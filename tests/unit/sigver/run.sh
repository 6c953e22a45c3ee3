#!/bin/bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/sigver
mkdir -p "$build"

python3 "$root/tests/unit/sigver/gen_vectors.py" "$build/vectors"

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_sigver -Mdir "$build/obj" -o tb_sigver \
  "$root/rtl/slh_pkg.sv" "$root/rtl/slh_jobs_pkg.sv" \
  "$root/tb/models/ICGx2_ASAP7_75t_L.v" "$root/rtl/slh_clock_gate.sv" \
  "$root/rtl/slh_wots_engine.sv" "$root/rtl/slh_tree_engine.sv" \
  "$root/rtl/slh_fors_index.sv" "$root/rtl/slh_fors_treehash.sv" \
  "$root/rtl/slh_sign.sv" "$root/rtl/slh_verify.sv" \
  "$root/tests/unit/sigver/tb_sigver.sv" > "$build/build.log" 2>&1 || { tail -30 "$build/build.log"; exit 1; }

"$build/obj/tb_sigver" +cases="$build/vectors/cases.txt" "$@"
