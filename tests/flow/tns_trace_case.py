#!/usr/bin/env python3
"""tns_trace.tcl writes the worst setup path to every endpoint with its terms and gates and checks its total,
tns_compare.py splits each slack change into terms that add up and refuses tables that don't agree, and
trace_paths.tcl reads the gates' arrivals, on the SRAM clock case before and after its gate is sized up."""

import os
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CASE = ROOT / "tests/cases/measure"
MACRO_LIBERTY = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/lib/NLDM/fakeram7_256x32.lib"
TERMS = ("launch", "capture", "pessimism", "data", "setup")

# A 400 ps period with the inputs' budget scaled along, so that the output path fails
SDC = (CASE / "sram_clock.sdc").read_text().replace("-period 1000", "-period 400").replace("-max 300", "-max 120")


def signoff_folder(work, name, netlist):
    folder = work / name
    (folder / "layout").mkdir(parents=True)
    (folder / "parasitics").mkdir()
    (folder / "layout/final.v").write_text(netlist)
    shutil.copy(CASE / "sram_clock.spef", folder / "parasitics/SS.spef")
    return folder


def sta(script, folder, out, sdc, **settings):
    environment = dict(os.environ, TRACE_SIGNOFF=str(folder), TRACE_MODE="func", TRACE_SDC=str(sdc),
                       TRACE_MACRO_LIBERTY=str(MACRO_LIBERTY), TRACE_OUT=str(out), **settings)
    return subprocess.run(["sta", "-no_init", "-exit", str(ROOT / "flow" / script)], env=environment,
                          stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)


def read_table(path):
    ends, total = {}, None
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "total_other_tns_ps":
            total = float(fields[1])
        else:
            ends[fields[1]] = fields
    return ends, total


def compare(work, before, after, decision, netlist_before, netlist_after):
    out = work / "compare.tsv"
    run = subprocess.run([sys.executable, str(ROOT / "flow/tns_compare.py"), str(before), str(after),
                          "--decision", str(decision), "--netlist-before", str(netlist_before),
                          "--netlist-after", str(netlist_after), "--out", str(out)],
                         stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    rows = {}
    if run.returncode == 0:
        lines = out.read_text().splitlines()
        header = lines[0].split("\t")
        for line in lines[1:]:
            row = dict(zip(header, line.split("\t")))
            rows[row["name"]] = row
    return run, rows


def main():
    netlist = (CASE / "sram_clock.v").read_text()
    if "ICGx1_ASAP7_75t_R clock_gate" not in netlist:
        sys.exit("FAIL: the case has changed; its gate is not an ICGx1 named clock_gate")
    sized = netlist.replace("ICGx1_ASAP7_75t_R clock_gate", "ICGx2_ASAP7_75t_R clock_gate")

    work = Path(tempfile.mkdtemp(prefix="tns_trace_case."))
    failures = []
    try:
        sdc = work / "tight.sdc"
        sdc.write_text(SDC)
        before_folder = signoff_folder(work, "before", netlist)
        after_folder = signoff_folder(work, "after", sized)

        # Both tables, each checked against its own sum
        tables = {}
        for name, folder in (("before", before_folder), ("after", after_folder)):
            run = sta("tns_trace.tcl", folder, work / f"{name}.tsv", sdc)
            if run.returncode:
                sys.exit(f"FAIL: tns_trace.tcl failed on the {name} case\n{run.stdout}")
            tables[name] = read_table(work / f"{name}.tsv")
        ends, total = tables["before"]

        # Every endpoint, the gate enable flagged alone, and slack as required less arrival
        expected = {"data_out", "memory/we_in", "memory/ce_in", "clock_gate/ENA", "hold_reg/D", "enable_reg/D",
                    "data_reg/D"}
        if set(ends) != expected:
            failures.append(f"endpoints {sorted(ends)}, expected {sorted(expected)}")
        flagged = {name for name, fields in ends.items() if fields[3] == "1"}
        if flagged != {"clock_gate/ENA"}:
            failures.append(f"enable endpoints {sorted(flagged)}, expected clock_gate/ENA alone")
        for name, fields in ends.items():
            slack, arrival, required = (float(value) for value in fields[4:7])
            if abs(required - arrival - slack) > 0.002:
                failures.append(f"{name}: slack {slack} is not required {required} less arrival {arrival}")
        negative = sum(min(float(fields[4]), 0.0) for fields in ends.values() if fields[3] == "0")
        if total is None or abs(total - negative) > 0.002 or negative >= 0:
            failures.append(f"total {total} ps, the failing endpoints sum to {negative} ps")

        # Gates above each end: the root, the gate, or an input port
        gates = {"hold_reg/D": ("clock_gate", "clock_gate"), "enable_reg/D": ("input_port", "root:clk"),
                 "memory/ce_in": ("root:clk", "clock_gate"), "data_out": ("clock_gate", "-")}
        for name, (launch, capture) in gates.items():
            if name in ends and (ends[name][11], ends[name][12]) != (launch, capture):
                failures.append(f"{name}: gates {ends[name][11]}, {ends[name][12]}, expected {launch}, {capture}")

        # The expected total is checked, and a wrong one fails the run
        run = sta("tns_trace.tcl", before_folder, work / "again.tsv", sdc, TRACE_EXPECT_TNS_PS=f"{total:.3f}")
        if run.returncode:
            failures.append(f"tns_trace.tcl refused its own total\n{run.stdout}")
        run = sta("tns_trace.tcl", before_folder, work / "wrong.tsv", sdc, TRACE_EXPECT_TNS_PS=f"{total - 1:.3f}")
        if run.returncode == 0 or "expected" not in run.stdout:
            failures.append("tns_trace.tcl took a total 1 ps off the measured one")

        # Sizing the gate up brings its registers' and the SRAM's clock earlier
        decision = work / "decision.txt"
        decision.write_text("regate-decision 2\nresize clock_gate ICGx2_ASAP7_75t_R\nend\n")
        run, rows = compare(work, work / "before.tsv", work / "after.tsv", decision,
                            before_folder / "layout/final.v", after_folder / "layout/final.v")
        if run.returncode:
            sys.exit(f"FAIL: tns_compare.py failed on the case\n{run.stdout}")
        after_total = tables["after"][1]
        if f"change {after_total - total:+.1f} ps" not in run.stdout:
            failures.append(f"the TNS change is not {after_total - total:+.1f} ps:\n{run.stdout}")
        if len(rows) != len(expected) - 1:
            failures.append(f"{len(rows)} compared endpoints, expected {len(expected) - 1}")
        for name, row in rows.items():
            terms = sum(float(row[term]) for term in TERMS)
            if abs(terms - float(row["slack_change"])) > 0.005:
                failures.append(f"{name}: terms add up to {terms:.3f} ps, the slack moved {row['slack_change']} ps")
        for name in ("hold_reg/D", "memory/ce_in"):
            if name in rows and float(rows[name]["capture"]) >= -1:
                failures.append(f"{name}: capture term {rows[name]['capture']} ps, the gate's clock came earlier")
        if "data_out" in rows and float(rows["data_out"]["launch"]) <= 1:
            failures.append(f"data_out: launch term {rows['data_out']['launch']} ps, the gate's clock came earlier")
        if "memory/ce_in" in rows and rows["memory/ce_in"]["loaded"] != "enable_inv":
            failures.append(f"memory/ce_in: path through the sized gate's enable driver read as "
                            f"{rows['memory/ce_in']['loaded']}")

        # Tables that don't agree are refused
        bad = work / "bad_total.tsv"
        bad.write_text("".join((f"total_other_tns_ps\t{total - 1:.3f}" if line.startswith("total_") else line) + "\n"
                               for line in (work / "before.tsv").read_text().splitlines()))
        run, _ = compare(work, bad, work / "after.tsv", decision, before_folder / "layout/final.v",
                         after_folder / "layout/final.v")
        if run.returncode == 0 or "its total line says" not in run.stdout:
            failures.append(f"tns_compare.py took a table whose total is off\n{run.stdout}")
        short = work / "short.tsv"
        short.write_text("".join(line + "\n" for line in (work / "after.tsv").read_text().splitlines()
                                 if not line.startswith("end\tdata_reg/D\t")))
        run, _ = compare(work, work / "before.tsv", short, decision, before_folder / "layout/final.v",
                         after_folder / "layout/final.v")
        if run.returncode == 0 or "not in the second" not in run.stdout:
            failures.append(f"tns_compare.py took a table that lacks an endpoint\n{run.stdout}")

        # Gate arrivals, and a pattern that matches no gate
        arrivals = {}
        for name, folder in (("before", before_folder), ("after", after_folder)):
            run = sta("trace_paths.tcl", folder, work / f"{name}.gates", sdc, TRACE_GATES="clock_gate")
            if run.returncode:
                sys.exit(f"FAIL: trace_paths.tcl failed on the {name} case\n{run.stdout}")
            words = (work / f"{name}.gates").read_text().split()
            arrivals[name] = (words[2], float(words[6]))
        if arrivals["before"][0] != "ICGx1_ASAP7_75t_R" or arrivals["after"][0] != "ICGx2_ASAP7_75t_R":
            failures.append(f"gate cells {arrivals['before'][0]} and {arrivals['after'][0]}")
        if arrivals["after"][1] >= arrivals["before"][1]:
            failures.append(f"the sized gate's output arrives at {arrivals['after'][1]} ps, "
                            f"not before {arrivals['before'][1]} ps")
        run = sta("trace_paths.tcl", before_folder, work / "none.gates", sdc, TRACE_GATES="no_such_gate")
        if run.returncode == 0 or "no instance matches" not in run.stdout:
            failures.append("trace_paths.tcl took a gate pattern that matches nothing")
    finally:
        shutil.rmtree(work, ignore_errors=True)

    if failures:
        print("FAIL:\n  " + "\n  ".join(failures))
        return 1
    print("tns_trace_case: 1 passed, 0 failed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
