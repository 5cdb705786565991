`timescale 1ns / 1ps

// Control register, holding the start bit and layer count as written
module host_control (
  input  logic        clock,
  input  logic        clear,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [31:0] write_data,
  output logic [4:0]  control_q
);

  logic control_write;

  assign control_write = write & (address == 8'h00);

  always_ff @(posedge clock)
    if (control_write | clear)
      control_q <= {write_data[11:8], write_data[0]} & {5{~clear}};

endmodule
