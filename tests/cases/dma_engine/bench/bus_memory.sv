`timescale 1ns / 1ps

// Memory behind the DMA engine's bus port, answering each channel in order with random latency and gaps.
// Every output changes on the falling edge of clk_bus, and each transfer is taken just before the rising edge
// that makes it, so the bench's state is always that of the last edge. The rising edge itself checks that both
// sides still show the transfers so taken.
module bus_memory (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        read_valid,
  output logic        read_ready,
  input  logic [31:0] read_addr,
  input  logic [2:0]  read_beats,
  output logic        rdata_valid,
  input  logic        rdata_ready,
  output logic [63:0] rdata,
  output logic        rdata_error,
  input  logic        write_valid,
  output logic        write_ready,
  input  logic [31:0] write_addr,
  input  logic [2:0]  write_beats,
  input  logic        wdata_valid,
  output logic        wdata_ready,
  input  logic [63:0] wdata,
  output logic        resp_valid,
  input  logic        resp_ready,
  output logic        resp_error
);

  typedef struct {
    logic [31:0] address;
    int          beats;
    logic [63:0] data [8];
    bit          error [8];
    longint      due;
  } read_burst_t;

  typedef struct {
    logic [31:0] address;
    int          beats;
    int          received;
    bit          failing;
  } write_burst_t;

  typedef struct {
    bit     error;
    longint due;
  } response_t;

  typedef struct {
    logic [31:0] address;
    int          beats;
    longint      cycle;
  } request_t;

  // Contents and failing blocks, by word address
  logic [63:0] words [longint];
  bit          read_failing [longint];
  bit          write_failing [longint];

  // Behaviour, set by the bench
  int  ready_percent    = 70;
  int  valid_percent    = 80;
  int  latency_min      = 1;
  int  latency_max      = 8;
  int  stall_percent    = 0;
  int  stall_min        = 40;
  int  stall_max        = 200;
  bit  hold_read_ready  = 1'b0;
  bit  hold_rdata       = 1'b0;
  bit  hold_resp        = 1'b0;
  bit  log_requests     = 1'b0;

  // State
  longint       cycle = 0;
  longint       edges_out_of_reset = 0;
  read_burst_t  reads [$];
  int           read_beat = 0;
  bit           rdata_sent = 1'b0;
  bit           resp_sent = 1'b0;
  write_burst_t writes [$];
  response_t    responses [$];
  request_t     read_log [$];
  request_t     write_log [$];
  int           stalls [5];
  int           reads_taken = 0;
  int           writes_taken = 0;
  int           responses_given = 0;
  int           beats_given = 0;
  int           write_errors_given = 0;
  int           read_errors_given = 0;

  // Seen by the bench's timeout model, for the cycle now ending
  bit           transaction = 1'b0;
  bit           transfer = 1'b0;

  // Transfers taken for the coming edge, and the write response of the last edge for the bench's push check
  logic [4:0]   planned = '0;
  bit           edge_resp_transfer = 1'b0;
  bit           edge_resp_error = 1'b0;

  // Held requests of the engine, for the rule that a valid stays until its transfer
  bit           read_pending = 1'b0;
  logic [34:0]  read_held;
  bit           write_pending = 1'b0;
  logic [34:0]  write_held;
  bit           wdata_pending = 1'b0;
  logic [63:0]  wdata_held;

  string        failure = "";

  function automatic logic [63:0] initial_word(input longint index);
    logic [63:0] value;

    value = 64'(index) * 64'h9e37_79b9_7f4a_7c15;
    return value ^ (value >> 29) ^ {32'(index), 32'hc0de_0000};
  endfunction

  function automatic logic [63:0] peek(input longint index);
    return words.exists(index) ? words[index] : initial_word(index);
  endfunction

  function automatic void poke(input longint index, input logic [63:0] value);
    words[index] = value;
  endfunction

  function automatic longint word_index(input logic [31:0] address);
    return longint'(address >> 3);
  endfunction

  function automatic bit outstanding();
    return reads.size() != 0 || writes.size() != 0 || responses.size() != 0;
  endfunction

  function automatic void fail(input string message);
    if (failure == "") failure = $sformatf("%s at %0t", message, $realtime);
  endfunction

  function automatic bit chance(input int percent);
    return $urandom_range(99) < percent;
  endfunction

  function automatic bit stalled(input int index);
    if (stalls[index] > 0) begin
      stalls[index]--;
      return 1'b1;
    end
    if (stall_percent > 0 && $urandom_range(9999) < stall_percent) begin
      stalls[index] = $urandom_range(stall_max, stall_min);
      return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic longint due_cycle();
    return cycle + longint'($urandom_range(latency_max, latency_min));
  endfunction

  task automatic drop_all;
    reads.delete();
    writes.delete();
    responses.delete();
    read_beat     = 0;
    rdata_sent    = 1'b0;
    resp_sent     = 1'b0;
    read_pending  = 1'b0;
    write_pending = 1'b0;
    wdata_pending = 1'b0;
    foreach (stalls[i]) stalls[i] = 0;
    read_ready  = 1'b0;
    rdata_valid = 1'b0;
    rdata       = '0;
    rdata_error = 1'b0;
    write_ready = 1'b0;
    wdata_ready = 1'b0;
    resp_valid  = 1'b0;
    resp_error  = 1'b0;
  endtask

  initial drop_all();

  // Bus reset
  // The memory takes rst_bus_n through a synchronizer of two stages and a clocked copy, as the engine does, so
  // the copy asserts at F2 and is released at B3. Transfers up to F2 are carried out, and just after F2 every valid
  // and ready goes low and every transaction is dropped. The engine's port closes at the same edges.
  logic reset_first = 1'b0;
  logic reset_stage = 1'b0;
  logic reset_copy = 1'b0;
  bit   closed = 1'b1;

  always @(posedge clk or negedge rst_n)
    if (!rst_n) reset_first <= 1'b0;
    else        reset_first <= 1'b1;

  always @(posedge clk) begin
    reset_stage <= reset_first;
    reset_copy  <= reset_stage;
  end

  always @(posedge clk) begin
    #0.001;
    if (!reset_copy && !closed) drop_all();
    closed = !reset_copy;
  end

  always @(posedge clk)
    if (rst_n) edges_out_of_reset++;
    else edges_out_of_reset = 0;

  // The engine's port, closed from F2 to B3. The power-up reset is low from time 0 with no fall, and the netlist's
  // synchronizer clears only at the first edge, so there F1 is the second edge.
  int reset_edges = -1;
  int rise_edges = 0;
  bit port_closed = 1'b0;

  always @(negedge rst_n) reset_edges = 0;

  always @(posedge clk) begin
    if (reset_edges < 1000) reset_edges++;
    rise_edges = rst_n ? rise_edges + 1 : 0;
    if (reset_edges == 2) port_closed = 1'b1;
    if (rst_n && rise_edges >= 3) port_closed = 1'b0;
  end

  always @(posedge clk or negedge clk) begin
    #0.002;
    if (port_closed && (read_valid || write_valid || wdata_valid || rdata_ready || resp_ready))
      fail($sformatf("bus valid or ready high from F2 of a bus reset to B3 (valids %b%b%b, readies %b%b)",
                     read_valid, write_valid, wdata_valid, rdata_ready, resp_ready));
  end

  // Both sides agree at the edge on the transfers taken for it
  always @(posedge clk) begin
    logic [4:0] seen;

    seen = {read_valid === 1'b1 && read_ready, rdata_valid && rdata_ready === 1'b1,
            write_valid === 1'b1 && write_ready, wdata_valid === 1'b1 && wdata_ready,
            resp_valid && resp_ready === 1'b1};
    if (seen != planned)
      fail($sformatf("transfers at the edge (read, rdata, write, wdata, resp) %05b, the memory took %05b",
                     seen, planned));
    edge_resp_transfer = planned[0];
    edge_resp_error    = resp_error;
  end

  always @(negedge clk) begin
    bit           read_transfer;
    bit           rdata_transfer;
    bit           write_transfer;
    bit           wdata_transfer;
    bit           resp_transfer;
    read_burst_t  burst;
    write_burst_t write;

    cycle++;
    planned = '0;
    if (closed) begin
      drop_all();
      transaction = 1'b0;
      transfer    = 1'b0;
    end else begin

      // Drive the cycle ahead, after the transfers of the edge just passed
      if (rdata_sent) rdata_valid = 1'b0;
      if (resp_sent) resp_valid = 1'b0;
      rdata_sent = 1'b0;
      resp_sent  = 1'b0;
      read_ready  = !hold_read_ready && !stalled(0) && chance(ready_percent);
      write_ready = !stalled(2) && chance(ready_percent);
      wdata_ready = !stalled(3) && chance(ready_percent);
      if (!rdata_valid) begin
        if (reads.size() != 0 && reads[0].due <= cycle && !hold_rdata
            && !stalled(1) && chance(valid_percent)) begin
          rdata_valid = 1'b1;
          rdata       = reads[0].data[read_beat];
          rdata_error = reads[0].error[read_beat];
        end else begin
          rdata       = '0;
          rdata_error = 1'b0;
        end
      end
      if (!resp_valid) begin
        if (responses.size() != 0 && responses[0].due <= cycle && !hold_resp && !stalled(4)
            && chance(valid_percent)) begin
          resp_valid = 1'b1;
          resp_error = responses[0].error;
        end else begin
          resp_error = 1'b0;
        end
      end

      // Take the transfers of the coming edge
      #0.002;
      begin
        read_transfer  = read_valid && read_ready;
        rdata_transfer = rdata_valid && rdata_ready;
        write_transfer = write_valid && write_ready;
        wdata_transfer = wdata_valid && wdata_ready;
        resp_transfer  = resp_valid && resp_ready;
        planned = {read_transfer, rdata_transfer, write_transfer, wdata_transfer, resp_transfer};

        transaction = read_valid || write_valid || wdata_valid || outstanding();
        transfer    = read_transfer || rdata_transfer || write_transfer || wdata_transfer || resp_transfer;

        // Requests stay until their transfer
        if (read_pending && (!read_valid || {read_addr, read_beats} !== read_held))
          fail("read request changed or withdrawn before its transfer");
        if (write_pending && (!write_valid || {write_addr, write_beats} !== write_held))
          fail("write request changed or withdrawn before its transfer");
        if (wdata_pending && (!wdata_valid || wdata !== wdata_held))
          fail("write beat changed or withdrawn before its transfer");
        read_pending  = read_valid && !read_transfer;
        read_held     = {read_addr, read_beats};
        write_pending = write_valid && !write_transfer;
        write_held    = {write_addr, write_beats};
        wdata_pending = wdata_valid && !wdata_transfer;
        wdata_held    = wdata;

        if (edges_out_of_reset >= 4 && !rdata_ready)
          fail("bus_rdata_ready low with the bus side out of reset");
        if (read_valid && read_addr[2:0] != 3'd0) fail($sformatf("read address %08h not word aligned", read_addr));
        if (write_valid && write_addr[2:0] != 3'd0) fail($sformatf("write address %08h not word aligned", write_addr));

        // A write request's beats come after it, all of them before the next one's
        if (wdata_valid && (writes.size() == 0 || writes[writes.size() - 1].received == writes[writes.size() - 1].beats))
          fail("write beat presented with no write request waiting for it");

        if (read_transfer) begin
          burst.address = read_addr;
          burst.beats   = int'(read_beats) + 1;
          for (int i = 0; i < 8; i++) begin
            longint index;

            index = word_index(read_addr + 32'(8 * i));
            burst.data[i]  = peek(index);
            burst.error[i] = i < burst.beats && read_failing.exists(index);
          end
          burst.due = due_cycle();
          reads.push_back(burst);
          reads_taken++;
          if (log_requests) read_log.push_back('{read_addr, burst.beats, cycle});
        end

        if (rdata_transfer) begin
          if (rdata_error) read_errors_given++;
          beats_given++;
          rdata_sent = 1'b1;
          read_beat++;
          if (read_beat == reads[0].beats) begin
            void'(reads.pop_front());
            read_beat = 0;
          end
        end

        if (wdata_transfer) begin
          int target;

          target = -1;
          foreach (writes[i])
            if (target < 0 && writes[i].received < writes[i].beats) target = i;
          if (target < 0) begin
            fail("write beat with no write request waiting for it");
          end else begin
            if (!writes[target].failing)
              poke(word_index(writes[target].address + 32'(8 * writes[target].received)), wdata);
            writes[target].received++;
            if (writes[target].received == writes[target].beats) begin
              responses.push_back('{writes[target].failing, due_cycle()});
              writes.delete(target);
            end
          end
        end

        if (write_transfer) begin
          write.address  = write_addr;
          write.beats    = int'(write_beats) + 1;
          write.received = 0;
          write.failing  = 1'b0;
          for (int i = 0; i < write.beats; i++)
            if (write_failing.exists(word_index(write_addr + 32'(8 * i)))) write.failing = 1'b1;
          writes.push_back(write);
          writes_taken++;
          if (log_requests) write_log.push_back('{write_addr, write.beats, cycle});
        end

        if (resp_transfer) begin
          if (resp_error) write_errors_given++;
          resp_sent = 1'b1;
          void'(responses.pop_front());
          responses_given++;
        end
      end
    end
  end

endmodule
