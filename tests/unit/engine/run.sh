#!/bin/bash
set -euo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/engine
mkdir -p "$build"
rtl=$(python3 -c "import json; print(' '.join(json.load(open('$root/design.json'))['files']))")

# BLOCK ASSEMBLY
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_addr -Mdir "$build/obj_addr" -o tb_addr \
  "$root/rtl/slh_pkg.sv" "$root/rtl/slh_jobs_pkg.sv" "$root/tb/models/ICGx2_ASAP7_75t_L.v" \
  "$root/rtl/slh_clock_gate.sv" "$root/rtl/slh_addr.sv" \
  "$root/tests/unit/engine/tb_addr.sv" > "$build/build_addr.log" 2>&1 || { tail -30 "$build/build_addr.log"; exit 1; }
(cd "$build" && ./obj_addr/tb_addr)
python3 "$root/tests/unit/engine/check_addr.py" "$build/addr_blocks.txt"

# ONE CASE THROUGH THE TOP
cd "$root"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_engine -Mdir "$build/obj_engine" -o tb_engine \
  tb/models/*.v $rtl tests/unit/engine/tb_engine.sv > "$build/build_engine.log" 2>&1 \
  || { tail -30 "$build/build_engine.log"; exit 1; }
"$build/obj_engine/tb_engine" +case=tests/cases/${CASE:-verify_empty_128f} | tee "$build/engine.log"
grep -q '^PASS ' "$build/engine.log"
