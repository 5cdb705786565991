// Behavioural model of the kit's 256 x 32 SRAM for the bench
// The kit's own model ORs each write into the stored word. This one stores the written word, as the macro does,
// and gives the sign-off tool's corrected model the same behaviour.
module fakeram7_256x32 (
  output logic [31:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [31:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [31:0] memory [256];

  always_ff @(posedge clk)
    if (ce_in) begin
      if (we_in) memory[addr_in] <= wd_in;
      rd_out <= memory[addr_in];
    end

endmodule
