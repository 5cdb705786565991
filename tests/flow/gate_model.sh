#!/usr/bin/env bash
# The netlist models of the clock gate and the set-reset flop pass their bench, and a gate whose latch opens on the
# wrong phase fails it.
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
models=$root/flow/activity/sequential_cells.v
bench=$root/tests/cases/measure/gate_model_tb.sv
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

run() {
  verilator --binary --timing -j 4 --top-module gate_model_tb --Mdir "$work/$1" -Wno-lint -Wno-style \
    "$2" "$bench" > "$work/$1.log" 2>&1 || { tail -20 "$work/$1.log"; echo "FAIL: $1 did not build"; exit 1; }
  "$work/$1/Vgate_model_tb" | grep '^BENCH'
}

result=$(run models "$models")
if [[ $result != "BENCH PASS" ]]; then
  echo "FAIL: $result"
  exit 1
fi

sed 's/always_latch if (!CLK) enabled/always_latch if (CLK) enabled/' "$models" > "$work/wrong_phase.v"
if cmp -s "$models" "$work/wrong_phase.v"; then
  echo "FAIL: the gate model has changed, its latch condition was not found"
  exit 1
fi
wrong=$(run wrong_phase "$work/wrong_phase.v")
if [[ $wrong == "BENCH PASS" ]]; then
  echo "FAIL: a gate latch open while CLK is high passes the bench"
  exit 1
fi
echo "PASS: the gate and flop models pass; a gate latch open while CLK is high gives '$wrong'"
