#!/usr/bin/env bash
# Four-state power-up check in Icarus
#
# usage: scripts/powerup_check.sh [RTL_FOLDER]
#   BUILD=DIR  the folder for the compiled bench and the logs (default build/powerup)
#
# Runs tests/tess_powerup_tb.sv on the RTL that design.json lists, or on the files of the same names
# in RTL_FOLDER, from each start state at the core_clk period of each grade. Exit 0 when every run
# ends with POWERUP PASS, else 1.
set -euo pipefail
cd "$(dirname "$0")/.."

if [ $# -gt 1 ]; then
  echo "usage: scripts/powerup_check.sh [RTL_FOLDER]" >&2
  exit 2
fi
out=${BUILD:-build/powerup}
mkdir -p "$out"
states="unknown start_cw1 start_word_x start_off repeat_cw1 held_cw1"

# check the tools and the kit's clock-gate model
for tool in iverilog vvp timeout python3; do
  command -v "$tool" > /dev/null || { echo "powerup: $tool not found"; exit 1; }
done
kit_model=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
if [ -z "${FLOW_HOME:-}" ] || [ ! -f "$kit_model" ]; then
  echo "powerup: no ASAP7 sequential cell model under FLOW_HOME (${FLOW_HOME:-not set})"
  exit 1
fi
models=$(ls tb/models/*.v 2> /dev/null) || { echo "powerup: no SRAM models in tb/models"; exit 1; }

# list the RTL, from design.json or the same names in the given folder
files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
if [ $# -eq 1 ]; then
  folder=${1%/}
  [ -d "$folder" ] || { echo "powerup: no folder $folder"; exit 1; }
  mapped=
  for file in $files; do
    [ -f "$folder/$(basename "$file")" ] || { echo "powerup: $folder has no $(basename "$file")"; exit 1; }
    mapped="$mapped $folder/$(basename "$file")"
  done
  files=$mapped
fi

# take the core_clk period of each grade
periods=
for design in design.json design_1g2.json; do
  period=$(python3 -c "import json, sys
clocks = json.load(open(sys.argv[1]))['clocks']
print([clock['period_ns'] for clock in clocks if clock['port'] == 'core_clk'][0])" "$design") || {
    echo "powerup: no core_clk period in $design"
    exit 1
  }
  periods="$periods $period"
done

# compile the bench with the RTL and the models
echo "powerup: compiling the RTL of ${1:-design.json} in Icarus"
# shellcheck disable=SC2086
if ! iverilog -g2012 -o "$out/powerup.vvp" -s tess_powerup_tb tests/tess_powerup_tb.sv $files $models \
    "$kit_model" > "$out/compile.log" 2>&1; then
  cat "$out/compile.log"
  echo "powerup: compile failed"
  exit 1
fi

# Stop on an Icarus that leaves the delayed pins of the kit's cell models undriven (release 12 does),
# since the clock gates then never pass a clock.
if grep -q 'will not be driven' "$out/compile.log"; then
  grep -m 3 'will not be driven' "$out/compile.log"
  echo "powerup: $(iverilog -V 2>&1 | head -1) does not drive the clock-gate model's delayed clock"
  exit 1
fi

# run every start state at each period; the verdict line decides
failures=0
runs=0
for period in $periods; do
  for state in $states; do
    log=$out/${state}_${period}.log
    runs=$((runs + 1))
    echo "powerup: start state $state, core_clk $period ns"
    if ! timeout 300 vvp -n "$out/powerup.vvp" "+period_ns=$period" "+start=$state" > "$log" 2>&1; then
      echo "powerup: vvp failed or timed out, see $log"
    fi
    verdict=$(grep -E '^POWERUP (PASS|FAIL)' "$log" | tail -1 || true)

    # A runtime error of the simulator voids the verdict
    if grep -qiE 'error' "$log"; then
      grep -iE 'error' "$log" | head -3 | sed 's/^/  /'
      verdict="simulator error"
    fi
    case "$verdict" in
      "POWERUP PASS")
        grep -E 'none unknown' "$log" | sed 's/^/  /'
        ;;
      "POWERUP FAIL"*)
        failures=$((failures + 1))
        grep -B1 -E '^POWERUP FAIL' "$log" | sed 's/^/  /'
        ;;
      *)
        failures=$((failures + 1))
        tail -5 "$log" | sed 's/^/  /'
        echo "  no verdict in $log"
        ;;
    esac
  done
done

if [ "$failures" -ne 0 ]; then
  echo "powerup: $failures of $runs runs failed"
  exit 1
fi
echo "powerup: all $runs runs passed"
