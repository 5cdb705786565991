Models and decisions
====================

The engine predicts what the tree builder will do with each candidate edit, and compares candidates by predicted
enable slack and clock power. Every coefficient comes from the Liberty files, the ``wire`` record of the export (the
clock layer's and the platform's signal wire estimates) and the tree builder's own settings and fixed figures.
Nothing is fitted to a block.

Cell figures
------------

For each corner the engine reads from Liberty, for the gate cells and the tree buffer: the clock-to-output delay
and output transition tables (``cell_rise``, ``rise_transition`` of the CLK to GCLK arc, A to Y for the buffer), the
input pin capacitance, the internal energy of a cycle (``internal_power`` rise plus fall), and the cell area. The
groups of the supply pin and of the ground pin are summed, because the timer's power report, by which clock power
is judged, sums them. A BUFx24 chain step at the typical corner costs 10.04 fJ of internal energy a cycle this way,
against 5.02 fJ from the supply groups alone. A gate cell's energy comes in two parts, the groups of its clock pin
and the groups of its output that are related to the clock pin.
Tables are read as the timer reads them, by bilinear interpolation that extrapolates past the table's edges. This
matters for the tree buffer, whose smallest load index (23 fF for BUFx24) lies far above the loads it drives in a
tree.

A gate cell's output limits are its output pin's ``max_capacitance`` and ``max_transition``, or the library's
``default_max_transition`` where the pin gives none (320 ps for every ASAP7 cell). A cell drives a load within its
limits when the load is at most ``max_capacitance`` and the output transition at that load, with a gate's clock-pin
transition at the slow corner, is at most ``max_transition``. The transition limit binds on a macro clock pin. The
fakeram7_256x32 clock pin is 0.025 pF (its Liberty counts in pF) and has no insertion delay of its own, so a bank
gate that drives it alone, 10 um away, drives 25 + 10 x 0.145 = 26.45 fF on its own net. At the 19.89 ps that a clock
pin sees behind BUFx24, ICGx1 takes 188.52 ps there with 377.08 ps of transition, past the limit, and ICGx2 takes
107.43 ps with 191.45 ps.

The chain step d is the tree buffer driving another one, at the transition that a chain of them settles to. For
BUFx24 at the slow corner that is 30.75 ps at 12.8 ps, and for BUFx4 31.47 ps. A gate's clock pin sees the
transition of a tree buffer that drives one macro cluster of the smallest gate cell's clock pins. A clock port hands
its root buffers that same transition, since the tool reads no input transition for a port.

A gate cell is one whose Liberty cell has ``clock_gating_integrated_cell``. Its pins come from
``clock_gate_clock_pin``, ``clock_gate_enable_pin``, ``clock_gate_test_pin`` and ``clock_gate_out_pin``. Kinds
``latch_posedge``, ``latch_posedge_precontrol`` and ``latch_posedge_postcontrol`` are edited. Negative-edge and
plain kinds (``latch_negedge*``, ``none_posedge``, ``none_negedge``) are fixed. A gate cell without all four pin
attributes, or with an unknown kind, is an input error.

Trees below a driver
--------------------

Every driver (a gate, or a root: a clock source or logic node) gets the trees that the tree builder builds on its
output net. The sinks are split into register sinks (register clock pins) and macro sinks (the clock pins of child
gates and of macros). Macro sinks sit at their clock pins, which the export gives in ``clockpin`` records, and not
at the instance's centre. The clock-carrying input of a logic node is no sink of any tree. The tree builder leaves
it on the driver's net, ahead of the trees, so it adds its pin and its wire to the driver's load and nothing else.

=========================================  =====================================================================
Sinks of the driver                        Trees
=========================================  =====================================================================
one sink                                   none, the sink hangs on the driver's net
registers only, or macro sinks only        one tree of the register kind
both                                       a macro tree on the driver's net, and a register tree behind a buffer
                                           of its own on the driver's net
=========================================  =====================================================================

A tree has a root buffer at the driver and leaf buffers below it (a logic root's trees are the exception given
below). Its region is halved across its longer side until every part holds at most 15 sinks, at least once, and each
part gets a leaf buffer at its sinks' centre. Sinks at the same coordinate across that side are ordered by the other
one, so the parts never depend on the order in which a plan lists its sinks, and of an odd count the lower half takes
the extra sink. The levels between the root and the leaves carry wire and no buffers. A macro tree with more than 10
sinks first clusters them in runs of at most four along the tree builder's space-filling order, and each cluster
gets a buffer of its own at the centre of its members' clock pins, below a leaf buffer, which stands in for its
members in the halving. A register tree does the same with the ``tree`` record's cluster size and diameter above
200 sinks. In a split, a macro side of one sink is left on the driver's net, and a register side of one sink hangs
directly from its own buffer, which sits at the tree's origin with the wire to the register on its net. So a row gate
that drives 24 MAC gates and two registers, as on the compute tile, gets a macro tree of six clusters below two leaf
buffers and a root buffer (three buffers to each MAC gate), and a register tree of three buffers.

The runs of a macro tree are cut as the tree builder cuts them. Each sink takes a place: a macro pin and a child
gate with one sink their own, and a child gate with more sinks the centre of the bounding box of its own sinks (its
registers, macro pins and child gates), where the tree builder starts that gate's own trees. The places are scaled
into the unit square of their bounding box, each side on its own, and sorted along the curve, which runs through the
square's quarters from the bottom left to the top left, the top right and the bottom right, and through each
quarter in the same way. A cut starts at the second, third or fourth place of that order and wraps round, and each
run closes at four sinks. The cut is scored by the sum, over every run but the last, of the largest distance (x plus
y, in the unit square) between a sink and an earlier sink of the same run, and the cut with the lowest score is
taken, the earlier on a tie. The tree builder also closes a run at a diameter that it takes from the macros' size
(84 um on the compute tile), which the export doesn't carry and which changes no cluster of the compute tile's start.
On that start the cut gives all 9 clusters of the core tree's macro tree and all 4 of the host tree's as the tree
builder built them, and 24 of the 48 of the eight row gates' trees, where the clock pins alone gave none, none and
one. A MAC gate's clock pin sits at the edge of its registers while its trees start at their centre. The rest of the
row clusters turn on half a micron, because the export places a register at its cell's centre and the tree builder
at its clock pin. Register trees keep the earlier rule (every start, scored by each run's span in um), which was not
held to a built tree.

Each buffer's delay is taken at its own load (the input capacitance of what it drives and the wire to it) and at the
transition that the stage above hands it. Wire is the rectilinear Steiner estimate over the driver and its loads,
h * q(n) with h the half-perimeter and q the usual correction for n pins, the RISA wirelength table (Cheng, "RISA:
Accurate and Efficient Placement Routability Modeling"): 1.0 up to 3 pins, then 1.0828, 1.1536, 1.2206, 1.2823,
1.3385, 1.3991 and 1.4493 for 4 to 10 pins, 1.6899, 1.8924, 2.0743, 2.2334, 2.3895, 2.5356, 2.6625 and 2.7933 for
15 to 50 pins in steps of 5, linear between entries, and 2.7933 * sqrt(n / 50) past 50. Each pin's wire delay is
r * l * (c * l / 2 + C) over its Manhattan distance l from the driving buffer, with C the pin's capacitance. The
register tree's delay is the mean over its sinks, because the tree builder balances against a register tree's mean
arrival.

Chains and the deepest arrival
------------------------------

The tree builder balances each root's sinks to the latest natural arrival W among them. It walks the built tree
from the root, and at every node (a tree buffer or a gate's clock pin) looks at its children. A child needs
n = floor((W - a) / d) chain steps, with a the latest natural arrival below that child. The children that need the
most get a chain of the difference to the next need, that chain joins the next group, and so on down to the
smallest need, which the node passes upwards. A chain is therefore shared by every child of a node whose need is at
least its own, and a node carries max(n of its children) - n(node) chain buffers. Summed from the root, the chains
in front of a node come to exactly its need n, and its arrival as built is its natural arrival plus n * d.

A gate's clock pin therefore arrives at a(g) + n(g) * d, and its deepest sinks at W less the part of a step that
whole steps leave over. D(g), the delay from the gate's clock pin to its sinks as built, is

    D(g) = W - a(g) - n(g) * d

which is the natural delay to its deepest sink plus that remainder. Chains below the pin (in front of a shallower
child or of its own register tree) are inside D(g). Chains in front of the pin are not, wherever they sit above it.

Enable slack
------------

The enable's launching registers arrive at W, so the predicted enable setup slack is the ideal-clock slack less
D(g), and hold gains D(g). A chain in front of the gate's clock pin is never credited to its enable. An enable
launched under another root, or from a port, sees a different launch, and the engine adds the gap between the gate's
own root arrival and the launching root's arrival. For a port, that arrival is the latency from which retiming
counts the port's delay, which is the arrival of the root nearest the register-weighted mean of the roots of the
port's clock that hold the registers behind the port, or of all of that clock's roots where no register sits behind
it. In mode host a host gate whose enable comes from core registers loses the whole depth of the core tree below the
clock mux this way, which no edit of the gate can recover. A clone placed away from its original's enable driver
gains or loses the change in enable wire delay.

The timer's early and late derates d (the tool's ``-derate``, 5% here as in the constraints) lengthen one clock path
of the check and shorten the other below the point where the two part, and the exported slack carries them on the
data path only. We subtract d (W - P + p - P) from both the setup and the hold slack, where W is the launching
register's arrival, p the gate's clock pin as built (a(g) with the chain steps in front of it) and P the arrival as
built at the parting point.

For an enable launched by a register or macro below the gate's own root, P is taken from the model's tree at the
last point that the launching instance and the gate's clock pin share. Every sink of a driver shares the driver's
output, where its register tree and its macro tree split. The sinks of one macro tree share its root buffer, and
those under one leaf or cluster buffer share that buffer too. A gate above both shares its cell up to its output,
and where the gate being checked is itself above the launching register, the paths part at its clock pin and P = p.
Chain steps are shared where both paths pass them, which is the need of the parting point plus the steps that its
two branches below still share, up to the smaller of their needs. The ``launch`` record names the launching
instance, and its sink gives its place in the tree. Below the compute tile's clock mux, for example, a gate and a
register under another gate of the same macro tree share the mux cell and the macro tree's root buffer, 104.4 +
79.8 = 184.2 ps in the stock tree of "Padding records and W across roots", which is 2 x 0.05 x 184.2 = 18.4 ps
less loss than a parting point at the mux's input.

An enable launched under another root parts at the source of the nearest root above both, and a port launch counts
the capture path alone. Where the export names no launching instance (an older export, or a port counted from a
root), the paths part at the source of the gate's root, which overstates the loss by 2d times the trunk that they
share and so errs on the safe side. The unfixable arithmetic takes the same loss at the family's smallest subtree
delay, with P no later than that pin.

Example. A root PORT/clk at (0, 100) with the tree buffer BUFx4 drives gate gd at (100, 100), whose twelve
registers spread over 40 um, gate gs at (100, 70), which drives one register 0 um away, and two registers of its own.
The figures are the engine's at the slow corner.

=============================================  ==========  ==========
Figure                                         gd          gs
=============================================  ==========  ==========
natural clock-pin arrival a(g)                 178.58 ps   205.08 ps
natural arrival of its deepest sink            294.60 ps   232.02 ps
need n = floor((294.60 - deepest) / 31.47)     0           1
clock pin as built                             178.58 ps   236.55 ps
D(g) = W - clock pin                           116.02 ps   58.05 ps
=============================================  ==========  ==========

gd's branch sets W = 294.60 ps. gs's register arrives 62.58 ps early, so one whole step (31.47 ps) goes in front of
gs's clock pin and 31.11 ps stay uncovered. With 60 ps of ideal enable slack and no derates, gs is predicted at
60 - 58.05 = +1.95 ps. Crediting the chain would have given +33.42 ps.

With the 5% derates the loss depends on the register that launches gs's enable. The root's register tree and its
macro tree split at PORT/clk, and gd and gs sit under different leaf buffers of the macro tree, whose root buffer's
output the model puts at 80.66 ps.

=============================================  =========  ==========  ==========
Launching register                             P          loss        gs
=============================================  =========  ==========  ==========
none named, or r0 of the root's register tree  0          26.56 ps    -24.61 ps
d0, a register of gd                           80.66 ps   18.49 ps    -16.54 ps
s0, gs's own register                          236.55 ps  2.90 ps     -0.955 ps
=============================================  =========  ==========  ==========

For d0 the loss is 0.05 (294.60 - 80.66 + 236.55 - 80.66) = 18.49 ps, and for s0 it is 0.05 (294.60 - 236.55),
since the capture path ends where the two part.

Every clone also puts its enable pin on an existing enable net, so the cell that drives that net slows down, and
every sink of the net sees it. The added capacitance of a net is the change in the enable pin capacitance on it,
from Liberty, plus the change in its wire at the platform's signal wire estimate (the ``wire`` record). A clone adds
a pin, a merge removes one and a resize changes one. The wire is taken as a rectilinear spanning tree over the driver
and the enable pins on the net, once at the start and once after the edit, so a gate that is moved away from its
driver loads the net as a clone does. Two gates can't overlap, so no edge of the tree is shorter than the wider gate
cell (its area over the row height, 0.97 um for ICGx1). Each clone is placed with the load that it and the clones
placed before it add (step 4 of "Decisions"), so a clone is not put far out on a weak driver's net. At each scene the timer gives the driver's present load C and the transition
at the input of its worst setup path (the ``drive`` record). The driver's delay and output transition are read from
its own Liberty arc from that input, at C and at C plus the added capacitance, for the rising and the falling
output. A merge can make the change negative, and the enables on the net then gain what the tables give.

An enable pin on the net (the original's, every clone's and any other gate's on the same net) loses the added delay
and the growth of its setup time. That growth is its own cell's setup at the new transition less the setup of the
cell that the timer saw at the start (the original gate's) at the old transition, both against the transition at
its clock pin, so a resized gate or an upsized clone also pays for its cell's own setup time. At the slow corner
the ICG cells with a DC suffix need about 45 ps more setup than ICGx1 (108.50 ps for ICGx2p67DC against 64.04 ps at
an enable transition of 20 ps). The worse of the two edges counts.

Every other setup path through the driver's output loses the larger added delay of the two edges, because what the
new transition does to the cells further along is not known to the engine. Such a path is the enable of another
gate whose worst setup path runs through the net, a path between trees whose worst setup path does, or a path to
any other endpoint (a register's data pin, a macro pin or an output port). The ``through`` records of "Exchange
files" give them. The export gives, for each enable driver that is a cell and each slow scene, the 10 worst of the
last kind, one to each endpoint, so a falling-edge register that samples the enable net, or the next stage of an
enable register's fanout, is priced with the gates. A path that runs through several loaded drivers loses the sum
of their added delays. Its slack under the predicted latencies is its exported slack plus the capture side's
arrival less the launch side's, each side at its root's arrival or, for a port that follows its clock, at that
clock's latency, as retiming sets them. Two ends below one root therefore move with the added delay alone.

Hold is given no credit for the slower driver. An enable net driven straight from a port has no ``drive`` record,
and its clones cost it their wire alone. The constraints' 5% late derate is not applied to the added delay, so it is
charged about 5% short of the timer's figure. A clone whose added load breaks the enable of another gate or any of
these paths in any scene harms that path by the rule in the next section, and the whole-edit pass refuses it as any
other harm. Paths past the 10 worst through a driver, and paths into a gate's enable that are not its worst, are
not priced, so retiming can still drop an edit for them.

Example. An INVx1 drives the enable of one ICGx1 at a present load of 0.63 fF, with a transition of 39.3 ps at its
input at the slow corner. A clone (ICGx1, 0.40 fF at its enable) is placed 20 um beyond the original on the side away
from the driver, and a second one 12 um beyond the first, so the spanning tree grows by 20 and then by 32 um. The
signal wire estimate is 0.1733 fF/um, and behind BUFx24 the gates' clock pins see a transition of 19.89 ps. The
rising output is the worse edge here. The figures are the engine's Liberty reading and table lookup at the slow
corner.

=============================================  ==============  ==============
Figure                                         one clone       two clones
=============================================  ==============  ==============
added capacitance                              3.87 fF         6.35 fF
driver delay, 19.17 ps at the start            46.99 ps        62.82 ps
driver output transition, 22.06 ps             70.25 ps        103.67 ps
ICGx1 setup time, 64.27 ps                     74.51 ps        79.49 ps
lost at every enable pin on the net            38.05 ps        58.86 ps
lost on a path through the net                 27.82 ps        43.65 ps
=============================================  ==============  ==============

The first clone costs the original's enable 38.05 ps, of which 10.24 ps is the ICGx1's setup time at the slower
transition. On such a driver a clone must therefore take more than 38.05 ps off D(g) before the original's enable
gains anything.

Padding records and W across roots
----------------------------------

A ``padding`` record gives the chain steps between a gate's clock pin and the nearest gate or root above it, so the
count of a gate on a root's deepest path is zero. Lowering the deepest branch lowers W for the whole root, and with
it the needs and the chains everywhere below. A root's sinks arrive at its W plus the arrival of the root it hangs
from. A generated clock's tree hangs from its master's tree and starts where that tree ends, because the register
that divides the clock is a sink of that tree. The core tree below the clock mux hangs from the clock that the mux
selects in each mode, but the mux's input sits on that clock's own net, so the core tree starts where the selected
clock's net starts, not where its tree ends.

A logic root, such as the clock mux, is a cell of its own (the ``nodecell`` record names it). The tree builder puts
the root buffer of each of its trees at the centre of that tree's sinks, and the cell drives one wire to them, so
its load is the root buffers' pins and that wire, and its delay and output transition come from its Liberty arc
from the clock input at that load. The transition at its input is the timer's where the cell is the only sink of
its net (clk_core in mode func, which the tree builder leaves unbuffered), and otherwise that of a gate's clock pin.
The root buffers then work from the cell's slow output transition. In the compute tile's stock tree (the tree of
"Tree model against the built tree", timed at the slow corner without derates), the AO22x1 mux drives 12.4 fF (two
BUFx24 pins and 55 um of wire) with a delay of 104.4 ps and a transition of 197 ps, and the macro tree's root buffer
takes 79.8 ps behind it, where a chain step takes 30.75 ps.
Every path between this root's sinks and another root's sinks (``xpath``) moves by the change in W, and the engine
recomputes W from the edited graph for every candidate.

When the Tcl layer retimes, every register and macro clock pin sits at its root's arrival W, and each gate's own
clock pin carries its predicted arrival, each figure at the corner of the scene being timed, so the whole-step chains
move enables and never the skew between two registers of one root.

A candidate is refused when it harms a path by the rule that retiming applies against the start, so the engine never
proposes what the Tcl layer would drop. At a slow scene a setup path may not lose more than ``guard_ps`` and end
below ``guard_ps``. At a fast scene a hold path may not add more than ``hold_allowance_ps`` to what hold repair must
insert on it. Repair works every path up to the flow's hold margin M (``hold_margin_ps``), so it inserts
max(0, M - s) on a path of slack s, and a path is harmed when

    max(0, M - s_after) - max(0, M - s_start) > hold_allowance_ps

A path that already misses hold by 470 ps and moves by 3 ps costs repair one small delay more, while a path that
meets and ends 27 ps short costs a buffer or two. With M = 10 ps and the default allowance of 20 ps, a path that
goes from +10 to -19.5 ps costs 29.5 ps and is harmed, and one that goes from +25 to -5 ps costs 15 ps and is not.
With M = 0 the same two paths cost 19.5 and 5 ps.

The rule holds for every gate's enable (a clone answers for its original's start) and for every ``xpath``, whose
slack under the predicted latencies is its ideal slack plus the capture arrival less the launch arrival. Retiming
sets the predicted latencies on ideal clocks, and the timer does not derate a latency that is set, so an enable's
predicted slack is held to the rule twice, once with the change of its clock paths' derate loss ("Enable slack") and
once without it. An edit that lowers W can otherwise gain an enable a few ps of derate loss while moving its clock
pin further than its launch, which retiming counts as a loss. In regate's run at b6956f3 on the full compute tile's start, a dont_touch bank
gate's enable launched from a port was predicted 2.4 ps better after an edit that retiming found 2.97 ps worse, and
the drop took 135 families with it. Paths
between trees are checked with both ends at their roots' arrivals and at their gates' sink arrivals, because a small
change in W can add or remove a whole chain step in front of a register. The partition step applies the rule to the
whole edit rather than to each step, as the section "Decisions" describes.

Where the built tree differs
----------------------------

The tree-step probe of the full compute tile's start (``flow/probe/cts.sh start``), held to the engine's prediction
by ``flow/latency_check.tcl``, shows a difference that the model leaves out. The tree builder balances against its
own timing view, taken before the flow estimates the parasitics of the new tree again. In that view the core tree's
register trees arrive later than the timer sees them after the step, by 33 ps below the clock mux, about 60 ps below
the bank gates and 80 to 100 ps below the three gate levels of the MAC array, while the host clock's trees agree
within 5 ps (the ``insertion delay`` trace of the probe's log against the timer after the step). The shallow
branches are therefore padded up to a W about three steps above the one that the MAC branches set, and a gate below
the array sees its enable launched up to that much later than its own sinks.

The model's own error on the deepest branch is smaller and lies in two stages. A gate that drives both a register
tree and a macro tree, as every row gate does, drives two buffers that legalization has moved 1 to 6 um off its own
spot, where the model puts them on it. For ICGx1 that wire (about 1.3 fF) lifts the output transition from 67 to
84 ps, which slows the gate and the macro tree's root buffer behind it. The array gate sits farther from the cluster
buffer above it than the model's runs of four put it, because the tree builder clusters macro sinks within its own
diameter. Neither is modelled yet. "Tree model against the built tree" gives the figures stage by stage.

An edit also moves skew between the register families of one root, in whole chain steps that the model doesn't
place. Where an edit sized the MAC array's gates, the built tree gave 40 of the array's 192 families a step more
than the rest, as the builder's own view decided, and the model's predicted sink arrivals placed none of those
steps. Retiming therefore keeps every register at its root's arrival, which tracked the built change of each family
a little better ("Tree model against the built tree", section "Register arrivals per family"). The same holds for a
macro clock pin, although a bank gate that drives its SRAM alone hands the pin its own stage. On the same edit the
model's change of that stage came within 2.4 ps of the built one for all twelve SRAM pins, but the chain steps in
front of the sized bank gates and the move of W were missed as for the registers, and the gates' sink arrivals
followed the pins' built change no better than W (error spread 22.0 against 21.6 ps). Macro clock pins therefore
stay at W as well ("regate on the current start", section "SRAM clock pins in retiming").

Power
-----

Clock power at the typical corner is f * (V^2 * sum(a * C) + sum(a * E)) over the tree's wires and buffers, the
gates, and the register clock pins, where a is the rate at that point (1 above the first gate, a gate's output rate
below it), C is switched capacitance and E is a pin's internal energy per cycle. A gate costs its clock pin's
capacitance and the energy of its clock pin's groups at its parent's rate, and the energy of its output's groups at
its own rate, since the output switches only when the gate is enabled. Its trees' buffers and wire, and the chain
buffers on its own nets, cost at the gate's rate. A chain buffer costs the tree buffer's input capacitance and its internal energy at its own
input load. A clone or a merged gate keeps its family's rate, and a merged family takes the higher of its members'
rates in each mode. Register clock pins cost the same whatever the edit, so they appear in the total but never
decide. A generated clock's rate is taken relative to its master, so its tree is priced at the master's frequency.

Every mode with an activity file is priced this way at its own rates, its own chain buffers and the frequencies of
its own clocks. In mode ``host`` of the compute tile, for example, the core tree below the clock mux is priced at
the host clock and at the rates of the host workload. The power that every decision compares is the sum over the
priced modes, each with a weight of 1, and a gate's subtree power (against which ``save_threshold_pct`` is taken) is
summed in the same way. The bars hold each mode to the same cut, and nothing in the requirements says how the
block's time divides between its modes, so no mode is weighted above another. An edit that saves power in one mode
and costs it in the other therefore stands only where the sum falls. Note that the sum can accept an edit that costs
the mode with less clock power a little, so the judged figures of each mode remain the test of the bar. The first
mode is always priced. With one activity file, which is then the first mode's, only the first mode is priced.

A gate's subtree power is its share of the ``power`` records: its own clock pin at its parent's rate, its trees, the
chain buffers on its own nets and its registers at its own rate, and the subtree power of every gate below it. The
chain buffers in front of its clock pin belong to its parent. So the roots' own stages and the subtree power of the
gates that hang directly from them add up to the sum of the ``power`` records, in each priced mode and in the sum. In
the engine's figures for an export of the reduced compute tile's start (``-option guard_ps=20``), the gates that hang
from the host clock's root hold 44.208 uW in func and 48.900 uW in host, and their subtree power is 93.108 uW, the
sum of the two.

Decisions
---------

1. Merge. Gates with the same parent node, the same test-enable signal and neither fixed are compared by 64-bit
   random simulation of their enable cones, then each candidate pair is proved by a SAT miter. A pair is merged only
   if the merged family is predicted at least as good as the separate gates in every scene and costs no more power.
   Where every member meets, the merge must save ``save_threshold_pct`` of the sum of the members' subtree power.
   For example, two members of 5 uW each must save 0.2 uW at the default of 2%. Parents are merged
   before their children are compared.
2. Budget. From each root down, each gate gets the largest subtree delay that its own enable slack and the slacks of
   every gate above it allow in every scene. A gate hands down its budget less its smallest delay from its clock pin
   to a child gate's, because its own register tree runs beside that path.
3. Partition. From the leaves up, each family's sinks are split into k clusters by capacitated k-medians on their
   locations, for k from the fewest that the cluster size allows up to ``max_clones``. The lowest predicted power k
   that meets the budget wins. A gate is unfixable in a mode only when it still fails in that mode's slow scenes with
   its enable cone at its fastest cells (the ``fastest`` slack of "Exchange files"), every gate below it at its
   smallest subtree delay and itself at the cell that leaves its enable the most slack, and an ``unfixable`` record
   of that mode gives that arithmetic with the cell and its setup growth. A gate that each mode alone could close,
   at different cells, is not unfixable. The smallest subtree delay that a gate hands to the arithmetic
   of the gates above it is its quickest cell's, whatever that cell's setup, since a child's setup time is no part of
   its parent's enable. The harm rule is applied to the whole edit, as
   given below.

   A gate that this step leaves alone and whose cell drives its own load past its output limits is sized to the
   smallest cell of its kind that drives the load within them. The resize stands when it harms no path by the rule
   of "Padding records and W across roots", hold included, and the area fits, whatever it does to the predicted
   power, because sign-off counts the violation and the tool may remove one but must add none. A fixed gate keeps
   its cell. The gate then sits behind more chain steps, so its D(g) falls by the difference of the two cells' stages
   less at most one step, its enable gains that and its hold loses it. Every clone and survivor of an edited family
   likewise takes the smallest cell that drives its own load within the limits. The cell offered to a failing enable
   is the one among those that leaves the enable the most slack at the slow scenes, its stage delay plus the growth
   of its setup time against the start's cell (as "Enable slack" prices a resized gate), since the ICG cells with a DC suffix are
   the quickest on their own arc but need about 45 ps more setup. The bank gate of the example in "Cell figures" goes from
   ICGx1 to ICGx2 and its stage falls by 81.09 ps, two chain steps of BUFx24 at the slow corner and 19.59 ps over.
   With W held by another branch, its D(g) therefore falls by 61.50 ps, which its enable gains.
4. Place. Each clone goes between its cluster's capacitance-weighted centre and its enable driver, where enable wire
   delay, subtree delay and the load it adds to the driver leave the most slack, then to the nearest free site
   outside blockages. The free room is taken only when an edit is accepted, so a later instance of the same edit
   that lands on an earlier one's site steps beside it, onto the grid where no free site is left.
5. Lower the deepest arrival. For every root of every mode, the gates at one depth on every unpadded branch within d
   of the root's W in that mode are sized up together, since sizing only some of the near-equal branches leaves W
   where it is. Each goes to the smallest cell that takes its subtree at least 0.5 ps quicker at the slow corner, as
   the tree model times it, with the gate's own load and the transition that the cell hands its root buffers. The
   cell's own arc would mislead here, because a larger cell gains most through that transition. Driving one BUFx24
   root buffer (2.19 fF) at the slow corner, for example, ICGx3 is slower than ICGx2 on its own arc (29.28 against
   28.75 ps) but hands the buffer 17.6 ps of transition against 20.9 ps, which the buffer turns into more than the
   difference. The
   other children of such a gate's parent gate are sized with it, because the children of one gate are mostly
   replicas (the rows under the array gate, the MAC gates under a row gate) and the model's error between replicas
   is larger than their differences. A family edited by this step alone keeps its registers where they are. The
   chains in front of the shallow branches hold most of the tree's power (on the compute tile's stock tree, 114
   BUFx24 on the core clock took 1,037 of the 2,118 uW of clock power), so W is where most of that power is decided.

   One depth alone often lowers W by only part of a chain step. A shallow gate whose sinks arrive less than that
   fall short of W then loses a whole step in front of it, and its enable loses the step less the fall, less the
   derates' share of both (0.05 times their sum at 5%). Where such a gate's enable already fails, the harm rule
   refuses the step, although the next depth, or the next cell at the same depth, would make up the step. The step
   therefore judges every combination over the four shallowest of a root's critical depths where every critical
   gate has a quicker cell, each depth left as it is or sized up by one or two cells. A combination stands when W
   falls, the predicted power falls, the area fits and no path is harmed. Of those that stand, the one that leaves
   the fewest enables failing (predicted below zero in a slow scene) is taken, and among those the one with the
   lowest predicted power. Where two come within 0.001 uW of each other, the one that sizes fewer gates is taken.
   The step is repeated while one stands.

   The count comes first because a gate on the deepest branch shortens its own D(g) only together with its
   replicas. Edited alone in step 3, its sinks fall short of W, which the replicas hold, by less than a chain step,
   so no step leaves the front of its clock pin and D(g) stays. Sized with its replicas, it takes W down with it,
   and D(g) falls by its stage's gain. Sizing the parent gate instead lowers W as far and brings the replicas' clock
   pins forward by as much, so their D(g) again stays, and on power alone the parent often comes out a fraction of a
   microwatt ahead.

   Example. In the engine case of a root whose deepest branch runs through two nested gates (``gt`` above ``gc``,
   with BUFx24), a dont_touch gate ``gs`` fails its enable by 35.06 ps, and its register arrives 10.11 ps short of W
   behind whole steps. Sizing ``gt`` alone to ICGx2 or ICGx3 lowers W by 13.90 or 16.28 ps, and ``gc`` alone by
   21.47 or 26.21 ps. Each takes a step from ``gs`` and costs its enable at least 30.75 - 26.21 = 4.54 ps, more than
   the guard of 2 ps, so no depth can be sized alone. Both at ICGx2 lower W by 35.34 ps, within one step plus the
   10.11 ps to spare, so ``gs`` loses one step and its enable gains 35.34 - 30.75 = 4.59 ps. The step stands and
   cuts the predicted power from 166.2 to 155.3 uW.

   Example. In a second case ``gt`` drives two replicas ``g1`` and ``g2``, each with six registers, and their enables
   fail at 107 - (341.91 - 231.88) = -3.04 ps. ICGx2 takes either depth 10.28 ps quicker, so W falls to 331.64 ps
   whichever is sized. With ``gt`` sized, the replicas' pins come 10.28 ps earlier too and both enables stay at -3.04
   ps, for 191.55 uW against 202.45 uW at the start. With ``g1`` and ``g2`` sized, their pins stay and both enables
   meet at 107 - (331.64 - 231.88) = +7.24 ps, for 191.78 uW. The step takes the replicas. Had both enables met, it
   would have taken ``gt``.
6. Pull. Registers move toward their clone's centre, inside their feasible region (a Manhattan diamond whose radius
   is what their smallest margin allows at the clock layer's wire delay) and within ``max_displacement_um``. A
   register whose margin is below ``guard_ps`` in any scene stays put and is listed as ``stuck``.
7. Leave alone. Every gate not edited gets its reason.

Gates that share a parent share its tree, so their edits depend on each other. A clone moves the spread between
its registers up into the parent's tree, which changes W and with it D(g) of every other gate on that root. One
step alone can then harm a sibling or the parent that a later step repairs. For example, take a top gate that fails
by 132 ps above a row gate above a leaf gate whose registers sit in two groups 300 um apart. Cloning the leaf gate
moves the 300 um into the row gate's tree, and cloning the row gate moves it into the top gate's, so each of these
steps costs the top gate slack. The top gate's own clones then take it to +6 ps, and the whole edit harms nothing
(the engine's figures on the three-level case of the engine tests).

The partition step therefore judges the whole edit, as retiming does. Families are decided in the order of step 3.
A family whose turn has not come is open, and while it is open a candidate of another family may harm its enables.
Every other enable must pass the rule against the start for every candidate, that is the enables of the family
being decided, of every family decided before it and of every fixed gate. Paths between trees stay open until every
family is decided. When an open family's turn comes, its candidates are judged with every edit accepted so far, and
whatever it takes, an edit or its present state, must leave its own enables unharmed. Where nothing does, the
engine returns to the state before the first accepted edit that left this family harmed, keeps the family closed
for the rest of the pass and decides again from that edit on. The same holds for a path between trees that is still
harmed when every family is decided. Each family and path is closed at most once, so the pass ends, and the edit it
leaves harms no path by the rule. The merge and the deepest-arrival steps judge every path at every candidate.

Retiming judges the same whole edit. Where it drops one family of a set that depends on each other, the others may
then harm a path on their own, and the next round of retiming drops them too.

The area that clones, ties, upsizing and the predicted tree and chain buffers add is held under ``area_budget_pct`` of
the cell area. One tree is built for all modes, so the buffers are counted in the mode that needs the most. A clone
uses its original's master, upsized among the gate cells only where its load or its output transition limit needs
it.
