`timescale 1ns / 1ps

// Two-flop synchronizer for a level signal
module bit_sync (
  input  logic clock,
  input  logic reset_n,
  input  logic d,
  output logic q
);

  logic [1:0] sync_q;

  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) sync_q <= '0;
    else          sync_q <= {sync_q[0], d};

  assign q = sync_q[1];

endmodule
