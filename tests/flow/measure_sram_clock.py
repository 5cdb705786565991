#!/usr/bin/env python3
"""The SRAM's own clock energy stays out of the clock-power total, and its clock pin loads the tree."""

import os
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CASE = ROOT / "tests/cases/measure"
MACRO_LIBERTY = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/lib/NLDM/fakeram7_256x32.lib"

# Figures of the kit's typical corner and of the case's workload
SRAM_CLOCK_PIN_FARADS = 0.025e-12
SRAM_CLOCK_EDGE_JOULES = 1.345e-12
VOLTS = 0.7
GATED_RATE = 5e8


def signoff_folder(work, name, netlist, spef, activity):
    folder = work / name
    for part in ("layout", "parasitics", "activity"):
        (folder / part).mkdir(parents=True)
    (folder / "layout/final.v").write_text(netlist)
    for corner in ("SS", "TT", "FF"):
        (folder / f"parasitics/{corner}.spef").write_text(spef)
    if activity is not None:
        (folder / "activity/activity.tcl").write_text(activity)
    return folder


def measure(folder):
    out = folder / "figures.txt"
    environment = dict(os.environ, MEASURE_SIGNOFF=str(folder), MEASURE_MODES=f"func {CASE / 'sram_clock.sdc'}",
                       MEASURE_MACRO_LIBERTY=str(MACRO_LIBERTY), MEASURE_OUT=str(out), MEASURE_CORNERS="TT")
    run = subprocess.run(["sta", "-no_init", "-exit", str(ROOT / "flow/measure.tcl")], env=environment,
                         stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    figures = {}
    if run.returncode == 0:
        for line in out.read_text().splitlines():
            key, value = line.split()
            figures[key.removeprefix("func.TT.")] = float(value)
    return run, figures


def check(with_sram, without_sram):
    """Returns the failures; empty when the SRAM is measured as the design review asks."""
    failures = []
    for figures in (with_sram, without_sram):
        parts = figures["clock_tree_uw"] + figures["clock_gates_uw"] + figures["clock_registers_uw"]
        if abs(parts - figures["clock_total_uw"]) > 1e-3:
            failures.append(f"total {figures['clock_total_uw']} is not tree, gates and registers ({parts})")
    pin_load = 0.5 * SRAM_CLOCK_PIN_FARADS * VOLTS**2 * GATED_RATE * 1e6
    tree_step = with_sram["clock_tree_uw"] - without_sram["clock_tree_uw"]
    if abs(tree_step - pin_load) > 0.005 * pin_load:
        failures.append(f"the SRAM clock pin adds {tree_step:.4f} uW to the tree, its load is {pin_load:.4f} uW")
    sram_energy = SRAM_CLOCK_EDGE_JOULES * GATED_RATE * 1e6
    if abs(with_sram["sram_clock_uw"] - sram_energy) > 0.005 * sram_energy or without_sram["sram_clock_uw"] != 0:
        failures.append(f"SRAM clock power {with_sram['sram_clock_uw']} uW, expected {sram_energy:.4f} uW")
    total_step = with_sram["clock_total_uw"] - without_sram["clock_total_uw"]
    if total_step > 2 * pin_load:
        failures.append(f"the total grows by {total_step:.4f} uW with the SRAM, more than its pin load")
    return failures


def main():
    netlist = (CASE / "sram_clock.v").read_text()
    spef = (CASE / "sram_clock.spef").read_text()
    activity = (CASE / "sram_clock.activity.tcl").read_text()
    if ".clk(clk_gated)" not in netlist or "memory:clk" not in spef:
        sys.exit("FAIL: the case has changed; its SRAM clock pin is not on clk_gated")

    # The same case with the SRAM's clock pin moved off the tree, onto a still input
    bare_netlist = netlist.replace(".clk(clk_gated)", ".clk(test_en)")
    bare_spef = "\n".join(line for line in spef.splitlines() if "memory:clk" not in line) + "\n"
    bare_activity = activity + "sta::set_power_pin_activity [get_pins memory/clk] 0 0\n"

    work = Path(tempfile.mkdtemp(prefix="measure_sram_clock."))
    failures = []
    try:
        run, with_sram = measure(signoff_folder(work, "with_sram", netlist, spef, activity))
        if run.returncode:
            sys.exit(f"FAIL: measure.tcl failed on the case\n{run.stdout}")
        run, without_sram = measure(signoff_folder(work, "without_sram", bare_netlist, bare_spef, bare_activity))
        if run.returncode:
            sys.exit(f"FAIL: measure.tcl failed on the bare case\n{run.stdout}")
        failures += check(with_sram, without_sram)

        # The check must reject a total that holds the SRAM's energy
        counted = dict(with_sram, clock_total_uw=with_sram["clock_total_uw"] + with_sram["sram_clock_uw"],
                       clock_registers_uw=with_sram["clock_registers_uw"] + with_sram["sram_clock_uw"])
        if not check(counted, without_sram):
            failures.append("the check passes a total that counts the SRAM's energy")

        # A missing activity file is an error, never a zero
        run, figures = measure(signoff_folder(work, "no_activity", netlist, spef, None))
        if run.returncode == 0 or "missing file" not in run.stdout:
            failures.append("measure.tcl ran without the activity file")
    finally:
        shutil.rmtree(work)

    for line in failures:
        print(f"FAIL: {line}")
    if failures:
        sys.exit(1)
    print(f"PASS: SRAM clock {with_sram['sram_clock_uw']:.2f} uW apart, its pin adds "
          f"{with_sram['clock_tree_uw'] - without_sram['clock_tree_uw']:.4f} uW to the tree")


main()
