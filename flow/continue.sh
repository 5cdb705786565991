#!/usr/bin/env bash
# Takes one variant of a start through the frozen continuation: tree with repair, global route with repair,
# detailed route, final. usage: continue.sh TILE_CONFIG VARIANT START.odb [START.sdc]
set -euo pipefail
config=$1
variant=$2
start_odb=$3
root=${PROJECT_ROOT:?}
work=$root/build/flow/compute_tile_$config
results=$work/results/asap7/compute_tile_$config
start_sdc=${4:-$results/base/3_place.sdc}

# The seed variants change only the detailed router's seed, and share the stock run's tree and global route
seed=
case $variant in
  seed*) seed=${variant#seed} ;;
esac

orfs() {
  make --no-print-directory -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$root/tests/cases/compute_tile/config.mk" \
    TILE_CONFIG="$config" WORK_HOME="$work" PROJECT_ROOT="$root" NUM_CORES="${NUM_CORES:-7}" \
    FLOW_VARIANT="$variant" ${seed:+OR_SEED=$seed} "$@"
}

run() {
  rm -rf "$results/$variant" "$work/logs/asap7/compute_tile_$config/$variant" \
    "$work/reports/asap7/compute_tile_$config/$variant" "$work/objects/asap7/compute_tile_$config/$variant"
  mkdir -p "$results/$variant" "$work/objects/asap7/compute_tile_$config/$variant"
  cp "$start_odb" "$results/$variant/3_place.odb"
  cp "$start_sdc" "$results/$variant/3_place.sdc"
  cp "$results/base/1_synth.sdc" "$results/$variant/1_synth.sdc" 2>/dev/null || true
  cp -r "$work/objects/asap7/compute_tile_$config/base/." "$work/objects/asap7/compute_tile_$config/$variant/" 2>/dev/null || true
  if [ -n "$seed" ]; then
    for file in 4_cts.odb 4_cts.sdc 5_1_grt.odb 5_1_grt.sdc; do
      cp "$results/stock/$file" "$results/$variant/$file"
    done
    orfs do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
  else
    orfs do-cts
    orfs do-route
  fi
  orfs do-finish
}

export -f orfs run
export config variant start_odb start_sdc root work results seed
shared=()
if [ -n "$seed" ]; then
  shared=("$results/stock/5_1_grt.odb")
fi
"$root/flow/stage.sh" "$work/$variant.stamp" "$config $variant $seed" "$start_odb" "$start_sdc" "${shared[@]}" \
  "$root/tests/cases/compute_tile/config.mk" "$root/flow/pre_cts.tcl" "$root/flow/post_cts.tcl" "$root/tests/cases/compute_tile/sdc" -- bash -c run
