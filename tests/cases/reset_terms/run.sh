#!/usr/bin/env bash
# The reset-term check on its own case: the planted version fails at exactly its nine pins, the mended one passes,
# and input that the check can't judge stops it
set -uo pipefail
export LC_ALL=C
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

# Planted: reset a's copy in the accept term, one-stage copies and the ready input in front of registers
bash "$check" reset_terms planted > "$out/planted.txt" 2>&1
status=$?
sed -n 's/^\(finding\|exempt\|cause\|reset_terms:\)/planted \1/p' "$out/planted.txt" | cut -c1-160
[ $status -eq 1 ] || miss "the planted case gave status $status, not 1"
found=$(sed -n 's/^finding \([^ ]*\) [^ ]* reset \([^ ]*\) (\([^)]*\)).*/\1 \2 \3/p' "$out/planted.txt" \
  | sed -E 's/\$_[A-Za-z0-9_]+//g; s/clock_gate_[0-9]+/clock_gate/' | sort | paste -sd ';')
expected=$(sort <<'LIST' | paste -sd ';'
flag/D rst_a_n reset term rst_a_n
gated_copy/D rst_a_n reset term rst_a_n
u_held.clock_gate/ENA rst_a_n reset term rst_a_n
u_sram/ce_in rst_a_n reset term rst_a_n
u_sram/we_in rst_a_n reset term rst_a_n
u_sampled.clock_gate/ENA rst_a_n one-stage copy a_copy_q
copy_follow/D rst_a_n one-stage copy a_copy_q
granted/D rst_a_n one-stage copy ready_q
taken/D rst_a_n port input ready
LIST
)
[ "$found" = "$expected" ] || miss "planted findings '$found', expected '$expected'"
grep -q '^reset_terms: 9 findings .* 5 reset terms, 3 one-stage copies, 1 port inputs,' "$out/planted.txt" \
  || miss "the planted count line does not give 5 reset terms, 3 one-stage copies and 1 port input"
grep -q '^cause a_copy_q (reset rst_a_n, one-stage copy)' "$out/planted.txt" || miss "no one-stage copy cause"
grep -q '^cause ready (reset rst_a_n, port input)' "$out/planted.txt" || miss "no port input cause"
exempt=$(sed -n 's/^exempt \([^ $]*\).*/\1/p' "$out/planted.txt" | paste -sd ' ')
[ "$exempt" = "u_busy_sync.sync_q[0]" ] || miss "planted exempt '$exempt', expected the level synchronizer alone"

# Mended: no reset term, two-stage copies
bash "$check" reset_terms mended > "$out/mended.txt" 2>&1
status=$?
sed -n 's/^\(finding\|exempt\|reset_terms:\)/mended  \1/p' "$out/mended.txt" | cut -c1-160
[ $status -eq 0 ] || miss "the mended case gave status $status, not 0"
grep -q '^reset_terms: 0 findings' "$out/mended.txt" || miss "the mended case reports findings"
exempt=$(sed -n 's/^exempt \([^ $]*\).*/\1/p' "$out/mended.txt" | paste -sd ' ')
[ "$exempt" = "a_stage_q ready_stage_q u_busy_sync.sync_q[0]" ] \
  || miss "mended exempt '$exempt', expected the two first stages and the level synchronizer"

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

# Declarations that the check must refuse
printf 'rst_a_n: redy\nrst_b_n:\n' > "$out/typo.txt"
printf 'rst_a_n: taken\nrst_b_n:\n' > "$out/output.txt"
printf 'rst_a_n: ready\nrst_b_n:\nvalid: ready\n' > "$out/not_reset.txt"
printf 'rst_a_n: ready\n' > "$out/no_line.txt"
for input in typo output not_reset no_line absent; do
  RESET_INPUTS=$out/$input.txt bash "$check" reset_terms planted > "$out/inputs_$input.txt" 2>&1
  status=$?
  echo "declaration $input: status $status, $(grep -m 1 '^reset_terms:' "$out/inputs_$input.txt")"
  [ $status -eq 2 ] || miss "the $input declaration gave status $status, not 2"
done

[ $failed -eq 0 ] || exit 1
echo "reset_terms_case: planted fails at its nine pins, mended passes, six bad netlists and five declarations refused"
