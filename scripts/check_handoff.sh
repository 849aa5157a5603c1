#!/usr/bin/env bash
# Hand-off read-back checks
set -uo pipefail
cd "$(dirname "$0")/.."

handoff=${1:?usage: check_handoff.sh HANDOFF_FOLDER}
threads=${NUM_CORES:-2}
python=${PYTHON_EXE:-python3}
lyt=$FLOW_HOME/platforms/asap7/KLayout/asap7.lyt
# The sign-off run of the configuration whose build folder holds the views
signoff_report=${SIGNOFF_REPORT:-build/signoff/$(basename "$(dirname "$(realpath -m "$handoff")")")/report.json}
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
echo "check_handoff: reading the abstract and both Liberty files in OpenROAD"
if ! HANDOFF=$handoff OUT=$dump openroad -no_init -threads "$threads" -exit scripts/dump_handoff_views.tcl \
    > "$work/dump.log" 2>&1 || [ ! -s "$dump" ] || grep -q '^FAIL\|^\[ERROR' "$work/dump.log"; then
  echo "check_handoff: reading the views FAILED, last lines of $work/dump.log:"
  tail -12 "$work/dump.log"
  failed=$((failed + 1))
fi
check lef "$python" scripts/check_handoff_pins.py lef "$dump" "$handoff/tessellator.gds" "$lyt"
check liberty "$python" scripts/check_handoff_pins.py liberty "$dump" "$handoff/tessellator.gds" "$lyt"

# Liberty clock-to-output against the flat timing of the same corner
for corner in slow fast; do
  check "model-$corner" env HANDOFF="$handoff" CORNER=$corner \
    openroad -no_init -threads "$threads" -exit scripts/check_handoff_model.tcl
done

# Constraints on the netlist and parasitics, one session a mode and corner
for mode in func shift; do
  for corner in slow fast; do
    check "timing-$mode-$corner" env HANDOFF="$handoff" CORNER=$corner SIGNOFF_MODE=$mode \
      openroad -no_init -threads "$threads" -exit scripts/check_handoff_timing.tcl
  done
done

# Print the slack beside sign-off's
echo "check_handoff: worst slack in ps, read back and from sign-off ($signoff_report)"
"$python" - "$work" "$signoff_report" <<'EOF'
import glob, json, os, re, sys
work, report = sys.argv[1:]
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
for log in sorted(glob.glob(os.path.join(work, "timing-*.log"))):
    for mode, corner, setup, hold in re.findall(r"^SLACK (\S+) (\S+) setup (\S+) hold (\S+)", open(log).read(), re.M):
        other = [signoff.get((mode, names[corner], kind)) for kind in ("setup", "hold")]
        text = ["-" if value is None else f"{value:.1f}" for value in other]
        print(f"  {mode:<6} {names[corner]:<6} {float(setup):>8.1f} {text[0]:>9} {float(hold):>8.1f} {text[1]:>9}")
EOF

echo "check_handoff: $passed passed, $failed failed"
if [ "$failed" -ne 0 ]; then
  echo "FAIL: hand-off read-back"
  exit 1
fi
echo "PASS: hand-off read-back"
