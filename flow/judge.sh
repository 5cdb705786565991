#!/usr/bin/env bash
# Judges one routed variant in fresh processes: sign-off's timing, placement, routing and power (equivalence too
# for the variants that edit the netlist), then our measurement on sign-off's netlist and parasitics.
# usage: judge.sh TILE_CONFIG VARIANT
set -euo pipefail
cd "$(dirname "$0")/.."
config=$1
variant=$2
out=build/signoff/${config}_$variant
figures=runs/compute_tile/figures
mkdir -p "$figures"

checks=timing,placement,routing,power
case $variant in
  owner|regate) checks=$checks,equiv ;;
esac
signoff run signoff/compute_tile.toml --only "$checks" -D config="$config" -D variant="$variant" --out "$out" \
  -j "${NUM_CORES:-4}" | tee "$out.log" || true
grep -q "^SIGNOFF" "$out.log" || { echo "judge: sign-off gave no verdict"; exit 1; }

sdc=tests/cases/compute_tile/sdc
MEASURE_SIGNOFF=$out MEASURE_MODES="func $sdc/func.sdc host $sdc/host.sdc" \
  MEASURE_MACRO_LIBERTY=$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_256x32.lib \
  MEASURE_OUT=$figures/${config}_$variant.txt sta -no_init -exit flow/measure.tcl
echo "judge: $figures/${config}_$variant.txt"
