#!/usr/bin/env python3
"""Tool tests: run bin/regate on the small hand-placed case inside OpenROAD."""

import argparse
import gzip
import hashlib
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path


class Failure(Exception):
    pass


def require(condition, message):
    if not condition:
        raise Failure(message)


HERE = Path(__file__).resolve().parent
CORNERS = {"ss": ("slow", "SS"), "tt": ("typical", "TT"), "ff": ("fast", "FF")}
LIBRARIES = [
    "asap7sc7p5t_SEQ_RVT_{}_nldm_220123.lib",
    "asap7sc7p5t_INVBUF_RVT_{}_nldm_220122.lib.gz",
    "asap7sc7p5t_SIMPLE_RVT_{}_nldm_211120.lib.gz",
    "asap7sc7p5t_AO_RVT_{}_nldm_211120.lib.gz",
]
BARE_CELL = "ICGx1_BARE_ASAP7_75t_R"


def flow_home():
    path = os.environ.get("FLOW_HOME", "")
    require(path and Path(path, "platforms/asap7").is_dir(), "FLOW_HOME does not point at a flow with the asap7 platform")
    return Path(path)


def checksum(path):
    return hashlib.sha256(Path(path).read_bytes()).hexdigest()


def run(command, timeout, environment=None):
    try:
        result = subprocess.run([str(part) for part in command], capture_output=True, text=True,
                                timeout=timeout, env=environment)
    except FileNotFoundError:
        raise Failure(f"{command[0]} was not found")
    except subprocess.TimeoutExpired:
        raise Failure(f"{' '.join(map(str, command[:2]))} timed out after {timeout} s")
    return result.returncode, result.stdout + result.stderr


def openroad(script, timeout=600, **variables):
    environment = dict(os.environ, **{key: str(value) for key, value in variables.items()})
    status, output = run(["openroad", "-no_init", "-no_splash", "-exit", script], timeout, environment)
    require(status == 0 and "[ERROR" not in output, f"openroad {Path(script).name} failed ({status}):\n{output[-3000:]}")
    return output


class Context:
    def __init__(self, regate, case, work):
        self.regate = Path(regate)
        self.case = Path(case)
        self.work = Path(work)
        self.start = self.work / "start.odb"
        self.run_folder = self.work / "run"

    def scratch(self, name):
        folder = self.work / name
        if folder.exists():
            shutil.rmtree(folder)
        folder.mkdir(parents=True)
        return folder

    def inputs(self, corners=("ss", "tt", "ff"), modes=None, activity=None, extra=(), activities=None):
        platform = flow_home() / "platforms/asap7"
        arguments = []
        for corner in corners:
            arguments += ["-corner", f"{corner}={CORNERS[corner][0]}"]
        for corner in corners:
            for pattern in LIBRARIES:
                arguments += ["-liberty", f"{corner}={platform}/lib/NLDM/{pattern.format(CORNERS[corner][1])}"]
        for name, sdc in (modes or {"func": self.case / "func.sdc", "host": self.case / "host.sdc"}).items():
            arguments += ["-mode", f"{name}={sdc}"]
        for value in activities or [activity or self.case / "regate_small.saif"]:
            arguments += ["-activity", value]
        arguments += ["-activity_scope", "tb/dut"]
        arguments += ["-rc", platform / "setRC.tcl", "-tree_buffer", "BUFx4_ASAP7_75t_R"]

        # The case holds 49 cells (about 12 um2), where the default 1% budget would
        # not pay for one clone. The budget also pays for the tree and chain buffers
        # that the clones of g_a, g_b and g_host add (about 3.5 um2 together).
        arguments += ["-option", "area_budget_pct=40"]
        return arguments + list(extra)

    def regate_command(self, *arguments, timeout=1200):
        require(self.regate.is_file(), f"launcher {self.regate} does not exist")
        return run([self.regate, *arguments], timeout)

    def require_start(self):
        require(self.start.is_file(), f"start database {self.start} is missing (the placement test did not run)")

    def require_run(self):
        require((self.run_folder / "edited.odb").is_file(),
                f"{self.run_folder}/edited.odb is missing (the run test did not pass)")

    def dump(self, database, name):
        out = self.work / "dumps" / f"{name}.txt"
        out.parent.mkdir(exist_ok=True)
        openroad(HERE / "tool/dump_db.tcl", REGATE_DUMP_DB=database, REGATE_DUMP_OUT=out)
        instances, nets = {}, {}
        for line in out.read_text().splitlines():
            fields = line.split()
            if fields[0] == "inst":
                instances[fields[1]] = fields[2:]
            else:
                nets[fields[1]] = fields[2:]
        return instances, nets


def read_records(path, keyword):
    return [line.split()[1:] for line in Path(path).read_text().splitlines() if line.split()[:1] == [keyword]]


def signal(instances, nets, instance, pin):
    """Name the signal on a pin, looking through buffers, with tie cells as tie0 and tie1."""
    pin_net = {}
    for net, pins in nets.items():
        for entry in pins:
            pin_net[entry.rsplit("/", 1)[0]] = net
    net = pin_net.get(f"{instance}/{pin}")
    require(net, f"pin {instance}/{pin} is not connected")
    for _ in range(50):
        drivers = [entry for entry in nets[net] if entry.endswith("/OUTPUT") and not entry.startswith("PORT/")]
        if not drivers:
            return net
        driver = drivers[0].split("/")[0]
        master = instances[driver][0]
        if master.startswith("TIELO"):
            return "tie0"
        if master.startswith("TIEHI"):
            return "tie1"
        if not master.startswith(("BUF", "HB")):
            return net
        net = pin_net.get(f"{driver}/A")
        require(net, f"buffer {driver} has no input net")
    raise Failure(f"buffer chain from {instance}/{pin} does not end")


# Setup

def test_place(context):
    flow_home()
    context.work.mkdir(parents=True, exist_ok=True)
    if context.start.exists():
        context.start.unlink()
    openroad(context.case / "place.tcl", REGATE_SMALL_DB=context.start)
    require(context.start.is_file(), "place.tcl wrote no database")


def test_run(context):
    context.require_start()
    before = checksum(context.start)
    if context.run_folder.exists():
        shutil.rmtree(context.run_folder)
    status, output = context.regate_command("run", "-db", context.start, *context.inputs(), "-out", context.run_folder)
    require(status == 0, f"regate run exited {status}:\n{output[-3000:]}")
    require(checksum(context.start) == before, "regate run wrote the start database")
    for name in ("edited.odb", "edited.v", "changes.tcl", "gates.tsv", "report.txt", "export.txt", "decision.txt"):
        require((context.run_folder / name).is_file(), f"regate run wrote no {name}")


# Bad input

def check_refused(context, name, arguments, words, database=None):
    context.require_start()
    database = database or context.start
    before = checksum(database)
    folder = context.scratch(name)
    out = folder / "out"
    status, output = context.regate_command("run", "-db", database, *arguments, "-out", out)
    report = out / "report.txt"
    text = output + (report.read_text() if report.is_file() else "")
    require(status == 1, f"{name}: regate exited {status}, expected 1:\n{text[-3000:]}")
    require(checksum(database) == before, f"{name}: the input database was written")
    require(out.is_dir() and sorted(path.name for path in out.iterdir()) == ["report.txt"],
            f"{name}: the output folder should hold report.txt alone, it holds "
            f"{sorted(path.name for path in out.iterdir()) if out.is_dir() else 'nothing'}")
    require(any(re.search(word, text, re.IGNORECASE) for word in words),
            f"{name}: the message names none of {', '.join(words)}:\n{text[-3000:]}")
    return output


def test_bad_corner(context):
    check_refused(context, "bad_corner", context.inputs(corners=("ss", "tt")), [r"\bfast\b"])


def test_bad_sdc(context):
    missing = context.work / "bad_sdc" / "missing_host.sdc"
    modes = {"func": context.case / "func.sdc", "host": missing}
    check_refused(context, "bad_sdc", context.inputs(modes=modes), [re.escape(missing.name)])


def test_bad_case_analysis(context):
    folder = context.work / "bad_case_sdc"
    folder.mkdir(parents=True, exist_ok=True)
    text = (context.case / "host.sdc").read_text()
    require("set_case_analysis" in text, "host.sdc has no case analysis to remove")
    sdc = folder / "host_no_case.sdc"
    sdc.write_text("".join(line for line in text.splitlines(True) if not line.startswith("set_case_analysis")))
    modes = {"func": context.case / "func.sdc", "host": sdc}
    check_refused(context, "bad_case_analysis", context.inputs(modes=modes), [r"\bcmux\b", r"host_mode", r"clk_tile"])


def test_bad_activity(context):
    folder = context.work / "bad_activity_saif"
    folder.mkdir(parents=True, exist_ok=True)
    text = (context.case / "regate_small.saif").read_text()
    text = re.sub(r"^(\s+\()(\w+)( \(T0)", r"\1\2_stale\3", text, flags=re.M)
    text = re.sub(r"\(INSTANCE (?!tb\b|dut\b)(\w+)", r"(INSTANCE \1_stale", text)
    saif = folder / "stale.saif"
    saif.write_text(text)
    check_refused(context, "bad_activity", context.inputs(activity=saif), [r"activity", r"saif"])


def bad_database(context, kind):
    context.require_start()
    folder = context.work / f"{kind}_database"
    folder.mkdir(parents=True, exist_ok=True)
    database = folder / f"{kind}.odb"
    openroad(HERE / "tool/bad_db.tcl", REGATE_BAD_IN=context.start, REGATE_BAD_OUT=database, REGATE_BAD_KIND=kind)
    return database


def test_bad_unplaced(context):
    database = bad_database(context, "unplaced")
    check_refused(context, "bad_unplaced", context.inputs(), [r"placed", r"placement"], database)


def test_bad_illegal(context):
    database = bad_database(context, "illegal")
    check_refused(context, "bad_illegal", context.inputs(), [r"legal", r"overlap", r"placement", r"\bd1\b"], database)


def test_bad_gate_cell(context):
    source = flow_home() / "platforms/asap7/lib/NLDM" / LIBRARIES[0].format("SS")
    text = source.read_text()
    header = text[:text.index("\n  cell (")]
    begin = text.index("  cell (ICGx1_ASAP7_75t_R)")
    depth, position = 0, text.index("{", begin)
    while True:
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                break
        position += 1
    cell = text[begin:position + 1].replace("ICGx1_ASAP7_75t_R", BARE_CELL)
    cell = "\n".join(line for line in cell.splitlines() if not re.search(r"clock_gate_\w+_pin", line))
    header = re.sub(r"library \(\w+\)", "library (regate_bare_gate)", header, count=1)
    folder = context.work / "bare_gate_lib"
    folder.mkdir(parents=True, exist_ok=True)
    library = folder / "bare_gate.lib"
    library.write_text(f"{header}\n{cell}\n}}\n")
    check_refused(context, "bad_gate_cell", context.inputs(extra=["-liberty", f"ss={library}"]), [BARE_CELL])


# Bad option values
# A negative margin, budget or count, or a value that is no number, is bad input: exit 1 with a message naming
# the key, the report alone in the output folder and the database untouched ("Specification", exit table).

def test_bad_guard_negative(context):
    check_refused(context, "bad_guard_negative", context.inputs(extra=["-option", "guard_ps=-1"]), [r"guard_ps"])


def test_bad_guard_text(context):
    check_refused(context, "bad_guard_text", context.inputs(extra=["-option", "guard_ps=two"]), [r"guard_ps"])


def test_bad_area_negative(context):
    check_refused(context, "bad_area_negative", context.inputs(extra=["-option", "area_budget_pct=-1"]),
                  [r"area_budget_pct"])


def test_bad_clones_negative(context):
    check_refused(context, "bad_clones_negative", context.inputs(extra=["-option", "max_clones=-2"]), [r"max_clones"])


# After a good run

def clones(context):
    found = read_records(context.run_folder / "decision.txt", "clone")
    require(found, "the run made no clone, so this check is not exercised")
    return found


# Variant with eleven registers on g_a's enable

def tap_run(context, name):
    """Make the variant of tap_start.tcl in a folder of its own and run regate on it."""
    context.require_start()
    folder = context.scratch(name)
    start = folder / "start.odb"
    openroad(context.case / "tap_start.tcl", REGATE_TAP_IN=context.start, REGATE_TAP_OUT=start)
    require(start.is_file(), f"{name}: tap_start.tcl wrote no database")
    before = checksum(start)
    run_folder = folder / "run"
    status, output = context.regate_command("run", "-db", start, *context.inputs(), "-out", run_folder)
    require(status == 0, f"{name}: regate run on the variant exited {status}:\n{output[-3000:]}")
    require(checksum(start) == before, f"{name}: regate run wrote the variant's start database")
    for file_name in ("edited.odb", "gates.tsv", "report.txt", "export.txt", "decision.txt"):
        require((run_folder / file_name).is_file(), f"{name}: regate run on the variant wrote no {file_name}")

    # The case holds only while r_en_a_core's path lies past the ones priced through u_ena_buf
    priced = [fields for fields in read_records(run_folder / "export.txt", "through")
              if fields[1] == "u_ena_buf" and fields[3] == "path" and fields[4] == "r_en_a_core"]
    require(not priced, f"{name}: the export prices r_en_a_core's path through u_ena_buf, so no drop comes from it")
    return folder, start, run_folder


def test_r6_locked(context):
    _, start_db, run_folder = tap_run(context, "r6_locked")
    start, _ = context.dump(start_db, "r6_start")
    edited, _ = context.dump(run_folder / "edited.odb", "r6_edited")
    require(start["rz"][1:4] == edited["rz"][1:4],
            f"R6: register rz moved from {' '.join(start['rz'][1:4])} to {' '.join(edited['rz'][1:4])}")
    decision = run_folder / "decision.txt"
    targets = [(float(fields[1]), float(fields[2])) for fields in read_records(decision, "move")]
    require(targets, "R6: the run pulled no register, so rz's neighbourhood was never disturbed")
    rz = [fields for fields in read_records(run_folder / "export.txt", "reg") if fields[0] == "rz"]
    require(rz, "R6: export.txt has no reg record for rz")
    centre = (float(rz[0][2]), float(rz[0][3]))
    nearest = min(abs(tx - centre[0]) + abs(ty - centre[1]) for tx, ty in targets)
    require(nearest <= 15.0, f"R6: no pull target lies within 15 um of rz (nearest {nearest:.1f} um)")


def test_r8_joint_rate(context):
    context.require_run()
    rates = {fields[0]: fields[1:] for fields in read_records(context.run_folder / "export.txt", "activity")}
    require("g_op" in rates, "R8: export.txt has no activity record for g_op")
    rate, origin = float(rates["g_op"][0]), rates["g_op"][1]
    require(origin == "saif", f"R8: g_op's activity comes from {origin}, not the SAIF")
    require(abs(rate - 0.2) <= 0.01,
            f"R8: g_op's activity is {rate}, expected its joint rate 0.2 (its own enable duty is 0.8)")


def test_replay(context):
    context.require_run()
    before = checksum(context.start)
    folder = context.scratch("replay")
    out = folder / "out"
    status, output = context.regate_command("replay", "-db", context.start, "-changes",
                                            context.run_folder / "changes.tcl", "-out", out, *context.inputs())
    require(status == 0, f"regate replay exited {status}:\n{output[-3000:]}")
    require(checksum(context.start) == before, "regate replay wrote the start database")
    replayed = out / "edited.odb"
    require(replayed.is_file(), f"regate replay wrote no {replayed}")
    start, _ = context.dump(context.start, "replay_start")
    edited, edited_nets = context.dump(context.run_folder / "edited.odb", "replay_edited")
    again, again_nets = context.dump(replayed, "replay_replayed")
    require(start != edited, "the run left every instance as it was, so the replay check is not exercised")
    for name in sorted(set(edited) | set(again)):
        require(edited.get(name) == again.get(name),
                f"replay: instance {name} is {edited.get(name)} in edited.odb but {again.get(name)} after replay")
    for name in sorted(set(edited_nets) | set(again_nets)):
        require(edited_nets.get(name) == again_nets.get(name),
                f"replay: net {name} connects {edited_nets.get(name)} in edited.odb but {again_nets.get(name)} after replay")


def test_test_enable(context):
    context.require_run()
    instances, nets = context.dump(context.run_folder / "edited.odb", "test_enable_edited")
    start_instances, start_nets = context.dump(context.start, "test_enable_start")
    written = [fields for fields in clones(context) if fields[0] in instances]
    require(written, "every clone was dropped before writing, so this check is not exercised")
    for fields in written:
        clone, original = fields[0], fields[1]
        expected = signal(start_instances, start_nets, original, "SE")
        found = signal(instances, nets, clone, "SE")
        require(found == expected, f"clone {clone}'s test enable carries {found}, its original {original}'s carries {expected}")


# Group drop

CHECK_PLACEMENT = """read_db $env(REGATE_CHECK_DB)
check_placement -verbose
"""


def gate_rows(path):
    lines = Path(path).read_text().splitlines()
    require(lines, f"{path} is empty")
    header = lines[0].split("\t")
    rows = {}
    for line in lines[1:]:
        fields = dict(zip(header, line.split("\t")))
        require(len(fields) == len(header) and "gate" in fields, f"{path}: row '{line}' does not match its header")
        rows[fields["gate"]] = fields
    return rows


def figure_records(path):
    return [line.split() for line in Path(path).read_text().splitlines() if line.split()[:1] in
            (["latency"], ["deepest"], ["padding"], ["mover"])]


def test_group_drop(context):
    folder, start_db, run_folder = tap_run(context, "group_drop")
    base_rows = gate_rows(run_folder / "gates.tsv")
    base_decision = run_folder / "decision.txt"

    # Families to join
    # The run without a group shows which families retiming drops and which edited ones survive. A group is made
    # of the first of each, so the survivor can only go because of the group.
    dropped_alone = {row["family"] for row in base_rows.values() if row["reason"] == "dropped"}
    survivors = {row["family"] for row in base_rows.values() if row["action"] != "keep"}
    require(dropped_alone, "group drop: retiming dropped no family on the case, so no group can be made to fail")
    require(survivors, "group drop: no edited family survived retiming on the case, so the group drop can't be seen")
    require(not read_records(base_decision, "group"),
            "group drop: the decision already holds groups, and the wrapper only adds the first one")
    failing = min(dropped_alone, key=int)
    survivor = min(survivors, key=int)

    # Run with the joined group
    out = folder / "out"
    real_engine = os.environ.get("REGATE_ENGINE") or context.regate.resolve().parent.parent / "build/engine/regate-engine"
    require(Path(real_engine).is_file(), f"engine {real_engine} is not built")
    wrapper = context.case / "join_group.sh"
    require(os.access(wrapper, os.X_OK), f"engine wrapper {wrapper} is missing or not executable")
    environment = dict(os.environ, REGATE_ENGINE=str(wrapper), REGATE_REAL_ENGINE=str(real_engine),
                       REGATE_JOIN_FAMILIES=f"{failing} {survivor}")
    before = checksum(start_db)
    status, output = run([context.regate, "run", "-db", start_db, *context.inputs(), "-out", out], 1200,
                         environment)
    require(status == 0, f"group drop: regate run exited {status}:\n{output[-3000:]}")
    require(checksum(start_db) == before, "group drop: regate run wrote the start database")
    for name in ("edited.odb", "changes.tcl", "gates.tsv", "report.txt", "decision.txt", "dropped.txt", "evaluated.txt"):
        require((out / name).is_file(), f"group drop: regate run wrote no {name}")
    decision = out / "decision.txt"
    groups = read_records(decision, "group")
    joined = sorted([failing, survivor], key=int)
    require(groups == [["1", *joined]], f"group drop: decision.txt holds groups {groups}, expected 1 {' '.join(joined)}")

    # Rows
    # The wrapper changes no edit and no figure, so round 1 times the same edit as the run without it, and the
    # same families are blamed. Each blamed family is dropped together with every family of its group, so the
    # survivor goes in that round too and every gate of the dropped families reads keep, dropped ("Apply and
    # retiming", and "Actions and reasons" of "Exchange files").
    rows = gate_rows(out / "gates.tsv")
    expected_dropped = dropped_alone | {survivor}
    for gate, row in sorted(rows.items()):
        if row["family"] in expected_dropped:
            require((row["action"], row["reason"]) == ("keep", "dropped"),
                    f"group drop: {gate} of family {row['family']} reads {row['action']} {row['reason']}, expected "
                    f"keep dropped")
        else:
            require(row["reason"] != "dropped", f"group drop: {gate} of family {row['family']}, outside the dropped "
                                                f"group, reads {row['action']} {row['reason']}")
    report = (out / "report.txt").read_text()
    section = report.split("Dropped families", 1)[1].split("\n\n", 1)[0] if "Dropped families" in report else ""
    require(re.search(rf"^\s*(group 1\b|family {survivor}\b).*\bround 1\b", section, flags=re.M),
            f"group drop: the report's dropped families do not show group 1 or family {survivor} dropped in round 1:"
            f"\n{section}")

    # Last recompute
    # The Tcl layer keeps its last evaluate call as dropped.txt and evaluated.txt. That call undoes every dropped
    # family, so the groups of its ids cover exactly the dropped families, and its OUT is what the engine gives on
    # those files.
    named = {line.strip() for line in (out / "dropped.txt").read_text().splitlines()
             if line.strip() and not line.startswith("#")}
    covered = set(named)
    for group in groups:
        if named & set(group[1:]):
            covered |= set(group[1:])
    require(covered == expected_dropped,
            f"group drop: dropped.txt undoes families {sorted(covered, key=int)}, expected "
            f"{sorted(expected_dropped, key=int)}")
    again = folder / "evaluated_again.txt"
    status, output = run([real_engine, "evaluate", out / "export.txt", decision, out / "dropped.txt", again], 300)
    require(status == 0, f"group drop: regate-engine evaluate on the run's files exited {status}:\n{output}")
    require(again.read_bytes() == (out / "evaluated.txt").read_bytes(),
            "group drop: evaluated.txt is not what regate-engine evaluate gives on the run's files")

    # W back at the start
    # The decision's mover records name every family whose edit moved a root's deepest arrival. Where every one
    # of them is undone, the model gives that root its start arrival again, the decision's before figure, and
    # retiming takes that arrival from then on.
    decided = {tuple(fields[:3]): fields for fields in figure_records(decision) if fields[0] == "deepest"}
    evaluated = figure_records(out / "evaluated.txt")
    deepest = {tuple(fields[:3]): fields for fields in evaluated if fields[0] == "deepest"}
    movers = {}
    for fields in figure_records(decision):
        if fields[0] == "mover":
            movers.setdefault(("deepest", fields[1], fields[2]), set()).add(fields[3])
    returned = [key for key, families in movers.items() if families <= expected_dropped]
    require(any(decided[key][3] != decided[key][4] for key in returned),
            "group drop: no root whose movers were all dropped had moved, so the return of W is not exercised")
    for key in returned:
        require(key in deepest, f"group drop: evaluated.txt has no record '{' '.join(key)}'")
        require(abs(float(deepest[key][4]) - float(decided[key][3])) <= 0.0015,
                f"group drop: root {key[2]} in mode {key[1]} is at {deepest[key][4]} ps with its movers dropped, not "
                f"at its start arrival {decided[key][3]} ps")
    for fields in evaluated:
        if fields[0] == "mover":
            require(fields[3] not in expected_dropped,
                    f"group drop: evaluated.txt blames family {fields[3]}, which was dropped")

    # Whole edit undone
    # On this case the group takes the last surviving family with it, so no edit is left. Every latency after
    # is then its start figure, no clone has a record, and dropped families get back their own sites, so the
    # written database is the start in every instance and net.
    require(survivors <= expected_dropped,
            f"group drop: families {sorted(survivors - expected_dropped, key=int)} keep their edits, so the case no "
            f"longer empties the edit")
    clones = {fields[0] for fields in read_records(decision, "clone")}
    early = {tuple(fields[1:3]): fields[4:] for fields in evaluated if fields[0] == "latency" and fields[3] == "before"}
    for fields in evaluated:
        require(not ({fields[2]} & clones), f"group drop: evaluated.txt has '{' '.join(fields)}' for a dropped clone")
        if fields[0] == "latency" and fields[3] == "after":
            start = early.get((fields[1], fields[2]))
            require(start and all(abs(float(one) - float(two)) <= 0.0015 for one, two in zip(fields[4:], start)),
                    f"group drop: '{' '.join(fields)}' is not {fields[2]}'s start latency {start}")
    start_instances, start_nets = context.dump(start_db, "group_drop_start")
    edited_instances, edited_nets = context.dump(out / "edited.odb", "group_drop_edited")
    for name in sorted(set(start_instances) | set(edited_instances)):
        require(start_instances.get(name) == edited_instances.get(name),
                f"group drop: instance {name} is {start_instances.get(name)} at the start but "
                f"{edited_instances.get(name)} in edited.odb")
    require(start_nets == edited_nets, "group drop: edited.odb connects some net differently from the start")

    # Legal placement and replay
    script = folder / "check_placement.tcl"
    script.write_text(CHECK_PLACEMENT)
    openroad(script, REGATE_CHECK_DB=out / "edited.odb")
    replay = folder / "replay"
    status, output = context.regate_command("replay", "-db", start_db, "-changes", out / "changes.tcl",
                                            "-out", replay, *context.inputs())
    require(status == 0, f"group drop: regate replay exited {status}:\n{output[-3000:]}")
    replayed_instances, replayed_nets = context.dump(replay / "edited.odb", "group_drop_replayed")
    require(replayed_instances == edited_instances and replayed_nets == edited_nets,
            "group drop: the replayed database differs from edited.odb")


# A run with a wider guard

# With guard_ps 20 a clone must take its enable to 20 ps, and a path must lose more than 20 ps to count against an
# edit. The engine charges a path through an enable driver with the driver's added delay alone, and the register at
# its end also needs more setup time at the slower transition ("Models and decisions", section "Enable slack"). This
# run drives g_a's enable with a BUFx10 and gives it 30 ps more in both modes, so the clone takes g_a to about 29 ps
# and its load is priced under the guard on r_en_a_fall, which retiming finds about 23 ps worse and counts.
GUARD_ENABLE = {"func.sdc": ("set_input_delay 650 -clock clk_core [get_ports en_a]",
                             "set_input_delay 620 -clock clk_core [get_ports en_a]"),
                "host.sdc": ("set_input_delay 1150 -clock clk_host [get_ports en_a]",
                             "set_input_delay 1120 -clock clk_host [get_ports en_a]")}


def test_guard_option(context):
    # Every call of evaluate rebuilds the decision it was given and must find each latency, deepest and padding
    # figure within 0.0015 ps ("Exchange files", section "Partial edits"), so the engine's own decision is never
    # refused, with nothing undone or with the run's drops.
    context.require_start()
    folder = context.scratch("guard_option")
    start = folder / "start.odb"
    openroad(context.case / "guard_start.tcl", REGATE_GUARD_IN=context.start, REGATE_GUARD_OUT=start)
    require(start.is_file(), "guard option: guard_start.tcl wrote no database")
    modes = {}
    for name, (line, variant) in GUARD_ENABLE.items():
        text = (context.case / name).read_text()
        require(text.count(line + "\n") == 1, f"guard option: the case's {name} no longer holds '{line}'")
        modes[name.split(".")[0]] = folder / name
        modes[name.split(".")[0]].write_text(text.replace(line + "\n", variant + "\n"))

    before = checksum(start)
    out = folder / "out"
    status, output = context.regate_command("run", "-db", start,
                                            *context.inputs(modes=modes, extra=["-option", "guard_ps=20"]), "-out", out)
    report = out / "report.txt"
    text = output + (report.read_text() if report.is_file() else "")
    require(status == 0, f"guard option: regate run with guard_ps 20 exited {status}:\n{text[-3000:]}")
    require(checksum(start) == before, "guard option: regate run wrote the start database")
    options = {fields[0]: fields[1] for fields in read_records(out / "export.txt", "option")}
    require(options.get("guard_ps") is not None and float(options["guard_ps"]) == 20,
            f"guard option: export.txt gives guard_ps {options.get('guard_ps')}, where 20 was given")
    engine = os.environ.get("REGATE_ENGINE") or context.regate.resolve().parent.parent / "build/engine/regate-engine"
    require(Path(engine).is_file(), f"engine {engine} is not built")
    empty = folder / "empty.txt"
    empty.write_text("")
    status, output = run([engine, "evaluate", out / "export.txt", out / "decision.txt", empty,
                          folder / "evaluated_empty.txt"], 300)
    require(status == 0, f"guard option: evaluate on the run's own decision with nothing undone exited {status}:\n"
                         f"{output}")

    # The run's drops
    require((out / "dropped.txt").is_file(), "guard option: the run dropped no family, so evaluate was not called")
    named = {line.strip() for line in (out / "dropped.txt").read_text().splitlines()
             if line.strip() and not line.startswith("#")}
    require(named, "guard option: dropped.txt names no family")
    rows = gate_rows(out / "gates.tsv")
    for gate, row in sorted(rows.items()):
        if row["family"] in named:
            require((row["action"], row["reason"]) == ("keep", "dropped"),
                    f"guard option: {gate} of dropped family {row['family']} reads {row['action']} {row['reason']}, "
                    f"expected keep dropped")
    status, output = run([engine, "evaluate", out / "export.txt", out / "decision.txt", out / "dropped.txt",
                          folder / "evaluated_again.txt", folder / "applied_again.txt"], 300)
    require(status == 0, f"guard option: evaluate on the run's drops exited {status}:\n{output}")
    require((folder / "evaluated_again.txt").read_bytes() == (out / "evaluated.txt").read_bytes(),
            "guard option: evaluated.txt is not what regate-engine evaluate gives on the run's files")
    require((out / "applied.txt").is_file() and
            (folder / "applied_again.txt").read_bytes() == (out / "applied.txt").read_bytes(),
            "guard option: applied.txt is missing or not what regate-engine evaluate gives on the run's files")

    # Report and gates.tsv give the edit as applied
    applied = {fields[0]: " ".join(fields[1:]) for fields in read_records(out / "applied.txt", "summary")}
    summary = report_summary(out)
    for key, value in applied.items():
        if key != "power_mode":
            require(summary.get(key) == value, f"guard option: the report's summary gives {key} "
                                               f"{summary.get(key)}, applied.txt gives {value}")
    for fields in read_records(out / "applied.txt", "predict"):
        if fields[0] in rows:
            require(rows[fields[0]].get(f"{fields[1]}_after") == fields[3],
                    f"guard option: gates.tsv gives {fields[0]} {rows[fields[0]].get(f'{fields[1]}_after')} ps "
                    f"after the edit in {fields[1]}, applied.txt gives {fields[3]} ps")


# Trial tree

# The tree builder's settings as a flow would give them for the small case: the case's own tree buffer, the
# builder's cluster size and diameter written out, and the platform's cells that the tree step may not use
TRIAL_OPTIONS = ["-trial_tree", "BUFx4_ASAP7_75t_R", "-cluster_size", "20", "-cluster_diameter", "50",
                 "-dont_use", "*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*"]
# Roots of the small case's clock graph in both modes, by the net that each one drives
TRIAL_ROOTS = {"PORT/clk_core": "clk_core", "PORT/clk_host": "clk_host", "cmux/Y": "clk_tile"}
RUN_OUTPUTS = {"edited.odb", "edited.v", "changes.tcl", "gates.tsv", "report.txt", "export.txt", "decision.txt",
               "dropped.txt"}


def trial_options(context, hook=None, keep=False):
    options = list(TRIAL_OPTIONS) + ["-tree_hook", hook or context.case / "tree_hook.tcl"]
    return options + (["-keep_trial"] if keep else [])


def trial_run(context, name, keep):
    """Run regate with the trial on the small case, and check that the output folder holds the outputs alone."""
    context.require_start()
    before = checksum(context.start)
    folder = context.scratch(name)
    out = folder / "out"
    status, output = context.regate_command("run", "-db", context.start,
                                            *context.inputs(extra=trial_options(context, keep=keep)), "-out", out)
    report = out / "report.txt"
    text = output + (report.read_text() if report.is_file() else "")
    require(status == 0, f"{name}: regate run with the trial exited {status}:\n{text[-3000:]}")
    require(checksum(context.start) == before, f"{name}: regate run wrote the start database")
    found = {str(path.relative_to(out)) for path in out.rglob("*")}
    expected = RUN_OUTPUTS | {"trial.txt", "trial.log"} | ({"trial.odb"} if keep else set())
    optional = {"applied.txt", "evaluated.txt"}
    require(found - optional == expected, f"{name}: the output folder holds {sorted(found)}, expected "
                                          f"{sorted(expected)} (and the drop files where a family was dropped)")
    require(not (folder / "out.tmp").exists(), f"{name}: the temporary output folder out.tmp is left behind")
    return out


def trial_records(path):
    lines = Path(path).read_text().splitlines()
    require(lines and lines[0] == "regate-trial 1", f"{path}: the first line is not 'regate-trial 1'")
    require(lines[-1] == "end", f"{path}: the file does not end with an end record")
    counts = {"tree": 3, "hook": 1, "corner": 1, "root": 5, "gate": 11, "macro": 5, "summary": 2}
    records = {}
    for line in lines[1:-1]:
        fields = line.split(" ")
        require(fields[0] == "dont_use" or counts.get(fields[0]) == len(fields) - 1,
                f"{path}: unparsed record '{line}'")
        records.setdefault(fields[0], []).append(fields[1:])
    return records


def figure(text):
    return None if text == "-" else float(text)


def built_tree(context, database, mode):
    """Pins, nets and arrivals of a built tree in one mode, read by the test's own session."""
    platform = flow_home() / "platforms/asap7"
    liberty = " ".join(str(platform / "lib/NLDM" / pattern.format("SS")) for pattern in LIBRARIES)
    out = context.work / "dumps" / f"trial_{mode}.txt"
    out.parent.mkdir(exist_ok=True)
    openroad(HERE / "tool/trial_figures.tcl", REGATE_TRIAL_DB=database, REGATE_TRIAL_SDC=context.case / f"{mode}.sdc",
             REGATE_TRIAL_RC=platform / "setRC.tcl", REGATE_TRIAL_LIBERTY=liberty, REGATE_TRIAL_OUT=out)
    tree = {"masters": {}, "loads": {}, "drives": {}, "ports": {}}
    for line in out.read_text().splitlines():
        fields = line.split(" ")
        if fields[0] == "master":
            tree["masters"][fields[1]] = fields[2]
        elif fields[0] == "load":
            instance, pin = fields[1].rsplit("/", 1)
            tree["loads"].setdefault(fields[2], []).append((instance, pin, figure(fields[3])))
        elif fields[0] == "drive":
            tree["drives"].setdefault(fields[1].rsplit("/", 1)[0], []).append(fields[2])
        elif fields[0] == "port":
            tree["ports"][fields[1]] = fields[2]
        else:
            raise Failure(f"{out}: unparsed line '{line}'")
    return tree


def expected_trial_figures(tree):
    """The trial's figures of one mode, derived from the built tree as "Exchange files" defines them."""
    gates, registers, children = {}, {}, {}
    root_nets = set(TRIAL_ROOTS.values())
    for root, net in TRIAL_ROOTS.items():
        pending = [(net, root, 0, 0.0, None)]
        seen = set()
        while pending:
            net, owner, count, delay, chain_start = pending.pop()
            for instance, pin, arrival in tree["loads"].get(net, []):
                if instance in seen:
                    continue
                seen.add(instance)
                padding = delay + (arrival - chain_start if chain_start is not None and arrival is not None else 0.0)
                master = tree["masters"][instance]
                if master.startswith("ICG"):
                    if pin == "CLK" and arrival is not None:
                        gates[instance] = {"root": root, "above": owner, "count": count, "delay": padding,
                                           "clock": arrival}
                        children.setdefault(owner, []).append(instance)
                        pending += [(output, instance, 0, 0.0, None) for output in tree["drives"].get(instance, [])]
                    continue
                if master.startswith("DFF"):
                    if pin == "CLK" and arrival is not None:
                        registers.setdefault(owner, []).append(arrival)
                    continue
                for output in tree["drives"].get(instance, []):
                    if output in root_nets:
                        continue
                    if instance.startswith("delaybuf_"):
                        pending.append((output, owner, count + 1, padding, arrival))
                    else:
                        pending.append((output, owner, count, padding, None))

    def leaves(owner):
        values = [sum(registers[owner]) / len(registers[owner])] if owner in registers else []
        for child in children.get(owner, []):
            values += leaves(child)
        return values

    deepest = {root: max(leaves(root), default=None) for root in TRIAL_ROOTS}
    for gate, entry in gates.items():
        own = registers.get(gate, [])
        entry["registers"] = len(own)
        entry["sinks"] = sum(own) / len(own) if own else max(leaves(gate), default=None)
        entry["subtree"] = deepest[entry["root"]] - entry["clock"]
    return deepest, gates


def check_close(name, what, found, expected, tolerance):
    require((found is None) == (expected is None) and (found is None or abs(found - expected) <= tolerance),
            f"{name}: {what} is {found} in trial.txt, the built tree gives {expected}")


def check_trial_figures(context, name, out, database):
    records = trial_records(out / "trial.txt")
    require(records.get("tree") == [TRIAL_OPTIONS[1:2] + ["20", "50"]],
            f"{name}: trial.txt gives the tree settings {records.get('tree')}")
    require(records.get("hook") == [[str((context.case / "tree_hook.tcl").resolve())]],
            f"{name}: trial.txt gives the hook {records.get('hook')}")
    require(records.get("dont_use") == [TRIAL_OPTIONS[-1].split(" ")],
            f"{name}: trial.txt gives the cells not to use as {records.get('dont_use')}")
    padded = nested = 0
    for mode in ("func", "host"):
        deepest, gates = expected_trial_figures(built_tree(context, database, mode))
        require(gates, f"{name}: the test found no gate on the built tree in mode {mode}")
        roots = {fields[1]: fields for fields in records.get("root", []) if fields[0] == mode}
        for root, value in deepest.items():
            require(root in roots, f"{name}: trial.txt has no root record of {root} in mode {mode}")
            check_close(name, f"W of {root} in mode {mode}", figure(roots[root][4]), value, 0.011)
        found = {fields[1]: fields for fields in records.get("gate", []) if fields[0] == mode}
        require(sorted(found) == sorted(gates), f"{name}: trial.txt gives the gates {sorted(found)} in mode {mode}, "
                                                f"the built tree has {sorted(gates)}")
        for gate, entry in gates.items():
            fields = found[gate]
            require(fields[2:4] == [entry["root"], entry["above"]],
                    f"{name}: {gate} hangs from {fields[2:4]} in trial.txt, from {entry['root']} and "
                    f"{entry['above']} in the built tree of mode {mode}")
            require(int(fields[7]) == entry["count"] and int(fields[9]) == entry["registers"],
                    f"{name}: {gate} has {fields[7]} padding buffers and {fields[9]} registers in trial.txt, the "
                    f"built tree of mode {mode} {entry['count']} and {entry['registers']}")
            for index, key in ((4, "clock"), (5, "sinks"), (6, "subtree"), (8, "delay")):
                check_close(name, f"{key} of {gate} in mode {mode}", figure(fields[index]), entry[key], 0.011)
            padded += entry["count"] > 0
            nested += entry["above"] in gates
    require(padded and nested, f"{name}: the built tree has {padded} padded and {nested} nested gates, so the "
                               f"padding and nesting figures are not exercised")
    return records


def test_export_restored(context):
    # The export swaps the enable cones' cells to their fastest masters and back ("Exchange files", section
    # "export.txt"). The database, its netlist and every enable slack must come out as they went in, and the
    # comparison must tell a netlist with one swapped cell apart.
    context.require_start()
    out = context.scratch("export_restored")
    words = ["run", "-db", context.start, *context.inputs(extra=["-dont_use", "*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*"]),
             "-out", out / "unused"]
    output = openroad(HERE / "tool/export_restored.tcl", REGATE_ARGS="\n".join(map(str, words)) + "\n",
                      REGATE_HOME=context.regate.parent.parent, REGATE_RESTORED_OUT=out)
    sized = re.search(r"fastest enable cones: (\d+) cells sized", output)
    require(sized and int(sized.group(1)) > 0, f"export restored: the export sized no cell of the enable cones:\n"
                                               f"{output[-2000:]}")
    for suffix in ("v", "slacks"):
        before, after = (out / f"before.{suffix}").read_text(), (out / f"after.{suffix}").read_text()
        require(before and before == after, f"export restored: before.{suffix} and after.{suffix} differ, so the export "
                                            f"left the design or its timing changed")
    require(context.dump(out / "before.odb", "restored_before") == context.dump(out / "after.odb", "restored_after"),
            "export restored: the database's instances or nets differ after the export")
    require((out / "swapped.v").read_text() != (out / "before.v").read_text(),
            "export restored: the netlist with one cell left swapped reads as the one before the export, so the "
            "comparison would not see a cell left swapped")

    # Every slow scene's enable slack has its fastest figure, never below it
    records = {(fields[0], fields[1]): fields[2] for fields in read_records(out / "export.txt", "enable")}
    fastest = {(fields[0], fields[1]): fields[2] for fields in read_records(out / "export.txt", "fastest")}
    slow = {fields[0] for fields in read_records(out / "export.txt", "scene") if fields[2] == "ss"}
    expected = {key for key in records if key[1] in slow}
    require(set(fastest) == expected, f"export restored: fastest records for {sorted(fastest)}, expected "
                                      f"{sorted(expected)}")
    low = [key for key, value in fastest.items() if value != "inf" and float(value) < float(records[key])]
    require(not low, f"export restored: fastest below the enable slack at {low}")


def test_trial_tree(context):
    out = trial_run(context, "trial_tree", keep=True)
    records = check_trial_figures(context, "trial_tree", out, out / "trial.odb")

    # Tree built with the given list, and the pin that the hook took off back on its net
    log = (out / "trial.log").read_text()
    require("Root buffer is BUFx4_ASAP7_75t_R" in log,
            "trial tree: the trial's log does not show the tree builder taking BUFx4_ASAP7_75t_R as its root buffer")
    tree = built_tree(context, out / "trial.odb", "func")
    on_host = [instance for instance, pin, arrival in tree["loads"].get("clk_host", []) if (instance, pin) ==
               ("cmux", "B1")]
    require(on_host, "trial tree: cmux/B1, which the hook took off clk_host, is not back on it in the trial's tree")

    # Report: the stage time and predicted against built W of every root
    report = (out / "report.txt").read_text()
    require(re.search(r"^  trial\s+[0-9.]+$", report, re.M), "trial tree: the report gives no trial stage time")
    section = report.split("Trial tree, deepest arrival W", 1)
    require(len(section) == 2, "trial tree: the report has no trial tree section")
    lines = {tuple(line.split()[:2]): line.split() for line in section[1].split("\n\n", 1)[0].splitlines()[1:]}
    predicted = {tuple(fields[:2]): float(fields[3]) for fields in read_records(out / "decision.txt", "deepest")}
    require(not (out / "evaluated.txt").exists(), "trial tree: the run dropped families, so the decision's "
                                                  "prediction is not the one applied")
    for fields in records["root"]:
        key = (fields[0], fields[1])
        if fields[4] == "-":
            continue
        require(key in lines, f"trial tree: the report has no line for root {key[1]} in mode {key[0]}")
        line = lines[key]
        require(key in predicted and abs(float(line[2]) - predicted[key]) <= 0.006
                and abs(float(line[3]) - float(fields[4])) <= 0.006
                and abs(float(line[4]) - (float(fields[4]) - predicted[key])) <= 0.011,
                f"trial tree: the report gives {' '.join(line)} for root {key[1]} in mode {key[0]}, where the "
                f"decision predicts {predicted.get(key)} and trial.txt gives {fields[4]}")


def test_trial_discarded(context):
    # Without -keep_trial the trial's copy and its database are deleted, and only the records and the log stay
    out = trial_run(context, "trial_discarded", keep=False)
    odb = sorted(str(path.relative_to(out)) for path in out.rglob("*.odb"))
    require(odb == ["edited.odb"], f"trial discarded: the output folder holds the databases {odb}")
    trial_records(out / "trial.txt")


def test_bad_tree_hook_missing(context):
    missing = context.work / "bad_tree_hook_missing" / "no_hook.tcl"
    check_refused(context, "bad_tree_hook_missing", context.inputs(extra=trial_options(context, hook=missing)),
                  [re.escape(missing.name)])


def test_bad_tree_hook_error(context):
    folder = context.work / "bad_tree_hook_input"
    folder.mkdir(parents=True, exist_ok=True)
    hook = folder / "failing_hook.tcl"
    hook.write_text('error "the clock mux is not where this hook expects it"\n')
    output = check_refused(context, "bad_tree_hook_error", context.inputs(extra=trial_options(context, hook=hook)),
                           [re.escape(hook.name)])
    require("the clock mux is not where this hook expects it" in output,
            f"bad tree hook: the message does not give the hook's own error:\n{output[-3000:]}")


def test_trial_session_lost(context):
    # A trial session that ends without its records is an internal failure: exit 2 and the report alone
    context.require_start()
    before = checksum(context.start)
    folder = context.scratch("trial_session_lost")
    hook = folder / "exit_hook.tcl"
    hook.write_text("exit 3\n")
    out = folder / "out"
    status, output = context.regate_command("run", "-db", context.start,
                                            *context.inputs(extra=trial_options(context, hook=hook)), "-out", out)
    require(status == 2, f"trial session lost: regate exited {status}, expected 2:\n{output[-3000:]}")
    require(checksum(context.start) == before, "trial session lost: the input database was written")
    require(out.is_dir() and sorted(path.name for path in out.iterdir()) == ["report.txt"],
            f"trial session lost: the output folder should hold report.txt alone, it holds "
            f"{sorted(path.name for path in out.iterdir()) if out.is_dir() else 'nothing'}")
    require("trial" in (out / "report.txt").read_text(), "trial session lost: the report does not name the trial")


def test_bad_trial_settings(context):
    options = [option for option in trial_options(context) if option not in ("-cluster_size", "20",
                                                                            "-cluster_diameter", "50")]
    check_refused(context, "bad_trial_settings", context.inputs(extra=options),
                  [r"-cluster_size, -cluster_diameter"])


def test_bad_trial_dont_use(context):
    options = trial_options(context)
    index = options.index("-dont_use")
    check_refused(context, "bad_trial_dont_use", context.inputs(extra=options[:index] + options[index + 2:]),
                  [r"-dont_use"])


def test_bad_trial_buffer(context):
    options = trial_options(context)
    options[1] = "BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_R"
    check_refused(context, "bad_trial_buffer", context.inputs(extra=options), [r"BUFx2_ASAP7_75t_R"])


def test_bad_tree_hook_alone(context):
    check_refused(context, "bad_tree_hook_alone",
                  context.inputs(extra=["-tree_hook", context.case / "tree_hook.tcl"]), [r"-tree_hook.*-trial_tree"])


# Area budget of a run

def test_area_budget(context):
    context.require_run()
    report = (context.run_folder / "report.txt").read_text()
    figures = dict(re.findall(r"^\s+(area_added_um2|area_budget_um2)\s+(\S+)$", report, re.M))
    require(len(figures) == 2, "m4: the report gives no area_added_um2 or area_budget_um2 line")
    added, budget = float(figures["area_added_um2"]), float(figures["area_budget_um2"])
    export = context.run_folder / "export.txt"
    percent = float([fields[1] for fields in read_records(export, "option") if fields[0] == "area_budget_pct"][0])
    cell_area = float(read_records(export, "cellarea")[0][0])
    require(abs(budget - percent * cell_area / 100) <= 0.001,
            f"m4: the report's budget is {budget} um2, where {percent}% of the cell area {cell_area} um2 is "
            f"{percent * cell_area / 100:.3f} um2")
    require(added <= budget, f"m4: the report adds {added} um2 against a budget of {budget} um2")


# Apply stage, with the decisions of tests/cases/regate_apply standing in for the engine

def test_apply_place(context):
    flow_home()
    context.work.mkdir(parents=True, exist_ok=True)
    if context.start.exists():
        context.start.unlink()
    openroad(context.case / "place.tcl", REGATE_APPLY_DB=context.start)
    require(context.start.is_file(), "place.tcl wrote no database")


def stand_in_engine(context, decision):
    """An engine that hands over a fixed decision and leaves cell reading to the real one."""
    engine = os.environ.get("REGATE_ENGINE") or context.regate.resolve().parent.parent / "build/engine/regate-engine"
    require(Path(engine).is_file(), f"engine {engine} is not built")
    script = context.work / f"engine_{decision.stem}.sh"
    script.write_text(f'#!/bin/sh\nexec "{sys.executable}" "{Path(__file__).resolve()}" stand-in "{decision}" "{engine}" "$@"\n')
    script.chmod(0o755)
    return script


def stand_in(arguments):
    """Answer for the engine: decide copies the fixed decision, evaluate undoes families, the rest goes through."""
    decision, engine, command = arguments[0], arguments[1], arguments[2]
    if command == "decide":
        shutil.copyfile(decision, arguments[4])
        return 0
    if command != "evaluate":
        os.execv(engine, [engine, *arguments[2:]])
    export, dropped_path, out = arguments[3], arguments[5], arguments[6]

    # The fixed decisions move a root's arrival only through the families of its mover records, and every gate
    # below a root moves with that root, so undoing families puts each root back where no mover of it stays.
    lines = [line.split() for line in Path(decision).read_text().splitlines()[1:] if line and not line.startswith("#")]
    families = {fields[1]: fields[4] for fields in lines if fields[0] == "row"}
    originals = {fields[1]: fields[2] for fields in lines if fields[0] == "clone"}
    dropped = {line.strip() for line in Path(dropped_path).read_text().splitlines() if line.strip()}
    for fields in lines:
        if fields[0] == "group" and dropped & set(fields[2:]):
            dropped |= set(fields[2:])
    parents = {}
    for fields in read_records(export, "node"):
        parents[(fields[0], fields[1])] = (fields[2], fields[3])

    def root(mode, gate):
        node = originals.get(gate, gate)
        while parents[(mode, node)][0] == "gate":
            node = parents[(mode, node)][1]
        return node

    deepest = {(fields[1], fields[2]): (float(fields[3]), float(fields[4])) for fields in lines if fields[0] == "deepest"}
    staying = {(fields[1], fields[2]) for fields in lines if fields[0] == "mover" and fields[3] not in dropped}
    arrival = {key: figures[1] if key in staying else figures[0] for key, figures in deepest.items()}
    before = {(fields[1], fields[2]): fields[4:6] for fields in lines if fields[0] == "latency" and fields[3] == "before"}
    result = ["regate-decision 2"]
    for fields in lines:
        if fields[0] == "latency":
            mode, gate, state = fields[1:4]
            undone = families[originals.get(gate, gate)] in dropped
            if state == "before":
                result.append(" ".join(fields))
                continue
            if undone and gate in originals:
                continue
            key = (mode, root(mode, gate))
            base, figures = (deepest[key][0], before[(mode, gate)]) if undone else (deepest[key][1], fields[4:6])
            shift = arrival[key] - base
            result.append(f"latency {mode} {gate} after {float(figures[0]) + shift:.3f} {float(figures[1]) + shift:.3f}")
        elif fields[0] == "deepest":
            result.append(f"deepest {fields[1]} {fields[2]} {fields[3]} {arrival[(fields[1], fields[2])]:.3f}")
        elif fields[0] == "mover" and (fields[1], fields[2]) in staying and fields[3] not in dropped:
            result.append(" ".join(fields))
    Path(out).write_text("\n".join(result + ["end"]) + "\n")
    if len(arguments) > 7:
        try:
            records = applied_records(Path(decision), Path(export), lines, families, originals, dropped)
        except Failure as failure:
            print(f"stand-in: {failure}", file=sys.stderr)
            return 1
        Path(arguments[7]).write_text("\n".join(["regate-decision 2", *records, "end"]) + "\n")
    return 0


def cell_areas(export):
    """Area of every cell in the Liberty of the export's first corner."""
    corners = read_records(export, "corner")
    require(corners, f"{export} has no corner record")
    areas = {}
    for fields in read_records(export, "liberty"):
        if fields[0] != corners[0][0]:
            continue
        path = Path(fields[1])
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as liberty:
            cell = None
            for line in liberty:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*area\s*:\s*([0-9.eE+-]+)", line)
                if match and cell and cell not in areas:
                    areas[cell] = float(match.group(1))
    return areas


def applied_records(decision, export, lines, families, originals, dropped):
    """The predict, power and summary records of the edit left, as evaluate writes them into APPLIED.

    Each edit belongs to the family that the exchange format names for it. An undone family's gates are back at
    the start, so their slack after the edit is the slack before it, and its clones have no record. A kept family
    keeps the decision's figures. The summary's counts, failing gates and area are counted again over the kept
    edits, and its other figures are the decision's. The area takes cells from Liberty and no tree buffer."""

    def owner(name):
        if name in families:
            return families[name]
        require(name in originals, f"{name} is neither a gate nor a clone of {decision.name}")
        return families[originals[name]]

    # Edits left and their owners
    masters = {fields[0]: fields[1] for fields in read_records(export, "gate")}
    holders = {}
    for fields in read_records(export, "sink"):
        holders.setdefault(fields[3], fields[1])
    areas = cell_areas(export)

    def area(master):
        require(master in areas, f"{master} has no area in the Liberty of {export}")
        return areas[master]

    counts = {"clone": 0, "tie": 0, "connect": 0, "remove": 0, "move": 0}
    edited, removed, connected = set(), set(), {}
    added = 0.0
    for fields in lines:
        keyword = fields[0]
        if keyword == "clone":
            family = owner(fields[2])
        elif keyword in ("tie", "resize", "remove", "place"):
            family = owner(fields[2] if keyword == "tie" else fields[1])
        elif keyword == "connect":
            family = owner(fields[3])
            if fields[1] not in families and fields[1] not in originals:
                connected.setdefault(fields[1], family)
        elif keyword == "move":
            family = connected.get(fields[1])
            if family is None:
                require(holders.get(fields[1]) in families, f"{fields[1]} hangs from no gate, so no family moves it")
                family = families[holders[fields[1]]]
        else:
            continue
        edited.add(family)
        if family in dropped or (keyword == "connect" and fields[1] in originals and owner(fields[1]) in dropped):
            continue
        if keyword in counts:
            counts[keyword] += 1
        if keyword == "clone":
            masters[fields[1]] = fields[3]
            added += area(fields[3])
        elif keyword == "tie":
            added += area(fields[3])
        elif keyword == "resize":
            require(fields[1] in masters, f"{fields[1]} has no master in {export}")
            added += area(fields[2]) - area(masters[fields[1]])
            masters[fields[1]] = fields[2]
        elif keyword == "remove":
            removed.add(fields[1])
            added -= area(masters[fields[1]])
    partial = bool(edited & dropped) and bool(edited - dropped)
    whole = not (edited & dropped)

    # Enable slack
    roles = {fields[0]: fields[1] for fields in read_records(export, "corner")}
    slow = {fields[0] for fields in read_records(export, "scene") if roles.get(fields[2]) == "slow"}
    predicts = []
    predicted = set()
    failing = set()
    for fields in lines:
        if fields[0] != "predict":
            continue
        instance, scene, start, after = fields[1:5]
        family = owner(instance)
        predicted.add(instance)
        if instance in removed or (family in dropped and instance in originals):
            continue
        if family in dropped:
            after = start
        predicts.append(f"predict {instance} {scene} {start} {after}")
        if scene in slow and float(after) < 0:
            failing.add(family)
    if predicted:
        for fields in lines:
            if fields[0] == "remove" and owner(fields[1]) in dropped:
                require(fields[1] in predicted,
                        f"{fields[1]} returns with its family undone, but {decision.name} gives no slack of it")

    # Power
    # A part's change can't be split between the families from the decision alone. Where some edited families
    # stay and some go, the change of each family's edit comes from the power file beside the decision.
    powers = [fields for fields in lines if fields[0] == "power"]
    changes = {}
    if partial and any(float(fields[2]) != float(fields[3]) for fields in powers):
        shares = decision.with_suffix(".power")
        require(shares.is_file(), f"some edited families of {decision.name} stay and some go, and no {shares.name} "
                                  f"gives the power of each one's edit")
        for line in shares.read_text().splitlines():
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            require(len(fields) == 3 and fields[0] in families.values() and fields[1] in ("tree", "gates", "registers"),
                    f"{shares.name}: unparsed line '{line}'")
            changes.setdefault(fields[1], {})[fields[0]] = float(fields[2])
        for fields in powers:
            total = sum(changes.get(fields[1], {}).values())
            require(abs(total - (float(fields[3]) - float(fields[2]))) <= 0.0015,
                    f"{shares.name}: the {fields[1]} changes add up to {total:.3f} uW, where {decision.name} gives "
                    f"{float(fields[3]) - float(fields[2]):.3f} uW")
    records = list(predicts)
    power_after = {}
    for fields in powers:
        part, start, after = fields[1], float(fields[2]), float(fields[3])
        if partial:
            after = start + sum(change for family, change in changes.get(part, {}).items() if family not in dropped)
        elif not whole:
            after = start
        power_after[part] = after
        records.append(f"power {part} {start:.3f} {after:.3f}")

    # Summary
    summary = {fields[1]: fields[2:] for fields in lines if fields[0] == "summary"}
    priced = [key for key in summary if re.fullmatch(r"power_\w+_before_uw", key)]
    derived = {"merged_gates": counts["remove"], "clones": counts["clone"], "ties": counts["tie"],
               "connections": counts["connect"], "removals": counts["remove"], "register_moves": counts["move"],
               "area_added_um2": f"{added:.3f}"}
    if predicted:
        derived["failing_gates_after"] = sum(family in failing for family in families.values())
    if powers:
        derived["power_after_uw"] = f"{sum(power_after.values()):.3f}"
    for key, value in summary.items():
        match = re.fullmatch(r"(power(?:_\w+)?|chain_buffers_\w+)_after(_uw)?", key)
        if key in derived:
            value = [str(derived[key])]
        elif match and not whole and not partial:
            origin = f"{match.group(1)}_before{match.group(2) or ''}"
            require(origin in summary, f"{decision.name} gives {key} without {origin}")
            value = summary[origin]
        elif match and partial and key.startswith("power_") and len(priced) == 1 and powers:
            value = [derived["power_after_uw"]]
        elif (match or key == "failing_gates_after") and not whole:
            raise Failure(f"{key} of the edit left can't be derived from {decision.name}")
        records.append(f"summary {key} {' '.join(value)}")
    return records


def apply_run(context, name):
    context.require_start()
    decision = context.case / f"{name}.decision"
    require(decision.is_file(), f"decision {decision} is missing")
    environment = dict(os.environ, REGATE_ENGINE=str(stand_in_engine(context, decision)))
    inputs = context.inputs(modes={"func": context.case / "func.sdc"}, activity=context.case / "regate_apply.saif")
    out = context.scratch(name) / "out"
    before = checksum(context.start)
    status, output = run([context.regate, "run", "-db", context.start, *inputs, "-out", out], 1200, environment)
    text = output + ((out / "report.txt").read_text() if (out / "report.txt").is_file() else "")
    require(status == 0, f"{name}: regate run exited {status}, expected 0:\n{text[-3000:]}")
    require(checksum(context.start) == before, f"{name}: regate run wrote the start database")

    lines = (out / "gates.tsv").read_text().splitlines()
    rows = {line.split("\t")[0]: line.split("\t") for line in lines[1:]}
    report = (out / "report.txt").read_text()
    section = re.search(r"^Dropped families\n((?:  .*\n)*)", report, re.M)
    require(section, f"{name}: the report has no section 'Dropped families'")
    dropped = dict(re.findall(r"^  family (\S+) (round .*)$", section.group(1), re.M))
    groups = {fields[0]: fields[1:] for fields in read_records(out / "decision.txt", "group")}
    for group, reason in re.findall(r"^  group (\S+) of \d+ families (round .*)$", section.group(1), re.M):
        require(group in groups, f"{name}: the report drops group {group}, which the decision does not hold")
        for family in groups[group]:
            dropped[family] = reason
    instances, nets = context.dump(out / "edited.odb", f"{name}_edited")
    return out, rows, dropped, instances, nets


def driven_net(nets, instance, pin):
    for net, pins in nets.items():
        if f"{instance}/{pin}/OUTPUT" in pins:
            return net
    raise Failure(f"pin {instance}/{pin} drives no net")


def clock_net(nets, register):
    for net, pins in nets.items():
        if f"{register}/CLK/INPUT" in pins:
            return net
    raise Failure(f"clock pin of {register} is not connected")


def check_written(context, name, out, instances):
    """Legal placement, every reserved site given up, and a change list that replays the written design."""
    reserved = sorted(instance for instance in instances if instance.startswith("regate_reserved"))
    require(not reserved, f"{name}: the written design still holds reserved sites {', '.join(reserved)}")
    script = context.work / "check_placement.tcl"
    script.write_text("read_db $env(REGATE_CHECK_DB)\ncheck_placement -verbose\n")
    openroad(script, REGATE_CHECK_DB=out / "edited.odb")

    replay = context.scratch(f"{name}_replay") / "out"
    status, output = context.regate_command("replay", "-db", context.start, "-changes", out / "changes.tcl",
                                            "-out", replay)
    require(status == 0, f"{name}: regate replay exited {status}:\n{output[-3000:]}")
    again, again_nets = context.dump(replay / "edited.odb", f"{name}_replayed")
    edited, edited_nets = context.dump(out / "edited.odb", f"{name}_edited_again")
    require(again == edited and again_nets == edited_nets,
            f"{name}: the change list replays to another design than the one written")


def row_text(rows, gate):
    return " ".join(rows[gate][:4]) if gate in rows else f"{gate} (no row)"


def require_dropped(name, rows, dropped, gate, why):
    require(gate in rows and rows[gate][1:3] == ["keep", "dropped"] and rows[gate][3] in dropped,
            f"{name}: {why}, but its row is {row_text(rows, gate)} and the dropped families are "
            f"{', '.join(f'{family} {reason}' for family, reason in dropped.items()) or 'none'}")


def require_standing(name, rows, dropped, gate, why):
    require(gate in rows and rows[gate][1] != "keep" and rows[gate][3] not in dropped,
            f"{name}: {why}, but its row is {row_text(rows, gate)}"
            + (f" and family {rows[gate][3]} was dropped in {dropped[rows[gate][3]]}" if gate in rows
               and rows[gate][3] in dropped else ""))


def require_put_back(name, start, instances, register):
    require(instances[register] == start[register],
            f"{name}: {register} is written at {' '.join(instances[register][1:])}, not where it started")


def test_apply_fallback_resize(context):
    # A resized gate left without a legal site drops its family and the run goes on
    name = "fallback_resize"
    start, _ = context.dump(context.start, "fallback_start")
    out, rows, dropped, instances, nets = apply_run(context, name)
    require_dropped(name, rows, dropped, "gp", "gp, sized up to a cell wider than any free window, has no legal site")
    require(instances["gp"] == start["gp"],
            f"{name}: gp is written as {' '.join(instances['gp'])}, not as at the start ({' '.join(start['gp'])})")
    require_standing(name, rows, dropped, "gq", "the clone of gq fits a free window and harms no path")
    require(instances.get("gq_clone1", [""])[0] == "ICGx1_ASAP7_75t_R", f"{name}: clone gq_clone1 is not written")
    for register in ("q2", "q3"):
        require(clock_net(nets, register) == driven_net(nets, "gq_clone1", "GCLK"),
                f"{name}: {register} is not clocked by gq_clone1")
    check_written(context, name, out, instances)


def test_apply_fallback_clone(context):
    # A clone left without a legal site drops its family and the run goes on
    name = "fallback_clone"
    out, rows, dropped, instances, nets = apply_run(context, name)
    require_dropped(name, rows, dropped, "gq", "gq's clone, a cell wider than any free window, has no legal site")
    require("gq_clone1" not in instances, f"{name}: clone gq_clone1 is written although its family was dropped")
    for register in ("q2", "q3"):
        require(clock_net(nets, register) == driven_net(nets, "gq", "GCLK"), f"{name}: {register} is not back on gq")
    require_standing(name, rows, dropped, "gp", "gp, sized up by one site, fits a free window and harms no path")
    require(instances["gp"][0] == "ICGx2_ASAP7_75t_R", f"{name}: gp is written as {instances['gp'][0]}, not ICGx2")
    check_written(context, name, out, instances)


def test_apply_fallback_group(context):
    # A cell without a legal site drops its family's whole group
    name = "fallback_group"
    start, _ = context.dump(context.start, "fallback_group_start")
    out, rows, dropped, instances, nets = apply_run(context, name)
    require_dropped(name, rows, dropped, "gp", "gp, sized up to a cell wider than any free window, has no legal site")
    require(rows["gx"][1:3] == ["keep", "dropped"],
            f"{name}: gx was sized in one group with gp, whose cell has no legal site, but its row is "
            f"{row_text(rows, 'gx')}")
    for gate in ("gp", "gx"):
        require(instances[gate] == start[gate],
                f"{name}: {gate} is written as {' '.join(instances[gate])}, not as at the start "
                f"({' '.join(start[gate])})")
    require_standing(name, rows, dropped, "gq", "the clone of gq is in no group, fits a free window and harms no path")
    require(instances.get("gq_clone1", [""])[0] == "ICGx1_ASAP7_75t_R", f"{name}: clone gq_clone1 is not written")
    check_written(context, name, out, instances)


CELL_LEF = "lef/asap7sc7p5t_28_R_1x_220121a.lef"
TECH_LEF = "lef/asap7_tech_1x_201209.lef"


def lef_sizes():
    """Database units per micron, and the width and height of every cell of the platform in database units."""
    platform = flow_home() / "platforms/asap7"
    units = re.search(r"^\s*DATABASE\s+MICRONS\s+(\d+)", (platform / TECH_LEF).read_text(), re.M)
    require(units, f"{TECH_LEF} gives no database units")
    scale = int(units.group(1))
    sizes, macro = {}, None
    for line in (platform / CELL_LEF).read_text().splitlines():
        fields = line.split()
        if fields[:1] == ["MACRO"]:
            macro = fields[1]
        elif fields[:1] == ["SIZE"] and macro and len(fields) >= 4:
            sizes[macro] = (round(float(fields[1]) * scale), round(float(fields[3]) * scale))
            macro = None
    require(sizes, f"{CELL_LEF} gives no cell size")
    return scale, sizes


def footprint(instances, sizes, name):
    require(name in instances, f"instance {name} is not in the database")
    master, x, y = instances[name][0], int(instances[name][1]), int(instances[name][2])
    require(master in sizes, f"{master} has no size in {CELL_LEF}")
    return (x, y, x + sizes[master][0], y + sizes[master][1])


def overlaps(one, two):
    return one[0] < two[2] and two[0] < one[2] and one[1] < two[3] and two[1] < one[3]


def test_apply_resize_abutted(context):
    # A gate sized up into an abutting neighbour stands only once legalization moves it. Every other instance
    # stays locked, the gate's start site stays reserved while legalizing, and the change list carries the new
    # master ("Specification", section "Apply and retiming").
    name = "resize_abutted"
    old, new = "ICGx1_ASAP7_75t_R", "ICGx2_ASAP7_75t_R"
    scale, sizes = lef_sizes()
    start, _ = context.dump(context.start, f"{name}_start")

    # The case holds
    require(start["gp"][0] == old, f"{name}: gp starts as {start['gp'][0]}, not {old}")
    site = footprint(start, sizes, "gp")
    neighbour = footprint(start, sizes, "nr")
    grown = (site[0], site[1], site[0] + sizes[new][0], site[1] + sizes[new][1])
    require(neighbour[0] == site[2] and neighbour[1] == site[1] and overlaps(grown, neighbour),
            f"{name}: nr at {neighbour[:2]} does not abut gp at {site[:2]} on the side that {new} grows into")
    targets = {fields[0]: fields[1:3] for fields in read_records(context.case / f"{name}.decision", "place")}
    require("gq_clone1" in targets, f"{name}: the decision places no gq_clone1")
    centre = tuple(round(float(value) * scale) for value in targets["gq_clone1"])
    require(site[0] < centre[0] < site[2] and site[1] < centre[1] < site[3],
            f"{name}: gq_clone1's target {centre} lies outside gp's start site {site}, so the reservation is not "
            f"exercised")

    out, rows, dropped, instances, nets = apply_run(context, name)

    # Resize and clone stand
    require_standing(name, rows, dropped, "gp", "gp, sized up by one site, fits a free window and harms no path")
    require(instances["gp"][0] == new, f"{name}: gp is written as {instances['gp'][0]}, not {new}")
    require_standing(name, rows, dropped, "gq", "the clone of gq fits a free window and harms no path")
    require(instances.get("gq_clone1", [""])[0] == old, f"{name}: clone gq_clone1 is not written as {old}")

    # Neighbours locked, start site left free
    for instance in sorted(start):
        if instance != "gp":
            require(instances.get(instance) == start[instance],
                    f"{name}: {instance}, which the edit neither created, resized nor moved, is written as "
                    f"{' '.join(instances.get(instance, ['nothing']))}, not as at the start ({' '.join(start[instance])})")
    for instance in ("gp", "gq_clone1"):
        place = footprint(instances, sizes, instance)
        require(not overlaps(place, site),
                f"{name}: {instance} is written at {place[:2]} over gp's start site {site[:2]}, which stays "
                f"reserved while legalizing")

    # Change list and replay
    # The change list replays the edits in the order they were made, new gates first, then resizes, then sink
    # reconnection.
    commands = (out / "changes.tcl").read_text().splitlines()
    swaps = [index for index, line in enumerate(commands) if "swapMaster" in line and re.search(r"\bgp\b", line)]
    require(len(swaps) == 1 and new in commands[swaps[0]],
            f"{name}: changes.tcl should swap gp's master to {new} once, it holds "
            f"{[commands[index] for index in swaps] or 'no swap of gp'}")
    created = [index for index, line in enumerate(commands) if "gq_clone1" in line]
    connected = [index for index, line in enumerate(commands) if re.search(r"\bq2\b", line)]
    require(created and connected, f"{name}: changes.tcl never names gq_clone1 or q2")
    require(created[0] < swaps[0] < connected[0],
            f"{name}: changes.tcl swaps gp's master at line {swaps[0] + 1}, where it must follow the creation of "
            f"gq_clone1 (line {created[0] + 1}) and precede the reconnection of q2 (line {connected[0] + 1})")
    check_written(context, name, out, instances)
    replayed, _ = context.dump(context.work / f"{name}_replay" / "out" / "edited.odb", f"{name}_replayed_gp")
    require(replayed.get("gp") == instances["gp"],
            f"{name}: the replay writes gp as {' '.join(replayed.get('gp', ['nothing']))}, the run as "
            f"{' '.join(instances['gp'])}")


def report_summary(out):
    report = (out / "report.txt").read_text()
    section = re.search(r"^Summary\n((?:  .*\n)*)", report, re.M)
    require(section, f"{out}/report.txt has no section 'Summary'")
    return dict(re.findall(r"^  (\S+)\s+(\S+)$", section.group(1), re.M))


def summary_number(name, summary, key):
    require(key in summary, f"{name}: the report's summary gives no {key}")
    try:
        return float(summary[key])
    except ValueError:
        raise Failure(f"{name}: the report's summary gives {key} as '{summary[key]}'")


def scene_columns(table, gate, name):
    """A gate's predicted enable slack before and after, by scene, from gates.tsv."""
    require(gate in table, f"{name}: gates.tsv has no row for {gate}")
    columns = {}
    for key, value in table[gate].items():
        match = re.fullmatch(r"(\w+)_(before|after)", key)
        if match:
            require(value != "-", f"{name}: gates.tsv gives no {key} for {gate}")
            columns.setdefault(match.group(1), {})[match.group(2)] = float(value)
    require(columns, f"{name}: gates.tsv has no before and after columns")
    return columns


def require_start_slack(name, table, gate):
    for scene, figures in scene_columns(table, gate, name).items():
        require(abs(figures["after"] - figures["before"]) <= 0.0015,
                f"{name}: {gate}'s edit was dropped, yet gates.tsv gives it {figures['after']} ps after the edit in "
                f"{scene} against {figures['before']} ps before")


def test_apply_summary_group(context):
    # The summary and gates.tsv give the written design after a group drop ("Specification", section "Outputs").
    # The figures are derived in the stand-in decision.
    name = "summary_group"
    out, rows, dropped, instances, nets = apply_run(context, name)
    for gate in ("gp", "gx"):
        require_dropped(name, rows, dropped, gate, f"{gate} is in group 1 with gp, whose cell has no legal site")
    require_standing(name, rows, dropped, "gq", "the clone of gq is in no group, fits a free window and harms no path")
    require("gq_clone1" in instances, f"{name}: clone gq_clone1 is not written")

    # gates.tsv
    table = gate_rows(out / "gates.tsv")
    for gate in ("gp", "gx"):
        require_start_slack(name, table, gate)
    decided = {(fields[0], fields[1]): float(fields[3])
               for fields in read_records(context.case / f"{name}.decision", "predict")}
    for scene, figures in scene_columns(table, "gq", name).items():
        require(abs(figures["after"] - decided[("gq", scene)]) <= 0.0015,
                f"{name}: gq's edit stands, yet gates.tsv gives it {figures['after']} ps after the edit in {scene}, "
                f"not the decision's {decided[('gq', scene)]} ps")

    # Summary
    summary = report_summary(out)
    failing = summary_number(name, summary, "failing_gates_after")
    require(failing == 2, f"{name}: the summary gives {failing:g} gates failing after the edit, where gp and gx "
                          f"still fail in func_ss and gq is fixed (2)")
    added = summary_number(name, summary, "area_added_um2")
    require(abs(added - 0.26244) <= 0.0015,
            f"{name}: the summary gives {added} um2 added, where the written edit adds one ICGx1 (0.262 um2) and the "
            f"dropped resizes add nothing")
    for key, expected in (("power_before_uw", 13.0), ("power_after_uw", 14.26), ("power_func_after_uw", 14.26)):
        figure = summary_number(name, summary, key)
        require(abs(figure - expected) <= 0.0015,
                f"{name}: the summary gives {key} {figure}, where the written edit (gq's clone alone) is priced at "
                f"{expected:.3f} uW")


def test_apply_summary_whole(context):
    # A group drop that takes the whole edit leaves the start, and the summary and gates.tsv must say so
    name = "summary_whole"
    start, _ = context.dump(context.start, "summary_whole_start")
    out, rows, dropped, instances, nets = apply_run(context, name)
    for gate in ("gp", "gx"):
        require_dropped(name, rows, dropped, gate, f"{gate} is in group 1 with gp, whose cell has no legal site")
    require(instances == start, f"{name}: the written design is not the start although its only edit was dropped")

    # gates.tsv
    table = gate_rows(out / "gates.tsv")
    for gate in sorted(table):
        require_start_slack(name, table, gate)

    # Summary
    summary = report_summary(out)
    for before, after in (("failing_gates_before", "failing_gates_after"), ("power_before_uw", "power_after_uw"),
                          ("power_func_before_uw", "power_func_after_uw")):
        first, second = summary_number(name, summary, before), summary_number(name, summary, after)
        require(first == second, f"{name}: the summary gives {before} {summary[before]} and {after} "
                                 f"{summary[after]}, although nothing of the edit was written")
    added = summary_number(name, summary, "area_added_um2")
    require(abs(added) <= 0.0005, f"{name}: the summary gives {added} um2 added, although nothing was written")


def test_apply_blame_gain(context):
    # A path that gains from a moved arrival does not blame the mover (clone load on the path)
    name = "blame_gain"
    out, rows, dropped, instances, nets = apply_run(context, name)
    require_dropped(name, rows, dropped, "gx", "the clone of gx loads the failing path from l to c")
    require_standing(name, rows, dropped, "gq",
                     "gq's family moved the launching root's arrival 11 ps earlier, a gain on the path from l to c")
    require("gq_clone1" in instances, f"{name}: clone gq_clone1 is not written")


def test_apply_blame_gain_move(context):
    # A path that gains from a moved arrival does not blame the mover (register move on the path)
    name = "blame_gain_move"
    start, _ = context.dump(context.start, "blame_start")
    out, rows, dropped, instances, nets = apply_run(context, name)
    require_dropped(name, rows, dropped, "gl", "the move of l lengthens the failing path from l to c")
    require_put_back(name, start, instances, "l")
    require_standing(name, rows, dropped, "gq",
                     "gq's family moved the launching root's arrival 11 ps earlier, a gain on the path from l to c")


def test_apply_blame_harm(context):
    # A path that loses from a moved arrival blames the mover
    name = "blame_harm"
    out, rows, dropped, instances, nets = apply_run(context, name)
    require_dropped(name, rows, dropped, "gx", "the clone of gx loads the failing path from l to c")
    require_dropped(name, rows, dropped, "gb",
                    "gb's family moved the capturing root's arrival 11 ps earlier, a loss on the path from l to c")
    require("gb_clone1" not in instances, f"{name}: clone gb_clone1 is written although its family was dropped")


def drop_reason(name, rows, dropped, gate):
    """The path, scene and slacks for which a gate's family was dropped."""
    family = rows[gate][3]
    match = re.fullmatch(r"round \d+: (\S+) in (\S+) (setup|hold) (\S+) -> (\S+) ps", dropped[family])
    require(match, f"{name}: the report gives family {family}'s drop as '{dropped[family]}'")
    pin, scene, check, before, after = match.groups()
    return pin, scene, check, float(before), float(after)


def require_dropped_for(name, rows, dropped, gate, start, endpoint):
    """A gate's family dropped for the path from start to endpoint, whatever the scene."""
    pin = drop_reason(name, rows, dropped, gate)[0]
    require(pin == endpoint,
            f"{name}: {gate}'s family was dropped for {pin}, not for the path from {start} to {endpoint}")


def require_port_loss(name, rows, dropped, gate, start, endpoint, loss, cause):
    """A gate's family dropped for the path from a port to endpoint in func_ss setup, which lost exactly loss ps."""
    pin, scene, check, before, after = drop_reason(name, rows, dropped, gate)
    require((pin, scene, check) == (endpoint, "func_ss", "setup"),
            f"{name}: {gate}'s family was dropped for {pin} in {scene} {check}, not for the path from {start} to "
            f"{endpoint} in func_ss setup")
    require(abs(after - before + loss) <= 0.1,
            f"{name}: the path from {start} to {endpoint.split('/')[0]} went from {before} to {after} ps, where "
            f"{cause} and nothing else on the path changed")


def test_apply_blame_port(context):
    # A port whose delay retiming sets counts as a register of the root that its delay counts from, so a path from
    # it blames the mover of that root ("Specification", section "Apply and retiming")
    name = "blame_port"
    out, rows, dropped, instances, nets = apply_run(context, name)
    require_dropped(name, rows, dropped, "gb",
                    "gb's family moved PORT/clk_b, from which din_k's delay counts, 60 ps later, a clock term of "
                    "-60 ps on the failing path from din_k to k")
    require("gb_clone1" not in instances, f"{name}: clone gb_clone1 is written although its family was dropped")

    # The port launches at its root's arrival and k stays at 100 ps, so the path loses the root's 60 ps exactly
    require_port_loss(name, rows, dropped, "gb", "din_k", "k/D", 60.0, "the port's root arrives 60 ps later")


def test_apply_blame_port_root(context):
    # A port counted from the root of the register it feeds never blames that root's mover
    name = "blame_port_root"
    start, _ = context.dump(context.start, "blame_port_root_start")
    out, rows, dropped, instances, nets = apply_run(context, name)
    require_dropped(name, rows, dropped, "gl", "the move of s lengthens the failing path from din_s to s")
    require_dropped_for(name, rows, dropped, "gl", "din_s", "s/D")
    require_put_back(name, start, instances, "s")
    require_standing(name, rows, dropped, "gq",
                     "gq's family moved PORT/clk_a, which both din_s's delay and s count from, so the path from din_s "
                     "to s has a clock term of 0")
    require("gq_clone1" in instances, f"{name}: clone gq_clone1 is not written")


def test_apply_blame_port_gain(context):
    # A port path that gains from its root's moved arrival does not blame the mover
    name = "blame_port_gain"
    start, _ = context.dump(context.start, "blame_port_gain_start")
    out, rows, dropped, instances, nets = apply_run(context, name)
    require_dropped(name, rows, dropped, "gb", "the move of r lengthens the failing path from din_r to r")
    require_dropped_for(name, rows, dropped, "gb", "din_r", "r/D")
    require_put_back(name, start, instances, "r")
    require_standing(name, rows, dropped, "gq",
                     "gq's family moved PORT/clk_a, from which din_r's delay counts, 11 ps earlier, a clock term of "
                     "+11 ps on the path from din_r to r")
    require("gq_clone1" in instances, f"{name}: clone gq_clone1 is not written")


def test_apply_blame_port_reference(context):
    # A port delay with a reference pin moves with that pin's latency and counts from the root of the pin's
    # register, so a path from it blames the mover of that root ("Specification", section "Apply and retiming")
    name = "blame_port_reference"
    out, rows, dropped, instances, nets = apply_run(context, name)
    require_dropped(name, rows, dropped, "gb",
                    "gb's family moved PORT/clk_b, the root of b0 that owns din_t's reference pin, 26 ps later, a "
                    "clock term of -26 ps on the failing path from din_t to t")
    require("gb_clone1" not in instances, f"{name}: clone gb_clone1 is written although its family was dropped")

    # The port launches at b0's latency and t stays at 100 ps, so the path loses the root's 26 ps exactly
    require_port_loss(name, rows, dropped, "gb", "din_t", "t/D", 26.0, "b0's clock pin arrives 26 ps later")


def test_apply_blame_port_reference_root(context):
    # A port whose reference pin sits on the root of the register it feeds never blames that root's mover
    name = "blame_port_reference_root"
    start, _ = context.dump(context.start, "blame_port_reference_root_start")
    out, rows, dropped, instances, nets = apply_run(context, name)
    require_dropped(name, rows, dropped, "gl", "the move of u lengthens the failing path from din_u to u")
    require_dropped_for(name, rows, dropped, "gl", "din_u", "u/D")
    require_put_back(name, start, instances, "u")
    require_standing(name, rows, dropped, "gq",
                     "gq's family moved PORT/clk_a, the root of both nl, which owns din_u's reference pin, and u, so "
                     "the path from din_u to u has a clock term of 0")
    require("gq_clone1" in instances, f"{name}: clone gq_clone1 is not written")


# Port budgets under the predicted latencies

PORT_BUDGET = """foreach file {session clock_graph check export apply write} {
  source $env(REGATE_HOME)/tcl/$file.tcl
}
regate::parse_arguments [split [string trimright $env(REGATE_ARGS) "\n"] "\n"]
regate::check_inputs
regate::resolve_options
regate::read_database $regate::args(db)
regate::open_timer
regate::check_design
set regate::dropped {}
set regate::latencies {}
regate::read_decision $env(REGATE_DECISION)
regate::set_latencies before
sta::find_requireds
foreach name {h0/D h2/D h1/QN h2/QN} {
  dict for {key slack} [regate::pin_slacks [sta::find_pin $name]] {
    puts "slack $name [lindex $key 0] [lindex $key 1] [regate::ps $slack]"
  }
}
"""


def test_port_budget(context):
    # In mode host the core tree below the clock mux holds most of clk_host's registers and arrives far later than
    # the host tree. The host ports' budgets still count from the host tree, as in func, so every path between a
    # host port and a host register has the same slack in both modes under the predicted latencies.
    context.require_run()
    decision = context.run_folder / "decision.txt"
    deepest = {(fields[0], fields[1]): float(fields[2]) for fields in read_records(decision, "deepest")}
    for root in ("PORT/clk_host", "cmux/Y"):
        require(("host", root) in deepest, f"port budget: decision.txt has no deepest record of {root} in mode host")
    offset = deepest[("host", "cmux/Y")] - deepest[("host", "PORT/clk_host")]
    require(offset > 100, f"port budget: the core tree arrives only {offset:.1f} ps after the host tree in mode host, "
            "so this check is not exercised")

    script = context.work / "port_budget.tcl"
    script.write_text(PORT_BUDGET)
    arguments = ["run", "-db", context.start, *context.inputs(), "-out", context.work / "port_budget_out"]
    output = openroad(script, REGATE_HOME=context.regate.resolve().parent.parent,
                      REGATE_ARGS="\n".join(map(str, arguments)), REGATE_DECISION=decision)
    slacks = {}
    for line in output.splitlines():
        fields = line.split()
        if fields[:1] == ["slack"]:
            require(len(fields) == 5, f"port budget: unparsed line '{line}'")
            slacks[tuple(fields[1:4])] = float(fields[4])
    for pin, port in (("h0/D", "din_host"), ("h2/D", "din_host"), ("h1/QN", "dout_host"), ("h2/QN", "dout_far")):
        for corner in CORNERS:
            for side in ("max", "min"):
                func = slacks.get((pin, f"func_{corner}", side))
                host = slacks.get((pin, f"host_{corner}", side))
                require(func is not None and host is not None,
                        f"port budget: no {side} slack at {pin} in func_{corner} and host_{corner}")
                require(abs(func - host) <= 0.5,
                        f"port budget: the path between {port} and {pin} has {side} slack {func} ps in func_{corner} "
                        f"but {host} ps in host_{corner}, where both count from the host tree")

    # The engine is told the same: the host gate's enable, launched at port en_h, counts from the host tree
    launches = {(fields[0], fields[1]): fields[2:] for fields in read_records(context.run_folder / "export.txt", "launch")}
    for corner in CORNERS:
        fields = launches.get(("g_host", f"host_{corner}"), [])
        require(fields[:2] == ["root", "PORT/clk_host"],
                f"port budget: export.txt gives the setup launch of g_host in host_{corner} as "
                f"'{' '.join(fields[:2]) or 'nothing'}', not the host tree's root PORT/clk_host")


# Latencies of each corner

CORNER_LATENCY = """foreach file {session clock_graph check export apply write} {
  source $env(REGATE_HOME)/tcl/$file.tcl
}
regate::parse_arguments [split [string trimright $env(REGATE_ARGS) "\n"] "\n"]
regate::check_inputs
regate::resolve_options
regate::read_database $regate::args(db)
regate::open_timer
regate::check_design
set regate::dropped {}
set regate::latencies {}
regate::read_decision $env(REGATE_DECISION)
dict for {name slacks} [regate::measure [list $env(REGATE_PIN)] 0 before] {
  dict for {key slack} $slacks {
    puts "slack $name [lindex $key 0] [lindex $key 1] [regate::ps $slack]"
  }
}
"""

# Moves of g_host's clock pin at each corner, in ps
CORNER_MOVES = {"ss": 0.0, "tt": 20.0, "ff": 40.0}


def corner_slacks(context, name, decision, pin):
    script = context.work / "corner_latency.tcl"
    script.write_text(CORNER_LATENCY)
    arguments = ["run", "-db", context.start, *context.inputs(), "-out", context.work / f"{name}_out"]
    output = openroad(script, REGATE_HOME=context.regate.resolve().parent.parent,
                      REGATE_ARGS="\n".join(map(str, arguments)), REGATE_DECISION=decision, REGATE_PIN=pin)
    slacks = {}
    for line in output.splitlines():
        fields = line.split()
        if fields[:1] == ["slack"]:
            require(len(fields) == 5 and fields[1] == pin, f"corner latency: unparsed line '{line}'")
            slacks[(fields[2], fields[3])] = float(fields[4])
    return slacks


def test_corner_latency(context):
    # A latency record gives the slow corner's two figures, then each other corner's in the order of the export's
    # corner records, and retiming sets each corner's figures in that corner's scenes ("Exchange files", section
    # "decision.txt"). Moving g_host's clock pin in mode func by 20 ps at the typical corner and 40 ps at the fast
    # one must move the setup slack at its enable by as much in those scenes alone, and its hold slack back.
    context.require_run()
    export = context.run_folder / "export.txt"
    others = [fields[0] for fields in read_records(export, "corner") if fields[1] != "slow"]
    slow = [fields[0] for fields in read_records(export, "corner") if fields[1] == "slow"]
    require(len(slow) == 1 and sorted(slow + others) == sorted(CORNER_MOVES),
            f"corner latency: export.txt gives the corners {slow + others}, not one slow corner among ss, tt and ff")
    order = slow + others
    text = (context.run_folder / "decision.txt").read_text()
    match = re.search(r"^latency func g_host before .*$", text, flags=re.M)
    require(match, "corner latency: decision.txt has no latency record of g_host in mode func before the edit")
    fields = match.group(0).split()
    require(len(fields) == 4 + 2 * len(order),
            f"corner latency: '{match.group(0)}' does not give two figures for each of the {len(order)} corners")
    for index, corner in enumerate(order):
        fields[4 + 2 * index] = f"{float(fields[4 + 2 * index]) + CORNER_MOVES[corner]:.3f}"
    folder = context.scratch("corner_latency")
    moved = folder / "decision.txt"
    moved.write_text(text[:match.start()] + " ".join(fields) + text[match.end():])

    pin = "g_host/ENA"
    start = corner_slacks(context, "corner_latency_start", context.run_folder / "decision.txt", pin)
    after = corner_slacks(context, "corner_latency_moved", moved, pin)
    for mode in ("func", "host"):
        for corner, move in CORNER_MOVES.items():
            expected = move if mode == "func" else 0.0
            for side, sign in (("max", 1.0), ("min", -1.0)):
                key = (f"{mode}_{corner}", side)
                require(key in start and key in after, f"corner latency: no {side} slack at {pin} in {key[0]}")
                change = after[key] - start[key]
                require(abs(change - sign * expected) <= 0.011,
                        f"corner latency: the {side} slack at {pin} in {key[0]} moved from {start[key]} to "
                        f"{after[key]} ps, where g_host's clock pin in mode {mode} moved by {expected:g} ps at "
                        f"corner {corner}")


# Activity of each mode

# Toggle counts of the clock nets in the host workload. Behind the clock mux the
# core clock runs at clk_host's 1333 toggles, and every gated clock is given a
# count of its own, so each gate's host rate differs from its func rate.
HOST_TOGGLES = {"2000": "1333", "800": "1000", "400": "333", "600": "133", "500": "1066", "333": "1000"}
FUNC_RATES = {"g_row": 800 / 2000, "g_op": 400 / 2000, "g_a": 600 / 2000, "g_b": 500 / 2000, "g_host": 333 / 1333}
HOST_RATES = {"g_row": 1000 / 1333, "g_op": 333 / 1333, "g_a": 133 / 1333, "g_b": 1066 / 1333, "g_host": 1000 / 1333}


def host_saif(context):
    """The case's SAIF rewritten as the workload in mode host."""
    text = (context.case / "regate_small.saif").read_text()
    require("(host_mode (T0 1000000) (T1 0)" in text, "the case's SAIF no longer holds host_mode low")
    lines = []
    for line in text.splitlines():
        name = line.split()[0] if line.split() else ""
        if name == "(host_mode":
            line = line.replace("(T0 1000000) (T1 0)", "(T0 0) (T1 1000000)")
        elif name not in ("(clk_core", "(A1"):
            line = re.sub(r"\(TC (\d+)\)", lambda match: f"(TC {HOST_TOGGLES.get(match.group(1), match.group(1))})", line)
        lines.append(line)
    folder = context.work / "host_activity"
    folder.mkdir(parents=True, exist_ok=True)
    saif = folder / "regate_small.host.saif"
    saif.write_text("\n".join(lines) + "\n")
    return saif


def mode_summary(decision):
    summary = {fields[0]: fields[1] for fields in read_records(decision, "summary")}
    shares = {}
    for key, value in summary.items():
        match = re.fullmatch(r"power_(\w+)_(before|after)_uw", key)
        if match:
            shares.setdefault(match.group(1), {})[match.group(2)] = float(value)
    return summary, shares


def test_mode_activity(context):
    context.require_start()
    context.require_run()
    saif = context.case / "regate_small.saif"
    host = host_saif(context)
    before = checksum(context.start)
    folder = context.scratch("mode_activity")
    out = folder / "out"
    arguments = context.inputs(activities=[f"func={saif}", f"host={host}"], extra=["-hold_margin", "10"])
    status, output = context.regate_command("run", "-db", context.start, *arguments, "-out", out)
    require(status == 0, f"mode activity: regate run exited {status}:\n{output[-3000:]}")
    require(checksum(context.start) == before, "mode activity: regate run wrote the start database")
    for name in ("edited.odb", "gates.tsv", "report.txt", "export.txt", "decision.txt"):
        require((out / name).is_file(), f"mode activity: regate run wrote no {name}")

    # Rates of each mode
    export = out / "export.txt"
    options = {fields[0]: fields[1] for fields in read_records(export, "option")}
    require(options.get("hold_margin_ps") is not None and float(options["hold_margin_ps"]) == 10,
            f"mode activity: export.txt gives hold_margin_ps {options.get('hold_margin_ps')}, where -hold_margin 10 "
            f"was given")
    records = {}
    for fields in read_records(export, "activity"):
        require(len(fields) == 4, f"mode activity: activity record '{' '.join(fields)}' does not name its mode")
        key = (fields[0], fields[3])
        require(key not in records, f"mode activity: two activity records of {fields[0]} in mode {fields[3]}")
        records[key] = fields
    for mode, rates in (("func", FUNC_RATES), ("host", HOST_RATES)):
        for gate, rate in rates.items():
            fields = records.get((gate, mode))
            require(fields, f"mode activity: export.txt has no activity record of {gate} in mode {mode}")
            require(fields[2] == "saif", f"mode activity: {gate}'s rate in mode {mode} comes from {fields[2]}, "
                                         f"not from that mode's SAIF")
            require(abs(float(fields[1]) - rate) <= 0.01,
                    f"mode activity: {gate}'s rate in mode {mode} is {fields[1]}, expected {rate:.3f} from that "
                    f"mode's SAIF")

    # Power of each mode
    summary, shares = mode_summary(out / "decision.txt")
    require(sorted(shares) == ["func", "host"],
            f"mode activity: decision.txt prices {', '.join(sorted(shares)) or 'no mode'}, expected func and host")
    for state in ("before", "after"):
        parts = shares["func"][state] + shares["host"][state]
        total = float(summary[f"power_{state}_uw"])
        require(abs(parts - total) <= 0.003, f"mode activity: the shares of func and host {state} the edit add up to "
                                             f"{parts:.3f} uW, but power_{state}_uw is {total:.3f} uW")
        require(shares["host"][state] > 0, f"mode activity: host's share {state} the edit is "
                                           f"{shares['host'][state]} uW")
    report = (out / "report.txt").read_text()
    for key in ("power_func_before_uw", "power_host_before_uw", "power_host_after_uw"):
        require(key in report, f"mode activity: report.txt does not give {key}")

    # One file, the first mode's
    plain_summary, plain_shares = mode_summary(context.run_folder / "decision.txt")
    require(sorted(plain_shares) == ["func"],
            f"mode activity: with a plain -activity the run prices {', '.join(sorted(plain_shares)) or 'no mode'}, "
            f"expected func alone")
    plain = {fields[0]: fields for fields in read_records(context.run_folder / "export.txt", "activity")}
    for gate, rate in FUNC_RATES.items():
        fields = plain.get(gate)
        require(fields and (len(fields) == 3 or fields[3] == "func") and abs(float(fields[1]) - rate) <= 0.01,
                f"mode activity: with a plain -activity {gate}'s record is '{' '.join(fields or [])}', expected "
                f"{rate:.3f} in mode func")
    hosted = sorted(fields[0] for fields in read_records(context.run_folder / "export.txt", "activity")
                    if fields[3:] == ["host"])
    require(not hosted, f"mode activity: with a plain -activity export.txt gives host rates of {', '.join(hosted)}")


def test_bad_activity_mode(context):
    saif = context.case / "regate_small.saif"
    host = host_saif(context)
    check_refused(context, "bad_activity_mode",
                  context.inputs(activities=[f"func={saif}", f"scan={host}"]), [r"\bscan\b"])


def test_bad_activity_twice(context):
    saif = context.case / "regate_small.saif"
    host = host_saif(context)
    check_refused(context, "bad_activity_twice",
                  context.inputs(activities=[f"func={saif}", f"host={host}", f"host={saif}"]), [r"\bhost\b"])


def test_bad_activity_first(context):
    host = host_saif(context)
    check_refused(context, "bad_activity_first", context.inputs(activities=[f"host={host}"]), [r"\bfunc\b"])


def test_bad_hold_margin(context):
    check_refused(context, "bad_hold_margin", context.inputs(extra=["-hold_margin", "-5"]), [r"hold_margin"])


def test_bad_hold_margin_option(context):
    check_refused(context, "bad_hold_margin_option", context.inputs(extra=["-option", "hold_margin_ps=-5"]),
                  [r"hold_margin", r"hold margin"])


# Options given twice

def error_line(name, output, pattern):
    lines = [line for line in output.splitlines() if line.startswith("regate: error:")]
    require(lines, f"{name}: no message starts with 'regate: error:':\n{output[-3000:]}")
    require(re.search(pattern, lines[0]), f"{name}: the message does not name {pattern}: {lines[0]}")
    return lines[0]


def folder_state(folder):
    state = {}
    for path in [folder, *sorted(folder.rglob("*"))]:
        status = path.stat()
        state[str(path.relative_to(folder))] = (status.st_ino, status.st_mtime_ns,
                                                 path.read_bytes() if path.is_file() else None)
    return state


def check_refused_early(context, name, option, arguments, second_out=False):
    context.require_start()
    before = checksum(context.start)
    folder = context.scratch(name)

    # We make the older OUT with a real check, because a folder without a regate
    # report is never replaced and the run would be refused for the wrong reason.
    out = folder / "out"
    status, output = context.regate_command("check", "-db", context.start, *context.inputs(), "-out", out)
    require(status == 0 and (out / "report.txt").is_file(),
            f"{name}: the check that makes the older OUT exited {status}:\n{output[-3000:]}")
    older = folder_state(out)

    spare = folder / "spare"
    outs = ["-out", out] + (["-out", spare] if second_out else [])
    status, output = context.regate_command("run", "-db", context.start, *arguments, *outs)
    require(status == 1, f"{name}: regate exited {status}, expected 1:\n{output[-3000:]}")
    error_line(name, output, rf"(?<![\w-])-?{re.escape(option)}(?!\w)")
    require(checksum(context.start) == before, f"{name}: the input database was written")
    require(folder_state(out) == older, f"{name}: the older OUT was changed")
    require(not spare.exists(), f"{name}: the second -out folder was made")


def check_key_twice(context, name, key, extra):
    pattern = rf"(?<!\w){key}(?!\w)"
    output = check_refused(context, name, context.inputs(extra=extra), [pattern])
    message = error_line(name, output, pattern)[len("regate: error:"):].strip()
    report = (context.work / name / "out/report.txt").read_text()
    require(message in report, f"{name}: report.txt does not hold the message '{message}':\n{report}")


def test_bad_db_twice(context):
    check_refused_early(context, "bad_db_twice", "db", context.inputs(extra=["-db", context.start]))


def test_bad_out_twice(context):
    check_refused_early(context, "bad_out_twice", "out", context.inputs(), second_out=True)


def test_bad_scope_twice(context):
    check_refused_early(context, "bad_scope_twice", "activity_scope",
                        context.inputs(extra=["-activity_scope", "tb/dut"]))


def test_bad_tree_buffer_twice(context):
    check_refused_early(context, "bad_tree_buffer_twice", "tree_buffer",
                        context.inputs(extra=["-tree_buffer", "BUFx4_ASAP7_75t_R"]))


def test_bad_rc_twice(context):
    check_refused_early(context, "bad_rc_twice", "rc",
                        context.inputs(extra=["-rc", flow_home() / "platforms/asap7/setRC.tcl"]))


def test_bad_derate_twice(context):
    check_refused_early(context, "bad_derate_twice", "derate",
                        context.inputs(extra=["-derate", "0.05", "-derate", "0.05"]))


def test_bad_cluster_size_twice(context):
    check_refused_early(context, "bad_cluster_size_twice", "cluster_size",
                        context.inputs(extra=["-cluster_size", "20", "-cluster_size", "20"]))


def test_bad_hold_margin_twice(context):
    check_refused_early(context, "bad_hold_margin_twice", "hold_margin",
                        context.inputs(extra=["-hold_margin", "10", "-hold_margin", "10"]))


def test_bad_guard_twice(context):
    check_key_twice(context, "bad_guard_twice", "guard_ps", ["-option", "guard_ps=3", "-option", "guard_ps=3"])


def test_bad_hold_margin_and_option(context):
    check_key_twice(context, "bad_hold_margin_and_option", "hold_margin(_ps)?",
                    ["-hold_margin", "10", "-option", "hold_margin_ps=10"])


def test_bad_option_and_hold_margin(context):
    check_key_twice(context, "bad_option_and_hold_margin", "hold_margin(_ps)?",
                    ["-option", "hold_margin_ps=10", "-hold_margin", "10"])


TESTS = {name[len("test_"):]: function for name, function in globals().items() if name.startswith("test_")}


def main():
    if sys.argv[1:2] == ["stand-in"]:
        return stand_in(sys.argv[2:])
    parser = argparse.ArgumentParser()
    parser.add_argument("--regate", required=True)
    parser.add_argument("--case", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("test", choices=sorted(TESTS))
    arguments = parser.parse_args()
    context = Context(arguments.regate, arguments.case, arguments.work)
    try:
        TESTS[arguments.test](context)
    except Failure as failure:
        print(f"FAIL {arguments.test}: {failure}")
        return 1
    print(f"PASS {arguments.test}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
