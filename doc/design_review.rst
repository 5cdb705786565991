Design review
=============

Each row is a fault found in the plan by working a concrete case through it, with its fix and the test or run that
covers it. Rows R1 to R11 and m1 to m4 come from the first reading of the plan, rows S1 to S5 from a second reading of
the revised plan, rows T1 to T5 from a reading of two later changes, the deepest-arrival decision and the blame by
``mover`` records, and rows U1 to U4 from a reading of four earlier changes (dont_touch cleared before the tree, repair
in mode func only, the hold allowance, registers at their root's arrival in retiming), both made from the documents and
the run records alone. Rows W1 to W9 come from a reading of the first full-size results, rows V1 to V5 from a reading of
the plan as revised for them, rows X1 to X4 from a reading of release 1.0, and rows Y1 to Y6 from a reading of the plan
as revised after release 1.0. Rows Z1 to Z19 come from a reading of the DMA engine's specification by working cases
through it (FIFO depths, crossings, the mode change and the resets), and they name that block's own bench runs and
crossing checks. Their figures are those of the reading, at periods of 750 ps. The periods were later set to 935 ps from
the start, where each case fails in the same way (Z3's pointer bit, for example, routed in 1,200 ps against a clk_mem of
1,402.5 ps, and Z4's output sampled 935 ps after launch). Rows Q1 to Q4 come from a reading of the later change to both
blocks' resets, after which no reset that asserts between clock edges reaches logic in front of a register without that
reset, a gate enable or an SRAM input. It worked cases through the compute tile's section "Resets" and the DMA engine's
section "Resets" and those after it, at the current periods (860 ps on both of the DMA engine's clocks, 855 ps on
clk_host), and the cases that it found sound are listed below the table. Rows Q5 to Q7 come from working cases through
the DMA engine's reset copies, its bus port at a bus reset and its overlapping resets as the fixes of Q1 to Q4 left
them, and row Q8 from a power-up worked through the fixes of Q4 and Q7. Unit tests are named as CTest knows them, bench
runs are the testbench of the block that the row concerns, with the plusarg given, CI steps are named as the CI log
names them, and run records are cited by title. "Not yet" means that the test or run is still to be made. The figures
behind R1 are worked out in "Specification", section "Clock power".

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The clock-power figure was mostly SRAM energy. Twelve fakeram7_256x32 banks at a duty of 0.25 take about
       8 pJ a cycle against about 3.5 pJ for the rest of the clock network, so an 8% cut was out of reach by
       arithmetic.
     - Serious
     - The measure is the tree, the gates and the register clock pins, with each SRAM clock pin's capacitance as
       wire load. SRAM internal clock energy is reported apart. The 8% bar asks about 28% of tree and gate power.
     - The CI step ``flow_sram_clock`` (``tests/flow/measure_sram_clock.py``), and the breakdown on the stock run
       in the run record "Compute tile variants"
   * - R2
     - The noise band was zero. An empty edit gives back the start and the continuation is deterministic, so a
       baseline taken as the best of three runs would fail an unchanged design on most figures by chance.
     - Serious
     - One owner threshold, fixed before any run. The band of each figure is its spread over stock and three
       unedited reruns. The detailed-router seed alone changed nothing (the seed-2 run's routed database equalled
       stock's), so each rerun also starts from a seeded null edit of the tool's size (160 registers moved up to
       5 um and legalized).
     - The seed runs at full size, in the run record "Compute tile baselines in both modes", section "Noise band"
       (the first seed runs, in the superseded record "Compute tile variants", measured harm, see W3)
   * - R3
     - ASAP7 has no mux cell. A tracer that followed only buffers, inverters, muxes and gates stopped at the AO22
       standing in, and a host-mode SDC without case analysis let both clocks reach the core unnoticed.
     - Serious
     - The mux is an AO22 with an inverter, both dont_touch. The tracer asks the timer which arcs carry a clock in
       each mode. Two clocks at one cell, or a select that is not constant, is an input error.
     - Unit test ``tool_bad_case_analysis``
   * - R4
     - Cloning that shortened the core tree's deepest branch moved every path between the host and core trees in
       mode host, while the plan held that offset fixed. The flow's repair also saw one mode only.
     - Serious
     - The deepest arrival is recomputed from the edited graph for every candidate, and the paths between the trees
       are retimed with the new offset. The specification states that the flow's repair times mode func only.
     - Unit test ``engine_r4_two_roots``
   * - R5
     - A row gate kept one clone because that was its cheapest feasible choice, and the array gate above it was then
       listed as unfixable, although cloning the row gates would have fixed it.
     - Serious
     - Budgets go down from each root first, then partitions go up within them. A gate is unfixable only when it
       fails with every gate below it at its smallest subtree delay.
     - Unit tests ``engine_r5_nest`` and ``engine_r5_unfixable``
   * - R6
     - Pulled registers and clones landed beside a register with no slack, the legalizer shifted it, and the revert
       loop had no end state.
     - Serious
     - Every instance that the edit neither created nor chose to move is locked during legalization. After the last
       round, any edit that still costs slack is dropped without another round.
     - Unit tests ``tool_r6_locked`` and ``engine_rows_fixed_stuck``
   * - R7
     - Host registers fed core gate enables as held values with no synchronizer, so a host reset in mid-layer
       changed them at any moment relative to clk_core.
     - Serious
     - The core loads its own shadow copies on a synchronized strobe, and gate enables come only from core registers.
       A host reset alone leaves core traffic undisturbed.
     - Bench run ``+test=host_reset``
   * - R8
     - Nested gates were given their own enable duty. An operand gate with a duty of 0.8 under a row gate open a
       quarter of the time toggles at about 0.2, so the model pushed clone counts the wrong way.
     - Serious
     - The rate below each gate is the simulated toggle rate of its gated clock on the synthesized netlist.
     - Unit test ``tool_r8_joint_rate``
   * - R9
     - The models left out the tree builder's padding. A clone's enable gain comes from that padding, costs buffers
       at the parent's rate, and comes only in whole buffers.
     - Serious
     - The latency and power models predict the padding, credit only the gain that whole buffers realize, and count
       a lower deepest arrival as a saving.
     - Run record "regate on the full compute tile's start", section "Predicted against built latency", for the
       stock and regate trees
   * - R10
     - The host period rule contradicted the func window. In mode host the MAC array runs on clk_host, so a period
       tight for the host's own paths would leave the MAC paths far behind.
     - Serious
     - clk_host's period is set so that the window holds on host mode's own worst path, and the start records the
       paths between the trees.
     - The run records "Compute tile start" (WNS in both modes) and "regate on the full compute tile's start"
       (predicted offset between the trees and host-mode slack of the paths between them)
   * - R11
     - A clock period made 10% longer, or a case analysis deleted, passed every check that CI ran on the tool's
       outputs.
     - Serious
     - CI runs signoff's early checks on the reduced start against the specification's limits, and the tool's own
       mode checks. Faulted copies run side by side.
     - CI step ``early`` on the reduced start, and planted faults F04 and F06 in the constraints, which CI step
       ``faults`` must catch with the freeze check left out (W8). F03 is listed as equivalent.
   * - m1
     - The flow gives every gate's test pin its own tie cell, so no two gates shared a test-enable net and none
       could merge.
     - Minor
     - Test-enable signals are compared through tie cells and buffers.
     - Unit test ``engine_tie_test_enable``
   * - m2
     - ASAP7 rows alternate orientation, and the change list lost it when a cell moved by one row.
     - Minor
     - The change list records location, orientation and placement status, and the replay check compares all three.
     - Unit test ``tool_replay``, and the replay check of CI step ``regate`` on the reduced tile
   * - m3
     - Six SRAMs in one column stand 252 µm tall and would force a strip of a core.
     - Minor
     - Two columns of three on each side, with the core derived in the specification.
     - The start's floorplan, in the run record "Compute tile start" (134 × 138 µm core)
   * - m4
     - Each clone adds a gate, a tie cell and a share of tree buffers, and nothing bounded the total.
     - Minor
     - The edit holds its added area under ``area_budget_pct`` (1% of cell area).
     - ``engine_area_budget``, ``tool_area_budget``
   * - S1
     - Gates on opposite clock phases (one behind an inverter), or on either side of a clock mux, were given the same
       parent. A merge or clone could then clock registers on the wrong edge or bypass the mux.
     - Serious
     - Only buffers are looked through. Every inverter, mux or other logic output on a clock path is a parent of its
       own.
     - Unit test ``engine_clock_logic``
   * - S2
     - Edits dropped after the last round were written without legalization or retiming. A returning register could
       overlap a clone, and a dropped clone lengthened its original's subtree.
     - Serious
     - Sites left by moved cells stay reserved until the end, a family's edits are dropped together, and placement
       is checked and timing measured again after the last drop.
     - CI step ``regate`` on the reduced tile, where sign-off judges the written placement legal and the replay
       must match it. Retiming dropped a family there in the runs so far, but nothing forces a drop.
   * - S3
     - The bars were measured without the required 5% derate.
     - Serious
     - 5% early and late derates in every measurement session, in the tool's timer sessions and in each mode's SDC,
       and 10% on the SRAM, which has only a typical view.
     - Sign-off's early check ``sdc`` on the reduced start in both modes, in CI step ``early``
   * - S4
     - Unconditional merging could discard a local enable that a distant gate needed, leaving the merged family's far
       sinks on a far enable.
     - Serious
     - A merge is scored against keeping the members apart in every scene, and a clone may take any original
       member's enable net.
     - Unit test ``engine_far_members``
   * - S5
     - A host reset during a configuration transfer could clear the host registers while the core was loading its
       shadows from them.
     - Serious
     - The host reset reaches the transfer registers synchronously and is held off until the handshake is idle or
       the core is in reset.
     - Bench run ``+test=host_reset_transfer``
   * - T1
     - Whole padding steps move enables unseen. The model's step is 51 ps (BUFx24 at its own input load and the
       clock pins' transition) where a built chain buffer adds 32.8 ps. A bank gate 40 ps short of W has one built
       chain buffer and no modelled one. Lowering W by 11 ps removes the built buffer, so its enable loses 21.8 ps
       where the model predicts an 11 ps gain, and retiming with the predicted latencies misses it too.
     - Serious
     - The chain step is the tree builder's delay buffer driving another one at its real load (30.75 ps for BUFx24
       against 31.7 ps built), and a gate's enable is charged W less its clock pin as built, whole chain steps
       included (V1).
     - ``engine_lower_deepest_padded``, ``engine_padded_shallow``, and the record "Tree model against the built
       tree"
   * - T2
     - A joint sizing step is dropped one family at a time. The step sized about 200 gates in as many families. If
       a path blames the core root's movers, either all of them drop, with the families' enable clones, or a few
       drop and W returns while the other resizes stay as pure cost, an edit the engine never evaluated.
     - Serious
     - The families of one step form a ``group``, which apply keeps or drops whole, also after a failed
       legalization. After each drop ``regate-engine evaluate`` recomputes W and the latencies of what is left
       before retiming again (V3).
     - ``tool_group_drop``, ``engine_evaluate_group``, ``engine_evaluate_empty``, ``tool_apply_fallback_group``
   * - T3
     - Blame ignores which way an arrival moved. A core-to-host path in mode host that loses 26 ps to clone loads
       on its data net and gains 11 ps from a lower core tree counts, and the movers, which helped it, are blamed
       and dropped first.
     - Serious
     - The clock term of a counted path (the change of capture less launch latency that retiming set, launch less
       capture for hold) is taken from the latencies set before and after, and movers are blamed only where it
       costs more than ``guard_ps`` (``hold_allowance_ps`` for hold), or where a clock pin has no latency to compare.
       A register pin counts only for paths that miss by the rule and don't end on another gate's enable, which is
       judged at its own pin. Before that change the mover was still dropped for a path into a clone's enable.
     - ``tool_apply_blame_gain``, ``tool_apply_blame_gain_move``, ``tool_apply_blame_harm``, and for a port's root
       ``tool_apply_blame_port``, ``tool_apply_blame_port_root``, ``tool_apply_blame_port_gain``,
       ``tool_apply_blame_port_reference``, ``tool_apply_blame_port_reference_root``
   * - T4
     - A resize had no place in the apply order or legalization. A gate sized up by the decision alone was locked,
       overlapped its neighbour (ICGx1 to ICGx2 is one site wider), and ``check_placement`` failed the run.
     - Serious
     - Resizes are applied after new gates and ties, a resized gate is legalized with its old site reserved, and the
       change list carries its ``swapMaster``. The overlap was seen on the full start (DPL-0033, 37 overlaps)
       before the fix.
     - The full-size run in "regate with the deepest-arrival step" (placement legal in sign-off), and
       ``tool_apply_resize_abutted``
   * - T5
     - Cells are chosen at the model's load, not behind the tree builder's root buffer. With a BUFx24 below the
       gate, ICGx1 to ICGx2 gains 11.8 ps at the slow corner where the model expects 28 ps, ICGx4 is no quicker
       than ICGx2, and ICGx8DC is 13.3 ps quicker still.
     - Minor
     - The deepest-arrival step judges a cell by the subtree that the tree model times behind it, with the gate
       driving its root buffers at the cell's own output transition, so behind BUFx24 it takes ICGx3 after ICGx2.
       The DC cells are offered like the others, within the area budget.
     - ``engine_lower_deepest_subtree``, and the full start's decision in the run record "The deepest-arrival step
       on the full tile", which sizes the array and row gates to ICGx3
   * - U1
     - Clearing every dont_touch mark before the tree frees the clock mux. The tree builder hangs nine BUFx24 in
       front of its host input, which it can't trace through in mode func, and moves it 75.6 um. In mode host that
       adds 302.9 ps before the core tree (a core-to-host path fails setup by 315 ps that nothing repairs), and in
       mode func the chain switches at the host clock's rate for about 82 uW in every variant.
     - Serious
     - The fixed objects are FIRM through the continuation, the mux keeps its mark, and its clk_host input is off
       its net while the tree is built (W5).
     - ``flow/fixed_objects.sh`` in every judged variant; it reports the mux moved and padded on the first start's
       stock run
   * - U2
     - Mode host gets no repair, so its hold after repair is judged on paths that no flow step looks at, and the
       hold allowance's own example (a path 470 ps short that moves by 3 ps) moves the judged figure by nearly the
       whole 3.66 ps band.
     - Serious
     - The repair steps time both modes through the timer's scenes (W2).
     - CI step ``two_mode``
   * - U3
     - The hold allowance ignores the flow's 10 ps repair margin. A path that goes from +10 to -19.5 ps counts as
       19.5 ps and is accepted, but repair must insert 29.5 ps, three BUFx2 at the fast corner.
     - Minor
     - The engine's harm rule and retiming count max(0, margin - slack) with the margin given as
       ``-hold_margin`` (``hold_margin_ps``, default 0), and ``flow/run_regate.sh`` passes the flow's
       ``HOLD_SLACK_MARGIN``.
     - ``engine_hold_margin``, ``tool_mode_activity``, ``tool_bad_hold_margin``
   * - U4
     - With every register at its root's arrival, retiming can't see skew that the edit moves between register
       families. In one MAC the built product registers came 72.1 ps earlier and the operand registers 9.7 ps
       earlier in regate's first attempt than in stock, so the multiplier's paths lost 62.4 ps of setup that the
       retime read as zero.
     - Serious
     - Not yet. The gates' predicted sink arrivals were held to the built trees of regate's fourth attempt and
       followed each family's change no better than the root's W (error spread 16.3 against 15.2 ps once each
       root's mean error is taken out, 128 against 164 of 241 families within 10 ps), because the model misses
       W's move and the tree builder's whole-step flips. Retiming keeps every register at W until the model's
       change under sizing and the builder's step boundaries are predicted. A one-step bound on paths between
       families of a root whose W moves, charged to the ``mover`` families, is the proposed interim rule. The
       same skew cost the fourth attempt 2,101 ps of setup TNS at the SRAM address pins (bank gates sized to
       ICGx2 brought the SRAM clocks 21 to 103 ps earlier), and the bank gates' predicted sink arrivals tracked
       those pins no better than W either (change error spread 22.0 against 21.6 ps).
     - Not yet. The measurements are in the run records "Tree model against the built tree", section "Register
       arrivals per family", and "regate on the current start", sections "Where the setup TNS went" and "SRAM
       clock pins in retiming".
   * - W1
     - Mode host timed the designed crossings as single-cycle paths across a tree offset of about 740 ps, and port
       delays counted from the mean arrival of a clock that spans both trees. Stock showed setup WNS -775 ps and port
       paths failing by up to -847 ps in mode host. Eight host gates whose enables read only host ports failed by
       about -800 ps because ``at_mean_arrival`` picked a core register as the ports' reference.
     - Serious
     - Every crossing is constrained in both modes (a bounded data-path delay, no hold check), by clock in mode func
       and by register pattern in mode host, and each exception inside clk_host has a bench check. Port delays count
       from the interface's own tree (``at_tree_mean_arrival``). No enable was computed across domains, so the RTL
       needed no fix for the eight gates.
     - The bench's crossing checks, each seen to fail once under ``+crossing_break``; the host-mode crossing report
       on the reduced start (no single-cycle crossing path); the run record "Compute tile baselines in both modes"
   * - W2
     - The stock flow repaired mode func only.
     - Serious
     - The repair steps at placement, after the tree and after global route time both modes through the timer's
       scenes.
     - CI step ``two_mode`` (a violation present only in mode host is repaired), and host hold after repair in the
       run record "Compute tile baselines in both modes"
   * - W3
     - The reruns' null edits moved 160 registers by up to 5 um and all came out 70 to 80 ps worse than stock in
       func setup WNS, so the band measured harm.
     - Serious
     - Null edits move registers by one or two sites and are judged at the start, where the result is deterministic
       (V4).
     - CI step ``flow_null_edit`` and the start-stage figures in "Compute tile baselines in both modes"
   * - W4
     - The tree builder had no buffer list and took BUFx24 as root, sink and delay buffer. Its chains were 1,213 of
       2,118 uW of the first stock run's clock power.
     - Serious
     - The specification derives the list a block owner would give. The stock continuation runs with both, and both
       are baseline candidates (V2).
     - The two stock runs in "Compute tile baselines in both modes"
   * - W5
     - The continuation cleared dont_touch before the tree, and the tree builder padded the clock mux's host input
       with nine BUFx24 and moved the mux by 75.6 um, in every variant (U1).
     - Serious
     - The fixed objects keep their cell, place and connections through the continuation, and the judging compares
       them with the start.
     - ``flow/fixed_objects.sh`` in every judged variant, seen to fail on a continuation that moved the mux
   * - W6
     - Clock power was judged in mode func only.
     - Serious
     - Each mode has its own workload and SAIF, and the measurement gives clock power in each.
     - CI step ``flow_sram_clock`` (a host-mode SAIF of its own), and the host-mode power row of the bars table
   * - W7
     - The tool's tree model didn't match the built tree. It predicted 46 failing enables where 126 failed after the
       tree, and a 16.8% power cut where the tree step gave 3.9%.
     - Serious
     - The model follows the tree builder's structure and is held to the built tree at the tree step before any
       decision is tuned.
     - The predicted-against-built record "Tree model against the built tree"
   * - W8
     - A planted constraint fault (F03, a 1 ps minimum output delay) was caught only by the hash of the frozen
       inputs, which catches any edit.
     - Serious
     - Planted faults run without the hash check. F03 is equivalent within the 1 ps to which port delays are held,
       and F06 (a deleted SRAM derate) was drawn in its place.
     - CI step ``faults``
   * - W9
     - Sign-off failed every variant on test-enable slew (0.69 ns against 0.32 ns) and core reset recovery (-60 ps),
       and the figures carried no design-rule counts.
     - Serious
     - The figures carry slew, capacitance and fanout counts in each mode, with a fanout limit of 32 in the SDCs.
       The core reset reaches each unit through a registered copy, and the flow buffers ``test_en``. The stock run
       then showed two misses of the same kind that are still open: the SRAM gates' outputs (0.43 ns) and the host
       reset's recovery (-83 ps).
     - The figures of both stock runs in "Compute tile baselines in both modes"
   * - V1
     - A chain in front of a gate was credited to its enable twice. A layer gate with a 380 ps chain in front, 150 ps
       of ideal slack and D = 200 ps fails by 50 ps, and the revised text predicted +330 ps.
     - Serious
     - Predicted slack is the ideal slack minus D(g), with D taken from the pin to the sinks as built.
     - ``engine_padded_shallow``
   * - V2
     - A rule of "no later deepest arrival" for the buffer list could keep BUFx24 on an unjudged figure.
     - Serious
     - Both settings are run to judged figures, and both stock runs are baseline candidates on every figure.
     - W4's runs, and ``flow/compare.py`` (CI step ``flow_compare``)
   * - V3
     - A grouped step was undone one family at a time, leaving W unchanged and the other families' area spent.
     - Serious
     - Apply drops a group whole and recomputes W and the latencies before the next round (T2).
     - ``tool_group_drop``, ``engine_evaluate_group``
   * - V4
     - A harm test of "one side of stock" fires on noise half the time, since stock is the best or worst of four
       equal draws with probability one half.
     - Serious
     - The null-edit recipe is fixed before any run and judged at the start, and the band is the spread over the
       unedited runs together.
     - W3's runs
   * - V5
     - With the crossings excepted and ports counted from their own tree, every host-mode core path is the func path
       plus the difference of the periods, so no edit could rescue one mode and break the other.
     - Serious
     - In mode host the host reaches the banks through access registers by the host interface's edge, and the bank
       gates take their enable from them, selected by ``host_mode``. The tool reads each mode's activity.
     - ``engine_mode_conflict``; bench runs ``+test=bank_access``, ``+test=bank_core_reset`` and
       ``+test=bank_host_reset`` in mode host; the bank gates' enable slack in both modes at full size
   * - X1
     - The baseline took clock power and area from the BUFx4 list (819 uW, 7,574 um2) and timing from the default
       and the owner's split (-77.5 ps), while every variant ran the default, so no single flow could meet it.
     - Serious
     - Every variant of a block runs one tree setting, chosen on its start by the rule of "Specification", section
       "Baseline, owner variant and noise band", before ``regate`` runs there. Release 1's figures are judged
       again under that rule.
     - ``flow/tree_setting.py`` and ``flow/compare.py`` (CI step ``flow_compare``), and the tree-setting record of
       each new start
   * - X2
     - The tree builder pads against its own timing view, which times the MAC register trees 80 to 100 ps later
       than the timer, so the built W came out 60 to 77 ps later than predicted and clones taken with 5 to 78 ps of
       predicted margin failed.
     - Serious
     - Flow settings behind the difference are set right in the stock flow before the baselines, the engine
       predicts the builder's view, one trial tree calibrates the model, and edits are taken only with a margin.
     - The run record "The tree builder's timing view"; the trial tree is built and measured (tool test
       ``trial_tree``, run record "Trial tree"), while the engine's fit to it and the margin are not yet built
   * - X3
     - The engine listed nine host-interface gates as unfixable in func and ten bank gates in host, and stock or
       owner met nearly all of them after routing.
     - Serious
     - A gate is listed only where the arithmetic holds in that mode, with the enable cone at its fastest, and a
       listed gate that stock or its reruns mostly meet, or owner meets by more than its spread, is reported as a
       tool defect by the compare script.
     - CI step ``flow_compare`` (the compare script's defect report, with the listed-pin cases, which fail on the
       earlier script; the cases ``listed_func_meets_in_host`` and ``listed_host_wrong`` fail on a script that judges
       a pin in both modes); release 1's figures and list, which gave no mode, gave 26 such defects. Engine test
       ``engine_fastest_cone`` and tool test ``tool_export_restored`` for the arithmetic with the cone at its
       fastest, which no full-size run has used yet
   * - X4
     - Synthesis from a clone at a longer path gave other internal names and a start outside its window, so a
       release could only be made from a checkout at a 10-character path.
     - Serious
     - Synthesis runs on a copy of the sources in a folder of fixed path length, one for each run, with a fixed
       environment, and Yosys gets only the variables that the synthesis scripts read (``flow/synth_run.sh``), since
       its netlist also followed the size of its environment.
     - CI step ``synth_paths`` (two copies at paths of other lengths, one with a setting that synthesis doesn't
       read); the plus start made the same (md5 189c56d0) from checkouts at paths of 10 and 12 characters, in the run
       record "Compute tile start with five layers"
   * - Y1
     - A gate failing by 30 ps whose best partition is predicted at +40 ps, under a margin of about 64 ps, would be
       refused and not listed, and fail after routing.
     - Serious
     - Where no choice clears the margin, the best choice that improves every mode is taken and flagged as below
       margin.
     - Not yet
   * - Y2
     - The soundness check compared arithmetic before repair with results after it. A gate predicted at -30 ps can
       meet at +10 ps once the repair upsizes its cone, and one stock run can meet a gate that three reruns fail.
     - Serious
     - The arithmetic takes the enable cone at its fastest sizing, and a listed gate is wrong only where most of
       stock and its reruns meet it, or owner meets it by more than its spread.
     - CI step ``flow_compare`` for the rule; the arithmetic at the fastest sizing: not yet
   * - Y3
     - A candidate setting as good as the default falls below the worst of four runs about one time in five on each
       figure, so over six figures it would pass about a quarter of the time on a single run.
     - Serious
     - Each candidate continued gets three null-edit reruns, and its median on each figure is held against the
       worst run of the default's band.
     - ``flow/tree_setting.py`` (CI step ``flow_compare``); the tree-setting record of each new start
   * - Y4
     - A family split two ways in the trial tree and four ways in the second decision has no measurement for its
       new trees, and a second trial would put the run at about 24 minutes.
     - Serious
     - The correction is fitted as model terms for each kind of sink over all the trial's trees, and the second
       decision's own error against the built tree is recorded and counted in the margin.
     - Not yet (the trial's measurement of every tree is in tool test ``trial_tree``; the fit is not built)
   * - Y5
     - With a bus-side reset alone, the read pointer of an 8-deep request FIFO at 6 goes to 0 while the write
       pointer stays at 6, so six old requests are issued again and a channel waits forever.
     - Serious
     - A reset of either domain resets both sides of every FIFO between the domains through a request and
       acknowledge, and channels in flight post an error completion.
     - Not yet (the DMA engine's bench runs of each reset alone in mid-traffic)
   * - Y6
     - Planted-fault copies that synthesize again side by side could read each other's netlist from one shared
       synthesis folder.
     - Serious
     - One synthesis folder for each run, at a path of fixed length.
     - CI step ``synth_paths`` runs two syntheses side by side, and CI step ``faults`` makes the reduced DMA
       engine's start again in the clean copy and in the copies of F08 and F09 side by side, each in a folder that
       no other copy names
   * - Z1
     - In mode func, a descriptor's two queue words and its doorbell (tail 8 on channel 2) were still in the command
       FIFO when ``rst_bus_n`` fell. They were dropped, slot 7 kept the descriptor of 32 posts before, and the
       bench's rule of ringing every channel again with its last tail ran that stale descriptor.
     - Serious
     - In a bus flush the mem side carries out every command FIFO entry before it clears that FIFO and
       acknowledges, taking it as empty only from the second edge after it saw the request. Every accepted queue
       word and doorbell lands, the bench rings nothing again, and link up in mode single stays after B11.
     - Not yet (the DMA engine's bench run ``+test=bus_reset`` and crossing check ``bus_flush``)
   * - Z2
     - After a four-cycle bus reset with the completion read pointer at 5 and the queue empty, the bus side stays
       stopped from B3 to B6 or later with that pointer not yet cleared and its synchronizer at zero. Status read 27
       completions queued in a 16-entry queue, and the completion register returned, twice, an entry read 16
       completions before.
     - Serious
     - While the bus side is stopped, the completion register reads 0 and pops nothing, status bits 12:8 read 0
       and interrupt status bit 0 is clear.
     - Not yet (the DMA engine's bench run ``+test=bus_reset``, which reads status and completion in the cycle
       after B3)
   * - Z3
     - With clk_bus at 750 ps and clk_mem at 1,125 ps, a command FIFO write pointer moving 000, 001, 011 on two bus
       edges, bit 0 routed in 1,000 ps and bit 1 in 50 ps, met a bound of one capturing period and could be
       sampled as 010 (Gray 3), so the mem side would pop an entry not yet written.
     - Serious
     - Every Gray pointer path, from its register to the first synchronizer flop, is bounded by the shorter of the
       two periods, and the crossing list gives each path's bound. Held entries and handshakes keep one capturing
       period.
     - Not yet (the DMA engine's SDC and the start's record of every crossing with its exception)
   * - Z4
     - ``bus_timeout`` was timed against clk_bus_div, an internal clock, with 1,050 ps to settle at a 750 ps
       clk_bus. A receiver on clk_bus could not tell the divided edges and could sample it 750 ps after launch,
       while it may still change.
     - Serious
     - A new output ``bus_timeout_phase``, from a clk_bus register that copies the divider, is high in each cycle
       that ends with a rising edge of clk_bus_div. It has the clk_bus budget and a pin on the top edge, and the
       outside samples ``bus_timeout`` only on the edges it marks.
     - Not yet (the DMA engine's bench run ``+test=timeout``, which samples ``bus_timeout`` on those edges, and
       the start's port timing in both modes)
   * - Z5
     - A read request presented at B0 and held by ``bus_read_ready`` for 5 cycles met a mem reset whose step 2
       fell at B2. Dropping it broke the rule that a valid stays until its transfer, and keeping it fired the
       test's check that no request is presented between step 2 and link up. A presented write request did the
       same.
     - Serious
     - In step 2 the bus master drops only the bursts it has not presented. A presented request stays until it
       transfers and is carried to its end, and the test checks that no valid rises between step 2 and link up.
     - Not yet (the DMA engine's bench run ``+test=mem_reset``, with a read request held at the reset)
   * - Z6
     - Three crossing checks fired on a correct design. A flush clears a read pointer at 5 (Gray 111) to 000 in
       one step, a mem reset cleared queued completions without a pop, and a mem reset 4.5 cycles after a queue
       write in mode single ended the access unit's acknowledge after no bus edge. ``+test=bus_reset``,
       ``+test=mem_reset`` and ``+test=access_reset`` would fail on a design built to the text.
     - Serious
     - The checks allow a clear to zero in a flush while the other side holds its synchronizer at zero, an entry
       ending with the flush that discards it, and a request or acknowledge ended by a reset of its own side.
     - Not yet (the DMA engine's crossing checks ``command_fifo``, ``request_fifo``, ``response_fifo``,
       ``completion_fifo``, ``commit``, ``queue_access``, ``bus_flush`` and ``mem_flush``, each seen to fail once
       under ``+crossing_break``)
   * - Z7
     - The mem reset cleared the completion FIFO's storage at once while the bus side still popped it for 2 or 3
       cycles. A read of 0x8000_0305 accepted 10 ps after ``rst_mem_n`` fell could return 0x8000_0105 or
       0x8000_0000, completions that never happened.
     - Minor
     - No FIFO's storage takes a reset. The completion register reads 0 from step 2 of a mem reset until link up,
       and a read before step 2 returns a completion that was queued.
     - Not yet (the DMA engine's bench run ``+test=mem_reset``, with completion reads before and after step 2)
   * - Z8
     - Channel 1 on slot 3 with tail 6, rung with tail 3, passed the only test (0 pending, at most 32), and once
       slot 3 completed it had (3 - 4) mod 64 = 63 pending and ran two laps of stale slots. A doorbell at the edge
       where the head moved could be judged against either head.
     - Minor
     - A doorbell is taken only with 1 to 32 pending while the channel is out of idle, or 0 to 32 while it is
       idle, judged against the head and state before the edge.
     - Not yet (the DMA engine's bench run ``+test=errors``, with a doorbell equal to the head of a busy channel
       and one 33 ahead of an idle one)
   * - Z9
     - Channel 4 in drain with one burst left had its write response in the response stage at the edge where a
       bus reset marked it aborted, so its count went to -1 or the response was lost, and the bench could not tell
       whether to expect done or aborted.
     - Minor
     - The marking edge drops the response in the response stage, a response for a channel not in move or drain
       is dropped, and the model accepts done or aborted for a descriptor in progress at the reset, checking its
       destination as exact or as old or new.
     - Not yet (the DMA engine's bench run ``+test=bus_reset``)
   * - Z10
     - A descriptor whose read-error completion (status 1) was still queued when a bus reset flushed it was taken
       as done by the model, which then expected an exact destination that was never written.
     - Minor
     - A skipped descriptor takes the status that the model expects from the blocks marked as failing, and one in
       progress at this or an earlier bus reset is checked as old or new.
     - Not yet (the DMA engine's bench run ``+test=bus_reset``, with failing blocks in the traffic)
   * - Z11
     - With a limit of 10 and the count at 9 after edge 18, a first beat at bus edge 20 cleared the count by the
       text's window, while the staged design set the flag and read back a maximum of 10. Whether the flag set
       again after a clear at the limit, and which of a clear and a set won at one edge, was open.
     - Minor
     - The window is the two clk_bus cycles ending at the divided clock's falling edge before each edge, the flag
       sets only where the count first reaches the limit, and a clear wins over a set or update at the same edge.
     - Not yet (the DMA engine's bench run ``+test=timeout``)
   * - Z12
     - CHANNELS = 6 gave a completion queue of 12 entries, whose 5-bit pointers neither wrap with a one-bit step
       nor index 12 entries, and three banks, which the floorplan's pairs cannot place.
     - Minor
     - The RTL refuses a CHANNELS other than 2, 4 or 8, so every FIFO depth is a power of two.
     - Not yet (the RTL's parameter check, elaborated once with CHANNELS = 6 to see it refuse)
   * - Z13
     - Channel 3 in move on slot 7 when ``rst_mem_n`` falls posts no completion, while the plan has every channel
       with a move in flight post an error completion on a reset of either domain.
     - Minor
     - Kept, with the reason recorded in the specification. The mem reset clears the only record of each
       channel's descriptor, and the bus side learns of a burst only when it takes it, so it could post for some
       channels cut short and never for all. Partial records tell software nothing, since after a mem reset any
       descriptor whose completion it has not read may have moved. Interrupt status bit 2 reports the reset, and
       the plan's rule holds for bus resets.
     - Not yet (the DMA engine's bench run ``+test=mem_reset``, which checks that no completion is posted for a
       move cut short)
   * - Z14
     - A mem reset just after the mem side acknowledged a bus flush, a bus reset during step 2 of a mem flush, and
       both resets falling together all settle, but the text gave no outcome for them and no test ran them.
     - Minor
     - The specification gives the outcome of overlapping resets (a mem reset's on the mem side, a bus reset's on
       the bus side, the pending clear applied at once, interrupt status bit 2 set), and a run asserts each reset
       during each step of the other's flush.
     - Not yet (the DMA engine's bench run ``+test=overlapping_resets``, in both modes)
   * - Z15
     - ``single_mode`` rising while clk_mem is high and clk_bus low gives the mem tree a runt pulse at the AO22,
       and switches the banks to the idle access unit in mid-fetch, so the channel waits forever.
     - Minor
     - ``single_mode`` changes only while both resets are low, and stays steady for four edges of each clock
       before either rises. The bench sets it before the power-up reset.
     - Not yet (the DMA engine's bench assertion, in every run, that ``single_mode`` changes only while both
       resets are low)
   * - Z16
     - Read as a level, the shadows' enable loads them on every edge from M3 to M8 in mode single while the commit
       request fell at B6, which fires the commit check, and a control write at B7 is loaded at M8 without a
       commit.
     - Minor
     - The shadows load once, at the rising edge of the synchronized request, and a commit stays in flight with
       its data held until the bus side sees the acknowledge fall.
     - Not yet (the DMA engine's crossing check ``commit`` and bench run ``+test=bus_reset_commit``)
   * - Z17
     - The text counted 18 gates whose enable comes from a port (the buffer halves and entries), missing the
       register port's 13 groups, the bus master's six queue and data groups, the command and response FIFO
       entries and the completion FIFO's read pointer.
     - Minor
     - The count is about 46, with every group named.
     - Not yet (the enable table at the DMA engine's start, which gives each gate's enable driver)
   * - Z18
     - Eight channels posting descriptor errors complete one a mem cycle with no burst, 1.5 a bus cycle with
       clk_mem's period at 2/3 of clk_bus's, so the 16-entry completion queue lasts about 11 bus cycles, not the
       40 given. Only channels in complete wait.
     - Minor
     - The FIFO table gives both figures, 40 bus cycles for moving descriptors and about 11 with descriptor
       errors.
     - Not yet (the DMA engine's bench run ``+test=backpressure``, with a queue filled by descriptor errors)
   * - Z19
     - The kit's SRAM model is a black box and its Liberty gives no function or polarity for ``ce_in`` and
       ``we_in``, so an RTL and a bench model written from a text that named only ``rd_out`` could agree with each
       other on a wrong polarity.
     - Minor
     - A pin table gives ``clk`` from the SRAM gate, ``ce_in`` high for an access, ``we_in`` high to write, the
       address map, and ``rd_out`` 218 ps after the edge, holding the old word on a write.
     - Not yet (every DMA engine bench run, with the SRAM model written from that table)
   * - Q1
     - A doorbell is held on the DMA engine's register port with ``reg_ready`` high, and ``rst_bus_n`` falls so that
       ``reg_ready``, which the bus reset closes with no clock, falls within the last 258 ps before the clk_bus edge
       E (30% of 860 ps, the time that the port leaves its master). The master's flop can take the doorbell as
       accepted at E, while the port, whose pins had closed before E, drops the staged write at the next edge.
       Software counts on every doorbell accepted before a bus reset landing, so the channel's new descriptors never
       run, and a queue command lost the same way leaves its slot with the descriptor of 32 posts before, which the
       next doorbell runs (as in Z1). A read taken at the edge before the fall loses ``reg_rvalid`` and ``reg_rdata``
       inside the same window, ``irq`` falls the same way, and a mem reset closes ``reg_ready`` to commits and
       doorbells at once through ``u_mem_reset_bus_sync``. The bench changes both resets only just after a falling
       clk_bus edge and samples the pins there, so it never reaches this window.
     - Serious
     - Every register-port output changes only just after a clk_bus edge, as on the compute tile's host port. The
       pins and the port's logic close together on the clocked copy of each reset, and each write is carried out
       whole at the edge that takes it, up to the edge at which the copy asserts, so the command FIFO's pointer
       still moves no later than the flush request and the drain is unchanged. Read data and read valid take no
       clear, so a read taken at that edge is answered, and the interrupt registers, the timeout and the divider
       take the clocked copy.
     - Bench run ``+test=reset_window`` in both modes, under the check of every transfer against ``reg_ready`` and the
       check that the port's outputs stay still over the last 30% of each cycle
   * - Q2
     - Both clocks run at 860 ps with clk_mem edges 300 ps after clk_bus edges (edge b0 at 0 ps), and ``rst_mem_n`` is
       low from 200 to 700 ps, which covers one clk_mem edge, as the shortest mem reset alone may, and no clk_bus
       edge. The mem link's request rises at the clk_mem edge at 300 ps and, inside its bound of one clk_bus period,
       reaches the bus side after b1 (860 ps), which sees it at b3 (2,580 ps). ``u_mem_reset_bus_sync`` is released at
       b2 (1,720 ps), so from b2 to b3 the register port counts the mem side as linked, status bit 0 reads 1, and a
       held doorbell is taken at b3 while the mem side is in reset until M3 (2,880 ps). It is pushed at b4, the edge
       at which the bus side clears its pointers, and lost although ``reg_ready`` showed it taken. A queue command in
       mode ``func`` is lost the same way, and a commit is taken into a side in reset.
     - Serious
     - After a mem reset the register port counts the mem side as linked only once the bus side has seen that
       reset's flush request. A bit set while ``u_mem_reset_bus_sync`` is asserted and cleared at the edge that sees
       the mem link's request holds the port unlinked in between, whatever the reset's length.
     - Bench run ``+test=mem_reset``, in mode ``func`` with mem resets that cover one clk_mem edge and no clk_bus
       edge and the flush request delayed by 90% of a clk_bus period on its way to the bus side
   * - Q3
     - A status read is taken at clk_host edge E0, and ``rst_host_n`` falls within the last 256.5 ps before E1 (30%
       of 855 ps). ``host_rvalid``, which has no reset, is high, but ``host_rdata`` is cleared with no clock inside the
       time that the port leaves the host, so the host can take a word that is partly the status and partly zero, and
       ``host_irq`` falls the same way. A read of layer 0's masks taken at the first or second edge after the fall
       returns 0, while the register keeps its value until the third edge, or until the end of a commit's handshake
       when one is open, so the same register reads 0 and then its old value. The port takes these reads while the
       read data register behind them is in reset.
     - Minor
     - The divider, the status counters with their staging registers and the interrupt take ``u_host_reset_copy`` in
       place of the synchronizer's output, and the read data register takes no clear, so every host output changes
       only just after a clk_host edge and a read taken on the first two edges returns the value of the register
       read.
     - Bench run ``+test=transfer_reset`` in both modes
   * - Q4
     - In mode ``host`` ``rst_host_n`` and ``rst_core_n`` fall together, and a bank write command is taken at the
       first clk_host edge after the fall and raises its request. At the second edge both of the host's copies
       assert, and the held-off clear, which a core in reset allows at once, clears the request and bank command at
       the third, while the core's synchronizer of the request is held in reset. The word never reaches its SRAM,
       although the port took it on an edge on which the specification has a transfer carried out in full. A commit
       or start taken there is dropped the same way, and the specification gives no outcome for overlapping resets.
     - Serious
     - The host reset's clear of the transfer registers waits for an open handshake to end also while the core is
       in reset, so a commit, start or bank command taken before the clear keeps its request and held data until the
       core is out and has answered it. The transfer then has the outcome that it has under a core reset alone, and
       the specification gives that outcome for overlapping resets, with the writes that the host port refuses while
       the clear waits. A power-up reset clears at once (Q8).
     - Bench run ``+test=overlap_reset`` in both modes
   * - Q5
     - Mode ``func``, a doorbell for channel 3 is presented in cycle n, and ``rst_bus_n`` falls inside the setup and
       hold window of the register port's reset copy at the edge F1 that ends cycle n. The doorbell is taken at F1.
       The copy sampled the synchronizer's first register directly, one flip-flop deep, so it can leave F1
       unresolved and settle late in cycle n + 1. At F2 ``reg_ready`` and the command FIFO's pointer and entry
       gates then see a term changing inside their window, and a doorbell presented in cycle n + 1 can be shown as
       taken and dropped, or pushed in part. Every copy of both resets, and the register port's copy of the mem
       reset, had the same single flip-flop in front of the register port, the bus link, the bus master, the
       timeout and the mem side's units.
     - Serious
     - Each copy takes the synchronizer's first register through a stage of its own with no clear, as in the
       compute tile, so it asserts at F2 and is released at B3 or M3 as before. The register port takes requests
       at F1 and F2 and carries them out, the command FIFO's pointer still moves no later than the flush request,
       which rises on the same copy, and the reset tables, the link-up figures of mode ``single`` and the port
       text count from F2.
     - CI step ``dma_reset_terms`` (one-stage copies are findings), and bench run ``+test=reset_window`` in both
       modes with requests taken at F1 and at F2
   * - Q6
     - A write response is presented on the DMA engine's bus port in cycle n, and ``rst_bus_n`` falls so that the
       memory, which shares that reset, drops ``bus_resp_valid`` with no clock inside the window of the edge that
       ends cycle n. The response reaches the response FIFO's push through logic alone, and neither its write
       pointer nor its entries take a reset, so the pointer can move while the entry keeps part of an older
       response. The mem side pops it until step 2 and can take it as a response for another channel or with
       another status. ``bus_rdata_valid`` reaches the buffer halves' gates and entries the same way, and the
       engine's own bus outputs and ``bus_timeout`` fell at once, on a copy cleared with the synchronizer.
     - Serious
     - The memory behind the bus port must take ``rst_bus_n`` through a synchronizer of two stages or more and
       close every valid and ready on a clocked copy just after F2 of clk_bus, so its outputs change only just
       after clk_bus edges. The bus master closes the port on its own clocked copy at F2, so both sides see the
       same valids and readies at every edge and agree on the transfers, also where one copy asserts an edge late.
       ``bus_timeout`` falls with the timeout flag on the register port's copy.
     - Bench runs ``+test=bus_reset`` and ``+test=reset_window`` in both modes, with the memory model closing at F2,
       the checks that every bus transfer and response push is one that both sides took at an edge, and the check
       that the bus port's outputs stay still over the last 30% of each cycle
   * - Q7
     - In mode ``single`` of the DMA engine ``rst_bus_n`` and ``rst_mem_n`` fall together, and a queue command is
       taken at F1 and raises the access request. At F2 both of the register port's copies assert, and the held-off
       clear, which the mem side's reset allowed at once, clears the request, queue data and queue command at F3
       while the access unit's synchronizer of the request is held in reset. The word never reaches its SRAM,
       although ``reg_ready`` showed it taken, and a commit taken there is dropped the same way.
     - Serious
     - The bus reset's clear waits while either handshake is open whatever the mem reset does. The request stays
       up until the mem side is out of reset and answers it, the shadows load or the word lands, and the clear
       follows the handshake's end. Queue words and doorbells in the command FIFO are still dropped with the
       queues, as the mem reset's stated outcome. A power-up reset clears at once (Q8).
     - Bench run ``+test=overlapping_resets`` in both modes
   * - Q8
     - In mode ``host`` the compute tile powers up with ``start_request_q`` at 1, and ``rst_host_n`` and
       ``rst_core_n`` are low together for seven clk_host edges. The request registers have no reset, and after Q4
       the host reset's clear waits for the open handshake, so the request stays up through the reset and the core
       runs a start that nobody wrote (``host_irq`` rises and status reads 0x00000104). A bank or commit request that
       powers up set is carried out the same way, the commit loading whatever the layer registers powered up with,
       and the port refuses writes until it ends. The DMA engine's register port, after Q7, carries out a commit or
       queue access that powered up set in the same way. To the port such a request looks like one that it took on
       the first two edges of both resets falling together, which must be carried out.
     - Serious
     - Both blocks count the edges of the port's clock at which its copies of both resets are asserted, and at the
       seventh in a row apply the clear whatever handshake is open. Both resets low together across seven edges or
       more is a power-up reset, which carries out no transfer, and across four or fewer the outcomes of Q4 and Q7
       stand. Every power-up reset holds both low for seven edges of the port's clock and four of the other. The
       seventh counted edge can fall after the other side has left reset, since the copies are released three or
       four edges after the rise, so that side's request synchronizers are released eight of its edges after its
       copies, and in mode ``func`` neither clock's period may exceed 2.5 times the other's.
     - Bench runs ``+test=power_up`` of both blocks in both modes, with each request register set at power-up, and
       ``+test=overlap_reset`` and ``+test=overlapping_resets`` with rounds on both sides of the bound

Cases found sound in the reset reading
--------------------------------------

The reading that gave rows Q1 to Q4 worked the cases below in full and found no fault in them. They were worked on
the design before the fixes of Q1 to Q4. Those fixes removed the DMA engine's write stage and put the registers of
the last row on clocked copies, so the rows on the write stage, the command FIFO drain and the registers cleared
with no clock describe the earlier design and were not worked again. The fixes of Q5 to Q7 then moved each DMA copy's
assertion to F2 and made the bus reset's clear wait for its handshake, so the row on the cycle counts of the DMA
engine's reset tables also describes the earlier design. Those tables now give the figures for the second stage.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Case
     - Result
   * - Copy depths in the compute tile
     - Every core copy asserts at the second core edge after the fall and is released at the third after the rise,
       the host's two copies do the same on clk_host, and the host synchronizer's second register releases at the
       second edge. A reset shorter than one edge is held by the first register until the next edge, so every copy
       still asserts for at least one cycle. A copy whose stage misses the fall asserts one edge late and is released
       with the others.
   * - Load and result ports through a core reset
     - A load taken at the first or second edge writes its SRAM at that edge, since the SRAM's enable, address and
       data come from the port and ``load_ready``, also where the sequencer's copy asserts one edge late.
       ``load_ready`` and ``res_valid`` change only just after core edges, and the first load after the reset is
       taken at the fourth edge after the rise, with every group out.
   * - One reset during the other's handshake, compute tile
     - A commit, start or bank command taken on the first two edges of a host reset alone raises its request, and
       the clear waits for the handshake to end. One taken after the host's copy of a core reset is released waits
       in its handshake until the core is out, and the completion handshake follows the core reset only.
   * - Cycle counts of the DMA engine's reset tables
     - F1 for every clocked copy, B3 and M3, B2 for ``u_mem_reset_bus_sync``, step 5 no earlier than B6 since the
       bus side's synchronizer of the acknowledge is held until B3, link up after B11 and after B9 in mode
       ``single``, and the bounds after step 5 in mode ``func`` all hold. In mode ``single`` the last push into the
       command FIFO comes at F1, and the mem side's acknowledge rises at the sixth edge after the fall, by B3 for a
       bus reset of three edges or more.
   * - The DMA engine's write stage, edge by edge
     - A write taken at the edge before a fall is carried out at F1, and a commit or queue command carried out there
       holds the bus reset's clear until its handshake ends. A write that the pins refused after the fall is staged
       at F1 and dropped at the next edge, through the bus reset's copy or the mem reset's. A read in the cycle
       after a write returns the value written. Q1 concerns the moment of the fall against the master's window,
       not this order.
   * - Command FIFO drain after the change
     - The write pointer last moves at F1 together with the flush request, so it lags the request by at most one
       clk_mem edge, inside the two that the drain allows.
   * - Registers cleared with no clock, and SRAM inputs
     - The registers that a reset clears at once feed only each other and the pins, which Q1 and Q3 concern. They
       are the compute tile's read data, interrupt, divider, status counters and their staging registers, and the
       DMA engine's read data, read valid, interrupt enable, mem-reset bit, timeout limit, divider, phase register
       and timeout. Every SRAM enable, write, address and data input comes from a port transfer, from held registers
       that a handshake keeps still, or from registers cleared by clocked copies, so SRAM contents survive both
       resets in both blocks.
