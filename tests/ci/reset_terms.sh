#!/usr/bin/env bash
# Asynchronous resets used as logic in front of registers, clock gates and SRAMs that they don't clear, on the
# block's synthesized netlist
# usage: reset_terms.sh BLOCK BLOCK_CONFIG [NETLIST]; exit 0 with no finding, 1 with findings, 2 when it can't run.
# RESET_INPUTS names another file of the inputs that each reset changes between clock edges.
set -uo pipefail
given_inputs=${RESET_INPUTS:+$(realpath -m "$RESET_INPUTS")}
cd "$(dirname "$0")/../.."
root=$PWD
fail() { echo "reset_terms: $*"; exit 2; }
[ $# -ge 2 ] && [ $# -le 3 ] || fail "usage: reset_terms.sh BLOCK BLOCK_CONFIG [NETLIST]"
block=$1
config=$2
block_dir=tests/cases/$block
[ -f "$block_dir/config.mk" ] || fail "no block $block ($block_dir/config.mk)"
inputs=${given_inputs:-$block_dir/reset_inputs.txt}
[ -f "$inputs" ] || fail "no declaration of the inputs that each reset changes ($inputs)"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
command -v yosys > /dev/null || fail "no yosys on PATH"
work=$root/build/reset_terms/${block}_$config
mkdir -p "$work"

# Flow settings: top, Liberty files and results folder
flow_make=(make --no-print-directory -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$root/$block_dir/config.mk"
  PROJECT_ROOT="$root" BLOCK_CONFIG="$config" WORK_HOME="$work")
settings=$("${flow_make[@]}" print-DESIGN_NAME print-LIB_FILES print-RESULTS_DIR 2>&1) \
  || fail "the flow could not read $block_dir/config.mk with BLOCK_CONFIG=$config: $settings"
setting() { sed -n "s/^$1: *//p" <<< "$settings"; }
top=$(setting DESIGN_NAME)
read -ra liberty <<< "$(setting LIB_FILES)"
[ -n "$top" ] && [ ${#liberty[@]} -gt 0 ] || fail "no DESIGN_NAME or LIB_FILES in the flow settings"

# Synthesis alone, by the flow's own script, redone when the RTL, settings or synthesis scripts change
netlist=${3:-}
if [ -z "$netlist" ]; then
  netlist=$(setting RESULTS_DIR)/1_2_yosys.v
  [ -f "$netlist" ] || rm -f "$work/synth.stamp"
  bash flow/stage.sh "$work/synth.stamp" "$block $config" "$block_dir/rtl" "$block_dir/config.mk" flow/synth_run.sh \
    flow/synth.tcl -- bash -c "rm -rf '$work/results' '$work/logs' '$work/reports' '$work/objects' && \
      bash flow/synth_run.sh '$block_dir' '$work' BLOCK_CONFIG='$config'" > "$work/synth.log" 2>&1 \
    || { tail -n 20 "$work/synth.log"; fail "synthesis of $block $config failed (log $work/synth.log)"; }
fi
[ -s "$netlist" ] || fail "no netlist $netlist"

# Netlist to JSON, cells known from the Liberty files
[ -z "${3:-}" ] || work=$work/given
mkdir -p "$work"
script=$work/read.ys
{
  for file in "${liberty[@]}"; do
    echo "read_liberty -lib $file"
  done
  echo "read_verilog $netlist"
  echo "hierarchy -check -top $top"
  echo "write_json $work/netlist.json"
} > "$script"
rm -f "$work/netlist.json"
yosys -q -l "$work/read.log" -s "$script" > /dev/null 2>&1 \
  || { tail -n 5 "$work/read.log"; fail "yosys could not read $netlist (log $work/read.log)"; }

python3 tests/ci/reset_terms.py --netlist "$work/netlist.json" --top "$top" --inputs "$inputs" \
  --liberty "${liberty[@]}" > "$work/report.txt"
status=$?
cat "$work/report.txt"
case $status in
  0 | 1) exit $status ;;
  *) fail "the netlist walk stopped with status $status" ;;
esac
