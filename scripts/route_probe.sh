#!/bin/bash
# Detailed-route probe (scripts/route_probe.tcl): runs the router on a copy of
# a global-route database until its first iteration reports 20%, and prints
# the time from the start of that iteration and the peak resident memory.
# Stops early, and fails, over 40 GB or when the router ends without the mark.
#
#   scripts/route_probe.sh OUT ODB CHANGE [RULE_ARGS]
#     OUT     folder for its log, memory trace, DEF copy and reports
#     ODB     global-route database, for example
#             build/flow/results/asap7/bago_rte/base/5_1_grt.odb
#     CHANGE  none, drop_rule, add_rule, clock_as_signal or no_rule
#             (see scripts/route_probe.tcl)
#   PROBE_THREADS (default 8) sets the router's threads.
set -euo pipefail
[ $# -ge 3 ] || { sed -n 2,13p "$0"; exit 2; }
root=$(cd "$(dirname "$0")/.." && pwd)
out=$(mkdir -p "$1" && cd "$1" && pwd)
[ -f "$2" ] || { echo "route_probe: no database $2"; exit 1; }
odb=$(cd "$(dirname "$2")" && pwd)/$(basename "$2")
export PROBE_OUT=$out PROBE_ODB=$odb PROBE_CHANGE=$3 PROBE_RULE_ARGS="${4:-}"
export PROBE_THREADS=${PROBE_THREADS:-8}
limit_kb=$((40 * 1024 * 1024))

if [ "$PROBE_CHANGE" = no_rule ]; then
  PROBE_STEP=def openroad -no_init -no_splash -exit "$root/scripts/route_probe.tcl" > "$out/def.log" 2>&1
  lefs=$FLOW_HOME/platforms/asap7/lef
  export PROBE_STEP=route PROBE_GUIDES=$(dirname "$odb")/route.guide
  [ -f "$PROBE_GUIDES" ] || { echo "route_probe: no guides $PROBE_GUIDES"; exit 1; }
  export PROBE_LEFS="$lefs/asap7_tech_1x_201209.lef $(ls $lefs/asap7sc7p5t_28_{L,SL}_1x_220121a.lef $lefs/asap7sc7p5t_DFF*.lef $lefs/asap7sc7p5t_DFH*.lef | tr '\n' ' ') \
$lefs/fakeram_256x128.lef $lefs/fakeregfile_128x64.lef $lefs/fakeregfile_64x64.lef"
else
  export PROBE_STEP=route
fi

openroad -no_init -no_splash -exit "$root/scripts/route_probe.tcl" > "$out/probe.log" 2>&1 &
pid=$!
start=$(date +%s)
peak=0
first=""
mark=""
while kill -0 $pid 2> /dev/null; do
  sleep 5
  rss=$(awk '/VmRSS/{print $2}' /proc/$pid/status 2> /dev/null || echo 0)
  rss=${rss:-0}
  [ "$rss" -gt "$peak" ] && peak=$rss
  now=$(( $(date +%s) - start ))
  echo "$now s $rss kB" >> "$out/memory.txt"
  if [ -z "$first" ] && grep -q "Start 0th optimization iteration" "$out/probe.log"; then
    first=$now
  fi
  if grep -q "Completing 20%" "$out/probe.log"; then
    mark=$now
    kill $pid
    break
  fi
  if [ "$rss" -gt "$limit_kb" ]; then
    kill $pid
    echo "route_probe: stopped over 40 GB, $now s after the start"
    exit 1
  fi
done
wait $pid 2> /dev/null || true
if [ -z "$mark" ] || [ -z "$first" ]; then
  echo "route_probe: the router ended without reaching 20% of its first iteration (see $out/probe.log)"
  exit 1
fi
echo "route_probe: $PROBE_CHANGE on $odb: 20% of the first iteration $((mark - first)) s after its start, peak $((peak / 1024)) MB"
