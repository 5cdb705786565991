`timescale 1ns / 1ps

// MAC accumulator, cleared at the start of each layer
module mac_accumulator (
  input  logic               clock,
  input  logic               reset_n,
  input  logic               product_valid,
  input  logic               clear,
  input  logic               column_active,
  input  logic signed [15:0] product,
  output logic signed [23:0] accumulator_q
);

  logic enable;

  assign enable = column_active & (product_valid | clear);

  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n)    accumulator_q <= '0;
    else if (enable) accumulator_q <= clear ? '0 : accumulator_q + 24'(product);

endmodule
