`timescale 1ns / 1ps

// Writing side of an asynchronous FIFO: its entries, the write pointer in binary and Gray code, and its own
// synchronizer of the read pointer. Neither the pointer nor the entries take a reset. The pointer is cleared only
// by the flush handshakes, and an entry changes only when it is written.
module fifo_write_side #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4,
  localparam int POINTER = $clog2(DEPTH) + 1
) (
  input  logic                   clock,
  input  logic                   push,
  input  logic                   clear,
  input  logic                   hold,
  input  logic [WIDTH-1:0]       data,
  input  logic [POINTER-1:0]     read_pointer_gray,
  output logic [POINTER-1:0]     write_pointer_gray,
  output logic                   full,
  output logic [DEPTH*WIDTH-1:0] entries
);

  localparam int INDEX = $clog2(DEPTH);

  // Read pointer synchronizer
  logic [POINTER-1:0] read_gray_synced;
  logic [POINTER-1:0] read_binary;

  gray_sync #(.WIDTH(POINTER)) u_read_pointer_sync (
    .clock (clock),
    .hold  (hold),
    .d     (read_pointer_gray),
    .q     (read_gray_synced)
  );

  always_comb
    for (int i = 0; i < POINTER; i++)
      read_binary[i] = ^(read_gray_synced >> i);

  // Write pointer
  logic [POINTER-1:0] binary_q;
  logic [POINTER-1:0] gray_q;
  logic [POINTER-1:0] binary_next;

  assign binary_next = clear ? '0 : binary_q + POINTER'(1);

  always_ff @(posedge clock)
    if (clear | push) begin
      binary_q <= binary_next;
      gray_q   <= binary_next ^ (binary_next >> 1);
    end

  assign full = (binary_q ^ read_binary) == {1'b1, {INDEX{1'b0}}};

  // Entries
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    load_register #(.WIDTH(WIDTH)) u_entry (
      .clock (clock),
      .load  (push && binary_q[INDEX-1:0] == INDEX'(e)),
      .d     (data),
      .q     (entries[e*WIDTH +: WIDTH])
    );
  end

  assign write_pointer_gray = gray_q;

endmodule
