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

# A seed variant is an unedited rerun for the noise band. The detailed router's seed alone left the routed database
# byte-identical to stock's, so the start also gets a null edit of the tool's size: 160 registers nudged by up to 5 um
# in x and y and legalized with everything else locked.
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
  if [ -n "$seed" ]; then
    PERTURB_START="$start_odb" PERTURB_OUTPUT="$results/$variant/3_place.odb" PERTURB_SEED="$seed" \
      PERTURB_COUNT=160 PERTURB_REACH=5 openroad -no_init -exit "$root/flow/perturb.tcl" \
      >"$results/$variant/perturb.log" 2>&1
  else
    cp "$start_odb" "$results/$variant/3_place.odb"
  fi
  cp "$start_sdc" "$results/$variant/3_place.sdc"
  cp "$results/base/1_synth.sdc" "$results/$variant/1_synth.sdc" 2>/dev/null || true
  cp -r "$work/objects/asap7/compute_tile_$config/base/." "$work/objects/asap7/compute_tile_$config/$variant/" 2>/dev/null || true
  orfs do-cts
  orfs do-route
  orfs do-finish
}

export -f orfs run
export config variant start_odb start_sdc root work results seed
null_edit=()
if [ -n "$seed" ]; then
  null_edit=("$root/flow/perturb.tcl" "$root/flow/continue.sh")
fi
"$root/flow/stage.sh" "$work/$variant.stamp" "$config $variant $seed" "$start_odb" "$start_sdc" "${null_edit[@]}" \
  "$root/tests/cases/compute_tile/config.mk" "$root/flow/pre_cts.tcl" "$root/flow/post_cts.tcl" "$root/tests/cases/compute_tile/sdc" -- bash -c run
