`timescale 1ns / 1ps

// One registered copy of a synchronized reset
module reset_copy (
  input  logic clock,
  input  logic reset_n,
  output logic reset_copy_n
);

  logic copy_q;

  // The copy has no asynchronous clear. It follows its synchronizer stage on
  // every edge, so the registers behind it enter reset just after an edge, and
  // none of their outputs changes between edges where it reaches a register
  // without reset, a gate enable or an SRAM.
  always_ff @(posedge clock)
    copy_q <= reset_n;

  assign reset_copy_n = copy_q;

endmodule
