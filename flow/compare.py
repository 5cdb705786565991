#!/usr/bin/env python3
"""Bars table of the judged variants, from the figures that flow/measure.tcl writes for each."""

import argparse
import math
import re
import sys
from pathlib import Path

VARIANTS = ("stock", "seed2", "seed3", "seed4", "owner", "regate")
RERUNS = ("stock", "seed2", "seed3", "seed4")
BASELINES = ("stock", "owner")
SLOW, TYPICAL, FAST = "SS", "TT", "FF"

# Slack figures, each with its corner; more slack is better
SLACKS = (
    ("other_setup_wns_ps", SLOW, "Setup WNS on other paths (ps)"),
    ("other_setup_tns_ps", SLOW, "Setup TNS on other paths (ps)"),
    ("hold_worst_ps", FAST, "Worst hold slack after repair (ps)"),
    ("hold_tns_ps", FAST, "Hold TNS after repair (ps)"),
)
POWER_CUT = 0.08
AREA_MARGIN = 0.02
LINE = re.compile(r"^(?P<mode>[\w-]+)\.(?P<corner>[\w-]+)\.(?P<figure>\S+) (?P<value>\S+)$")


class Refused(Exception):
    pass


def read_figures(variant, path):
    if not path.is_file():
        raise Refused(f"variant {variant}: no figures file {path}")
    figures = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        found = LINE.match(line)
        try:
            value = float(found["value"]) if found else None
        except ValueError:
            value = None
        if value is None or not math.isfinite(value):
            raise Refused(f"{path}:{number}: unparsed line {line!r}")
        figures[found["mode"], found["corner"], found["figure"]] = value
    if not figures:
        raise Refused(f"{path} holds no figure")
    return figures


def need(figures, variant, mode, corner, figure):
    key = (mode, corner, figure)
    if key not in figures[variant]:
        raise Refused(f"variant {variant} lacks {mode}.{corner}.{figure}")
    return figures[variant][key]


def failing_enables(figures, variant, mode, listed):
    """Enable pins with negative setup slack at the slow corner, apart from the listed ones."""
    prefix = "enable_setup_ps/"
    failing = [figure[len(prefix):] for (at_mode, corner, figure), slack in figures[variant].items()
               if at_mode == mode and corner == SLOW and figure.startswith(prefix) and slack < 0]
    count = need(figures, variant, mode, SLOW, "enable_setup_failing")
    if count != len(failing):
        raise Refused(f"variant {variant}: {mode}.{SLOW}.enable_setup_failing is {count:g}, its pins show {len(failing)}")
    return [pin for pin in failing if pin not in listed]


def number(value):
    return f"{value:.4g}" if abs(value) < 1e4 else f"{value:.0f}"


def bars(figures, listed):
    modes = sorted({mode for mode, _, _ in figures["stock"]})
    rows = []
    for mode in modes:
        # Enable setup violations
        counts = {variant: len(failing_enables(figures, variant, mode, listed)) for variant in VARIANTS}
        best = min(BASELINES, key=lambda variant: counts[variant])
        rows.append(("Setup violations at gate enable pins", mode, "0" + (", listed cases apart" if listed else ""),
                     f"{counts[best]} ({best})", "", str(counts["regate"]), counts["regate"] == 0))


        # Slack on other paths and hold, against the noise of reruns
        for figure, corner, label in SLACKS:
            values = {variant: need(figures, variant, mode, corner, figure) for variant in VARIANTS}
            best = max(BASELINES, key=lambda variant: values[variant])
            band = max(values[variant] for variant in RERUNS) - min(values[variant] for variant in RERUNS)
            limit = values[best] - band
            rows.append((f"{label}, {corner}", mode, f"at least {number(limit)}", f"{number(values[best])} ({best})",
                         number(band), number(values["regate"]), values["regate"] >= limit))

    # Clock power and cell area, in the mode that the workload runs in
    power_modes = [mode for mode in modes if (mode, TYPICAL, "clock_total_uw") in figures["stock"]]
    if len(power_modes) != 1:
        raise Refused(f"stock gives clock power in {len(power_modes)} modes, not one")
    mode = power_modes[0]
    power = {variant: need(figures, variant, mode, TYPICAL, "clock_total_uw") for variant in VARIANTS}
    best = min(BASELINES, key=lambda variant: power[variant])
    limit = (1 - POWER_CUT) * power[best]
    change = power["regate"] / power[best] - 1
    rows.append(("Clock power, typical corner (uW)", mode, f"at most {number(limit)}", f"{number(power[best])} ({best})",
                 spread(power), f"{number(power['regate'])} ({change:+.1%})", power["regate"] <= limit))

    area = {variant: need(figures, variant, mode, TYPICAL, "cell_area_um2") for variant in VARIANTS}
    best = min(BASELINES, key=lambda variant: area[variant])
    limit = (1 + AREA_MARGIN) * area[best]
    change = area["regate"] / area[best] - 1
    rows.append(("Cell area (um2)", mode, f"at most {number(limit)}", f"{number(area[best])} ({best})", spread(area),
                 f"{number(area['regate'])} ({change:+.1%})", area["regate"] <= limit))
    return modes, power_modes[0], rows


def spread(values):
    return number(max(values[variant] for variant in RERUNS) - min(values[variant] for variant in RERUNS))


def figures_table(figures, modes, power_mode):
    names = ["enable_setup_failing", "enable_setup_worst_ps", "enable_hold_worst_ps", "other_setup_wns_ps",
             "other_setup_tns_ps", "hold_worst_ps", "hold_tns_ps", "clock_tree_uw", "clock_gates_uw",
             "clock_registers_uw", "clock_total_uw", "sram_clock_uw", "cell_area_um2"]
    corners = {"clock_tree_uw": TYPICAL, "clock_gates_uw": TYPICAL, "clock_registers_uw": TYPICAL,
               "clock_total_uw": TYPICAL, "sram_clock_uw": TYPICAL, "cell_area_um2": TYPICAL,
               "enable_hold_worst_ps": FAST, "hold_worst_ps": FAST, "hold_tns_ps": FAST}
    lines = ["| Figure | Mode | Corner | " + " | ".join(VARIANTS) + " |", "|---|---|---|" + "---:|" * len(VARIANTS)]
    for mode in modes:
        for name in names:
            corner = corners.get(name, SLOW)
            if corner == TYPICAL and mode != power_mode:
                continue
            values = [number(need(figures, variant, mode, corner, name)) for variant in VARIANTS]
            lines.append(f"| {name} | {mode} | {corner} | " + " | ".join(values) + " |")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out", type=Path, help="markdown file for the tables")
    parser.add_argument("variants", nargs="+", help="VARIANT=FIGURES for each of " + ", ".join(VARIANTS))
    parser.add_argument("--listed", type=Path, help="enable pins listed as unfixable, one a line")
    arguments = parser.parse_args()
    try:
        paths = {}
        for entry in arguments.variants:
            variant, equals, path = entry.partition("=")
            if not equals or variant not in VARIANTS or variant in paths:
                raise Refused(f"{entry!r} is not VARIANT=FIGURES for one of {', '.join(VARIANTS)}")
            paths[variant] = Path(path)
        missing = [variant for variant in VARIANTS if variant not in paths]
        if missing:
            raise Refused(f"no figures for {', '.join(missing)}")
        figures = {variant: read_figures(variant, path) for variant, path in paths.items()}
        listed = set()
        if arguments.listed:
            if not arguments.listed.is_file():
                raise Refused(f"no listed-cases file {arguments.listed}")
            listed = {line.strip() for line in arguments.listed.read_text().splitlines()
                      if line.strip() and not line.startswith("#")}
        modes, power_mode, rows = bars(figures, listed)
        table = figures_table(figures, modes, power_mode)
    except Refused as error:
        print(f"compare: {error}", file=sys.stderr)
        sys.exit(1)

    lines = ["| Measure | Mode | Bar | Baseline | Noise band | regate | Met |", "|---|---|---|---|---:|---|---|"]
    lines += [f"| {label} | {mode} | {bar} | {baseline} | {band} | {result} | {'yes' if met else 'no'} |"
              for label, mode, bar, baseline, band, result, met in rows]
    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    arguments.out.write_text("\n".join(["## Bars", "", *lines, "", "## Figures", "", *table, ""]))
    missed = [f"{label} ({mode})" for label, mode, _, _, _, _, met in rows if not met]
    print(f"compare: {len(rows) - len(missed)} of {len(rows)} bars met" + (f", missed: {'; '.join(missed)}" if missed else ""))


if __name__ == "__main__":
    main()
