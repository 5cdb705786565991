`timescale 1ns / 1ps

// Release of a reset copy held back by EDGES more clock edges, for the synchronizers of requests from the other side.
// A power-up reset may clear such a request on its last edges, after this side has left reset, and the delay keeps
// the request from being sampled until the clear has landed.
module release_delay #(
  parameter int EDGES = 8
) (
  input  logic clock,
  input  logic reset_n,
  output logic release_n
);

  logic [EDGES-1:0] shift_q;

  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) shift_q <= '0;
    else          shift_q <= {shift_q[EDGES-2:0], 1'b1};

  assign release_n = shift_q[EDGES-1];

endmodule
