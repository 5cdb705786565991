`timescale 1ns / 1ps

// Asynchronous FIFO with Gray-coded pointers and its storage on the writing side
module async_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4,
  localparam int POINTER = $clog2(DEPTH) + 1
) (
  input  logic               write_clock,
  input  logic               push,
  input  logic               write_clear,
  input  logic               write_hold,
  input  logic [WIDTH-1:0]   write_data,
  output logic               full,

  input  logic               read_clock,
  input  logic               pop,
  input  logic               read_clear,
  input  logic               read_hold,
  output logic               empty,
  output logic [POINTER-1:0] count,
  output logic [WIDTH-1:0]   head
);

  // Depth check
  // A depth other than a power of two would make the pointers wrap with more than one bit changing.
  if (DEPTH < 2 || (DEPTH & (DEPTH - 1)) != 0) begin : g_depth_limit
    $error("async_fifo: DEPTH must be a power of two, at least 2");
  end

  logic [POINTER-1:0]     write_pointer_gray;
  logic [POINTER-1:0]     read_pointer_gray;
  logic [DEPTH*WIDTH-1:0] entries;

  fifo_write_side #(.WIDTH(WIDTH), .DEPTH(DEPTH)) u_write (
    .clock              (write_clock),
    .push               (push),
    .clear              (write_clear),
    .hold               (write_hold),
    .data               (write_data),
    .read_pointer_gray  (read_pointer_gray),
    .write_pointer_gray (write_pointer_gray),
    .full               (full),
    .entries            (entries)
  );

  fifo_read_side #(.WIDTH(WIDTH), .DEPTH(DEPTH)) u_read (
    .clock              (read_clock),
    .pop                (pop),
    .clear              (read_clear),
    .hold               (read_hold),
    .write_pointer_gray (write_pointer_gray),
    .entries            (entries),
    .read_pointer_gray  (read_pointer_gray),
    .empty              (empty),
    .count              (count),
    .head               (head)
  );

endmodule
