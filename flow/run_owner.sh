#!/usr/bin/env bash
# The owner's split on a compute-tile start, with the tree builder's cluster size from the flow settings
# usage: run_owner.sh TILE_CONFIG OUTPUT.odb
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
config=$1
output=$2
start=$root/build/flow/compute_tile_$config/results/asap7/compute_tile_$config/base/3_place.odb
[ -f "$start" ] || { echo "run_owner: missing $start" >&2; exit 1; }
cluster_size=$(make --no-print-directory -f "$root/tests/cases/compute_tile/config.mk" TILE_CONFIG="$config" \
  PROJECT_ROOT="$root" -E 'print-size: ; @echo $(CTS_CLUSTER_SIZE)' print-size)
lib=$FLOW_HOME/platforms/asap7/lib/NLDM
mkdir -p "$(dirname "$output")"
OWNER_START=$start OWNER_OUTPUT=$output CTS_CLUSTER_SIZE=$cluster_size \
  LIB_FILES="$lib/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib $lib/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
$lib/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz $lib/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz \
$lib/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz $lib/fakeram7_256x32.lib" \
  openroad -no_init -exit "$root/flow/owner_split.tcl"
