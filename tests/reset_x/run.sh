#!/bin/bash
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=$(cd "$1" && pwd)
work=$2
shift 2
mkdir -p "$work"
rm -f "$work"/*.vvp

sources=$(python3 -c 'import json, sys; print(" ".join(sys.argv[1] + "/" + name.split("/")[-1] for name in json.load(open(sys.argv[2]))["files"]))' \
  "$rtl" "$root/design.json")

# CELL MODELS
libraries=$FLOW_HOME/platforms/asap7/lib/NLDM
yosys -q -l "$work/models.log" -p "read_liberty -ignore_miss_func $libraries/asap7sc7p5t_AO_LVT_TT_nldm_211120.lib.gz \
  $libraries/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib; select -assert-mod-count 2 AO22x2_ASAP7_75t_L DFFASRHQNx1_ASAP7_75t_L; \
  select AO22x2_ASAP7_75t_L DFFASRHQNx1_ASAP7_75t_L; write_verilog -noattr -selected $work/cells.v"

# BUILD
# shellcheck disable=SC2086
iverilog -g2012 -o "$work/reset_x_tb.vvp" -s reset_x_tb $sources "$root"/macros/*.sv \
  "$work/cells.v" "$root/tests/reset_x/reset_x_tb.sv" > "$work/build.log" 2>&1 \
  || { grep -v 'constant selects in always_' "$work/build.log" | head -30; exit 1; }

# RUNS
# Each run is NAME or NAME:PLUSARGS, with the plusargs separated by commas
failed=0
for run in "$@"; do
  name=${run%%:*}
  arguments=""
  [[ "$run" == *:* ]] && arguments=$(echo "${run#*:}" | tr ',' ' ')
  start=$(date +%s.%N)
  status=0
  # shellcheck disable=SC2086
  vvp -n "$work/reset_x_tb.vvp" $arguments > "$work/$name.log" 2>&1 || status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  echo
  echo "run $name ($(printf '%.1f' "$seconds") s)"
  grep -v -e '^FATAL' -e '^ *Time:' -e '^VCD' "$work/$name.log" || true
  if [ "$status" -ne 0 ] || ! grep -qx 'RESET X PASS' "$work/$name.log"; then
    failed=1
  fi
done
exit $failed
