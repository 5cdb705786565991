`timescale 1ns / 1ps

// Multiply-accumulate cell for one row and column
module mac (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        column_active,
  input  logic        clear,
  input  logic        data_valid,
  input  logic        operand_valid,
  input  logic        product_valid,
  input  logic [7:0]  weight,
  input  logic [7:0]  activation,
  output logic [23:0] accumulator
);

  logic [7:0]  weight_q;
  logic [7:0]  activation_q;
  logic [15:0] product_q;

  mac_operands u_operands (
    .clock         (clock),
    .data_valid    (data_valid),
    .column_active (column_active),
    .weight        (weight),
    .activation    (activation),
    .weight_q      (weight_q),
    .activation_q  (activation_q)
  );

  mac_product u_product (
    .clock         (clock),
    .operand_valid (operand_valid),
    .column_active (column_active),
    .weight        (weight_q),
    .activation    (activation_q),
    .product_q     (product_q)
  );

  mac_accumulator u_accumulator (
    .clock         (clock),
    .reset_n       (reset_n),
    .product_valid (product_valid),
    .clear         (clear),
    .column_active (column_active),
    .product       (product_q),
    .accumulator_q (accumulator)
  );

endmodule
