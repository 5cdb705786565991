`timescale 1ns / 1ps

// Bus master on clk_bus. Bursts from the request FIFO wait in a read queue of two entries, and the first one is
// presented as a read once a buffer half is free. The halves take turns, so reads, writes and responses keep burst
// order: a filled half is written through the write request and write data registers, or skipped where a read
// beat reported an error, and its response is pushed when it reaches the head of the order. While the bus side is
// stopped, nothing new is presented, every half that is not on the bus is skipped, and responses are dropped.
module bus_master #(
  parameter int CHANNEL_BITS   = 3,
  parameter int HALF_BEATS     = 8,
  parameter int BEAT_BITS      = 3,
  localparam int REQUEST_WIDTH = CHANNEL_BITS + 58 + BEAT_BITS,
  localparam int RESPONSE_WIDTH = CHANNEL_BITS + 2
) (
  input  logic                      clock,
  input  logic                      reset_n,
  input  logic                      test_enable,
  input  logic                      stopped,

  // Request and response FIFOs
  input  logic                      request_empty,
  input  logic [REQUEST_WIDTH-1:0]  request_head,
  output logic                      request_pop,
  input  logic                      response_full,
  output logic                      response_push,
  output logic [RESPONSE_WIDTH-1:0] response_entry,

  // Bus port
  output logic                      bus_read_valid,
  input  logic                      bus_read_ready,
  output logic [31:0]               bus_read_addr,
  output logic [2:0]                bus_read_beats,
  input  logic                      bus_rdata_valid,
  output logic                      bus_rdata_ready,
  input  logic [63:0]               bus_rdata,
  input  logic                      bus_rdata_error,
  output logic                      bus_write_valid,
  input  logic                      bus_write_ready,
  output logic [31:0]               bus_write_addr,
  output logic [2:0]                bus_write_beats,
  output logic                      bus_wdata_valid,
  input  logic                      bus_wdata_ready,
  output logic [63:0]               bus_wdata,
  input  logic                      bus_resp_valid,
  output logic                      bus_resp_ready,
  input  logic                      bus_resp_error,

  // Flush and timeout
  output logic                      idle,
  output logic                      waiting
);

  localparam int TRACKING = CHANNEL_BITS + 29 + BEAT_BITS;

  localparam logic [2:0] FREE    = 3'd0;
  localparam logic [2:0] READING = 3'd1;
  localparam logic [2:0] FILLED  = 3'd2;
  localparam logic [2:0] WRITTEN = 3'd3;
  localparam logic [2:0] SKIPPED = 3'd4;

  logic read_transfer;
  logic rdata_transfer;
  logic write_transfer;
  logic wdata_transfer;
  logic resp_transfer;

  // Transfers, as the sequence registers see them
  logic resp_ready;

  assign read_transfer  = read_valid_q & bus_read_ready;
  assign rdata_transfer = bus_rdata_valid & reset_n;
  assign write_transfer = write_valid_q & bus_write_ready;
  assign wdata_transfer = wdata_valid_q & bus_wdata_ready;
  assign resp_transfer  = bus_resp_valid & resp_ready;

  // Read request queue
  logic                     read_valid_q;
  logic                     queue_valid;
  logic [REQUEST_WIDTH-1:0] queue_head;

  read_queue #(.WIDTH(REQUEST_WIDTH)) u_read_queue (
    .clock      (clock),
    .reset_n    (reset_n),
    .stopped    (stopped),
    .presented  (read_valid_q),
    .shift      (read_transfer),
    .fifo_empty (request_empty),
    .fifo_head  (request_head),
    .pop        (request_pop),
    .head_valid (queue_valid),
    .head       (queue_head)
  );

  // Buffer halves
  logic [1:0]                     allocate;
  logic [1:0]                     beat;
  logic [1:0]                     write_issue;
  logic [1:0]                     skip;
  logic [1:0]                     release_half;
  logic [1:0][2:0]                half_state;
  logic [1:0]                     half_error;
  logic [1:0][TRACKING-1:0]       half_tracking;
  logic [1:0][HALF_BEATS*64-1:0]  half_entries;
  logic [BEAT_BITS-1:0]           fill_index_q;

  buffer_half #(
    .CHANNEL_BITS(CHANNEL_BITS), .HALF_BEATS(HALF_BEATS), .BEAT_BITS(BEAT_BITS)
  ) g_half [1:0] (
    .clock        (clock),
    .reset_n      (reset_n),
    .test_enable  (test_enable),
    .allocate     (allocate),
    .tracking_in  ({queue_head[REQUEST_WIDTH-1 -: CHANNEL_BITS], queue_head[29 + BEAT_BITS - 1:0]}),
    .beat         (beat),
    .beat_index   (fill_index_q),
    .beat_data    (bus_rdata),
    .beat_error   (bus_rdata_error),
    .write_issue  (write_issue),
    .skip         (skip),
    .release_half (release_half),
    .state        (half_state),
    .error        (half_error),
    .tracking     (half_tracking),
    .entries      (half_entries)
  );

  // Order of the halves
  logic allocate_pointer_q;
  logic fill_pointer_q;
  logic write_pointer_q;
  logic response_pointer_q;

  // Read request
  logic start_read;

  assign start_read = queue_valid & ~read_valid_q & (half_state[allocate_pointer_q] == FREE) & ~stopped;
  assign allocate   = {start_read & allocate_pointer_q, start_read & ~allocate_pointer_q};

  // Read beats
  logic fill;
  logic fill_last;

  assign fill      = rdata_transfer & (half_state[fill_pointer_q] == READING);
  assign fill_last = fill && fill_index_q == half_tracking[fill_pointer_q][BEAT_BITS-1:0];
  assign beat      = {fill & fill_pointer_q, fill & ~fill_pointer_q};

  // Write request
  logic                         write_valid_q;
  logic                         data_active_q;
  logic                         write_candidate;
  logic                         issue;
  logic                         skip_head;
  logic [BEAT_BITS+29:0]        write_request;
  logic                         data_half;
  logic [28:0]                  write_destination;
  logic [BEAT_BITS-1:0]         write_beats;

  assign write_candidate = half_state[write_pointer_q] == FILLED;
  assign skip_head       = write_candidate & (half_error[write_pointer_q] | stopped);
  assign issue           = write_candidate & ~skip_head & ~write_valid_q & ~data_active_q;
  assign write_issue     = {issue & write_pointer_q, issue & ~write_pointer_q};
  assign skip            = {skip_head & write_pointer_q, skip_head & ~write_pointer_q};

  load_register #(.WIDTH(BEAT_BITS + 30)) u_write_request (
    .clock (clock),
    .load  (issue),
    .d     ({write_pointer_q, half_tracking[write_pointer_q][BEAT_BITS +: 29],
             half_tracking[write_pointer_q][BEAT_BITS-1:0]}),
    .q     (write_request)
  );

  assign {data_half, write_destination, write_beats} = write_request;

  // Write data
  logic                 wdata_valid_q;
  logic [BEAT_BITS-1:0] data_index_q;
  logic                 load_beat;

  assign load_beat = data_active_q & (~wdata_valid_q | bus_wdata_ready);

  load_register #(.WIDTH(64)) u_write_data (
    .clock (clock),
    .load  (load_beat),
    .d     (half_entries[data_half][data_index_q*64 +: 64]),
    .q     (bus_wdata)
  );

  // Responses
  logic head_skipped;
  logic skip_release;
  logic written_release;
  logic response_step;

  assign head_skipped    = half_state[response_pointer_q] == SKIPPED;
  assign skip_release    = head_skipped & (stopped | ~response_full);
  assign resp_ready      = reset_n & ~head_skipped & (stopped | ~response_full);
  assign written_release = resp_transfer & (half_state[response_pointer_q] == WRITTEN);
  assign response_step   = skip_release | written_release;
  assign release_half    = {response_step & response_pointer_q, response_step & ~response_pointer_q};

  assign response_push  = response_step & ~stopped;
  assign response_entry = {half_tracking[response_pointer_q][TRACKING-1 -: CHANNEL_BITS],
                           skip_release ? 2'd1 : bus_resp_error ? 2'd2 : 2'd0};

  // Sequence registers
  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) begin
      read_valid_q       <= 1'b0;
      allocate_pointer_q <= 1'b0;
      fill_pointer_q     <= 1'b0;
      fill_index_q       <= '0;
      write_pointer_q    <= 1'b0;
      response_pointer_q <= 1'b0;
      write_valid_q      <= 1'b0;
      data_active_q      <= 1'b0;
      data_index_q       <= '0;
      wdata_valid_q      <= 1'b0;
    end else begin
      read_valid_q <= read_valid_q ? ~bus_read_ready : start_read;
      if (start_read) allocate_pointer_q <= ~allocate_pointer_q;

      if (fill_last) begin
        fill_pointer_q <= ~fill_pointer_q;
        fill_index_q   <= '0;
      end else if (fill) begin
        fill_index_q <= fill_index_q + BEAT_BITS'(1);
      end

      if (issue | skip_head) write_pointer_q <= ~write_pointer_q;
      if (response_step)     response_pointer_q <= ~response_pointer_q;

      write_valid_q <= write_valid_q ? ~bus_write_ready : issue;

      if (write_transfer) begin
        data_active_q <= 1'b1;
        data_index_q  <= '0;
      end else if (load_beat) begin
        data_active_q <= data_index_q != write_beats;
        data_index_q  <= data_index_q + BEAT_BITS'(1);
      end

      wdata_valid_q <= load_beat | wdata_valid_q & ~bus_wdata_ready;
    end

  // Bus outputs
  // The port closes with the sequence registers, on the clocked copy at the second clk_bus edge of a bus reset, and
  // the memory behind it closes at the same edge on its own copy. Every input and output then changes only just
  // after an edge, so both sides see the same transfers.
  assign bus_read_valid  = read_valid_q;
  assign bus_read_addr   = {queue_head[BEAT_BITS + 29 +: 29], 3'd0};
  assign bus_read_beats  = 3'(queue_head[BEAT_BITS-1:0]);
  assign bus_rdata_ready = reset_n;
  assign bus_write_valid = write_valid_q;
  assign bus_write_addr  = {write_destination, 3'd0};
  assign bus_write_beats = 3'(write_beats);
  assign bus_wdata_valid = wdata_valid_q;
  assign bus_resp_ready  = resp_ready;

  // Flush and timeout
  logic [1:0] on_bus;

  always_comb
    for (int h = 0; h < 2; h++)
      on_bus[h] = half_state[h] == READING || half_state[h] == WRITTEN;

  assign idle    = half_state[0] == FREE && half_state[1] == FREE;
  assign waiting = (|on_bus) & ~(read_transfer | rdata_transfer | write_transfer | wdata_transfer | resp_transfer);

endmodule
