#!/usr/bin/env python3
"""The enable table lists a failing enable that also ends a crossing's max_delay path, and one fed from a port."""

import os
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CASE = ROOT / "tests/cases/enable_table"
MACRO_LIBERTY = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/lib/NLDM/fakeram7_256x32.lib"
SDC = (CASE / "func.sdc").read_text()

# Gates and their sinks, the bank gate listed whether it fails or not
GATES = {"cross_gate": "cross_sink", "port_gate": "port_sink", "bank_gate": "bank_sink", "quiet_gate": "quiet_sink",
         "held_gate": "held_sink"}
ALSO = "bank_*"

# clk_core rises 30 ps into each period, clk_host at its start
CORE_EDGE = 30.0
HOST_EDGE = 0.0

# Clock pin in front of each startpoint, the port's being the reference of its input delay, and its clock's edge
LAUNCH = {"launch_reg/QN": ("launch_reg/CLK", CORE_EDGE), "go": ("reference_reg/CLK", CORE_EDGE),
          "bank_reg/QN": ("bank_reg/CLK", CORE_EDGE), "held_reg/QN": ("held_reg/CLK", HOST_EDGE)}

# The crossing bounded at 100 ps, so that its path, with no clock edge in front, becomes cross_gate's worst
TIGHT_CROSSING = ("set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_host]",
                  "set_max_delay -ignore_clock_latency 100 -from [get_clocks clk_host]")

# held_gate's crossing bounded with its clock latency, which puts its path in clk_core's group, with a clock edge
HELD_CROSSING = "set_max_delay 120 -from [get_cells held_reg] -to [get_pins held_gate/ENA]\n"

# Table values are written with three decimals, the launch read from a report with four
TOLERANCE = 0.002


def query(work, name, sdc_text):
    """Slacks, paths and clock arrivals from a timer session of the case's own."""
    sdc = work / f"{name}.sdc"
    sdc.write_text(sdc_text)
    out = work / f"{name}.expected"
    clock_pins = sorted({pin for pin, edge in LAUNCH.values()} | {f"{gate}/CLK" for gate in GATES} |
                        {f"{sink}/CLK" for sink in GATES.values()})
    environment = dict(os.environ, CASE_NETLIST=str(CASE / "enable_table.v"), CASE_SPEF=str(CASE / "enable_table.spef"),
                       CASE_SDC=str(sdc), CASE_ENABLES=" ".join(f"{gate}/ENA" for gate in GATES),
                       CASE_CLOCK_PINS=" ".join(clock_pins), CASE_OUT=str(out))
    run = subprocess.run(["sta", "-no_init", "-exit", str(CASE / "expected.tcl")], env=environment,
                         stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if run.returncode or not out.is_file():
        sys.exit(f"FAIL: the case's own timer query failed\n{run.stdout[-2000:]}")
    paths = {gate: [] for gate in GATES}
    slacks = {}
    arrivals = {}
    for line in out.read_text().splitlines():
        words = line.split()
        if words[0] == "path":
            paths[words[1].split("/")[0]].append({"kind": words[2], "start": words[3], "slack": float(words[4]),
                                                  "arrival": float(words[5])})
        elif words[0] == "slack":
            slacks[words[1].split("/")[0]] = None if words[2] == "unconstrained" else float(words[2])
        elif words[0] == "arrival":
            arrivals[words[1]] = (float(words[2]), float(words[3]))
    return sdc, slacks, paths, arrivals


def worst(paths):
    return min(paths, key=lambda path: path["slack"])


def figures(work, name, slacks, failing=None, slack_offsets=None):
    """The measurement's enable lines of mode func at the slow corner; failing and offsets make a bad file."""
    constrained = {gate: slack for gate, slack in slacks.items() if slack is not None}
    if failing is None:
        failing = sum(slack < 0 for slack in constrained.values())
    lines = [f"func.SS.enable_pins {len(slacks)}", f"func.SS.enable_unconstrained {len(slacks) - len(constrained)}",
             f"func.SS.enable_setup_failing {failing}",
             f"func.SS.enable_setup_worst_ps {min(constrained.values()):.6g}"]
    for gate, slack in constrained.items():
        lines.append(f"func.SS.enable_setup_ps/{gate}/ENA {slack + (slack_offsets or {}).get(gate, 0.0):.6g}")
    path = work / f"{name}.figures"
    path.write_text("\n".join(lines) + "\n")
    return path


def table(script, work, name, sdc, figures_path):
    signoff = work / "signoff"
    out = work / f"{name}.tsv"
    environment = dict(os.environ, ENABLE_SIGNOFF=str(signoff), ENABLE_MODE="func", ENABLE_SDC=str(sdc),
                       ENABLE_MACRO_LIBERTY=str(MACRO_LIBERTY), ENABLE_FIGURES=str(figures_path), ENABLE_OUT=str(out),
                       ENABLE_ALSO=ALSO)
    run = subprocess.run(["sta", "-no_init", "-exit", str(script)], env=environment,
                         stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    return run, out


def last_words(run):
    lines = run.stdout.strip().splitlines()
    return lines[-1] if lines else "no output"


def expected_row(gate, slacks, paths, arrivals):
    """Columns in the specification's order up to the padding, from the case's own query."""
    path = worst(paths[gate])
    launch_pin, edge = LAUNCH[path["start"]]
    launch = arrivals[launch_pin][0]
    gate_late, gate_early = arrivals[f"{gate}/CLK"]
    sink_late = arrivals[f"{GATES[gate]}/CLK"][0]
    return [gate, slacks[gate], path["start"], launch - edge, path["arrival"] - launch, gate_early - CORE_EDGE,
            sink_late - gate_late, 1, 0, 0]


def compare_rows(out, expected):
    """Failures of the written table against the expected rows."""
    if not out.is_file():
        return [f"no table written at {out}"]
    lines = [line for line in out.read_text().splitlines() if not line.startswith("#")]
    if not lines or len(lines[0].split("\t")) != 10:
        return [f"the table's header is not ten columns: {lines[:1]}"]
    rows = {}
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 10:
            return [f"row of {len(fields)} columns: {line}"]
        rows[fields[0]] = fields
    failures = []
    if sorted(rows) != sorted(expected):
        failures.append(f"rows {sorted(rows)}, expected {sorted(expected)}")
    names = ["slack", "startpoint", "launch clock", "enable delay", "gate clock pin", "subtree", "sinks",
             "padding above", "padding below"]
    for gate in sorted(set(rows) & set(expected)):
        for name, value, want in zip(names, rows[gate][1:], expected[gate][1:]):
            if isinstance(want, str):
                good = value == want
            else:
                try:
                    good = abs(float(value) - want) <= TOLERANCE
                except ValueError:
                    good = False
            if not good:
                failures.append(f"{gate}: {name} {value}, expected {want if isinstance(want, str) else f'{want:.3f}'}")
    return failures


def refusal(run, out, words):
    """What is wrong with a run that must stop with a message naming words; None when it did."""
    if run.returncode == 0:
        return "exit 0"
    if out.exists():
        return f"exit {run.returncode}, but a table was written"
    if words not in run.stdout:
        return f"exit {run.returncode} without naming {words}: {last_words(run)}"
    return None


def main():
    script = Path(sys.argv[1]).resolve() if len(sys.argv) > 1 else ROOT / "flow/enable_table.tcl"
    if not script.is_file():
        sys.exit(f"FAIL: no script {script}")

    work = Path(tempfile.mkdtemp(prefix="enable_table_case."))
    failures = []
    try:
        for part in ("layout", "parasitics"):
            (work / "signoff" / part).mkdir(parents=True)
        shutil.copy(CASE / "enable_table.v", work / "signoff/layout/final.v")
        shutil.copy(CASE / "enable_table.spef", work / "signoff/parasitics/SS.spef")

        # The case must still have the shape it was written for
        sdc, slacks, paths, arrivals = query(work, "func", SDC)
        crossing = [path for path in paths["cross_gate"] if path["kind"] == "delay"]
        shape = {
            "cross_gate fails in clk_core from launch_reg": slacks["cross_gate"] is not None
            and slacks["cross_gate"] < 0 and worst(paths["cross_gate"])["kind"] == "clock"
            and worst(paths["cross_gate"])["start"] == "launch_reg/QN",
            "cross_gate's crossing meets, 10 ps or more apart": bool(crossing)
            and worst(crossing)["slack"] >= 0 and worst(crossing)["slack"] - slacks["cross_gate"] >= 10,
            "port_gate fails from the port go": slacks["port_gate"] is not None and slacks["port_gate"] < 0
            and worst(paths["port_gate"])["start"] == "go",
            "bank_gate meets": slacks["bank_gate"] is not None and slacks["bank_gate"] >= 0,
            "quiet_gate is unconstrained": slacks["quiet_gate"] is None and not paths["quiet_gate"],
            "held_gate meets on its crossing alone": slacks["held_gate"] is not None and slacks["held_gate"] >= 0
            and {path["kind"] for path in paths["held_gate"]} == {"delay"},
        }
        for name, holds in shape.items():
            if not holds:
                sys.exit(f"FAIL: the case has changed, it no longer holds that {name}")

        # Failing enables and the bank gate, each from its worst path
        expected = {gate: expected_row(gate, slacks, paths, arrivals)
                    for gate in ("cross_gate", "port_gate", "bank_gate")}
        run, out = table(script, work, "func", sdc, figures(work, "func", slacks))
        if run.returncode:
            failures.append(f"the table failed on the case (exit {run.returncode}): {last_words(run)}")
        else:
            failures += compare_rows(out, expected)

        # Figures that disagree with the table fail the judging
        bad = {
            "a failing count one too high": (figures(work, "failing", slacks, failing=3), "enable_setup_failing"),
            "port_gate's slack 1 ps off": (figures(work, "offset", slacks, slack_offsets={"port_gate": 1.0}),
                                           "port_gate/ENA"),
        }
        for case, (figures_path, words) in bad.items():
            run, out = table(script, work, figures_path.stem, sdc, figures_path)
            problem = refusal(run, out, words)
            if problem:
                failures.append(f"figures with {case} were not refused: {problem}")

        # A worst path with no clock edge in front of its startpoint fails the judging
        if TIGHT_CROSSING[0] not in SDC:
            sys.exit("FAIL: the case has changed, its SDC has no crossing to tighten")
        tight_sdc, tight_slacks, tight_paths, _ = query(work, "tight", SDC.replace(*TIGHT_CROSSING))
        if worst(tight_paths["cross_gate"])["kind"] != "delay":
            sys.exit("FAIL: the case has changed, the tightened crossing is not cross_gate's worst path")
        run, out = table(script, work, "tight", tight_sdc, figures(work, "tight", tight_slacks))
        problem = refusal(run, out, "cross_gate/ENA")
        if problem:
            failures.append(f"a worst path with no clock edge in front of its startpoint was not refused: {problem}")

        # A crossing's max_delay path that is the worst, with a clock edge in front of its startpoint, gives the row
        held_sdc, held_slacks, held_paths, held_arrivals = query(work, "held", SDC + HELD_CROSSING)
        held_worst = worst(held_paths["held_gate"])
        if held_worst["kind"] != "delay" or held_worst["start"] != "held_reg/QN" or held_worst["slack"] >= 0:
            sys.exit("FAIL: the case has changed, held_gate's bounded crossing is not its failing worst path")
        expected = {gate: expected_row(gate, held_slacks, held_paths, held_arrivals)
                    for gate in ("cross_gate", "port_gate", "bank_gate", "held_gate")}
        run, out = table(script, work, "held", held_sdc, figures(work, "held", held_slacks))
        if run.returncode:
            failures.append(f"the table failed with held_gate's crossing bounded (exit {run.returncode}): "
                            f"{last_words(run)}")
        else:
            failures += compare_rows(out, expected)
    finally:
        shutil.rmtree(work, ignore_errors=True)

    if failures:
        print("FAIL:\n  " + "\n  ".join(failures))
        return 1
    print(f"enable_table_case: cross_gate {slacks['cross_gate']:.3f} ps from launch_reg/QN with its crossing at "
          f"{worst(crossing)['slack']:.3f} ps, port_gate {slacks['port_gate']:.3f} ps from go, bank_gate listed, "
          f"held_gate {held_slacks['held_gate']:.3f} ps from its bounded crossing, 3 bad inputs refused")
    return 0


if __name__ == "__main__":
    sys.exit(main())
