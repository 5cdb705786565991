# regate with the deepest-arrival step

Second full-size attempt at the clock-power bar. `bash flow/run_regate.sh full build/regate/full/out` at commit
42777e3 on the frozen start ("Compute tile start"), then the same continuation and judging as every variant
(`make variant TILE_CONFIG=full VARIANT=regate`, `flow/judge.sh full regate`). The first attempt (368f812) is in
"regate on the full compute tile's start".

## What changed since the first attempt

"Where the compute tile's clock power goes" found that half of the judged clock power is the tree builder's
balancing chains of BUFx24, whose length follows the core root's deepest arrival, and that the engine priced the
tree with the median buffer (BUFx5) instead of the tree builder's BUFx24. Three changes followed:

| Change | Commit | Effect on the full start |
|---|---|---|
| The flow names the tree builder's buffer (`-tree_buffer BUFx24_ASAP7_75t_R`) | 58807cb | model's start clock power 774 -> 2,279 uW (2,118 built) |
| Decision 5: the gates on the deepest branches are sized up together, with their replica siblings | 58807cb, 42777e3 | array gate to ICGx4, 8 row gates and 192 MAC gates to ICGx2 |
| The engine lists the families that moved a root's arrival (`mover`), and retiming blames only those, never for a path between two registers of one root | 58807cb, eca4d7f | 4 families dropped by retiming, against 29 with the earlier blame |

A first form of decision 5 (eca4d7f) sized only the gates that the model ranked on the deepest branches. Its edit,
priced by the tree-step probe, came out 1.7% above the start, because the model ranked rows 0, 4 and 5 deepest
where the built tree has rows 6 and 7. It was not taken further.

## What the tool did

| Figure | Value |
|---|---|
| Run time | 4 min 47 s (check 61 s, export 76 s, decide 2 s, apply 147 s), against the 20-minute bar |
| Merges | 1 (two layer-shadow gates of the sequencer) |
| Clones | 43, for failing enables |
| Resizes | 201 by decision 5 (array gate ICGx4, row and MAC gates ICGx2) |
| Register pulls | 392; 14 registers stuck |
| Families dropped by retiming | 4 (a 3.4 ps and an 8.7 ps loss inside MAC paths) |
| Cell area added, model | 10.4 um2 against a budget of 75.1 um2 |
| Failing enables, predicted | 46 before, 29 after |
| Clock power, predicted | 2,279 uW before, 1,897 uW after (-16.8%) |
| Tree-step probe (`flow/probe/cts.sh a3`) | clock cells 1,541 uW against the start's 1,603 uW (-3.9%), 117 balancing buffers against 127 |

The model's predicted cut is four times what the tree-step probe sees, because the model pads every gate edge where
the balancer shares chains, and its padding step is 51 ps where a built chain buffer adds 32.8 ps ("Models and
decisions", section "Padding", and design review rows T1 and T5).

## Judged figures

Filled in from `figures/full_regate.txt` below, with the bars against the baseline and the noise band in
`bars.md`.
