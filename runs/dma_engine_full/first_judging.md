# First judging of a routed DMA engine variant

The stock continuation of the DMA engine's start after the second reset stage (start de17baf3) was routed by
`make full` with `FULL_BLOCKS=dma_engine:full` in a clone of main at 3dde2d7 (`/work/s3d`), final database
8328185d. Its judging (`flow/judge.sh dma_engine full stock`) was the first of any routed DMA engine layout, and it
stopped three times. Two of the stops were faults of the block's sign-off configuration, mended in 1542043 and
135043e. The third is open.

| Judging step | First run | After the fixes |
|---|---|---|
| Workload on the routed netlist, func and single | FAIL, `bus_timeout during a bus reset at 882` | BENCH PASS in both modes |
| Sign-off power | ERROR, `macro fakeram7_128x64 has no behavioural model` | PASS, 4.70 mW at the workload |
| Sign-off power, bench build | ERROR, `Can't find definition of scope/variable: 'u_register_port'` | PASS |
| Enable table, mode func | not reached | FAIL, below |

The clone was made before the bench followed the second reset stage, so its workload still required `bus_timeout`
low from the fall of `rst_bus_n`, where the specification now drops it at F2. With main's bench at 8a0a6cb,
`flow/activity/run.sh` passes the workload on this netlist in both modes at 880 ps. Sign-off's power group
simulates the SRAM, which the kit gives as a black box, so the configuration now names the bench's own model of
it. Sign-off builds the bench of the design description on the routed netlist, where the crossing checks cannot
bind to the engine's internal names, so the description now leaves them out, as the compute tile's does and as the
workload annotation does. The project's own bench runs keep every crossing check.

The judging then stops at the enable table:

```
enable_table: the clock pin u_queue_access.u_fetch_order.last_q[2]$_DFF_PN0_/CLK below u_queue_access.u_fetch_order.clock_gate_79 has no arrival
```

That register is clocked through a tree buffer of `clock_gate_36`
(`clkbuf_1_1__f_u_queue_access.u_fetch_order.clock_gate_36`), and it also starts mode single's worst setup path in sign-off (-322.7 ps into a channel's `requested_q`). Why the
walk from `clock_gate_79` reaches it and why mode func gives it no arrival was not traced, so this variant has no
figures file and no enable table.

Sign-off's verdict on the variant (`build/signoff/dma_engine_full_stock.log` in the clone) is FAIL, with 7 groups
passed and slack, clocks, electrical and sdc failed:

```
fail slew/func/SS: 625 pins over; worst _13416_/A 2.559 ns (at most 0.32), _13420_/A 2.559 ns (at most 0.32)
fail setup/func/SS: -0.21153 ns (at least 0), u_request_fifo.u_write.u_read_pointer_sync.q[1]$_SDFF_PP0_/Q to u_engines.g_channel[7].u_channel.state_q[0]$_DFFE_PN0P_/D; 1105 of 5026 endpoints miss
fail hold/func/SS: -0.13395 ns (at least 0), u_register_port.u_timeout_limit.q[2]$_DFF_PN0_/QN to u_timeout.flag$_DFFE_PN0P_/D; 32 of 4922 endpoints miss
fail recovery/func/SS: -0.032524 ns (at least 0), u_bus_edge_reset_tree.g_copy[0].u_copy.reset_copy_n$_DFF_P_/Q to u_timeout.wait_stage_q$_DFFE_PN0P_/RESETN
fail port_skew/single/SS/clk_bus: 0.19467 ns (at most 0.044), ...; 1707 of 1707 port registers over
```

The start lies 7.3% inside the window by design, and the tree lost timing on the earlier start ("Tree setting of the
DMA engine start"), but these setup misses were not traced. Sign-off takes port skew and port delays of mode single
against the mean over every clk_bus register, which in that mode spans both sides' trees, as its port checks do on
the compute tile, and no per-tree check was run on this variant. The slew of 2.5 ns at 625 pins, the hold misses on
the timeout and the recovery miss at the timeout's stage register were not traced either. `signoff/pending` has no row for the DMA engine, so none of these is excused.

![routed stock variant, each gate's registers in a colour of their own, SRAMs grey](first_judging.png)
