#!/usr/bin/env bash
# Writes copies of the kit's sequential NLDM libraries into DIR, without the
# when condition on the ICG cells' CLK to GCLK timing arcs (power and pulse
# width groups keep theirs). Run by flow/config.mk.
set -euo pipefail
dir=$1
mkdir -p "$dir"
for file in "$FLOW_HOME"/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_*VT_*_nldm_220123.lib; do
  copy=$dir/$(basename "$file")
  if [ ! -s "$copy" ] || [ "$file" -nt "$copy" ]; then
    awk '/timing_type : combinational/ { arc = NR }
      /when : "\(ENA\) \+ \(!ENA \* SE\)";/ && NR - arc <= 2 { next }
      { print }' "$file" > "$copy.tmp"
    removed=$(( $(grep -c 'when : "(ENA) + (!ENA \* SE)"' "$file") - $(grep -c 'when : "(ENA) + (!ENA \* SE)"' "$copy.tmp") ))
    if [ "$removed" -ne 10 ]; then
      echo "icg_libraries: $copy.tmp is not as expected" >&2
      exit 1
    fi
    mv "$copy.tmp" "$copy"
  fi
done
