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

## What was not checked

A one-stage copy can go metastable when its reset falls in its window, and the check does not judge it. Paths from a
copy through a register's clear pin to an element that the reset does not clear are now single-cycle paths that the
timer leaves out by default (README, known issues). Port inputs that another block drops on its own reset are not
followed.
