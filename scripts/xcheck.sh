#!/usr/bin/env bash
# Four-state reset check in Icarus
set -euo pipefail

usage="usage: scripts/xcheck.sh [--netlist DATABASE.odb|NETLIST.v]"
input=
if [ $# -gt 0 ]; then
  if [ $# -ne 2 ] || [ "$1" != --netlist ] || [ ! -f "$2" ]; then
    echo "$usage"
    exit 2
  fi
  input=$(realpath "$2")
fi
cd "$(dirname "$0")/.."

# run the bench on the gate-level netlist
if [ -n "$input" ]; then
  name=$(basename "$(dirname "$input")")_$(basename "$input")
  out=build/xcheck-netlist/${name%.*}
  mkdir -p "$out"
  for tool in iverilog vvp timeout; do
    command -v "$tool" > /dev/null || { echo "xcheck: $tool not found"; exit 1; }
  done

  # write the netlist of a database in its own session
  case "$input" in
    *.odb)
      command -v openroad > /dev/null || { echo "xcheck: openroad not found"; exit 1; }
      netlist=$out/netlist.v
      rm -f "$netlist"
      echo "xcheck: writing the netlist of $input"
      printf 'source flow/setup.tcl\nopen_design {%s}\nwrite_verilog -remove_cells {TAPCELL* FILLER* DECAP*} {%s}\n' \
        "$input" "$netlist" > "$out/write_netlist.tcl"
      if ! timeout 600 openroad -no_init -threads 1 -exit "$out/write_netlist.tcl" > "$out/write_netlist.log" 2>&1 \
        || [ ! -s "$netlist" ]; then
        tail -20 "$out/write_netlist.log"
        echo "xcheck: no netlist written from $input"
        exit 1
      fi
      ;;
    *.v)
      netlist=$input
      ;;
    *)
      echo "xcheck: $input is neither a database (.odb) nor a netlist (.v)"
      exit 1
      ;;
  esac

  # find the cell models of the kit
  models=
  for root in ${FLOW_HOME:+$FLOW_HOME/platforms/asap7} ${PDK_ROOT:+$PDK_ROOT/asap7}; do
    [ -d "$root" ] || continue
    sequential=$(find "$root" -name 'asap7sc7p5t_SEQ_RVT_*.v' | sort | head -1)
    [ -n "$sequential" ] || continue
    models=$(ls "$(dirname "$sequential")"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_*.v 2> /dev/null | sort) || models=
    [ "$(echo "$models" | grep -c .)" -eq 4 ] && break
    models=
  done
  if [ -z "$models" ]; then
    echo "xcheck: no ASAP7 Verilog cell models under FLOW_HOME/platforms/asap7 or PDK_ROOT/asap7"
    exit 1
  fi
  srams=$(ls tb/models/*.v 2> /dev/null) || { echo "xcheck: no SRAM models in tb/models"; exit 1; }

  # map every cell to its RVT twin and drop the physical-only cells
  # The kit has functional models for RVT only, and the L and SL cells have the same function.
  sed -E -e '/^\s*(TAPCELL|FILLER|DECAP)\w*\s+\S+\s*\(\s*\);\s*$/d' \
    -e 's/^(\s*\w+_ASAP7_75t_)(L|SL)(\s)/\1R\3/' "$netlist" > "$out/netlist_rvt.v"
  cells=$(grep -cE '^\s*\w+_ASAP7_75t_R\s' "$out/netlist_rvt.v" || true)
  flops=$(grep -cE '^\s*(SDF|DFF)\w+_ASAP7_75t_R\s' "$out/netlist_rvt.v" || true)
  if [ "$flops" -eq 0 ]; then
    echo "xcheck: no flops in $netlist"
    exit 1
  fi
  echo "xcheck: $cells cells, $flops flops"

  # delay the flop and latch outputs by 10 ps in a copy of the sequential models
  # Clock buffers and clock gates add delta cycles but no time, so with zero-delay flops a flop late in
  # the clock tree could capture its neighbour's new value at the same edge.
  sed -E 's/^(\s*)buf \((QN?), (int_fwire_IQN?)\);/\1buf #0.01 (\2, \3);/' "$sequential" > "$out/seq_delayed.v"
  if ! grep -q 'buf #0.01 (QN, int_fwire_IQN);' "$out/seq_delayed.v"; then
    echo "xcheck: no flop outputs found in $sequential"
    exit 1
  fi

  # compile the netlist with the kit and SRAM models
  echo "xcheck: compiling the netlist in Icarus"
  iverilog -g2012 -o "$out/xcheck.vvp" -s tess_xcheck_tb tb/tess_xcheck_tb.sv "$out/netlist_rvt.v" $models \
    "$out/seq_delayed.v" $srams > "$out/compile.log" 2>&1 || {
    grep -v 'sorry: ifnone' "$out/compile.log" | tail -30
    echo "xcheck: compile failed"
    exit 1
  }

  # run it; the last line decides
  echo "xcheck: running"
  timeout 1800 vvp -n "$out/xcheck.vvp" | tee "$out/run.log" || {
    echo "xcheck: simulation failed or timed out"
    exit 1
  }
  grep -q '^XCHECK PASS$' "$out/run.log"
  exit
fi

# An ECO's patched copy gives its own design file, and its run its own folder
design=${DESIGN_JSON:-design.json}
out=build/xcheck
if [ "$design" != design.json ]; then
  out=build/xcheck-$(basename "$(dirname "$(dirname "$design")")")
fi
mkdir -p "$out"
kit=$FLOW_HOME/platforms/asap7/verilog/stdcell

# compile the RTL with the macro and clock-gate models
echo "xcheck: RTL of $design"
files=$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" "$design")
echo "xcheck: compiling the RTL in Icarus"
iverilog -g2012 -o "$out/xcheck.vvp" -s tess_xcheck_tb tb/tess_xcheck_tb.sv $files tb/models/*.v \
  "$kit/asap7sc7p5t_SEQ_RVT_TT_220101.v" > "$out/compile.log" 2>&1 || {
  cat "$out/compile.log"
  echo "xcheck: compile failed"
  exit 1
}

# run it; the last line decides
echo "xcheck: running"
vvp -n "$out/xcheck.vvp" | tee "$out/run.log"
grep -q '^XCHECK PASS$' "$out/run.log"
