#!/usr/bin/env python3
"""Bars table of the judged variants, from the figures that flow/judge.sh writes for each."""

import argparse
import math
import re
import sys
from pathlib import Path

VARIANTS = ("stock", "stock_list", "seed2", "seed3", "seed4", "owner", "regate")
SETTINGS = ("stock", "stock_list")
SEEDS = ("seed2", "seed3", "seed4")
BASELINES = ("stock", "stock_list", "owner")
SLOW, TYPICAL, FAST = "SS", "TT", "FF"
HIGHER, LOWER = "higher", "lower"

# Slack figures, each with its corner; more slack is better
SLACKS = (
    ("other_setup_wns_ps", SLOW, "Setup WNS on other paths (ps)"),
    ("other_setup_tns_ps", SLOW, "Setup TNS on other paths (ps)"),
    ("hold_worst_ps", FAST, "Worst hold slack after repair (ps)"),
    ("hold_tns_ps", FAST, "Hold TNS after repair (ps)"),
)

# Sign-off's design-rule violations, which the edit must not add to
VIOLATIONS = (
    ("slew_violations", SLOW, "Slew violations"),
    ("capacitance_violations", SLOW, "Capacitance violations"),
    ("fanout_violations", SLOW, "Fanout violations"),
)
POWER_CUT = 0.08
AREA_MARGIN = 0.02

# Figures of the band table in each mode, with their corner and the better direction
FIGURES = (
    ("enable_setup_failing", SLOW, LOWER),
    ("enable_setup_worst_ps", SLOW, HIGHER),
    ("enable_setup_tns_ps", SLOW, HIGHER),
    ("other_setup_wns_ps", SLOW, HIGHER),
    ("other_setup_tns_ps", SLOW, HIGHER),
    ("enable_hold_worst_ps", FAST, HIGHER),
    ("hold_worst_ps", FAST, HIGHER),
    ("hold_tns_ps", FAST, HIGHER),
    ("slew_violations", SLOW, LOWER),
    ("capacitance_violations", SLOW, LOWER),
    ("fanout_violations", SLOW, LOWER),
    ("clock_tree_uw", TYPICAL, LOWER),
    ("clock_balancing_uw", TYPICAL, LOWER),
    ("clock_gates_uw", TYPICAL, LOWER),
    ("clock_registers_uw", TYPICAL, LOWER),
    ("clock_total_uw", TYPICAL, LOWER),
    ("sram_clock_uw", TYPICAL, LOWER),
)
SCENE_LINE = re.compile(r"^(?P<mode>[\w-]+)\.(?P<corner>[\w-]+)\.(?P<figure>\S+) (?P<value>\S+)$")
DESIGN_LINE = re.compile(r"^(?P<figure>[\w-]+) (?P<value>\S+)$")


class Refused(Exception):
    pass


def read_figures(variant, path):
    """{(mode, corner, figure): value}; figures of the whole design, such as fixed_objects_equal, have no mode."""
    if not path.is_file():
        raise Refused(f"variant {variant}: no figures file {path}")
    figures = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        found = SCENE_LINE.match(line) or DESIGN_LINE.match(line)
        try:
            value = float(found["value"]) if found else None
        except ValueError:
            value = None
        if value is None or not math.isfinite(value):
            raise Refused(f"{path}:{number}: unparsed line {line!r}")
        key = (found.groupdict().get("mode", ""), found.groupdict().get("corner", ""), found["figure"])
        figures[key] = value
    if not figures:
        raise Refused(f"{path} holds no figure")
    return figures


def need(figures, variant, mode, corner, figure):
    key = (mode, corner, figure)
    if key not in figures[variant]:
        name = f"{mode}.{corner}.{figure}" if mode else figure
        raise Refused(f"variant {variant} lacks {name}")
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


def band_of(values, setting):
    """The spread over the unedited runs: the chosen stock setting and the seed reruns made with it."""
    runs = [values[variant] for variant in (setting, *SEEDS)]
    return min(runs), max(runs)


def excused(figures, mode, listed):
    """Listed pins shown to be unfixable in a mode: the specification's third condition, that neither stock nor
    owner meets there, is checked here. A listed pin that either meets at, or that either lacks, counts as failing."""
    kept, refused = set(), []
    for pin in sorted(listed):
        key = (mode, SLOW, "enable_setup_ps/" + pin)
        if all(key in figures[variant] and figures[variant][key] < 0 for variant in ("stock", "owner")):
            kept.add(pin)
        else:
            refused.append(pin)
    return kept, refused


def bars(figures, listed, setting):
    modes = sorted({mode for mode, _, _ in figures["stock"] if mode})
    rows = []
    refused = {}
    for mode in modes:
        # Enable setup violations, apart from the listed pins at which neither stock nor owner meets
        kept, refused[mode] = excused(figures, mode, listed)
        counts = {variant: len(failing_enables(figures, variant, mode, kept)) for variant in VARIANTS}
        best = min(BASELINES, key=lambda variant: counts[variant])
        low, high = band_of(counts, setting)
        rows.append(("Setup violations at gate enable pins", mode, "0" + (", listed cases apart" if listed else ""),
                     f"{counts[best]} ({best})", number(high - low), str(counts["regate"]), counts["regate"] == 0))

        # Slack on other paths and hold, against the noise of the reruns
        for figure, corner, label in SLACKS:
            values = {variant: need(figures, variant, mode, corner, figure) for variant in VARIANTS}
            best = max(BASELINES, key=lambda variant: values[variant])
            low, high = band_of(values, setting)
            limit = values[best] - (high - low)
            rows.append((f"{label}, {corner}", mode, f"at least {number(limit)}", f"{number(values[best])} ({best})",
                         number(high - low), number(values["regate"]), values["regate"] >= limit))

        # Clock power of the mode's own workload
        power = {variant: need(figures, variant, mode, TYPICAL, "clock_total_uw") for variant in VARIANTS}
        best = min(BASELINES, key=lambda variant: power[variant])
        low, high = band_of(power, setting)
        limit = (1 - POWER_CUT) * power[best]
        change = power["regate"] / power[best] - 1
        rows.append((f"Clock power, {TYPICAL} (uW)", mode, f"at most {number(limit)}", f"{number(power[best])} ({best})",
                     number(high - low), f"{number(power['regate'])} ({change:+.1%})", power["regate"] <= limit))

        # Design-rule violations, none added
        for figure, corner, label in VIOLATIONS:
            values = {variant: need(figures, variant, mode, corner, figure) for variant in VARIANTS}
            best = min(BASELINES, key=lambda variant: values[variant])
            low, high = band_of(values, setting)
            rows.append((f"{label}, {corner}", mode, f"at most {number(values[best])}", f"{number(values[best])} ({best})",
                         number(high - low), number(values["regate"]), values["regate"] <= values[best]))

    # Cell area, the same netlist in every mode
    area = {}
    for variant in VARIANTS:
        areas = {need(figures, variant, mode, TYPICAL, "cell_area_um2") for mode in modes}
        if max(areas) - min(areas) > 1e-6 * max(areas):
            raise Refused(f"variant {variant}: cell area differs between modes ({', '.join(map(number, sorted(areas)))})")
        area[variant] = areas.pop()
    best = min(BASELINES, key=lambda variant: area[variant])
    low, high = band_of(area, setting)
    limit = (1 + AREA_MARGIN) * area[best]
    change = area["regate"] / area[best] - 1
    rows.append(("Cell area (um2)", "all", f"at most {number(limit)}", f"{number(area[best])} ({best})",
                 number(high - low), f"{number(area['regate'])} ({change:+.1%})", area["regate"] <= limit))

    # Fixed objects as at the start, in every variant
    moved = [variant for variant in VARIANTS if need(figures, variant, "", "", "fixed_objects_equal") != 1]
    rows.append(("Fixed objects as at the start", "all", "every variant", "", "",
                 "differ in " + ", ".join(moved) if moved else "all equal", not moved))
    return modes, rows, refused


def band_table(figures, modes, setting):
    """Every figure with its band, and where each run lands: + outside on the better side, - on the worse."""
    lines = ["| Figure | Mode | Corner | Band | " + " | ".join(VARIANTS) + " |",
             "|---|---|---|---|" + "---:|" * len(VARIANTS)]
    for mode in modes:
        for name, corner, better in FIGURES:
            values = {variant: need(figures, variant, mode, corner, name) for variant in VARIANTS}
            low, high = band_of(values, setting)
            cells = []
            for variant in VARIANTS:
                value = values[variant]
                mark = ""
                if value > high:
                    mark = " +" if better == HIGHER else " -"
                elif value < low:
                    mark = " -" if better == HIGHER else " +"
                cells.append(number(value) + mark)
            lines.append(f"| {name} | {mode} | {corner} | {number(low)} to {number(high)} | " + " | ".join(cells) + " |")
    return lines


def listed_notes(listed, refused):
    """What the listed cases excused, mode by mode"""
    if not listed:
        return []
    notes = []
    for mode, pins in refused.items():
        text = f"In mode {mode}, {len(listed) - len(pins)} of the {len(listed)} listed pins are excused"
        if pins:
            text += ". Stock or owner meets at, or has no figure for, " + ", ".join(f"`{pin}`" for pin in pins)
            text += ", so they count as failing"
        notes += [text + ".", ""]
    return notes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out", type=Path, help="markdown file for the tables")
    parser.add_argument("variants", nargs="+", help="VARIANT=FIGURES for each of " + ", ".join(VARIANTS))
    parser.add_argument("--setting", required=True, choices=SETTINGS,
                        help="the stock run whose tree-builder setting the seed reruns and the other variants use")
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
        modes, rows, refused = bars(figures, listed, arguments.setting)
        table = band_table(figures, modes, arguments.setting)
    except Refused as error:
        print(f"compare: {error}", file=sys.stderr)
        sys.exit(1)

    band_runs = ", ".join((arguments.setting, *SEEDS))
    lines = ["| Measure | Mode | Bar | Baseline | Noise band | regate | Met |", "|---|---|---|---|---:|---|---|"]
    lines += [f"| {label} | {mode} | {bar} | {baseline} | {band} | {result} | {'yes' if met else 'no'} |"
              for label, mode, bar, baseline, band, result, met in rows]
    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    sources = ", ".join(f"{variant}={paths[variant]}" for variant in VARIANTS)
    arguments.out.write_text("\n".join([
        f"<!-- Generated by flow/compare.py from {sources}"
        + (f", listed cases {arguments.listed}" if arguments.listed else "") + " -->", "",
        "## Bars", "",
        f"Baseline: the best of {', '.join(BASELINES)} on each figure. Noise band: the spread over {band_runs}.", "",
        *lines, "",
        *listed_notes(listed, refused),
        "## Figures against the band", "",
        "A run outside the band is marked + on its better side and - on its worse.", "",
        *table, ""]))
    missed = [f"{label} ({mode})" for label, mode, _, _, _, _, met in rows if not met]
    print(f"compare: {len(rows) - len(missed)} of {len(rows)} bars met" + (f", missed: {'; '.join(missed)}" if missed else ""))


if __name__ == "__main__":
    main()
