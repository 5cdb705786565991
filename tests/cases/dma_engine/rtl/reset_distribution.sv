`timescale 1ns / 1ps

// Registered copies of a synchronized reset, one for each group of registers.
// Each copy is cleared with the synchronizer, or with AT_EDGE at the first clock edge after it, and released one
// edge after it, so every group leaves reset on the same edge. Every copy is its own module instance, because
// synthesis would merge equal registers within one module.
module reset_distribution #(
  parameter int COPIES  = 2,
  parameter bit AT_EDGE = 1'b0
) (
  input  logic              clock,
  input  logic              reset_n,
  output logic [COPIES-1:0] reset_copy_n
);

  for (genvar i = 0; i < COPIES; i++) begin : g_copy
    if (AT_EDGE) begin : g_edge
      reset_edge_copy u_copy (
        .clock        (clock),
        .reset_n      (reset_n),
        .reset_copy_n (reset_copy_n[i])
      );
    end else begin : g_async
      reset_copy u_copy (
        .clock        (clock),
        .reset_n      (reset_n),
        .reset_copy_n (reset_copy_n[i])
      );
    end
  end

endmodule
