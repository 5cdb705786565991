# regate

`regate` clones, merges and regroups the integrated clock gates of a placed block and pulls their registers toward
them, between detailed placement and clock-tree synthesis. Its aim is that every gate's enable meets setup once the
tree is built, and that the clock network costs less power than the stock flow's, without giving up data-path
slack, hold or area. It is a C++ engine (`src/`) that makes every decision, driven by a Tcl layer (`tcl/`) inside
OpenROAD that reads the database and the timer and applies the edits. The two talk through the plain-text files
described in `doc/exchange.rst`.

The repository also holds the two test blocks' sources and their stock flow. Only the compute tile exists so far.

| Path | Contents |
|---|---|
| `src/`, `CMakeLists.txt` | Engine (`regate-engine`) |
| `tcl/`, `bin/regate` | Tcl layer and launcher |
| `doc/` | Specification, exchange files, models, design review table, user guide |
| `tests/unit/` | Engine and tool tests (CTest) |
| `tests/cases/compute_tile/` | RTL, bench, SDCs for modes func and host, flow settings, design description |
| `tests/cases/regate_small/`, `regate_dev/`, `measure/` | Small hand-written cases |
| `tests/faults/` | Planted-fault draw, table and planting |
| `tests/ci/`, `tests/run_ci.sh` | CI steps |
| `flow/` | Synthesis script and flow hooks, start and continuation, owner's split, activity, judging, compare |
| `signoff/` | Sign-off configuration and the specification's limits for the compute tile |
| `runs/` | Run records and figures |

## Use

```
make engine                      # build/engine/regate-engine
bin/regate run -db START.odb -corner slow=slow -corner typical=typical -corner fast=fast \
  -liberty slow=... -liberty typical=... -liberty fast=... -mode func=func.sdc -mode host=host.sdc \
  -activity func=func.saif -activity host=host.saif -activity_scope TOP/compute_tile_tb/dut -rc setRC.tcl \
  -tree_buffer BUFx24_ASAP7_75t_R -hold_margin 10 -out OUT
```

`doc/user_guide.rst` describes the options, the outputs and the replay. `flow/run_regate.sh` runs the tool on the
compute tile's start with the right inputs.

## Tests

The test command, which CI runs through `.ci/run`, is

```
make test
```

It checks the frozen inputs of the full-size start, builds the engine, runs the unit tests (CTest), checks the flow
scripts on their own small cases (repair in both modes among them), runs the workload bench on the reduced compute
tile in both modes with its crossing checks, takes that tile through the stock flow to its start, judges a null edit
there, runs sign-off's early checks on it, runs `regate` on it and checks the result (legal placement and
equivalence by sign-off, replay and test enables by our own check), and plants the drawn faults in copies and
requires each to be caught without the freeze check. It ends with a line `CI: N passed, N failed`.

Full-size runs are make targets outside CI:

```
make start TILE_CONFIG=full NUM_CORES=8                           # the start, redone when its inputs change
TREE_BUFFERS=default make variant TILE_CONFIG=full VARIANT=stock NUM_CORES=7
TREE_BUFFERS=list make variant TILE_CONFIG=full VARIANT=stock_list NUM_CORES=7
make variant TILE_CONFIG=full VARIANT=seed2 NUM_CORES=7           # also seed3, seed4 (null edits of one or two sites)
bash flow/run_owner.sh full build/owner/full/owner.odb            # the owner's split
make variant TILE_CONFIG=full VARIANT=owner VARIANT_START=$PWD/build/owner/full/owner.odb
bash flow/run_regate.sh full build/regate/full/out
make variant TILE_CONFIG=full VARIANT=regate VARIANT_START=$PWD/build/regate/full/out/edited.odb
bash flow/judge.sh full VARIANT                                   # sign-off, each mode's workload, our measurement
make full                                                         # all of the above, then the bars table
FULL_CONTINUATIONS=1 make full                                    # the same with one continuation at a time
```

`flow/probe/cts.sh` runs the stock tree step alone on a start and prices the clock cells, in about 8 minutes.

## Status

Figures below come from the runs recorded in `runs/compute_tile/`, each record naming its commits. This text was
brought up to date with them at 7f6d1e7, for the sixth decision and the release run at the commit that adds "Release run",
for the sixth attempt's judging, apply's runtime and the release run's resume at 761e74a, and for the release run's
third try, regate's idle runtime and the traced tree-step repair at the commit that adds "Third try, on a new
machine, at 5a9c14a" to "Release run"; 7f6d1e7 adds the judged seeds 3 and 4, the noise band and the bars table to
"Compute tile baselines in both modes".

The first baselines, and regate's two attempts judged against them, are superseded (`runs/compute_tile/first/`),
because they couldn't judge the tool in mode host. The block, its constraints, its flow and the judging were remade
for both modes, and the new start was made and frozen ("Compute tile start"). After its build folder was lost with
its machine, the start was made again at 237c765, byte for byte the same.

What is met:

- The start lies in its window in both modes: slow-corner WNS -7.2% of clk_core's 870 ps in func and -6.6% of
  clk_host's 875 ps in host, at 63.9% utilization and 58,686 cells ("Compute tile start").
- Every crossing is constrained in both modes, with a bench check for each exception inside clk_host that is seen to
  fail on a broken handshake, and port budgets count from each interface's own tree. Sign-off's early checks pass in
  both modes on the full and the reduced start.
- The stock flow repairs both modes (CI step `two_mode`), keeps the fixed objects (compared in every judged variant),
  buffers `test_en`, and runs with the tree builder's default buffer or with the derived list (`TREE_BUFFERS`).
- The null edits of the reruns (one or two sites) agree with the start within 0.001 ps of WNS, 0.46 ps of TNS and
  0.016% of wirelength in both modes (`runs/compute_tile/null_edits.txt`).
- The judging gives clock power in each mode from that mode's workload, sign-off's design-rule counts, the fixed
  objects' comparison, a port check per clock tree and a table of every failing enable.
- The deepest-arrival step now takes a harm-free edit on the full start (array and row gates sized together),
  predicted -5.8% of clock power in func and -6.2% in host ("The deepest-arrival step on the full tile").
- CI runs 107 unit tests (CTest), the flow scripts' cases (the enable table among them), the bench in both modes
  (eight runs), the reduced tile to its start with a null edit and sign-off's early checks, regate on it with replay,
  test-enable, placement and equivalence checks, and the six drawn faults, of which four are planted and two are
  listed as equivalent, each caught without the freeze check.

Judged in both modes on the current start ("Compute tile baselines in both modes"):

| Figure | stock | stock_list | owner | seed2 (rerun) | regate, third attempt | regate, fourth attempt |
|---|---|---|---|---|---|---|
| Enables failing setup, func / host | 38 / 22 | 113 / 95 | 54 / 33 | 30 / 19 | 38 / 24 | 25 / 10 |
| Setup WNS of other paths, func and host (ps) | -80.9 | -139 | -77.5 | -72.3 | -81.0 | -57.9 |
| Setup TNS of other paths, func (ns) | -4.03 | -45.2 | -4.33 | -4.30 | -3.85 | -4.86 |
| Worst hold, func / host, fast (ps) | -7.0 / -0.8 | -9.4 / -2.1 | -4.7 / +10.9 | -12.1 / +0.5 | -8.8 / +2.8 | -5.0 / +9.4 |
| Clock power, func / host (uW) | 2,055 / 1,877 | 819 / 723 | 2,323 / 2,113 | 2,066 / 1,887 | 2,003 / 1,826 | 1,931 / 1,752 |
| Cell area (um2) | 7,921 | 7,574 | 8,075 | 7,963 | 7,930 | 7,925 |
| Slew violations, slow corner | 12 | 12 | 12 | 12 | 12 | 1 |
| Fixed objects as at the start | yes | yes | yes | yes | yes | yes |

stock_list takes the derived buffer list (BUFx4) and owner the owner's corrected split. The baseline on each figure
is the best of stock, stock_list and owner: 38 and 22 failing enables (stock), WNS -77.5 ps (owner), TNS -4.03 ns
(stock), hold -4.7 and +10.9 ps (owner), 7,574 um2 and 819 and 723 uW of clock power (stock_list). The noise band
is the spread over stock and seeds 2, 3 and 4: 33.2 ps of WNS, 995 ps of TNS in func and 664 ps in host, 18 and 21
failing enables, 5.1 and 10.5 ps of worst hold, 27 slew violations (seed3 alone has 39), and 11.4 uW (0.6%) of clock
power. The bars table (`runs/compute_tile/bars.md`) judges the fourth attempt: 15 of its 20 rows are met, WNS, TNS,
hold, design-rule counts and fixed objects among them, and the enables in both modes, clock power in both modes and
area are missed. Against stock, the third
attempt cut clock power by 2.5% in func and 2.7% in host, with WNS 0.1 ps and hold 1.8 ps worse, both within or at
the edge of the spread between stock and seed2. The fourth cut it by 6.0% and 6.6%, with 13 and 12 fewer failing
enables and 11 fewer slew violations, but 829 ps more TNS ("regate on the current start"). Against the baseline's
clock power, which comes from stock_list, every regate attempt is far above the bar (753 uW in func), since the
variants are continued with the tree builder's default buffers.

The sixth attempt (regate6) meets 15 of the 20 bars, host hold among them, and misses the enables in both modes,
clock power in both modes and area, as the fifth did. Its clock power fell 4.5% in func and 5.4% in host against stock, less than the fifth's 6.6% and 7.4%,
with 31 and 22 failing enables ("regate on the current start", section "Sixth attempt judged"). On the full tile
regate took 321 s on an idle machine in the release run at 5a9c14a, against a bar of 20 minutes (679 s beside two
continuations after apply's slack readout was mended, section "Apply runtime").

What is open is in the known issues.

## Known issues

- **The band is wide and rests on four runs.** A null edit of one or two sites turns into 33 ps of WNS, up to 1 ns
  of TNS and up to 21 failing enables after the continuation, so the timing bars are loose, and the TNS bar of func
  is decided by the band (the fourth attempt at -4,856 ps against -5,022). The specification asks for more reruns
  where the band decides a bar, and none was added, since each continuation takes about 3 h 40 min on this machine.
  The bars table counts every failing enable, because the fourth attempt's list of unfixable enables was lost with
  its build folder.
- **Sign-off fails stock_list on clock slew.** At the typical corner three result-column registers' clock pins see
  61.1 ps against 60 in both modes with the BUFx4 tree. No pending row covers it, so stock_list's sign-off verdict
  is FAIL. Stock and owner pass that item.
- **Sixth attempt judged, and worse than the fifth.** The sixth decision (engine at a74c1ae: cells offered by stage
  delay and setup growth, the unfixable arithmetic at that cell, and the harm rule held with and without the change
  of derate loss) predicted -12.0% and -13.4% of clock power after apply. Continued as `regate6` and judged, it gave
  1,962 and 1,775 uW (-4.5% and -5.4% against stock), 31 and 22 failing enables (25 and 19 with the excused listed
  pins apart), WNS -86.6 ps and TNS -4,735 ps in func, and worst hold +3.9 and +7.6 ps. The fifth attempt (engine at
  8cbed75) gave 1,920 and 1,738 uW, 20 and 8 failing enables and WNS -61.3 ps. The tree builder added 75 uW more
  balancing buffers than in the fifth (102 chain buffers at the tree step against 80 predicted), and the tree step's
  timing repair strung rebuffers on the sequencer's enable net to the MAC accumulator gates, which lost up to 100 ps
  there ("regate on the current start", section "Sixth attempt judged"). A probe of the tree step traced it (section "The tree
  step's rebuffering traced"). The row-gate clones, predicted to meet, fail by 32 to 127 ps before the repair
  because the built W lies 60 ps above the predicted one, and the repair serves them first on the enable net that
  they share with the accumulator gates, which it leaves at the end of a chain of four BUFx12f. The bars table (`bars.md`) judges the sixth attempt, and its version at 42490d9 the fifth. The
  deepest-arrival step's open questions of the last attempts still stand: what a repeat of the step compares
  against, two replica families that move W only together, and against which state a family's own pulls are judged
  where another family moves the same root's W.
- **The baseline takes each figure from a different setting.** The BUFx4 list cut clock power by 60% and gave away
  58 ps of WNS, 41 ns of TNS and 75 enables in func (stock_list in "Compute tile baselines in both modes"). It also
  gives the smallest area (7,574 um2, 4.4% below stock), so the area bar (2% above the baseline) is 7,725 um2, which
  every default-setting variant misses (stock 7,921).
  Since each bar's baseline is the better stock run on that figure, the power bars follow the list and the timing
  bars the default, which no single setting meets. The variants keep the default. A strong root can't be set apart
  from the rest, since the tree builder takes the root buffer under every gate and as its delay buffer ("Tree buffers
  with a strong root").
- **Clock power, missed after six attempts.** The best figure is the fifth attempt's, -6.6% in func and -7.4% in host
  against stock, far above the bar against the stock_list baseline. The third attempt cut clock power by 2.5% in func and 2.7% in host
  against the stock run of the same setting (regate at c9b6584, "regate on the current start"), against a bar of 8%
  below the baseline. The model predicted 5.8% and 6.2%, and counts about twice what a removed chain buffer saves at
  the tree step. The fourth attempt (engine at 3d930a2, gates sized to their Liberty
  transition limit, 186 gates to ICGx2), continued and judged, cut clock power by 6.0% in func and 6.6% in host
  against stock, where the model predicted 11.2% and 12.0%. It also took the failing enables from 38/22 to 25/10, the
  slew violations from 12 to 1 and WNS from -80.9 to -57.9 ps, but TNS of the other paths from -4.03 to -4.86 ns,
  three times the stock-to-seed2 spread ("regate on the current start") but within the band of all four unedited
  runs (995 ps, "Compute tile baselines in both modes").
- **Enables not closed.** The fifth attempt leaves 20 failing enables in func and 8 in host, 9 and 4 once the
  excused listed pins are set apart, and the sixth 31 and 22. The fourth attempt leaves 25 failing enables in func and 10 in host (stock 38 and 22,
  third attempt 38 and 24). In the third attempt the array and row gates fail by 14 to 107 ps after sizing, because the model puts the core tree's deepest arrival
  132 ps early, 32.6 ps of it the model's own error on the row stage and above, and 99.7 ps the tree builder's
  padding against its own timing view ("Tree model against the built tree"). The bank gates fail from the
  `load_valid` and `load_bank` ports by up to 100 ps, and the engine lists most of them as unfixable. The table of
  every failing enable of the stock run is `runs/compute_tile/figures/full_stock.enables.md`.
- **Tree model short of its targets.** D(g) is within one chain step at 98 to 99% of the gates, but padding is within
  one buffer at 87 to 88% (target 90%), clock-cell power is predicted 5.7% low on the stock tree, the change of power
  that an edit makes is predicted about twice too large, and the failing-enable count is off by more than 10%.
- **Design review U4 is open.** Retiming with every register at its root's arrival hides skew that edits move
  between register families. The cell that a failing enable is offered and the unfixable arithmetic now take the
  cell's setup growth with its stage delay (2d2c924, 939e810, b6956f3), so a bank gate is no longer listed against
  ICGx8DC's stage without its 45 ps larger setup. The deepest-arrival step still picks its cells by subtree delay
  alone (T5) and weighs their setup only through the enables that it counts, so a group resize may leave a row gate
  failing by more than before as long as no more enables fail (row 3's gate at -28.5 ps in the sixth decision).
- **Sign-off still fails every variant** on slew at the SRAM gates' outputs (an ICGx1 drives each SRAM clock pin,
  0.435 ns against 0.32), on host reset recovery (-81 ps, the host reset has no registered copies), on setup, as the
  start's window means it to, on host_ready's output setup (-10.6 ps in stock) and on hold at six SRAM write-data
  pins (-7.0 ps at FF in stock). A pending row that no failure falls under is itself failed, so the owner run,
  without the output-setup miss, fails on that row.
- **Sign-off's port checks can't judge per-tree budgets.** Its sdc and port-skew checks take the mean over all of a
  clock's registers, which in mode host mixes the host tree and the core tree below the mux (signoff 1.6d).
  `flow/port_check.sh` stands in for them, with each interface counted from its own tree. Every port delay passes in
  both modes at every corner. The result port's registers on the core tree sit 97 ps from that tree's mean at SS in
  stock against 43.5 ps, which is the block's own miss and the one that sign-off reports in mode func. The three
  pending rows that blame the tool were tried again with sign-off 1.6d on the fifth attempt's routed database
  (`signoff run --only sdc,clocks`, 1,544 s): port_skew/host still measures all 320 host-port registers against
  the mean of both trees (0.417 ns at SS against 0.044), and input_delay/host and output_delay/host still judge the
  core ports' budgets against that mean, so the rows stay.
- **Final-report pictures left out.** The platform's final report saves a picture of each scene's clocks, and with
  two modes loaded the clock viewer stops on a clock that a scene's mode lacks (GUI-0074). `make variant` leaves the
  pictures out (`flow/final_report.tcl`). Before that, the first stock, owner and third regate runs stopped
  there after `6_final` was written.
- **Divided-clock hold in the flow.** With both corners in one session, the flow's hold repair sees the status
  counters on clk_host_div fail by about 180 ps, a known effect of a divided clock's latency mixing corners; it
  gives up on them. Sign-off times one corner at a time.
- **The listed enables are excused per mode.** `flow/compare.py` excuses a listed pin only where stock and owner
  both fail at it in that mode (ebfd686). Judged against the fourth attempt's figures with the sixth decision's list,
  13 of 22 listed pins (`runs/compute_tile/unfixable_enables.txt`) are excused in func and 4 in host: stock meets at the host gates that the engine lists as
  unfixable in func, so the engine's arithmetic for them is wrong after routing.
- **Weaknesses found in the tool and not yet fixed.** Only the 10 worst paths through each enable driver are priced
  for the load that clones add. A gate is partitioned where its clones are predicted to meet by 5 to 78 ps, while
  the built W lies 60 to 77 ps above the predicted one on the core tree at the tree step, so the row-gate clones fail
  before the repair and add failing sinks to an enable net that other gates share (section "The tree step's rebuffering
  traced"). A port is blamed through the root its delay counts from, or through its reference pin.
  No case has a port whose nearest root differs between the two states or a port with delays on several clocks, or
  an output delay with a reference pin. A port that mixes a delay with network latency and a plain one is left as
  written and counted as unmoved, although the timer moves the plain one with its clock's latency. The
  engine prices register clock pins by their capacitance alone, which moves no decision since no edit changes the
  registers' count or rate. `regate-engine evaluate` on a decision with the slow corner's figures alone writes every
  corner's figures. The engine pulls registers only in families that it partitioned or merged, and no engine case has
  one that keeps no clone and moves only registers (the row check reads such a family as `resize` since 1f29ee7,
  shown on a hand-written decision). `bin/regate` takes the last of a repeated `-db`, `-out` or `-activity_scope`
  without an error, and the workload build takes four cores whatever `NUM_CORES` says.
- **Cell count.** The start has 58,686 cells, more than the 45,000 that the architecture expects and the
  requirements' range of 25,000 to 45,000. Nothing was cut to match.
- **The full-adder map is off.** The stock hold repair stopped with ODB-1200 on FAx1 cells, so synthesis maps adders
  to simple gates, as the closing notes for ASAP7 at size advise.
- **Release 1.0 is not made.** `make full` runs in a clean clone at a 10-character path with an empty build folder.
  The build folder of the second try was lost with its machine, so a third try started on the new machine at
  5a9c14a (`FULL_CONTINUATIONS=2`, run record "Release run", section "Third try, on a new machine, at 5a9c14a"). It
  made the recorded start byte for byte, the owner's split and the sixth decision, and continued and judged stock,
  stock_list, seed2 and seed3 with every figure as recorded. The third pair, owner and seed4, finished its continuations, and regate's was running when this session stopped. Left are regate's continuation, the
  judgings of owner, seed4 and regate, the bars table and the tree-step check, about 2 h 20 min on this machine,
  where a continuation now takes 1 h 45 min two at a time. It resumes only where its build folder survives. The
  first try, at 9ea4b5c from a longer path, made a start outside its window and was stopped. The user guide was
  followed step by step on the reduced tile and mended where it did not work as written (becb4d0).
- **The start depends on the checkout's path.** A clean clone at a longer path synthesized a netlist with the same
  54,229 cells and area as the recorded start but other internal names (its canonical RTLIL was the same byte for
  byte), and its start came out at -3.8% and -3.2% of the periods, outside the start window. Synthesis from a clone
  at another path of the same length as the recorded start's (10 characters) gave the recorded netlist byte for byte,
  and so did a run from the recorded start's own checkout with another work folder and another NUM_CORES, while a
  10-character symbolic link to a longer path did not. So Yosys's result follows the length of the paths it is run
  with, the working folder among them, which points at an order that depends on memory layout. The cause inside the
  tool was not found. `make full` now stops when the start is outside its window (`flow/start_window.py`), and the
  release run is made from a clone at a 10-character path.
- **Runtime.** On an idle machine regate took 321 s on the full tile (check 49.8, export 97.3, decide 27.7, apply
  145.6 s), 347 s with the two workload simulations before it, in the release run at 5a9c14a, against a bar of 20
  minutes. That is the one idle timing. Beside two continuations it took 679 s at 44cdd17, and 406 s at 1a58e0e beside two continuations and two tree-step
  probes, each time with the same edit.
- **DMA engine and the one-more-layer netlist drop** are not built (second release).
