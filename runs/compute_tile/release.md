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

## Third try, on a new machine, at 5a9c14a

The machine was replaced between two working sessions and its build folder was lost with it, so the release run
started again from an empty build folder. A clone at `/work/rel0` ran `FULL_CONTINUATIONS=2 NUM_CORES=7 make full`
at 2f64da3 from 19:10. It was stopped at 19:23, in its regate stage, and started again in a new clone at 5a9c14a,
which keeps regate as a stage while the tool and its inputs are unchanged and judges each pair beside the next pair's
tree steps. Nothing else ran on the machine until regate's stage had finished.

| Stage | Result | Finished |
|---|---|---|
| Engine and start | start md5 1a7f4eda, the recorded start byte for byte, in 8 min at 14 threads | 19:18 |
| Null edits and start window | -7.18% (func) and -6.57% (host), inside | 19:24 |
| Owner's split | md5 73ffd0ff, as recorded | 19:24 |
| regate | the sixth decision (`edited.odb` md5 760874db), 321 s of tool time on the idle machine | 19:30 |
| stock and stock_list | 1 h 42 min and 1 h 45 min side by side, 17.6 and 17.7 GB in routing | 21:12, 21:15 |
| Judging of stock and stock_list | 19 and 16 min, beside the next pair's tree steps | 21:31, 21:48 |
| seed2 and seed3 | 1 h 45 min side by side, 17.4 and 17.5 GB in routing | 23:00 |
| Judging of seed2 and seed3 | 16 min each, beside the next pair's tree steps | 23:16, 23:32 |
| owner and seed4 | 1 h 40 min and 1 h 37 min side by side, 17.5 and 17.4 GB in routing | 00:40, 00:37 |
| regate's continuation beside the judgings of owner and seed4 | cut off by the stop, from 00:40 | |
| Resumed at 5437eef: engine, start, window, owner's split | start and split kept (1a7f4eda, 73ffd0ff), window as before | 00:53 |
| regate, run again since `tcl/apply.tcl` changed | the same edit (`edited.odb` md5 760874db), 307 s of tool time | 00:58 |
| Judging of owner and seed4, beside regate's continuation | 16 and 17 min | 01:14, 01:31 |
| regate's continuation | 1 h 34 min, 17.5 GB in routing | 02:32 |
| regate's judging, bars table, tree-step check | 16 min, then 3 min | 02:48, 02:51 |

Every judged figure of stock, stock_list, seed2 and seed3 is byte for byte the recorded one (`figures/full_*.txt`
and the enable tables), apart from the line that names the sign-off folder, so the baselines and the noise band
hold on the new machine. Sign-off 1.6d reads stock as PARTIAL (slack, clocks, electrical and sdc open, every other check that ran passing). Its three
`port_skew/host` rows and the `input_delay/host` and `output_delay/host` rows still judge the host ports against the
mean over both trees (0.464 ns at SS against 0.044 for `port_skew/host/SS/clk_host`, 320 of 320 port registers
over), so the pending rows that blame the tool stay. The continuations took about half the time that they took
on the earlier machine (1 h 42 min to 1 h 45 min against 3 h 30 min to 3 h 45 min, two side by side at seven threads
each).

The run was stopped with a working session, after the continuations of owner and seed4. It resumes from the same
build folder in a clone at a 10-character path with `FULL_CONTINUATIONS=2 NUM_CORES=7 make full`. Every finished continuation and judging is
kept, since the figure files that the judgings wrote are committed. regate runs again, because `tcl/apply.tcl`
changed after 5a9c14a (1a58e0e), and gave the same edit at 1a58e0e, so its continuation starts from the same
database. What is left is regate's continuation beside the judgings of owner and seed4, then regate's judging, the
bars table and the tree-step check, about 2 h 20 min on this machine. A judging that was cut off has no stamp and
runs again.

### Resumed at 5437eef, and finished

A new clone at `/work/rel0` (5437eef) on the same build folder ran `FULL_CONTINUATIONS=2 NUM_CORES=7 make full` from
00:52 and ended with exit 0 at 02:51. Beside it ran an engine build with the unit tests, engine builds and decisions
from the export, and the reduced tile's start and regate run, each on two cores, and the first of them overlapped
regate's stage.
It kept the start, the null edits' figures (`null_edits.txt` byte for byte), the owner's split and every finished
continuation and judging, ran regate again (same edit, 307 s of tool time: check 50.4, export 91.5, decide 20.5,
apply 144.5, write 0.4 s), then continued regate and judged owner, seed4 and regate.

Every judged figure of owner and seed4 is byte for byte the recorded one, apart from the line that names the sign-off
folder. regate's judged figures (`figures/full_regate.txt` and its enable tables) are byte for byte those of the
sixth attempt (`figures/full_regate6.*`), and so are its tree-step tables (`tree_model/latency_regate_*.tsv` against
`latency_regate6_*.tsv`), apart from the same line and a header. The list of unfixable enables is the sixth decision's
22 pins. So the release run reproduces on this machine, from a clean clone, every figure that the earlier records of
the current start give for these seven variants. The third attempt's figure files, which used the name
`full_regate.*`, are now `full_regate3.*`.

| Figure | Baseline | Bar | regate, release run | Met |
|---|---:|---:|---:|---|
| Enables failing setup, func / host, listed pins excused | 25 / 18 | 0 / 0 | 25 / 19 | no |
| Setup WNS of other paths, func and host (ps) | -77.5 (owner) | -110.7 | -86.6 | yes |
| Setup TNS of other paths, func / host (ps) | -4,027 / -2,692 | -5,022 / -3,356 | -4,735 / -3,299 | yes |
| Worst hold after repair, fast, func / host (ps) | -4.7 / +10.9 (owner) | -9.8 / +0.36 | +3.9 / +7.6 | yes |
| Hold TNS after repair, func / host (ps) | -7.6 / 0 (owner) | -58.6 / -25.9 | 0 / 0 | yes |
| Clock power, func / host (uW) | 818.6 / 723.4 (stock_list) | 753.1 / 665.5 | 1,962 / 1,775 | no |
| Slew, capacitance, fanout violations, slow | 12, 0, 0 (stock) | 12, 0, 0 | 1, 0, 0 | yes |
| Cell area (um2) | 7,574 (stock_list) | 7,725 | 7,939 | no |
| Fixed objects as at the start | | every variant | all equal | yes |

The bars table (`bars.md`, written by this run) meets 15 of 20 rows. Its baseline counts of failing enables (25 and
18) are stock's once the listed pins that stock and owner both fail are set apart. Against stock, clock power fell
4.5% in func and 5.4% in host.

The tree-step check (`flow/latency_check.tcl` in `make full`, slow corner, placement parasitics) gives, on the stock
run's tree against the release decision's `before` figures, D(g) within one chain step (30.8 ps) at 246 of 252 gates
(98%) and padding within one buffer at 223 (88%, target 90%), with 31 and 24 failing enables predicted against 21 and
10 built in func and host, 104 chain buffers predicted against 123, and the core tree's deepest arrival at 773.3
against 873.5 ps (func). On regate's tree against the `after` figures it gives 265 of 269 (99%) and 244 (91%), 26 and
16 failing enables predicted against 40 and 27 built, 80 chain buffers against 102, and 722.0 against 782.0 ps. The
stock run's tables are `tree_model/latency_stock_*.tsv`, which until this run held the record of the tree model at
2b6db50 (now `latency_stock_2b6db50_*.tsv`).

Not run: sign-off's whole release check (`signoff run --release`) on the block. The judging runs the groups that
bear on the edit (timing, placement, routing, power, and equivalence for the edited variants). The function, decks
and project groups judge the test block rather than the tool and were not part of `make full`, and the pending rows
would fail a release check in any case.

