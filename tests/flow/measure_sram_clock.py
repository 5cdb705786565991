#!/usr/bin/env python3
"""The SRAM's own clock energy stays out of the clock-power total and its clock pin loads the tree, each mode takes
its own workload's activity, and sign-off's design-rule counts are read whole or refused."""

import json
import os
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

from verdict import stop_on_failures

ROOT = Path(__file__).resolve().parents[2]
CASE = ROOT / "tests/cases/measure"
MACRO_LIBERTY = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/lib/NLDM/fakeram7_256x32.lib"
SDC = CASE / "sram_clock.sdc"
SCOPE = "bench/dut"

# Figures of the kit's typical corner and of the case's workloads
SRAM_CLOCK_PIN_FARADS = 0.025e-12
SRAM_CLOCK_EDGE_JOULES = 1.345e-12
VOLTS = 0.7
GATED_RATE = {"func": 5e8, "host": 2.5e8}

# Sign-off's reports of one scene, as report_check_types writes them: the worst pin, then every violator
HEADER = "Pin                                        Limit        {}       Slack\n" + "-" * 72 + "\n"
SLEW_REPORT = ("max slew\n\n" + HEADER.format("Slew") +
               "clock_gate/SE                           0.320000    0.692429   -0.372429 (VIOLATED)\n\n"
               "max slew\n\n" + HEADER.format("Slew") +
               "clock_gate/SE                           0.320000    0.692429   -0.372429 (VIOLATED)\n"
               "test_en                                 0.320000    0.342832   -0.022832 (VIOLATED)\n\n")
CAPACITANCE_REPORT = ("max capacitance\n\n" + HEADER.format("  Cap") +
                      "enable_inv/Y                           23.040001    1.884813   21.155187 (MET)\n\n")
FANOUT_REPORT = ("max fanout\n\n" + HEADER.format("Fanout") +
                 "clock_root/Y                            32.000000    4.000000   28.000000 (MET)\n\n")
REPORTS = {"slew": SLEW_REPORT, "capacitance": CAPACITANCE_REPORT, "fanout": FANOUT_REPORT}
COUNTS = {"slew": 2, "capacitance": 0}


def report_json(modes, counts):
    items = [{"name": f"{kind}/{mode}/TT", "status": "fail" if count else "pass",
              "text": f"{count} pins over; worst clock_gate/SE"} for mode in modes for kind, count in counts.items()]
    return json.dumps({"verdict": "FAIL", "checks": {"electrical": {"status": "fail", "items": items}}}, indent=1)


def signoff_folder(work, name, netlist, spef, modes=("func",), reports=None, report=None):
    folder = work / name
    for part in ("layout", "parasitics"):
        (folder / part).mkdir(parents=True)
    (folder / "layout/final.v").write_text(netlist)
    for corner in ("SS", "TT", "FF"):
        (folder / f"parasitics/{corner}.spef").write_text(spef)
    for mode in modes:
        (folder / f"timing/{mode}/TT").mkdir(parents=True)
        for kind, text in {**REPORTS, **(reports or {})}.items():
            (folder / f"timing/{mode}/TT/max_{kind}.rpt").write_text(text)
    if report is not False:
        (folder / "report.json").write_text(report or report_json(modes, COUNTS))
    return folder


def measure(folder, activity, modes=None):
    out = folder / "figures.txt"
    modes = " ".join(f"{mode} {SDC}" for mode in (modes or activity))
    environment = dict(os.environ, MEASURE_SIGNOFF=str(folder), MEASURE_MODES=modes,
                       MEASURE_ACTIVITY=" ".join(f"{mode} {path}" for mode, path in activity.items()),
                       MEASURE_ACTIVITY_SCOPE=SCOPE, MEASURE_MACRO_LIBERTY=str(MACRO_LIBERTY), MEASURE_OUT=str(out),
                       MEASURE_CORNERS="TT")
    run = subprocess.run(["sta", "-no_init", "-exit", str(ROOT / "flow/measure.tcl")], env=environment,
                         stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    figures = {}
    if out.is_file():
        for line in out.read_text().splitlines():
            key, value = line.split()
            figures[key] = float(value)
    return run, figures


def scene(figures, mode):
    prefix = f"{mode}.TT."
    return {key[len(prefix):]: value for key, value in figures.items() if key.startswith(prefix)}


def check(with_sram, without_sram, rate):
    """Returns the failures; empty when the SRAM is measured as the design review asks."""
    failures = []
    for figures in (with_sram, without_sram):
        parts = figures["clock_tree_uw"] + figures["clock_gates_uw"] + figures["clock_registers_uw"]
        if abs(parts - figures["clock_total_uw"]) > 1e-3:
            failures.append(f"total {figures['clock_total_uw']} is not tree, gates and registers ({parts})")
    pin_load = 0.5 * SRAM_CLOCK_PIN_FARADS * VOLTS**2 * rate * 1e6
    tree_step = with_sram["clock_tree_uw"] - without_sram["clock_tree_uw"]
    if abs(tree_step - pin_load) > 0.005 * pin_load:
        failures.append(f"the SRAM clock pin adds {tree_step:.4f} uW to the tree, its load is {pin_load:.4f} uW")
    sram_energy = SRAM_CLOCK_EDGE_JOULES * rate * 1e6
    if abs(with_sram["sram_clock_uw"] - sram_energy) > 0.005 * sram_energy or without_sram["sram_clock_uw"] != 0:
        failures.append(f"SRAM clock power {with_sram['sram_clock_uw']} uW, expected {sram_energy:.4f} uW")
    total_step = with_sram["clock_total_uw"] - without_sram["clock_total_uw"]
    if total_step > 2 * pin_load:
        failures.append(f"the total grows by {total_step:.4f} uW with the SRAM, more than its pin load")
    return failures


def refused(run, figures, message, kept=False):
    """A refusal exits non-zero with its message; kept says whether the figures must still be written."""
    return run.returncode != 0 and message in run.stdout and bool(figures) == kept


def main():
    netlist = (CASE / "sram_clock.v").read_text()
    spef = (CASE / "sram_clock.spef").read_text()
    activity = CASE / "sram_clock.activity.tcl"
    host_activity = CASE / "sram_clock.host.saif"
    if ".clk(clk_gated)" not in netlist or "memory:clk" not in spef:
        sys.exit("FAIL: the case has changed; its SRAM clock pin is not on clk_gated")

    # The same case with the SRAM's clock pin moved off the tree, onto a still input
    bare_netlist = netlist.replace(".clk(clk_gated)", ".clk(test_en)")
    bare_spef = "\n".join(line for line in spef.splitlines() if "memory:clk" not in line) + "\n"

    work = Path(tempfile.mkdtemp(prefix="measure_sram_clock."))
    failures = []
    try:
        bare_activity = work / "bare.activity.tcl"
        bare_activity.write_text(activity.read_text() + "sta::set_power_pin_activity [get_pins memory/clk] 0 0\n")
        bare_host_activity = work / "bare.host.activity.tcl"
        bare_host_activity.write_text(f"read_saif -scope {SCOPE} {host_activity}\n"
                                      "sta::set_power_pin_activity [get_pins memory/clk] 0 0\n")

        # Mode func from a sign-off activity script, mode host from a SAIF whose gate is open half as often
        modes = {"func": activity, "host": host_activity}
        run, with_sram = measure(signoff_folder(work, "with_sram", netlist, spef, modes), modes)
        if run.returncode:
            sys.exit(f"FAIL: measure.tcl failed on the case\n{run.stdout}")
        bare_modes = {"func": bare_activity, "host": bare_host_activity}
        run, without_sram = measure(signoff_folder(work, "without_sram", bare_netlist, bare_spef, bare_modes), bare_modes)
        if run.returncode:
            sys.exit(f"FAIL: measure.tcl failed on the bare case\n{run.stdout}")
        for mode in modes:
            failures += [f"{mode}: {line}" for line in check(scene(with_sram, mode), scene(without_sram, mode),
                                                             GATED_RATE[mode])]

        # The check must reject a total that holds the SRAM's energy, and one mode's power given for the other
        func = scene(with_sram, "func")
        counted = dict(func, clock_total_uw=func["clock_total_uw"] + func["sram_clock_uw"],
                       clock_registers_uw=func["clock_registers_uw"] + func["sram_clock_uw"])
        if not check(counted, scene(without_sram, "func"), GATED_RATE["func"]):
            failures.append("the check passes a total that counts the SRAM's energy")
        if not check(func, scene(without_sram, "func"), GATED_RATE["host"]):
            failures.append("the check passes func's power as host's")

        # Design-rule counts of every scene, pins counted once
        for mode in modes:
            for kind, count in {**COUNTS, "fanout": 0}.items():
                if with_sram.get(f"{mode}.TT.{kind}_violations") != count:
                    failures.append(f"{mode}.TT.{kind}_violations is {with_sram.get(f'{mode}.TT.{kind}_violations')}, "
                                    f"the report holds {count}")

        # Bad inputs, each an error, never a zero
        one = {"func": activity}
        cases = {
            "a missing activity file": (
                signoff_folder(work, "no_activity", netlist, spef), {"func": work / "absent.tcl"}, None,
                "missing file", False),
            "a mode without activity": (
                signoff_folder(work, "no_host_activity", netlist, spef, modes), one, modes,
                "gives no activity for mode host", False),
            "an empty fanout report": (
                signoff_folder(work, "no_fanout", netlist, spef, reports={"fanout": ""}), one, None,
                "holds no max fanout section", True),
            "a count that differs from report.json": (
                signoff_folder(work, "other_count", netlist, spef,
                               report=report_json(["func"], {"slew": 3, "capacitance": 0})), one, None,
                "gives 2 violations, sign-off's report.json 3", False),
            "no report.json": (
                signoff_folder(work, "no_report", netlist, spef, report=False), one, None,
                "has no slew/func/TT item", True),
            "an unparsed report line": (
                signoff_folder(work, "unparsed", netlist, spef, reports={"slew": SLEW_REPORT + "clock_gate/SE 0.32\n"}),
                one, None, "unparsed line", False),
        }
        for case, (folder, case_activity, case_modes, message, kept) in cases.items():
            run, figures = measure(folder, case_activity, case_modes)
            if not refused(run, figures, message, kept):
                failures.append(f"measure.tcl took {case}: exit {run.returncode}, {len(figures)} figures\n{run.stdout[-600:]}")
    finally:
        shutil.rmtree(work)

    stop_on_failures(failures)
    print(f"PASS: SRAM clock {with_sram['func.TT.sram_clock_uw']:.2f} uW in func and "
          f"{with_sram['host.TT.sram_clock_uw']:.2f} uW in host apart, its pin adds "
          f"{with_sram['func.TT.clock_tree_uw'] - without_sram['func.TT.clock_tree_uw']:.4f} uW to func's tree; "
          f"design-rule counts read, {len(cases)} bad inputs refused")


main()
