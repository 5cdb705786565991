# Compute tile start with five layers

## Start after the power-up mend

A power-up reset, both of the host side's reset copies asserted on seven clk_host edges in a row, now clears the
transfer registers at once, so a commit, start or bank access whose request register powered up set is no longer
carried out after the reset ("Specification", section "Power-up reset", design review row Q8). The mend went in two
steps. The first added a 3-bit count and one term to `host_interface.sv`. The second releases the core's synchronizers
of the commit, start and bank requests eight clk_core edges after its copies, since the seventh counted edge can fall
after the core has left reset. Each step changed the netlist, and the start was made with `make start_report
BLOCK=compute_tile BLOCK_CONFIG=plus` in clones of main with the periods set in both SDCs:

| RTL | clk_core / clk_host (ps) | Cells | Utilization | func WNS | host WNS | Result |
|---|---|---|---|---|---|---|
| Count (166bda5) | 855 / 860 (`/work/s4c`) | 61,555 | 66.3% | -46.0 ps (-5.38%) | -41.0 ps (-4.77%) | host outside |
| Count | 850 / 855 (`/work/t850`) | 62,265 | 66.8% | -81.1 ps (-9.55%) | -76.1 ps (-8.91%) | inside, start 2f655927, superseded by the second step |
| Count | 845 / 850 (`/work/t845`) | 62,808 | 67.2% | -81.1 ps (-9.59%) | -76.1 ps (-8.95%) | inside |
| Release delay (ca7fd6a) | 855 / 860 (`/work/t5b`) | 61,702 | 66.4% | -56.6 ps (-6.62%) | -51.6 ps (-6.00%) | inside |
| Release delay | 850 / 855 (`/work/s5c`) | 62,501 | 67.0% | -69.1 ps (-8.13%) | -64.1 ps (-7.50%) | inside |
| Release delay | 845 / 850 (`/work/t5a`) | 63,038 | 67.4% | -90.7 ps (-10.73%) | -85.7 ps (-10.08%) | both outside |

The starts of each step share one netlist. The worst path is a MAC product register's in each, in row 5 or row 0, and
it moved by up to 35 ps between starts 5 ps apart, as at the earlier steps, so the WNS does not follow the period in
order. After the first step the nearer pair inside the window was 850/855 ps, and the periods, port budgets, sign-off
limits and workload were set to it (2d9dbd3). After the second step 855/860 ps would lie inside as well, but the
periods stay at 850/855 ps, where the start lies inside too, so that nothing else changes with them.

| File | md5 |
|---|---|
| `1_2_yosys.v` | d7b8d1ce |
| `3_place.odb` | 6e8dbc70 |

| Figure | After the power-up mend | Before (below) |
|---|---|---|
| Periods, clk_core / clk_host | 850 / 855 ps | 855 / 860 ps |
| Cells (taps and end caps aside) | 62,501, of which 4,651 flip-flops | 61,815, of which 4,632 |
| Standard-cell area | 7,662.1 um2 | 7,598.3 um2 |
| Utilization | 67.0% | 66.4% |
| Clock gates | 255 (55, 8 and 192 at depths 1, 2 and 3) | same |
| func WNS | -69.1 ps (-8.13% of 850 ps) | -79.2 ps (-9.26% of 855 ps) |
| func worst path captured by clk_host | -32.7 ps (`host_addr[0]` into a layer mask register) | -26.7 ps |
| host WNS | -64.1 ps (-7.50% of 855 ps) | -74.2 ps (-8.63% of 860 ps) |

```
worst_path_func -69.1 clk_core u_array.g_row[5].u_row.g_column[6].u_mac.u_operands.activation_q[3]$_DFF_P_/Q u_array.g_row[5].u_row.g_column[6].u_mac.u_product.product_q[15]$_DFF_P_/D
crossing_func_clk_host_to_clk_core endpoints 276 excepted 276 outside 0 worst 244.2 clk_core ...
crossing_host_core_to_host endpoints 37 excepted 37 outside 0 worst 656.0 clk_host ...
```

Mode func's worst path ends on clk_core as the specification requires, and every crossing is timed under its
exception in both modes (276 and 37 endpoints in func, 275 and 37 in host).

`make full` with `FULL_BLOCKS=compute_tile:plus` in `/work/s5c` took this start as up to date and judged its null edits:
the seeds 2, 3 and 4 (484 flip-flops within the guard left in place) agree with the start (`null_edits.txt`), WNS does
not move, TNS moves by at most 0.015 ps and wirelength by at most 0.017%, and `flow/start_window.py` gives -8.13% and
-7.50%. Sign-off's early checks (`signoff run signoff/compute_tile.toml --early ... -D config=plus`, folder
`build/signoff/early_compute_tile_plus` there) pass placement, constrained, sdc and exceptions: 14,905 timed endpoints
and 24 exceptions covering 1,264 endpoints. The reset-term check (`tests/ci/reset_terms.sh compute_tile plus` on this
netlist) finds nothing, as it did on the first step's. The inputs were frozen again (`freeze.sha256`). At 99cca23, which
rewords two RTL comments and keeps every source line in place, `make start` in a fresh clone of main with an empty build
folder (`/work/v6c`) gave the same netlist and start byte for byte.

![start placement after the power-up mend, each gate's registers in a colour of their own](start.png)

The sections below describe the starts before this change. `null_edits.txt` and the picture now hold this start's.

## Start after the overlapping-reset mend, superseded

The host reset's clear of the transfer registers now waits for an open handshake also while the core is in reset,
so a transfer that the host port took is carried out when both resets fall together ("Specification", section
"Resets", design review row Q4). The change is one term in `host_interface.sv`, and it changed the netlist and the
start. `make start_report BLOCK=compute_tile BLOCK_CONFIG=plus NUM_CORES=5` in a clone of main at 3dde2d7
(`/work/s3c`) gave a start inside the window at the present periods on the first try, so they stay.

| File | md5 |
|---|---|
| `1_2_yosys.v` | 8970fcc2 |
| `3_place.odb` | 6e08e730 |

| Figure | After the mend | Before (below) |
|---|---|---|
| Cells (taps and end caps aside) | 61,815, of which 4,632 flip-flops | 61,805, of which 4,632 |
| Standard-cell area | 7,598.3 um2 | 7,601.9 um2 |
| Utilization | 66.4% | 66.5% |
| Clock gates | 255 (55, 8 and 192 at depths 1, 2 and 3) | same |
| func WNS | -79.2 ps (-9.26% of 855 ps) | -71.9 ps (-8.40%) |
| func worst path captured by clk_host | -26.7 ps (`host_addr[1]` into a layer geometry register) | -27.6 ps |
| host WNS | -74.2 ps (-8.63% of 860 ps) | -66.9 ps (-7.77%) |

```
worst_path_func -79.2 clk_core u_array.g_row[5].u_row.g_column[0].u_mac.u_operands.activation_q[3]$_DFF_P_/Q u_array.g_row[5].u_row.g_column[0].u_mac.u_product.product_q[15]$_DFF_P_/D
crossing_func_clk_host_to_clk_core endpoints 276 excepted 276 outside 0 worst 366.9 clk_core ...
crossing_host_core_to_host endpoints 37 excepted 37 outside 0 worst 655.5 clk_host ...
```

The worst path is again a MAC product register's, now in row 5, and mode func's worst path ends on clk_core as the
specification requires. Every crossing is timed under its exception in both modes (276 and 37 endpoints in func,
275 and 37 in host). The start gained 10 cells and lost 7.3 ps of WNS. Starts 5 ps apart below moved the worst
path by up to 40 ps, so we take the change for one of placement, which was not traced.

`make full` with `FULL_BLOCKS=compute_tile:plus` in the same clone took this start as up to date and judged its null
edits: the seeds 2, 3 and 4 (525 flip-flops within the guard left in place) agree with the start (`null_edits.txt`),
WNS does not move, TNS moves by at most 0.009 ps and wirelength by at most 0.016%, and `flow/start_window.py` gives
-9.26% and -8.63%. Sign-off's early checks (`signoff run signoff/compute_tile.toml --early ... -D config=plus`,
folder `build/signoff/early_compute_tile_plus` there) pass placement, constrained, sdc and exceptions: 14,839 timed
endpoints and 24 exceptions covering 1,264 endpoints. The inputs were frozen again (`freeze.sha256`). This start was
not made a second time from a clean checkout.

(The picture of this start was replaced by the one above.)

The sections below describe the starts before this change.

## Start after the reset mend, superseded

Every reset of the tile now reaches the registers behind a logic term through a copy that asserts on a clock edge,
and every host output changes only just after a clk_host edge ("Specification", section "Resets", and design review
rows Q3 and Q4), so the RTL, and with it the netlist and the start, changed. The mend went in two steps, and the
start was made at several periods after each, with `make start_report BLOCK=compute_tile BLOCK_CONFIG=plus` in a
clone of main with the periods set in both SDCs:

| RTL | clk_core / clk_host (ps) | Utilization | func WNS | host WNS | Result |
|---|---|---|---|---|---|
| Copies (0e00231) | 870 / 875 | 64.8% | -44.0 ps (-5.06%) | -39.0 ps (-4.46%) | host outside the window |
| Copies | 860 / 865 | 66.0% | -52.2 ps on clk_host (`host_addr[0]` into a mask register), clk_core -39.4 ps (-4.58%) | -52.2 ps (-6.04%) | func's worst path not on clk_core |
| Copies | 850 / 855 | 66.7% | -80.2 ps (-9.44%) | -75.2 ps (-8.80%) | inside, start 53fba352, superseded by the second step |
| Host outputs on copies (870af91) | 850 / 855 | 66.8% | -41.8 ps (-4.92%) | -36.8 ps (-4.31%) | both outside |
| Host outputs on copies | 845 / 850 | 67.2% | -85.2 ps (-10.08%) | -80.2 ps (-9.43%) | func outside |
| Host outputs on copies | 855 / 860 | 66.5% | -71.9 ps (-8.40%) | -66.9 ps (-7.77%) | inside |

The worst path is a MAC product register's in every row but the second, and it moves by up to 40 ps between starts
5 ps apart, so the WNS does not follow the period in order. The rule that mode func's worst path ends on clk_core
("Specification", section "Start") rules out 860/865 ps. The periods are 855 ps for clk_core and 860 ps for
clk_host from 635a99b on, and the port budgets and sign-off limits follow them. Synthesis reads no period, so the
starts of each step share one netlist.

| File | md5 |
|---|---|
| `1_2_yosys.v` | 109a28ac |
| `3_place.odb` | 32882da2 |

`make full` at 635a99b in `/work/r2full` took this start as up to date, since its inputs' content is the same, and
judged its null edits there. This start was not made a second time from a clean checkout.

| Figure | After the mend | Before (below) |
|---|---|---|
| Cells (taps and end caps aside) | 61,805, of which 4,632 flip-flops | 59,724 |
| Standard-cell area | 7,601.9 um2 | 7,415.7 um2 |
| Utilization | 66.5% | 64.8% |
| Clock gates | 255 (55, 8 and 192 at depths 1, 2 and 3) | same |
| func WNS | -71.9 ps (-8.40% of 855 ps) | -54.0 ps (-6.21% of 870 ps) |
| func worst path captured by clk_host | -27.6 ps (`host_addr[2]` into the read data register) | |
| host WNS | -66.9 ps (-7.77% of 860 ps) | -49.0 ps (-5.60% of 875 ps) |
| Worst endpoint, both modes | `u_array.g_row[1].u_row.g_column[1].u_mac.u_product.product_q[14]` | a MAC product register |

Most of the cells added come from the repair at the shorter periods: with the copies alone the start had 59,720
cells and 7,418.2 um2 at 870/875 ps. Every crossing is timed under its exception in both modes (276 and 37
endpoints in func, 275 and 37 in host).

Sign-off's early checks (`signoff run signoff/compute_tile.toml --early ... -D config=plus`, folder
`build/signoff/early_compute_tile_plus` in `/work/r2full`) pass placement, constrained, sdc and exceptions: 14,839
timed endpoints and 24 exceptions covering 1,264 endpoints. The null edits of seeds 2, 3 and 4 (405 flip-flops within
the guard left in place) agree with the start (`null_edits.txt`): WNS does not move, TNS moves by at most 0.021 ps
and wirelength by at most 0.018%, and `flow/start_window.py` gives -8.40% and -7.77%. The inputs were frozen again
(`freeze.sha256`).

(The picture of this start was replaced by the one above.)

Every section below describes the start before the mend. Its judged runs ("Tree setting of the five-layer start")
were made on that start and are superseded with it.

## Start before the reset mend

The second release's netlist drop adds one layer to the compute tile: the sequencer's parameter registers and the
host's register groups for a fifth layer, each with its own gates, and nothing else. Release 1's tile has four
layers ("Specification", section "Configurations"), so this is the configuration `plus` (LAYERS = 5), with the same
RTL, constraints, floorplan and periods as release 1's start. Release 1's start, figures and tables stay in the
records of `runs/compute_tile/` as release 1's.

The start was made by `make start TILE_CONFIG=plus` at commit 2fc0d46, side by side in `/work/main` and in a fresh
clone at `/work/r2full` (paths of 10 and 12 characters, NUM_CORES=6 each, each with its own build folder). Both gave
the same netlist and the same start byte for byte:

| File | md5 |
|---|---|
| `1_2_yosys.v` | baec3a62 |
| `3_place.odb` | 189c56d0 |

Each run took about 12 minutes, global placement 195 s of it.

The flow hooks that both test blocks share (modes, the second mode's reads, the fixed cells, the registers by the
top edge, the tree step's hooks) were then made one set of files that takes each block's names from its settings,
which changed frozen inputs. `make start BLOCK_CONFIG=plus` was run again on the changed files and gave the same
netlist (baec3a62) and start (189c56d0), so the inputs were frozen again (52 files in `freeze.sha256`). The DMA
engine's starts came out the same as before the change too (reduced d3260ce3, full 9cb4f9fc).

### The first start, and why it was made again

A first start was made at 2369814, the first commit whose synthesis runs in a folder of its own
(`flow/synth_run.sh`). It came out the same (netlist 1700ffb6, start 4b4dab3a, WNS -8.14% and -7.52%) from
checkouts at paths of 10 and 44 characters. After tree-setting names were added to the compute tile's settings,
`make full` in a clean clone made another netlist (9eaafd7e) and a start at -4.75% and -4.72%, outside the window,
although synthesis reads none of those settings. The flow hands every setting of the block to Yosys's
environment, and Yosys's result followed that environment's size as it had followed the sources' paths. The reduced
tile showed the same with the settings file of 2369814 against that of 9eace5c (2d90fb9a against aa9121a1), and the
environments that Yosys saw differed only in the new variable's name and value. Since 2fc0d46 Yosys gets only the
variables that the synthesis scripts read, and the two settings files give the same reduced netlist (8c7ac2f1). CI
step `synth_paths` now adds an unread setting to one of its copies, which fails with the earlier script. The first
start and the screen made on it are superseded, and this record and "Tree setting of the five-layer start" give the
start made at 2fc0d46.

### Figures

Measured by `flow/start_report.tcl` as it was at 2fc0d46 on `3_place.odb` with placement parasitics, ideal clocks,
the slow corner and 5% early and late derates. That version left the placement blockage in the pin channel out of
the utilization's denominator; the present one takes it out, as the DMA engine's record does. Release 1's start is beside it for comparison ("Compute tile start").

| Figure | Five layers | Release 1 (four layers) |
|---|---|---|
| Cells (taps and end caps aside) | 59,724 | 58,686 |
| Standard-cell area | 7,415.7 um2 | 7,308.9 um2 |
| Core | 134 x 138 um (18,440.8 um2) | same |
| Utilization | 64.8% | 63.9% |
| Clock gates | 255 (55 at depth 1, 8 at depth 2, 192 at depth 3) | 252 (52, 8, 192) |
| Register fanout of a gate | 1 to 54, median 16 | 1 to 54, median 16 |
| clk_core period, func WNS | 870 ps, -54.0 ps (-6.21%) | 870 ps, -62.4 ps (-7.2%) |
| clk_host period, host WNS | 875 ps, -49.0 ps (-5.60%) | 875 ps, -57.4 ps (-6.6%) |
| Worst endpoint, both modes | a MAC product register (`u_array.g_row[1].u_row.g_column[7].u_mac.u_product.product_q[15]`) | a MAC product register |

The three new gates are the fifth layer's shadow register in the sequencer and its mask and geometry registers in
the host interface. The start lies inside the window of -10% to -5% of each mode's period with release 1's periods,
so they were kept. The netlist differs from release 1's in its internal names as well as in the new layer, since
synthesis now reads its sources from another path, so the two starts are not compared cell by cell.

Sign-off's early checks on this start (`signoff run signoff/compute_tile.toml --early ... -D config=plus`, folder
`build/signoff/early_plus`, at 2fc0d46) pass placement, constrained, sdc and exceptions in both modes: 14,889 timed endpoints and
24 exceptions covering 1,276 endpoints (release 1: 14,627 and 1,106). The exceptions are those of the
specification's "Configuration crossing" table, which names registers by pattern, so the fifth layer's shadow and
host registers fall under them with no change to the SDCs. Sign-off notes the false paths inside one clock in mode
host, which the bench's crossing checks back.

The bench passes on the RTL in both modes with five layers (`tests/cases/compute_tile/bench/run.sh plus
+test=workload`, with and without `+host_mode=1`: 118 and 141 results match the model).

### Null edits

The reruns' null edits (seeds 2, 3 and 4) were judged at this start by `flow/null_edit_check.tcl`
(`null_edits.txt`). With release 1's recipe, setup WNS did not move, TNS moved by at most 1.30 ps and wirelength by
at most 0.015%, in both modes, inside the guard of 2 ps and 0.1%. The recipe then changed: a flip-flop within the
guard of failing in either mode is no longer drawn ("Specification", section "Baseline, owner variant and noise band"), because on the DMA
engine's start one such register moved TNS by 2%. With that recipe (210 of this start's flip-flops left in place),
WNS does not move, TNS moves by at most 0.003 ps and wirelength by at most 0.014% (`null_edits.txt` as it was
committed, at the commit that changed the recipe). `flow/start_window.py` gives -6.21% in func and -5.60% in host,
inside the window. No rerun had been made with the earlier recipe.

