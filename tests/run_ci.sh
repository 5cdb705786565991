#!/usr/bin/env bash
# The project's test command: unit tests, each test block's reduced configuration to its start, sign-off's early
# checks and the reset-term check, regate on that start with its result checks, and the planted faults.
set -uo pipefail
cd "$(dirname "$0")/.."
root=$PWD
export PROJECT_ROOT=$root
jobs=${NUM_CORES:-8}
log=$root/build/ci
mkdir -p "$log"
rm -f "$log/results"
# Half the cores for each block's chain
block_jobs=$(( jobs / 2 ))
[ "$block_jobs" -ge 1 ] || block_jobs=1

step() {
  local name=$1
  shift
  local began=$SECONDS
  echo "== $name"
  if "$@" > "$log/$name.log" 2>&1; then
    echo "   passed, $((SECONDS - began)) s"
    echo "passed $name" >> "$log/results"
  else
    echo "   FAILED, $((SECONDS - began)) s (see $log/$name.log)"
    tail -n 20 "$log/$name.log" | sed 's/^/   | /'
    echo "failed $name" >> "$log/results"
  fi
}

# Chains of steps side by side
# Each chain's steps run one after another and print into a file of their own, shown whole once every chain ends.
chains=()
chain() {
  local name=$1
  shift
  chains+=("$name")
  { "$@" && echo "ended $name" >> "$log/results"; } > "$log/chain_$name.txt" 2>&1 &
}
join_chains() {
  wait
  for name in "${chains[@]}"; do
    cat "$log/chain_$name.txt"
    if ! grep -qx "ended $name" "$log/results"; then
      echo "== chain $name"
      echo "   FAILED, it stopped before its end"
      echo "failed chain_$name" >> "$log/results"
    fi
  done
  chains=()
}

# Workload bench runs of a block's reduced configuration, a step each named after PREFIX and the plusargs
bench_runs() {
  local prefix=$1 block=$2 run
  shift 2
  for run in "$@"; do
    step "${prefix}_$(echo "$run" | tr -c 'a-z0-9\n' '_' | sed 's/_*$//; s/^_*//')" \
      bash "tests/cases/$block/bench/run.sh" reduced $run
  done
}

# Frozen inputs of the current full-size starts
step freeze bash flow/freeze.sh check compute_tile runs/compute_tile_plus/freeze.sha256
step freeze_dma bash flow/freeze.sh check dma_engine runs/dma_engine_full/freeze.sha256

# Engine
step engine make engine NUM_CORES=$jobs

# Unit tests, and flow scripts on their own small cases
tool_chain() {
  step unit ctest --test-dir build/engine --output-on-failure -j 4
  step flow_compare python3 tests/flow/compare_bars.py
  step flow_tree_setting python3 tests/flow/tree_setting_case.py
  step flow_sram_clock python3 tests/flow/measure_sram_clock.py
  step flow_owner_split python3 tests/flow/owner_split_case.py
  step flow_tns_trace python3 tests/flow/tns_trace_case.py
  step flow_enable_table python3 tests/flow/enable_table_case.py
  step flow_start_window python3 tests/flow/start_window_case.py
  step flow_gate_model bash tests/flow/gate_model.sh
  step two_mode bash tests/cases/two_mode/run.sh
  step reset_terms_case bash tests/cases/reset_terms/run.sh
}

# Compute tile: workload bench, reduced start, sign-off's early checks, and regate with its result checks
tile_chain() {
  bench_runs bench compute_tile "+test=workload" "+test=workload +host_mode=1" "+test=core_reset" "+test=host_reset" \
    "+test=host_reset_transfer" "+test=bank_access +host_mode=1" "+test=bank_core_reset +host_mode=1" \
    "+test=bank_host_reset +host_mode=1" "+test=transfer_reset" "+test=transfer_reset +host_mode=1" \
    "+test=overlap_reset" "+test=overlap_reset +host_mode=1" "+test=power_up" "+test=power_up +host_mode=1" \
    "+test=power_up +host_period_ns=2.4" "+test=power_up +period_ns=2.4 +host_period_ns=1.0"
  step start make start BLOCK_CONFIG=reduced NUM_CORES=$block_jobs
  step synth_paths bash tests/ci/synth_paths.sh
  step reset_terms bash tests/ci/reset_terms.sh compute_tile reduced \
    build/flow/compute_tile_reduced/results/asap7/compute_tile_reduced/base/1_2_yosys.v
  step flow_null_edit python3 tests/flow/null_edit_case.py
  step early bash tests/ci/early.sh
  step flow_activity python3 tests/flow/activity_annotation.py
  step regate bash tests/ci/regate.sh
}

# DMA engine: the same
# Every bench test of the specification runs in each mode that it runs in, since none takes more than a few
# seconds. The bench refuses access_reset in mode func.
dma_chain() {
  bench_runs dma_bench dma_engine "+test=workload" "+test=workload +single_mode=1" "+test=errors" \
    "+test=errors +single_mode=1" "+test=backpressure" "+test=backpressure +single_mode=1" "+test=timeout" \
    "+test=timeout +single_mode=1" "+test=bus_reset" "+test=bus_reset +single_mode=1" "+test=mem_reset" \
    "+test=mem_reset +single_mode=1" "+test=overlapping_resets" "+test=overlapping_resets +single_mode=1" \
    "+test=bus_reset_commit" "+test=bus_reset_commit +single_mode=1" "+test=access_reset +single_mode=1" \
    "+test=reset_window" "+test=reset_window +single_mode=1" "+test=power_up" "+test=power_up +single_mode=1" \
    "+test=power_up +bus_period_ns=2.4 +mem_period_ns=1.0" "+test=power_up +bus_period_ns=1.0 +mem_period_ns=2.4" \
    "+test=overlapping_resets +bus_period_ns=2.4 +mem_period_ns=1.0"
  step dma_start make start BLOCK=dma_engine BLOCK_CONFIG=reduced NUM_CORES=$block_jobs
  step dma_reset_terms bash tests/ci/reset_terms.sh dma_engine reduced \
    build/flow/dma_engine_reduced/results/asap7/dma_engine_reduced/base/1_2_yosys.v
  step dma_null_edit python3 tests/flow/null_edit_case.py dma_engine
  step dma_early bash tests/ci/early.sh dma_engine
  step dma_activity python3 tests/flow/activity_annotation.py dma_engine
  step dma_regate bash tests/ci/regate.sh dma_engine
}

chain tool tool_chain
chain tile tile_chain
chain dma dma_chain
join_chains

# Planted faults, each in a copy of its own, side by side
step faults bash tests/ci/faults.sh

passed=$(grep -c '^passed ' "$log/results")
failed=$(grep -c '^failed ' "$log/results")
echo
echo "CI: $passed passed, $failed failed"
if [ "$failed" -gt 0 ]; then
  echo "failed steps: $(awk '/^failed /{print $2}' "$log/results" | paste -sd ' ')"
  exit 1
fi
