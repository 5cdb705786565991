`timescale 1ns / 1ps

// Result port data register
module result_register (
  input  logic        clock,
  input  logic        load,
  input  logic [23:0] data,
  input  logic [3:0]  row,
  input  logic [3:0]  column,
  input  logic [3:0]  layer,
  output logic [23:0] data_q,
  output logic [3:0]  row_q,
  output logic [3:0]  column_q,
  output logic [3:0]  layer_q
);

  always_ff @(posedge clock)
    if (load) begin
      data_q   <= data;
      row_q    <= row;
      column_q <= column;
      layer_q  <= layer;
    end

endmodule
