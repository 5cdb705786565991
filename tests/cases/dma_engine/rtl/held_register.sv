`timescale 1ns / 1ps

// Register group that a handshake holds still, cleared synchronously by the held-off bus reset. next_value is the
// value that it holds after the coming edge.
module held_register #(
  parameter int WIDTH = 32
) (
  input  logic             clock,
  input  logic             clear,
  input  logic             load,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q,
  output logic [WIDTH-1:0] next_value
);

  assign next_value = clear | load ? d & {WIDTH{~clear}} : q;

  always_ff @(posedge clock)
    if (clear | load)
      q <= next_value;

endmodule
