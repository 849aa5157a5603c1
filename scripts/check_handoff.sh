#!/usr/bin/env bash
# Hand-off read-back checks
set -uo pipefail
cd "$(dirname "$0")/.."

handoff=${1:?usage: check_handoff.sh HANDOFF_FOLDER}
threads=${NUM_CORES:-2}
python=${PYTHON_EXE:-python3}
lyt=$FLOW_HOME/platforms/asap7/KLayout/asap7.lyt

# Each speed grade is read back at its configuration's period and compared with its own sign-off run
grades=(tessellator tessellator_1g2)
signoff_out=${SIGNOFF_OUT:-build/signoff}
declare -A periods
for grade in "${grades[@]}"; do
  periods[$grade]=$(python3 scripts/grade_period.py "$grade") || exit 1
done

work=$handoff/check
mkdir -p "$work"
passed=0
failed=0

# run one check and keep its log
check() {
  local name=$1
  shift
  echo "check_handoff: running $name"
  if "$@" > "$work/$name.log" 2>&1; then
    grep -h '^PASS' "$work/$name.log"
    passed=$((passed + 1))
  else
    echo "check_handoff: $name FAILED, last lines of $work/$name.log:"
    tail -12 "$work/$name.log"
    failed=$((failed + 1))
  fi
}

# Files as the manifest lists them
check manifest python3 scripts/handoff_manifest.py check "$handoff"

# Abstract and Liberty pins against the GDS
dump=$work/views.txt
rm -f "$dump"
echo "check_handoff: reading the abstract and every Liberty file in OpenROAD"
if ! HANDOFF=$handoff GRADES="${grades[*]}" OUT=$dump openroad -no_init -threads "$threads" -exit scripts/dump_handoff_views.tcl \
    > "$work/dump.log" 2>&1 || [ ! -s "$dump" ] || grep -q '^FAIL\|^\[ERROR' "$work/dump.log"; then
  echo "check_handoff: reading the views FAILED, last lines of $work/dump.log:"
  tail -12 "$work/dump.log"
  failed=$((failed + 1))
fi
check lef "$python" scripts/check_handoff_pins.py lef "$dump" "$handoff/tessellator.gds" "$lyt"
check liberty "$python" scripts/check_handoff_pins.py liberty "$dump" "$handoff/tessellator.gds" "$lyt"

# Liberty clock-to-output against the flat timing of the same corner
for grade in "${grades[@]}"; do
  for corner in slow fast; do
    check "model-$grade-$corner" env HANDOFF="$handoff" GRADE="$grade" CORNER=$corner CORE_PERIOD_PS="${periods[$grade]}" \
      openroad -no_init -threads "$threads" -exit scripts/check_handoff_model.tcl
  done
done

# Constraints on the netlist and parasitics, one session a grade, mode and corner
for grade in "${grades[@]}"; do
  for mode in func shift; do
    for corner in slow fast; do
      check "timing-$grade-$mode-$corner" env HANDOFF="$handoff" GRADE="$grade" CORNER=$corner SIGNOFF_MODE=$mode \
        CORE_PERIOD_PS="${periods[$grade]}" openroad -no_init -threads "$threads" -exit scripts/check_handoff_timing.tcl
    done
  done
done

# Print the slack beside each grade's sign-off run
for grade in "${grades[@]}"; do
  report=$signoff_out/$grade/report.json
  echo "check_handoff: $grade, core_clk at ${periods[$grade]} ps: worst slack in ps, read back and from sign-off ($report)"
  "$python" - "$work" "$grade" "$report" <<'EOF'
import glob, json, os, re, sys
work, grade, report = sys.argv[1:]
names = {"slow": "SS", "fast": "FF"}
signoff = {}
if os.path.exists(report):
    for item in json.load(open(report))["checks"]["slack"]["items"]:
        kind, mode, corner = item["name"].split("/")
        if kind in ("setup", "output_setup", "hold", "output_hold"):
            key = (mode, corner, "setup" if "setup" in kind else "hold")
            value = float(item["text"].split()[0]) * 1000
            signoff[key] = min(value, signoff.get(key, value))
else:
    print(f"  no sign-off report at {report}, so nothing to compare with")
print(f"  {'Mode':<6} {'Corner':<6} {'Setup':>8} {'Sign-off':>9} {'Hold':>8} {'Sign-off':>9}")
for log in sorted(glob.glob(os.path.join(work, f"timing-{grade}-*.log"))):
    for mode, corner, setup, hold in re.findall(rf"^SLACK {grade} (\S+) (\S+) setup (\S+) hold (\S+)", open(log).read(), re.M):
        other = [signoff.get((mode, names[corner], kind)) for kind in ("setup", "hold")]
        text = ["-" if value is None else f"{value:.1f}" for value in other]
        print(f"  {mode:<6} {names[corner]:<6} {float(setup):>8.1f} {text[0]:>9} {float(hold):>8.1f} {text[1]:>9}")
EOF
done

echo "check_handoff: $passed passed, $failed failed"
if [ "$failed" -ne 0 ]; then
  echo "FAIL: hand-off read-back"
  exit 1
fi
echo "PASS: hand-off read-back"
