# regate on the current start

This record holds regate's attempts on the current start ("Compute tile start", md5 1a7f4eda), each continued like
the baselines and judged in both modes by `bash flow/judge.sh full VARIANT`. The stock run it is compared with is the
one of "Compute tile baselines in both modes". The attempts on the first start are in `first/`.

## Third attempt (variant `regate`)

The tool at c9b6584 carries the deepest-arrival step that judges combinations of depths ("The deepest-arrival step
on the full tile") and the tree model's wire to a split's lone register (6765acb). `bash flow/run_regate.sh full
build/regate/full/out` ran it on the start in 11 min 37 s (exit 0). The edit was continued with `make variant
TILE_CONFIG=full VARIANT=regate VARIANT_START=.../out/edited.odb NUM_CORES=7` (1 h 48 min, peak 17.3 GB in routing)
and judged at b892808, with the equivalence check that judging adds for an edited netlist. Its figure files were
written as `figures/full_regate.*` and renamed `figures/full_regate3.*` when the release run's regate took that
name ("Release run").

The decision sized the array gate and seven row gates to ICGx3 as one group, sized row 4's gate to ICGx8DC and
cloned one MAC operand gate below it, and listed 17 gates as unfixable. Its predictions after retiming:

```
  failing_gates_before         32
  failing_gates_after          30
  area_added_um2               -2.522
  power_func_before_uw         1769.509
  power_func_after_uw          1666.477
  power_host_before_uw         1649.245
  power_host_after_uw          1546.921
  chain_buffers_func_before    105
  chain_buffers_func_after     93
```

Sign-off passes placement (4 of 4), equivalence with the synthesized netlist (6 of 6), parasitics, routing, corners,
power, constrained and exceptions, and leaves the same open rows as stock. The fixed objects are as at the start.

| Figure | stock | regate, third attempt | Change |
|---|---:|---:|---:|
| Clock power, the bar's measure, func (uW) | 2,055 | 2,003 | -2.5% |
| Clock power, the bar's measure, host (uW) | 1,877 | 1,826 | -2.7% |
| Balancing buffers, count / func (uW) | 123 / 955 | 110 / 900 | |
| Enable pins failing setup, func / host | 38 / 22 | 38 / 24 | |
| Worst enable setup slack, func / host (ps) | -99.8 / -88.8 | -106.6 / -101.6 | |
| Setup WNS, other endpoints, func and host (ps) | -80.9 | -81.0 | -0.1 |
| Setup TNS, other endpoints, func (ps) | -4,027 | -3,853 | +174 |
| Worst hold, fast, func / host (ps) | -7.0 / -0.8 | -8.8 / +2.8 | |
| Slew violations, slow, each mode | 12 | 12 | 0 |
| Cell area (um2) | 7,921 | 7,930 | +0.1% |

Clock power fell by what the tree-step probe had shown for the same edit (-2.7% in func), about half of the model's
-5.8%. The chain buffers took 55 uW less. The sized array and row gates still fail their enables by 14 to 107 ps in
func. They are launched by the sequencer's state registers at the core tree's deepest arrival, which the model puts
132 ps early ("Tree model against the built tree"). `u_sequencer.clock_gate_33558`, which meets in stock and was
predicted at +121 ps after the edit, fails by 15.9 ps in both modes, launched at 812 ps behind 11 chain buffers where
the model had 9. MAC accumulator gates fail one fewer in func (16) and two more in host (13). The 12 bank gates still
fail in func, and the SRAM pins' slew is as in stock, since this engine left every bank gate an ICGx1. Hold at the fast corner of func is 1.8 ps worse and WNS 0.1 ps worse. The rerun seed2 puts that hold inside the
spread of the unedited runs and that WNS 0.1 ps outside it ("Compute tile baselines in both modes", section "Noise
so far"), and two runs give only a lower bound on the band.

Against the bars this attempt misses clock power (8% below the baseline in each mode) and the enables, and no bars
table could be made, because the band and the corrected owner variant are not run.

![edited placement of the third attempt, each gate's registers in a colour of their own](regate_edit.png)

## Fourth attempt (variant `regate4`)

The engine at 3d930a2 adds the Liberty transition limit of each gate cell (a gate left driving its load past it is
sized to the smallest cell within it) and keeps clones of one candidate off each other's sites ("Tree model against
the built tree", section "Bank gates at their output limit"). `bin/regate run` with the arguments of
`flow/run_regate.sh full` and the workload files of the third attempt ran it on the start in 10 min 29 s (exit 0,
`build/regate/full/out4`). Its decision is the same byte for byte as that of 2191169, the engine on main. It sized
186 gates to ICGx2 and one to ICGx8DC (the 11 movable bank gates among them), cloned 8 gates, moved 46 registers and
predicted -11.2% of clock power in func and -12.0% in host after retiming, which dropped two families for a host
hold path. The edit was continued with `make variant TILE_CONFIG=full VARIANT=regate4 ... NUM_CORES=10` at eca58a4,
alone for most of its run (1 h 25 min, peak 21.8 GB in routing with 10 threads), and judged at 4878ec8.

Sign-off passes placement, equivalence (6 of 6), parasitics, corners, power, routing, constrained and exceptions.
Slack fails on its open rows and on the pending output-setup row, which has no failure under it in this run. The fixed
objects are as at the start.

| Figure | stock | regate, fourth attempt | Change |
|---|---:|---:|---:|
| Clock power, the bar's measure, func (uW) | 2,055 | 1,931 | -6.0% |
| Clock power, the bar's measure, host (uW) | 1,877 | 1,752 | -6.6% |
| Balancing buffers, count / func (uW) | 123 / 955 | 91 / 787 | |
| Enable pins failing setup, func / host | 38 / 22 | 25 / 10 | |
| Worst enable setup slack, func / host (ps) | -99.8 / -88.8 | -88.8 / -55.4 | |
| Setup WNS, other endpoints, func and host (ps) | -80.9 | -57.9 | +23.0 |
| Setup TNS, other endpoints, func (ps) | -4,027 | -4,856 | -829 |
| Worst hold, fast, func / host (ps) | -7.0 / -0.8 | -5.0 / +9.4 | |
| Slew violations, slow, each mode | 12 | 1 | -11 |
| Port-check failures | 6 | 4 | |
| Cell area (um2) | 7,921 | 7,925 | +0.05% |

Clock power fell by half of the model's figure, as at the tree step (-6.4% there). The bank gates at ICGx2 took the
SRAM pins' slew inside the limit, apart from `g_weight_bank[0]`'s gate, which is dont_touch. In func the failing
enables are the 12 bank gates (launched from the load ports), 5 array and row gates, 7 accumulator gates and one
other. TNS of the other paths is 829 ps worse than stock, three times the stock-to-seed2 spread, while WNS is 23 ps
better. Section "Where the setup TNS went" below traces that loss. Against the bars this attempt still misses clock
power (8% below the baseline) and the enables, and TNS is outside the noise seen so far.

![edited placement of the fourth attempt, each gate's registers in a colour of their own](regate_edit4.png)

### Where the setup TNS went

The SRAM address pins of the twelve banks, which the `load_valid` port reaches, lost 2,101 ps, more than the whole
829 ps. Sizing the bank gates to ICGx2 nearly halved each gate's own stage, and the built tree did not move the gates
later to make up for it as the model predicted, so the SRAM clock pins now arrive 21 to 103 ps earlier. The core
inputs' budget counts from the register nearest the core tree's mean arrival, which moved by only 55.7 ps. Every
other group of endpoints gained 1,272 ps between them. The WNS of these figures is the host reset's recovery in all
three runs (-80.9, -57.9 and -72.3 ps), which the edit doesn't reach.

We timed sign-off's `layout/final.v` and `parasitics/SS.spef` of stock, seed2 and regate4 in each mode with
`flow/tns_trace.tcl`, which loads them as `flow/measure.tcl` does (through `flow/trace_load.tcl`) and writes the
worst setup path to every endpoint: slack, launch clock arrival (late, at the launching clock pin, or the port's
reference arrival for an input), capture clock arrival (early, as the check takes it), setup time, the path's cells
and the first gate above each end. Its sum over the non-enable endpoints is checked against the judged figure:

```
TRACE_SIGNOFF=build/signoff/full_regate4 TRACE_MODE=func TRACE_SDC=tests/cases/compute_tile/sdc/func.sdc \
  TRACE_MACRO_LIBERTY=$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_256x32.lib TRACE_OUT=regate4.func.tsv \
  TRACE_EXPECT_TNS_PS=-4855.6 sta -no_init -exit flow/tns_trace.tcl
tns_trace: 7322 endpoints, setup TNS of other endpoints -4855.605 ps
```

Stock gave -4026.945 ps and seed2 -4300.648 ps in func, and stock and regate4 gave -2827.188 and -1859.897 ps in
host. A run of seed2 in host told to expect -3000 ps failed with "setup TNS of other endpoints is -3108.277 ps".
`flow/tns_compare.py` matched the 7,062 other endpoints by name, split each slack change into launch, capture,
reconvergence pessimism, data path and setup time (the five add up to the change), grouped the TNS change by the
gates above each end, and read the decision's `move`, `connect`, `clone` and `resize` records. For the repair, it
counted the cells that each step added by name prefix, from instance lists that `flow/instance_list.tcl` wrote of
`base/3_place.odb`, the edit's `edited.odb` and each run's `4_1_cts.odb` and `5_1_grt.odb`. `flow/trace_paths.tcl`
printed the bank gates' arrivals and three full paths. Each timing session took about a minute. The endpoints whose
share of TNS changed, with their terms, gates and path cells, are in `figures/full_regate4.tns_func.tsv` and
`tns_host.tsv` (generated by `flow/tns_compare.py --changed`).

```
LIST_ODB=.../regate4/4_1_cts.odb LIST_OUT=regate4.tree.txt openroad -no_splash -no_init -exit flow/instance_list.tcl
python3 flow/tns_compare.py stock.func.tsv regate4.func.tsv --decision build/regate/full/out4/decision.txt \
  --netlist-before build/signoff/full_stock/layout/final.v --netlist-after build/signoff/full_regate4/layout/final.v \
  --stages stock.start=base.txt stock.tree=stock.tree.txt stock.route=stock.route.txt regate4.start=base.txt \
  regate4.edit=regate4.edit.txt regate4.tree=regate4.tree.txt regate4.route=regate4.route.txt \
  --changed --out runs/compute_tile/figures/full_regate4.tns_func.tsv
```

| Endpoints (changed / worse in func, regate4) | stock to regate4, func (ps) | stock to seed2, func (ps) | stock to regate4, host (ps) |
|---|---:|---:|---:|
| SRAM address and enable pins (97 / 89) | -2,101.2 | +15.5 | 0 |
| MAC product registers (180 / 44) | +522.4 | +112.4 | +434.5 |
| MAC accumulator registers (66 / 2) | +415.9 | -433.8 | +180.0 |
| Host read-data resets, recovery (18 / 0) | +387.3 | +98.3 | +387.3 |
| Sequencer result registers (14 / 10) | -59.2 | -64.2 | -45.3 |
| Three others (3 / 2) | +5.9 | -1.9 | +10.6 |
| All (378 / 147) | -828.7 | -273.7 | +967.3 |

In func, 147 endpoints got worse by 2,599.2 ps between them and 231 better by 1,770.6 ps. The 54 worst losers are all
SRAM pins, and the 20 worst lose 34.3 to 38.0 ps each. The first and the third of them:

```
change  before  after  launch capture pessim.  data  setup  path  cause  endpoint
 -38.0   15.1   -38.0  +55.7   -85.6   +0.0   -23.3  -0.0  cells clock, skew between families  g_weight_bank[1].u_bank.u_sram/addr_in[6]
 -37.3   64.0   -37.3  +55.7   -74.5   +0.0   -82.6  -0.0  cells data, path differs            g_weight_bank[4].u_bank.u_sram/addr_in[3]
```

Every one of the 88 SRAM endpoints that kept its startpoint is launched from `load_valid`. On average their launch
term is +55.7 ps, their capture term -76.6 ps and their data path -18.3 ps, for -39.1 ps of slack. In stock 65 of
them met (median +14.7 ps, worst -18.6 ps). With the clock terms alone they would have lost 1,229 ps of TNS, with the
data path alone 736 ps, and together they lost 1,955 ps. The launch term is the port budget's reference, which went
from an accumulator register at 770.4 ps to a product-valid register at 714.6 ps (late arrivals). The capture term is
the SRAM clock pin, and the table shows where it moved (the model's figures are the decision's `latency` records at
the slow corner, the built ones early arrivals in sign-off's timing, so only the size of each move compares):

| Bank gate | Cell | Gate clock pin, model (ps) | Gate clock pin, built (ps) | SRAM clock, model (ps) | SRAM clock, built (ps) | TNS change (ps) |
|---|---|---:|---:|---:|---:|---:|
| `g_activation_bank[0]` | ICGx1 to ICGx2 | +57.8 | +24.4 | -20.5 | -49.7 | -281.2 |
| `g_activation_bank[1]` | ICGx1 to ICGx2 | +52.3 | -4.0 | -27.0 | -78.2 | -107.5 |
| `g_activation_bank[2]` | ICGx1 to ICGx2 | +41.6 | -5.8 | -36.9 | -79.4 | -204.2 |
| `g_activation_bank[3]` | ICGx1 to ICGx2 | +80.7 | +57.4 | -0.8 | -20.6 | -108.6 |
| `g_weight_bank[0]` | ICGx1, dont_touch | -1.7 | -95.1 | -1.7 | -102.5 | -160.8 |
| `g_weight_bank[1]` | ICGx1 to ICGx2 | +71.8 | -5.7 | -11.1 | -85.6 | -274.1 |
| `g_weight_bank[2]` | ICGx1 to ICGx2 | +71.9 | -22.1 | -10.9 | -101.1 | -221.5 |
| `g_weight_bank[3]` | ICGx1 to ICGx2 | +64.1 | +5.5 | -17.6 | -76.4 | -211.0 |
| `g_weight_bank[4]` | ICGx1 to ICGx2 | +52.7 | +5.8 | -29.0 | -74.5 | -278.2 |
| `g_weight_bank[5]` | ICGx1 to ICGx2 | +53.3 | -22.0 | -25.1 | -96.5 | -279.5 |
| `g_weight_bank[6]` | ICGx1 to ICGx2 | +53.9 | -23.1 | -23.9 | -95.9 | -76.4 |
| `g_weight_bank[7]` | ICGx1 to ICGx2 | +64.3 | +39.3 | -14.2 | -36.2 | +101.8 |

The gate's own stage (early, clock pin to GCLK) fell from 170 to 180 ps to 94 to 99 ps, as the cell swap on the stock
tree had shown ("Tree model against the built tree", section "Bank gates"). The model expected the tree to move each
sized gate's clock pin 42 to 81 ps later and so leave its SRAM within 37 ps of where it was. The built gate pins
moved by -23 to +57 ps instead, and the dont_touch gate of `g_weight_bank[0]`, which the model left in place, came 95
ps earlier from the tree above it. In stock the SRAM pins arrived 53 to 114 ps after the reference register (early,
698 to 760 ps against 645 ps), and the paths from the load ports had been living on that. Nine of the twelve SRAM
pins moved 19 to 47 ps more than the reference. `g_weight_bank[7]`'s moved 19.5 ps less and its pins gained, and
`g_activation_bank[3]`'s moved 35.1 ps less and its pins lost through the data term alone. This is the skew of row U4
of the design review, with the SRAM pins as one family. Retiming puts the SRAM pins and the port's reference at the
same root arrival, so it read zero for paths whose two ends moved apart by up to 47 ps.

The data term is the port net. All the SRAM paths start with `load_valid` and its one load, the input buffer
`input2298`, which sits 99 um from its port. The repair's legalization after the tree moved the buffer by 0.8 um in
regate4 (0.2 um in stock), and the routed net's capacitance in `SS.spef` is 19.9 fF in stock, 24.3 fF in regate4 and
17.6 fF in seed2. The first two stages are 20 ps slower on either edge (`g_weight_bank[1]`'s `addr_in[6]`):

```
stock     1   22.07  100.82   54.60 1085.96 ^ load_valid (in)
          2    2.28   14.71   49.05 1135.01 ^ input2298/Y (BUFx12f_ASAP7_75t_R)
regate4   1   26.51  119.51   67.61 1043.23 ^ load_valid (in)
          2    2.48   16.77   56.15 1099.38 ^ input2298/Y (BUFx12f_ASAP7_75t_R)
```

Beyond the input buffer the change differs from bank to bank, from about 61 ps slower a path (`g_weight_bank[4]`) to
47 ps quicker (`g_weight_bank[0]`), where the repair buffered the shared address logic differently, and it nets about
2 ps quicker. So the edit's skew and the routing of one long port net, which the edit did not touch and which varies
between the unedited runs as well, share the SRAM loss (1,229 and 736 ps alone), and the repair's differences beyond
the buffer cancel.

The other endpoints kept their startpoint in 234 cases, with +49.8 ps of launch, -32.2 ps of capture, -5.4 ps of
pessimism and +0.8 ps of data on average, so the lower W brought launching registers forward more than capturing
ones. The MAC products show U4 both ways. The first loser that isn't an SRAM pin ranks 55th,
`u_array.g_row[0].u_row.g_column[2].u_mac.u_product.product_q[15]` at -23.6 ps, whose operands launch 40.3 ps and
whose product registers capture 57.4 ps earlier, the case that row U4 describes. The product registers lost 311.1 ps
on 44 endpoints and gained 833.6 ps on 136. The recovery gain comes from the host reset's path through 25 hold
buffers (26 in stock), 24 ps quicker, of the same kind as seed2's +98 ps.

The edit's other traces are small. 73 endpoints have a register of a `move` record at one end, and none changed its
share of TNS. 131 have a register of a `connect` record, +10.3 ps between them. The only paths through a cell that
drives an edited gate's enable are the eleven SRAM `ce_in` pins, and one of them lost 6.4 ps. The repair's counts lie
near the two unedited runs, apart from the hold buffers:

| Cells added by the flow, by name prefix | stock | seed2 | regate4 |
|---|---|---|---|
| After the tree: rebuffer / hold / split / clone | 506 / 345 / 33 / 15 | 528 / 458 / 34 / 15 | 535 / 265 / 37 / 20 |
| After the tree: cells resized | 707 | 727 | 741 |
| After the tree: balancing buffers (`delaybuf`) | 123 | 120 | 91 |
| After global route: rebuffer / hold / split / clone | 314 / 147 / 12 / 6 | 336 / 513 / 13 / 6 | 358 / 70 / 11 / 5 |
| After global route: cells resized | 450 | 488 | 531 |

In mode host TNS is 967.3 ps better (-2,827.2 against -1,859.9 ps). The SRAM pins lose slack there too
(`g_weight_bank[1]`'s `addr_in[6]` from +176.3 to +115.2 ps), but all 96 address pins still meet (worst +66.0 against
+73.4 ps), because the worst path to each of them in host starts at `u_bank_access.bank_write`. The 40 endpoints that
lose in host, 260.2 ps between them, all lose in func as well (the product registers and the sequencer's result
registers).

Not checked: why the tree builder did not delay the sized bank gates as the model's padding has it, and whether a
retime with the SRAM pins at their gates' predicted sink arrivals would have dropped the sizing (no run was made, and
the next section shows that those arrivals don't track the built pins).
Nor why `load_valid`'s route took 4.4 fF more, layer by layer. The hold-named cells don't match the repair log's
counts (RSZ-0032 reports 6 and 13 hold buffers in stock and none in regate4), so the prefix does not tell which pass
made them. Only the worst path to each endpoint was split, as the measurement counts TNS, and where the startpoint
changed (9 SRAM and 47 other endpoints) launch and data time trade against each other and were not split.

### SRAM clock pins in retiming

Retiming puts every register and macro clock pin at its root's arrival W. A bank gate drives its SRAM clock pin alone,
so that pin sees the gate's own stage directly, and the gate's predicted sink arrival (the second figure of its
`latency` record) is the SRAM pin's arrival with the stage and the wire to the pin in it. We held both figures to the
built SRAM pins before moving macro pins off W.

`flow/sink_arrivals.tcl` now also writes each gate's clock pin. It read the stock run's `4_1_cts.odb` and the
probe's trees of the start and of the fourth attempt's kept edit, as in "Tree model against the built tree", section
"Register arrivals per family" (mode func, slow corner, placement parasitics, no derates). On the stock run's tree
the SRAM and bank gate pins arrive at the probe start tree's times to 0.01 ps, so the start figures below stand for
both. `flow/macro_compare.py` compares each SRAM pin's built change with the change of W (`decision.txt` before,
`evaluated.txt` after) and of its gate's predicted sink arrival, and each pin's skew against W and against the
core tree's reference register, the one nearest the mean arrival of the core tree's registers, from which the load
ports' budget counts. Its table is `tree_model/macros_func.tsv`.

```
CHECK_ODB=build/flow/compute_tile_full/results/asap7/compute_tile_full/stock/4_1_cts.odb \
  CHECK_DECISION=build/regate/full/out4/decision.txt CHECK_MODE=func CHECK_SDC=tests/cases/compute_tile/sdc/func.sdc \
  CHECK_OUT=stock_func.tsv openroad -no_init -exit flow/sink_arrivals.tcl
# the same with CHECK_ODB=$probe/probe_stock/4_1_cts.odb CHECK_OUT=start_func.tsv and probe_m5b, edit_func.tsv
python3 flow/macro_compare.py start_func.tsv edit_func.tsv build/regate/full/out4/decision.txt \
  build/regate/full/out4/evaluated.txt func runs/compute_tile/tree_model/macros_func.tsv
```

The built W fell from 875.1 to 810.6 ps (-64.5 ps) and the reference register from 788.6 to 735.5 ps (-53.2 ps),
where the model's W fell from 741.15 to 718.11 ps (-23.04 ps). The clock term of a path from a load port to an SRAM
pin is the pin's change less the reference's. With the pin at W retiming reads it as zero.

| Bank | SRAM pin, start / edit, built (ps) | Change, built (ps) | Gate's sink arrival, change (ps) | Gate pin to SRAM pin, change built / model (ps) | Clock term, built (ps) | Clock term at the gate's sink arrival (ps) |
|---|---:|---:|---:|---:|---:|---:|
| `g_activation_bank[0]` | 823.6 / 763.6 | -60.1 | -22.8 | -79.8 / -78.3 | -6.9 | +0.3 |
| `g_activation_bank[1]` | 813.7 / 736.9 | -76.8 | -34.8 | -79.2 / -79.3 | -23.6 | -11.8 |
| `g_activation_bank[2]` | 819.3 / 735.9 | -83.4 | -8.7 | -79.9 / -78.5 | -30.2 | +14.4 |
| `g_activation_bank[3]` | 795.9 / 769.0 | -26.9 | -0.3 | -82.3 / -81.6 | +26.3 | +22.7 |
| `g_weight_bank[0]` (dont_touch) | 829.4 / 733.2 | -96.2 | -0.8 | -1.1 / 0.0 | -43.0 | +22.3 |
| `g_weight_bank[1]` | 827.7 / 742.9 | -84.8 | -13.5 | -85.2 / -82.8 | -31.6 | +9.5 |
| `g_weight_bank[2]` | 854.3 / 758.3 | -96.0 | -11.4 | -83.7 / -82.8 | -42.8 | +11.7 |
| `g_weight_bank[3]` | 830.0 / 757.5 | -72.5 | -17.9 | -83.0 / -81.7 | -19.3 | +5.2 |
| `g_weight_bank[4]` | 831.2 / 757.0 | -74.2 | -28.7 | -83.2 / -81.8 | -21.0 | -5.6 |
| `g_weight_bank[5]` | 839.0 / 749.0 | -90.1 | -25.5 | -78.0 / -78.4 | -36.9 | -2.5 |
| `g_weight_bank[6]` | 839.1 / 749.9 | -89.2 | -24.2 | -76.5 / -77.8 | -36.0 | -1.1 |
| `g_weight_bank[7]` | 819.5 / 784.0 | -35.5 | -13.8 | -80.4 / -78.5 | +17.7 | +9.2 |

| Error of the prediction, over the 12 pins | Root's W, mean / spread (ps) | Within 10 ps | Gate's sink arrival, mean / spread (ps) | Within 10 ps |
|---|---:|---:|---:|---:|
| Change of the pin | 50.8 / 21.6 | 1 | 56.9 / 22.0 | 0 |
| Clock term against the reference register | 20.6 / 21.6 | 1 | 26.8 / 22.0 | 3 |
| Skew against W | 9.3 / 21.6 | 3 | 15.5 / 22.0 | 3 |

The gate's sink arrival tracks the SRAM pins no better than W does, so the rule stays as it is: macro clock pins sit
at W with the registers. At the start the built pins lie 20.8 to 79.2 ps before the built W and 7.3 to 65.6 ps after
the reference register (late arrivals, where sign-off's early ones gave 53 to 114 ps), and the gates' sink arrivals
put them 8.9 to 28.3 ps before the model's W. Across the banks the two offsets correlate at 0.32. The stock tree in
mode host gives the same offsets, 21.1 ps later throughout.

The stage between the gate's clock pin and its SRAM pin is not where the error lies. The model's figure was 0.0 to
14.0 ps longer than the built one at the start and -0.6 to +15.1 ps after the edit, and its change came within 2.4 ps
of the built change on every bank. The error sits in front of the gate's pin. The model pads each sized gate 68 to
104 ps later against its W, so that its SRAM pin stays within a step of W. The built tree moved the gate pins 52 to
120 ps later against its own W, about one chain step (31 ps) less than predicted on `g_weight_bank[1]`, `[2]`, `[5]`
and `[6]` and on `g_activation_bank[2]`, and it brought the dont_touch gate of `g_weight_bank[0]` 31 ps earlier
against W where the model has it 22 ps later. W itself fell by 41 ps more than the model's W. These are the whole
steps that the tree builder places in its own view and the missed move of W, the same two things that kept the
register families from tracking.

At the gates' sink arrivals the clock term on the load-port paths would have read -11.8 to +22.7 ps, a gain on
eight banks, where the built term was -43.0 to +26.3 ps with a loss on ten. Only `g_activation_bank[1]`,
`g_weight_bank[4]` and `[5]` would have lost more than `guard_ps` (2 ps). The four largest built losses
(`g_weight_bank[0]`, `[2]`, `[5]` and `[6]`, -36.0 to -43.0 ps) would have read +22.3, +11.7, -2.5 and -1.1 ps. So
the rule would have let most of the 2,101 ps through, and retiming with it was not run on the full start.

Not checked: mode host and the other corners on the edited tree (the probe stops before the clock mux's host input is
restored), and sign-off's arrivals, which only the table of the previous section gives. Nor was the blame of a
counted load-port path tried. By its code, such a path has no latency at its port end, so its clock term is empty and
`regate::blame` charges the `mover` families of the SRAM's root (the whole core tree), not the bank gate that moved
the pin.

## Fifth decision with the port blame

Apply now counts a port whose delay retiming sets as a register of the root it counts from (bd0a9dc, specification
"Apply and retiming"), so a load-port path into an SRAM of the core tree has a clock term of zero in retiming, where
it was empty before and blamed every mover of the core tree. Regate ran again on the start at 1748774
(`bash flow/run_regate.sh full build/regate/full/out6`), beside the detailed routing of seeds 3 and 4. Its decision,
`applied.txt` and `dropped.txt` are byte for byte those of the run at 8cbed75 (`out5`): the same single family 231
is dropped, for `u_host.g_layer[0].u_geometry.geometry_q[17]`, and the predicted clock power after apply is again
1,582.0 uW in func and 1,457.2 uW in host. So the rule changed no drop on this start. Whether any counted path ran
through a port was not read from the log. The run took 1,167 s (check 104.6, export 218.7, decide 27.4, apply 815.7 s) with the machine loaded
by the two continuations. Not continued or judged.

Run once more at ba8d8d6, where an input delay with a reference pin is set again with its pin's latency and port
delays are set after the clock pins' latencies (`build/regate/full/out7`), the decision, `applied.txt`, `dropped.txt`
and `gates.tsv` are again byte for byte those of `out5`. The compute tile's SDCs name no reference pin before the
tree. It took 1,023 s (check 91.0, export 257.3, decide 23.4, apply 650.1 s), again beside the two routings.

## Sixth decision: cells by their setup, and the harm rule without derates

The partition step now offers a failing enable the cell that leaves it the most slack, stage delay and setup growth
together, where it took the quickest arc, a DC cell with about 45 ps more setup (2d2c924). The unfixable arithmetic
takes that cell and names it with its setup growth, and every family, failing or not, hands its quickest cell's delay
to the arithmetic of the gates above it (939e810, b6956f3; "Models and decisions", section "Decisions", item 3). The
engine case offer_setup was written with the code. The case unfixable_setup was written from the specification by a
writer who did not write the code, and it fails on the engine at 02a9b7d and again on 939e810, where a meeting child
handed up its start cell's stage (147.3 against 38.6 ps). On the full start's export (`out5/export.txt`) the
decision then resizes `g_weight_bank[4]`'s gate to ICGx5 and predicts it at +15.0 ps where it failed at -55.6 ps,
lists 22 gates unfixable (21 before) and leaves 27 of 32 failing (28 before).

Regate at b6956f3 (`bash flow/run_regate.sh full build/regate/full/out8`) dropped 135 families in its first round,
groups 1 and 2 of the deepest-arrival step among them, for one enable that retiming found worse:

```
family 1 round 1: g_weight_bank\[0\].u_bank.u_sram_gate/ENA in func_slow setup -167.80 -> -170.77 ps
group 1 of 120 families round 1: family 25, g_weight_bank\[0\].u_bank.u_sram_gate/ENA in func_slow setup -167.80 -> -170.77 ps
```

That gate is dont_touch, and its enable is launched from the load ports, whose delays count from the core tree's
root. The decision lowered the root's W by 52.3 ps and the gate's clock pin by 55.3 ps (the `latency` and `deepest`
records at the slow corner), a clock term of -3.0 ps, which retiming counts in full. The engine predicted the same
enable 2.4 ps better (-232.8 to -230.4 ps), because the shorter capture path also takes 5% less derate loss, and
the timer does not derate a latency that retiming sets. The fifth decision had lowered W by 50.4 ps and the pin by
48.7 ps, so the same path gained there. The harm rule now holds an enable's predicted slack to the rule with and
without the change of its derate loss (a74c1ae, "Models and decisions", section "Padding records and W across
roots"). The case harm_underated, written from the specification by a writer who did not write the code, fails on
b6956f3, which takes the edit it forbids.

Regate at a74c1ae (`out9`) lowers W by 51.3 ps and that pin by 52.7 ps (a clock term of -1.4 ps, inside the 2 ps
guard), and retiming drops only family 231, as in the fifth decision. Figures are the engine's after apply
(`applied.txt`), at the typical corner, in uW:

| Run | Commit | Families dropped | Clock power, func | Clock power, host | Failing enables | Listed unfixable | Time (s) |
|---|---|---:|---:|---:|---:|---:|---:|
| fifth decision (`out5`) | 8cbed75 | 1 | 1,582.0 (-10.4%) | 1,457.2 (-11.4%) | 28 | 21 | 1,085 |
| `out8` | b6956f3 | 135 | 1,700.8 (-3.6%) | 1,580.7 (-3.9%) | 32 | 22 | 1,168 |
| sixth decision (`out9`) | a74c1ae | 1 | 1,552.5 (-12.0%) | 1,425.0 (-13.4%) | 27 | 22 | 1,345 |

Percentages are against the start's 1,765.1 and 1,644.7 uW in the same figures. Of the sixth decision's 27 failing
enables, 22 are listed unfixable, one is the dont_touch gate of `g_weight_bank[0]`, two are the row gates of rows 3
and 5 (-28.5 and -46.4 ps predicted, with no cell or partition that meets), and two are the host gates of family
231, which retiming dropped. The run took 1,345 s (check 106.4, export 210.0, decide 53.2, apply 973.9 s) beside
two continuations of seven threads each, over the 20 minute bar. It was not timed on an idle machine. The sixth
decision was neither continued nor judged in this session, since both continuation slots were taken (the fifth
decision's continuation and the release run).

## Fifth attempt judged (variant `regate5`)

The fifth decision (`out5`, regate at 8cbed75) was continued with `make variant TILE_CONFIG=full VARIANT=regate5
VARIANT_START=$PWD/build/regate/full/out5/edited.odb NUM_CORES=7` at 322a021 (exit 0, 3 h 28 min, 17.5 GB in
routing) and judged with `NUM_CORES=7 bash flow/judge.sh full regate5`. The bars table (`bars.md`, made with the
fifth decision's list of unfixable enables, `unfixable_enables_regate5.txt`) now judges this attempt; the fourth
attempt's table is the version of `bars.md` at 7f6d1e7.

| Figure | stock | fourth attempt | fifth attempt |
|---|---:|---:|---:|
| Clock power, func / host (uW) | 2,055 / 1,877 | 1,931 / 1,752 | 1,920 / 1,738 (-6.6% / -7.4%) |
| Enables failing setup, func / host | 38 / 22 | 25 / 10 | 20 / 8 |
| The same, excused listed pins apart | | | 9 / 4 |
| Setup WNS, other paths, func / host (ps) | -80.9 | -57.9 | -61.3 / -57.3 |
| Setup TNS, other paths, func / host (ps) | -4,027 / -2,827 | -4,856 / -1,860 | -3,520 / -1,927 |
| Worst hold, fast, func / host (ps) | -7.0 / -0.8 | -5.0 / +9.4 | -8.5 / -1.4 |
| Cell area (um2) | 7,921 | 7,925 | 7,927 |
| Slew violations, slow | 12 | 1 | 1 |

14 of the 20 bars are met. Missed: the enables in both modes, clock power in both modes against the stock_list
baseline, area against it, and worst hold in host (-1.4 ps against a bar of +0.36 ps, owner's +10.9 less the band).
Of the 21 listed pins, 12 are excused in func and fewer in host, since stock meets at the host-interface gates that
the engine lists as unfixable in func. Clock power fell 6.6% and 7.4% against stock where the model predicted 10.4%
and 11.4%. The figures files were not read line by line beyond the rows above.

## Apply runtime

The tool's stages were timed step by step on the full start (`bash flow/run_regate.sh full build/regate/full/prof1`,
then `final`, in a separate clone), each run beside two continuations of seven threads at a load of about 15 on 15
cores. The report now gives the apply stage's steps as "Apply times" (320a9c3). Reading a path's scene from its tag
took about 90 us a path, since the tag is formatted with its exceptions, and it was read once for every path at
about 10,000 watched pins, three corners a round. The readout now reads it once for each place of a tag group
between two timing updates (b3c6b18), the export's register margins take the same cache (95f82e1), and a round of
retiming times only the slow and fast corners that judge harm, with the typical corner timed once for the edit that
stays (44cdd17).

| Step (s) | before (`prof1`, at 320a9c3) | after (`final`, at 44cdd17) |
|---|---:|---:|
| timing update (calls) | 261.7 (8) | 244.5 (7) |
| slack readout (calls) | 615.2 (8) | 21.7 (7) |
| parasitics | 49.6 | 53.0 |
| blame, latencies, legalization, evaluate, the rest | 35.0 | 32.6 |
| apply | 961.5 | 351.8 |
| check / export / decide / write | 121.3 / 259.0 / 54.9 / 1.1 | 116.6 / 166.6 / 43.3 / 1.1 |
| total | 1,398 | 679 |

Both runs give the sixth decision: `edited.odb` has the md5 of `out9` (760874db), and `export.txt`,
`evaluated.txt`, `applied.txt`, `dropped.txt`, `changes.tcl` and `edited.v` are byte for byte those of `out9`.
`decision.txt` and `gates.tsv` differ from `out9` only in the 136 rows that now read action `resize` (37a0777).
The cache assumes that every vertex of a tag group keeps its paths in the same tag order. A probe on the reduced
start read all 2,184 watched pins both ways at each corner and found them equal. The timing updates (the first after
new parasitics takes 70 to 82 s, for all three corners) are now most of the stage. No run was timed on an idle
machine.

On an idle machine, in the release run at 5a9c14a (nothing else ran while its regate stage did), the tool took
321 s with the same edit (`edited.odb` has the md5 of `out9`, 760874db, which was lost with its build folder, so
the other files could not be compared with it): check 49.8, export 97.3, decide
27.7, apply 145.6 (of it 100.4 s in seven timing updates and 10.9 s of slack readout) and write 0.7 s. With the two
workload simulations before it the stage took 347 s. The run at 1a58e0e in `build/regate/full/clean`, beside the
two continuations and two tree-step probes, gave the same decision, applied and dropped lists, `gates.tsv`, export,
change list, netlist and database byte for byte in 406 s.

## Sixth attempt judged (variant `regate6`)

The sixth decision (`out9`, regate at a74c1ae) was continued with `make variant TILE_CONFIG=full VARIANT=regate6
VARIANT_START=$PWD/build/regate/full/out9/edited.odb NUM_CORES=7` at dbd63cd (exit 0, 13:27 to 17:48, 17.7 GB in
routing, beside the release run's continuation) and judged with `NUM_CORES=7 bash flow/judge.sh full regate6`
(exit 0). The bars table (`bars.md`, with the sixth decision's list `unfixable_enables.txt`) now judges this
attempt; the fifth attempt's table is the version of `bars.md` at 42490d9. The picture is
`regate_edit6.png` (the edited placement, `out9/edited.odb`).

| Figure | stock | fifth attempt | sixth attempt |
|---|---:|---:|---:|
| Clock power, func / host (uW) | 2,055 / 1,877 | 1,920 / 1,738 (-6.6% / -7.4%) | 1,962 / 1,775 (-4.5% / -5.4%) |
| of which balancing buffers, func (uW) | 954.8 | 770.2 | 844.8 |
| Enables failing setup, func / host | 38 / 22 | 20 / 8 | 31 / 22 |
| The same, excused listed pins apart | | 9 / 4 | 25 / 19 |
| Setup WNS, other paths, func / host (ps) | -80.9 | -61.3 / -57.3 | -86.6 / -86.6 |
| Setup TNS, other paths, func / host (ps) | -4,027 / -2,827 | -3,520 / -1,927 | -4,735 / -3,299 |
| Worst hold, fast, func / host (ps) | -7.0 / -0.8 | -8.5 / -1.4 | +3.9 / +7.6 |
| Cell area (um2) | 7,921 | 7,927 | 7,939 |
| Slew violations, slow | 12 | 1 | 1 |

15 of the 20 bars are met, one more than the fifth attempt: host hold now passes. Sign-off finds nothing under its
pending hold row, which the stock run still needs, and so fails the run on that row. Missed: the enables in both modes, clock power in both modes against the stock_list baseline
and area against it. TNS in func is within its bar (-5,022 ps) but outside the band of the unedited runs.

The sixth decision was predicted 1.6 points better than the fifth in clock power and came out 2.1 points worse.
Most of the difference is in the balancing buffers that the tree builder adds (844.8 against 770.2 uW in func). At
the tree step (`tree_model/latency_regate6_func.tsv`, `flow/latency_check.tcl` on `regate6/4_1_cts.odb` against
`out9`), the model predicted 80 chain buffers and the builder placed 102, and the core tree's deepest arrival came
out at 782.0 ps against 722.0 predicted. D(g) was within one chain step at 99% of the gates and padding within one
buffer at 91%.

At the same step 40 enables failed in func against 26 predicted (21 in the stock run's tree step). Among them are
MAC accumulator gates predicted with 100 to 190 ps of slack. For row 0, column 0 the clock pins came out where the
model put them (606.6 against 617.8 ps), but the enable path from `u_sequencer.state_q[1]` took 599.6 ps from the
register's clock pin against 499.8 ps in stock, because the tree step's timing repair strung four more BUFx12f
rebuffers and a BUFx2 at 22.8 fF on that net (`report_checks -format full_clock_expanded` on `regate6/4_1_cts.odb`
and on the release run's `stock/4_1_cts.odb`). After routing, 9 accumulator gates fail in func (worst -79.9 ps) and 17 row gates and row-gate clones
(worst -96.1 ps), against four accumulator gates and five row gates in the fifth attempt. Why the repair took that
path here and not in the fifth attempt was not traced.

### The tree step's rebuffering traced

The tree step was run again as a probe at 5a9c14a, with the continuation's own hooks and its repair, on the release
run's regate edit (`edited.odb` md5 760874db, the sixth decision) and on the start, two cores each, beside the
release run's two continuations (`flow/probe/tree_step.sh`, 24 min each). The probe also writes the tree before the
repair (`4_0_tree.odb`). Its edited tree after the repair is the sixth attempt's tree step line for line: the
latency check on it gives every row of `tree_model/latency_regate6_func.tsv` again. `flow/probe/enable_net_trace.tcl`
then timed the sequencer's `state_q[1]` enable net and its gate enables in each state (slow corner, placement
parasitics, without the clock derates). The accumulator gate is that of row 0, column 0.

| Figure | stock, before repair | stock, after | sixth attempt, before repair | after |
|---|---:|---:|---:|---:|
| Gate enables failing through `state_q[1]` | 53 | 13 | 41 | 30 |
| of which MAC accumulator gates | 36 | 0 | 19 | 16 |
| Launching register's clock pin (ps) | 870.8 | 870.8 | 804.0 | 804.0 |
| Register output to the accumulator gate's enable (ps) | 420.4 | 393.3 | 420.7 | 494.3 |
| That enable's slack (ps) | -27.6 | +10.3 | -4.0 | -65.5 |

Before the repair the edit is better on this net. The lower core tree puts the launching register 66.8 ps earlier,
and 12 fewer enables fail through it. The repair then splits the net differently. In stock it kept one level of
placement buffers and added one BUFx3 in front of row 0's accumulator gates. In the sixth attempt it strung four
BUFx12f in series below the AND3 that makes the enable, and peeled the rows off one by one, failing sinks first:
rows 1 and 2 behind the first two, row 3's gate with its three clones behind the third, row 5's accumulator clones
behind the fourth. Row 0's accumulator gates are left at the end of the chain, behind a BUFx2 that drives 13 loads
at 184.6 ps of slew:

```
     2    3.0   10.7   27.7 1008.8 ^ place18121/Y (BUFx12f_ASAP7_75t_R)
     2    6.6   15.7   24.0 1032.9 ^ rebuffer18488/Y (BUFx12f_ASAP7_75t_R)
     2    3.0   10.4   28.5 1061.4 ^ rebuffer18487/Y (BUFx12f_ASAP7_75t_R)
     2   12.0   21.8   25.5 1086.9 ^ rebuffer18509/Y (BUFx12f_ASAP7_75t_R)
     2    5.2   14.4   43.4 1130.4 ^ rebuffer18486/Y (BUFx12f_ASAP7_75t_R)
     2    3.1   11.2   29.4 1159.8 ^ place18109/Y (BUFx16f_ASAP7_75t_R)
    13   22.8  184.6   91.5 1251.2 ^ rebuffer18482/Y (BUFx2_ASAP7_75t_R)
```

The sinks that the repair served first are the edit's own. Of the 17 clones in mode func, 14 fail before the repair
with the derates (the engine predicted none), row 6's six clones by 44 to 127 ps and row 3's three by 51 to 89 ps,
against +5 to +58 ps predicted. Their clock pins came out 5 to 52 ps later than predicted, which helps them, so the
miss lies at the launching side. The core tree's deepest arrival is 782.0 ps built against 722.0 predicted, and
the median gate's setup slack before the repair is 85.3 ps below the prediction (103.9 ps for the clones). Before the
repair 66 enables fail at func_slow with the derates and 14 without them, after it 40 and 3. So the clones are
predicted to meet by a margin that the builder's deeper W and its derate loss take away, and as failing sinks on a
shared enable net they lead the repair to slow the accumulator gates behind them. The cause is the gap between the
predicted and the built W (section "Where the core tree's W is lost" of "Tree model against the built tree"). It
was not mended here. A clone is still priced for its enable net's load on the ten worst paths alone.

The fifth decision was made again from a work tree at 8cbed75 on the same start (`run_regate.sh full`, the same
figures as recorded: 32 failing enables predicted down to 28, 21 listed unfixable, one family dropped) and taken
through the same probe. It resizes the row gates and clones only row 7's, which meets, twice. The sixth decision
clones row 3's gate three times, row 4's twice and row 6's six times. Counts are of gates with a built figure at
func_slow with the derates, from `flow/latency_check.tcl` on each probe's two trees:

| Tree step | fifth, before repair | fifth, after | sixth, before repair | sixth, after |
|---|---:|---:|---:|---:|
| Failing enables | 66 | 28 | 66 | 40 |
| Row gates and their clones failing | 10 of 10 | 6 of 10 | 19 of 19 | 13 of 19 |
| Clones failing | 5 of 12 | 0 of 12 | 14 of 17 | 8 of 17 |
| MAC accumulator gates failing | 26 | 10 | 23 | 16 |
| Core tree's deepest arrival, predicted and built (ps) | 722.9, 799.9 | | 722.0, 782.0 | |
| Enables failing through `state_q[1]`, without derates | 35 | 17 | 41 | 30 |

Both decisions leave 66 enables failing when the tree is built, and the built W misses the predicted one by 77 and
60 ps. The difference is the repair's. With nine more row-gate clones failing on the sequencer's enable net, it
rescues 26 of the sixth decision's enables against 38 of the fifth's, and that gap stays after routing (31 against
20 failing in func). The clones came with the sixth decision's engine changes (cells offered by stage delay and
setup growth, the quickest cell's delay handed upward, and the harm rule with and without the change of derate
loss). Which of them led to each partition is traced in the next section. The clones of rows 3 and 6 are predicted to meet by 5 to 58 ps, less
than the W gap, and row 4's two by 78 ps, and all of them fail before the repair.

### Which engine change made the row-gate clones

The engine was built at 8cbed75 (fifth decision), at each of the four later commits that changed `src/`, and run
with `regate-engine decide` on the release run's export (`build/regate/full/out/export.txt` of "Release run", the
same byte for byte as the fifth decision's export made again at 8cbed75). The decision at 8cbed75 is the fifth
decision made again byte for byte. The one at a74c1ae is the release run's decision apart from the row action of
136 gates that keep no clone, which 37a0777 relabels from clone to resize. Two copies of the engine at 8cbed75 and
2d2c924 that print the candidates of each partition (not kept) gave the same decisions byte for byte. Enable setup
slack at func_slow, before and after the edit, host_slow lies 5.0 ps higher throughout:

| Gate | 8cbed75 | 2d2c924, 939e810, b6956f3 and a74c1ae |
|---|---|---|
| Row 3 | ICGx2, no clone, -35.8 to -3.8 ps | ICGx2p67DC at -28.4 ps, three ICGx3 clones at +13.0 to +13.3 ps |
| Row 4 | ICGx8DC, no clone, -6.5 to +8.0 ps | ICGx2p67DC at +9.3 ps, two ICGx3 clones at +78.5 and +78.9 ps |
| Row 6 | ICGx2, no clone, -8.8 to +39.7 ps | ICGx3 at +57.7 ps, six clones at +5.5 to +58.1 ps |
| Row 7 | ICGx2, two ICGx2 clones, +59.2 to +113.4 ps | ICGx2, no clone, +93.0 ps |
| Failing enables predicted, listed unfixable | 32 to 28, 21 | 32 to 27, 21 to 23 |
| Clone records | 12 | 21 (17 at a74c1ae, which clones fewer bank gates) |

2d2c924 alone brings every row-gate clone. The three later commits leave the row gates' clone, resize, place and
connect records the same byte for byte. A failing enable takes the harm-free candidate of lowest predicted power
that ends at or above the 2 ps guard. Before 2d2c924 its partitions took the quickest arc, the DC cells, whose setup
growth left every partition of row 3 short (-14.5 to -65.7 ps) or harmful, so row 3 was only sized. From 2d2c924 the
gate is offered ICGx4 (257.5 ps of stage and 5.4 ps of growth against ICGx8DC's 244.2 and 56.5 ps), the resize alone
still fails at -8.7 ps, and three partitions meet by 5.1 to 10.1 ps. The cheapest, the gate with three clones, is
taken. The deepest-arrival step then moves row 3's gate to ICGx2p67DC by its subtree delay alone (design review T5),
which leaves it at -28.4 ps, within the harm rule against its start. Rows 4 and 6 follow row 3. At 8cbed75 each of
their partitions harmed row 1's gate, row 3's or the dont_touch bank gate, while after row 3's edit (W 774.56 ps)
they harm nothing, and the lowest-power rule takes a partition that meets by more than the resize alone (row 4
+70.2 against +24.5 ps, row 6 +28.5 against +18.8 ps). With row 3's edit left out at 2d2c924, rows 4 and 6 are only
sized and no row gate is cloned. Row 7, cloned at 8cbed75 for 25.9 uW, saves nothing once row 6 is cloned and is
kept.

So the clones come from the cell choice of 2d2c924, which makes a partition meet by a few picoseconds where the
model's W lies 60 ps below the built one, and from the lowest-power rule, which prefers such a partition to a
resize with the same or more margin. Why row 3's edit lifts the harm on row 1's gate beyond the change of W, lag
and buffer count was not traced, and mode host's lag was not printed.

