# Tree model against the built tree

The engine's tree model follows the tree builder's structure since commit 5b407b4 (register and macro trees below
each driver, macros clustered by four, a root buffer and a branch level below every gate, chains shared among the
branches of a node, the chain step as the delay buffer driving another, macro sinks at their clock pins), and the
whole-edit rule of 766c4b5 decides on it. This record holds that model to the tree that the stock continuation built
on the new start ("Compute tile start"), before any decision is tuned on it.

## How it was run

`bash flow/run_regate.sh full build/regate/full/out` at 2b6db50 (engine and Tcl layer as merged in 997ccd0) gave the decision's
`before` predictions for every gate. `flow/latency_check.tcl` read the stock run's `4_1_cts.odb` (the tree as built,
before the repair after the tree) with each mode's SDC at the slow corner and placement parasitics, once for each
mode, and once more with the workload's SAIF for the clock cells' power at the typical corner. The per-gate tables
are `tree_model/latency_stock_2b6db50_func.tsv` and `_host.tsv` (named `latency_stock_*.tsv` until the release run
wrote its own tables under that name).

## Figures

| Figure (252 gates) | func | host | Target |
|---|---|---|---|
| D(g), pin to sinks, within one chain step (30.8 ps) | 246 (98%) | 246 (98%) | 90% |
| Padding in front of the pin within one buffer | 219 (87%) | 219 (87%) | 90% |
| Clock-pin arrival within one step, after each root's median offset | 212 (84%) | 212 (84%) | 90% |
| Failing enables at the slow scene, predicted / built | 27 / 21 | 18 / 10 | within 10% |
| Chain buffers, predicted / built | 105 / 123 | 105 / 123 | |
| Deepest arrival of the core tree (`u_clock_mux/Y`), predicted / built | 591.3 / 873.5 ps | 811.0 / 894.6 ps | |
| Clock cells at the typical corner, predicted / built | 1,137.7 / 1,877.3 uW | not priced | 5% |

The built clock cells split into 961.1 uW for the 123 chain buffers, 852.0 for the tree buffers, 40.3 for the gates
and 23.9 for dummy loads and the rest. The model's 1,137.7 uW is 964.5 for the tree, 137.9 for the gates and 35.3 for
the register clock pins.

## What keeps it from the targets

- The core tree's deepest arrival is 282 ps later than predicted in mode func, and only 84 ps later in mode host.
  The median offset of the core gates' clock pins is 202.2 ps in func and 3.6 ps in host, so most of the gap lies
  on clk_core's own path to the mux, which the model takes as a bare root. The record of the first start showed a
  gap of 98 ps. That the tree builder times its tree from its own view before the parasitics are estimated again,
  as the first record found, was not checked on this start.
- The model prices the tree buffers at 964.5 uW against 1,813.1 built for chains and tree buffers together, so it
  still counts too little wire and too few leaf buffers. The power target (5%) is missed by 39%.
- The enable counts are small, so one gate is 5% of func's count. The predicted counts are higher than the built
  ones in both modes, which is the safe side for the tool's decisions.

The model was not yet held to an edited tree (the regate variant's tree step), and the host-mode power was not
priced here, since the record's power run takes one activity.

## After the derates, the enable load, the power groups and the clock mux

The engine then took the timer's clock derates on each enable check (c06dd90), the load that clones add to their
enable driver, both internal-power groups of every cell, and the clock mux as a cell of its own (cherry-picked as
fa0a375 to f9d06e8). `bash flow/run_regate.sh full build/regate/full/m3` ran with the engine at b650e73, and
`flow/latency_check.tcl` read the new stock run's `4_1_cts.odb` (the same start and tree, made again after the
host-mode exception of 2c4d80d) in each mode, and once more with mode func's workload for power. As before, this
database holds the tree after the repair that follows it, so the built enable slacks carry that repair.

| Figure (252 gates) | func | host | Target |
|---|---|---|---|
| D(g), pin to sinks, within one chain step (30.8 ps) | 246 (98%) | 246 (98%) | 90% |
| Padding in front of the pin within one buffer | 216 (86%) | 216 (86%) | 90% |
| Median clock-pin offset, built less predicted | 51.6 ps | 72.7 ps | |
| Failing enables at the slow scene, predicted / built | 34 / 21 | 26 / 10 | within 10% |
| Enable setup slack, built less predicted, mean | -38.4 ps | -41.8 ps | |
| Chain buffers, predicted / built | 105 / 123 | 105 / 123 | |
| Deepest arrival below `u_clock_mux/Y`, predicted / built | 741.1 / 873.5 ps | 741.1 / 894.6 ps | |
| Clock cells at the typical corner, predicted / built | 1,769.5 / 1,877.3 uW | not priced here | 5% |

The power model is now 5.7% low, against 39% before, because each buffer is priced with the ground-pin tables that
the timer's power report adds (a BUFx24 at 10.04 fJ a cycle, not 5.02). The clock mux (an AO22x1 driving two root
buffers, 110 ps) took the core tree's deepest arrival from 591 to 741 ps, and the median offset of the core gates'
clock pins from 202 to 52 ps in func. The rest of that gap is the padding that the tree builder adds against its own
timing view ("Where the built tree differs" in "Models and decisions"), which also explains the 18 chain buffers
the model doesn't predict. The failing-enable counts are now predicted too high rather than too low (the derate
loss is taken from each root's source, which overstates it), so the 10% target is still missed, on the safe side.
On the probe's tree before any repair (`flow/probe/cts.sh default`, mode func) 79 enables fail with the derates and
14 without, and the derates took the mean error of the predicted enable slack from -140.8 to -90.7 ps there.

## Bank gates at their output limit, and where the core tree's W is lost

Two gaps stood out on the stock run of the current start. Each bank gate's built subtree was 192 to 217 ps with
0.43 ns of slew at the SRAM clock pin, while the unfixable arithmetic gave a smallest subtree of 46.5 ps, and the
model put the core tree's deepest arrival 132 ps early.

### How it was run

The engine at 3d930a2 ran on the full start through `bin/regate run` with the arguments of `flow/run_regate.sh
full` and the workload files of the earlier run on the same netlist (`build/regate/full/out.saif` and
`out.host.saif`), since the bench's build is keyed to the checkout's path and would have been made again. The run
took 10 min 29 s on one core, its export equals the earlier run's, and the engine at 2191169 gives the same
`decision.txt` on it byte for byte. `flow/latency_check.tcl` read the stock run's `4_1_cts.odb` in each mode and
once more for power, and the tree-step probe (`PROBE_FLOW=... PROBE_SAIF=... bash flow/probe/cts.sh NAME
START.odb`, two cores) built the stock tree on the start and on the edited placement, whose trees it read in mode
func. The stock run's
`4_1_cts.odb` carries the repair after the tree, so the edit is held against the probe's trees, which don't. The
stage figures come from `report_checks -format full_clock_expanded` on the stock `4_1_cts.odb` without derates,
against the engine's own stage figures printed by a local change that was not kept.

### Bank gates

The model was right about the gate, and wrong only in leaving its slew alone. The fakeram7_256x32 Liberty gives the
clock pin 0.025 pF, the export's sink record carries 25.000 fF, the Liberty has no insertion delay or clock tree of
its own for the timer to add, and the net is the gate's output with 0.6 fF of wire. The model's D(g) for the
ICGx1 bank gates was 186 to 220 ps against 185 to 206 ps built. The 46.5 ps is ICGx8DC's stage at that load,
because the arithmetic takes the quickest cell there. The timer agrees once the cell is swapped on the stock tree:

| Cell on the bank gate (stock tree, slow corner) | Subtree (ps) | Slew at GCLK (ps) | Slew at the SRAM pin (ps) |
|---|---:|---:|---:|
| ICGx1 (as built) | 187.5 to 201.6 | 389 to 422 | 292 to 318 |
| ICGx2 | 109.4 to 117.9 | 198 to 218 | 149 to 165 |
| ICGx3 | 86.1 to 92.7 | 135 to 150 | 102 to 115 |
| ICGx5 | 70.7 to 76.6 | 87 to 97 | 65 to 77 |
| ICGx8DC | 48.8 to 54.5 | 55 to 62 | 42 to 53 |

Rows are `g_weight_bank[1]`, `[2]`, `[7]` and `g_activation_bank[3]`. ICGx8DC's 5.6 fF clock pin also slows the
tree buffer above by 3 to 5 ps, which the model charges to the parent. Note that the arithmetic's cell needs about
45 ps more setup than ICGx1, which the arithmetic doesn't count. This was left as it is, because the quickest cell
judged with its setup changes which edits the partition finds, and four engine cases were built on the old choice.

The engine kept every bank gate at ICGx1, which drives its pin with 385 to 433 ps at the tree step against the
platform's limit of 320 ps, since no edit closed the enable (unfixable or no_gain). 80e1771 reads each gate cell's
transition limit and sizes a gate left alone that breaks it to the smallest cell within it, when the harm rule and
the area budget allow ("Decisions", step 3). On the full start the eleven movable bank gates went to ICGx2, and
`g_weight_bank[0]` (dont_touch) kept ICGx1. With the bank gates no longer losing a chain step to a smaller W, the
deepest-arrival step then sized seven row gates and their 168 MAC gates to ICGx2 (row 4's gate went to ICGx8DC in
the partition, as before). At the probe's tree the resized bank gates' subtrees are 106 to 118 ps against 108 to
128 ps predicted, their enables gain 43 to 107 ps (65 to 103 ps predicted), and every one still fails there
(-29 to -157 ps, before the repair after the tree).

The run also stopped once in apply: two parts of one split had snapped onto one free site next to their enable
driver, the tree model ordered the pair by index, and evaluate found two latencies swapped (585.07 against
592.99 ps). 3d930a2 and 2191169 keep every instance of an edit on a site of its own.

### Where the core tree's W is lost

Along the model's deepest branch (the array gate, row 0's gate and the operand gate of row 0, column 3, with no
chain buffer in front of any of them in either tree), mode func, slow corner, without derates:

| Stage | Model (ps) | Built (ps) | Built less model |
|---|---:|---:|---:|
| `clk_core` port to the mux input | 0.0 | 1.6 | 1.6 |
| mux AO22x1 | 110.4 | 104.4 | -6.0 |
| wire and root buffer | 93.7 | 97.5 | 3.8 |
| leaf buffer | 56.4 | 45.2 | -11.2 |
| cluster buffer | 49.7 | 65.6 | 16.0 |
| wire to the array gate's clock pin | 0.4 | 11.6 | 11.2 |
| array gate's clock pin | 310.6 | 325.9 | 15.3 |
| array gate and its macro tree, to the row gate's pin | 138.2 | 135.7 | -2.5 |
| row gate, CLK to GCLK | 47.4 | 59.3 | 11.9 |
| row gate's macro tree, to the MAC gate's pin | 129.5 | 138.9 | 9.4 |
| MAC gate and its register tree, to its latest register | 115.5 | 114.0 | -1.5 |
| deepest register of the branch | 741.1 | 773.8 | 32.6 |
| W below `u_clock_mux/Y` | 741.1 | 873.5 | 132.4 |

The same holds in the mean over every gate of a level: the row-to-MAC stage is 12 to 14 ps longer than predicted
over all 192 MAC gates and the array-to-row stage 14 ps over all 8 row gates. The row gate's two tree buffers were
legalized 1 to 6 um away from it (9 um of wire on row 0, 1.2 fF), which the model takes as none, so ICGx1 drives
5.6 fF instead of 4.4 fF with 84 ps of transition instead of 67 ps. That slows the gate and the root buffer behind
it. The cluster buffer above the array gate drives it over 11.6 ps of wire because the tree builder clusters macro
sinks within its own diameter (84 um in its log) where the model's runs of four have none. These are the model's own
errors, 32.6 ps together, and they are not fixed here. A trial that put a split gate's two buffers beside it, half
the two cells' widths away (1.3 um each, where legalization gave 1 to 6 um), moved W by 4.3 ps (741.1 to 745.5 ps)
and changed the figures of the engine case `derate_parting`, whose comment puts both buffers on the gate. It was not
kept, since it takes a fifth of the row stage's error and the buffers' real distance follows the legalizer's free
room.

The other 99.7 ps are the tree builder's own padding. The built W lies on a padded branch (the deepest register is
`u_bank_access.bank_write_data[30]` at 875.1 ps, behind 13 chain buffers), and the deepest unpadded MAC register
of the whole array arrives at 812.0 ps behind two. In the balancer's trace (`insertion delay` of the probe's log),
the register tree of the model's deepest branch arrives at 861.7 ps where the timer sees 773.8 ps, and the latest
MAC register tree at 884.2 ps. The balancer pads every branch up to that 884 ps in its own view, which the timer
sees as 812.0 ps on the latest padded MAC branch and 875.1 ps on the latest padded branch of all. In mode host
the built W below the mux is 894.6 ps against 741.1 ps predicted.

### Figures

Predicted by the engine at 3d930a2 (the decision's whole edit, and after retiming where they differ), built on the
probe's trees in mode func at the slow corner with placement parasitics, power at the typical corner with mode
func's workload:

| Figure (252 gates before, 260 after) | Start, stock tree | Start, probe tree | Edit, probe tree |
|---|---:|---:|---:|
| D(g) within one chain step (30.8 ps), func | 246 (98%) | 246 (98%) | 257 (99%) |
| D(g) within one chain step, host | 246 (98%) | not built | not built |
| Padding in front of the pin within one buffer, func | 222 (88%) | 222 (88%) | 227 (87%) |
| W of `u_clock_mux/Y`, func, predicted / built (ps) | 741.1 / 873.5 | 741.1 / 873.5 | 715.7 / 808.1 |
| W of `u_clock_mux/Y`, host, predicted / built (ps) | 741.1 / 894.6 | 741.1 / not built | 715.6 / not built |
| Failing enables at func_slow, predicted / built | 31 / 21 | 31 / 79 | 27 / 49 |
| Failing enables at host_slow, predicted / built | 23 / 10 | 23 / not built | 15 / not built |
| Chain buffers, predicted / built | 105 / 123 | 105 / 123 | 78 / 91 |
| Clock cells, func, predicted / built (uW) | 1,769.5 / 1,877.3 | 1,769.5 / 1,877.2 | 1,557.0 / 1,757.0 |
| Max-slew violations at the tree step, all on bank gates' outputs | not read | 12 | 1 |

The padding figure compares the decision's padding records, which describe the edited plan, in both columns, as
`flow/latency_check.tcl` reads them. The stock tree's failing enables carry the repair after the tree, the probe's
don't. After retiming the engine's figures are 1,572.1 uW in func (-11.2%), 1,450.5 uW in host (-12.0%), 79 chain
buffers, 28 failing enables predicted and 3.41 um2 of added area, with two families dropped for a host hold path
(`u_bank_access.clock_gate_1692` and its group). The engine at b892808 predicted 1,664.2 and 1,544.6 uW on the same
export, and the edit of "The deepest-arrival step on the full tile" built 1,825.9 uW at the tree step.

The built power fell 6.4% (120.2 uW) where 12.0% (212.5 uW) was predicted, so the model still counts about half of
what a removed chain buffer saves. The 32 fewer built chain buffers took 167.9 uW less and the tree buffers 36.5 uW
more, which was not traced further. At the tree step 30 fewer enables fail in func.

### Not checked

- Host mode at the tree step. The probe stops before the flow puts the clock mux's `clk_host` input back on its
  net, and `flow/latency_check.tcl` then stops in the host SDC (`clk_host clocks no register on the core tree`).
- No continuation was run on the edit, so the routed slew at the SRAM pins, sign-off's design-rule counts and the
  judged figures of this edit are not known.
- Whether the bank gates' enables meet after the repair that follows the tree. On the stock run that repair took
  them from -95 to -231 ps at the probe's tree to -14 to -100 ps at sign-off.

## Register arrivals per family

When the Tcl layer retimes, every register sits at its root's W, so retiming can't see skew that an edit moves
between register families (design review U4). Before placing each gate's registers at that gate's predicted sink
arrival instead, we held that figure to the built tree.

### How it was run

`flow/sink_arrivals.tcl` (98d43d2) read the tree-step probe's trees of the start
(`build/probe/results/asap7/compute_tile_full/probe_stock/4_1_cts.odb`) and of regate's fourth attempt
(`probe_m5b/4_1_cts.odb`, built on the edit that retiming kept, whose placement equals
`build/regate/full/out4/edited.odb`), in mode func at the slow corner with placement parasitics and without
derates, as `flow/latency_check.tcl` reads them. It gives each of the 4,535 registers its built clock arrival and the gate (or root) that drives it.

```
probe=build/probe/results/asap7/compute_tile_full
CHECK_ODB=$probe/probe_stock/4_1_cts.odb CHECK_DECISION=build/regate/full/out4/decision.txt CHECK_MODE=func \
  CHECK_SDC=tests/cases/compute_tile/sdc/func.sdc CHECK_OUT=start_func.tsv openroad -no_init -exit flow/sink_arrivals.tcl
CHECK_ODB=$probe/probe_m5b/4_1_cts.odb ... CHECK_OUT=edit_func.tsv openroad -no_init -exit flow/sink_arrivals.tcl
tclsh flow/family_compare.tcl start_func.tsv edit_func.tsv build/regate/full/out4/decision.txt \
  build/regate/full/out4/evaluated.txt build/regate/full/out4/dropped.txt func families_func.tsv
```

`flow/family_compare.tcl` groups the registers by their gate at the start (241 families, a root's own registers
counting as one) and compares each family's mean built change with two predictions. The first is the change of the
predicted sink arrival of each register's gate, from the decision's `before` record to the `after` record of the
edit that was kept (`evaluated.txt`, families 226 and 232 dropped). The second is the change of the root's W. The
table is `tree_model/families_func.tsv`.

### Figures

The error is the predicted change less the built change, and the spread is its standard deviation.

| Families | Count | Gate's sink arrival, mean / spread (ps) | Within 10 ps | Root's W, mean / spread (ps) | Within 10 ps |
|---|---:|---:|---:|---:|---:|
| All | 241 | 28.6 / 18.1 | 22 (9%) | 27.7 / 17.0 | 18 (7%) |
| Edited | 180 | 29.3 / 12.9 | 1 (1%) | 28.6 / 12.4 | 0 (0%) |
| Left alone | 61 | 26.7 / 28.4 | 21 (34%) | 24.8 / 26.1 | 18 (30%) |
| All, each root's mean error taken out | 241 | 0.0 / 16.3 | 128 (53%) | 0.0 / 15.2 | 164 (68%) |

The last row is the one that matters for skew between families, since a root's common error cancels on every path
between its registers. The 17 families of the host and divided clocks moved by less than 0.5 ps built (4.4 ps on
`u_host.u_control`) and by nothing predicted.

### What it shows

The gate's predicted sink arrival does not track the built change of its family better than W does, so the rule
was not written into the documents or the Tcl layer. Two things stand in the way.

The model's W moved far less than the built one. Below the clock mux the built W fell from 873.5 to 808.1 ps
(-65.4 ps), where the engine's figures for the kept edit give 741.15 to 718.11 ps (-23.04 ps). The 224 core families
fell by 52.8 ps on average (spread 15.7 ps), against 22.0 ps predicted by their gates (spread 8.4 ps). The MAC
families that kept their steps fell by 36 to 57 ps where the model gave 21.6 to 23.1 ps for sizing their gates and
row gates to ICGx2, and the shallow families behind chain steps followed the built W down by whole steps
(`u_sequencer.u_current_layer.clock_gate_1` -115.0 ps built, -26.4 ps predicted).

The skew that the edit moved between families came in whole chain steps, and the model placed none of them. The
core families fell by amounts about one step (30.8 ps) apart: 161 by 39 to 57 ps, 49 by 60 to 80 ps, 7 by 88 to
122 ps and 7 by 19 to 38 ps. In the MAC array the extra step fell on 40 of the 96 families of rows 0 to 3 (21 of
row 3's 24) and on none of rows 4 to 7. The model's change stayed within 15 ps of its W change for 199 families,
and of the 25 families where it predicted a step, the built tree took one in the same direction on 3. Within one
MAC the product registers moved a step against the operand registers in 10 of 64 MACs (9 of them earlier, so the
multiplier's paths lose setup as in U4's case, row 0, column 0 at -73.9 against -43.1 ps). The model predicted
such a step in 5 other MACs, all under row 4's gate (ICGx8DC), and in none of the 10. The correlation between the
predicted and the built change of the core families is 0.12.

Which branch takes a step is set by where its arrival falls within a step of W in the tree builder's own timing
view, which puts the MAC register trees 80 to 100 ps later than the timer does ("Where the built tree differs" in
"Models and decisions"). The model times each branch as the timer does, so its remainders say nothing about where
the builder's step boundaries fall, and a register at its gate's predicted arrival is wrong by a step more often
than one at W.

### What would track

- The change of each stage under sizing first. The unflipped MAC families gained about twice what the model
  predicts for their gates and row gates going from ICGx1 to ICGx2. Part of that may be the row gate's split-tree
  buffers, which the model puts on the gate ("Where the built tree differs"), since their wire costs ICGx1 more
  than ICGx2. This was not checked stage by stage on the edited tree. Once the model's W change and the unflipped
  families' change come within a few ps, `flow/family_compare.tcl` should show it before retiming relies on either.
- The step boundaries in the tree builder's view. Only a model of the needs as the builder times them can say
  which families take a step, and no such model exists yet.
- Until then, retiming can bound what it can't place: where an edit moves a root's W, a setup path between two
  families of that root may lose one chain step, and a path that this bound turns into harm is charged to the
  root's `mover` families. How many edits that would refuse on the full tile was not measured.

### Not checked

Mode host (the probe's trees stop before the clock mux's host input is restored, as noted above), the other
corners, and macro clock pins, which the comparison leaves out. Whether these flips explain the fourth attempt's
829 ps of setup TNS in mode func was not traced here.

## Clock power, predicted against built, by part

The engine at 3d930a2 predicted 1,769.5 uW of clock power for the start and 1,572.1 uW for the edit that retiming
left (-197.4 uW, -11.2%), in mode func at the typical corner, where the probe's trees built 1,877.2 and 1,757.0 uW
(-120.2 uW, -6.4%). We split both sides into the same parts to find where the 77.2 uW between the two changes lies.

### How it was run

`flow/clock_power_parts.tcl` (43bf6f7) read the probe's `4_1_cts.odb` of the start and of the edit with mode func's
SDC, placement parasitics and `build/regate/full/out.saif`, and `flow/clock_power_parts.py` summed its rows. A cell's
internal and leakage power is its own part, and the switching power of its output net is split over the net's wire
and load pins by capacitance, so a chain buffer carries its own cell and its input pin, as the model prices it. The
totals are the figures that `flow/latency_check.tcl` gave in "Figures" above. The engine's figures by part came from
a print added to the engine for this and not kept, run through `regate-engine evaluate` on the fourth attempt's
export, decision and dropped families (its `evaluated.txt` came out the same byte for byte). The model's tree buffers
are matched to the built ones by their level below the gate or root that drives them, which is only approximate where
a register tree hangs behind a buffer of its own.

### Figures of the fourth attempt

| Part (uW, count) | Predicted start | Built start | Predicted edit | Built edit | Predicted change | Built change |
|---|---:|---:|---:|---:|---:|---:|
| Chain buffers | 882.9 (105) | 909.6 (123) | 636.7 (79) | 726.8 (91) | -246.2 | -182.8 |
| Tree buffers, first level | 125.1 (263) | 95.9 (253) | 126.6 (271) | 97.3 (261) | +1.5 | +1.3 |
| Tree buffers, second level | 272.8 (540) | 169.8 (524) | 274.4 (550) | 171.2 (534) | +1.6 | +1.4 |
| Tree buffers, third and fourth levels | 177.3 (61) | 359.7 (91) | 203.0 (64) | 385.1 (93) | +25.7 | +25.4 |
| Gates, bank | 49.7 | 40.7 | 64.2 | 54.7 | +14.5 | +14.0 |
| Gates, array and row | 2.6 | 2.2 | 2.8 | 2.3 | +0.2 | +0.2 |
| Gates, MAC | 8.5 | 8.0 | 9.0 | 8.6 | +0.5 | +0.6 |
| Gates, other | 53.4 | 43.3 | 53.4 | 43.3 | 0.0 | 0.0 |
| Register clock pins | 35.3 | 35.3 | 35.3 | 35.2 | 0.0 | 0.0 |
| Macro clock pins | 8.5 | 8.3 | 8.5 | 8.3 | 0.0 | 0.0 |
| Wire | 153.3 | 178.6 | 158.2 | 191.1 | +4.9 | +12.5 |
| Dummy loads and other cells | not modelled | 25.9 | not modelled | 33.2 | | +7.3 |
| Total | 1,769.5 | 1,877.2 | 1,572.1 | 1,757.0 | -197.4 | -120.2 |

The gates that the edit sizes up and the tree buffers that it adds cost what the model says, within a microwatt. The
gap lies in the chain buffers (63.4 uW), in wire (7.6 uW) and in the dummy loads that the tree builder adds (7.3 uW).
Each chain buffer is priced right. Built, a BUFx24 in a chain takes 10.04 fJ of internal energy a cycle, and with its
input pin it costs 12.86 uW at the core clock's full rate, the engine's own figure. What differs is how many of
them the edit removes at that rate.

| Chain buffers | Predicted start | Built start | Predicted edit | Built edit |
|---|---:|---:|---:|---:|
| Core tree below the clock mux, macro tree | 52 | 50 | 33 | 38 |
| Core tree, the root's register tree | 13 | 16 | 13 | 14 |
| Below the array and row gates | 37 | 53 | 30 | 35 |
| Host clock | 3 | 4 | 3 | 4 |

The model takes 19 buffers out of the core tree's macro tree and the tree builder 12. At 12.86 uW each, those seven
are 90 uW, of which the two that the builder also takes out of the root's register tree give back 25.7 uW. Below
the array and row gates the builder removes 18 buffers and the model 7, but at those gates' rates (at most 2.4% of
the clock) they come to 3.5 and 1.8 uW. The model also puts no wire on a chain buffer's output, yet built the chain
buffers drive 38.9 uW of wire in the start and 48.9 uW after the edit (from the same rows), 10.0 uW more with fewer
buffers, which covers the wire part of the gap.

### Cause

The chains sit where the gates' needs differ inside one cluster of the macro tree, so the count depends on which
gates share a cluster buffer. In the start most of the model's nine clusters of the core tree held a bank SRAM gate
(6 to 7 chain steps) beside read-data or sequencer gates (9 to 10 steps), so each such cluster buffer carried a chain
of its own, 3 to 4 steps long. The edit sizes the SRAM gates to ICGx2, their need rises to 8 or 9 steps
(`g_weight_bank[0]`'s, which keeps ICGx1, stays at 6), and those chains vanish. None of the nine built clusters was
among the model's. Counting each tree's clusters with each side's needs (the chain steps in front of every gate)
separates the grouping from the needs:

| Core tree's macro tree, chain buffers | Start | Edit | Change |
|---|---:|---:|---:|
| Model's clusters, predicted needs | 52 | 33 | -19 |
| Model's clusters, built needs | 58 | 41 | -17 |
| Built clusters, predicted needs | 46 | 35 | -11 |
| Built clusters, built needs | 50 | 38 | -12 |

With the same needs, the builder's grouping removes 8 buffers fewer than the model's, 103 uW at the full rate, so the
grouping and not the needs makes the gap.

The tree builder's log of a probe run with its clustering trace (`set_debug_level CTS clustering 2` added to
`flow/probe/cts_pre.tcl` for that run only) gives the cut of the core tree's macro tree as indices into the net's
sinks: the runs of four along its curve, cut from the fourth place, score 3.180. The sinks' order in the database
turns the indices into exactly the nine built clusters, so the grouping is the builder's sink clustering and nothing
later. The model cut the same curve differently in three ways. The builder puts a child gate with more than one sink
at the centre of its own sinks, where that gate's trees start, and not at its clock pin. It tries only the cuts from
the second to the fourth place. It scores a cut by the largest distance in the unit square within each run but the
last. A rendering of that rule (not kept) on the clock pins of the database gives all 48 clusters of the eight
row gates' macro trees at the start and after the edit, with the spans and scores of the builder's trace (30.272 by
26.300 wire units and 2.782 for row 7, against 30.273, 26.300 and 2.783 logged), where the model's rule gives one.

### Fix

d5e1f7f cuts a macro tree's runs by that rule ("Trees below a driver" in "Models and decisions") and adds the engine
case `macro_cut`, eleven gates whose places sit at the corners of a square, so the cut can be derived by hand. Its
check counts the chain buffers from the derived runs and the decision's padding records, passes on the new engine
and fails on the old one (112 buffers against 101 derived). All 91 CTest tests pass, and no earlier figure changed.

On the full start (`regate-engine decide` on the fourth attempt's export, the same byte for byte as the new run's)
the engine now cuts all 9 clusters of the core tree's macro tree and all 4 of the host tree's as built, and 24 of the
48 of the row trees, against none, none and one before. The rest of the row clusters turn on half a micron, because
the export places a register at its cell's centre where the builder takes its clock pin. The predicted deepest arrival
of the core tree rose from 741.1 to 773.3 ps (873.5 ps built), so a quarter of the gap that "Where the core tree's
W is lost" gave is closed. The predicted start is 1,765.1 uW with 104 chain buffers.

`bin/regate run` with the arguments of `flow/run_regate.sh full` and the workload files of the fourth attempt ran the
new engine on the start in 9 min 10 s (`build/regate/full/fix`), and the probe built its edit (`flow/probe/cts.sh fix
.../fix/edited.odb`, two cores). The decision is a
different one. It sizes the 11 movable bank SRAM gates, the array gate and seven row gates to ICGx2 and row 4's gate
to ICGx8DC, and clones row 7's gate twice, while retiming dropped four families (an activation read-data gate's
clones, two MAC accumulator families and a host layer pair). It sizes no MAC gate.

| Part (uW, count) | Predicted start | Built start | Predicted edit | Built edit | Predicted change | Built change |
|---|---:|---:|---:|---:|---:|---:|
| Chain buffers | 870.0 (104) | 909.6 (123) | 727.4 (88) | 714.5 (92) | -142.6 | -195.1 |
| Tree buffers, first level | 125.1 (263) | 95.9 (253) | 125.4 (265) | 96.0 (255) | +0.3 | +0.1 |
| Tree buffers, second level | 272.9 (540) | 169.8 (524) | 273.4 (544) | 169.8 (528) | +0.5 | 0.0 |
| Tree buffers, third and fourth levels | 177.5 (61) | 359.7 (91) | 176.6 (55) | 359.1 (85) | -0.9 | -0.6 |
| Gates | 114.2 | 94.2 | 114.6 | 94.4 | +0.4 | +0.2 |
| Register and macro clock pins | 43.8 | 43.6 | 43.8 | 43.6 | 0.0 | 0.0 |
| Wire | 161.6 | 178.6 | 161.6 | 183.4 | 0.0 | +4.8 |
| Dummy loads and other cells | not modelled | 25.9 | not modelled | 42.3 | | +16.4 |
| Total | 1,765.1 | 1,877.2 | 1,623.0 | 1,703.0 | -142.1 | -174.2 |

The built edit saves 174.2 uW (-9.3%) at the tree step, against 120.2 uW for the fourth attempt, and the model now
predicts less than the builder gives (-8.1%), on the safe side. The core tree's own chains fall from 64 to 53
predicted and from 66 to 51 built. The builder's cut of the core tree after the edit keeps none of the start's nine
clusters, since the resized and legalized gates move its places by fractions of a micron, while the model keeps all
nine, so the chain count after an edit still rests on a cut that the model can't follow that closely. At the tree
step the predicted deepest arrival after the edit is 741.8 ps against 807.8 ps built, and 75 enables fail at
func_slow with the derates (79 at the start, 49 after the fourth attempt's edit, which sized 168 MAC gates).

### Not checked

- The new edit was not continued or judged, so its routed clock power, its enables after repair and its sign-off
  figures are not known. It fixes 26 fewer enables at the tree step than the fourth attempt.
- Host mode was not split by part.
- The dummy loads and the chain buffers' output wire are not modelled (16.4 and 4.8 uW of the new edit's change).
- The tree builder closes a macro run at 84 um (CTS-0029), a diameter that it takes from the macros' size and that
  the export doesn't carry. The rendering cuts the start the same with and without it, but cuts the core tree after
  the fourth attempt's edit differently (8 of 11 clusters as built with it, 3 without).
- Register trees above 200 sinks keep the earlier cut, which was not held to a built tree.
