`timescale 1ns / 1ps

// Row and column masks of one layer, host side
module host_layer_masks #(
  parameter int ROWS  = 8,
  parameter int COLS  = 8,
  parameter int LAYER = 0
) (
  input  logic                 clock,
  input  logic                 clear,
  input  logic                 write,
  input  logic [7:0]           address,
  input  logic [31:0]          write_data,
  output logic [ROWS+COLS-1:0] masks_q
);

  localparam int WIDTH = ROWS + COLS;

  logic             layer_write;
  logic [WIDTH-1:0] keep;
  logic [WIDTH-1:0] written;

  assign layer_write = write & (address[7:2] == 6'(4 + LAYER));
  assign keep        = {WIDTH{address[1:0] != 2'd0}};
  assign written     = {write_data[8 +: COLS], write_data[0 +: ROWS]};

  // Field select and clear are folded into the data so that the enable stays
  // the layer strobe, which the geometry group decodes in the same way.
  always_ff @(posedge clock)
    if (layer_write | clear)
      masks_q <= ((masks_q & keep) | (written & ~keep)) & {WIDTH{~clear}};

endmodule
