`timescale 1ns / 1ps

// MAC operand registers
module mac_operands (
  input  logic       clock,
  input  logic       data_valid,
  input  logic       column_active,
  input  logic [7:0] weight,
  input  logic [7:0] activation,
  output logic [7:0] weight_q,
  output logic [7:0] activation_q
);

  logic enable;

  assign enable = data_valid & column_active;

  always_ff @(posedge clock)
    if (enable) begin
      weight_q     <= weight;
      activation_q <= activation;
    end

endmodule
