#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
models=${CELL_MODELS:-$root/tb/models}
out=$root/build/ring
mkdir -p "$out"

for units in ${UNITS:-1 2 3}; do
  verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --top-module tb_ring -DRING_UNITS=$units -Mdir "$out/obj_r$units" \
    "$root/rtl/slh_pkg.sv" "$root/rtl/slh_clock_gate.sv" "$root/rtl/slh_keccak_round.sv" \
    "$root/rtl/slh_round_unit.sv" "$root/rtl/slh_ring.sv" "$models"/*.v \
    "$root/tests/unit/ring/tb_ring.sv" > "$out/build_r$units.log"
  "$out/obj_r$units/Vtb_ring" +vectors="$root/tests/unit/ring"
done
