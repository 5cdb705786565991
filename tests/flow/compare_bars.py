#!/usr/bin/env python3
"""compare.py chooses the tree setting, takes the baseline, the noise band and the bar of each figure from it, excuses
listed enable pins mode by mode, reports wrongly listed pins as tool defects, and refuses bad figures files."""

import math
import re
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

from verdict import stop_on_failures

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = Path(sys.argv[1]).resolve() if len(sys.argv) > 1 else ROOT / "flow/compare.py"
STOCK = (ROOT / "tests/cases/measure/compare_stock.txt").read_text()
CHOICES = ROOT / "tests/cases/compare_bars"
LISTED = CHOICES / "listed"

# Changes from the stock figures; a key without its mode changes both modes. list_stock is a buffer list's stock run
# alone, so the list can't qualify and the default is the setting.
CHANGES = {
    "stock": {},
    "list_stock": {"func.TT.clock_total_uw": 1600, "host.TT.clock_total_uw": 1580, "SS.other_setup_wns_ps": -90,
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

# Measure, mode and the expected bar, baseline, band, result and verdict. The baseline is the better of the default's
# stock and owner runs, the band is the spread over stock and the seeds alone, power must be 8% below the baseline,
# and a design-rule count gets no band.
BARS = ("Measure", "Mode", "Bar", "Baseline", "Noise band", "regate", "Met")
EXPECTED = [
    "| Setup violations at gate enable pins | func | 0 | 1 (owner) | 0 | 0 | yes |",
    "| Clock power, TT (uW) | func | at most 1518 | 1650 (owner) | 0 | 1450 (-12.1%) | yes |",
    "| Clock power, TT (uW) | host | at most 1463 | 1590 (owner) | 0 | 1500 (-5.7%) | no |",
    "| Setup WNS on other paths (ps), SS | func | at least -57 | -52 (stock) | 5 | -54 | yes |",
    "| Setup TNS on other paths (ps), SS | func | at least -860 | -840 (stock) | 20 | -900 | no |",
    "| Worst hold slack after repair (ps), FF | host | at least 2 | 3.5 (stock) | 1.5 | 3.5 | yes |",
    "| Slew violations, SS | func | at most 34 | 34 (stock) | 2 | 35 | no |",
    "| Slew violations, SS | host | at most 30 | 30 (owner) | 0 | 34 | no |",
    "| Fanout violations, SS | host | at most 0 | 0 (stock) | 0 | 0 | yes |",
    "| Cell area (um2) | all | at most 5314 | 5210 (stock) | 0 | 5300 (+1.7%) | yes |",
    "| Fixed objects as at the start | all | every variant |  |  | all equal | yes |",
]

# Runs against the band; the list's stock run is shown for reference
BAND = ("Figure", "Mode", "Corner", "Band", "stock", "seed2", "seed3", "seed4", "owner", "regate", "list_stock")
BAND_EXPECTED = [
    "| other_setup_wns_ps | func | SS | -55 to -50 | -52 | -55 | -50 | -52 | -52 | -54 | -90 - |",
    "| clock_total_uw | host | TT | 1600 to 1600 | 1600 | 1600 | 1600 | 1600 | 1590 + | 1500 + | 1580 + |",
]

# A listed pin is excused in its mode only where neither stock nor owner meets at it, and a pin without a figure in
# stock or owner has not been shown to fail there. Each case holds the listed file (None runs without --listed), the
# changed figures, the regate count and Met of each mode, the pins the text must name as not excused, and the pins
# that are tool defects in each mode. In the stock figures owner meets at row 1 by 6 ps and every band run fails
# there by 4.25 ps, a spread of 0, so row 1 listed is a defect in any mode where owner keeps that slack.
ROW0 = "u_mac_array.u_row0.clock_gate/ENA"
ROW1 = "u_mac_array.u_row1.clock_gate/ENA"
REGATE_ROW0 = {"SS.enable_setup_ps/" + ROW0: -10, "SS.enable_setup_failing": 1}
REGATE_BOTH = {"SS.enable_setup_ps/" + ROW0: -10, "SS.enable_setup_ps/" + ROW1: -3, "SS.enable_setup_failing": 2}
LISTED_CASES = {
    "regate failing at an unlisted pin": (
        None, {"regate": {"changes": REGATE_ROW0}},
        {"func": ("1", "no"), "host": ("1", "no")}, {}, {}),
    "a listed pin failing in regate, stock and owner": (
        f"{ROW0} func\n{ROW0} host\n", {"regate": {"changes": REGATE_ROW0}},
        {"func": ("0", "yes"), "host": ("0", "yes")}, {}, {}),
    "a listed pin at which stock meets in host": (
        f"{ROW0} func\n{ROW0} host\n", {"regate": {"changes": REGATE_ROW0},
                      "stock": {"changes": {"host.SS.enable_setup_ps/" + ROW0: 5, "host.SS.enable_setup_failing": 1}}},
        {"func": ("0", "yes"), "host": ("1", "no")}, {"host": [ROW0]}, {}),
    "two listed pins, owner meeting at one in func": (
        f"{ROW0} func\n{ROW0} host\n{ROW1} func\n{ROW1} host\n", {"regate": {"changes": REGATE_BOTH},
                              "owner": {"changes": {"host.SS.enable_setup_ps/" + ROW1: -2,
                                                    "host.SS.enable_setup_failing": 2}}},
        {"func": ("1", "no"), "host": ("0", "yes")}, {"func": [ROW1]}, {"func": [ROW1]}),
    "a listed pin absent from stock in func": (
        f"{ROW0} func\n{ROW0} host\n", {"regate": {"changes": REGATE_ROW0},
                      "stock": {"drop": "func.SS.enable_setup_ps/" + ROW0,
                                "changes": {"func.SS.enable_setup_failing": 1}}},
        {"func": ("1", "no"), "host": ("0", "yes")}, {"func": [ROW0]}, {}),
    "a listed pin absent from owner in host": (
        f"{ROW0} func\n{ROW0} host\n", {"regate": {"changes": REGATE_ROW0},
                      "owner": {"drop": "host.SS.enable_setup_ps/" + ROW0,
                                "changes": {"host.SS.enable_setup_failing": 0}}},
        {"func": ("0", "yes"), "host": ("1", "no")}, {"host": [ROW0]}, {}),
    "comment lines in the listed file": (
        f"# Listed by the report\n# {ROW0} func\n\n{ROW1} func\n{ROW1} host\n",
        {"regate": {"changes": REGATE_BOTH},
         "owner": {"changes": {"SS.enable_setup_ps/" + ROW1: -2, "SS.enable_setup_failing": 2}}},
        {"func": ("1", "no"), "host": ("1", "no")}, {}, {}),
}

# The rules that make a listed pin a tool defect, as the bars table names them
RULES = {"band": "most of the band meets", "owner": "owner meets beyond the spread"}
DEFECTS = "## Tool defects among the listed pins"
BAND_RUNS = ("stock", "seed2", "seed3", "seed4")


def figures(changes=None, drop=None, extra=""):
    changes = changes or {}
    lines = []
    for line in STOCK.splitlines():
        key, value = line.split()
        rest = key.split(".", 1)[1] if "." in key else key
        value = changes.get(key, changes.get(rest, value))
        if key != drop:
            lines.append(f"{key} {value}")
    return "\n".join(lines) + "\n" + extra


def write_variant(folder, variant, drop=None, extra="", name=None, changes=None, base=None):
    path = folder / f"{name or variant}.txt"
    path.write_text(figures({**CHANGES[base or variant], **(changes or {})}, drop, extra))
    return f"{variant}={path}"


def compare(folder, arguments, options=()):
    out = folder / "bars.md"
    out.unlink(missing_ok=True)
    run = subprocess.run([sys.executable, str(SCRIPT), str(out), *arguments, *options],
                         stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    return run, out.read_text() if out.is_file() else ""


def replaced(arguments, variant, argument):
    return [argument if entry.startswith(variant + "=") else entry for entry in arguments]


def cells(line):
    return [cell.strip() for cell in line.strip().strip("|").split("|")]


def table_rows(table, first):
    """Rows of every table whose first column is headed first, each as a dict by header"""
    rows, header = [], None
    for line in table.splitlines():
        if not line.startswith("|"):
            header = None
        elif header is None:
            header = cells(line)
        elif not set(line) <= set("|-: ") and header[0] == first and len(cells(line)) == len(header):
            rows.append(dict(zip(header, cells(line))))
    return rows


def find_row(table, columns, expected):
    """The table's row matching the expected row's first two cells, on the named columns"""
    want = dict(zip(columns, cells(expected)))
    for row in table_rows(table, columns[0]):
        if row.get(columns[1]) == want[columns[1]] and row[columns[0]] == want[columns[0]]:
            return {column: row.get(column) for column in want}, want
    return None, want


def check_rows(table, columns, rows, label, failures):
    for expected in rows:
        found, want = find_row(table, columns, expected)
        if found != want:
            failures.append(f"{label}: expected row {expected}, found {found}")


def enable_row(table, mode):
    """Regate and Met cells of the enable setup row of one mode"""
    for row in table_rows(table, "Measure"):
        if row["Measure"] == "Setup violations at gate enable pins" and row.get("Mode") == mode:
            return row.get("regate"), row.get("Met")
    return None


def names_pin(table, mode, pin):
    """Whether a line of text outside the tables names the pin for that mode"""
    return any(pin in line and re.search(rf"\b{mode}\b", line)
               for line in table.splitlines() if not line.startswith(("|", "<!--")))


def number(cell):
    match = re.match(r"\s*([-+]?[0-9.]+(?:e[-+]?[0-9]+)?)", cell or "")
    return float(match.group(1)) if match else None


def refused(run, table):
    """Exit 1 with a message of its own and no table; a crash is no refusal"""
    return run.returncode == 1 and not table and run.stdout.strip() and "Traceback" not in run.stdout


def recount(text):
    """The enable count, worst slack and TNS of each mode taken again from its enable pins"""
    pins = {}
    for line in text.splitlines():
        key, value = line.split()
        if ".SS.enable_setup_ps/" in key:
            pins.setdefault(key.split(".")[0], []).append(float(value))
    lines = []
    for line in text.splitlines():
        key, value = line.split()
        mode, _, figure = key.partition(".SS.")
        slacks = pins.get(mode)
        if slacks and figure == "enable_setup_failing":
            value = str(sum(slack < 0 for slack in slacks))
        elif slacks and figure == "enable_setup_worst_ps":
            value = f"{min(slacks):g}"
        elif slacks and figure == "enable_setup_tns_ps":
            value = f"{sum(min(slack, 0) for slack in slacks):g}"
        lines.append(f"{key} {value}")
    return "\n".join(lines) + "\n"


def read_listed(path):
    """Listed pins, each pin's slack by mode and variant, and the expected enable rows, defects and refusals"""
    case = {"listed": [], "slacks": {}, "enable": {}, "defects": {}, "refused": []}
    for line in path.read_text().splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "listed":
            case["listed"] += [(words[1], mode) for mode in words[2:]]
        elif words[0] == "slack":
            case["slacks"][words[1], words[2]] = {variant: float(value)
                                                  for variant, value in zip(words[3::2], words[4::2])}
        elif words[0] == "enable":
            case["enable"][words[1]] = (words[2], words[3])
        elif words[0] == "defect":
            case["defects"][words[1], words[2]] = ({RULES[rule] for rule in words[3].split(",")}, float(words[4]))
        elif words[0] == "refused":
            case["refused"].append((words[1], words[2]))
        else:
            raise ValueError(f"{path}: unknown line {line!r}")
    return case


def close(cell, value):
    if value is None:
        return cell == "none"
    found = number(cell)
    return found is not None and math.isclose(found, value, rel_tol=5e-4, abs_tol=1e-9)


def check_listed(folder, path, failures):
    """One listed-pin case: its figures are the stock figures with the case's slacks added, each pin's slack only in
    the variants and modes that the case names"""
    name = path.stem
    case = read_listed(path)
    arguments = []
    for variant in CHANGES:
        extra = "".join(f"{mode}.SS.enable_setup_ps/{pin} {slacks[variant]:g}\n"
                        for (mode, pin), slacks in case["slacks"].items() if variant in slacks)
        figures_path = folder / f"case_{name}_{variant}.txt"
        figures_path.write_text(recount(figures(CHANGES[variant], extra=extra)))
        arguments.append(f"{variant}={figures_path}")
    listed_path = folder / f"case_{name}_listed.txt"
    listed_path.write_text("".join(f"{pin} {mode}\n" for pin, mode in case["listed"]))
    run, table = compare(folder, arguments, ("--listed", str(listed_path)))

    if case["refused"]:
        named = all(pin in run.stdout and mode in run.stdout for mode, pin in case["refused"])
        if not refused(run, table) or not named:
            failures.append(f"listed case {name}: not refused with exit 1, no table and a message naming "
                            f"{case['refused']}: exit {run.returncode}, {run.stdout.strip()!r}")
        return
    if not table or "Traceback" in run.stdout:
        failures.append(f"listed case {name}: no table: exit {run.returncode}, {run.stdout.strip()!r}")
        return
    if DEFECTS not in table:
        failures.append(f"listed case {name}: the table has no section {DEFECTS!r}")
    if case["defects"]:
        if run.returncode == 0 or "tool defect" not in run.stdout:
            failures.append(f"listed case {name}: defects {sorted(case['defects'])} but exit {run.returncode} and "
                            f"output {run.stdout.strip()!r}")
    elif run.returncode:
        failures.append(f"listed case {name}: no defect, but exit {run.returncode}: {run.stdout.strip()!r}")

    # Each defect's row, with the rule and the slacks it was judged on
    rows = {(row["Mode"], row["Pin"].strip("`")): row for row in table_rows(table, "Pin")}
    if set(rows) != set(case["defects"]):
        failures.append(f"listed case {name}: defects {sorted(rows)}, not {sorted(case['defects'])}")
    for key, (rules, spread) in case["defects"].items():
        row = rows.get(key)
        if not row:
            continue
        slacks = case["slacks"].get(key, {})
        meeting = sum(slacks.get(variant, -1) >= 0 for variant in BAND_RUNS)
        found_rules = set(row.get("Rule broken", "").split(", "))
        wrong = [column for column in (*BAND_RUNS, "owner") if not close(row.get(column), slacks.get(column))]
        if found_rules != rules:
            failures.append(f"listed case {name}: {key} breaks {sorted(found_rules)}, not {sorted(rules)}")
        if wrong or not close(row.get("Spread"), spread) or row.get("Band runs meeting") != f"{meeting} of 4":
            failures.append(f"listed case {name}: {key} judged on {row}, not slacks {slacks}, spread {spread:g} "
                            f"and {meeting} of 4 band runs meeting")

    for mode, expected in case["enable"].items():
        if enable_row(table, mode) != expected:
            failures.append(f"listed case {name}: enable setup row in {mode} gives regate and Met "
                            f"{enable_row(table, mode)}, not {expected}")


def read_choice(path):
    """Candidate runs, naming scheme, chosen setting and its clock power baseline and band from a case file"""
    case = {"names": "setting", "runs": {}, "power": {}}
    for line in path.read_text().splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] in ("names", "chosen"):
            case[words[0]] = words[1]
        elif words[0] == "power":
            case["power"][words[1]] = (float(words[2]), float(words[3]))
        else:
            case["runs"][words[0]] = dict(zip(words[1::2], words[2::2]))
    return case


def run_name(setting, run):
    return run if setting == "default" else f"{setting}_{run}"


def list_settings(case):
    if case["names"] == "release1":
        return {"list"} if "stock_list" in case["runs"] else set()
    return {variant.split("_")[0] for variant in case["runs"] if "_" in variant}


def choice_arguments(folder, name, case, owner_setting, regate_setting):
    """Candidate runs plus owner and regate in the given settings, each a copy of that setting's stock run"""
    arguments = []
    for variant, changes in case["runs"].items():
        path = folder / f"{name}_{variant}.txt"
        path.write_text(figures(changes))
        arguments.append(f"{variant}={path}")
    for run, setting in (("owner", owner_setting), ("regate", regate_setting)):
        stock = run_name(setting, "stock")
        path = folder / f"{name}_{run}_{setting}.txt"
        path.write_text(figures(case["runs"].get(stock, case["runs"]["stock"])))
        arguments.append(f"{run_name(setting, run)}={path}")
    return arguments


def check_choice(folder, name, case, failures):
    """The chosen setting must take owner and regate and give the bars its stock run and band; any other refuses"""
    chosen = case["chosen"]
    options = ("--names", case["names"])
    if set(case["power"]) != {"func", "host"}:
        failures.append(f"choice {name}: the case gives clock power for {sorted(case['power'])}, not func and host")
    run, table = compare(folder, choice_arguments(folder, name, case, chosen, chosen), options)
    if run.returncode:
        failures.append(f"choice {name}: owner and regate in {chosen} refused: {run.stdout.strip()!r}")
    else:
        for mode, (baseline, band) in case["power"].items():
            row = next((row for row in table_rows(table, "Measure")
                        if row["Measure"] == "Clock power, TT (uW)" and row.get("Mode") == mode), {})
            found = (number(row.get("Baseline")), number(row.get("Noise band")))
            if None in found or not all(math.isclose(a, b, rel_tol=5e-4, abs_tol=1e-9)
                                        for a, b in zip(found, (baseline, band))):
                failures.append(f"choice {name}: clock power in {mode} has baseline and band {found}, not "
                                f"{(baseline, band)} from {chosen}")
    if case["names"] != "setting":
        return
    for other in sorted(({"default"} | list_settings(case)) - {chosen}):
        for owner, regate in ((other, other), (chosen, other), (other, chosen)):
            run, table = compare(folder, choice_arguments(folder, name, case, owner, regate), options)
            misplaced = [run_name(setting, variant) for variant, setting in (("owner", owner), ("regate", regate))
                         if setting != chosen]
            if not refused(run, table) or not any(variant in run.stdout for variant in misplaced):
                failures.append(f"choice {name}: owner in {owner} and regate in {regate} not refused with {chosen} "
                                f"chosen: exit {run.returncode}, {run.stdout.strip()!r}")


def main():
    folder = Path(tempfile.mkdtemp(prefix="compare_bars."))
    failures = []
    tally = 0
    try:
        arguments = [write_variant(folder, variant) for variant in CHANGES]
        run, table = compare(folder, arguments)
        if run.returncode:
            failures.append(f"compare.py failed on good figures: {run.stdout.strip()}")
        check_rows(table, BARS, EXPECTED, "setting names", failures)
        check_rows(table, BAND, BAND_EXPECTED, "setting names", failures)

        # Release 1's names give the same table, stock_list as the list's stock run
        release1 = replaced(arguments, "list_stock", write_variant(folder, "stock_list", base="list_stock"))
        run, table = compare(folder, release1, ("--names", "release1"))
        if run.returncode:
            failures.append(f"compare.py failed on release 1's names: {run.stdout.strip()}")
        check_rows(table, BARS, EXPECTED, "release 1's names", failures)
        check_rows(table, BAND[:-1], [row.rsplit("|", 2)[0] + "|" for row in BAND_EXPECTED], "release 1's names",
                   failures)

        # A variant whose fixed objects moved fails the row
        run, table = compare(folder, replaced(arguments, "owner", write_variant(
            folder, "owner", name="owner_moved", changes={"fixed_objects_equal": 0})))
        row = "| Fixed objects as at the start | all | every variant |  |  | differ in owner | no |"
        found, want = find_row(table, BARS, row)
        if run.returncode or found != want:
            failures.append(f"a moved fixed object in owner did not fail its row: {found}, {run.stdout.strip()}")

        # Listed pins, excused mode by mode
        for index, (case, (listed, variants, expected, named, defects)) in enumerate(LISTED_CASES.items()):
            case_arguments = arguments
            for variant, change in variants.items():
                case_arguments = replaced(case_arguments, variant, write_variant(
                    folder, variant, name=f"listed{index}_{variant}", **change))
            options = ()
            if listed is not None:
                listed_path = folder / f"listed{index}.txt"
                listed_path.write_text(listed)
                options = ("--listed", str(listed_path))
            run, table = compare(folder, case_arguments, options)
            if not table or bool(run.returncode) != bool(defects):
                failures.append(f"{case}: compare.py gave exit {run.returncode} with defects {defects} expected: "
                                f"{run.stdout.strip()}")
                continue
            found = {(row["Mode"], row["Pin"].strip("`")) for row in table_rows(table, "Pin")}
            if found != {(mode, pin) for mode, pins in defects.items() for pin in pins}:
                failures.append(f"{case}: tool defects {sorted(found)}, not {defects}")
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

        # Listed pins against the rules for a tool defect, from hand-derived cases
        listed_cases = sorted(LISTED.glob("*.txt"))
        if not listed_cases:
            failures.append(f"no listed-pin cases in {LISTED}")
        for path in listed_cases:
            check_listed(folder, path, failures)

        # A listed pin in a chosen list setting is judged against that setting's stock and owner, not the default's:
        # slim_stock meets at row 0 in func, where the default's stock and slim_owner fail
        case = read_choice(CHOICES / "list_chosen.txt")
        case_arguments = choice_arguments(folder, "listed_slim", case, "slim", "slim")
        case_arguments = replaced(case_arguments, "slim_stock", "slim_stock=" + str(folder / "listed_slim_meets.txt"))
        (folder / "listed_slim_meets.txt").write_text(figures({
            **case["runs"]["slim_stock"], "func.SS.enable_setup_ps/" + ROW0: 5, "func.SS.enable_setup_failing": 1,
            "func.SS.enable_setup_worst_ps": -4.25, "func.SS.enable_setup_tns_ps": -4.25}))
        (folder / "listed_slim_regate.txt").write_text(figures({**CHANGES["regate"], **REGATE_ROW0}))
        case_arguments = replaced(case_arguments, "slim_regate",
                                  "slim_regate=" + str(folder / "listed_slim_regate.txt"))
        (folder / "listed_slim.txt").write_text(f"{ROW0} func\n{ROW0} host\n")
        run, table = compare(folder, case_arguments, ("--listed", str(folder / "listed_slim.txt")))
        if run.returncode:
            failures.append(f"a listed pin in the list setting: compare.py failed: {run.stdout.strip()}")
        else:
            for mode, expected in (("func", ("1", "no")), ("host", ("0", "yes"))):
                if enable_row(table, mode) != expected:
                    failures.append(f"a listed pin in the list setting: enable setup row in {mode} gives regate and "
                                    f"Met {enable_row(table, mode)}, not {expected}")
            if not names_pin(table, "func", ROW0):
                failures.append(f"a listed pin in the list setting: the text does not name {ROW0} as not excused "
                                f"in func")

        # A listed file that doesn't exist, and listed lines without a mode or with a mode the figures lack
        missing = folder / "no_listed.txt"
        run, table = compare(folder, arguments, ("--listed", str(missing)))
        if not refused(run, table) or str(missing) not in run.stdout:
            failures.append(f"compare.py did not refuse a missing listed file: exit {run.returncode}, "
                            f"{run.stdout.strip()!r}")
        for case, text, message in (("a listed pin without its mode", f"{ROW0} func\n{ROW1}\n", ":2:"),
                                    ("a listed pin in a mode the figures lack", f"{ROW0} scan\n", "scan")):
            listed_path = folder / "listed_bad.txt"
            listed_path.write_text(text)
            run, table = compare(folder, arguments, ("--listed", str(listed_path)))
            if not refused(run, table) or message not in run.stdout:
                failures.append(f"compare.py did not refuse {case} with exit 1, no table and a message naming "
                                f"{message!r}: exit {run.returncode}, {run.stdout.strip()!r}")
            tally += 1

        # Bad inputs, each refused with exit 1, no table and a message naming the fault
        (folder / "func_only.txt").write_text("".join(line + "\n" for line in figures(CHANGES["seed3"]).splitlines()
                                                      if not line.startswith("host.")))
        (folder / "scan_mode.txt").write_text(figures(CHANGES["seed3"]) + "".join(
            line.replace("func.", "scan.", 1) + "\n" for line in STOCK.splitlines() if line.startswith("func.")))
        lists = [write_variant(folder, f"{name}_stock", base="stock", name=f"four_{name}")
                 for name in ("alpha", "beta", "gamma")]
        slim_reruns = [write_variant(folder, f"slim_{seed}", base=seed) for seed in ("seed2", "seed3", "seed4")]
        bad = {
            "a default without seed3, one of its four runs": (
                [argument for argument in arguments if not argument.startswith("seed3=")], "seed3"),
            "a default without its stock run": (
                [argument for argument in arguments if not argument.startswith("stock=")], "stock"),
            "a missing key": (
                replaced(arguments, "regate", write_variant(folder, "regate", drop="host.FF.hold_tns_ps", name="no_key")),
                "regate lacks host.FF.hold_tns_ps"),
            "a missing design-rule count": (
                replaced(arguments, "seed3", write_variant(folder, "seed3", drop="host.SS.fanout_violations", name="no_drv")),
                "seed3 lacks host.SS.fanout_violations"),
            "a missing host power in the list's stock run": (
                replaced(arguments, "list_stock", write_variant(folder, "list_stock", drop="host.TT.clock_total_uw",
                                                                name="no_power")),
                "list_stock lacks host.TT.clock_total_uw"),
            "a missing fixed-object verdict": (
                replaced(arguments, "regate", write_variant(folder, "regate", drop="fixed_objects_equal", name="no_fixed")),
                "regate lacks fixed_objects_equal"),
            "a missing figures file": (
                replaced(arguments, "regate", f"regate={folder / 'absent.txt'}"), str(folder / "absent.txt")),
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
            "a rerun that lacks host": (
                replaced(arguments, "seed3", f"seed3={folder / 'func_only.txt'}"), "seed3"),
            "a rerun with a mode that the stock run lacks": (
                replaced(arguments, "seed3", f"seed3={folder / 'scan_mode.txt'}"), "seed3"),
            "a list with reruns but no stock run": (arguments + slim_reruns, "slim"),
            "four lists, list and three more": (arguments + lists, ""),
            "stock given twice": (arguments + [arguments[0]], "stock"),
            "list_stock given twice": (arguments + [write_variant(folder, "list_stock", name="list_again")],
                                       "list_stock"),
            "no owner": ([argument for argument in arguments if not argument.startswith("owner=")], "owner"),
            "no regate": ([argument for argument in arguments if not argument.startswith("regate=")], "regate"),
            "regate in a list that is not chosen": (
                replaced(arguments, "regate", write_variant(folder, "list_regate", base="regate")), "regate"),
            "owner in a list that is not chosen": (
                replaced(arguments, "owner", write_variant(folder, "list_owner", base="owner")), "owner"),
        }

        # Names outside the scheme: the default's runs carry no setting, a list name is lower-case letters and digits
        # starting with a letter and not default, and stock_list is release 1's name alone
        for name in ("seed5", "Slim_stock", "2x_stock", "slim-x_stock", "slim_seed5", "default_stock", "stock_list",
                     "slim_", "_stock"):
            bad[f"the name {name}"] = (arguments + [write_variant(folder, name, base="stock", name=f"name{len(bad)}")],
                                       name)
        bad_release1 = {
            "list_stock under release 1's names": (arguments, "list_stock"),
            "stock_list given twice under release 1's names": (release1 + [write_variant(
                folder, "stock_list", base="list_stock", name="stock_list_again")], "stock_list"),
        }

        for scheme, cases in (((), bad), (("--names", "release1"), bad_release1)):
            for case, (case_arguments, message) in cases.items():
                run, table = compare(folder, case_arguments, scheme)
                if not refused(run, table) or message not in run.stdout:
                    failures.append(f"compare.py did not refuse {case} with exit 1, no table and a message naming "
                                    f"{message!r}: exit {run.returncode}, {run.stdout.strip()!r}")
                tally += 1

        # Only the two naming schemes are known
        run, table = compare(folder, arguments, ("--names", "release2"))
        if run.returncode == 0 or "--names" not in run.stdout or table or "Traceback" in run.stdout:
            failures.append(f"compare.py ran with an unknown naming scheme: exit {run.returncode}, "
                            f"{run.stdout.strip()!r}")
        tally += 1

        # The tree setting's choice from hand-derived cases
        choices = sorted(CHOICES.glob("*.txt"))
        if not choices:
            failures.append(f"no choice cases in {CHOICES}")
        for path in choices:
            check_choice(folder, path.stem, read_choice(path), failures)
    finally:
        shutil.rmtree(folder)

    summary = (f"{len(EXPECTED) + len(BAND_EXPECTED)} rows under both naming schemes, a moved fixed object, "
               f"{len(LISTED_CASES) + 1 + len(listed_cases)} listed-pin cases, {tally} bad inputs and {len(choices)} "
               "tree-setting choices")
    stop_on_failures(failures, f"{len(failures)} failures over {summary}")
    print(f"PASS: {summary} as expected")


main()
