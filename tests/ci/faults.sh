#!/usr/bin/env bash
# Plants each fault of tests/faults/faults.tsv in a copy of its own, runs the checks that bear on its group in
# every copy side by side, and fails unless each fault is caught. Faults shown equivalent are listed and skipped.
set -uo pipefail
cd "$(dirname "$0")/../.."
root=$PWD
start=$root/build/flow/compute_tile_reduced/results/asap7/compute_tile_reduced/base/3_place.odb
work=$root/build/faults
rm -rf "$work"
mkdir -p "$work"
[ -f "$start" ] || { echo "faults: no reduced start $start"; exit 1; }

# Checks of a planted copy, by group; the fault is caught when any of them fails
check_tool() {
  local copy=$1
  cmake -S "$copy" -B "$copy/build/engine" -DCMAKE_BUILD_TYPE=Release > /dev/null || return 1
  cmake --build "$copy/build/engine" -j 2 > /dev/null || return 1
  ctest --test-dir "$copy/build/engine" -L engine --output-on-failure || return 1
  case "$2" in
    tcl/*) ctest --test-dir "$copy/build/engine" -L tool --output-on-failure || return 1 ;;
  esac
}

check_constraints() {
  local copy=$1
  local status=0
  (cd "$copy" && bash flow/freeze.sh check runs/compute_tile/freeze.sha256) || status=1
  (cd "$copy" && signoff run signoff/compute_tile.toml --early "$start" -D config=reduced --out build/signoff/early) \
    > "$copy/early.log" 2>&1
  tail -n 3 "$copy/early.log"
  if grep -q "^SIGNOFF PARTIAL" "$copy/early.log" && ! grep -q "^FAIL" "$copy/early.log"; then
    echo "early checks pass on this copy"
  else
    echo "early checks fail on this copy"
    status=1
  fi
  return $status
}

ids=()
while IFS=$'\t' read -r id group file line operator original planted; do
  [ "$id" = id ] && continue
  if grep -q "^$id	" tests/faults/equivalent.tsv; then
    echo "$id: shown equivalent, not planted ($(grep "^$id	" tests/faults/equivalent.tsv | cut -f2 | cut -c1-80)...)"
    continue
  fi
  ids+=("$id")
  (
    copy=$work/$id
    python3 tests/faults/plant.py "$id" "$copy" || { echo "plant failed" > "$work/$id.verdict"; exit 0; }
    if "check_$group" "$copy" "$file" > "$work/$id.log" 2>&1; then
      echo "missed" > "$work/$id.verdict"
    else
      echo "caught" > "$work/$id.verdict"
    fi
  ) &
done < tests/faults/faults.tsv
wait

missed=0
for id in "${ids[@]}"; do
  verdict=$(cat "$work/$id.verdict" 2>/dev/null || echo "no verdict")
  echo "$id: $verdict"
  [ "$verdict" = caught ] || missed=$((missed + 1))
done
[ ${#ids[@]} -ge 3 ] || { echo "faults: fewer than three faults planted"; exit 1; }
exit $missed
