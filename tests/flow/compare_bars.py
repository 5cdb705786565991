#!/usr/bin/env python3
"""compare.py picks the baseline, the noise band and the bar of each figure, excuses listed enable pins mode by mode,
and refuses bad figures files."""

import re
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

from verdict import stop_on_failures

ROOT = Path(__file__).resolve().parents[2]
STOCK = (ROOT / "tests/cases/measure/compare_stock.txt").read_text()

# Changes from the stock figures; a key without its mode changes both modes
CHANGES = {
    "stock": {},
    "stock_list": {"func.TT.clock_total_uw": 1600, "host.TT.clock_total_uw": 1580, "SS.other_setup_wns_ps": -90,
                   "SS.other_setup_tns_ps": -1000},
    "seed2": {"SS.other_setup_wns_ps": -55, "SS.other_setup_tns_ps": -860, "FF.hold_worst_ps": 2.0},
    "seed3": {"SS.other_setup_wns_ps": -50, "func.SS.slew_violations": 36},
    "seed4": {},
    "owner": {"func.TT.clock_total_uw": 1650, "host.TT.clock_total_uw": 1590, "TT.cell_area_um2": 5230,
              "SS.enable_setup_failing": 1, "SS.enable_setup_ps/u_mac_array.u_row1.clock_gate/ENA": 6,
              "host.SS.slew_violations": 30},
    "regate": {"func.TT.clock_total_uw": 1450, "host.TT.clock_total_uw": 1500, "TT.cell_area_um2": 5300,
               "SS.other_setup_wns_ps": -54, "SS.other_setup_tns_ps": -900, "SS.enable_setup_failing": 0,
               "SS.enable_setup_ps/u_mac_array.u_row0.clock_gate/ENA": 2,
               "SS.enable_setup_ps/u_mac_array.u_row1.clock_gate/ENA": 9, "func.SS.slew_violations": 35},
}

# Measure, mode and the expected baseline, band, result and verdict. The baseline may be either stock setting or the
# owner, the band is the spread over stock and the seeds alone, and a design-rule count gets no band.
EXPECTED = [
    "| Setup violations at gate enable pins | func | 0 | 1 (owner) | 0 | 0 | yes |",
    "| Clock power, TT (uW) | func | at most 1472 | 1600 (stock_list) | 0 | 1450 (-9.4%) | yes |",
    "| Clock power, TT (uW) | host | at most 1454 | 1580 (stock_list) | 0 | 1500 (-5.1%) | no |",
    "| Setup WNS on other paths (ps), SS | func | at least -57 | -52 (stock) | 5 | -54 | yes |",
    "| Setup TNS on other paths (ps), SS | func | at least -860 | -840 (stock) | 20 | -900 | no |",
    "| Worst hold slack after repair (ps), FF | host | at least 2 | 3.5 (stock) | 1.5 | 3.5 | yes |",
    "| Slew violations, SS | func | at most 34 | 34 (stock) | 2 | 35 | no |",
    "| Slew violations, SS | host | at most 30 | 30 (owner) | 0 | 34 | no |",
    "| Fanout violations, SS | host | at most 0 | 0 (stock) | 0 | 0 | yes |",
    "| Cell area (um2) | all | at most 5314 | 5210 (stock) | 0 | 5300 (+1.7%) | yes |",
    "| Fixed objects as at the start | all | every variant |  |  | all equal | yes |",
    "| other_setup_wns_ps | func | SS | -55 to -50 | -52 | -90 - | -55 | -50 | -52 | -52 | -54 |",
    "| clock_total_uw | host | TT | 1600 to 1600 | 1600 | 1580 + | 1600 | 1600 | 1600 | 1590 + | 1500 + |",
]

# A listed pin is excused in a mode only where neither stock nor owner meets at it, and a pin without a figure in
# stock or owner has not been shown to fail there. Each case holds the listed file (None runs without --listed), the
# changed figures, the regate count and Met of each mode, and the pins the text must name as not excused.
ROW0 = "u_mac_array.u_row0.clock_gate/ENA"
ROW1 = "u_mac_array.u_row1.clock_gate/ENA"
REGATE_ROW0 = {"SS.enable_setup_ps/" + ROW0: -10, "SS.enable_setup_failing": 1}
REGATE_BOTH = {"SS.enable_setup_ps/" + ROW0: -10, "SS.enable_setup_ps/" + ROW1: -3, "SS.enable_setup_failing": 2}
LISTED_CASES = {
    "regate failing at an unlisted pin": (
        None, {"regate": {"changes": REGATE_ROW0}},
        {"func": ("1", "no"), "host": ("1", "no")}, {}),
    "a listed pin failing in regate, stock and owner": (
        ROW0 + "\n", {"regate": {"changes": REGATE_ROW0}},
        {"func": ("0", "yes"), "host": ("0", "yes")}, {}),
    "a listed pin at which stock meets in host": (
        ROW0 + "\n", {"regate": {"changes": REGATE_ROW0},
                      "stock": {"changes": {"host.SS.enable_setup_ps/" + ROW0: 5, "host.SS.enable_setup_failing": 1}}},
        {"func": ("0", "yes"), "host": ("1", "no")}, {"host": [ROW0]}),
    "two listed pins, owner meeting at one in func": (
        f"{ROW0}\n{ROW1}\n", {"regate": {"changes": REGATE_BOTH},
                              "owner": {"changes": {"host.SS.enable_setup_ps/" + ROW1: -2,
                                                    "host.SS.enable_setup_failing": 2}}},
        {"func": ("1", "no"), "host": ("0", "yes")}, {"func": [ROW1]}),
    "a listed pin absent from stock in func": (
        ROW0 + "\n", {"regate": {"changes": REGATE_ROW0},
                      "stock": {"drop": "func.SS.enable_setup_ps/" + ROW0,
                                "changes": {"func.SS.enable_setup_failing": 1}}},
        {"func": ("1", "no"), "host": ("0", "yes")}, {"func": [ROW0]}),
    "a listed pin absent from owner in host": (
        ROW0 + "\n", {"regate": {"changes": REGATE_ROW0},
                      "owner": {"drop": "host.SS.enable_setup_ps/" + ROW0,
                                "changes": {"host.SS.enable_setup_failing": 0}}},
        {"func": ("0", "yes"), "host": ("1", "no")}, {"host": [ROW0]}),
    "comment lines in the listed file": (
        f"# Listed by the report\n# {ROW0}\n\n{ROW1}\n",
        {"regate": {"changes": REGATE_BOTH},
         "owner": {"changes": {"SS.enable_setup_ps/" + ROW1: -2, "SS.enable_setup_failing": 2}}},
        {"func": ("1", "no"), "host": ("1", "no")}, {}),
}


def write_variant(folder, variant, drop=None, extra="", name=None, changes=None):
    changes = {**CHANGES[variant], **(changes or {})}
    lines = []
    for line in STOCK.splitlines():
        key, value = line.split()
        rest = key.split(".", 1)[1] if "." in key else key
        value = changes.get(key, changes.get(rest, value))
        if key != drop:
            lines.append(f"{key} {value}")
    path = folder / f"{name or variant}.txt"
    path.write_text("\n".join(lines) + "\n" + extra)
    return f"{variant}={path}"


def compare(folder, arguments, setting=("--setting", "stock")):
    out = folder / "bars.md"
    out.unlink(missing_ok=True)
    run = subprocess.run([sys.executable, str(ROOT / "flow/compare.py"), str(out), *arguments, *setting],
                         stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    return run, out.read_text() if out.is_file() else ""


def replaced(arguments, variant, argument):
    return [argument if entry.startswith(variant + "=") else entry for entry in arguments]


def enable_row(table, mode):
    """Regate and Met cells of the enable setup row of one mode"""
    header = None
    for line in table.splitlines():
        cells = [cell.strip() for cell in line.strip().strip("|").split("|")]
        if cells[:2] == ["Measure", "Mode"]:
            header = cells
        elif header and cells[:2] == ["Setup violations at gate enable pins", mode] and len(cells) == len(header):
            return cells[header.index("regate")], cells[header.index("Met")]
    return None


def names_pin(table, mode, pin):
    """Whether a line of text outside the tables names the pin for that mode"""
    return any(pin in line and re.search(rf"\b{mode}\b", line)
               for line in table.splitlines() if not line.startswith(("|", "<!--")))


def main():
    folder = Path(tempfile.mkdtemp(prefix="compare_bars."))
    failures = []
    try:
        arguments = [write_variant(folder, variant) for variant in CHANGES]
        run, table = compare(folder, arguments)
        if run.returncode:
            failures.append(f"compare.py failed on good figures: {run.stdout.strip()}")
        for row in EXPECTED:
            if row not in table:
                failures.append(f"missing row {row}")

        # A variant whose fixed objects moved fails the row
        run, table = compare(folder, replaced(arguments, "owner", write_variant(
            folder, "owner", name="owner_moved", changes={"fixed_objects_equal": 0})))
        row = "| Fixed objects as at the start | all | every variant |  |  | differ in owner | no |"
        if run.returncode or row not in table:
            failures.append(f"a moved fixed object in owner did not fail its row: {run.stdout.strip()}")

        # Listed pins, excused mode by mode
        for number, (case, (listed, variants, expected, named)) in enumerate(LISTED_CASES.items()):
            case_arguments = arguments
            for variant, change in variants.items():
                case_arguments = replaced(case_arguments, variant, write_variant(
                    folder, variant, name=f"listed{number}_{variant}", **change))
            setting = ("--setting", "stock")
            if listed is not None:
                listed_path = folder / f"listed{number}.txt"
                listed_path.write_text(listed)
                setting += ("--listed", str(listed_path))
            run, table = compare(folder, case_arguments, setting)
            if run.returncode:
                failures.append(f"{case}: compare.py failed: {run.stdout.strip()}")
                continue
            for mode, (count, met) in expected.items():
                found = enable_row(table, mode)
                if found != (count, met):
                    failures.append(f"{case}: enable setup row in {mode} gives regate and Met {found}, "
                                    f"not {(count, met)}")
                for pin in named.get(mode, []):
                    if not names_pin(table, mode, pin):
                        failures.append(f"{case}: the text does not name {pin} as not excused in {mode}")
            if listed and any(comment in line for comment in ("Listed by the report", "# " + ROW0)
                              for line in table.splitlines() if not line.startswith("|")):
                failures.append(f"{case}: a comment line of the listed file was read as a pin")

        # A listed file that doesn't exist
        missing = folder / "no_listed.txt"
        run, table = compare(folder, arguments, ("--setting", "stock", "--listed", str(missing)))
        if run.returncode != 1 or str(missing) not in run.stdout or table:
            failures.append(f"compare.py did not refuse a missing listed file: exit {run.returncode}, "
                            f"{run.stdout.strip()!r}")

        # Bad inputs, each refused with no table
        bad = {
            "a missing variant": (
                [argument for argument in arguments if not argument.startswith("stock_list=")], "no figures for stock_list"),
            "a missing key": (
                replaced(arguments, "regate", write_variant(folder, "regate", drop="host.FF.hold_tns_ps", name="no_key")),
                "regate lacks host.FF.hold_tns_ps"),
            "a missing design-rule count": (
                replaced(arguments, "seed3", write_variant(folder, "seed3", drop="host.SS.fanout_violations", name="no_drv")),
                "seed3 lacks host.SS.fanout_violations"),
            "a missing host power": (
                replaced(arguments, "stock_list", write_variant(folder, "stock_list", drop="host.TT.clock_total_uw",
                                                                name="no_power")),
                "stock_list lacks host.TT.clock_total_uw"),
            "a missing fixed-object verdict": (
                replaced(arguments, "regate", write_variant(folder, "regate", drop="fixed_objects_equal", name="no_fixed")),
                "regate lacks fixed_objects_equal"),
            "an unparsed line": (
                replaced(arguments, "regate", write_variant(folder, "regate", extra="func.TT.clock_total_uw n/a\n",
                                                            name="unparsed")),
                "unparsed line"),
            "a figure without its corner": (
                replaced(arguments, "regate", write_variant(folder, "regate", extra="func.clock_total_uw 1\n",
                                                            name="no_corner")),
                "unparsed line"),
            "an area that differs between modes": (
                replaced(arguments, "owner", write_variant(folder, "owner", name="two_areas",
                                                           changes={"host.TT.cell_area_um2": 5240})),
                "cell area differs between modes"),
        }
        for case, (case_arguments, message) in bad.items():
            run, table = compare(folder, case_arguments)
            if run.returncode != 1 or message not in run.stdout or table:
                failures.append(f"compare.py did not refuse {case}: exit {run.returncode}, {run.stdout.strip()!r}")

        # The stock setting must be named
        for case, setting in {"no setting": (), "an unknown setting": ("--setting", "seed2")}.items():
            run, table = compare(folder, arguments, setting)
            if run.returncode == 0 or "--setting" not in run.stdout or table:
                failures.append(f"compare.py ran with {case}: exit {run.returncode}, {run.stdout.strip()!r}")
    finally:
        shutil.rmtree(folder)

    stop_on_failures(failures)
    print(f"PASS: {len(EXPECTED)} rows as expected, a moved fixed object fails, {len(LISTED_CASES)} listed-pin cases "
          f"as expected, {len(bad) + 3} bad inputs refused")


main()
