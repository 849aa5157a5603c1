#!/usr/bin/env bash
# Seed sweep of the block's bench
#
# usage: scripts/sweep_bench.sh TEST PERIOD_NS FIRST LAST
#   JOBS=N    runs N seeds side by side (default 1)
#   BUILD=DIR the bench's folder (default build/sweep-bench)
#
# Builds tess_tb with Verilator from the RTL that design.json lists, once for each content of its
# inputs, and runs +test=TEST +seed=S +period_ns=PERIOD_NS for S = FIRST to LAST. It prints one line
# a seed with the bench's verdict (the BENCH FAIL line's reason on a failure) and a count at the end,
# and keeps each run's log in DIR/logs. A run that gives no verdict (no BENCH PASS as its last
# verdict line and no BENCH FAIL: a crash, a Verilator error or the 300 s time-out) stops the sweep
# with exit 2. Exit 1 when any seed failed, else 0.
set -euo pipefail
cd "$(dirname "$0")/.."

if [ $# -ne 4 ]; then
  echo "usage: scripts/sweep_bench.sh TEST PERIOD_NS FIRST LAST" >&2
  exit 2
fi
test_name=$1
period=$2
first=$3
last=$4
jobs=${JOBS:-1}
obj=${BUILD:-build/sweep-bench}
mkdir -p "$obj"
obj=$(cd "$obj" && pwd)

# Copy the bench
src="$obj/src"
rm -rf "$src"
mkdir -p "$src/tb"
cp tb/tess_tb.sv "$src/tb/tess_tb.sv"

# The models: the clock gate cell's behaviour (a latch open while the clock is low) and the macros'
models="$src/models.sv"
cat > "$models" <<'MODEL'
`timescale 1ns/1ps
module ICGx1_ASAP7_75t_R (output wire GCLK, input wire CLK, input wire ENA, input wire SE);
  logic enable;
  always_latch if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
MODEL
for model in tb/models/*.v; do
  printf '`default_nettype wire\n`include "%s"\n' "$PWD/$model" >> "$models"
done
files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

# Build again only when an input's content changed
# shellcheck disable=SC2086
stamp=$(cat "$src/tb/tess_tb.sv" "$models" tb/models/*.v $files "$0" | md5sum | cut -d' ' -f1)
if [ ! -x "$obj/bench" ] || [ "$(cat "$obj/inputs.md5" 2>/dev/null)" != "$stamp" ]; then
  echo "sweep: building the bench in $obj"
  rm -f "$obj/bench" "$obj/inputs.md5"
  # shellcheck disable=SC2086
  if ! verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
      -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --Mdir "$obj" --cc --main --exe --prefix Vbench \
      --top-module tess_tb -o bench --x-initial unique --x-assign unique -Itb -Irtl "$models" \
      $files "$src/tb/tess_tb.sv" > "$obj/build.log" 2>&1 ||
     ! make -s -C "$obj" -f Vbench.mk -j 2 OPT_FAST=-O1 OPT_GLOBAL=-O1 >> "$obj/build.log" 2>&1; then
    echo "sweep: the bench did not build, see $obj/build.log" >&2
    exit 2
  fi
  echo "$stamp" > "$obj/inputs.md5"
fi
echo "sweep: bench md5 $(md5sum < "$src/tb/tess_tb.sv" | cut -d' ' -f1)"

# Run the seeds, JOBS at a time, each into its own log
logs="$obj/logs"
mkdir -p "$logs"
run_seed() {
  local seed=$1
  local log="$logs/$test_name-$period-$seed.log"
  set +e
  timeout 300 "$obj/bench" +verilator+seed+"$seed" +test="$test_name" +seed="$seed" \
    +period_ns="$period" > "$log" 2>&1
  echo "exit $?" >> "$log"
}
export -f run_seed
export obj logs test_name period
seq "$first" "$last" | xargs -P "$jobs" -I{} bash -c 'run_seed {}'

# Read the verdicts in seed order
passed=0
failed=0
for seed in $(seq "$first" "$last"); do
  log="$logs/$test_name-$period-$seed.log"
  fail_line=$(grep -m1 '^BENCH FAIL' "$log" || true)
  last_verdict=$(grep '^BENCH PASS\|^BENCH FAIL' "$log" | tail -1 || true)
  if [ -n "$fail_line" ]; then
    echo "$test_name period $period seed $seed: FAIL ${fail_line#BENCH FAIL }"
    failed=$((failed + 1))
  elif [ "$last_verdict" = "BENCH PASS" ] && ! grep -q '^%Error\|Assertion failed' "$log" &&
       grep -q '^exit 0$' "$log"; then
    echo "$test_name period $period seed $seed: PASS"
    passed=$((passed + 1))
  else
    echo "$test_name period $period seed $seed: NO VERDICT ($(tail -1 "$log")), see $log"
    echo "sweep: stopped at seed $seed, which gave no verdict" >&2
    exit 2
  fi
done
echo "sweep: $test_name at $period ns, seeds $first to $last: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
