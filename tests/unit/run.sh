#!/bin/bash
# Runs the unit benches named on the command line (all of them by default),
# prints a line for each and exits nonzero if any failed.
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
logs=$root/build/unit
mkdir -p "$logs"
benches=${*:-masked periph ring arbiter sigver engine tree}

# RUN AND JUDGE
# A bench passes only on exit status 0 and its own pass line, with no line
# that reports a failure.
failed=0
for bench in $benches; do
  log=$logs/$bench.log
  start=$(date +%s)
  case $bench in
    masked) command=("$root/tests/unit/masked/run.sh"); pass='^[0-9]+ passed, 0 failed' ;;
    periph) command=(make -C "$root/tests/unit/periph" seeds); pass='^0 of [0-9]+ seeds failed' ;;
    ring)   command=("$root/tests/unit/ring/run.sh"); pass='^ring R=3: [0-9]+ jobs, [0-9]+ hold cycles, 0 errors' ;;
    arbiter) command=("$root/tests/unit/arbiter/run.sh"); pass='^arbiter: [0-9]+ cycles, .*, 0 errors$' ;;
    sigver) command=("$root/tests/unit/sigver/run.sh"); pass='^[1-9][0-9]* passed, 0 failed' ;;
    engine) command=("$root/tests/unit/engine/run.sh"); pass='^PASS ' ;;
    tree)   command=(make -C "$root/tests/unit/tree" run); pass='^0 of [0-9]+ runs failed' ;;
    *)      command=(false); pass='^$never' ;;
  esac
  "${command[@]}" > "$log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))
  if [ $status -eq 0 ] && grep -Eq "$pass" "$log" && ! grep -Eq '^(FAIL|ERROR|%Error)|[1-9][0-9]* failed' "$log"; then
    printf 'PASS  %-7s %4d s\n' "$bench" "$seconds"
  else
    printf 'FAIL  %-7s %4d s  (exit %d, %s)\n' "$bench" "$seconds" "$status" "$log"
    failed=$((failed + 1))
  fi
done
echo "$failed of $(echo $benches | wc -w) unit benches failed"
[ $failed -eq 0 ]
