#!/usr/bin/env bash
# Test command of the project
set -uo pipefail
cd "$(dirname "$0")/.."

threads=${NUM_CORES:-4}
jobs=${SIGNOFF_JOBS:-4}
build=${BUILD:-build/tessellator}
out=build/ci
mkdir -p "$out"
rm -f "$out"/*.log "$out"/*.status "$out"/times.txt
started=$(date +%s)
declare -A pids
passed=0
failed=0

# start one check in the background
# Its output goes to build/ci/NAME.log and its exit status, with its start and end, to build/ci/NAME.status.
start() {
  local name=$1
  shift
  echo "ci: $name starts at $(( $(date +%s) - started )) s"
  (
    begin=$(date +%s)
    "$@" > "$out/$name.log" 2>&1
    status=$?
    echo "$status $(( begin - started )) $(( $(date +%s) - started ))" > "$out/$name.status"
  ) &
  pids[$name]=$!
}

# wait for checks and record each result
finish() {
  local name status begin end
  for name in "$@"; do
    wait "${pids[$name]}"
    read -r status begin end < "$out/$name.status" || status=missing
    echo "$name $begin $end" >> "$out/times.txt"
    if [ "$status" = 0 ]; then
      echo "ci: $name passed, $begin to $end s"
      passed=$((passed + 1))
    else
      echo "ci: $name FAILED (exit $status), $begin to $end s, last lines of $out/$name.log:"
      tail -20 "$out/$name.log"
      failed=$((failed + 1))
    fi
  done
}

# start the function checks, the grades' design descriptions, the model and the flow side by side
# signoff exits 0 on PASS, PARTIAL, or OPEN with every miss listed in tb/pending.
# The flow places at the 1.2 GHz grade's 833 ps, which the Makefile gives it.
start function signoff run signoff/tessellator.toml --only lock,design,bench,coverage,mutants \
  -j "$jobs" --out build/ci-function
start grade-design python3 scripts/grade_design.py --check
start model python3 model/selfcheck.py
start xcheck scripts/xcheck.sh
start powerup scripts/powerup_check.sh
start flow make ci-flow NUM_CORES="$threads"

# check the placed database once the flow is through, in both grades' configurations
# The goals wait for make signoff, since power_mw needs a routed database. By the end of the flow the
# function checks are done, so the two early runs take $jobs jobs each and the rest one core each.
finish flow
start fanout env DB="$build/3_place.odb" openroad -no_init -threads 1 -exit scripts/check_fanout.tcl
start slvt env DB="$build/3_place.odb" openroad -no_init -threads 1 -exit scripts/check_slvt.tcl
for grade in tessellator tessellator_1g2; do
  start "early-$grade" signoff run "signoff/$grade.toml" --early "$build/3_place.odb" -j "$jobs" \
    --out "build/ci-early/$grade"
  start "placed-$grade" signoff run "signoff/$grade.toml" --only placement -D odb="$build/3_place.odb" \
    -j 1 --out "build/ci-placed/$grade"
done

finish grade-design model xcheck powerup fanout slvt function early-tessellator early-tessellator_1g2 \
  placed-tessellator placed-tessellator_1g2
for name in function placed-tessellator placed-tessellator_1g2; do
  cat "$out/$name.log"
done
echo "ci: $(( $(date +%s) - started )) s in all"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
