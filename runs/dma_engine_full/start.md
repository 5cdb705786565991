# DMA engine start

## Start after the power-up mend

A power-up reset, both of the register port's reset copies asserted on seven clk_bus edges in a row, now clears the
transfer registers at once, so a commit or queue access whose request register powered up set is no longer carried out
after the reset ("DMA engine", section "Power-up reset", design review row Q8). The mend went in two steps. The first
added a 3-bit count and one term to `register_port.sv`. The second releases the mem side's synchronizers of the commit
and access requests eight clk_mem edges after its copies, since the seventh counted edge can fall after the mem side has
left reset. Each step changed the netlist, and `make start_report BLOCK=dma_engine BLOCK_CONFIG=full` in a clone of
main gave a start inside the window at the present 880 ps on the first try, so the periods stay.

| RTL | Cells | Utilization | WNS, both modes | Result |
|---|---|---|---|---|
| Count (166bda5, `/work/s4d`) | 20,534, of which 4,566 flip-flops | 65.5% | -54.3 ps (-6.17%) | inside, start 4b717f65, superseded by the second step |
| Release delay (ca7fd6a, `/work/s5d`) | 20,652, of which 4,582 flip-flops | 65.8% | -46.6 ps (-5.30%) | inside |

| File | md5 |
|---|---|
| `1_2_yosys.v` | 5572e394 |
| `3_place.odb` | f86e479d |

| Figure | After the power-up mend | Before (below) |
|---|---|---|
| Cells (taps and end caps aside) | 20,652, of which 4,582 flip-flops | 20,435, of which 4,563 |
| Standard-cell area | 3,290.8 um2 | 3,272.8 um2 |
| Utilization | 65.8% | 65.4% |
| Clock gates | 180: 84 at depth 1, 40 at depth 2, 56 at depth 3 | same |
| func WNS | -46.6 ps (-5.30% of clk_mem's 880 ps) | -64.3 ps (-7.31%) |
| func worst path captured by clk_bus | +37.9 ps (`reg_addr[2]` into a read data register) | +34.7 ps |
| func worst path captured by clk_bus_div | +10.6 ps (timeout limit register to a gate enable in the timeout) | -2.0 ps |
| single WNS | -46.6 ps (-5.30% of clk_bus's 880 ps) | -64.3 ps |

```
worst_path_func -46.6 clk_mem u_request_fifo.u_write.write_pointer_gray[2]$_DFF_P_/Q u_engines.g_channel[6].u_channel.state_q[2]$_DFFE_PN0P_/D
crossing_func_clk_bus_to_clk_mem endpoints 205 excepted 205 outside 0 worst 576.5 clk_mem ...
crossing_func_clk_mem_to_clk_bus endpoints 157 excepted 157 outside 0 worst 376.0 clk_bus ...
```

The worst path starts at the same request FIFO pointer as before and now ends in channel 6's state, in both modes, and
every crossing is timed under its exception. The 19 flip-flops of the two steps moved the worst path by 10 and then 8
ps, each time toward the window's edge, which we take for changes of placement, not traced. The start lies 2.6 ps
inside the window.

`make full` with `FULL_BLOCKS=dma_engine:full` in `/work/s5d` took this start as up to date and judged its null edits:
the seeds 2, 3 and 4 (511 flip-flops within the guard left in place) agree with the start (`null_edits.txt`), WNS does
not move, TNS moves by at most 0.031 ps and wirelength by at most 0.036%, and `flow/start_window.py` gives -5.30% in
both modes. Sign-off's early checks (`signoff run signoff/dma_engine.toml --early ... -D config=full`, folder
`build/signoff/early_dma_full` there) pass placement, constrained, sdc and exceptions: 11,255 timed endpoints and 54
exceptions covering 1,492 endpoints. The reset-term check (`tests/ci/reset_terms.sh dma_engine full` on this netlist)
finds nothing, as it did on the first step's. The inputs were frozen again (`freeze.sha256`). At 99cca23, which rewords
two RTL comments and keeps every source line in place, `make start` in a fresh clone of main with an empty build folder
(`/work/v6d`) gave the same netlist and start byte for byte.

![start placement after the power-up mend, each gate's registers in a colour of their own, SRAMs grey](start.png)

The sections below describe the starts before this change. `null_edits.txt` and the picture now hold this start's.

## Start after the second reset stage, superseded

Every reset copy of the DMA engine that reaches logic now has a synchronizer stage without a clear in front of it
and asserts at the second edge after the fall, the bus port and the memory behind it close on clocked copies, and
the bus reset's clear waits for an open handshake while the mem side is in reset ("DMA engine", sections "Ports"
and "Resets", design review rows Q5 to Q7). The netlist and the start changed again. `make start_report
BLOCK=dma_engine BLOCK_CONFIG=full NUM_CORES=4` in a clone of main at 3dde2d7 (`/work/s3d`) gave a start inside the
window at the present 880 ps on the first try, so the periods stay.

| File | md5 |
|---|---|
| `1_2_yosys.v` | dc02e75b |
| `3_place.odb` | de17baf3 |

| Figure | After the second stage | Before (below) |
|---|---|---|
| Cells (taps and end caps aside) | 20,435, of which 4,563 flip-flops | 20,503, of which 4,552 |
| Standard-cell area | 3,272.8 um2 | 3,268.9 um2 |
| Utilization | 65.4% | 65.3% |
| Clock gates | 180: 84 at depth 1, 40 at depth 2, 56 at depth 3 | same |
| func WNS | -64.3 ps (-7.31% of clk_mem's 880 ps) | -61.6 ps (-7.01%) |
| func worst path captured by clk_bus | +34.7 ps (`reg_addr[1]` to a completion FIFO read gate's enable) | +52.5 ps |
| func worst path captured by clk_bus_div | -2.0 ps (timeout limit register to a gate enable in the timeout) | +32.1 ps |
| single WNS | -64.3 ps (-7.31% of clk_bus's 880 ps) | -61.6 ps |

```
worst_path_func -64.3 clk_mem u_request_fifo.u_write.write_pointer_gray[2]$_DFF_P_/Q u_request_fifo.u_write.g_entry[3].u_entry.q[4]$_DFF_P_/D
crossing_func_clk_bus_to_clk_mem endpoints 205 excepted 205 outside 0 worst 573.3 clk_mem ...
crossing_func_clk_mem_to_clk_bus endpoints 157 excepted 157 outside 0 worst 343.7 clk_bus ...
```

The worst path is the same request FIFO path as before, in both modes, and every crossing is timed under its
exception. The path into the divided clock's timeout gate now fails by 2.0 ps, which the window does not judge.

`make full` with `FULL_BLOCKS=dma_engine:full` in the same clone took this start as up to date and judged its null
edits: the seeds 2, 3 and 4 (426 flip-flops within the guard left in place) agree with the start
(`null_edits.txt`), WNS does not move, TNS moves by at most 0.006 ps and wirelength by at most 0.028%, and
`flow/start_window.py` gives -7.31% in both modes. Sign-off's early checks (`signoff run signoff/dma_engine.toml
--early ... -D config=full`, folder `build/signoff/early_dma_full` there) pass placement, constrained, sdc and
exceptions: 11,189 timed endpoints and 54 exceptions covering 1,492 endpoints. The inputs were frozen again
(`freeze.sha256`). This start was not made a second time from a clean checkout.

(The picture of this start was replaced by the one above.)

The section below describes the start before this change.

## Start after the reset mend, superseded

Every reset copy of the DMA engine that reaches logic now asserts on a clock edge, and the register port's outputs
change only just after a clk_bus edge ("DMA engine", section "Resets", and design review rows Q1 and Q2), so the RTL,
the netlist and the start changed. The mend went in two steps, and the start was made at several periods after
each, with `make start_report BLOCK=dma_engine BLOCK_CONFIG=full` in a clone of main with the periods set in both
SDCs. Both modes gave the same WNS at every period but 925 ps.

| RTL | Period (ps) | Cells | Utilization | WNS | Worst path |
|---|---|---|---|---|---|
| Copies (a write stage in the port) | 935 | 20,593 | 65.9% | -3.48% | mem side's synchronized flush request into a request FIFO entry |
| | 925 | | 65.9% | -1.94% (-2.79% single) | |
| | 920 | | 65.9% | -2.04% | |
| | 915 | | 66.1% | -3.66% | flush request into a request FIFO entry |
| | 900 | 20,741 | 66.3% | -5.68% | flush request into a request FIFO entry |
| | 890 | 20,800 | 66.4% | -5.45% | flush request into a request FIFO entry |
| | 880 | 20,887 | 66.6% | -5.03% | completion FIFO's read pointer synchronizer into an entry's gate |
| | 870 | | 66.6% | -10.34% | flush request into a request FIFO entry |
| | 860 | 21,006 | 66.8% | -8.96% | a channel's configuration shadow into its word counter (start 32f7ccd6, superseded) |
| Port outputs on copies (6fee0cc) | 850 | 20,580 | 65.5% | -9.68% | flush request into a request FIFO entry |
| | 860 | 20,548 | 65.4% | -5.37% | request FIFO write pointer into a channel |
| | 870 | 20,446 | 65.2% | -5.71% | flush request into a request FIFO entry |
| | 880 | 20,503 | 65.3% | -7.01% | request FIFO write pointer into an entry |

As before the mend, the WNS does not follow the period: the worst path's delay (period less WNS) moves by tens of
picoseconds from one start to the next. 880 ps lies nearest the middle of the window in both modes, so both clocks
run at 880 ps and clk_bus_div at 1,760 ps from 1d34da5 on, and the port budgets and sign-off limits follow. The
starts of each step share one netlist.

| File | md5 |
|---|---|
| `1_2_yosys.v` | 09fcb8fe |
| `3_place.odb` | f8d24632 |

`make full` at 1d34da5 in `/work/r2dma` took this start as up to date, since its inputs' content is the same, and
judged its null edits there. This start was not made a second time from a clean checkout.

| Figure | After the mend | Before (below) |
|---|---|---|
| Cells (taps and end caps aside) | 20,503, of which 4,552 flip-flops | 20,329, of which 4,548 |
| Standard-cell area | 3,268.9 um2 | 3,259.0 um2 |
| Utilization | 65.3% | 65.1% |
| Clock gates | 180: 84 at depth 1, 40 at depth 2, 56 at depth 3 | same |
| func WNS | -61.6 ps (-7.01% of clk_mem's 880 ps) | -73.8 ps (-7.90% of 935 ps) |
| func worst path captured by clk_bus | +52.5 ps (`reg_addr[1]` to a command FIFO entry's gate enable) | +22.6 ps |
| func worst path captured by clk_bus_div | +32.1 ps (timeout limit to the timeout flag) | +31.2 ps |
| single WNS | -61.6 ps (-7.01% of clk_bus's 880 ps) | -73.8 ps |

The worst path runs from `u_request_fifo.u_write.write_pointer_gray[2]` into `u_request_fifo.u_write.g_entry[3].u_entry.q[32]`
in both modes. The block still has about 20,500 cells where the requirements give about 25,000. Every crossing is
timed under its exception (205 and 157 endpoints each way, in both modes).

Sign-off's early checks (`signoff run signoff/dma_engine.toml --early ... -D config=full`, folder
`build/signoff/early_dma_full` in `/work/r2dma`) pass placement, constrained, sdc and exceptions: 11,169 timed
endpoints and 54 exceptions covering 1,496 endpoints. The null edits of seeds 2, 3 and 4 (584 flip-flops within the
guard left in place) agree with the start (`null_edits.txt`): WNS does not move, TNS moves by at most 0.059 ps and
wirelength by at most 0.025%, and `flow/start_window.py` gives -7.01% in both modes. The inputs were frozen again
(`freeze.sha256`).

(The picture of this start was replaced by the one above.)

Every section below describes the start before the mend. Its tree-step screen ("Tree setting of the DMA engine
start") was made on that start and is superseded with it.

## Start before the reset mend

The DMA engine's full configuration (eight channels, four fakeram7_128x64 banks) taken by the stock flow from RTL to
detailed placement, with `make start BLOCK=dma_engine BLOCK_CONFIG=full` at commit fa7bf66. It was made in
`/work/main` and in a fresh clone at a path of 30 characters, each with its own build folder, and both gave the
same netlist and start byte for byte:

| File | md5 |
|---|---|
| `1_2_yosys.v` | eaaf3e28 |
| `3_place.odb` | 7b103fd6 |

The synthesized netlist is the one of every earlier start, since synthesis reads neither the periods nor the
floorplan.

### Floorplan and periods

The first starts stood in a core of 94 x 82 um, derived in the specification ("DMA engine", section "Floorplan")
from the cell area estimated before the RTL. Their placed cell area of 3,274 um2 put them at 59.9% utilization,
outside the specification's 60 to 70%, so the height was derived again from that area at 65%: 77.25 um, a core of
94 x 77.3 um in a die of 98 x 81.3 um. The periods were then set so that the start's slow-corner WNS lies between
-10% and -5% of the period in each mode. The WNS does not follow the period in order, because the worst path (the
mem side's synchronized flush request `u_mem_link.u_bus_request_sync.q` through the arbiter into a channel's
`state_q`, about 20 cells) moves by up to 130 ps from one start to the next as placement changes.

| Core (um) | Period (ps) | Utilization | func WNS | single WNS |
|---|---|---|---|---|
| 94 x 82 | 750 | | -26.4% | |
| 94 x 82 | 860 | | -9.3% | |
| 94 x 82 | 870 | | -11.8% | |
| 94 x 82 | 880 | 59.9% | -5.98% | -5.98% |
| 94 x 77.3 | 880 | 65.0% | -12.87% | -12.87% |
| 94 x 77.3 | 910 | 65.2% | -14.72% | -14.72% |
| 94 x 77.3 | 920 | 65.2% | -10.62% | -10.62% |
| 94 x 77.3 | 925 | 65.1% | -5.92% | -5.92% |
| 94 x 77.3 | 930 | 65.1% | -0.35% | -3.31% |
| 94 x 77.3 | 935 | 65.1% | -7.90% | -7.90% |
| 94 x 77.3 | 940 | 65.1% | -1.20% | -3.18% |

The first four rows come from commit 3f24ca2 and the rest from clones of fa7bf66 with the core and periods of that
row (`flow/start_report.tcl`). 935 ps lies nearest the middle of the window in both modes, so both clocks run at
935 ps and clk_bus_div at 1,870 ps.

### Figures

Measured by `flow/start_report.tcl` (`make start_report BLOCK=dma_engine BLOCK_CONFIG=full`) on `3_place.odb` with
placement parasitics, ideal clocks, the slow corner and the SDCs' derates.

| Figure | Value |
|---|---|
| Cells (taps and end caps aside) | 20,329, of which 4,548 flip-flops |
| Standard-cell area | 3,259.0 um2 |
| Core | 93.91 x 76.95 um (7,226.1 um2), SRAMs with halos 2,121.7 um2, blockage 100 um2 |
| Utilization | 65.1% |
| Clock gates | 180: 84 at depth 1, 40 at depth 2, 56 at depth 3 |
| Register fanout of a gate | 1 to 74, median 16 |
| func WNS | -73.8 ps (-7.90% of clk_mem's 935 ps), ending on clk_mem |
| func worst path captured by clk_bus | +22.6 ps (`reg_addr[6]` to `reg_ready`) |
| func worst path captured by clk_bus_div | +31.2 ps (timeout limit to a timeout gate's enable) |
| single WNS | -73.8 ps (-7.90% of clk_bus's 935 ps), the same path through the clock mux |

The block has 20,329 cells where the requirements give about 25,000. Nothing was added to reach that figure.

Every crossing is timed under its exception, and no crossing path lies outside one:

| Mode | From | To | Endpoints | Under an exception | Worst slack |
|---|---|---|---|---|---|
| func | clk_bus | clk_mem | 205 | 205 | 624.1 ps |
| func | clk_mem | clk_bus | 157 | 157 | 422.4 ps |
| func | clk_mem, clk_bus_div | clk_bus_div, clk_mem | 0 | | |
| single | bus tree (1,930 registers) | mem tree (2,622 registers) | 205 | 205 | 624.1 ps |
| single | mem tree | bus tree | 157 | 157 | 422.4 ps |

Sign-off's early checks on this start (`signoff run signoff/dma_engine.toml --early ... -D config=full`, folder
`build/signoff/early_dma_full`) pass placement, constrained, sdc and exceptions in both modes: 11,231 timed endpoints
and 54 exceptions covering 1,500 endpoints. Sign-off notes the false paths inside one clock in mode single, which the
bench's crossing checks back ("DMA engine", section "Crossings").

### Null edits

The reruns' null edits (seeds 2, 3 and 4, with the flip-flops near failing left in place, 409 of them here) were
judged at this start by `flow/null_edit_check.tcl` (`null_edits.txt` as committed before the mend): WNS, TNS and
wirelength agree with the start
in both modes. With release 1's recipe, which drew among every flip-flop, seed 3 moved TNS by 109 ps (2%) on the
880 ps start in the 94 x 82 um core, and that recipe was changed ("Specification", section "Baseline, owner variant
and noise band"). `flow/start_window.py` on `null_edits.txt` gives -7.90% in both modes.

