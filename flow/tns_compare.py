"""Setup TNS change between two routed variants, endpoint by endpoint, from two tns_trace.tcl tables.

usage: tns_compare.py BEFORE.tsv AFTER.tsv --decision decision.txt --netlist-before final.v --netlist-after final.v
       [--stages NAME=FILE ...] [--out table.tsv]
"""

import argparse
import collections
import re
import sys

OUTPUTS = {"Y", "Q", "QN", "GCLK", "L", "H", "CON", "SN"}


def fail(message):
    sys.exit(f"tns_compare: {message}")


def read_trace(path):
    ends = {}
    total = None
    with open(path) as channel:
        for number, line in enumerate(channel, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "total_other_tns_ps" and len(fields) == 2:
                total = float(fields[1])
                continue
            if fields[0] != "end" or len(fields) != 16:
                fail(f"{path}:{number}: unparsed line")
            (_, name, role, enable, slack, arrival, required, launch, capture, margin, start, launch_gate,
             capture_gate, start_clock, end_clock, cells) = fields
            ends[name] = {
                "role": role, "enable": enable == "1", "slack": float(slack), "arrival": float(arrival),
                "required": float(required), "launch": float(launch), "capture": float(capture),
                "margin": float(margin), "start": start, "launch_gate": launch_gate,
                "capture_gate": capture_gate, "clocks": (start_clock, end_clock),
                "cells": cells.split(",") if cells else [],
            }
    if total is None:
        fail(f"{path} has no total_other_tns_ps line")
    other = sum(min(end["slack"], 0.0) for end in ends.values() if not end["enable"])
    if abs(other - total) > 0.01:
        fail(f"{path}: endpoints sum to {other:.3f} ps, its total line says {total:.3f} ps")
    return ends, total


def read_netlist(path):
    """Instance masters, and the driving instance and load pins of each net."""
    masters = {}
    drivers = {}
    loads = collections.defaultdict(list)
    statement = []
    pin_pattern = re.compile(r"\.(\w+)\(\s*(\\\S+|[^\s()]+)\s*\)")
    with open(path) as channel:
        for line in channel:
            if not statement:
                match = re.match(r"\s*(\w+)\s+(\\\S+|\w+)\s*\(", line)
                if not match or match.group(1) in {"module", "input", "output", "wire", "assign"}:
                    continue
            statement.append(line)
            if not line.rstrip().endswith(");"):
                continue
            text = "".join(statement)
            statement = []
            match = re.match(r"\s*(\w+)\s+(\\\S+|\w+)\s*\(", text)
            master, name = match.group(1), match.group(2).lstrip("\\")
            masters[name] = master
            for pin, net in pin_pattern.findall(text):
                net = net.lstrip("\\")
                if pin in OUTPUTS or pin.startswith("rd_out"):
                    drivers[net] = name
                else:
                    loads[net].append((name, pin))
    if not masters:
        fail(f"{path} holds no instance")
    return masters, drivers, loads


def read_instances(path):
    names = {}
    with open(path) as channel:
        for line in channel:
            name, master = line.split()
            names[name] = master
    return names


FLOW_PREFIXES = ("clkbuf", "clkload", "delaybuf", "rebuffer", "hold", "split", "clone", "place", "input", "output",
                 "wire", "ANTENNA", "FILLER", "TAP")


def prefix(name):
    if re.fullmatch(r"_\d+_", name):
        return "(synthesis)"
    for word in FLOW_PREFIXES:
        if name.startswith(word):
            return word
    return "(design)"


def read_decision(path):
    records = collections.defaultdict(set)
    with open(path) as channel:
        for line in channel:
            words = line.split()
            if words and words[0] in {"move", "connect", "clone", "resize"}:
                records[words[0]].add(words[1].replace("\\", ""))
                if words[0] == "clone":
                    records["cloned"].add(words[2].replace("\\", ""))
    return records


def register(pin_name):
    return pin_name.rsplit("/", 1)[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--decision", required=True)
    parser.add_argument("--netlist-before", required=True)
    parser.add_argument("--netlist-after", required=True)
    parser.add_argument("--stages", nargs="*", default=[],
                        help="NAME=FILE instance lists, in flow order, for each run: before.start=... after.tree=...")
    parser.add_argument("--out")
    parser.add_argument("--changed", action="store_true", help="write only endpoints whose share of TNS changed")
    parser.add_argument("--top", type=int, default=20)
    arguments = parser.parse_args()

    before, before_total = read_trace(arguments.before)
    after, after_total = read_trace(arguments.after)
    decision = read_decision(arguments.decision)
    masters_before, _, _ = read_netlist(arguments.netlist_before)
    masters_after, drivers_after, loads_after = read_netlist(arguments.netlist_after)

    # Nets that the edit loaded: enables of clones, their originals and resized gates
    edited_gates = decision["clone"] | decision["cloned"] | decision["resize"]
    loaded_drivers = {}
    for net, pins in loads_after.items():
        for name, pin in pins:
            if pin == "ENA" and name in edited_gates and net in drivers_after:
                loaded_drivers.setdefault(drivers_after[net], set()).add(name)
    moved = decision["move"]
    reconnected = decision["connect"]

    names = [name for name, end in before.items() if not end["enable"]]
    missing = [name for name in names if name not in after]
    if missing:
        fail(f"{len(missing)} endpoints of the first table are not in the second, such as {missing[:3]}")
    extra = [name for name, end in after.items() if not end["enable"] and name not in before]
    if extra:
        fail(f"{len(extra)} endpoints of the second table are not in the first, such as {extra[:3]}")

    rows = []
    for name in names:
        old, new = before[name], after[name]
        change = min(new["slack"], 0.0) - min(old["slack"], 0.0)
        launch = -(new["launch"] - old["launch"])
        capture = new["capture"] - old["capture"]
        data = -((new["arrival"] - new["launch"]) - (old["arrival"] - old["launch"]))
        setup = -(new["margin"] - old["margin"])
        pessimism = ((new["required"] - new["capture"] + new["margin"])
                     - (old["required"] - old["capture"] + old["margin"]))
        clock = launch + capture + pessimism
        same_start = old["start"] == new["start"]
        same_cells = old["cells"] == new["cells"]
        path = "same" if same_start and same_cells else ("cells" if same_start else "start")
        ends = {register(name), register(old["start"]), register(new["start"])}
        ends_moved = sorted(ends & moved)
        ends_reconnected = sorted(ends & reconnected)
        on_loaded = sorted({cell for cell in new["cells"] + [register(new["start"])] if cell in loaded_drivers})
        resized = [cell for cell in new["cells"] if cell in masters_before
                   and masters_before.get(cell) != masters_after.get(cell)]
        only_before = [cell for cell in old["cells"] if cell not in new["cells"]]
        only_after = [cell for cell in new["cells"] if cell not in old["cells"]]
        if abs(clock) >= abs(data + setup):
            if ends_moved:
                cause = "clock, moved register"
            elif ends_reconnected:
                cause = "clock, reconnected register"
            elif old["capture_gate"] != new["capture_gate"] or old["launch_gate"] != new["launch_gate"]:
                cause = "clock, gate changed"
            else:
                cause = "clock, skew between families"
        elif path != "same":
            cause = "data, path differs"
        elif on_loaded:
            cause = "data, edited enable load"
        elif resized:
            cause = "data, resized cells"
        else:
            cause = "data, wire and placement"
        rows.append({
            "name": name, "before": old["slack"], "after": new["slack"], "change": change,
            "slack_change": new["slack"] - old["slack"], "launch": launch, "capture": capture,
            "pessimism": pessimism, "clock": clock, "data": data, "setup": setup, "path": path, "cause": cause,
            "capture_gate": new["capture_gate"], "launch_gate": new["launch_gate"],
            "capture_gate_before": old["capture_gate"], "launch_gate_before": old["launch_gate"],
            "moved": ends_moved, "reconnected": ends_reconnected, "loaded": on_loaded, "resized": resized,
            "only_before": only_before, "only_after": only_after, "role": old["role"],
        })

    worse = [row for row in rows if row["change"] < 0]
    better = [row for row in rows if row["change"] > 0]
    print(f"TNS of other endpoints: before {before_total:.1f} ps, after {after_total:.1f} ps, "
          f"change {after_total - before_total:+.1f} ps")
    print(f"endpoints worse: {len(worse)}, {sum(row['change'] for row in worse):+.1f} ps; "
          f"better: {len(better)}, {sum(row['change'] for row in better):+.1f} ps")
    by_role = collections.defaultdict(lambda: [0, 0.0, 0, 0.0])
    for row in rows:
        entry = by_role[row["role"]]
        if row["change"] < 0:
            entry[0] += 1
            entry[1] += row["change"]
        elif row["change"] > 0:
            entry[2] += 1
            entry[3] += row["change"]
    for role, (count_worse, sum_worse, count_better, sum_better) in sorted(by_role.items()):
        print(f"  {role}: worse {count_worse} {sum_worse:+.1f} ps, better {count_better} {sum_better:+.1f} ps")

    # Terms summed over the failing part of each endpoint's change
    def split(selection, title):
        print(f"{title}: {len(selection)} endpoints, TNS {sum(row['change'] for row in selection):+.1f} ps")
        for term in ("launch", "capture", "pessimism", "clock", "data", "setup", "slack_change"):
            print(f"  {term:12s} {sum(row[term] for row in selection):+10.1f} ps (slack terms, unclipped)")

    split(worse, "losers")
    split(better, "gainers")

    for key, title in (("capture_gate", "capturing gate"), ("launch_gate", "launching gate"), ("cause", "cause")):
        groups = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
        for row in rows:
            if row["change"] == 0:
                continue
            entry = groups[row[key]]
            entry[0] += 1
            entry[1] += row["change"]
            entry[2] += min(row["change"], 0.0)
            entry[3] += max(row["change"], 0.0)
        print(f"TNS change by {title} (endpoints, net, lost, gained), largest loss first")
        for group, (count, net, lost, gained) in sorted(groups.items(), key=lambda item: item[1][2])[:25]:
            print(f"  {count:4d} {net:+9.1f} {lost:+9.1f} {gained:+9.1f}  {group}")

    groups = collections.defaultdict(list)
    for row in rows:
        if row["change"] != 0:
            groups[row["capture_gate"]].append(row)
    # TNS change had only the clock terms, or only the data path, moved
    def alone(members, terms):
        return sum(min(row["before"] + sum(row[term] for term in terms), 0.0) - min(row["before"], 0.0)
                   for row in members)

    clock_terms = ("launch", "capture", "pessimism")
    # A path from another startpoint swaps launch time for data time, so only paths that kept their start are split
    kept = [row for row in rows if row["change"] != 0 and row["path"] != "start"]
    print(f"{len(kept)} changed endpoints that kept their startpoint: TNS change {sum(row['change'] for row in kept):+.1f} ps, "
          f"with the clock terms alone {alone(kept, clock_terms):+.1f} ps, "
          f"with the data path and setup alone {alone(kept, ('data', 'setup')):+.1f} ps")
    print("slack terms by capturing gate, summed over endpoints whose TNS share changed, largest loss first")
    print("  endpoints, TNS change, launch, capture, pessimism, data, setup, TNS change by clock alone, by data alone")
    for gate, members in sorted(groups.items(), key=lambda item: sum(row["change"] for row in item[1]))[:15]:
        terms = " ".join(f"{sum(row[term] for row in members):+8.1f}"
                         for term in ("launch", "capture", "pessimism", "data", "setup"))
        print(f"  {len(members):4d} {sum(row['change'] for row in members):+8.1f} {terms} "
              f"{alone(members, clock_terms):+8.1f} {alone(members, ('data', 'setup')):+8.1f}  {gate}")

    print(f"{arguments.top} worst losers: change, slack before/after, launch, capture, pessimism, data, setup, path, cause")
    for row in sorted(worse, key=lambda row: row["change"])[:arguments.top]:
        print(f"  {row['change']:+7.1f} {row['before']:7.1f} {row['after']:7.1f} {row['launch']:+7.1f} "
              f"{row['capture']:+7.1f} {row['pessimism']:+6.1f} {row['data']:+7.1f} {row['setup']:+5.1f} "
              f"{row['path']:5s} {row['cause']:30s} {row['name']}")

    # Cells that the flow added after the start, by name prefix, in each stage of each run
    stages = collections.OrderedDict()
    for item in arguments.stages:
        label, path = item.split("=", 1)
        stages[label] = read_instances(path)
    runs = collections.OrderedDict()
    for label in stages:
        run, stage = label.split(".", 1)
        runs.setdefault(run, []).append(stage)
    for run, run_stages in runs.items():
        for previous, stage in zip(run_stages, run_stages[1:]):
            old, new = stages[f"{run}.{previous}"], stages[f"{run}.{stage}"]
            added = collections.Counter(prefix(name) for name in new if name not in old)
            removed = collections.Counter(prefix(name) for name in old if name not in new)
            resized = sum(1 for name in new if name in old and new[name] != old[name])
            print(f"{run} {previous} -> {stage}: added {sum(added.values())} "
                  f"({', '.join(f'{key} {count}' for key, count in added.most_common(8))}), "
                  f"removed {sum(removed.values())}, master changed {resized}")

    if arguments.out:
        columns = ["name", "role", "before", "after", "change", "slack_change", "launch", "capture", "pessimism",
                   "clock", "data", "setup", "path", "cause", "capture_gate_before", "capture_gate",
                   "launch_gate_before", "launch_gate", "moved", "reconnected", "loaded", "resized", "only_before", "only_after"]
        with open(arguments.out, "w") as channel:
            channel.write("\t".join(columns) + "\n")
            for row in sorted(rows, key=lambda row: row["change"]):
                if arguments.changed and row["change"] == 0:
                    continue
                values = []
                for column in columns:
                    value = row[column]
                    if isinstance(value, float):
                        value = f"{value:.3f}"
                    elif isinstance(value, list):
                        value = ",".join(value) or "-"
                    values.append(str(value))
                channel.write("\t".join(values) + "\n")


if __name__ == "__main__":
    main()
