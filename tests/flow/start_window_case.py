#!/usr/bin/env python3
"""The start window check passes a start whose WNS in each mode lies between -10% and -5% of its period, and refuses
any other start or missing input."""

import re
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CASE = ROOT / "tests/cases/start_window"
SCRIPT = Path(sys.argv[1]).resolve() if len(sys.argv) > 1 else ROOT / "flow/start_window.py"

# The specification's "between" is read as inclusive, so a WNS of exactly -5% or -10% of the period is inside.
# Each row: figures, SDC, exit status, words the errors must name, words they must not name
CASES = [
    ("inside", "tile", 0, (), ()),
    ("apart_inside", "apart", 0, (), ()),
    ("func_above", "tile", 1, ("func",), ("host",)),
    ("func_below", "tile", 1, ("func",), ("host",)),
    ("host_above", "tile", 1, ("host",), ("func",)),
    ("host_below", "tile", 1, ("host",), ("func",)),
    ("func_above_edge", "tile", 1, ("func",), ("host",)),
    ("func_below_edge", "tile", 1, ("func",), ("host",)),
    ("host_above_edge", "tile", 1, ("host",), ("func",)),
    ("host_below_edge", "tile", 1, ("host",), ("func",)),
    ("func_positive", "tile", 1, ("func",), ("host",)),
    ("host_positive", "tile", 1, ("host",), ("func",)),
    ("both_outside", "tile", 1, ("func", "host"), ()),
    ("upper_edge", "tile", 0, (), ()),
    ("lower_edge", "tile", 0, (), ()),
    ("apart_upper_edge", "apart", 0, (), ()),
    ("apart_lower_edge", "apart", 0, (), ()),
    ("rounding_upper_edge", "rounding", 0, (), ()),
    ("rounding_lower_edge", "rounding", 0, (), ()),
    ("no_func", "tile", 1, ("start.func.wns_ps",), ("host",)),
    ("no_host", "tile", 1, ("start.host.wns_ps",), ("func",)),
    ("empty", "tile", 1, ("start.func.wns_ps", "start.host.wns_ps"), ()),
    ("func_not_a_number", "tile", 1, (), ()),
    ("inside", "no_core_period", 1, ("core_period",), ()),
    ("inside", "no_host_period", 1, ("host_period",), ()),
    ("inside", None, 1, ("modes.sdc",), ()),
    (None, "tile", 1, ("figures.txt",), ()),
]


def named(word, text):
    return re.search(rf"(?<!\w){re.escape(word)}(?!\w)", text) is not None


def run(folder, figures, sdc):
    """Exit status and error text of the script on copies under neutral names, so no file name names a mode."""
    for path in folder.iterdir():
        path.unlink()
    if figures:
        shutil.copy(CASE / f"{figures}.txt", folder / "figures.txt")
    if sdc:
        shutil.copy(CASE / f"{sdc}.sdc", folder / "modes.sdc")
    result = subprocess.run([sys.executable, str(SCRIPT), "figures.txt", "modes.sdc"], cwd=folder,
                            stdout=subprocess.PIPE, stderr=subprocess.PIPE, text=True, timeout=60)
    return result.returncode, result.stdout, result.stderr


def main():
    if not SCRIPT.is_file():
        sys.exit(f"FAIL: no script {SCRIPT}")
    folder = Path(tempfile.mkdtemp(prefix="start_window_case."))
    failures = []
    try:
        for figures, sdc, status, names, others in CASES:
            label = f"{figures or 'no figures'} with {sdc or 'no SDC'}"
            code, output, errors = run(folder, figures, sdc)
            problems = []
            if code != status:
                problems.append(f"exit {code}, expected {status}")
            problems += [f"errors do not name {word}" for word in names if not named(word, errors)]
            problems += [f"errors name {word}" for word in others if named(word, errors)]
            if problems:
                failures.append(f"{label}: {', '.join(problems)}\n  stdout: {output.strip()}\n  stderr: {errors.strip()}")
    finally:
        shutil.rmtree(folder)

    for line in failures:
        print(f"FAIL: {line}")
    if failures:
        print(f"{len(failures)} of {len(CASES)} cases failed")
        sys.exit(1)
    print(f"PASS: {len(CASES)} cases, both modes inside and at both edges, each mode outside alone on either side, "
          "and missing figures, periods and files refused")


main()
