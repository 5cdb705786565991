`timescale 1ns / 1ps

// Bus side of the flush handshakes. The request is set by the bus reset and falls once the mem side's acknowledge
// is seen, and the acknowledge answers a mem side request once no transaction is left on the bus. The bus side is
// stopped while any of the four is up, and clears its FIFO pointers on every edge at which it sees the mem side's
// request or acknowledge.
module bus_link (
  input  logic clock,
  input  logic reset_n,
  input  logic crossing_reset_n,
  input  logic mem_request,
  input  logic mem_acknowledge,
  input  logic bus_idle,
  output logic request,
  output logic acknowledge,
  output logic mem_request_seen,
  output logic stopped,
  output logic clear_pointers
);

  logic acknowledge_seen;
  logic request_q;
  logic acknowledge_q;
  logic answering_q;
  logic answering_next;

  bit_sync u_mem_request_sync (
    .clock (clock), .reset_n (reset_n), .d (mem_request), .q (mem_request_seen)
  );

  bit_sync u_acknowledge_sync (
    .clock (clock), .reset_n (reset_n), .d (mem_acknowledge), .q (acknowledge_seen)
  );

  assign answering_next = mem_request_seen & (answering_q | bus_idle);

  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) begin
      request_q   <= 1'b1;
      answering_q <= 1'b0;
    end else begin
      request_q   <= request_q & ~acknowledge_seen;
      answering_q <= answering_next;
    end

  // Acknowledge to the mem side
  // reset_n clears answering_q only at the second clk_bus edge of a bus reset. The copy that the mem side sees is
  // cleared at once, so the mem side never takes an acknowledge after the bus reset has fallen.
  always_ff @(posedge clock or negedge crossing_reset_n)
    if (!crossing_reset_n) acknowledge_q <= 1'b0;
    else                   acknowledge_q <= answering_next;

  assign request        = request_q;
  assign acknowledge    = acknowledge_q;
  assign stopped        = request_q | acknowledge_seen | mem_request_seen | answering_q;
  assign clear_pointers = acknowledge_seen | mem_request_seen;

endmodule
