`timescale 1ns / 1ps

// Write port with two resets. With PLANTED set, the port's accept term contains reset a's synchronized copy, which
// falls with no clock, in front of a register with no reset, an SRAM and a flag that only reset b clears. Reset a's
// registered copy and the register that samples the ready input are one flip-flop deep and feed logic, and the ready
// input, which the sender drops at once on reset a, feeds a register with no reset through logic. Mended, the copy
// and the ready input each take two stages. The register cleared by reset a, the register loaded without any reset
// term and the level synchronizer that carries a reset a register into the clock_b domain stay clean in both.
module reset_terms_case #(
  parameter bit PLANTED = 1
) (
  input  logic        clock,
  input  logic        clock_b,
  input  logic        rst_a_n,
  input  logic        rst_b_n,
  input  logic        valid,
  input  logic        ready,
  input  logic [7:0]  data,
  input  logic [7:0]  address,
  output logic [7:0]  held,
  output logic [7:0]  plain,
  output logic [7:0]  cleared,
  output logic        flag,
  output logic [31:0] word,
  output logic        seen,
  output logic [7:0]  sampled,
  output logic        gated_copy,
  output logic        copy_follow,
  output logic        taken,
  output logic        granted
);

  // Resets
  logic a_reset_n;
  logic b_reset_n;
  logic b_far_reset_n;

  reset_sync u_a_sync (.clock (clock), .reset_n (rst_a_n), .reset_sync_n (a_reset_n));
  reset_sync u_b_sync (.clock (clock), .reset_n (rst_b_n), .reset_sync_n (b_reset_n));
  reset_sync u_b_far_sync (.clock (clock_b), .reset_n (rst_b_n), .reset_sync_n (b_far_reset_n));

  logic accept;

  assign accept = PLANTED ? valid & a_reset_n : valid;

  // Registers
  load_register u_held (.clock (clock), .load (accept), .d (data), .q (held));
  load_register u_plain (.clock (clock), .load (valid), .d (data), .q (plain));
  reset_register u_cleared (.clock (clock), .reset_n (a_reset_n), .load (accept), .d (data), .q (cleared));

  logic flag_q;
  logic busy_q;

  always_ff @(posedge clock or negedge b_reset_n)
    if (!b_reset_n) flag_q <= 1'b0;
    else            flag_q <= accept;

  always_ff @(posedge clock or negedge a_reset_n)
    if (!a_reset_n) busy_q <= 1'b0;
    else            busy_q <= valid;

  assign flag = flag_q;

  // Registered copies of reset a
  // The planted copy samples the synchronizer alone and asserts on the first edge after the fall, and the mended one
  // has a stage in front. The copy through logic is a finding in the planted version.
  logic a_stage_q;
  logic a_copy_q;
  logic gated_copy_q;
  logic copy_cleared_q;
  logic copy_follow_q;

  always_ff @(posedge clock)
    a_stage_q <= a_reset_n;

  always_ff @(posedge clock)
    a_copy_q <= PLANTED ? a_reset_n : a_stage_q;

  always_ff @(posedge clock)
    gated_copy_q <= PLANTED ? a_reset_n & valid : valid;

  always_ff @(posedge clock or negedge a_copy_q)
    if (!a_copy_q) copy_cleared_q <= 1'b0;
    else           copy_cleared_q <= valid;

  always_ff @(posedge clock)
    copy_follow_q <= copy_cleared_q & data[0];

  load_register u_sampled (.clock (clock), .load (valid & a_copy_q), .d (data), .q (sampled));
  assign gated_copy = gated_copy_q;
  assign copy_follow = copy_follow_q;

  // Ready input, dropped at once on reset a
  logic ready_stage_q;
  logic ready_q;
  logic taken_q;
  logic granted_q;

  always_ff @(posedge clock)
    ready_stage_q <= ready;

  always_ff @(posedge clock) begin
    ready_q   <= PLANTED ? ready : ready_stage_q;
    taken_q   <= valid & (PLANTED ? ready : ready_q);
    granted_q <= data[1] & ready_q;
  end

  assign taken = taken_q;
  assign granted = granted_q;

  // SRAM
  fakeram7_256x32 u_sram (
    .clk     (clock),
    .ce_in   (accept),
    .we_in   (accept),
    .addr_in (address),
    .wd_in   ({4{data}}),
    .rd_out  (word)
  );

  // Busy flag into the clock_b domain
  bit_sync u_busy_sync (.clock (clock_b), .reset_n (b_far_reset_n), .d (busy_q), .q (seen));

endmodule
