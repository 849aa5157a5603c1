#!/usr/bin/env bash
# Whole sign-off run
set -uo pipefail
cd "$(dirname "$0")/.."

threads=${NUM_CORES:-4}
build=${BUILD:-build/tessellator}
signoff_out=${SIGNOFF_OUT:-build/signoff}
own_out=${OWN_OUT:-build/signoff-own}
placed=$build/3_place.odb
final=$build/6_final.odb
passed=0
failed=0

# record one check's result
# The log goes to $own_out/NAME.log, and a grade's checks are named GRADE/CHECK.
check() {
  local name=$1
  shift
  local log=$own_out/$name.log
  mkdir -p "$(dirname "$log")"
  echo "signoff: running $name"
  if "$@" > "$log" 2>&1; then
    echo "signoff: $name passed"
    passed=$((passed + 1))
  else
    echo "signoff: $name FAILED, last lines of $log:"
    tail -20 "$log"
    failed=$((failed + 1))
  fi
}

# Share the cores
# The two grades' signoff runs go one after the other, each with all cores but one, and the own checks
# run one at a time on the last core (OpenROAD takes one thread unless told otherwise). Two runs side by
# side at half the cores each would save little, since each run is bound by its longest checks, and with
# RECORD=1 both rewrite runs/signoff.csv, which two runs must not write at once.
jobs=$((threads > 1 ? threads - 1 : 1))

# RECORD=1 renews runs/signoff.csv, which the check 'record' compares later runs with
record=()
if [ "${RECORD:-0}" = 1 ]; then record=(--record); fi

for grade in tessellator tessellator_1g2; do
  if ! period=$(python3 scripts/grade_period.py "$grade"); then
    echo "signoff: no core_clk period for $grade, so it is not signed off"
    failed=$((failed + 1))
    continue
  fi
  mkdir -p "$own_out/$grade"
  echo "signoff: signoff run signoff/$grade.toml starts, core_clk at $period ps, -j $jobs"
  signoff run "signoff/$grade.toml" -j "$jobs" --out "$signoff_out/$grade" "${record[@]}" \
    > "$own_out/$grade/signoff.log" 2>&1 &
  signoff_pid=$!

  # Run the checks that no period changes once, beside the first run
  if [ "$grade" = tessellator ]; then
    check floorplan env PLACED="$placed" openroad -no_init -exit scripts/check_floorplan.tcl
    check fanout env DB="$placed" openroad -no_init -exit scripts/check_fanout.tcl
    check slvt env DB="$final" openroad -no_init -exit scripts/check_slvt.tcl
    check xcheck scripts/xcheck.sh
    check powerup scripts/powerup_check.sh
    check xcheck-netlist scripts/xcheck.sh --netlist "$final"
    check scan scripts/scan_shift.sh "$final"
    check hold-buffers env DB="$final" openroad -no_init -exit scripts/check_hold_buffers.tcl
  fi

  # Time the hand-off reports at the grade's period
  for corner in slow fast; do
    check "$grade/handoff-$corner" env BUILD="$build" CORNER=$corner CORE_PERIOD_PS="$period" DB="$final" \
      SPEF="$build/6_final.spef" REPORTS="$own_out/$grade" openroad -no_init -exit scripts/report_handoff.tcl
  done

  echo "signoff: waiting for signoff run of $grade"
  wait "$signoff_pid"
  status=$?
  tail -40 "$own_out/$grade/signoff.log"
  if [ "$status" -eq 0 ]; then
    echo "signoff: signoff run of $grade exited 0"
    passed=$((passed + 1))
  else
    echo "signoff: signoff run of $grade FAILED (exit $status)"
    failed=$((failed + 1))
  fi

  # Hold the macros to their budgets in the grade's own power run
  check "$grade/macro-power" python3 scripts/check_macro_power.py "$signoff_out/$grade/power/instances.tsv"
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
