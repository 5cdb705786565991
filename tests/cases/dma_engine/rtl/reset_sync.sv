`timescale 1ns / 1ps

// Reset synchronizer, asserted asynchronously and released on the second clock edge. reset_edge_n is released with
// it but asserts only at the first clock edge after the fall, for logic in front of registers that it doesn't clear.
module reset_sync (
  input  logic clock,
  input  logic reset_n,
  output logic reset_sync_n,
  output logic reset_edge_n
);

  logic [1:0] sync_q;
  logic       edge_q;

  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) sync_q <= '0;
    else          sync_q <= {sync_q[0], 1'b1};

  always_ff @(posedge clock)
    edge_q <= sync_q[0];

  assign reset_sync_n = sync_q[1];
  assign reset_edge_n = edge_q;

endmodule
