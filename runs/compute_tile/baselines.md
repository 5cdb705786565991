# Compute tile baselines in both modes

The build folder of the earlier runs was lost with its machine, so the start was made again at 237c765 ("Compute
tile start", md5 1a7f4eda as before) and the variants were continued from it with the corrected `host.sdc`. The
stock run (`TREE_BUFFERS=default`) and the owner variant were continued side by side at 237c765 with NUM_CORES=7
each, and judged by `bash flow/judge.sh full VARIANT` at 053fa64 (stock) and 44e93ba (owner). The rerun seed2 (its
null edit drawn with seed 2, 160 registers stepped) was continued at 053fa64 beside regate's third attempt and
judged at b892808. The first stock runs of
this start, continued before the bank access exception, are kept in `superseded_sdc/`. The figures are in `figures/`.

The build folder was lost again before the judging of stock_list, seeds 3 and 4 and the corrected owner run, whose
continuations had ended with exit 0. The start was made once more at a189907 (md5 1a7f4eda, "Compute tile start"),
with the owner's corrected split the same as before (md5 73ffd0ff). stock_list (`TREE_BUFFERS=list`) and the owner
variant were continued again side by side at a189907 with NUM_CORES=7 each, and judged at 8cbed75 (owner) and with
the enable-table fix below (stock_list). Seed3 was continued after them, and seed4 was not run again. In the
next session, with the build folder kept, seeds 3 and 4 were continued again side by side at 9fef070 (NUM_CORES=7
each, both exit 0) and judged side by side at 8736484, which gives the band and the bars table (`bars.md`).

## What was run and what was not

| Variant | Continued | Judged | Note |
|---|---|---|---|
| stock | yes | yes | |
| owner | yes | yes | two fixed objects flipped by the owner's split, see below |
| stock_list | yes, exit 0 | yes | the enable table stopped twice on one bank access gate, fixed below |
| owner, corrected split (cd40e77) | yes, exit 0 | yes | replaces the old split's run |
| seed2 | yes | yes | |
| seed3 | yes, exit 0, lost with the build folder; continued again, killed at a stop; continued again at 9fef070, exit 0 | yes | 39 slew violations, see below |
| seed4 | yes, exit 0, lost with the build folder; continued again at 9fef070, exit 0 | yes | |

Each continuation took 1 h 40 min to 1 h 50 min (stock: tree 13.6 min, global route 16.7 min, detailed route 64.5
min, final 2 min; seed2: 13.5, 23.6, 71.0 and 2 min). Peak memory was 2.1 GB at the tree step, 17.3 to 17.8 GB in
routing and 2.1 GB at the final step, so two continuations fit in 40 GiB side by side and three would not. The first
runs of stock_list and the corrected owner variant (NUM_CORES=7 each), then of seeds 3 and 4 (NUM_CORES=6 each),
ran two side by side with 17.1 to 17.7 GB each in routing (`results/VARIANT/memory.txt`). Run again on the new
machine, stock_list took 3 h 27 min (tree 32 min, global route 32 min, detailed route 2 h 23 min) and owner 3 h 45
min (25, 32 and 2 h 47 min), with 17.5 and 17.6 GB in routing. Regate's run on the start and the unit tests shared
the machine with them for the first 40 minutes. The detailed router needed three to five optimization passes where
stock's first run needed fewer, and its first pass left 17,755 (owner) and 17,874 (stock_list) violations. Seeds 3
and 4, side by side, took 3 h 42 min each (seed3: tree 29 min, global route 41 min, detailed route 2 h 30 min; seed4:
35, 42 and 2 h 23 min), with 17.2 and 17.3 GB in routing and 2.0 to 2.1 GB at the tree and final steps. Regate ran
twice on the start beside their routing (run record "regate on the current start").

## Failures and fixes

The second judging of stock_list stopped in the enable table again, on the same bank access gate
(`u_bank_access.clock_gate_1692/ENA`). The table now takes the worst path over every path group (fd558b3), but the
full report that it reads for the launch arrival still gives one path for each group, and its parser stopped on the
max_delay path's required-time line ("870.0000 870.0000 max_delay"). The report is now split into its paths, and
only the path whose slack the table took is read. The rest of the judging (both modes' tables and the fixed objects)
was then run on the same sign-off output with the changed script, and both tables agree with the measurement's
counts. The owner run's judging ran through. Its mode host table was made with the changed script, and its mode func table
started within a minute of the change, so we can't tell which script it read. Seeds 3 and 4 were judged with the
table reading the report of the chosen path alone (fddb4f4) and reading a crossing bounded with its clock latency
(516bbd8), both held by the CI step `flow_enable_table`. Both stock_list tables made again with fddb4f4 were byte
for byte the committed ones.

Both continuations stopped in the platform's final report with GUI-0074 ("Unable to find clock: clk_core"), after
`6_final` had been written. The report saves pictures of each scene's clocks, and the clock viewer can't find
clk_core in a scene whose mode lacks it. The installed OpenROAD was built with the GUI, which turns that step on.
`make variant` now sources `flow/final_report.tcl`, which leaves the pictures out. The report step run again on the
stock run with it ended with exit 0 and wrote the same `6_final.odb` (md5 89ef3fc9). The figures below were judged
on the databases written before the stop.

Judging found two fixed objects of the owner variant turned from MY to R0 in place (`u_clock_mux_inv` and
`u_sequencer.u_done_acknowledge_sync.q`). The owner's split had legalized with every cell free, and
`detailed_placement` turns a flipped cell back to its row's orientation. The split now locks the fixed objects
while it legalizes (cd40e77), the flow case `owner_split` holds a fixed register in MY and fails on the old script,
and the split of the full start then leaves all 29 fixed objects unchanged (md5 73ffd0ff). The owner run below
comes from the old split and must be run again. Its timing and power are reported, but the variant fails the
fixed-object check.

## Figures

| Figure | stock | stock_list | owner | seed2 | seed3 | seed4 | owner (old split) | stock, superseded | stock_list, superseded |
|---|---|---|---|---|---|---|---|---|---|
| Enable pins failing setup, func, slow | 38 | 113 | 54 | 30 | 31 | 48 | 39 | 31 | 117 |
| Worst enable setup slack, func, slow (ps) | -99.8 | -260 | -114 | -99.9 | -84.9 | -149 | -113 | -94.8 | -250 |
| Enable pins failing setup, host, slow | 22 | 95 | 33 | 19 | 15 | 36 | 17 | 19 | 103 |
| Worst enable setup slack, host, slow (ps) | -88.8 | -255 | -109 | -94.9 | -79.9 | -144 | -104 | -82.5 | -245 |
| Setup WNS, other endpoints, func, slow (ps) | -80.9 | -139 | -77.5 | -72.3 | -56.7 | -89.9 | -79.5 | -83.1 | -135 |
| Setup TNS, other endpoints, func, slow (ps) | -4027 | -45194 | -4325 | -4301 | -3305 | -4038 | -4349 | -3838 | -42690 |
| Setup WNS, other endpoints, host, slow (ps) | -80.9 | -134 | -77.5 | -72.3 | -56.7 | -89.9 | -79.5 | -83.1 | -130 |
| Worst hold, func, fast (ps) | -7.0 | -9.4 | -4.7 | -12.1 | -10.0 | -7.8 | -1.9 | -1.7 | -11.6 |
| Worst hold, host, fast (ps) | -0.8 | -2.1 | 10.9 | 0.5 | -10.0 | -1.8 | 11.5 | 1.1 | -2.7 |
| Slew violations, func and host, slow | 12 | 12 | 12 | 12 | 39 | 12 | 12 | 41 | 12 |
| Capacitance and fanout violations, slow | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| Cell area (um2) | 7921 | 7574 | 8075 | 7963 | 7936 | 7937 | 8088 | 7918 | 7574 |
| Clock tree, func (uW) | 1836 | 602 | 2091 | 1846 | 1847 | 1835 | 2091 | 1837 | 602 |
| Of the tree, balancing buffers | 123 | 148 | 121 | 120 | 121 | 121 | 121 | 123 | 148 |
| Of the tree, balancing buffers, func (uW) | 955 | 264 | 1052 | 969 | 969 | 957 | 1053 | 955 | 264 |
| Clock gates, func (uW) | 27.1 | 27.1 | 39.9 | 27.0 | 27.1 | 27.1 | 40.0 | 27.1 | 27.1 |
| Register clock pins, func (uW) | 192 | 190 | 192 | 192 | 192 | 192 | 192 | 192 | 190 |
| Clock power, the bar's measure, func (uW) | 2055 | 819 | 2323 | 2066 | 2066 | 2055 | 2324 | 2057 | 819 |
| Clock power, the bar's measure, host (uW) | 1877 | 723 | 2113 | 1887 | 1888 | 1876 | 2114 | 1878 | 723 |
| SRAM clock energy, apart, func / host (uW) | 1821 / 191 | 1821 / 191 | 1821 / 191 | 1821 / 191 | 1821 / 191 | 1821 / 191 | 1821 / 191 | 1821 / 191 | 1821 / 191 |
| Port-check failures (`flow/port_check.sh`) | 6 | 14 | 6 | 6 | 6 | 6 | 10 | not run | not run |
| Fixed objects as at the start | yes | yes | yes | yes | yes | yes | no | yes | yes |

Setup and hold are at the slow and fast corners with 5% derates, power at the typical corner from each mode's own
workload, by `flow/measure.tcl` in a fresh session per scene.

## Reading

Against the superseded stock run, the new one fails 7 more enables in func and 3 more in host, and its worst hold
at the fast corner of func is 5.3 ps worse, while WNS is 2.2 ps better. The start is the same, and the continuation
differs only in the exception, which the repair after the tree now leaves alone. So the spread between the two
stock runs is of the same kind as the noise that the reruns are to measure, and we don't read more into it. The
slew count fell from 41 to 12. The 12 are the SRAM gates' outputs, and we can't tell which 29 pins the superseded
run added, since its sign-off report was lost with the build folder.

The owner's old split (83 gates split, 93 clones added at the tree builder's cluster size of 20) cost 269 uW (13%) of
clock power in func and 237 uW in host, 12.9 uW of it in the gates and 98 uW in balancing buffers, and 167 um2 of
area. It gave 1.4 ps of WNS and 5 fewer failing
enables in host, 1 more in func. (This paragraph reads the old split's run. The corrected split's run is read
below.)

Sign-off (signoff 1.6d) passes placement, parasitics, routing, corners, constrained and exceptions in both runs, and
the owner run's equivalence check (6 of 6). It still fails, as listed in `signoff/pending`, on the SRAM gates' output
slew (12 pins, worst 0.435 ns against 0.32), the host reset's recovery (-81 ps, 18 endpoints), setup (the start's
window, -99.8 ps at a bank gate's enable in func), host_ready's output setup (-10.6 ps, stock only) and hold at the
fast corner (six SRAM write-data pins in func, worst -7.0 ps, and one result register in host, -0.8 ps). Two rows fail as sign-off's bookkeeping rather than the design: the power row
of `signoff/pending` had nothing left under it in the stock run and was removed (44e93ba), and the owner run has no
output-setup miss, so sign-off asks for the row that stock still needs to be removed.

`flow/port_check.sh` passes every port delay in both modes. Its failures are the core tree's result-port registers,
97 ps from the tree's mean at SS against 43.5 ps (stock, both modes and every corner), which is the block's own
miss and the same as before.

## stock_list and the corrected owner run

The derived buffer list (BUFx4 alone, "Tree buffers" in the specification) gives the same picture on the
remade start as in its superseded run. Clock power falls to 819 uW in func and 723 uW in host (-60% and -61% against
stock), the tree holds 148 balancing buffers at 264 uW against 123 at 955 uW, and cell area is 4.4% smaller. Timing
pays for it: WNS of the other paths -139 ps against -80.9, TNS -45.2 ns against -4.0, and 113 and 95 failing
enables against 38 and 22. Sign-off fails stock_list on one item that is on no pending row, the clock slew at the
typical corner (61.1 ps against 60 at three result-column registers, both modes). Its recovery miss is the core
reset's copy this time (-55 ps), and it adds eight port-check failures at TT and FF, where the core tree's input and
output budgets miss by 2 ps.

The owner variant from the corrected split keeps all 29 fixed objects as at the start, and its equivalence check
passes (6 of 6). Its clock figures are within 1 uW of the old split's run. Its timing landed elsewhere, as the
reruns do: 54 and 33 failing
enables (old split 39 and 17), WNS -77.5 ps (-79.5), hold -4.7 and +10.9 ps (-1.9 and +11.5). Its figures replace the old
split's in `figures/full_owner.*`, and the old split's are kept as `figures/full_owner_old_split.*`.

![the owner's corrected split of the start, each gate's registers in a colour of their own](owner_split.png)

With these two runs the baseline on each figure, the best of stock, stock_list and owner, comes from three runs:

| Figure | Baseline | From |
|---|---:|---|
| Enable pins failing setup, func / host | 38 / 22 | stock |
| Setup WNS, other endpoints, func and host (ps) | -77.5 | owner |
| Setup TNS, other endpoints, func (ps) | -4,027 | stock |
| Worst hold, func / host, fast (ps) | -4.7 / +10.9 | owner |
| Slew violations, slow, each mode | 12 | all three |
| Cell area (um2) | 7,574 | stock_list |
| Clock power, func / host (uW) | 819 / 723 | stock_list |

So the clock power bar (8% below) stands at 753 uW in func and 665 uW in host, and the area bar (2% above) at 7,725
um2, both from the buffer list, while the timing bars come from the default setting and the owner's split. The
variants, regate among them, are continued with the default, whose own stock run gives 2,055 and 1,877 uW. This
is the conflict that the README lists under the baseline's settings. No bars table could be written then, because
`flow/compare.py` needs the seed reruns 3 and 4. The two sections below add them.

## Noise band

Seed2 differs from stock only by its null edit, which moved WNS by at most 0.001 ps at the start
(`null_edits.txt`), and seeds 3 and 4 likewise (at most 0.001 ps of WNS and 0.46 ps of TNS in each mode). After the
continuation the four unedited runs of the default setting spread as follows (`bars.md`, generated by
`flow/compare.py` from the seven runs' figures):

| Figure, slow corner unless named | stock | seed2 | seed3 | seed4 | Band |
|---|---:|---:|---:|---:|---:|
| Enable pins failing setup, func / host | 38 / 22 | 30 / 19 | 31 / 15 | 48 / 36 | 18 / 21 |
| Setup WNS, other endpoints, both modes (ps) | -80.9 | -72.3 | -56.7 | -89.9 | 33.2 |
| Setup TNS, other endpoints, func / host (ps) | -4,027 / -2,827 | -4,301 / -3,108 | -3,305 / -2,444 | -4,038 / -2,845 | 995 / 664 |
| Worst hold, fast, func / host (ps) | -7.0 / -0.8 | -12.1 / +0.5 | -10.0 / -10.0 | -7.8 / -1.8 | 5.1 / 10.5 |
| Slew violations, each mode | 12 | 12 | 39 | 12 | 27 |
| Clock power, func / host (uW) | 2,055 / 1,877 | 2,066 / 1,887 | 2,066 / 1,888 | 2,055 / 1,876 | 11.4 / 11.5 |
| Cell area (um2) | 7,921 | 7,963 | 7,936 | 7,937 | 41.4 |

So a null edit of 160 registers, each one or two sites, turns into 33 ps of WNS, up to 1 ns of TNS and up to 21
failing enables after the tree and routing with repair, while clock power and area stay within 0.6%. Seed4's extra
failing enables are MAC accumulator gates (27 against stock's 17) and the row gates, whose worst is -149 ps at
`u_array.g_row[6].u_row.u_row_gate` from the sequencer's state register. Seed3's 27 extra slew violations are the
loads of one net, an INVx4 driving 72 pins that include the banks' write-address AO21 gates, at 0.33 ns against 0.32,
which no other run has. Which repair step left it there was not traced. Sign-off reads seed3 as PARTIAL (open items
only) and seed4 as FAIL on the bookkeeping of one pending row: like the owner run, seed4 has no output-setup miss, so
sign-off asks for that row to be removed.

## Bars

`bars.md` judges the fourth regate attempt (`figures/full_regate4.txt`, "regate on the current start") against the
baseline above and this band, in both modes. It was made without a list of unfixable enables, because the fourth
attempt's decision was lost with the build folder, so every failing enable counts.

| Bar | Mode | Bar's figure | regate, fourth attempt | Met |
|---|---|---|---|---|
| Setup violations at gate enable pins | func / host | 0 | 25 / 10 | no |
| Setup WNS of other paths (ps) | both | at least -110.7 | -57.9 | yes |
| Setup TNS of other paths (ps) | func / host | at least -5,022 / -3,356 | -4,856 / -1,860 | yes |
| Worst hold after repair (ps) | func / host | at least -9.8 / +0.4 | -5.0 / +9.4 | yes |
| Hold TNS after repair (ps) | func / host | at least -58.6 / -25.9 | -7.3 / 0 | yes |
| Design-rule violations (slew, capacitance, fanout) | each | at most 12, 0, 0 | 1, 0, 0 | yes |
| Clock power (uW) | func / host | at most 753.1 / 665.5 | 1,931 / 1,752 | no |
| Cell area (um2) | all | at most 7,725 | 7,925 | no |
| Fixed objects | all | as at the start | all equal | yes |

Fifteen of the twenty rows are met. The TNS miss that "regate on the current start" reads against the stock-to-seed2
spread (829 ps worse than stock in func) lies within the band of four runs (995 ps). The misses are the enables and
the two bars whose baseline comes from stock_list, clock power and area, which no run with the default setting
reaches.

## Failing enables

`figures/full_stock.enables.md` (generated by `flow/enable_table.py` from the stock run's enable tables and
regate's decision on the start at c9b6584) lists every failing enable of the stock run in each mode with its launch,
path, clock pin, subtree and padding, and the edit that regate makes or its unfixable arithmetic. In func 12 of the
38 are bank gates launched from the `load_valid` port, 9 are the array and row gates launched from the sequencer's
state registers at the core tree's deepest arrival (847 ps), and 17 are MAC accumulator gates, none worse than
-22.9 ps. The table shows two gaps in the model. A bank gate's built subtree is 192 to 217 ps (one ICGx1 driving the SRAM's
clock pin at 0.43 ns of slew), against the model's 46.5 ps, and the array gate is predicted at +43.7 ps where it
fails by 79.2 ps, because the model puts the core tree's deepest arrival 132 ps early ("Tree model against the built
tree").

## Not run or not checked

- The fourth attempt's list of unfixable enables, lost with the build folder, so the enable rows of `bars.md` count
  every failing enable.
- Only four unedited runs set the band. The specification asks for more where the band decides a bar, and the TNS
  bar of func is decided by it (-4,856 against -5,022 ps).
- The stage stamps of the stock and owner runs were not written, since each stopped in the final report, so
  `make full` would run them again. Seeds 2, 3 and 4, continued with the pictures left out, ended with exit 0.
