User guide
==========

``regate`` runs on a placed block before clock-tree synthesis. It reads the placed database, Liberty for a slow, a
typical and a fast corner, one SDC for each mode and the workload's switching activity in each mode, and writes an
edited copy of the placement with a record of what it did. The input database is never written. What the tool must
do and how its results are judged are in "Specification".

Building
--------

The engine is built with ``make engine``, which leaves ``regate-engine`` in ``build/engine``. The launcher
``bin/regate`` starts OpenROAD with the Tcl layer and finds the engine there, or wherever ``REGATE_ENGINE`` points.
OpenROAD must be on the path. The example below also needs Verilator on the path for the workload and ``FLOW_HOME``
set to the OpenROAD flow's ``flow`` folder, which holds the ASAP7 platform. The make targets take ``NUM_CORES``
(7 when unset), and the workload build takes four.

Running
-------

The example below runs the tool on the reduced compute tile's start, which ``make start TILE_CONFIG=reduced`` makes
in ``build/flow``. It takes the RVT Liberty of each corner and the SRAM's single view in all three. The activity comes
from the tile's workload simulated on its synthesized netlist at the periods of the SDCs (``core_period`` and
``host_period`` at the top of each), once in each mode, and the hold margin is the flow's ``HOLD_SLACK_MARGIN``.
``flow/run_regate.sh`` does the same for either configuration of the tile
(``bash flow/run_regate.sh reduced build/regate/reduced/out``), with its corners named slow, typical and fast and the
workload files written beside the output folder.

.. code-block:: bash

   results=build/flow/compute_tile_reduced/results/asap7/compute_tile_reduced/base
   flow/activity/run.sh compute_tile reduced $results/1_2_yosys.v build/activity/reduced.saif \
     +period_ns=0.850 +host_period_ns=0.855
   flow/activity/run.sh compute_tile reduced $results/1_2_yosys.v build/activity/reduced.host.saif \
     +period_ns=0.850 +host_period_ns=0.855 +host_mode=1

   lib=$FLOW_HOME/platforms/asap7/lib/NLDM
   liberty=()
   for pair in ss:SS tt:TT ff:FF; do
     corner=${pair%:*}
     view=${pair#*:}
     for file in SEQ_RVT_${view}_nldm_220123.lib INVBUF_RVT_${view}_nldm_220122.lib.gz \
                 SIMPLE_RVT_${view}_nldm_211120.lib.gz AO_RVT_${view}_nldm_211120.lib.gz \
                 OA_RVT_${view}_nldm_211120.lib.gz; do
       liberty+=(-liberty $corner=$lib/asap7sc7p5t_$file)
     done
     liberty+=(-liberty $corner=$lib/fakeram7_256x32.lib)
   done

   bin/regate run -db $results/3_place.odb -out build/regate/reduced/out \
     -corner ss=slow -corner tt=typical -corner ff=fast "${liberty[@]}" \
     -mode func=tests/cases/compute_tile/sdc/func.sdc \
     -mode host=tests/cases/compute_tile/sdc/host.sdc \
     -activity func=build/activity/reduced.saif -activity host=build/activity/reduced.host.saif \
     -activity_scope TOP/compute_tile_tb/dut -hold_margin 10 \
     -rc $FLOW_HOME/platforms/asap7/setRC.tcl -tree_buffer BUFx24_ASAP7_75t_R \
     -dont_use '*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*'

``-tree_buffer`` must name the buffer that the flow's tree builder will use, because the tree's power and the
padding in front of every short branch are priced with it. With no buffer list in its settings, OpenROAD's tree
builder takes the library's largest buffer (its log names it in CTS-0049 to CTS-0051), which on ASAP7 is BUFx24.
Priced with the median buffer (BUFx5), the model put the first compute tile start's clock tree at 774 uW against
2,118 uW built with BUFx24 ("Where the compute tile's clock power goes", section "Model against the tree builder").

Each mode's workload is given with ``-activity MODE=FILE``, and the tool prices clock power in every mode that has
one, summed with equal weight. The first mode must have a file. A plain ``-activity FILE`` is still accepted as the
first mode's file, and then power is priced in the first mode alone. ``-activity_scope`` is the block's instance
path in every SAIF. The tool stops with an error when a SAIF gives fewer than 90% of the gates that its mode clocks,
which usually means a wrong scope. The tree builder's cluster size and diameter default to 20 and 50 µm, and are
given with ``-cluster_size`` and ``-cluster_diameter`` when the flow sets others. Margins are changed with ``-option
KEY=VALUE``, for example ``-option guard_ps=3`` or ``-option hold_allowance_ps=10``. The keys, their defaults and
the reasons for them are in "Specification", section "Budgets, margins and guards". A value out of range, such as
``-option guard_ps=-1``, is bad input and ends the run with exit 1. So is an ``-option`` key given twice, where
``-hold_margin`` counts as ``-option hold_margin_ps``. Only ``-corner``, ``-liberty``, ``-mode``, ``-activity`` and
``-option`` may be repeated, and any other option given twice is refused before ``OUT`` is touched.

``-hold_margin PS`` gives the hold margin that the flow's repair works to after the tree (``HOLD_SLACK_MARGIN``, 10 ps
on the compute tile), and is the same as ``-option hold_margin_ps=PS``. An edit may add at most ``hold_allowance_ps``
to what that repair must insert, max(0, margin - slack), on any hold path. Without ``-hold_margin`` the margin is 0
and repair is counted up to zero slack, which lets through edits that a flow with a margin pays more for.

``-dont_use PATTERNS`` gives the cells that the flow's repair may not use, the flow's ``DONT_USE_CELLS`` (on ASAP7
the pattern list of the example). The export sizes every enable cone to its fastest cells to take the slack that the
unfixable arithmetic starts from, and it leaves these cells out, as it leaves out cells marked ``dont_use`` in the
Liberty. Without the option it may size to a cell that the flow never uses and so list fewer gates as unfixable.
``flow/run_regate.sh`` passes the flow's own list.

Trial tree
~~~~~~~~~~

With ``-trial_tree BUFFERS`` the tool builds one clock tree with the flow's own tree builder on a copy of the edit it
has applied, and records what was built, so that the tree model can be held to it. ``BUFFERS`` is the buffer list
that the flow gives its tree step (``CTS_BUF_LIST``), or ``default`` where it gives none. The builder then picks its
buffers itself, and on the reduced compute tile it takes BUFx16f as its root buffer where ``-tree_buffer`` prices
BUFx24. A list's first buffer must be the one that ``-tree_buffer`` names, because the builder takes it for every
role. The trial also needs ``-cluster_size``, ``-cluster_diameter`` and ``-dont_use PATTERNS`` (the flow's
``DONT_USE_CELLS``, empty where it has none) given explicitly, since a default would build another tree than the
flow's. ``-tree_hook FILE`` is sourced in the trial's session after the edit is loaded and before the tree is built,
as the flow's ``PRE_CTS_TCL`` is, and it reads whatever it needs from the environment. A pin that the hook takes off
its net is connected again once the tree is built. ``-keep_trial`` keeps the built tree as ``trial.odb``.

The trial runs as stage ``trial`` between apply and write, in an OpenROAD session of its own. It does what the
flow's tree step does up to its repair: ``repair_clock_inverters``, ``set_dont_use``, ``clock_tree_synthesis`` with
the flow's arguments, and legalization. It then times every mode at the slow corner without derates and writes
``trial.txt`` ("Exchange files", section "Trial tree"). The report gives the stage's time and each root's predicted
W against the built one in each mode, in ps and in chain steps. ``flow/run_regate.sh`` adds the trial with the
block's settings and the flow's hook when ``TRIAL_TREE=1`` is set:

.. code-block:: bash

   TRIAL_TREE=1 bash flow/run_regate.sh compute_tile reduced build/regate/reduced/out

On the reduced compute tile and DMA engine this tree is the flow's tree step's own, instance for instance and net
for net before its repair (the clock mux's input, which the flow's post-tree hook puts back, apart). The trial's
figures are measured and recorded only. The tool does not yet decide again on them.

``regate check`` takes the same arguments, runs only the input checks and writes only the report. It is the quick
way to find a wrong scope, a missing Liberty file or an SDC without case analysis on a clock mux.

The tool prints each stage as it starts (check, export, decide, apply, trial where it is asked for, write). The
results go to ``OUT.tmp`` first and are renamed to ``OUT`` only at the end, replacing an older ``OUT``. A folder that
holds files but no regate report is never replaced, and the run stops with exit 1 instead.

Exit status
-----------

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Exit
     - Meaning
   * - 0
     - Done. ``OUT`` holds every output.
   * - 1
     - Bad input. The message starts with ``regate: error:`` and names the input, and ``OUT`` holds only
       ``report.txt`` with the same message. A tree hook that stops with an error in the trial is bad input too,
       and the message gives the hook's own. An unknown option, an argument that can't be parsed (such as
       ``-liberty FILE`` without a corner, an option without its value or a missing ``-out``) and an ``OUT`` that
       may not be replaced are refused before ``OUT`` is touched, so no report is written and an older ``OUT``
       stays as it was. An unknown subcommand prints the usage line.
   * - 2
     - Internal failure, including an engine that refuses the export and a trial whose tree builder or session
       fails. ``OUT`` holds only ``report.txt``, with the end of the trial session's log where it failed.

Outputs
-------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - File
     - Contents
   * - ``edited.odb``
     - The edited, legalized placement, ready for clock-tree synthesis
   * - ``edited.v``
     - Its netlist
   * - ``changes.tcl``
     - The change list, for ``regate replay``
   * - ``gates.tsv``
     - One row for each gate
   * - ``report.txt``
     - What was done and why
   * - ``export.txt``, ``decision.txt``
     - The exchange files between the Tcl layer and the engine
   * - ``dropped.txt``
     - The numbers of the families that retiming took back, one a line, empty when none was
   * - ``applied.txt``, ``evaluated.txt``
     - Written when a family was dropped: the edit that is left and the engine's figures for it
   * - ``trial.txt``, ``trial.log``
     - Written with ``-trial_tree``: the trial tree's figures and the log of its session
   * - ``trial.odb``
     - Written with ``-keep_trial``: the trial's built tree

Reading gates.tsv
~~~~~~~~~~~~~~~~~

``gates.tsv`` is tab-separated with a header line. Its columns are the gate, its action, its reason, its family, the
number of clones, the number of sinks, and then two columns for each scene (``func_ss_before``, ``func_ss_after``
and so on) with the predicted enable setup slack in ps before and after the edit as applied. A dash means that the
engine made no prediction for the gate in that scene.

The action is ``clone`` (the gate was split into clones), ``resize`` (the gate was only resized or moved), ``merge``
(the survivor of a family), ``merged`` (removed into its survivor) or ``keep``. Gates with the same family number were proved to
have the same enable and now share one set of clones. An edited gate has the reason ``edited``, and a kept gate
carries one of the other reasons of "Exchange files",
section "Actions and reasons". The usual ones are ``meets`` (its enable has margin and no split saves enough power),
``fixed_dont_touch`` and ``fixed_generated`` (the tool may not touch it), ``no_gain`` (no feasible edit improves it),
``dropped`` (its edit was applied, cost slack when retimed and was taken back) and ``unfixable``. A gate whose family
is still predicted to fail in a slow scene reads ``fails_after`` in place of ``edited`` or ``meets``.

To find the gates that are still predicted to fail, sort on the ``after`` columns of the slow scenes. Every negative
figure there should belong to a gate kept as fixed, ``no_gain``, ``area_budget``, dropped or unfixable, or to one that
reads ``fails_after``, and any other is a fault of the tool.

Reading report.txt
~~~~~~~~~~~~~~~~~~

The report starts with a summary of the edit as applied and a count of gates by action and reason. The summary gives
the area added against the area budget, the gates predicted to fail before and after, and the predicted clock power
before and after at the typical corner, summed over the modes that ``power_summed_over`` names (``power_before_uw``,
``power_after_uw``) and for each of them (``power_func_before_uw`` and so on). When retiming drops a family, the
engine recomputes the summary and the ``after`` columns of ``gates.tsv`` for the edit that is left (``applied.txt``),
so neither counts a dropped edit. ``decision.txt`` still holds the engine's first decision. Then come the families
dropped by retiming, each with the path that counted against it (scene, setup or hold, slack at the start and after),
the stuck registers (registers with less margin than ``guard_ps`` in some scene, which were not moved, with the scene
and margin), the unfixable gates with their arithmetic, and every gate left alone with its reason. A table gives the
worst enable and register slack, setup and hold, of each scene in the written design under the predicted latencies.
Those figures are the timer's, with the latencies set on ideal clocks that it doesn't derate, so they can lie above
the engine's predictions in ``gates.tsv``, which take the clock derates.
The notes (input counts, the engine's summary, and paths that lost slack with no edit on them), the time each stage
took, and the time and number of calls of each step of apply close the report.

The arithmetic of an unfixable gate is given once for each mode in which it is unfixable. It compares the gate's
fastest enable slack, taken with ideal clocks once every cell of the enable cones is sized to its fastest cell that
the flow's repair may use, less the clock derates, against the smallest subtree delays of the gate and every gate
below it, with the gate at the cell that leaves its enable the most slack and that cell's setup growth against the
start's cell as its own term. If the slack is smaller, neither a clone, a resize nor the flow's sizing of the cone
can help, and the enable logic or the clock period has to change. The slack as placed stands beside the fastest one,
and the gap between them is what the flow's repair must gain in the cone. A gate listed in one mode only is judged
in that mode only ("Specification", section "Bars").

Replay
------

``regate replay`` applies ``changes.tcl`` to the unedited start and writes ``edited.odb``, ``edited.v`` and a short
report into the output folder.

.. code-block:: bash

   bin/regate replay -db $results/3_place.odb -changes build/regate/reduced/out/changes.tcl \
     -out build/regate/replay

The change list begins with a fingerprint of the start (every instance's master, location, orientation, status and
connections) and stops with an error on any other database, so it can't be replayed on a database that has moved on.
It gives every moved instance its final location, orientation and placement status, so a replay gives the edit's
instances, locations and connections exactly (the netlist may list its wires in another order). ``-liberty NAME=FILE``
can be added where the database needs Liberty to link. Replay has no corners, but takes the same form as ``run``.

The engine can also be run alone on the exchange files of a run, without OpenROAD, to reproduce or debug a decision.

.. code-block:: bash

   build/engine/regate-engine decide build/regate/reduced/out/export.txt build/regate/decision.txt
