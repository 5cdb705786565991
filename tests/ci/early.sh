#!/usr/bin/env bash
# Sign-off's early checks (constraints, exceptions, taps) on the reduced tile's start, in both modes
set -euo pipefail
cd "$(dirname "$0")/../.."
start=build/flow/compute_tile_reduced/results/asap7/compute_tile_reduced/base/3_place.odb
out=build/signoff/early_reduced
mkdir -p build/signoff
[ -f "$start" ] || { echo "early: no start database $start"; exit 1; }
signoff run signoff/compute_tile.toml --early "$start" -D config=reduced --out "$out" | tee "$out.log"
verdict=$(tail -n 1 "$out.log")
case "$verdict" in
  "SIGNOFF PARTIAL"*) ;;
  *) echo "early: verdict is not PARTIAL: $verdict"; exit 1 ;;
esac
if grep -q "^FAIL" "$out.log"; then
  echo "early: a check failed"
  exit 1
fi
