`timescale 1ns / 1ps

// Registered copies of a synchronized reset, one for each group of registers. Each copy follows its own synchronizer
// stage one edge later, so every group enters reset on the second edge after the reset falls and leaves it on the
// third edge after it rises. Every copy is its own module instance, because synthesis would merge equal registers
// within one module.
module reset_distribution #(
  parameter int COPIES = 2
) (
  input  logic              clock,
  input  logic [COPIES-1:0] reset_n,
  output logic [COPIES-1:0] reset_copy_n
);

  for (genvar i = 0; i < COPIES; i++) begin : g_copy
    reset_edge_copy u_copy (
      .clock        (clock),
      .reset_n      (reset_n[i]),
      .reset_copy_n (reset_copy_n[i])
    );
  end

endmodule
