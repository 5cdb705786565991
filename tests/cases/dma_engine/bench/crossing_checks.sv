`timescale 1ns / 1ps

// Checks behind the crossing exceptions of both modes' SDCs, bound into every DMA engine. Mode single times each
// crossing as a bounded path with no hold check although both ends run on clk_bus, which is safe only while the
// rules below hold. +crossing_break=NAME breaks one of them from the bench, to see its check fire.

// verilator tracing_off

package crossing_report;

  function automatic void crossing_fail(input string check, input string message);
    $display("BENCH FAIL crossing %s: %s at %0t", check, message, $realtime);
    $fatal(1, "BENCH FAIL");
  endfunction

  function automatic bit contains(input string text, input string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part) return 1'b1;
    return 1'b0;
  endfunction

endpackage

// A synchronizer input that holds each value for at least three edges of the capturing clock. Changes are caught as
// they happen, since a short pulse can fall between edges. A reset of the holding side may end a value early.
module crossing_level_check #(
  parameter string CHECK = "",
  parameter string NAME  = ""
) (
  input logic clock,
  input logic exempt,
  input logic level
);

  import crossing_report::*;

  int edges = 0;
  int edges_at_exempt = -10;
  int edges_at_change = -10;

  always @(negedge clock) begin
    edges = edges + 1;
    if (exempt) edges_at_exempt = edges;
  end

  always @(level) begin
    if (exempt) edges_at_exempt = edges;
    if (edges - edges_at_exempt >= 3 && edges - edges_at_change < 3)
      crossing_fail(CHECK, $sformatf("%s changed after %0d edges of the capturing clock", NAME, edges - edges_at_change));
    edges_at_change = edges;
  end

endmodule

// Data held still while its handshake is open, from the request's rise until the bus side sees the acknowledge fall.
// Only the clear of a power-up reset may end it early, at an edge that power_up marks beforehand, where the handshake
// closes and the data clear together while the mem side's synchronizer of the request is held (held).
module crossing_hold_check #(
  parameter string CHECK = "",
  parameter int    WIDTH = 1
) (
  input logic             clock,
  input logic             open,
  input logic             power_up,
  input logic             held,
  input logic [WIDTH-1:0] data
);

  import crossing_report::*;

  logic [WIDTH-1:0] last_data;
  logic             last_open = 1'b0;
  logic             last_power_up = 1'b0;

  always @(negedge clock) begin
    #0.002;
    if (last_open && data !== last_data && !(last_power_up && held && !open && data === '0))
      crossing_fail(CHECK, "held data changed while the handshake was open");
    last_data     = data;
    last_open     = open;
    last_power_up = power_up;
  end

endmodule

// A mem-side synchronizer counts as held at a clk_bus edge from the assertion of its reset until its first own edge
// after the release, since until then it has sampled nothing. A power-up reset may clear a request after the mem side
// has left its reset, while the synchronizer of that request is still held.
module crossing_receiver_held (
  input  logic clk_bus,
  input  logic clock,
  input  logic reset_n,
  output logic held
);

  realtime bus_edge_time = 0.0;
  realtime run_time      = -1.0;

  always @(posedge clk_bus)
    bus_edge_time = $realtime;

  always @(negedge reset_n)
    run_time = -1.0;

  always @(posedge clock)
    if (!reset_n)            run_time = -1.0;
    else if (run_time < 0.0) run_time = $realtime;

  assign held = run_time < 0.0 || run_time > bus_edge_time;

endmodule

// The mem side loads once for each request, while the request is up. A mem reset lets it load again.
module crossing_load_check #(
  parameter string CHECK = ""
) (
  input logic clock,
  input logic reset_n,
  input logic load,
  input logic request
);

  import crossing_report::*;

  int   loads = 0;
  logic last_request = 1'b0;

  always @(negedge clock) begin
    #0.002;
    if (!reset_n || (request && !last_request)) loads = 0;
    if (reset_n && load) begin
      if (!request) crossing_fail(CHECK, "loaded with no request up");
      if (loads != 0) crossing_fail(CHECK, "loaded twice for one request");
      loads++;
    end
    last_request = request;
  end

endmodule

// One asynchronous FIFO, bound into every instance of it
module fifo_crossing_check #(
  parameter int WIDTH   = 8,
  parameter int DEPTH   = 4,
  parameter int POINTER = $clog2(DEPTH) + 1
) (
  input logic                   write_clock,
  input logic                   read_clock,
  input logic                   write_hold,
  input logic                   read_hold,
  input logic                   write_clear,
  input logic                   read_clear,
  input logic [POINTER-1:0]     write_binary,
  input logic [POINTER-1:0]     write_gray,
  input logic [POINTER-1:0]     read_binary,
  input logic [POINTER-1:0]     read_gray,
  input logic [2*POINTER-1:0]   write_sync,
  input logic [2*POINTER-1:0]   read_sync,
  input logic [DEPTH*WIDTH-1:0] entries
);

  import crossing_report::*;

  localparam int INDEX = $clog2(DEPTH);

  string check;

  initial begin
    string path;

    path = $sformatf("%m");
    if (contains(path, "u_command_fifo")) check = "command_fifo";
    else if (contains(path, "u_request_fifo")) check = "request_fifo";
    else if (contains(path, "u_response_fifo")) check = "response_fifo";
    else if (contains(path, "u_completion_fifo")) check = "completion_fifo";
    else check = path;
  end

  function automatic logic [POINTER-1:0] gray(input logic [POINTER-1:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic int ones(input logic [POINTER-1:0] value);
    int count = 0;

    for (int i = 0; i < POINTER; i++) count += int'(value[i]);
    return count;
  endfunction

  function automatic logic [POINTER-1:0] sync_out(input logic [2*POINTER-1:0] stages);
    return stages[2*POINTER-1:POINTER];
  endfunction

  // Flush state, counted in edges of each clock since it last held
  logic flush;
  int   write_edges_since_flush = 10;
  int   read_edges_since_flush = 10;

  assign flush = write_hold | read_hold | write_clear | read_clear;

  // Sources of each synchronizer, with the times at which they changed
  realtime write_gray_times [$];
  logic [POINTER-1:0] write_gray_values [$];
  realtime read_gray_times [$];
  logic [POINTER-1:0] read_gray_values [$];
  realtime write_clock_edges [$];
  realtime read_clock_edges [$];

  initial begin
    write_gray_times.push_back(0.0);
    write_gray_values.push_back(write_gray);
    read_gray_times.push_back(0.0);
    read_gray_values.push_back(read_gray);
  end

  always @(write_gray) begin
    write_gray_times.push_back($realtime);
    write_gray_values.push_back(write_gray);
    if (write_gray_times.size() > 64) begin
      void'(write_gray_times.pop_front());
      void'(write_gray_values.pop_front());
    end
  end

  always @(read_gray) begin
    read_gray_times.push_back($realtime);
    read_gray_values.push_back(read_gray);
    if (read_gray_times.size() > 64) begin
      void'(read_gray_times.pop_front());
      void'(read_gray_values.pop_front());
    end
  end

  // Each side's true pointer as the other side's edge finds it
  logic [POINTER-1:0] read_binary_at_push;
  logic [POINTER-1:0] write_binary_at_pop;

  always @(posedge write_clock) read_binary_at_push = read_binary;
  always @(posedge read_clock) write_binary_at_pop = write_binary;

  always @(posedge write_clock) begin
    write_clock_edges.push_back($realtime);
    if (write_clock_edges.size() > 3) void'(write_clock_edges.pop_front());
  end

  always @(posedge read_clock) begin
    read_clock_edges.push_back($realtime);
    if (read_clock_edges.size() > 3) void'(read_clock_edges.pop_front());
  end

  // A value that the source held at some time since the third edge back of the capturing clock
  function automatic bit recently_held(input logic [POINTER-1:0] value, input realtime since, ref realtime times [$],
                                       ref logic [POINTER-1:0] values [$]);
    for (int i = times.size() - 1; i >= 0; i--) begin
      if (values[i] == value) return 1'b1;
      if (times[i] <= since) return 1'b0;
    end
    return 1'b0;
  endfunction

  // Writing side: its Gray pointer, pushes and entries, and its synchronizer of the read pointer
  logic [POINTER-1:0]     last_write_gray;
  logic [POINTER-1:0]     last_write_binary;
  logic [DEPTH*WIDTH-1:0] last_entries;
  bit                     write_started = 1'b0;

  always @(negedge write_clock) begin
    #0.002;
    if (flush) write_edges_since_flush = 0;
    else write_edges_since_flush++;
    if (write_started) begin
      if (ones(write_gray ^ last_write_gray) > 1 && !(write_gray == '0 && write_sync == '0))
        crossing_fail(check, $sformatf("write pointer changed from Gray %b to %b", last_write_gray, write_gray));

      if (write_edges_since_flush > 2 && write_binary == last_write_binary + POINTER'(1)
          && POINTER'(last_write_binary - read_binary_at_push) >= POINTER'(DEPTH))
        crossing_fail(check, $sformatf("push into a full FIFO (write pointer %0d, read pointer %0d)", last_write_binary,
                                       read_binary_at_push));

      if (write_edges_since_flush > 2 && POINTER'(last_write_binary - read_binary_at_push) <= POINTER'(DEPTH))
        for (logic [POINTER-1:0] p = read_binary_at_push; p != last_write_binary; p++)
          if (entries[int'(p[INDEX-1:0]) * WIDTH +: WIDTH] !== last_entries[int'(p[INDEX-1:0]) * WIDTH +: WIDTH])
            crossing_fail(check, $sformatf("entry %0d changed between its push and its pop", p[INDEX-1:0]));

      if (write_edges_since_flush > 3 && read_clock_edges.size() == 3 && write_clock_edges.size() == 3
          && !recently_held(sync_out(read_sync), write_clock_edges[0], read_gray_times, read_gray_values))
        crossing_fail(check, $sformatf("synchronized read pointer %b not held by the read side in the last three edges",
                                       sync_out(read_sync)));
    end
    last_write_gray      = write_gray;
    last_write_binary    = write_binary;
    last_entries         = entries;
    write_started        = 1'b1;
  end

  // Reading side: its Gray pointer, pops, and its synchronizer of the write pointer
  logic [POINTER-1:0] last_read_gray;
  logic [POINTER-1:0] last_read_binary;
  bit                 read_started = 1'b0;

  always @(negedge read_clock) begin
    #0.002;
    if (flush) read_edges_since_flush = 0;
    else read_edges_since_flush++;
    if (read_started) begin
      if (ones(read_gray ^ last_read_gray) > 1 && !(read_gray == '0 && read_sync == '0))
        crossing_fail(check, $sformatf("read pointer changed from Gray %b to %b", last_read_gray, read_gray));

      if (read_edges_since_flush > 2 && read_binary == last_read_binary + POINTER'(1)
          && write_binary_at_pop == last_read_binary)
        crossing_fail(check, $sformatf("pop of an empty FIFO (pointers at %0d)", last_read_binary));

      if (read_edges_since_flush > 3 && write_clock_edges.size() == 3 && read_clock_edges.size() == 3
          && !recently_held(sync_out(write_sync), read_clock_edges[0], write_gray_times, write_gray_values))
        crossing_fail(check, $sformatf("synchronized write pointer %b not held by the write side in the last three edges",
                                       sync_out(write_sync)));
    end
    last_read_gray   = read_gray;
    last_read_binary = read_binary;
    read_started     = 1'b1;
  end

  // Test-only breaks of this FIFO, named <fifo>_<fault>
  logic [POINTER-1:0] read_next_gray;

  assign read_next_gray = gray(read_binary + POINTER'(1));

  string        broken = "";
  logic [POINTER-1:0]     forced_pointer;
  logic [DEPTH*WIDTH-1:0] forced_entries;

  initial begin
    #0.01;
    void'($value$plusargs("crossing_break=%s", broken));
    if (broken.len() > check.len() && broken.substr(0, check.len() - 1) == check) begin
      string fault;

      fault = broken.substr(check.len() + 1, broken.len() - 1);
      case (fault)

        // A Gray pointer stepping two bits at once, from a value that the check has already sampled
        "write_pointer": begin
          $display("crossing_break: %s", broken);
          wait (write_binary > 1);
          forever begin
            @(negedge write_clock);
            #0.003;
            if (write_gray == last_write_gray) break;
          end
          forced_pointer = write_gray ^ 'b11;
          force u_write.gray_q = forced_pointer;
          repeat (2) @(posedge write_clock);
          release u_write.gray_q;
        end
        "read_pointer": begin
          $display("crossing_break: %s", broken);
          wait (read_binary > 1);
          forever begin
            @(negedge read_clock);
            #0.003;
            if (read_gray == last_read_gray) break;
          end
          forced_pointer = read_gray ^ 'b11;
          force u_read.gray_q = forced_pointer;
          repeat (2) @(posedge read_clock);
          release u_read.gray_q;
        end

        // An entry overwritten while it waits to be read
        "entry": begin
          $display("crossing_break: %s", broken);
          forever begin
            @(negedge write_clock);
            #0.001;
            if (!flush && write_binary != read_binary) break;
          end
          forced_entries = entries;
          forced_entries[int'(read_binary[INDEX-1:0]) * WIDTH +: WIDTH] =
            ~entries[int'(read_binary[INDEX-1:0]) * WIDTH +: WIDTH];
          force entries = forced_entries;
          repeat (3) @(posedge write_clock);
          release entries;
        end

        // Writers that never see the FIFO full and readers that never see it empty are forced from crossing_checks
        "push_full", "pop_empty": ;

        // A synchronizer that shows a value its source left more than three edges ago
        "write_sync": begin
          $display("crossing_break: %s", broken);
          wait (write_binary > 1);
          forever begin
            @(negedge read_clock);
            if (!flush && write_gray != '0 && write_gray_times[write_gray_times.size() - 1] < read_clock_edges[0]) break;
          end
          force u_read.u_write_pointer_sync.sync_q = '0;
          repeat (3) @(posedge read_clock);
          release u_read.u_write_pointer_sync.sync_q;
        end
        "read_sync": begin
          $display("crossing_break: %s", broken);
          wait (read_binary > 1);
          forever begin
            @(negedge write_clock);
            if (!flush && read_gray != '0 && read_gray_times[read_gray_times.size() - 1] < write_clock_edges[0]) break;
          end
          force u_write.u_read_pointer_sync.sync_q = '0;
          repeat (3) @(posedge write_clock);
          release u_write.u_read_pointer_sync.sync_q;
        end
        default: crossing_fail(check, $sformatf("unknown break %s", broken));
      endcase
    end
  end

endmodule

// Handshakes and flushes, bound into the DMA engine
module crossing_checks #(
  parameter int CHANNELS = 8,
  parameter int CHANNEL_BITS = $clog2(CHANNELS)
) (
  input logic                      clk_bus,
  input logic                      mem_clock,
  input logic                      rst_bus_n,
  input logic                      rst_mem_n,
  input logic [1:0]                bus_reset_n,
  input logic [CHANNELS+1:0]       mem_reset_n,
  input logic                      bus_stopped,
  input logic                      mem_stopped,
  input logic                      control,
  input logic [CHANNELS*4-1:0]     configs,
  input logic [63:0]               queue_data,
  input logic [CHANNEL_BITS-1:0]   queue_channel,
  input logic [4:0]                queue_slot,
  input logic                      queue_half
);

  import crossing_report::*;

  localparam int P = 3;
  localparam int C = $clog2(2 * CHANNELS) + 1;

  // Reset state of each side's holders
  logic bus_reset;
  logic mem_control_reset;
  logic mem_bank_reset;

  assign bus_reset         = !rst_bus_n || !bus_reset_n[0];
  assign mem_control_reset = !rst_mem_n || !mem_reset_n[CHANNELS + 1];
  assign mem_bank_reset    = !rst_mem_n || !mem_reset_n[CHANNELS];

  // Power-up clear
  // The register port counts the clk_bus edges in a row at which both of its reset copies are asserted, and at the
  // seventh it clears the transfer registers, while the mem side is in reset. The count powers up in any state, so in
  // the reset that begins at power-up any such edge may be that one. power_up_edge marks the coming edge.
  int both_copies_edges = 0;
  bit powered_up = 1'b0;
  bit power_up_edge = 1'b0;

  always @(negedge clk_bus) begin
    #0.001;
    if (!u_register_port.reset_n && !u_register_port.mem_reset_n) begin
      both_copies_edges++;
    end else begin
      both_copies_edges = 0;
      if (rst_bus_n && rst_mem_n && u_register_port.reset_n && u_register_port.mem_reset_n) powered_up = 1'b1;
    end
    power_up_edge = both_copies_edges == 7 || !powered_up && both_copies_edges != 0;
  end

  // Commit: control and every channel configuration into the shadows
  logic [CHANNELS*4:0] commit_data;
  logic                commit_held;

  assign commit_data = {control, configs};

  crossing_receiver_held u_commit_held (
    .clk_bus (clk_bus), .clock (mem_clock), .reset_n (u_shadows.u_commit_sync.reset_n), .held (commit_held)
  );

  crossing_hold_check #(.CHECK("commit"), .WIDTH(CHANNELS * 4 + 1)) u_commit_data (
    .clock (clk_bus), .open (u_register_port.commit_in_flight), .power_up (power_up_edge), .held (commit_held),
    .data  (commit_data)
  );

  crossing_load_check #(.CHECK("commit")) u_commit_load (
    .clock (mem_clock), .reset_n (mem_reset_n[CHANNELS + 1]), .load (u_shadows.load),
    .request (u_register_port.commit_request_q)
  );

  crossing_level_check #(.CHECK("commit"), .NAME("commit request")) u_commit_request (
    .clock (mem_clock), .exempt (bus_reset || u_register_port.transfer_clear), .level (u_register_port.commit_request_q)
  );

  crossing_level_check #(.CHECK("commit"), .NAME("commit acknowledge")) u_commit_acknowledge (
    .clock (clk_bus), .exempt (mem_control_reset), .level (u_shadows.acknowledge)
  );

  // Queue access: queue data and command into the access registers, mode single
  logic [63+5+1+CHANNEL_BITS:0] access_data;
  logic                         access_held;

  assign access_data = {queue_data, queue_channel, queue_slot, queue_half};

  crossing_receiver_held u_access_held (
    .clk_bus (clk_bus), .clock (mem_clock), .reset_n (u_queue_access.u_request_sync.reset_n), .held (access_held)
  );

  crossing_hold_check #(.CHECK("queue_access"), .WIDTH($bits(access_data))) u_access_data (
    .clock (clk_bus), .open (u_register_port.access_in_flight), .power_up (power_up_edge), .held (access_held),
    .data  (access_data)
  );

  crossing_load_check #(.CHECK("queue_access")) u_access_load (
    .clock (mem_clock), .reset_n (mem_reset_n[CHANNELS]), .load (u_queue_access.start),
    .request (u_register_port.access_request_q)
  );

  crossing_level_check #(.CHECK("queue_access"), .NAME("access request")) u_access_request (
    .clock (mem_clock), .exempt (bus_reset || u_register_port.transfer_clear), .level (u_register_port.access_request_q)
  );

  crossing_level_check #(.CHECK("queue_access"), .NAME("access acknowledge")) u_access_acknowledge (
    .clock (clk_bus), .exempt (mem_bank_reset), .level (u_queue_access.acknowledge)
  );

  // Flush requests and acknowledges
  crossing_level_check #(.CHECK("bus_flush"), .NAME("bus link request")) u_bus_request (
    .clock (mem_clock), .exempt (bus_reset), .level (u_bus_link.request_q)
  );

  crossing_level_check #(.CHECK("mem_flush"), .NAME("bus link acknowledge")) u_bus_acknowledge (
    .clock (mem_clock), .exempt (bus_reset), .level (u_bus_link.acknowledge_q)
  );

  crossing_level_check #(.CHECK("mem_flush"), .NAME("mem link request")) u_mem_request (
    .clock (clk_bus), .exempt (mem_control_reset), .level (u_mem_link.request_q)
  );

  crossing_level_check #(.CHECK("bus_flush"), .NAME("mem link acknowledge")) u_mem_acknowledge (
    .clock (clk_bus), .exempt (mem_control_reset), .level (u_mem_link.acknowledge_q)
  );

  // Pointers of each side, binary and Gray
  logic [8*P-1:0]       bus_pointers_short;
  logic [2*C-1:0]       bus_pointer_completion;
  logic [8*P-1:0]       mem_pointers_short;
  logic [2*C-1:0]       mem_pointer_completion;

  assign bus_pointers_short = {u_command_fifo.u_write.binary_q, u_command_fifo.u_write.gray_q,
                               u_request_fifo.u_read.binary_q, u_request_fifo.u_read.gray_q,
                               u_response_fifo.u_write.binary_q, u_response_fifo.u_write.gray_q, 6'd0};
  assign bus_pointer_completion = {u_completion_fifo.u_read.binary_q, u_completion_fifo.u_read.gray_q};
  assign mem_pointers_short = {u_command_fifo.u_read.binary_q, u_command_fifo.u_read.gray_q,
                               u_request_fifo.u_write.binary_q, u_request_fifo.u_write.gray_q,
                               u_response_fifo.u_read.binary_q, u_response_fifo.u_read.gray_q, 6'd0};
  assign mem_pointer_completion = {u_completion_fifo.u_write.binary_q, u_completion_fifo.u_write.gray_q};

  // Bus side: as the initiator of a bus flush it moves no pointer until it sees the acknowledge, apart from the
  // clear to zero of a mem flush that overlaps it, and as the answerer of a mem flush it holds its pointers at
  // zero from its acknowledge until it sees the request fall.
  logic [8*P+2*C-1:0] last_bus_pointers;
  logic               last_bus_initiating = 1'b0;
  logic               last_bus_answering = 1'b0;

  always @(negedge clk_bus) begin
    #0.002;
    if (last_bus_initiating && {bus_pointers_short, bus_pointer_completion} !== last_bus_pointers
        && !(last_bus_answering && {bus_pointers_short, bus_pointer_completion} == '0))
      crossing_fail("bus_flush", "the bus side moved a pointer before it saw the acknowledge of its flush");
    if (u_bus_link.acknowledge_q && u_bus_link.mem_request_seen && {bus_pointers_short, bus_pointer_completion} != '0)
      crossing_fail("mem_flush", "the bus side's pointers left zero while it acknowledged a mem flush");
    last_bus_pointers   = {bus_pointers_short, bus_pointer_completion};
    last_bus_initiating = u_bus_link.request_q && !u_bus_link.acknowledge_seen;
    last_bus_answering  = u_bus_link.mem_request_seen;
  end

  // Mem side: the same rules, and in a bus flush with its own request down, the command FIFO drained before the
  // acknowledge rises
  logic [8*P+2*C-1:0] last_mem_pointers;
  logic               last_mem_initiating = 1'b0;
  logic               last_mem_answering = 1'b0;
  logic               last_mem_acknowledge = 1'b0;
  logic               last_mem_request = 1'b0;
  logic [P-1:0]       last_command_read;
  logic [P-1:0]       last_command_write;

  always @(negedge mem_clock) begin
    #0.002;
    if (last_mem_initiating && {mem_pointers_short, mem_pointer_completion} !== last_mem_pointers
        && !(last_mem_answering && {mem_pointers_short, mem_pointer_completion} == '0))
      crossing_fail("mem_flush", "the mem side moved a pointer before it saw the acknowledge of its flush");
    if (u_mem_link.acknowledge_q && u_mem_link.bus_request_seen && {mem_pointers_short, mem_pointer_completion} != '0)
      crossing_fail("bus_flush", "the mem side's pointers left zero while it acknowledged a bus flush");
    if (u_mem_link.acknowledge_q && !last_mem_acknowledge && !last_mem_request && last_command_read != last_command_write)
      crossing_fail("bus_flush", $sformatf("the mem side acknowledged a bus flush with %0d command entries not carried out",
                                           P'(last_command_write - last_command_read)));
    last_mem_pointers    = {mem_pointers_short, mem_pointer_completion};
    last_mem_initiating  = u_mem_link.request_q && !u_mem_link.acknowledge_seen;
    last_mem_answering   = u_mem_link.bus_request_seen;
    last_mem_acknowledge = u_mem_link.acknowledge_q;
    last_mem_request     = u_mem_link.request_q;
    last_command_read    = u_command_fifo.u_read.binary_q;
    last_command_write   = u_command_fifo.u_write.binary_q;
  end

  // Once both sides are linked, every FIFO holds between zero and its depth of entries
  logic linked;

  assign linked = rst_bus_n && rst_mem_n && !bus_stopped && !mem_stopped;

  always @(negedge clk_bus) begin
    #0.004;
    if (linked) begin
      if (P'(u_command_fifo.u_write.binary_q - u_command_fifo.u_read.binary_q) > P'(4))
        crossing_fail("bus_flush", "command FIFO over its depth after link up");
      if (P'(u_request_fifo.u_write.binary_q - u_request_fifo.u_read.binary_q) > P'(4))
        crossing_fail("bus_flush", "request FIFO over its depth after link up");
      if (P'(u_response_fifo.u_write.binary_q - u_response_fifo.u_read.binary_q) > P'(4))
        crossing_fail("mem_flush", "response FIFO over its depth after link up");
      if (C'(u_completion_fifo.u_write.binary_q - u_completion_fifo.u_read.binary_q) > C'(2 * CHANNELS))
        crossing_fail("mem_flush", "completion FIFO over its depth after link up");
    end
  end

  // Test-only breaks of the handshakes and flushes
  // A level is broken by a one-edge dip, data by flipping it inside the open window, a load by one more load
  // after the acknowledge fell.
  string      broken = "";
  logic [3:0] flipped_config;
  logic [31:0] flipped_data;
  logic [P-1:0] frozen_binary;
  logic [P-1:0] frozen_gray;

  task automatic skip_power_up;
    wait (u_bus_link.request_q === 1'b1 && u_mem_link.request_q === 1'b1);
    wait (u_bus_link.request_q === 1'b0 && u_mem_link.request_q === 1'b0);
  endtask

  `define CROSSING_DIP(signal, clock, edges) \
    begin \
      $display("crossing_break: %s dips %m's %s", broken, `"signal`"); \
      wait (signal === 1'b1); \
      repeat (edges) @(posedge clock); \
      force signal = 1'b0; \
      @(posedge clock); \
      force signal = 1'b1; \
      @(posedge clock); \
      release signal; \
    end

  initial begin
    #0.01;
    void'($value$plusargs("crossing_break=%s", broken));
    case (broken)
      "": ;
      "commit_data": begin
        $display("crossing_break: %s", broken);
        wait (u_register_port.commit_request_q === 1'b1);
        @(posedge clk_bus);
        flipped_config = ~u_register_port.g_channel_config[0].u_config.q;
        force u_register_port.g_channel_config[0].u_config.q = flipped_config;
        repeat (3) @(posedge clk_bus);
        release u_register_port.g_channel_config[0].u_config.q;
      end
      "commit_load": begin
        $display("crossing_break: %s", broken);
        wait (u_shadows.acknowledge === 1'b1);
        wait (u_register_port.commit_request_q === 1'b0);
        @(negedge mem_clock);
        force u_shadows.load = 1'b1;
        @(negedge mem_clock);
        release u_shadows.load;
      end
      "commit_request":     `CROSSING_DIP(u_register_port.commit_request_q, clk_bus, 3)
      "commit_acknowledge": `CROSSING_DIP(u_shadows.acknowledge, mem_clock, 1)
      "queue_access_data": begin
        $display("crossing_break: %s", broken);
        wait (u_register_port.access_request_q === 1'b1);
        @(posedge clk_bus);
        flipped_data = ~u_register_port.u_queue_data_low.q;
        force u_register_port.u_queue_data_low.q = flipped_data;
        repeat (3) @(posedge clk_bus);
        release u_register_port.u_queue_data_low.q;
      end
      "queue_access_load": begin
        $display("crossing_break: %s", broken);
        wait (u_queue_access.acknowledge === 1'b1);
        wait (u_register_port.access_request_q === 1'b0);
        @(negedge mem_clock);
        force u_queue_access.start = 1'b1;
        @(negedge mem_clock);
        release u_queue_access.start;
      end
      "queue_access_request":     `CROSSING_DIP(u_register_port.access_request_q, clk_bus, 3)
      "queue_access_acknowledge": `CROSSING_DIP(u_queue_access.acknowledge, mem_clock, 1)

      // A clear of the held data while the handshake is open in a bus reset that is not a power-up reset
      "commit_clear", "queue_access_clear": begin
        bit commit;

        $display("crossing_break: %s", broken);
        commit = broken == "commit_clear";
        wait (powered_up);
        wait ((commit ? u_register_port.commit_request_q : u_register_port.access_request_q) === 1'b1
              && u_register_port.reset_n === 1'b0);
        @(negedge clk_bus);
        force u_register_port.clear_allowed = 1'b1;
        @(negedge clk_bus);
        release u_register_port.clear_allowed;
      end

      // Each of these skips the flush of the power-up reset and meets the first flush of the run's own resets. A
      // request is broken by a one-edge pulse while its side is linked, an acknowledge by a one-edge dip.
      "bus_flush_request": begin
        $display("crossing_break: %s", broken);
        skip_power_up();
        repeat (200) @(posedge clk_bus);
        force u_bus_link.request_q = 1'b1;
        @(posedge mem_clock);
        force u_bus_link.request_q = 1'b0;
        @(posedge mem_clock);
        release u_bus_link.request_q;
      end
      "mem_flush_request": begin
        $display("crossing_break: %s", broken);
        skip_power_up();
        repeat (200) @(posedge mem_clock);
        force u_mem_link.request_q = 1'b1;
        @(posedge clk_bus);
        force u_mem_link.request_q = 1'b0;
        @(posedge clk_bus);
        release u_mem_link.request_q;
      end
      "bus_flush_acknowledge": begin
        skip_power_up();
        `CROSSING_DIP(u_mem_link.acknowledge_q, mem_clock, 1)
      end
      "mem_flush_acknowledge": begin
        skip_power_up();
        `CROSSING_DIP(u_bus_link.acknowledge_q, clk_bus, 1)
      end

      // The initiator of a flush moving a pointer before it sees the acknowledge
      "bus_flush_pointer": begin
        $display("crossing_break: %s", broken);
        skip_power_up();
        wait (u_bus_link.request_q === 1'b1);
        @(negedge clk_bus);
        frozen_binary = u_request_fifo.u_read.binary_q + P'(1);
        frozen_gray   = frozen_binary ^ (frozen_binary >> 1);
        force u_request_fifo.u_read.binary_q = frozen_binary;
        force u_request_fifo.u_read.gray_q = frozen_gray;
        @(negedge clk_bus);
        release u_request_fifo.u_read.binary_q;
        release u_request_fifo.u_read.gray_q;
      end
      "mem_flush_pointer": begin
        $display("crossing_break: %s", broken);
        skip_power_up();
        wait (u_mem_link.request_q === 1'b1);
        @(negedge mem_clock);
        frozen_binary = u_request_fifo.u_write.binary_q + P'(1);
        frozen_gray   = frozen_binary ^ (frozen_binary >> 1);
        force u_request_fifo.u_write.binary_q = frozen_binary;
        force u_request_fifo.u_write.gray_q = frozen_gray;
        @(negedge mem_clock);
        release u_request_fifo.u_write.binary_q;
        release u_request_fifo.u_write.gray_q;
      end

      // The answerer of a flush letting a pointer leave zero while it acknowledges
      "bus_flush_answer": begin
        $display("crossing_break: %s", broken);
        skip_power_up();
        wait (u_mem_link.acknowledge_q === 1'b1 && u_mem_link.bus_request_seen === 1'b1);
        @(negedge mem_clock);
        force u_response_fifo.u_read.binary_q = P'(1);
        force u_response_fifo.u_read.gray_q = P'(1);
        @(negedge mem_clock);
        release u_response_fifo.u_read.binary_q;
        release u_response_fifo.u_read.gray_q;
      end
      "mem_flush_answer": begin
        $display("crossing_break: %s", broken);
        skip_power_up();
        wait (u_bus_link.acknowledge_q === 1'b1 && u_bus_link.mem_request_seen === 1'b1);
        @(negedge clk_bus);
        force u_response_fifo.u_write.binary_q = P'(1);
        force u_response_fifo.u_write.gray_q = P'(1);
        @(negedge clk_bus);
        release u_response_fifo.u_write.binary_q;
        release u_response_fifo.u_write.gray_q;
      end

      // A mem side that takes the command FIFO as empty while entries remain, and acknowledges
      "bus_flush_drain": begin
        $display("crossing_break: %s", broken);
        skip_power_up();
        wait (u_bus_link.request_q === 1'b1);
        while (u_mem_link.acknowledge_q !== 1'b1) begin
          frozen_gray = u_command_fifo.u_read.gray_q;
          force u_command_fifo.u_read.u_write_pointer_sync.sync_q = {frozen_gray, frozen_gray};
          @(posedge mem_clock);
          #0.001;
        end
        repeat (2) @(posedge mem_clock);
        release u_command_fifo.u_read.u_write_pointer_sync.sync_q;
      end

      // A bus side read pointer set again after the flush cleared it
      "bus_flush_relink": begin
        $display("crossing_break: %s", broken);
        skip_power_up();
        wait (u_bus_link.request_q === 1'b1);
        wait (u_bus_link.acknowledge_seen === 1'b1 && u_request_fifo.u_read.binary_q === '0);
        repeat (2) @(negedge clk_bus);
        force u_request_fifo.u_read.binary_q = P'(3);
        force u_request_fifo.u_read.gray_q = P'(2);
        wait (u_bus_link.request_q === 1'b0);
        repeat (20) @(posedge clk_bus);
        release u_request_fifo.u_read.binary_q;
        release u_request_fifo.u_read.gray_q;
      end
      // Writers that never see their FIFO full, readers that never see it empty
      "command_fifo_push_full":    force u_register_port.command_full = 1'b0;
      "request_fifo_push_full":    force u_arbiter.request_full = 1'b0;
      "response_fifo_push_full":   force u_bus_master.response_full = 1'b0;
      "completion_fifo_push_full": force u_arbiter.completion_full = 1'b0;
      "command_fifo_pop_empty": begin
        skip_power_up();
        repeat (200) @(posedge clk_bus);
        force u_command_fifo.empty = 1'b0;
      end
      "request_fifo_pop_empty": begin
        skip_power_up();
        repeat (200) @(posedge clk_bus);
        force u_request_fifo.empty = 1'b0;
      end
      "response_fifo_pop_empty": begin
        skip_power_up();
        repeat (200) @(posedge clk_bus);
        force u_response_fifo.empty = 1'b0;
      end
      "completion_fifo_pop_empty": begin
        skip_power_up();
        repeat (200) @(posedge clk_bus);
        force u_completion_fifo.empty = 1'b0;
      end
      default:
        if (!(broken.len() > 5 && contains(broken, "_fifo_")))
          crossing_fail("break", $sformatf("unknown break %s", broken));
    endcase
  end

  `undef CROSSING_DIP

endmodule

bind async_fifo fifo_crossing_check #(.WIDTH(WIDTH), .DEPTH(DEPTH)) u_crossing_check (
  .write_clock  (write_clock),
  .read_clock   (read_clock),
  .write_hold   (write_hold),
  .read_hold    (read_hold),
  .write_clear  (write_clear),
  .read_clear   (read_clear),
  .write_binary (u_write.binary_q),
  .write_gray   (u_write.gray_q),
  .read_binary  (u_read.binary_q),
  .read_gray    (u_read.gray_q),
  .write_sync   (u_read.u_write_pointer_sync.sync_q),
  .read_sync    (u_write.u_read_pointer_sync.sync_q),
  .entries      (entries)
);

bind dma_engine crossing_checks #(.CHANNELS(CHANNELS)) u_crossing_checks (.*);
