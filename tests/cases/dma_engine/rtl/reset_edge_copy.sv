`timescale 1ns / 1ps

// One registered copy of a synchronized reset that asserts at a clock edge
module reset_edge_copy (
  input  logic clock,
  input  logic reset_n,
  output logic reset_copy_n
);

  // The copy has no clear of its own and follows its synchronizer stage, so it asserts at the second clock edge after
  // the fall and leaves reset on the third edge after the rise. Registers that it clears change only at clock edges,
  // so their outputs may reach registers, gates and SRAM inputs that no reset clears.
  logic copy_q;

  always_ff @(posedge clock)
    copy_q <= reset_n;

  assign reset_copy_n = copy_q;

endmodule
