# Release run

`make full` is the release run: from a clean clone with an empty build folder it makes the start, the null edits,
the owner's split and regate, continues seven variants, judges them and writes the bars table. It takes more than
one working session on this machine, so it resumes where its build folder survives, and its stages run again only
where their inputs' content changed.

## First try, at 9ea4b5c

A clone at `/var/cache/aylsham-cg/release/checkout` ran `FULL_CONTINUATIONS=1 NUM_CORES=7 make full` beside the
fifth decision's continuation. Its start (made in 18 min) was not the recorded one: the synthesized netlist had the
same 54,229 cells and area but other internal names, the placed start's md5 was ba5f4e85 against 1a7f4eda, and the
null-edit check put its WNS at -33.1 ps in func and -28.1 ps in host, -3.8% and -3.2% of the periods, outside the
start window of -10% to -5%. Nothing checked the window, so the run went on through the owner's split and regate
into the stock continuation, and it was stopped there.

Synthesis alone was then run from three more places. From the recorded start's checkout with another work folder
and NUM_CORES=14, and from a clone at another path of the same length (10 characters), it gave the recorded netlist
byte for byte (md5 d6844544). From a clone at a longer path, and through a 10-character symbolic link to that
clone, it gave two other netlists. The canonical RTLIL that synthesis reads was the same byte for byte in every
run. The result therefore follows the length of the paths that Yosys runs with, its working folder among them. The
cause inside the tool was not found.

Fix: `make full` stops unless the start lies in its window (4d42c10, `flow/start_window.py`, CI step
`flow_start_window`), and the release is made from a clone at a 10-character path.

## Second try, at 4d42c10

A clone at `/work/rel0` with an empty build folder ran `FULL_CONTINUATIONS=1 NUM_CORES=7 make full` from 10:05,
again beside the fifth decision's continuation for its first 20 minutes.

| Stage | Result | Finished |
|---|---|---|
| Engine | built | 10:05 |
| Start | md5 1a7f4eda, the recorded start byte for byte | 10:24 |
| Null edits and start window | -7.2% (func) and -6.6% (host), inside | 10:25 |
| Owner's split | md5 73ffd0ff, as recorded | 10:25 |
| regate | the sixth decision, `decision.txt` and `edited.odb` byte for byte those of `out9`, 996 s (check 89.7, export 187.8, decide 36.2, apply 681.0 s) | 10:47 |
| stock continuation | tree step done at 11:13, still routing when this session stopped | |
| Other six continuations, judgings, bars table | not started | |

The release run is not finished. It resumes from the same build folder with the same command in a clone at a
10-character path. The start and the owner's split are kept while their inputs are unchanged, the stock
continuation, cut off at the stop without its stamp, runs again, and regate, which `make full` always runs again,
gave the same decision here as in the session's own run.

## Resumed at dbd63cd

The run was resumed in a new clone at `/work/rel0` on the same build folder with `FULL_CONTINUATIONS=1 NUM_CORES=7
make full` from 13:27, beside the sixth decision's continuation. The start and the owner's split were kept, the null
edits and the start window gave the recorded figures again (-7.18% and -6.57%), and regate, run again, gave the sixth
decision's `decision.txt` and `edited.odb` byte for byte (1,387 s: check 125.5, export 260.7, decide 54.5, apply
945.4 s, beside the other continuation). The stock continuation ran again from its start, finished its tree step at
14:23 and global routing at 15:00, and ended at 17:55 with its stage stamp (17.6 GB in routing). stock_list was in
its continuation when this session stopped, and the other five continuations, the judgings and the bars table were
not reached. Commits after dbd63cd change the null-edit check,
the start window check, the engine's row action and apply's runtime, but none of the continuation's inputs, so a
later resume keeps any continuation that finishes.
