# Compute tile start

The start is the stock flow's detailed placement of the full compute tile (8 x 8 MACs, 8 weight and 4 activation
banks, 4 layers), from `make start TILE_CONFIG=full` at commit af64ff3, whose inputs are frozen in `freeze.sha256`
beside this record. It replaces the first start ("Compute tile start (superseded)" in `first/`), for the reasons
given there. What changed in the inputs:

| Change | Where |
|---|---|
| Host-mode bank access: host bank registers, a four-phase handshake, access registers in the core domain that drive the banks in mode host | RTL, "Host-mode bank access" |
| Core reset reaches each unit through a registered copy (sequencer, banks, each row) | RTL, "Resets" |
| Busy to the host registered before its synchronizer | RTL |
| Every crossing excepted in both modes, by register pattern in mode host, with a bench check for each | SDCs, bench, "Configuration crossing" |
| Port delays from the mean arrival of the interface's own tree | SDCs, "Ports" |
| Fanout limit of 32 | SDCs, limits |
| Repair at floorplan, placement, after the tree and after global route times both modes | flow, "The stock flow" |
| `test_en` buffered by the placement repair | flow |
| Host ports on the top edge, load and result ports on the bottom, bank access registers fixed by the top edge | flow, "Floorplan" |
| Periods 870 ps (clk_core) and 875 ps (clk_host), from 835 and 840 | SDCs |

After the start was made, regate's retiming on it showed a host-mode hold miss of -319 ps from the host's bank
command register into the enable of the bank access data register's clock gate, a crossing that `host.sdc` had not
excepted. The exception now names the access registers' clock gates too (commit after 65e95cb), and sign-off's early
checks on the reduced start pass with it (620 excepted endpoints, from 618). That is a change to a frozen input, so
the manifest holds the new `host.sdc` and the start was made again from it at 102c9e1. Its netlist and its
`3_place.odb` came out byte for byte the same as before (md5 1a7f4eda of the database), since no repair before the
tree looks at hold, so the figures below stand for both. The continuation's repairs after the tree do see the
exception, so every variant is run again. The build folder was later lost with its machine, and `make start
TILE_CONFIG=full NUM_CORES=13` at 237c765 made the start again on a new machine in 7 minutes 20 seconds, byte for
byte the same (md5 1a7f4eda), with the owner's split of it the same as before too (md5 70c725bf). The build folder was lost once more, and `make start TILE_CONFIG=full NUM_CORES=13` at a189907 made the
start again in about 16 minutes, byte for byte the same (md5 1a7f4eda), with the owner's corrected split the same as
before (md5 73ffd0ff). The stock runs in "Compute tile baselines in both modes" were made before
the fix, with the flow's host-mode hold repair padding that one path, and judged with the corrected constraints.

## Figures

Measured by `flow/start_report.tcl` on `3_place.odb` with placement parasitics, ideal clocks, the slow corner and
5% early and late derates.

| Figure | Value |
|---|---|
| Cells (taps and end caps aside) | 58,686 |
| Standard-cell area | 7,308.9 um2 |
| Core | 134 x 138 um (18,440.8 um2) |
| Utilization | 63.9% |
| Clock gates | 252 (52 at depth 1, 8 at depth 2, 192 at depth 3) |
| Register fanout of a gate | 1 to 54, median 16 |
| clk_core period, func WNS | 870 ps, -62.4 ps (-7.2%) |
| clk_host period, host WNS | 875 ps, -57.4 ps (-6.6%) |
| Worst endpoint, both modes | a MAC product register (`u_array.g_row[6].u_row.g_column[1].u_mac.u_product.product_q[12]`) |

Sign-off's early checks on this start (`signoff run ... --early`, `build/signoff/early_full`) pass placement,
exceptions, constrained and sdc in both modes: 14,627 timed endpoints, 24 exceptions covering 1,106 endpoints.
Every crossing and its exception is listed in the specification's "Configuration crossing" table. In mode func
the exceptions run between clk_core and clk_host. In mode host they name the registers at both ends (`host.sdc`,
"Crossings between the host and core trees"), and sign-off notes them as false paths inside one clock, which the
bench's crossing checks back.

## How the window was reached

The window is -10% to -5% of each mode's period. Runs 1 to 6 are the first start's.

| Run | Flow | Periods (ps) | Cells | Utilization | WNS func | WNS host | Outcome |
|---|---|---|---|---|---|---|---|
| 7a | first flow (func repair only), new RTL and SDCs | 835 / 840 | 63,169 | 67.1% | -72.5 | -67.5 | trial only, flow not final |
| 7b | new flow | 835 / 840 | 63,034 | 67.0% | -101.6 | -96.6 | out of window |
| 8 | new flow | 870 / 875 | 58,686 | 63.9% | -62.4 | -57.4 | in window, frozen |

With repair in both modes, run 7b ended 29 ps worse than the trial at the same periods, on the same kind of MAC
product path. The periods were lengthened by 35 ps in step, and the repair then added about 4,300 fewer cells.
The core was kept, since utilization stayed inside 60 to 70%.

## Null edits

The reruns' null edits (seeds 2, 3 and 4; 160 flip-flops stepped one or two sites, mean displacement about 0.09
um) were judged at this start by `flow/null_edit_check.tcl` (`null_edits.txt`). Setup WNS moved by at most 0.001
ps, TNS by at most 0.46 ps and wirelength by at most 0.016%, in both modes, inside the guard of 2 ps and 0.1%.

![start placement, each gate's registers in a colour of their own](start.png)

## Reduced configuration

CI takes the reduced tile to its start with the same flow and settings. Its WNS is not held to the window.
