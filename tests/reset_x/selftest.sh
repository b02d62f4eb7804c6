#!/bin/bash
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
work=$1
failed=0
mkdir -p "$work"

"$root/tests/reset_x/run.sh" "$root/rtl" "$work/baseline" together > "$work/baseline.log" 2>&1

for case_file in "$root"/tests/cases/reset_x/*.case; do
  name=$(basename "$case_file" .case)
  echo "case reset_x/$name"

  # A baseline line must match on the RTL as it is, so that the failure
  # comes from the patch
  while read -r pattern; do
    if ! grep -E -q -e "$pattern" "$work/baseline.log"; then
      echo "  the RTL as it is has no line matching: $pattern (see $work/baseline.log)"
      failed=1
    fi
  done < <(sed -n 's/^baseline: //p' "$case_file")

  rm -rf "$work/$name"
  mkdir -p "$work/$name"
  cp -r "$root/rtl" "$work/$name/rtl"
  patch_file="$root/tests/cases/reset_x/$(sed -n 's/^patch: //p' "$case_file")"
  if ! patch -s -p1 -d "$work/$name" < "$patch_file"; then
    echo "  the patch does not apply"
    failed=1
    continue
  fi
  sed -n 's/^[-+][^-+]/  &/p' "$patch_file"

  if "$root/tests/reset_x/run.sh" "$work/$name/rtl" "$work/$name/run" together > "$work/$name/check.log" 2>&1; then
    echo "  the reset check passed, so it misses this fault"
    failed=1
    continue
  fi
  while read -r pattern; do
    if line=$(grep -E -m 1 -e "$pattern" "$work/$name/check.log"); then
      echo "  rejected: $line"
    else
      echo "  failed without a line matching: $pattern (see $work/$name/check.log)"
      failed=1
    fi
  done < <(sed -n 's/^expect: //p' "$case_file")
done
exit $failed
