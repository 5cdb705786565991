Models and decisions
====================

The engine predicts what the tree builder will do with each candidate edit, and compares candidates by predicted
enable slack and clock power. Every coefficient comes from the Liberty files and the clock-layer ``wire`` record
of the export. Nothing is fitted to a block.

Cell figures
------------

For each corner the engine reads from Liberty, for the gate cells and the tree buffer: the clock-to-output delay
and output transition tables (``cell_rise``, ``rise_transition`` of the CLK to GCLK arc, A to Y for the buffer), the
input pin capacitance, the internal energy of the clock pin (``internal_power`` rise plus fall), and the cell area.
Tables are looked up by bilinear interpolation, clamped at the table's edges. The input transition used at every
clock pin is the tree buffer's output transition at a load of one cluster (below), because the tree builder drives
every gate from a buffer.

A gate cell is one whose Liberty cell has ``clock_gating_integrated_cell``. Its pins come from
``clock_gate_clock_pin``, ``clock_gate_enable_pin``, ``clock_gate_test_pin`` and ``clock_gate_out_pin``. Kinds
``latch_posedge``, ``latch_posedge_precontrol`` and ``latch_posedge_postcontrol`` are edited. Negative-edge and
plain kinds (``latch_negedge*``, ``none_posedge``, ``none_negedge``) are fixed. A gate cell without all four pin
attributes, or with an unknown kind, is an input error.

Subtree delay
-------------

For a gate g with n sinks (register, macro and child-gate clock pins) spread over a Steiner length S(g):

- Buffer levels. The tree builder clusters sinks by count (cluster size c) and by spread (cluster diameter d),
  so the leaf clusters number m = max(ceil(n / c), ceil(h / d)), at most n, with h the half-perimeter below.
  L = 0 when n <= c and h <= d. Otherwise L = 1 + ceil(log(m) / log(c)) for m > 1, else 1.
- Wire. S is estimated from the sinks' bounding box (half-perimeter h) as S = h * q(n), with q the standard
  rectilinear Steiner correction factor for n pins (1.0 up to 3 pins, growing as sqrt(n) beyond, as tabulated in
  the usual wirelength estimates). Each level's wire is S / 2^L spread over its clusters.
- D(g) = gate delay at its load + L buffer delays at a cluster's load + Elmore delay of the last level's wire
  (0.5 * r * c * l^2 with l the wire per cluster) + the largest D of its child gates, where a child gate is one sink.

The tree builder balances every sink of a root to the root's deepest arrival W. A gate's clock pin therefore
arrives at W - D(g), and its enable's setup slack is the ideal-clock slack minus the gap between the launching
registers' arrival (W) and the gate's clock pin: predicted slack = ideal slack - D(g). Hold gains D(g).

An enable launched under another root, or from a port, sees a different launch. The export names what launches each
enable's worst setup and hold path, and the engine adds the gap between the gate's own root arrival and the
launching root's arrival (for a port, its clock's latency, which is the arrival of that clock's root nearest its
register-weighted mean). In mode host a host gate whose enable comes from core registers loses the whole depth of
the core tree below the clock mux this way, which no edit of the gate can recover.

A root's sinks arrive at its deepest branch plus the arrival of the root it hangs from. The core tree below the
clock mux hangs from the clock that the mux selects in each mode. A generated clock's tree hangs from its master's
tree, because the register that divides the clock is a sink of that tree.

Padding
-------

A branch whose natural arrival A(b) is below W gets padding buffers in front of it: p = floor((W - A(b)) / d_p),
with d_p the tree buffer's delay at its own input load. Padding comes in whole buffers, so a cut in D(g) smaller
than d_p moves the gate's clock pin by nothing, and the engine credits only the cut that whole buffers realize.
When the deepest branch is shortened, W falls for the whole root, padding falls everywhere below it, and every path
between this root's sinks and another root's sinks (``xpath``) moves by the change in W. The engine recomputes W
from the edited graph for every candidate.

The tree builder's balancer works differently in one respect. It compares the branches at every node of the built
tree, inserts a chain for each difference between siblings, and passes the smallest need upwards, so branches that
sit together in one cluster share their padding. The model gives every gate edge its own padding, and so counts
more padding buffers than are built (529 in mode func on the compute tile's start against 114 built) and values a
change of W higher than the balancer will realize it.

When the Tcl layer retimes, every register and macro clock pin sits at its root's arrival W, because the tree
builder balances the sinks there and takes up what whole padding buffers leave over. Only a gate's own clock pin
carries its padding, so the whole-buffer steps move enables and never the skew between two registers of one root.

A candidate is refused when it harms a path by the rule that retiming applies against the start, so the engine
never proposes what the Tcl layer would drop. At a slow scene a setup path may not lose more than ``guard_ps`` and
end below ``guard_ps``. At a fast scene a hold path may not add more than ``hold_allowance_ps`` to what hold
repair must insert on it, that is to the larger of zero and its negative slack. A path that already misses hold by
470 ps and moves by 3 ps costs repair one small delay more, while a path that meets and ends 27 ps short costs a
buffer or two. This holds for every gate's enable (a clone answers for its original's start) and for every
``xpath``, whose slack under the predicted latencies is its ideal slack plus the capture arrival less the launch
arrival. Paths between trees are checked with both ends at their roots' arrivals and at their gates' sink arrivals,
because a small change in W can add or remove a whole padding buffer in front of a register.

Power
-----

Clock power at the typical corner is f * (V^2 * sum(a * C) + sum(a * E)) over the tree's wires and buffers, the
gates, and the register clock pins, where a is the rate at that point (1 above the first gate, a gate's output
rate below it), C is switched capacitance and E is a pin's internal energy per cycle. A gate costs its clock-pin
energy and input capacitance at its parent's rate, plus the wire and padding in front of it. Below it, wire and
buffers follow S(g) and n at the gate's rate. A clone or a merged gate keeps its family's rate. Register clock pins
cost the same whatever the edit, so they appear in the total but never decide. A generated clock's rate is taken
relative to its master, so its tree is priced at the master's frequency.

Decisions
---------

1. Merge. Gates with the same parent node, the same test-enable signal and neither fixed are compared by 64-bit
   random simulation of their enable cones, then each candidate pair is proved by a SAT miter. A pair is merged only
   if the merged family is predicted at least as good as the separate gates in every scene and costs no more power.
   Where every member meets, the merge must save ``save_threshold_pct`` of the members' own power. Parents are merged
   before their children are compared.
2. Budget. From each root down, each gate gets the largest subtree delay that its own enable slack and the slacks of
   every gate above it allow in every scene.
3. Partition. From the leaves up, each family's sinks are split into k clusters by capacitated k-medians on their
   locations, for k from the fewest that the cluster size allows up to ``max_clones``. The lowest predicted power k
   that meets the budget wins. A gate is unfixable only when it still fails with every gate below it at its smallest
   subtree delay, and the ``unfixable`` record gives that arithmetic.
4. Place. Each clone goes between its cluster's capacitance-weighted centre and its enable driver, where enable wire
   delay plus subtree delay leave the most slack, then to the nearest free site outside blockages.
5. Lower the deepest arrival. In the power mode, the gates at one depth on every unpadded branch within d_p of a
   root's W are sized up together, each to the smallest cell that is quicker at its load, since sizing only some of
   the near-equal branches leaves W where it is. The other children of such a gate's parent gate are sized with it,
   because the children of one gate are mostly replicas (the rows under the array gate, the MAC gates under a row
   gate) and the model's error between replicas is larger than their differences (the built tree put rows 6 and 7
   deepest where the model put rows 0, 4 and 5). The step stands when W falls, the predicted power falls and no path is
   harmed, and it is repeated while one does. A family edited by this step alone keeps its registers where they are.
   The tree builder inserts its balancing buffers in front of every branch that is shorter than W (on the compute
   tile's stock tree, 114 BUFx24 on the core clock took 1,037 of the 2,118 uW of clock power), so W is where most
   of the tree's power is decided.
6. Pull. Registers move toward their clone's centre, inside their feasible region (a Manhattan diamond whose radius
   is what their smallest margin allows at the clock layer's wire delay) and within ``max_displacement_um``. A
   register whose margin is below ``guard_ps`` in any scene stays put and is listed as ``stuck``.
7. Leave alone. Every gate not edited gets its reason.

The area that clones, ties and upsizing add is held under ``area_budget_pct`` of the cell area. A clone uses its
original's master, upsized among the gate cells only where its load needs it.
