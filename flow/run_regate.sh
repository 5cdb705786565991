#!/usr/bin/env bash
# Runs regate on a test block's start: the workload's activity in each mode on the synthesized netlist, then the tool.
# usage: run_regate.sh BLOCK BLOCK_CONFIG OUT [regate options...]
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
[ $# -ge 3 ] || { echo "usage: run_regate.sh BLOCK BLOCK_CONFIG OUT [regate options...]" >&2; exit 1; }
block=$1
config=$2
out=$3
shift 3
source "$root/flow/block_settings.sh"
results=$root/build/flow/$design/results/asap7/$design/base
start=$results/3_place.odb
netlist=$results/1_2_yosys.v
for file in "$start" "$netlist"; do
  [ -f "$file" ] || { echo "run_regate: missing $file" >&2; exit 1; }
done

# Workload of each mode, as the judging runs it. Mode func's file keeps the name that it had alone.
mkdir -p "$(dirname "$out")"
workload=${out%/}
bash "$root/flow/activity/run.sh" "$block" "$config" "$netlist" "$workload.saif" "${workload_periods[@]}"
bash "$root/flow/activity/run.sh" "$block" "$config" "$netlist" "$workload.$second_mode.saif" "${workload_periods[@]}" \
  "$second_mode_plusarg"

# Liberty of each corner, as the platform lists them, with the SRAM's one view
lib=$FLOW_HOME/platforms/asap7/lib/NLDM
liberty=()
for pair in slow=SS typical=TT fast=FF; do
  corner=${pair%=*}
  tag=${pair#*=}
  for file in asap7sc7p5t_AO_RVT_${tag}_nldm_211120.lib.gz asap7sc7p5t_INVBUF_RVT_${tag}_nldm_220122.lib.gz \
      asap7sc7p5t_OA_RVT_${tag}_nldm_211120.lib.gz asap7sc7p5t_SIMPLE_RVT_${tag}_nldm_211120.lib.gz \
      asap7sc7p5t_SEQ_RVT_${tag}_nldm_220123.lib $(setting_of MACRO_CELL).lib; do
    liberty+=(-liberty "$corner=$lib/$file")
  done
done

# The tool is told the buffer that the tree builder will take for root, sink and delay buffers. Without a list it
# takes the library's largest (BUFx24, CTS-0049 to CTS-0051 in the tree step's log) for sinks and delay buffers
# and chooses its root buffer itself (BUFx24 on the full compute tile, BUFx16f on the reduced one), with one the
# list's buffer.
setting=$(setting_of 'strip $(TREE_BUFFERS) $(CTS_BUF_LIST)')
case $setting in
  default) tree_buffer=BUFx24_ASAP7_75t_R; tree_list=default ;;
  *" "*) tree_buffer=${setting#* }; tree_list=$tree_buffer ;;
  *) echo "run_regate: can't read the tree buffer from the settings ($setting)" >&2; exit 1 ;;
esac
[[ $tree_buffer != *" "* ]] || { echo "run_regate: the tool takes one tree buffer, the list has $tree_buffer" >&2; exit 1; }

# Hold repair after the tree works to the flow's margin, and the tool counts what that repair must insert
hold_margin=$(setting_of HOLD_SLACK_MARGIN)
[[ $hold_margin =~ ^[0-9]+(\.[0-9]+)?$ ]] \
  || { echo "run_regate: can't read HOLD_SLACK_MARGIN from the settings ($hold_margin)" >&2; exit 1; }

# The platform's cells that the flow's repair and tree step may not use come from the flow's own settings, not the
# block's. The tool sizes the enable cones without them.
dont_use=$(make --no-print-directory -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$block_dir/config.mk" \
  BLOCK_CONFIG="$config" PROJECT_ROOT="$root" WORK_HOME="$root/build/flow/$design" print-DONT_USE_CELLS)
[[ $dont_use == "DONT_USE_CELLS: "* ]] \
  || { echo "run_regate: can't read DONT_USE_CELLS from the flow's settings ($dont_use)" >&2; exit 1; }

# With TRIAL_TREE=1 the tool also builds one trial tree, given the buffer list as the tree step gives it and the
# flow's pre-tree hook, which takes the block's clock mux and SRAM cell from the environment
trial=()
if [ "${TRIAL_TREE:-0}" = 1 ]; then
  MUX_PIN=$(setting_of MUX_PIN)
  MUX_CLOCK=$(setting_of MUX_CLOCK)
  MACRO_CELL=$(setting_of MACRO_CELL)
  export MUX_PIN MUX_CLOCK MACRO_CELL
  trial=(-trial_tree "$tree_list" -tree_hook "$root/flow/pre_cts.tcl")
fi

"$root/bin/regate" run -db "$start" \
  -corner slow=slow -corner typical=typical -corner fast=fast "${liberty[@]}" \
  -mode func="$sdc/func.sdc" -mode "$second_mode=$sdc/$second_mode.sdc" \
  -activity func="$workload.saif" -activity "$second_mode=$workload.$second_mode.saif" -activity_scope "$activity_scope" \
  -rc "$FLOW_HOME/platforms/asap7/setRC.tcl" -tree_buffer "$tree_buffer" -cluster_size "$(setting_of CTS_CLUSTER_SIZE)" \
  -cluster_diameter "$(setting_of CTS_CLUSTER_DIAMETER)" \
  -hold_margin "$hold_margin" -dont_use "${dont_use#DONT_USE_CELLS: }" "${trial[@]}" \
  -out "$out" "$@"
