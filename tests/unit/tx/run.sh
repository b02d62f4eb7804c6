#!/bin/sh
# Builds the TX unit testbench once and runs each of its tests: ./tests/unit/tx/run.sh [test ...]
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out="${UNIT_BUILD:-$root/build}/tx/unit"
tests=${*:-"random stream latency config limits alignment"}
mkdir -p "$out"
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --assert \
  --x-assign unique --x-initial unique \
  --top-module tx_path_tb -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0" -Mdir "$out/obj" -o tx_path_tb \
  -y "$root/rtl" -y "$root/macros" \
  "$root/tests/unit/tx/tx_path_tb.sv" > "$out/build.log" 2>&1 \
  || { echo "tx_path_tb: BUILD FAILED (see $out/build.log)"; exit 1; }
status=0
for test in $tests; do
  seed=${SEED:-1}
  if "$out/obj/tx_path_tb" +test="$test" +verilator+seed+"$seed" +verilator+rand+reset+2 > "$out/$test.log" 2>&1 \
     && grep -q '^PASS$' "$out/$test.log" && ! grep -q -E '^(ERROR|FAIL)' "$out/$test.log"; then
    echo "$test: PASS ($(grep -v -E '^(PASS|-)' "$out/$test.log" | tail -n 1))"
  else
    echo "$test: FAIL (see $out/$test.log)"
    status=1
  fi
done
exit $status
