#!/bin/bash
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=$(cd "$1" && pwd)
work=$2
shift 2
mkdir -p "$work/elaborated"
rm -f "$work"/elaborated/*.v "$work"/*.vvp

sources=$(python3 -c 'import json, sys; print(" ".join(sys.argv[1] + "/" + name.split("/")[-1] for name in json.load(open(sys.argv[2]))["files"]))' \
  "$rtl" "$root/design.json")

# CELL MODELS
libraries=$FLOW_HOME/platforms/asap7/lib/NLDM
yosys -q -l "$work/models.log" -p "read_liberty -ignore_miss_func $libraries/asap7sc7p5t_AO_LVT_TT_nldm_211120.lib.gz \
  $libraries/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib; select -assert-mod-count 2 AO22x2_ASAP7_75t_L DFFASRHQNx1_ASAP7_75t_L; \
  select AO22x2_ASAP7_75t_L DFFASRHQNx1_ASAP7_75t_L; write_verilog -noattr -selected $work/cells.v"

# YOSYS ELABORATION
# Icarus 13 rejects a named assignment pattern (request_builder_output), a
# write to a part of a struct member (send_context) and the copy of a whole
# unpacked array (read_tracker). These three modules are elaborated by
# yosys-slang, with their submodules flattened in and the macros kept as
# instances, and simulated from that Verilog. Its muxes give X where an RTL
# if statement would take one branch, so these modules are checked more
# pessimistically than the rest.
elaborated="request_builder_output send_context read_tracker"
for module in $elaborated; do
  # shellcheck disable=SC2086
  yosys -q -l "$work/elaborated/$module.log" -p "read_liberty -lib $libraries/asap7sc7p5t_AO_LVT_TT_nldm_211120.lib.gz \
    $libraries/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib; read_verilog -sv -lib $root/macros/*.sv; \
    read_slang --top $module $sources; hierarchy -top $module; proc; flatten; opt_clean; \
    write_verilog -noattr $work/elaborated/$module.v" \
    || { tail -20 "$work/elaborated/$module.log"; exit 1; }
done
kept=""
for source in $sources; do
  module=$(basename "$source" .sv)
  [[ " $elaborated " == *" $module "* ]] || kept="$kept $source"
done

# Each of them as written, with the other two elaborated
echo "elaborated by yosys-slang for Icarus: $elaborated"
for module in $elaborated; do
  others=$(for other in $elaborated; do [ "$other" = "$module" ] || echo "$work/elaborated/$other.v"; done)
  # shellcheck disable=SC2086
  if iverilog -g2012 -o "$work/as_written.vvp" -s bago_rte $kept "$rtl/$module.sv" $others "$root"/macros/*.sv \
      "$work/cells.v" > "$work/as_written_$module.log" 2>&1; then
    echo "$module: Icarus reads it as written"
  else
    python3 "$root/tests/reset_x/icarus_errors.py" "$work/as_written_$module.log" "$module"
  fi
done

# BUILD
# shellcheck disable=SC2086
iverilog -g2012 -o "$work/reset_x_tb.vvp" -s reset_x_tb $kept "$work"/elaborated/*.v "$root"/macros/*.sv \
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
