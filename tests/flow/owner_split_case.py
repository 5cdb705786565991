#!/usr/bin/env python3
"""The owner's split keeps every register on its gate's clock and enable, within the threshold, on a legal placement."""

import os
import re
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

from verdict import stop_on_failures

ROOT = Path(__file__).resolve().parents[2]
CASE = ROOT / "tests/cases/measure/owner_case.tcl"
NLDM = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/lib/NLDM"
LIBERTY = [NLDM / f"asap7sc7p5t_{part}_RVT_TT_nldm_{date}.lib.gz"
           for part, date in (("AO", 211120), ("INVBUF", 220122), ("OA", 211120), ("SIMPLE", 211120))]
LIBERTY.append(NLDM / "asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib")
REGISTERS = 53
SMALL = 6
THRESHOLD = 20


def halves(count):
    """Parts that bisection at the median gives."""
    return 1 if count <= THRESHOLD else halves(count // 2) + halves(count - count // 2)


def netlist():
    lines = ["module owner_case (clk, start, small_start, data_in, data_out);",
             "  input clk, start, small_start, data_in;", "  output data_out;",
             "  wire enable, small_enable, gated, small_gated, tie_low, small_tie_low;",
             f"  wire [{REGISTERS}:0] chain;", f"  wire [{SMALL}:0] small_chain;",
             "  DFFHQNx1_ASAP7_75t_R enable_reg (.CLK(clk), .D(start), .QN(enable));",
             "  DFFHQNx1_ASAP7_75t_R small_enable_reg (.CLK(clk), .D(small_start), .QN(small_enable));",
             "  TIELOx1_ASAP7_75t_R tie (.L(tie_low));",
             "  TIELOx1_ASAP7_75t_R small_tie (.L(small_tie_low));",
             "  ICGx1_ASAP7_75t_R bank_gate (.CLK(clk), .ENA(enable), .SE(tie_low), .GCLK(gated));",
             "  ICGx1_ASAP7_75t_R small_gate (.CLK(clk), .ENA(small_enable), .SE(small_tie_low), .GCLK(small_gated));",
             "  assign chain[0] = data_in;", "  assign small_chain[0] = chain[%d];" % REGISTERS,
             "  assign data_out = small_chain[%d];" % SMALL]
    lines += [f"  DFFHQNx1_ASAP7_75t_R bank_reg_{index} (.CLK(gated), .D(chain[{index}]), .QN(chain[{index + 1}]));"
              for index in range(REGISTERS)]
    lines += [f"  DFFHQNx1_ASAP7_75t_R small_reg_{index} (.CLK(small_gated), .D(small_chain[{index}]), "
              f".QN(small_chain[{index + 1}]));" for index in range(SMALL)]
    return "\n".join(lines + ["endmodule", ""])


INSPECT = r"""
read_db $::env(OWNER_CASE_DB)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ICGx1_ASAP7_75t_R"} continue
  set registers 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} { incr registers }
  }
  set test [[$inst findITerm SE] getNet]
  set tie ""
  foreach iterm [$test getITerms] {
    if {[$iterm isOutputSignal]} { set tie "[[$iterm getInst] getName] [[[$iterm getInst] getMaster] getName]" }
  }
  puts "GATE [$inst getName] [[[$inst findITerm CLK] getNet] getName] [[[$inst findITerm ENA] getNet] getName] $registers [$test getName] [llength [$test getITerms]] $tie"
}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} { puts "FIXED [$inst getName] [$inst getOrient] [$inst getLocation]" }
}
check_placement
puts "LEGAL"
"""


# A fixed object in a flipped orientation, which detailed placement would turn back if it were free
MARK = r"""
read_db $::env(OWNER_CASE_DB)
set inst [[ord::get_db_block] findInst small_reg_0]
$inst setOrient MY
$inst setDoNotTouch 1
write_db $::env(OWNER_CASE_DB)
"""


def fixed(stdout):
    return sorted(line.split(None, 1)[1] for line in stdout.splitlines() if line.startswith("FIXED "))


def openroad(script, environment, folder):
    path = folder / "script.tcl"
    path.write_text(script)
    return subprocess.run(["openroad", "-no_init", "-exit", str(path)], env=dict(os.environ, **environment), cwd=folder,
                          stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)


def split(folder, start, output, threshold=str(THRESHOLD), liberty=None):
    environment = {"OWNER_START": str(start), "OWNER_OUTPUT": str(output), "CTS_CLUSTER_SIZE": threshold,
                   "LIB_FILES": " ".join(map(str, liberty if liberty is not None else LIBERTY))}
    return subprocess.run(["openroad", "-no_init", "-exit", str(ROOT / "flow/owner_split.tcl")],
                          env=dict(os.environ, **environment), cwd=folder, stdout=subprocess.PIPE,
                          stderr=subprocess.STDOUT, text=True)


def main():
    folder = Path(tempfile.mkdtemp(prefix="owner_split_case."))
    failures = []
    try:
        (folder / "owner_case.v").write_text(netlist())
        start, output = folder / "start.odb", folder / "split.odb"
        run = subprocess.run(["openroad", "-no_init", "-exit", str(CASE)], cwd=folder, stdout=subprocess.PIPE,
                             stderr=subprocess.STDOUT, text=True,
                             env=dict(os.environ, OWNER_CASE_NETLIST=str(folder / "owner_case.v"), OWNER_CASE_DB=str(start),
                                      LIB_FILES=" ".join(map(str, LIBERTY))))
        if run.returncode or not start.is_file():
            sys.exit(f"FAIL: the case did not place\n{run.stdout[-3000:]}")

        run = openroad(MARK, {"OWNER_CASE_DB": str(start)}, folder)
        if run.returncode:
            sys.exit(f"FAIL: the fixed object could not be marked\n{run.stdout[-3000:]}")
        before = fixed(openroad(INSPECT, {"OWNER_CASE_DB": str(start)}, folder).stdout)
        if len(before) != 1 or " MY " not in before[0]:
            sys.exit(f"FAIL: the start should hold one fixed object in MY, it holds {before}")

        run = split(folder, start, output)
        if run.returncode or not output.is_file():
            sys.exit(f"FAIL: owner_split.tcl failed\n{run.stdout[-3000:]}")
        run = openroad(INSPECT, {"OWNER_CASE_DB": str(output)}, folder)
        gates = [line.split()[1:] for line in run.stdout.splitlines() if line.startswith("GATE ")]
        if run.returncode or "LEGAL" not in run.stdout:
            failures.append(f"the split placement is not legal\n{run.stdout[-2000:]}")

        if fixed(run.stdout) != before:
            failures.append(f"the fixed object moved: {before} at the start, {fixed(run.stdout)} after the split")

        bank = [gate for gate in gates if gate[0].startswith("bank_gate")]
        small = [gate for gate in gates if gate[0].startswith("small_gate")]
        if len(bank) != halves(REGISTERS) or len(small) != 1:
            failures.append(f"{len(bank)} bank gates and {len(small)} small gates, expected {halves(REGISTERS)} and 1")
        if sum(int(gate[3]) for gate in bank) != REGISTERS or any(int(gate[3]) > THRESHOLD for gate in bank):
            failures.append(f"bank registers per gate: {[gate[3] for gate in bank]}")
        if len({(gate[1], gate[2]) for gate in bank}) != 1:
            failures.append("the clones are not on the gate's clock and enable nets")
        tests = [(gate[4], gate[5], gate[7]) for gate in bank]
        if len({test for test, _, _ in tests}) != len(bank) or any(count != "2" or master != "TIELOx1_ASAP7_75t_R"
                                                                     for _, count, master in tests):
            failures.append(f"each gate's test pin needs a low tie cell of its own: {tests}")

        # Bad inputs leave no database
        for case, arguments in {"a threshold of zero": {"threshold": "0"},
                                "no gate cell in the Liberty": {"liberty": LIBERTY[:4]},
                                "a missing Liberty file": {"liberty": [folder / "none.lib"]}}.items():
            refused = folder / "refused.odb"
            run = split(folder, start, refused, **arguments)
            if run.returncode != 1 or refused.exists() or "owner_split:" not in run.stdout:
                failures.append(f"owner_split.tcl did not refuse {case}: exit {run.returncode}")
    finally:
        shutil.rmtree(folder)

    stop_on_failures(failures)
    print(f"PASS: {REGISTERS} registers on {len(bank)} gates of at most {THRESHOLD}, each with its own tie, legal")


main()
