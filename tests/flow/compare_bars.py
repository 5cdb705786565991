#!/usr/bin/env python3
"""compare.py picks the baseline, the noise band and the bar of each figure, and refuses bad figures files."""

import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
STOCK = (ROOT / "tests/cases/measure/compare_stock.txt").read_text()

# Changes from the stock figures, in both modes
CHANGES = {
    "stock": {},
    "seed2": {"SS.other_setup_wns_ps": -55, "SS.other_setup_tns_ps": -860, "FF.hold_worst_ps": 2.0},
    "seed3": {"SS.other_setup_wns_ps": -50},
    "seed4": {},
    "owner": {"TT.clock_total_uw": 1650, "TT.cell_area_um2": 5230, "SS.enable_setup_failing": 1,
              "SS.enable_setup_ps/u_mac_array.u_row1.clock_gate/ENA": 6},
    "regate": {"TT.clock_total_uw": 1500, "TT.cell_area_um2": 5300, "SS.other_setup_wns_ps": -54,
               "SS.other_setup_tns_ps": -900, "SS.enable_setup_failing": 0,
               "SS.enable_setup_ps/u_mac_array.u_row0.clock_gate/ENA": 2,
               "SS.enable_setup_ps/u_mac_array.u_row1.clock_gate/ENA": 9},
}

# Measure, mode and the expected baseline, band, result and verdict
EXPECTED = [
    "| Setup violations at gate enable pins | func | 0 | 1 (owner) |  | 0 | yes |",
    "| Clock power, typical corner (uW) | func | at most 1518 | 1650 (owner) | 0 | 1500 (-9.1%) | yes |",
    "| Setup WNS on other paths (ps), SS | func | at least -57 | -52 (stock) | 5 | -54 | yes |",
    "| Setup TNS on other paths (ps), SS | func | at least -860 | -840 (stock) | 20 | -900 | no |",
    "| Worst hold slack after repair (ps), FF | host | at least 2 | 3.5 (stock) | 1.5 | 3.5 | yes |",
    "| Cell area (um2) | func | at most 5314 | 5210 (stock) | 0 | 5300 (+1.7%) | yes |",
]


def write_variant(folder, variant, drop=None, extra="", name=None):
    lines = []
    for line in STOCK.splitlines():
        key, value = line.split()
        mode, rest = key.split(".", 1)
        value = CHANGES[variant].get(rest, value)
        if key != drop:
            lines.append(f"{key} {value}")
    path = folder / f"{name or variant}.txt"
    path.write_text("\n".join(lines) + "\n" + extra)
    return f"{variant}={path}"


def compare(folder, arguments):
    out = folder / "bars.md"
    out.unlink(missing_ok=True)
    run = subprocess.run([sys.executable, str(ROOT / "flow/compare.py"), str(out), *arguments],
                         stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    return run, out.read_text() if out.is_file() else ""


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

        # Bad inputs, each refused with exit 1 and no table
        bad = {
            "a missing variant": ([argument for argument in arguments if not argument.startswith("seed4=")], "no figures for seed4"),
            "a missing key": ([*arguments[:-1], write_variant(folder, "regate", drop="host.FF.hold_tns_ps", name="no_key")],
                              "regate lacks host.FF.hold_tns_ps"),
            "an unparsed line": ([*arguments[:-1], write_variant(folder, "regate", extra="func.TT.clock_total_uw n/a\n", name="unparsed")],
                                 "unparsed line"),
        }
        for case, (case_arguments, message) in bad.items():
            run, table = compare(folder, case_arguments)
            if run.returncode != 1 or message not in run.stdout or table:
                failures.append(f"compare.py did not refuse {case}: exit {run.returncode}, {run.stdout.strip()!r}")
    finally:
        shutil.rmtree(folder)

    for line in failures:
        print(f"FAIL: {line}")
    if failures:
        sys.exit(1)
    print(f"PASS: {len(EXPECTED)} bars as expected, {len(bad)} bad inputs refused")


main()
