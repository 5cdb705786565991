`timescale 1ns / 1ps

// MAC product register
module mac_product (
  input  logic               clock,
  input  logic               operand_valid,
  input  logic               column_active,
  input  logic signed [7:0]  weight,
  input  logic signed [7:0]  activation,
  output logic signed [15:0] product_q
);

  logic enable;

  assign enable = operand_valid & column_active;

  always_ff @(posedge clock)
    if (enable) product_q <= weight * activation;

endmodule
