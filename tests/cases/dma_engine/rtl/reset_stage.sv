`timescale 1ns / 1ps

// Reset synchronizer stage with no clear, for one registered copy
module reset_stage (
  input  logic clock,
  input  logic reset_n,
  output logic stage_n
);

  logic sync_q;

  always_ff @(posedge clock)
    sync_q <= reset_n;

  assign stage_n = sync_q;

endmodule
