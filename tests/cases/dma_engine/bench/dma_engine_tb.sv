`timescale 1ns / 1ps

// Self-checking testbench of the DMA engine against a reference model of its moves. The bench drives the register
// port and the memory model answers the bus port, both on the falling edge of clk_bus.
module dma_engine_tb #(
  parameter int CHANNELS   = 8,
  parameter int HALF_BEATS = 8
);

  import dma_reference::*;

  localparam int COMPLETIONS = 2 * CHANNELS;

  // Register map
  localparam logic [7:0] CONTROL          = 8'h00;
  localparam logic [7:0] STATUS           = 8'h01;
  localparam logic [7:0] COMMIT           = 8'h02;
  localparam logic [7:0] INTERRUPT_STATUS = 8'h03;
  localparam logic [7:0] INTERRUPT_ENABLE = 8'h04;
  localparam logic [7:0] COMPLETION       = 8'h05;
  localparam logic [7:0] TIMEOUT_LIMIT    = 8'h06;
  localparam logic [7:0] TIMEOUT_MAXIMUM  = 8'h07;
  localparam logic [7:0] QUEUE_DATA_LOW   = 8'h08;
  localparam logic [7:0] QUEUE_DATA_HIGH  = 8'h09;
  localparam logic [7:0] QUEUE_COMMAND    = 8'h0a;
  localparam logic [7:0] DOORBELL         = 8'h10;
  localparam logic [7:0] CHANNEL_CONFIG   = 8'h18;

  // Each channel moves within its own 16 MiB, from the first 512 KiB into the next
  localparam logic [31:0] REGION_BASE = 32'h4000_0000;
  localparam int          AREA_BYTES  = 32'h0008_0000;

  // Ports
  logic        clk_bus = 1'b0;
  logic        clk_mem = 1'b0;
  logic        single_mode = 1'b0;
  logic        test_en = 1'b0;
  logic        rst_bus_n = 1'b0;
  logic        rst_mem_n = 1'b0;
  logic        reg_valid = 1'b0;
  logic        reg_write = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ready;
  logic        reg_rvalid;
  logic [31:0] reg_rdata;
  logic        irq;
  logic        bus_timeout;
  logic        bus_timeout_phase;
  logic        bus_read_valid;
  logic        bus_read_ready;
  logic [31:0] bus_read_addr;
  logic [2:0]  bus_read_beats;
  logic        bus_rdata_valid;
  logic        bus_rdata_ready;
  logic [63:0] bus_rdata;
  logic        bus_rdata_error;
  logic        bus_write_valid;
  logic        bus_write_ready;
  logic [31:0] bus_write_addr;
  logic [2:0]  bus_write_beats;
  logic        bus_wdata_valid;
  logic        bus_wdata_ready;
  logic [63:0] bus_wdata;
  logic        bus_resp_valid;
  logic        bus_resp_ready;
  logic        bus_resp_error;

  // The design keeps its own defaults here. run.sh passes the configuration down to it in a build copy.
  dma_engine dut (.*);

  // Only the design is traced for its activity, since Verilator fails to trace the bench's classes
  // verilator tracing_off

  bus_memory u_memory (
    .clk         (clk_bus),
    .rst_n       (rst_bus_n),
    .read_valid  (bus_read_valid),
    .read_ready  (bus_read_ready),
    .read_addr   (bus_read_addr),
    .read_beats  (bus_read_beats),
    .rdata_valid (bus_rdata_valid),
    .rdata_ready (bus_rdata_ready),
    .rdata       (bus_rdata),
    .rdata_error (bus_rdata_error),
    .write_valid (bus_write_valid),
    .write_ready (bus_write_ready),
    .write_addr  (bus_write_addr),
    .write_beats (bus_write_beats),
    .wdata_valid (bus_wdata_valid),
    .wdata_ready (bus_wdata_ready),
    .wdata       (bus_wdata),
    .resp_valid  (bus_resp_valid),
    .resp_ready  (bus_resp_ready),
    .resp_error  (bus_resp_error)
  );

  // Clocks
  realtime bus_period = 0.75;
  realtime mem_period = 0.83;
  logic    mem_clock;

  assign mem_clock = single_mode ? clk_bus : clk_mem;

  initial begin
    real value;

    if ($value$plusargs("bus_period_ns=%f", value)) bus_period = value;
    if ($value$plusargs("mem_period_ns=%f", value)) mem_period = value;
    if ($test$plusargs("single_mode=1")) single_mode = 1'b1;
  end

  initial forever #(bus_period / 2.0) clk_bus = ~clk_bus;

  // clk_mem stands still in mode single, so that nothing in the design can lean on it there
  initial begin
    #(mem_period * 0.37);
    forever begin
      #(mem_period / 2.0);
      if (!single_mode) clk_mem = ~clk_mem;
    end
  end

  longint  bus_edges = 0;
  longint  mem_edges = 0;
  realtime bus_edge_time = -1.0;
  realtime mem_edge_time = -1.0;

  always @(posedge clk_bus) begin
    bus_edges++;
    bus_edge_time = $realtime;
  end

  always @(posedge mem_clock) begin
    mem_edges++;
    mem_edge_time = $realtime;
  end

  // Edges strictly before the present instant, so that an edge of one clock that coincides with an event of the
  // other is never counted as passed
  function automatic longint bus_edges_before();
    return bus_edges - (bus_edge_time == $realtime ? 1 : 0);
  endfunction

  function automatic longint mem_edges_before();
    return mem_edges - (mem_edge_time == $realtime ? 1 : 0);
  endfunction

  // Inputs of the design
  // A write made inside a class method wakes no process in Verilator, so the procedures below only post the next
  // value of each input, and this block puts them on the ports just after every falling edge of clk_bus.
  logic        next_valid = 1'b0;
  logic        next_write = 1'b0;
  logic [7:0]  next_address = '0;
  logic [31:0] next_data = '0;
  logic        next_rst_bus_n = 1'b0;
  logic        next_rst_mem_n = 1'b0;

  always @(negedge clk_bus) begin
    #0.001;
    reg_valid = next_valid;
    reg_write = next_write;
    reg_addr  = next_address;
    reg_wdata = next_data;
    rst_bus_n = next_rst_bus_n;
    rst_mem_n = next_rst_mem_n;
  end

  // Failure and watchdog
  string test_name = "workload";

  function automatic void fail(input string message);
    $display("BENCH FAIL %s: %s at %0t", test_name, message, $realtime);
    $fatal(1, "BENCH FAIL");
  endfunction

  longint watchdog_edges = 3_000_000;

  always @(posedge clk_bus)
    if (bus_edges > watchdog_edges) fail("watchdog expired");

  always @(negedge clk_bus)
    if (u_memory.failure != "") fail({"memory model: ", u_memory.failure});

  // Mode pin, which may change only while both resets are low
  always @(single_mode)
    if ($time > 0 && (rst_bus_n || rst_mem_n)) fail("single_mode changed while a reset was high");

  // Port outputs in the master's and the memory's window
  // The master and the memory may take the engine's outputs as late as 30% of a clk_bus period before the edge,
  // the output budget, so none of them may change from there to the edge.
  logic [138:0] bus_outputs;

  assign bus_outputs = {bus_read_valid, bus_read_addr, bus_read_beats, bus_rdata_ready, bus_write_valid,
                        bus_write_addr, bus_write_beats, bus_wdata_valid, bus_wdata, bus_resp_ready};

  always @(negedge clk_bus) begin
    logic         ready_early;
    logic         rvalid_early;
    logic [31:0]  rdata_early;
    logic         irq_early;
    logic         timeout_early;
    logic [138:0] bus_early;

    #(bus_period * 0.2);
    ready_early   = reg_ready;
    rvalid_early  = reg_rvalid;
    rdata_early   = reg_rdata;
    irq_early     = irq;
    timeout_early = bus_timeout;
    bus_early     = bus_outputs;
    #(bus_period * 0.3 - 0.001);
    if (reg_ready !== ready_early) fail("reg_ready changed in the last 30% of a clk_bus cycle");
    if (reg_rvalid !== rvalid_early) fail("reg_rvalid changed in the last 30% of a clk_bus cycle");
    if (reg_rvalid && reg_rdata !== rdata_early) fail("reg_rdata changed in the last 30% of a clk_bus cycle");
    if (irq !== irq_early) fail("irq changed in the last 30% of a clk_bus cycle");
    if (bus_timeout !== timeout_early) fail("bus_timeout changed in the last 30% of a clk_bus cycle");
    if (bus_outputs !== bus_early)
      fail($sformatf("bus port outputs changed in the last 30%% of a clk_bus cycle (%h to %h)", bus_early,
                     bus_outputs));
  end

  // Outputs that come from registers change only at a clk_bus edge, also where a reset falls between edges.
  // reg_ready is left out, since it follows reg_addr and reg_write.
  always @(bus_outputs, bus_timeout, bus_timeout_phase, irq, reg_rvalid)
    if (bus_edges > 0 && $realtime != bus_edge_time)
      fail($sformatf("an output changed %0.3f ns after an edge (bus %h, timeout %b, phase %b, irq %b, rvalid %b)",
                     $realtime - bus_edge_time, bus_outputs, bus_timeout, bus_timeout_phase, irq, reg_rvalid));

  // Resets that fall late in a cycle, 10% of a period before the edge, after the master's window has opened
  bit late_bus_fall = 1'b0;
  bit late_mem_fall = 1'b0;

  always @(negedge clk_bus) begin
    #(bus_period * 0.4);
    if (late_bus_fall) begin
      rst_bus_n      = 1'b0;
      next_rst_bus_n = 1'b0;
      late_bus_fall  = 1'b0;
    end
    if (late_mem_fall) begin
      rst_mem_n      = 1'b0;
      next_rst_mem_n = 1'b0;
      late_mem_fall  = 1'b0;
    end
  end

  // Bus reset at a set instant, bus_fall_delay after the falling edge of clk_bus at which it is asked for and less
  // than a period, so it lands before or after the rising edge that follows
  bit      bus_fall_pending = 1'b0;
  realtime bus_fall_delay = 0;

  always @(negedge clk_bus) begin
    #0.002;
    if (bus_fall_pending) begin
      bus_fall_pending = 1'b0;
      #(bus_fall_delay - 0.002);
      rst_bus_n      = 1'b0;
      next_rst_bus_n = 1'b0;
    end
  end

  // Reset inputs moved at set instants, each a delay after the falling edge of clk_bus at which it is asked for, so
  // that it can land at any point of a cycle. The clk_bus edges before the last rise of rst_bus_n are kept.
  bit      bus_move_pending = 1'b0;
  logic    bus_move_to;
  realtime bus_move_delay;
  bit      mem_move_pending = 1'b0;
  logic    mem_move_to;
  realtime mem_move_delay;
  longint  bus_rise_edges_before = 0;

  always @(negedge clk_bus) begin
    #0.002;
    if (bus_move_pending) begin
      bus_move_pending = 1'b0;
      #(bus_move_delay - 0.002);
      rst_bus_n      = bus_move_to;
      next_rst_bus_n = bus_move_to;
      if (bus_move_to) bus_rise_edges_before = bus_edges_before();
    end
  end

  always @(negedge clk_bus) begin
    #0.002;
    if (mem_move_pending) begin
      mem_move_pending = 1'b0;
      #(mem_move_delay - 0.002);
      rst_mem_n      = mem_move_to;
      next_rst_mem_n = mem_move_to;
    end
  end

  // Mem reset around one clk_mem edge and no clk_bus edge, mode func
  // Once asked for, rst_mem_n falls 80 ps before the first clk_mem edge that lies inside one half of a clk_bus cycle
  // with room on both sides, and rises 80 ps after it.
  bit      short_mem_reset = 1'b0;
  longint  short_mem_reset_edge = 0;
  realtime last_bus_edge = 0;

  always @(posedge clk_bus) last_bus_edge = $realtime;

  always @(posedge clk_mem)
    if (short_mem_reset) begin
      realtime next_edge;
      realtime offset;

      next_edge = $realtime + mem_period;
      offset = next_edge - last_bus_edge;
      while (offset >= bus_period) offset -= bus_period;
      if ((offset > 0.1 && offset < bus_period / 2.0 - 0.1) || (offset > bus_period / 2.0 + 0.1 && offset < bus_period - 0.1))
      begin
        #(mem_period - 0.08);
        short_mem_reset_edge = bus_edges;
        rst_mem_n = 1'b0;
        #0.16;
        rst_mem_n = 1'b1;
        short_mem_reset = 1'b0;
      end
    end

`ifdef DMA_BENCH_RTL
  // Flush request from the mem side delayed on its way to the bus side by 90% of a clk_bus period, within its bound.
  // The force is put on and taken off only while the request has stood still for longer than the delay.
  bit      delay_mem_request = 1'b0;
  bit      mem_request_delayed = 1'b0;
  logic    mem_request_late = 1'b0;
  realtime mem_request_changed = 0;

  always @(dut.u_mem_link.request_q) begin
    mem_request_changed = $realtime;
    mem_request_late <= #(bus_period * 0.9) dut.u_mem_link.request_q;
  end

  // The simulator takes the forced value once, so the force is put on again at every change of the late copy.
  always @(posedge clk_bus)
    if (delay_mem_request != mem_request_delayed && $realtime - mem_request_changed > bus_period) begin
      if (delay_mem_request) force dut.u_bus_link.mem_request = mem_request_late;
      else release dut.u_bus_link.mem_request;
      mem_request_delayed = delay_mem_request;
    end

  always @(mem_request_late)
    if (mem_request_delayed) force dut.u_bus_link.mem_request = mem_request_late;
`endif

  // Reset edges
  // bus_reset_edges counts the clk_bus edges since rst_bus_n last fell, so it is 1 at F1. The power-up reset is low
  // from time 0 with no fall, and the netlist's synchronizer clears only at the first edge, so there F1 is the second
  // edge. Both ports are closed from F2 to B3, where the bus side's copies assert and are released. mem_closed is set
  // at F2 of clk_bus after rst_mem_n falls and cleared at M6 after it rises, which no link up can precede.
  int  bus_reset_edges = -1;
  int  bus_rise_edges = 0;
  bit  bus_closed = 1'b0;
  int  mem_reset_edges = -1;
  bit  mem_closed = 1'b0;
  int  mem_edges_after_rise = 0;

  always @(negedge rst_bus_n) bus_reset_edges = 0;

  always @(posedge clk_bus) begin
    if (bus_reset_edges < 1000) bus_reset_edges++;
    bus_rise_edges = rst_bus_n ? bus_rise_edges + 1 : 0;
    if (bus_reset_edges == 2) begin
      clear_copies();
      bus_closed = 1'b1;
    end
    if (rst_bus_n && bus_rise_edges >= 3) bus_closed = 1'b0;
    if (mem_reset_edges >= 0) begin
      mem_reset_edges++;
      if (mem_reset_edges == 2) begin
        mem_closed      = 1'b1;
        mem_reset_edges = -1;
      end
    end
  end

  always @(negedge rst_mem_n) mem_reset_edges = 0;

  always @(posedge rst_mem_n) mem_edges_after_rise = 0;

  always @(posedge mem_clock)
    if (rst_mem_n) begin
      if (mem_edges_after_rise < 1000) mem_edges_after_rise++;
      if (mem_closed && mem_reset_edges < 0 && mem_edges_after_rise >= 6) mem_closed = 1'b0;
    end

  // Both resets low together
  // A run is the clk_bus and mem clock edges in a row at which both reset inputs are low. One of four clk_bus edges
  // or fewer keeps the transfers that the register port took, and one of seven clk_bus edges or more with four mem
  // clock edges is a power-up reset, which carries none of them out. Five or six edges may end either way, so each
  // round sets power_up_expected for the outcome that it checks, and any run outside that range fails the bench. A
  // round that accepts both outcomes sets either_expected and checks its own count.
  int both_low_bus = 0;
  int both_low_mem = 0;
  int overlap_bus_edges = 0;
  int overlap_mem_edges = 0;
  bit power_up_expected = 1'b1;
  bit either_expected = 1'b0;

  always @(posedge clk_bus)
    if (!rst_bus_n && !rst_mem_n) begin
      both_low_bus++;
    end else if (both_low_bus != 0) begin
      overlap_bus_edges = both_low_bus;
      overlap_mem_edges = both_low_mem;
      both_low_bus = 0;
      both_low_mem = 0;
      if (!either_expected && power_up_expected && (overlap_bus_edges < 7 || overlap_mem_edges < 4))
        fail($sformatf("both resets low together across %0d clk_bus and %0d mem clock edges, short of a power-up reset",
                       overlap_bus_edges, overlap_mem_edges));
      if (!either_expected && !power_up_expected && overlap_bus_edges > 4)
        fail($sformatf("both resets low together across %0d clk_bus edges, where the port's transfers are carried out",
                       overlap_bus_edges));
    end

  always @(posedge mem_clock)
    if (!rst_bus_n && !rst_mem_n) both_low_mem++;

  // Register port monitor
  // Every request is taken at the rising edge after the bench presents it, and every accepted read is answered in
  // the next cycle. From F2 of a bus reset to B3 nothing passes but the answer to a read taken at F2.
  bit          port_accepted = 1'b0;
  bit          rvalid_expected = 1'b0;
  logic [31:0] read_data;
  int          read_answers = 0;
  bit          write_taken = 1'b0;
  logic [7:0]  written_address;
  logic [31:0] written_data;

  always @(negedge clk_bus) begin
    #0.002;
    write_taken = 1'b0;
    if (bus_closed && bus_timeout) fail("bus_timeout between F2 of a bus reset and B3");
    if (bus_closed) begin
      if (reg_valid && reg_ready) fail("reg_ready between F2 of a bus reset and B3");
      if (rvalid_expected) begin
        if (!reg_rvalid) fail("no reg_rvalid for a read taken at F2 of a bus reset");
        read_data = reg_rdata;
        read_answers++;
      end else if (reg_rvalid) begin
        fail("reg_rvalid after F2 of a bus reset without a read taken at F2");
      end
      if (irq) fail("irq between F2 of a bus reset and B3");
      if (!rst_bus_n && bus_reset_edges > 2 && !bus_timeout_phase) fail("bus_timeout_phase low from F3 of a bus reset");
      rvalid_expected = 1'b0;
      port_accepted   = 1'b0;
    end else begin
      if (rvalid_expected) begin
        if (!reg_rvalid) fail("no reg_rvalid in the cycle after an accepted read");
        read_data = reg_rdata;
        read_answers++;
      end else if (reg_rvalid) begin
        fail("reg_rvalid without an accepted read");
      end
      port_accepted   = reg_valid && reg_ready;
      rvalid_expected = port_accepted && !reg_write;
      if (port_accepted && reg_write && mem_closed
          && (reg_addr == COMMIT || reg_addr == QUEUE_COMMAND || (reg_addr >= DOORBELL && reg_addr < DOORBELL + 8)))
        fail($sformatf("write to %02h accepted after F2 of a mem reset and before M6 after its rise", reg_addr));
      if (port_accepted && reg_write) begin
        write_taken     = 1'b1;
        written_address = reg_addr;
        written_data    = reg_wdata;
        note_write(reg_addr, reg_wdata);
      end
    end
  end

  // Transfers carried out against the port
  // A doorbell, queue command or commit that reg_ready showed taken at an edge is carried out whole at that edge, also
  // where a reset falls just before it, and one that the port refused is never carried out. A mem flush that clears
  // the command FIFO's write pointer at that edge drops the entry with every other. Each cycle's transfer is judged
  // at the falling edge after the port monitor records it. The check reads the design's own registers, so it is left
  // out where the bench runs on the netlist.
`ifdef DMA_BENCH_RTL
  int transfers_checked [3] = '{0, 0, 0};

  localparam int CHANNEL_BITS  = $clog2(CHANNELS);
  localparam int COMMAND_WIDTH = CHANNEL_BITS + 71;

  typedef struct {
    bit                       push;
    logic [COMMAND_WIDTH-1:0] entry;
    bit                       commit;
    bit                       access;
  } transfer_t;

  transfer_t   transfer_due = '{default: '0};
  bit          transfers_started = 1'b0;
  logic [2:0]  command_pointer_before;
  logic        command_clear_before;
  logic        commit_request_before;
  logic        access_request_before;

  always @(negedge clk_bus) begin
    logic [2:0]               pointer;
    logic [COMMAND_WIDTH-1:0] entry;
    transfer_t                taken;

    #0.003;
    pointer = dut.u_command_fifo.u_write.binary_q;
    if (transfers_started) begin
      if (!command_clear_before) begin
        if (transfer_due.push) begin
          entry = dut.u_command_fifo.entries[int'(command_pointer_before[1:0]) * COMMAND_WIDTH +: COMMAND_WIDTH];
          if (pointer != command_pointer_before + 3'd1)
            fail($sformatf("a command taken by the port was not pushed (write pointer %0d to %0d)",
                           command_pointer_before, pointer));
          if (entry !== transfer_due.entry)
            fail($sformatf("command entry %h pushed where the port took %h", entry, transfer_due.entry));
          transfers_checked[0]++;
        end else if (pointer != command_pointer_before) begin
          fail($sformatf("command FIFO pushed with no command taken (write pointer %0d to %0d)", command_pointer_before,
                         pointer));
        end
      end
      if (dut.u_register_port.commit_request_q && !commit_request_before && !transfer_due.commit)
        fail("commit request raised with no commit taken");
      if (transfer_due.commit) begin
        if (!dut.u_register_port.commit_request_q) fail("a commit taken by the port raised no request");
        transfers_checked[1]++;
      end
      if (dut.u_register_port.access_request_q && !access_request_before && !transfer_due.access)
        fail("queue access request raised with no queue command taken");
      if (transfer_due.access) begin
        if (!dut.u_register_port.access_request_q) fail("a queue command taken by the port raised no access request");
        transfers_checked[2]++;
      end
    end

    // What the port takes at the coming edge
    taken = '{default: '0};
    if (write_taken) begin
      if (written_address >= DOORBELL && written_address < DOORBELL + 8'(CHANNELS)) begin
        taken.push  = 1'b1;
        taken.entry = {1'b1, CHANNEL_BITS'(written_address), 6'd0, 58'd0, written_data[5:0]};
      end else if (written_address == QUEUE_COMMAND && int'(written_data[2:0]) < CHANNELS) begin
        taken.push   = !single_mode;
        taken.access = single_mode;
        taken.entry  = {1'b0, CHANNEL_BITS'(written_data), written_data[8:4], written_data[12], data_high_copy,
                        data_low_copy};
      end else if (written_address == COMMIT) begin
        taken.commit = 1'b1;
      end
    end
    transfer_due           = taken;
    command_pointer_before = pointer;
    command_clear_before   = dut.u_command_fifo.write_clear;
    commit_request_before  = dut.u_register_port.commit_request_q;
    access_request_before  = dut.u_register_port.access_request_q;
    transfers_started      = bus_edges > 2;
  end

  // Write responses pushed against the memory's
  // A response pushed with a write status must be one that the memory gave at that same edge, with its error, and
  // every response that the memory gave while the bus side was not stopped must be pushed there, also at F1 and F2
  // of a bus reset. A burst with a read error pushes its response with no bus transfer. Entries hold the channel
  // above a two-bit status.
  localparam int RESPONSE_WIDTH = CHANNEL_BITS + 2;

  int         responses_pushed = 0;
  bit         responses_started = 1'b0;
  logic [2:0] response_pointer_before;
  logic       response_clear_before;
  logic       response_hold_before;

  always @(negedge clk_bus) begin
    logic [2:0]                pointer;
    logic [RESPONSE_WIDTH-1:0] entry;

    #0.003;
    pointer = dut.u_response_fifo.u_write.binary_q;
    if (responses_started && !response_clear_before) begin
      if (pointer != response_pointer_before) begin
        entry = dut.u_response_fifo.entries[int'(response_pointer_before[1:0]) * RESPONSE_WIDTH +: RESPONSE_WIDTH];
        if (pointer != response_pointer_before + 3'd1)
          fail($sformatf("response FIFO write pointer moved from %0d to %0d", response_pointer_before, pointer));
        if (entry[1:0] != 2'd1) begin
          if (!u_memory.edge_resp_transfer)
            fail($sformatf("response %h pushed with no write response from the memory at that edge", entry));
          if (entry[1:0] != (u_memory.edge_resp_error ? 2'd2 : 2'd0))
            fail($sformatf("response %h pushed where the memory gave error %b", entry, u_memory.edge_resp_error));
        end
        responses_pushed++;
      end else if (u_memory.edge_resp_transfer && !response_hold_before) begin
        fail("a write response that the memory gave at an edge was not pushed");
      end
    end
    response_pointer_before = pointer;
    response_clear_before   = dut.u_response_fifo.write_clear;
    response_hold_before    = dut.u_response_fifo.write_hold;
    responses_started       = bus_edges > 2;
  end

  // Transfer registers set as they may power up
  // Each register is written by its name and keeps the value until the design next assigns it. Control and every
  // channel's enable bit are set, and queue data and queue command hold a word for the watched address. A force and
  // release would not do, since the simulator restores a register that is forced elsewhere as well on its release.
  bit                      deposit_pending = 1'b0;
  bit                      deposit_go = 1'b0;
  bit                      deposit_commit = 1'b0;
  bit                      deposit_access = 1'b0;
  logic [63:0]             deposit_data = '0;
  logic [CHANNEL_BITS+5:0] deposit_command = '0;

  task automatic deposit_transfer_registers;
    deposit_go = 1'b1;
    dut.u_register_port.commit_request_q = deposit_commit;
    dut.u_register_port.access_request_q = deposit_access;
    dut.u_register_port.u_control.q = 1'b1;
    dut.u_register_port.u_queue_data_low.q = deposit_data[31:0];
    dut.u_register_port.u_queue_data_high.q = deposit_data[63:32];
    dut.u_register_port.u_queue_command.q = deposit_command;
    #0.001;
    deposit_go = 1'b0;
    if (dut.u_register_port.commit_request_q !== deposit_commit
        || dut.u_register_port.access_request_q !== deposit_access || dut.u_register_port.control !== 1'b1
        || dut.u_register_port.queue_data !== deposit_data || dut.u_register_port.queue_command !== deposit_command)
      fail("scenario: the transfer registers did not keep the values written");
    for (int c = 0; c < CHANNELS; c++)
      if (dut.u_register_port.configs[c*4 +: 4] !== 4'hf) fail("scenario: a configuration did not keep its value");

    // The port took no request here, so the transfer check must not count these as raised by a write
    commit_request_before = dut.u_register_port.commit_request_q;
    access_request_before = dut.u_register_port.access_request_q;
  endtask

  for (genvar c = 0; c < CHANNELS; c++) begin : g_deposit
    always @(posedge deposit_go) dut.u_register_port.g_channel_config[c].u_config.q = 4'hf;
  end

  always @(negedge clk_bus) begin
    #0.01;
    if (deposit_pending) begin
      deposit_transfer_registers();
      deposit_pending = 1'b0;
    end
  end

  // Queue word writes at one watched SRAM address, and fetch reads of every bank
  int         watch_bank = -1;
  logic [6:0] watch_address = '0;
  int         watched_writes = 0;
  int         sram_reads = 0;

  for (genvar b = 0; b < CHANNELS / 2; b++) begin : g_sram_watch
    always @(negedge mem_clock) begin
      #0.001;
      if (dut.g_bank[b].u_bank.u_sram.ce_in) begin
        if (!dut.g_bank[b].u_bank.u_sram.we_in) sram_reads++;
        else if (b == watch_bank && dut.g_bank[b].u_bank.u_sram.addr_in == watch_address) watched_writes++;
      end
    end
  end

  // In the power-up run the registers are set before the first edge as well
  initial begin
    #0.002;
    if (test_name == "power_up") begin
      deposit_commit  = 1'b1;
      deposit_access  = single_mode;
      deposit_data    = 64'h0123_4567_89ab_cdef;
      deposit_command = {CHANNEL_BITS'(CHANNELS - 1), 5'd9, 1'b1};
      watch_bank      = (CHANNELS - 1) / 2;
      watch_address   = {1'b1, 5'd9, 1'b1};
      deposit_transfer_registers();
    end
  end
`endif

  // A power-up clear that lands with the mem side already out of reset, possible in mode func only
  bit mem_ran_at_clear = 1'b0;

`ifdef DMA_BENCH_RTL
  always @(posedge clk_bus)
    if (dut.u_register_port.power_up_clear && (dut.u_shadows.reset_n || dut.u_queue_access.reset_n))
      mem_ran_at_clear = 1'b1;
`endif

  // Set by +port_break, which keeps the register port's logic, but not its pins, from taking a write at F2 of every
  // bus reset, so that a write that reg_ready showed taken there is dropped
  bit port_break = 1'b0;

`ifdef DMA_BENCH_RTL
  always @(negedge rst_bus_n)
    if (port_break && bus_edges > 2) begin
      @(posedge clk_bus);
      #0.001;
      force dut.u_register_port.write = 1'b0;
      @(posedge clk_bus);
      #0.001;
      release dut.u_register_port.write;
    end
`endif

  // Register copies, as software wrote them
  logic        control_copy;
  logic [3:0]  config_copy [CHANNELS];
  logic [2:0]  enable_copy;
  logic [15:0] limit_copy;
  logic [31:0] data_low_copy;
  logic [31:0] data_high_copy;
  logic [12:0] command_copy;

  function automatic void clear_copies();
    control_copy   = 1'b0;
    enable_copy    = '0;
    limit_copy     = '0;
    data_low_copy  = '0;
    data_high_copy = '0;
    command_copy   = '0;
    foreach (config_copy[c]) config_copy[c] = '0;
  endfunction

  function automatic logic [12:0] command_mask();
    return 13'h11f7;
  endfunction

  function automatic void note_write(input logic [7:0] address, input logic [31:0] data);
    case (address)
      CONTROL:          control_copy   = data[0];
      INTERRUPT_ENABLE: enable_copy    = data[2:0];
      TIMEOUT_LIMIT:    limit_copy     = data[15:0];
      QUEUE_DATA_LOW:   data_low_copy  = data;
      QUEUE_DATA_HIGH:  data_high_copy = data;
      QUEUE_COMMAND:    if (int'(data[2:0]) < CHANNELS) command_copy = data[12:0] & command_mask();
      default:
        if (address >= CHANNEL_CONFIG && address < CHANNEL_CONFIG + 8'(CHANNELS))
          config_copy[address - CHANNEL_CONFIG] = data[3:0];
    endcase
  endfunction

  initial clear_copies();

  // Resets so far, and refusals met by the last stream of writes
  int bus_reset_count = 0;
  int mem_reset_count = 0;
  int stream_refusals;

  // Reference memory
  // allowed holds every value that a destination word may end with, and predicted the value that a later read
  // of the same chain sees, where every descriptor before it succeeds.
  logic [63:0] allowed [longint][$];
  logic [63:0] predicted [longint];
  int          owner [longint];

  // Beats of a burst
  function automatic int beats_for(input int code, input int left);
    int beats = 1 << code;

    if (beats > HALF_BEATS) beats = HALF_BEATS;
    if (beats > left) beats = left;
    return beats;
  endfunction

  // Channel software state
  descriptor posted [CHANNELS][$];
  descriptor outstanding [CHANNELS][$];
  descriptor burst_queue [CHANNELS][$];
  int        tail [CHANNELS];
  bit        unresolved_reset [CHANNELS];
  int        aborts_since_reset [CHANNELS];
  int        descriptors_made = 0;
  int        completions_seen = 0;
  int        completions_expected = 0;
  int        aborted_seen = 0;
  int        status_seen [5];
  logic [31:0] destination_next [CHANNELS];

  initial
    for (int c = 0; c < CHANNELS; c++) begin
      tail[c] = 0;
      unresolved_reset[c] = 1'b0;
      aborts_since_reset[c] = 0;
      destination_next[c] = 0;
    end

  function automatic logic [31:0] source_base(input int c);
    return REGION_BASE + (32'(c) << 24);
  endfunction

  // Descriptors
  int   chain_percent = 0;
  int   silent_percent = 20;
  int   code_now [CHANNELS];
  int   code_before [CHANNELS];
  bit   two_now [CHANNELS];
  bit   two_before [CHANNELS];
  bit   enable_now [CHANNELS];

  logic [15:0] traffic_limit = 16'd2000;

  // Traffic
  // One software thread posts chains of descriptors on every channel, reads completions and commits new
  // configurations now and then. Idle gaps after each chain grow with the channel number, so that channel 0 is
  // busy about 80% of the time and the last channel about 5%.
  bit     traffic_stop = 1'b0;
  bit     traffic_pause = 1'b0;
  bit     traffic_paused = 1'b0;
  bit     traffic_quiet = 1'b0;
  bit     duty_gaps = 1'b0;
  bit     random_commits = 1'b0;
  int     chain_most = 12;
  bit     busy [CHANNELS];
  longint next_start [CHANNELS];
  longint chain_start [CHANNELS];
  longint busy_total [CHANNELS];
  int     chains_done [CHANNELS];
  longint traffic_start;
  longint traffic_end;
  int     handled_bus_resets = 0;
  int     handled_mem_resets = 0;
  longint next_commit = 0;

  // Burst check
  // Each burst must be the next piece of a descriptor of its channel, with a length that the channel's current or
  // previous burst code gives, and each write must follow the reads of its channel in order. Bursts on the bus stay
  // within each channel's limit and within the buffer's two halves.
  bit     burst_check = 1'b0;
  int     in_flight [CHANNELS];
  int     in_flight_total = 0;
  int     write_channels [$];
  int     responses_counted = 0;
  logic [31:0] write_expected_address [CHANNELS][$];
  int          write_expected_beats [CHANNELS][$];
  int     bursts_checked = 0;
  int     first_beats [CHANNELS];

  function automatic int channel_of(input logic [31:0] address);
    logic [31:0] offset;

    offset = address - REGION_BASE;
    if (address < REGION_BASE || (offset >> 24) >= CHANNELS) return -1;
    return int'(offset >> 24);
  endfunction

  function automatic void check_read_burst(input logic [31:0] address, input int beats);
    int        c;
    descriptor d;
    int        row_words;
    int        left;
    logic [31:0] expected;
    bit        fits = 1'b0;

    c = channel_of(address);
    if (c < 0) fail($sformatf("read burst at %08h outside every channel's region", address));
    if (burst_queue[c].size() == 0) fail($sformatf("read burst at %08h for channel %0d with no move posted", address, c));
    d = burst_queue[c][0];
    row_words = d.row_bytes / 8;
    left = row_words - d.burst_word;
    expected = d.source + 32'(d.burst_row * d.source_stride) + 32'(8 * d.burst_word);
    if (address != expected)
      fail($sformatf("read burst at %08h for %s, expected %08h", address, d.show(), expected));
    if (beats == beats_for(code_now[c], left) || beats == beats_for(code_before[c], left)) fits = 1'b1;
    if (!fits)
      fail($sformatf("read burst of %0d beats at %08h for %s, burst code %0d (before %0d), %0d words left in the row",
                     beats, address, d.show(), code_now[c], code_before[c], left));
    write_expected_address[c].push_back(d.destination + 32'(d.burst_row * d.destination_stride) + 32'(8 * d.burst_word));
    write_expected_beats[c].push_back(beats);
    d.burst_word += beats;
    if (d.burst_word == row_words) begin
      d.burst_word = 0;
      d.burst_row++;
      if (d.burst_row == d.rows) void'(burst_queue[c].pop_front());
    end
    in_flight[c]++;
    in_flight_total++;
    if (in_flight[c] > ((two_now[c] || two_before[c]) ? 2 : 1))
      fail($sformatf("channel %0d has %0d bursts on the bus, limit %0d", c, in_flight[c], two_now[c] ? 2 : 1));
    if (in_flight_total > 2) fail($sformatf("%0d bursts on the bus, more than the buffer's two halves", in_flight_total));
    bursts_checked++;
  endfunction

  function automatic void check_write_burst(input logic [31:0] address, input int beats);
    int c;

    c = channel_of(address);
    if (c < 0) fail($sformatf("write burst at %08h outside every channel's region", address));
    if (write_expected_address[c].size() == 0) fail($sformatf("write burst at %08h with no read before it", address));
    if (address != write_expected_address[c][0] || beats != write_expected_beats[c][0])
      fail($sformatf("write burst of %0d beats at %08h, expected %0d beats at %08h", beats, address,
                     write_expected_beats[c][0], write_expected_address[c][0]));
    void'(write_expected_address[c].pop_front());
    void'(write_expected_beats[c].pop_front());
    write_channels.push_back(c);
  endfunction

  always @(negedge clk_bus) begin
    #0.004;
    if (!rst_bus_n) begin
      u_memory.read_log.delete();
      u_memory.write_log.delete();
    end
    while (u_memory.read_log.size() != 0) begin
      int c;

      c = channel_of(u_memory.read_log[0].address);
      if (c >= 0 && first_beats[c] == 0) first_beats[c] = u_memory.read_log[0].beats;
      if (burst_check) check_read_burst(u_memory.read_log[0].address, u_memory.read_log[0].beats);
      void'(u_memory.read_log.pop_front());
    end
    while (u_memory.write_log.size() != 0) begin
      if (burst_check) check_write_burst(u_memory.write_log[0].address, u_memory.write_log[0].beats);
      void'(u_memory.write_log.pop_front());
    end
    while (responses_counted < u_memory.responses_given) begin
      responses_counted++;
      if (burst_check) begin
        int c;

        c = write_channels.pop_front();
        in_flight[c]--;
        in_flight_total--;
      end
    end
  end

  // Timeout model
  // The counter sees, at each rising edge of the divided clock, the two clk_bus cycles before the last falling
  // edge. Whether a transaction that starts inside those two cycles counts is left open, so the bench counts both
  // ways and accepts either. With a limit of 0 the count is left free in one of them.
  bit     timeout_ready = 1'b0;
  bit     transaction_1, transaction_2;
  bit     transfer_1, transfer_2;
  bit     clear_flag_1, clear_flag_2;
  bit     clear_maximum_1, clear_maximum_2;
  int     count_strict, count_loose;
  int     maximum_strict, maximum_loose;
  bit     flag_strict, flag_loose;
  int     limit_model;
  longint divided_edges = 0;

  function automatic void timeout_reset();
    {transaction_1, transaction_2, transfer_1, transfer_2} = '0;
    {clear_flag_1, clear_flag_2, clear_maximum_1, clear_maximum_2} = '0;
    count_strict   = 0;
    count_loose    = 0;
    maximum_strict = 0;
    maximum_loose  = 0;
    {flag_strict, flag_loose} = '0;
    limit_model = 0;
  endfunction

  initial timeout_reset();

  function automatic void timeout_count(inout int count, inout int maximum, inout bit flag, input bit waiting,
                                        input bit moved, input bit clear_flag, input bit clear_maximum,
                                        input int ceiling);
    int next;

    next = (moved || !waiting) ? 0 : (count < ceiling ? count + 1 : count);
    if (clear_flag) flag = 1'b0;
    else if (limit_model != 0 && next == limit_model && count != limit_model) flag = 1'b1;
    if (clear_maximum) maximum = 0;
    else if (next > maximum) maximum = next;
    count = next;
  endfunction

  always @(negedge clk_bus) begin
    bit transaction_now;
    bit transfer_now;
    bit clear_flag_now;
    bit clear_maximum_now;

    #0.005;
    if (!rst_bus_n) begin
      timeout_reset();
    end else begin
      transaction_now   = u_memory.transaction;
      transfer_now      = u_memory.transfer;
      clear_flag_now    = write_taken && written_address == INTERRUPT_STATUS && written_data[1];
      clear_maximum_now = write_taken && written_address == TIMEOUT_MAXIMUM;

      // A rising edge of the divided clock ends this cycle
      if (bus_timeout_phase) begin
        bit moved;
        bit clear_flag;
        bit clear_maximum;

        divided_edges++;
        if (bus_timeout !== flag_strict && bus_timeout !== flag_loose)
          fail($sformatf("bus_timeout %b where the timeout model gives %b", bus_timeout, flag_strict));
        moved         = transfer_1 || transfer_2;
        clear_flag    = clear_flag_1 || clear_flag_2;
        clear_maximum = clear_maximum_1 || clear_maximum_2;
        timeout_count(count_strict, maximum_strict, flag_strict, transaction_1 && transaction_2, moved, clear_flag,
                      clear_maximum, limit_model);
        timeout_count(count_loose, maximum_loose, flag_loose, transaction_1 || transaction_2, moved, clear_flag,
                      clear_maximum, limit_model == 0 ? 65535 : limit_model);
      end

      transaction_2   = transaction_1;
      transaction_1   = transaction_now;
      transfer_2      = transfer_1;
      transfer_1      = transfer_now;
      clear_flag_2    = clear_flag_1;
      clear_flag_1    = clear_flag_now;
      clear_maximum_2 = clear_maximum_1;
      clear_maximum_1 = clear_maximum_now;
      if (write_taken && written_address == TIMEOUT_LIMIT) limit_model = int'(written_data[15:0]);
    end
  end

  // Set by +model_break
  bit model_break = 1'b0;

  // Resets are asserted on a falling edge of clk_bus, and B1 is the first rising edge after one rises.
  longint reset_rise_edge;

  // Steps of each flush as the design's own links take them
  // Step 5 is the edge at which the initiating side's flush request falls, and it can come later than B6 or M6
  // while the other side drains or finishes the bus. In mode func a bus reset links up within four clk_mem edges and
  // then three clk_bus edges after its step 5, and a mem reset within four clk_bus edges after its step 5. Step 2
  // of a mem reset is the clk_bus edge at which the bus side sees the mem link's request. The links are internal,
  // so the netlist build has none of these and the reset tests refuse to run there.
  longint bus_step5_edge = 0;
  longint bus_step5_mem_edges = 0;
  longint bus_link_up_edges = 0;
  longint mem_step5_bus_edges = 0;
  bit     mem_step5_seen = 1'b0;
  longint mem_step2_edge = 0;
  bit     mem_step2_seen = 1'b0;

`ifdef DMA_BENCH_RTL
  always @(negedge dut.u_bus_link.request_q) begin
    bus_step5_edge      = bus_edges;
    bus_step5_mem_edges = mem_edges_before();
    bus_link_up_edges   = 0;
  end

  always @(posedge mem_clock)
    if (bus_link_up_edges == 0 && bus_step5_edge != 0 && mem_edges == bus_step5_mem_edges + 4)
      bus_link_up_edges = bus_edges_before() + 3;

  always @(negedge dut.u_mem_link.request_q) begin
    mem_step5_bus_edges = bus_edges_before();
    mem_step5_seen      = 1'b1;
  end

  always @(posedge dut.u_bus_link.mem_request_seen)
    if (!mem_step2_seen) begin
      mem_step2_edge = bus_edges;
      mem_step2_seen = 1'b1;
    end
`endif

  // No new bus request during a mem flush
  // A request may still rise at the edge of step 2, which the bus master takes with its view from before it.
  bit     watch_requests = 1'b0;
  longint watch_fall_edge = 0;
  bit     read_valid_before = 1'b0;
  bit     write_valid_before = 1'b0;

  always @(negedge clk_bus) begin
    #0.006;
    if (watch_requests && mem_step2_seen && bus_edges > mem_step2_edge
        && ((bus_read_valid && !read_valid_before) || (bus_write_valid && !write_valid_before)))
      fail($sformatf("a bus request rose at clk_bus edge %0d after a mem reset fell, after step 2 at edge %0d",
                     bus_edges - watch_fall_edge, mem_step2_edge - watch_fall_edge));
    read_valid_before  = bus_read_valid;
    write_valid_before = bus_write_valid;
  end

  // Procedures of the bench, in a class so that the simulator keeps each as one routine rather than copying it into
  // every caller
  class procedures;

    // Register port access
    task automatic reg_cycle(input bit valid, input bit write, input logic [7:0] address, input logic [31:0] data,
                             output bit accepted);
      @(negedge clk_bus);
      next_valid   = valid;
      next_write   = write;
      next_address = address;
      next_data    = data;
      #0.003;
      accepted = valid && port_accepted;
    endtask

    task automatic reg_idle(input int cycles);
      bit accepted;

      repeat (cycles) reg_cycle(1'b0, 1'b0, '0, '0, accepted);
    endtask

    task automatic reg_read_answered(input logic [7:0] address, output logic [31:0] data, output bit answered);
      bit accepted;
      int tries = 0;
      int answers;

      do begin
        reg_cycle(1'b1, 1'b0, address, '0, accepted);
        if (++tries > 20000) fail($sformatf("read of %02h never accepted", address));
      end while (!accepted);
      answers = read_answers;
      reg_cycle(1'b0, 1'b0, '0, '0, accepted);
      answered = read_answers != answers;
      data = answered ? read_data : '0;
    endtask

    task automatic read_register(input logic [7:0] address, output logic [31:0] data);
      bit answered;

      reg_read_answered(address, data, answered);
      if (!answered) fail($sformatf("read of %02h lost", address));
    endtask

    task automatic reg_expect(input logic [7:0] address, input logic [31:0] expected, input string label = "");
      logic [31:0] data;

      read_register(address, data);
      if (data !== expected)
        fail($sformatf("register %02h reads %08h, expected %08h %s", address, data, expected, label));
    endtask

    // A write that gives up when a mem reset falls while it waits, for doorbells and queue commands
    task automatic reg_write_until(input logic [7:0] address, input logic [31:0] data, input bit give_up, output bit done);
      bit accepted;
      int tries = 0;
      int mem_resets;

      mem_resets = mem_reset_count;
      done = 1'b0;
      forever begin
        reg_cycle(1'b1, 1'b1, address, data, accepted);
        if (accepted) begin
          done = 1'b1;
          break;
        end
        if (give_up && mem_reset_count != mem_resets) break;
        if (++tries > 20000) fail($sformatf("write to %02h never accepted", address));
      end
      reg_cycle(1'b0, 1'b0, '0, '0, accepted);
    endtask

    task automatic write_register(input logic [7:0] address, input logic [31:0] data);
      bit done;

      reg_write_until(address, data, 1'b0, done);
    endtask

    // Writes on consecutive cycles, each held until it is taken, with no idle cycle between them
    task automatic reg_stream(input logic [7:0] addresses [$], input logic [31:0] values [$]);
      bit accepted;
      int tries;

      stream_refusals = 0;
      foreach (addresses[i]) begin
        tries = 0;
        do begin
          reg_cycle(1'b1, 1'b1, addresses[i], values[i], accepted);
          if (!accepted) stream_refusals++;
          if (++tries > 20000) fail($sformatf("streamed write to %02h never accepted", addresses[i]));
        end while (!accepted);
      end
    endtask

    // Reference memory
    function automatic logic [63:0] source_value(input longint index);
      return predicted.exists(index) ? predicted[index] : u_memory.initial_word(index);
    endfunction

    function automatic logic [63:0] old_value(input longint index);
      return u_memory.initial_word(index);
    endfunction

    function automatic void expect_exact(input longint index, input logic [63:0] value, input int number);
      logic [63:0] values [$];

      values.push_back(value);
      allowed[index] = values;
      owner[index] = number;
    endfunction

    function automatic void expect_either(input longint index, input logic [63:0] value, input int number);
      logic [63:0] values [$];
      bit          present = 1'b0;

      if (allowed.exists(index)) values = allowed[index];
      else values.push_back(old_value(index));
      foreach (values[i]) if (values[i] == value) present = 1'b1;
      if (!present) values.push_back(value);
      allowed[index] = values;
      owner[index] = number;
    endfunction

    function automatic void expect_old(input longint index, input int number);
      logic [63:0] values [$];

      if (!allowed.exists(index)) begin
        values.push_back(old_value(index));
        allowed[index] = values;
      end
      owner[index] = number;
    endfunction

    // Expected outcome of a descriptor
    // Bursts follow the channel's committed burst code. A burst with a failing source beat is not written, and the
    // first failing burst gives the status.
    function automatic void plan(input descriptor d, input int code);
      int row_words;

      d.valid  = descriptor_valid(d);
      d.status = d.valid ? DONE : DESCRIPTOR_ERROR;
      d.targets.delete();
      d.values.delete();
      d.unwritten.delete();
      d.burst_row  = 0;
      d.burst_word = 0;
      if (!d.valid) return;

      row_words = d.row_bytes / 8;
      for (int r = 0; r < d.rows; r++) begin
        int word = 0;

        while (word < row_words) begin
          int beats;
          bit read_fails  = 1'b0;
          bit write_fails = 1'b0;

          beats = beats_for(code, row_words - word);
          for (int i = word; i < word + beats; i++) begin
            if (u_memory.read_failing.exists(source_index(d, r, i))) read_fails = 1'b1;
            if (u_memory.write_failing.exists(target_index(d, r, i))) write_fails = 1'b1;
          end
          if (d.status == DONE && read_fails) begin
            d.status = READ_ERROR;
            for (int i = word; i < word + beats; i++) d.unwritten.push_back(target_index(d, r, i));
          end else if (d.status == DONE && write_fails) begin
            d.status = WRITE_ERROR;
          end
          word += beats;
        end
      end

      for (int r = 0; r < d.rows; r++)
        for (int i = 0; i < row_words; i++) begin
          d.targets.push_back(target_index(d, r, i));
          d.values.push_back(source_value(source_index(d, r, i)));
        end
      if (d.status == DONE)
        foreach (d.targets[i]) predicted[d.targets[i]] = d.values[i];
    endfunction

    function automatic longint source_index(input descriptor d, input int row, input int word);
      logic [31:0] address;

      address = d.source + 32'(row * d.source_stride) + 32'(8 * word);
      return longint'(address >> 3);
    endfunction

    function automatic longint target_index(input descriptor d, input int row, input int word);
      logic [31:0] address;

      address = d.destination + 32'(row * d.destination_stride) + 32'(8 * word);
      return longint'(address >> 3);
    endfunction

    // Settle a descriptor in the reference memory, exactly or as old or new
    function automatic void resolve(input descriptor d, input bit exact, input bit own_status);
      if (!d.valid) return;
      if (exact) begin
        foreach (d.targets[i]) expect_exact(d.targets[i], d.values[i], d.number);
      end else begin
        foreach (d.targets[i]) begin
          bit keep_old = 1'b0;

          if (own_status && d.status == READ_ERROR)
            foreach (d.unwritten[j]) if (d.unwritten[j] == d.targets[i]) keep_old = 1'b1;
          if (keep_old) expect_old(d.targets[i], d.number);
          else expect_either(d.targets[i], d.values[i], d.number);
        end
      end
    endfunction

    function automatic logic [31:0] allocate(input int c, input int bytes);
      logic [31:0] address;

      if (destination_next[c] + 32'(bytes) > 32'(AREA_BYTES)) destination_next[c] = 0;
      address = source_base(c) + 32'(AREA_BYTES) + destination_next[c];
      destination_next[c] = (destination_next[c] + 32'(bytes) + 32'd63) & ~32'd63;
      return address;
    endfunction

    // A completion as read from the register port
    function automatic void take_completion(input logic [31:0] value);
      int        c;
      int        slot;
      int        status;
      int        found;
      descriptor d;

      if ((value & ~32'h8007_1f07) != 0) fail($sformatf("completion %08h has unnamed bits set", value));
      c      = int'(value[2:0]);
      slot   = int'(value[12:8]);
      status = int'(value[18:16]);
      if (c >= CHANNELS) fail($sformatf("completion %08h names channel %0d", value, c));
      completions_seen++;
      if (status <= ABORTED) status_seen[status]++;

      found = -1;
      foreach (outstanding[c][i])
        if (found < 0 && outstanding[c][i].slot() == slot) found = i;
      if (found < 0) fail($sformatf("completion %08h (channel %0d slot %0d, %s) matches no posted descriptor",
                                    value, c, slot, status_name(status)));

      // Descriptors ahead of it posted nothing, or lost their completion to a bus reset
      for (int i = 0; i < found; i++) begin
        d = outstanding[c][i];
        if (d.silent() && d.status == DONE) begin
          resolve(d, !d.candidate, 1'b0);
        end else if (d.at_reset) begin
          resolve(d, !d.candidate && d.status == DONE, !d.candidate);
        end else begin
          fail($sformatf("completion of channel %0d slot %0d came before that of %s, expected %s", c, slot, d.show(),
                         status_name(d.status)));
        end
      end

      d = outstanding[c][found];
      if (status == ABORTED) begin
        if (!d.at_reset || !d.valid)
          fail($sformatf("%s aborted with no bus reset during its move", d.show()));
        aborts_since_reset[c]++;
        aborted_seen++;
        if (aborts_since_reset[c] > 1) fail($sformatf("channel %0d aborted twice after one bus reset", c));
      end else if (status != d.status) begin
        fail($sformatf("%s completed %s, expected %s", d.show(), status_name(status), status_name(d.status)));
      end else if (d.silent() && status == DONE) begin
        fail($sformatf("silent %s posted a completion", d.show()));
      end
      resolve(d, status == DONE && !d.candidate, status != ABORTED && !d.candidate);
      for (int i = 0; i <= found; i++) void'(outstanding[c].pop_front());
      unresolved_reset[c] = 1'b0;
    endfunction

    // Bus reset in the model
    // Completions still queued are lost. The first completion that a channel posts afterwards shows which of its
    // descriptors had finished, so only those outstanding at a reset that no later completion settled may have been
    // cut short and lost their aborted completion as well.
    // The register copies are cleared at F2, since the port still takes writes at F1 and F2.
    function automatic void model_bus_reset();
      bus_reset_count++;
      for (int c = 0; c < CHANNELS; c++) begin
        if (unresolved_reset[c])
          foreach (outstanding[c][i]) if (outstanding[c][i].at_reset) outstanding[c][i].candidate = 1'b1;
        foreach (outstanding[c][i]) outstanding[c][i].at_reset = 1'b1;
        unresolved_reset[c] = outstanding[c].size() != 0;
        aborts_since_reset[c] = 0;
      end
      timeout_reset();
    endfunction

    // Mem reset in the model, once the bus side shows the queue as empty
    // Every queue is cleared, so whatever had not completed may have moved in part.
    function automatic void model_mem_reset();
      for (int c = 0; c < CHANNELS; c++) begin
        foreach (outstanding[c][i]) resolve(outstanding[c][i], 1'b0, 1'b0);
        outstanding[c].delete();
        posted[c].delete();
        burst_queue[c].delete();
        tail[c] = 0;
        unresolved_reset[c] = 1'b0;
      end
    endfunction

    // Descriptors
    function automatic descriptor new_descriptor(input int c);
      descriptor d = new();

      d.number  = descriptors_made++;
      d.channel = c;
      d.flags   = {7'($urandom()), 1'b0};
      return d;
    endfunction

    function automatic descriptor random_descriptor(input int c, input descriptor previous, input bit last);
      descriptor d;
      int        top;

      d = new_descriptor(c);
      if (previous != null && previous.status == DONE && previous.valid && $urandom_range(99) < chain_percent) begin
        d.source        = previous.destination;
        d.row_bytes     = previous.row_bytes;
        d.rows          = previous.rows;
        d.source_stride = previous.destination_stride;
      end else begin
        top             = 1 << $urandom_range(6);
        d.row_bytes     = 8 * $urandom_range(top, (top + 1) / 2);
        d.rows          = $urandom_range(4, 1);
        d.source_stride = d.rows > 1 ? d.row_bytes + 8 * $urandom_range(16, 0) : int'($urandom_range(65535));
        d.source        = source_base(c) + 32'(8 * $urandom_range((AREA_BYTES - d.span(d.source_stride)) / 8));
      end
      d.destination_stride = d.rows > 1 ? d.row_bytes + 8 * $urandom_range(16, 0) : int'($urandom_range(65535));
      d.destination        = allocate(c, d.span(d.destination_stride));
      d.flags[0]           = !last && $urandom_range(99) < silent_percent;
      plan(d, code_now[c]);
      return d;
    endfunction

    function automatic descriptor small_descriptor(input int c);
      descriptor d;

      d = new_descriptor(c);
      d.row_bytes          = 8 * $urandom_range(4, 1);
      d.rows               = 1;
      d.source_stride      = 0;
      d.destination_stride = 0;
      d.source             = source_base(c) + 32'(8 * $urandom_range(AREA_BYTES / 8 - 8));
      d.destination        = allocate(c, d.row_bytes);
      plan(d, code_now[c]);
      return d;
    endfunction

    // Queue words and doorbells
    function automatic logic [31:0] queue_command(input int c, input int slot, input int half);
      return 32'(c) | (32'(slot) << 4) | (32'(half) << 12);
    endfunction

    task automatic queue_word(input int c, input int slot, input int half, input logic [63:0] word, output bit done);
      int bus_resets;
      int mem_resets;

      forever begin
        bus_resets = bus_reset_count;
        mem_resets = mem_reset_count;
        write_register(QUEUE_DATA_LOW, word[31:0]);
        write_register(QUEUE_DATA_HIGH, word[63:32]);
        reg_write_until(QUEUE_COMMAND, queue_command(c, slot, half), 1'b1, done);
        if (mem_reset_count != mem_resets) begin
          done = 1'b0;
          return;
        end

        // A bus reset during the three writes may have cleared queue data ahead of the command
        if (bus_reset_count == bus_resets) return;
      end
    endtask

    task automatic write_descriptor(input descriptor d, output bit done);
      d.index = tail[d.channel] % 64;
      queue_word(d.channel, d.slot(), 0, d.word0(), done);
      if (done) queue_word(d.channel, d.slot(), 1, d.word1(), done);
      if (done) begin
        posted[d.channel].push_back(d);
        tail[d.channel] = (tail[d.channel] + 1) % 64;
      end
    endtask

    function automatic void note_rung(input int c);
      foreach (posted[c][i]) begin
        outstanding[c].push_back(posted[c][i]);
        if (posted[c][i].valid) burst_queue[c].push_back(posted[c][i]);
        if (!(posted[c][i].silent() && posted[c][i].status == DONE)) completions_expected++;
      end
      posted[c].delete();
    endfunction

    // The tail of the channel's last doorbell, which a doorbell may repeat without moving anything
    function automatic int rung_tail(input int c);
      return (tail[c] - posted[c].size() + 64) % 64;
    endfunction

    task automatic ring(input int c, output bit done);
      reg_write_until(DOORBELL + 8'(c), 32'(tail[c]), 1'b1, done);
      if (done) note_rung(c);
    endtask

    task automatic post(input descriptor d);
      bit done;

      write_descriptor(d, done);
      if (done) ring(d.channel, done);
    endtask

    // Completions
    task automatic read_completions(input int most, output int taken);
      logic [31:0] value;
      bit          answered;

      taken = 0;
      repeat (most) begin
        reg_read_answered(COMPLETION, value, answered);
        if (!answered || !value[31]) break;
        take_completion(value);
        taken++;
      end
    endtask

    function automatic bit all_settled();
      for (int c = 0; c < CHANNELS; c++)
        if (outstanding[c].size() != 0 || posted[c].size() != 0) return 1'b0;
      return 1'b1;
    endfunction

    task automatic drain(input int most_edges);
      longint deadline;
      int     taken;

      // A channel whose last descriptor is silent posts nothing more, so one more descriptor closes it
      for (int c = 0; c < CHANNELS; c++)
        if (outstanding[c].size() != 0 && posted[c].size() == 0
            && outstanding[c][outstanding[c].size() - 1].silent()
            && outstanding[c][outstanding[c].size() - 1].status == DONE)
          post(small_descriptor(c));

      deadline = bus_edges + most_edges;
      while (!all_settled()) begin
        read_completions(COMPLETIONS + 1, taken);
        if (taken == 0) reg_idle(4);
        if (bus_edges > deadline) begin
          for (int c = 0; c < CHANNELS; c++)
            if (outstanding[c].size() != 0) fail($sformatf("%s never completed", outstanding[c][0].show()));
          fail("descriptors never completed");
        end
      end
    endtask

    // Configuration and commit
    task automatic wait_transfer_idle;
      logic [31:0] status;
      int          polls = 0;

      do begin
        read_register(STATUS, status);
        if (++polls > 2000) fail("commit or queue access never completed");
      end while (status[2]);
    endtask

    task automatic wait_linked;
      logic [31:0] status;
      int          polls = 0;

      do begin
        read_register(STATUS, status);
        if (++polls > 2000) fail("mem side never linked");
      end while (!status[0] || status[1]);
    endtask

    function automatic logic [31:0] config_word(input int c);
      return {28'($urandom()) << 4, two_now[c], 2'(code_now[c]), enable_now[c]};
    endfunction

    task automatic configure(input bit random_codes);
      for (int c = 0; c < CHANNELS; c++) begin
        code_before[c] = code_now[c];
        two_before[c]  = two_now[c];
        if (random_codes) begin
          code_now[c] = $urandom_range(3);
          two_now[c]  = $urandom_range(1);
        end
        write_register(CHANNEL_CONFIG + 8'(c), config_word(c));
      end
      write_register(CONTROL, 32'h1 | ($urandom() & 32'hffff_fff0));
      commit();
    endtask

    task automatic commit;
      write_register(COMMIT, $urandom());
      wait_transfer_idle();
    endtask

    task automatic setup_interrupts(input logic [15:0] limit);
      write_register(INTERRUPT_ENABLE, 32'h7);
      write_register(TIMEOUT_LIMIT, 32'(limit));
    endtask

    task automatic reconfigure;
      for (int c = 0; c < CHANNELS; c++) write_register(CHANNEL_CONFIG + 8'(c), config_word(c));
      write_register(CONTROL, 32'h1);
      setup_interrupts(traffic_limit);
      commit();
    endtask

    // Status read with the fields that never vary
    task automatic read_status(output logic [31:0] status);
      read_register(STATUS, status);
      if (status[3] !== single_mode) fail($sformatf("status %08h does not show the mode", status));
      if ((status & ~32'h0000_1f0f) != 0) fail($sformatf("status %08h has unnamed bits set", status));
      if (status[12:8] > COMPLETIONS) fail($sformatf("status counts %0d completions queued", status[12:8]));
    endtask

    // Interrupt status with irq in the same cycle, or the one after where a queued completion just changed
    task automatic check_irq(output logic [31:0] value);
      bit   accepted;
      logic irq_before;
      logic irq_after;
      int   answers;
      int   tries = 0;

      do begin
        reg_cycle(1'b1, 1'b0, INTERRUPT_STATUS, '0, accepted);
        irq_before = irq;
        if (++tries > 20000) fail("interrupt status never read");
      end while (!accepted);
      answers = read_answers;
      reg_cycle(1'b0, 1'b0, '0, '0, accepted);
      if (read_answers == answers) fail("interrupt status read lost");
      irq_after = irq;
      value = read_data;
      if ((value & ~32'h7) != 0) fail($sformatf("interrupt status %08h has unnamed bits set", value));
      if (irq_before !== |(value[2:0] & enable_copy) && irq_after !== |(value[2:0] & enable_copy))
        fail($sformatf("irq %b with interrupt status %0h and enable %0h", irq_before, value[2:0], enable_copy));
    endtask

    // Traffic
    function automatic real duty(input int c);
      return CHANNELS == 1 ? 0.8 : 0.8 - 0.75 * real'(c) / real'(CHANNELS - 1);
    endfunction

    task automatic post_chain(input int c);
      descriptor previous = null;
      descriptor d;
      int        length;
      bit        done;

      length = $urandom_range(chain_most, 1);
      if (outstanding[c].size() + length > 28) length = 28 - outstanding[c].size();
      if (length < 1) return;
      for (int i = 0; i < length; i++) begin
        d = random_descriptor(c, previous, i == length - 1);
        write_descriptor(d, done);
        if (!done) return;
        previous = d;
        if (i == length - 1 || $urandom_range(99) < 25) begin
          ring(c, done);
          if (!done) return;
        end
      end
      busy[c] = 1'b1;
      chain_start[c] = bus_edges;
    endtask

    task automatic traffic_step;
      int          taken;
      logic [31:0] value;
      bit          did = 1'b0;
      bit          done;

      // After a bus reset the register port's copies are gone, and a chain whose last completion was lost is closed
      // by one more descriptor.
      if (handled_bus_resets != bus_reset_count) begin
        handled_bus_resets = bus_reset_count;
        reconfigure();
        for (int c = 0; c < CHANNELS; c++)
          if (outstanding[c].size() != 0 && outstanding[c].size() < 30 && posted[c].size() == 0)
            post(small_descriptor(c));
      end

      // After a mem reset the shadows and queues are empty
      if (handled_mem_resets != mem_reset_count) begin
        handled_mem_resets = mem_reset_count;
        reconfigure();
        write_register(INTERRUPT_STATUS, 32'h4);
        for (int c = 0; c < CHANNELS; c++) begin
          busy[c] = 1'b0;
          next_start[c] = bus_edges;
        end
      end

      if (random_commits && bus_edges >= next_commit) begin
        configure(1'b1);
        next_commit = bus_edges + $urandom_range(6000, 2000);
      end

      for (int c = 0; c < CHANNELS; c++)
        if (!busy[c] && !traffic_quiet && bus_edges >= next_start[c]) begin
          post_chain(c);
          did = 1'b1;
        end

      if (irq || $urandom_range(9) == 0) begin
        read_completions(COMPLETIONS + 1, taken);
        if (taken != 0) did = 1'b1;
      end

      for (int c = 0; c < CHANNELS; c++)
        if (busy[c] && outstanding[c].size() == 0 && posted[c].size() == 0) begin
          longint length;

          busy[c] = 1'b0;
          length = bus_edges - chain_start[c];
          busy_total[c] += length;
          chains_done[c]++;
          next_start[c] = bus_edges + (duty_gaps ? longint'(real'(length) * (1.0 - duty(c)) / duty(c))
                                                 : longint'($urandom_range(40)));
        end

      if ($urandom_range(49) == 0) read_status(value);
      if (!did) reg_idle($urandom_range(4, 1));
    endtask

    task automatic traffic;
      while (!traffic_stop) begin
        if (traffic_pause) begin
          traffic_paused = 1'b1;
          while (traffic_pause) @(negedge clk_bus);
          traffic_paused = 1'b0;
        end
        traffic_step();
      end
    endtask

    task automatic pause_traffic;
      traffic_pause = 1'b1;
      while (!traffic_paused) @(negedge clk_bus);
    endtask

    task automatic resume_traffic;
      traffic_pause = 1'b0;
      while (traffic_paused) @(negedge clk_bus);
    endtask

    task automatic start_traffic_state;
      for (int c = 0; c < CHANNELS; c++) begin
        busy[c]        = 1'b0;
        next_start[c]  = bus_edges + longint'(c * 7);
        busy_total[c]  = 0;
        chains_done[c] = 0;
      end
      traffic_start = bus_edges;
      traffic_stop  = 1'b0;
      traffic_quiet = 1'b0;
    endtask

    // Run traffic for a number of bus cycles, then let every chain finish
    task automatic run_traffic(input longint cycles);
      start_traffic_state();
      fork
        traffic();
        begin
          while (!(bus_edges >= traffic_start + cycles)) @(negedge clk_bus);
          traffic_quiet = 1'b1;
          while (traffic_pause) @(negedge clk_bus);
          traffic_stop = 1'b1;
        end
      join

      // Chains still running at the stop count as busy up to it
      traffic_end = bus_edges;
      for (int c = 0; c < CHANNELS; c++)
        if (busy[c]) busy_total[c] += traffic_end - chain_start[c];
      drain(400000);
    endtask

    // End of run
    task automatic check_timeout_maximum(input string label);
      logic [31:0] value;
      int          low;
      int          high;

      read_register(TIMEOUT_MAXIMUM, value);
      low  = maximum_strict < maximum_loose ? maximum_strict : maximum_loose;
      high = maximum_strict < maximum_loose ? maximum_loose : maximum_strict;
      if (value[31:16] != 0 || int'(value[15:0]) < low || int'(value[15:0]) > high)
        fail($sformatf("%s: timeout maximum reads %0d, the model gives %0d to %0d", label, value, low, high));
    endtask

    task automatic check_memory;
      int checked = 0;
      int exact = 0;

      for (int c = 0; c < CHANNELS; c++)
        if (outstanding[c].size() != 0 || posted[c].size() != 0)
          fail($sformatf("channel %0d ends with descriptors unsettled", c));

      // Changes one destination word behind the engine's back, to see the check below fire
      if (model_break) begin
        bit broken = 1'b0;

        foreach (allowed[index])
          if (!broken && allowed[index].size() == 1 && allowed[index][0] != old_value(index)) begin
            u_memory.poke(index, ~allowed[index][0]);
            broken = 1'b1;
            $display("model_break: word %08h changed in the memory model", 32'(index) << 3);
          end
        if (!broken) fail("model_break found no destination word to change");
      end

      foreach (allowed[index]) begin
        logic [63:0] value;
        logic [63:0] values [$];
        bit          match = 1'b0;

        value  = u_memory.peek(index);
        values = allowed[index];
        foreach (values[i]) if (value == values[i]) match = 1'b1;
        if (!match)
          fail($sformatf("word %08h holds %016h, expected %016h%s (descriptor %0d)", 32'(index) << 3, value,
                         values[0], values.size() > 1 ? " or another new value" : "", owner[index]));
        if (values.size() == 1) exact++;
        checked++;
      end
      foreach (u_memory.words[index])
        if (!allowed.exists(index) && u_memory.words[index] != old_value(index))
          fail($sformatf("word %08h written outside every destination", 32'(index) << 3));
      $display("memory: %0d destination words match the model, %0d of them exactly", checked, exact);
    endtask

    task automatic check_no_activity(input int cycles, input string label);
      int          reads;
      logic [31:0] value;

      reads = u_memory.reads_taken;
      reg_idle(cycles);
      if (u_memory.reads_taken != reads) fail($sformatf("%s: bus reads with every queue empty", label));
      read_register(COMPLETION, value);
      if (value != 0) fail($sformatf("%s: completion %08h with every queue empty", label, value));
    endtask

    // Power-up reset
    // Both resets are held low together one edge of each clock longer than a power-up reset needs, since on the
    // netlist the synchronizers clear only at the first edge.
    task automatic power_up;
      logic [31:0] status;

      next_rst_bus_n = 1'b0;
      next_rst_mem_n = 1'b0;
      while (both_low_bus < 8 || both_low_mem < 5) @(negedge clk_bus);
      next_rst_bus_n = 1'b1;
      next_rst_mem_n = 1'b1;
      wait_linked();
      power_up_expected = 1'b0;
      $display("power-up reset: both resets low together across %0d clk_bus and %0d mem clock edges",
               overlap_bus_edges, overlap_mem_edges);
      read_status(status);
      if (status !== {28'd0, single_mode, 3'b001}) fail($sformatf("status %08h after power-up", status));
      reg_expect(CONTROL, '0);

      // The mem side's flush request is still up when the bus side leaves reset
      reg_expect(INTERRUPT_STATUS, 32'h4, "after power-up");
      write_register(INTERRUPT_STATUS, 32'h4);
      reg_expect(INTERRUPT_STATUS, '0, "after its clear");
      reg_expect(INTERRUPT_ENABLE, '0);
      reg_expect(COMPLETION, '0);
      reg_expect(TIMEOUT_LIMIT, '0);
      reg_expect(TIMEOUT_MAXIMUM, '0);
      reg_expect(QUEUE_DATA_LOW, '0);
      reg_expect(QUEUE_DATA_HIGH, '0);
      reg_expect(QUEUE_COMMAND, '0);
      for (int c = 0; c < 8; c++) reg_expect(CHANNEL_CONFIG + 8'(c), '0);
      if (irq || bus_timeout) fail("irq or bus_timeout after power-up");
    endtask

    task automatic initial_configuration(input logic [15:0] limit);
      for (int c = 0; c < CHANNELS; c++) begin
        code_now[c]    = c % 4;
        two_now[c]     = c % 2;
        enable_now[c]  = 1'b1;
        code_before[c] = code_now[c];
        two_before[c]  = two_now[c];
      end
      setup_interrupts(limit);
      configure(1'b0);
    endtask

    // Power-up resets after the run's own
    // Both resets fall lead clk_bus edges apart, the bus reset first for a positive lead, and rise together once they
    // have been low together across the given clk_bus edges and four mem clock edges.
    task automatic power_up_fall(input int lead);
      @(negedge clk_bus);
      overlap_bus_edges = 0;
      power_up_expected = 1'b1;
      if (lead >= 0) bus_reset_fall();
      if (lead <= 0) mem_reset_fall();
      repeat (lead < 0 ? -lead : lead) @(negedge clk_bus);
      if (lead > 0) mem_reset_fall();
      if (lead < 0) bus_reset_fall();
    endtask

    task automatic power_up_release(input int edges);
      while (both_low_bus < edges || both_low_mem < 4) @(negedge clk_bus);
      next_rst_bus_n = 1'b1;
      next_rst_mem_n = 1'b1;
      #0.002;
      reset_rise_edge = bus_edges;
    endtask

    // Faults of a power-up reset's outcome, reported together
    string faults [$];

    // Outcome of a power-up reset
    // With first_write set, a write presented in the first cycle after the bus reset ends must be taken, since its
    // register is served then. Nothing that the register port held is carried out: its registers read 0, the
    // shadows stay clear and no queue word lands at the watched address, so descriptors posted and rung afterwards
    // move nothing until a commit, after which they complete. Every fault found before the commit is reported.
    task automatic power_up_outcome(input string label, input bit first_write, input logic [7:0] first_address,
                                    input logic [31:0] first_data);
      bit accepted;

      faults.delete();
      if (first_write) begin
        first_write_after_reset(first_address, first_data, accepted);
        if (accepted) begin
          reg_idle(1);
        end else begin
          faults.push_back($sformatf("write to %02h refused in the first cycle after the bus reset ended",
                                     first_address));
          write_register(first_address, first_data);
        end
      end
      power_up_state(label, first_write, first_address, first_data);
    endtask

    // The write presented in the cycle after B3, with the faults of a power-up reset in what the register port holds
    task automatic first_write_after_reset(input logic [7:0] address, input logic [31:0] data, output bit accepted);
      while (bus_edges < reset_rise_edge + 2) reg_idle(1);
      reg_cycle(1'b1, 1'b1, address, data, accepted);
      if (bus_edges != reset_rise_edge + 3) fail("scenario: the first write was not presented in the cycle after B3");
`ifdef DMA_BENCH_RTL
      if (dut.u_register_port.commit_request_q || dut.u_register_port.access_request_q
          || dut.u_register_port.clear_pending_q)
        faults.push_back("a commit or queue access request, or a clear, still pending after B3");
      if (dut.u_register_port.control || dut.u_register_port.configs != '0 || dut.u_register_port.queue_data != '0
          || dut.u_register_port.queue_command != '0)
        faults.push_back("control, a channel configuration, queue data or queue command still set after B3");
`endif
    endtask

    // Everything after the first write, with the faults found so far
    task automatic power_up_state(input string label, input bit first_write, input logic [7:0] first_address,
                                  input logic [31:0] first_data);
      string       message;
      logic [31:0] value;
      logic [31:0] expected;
      int          reads;
      int          fetches;

      wait_linked();
      power_up_expected = 1'b0;
      wait_transfer_idle();
      model_mem_reset();
      handled_bus_resets = bus_reset_count;
      handled_mem_resets = mem_reset_count;
      write_register(INTERRUPT_STATUS, 32'h4);

      // Registers, apart from the one written in the first cycle
      read_register(CONTROL, value);
      if (value != 0) faults.push_back($sformatf("control reads %08h", value));
      for (int c = 0; c < CHANNELS; c++) begin
        expected = first_write && first_address == CHANNEL_CONFIG + 8'(c) ? {28'd0, first_data[3:0]} : '0;
        read_register(CHANNEL_CONFIG + 8'(c), value);
        if (value != expected)
          faults.push_back($sformatf("channel %0d configuration reads %08h, expected %08h", c, value, expected));
      end
      expected = first_write && first_address == QUEUE_DATA_LOW ? first_data : '0;
      read_register(QUEUE_DATA_LOW, value);
      if (value != expected) faults.push_back($sformatf("queue data low reads %08h, expected %08h", value, expected));
      read_register(QUEUE_DATA_HIGH, value);
      if (value != 0) faults.push_back($sformatf("queue data high reads %08h", value));
      read_register(QUEUE_COMMAND, value);
      if (value != 0) faults.push_back($sformatf("queue command reads %08h", value));

`ifdef DMA_BENCH_RTL
      if (dut.u_shadows.engine_enable !== 1'b0 || dut.u_shadows.channel_configs !== '0)
        faults.push_back($sformatf("the shadows hold enable %b and configurations %h with no commit since",
                                   dut.u_shadows.engine_enable, dut.u_shadows.channel_configs));
      if (watched_writes != 0)
        faults.push_back($sformatf("a queue word written at word %02h of bank %0d with no queue command since",
                                   watch_address, watch_bank));
      fetches = sram_reads;
`endif

      // Descriptors rung with no commit since the reset
      reads = u_memory.reads_taken;
      for (int c = 0; c < CHANNELS; c++) post(small_descriptor(c));
      reg_idle(300);
      if (u_memory.reads_taken != reads)
        faults.push_back($sformatf("%0d bus reads with no commit since", u_memory.reads_taken - reads));
`ifdef DMA_BENCH_RTL
      if (sram_reads != fetches) faults.push_back($sformatf("%0d descriptor fetches with no commit since",
                                                            sram_reads - fetches));
`endif
      read_status(value);
      if (value[12:8] != 0) faults.push_back($sformatf("%0d completions queued with no commit since", value[12:8]));
      read_register(COMPLETION, value);
      if (value != 0) faults.push_back($sformatf("completion %08h with no commit since", value));
      if (faults.size() != 0) begin
        message = faults[0];
        for (int i = 1; i < faults.size(); i++) message = {message, "; ", faults[i]};
        fail($sformatf("%s: %s", label, message));
      end

      // A commit starts them
      initial_configuration(16'd0);
      drain(20000);
    endtask

    // A power-up reset with the register port's transfer registers set at its start, once both sides are in reset
    task automatic power_up_round(input int round, input bit commit, input bit access);
`ifdef DMA_BENCH_RTL
      int          holds [4] = '{7, 8, 10, 12};
      int          leads [4] = '{0, 2, -2, 0};
      int          c;
      int          slot;
      bit          half;
      logic [7:0]  first_address;
      logic [31:0] first_data;
      string       requests;
      string       falls;

      wait_linked();
      wait_transfer_idle();
      c    = (CHANNELS - 1 + round) % CHANNELS;
      slot = (5 * round + 3) % 32;
      half = round % 2 == 1;
      watch_bank      = c / 2;
      watch_address   = {1'(c), 5'(slot), half};
      watched_writes  = 0;
      deposit_commit  = commit;
      deposit_access  = access;
      deposit_data    = {$urandom(), $urandom() | 32'h1};
      deposit_command = {CHANNEL_BITS'(c), 5'(slot), half};

      power_up_fall(leads[round % 4]);
      while (dut.bus_edge_reset_n[0] || dut.mem_reset_bus_edge_n || dut.mem_reset_n != '0) @(negedge clk_bus);
      deposit_pending = 1'b1;
      while (deposit_pending) @(negedge clk_bus);
      power_up_release(holds[round % 4]);

      requests      = commit && access ? "commit and access requests" : (commit ? "commit request" : "access request");
      first_address = commit ? CHANNEL_CONFIG : QUEUE_DATA_LOW;
      first_data    = commit ? 32'hffff_fff6 : $urandom();
      power_up_outcome($sformatf("power-up reset %0d with the %s set", round, requests), 1'b1, first_address,
                       first_data);
      case (leads[round % 4])
        0:       falls = "both resets falling together";
        2:       falls = "the bus reset falling two edges first";
        default: falls = "the mem reset falling two edges first";
      endcase
      $display("power-up reset %0d, %s set at its start, %s: low together across %0d clk_bus", round, requests, falls,
               overlap_bus_edges);
      $display("  and %0d mem clock edges, nothing carried out, a write taken in the cycle after B3",
               overlap_mem_edges);
`endif
    endtask

    task automatic run_power_up;
`ifndef DMA_BENCH_RTL
      fail("power_up sets the register port's transfer registers by their names, which only the RTL build has");
`else
      int    round = 0;
      string requests;

      // The run's own power-up, with the registers set from time 0
      power_up_outcome("the run's own power-up", 1'b0, '0, '0);
      requests = single_mode ? "commit and access requests" : "commit request";
      $display("power-up reset from time 0 with the %s set: nothing carried out", requests);

      // Each request alone, and both together, where it applies
      for (int kind = 0; kind < (single_mode ? 3 : 1); kind++)
        for (int i = 0; i < (single_mode ? 2 : 4); i++) power_up_round(round++, kind != 1, kind != 0);
      check_memory();
`endif
    endtask

    // Register readback, with unnamed bits written as ones
    task automatic check_readback;
      for (int c = 0; c < CHANNELS; c++)
        reg_expect(CHANNEL_CONFIG + 8'(c), {28'd0, config_copy[c]}, "channel configuration");
      for (int c = CHANNELS; c < 8; c++) reg_expect(CHANNEL_CONFIG + 8'(c), '0, "configuration of a missing channel");
      reg_expect(CONTROL, {31'd0, control_copy}, "control");
      reg_expect(INTERRUPT_ENABLE, {29'd0, enable_copy}, "interrupt enable");
      reg_expect(TIMEOUT_LIMIT, {16'd0, limit_copy}, "timeout limit");
      reg_expect(QUEUE_DATA_LOW, data_low_copy, "queue data low");
      reg_expect(QUEUE_DATA_HIGH, data_high_copy, "queue data high");
      reg_expect(QUEUE_COMMAND, {19'd0, command_copy}, "queue command");
      write_register(QUEUE_DATA_LOW, 32'hffff_ffff);
      write_register(QUEUE_COMMAND, 32'hffff_fff8 | (CHANNELS - 1));
      write_register(INTERRUPT_ENABLE, 32'hffff_fff8);
      write_register(TIMEOUT_LIMIT, 32'hffff_0000);
      reg_expect(QUEUE_DATA_LOW, 32'hffff_ffff, "queue data low");
      reg_expect(QUEUE_COMMAND, 32'h0000_11f0 | (CHANNELS - 1), "queue command");
      reg_expect(INTERRUPT_ENABLE, '0, "interrupt enable");
      reg_expect(TIMEOUT_LIMIT, '0, "timeout limit");
      for (int address = 11; address < 16; address++) reg_expect(8'(address), '0, "unused address");
      for (int address = 8'h20; address < 256; address += 23) begin
        write_register(8'(address), 32'hffff_ffff);
        reg_expect(8'(address), '0, "unused address");
      end
    endtask

    // Workload
    task automatic run_workload;
      logic [31:0] value;
      longint      cycles = 40000;
      longint      total;

      void'($value$plusargs("cycles=%d", cycles));
      initial_configuration(16'd2000);
      traffic_limit  = 16'd2000;
      chain_percent  = 20;
      duty_gaps      = 1'b1;
      random_commits = 1'b1;
      next_commit    = bus_edges + 3000;
      burst_check    = 1'b1;
      u_memory.log_requests = 1'b1;
      run_traffic(cycles);

      total = traffic_end - traffic_start;
      for (int c = 0; c < CHANNELS; c++)
        $display("channel %0d: %0d chains, busy %0.1f%% of %0d cycles (aimed at %0.0f%%)", c, chains_done[c],
                 100.0 * real'(busy_total[c]) / real'(total), total, 100.0 * duty(c));
      for (int c = 0; c < CHANNELS; c++) if (chains_done[c] == 0) fail($sformatf("channel %0d ran no chain", c));
      if (completions_seen != completions_expected)
        fail($sformatf("%0d completions read, %0d expected", completions_seen, completions_expected));
      $display("completions: %0d read, %0d bursts checked, %0d descriptors", completions_seen, bursts_checked,
               descriptors_made);

      reg_idle(8);
      check_irq(value);
      if (value != 0) fail($sformatf("interrupt status %0h with every completion read", value));
      if (irq) fail("irq with every completion read");
      read_register(STATUS, value);
      if (value[12:8] != 0) fail("status counts completions after every completion was read");
      check_timeout_maximum("workload");
      $display("timeout maximum within the model's range %0d to %0d", maximum_strict, maximum_loose);
      check_readback();
      check_memory();
    endtask

    // Errors, invalid descriptors and ignored doorbells
    function automatic descriptor burst_descriptor(input int c, input int bursts, input int code);
      descriptor d;
      int        beats;

      beats = beats_for(code, 1 << 16);
      d = new_descriptor(c);
      d.rows               = 1;
      d.row_bytes          = 8 * beats * bursts;
      d.source_stride      = 0;
      d.destination_stride = 0;
      d.source             = source_base(c) + 32'(8 * $urandom_range(AREA_BYTES / 8 - 512));
      d.destination        = allocate(c, d.row_bytes);
      return d;
    endfunction

    task automatic mark_failing(input descriptor d, input bit write, input int burst, input int code);
      int     beats;
      longint index;

      beats = beats_for(code, 1 << 16);
      if (write) begin
        index = longint'((d.destination >> 3) + 32'(burst * beats + $urandom_range(beats - 1)));
        u_memory.write_failing[index] = 1'b1;
      end else begin
        index = longint'((d.source >> 3) + 32'(burst * beats + $urandom_range(beats - 1)));
        u_memory.read_failing[index] = 1'b1;
      end
    endtask

    task automatic run_errors;
      descriptor d;
      descriptor long_move;
      logic [31:0] value;
      int          reads;
      bit          done;
      int          taken;

      initial_configuration(16'd2000);

      // Read and write errors in the first, a middle and the last of five bursts, on every channel
      for (int c = 0; c < CHANNELS; c++)
        for (int write = 0; write < 2; write++)
          for (int position = 0; position < 3; position++) begin
            int burst;

            burst = position == 0 ? 0 : (position == 1 ? 2 : 4);
            d = burst_descriptor(c, 5, code_now[c]);
            mark_failing(d, write, burst, code_now[c]);
            d.flags[0] = $urandom_range(1);
            plan(d, code_now[c]);
            if (d.status != (write ? WRITE_ERROR : READ_ERROR)) fail("error descriptor planned without its error");
            post(d);
          end

      // Invalid descriptors, and two that the rules leave valid
      for (int c = 0; c < CHANNELS; c++)
        for (int kind = 0; kind < 8; kind++) begin
          d = small_descriptor(c);
          case (kind)
            0: d.source = d.source | 32'h4;
            1: d.destination = d.destination | 32'h2;
            2: d.row_bytes = d.row_bytes + 4;
            3: d.row_bytes = 0;
            4: begin d.rows = 2; d.source_stride = 36; d.destination_stride = 64; end
            5: begin d.rows = 3; d.source_stride = 64; d.destination_stride = 68; end
            6: begin d.rows = 1; d.source_stride = 13; d.destination_stride = 7; end
            7: begin d.source = 32'hffff_ffe0; d.row_bytes = 64; d.destination = allocate(c, 64); end
          endcase
          if (kind == 4 || kind == 5) d.destination = allocate(c, d.span(d.destination_stride));
          d.flags[0] = $urandom_range(1);
          plan(d, code_now[c]);
          if ((kind < 6) == d.valid) fail("invalid descriptor planned as valid");
          post(d);
        end
      drain(200000);
      $display("errors: read %0d, write %0d, descriptor %0d", status_seen[READ_ERROR], status_seen[WRITE_ERROR],
               status_seen[DESCRIPTOR_ERROR]);

      // A doorbell 33 ahead of an idle channel is ignored
      for (int c = 0; c < CHANNELS; c++) begin
        reads = u_memory.reads_taken;
        write_register(DOORBELL + 8'(c), 32'((tail[c] + 33) % 64));
        reg_idle(300);
        if (u_memory.reads_taken != reads) fail($sformatf("channel %0d moved after a doorbell 33 ahead", c));
        read_register(COMPLETION, value);
        if (value != 0) fail($sformatf("completion %08h after a doorbell 33 ahead of channel %0d", value, c));
        post(small_descriptor(c));
        drain(20000);
      end

      // A doorbell equal to the head of a busy channel is ignored
      for (int c = 0; c < CHANNELS; c++) begin
        int head;

        long_move = new_descriptor(c);
        long_move.rows               = 4;
        long_move.row_bytes          = 512;
        long_move.source_stride      = 512;
        long_move.destination_stride = 512;
        long_move.source             = source_base(c) + 32'h1000;
        long_move.destination        = allocate(c, 2048);
        plan(long_move, code_now[c]);
        head = tail[c];
        write_descriptor(long_move, done);
        post(small_descriptor(c));
        reads = u_memory.reads_taken;
        while (u_memory.reads_taken == reads) reg_idle(1);
        write_register(DOORBELL + 8'(c), 32'(head));
        read_completions(1, taken);
        if (taken != 0) fail($sformatf("channel %0d completed its long move before the test doorbell", c));
        drain(40000);
        reg_idle(300);
        read_register(COMPLETION, value);
        if (value != 0) fail($sformatf("completion %08h after a doorbell at the head of busy channel %0d", value, c));
      end

      // Commands for a channel beyond the last, which share word addresses with channel 0
      if (CHANNELS < 8) begin
        descriptor kept;

        kept = small_descriptor(0);
        write_descriptor(kept, done);
        write_register(QUEUE_DATA_LOW, 32'hffff_fff8);
        write_register(QUEUE_DATA_HIGH, 32'hffff_fff8);
        write_register(QUEUE_COMMAND, queue_command(CHANNELS, kept.slot(), 0));
        write_register(QUEUE_COMMAND, queue_command(CHANNELS, kept.slot(), 1));
        write_register(CHANNEL_CONFIG + 8'(CHANNELS), 32'hf);
        reg_expect(CHANNEL_CONFIG + 8'(CHANNELS), '0, "configuration of a missing channel");
        write_register(DOORBELL + 8'(CHANNELS), 32'(tail[0]));
        commit();
        reg_idle(200);
        read_register(COMPLETION, value);
        if (value != 0) fail($sformatf("completion %08h after commands for a missing channel", value));
        ring(0, done);
        drain(20000);
        $display("commands for channel %0d were dropped", CHANNELS);
      end

      check_memory();
    endtask

    // Back pressure
    task automatic fill_completion_queue(input bit invalid);
      logic [31:0] status;
      int          polls = 0;
      int          taken;
      descriptor   d;

      write_register(INTERRUPT_ENABLE, 32'h0);
      for (int c = 0; c < CHANNELS; c++)
        for (int i = 0; i < 4; i++) begin
          d = small_descriptor(c);
          if (invalid) begin
            d.row_bytes = 0;
            plan(d, code_now[c]);
          end
          post(d);
        end
      do begin
        read_status(status);
        if (++polls > 5000) fail($sformatf("completion queue never filled, %0d queued", status[12:8]));
      end while (status[12:8] != COMPLETIONS);
      reg_idle(400);
      read_status(status);
      if (status[12:8] != COMPLETIONS) fail($sformatf("a full completion queue counts %0d", status[12:8]));
      drain(100000);
      $display("completion queue filled with %s, nothing lost", invalid ? "descriptor errors" : "moves");
    endtask

    task automatic run_backpressure;
      logic [7:0]  addresses [$];
      logic [31:0] values [$];
      descriptor   d;
      bit          done;
      int          refusals;

      initial_configuration(16'd0);
      fill_completion_queue(1'b0);
      fill_completion_queue(1'b1);
      write_register(INTERRUPT_ENABLE, 32'h7);

      // Doorbells back to back, one descriptor each
      for (int c = 0; c < CHANNELS; c++)
        for (int i = 0; i < 3; i++) begin
          d = small_descriptor(c);
          write_descriptor(d, done);
        end
      for (int i = 0; i < 3; i++)
        for (int c = 0; c < CHANNELS; c++) begin
          addresses.push_back(DOORBELL + 8'(c));
          values.push_back(32'((tail[c] - 2 + i + 64) % 64));
        end
      reg_stream(addresses, values);
      reg_idle(1);
      for (int c = 0; c < CHANNELS; c++) note_rung(c);
      refusals = stream_refusals;
      $display("back-to-back doorbells: %0d refused cycles", refusals);
      if (refusals == 0) fail("back-to-back doorbells never met a full command FIFO");
      drain(40000);

      // Queue words back to back
      addresses.delete();
      values.delete();
      for (int c = 0; c < CHANNELS; c++) begin
        d = small_descriptor(c);
        d.index = tail[c];
        for (int half = 0; half < 2; half++) begin
          logic [63:0] word;

          word = half ? d.word1() : d.word0();
          addresses.push_back(QUEUE_DATA_LOW);
          values.push_back(word[31:0]);
          addresses.push_back(QUEUE_DATA_HIGH);
          values.push_back(word[63:32]);
          addresses.push_back(QUEUE_COMMAND);
          values.push_back(queue_command(c, d.slot(), half));
        end
        posted[c].push_back(d);
        tail[c] = (tail[c] + 1) % 64;
      end
      reg_stream(addresses, values);
      reg_idle(1);
      $display("back-to-back queue words: %0d refused cycles", stream_refusals);
      for (int c = 0; c < CHANNELS; c++) ring(c, done);
      drain(40000);

      // Every bus channel stalled for long stretches
      u_memory.stall_percent = 60;
      traffic_limit = 16'd0;
      run_traffic(30000);
      u_memory.stall_percent = 0;
      check_memory();
    endtask

    // Timeout
    task automatic wait_divided_edges(input int edges);
      longint target;

      target = divided_edges + edges;
      while (divided_edges < target) @(negedge clk_bus);
      #0.01;
    endtask

    // Waits until the model's count, taken at a divided edge, stands at a value, and returns in the negedge that
    // follows that edge
    task automatic wait_count(input int value);
      int polls = 0;

      forever begin
        @(negedge clk_bus);
        #0.01;
        if (bus_timeout_phase === 1'b0 && count_strict == value && count_loose == value) begin
          // The last divided edge was one cycle ago at most
          return;
        end
        if (++polls > 100000) fail($sformatf("timeout count never reached %0d", value));
      end
    endtask

    task automatic timeout_read(output descriptor d);
      d = new_descriptor(0);
      d.rows               = 1;
      d.row_bytes          = 8;
      d.source_stride      = 0;
      d.destination_stride = 0;
      d.source             = source_base(0) + 32'(8 * $urandom_range(1000));
      d.destination        = allocate(0, 8);
      plan(d, code_now[0]);
      u_memory.hold_rdata = 1'b1;
      post(d);
    endtask

    // Lets the held read beat transfer at the k-th rising edge after the present negedge (k of 2 or more)
    task automatic release_beat_at(input int k);
      repeat (k - 2) @(negedge clk_bus);
      #(bus_period / 4.0);
      u_memory.hold_rdata = 1'b0;
    endtask

    task automatic check_flag(input bit expected, input string label);
      logic [31:0] value;

      if (flag_strict != expected || flag_loose != expected)
        fail($sformatf("%s: the timeout model gives flag %b, the scenario %b", label, flag_strict, expected));
      check_irq(value);
      if (value[1] != expected) fail($sformatf("%s: interrupt status bit 1 is %b, expected %b", label, value[1], expected));
      if (irq != expected && enable_copy == 3'b010) fail($sformatf("%s: irq is %b, expected %b", label, irq, expected));
    endtask

    task automatic check_maximum(input int expected, input string label);
      logic [31:0] value;

      if (maximum_strict != expected || maximum_loose != expected)
        fail($sformatf("%s: the timeout model gives a maximum of %0d, the scenario %0d", label, maximum_strict, expected));
      read_register(TIMEOUT_MAXIMUM, value);
      if (value != 32'(expected)) fail($sformatf("%s: timeout maximum reads %0d, expected %0d", label, value, expected));
    endtask

    task automatic finish_timeout_read(input string label);
      u_memory.hold_rdata = 1'b0;
      drain(10000);
      write_register(INTERRUPT_STATUS, 32'h2);
      write_register(TIMEOUT_MAXIMUM, 32'h0);
      wait_divided_edges(2);
      check_flag(1'b0, {label, ", after the clears"});
      check_maximum(0, {label, ", after the clears"});
      $display("timeout: %s passed", label);
    endtask

    task automatic run_timeout;
      descriptor d;
      int        limit = 10;
      bit        accepted;
      int        answers;

      initial_configuration(16'd0);
      write_register(INTERRUPT_ENABLE, 32'h2);
      write_register(TIMEOUT_LIMIT, 32'(limit));
      u_memory.ready_percent = 100;
      u_memory.valid_percent = 100;
      u_memory.latency_min   = 1;
      u_memory.latency_max   = 1;

      // A read held past the limit sets the flag and irq, which stay until cleared
      timeout_read(d);
      wait_count(limit);
      wait_divided_edges(6);
      check_flag(1'b1, "read held past the limit");
      check_maximum(limit, "read held past the limit");
      finish_timeout_read("read held past the limit");

      // The count stands at limit - 2 after divided edge D, and reaches the limit at D + 4 unless a transfer falls in
      // the cycles ending at D + 2 and D + 3. A first beat at D + 4 itself is outside that window, so the flag sets.
      timeout_read(d);
      wait_count(limit - 2);
      release_beat_at(4);
      wait_divided_edges(2);
      check_flag(1'b1, "first beat at the divided edge");
      check_maximum(limit, "first beat at the divided edge");
      finish_timeout_read("first beat at the divided edge");

      // One cycle earlier the beat falls inside the window, and the count clears
      timeout_read(d);
      wait_count(limit - 2);
      release_beat_at(3);
      wait_divided_edges(2);
      check_flag(1'b0, "first beat one cycle before the divided edge");
      check_maximum(limit - 1, "first beat one cycle before the divided edge");
      finish_timeout_read("first beat one cycle before the divided edge");

      // A flag cleared while the count stays at the limit is not set again
      timeout_read(d);
      wait_count(limit);
      wait_divided_edges(2);
      write_register(INTERRUPT_STATUS, 32'h2);
      wait_divided_edges(8);
      if (count_strict != limit) fail("scenario: the count left the limit");
      check_flag(1'b0, "flag cleared at the limit");
      wait_divided_edges(8);
      check_flag(1'b0, "flag cleared at the limit, later");
      finish_timeout_read("flag cleared at the limit");

      // A clear of the flag taken at D + 2, in the window of the edge D + 4 that sets it, wins
      timeout_read(d);
      wait_count(limit - 2);
      reg_cycle(1'b1, 1'b1, INTERRUPT_STATUS, 32'h2, accepted);
      if (!accepted) fail("interrupt status write not accepted at once");
      reg_idle(1);
      wait_divided_edges(2);
      if (count_strict != limit) fail("scenario: the count did not reach the limit with the clear");
      check_flag(1'b0, "flag clear at the setting edge");
      wait_divided_edges(8);
      check_flag(1'b0, "flag clear at the setting edge, later");
      finish_timeout_read("flag clear at the setting edge");

      // A clear of the maximum taken at E + 2 wins over the update at E + 4, which a read at E + 5 shows
      write_register(TIMEOUT_LIMIT, 32'd40);
      timeout_read(d);
      wait_count(5);
      reg_cycle(1'b1, 1'b1, TIMEOUT_MAXIMUM, 32'h0, accepted);
      if (!accepted) fail("timeout maximum write not accepted at once");
      reg_idle(2);
      reg_cycle(1'b1, 1'b0, TIMEOUT_MAXIMUM, '0, accepted);
      if (!accepted) fail("timeout maximum read not accepted at once");
      if (maximum_strict != 0 || maximum_loose != 0 || count_strict != 7)
        fail($sformatf("scenario: the model gives count %0d and maximum %0d at the read", count_strict, maximum_strict));
      answers = read_answers;
      reg_idle(1);
      if (read_answers == answers) fail("timeout maximum read not answered");
      if (read_data != 0) fail($sformatf("maximum clear at an update: the maximum reads %0d, expected 0", read_data));
      finish_timeout_read("maximum clear at an update");

      // A limit of 0 never sets the flag
      write_register(TIMEOUT_LIMIT, 32'd0);
      timeout_read(d);
      wait_divided_edges(60);
      check_flag(1'b0, "limit of 0");
      u_memory.hold_rdata = 1'b0;
      drain(10000);
      $display("timeout: limit of 0 passed");
      check_memory();
    endtask

    // Bus reset
    task automatic bus_reset_fall;
      next_rst_bus_n = 1'b0;
      model_bus_reset();
    endtask

    task automatic mem_reset_fall;
      next_rst_mem_n = 1'b0;
      mem_reset_count++;
    endtask

    // Holds a request on the port until it is taken, and returns the clk_bus edge that took it
    task automatic hold_until_taken(input logic [7:0] address, input logic [31:0] data, output longint taken);
      bit accepted;
      int tries = 0;

      do begin
        reg_cycle(1'b1, 1'b1, address, data, accepted);
        if (++tries > 5000) fail($sformatf("held write to %02h never accepted", address));
      end while (!accepted);
      taken = bus_edges + 1;
      reg_cycle(1'b0, 1'b0, '0, '0, accepted);
    endtask

    task automatic bus_reset_round(input int round);
      descriptor   held;
      descriptor   last;
      logic [7:0]  addresses [$];
      logic [31:0] values [$];
      logic [31:0] value;
      int          c;
      int          c_held;
      int          hold;
      longint      taken_edge;
      longint      deadline;
      int          answers_at_rise;
      bit          done;
      real         fraction;

      pause_traffic();

      // A descriptor for a doorbell held across the reset, its words landed beforehand
      c_held = (round + 1) % CHANNELS;
      held = small_descriptor(c_held);
      write_descriptor(held, done);

      // Queue words and a doorbell in the command FIFO as the reset falls
      c = round % CHANNELS;
      last = small_descriptor(c);
      last.index = tail[c];
      for (int half = 0; half < 2; half++) begin
        logic [63:0] word;

        word = half ? last.word1() : last.word0();
        addresses.push_back(QUEUE_DATA_LOW);
        values.push_back(word[31:0]);
        addresses.push_back(QUEUE_DATA_HIGH);
        values.push_back(word[63:32]);
        addresses.push_back(QUEUE_COMMAND);
        values.push_back(queue_command(c, last.slot(), half));
      end
      addresses.push_back(DOORBELL + 8'(c));
      values.push_back(32'((tail[c] + 1) % 64));
      reg_stream(addresses, values);
      posted[c].push_back(last);
      tail[c] = (tail[c] + 1) % 64;
      note_rung(c);

      // Each round's reset falls at its own instant of the cycle before F1, one of eighths spread over the cycle,
      // before or after the falling edge. A status read presented in the cycle that ends at F1 is taken there and
      // answered. The held doorbell is presented from the cycle after F2, where it is refused.
      fraction = (real'(round % 8) + 0.5) / 8.0;
      @(negedge clk_bus);
      model_bus_reset();
      bus_fall_pending = 1'b1;
      if (fraction < 0.5) begin
        bus_fall_delay = bus_period * (0.5 + fraction);
        @(negedge clk_bus);
      end else begin
        bus_fall_delay = bus_period * (fraction - 0.5);
      end
      answers_at_rise = read_answers;
      next_valid   = 1'b1;
      next_write   = 1'b0;
      next_address = STATUS;
      hold = $urandom_range(8, 4);
      @(negedge clk_bus);
      next_valid = 1'b0;
      @(negedge clk_bus);
      next_valid   = 1'b1;
      next_write   = 1'b1;
      next_address = DOORBELL + 8'(c_held);
      next_data    = 32'(tail[c_held]);
      #0.003;
      if (bus_reset_edges != 2) fail("scenario: the bus reset did not fall in the cycle before F1");
      if (read_answers != answers_at_rise + 1) fail("status read taken at F1 of a bus reset not answered");
      repeat (hold - 3) @(negedge clk_bus);
      @(negedge clk_bus);
      next_rst_bus_n = 1'b1;
      #0.002;
      reset_rise_edge = bus_edges;
      answers_at_rise = read_answers;

      // Nothing is taken up to B3, and the register port answers from the cycle after it
      while (bus_edges < reset_rise_edge + 3) begin
        bit accepted;

        reg_cycle(1'b1, 1'b0, STATUS, '0, accepted);
        if (accepted && bus_edges + 1 <= reset_rise_edge + 3) fail("register port took a request before B3");
      end
      if (read_answers != answers_at_rise) fail("register port answered a read taken before B3");
      for (int i = 0; i < 3; i++) begin
        logic [7:0] address;
        bit         accepted;
        int         answers;

        address = (round + i) % 3 == 0 ? STATUS : ((round + i) % 3 == 1 ? COMPLETION : INTERRUPT_STATUS);
        reg_cycle(1'b1, 1'b0, address, '0, accepted);
        if (!accepted) fail($sformatf("read of %02h refused %0d cycles after B3", address, 2 * i));
        answers = read_answers;
        reg_cycle(1'b0, 1'b0, '0, '0, accepted);
        if (read_answers == answers) fail("read after B3 not answered");
        value = read_data;
        case (address)
          STATUS: begin
            if (value[12:8] != 0) fail($sformatf("status %08h after B3 counts completions", value));
            if (i == 0 && value[0]) fail($sformatf("status %08h in the cycle after B3 shows the mem side linked", value));
          end
          COMPLETION: if (value != 0) fail($sformatf("completion register reads %08h after B3", value));
          INTERRUPT_STATUS: if (value[0]) fail($sformatf("interrupt status %08h after B3 shows a completion", value));
        endcase
      end

      // The doorbell held from here is taken in the first cycle of link up
      hold_until_taken(DOORBELL + 8'(c_held), 32'(tail[c_held]), taken_edge);
      note_rung(c_held);
      if (single_mode) begin
        if (taken_edge != reset_rise_edge + 12)
          fail($sformatf("held doorbell taken at B%0d, link up is in the cycle after B11", taken_edge - reset_rise_edge));
      end else begin
        if (bus_step5_edge <= reset_rise_edge) fail("held doorbell taken before step 5 of the bus reset");
        if (bus_link_up_edges == 0) fail("held doorbell taken before the fourth clk_mem edge after step 5");
        deadline = bus_link_up_edges + 1;
        if (taken_edge > deadline)
          fail($sformatf("held doorbell taken at B%0d, later than 4 clk_mem and 3 clk_bus edges after step 5 at B%0d",
                         taken_edge - reset_rise_edge, bus_step5_edge - reset_rise_edge));
      end
      $display("bus reset %0d: falling %0.0f%% into the cycle, %0d edges, step 5 at B%0d, held doorbell taken at B%0d",
               round, 100.0 * fraction, hold, bus_step5_edge - reset_rise_edge, taken_edge - reset_rise_edge);
      resume_traffic();
    endtask

    task automatic run_bus_reset;
      int rounds = 8;

`ifndef DMA_BENCH_RTL
      fail("bus_reset times link up from the design's own flush links, which only the RTL build has");
`endif

      initial_configuration(16'd2000);
      traffic_limit = 16'd2000;
      start_traffic_state();
      fork
        traffic();
        begin
          for (int round = 0; round < rounds; round++) begin
            reg_idle(0);
            while (!(bus_edges >= traffic_start + 1500 * (round + 1))) @(negedge clk_bus);
            bus_reset_round(round);
          end
          while (!(bus_edges >= traffic_start + 1500 * (rounds + 1))) @(negedge clk_bus);
          traffic_quiet = 1'b1;
          traffic_stop  = 1'b1;
        end
      join
      drain(200000);
      $display("bus resets: %0d aborted completions, %0d completions", aborted_seen, completions_seen);
      if (aborted_seen == 0) fail("no bus reset met a move in flight");
      check_memory();
    endtask

    // Mem reset
    task automatic refused(input logic [7:0] address, input string label);
      bit accepted;

      reg_cycle(1'b1, 1'b1, address, 32'(tail[0]), accepted);
      if (accepted) fail($sformatf("%s accepted while the mem side was not linked", label));
      reg_cycle(1'b0, 1'b0, '0, '0, accepted);
    endtask

    task automatic mem_reset_round(input int round);
      logic [31:0] value;
      logic [31:0] status;
      longint      fall_edge;
      longint      taken_edge;
      longint      deadline;
      bit          accepted;
      int          answers;
      int          polls;

      pause_traffic();

      // A completion queued and a read request held at the fall
      polls = 0;
      do begin
        read_status(status);
        if (++polls > 3000) fail("no completion queued for the mem reset");
      end while (status[12:8] == 0);
      u_memory.hold_read_ready = 1'b1;
      polls = 0;
      while (!bus_read_valid) begin
        @(negedge clk_bus);
        if (++polls > 20000) fail("no read request to hold at the mem reset");
      end

      // A doorbell that repeats the last tail, presented in the cycle before the fall, is pushed at the edge after it
      next_valid   = 1'b1;
      next_write   = 1'b1;
      next_address = DOORBELL + 8'(round % CHANNELS);
      next_data    = 32'(rung_tail(round % CHANNELS));
      @(negedge clk_bus);
      mem_step2_seen = 1'b0;
      mem_reset_fall();
      fall_edge = bus_edges;
      watch_fall_edge = fall_edge;
      next_valid   = 1'b1;
      next_write   = 1'b0;
      next_address = COMPLETION;
      #0.003;
      if (!port_accepted) fail("completion read refused in the first cycle of a mem reset");
      answers = read_answers;
      reg_cycle(1'b0, 1'b0, '0, '0, accepted);
      if (read_answers == answers) fail("completion read at a mem reset not answered");
      if (!read_data[31]) fail($sformatf("completion read before step 2 returned %08h with one queued", read_data));
      take_completion(read_data);
      watch_requests = 1'b1;

      // Until link up, status reads are served and commits, queue commands and doorbells wait
      polls = 0;
      while (!mem_step2_seen) begin
        reg_idle(1);
        if (++polls > 20) fail("the bus side never saw the mem link's request during a mem reset");
      end
      read_register(COMPLETION, value);
      if (value != 0) fail($sformatf("completion read after step 2 of a mem reset returned %08h", value));
      model_mem_reset();
      read_status(status);
      if (!status[1] || status[0]) fail($sformatf("status %08h during a mem reset", status));
      refused(COMMIT, "commit");
      refused(DOORBELL, "doorbell");
      refused(QUEUE_COMMAND, "queue command");
      check_irq(value);
      if (!value[2]) fail($sformatf("interrupt status %08h during a mem reset", value));
      if (!irq) fail("irq low during a mem reset with bit 2 enabled");
      u_memory.hold_read_ready = 1'b0;

      // Every transaction on the bus ends, and then the reset rises with a commit held
      polls = 0;
      while (u_memory.outstanding() || bus_read_valid || bus_write_valid || bus_wdata_valid) begin
        read_register(STATUS, status);
        if (status[0]) fail("mem side linked during its reset");
        if (++polls > 5000) fail("bus transactions never ended during a mem reset");
      end
      read_register(COMPLETION, value);
      if (value != 0) fail($sformatf("completion read during a mem reset returned %08h", value));
      refused(COMMIT, "commit");
      if (!mem_step2_seen) fail("the bus side never saw the mem link's request during a mem reset");
      @(negedge clk_bus);
      mem_step5_seen = 1'b0;
      next_rst_mem_n = 1'b1;
      #0.002;
      reset_rise_edge = bus_edges;
      hold_until_taken(COMMIT, '0, taken_edge);
      watch_requests = 1'b0;
      if (single_mode) begin
        if (taken_edge != reset_rise_edge + 10)
          fail($sformatf("held commit taken at B%0d, link up is in the cycle after B9", taken_edge - reset_rise_edge));
      end else begin
        if (!mem_step5_seen) fail("held commit taken before step 5 of the mem reset");
        deadline = mem_step5_bus_edges + 4 + 1;
        if (taken_edge > deadline)
          fail($sformatf("held commit taken %0d clk_bus edges after step 5, later than four",
                         taken_edge - mem_step5_bus_edges));
      end
      wait_transfer_idle();
      $display("mem reset %0d: step 2 at F%0d of clk_bus, held commit taken at B%0d, %0d clk_bus edges after step 5",
               round, mem_step2_edge - fall_edge, taken_edge - reset_rise_edge, taken_edge - mem_step5_bus_edges);

      // The queues are empty, bit 2 clears, and traffic carries on
      check_no_activity(200, "after a mem reset");
      write_register(INTERRUPT_STATUS, 32'h4);
      check_irq(value);
      if (value[2]) fail("interrupt status bit 2 did not clear after the mem reset");
      resume_traffic();
    endtask

    // A mem reset around one clk_mem edge and no clk_bus edge, mode func. On the RTL the mem link's request reaches
    // the bus side 90% of a clk_bus period late, so the bus side sees it one or two edges after the register port's
    // copy of the mem reset is released. A commit held from the cycle after F2 waits for link up.
    task automatic short_mem_reset_round(input int round);
      bit          accepted;
      int          tries = 0;
      longint      taken_edge;
      logic [31:0] value;

      pause_traffic();
`ifdef DMA_BENCH_RTL
      delay_mem_request = 1'b1;
      while (!mem_request_delayed) @(negedge clk_bus);
`endif
      short_mem_reset = 1'b1;
      while (short_mem_reset) @(negedge clk_bus);
      mem_reset_count++;
      while (bus_edges <= short_mem_reset_edge + 1) @(negedge clk_bus);
      do begin
        reg_cycle(1'b1, 1'b1, COMMIT, '0, accepted);
        if (++tries > 5000) fail("commit held after a short mem reset never accepted");
      end while (!accepted);
      taken_edge = bus_edges + 1;
      reg_cycle(1'b0, 1'b0, '0, '0, accepted);
`ifdef DMA_BENCH_RTL
      delay_mem_request = 1'b0;
`endif
      wait_transfer_idle();
      model_mem_reset();
      check_irq(value);
      if (!value[2]) fail($sformatf("interrupt status %08h after a short mem reset", value));
      write_register(INTERRUPT_STATUS, 32'h4);
      $display("short mem reset %0d: held commit taken at F%0d of clk_bus", round,
               taken_edge - short_mem_reset_edge);
      resume_traffic();
    endtask

    task automatic run_mem_reset;
      int rounds = 6;

`ifndef DMA_BENCH_RTL
      fail("mem_reset times its steps from the design's own flush links, which only the RTL build has");
`endif

      initial_configuration(16'd2000);
      traffic_limit = 16'd2000;
      start_traffic_state();
      fork
        traffic();
        begin
          for (int round = 0; round < rounds; round++) begin
            while (!(bus_edges >= traffic_start + 1500 * (round + 1))) @(negedge clk_bus);
            mem_reset_round(round);
            if (!single_mode) short_mem_reset_round(round);
          end
          while (!(bus_edges >= traffic_start + 1500 * (rounds + 1))) @(negedge clk_bus);
          traffic_quiet = 1'b1;
          traffic_stop  = 1'b1;
        end
      join
      drain(200000);
      check_memory();
    endtask

    // Overlapping resets
    task automatic overlapping_round(input bit bus_first, input int offset);
      logic [31:0] status;
      logic [31:0] value;
      int          bus_hold;
      int          mem_hold;
      int          polls;
      bit          mem_released;
      bit          late_bus_reset;
      longint      mem_edges_at_release;

      // The bus reset lasts four edges, so both resets are low together across four clk_bus edges at most
      pause_traffic();
      bus_hold = 4;
      mem_hold = 6;
      @(negedge clk_bus);
      overlap_bus_edges = 0;
      mem_released = 1'b0;
      fork
        begin
          if (!bus_first) repeat (offset) @(negedge clk_bus);
          bus_reset_fall();
          late_bus_reset = mem_released && mem_edges >= mem_edges_at_release + 4;
          repeat (bus_hold) @(negedge clk_bus);
          next_rst_bus_n = 1'b1;
        end
        begin
          if (bus_first) repeat (offset) @(negedge clk_bus);

          // A doorbell that repeats the last tail, presented as the mem reset falls, is taken at F1 unless the bus
          // reset has closed the port, and dropped with the queues
          mem_reset_fall();
          next_valid   = 1'b1;
          next_write   = 1'b1;
          next_address = DOORBELL + 8'(offset % CHANNELS);
          next_data    = 32'(rung_tail(offset % CHANNELS));
          @(negedge clk_bus);
          next_valid   = 1'b0;
          repeat (mem_hold - 1) @(negedge clk_bus);
          next_rst_mem_n = 1'b1;
          #0.002;
          mem_released = 1'b1;
          mem_edges_at_release = mem_edges;
        end
      join

      // Both handshakes end linked
      polls = 0;
      do begin
        read_register(STATUS, status);
        if (++polls > 3000) fail($sformatf("no link up after overlapping resets (%s first, offset %0d)",
                                           bus_first ? "bus" : "mem", offset));
      end while (!status[0] || status[1]);
      model_mem_reset();

      // A bus reset's outcome on the bus side, a mem reset's on the mem side
      reg_expect(CONTROL, '0, "after overlapping resets");
      reg_expect(INTERRUPT_ENABLE, '0, "after overlapping resets");
      reg_expect(TIMEOUT_LIMIT, '0, "after overlapping resets");
      reg_expect(QUEUE_DATA_LOW, '0, "after overlapping resets");
      reg_expect(QUEUE_COMMAND, '0, "after overlapping resets");
      reg_expect(CHANNEL_CONFIG, '0, "after overlapping resets");
      read_register(INTERRUPT_STATUS, value);
      // A bus reset that falls once the mem side may have seen the acknowledge of its flush clears bit 2 for good
      if (!value[2] && !late_bus_reset)
        fail($sformatf("interrupt status %08h after overlapping resets (%s reset first, offset %0d)", value,
                       bus_first ? "bus" : "mem", offset));
      $display("overlapping resets, %s first, offset %0d, both low across %0d clk_bus edges: linked after %0d reads,",
               bus_first ? "bus" : "mem", offset, overlap_bus_edges, polls, " interrupt status %0h", value);
      reconfigure();
      check_no_activity(100, "after overlapping resets");
      write_register(INTERRUPT_STATUS, 32'h4);
      handled_bus_resets = bus_reset_count;
      resume_traffic();
    endtask

    // The transfer of a round: a queue command for channel c's first slot, with its queue data, or a commit of new
    // burst codes with the engine enabled. The request to present is returned in address and data.
    task automatic round_transfer(input bit queue_kind, input int round, input int c, output logic [7:0] address,
                                  output logic [31:0] data, output descriptor d);
      bit done;

      d = null;
      if (queue_kind) begin
        d = small_descriptor(c);
        d.index = 0;
        queue_word(c, d.slot(), 0, d.word0(), done);
        write_register(QUEUE_DATA_LOW, d.word1() & 64'hffff_ffff);
        write_register(QUEUE_DATA_HIGH, d.word1() >> 32);
        {address, data} = {QUEUE_COMMAND, queue_command(c, d.slot(), 1)};
      end else begin
        for (int k = 0; k < CHANNELS; k++) begin
          code_before[k] = code_now[k];
          if (HALF_BEATS == 2) code_now[k] = code_before[k] == 0 ? 1 + (k + round) % 3 : 0;
          else code_now[k] = (code_before[k] + 1 + (k + round) % 3) % 4;
          write_register(CHANNEL_CONFIG + 8'(k), config_word(k));
        end
        write_register(CONTROL, 32'h1);
        {address, data} = {COMMIT, 32'(round)};
      end
      wait_transfer_idle();
`ifdef DMA_BENCH_RTL
      watch_bank     = queue_kind ? c / 2 : -1;
      watch_address  = {1'(c), 5'(d == null ? 0 : d.slot()), 1'b1};
      watched_writes = 0;
`endif
    endtask

    // A round's transfer carried out: the queue word's descriptor runs, or the committed codes show in the burst
    // lengths with no commit since
    task automatic round_carried_out(input bit queue_kind, input int c, input descriptor d, input string label);
      bit done;

      if (queue_kind) begin
        reconfigure();
        posted[c].push_back(d);
        tail[c] = 1;
        ring(c, done);
        drain(20000);
      end else begin
        first_bursts();
        u_memory.log_requests = 1'b0;
        for (int k = 0; k < CHANNELS; k++)
          if (first_beats[k] != shown_beats(code_now[k]))
            fail($sformatf("%s: channel %0d bursts of %0d beats, committed %0d, before %0d", label, k, first_beats[k],
                           shown_beats(code_now[k]), shown_beats(code_before[k])));
        reconfigure();
      end
    endtask

    // Both resets falling together with a commit, or in mode single a queue command, taken at F1 or F2
    // Low together across four clk_bus edges, the handshake runs to its end once the mem side is out of reset, so the
    // shadows hold the committed configuration, which the burst lengths show with no commit since, or the word lands
    // in its SRAM and its descriptor runs. The bus reset's clear of the register port's copies follows the handshake.
    // Low together across seven edges or more, the resets are a power-up reset, which carries out neither.
    task automatic together_round(input bit queue_kind, input bit second, input int round, input bit power_up_kind);
      logic [7:0]  address;
      logic [31:0] data;
      descriptor   d;
      int          c;
      longint      fall_edge;
      int          hold;
      string       what;

      c = round % CHANNELS;
      hold = power_up_kind ? 7 + round % 4 : 4;
      wait_linked();
      wait_transfer_idle();
      round_transfer(queue_kind, round, c, address, data, d);

      @(negedge clk_bus);
      overlap_bus_edges = 0;
      power_up_expected = power_up_kind;
      fall_edge = bus_edges;
      bus_reset_fall();
      mem_reset_fall();
      next_valid   = !second;
      next_write   = 1'b1;
      next_address = address;
      next_data    = data;
      if (second) begin
        @(negedge clk_bus);
        next_valid = 1'b1;
      end
      #0.003;
      if (!port_accepted)
        fail($sformatf("request to %02h refused at F%0d of both resets falling together", address, second ? 2 : 1));
      @(negedge clk_bus);
      next_valid = 1'b0;
      if (power_up_kind) begin
        power_up_release(hold);
      end else begin
        while (bus_edges < fall_edge + hold) @(negedge clk_bus);
        next_rst_bus_n = 1'b1;
        next_rst_mem_n = 1'b1;
      end
      what = queue_kind ? "queue command" : "commit";

      // Neither the commit nor the queue word is carried out after a power-up reset
      if (power_up_kind) begin
        power_up_outcome($sformatf("%s at F%0d of a power-up reset", what, second ? 2 : 1), 1'b1,
                         queue_kind ? QUEUE_DATA_LOW : CHANNEL_CONFIG + 8'(c), $urandom() & 32'hffff_fffe);
        $display("both resets falling together with a %s taken at F%0d, low together across %0d clk_bus edges: %s",
                 what, second ? 2 : 1, overlap_bus_edges, "not carried out");
        return;
      end

      wait_linked();
      wait_transfer_idle();
      model_mem_reset();
      handled_bus_resets = bus_reset_count;
      handled_mem_resets = mem_reset_count;
      write_register(INTERRUPT_STATUS, 32'h4);
      reg_expect(CONTROL, '0, "after both resets and the handshake");
      reg_expect(CHANNEL_CONFIG, '0, "after both resets and the handshake");
      reg_expect(QUEUE_DATA_LOW, '0, "after both resets and the handshake");
      reg_expect(QUEUE_COMMAND, '0, "after both resets and the handshake");

      round_carried_out(queue_kind, c, d, $sformatf("commit at F%0d of both resets", second ? 2 : 1));
      $display("both resets falling together with a %s taken at F%0d, low together across %0d clk_bus edges: %s",
               what, second ? 2 : 1, overlap_bus_edges, "carried out after the mem reset");
    endtask

    // Both resets low together across five or six clk_bus edges
    // The register port's count of edges with both its copies asserted reaches six to eight, so a commit or queue
    // command that it took is either carried out, as where both are low across four edges or fewer, or not at all,
    // as after a power-up reset, and never in part. The write presented in the cycle after B3 tells which. After a
    // power-up reset it is taken there. Otherwise it waits for the handshake, which the mem side answers no earlier
    // than M12 after its reset rises, long after B3 since the resets rise less than a clk_bus period apart. The
    // earlier reset falls a fraction of a cycle after a clk_bus edge and the other lag cycles after it (falls 0
    // together, 1 the bus reset first, 2 the mem reset first), and the port takes the request at that edge or at F1
    // or F2 of the earlier fall (place -1, 1 or 2). Taken at the edge, both fall within the cycle, before the mem
    // side can answer. Once both have been low together across edges clk_bus edges, the earlier rises a fraction of
    // a cycle after the last of them and the other gap cycles later (rises 0 the mem reset first, 1 together, 2 the
    // bus reset first).
    int either_places [3] = '{-1, 1, 2};
    int either_outcomes [2] = '{0, 0};
    int either_late_clears = 0;

    task automatic either_round(input bit queue_kind, input int place, input int falls, input int rises,
                                input int edges, input int round);
      logic [7:0]  address;
      logic [31:0] data;
      logic [7:0]  first_address;
      logic [31:0] first_data;
      descriptor   d;
      int          c;
      bit          accepted;
      real         fall_fraction;
      real         lag;
      real         rise_fraction;
      real         gap;
      string       what;
      string       taken;
      string       earlier;
      string       fell;
      string       rose;
      string       label;
      string       late;

      c = round % CHANNELS;
      wait_linked();
      wait_transfer_idle();
      round_transfer(queue_kind, round, c, address, data, d);

      // Falls, and the take
      fall_fraction = $urandom_range(place < 0 ? 45 : 95, 5) / 100.0;
      lag           = falls == 0 ? 0.0 : $urandom_range(place < 0 ? 45 : 95, 5) / 100.0;
      @(negedge clk_bus);
      overlap_bus_edges = 0;
      either_expected   = 1'b1;
      mem_ran_at_clear  = 1'b0;
      model_bus_reset();
      mem_reset_count++;
      bus_move_to      = 1'b0;
      mem_move_to      = 1'b0;
      bus_move_delay   = bus_period * (0.5 + fall_fraction + (falls == 2 ? lag : 0.0));
      mem_move_delay   = bus_period * (0.5 + fall_fraction + (falls == 1 ? lag : 0.0));
      bus_move_pending = 1'b1;
      mem_move_pending = 1'b1;
      repeat (place < 0 ? 0 : place) @(negedge clk_bus);
      next_valid   = 1'b1;
      next_write   = 1'b1;
      next_address = address;
      next_data    = data;
      #0.003;
      if (!port_accepted) fail($sformatf("request to %02h refused at place %0d of the earlier fall", address, place));
      @(negedge clk_bus);
      next_valid = 1'b0;

      // Rises
      rise_fraction = $urandom_range(95, 5) / 100.0;
      gap           = rises == 1 ? 0.0 : $urandom_range(95, 5) / 100.0;
      while (both_low_bus < edges - 1) @(negedge clk_bus);
      bus_move_to      = 1'b1;
      mem_move_to      = 1'b1;
      bus_move_delay   = bus_period * (0.5 + rise_fraction + (rises == 0 ? gap : 0.0));
      mem_move_delay   = bus_period * (0.5 + rise_fraction + (rises == 2 ? gap : 0.0));
      bus_move_pending = 1'b1;
      mem_move_pending = 1'b1;
      @(negedge clk_bus);
      while (!rst_bus_n || !rst_mem_n) @(negedge clk_bus);
      reset_rise_edge = bus_rise_edges_before;

      // String variables, since a conditional between literals pads the shorter one
      what = "commit";
      if (queue_kind) what = "queue command";
      taken = "at F1";
      if (place < 0) taken = "at the edge before the fall";
      if (place == 2) taken = "at F2";
      earlier = "bus";
      if (falls == 2) earlier = "mem";
      fell = $sformatf("the %s reset falling %0.2f into a cycle, the other %0.2f later", earlier, fall_fraction, lag);
      if (falls == 0) fell = $sformatf("both resets falling %0.2f into a cycle", fall_fraction);
      earlier = "bus";
      if (rises == 0) earlier = "mem";
      rose = $sformatf("the %s reset rising %0.2f after the last edge, the other %0.2f later", earlier,
                       rise_fraction, gap);
      if (rises == 1) rose = $sformatf("both rising %0.2f after the last edge", rise_fraction);
      label = $sformatf("%s taken %s, %s, %s", what, taken, fell, rose);

      // Outcome, told by the first write
      first_address = queue_kind ? QUEUE_DATA_LOW : CHANNEL_CONFIG + 8'(c);
      first_data    = $urandom() & 32'hffff_fffe;
      faults.delete();
      first_write_after_reset(first_address, first_data, accepted);
      if (overlap_bus_edges != edges)
        fail($sformatf("%s: both resets low together across %0d clk_bus edges, not the %0d of the round", label,
                       overlap_bus_edges, edges));
      either_expected   = 1'b0;
      power_up_expected = 1'b0;
      late = "";
      if (mem_ran_at_clear) begin
        late = ", the clear landing with the mem side out of reset";
        either_late_clears++;
      end
      either_outcomes[accepted]++;

      // Not carried out, as after a power-up reset
      if (accepted) begin
        reg_idle(1);
        power_up_state(label, 1'b1, first_address, first_data);
        $display("%s: low together across %0d clk_bus and %0d mem clock edges, not carried out%s", label,
                 overlap_bus_edges, overlap_mem_edges, late);
        return;
      end

      // Carried out once the mem side is out of reset, and the clear applied after the handshake
      write_register(first_address, first_data);
      wait_linked();
      wait_transfer_idle();
      model_mem_reset();
      handled_bus_resets = bus_reset_count;
      handled_mem_resets = mem_reset_count;
      write_register(INTERRUPT_STATUS, 32'h4);
      reg_expect(CONTROL, '0, label);
      for (int k = 0; k < CHANNELS; k++)
        reg_expect(CHANNEL_CONFIG + 8'(k), first_address == CHANNEL_CONFIG + 8'(k) ? {28'd0, first_data[3:0]} : '0,
                   label);
      reg_expect(QUEUE_DATA_LOW, first_address == QUEUE_DATA_LOW ? first_data : '0, label);
      reg_expect(QUEUE_COMMAND, '0, label);
      round_carried_out(queue_kind, c, d, label);
      $display("%s: low together across %0d clk_bus and %0d mem clock edges, carried out", label, overlap_bus_edges,
               overlap_mem_edges);
    endtask

    task automatic run_overlapping_resets;
      initial_configuration(16'd2000);
      traffic_limit = 16'd2000;
      start_traffic_state();
      fork
        traffic();
        begin
          for (int first = 0; first < 2; first++)
            for (int offset = 0; offset <= 22; offset++) begin
              reg_idle(0);
              while (!(bus_edges >= traffic_start + 600 * (first * 23 + offset + 1))) @(negedge clk_bus);
              overlapping_round(first == 0, offset);
            end
          while (!(bus_edges >= traffic_start + 600 * 47)) @(negedge clk_bus);
          traffic_quiet = 1'b1;
          traffic_stop  = 1'b1;
        end
      join
      drain(200000);
      for (int round = 0; round < 4; round++) together_round(1'b0, round % 2 == 1, round, 1'b0);
      if (single_mode) for (int round = 0; round < 4; round++) together_round(1'b1, round % 2 == 1, round, 1'b0);
      for (int round = 0; round < 4; round++) together_round(1'b0, round % 2 == 1, round, 1'b1);
      if (single_mode) for (int round = 0; round < 4; round++) together_round(1'b1, round % 2 == 1, round, 1'b1);

      // Five and six edges, with either reset first or both together, at any point of a cycle
      foreach (either_places[p])
        for (int edges = 5; edges <= 6; edges++)
          for (int falls = 0; falls < 3; falls++) begin
            either_round(1'b0, either_places[p], falls, (p + falls + edges) % 3, edges, p + falls);
            if (single_mode) either_round(1'b1, either_places[p], falls, (p + falls + edges + 1) % 3, edges, p + falls);
          end
      $display("overlapping resets of five or six clk_bus edges: %0d carried out, %0d not, %0d of them with the %s",
               either_outcomes[0], either_outcomes[1], either_late_clears,
               "clear landing after the mem side left reset");
      check_memory();
    endtask

    // Resets that fall inside the master's window
    // A doorbell, queue command, commit or read is presented in the cycle in which a reset falls, after the master has
    // taken reg_ready, or in the cycle after, so the port takes it at F1 or F2 and carries it out there. A read taken
    // at the edge before the fall is answered in the cycle the fall lands in, and both reads are answered in full. In
    // a bus round the doorbell rings a descriptor written before, and the queue command writes the second word of a
    // descriptor that is rung after link up, so both must land.
    task automatic window_round(input bit mem_kind, input int kind, input bit second, input int round);
      logic [7:0]  address;
      logic [31:0] data;
      bit          write;
      bit          accepted;
      bit          done;
      int          answers;
      int          c;
      descriptor   d;

      c = round % CHANNELS;
      wait_linked();
      wait_transfer_idle();
      reg_idle(2);
      d = null;
      case (kind)
        0: begin
          if (!mem_kind) begin
            d = small_descriptor(c);
            write_descriptor(d, done);
            if (!done) fail("scenario: descriptor before a late bus reset not written");
          end
          {write, address, data} = {1'b1, DOORBELL + 8'(c), 32'(mem_kind ? rung_tail(c) : tail[c])};
        end
        1: begin
          if (mem_kind) begin
            {write, address, data} = {1'b1, QUEUE_COMMAND, queue_command(c, 31 - round % 8, round % 2)};
          end else begin
            d = small_descriptor(c);
            d.index = tail[c];
            queue_word(c, d.slot(), 0, d.word0(), done);
            write_register(QUEUE_DATA_LOW, d.word1() & 64'hffff_ffff);
            write_register(QUEUE_DATA_HIGH, d.word1() >> 32);
            {write, address, data} = {1'b1, QUEUE_COMMAND, queue_command(c, d.slot(), 1)};
          end
        end
        2:       {write, address, data} = {1'b1, COMMIT, 32'(round)};
        default: {write, address, data} = {1'b0, STATUS, 32'd0};
      endcase
      wait_transfer_idle();
      if (!write) begin
        reg_cycle(1'b1, 1'b0, COMPLETION, '0, accepted);
        if (!accepted) fail("read refused before a late reset");
      end
      @(negedge clk_bus);
      if (second) next_valid = 1'b0;
      else begin
        next_valid   = 1'b1;
        next_write   = write;
        next_address = address;
        next_data    = data;
      end
      if (mem_kind) begin
        late_mem_fall = 1'b1;
        mem_reset_count++;
      end else begin
        late_bus_fall = 1'b1;
        model_bus_reset();
      end
      if (second) begin
        @(negedge clk_bus);
        next_valid   = 1'b1;
        next_write   = write;
        next_address = address;
        next_data    = data;
      end
      #0.003;
      if (!port_accepted)
        fail($sformatf("request to %02h refused in the cycle that ends at F%0d of a reset falling late", address,
                       second ? 2 : 1));
      answers = read_answers;
      @(negedge clk_bus);
      next_valid = 1'b0;
      #0.003;
      if (!write && read_answers == answers)
        fail($sformatf("read taken at F%0d of a reset not answered", second ? 2 : 1));
      repeat (4) @(negedge clk_bus);
      if (mem_kind) begin
        next_rst_mem_n = 1'b1;
        wait_linked();
        model_mem_reset();
        write_register(INTERRUPT_STATUS, 32'h4);
      end else begin
        next_rst_bus_n = 1'b1;
        handled_bus_resets = bus_reset_count;
        wait_linked();
      end
      wait_transfer_idle();
      reconfigure();
      if (d != null) begin
        if (kind == 1) begin
          posted[c].push_back(d);
          tail[c] = (tail[c] + 1) % 64;
          ring(c, done);
        end else begin
          note_rung(c);
        end
        drain(20000);
      end
      begin
        string names [4] = '{"doorbell", "queue command", "commit", "read"};
        string side;
        string cycle;

        side  = mem_kind ? "mem" : "bus";
        cycle = second ? "before" : "of";
        $display("%s reset falling late in the cycle %s a %s: taken at F%0d and carried out", side, cycle, names[kind],
                 second ? 2 : 1);
      end
    endtask

    // A read beat or a write response presented by the memory in the cycle that ends at F1 or F2 of a bus reset
    // falling late, where both sides still take it
    task automatic window_bus_round(input bit response, input bit second, input int round);
      descriptor d;
      int        c;
      int        given;
      int        polls = 0;

      c = round % CHANNELS;
      wait_linked();
      wait_transfer_idle();
      u_memory.valid_percent = 100;
      u_memory.stall_percent = 0;
      if (response) u_memory.hold_resp = 1'b1;
      else u_memory.hold_rdata = 1'b1;
      d = small_descriptor(c);
      post(d);

      // The beat or response waits, due, until the cycle chosen
      while (response ? !(u_memory.responses.size() != 0 && u_memory.responses[0].due < u_memory.cycle)
                      : !(u_memory.reads.size() != 0 && u_memory.reads[0].due < u_memory.cycle)) begin
        reg_idle(1);
        if (++polls > 2000) fail("scenario: no read beat or write response to hold for a late bus reset");
      end
      given = response ? u_memory.responses_given : u_memory.beats_given;

      // From a falling edge N, the reset falls at N + 1.4 periods, 10% before F1. The memory takes the released hold
      // at its next falling edge and presents the beat or response in the cycle that ends at F1 or F2.
      @(negedge clk_bus);
      if (!second) begin
        #(bus_period / 4.0);
        u_memory.hold_rdata = 1'b0;
        u_memory.hold_resp  = 1'b0;
      end
      @(posedge clk_bus);
      late_bus_fall = 1'b1;
      model_bus_reset();
      @(negedge clk_bus);
      if (second) begin
        #0.003;
        if ((response ? u_memory.responses_given : u_memory.beats_given) != given)
          fail("scenario: beat or response taken before the cycle chosen");
        #(bus_period / 4.0);
        u_memory.hold_rdata = 1'b0;
        u_memory.hold_resp  = 1'b0;
        @(negedge clk_bus);
      end
      #0.003;
      if ((response ? u_memory.responses_given : u_memory.beats_given) != given + 1)
        fail($sformatf("scenario: the %s presented in the cycle that ends at F%0d was not taken there",
                       response ? "write response" : "read beat", second ? 2 : 1));
      @(negedge clk_bus);
      #0.003;
      if (bus_reset_edges != (second ? 2 : 1)) fail("scenario: the bus reset did not fall 10% before F1");
      repeat (4) @(negedge clk_bus);
      next_rst_bus_n = 1'b1;
      handled_bus_resets = bus_reset_count;
      wait_linked();
      wait_transfer_idle();
      reconfigure();
      u_memory.valid_percent = 80;
      begin
        string cycle;
        string what;

        cycle = second ? "before" : "of";
        what  = response ? "write response" : "read beat";
        $display("bus reset falling late in the cycle %s a %s: taken on both sides at F%0d", cycle, what,
                 second ? 2 : 1);
      end
    endtask

    task automatic run_reset_window;
      int taken;

      initial_configuration(16'd0);
      for (int round = 0; round < 16; round++)
        window_round(round % 2 == 1, (round / 2) % 4, round >= 8, round);
      for (int round = 0; round < 4; round++) window_bus_round(round % 2 == 1, round >= 2, round);
      for (int c = 0; c < CHANNELS; c++) begin
        post(small_descriptor(c));
        post(small_descriptor(c));
      end
      drain(40000);
      check_memory();
    endtask

    // Bus reset after a commit
    function automatic int shown_beats(input int code);
      return beats_for(code, 1 << 16);
    endfunction

    // Each channel's first burst length under its present code, from one long row per channel with requests logged
    task automatic first_bursts;
      descriptor d;

      u_memory.log_requests = 1'b1;
      foreach (first_beats[c]) first_beats[c] = 0;
      for (int c = 0; c < CHANNELS; c++) begin
        d = burst_descriptor(c, 2, 3);
        plan(d, code_now[c]);
        post(d);
      end
      drain(40000);
    endtask

    task automatic run_bus_reset_commit;
      int          old_codes [CHANNELS];
      int          new_codes [CHANNELS];
      bit          accepted;
      bit          matches_old;
      bit          matches_new;

      initial_configuration(16'd0);
      for (int delay = 0; delay < 8; delay++) begin
        for (int c = 0; c < CHANNELS; c++) begin
          old_codes[c] = code_now[c];
          if (HALF_BEATS == 2) new_codes[c] = old_codes[c] == 0 ? 1 + (c + delay) % 3 : 0;
          else new_codes[c] = (old_codes[c] + 1 + (c + delay) % 3) % 4;
          code_before[c] = old_codes[c];
          code_now[c]    = new_codes[c];
          write_register(CHANNEL_CONFIG + 8'(c), config_word(c));
        end
        write_register(CONTROL, 32'h1);
        do reg_cycle(1'b1, 1'b1, COMMIT, '0, accepted);
        while (!accepted);
        @(negedge clk_bus);
        next_valid   = 1'b0;
        repeat (delay) @(negedge clk_bus);
        bus_reset_fall();
        repeat (4) @(negedge clk_bus);
        next_rst_bus_n = 1'b1;
        handled_bus_resets = bus_reset_count;
        wait_linked();
        wait_transfer_idle();
        for (int c = 0; c < CHANNELS; c++) reg_expect(CHANNEL_CONFIG + 8'(c), '0, "after a bus reset");

        // Long rows show each channel's burst length, without a commit since the reset
        first_bursts();
        matches_old = 1'b1;
        matches_new = 1'b1;
        for (int c = 0; c < CHANNELS; c++) begin
          if (first_beats[c] != shown_beats(old_codes[c])) matches_old = 1'b0;
          if (first_beats[c] != shown_beats(new_codes[c])) matches_new = 1'b0;
        end
        if (!matches_old && !matches_new) begin
          string lengths = "";

          for (int c = 0; c < CHANNELS; c++)
            lengths = {lengths, $sformatf(" channel %0d: %0d beats, old %0d, new %0d;", c, first_beats[c],
                                          shown_beats(old_codes[c]), shown_beats(new_codes[c]))};
          fail($sformatf("bus reset %0d cycles after a commit: burst lengths match neither configuration:%s", delay,
                         lengths));
        end
        $display("bus reset %0d cycles after a commit: the shadows hold the %s configuration", delay,
                 matches_new ? "new" : "old");
        if (!matches_new) foreach (code_now[c]) code_now[c] = old_codes[c];
        write_register(INTERRUPT_ENABLE, 32'h7);
      end
      check_memory();
    endtask

    // Queue access through resets, mode single
    task automatic access_round(input bit mem_kind, input int delay);
      descriptor d;
      int        c;
      bit        accepted;
      bit        done;
      logic [31:0] status;

      c = delay % CHANNELS;
      d = small_descriptor(c);
      d.rows = 1;
      if (mem_kind) begin
        // After a mem reset the queue starts again at slot 0
        d.row_bytes = 8 * (2 + delay % 3);
        plan(d, code_now[c]);
        d.index = 0;
      end else begin
        d.index = tail[c];
      end
      queue_word(c, d.slot(), 0, d.word0(), done);
      write_register(QUEUE_DATA_LOW, d.word1() & 64'hffff_ffff);
      write_register(QUEUE_DATA_HIGH, d.word1() >> 32);
      do reg_cycle(1'b1, 1'b1, QUEUE_COMMAND, queue_command(c, d.slot(), 1), accepted);
      while (!accepted);
      @(negedge clk_bus);
      next_valid   = 1'b0;
      repeat (delay) @(negedge clk_bus);

      // A doorbell presented in the cycle in which the reset falls waits for the access or is taken at F1, and it
      // repeats the tail
      if (mem_kind) mem_reset_fall();
      else bus_reset_fall();
      next_valid   = 1'b1;
      next_write   = 1'b1;
      next_address = DOORBELL + 8'(c);
      next_data    = 32'(rung_tail(c));
      @(negedge clk_bus);
      next_valid   = 1'b0;
      repeat (4) @(negedge clk_bus);
      if (mem_kind) next_rst_mem_n = 1'b1;
      else next_rst_bus_n = 1'b1;
      wait_linked();
      wait_transfer_idle();
      if (mem_kind) begin
        model_mem_reset();
        handled_mem_resets = mem_reset_count;
        write_register(INTERRUPT_STATUS, 32'h4);
      end else begin
        handled_bus_resets = bus_reset_count;
        reg_expect(QUEUE_DATA_LOW, '0, "after a bus reset during a queue access");
        reg_expect(QUEUE_DATA_HIGH, '0, "after a bus reset during a queue access");
        reg_expect(QUEUE_COMMAND, '0, "after a bus reset during a queue access");
      end
      reconfigure();

      // The word written before the reset has landed
      posted[c].push_back(d);
      tail[c] = (d.index + 1) % 64;
      ring(c, done);
      drain(20000);
      $display("%s reset %0d cycles after a queue write: the word landed", mem_kind ? "mem" : "bus", delay);
    endtask

    // A queue command held across a reset with no access in flight is taken in the first cycle of link up
    task automatic access_first_cycle(input bit mem_kind);
      descriptor d;
      int        c;
      longint    taken_edge;
      bit        done;
      logic [63:0] word;

      c = 0;
      d = small_descriptor(c);
      d.index = mem_kind ? 0 : tail[c];
      word = d.word0();
      if (mem_kind) begin
        write_register(QUEUE_DATA_LOW, word[31:0]);
        write_register(QUEUE_DATA_HIGH, word[63:32]);
        @(negedge clk_bus);
        mem_reset_fall();
        repeat (5) @(negedge clk_bus);
        next_rst_mem_n = 1'b1;
      end else begin
        @(negedge clk_bus);
        bus_reset_fall();
        repeat (5) @(negedge clk_bus);
        next_rst_bus_n = 1'b1;
      end
      reset_rise_edge = bus_edges;
      if (!mem_kind) begin
        write_register(QUEUE_DATA_LOW, word[31:0]);
        write_register(QUEUE_DATA_HIGH, word[63:32]);
      end
      hold_until_taken(QUEUE_COMMAND, queue_command(c, d.slot(), 0), taken_edge);
      if (taken_edge != reset_rise_edge + (mem_kind ? 10 : 12))
        fail($sformatf("queue command held across a %s reset taken at B%0d, link up is in the cycle after B%0d",
                       mem_kind ? "mem" : "bus", taken_edge - reset_rise_edge, mem_kind ? 9 : 11));
      wait_transfer_idle();
      if (mem_kind) begin
        model_mem_reset();
        handled_mem_resets = mem_reset_count;
        write_register(INTERRUPT_STATUS, 32'h4);
      end else begin
        handled_bus_resets = bus_reset_count;
      end
      reconfigure();
      queue_word(c, d.slot(), 1, d.word1(), done);
      posted[c].push_back(d);
      tail[c] = (d.index + 1) % 64;
      ring(c, done);
      drain(20000);
      $display("queue command held across a %s reset: taken at B%0d and carried out", mem_kind ? "mem" : "bus",
               taken_edge - reset_rise_edge);
    endtask

    task automatic run_access_reset;
      if (!single_mode) fail("access_reset needs +single_mode=1");
      initial_configuration(16'd0);
      for (int delay = 0; delay < 8; delay++) begin
        access_round(1'b0, delay);
        access_round(1'b1, delay);
      end
      access_first_cycle(1'b0);
      access_first_cycle(1'b1);
      check_memory();
    endtask
  endclass

  procedures bench = new();

  // Test selection
  initial begin
    int    seed = 1;
    string saif_path;

    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    if ($test$plusargs("model_break")) model_break = 1'b1;
    if ($test$plusargs("port_break")) port_break = 1'b1;
    void'($value$plusargs("watchdog=%d", watchdog_edges));
    #0.001;
    $display("dma_engine_tb: test %s, %0d channels, %0d-beat halves, mode %s, clk_bus %0.3f ns, clk_mem %0.3f ns, seed %0d",
             test_name, CHANNELS, HALF_BEATS, single_mode ? "single" : "func", bus_period, mem_period, seed);
    if ($value$plusargs("saif=%s", saif_path)) begin
`ifdef DMA_BENCH_SAIF
      $dumpfile(saif_path);
      $dumpvars(0, dut);
`endif
    end

    bench.power_up();
    case (test_name)
      "workload":           bench.run_workload();
      "errors":             bench.run_errors();
      "backpressure":       bench.run_backpressure();
      "timeout":            bench.run_timeout();
      "bus_reset":          bench.run_bus_reset();
      "mem_reset":          bench.run_mem_reset();
      "overlapping_resets": bench.run_overlapping_resets();
      "bus_reset_commit":   bench.run_bus_reset_commit();
      "access_reset":       bench.run_access_reset();
      "reset_window":       bench.run_reset_window();
      "power_up":           bench.run_power_up();
      default:              fail("unknown test");
    endcase
`ifdef DMA_BENCH_RTL
    $display("transfers carried out as taken by the port: %0d commands pushed, %0d commits, %0d queue accesses",
             transfers_checked[0], transfers_checked[1], transfers_checked[2]);
    $display("responses pushed, each against the memory's: %0d", responses_pushed);
`endif
    $display("BENCH PASS");
    $finish;
  end

endmodule
