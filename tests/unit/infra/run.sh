#!/bin/sh
# Builds and runs the INFRA unit tests: tests/unit/infra/run.sh [test ...]
# A file TEST.args holds one line of plusargs per run; without it the test
# runs once with its defaults. Tests named in metastable.list are built with
# the synchronizer model of metastable/, which delays an input change at random.
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
here="$root/tests/unit/infra"
out="${UNIT_BUILD:-$root/build}/infra/unit"
tests=${*:-$(cd "$here" && ls *_tb.sv | sed 's/\.sv$//')}
status=0
for test in $tests; do
  mkdir -p "$out/$test"
  models=""
  if grep -qx "$test" "$here/metastable.list"; then
    models="-y $here/metastable"
  fi
  # shellcheck disable=SC2086
  if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
      --top-module "$test" -Mdir "$out/$test" -o "$test" \
      $models -y "$root/rtl" -y "$root/macros" -y "$here/cells" \
      "$here/$test.sv" > "$out/$test/build.log" 2>&1; then
    echo "$test: BUILD FAILED (see $out/$test/build.log)"
    status=1
    continue
  fi
  if [ -f "$here/$test.args" ]; then
    runs=$(cat "$here/$test.args")
  else
    runs="+seed=1"
  fi
  echo "$runs" | while read -r args; do
    log="$out/$test/run_$(echo "$args" | tr -c 'a-zA-Z0-9=\n' '_').log"
    # shellcheck disable=SC2086
    if "$out/$test/$test" $args > "$log" 2>&1 && grep -q '^PASS' "$log"; then
      echo "$test $args: PASS ($(grep "^$test" "$log" | tail -n 1))"
    else
      echo "$test $args: FAIL (see $log)"
      exit 1
    fi
  done || status=1
done
exit $status
