#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
rtl=${ARBITER_RTL:-$root/rtl}
out=${ARBITER_BUILD:-$root/build/arbiter}
mkdir -p "$out"

verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_arbiter -Mdir "$out/obj" \
  "$rtl/slh_pkg.sv" "$rtl/slh_jobs_pkg.sv" "$root/tb/models/ICGx2_ASAP7_75t_L.v" "$rtl/slh_clock_gate.sv" \
  "$rtl/slh_arbiter.sv" "$root/tests/unit/arbiter/tb_arbiter.sv" > "$out/build.log" 2>&1 \
  || { tail -30 "$out/build.log"; exit 1; }
"$out/obj/Vtb_arbiter" +verilator+seed+1
