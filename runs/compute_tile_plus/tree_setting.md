# Tree setting of the five-layer start

Every variant of the five-layer start runs one tree setting, chosen by the rule of "Specification", section
"Baseline, owner variant and noise band". The candidates are the builder's default (BUFx24), the specification's list
(BUFx4) and the two lists derived from the list's timing loss in "Why the BUFx4 tree lost timing", BUFx10 and BUFx6f
(`TREE_BUFFERS` = `default`, `list`, `bufx10`, `bufx6f`). This record holds the screen at the tree step and the
candidates it sends on. The choice itself is made by `flow/tree_setting.py` once every candidate's four runs are
judged, and `make full` writes it beside this record.

The screen and the judged runs below were made on the start before the reset mend (md5 189c56d0), which
"Compute tile start with five layers" supersedes. They led to the candidates that `make full` continues on the new
start, and their figures are not compared with that start's runs.

## Screen at the tree step

`flow/probe/screen.sh plus SETTING` runs the continuation's own tree step, repair included, on the start (md5
189c56d0) in a probe folder, keeps the tree before and after the repair, runs each mode's workload on each state's
netlist, and measures both with `flow/measure.tcl` at SS, TT and FF on placement parasitics. These are the judged
figures' definitions on a tree that is not yet routed, so they rank the settings and decide nothing on their own.
The four runs were made side by side with three cores each, in `build/probe_screen3`, at 2fc0d46 (no derates while
the tree is built). After the tree step's repair:

| Figure, after the tree step's repair | default | list | BUFx10 | BUFx6f |
|---|---:|---:|---:|---:|
| Enables failing setup, func / host | 36 / 22 | 92 / 76 | 31 / 20 | 36 / 21 |
| Worst enable slack, SS (ps) | -156.2 | -246.6 | -141.3 | -136.2 |
| Setup WNS of other paths, func / host (ps) | -85.4 / -54.3 | -108.9 / -103.9 | -67.3 / -62.3 | -80.3 / -75.3 |
| Setup TNS of other paths, func / host (ns) | -4.27 / -1.69 | -30.48 / -23.73 | -2.57 / -1.27 | -2.86 / -1.30 |
| Worst hold, FF (ps) | -31.5 | -2.6 | -8.6 | +0.7 |
| Clock power at TT, func / host (uW) | 2,096 / 1,911 | 847 / 746 | 1,296 / 1,169 | 1,162 / 1,047 |
| of which the tree's chains, func (uW) | 984 | 276 | 565 | 515 |
| Cell area (um2) | 8,003 | 7,632 | 7,741 | 7,703 |

Before the repair the list failed 129 enables in func against 74 for the default, 48 for BUFx10 and 62 for BUFx6f,
with -62.8 ns of TNS on the other paths against -21.5, -12.9 and -23.4 ns. The list keeps the cause that lost it the
timing on release 1's start, and the repair after the tree does not win it back (92 enables, -30.5 ns). BUFx10 and
BUFx6f both keep most of the list's power saving and meet or beat the default's timing at the tree step, so they are
the two candidates continued to judged figures, each with three null-edit reruns (`TREE_CANDIDATES` in the compute
tile's settings). The list is not continued.

The same screen on the first five-layer start (4b4dab3a, superseded, see "Compute tile start with five layers") in
`build/probe_screen2` ranked the settings the same way: after the repair 35, 52, 35 and 30 enables failed in func,
at 2,053, 827, 1,248 and 1,117 uW.

## Judged runs so far

`make full` in a clone at `/work/r2full` (a 12-character path, its own build folder) continued the candidates'
runs and judged them with `flow/judge.sh` at 0c2fed0 (figure files `figures/plus_*.txt`). The stock run of the
default and of BUFx6f are judged; BUFx10's stock run and the reruns are still to come, so nothing is chosen yet.

| Figure, routed and judged | stock (default) | bufx6f_stock |
|---|---:|---:|
| Enables failing setup, func / host | 49 / 33 | 54 / 39 |
| Setup WNS of other paths, func / host (ps) | -59.7 / -54.7 | -78.2 / -73.2 |
| Setup TNS of other paths, func / host (ns) | -6.70 / -3.91 | -8.01 / -5.58 |
| Worst hold after repair, FF, func / host (ps) | -14.6 / -13.4 | -7.7 / +4.9 |
| Clock power at TT, func / host (uW) | 2,081 / 1,897 | 1,150 / 1,036 |
| Cell area (um2) | 8,066 | 7,720 |
| Slew violations, slow corner | 12 | 12 |
| Fixed objects as at the start | equal | equal |

The port check fails ten items in stock: the core ports' budgets lie 2.8 ps off the tree's mean, since the
reference register sits that far from it, and 11 or 12 of the core tree's port registers sit up to 106 ps from
its mean at SS (`figures/plus_stock.ports.txt`). The stock continuation took about 2 h 25 min beside another on a
machine at a load of about 19.

## The derates while the tree is built

On the first five-layer start (4b4dab3a), the same screen of the default setting before a48c890, with the derates on
while the tree is built, in `build/probe_screen` (the tree step run at 2369814, its figures at a48c890), against the
default's screen in `build/probe_screen2` with the derates off:

| Figure, after the tree step's repair | derates on | derates off (a48c890) |
|---|---:|---:|
| Enables failing setup, func / host | 33 / 20 | 35 / 22 |
| Setup WNS of other paths, func / host (ps) | -103.7 / -45.6 | -89.6 / -45.6 |
| Setup TNS of other paths, func / host (ns) | -4.42 / -1.15 | -4.33 / -1.14 |
| Worst hold, FF (ps) | -41.6 | -39.2 |
| Clock power at TT, func / host (uW) | 2,068 / 1,883 | 2,053 / 1,869 |
| Cell area (um2) | 7,989 | 7,994 |

Two enables more fail in each mode with the derates off, and the other paths' WNS is 14 ps better. Whether either
difference is more than the continuation's own spread is known only from the judged runs.

## Not run or not checked

No candidate has been continued or judged yet. The screen's figures use placement parasitics and the tree before
routing, and its design-rule counts are not read (the probe folder has no sign-off reports, so the measurement ends
with exit 1 after writing its figures, and the probe checks that the figures it needs are there).
