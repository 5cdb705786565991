`timescale 1ns / 1ps

// Whether the register port takes the request on its pins: a read always, and a write unless its register's class
// is blocked. It is a module of its own so that synthesis maps the path to reg_ready apart from the rest of the port.
module port_accept (
  input  logic       valid,
  input  logic       write,
  input  logic [7:0] address,
  input  logic       open,
  input  logic [4:0] blocked,
  output logic       accept
);

  // Register classes: control and configurations, commit, queue data, queue command, doorbells
  logic [4:0] class_hit;

  assign class_hit = {address == 8'h00 || address[7:3] == 5'h03,
                      address == 8'h02,
                      address == 8'h08 || address == 8'h09,
                      address == 8'h0A,
                      address[7:3] == 5'h02};

  assign accept = valid & open & ~(write & |(class_hit & blocked));

endmodule
