`timescale 1ns / 1ps

// Reset synchronizer. The first register is cleared with no clock, so it catches a reset of any length, and the
// second, cleared with it, releases reset_sync_n on the second clock edge. Each stage in reset_stage_n has no clear
// and samples the first register for one registered copy, which therefore asserts on the second edge after the
// reset falls and is released on the third edge after it rises.
module reset_sync #(
  parameter int COPIES = 1
) (
  input  logic              clock,
  input  logic              reset_n,
  output logic              reset_sync_n,
  output logic [COPIES-1:0] reset_stage_n
);

  logic [1:0] sync_q;

  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) sync_q <= '0;
    else          sync_q <= {sync_q[0], 1'b1};

  assign reset_sync_n = sync_q[1];

  // Stages for the copies
  // Each is its own module instance, because synthesis would merge equal registers within one module, and each must
  // drive a single copy.
  for (genvar i = 0; i < COPIES; i++) begin : g_stage
    reset_stage u_stage (
      .clock   (clock),
      .reset_n (sync_q[0]),
      .stage_n (reset_stage_n[i])
    );
  end

endmodule
