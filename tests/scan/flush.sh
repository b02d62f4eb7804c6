#!/bin/bash
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
netlist=$1
work=$2
threads=${SIM_THREADS:-2}
mkdir -p "$work"
rm -f "$work/chains.svh" "$work/run.log"

elapsed() {
  echo "$(( $(date +%s) - $1 )) s"
}

# CHAIN TRACE
start=$(date +%s)
python3 "$root/tests/scan/trace_chains.py" "$netlist" --header "$work/chains.svh" \
  --masters "$work/masters.txt" > "$work/trace.log" || { cat "$work/trace.log"; exit 1; }
grep -v '^chain' "$work/trace.log"
echo "trace: $(elapsed "$start")"

# CELL MODELS
# Yosys builds a model of each standard cell from its Liberty function. It
# cannot read the clock gate's state table, so that model is our own.
start=$(date +%s)
libraries=$FLOW_HOME/platforms/asap7/lib/NLDM
liberty=""
for vt in LVT SLVT; do
  for file in AO_${vt}_TT_nldm_211120.lib.gz INVBUF_${vt}_TT_nldm_220122.lib.gz OA_${vt}_TT_nldm_211120.lib.gz \
      SIMPLE_${vt}_TT_nldm_211120.lib.gz SEQ_${vt}_TT_nldm_220123.lib; do
    liberty="$liberty $libraries/asap7sc7p5t_$file"
  done
done
cells=$(grep -v -e '^ICG' -e '^fake' "$work/masters.txt" | tr '\n' ' ')
yosys -q -l "$work/models.log" -p "read_liberty -ignore_miss_func $liberty; select -assert-mod-count $(echo "$cells" | wc -w) $cells; select $cells; write_verilog -noattr -selected $work/cells.v" \
  || { tail -5 "$work/models.log"; exit 1; }
echo "cell models: $(elapsed "$start")"

# BUILD
start=$(date +%s)
verilator --binary --timing -j "$threads" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" -I"$work" --top-module scan_flush_tb -Mdir "$work/obj" -o scan_flush_tb \
  "$netlist" "$work/cells.v" "$root/tests/scan/clock_gate_cells.sv" "$root"/macros/*.sv "$root/tests/scan/scan_flush_tb.sv" \
  > "$work/build.log" 2>&1 || { tail -30 "$work/build.log"; exit 1; }
echo "verilator build: $(elapsed "$start")"

# SHIFT
start=$(date +%s)
status=0
"$work/obj/scan_flush_tb" > "$work/run.log" 2>&1 || status=$?
grep -v '^- \|^\[' "$work/run.log" || true
echo "simulation: $(elapsed "$start")"
if [ "$status" -ne 0 ] || [ "$(grep -v '^- ' "$work/run.log" | tail -n 1)" != "SCAN FLUSH PASS" ]; then
  exit 1
fi
