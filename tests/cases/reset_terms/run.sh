#!/usr/bin/env bash
# The reset-term check on its own case: the planted version fails at exactly its five pins, the mended one passes,
# and input that the check can't judge stops it
set -uo pipefail
cd "$(dirname "$0")/../../.."
root=$PWD
check=tests/ci/reset_terms.sh
out=$root/build/reset_terms/case
rm -rf "$out"
mkdir -p "$out"
failed=0
miss() {
  echo "reset_terms_case: $*"
  failed=1
}

# Planted: reset a's copy in the accept term
bash "$check" reset_terms planted > "$out/planted.txt" 2>&1
status=$?
sed -n 's/^\(finding\|exempt\|reset_terms:\)/planted \1/p' "$out/planted.txt" | cut -c1-160
[ $status -eq 1 ] || miss "the planted case gave status $status, not 1"
found=$(sed -n 's/^finding \([^ ]*\) [^ ]* reset \([^ :]*\).*/\1 \2/p' "$out/planted.txt" \
  | sed -E 's/\$_[A-Za-z0-9_]+//; s/clock_gate_[0-9]+/clock_gate/' | sort | paste -sd ';')
expected="flag/D rst_a_n;gated_copy/D rst_a_n;u_held.clock_gate/ENA rst_a_n;u_sram/ce_in rst_a_n;u_sram/we_in rst_a_n"
[ "$found" = "$expected" ] || miss "planted findings '$found', expected '$expected'"
grep -q '^exempt u_busy_sync\.sync_q\[0\]' "$out/planted.txt" || miss "the level synchronizer was not exempted"
grep -q "^exempt [^ ]*/D: samples reset rst_a_n's synchronizer" "$out/planted.txt" || miss "the one-stage copy was not exempted"

# Mended: no reset term
bash "$check" reset_terms mended > "$out/mended.txt" 2>&1
status=$?
sed -n 's/^\(finding\|reset_terms:\)/mended  \1/p' "$out/mended.txt" | cut -c1-160
[ $status -eq 0 ] || miss "the mended case gave status $status, not 0"
grep -q '^reset_terms: 0 findings' "$out/mended.txt" || miss "the mended case reports findings"

# Netlists that the check must refuse
: > "$out/empty.v"
cat > "$out/no_cells.v" <<'NETLIST'
module reset_terms_case (clock, d, q);
  input clock;
  input d;
  output q;
  assign q = d;
endmodule
NETLIST
cat > "$out/no_reset.v" <<'NETLIST'
module reset_terms_case (clock, d, q);
  input clock;
  input d;
  output q;
  DFFHQNx1_ASAP7_75t_R r (.CLK(clock), .D(d), .QN(q));
endmodule
NETLIST
sed 's/DFFHQNx1_ASAP7_75t_R/DFFHQNx9_UNKNOWN/' "$out/no_reset.v" > "$out/unknown_cell.v"
sed 's/\.D(d)/.D(d/' "$out/no_reset.v" > "$out/unparsed.v"
for input in missing empty no_cells no_reset unknown_cell unparsed; do
  bash "$check" reset_terms planted "$out/$input.v" > "$out/$input.txt" 2>&1
  status=$?
  echo "$input: status $status, $(grep -m 1 '^reset_terms:' "$out/$input.txt")"
  [ $status -eq 2 ] || miss "the $input netlist gave status $status, not 2"
done

[ $failed -eq 0 ] || exit 1
echo "reset_terms_case: planted fails at its five pins, mended passes, six bad netlists refused"
