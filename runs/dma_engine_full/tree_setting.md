# Tree setting of the DMA engine start

Every variant of the DMA engine's start runs one tree setting, chosen by the rule of "Specification", section
"Baseline, owner variant and noise band", as on the compute tile. The candidates are the same four: the builder's
default (BUFx24), the specification's list (BUFx4) and the two lists derived from the list's timing loss on the
compute tile ("Why the BUFx4 tree lost timing"), BUFx10 and BUFx6f. This record holds the screen at the tree step and
the candidates it sends on. The choice is made by `flow/tree_setting.py` once every candidate's four runs are judged,
and `make full` writes it beside this record.

The screen below was made on the start before the reset mend (md5 7b103fd6), which "DMA engine start" supersedes.
It chose the candidates that `make full` continues on the new start, and its figures are not compared with that
start's runs.

## Screen at the tree step

`flow/probe/screen.sh dma_engine full SETTING` ran the continuation's own tree step, repair included, on the start
(md5 7b103fd6) in a clone of fa7bf66, two settings side by side with three cores each, and measured the tree before
and after the repair with each mode's workload on placement parasitics (about 35 minutes a setting on a loaded
machine). The workload runs with the bench's own SRAM model, since the kit's fakeram7_128x64 model is a black box.
After the tree step's repair:

| Figure, after the tree step's repair | default | list | BUFx10 | BUFx6f |
|---|---:|---:|---:|---:|
| Enables failing setup, func / single | 100 / 101 | 113 / 115 | 81 / 83 | 82 / 83 |
| Worst enable slack, func, SS (ps) | -172.5 | -198.4 | -160.3 | -142.6 |
| Setup WNS of other paths, func / single (ps) | -117.0 / -269.7 | -174.0 / -407.6 | -103.2 / -226.0 | -125.6 / -270.7 |
| Setup TNS of other paths, func / single (ns) | -24.77 / -31.43 | -76.67 / -87.34 | -17.58 / -22.63 | -25.57 / -31.91 |
| Worst hold, FF (ps) | -79.4 | -117.0 | -70.6 | -43.8 |
| Clock power at TT, func / single (uW) | 3,319 / 3,350 | 1,350 / 1,366 | 1,990 / 2,011 | 1,784 / 1,803 |
| Cell area (um2) | 3,932 | 3,620 | 3,658 | 3,644 |

Before the repair the settings failed 103, 114, 99 and 96 enables in func, with -50.2, -104.9, -49.0 and -54.9 ns of
TNS on the other paths. The ranking is the compute tile's: the list saves the most power and loses the most timing,
which the repair does not win back, while BUFx10 and BUFx6f keep 40% and 46% of the default's clock power and meet or
beat its timing at the tree step. So they are the two candidates continued to judged figures with the default, each
with three null-edit reruns (`TREE_CANDIDATES` in the DMA engine's settings). The list is not continued.

At the tree step more than half of the 180 gates fail their enables in every setting, and the other paths lose 100
to 150 ps in func and about 200 ps in mode single against the start's -73.8 ps with ideal clocks. The start's window
is taken with ideal clocks as the specification defines it, so this is the stock tree's own skew, and the judged
runs will show how much of it routing keeps.

## Not run or not checked

The screen ranks the settings and decides nothing on its own; its figures are on placement parasitics, and no
screen run was repeated. The causes of the loss at the tree step were not traced: which gates and paths lose, and how
much comes from the hold repair after the tree, which found 1,714 to 1,805 endpoints failing hold and inserted 1,852,
1,735, 201 and 1,950 hold buffers in the default, list, BUFx10 and BUFx6f trees (its worst endpoints are the timeout
counters on the divided clock, as on the compute tile's divided clock).
