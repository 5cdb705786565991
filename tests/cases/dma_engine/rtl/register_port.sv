`timescale 1ns / 1ps

// Register port on clk_bus. It holds control, the channel configurations and the queue staging registers, passes
// commits and, in mode single, queue writes to the mem side over four-phase handshakes, and pushes queue words (in
// mode func) and doorbells into the command FIFO. The pins and the logic behind them close together on clocked copies
// of both resets, so every output changes only just after a clk_bus edge and a write is carried out at the edge that
// takes it exactly when reg_ready showed it taken. A bus reset reaches the transfer registers synchronously and is
// held off while either handshake is open, so the mem side never loads a partly cleared value. A power-up reset, both
// resets seen together on POWER_UP_EDGES clk_bus edges in a row, clears them at once instead, since they power up in
// any state.
module register_port #(
  parameter int CHANNELS            = 8,
  parameter int POWER_UP_EDGES      = 7,
  parameter int CHANNEL_BITS        = 3,
  parameter int COMPLETION_POINTER  = 5,
  localparam int COMMAND_WIDTH      = CHANNEL_BITS + 71,
  localparam int COMPLETION_WIDTH   = CHANNEL_BITS + 8
) (
  input  logic                          clock,
  input  logic                          single_mode,

  // Resets, each asserted at the second clk_bus edge after its reset input falls
  input  logic                          reset_n,
  input  logic                          mem_reset_n,

  // Register port pins
  input  logic                          reg_valid,
  input  logic                          reg_write,
  input  logic [7:0]                    reg_addr,
  input  logic [31:0]                   reg_wdata,
  output logic                          reg_ready,
  output logic                          reg_rvalid,
  output logic [31:0]                   reg_rdata,
  output logic                          irq,

  // Bus link
  input  logic                          stopped,
  input  logic                          mem_request_seen,

  // Commit handshake
  output logic                          commit_request,
  input  logic                          commit_acknowledge,
  output logic                          control,
  output logic [CHANNELS*4-1:0]         configs,

  // Queue access handshake
  output logic                          access_request,
  input  logic                          access_acknowledge,
  output logic [63:0]                   queue_data,
  output logic [CHANNEL_BITS-1:0]       queue_channel,
  output logic [4:0]                    queue_slot,
  output logic                          queue_half,

  // Command FIFO
  input  logic                          command_full,
  output logic                          command_push,
  output logic [COMMAND_WIDTH-1:0]      command_entry,

  // Completion FIFO
  input  logic                          completion_empty,
  input  logic [COMPLETION_POINTER-1:0] completion_count,
  input  logic [COMPLETION_WIDTH-1:0]   completion_head,
  output logic                          completion_pop,

  // Timeout
  output logic [15:0]                   timeout_limit,
  input  logic [15:0]                   timeout_maximum,
  input  logic                          timeout_flag,
  output logic                          clear_timeout_flag,
  output logic                          clear_timeout_maximum
);

  if (POWER_UP_EDGES < 2 || POWER_UP_EDGES > 8)
    $error("register_port: POWER_UP_EDGES must lie between 2 and 8, the range of its 3-bit count");

  // Acknowledge synchronizers
  // They follow the mem reset's bus-side copy, not the bus reset, so both handshakes run to their end through a
  // bus reset.
  logic commit_acknowledge_seen;
  logic access_acknowledge_seen;

  bit_sync u_commit_acknowledge_sync (
    .clock (clock), .reset_n (mem_reset_n), .d (commit_acknowledge), .q (commit_acknowledge_seen)
  );

  bit_sync u_access_acknowledge_sync (
    .clock (clock), .reset_n (mem_reset_n), .d (access_acknowledge), .q (access_acknowledge_seen)
  );

  // Transfer state
  logic commit_request_q;
  logic access_request_q;
  logic clear_pending_q;
  logic commit_in_flight;
  logic access_in_flight;
  logic reset_request;
  logic clear_allowed;
  logic transfer_clear;

  // Access decode
  logic linked;
  logic is_control;
  logic is_status;
  logic is_commit;
  logic is_interrupt_status;
  logic is_interrupt_enable;
  logic is_completion;
  logic is_timeout_limit;
  logic is_timeout_maximum;
  logic is_queue_low;
  logic is_queue_high;
  logic is_queue_command;
  logic is_doorbell;
  logic is_config;
  logic channel_present;
  logic accept;
  logic write;
  logic read;

  // Mem side link
  // A mem reset can end before its flush request reaches the bus side, so after one the port waits until it sees
  // that request before it counts the mem side as linked again.
  logic mem_flush_unseen_q;

  always_ff @(posedge clock)
    if (!mem_reset_n)          mem_flush_unseen_q <= 1'b1;
    else if (mem_request_seen) mem_flush_unseen_q <= 1'b0;

  assign linked = mem_reset_n & ~stopped & ~mem_flush_unseen_q;

  assign is_control          = reg_addr == 8'h00;
  assign is_status           = reg_addr == 8'h01;
  assign is_commit           = reg_addr == 8'h02;
  assign is_interrupt_status = reg_addr == 8'h03;
  assign is_interrupt_enable = reg_addr == 8'h04;
  assign is_completion       = reg_addr == 8'h05;
  assign is_timeout_limit    = reg_addr == 8'h06;
  assign is_timeout_maximum  = reg_addr == 8'h07;
  assign is_queue_low        = reg_addr == 8'h08;
  assign is_queue_high       = reg_addr == 8'h09;
  assign is_queue_command    = reg_addr == 8'h0A;
  assign is_doorbell         = reg_addr[7:3] == 5'h02;
  assign is_config           = reg_addr[7:3] == 5'h03;
  assign channel_present     = 32'(reg_addr[2:0]) < CHANNELS;

  // Writes blocked, by register class
  function automatic logic [4:0] blocked(input logic link_up);
    return {commit_in_flight | clear_pending_q,
            ~link_up | commit_in_flight | clear_pending_q,
            access_in_flight | clear_pending_q,
            ~link_up | clear_pending_q | (single_mode ? access_in_flight : command_full),
            ~link_up | command_full | single_mode & access_in_flight};
  endfunction

  port_accept u_accept (
    .valid   (reg_valid),
    .write   (reg_write),
    .address (reg_addr),
    .open    (reset_n),
    .blocked (blocked(linked)),
    .accept  (accept)
  );

  assign write = accept & reg_write;
  assign read  = accept & ~reg_write;

  // Same function as u_accept, kept apart so that the path to the pin stays short
  port_accept u_ready (
    .valid   (reg_valid),
    .write   (reg_write),
    .address (reg_addr),
    .open    (reset_n),
    .blocked (blocked(linked)),
    .accept  (reg_ready)
  );

  // Writes carried out at the taking edge
  // Queue commands and doorbells for a channel from CHANNELS on are accepted and dropped.
  logic write_commit;
  logic write_queue;
  logic write_doorbell;

  assign write_commit   = write & is_commit;
  assign write_queue    = write & is_queue_command & (32'(reg_wdata[2:0]) < CHANNELS);
  assign write_doorbell = write & is_doorbell & channel_present;

  // Held-off reset of the transfer registers
  // No write to a held register, commit or queue command is taken while a clear is pending, and none is taken once
  // reset_n is low, so a clear never meets a load. The clear waits for an open handshake also while the mem side is
  // in reset, since a commit or queue command taken on the bus reset's first two edges must still be carried out,
  // unless both resets last long enough to be a power-up reset.
  assign commit_in_flight = commit_request_q | commit_acknowledge_seen;
  assign access_in_flight = access_request_q | access_acknowledge_seen;
  assign reset_request    = ~reset_n | clear_pending_q;

  // Power-up reset
  // The request registers have no reset of their own and may power up set, which to the port looks like a transfer
  // that it took. Clk_bus edges at which both copies are asserted are counted, and on the POWER_UP_EDGES-th in a row
  // the clear is applied whatever handshake is open. The mem side's synchronizers of the requests are still held in
  // reset then, so none is carried out. The count restarts whenever either copy is released, so it starts from zero
  // in every reset after power-up.
  logic [2:0] both_reset_edges_q;
  logic       both_in_reset;
  logic       power_up_clear;

  assign both_in_reset  = ~reset_n & ~mem_reset_n;
  assign power_up_clear = both_in_reset & (both_reset_edges_q == 3'(POWER_UP_EDGES - 1));

  always_ff @(posedge clock)
    if (!both_in_reset)       both_reset_edges_q <= '0;
    else if (!power_up_clear) both_reset_edges_q <= both_reset_edges_q + 3'd1;

  assign clear_allowed    = ~commit_in_flight & ~access_in_flight | power_up_clear;
  assign transfer_clear   = reset_request & clear_allowed;

  always_ff @(posedge clock)
    clear_pending_q <= reset_request & ~clear_allowed;

  // Commit and access requests
  always_ff @(posedge clock)
    if (transfer_clear) begin
      commit_request_q <= 1'b0;
      access_request_q <= 1'b0;
    end else begin
      if (write_commit)                      commit_request_q <= 1'b1;
      else if (commit_acknowledge_seen)      commit_request_q <= 1'b0;

      if (write_queue && single_mode)        access_request_q <= 1'b1;
      else if (access_acknowledge_seen)      access_request_q <= 1'b0;
    end

  // Transfer registers
  logic [CHANNEL_BITS+5:0] queue_command;

  held_register #(.WIDTH(1)) u_control (
    .clock (clock),
    .clear (transfer_clear),
    .load  (write && is_control),
    .d     (reg_wdata[0]),
    .q     (control)
  );

  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel_config
    held_register #(.WIDTH(4)) u_config (
      .clock (clock),
      .clear (transfer_clear),
      .load  (write && reg_addr == 8'h18 + 8'(c)),
      .d     (reg_wdata[3:0]),
      .q     (configs[c*4 +: 4])
    );
  end

  held_register #(.WIDTH(32)) u_queue_data_low (
    .clock (clock),
    .clear (transfer_clear),
    .load  (write && is_queue_low),
    .d     (reg_wdata),
    .q     (queue_data[31:0])
  );

  held_register #(.WIDTH(32)) u_queue_data_high (
    .clock (clock),
    .clear (transfer_clear),
    .load  (write && is_queue_high),
    .d     (reg_wdata),
    .q     (queue_data[63:32])
  );

  held_register #(.WIDTH(CHANNEL_BITS + 6)) u_queue_command (
    .clock (clock),
    .clear (transfer_clear),
    .load  (write_queue),
    .d     ({reg_wdata[CHANNEL_BITS-1:0], reg_wdata[8:4], reg_wdata[12]}),
    .q     (queue_command)
  );

  assign {queue_channel, queue_slot, queue_half} = queue_command;

  // Command FIFO entry: kind, channel, slot, half and word
  assign command_push  = write_doorbell | write_queue & ~single_mode;
  assign command_entry = is_doorbell
                       ? {1'b1, reg_addr[CHANNEL_BITS-1:0], 6'd0, 58'd0, reg_wdata[5:0]}
                       : {1'b0, reg_wdata[CHANNEL_BITS-1:0], reg_wdata[8:4], reg_wdata[12], queue_data};

  // Timeout limit
  reset_register #(.WIDTH(16)) u_timeout_limit (
    .clock   (clock),
    .reset_n (reset_n),
    .load    (write & is_timeout_limit),
    .d       (reg_wdata[15:0]),
    .q       (timeout_limit)
  );

  assign clear_timeout_flag    = write & is_interrupt_status & reg_wdata[1];
  assign clear_timeout_maximum = write & is_timeout_maximum;

  // Completion queue
  // While the bus side is stopped its pointers may be stale, so the queue shows as empty.
  logic        completion_shown;
  logic [31:0] completion_word;

  assign completion_shown = ~stopped & ~completion_empty;
  assign completion_pop   = read & is_completion & completion_shown;
  assign completion_word  = {1'b1, 12'd0, completion_head[COMPLETION_WIDTH-1 -: 3], 3'd0,
                             completion_head[CHANNEL_BITS +: 5], 5'd0, 3'(completion_head[CHANNEL_BITS-1:0])};

  // Interrupts
  logic       mem_reset_seen_q;
  logic [2:0] interrupt_enable_q;
  logic [2:0] interrupt_status;

  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n)                                          mem_reset_seen_q <= 1'b0;
    else if (!mem_reset_n || mem_request_seen)             mem_reset_seen_q <= 1'b1;
    else if (write && is_interrupt_status && reg_wdata[2]) mem_reset_seen_q <= 1'b0;

  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n)                          interrupt_enable_q <= '0;
    else if (write && is_interrupt_enable) interrupt_enable_q <= reg_wdata[2:0];

  assign interrupt_status = {mem_reset_seen_q, timeout_flag, completion_shown};
  assign irq              = |(interrupt_status & interrupt_enable_q);

  // Read data
  logic        in_flight;
  logic [31:0] status;
  logic [31:0] read_data;

  assign in_flight = commit_in_flight | access_in_flight | clear_pending_q;
  assign status    = {19'd0, 5'(completion_count & {COMPLETION_POINTER{~stopped}}), 4'd0,
                   single_mode, in_flight, ~mem_reset_n, linked};

  always_comb begin
    read_data = '0;
    if (is_control)
      read_data = {31'd0, control};
    else if (is_status)
      read_data = status;
    else if (is_interrupt_status)
      read_data = {29'd0, interrupt_status};
    else if (is_interrupt_enable)
      read_data = {29'd0, interrupt_enable_q};
    else if (is_completion && completion_shown)
      read_data = completion_word;
    else if (is_timeout_limit)
      read_data = {16'd0, timeout_limit};
    else if (is_timeout_maximum)
      read_data = {16'd0, timeout_maximum};
    else if (is_queue_low)
      read_data = queue_data[31:0];
    else if (is_queue_high)
      read_data = queue_data[63:32];
    else if (is_queue_command)
      read_data = {19'd0, queue_half, 3'd0, queue_slot, 1'b0, 3'(queue_channel)};
    else if (is_config && channel_present)
      read_data = {28'd0, configs[32'(reg_addr[2:0])*4 +: 4]};
  end

  // A read taken at either of the first two edges of a bus reset is still answered, so neither register takes a clear.
  load_register #(.WIDTH(32)) u_read_data (
    .clock (clock),
    .load  (read),
    .d     (read_data),
    .q     (reg_rdata)
  );

  always_ff @(posedge clock)
    reg_rvalid <= read;

  assign commit_request = commit_request_q;
  assign access_request = access_request_q;

endmodule
