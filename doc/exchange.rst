Exchange files
==============

The Tcl layer and the engine talk through two plain-text files. The Tcl layer writes ``export.txt`` from the
database and the timer, the engine reads it and writes ``decision.txt``, and the Tcl layer applies that. Both are
kept in the output folder, so any decision can be repeated with ``regate-engine decide export.txt decision.txt``
and without OpenROAD. When retiming drops families, the Tcl layer asks the engine to recompute the latencies of what
is left (see "Partial edits"). With ``-trial_tree`` the Tcl layer also writes ``trial.txt``, the figures of a tree
that the flow's tree builder built on the applied edit (see "Trial tree").

Conventions
-----------

Each file is ASCII, one record a line. The first line names the file kind and its version
(``regate-export 3``, ``regate-decision 2`` or ``regate-trial 1``). A reader refuses any other version (see "Older
exports"). Fields are separated by
single spaces, and only the last field of a record marked *rest* may hold spaces. Lines starting with ``#`` and
empty lines are ignored. An unknown record keyword is an error, so a reader never skips a line it doesn't
understand. Errors give the file, the line number and the record.

Instance and net names are written exactly as the database holds them (OpenDB names, without Verilog escapes).
They never contain spaces. A pin is written as two fields, instance and pin name. A top-level port is written as
instance ``PORT`` and the port name. The name ``-`` means none.

==================  ========================================================================
Quantity            Unit
==================  ========================================================================
length, coordinate  um, three decimals, instance centre for locations
time, slack         ps
capacitance         fF
resistance          ohm
energy              fJ
area                um2
rate                fraction of the mode's root clock cycles in which a clock pulses, 0 to 1
==================  ========================================================================

A slack of ``inf`` means unconstrained.

export.txt
----------

Records may come in any order, except that the version line is first and ``end`` is last. A missing ``end``
means a truncated file and is an error.

============  ==============================================================================================================
Record        Fields
============  ==============================================================================================================
``design``    top name
``core``      x0 y0 x1 y1
``rows``      row height, site width
``option``    key, value (see Options)
``derate``    fraction of the timer's early and late derates on the clock paths of each check, 0 to below 0.5, at most once (0 when absent)
``corner``    corner, role (``slow``, ``typical`` or ``fast``)
``liberty``   corner, path of a Liberty file read for that corner
``wire``      corner, clock-layer resistance per um, clock-layer capacitance per um, signal resistance per um, signal capacitance per um
``tree``      buffer master used by the tree builder, cluster size, cluster diameter
``mode``      mode
``scene``     scene, mode, corner
``clock``     mode, clock, period, source instance, source pin, master clock or ``-``
``cellarea``  total cell area of the design
``gate``      instance, master, x, y, fixed (0 or 1), fixed reason or ``-``, enable net, test-enable signal, output net
``node``      mode, node, kind, parent node or ``-``, x, y
``sink``      mode, parent node, kind, instance, pin, x, y, pin capacitance, movable (0 or 1)
``reg``       instance, master, x, y, width, height, movable (0 or 1)
``margin``    instance, scene, setup slack at D, worst setup slack of paths from Q, hold slack at D, worst hold slack from Q
``enable``    gate instance, scene, setup slack at the enable pin, hold slack at the enable pin
``fastest``   gate instance, slow scene, setup slack at the enable pin with the enable cones at their fastest cells
``launch``    gate instance, scene, what launches the worst setup path into the enable pin (two fields), the same for hold, the instance whose clock pin starts each of the two paths (``-`` for none)
``port``      id, mode, clock, port, the roots of that clock below which the port's registers, gates and macros sit (two or more)
``driver``    gate instance, driver instance, driver pin, x, y, driver master (``-`` for a port)
``drive``     driver instance, driver pin, scene, input pin, transition at that pin, present load of the driven net
``through``   scene, driver instance, driver pin, then ``enable`` and a gate instance, ``xpath``, launch instance and capture instance, or ``path``, endpoint (two fields), launch side (two fields), capture side (two fields), setup slack
``nodecell``  scene, logic node, master of its cell, clock input pin, transition at that pin
``clockpin``  macro instance, clock pin, x, y of the pin itself (a macro sink sits there, not at the macro's centre)
``activity``  gate instance, rate of its output clock, source (``saif`` or ``default``), mode
``logic``     output net, input count k, k input nets, *rest*: Liberty function over ``$0`` .. ``$k-1``
``cut``       net, reason (``register``, ``port``, ``macro``, ``limit``, ``loop``)
``blockage``  x0 y0 x1 y1, kind (``macro``, ``halo``, ``placement``)
``density``   x0 y0 x1 y1, free fraction of the bin's site area
``xpath``     mode, scene, launch instance, capture instance, setup slack, hold slack
``end``
============  ==============================================================================================================

Nodes and sinks describe the clock graph of each mode as the timer sees it under that mode's case analysis.
A node is the output of something that can be a parent. Its kind is ``source`` (a clock's source pin or port, or a
generated clock's pin), ``gate`` (a clock gate, named by its instance), or ``logic`` (the output pin of an inverter,
mux or any other non-buffer cell on the clock path). Nodes other than gates are named by their pin, as
``instance/pin`` (``PORT/name`` for a port). Buffers are looked through, never nodes. A node's parent is the nearest
node above it. A sink is a clock pin below a node: kind ``reg`` (flip-flop or latch clock pin), ``macro`` (a macro
clock pin), ``gate`` (the clock pin of a child gate), ``logic`` (the clock-carrying input of a logic node) or
``other``. A gate that the clock of some mode doesn't reach has no ``node`` record in that mode.

The test-enable signal is the net on the gate's test pin after looking through buffers, or ``tie0`` or ``tie1``
where the net is driven by a tie cell or a constant, so gates tied low by separate tie cells carry equal signals.

Enable cones are given by ``logic`` records, one for every cell output within the cut limit of any gate's enable
net. A net with no ``logic`` record is a free input of every cone that reaches it, and ``cut`` says why it was cut.
Constants are ``logic NET 0 0`` and ``logic NET 0 1``. Two cones that stop at the same net share that input.

There is one ``activity`` record for each gate in each mode that has an activity file and clocks the gate. The rate
is against the mode's root clock above the gate. ``default`` marks a rate taken from the nearest gate above, or 1,
where the file gives none. A mode with ``activity`` records is priced, and the first mode always is. A record of
three fields, without the mode, is read as the first mode's. Two records of one gate in one mode are an error.

A ``launch`` side is two fields. It is ``root`` and a root node (``source`` or ``logic``) when the path starts at
a clock sink below that root or at a port whose registers all sit below that one root of the port's clock, ``port``
and the id of a ``port`` record when it starts at a port whose registers sit below two or more roots of that clock,
``clock`` and a clock name when it starts at any other port whose delay refers to that clock, and ``- -`` when the
side has no path. The launch of a ``port`` side counts from those roots of its record that hold registers, and the
launch of a ``clock`` side from every root of the clock that does, as retiming counts that port's delay ("Apply and
retiming" in "Specification"). Ids are whole numbers counted from 1, one for each mode, clock and port that some
side names. The last two fields name the register or macro whose clock pin starts the setup and the hold path, or
``-`` for a port, a side without a path or any other cell. An instance goes only with a ``root`` side and must be a
clock sink below that root in the scene's mode. The engine finds it in its tree to take the point where the two clock
paths of the check part. A record of six fields names no instance, and an export without ``launch`` records is still
read, each enable then taken as launched under its own gate's root.

The signal figures of ``wire`` are the platform's estimate for signal wires, with which the engine prices the wire
that a clone adds to its enable net. A ``drive`` record gives, for an enable driver that is a cell and for each
scene in which a setup path runs through it into a gate's enable, the input pin and the transition there of the worst
such path (the clock pin for a register) and the load on its output net as the timer has it (pins and wire). A
``through`` record names an exported setup path that runs through the output pin of an enable driver without ending
on that driver's net: the enable of a gate whose worst setup path passes the pin, an ``xpath`` whose worst setup
path does, or a ``path`` to an endpoint that is no gate's enable (a register's data pin, a macro pin or an output
port, written as a pin). For each enable driver that is a cell and each slow scene, the export searches the worst
setup paths through the driver's output pin, one to each endpoint, and gives the 10 worst that end elsewhere than
on a gate's enable. A ``path`` record carries the path itself. Its launch and capture sides are written as a
``launch`` side is (the capture side for the endpoint's clock pin, or for an output port the roots of the
registers behind it), and its setup slack is the timer's with ideal clocks. A path is written once for every enable
driver on it, and records that differ in their driver alone are one path. A driver in a ``drive`` or ``through``
record must be the driver of some ``driver`` record. A ``nodecell`` record gives, for each ``logic`` node and scene,
the node's cell and the input through which that scene's mode clocks it (the pin of the ``logic`` sink below its parent), with the transition the timer sees there.

``margin`` slacks are taken with ideal clocks. ``enable`` slacks are at the gate's enable pin, also with ideal
clocks, so the engine subtracts the predicted subtree delay.

A ``fastest`` record gives the enable's setup slack as ``enable`` does, but with every cell of the enable cones at
its fastest equivalent cell. It is what the unfixable arithmetic starts from, since the flow's repair sizes these cells
after the tree. The cones are those of the ``logic`` records, with the same cuts. A cell's equivalents are the cells
of the same function, pins and timing arcs that the database holds and that are neither ``dont_use`` in the Liberty
nor matched by ``-dont_use``, the cells that the flow's repair may put in its place. Each cell takes the equivalent
of least intrinsic delay plus drive resistance times its load, plus its driver's drive resistance times its input
capacitance at its worst input, all at the slow corner. The cells are chosen from the enables outward, so that a
cell's load counts the new input pins of the cone cells it drives. A dont_touch or fixed cell keeps its master. The
Tcl layer swaps the chosen cells of every cone in place at once, estimates the parasitics of their nets again, times
the design and reads every enable, then swaps each cell back and estimates its nets again, which leaves the design
and its timing as they were. The cones are sized together, as a repair of every enable would size them, so a cell
that two cones share takes one master, and the larger input pins of one cone load a net that another cone shares.
The cones as placed are one sizing too, so a ``fastest`` slack is never below the ``enable`` slack of its gate and
scene, and the engine refuses one that is. Every gate with an ``enable`` record in a slow scene has a ``fastest``
record there, and a scene of another corner has none. ``xpath`` lists the worst paths that launch and
capture on register sinks of different roots of one mode's clock graph (in mode host, the paths between the host
tree and the core tree below the clock mux), up to the ``xpath_limit`` option. A root is a ``source`` or ``logic``
node. Paths into gate enables are left out, because ``enable`` records cover them. The two worst paths into each
endpoint are searched, and a side (setup or hold) that this search did not reach carries the capture register's
own worst slack on that side, which never flatters the path.

Older exports
~~~~~~~~~~~~~

Versions 1 and 2 of the export have no ``fastest`` records, and version 1 also lacks the enable drivers' figures.
The engine refuses both with an error that names the file, line 1 and the version, since its unfixable arithmetic
needs the fastest figure. Running the tool again on the start writes a version 3 export.

decision.txt
------------

=============  =================================================================================================================
Record         Fields
=============  =================================================================================================================
``family``     family id, survivor gate, the other members
``group``      group id, two or more family ids (families that one joint step sized together)
``clone``      new instance, original gate, master, x, y, gate whose enable net the clone takes
``tie``        new instance, clone it serves, tie master, x, y
``resize``     gate or clone, new master
``connect``    sink instance, sink pin, new parent gate or clone
``remove``     instance (a merged-away gate)
``place``      instance, x, y (a clone's or a kept gate's target)
``move``       register instance, x, y
``latency``    mode, gate or clone, state (``before`` or ``after``), predicted clock-pin arrival and predicted sink arrival at the slow corner, then the same two at each other corner
``deepest``    mode, root node, predicted arrival of the root's sinks before and after at the slow corner, then the same two at each other corner
``mover``      mode, root node, family id (a family whose accepted edit or register pulls moved that arrival, a group by its first family)
``padding``    mode, gate or clone, predicted padding buffers, predicted padding delay
``predict``    gate or clone, scene, enable setup slack before, after
``xpredict``   mode, scene, launch instance, capture instance, setup slack under the predicted root arrivals before, after
``power``      part (``tree``, ``gates``, ``registers``), predicted before, after, in uW at the typical corner, summed over the priced modes
``row``        gate, action, reason, family id, clone count, sink count
``stuck``      register, scene, margin
``unfixable``  gate, mode, *rest*: the arithmetic in that mode
``undecided``  gate, other gate (a pair the SAT check left undecided at its conflict limit, never merged)
``summary``    key, value
``end``
=============  =================================================================================================================

Edits are listed in the order the Tcl layer applies them: new gates and ties, resizes, sink reconnection, removals,
target locations, register moves. A clone takes its original's clock net and test-enable signal. Where that signal is a tie,
the decision adds a ``tie`` of the same kind beside the clone. ``latency`` gives what the Tcl layer sets as ideal
network latency when it retimes (``after``) and what it compares against (``before``). The other corners follow the
slow one in the order of the export's ``corner`` records, and the Tcl layer sets each corner's figures in that
corner's scenes. A decision whose ``latency`` and ``deepest`` records give the slow corner's two figures alone comes
from an older engine. It is still read, and its slow figures then stand for every corner. ``deepest`` is the root's deepest
branch plus the arrival of the root it hangs from (the core tree below the clock mux starts where the selected
clock's own net starts, and a generated clock's tree starts where its master's tree ends), on the same time base as
``latency``. When the Tcl layer's retiming finds a path between trees that lost slack because a root's arrival
moved, it blames the families that ``mover`` lists for that root. Register pulls are judged family by family, so a
family is listed only for the roots whose arrival its own pulls move. The engine doesn't see the
loads of enable logic, so the Tcl layer removes any enable logic that a ``remove`` leaves without loads.

A gate has one ``unfixable`` record for each mode in which it is unfixable, and its row reads ``unfixable`` unless a
later step resized it. The arithmetic is taken in the mode's worst slow scene at the cell that leaves the enable the
most slack there. It starts from the ``fastest`` slack and gives the ``enable`` slack beside it. Gate gu of the engine
case ``fastest_cone``, for example, fails only in func and has one record:

.. code-block:: text

   unfixable gu func scene func_ss: fastest enable slack 40.000 ps (30.000 ps as placed) - smallest subtree delay ...

where the rest reads ``55.737 ps (own stage 55.737 ps with 1 instances, deepest gate below - at 0.000 ps) - setup
growth of ICGx5_ASAP7_75t_R 1.810 ps = -17.547 ps``. Launch offsets and clock derates, where a scene has them, stand
between the slack and the subtree delay.

The ``summary`` records give the predicted clock power as ``power_before_uw`` and ``power_after_uw`` (the sum of the
``power`` records), the first mode as ``power_mode``, and each priced mode's own share as ``power_MODE_before_uw``
and ``power_MODE_after_uw`` (``power_host_after_uw`` for mode ``host``), in uW at the typical corner. The shares of
the priced modes add up to the sum. ``failing_gates_before`` counts the start's gates whose enable misses setup in a
slow scene, and ``failing_gates_after`` the start's gates whose family still has an instance that misses after the
edit, so the two gates of a merged pair whose survivor misses count twice.

A step of the deepest-arrival decision sizes the gates of many families at once, and lowers W only as a whole. The
families of one such step form a group, and the Tcl layer keeps or drops a group whole. A family is in at most one
group, and one that two steps sized joins their groups into one. A family in no group is a group of its own and has
no ``group`` record. Group ids count from 1 in the order of each group's lowest family id, and a ``group`` record
lists its families in increasing order. A root's ``mover`` records name each group once, by its lowest family id,
and follow the order of the ``deepest`` records, then of family ids.

Partial edits
-------------

``regate-engine evaluate EXPORT DECISION DROPPED OUT`` gives the figures of a decision with some of its families
undone. ``DROPPED`` holds one family id a line (empty lines and ``#`` lines are ignored), and every family of a named
family's group is undone with it. ``OUT`` is written in the decision format and holds only ``latency``, ``deepest``,
``padding``, ``mover`` and ``end`` records, in the order in which the decision gives them. The ``before`` figures are
those of the decision. The ``after`` figures come from the model of ``decide`` applied to the start with the edits
of every family that is not undone.

An optional fifth file, ``APPLIED``, receives the ``predict``, ``power`` and ``summary`` records of the edit that is
left, in the decision format. The Tcl layer keeps it as ``applied.txt`` and takes the report's summary and the
``after`` columns of ``gates.tsv`` from it. The decision's ``power_mode`` record still names the first priced mode.

An edit belongs to one family, the same one whose drop the Tcl layer reverts:

===========  ===========================================================================================
Record       Family
===========  ===========================================================================================
``clone``    the family of its original (from the original's ``row``)
``tie``      the family of its clone
``resize``   the family of the gate's ``row``, or of the clone
``connect``  the family of the new parent
``remove``   the family of the removed gate's ``row``
``place``    the family of the gate's ``row``, or of the clone
``move``     the family whose ``connect`` moved the register, otherwise the family of the gate it starts under
===========  ===========================================================================================

A ``connect`` of a family that stays is kept even where it moves a gate of an undone family, and one that moves a
clone of an undone family has nothing to move. ``OUT`` lists the decision's ``mover`` records of the families that
stay, for the roots whose ``deepest`` figures still differ as written. With an empty ``DROPPED`` file, ``OUT`` holds
exactly the decision's ``latency``, ``deepest`` and ``padding`` records, and its ``mover`` records of every root whose
arrival moved.

Before it writes anything, ``evaluate`` rebuilds the whole edit and requires it to give every ``latency``,
``deepest`` and ``padding`` record of the decision, each figure within 0.0015 ps of the written one (the slow
corner's alone in an older decision). Anything else
means that the decision was not made from this export by this engine, and ``evaluate`` exits 1 naming the first
record that differs. Exit codes are those of ``decide``: 0 when done, 1 for bad input (an unreadable file, an id
that is no family of the decision, a decision that the export does not reproduce), 2 for an internal failure. The
Tcl layer keeps the files of its last call as ``dropped.txt`` and ``evaluated.txt`` beside ``decision.txt``. A run
that dropped nothing leaves ``dropped.txt`` empty and writes no ``evaluated.txt``.

Trial tree
----------

The trial builds one tree on a copy of the applied edit, as the flow's tree step builds it, and measures it. The
tree builder gets the settings that the options name (``-trial_tree``, ``-cluster_size``, ``-cluster_diameter``,
``-dont_use``) and the flow's pre-tree hook (``-tree_hook``), and the tree is legalized but not repaired. Every
figure is taken with propagated clocks at the slow corner, without derates, in each mode on the same tree, as the
model predicts it. A pin that the hook took off its net is connected again before the tree is timed, so each mode's
clock reaches every pin that it reached in the edit. The copy and its database are deleted once the records are
written.

A root's W is its latest leaf. A leaf is one owner's registers, at their mean arrival, or one macro clock pin, at its
own arrival, and an owner is a gate or a root. The leaves of a root are those of its own sinks and of every gate below
it, down to the next root. A gate's sink arrival is the mean arrival of its own registers, or its latest leaf below
where it has none, as in "Models and decisions". Its subtree delay is the W of its root less its clock-pin arrival.
Its padding is the tree builder's delay buffers on the path from the nearest gate or root above it to its clock pin.
The padding delay is the sum of their stages, each from the buffer's input to the input of the next cell on the path.

===========  ==============================================================================================================
Record       Fields
===========  ==============================================================================================================
``tree``     buffer list given to the tree builder (comma-separated, ``default`` for none), cluster size, cluster diameter
``dont_use`` *rest*: the cells that the tree builder may not use, or ``-``
``hook``     pre-tree hook, or ``-``
``corner``   the slow corner, at which every figure is taken
``root``     mode, root node, root above it or ``-``, arrival at the root node, W (``-`` for a root with no leaf)
``gate``     mode, gate or clone, root, gate or root above it, clock-pin arrival, sink arrival, subtree delay, padding buffers, padding delay, own registers, own macro clock pins
``macro``    mode, macro instance, clock pin, gate or root that drives it, arrival
``summary``  key, value
``end``
===========  ==============================================================================================================

Arrivals count from the rising edge of the mode's clock at its source, on the time base of the ``latency`` and
``deepest`` records, and a figure that the tree does not give is ``-``. The roots and the root above each are those of
the clock graph of the export, and a gate has a ``gate`` record in every mode whose clock reaches its clock pin. The
``summary`` keys are ``tree_cells`` (the tree builder's clock buffers and dummy loads), ``delay_buffers``,
``build_s`` and ``measure_s``. The tree builder names its delay buffers ``delaybuf_``, and nothing else marks them.

For example, the trial of ``TRIAL_TREE=1 flow/run_regate.sh compute_tile reduced`` at ced0aa2 gives, in mode
func, where the core tree's W is 509.68 ps:

.. code-block:: text

   gate func g_weight_bank\[0\].u_bank.u_sram_gate u_clock_mux/Y u_clock_mux/Y 309.43 492.62 200.25 4 103.61 0 1
   gate func u_array.g_row\[0\].u_row.u_row_gate u_clock_mux/Y u_array.u_array_gate 294.72 472.6 214.96 0 0.0 0 0

The bank gate drives its SRAM's clock pin alone, so its sink arrival is that pin's, and four delay buffers stand in
front of it. The row gate drives no register of its own in this edit, so its sink arrival is its latest
leaf below, the MAC register trees.

Actions and reasons
-------------------

Every gate of the export gets exactly one ``row``. Its action is ``keep``, ``clone`` (the gate keeps at least one
clone), ``resize`` (the gate keeps no clone, and it is resized or it or its registers are moved), ``merge`` (the
family's survivor) or ``merged`` (removed into a survivor), and it carries one reason. A gate whose action is not ``keep`` reads ``edited`` or
``fails_after``. A ``resize`` row's clone count is 0, and a ``clone`` row's is 1 or more.

A family fails after the edit when any of its gates or clones has a negative ``after`` figure in a ``predict`` record
of a slow scene. Every gate of such a family reads ``fails_after`` where it would otherwise read ``edited`` or
``meets``, so a gate that is predicted to fail never reads as done. The other reasons that such a gate can carry
(``fixed_*``, ``no_gain``, ``unfixable``, ``area_budget``, ``dropped``) say why it was left failing. For example, a
merged pair whose survivor still misses its enable in a slow scene reads ``merge fails_after`` and
``merged fails_after``. After a drop, the Tcl layer applies the same rule to the ``predict`` records of the edit that
is left (``APPLIED``), and a gate of a family that no longer fails reads ``edited`` or ``meets`` again.

====================  ===========================================================================================
Reason                Meaning
====================  ===========================================================================================
``edited``            the gate was cloned, merged or resized (any action but ``keep``), and its family meets after the edit
``fails_after``       its family fails after the edit, although the gate was edited, or met with margin when its turn came and another family's edit moved it within the harm rule
``fixed_dont_touch``  the gate or one of its sinks is dont_touch
``fixed_generated``   a generated clock is defined at or below its output, or its clock is a generated clock
``fixed_kind``        its cell is a clock-gating kind the tool does not edit (negative-edge latch or plain logic)
``meets``             its enable meets with margin in every scene, no partition saves the power threshold, and its family meets after the edit
``no_gain``           no feasible edit improves it
``unfixable``         in some mode it fails with its enable cone at its fastest cells, every gate below it at its smallest subtree delay and itself at the cell that leaves its enable the most slack (see ``unfixable``)
``area_budget``       an edit was found but the area budget was spent
``dropped``           the edit was applied and then dropped by retiming or legalization, alone or with its group (set by the Tcl layer)
``not_clocked``       no mode's clock reaches it
====================  ===========================================================================================

Options
-------

=======================  =======  ================================================================================================================
Key                      Default  Meaning
=======================  =======  ================================================================================================================
``guard_ps``             2        a register whose margin is below this in any scene is stuck; an edit that costs a path more than this is dropped
``hold_allowance_ps``    20       an edit may add up to this to what hold repair must insert on a fast-corner path, a buffer or two
``hold_margin_ps``       0        hold margin of the flow's repair, which inserts max(0, margin - slack) on a path, never negative
``area_budget_pct``      1.0      net cell area an edit may add, as a percentage of ``cellarea``
``max_displacement_um``  10       farthest a register may be pulled
``save_threshold_pct``   2.0      least predicted power saving, as a percentage of the gate's subtree power, to edit a gate that meets
``max_clones``           8        most clones of one family
``cone_limit``           200      cells in one enable cone before it is cut
``xpath_limit``          2000     most cross-tree paths exported for each scene
``seed``                 1        seed of the random simulation
=======================  =======  ================================================================================================================
