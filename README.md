# regate

`regate` clones, merges and regroups the integrated clock gates of a placed block and pulls their registers toward
them, between detailed placement and clock-tree synthesis. Its aim is that every gate's enable meets setup once the
tree is built, and that the clock network costs less power than the stock flow's, without giving up data-path
slack, hold or area. It is a C++ engine (`src/`) that makes every decision, driven by a Tcl layer (`tcl/`) inside
OpenROAD that reads the database and the timer and applies the edits. The two talk through the plain-text files
described in `doc/exchange.rst`.

The repository also holds the two test blocks' sources and their stock flow: a compute tile and a DMA engine.

| Path | Contents |
|---|---|
| `src/`, `CMakeLists.txt` | Engine (`regate-engine`) |
| `tcl/`, `bin/regate` | Tcl layer and launcher |
| `doc/` | Specification, exchange files, models, design review table, user guide |
| `tests/unit/` | Engine and tool tests (CTest) |
| `tests/cases/compute_tile/` | RTL, bench, SDCs for modes func and host, flow settings and hooks, design description |
| `tests/cases/dma_engine/` | RTL, bench, SDCs for modes func and single, flow settings and hooks, design description |
| `tests/cases/regate_small/`, `regate_dev/`, `measure/` | Small hand-written cases |
| `tests/cases/reset_terms/` | Reset-term check's description and its own case |
| `tests/faults/` | Planted-fault draw, table and planting |
| `tests/ci/`, `tests/run_ci.sh` | CI steps |
| `flow/` | Synthesis script and flow hooks, start and continuation, owner's split, activity, judging, compare |
| `signoff/` | Sign-off configuration and the specification's limits for each block |
| `runs/` | Run records and figures |

## Use

```
make engine                      # build/engine/regate-engine
bin/regate run -db START.odb -corner slow=slow -corner typical=typical -corner fast=fast \
  -liberty slow=... -liberty typical=... -liberty fast=... -mode func=func.sdc -mode host=host.sdc \
  -activity func=func.saif -activity host=host.saif -activity_scope TOP/compute_tile_tb/dut -rc setRC.tcl \
  -tree_buffer BUFx24_ASAP7_75t_R -hold_margin 10 -out OUT
```

`doc/user_guide.rst` describes the options, the outputs and the replay. `flow/run_regate.sh BLOCK BLOCK_CONFIG OUT`
runs the tool on a block's start with the inputs that its settings give (`tests/cases/BLOCK/config.mk` and
`settings.sh`).

## Tests

The test command, which CI runs through `.ci/run`, is

```
make test
```

It checks the frozen inputs of both full-size starts, builds the engine, runs the unit tests (CTest), checks the flow
scripts on their own small cases (repair in both modes among them), and then takes each block's reduced configuration
through the same steps, the two blocks side by side: the workload bench in both modes with its crossing checks (sixteen
runs on the compute tile, twenty-four on the DMA engine), the stock flow to its start, a null edit judged at the start,
sign-off's early checks, the reset-term check on the synthesized netlist (`tests/cases/reset_terms/README.md`, also
run on its own case), the workload's annotation of the netlist, and `regate` on the start with its result checks
(legal placement and equivalence by sign-off, replay and test enables by our own check). The compute tile is also
synthesized again from two copies at paths of other lengths, which must give the same netlist. Last, it plants the
drawn faults in copies and requires each to be caught without the freeze check. It ends with a line
`CI: N passed, N failed`. From a clean clone with an empty HOME at 52781e2, with NUM_CORES=4 beside two full-size
continuations, it passed 68 steps in 35 minutes.

Full-size runs are make targets outside CI. `BLOCK` is `compute_tile` (configurations `reduced`, `full` for
release 1, `plus` with five layers) or `dma_engine` (`reduced`, `full`):

```
make start BLOCK=dma_engine BLOCK_CONFIG=full NUM_CORES=8          # the start, redone when its inputs change
make start_report BLOCK=dma_engine BLOCK_CONFIG=full               # its figures and crossings
TREE_BUFFERS=bufx6f make variant BLOCK=dma_engine BLOCK_CONFIG=full VARIANT=bufx6f_seed2 NUM_CORES=7
bash flow/run_owner.sh dma_engine full build/owner/dma_engine_full/owner.odb   # the owner's split
TREE_BUFFERS=SETTING bash flow/run_regate.sh dma_engine full build/regate/dma_engine_full/out
bash flow/judge.sh dma_engine full VARIANT                         # sign-off, workloads, measurement
make full                                                          # every block of FULL_BLOCKS: start, null edits,
                                                                   # each candidate setting's four runs, the choice,
                                                                   # owner, regate, bars table, tree-step check
FULL_BLOCKS=dma_engine:full FULL_CONTINUATIONS=1 make full         # one block, one continuation at a time
```

A variant's name carries its tree setting (`bufx6f_seed2`), and the default's carries none. A seed variant starts
from a null edit of the start. Release 1's runs were made with the compute tile's configuration `full`, and their
names (`stock_list` for the BUFx4 list) are read by `flow/compare.py --names release1`. `flow/probe/screen.sh BLOCK
BLOCK_CONFIG SETTING OUT` runs the continuation's tree step in one setting and measures it with placement
parasitics, in about 25 to 40 minutes.

`flow/probe/cts.sh` runs the stock tree step alone on a start and prices the clock cells, in about 8 minutes.

## Status

Release 1.0 is the tool, the flow, the compute tile and its sign-off configuration at commit 5437eef. Its figures come
from the release run ("Release run", section "Third try, on a new machine, at 5a9c14a"): `make full` in a clean clone
at a 10-character path on an empty build folder, started at 5a9c14a and resumed at 5437eef, each stage kept while the
content of its inputs was unchanged, and regate run again at 5437eef. Until c10adcf the commits after 5437eef change
only the engine tests' row check, the user guide, the specification, this README and the run records, none of them an
input of the release run. This text was brought up to date with the release run at the commit that adds "Resumed at
5437eef, and finished" to "Release run".

Since release 1.0, c10adcf refuses an option given twice, and an `-option` key given twice, where the launcher took
the last value without a word (eleven tool tests, which fail on the earlier launcher). Where each option is given once
it takes the same values as before (read from the code), and no full-size run was made with it.

Work toward the second release, at the commit that adds this paragraph:

- Every variant of a block now runs one tree setting, chosen on its start by the rule of "Specification", section
  "Baseline, owner variant and noise band" (`flow/tree_setting.py`, with `flow/compare.py` writing the bars against
  it). Release 1's committed figures judged again under that rule, with no new runs, choose the default (the list
  has one run and can't qualify) and meet 16 of 20 bars: area now passes against stock's 7,921 um2, and the power
  bars become 1,891 and 1,727 uW, which release 1's 1,962 and 1,775 uW still miss
  (`runs/compute_tile/bars_release1.md`). The old table (`runs/compute_tile/bars.md`) is kept, marked superseded.
- Synthesis runs on a copy of the sources in a fixed-length folder of its own (`flow/synth_run.sh`), so a start no
  longer depends on the checkout's path, and Yosys gets only the variables that the synthesis scripts read, since its
  netlist also followed the size of its environment. CI step `synth_paths` checks both on the reduced tile, and the
  five-layer start came out the same (md5 189c56d0) from checkouts at paths of 10 and 12 characters.
- The tree is built with no derates (a48c890), since the builder padded against derated arrivals and counted its
  chain buffers without them ("The tree builder's own timing view"). What is left of that view is the builder's own,
  and the tool does not yet predict it.
- `regate run -trial_tree` builds one tree with the flow's tree builder on a copy of the applied edit and records
  each gate's built clock-pin arrival, sink arrival, subtree delay and padding and each root's W in every mode
  (`trial.txt`), and the report gives predicted against built W. `TRIAL_TREE=1 flow/run_regate.sh` adds it. On both
  reduced blocks its tree is the flow's tree step's own, instance for instance, and on release 1's start it took
  113 s of a 508 s run ("Trial tree"). The core tree's built W lies 42 and 63 ps after the prediction there, within
  14 ps of it on the reduced compute tile and 59 and 84 ps after it on the reduced DMA engine. Nine tool tests cover
  it. The engine does not read the figures yet.
- Both blocks' resets reach the registers behind a logic term only through copies that assert on the second clock edge
  after the fall, each behind a synchronizer stage of its own, so no register without that reset, gate enable, SRAM
  input or port output sees a reset that falls between edges, and a stage that goes metastable has a cycle to settle.
  The DMA engine's bus port and the memory behind it close on clocked copies of `rst_bus_n` at that edge, so no bus
  input changes between edges either. Each port carries out whole what it took, also when both of a block's resets fall
  together: the held-off clear of the transfer registers waits for an open handshake whatever the other reset does
  ("Specification", section "Resets", and "DMA engine", sections "Ports" and "Resets"). A power-up reset, both resets
  low together across seven edges of the port's clock or more, applies that clear at once instead, since the request
  registers have no reset and one that powered up set would otherwise be carried out ("Power-up reset" in both
  documents, design review row Q8). Overlaps of four edges or fewer keep every transfer that the port took. The other
  side's request synchronizers are released eight of its edges after its reset copies, so a clear that lands after that
  side has left reset is never sampled, and in mode func neither clock's period may exceed 2.5 times the other's. CI
  steps `reset_terms` and `dma_reset_terms` check each reduced block's synthesized netlist for any reset, copy one flop
  deep or declared port input that reaches such an element through logic (`tests/cases/reset_terms/README.md`). The
  check found 427 and 1,645 pins on the blocks' first RTL, then 1,186 on the DMA engine's one-flop copies and bus inputs
  once it followed them, and none after each mend ("Reset terms before and after the reset mend"). Design review rows Q1
  to Q8 give the faults found in the resets and their fixes. The compute tile's bench runs `transfer_reset` and
  `overlap_reset` and the DMA engine's `reset_window`, `bus_reset` and `overlapping_resets` take transfers on the edges
  around each reset and both resets falling together or one after the other, and the DMA engine's bench checks every
  taken transfer against `reg_ready`, and every bus transfer against the memory's, at each edge. Both benches' run
  `power_up` sets each request register by name at power-up and checks that nothing is carried out.
- The five-layer start (`BLOCK_CONFIG=plus`) was made again after each reset change ("Compute tile start with five
  layers"). The latest, after the power-up mend, has 62,501 cells, 67.0% utilization and WNS -8.13% and -7.50% of the
  periods of 850 and 855 ps, set again since at 855 and 860 ps the first step of that mend put the host mode's WNS at
  -4.77%, outside the window. It is frozen, and its null edits and early checks pass. The tree settings BUFx10 and
  BUFx6f, derived from the BUFx4 list's loss ("Why the BUFx4 tree lost timing"), are to be continued with the default,
  each with three reruns. The two runs judged on the first start ("Tree setting of the five-layer start", section
  "Judged runs so far") are superseded with it.
- The DMA engine exists: its specification, reviewed by working cases before any RTL (rows Z1 to Z19 of the design
  review), RTL, a self-checking bench with a reference model and crossing checks (ten tests, both modes, each reset
  alone), SDCs for modes func and single, and its own flow settings. Its start after the power-up mend ("DMA engine
  start") has 20,652 cells at 65.8% utilization, 180 gates nested up to three deep, WNS -5.30% of 880 ps in both modes
  and every crossing under its exception, and sign-off's early checks and the null edits pass. It is frozen with its
  inputs. The floorplan was derived again from the first starts' placed area (59.9%), and the periods were set from
  starts at thirteen periods over the first reset change's two steps, as at seven before it, since the worst path's
  delay moves by tens of picoseconds from one start to the next. The tree-step screen on the earlier start ("Tree
  setting of the DMA engine start") sends BUFx6f and BUFx10 on with the default. No DMA engine variant is judged yet:
  the first routed one, stock on the start before the power-up mend, stopped in the judging ("First judging of a routed
  DMA engine variant").
- Both blocks share one set of flow hooks, which take each block's names from its settings; `make start`,
  `make variant`, `make full` and the flow's scripts take `BLOCK` and `BLOCK_CONFIG`. The three starts came out byte
  for byte as before the change.
- The null edit leaves flip-flops within the guard of failing in place (`flow/near_critical.tcl`), since on the
  DMA engine's start release 1's recipe moved TNS by 2% through one register on a net feeding 400 failing endpoints.
  No rerun had been made with the earlier recipe.
- CI runs the reduced DMA engine's bench (nineteen runs), start, null edit, early checks, annotation and regate
  with its checks, and plants four further faults in its constraints, flow settings and RTL (F07, F08, F09, F12),
  two of which make the start again side by side in folders of their own (design review Y6). A fault in the flow
  settings that synthesis reads (F09, the full-adder map) is caught by a check of the start's cells.
- `flow/compare.py` reports a listed enable that three of the band's four runs meet, or that owner meets by more
  than the band's spread, as a tool defect and fails. On release 1's figures and list it reported 26 such pins,
  before the list gave modes.
- The unfixable arithmetic takes each enable with every cell of the enable cones at its fastest equivalent cell that
  the flow's repair may use (export version 3, `fastest` records), and the engine lists a gate once for each mode it
  is unfixable in (decision version 2). `flow/full.sh` writes each listed pin with its mode, and `flow/compare.py`
  judges and excuses a pin in its listed modes alone ("Specification", section "Bars"). Run by `tests/ci/regate.sh`
  at 44b84b7 on the reduced starts, regate lists no gate on either block, where `flow/run_regate.sh` at 69a6a6a
  listed two of the compute tile's 40 (both in func, at -1.2 and -7.2 ps as placed, with 45.4 and 57.3 ps more
  slack at the fastest cells) and none of the DMA engine's 69. The cones' sizing adds 2.5 s to the compute tile's
  export (141 cells sized) and 5.8 s to the DMA engine's (458 cells). No full-size start was run with it.

Release 1.0 meets 15 of the 20 bars on the compute tile and misses five: the failing enables in both modes, clock
power in both modes and cell area (`runs/compute_tile/bars.md`, written by the release run). It does not meet its
bars on the one full-size block that it names. Each miss is in the known issues with its best figure and its cause.

| Figure, release run | Baseline | Bar | regate | Met |
|---|---:|---:|---:|---|
| Enables failing setup, func / host, listed pins excused | 25 / 18 | 0 / 0 | 25 / 19 | no |
| Setup WNS of other paths, func and host (ps) | -77.5 | -110.7 | -86.6 | yes |
| Setup TNS of other paths, func / host (ps) | -4,027 / -2,692 | -5,022 / -3,356 | -4,735 / -3,299 | yes |
| Worst hold after repair, fast, func / host (ps) | -4.7 / +10.9 | -9.8 / +0.36 | +3.9 / +7.6 | yes |
| Hold TNS after repair, func / host (ps) | -7.6 / 0 | -58.6 / -25.9 | 0 / 0 | yes |
| Clock power, func / host (uW) | 818.6 / 723.4 | 753.1 / 665.5 | 1,962 / 1,775 | no |
| Slew, capacitance and fanout violations, slow | 12, 0, 0 | 12, 0, 0 | 1, 0, 0 | yes |
| Cell area (um2) | 7,574 | 7,725 | 7,939 | no |
| Fixed objects as at the start | | every variant | all equal | yes |

The release's regate makes the sixth decision, and every judged figure of it is the sixth attempt's byte for byte.
On the full tile it took 307 s at 5437eef beside an engine build and unit-test run on two cores, and 321 s on the idle
machine at 5a9c14a, against a bar of 20 minutes.

What is met:

- The start lies in its window in both modes: slow-corner WNS -7.2% of clk_core's 870 ps in func and -6.6% of
  clk_host's 875 ps in host, at 63.9% utilization and 58,686 cells ("Compute tile start"). The release run made it
  again byte for byte.
- Every crossing is constrained in both modes, with a bench check for each exception inside clk_host that is seen to
  fail on a broken handshake, and port budgets count from each interface's own tree. Sign-off's early checks pass in
  both modes on the full and the reduced start.
- The stock flow repairs both modes (CI step `two_mode`), keeps the fixed objects (compared in every judged variant),
  buffers `test_en`, and runs with the tree builder's default buffer or with the derived list (`TREE_BUFFERS`).
- The null edits of the reruns (one or two sites) agree with the start within 0.001 ps of WNS, 0.46 ps of TNS and
  0.016% of wirelength in both modes (`runs/compute_tile/null_edits.txt`).
- The judging gives clock power in each mode from that mode's workload, sign-off's design-rule counts, the fixed
  objects' comparison, a port check per clock tree and a table of every failing enable.
- regate's edits hold setup WNS and TNS of the other paths, hold after repair, the design-rule counts and the fixed
  objects within their bars, and the placement is legal and the netlist proved equal by sign-off's checks, in both
  modes.
- The tree model gives D(g) within one chain step at 98% of the gates on the stock tree and 99% on regate's, in the
  release run's tree-step check.
- At release 1.0, CI ran 119 unit tests (CTest), the flow scripts' cases (the enable table among them), the bench in
  both modes (eight runs), the reduced tile to its start with a null edit and sign-off's early checks, regate on it with
  replay, test-enable, placement and equivalence checks, and the six drawn faults, of which four are planted and two are
  listed as equivalent, each caught without the freeze check.
- The user guide was followed step by step on the reduced tile at becb4d0 and again at e594302, and mended where it
  did not say what the tool does (0ef7a79).

Judged in both modes on the current start ("Compute tile baselines in both modes", "regate on the current start" and
"Release run"):

| Figure | stock | stock_list | owner | seed2 (rerun) | regate, fifth attempt | regate, release 1.0 |
|---|---|---|---|---|---|---|
| Enables failing setup, func / host | 38 / 22 | 113 / 95 | 54 / 33 | 30 / 19 | 20 / 8 | 31 / 22 |
| Setup WNS of other paths, func / host (ps) | -80.9 | -139 / -134 | -77.5 | -72.3 | -61.3 / -57.3 | -86.6 |
| Setup TNS of other paths, func / host (ns) | -4.03 / -2.83 | -45.2 / -38.3 | -4.33 / -2.69 | -4.30 / -3.11 | -3.52 / -1.93 | -4.74 / -3.30 |
| Worst hold, func / host, fast (ps) | -7.0 / -0.8 | -9.4 / -2.1 | -4.7 / +10.9 | -12.1 / +0.5 | -8.5 / -1.4 | +3.9 / +7.6 |
| Clock power, func / host (uW) | 2,055 / 1,877 | 819 / 723 | 2,323 / 2,113 | 2,066 / 1,887 | 1,920 / 1,738 | 1,962 / 1,775 |
| Cell area (um2) | 7,921 | 7,574 | 8,075 | 7,963 | 7,927 | 7,939 |
| Slew violations, slow corner | 12 | 12 | 12 | 12 | 1 | 1 |
| Fixed objects as at the start | yes | yes | yes | yes | yes | yes |

stock_list takes the derived buffer list (BUFx4) and owner the owner's corrected split. The baseline on each figure is
the best of stock, stock_list and owner. The noise band is the spread over stock and seeds 2, 3 and 4: 33.2 ps of WNS,
995 ps of TNS in func and 664 ps in host, 18 and 21 failing enables, 5.1 and 10.5 ps of worst hold, 27 slew violations
(seed3 alone has 39), and 11.4 uW (0.6%) of clock power. Four regate attempts, the third to the sixth, were continued
and judged on the current start ("regate on the current start"), after two on the first start. The fifth (engine at
8cbed75) has the best figures, -6.6% and -7.4% of clock power against stock with 20 and 8 failing enables. The release
keeps the sixth decision's engine (a74c1ae, with 37a0777's row labels), whose changes mend a fault of the harm rule
(the derate loss that retiming can't see) and weigh a cell's setup growth in the cell that a failing enable is offered
(design review U4). It was predicted better than the fifth and came out worse, for reasons traced in the known issues.

What is open is in the known issues.

## Known issues

- **Paths through a register's clear pin are not timed.** Both blocks' reset copies change only just after a clock
  edge, so a path from a copy through a cleared register's clear pin and on to a register, gate enable or SRAM input
  that the reset does not clear is a single-cycle path. The timer leaves clear and preset arcs out unless
  `sta_preset_clear_arcs_enabled` is set before the design is read, and neither the flow's repair nor sign-off sets
  it. With the arcs in (`flow/probe/clear_arcs.tcl` on the reduced starts that CI made from a clean clone at
  c54c4bb, placement parasitics, slow corner, mode func), the compute tile has -186.2 ps at an activation SRAM's
  `addr_in`, on a path from the sequencer's copy through the clear of a sequencer state register, and -161.3 ps at
  weight bank 0's SRAM gate enable. The DMA engine has -66.7 ps at the command FIFO's write gates, on a path from
  the bus reset's copy through the clear of the bus link's request synchronizer, and -3.4 ps at request FIFO entry
  gates. The probe cannot tell a path that matters from one whose endpoint another input holds at that edge (an
  SRAM's address is ignored while its gate is closed, and the register port closes on the same copy, which may hold
  the push low by itself), and none of these was traced. It also reports paths that end on elements which the same
  reset clears, such as the DMA engine's timeout gates behind the bus reset's copy (-269.1 ps). Turning the arcs on
  in the flow would therefore need exceptions first, and no run was made with them. On the reduced starts at
  28d6c04, before the second reset stage and the overlapping-reset mend, the same probe gave -76.7, -44.4, -201.9
  and -390.0 ps at those places.
- **Reset corners not covered.** A new mem reset that lands as the previous flush request falls (the request low for
  under three edges) could clear the bit that holds the register port unlinked (design review Q2) on the old request,
  and no bench run makes that case. The compute tile's run `overlap_reset` drops both resets at one instant at four
  points of the host cycle, and one after the other in either order up to 1.95 host periods apart, released under a host
  period apart, with both low together across four host edges. Rounds across five and six edges (either outcome allowed,
  and each seen to be one of the two whole) and across seven to ten (power-up) follow, as they do in the DMA engine's
  `overlapping_resets`. In simulation five edges always carried the transfer out and six never did, so neither bench
  shows both outcomes at one count. `overlap_reset` holds its timing only near the default ratio of the clocks. With a
  host period of 2.4 core periods it fails in its first four-edge round (a run after the commit gives no results), which
  we take for the bench's window for the core reset's fall, set for the default ratio so that the core can't answer
  before its own reset, not traced further, and that run is not in CI. Later falls, where the host may have seen the
  acknowledge first and the outcome is a transfer carried out and then cleared, and longer release gaps are not run. In
  mode host the core runs on clk_host, so there the fall never moves against the core clock. The case of the DMA
  engine's specification in which a stage misses the fall and its copy asserts one edge late, at F3, can't occur in RTL
  simulation and is not exercised.
- **The power-up reset is told by its length.** Each port counts the edges of its clock at which its copies of both
  resets are asserted, so a reset source that holds both resets low together across seven edges or more in normal
  operation drops the transfers that the port took then, and a power-up reset shorter than seven edges, which the
  specifications rule out, leaves a request that powered up set to be carried out. The release delay that keeps the
  other side from sampling a request that the clear drops holds only while neither clock's period exceeds 2.5 times the
  other's in mode func, which the specifications require and nothing in the blocks checks. CI runs `power_up` of both
  blocks in mode func with one period 2.4 times the other, each way, and the DMA engine's `overlapping_resets` with
  clk_bus at 2.4 times clk_mem. On the RTL before the release delay the runs with the port's clock the slower failed at
  some of three seeds, and those with it the faster passed. The benches set the request registers by name at power-up.
  The compute tile's bench also passed `power_up` from Verilator's random initial values at 100 seeds in each mode, and
  `overlap_reset` and `workload` at 10 (run by hand on the RTL of ca7fd6a, not in CI). On the DMA engine such runs at
  166bda5 failed at about half of ten seeds in each mode on effects of the simulator's random start that the bench can't
  tell from faults (crossing checks firing before the reset reaches the copies, asynchronous clears that start low and
  never act), so they were not kept.
- **The memory outside the DMA engine is taken on trust.** The DMA engine's specification requires the memory
  behind the bus port to close on a clocked copy of `rst_bus_n` at F2, and the bench's memory model does so. Nothing
  in the block can enforce it, and the reset-term check follows a port input only where the block declares it
  (`reset_inputs.txt`), which the DMA engine does for none now. Payload inputs were never declared.
- **Release 1.0 misses five of its bars.** The failing enables in both modes, clock power in both modes and cell
  area are missed on the compute tile (the three items below), so the release does not meet its bars on the block
  that it names. Six attempts were made in all, four of them on the current start ("regate on the current start").
- **Enables not closed.** The release's regate leaves 31 failing enables in func and 22 in host after routing (25
  and 19 once the excused listed pins are set apart), against stock's 38 and 22 and a bar of zero. The best figure
  is the fifth attempt's, 20 and 8 (9 and 4 with the excused pins apart). Most of the misses are the array's row
  gates, their clones and the MAC accumulator gates, which fail because the core tree's deepest arrival (W) comes out
  60 to 77 ps later at the tree step than the model predicts (782.0 against 722.0 ps for the release decision). Part
  of that gap is the model's own error on the row stage, and most is the padding that the tree builder adds against
  its own timing view, which times the MAC register trees 80 to 100 ps later than the timer ("Tree model against the
  built tree", section "Where the core tree's W is lost"). The sixth decision clones the gates of rows 3, 4 and 6 with
  clones predicted to meet by 5 to 78 ps, all of which fail before the repair that follows the tree. That repair then
  serves them first on the sequencer's enable net that they share with the accumulator gates, which it leaves
  behind four BUFx12f (section "The tree step's rebuffering traced"). The clones come from 2d2c924 alone: offered
  ICGx4 in place of a DC cell, row 3's partitions meet by a few picoseconds where none did before, the lowest-power
  rule takes one, and rows 4 and 6 follow once row 3's edit lifts the harm on row 1's gate (section "Which engine
  change made the row-gate clones"). The bank gates fail from the `load_valid` and `load_bank` ports by up to 100 ps,
  and the engine lists most of them as unfixable. The table of every failing enable of the stock run is
  `runs/compute_tile/figures/full_stock.enables.md`.
- **Clock power, missed after six attempts.** The release's regate gives 1,962 uW in func and 1,775 uW in host, 4.5%
  and 5.4% below stock, where the model predicted 12.0% and 13.4%. The best figure is the fifth attempt's, 6.6% and
  7.4% below stock. The bar is 8% below the baseline, which takes its clock power from stock_list (753 and 666 uW
  bars), so no attempt with the default tree buffers comes near it. At the tree step the builder placed 102 chain
  buffers for the release decision against 80 predicted. The chains follow the builder's clusters of the macro trees,
  which the model does not follow after an edit, and its padding against its own timing view ("Tree model against
  the built tree", section "Clock power, predicted against built, by part").
- **The baseline takes each figure from a different setting.** The BUFx4 list cut clock power by 60% and gave away
  58 ps of WNS, 41 ns of TNS and 75 enables in func (stock_list in "Compute tile baselines in both modes"). It also
  gives the smallest area (7,574 um2, 4.4% below stock), so the area bar (2% above the baseline) is 7,725 um2, which
  every default-setting variant misses (stock 7,921, the release's regate 7,939).
  Since each bar's baseline is the better stock run on that figure, the power bars follow the list and the timing
  bars the default, which no single setting meets. The variants keep the default. A strong root can't be set apart
  from the rest, since the tree builder takes the root buffer under every gate and as its delay buffer ("Tree buffers
  with a strong root").
- **Tree model short of its targets.** In the release run's tree-step check, D(g) is within one chain step at 98% of
  the gates on the stock tree and 99% on regate's, but padding is within one buffer at 88% and 91% (target 90%), and
  the failing-enable count is off by more than 10% (31 predicted against 21 built on the stock tree in func, 26
  against 40 on regate's). Clock-cell power is predicted 5.7% low on the stock tree ("Tree model against the built
  tree").
- **Design review U4 is open.** Retiming with every register at its root's arrival hides skew that edits move
  between register families. The cell that a failing enable is offered and the unfixable arithmetic take the cell's
  setup growth with its stage delay (2d2c924, 939e810, b6956f3). The deepest-arrival step still picks its cells by
  subtree delay alone (T5) and weighs their setup only through the enables that it counts, so a group resize may
  leave a row gate failing by more than before as long as no more enables fail (row 3's gate, moved from ICGx4 at
  +8.6 ps to ICGx2p67DC at -28.4 ps in the sixth decision).
- **The band rests on four runs.** A null edit of one or two sites turns into 33 ps of WNS, up to 1 ns of TNS and up
  to 21 failing enables after the continuation, so the timing bars are loose, and the band decides the WNS and TNS
  bars that the release's regate meets (-86.6 ps against a baseline of -77.5, -4,735 ps against -4,027 in func). The
  specification asks for more reruns where the band decides a bar, and none was added. A rerun can only widen the
  spread, so it could loosen a bar but not turn a met one into a miss, and the bars as judged are the stricter ones.
- **The listed enables are excused per mode.** `flow/compare.py` excuses a listed pin only where stock and owner
  both fail at it in that mode. In the release's bars table 13 of the 22 listed pins
  (`runs/compute_tile/unfixable_enables.txt`) are excused in func and 4 in host. Stock or owner meets in func at all
  nine listed gates of the host interface, and in host at those nine and at nine of the ten listed bank gates, so the
  engine's arithmetic for them does not hold after routing. `flow/compare.py` as it stood before the list gave modes
  reported 26 of those pins as tool defects (9 in func, 17 in host). Release 1's list gives no mode, so the present
  `flow/compare.py` refuses it, and the listing of release 1's start under the fastest-cone arithmetic is not known,
  since no full-size run was made with it.
- **Sign-off fails stock_list on clock slew.** At the typical corner three result-column registers' clock pins see
  61.1 ps against 60 in both modes with the BUFx4 tree. No pending row covers it, so stock_list's sign-off verdict
  is FAIL. Stock and owner pass that item.
- **Sign-off still fails every variant** on slew at the SRAM gates' outputs (an ICGx1 drives each SRAM clock pin,
  0.435 ns against 0.32), on host reset recovery (-81 ps, the host reset has no registered copies), on setup, as the
  start's window means it to, on host_ready's output setup (-10.6 ps in stock) and on hold at six SRAM write-data
  pins (-7.0 ps at FF in stock). A pending row that no failure falls under is itself failed, so the owner run,
  without the output-setup miss, and the release's regate, without a hold miss, fail on those rows.
- **Sign-off's port checks can't judge per-tree budgets.** Its sdc and port-skew checks take the mean over all of a
  clock's registers, which in mode host mixes the host tree and the core tree below the mux (signoff 1.6d).
  `flow/port_check.sh` stands in for them, with each interface counted from its own tree. Every port delay passes in
  both modes at every corner. The result port's registers on the core tree sit 97 ps from that tree's mean at SS in
  stock against 43.5 ps, which is the block's own miss and the one that sign-off reports in mode func. The pending
  rows that blame the tool were tried again with sign-off 1.6d on the release run's stock judging: port_skew/host
  still measures all 320 host-port registers against the mean of both trees (0.464 ns at SS against 0.044), and
  input_delay/host and output_delay/host still judge the core ports' budgets against that mean, so the rows stay.
- **Sign-off's whole release check was not run.** The judging runs sign-off's timing, placement, routing and power
  groups, with equivalence for the edited variants. The function, decks and project groups judge the test block
  rather than the tool and are not part of `make full`, and the pending rows would fail `signoff run --release` in
  any case.
- **Final-report pictures left out.** The platform's final report saves a picture of each scene's clocks, and with
  two modes loaded the clock viewer stops on a clock that a scene's mode lacks (GUI-0074). `make variant` leaves the
  pictures out (`flow/final_report.tcl`).
- **Divided-clock hold in the flow.** With both corners in one session, the flow's hold repair sees the status
  counters on clk_host_div fail by about 180 ps, a known effect of a divided clock's latency mixing corners; it
  gives up on them. Sign-off times one corner at a time.
- **Weaknesses found in the tool and not yet fixed.** A partition is taken when its clones are predicted to meet by a
  few picoseconds, with no allowance for the model's known error at W. Only the 10 worst paths through each enable
  driver are priced for the load that clones add. A port is blamed through the root its delay counts from, or
  through its reference pin. No case has a port whose nearest root differs between the two states or a port with
  delays on several clocks, or an output delay with a reference pin. A port that mixes a delay with network latency
  and a plain one is left as written and counted as unmoved, although the timer moves the plain one with its clock's
  latency. The engine prices register clock pins by their capacitance alone, which moves no decision since no edit
  changes the registers' count or rate. `regate-engine evaluate` on a decision with the slow corner's figures alone
  writes every corner's figures. The engine pulls registers only in families that it partitioned or merged, and no
  engine case has one that keeps no clone and moves only registers (the row check reads such a family as `resize`
  since 1f29ee7, shown on a hand-written decision). The workload build takes four cores whatever `NUM_CORES` says.
  `flow/run_regate.sh` and `flow/judge.sh` read the periods from the func SDC's first lines by pattern. The
  deepest-arrival step's open questions still stand: what a repeat of the step compares against, two replica
  families that move W only together, and against which state a family's own pulls are judged where another family
  moves the same root's W.
- **Release 1's start depended on the checkout's path** (mended for later starts by `flow/synth_run.sh`). A clean clone at a longer path synthesized a netlist with the same
  54,229 cells and area as the recorded start but other internal names (its canonical RTLIL was the same byte for
  byte), and its start came out at -3.8% and -3.2% of the periods, outside the start window. Synthesis from a clone
  at another path of the same length as the recorded start's (10 characters) gave the recorded netlist byte for byte,
  and so did a run from the recorded start's own checkout with another work folder and another NUM_CORES, while a
  10-character symbolic link to a longer path did not. So Yosys's result follows the length of the paths it is run
  with, the working folder among them, which points at an order that depends on memory layout. The cause inside the
  tool was not found. `make full` stops when the start is outside its window (`flow/start_window.py`), and the
  release run is made from a clone at a 10-character path.
- **The release run was made in two parts.** Its first part at 5a9c14a was cut off by the end of a working session, in
  regate's continuation, and it was resumed on the same build folder at 5437eef ("Release run"). Every stage is keyed
  on the content of its inputs, and every judged figure came out byte for byte as in the earlier records of the same
  variants, but no single uninterrupted `make full` has been run. The parts' times add up to about 7 h 20 min on this
  machine.
- **Runtime measured once on an idle machine.** regate took 321 s on the full tile at 5a9c14a in the release run with
  nothing else running, 307 s at 5437eef (check 50.4, export 91.5, decide 20.5, apply 144.5 s) beside an engine build
  and unit-test run on two cores, and 679 s at 44cdd17 beside two continuations. With the trial tree it took 508 s
  at ced0aa2 on release 1's start, on three cores of a machine at a load of about 18 (trial 112.8 s). The bar is 20
  minutes.
- **Cell count.** The start has 58,686 cells, more than the 45,000 that the architecture expects and the
  requirements' range of 25,000 to 45,000. Nothing was cut to match.
- **The full-adder map is off.** The stock hold repair stopped with ODB-1200 on FAx1 cells, so synthesis maps adders
  to simple gates, as the closing notes for ASAP7 at size advise.
- **Second release not done.** Both starts were made again after each reset change, and no candidate run on them is
  judged yet, so no tree setting is chosen and no baseline, band or enable table is recorded. The compute tile's
  runs take about two hours each, and the two blocks' runs are made one at a time each, side by side. The tool does
  not yet predict the tree builder's own view of the tree (engine tests derived again for the builder-view model,
  57 of 65 of them passing, were not kept and are not in the repository), has no margin, and builds its trial tree
  but neither fits its model to it nor decides again.
- **The DMA engine is smaller than the requirements' size.** Its start has 20,652 cells where the requirements give
  about 25,000, and nothing was added to reach that.
- **The DMA engine's worst path moves from start to start.** Before the reset mend, WNS jumped by up to 130 ps
  between starts at periods 5 ps apart, and after it the worst path's delay moved by tens of picoseconds between
  starts, so the 880 ps start lies in its window by the luck of its placement ("DMA engine start").
- **The DMA engine's judging stops at the enable table.** On the stock variant of the start before the power-up mend,
  `flow/enable_table.tcl` finds a register below `u_queue_access.u_fetch_order.clock_gate_79` whose clock pin has no
  arrival in mode func, so no DMA engine variant has figures. Its sign-off verdict is FAIL on slack, clocks, electrical
  and sdc, with a slew of 2.5 ns at 625 pins among them, none traced ("First judging of a routed DMA engine variant").
  Two faults of the block's sign-off configuration that the same run found are mended.
- **The DMA engine's tree loses its timing.** On the start before the reset mend, at the tree step more than half of its 180 gates fail their enables in
  every tree setting, and the other paths fall from -73.8 ps with ideal clocks to between -103 and -126 ps in func
  and about -270 ps in mode single after the repair, while the hold repair inserts up to 1,950 buffers, most of them
  for the divided clock's timeout counters. The causes were not traced ("Tree setting of the DMA engine start").
- **regate on the reduced DMA engine raises predicted clock power.** In CI it clones six gates and resizes three to
  close one of 24 failing enables, and predicts 1,824 against 1,747 uW in func. The trial tree puts the core tree's
  built W 59 and 84 ps after the prediction there, and the divided clock's W 175 to 204 ps after it on every block.
- **The fastest cones are sized together and by a rule of thumb.** The export sizes every enable cone at once, so a
  cell's larger input pins in one cone load a net that another cone shares, and it takes each cell's equivalent of
  least intrinsic delay plus drive resistance times its load rather than searching the sizes. The figure is the
  timer's for that one sizing, or the slack as placed where that is higher, so it can lie below what a repair of
  one cone alone reaches. A cone cut at `cone_limit` or at a loop is sized up to the cut only.
- **A mem reset of the DMA engine posts no error completions.** The plan asks for an error completion for every
  channel with a move in flight after a reset of either domain. A mem reset clears the only record of each channel's
  descriptor, so the bus side could post records for some channels only, and the specification reports the reset in
  an interrupt status bit instead ("DMA engine", section "Mem reset alone").
