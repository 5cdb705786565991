#!/usr/bin/env python3
# usage: clock_power_parts.py START_ROWS [EDIT_ROWS]
# Sums the rows of flow/clock_power_parts.tcl by part. A cell's internal and leakage power is its own part, and the
# switching power of its output net is split over the net's wire and load pins by capacitance.
import collections
import sys


def fail(message):
    sys.exit(f"clock_power_parts: {message}")


def tcl_words(text, where):
    words = []
    i = 0
    while i < len(text):
        if text[i].isspace():
            i += 1
            continue
        if text[i] == "{":
            depth = 1
            j = i + 1
            while depth and j < len(text):
                depth += {"{": 1, "}": -1}.get(text[j], 0)
                j += 1
            if depth:
                fail(f"{where}: unbalanced braces")
            words.append(text[i + 1:j - 1])
        else:
            j = i
            while j < len(text) and not text[j].isspace():
                j += 1
            words.append(text[i:j])
        i = j
    return words


def read_rows(path):
    cells = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        where = f"{path}:{number}"
        words = tcl_words(line, where)
        if len(words) != 7:
            fail(f"{where}: expected 7 fields, found {len(words)}")
        name, master, power, driver, total, wire, loads = words
        try:
            internal, switching, leakage, _ = (float(value) * 1e6 for value in tcl_words(power, where))
            loads = tcl_words(loads, where)
            if len(loads) % 4:
                raise ValueError("load list")
            cells[name] = {"master": master, "internal": internal, "switching": switching, "leakage": leakage,
                           "driver": driver, "total": float(total), "wire": float(wire),
                           "loads": [(loads[k], loads[k + 1], float(loads[k + 3])) for k in range(0, len(loads), 4)]}
        except ValueError:
            fail(f"{where}: unparsed row")
    if not cells:
        fail(f"{path} holds no row")
    return cells


def gate_kind(name):
    if "weight_bank" in name or "activation_bank" in name:
        return "bank"
    if "u_array_gate" in name or "u_row_gate" in name:
        return "array and row"
    if ".u_mac." in name:
        return "MAC"
    return "other"


def is_gate(cells, name):
    return name in cells and cells[name]["master"].startswith("ICG")


def tree_level(cells, name):
    # tree buffers from the nearest gate or root above, this one included
    level = 1
    node = cells[name]["driver"]
    while node in cells and not is_gate(cells, node) and node.startswith(("clkbuf", "delaybuf")):
        level += node.startswith("clkbuf")
        node = cells[node]["driver"]
    return level


def part_of(cells, name):
    if name.startswith("delaybuf_"):
        return "chain buffers"
    if is_gate(cells, name):
        return f"gates, {gate_kind(name)}"
    if name.startswith("clkbuf"):
        return f"tree buffers, level {min(tree_level(cells, name), 4)}"
    if name.startswith("clkload"):
        return "dummy loads"
    return "other cells"


def parts(cells):
    power = collections.defaultdict(float)
    count = collections.Counter()
    for name, cell in cells.items():
        part = part_of(cells, name)
        power[part] += cell["internal"] + cell["leakage"]
        count[part] += 1
        if cell["total"] <= 0.0:
            continue
        per_farad = cell["switching"] / cell["total"]
        power["wire"] += per_farad * cell["wire"]
        for load, master, capacitance in cell["loads"]:
            if load in cells:
                load_part = part_of(cells, load)
            elif master.startswith("fakeram"):
                load_part = "macro clock pins"
            else:
                load_part = "register clock pins"
            power[load_part] += per_farad * capacitance
    return power, count


def main():
    if len(sys.argv) not in (2, 3):
        fail("usage: clock_power_parts.py START_ROWS [EDIT_ROWS]")
    tables = [parts(read_rows(path)) for path in sys.argv[1:]]
    names = sorted(set().union(*(power.keys() for power, _ in tables)))
    header = "| Part | " + " | ".join(f"{label} (uW)" for label in ("Start", "Edit")[:len(tables)])
    header += " | Change |" if len(tables) == 2 else " |"
    print(header)
    print("|---" * (header.count("|") - 1) + "|")
    for name in names + ["total"]:
        values = [sum(power.values()) if name == "total" else power.get(name, 0.0) for power, _ in tables]
        counts = [count.get(name, 0) for _, count in tables]
        cells = [f"{value:,.1f}" + (f" ({number})" if number else "") for value, number in zip(values, counts)]
        if len(values) == 2:
            cells.append(f"{values[1] - values[0]:+,.1f}")
        print(f"| {name} | " + " | ".join(cells) + " |")


main()
