# Reset terms before and after the reset mend

Both test blocks used reset copies that are cleared with no clock as plain logic terms in front of registers that
take no reset, clock-gate enables and SRAM inputs. A reset falling inside such an element's setup and hold window
could leave it with a mix of old and new bits, which zero-delay simulation does not show. The check
`tests/ci/reset_terms.sh` lists every such pin in a block's synthesized netlist (`tests/cases/reset_terms/README.md`).

## Runs

The check as it stands at 60aafe2 was run on each reduced block's netlist from the RTL before the mend (a worktree
at 0a9edcb with the check's two files copied in) and on the mended RTL at 521981f. The compute tile's full and plus
configurations were run at 521981f too.

| Block, configuration | Before the mend | After the mend |
|---|---|---|
| Compute tile, reduced | 427 pins at 251 elements (223 flip-flops, 26 clock gates, 2 SRAMs), exit 1 | none, 6 synchronizer stages set apart, exit 0 |
| Compute tile, full | | none, 12 synchronizer stages set apart, exit 0 |
| Compute tile, plus | | none, 12 synchronizer stages set apart, exit 0 |
| DMA engine, reduced | 1,645 pins at 1,256 elements (1,195 flip-flops, 60 clock gates, 1 SRAM), exit 1 | none, 1 synchronizer stage and 7 one-stage copies set apart, exit 0 |
| DMA engine, full | | none, 1 synchronizer stage and 13 one-stage copies set apart, exit 0 (at 60aafe2) |

The design review that followed (rows Q1 to Q4) moved the register port's and host port's outputs onto clocked
copies too. At 28d6c04, after those fixes, every configuration gives no finding again: 6, 12 and 12 synchronizer
stages set apart on the compute tile's reduced, full and plus configurations, and 1 stage with 7 and 13 one-stage
copies on the DMA engine's reduced and full.

Lines from the runs before the mend:

```
finding g_activation_bank[0].u_bank.u_sram/addr_in[0] fakeram7_256x32 reset rst_core_n: rst_core_n > u_core_reset_sync.reset_sync_n$_DFF_PN0_/RESETN > ...
cause u_bank_access.acknowledge (reset rst_core_n, register): 33 pins of 33 elements
finding u_command_fifo.u_read.binary_q[0]$_DFF_P_/D DFFHQx4_ASAP7_75t_R reset rst_mem_n: rst_mem_n > u_mem_reset_sync.reset_sync_n$_DFF_PN0_/RESETN > ...
```

About half the findings came from reset copies used as logic (the accept terms, the held-off transfer clears,
`load_ready`, `linked`, `bus_rdata_ready`), and the rest from registers cleared with no clock (handshake flags,
state machines, pointers, valid flags, SRAM address registers) that load elements their reset does not clear. So the
mend is made at the copies rather than at each term. On the compute tile each copy is fed by a stage without a clear
from the synchronizer's first register and asserts on the second edge after the reset falls. On the DMA engine each
copy that reaches logic is one flip-flop without a clear on the synchronizer's output and asserts on the first edge,
and the register port carries a write out at the edge after it took it.

The first version of the check set apart only a synchronizer's first stage that drives one register, so the DMA
engine's one-stage copies were 7 and 13 findings. The check now sets apart a register without a clear that samples
its reset's own synchronizer on the same clock, since such a register is a stage of that synchronizer, and its own
case holds one copy set apart and one planted copy that takes the synchronizer through logic and is found.

## One-stage copies and declared inputs

The check above set apart the DMA engine's one-stage copies, and it followed resets from the reset ports alone. A
copy one flip-flop deep can go metastable when its reset falls inside its window and settle late in the next cycle,
inside the window of every element behind it. The memory behind the DMA engine's bus port dropped its valids and
readies with no clock on `rst_bus_n`, and they reached the response FIFO's push and the buffer halves' loads through
logic. From 501b696 the check follows every register that a reset reaches without clearing it as a one-stage source,
settled only by a second register that samples it directly, and it follows the input ports that each block declares
in `reset_inputs.txt` as changing between edges on a reset. Its own case gained a planted one-stage copy, a register
cleared by such a copy, and a declared input (9 findings, none mended), and five bad declarations that stop it.

The DMA engine's mend puts a synchronizer stage without a clear in front of each copy, as on the compute tile, and
closes the bus port and the memory behind it on clocked copies, so the block declares no input (3529fcd). Both
columns were run with the check at 501b696 on each reduced netlist, before on the RTL at 2b9d3d6 with the inputs
declared as that RTL's specification gave them, after on the RTL at e6596e5.

| Block, configuration | Before | After |
|---|---|---|
| DMA engine, reduced | 1,186 pins at 1,075 elements (1,013 flip-flops, 61 clock gates, 1 SRAM): 1,083 one-stage copy, 103 port input, exit 1 | none, 8 synchronizer stages set apart, exit 0 |
| DMA engine, full | 2,375 pins: 2,259 one-stage copy, 116 port input, exit 1 | none, 14 synchronizer stages set apart, exit 0 |

```
finding g_bank[0].u_bank.u_read_data.clock_gate_1/ENA ICGx1_ASAP7_75t_R reset rst_mem_n (one-stage copy u_mem_reset_tree.g_copy[2].g_edge.u_copy.reset_copy_n$_DFF_P_) [gates 64 registers, 0 SRAMs]: ...
cause bus_resp_valid (reset rst_bus_n, port input): 22 pins of 22 elements
cause bus_read_ready (reset rst_bus_n, port input): 68 pins of 68 elements
```

Of the DMA engine's 1,186 findings before the mend, 441 were reached through logic alone and the rest through the
clear pins of registers that the one-stage copies clear. On the compute tile's RTL at 2b9d3d6 the extended check
gives no finding on the reduced and full configurations (6 and 12 synchronizer stages set apart). The compute tile's
change of this step (e0735c6) touches only the host reset's clear term, and CI step `reset_terms` runs the check on
it. On the plus configuration at eb2cdcf, the RTL of the new five-layer start, it gives no finding (12 synchronizer
stages set apart, 12 registers followed as one-stage copies, each settled by the copy that samples it).

## What was not checked

Paths from a copy through a register's clear pin to an element that the reset does not clear are single-cycle paths
that the timer leaves out by default (README, known issues). A port input is followed only where its block declares
it, and nothing checks the outside memory against the DMA engine's specification. Payload inputs (`bus_rdata`,
`bus_rdata_error`, `bus_resp_error`) were never declared, and the walk does not go on from registers that it reports
itself or from SRAM outputs.
