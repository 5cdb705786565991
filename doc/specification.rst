Specification
=============

``regate`` takes a block after detailed placement and before clock-tree synthesis, and clones, merges and places its
integrated clock gates and pulls their registers, so that every gate's enable meets setup once the tree is built and
the clock network costs less power. It is a C++ engine driven by a Tcl layer inside OpenROAD. The Tcl layer reads
the database and the timer and applies the edits, and the engine makes every decision. The two talk through the
files described in "Exchange files", and the models behind its decisions are in "Models and decisions".

The tool
--------

Operation
~~~~~~~~~

A run has five stages. *Check* validates every input and stops before any edit. *Export* writes the clock graph of each
mode, the gates, their sinks and enable cones, the timing of each scene with what launches each enable, each enable's
slack with its enable cone at its fastest cells, the activity and the free space. *Decide* is the engine. *Apply* edits the database in memory, legalizes with every untouched instance
locked, retimes with the predicted latencies and drops edits that hurt. *Write* puts the results into a fresh folder,
which is renamed into place only when every stage has passed. With ``-trial_tree``, a *trial* stage between apply and
write builds one tree on a copy of the applied edit in an OpenROAD session of its own, as the flow's tree step builds
it up to its repair, and records each gate's and root's built figures ("Exchange files", section "Trial tree"). The
copy is then deleted, and the design in memory and the input database never hold the tree. The engine does not yet
use these figures.

A scene is one mode at one corner. Setup is judged at the slow corner, hold at the fast corner and power at the
typical corner of every mode that has an activity file. No edit is accepted on the evidence of one scene alone.
Every timer session of the tool sets 5% early and late derates on cell and net delays (``-derate``) after reading
the SDCs, and keeps any derate that an SDC sets on particular cells, such as the 10% on the compute tile's SRAM.

Commands
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Command
     - Work
   * - ``regate run``
     - The whole job on a placed database
   * - ``regate check``
     - The input checks alone, with nothing written but the report
   * - ``regate replay``
     - Applies a change list to the unedited database and writes the edited database, its Verilog and a report

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Option
     - Meaning
   * - ``-db FILE``
     - Placed database (OpenDB). It is read and never written.
   * - ``-out FOLDER``
     - Output folder. After a failure it holds only the report.
   * - ``-corner NAME=ROLE``
     - One for each corner, with role ``slow``, ``typical`` or ``fast``. Exactly one corner of each role.
   * - ``-liberty CORNER=FILE``
     - Liberty for a corner, repeated for every file of that corner, macros included.
   * - ``-mode NAME=FILE``
     - One SDC for each mode.
   * - ``-activity MODE=FILE``
     - Switching activity (SAIF) of the block's workload in one mode, repeated for every mode that has one. The
       first mode must have one. ``-activity FILE`` without a mode is the first mode's file, so older command lines
       still run, with power priced in the first mode alone.
   * - ``-activity_scope PATH``
     - Instance path of the block in every activity file
   * - ``-rc FILE``
     - Tcl file with the platform's ``set_wire_rc`` and ``set_layer_rc`` commands.
   * - ``-tree_buffer``, ``-cluster_size``, ``-cluster_diameter``
     - The tree builder's buffer, cluster size (default 20) and cluster diameter in µm (default 50), as the flow
       sets them. Without ``-tree_buffer`` the buffer of median area in the libraries is taken.
   * - ``-derate FRACTION``
     - Early and late derate of the timer sessions, default 0.05.
   * - ``-hold_margin PS``
     - Hold margin of the flow's repair after the tree, default 0. The same as ``-option hold_margin_ps=PS``.
   * - ``-option KEY=VALUE``
     - Any key of the table in "Budgets, margins and guards" below.
   * - ``-changes FILE``
     - The change list, for ``replay`` only.
   * - ``-trial_tree BUFFERS``
     - Build one trial tree on the applied edit with the flow's tree builder, given this buffer list
       (``CTS_BUF_LIST``), or ``default`` where the flow gives none. A list starts with the ``-tree_buffer`` cell.
       Needs ``-tree_buffer``, ``-cluster_size``, ``-cluster_diameter`` and ``-dont_use`` given explicitly.
   * - ``-dont_use PATTERNS``
     - Cells that the flow's repair and tree builder may not use, as the flow's ``DONT_USE_CELLS`` gives them. The
       export sizes the enable cones without them, and the trial's tree builder is given them.
   * - ``-tree_hook FILE``
     - Tcl file sourced in the trial's session before the tree is built, as the flow's pre-tree hook
   * - ``-keep_trial``
     - Keep the trial's built tree as ``trial.odb``. It takes no value.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Exit
     - Meaning
   * - 0
     - Done. The outputs are complete.
   * - 1
     - Bad or unsupported input. The message names the input and the reason, the output folder holds only the
       report, and the database is untouched.
   * - 2
     - Internal failure (a crash, a failed legalization, a broken invariant). The output folder holds only the report.

Inputs
~~~~~~

The database must be placed and legal, with no clock tree. Liberty is given for a slow, a typical and a fast corner.
Each mode's SDC must define its clocks and hold every clock-mux select with case analysis. The tool traces the clock
graph of each mode by asking the timer which arcs carry a clock, so a clock mux built from any logic cells is
followed. A cell that two clocks reach in one mode, or a clock path through a select that is not constant, is an
input error. A gate cell is any Liberty cell with ``clock_gating_integrated_cell``, and its pins come from the
Liberty pin attributes, never from names.

Activity comes from a simulation of the block's workload on the synthesized netlist, which already holds the gates,
run once in each mode. Each file is read for its own mode only, and a gate's rate in a mode is the toggle rate of its
gated clock against the mode's root clock above it. Every file must give the gated clock of at least 90% of the gates
that its mode clocks, or the run stops with exit 1, because fewer means a wrong scope or a stale file. A gate that a
file misses takes the rate in that mode of its nearest gate above that the file gives, or 1 where there is none, so
its power is never underestimated. An activity file that names a mode without a ``-mode``, a mode given two files
and a first mode without one are input errors.

Outputs
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - File
     - Contents
   * - ``edited.odb``
     - The legalized edited placement
   * - ``edited.v``
     - Verilog of the edited netlist
   * - ``changes.tcl``
     - OpenROAD commands that replay the edit on the unedited database. Every instance that moved gets its final
       location, orientation and placement status. The file first checks a fingerprint of the start database and
       stops on any other.
   * - ``gates.tsv``
     - One row for each gate: action, reason, family, clone count, sink count, and the predicted enable setup slack
       of each scene before and after the edit as applied
   * - ``report.txt``
     - Summary, stuck registers, unfixable gates with their arithmetic, dropped edits and stage times
   * - ``export.txt``, ``decision.txt``
     - The exchange files, export version 3 and decision version 2, as "Exchange files" defines them
   * - ``trial.txt``, ``trial.log``
     - With ``-trial_tree``: the trial tree's figures (version 1) and its session's log. The report then gives the
       trial's stage time and the predicted against the built W of every root in each mode.

The actions and reason codes of ``gates.tsv`` are those of "Exchange files", section "Actions and reasons". Every
gate of the block gets exactly one row, and every gate left alone gets exactly one reason.

Edits
~~~~~

A clone takes its original's master, upsized among the library's gate cells only where its load needs it. Its clock
pin joins the original's clock net. Its enable pin joins the enable net of one of the family's original members, the
one whose driver serves the clone's place best, so a merge never forces a distant cluster onto a far enable. Its
test-enable pin joins the original's test-enable net, and where that is a tie cell, the clone gets its own tie cell
of the same kind beside it. Each test-enable pin is checked against its original's signal before anything is
written.

Only buffers are looked through when the clock graph is built. The output of an inverter, a mux or any other logic
cell on a clock path is a parent node of its own, so gates on opposite clock phases or on either side of a clock mux
never share a parent and are never merged or cloned across it.

A merge is made only when the merged family is predicted at least as good as its members kept apart, in every scene.
In a merged family the survivor is the member with the best enable timing. The others are removed with their output
nets, and enable logic left without loads is removed too.

Fixed gates are left alone and still timed. A gate is fixed when it or one of its sinks is dont_touch, when a
generated clock is defined at or below its output, or when its cell is a negative-edge or plain-logic gating kind.
Registers that are dont_touch never move.

Apply and retiming
~~~~~~~~~~~~~~~~~~

Edits are made in one order: new gates and ties, resizes, sink reconnection, removals, target locations, register
moves. Enable logic that a removal leaves without loads is then removed as well. A cell that drives nothing is an
endpoint with a required time of zero to the timer, and that false requirement would spread over its whole fanin
cone. Every instance that the edit neither created, resized nor chose to move is locked while ``detailed_placement``
runs, and the site that a moved or resized cell leaves stays reserved until the end, so a dropped edit can always
return to it. A cell of the edit that ``detailed_placement`` reports as unplaced drops its family's group, and the
design is legalized once more. A second failure, or a report that names no cell or a cell outside the edit, ends the
run with exit 2.

The timer then retimes every scene with the predicted latencies of its own corner set as ideal network latency, with
registers at their root's arrival and padding on the gates' own clock pins only ("Models and decisions", section
"Padding records and W across roots"). A mode's SDC holds one latency for all of its scenes, so the corners are timed
in turn, each under its own latencies and keeping the slacks of its own scenes, and a path is traced for blame under
the latencies of its corner. The tree is quicker at the fast corner, and the slow corner's latencies taken there
overstate hold. In a run on the reduced compute tile's start with ``-option guard_ps=20``, the written design's worst
register hold at the fast corner of mode func was -143.90 ps under the slow corner's latencies and -62.21 ps under its
own, and its worst enable hold there -8.75 and +21.13 ps.

Each port's delay counts from the roots of its clock that hold the registers behind that port, at the arrival of
the one nearest their register-weighted mean, so in mode ``host`` the host ports count from the host tree and the
core's ports from the core tree below the mux, as the SDCs mean them to once the tree is built. A port delay that
names a reference pin counts from that pin's arrival once the tree is built. The timer moves an output delay of that
kind with the latency that retiming sets on the pin, but leaves the latency out of an input delay (OpenSTA counts an
ideal reference pin's insertion delay alone), so retiming sets such an input delay again with the latency that it set
on the pin. A delay with network latency included is left as written. A clock's own latency is the arrival of its
root nearest the register-weighted mean of all its roots, and a port with no register of its clock behind it counts
from that. The engine predicts an enable launched from a port by the same rule ("Models and decisions", section
"Enable slack").

A path counts against the edit by the rule that the engine applies to its candidates ("Models and decisions", section
"Padding records and W across roots"), which takes setup at the slow scenes against ``guard_ps`` and hold at the fast
scenes against ``hold_allowance_ps`` and ``hold_margin_ps``. A counted path is blamed on the families that edited a
cell on it or a load of one of its nets, and on the families that moved the deepest arrival of its launching or
capturing register's root. The latter are blamed only where the path's clock term, the change of its capture less its
launch latency as retiming set them (launch less capture for hold), costs more than ``guard_ps``
(``hold_allowance_ps`` for hold), or where a clock pin has no latency in one of the two states, such as a clone's.
A port whose delay retiming sets again counts here as a register of the root from which that delay counts in each
state, the one nearest the register-weighted mean above, with that root's arrival as its latency. A path from or to
such a port therefore blames the families that moved that root, and both roots' where the nearest one differs
between the two states. Each clock of a port counts from a root of its own, and a path takes the entry of its own
clock. A delay with a reference pin takes that pin's latency as the port's, and the root of the register or macro that
owns the pin as its root. A delay that is left as written, such as one with network latency included, is counted
as unmoved, and a path from or to its port is judged by the clock term of its other end alone.
Registers of one root all sit at its arrival, so a path between two of them never blames a moved arrival. The engine
lists the families that moved an arrival (``mover`` records), and only they are blamed while any of them stands.
Without such a list, the families on the root's deepest branches are blamed first. An earlier rule that blamed every
edited family on a branch within 1 ps of the deepest dropped 26 families for one 3.4 ps path on the full compute tile,
where the engine's list names 6.

Each blamed family is dropped with all its edits, together with every other family of its group. A group holds the
families that one step of the deepest-arrival decision sized together ("Models and decisions", section "Decisions",
item 5), since that step lowers W only as a whole and the engine never evaluated any part of it. Dropping a family
takes back what its own edits changed and nothing else, so a kept family's connection of the same cell stands. After
every drop the engine recomputes each root's deepest arrival, the padding and the latencies for the edit that is left
(``regate-engine evaluate``, "Exchange files"), and retiming sets those from then on, because one dropped group can
move W under every family that stays. The engine rounds every location that it chooses to the three decimals of the
exchange before it models it, so ``evaluate`` rebuilds exactly the geometry that ``decide`` judged. In a run on the
reduced compute tile's start with ``-option guard_ps=20``, a difference in the last bit of a coordinate halved a
square region across the other side and moved a clone's latency by 0.043 ps, and ``evaluate`` refused the decision.
The design is then legalized again, for at most two rounds. Whatever still counts after the second round is dropped
without another legalization, since its cells return to reserved sites, and the latencies are recomputed once more
before the final timing. ``check_placement`` must then be clean, or the run fails with exit 2. The report gives the
worst enable and register slack of each scene in the written design under the predicted latencies. A stuck register is
never moved.

Each call of ``evaluate`` also writes the predicted enable slack of every gate and clone, the clock power and the
summary (counts of edits, gates predicted to fail, area added, power of each priced mode, chain buffers) of the
edit that is left, in the decision's ``predict``, ``power`` and ``summary`` records. The Tcl layer keeps the last
such file as ``applied.txt`` beside ``evaluated.txt`` and takes the report's summary and the ``after`` columns of
``gates.tsv`` from it, so after a drop both give the edit that was applied. A call that leaves this file unwritten
or malformed ends the run with exit 2. Without a drop both come from ``decision.txt``, which ``evaluate`` with
nothing undone reproduces record for record. The report names the modes whose power the summary sums
(``power_summed_over``) in place of the engine's first mode.

Models
~~~~~~

The latency, padding and power models and the seven decisions are given in "Models and decisions". Every coefficient
comes from Liberty, the platform's wire estimate or the tree builder's settings, never from a fit to a block. The
sources are these.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Coefficient
     - Source
   * - Gate clock-to-output delay and transition
     - Liberty ``cell_rise`` and ``rise_transition`` of the CLK to GCLK arc, each corner
   * - Tree buffer delay, transition, input capacitance and energy
     - Liberty of the buffer given by ``-tree_buffer``, or of the buffer of median area. The flow must name the
       buffer that its tree builder uses. With the median buffer (BUFx5) the model put the compute tile's start at
       774 uW of clock power against about 2,100 uW built, and with the tree builder's BUFx24 at 2,279 uW.
   * - Cluster size and diameter
     - The tree builder's ``CTS_CLUSTER_SIZE`` and ``CTS_CLUSTER_DIAMETER`` as the flow sets them (20 and 50 µm)
   * - Clock wire resistance and capacitance per µm
     - The platform's ``set_wire_rc -clock`` (51.4 ohm and 0.145 fF per µm on ASAP7)
   * - Sink pin capacitance
     - Liberty, through the timer, in the ``sink`` records
   * - Clock-pin internal energy
     - Liberty ``internal_power`` of each pin, rise plus fall, with the supply and ground groups summed as the timer's
       power report sums them, averaged over the ``when`` states
   * - Supply voltage
     - Liberty ``nom_voltage`` of the typical corner (0.7 V)
   * - Clock frequency
     - The period of the mode's clock in its SDC
   * - Rate below each gate
     - The workload's toggle rate of the gate's output net in each mode, from that mode's activity file
   * - Steiner length correction
     - The usual rectilinear Steiner factor for n pins

The exported slacks carry the derates on the data path, and the engine applies them to the clock paths of each
enable check below the point where its own tree last shares them ("Enable slack" in "Models and decisions"). The latency check of
the flow compares predicted with built latency, padding and enable slack for every gate once the tree is built.

Equivalence
~~~~~~~~~~~

Two gates merge only when their enables are proved to be the same function. The Tcl layer exports each enable cone
as cells with their Liberty functions, cut at register outputs, ports, macro outputs, combinational loops and
``cone_limit`` cells. The engine builds an and-inverter graph of each cone, buckets candidates by 64-bit random
simulation (seeded by ``seed``), and proves each candidate pair with a SAT miter.

The proof is combinational. Two enables that agree only in the states the block can reach are not found equal and
stay apart. A cone cut at a net treats that net as a free input, which is sound when both cones stop at the same
net. A pair whose cones are cut at different nets, or whose miter the solver doesn't settle within its conflict
limit, is not merged and is reported. Test-enable signals are compared through buffers and tie cells, so two pins
tied low by separate tie cells match. The final netlist is proved equal to the synthesized netlist by signoff, apart
from the tool.

Budgets, margins and guards
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The figures below are ASAP7 RVT Liberty at the slow corner unless named otherwise, with a clock-pin transition of 68
ps (a BUFx4 driving a cluster of 20 flip-flops and their wire). Every value given with ``-option`` must be a finite
decimal number of at least 0, and ``max_clones``, ``cone_limit``, ``xpath_limit`` and ``seed`` must be whole numbers,
with ``max_clones`` and ``cone_limit`` at least 1. Any other value is bad input, so the run stops with exit 1 before
the export.

.. list-table::
   :header-rows: 1
   :widths: 26 12 62

   * - Option
     - Default
     - Meaning
   * - ``guard_ps``
     - 2
     - A register whose margin is below this in any scene is stuck. A setup path that loses more and ends below it
       counts against an edit.
   * - ``hold_allowance_ps``
     - 20
     - Delay that an edit may add to what hold repair must insert on a path at a fast scene
   * - ``hold_margin_ps``
     - 0
     - Hold margin of the flow's repair after the tree. Repair must insert max(0, ``hold_margin_ps`` - slack) on a
       path. It must not be negative.
   * - ``area_budget_pct``
     - 1.0
     - Net cell area that the edit may add, as a percentage of the cell area in the export (every instance, SRAMs
       included)
   * - ``max_displacement_um``
     - 10
     - Longest pull of a register
   * - ``save_threshold_pct``
     - 2.0
     - Least predicted saving, as a percentage of the gate's subtree power, to edit a gate whose enable meets
   * - ``max_clones``
     - 8
     - Most clones in one family
   * - ``cone_limit``
     - 200
     - Cells in one enable cone before it is cut
   * - ``xpath_limit``
     - 2000
     - Paths between the trees of one mode exported for each scene
   * - ``seed``
     - 1
     - Seed of the random simulation

**Guard.** The guard separates a change from rounding. An x1 flip-flop's clock-to-output delay grows by about 9 ps
per fF, and signal wire is estimated at 0.173 fF per µm, so 2 ps is what about 1.3 µm of extra wire costs a weak
driver. It is also under 4% of one padding buffer (a BUFx4 at its own input load takes 56 ps), the smallest step in
which the tree builder moves a clock pin. A tighter guard would drop edits for shifts that the placement estimate
can't resolve, and a looser one would let edits eat into the noise band of the other paths, which the guard must
stay under. The band is compared with the guard when it is recorded.

**Hold allowance.** Hold is repaired after the tree by inserting delay, so what an edit costs on a hold path is the
delay that repair must add, not the slack that it moves. At the fast corner a BUFx2 or the hold buffer HB1xp67
driving about 1.4 fF takes 13 to 17 ps at an input transition of 10 to 20 ps. An allowance of 20 ps is a little more
than one such buffer, so an edit may cost the hold repair of a path one or two buffers and no more.

**Hold margin.** Repair works each hold path up to its margin, not up to zero slack, so what it must insert is
max(0, margin - slack), and the allowance is counted against that ("Models and decisions", section "Padding records
and W across roots", works two paths through it). Counted against zero slack, a path that goes from +10 to -19.5 ps
would cost 19.5 ps and pass, while repair with the compute tile's 10 ps margin inserts 29.5 ps, three BUFx2 at the
fast corner. The margin is the flow's own setting (``HOLD_SLACK_MARGIN``), which ``flow/run_regate.sh`` reads and
passes with ``-hold_margin``. The default of 0 counts repair up to zero slack.

**Area.** The bar allows 2% of cell area over the baseline. Half of it is kept for the difference in what timing
repair after the tree adds to each variant, because that repair follows the timing each variant leaves. A clone
costs an ICGx1 (0.262 µm²), a TIELOx1 (0.044 µm²) and usually one tree buffer in front of it (a BUFx4, 0.102 µm²),
about 0.41 µm² in all. At 1% the edit can therefore add about 24 clones for every 1,000 µm² of cell area. The tool
takes the cell area from the export, which counts the Liberty area of every instance, SRAMs included, while the bar
leaves the SRAMs out. On the full compute tile that is 11,746 µm², of which the twelve SRAMs are 4,128 µm², so the
budget is 117.5 µm² (about 285 clones), where 1% of the standard cells alone would give about 76 µm² (about 185
clones). Either leaves room for two clones on each of the 88 gates of the start that drive more than 20 sinks.

**Displacement.** A pull is meant to shorten a clone's leaf wire, not to carry registers from one cluster to
another, which is the partition's job. 10 µm is a fifth of the cluster diameter (50 µm), so a pull changes a
cluster's spread only a little and the predicted tree still holds. A 10 µm pull adds at most 1.7 fF to each of the
register's data nets, which costs an x1 flip-flop's output about 16 ps. For a register with less margin than that,
the feasible region stops the pull first.

**Power threshold.** Padding comes in whole buffers, so a predicted saving smaller than one tree buffer is not
realized. At the typical corner a BUFx4 costs about 1.2 fJ a cycle (internal energy plus its 0.54 fF input), and a
cluster of 20 flip-flops costs about 16 fJ (0.8 fJ a clock pin). A saving of 2% of a subtree is one buffer in a gate
of about four clusters. Larger gates must therefore save at least a buffer's worth before a power-only edit is made,
and smaller ones are decided by the whole-buffer rule.

**Clone count.** Each clone puts another enable pin (0.40 fF) and its wire on the enable net, whose driver was sized
for one. Eight clones add 3.2 fF of pins alone, about 29 ps on a driver as weak as an x1 flip-flop's output, which
is more than half the 56 ps of the buffer level that a split removes. At sixteen the pins alone would cost more
than the split gives back, and the wire to each clone comes on top, so the limit is half that. Eight clones of 20
sinks also serve a family of 160 sinks with no buffer level at all.

**Cone limit.** Every enable in the compute tile's RTL is a decode of at most about twenty register bits and ports.
The widest are the host's layer write strobes, which combine an 8-bit address, the request, the handshake state and
the resets. A limit of 200 cells leaves ample room for such cones and keeps each miter under 400 cells. Cutting only
loses merges, never makes a wrong one.

**Cross-tree paths.** In mode ``host`` the paths between the host tree and the core tree are the configuration
crossing and its handshakes. They end on LAYERS × (ROWS + COLS + 28) shadow bits (176 in the full tile, 220 with one
more layer) and about a dozen handshake and status bits, so 2000 paths hold the worst path of each endpoint several
times over.

**Runtime.** The budget on the full compute tile is 20 minutes. The stages are given about 2 minutes for reading
three corners of Liberty and the activity, 4 for export, 1 for decide, 3 for apply and legalization, 5 for retiming
and checks, and 1 for writing, which leaves 4 minutes in hand. Stage times are written to the report.

Rules
~~~~~

The tool knows no block by name. It reads no instance, net or module name for meaning, only Liberty attributes, SDC
clocks and case analysis, dont_touch flags and the database's placement. Bad or unsupported input gives a clear error
and exit 1 before any edit, and the input database is never written. Examples are a missing or unreadable file, a
corner role given twice or not at all, an option or ``-option`` key given twice, a mode without a clock, a clock-mux
select without case analysis, two clocks at one cell, a gate cell with an unknown kind or missing pin attribute, and
an unplaced or illegal start.

Bars and how they are measured
------------------------------

Judging
~~~~~~~

Every variant is taken by the same continuation to a routed and extracted database and judged in fresh processes.
Sign-off's timing, placement, routing and power checks are run on every variant, and its equivalence check with the
synthesized netlist on the owner and ``regate`` variants, whose netlists the edit changes. The routing check holds
the technology LEF's rules and looks for opens and shorts. The kit's DRC deck is not part of the judging.

The workload bench then runs on sign-off's final netlist once in each mode, at the SDC's periods (``+test=workload``,
with ``+host_mode=1`` for mode ``host``), and the SAIF of each run is the activity of its mode. Sign-off's own power
check takes one workload in one mode, so it is given mode ``func``, and the power of mode ``host`` comes from our
measurement alone.

Our measurement script reads sign-off's final netlist and extracted parasitics in a fresh OpenSTA session for each
scene. Scenes are the modes ``func`` and ``host`` at the slow, typical and fast corners. Power is taken at the
typical corner of each mode, from that mode's activity. Every session sets 5% early and late derates on cell and net
delays, and 10% on the SRAM instances, which have only a typical view. Clocks are propagated. Setup bars are judged
at the slow corner and hold at the fast corner, and both are reported at every corner.

The figures also carry sign-off's slew, capacitance and fanout violations in each scene. They are read from its
timing reports, one count for each pin, and must equal the counts in its verdict. A report with no section for a
limit means that sign-off checked no such limit, so the judging fails there rather than count zero.

Every failing gate enable of each mode, and the enable of every bank gate (``*.u_bank.u_sram_gate``) whether it
fails or not, is written to an enable table (``flow/enable_table.tcl``, one tab-separated file for each mode) from
the same netlist, parasitics, derates and constraints as the measurement, at the slow corner. Its columns are the
gate, the enable's setup slack, the startpoint pin of the worst path into the enable, the launch clock's late arrival
at that startpoint less the launch edge (for a port, at the reference pin in front of its external delay), the enable
path's delay from there to the pin, the gate's clock-pin arrival as the setup check takes it, less the capture edge,
the subtree delay (mean late arrival of the gate's own register and SRAM clock pins, or of the gates' below when it
has none, less its clock pin's late arrival), the number of those sinks, and the tree builder's delay buffers above
the gate's clock pin and below its output. The worst path is the one of least slack over every path group, the first
found on a tie, since a crossing bounded by ``set_max_delay -ignore_clock_latency`` puts its path in a group of its
own, and its launch is read from the report of that path alone. The table's count of failing enables, its worst slack
and each listed pin's slack must equal the measurement's. A report line that the table can't read (a port delay with
no reference pin among them), a path whose slack differs from the pin's, or a startpoint with no clock edge in front
of it fails the judging.

The fixed objects (see "Fixed objects") are compared between the start and each routed database, for their cell,
place and connections. The figures record the result (``fixed_objects_equal``, 1 or 0), and a difference fails the
judging once the figures are written.

Bars
~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Measure
     - Bar
     - Measured as
   * - Setup at gate enable pins
     - No violation, apart from listed gates shown to be unfixable
     - Setup slack at the enable pin of every gate cell, each mode, slow corner
   * - Clock power
     - At least 8% below the baseline
     - The clock measure defined below, each mode at the typical corner with its own workload's activity
   * - Setup WNS and TNS of every other endpoint
     - No worse than the baseline by more than the noise band
     - Each mode, slow corner
   * - Hold after repair
     - No worse than the baseline by more than the noise band
     - Worst hold slack and hold TNS of every endpoint, each mode, fast corner
   * - Design-rule violations
     - None added, so at most the baseline's count
     - Sign-off's slew, capacitance and fanout violations, each mode, slow corner
   * - Cell area
     - At most 2% above the baseline
     - Liberty area of every instance of the final netlist except the SRAMs
   * - Fixed objects
     - Cell, place and connections as at the start
     - Every variant
   * - Runtime
     - Under 20 minutes on the full compute tile
     - Wall time of ``regate run``, from its stage times

A gate's enable violation is *shown to be unfixable* in a mode only when three things hold. The gate is listed in
``report.txt`` for that mode with its arithmetic, that arithmetic holds when recomputed from the Liberty tables (its
enable slack with ideal clocks and its enable cone at its fastest cells, with its setup time at the cell named in the
arithmetic, is below the sum of the smallest subtree delays of it and every gate below it, in the mode's worst slow
scene), and neither the stock nor the owner variant meets at that pin in that mode. The cone is taken at its fastest
because the flow's repair sizes its cells after the tree, so an enable that fails only with the cone as placed may
still close. The run record lists each such gate with its mode.

The routed runs also test the arithmetic itself. In each mode in which a pin is listed, the pin is a defect of the
tool when at least three of the chosen setting's four unedited runs (the runs of the noise band) meet setup there, or
when the owner run meets by more than the spread of that pin's slack over those four runs. One stock run that meets
where three reruns fail is within the noise, and so is an owner run that meets by less than the spread. The list of
unfixable enables gives each pin with the mode it is listed in, one line for each, and a pin is tested and excused in
its listed modes alone, since a gate that is unfixable in one mode says nothing of the other. A defect is not excused.
``flow/compare.py`` writes each one into the bars table with the rule it broke and the slacks it was judged on, and
then exits 1. A listed pin that none of the four runs has a figure for in its mode is refused as a missing figure, and
so is a line of the list without a mode.

Clock power
~~~~~~~~~~~

The measure is what the requirements name, the tree, the gates and the register clock pins. It is the sum of these parts
at the rates of the mode's own workload, and each mode has its own figure. Every clock pin of the tree, the gates, the
registers and the SRAMs must carry an activity from the workload, or the measurement fails.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Part
     - What counts
   * - Tree
     - Every cell that is not a gate, register or SRAM and has an output on a clock path (the tree builder's buffers,
       the clock mux and its inverter, the divided clock's buffer), whole: internal power, switching of its output
       nets and leakage. The switching of every gate's output net, and of every clock net driven from a port, also
       counts here. Each clock net's switching includes its wire and every pin on it, so register, gate and SRAM
       clock-pin capacitance is tree load.
   * - Gates
     - Internal power and leakage of every clock-gate instance
   * - Registers
     - Internal power of every flip-flop and latch, computed with every pin but the clock held still, so that only
       the clock pin's share is counted

Data nets, enable logic and register leakage are left out. The SRAMs' clock-pin internal power, computed the same
way as the registers', is reported on a line of its own and left out of the measure.

The split follows the arithmetic of the design review. The fakeram7_256x32 clock pin has 1.345 pJ of internal energy
an edge, 2.69 pJ a cycle. Twelve banks at a duty of 0.25 give 12 × 0.25 × 2.69 = 8.07 pJ a cycle, against about 2.5
pJ for the register clock pins and about 1 pJ for the tree and gates. With the SRAMs in, the measure would be about
11.6 pJ, and an 8% cut (0.93 pJ) would ask 93% of the tree and gate power, which no edit can reach. Without them the
measure is about 3.5 pJ, of which the register pins are 2.5 / 3.5 = 71%. Register pins cost the same whatever the
edit, so the 8% bar (0.28 pJ) must come from the tree and gates, and asks 0.28 / 1.0 = 28% of their power.

As a check on the register figure, Liberty gives the flip-flops that synthesis maps to (DFFHQx4 and DFFASRHQNx1) 0.76 to
0.92 fJ a cycle at the clock pin at the typical corner, internal energy plus 0.46 to 0.48 fF at 0.7 V. The full tile's
start holds 4,382 flip-flops (2,460 DFFHQx4 and 1,922 DFFASRHQNx1), so at about 0.8 fJ each, 2.5 pJ means an average
clock rate of about 0.7 at the registers. The measurement script's breakdown on the stock run replaces all these
estimates. Its figures are to be recorded in the run record of the stock run.

Baseline, owner variant and noise band
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

No stock step clones gates, so the baseline is taken from the stock flow alone and from the stock flow plus the
script a block owner would write. Every variant of a block (stock, the three reruns, owner and ``regate``) is
continued with one setting of the tree builder, chosen on the block's start before ``regate`` is run there. A
baseline that took its power from one setting and its timing from another would be met by no single flow. The
baseline of each bar is the better of that setting's stock and owner runs on that figure.

The candidates are the builder's default (BUFx24 as root, sink and delay buffer) and at most three buffer lists. A
candidate continued to judged figures has four runs, its stock run and the null-edit reruns of seeds 2, 3 and 4 in
that setting, and the default always has them. For each run and mode the choice reads four timing figures, each
better when higher:

- setup WNS over every endpoint at the slow corner, the lower of ``enable_setup_worst_ps`` and
  ``other_setup_wns_ps``
- setup TNS over every endpoint at the slow corner, the sum of ``enable_setup_tns_ps`` and ``other_setup_tns_ps``
  (enable pins and the other endpoints are disjoint sets)
- worst hold slack and hold TNS after repair at the fast corner (``hold_worst_ps``, ``hold_tns_ps``)

A candidate qualifies when it has all four runs and, on each of the eight figures of the two modes, the median of
its four runs (the mean of the middle two) is no lower than the lowest of the default's four runs. The default
always qualifies, since a median is never below the worst of the same runs. A single run of a setting as good as the
default falls below the worst of four about one time in five on each figure, so a candidate is judged by its median
and never by one run. A candidate with fewer than four judged runs can't qualify, and its figures are shown as the
median of the runs it has.

Among the qualifying candidates the one with the lowest clock power (``clock_total_uw`` at the typical corner,
median of its four runs) summed over the modes is chosen, the default first on a tie and then the lists in name
order. The power bar holds in each mode with no weighting between them, so a microwatt counts the same in either,
and a candidate lowest in both modes is always chosen. The chosen setting's four runs are its noise band, and owner
and ``regate`` must run in it. The runs of the candidates not chosen are shown for reference and decide nothing.

Variant names carry the setting. The default's runs are ``stock``, ``seed2``, ``seed3``, ``seed4``, ``owner`` and
``regate``, and a list named L (lower-case letters and digits, starting with a letter, not ``default``) gives
``L_stock``, ``L_seed2`` and so on. ``flow/tree_setting.py`` makes the choice from the candidates' runs alone, and
``flow/compare.py`` makes it again and writes the bars table against the chosen setting. Either exits 1 and writes
no table for a missing figures file or figure, an unparsed line, a variant that lacks a mode of the default's stock
run or has one that it lacks, a default without its four runs, a list with reruns but no stock run, more than three
lists, a variant given twice or named outside the scheme, and owner or ``regate`` missing from the chosen setting or
given in another. With ``--names release1``, release 1's names are read (``stock_list`` is the list's stock run and
every other name the default's).

The owner's script splits every gate with more than 20
sinks by recursive bisection of its registers' bounding box at the median, leaves the part nearest the gate on the
gate, puts a clone at the centre of each other part and legalizes. A dont_touch gate keeps its registers. The
threshold is the tree builder's cluster size (``CTS_CLUSTER_SIZE`` = 20). A gate with more sinks than one
cluster gets a buffer level under it, which is the delay the owner wants to remove, so splitting at that size is
what an owner would do. It is fixed before any run.

The noise band of each figure is its spread (largest minus smallest) over the chosen setting's four unedited runs,
its stock run and three reruns (seeds 2, 3 and 4). Where the band decides a bar,
more reruns are added. A rerun that changed only the detailed router's seed (``OR_SEED``) gave a routed database byte
for byte equal to the stock run's, so the continuation has no noise of its own to measure. Each rerun therefore
starts from a null edit of the start, drawn with its seed, and the continuation runs from there with ``OR_SEED`` set
to the same seed.

The null edit moves 160 flip-flops, which is about the size of the tool's first full-size edit (169 cells). The count
is fixed before any rerun, so the recipe doesn't follow the tool's later edits. The flip-flops are drawn at random
among those that are placed, not dont_touch and away from failing. A flip-flop is near failing when the net at one of
its data pins, or a path from its output, has a setup slack below ``guard_ps`` in either mode, with the figures of the
agreement check below. On the DMA engine's start one register stepped by a site on such a net moved TNS by 109 ps
(2%) over the few hundred endpoints behind it, while its WNS stayed put, so those flip-flops are left in place. Each steps one or two sites left or right, in its own row or in the
row above or below, onto free sites, and a step into another row takes that row's orientation. A drawn flip-flop with
no free step is passed over. The moved flip-flops are legalized with every other instance locked, as ``regate``
legalizes its own edits, and each must end where its step put it.

The band measures chance, so the null edit must do no harm of its own. That is judged at the start, where the result
is deterministic. Each null edit's placement-stage figures (slow corner, placement parasitics, ideal clocks, the SDC's
derates) must agree with the start's as follows.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Agreement with the start
   * - Setup WNS, each mode
     - Within ``guard_ps``
   * - Setup TNS, each mode
     - Within 0.1% of the start's TNS or ``guard_ps``, whichever is larger
   * - Half-perimeter wirelength of the signal nets
     - Within 0.1%

The guard bounds a single path, so a sum over every failing endpoint is held to the relative bound where that is the
wider. ``flow/null_edit_check.tcl`` makes this test and exits non-zero when any figure disagrees. The bands are
recorded in the run record of the seed runs.

Start window
~~~~~~~~~~~~

The start is the stock flow's detailed placement. Its slow-corner setup WNS in each mode must lie between −10% and −5%
of that mode's period, so that enable paths fail for real reasons and the block is still closable. In mode ``func`` the
worst path must end on clk_core, and the window is taken against clk_core's period. In mode ``host`` the window is taken
against clk_host's period, on host mode's own worst path. The window is measured on the start with placement parasitics,
ideal clocks and 5% early and late derates. The periods that place the start in the window are set in the SDCs, 850 ps
for clk_core and 855 ps for clk_host. The run record "Compute tile start with five layers" gives the start's cell count,
cell area, utilization and WNS in each mode, and how the periods were reached.

``flow/null_edit_check.tcl`` writes, for the start in each mode, the clock that captures the worst path
(``start.MODE.worst_clock``) and the period of every clock of that mode as the timer reads it
(``start.MODE.period_ps.CLOCK``), beside the WNS. ``flow/start_window.py`` judges the window from those lines alone.
It fails when a line that it needs is missing or unparsed, when func's worst path is captured by another clock than
clk_core, and when a WNS lies outside its window, and ``make full`` stops there.

The compute tile
----------------

The compute tile is a MAC array fed by weight and activation SRAMs, with a host register interface on its own clock.
The host writes layer configurations and starts a run. The core streams SRAM words through the array for each layer
and presents every active accumulator on the result port. It is written in parameterized SystemVerilog, and every
MAC, bank and register group is its own module that gates its own registers.

Units
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - Unit
     - Contents
     - Gating
   * - MAC array
     - ROWS × COLS MACs with signed (two's complement) 8-bit operands, a 16-bit product and a 24-bit accumulator
     - Array gate, a gate for each row under it, and each MAC's operand, product and accumulator gates under its row
   * - Weight memory
     - WBANKS fakeram7_256x32 banks, each with a 32-bit read data register
     - For each bank, a gate on the SRAM clock pin and one on the read data register
   * - Activation memory
     - ABANKS banks, as above
     - As above
   * - Sequencer
     - Layer schedule, layer shadows, current layer, result register
     - A gate for each register group. Every layer's shadow has its own gate, and all share the load strobe.
   * - Bank access
     - Access registers that drive the banks in mode ``host`` (instance ``u_bank_access``)
     - One gate on the command registers and one on the data register
   * - Host interface
     - Control, status, layer and bank registers on clk_host, handshakes, status counters on the divided clock
     - For each layer's mask and geometry groups, on that layer's write strobe, and for the bank command and data
       registers
   * - Core reset tree
     - A registered copy of the core reset for the sequencer, for the banks with the bank access, and for each row
     - None

Row r reads byte (r / WBANKS) mod 4 of weight bank r mod WBANKS. Column c reads byte c mod 4 of activation bank
(offset + c / 4) mod ABANKS, where the offset is the layer's activation bank.

Ports
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 16 48

   * - Port
     - Direction
     - Width
     - Clock
     - Use
   * - ``clk_core``
     - in
     - 1
     -
     - Core clock in mode ``func``
   * - ``clk_host``
     - in
     - 1
     -
     - Host clock, and the core's clock in mode ``host``
   * - ``host_mode``
     - in
     - 1
     - static
     - Selects clk_host for the core
   * - ``test_en``
     - in
     - 1
     - static
     - Test enable of every clock gate, low in operation
   * - ``rst_core_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``rst_host_n``
     - in
     - 1
     - async
     - Host reset, active low
   * - ``host_valid``
     - in
     - 1
     - clk_host
     - Host request
   * - ``host_write``
     - in
     - 1
     - clk_host
     - Request is a write
   * - ``host_addr``
     - in
     - 8
     - clk_host
     - Register address
   * - ``host_wdata``
     - in
     - 32
     - clk_host
     - Write data
   * - ``host_ready``
     - out
     - 1
     - clk_host
     - Request accepted in this cycle
   * - ``host_rvalid``
     - out
     - 1
     - clk_host
     - Read data valid, the cycle after a read is accepted
   * - ``host_rdata``
     - out
     - 32
     - clk_host
     - Read data
   * - ``host_irq``
     - out
     - 1
     - clk_host
     - A run has finished, cleared by a write to control
   * - ``load_valid``
     - in
     - 1
     - core
     - SRAM load request
   * - ``load_bank``
     - in
     - 4
     - core
     - Bank, weight banks first, then activation banks. A load to bank WBANKS + ABANKS or more is taken and
       dropped.
   * - ``load_addr``
     - in
     - 8
     - core
     - SRAM word address
   * - ``load_data``
     - in
     - 32
     - core
     - SRAM word
   * - ``load_ready``
     - out
     - 1
     - core
     - Load accepted, high only while the core is idle and out of reset
   * - ``res_valid``
     - out
     - 1
     - core
     - Result valid
   * - ``res_ready``
     - in
     - 1
     - core
     - Result taken
   * - ``res_data``
     - out
     - 24
     - core
     - Accumulator
   * - ``res_row``, ``res_col``, ``res_layer``
     - out
     - 4 each
     - core
     - Row, column and layer of the result

A transfer happens on a port in a cycle in which both its valid and its ready are high. A request on the host or
load port that has not been accepted may be withdrawn or changed, and ``res_valid`` and its payload stay until
``res_ready`` takes them or a core reset clears ``res_valid``. Each input has an outside delay of 30% of its clock's
period, and each output leaves 30% of the period to the outside. Both count from the mean clock arrival at the
registers of the tree that serves the interface. In mode ``host`` one clock feeds two trees, the host tree and the
core tree below the clock mux, which reaches its registers most of a period later, so a mean over all of clk_host's
registers would suit neither interface. The SDCs take the register nearest the mean of the interface's own tree at
every corner as the delays' reference pin, and count from the clock's edge before the tree is built. Minimum delays
are 0. A port delay is held to its budget within 1 ps, the resolution of sign-off's port check, so a delay written
1 ps off its budget is taken as equal to it.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Interface
     - Ports
     - Mode ``func``
     - Mode ``host``
   * - Host
     - ``host_*``
     - clk_host, host tree, 256.5 ps in and out
     - clk_host, host tree, 256.5 ps in and out
   * - Load and result
     - ``load_*``, ``res_*``
     - clk_core, core tree, 255 ps in and out
     - clk_host, core tree below the mux, 256.5 ps in and out

In mode ``host`` the load port stays closed (``load_ready`` low), and the banks are reached through the bank access
registers.

Host registers
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 16 10 58

   * - Address
     - Register
     - Access
     - Fields
   * - 0x00
     - control
     - RW
     - Bit 0 starts a run when written as 1 and reads back as written. Bits 11:8 give the number of layers to
       run. A write clears the interrupt.
   * - 0x01
     - status
     - R
     - Bit 0 busy, bit 1 core in reset, bit 2 interrupt, bit 3 transfer pending (commit, start or bank access),
       bits 15:8 completed runs, bits 31:16 accepted host requests
   * - 0x02
     - commit
     - W
     - Any write loads every layer's configuration into the core's shadows
   * - 0x03
     - bank command
     - RW
     - Bits 3:0 bank, bits 15:8 word address, bit 16 write. A write starts a bank access in mode ``host``.
   * - 0x04
     - bank write data
     - RW
     - The word for the next bank write
   * - 0x05
     - bank read data
     - R
     - The word of the last bank read. A read of this register waits while a bank access is in flight.
   * - 0x10 + 4l
     - layer l masks
     - RW
     - Bits 7:0 row mask, bits 15:8 column mask
   * - 0x11 + 4l
     - layer l geometry
     - RW
     - Bits 7:0 weight base, 15:8 activation base, 23:16 length − 1, 27:24 activation bank

Layer registers exist for l from 0 to LAYERS − 1. Unused addresses, the commit register and unused bits read 0,
and writes to unused addresses store nothing.

A run covers the first min(count, LAYERS) layers, each in turn. It clears the accumulators, reads length words from
every bank that the layer's active rows and columns need, starting at the layer's bases, waits for the MAC pipeline
to drain, and then presents every active row and column on the result port, row by row. Once the last layer is done
and the run's last result has been taken, the core signals completion to the host, which sets the interrupt and
counts the run. A count of 0 runs no layer and completes at once. A start written while a run is in progress is
carried out after that run.

Host-mode bank access
~~~~~~~~~~~~~~~~~~~~~

In mode ``host`` the host reads and writes every SRAM bank directly, to load weights and activations and read them
back while the core runs on clk_host. Banks are numbered as on the load port, weight banks from 0 and activation
banks from WBANKS. To write a word, the host puts it in bank write data and then writes bank command with bit 16 set.
To read one, it writes bank command with bit 16 clear and reads bank read data, which answers once the word is
there. For example, in the full tile the host writes word 0x20 of activation bank 0 with 0x12345678 by writing
0x12345678 to 0x04 and 0x00012008 to 0x03, and reads it back by writing 0x00002008 to 0x03 and reading 0x05.

A bank command crosses to the core over a four-phase handshake, like a commit. The host raises its request, and the
core synchronizes it with a two-flop synchronizer. On the synchronized request the bank access unit
(``u_bank_access``) loads its access registers from bank command and bank write data, which the handshake holds
still. Its enable register for the selected bank is high for one cycle, so the bank is clocked on the next edge. On
a read the SRAM's output word is loaded into the access data register on the edge after that, and the core raises
its acknowledge on the same edge. The host synchronizes the acknowledge, loads the word into bank read data and
drops its request, and the core drops its acknowledge when it sees the request fall.

``host_mode`` selects, at every bank, the access registers in place of the sequencer and the load port for the
enable, write, address and write data. The enable of each bank's SRAM gate therefore comes from the sequencer or the
load port in mode ``func`` and from the access registers in mode ``host``, and in both modes from core registers
only. In mode ``host`` the load port keeps ``load_ready`` low and the sequencer's reads don't reach the banks. A
bank's read data register is loaded only by host reads then, so a run in mode ``host`` computes on the last word
that the host read from each bank, the same word at every step.

.. list-table::
   :header-rows: 1
   :widths: 22 30 8 40

   * - Register
     - Netlist name
     - Width
     - Use
   * - ``enable_q``
     - ``u_bank_access.bank_enable[b]``
     - BANKS
     - Enable of bank b, high for one cycle after the synchronized request
   * - ``bank_q``
     - ``u_bank_access.bank_q[i]``
     - 4
     - Bank of the access, selects the word of a read
   * - ``write_q``
     - ``u_bank_access.bank_write``
     - 1
     - Write when set, read when clear
   * - ``address_q``
     - ``u_bank_access.bank_address[i]``
     - 8
     - Word address
   * - ``data_q``
     - ``u_bank_access.bank_write_data[i]``
     - 32
     - Word to write, loaded with the command, or word read, loaded two cycles after it
   * - ``step_q``
     - ``u_bank_access.step_q[i]``
     - 2
     - Steps of the access in flight
   * - ``acknowledge_q``
     - ``u_bank_access.acknowledge``
     - 1
     - Core side of the handshake

Synthesis names each register after the net it drives, which gives the netlist names above. BANKS is WBANKS +
ABANKS. The rules below decide when a bank command is taken and what it does.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - Mode ``host``, core idle and out of reset, no transfer in flight
     - The command is accepted and the access is done
   * - Mode ``func``
     - A write to bank command is refused (``host_ready`` low)
   * - A run in progress (status bit 0)
     - A write to bank command is refused until the core is idle
   * - A commit, start or bank access in flight, or a host reset waiting to clear
     - Writes to bank command and bank write data are refused
   * - A bank access in flight
     - A read of bank read data waits
   * - Core in reset (status bit 1)
     - A write to bank command is refused, and bank write data stays writable
   * - Bank number BANKS or more
     - No bank is enabled. A write is dropped and a read returns zero.
   * - Host reset during an access
     - The access completes, and then bank command, bank write data and bank read data are cleared
   * - Core reset during an access
     - The request stays up, and the core carries out the access again once it leaves reset
   * - Both resets during an access
     - The request stays up, the core carries out the access once it leaves reset, and then bank command, bank write
       data and bank read data are cleared

The crossings of the bank access are these.

.. list-table::
   :header-rows: 1
   :widths: 34 38 28

   * - From
     - To
     - Kind
   * - ``u_host.bank_request`` (clk_host)
     - ``u_bank_access.u_request_sync`` (core)
     - Two-flop synchronizer
   * - ``u_bank_access.acknowledge`` (core)
     - ``u_host.u_bank_acknowledge_sync`` (clk_host)
     - Two-flop synchronizer
   * - ``u_host.u_bank_command``, ``u_host.u_bank_data`` (clk_host)
     - Access registers of ``u_bank_access`` (core)
     - Data held by the handshake from the request to the load
   * - ``u_bank_access.bank_write_data`` (core)
     - ``u_host.u_bank_read`` (clk_host)
     - Data held by the handshake from the acknowledge to the load

Clocks and modes
~~~~~~~~~~~~~~~~

ASAP7 has no mux cell, so the core's clock comes from an AO22 with an inverter on its select. Both are dont_touch
and are steered by ``host_mode``, which each mode's SDC holds with case analysis. In mode ``func`` the core domain
runs on clk_core and the host domain on clk_host, and the two are asynchronous. In mode ``host`` the whole tile runs
on clk_host, and the core tree hangs below the mux, so it reaches its registers most of a period after the host tree.
The paths between the two trees are the crossings of mode ``func`` and are constrained the same way, so their timing
doesn't follow the depth of the core tree. The modes still differ at the banks, whose gates take their enables from
the sequencer in mode ``func`` and from the bank access registers in mode ``host``, so a clone that helps one mode can
hurt the other.

A divide-by-two clock from clk_host clocks the host's status counters. Its generated clock is defined on the buffer
after the divider register, because one on the divider's own output stops the tree builder. The gates below it are
fixed objects. Events for the counters are staged on the clk_host edges where the divided clock falls, so the
counters always sample a settled value.

Both modes set a clock uncertainty of 20 ps for setup and 10 ps for hold. In both modes every crossing between the
domains keeps a bound of one period of its capturing clock without clock latency and has no hold check. In mode
``func`` these exceptions run between the clocks. In mode ``host`` both ends run on clk_host, so each exception names
the registers at its ends, as listed under "Configuration crossing", and the testbench asserts in every run what
makes it safe. Every reset input is bounded the same way, by clk_core's period in mode ``func`` and by clk_host's in
mode ``host``.

Resets
~~~~~~

Each domain has its own reset, taken asynchronously by a synchronizer on its own clock. The synchronizer's first
register catches a reset of any length, and its second, cleared with it, releases the reset on the second edge. A
further register without a clear samples the first one for each registered copy of the reset, so a copy asserts on
the second edge after the reset input falls and releases on the third edge after it rises. The core reset is also
synchronized to clk_host, so the host side knows when the core is in reset. A reset of one domain alone lasts at
least one edge of that domain's clock. At power-up both resets are low together across at least seven clk_host edges
and four clk_core edges ("Power-up reset" below).

The core's synchronizer does not drive the core's registers itself. It drives a small reset tree
(``u_core_reset_tree``) with a registered copy for each group of registers: one for the sequencer, one for the banks
with the bank access, and one for each row of the MAC array. In the synthesized netlist of the full tile they reach
about 280, 42 and 194 reset pins.
The core therefore enters reset on the second core edge after ``rst_core_n`` falls and leaves it on the third core
edge after ``rst_core_n`` rises, with every group on the same edge. We added the copies because the synchronizer's
output used to reach all of the core's reset pins (about 1,850), and the run record "Compute tile variants" shows its
recovery check failing by 60 ps in every variant. A copy has a whole cycle to reach a few hundred pins near it.

The copies have no asynchronous clear because the core's registers feed registers without a reset, clock gate
enables and SRAM inputs through logic, the load port's ready and the bank access registers among them. A reset that
cleared the core between edges changed those terms inside the capture window of the elements behind them, which
could then keep a mix of old and new bits, and zero-delay simulation doesn't show it. Now every such term changes
just after an edge. The register before each copy is a synchronizer stage whose output drives that copy alone. When
``rst_core_n`` falls close to an edge, a copy may assert one edge after the others.

On the host side two more copies serve the host port and the transfer registers: ``u_host_reset_copy`` for the host
reset and ``u_core_reset_host_copy`` for the host's view of the core reset, which also clears the host's
synchronizers and its completion acknowledge. The clock divider, the status counters and the interrupt are cleared
by ``u_host_reset_copy`` as well, and the read data register has no clear, so every host output changes only just
after a clk_host edge.

A host reset alone clears the host's control, layer and bank registers, the interrupt, the clock divider and the
status counters, and leaves the core's shadows and traffic undisturbed. The completion handshake on the
host side follows the core reset, not the host reset, so a host reset neither stalls the core nor counts a run
twice. A run that completes while the host is in reset sets no interrupt and is not counted.

A core reset alone stops the core, clears the sequencer, the shadows, the accumulators, the result port and the bank
access registers other than ``data_q``, and makes the host port refuse writes to control, commit and bank command
until it ends. Layer registers and bank write data stay writable, because they live in the host domain, unless a
transfer is pending (see "Configuration crossing"). A commit, start or bank command whose request is still up when
the host's copy of the core reset asserts stays up, and the core carries it out once it leaves reset. This includes
a transfer that the core had already answered before its reset but whose acknowledge the host had not yet seen. The
commit then loads the shadows again, the bank access is done again, and a run that the start had begun is stopped by
the reset and run once more from its first layer, so the start completes exactly once, with one interrupt and one
count. A start alone runs on the shadows as the reset left them, cleared, and completes with no result. A transfer
whose acknowledge the host saw before that edge has been carried out in full, and the reset then clears the shadows
and stops a run in progress as usual, so a run stopped this way never completes. The banks' read data registers keep
their words. SRAM contents survive both resets.

No port accepts a transfer while the logic behind it is in reset. For a port a reset begins on the second edge of its
clock after the reset input falls, and a transfer that the port accepts on either of the first two edges is carried
out in full. A read accepted on them during a host reset is answered with the value of the register read, since no
register that it reads is cleared before the second edge has passed. The host port holds ``host_ready`` low during a
host reset, and low for control, commit and bank command writes during a core reset. The load port holds
``load_ready`` low during a core reset, and the result port's ``res_valid`` is cleared by it. The first cycle after a
reset ends is an ordinary cycle, and an access in it must work. For the host port either reset ends when the host's
copy of it is released, three host edges after the reset input rises. In mode ``host`` the core leaves reset on that
same edge. A commit or bank command accepted before the core itself is out waits in its handshake, whose synchronizer
in the core is still held in reset, and is carried out once the core is out.

The two resets may overlap, in either order and in either mode. Where both are low together across four clk_host edges
or fewer, a transfer then has the outcome that it has under the core reset alone. The host reset's clear of the transfer
registers waits for an open handshake to end also while the core is in reset, so a commit, start or bank command that
the host port took before the clear keeps its request and its held data until the core is out of reset and has answered
it. Only then are the host's control, layer and bank registers cleared. For example, in mode ``host`` the host puts
0x5e5d53aa in bank write data and writes 0x00010b01 to bank command, and both resets fall in the cycle in which the
command is taken. Once the core leaves reset it writes 0x5e5d53aa to word 0x0b of bank 1, then the host's clear lands,
and bank command and bank write data read 0. A read of the word after that returns 0x5e5d53aa. A commit taken the same
way loads the shadows once the core is out, and a start then written runs on them. A start taken the same way runs once
and sets the interrupt and counts the run, unless the host is still in reset when the run completes.

The host port can leave its own reset while the clear still waits. It then answers reads, and refuses writes to
control, commit, the layer registers, bank command and bank write data until the handshake has ended and the clear
has landed. Status bit 3 reads 1 until the handshake has ended, and bit 1 while the core is in reset. A core reset
held for a long time holds the clear as long, and the host's registers keep their values until the core is out,
unless a host reset of seven clk_host edges or more falls inside it, which makes a power-up reset.

Power-up reset
^^^^^^^^^^^^^^

The commit, start and bank requests, the clear-pending bit and the control, layer and bank registers have no reset of
their own, so at power-up any of them may hold either value, and to the port a request that powered up set looks like a
transfer that it took. The held-off clear would then keep that request through the reset, and the core would carry out a
commit, start or bank access that nobody wrote. So the host side counts the clk_host edges at which its copies of both
resets are asserted, and at the seventh such edge in a row it applies the clear whatever handshake is open. The core's
synchronizers of the requests are held in reset then (see below) and the host's synchronizers of the acknowledges are
cleared, so no handshake is left open. The count restarts at zero whenever either copy is released.

A power-up reset therefore carries out no commit, start or bank access that the core had not answered before its own
reset took hold, not even one that the port took on its first two edges or before. Once it ends, status reads 0,
``host_irq`` is low, the shadows are clear, and a write presented in the first cycle after it is taken.

Every reset in which both reset inputs are low together across seven or more clk_host edges is a power-up reset,
whatever the order of their falls. A copy asserts two edges after its input falls and is released three edges after
it rises, and either may come one edge later, so for both inputs low across N edges the count reaches between N and
N + 2. Across four edges or fewer it never reaches seven and the resets overlap as described above, and across five or
six edges either outcome can occur. For example, in mode ``host`` the host writes 1 to control, and both resets fall
in the cycle in which the write is taken and stay low for ten clk_host edges. The start request is up at the seventh
counted edge and is cleared there, so no run follows, status reads 0 after the reset, and control reads 0.

The host's copies are released three or four clk_host edges after their inputs rise, so the seventh counted edge can
come up to four clk_host periods after the earlier of the two rises, when the core may already be out of reset. The
core's synchronizers of the commit, start and bank requests are therefore released eight clk_core edges after the
core's own copies (``u_request_release`` in the sequencer and in the bank access), so the core first samples a request
on the twelfth clk_core edge after ``rst_core_n`` rises, and a request that such a clear drops never reaches it. In
mode ``func`` this holds while neither clock's period exceeds 2.5 times the other's. The clear then lands before the
core's twelfth edge, within four host periods of the rise, and no earlier than eight host periods after the later fall,
once the core's own copies have asserted. Every other transfer waits those eight edges too once the core leaves reset.

Configuration crossing
~~~~~~~~~~~~~~~~~~~~~~

The host writes layer configurations into its own registers. A write to commit raises a request that the core
synchronizes, and the core, when idle, loads every layer's configuration into its own shadow registers and
acknowledges. The host register values are held stable from the request to the end of the four-phase handshake, so
the core samples settled data. Every core gate enable comes from core registers only. A start request crosses the
same way, and completion crosses back. A bank access in mode ``host`` crosses to the core's access registers the same
way, and a read word comes back held by the same handshake. These are all the paths between the domains:

.. list-table::
   :header-rows: 1
   :widths: 32 34 34

   * - From
     - To
     - Scheme
   * - Host commit, start and bank requests, completion acknowledge
     - ``u_sequencer`` and ``u_bank_access`` synchronizers
     - Two-flop synchronizer, level held until answered
   * - Core commit, start and bank acknowledges, completion request, busy
     - ``u_host`` synchronizers
     - Two-flop synchronizer, level held until answered
   * - Host layer masks and geometry
     - Core layer shadows
     - Held by the commit handshake
   * - Host control, layer count
     - Sequencer's count of layers to run
     - Held by the start handshake
   * - Host bank command and data
     - Bank access registers
     - Held by the bank handshake
   * - Bank access read word
     - Host bank data register
     - Held by the bank handshake

The testbench checks every row in every run. Data must not change while its handshake is open (from the request until
the acknowledge has been seen back), apart from the clear of a power-up reset, which ends the handshake at the edge at
which it clears the data while the core's synchronizer of the request is still held in reset. A load must happen only
while its request is up, and every synchronizer input must hold each value for at least three edges of the capturing
clock. A run with ``+crossing_break=NAME`` forces one of them to break, to show that its check fires.

A host reset during a transfer must not reach the configuration while the core may be loading it, and must not drop a
transfer that the port has taken. The host reset therefore reaches the transfer registers (the commit, start and bank
requests, the control, layer and bank registers) synchronously, and is held off while a handshake is open, from the
request until the host sees the acknowledge fall. It is applied on the first clk_host edge with no handshake open, and
until then the clear stays pending. This holds also while the core is in reset, because the core's side of the handshake
answers only once the core is out, but not in a power-up reset, which applies the clear at once. Host writes to control,
commit, the layer registers, bank command and bank write data are refused while a handshake is open or a clear is
pending, so the core loads either the old or the new configuration in full. The port keeps at most one commit, start or
bank command open, so a start written after a commit is taken only once the commit's handshake has ended, and runs on
the committed configuration. Status bit 3 shows a transfer pending.

Clock gating
~~~~~~~~~~~~

Gates are inferred by Yosys's ``clockgate`` ahead of flip-flop mapping, one for every enable of four or more
registers in a module, and instantiated as kit cells (ICGx1) where they nest or drive SRAM clocks. Inferred gates
have their test pin tied low, and the instantiated ones take ``test_en``. Synthesis keeps the module boundaries
until the gates are inferred and mapped, so equal enables computed in sibling modules stay separate gates, as in
production blocks.

Gating nests two and three levels deep. The array gate feeds the row gates, which is two levels, and each row gate
feeds its MACs' operand, product and accumulator gates, which is three. Each bank's SRAM clock pin is driven by a
gate of its own, which has only the SRAM as sink. The host's mask and geometry groups of one layer share their write
strobe, and the core's layer shadows share their load strobe, so both give the tool gates with equal enables to
merge. Every row gate stays open while the row is active and any stage of its pipeline holds data, so the pipeline
always drains.

Fixed objects
~~~~~~~~~~~~~

The clock mux and its inverter, the divided clock's buffer, the divider's register, every register of every
synchronizer and the SRAM gate of the first weight bank are fixed objects, and dont_touch in the start. The floorplan
step marks the mux, its inverter, the buffer and the bank gate, and detailed placement marks the registers, so the
start carries every mark for the tools that edit it. That bank gate stands for a gate that a block owner has tuned by
hand, so the tool must leave it and its SRAM alone. The gates on the divided clock are fixed because a generated clock
lies above them.

Every fixed object keeps its cell, place and connections through the continuation, in every variant. Before the tree
is built, the continuation sets each of them FIRM, so no legalization moves it. The tree builder can't reconnect a
dont_touch clock pin (ODB-0370), so the registers and the bank gate lose their mark while the tree is built, and the
bank gate gets it back before the repair after the tree. The mux, its inverter and the divider's buffer keep theirs
throughout. The synchronizer and divider registers stay unmarked, because the resizer stops with an error where a
net that it must buffer reaches a dont_touch pin (RSZ-3006) or is itself dont_touch (ODB-0373). The core reset's
copies drive a synchronizer's reset together with a few hundred other registers, and the fanout limit makes the
repair buffer those nets. Each of these registers with an asynchronous reset is the one size of its kind, so the
repair can't resize it either. The reset synchronizers' registers without a clear could be resized, but each drives
one copy register, and ``flow/fixed_objects.sh`` reports any that the repair changes. The mux's clk_host input is
taken off its net while the tree is built and put back on
the port's net afterwards, because the tree builder takes that input for a sink with the whole core tree below it
and pads it with delay buffers.

``flow/fixed_objects.sh START.odb ROUTED.odb`` compares the dont_touch instances of a start with the same instances
in a routed variant: master, location and orientation, and the net of every pin apart from clock inputs, which the
tree drives. A register's data and reset inputs are compared by the driver that reaches them through buffers, since
the repair may buffer those nets. The script exits 1 on any difference. On the first start's stock run, made by the
flow that cleared the marks before the tree, it reports the mux, its inverter, the divider's buffer, the bank gate and
synchronizer registers moved, and the mux's clk_host input on a delay buffer's net.

Floorplan
~~~~~~~~~

The SRAMs stand in two columns of three on each side of the core, each fakeram7_256x32 being 8.36 µm wide and 42 µm
tall. The SRAMs on the left are mirrored, so on both sides their pins face the logic. The two columns of a side are
10 µm apart, which leaves a pin channel, and the outer column stands 1 µm in from the core edge. The SRAMs of a
column are 4 µm apart, so a column is 3 × 42 + 2 × 4 = 134 µm tall, centred vertically. One placement blockage
stands in the left pin channel over the middle third of the column. It is 4 µm wide and keeps 3 µm clear at each
side of the channel, where the rows' end caps stand.

Each SRAM has a placement halo of 2 µm, which leaves 6 µm of each pin channel for cells.

The core is as tall as a column with its halos, 134 + 2 × 2 = 138 µm, and its width is derived from the cell area
for about 65% utilization after placement. Utilization counts standard cells against the core area less the SRAMs
with their halos (12 × 12.36 × 46 = 6,823 µm²) and the blockage (4 × 44.7 = 179 µm²). For a placed cell area A the
width is therefore (A / 0.65 + 6,823 + 179) / 138 µm. The start's 7,514.5 µm² of placed cells give 134.5 µm, so the
core is set to 134 × 138 µm. The site and row grid trims it to 133.9 × 137.7 µm (18,441 µm²), which leaves 11,439
µm² free. The run record "Compute tile start" gives the placed cell area and utilization, and the width is derived
again if the utilization falls outside 60 to 70%.

The host interface and the core's data ports stand on opposite edges of the die, both clear of the SRAM columns.

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Ports
     - Edge
     - Reason
   * - ``host_*`` apart from ``host_mode``
     - Top
     - The host interface
   * - ``load_*``, ``res_*``
     - Bottom
     - The core's load and result ports
   * - Clocks, resets, ``host_mode``, ``test_en``
     - Any
     - Placed by the pin placer

The core-domain registers through which the host reaches the SRAM banks in mode ``host`` (``u_bank_access``) stand
by the host edge. The floorplan places them FIRM in the top rows between the SRAM columns' halos, from the middle
outwards with one free site between neighbours, and the placer builds their logic around them. The floorplan stops
with an error when no register matches, or when one finds no site. An exclusive placement region along the top
rows made the global placer diverge (GPL-0305), so fixed places were chosen instead.

Configurations
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 9 9 10 10 10 10 28

   * - Name
     - ROWS
     - COLS
     - WBANKS
     - ABANKS
     - LAYERS
     - SRAMs
     - Use
   * - full
     - 8
     - 8
     - 8
     - 4
     - 4
     - 12
     - First release (the start has 62,074 cells)
   * - reduced
     - 2
     - 2
     - 1
     - 1
     - 2
     - 2
     - CI, with every feature of the full tile
   * - plus
     - 8
     - 8
     - 8
     - 4
     - 5
     - 12
     - Second release, one more layer of gated registers (the start has 59,724 cells)

The reduced tile has one SRAM in each outer column, a core of 46 × 48 µm (about 1,000 µm² free, 650 µm² of cells at
65%), and its blockage, 4 × 14 µm, in the channel on the pin side of the left SRAM. The RTL refuses ROWS or COLS outside
1 to 8, fewer than one bank of either kind, more than 16 banks, and LAYERS outside 1 to 15.

The stock flow
--------------

The stock flow is ORFS on ASAP7 with RVT cells only. It runs with ``CORNERS = slow fast``, so placement and repair
see the slow and the fast Liberty together, and with every repair step on. Timing repair after the tree is skipped
in its usual place (``SKIP_CTS_REPAIR_TIMING``) and done in the post-tree hook, after the SDC has been read again,
because the port budgets count from the mean clock arrival that only the built tree gives. The tree builder's
cluster size (20) and diameter (50 µm) are written out in the settings, hold is repaired with a margin of 10 ps,
setup repair covers every endpoint (``TNS_END_PERCENT`` = 100), and placement runs at a density of 0.70.

Synthesis maps multipliers with Booth encoding, and ABC maps without a delay target (``ABC_CLOCK_PERIOD_IN_PS``
empty), so the netlist doesn't follow the SDC's period. Yosys names cells after the source paths that it reads, and
its netlist followed the length of those paths, so a checkout at another path gave another start. ``flow/synth_run.sh``
therefore runs the flow's synthesis on a copy of the block's sources and of ``flow/`` in a folder of its own,
``/tmp/regate-synth.`` followed by eight random characters, with only ``PATH``, ``HOME``, ``LC_ALL``, ``TZ``,
``TMPDIR`` and ``FLOW_HOME`` set, and copies the results into the block's flow folder. The flow hands every setting
of the block to Yosys's environment, and the netlist followed that environment's size as well, so Yosys itself runs
with only the variables that the synthesis scripts read. Each run gets its own folder,
so runs side by side never share one. Floorplan and placement then run in the checkout on that netlist. The platform's full-adder map is off (``ADDER_MAP_FILE``
empty). With it, the stock hold repair after the tree stopped with ODB-1200 on an FAx1 cell, whose SN output the
resizer took for a load of its CON net.

Each mode's SDC sets the derates of the judged measurement (5% early and late on cells and nets, 10% on the SRAM),
so the flow repairs against what is judged. ORFS carries one SDC from stage to stage, and the flow gives it mode
``func``. Every stage's timer also holds mode ``host`` at the same corners, as scenes ``host_slow`` and ``host_fast``
beside ``slow`` and ``fast``, and each repair step reads that mode's SDC first. Mode ``host`` stays empty in the
other steps, so the tree builder, detailed placement and routing see mode ``func`` alone, and the SDC that each stage
writes is that of mode ``func``.

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Step
     - Modes
     - Shown on the two-mode case
   * - Setup repair at the floorplan
     - func, host
     - Not shown
   * - Timing-driven global placement
     - func, host
     - Not shown
   * - ``repair_design`` at placement
     - func, host
     - A slew limit of mode ``host`` alone: 55 violations, none after repair
   * - Tree builder
     - func
     - By design, mode ``host`` is empty there
   * - ``repair_timing`` after the tree, setup and hold
     - func, host
     - Setup of mode ``host`` alone from −79.3 to +0.8 ps, hold from −65.2 to +16.1 ps
   * - ``repair_design`` and ``repair_timing`` after global route
     - func, host
     - Same reading of mode ``host`` as after the tree, not routed on the case

The case in ``tests/cases/two_mode`` is a clock mux whose second mode alone has a setup, a hold and a slew violation.
Its script places it, repairs it with the flow's own mode setup and judges the result in both modes in a fresh
session. The figures above are from that script, which CI runs. Repaired with mode ``func`` alone, the case keeps
every violation and the script fails.

OpenROAD's modes need care here. The scenes of ``define_corners`` belong to an unnamed mode, and reading an SDC into
a new mode replaces that mode and drops its constraints, which is how an earlier attempt lost mode ``func``'s paths.
The flow therefore names mode ``func`` before it reads its SDC (``flow/modes_start.tcl`` as ``PLATFORM_TCL``). The
estimator sizes its tables for the scenes that exist when the first layer RC is set, so mode ``host`` and its scenes
are made in place of the platform's RC file (``flow/modes.tcl`` as ``LAYER_PARASITICS_FILE``). New constraints go to
the mode of the command scene, so that scene moves to ``host_slow`` while mode ``host``'s SDC is read. After the tree,
signoff's clock arrival helper in that SDC walks every scene's clock paths and looks each clock up in mode ``host``,
so clk_core, which only mode ``func`` has, gets a stand-in during the read, and the helper's guard against replacing a
referenced input delay is kept for each mode apart.

The test enable ``test_en`` is held at 0 by case analysis in both modes, and the resizer leaves a constant net alone,
so the port drove the SE pin of every instantiated gate across the tile unbuffered, 0.69 ns of slew against a limit
of 0.32 ns. The placement repair lifts the case analysis and the dont_touch marks of the net's loads, ``repair_design``
buffers the net, and both are restored afterwards. The later repair steps leave the net alone, so its buffering is
frozen with the start.

The start carries the dont_touch marks of the fixed objects for the tools that edit it, and "Fixed objects" gives
how the continuation keeps them. ``flow/continue.sh`` records the peak resident memory of each of its three steps
(tree, route, final) in ``memory.txt`` beside the variant's results, from GNU ``time``.

**Tree buffers.** With no buffer list the tree builder takes BUFx24 as root, sink and delay buffer. A block owner
would give it a list, and the continuation takes one with ``TREE_BUFFERS=list`` (``default`` leaves the choice to the
tree builder). The list follows from the slow corner's Liberty, at an input slew of 40 ps.

.. list-table::
   :header-rows: 1
   :widths: 16 10 10 12 12 14 14 12

   * - Cell
     - Area (µm²)
     - Input (fF)
     - Delay at 20 fF (ps)
     - Slew at 20 fF (ps)
     - Drive (kΩ)
     - Energy an edge at 20 fF (fJ)
     - Delay into 4 inputs (ps)
   * - BUFx2
     - 0.073
     - 0.51
     - 92.5
     - 125.6
     - 2.82
     - 0.20
     - 40.4
   * - BUFx4
     - 0.102
     - 0.51
     - 77.5
     - 70.9
     - 1.49
     - 0.36
     - 47.8
   * - BUFx8
     - 0.175
     - 0.80
     - 60.3
     - 42.3
     - 0.82
     - 0.67
     - 45.1
   * - BUFx12
     - 0.233
     - 1.12
     - 55.2
     - 33.2
     - 0.60
     - 1.00
     - 44.5
   * - BUFx16f
     - 0.321
     - 2.18
     - 44.9
     - 26.0
     - 0.45
     - 1.35
     - 39.6
   * - BUFx24
     - 0.437
     - 2.19
     - 49.9
     - 25.4
     - 0.34
     - 1.98
     - 46.1
   * - HB1xp67
     - 0.058
     - 0.30
     - 202.9
     - 363.8
     - 8.41
     - 0.09
     - 44.1

A leaf buffer drives one cluster: 20 flip-flop clock pins of about 0.45 fF and, within the 50 µm diameter, about
70 µm of clock wire at 0.145 fF/µm, some 20 fF in all. BUFx4 drives that with 71 ps of slew, well inside the 320 ps
limit, for 0.36 fJ an edge against BUFx24's 1.98 fJ. A padding buffer drives the next one, and there BUFx4 buys 48 ps
for 0.36 fJ, where BUFx24 buys 46 ps for 1.98 fJ. BUFx2 would pad for less still (40 ps for 0.20 fJ), but its leaf
slew of 126 ps would slow every register's clock edge. Trunk stretches of about 100 µm carry 5 kΩ and 15 fF of clock
wire at the platform's estimate, against which a buffer's own drive matters little, so a stronger root buys little.
The tree builder takes the first buffer of its list as root and uses one buffer for every role: given BUFx12, BUFx8,
BUFx4 and BUFx2 on the reduced tile's tree step, all 157 tree buffers and 43 delay buffers were BUFx12, and given
BUFx4 and BUFx2, all were BUFx4. The list is therefore the one buffer that serves every role, BUFx4. The delay cells
(HB1xp67 to HB4xp67) would pad for less, but the platform bars every ``xp`` cell, and freeing them changes the cell
list, not the tree's settings. The platform's clock wire estimate (51 Ω/µm, where M5 has 19 Ω/µm) is
left as the platform gives it, since it is the stock figure.

Judged on the new start, the list cut the bar's clock power by 60% and lost 58 ps of setup WNS and 41 ns of TNS,
with 75 more failing enables in func ("Compute tile baselines in both modes", section "stock_list and the corrected
owner run"). The derivation above weighs leaf slew and
padding energy but not the trunk's insertion delay, which a BUFx4 root and trunk make far longer. Every variant other
than the two stock runs therefore takes the default (``TREE_BUFFERS ?= default`` in the settings), and both stock
runs stay baseline candidates on every figure. A list with a strong root and trunk can't be given to the tree builder apart
from the rest, because it takes ``-root_buf`` for the tree under every clock gate and as its delay buffer. Probed at
the tree step, such a list gave 7% less clock power than the default, a 25 ps deeper core tree and 28 more failing
enables ("Tree buffers with a strong root"), so it is no further candidate.

The flow is split once. Synthesis, floorplan and placement up to detailed placement give the start, which is frozen.
A manifest of checksums over its RTL, constraints, settings, flow scripts and bench is kept with its run record, and
CI fails when any of them changes, because the start and every variant would then have to be run again. One frozen
continuation (the tree with its repair, global route with its repair, detailed route, final) takes every variant of
the start to a routed database, with the same settings for all. The owner's script takes its threshold from the
cluster size that the settings give.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Variant
     - Start
   * - stock
     - The start as it is
   * - seed 2, 3, 4
     - The start after the null edit of that seed (``flow/perturb.tcl``), with the detailed router's seed set to
       the same number
   * - owner
     - The start after the owner's script
   * - regate
     - The start after ``regate run``

Test plan
---------

CI first checks that the frozen inputs of the full-size start are unchanged. It builds the engine and runs the 97 CTest
tests: the engine's cases (the deepest-arrival step, groups and ``evaluate``, the hold margin, the power of each
mode, paths through enable drivers, the derate's parting point, each corner's figures, port launches and the cut of
a macro tree among them),
the SAT solver against enumeration, bad Liberty, and the tool on small hand-written blocks with their bad-input,
locking, joint-rate, replay, test-enable, fallback, blame, area-budget, port-budget, corner-latency, activity and
trial-tree checks. It checks the flow scripts on their own cases, repair in both modes among them (``two_mode``). It runs the
workload bench on the reduced tile twelve ways (the workload in each mode, a core reset, a host reset, a host reset
around a commit, in mode host the bank access alone, with a core reset and with a host reset, and in each mode a
reset that falls inside a transfer's cycle and both resets falling together), each with the crossing checks, takes the reduced tile from RTL to its
start, judges a null edit there, and runs sign-off's early
checks on that start in both modes against the specification's limits. It then runs ``regate`` on the start and replays the change list on the unedited start. Our own check requires
the replay to give the same placement and netlist and every clone's test-enable pin to carry its original's signal, and
sign-off must judge the written placement legal and its netlist equal to the synthesized one.

Last, CI plants each drawn fault in a copy of its own, checks every copy side by side, and fails unless each fault
is caught. A clean copy must pass the same checks, so a catch always turns a passing check into a failing one. A fault
in the tool must fail an engine test, or a tool test where it lies in the Tcl layer, and a copy that does not build
catches nothing. A fault in the constraints must fail the early checks. The check of the frozen inputs is not run on
the copies, because it fails on any edit of a frozen file and would catch every constraint fault alike.

A fault that is shown to change no result is equivalent. It stays listed and is not planted, and another of its kind
is drawn. A fault that no check catches and that is not equivalent stays planted, so CI fails on it, and it is a known
issue until a check catches it. Another of its kind is drawn for it as well. Each draw is logged with its seed beside
the table. The table holds three engine faults and three constraint faults. One engine fault is equivalent, and one
constraint fault (a minimum output delay of 1 ps in place of 0) lies inside sign-off's 1 ps tolerance for port
delays and is missed. It loosens the hold check of every core output in mode host by exactly 1 ps, so it is not
equivalent.

Full-size runs are make targets and scripts run outside CI.

The tests below cover the faults that review of the plan found. Each must be seen to fail on a bad input once.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Finding
     - Test
   * - R1
     - The measurement script's breakdown on the stock run, and a small netlist on which the SRAM's internal energy
       is left out of the measure and its pin capacitance counted in it
   * - R2
     - The three seed runs at full size, each from its own null edit of the start
   * - R3
     - A host-mode SDC without case analysis on the mux select, which must give exit 1 and leave the database
       untouched
   * - R4
     - A leaf clone that shortens the core root's deepest branch, after which the predicted host-mode slack of the
       paths between the trees moves by that amount
   * - R5
     - Three levels of gates where only cloning the lower gates fixes the top one, and its counter-case where the
       top gate fails at every smallest subtree delay and is listed with its arithmetic
   * - R6
     - A register with no slack in a dense region beside a pull target, whose location must not change
   * - R7
     - The bench's host reset in mid-traffic, with the core's results checked
   * - R8
     - A nested gate whose own enable duty and joint rate differ
   * - R9
     - The full-size record of predicted against built latency and padding for each gate
   * - R10
     - The start's figures in both modes
   * - R11
     - The planted constraint faults, which CI must catch
   * - m1
     - Two gates tied low by separate tie cells, which must merge, and gates with other test-enable signals, which
       must not
   * - m2
     - The replay check, which compares location, orientation and placement status
   * - m3
     - The floorplan of the start, with the numbers above
   * - m4
     - The area added by the edit against ``area_budget_pct`` in the report
   * - S1
     - Gates on opposite clock phases and on either side of a clock mux, which must never share a family or a clone
   * - S2
     - A dropped register move beside a clone, after which placement is legal and timing is checked again
   * - S3
     - signoff's early check of each mode's SDC, which requires the derates that the measurement and the tool also
       set
   * - S4
     - Two equal-enable gates far apart, where each clone takes the enable of the member nearest it
   * - S5
     - The bench's host reset asserted while a commit is in flight, with the core's shadows checked afterwards

The compute tile's testbench runs the workload in each mode, a core reset and a host reset each alone and in
mid-traffic with an access in the first cycle after each ends, a host reset just before a commit and one to
seven host cycles after it, each reset falling at five points inside the cycle of a load, a commit, a bank
command, a read or a bank write's SRAM edge, and in each mode both resets falling together around a commit, a start
and a bank write. Results are checked against a reference model in every run. "Design review"
gives, for each finding, the test or run that now covers it.
