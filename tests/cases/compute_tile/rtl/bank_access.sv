`timescale 1ns / 1ps

// Access registers that let the host reach the SRAM banks in mode host. A host
// command crosses over a four-phase handshake, and on the synchronized request
// the registers load the bank, operation, address and write data from the host
// registers, which the handshake holds still. The selected bank is enabled for
// one cycle, a read takes the SRAM's output word on the next edge, and the
// acknowledge rises with the word held in the data register.
module bank_access #(
  parameter int BANKS = 12
) (
  input  logic                clock,
  input  logic                reset_n,

  // Host handshake
  input  logic                request,
  output logic                acknowledge,
  input  logic [3:0]          command_bank,
  input  logic                command_write,
  input  logic [7:0]          command_address,
  input  logic [31:0]         command_data,
  output logic [31:0]         read_data,

  // Banks
  output logic [BANKS-1:0]    bank_enable,
  output logic                bank_write,
  output logic [7:0]          bank_address,
  output logic [31:0]         bank_write_data,
  input  logic [BANKS*32-1:0] sram_words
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

  // Access steps
  logic [BANKS-1:0] enable_q;
  logic [1:0]       step_q;
  logic             acknowledge_q;
  logic             start;

  assign start = request_synced & ~acknowledge_q & (step_q == 2'd0);

  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) begin
      enable_q      <= '0;
      step_q        <= '0;
      acknowledge_q <= 1'b0;
    end else begin
      for (int b = 0; b < BANKS; b++)
        enable_q[b] <= start && 32'(command_bank) == b;
      step_q        <= {step_q[0], start};
      acknowledge_q <= request_synced & (acknowledge_q | step_q[1]);
    end

  // Command
  logic [3:0] bank_q;
  logic       write_q;
  logic [7:0] address_q;

  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) begin
      bank_q    <= '0;
      write_q   <= 1'b0;
      address_q <= '0;
    end else if (start) begin
      bank_q    <= command_bank;
      write_q   <= command_write;
      address_q <= command_address;
    end

  // Data, written word or read word
  logic [31:0] word;
  logic [31:0] data_q;
  logic        read_done;

  always_comb begin
    word = '0;
    for (int b = 0; b < BANKS; b++)
      word |= sram_words[b*32 +: 32] & {32{32'(bank_q) == b}};
  end

  assign read_done = step_q[1] & ~write_q;

  always_ff @(posedge clock)
    if (start & command_write)  data_q <= command_data;
    else if (read_done)         data_q <= word;

  assign acknowledge     = acknowledge_q;
  assign read_data       = data_q;
  assign bank_enable     = enable_q;
  assign bank_write      = write_q;
  assign bank_address    = address_q;
  assign bank_write_data = data_q;

endmodule
