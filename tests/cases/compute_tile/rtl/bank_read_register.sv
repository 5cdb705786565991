`timescale 1ns / 1ps

// SRAM read data register
module bank_read_register (
  input  logic        clock,
  input  logic        read_pending,
  input  logic [31:0] d,
  output logic [31:0] q
);

  always_ff @(posedge clock)
    if (read_pending) q <= d;

endmodule
