`timescale 1ns / 1ps

// DMA engine: channels that fetch descriptors from queues in SRAM, move their data in bursts through a bus master,
// and post completions to the register port. The register port and the bus master run on clk_bus, and the queues,
// channels, arbiters and shadows on the mem side's clock, which is clk_mem in mode func and clk_bus through a clock
// mux in mode single. The sides meet only at four asynchronous FIFOs, the commit and queue access handshakes, and
// the flush handshakes that keep the FIFOs consistent through a reset of either side.
module dma_engine #(
  parameter int CHANNELS   = 8,
  parameter int BANKS      = CHANNELS / 2,
  parameter int HALF_BEATS = 8
) (
  input  logic        clk_bus,
  input  logic        clk_mem,
  input  logic        single_mode,
  input  logic        test_en,
  input  logic        rst_bus_n,
  input  logic        rst_mem_n,

  // Register port
  input  logic        reg_valid,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ready,
  output logic        reg_rvalid,
  output logic [31:0] reg_rdata,
  output logic        irq,
  output logic        bus_timeout,
  output logic        bus_timeout_phase,

  // Bus port
  output logic        bus_read_valid,
  input  logic        bus_read_ready,
  output logic [31:0] bus_read_addr,
  output logic [2:0]  bus_read_beats,
  input  logic        bus_rdata_valid,
  output logic        bus_rdata_ready,
  input  logic [63:0] bus_rdata,
  input  logic        bus_rdata_error,
  output logic        bus_write_valid,
  input  logic        bus_write_ready,
  output logic [31:0] bus_write_addr,
  output logic [2:0]  bus_write_beats,
  output logic        bus_wdata_valid,
  input  logic        bus_wdata_ready,
  output logic [63:0] bus_wdata,
  input  logic        bus_resp_valid,
  output logic        bus_resp_ready,
  input  logic        bus_resp_error
);

  // Configuration limits
  // Other channel counts give a completion queue whose depth is not a power of two, or a bank count that the
  // floorplan's pairs can't place.
  if (CHANNELS != 2 && CHANNELS != 4 && CHANNELS != 8) begin : g_channel_limit
    $error("dma_engine: CHANNELS must be 2, 4 or 8");
  end
  if (BANKS != CHANNELS / 2) begin : g_bank_limit
    $error("dma_engine: BANKS must be CHANNELS / 2");
  end
  if (HALF_BEATS != 2 && HALF_BEATS != 4 && HALF_BEATS != 8) begin : g_half_limit
    $error("dma_engine: HALF_BEATS must be 2, 4 or 8");
  end

  localparam int CHANNEL_BITS       = $clog2(CHANNELS);
  localparam int BEAT_BITS          = $clog2(HALF_BEATS);
  localparam int FIFO_DEPTH         = 4;
  localparam int COMPLETION_DEPTH   = 2 * CHANNELS;
  localparam int COMPLETION_POINTER = $clog2(COMPLETION_DEPTH) + 1;
  localparam int COMMAND_WIDTH      = CHANNEL_BITS + 71;
  localparam int BURST_WIDTH        = 58 + BEAT_BITS;
  localparam int REQUEST_WIDTH      = CHANNEL_BITS + BURST_WIDTH;
  localparam int RESPONSE_WIDTH     = CHANNEL_BITS + 2;
  localparam int COMPLETION_WIDTH   = CHANNEL_BITS + 8;

  // Mem side clock mux
  logic single_mode_n;
  logic mem_clock;

  INVx1_ASAP7_75t_R u_clock_mux_inv (
    .A (single_mode),
    .Y (single_mode_n)
  );

  AO22x1_ASAP7_75t_R u_clock_mux (
    .A1 (clk_mem),
    .A2 (single_mode_n),
    .B1 (clk_bus),
    .B2 (single_mode),
    .Y  (mem_clock)
  );

  // Reset synchronizers and copies
  // A register that no reset clears, a clock gate and an SRAM input must not see a reset term change between clock
  // edges, or each bit takes its own part of the change. So every copy that reaches logic (bus_edge_reset_n,
  // mem_reset_n, mem_reset_bus_edge_n) follows its synchronizer through a stage of its own and asserts at the second
  // edge after its reset falls. The register port and the bus port close on them too, so their outputs never change
  // between edges, and the memory behind the bus port closes on its own copy at the same edge. Only the bus link's
  // acknowledge drops at once (bus_reset_n), since it reaches nothing but the mem side's synchronizer.
  localparam int REGISTER_RESET = 0;
  localparam int MASTER_RESET   = 1;
  localparam int BANK_RESET     = CHANNELS;
  localparam int CONTROL_RESET  = CHANNELS + 1;

  logic                bus_reset_synced_n;
  logic [1:0]          bus_reset_stage_n;
  logic [CHANNELS+1:0] mem_reset_stage_n;
  logic                mem_reset_bus_stage_n;
  logic                mem_reset_bus_edge_n;
  logic [0:0]          bus_reset_n;
  logic [1:0]          bus_edge_reset_n;
  logic [CHANNELS+1:0] mem_reset_n;

  reset_sync #(.COPIES(2)) u_bus_reset_sync (
    .clock (clk_bus), .reset_n (rst_bus_n), .reset_sync_n (bus_reset_synced_n), .reset_stage_n (bus_reset_stage_n)
  );

  reset_sync #(.COPIES(CHANNELS + 2)) u_mem_reset_sync (
    .clock (mem_clock), .reset_n (rst_mem_n), .reset_sync_n (), .reset_stage_n (mem_reset_stage_n)
  );

  reset_sync #(.COPIES(1)) u_mem_reset_bus_sync (
    .clock (clk_bus), .reset_n (rst_mem_n), .reset_sync_n (), .reset_stage_n (mem_reset_bus_stage_n)
  );

  reset_copy u_bus_crossing_reset (
    .clock        (clk_bus),
    .reset_n      (bus_reset_synced_n),
    .reset_copy_n (bus_reset_n[0])
  );

  reset_distribution #(.COPIES(2)) u_bus_edge_reset_tree (
    .clock        (clk_bus),
    .reset_n      (bus_reset_stage_n),
    .reset_copy_n (bus_edge_reset_n)
  );

  reset_distribution #(.COPIES(CHANNELS + 2)) u_mem_reset_tree (
    .clock        (mem_clock),
    .reset_n      (mem_reset_stage_n),
    .reset_copy_n (mem_reset_n)
  );

  reset_distribution #(.COPIES(1)) u_mem_reset_bus_tree (
    .clock        (clk_bus),
    .reset_n      (mem_reset_bus_stage_n),
    .reset_copy_n (mem_reset_bus_edge_n)
  );

  // Divided bus clock
  // timeout_phase_q copies the divider, so it is high in each clk_bus cycle that ends with a rising edge of the
  // divided clock. The bus reset sets it, because the divider rises at the first edge after the reset. Both take the
  // reset at a clk_bus edge, which keeps runt pulses off the divided clock.
  logic clk_div_q;
  logic timeout_phase_q;
  logic divided_clock;

  always_ff @(posedge clk_bus) begin
    clk_div_q       <= bus_edge_reset_n[REGISTER_RESET] & ~clk_div_q;
    timeout_phase_q <= ~bus_edge_reset_n[REGISTER_RESET] | clk_div_q;
  end

  BUFx2_ASAP7_75t_R u_clock_div_buf (
    .A (clk_div_q),
    .Y (divided_clock)
  );

  assign bus_timeout_phase = timeout_phase_q;

  // Flush handshakes
  logic bus_request;
  logic bus_acknowledge;
  logic mem_request;
  logic mem_acknowledge;
  logic mem_request_seen;
  logic bus_request_seen;
  logic bus_stopped;
  logic mem_stopped;
  logic bus_clear;
  logic mem_clear;
  logic bus_idle;
  logic command_empty;
  logic command_running;
  logic command_clear;

  bus_link u_bus_link (
    .clock            (clk_bus),
    .reset_n          (bus_edge_reset_n[REGISTER_RESET]),
    .crossing_reset_n (bus_reset_n[0]),
    .mem_request      (mem_request),
    .mem_acknowledge  (mem_acknowledge),
    .bus_idle         (bus_idle),
    .request          (bus_request),
    .acknowledge      (bus_acknowledge),
    .mem_request_seen (mem_request_seen),
    .stopped          (bus_stopped),
    .clear_pointers   (bus_clear)
  );

  mem_link u_mem_link (
    .clock            (mem_clock),
    .reset_n          (mem_reset_n[CONTROL_RESET]),
    .bus_request      (bus_request),
    .bus_acknowledge  (bus_acknowledge),
    .command_empty    (command_empty),
    .request          (mem_request),
    .acknowledge      (mem_acknowledge),
    .bus_request_seen (bus_request_seen),
    .stopped          (mem_stopped),
    .clear_pointers   (mem_clear),
    .command_running  (command_running),
    .command_clear    (command_clear)
  );

  // Register port
  logic                          commit_request;
  logic                          commit_acknowledge;
  logic                          control;
  logic [CHANNELS*4-1:0]         configs;
  logic                          access_request;
  logic                          access_acknowledge;
  logic [63:0]                   queue_data;
  logic [CHANNEL_BITS-1:0]       queue_channel;
  logic [4:0]                    queue_slot;
  logic                          queue_half;
  logic                          command_full;
  logic                          command_push;
  logic [COMMAND_WIDTH-1:0]      command_entry;
  logic                          completion_empty;
  logic [COMPLETION_POINTER-1:0] completion_count;
  logic [COMPLETION_WIDTH-1:0]   completion_head;
  logic                          completion_pop;
  logic [15:0]                   timeout_limit;
  logic [15:0]                   timeout_maximum;
  logic                          timeout_flag;
  logic                          clear_timeout_flag;
  logic                          clear_timeout_maximum;

  register_port #(
    .CHANNELS(CHANNELS), .CHANNEL_BITS(CHANNEL_BITS), .COMPLETION_POINTER(COMPLETION_POINTER)
  ) u_register_port (
    .clock                 (clk_bus),
    .single_mode           (single_mode),
    .reset_n               (bus_edge_reset_n[REGISTER_RESET]),
    .mem_reset_n           (mem_reset_bus_edge_n),
    .reg_valid             (reg_valid),
    .reg_write             (reg_write),
    .reg_addr              (reg_addr),
    .reg_wdata             (reg_wdata),
    .reg_ready             (reg_ready),
    .reg_rvalid            (reg_rvalid),
    .reg_rdata             (reg_rdata),
    .irq                   (irq),
    .stopped               (bus_stopped),
    .mem_request_seen      (mem_request_seen),
    .commit_request        (commit_request),
    .commit_acknowledge    (commit_acknowledge),
    .control               (control),
    .configs               (configs),
    .access_request        (access_request),
    .access_acknowledge    (access_acknowledge),
    .queue_data            (queue_data),
    .queue_channel         (queue_channel),
    .queue_slot            (queue_slot),
    .queue_half            (queue_half),
    .command_full          (command_full),
    .command_push          (command_push),
    .command_entry         (command_entry),
    .completion_empty      (completion_empty),
    .completion_count      (completion_count),
    .completion_head       (completion_head),
    .completion_pop        (completion_pop),
    .timeout_limit         (timeout_limit),
    .timeout_maximum       (timeout_maximum),
    .timeout_flag          (timeout_flag),
    .clear_timeout_flag    (clear_timeout_flag),
    .clear_timeout_maximum (clear_timeout_maximum)
  );

  // Timeout
  logic bus_waiting;

  timeout u_timeout (
    .bus_clock     (clk_bus),
    .divided_clock (divided_clock),
    .reset_n       (bus_edge_reset_n[REGISTER_RESET]),
    .divider_phase (clk_div_q),
    .waiting       (bus_waiting),
    .clear_flag    (clear_timeout_flag),
    .clear_maximum (clear_timeout_maximum),
    .limit         (timeout_limit),
    .flag          (timeout_flag),
    .maximum       (timeout_maximum)
  );

  assign bus_timeout = timeout_flag;

  // Command FIFO and stage
  // The mem side keeps taking this FIFO's entries while it answers a bus flush, so every queue word and doorbell
  // accepted before a bus reset is carried out.
  logic [COMMAND_WIDTH-1:0] command_head;
  logic                     command_pop;
  logic                     command_valid;
  logic [COMMAND_WIDTH-1:0] command;
  logic                     command_doorbell;
  logic [CHANNEL_BITS-1:0]  command_channel;
  logic [4:0]               command_slot;
  logic                     command_half;
  logic [63:0]              command_word;

  async_fifo #(.WIDTH(COMMAND_WIDTH), .DEPTH(FIFO_DEPTH)) u_command_fifo (
    .write_clock (clk_bus),
    .push        (command_push),
    .write_clear (bus_clear),
    .write_hold  (bus_stopped),
    .write_data  (command_entry),
    .full        (command_full),
    .read_clock  (mem_clock),
    .pop         (command_pop),
    .read_clear  (command_clear),
    .read_hold   (~command_running),
    .empty       (command_empty),
    .count       (),
    .head        (command_head)
  );

  assign command_pop = ~command_empty & command_running;

  stage_register #(.WIDTH(COMMAND_WIDTH)) u_command_stage (
    .clock   (mem_clock),
    .reset_n (mem_reset_n[BANK_RESET]),
    .pop     (command_pop),
    .head    (command_head),
    .valid   (command_valid),
    .entry   (command)
  );

  assign {command_doorbell, command_channel, command_slot, command_half, command_word} = command;

  // Configuration shadows
  logic                  engine_enable;
  logic [CHANNELS*4-1:0] channel_configs;

  shadows #(.CHANNELS(CHANNELS)) u_shadows (
    .clock              (mem_clock),
    .reset_n            (mem_reset_n[CONTROL_RESET]),
    .commit_request     (commit_request),
    .control            (control),
    .configs            (configs),
    .acknowledge        (commit_acknowledge),
    .engine_enable      (engine_enable),
    .channel_configs    (channel_configs)
  );

  // Queue access of mode single
  logic [BANKS-1:0]   bank_fetch_request;
  logic [BANKS*7-1:0] bank_fetch_address;
  logic [BANKS-1:0]   bank_fetch_grant;
  logic [BANKS-1:0]   access_enable;
  logic               access_write;
  logic [6:0]         access_address;
  logic [63:0]        access_data;

  queue_access #(.BANKS(BANKS), .CHANNEL_BITS(CHANNEL_BITS)) u_queue_access (
    .clock              (mem_clock),
    .reset_n            (mem_reset_n[BANK_RESET]),
    .single_mode        (single_mode),
    .request            (access_request),
    .queue_data         (queue_data),
    .command_channel    (queue_channel),
    .command_slot       (queue_slot),
    .command_half       (queue_half),
    .acknowledge        (access_acknowledge),
    .fetch_request      (bank_fetch_request),
    .fetch_address      (bank_fetch_address),
    .fetch_grant        (bank_fetch_grant),
    .bank_enable        (access_enable),
    .access_write       (access_write),
    .access_address     (access_address),
    .access_data        (access_data)
  );

  // Descriptor queue banks
  logic [CHANNELS-1:0]   fetch_request;
  logic [CHANNELS-1:0]   fetch_half;
  logic [CHANNELS*5-1:0] fetch_slot;
  logic [CHANNELS-1:0]   fetch_grant;
  logic [BANKS-1:0]      word_valid;
  logic [BANKS-1:0]      word_channel;
  logic [BANKS-1:0]      word_half;
  logic [BANKS*64-1:0]   words;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    descriptor_bank u_bank (
      .clock                  (mem_clock),
      .reset_n                (mem_reset_n[BANK_RESET]),
      .test_enable            (test_en),
      .single_mode            (single_mode),
      .command_write          (command_valid && !command_doorbell && int'(command_channel) / 2 == b),
      .command_address        ({command_channel[0], command_slot, command_half}),
      .command_data           (command_word),
      .fetch_request          (fetch_request[2*b +: 2]),
      .fetch_half             (fetch_half[2*b +: 2]),
      .fetch_slot             (fetch_slot[10*b +: 10]),
      .fetch_grant            (fetch_grant[2*b +: 2]),
      .access_request         (bank_fetch_request[b]),
      .access_request_address (bank_fetch_address[7*b +: 7]),
      .access_grant           (bank_fetch_grant[b]),
      .access_enable          (access_enable[b]),
      .access_write           (access_write),
      .access_address         (access_address),
      .access_data            (access_data),
      .word_valid             (word_valid[b]),
      .word_channel           (word_channel[b]),
      .word_half              (word_half[b]),
      .word                   (words[64*b +: 64])
    );
  end

  // Response FIFO and stage
  // The response in the stage is dropped at the edge at which a bus flush marks the channels aborted.
  logic                      response_full;
  logic                      response_push;
  logic [RESPONSE_WIDTH-1:0] response_entry;
  logic                      response_empty;
  logic [RESPONSE_WIDTH-1:0] response_head;
  logic                      response_pop;
  logic                      response_valid;
  logic [RESPONSE_WIDTH-1:0] response;

  async_fifo #(.WIDTH(RESPONSE_WIDTH), .DEPTH(FIFO_DEPTH)) u_response_fifo (
    .write_clock (clk_bus),
    .push        (response_push),
    .write_clear (bus_clear),
    .write_hold  (bus_stopped),
    .write_data  (response_entry),
    .full        (response_full),
    .read_clock  (mem_clock),
    .pop         (response_pop),
    .read_clear  (mem_clear),
    .read_hold   (mem_stopped),
    .empty       (response_empty),
    .count       (),
    .head        (response_head)
  );

  assign response_pop = ~response_empty & ~mem_stopped;

  stage_register #(.WIDTH(RESPONSE_WIDTH)) u_response_stage (
    .clock   (mem_clock),
    .reset_n (mem_reset_n[CONTROL_RESET]),
    .pop     (response_pop),
    .head    (response_head),
    .valid   (response_valid),
    .entry   (response)
  );

  // Channel engines
  logic [CHANNELS-1:0]             burst_request;
  logic [CHANNELS*BURST_WIDTH-1:0] bursts;
  logic [CHANNELS-1:0]             burst_grant;
  logic [CHANNELS-1:0]             completion_request;
  logic [CHANNELS*8-1:0]           completions;
  logic [CHANNELS-1:0]             completion_grant;

  channel_engines #(
    .CHANNELS(CHANNELS), .BANKS(BANKS), .CHANNEL_BITS(CHANNEL_BITS), .HALF_BEATS(HALF_BEATS), .BEAT_BITS(BEAT_BITS)
  ) u_engines (
    .clock              (mem_clock),
    .reset_n            (mem_reset_n[CHANNELS-1:0]),
    .test_enable        (test_en),
    .engine_enable      (engine_enable),
    .configs            (channel_configs),
    .linked             (~mem_stopped),
    .mark_aborted       (bus_request_seen),
    .doorbell           (command_valid & command_doorbell),
    .doorbell_channel   (command_channel),
    .doorbell_tail      (command_word[5:0]),
    .fetch_request      (fetch_request),
    .fetch_half         (fetch_half),
    .fetch_slot         (fetch_slot),
    .fetch_grant        (fetch_grant),
    .word_valid         (word_valid),
    .word_channel       (word_channel),
    .word_half          (word_half),
    .words              (words),
    .burst_request      (burst_request),
    .bursts             (bursts),
    .burst_grant        (burst_grant),
    .response_valid     (response_valid & ~bus_request_seen),
    .response_channel   (response[RESPONSE_WIDTH-1 -: CHANNEL_BITS]),
    .response_status    (response[1:0]),
    .completion_request (completion_request),
    .completions        (completions),
    .completion_grant   (completion_grant)
  );

  // Arbiters
  logic                        request_full;
  logic                        request_push;
  logic [REQUEST_WIDTH-1:0]    request_entry;
  logic                        completion_full;
  logic                        completion_push;
  logic [COMPLETION_WIDTH-1:0] completion_entry;

  arbiter #(.CHANNELS(CHANNELS), .CHANNEL_BITS(CHANNEL_BITS), .BEAT_BITS(BEAT_BITS)) u_arbiter (
    .clock              (mem_clock),
    .reset_n            (mem_reset_n[CONTROL_RESET]),
    .linked             (~mem_stopped),
    .burst_request      (burst_request),
    .bursts             (bursts),
    .burst_grant        (burst_grant),
    .request_full       (request_full),
    .request_push       (request_push),
    .request_entry      (request_entry),
    .completion_request (completion_request),
    .completions        (completions),
    .completion_grant   (completion_grant),
    .completion_full    (completion_full),
    .completion_push    (completion_push),
    .completion_entry   (completion_entry)
  );

  // Request FIFO
  logic                     request_empty;
  logic [REQUEST_WIDTH-1:0] request_head;
  logic                     request_pop;

  async_fifo #(.WIDTH(REQUEST_WIDTH), .DEPTH(FIFO_DEPTH)) u_request_fifo (
    .write_clock (mem_clock),
    .push        (request_push),
    .write_clear (mem_clear),
    .write_hold  (mem_stopped),
    .write_data  (request_entry),
    .full        (request_full),
    .read_clock  (clk_bus),
    .pop         (request_pop),
    .read_clear  (bus_clear),
    .read_hold   (bus_stopped),
    .empty       (request_empty),
    .count       (),
    .head        (request_head)
  );

  // Completion FIFO
  async_fifo #(.WIDTH(COMPLETION_WIDTH), .DEPTH(COMPLETION_DEPTH)) u_completion_fifo (
    .write_clock (mem_clock),
    .push        (completion_push),
    .write_clear (mem_clear),
    .write_hold  (mem_stopped),
    .write_data  (completion_entry),
    .full        (completion_full),
    .read_clock  (clk_bus),
    .pop         (completion_pop),
    .read_clear  (bus_clear),
    .read_hold   (bus_stopped),
    .empty       (completion_empty),
    .count       (completion_count),
    .head        (completion_head)
  );

  // Bus master
  bus_master #(
    .CHANNEL_BITS(CHANNEL_BITS), .HALF_BEATS(HALF_BEATS), .BEAT_BITS(BEAT_BITS)
  ) u_bus_master (
    .clock           (clk_bus),
    .reset_n         (bus_edge_reset_n[MASTER_RESET]),
    .test_enable     (test_en),
    .stopped         (bus_stopped),
    .request_empty   (request_empty),
    .request_head    (request_head),
    .request_pop     (request_pop),
    .response_full   (response_full),
    .response_push   (response_push),
    .response_entry  (response_entry),
    .bus_read_valid  (bus_read_valid),
    .bus_read_ready  (bus_read_ready),
    .bus_read_addr   (bus_read_addr),
    .bus_read_beats  (bus_read_beats),
    .bus_rdata_valid (bus_rdata_valid),
    .bus_rdata_ready (bus_rdata_ready),
    .bus_rdata       (bus_rdata),
    .bus_rdata_error (bus_rdata_error),
    .bus_write_valid (bus_write_valid),
    .bus_write_ready (bus_write_ready),
    .bus_write_addr  (bus_write_addr),
    .bus_write_beats (bus_write_beats),
    .bus_wdata_valid (bus_wdata_valid),
    .bus_wdata_ready (bus_wdata_ready),
    .bus_wdata       (bus_wdata),
    .bus_resp_valid  (bus_resp_valid),
    .bus_resp_ready  (bus_resp_ready),
    .bus_resp_error  (bus_resp_error),
    .idle            (bus_idle),
    .waiting         (bus_waiting)
  );

endmodule
