`timescale 1ns / 1ps

// One row of MACs under its own clock gate. The row keeps its part of the
// valid pipeline on the gated clock, and the gate stays open while the row is
// active and any stage still holds data, so the pipeline always drains.
module mac_row #(
  parameter int COLS = 8
) (
  input  logic               clock,
  input  logic               reset_n,
  input  logic               test_enable,
  input  logic               row_active,
  input  logic               clear,
  input  logic               data_valid,
  input  logic [COLS-1:0]    column_active,
  input  logic [7:0]         weight,
  input  logic [COLS*8-1:0]  activations,
  output logic [COLS*24-1:0] accumulators
);

  logic row_enable;
  logic row_clock;
  logic operand_valid_q;
  logic product_valid_q;

  assign row_enable = row_active & (data_valid | operand_valid_q | product_valid_q | clear);

  ICGx1_ASAP7_75t_R u_row_gate (
    .CLK  (clock),
    .ENA  (row_enable),
    .SE   (test_enable),
    .GCLK (row_clock)
  );

  always_ff @(posedge row_clock or negedge reset_n)
    if (!reset_n) begin
      operand_valid_q <= 1'b0;
      product_valid_q <= 1'b0;
    end else begin
      operand_valid_q <= data_valid;
      product_valid_q <= operand_valid_q;
    end

  for (genvar c = 0; c < COLS; c++) begin : g_column
    mac u_mac (
      .clock         (row_clock),
      .reset_n       (reset_n),
      .column_active (column_active[c]),
      .clear         (clear),
      .data_valid    (data_valid),
      .operand_valid (operand_valid_q),
      .product_valid (product_valid_q),
      .weight        (weight),
      .activation    (activations[c*8 +: 8]),
      .accumulator   (accumulators[c*24 +: 24])
    );
  end

endmodule
