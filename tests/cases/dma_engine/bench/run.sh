#!/usr/bin/env bash
# Build the DMA engine testbench with Verilator and run it: run.sh full|reduced [plusargs]
set -euo pipefail

root=$(cd "$(dirname "$0")/../../../.." && pwd)
config=${1:-}
shift || true

case "$config" in
  full)    overrides=() ;;
  reduced) overrides=(-GCHANNELS=2 -GHALF_BEATS=2) ;;
  *)       echo "usage: run.sh full|reduced [+test=NAME] [+single_mode=1] [plusargs]" >&2; exit 1 ;;
esac

bench=$root/tests/cases/dma_engine/bench
rtl=$root/tests/cases/dma_engine/rtl
if [[ ! -f $rtl/files.f ]]; then
  echo "run.sh: the DMA engine's RTL is missing ($rtl/files.f not found)" >&2
  echo "BENCH FAIL no RTL" >&2
  exit 1
fi
if [[ -z "${FLOW_HOME:-}" ]]; then
  echo "run.sh: FLOW_HOME is not set, the kit's cell models are needed" >&2
  exit 1
fi

kit=$FLOW_HOME/platforms/asap7/verilog
models=(
  "$kit/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
  "$kit/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v"
  "$kit/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
  "$bench/fakeram7_128x64.sv"
  "$bench/dma_reference.sv"
  "$bench/bus_memory.sv"
  "$bench/crossing_checks.sv"
)
for model in "${models[@]}"; do
  [[ -f "$model" ]] || { echo "run.sh: missing model $model" >&2; exit 1; }
done

mapfile -t sources < <(sed "s#^#$root/#" "$rtl/files.f")
for source in "${sources[@]}"; do
  [[ -f "$source" ]] || { echo "run.sh: missing RTL file $source" >&2; echo "BENCH FAIL no RTL" >&2; exit 1; }
done

# A run that writes SAIF gets a build of its own with tracing
tracing=()
variant=$config
for argument in "$@"; do
  if [[ $argument == +saif=* ]]; then
    tracing=(--trace-saif -DDMA_BENCH_SAIF)
    variant=$config-saif
  fi
done
build=${DMA_BENCH_BUILD:-$root/build/dma_rtl}/$variant
mkdir -p "$build"

# One run at a time builds, and runs side by side wait for it
exec 9> "$build/build.lock"
flock 9

# Bench copy that hands the configuration to the design
copy=$build/dma_engine_tb.sv
sed 's/^  dma_engine dut (\.\*);/  dma_engine #(.CHANNELS(CHANNELS), .BANKS(CHANNELS \/ 2), .HALF_BEATS(HALF_BEATS)) dut (.*);/' \
  "$bench/dma_engine_tb.sv" > "$copy"
grep -q 'dma_engine #(.CHANNELS(CHANNELS)' "$copy" || { echo "run.sh: the bench's design instance was not found" >&2; exit 1; }

# Rebuilt only when an input changed
stamp=$( (cat "${sources[@]}" "${models[@]}" "$copy" "$0"; echo "${overrides[*]} ${tracing[*]}") | sha256sum | cut -c1-64)
if [[ ! -x $build/dma_engine_tb || $(cat "$build/build.stamp" 2>/dev/null) != "$stamp" ]]; then
  rm -f "$build/build.stamp"

  # The kit models carry timing checks and primitives that Verilator only warns about
  verilator --binary --timing -j 3 -O3 -DDMA_BENCH_RTL \
    --top-module dma_engine_tb --Mdir "$build" -o dma_engine_tb \
    -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-ZERODLY \
    "${tracing[@]}" "${overrides[@]}" \
    "${sources[@]}" "${models[@]}" \
    "$copy" > "$build/build.log" 2>&1 \
    || { tail -40 "$build/build.log" >&2; echo "BENCH FAIL build" >&2; exit 1; }
  echo "$stamp" > "$build/build.stamp"
fi
flock -u 9

log=$build/run.$(echo "$*" | tr -c 'A-Za-z0-9_=\n' '_' | tr -d '+').log
status=0
"$build/dma_engine_tb" "$@" 2>&1 | tee "$log" || status=$?
last=$(grep -v '^- ' "$log" | tail -n 1)
if [[ $status -ne 0 || "$last" != "BENCH PASS" ]]; then
  exit 1
fi
