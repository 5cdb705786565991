# Compute tile variants

Each variant of the frozen start ("Compute tile start") went through the same continuation (`flow/continue.sh`:
tree with repair, global route with repair, detailed route, final report) and was judged in fresh processes by
`flow/judge.sh`: sign-off's timing, placement, routing and power checks, equivalence too for owner and regate, then
`flow/measure.tcl` on sign-off's final netlist and parasitics, one OpenSTA session a scene with 5% early and late
derates. The figures files are in `figures/`; the table below was made from them by `flow/figures_table.py`.

| Variant | Start | Tool commit |
|---|---|---|
| stock | the start as it is | flow at 08cfc05 |
| seed2 | stock's tree and global route, detailed router seed 2 | 08cfc05 |
| owner | the start after `flow/run_owner.sh` (threshold 20, the tree builder's cluster size) | f689611 |
| regate | the start after `flow/run_regate.sh` ("regate on the full compute tile's start") | 368f812 |

The owner and regate continuations were started at f689611 and stopped by hand at their final GDS step, which
08cfc05 removed; every stage they ran is the same at both commits.

## Figures

Setup at the slow corner, hold at the fast one, power and area at the typical one. Clock power is the tree's cells
and wires (the SRAM clock pins as wire load), the gates and the register clock pins, at the workload's activity in
mode func, with the SRAMs' own clock energy on a line of its own.

| Figure | stock | seed2 | owner | regate |
|---|---|---|---|---|
| Enable pins failing setup, func, slow | 129 | 129 | 163 | 107 |
| Worst enable setup slack, func, slow (ps) | -196 | -196 | -172 | -199 |
| Enable pins failing setup, host, slow | 131 | 131 | 173 | 109 |
| Worst enable setup slack, host, slow (ps) | -847 | -847 | -784 | -862 |
| Setup WNS, other endpoints, func, slow (ps) | -104 | -104 | -83.0 | -102 |
| Setup TNS, other endpoints, func, slow (ps) | -61672 | -61672 | -34474 | -51128 |
| Setup WNS, other endpoints, host, slow (ps) | -775 | -775 | -787 | -806 |
| Worst hold, func, fast (ps) | -12.2 | -12.2 | -22.3 | -42.0 |
| Worst hold, host, fast (ps) | -538 | -538 | -503 | -540 |
| Cell area (um2) | 8090 | 8090 | 8283 | 8215 |
| Clock tree (uW) | 1951 | 1951 | 2107 | 2030 |
| Clock gates (uW) | 25.6 | 25.6 | 37.6 | 25.5 |
| Register clock pins (uW) | 142 | 142 | 142 | 142 |
| Clock power, the bar's measure (uW) | 2118 | 2118 | 2287 | 2197 |
| SRAM clock energy, apart (uW) | 1928 | 1928 | 1928 | 1928 |

## What the figures say

Sign-off's own checks agree with the table: stock fails setup in both modes (func -196 ps at a row gate's enable,
host -847 ps at a host gate's enable fed from a port), hold in mode host (-958 ps between the trees), recovery of the
core reset (-60 ps), clock slew and port skew, and the slew limit at the test-enable pins of the explicit gates (0.69
ns against 0.32). Placement, routing, parasitics, constraints, exceptions and power pass. The same holds for owner
and regate.

Clock power is almost all tree: 1,951 of 2,118 uW in stock, with the register clock pins at 142 uW (6.7%). The
estimate of the design review (finding R1) put the register pins at about 70% of the measure, so the 8% bar now asks
about 8.6% of tree and gate power (169 of 1,977 uW) rather than 28%.

The noise band is zero by construction here. The seed-2 run's routed database is byte for byte the stock run's, every
detailed-routing iteration had the same violation count, and every judged figure is equal, so `OR_SEED` does not
perturb this router on this block. Seeds 3 and 4 were not run. The band needs another source of variation, such as a
placement perturbation of the stock start, before the bars on slack, hold and area can be judged.

regate left fewer enables failing than stock (107 against 129 in func, 109 against 131 in host) with about the same
worst enable slack (-199 ps against -196), and less setup TNS on other endpoints (-51.1 ns against -61.7 ns) at
about the same WNS (-102 ps against -104). It cost clock power, 2,197 uW against 2,118 (+3.7%), where the engine had
predicted a 2.7% cut; the tree alone grew by 79 uW. Worst hold in func went from -12 ps to -42 ps, and cell area
from 8,090 to 8,215 um2 (+1.5%, inside the 2% bar). Without a noise band none of these moves can be called a bar
met or missed, but the power result is far on the wrong side of an 8% cut.

The power miss has the same cause as the latency error in "regate on the full compute tile's start": the tree model
underestimates the trunk above the gates, so the engine weighed register pulls and clones against a tree of about
600 uW where the built tree takes about 2,000 uW, and the clones' feed wires and padding cost more than it
predicted. The next attempt should take the model's trunk from the built stock tree's structure (levels and buffers
between root and gates), then lower the core tree's deepest arrival as one move.

The bars table of `flow/compare.py` needs all six variants and was not written.
