`timescale 1ns / 1ps

// Status event counter on the divided host clock
module status_counter #(
  parameter int WIDTH = 16
) (
  input  logic             clock,
  input  logic             reset_n,
  input  logic [1:0]       increment,
  output logic [WIDTH-1:0] count_q
);

  logic enable;

  assign enable = increment != 2'd0;

  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n)    count_q <= '0;
    else if (enable) count_q <= count_q + WIDTH'(increment);

endmodule
