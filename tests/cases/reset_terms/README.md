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
by that reset. The logic walk stops at every sequential element.

A capture pin reached from reset R is a finding, unless:

- R clears or presets the element itself,
- the element is a clock gate and every register behind it, through buffers and nested gates, is cleared by R (an
  SRAM behind a gate is never cleared), or
- the element is the first stage of a synchronizer. Its D comes from one register output or port through buffers
  and inverters alone, and its output drives only the D of one other register on the same clock net, or
- the element is a one-stage copy of R. It has no clear or preset, and its D is a register of R's own synchronizer
  through buffers and inverters alone, on that register's clock. Such a copy asserts on the first edge after R
  falls. It can go metastable when R falls inside its window, and the check does not judge that.

A reset synchronizer's own stages that the reset clears need no exemption, since their D is a constant or the
stage before and the reset they sample also clears them. A stage without a clear that samples such a stage, as in
front of each of the compute tile's registered reset copies, is the first stage of a synchronizer and is set apart.

A clock gate whose enable is hit makes every register behind it suspect, so the gate is reported with the number of
registers and SRAMs that it clocks. A clock pin reached from a reset (a divided clock whose divider the reset
clears) is listed as `clock` and not judged.

## Output

| Line | Contents |
|---|---|
| `reset` | Each reset port, the elements it clears and the nets that change with it |
| `exempt` | Each first synchronizer stage and one-stage copy set apart |
| `finding` | Element and pin, cell, reset port, one path of nets from the port, with each clear or preset pin passed |
| `cause` | Each register group or port whose logic alone reaches findings of its reset, as reset port, reset synchronizer or register |
| `reset_terms:` | Counts of findings and elements by kind, and how many come from a port or synchronizer used as logic |

The exit status is 0 with no finding, 1 with findings and 2 when the check can't run.

## The case

`reset_terms_case` has two resets on one clock, each with its synchronizer, and reset b's second synchronizer on
`clock_b`. With `BLOCK_CONFIG=planted` its accept term is `valid & a_reset_n`, and with `mended` it is `valid` alone.
`run.sh` requires exactly the planted findings below, none in the mended version, the synchronizer set apart in
both, and status 2 on six netlists that the check can't judge (missing, empty, no cells, no reset port, an unknown
cell, a syntax error).

| Element | Loaded from | Reset | Planted | Mended |
|---|---|---|---|---|
| `u_held` (8 bits, gated) | `accept` | none | Finding at its gate's ENA | Clean |
| `u_plain` (8 bits, gated) | `valid` | none | Clean | Clean |
| `u_cleared` (8 bits, gated) | `accept` | a | Clean, reset a clears every register behind the gate | Clean |
| `flag_q` | `accept` | b | Finding at D | Clean |
| `u_sram` `ce_in`, `we_in` | `accept` | none | Findings | Clean |
| `u_busy_sync` first stage | `busy_q`, cleared by reset a | b | Exempt | Exempt |
| `a_copy_q` | reset a's synchronizer | none | Exempt, one-stage copy | Exempt, one-stage copy |
| `u_sampled` (8 bits, gated) | `valid & a_copy_q` | none | Clean | Clean |
| `gated_copy_q` | `a_reset_n & valid` (planted), `valid` (mended) | none | Finding at D | Clean |
