`timescale 1ns / 1ps

// Register loaded on its enable, with no reset
module load_register #(
  parameter int WIDTH = 8
) (
  input  logic             clock,
  input  logic             load,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  always_ff @(posedge clock)
    if (load) q <= d;

endmodule
