# Development block end to end
# Development block end to end: place, refuse bad inputs, run, replay
set -u

case_dir=$(cd "$(dirname "${BASH_SOURCE[0]}")" && pwd)
root=$(cd "$case_dir/../../.." && pwd)
work=${1:-$root/build/tcl_dev}
regate=$root/bin/regate
lib=$FLOW_HOME/platforms/asap7/lib/NLDM
mkdir -p "$work"
passes=0
failures=0

fail() {
  echo "FAIL: $*"
  failures=$((failures + 1))
}

pass() {
  echo "ok: $*"
  passes=$((passes + 1))
}

# Placement
if ! PLACED_ODB=$work/placed.odb openroad -no_init -no_splash -exit "$case_dir/place.tcl" > "$work/place.log" 2>&1; then
  echo "FAIL: placement, see $work/place.log"
  exit 1
fi

# Inputs
inputs=(-db "$work/placed.odb" -rc "$FLOW_HOME/platforms/asap7/setRC.tcl"
  -activity "$case_dir/regate_dev.saif" -activity_scope tb/dut)
for corner in SS:slow TT:typical FF:fast; do
  name=${corner%%:*}
  inputs+=(-corner "$name=${corner#*:}")
  for file in AO_RVT_${name}_nldm_211120.lib.gz INVBUF_RVT_${name}_nldm_220122.lib.gz \
      OA_RVT_${name}_nldm_211120.lib.gz SIMPLE_RVT_${name}_nldm_211120.lib.gz SEQ_RVT_${name}_nldm_220123.lib; do
    inputs+=(-liberty "$name=$lib/asap7sc7p5t_$file")
  done
  inputs+=(-liberty "$name=$lib/fakeram7_256x32.lib")
done
modes=(-mode "func=$case_dir/func.sdc" -mode "host=$case_dir/host.sdc")

# Bad inputs exit 1 and leave the database untouched
sed '/set_case_analysis/d' "$case_dir/func.sdc" > "$work/func_no_case.sdc"
start_sum=$(md5sum < "$work/placed.odb")
expect_refusal() {
  local label=$1
  shift
  "$regate" check "${inputs[@]}" "$@" -out "$work/refused_$label" > "$work/refused_$label.log" 2>&1
  local status=$?
  if [ $status -ne 1 ]; then
    fail "$label: exit $status, expected 1"
  elif [ "$(ls "$work/refused_$label")" != "report.txt" ]; then
    fail "$label: the output folder holds more than report.txt"
  else
    pass "refused $label: $(grep -m1 'error' "$work/refused_$label.log")"
  fi
}
expect_refusal host_no_case -mode "func=$case_dir/func.sdc" -mode "host=$case_dir/host_no_case.sdc"
expect_refusal func_no_case -mode "func=$work/func_no_case.sdc" -mode "host=$case_dir/host.sdc"
expect_refusal two_slow "${modes[@]}" -corner SS2=slow -liberty "SS2=$lib/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib"
expect_refusal no_scope "${modes[@]}" -activity_scope tb
if [ "$(md5sum < "$work/placed.odb")" != "$start_sum" ]; then
  fail "a refused run changed the start database"
else
  pass "the start database is untouched"
fi

# Run and replay
if "$regate" run "${inputs[@]}" "${modes[@]}" -out "$work/run" > "$work/run.log" 2>&1; then
  pass "run"
else
  fail "run, see $work/run.log"
fi
if "$regate" replay -db "$work/placed.odb" -changes "$work/run/changes.tcl" -out "$work/replay" > "$work/replay.log" 2>&1; then
  pass "replay"
else
  fail "replay, see $work/replay.log"
fi

# The replay gives the same instances, cells, places, orientations, status and nets
cat > "$work/dump.tcl" <<'EOF'
read_db $env(DUMP_DB)
set lines {}
foreach inst [[ord::get_db_block] getInsts] {
  set line "[$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]"
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      append line " [[$iterm getMTerm] getName]=[[$iterm getNet] getName]"
    }
  }
  lappend lines $line
}
set channel [open $env(DUMP_OUT) w]
puts $channel [join [lsort $lines] \n]
close $channel
EOF
for name in run replay; do
  rm -f "$work/$name.dump"
  DUMP_DB=$work/$name/edited.odb DUMP_OUT=$work/$name.dump openroad -no_init -no_splash -exit "$work/dump.tcl" > /dev/null 2>&1
done
if [ -s "$work/run.dump" ] && cmp -s "$work/run.dump" "$work/replay.dump"; then
  pass "the replayed database equals the edited one"
else
  fail "the replayed database differs from the edited one"
fi
if [ -s "$work/run/edited.v" ] && cmp -s "$work/run/edited.v" "$work/replay/edited.v"; then
  pass "the replayed Verilog equals the edited one"
else
  fail "the replayed Verilog differs from the edited one"
fi

echo "$passes passed, $failures failed"
[ $failures -eq 0 ]
