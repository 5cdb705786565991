#!/usr/bin/env bash
# Every full-size result of one test block's start from committed files: the start, the null edits judged at the
# start, each tree-setting candidate's four runs, the choice of setting, owner and regate in that setting, each
# judged, and the bars table. Stages whose inputs are unchanged are kept (flow/stage.sh).
# usage: full.sh BLOCK BLOCK_CONFIG
set -euo pipefail
cd "$(dirname "$0")/.."
root=$PWD
[ $# -eq 2 ] || { echo "usage: full.sh BLOCK BLOCK_CONFIG" >&2; exit 1; }
block=$1
config=$2
source flow/block_settings.sh
cores=${NUM_CORES:-7}
results=$root/build/flow/$design/results/asap7/$design
record=runs/$design
figures=$record/figures
mkdir -p "$figures"

candidates=($(setting_of TREE_CANDIDATES))
[ ${#candidates[@]} -gt 0 ] && [ "${candidates[0]}" = default ] \
  || { echo "full: TREE_CANDIDATES of $design must begin with default (${candidates[*]:-none})" >&2; exit 1; }

# The engine that bin/regate runs, then the start
make engine NUM_CORES=$cores
make start BLOCK="$block" BLOCK_CONFIG="$config" NUM_CORES=$((2 * cores))

# Null edits, judged at the start before any rerun starts from them
edits=()
mkdir -p "build/null_edit/$design"
for seed in 2 3 4; do
  PERTURB_START=$results/base/3_place.odb PERTURB_OUTPUT=build/null_edit/$design/seed$seed.odb PERTURB_SEED=$seed \
    PERTURB_MODES="func $sdc/func.sdc $second_mode $sdc/$second_mode.sdc" PERTURB_MACRO_CELL=$(setting_of MACRO_CELL) \
    openroad -no_init -exit flow/perturb.tcl > "build/null_edit/$design/seed$seed.log" 2>&1
  edits+=("seed$seed=build/null_edit/$design/seed$seed.odb")
done
CHECK_START=$results/base/3_place.odb CHECK_EDITS="${edits[*]}" \
  CHECK_MODES="func $sdc/func.sdc $second_mode $sdc/$second_mode.sdc" CHECK_MACRO_CELL=$(setting_of MACRO_CELL) \
  CHECK_OUT=$record/null_edits.txt openroad -no_init -exit flow/null_edit_check.tcl
python3 flow/start_window.py "$record/null_edits.txt" "${window_clocks[@]}"
bash flow/run_owner.sh "$block" "$config" "build/owner/$design/owner.odb"

# Continuations, two side by side (FULL_CONTINUATIONS=1 runs them one at a time, for a machine that already runs one
# full-size continuation)
side_by_side=${FULL_CONTINUATIONS:-2}
case $side_by_side in
  1 | 2) ;;
  *) echo "full: FULL_CONTINUATIONS must be 1 or 2, not $side_by_side" >&2; exit 1 ;;
esac
# usage: continuation VARIANT [START]; the setting is the variant's prefix, or the default without one
continuation() {
  local setting=default
  [[ $1 == *_* ]] && setting=${1%%_*}
  TREE_BUFFERS=$setting make variant BLOCK="$block" BLOCK_CONFIG="$config" VARIANT="$1" ${2:+VARIANT_START=$2} \
    NUM_CORES="$cores"
}
# Judging in fresh processes, kept while the routed database and the judging's own files are unchanged. A stamp
# whose figures file is missing is dropped, so those figures are judged again.
judge() {
  local variant=$1 figure=$figures/${config}_$1.txt
  [ -f "$figure" ] || rm -f "$root/build/judge/${design}_$variant.stamp"
  bash flow/stage.sh "$root/build/judge/${design}_$variant.stamp" "judge $design $variant" \
    "$results/$variant/6_final.odb" "$results/$variant/6_final.spef" "$results/$variant/6_final.v" \
    "$results/base/3_place.odb" flow/judge.sh flow/block_settings.sh flow/measure.tcl flow/sta_session.tcl \
    flow/enable_table.tcl flow/port_check.sh flow/port_check.tcl flow/fixed_objects.sh flow/fixed_objects.tcl \
    flow/activity "$block_dir/settings.sh" "$block_dir/config.mk" "$sdc" "$block_dir/bench" "$block_dir/rtl" signoff -- \
    env NUM_CORES="$cores" JUDGE_FIGURES="$figures" bash flow/judge.sh "$block" "$config" "$variant"
}
# usage: batch VARIANT=START...; continuations two at a time, each pair judged beside the next pair's tree steps,
# which need far less memory than routing. A failure stops make full.
batch() {
  local queue=("$@") judging= index
  for ((index = 0; index < ${#queue[@]}; index += side_by_side)); do
    local pair=("${queue[@]:index:side_by_side}") jobs=() entry
    for entry in "${pair[@]}"; do
      continuation "${entry%%=*}" "${entry#*=}" &
      jobs+=($!)
    done
    local job
    for job in "${jobs[@]}"; do wait "$job"; done
    [ -z "$judging" ] || wait "$judging"
    (for entry in "${pair[@]}"; do judge "${entry%%=*}"; done) &
    judging=$!
  done
  [ -z "$judging" ] || wait "$judging"
}
prefix_of() {
  [ "$1" = default ] || echo "$1_"
}

# Every candidate's stock run and reruns, then the choice of setting from their judged figures
runs=()
choice=()
for run in stock seed2 seed3 seed4; do
  for candidate in "${candidates[@]}"; do
    runs+=("$(prefix_of "$candidate")$run=")
    choice+=("$(prefix_of "$candidate")$run=$figures/${config}_$(prefix_of "$candidate")$run.txt")
  done
done
batch "${runs[@]}"
chosen=$(python3 flow/tree_setting.py "$record/tree_setting.md" "${choice[@]}")
prefix=$(prefix_of "$chosen")

# regate in the chosen setting, run again only where the tool, its inputs, the start or the setting changed
bash flow/stage.sh "build/regate/$design/out.stamp" "regate $design $chosen" "$results/base/3_place.odb" \
  "$results/base/1_2_yosys.v" build/engine/regate-engine bin tcl flow/run_regate.sh flow/block_settings.sh flow/activity \
  "$block_dir/settings.sh" "$block_dir/bench" "$sdc" "$block_dir/config.mk" -- \
  env TREE_BUFFERS="$chosen" bash flow/run_regate.sh "$block" "$config" "build/regate/$design/out"
batch "${prefix}owner=$root/build/owner/$design/owner.odb" "${prefix}regate=$root/build/regate/$design/out/edited.odb"

# The enables that regate lists as unfixable, each with the mode it is unfixable in and with its arithmetic in the
# report, as the bar's listed cases
{
  echo "# Generated by flow/full.sh from regate's decision: the enables it lists as unfixable, and the mode of each"
  sed -n 's/^unfixable \([^ ]*\) \([^ ]*\) .*/\1\/ENA \2/p' "build/regate/$design/out/decision.txt" | sed 's/\\//g'
} > "$record/unfixable_enables.txt"
variants=("${choice[@]}" "${prefix}owner=$figures/${config}_${prefix}owner.txt"
  "${prefix}regate=$figures/${config}_${prefix}regate.txt")
# A listed enable that the band or owner meets is a tool defect, and compare.py exits 1 once the table is written;
# the tree-step check still runs, and make full fails at the end
compared=0
python3 flow/compare.py "$record/bars.md" "${variants[@]}" --listed "$record/unfixable_enables.txt" || compared=$?

# Predicted against built tree at the tree step, whose database is written after the repair that follows the tree
mkdir -p "$record/tree_model"
for pair in "${prefix}stock=before" "${prefix}regate=after"; do
  variant=${pair%=*}
  for mode in "${modes[@]}"; do
    CHECK_ODB=$results/$variant/4_1_cts.odb CHECK_DECISION=build/regate/$design/out/decision.txt CHECK_STATE=${pair#*=} \
      CHECK_MODE=$mode CHECK_SDC=$sdc/$mode.sdc CHECK_MACRO_CELL=$(setting_of MACRO_CELL) \
      CHECK_OUT=$record/tree_model/latency_${variant}_$mode.tsv openroad -no_init -exit flow/latency_check.tcl
  done
done
exit $compared
