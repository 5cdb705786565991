`timescale 1ns / 1ps

// Checks the netlist models of the clock gate and the set-reset flop against their Liberty functions. The gate's
// enable comes from a flop on the same rising edge and also flips in the middle of the high phase.
module gate_model_tb;
  logic clk = 1'b0;
  logic enable_reg = 1'b0;
  logic enable_flip = 1'b0;
  logic test_en = 1'b0;
  logic held = 1'b0;
  logic d = 1'b0;
  logic resetn = 1'b1;
  logic setn = 1'b1;
  wire  enable = enable_reg ^ enable_flip;
  wire  gclk;
  wire  qn;
  int   errors = 0;
  int   pulses = 0;

  ICGx1_ASAP7_75t_R gate (.CLK(clk), .ENA(enable), .SE(test_en), .GCLK(gclk));
  DFFASRHQNx1_ASAP7_75t_R flop (.CLK(clk), .D(d), .RESETN(resetn), .SETN(setn), .QN(qn));

  always #0.5 clk = ~clk;

  // Enable as the gate's latch holds it at the rising edge
  always @(posedge clk) begin
    held = enable | test_en;
    enable_reg <= $urandom;
  end

  initial begin
    repeat (400) begin
      @(posedge clk);
      #0.2 enable_flip = $urandom;
      #0.1 if (gclk !== held) errors++;
      pulses += gclk;
      @(negedge clk);
      #0.2 if (gclk !== 1'b0) errors++;
      test_en = ($urandom % 8) == 0;
    end

    // Reset, set and both, set winning
    d = 1'b1;
    @(negedge clk) resetn = 1'b0;
    #0.1 if (qn !== 1'b1) errors++;
    @(negedge clk) setn = 1'b0;
    #0.1 if (qn !== 1'b0) errors++;
    @(negedge clk) resetn = 1'b1;
    @(negedge clk) setn = 1'b1;
    @(negedge clk) if (qn !== 1'b0) errors++;
    d = 1'b0;
    @(negedge clk) if (qn !== 1'b1) errors++;

    if (errors == 0 && pulses > 100) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors, %0d gated pulses", errors, pulses);
    $finish;
  end
endmodule
