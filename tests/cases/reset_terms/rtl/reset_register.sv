`timescale 1ns / 1ps

// Register loaded on its enable, cleared by its reset
module reset_register #(
  parameter int WIDTH = 8
) (
  input  logic             clock,
  input  logic             reset_n,
  input  logic             load,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n)  q <= '0;
    else if (load) q <= d;

endmodule
