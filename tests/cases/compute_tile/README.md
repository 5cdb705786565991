# Compute tile

The compute tile is a MAC array of `ROWS` × `COLS` cells fed by `WBANKS` weight and `ABANKS` activation SRAMs (`fakeram7_256x32`). A host writes each layer's configuration over a register port on `clk_host`, commits it to the core, and starts a run. For every layer the core clears its accumulators, streams one weight word and one activation word per step through the pipeline (SRAM, read data register, operand registers, product register, accumulator), and then presents every active row and column on the result port in ascending order.

| Configuration | ROWS | COLS | WBANKS | ABANKS | LAYERS |
|---|---|---|---|---|---|
| full (default) | 8 | 8 | 8 | 4 | 4 |
| reduced | 2 | 2 | 1 | 1 | 2 |
| one more layer | 8 | 8 | 8 | 4 | 5 |

Row `r` takes byte `(r / WBANKS) % 4` of weight bank `r % WBANKS`, and column `c` takes byte `c % 4` of activation bank `(abank + c / 4) % ABANKS`. Accumulators are 24 bits wide and wrap.

## Clocks and resets

The core domain runs on `clk_core` when `host_mode` is 0 and on `clk_host` when it is 1. The mux is the kit inverter `u_clock_mux_inv` and the AO22 cell `u_clock_mux`. The register `clk_div_q` divides `clk_host` by two and drives the buffer `u_clock_div_buf`, whose output clocks the two status counters. Events reach those counters through registers that change only on the `clk_host` edges where the divided clock falls, so each counter sees a settled value on its rising edge.

Each reset is taken asynchronously by the first register of a synchronizer, and a second register cleared with it releases the reset on the second edge. The core synchronizer feeds `u_core_reset_tree`, which holds a registered copy of the reset for the sequencer, for the banks with the bank access, and for each MAC row. The copies keep each reset net to a few hundred pins, where one net to all of the core's reset pins missed recovery. Each copy has no clear and takes the reset from a synchronizer register of its own, so the core enters reset on the second core edge after `rst_core_n` falls and leaves it on the third after it rises, with every group on the same edge, and no term that the core feeds to a register without reset, a gate enable or an SRAM changes between edges. On the host side `u_host_reset_copy` and `u_core_reset_host_copy` do the same for the port, the transfer registers and everything that follows the core reset, so the host port takes either reset on the second `clk_host` edge and leaves it on the third. The divider, the status counters and the interrupt take `u_host_reset_copy` too, and the read data register has no clear, so every host output changes only just after a `clk_host` edge, and a read taken on the first two edges of a host reset returns the register's value. A port carries out whole every transfer that it takes on the first two edges after a reset falls, also when both resets fall together and stay low together across four `clk_host` edges or fewer, and it takes its first transfer in the cycle after its reset ends. Where both stay low together across seven `clk_host` edges or more, a power-up reset, the host side clears the transfer registers at once, so a request that powered up set, or one that the port took, is not carried out. The core's synchronizers of those requests are released eight core edges after its copies, since that clear can land on the last edges before the host's copies are released, when the core may already be out of reset. Configuration, commits, starts, completions and bank accesses cross between the domains over four-phase handshakes with two-flop synchronizers. Every synchronizer register is named `sync_q`.

A host reset alone clears the host registers, bank registers included, and leaves the core running. The commit and start requests and the configuration they carry are cleared synchronously, and only once no transfer is pending, also while the core is in reset, so the core loads either the old or the new configuration in full. A core reset alone clears the sequencer, the shadows, the accumulators, the result port and the bank access registers other than `data_q`, and the host port then refuses writes to the control, commit and bank command registers. SRAM contents survive both resets.

## Registers

| Address | Name | Access | Contents |
|---|---|---|---|
| 0x00 | control | read, write | bit 0 start, bits 11:8 layer count. A write clears `host_irq`, and a write with bit 0 set starts a run |
| 0x01 | status | read | bit 0 busy, bit 1 core in reset, bit 2 `host_irq`, bit 3 transfer pending (commit, start or bank access), bits 15:8 runs completed, bits 31:16 accesses accepted |
| 0x02 | commit | write | copies every layer's configuration into the core's shadows |
| 0x03 | bank command | read, write | bits 3:0 bank, bits 15:8 word address, bit 16 write. A write starts a bank access in mode host |
| 0x04 | bank write data | read, write | the word for the next bank write |
| 0x05 | bank read data | read | the word of the last bank read |
| 0x10 + 4l | layer l masks | read, write | bits 7:0 row mask, bits 15:8 column mask |
| 0x11 + 4l | layer l geometry | read, write | bits 7:0 weight base, bits 15:8 activation base, bits 23:16 length − 1, bits 27:24 activation bank |

A run covers the first `min(count, LAYERS)` layers. Unused mask bits read as zero. Writes to the control, commit and layer registers are refused (`host_ready` low) while a commit, start or bank access is in flight or a host reset's clear is pending.

## Bank access

In mode host the host reaches every SRAM bank through `u_bank_access`. A write to bank command crosses to the core over a four-phase handshake, and on the synchronized request the access registers load the command and the write data. They enable the selected bank for one cycle, and a read then loads the SRAM's word into the access data register and raises the acknowledge. The host copies the word into bank read data. Banks are numbered as on the load port. `host_mode` selects the access registers in place of the load port and the sequencer at every bank, so in mode host `load_ready` stays low and a run computes on the last word that the host read from each bank.

| Register | Netlist name | Width | Use |
|---|---|---|---|
| `enable_q` | `u_bank_access.bank_enable[b]` | banks | enable of bank b for one cycle |
| `bank_q` | `u_bank_access.bank_q[i]` | 4 | bank of the access |
| `write_q` | `u_bank_access.bank_write` | 1 | write or read |
| `address_q` | `u_bank_access.bank_address[i]` | 8 | word address |
| `data_q` | `u_bank_access.bank_write_data[i]` | 32 | word to write, or word read |
| `step_q` | `u_bank_access.step_q[i]` | 2 | access steps |
| `acknowledge_q` | `u_bank_access.acknowledge` | 1 | handshake acknowledge |

| Case | Bank command |
|---|---|
| mode host, core idle and out of reset, no transfer in flight | accepted |
| mode func | refused |
| run in progress, core in reset, transfer in flight or host reset clear pending | refused until it ends |
| bank number of WBANKS + ABANKS or more | accepted, selects no bank, and a read returns zero |
| host reset during the access | the access completes, then the bank registers clear |
| core reset during the access | carried out again after the reset |

A read of bank read data waits while an access is in flight.

## Clock gates

Gates on SRAM clock pins and gates that feed other gates are instantiated `ICGx1_ASAP7_75t_R` cells with `SE` on `test_en`. All other gates are inferred by synthesis, one for each enabled register group in its own module.

| Gate | Instance | Enable |
|---|---|---|
| array | `u_array.u_array_gate` | a layer is clearing, computing or flushing |
| row | `u_array.g_row[r].u_row.u_row_gate` | row active and its pipeline holds data or is clearing |
| operands, product, accumulator | `mac_operands`, `mac_product`, `mac_accumulator` in `g_row[r].u_row.g_column[c].u_mac` | stage valid and column active |
| SRAM clock | `g_weight_bank[b].u_bank.u_sram_gate`, `g_activation_bank[b].u_bank.u_sram_gate` | bank read or written this cycle |
| read data | `bank_read_register` in each bank | read issued in the previous cycle |
| bank access | `u_bank_access` | command load, and data load on a write command or a read's word |
| host bank | `u_host.u_bank_command`, `u_host.u_bank_data`, `u_host.u_bank_read` | host write to that register, or a read's word |
| layer shadow | `u_sequencer.g_layer[l].u_layer_shadow` | commit load |
| host layer | `u_host.g_layer[l].u_masks`, `u_host.g_layer[l].u_geometry` | host write to layer l, the same function in both |
| status | `u_host.u_access_counter`, `u_host.u_run_counter` | staged event count not zero |

## Testbench

`bench/run.sh full` or `bench/run.sh reduced`, run from the repository root with plusargs, builds the testbench into `build/tile_rtl/` and runs it. It needs `FLOW_HOME` for the kit's cell and SRAM models. `+period_ns` sets the core period, `+host_period_ns` the host period (1.37 times the core period by default) and `+host_mode=1` selects mode host.

| Run | Checks |
|---|---|
| `+test=workload` | random SRAM contents and layers with different masks and lengths, every result against the model under random `res_ready` stalls, register readback, status counts, `host_irq` |
| `+test=workload +host_mode=1` | the same in mode host, with the SRAMs loaded and sampled through the bank registers and the model computing on the words last read, and a bank command refused during the run |
| `+test=core_reset` | core reset while results flow, with no load or result transfer and no commit or control write accepted during it, and a load and a commit in the first cycle after it |
| `+test=host_reset` | host reset while results flow, with every result still correct, a read taken in the reset's first two edges answered with the register's value, and a write in the first cycle after it |
| `+test=host_reset_transfer` | host reset before and one to seven host cycles after a commit, with the results of the following run matching the old or the new configuration in full |
| `+test=bank_access +host_mode=1` | writes and reads back words of every bank through the bank registers, a bank beyond the last, register readback |
| `+test=bank_core_reset +host_mode=1` | core reset in mid bank traffic, with no bank command accepted during it, every word written read back, and a bank command in the first cycle after it |
| `+test=bank_host_reset +host_mode=1` | host reset in mid bank traffic and zero to seven cycles after a bank write, with the write landing, a read of bank write data in the reset's first two edges answered with the last word written, the bank registers cleared, and a bank command in the first cycle after it |
| `+test=transfer_reset` | core reset falling at five points of a load's cycle and host reset at five points of a commit's cycle and of a read's next cycle, with the ready high on the reset's first two edges, both loads written and no other SRAM word changed, the commit loaded in full, and reads taken at the edge before the fall and on the first two edges answered with the register's value, `host_irq` held until the second |
| `+test=transfer_reset +host_mode=1` | host reset falling at five points of a bank command's cycle and core reset at five points of the cycle before a bank write's SRAM edge, with the ready or enable high on the reset's first edge, the access carried out whole and no other SRAM word changed, and the reads around a host reset as in mode func |
| `+test=overlap_reset` | both resets falling together at 0.1, 0.5, 0.9 and a random fraction of the host period (printed with the seed) into a cycle, so that a commit or a start is taken two edges or one edge before the fall or on the resets' first or second host edge. Then sixteen rounds in which one reset falls after the other, with the take placed the same way against the host reset's fall. The core reset falls 0.05 to 1.95 host periods after or before the host reset, and after the second host edge before the take and less than two host periods after it, so that the port still takes the transfer and the host's copy of the core reset asserts before the acknowledge can have reached the host. The resets rise in either order less than a host period apart (fractions and offsets printed). Both resets are low together across four host edges, the most for which a transfer is carried out, and each transfer is carried out in full: a run after the commit gives the committed layers' results with every row and column active, and the start runs once, with one interrupt and one run counted. Eight more rounds take the transfer at each place with the resets falling together and one after the other, low together across seven to nine host edges, which makes a power-up reset: nothing is carried out, every register reads 0, a write presented from the release is taken in the first cycle after the reset, and a start then completes with no result. Each round prints its count of host edges with both resets low and fails outside these bounds, and ends with a commit and a run checked against the model. Twenty-four more rounds take the transfer at each place with the resets falling together and either first, low together across five or six host edges and rising in either order or together, the first at a random fraction of the host period after the last of those edges, and accept either outcome whole: carried out as in the carry-out rounds, or nothing carried out as in a power-up reset, told apart by a write presented from the release, which the port takes in the first cycle only after a power-up reset, and each round prints its count and its outcome |
| `+test=overlap_reset +host_mode=1` | the same, with the core reset falling less than four host periods after the take, since the core then runs on clk_host, and a bank write taken there, whose new word is read back through the port and found in the SRAM image with no other word changed. In a power-up round the word lands only where the core reset falls more than two host periods after the take, since the core has then written the SRAM before its reset takes hold, and no word changes otherwise. It is refused on a netlist, since it reads the SRAM images |
| `+test=power_up` | the power-up reset that the run begins with, then fourteen power-up resets, one for each set of the commit, start and bank requests, set by name as the second reset falls or once both hold, together with the clear-pending bit, control (start bit and layer count), every layer's masks and geometry and the bank registers. The resets fall and rise in random order and stay low together across seven to ten host edges and at least four `clk_core` edges (printed). No run follows (`host_irq` low, status 0, no result), control, layer and bank registers read 0, the shadows are clear, the SRAM image is unchanged, a write presented from the release is taken in the first cycle after the reset, and a start then completes with no result. It is refused on a netlist, since it sets registers by their RTL names |
| `+test=power_up +host_mode=1` | the same in mode host, where a bank access left over would change the SRAM image |
| `+test=power_up +host_period_ns=2.4`, `+test=power_up +period_ns=2.4 +host_period_ns=1.0` | the same in mode func at the bound of the clock ratio, with either clock's period 2.4 times the other's |

Every run begins with a power-up reset, both resets low together across seven `clk_host` edges and four `clk_core`
edges. With `+verilator+rand+reset+2 +verilator+seed+N` every register without a reset starts from a random value, and
`+test=power_up` then checks the outcome of that first reset from a random power-up before its own rounds. The bench
starts the reset copies released in such a run, because the simulator applies an asynchronous clear only on the edge of
its reset, and a copy that powered up asserted would leave the status counters uncleared, their divided clock being
stopped in reset.

The kit's SRAM model ORs a written word into the stored one, so the bench uses its own model (`bench/fakeram7_256x32.sv`), which stores the word as the macro does. In mode func the workload also checks that a bank command is refused.
