#!/usr/bin/env python3
# usage: enable_table.py DECISION GATES_TSV OUT_MARKDOWN MODE=TABLE_TSV...
import csv
import re
import sys

RECORDS = {"family", "group", "clone", "tie", "resize", "connect", "remove", "place", "move", "latency", "deepest",
           "mover", "padding", "predict", "xpredict", "power", "row", "stuck", "unfixable", "undecided", "summary"}
FIELDS = {"row": 6, "predict": 4, "clone": 6, "tie": 5, "resize": 2, "place": 3, "connect": 3, "move": 3}
COLUMNS = ["gate", "setup_slack_ps", "startpoint", "launch_clock_ps", "enable_delay_ps", "gate_clock_ps",
           "subtree_ps", "sinks", "padding_above", "padding_below"]


def fail(message):
    sys.exit(f"enable_table: {message}")


def plain(name):
    return name.replace("\\", "")


def read_decision(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not lines or lines[0] != "regate-decision 2":
        fail(f"{path}: first line is not 'regate-decision 2'")
    records = {}
    ended = False
    for number, line in enumerate(lines[1:], start=2):
        if not line or line.startswith("#"):
            continue
        if ended:
            fail(f"{path}:{number}: record after 'end'")
        words = line.split(" ")
        if words[0] == "end":
            ended = True
            continue
        if words[0] not in RECORDS:
            fail(f"{path}:{number}: unknown record '{words[0]}'")
        if words[0] == "unfixable":
            if len(words) < 4:
                fail(f"{path}:{number}: unparsed line '{line}'")
            words = line.split(" ", 3)
        elif words[0] in FIELDS and len(words) != FIELDS[words[0]] + 1:
            fail(f"{path}:{number}: unparsed line '{line}'")
        if words[0] == "predict":
            try:
                float(words[3]), float(words[4])
            except ValueError:
                fail(f"{path}:{number}: unparsed line '{line}'")
        records.setdefault(words[0], []).append([plain(word) for word in words[1:]])
    if not ended:
        fail(f"{path}: no 'end' record, so the file is truncated")
    for kind in ("row", "predict"):
        if kind not in records:
            fail(f"{path}: no '{kind}' record")
    return records


def read_gates(path):
    try:
        with open(path, newline="") as handle:
            rows = list(csv.reader(handle, delimiter="\t"))
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not rows or rows[0][:3] != ["gate", "action", "reason"]:
        fail(f"{path}: header does not start with gate, action, reason")
    gates = {}
    for number, row in enumerate(rows[1:], start=2):
        if len(row) != len(rows[0]):
            fail(f"{path}:{number}: {len(row)} fields, the header has {len(rows[0])}")
        gates[plain(row[0])] = (row[1], row[2])
    if not gates:
        fail(f"{path}: no gate")
    return gates


def read_table(mode, path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not lines or lines[0].split("\t") != COLUMNS:
        fail(f"{path}: header is not that of enable_table.tcl")
    source = re.fullmatch(r"# signoff (\S+)", lines[-2]) if len(lines) > 2 else None
    summary = re.fullmatch(r"# mode (\S+): (\d+) enable pins, (\d+) unconstrained, (\d+) failing setup, worst (\S+) ps",
                           lines[-1])
    if not summary or not source:
        fail(f"{path}: no sign-off and summary lines at the end, so the table is truncated")
    if summary.group(1) != mode:
        fail(f"{path} holds mode {summary.group(1)}, not {mode}")
    rows = []
    for number, line in enumerate(lines[1:-2], start=2):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            fail(f"{path}:{number}: unparsed line '{line}'")
        row = dict(zip(COLUMNS, fields))
        for key in COLUMNS[1:]:
            if key != "startpoint":
                try:
                    row[key] = float(fields[COLUMNS.index(key)])
                except ValueError:
                    fail(f"{path}:{number}: {key} '{row[key]}' is not a number")
        rows.append(row)
    # Rows that meet are the gates listed on purpose (ENABLE_ALSO), so the failing ones must match the count
    failing = sum(1 for row in rows if row["setup_slack_ps"] < 0)
    if failing != int(summary.group(4)):
        fail(f"{path}: {failing} failing rows, its summary counts {summary.group(4)} failing enables")
    return source.group(1), summary, rows


def edit_of(gate, decision, gates, mode):
    rows = {row[0]: row for row in decision["row"]}
    if gate not in rows:
        fail(f"the decision has no row for {gate}")
    if gate not in gates:
        fail(f"gates.tsv has no row for {gate}")
    action, reason, family, clone_count = rows[gate][1:5]
    if action == "keep" and reason == "unfixable":
        arithmetic = {record[1]: record[2] for record in decision.get("unfixable", []) if record[0] == gate}
        if not arithmetic:
            fail(f"{gate} is kept as unfixable, and the decision gives no unfixable record for it")
        if mode in arithmetic:
            text = f"unfixable in {mode}, {arithmetic[mode]}"
        else:
            text = f"unfixable in {', '.join(sorted(arithmetic))} alone"
    elif action == "keep":
        text = f"kept ({reason})"
    else:
        clones = [record[0] for record in decision.get("clone", []) if record[1] == gate]
        if len(clones) != int(clone_count):
            fail(f"{gate}: its row counts {clone_count} clones, the decision lists {len(clones)}")
        members = {gate, *clones}
        parts = []
        if clones:
            parts.append(f"{len(clones)} clone{'s' if len(clones) > 1 else ''}")
        for record in decision.get("resize", []):
            if record[0] == gate:
                parts.append(f"resized to {record[1]}")
        for record in decision.get("place", []):
            if record[0] == gate:
                parts.append(f"placed at ({record[1]}, {record[2]})")
        moved = {record[0] for record in decision.get("connect", []) if record[2] in members}
        if moved:
            pulled = sum(1 for record in decision.get("move", []) if record[0] in moved)
            parts.append(f"{len(moved)} registers reconnected, {pulled} of them moved")
        if action in ("merge", "merged"):
            survivors = [record for record in decision.get("family", []) if record[0] == family]
            parts.append(f"{action} in family {family} ({' '.join(survivors[0][1:]) if survivors else '-'})")
        if not parts:
            fail(f"{gate}: action {action}, and the decision lists no edit of it")
        text = ", ".join(parts)
    final = gates[gate]
    if final != (action, reason):
        text += f"; applied as {final[0]} ({final[1]})"
    return text


def main():
    if len(sys.argv) < 5:
        fail("usage: enable_table.py DECISION GATES_TSV OUT_MARKDOWN MODE=TABLE_TSV...")
    decision = read_decision(sys.argv[1])
    gates = read_gates(sys.argv[2])
    predicted = {(record[0], record[1]): (float(record[2]), float(record[3])) for record in decision["predict"]}
    output = [f"Generated by flow/enable_table.py from enable_table.tcl's tables and the decision {sys.argv[1]}.",
              "Arrivals are clock latencies after each path's own clock edge, in ps. The gate clock pin is the "
              "capture arrival of the setup check. The subtree delay is the mean late arrival of the gate's own sinks, "
              "or of the sinks of the gates below when it has none, less the late arrival at its clock pin. Padding "
              "counts the tree builder's delay buffers in front of the clock pin and in the gate's own tree. A port's "
              "enable path starts at the clock pin of its reference register and includes its external input delay.",
              ""]
    for argument in sys.argv[4:]:
        mode, separator, path = argument.partition("=")
        if not separator or not mode or not path:
            fail(f"'{argument}' is not MODE=TABLE_TSV")
        source, summary, rows = read_table(mode, path)
        output += [f"### Mode {mode}, slow corner", "",
                   f"Sign-off's output {source}: {summary.group(2)} enable pins, {summary.group(3)} unconstrained, "
                   f"{summary.group(4)} failing setup, worst {summary.group(5)} ps.", ""]
        if not rows:
            output += ["No enable fails its setup check in this mode, and no gate was listed apart.", ""]
            continue
        if any(row["setup_slack_ps"] >= 0 for row in rows):
            output += ["Rows with positive slack are gates listed whether or not they fail (the bank gates).", ""]
        output += ["| Gate | Slack | Launched by | Launch clock | Enable path | Gate clock pin | Subtree D(g) | "
                   "Padding in front / below | Predicted before / after | Edit or arithmetic |",
                   "|---|---:|---|---:|---:|---:|---:|---:|---:|---|"]
        for row in sorted(rows, key=lambda row: row["setup_slack_ps"]):
            gate = row["gate"]
            if (gate, f"{mode}_slow") not in predicted:
                fail(f"the decision has no {mode}_slow prediction for {gate}")
            before, after = predicted[(gate, f"{mode}_slow")]
            output.append(
                f"| `{gate}` | {row['setup_slack_ps']:.1f} | `{row['startpoint']}` | {row['launch_clock_ps']:.1f} "
                f"| {row['enable_delay_ps']:.1f} | {row['gate_clock_ps']:.1f} | {row['subtree_ps']:.1f} "
                f"({row['sinks']:.0f} sink{'s' if row['sinks'] != 1 else ''}) "
                f"| {row['padding_above']:.0f} / {row['padding_below']:.0f} "
                f"| {before:.1f} / {after:.1f} | {edit_of(gate, decision, gates, mode)} |")
        output.append("")
    with open(sys.argv[3], "w") as handle:
        handle.write("\n".join(output))


main()
