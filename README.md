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
  -activity workload.saif -activity_scope TOP/tb/dut -rc setRC.tcl -out OUT
```

`doc/user_guide.rst` describes the options, the outputs and the replay. `flow/run_regate.sh` runs the tool on the
compute tile's start with the right inputs.

## Tests

The test command, which CI runs through `.ci/run`, is

```
make test
```

It checks the frozen inputs of the full-size start, builds the engine, runs the unit tests (CTest), runs the
workload bench on the reduced compute tile, takes that tile through the stock flow to its start, runs sign-off's
early checks on it, runs `regate` on it and checks the result (legal placement and equivalence by sign-off, replay
and test enables by our own check), and plants the drawn faults in copies and requires each to be caught. It ends
with a line `CI: N passed, N failed`.

Full-size runs are make targets outside CI:

```
make start TILE_CONFIG=full NUM_CORES=8                           # the start, redone when its inputs change
bash flow/run_owner.sh full build/owner/full/owner.odb            # the owner's split
make variant TILE_CONFIG=full VARIANT=stock NUM_CORES=7           # also seed2, seed3, seed4
make variant TILE_CONFIG=full VARIANT=owner VARIANT_START=$PWD/build/owner/full/owner.odb
bash flow/run_regate.sh full build/regate/full/out
make variant TILE_CONFIG=full VARIANT=regate VARIANT_START=$PWD/build/regate/full/out/edited.odb
bash flow/judge.sh full VARIANT                                   # sign-off, then our measurement
```

## Status

Figures below come from the runs recorded in `runs/compute_tile/`, each record naming its commits; this text was
last brought up to date with them at the commit that adds the variants' run record.

What is met:

- The compute tile's start is frozen in its window: slow-corner WNS -6.4% of the period in func and -5.8% in host,
  at 65.7% utilization ("Compute tile start" in `runs/compute_tile/`).
- On that start, regate runs in about 4 minutes (bar: 20 minutes), merges three proven-equal layer-shadow gates, clones
  or upsizes 11 gates, pulls 157 registers, keeps every family through retiming, and writes a placement that
  sign-off finds legal and a netlist that it proves equal to the synthesized one ("regate on the full compute
  tile's start").
- Stock, owner, seed 2 and regate were routed and judged in both modes ("Compute tile variants"). Sign-off finds
  regate's routed layout legal and routed clean, and proves its netlist equal to the synthesized one.
- CI runs the unit tests, the bench, the reduced tile to its start with sign-off's early checks, regate on it with
  replay, test-enable, placement and equivalence checks, and four planted faults, all caught.

What is open is in the known issues.

## Known issues

- **Bars not all judged.** Stock, owner, seed 2 and regate were routed and judged ("Compute tile variants" in
  `runs/compute_tile/`). Seeds 3 and 4 were not run, so `flow/compare.py` has not written the bars table, and no bar
  is claimed as met.
- **No noise band.** The seed-2 run's routed database is byte for byte the stock run's: `OR_SEED` does not perturb
  this router on this block, so the reruns that the plan takes the band from give a band of zero. The band needs
  another source of variation.
- **Clock power, missed.** Judged at full size, regate's variant takes 2,197 uW of clock power against stock's 2,118
  (+3.7%), where the bar asks at least 8% below the baseline; the engine had predicted a 2.7% cut. Its tree model
  puts about 600 uW in the tree where the built tree takes about 2,000 uW, and places gate clock pins a median 85 ps
  early, so it underprices clones and pulls. Lowering the core tree's deepest arrival, which would remove padding
  across the tree, needs a move over dozens of near-equal MAC branches at once that the engine does not make. One
  attempt at full size so far ("Compute tile variants", "regate on the full compute tile's start").
- **Enable setup, missed.** After the tree, 107 of 247 enable pins still fail setup in func at the slow corner in
  regate's variant (worst -199 ps), against 129 in stock; the bar asks for none apart from listed unfixable cases.
- **Hold.** regate's variant has func hold at -42 ps after repair against the baseline's -12 ps (stock); with the
  zero band that the seed run gave, that is worse than the baseline. Its cell area, 1.5% above stock's, is inside
  the 2% bar on this one run.
- **Host mode.** In mode host the core tree hangs from the clock mux below the host tree. The model puts its deepest
  arrival 738.5 ps after the host tree's, so ten host gates whose enables are launched from core registers are
  unfixable by about 385 ps, and paths between the trees miss setup by up to 267 ps before repair. The stock flow's
  repair times mode func only (next item), so nothing in the flow closes them.
- **Stock repair sees mode func only.** ORFS reads one SDC. In a probe, adding the host mode to the flow's own
  timer session lost the first mode's paths, so the flow's repair steps time func alone; regate and the judging time
  both modes.
- **Clock power is judged in mode func only.** Sign-off's power check runs one workload in one mode.
- **Cell count.** The full compute tile's start has 62,074 cells, not the 45,000 that the architecture expects, and
  more than the 25,000 to 45,000 the requirements name for the blocks the tool serves. Synthesis gives 53,381 cells
  without the full-adder map, and the stock placement repair adds the rest. Nothing was cut to match.
- **The full-adder map is off.** The stock hold repair stopped with ODB-1200 on FAx1 cells, so synthesis maps adders
  to simple gates, as the closing notes for ASAP7 at size advise.
- **dont_touch marks are cleared before the tree.** The tree builder can't reconnect a dont_touch clock pin
  (ODB-0370) and repair can't buffer a net that reaches one (RSZ-3006), so the start carries the fixed objects' marks
  for regate and the continuation clears them.
- **The reduced tile's edits are all dropped.** On the reduced tile the one family that regate proposes is dropped
  by retiming for a host-mode setup loss between the trees, so CI's replay and test-enable checks run on an
  unedited result there; the unit tests' small case exercises both with real edits.
- **Planted constraint faults are caught by the freeze check.** F03 (a 1 ps minimum output delay) lies inside
  sign-off's own 1 to 10 ps tolerance for port delays, so only the check of the frozen inputs' hashes catches it.
- **No test of the area budget.** Design review m4 has no test yet.
- **No second review of later changes.** Clearing dont_touch before the tree, the func-only repair, the hold
  allowance and placing registers at their root's arrival in the retime changed the plan after its review, and
  have had no review of their own.
- **DMA engine and the one-more-layer netlist drop** are not built (second release).
