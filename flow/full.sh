#!/usr/bin/env bash
# Every full-size result of the compute tile from committed files: the start, the owner's split and regate, each
# variant through the continuation two at a time, each judged, and the bars table. Stages whose inputs are
# unchanged are kept (flow/stage.sh).
set -euo pipefail
cd "$(dirname "$0")/.."
root=$PWD
cores=${NUM_CORES:-7}
results=$root/build/flow/compute_tile_full/results/asap7/compute_tile_full

make start TILE_CONFIG=full NUM_CORES=$((2 * cores))
bash flow/run_owner.sh full build/owner/full/owner.odb
bash flow/run_regate.sh full build/regate/full/out

# Continuations, two side by side; each seed run starts from its own null edit of the start
make variant TILE_CONFIG=full VARIANT=stock NUM_CORES=$cores &
make variant TILE_CONFIG=full VARIANT=owner VARIANT_START=$root/build/owner/full/owner.odb NUM_CORES=$cores &
wait
make variant TILE_CONFIG=full VARIANT=regate VARIANT_START=$root/build/regate/full/out/edited.odb NUM_CORES=$cores &
make variant TILE_CONFIG=full VARIANT=seed2 NUM_CORES=$cores &
wait
make variant TILE_CONFIG=full VARIANT=seed3 NUM_CORES=$cores &
make variant TILE_CONFIG=full VARIANT=seed4 NUM_CORES=$cores &
wait

# Judging in fresh processes, then the bars
for variant in stock seed2 seed3 seed4 owner regate; do
  bash flow/judge.sh full $variant
done
# The enables that regate lists as unfixable, with its arithmetic in its report, as the bar's listed cases
figures=runs/compute_tile/figures
sed -n 's/^unfixable \([^ ]*\) .*/\1\/ENA/p' build/regate/full/out/decision.txt | sed 's/\\//g' \
  > runs/compute_tile/unfixable_enables.txt
python3 flow/compare.py runs/compute_tile/bars.md stock=$figures/full_stock.txt seed2=$figures/full_seed2.txt \
  seed3=$figures/full_seed3.txt seed4=$figures/full_seed4.txt owner=$figures/full_owner.txt \
  regate=$figures/full_regate.txt --listed runs/compute_tile/unfixable_enables.txt

# Predicted against built latency (design review R9)
for pair in stock=before regate=after; do
  variant=${pair%=*}
  CHECK_ODB=$results/$variant/4_cts.odb CHECK_DECISION=build/regate/full/out/decision.txt CHECK_STATE=${pair#*=} \
    CHECK_SDC=tests/cases/compute_tile/sdc/func.sdc CHECK_OUT=runs/compute_tile/latency_$variant.tsv \
    openroad -no_init -exit flow/latency_check.tcl
done
