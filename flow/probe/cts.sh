#!/usr/bin/env bash
# Runs the stock tree step alone on a full-size start, with the balancer's trace, and reports the clock cells' power.
# usage: cts.sh NAME [START.odb] [GATE_TO_LIFT], with PROBE_RESIZE="INSTANCE MASTER ..." to size gates first
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
name=probe_$1
work=$root/build/flow/compute_tile_full
results=$work/results/asap7/compute_tile_full
saif=$root/build/regate/full/out.saif
[ -f "$saif" ] || { echo "probe: missing $saif, run flow/run_regate.sh full first" >&2; exit 1; }

rm -rf "$results/$name" "$work/logs/asap7/compute_tile_full/$name" "$work/objects/asap7/compute_tile_full/$name"
mkdir -p "$results/$name" "$work/objects/asap7/compute_tile_full/$name"
cp "${2:-$results/base/3_place.odb}" "$results/$name/3_place.odb"
cp "$results/base/3_place.sdc" "$results/base/1_synth.sdc" "$results/$name/"
cp -r "$work/objects/asap7/compute_tile_full/base/." "$work/objects/asap7/compute_tile_full/$name/"
PROBE_RESIZE=${PROBE_RESIZE:-} PROBE_LIFT=${3:-} PROBE_SAIF=$saif PROBE_SCOPE=TOP/compute_tile_tb/dut \
  make --no-print-directory -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$root/tests/cases/compute_tile/config.mk" \
  TILE_CONFIG=full WORK_HOME="$work" PROJECT_ROOT="$root" NUM_CORES=1 FLOW_VARIANT="$name" \
  PRE_CTS_TCL="$root/flow/probe/cts_pre.tcl" POST_CTS_TCL="$root/flow/probe/cts_post.tcl" SKIP_REPORT_METRICS=1 \
  do-4_1_cts || true
grep -E "^probe:|CTS-0033|CTS-0036" "$work/logs/asap7/compute_tile_full/$name/4_1_cts.log"
