#!/bin/bash
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
netlist=$1
work=$2
failed=0

for case_file in "$root"/tests/cases/scan/*.case; do
  name=$(basename "$case_file" .case)
  mkdir -p "$work/$name"
  echo "case scan/$name"

  # shellcheck disable=SC2046
  if ! python3 "$root/tests/scan/break_netlist.py" "$netlist" "$work/$name/netlist.v" \
      $(sed -n 's/^fault: //p' "$case_file") > "$work/$name/break.log" 2>&1; then
    cat "$work/$name/break.log"
    echo "  could not make the bad netlist"
    failed=1
    continue
  fi
  grep '^chain' "$work/$name/break.log" | sed 's/^/  /'

  if "$root/tests/scan/flush.sh" "$work/$name/netlist.v" "$work/$name" > "$work/$name/flush.log" 2>&1; then
    echo "  the scan flush passed, so it misses this fault"
    failed=1
    continue
  fi
  while read -r pattern; do
    if line=$(grep -E -m 1 -e "$pattern" "$work/$name/flush.log"); then
      echo "  rejected: $line"
    else
      echo "  failed without a line matching: $pattern (see $work/$name/flush.log)"
      failed=1
    fi
  done < <(sed -n 's/^expect: //p' "$case_file")
done
exit $failed
