#!/usr/bin/env bash
# Scan shift simulation
set -euo pipefail

if [ $# -ne 1 ] || [ ! -f "$1" ]; then
  echo "usage: scripts/scan_shift.sh DATABASE.odb|NETLIST.v (an existing file)"
  exit 2
fi
input=$(realpath "$1")
case "$input" in
  *.odb | *.v) ;;
  *)
    echo "scan shift: $input is neither a database (.odb) nor a netlist (.v)"
    exit 1
    ;;
esac
cd "$(dirname "$0")/.."

name=$(basename "$(dirname "$input")")_$(basename "$input")
out=build/scanshift/${name%.*}
mkdir -p "$out"
for tool in openroad iverilog vvp python3 timeout; do
  command -v "$tool" > /dev/null || { echo "scan shift: $tool not found"; exit 1; }
done

# write the netlist of a database in its own session
netlist=$input
if [[ $input == *.odb ]]; then
  netlist=$out/netlist.v
  rm -f "$netlist"
  echo "scan shift: writing the netlist of $input"
  printf 'source flow/setup.tcl\nopen_design {%s}\nwrite_verilog {%s}\n' "$input" "$netlist" > "$out/write_netlist.tcl"
  if ! timeout 600 openroad -no_init -threads 1 -exit "$out/write_netlist.tcl" > "$out/write_netlist.log" 2>&1 \
    || [ ! -s "$netlist" ]; then
    tail -20 "$out/write_netlist.log"
    echo "scan shift: no netlist written from $input"
    exit 1
  fi
fi

python3 scripts/scan_shift.py "$netlist" "$out"
