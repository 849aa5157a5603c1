#!/usr/bin/env bash
# Core reset seeds of the bench at one period

# usage: scripts/sweep_core_reset.sh PERIOD_NS FIRST LAST [BUILD_DIR]
# Builds the locked bench with Verilator and runs +test=core_reset for seeds FIRST to LAST, one line
# a seed with the reset length of each held offer and the bench's verdict.
set -euo pipefail
cd "$(dirname "$0")/.."
period=$1
first=$2
last=$3
obj=${4:-build/sweep_core_reset}

# Build the bench once
if [ ! -x "$obj/bench" ]; then
  mkdir -p "$obj"
  models="$obj/models.sv"
  : > "$models"
  # The clock gate cell's behaviour: a latch open while the clock is low
  cat >> "$models" <<'MODEL'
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
  echo "sweep: building the bench in $obj"
  verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY --Mdir "$obj" --cc --main --exe --prefix Vbench --top-module tess_tb \
    -o bench --x-initial unique --x-assign unique -Itb -Irtl "$models" $files tb/tess_tb.sv > "$obj/build.log" 2>&1
  make -s -C "$obj" -f Vbench.mk -j 2 OPT_FAST=-O1 OPT_GLOBAL=-O1 >> "$obj/build.log" 2>&1
fi

# Run each seed
passed=0
failed=0
for seed in $(seq "$first" "$last"); do
  out=$("$obj/bench" +verilator+seed+"$seed" +test=core_reset +seed="$seed" +period_ns="$period" 2>&1 || true)
  verdict=$(grep -o "BENCH PASS\|BENCH FAIL.*" <<< "$out" | head -1)
  if [ -z "$verdict" ]; then
    echo "sweep: seed $seed gave no verdict"
    exit 1
  fi
  holds=$(grep -o "patch [0-9]*: pin low at edges [0-9]* to [0-9]*" <<< "$out" | awk '{printf "%d ", $NF - $(NF-2) + 1}')
  echo "period $period seed $seed reset lengths of the completed offers [${holds% }] $verdict"
  if [ "$verdict" = "BENCH PASS" ]; then passed=$((passed + 1)); else failed=$((failed + 1)); fi
done
echo "sweep: period $period, seeds $first to $last: $passed passed, $failed failed"
