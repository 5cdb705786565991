`timescale 1ns / 1ps

// Bases, length and activation bank of one layer, host side
module host_layer_geometry #(
  parameter int LAYER = 0
) (
  input  logic        clock,
  input  logic        clear,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [31:0] write_data,
  output logic [27:0] geometry_q
);

  logic        layer_write;
  logic [27:0] keep;

  assign layer_write = write & (address[7:2] == 6'(4 + LAYER));
  assign keep        = {28{address[1:0] != 2'd1}};

  // Field select and clear are folded into the data so that the enable stays
  // the layer strobe, which the mask group decodes in the same way.
  always_ff @(posedge clock)
    if (layer_write | clear)
      geometry_q <= ((geometry_q & keep) | (write_data[27:0] & ~keep)) & {28{~clear}};

endmodule
