#!/usr/bin/env bash
# Build the compute tile testbench with Verilator and run it: run.sh full|reduced|plus [plusargs]
set -euo pipefail

root=$(cd "$(dirname "$0")/../../../.." && pwd)
config=${1:-}
shift || true

case "$config" in
  full)    overrides=() ;;
  reduced) overrides=(-GROWS=2 -GCOLS=2 -GWBANKS=1 -GABANKS=1 -GLAYERS=2) ;;
  plus)    overrides=(-GLAYERS=5) ;;
  *)       echo "usage: run.sh full|reduced|plus [plusargs]" >&2; exit 1 ;;
esac

if [[ -z "${FLOW_HOME:-}" ]]; then
  echo "run.sh: FLOW_HOME is not set, the kit's cell and SRAM models are needed" >&2
  exit 1
fi

kit=$FLOW_HOME/platforms/asap7/verilog
models=(
  "$kit/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
  "$kit/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v"
  "$kit/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
  "$root/tests/cases/compute_tile/bench/fakeram7_256x32.sv"
  "$root/tests/cases/compute_tile/bench/crossing_checks.sv"
)
for model in "${models[@]}"; do
  [[ -f "$model" ]] || { echo "run.sh: missing kit model $model" >&2; exit 1; }
done

mapfile -t sources < <(sed "s#^#$root/#" "$root/tests/cases/compute_tile/rtl/files.f")
build=$root/build/tile_rtl/$config
mkdir -p "$build"

# Bench copy that hands the configuration to the design
bench=$build/compute_tile_tb.sv
sed 's/^  compute_tile dut (\.\*);/  compute_tile #(.ROWS(ROWS), .COLS(COLS), .WBANKS(WBANKS), .ABANKS(ABANKS), .LAYERS(LAYERS)) dut (.*);/' \
  "$root/tests/cases/compute_tile/bench/compute_tile_tb.sv" > "$bench"
grep -q 'compute_tile #(.ROWS(ROWS)' "$bench" || { echo "run.sh: the bench's design instance was not found" >&2; exit 1; }

# The kit models carry timing checks and primitives that Verilator only warns about
verilator --binary --timing -j 4 -O3 -DTILE_BENCH_RTL \
  --top-module compute_tile_tb --Mdir "$build" -o compute_tile_tb \
  -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-ZERODLY \
  "${overrides[@]}" \
  "${sources[@]}" "${models[@]}" \
  "$bench" > "$build/build.log" 2>&1 \
  || { tail -40 "$build/build.log" >&2; echo "BENCH FAIL build" >&2; exit 1; }

log=$build/run.log
status=0
"$build/compute_tile_tb" "$@" 2>&1 | tee "$log" || status=$?
last=$(grep -v '^- ' "$log" | tail -n 1)
if [[ $status -ne 0 || "$last" != "BENCH PASS" ]]; then
  exit 1
fi
