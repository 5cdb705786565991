`timescale 1ns / 1ps

// Access registers that reach the descriptor queues in mode single. A queue command crosses from the register
// port over a four-phase handshake: the request is synchronized, the registers load the word and its address on
// the next edge, the bank is written on the edge after, and the acknowledge rises on that edge. Otherwise the
// registers carry one bank's fetch read a cycle, in round-robin order over the banks.
module queue_access #(
  parameter int BANKS        = 4,
  parameter int CHANNEL_BITS = 3
) (
  input  logic                    clock,
  input  logic                    reset_n,
  input  logic                    single_mode,

  // Register port handshake
  input  logic                    request,
  input  logic [63:0]             queue_data,
  input  logic [CHANNEL_BITS-1:0] command_channel,
  input  logic [4:0]              command_slot,
  input  logic                    command_half,
  output logic                    acknowledge,

  // Fetch reads of the bank ports
  input  logic [BANKS-1:0]        fetch_request,
  input  logic [BANKS*7-1:0]      fetch_address,
  output logic [BANKS-1:0]        fetch_grant,

  // Access registers
  output logic [BANKS-1:0]        bank_enable,
  output logic                    access_write,
  output logic [6:0]              access_address,
  output logic [63:0]             access_data
);

  // Request synchronizer
  logic request_synced;
  logic request_reset_n;

  release_delay u_request_release (
    .clock (clock), .reset_n (reset_n), .release_n (request_reset_n)
  );

  bit_sync u_request_sync (
    .clock (clock), .reset_n (request_reset_n), .d (request), .q (request_synced)
  );

  // Register-port write first
  logic             step_q;
  logic             start;
  logic [BANKS-1:0] write_bank;

  assign start = request_synced & ~acknowledge & ~step_q;

  always_comb
    for (int b = 0; b < BANKS; b++)
      write_bank[b] = int'(command_channel) / 2 == b;

  // Fetch reads, one bank a cycle
  logic [6:0] fetch_selected;

  round_robin #(.N(BANKS)) u_fetch_order (
    .clock   (clock),
    .reset_n (reset_n),
    .request (fetch_request & {BANKS{single_mode & ~start}}),
    .advance (1'b1),
    .grant   (fetch_grant)
  );

  always_comb begin
    fetch_selected = '0;
    for (int b = 0; b < BANKS; b++)
      fetch_selected |= fetch_address[b*7 +: 7] & {7{fetch_grant[b]}};
  end

  // Access registers
  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) begin
      bank_enable <= '0;
      step_q      <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      bank_enable <= start ? write_bank : fetch_grant;
      step_q      <= start;
      acknowledge <= request_synced & (acknowledge | step_q);
    end

  always_ff @(posedge clock)
    if (start | (|fetch_grant)) begin
      access_write   <= start;
      access_address <= start ? {command_channel[0], command_slot, command_half} : fetch_selected;
    end

  always_ff @(posedge clock)
    if (start) access_data <= queue_data;

endmodule
