// Scan flop and clock gate models
`timescale 1ns/1ps

// SDFH, next IQN = !(SE ? SI : D)
module scan_model_flop_rise (input CLK, input D, input SE, input SI, output reg QN);
  always @(posedge CLK) QN <= !(SE ? SI : D);
endmodule

// SDFL, the same state on the falling edge
module scan_model_flop_fall (input CLK, input D, input SE, input SI, output reg QN);
  always @(negedge CLK) QN <= !(SE ? SI : D);
endmodule

// ICG, latch open while CLK is low
module scan_model_clock_gate (input CLK, input ENA, input SE, output GCLK);
  reg enable_latch;
  always @(CLK or ENA or SE) if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
