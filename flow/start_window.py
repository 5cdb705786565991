#!/usr/bin/env python3
"""Start window of the specification: slow-corner setup WNS of each mode between -10% and -5% of its period."""

import re
import sys
from decimal import Decimal, InvalidOperation
from pathlib import Path

# Bounds and figures are compared as decimals, because in binary floating point -43.4 / 868 falls below -0.05 and
# would put a start exactly on the edge outside the window.
LOW, HIGH = Decimal("-0.10"), Decimal("-0.05")
# Mode, its clock's period variable in the SDC
MODES = (("func", "core_period"), ("host", "host_period"))


def main():
    if len(sys.argv) != 3:
        print("usage: start_window.py NULL_EDITS.txt FUNC.sdc", file=sys.stderr)
        return 2
    figures_path, sdc_path = map(Path, sys.argv[1:])
    for path in (figures_path, sdc_path):
        if not path.is_file():
            print(f"start_window: no file {path}", file=sys.stderr)
            return 1
    sdc = sdc_path.read_text()
    figures = {}
    for line in figures_path.read_text().splitlines():
        found = re.match(r"^start\.(\w+)\.wns_ps (\S+)$", line)
        if found:
            figures[found[1]] = found[2]
    failures = []
    for mode, variable in MODES:
        period = re.search(rf"^set {variable} (\S+)", sdc, re.M)
        if not period:
            failures.append(f"{sdc_path} sets no {variable}")
            continue
        if mode not in figures:
            failures.append(f"{figures_path} has no start.{mode}.wns_ps")
            continue
        try:
            wns, period = Decimal(figures[mode]), Decimal(period[1])
            usable = wns.is_finite() and period.is_finite() and period > 0
        except InvalidOperation:
            usable = False
        if not usable:
            failures.append(f"mode {mode}: WNS or {variable} is not a usable number")
            continue
        line = f"mode {mode}: WNS {wns} ps is {float(wns / period):+.2%} of {period} ps"
        if LOW * period <= wns <= HIGH * period:
            print(f"start_window: {line}, inside the window")
        else:
            failures.append(f"{line}, outside the window of {LOW:.0%} to {HIGH:.0%}")
    for failure in failures:
        print(f"start_window: {failure}", file=sys.stderr)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
