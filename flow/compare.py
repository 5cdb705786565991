#!/usr/bin/env python3
"""Bars table of the judged variants against the baseline and noise band of the chosen tree setting."""

import argparse
import shlex
import sys
from pathlib import Path

from tree_setting import (FAST, FIGURES, HIGHER, LOWER, NAME_SCHEMES, SLOW, TYPICAL, VARIANT_RUNS, Refused, candidates_of,
                          choice_lines, choose, modes_of, need, number, parse_variants, read_figures, renamed_lines,
                          variant_of)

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
# Rules by which a listed pin is a tool defect
BAND_RULE = "most of the band meets"
OWNER_RULE = "owner meets beyond the spread"

POWER_CUT = 0.08
AREA_MARGIN = 0.02

class Roles:
    """The variants of the chosen setting and the stock runs of the candidates not chosen"""

    def __init__(self, chosen, candidates, judged):
        self.stock = variant_of(chosen, "stock")
        self.owner = variant_of(chosen, "owner")
        self.regate = variant_of(chosen, "regate")
        self.band = judged[chosen]
        self.baselines = (self.stock, self.owner)
        self.references = [variant_of(setting, "stock") for setting in candidates if setting != chosen]
        others = [variant for setting in candidates if setting != chosen for variant in judged[setting]]
        self.shown = (*self.band, self.owner, self.regate, *others)


def failing_enables(figures, variant, mode, listed):
    """Enable pins with negative setup slack at the slow corner, apart from the listed ones."""
    prefix = "enable_setup_ps/"
    failing = [figure[len(prefix):] for (at_mode, corner, figure), slack in figures[variant].items()
               if at_mode == mode and corner == SLOW and figure.startswith(prefix) and slack < 0]
    count = need(figures, variant, mode, SLOW, "enable_setup_failing")
    if count != len(failing):
        raise Refused(f"variant {variant}: {mode}.{SLOW}.enable_setup_failing is {count:g}, its pins show {len(failing)}")
    return [pin for pin in failing if pin not in listed]


def band_of(values, roles):
    """The spread over the chosen setting's unedited runs: its stock run and its seed reruns."""
    runs = [values[variant] for variant in roles.band]
    return min(runs), max(runs)


def read_listed(path, modes):
    """Pins listed as unfixable, by the mode in which each is listed: one pin and one mode a line"""
    if not path.is_file():
        raise Refused(f"no listed-cases file {path}")
    listed = {mode: set() for mode in modes}
    for number, line in enumerate(path.read_text().splitlines(), start=1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) != 2:
            raise Refused(f"{path}:{number}: '{line.strip()}' is not a pin and the mode it is listed in")
        pin, mode = words
        if mode not in listed:
            raise Refused(f"{path}:{number}: {pin} is listed in mode {mode}, which the figures lack "
                          f"({', '.join(modes)})")
        listed[mode].add(pin)
    return listed


def listed_defects(figures, modes, listed, roles):
    """Listed pins that the routed runs show wrongly listed in their mode: most of the band meets there, or owner
    meets by more than the band's spread of the pin's slack. A pin that no run of the band has a figure for in its
    mode is refused."""
    defects = []
    for mode in modes:
        for pin in sorted(listed[mode]):
            key = (mode, SLOW, "enable_setup_ps/" + pin)
            band = {variant: figures[variant].get(key) for variant in roles.band}
            slacks = [slack for slack in band.values() if slack is not None]
            if not slacks:
                raise Refused(f"listed pin {pin} has no {mode}.{SLOW} figure in any of {', '.join(roles.band)}")
            meeting = sum(slack >= 0 for slack in slacks)
            spread = max(slacks) - min(slacks)
            owner = figures[roles.owner].get(key)
            rules = []
            if 2 * meeting > len(roles.band):
                rules.append(BAND_RULE)
            if owner is not None and owner > spread:
                rules.append(OWNER_RULE)
            if rules:
                defects.append((pin, mode, rules, band, meeting, spread, owner))
    return defects


def excused(figures, mode, listed, defective, roles):
    """Listed pins shown to be unfixable in a mode: the specification's third condition, that neither stock nor
    owner meets there, is checked here. A listed pin that either meets at, or that either lacks, counts as failing,
    and so does a tool defect."""
    kept, met, wrong = set(), [], []
    for pin in sorted(listed):
        key = (mode, SLOW, "enable_setup_ps/" + pin)
        if not all(key in figures[variant] and figures[variant][key] < 0 for variant in roles.baselines):
            met.append(pin)
        elif pin in defective:
            wrong.append(pin)
        else:
            kept.add(pin)
    return kept, (met, wrong)


def bars(figures, modes, listed, defects, roles):
    """Rows of measure, mode, bar, baseline, band, regate, met and the references' figures"""
    rows = []
    refused = {}
    regate = roles.regate
    for mode in modes:
        # Enable setup violations, apart from the listed pins at which neither stock nor owner meets and that
        # are no tool defect
        defective = {pin for pin, at_mode, *_ in defects if at_mode == mode}
        kept, refused[mode] = excused(figures, mode, listed[mode], defective, roles)
        counts = {variant: len(failing_enables(figures, variant, mode, kept)) for variant in roles.shown}
        best = min(roles.baselines, key=lambda variant: counts[variant])
        low, high = band_of(counts, roles)
        bar = "0" + (", listed cases apart" if listed[mode] else "")
        rows.append(("Setup violations at gate enable pins", mode, bar,
                     f"{counts[best]} ({best})", number(high - low), str(counts[regate]), counts[regate] == 0,
                     [str(counts[variant]) for variant in roles.references]))

        # Slack on other paths and hold, against the noise of the reruns
        for figure, corner, label in SLACKS:
            values = {variant: need(figures, variant, mode, corner, figure) for variant in roles.shown}
            best = max(roles.baselines, key=lambda variant: values[variant])
            low, high = band_of(values, roles)
            limit = values[best] - (high - low)
            rows.append((f"{label}, {corner}", mode, f"at least {number(limit)}", f"{number(values[best])} ({best})",
                         number(high - low), number(values[regate]), values[regate] >= limit,
                         [number(values[variant]) for variant in roles.references]))

        # Clock power of the mode's own workload
        power = {variant: need(figures, variant, mode, TYPICAL, "clock_total_uw") for variant in roles.shown}
        best = min(roles.baselines, key=lambda variant: power[variant])
        low, high = band_of(power, roles)
        limit = (1 - POWER_CUT) * power[best]
        change = power[regate] / power[best] - 1
        rows.append((f"Clock power, {TYPICAL} (uW)", mode, f"at most {number(limit)}", f"{number(power[best])} ({best})",
                     number(high - low), f"{number(power[regate])} ({change:+.1%})", power[regate] <= limit,
                     [number(power[variant]) for variant in roles.references]))

        # Design-rule violations, none added
        for figure, corner, label in VIOLATIONS:
            values = {variant: need(figures, variant, mode, corner, figure) for variant in roles.shown}
            best = min(roles.baselines, key=lambda variant: values[variant])
            low, high = band_of(values, roles)
            rows.append((f"{label}, {corner}", mode, f"at most {number(values[best])}", f"{number(values[best])} ({best})",
                         number(high - low), number(values[regate]), values[regate] <= values[best],
                         [number(values[variant]) for variant in roles.references]))

    # Cell area, the same netlist in every mode
    area = {}
    for variant in roles.shown:
        areas = {need(figures, variant, mode, TYPICAL, "cell_area_um2") for mode in modes}
        if max(areas) - min(areas) > 1e-6 * max(areas):
            raise Refused(f"variant {variant}: cell area differs between modes ({', '.join(map(number, sorted(areas)))})")
        area[variant] = areas.pop()
    best = min(roles.baselines, key=lambda variant: area[variant])
    low, high = band_of(area, roles)
    limit = (1 + AREA_MARGIN) * area[best]
    change = area[regate] / area[best] - 1
    rows.append(("Cell area (um2)", "all", f"at most {number(limit)}", f"{number(area[best])} ({best})",
                 number(high - low), f"{number(area[regate])} ({change:+.1%})", area[regate] <= limit,
                 [number(area[variant]) for variant in roles.references]))

    # Fixed objects as at the start, in every variant
    moved = [variant for variant in roles.shown if need(figures, variant, "", "", "fixed_objects_equal") != 1]
    rows.append(("Fixed objects as at the start", "all", "every variant", "", "",
                 "differ in " + ", ".join(moved) if moved else "all equal", not moved,
                 ["" for _ in roles.references]))
    return rows, refused


def band_table(figures, modes, roles):
    """Every figure with its band, and where each run lands: + outside on the better side, - on the worse."""
    lines = ["| Figure | Mode | Corner | Band | " + " | ".join(roles.shown) + " |",
             "|---|---|---|---|" + "---:|" * len(roles.shown)]
    for mode in modes:
        for name, corner, better in FIGURES:
            values = {variant: need(figures, variant, mode, corner, name) for variant in roles.shown}
            low, high = band_of(values, roles)
            cells = []
            for variant in roles.shown:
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
    if not any(listed.values()):
        return []
    notes = []
    for mode, (met, wrong) in refused.items():
        count = len(listed[mode])
        if not count:
            notes += [f"No pin is listed in mode {mode}.", ""]
            continue
        text = f"In mode {mode}, {count - len(met) - len(wrong)} of the {count} pins listed in it are excused"
        if met:
            text += ". Stock or owner meets at, or has no figure for, " + ", ".join(f"`{pin}`" for pin in met)
            text += ", so they count as failing"
        if wrong:
            text += ". At " + ", ".join(f"`{pin}`" for pin in wrong) + " stock and owner fail, but the listing is a "
            text += "tool defect (below), so they count as failing"
        notes += [text + ".", ""]
    return notes


def defect_lines(listed, modes, defects, roles):
    """The listed pins that are tool defects, with the slacks each was judged on"""
    count = sum(len(pins) for pins in listed.values())
    if not count:
        return []
    lines = ["## Tool defects among the listed pins", "",
             f"A listed pin is a defect of the tool in its mode where more than half of the band "
             f"({', '.join(roles.band)}) meets setup at it, or where {roles.owner} meets by more than the spread of "
             f"its slack over the band. A pin is judged only in the modes it is listed in. Slacks are in ps at {SLOW}, "
             f"and none means the run has no figure for the pin.", ""]
    if not defects:
        listing = ", ".join(f"{len(listed[mode])} in {mode}" for mode in modes)
        return lines + [f"None of the listed pins ({listing}) is a defect in its mode.", ""]

    def cell(slack):
        return "none" if slack is None else number(slack)

    lines += ["| Pin | Mode | Rule broken | " + " | ".join(roles.band) + f" | Band runs meeting | Spread | {roles.owner} |",
              "|---|---|---|" + "---:|" * (len(roles.band) + 3)]
    for pin, mode, rules, band, meeting, spread, owner in defects:
        lines.append(f"| `{pin}` | {mode} | {', '.join(rules)} | " + " | ".join(cell(band[run]) for run in roles.band)
                     + f" | {meeting} of {len(roles.band)} | {number(spread)} | {cell(owner)} |")
    return lines + [""]


def check_roles(paths, chosen):
    """Owner and regate are run in the chosen setting only."""
    for run in ("owner", "regate"):
        others = [variant_of(setting, run) for setting, at_run in paths if at_run == run and setting != chosen]
        if others:
            raise Refused(f"{', '.join(others)} given, but the chosen setting is {chosen}, so {run} must be run in "
                          f"{chosen} alone ({variant_of(chosen, run)})")
        if (chosen, run) not in paths:
            raise Refused(f"no figures for {variant_of(chosen, run)}: the chosen setting is {chosen}, and {run} "
                          "must be run in it")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out", type=Path, help="markdown file for the tables")
    parser.add_argument("variants", nargs="+",
                        help="VARIANT=FIGURES, VARIANT one of " + ", ".join(VARIANT_RUNS) + " for the default, LIST_ "
                        "ahead of it for a buffer list")
    parser.add_argument("--names", choices=NAME_SCHEMES, default="setting",
                        help="release1 reads release 1's names, where stock_list is the list's stock run")
    parser.add_argument("--listed", type=Path, help="enable pins listed as unfixable, each with its mode, one a line")
    arguments = parser.parse_intermixed_args()
    try:
        paths, given = parse_variants(arguments.variants, arguments.names)
        candidates = candidates_of(paths)
        figures = {variant_of(*key): read_figures(variant_of(*key), path) for key, path in paths.items()}
        modes = modes_of(figures)
        timing, power, verdicts, judged, chosen = choose(figures, candidates, modes)
        check_roles(paths, chosen)
        roles = Roles(chosen, candidates, judged)
        listed = read_listed(arguments.listed, modes) if arguments.listed else {mode: set() for mode in modes}
        defects = listed_defects(figures, modes, listed, roles)
        rows, refused = bars(figures, modes, listed, defects, roles)
        table = band_table(figures, modes, roles)
    except Refused as error:
        print(f"compare: {error}", file=sys.stderr)
        sys.exit(1)

    references = ", ".join(roles.references)
    lines = ["| Measure | Mode | Bar | Baseline | Noise band | regate | Met |"
             + "".join(f" {variant} |" for variant in roles.references),
             "|---|---|---|---|---:|---|---|" + "---|" * len(roles.references)]
    lines += [f"| {label} | {mode} | {bar} | {baseline} | {band} | {result} | {'yes' if met else 'no'} |"
              + "".join(f" {cell} |" for cell in cells)
              for label, mode, bar, baseline, band, result, met, cells in rows]
    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    arguments.out.write_text("\n".join([
        f"<!-- Generated by flow/compare.py: python3 {shlex.join(sys.argv)} -->", "",
        *renamed_lines(given),
        *choice_lines(timing, power, verdicts, judged, chosen, modes),
        "## Bars", "",
        f"Setting: {chosen}. Baseline: the better of {roles.stock} and {roles.owner} on each figure. Noise band: the "
        f"spread over {', '.join(roles.band)}, so a bar on slack is the baseline less the band."
        + (f" The stock run of each candidate not chosen ({references}) is shown for reference and decides no bar."
           if roles.references else ""), "",
        *lines, "",
        *listed_notes(listed, refused),
        *defect_lines(listed, modes, defects, roles),
        "## Figures against the band", "",
        "A run outside the band is marked + on its better side and - on its worse."
        + (" The runs of the candidates not chosen are references." if roles.references else ""), "",
        *table, ""]))
    missed = [f"{label} ({mode})" for label, mode, _, _, _, _, met, _ in rows if not met]
    print(f"compare: setting {chosen}, {len(rows) - len(missed)} of {len(rows)} bars met"
          + (f", missed: {'; '.join(missed)}" if missed else ""), flush=True)

    # Tool defects fail the run once the table is written
    if defects:
        counts = ", ".join(f"{sum(at_mode == mode for _, at_mode, *_ in defects)} in {mode}" for mode in modes)
        print(f"compare: {len(defects)} tool defects among the listed pins ({counts}), listed under \"Tool defects "
              f"among the listed pins\" in {arguments.out}; exiting 1", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
