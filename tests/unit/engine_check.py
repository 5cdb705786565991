#!/usr/bin/env python3
"""Engine tests: feed a hand-written export to regate-engine decide and check decision.txt."""

import argparse
import gzip
import math
import os
import re
import subprocess
import sys
from pathlib import Path


class Failure(Exception):
    pass


def require(condition, message):
    if not condition:
        raise Failure(message)


DECISION_RECORDS = {
    "regate-decision", "family", "group", "clone", "tie", "resize", "connect", "remove", "place", "move",
    "latency", "deepest", "mover", "padding", "predict", "xpredict", "power", "row", "stuck", "unfixable",
    "undecided", "summary", "end",
}
ACTIONS = {"keep", "clone", "resize", "merge", "merged"}
REASONS = {
    "edited", "fails_after", "fixed_dont_touch", "fixed_generated", "fixed_kind", "meets", "no_gain", "unfixable",
    "area_budget", "dropped", "not_clocked",
}


class Context:
    def __init__(self, engine, cases, work):
        self.engine = Path(engine)
        self.cases = Path(cases)
        self.work = Path(work)

    def expand(self, case, name=None):
        """Write the case with ${FLOW_HOME} filled in and return its path."""
        flow_home = os.environ.get("FLOW_HOME", "")
        require(flow_home, "FLOW_HOME is not set, so the case's Liberty files can't be found")
        text = (self.cases / f"{case}.txt").read_text()
        text = text.replace("${FLOW_HOME}", flow_home)
        for line in text.splitlines():
            fields = line.split()
            if fields and fields[0] == "liberty":
                require(Path(fields[2]).is_file(), f"Liberty file {fields[2]} of case {case} is missing")
        folder = self.work / (name or case)
        folder.mkdir(parents=True, exist_ok=True)
        for stale in folder.iterdir():
            if stale.is_file():
                stale.unlink()
        export = folder / "export.txt"
        export.write_text(text)
        return export

    def decide(self, export):
        require(self.engine.is_file(), f"engine {self.engine} is not built")
        decision = export.parent / "decision.txt"
        try:
            result = subprocess.run([str(self.engine), "decide", str(export), str(decision)],
                                    capture_output=True, text=True, timeout=300)
        except subprocess.TimeoutExpired:
            raise Failure(f"regate-engine decide {export} timed out after 300 s")
        return result.returncode, result.stdout + result.stderr, decision

    def decide_variant(self, case, name, old, new, label):
        """The decision on a copy of a case with one record line replaced, which must exit 0."""
        export = self.expand(case, name)
        text = export.read_text()
        require(old in text, f"{label}: the case no longer holds the line {old.strip()!r}")
        export.write_text(replace_records(text, old, new))
        status, output, decision = self.decide(export)
        require(status == 0, f"{label}: decide with {new.strip()!r} exited {status}:\n{output}")
        decided = read_decision(decision)
        check_row_actions(read_records(export), decided, f"{label} ({name})")
        return decided

    def decide_ok(self, case, name=None):
        export = self.expand(case, name)
        status, output, decision = self.decide(export)
        require(status == 0, f"decide on {case} exited {status}, expected 0:\n{output}")
        require(decision.is_file(), f"decide on {case} exited 0 but wrote no {decision}")
        exported = read_records(export)
        decided = read_decision(decision)
        check_common(exported, decided, case)
        return exported, decided


# Readers

def replace_records(text, old, new):
    """The export text with old replaced by new. The cases' enable cones are at their fastest cells as placed, so an
    enable slack of a slow scene that the replacement changes takes its fastest record along."""
    result = text.replace(old, new)
    before = {tuple(line.split()[1:3]): line.split()[3] for line in old.splitlines() if line.startswith("enable ")}
    for line in new.splitlines():
        fields = line.split()
        if fields[:1] != ["enable"] or before.get(tuple(fields[1:3]), fields[3]) == fields[3]:
            continue
        fastest = f"fastest {fields[1]} {fields[2]} {before[tuple(fields[1:3])]}\n"
        result = result.replace(fastest, f"fastest {fields[1]} {fields[2]} {fields[3]}\n")
    return result


def read_records(path):
    records = []
    for line in Path(path).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        keyword = line.split(" ", 1)[0]
        if keyword == "logic":
            fields = line.split(" ")
            count = int(fields[2])
            records.append(fields[:3 + count] + [" ".join(fields[3 + count:])])
        else:
            records.append(line.split())
    return records


def read_decision(path):
    records = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        keyword = line.split(" ", 1)[0]
        require(keyword in DECISION_RECORDS, f"{path}:{number}: unknown decision record '{keyword}'")
        if keyword == "unfixable":
            parts = line.split(" ", 3)
            records.append(parts + [""] * (4 - len(parts)))
        else:
            records.append(line.split())
    return records


def select(records, keyword):
    return [record[1:] for record in records if record[0] == keyword]


def check_common(exported, decided, case):
    require(decided and decided[0] == ["regate-decision", "2"],
            f"{case}: decision does not start with 'regate-decision 2'")
    require(decided[-1] == ["end"], f"{case}: decision does not finish with 'end'")
    gates = [fields[0] for fields in select(exported, "gate")]
    rows = select(decided, "row")
    counts = {}
    for fields in rows:
        require(len(fields) == 6, f"{case}: row record {' '.join(fields)} does not have 6 fields")
        counts[fields[0]] = counts.get(fields[0], 0) + 1
        gate, action, reason = fields[0], fields[1], fields[2]
        require(action in ACTIONS, f"{case}: row {gate} has unknown action '{action}'")
        require(reason in REASONS, f"{case}: row {gate} has unknown reason '{reason}'")
        if action == "keep":
            require(reason != "edited", f"{case}: row {gate} keeps the gate with reason 'edited'")
        else:
            require(reason in ("edited", "fails_after"), f"{case}: row {gate} has action {action} but reason {reason}")
    for gate in gates:
        require(counts.get(gate, 0) == 1, f"{case}: gate {gate} has {counts.get(gate, 0)} rows, expected 1")
    for gate in counts:
        require(gate in gates, f"{case}: row for {gate}, which is not a gate of the export")

    # A gate that reads unfixable has an unfixable record for each mode it is unfixable in. One that a later step
    # edited (a drive or deepest-arrival resize) keeps its records and reads as edited.
    modes = [fields[0] for fields in select(exported, "mode")]
    listed = {}
    for gate, mode, arithmetic in select(decided, "unfixable"):
        require(mode in modes, f"{case}: unfixable record of {gate} names mode '{mode}', which the export lacks")
        require(mode not in listed.get(gate, []), f"{case}: {gate} has two unfixable records in mode {mode}")
        require(arithmetic.startswith("scene "), f"{case}: the unfixable arithmetic of {gate} names no scene: "
                                                 f"'{arithmetic}'")
        listed.setdefault(gate, []).append(mode)
    for gate, action, reason, *_ in rows:
        require((reason == "unfixable") <= (gate in listed) and (gate in listed) <= (reason == "unfixable" or action != "keep"),
                f"{case}: row {gate} reads {action} {reason} with {len(listed.get(gate, []))} unfixable records")
    check_row_actions(exported, decided, case)
    check_fails_after(exported, decided, case)


def register_owners(exported, decided, case):
    """Map each moved register to the gates whose family its move belongs to."""
    gates = {fields[0] for fields in select(exported, "gate")}
    originals = {fields[0]: fields[1] for fields in select(decided, "clone")}
    starts = {}
    for fields in select(exported, "sink"):
        if fields[2] == "reg":
            starts.setdefault(fields[3], set()).add(fields[1])
    connected = {fields[0]: fields[2] for fields in select(decided, "connect")}
    owners = {}
    for fields in select(decided, "move"):
        register = fields[0]
        if register in connected:
            parent = connected[register]
            owners[register] = {originals.get(parent, parent)}
        else:
            require(register in starts,
                    f"{case}: move {' '.join(fields)} names a register that is no register sink of the export and "
                    f"that no connect record reparents, so its family is unknown")
            owners[register] = starts[register] & gates
        require(owners[register],
                f"{case}: move {' '.join(fields)} names a register that starts under no gate and that no connect "
                f"record gives to one, so the move belongs to no family")
    return owners


def check_row_actions(exported, decided, case):
    # A gate that keeps a clone reads clone. One that keeps none but is resized or placed, or whose registers are
    # moved, reads resize, and the clone count agrees with the action ("Exchange files", section "Actions and
    # reasons"). A move belongs to the gate that a connect record gives the register, otherwise to the gate it starts
    # under in the export. The survivor and the removed members of a merged family share one set of clones, so their
    # counts are not tied to clone records here.
    made = {}
    for fields in select(decided, "clone"):
        made[fields[1]] = made.get(fields[1], 0) + 1
    edits = {}
    for keyword in ("resize", "place"):
        for fields in select(decided, keyword):
            edits.setdefault(fields[0], []).append(f"a {keyword} record of its own")
    moved = {}
    for register, owners in register_owners(exported, decided, case).items():
        for gate in owners:
            moved.setdefault(gate, []).append(register)
    for gate, registers in moved.items():
        edits.setdefault(gate, []).append(f"moves of its registers {', '.join(sorted(registers))}")
    for fields in select(decided, "row"):
        require(len(fields) == 6, f"{case}: row record {' '.join(fields)} does not have 6 fields")
        gate, action, count, sinks = fields[0], fields[1], fields[4], fields[5]
        require(action in ACTIONS, f"{case}: row {gate} has unknown action '{action}'")
        require(re.fullmatch(r"[0-9]+", count) and re.fullmatch(r"[0-9]+", sinks),
                f"{case}: row {' '.join(fields)} gives a clone count '{count}' or sink count '{sinks}' that is not "
                f"a whole number")
        if action == "clone":
            require(int(count) >= 1, f"{case}: row {' '.join(fields)} reads clone with clone count {count}, where a "
                                     f"clone row's count is 1 or more")
        if action == "resize":
            require(int(count) == 0, f"{case}: row {' '.join(fields)} reads resize with clone count {count}, where a "
                                     f"resize row's count is 0")
        if action in ("merge", "merged"):
            continue
        expected = "clone" if made.get(gate) else "resize" if gate in edits else "keep"
        clones = f"the decision's clone records name it as original {made.get(gate, 0)} times"
        own = " and ".join(edits.get(gate, ["no resize or place record of its own and no moved register"]))
        require(action == expected,
                f"{case}: row {' '.join(fields)} reads {action}, where {clones} and it has {own}, so it reads "
                f"{expected}")
        require(int(count) == made.get(gate, 0),
                f"{case}: row {' '.join(fields)} gives {count} clones, where {clones}")


def failing_families(exported, decided):
    """Families with a gate or clone predicted below zero in a slow scene after the edit, each with its figures."""
    roles = {fields[0]: fields[1] for fields in select(exported, "corner")}
    slow = {fields[0] for fields in select(exported, "scene") if roles.get(fields[2]) == "slow"}
    family = {fields[0]: fields[3] for fields in select(decided, "row")}
    for fields in select(decided, "clone"):
        family[fields[0]] = family.get(fields[1])
    failing = {}
    for name, scene, before, after in select(decided, "predict"):
        if scene in slow and float(after) < 0:
            failing.setdefault(family.get(name), []).append(f"{name} {scene} {after}")
    return failing


def check_fails_after(exported, decided, case):
    # Every gate of a family that fails after the edit reads fails_after where it would read edited or meets,
    # and no gate of a family that meets reads fails_after ("Exchange files", section "Actions and reasons").
    failing = failing_families(exported, decided)
    for gate, action, reason, family, clones, sinks in select(decided, "row"):
        if family in failing:
            require(reason not in ("edited", "meets"),
                    f"{case}: row {gate} reads {action} {reason}, although its family {family} fails after the edit "
                    f"({', '.join(failing[family])})")
        else:
            require(reason != "fails_after",
                    f"{case}: row {gate} reads {action} fails_after, although no gate or clone of its family {family} "
                    f"is predicted below zero in a slow scene")


def rows_by_gate(decided):
    return {fields[0]: fields for fields in select(decided, "row")}


def clones_of(decided, original):
    return [fields for fields in select(decided, "clone") if fields[1] == original]


def clone_location(decided, clone):
    for fields in select(decided, "place"):
        if fields[0] == clone[0]:
            return float(fields[1]), float(fields[2])
    return float(clone[3]), float(clone[4])


def families(decided):
    return [set(fields[1:]) for fields in select(decided, "family")]


def same_family(decided, first, second):
    return any(first in members and second in members for members in families(decided))


def resolution(text):
    return 10.0 ** -len(text.split(".")[1]) if "." in text else 1.0


def clock_roots(exported, mode):
    """Map every sink instance of a mode to the root (source or logic node) above it."""
    nodes = {fields[1]: fields for fields in select(exported, "node") if fields[0] == mode}

    def root(name):
        while nodes[name][2] == "gate":
            name = nodes[name][3]
        return name

    owner = {}
    for fields in select(exported, "sink"):
        if fields[0] == mode and fields[2] == "reg":
            owner[fields[3]] = root(fields[1])
    return owner


def summary_text(decided, key):
    values = [fields[1] for fields in select(decided, "summary") if fields[0] == key]
    require(values, f"no summary record {key}")
    return values[0]


def summary(decided, key):
    return float(summary_text(decided, key))


def latencies(decided, mode, state):
    """Map each gate of a mode to its predicted clock-pin and sink arrivals in one state."""
    return {fields[1]: (float(fields[3]), float(fields[4])) for fields in select(decided, "latency")
            if fields[0] == mode and fields[2] == state}


def check_movers(decided, case):
    deepest = {(fields[0], fields[1]): fields for fields in select(decided, "deepest")}
    listed = {fields[0] for fields in select(decided, "family")}
    rows = select(decided, "row")
    for mode, root, family in select(decided, "mover"):
        record = deepest.get((mode, root))
        require(record, f"{case}: mover {mode} {root} {family} names a root with no deepest record")
        require(record[2] != record[3],
                f"{case}: mover {mode} {root} {family} blames a root whose deepest arrival did not move "
                f"({record[2]} -> {record[3]})")
        require(family in listed, f"{case}: mover {mode} {root} {family} names no family of the decision")
        for fields in rows:
            require(not (fields[3] == family and fields[1:3] == ["keep", "meets"]),
                    f"{case}: mover {mode} {root} {family} blames {fields[0]}, which was kept because it meets")


# Liberty

def liberty_block(text, start):
    """Return the index of the brace closing the group whose opening brace is at start."""
    depth = 0
    for position in range(start, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return position
    raise Failure("unbalanced braces in a Liberty file")


def liberty_groups(text, keyword):
    for match in re.finditer(rf"\b{keyword}\s*\(\s*\"?([^)\"]*)\"?\s*\)\s*\{{", text):
        opening = match.end() - 1
        yield match.group(1).strip(), text[opening + 1:liberty_block(text, opening)]


def liberty_numbers(body, name):
    match = re.search(rf"\b{name}\s*\(([^;]*)\)\s*;", body)
    require(match, f"Liberty table without {name}")
    return [[float(value) for value in row.split(",")] for row in re.findall(r'"([^"]*)"', match.group(1))]


def liberty_text(path):
    """Return a Liberty file's text and each table template's variables."""
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    variables = {}
    for name, body in liberty_groups(text, "lu_table_template"):
        variables[name] = re.findall(r"variable_\d\s*:\s*(\w+)", body)
    return text, variables


def rise_table(timing, variables, group="cell_rise"):
    """Return a timing group's cell_rise (or other) table with slews on rows and loads on columns, or None."""
    rise = list(liberty_groups(timing, group))
    if not rise:
        return None
    template, rise_body = rise[0]
    slews, loads = liberty_numbers(rise_body, "index_1")[0], liberty_numbers(rise_body, "index_2")[0]
    values = liberty_numbers(rise_body, "values")
    if variables.get(template, [""])[0] != "input_net_transition":
        slews, loads = loads, slews
        values = [list(column) for column in zip(*values)]
    return slews, loads, values


def gate_cells(paths):
    """Read each clock-gating cell's kind and clock-to-output rise delay table."""
    cells = {}
    for path in paths:
        text, variables = liberty_text(path)
        for cell, body in liberty_groups(text, "cell"):
            kind = re.search(r"clock_gating_integrated_cell\s*:\s*\"?(\w+)", body)
            if not kind:
                continue
            pins = dict(liberty_groups(body, "pin"))
            clock = [name for name, pin in pins.items() if re.search(r"clock_gate_clock_pin\s*:\s*true", pin)]
            output = [name for name, pin in pins.items() if re.search(r"clock_gate_out_pin\s*:\s*true", pin)]
            require(clock and output, f"gate cell {cell} in {path} lacks its clock or output pin")
            table = None
            for name, timing in liberty_groups(pins[output[0]], "timing"):
                related = re.search(r"related_pin\s*:\s*\"?(\w+)", timing)
                if related and related.group(1) == clock[0]:
                    table = rise_table(timing, variables)
                    if table:
                        break
            require(table, f"gate cell {cell} in {path} has no {clock[0]} to {output[0]} cell_rise table")
            cells[cell] = {"kind": kind.group(1), "delay": table}
    return cells


def buffer_cell(paths, cell):
    """Read a buffer's input pin capacitance and its rise delay table."""
    for path in paths:
        text, variables = liberty_text(path)
        for name, body in liberty_groups(text, "cell"):
            if name != cell:
                continue
            pins = dict(liberty_groups(body, "pin"))
            inputs = [pin for pin in pins.values() if re.search(r"direction\s*:\s*\"?input", pin)]
            outputs = [pin for pin in pins.values() if re.search(r"direction\s*:\s*\"?output", pin)]
            require(len(inputs) == 1 and len(outputs) == 1, f"buffer {cell} in {path} is not a one-input buffer")
            capacitance = re.search(r"\bcapacitance\s*:\s*([0-9.eE+-]+)", inputs[0])
            require(capacitance, f"buffer {cell} in {path} gives no input capacitance")
            for timing_name, timing in liberty_groups(outputs[0], "timing"):
                table = rise_table(timing, variables)
                if table:
                    return float(capacitance.group(1)), table
            raise Failure(f"buffer {cell} in {path} has no cell_rise table")
    raise Failure(f"buffer {cell} is in none of {', '.join(paths)}")


def chain_step(paths, cell):
    """One chain step: the buffer driving its own input at the transition a chain of them settles to, with the
    tables extrapolated past their edges as the timer reads them ("Models and decisions", "Cell figures")."""
    for path in paths:
        text, variables = liberty_text(path)
        for name, body in liberty_groups(text, "cell"):
            if name != cell:
                continue
            pins = dict(liberty_groups(body, "pin"))
            inputs = [pin for pin in pins.values() if re.search(r"direction\s*:\s*\"?input", pin)]
            outputs = [pin for pin in pins.values() if re.search(r"direction\s*:\s*\"?output", pin)]
            require(len(inputs) == 1 and len(outputs) == 1, f"buffer {cell} in {path} is not a one-input buffer")
            capacitance = float(re.search(r"\bcapacitance\s*:\s*([0-9.eE+-]+)", inputs[0]).group(1))
            for timing_name, timing in liberty_groups(outputs[0], "timing"):
                delay = rise_table(timing, variables)
                transition = rise_table(timing, variables, "rise_transition")
                if delay and transition:
                    slew = 0.0
                    for _ in range(4):
                        slew = table_extrapolate(transition, slew, capacitance)
                    return table_extrapolate(delay, slew, capacitance)
            raise Failure(f"buffer {cell} in {path} has no cell_rise and rise_transition tables")
    raise Failure(f"buffer {cell} is in none of {', '.join(paths)}")


def table_extrapolate(table, slew, load):
    """Bilinear interpolation that extrapolates linearly past the table's edges."""
    slews, loads, values = table

    def bracket(axis, value):
        index = 0
        while index < len(axis) - 2 and value > axis[index + 1]:
            index += 1
        return index, (value - axis[index]) / (axis[index + 1] - axis[index])

    row, across = bracket(slews, slew)
    column, down = bracket(loads, load)
    low = values[row][column] * (1 - down) + values[row][column + 1] * down
    high = values[row + 1][column] * (1 - down) + values[row + 1][column + 1] * down
    return low * (1 - across) + high * across


def table_lookup(table, slew, load):
    """Bilinear interpolation, clamped at the table's edges."""
    slews, loads, values = table

    def bracket(axis, value):
        value = min(max(value, axis[0]), axis[-1])
        for index in range(len(axis) - 1):
            if value <= axis[index + 1]:
                return index, (value - axis[index]) / (axis[index + 1] - axis[index])
        return len(axis) - 2, 1.0

    row, across = bracket(slews, slew)
    column, down = bracket(loads, load)
    low = values[row][column] * (1 - down) + values[row][column + 1] * down
    high = values[row + 1][column] * (1 - down) + values[row + 1][column + 1] * down
    return low * (1 - across) + high * across


def gate_load(exported, mode, gate):
    """Bounds on a gate's output load: its sinks' pins alone, and with a generous Steiner wire over them."""
    sinks = [fields for fields in select(exported, "sink") if fields[0] == mode and fields[1] == gate]
    require(sinks, f"gate {gate} has no sinks in mode {mode}")
    slow = [fields[0] for fields in select(exported, "corner") if fields[1] == "slow"][0]
    capacitance = float([fields for fields in select(exported, "wire") if fields[0] == slow][0][2])
    location = [fields for fields in select(exported, "gate") if fields[0] == gate][0]
    xs = [float(fields[5]) for fields in sinks] + [float(location[2])]
    ys = [float(fields[6]) for fields in sinks] + [float(location[3])]
    pins = sum(float(fields[7]) for fields in sinks)
    wire = (max(xs) - min(xs) + max(ys) - min(ys)) * max(1.0, math.sqrt(len(sinks))) * capacitance
    return pins, pins + wire


# Format

def check_format(context, case, line_numbers, words):
    context.decide_ok("one_gate", f"{case}_base")
    export = context.expand(case)
    status, output, decision = context.decide(export)
    require(status == 1, f"{case}: decide exited {status}, expected 1:\n{output}")
    require(export.name in output, f"{case}: message does not name the file {export.name}:\n{output}")
    require(any(re.search(rf"(line\s*|:){number}\b", output) for number in line_numbers),
            f"{case}: message gives no line number {' or '.join(map(str, line_numbers))}:\n{output}")
    for word in words:
        require(word in output, f"{case}: message does not name '{word}':\n{output}")
    require(not decision.exists(), f"{case}: a decision file was written for a bad export")


def test_format_version(context):
    check_format(context, "format_version", [1], [])

    # Versions 1 and 2 give no fastest enable slack and are refused by name ("Exchange files", section "Conventions")
    for version in (1, 2):
        case = f"format_version_{version}"
        export = context.expand("one_gate", case)
        export.write_text(export.read_text().replace("regate-export 3\n", f"regate-export {version}\n", 1))
        status, output, decision = context.decide(export)
        require(status == 1, f"{case}: decide exited {status}, expected 1:\n{output}")
        require(re.search(rf"{re.escape(export.name)}:1\b", output) and f"version {version} is no longer read" in output,
                f"{case}: the message does not name the file, line 1 and the old version:\n{output}")
        require(not decision.exists(), f"{case}: a decision file was written for a version {version} export")


def test_format_unknown(context):
    check_format(context, "format_unknown", [38], ["register"])


def test_format_truncated(context):
    lines = len((context.cases / "format_truncated.txt").read_text().splitlines())
    check_format(context, "format_truncated", [lines, lines + 1], [])


# Every case

REFUSED_CASES = {"format_version", "format_unknown", "format_truncated"}


def test_row_actions(context):
    # Every case that decides is held to check_common, whose row rules no single test covers on every case. A case
    # that can't be decided fails here, and so does a sweep that never meets both a clone and a resize row.
    cases = sorted(path.stem for path in context.cases.glob("*.txt") if path.stem not in REFUSED_CASES)
    require(cases, f"no engine cases in {context.cases}")
    failures = []
    actions = set()
    for case in cases:
        try:
            _, decided = context.decide_ok(case)
            actions |= {fields[1] for fields in select(decided, "row")}
        except Failure as failure:
            failures.append(str(failure))
    for action in ("clone", "resize"):
        if action not in actions:
            failures.append(f"no decision of the {len(cases)} cases holds a {action} row, so its clone count rule "
                            f"was never applied")
    require(not failures, "\n".join(failures))


def test_row_actions_moves(context):
    # A family whose only edit moves its registers keeps no clone, so its gate reads resize ("Exchange files", section
    # "Actions and reasons"). The hand-written decision gives gx's row as keep, which the row check must report, and
    # passes once that row reads resize.
    label = "row actions moves"
    folder = Path(__file__).resolve().parents[1] / "cases" / "row_actions"
    export, decision = folder / "export.txt", folder / "moves_only.decision"
    for path in (export, decision):
        require(path.is_file(), f"{label}: {path} is missing")
    exported = read_records(export)
    text = decision.read_text()
    kept, resized = "row gx keep meets 1 0 4\n", "row gx resize edited 1 0 4\n"
    require(text.count(kept) == 1, f"{label}: {decision.name} no longer holds the line {kept.strip()!r}")

    # The case still moves gx's registers and nothing else of gx
    written = read_decision(decision)
    others = [" ".join([keyword] + fields) for keyword in ("clone", "resize", "place")
              for fields in select(written, keyword) if "gx" in fields[:2]]
    require(not others, f"{label}: {decision.name} edits gx by {'; '.join(others)}, not by register moves alone")
    owners = register_owners(exported, written, label)
    expected = {"x0": {"gx"}, "x3": {"gx"}, "y0": {"gy"}, "y1": {"gy"}}
    require(owners == expected,
            f"{label}: the moves are given to {owners}, expected {expected} (y0 and y1 through gy's clone)")

    # Row keep is reported
    try:
        check_common(exported, written, label)
        caught = None
    except Failure as failure:
        caught = str(failure)
    reason = "moves of its registers x0, x3, so it reads resize"
    require(caught and kept.strip() in caught and reason in caught,
            f"{label}: {decision.name} with {kept.strip()!r} was "
            f"{'passed' if caught is None else 'reported for another reason: ' + caught}")
    print(f"{decision.name} as written is reported: {caught}")

    # Row resize passes
    context.work.mkdir(parents=True, exist_ok=True)
    corrected = context.work / "moves_only_resize.decision"
    corrected.write_text(text.replace(kept, resized))
    check_common(exported, read_decision(corrected), f"{label} ({corrected.name})")


# Decisions

def test_r4_two_roots(context):
    exported, decided = context.decide_ok("r4_two_roots")
    require(clones_of(decided, "g1"),
            "r4: g1 was not cloned, so no leaf clone shortens the core root and R4 is not exercised")
    deepest = {(fields[0], fields[1]): fields for fields in select(decided, "deepest")}
    owner = clock_roots(exported, "host")
    core = deepest.get(("host", "cmux/Y"))
    require(core, "r4: no deepest record for root cmux/Y in mode host")
    require(float(core[3]) < float(core[2]),
            f"r4: cloning g1 did not lower the core root's deepest arrival ({core[2]} -> {core[3]})")
    xpredicts = {(fields[0], fields[1], fields[2], fields[3]): fields for fields in select(decided, "xpredict")}
    xpaths = [fields for fields in select(exported, "xpath") if fields[0] == "host"]
    roles = {fields[0]: fields[1] for fields in select(exported, "corner")}
    corners = {fields[0]: fields[2] for fields in select(exported, "scene")}
    for mode, scene, launch, capture, setup, hold in xpaths:
        predicted = xpredicts.get((mode, scene, launch, capture))
        require(predicted, f"r4: no xpredict for the path {launch} -> {capture} in {scene}")
        shift = 0.0
        tolerance = resolution(predicted[4]) + resolution(predicted[5])
        for end, sign in ((capture, 1.0), (launch, -1.0)):
            record = deepest.get((mode, owner[end]))
            require(record, f"r4: no deepest record for root {owner[end]} in mode {mode}")
            shift += sign * (float(record[3]) - float(record[2]))
            tolerance += resolution(record[2]) + resolution(record[3])
        moved = float(predicted[5]) - float(predicted[4])

        # A deepest record carries one arrival for each mode, the setup corner's, so
        # only slow scenes can be held to it exactly. Other scenes must move the same way.
        if roles[corners[scene]] == "slow":
            require(abs(moved - shift) <= tolerance,
                    f"r4: path {launch} -> {capture} in {scene} moved by {moved:.3f} ps, but the deepest "
                    f"arrivals of its roots moved it by {shift:.3f} ps")
        else:
            require(moved * shift > 0,
                    f"r4: path {launch} -> {capture} in {scene} moved by {moved:.3f} ps, against the "
                    f"{shift:.3f} ps that the deepest arrivals of its roots give")


def test_r5_nest(context):
    exported, decided = context.decide_ok("r5_nest")
    rows = rows_by_gate(decided)
    require(rows["top"][2] != "unfixable" and not any(fields[0] == "top" for fields in select(decided, "unfixable")),
            "r5: the top gate was reported unfixable although cloning the gates below it fixes it")
    for gate in ("row", "leaf"):
        require(rows[gate][1] == "clone", f"r5: gate {gate} has action {rows[gate][1]}, expected clone")
    top = {"top"} | {fields[0] for fields in clones_of(decided, "top")}
    predictions = [fields for fields in select(decided, "predict") if fields[0] in top and fields[1] == "func_ss"]
    require(predictions, "r5: no predicted enable slack for the top gate or its clones in func_ss")
    for gate, scene, before, after in predictions:
        require(float(after) >= 0, f"r5: {gate} is predicted to fail in {scene} ({after} ps) after the edit")


def test_subtree_wire(context):
    exported, decided = context.decide_ok("r5_nest")
    slow = [fields[0] for fields in select(exported, "corner") if fields[1] == "slow"][0]
    wire = [fields for fields in select(exported, "wire") if fields[0] == slow][0]
    resistance, capacitance = float(wire[1]), float(wire[2])
    sinks = [fields for fields in select(exported, "sink") if fields[1] == "leaf"]
    xs = [float(fields[5]) for fields in sinks]
    ys = [float(fields[6]) for fields in sinks]
    half_perimeter = max(xs) - min(xs) + max(ys) - min(ys)
    elmore = 0.5 * resistance * capacitance * half_perimeter ** 2 * 1e-3
    diameter = float(select(exported, "tree")[0][2])
    require(half_perimeter > diameter, "subtree wire: the case's sinks no longer spread beyond one cluster diameter")
    latency = [fields for fields in select(decided, "latency")
               if fields[0] == "func" and fields[1] == "leaf" and fields[2] == "before"]
    require(latency, "subtree wire: no latency record for leaf before the edit")
    delay = float(latency[0][4]) - float(latency[0][3])
    require(0 < delay < elmore,
            f"subtree wire: leaf's predicted subtree delay is {delay:.3f} ps; its {len(sinks)} sinks spread over "
            f"{half_perimeter:.3f} um, beyond the cluster diameter {diameter:g} um, so the tree builder buffers them "
            f"and the delay must lie below the unbuffered wire's Elmore delay {elmore:.3f} ps")


def test_r5_unfixable(context):
    exported, decided = context.decide_ok("r5_unfixable")
    rows = rows_by_gate(decided)
    require(rows["top"][1:3] == ["keep", "unfixable"],
            f"r5 counter-case: the top gate's row is {' '.join(rows['top'])}, expected keep unfixable")
    arithmetic = [fields[2] for fields in select(decided, "unfixable") if fields[0] == "top"]
    require(arithmetic, "r5 counter-case: no unfixable record for the top gate")
    require(re.search(r"\d", arithmetic[0]), f"r5 counter-case: the unfixable record has no figures: '{arithmetic[0]}'")


def test_clock_logic(context):
    exported, decided = context.decide_ok("clock_inverter_mux")
    require(not same_family(decided, "a", "b"), "clock logic: a (clk) and b (inverted clk) ended in one family")
    rows = rows_by_gate(decided)
    require(not ({rows["a"][1], rows["b"][1]} & {"merge", "merged"} and rows["a"][3] == rows["b"][3]),
            "clock logic: a and b share a family id in their rows")
    sinks = {}
    for fields in select(exported, "sink"):
        sinks.setdefault(fields[1], set()).add(fields[3])
    reach = {"a": {"a"} | {fields[0] for fields in clones_of(decided, "a")},
             "b": {"b"} | {fields[0] for fields in clones_of(decided, "b")}}
    for instance, pin, parent in select(decided, "connect"):
        for gate, other in (("a", "b"), ("b", "a")):
            require(not (instance in sinks[gate] and parent in reach[other]),
                    f"clock logic: {instance}, a sink of {gate}, was connected to {parent} of {other}")
    require(clones_of(decided, "p"),
            "clock logic: p was not cloned, so the check on the sinks below the mux is not exercised")
    below = sinks["cmux/Y"]
    for instance, pin, parent in select(decided, "connect"):
        require(instance not in below, f"clock logic: {instance}, below the clock mux, was connected to {parent}")


def test_far_members(context):
    exported, decided = context.decide_ok("far_members")
    listed = [fields[0] for fields in select(decided, "unfixable")]
    require(not listed, f"far members: {', '.join(listed)} reported unfixable")
    for gate, row in rows_by_gate(decided).items():
        require(row[2] != "unfixable", f"far members: {gate} has reason unfixable")
    for gate, scene, before, after in select(decided, "predict"):
        require(float(after) >= 0, f"far members: {gate} is predicted to fail in {scene} ({after} ps)")
    east = []
    for clone in clones_of(decided, "fa") + clones_of(decided, "fb"):
        x, y = clone_location(decided, clone)
        expected = "fb" if x > 150 else "fa"
        require(clone[5] == expected,
                f"far members: clone {clone[0]} at x {x:.3f} takes {clone[5]}'s enable net, expected {expected}'s")
        if x > 150:
            east.append(clone[0])
    if same_family(decided, "fa", "fb"):
        require(east, "far members: fa and fb merged, but no clone near fb takes en_b")


def test_tie_test_enable(context):
    exported, decided = context.decide_ok("tie_test_enable")
    require(same_family(decided, "ta", "tb"), "m1: ta and tb (both tie0) were not merged into one family")
    rows = rows_by_gate(decided)
    require(sorted([rows["ta"][1], rows["tb"][1]]) == ["merge", "merged"],
            f"m1: ta and tb have actions {rows['ta'][1]} and {rows['tb'][1]}, expected merge and merged")
    for first, second in (("tc", "td"), ("tc", "ta"), ("tc", "tb"), ("td", "ta"), ("td", "tb")):
        require(not same_family(decided, first, second),
                f"m1: {first} and {second} have different test-enable signals but share a family")


def test_equivalence(context):
    exported, decided = context.decide_ok("equivalence")
    require(same_family(decided, "qa", "qb"), "equivalence: qa and qb (De Morgan forms) were not merged")
    for other in ("qa", "qb"):
        require(not same_family(decided, "qc", other),
                f"equivalence: qc differs from {other} on one minterm but shares its family")
    rows = rows_by_gate(decided)
    require(rows["qc"][1] not in ("merge", "merged"), f"equivalence: qc has action {rows['qc'][1]}")


def test_rows_fixed_stuck(context):
    exported, decided = context.decide_ok("rows_fixed_stuck")
    rows = rows_by_gate(decided)
    for gate, reason in (("gd", "fixed_dont_touch"), ("gg", "fixed_generated"), ("gk", "fixed_kind"),
                         ("gn", "not_clocked")):
        require(rows[gate][1:3] == ["keep", reason],
                f"fixed: {gate}'s row is {' '.join(rows[gate])}, expected keep {reason}")
    fixed = {"gd", "gg", "gk"}
    for keyword, position in (("clone", 1), ("resize", 0), ("remove", 0), ("place", 0), ("connect", 2)):
        for fields in select(decided, keyword):
            require(fields[position] not in fixed, f"fixed: {keyword} {' '.join(fields)} edits a fixed gate")
    for members in families(decided):
        require(not (members & fixed) or len(members) == 1, f"fixed: family {sorted(members)} holds a fixed gate")
    sinks = {fields[3] for fields in select(exported, "sink") if fields[1] in fixed}
    for fields in select(decided, "connect"):
        require(fields[0] not in sinks, f"fixed: {fields[0]}, a sink of a fixed gate, was reconnected")
    moved = {fields[0] for fields in select(decided, "move")}
    for register in ("dw0", "dw1", "de0", "de1"):
        require(register not in moved, f"fixed: {register}, below the dont_touch gate, was moved")
    require(rows["gs"][1] == "clone", f"stuck: gs has action {rows['gs'][1]}, so its registers are never pulled")
    require("st" not in moved, "stuck: register st (margin 1 ps, guard 2 ps) was moved")
    require(any(fields[0] == "st" for fields in select(decided, "stuck")), "stuck: register st is not listed as stuck")


def power_root_record(decided, label):
    """The power mode and the deepest record of its root PORT/clk, as the lower-deepest cases name them."""
    mode = summary_text(decided, "power_mode")
    deepest = {(fields[0], fields[1]): fields for fields in select(decided, "deepest")}
    record = deepest.get((mode, "PORT/clk"))
    require(record, f"{label}: no deepest record for root PORT/clk in mode {mode}")
    return mode, record


def check_lower_deepest(exported, decided, cells):
    mode, record = power_root_record(decided, "lower deepest")
    require(float(record[3]) < float(record[2]),
            f"lower deepest: the deepest arrival of PORT/clk did not fall ({record[2]} -> {record[3]})")
    before, after = summary(decided, "power_before_uw"), summary(decided, "power_after_uw")
    require(after < before, f"lower deepest: predicted clock power did not fall ({before} -> {after} uW)")

    masters = {fields[0]: fields[1] for fields in select(exported, "gate")}
    resized = dict(select(decided, "resize"))
    require("gd" in resized, "lower deepest: the deepest branch's gate gd was not sized up")
    for gate in ("gn", "gs"):
        require(gate not in resized,
                f"lower deepest: {gate}, a shallow branch's gate, was resized to {resized.get(gate)}")

    # Sized up
    rows = rows_by_gate(decided)
    moved = {fields[0] for fields in select(decided, "move")}
    clones = {fields[0]: fields for fields in select(decided, "clone")}
    sinks = {}
    for fields in select(exported, "sink"):
        sinks.setdefault(fields[1], set()).add(fields[3])
    for gate, master in resized.items():
        original = masters[gate] if gate in masters else clones[gate][2]
        owner = gate if gate in masters else clones[gate][1]
        require(master in cells, f"lower deepest: {gate} was resized to {master}, which is no gate cell")
        require(cells[master]["kind"] == cells[original]["kind"],
                f"lower deepest: {gate} was resized from {original} ({cells[original]['kind']}) to {master} "
                f"({cells[master]['kind']}), a cell of another kind")
        for load in gate_load(exported, mode, gate):
            for slew in (10.0, 40.0, 100.0):
                new = table_lookup(cells[master]["delay"], slew, load)
                old = table_lookup(cells[original]["delay"], slew, load)
                require(new < old, f"lower deepest: {gate} was resized from {original} to {master}, which is no "
                                   f"quicker at {load:.2f} fF and {slew:g} ps ({old:.1f} -> {new:.1f} ps)")
        require(rows[owner][1] != "keep", f"lower deepest: {gate} was resized but its row is {' '.join(rows[owner])}")
        if rows[owner][4] == "0":
            members = [family for family in families(decided) if owner in family] or [{owner}]
            pulled = sorted(set().union(*(sinks.get(member, set()) for member in members[0])) & moved)
            require(not pulled,
                    f"lower deepest: {owner}'s family was resized and not cloned, yet its registers "
                    f"{', '.join(pulled)} moved")
    movers = [fields[2] for fields in select(decided, "mover") if fields[:2] == [mode, "PORT/clk"]]
    require(rows["gd"][3] in movers,
            f"lower deepest: no mover record for PORT/clk names gd's family {rows['gd'][3]}")
    check_movers(decided, "lower deepest")

    # Padding in front of the shallow branches
    early, late = latencies(decided, mode, "before"), latencies(decided, mode, "after")
    for gate in ("gn", "gs"):
        require(late[gate][0] < early[gate][0],
                f"lower deepest: the padding in front of {gate} did not fall (clock pin {early[gate][0]} -> "
                f"{late[gate][0]} ps)")


def test_lower_deepest(context):
    exported, decided = context.decide_ok("lower_deepest")
    slow = [fields[0] for fields in select(exported, "corner") if fields[1] == "slow"][0]
    cells = gate_cells([fields[1] for fields in select(exported, "liberty") if fields[0] == slow])
    check_lower_deepest(exported, decided, cells)


def check_lower_deepest_refused(exported, decided):
    mode, record = power_root_record(decided, "lower deepest refused")
    early = latencies(decided, mode, "before")
    resized = [" ".join(fields) for fields in select(decided, "resize")]
    require(not resized, f"lower deepest refused: {'; '.join(resized)} resized although ge, as deep as gd, "
                         f"is dont_touch")
    require(record[2] == record[3],
            f"lower deepest refused: the deepest arrival of PORT/clk moved ({record[2]} -> {record[3]})")

    # Twin within half a padding buffer
    padding = [fields for fields in select(decided, "padding") if fields[:2] == [mode, "gn"] and fields[2] != "0"]
    require(padding, "lower deepest refused: gn no longer gets a padding buffer, so the case can't give its delay")
    buffer = float(padding[0][3]) / int(padding[0][2])
    gap = float(record[2]) - early["ge"][1]
    require(0 <= gap < buffer / 2,
            f"lower deepest refused: ge arrives {gap:.3f} ps below W, no longer within half a padding buffer "
            f"({buffer / 2:.3f} ps) of the deepest branch")


def test_lower_deepest_refused(context):
    exported, decided = context.decide_ok("lower_deepest_refused")
    check_lower_deepest_refused(exported, decided)


def predictions(decided):
    return {(fields[0], fields[1]): (float(fields[2]), float(fields[3])) for fields in select(decided, "predict")}


def check_lower_deepest_depths(decided, step, guard):
    mode, record = power_root_record(decided, "lower deepest depths")
    resized = dict(select(decided, "resize"))
    for gate in ("gt", "gc"):
        require(gate in resized, f"lower deepest depths: {gate} was not sized up, so no step took both depths of the "
                                 f"deepest branch (resizes: {resized or 'none'})")
    require("gs" not in resized, f"lower deepest depths: gs, a dont_touch gate, was resized to {resized.get('gs')}")
    rows = rows_by_gate(decided)
    grouped = [set(fields[1:]) for fields in select(decided, "group")]
    require({rows["gt"][3], rows["gc"][3]} in grouped,
            f"lower deepest depths: the families of gt and gc form no group of their own "
            f"(groups: {[sorted(group) for group in grouped] or 'none'})")

    # Fall of W against gs's spare
    # gs's register arrives spare ps short of W behind whole chain steps. A fall of W below d - guard_ps that takes
    # gs's step costs its enable more than guard_ps, and a fall of d + spare or more takes a second step.
    deepest_before, deepest_after = float(record[2]), float(record[3])
    fall = deepest_before - deepest_after
    early, late = latencies(decided, mode, "before"), latencies(decided, mode, "after")
    spare = deepest_before - early["gs"][1]
    require(0 < spare < step, f"lower deepest depths: gs's register arrives {spare:.3f} ps short of W, so the case "
                              f"no longer gives it part of a chain step to spare")
    require(step - guard <= fall < step + spare,
            f"lower deepest depths: W fell by {fall:.3f} ps, outside [{step - guard:.3f}, {step + spare:.3f}) ps, where "
            f"gs loses exactly one chain step and its enable no more than guard_ps")
    moved = early["gs"][0] - late["gs"][0]
    require(abs(moved - step) <= 2 * resolution(record[2]),
            f"lower deepest depths: gs's clock pin moved by {moved:.3f} ps, not by one chain step ({step:.3f} ps)")

    # gs's enable
    # No derates here, so the enable gains what W falls less the step that gs's clock pin moves
    predicted = predictions(decided)
    require(("gs", "func_ss") in predicted, "lower deepest depths: no predict record for gs in func_ss")
    before, after = predicted[("gs", "func_ss")]
    require(before < guard, f"lower deepest depths: gs's enable starts at {before} ps, so the harm rule does not bind it")
    require(abs((after - before) - (fall - step)) <= 0.01,
            f"lower deepest depths: gs's enable moved by {after - before:.3f} ps, expected W's fall less one step, "
            f"{fall - step:.3f} ps")
    power = [summary(decided, f"power_{state}_uw") for state in ("before", "after")]
    require(power[1] < power[0], f"lower deepest depths: predicted clock power did not fall ({power[0]} -> {power[1]} uW)")


def check_lower_deepest_depths_fixed(decided):
    mode, record = power_root_record(decided, "lower deepest depths, gt fixed")
    resized = [" ".join(fields) for fields in select(decided, "resize")]
    require(not resized, f"lower deepest depths, gt fixed: {'; '.join(resized)} taken, although gc alone lowers W by "
                         f"less than d - guard_ps and costs gs's enable its chain step")
    require(record[2] == record[3],
            f"lower deepest depths, gt fixed: the deepest arrival of PORT/clk moved ({record[2]} -> {record[3]})")


def test_lower_deepest_depths(context):
    # Sizing either depth of the deepest branch alone costs the failing enable of gs a chain step and more than
    # guard_ps, and the two together make up the step ("Models and decisions", section "Decisions", step 5).
    exported, decided = context.decide_ok("lower_deepest_depths")
    slow = [fields[0] for fields in select(exported, "corner") if fields[1] == "slow"][0]
    libraries = [fields[1] for fields in select(exported, "liberty") if fields[0] == slow]
    tree_buffer = select(exported, "tree")[0][0]
    guard = float([fields[1] for fields in select(exported, "option") if fields[0] == "guard_ps"][0])
    check_lower_deepest_depths(decided, chain_step(libraries, tree_buffer), guard)

    # With gt dont_touch only gc can be sized, and each of its cells alone is refused
    decided = context.decide_variant("lower_deepest_depths", "lower_deepest_depths_fixed",
                                     "gate gt ICGx1_ASAP7_75t_R 96.000 103.000 0 - ",
                                     "gate gt ICGx1_ASAP7_75t_R 96.000 103.000 1 dont_touch ",
                                     "lower deepest depths, gt fixed")
    check_lower_deepest_depths_fixed(decided)


def check_lower_deepest_padded(decided, step):
    mode, record = power_root_record(decided, "lower deepest padded")
    early = latencies(decided, mode, "before")
    deepest_arrival = float(record[2])
    require(abs(early["gd"][1] - deepest_arrival) <= resolution(record[2]),
            f"lower deepest padded: gd's sinks arrive at {early['gd'][1]} ps, so gd's branch is no longer the "
            f"deepest ({record[2]} ps)")

    # One padding buffer in front of gn
    # Gates gd and gn hang from the same root and gd's branch is the deepest, so gn's clock pin is later than
    # gd's only by its padding.
    padding = early["gn"][0] - early["gd"][0]
    require(abs(padding - step) <= 2 * resolution(record[2]),
            f"lower deepest padded: gn's padding of {padding:.3f} ps is not one chain step ({step:.3f} ps at the "
            f"slow corner)")
    padded_gap = deepest_arrival - early["gn"][1]
    natural_gap = padded_gap + padding
    require(natural_gap > padding / 2 and 0 <= padded_gap < padding / 2,
            f"lower deepest padded: gn's branch arrives {natural_gap:.3f} ps below W on its own and "
            f"{padded_gap:.3f} ps below with its padding buffer, so the case no longer puts only its padded "
            f"arrival within half a buffer ({padding / 2:.3f} ps) of W")

    # Shallow branches left alone
    clones = {fields[0]: fields[1] for fields in select(decided, "clone")}
    for gate, master in select(decided, "resize"):
        original = clones.get(gate, gate)
        if original in ("gn", "gs"):
            own = deepest_arrival - early[original][1] + early[original][0] - early["gd"][0]
            raise Failure(f"lower deepest padded: resize {gate} {master} sizes up {original}'s branch, which "
                          f"arrives {own:.3f} ps below W on its own and is not a deepest branch")
    rows = rows_by_gate(decided)
    shallow = {rows[gate][3]: gate for gate in ("gn", "gs")}
    for fields in select(decided, "mover"):
        require(fields[2] not in shallow,
                f"lower deepest padded: mover {' '.join(fields)} blames {shallow.get(fields[2])}'s family, "
                f"which no edit of the step touched")


def test_lower_deepest_padded(context):
    exported, decided = context.decide_ok("lower_deepest_padded")
    slow = [fields[0] for fields in select(exported, "corner") if fields[1] == "slow"][0]
    libraries = [fields[1] for fields in select(exported, "liberty") if fields[0] == slow]
    tree_buffer = select(exported, "tree")[0][0]
    check_lower_deepest_padded(decided, chain_step(libraries, tree_buffer))
    check_lower_deepest(exported, decided, gate_cells(libraries))


# From the case's comment: W of PORT/clk and gd's subtree delay before and after, at the slow corner
SUBTREE_DEEPEST = (222.03, 221.37)
SUBTREE_DELAY = (96.94, 96.28)


def test_lower_deepest_subtree(context):
    # gd's only load is its root buffer, where ICGx3 is slower than ICGx2 on its own arc but quicker through the
    # transition it hands the buffer ("Models and decisions", section "Decisions", step 5)
    label = "lower deepest subtree"
    exported, decided = context.decide_ok("lower_deepest_subtree")
    slow = [fields[0] for fields in select(exported, "corner") if fields[1] == "slow"][0]
    libraries = [fields[1] for fields in select(exported, "liberty") if fields[0] == slow]
    tree_buffer = select(exported, "tree")[0][0]
    cells = gate_cells(libraries)
    load = buffer_cell(libraries, tree_buffer)[0]
    original, expected = "ICGx2_ASAP7_75t_R", "ICGx3_ASAP7_75t_R"
    own = {cell: table_extrapolate(cells[cell]["delay"], CLOCK_PIN_TRANSITION, load) for cell in (original, expected)}
    require(own[expected] > own[original],
            f"{label}: {expected} takes {own[expected]:.2f} ps on its own arc at {load:.2f} fF against {original}'s "
            f"{own[original]:.2f} ps, so the case no longer tells the arc from the subtree")

    # Sized by the subtree
    resized = dict(select(decided, "resize"))
    require(resized == {"gd": expected},
            f"{label}: the resizes are {resized or 'none'}, where the subtree behind the root buffer takes gd to "
            f"{expected} and leaves gs alone")
    rows = rows_by_gate(decided)
    require(rows["gd"][1] != "keep" and rows["gd"][2] == "edited",
            f"{label}: gd was resized but its row is {' '.join(rows['gd'])}")

    # Deepest arrival and gd's subtree
    mode, record = power_root_record(decided, label)
    for index, state in enumerate(("before", "after")):
        deepest = float(record[2 + index])
        require(abs(deepest - SUBTREE_DEEPEST[index]) <= 0.01,
                f"{label}: W of PORT/clk is {deepest:.3f} ps {state} the step, where the case's comment gives "
                f"{SUBTREE_DEEPEST[index]} ps")
        pin, sinks = latencies(decided, mode, state)["gd"]
        require(abs(sinks - pin - SUBTREE_DELAY[index]) <= 0.01,
                f"{label}: gd's subtree takes {sinks - pin:.3f} ps {state} the step, where the case's comment gives "
                f"{SUBTREE_DELAY[index]} ps")

    # gs's chain step
    step = chain_step(libraries, tree_buffer)
    early, late = latencies(decided, mode, "before"), latencies(decided, mode, "after")
    moved = early["gs"][0] - late["gs"][0]
    require(abs(moved - step) <= 2 * resolution(record[2]),
            f"{label}: gs's clock pin moved by {moved:.3f} ps, not by its one chain step ({step:.3f} ps)")
    before, after = summary(decided, "power_before_uw"), summary(decided, "power_after_uw")
    require(after < before, f"{label}: predicted clock power did not fall ({before} -> {after} uW)")


# From the case's comment: W of PORT/clk before and after either step, the clock pins of g1 and g2 before, the
# ideal enable slack of g1 and g2, and the predicted power after each step
ENABLES_DEEPEST = (341.91, 331.64)
ENABLES_PIN = 231.88
ENABLES_IDEAL = 107.0
ENABLES_POWER = {"replicas": 191.78, "parent": 191.55}


def check_lower_deepest_enables(decided, label, expected, power):
    resized = dict(select(decided, "resize"))
    require(resized == expected, f"{label}: the resizes are {resized or 'none'}, expected {expected}")
    mode, record = power_root_record(decided, label)
    for index, state in enumerate(("before", "after")):
        require(abs(float(record[2 + index]) - ENABLES_DEEPEST[index]) <= 0.01,
                f"{label}: W of PORT/clk is {record[2 + index]} ps {state} the step, where the case's comment gives "
                f"{ENABLES_DEEPEST[index]} ps")
    after = summary(decided, "power_after_uw")
    require(abs(after - power) <= 0.01,
            f"{label}: predicted power after the step is {after} uW, where the case's comment gives {power} uW")
    check_movers(decided, label)


def test_lower_deepest_enables(context):
    # Sizing the parent gt lowers W as far as sizing its replicas g1 and g2 and costs less power, but only the
    # replicas' own cells shorten their D(g), so the step takes the combination that leaves the fewest enables
    # failing ("Models and decisions", section "Decisions", step 5)
    label = "lower deepest enables"
    exported, decided = context.decide_ok("lower_deepest_enables")
    check_lower_deepest_enables(decided, label, {"g1": "ICGx2_ASAP7_75t_R", "g2": "ICGx2_ASAP7_75t_R"},
                                ENABLES_POWER["replicas"])
    mode, record = power_root_record(decided, label)
    early, late = latencies(decided, mode, "before"), latencies(decided, mode, "after")
    predicted = predictions(decided)
    for gate in ("g1", "g2"):
        require(abs(early[gate][0] - ENABLES_PIN) <= 0.01 and abs(late[gate][0] - ENABLES_PIN) <= 0.01,
                f"{label}: {gate}'s clock pin arrives at {early[gate][0]} and {late[gate][0]} ps, where the case's "
                f"comment keeps it at {ENABLES_PIN} ps")
        for index, state in enumerate(("before", "after")):
            expected = ENABLES_IDEAL - (ENABLES_DEEPEST[index] - ENABLES_PIN)
            slack = predicted[(gate, "func_ss")][index]
            require(abs(slack - expected) <= 0.01,
                    f"{label}: {gate}'s enable is predicted at {slack} ps {state} the step, where the case's comment "
                    f"gives {ENABLES_IDEAL} - ({ENABLES_DEEPEST[index]} - {ENABLES_PIN}) = {expected:.2f} ps")
    require(summary(decided, "failing_gates_before") == 2 and summary(decided, "failing_gates_after") == 0,
            f"{label}: failing gates {summary_text(decided, 'failing_gates_before')} -> "
            f"{summary_text(decided, 'failing_gates_after')}, expected 2 -> 0")

    # With both enables meeting, no combination leaves fewer failing and the lowest power takes gt alone
    decided = context.decide_variant("lower_deepest_enables", "lower_deepest_enables_meeting",
                                     "enable g1 func_ss 107 100\nfastest g1 func_ss 107\nenable g2 func_ss 107 100\n"
                                     "fastest g2 func_ss 107\n",
                                     "enable g1 func_ss 600 100\nfastest g1 func_ss 600\nenable g2 func_ss 600 100\n"
                                     "fastest g2 func_ss 600\n",
                                     f"{label}, enables meeting")
    check_lower_deepest_enables(decided, f"{label}, enables meeting", {"gt": "ICGx2_ASAP7_75t_R"},
                                ENABLES_POWER["parent"])


# From the case's comment: W of PORT/clk before the step and after each choice, the replicas' subtree delay
# before and after, and their ideal enable slack
COUNT_DEEPEST = {"before": 284.70, "replicas": 273.83, "parents": 274.42}
COUNT_REPLICA_DELAY = (47.26, 36.39)
COUNT_IDEAL = 43.0
COUNT_REPLICAS = ("c1", "c2", "c3", "c4")


def check_lower_deepest_count(decided, label, expected, deepest):
    resized = dict(select(decided, "resize"))
    require(resized == expected, f"{label}: the resizes are {resized or 'none'}, expected {expected}")
    mode, record = power_root_record(decided, label)
    for index, (state, figure) in enumerate((("before", COUNT_DEEPEST["before"]), ("after", deepest))):
        require(abs(float(record[2 + index]) - figure) <= 0.02,
                f"{label}: W of PORT/clk is {record[2 + index]} ps {state} the step, where the case's comment gives "
                f"{figure} ps")
    before, after = summary(decided, "power_before_uw"), summary(decided, "power_after_uw")
    require(after < before, f"{label}: predicted clock power did not fall ({before} -> {after} uW)")
    check_movers(decided, label)
    return after


def test_lower_deepest_count(context):
    # Sizing the parents ga and gb is the lowest power, but only sizing the four replicas below them shortens the
    # replicas' own D(g), so the step takes the combination that leaves the fewest enables failing, and power
    # decides only between equal counts ("Models and decisions", section "Decisions", step 5)
    label = "lower deepest count"
    exported, decided = context.decide_ok("lower_deepest_count")
    replicas = {gate: "ICGx2_ASAP7_75t_R" for gate in COUNT_REPLICAS}
    power = check_lower_deepest_count(decided, label, replicas, COUNT_DEEPEST["replicas"])
    rows = rows_by_gate(decided)
    grouped = [set(fields[1:]) for fields in select(decided, "group")]
    require({rows[gate][3] for gate in COUNT_REPLICAS} in grouped,
            f"{label}: the replicas' families form no group of their own "
            f"(groups: {[sorted(group) for group in grouped] or 'none'})")

    # gp's chain step
    # p0 arrives spare ps short of W behind one step, so every combination takes that step and no other
    mode, record = power_root_record(decided, label)
    early, late = latencies(decided, mode, "before"), latencies(decided, mode, "after")
    spare = float(record[2]) - early["gp"][1]
    require(abs(spare - 4.40) <= 0.02, f"{label}: p0 arrives {spare:.3f} ps short of W, where the case's comment "
                                       f"gives 4.40 ps")
    step = early["gp"][0] - late["gp"][0]
    require(abs(step - 30.75) <= 0.02, f"{label}: gp's clock pin moved by {step:.3f} ps, not by its one chain step")

    # Replicas' enables
    predicted = predictions(decided)
    for gate in COUNT_REPLICAS:
        require((gate, "func_ss") in predicted, f"{label}: no predict record for {gate} in func_ss")
        for index, state in enumerate(("before", "after")):
            delay = float(record[2 + index]) - latencies(decided, mode, state)[gate][0]
            require(abs(delay - COUNT_REPLICA_DELAY[index]) <= 0.02,
                    f"{label}: {gate}'s D(g) is {delay:.3f} ps {state} the step, where the case's comment gives "
                    f"{COUNT_REPLICA_DELAY[index]} ps")
            expected = COUNT_IDEAL - COUNT_REPLICA_DELAY[index]
            slack = predicted[(gate, "func_ss")][index]
            require(abs(slack - expected) <= 0.02,
                    f"{label}: {gate}'s enable is predicted at {slack} ps {state} the step, where the case's comment "
                    f"gives {COUNT_IDEAL} - {COUNT_REPLICA_DELAY[index]} = {expected:.2f} ps")
    require(summary(decided, "failing_gates_before") == 4 and summary(decided, "failing_gates_after") == 0,
            f"{label}: failing gates {summary_text(decided, 'failing_gates_before')} -> "
            f"{summary_text(decided, 'failing_gates_after')}, expected 4 -> 0")

    # Tied count
    # With the replicas failing by more than any fall, every combination leaves four failing and the lowest power
    # takes the parents. That power is below the replicas' choice, which the count alone must have decided.
    decided = context.decide_variant("lower_deepest_count", "lower_deepest_count_tied",
                                     "".join(f"enable {gate} func_ss 43.0 100\nfastest {gate} func_ss 43.0\n"
                                             for gate in COUNT_REPLICAS),
                                     "".join(f"enable {gate} func_ss 10.0 100\nfastest {gate} func_ss 10.0\n"
                                             for gate in COUNT_REPLICAS),
                                     f"{label}, tied count")
    parents = {gate: "ICGx2_ASAP7_75t_R" for gate in ("ga", "gb")}
    lowest = check_lower_deepest_count(decided, f"{label}, tied count", parents, COUNT_DEEPEST["parents"])
    require(summary(decided, "failing_gates_before") == 4 and summary(decided, "failing_gates_after") == 4,
            f"{label}, tied count: failing gates {summary_text(decided, 'failing_gates_before')} -> "
            f"{summary_text(decided, 'failing_gates_after')}, expected 4 -> 4")
    require(lowest < power,
            f"{label}: the parents' combination predicts {lowest} uW against the replicas' {power} uW, so the case "
            f"no longer puts the lower power on the side with more enables failing")


def check_mover(decided):
    rows = rows_by_gate(decided)
    movers = [fields[2] for fields in select(decided, "mover") if fields[:2] == ["host", "cmux/Y"]]
    require(rows["g1"][3] in movers,
            f"mover: no mover record for root cmux/Y in mode host names g1's family {rows['g1'][3]}")
    check_movers(decided, "mover")


def test_mover_pulls(context):
    # A family answers for the arrivals that its own edit or register pulls move ("Exchange files", the mover
    # record), so pulls under one root never list a family of another
    label = "mover pulls"
    exported, decided = context.decide_ok("mover_pulls")
    rows = rows_by_gate(decided)
    moved = {fields[0] for fields in select(decided, "move")}
    deepest = {fields[1]: fields for fields in select(decided, "deepest") if fields[0] == "func"}
    for gate, root, prefix in (("gx", "PORT/clk2", "x"), ("gy", "PORT/clk", "y")):
        require(rows[gate][1] != "keep", f"{label}: {gate} was not edited (row {' '.join(rows[gate])})")
        require(any(register.startswith(prefix) for register in moved),
                f"{label}: no register of {gate} was pulled (moves: {sorted(moved) or 'none'})")
        require(deepest[root][2] != deepest[root][3],
                f"{label}: the deepest arrival of {root} did not move ({deepest[root][2]} -> {deepest[root][3]})")
        movers = sorted(fields[2] for fields in select(decided, "mover") if fields[:2] == ["func", root])
        require(movers == [rows[gate][3]],
                f"{label}: the movers of {root} are families {movers or 'none'}, expected {gate}'s family "
                f"{rows[gate][3]} alone")
    check_movers(decided, label)


def test_mover_families(context):
    # Two families edit below PORT/clk (ga above gb) and one below PORT/clk2 (gc), and each family answers only for
    # the arrivals that its own edit or pulls move ("Exchange files", the mover record)
    label = "mover families"
    exported, decided = context.decide_ok("mover_families")
    rows = rows_by_gate(decided)
    moved = {fields[0] for fields in select(decided, "move")}
    deepest = [fields for fields in select(decided, "deepest") if fields[0] == "func"]
    roots = {fields[1]: fields for fields in deepest}
    for gate in ("ga", "gb", "gc"):
        require(rows[gate][1] != "keep", f"{label}: {gate} was not edited (row {' '.join(rows[gate])})")
    for gate, prefix in (("gb", "b"), ("gc", "c")):
        require(any(register.startswith(prefix) for register in moved),
                f"{label}: no register of {gate} was pulled (moves: {sorted(moved) or 'none'})")
    for root in ("PORT/clk", "PORT/clk2"):
        require(root in roots and roots[root][2] != roots[root][3],
                f"{label}: the deepest arrival of {root} did not move "
                f"({' '.join(roots[root][2:4]) if root in roots else 'no deepest record'})")

    # gb's registers set W of PORT/clk
    early = latencies(decided, "func", "before")
    require(abs(early["gb"][1] - float(roots["PORT/clk"][2])) <= resolution(roots["PORT/clk"][2]),
            f"{label}: gb's sinks arrive at {early['gb'][1]} ps, so gb's branch no longer sets W of PORT/clk "
            f"({roots['PORT/clk'][2]} ps)")

    # Movers by root
    expected = {"PORT/clk2": [rows["gc"][3]], "PORT/clk": sorted({rows["ga"][3], rows["gb"][3]}, key=int)}
    movers = select(decided, "mover")
    for root, families_expected in expected.items():
        listed = [fields[2] for fields in movers if fields[:2] == ["func", root]]
        require(listed == families_expected,
                f"{label}: the movers of {root} are families {listed or 'none'}, expected {families_expected} "
                f"(gc's family {rows['gc'][3]}, ga's {rows['ga'][3]}, gb's {rows['gb'][3]})")
    order = [fields[1] for fields in deepest]
    require([fields[1] for fields in movers] == sorted((fields[1] for fields in movers), key=order.index),
            f"{label}: the mover records do not follow the order of the deepest records ({order})")
    check_movers(decided, label)


def check_mover_held(exported, decided, label):
    rows = rows_by_gate(decided)
    moved = {fields[0] for fields in select(decided, "move")}
    roots = {fields[1]: fields for fields in select(decided, "deepest") if fields[0] == "func"}
    for root in ("PORT/clk", "PORT/clk2"):
        require(root in roots, f"{label}: no deepest record for {root} in mode func")

    # gd untouched
    require(rows["gd"][1:3] == ["keep", "fixed_dont_touch"],
            f"{label}: gd's row is {' '.join(rows['gd'])}, expected keep fixed_dont_touch")
    edited = {fields[0] for keyword in ("resize", "place") for fields in select(decided, keyword)}
    require("gd" not in edited, f"{label}: gd, a dont_touch gate, was resized or placed")
    require(not any(register.startswith("d") for register in moved),
            f"{label}: a register of gd was pulled (moves: {sorted(moved)})")

    # gp and gq edited and pulled
    for gate, prefix in (("gp", "p"), ("gq", "q")):
        require(rows[gate][1] != "keep", f"{label}: {gate} was not edited (row {' '.join(rows[gate])})")
        require(any(register.startswith(prefix) for register in moved),
                f"{label}: no register of {gate} was pulled (moves: {sorted(moved) or 'none'})")

    # gp's leaf buffer stays inside the bounding box of PORT/clk's tree, so the root buffer's load stays
    nodes = {fields[1]: fields for fields in select(exported, "node") if fields[0] == "func"}
    corners = [nodes[name] for name in ("PORT/clk", "gd")]
    xs = sorted(float(fields[4]) for fields in corners)
    ys = sorted(float(fields[5]) for fields in corners)
    places = [fields for fields in select(decided, "place") if fields[0] == "gp"]
    x, y = (float(places[0][1]), float(places[0][2])) if places else (float(nodes["gp"][4]), float(nodes["gp"][5]))
    require(xs[0] < x < xs[1] and ys[0] < y < ys[1],
            f"{label}: gp was placed at ({x}, {y}), outside the bounding box {xs} x {ys} of PORT/clk's tree, so the "
            f"case no longer keeps gd's arrival apart from gp's edit")

    # W of PORT/clk held by gd
    held = roots["PORT/clk"]
    for corner in range(len(held[2:]) // 2):
        before, after = held[2 + 2 * corner], held[3 + 2 * corner]
        require(before == after, f"{label}: the deepest arrival of PORT/clk moved ({' '.join(held[2:])}), although "
                                 f"gd, which sets it, is dont_touch and gp's branch lies below it")
    early = latencies(decided, "func", "before")
    late = latencies(decided, "func", "after")
    window = float(held[2])
    for state, figures in (("before", early), ("after", late)):
        require(abs(figures["gd"][1] - window) <= resolution(held[2]),
                f"{label}: gd's sinks arrive at {figures['gd'][1]} ps {state} the edit, so gd's branch no longer "
                f"sets W of PORT/clk ({held[2]} ps)")
    require(early["gp"][1] < window,
            f"{label}: gp's sinks arrive at {early['gp'][1]} ps at the start, not below W of PORT/clk ({held[2]} ps)")

    # W of PORT/clk2 moved by gq
    require(roots["PORT/clk2"][2] != roots["PORT/clk2"][3],
            f"{label}: the deepest arrival of PORT/clk2 did not move ({' '.join(roots['PORT/clk2'][2:4])})")

    # Movers by root
    expected = {"PORT/clk": [], "PORT/clk2": [rows["gq"][3]]}
    movers = select(decided, "mover")
    for root, families_expected in expected.items():
        listed = [fields[2] for fields in movers if fields[:2] == ["func", root]]
        require(listed == families_expected,
                f"{label}: the movers of {root} are families {listed or 'none'}, expected "
                f"{families_expected or 'none'} (gp's family {rows['gp'][3]}, gq's {rows['gq'][3]})")
    require(all(fields[:2] in (["func", "PORT/clk"], ["func", "PORT/clk2"]) for fields in movers),
            f"{label}: a mover record names another root ({movers})")
    check_movers(decided, label)


def test_mover_held(context):
    # gd, dont_touch, sets W of PORT/clk, and gp's edit and pulls shorten a branch that lies below it, so that W
    # stays and gp's family is no mover. gq alone sets W of PORT/clk2 and its edit moves it ("Exchange files", the
    # mover record: a family is listed only for the roots whose arrival its own pulls move)
    label = "mover held"
    exported, decided = context.decide_ok("mover_held")
    check_mover_held(exported, decided, label)


def test_mover(context):
    exported, decided = context.decide_ok("r4_two_roots")
    check_mover(decided)


def test_determinism(context):
    for case in ("r4_two_roots", "equivalence"):
        first = context.expand(case, f"{case}_first")
        second = context.expand(case, f"{case}_second")
        for export in (first, second):
            status, output, decision = context.decide(export)
            require(status == 0, f"determinism: decide on {case} exited {status}:\n{output}")
        one = (first.parent / "decision.txt").read_bytes()
        two = (second.parent / "decision.txt").read_bytes()
        require(one == two, f"determinism: two runs on {case} gave different decision files")


# Partial edits

EVALUATED_RECORDS = ("latency", "deepest", "padding", "mover")
ROOT_GATES = {"PORT/clk": ("gd", "ge", "gn"), "PORT/clk2": ("gx",)}


def decision_fields(path):
    """Every record of a decision file split into fields, group records included."""
    records = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        keyword = line.split(" ", 1)[0]
        require(keyword in DECISION_RECORDS, f"{path}:{number}: unknown decision record '{keyword}'")
        records.append(line.split(" ", 3) if keyword == "unfixable" else line.split())
    return records


def record_key(fields):
    """What names a figure record: its keyword, mode and instance or root, and for latency its state."""
    return tuple(fields[:4]) if fields[0] == "latency" else tuple(fields[:3])


def figures_close(first, second, tolerance=0.0015):
    """Two records of one key whose figures agree within the tolerance."""
    if record_key(first) != record_key(second) or len(first) != len(second):
        return False
    start = len(record_key(first))
    return all(abs(float(one) - float(two)) <= tolerance for one, two in zip(first[start:], second[start:]))


class GroupCase:
    """The evaluate_group case decided once, with gd and ge joined in one group and gx in its own family."""

    def __init__(self, context):
        self.context = context
        self.export = context.expand("evaluate_group")
        status, output, self.decision = context.decide(self.export)
        require(status == 0, f"decide on evaluate_group exited {status}, expected 0:\n{output}")
        self.records = decision_fields(self.decision)
        check_common(read_records(self.export), [fields for fields in self.records if fields[0] != "group"],
                     "evaluate_group")
        rows = {fields[1]: fields[2:] for fields in self.records if fields[0] == "row"}
        self.family = {gate: rows[gate][2] for gate in ("gd", "ge", "gn", "gx")}
        groups = [fields[2:] for fields in self.records if fields[0] == "group"]
        joined = sorted([self.family["gd"], self.family["ge"]], key=int)
        require(groups == [joined],
                f"evaluate_group: the decision's groups are {groups}, expected one group of gd's and ge's families "
                f"{joined}, so the group drop is not exercised")
        for gate in ("gd", "ge", "gx"):
            require(rows[gate][0] != "keep", f"evaluate_group: {gate} was left alone ({' '.join(rows[gate])}), "
                                             f"so undoing its family changes nothing")
        self.figures = [fields for fields in self.records if fields[0] in EVALUATED_RECORDS]
        self.deepest = {fields[2]: fields for fields in self.records if fields[0] == "deepest"}
        for root in ("PORT/clk", "PORT/clk2"):
            record = self.deepest.get(root)
            require(record and record[3] != record[4],
                    f"evaluate_group: the deepest arrival of {root} did not move in the decision ({record}), so its "
                    f"return can't be seen")

    def run(self, name, dropped, decision=None, export=None):
        """Run evaluate with the given DROPPED text and return its status, messages and OUT path."""
        folder = self.context.work / name
        folder.mkdir(parents=True, exist_ok=True)
        dropped_path = folder / "dropped.txt"
        if dropped is not None:
            dropped_path.write_text(dropped)
        elif dropped_path.exists():
            dropped_path.unlink()
        out = folder / "evaluated.txt"
        if out.exists():
            out.unlink()
        command = [str(self.context.engine), "evaluate", str(export or self.export), str(decision or self.decision),
                   str(dropped_path), str(out)]
        try:
            result = subprocess.run(command, capture_output=True, text=True, timeout=300)
        except subprocess.TimeoutExpired:
            raise Failure(f"regate-engine evaluate for {name} timed out after 300 s")
        return result.returncode, result.stdout + result.stderr, out

    def run_ok(self, name, dropped):
        status, output, out = self.run(name, dropped)
        require(status == 0, f"{name}: evaluate exited {status}, expected 0:\n{output}")
        require(out.is_file(), f"{name}: evaluate exited 0 but wrote no {out.name}")
        lines = [line for line in out.read_text().splitlines() if line.strip() and not line.startswith("#")]
        require(lines and lines[0] == "regate-decision 2", f"{name}: OUT does not start with 'regate-decision 2'")
        require(lines[-1] == "end", f"{name}: OUT does not finish with 'end'")
        records = [line.split() for line in lines[1:-1]]
        for fields in records:
            require(fields[0] in EVALUATED_RECORDS,
                    f"{name}: OUT holds '{' '.join(fields)}', but only latency, deepest, padding and mover records")
        return out, records

    def refused(self, name, dropped, words, decision=None, export=None):
        status, output, out = self.run(name, dropped, decision, export)
        require(status == 1, f"{name}: evaluate exited {status}, expected 1:\n{output}")
        require(not out.exists(), f"{name}: evaluate refused the input but wrote {out.name}")
        for word in words:
            require(word in output, f"{name}: the message does not name '{word}':\n{output}")


def test_evaluate_empty(context):
    # With nothing undone, OUT holds exactly the decision's latency, deepest and padding records, and the mover
    # records of every root whose arrival moved, in the decision's order ("Partial edits"). Every mover record of a
    # decision names a moved root, so OUT is the decision's four kinds of records as written. A DROPPED file of
    # a comment and an empty line is empty too, since such lines are ignored.
    case = GroupCase(context)
    for name, text in (("empty", ""), ("comment_only", "# nothing undone\n\n")):
        out, records = case.run_ok(name, text)
        for index, expected in enumerate(case.figures + [["(none)"]]):
            found = records[index] if index < len(records) else ["(none)"]
            require(found == expected,
                    f"{name}: record {index + 1} of OUT is '{' '.join(found)}', the decision's is '{' '.join(expected)}'")


def check_group_undone(case, name, records, undone_root, kept_root, kept_gate):
    """One root's edits all undone, the other root's edits standing as decided."""
    figures = {record_key(fields): fields for fields in records}
    decided = {record_key(fields): fields for fields in case.figures}

    # Order and records
    # Every original gate keeps its records. The case has no clone, so OUT lists the decision's latency, deepest and
    # padding records in its order, with only the movers filtered.
    expected_order = [record_key(fields) for fields in case.figures if fields[0] != "mover"]
    found_order = [record_key(fields) for fields in records if fields[0] != "mover"]
    require(found_order == expected_order,
            f"{name}: OUT lists {len(found_order)} latency, deepest and padding records, not the decision's "
            f"{len(expected_order)} in its order")

    # Undone root back at the start
    # Every edit below the undone root belongs to the undone families (a resize belongs to the family of the
    # gate's row), so the model of decide applied to the start with the other edits gives that root its start
    # figures, which are the decision's before figures.
    deepest = figures[("deepest", "func", undone_root)]
    require(deepest[3] == case.deepest[undone_root][3],
            f"{name}: the before arrival of {undone_root} is {deepest[3]}, the decision's is {case.deepest[undone_root][3]}")
    require(abs(float(deepest[4]) - float(deepest[3])) <= 0.0015,
            f"{name}: the deepest arrival of {undone_root} is {deepest[4]} ps with its families undone, not its "
            f"start arrival {deepest[3]} ps")
    for gate in ROOT_GATES[undone_root]:
        before = figures[("latency", "func", gate, "before")]
        after = figures[("latency", "func", gate, "after")]
        require(all(abs(float(one) - float(two)) <= 0.0015 for one, two in zip(after[4:], before[4:])),
                f"{name}: {gate}'s latency after is {' '.join(after[4:])}, not its start {' '.join(before[4:])}")

    # Kept root as decided
    # The other root's edits stand and no edit of the undone families reaches its tree, so its figures are the
    # decision's.
    for key in (("deepest", "func", kept_root), ("latency", "func", kept_gate, "after"),
                ("padding", "func", kept_gate)):
        require(figures[key] == decided[key],
                f"{name}: '{' '.join(figures[key])}' differs from the decision's '{' '.join(decided[key])}'")

    # Movers
    # OUT lists the decision's mover records of the families that stay, for the roots whose deepest figures still
    # differ. The undone root is back at its start, so only the kept root's movers remain.
    movers = [fields for fields in records if fields[0] == "mover"]
    expected = [fields for fields in case.figures if fields[0] == "mover" and fields[2] == kept_root]
    require(expected, f"{name}: the decision has no mover record for {kept_root}")
    require(movers == expected,
            f"{name}: OUT's mover records are {[' '.join(fields) for fields in movers]}, expected "
            f"{[' '.join(fields) for fields in expected]}")
    return figures


def test_evaluate_group(context):
    case = GroupCase(context)
    first, second, own = case.family["gd"], case.family["ge"], case.family["gx"]

    # Whole group undone
    # Every family of a named family's group is undone with it, so naming gd's family, ge's family or both
    # undoes the same two families and gives the same OUT.
    out, records = case.run_ok("first_of_group", f"{first}\n")
    for name, text in (("second_of_group", f"{second}\n"), ("whole_group", f"# group\n{first}\n\n{second}\n")):
        other, _ = case.run_ok(name, text)
        require(other.read_bytes() == out.read_bytes(),
                f"{name}: OUT differs from the one with family {first} alone, although both undo the group "
                f"{first} {second}")
    figures = check_group_undone(case, "first_of_group", records, "PORT/clk", "PORT/clk2", "gx")

    # Padding of gn back
    # Before the edit gd's branch sets W unpadded and gn hangs from the same root, so gn's clock pin is later than
    # gd's only by its padding. With the group undone that padding must come back.
    early = {fields[2]: float(fields[4]) for fields in records if fields[0] == "latency" and fields[3] == "before"}
    padding = figures[("padding", "func", "gn")]
    expected = early["gn"] - early["gd"]
    require(int(padding[3]) >= 1 and abs(float(padding[4]) - expected) <= 0.002,
            f"first_of_group: gn's padding is {padding[3]} buffers and {padding[4]} ps with the group undone, expected "
            f"at least one buffer and the {expected:.3f} ps by which its clock pin trails gd's at the start")

    # Own family undone
    # gx's family is in no group, so naming it undoes gx alone and leaves the group's step standing.
    out, records = case.run_ok("own_family", f"{own}\n")
    check_group_undone(case, "own_family", records, "PORT/clk2", "PORT/clk", "gd")


def test_evaluate_foreign(context):
    case = GroupCase(context)
    text = case.decision.read_text()

    # Figures off by 0.003 ps
    # Each written figure is within 0.0005 ps of the engine's own, so one changed by 0.003 ps is more than 0.0015 ps
    # away and names its record, whichever of latency, deepest and padding it is.
    # The slow corner's figures come first in a latency or deepest record, each other corner's after them.
    for kind, pattern in (("latency", r"^(latency func ge after \S+ )(\S+)(?= |$)"),
                          ("deepest", r"^(deepest func PORT/clk2 \S+ )(\S+)(?= |$)"),
                          ("padding", r"^(padding func gn \S+ )(\S+)$")):
        match = re.search(pattern, text, flags=re.M)
        require(match, f"foreign: the decision has no record matching {pattern}")
        changed = f"{match.group(1)}{float(match.group(2)) + 0.003:.3f}"
        folder = context.work / f"changed_{kind}"
        folder.mkdir(parents=True, exist_ok=True)
        decision = folder / "decision.txt"
        decision.write_text(text[:match.start()] + changed + text[match.end():])
        record = " ".join(match.group(1).split()[:4 if kind == "latency" else 3])
        case.refused(f"changed_{kind}", "", [record], decision=decision)

    # Register moved in the export
    # Moving gd's register d0 10 um further out lengthens gd's branch, the deepest, so its sink arrival in the
    # first latency record changes. evaluate must refuse the pair and name that record.
    folder = context.work / "moved_register"
    folder.mkdir(parents=True, exist_ok=True)
    export = folder / "export.txt"
    moved, count = re.subn(r"^((sink func gd reg d0 CLK|reg d0 \S+) )80\.000 100\.000 ", r"\g<1>70.000 100.000 ",
                           case.export.read_text(), flags=re.M)
    require(count == 2, "foreign: the case no longer has register d0 at 80, 100")
    export.write_text(moved)
    case.refused("moved_register", "", ["latency func gd before"], export=export)


def test_evaluate_unknown_family(context):
    case = GroupCase(context)
    families_listed = {fields[1] for fields in case.records if fields[0] == "family"}

    # Ids that are no family
    # Bad input exits 1 before OUT is written. A gate's name is no family id, and neither is an id past the
    # last family, even when a good id stands beside it.
    unknown = str(max(int(family) for family in families_listed) + 3)
    case.refused("unknown_id", f"{unknown}\n", [unknown])
    case.refused("unknown_beside_known", f"{case.family['gx']}\n{unknown}\n", [unknown])
    case.refused("gate_name", "gd\n", ["gd"])

    # Unreadable DROPPED
    case.refused("missing_dropped", None, ["dropped.txt"])


# Area budget

def liberty_areas(paths):
    areas = {}
    for path in paths:
        text, variables = liberty_text(path)
        for cell, body in liberty_groups(text, "cell"):
            match = re.search(r"\barea\s*:\s*([0-9.eE+-]+)", body)
            if match:
                areas[cell] = float(match.group(1))
    return areas


def edit_area(exported, decided, areas, case):
    """Liberty area that the decision's clones, ties, resizes and removals add."""
    masters = {fields[0]: fields[1] for fields in select(exported, "gate")}
    for fields in select(decided, "clone"):
        masters[fields[0]] = fields[2]
    added = 0.0
    for keyword, position in (("clone", 2), ("tie", 2)):
        for fields in select(decided, keyword):
            require(fields[position] in areas, f"{case}: {keyword} {fields[0]} uses {fields[position]}, which has no "
                                               f"Liberty area")
            added += areas[fields[position]]
    for gate, master in select(decided, "resize"):
        require(master in areas and masters.get(gate) in areas, f"{case}: resize {gate} {master} has no Liberty area")
        added += areas[master] - areas[masters[gate]]
    for fields in select(decided, "remove"):
        if fields[0] in masters:
            added -= areas[masters[fields[0]]]
    return added


def check_area_budget(exported, decided, areas, case):
    percent = float([fields[1] for fields in select(exported, "option") if fields[0] == "area_budget_pct"][0])
    cell_area = float(select(exported, "cellarea")[0][0])
    budget = percent * cell_area / 100
    reported = summary(decided, "area_budget_um2")
    require(abs(reported - budget) <= resolution(summary_text(decided, "area_budget_um2")),
            f"{case}: the decision's area budget is {reported} um2, where {percent}% of the cell area "
            f"{cell_area} um2 is {budget:.3f} um2")
    added = summary(decided, "area_added_um2")
    require(added <= reported, f"{case}: the decision adds {added} um2 against a budget of {reported} um2")
    cells = edit_area(exported, decided, areas, case)
    require(cells <= budget + 0.001,
            f"{case}: the clones, ties and resizes of the decision add {cells:.3f} um2 of Liberty area against a "
            f"budget of {budget:.3f} um2")
    return budget, cells


def test_area_budget(context):
    exported, decided = context.decide_ok("area_budget")
    slow = [fields[0] for fields in select(exported, "corner") if fields[1] == "slow"][0]
    areas = liberty_areas([fields[1] for fields in select(exported, "liberty") if fields[0] == slow])
    budget, cells = check_area_budget(exported, decided, areas, "m4")
    rows = rows_by_gate(decided)
    cloned = sorted(gate for gate, row in rows.items() if row[1] != "keep")
    spent = sorted(gate for gate, row in rows.items() if row[1:3] == ["keep", "area_budget"])
    others = sorted(f"{gate} ({row[2]})" for gate, row in rows.items() if row[1] == "keep" and row[2] != "area_budget")
    require(not others, f"m4: {', '.join(others)} kept for another reason than area_budget, although one clone "
                        f"fixes each gate")
    require(spent, f"m4: no gate kept with reason area_budget, where four clones cost at least 7.348 um2 against a "
                   f"budget of {budget:.3f} um2 ({', '.join(cloned)} edited, {cells:.3f} um2 of cells)")
    require(cloned, f"m4: no gate edited, where the budget of {budget:.3f} um2 pays for one clone")

    # Without the budget every gate is cloned
    unbounded = rows_by_gate(context.decide_variant("area_budget", "area_budget_unbounded",
                                                    "option area_budget_pct 1.0\n",
                                                    "option area_budget_pct 100\n", "m4"))
    kept = sorted(f"{gate} ({row[2]})" for gate, row in unbounded.items() if row[1] == "keep")
    require(not kept, f"m4: with area_budget_pct 100, {', '.join(kept)} still kept, so the case no longer "
                      f"shows the budget at work")


def gate_predictions(decided, gate):
    """Predicted enable setup slack after the edit, by scene, of a gate and each of its clones."""
    own = {gate} | {fields[0] for fields in clones_of(decided, gate)}
    result = {}
    for name, scene, before, after in select(decided, "predict"):
        if name in own:
            result.setdefault(name, {})[scene] = float(after)
    return result


def test_mode_conflict(context):
    exported, decided = context.decide_ok("mode_conflict")
    rows = rows_by_gate(decided)
    made = [fields[0] for fields in clones_of(decided, "gk")]
    require(not made, f"V5: gk was cloned ({', '.join(made)}), although every clone that rescues func costs "
                      f"host_ff's hold more than the hold allowance")
    rescued = [f"{name} {after:.3f} ps" for name, scenes in gate_predictions(decided, "gk").items()
               for scene, after in scenes.items() if scene == "func_ss" and after >= 0]
    require(not rescued, f"V5: gk is predicted to meet func_ss after the edit ({', '.join(rescued)}), which only "
                         f"a cut in its subtree delay that breaks host_ff's hold can give")
    require(rows["gk"][1:3] in (["keep", "no_gain"], ["resize", "edited"]),
            f"V5: gk's row is {' '.join(rows['gk'])}, expected keep no_gain (it meets func at its smallest "
            f"subtree delay, so it is not unfixable)")

    # With room for hold in mode host the clone is made
    relaxed = context.decide_variant("mode_conflict", "mode_conflict_hold_room", "enable gk host_ff 900 -100\n",
                                     "enable gk host_ff 900 500\n", "V5")
    require(clones_of(relaxed, "gk"), "V5: with room for hold at host_ff gk is still not cloned, so the case no "
                                      "longer shows the conflict between the modes")
    failing = [f"{name} {scene} {after:.3f} ps" for name, scenes in gate_predictions(relaxed, "gk").items()
               for scene, after in scenes.items() if after < 0]
    require(not failing, f"V5: with room for hold at host_ff the clones of gk still fail: {', '.join(failing)}")


def test_nest_budget(context):
    exported, decided = context.decide_ok("nest_budget")
    rows = rows_by_gate(decided)
    guard = float([fields[1] for fields in select(exported, "option") if fields[0] == "guard_ps"][0])
    require(clones_of(decided, "leaf"), f"nest budget: leaf was not cloned (row {' '.join(rows['leaf'])}), although a "
                                        f"clone over each group of registers fixes it")
    for name, scenes in gate_predictions(decided, "leaf").items():
        for scene, after in scenes.items():
            require(after >= 0, f"nest budget: {name} is predicted to fail in {scene} ({after:.3f} ps) after the edit")

    # Predicted slack is ideal slack less W less the clock pin, at the slow scene
    ideal = {(fields[0], fields[1]): float(fields[2]) for fields in select(exported, "enable")}
    predicted = {(fields[0], fields[1]): fields[2:] for fields in select(decided, "predict")}
    deepest = [fields for fields in select(decided, "deepest") if fields[:2] == ["func", "PORT/clk"]]
    require(deepest, "nest budget: no deepest record for root PORT/clk in mode func")
    arrivals = {"before": deepest[0][2], "after": deepest[0][3]}
    moved = {fields[0] for fields in select(decided, "place")} | {fields[0] for fields in select(decided, "resize")}
    for gate in ("top", "mid"):
        require(gate not in moved, f"nest budget: {gate}, which meets, was placed or resized, so its slack no longer "
                                   f"moves with leaf's edit alone")
        require(rows[gate][1] == "keep", f"nest budget: {gate}'s row is {' '.join(rows[gate])}, expected keep")
        slack = predicted.get((gate, "func_ss"))
        require(slack, f"nest budget: no predict record for {gate} in func_ss")
        for index, state in enumerate(("before", "after")):
            pin = latencies(decided, "func", state).get(gate)
            require(pin, f"nest budget: no latency record for {gate} {state} the edit")
            expected = ideal[(gate, "func_ss")] - (float(arrivals[state]) - pin[0])
            tolerance = resolution(slack[index]) + resolution(arrivals[state]) + 2 * resolution(f"{pin[0]:.3f}")
            require(abs(float(slack[index]) - expected) <= tolerance,
                    f"nest budget: {gate}'s predicted slack {state} the edit is {slack[index]} ps, where its ideal "
                    f"slack less W ({arrivals[state]}) less its clock pin ({pin[0]:.3f}) gives {expected:.3f} ps")
        before, after = float(slack[0]), float(slack[1])
        require(abs(after - before) >= 1.0,
                f"nest budget: {gate}'s predicted slack did not move with leaf's edit ({before} -> {after} ps), so "
                f"the case no longer couples the levels")
        require(not (after < before - guard and after < guard),
                f"nest budget: leaf's edit costs {gate} {before - after:.3f} ps in func_ss, down to {after:.3f} ps")


def test_padded_shallow(context):
    exported, decided = context.decide_ok("padded_shallow")
    slow = [fields[0] for fields in select(exported, "corner") if fields[1] == "slow"][0]
    mode, record = power_root_record(decided, "padded shallow")
    require(record[2] == record[3], f"padded shallow: W moved ({record[2]} -> {record[3]}), although gd is dont_touch")

    # A chain in front of gs
    steps = [int(fields[2]) for fields in select(decided, "padding") if fields[:2] == [mode, "gs"]]
    require(steps and steps[0] >= 1, f"padded shallow: gs has {steps[0] if steps else 'no'} chain steps in front of "
                                     f"it, so the case no longer pads gs's branch")

    # Predicted slack is the ideal slack less the gap from W to the clock pin
    ideal = {fields[1]: float(fields[2]) for fields in select(exported, "enable") if fields[0] == "gs"}
    predicted = {fields[1]: fields[2:] for fields in select(decided, "predict") if fields[0] == "gs"}
    moved = {fields[0] for fields in select(decided, "place")} | {fields[0] for fields in select(decided, "resize")}
    states = ("before",) if "gs" in moved or clones_of(decided, "gs") else ("before", "after")
    scene = [fields[0] for fields in select(exported, "scene") if fields[1] == mode and fields[2] == slow][0]
    for index, state in enumerate(states):
        arrival = record[2 + index]
        pin = latencies(decided, mode, state)["gs"][0]
        slack = predicted[scene][index]
        expected = ideal[scene] - (float(arrival) - pin)
        credited = float(slack) - expected
        require(abs(credited) <= resolution(slack) + resolution(arrival) + 2 * resolution(f"{pin:.3f}"),
                f"padded shallow: gs's predicted slack {state} the edit is {slack} ps, where its ideal slack "
                f"{ideal[scene]:g} ps less the gap from W ({arrival}) to its clock pin ({pin:.3f}) gives "
                f"{expected:.3f} ps ({credited:+.3f} ps credited)")
    rows = rows_by_gate(decided)
    require(rows["gs"][1:3] != ["keep", "meets"],
            f"padded shallow: gs is kept as meeting, although its ideal slack of {ideal[scene]:g} ps is less than "
            f"any subtree delay")


def test_whole_edit(context):
    exported, decided = context.decide_ok("whole_edit")
    guard = float([fields[1] for fields in select(exported, "option") if fields[0] == "guard_ps"][0])
    rows = rows_by_gate(decided)
    made = [fields[0] for fields in clones_of(decided, "g1")]
    require(not made, f"whole edit: g1 was cloned ({', '.join(made)}), although its clone costs the path from rl to "
                      f"rc more than the guard")
    require(rows["g1"][1] == "keep", f"whole edit: g1's row is {' '.join(rows['g1'])}, expected keep")
    paths = [fields for fields in select(decided, "xpredict") if fields[1:4] == ["func_ss", "rl", "rc"]]
    require(paths, "whole edit: no xpredict record for the path from rl to rc in func_ss")
    before, after = float(paths[0][4]), float(paths[0][5])
    require(not (after < before - guard and after < guard),
            f"whole edit: the path from rl to rc goes from {before} to {after} ps in func_ss")

    # With room on the path the clone is made
    relaxed = context.decide_variant("whole_edit", "whole_edit_room", "xpath func func_ss rl rc 450 100\n",
                                     "xpath func func_ss rl rc 600 100\n", "whole edit")
    require(clones_of(relaxed, "g1"), "whole edit: with room on the path g1 is still not cloned, so the case no "
                                      "longer shows the path refusing the clone")
    moved = [fields for fields in select(relaxed, "xpredict") if fields[1:4] == ["func_ss", "rl", "rc"]]
    require(moved and float(moved[0][5]) < float(moved[0][4]) - guard,
            f"whole edit: with room on the path the clone moves it by no more than the guard "
            f"({' '.join(moved[0]) if moved else 'no record'}), so the case no longer couples them")
    failing = [f"{name} {scene} {after:.3f} ps" for name, scenes in gate_predictions(relaxed, "g1").items()
               for scene, after in scenes.items() if after < 0]
    require(not failing, f"whole edit: with room on the path g1 and its clones still fail: {', '.join(failing)}")


# Hold margin

HOLD_MARGIN_OPTION = "option hold_margin_ps 10\n"
HOLD_START = "enable gk func_ff 400 -115.526\n"


def hold_margin_variant(context, name, margin, start):
    """Decide the hold margin case with another margin and gk's enable starting at another hold slack."""
    export = context.expand("hold_margin", name)
    text = export.read_text()
    require(HOLD_MARGIN_OPTION in text and HOLD_START in text,
            "hold margin: the case no longer sets hold_margin_ps 10 and -115.526 ps of ideal hold at func_ff")
    text = text.replace(HOLD_MARGIN_OPTION, f"option hold_margin_ps {margin:g}\n")
    text = text.replace(HOLD_START, f"enable gk func_ff 400 {start - 125.526:.3f}\n")
    export.write_text(text)
    status, output, decision = context.decide(export)
    require(status == 0, f"hold margin: decide with margin {margin:g} ps and a start of {start:+.3f} ps exited "
                         f"{status}:\n{output}")
    exported, decided = read_records(export), read_decision(decision)
    check_common(exported, decided, name)
    return exported, decided


def enable_holds(exported, decided, scene):
    """Predicted enable hold slack before and after the edit of gk and each clone in a fast scene.

    The decision gives setup figures only. Setup loses what hold gains, D(g) and the change of enable
    wire ("Models and decisions", section "Enable slack"), so hold moves by minus the setup change."""
    ideal = [fields for fields in select(exported, "enable") if fields[:2] == ["gk", scene]]
    require(ideal, f"hold margin: no enable record for gk in {scene}")
    setup, hold = float(ideal[0][2]), float(ideal[0][3])
    return {name: (hold + setup - float(before), hold + setup - float(after))
            for name, record_scene, before, after in select(decided, "predict") if record_scene == scene}


def repair_added(margin, start, end):
    return max(0.0, margin - end) - max(0.0, margin - start)


def check_hold_rule(exported, decided, margin, label):
    allowance = float([fields[1] for fields in select(exported, "option") if fields[0] == "hold_allowance_ps"][0])
    for name, (start, end) in enable_holds(exported, decided, "func_ff").items():
        added = repair_added(margin, start, end)
        require(added <= allowance + 0.002,
                f"hold margin, {label}: {name}'s enable goes from {start:+.3f} to {end:+.3f} ps at func_ff, which "
                f"adds {added:.3f} ps to repair up to a margin of {margin:g} ps, over the {allowance:g} ps allowance")


def test_hold_margin(context):
    # Margin 0, the clone is made
    exported, decided = hold_margin_variant(context, "hold_margin_zero", 0, 10.0)
    made = clones_of(decided, "gk")
    require(len(made) == 1, f"hold margin: with a margin of 0 gk has {len(made)} clones, expected the one clone that "
                            f"costs 19.5 ps of repair and fixes func_ss")
    holds = enable_holds(exported, decided, "func_ff")
    clone = made[0][0]
    require(clone in holds and "gk" in holds, f"hold margin: no func_ff predict record for gk or {clone}")
    start, end = holds[clone]
    require(abs(start - 10.0) <= 0.002 and abs(end + 19.5) <= 0.002,
            f"hold margin: the clone's enable goes from {start:+.3f} to {end:+.3f} ps at func_ff, so the case no "
            f"longer gives the path from +10 to -19.5 ps")
    require(min(after for before, after in holds.values()) >= end,
            f"hold margin: another enable than the clone's ends below {end:+.3f} ps at func_ff")
    for name, scenes in gate_predictions(decided, "gk").items():
        require(scenes.get("func_ss", -1.0) >= 0, f"hold margin: with a margin of 0 {name} still fails func_ss "
                                                  f"({scenes.get('func_ss')} ps)")
    check_hold_rule(exported, decided, 0, "margin 0")
    require(repair_added(10, start, end) > 20,
            f"hold margin: the clone's path costs {repair_added(10, start, end):.3f} ps with a 10 ps margin, no "
            f"more than the allowance, so the case no longer tells the margins apart")

    # Margin 10, the same path costs 29.5 ps
    exported, decided = context.decide_ok("hold_margin")
    made = [fields[0] for fields in clones_of(decided, "gk")]
    require(not made, f"hold margin: gk was cloned ({', '.join(made)}) with a 10 ps margin, although the clone takes "
                      f"its enable from +10 to -19.5 ps at func_ff, 29.5 ps of repair")
    rows = rows_by_gate(decided)
    require(rows["gk"][1] == "keep", f"hold margin: gk's row is {' '.join(rows['gk'])}, expected keep")
    check_hold_rule(exported, decided, 10, "margin 10")

    # The refusal moves with the margin
    # The clone's path costs more than the allowance from any start below 29.5 - 20 ps + margin.
    for margin, start, refused in ((10, 19.4, True), (10, 19.6, False), (0, 9.4, True)):
        label = f"margin {margin:g} from {start:+.1f} ps"
        exported, decided = hold_margin_variant(context, f"hold_margin_{margin:g}_{start:g}", margin, start)
        made = clones_of(decided, "gk")
        cost = repair_added(margin, start, start - 29.5)
        require(bool(made) != refused,
                f"hold margin, {label}: gk was {'cloned' if made else 'kept'}, although the clone's path to "
                f"{start - 29.5:+.1f} ps costs {cost:.1f} ps of repair")
        check_hold_rule(exported, decided, margin, label)


# Power over the modes

HOST_CLOCK = "clock host clk_host 1000 PORT clk -\n"


def mode_shares(decided, label):
    """Each priced mode's predicted power before and after, checked against the summed figures."""
    summaries = {fields[0]: fields[1] for fields in select(decided, "summary")}
    shares = {}
    for key, value in summaries.items():
        match = re.fullmatch(r"power_(\w+)_(before|after)_uw", key)
        if match:
            shares.setdefault(match.group(1), {})[match.group(2)] = float(value)
    for state in ("before", "after"):
        total = summary(decided, f"power_{state}_uw")
        parts = sum(share[state] for share in shares.values())
        require(abs(total - parts) <= 0.001 * (len(shares) + 1),
                f"{label}: the modes' shares {state} the edit add up to {parts:.3f} uW, but power_{state}_uw is "
                f"{total:.3f} uW")
    parts = {part: float(before) for part, before, after in select(decided, "power")}
    require(abs(sum(parts.values()) - summary(decided, "power_before_uw")) <= 0.004,
            f"{label}: the power records before the edit add up to {sum(parts.values()):.3f} uW, but "
            f"power_before_uw is {summary(decided, 'power_before_uw'):.3f} uW")
    return shares


def mode_power_variant(context, name, replace):
    export = context.expand("mode_power", name)
    text = export.read_text()
    for old, new in replace:
        require(old in text, f"mode power: the case no longer holds '{old.strip()}'")
        text = replace_records(text, old, new)
    export.write_text(text)
    status, output, decision = context.decide(export)
    require(status == 0, f"mode power, {name}: decide exited {status}:\n{output}")
    exported, decided = read_records(export), read_decision(decision)
    check_common(exported, decided, name)
    return decided


def test_mode_power(context):
    # First mode alone
    host_lines = [line + "\n" for line in (context.cases / "mode_power.txt").read_text().splitlines()
                  if line.startswith("activity ") and line.endswith(" host")]
    require(len(host_lines) == 3, "mode power: the case no longer gives three host activity records")
    alone = mode_power_variant(context, "mode_power_func_alone", [(line, "") for line in host_lines])
    require(same_family(alone, "ga", "gb"),
            "mode power: with host unpriced ga and gb were not merged, so the case no longer saves power in func")
    shares = mode_shares(alone, "mode power, func alone")
    require(sorted(shares) == ["func"], f"mode power: with activity in func alone the summary prices "
                                        f"{', '.join(sorted(shares))}")
    require(summary_text(alone, "power_mode") == "func", "mode power: power_mode is not the first mode, func")
    func_saving = shares["func"]["before"] - shares["func"]["after"]
    require(func_saving > 0, f"mode power: the merge does not save power in func ({func_saving:.3f} uW)")

    # Host clock slow, the sum falls
    slow = mode_power_variant(context, "mode_power_slow_host",
                              [(HOST_CLOCK, HOST_CLOCK.replace(" 1000 ", " 4000 "))])
    require(same_family(slow, "ga", "gb"), "mode power: with the host clock at 4000 ps ga and gb were not merged, "
                                           "although the sum over the modes falls")
    slow_shares = mode_shares(slow, "mode power, host clock 4000 ps")
    require(sorted(slow_shares) == ["func", "host"], f"mode power: with the host clock at 4000 ps the summary "
                                                     f"prices {', '.join(sorted(slow_shares))}, expected func and host")
    require(abs(slow_shares["func"]["before"] - slow_shares["func"]["after"] - func_saving) <= 0.002,
            f"mode power: func's share moves from {slow_shares['func']['before']} to {slow_shares['func']['after']} "
            f"uW with host priced, against a saving of {func_saving:.3f} uW with func alone")
    host_cost = slow_shares["host"]["after"] - slow_shares["host"]["before"]
    require(host_cost > 0, f"mode power: the merge costs host {host_cost:.3f} uW at 4000 ps, so the case no longer "
                           f"sets the modes against each other")
    require(summary(slow, "power_after_uw") < summary(slow, "power_before_uw"),
            "mode power: with the host clock at 4000 ps the merge was made although the sum did not fall")

    # Host clock as written, the sum rises
    exported, decided = context.decide_ok("mode_power")
    written = mode_shares(decided, "mode power")
    require(sorted(written) == ["func", "host"], f"mode power: the summary prices {', '.join(sorted(written))}, "
                                                 f"expected func and host")
    scale = 4000 / 1000
    require(abs(written["host"]["before"] - scale * slow_shares["host"]["before"]) <= 0.001 * (scale + 1),
            f"mode power: host's share is {written['host']['before']} uW at 1000 ps and "
            f"{slow_shares['host']['before']} uW at 4000 ps, which is not in proportion to the frequency")
    change = scale * host_cost - func_saving
    require(change > 0, f"mode power: at the host clock's 1000 ps the merge would change the sum by {change:+.3f} "
                        f"uW, so the case no longer makes it cost more in host than it saves in func")
    require(not same_family(decided, "ga", "gb"),
            f"mode power: ga and gb were merged, which saves {func_saving:.3f} uW in func and costs "
            f"{scale * host_cost:.3f} uW in host, so the sum rises by {change:.3f} uW")
    for mode, share in written.items():
        require(share["after"] == share["before"],
                f"mode power: {mode}'s share moved from {share['before']} to {share['after']} uW with no edit made")

    # Activity records
    # A record without its mode is the first mode's, and two of one gate in one mode are refused.
    bare = mode_power_variant(context, "mode_power_bare",
                              [("activity ga 0.2 saif func\n", "activity ga 0.2 saif\n")])
    require(select(bare, "summary") == select(decided, "summary") and select(bare, "row") == select(decided, "row"),
            "mode power: an activity record without its mode gave another decision than the same record for func")
    export = context.expand("mode_power", "mode_power_twice")
    text = export.read_text()
    text = text.replace("activity ga 0.01 saif host\n", "activity ga 0.01 saif host\nactivity ga 0.5 saif host\n")
    export.write_text(text)
    line = text.splitlines().index("activity ga 0.5 saif host") + 1
    status, output, decision = context.decide(export)
    require(status == 1, f"mode power: two activity records of ga in host, decide exited {status}, expected 1:\n{output}")
    require(export.name in output and re.search(rf"(line\s*|:){line}\b", output) and "activity" in output,
            f"mode power: the message for two activity records of ga in host does not give the file, line {line} "
            f"and the record:\n{output}")
    require(not decision.exists(), "mode power: a decision was written for two activity records of ga in host")



# Clock derates on enable checks

# The worked example of "Enable slack" in "Models and decisions", at the slow corner
EXAMPLE_LATENCY = {"gd": (178.58, 294.60), "gs": (236.55, 263.49)}
EXAMPLE_DEEPEST = 294.60
EXAMPLE_IDEAL = 60.0
EXAMPLE_DERATE = 0.05
EXAMPLE_DERATED = -24.61
EXAMPLE_UNDERATED = 1.95


def gs_setup(decided, label):
    """gs's predicted setup slack before the edit at the slow scene, as written."""
    found = [fields[2] for fields in select(decided, "predict") if fields[:2] == ["gs", "func_ss"]]
    require(found, f"{label}: no predict record for gs in func_ss")
    return found[0]


def check_example_tree(decided, label):
    """The case still gives the example's clock pins and sinks, so its slack figures are the document's."""
    early = latencies(decided, "func", "before")
    for gate, figures in EXAMPLE_LATENCY.items():
        require(gate in early, f"{label}: no latency record for {gate} before the edit")
        for name, expected, found in zip(("clock pin", "sinks"), figures, early[gate]):
            require(abs(found - expected) <= 0.006,
                    f"{label}: {gate}'s {name} arrives at {found:.3f} ps, where the example has {expected:.2f} ps, "
                    f"so the case no longer is the example")


def test_derate_example(context):
    exported, decided = context.decide_ok("derate_example")
    require(select(exported, "derate") == [[f"{EXAMPLE_DERATE:g}"]],
            f"derate example: the case gives derate records {select(exported, 'derate')}, expected one of "
            f"{EXAMPLE_DERATE:g}")
    check_example_tree(decided, "derate example")
    slack = gs_setup(decided, "derate example")
    require(abs(float(slack) - EXAMPLE_DERATED) <= 0.005 + resolution(slack),
            f"derate example: gs is predicted at {slack} ps, where the example gives {EXAMPLE_IDEAL:g} - "
            f"({EXAMPLE_DEEPEST:.2f} - {EXAMPLE_LATENCY['gs'][0]:.2f}) - {EXAMPLE_DERATE:g} ({EXAMPLE_DEEPEST:.2f} + "
            f"{EXAMPLE_LATENCY['gs'][0]:.2f}) = {EXAMPLE_DERATED:.2f} ps")


def test_derate_absent(context):
    # No derate record, and a derate of 0, both leave the clock paths as the model builds them
    for name, replacement in (("derate_absent", ""), ("derate_zero", "derate 0\n")):
        label = name.replace("_", " ")
        decided = context.decide_variant("derate_example", name, f"derate {EXAMPLE_DERATE:g}\n", replacement, label)
        check_example_tree(decided, label)
        slack = gs_setup(decided, label)
        require(abs(float(slack) - EXAMPLE_UNDERATED) <= 0.005 + resolution(slack),
                f"{label}: gs is predicted at {slack} ps, where the example without derates gives "
                f"{EXAMPLE_IDEAL:g} - ({EXAMPLE_DEEPEST:.2f} - {EXAMPLE_LATENCY['gs'][0]:.2f}) = "
                f"{EXAMPLE_UNDERATED:+.2f} ps")


def test_derate_launch(context):
    exported, decided = context.decide_ok("derate_launch")
    check_example_tree(decided, "derate launch")

    # The divided clock's root starts at W and its one register hangs on its net
    slow = [fields[0] for fields in select(exported, "corner") if fields[1] == "slow"][0]
    resistance, capacitance = (float(value) for value in
                               [fields for fields in select(exported, "wire") if fields[0] == slow][0][1:3])
    node = [fields for fields in select(exported, "node") if fields[:2] == ["func", "u_div/QN"]][0]
    sink = [fields for fields in select(exported, "sink") if fields[:2] == ["func", "u_div/QN"]]
    require(len(sink) == 1, f"derate launch: u_div/QN has {len(sink)} sinks, the case needs one")
    length = abs(float(sink[0][5]) - float(node[4])) + abs(float(sink[0][6]) - float(node[5]))
    wire = resistance * length * (capacitance * length / 2 + float(sink[0][7])) * 1e-3
    launch_root = EXAMPLE_DEEPEST + wire
    deepest = {(fields[0], fields[1]): fields for fields in select(decided, "deepest")}
    record = deepest.get(("func", "u_div/QN"))
    require(record, "derate launch: no deepest record for the divided clock's root u_div/QN")
    require(abs(float(record[2]) - launch_root) <= 0.01,
            f"derate launch: the divided clock's root arrives at {record[2]} ps, where W {EXAMPLE_DEEPEST:.2f} ps and "
            f"the {length:g} um wire to q0 ({wire:.2f} ps) give {launch_root:.2f} ps")

    # Both clock paths from PORT/clk's source, the nearest root above both
    pin = EXAMPLE_LATENCY["gs"][0]
    gap = EXAMPLE_DEEPEST - launch_root
    loss = EXAMPLE_DERATE * (launch_root + pin)
    expected = EXAMPLE_IDEAL + gap - (EXAMPLE_DEEPEST - pin) - loss
    own_source = EXAMPLE_DERATE * max(0.0, launch_root - EXAMPLE_DEEPEST + pin - EXAMPLE_DEEPEST)
    slack = gs_setup(decided, "derate launch")
    require(abs(float(slack) - expected) <= 0.01,
            f"derate launch: gs is predicted at {slack} ps, where {EXAMPLE_IDEAL:g} + ({gap:.2f}) - "
            f"{EXAMPLE_DEEPEST - pin:.2f} - {EXAMPLE_DERATE:g} ({launch_root:.2f} + {pin:.2f}) = {expected:.2f} ps "
            f"(parting at u_div/QN's own source would give "
            f"{EXAMPLE_IDEAL + gap - (EXAMPLE_DEEPEST - pin) - own_source:.2f} ps)")


def unfixable_terms(decided, gate, label):
    records = [fields[2] for fields in select(decided, "unfixable") if fields[0] == gate]
    require(len(records) == 1, f"{label}: {len(records)} unfixable records for {gate}, expected 1")
    match = re.search(r"fastest enable slack (\S+) ps \(\S+ ps as placed\) - clock derates (\S+) ps - smallest subtree "
                      r"delay (\S+) ps .*= (\S+) ps$", records[0])
    require(match, f"{label}: the unfixable arithmetic of {gate} does not give its fastest slack, clock derates and "
                   f"smallest subtree delay: '{records[0]}'")
    return [float(value) for value in match.groups()]


def test_derate_unfixable(context):
    exported, decided = context.decide_ok("derate_unfixable")
    label = "derate unfixable"
    rows = rows_by_gate(decided)
    require(rows["gs"][1:3] == ["keep", "unfixable"],
            f"{label}: gs's row is {' '.join(rows['gs'])}, expected keep unfixable")
    ideal, loss, smallest, result = unfixable_terms(decided, "gs", label)

    # The smallest subtree delay lies between the fastest gate cell at no load and gs's stage as built
    slow = [fields[0] for fields in select(exported, "corner") if fields[1] == "slow"][0]
    cells = gate_cells([fields[1] for fields in select(exported, "liberty") if fields[0] == slow])
    fastest = min(table_extrapolate(cell["delay"], 0.0, 0.0) for cell in cells.values())
    built = EXAMPLE_LATENCY["gs"][1] - EXAMPLE_LATENCY["gs"][0]
    require(fastest <= smallest <= built + 0.006,
            f"{label}: gs's smallest subtree delay is given as {smallest} ps, outside {fastest:.2f} ps (the fastest "
            f"gate cell at no load) to {built:.2f} ps (its stage as built)")

    # The loss is taken with the clock pin at W less that delay
    ideal_expected = float([fields[2] for fields in select(exported, "fastest") if fields[:2] == ["gs", "func_ss"]][0])
    require(ideal == ideal_expected, f"{label}: the arithmetic starts from {ideal} ps, not gs's fastest enable slack "
                                     f"{ideal_expected:g} ps")
    expected_loss = EXAMPLE_DERATE * (2 * EXAMPLE_DEEPEST - smallest)
    require(abs(loss - expected_loss) <= 0.01,
            f"{label}: the clock derates are given as {loss} ps, where {EXAMPLE_DERATE:g} ({EXAMPLE_DEEPEST:.2f} + "
            f"{EXAMPLE_DEEPEST:.2f} - {smallest}) = {expected_loss:.3f} ps")
    require(abs(ideal - loss - smallest - result) <= 0.002 and result < 0,
            f"{label}: the arithmetic {ideal} - {loss} - {smallest} gives {result} ps")

    # Without derates the same gate is not unfixable
    bare = context.decide_variant("derate_unfixable", "derate_unfixable_bare", f"derate {EXAMPLE_DERATE:g}\n", "",
                                  label)
    require(ideal - smallest >= 0, f"{label}: {ideal} ps does not cover the smallest subtree delay {smallest} ps, "
                                   f"so the case does not isolate the derates")
    bare_rows = rows_by_gate(bare)
    require(bare_rows["gs"][2] != "unfixable" and not [fields for fields in select(bare, "unfixable") if fields[0] == "gs"],
            f"{label}: without derates gs is still reported unfixable ({' '.join(bare_rows['gs'])}), although "
            f"{ideal:g} ps covers its smallest subtree delay of {smallest} ps")


def test_derate_refused(context):
    for name, lines in (("negative", "derate -0.05\n"), ("half", "derate 0.5\n"), ("word", "derate five\n"),
                        ("twice", f"derate {EXAMPLE_DERATE:g}\nderate {EXAMPLE_DERATE:g}\n")):
        label = f"derate refused ({name})"
        export = context.expand("derate_example", f"derate_refused_{name}")
        text = export.read_text()
        original = f"derate {EXAMPLE_DERATE:g}\n"
        require(original in text, f"{label}: the case no longer holds the line {original.strip()!r}")
        text = text.replace(original, lines)
        export.write_text(text)
        numbers = [number for number, line in enumerate(text.splitlines(), 1) if line.startswith("derate ")]
        status, output, decision = context.decide(export)
        require(status == 1, f"{label}: decide exited {status}, expected 1:\n{output}")
        require(export.name in output and "derate" in output and
                any(re.search(rf"(line\s*|:){number}\b", output) for number in numbers),
                f"{label}: the message does not give the file, line {' or '.join(map(str, numbers))} and the "
                f"record:\n{output}")
        require(not decision.exists(), f"{label}: a decision was written for a bad derate record")
# Option values

def test_option_invalid(context):
    # A negative margin, budget or count, or a value that is no number, is bad input for decide: exit 1, with the
    # file, the line and the key named, and no decision written ("Exchange files", sections "Conventions",
    # "Partial edits" and "Options").
    for name, value in (("guard_negative", "guard_ps -1"), ("guard_text", "guard_ps two"),
                        ("area_negative", "area_budget_pct -1"), ("clones_negative", "max_clones -2"),
                        ("hold_margin_negative", "hold_margin_ps -5")):
        export = context.expand("one_gate", f"option_{name}")
        text = export.read_text()
        require("option guard_ps 2\n" in text, "option invalid: one_gate no longer sets guard_ps 2")
        key = value.split()[0]
        replacement = f"option {value}\n" if key == "guard_ps" else f"option guard_ps 2\noption {value}\n"
        text = text.replace("option guard_ps 2\n", replacement)
        export.write_text(text)
        line = text.splitlines().index(f"option {value}") + 1
        status, output, decision = context.decide(export)
        require(status == 1, f"option invalid: decide with 'option {value}' exited {status}, expected 1:\n{output}")
        require(export.name in output and re.search(rf"(line\s*|:){line}\b", output)
                and (key in output or value.split()[1] in output),
                f"option invalid: the message for 'option {value}' does not give the file, line {line} and the key "
                f"{key} or its value:\n{output}")
        require(not decision.exists(), f"option invalid: a decision was written with 'option {value}'")


# The engine's own decision evaluated

SELF_CASES = (
    "one_gate", "r4_two_roots", "r5_nest", "r5_unfixable", "clock_inverter_mux", "far_members", "tie_test_enable",
    "equivalence", "rows_fixed_stuck", "lower_deepest", "lower_deepest_refused", "lower_deepest_padded",
    "evaluate_group", "area_budget", "mode_conflict", "nest_budget", "padded_shallow", "whole_edit", "hold_margin",
    "mode_power", "evaluate_guard", "through_path", "derate_parting", "corner_records", "fails_after_merge",
    "port_launch", "lower_deepest_depths", "lower_deepest_enables", "mover_pulls")


def evaluate(context, folder, export, decision, dropped):
    folder.mkdir(parents=True, exist_ok=True)
    dropped_path = folder / "dropped.txt"
    dropped_path.write_text(dropped)
    out = folder / "evaluated.txt"
    if out.exists():
        out.unlink()
    try:
        result = subprocess.run([str(context.engine), "evaluate", str(export), str(decision), str(dropped_path),
                                 str(out)], capture_output=True, text=True, timeout=300)
    except subprocess.TimeoutExpired:
        raise Failure(f"regate-engine evaluate in {folder} timed out after 300 s")
    return result.returncode, result.stdout + result.stderr, out


def with_guard(text, guard):
    if re.search(r"^option guard_ps ", text, flags=re.M):
        return re.sub(r"^option guard_ps \S+$", f"option guard_ps {guard:g}", text, flags=re.M)
    return re.sub(r"^(design .*)$", rf"\1\noption guard_ps {guard:g}", text, count=1, flags=re.M)


def check_self_evaluation(context, guard=None):
    """evaluate on each case's own decision must rebuild it, with nothing undone and with each family undone.

    Before writing anything evaluate rebuilds the whole edit and requires every latency, deepest and padding
    record of the decision within 0.0015 ps, and with an empty DROPPED file OUT is exactly the decision's latency,
    deepest and padding records and its mover records ("Exchange files", section "Partial edits"). Both hold for
    any decision that decide wrote from the same export, whatever the options."""
    label = "evaluate self" + (f", guard_ps {guard:g}" if guard is not None else "")
    for case in SELF_CASES:
        require((context.cases / f"{case}.txt").is_file(), f"{label}: case {case} is missing")
        name = case if guard is None else f"{case}_guard"
        export = context.expand(case, name)
        if guard is not None:
            export.write_text(with_guard(export.read_text(), guard))
        status, output, decision = context.decide(export)
        require(status == 0, f"{label}: decide on {case} exited {status}:\n{output}")
        records = decision_fields(decision)
        figures = [fields for fields in records if fields[0] in EVALUATED_RECORDS]
        require(figures, f"{label}: the decision on {case} holds no latency records")

        status, output, out = evaluate(context, export.parent / "empty", export, decision, "")
        require(status == 0, f"{label}: evaluate on {case}'s own decision with nothing undone exited {status}:\n"
                             f"{output}")
        written = [line.split() for line in out.read_text().splitlines() if line.strip() and not line.startswith("#")]
        require(written[:1] == [["regate-decision", "2"]] and written[-1:] == [["end"]],
                f"{label}: OUT of {case} does not start with 'regate-decision 2' and finish with 'end'")
        for index, expected in enumerate(figures):
            found = written[1 + index] if 1 + index < len(written) - 1 else ["(none)"]
            require(found == expected, f"{label}: record {index + 1} of OUT on {case} is '{' '.join(found)}', the "
                                       f"decision's is '{' '.join(expected)}'")
        require(len(written) == len(figures) + 2, f"{label}: OUT on {case} holds {len(written) - 2 - len(figures)} "
                                                  f"records more than the decision's")

        before = [fields for fields in figures if fields[0] == "latency" and fields[3] == "before"]
        for family in sorted({fields[1] for fields in records if fields[0] == "family"}, key=int):
            status, output, out = evaluate(context, export.parent / f"family_{family}", export, decision,
                                           f"{family}\n")
            require(status == 0, f"{label}: evaluate on {case}'s own decision with family {family} undone exited "
                                 f"{status}:\n{output}")
            early = [line.split() for line in out.read_text().splitlines()
                     if line.startswith("latency ") and line.split()[3] == "before"]
            require(early == before, f"{label}: with family {family} of {case} undone, OUT's before figures are not "
                                     f"the decision's")


def test_evaluate_self(context):
    check_self_evaluation(context)


def test_evaluate_self_guard(context):
    check_self_evaluation(context, 20)


# Second mode alone

SECOND_MODE = """mode func
scene func_ss func ss
scene func_ff func ff
clock func clk_core 1000 PORT clk_core -
node func PORT/clk_core source - 0.000 10.000
sink func PORT/clk_core reg f0 CLK 10.000 10.000 0.447 1
sink func PORT/clk_core reg f1 CLK 11.080 10.000 0.447 1
reg f0 DFFHQNx1_ASAP7_75t_R 10.000 10.000 1.080 0.270 1
reg f1 DFFHQNx1_ASAP7_75t_R 11.080 10.000 1.080 0.270 1
margin f0 func_ss 500 500 100 100
margin f0 func_ff 700 700 60 60
margin f1 func_ss 500 500 100 100
margin f1 func_ff 700 700 60 60
"""


def second_mode_variant(context, case, name):
    """A one-mode case moved to a second mode, host, whose clock the first mode, func, doesn't define.

    The first mode clocks two registers of its own and no gate, so it offers no edit, and every edit of the
    case is made under a root that only the second mode has."""
    export = context.expand(case, name)
    lines = []
    for line in export.read_text().splitlines():
        fields = line.split(" ")
        require(not (fields[0] in ("mode", "scene") and fields[1] not in ("func", "func_ss", "func_ff")),
                f"{case}: the case has more than mode func and scenes func_ss and func_ff")
        if fields[0] == "activity" and len(fields) == 4:
            line += " func"
        line = re.sub(r"\bfunc(_ss|_ff)?\b", lambda match: "host" + (match.group(1) or ""), line)
        if line == "mode host":
            lines.append(SECOND_MODE.rstrip("\n"))
        lines.append(line)
    export.write_text("\n".join(lines) + "\n")
    status, output, decision = context.decide(export)
    require(status == 0, f"{name}: decide exited {status}:\n{output}")
    exported, decided = read_records(export), read_decision(decision)
    check_common(exported, decided, name)
    return exported, decided


def test_mode_deepest(context):
    # The lower_deepest case under a root of mode host alone. The root's tree and chains follow from its own sinks,
    # so the figures of that case's comment hold in host: W of PORT/clk 255.34 ps, ICGx2 in gd brings it to
    # 245.06 ps, and gn and gs go from two chain steps (d = 30.75 ps) to one. The deepest-arrival step takes the
    # roots of every mode, since the power it compares is summed over the priced modes ("Models and decisions",
    # section "Power"), and both modes are priced here.
    exported, decided = second_mode_variant(context, "lower_deepest", "mode_deepest")
    resized = dict(select(decided, "resize"))
    require(resized.get("gd") == "ICGx2_ASAP7_75t_R",
            f"mode deepest: gd, the deepest branch of host's root PORT/clk, was not sized up to ICGx2 "
            f"(resizes: {resized or 'none'})")
    for gate in ("gn", "gs"):
        require(gate not in resized, f"mode deepest: {gate}, a shallow branch, was resized to {resized.get(gate)}")
    deepest = {(fields[0], fields[1]): fields for fields in select(decided, "deepest")}
    record = deepest.get(("host", "PORT/clk"))
    require(record, "mode deepest: no deepest record for PORT/clk in mode host")
    require(abs(float(record[2]) - 255.34) <= 0.01 and abs(float(record[3]) - 245.06) <= 0.01,
            f"mode deepest: the deepest arrival of PORT/clk in host goes from {record[2]} to {record[3]} ps, "
            f"expected 255.34 to 245.06 ps")
    early, late = latencies(decided, "host", "before"), latencies(decided, "host", "after")
    padding = {fields[1]: fields for fields in select(decided, "padding") if fields[0] == "host"}
    for gate in ("gn", "gs"):
        count = padding[gate][2] if gate in padding else "no"
        require(count == "1", f"mode deepest: {gate} keeps {count} padding buffers in host, expected 1")
        require(abs(early[gate][0] - late[gate][0] - 30.75) <= 0.01,
                f"mode deepest: {gate}'s clock pin moves from {early[gate][0]} to {late[gate][0]} ps, not by one "
                f"chain step of 30.75 ps")
    rows = rows_by_gate(decided)
    movers = [fields[2] for fields in select(decided, "mover") if fields[:2] == ["host", "PORT/clk"]]
    require(rows["gd"][3] in movers, f"mode deepest: no mover record for PORT/clk in host names gd's family")
    host = [summary(decided, f"power_host_{state}_uw") for state in ("before", "after")]
    require(host[1] < host[0], f"mode deepest: host's predicted power does not fall ({host[0]} -> {host[1]} uW)")
    func = [summary(decided, f"power_func_{state}_uw") for state in ("before", "after")]
    require(func[1] == func[0], f"mode deepest: func's predicted power moves from {func[0]} to {func[1]} uW, although "
                                f"no edit touches its tree")

    # Area with host's chains
    # ICGx2 for ICGx1 adds 0.27702 - 0.26244 = 0.01458 um2, and the chain buffers in front of gn and gs go from two
    # to one each, two BUFx24 of 0.4374 um2 fewer, while r0 and r1 keep their steps as in the one-mode case. The
    # area count takes host's chain buffers, so the edit adds 0.01458 - 0.8748 = -0.860 um2.
    slow = [fields[0] for fields in select(exported, "corner") if fields[1] == "slow"][0]
    areas = liberty_areas([fields[1] for fields in select(exported, "liberty") if fields[0] == slow])
    expected = areas["ICGx2_ASAP7_75t_R"] - areas["ICGx1_ASAP7_75t_R"] - 2 * areas["BUFx24_ASAP7_75t_R"]
    added = summary(decided, "area_added_um2")
    require(abs(added - expected) <= 0.0015,
            f"mode deepest: the edit adds {added} um2, expected {expected:.3f} um2 with host's two chain buffers "
            f"fewer")


def test_mode_area(context):
    # The area_budget case under four roots of mode host alone. Its comment gives 1.837 um2 for one clone, of
    # which 15 BUFx4 are host's tree and chain buffers, against a budget of 2.5 um2, so exactly one gate is cloned
    # and the other three are kept with reason area_budget. Counted without host's buffers a clone would cost
    # 0.306 um2 and all four would fit.
    exported, decided = second_mode_variant(context, "area_budget", "mode_area")
    slow = [fields[0] for fields in select(exported, "corner") if fields[1] == "slow"][0]
    areas = liberty_areas([fields[1] for fields in select(exported, "liberty") if fields[0] == slow])
    check_area_budget(exported, decided, areas, "mode area")
    rows = rows_by_gate(decided)
    cloned = sorted(gate for gate, row in rows.items() if row[1] != "keep")
    spent = sorted(gate for gate, row in rows.items() if row[1:3] == ["keep", "area_budget"])
    require(len(cloned) == 1 and len(spent) == 3,
            f"mode area: {', '.join(cloned) or 'no gate'} edited and {', '.join(spent) or 'none'} kept for the "
            f"area budget, expected one clone and three gates kept")
    expected = (areas["ICGx1_ASAP7_75t_R"] + areas["TIELOx1_ASAP7_75t_R"] + 15 * areas["BUFx4_ASAP7_75t_R"])
    added = summary(decided, "area_added_um2")
    require(abs(added - expected) <= 0.0015,
            f"mode area: the edit adds {added} um2, expected {expected:.3f} um2 for one clone with host's buffers")


# Enable load of clones

LIBERTY_CELLS = {}


def liberty_cell(paths, cell):
    # Each set of files is split into cells once, because the brace scan is slow in Python
    key = tuple(paths)
    if key not in LIBERTY_CELLS:
        found = {}
        for path in paths:
            text, variables = liberty_text(path)
            for name, body in liberty_groups(text, "cell"):
                found.setdefault(name, (body, variables))
        LIBERTY_CELLS[key] = found
    require(cell in LIBERTY_CELLS[key], f"cell {cell} is in none of {', '.join(paths)}")
    return LIBERTY_CELLS[key][cell]


def driver_arc(paths, cell, pin):
    """Delay and transition tables of a cell's arc from an input pin to its output."""
    body, variables = liberty_cell(paths, cell)
    for name, output in liberty_groups(body, "pin"):
        if not re.search(r"direction\s*:\s*\"?output", output):
            continue
        for _, timing in liberty_groups(output, "timing"):
            related = re.search(r"related_pin\s*:\s*\"?(\w+)", timing)
            if related and related.group(1) == pin:
                tables = {group: rise_table(timing, variables, group)
                          for group in ("cell_rise", "cell_fall", "rise_transition", "fall_transition")}
                require(all(tables.values()), f"{cell} {pin} to {name} lacks a delay or transition table")
                return tables
    raise Failure(f"{cell} has no arc from {pin} to its output")


def enable_pin(paths, cell):
    """A gate cell's enable pin capacitance and its setup tables, each as (constrained, related, values)."""
    body, variables = liberty_cell(paths, cell)
    pins = [pin for name, pin in liberty_groups(body, "pin") if re.search(r"clock_gate_enable_pin\s*:\s*true", pin)]
    require(len(pins) == 1, f"{cell} has no single clock_gate_enable_pin")
    capacitance = float(re.search(r"\bcapacitance\s*:\s*([0-9.eE+-]+)", pins[0]).group(1))
    for _, timing in liberty_groups(pins[0], "timing"):
        if not re.search(r"timing_type\s*:\s*setup_rising", timing):
            continue
        tables = {}
        for group in ("rise_constraint", "fall_constraint"):
            template, constraint = list(liberty_groups(timing, group))[0]
            first, second = liberty_numbers(constraint, "index_1")[0], liberty_numbers(constraint, "index_2")[0]
            values = liberty_numbers(constraint, "values")
            if variables.get(template, [""])[0] != "constrained_pin_transition":
                first, second, values = second, first, [list(column) for column in zip(*values)]
            tables[group] = (first, second, values)
        return capacitance, tables
    raise Failure(f"{cell}'s enable pin has no setup_rising check")


def enable_load_loss(arc, setup, load, added, slew, clock, start_setup=None):
    """What an enable pin on a net loses when its driver takes added fF more ("Models and decisions", section
    "Enable slack"): the driver's added delay and its setup time at the new transition less the start cell's at the
    old one, the worse of the two edges."""
    start_setup = start_setup or setup
    worst = None
    for edge in ("rise", "fall"):
        delay = [table_extrapolate(arc[f"cell_{edge}"], slew, value) for value in (load, load + added)]
        transition = [table_extrapolate(arc[f"{edge}_transition"], slew, value) for value in (load, load + added)]
        growth = (table_extrapolate(setup[f"{edge}_constraint"], transition[1], clock)
                  - table_extrapolate(start_setup[f"{edge}_constraint"], transition[0], clock))
        loss = delay[1] - delay[0] + growth
        worst = loss if worst is None else max(worst, loss)
    return worst


# Ideal enable setup slack of g2 at func_ss that leaves it 3 ps (see the case's comment)
G2_TIGHT = 26.536


# A gate's clock pin behind BUFx24 sees 19.89 ps ("Models and decisions", the example of section "Enable slack")
CLOCK_PIN_TRANSITION = 19.89


def check_models_example(libraries):
    # The example of "Models and decisions": INVx1 at 0.63 fF and 39.3 ps, the spanning tree 20 and then 32 um longer
    arc = driver_arc(libraries, "INVx1_ASAP7_75t_R", "A")
    capacitance, setup = enable_pin(libraries, "ICGx1_ASAP7_75t_R")
    for count, added, expected in ((1, capacitance + 20 * 0.1733, 38.05),
                                   (2, 2 * capacitance + 32 * 0.1733, 58.86)):
        loss = enable_load_loss(arc, setup, 0.63, added, 39.3, CLOCK_PIN_TRANSITION)
        require(abs(loss - expected) <= 0.015,
                f"enable load: the recipe gives {loss:.3f} ps for {count} clones of the example of \"Models and "
                f"decisions\", which states {expected} ps, so the test no longer reads the model as written")


def enable_load_case(context, name, slack=None):
    """The enable_load case, with another ideal setup slack of g2 at func_ss."""
    export = context.expand("enable_load", name)
    text = export.read_text()
    if slack is not None:
        require("enable g2 func_ss 400 100\n" in text, "enable load: the case no longer gives g2 400 ps at func_ss")
        text = replace_records(text, "enable g2 func_ss 400 100\n", f"enable g2 func_ss {slack:.3f} 100\n")
    export.write_text(text)
    status, output, decision = context.decide(export)
    require(status == 0, f"enable load, {name}: decide exited {status}:\n{output}")
    exported, decided = read_records(export), read_decision(decision)
    check_common(exported, decided, name)
    return exported, decided


def g2_setup(decided, label):
    figures = [fields for fields in select(decided, "predict") if fields[:2] == ["g2", "func_ss"]]
    require(figures, f"{label}: no predict record for g2 in func_ss")
    return float(figures[0][2]), float(figures[0][3])


def spanning_tree(points):
    """Length of a rectilinear spanning tree over (x, y, least edge) points, no edge shorter than the larger
    least edge of its two ends."""
    inside, total = [points[0]], 0.0
    outside = list(points[1:])
    while outside:
        length, chosen = min((max(abs(x - u) + abs(y - v), edge, least), index)
                             for index, (x, y, edge) in enumerate(outside) for u, v, least in inside)
        total += length
        inside.append(outside.pop(chosen))
    return total


def added_capacitance(exported, decided, libraries, net):
    """Enable pin and wire capacitance that the decision adds to a net ("Models and decisions", section "Enable
    slack"): the change in the enable pins on it, and the change in a rectilinear spanning tree over its driver and
    those pins at the signal wire estimate, with no edge shorter than the wider gate cell."""
    wire = [fields for fields in select(exported, "wire") if fields[0] == "ss"][0]
    require(len(wire) == 5, "enable load: the wire record gives no signal figures")
    per_um = float(wire[4])
    row_height = float(select(exported, "rows")[0][0])
    areas = liberty_areas(libraries)
    gates = {fields[0]: fields for fields in select(exported, "gate")}
    drivers = {(fields[3], fields[4]) for fields in select(exported, "driver") if gates[fields[0]][6] == net}
    require(len(drivers) == 1, f"enable load: net {net} has {len(drivers)} driver locations")
    driver = [(float(x), float(y), 0.0) for x, y in drivers]

    def pin(master, x, y):
        return enable_pin(libraries, master)[0], (float(x), float(y), areas[master] / row_height)

    start = [pin(fields[1], fields[2], fields[3]) for fields in gates.values() if fields[6] == net]
    masters = {name: fields[1] for name, fields in gates.items()}
    places = {fields[0]: (fields[1], fields[2]) for fields in select(decided, "place")}
    resized = dict(select(decided, "resize"))
    removed = {fields[0] for fields in select(decided, "remove")}
    after = []
    for name, fields in gates.items():
        if fields[6] == net and name not in removed:
            after.append(pin(resized.get(name, fields[1]), *places.get(name, (fields[2], fields[3]))))
    for clone in select(decided, "clone"):
        if gates[clone[5]][6] == net:
            after.append(pin(resized.get(clone[0], clone[2]), *places.get(clone[0], (clone[3], clone[4]))))
    pins = sum(capacitance for capacitance, _ in after) - sum(capacitance for capacitance, _ in start)
    grown = (spanning_tree(driver + [point for _, point in after])
             - spanning_tree(driver + [point for _, point in start]))
    return pins + per_um * grown, f"{pins:.3f} fF of pins and {grown:.3f} um of wire"


def g2_loss(exported, decided):
    """What the decision's load on en_1 costs g2's enable at func_ss, and how that load is made up."""
    libraries = [fields[1] for fields in select(exported, "liberty") if fields[0] == "ss"]
    added, makeup = added_capacitance(exported, decided, libraries, "en_1")
    drive = [fields for fields in select(exported, "drive") if fields[2] == "func_ss"]
    require(drive, "enable load: no drive record of en_1's driver at func_ss")
    master = [fields[5] for fields in select(exported, "driver") if fields[0] == "g2"][0]
    arc = driver_arc(libraries, master, drive[0][3])
    capacitance, setup = enable_pin(libraries, "ICGx1_ASAP7_75t_R")
    loss = enable_load_loss(arc, setup, float(drive[0][5]), added, float(drive[0][4]), CLOCK_PIN_TRANSITION)
    return loss, f"{added:.3f} fF: {makeup}"


def test_enable_load(context):
    # Figures and their derivation are in the case's comment
    exported, decided = enable_load_case(context, "enable_load")
    check_models_example([fields[1] for fields in select(exported, "liberty") if fields[0] == "ss"])
    made = clones_of(decided, "g1")
    require(made and all(fields[5] == "g1" for fields in made),
            f"enable load: g1 is not cloned onto its own enable net ({[' '.join(fields) for fields in made]}), so "
            f"the case no longer adds load to en_1")

    # g2 slowed by the load
    loss, makeup = g2_loss(exported, decided)
    before, after = g2_setup(decided, "enable load")
    require(abs(before - after - loss) <= 0.02,
            f"enable load: g2 goes from {before:.3f} to {after:.3f} ps in func_ss, a loss of {before - after:.3f} ps, "
            f"where the edit adds {makeup} to en_1 and costs every enable pin on it {loss:.3f} ps")



def test_enable_load_refused(context):
    # Figures and their derivation are in the case's comment
    exported, roomy = enable_load_case(context, "enable_load_roomy")
    require(clones_of(roomy, "g1"), "enable load refused: with 400 ps on g2 g1 is not cloned, so the case has no "
                                    "clone for the load to refuse")
    loss, makeup = g2_loss(exported, roomy)

    exported, decided = enable_load_case(context, "enable_load_refused", slack=G2_TIGHT)
    guard = float([fields[1] for fields in select(exported, "option") if fields[0] == "guard_ps"][0])
    before, after = g2_setup(decided, "enable load refused")
    require(loss > guard and before - loss < guard,
            f"enable load refused: g1's clone costs g2 {loss:.3f} ps ({makeup}), which does not take it from "
            f"{before:.3f} ps below the guard of {guard:g} ps, so the case no longer makes the clone harm g2")
    made = [fields[0] for fields in clones_of(decided, "g1")]
    require(not made, f"enable load refused: g1 was cloned ({', '.join(made)}), although with g2 at {before:.3f} ps "
                      f"the load of a clone over the east group harms g2")
    require(not (before - after > guard and after < guard),
            f"enable load refused: g2 goes from {before:.3f} to {after:.3f} ps, which the guard of {guard:g} ps forbids")


# Paths through enable drivers

THROUGH_LINES = ("through func_ss u1 Y path rp D root PORT/clk2 root PORT/clk2 26\n"
                 "through func_ss u3 Y path rp D root PORT/clk2 root PORT/clk2 26\n")


def through_case(context, name, slack, drivers):
    """The through_path case with its register path through some of u1 and u3 at another setup slack."""
    export = context.expand("through_path", name)
    text = export.read_text()
    require(THROUGH_LINES in text, "through path: the case no longer runs the path from rq1 to rp through u1 and u3 "
                                   "at 26 ps")
    lines = "".join(f"through func_ss {driver} Y path rp D root PORT/clk2 root PORT/clk2 {slack:g}\n"
                    for driver in drivers)
    export.write_text(text.replace(THROUGH_LINES, lines))
    status, output, decision = context.decide(export)
    require(status == 0, f"through path, {name}: decide exited {status}:\n{output}")
    exported, decided = read_records(export), read_decision(decision)
    check_common(exported, decided, name)
    return exported, decided


def driver_loss(exported, decided, driver):
    """What a path through a driver's output loses to the decision's load on its net at func_ss: the larger added
    delay of the two edges, from the driver's own arc ("Models and decisions", section "Enable slack")."""
    libraries = [fields[1] for fields in select(exported, "liberty") if fields[0] == "ss"]
    nets = {fields[0]: fields[6] for fields in select(exported, "gate")}
    gates = [fields for fields in select(exported, "driver") if fields[1] == driver]
    require(gates, f"through path: {driver} drives no gate's enable")
    added, makeup = added_capacitance(exported, decided, libraries, nets[gates[0][0]])
    drive = [fields for fields in select(exported, "drive") if fields[0] == driver and fields[2] == "func_ss"]
    require(drive, f"through path: no drive record of {driver} at func_ss")
    arc = driver_arc(libraries, gates[0][5], drive[0][3])
    transition, load = float(drive[0][4]), float(drive[0][5])
    loss = max(table_extrapolate(arc[edge], transition, load + added) - table_extrapolate(arc[edge], transition, load)
               for edge in ("cell_rise", "cell_fall"))
    return loss, f"{driver} {loss:.3f} ps for {added:.3f} fF ({makeup})"


def check_path_unharmed(exported, decided, slack, drivers, label):
    # A path may not lose more than guard_ps and end below guard_ps, and through several loaded drivers it loses
    # the sum of their added delays
    guard = float([fields[1] for fields in select(exported, "option") if fields[0] == "guard_ps"][0])
    losses = [driver_loss(exported, decided, driver) for driver in drivers]
    total = sum(loss for loss, _ in losses)
    makeup = "; ".join(text for _, text in losses)
    require(not (total > guard and slack - total < guard),
            f"{label}: the decision costs the path from rq1 to rp {total:.3f} ps ({makeup}), from {slack:g} to "
            f"{slack - total:.3f} ps, which the {guard:g} ps guard forbids")
    return [loss for loss, _ in losses]


def test_through_path(context):
    # A clone's load on u1 harms the register path through it, so the clone is refused
    exported, roomy = through_case(context, "through_path_roomy", 400, ["u1"])
    require(clones_of(roomy, "g1"), "through path: with 400 ps on the path g1 is not cloned, so the case has no clone "
                                    "for the path to refuse")
    loss = check_path_unharmed(exported, roomy, 400, ["u1"], "through path, roomy")[0]
    require(8 - loss < 2, f"through path: g1's clone costs the path only {loss:.3f} ps, so 8 ps of slack no longer "
                          f"make it harmful")

    exported, decided = through_case(context, "through_path_tight", 8, ["u1"])
    made = [fields[0] for fields in clones_of(decided, "g1")]
    require(not made, f"through path: g1 was cloned ({', '.join(made)}), although a clone by its east group costs the "
                      f"path from rq1 to rp more than 6 of its 8 ps")
    check_path_unharmed(exported, decided, 8, ["u1"], "through path, tight")


def test_through_path_sum(context):
    # Either clone alone leaves the path above the guard
    for driver, gate in (("u1", "g1"), ("u3", "g3")):
        exported, alone = through_case(context, f"through_path_{driver}", 26, [driver])
        require(clones_of(alone, "g1") and clones_of(alone, "g3"),
                f"through path sum: with the path through {driver} alone g1 and g3 are not both cloned, so the case no "
                f"longer leaves room for one clone on the path")
        check_path_unharmed(exported, alone, 26, [driver], f"through path sum, {driver} alone")

    # Both clones together would harm it
    exported, roomy = through_case(context, "through_path_both_roomy", 400, ["u1", "u3"])
    require(clones_of(roomy, "g1") and clones_of(roomy, "g3"),
            "through path sum: with 400 ps on the path g1 and g3 are not both cloned")
    losses = check_path_unharmed(exported, roomy, 400, ["u1", "u3"], "through path sum, roomy")
    require(max(losses) <= 24 and sum(losses) > 24,
            f"through path sum: the clones of the roomy decision cost the path {losses[0]:.3f} and {losses[1]:.3f} ps, "
            f"so 26 ps no longer take one of them and refuse both")

    # The sum decides
    exported, decided = context.decide_ok("through_path")
    check_path_unharmed(exported, decided, 26, ["u1", "u3"], "through path sum")
    require(clones_of(decided, "g1") or clones_of(decided, "g3"),
            "through path sum: neither g1 nor g3 was cloned, although the path has room for one clone")


# Derate parting point

def launch_variant(context, case, name, gate, instance):
    """Decide a case with a gate's launch records naming another launching instance, or none."""
    export = context.expand(case, name)
    text = export.read_text()
    pattern = rf"^(launch {gate} \S+ root \S+ root \S+) - -$"
    require(re.search(pattern, text, flags=re.M), f"{case}: the case no longer has launch records of {gate} that name "
                                                  f"no instance")
    text = re.sub(pattern, rf"\1 {instance} {instance}", text, flags=re.M)
    export.write_text(text)
    status, output, decision = context.decide(export)
    require(status == 0, f"{name}: decide exited {status}:\n{output}")
    exported, decided = read_records(export), read_decision(decision)
    check_common(exported, decided, name)
    return decided


def add_launches(context, case, name, gate, instance):
    """Decide a case with launch records of a gate under its own root added."""
    export = context.expand(case, name)
    text = export.read_text()
    lines = "".join(f"launch {gate} {scene} root PORT/clk root PORT/clk {instance} {instance}\n"
                    for scene in ("func_ss", "func_ff"))
    require("\ndriver " in text, f"{case}: the case has no driver record to put the launch records before")
    export.write_text(text.replace("\ndriver ", "\n" + lines + "driver ", 1))
    status, output, decision = context.decide(export)
    require(status == 0, f"{name}: decide exited {status}:\n{output}")
    exported, decided = read_records(export), read_decision(decision)
    check_common(exported, decided, name)
    return decided


def setup_before(decided, gate, scene, label):
    found = [fields[2] for fields in select(decided, "predict") if fields[:2] == [gate, scene]]
    require(found, f"{label}: no predict record for {gate} in {scene}")
    return float(found[0])


# Predicted slack of gs at func_ss by launching register, worked out in the case's comment
PARTING = (("-", "none named", 0.0, 62.05), ("ra", "ra under gp's register tree", 50.97, 67.15),
           ("t0", "t0 under gt's leaf buffer", 104.63, 72.51), ("s0", "s0, gs's own register", 153.96, 77.45))

# The table of the worked example in "Models and decisions", section "Enable slack"
EXAMPLE_PARTING = (("r0", "r0 of the root's register tree", -24.61), ("d0", "d0, a register of gd", -16.54),
                   ("s0", "s0, gs's own register", -0.955))


def test_derate_parting(context):
    for instance, label, parting, expected in PARTING:
        decided = launch_variant(context, "derate_parting", f"derate_parting_{instance.strip('-') or 'none'}", "gs",
                                 instance)
        slack = setup_before(decided, "gs", "func_ss", "derate parting")
        require(abs(slack - expected) <= 0.01,
                f"derate parting: with {label} launching gs's enable, gs is predicted at {slack:.3f} ps, where the "
                f"paths part at {parting:.2f} ps and the case's comment gives {expected:.2f} ps")

    # Without launch records the enable is launched under gs's own root and parts at its source
    decided = context.decide_variant("derate_parting", "derate_parting_unnamed",
                                     "launch gs func_ss root PORT/clk root PORT/clk - -\n"
                                     "launch gs func_ff root PORT/clk root PORT/clk - -\n", "", "derate parting")
    slack = setup_before(decided, "gs", "func_ss", "derate parting")
    require(abs(slack - PARTING[0][3]) <= 0.01,
            f"derate parting: without launch records gs is predicted at {slack:.3f} ps, expected "
            f"{PARTING[0][3]:.2f} ps")

    for instance, label, expected in EXAMPLE_PARTING:
        decided = add_launches(context, "derate_example", f"derate_example_{instance}", "gs", instance)
        check_example_tree(decided, "derate parting, worked example")
        slack = setup_before(decided, "gs", "func_ss", "derate parting")
        require(abs(slack - expected) <= 0.006,
                f"derate parting: in the worked example with {label} launching gs's enable, gs is predicted at "
                f"{slack:.3f} ps, where the example gives {expected} ps")


# Register side of a split

def test_split_register_wire(context):
    # The derate_parting tree with gp's one register ra moved 250 um away. A register side of one sink hangs from a
    # buffer of its own, and wherever that buffer sits the 250 um of wire to ra is on its net or on gp's ("Models and
    # decisions", section "Trees below a driver"). At best the buffer cuts the wire 119 um from gp (66.14 ps into
    # BUFx24's 2.186 fF and 66.96 ps into ra's 0.447 fF, 133.09 ps together), so ra arrives no earlier than gp's
    # output at 50.97 ps, plus BUFx24's 24.88 ps at no transition and no load, plus 133.09 ps, which is 208.94 ps
    # and later than s0 (175.44 ps). With the buffer at gp, as a tree's root buffer, ra arrives at 351.25 ps.
    export = context.expand("derate_parting", "split_register_wire")
    text = export.read_text()
    moves = (("core 0.000 0.000 200.000 200.000\n", "core 0.000 0.000 400.000 400.000\n"),
             ("sink func gp reg ra CLK 20.000 100.000 ", "sink func gp reg ra CLK 20.000 350.000 "),
             ("reg ra DFFHQNx1_ASAP7_75t_R 20.000 100.000 ", "reg ra DFFHQNx1_ASAP7_75t_R 20.000 350.000 "))
    for old, new in moves:
        require(old in text, f"split register wire: derate_parting no longer holds '{old.strip()}'")
        text = text.replace(old, new)
    export.write_text(text)
    status, output, decision = context.decide(export)
    require(status == 0, f"split register wire: decide exited {status}:\n{output}")
    exported, decided = read_records(export), read_decision(decision)
    check_common(exported, decided, "split register wire")
    deepest = [fields for fields in select(decided, "deepest") if fields[:2] == ["func", "PORT/clk"]]
    require(deepest, "split register wire: no deepest record of PORT/clk")
    require(float(deepest[0][2]) >= 208.94,
            f"split register wire: PORT/clk's deepest arrival is {deepest[0][2]} ps, but ra, 250 um from gp, can't "
            f"arrive before 208.94 ps")


# Figures of each corner

# By corner, from the case's comment: g's clock pin and PORT/clk2's deepest arrival
CORNER_FIGURES = {"ss": (47.87, 87.29), "ff": (28.93, 50.95), "tt": (37.77, 67.93)}


def corner_pairs(fields, named, order):
    """The two figures of each corner in a latency or deepest record, slow first, then the others in the order of
    the export's corner records."""
    figures = fields[named:]
    require(len(figures) == 2 * len(order), f"corner records: '{' '.join(fields)}' gives {len(figures)} figures, "
                                            f"not two for each of the {len(order)} corners")
    return {corner: (float(figures[2 * index]), float(figures[2 * index + 1])) for index, corner in enumerate(order)}


def test_corner_records(context):
    exported, decided = context.decide_ok("corner_records")
    roles = [(fields[0], fields[1]) for fields in select(exported, "corner")]
    require([corner for corner, role in roles] == ["ff", "ss", "tt"],
            "corner records: the case no longer lists its corners fast, slow, typical")
    order = ["ss"] + [corner for corner, role in roles if role != "slow"]
    scene_corner = {fields[0]: fields[2] for fields in select(exported, "scene")}

    latency = [fields for fields in select(decided, "latency") if fields[:3] == ["func", "g", "before"]]
    require(latency, "corner records: no latency record of g before the edit")
    pins = corner_pairs(latency[0], 3, order)
    deepest = {fields[1]: corner_pairs(fields, 2, order) for fields in select(decided, "deepest")
               if fields[0] == "func"}
    require("PORT/clk" in deepest and "PORT/clk2" in deepest, "corner records: no deepest record of PORT/clk or "
                                                             "PORT/clk2")
    for corner, (pin, root) in CORNER_FIGURES.items():
        require(abs(pins[corner][0] - pin) <= 0.006,
                f"corner records: g's clock pin at corner {corner} is {pins[corner][0]} ps, where the port's wire "
                f"gives {pin} ps")
        require(abs(deepest["PORT/clk2"][corner][0] - root) <= 0.006,
                f"corner records: PORT/clk2's deepest arrival at corner {corner} is {deepest['PORT/clk2'][corner][0]} "
                f"ps, where the port's wire to p0 gives {root} ps")
        require(abs(pins[corner][1] - deepest["PORT/clk"][corner][0]) <= 0.0015,
                f"corner records: g's sinks arrive at {pins[corner][1]} ps at corner {corner}, but PORT/clk's deepest "
                f"arrival there is {deepest['PORT/clk'][corner][0]} ps")

    # Each scene at its own corner's figures
    ideal = {fields[1]: float(fields[2]) for fields in select(exported, "enable") if fields[0] == "g"}
    xpaths = {fields[1]: float(fields[4]) for fields in select(exported, "xpath")}
    for scene, corner in scene_corner.items():
        expected = ideal[scene] - (deepest["PORT/clk"][corner][0] - pins[corner][0])
        slack = setup_before(decided, "g", scene, "corner records")
        require(abs(slack - expected) <= 0.003,
                f"corner records: g is predicted at {slack} ps in {scene}, where its ideal slack {ideal[scene]:g} ps "
                f"less W less its clock pin at corner {corner} gives {expected:.3f} ps")
        found = [fields for fields in select(decided, "xpredict") if fields[:4] == ["func", scene, "p0", "q0"]]
        require(found, f"corner records: no xpredict record of the path from p0 to q0 in {scene}")
        expected = xpaths[scene] + deepest["PORT/clk"][corner][0] - deepest["PORT/clk2"][corner][0]
        require(abs(float(found[0][4]) - expected) <= 0.003,
                f"corner records: the path from p0 to q0 is predicted at {found[0][4]} ps in {scene}, where its ideal "
                f"slack plus q0's root arrival less p0's at corner {corner} gives {expected:.3f} ps")

    # evaluate holds every corner's figures to the export, and reads a decision with the slow corner's alone
    folder = context.work / "evaluate"
    folder.mkdir(parents=True, exist_ok=True)
    export = context.work / "corner_records" / "export.txt"
    decision = context.work / "corner_records" / "decision.txt"
    text = decision.read_text()
    record = " ".join(latency[0])
    fast = order.index("ff")
    changed = latency[0][:3 + 2 * fast] + [f"{float(latency[0][3 + 2 * fast]) + 0.003:.3f}"] + latency[0][4 + 2 * fast:]
    require(f"latency {record}\n" in text, "corner records: the decision's latency record of g is not on a line of its "
                                           "own")
    foreign = folder / "fast_changed.txt"
    foreign.write_text(text.replace(f"latency {record}\n", f"latency {' '.join(changed)}\n"))
    status, output, out = evaluate(context, folder / "fast_changed", export, foreign, "")
    require(status == 1 and not out.exists() and "latency func g before" in output,
            f"corner records: evaluate with g's fast clock pin moved by 0.003 ps exited {status}, expected 1 naming "
            f"'latency func g before':\n{output}")
    older = []
    for line in text.splitlines():
        fields = line.split()
        if fields[:1] == ["latency"]:
            line = " ".join(fields[:6])
        elif fields[:1] == ["deepest"]:
            line = " ".join(fields[:5])
        older.append(line)
    slow_only = folder / "slow_only.txt"
    slow_only.write_text("\n".join(older) + "\n")
    status, output, out = evaluate(context, folder / "slow_only", export, slow_only, "")
    require(status == 0 and out.is_file(),
            f"corner records: evaluate on the decision with the slow corner's figures alone exited {status}, "
            f"expected 0:\n{output}")


# Families that fail after their edit

def test_fails_after(context):
    # gd sized up on the deepest branch
    # From lower_deepest's comment, gd's clock pin arrives at 145.19 ps and W falls from 255.34 to 245.06 ps with
    # ICGx2, so with 80 ps of ideal slack gd goes from 80 - 110.15 = -30.15 ps to about 80 - 99.87 = -19.87 ps.
    decided = context.decide_variant("lower_deepest", "fails_after_resized", "enable gd func_ss 600 100\n",
                                     "enable gd func_ss 80 100\n", "fails after")
    check_common(read_records(context.work / "fails_after_resized" / "export.txt"), decided, "fails after")
    resized = dict(select(decided, "resize"))
    require("gd" in resized, "fails after: gd, the deepest branch, was not sized up, so its family has no edit")
    rows = rows_by_gate(decided)
    figures = [fields[2:] for fields in select(decided, "predict") if fields[:2] == ["gd", "func_ss"]]
    require(figures, "fails after: no predict record for gd in func_ss")
    before, after = (float(value) for value in figures[0])
    require(abs(before + 30.15) <= 0.01 and -30.15 < after < 0,
            f"fails after: gd is predicted at {before:.3f} -> {after:.3f} ps, where 80 - 110.15 = -30.15 ps before and "
            f"about 80 - 99.87 = -19.87 ps after its resize")
    require(rows["gd"][1] != "keep" and rows["gd"][2] == "fails_after",
            f"fails after: gd's row is {' '.join(rows['gd'])}, where its family was edited and still fails in func_ss "
            f"({before:.3f} -> {after:.3f} ps)")

    # A merged pair whose survivor still misses
    exported, decided = context.decide_ok("fails_after_merge")
    require(same_family(decided, "ga", "gb"), "fails after: ga and gb were not merged")
    rows = rows_by_gate(decided)
    require(rows["ga"][1:3] == ["merge", "fails_after"] and rows["gb"][1:3] == ["merged", "fails_after"],
            f"fails after: the rows read {' '.join(rows['ga'][:3])} and {' '.join(rows['gb'][:3])}, expected ga merge "
            f"fails_after and gb merged fails_after")
    family = {"ga", "gb"} | {fields[0] for fields in clones_of(decided, "ga") + clones_of(decided, "gb")}
    afters = [float(fields[3]) for fields in select(decided, "predict")
              if fields[0] in family and fields[1] == "func_ss"]
    require(afters and max(afters) < 0, f"fails after: the merged family is predicted at {afters} ps in func_ss, where "
                                        f"no instance can beat 10 - 18.40 = -8.40 ps")


# Port launches

# From the case's comment: each root's arrival and the predicted slack of g at func_ss
PORT_ROOTS = {"PORT/clk": 151.96, "ia/Y": 181.30, "ib/Y": 352.33}
PORT_RECORD = "port 1 func clk en_p PORT/clk ia/Y ib/Y\n"


def test_port_launch(context):
    exported, decided = context.decide_ok("port_launch")
    deepest = {fields[1]: float(fields[2]) for fields in select(decided, "deepest") if fields[0] == "func"}
    for root, arrival in PORT_ROOTS.items():
        require(root in deepest and abs(deepest[root] - arrival) <= 0.01,
                f"port launch: {root} arrives at {deepest.get(root)} ps, where the case's comment gives {arrival} ps")
    slack = setup_before(decided, "g", "func_ss", "port launch")
    require(abs(slack - 93.14) <= 0.01,
            f"port launch: g is predicted at {slack:.3f} ps, where the launch at ib/Y's arrival, nearest the "
            f"register-weighted mean of 287.99 ps, and a derate on the capture path alone give 93.14 ps (the plain "
            f"mean's ia/Y would give 264.18 ps, a derate on both clock paths from PORT/clk's source 75.52 ps)")

    # The port's record names two of the roots
    decided = context.decide_variant("port_launch", "port_launch_two_roots", PORT_RECORD,
                                     "port 1 func clk en_p PORT/clk ia/Y\n", "port launch")
    slack = setup_before(decided, "g", "func_ss", "port launch")
    require(abs(slack - 293.52) <= 0.01,
            f"port launch: with the port's record naming PORT/clk and ia/Y, g is predicted at {slack:.3f} ps, where "
            f"PORT/clk, nearest their register-weighted mean of 159.29 ps, gives 293.52 ps (ia/Y, the later, would "
            f"give 264.18 ps)")



def test_clone_sites(context):
    # The case's comment gives the setting
    label = "clone sites"
    exported, decided = context.decide_ok("clone_sites")
    rows = rows_by_gate(decided)
    require(rows["g1"][1] == "clone" and rows["g1"][4] == "1",
            f"{label}: g1's row is {' '.join(rows['g1'])}, so the case no longer splits it in two")
    slow = [fields[0] for fields in select(exported, "corner") if fields[1] == "slow"][0]
    areas = liberty_areas([fields[1] for fields in select(exported, "liberty") if fields[0] == slow])
    row_height = float(select(exported, "rows")[0][0])
    masters = {fields[0]: fields[1] for fields in select(exported, "gate")}
    masters.update({fields[0]: fields[2] for fields in select(decided, "clone")})
    masters.update({fields[0]: fields[1] for fields in select(decided, "resize")})
    places = {fields[0]: (float(fields[1]), float(fields[2])) for fields in select(decided, "place")}
    require(len(places) == 2, f"{label}: the decision places {sorted(places)}, not g1 and its clone")
    spot = [float(value) for value in select(exported, "density")[0][:4]]
    inside = [name for name, (x, y) in places.items() if spot[0] <= x <= spot[2] and spot[1] <= y <= spot[3]]
    require(inside, f"{label}: neither instance went to the one free spot {spot}, so the case no longer crowds them")
    (first, (x1, y1)), (second, (x2, y2)) = sorted(places.items())
    half = (areas[masters[first]] + areas[masters[second]]) / row_height / 2
    require(abs(y1 - y2) >= row_height / 2 or abs(x1 - x2) >= half - 1e-6,
            f"{label}: {first} at ({x1}, {y1}) and {second} at ({x2}, {y2}) overlap, {abs(x1 - x2):.3f} um apart on one "
            f"row where their cells need {half:.3f} um")

# Output limits

CLOCK_PIN_TRANSITION = 19.89  # ps at a gate's clock pin behind BUFx24, slow corner ("Enable slack" example)


def gate_limits(paths):
    """Each clock-gating cell's area, CLK to GCLK rise transition table and transition limit (the output pin's
    max_transition, else the library's default_max_transition)."""
    cells = {}
    for path in paths:
        text, variables = liberty_text(path)
        default = re.search(r"default_max_transition\s*:\s*([0-9.eE+-]+)", text)
        for cell, body in liberty_groups(text, "cell"):
            if not re.search(r"clock_gating_integrated_cell", body):
                continue
            pins = dict(liberty_groups(body, "pin"))
            output = [name for name, pin in pins.items() if re.search(r"clock_gate_out_pin\s*:\s*true", pin)]
            clock = [name for name, pin in pins.items() if re.search(r"clock_gate_clock_pin\s*:\s*true", pin)]
            require(output and clock, f"gate cell {cell} in {path} lacks its clock or output pin")
            limit = re.search(r"\bmax_transition\s*:\s*([0-9.eE+-]+)", pins[output[0]]) or default
            require(limit, f"gate cell {cell} in {path} has no transition limit")
            table = None
            for name, timing in liberty_groups(pins[output[0]], "timing"):
                related = re.search(r"related_pin\s*:\s*\"?(\w+)", timing)
                if related and related.group(1) == clock[0]:
                    table = rise_table(timing, variables, "rise_transition")
                    if table:
                        break
            require(table, f"gate cell {cell} in {path} has no rise_transition table from its clock pin")
            area = float(re.search(r"\barea\s*:\s*([0-9.eE+-]+)", body).group(1))
            cells[cell] = {"area": area, "transition": table, "limit": float(limit.group(1))}
    return cells


def test_drive_limit(context):
    # Figures and their derivation are in the case's comment
    label = "drive limit"
    exported, decided = context.decide_ok("drive_limit")
    slow = [fields[0] for fields in select(exported, "corner") if fields[1] == "slow"][0]
    paths = [fields[1] for fields in select(exported, "liberty") if fields[0] == slow]
    cells = gate_limits(paths)
    wire = float([fields for fields in select(exported, "wire") if fields[0] == slow][0][2])
    pin = [fields for fields in select(exported, "clockpin") if fields[0] == "mb"][0]
    gate = [fields for fields in select(exported, "gate") if fields[0] == "gb"][0]
    sink = [fields for fields in select(exported, "sink") if fields[1] == "gb" and fields[2] == "macro"][0]
    length = abs(float(pin[2]) - float(gate[2])) + abs(float(pin[3]) - float(gate[3]))
    load = float(sink[7]) + length * wire
    require(abs(load - 26.45) <= 0.005, f"{label}: gb drives {load:.3f} fF, where the case's comment gives 26.45 fF")

    def transition(cell):
        return table_extrapolate(cells[cell]["transition"], CLOCK_PIN_TRANSITION, load)

    original = gate[1]
    require(transition(original) > cells[original]["limit"],
            f"{label}: {original} drives {load:.2f} fF with {transition(original):.2f} ps of transition, within its "
            f"limit of {cells[original]['limit']:g} ps, so the case has no violation to remove")
    within = [cell for cell in cells if transition(cell) <= cells[cell]["limit"]]
    expected = min(within, key=lambda cell: (cells[cell]["area"], cell))
    resized = {fields[0]: fields[1] for fields in select(decided, "resize")}
    require(resized.get("gb") == expected,
            f"{label}: gb is resized to {resized.get('gb')}, where the smallest cell that drives {load:.2f} fF within "
            f"its limit is {expected} ({transition(expected):.2f} ps, {original} {transition(original):.2f} ps)")
    require("gd" not in resized, f"{label}: the dont_touch gate gd is resized to {resized.get('gd')}")
    rows = rows_by_gate(decided)
    require(rows["gd"][1:3] == ["keep", "fixed_dont_touch"], f"{label}: gd's row is {' '.join(rows['gd'])}")

    # Two more chain steps in front of gb, which its enable gains
    step = chain_step(paths, select(exported, "tree")[0][0])
    padding = [fields for fields in select(decided, "padding") if fields[:2] == ["func", "gb"]][0]
    require(padding[2] == "2" and abs(float(padding[3]) - 2 * step) <= 0.01,
            f"{label}: gb has {padding[2]} chain steps ({padding[3]} ps) in front, where the resize needs 2 "
            f"({2 * step:.2f} ps)")
    setup = {fields[1]: (float(fields[2]), float(fields[3])) for fields in select(decided, "predict") if fields[0] == "gb"}
    gain = setup["func_ss"][1] - setup["func_ss"][0]
    require(abs(gain - 2 * step) <= 0.01, f"{label}: gb's enable gains {gain:.3f} ps at func_ss, not {2 * step:.2f} ps")

    # Refused by the area budget: ICGx2 and two BUFx24 cost 0.889 um2
    spent = context.decide_variant("drive_limit", "drive_limit_area", "option guard_ps 2\n",
                                   "option guard_ps 2\noption area_budget_pct 0.05\n", label)
    require(not [fields for fields in select(spent, "resize") if fields[0] == "gb"],
            f"{label}: with a budget of 0.5 um2 gb is still resized, which adds {summary(decided, 'area_added_um2')} um2")

    # Refused by the hold rule: hold gains D(g), which falls at the fast corner
    fast = {fields[2]: float(fields[8]) - float(fields[7]) for fields in select(decided, "latency") if fields[:2] == ["func", "gb"]}
    ideal = -85.0
    start, after = ideal + fast["before"], ideal + fast["after"]
    cost = max(0.0, -after) - max(0.0, -start)
    require(cost > 20.0, f"{label}: with {ideal:g} ps of ideal hold gb goes from {start:.2f} to {after:.2f} ps, which asks "
                         f"repair for {cost:.2f} ps, within the allowance of 20 ps, so the case does not isolate the rule")
    held = context.decide_variant("drive_limit", "drive_limit_hold", "enable gb func_ff 600 300\n",
                                  f"enable gb func_ff 600 {ideal:g}\n", label)
    require(not [fields for fields in select(held, "resize") if fields[0] == "gb"],
            f"{label}: with {ideal:g} ps of ideal hold gb is still resized, which takes its hold from {start:.2f} to "
            f"{after:.2f} ps and asks repair for {cost:.2f} ps, past the allowance of 20 ps")


# Harm rule without the derate loss

# From the case's comment: W of PORT/clk and gs's clock pin at the start and with gb at ICGx2, gs's ideal enable
# slack and the derate
UNDERATED_DEEPEST = (333.10, 252.00)
UNDERATED_PIN = (285.27, 193.02)
UNDERATED_IDEAL = 65.0
UNDERATED_DERATE = 0.05
UNDERATED_RESIZE = {"gb": "ICGx2_ASAP7_75t_R"}


def underated_views(ideal):
    """gs's enable at the start, and with gb at ICGx2 once with the change of its derate loss and once without it
    ("Models and decisions", section "Padding records and W across roots")."""
    delay = [deepest - pin for deepest, pin in zip(UNDERATED_DEEPEST, UNDERATED_PIN)]
    loss = [UNDERATED_DERATE * pin for pin in UNDERATED_PIN]
    start = ideal - delay[0] - loss[0]
    return start, ideal - delay[1] - loss[1], ideal - delay[1] - loss[0]


def setup_harmed(start, after, guard):
    return start - after > guard and after < guard


def underated_guard(exported):
    return float([fields[1] for fields in select(exported, "option") if fields[0] == "guard_ps"][0])


def check_underated_refused(exported, decided, label):
    guard = underated_guard(exported)
    start, derated, underated = underated_views(UNDERATED_IDEAL)
    require(not setup_harmed(start, derated, guard) and setup_harmed(start, underated, guard),
            f"{label}: with guard_ps {guard:g} gs goes from {start:.2f} to {derated:.2f} ps with its derate loss and "
            f"to {underated:.2f} ps without, so the case no longer puts the two views on either side of the rule")

    # No resize, so W and gs stay
    resized = dict(select(decided, "resize"))
    require(not resized,
            f"{label}: the resizes are {resized}, although gb at ICGx2 takes gs from {start:.2f} to {underated:.2f} ps "
            f"without the change of its derate loss, more than guard_ps {guard:g} and below it")
    rows = rows_by_gate(decided)
    require(rows["gb"][1] == "keep", f"{label}: gb's row is {' '.join(rows['gb'])}, expected keep")
    mode, record = power_root_record(decided, label)
    require(abs(float(record[2]) - UNDERATED_DEEPEST[0]) <= 0.01 and record[3] == record[2],
            f"{label}: W of PORT/clk goes from {record[2]} to {record[3]} ps, where the case's comment keeps it at "
            f"{UNDERATED_DEEPEST[0]} ps")
    early, late = latencies(decided, mode, "before"), latencies(decided, mode, "after")
    require(abs(early["gs"][0] - UNDERATED_PIN[0]) <= 0.01 and late["gs"][0] == early["gs"][0],
            f"{label}: gs's clock pin arrives at {early['gs'][0]} and {late['gs'][0]} ps, where the case's comment "
            f"keeps it at {UNDERATED_PIN[0]} ps behind three chain steps")
    before, after = predictions(decided)[("gs", "func_ss")]
    require(abs(before - start) <= 0.01 and after == before,
            f"{label}: gs's enable is predicted at {before} and {after} ps, where the case's comment gives "
            f"{start:.2f} ps, unmoved")


def check_underated_taken(exported, decided, label, ideal):
    guard = underated_guard(exported)
    start, derated, underated = underated_views(ideal)
    require(not setup_harmed(start, derated, guard) and not setup_harmed(start, underated, guard),
            f"{label}: with guard_ps {guard:g} gs goes from {start:.2f} to {derated:.2f} ps with its derate loss and "
            f"to {underated:.2f} ps without, so the case no longer meets the rule in both views")

    # gb at ICGx2, W down to gf's branch and gs's three steps gone
    resized = dict(select(decided, "resize"))
    require(resized == UNDERATED_RESIZE,
            f"{label}: the resizes are {resized or 'none'}, where gb's limit asks for {UNDERATED_RESIZE} and both "
            f"views of gs's enable meet the rule")
    mode, record = power_root_record(decided, label)
    for index, state in enumerate(("before", "after")):
        require(abs(float(record[2 + index]) - UNDERATED_DEEPEST[index]) <= 0.01,
                f"{label}: W of PORT/clk is {record[2 + index]} ps {state} the resize, where the case's comment "
                f"gives {UNDERATED_DEEPEST[index]} ps")
        pin = latencies(decided, mode, state)["gs"][0]
        require(abs(pin - UNDERATED_PIN[index]) <= 0.01,
                f"{label}: gs's clock pin arrives at {pin} ps {state} the resize, where the case's comment gives "
                f"{UNDERATED_PIN[index]} ps")
    before, after = predictions(decided)[("gs", "func_ss")]
    require(abs(before - start) <= 0.01 and abs(after - derated) <= 0.01,
            f"{label}: gs's enable is predicted at {before} -> {after} ps, where the case's comment gives "
            f"{start:.2f} -> {derated:.2f} ps")


def test_harm_underated(context):
    # An enable's predicted slack is held to the harm rule with and without the change of its derate loss, since
    # retiming does not derate the latencies it sets ("Models and decisions", section "Padding records and W across
    # roots"). The case's comment gives the figures.
    label = "harm underated"
    exported, decided = context.decide_ok("harm_underated")
    check_underated_refused(exported, decided, label)

    # Both views meet, by a larger guard or by more ideal slack
    for name, old, new, ideal in (
            ("harm_underated_guard", "option guard_ps 9\n", "option guard_ps 14\n", UNDERATED_IDEAL),
            ("harm_underated_slack", "enable gs func_ss 65 300\n", "enable gs func_ss 100 300\n", 100.0)):
        variant = f"{label} ({new.strip()})"
        decided = context.decide_variant("harm_underated", name, old, new, variant)
        exported = read_records(context.work / name / "export.txt")
        check_common(exported, decided, name)
        check_underated_taken(exported, decided, variant, ideal)


def offer_figures(exported, libraries, gate, distance):
    """Each gate cell that drives a gate's one macro pin within its limits, at that distance from the pin, with its
    stage delay and its setup growth against the start's cell at the enable transitions of the start ("Models and
    decisions", sections "Cell figures" and "Enable slack")."""
    limits, cells = gate_limits(libraries), gate_cells(libraries)
    clock_wire = [fields for fields in select(exported, "wire") if fields[0] == "ss"][0]
    resistance, per_um = float(clock_wire[1]), float(clock_wire[2])
    start = [fields for fields in select(exported, "gate") if fields[0] == gate][0][1]
    pin = float([fields for fields in select(exported, "sink") if fields[1] == gate and fields[2] == "macro"][0][7])
    load = pin + distance * per_um
    wire = resistance * distance * (per_um * distance / 2 + pin) * 1e-3
    driver = [fields for fields in select(exported, "driver") if fields[0] == gate][0]
    drive = [fields for fields in select(exported, "drive") if fields[:3] == [driver[1], driver[2], "func_ss"]][0]
    arc = driver_arc(libraries, driver[5], drive[3])
    edges = {edge: table_extrapolate(arc[f"{edge}_transition"], float(drive[4]), float(drive[5]))
             for edge in ("rise", "fall")}
    reference = enable_pin(libraries, start)[1]
    figures = {}
    for cell in cells:
        if table_extrapolate(limits[cell]["transition"], CLOCK_PIN_TRANSITION, load) > limits[cell]["limit"]:
            continue
        setup = enable_pin(libraries, cell)[1]
        growth = max(table_extrapolate(setup[f"{edge}_constraint"], edges[edge], CLOCK_PIN_TRANSITION)
                     - table_extrapolate(reference[f"{edge}_constraint"], edges[edge], CLOCK_PIN_TRANSITION)
                     for edge in edges)
        figures[cell] = (table_extrapolate(cells[cell]["delay"], CLOCK_PIN_TRANSITION, load) + wire, growth)
    return figures


def test_offer_setup(context):
    # Figures and their derivation are in the case's comment
    label = "offer setup"
    exported, decided = context.decide_ok("offer_setup")
    libraries = [fields[1] for fields in select(exported, "liberty") if fields[0] == "ss"]
    guard = float([fields[1] for fields in select(exported, "option") if fields[0] == "guard_ps"][0])
    ideal = float([fields[2] for fields in select(exported, "enable") if fields[:2] == ["g", "func_ss"]][0])
    pin = [fields for fields in select(exported, "clockpin") if fields[0] == "m"][0]
    places = {fields[0]: (float(fields[1]), float(fields[2])) for fields in select(decided, "place")}
    gate = [fields for fields in select(exported, "gate") if fields[0] == "g"][0]
    x, y = places.get("g", (float(gate[2]), float(gate[3])))
    distance = abs(x - float(pin[2])) + abs(y - float(pin[3]))
    require(distance <= 1.0, f"{label}: g is placed {distance:.3f} um from the SRAM pin, so the case no longer keeps "
                             f"the clock wire out of the cell choice")

    # The cell that leaves the enable the most slack, and the quickest one, which must not meet
    figures = offer_figures(exported, libraries, "g", distance)
    left = {cell: ideal - delay - growth for cell, (delay, growth) in figures.items()}
    best = max(left, key=left.get)
    quickest = min(figures, key=lambda cell: figures[cell][0])
    runner = max(value for cell, value in left.items() if cell != best)
    require(best != quickest and left[quickest] < guard and left[best] >= guard and left[best] - runner > 1.0,
            f"{label}: {best} leaves {left[best]:.2f} ps (the next cell {runner:.2f} ps) and the quickest cell "
            f"{quickest} {left[quickest]:.2f} ps, so the case no longer tells the two rules apart")
    resized = {fields[0]: fields[1] for fields in select(decided, "resize")}
    require(resized.get("g") == best,
            f"{label}: g is resized to {resized.get('g')}, where {best} leaves its enable the most slack, "
            f"{ideal:g} - {figures[best][0]:.2f} - {figures[best][1]:.2f} = {left[best]:.2f} ps (the quickest cell "
            f"{quickest} leaves {left[quickest]:.2f} ps)")

    # Predicted at that cell, with the load that the resize and the move add to the enable net
    added, makeup = added_capacitance(exported, decided, libraries, gate[6])
    driver = [fields for fields in select(exported, "driver") if fields[0] == "g"][0]
    drive = [fields for fields in select(exported, "drive") if fields[:3] == [driver[1], driver[2], "func_ss"]][0]
    loss = enable_load_loss(driver_arc(libraries, driver[5], drive[3]), enable_pin(libraries, best)[1],
                            float(drive[5]), added, float(drive[4]), CLOCK_PIN_TRANSITION,
                            enable_pin(libraries, gate[1])[1])
    expected = ideal - figures[best][0] - loss
    after = float([fields[3] for fields in select(decided, "predict") if fields[:2] == ["g", "func_ss"]][0])
    require(abs(after - expected) <= 0.02,
            f"{label}: g is predicted at {after:.3f} ps in func_ss, where {ideal:g} - {figures[best][0]:.3f} - "
            f"{loss:.3f} ({makeup}) = {expected:.3f} ps")
    rows = rows_by_gate(decided)
    action = "clone" if clones_of(decided, "g") else "resize"
    require(rows["g"][1:3] == [action, "edited"],
            f"{label}: g's row is {' '.join(rows['g'])}, expected {action} edited")

    # With 60 ps no cell meets, and the arithmetic names the cell that leaves the most
    tight = 60.0
    unfixable = context.decide_variant("offer_setup", "offer_setup_unfixable", f"enable g func_ss {ideal:g} 300\n",
                                       f"enable g func_ss {tight:g} 300\n", label)
    records = [fields[2] for fields in select(unfixable, "unfixable") if fields[0] == "g"]
    require(len(records) == 1, f"{label}: {len(records)} unfixable records for g with {tight:g} ps")
    match = re.fullmatch(r"scene func_ss: fastest enable slack (\S+) ps \(\S+ ps as placed\) - smallest subtree delay "
                         r"(\S+) ps \(own stage (\S+) ps with 1 instances, deepest gate below - at 0\.000 ps\) - setup "
                         r"growth of (\S+) (\S+) ps = (\S+) ps", records[0])
    require(match, f"{label}: the unfixable arithmetic of g does not take the form of \"Decisions\": '{records[0]}'")
    slack, smallest, stage, cell, growth, result = match.groups()
    slack, smallest, stage, growth, result = map(float, (slack, smallest, stage, growth, result))
    at_pin = offer_figures(exported, libraries, "g", 0.0)
    require(cell == best, f"{label}: the arithmetic names {cell}, where {best} leaves the enable the most slack")
    require(slack == tight and abs(growth - at_pin[best][1]) <= 0.002,
            f"{label}: the arithmetic gives {slack:g} ps of ideal slack and {growth} ps of setup growth, where the case "
            f"has {tight:g} ps and {best} needs {at_pin[best][1]:.3f} ps more setup than {gate[1]}")
    require(smallest == stage and abs(smallest - at_pin[best][0]) <= 0.01,
            f"{label}: the smallest subtree delay is given as {smallest} ps (own stage {stage} ps), where {best} "
            f"drives the SRAM pin at its spot in {at_pin[best][0]:.3f} ps")
    require(abs(slack - smallest - growth - result) <= 0.002 and result < 0,
            f"{label}: the arithmetic {slack} - {smallest} - {growth} gives {result} ps")

def test_resize_only(context):
    # Figures and their derivation are in the case's comment
    label = "resize only"
    exported, decided = context.decide_ok("resize_only")
    libraries = [fields[1] for fields in select(exported, "liberty") if fields[0] == "ss"]
    guard = float([fields[1] for fields in select(exported, "option") if fields[0] == "guard_ps"][0])
    ideal = float([fields[2] for fields in select(exported, "enable") if fields[:2] == ["g", "func_ss"]][0])
    start = [fields for fields in select(exported, "gate") if fields[0] == "g"][0][1]

    # The case still needs a resize and offers one
    figures = offer_figures(exported, libraries, "g", 0.0)
    left = {cell: ideal - delay - growth for cell, (delay, growth) in figures.items()}
    meeting = sorted(cell for cell, value in left.items() if value >= guard)
    require(start in left and left[start] < 0 and meeting,
            f"{label}: {start} leaves {left.get(start, 'no figure for')} ps and {len(meeting)} cells meet by the "
            f"guard, so the case no longer makes g fail at its own cell and meet at a larger one")

    # The family's only edit is the resize of g
    resized = {fields[0]: fields[1] for fields in select(decided, "resize")}
    require(resized.get("g") not in (None, start), f"{label}: g keeps {start}, although {', '.join(meeting)} meet")
    for keyword in ("clone", "tie", "connect", "remove", "move"):
        records = [" ".join(fields) for fields in select(decided, keyword)]
        require(not records, f"{label}: the decision holds {keyword} records ({'; '.join(records)}), where g's "
                             f"only edit is its resize to {resized['g']}")
    rows = rows_by_gate(decided)
    require(rows["g"][1:3] == ["resize", "edited"] and rows["g"][4] == "0",
            f"{label}: g's row is {' '.join(rows['g'])}, expected resize edited with clone count 0, since g is "
            f"resized to {resized['g']} and keeps no clone")


def test_macro_cut(context):
    # The root drives eleven gates and two registers, so its macro tree is clustered ("Trees below a driver" in
    # "Models and decisions"). Each P, Q and R gate's own sinks sit about a corner of the square 50..250 um, and x
    # has one sink, so x stands at its clock pin, the bottom left corner. The corners come on the curve in the order
    # x, P, Q, R, and the cut from the second place gives the runs P, Q and (R, x) with a score of zero, where the
    # cuts from the third and fourth places each pay two unit distances.
    label = "macro cut"
    exported, decided = context.decide_ok("macro_cut")
    runs = [("p0", "p1", "p2", "p3"), ("q0", "q1", "q2", "q3"), ("r0", "r1", "x")]

    # Cluster buffers sit at their members' clock pins' centre. The three are halved once across the longer side
    # of their box, y here, with ties ordered on x, and the lower half takes the odd one.
    pins = {fields[0]: (float(fields[2]), float(fields[3])) for fields in select(exported, "gate")}
    centres = [(sum(pins[g][0] for g in run) / len(run), sum(pins[g][1] for g in run) / len(run)) for run in runs]
    width = max(c[0] for c in centres) - min(c[0] for c in centres)
    height = max(c[1] for c in centres) - min(c[1] for c in centres)
    require(height > width, f"{label}: the cluster buffers' box is {width:.1f} by {height:.1f} um, so the case no "
                            f"longer halves across y")
    order = sorted(range(3), key=lambda r: (centres[r][1], centres[r][0]))
    leaves = [order[:2], order[2:]]

    # Needs from the padding records. The root's registers, 900 um away, set W, so every gate needs a chain.
    need = {fields[1]: int(fields[2]) for fields in select(decided, "padding") if fields[0] == "func"}
    require(set(need) == set(pins), f"{label}: padding records for {sorted(need)}, expected {sorted(pins)}")
    require(min(need.values()) > 0, f"{label}: a gate has no chain in front of it, so the root's registers no longer "
                                    f"set W")
    spread = {run: max(need[g] for g in run) - min(need[g] for g in run) for run in runs}
    lows = [min(need[g] for g in run) for run in runs]
    require(len(set(lows)) > 1, f"{label}: the three runs need {lows} chain steps, so the count can't tell them apart")

    # A node carries the most that its children need less its own need, which is the least of theirs
    # ("Chains and the deepest arrival")
    leaf_needs = [min(lows[r] for r in leaf) for leaf in leaves]
    expected = min(lows)  # in front of the macro tree, beside the root's register tree
    expected += max(leaf_needs) - min(leaf_needs)
    expected += sum(max(lows[r] for r in leaf) - min(lows[r] for r in leaf) for leaf in leaves)
    expected += sum(spread.values())
    chains = summary(decided, "chain_buffers_func_before")
    require(chains == expected,
            f"{label}: {chains:g} chain buffers predicted, where the runs {runs} with their leaves "
            f"{[[runs[r] for r in leaf] for leaf in leaves]} and the needs {need} give {expected}")

# Cell offered to a failing enable

# A placed centre can sit half a site (0.027 um) off its sink's pin, which costs a stage up to 0.031 ps into 20 fF.
# A setup growth has no such term, and the 19.89 ps clock pin transition, given to 0.01 ps, moves it by 0.001 ps.
STAGE_TOLERANCE = 0.035
GROWTH_TOLERANCE = 0.01

UNFIXABLE_FORM = re.compile(
    r"scene (\S+): fastest enable slack (\S+) ps \((\S+) ps as placed\)(?: \+ launch from another root (\S+) ps)?"
    r"(?: - clock derates (\S+) ps)?"
    r" - smallest subtree delay (\S+) ps \(own stage (\S+) ps with (\d+) instances(?:, deepest gate below (\S+) at "
    r"(\S+) ps)?\) - setup growth of (\S+) (\S+) ps = (\S+) ps$")


def unfixable_record(decided, gate, label):
    """The one unfixable record of a gate, split into the terms of "Exchange files", section "decision.txt"."""
    records = [fields[2] for fields in select(decided, "unfixable") if fields[0] == gate]
    require(len(records) == 1, f"{label}: {len(records)} unfixable records for {gate}, expected 1")
    match = UNFIXABLE_FORM.fullmatch(records[0])
    require(match, f"{label}: the unfixable arithmetic of {gate} does not name a cell and its setup growth: "
                   f"'{records[0]}'")
    keys = ("scene", "ideal", "placed", "launch", "derates", "smallest", "stage", "instances", "below", "below_delay",
            "cell", "growth", "result")
    terms = dict(zip(keys, match.groups()))
    for key in ("ideal", "placed", "launch", "derates", "smallest", "stage", "below_delay", "growth", "result"):
        terms[key] = float(terms[key]) if terms[key] is not None else 0.0
    terms["text"] = records[0]
    return terms


def clock_pin_capacitance(paths, cell):
    body, _ = liberty_cell(paths, cell)
    pins = [pin for name, pin in liberty_groups(body, "pin") if re.search(r"clock_gate_clock_pin\s*:\s*true", pin)]
    require(len(pins) == 1, f"{cell} has no single clock_gate_clock_pin")
    return float(re.search(r"\bcapacitance\s*:\s*([0-9.eE+-]+)", pins[0]).group(1))


class GateStages:
    """Slow-corner stage and setup growth of each gate cell for the one-sink gates of the unfixable_setup case."""

    def __init__(self, exported):
        slow = [fields[0] for fields in select(exported, "corner") if fields[1] == "slow"][0]
        self.libraries = [fields[1] for fields in select(exported, "liberty") if fields[0] == slow]
        self.delays = gate_cells(self.libraries)
        self.limits = gate_limits(self.libraries)
        self.enables = {cell: enable_pin(self.libraries, cell) for cell in self.delays}
        self.clocks = {cell: clock_pin_capacitance(self.libraries, cell) for cell in self.delays}
        wire = [fields for fields in select(exported, "wire") if fields[0] == slow][0]
        self.resistance, self.capacitance = float(wire[1]), float(wire[2])
        self.exported = exported
        self.arcs = {}

    def stage(self, cell, load, length=0.0):
        """CLK to GCLK delay into a pin of load fF at length um, with that wire's r l (c l / 2 + C)."""
        wire = self.capacitance * length
        return (table_extrapolate(self.delays[cell]["delay"], CLOCK_PIN_TRANSITION, load + wire)
                + self.resistance * length * (wire / 2 + load) / 1000.0)

    def within(self, load):
        return [cell for cell in self.delays
                if table_extrapolate(self.limits[cell]["transition"], CLOCK_PIN_TRANSITION, load)
                <= self.limits[cell]["limit"]]

    def growth(self, gate, cell, added=None):
        """What the gate's enable loses at cell: the driver's added delay and the cell's setup at the new transition
        less the start cell's at the old one, the worse edge ("Enable slack"). Returns the loss and the growth of
        that edge."""
        start = [fields[1] for fields in select(self.exported, "gate") if fields[0] == gate][0]
        driver = [fields for fields in select(self.exported, "driver") if fields[0] == gate][0]
        drive = [fields for fields in select(self.exported, "drive")
                 if fields[0] == driver[1] and fields[2] == "func_ss"][0]
        if (driver[5], drive[3]) not in self.arcs:
            self.arcs[driver[5], drive[3]] = driver_arc(self.libraries, driver[5], drive[3])
        arc = self.arcs[driver[5], drive[3]]
        slew, load = float(drive[4]), float(drive[5])
        if added is None:
            added = self.enables[cell][0] - self.enables[start][0]
        worst = None
        for edge in ("rise", "fall"):
            delay = [table_extrapolate(arc[f"cell_{edge}"], slew, value) for value in (load, load + added)]
            transition = [table_extrapolate(arc[f"{edge}_transition"], slew, value) for value in (load, load + added)]
            grown = (table_extrapolate(self.enables[cell][1][f"{edge}_constraint"], transition[1], CLOCK_PIN_TRANSITION)
                     - table_extrapolate(self.enables[start][1][f"{edge}_constraint"], transition[0],
                                         CLOCK_PIN_TRANSITION))
            loss = delay[1] - delay[0] + grown
            if worst is None or loss > worst[0]:
                worst = (loss, grown)
        return worst

    def slacks(self, gate, ideal, load, below=0.0):
        """Enable slack of a gate at every cell that drives its load within limits, in place at its sink."""
        return {cell: ideal - self.stage(cell, load) - below - self.growth(gate, cell)[0] for cell in self.within(load)}


def one_sink(exported, gate):
    sinks = [fields for fields in select(exported, "sink") if fields[1] == gate]
    require(len(sinks) == 1, f"unfixable setup: {gate} has {len(sinks)} sinks, the case gives each gate one")
    return sinks[0]


def ideal_setup(exported, gate):
    return float([fields[2] for fields in select(exported, "enable") if fields[:2] == [gate, "func_ss"]][0])


def quickest(stages, load):
    return min(stages.within(load), key=lambda cell: stages.stage(cell, load))


def check_cell_offered(exported, decided, stages):
    # ga meets at its best plain cell, and ICGx8DC, the quickest arc, fails on its setup
    label = "unfixable setup (a)"
    load = float(one_sink(exported, "ga")[7])
    ideal = ideal_setup(exported, "ga")
    slacks = stages.slacks("ga", ideal, load)
    ranked = sorted(slacks, key=lambda cell: -slacks[cell])
    best, fast = ranked[0], quickest(stages, load)
    require(best != fast and slacks[best] >= 2.0 and slacks[fast] < 0 and slacks[best] - slacks[ranked[1]] > 0.5,
            f"{label}: ga's slacks {', '.join(f'{cell} {slacks[cell]:.2f}' for cell in ranked)} no longer set the "
            f"best cell apart from the quickest arc {fast}")
    resized = {fields[0]: fields[1] for fields in select(decided, "resize")}
    cells = [resized.get("ga")] + [resized.get(fields[0], fields[2]) for fields in clones_of(decided, "ga")]
    cells = [cell for cell in cells if cell]
    require(cells == [best],
            f"{label}: ga takes {cells or 'no new cell'}, where {best} leaves its enable {slacks[best]:+.2f} ps and "
            f"the quickest arc {fast} {slacks[fast]:+.2f} ps ({stages.stage(fast, load):.2f} ps stage, "
            f"{stages.growth('ga', fast)[1]:.2f} ps more setup)")

    # Predicted slack at the decision's place. The change in the enable wire's own delay is left out, under 0.01 ps
    # for a tenth of a micron 10 um from the driver.
    sink = one_sink(exported, "ga")
    gate = [fields for fields in select(exported, "gate") if fields[0] == "ga"][0]
    place = {fields[0]: (float(fields[1]), float(fields[2])) for fields in select(decided, "place")}
    x, y = place.get("ga", (float(gate[2]), float(gate[3])))
    length = abs(x - float(sink[5])) + abs(y - float(sink[6]))
    added, makeup = added_capacitance(exported, decided, stages.libraries, gate[6])
    expected = ideal - stages.stage(best, load, length) - stages.growth("ga", best, added)[0]
    after = [float(fields[3]) for fields in select(decided, "predict") if fields[:2] == ["ga", "func_ss"]]
    require(after and abs(after[0] - expected) <= 0.02,
            f"{label}: ga is predicted at {after} ps in func_ss, where {best} placed {length:.3f} um from its pin, "
            f"with {makeup} on its enable, gives {expected:.3f} ps")
    rows = rows_by_gate(decided)
    action = "clone" if clones_of(decided, "ga") else "resize"
    require(rows["ga"][1:3] == [action, "edited"],
            f"{label}: ga's row is {' '.join(rows['ga'])}, expected {action} edited")


def check_unfixable_cell(exported, decided, stages):
    # gb fails at every cell and is listed at the cell that leaves it the most slack
    label = "unfixable setup (b)"
    load = float(one_sink(exported, "gb")[7])
    ideal = ideal_setup(exported, "gb")
    slacks = stages.slacks("gb", ideal, load)
    ranked = sorted(slacks, key=lambda cell: -slacks[cell])
    best, fast = ranked[0], quickest(stages, load)
    require(slacks[best] < -2.0 and best != fast and slacks[best] - slacks[ranked[1]] > 0.5,
            f"{label}: gb's slacks {', '.join(f'{cell} {slacks[cell]:.2f}' for cell in ranked)} no longer make it "
            f"unfixable at one cell other than the quickest arc {fast}")
    rows = rows_by_gate(decided)
    require(rows["gb"][1:3] == ["keep", "unfixable"], f"{label}: gb's row is {' '.join(rows['gb'])}, expected keep "
                                                      f"unfixable ({best} leaves it {slacks[best]:+.2f} ps)")
    terms = unfixable_record(decided, "gb", label)
    require(terms["cell"] == best,
            f"{label}: gb's arithmetic names {terms['cell']}, where {best} leaves it the most slack "
            f"({slacks[best]:+.2f} ps, {terms['cell']} {slacks.get(terms['cell'], float('nan')):+.2f} ps): "
            f"'{terms['text']}'")

    # Each term against the Liberty tables
    stage = stages.stage(best, load)
    growth = stages.growth("gb", best)[1]
    require(terms["scene"] == "func_ss" and terms["ideal"] == ideal and terms["launch"] == 0 and terms["derates"] == 0,
            f"{label}: gb's arithmetic starts from scene {terms['scene']}, {terms['ideal']} ps with "
            f"{terms['launch']} ps of launch and {terms['derates']} ps of derates, where the case gives func_ss, "
            f"{ideal:g} ps and neither: '{terms['text']}'")
    require(terms["instances"] == "1" and abs(terms["stage"] - stage) <= STAGE_TOLERANCE and terms["below_delay"] == 0,
            f"{label}: gb's own stage is {terms['stage']} ps with {terms['instances']} instances, where {best} "
            f"takes {stage:.3f} ps into its one {load:g} fF pin: '{terms['text']}'")
    require(abs(terms["growth"] - growth) <= GROWTH_TOLERANCE,
            f"{label}: gb's setup growth at {best} is given as {terms['growth']} ps, where its setup less "
            f"ICGx1's at the same enable transition is {growth:.3f} ps (worse edge): '{terms['text']}'")
    require(abs(terms["smallest"] - terms["stage"]) <= 0.002
            and abs(terms["ideal"] - terms["smallest"] - terms["growth"] - terms["result"]) <= 0.003
            and terms["result"] < 0,
            f"{label}: gb's arithmetic does not add up: '{terms['text']}'")


def check_handed_delay(exported, decided, stages, label):
    # gp's arithmetic takes gc at its quickest cell, whatever that cell's setup
    child = float(one_sink(exported, "gc")[7])
    fast = quickest(stages, child)
    handed = stages.stage(fast, child)
    child_slacks = stages.slacks("gc", ideal_setup(exported, "gc"), child)
    offered = max(child_slacks, key=lambda cell: child_slacks[cell])
    require(offered != fast and stages.stage(offered, child) - handed > 1.0,
            f"{label}: gc's best cell {offered} and its quickest {fast} no longer differ")
    rows = rows_by_gate(decided)
    require(rows["gp"][1:3] == ["keep", "unfixable"], f"{label}: gp's row is {' '.join(rows['gp'])}, expected keep "
                                                      f"unfixable")
    below = [fields[2] for fields in select(decided, "unfixable") if fields[0] == "gp"]
    named = re.search(r"deepest gate below (\S+) at (\S+) ps", below[0]) if len(below) == 1 else None
    require(named and named.group(1) == "gc" and abs(float(named.group(2)) - handed) <= STAGE_TOLERANCE,
            f"{label}: gp's arithmetic takes {named.groups() if named else below}, where gc hands up {handed:.3f} ps "
            f"at its quickest cell {fast} ({offered}, which leaves gc's enable the most slack, takes "
            f"{stages.stage(offered, child):.3f} ps)")
    require(not [fields for fields in select(decided, "unfixable") if fields[0] == "gc"],
            f"{label}: gc is listed unfixable, although {offered} leaves it {child_slacks[offered]:+.2f} ps")

    # gp's own terms at the cell that it names
    terms = unfixable_record(decided, "gp", label)
    cell = terms["cell"]
    require(cell in stages.delays, f"{label}: gp's arithmetic names {cell}, which is no gate cell")
    pin = one_sink(exported, "gc")
    gate = [fields for fields in select(exported, "gate") if fields[0] == "gp"][0]
    length = abs(float(pin[5]) - float(gate[2])) + abs(float(pin[6]) - float(gate[3]))
    lightest = stages.stage(cell, min(stages.clocks.values()))
    heaviest = stages.stage(cell, max(stages.clocks.values()), length)
    require(lightest - STAGE_TOLERANCE <= terms["stage"] <= heaviest + STAGE_TOLERANCE,
            f"{label}: gp's own stage at {cell} is {terms['stage']} ps, outside {lightest:.3f} ps (the lightest gate "
            f"clock pin on gp's output) to {heaviest:.3f} ps (the heaviest, {length:.3f} um away): '{terms['text']}'")
    growth = stages.growth("gp", cell)[1]
    require(abs(terms["growth"] - growth) <= GROWTH_TOLERANCE,
            f"{label}: gp's setup growth at {cell} is given as {terms['growth']} ps, where the tables give "
            f"{growth:.3f} ps: '{terms['text']}'")
    light = min(stages.clocks.values())
    quick = quickest(stages, light)
    quick_slack = terms["ideal"] - stages.stage(quick, light) - handed - stages.growth("gp", quick)[0]
    require(cell != quick and terms["result"] > quick_slack,
            f"{label}: gp's arithmetic names {cell} and ends at {terms['result']} ps, no better than its quickest arc "
            f"{quick} would at its lightest load ({quick_slack:.2f} ps): '{terms['text']}'")
    require(abs(terms["smallest"] - terms["stage"] - terms["below_delay"]) <= 0.003
            and abs(terms["ideal"] - terms["smallest"] - terms["growth"] - terms["result"]) <= 0.003
            and terms["result"] < 0,
            f"{label}: gp's arithmetic does not add up: '{terms['text']}'")


def test_unfixable_setup(context):
    # Figures and their derivation are in the case's comment. The parts are checked one by one and every failure
    # is given, since each covers its own rule.
    exported, decided = context.decide_ok("unfixable_setup")
    stages = GateStages(exported)
    failures = []
    for part in (lambda: check_cell_offered(exported, decided, stages),
                 lambda: check_unfixable_cell(exported, decided, stages),
                 lambda: check_handed_delay(exported, decided, stages, "unfixable setup (c)")):
        try:
            part()
        except Failure as failure:
            failures.append(str(failure))

    # gc with room to spare still hands its quickest cell's delay to gp
    try:
        roomy = context.decide_variant("unfixable_setup", "unfixable_setup_roomy", "enable gc func_ss 80 100\n",
                                       "enable gc func_ss 500 100\n", "unfixable setup (c, gc meets)")
        roomy_export = read_records(context.work / "unfixable_setup_roomy" / "export.txt")
        check_common(roomy_export, roomy, "unfixable_setup_roomy")
        check_handed_delay(roomy_export, roomy, stages, "unfixable setup (c, gc meets)")
    except Failure as failure:
        failures.append(str(failure))
    require(not failures, "\n".join(failures))


def test_fastest_cone(context):
    # Figures and their derivation are in the case's comment. The arithmetic takes each mode's fastest enable slack,
    # and a gate is listed in each mode where no cell leaves it any ("Models and decisions", section "Decisions").
    label = "fastest cone"
    exported, decided = context.decide_ok("fastest_cone")
    stages = GateStages(exported)
    rows = rows_by_gate(decided)
    records = {(fields[0], fields[1]): fields[2] for fields in select(decided, "unfixable")}
    figures = {(fields[0], fields[1]): float(fields[2]) for fields in select(exported, "fastest")}
    placed = {(fields[0], fields[1]): float(fields[2]) for fields in select(exported, "enable")}
    failures = []
    for gate, listed in (("gf", []), ("gu", ["func"]), ("gh", ["host"])):
        load = [float(fields[7]) for fields in select(exported, "sink") if fields[:2] == ["func", gate]][0]
        modes = sorted(mode for named, mode in records if named == gate)
        expected = "unfixable" if listed else "no_gain"
        if rows[gate][1:3] != ["keep", expected] or modes != listed:
            failures.append(f"{gate}: row {' '.join(rows[gate])} with unfixable records in {modes or 'no mode'}, "
                            f"expected keep {expected} in {listed or 'no mode'}")
        for mode in ("func", "host"):
            scene = f"{mode}_ss"
            slacks = stages.slacks(gate, figures[gate, scene], load)
            best = max(slacks, key=lambda cell: slacks[cell])
            if (slacks[best] < 0) != (mode in listed):
                failures.append(f"{gate}: the tables give {best} {slacks[best]:+.2f} ps at the fastest slack of "
                                f"{scene}, so the case no longer lists it as the comment says")
            if mode not in listed:
                continue
            terms = UNFIXABLE_FORM.fullmatch(records[gate, mode])
            if not terms:
                failures.append(f"{gate}: the arithmetic in {mode} does not take its form: '{records[gate, mode]}'")
                continue
            scene_named, fastest, as_placed = terms.group(1), float(terms.group(2)), float(terms.group(3))
            cell, growth, result = terms.group(11), float(terms.group(12)), float(terms.group(13))
            if (scene_named, fastest, as_placed, cell) != (scene, figures[gate, scene], placed[gate, scene], best):
                failures.append(f"{gate}: the arithmetic in {mode} gives scene {scene_named}, {fastest:g} ps fastest, "
                                f"{as_placed:g} ps as placed and {cell}, where the case gives {scene}, "
                                f"{figures[gate, scene]:g} ps, {placed[gate, scene]:g} ps and the tables {best}")
            if abs(growth - stages.growth(gate, best)[1]) > GROWTH_TOLERANCE or abs(result - slacks[best]) > 0.035:
                failures.append(f"{gate}: the arithmetic in {mode} ends at {result} ps with {growth} ps of growth, "
                                f"where the tables give {slacks[best]:.3f} ps and {stages.growth(gate, best)[1]:.3f} "
                                f"ps: '{records[gate, mode]}'")

    # Taken as placed, gf's cone leaves it unfixable in func, so the fastest figure is what keeps it off the list
    try:
        slow = context.decide_variant("fastest_cone", "fastest_cone_placed", "fastest gf func_ss 70\n",
                                      "fastest gf func_ss 45\n", label)
        modes = [fields[1] for fields in select(slow, "unfixable") if fields[0] == "gf"]
        if modes != ["func"]:
            failures.append(f"gf with its cone as placed is listed in {modes or 'no mode'}, expected func")
    except Failure as failure:
        failures.append(str(failure))
    require(not failures, f"{label}: " + f"\n{label}: ".join(failures))


TESTS = {name[len("test_"):]: function for name, function in globals().items() if name.startswith("test_")}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--engine", required=True)
    parser.add_argument("--cases", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("test", choices=sorted(TESTS))
    arguments = parser.parse_args()
    context = Context(arguments.engine, arguments.cases, Path(arguments.work) / arguments.test)
    try:
        TESTS[arguments.test](context)
    except Failure as failure:
        print(f"FAIL {arguments.test}: {failure}")
        return 1
    print(f"PASS {arguments.test}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
