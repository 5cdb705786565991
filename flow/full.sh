#!/usr/bin/env bash
# Every full-size result of the compute tile from committed files: the start, the null edits judged at the start, the
# owner's split and regate, each variant through the continuation two at a time, each judged, and the bars table.
# Stages whose inputs are unchanged are kept (flow/stage.sh).
set -euo pipefail
cd "$(dirname "$0")/.."
root=$PWD
cores=${NUM_CORES:-7}
results=$root/build/flow/compute_tile_full/results/asap7/compute_tile_full
sdc=tests/cases/compute_tile/sdc
figures=runs/compute_tile/figures

# The tree-builder setting that every variant but the two stock runs takes, from the flow settings
setting=$(make --no-print-directory -f tests/cases/compute_tile/config.mk TILE_CONFIG=full PROJECT_ROOT="$root" \
  -E 'print-setting: ; @echo $(TREE_BUFFERS)' print-setting)
case $setting in
  default) chosen=stock ;;
  list) chosen=stock_list ;;
  *) echo "full: unknown TREE_BUFFERS $setting" >&2; exit 1 ;;
esac

# The engine that bin/regate runs, then the start
make engine NUM_CORES=$cores
make start TILE_CONFIG=full NUM_CORES=$((2 * cores))

# Null edits, judged at the start before any rerun starts from them
mkdir -p build/null_edit
edits=()
for seed in 2 3 4; do
  PERTURB_START=$results/base/3_place.odb PERTURB_OUTPUT=build/null_edit/seed$seed.odb PERTURB_SEED=$seed \
    openroad -no_init -exit flow/perturb.tcl > build/null_edit/seed$seed.log 2>&1
  edits+=("seed$seed=build/null_edit/seed$seed.odb")
done
CHECK_START=$results/base/3_place.odb CHECK_EDITS="${edits[*]}" CHECK_MODES="func $sdc/func.sdc host $sdc/host.sdc" \
  CHECK_OUT=runs/compute_tile/null_edits.txt openroad -no_init -exit flow/null_edit_check.tcl
# The start must lie in its window before anything is judged against it. Synthesis depends on the checkout's path
# (README, known issues), so a checkout elsewhere can give another start.
python3 flow/start_window.py runs/compute_tile/null_edits.txt

bash flow/run_owner.sh full build/owner/full/owner.odb
# regate is run again only where the tool, its inputs or the start changed, and its continuation is kept while the
# edit it gives is the same byte for byte
bash flow/stage.sh build/regate/full/out.stamp "regate full" "$results/base/3_place.odb" "$results/base/1_2_yosys.v" \
  build/engine/regate-engine bin tcl flow/run_regate.sh flow/activity tests/cases/compute_tile/bench $sdc \
  tests/cases/compute_tile/config.mk -- bash flow/run_regate.sh full build/regate/full/out

# Continuations, two side by side (FULL_CONTINUATIONS=1 runs them one at a time, for a machine that already runs one
# full-size continuation): both tree-builder settings of stock first, then the rest with the chosen one, regate's
# last, so that a resume at a later commit whose regate decision differs loses only that one continuation
side_by_side=${FULL_CONTINUATIONS:-2}
case $side_by_side in
  1 | 2) ;;
  *) echo "full: FULL_CONTINUATIONS must be 1 or 2, not $side_by_side" >&2; exit 1 ;;
esac
# usage: pair 'ENV...' VARIANT [START] -- 'ENV...' VARIANT [START]; a failure of either stops make full
pair() {
  local first=() second=() status=0
  while [ "$1" != "--" ]; do first+=("$1"); shift; done
  shift
  second=("$@")
  if [ "$side_by_side" = 2 ]; then
    continuation "${first[@]}" &
    local job=$!
    continuation "${second[@]}" || status=$?
    wait $job || status=$?
  else
    continuation "${first[@]}" && continuation "${second[@]}" || status=$?
  fi
  return $status
}
# usage: continuation TREE_BUFFERS VARIANT [START]
continuation() {
  TREE_BUFFERS=$1 make variant TILE_CONFIG=full VARIANT=$2 ${3:+VARIANT_START=$3} NUM_CORES=$cores
}
# Judging in fresh processes, kept while the routed database and the judging's own files are unchanged. A stamp
# whose figures file is missing is dropped, so those figures are judged again.
judge() {
  local variant=$1 figure=$figures/full_$1.txt
  [ -f "$figure" ] || rm -f "$root/build/judge/$variant.stamp"
  bash flow/stage.sh "$root/build/judge/$variant.stamp" "judge $variant" \
    "$results/$variant/6_final.odb" "$results/$variant/6_final.spef" "$results/$variant/6_final.v" \
    "$results/base/3_place.odb" flow/judge.sh flow/measure.tcl flow/sta_session.tcl flow/enable_table.tcl \
    flow/port_check.sh flow/port_check.tcl flow/fixed_objects.sh flow/fixed_objects.tcl flow/activity $sdc tests/cases/compute_tile/bench \
    tests/cases/compute_tile/rtl signoff -- env NUM_CORES=$cores bash flow/judge.sh full "$variant"
}
# usage: judge_all VARIANT...; one after the other, the first failure stops them
judge_all() {
  local variant
  for variant in "$@"; do
    judge "$variant" || return
  done
}

# A pair's judgings run beside the next pair's tree steps, which need far less memory than routing
pair default stock -- list stock_list
judge_all stock stock_list &
judging=$!
pair "$setting" seed2 -- "$setting" seed3
wait $judging
judge_all seed2 seed3 &
judging=$!
pair "$setting" owner "$root/build/owner/full/owner.odb" -- "$setting" seed4
wait $judging
continuation "$setting" regate "$root/build/regate/full/out/edited.odb" &
last=$!
judge_all owner seed4
wait $last
judge regate
# The enables that regate lists as unfixable, with its arithmetic in its report, as the bar's listed cases
{
  echo "# Generated by flow/full.sh from regate's decision: the enables it lists as unfixable"
  sed -n 's/^unfixable \([^ ]*\) .*/\1\/ENA/p' build/regate/full/out/decision.txt | sed 's/\\//g'
} > runs/compute_tile/unfixable_enables.txt
arguments=()
for variant in stock stock_list seed2 seed3 seed4 owner regate; do
  arguments+=("$variant=$figures/full_$variant.txt")
done
python3 flow/compare.py runs/compute_tile/bars.md "${arguments[@]}" --setting $chosen \
  --listed runs/compute_tile/unfixable_enables.txt

# Predicted against built tree at the tree step, whose database is written after the repair that follows the tree
for pair in $chosen=before regate=after; do
  variant=${pair%=*}
  for mode in func host; do
    CHECK_ODB=$results/$variant/4_1_cts.odb CHECK_DECISION=build/regate/full/out/decision.txt CHECK_STATE=${pair#*=} \
      CHECK_MODE=$mode CHECK_SDC=$sdc/$mode.sdc CHECK_OUT=runs/compute_tile/tree_model/latency_${variant}_$mode.tsv \
      openroad -no_init -exit flow/latency_check.tcl
  done
done
