`timescale 1ns / 1ps

// Mem side copies of control and of every channel configuration. A commit request from the register port is
// synchronized, and the shadows load once, at its rising edge, from the register port's registers, which the
// handshake holds still. The acknowledge rises on that edge and falls when the request is seen to fall.
module shadows #(
  parameter int CHANNELS = 8
) (
  input  logic                  clock,
  input  logic                  reset_n,
  input  logic                  commit_request,
  input  logic                  control,
  input  logic [CHANNELS*4-1:0] configs,
  output logic                  acknowledge,
  output logic                  engine_enable,
  output logic [CHANNELS*4-1:0] channel_configs
);

  logic commit_synced;
  logic commit_seen_q;
  logic load;
  logic request_reset_n;

  release_delay u_request_release (
    .clock (clock), .reset_n (reset_n), .release_n (request_reset_n)
  );

  bit_sync u_commit_sync (
    .clock (clock), .reset_n (request_reset_n), .d (commit_request), .q (commit_synced)
  );

  assign load = commit_synced & ~commit_seen_q;

  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) begin
      commit_seen_q <= 1'b0;
      acknowledge   <= 1'b0;
      engine_enable <= 1'b0;
    end else begin
      commit_seen_q <= commit_synced;
      acknowledge   <= commit_synced & (acknowledge | load);
      if (load) engine_enable <= control;
    end

  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    reset_register #(.WIDTH(4)) u_config (
      .clock   (clock),
      .reset_n (reset_n),
      .load    (load),
      .d       (configs[c*4 +: 4]),
      .q       (channel_configs[c*4 +: 4])
    );
  end

endmodule
