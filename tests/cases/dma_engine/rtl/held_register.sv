`timescale 1ns / 1ps

// Register group that a handshake holds still, cleared synchronously by the held-off bus reset
module held_register #(
  parameter int WIDTH = 32
) (
  input  logic             clock,
  input  logic             clear,
  input  logic             load,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  always_ff @(posedge clock)
    if (clear | load)
      q <= d & {WIDTH{~clear}};

endmodule
