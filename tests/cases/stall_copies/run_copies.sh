#!/bin/bash
# Runs the stall part of the bench on each timing copy of the RTL, with and
# without the masked-result mutant, and prints a line per copy. The bench of
# release 1.1 has it in test=stall, the current bench in test=sign.
set -u

root=$(git -C "$(dirname "$0")" rev-parse --show-toplevel)
here=$root/tests/cases/stall_copies
work=$root/build/stall_copies
old_commit=${OLD_COMMIT:-9f996dd}
jobs=${JOBS:-3}
copies=${COPIES:-"none sign_start secret_late output_item tree_node"}

mkdir -p "$work"

run_of() {
  if [ "$1" = old ]; then echo stall; else echo sign; fi
}

# SCRATCH TREE
# A copy of the working tree with the copy's patch, the mutant if asked,
# and a design.json that keeps only the run with the stall part.
make_tree() {
  local tree=$1 copy=$2 mutant=$3 bench=$4
  rm -rf "$tree"
  mkdir -p "$tree/build"
  (cd "$root" && git ls-files -z | xargs -0 cp --parents -t "$tree")
  if [ "$copy" != none ]; then
    patch -s -p1 -d "$tree" < "$here/$copy.patch" || return 1
  fi
  if [ "$mutant" = yes ]; then
    patch -s -p1 -d "$tree" < "$here/masked_buffer_mutant.patch" || return 1
  fi
  # The bench of release 1.1 reads the cases of its own commit
  if [ "$bench" = old ]; then
    git -C "$root" show "$old_commit:tb/qujing_slh_tb.sv" > "$tree/tb/qujing_slh_tb.sv"
    git -C "$root" archive "$old_commit" tests/cases | tar -x -C "$tree"
  fi
  python3 - "$tree/design.json" "$(run_of "$bench")" <<'PY'
import json, sys
path, run = sys.argv[1:3]
design = json.load(open(path))
design["bench"]["plusargs"] = ["+test=" + run]
json.dump(design, open(path, "w"), indent=2)
PY
}

# ONE RUN
# Prints PASS or FAIL with the first failing beat.
run_one() {
  local name=$1 copy=$2 mutant=$3 bench=$4
  local tree=$work/$name
  make_tree "$tree" "$copy" "$mutant" "$bench" || { echo "$name PATCH_FAILED" > "$work/$name.result"; return; }
  (cd "$tree" && signoff run signoff/qujing_slh.toml --only design,bench --out build/signoff/stall > "$work/$name.log" 2>&1)
  local log
  log=$(ls "$tree"/build/signoff/stall/bench/run.test=$(run_of "$bench").log 2>/dev/null)
  if [ -n "$log" ] && grep -q "^BENCH PASS" "$log"; then
    echo "$name PASS" > "$work/$name.result"
  elif [ -n "$log" ] && grep -q "^BENCH FAIL" "$log"; then
    echo "$name FAIL $(grep -m1 '^ERROR' "$log" | sed 's/^ERROR at [0-9.]* ns: //')" > "$work/$name.result"
  else
    echo "$name NO_RUN (see $work/$name.log)" > "$work/$name.result"
  fi
}

# ALL RUNS
for copy in $copies; do
  for variant in "plain no new" "mutant yes new" "old_mutant yes old"; do
    set -- $variant
    while [ "$(jobs -r | wc -l)" -ge "$jobs" ]; do sleep 5; done
    run_one "${copy}_$1" "$copy" "$2" "$3" &
  done
done
wait

# TABLE
printf '%-12s %-8s %-14s %-14s\n' copy plain "mutant caught" "old run caught"
for copy in $copies; do
  plain=$(cut -d' ' -f2 "$work/${copy}_plain.result")
  mutant=$(cut -d' ' -f2 "$work/${copy}_mutant.result")
  old=$(cut -d' ' -f2 "$work/${copy}_old_mutant.result")
  caught() { case $1 in FAIL) echo yes ;; PASS) echo no ;; *) echo "$1" ;; esac; }
  printf '%-12s %-8s %-14s %-14s\n' "$copy" "$plain" "$(caught "$mutant")" "$(caught "$old")"
done
