#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build="${UNIT_BUILD:-$root/build}/rx/unit"
mkdir -p "$build"
sources="$root/rtl/response_parser.sv $root/rtl/read_tracker.sv $root/rtl/read_tracker_search.sv \
 $root/rtl/read_tracker_queue.sv $root/rtl/ack_context.sv $root/rtl/completion_builder.sv \
 $root/rtl/completion_builder_fifo.sv $root/rtl/skid_buffer.sv $root/rtl/regfile_128x64.sv \
 $root/macros/fakeregfile_128x64.sv"
runs="rx_path_tb:stream rx_path_tb:mixed rx_path_tb:errors rx_path_tb:hold rx_path_tb:full rx_path_tb:fatal rx_path_tb:retry \
 rx_path_tb:backpressure rx_path_tb:errcpl rx_path_tb:cut rx_path_tb:race rx_path_tb:all ack_context_tb:random"
[ $# -gt 0 ] && runs="$*"
status=0
for bench in $(for run in $runs; do echo "${run%%:*}"; done | sort -u); do
    verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module "$bench" \
        -Mdir "$build/$bench" -o "$bench" "$root/tests/unit/rx/$bench.sv" $sources \
        > "$build/$bench.build.log" 2>&1 \
        || { echo "FAIL $bench: build, see $build/$bench.build.log"; status=1; }
done
for run in $runs; do
    bench=${run%%:*}
    test=${run#*:}
    [ -x "$build/$bench/$bench" ] || continue
    result=$(cd "$build" && timeout 60 "$build/$bench/$bench" +test="$test" 2>&1 | tail -n 40) || true
    echo "$result" | grep -E "^(PASS|FAIL|ERROR)" | head -n 12
    echo "$result" | grep -q "^PASS" || status=1
done
exit $status
