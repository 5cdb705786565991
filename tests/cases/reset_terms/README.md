# Reset-term check

Both test blocks assert their resets asynchronously and release them through synchronizers. A reset that asserts
with no clock may reach a register only through that register's own clear or preset pin. Where it reaches a D pin,
a clock-gate enable or an SRAM input through logic instead, and it falls inside that element's setup and hold
window, each bit captures on its own and the element keeps a mix of old and new values. A zero-delay RTL simulation
can't show this, so `tests/ci/reset_terms.sh BLOCK BLOCK_CONFIG` looks for it in the structure of the synthesized
netlist. This folder holds the check's own case.

## Which netlist

The check reads the netlist that the flow places. It runs the flow's synthesis alone (`flow/synth_run.sh` with
`flow/synth.tcl`) into `build/reset_terms/BLOCK_CONFIG`, and redoes it only when the block's RTL, `config.mk` or the
synthesis scripts change. The netlist is then made of mapped ASAP7 cells, with the clock gates that `clockgate`
infers and the SRAM macros as they are placed. A generic Yosys synthesis of the RTL would save the mapping but would
have neither of those. Yosys reads the netlist against the flow's `LIB_FILES` (the block's macro Liberty among them)
and writes it as JSON, and `tests/ci/reset_terms.py` walks that. A third argument names another netlist to check,
for example a start's `1_2_yosys.v`.

## Pin roles

Every role comes from the Liberty cell, never from a cell or pin name.

| Role | Liberty source |
|---|---|
| Clock | `clock : true`, `clock_gate_clock_pin`, the variables of an ff's `clocked_on` or a latch's `enable` |
| Asynchronous | The variables of an ff's or latch's `clear` and `preset` |
| Capture | The variables of `next_state` or `data_in`, `clock_gate_enable_pin`, `clock_gate_test_pin`, and every other input of a cell with a `memory` group |
| Logic | Every input of a cell with no ff, latch, statetable or memory group and no clock pin |

An input of a sequential cell with none of these roles, a cell in no Liberty file, a netlist that isn't flat or has
no cells, and a design with no reset port stop the check with status 2.

## Resets and findings

A reset port is an input port whose logic cone reaches an asynchronous pin. From each one the check follows logic
forward, and through every asynchronous pin that it reaches it goes on from that register's outputs. Every net so
reached changes with no clock when the reset asserts, and every register whose clear or preset is reached is cleared
by that reset. The inputs that the block declares for the reset (see Declared inputs) are followed the same way. The
logic walk stops at every sequential element.

A capture pin reached from reset R or from one of its declared inputs is a finding, unless:

- R clears or presets the element itself,
- the element is a clock gate and every register behind it, through buffers and nested gates, is cleared by R (an
  SRAM behind a gate is never cleared),
- the element is the first stage of a synchronizer. Its D comes from one register output or port through buffers
  and inverters alone, and its output drives only the D of one other register on the same clock net, or
- the element is a copy. It has no clear or preset, and its D comes through buffers and inverters alone from a
  register of R's own synchronizer on that register's clock, or from a one-bit declared input.

A reset synchronizer's own stages that the reset clears need no exemption, since their D is a constant or the
stage before and the reset they sample also clears them.

A clock gate whose enable is hit makes every register behind it suspect, so the gate is reported with the number of
registers and SRAMs that it clocks. A clock pin reached from a reset (a divided clock whose divider the reset
clears) is listed as `clock` and not judged.

## One-stage copies

Every register that R or a declared input reaches, and that R does not clear, changes only at its own clock edges.
When its D changes inside its setup and hold window, though, it can go metastable, and its output may still be
moving at the next edge. That holds for a copy, a first synchronizer stage and a register reported above alike, so
we call each of them a one-stage register of R. The check follows their outputs forward as it follows the reset,
through logic and through the clear and preset pins that they drive. A capture pin reached this way is a finding of
kind one-stage copy, unless:

- R or a one-stage register of R clears or presets the element (the walk goes on from its outputs),
- the element is a clock gate and every register behind it is cleared that way,
- the element is a register whose D is a one-stage register's output through buffers and inverters alone, on that
  register's clock. It is the second stage of a synchronizer, which gives the value a whole cycle to settle, or
- the element is the first stage of a synchronizer.

The walk does not go on from the elements that it reports itself, and a pin already reported from R or its inputs
is not reported again. SRAM outputs and the registers behind a reported gate are not followed.

For example, the compute tile feeds each reset copy from a stage without a clear that samples the synchronizer's
first register. The stage is a one-stage register, and the copy samples it directly on the same clock, so the copy
settles it and nothing behind the copy is followed. A copy that samples the synchronizer itself has no stage in
front. It is a one-stage register, and every capture pin that it reaches through logic, or through a register that
it clears, is a finding unless that element is cleared too.

## Declared inputs

A reset can also change an input port between clock edges, where the logic outside shares it, for example a memory
that drops its valid and ready at once on the bus reset. Each block lists these inputs in
`tests/cases/BLOCK/reset_inputs.txt` as its specification states them. The file has one line for every reset port:
the reset port's name, a colon, and the input ports that change with no clock when it asserts, by whole port name.
The list is empty where the specification says that the inputs change only just after clock edges, and `#` starts a
comment.

```
rst_bus_n: bus_read_ready bus_rdata_valid
rst_mem_n:
```

The check stops with status 2 when the file is missing, when a reset port has no line or two, and when a line names
a reset that is not a reset port of the netlist or an input that is not an input port, so a typo can't pass. The
variable `RESET_INPUTS` names another file. The list has a file of its own because `config.mk` is a frozen input of
the start, `settings.sh` is an input of the flow's judging and regate stages, which an edit would run again, and
sign-off reads `design.json`.

## Output

| Line | Contents |
|---|---|
| `reset` | Each reset port, the elements it clears, the nets that change with it and its declared inputs |
| `exempt` | Each first synchronizer stage set apart |
| `finding` | Element and pin, cell, reset port, kind and source, and one path of nets with each clear pin passed |
| `cause` | Each register group or port whose logic alone reaches findings of its reset, and its kind |
| `reset_terms:` | Counts of findings by element and kind, and how many come from their source through logic alone |

A finding has one of three kinds, each with its source:

| Kind | Source |
|---|---|
| `reset term` | The reset port, reached through logic and clear pins with no clock |
| `one-stage copy` | The one-stage register whose output reaches the pin |
| `port input` | The declared input port |

The exit status is 0 with no finding, 1 with findings and 2 when the check can't run.

## The case

`reset_terms_case` has two resets on one clock, each with its synchronizer, and reset b's second synchronizer on
`clock_b`. Its declaration lists `ready` for reset a, as if its sender dropped it at once on that reset. With
`BLOCK_CONFIG=planted` the accept term is `valid & a_reset_n`, reset a's registered copy and the register that
samples `ready` are one flip-flop deep, and `ready` reaches `taken_q` through logic. With `mended` the accept term is
`valid` alone, both copies have a stage in front, and `taken_q` takes the synchronized `ready`. `run.sh` requires
exactly the planted findings below with their kinds, none in the mended version and the first synchronizer stages
listed. It requires status 2 on six netlists that the check can't judge (missing, empty, no cells, no reset port, an
unknown cell, a syntax error) and on five declarations (an input that is not a port, an output port, a name that is
not a reset port, a reset port without a line, no file).

| Element | Loaded from | Reset | Planted | Mended |
|---|---|---|---|---|
| `u_held` (8 bits, gated) | `accept` | none | Reset term at its gate's ENA | Clean |
| `u_plain` (8 bits, gated) | `valid` | none | Clean | Clean |
| `u_cleared` (8 bits, gated) | `accept` | a | Clean, reset a clears every register behind the gate | Clean |
| `flag_q` | `accept` | b | Reset term at D | Clean |
| `u_sram` `ce_in`, `we_in` | `accept` | none | Reset terms | Clean |
| `u_busy_sync` first stage | `busy_q`, cleared by reset a | b | Exempt | Exempt |
| `gated_copy_q` | `a_reset_n & valid` (planted), `valid` (mended) | none | Reset term at D | Clean |
| `a_stage_q` | reset a's synchronizer | none | Unused, removed by synthesis | Exempt, first stage |
| `a_copy_q` | reset a's synchronizer (planted), `a_stage_q` (mended) | none | Copy, followed | Second stage, clean |
| `u_sampled` (8 bits, gated) | `valid & a_copy_q` | none | One-stage copy at its gate's ENA | Clean |
| `copy_cleared_q` | `valid` | `a_copy_q` | Clean, cleared by the copy | Clean |
| `copy_follow_q` | `copy_cleared_q & data[0]` | none | One-stage copy at D, through the copy's clear | Clean |
| `ready_stage_q` | `ready` | none | Unused, removed by synthesis | Exempt, first stage |
| `ready_q` | `ready` (planted), `ready_stage_q` (mended) | none | Copy, followed | Second stage, clean |
| `taken_q` | `valid & ready` (planted), `valid & ready_q` (mended) | none | Port input at D | Clean |
| `granted_q` | `data[1] & ready_q` | none | One-stage copy at D | Clean |
