#!/bin/bash
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
work=$2
mkdir -p "$work"
start=$(date +%s)
# The database is copied first, so that a flow run can rewrite it meanwhile
cp "$1" "$work/design.odb"
NETLIST_ODB=$work/design.odb NETLIST_OUT=$work/netlist.v \
  openroad -no_splash -threads "${SIM_THREADS:-2}" -exit "$root/tests/scan/write_netlist.tcl" > "$work/netlist.log" 2>&1 \
  || { tail -20 "$work/netlist.log"; exit 1; }
grep -h '^Left out\|^Renamed' "$work/netlist.log"
echo "netlist from $1: $(( $(date +%s) - start )) s"
