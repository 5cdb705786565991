#!/usr/bin/env python3
"""Checks a regate result against its start: the replay gives the same placement and netlist, and every written
clone's test-enable pin carries its original's signal."""
import subprocess
import sys
import tempfile
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "unit"))
from tool_check import Failure, openroad, require, signal, read_records, HERE  # noqa: E402


def dump(database, out):
    openroad(HERE / "tool/dump_db.tcl", REGATE_DUMP_DB=database, REGATE_DUMP_OUT=out)
    instances, nets = {}, {}
    for line in Path(out).read_text().splitlines():
        fields = line.split()
        (instances if fields[0] == "inst" else nets)[fields[1]] = fields[2:]
    return instances, nets


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: check_edit.py START.odb RUN_FOLDER REPLAY_FOLDER")
    start, run, replay = Path(sys.argv[1]), Path(sys.argv[2]), Path(sys.argv[3])
    work = Path(tempfile.mkdtemp(prefix="check_edit_"))
    try:
        start_instances, start_nets = dump(start, work / "start.txt")
        edited, edited_nets = dump(run / "edited.odb", work / "edited.txt")
        again, again_nets = dump(replay / "edited.odb", work / "replayed.txt")

        # Replay
        for name in sorted(set(edited) | set(again)):
            require(edited.get(name) == again.get(name),
                    f"replay: instance {name} is {edited.get(name)} in edited.odb but {again.get(name)} after replay")
        for name in sorted(set(edited_nets) | set(again_nets)):
            first, second = set(edited_nets.get(name, [])), set(again_nets.get(name, []))
            require(first == second, f"replay: net {name} differs; only in edited.odb: {sorted(first - second)[:3]},"
                    f" only after replay: {sorted(second - first)[:3]}")
        moved = sum(1 for name in edited if start_instances.get(name) != edited[name])
        print(f"replay: {len(edited)} instances and {len(edited_nets)} nets equal; {moved} instances differ from the start")

        # Test enables of the written clones
        written = [fields for fields in read_records(run / "decision.txt", "clone") if fields[0] in edited]
        for fields in written:
            clone, original = fields[0], fields[1]
            expected = signal(start_instances, start_nets, original, "SE")
            found = signal(edited, edited_nets, clone, "SE")
            require(found == expected, f"test enable: clone {clone} carries {found}, its original {original} carries {expected}")
        print(f"test enable: {len(written)} written clones carry their originals' signals")
    except Failure as failure:
        print(f"FAIL {failure}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
