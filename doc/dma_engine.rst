DMA engine
==========

The DMA engine moves blocks of data for eight channels. Software writes chains of descriptors into per-channel
queues held in SRAM and rings a channel's doorbell. The channel fetches each descriptor, splits its move into bursts
of up to eight 64-bit beats, and hands each burst to the bus master, which reads the source over the bus port into
its data buffer and writes the destination from there. When every burst of a descriptor has been answered, the
channel posts a completion, which software reads from the register port.

It is the second test block of ``regate`` and follows the compute tile's conventions ("Specification", section "The
compute tile"). It is written in parameterized SystemVerilog, and every channel, bank, buffer half, FIFO entry and
register group is a module of its own that gates its own registers. The cell counts and areas below are estimates
worked out in this document before the RTL, and the start will replace them with measured figures. The periods are
set from the start ("Periods").

clk_bus clocks the register port and the bus master, and clk_mem clocks the descriptor queues, the channel engines
and the arbiter and completion unit. The two sides meet only at four asynchronous FIFOs, two four-phase handshakes
and the two flush handshakes that keep the FIFOs consistent through a reset of either side. We call a side
*linked* while neither a reset nor a flush handshake holds it, and most of the engine's rules wait for that
("Resets").

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 20 42 10 28

   * - Unit
     - Contents
     - Clock
     - Gating
   * - Register port (``u_register_port``)
     - Control, channel configurations, doorbells, queue staging, status, interrupt, completion read
     - clk_bus
     - For each register group
   * - Bus master (``u_bus_master``)
     - Read request queue of two entries, write request register, a data buffer of 16 × 64 bits in flops in two
       halves of eight beats, tracking of each half and of the responses
     - clk_bus
     - A gate for each buffer half with a gate for each of its entries below it, for each request queue entry and
       for the write data register
   * - Descriptor queues (``g_bank[b].u_bank``)
     - BANKS fakeram7_128x64 banks, two channels to a bank, 32 descriptors of 128 bits per channel, with a bank port
       and a 64-bit read data register
     - clk_mem
     - For each bank, a gate on the SRAM clock pin and one on the read data register
   * - Command stage and queue access (``u_command_stage``, ``u_queue_access``)
     - The register that carries out each command from the bus side, and the access registers of mode ``single``
     - clk_mem
     - For each register group
   * - Channel engines (``u_engines.g_channel[c].u_channel``)
     - Current descriptor, source and destination address generators, byte and row counters, queue head and tail,
       state
     - clk_mem
     - Engine gate, a gate for each channel below it, and the channel's descriptor, source, destination and counter
       groups below that (three levels)
   * - Arbiter and completion (``u_arbiter``, write side of ``u_completion_fifo``)
     - Round-robin burst arbiter, round-robin completion arbiter, completion queue
     - clk_mem
     - For each arbiter's pointer and each completion queue entry
   * - Configuration shadows (``u_shadows``)
     - The mem side's copy of control and of every channel configuration
     - clk_mem
     - For each channel
   * - FIFOs (``u_command_fifo``, ``u_request_fifo``, ``u_response_fifo``, ``u_completion_fifo``)
     - Asynchronous FIFOs with Gray-coded pointers, storage on the writing side
     - both
     - For each entry
   * - Timeout (``u_timeout``)
     - Bus wait counter and its maximum
     - clk_bus_div
     - For each group, fixed objects
   * - Links (``u_bus_link``, ``u_mem_link``)
     - Flush handshakes
     - one each
     - None

The interrupt status is kept in the register port, beside the completion queue's read side, rather than in the
arbiter and completion unit. The interrupt line is a clk_bus output, and a status bit set on the mem side and
cleared by software from the bus side could pulse for a single cycle, which no synchronizer can pass reliably.

Moves
-----

Descriptors
~~~~~~~~~~~

A descriptor is two 64-bit queue words. Addresses are byte addresses and wrap at 2\ :sup:`32`.

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - Word
     - Bits
     - Field
   * - 0
     - 31:0
     - Source address of the first row
   * - 0
     - 63:32
     - Destination address of the first row
   * - 1
     - 15:0
     - Row length in bytes
   * - 1
     - 23:16
     - Row count less one (1 to 256 rows)
   * - 1
     - 31:24
     - Flags. Bit 24 marks the descriptor *silent*, so that it posts no completion when it succeeds. Other bits are
       ignored.
   * - 1
     - 47:32
     - Source stride, the distance in bytes between the starts of consecutive source rows
   * - 1
     - 63:48
     - Destination stride

A descriptor is valid when both addresses and the row length are multiples of 8, the row length is not zero and,
for more than one row, both strides are multiples of 8. Moves are in whole 64-bit words, so the engine has no byte
alignment logic and the bus has no byte strobes. An invalid descriptor completes with a descriptor error and makes
no bus transfer.

Channels
~~~~~~~~

Each channel has a queue of 32 slots, a 6-bit head (the descriptor in hand, or the next one to fetch) and a 6-bit
tail. An index names slot index mod 32, and its sixth bit tells a full ring from an empty one. A doorbell sets the
tail, and the channel then works through the pending descriptors, (tail − head) mod 64 of them, the one in hand
included. A doorbell is taken only if it leaves from 1 to 32 pending while the channel is out of idle, or from 0 to
32 while it is idle, judged against the head and state before the edge at which it would set the tail. Any other
doorbell is ignored. Without the lower bound, a channel working on slot 3 with tail 6 and rung with tail 3 would
find (3 − 4) mod 64 = 63 pending once slot 3 completes, and run two laps of stale slots.

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - State
     - The channel
     - Leaves
   * - idle
     - holds no descriptor
     - to fetch when the channel and the engine are enabled, head ≠ tail and the mem side is linked
   * - fetch
     - reads its descriptor's two words from its bank
     - to move when both are loaded and the descriptor is valid, otherwise to complete with a descriptor error
   * - move
     - issues bursts, one each time the burst arbiter grants it
     - to drain after its last burst, or after the first response that reports an error
   * - drain
     - waits for the responses of its bursts in flight
     - to complete when none is left
   * - complete
     - waits to post its completion
     - to idle once the completion is posted, at once for a silent success, with the head one further on

A channel in move asks for a grant while it has fewer bursts in flight than its limit (one, or two with bit 3 of
its configuration). The burst arbiter grants one channel a cycle, in round-robin order from the channel after the
last one granted, while the request FIFO has room and the mem side is linked. A burst has min(2\ :sup:`code`,
HALF_BEATS, bytes left in the row / 8) beats, where code is the channel's burst code. A burst never spans two rows.
When a row is done, the next one starts at the row's start plus the stride, on each side. A channel takes its burst
code and limit from the shadows at each grant and its enable at each fetch, so a commit in mid-descriptor changes only
later bursts, and a channel or engine disabled in mid-descriptor finishes that descriptor first.

For example, three rows of 64 bytes gathered from 0x1000 with a source stride of 256 into a packed block at 0x8000
(destination stride 64) are words 0x0000_8000_0000_1000 and 0x0040_0100_0002_0040. With burst code 2 the channel
issues six bursts of four beats: 0x1000 to 0x8000, 0x1020 to 0x8020, 0x1100 to 0x8040, 0x1120 to 0x8060, 0x1200 to
0x8080 and 0x1220 to 0x80A0.

Each response takes one burst off the channel's count in flight. The first error it reports becomes the
descriptor's status, and the channel issues no further burst of that descriptor. A response for a channel that is
neither in move nor in drain is dropped. The completion arbiter takes one completion a cycle, in round-robin order
among the channels in complete, while the completion FIFO has room and the mem side is linked.

A channel fetches a descriptor only after the previous one has completed, so every write of a descriptor lands
before any read of the next one on the same channel, and a chain may read what its earlier descriptors wrote. The
order between channels is free. The outcome is undefined where a descriptor's source and destination overlap, or
where a move reads or writes bytes that a move in flight on another channel writes.

Completions
~~~~~~~~~~~

A completion is 11 bits in the queue and is read through the completion register (bit 31 valid, bits 18:16 status,
bits 12:8 slot, bits 2:0 channel). Every descriptor posts exactly one completion unless it is silent and succeeds,
or a mem reset clears its channel first ("Mem reset alone"). A channel posts its completions in slot order, and
completions of different channels interleave freely.

.. list-table::
   :header-rows: 1
   :widths: 12 28 60

   * - Status
     - Name
     - Meaning
   * - 0
     - done
     - Every burst read and written without error
   * - 1
     - read error
     - A source beat reported an error. The burst was not written.
   * - 2
     - write error
     - A write response reported an error
   * - 3
     - descriptor error
     - The descriptor is invalid, and nothing was moved
   * - 4
     - aborted
     - A bus reset ended the move after its first burst was issued

After an error or an abort the destination is undefined, each word holding either its old or its new value. For
the example above, posted to slot 3 of channel 5, the completion register reads 0x8000_0305.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 14 46

   * - Port
     - Direction
     - Width
     - Clock
     - Use
   * - ``clk_bus``
     - in
     - 1
     -
     - Bus and register clock, and the mem side's clock in mode ``single``
   * - ``clk_mem``
     - in
     - 1
     -
     - Mem side's clock in mode ``func``
   * - ``single_mode``
     - in
     - 1
     - static
     - Selects clk_bus for the mem side. Changes only while both resets are low ("Clocks and modes").
   * - ``test_en``
     - in
     - 1
     - static
     - Test enable of every clock gate, low in operation
   * - ``rst_bus_n``
     - in
     - 1
     - async
     - Bus side reset, active low, shared with the memory behind the bus port
   * - ``rst_mem_n``
     - in
     - 1
     - async
     - Mem side reset, active low
   * - ``reg_valid``, ``reg_write``
     - in
     - 1 each
     - clk_bus
     - Register request and its direction
   * - ``reg_addr``
     - in
     - 8
     - clk_bus
     - Register address (one address for each 32-bit register)
   * - ``reg_wdata``
     - in
     - 32
     - clk_bus
     - Write data
   * - ``reg_ready``
     - out
     - 1
     - clk_bus
     - Request accepted in this cycle
   * - ``reg_rvalid``, ``reg_rdata``
     - out
     - 1, 32
     - clk_bus
     - Read data, in the cycle after a read is accepted
   * - ``irq``
     - out
     - 1
     - clk_bus
     - High in every cycle in which an enabled bit of interrupt status is set, the cycles in which a read would
       return it set
   * - ``bus_timeout``
     - out
     - 1
     - clk_bus_div
     - The timeout flag
   * - ``bus_timeout_phase``
     - out
     - 1
     - clk_bus
     - High in the clk_bus cycle that ends with a rising edge of clk_bus_div
   * - ``bus_read_valid``, ``bus_read_ready``
     - out, in
     - 1 each
     - clk_bus
     - Read request channel
   * - ``bus_read_addr``, ``bus_read_beats``
     - out
     - 32, 3
     - clk_bus
     - First beat's address (bits 2:0 zero) and beats less one
   * - ``bus_rdata_valid``, ``bus_rdata_ready``
     - in, out
     - 1 each
     - clk_bus
     - Read data channel
   * - ``bus_rdata``, ``bus_rdata_error``
     - in
     - 64, 1
     - clk_bus
     - A beat and its error flag
   * - ``bus_write_valid``, ``bus_write_ready``
     - out, in
     - 1 each
     - clk_bus
     - Write request channel
   * - ``bus_write_addr``, ``bus_write_beats``
     - out
     - 32, 3
     - clk_bus
     - As for reads
   * - ``bus_wdata_valid``, ``bus_wdata_ready``, ``bus_wdata``
     - out, in, out
     - 1, 1, 64
     - clk_bus
     - Write data channel
   * - ``bus_resp_valid``, ``bus_resp_ready``, ``bus_resp_error``
     - in, out, in
     - 1 each
     - clk_bus
     - Write response channel

A transfer happens in a cycle in which a valid and its ready are both high. Once a valid is high,
it and its payload stay until the transfer, unless the sender is reset. On the bus, each read request is answered
by its beats in request order, and each write request by one response in request order after its last beat. The
bus master sends a write request's beats only after the request has transferred, and all of them before the next
request's. A beat at address a + 8i is the i-th of a burst at a.

The memory behind the bus port is reset by ``rst_bus_n`` too, and a bus reset ends every transaction on the bus. The
memory must take ``rst_bus_n`` as the engine does, through a synchronizer of two stages or more on clk_bus into a
clocked copy, and close every valid and ready on that copy just after F2 of clk_bus ("Resets"). Its valids, readies
and data therefore change only just after clk_bus edges, within the input delays below, through a bus reset as at
any other time. The engine's bus port outputs close at the same edge on its own copies, so at every edge both sides
see the same valids and readies and agree on which transfers happened. Where ``rst_bus_n`` falls inside the window
of F1, either side's copy can assert one edge later, at F3. In the cycle between, the closed side's valids and
readies are low, so no transfer happens on any channel and the two sides still agree.

Every input has an outside delay of 30% of its clock's period, and every output leaves 30% of the period to the
outside. Both count from the mean clock arrival at the registers of the tree that serves the interface, taken as in
the compute tile from the register nearest that mean (``at_tree_mean_arrival``). Minimum delays are 0. No port sits
on the mem side, so both modes give the same budgets, but in mode ``single`` clk_bus also feeds the mem tree below
the clock mux, and the reference must be the bus tree's own mean. ``bus_timeout`` comes from a register on the
divided clock, so its delay is given against clk_bus_div, the generated clock at the divider's buffer. That clock
is internal, so the engine also gives its phase at the boundary. ``bus_timeout_phase`` is high in the clk_bus cycle
that ends with a rising edge of clk_bus_div, and the outside samples ``bus_timeout`` only on the clk_bus edges that
end such a cycle, one divided period after the value was launched. ``reg_ready`` depends on ``reg_addr`` and
``reg_write``, so that path has the 40% of the period left between the two budgets (0.4 × 880 = 352 ps).

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Interface
     - Ports
     - Mode ``func``
     - Mode ``single``
   * - Register port
     - ``reg_*``, ``irq``, ``bus_timeout_phase``
     - clk_bus, bus tree, 30% in and out (0.3 × 880 = 264 ps)
     - clk_bus, bus tree, 30% in and out
   * - Bus port
     - ``bus_*`` apart from ``bus_timeout`` and ``bus_timeout_phase``
     - clk_bus, bus tree, 30% in and out
     - clk_bus, bus tree, 30% in and out
   * - Timeout
     - ``bus_timeout``
     - clk_bus_div, divided tree, 30% of its period (0.3 × 1,760 = 528 ps)
     - clk_bus_div, divided tree, 30% of its period

Registers
---------

.. list-table::
   :header-rows: 1
   :widths: 12 20 10 58

   * - Address
     - Register
     - Access
     - Fields
   * - 0x00
     - control
     - RW
     - Bit 0 enables the engine. Takes effect at the next commit.
   * - 0x01
     - status
     - R
     - Bit 0 mem side linked, bit 1 mem side in reset, bit 2 transfer pending (a commit or queue access in flight,
       or a bus reset's clear waiting), bit 3 mode ``single``, bits 12:8 completions queued
   * - 0x02
     - commit
     - W
     - Any write loads control and every channel configuration into the mem side's shadows
   * - 0x03
     - interrupt status
     - R, W1C
     - Bit 0 a completion is queued (read only), bit 1 bus timeout, bit 2 mem reset seen (set at every clk_bus
       edge at which the mem side is in reset or its flush request is seen). Writing 1 to bit 1 or 2 clears it.
   * - 0x04
     - interrupt enable
     - RW
     - Bits 2:0 let the matching bits of interrupt status raise ``irq``
   * - 0x05
     - completion
     - R
     - The oldest completion, which the read takes off the queue. Reads 0 when the queue is empty.
   * - 0x06
     - timeout limit
     - RW
     - Bits 15:0, in divided-clock cycles. 0 turns the timeout off.
   * - 0x07
     - timeout maximum
     - R, W
     - Bits 15:0, the longest wait seen. Any write clears it.
   * - 0x08, 0x09
     - queue data low, high
     - RW
     - Bits 31:0 and 63:32 of the next queue word
   * - 0x0A
     - queue command
     - RW
     - Bits 2:0 channel, bits 8:4 slot, bit 12 half. A write stores queue data in that word of the channel's queue.
   * - 0x10 + c
     - doorbell c
     - W
     - Bits 5:0 the channel's new tail
   * - 0x18 + c
     - channel c configuration
     - RW
     - Bit 0 enable, bits 2:1 burst code, bit 3 two bursts in flight. Takes effect at the next commit.

Unused addresses, write-only registers and unnamed bits read 0, and writes to unused addresses and unnamed bits are
accepted and dropped. Registers of channels from CHANNELS on read 0, and their doorbells, configurations and queue
commands are accepted and dropped. Every register resets to 0. To post the example descriptor to slot 3 of channel
5, software writes 0x0000_1000, 0x0000_8000 and 0x035 to 0x08, 0x09 and 0x0A, then 0x0002_0040, 0x0040_0100 and
0x1035, and rings the channel with its new tail at 0x15.

The port never refuses a request with an error. A request that it can't take yet waits with ``reg_ready`` low, and
a read is answered only once accepted. Reads wait only for the bus reset.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Register
     - ``reg_ready`` stays low for a write while
   * - Every register
     - the bus side is in reset (from F2 of clk_bus)
   * - control, channel configurations
     - a commit is in flight or a bus reset's clear is pending
   * - commit
     - the mem side is not linked, a commit is in flight, or a clear is pending
   * - queue data low and high
     - a queue access is in flight or a clear is pending
   * - queue command
     - the mem side is not linked or a clear is pending, and in addition the command FIFO is full in mode ``func``
       or a queue access is in flight in mode ``single``
   * - doorbells
     - the mem side is not linked or the command FIFO is full, and in mode ``single`` also while a queue access is
       in flight
   * - status, interrupt, completion, timeout
     - only the bus reset

A commit or a queue access is in flight from the write that starts it until the bus side sees the mem side's
acknowledge fall, and its held registers stay still for all of that time.

While the bus side is stopped by a flush ("Flush handshakes"), the register port shows the completion queue as
empty. The completion register reads 0 and pops nothing, status bits 12:8 read 0 and interrupt status bit 0 is
clear. The bus side's own completion pointer is not cleared until late in the flush, and its copy of the mem
side's pointer is held at zero, so a count taken from them would be wrong. A read pointer left at 5 with an empty
queue would show 27 completions queued and return, twice, an entry read 16 completions before.

Descriptor queues
-----------------

Bank b holds channels 2b and 2b + 1. A bank's word address is {channel bit 0, slot, half}, so a channel has 64
words and the bank's 128 words hold two channels of 32 descriptors. The example's words go to words 0x46 and 0x47
of bank 2. Each bank's SRAM clock pin has 1.345 pJ of internal energy an edge in its Liberty, like the compute tile's
SRAM, and the clock-power measure reports it apart in the same way.

The kit gives the SRAM's pins and their timing but no function, so the RTL and the bench's model of it both follow
the table below. The Liberty gives ``rd_out`` 218 ps after the rising edge of ``clk``.

.. list-table::
   :header-rows: 1
   :widths: 18 10 72

   * - Pin
     - Width
     - Use
   * - ``clk``
     - 1
     - From ``u_sram_gate``, which opens in the cycle of an access
   * - ``ce_in``
     - 1
     - High in the cycle of an access, the same signal as the SRAM gate's enable
   * - ``we_in``
     - 1
     - High to write, low to read
   * - ``addr_in``
     - 7
     - {channel bit 0, slot, half}
   * - ``wd_in``
     - 64
     - The word to write
   * - ``rd_out``
     - 64
     - The word at ``addr_in``, loaded at every edge with ``ce_in`` high. On a write edge it is the old word, which
       the read data register never takes.

In mode ``func`` every command from the register port comes through the command FIFO. The command stage takes one
entry a cycle. A queue word goes to its bank port, which writes it in the next cycle, and a doorbell sets its
channel's tail on the next edge. Both pass through the same FIFO in the order in which they were accepted, so a
doorbell never overtakes the words of its descriptors.

Each bank port makes at most one access a cycle. The command stage's write goes first, then the fetch reads of its
two channels in turn, half 0 before half 1. The SRAM gate opens in the cycle of the access, the SRAM is clocked on the
edge that ends it, and the read data register loads the word on the next edge. A channel loads its source and
destination generators from word 0 and its descriptor and counter groups from word 1, from the read data register,
on the edge after that. A fetch whose reads are granted in cycles n and n + 1 can therefore have its first burst
granted in cycle n + 4.

Queue access in mode single
~~~~~~~~~~~~~~~~~~~~~~~~~~~

In mode ``single`` the register port writes the queues directly. A queue command crosses to the access unit
(``u_queue_access``) over a four-phase handshake like the compute tile's bank access. The unit synchronizes the
request, loads its access registers from queue data and queue command (which the handshake holds still) on the next
edge, writes the bank on the edge after, and raises its acknowledge on that edge. The register port sees the
acknowledge, drops its request, and the unit drops its acknowledge when it sees the request fall.

``single_mode`` selects the access registers in place of the bank ports at every bank, for the enable, write,
address and data, so in mode ``single`` every bank is reached from the access unit alone. The fetch reads go
through the unit too. It takes one access a cycle, a new register-port write first, and otherwise one bank port's
fetch read in round-robin order over the banks. A fetch word arrives one cycle later than in mode ``func``. A
bank's SRAM gate therefore takes its enable from the bank ports next to the SRAMs in mode ``func`` and from the
access registers by the register port's edge in mode ``single``, so a clone placed toward one driver costs slack in
the other mode.

.. list-table::
   :header-rows: 1
   :widths: 18 34 8 40

   * - Register
     - Netlist name
     - Width
     - Use
   * - enable
     - ``u_queue_access.bank_enable[b]``
     - BANKS
     - Bank b is accessed in the next cycle
   * - write
     - ``u_queue_access.access_write``
     - 1
     - Write when set, fetch read when clear
   * - address
     - ``u_queue_access.access_address[i]``
     - 7
     - Word address in the bank
   * - data
     - ``u_queue_access.access_data[i]``
     - 64
     - The word to write
   * - step
     - ``u_queue_access.step_q[i]``
     - 2
     - Steps of the register-port write
   * - acknowledge
     - ``u_queue_access.acknowledge``
     - 1
     - Mem side of the handshake

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - Mode ``single``, linked, no queue access in flight
     - The command is accepted and the word written
   * - Mode ``func``
     - The command goes through the command FIFO, and the access unit stays idle
   * - A queue access in flight
     - Queue command, queue data and doorbells wait
   * - Bus reset during a queue access
     - The access completes, then queue data and queue command clear
   * - Mem reset during a queue access
     - The request stays up, and the unit carries out the write once the mem side is out of reset

Bus master
----------

The bus master takes a burst off the request FIFO whenever its read request queue has a free entry. The queue's
first entry drives the read request channel, and it presents its request only when a buffer half is free, which it
holds for that burst from then on. ``bus_rdata_ready`` is high whenever the bus side is out of reset, since every
beat has its place reserved. Beats fill the half in order. After the last beat the half waits in order for the
write request register, which presents the write with the destination and beat count from the half's tracking,
then sends the half's beats through the write data register. The write response frees the half and pushes a
response (channel and status) into the response FIFO. ``bus_resp_ready`` is low while that FIFO is full. A burst
with a read error is not written. It keeps its place in the order and pushes its response when it reaches the head.
Responses therefore leave in burst order, and at most two bursts are on the bus, one in each half.

A half is held from its read request to its write response. With a memory that answers in the next cycle, a burst
of b beats holds its half for at least 2b + 3 bus cycles (read request, b read beats, write request, b write beats,
response), so the two halves carry at most 2 / (2b + 3) bursts a cycle, 0.4 for single-beat bursts and 0.84 beats a
cycle for eight-beat bursts.

The timeout counter runs on the divided clock, which rises on every second clk_bus edge. Its events are staged on
the clk_bus edges at which the divided clock falls ("Clocks and modes"), so at each of its edges the counter sees
the two clk_bus cycles that end at the falling edge before it. It counts up to the limit when in both of those
cycles the bus master had a transaction on the bus (from presenting a request to its last read beat or its write
response) and saw no transfer on any bus channel, and otherwise clears. The timeout flag is set only at the edge at
which the count first reaches a non-zero limit, and then drives ``bus_timeout`` and interrupt status bit 1 until
software clears it. It is not set again while the count stays at the limit. The maximum register keeps the largest
count. A clear of either from the register port takes effect on the next edge of the divided clock and wins over a
set or an update at that edge. A timeout reports a stuck bus and ends no transaction.

For example, take a limit of 10 and clk_bus edges numbered so that the divided clock rises on the even ones. The
count stands at 9 after edge 18, and the first beat of a stalled read transfers at edge 20. The counter at edge 20
sees the cycles ending at edges 18 and 19, so it counts to 10 and sets the flag, and the maximum reads 10. It sees
the beat at edge 22 and clears.

Clocks and modes
----------------

ASAP7 has no mux cell, so the mem side's clock comes from an AO22 with an inverter on its select (``u_clock_mux``,
``u_clock_mux_inv``), both dont_touch and steered by ``single_mode``, which each mode's SDC holds by case analysis.

.. list-table::
   :header-rows: 1
   :widths: 12 12 20 28 28

   * - Mode
     - ``single_mode``
     - Mem side's clock
     - Bank controls
     - Queue words from the register port
   * - ``func``
     - 0
     - clk_mem
     - Bank ports and command stage
     - Through the command FIFO
   * - ``single``
     - 1
     - clk_bus, through the mux
     - Access registers
     - Through the access handshake

We call the second mode ``single`` because the whole engine runs on one clock in it. In mode ``func`` the two clocks
are asynchronous. In mode ``single`` the mem tree hangs below the mux and reaches its registers most of a period
after the bus tree. Every path between the two trees is a crossing of mode ``func`` and is constrained the same way,
so its timing does not follow the depth of the mem tree.

``single_mode`` may change only while both resets are low, and must then stay steady for at least four edges of
each clock before either reset rises. A change while the engine runs can give the mem tree a runt pulse at the mux,
and it switches the banks to their other source in the middle of a fetch, after which the channel waits forever
for its word.

A divide-by-two clock from clk_bus clocks the timeout. Its register ``clk_div_q`` drives the buffer
``u_clock_div_buf``, and the generated clock clk_bus_div is defined on the buffer's output. Events for the timeout
are staged on the clk_bus edges where the divided clock falls, so its registers always sample a settled value. The
gates below it are fixed objects. A clk_bus register beside the divider, ``timeout_phase_q``, takes the divider's
value at every clk_bus edge and drives ``bus_timeout_phase``, so it is high in each cycle that ends with a rising
edge of clk_bus_div. The bus reset sets it, because the divider rises at the first edge after the reset.

Both modes set a clock uncertainty of 20 ps for setup and 10 ps for hold, 5% early and late derates, and 10% on the
SRAMs, which have a typical view only. Every crossing has no hold check and a bound without clock latency. A Gray
pointer's path, from its register to the first flop of its synchronizer, is bounded by the shorter of the two
periods, so that the skew between its bits stays below a period of the clock that moves it and at most one step is
in flight. With a bound of the capturing period, a command FIFO write pointer moving from 000 to 001 and 011 on two
bus edges 935 ps apart, with bit 0 routed in 1,200 ps and bit 1 in 50 ps, could be sampled as 010, the Gray code of
3, by a clk_mem at 1.5 × 935 = 1,402.5 ps (the slowest that the FIFO depths allow) at any edge from 985 to 1,200 ps
after the first bus edge. The mem side would then pop an entry not yet written. Every other crossing (a held entry,
held handshake data, a request or an acknowledge) is bounded by one period of its capturing clock, as the crossing
list gives. In mode ``func`` these exceptions run between the clocks, clk_bus to clk_mem bounded by clk_mem's
period, and clk_mem to clk_bus and clk_bus_div bounded by clk_bus's, also where clk_bus_div captures. In mode
``single`` both ends run on clk_bus, so each exception names the registers at its ends as in the crossing list, and
the testbench asserts in every run what makes it safe. Both reset inputs are bounded the same way, by the shorter
period in mode ``func`` and by clk_bus's in mode ``single``.

Crossings
---------

FIFOs
~~~~~

Each FIFO keeps its storage on the writing side and a binary and a Gray-coded pointer on each side, one bit wider
than the depth needs. Each side samples the other's Gray pointer through a two-flop synchronizer of its own. The
read side uses an entry only by loading it into its stage register, so each FIFO's data reaches one register group.
Neither the pointers nor the storage take a reset. The pointers are cleared only by the flush handshakes, on each
side once the other side has stopped ("Resets"), and an entry changes only when it is written, so the reading side
never samples an entry that a reset is clearing. Every depth is a power of two, so the pointers wrap with a one-bit
step.

An entry written at a writer edge is seen by the reader at most three reader edges later, and a slot popped at a
reader edge is seen free by the writer at most three writer edges later. With the writer's own edge, a slot can be
written again at most 3 T\ :sub:`r` + 4 T\ :sub:`w` after it was last written. A FIFO that never holds up a flow of
ρ entries per bus cycle therefore needs ρ (3 T\ :sub:`r` + 4 T\ :sub:`w`) / T\ :sub:`bus` entries. The depths below
hold for clk_mem's period between 2/3 and 3/2 of clk_bus's, so the round trip is at most 9 bus cycles when the mem
side writes and 8.5 when it reads.

.. list-table::
   :header-rows: 1
   :widths: 14 16 26 8 36

   * - FIFO
     - Direction
     - Entry
     - Depth
     - Rate and depth
   * - command
     - clk_bus to clk_mem
     - kind, channel, slot, half and a 64-bit word (74 bits). A doorbell carries its tail in the word.
     - 4
     - A descriptor is six register writes for two entries, and its doorbell one more, so at most 3 entries come
       in 7 bus cycles, and 0.43 × 8.5 = 3.6. Doorbells written back to back wait a few cycles.
   * - request
     - clk_mem to clk_bus
     - channel, source and destination bits 31:3, beats less one (64 bits)
     - 4
     - The bus master takes at most 0.4 bursts a cycle, and 0.4 × 9 = 3.6
   * - response
     - clk_bus to clk_mem
     - channel and status (5 bits)
     - 4
     - One response a burst, 0.4 × 8.5 = 3.4
   * - completion
     - clk_mem to clk_bus
     - channel, slot and status (11 bits)
     - 16
     - Moving descriptors post at most one completion a burst, and 0.4 × 9 = 3.6. The queue holds two
       completions a channel (2 × CHANNELS), so at that rate a reader can take 40 bus cycles to answer before a
       channel waits. Invalid descriptors complete with no burst, up to one a mem cycle, which is 1.5 a bus cycle
       with clk_mem's period at 2/3 of clk_bus's and fills the queue in about 11 bus cycles. The aborted
       completions after a bus reset come the same way. Only channels in complete wait.

At most two bursts a channel are in flight, 16 in all, against room for 12 between the request FIFO, the read queue,
the halves and the response FIFO. When that room is taken the arbiter grants nothing until a response frees some.
The mem side takes a response every cycle and every half is freed by its own write response, so no burst waits on
one behind it and the engine cannot deadlock. A full completion FIFO holds up only channels in complete, which have
nothing in flight.

Crossing list
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 26 26 20 12 16

   * - From
     - To
     - Kind
     - Bound
     - Check
   * - ``u_command_fifo.u_write`` pointer (bus)
     - ``u_command_fifo.u_read.u_write_pointer_sync`` (mem)
     - Gray pointer, two flops
     - Shorter period
     - ``command_fifo``
   * - ``u_command_fifo.u_write.g_entry[e]`` (bus)
     - ``u_command_stage`` (mem)
     - Entry held from push to pop
     - Capturing period
     - ``command_fifo``
   * - ``u_command_fifo.u_read`` pointer (mem)
     - ``u_command_fifo.u_write.u_read_pointer_sync`` (bus)
     - Gray pointer
     - Shorter period
     - ``command_fifo``
   * - ``u_request_fifo.u_write`` pointer (mem)
     - ``u_request_fifo.u_read.u_write_pointer_sync`` (bus)
     - Gray pointer
     - Shorter period
     - ``request_fifo``
   * - ``u_request_fifo.u_write.g_entry[e]`` (mem)
     - ``u_bus_master.u_read_queue`` (bus)
     - Entry held
     - Capturing period
     - ``request_fifo``
   * - ``u_request_fifo.u_read`` pointer (bus)
     - ``u_request_fifo.u_write.u_read_pointer_sync`` (mem)
     - Gray pointer
     - Shorter period
     - ``request_fifo``
   * - ``u_response_fifo.u_write`` pointer (bus)
     - ``u_response_fifo.u_read.u_write_pointer_sync`` (mem)
     - Gray pointer
     - Shorter period
     - ``response_fifo``
   * - ``u_response_fifo.u_write.g_entry[e]`` (bus)
     - ``u_response_stage`` (mem)
     - Entry held
     - Capturing period
     - ``response_fifo``
   * - ``u_response_fifo.u_read`` pointer (mem)
     - ``u_response_fifo.u_write.u_read_pointer_sync`` (bus)
     - Gray pointer
     - Shorter period
     - ``response_fifo``
   * - ``u_completion_fifo.u_write`` pointer (mem)
     - ``u_completion_fifo.u_read.u_write_pointer_sync`` (bus)
     - Gray pointer
     - Shorter period
     - ``completion_fifo``
   * - ``u_completion_fifo.u_write.g_entry[e]`` (mem)
     - ``u_register_port.u_read_data`` (bus)
     - Entry held
     - Capturing period
     - ``completion_fifo``
   * - ``u_completion_fifo.u_read`` pointer (bus)
     - ``u_completion_fifo.u_write.u_read_pointer_sync`` (mem)
     - Gray pointer
     - Shorter period
     - ``completion_fifo``
   * - ``u_register_port`` commit request
     - ``u_shadows.u_commit_sync``
     - Two flops, held until answered
     - Capturing period
     - ``commit``
   * - ``u_register_port.u_control``, ``g_channel_config[c]``
     - ``u_shadows``
     - Held by the commit handshake
     - Capturing period
     - ``commit``
   * - ``u_shadows.acknowledge``
     - ``u_register_port.u_commit_acknowledge_sync``
     - Two flops, held until answered
     - Capturing period
     - ``commit``
   * - ``u_register_port`` access request
     - ``u_queue_access.u_request_sync``
     - Two flops, held until answered
     - Capturing period
     - ``queue_access``
   * - ``u_register_port.u_queue_data_low``, ``u_queue_data_high``, ``u_queue_command``
     - ``u_queue_access`` registers
     - Held by the access handshake
     - Capturing period
     - ``queue_access``
   * - ``u_queue_access.acknowledge``
     - ``u_register_port.u_access_acknowledge_sync``
     - Two flops, held until answered
     - Capturing period
     - ``queue_access``
   * - ``u_bus_link`` request and acknowledge
     - ``u_mem_link.u_bus_request_sync``, ``u_mem_link.u_acknowledge_sync``
     - Two flops, held until answered
     - Capturing period
     - ``bus_flush``, ``mem_flush``
   * - ``u_mem_link`` request and acknowledge
     - ``u_bus_link.u_mem_request_sync``, ``u_bus_link.u_acknowledge_sync``
     - Two flops, held until answered
     - Capturing period
     - ``mem_flush``, ``bus_flush``

These are all the paths between the two sides. In mode ``single`` both periods in the bound are clk_bus's. The
start records every path between the bus tree and the mem tree in mode ``single``, and any path not in the list is
a fault of the RTL. The commit handshake works as the compute tile's ("Specification", section "Configuration
crossing"), except that the shadows load once for each request, at the rising edge of the synchronized request,
whatever the channels are doing. A level enable would load them again on every edge until the request falls, and
a control write made after that could be loaded without a commit. The timeout's paths between clk_bus and
clk_bus_div are synchronous and timed as they are.

Every check runs in every run of the testbench, and ``+crossing_break=NAME`` breaks one of them on purpose to show
that it fires.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Check
     - Asserts
   * - ``command_fifo``, ``request_fifo``, ``response_fifo``, ``completion_fifo``
     - Each Gray pointer changes by one bit or not at all at each edge of its own clock, apart from a clear to
       zero in a flush, which is made only while the other side holds its synchronizer of that pointer at zero.
       Judged on the true pointers, a side never pushes into a full FIFO or pops an empty one, so no entry is lost
       or replayed. An entry does not change from its push until its pop or the flush that discards it. Outside a
       flush, each synchronized pointer is a value that its source held within the last three edges of the
       capturing clock.
   * - ``commit``, ``queue_access``
     - The held data do not change from the request's rise until the bus side sees the acknowledge fall, apart from
       the clear of a power-up reset, which drops the request and clears the data at one edge while the mem side's
       synchronizer of the request is still held in reset. The mem side loads once for each request, while it is up.
       Request and acknowledge each hold every value for at least three edges of the capturing clock, unless a reset
       of the side that holds it ends the value.
   * - ``bus_flush``, ``mem_flush``
     - Request and acknowledge each hold every value for at least three edges of the capturing clock, unless a
       reset of the side that holds it ends the value. The initiating side moves no pointer from its reset until it
       sees the acknowledge, and the answering side holds its pointers at zero from the edge at which it raises its
       acknowledge until it sees the request fall. In a bus flush, every entry pushed into the command FIFO is
       popped before the mem side raises its acknowledge. When both sides are linked again, every FIFO holds
       between zero and its depth of entries by its true pointers.

Resets
------

Each side has its own reset, asserted asynchronously and released through a two-flop synchronizer on its own clock
(``u_bus_reset_sync``, ``u_mem_reset_sync``). Each synchronizer feeds a reset tree of registered copies, as in the
compute tile. The bus side has one copy for the register port with the bus link and one for the bus master. The mem side
has one for each channel, one for the banks with the command stage and the access unit, and one for the arbiter, the
shadows and the mem link. A side therefore leaves reset on the third edge of its clock after its reset input rises (B3
or M3 below, Bn being the n-th clk_bus edge after the rise). ``rst_mem_n`` is also synchronized to clk_bus
(``u_mem_reset_bus_sync``) into one clocked copy, which the register port takes. It asserts at F2 of clk_bus and is
released at the third clk_bus edge after ``rst_mem_n`` rises. At power-up both resets are low together across at least
seven clk_bus edges and four clk_mem edges ("Power-up reset" below). A reset of one side alone lasts at least one edge
of that side's clock.

A register that no reset clears, a clock gate and an SRAM input capture at a clock edge. A reset term that reached
one through logic and changed close to that edge would leave each bit to settle its own way, for example a command
FIFO pointer that moves while its entry keeps part of the old value. So the rule is that no reset that asserts
between clock edges reaches logic in front of a register, gate or SRAM that it does not clear, and that such logic
sees a reset only through a synchronizer of two stages or more. Every copy above is a register with no clear, and in
front of each stands a synchronizer stage of its own, also with no clear, which samples the synchronizer's first
register. A copy therefore asserts at F2, the second edge of its clock after the reset input falls (F1 being the
first), and is released at the third edge after the reset input rises. A copy that sampled the first register itself
could go metastable whenever the reset fell inside its window and pass that on to the logic behind it, while the
stage has a whole cycle to settle. Where the reset falls inside the window of F1, a stage can miss the fall and its
copy then asserts at F3. The units behind that copy take each step below one edge later, and every rule below holds
with that edge in place of F2.

The master of the register port may take the port's outputs as late as 30% of a period before an edge, so an output
that changed between that point and the edge could show a write as taken that the port drops. Every output of the
register port therefore changes only just after a clk_bus edge. Its pins and its logic close together on the
clocked copies, at F2, and a write is carried out at the edge that takes it, so a transfer lands exactly when
``reg_ready`` was high at that edge. The port still takes requests at F1 and F2, also when the reset fell just before
the edge. A read taken at F2 is answered in the following cycle, since the read data and read valid registers take
no clear. The interrupt enable, mem-reset and timeout limit registers, the timeout and the divider take the bus
side's clocked copy, so ``irq``, ``bus_timeout`` and ``bus_timeout_phase`` change only at edges too.

The bus master closes the bus port on its own clocked copy at F2, as the memory behind it does ("Ports"), so no bus
input or output changes between clk_bus edges through a bus reset, and every transfer that either side took at F1
or F2 was taken whole on both. Only the bus link's acknowledge to the mem side falls at once, on a copy that clears
with the synchronizer, so that the mem side takes no acknowledge after the bus reset has fallen. It reaches nothing
but the mem side's synchronizer of it.

Flush handshakes
~~~~~~~~~~~~~~~~

A reset that cleared the pointers of one side only would leave the FIFOs inconsistent. With ``rst_bus_n`` alone, a
request FIFO whose read pointer went from 3 to 0 while the write pointer stayed at 3 would issue three old requests
again, and their channels would wait forever on responses that no longer exist. So a reset of either side flushes
both sides of every FIFO, by a request and an acknowledge through synchronizers.

Each link (``u_bus_link``, ``u_mem_link``) holds a flush request, set by its side's reset, and an acknowledge of the
other side's request. A side stops (pushes and pops nothing and holds its synchronizers of the other side's pointers
at zero) while its own request is up, while it sees the other side's acknowledge of it, while it sees the other
side's request, or while its own acknowledge is up. It clears its own pointers on every edge at which it sees the
other side's acknowledge or the other side's request, never on its own reset alone, because the other side may
still be reading them. Its request falls on the first edge, after its reset, at which it sees the acknowledge. Its
acknowledge follows the other side's request as it sees it, on the bus side only once no transaction is on the
bus, and on the mem side, when it carries out the command FIFO, only once that FIFO is empty.

The command FIFO is the one exception to the stop. When the mem side answers a bus flush while its own request is down,
it keeps taking that FIFO's entries, with its synchronizer of the write pointer running, and clears the read pointer
only as it raises its acknowledge, so every queue word and doorbell that the register port accepted before the reset is
carried out. The entries and the write pointer take no reset and stand still from F2, at which the request rises on the
same copy as the register port's, so the pointer last moved no later than the request. The pointer and the request both
reach the mem side through two-flop synchronizers on paths bounded by the clk_mem period or less, so the pointer can lag
the request by two edges at most, and the mem side takes the FIFO as empty only from the second edge after it saw the
request. While the mem side's own request is up, the entries are dropped like those of every other FIFO, because its
reset has emptied the queues they were meant for.

The mem side is linked, in its own view, while it is not stopped. The register port counts it as linked when the
copy of ``u_mem_reset_bus_sync`` is released, the bus side is not stopped, and the bus side has seen the mem link's
request since the last mem reset. A mem reset can cover one clk_mem edge and no clk_bus edge, and its request can
then reach the bus side one or two clk_bus edges after that copy is released. The register port sets a bit
(``mem_flush_unseen_q``) at every edge at which the copy is asserted and clears it at the edge after the bus side
sees the request, which keeps the port unlinked in between.

Bus reset alone
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 8 28 64

   * - Step
     - When
     - What happens
   * - 1
     - ``rst_bus_n`` falls, F1 and F2
     - The register port takes requests at F1 and F2 and carries out a write at the edge that takes it. From F2
       ``reg_ready``, ``irq`` and ``bus_timeout`` are low, and ``reg_rvalid`` answers a read taken at F2 in the
       cycle after it and is low from then on. Every bus valid and ready goes low at F2, on the engine's side and
       on the memory's, and the memory ends its transactions there. A bus transfer at F1 or F2 is carried out on
       both sides. ``bus_timeout_phase`` goes high at F3. The bus master, the bus link, the timeout and the
       registers behind the port's pins clear at F2, where the bus link's request rises. The bus side's pointers
       and the command FIFO's entries keep their values.
   * - 2
     - 2 or 3 clk_mem edges after F2
     - The mem side sees the request. On that edge it marks every channel in move or drain that has issued a
       burst of its descriptor as aborted (it goes to complete and forgets its bursts in flight), drops the
       response in its response stage, and clears its pointers apart from the command FIFO's. It issues no burst
       and posts no completion until step 6. Fetches carry on, and the command stage keeps taking entries from the
       command FIFO.
   * - 3
     - 2 clk_mem edges later at the earliest, once the command FIFO is empty
     - The mem side clears the command FIFO's read pointer and raises its acknowledge
   * - 4
     - B3
     - The bus side leaves reset. From the cycle after B3 the register port serves every register apart from
       commit, queue command and the doorbells, and shows the completion queue as empty until step 7.
   * - 5
     - B6, or 2 or 3 clk_bus edges after step 3 and one more if that is later
     - The bus side sees the acknowledge, clears its pointers, and its request falls
   * - 6
     - 2 or 3 clk_mem edges later, and one more
     - The mem side sees the request fall, drops its acknowledge and carries on. Aborted channels post their
       completions, and the others issue their bursts.
   * - 7
     - 2 or 3 clk_bus edges later
     - The bus side sees the acknowledge fall and the mem side is linked. Commits, queue commands and doorbells are
       accepted from this cycle.

In mode ``single`` in RTL simulation, where both sides take the same edges, a bus reset of four edges or more links
up in the cycle after B11 (request falling at B6, the mem side's acknowledge falling at B9 and seen by the bus side
at B11), whatever the command FIFO holds. The mem side sees the request at F4, and it pops an entry in every cycle
in which it sees one, so the last entry, pushed at F2 and seen at F4, is taken at F5. Its acknowledge rises at F7,
two edges after it saw the request, which is B3 for a reset of four edges. A shorter reset links up one edge later
for each edge that it lacks. In mode ``func`` a bus reset links up within four clk_mem edges and then three clk_bus
edges after step 5.

A bus reset loses every entry of the request, response and completion FIFOs, so completions still queued are gone.
The command FIFO is carried out before it is cleared, so every queue word and doorbell that the register port
accepted before the reset lands. Without that, a descriptor whose words were still in the FIFO would be lost while
its slot kept the descriptor of 32 posts before, and software, which can read no head or tail, could not tell
which words had landed. Channels keep their queues, heads and tails, and pick up where they were. Every channel
whose move was in flight posts one aborted completion. A descriptor whose last response crossed back at about the
time of step 2 completes either done or aborted, depending on whether the channel took that response before the
edge at which it was marked. The shadows keep the configuration, while the register port's copies are cleared, so
software should write and commit its configuration again.

A bus reset must not reach the configuration while the mem side may be loading it, or the queue registers while an
access is in flight. It reaches the commit and access requests, control, the channel configurations, queue data and
queue command synchronously, and is held off while either handshake is open, as in the compute tile. It is applied when
both are idle, also while the mem side is in reset, and until then the clear stays pending. A power-up reset applies it
at once. The bus side's synchronizers of the commit and access acknowledges take the mem reset's bus-side copy, not the
bus reset, so both handshakes run to their end through a bus reset.

Mem reset alone
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 8 28 64

   * - Step
     - When
     - What happens
   * - 1
     - ``rst_mem_n`` falls, F1 and F2
     - The copy of ``u_mem_reset_bus_sync`` asserts at F2 of clk_bus, from which commits, queue commands and
       doorbells wait. One taken at F1 or F2 of clk_bus is carried out there. A commit keeps its request up and
       loads the shadows once the mem side is out of reset, and a queue word or doorbell pushed into the command
       FIFO is dropped with the queues. At F2 of clk_mem the mem side clears: every channel (head = tail = 0), the
       command stage, the response stage, the access unit, the read data registers, the arbiter and completion unit
       and the shadows. The mem link's request rises there, and the mem side's pointers and the FIFO entries it
       holds keep their values. Status bit 1 rises at F2 of clk_bus, and interrupt status bit 2 is set on the
       clk_bus edge after it.
   * - 2
     - 2 or 3 clk_bus edges after F2 of clk_mem
     - The bus side sees the request and clears its pointers, and from this edge it shows the completion queue as
       empty. The bus master takes no more requests, and drops the bursts in its read queue that it has not
       presented and those read but not yet presented for writing. A read or write request whose valid is already
       high, or rises at this edge because the bus master chose it before seeing the request, stays until it
       transfers, and every transaction on the bus is carried to its end, discarding read data and responses.
   * - 3
     - The clk_bus edge after step 2, or 1 or 2 clk_bus edges after the last transfer on the bus if that is later
     - The bus side raises its acknowledge
   * - 4
     - M3
     - The mem side leaves reset
   * - 5
     - M6, or 2 or 3 clk_mem edges after step 3 and one more if that is later
     - The mem side sees the acknowledge, clears its pointers, and its request falls
   * - 6
     - 2 or 3 clk_bus edges later, and one more
     - The bus side sees the request fall, drops its acknowledge and is linked. Commits, queue commands and doorbells
       are accepted from this cycle and wait in their FIFO or handshake until step 7. Where the reset ended before
       step 2, the register port counts the mem side as unlinked from F2 of clk_bus to this cycle all the same.
   * - 7
     - 2 or 3 clk_mem edges later
     - The mem side sees the acknowledge fall and carries on

In mode ``single`` in RTL simulation a mem reset links the register port up in the cycle after B9 when step 3 comes
by M3 (request falling at M6, the bus side's acknowledge falling at B9). Step 2 comes at F4 and step 3 at F5 at the
earliest, so this holds for a mem reset of two edges or more during which the bus becomes idle by F4. A later step 3
links up as many edges later. In mode ``func`` a mem reset links up within four clk_bus edges after step 5.

A mem reset clears the channels themselves, so no channel is left with a move in flight, and none posts a
completion, not even an aborted one. The bus side can't post them in its place. The record of which descriptor each
channel was moving is what the reset clears, and the bus side learns of a burst only when it takes it from the
request FIFO, so it could post for some of the channels cut short and never for all of them (not for one waiting for
a grant, one whose burst is still in the request FIFO, or one whose last response is crossing back). Such records
would tell software nothing it can act on, because after a mem reset any descriptor whose completion it has not read
may have moved in part or in full, with a record or without. Interrupt status bit 2 reports the reset instead, for
every channel at once.

Every queue is empty afterwards, the configuration shadows are cleared, and the completions still queued are lost.
Software learns of the reset from interrupt status bit 2, and then commits its configuration and posts its
descriptors again. Writes of bursts already on the bus can land up to the end of step 3. A commit in flight when the
mem reset asserts keeps its request up, and the shadows load once the mem side is out of reset. SRAM contents
survive both resets.

Both resets
~~~~~~~~~~~

The two resets may overlap in any order, for example a mem reset just after the mem side acknowledged a bus flush,
a bus reset during step 2 of a mem flush, or both resets falling together in mid-traffic. Each link's acknowledge
is cleared by its own side's reset and raised again once that side is out of it and still sees the other side's
request, both sides clear their pointers, and both handshakes end with the engine linked. The outcome is a mem
reset's on the mem side (every channel and queue cleared whatever the command FIFO held, and no completion posted)
and a bus reset's on the bus side (the register port's copies and the bus master cleared). Interrupt status bit 2
is set after the bus reset ends, because the mem side's request is still up then.

Where both resets are low together across four clk_bus edges or fewer, a commit or queue access that the register port
took is carried out here too. The bus reset's clear waits while either handshake is open, whatever the mem reset does,
and the request stays up until the mem side is out of reset and answers it. The shadows then load the committed
configuration, or the queue word lands in its SRAM, and the clear is applied once the handshake has ended. For example,
with both resets falling together in mode ``single`` and a queue command taken at F1, the access request rises at F1,
the word is written once the access unit samples the request from M12, and queue data and queue command are cleared
after the bus side sees the acknowledge fall. A clear applied at once would drop the request at F3, and the word would
never land although ``reg_ready`` showed it taken.

Power-up reset
~~~~~~~~~~~~~~

The commit and access requests, the clear-pending bit, control, the channel configurations, queue data and queue command
have no reset of their own, so at power-up any of them may hold either value, and to the register port a request that
powered up set looks like a transfer that it took. The held-off clear would keep that request through the reset, and the
mem side would load the shadows from a control and configurations that nobody wrote, or write a queue word that nobody
posted. So the register port counts the clk_bus edges at which both its copies (the bus reset's and that of
``u_mem_reset_bus_sync``) are asserted, and at the seventh such edge in a row it applies the clear whatever handshake is
open. The mem side's synchronizers of the requests are held in reset then (see below) and the port's acknowledge
synchronizers are cleared, so no handshake is left open. The count restarts at zero whenever either copy is released.

A power-up reset therefore loads no shadow and writes no queue word that the mem side had not taken before its own reset
took hold, not even for a commit or queue command that the port took on its first two edges or before, and the command
FIFO's entries are dropped because the mem side's own flush request is up. Once it ends the shadows are clear, control
and the channel configurations read 0, and a write presented in the first cycle after the bus reset ends is taken if its
register is served then ("Ports during a reset").

Every reset in which both reset inputs are low together across seven or more clk_bus edges is a power-up reset,
whatever the order of their falls. Each copy asserts at F2 and is released at the third edge after its input rises,
and either may come one edge later, so for both inputs low across N clk_bus edges the count reaches between N and
N + 2. Across four edges or fewer it never reaches seven and the resets overlap as described under "Both resets", and
across five or six edges either outcome can occur. For example, in mode ``single`` software writes 1 to commit, and
both resets fall in the cycle in which the write is taken and stay low for ten clk_bus edges. The commit request is
up at the seventh counted edge and is cleared there, so the shadows stay clear after the reset.

The register port's copies are released three or four clk_bus edges after their inputs rise, so the seventh counted
edge can come up to four clk_bus periods after the earlier of the two rises, when the mem side may already be out of
reset. The mem side's synchronizers of the commit and access requests are therefore released eight clk_mem edges after
its own copies (``u_request_release`` in ``u_shadows`` and in ``u_queue_access``), so the mem side first samples a
request at M12, and a request that such a clear drops never reaches it. In mode ``func`` this holds while neither
clock's period exceeds 2.5 times the other's. The clear then lands before M12, within four clk_bus periods of the
rise, and no earlier than eight clk_bus periods after the later fall, once the mem side's own copies have asserted.
Every other commit and queue access waits those eight edges too once the mem side leaves reset.

Ports during a reset
~~~~~~~~~~~~~~~~~~~~

No port accepts a transfer while the logic behind it is in reset. The bus port and the register port are closed from F2
of clk_bus to the end of the bus reset, and a transfer taken at F1 or F2 is carried out whole. From F2 of clk_bus after
a mem reset falls until the mem side is linked again, the register port keeps ``reg_ready`` low for commits, queue
commands and doorbells and serves every other register. It shows the completion queue as empty from step 2 of a mem
reset until link up. A completion read in the cycles before step 2 returns a completion that really was queued, because
the FIFO's storage takes no reset. The first cycle after a reset ends is an ordinary cycle, and an access in it must
work.

Clock gating
------------

Gates are inferred by Yosys's ``clockgate`` ahead of flip-flop mapping, one for every enable of four or more
registers in a module, and instantiated as ICGx1 kit cells where they feed other gates or drive an SRAM clock pin.
Inferred gates have their test pin tied low, and instantiated ones take ``test_en``. Synthesis keeps the module
boundaries until the gates are mapped, so equal enables in sibling modules stay separate gates. Every mem-side gate
enable comes from mem-side registers.

.. list-table::
   :header-rows: 1
   :widths: 18 34 12 36

   * - Gate
     - Instance
     - Kind
     - Enable
   * - engine
     - ``u_engines.u_engine_gate``
     - ICGx1
     - Any channel out of idle, a doorbell in the command stage, or the engine enabled with a channel pending
   * - channel
     - ``u_engines.g_channel[c].u_channel.u_channel_gate``, below the engine gate
     - ICGx1
     - The channel out of idle, or enabled with head ≠ tail
   * - head, tail
     - ``g_channel[c].u_channel.u_head``, ``u_tail``, below the engine gate
     - inferred
     - Head moves on, doorbell for the channel
   * - descriptor
     - ``g_channel[c].u_channel.u_descriptor``, below the channel gate
     - inferred
     - Word 1 delivered
   * - source, destination
     - ``g_channel[c].u_channel.u_source``, ``u_destination``, below the channel gate
     - inferred
     - Word 0 delivered or a burst granted, the same function in both
   * - counter
     - ``g_channel[c].u_channel.u_counter``, below the channel gate
     - inferred
     - Word 1 delivered or a burst granted
   * - SRAM
     - ``g_bank[b].u_bank.u_sram_gate``
     - ICGx1
     - The bank is read or written in this cycle
   * - read data
     - ``g_bank[b].u_bank.u_read_data``
     - inferred
     - The bank was read in the previous cycle
   * - mem-side stages
     - ``u_command_stage``, ``u_response_stage``, ``u_queue_access`` (command and data)
     - inferred
     - A pop, an access launched, a register-port write
   * - shadows
     - ``u_shadows.g_channel[c]``
     - inferred
     - The rising edge of the synchronized commit request, the same for every channel
   * - arbiter
     - ``u_arbiter`` burst and completion pointers
     - inferred
     - A grant, a completion posted
   * - FIFO entries
     - ``g_entry[e]`` of each FIFO's write side, and the completion FIFO's pointers
     - inferred
     - A push into that entry
   * - buffer half
     - ``u_bus_master.g_half[h].u_half_gate``
     - ICGx1
     - A read beat for half h
   * - buffer entry
     - ``u_bus_master.g_half[h].g_entry[e]``, below the half gate
     - inferred
     - Read beat e for half h
   * - bus master queues
     - ``u_bus_master.u_read_queue.g_entry[i]``, ``g_half[h].u_tracking``, ``u_write_request``, ``u_write_data``
     - inferred
     - A load or shift, a read request for the half, the next write request, a write beat taken
   * - register groups
     - ``u_register_port.g_channel_config[c]``, ``u_timeout_limit``, ``u_queue_data_low``, ``u_queue_data_high``,
       ``u_queue_command``, ``u_read_data``
     - inferred
     - A write to the register, or a read accepted
   * - timeout
     - ``u_timeout.u_count``, ``u_timeout.u_maximum``, on clk_bus_div
     - inferred, fixed
     - Waiting or a count to clear, a count above the maximum or a clear

Gating nests three levels deep in the channel engines (engine, channel, field group) and two in the bus master
(half, entry). About 46 gates take their enable from a port through logic alone, with no register between. They
are the two buffer halves and their 16 entries (``bus_rdata_valid``), the bus master's two read queue entries, two
trackings, write request and write data (``bus_read_ready``, ``bus_write_ready``, ``bus_wdata_ready``), the
register port's 13 groups and the command FIFO's four entries (``reg_valid``, ``reg_write``, ``reg_addr``), the
response FIFO's four entries (``bus_resp_valid``) and the completion FIFO's read pointer (a completion read). The
full engine has about 148 gates, 15 of them instantiated. Each channel's source and destination gates, and the
eight shadows' gates, have equal enables computed in sibling modules, so they give the tool gates to merge. Groups
of fewer than four registers (control, interrupt enable) and registers that load on every edge of their clock (each
channel's state) have no gate of their own.

Fixed objects
-------------

The clock mux and its inverter, the divider register ``clk_div_q`` and its buffer ``u_clock_div_buf``, every
register of every synchronizer (every ``sync_q``, the FIFO pointer synchronizers among them), and the channel gate
of channel 0 (``u_engines.g_channel[0].u_channel.u_channel_gate``) are fixed objects and dont_touch in the start.
That channel gate stands for a gate that a block owner has tuned by hand, so the tool must leave it alone, while
the gates below it stay editable. The two gates on the divided clock are fixed because a generated clock lies above
them. The continuation keeps every fixed object's cell, place and connections as for the compute tile
("Specification", section "Fixed objects").

Size
----

We estimated the cells from the registers of each unit and the logic in front of them, before the RTL was written.
The logic is counted per bit at assumed figures for a mapping without adder cells: an adder bit about 5.5 cells, an
incrementer bit 2.5, a subtractor or comparator bit 5, and a select bit 2 for two ways, 4 for three, 6 for four, 12
for eight and 30 for sixteen. Registers with a load enable need no select, since their gate does that job.

.. list-table::
   :header-rows: 1
   :widths: 26 12 12 50

   * - Unit
     - Flip-flops
     - Other cells
     - Basis
   * - Channel engines, 8
     - 1,648
     - 9,190
     - 206 flip-flops and about 1,150 other cells a channel. Two address generators of 2 × 29 bits with a three-way
       select, an incrementer and a row adder (about 360 cells each), counters (190), control and checks (230), 7
       gates and 6 ties.
   * - Arbiter and completion
     - 16
     - 990
     - The request select, 64 bits from 8 channels (about 770), the completion select, two round-robin grants
   * - Descriptor queue banks, 4
     - 272
     - 790
     - A 64-bit read data register, the write data and address selects of each bank port
   * - Stages, queue access, shadows
     - 197
     - 205
     - Command stage 74 bits, response stage 5, access registers 81, shadows 36 and the commit request's edge
   * - FIFOs
     - 860
     - 1,430
     - Entries of 74, 64, 5 and 11 bits (296, 256, 20 and 176 flip-flops), read selects (about 1,190), pointers
   * - Bus master
     - 1,341
     - 2,310
     - The buffer's 1,024 flip-flops and its 16-to-1 read select (about 1,920)
   * - Register port
     - 168
     - 740
     - The read select over its registers (about 550)
   * - Links, timeout, resets, clock mux
     - 70
     - 165
     - The timeout's counters, the divider and ``timeout_phase_q``, the reset synchronizers and copies, the links
       with the command FIFO's drain
   * - Synthesized
     - 4,572
     - 15,820
     - about 20,400 cells
   * - At the start
     -
     -
     - about 22,000 cells

Placement repair added 8% to the compute tile, from 54,229 synthesized cells ("Release run") to 58,686 at the start
("Compute tile start"), and we allow the same here. The estimate, about 22,000 cells, lies below the 25,000 that the
architecture expects. Nothing is added to reach it, and the start gives the real figure.

For the area we take 0.37 µm² a flip-flop (DFFHQx4 0.365, DFFASRHQNx1 0.379 in the typical Liberty), 0.262 µm² an
ICGx1, and 0.104 µm² for every other cell. That last figure is the compute tile start's mean once its 4,382
flip-flops and 252 gates are set apart, (7,308.9 − 1,621 − 66) / 54,052 ("Compute tile start", and "Specification",
section "Clock power"). With the repair's 1,630 cells among the others, the engine's cells take 4,572 × 0.37 + 148 ×
0.262 + 17,300 × 0.104 ≈ 3,530 µm².

Floorplan
---------

The four SRAMs stand in one row along the bottom edge of the core, in two pairs whose pins face each other across a
10 µm pin channel. A fakeram7_128x64 is 16.72 µm wide and 21.6 µm tall with every pin on its left edge on M4, so
banks 0 and 2 are mirrored (FN) and banks 1 and 3 stand upright (N). From the left core edge bank 0 starts at x =
1.5 µm, bank 1 at 28.22 µm, bank 2 at 48.94 µm and bank 3 at 75.66 µm, all at y = 1 µm, so the row is 90.88 µm long
and the two pairs stand 4 µm apart, back to back. Each SRAM has a placement halo of 2 µm, which leaves 6 µm of each
pin channel for cells. One placement blockage of 10 × 10 µm stands at the centre of the core, among the channel
engines, so that edits there must legalize around it.

The width is set by the row, 90.88 + 1.5 + 1.58 µm, which the site grid gives as 93.96 µm. Utilization counts
standard cells against the core less the SRAMs with their halos (4 × 20.72 × 25.6 = 2,122 µm²) and the blockage
(100 µm²). For a placed cell area A the height is (A / 0.65 + 2,222) / 93.96 µm. The estimate of 3,530 µm² gave
81.4 µm, and the first starts stood in a core of 94 × 82 µm. Their placed area of 3,274 µm² put them at 59.9%
utilization, outside 60 to 70%, so the height was derived again from it: 77.25 µm, a core of 94 × 77.3 µm
(93.91 × 76.95 µm on the grid) inside a die of 98 × 81.3 µm. The start in it has 3,257 µm² of cells, 65.1%. The
height is derived again from the start's placed area if its utilization falls outside 60 to 70%.

.. list-table::
   :header-rows: 1
   :widths: 34 20 46

   * - Ports
     - Edge
     - Reason
   * - ``reg_*``, ``irq``, ``bus_timeout``, ``bus_timeout_phase``
     - Top
     - The register port
   * - ``bus_*`` apart from ``bus_timeout`` and ``bus_timeout_phase``
     - Right, above the SRAM row
     - The bus master
   * - Clocks, resets, ``single_mode``, ``test_en``
     - Left, above the SRAM row
     - Placed by the pin placer

The access registers of mode ``single`` (``u_queue_access``) are placed FIRM in the top rows by the register port,
centred and from the middle outwards with one free site between neighbours, as the compute tile's bank access
registers are. The bank ports and their read data registers are left to the placer, which puts them by the SRAMs,
so the two drivers of each SRAM gate's enable stand the height of the core apart.

Periods
-------

Both clocks run at 880 ps in both modes, so clk_bus_div runs at 2 × 880 = 1,760 ps. Mode ``single`` runs the same
mem-side paths on clk_bus, so clk_bus takes clk_mem's period.

The start's slow-corner setup WNS in each mode must lie between −10% and −5% of the period, measured as for the
compute tile with placement parasitics, ideal clocks and the derates. In mode ``func`` the worst path must end on
clk_mem, and the window is taken against clk_mem's period. In mode ``single`` it is taken against clk_bus's period,
on that mode's own worst path. The start also records func's worst path captured by clk_bus and every crossing with
its exception. The periods must stay within a factor of 1.5 of each other, or the FIFO depths are derived again.

Before the RTL we expected the deepest clk_mem path to run from the request FIFO's full flag through the burst grant
and the request select into a FIFO entry, about 24 cells. At an assumed 30 ps a cell at the slow corner with the
derate, and about 80 ps for clock to output, setup and uncertainty, it would need about 800 ps, so the first start
was made at 750 ps. The worst path turned out to run from the mem side's synchronized flush request through the
arbiter into a channel's state register, about 20 cells, and its slack jumps by up to 130 ps from one start to the
next as placement changes, so the WNS does not follow the period in order. In the 94 × 82 µm core the starts gave
−26.4%, −9.3%, −11.8% and −6.0% at 750, 860, 870 and 880 ps. In the 94 × 77.3 µm core they gave −12.9%, −14.7%,
−10.6%, −5.9%, −0.4% (func, −3.3% in ``single``), −7.9% and −1.2% (−3.2%) at 880, 910, 920, 925, 930, 935 and
940 ps, and we took 935 ps. The reset changes (section "Resets") changed the netlist three times. With the first, starts
at 860, 870, 880, 890, 900, 915, 920, 925 and 935 ps gave −9.0%, −10.3%, −5.0%, −5.5%, −5.7%, −3.7%, −2.0%, −1.9%
(−2.8% in ``single``) and −3.5%, and with the second, which put the register port's outputs on clocked copies,
starts at 850, 860, 870 and 880 ps gave −9.7%, −5.4%, −5.7% and −7.0%. With the third, the second synchronizer
stage and the clocked bus port, the start at 880 ps gave −7.3% in both modes. We take 880 ps, whose start lies
nearest the middle of the window in both modes.

Configurations
--------------

.. list-table::
   :header-rows: 1
   :widths: 12 11 9 12 13 9 14 20

   * - Name
     - CHANNELS
     - BANKS
     - HALF_BEATS
     - Completion queue
     - SRAMs
     - Cells (estimate)
     - Core, die (µm)
   * - full
     - 8
     - 4
     - 8
     - 16
     - 4
     - about 22,000
     - 94 × 77.3, 98 × 81.3
   * - reduced
     - 2
     - 1
     - 2
     - 4
     - 1
     - about 7,900
     - 52 × 52, 56 × 56

BANKS is CHANNELS / 2, the buffer holds 2 × HALF_BEATS beats and the completion queue 2 × CHANNELS entries. The
reduced engine is for CI. It keeps every feature of the full one: both modes, three-level gating, buffer halves
with their entries, every FIFO and handshake, both resets with their flushes, the divided clock, the dont_touch
channel gate, the access registers by the register port, and its one SRAM where bank 0 stands, with a blockage of 4
× 4 µm at the centre of the core. Its estimate is 2,084 flip-flops and about 1,400 µm² of cells, 65% of the core
less its SRAM with halo (530 µm²) and its blockage. The RTL refuses a CHANNELS other than 2, 4 or 8, and a
HALF_BEATS other than 2, 4 or 8. Six channels would give a completion queue of 12 entries, whose pointers can't
wrap with a one-bit step, and three banks, which the floorplan's pairs don't place.

Stock flow
----------

The DMA engine takes the compute tile's stock flow with its settings as they are ("Specification", section "The
stock flow"): RVT cells only, ``CORNERS = slow fast``, every repair step on, repair in both modes with mode
``single`` at the same corners as scenes ``single_slow`` and ``single_fast``, the tree builder's settings, no
full-adder map, and ABC without a delay target. Its own inputs are the fakeram7_128x64 LEF and Liberty, the SRAM row
and blockage above, and one SDC for each mode, arranged by clock and interface like the compute tile's. Synthesis
runs in a working folder of its own for each run, with a fixed path length, so runs side by side never share one.

Testbench
---------

The testbench drives the register port and answers the bus port with a memory model, and a reference model of the
moves checks the outcome. The memory model answers each bus channel with random latency and random gaps in its
valid and ready, in order. On a bus reset it closes every valid and ready and drops every transaction at F2 of
clk_bus, as the memory behind the bus port must ("Ports"). A read burst returns the memory as
it stands at its request, and a write beat changes memory when it transfers. Blocks marked as failing reads set
``bus_rdata_error`` on their beats, and a write touching a block marked as failing writes changes nothing and
reports an error. The kit gives fakeram7_128x64 as a black box only, so the bench has its own model of it, which
follows the pin table under "Descriptor queues", as the compute tile's model of its SRAM does. The bench sets
``single_mode`` before the power-up reset, and asserts in every run that it changes only while both resets are
low.

For each descriptor the reference model gives the expected completion and the expected destination. Every
completion is checked against it, channel by channel in slot order, and at the end every destination word of a
descriptor that completed done must hold its source's value, every destination word of a failed or aborted
descriptor its old or its new value, and every other word its old value. A descriptor in progress at a bus reset
may complete done or aborted, and is checked as its completion says. After a bus reset, completions that were
still queued are lost. The model then accepts a channel's next completion for a later slot. Each skipped descriptor
takes the status that the model expects for it from the blocks marked as failing, and is checked in memory as for
that status, apart from one that was in progress at this or an earlier bus reset, which is checked as old or new.
Every queue word and doorbell accepted before a bus reset lands, so the bench never rings a channel again.

In every run the bench also holds each doorbell, queue command and commit against ``reg_ready``. One taken at an edge
must be carried out whole at that edge, pushed into the command FIFO as written or raising its request, and one
refused must never be carried out. In every run ``reg_ready``, ``reg_rvalid``, ``reg_rdata``, ``irq``,
``bus_timeout`` and the bus port's outputs must not change over the last 30% of each clk_bus cycle, where the
master or the memory may take them. From F2 of a bus reset the pins must be closed but for the answer to a read
taken at F2, and no commit, queue command or doorbell may be taken after F2 of clk_bus of a mem reset and before M6
after its rise, which no link up can precede. The reset runs take writes at F1 and F2 and a read at F2.

The workload is the same in both modes: chains of 1 to 12 descriptors on all channels, rows of 8 to 512 bytes, 1
to 4 rows with strides, every burst code, one and two bursts in flight, silent descriptors, and idle gaps between
chains that grow with the channel number, so that channel 0 is busy about 80% of the time and channel 7 about 5%,
and the channel gates switch at different rates. Each mode's workload run writes the SAIF of its mode, from which the
judging takes that mode's activity. The run script takes ``+bus_period_ns``, ``+mem_period_ns``, ``+single_mode=1``
and ``+seed``, and ``+crossing_break=NAME``, ``+model_break`` or ``+port_break`` in any run.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Run
     - Checks
   * - ``+test=workload``
     - The workload above in mode ``func``, every completion, memory at the end, register readback, completion count,
       ``irq``, timeout maximum
   * - ``+test=workload +single_mode=1``
     - The same in mode ``single``, with every queue word written through the access unit
   * - ``+test=errors``
     - Read and write errors in the first, a middle and the last burst of a descriptor, misaligned and zero-length
       descriptors, a doorbell more than 32 ahead of an idle channel and one equal to the head of a busy channel
       (both ignored), commands for a channel beyond the last (reduced engine), and the status of each completion
   * - ``+test=backpressure``
     - A reader that stops until the completion queue is full, once with moves and once with descriptor errors on
       every channel (channels wait, nothing lost), back-to-back doorbells against a full command FIFO
       (``reg_ready`` low, nothing lost), every bus channel stalled for long stretches
   * - ``+test=timeout``
     - A read held past the limit sets the flag, ``irq`` and ``bus_timeout``, the maximum reads back, the flag
       clears, and a limit of 0 never sets it. The run also covers a first beat at the edge of the window, as in
       the example under "Bus master", a flag cleared while the count stays at the limit, which is not set again,
       and clears of the flag and the maximum at the edge of a set or an update, where the clear wins.
       ``bus_timeout`` is sampled only on the edges that ``bus_timeout_phase`` marks.
   * - ``+test=bus_reset``
     - A bus reset in mid-traffic, with queue words and doorbells in the command FIFO. Every bus valid and ready
       and ``reg_ready`` stay low from F2 to B3, a status read taken at F1 is answered, every queue word and doorbell
       accepted before the reset lands, each channel with a move in flight posts one aborted completion (or done,
       where its last response crossed back at the reset), no completion is lost but queued ones, every other
       destination is exact, and the chains carry on. Status and completion reads in the cycle after B3 are
       answered, with status bits 12:8 at 0, interrupt status bit 0 clear and the completion register at 0, and a
       doorbell held from before is accepted in the first cycle of link up.
   * - ``+test=mem_reset``
     - A mem reset in mid-traffic, with a read request held by a low ``bus_read_ready`` at its fall. Every
       transaction on the bus completes, a request already presented stays until it transfers, no valid rises
       between step 2 and link up, commits and doorbells wait while status reads are served, a completion read
       before step 2 returns a queued completion and one from step 2 to link up reads 0, the mem-reset bit and
       ``irq`` are set, no completion is posted for a move that the reset cut short, the queues are empty
       afterwards, a commit held from before is accepted in the first cycle of link up, and new chains complete.
       In mode ``func`` six more mem resets each cover one clk_mem edge and no clk_bus edge, with the mem link's
       request delayed by 90% of a clk_bus period on its way to the bus side (RTL only), and a commit held from the
       cycle after F2 waits for link up.
   * - ``+test=bus_reset +single_mode=1``, ``+test=mem_reset +single_mode=1``
     - The same in mode ``single``, with link up in the cycle after B11 (bus resets of four edges or more) and
       after B9
   * - ``+test=overlapping_resets``, also with ``+single_mode=1``
     - Each reset asserted during each step of the other's flush, and both falling together, in mid-traffic, with
       both low together across four clk_bus edges at most. Both handshakes end linked, the outcome is a mem
       reset's on the mem side and a bus reset's on the bus side, a commit or queue command taken at F1 or F2 of the
       bus reset is carried out once the mem side is out of reset, interrupt status bit 2 is set, and new chains
       complete. Further rounds hold both low together across seven to ten clk_bus edges with a commit (and in mode
       ``single`` a queue command) taken at F1 or F2, which is then not carried out. Eighteen rounds for each kind of
       transfer take it at the edge before the earlier fall or at F1 or F2 of it, with the resets falling together
       or either first and rising together or either first at random fractions of a cycle, low together across five
       or six clk_bus edges, and accept either outcome whole, carried out or nothing carried out as after a power-up
       reset, told apart by a write presented in the cycle after B3, which is taken there only after a power-up
       reset.
   * - ``+test=reset_window``, also with ``+single_mode=1``
     - Each reset falls 10% of a period before a clk_bus edge, after the master has taken the port's outputs, around
       a doorbell, a queue command, a commit and a read presented in that cycle or in the next, and a bus reset
       around a read beat and a write response presented in them. Each request is taken at F1 or F2 and carried
       out there, a read taken at F2 is answered in full, each beat and response is taken on both sides or on
       neither, and new chains complete.
   * - ``+test=bus_reset_commit``
     - A bus reset from 0 to 7 cycles after a commit, after which the shadows hold the old or the new configuration
       in full, as the burst lengths on the bus show
   * - ``+test=access_reset +single_mode=1``
     - A bus reset and a mem reset from 0 to 7 cycles after a queue write, after which the word has landed (after
       the mem reset, once it ends), queue data and command are cleared after the bus reset, and a queue command in
       the first cycle of link up is carried out
   * - ``+test=power_up``, also with ``+single_mode=1``
     - Power-up resets with the commit request set at their start, and in mode ``single`` the access request alone
       and with it (set by name, RTL only), after each of which a write in the first cycle after B3 is taken, the
       transfer registers read 0, the shadows stay clear, no queue word lands, and descriptors rung before a commit
       move nothing until one
   * - ``+test=power_up +bus_period_ns=2.4 +mem_period_ns=1.0``, ``+test=power_up +bus_period_ns=1.0
       +mem_period_ns=2.4``, ``+test=overlapping_resets +bus_period_ns=2.4 +mem_period_ns=1.0``
     - The same in mode ``func`` at the bound of the clock ratio, where in the rounds of five or six edges the mem
       side can leave its reset before the clear of a power-up reset on the last counted edge

A check written from this document must be seen to fail once. The crossing checks do so with ``+crossing_break``,
and the reference model's checks with ``+model_break``, which changes one destination word in the memory model
behind the engine's back. The check of transfers against ``reg_ready`` does so with ``+port_break``, which keeps the
register port's logic, but not its pins, from taking a write at F2 of a bus reset, so that a doorbell taken there is
not pushed (``+test=reset_window``).

Cases found sound
-----------------

The design review of this specification worked the cases below through it and found no fault in them. Its faults
are rows Z1 to Z19 of the review table ("Design review"), and this document carries their fixes. A case that a
later fix touched says so.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Case
     - Result
   * - FIFO round trip and depths
     - Worked cycle by cycle at the worst sampling phase, a slot comes free up to one writer period sooner than
       3 T\ :sub:`r` + 4 T\ :sub:`w`, so the command, request and response FIFOs never hold up their flows at either
       end of the period range, the command FIFO's three entries in seven cycles included.
   * - FIFO pointers and entries
     - Pointers of 3 bits for depth 4 and 5 bits for 16 give full and empty correctly at the wrap. Entries of 74,
       64, 5 and 11 bits and 112 pointer and synchronizer bits give the 860 flip-flops of the size table.
   * - Bursts in flight
     - 16 bursts against room for 12 cannot deadlock, since the mem side drains responses every linked cycle, each
       half is freed by its own response, and a full completion FIFO holds up only channels in complete.
   * - Bus master rate
     - 2 / (2b + 3) bursts a cycle is a true upper bound, 0.4 bursts a cycle at one beat and 0.84 beats a cycle at
       eight.
   * - Arbiters
     - Both are round-robin, so no channel starves, and a channel's completions leave in slot order.
   * - The worked example
     - The descriptor words, the six bursts and their addresses, the register writes, completion 0x8000_0305 and
       words 0x46 and 0x47 of bank 2 all agree with the rules.
   * - Queue map, SRAM and fetch timing
     - The 7-bit word address covers two channels of 32 descriptors. The pin names, the one-edge read latency and
       the macro's size and pin edge agree with the kit's files. A fetch read in cycles n and n + 1 allows a first
       grant in cycle n + 4 in mode ``func`` and one cycle later in mode ``single``.
   * - Writes against fetches
     - A command-stage or register-port write always goes ahead of a fetch read, and a doorbell can't overtake the
       words of its descriptor in either mode.
   * - Each reset alone, cycle by cycle
     - Both sequences, B6, link up after B11 and after B9 in mode ``single`` and the bounds in mode ``func``,
       counted from step 5, hold.
       Each side's pointers are cleared while the other side holds its synchronizer at zero, pushes after the
       acknowledge falls show only after link up, and nothing deadlocks. The command FIFO's drain (Z1) was added
       after this case was worked, and B11 was derived again for it. The second stage in front of each reset copy
       (design review Q5) came later still. It moved every copy's assertion from F1 to F2, and the steps counted
       from the fall, B11 (now for bus resets of four edges or more) and B9 were derived again for it.
   * - The marking edge of a bus reset
     - The aborted marks and the arbiter's linked bit come from the same synchronized bit, so no grant is lost at
       that edge.
   * - Bus transactions in a mem flush
     - The bus side sees the response FIFO as empty, so ``bus_resp_ready`` stays high and every transaction on the
       bus can finish.
   * - Handshakes through a reset
     - The commit and access handshakes run to their end through a bus reset and are carried out again with the
       same data after a mem reset, so a queue word lands at every offset from 0 to 7 cycles. A bus reset's pending
       clear meeting the end of a mem reset loaded all zeros or nothing into the shadows, never a mix. Since the fix
       of design review Q7 the clear waits for the handshake whatever the mem reset does, so the shadows load the
       held configuration in full and the clear comes after.
   * - Port budgets
     - 30% of the period in and out, 40% from ``reg_addr`` to ``reg_ready``, the only path through the engine from
       port to port, and 30% of the divided period for ``bus_timeout``, each counted from its own tree in mode
       ``single``. The phase output (Z4) was added after this case was worked.
   * - Case analysis and bank enables
     - ``single_mode`` at the mux and the bank selects leaves one enable source for each SRAM gate in each mode, on
       opposite sides of the core.
   * - Crossing list
     - Status, interrupt status and the linked bit are computed on the bus side, the reset copies stay inside their
       trees, no multi-bit value crosses without a FIFO or handshake, and no pulse crosses from a fast clock to a
       slow one. Each exception inside clk_bus in mode ``single`` is backed by a check that ``+crossing_break`` can
       make fail, with the checks as reworded for Z6. A path from queue command into an access-unit gate enable
       would fall outside the list, so the start's path record in mode ``single`` must be searched for one.
   * - Floorplan, pins and size
     - The SRAM positions, pin channels, row length, site grid, core height and utilization follow from the
       figures given. Halos reach about 106 µm² outside the core and the flow's start report counts them the same
       way, so derived and measured utilization agree. Both edges have room for their pins at the M4 pitch. The
       cell estimate adds up, the flip-flop and gate areas match the typical Liberty, and the gate count is 148 with
       15 instantiated. Later fixes moved the totals by less than 1%.
   * - Period
     - 24 cells at 30 ps and 80 ps of overhead need 800 ps, about −6.7% at 750 ps. The start measured far
       worse there, and the periods were set from the starts ("Periods").
