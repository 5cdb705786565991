`timescale 1ns / 1ps

// Reset synchronizer, asserted asynchronously and released on the second clock edge
module reset_sync (
  input  logic clock,
  input  logic reset_n,
  output logic reset_sync_n
);

  logic [1:0] sync_q;

  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) sync_q <= '0;
    else          sync_q <= {sync_q[0], 1'b1};

  assign reset_sync_n = sync_q[1];

endmodule
