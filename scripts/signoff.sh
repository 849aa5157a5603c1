#!/usr/bin/env bash
# Whole sign-off run
set -uo pipefail
cd "$(dirname "$0")/.."

threads=${NUM_CORES:-4}
build=${BUILD:-build/tessellator}
passed=0
failed=0

# record one check's result
check() {
  local name=$1
  shift
  echo "signoff: running $name"
  if "$@" > "$out/$name.log" 2>&1; then
    echo "signoff: $name passed"
    passed=$((passed + 1))
  else
    echo "signoff: $name FAILED, last lines of $out/$name.log:"
    tail -20 "$out/$name.log"
    failed=$((failed + 1))
  fi
}

# The signoff run goes in the background beside the project's own checks
name=tessellator
signoff_out=build/signoff/$name
out=build/signoff-own/$name
placed=$build/3_place.odb
mkdir -p "$out"
echo "signoff: signoff run signoff/$name.toml starts"

# RECORD=1 renews runs/signoff.csv, which the check 'record' compares later runs with
record=()
if [ "${RECORD:-0}" = 1 ]; then record=(--record); fi
signoff run "signoff/$name.toml" -j "$threads" --out "$signoff_out" "${record[@]}" > "$out/signoff.log" 2>&1 &
signoff_pid=$!

check floorplan env PLACED="$placed" openroad -no_init -exit scripts/check_floorplan.tcl
check fanout env DB="$placed" openroad -no_init -exit scripts/check_fanout.tcl
check slvt env DB="$build/6_final.odb" openroad -no_init -exit scripts/check_slvt.tcl
check xcheck scripts/xcheck.sh
check xcheck-netlist scripts/xcheck.sh --netlist "$build/6_final.odb"
check scan scripts/scan_shift.sh "$build/6_final.odb"
check hold-buffers env DB="$build/6_final.odb" openroad -no_init -exit scripts/check_hold_buffers.tcl
for corner in slow fast; do
  check "handoff-$corner" env BUILD="$build" CORNER=$corner DB="$build/6_final.odb" SPEF="$build/6_final.spef" \
    openroad -no_init -exit scripts/report_handoff.tcl
done

echo "signoff: waiting for signoff run of $name"
wait "$signoff_pid"
status=$?
tail -40 "$out/signoff.log"
if [ "$status" -eq 0 ]; then
  echo "signoff: signoff run of $name exited 0"
  passed=$((passed + 1))
else
  echo "signoff: signoff run of $name FAILED (exit $status)"
  failed=$((failed + 1))
fi

# The macro budgets are read from the sign-off power run
check macro-power python3 scripts/check_macro_power.py "$signoff_out/power/instances.tsv"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
