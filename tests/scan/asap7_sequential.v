// Zero-delay models of the kit's sequential cells for Verilator, which cannot run their UDP tables.

// SCAN FLOPS
module SDFHx1_ASAP7_75t_R (output reg QN, input D, SE, SI, CLK);
  always @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule

module SDFHx2_ASAP7_75t_R (output reg QN, input D, SE, SI, CLK);
  always @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule

module SDFHx3_ASAP7_75t_R (output reg QN, input D, SE, SI, CLK);
  always @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule

module SDFHx4_ASAP7_75t_R (output reg QN, input D, SE, SI, CLK);
  always @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule

// RESET SYNCHRONISER FLOP
// SETN wins when both are low, as in the kit's table.
module DFFASRHQNx1_ASAP7_75t_R (output reg QN, input D, RESETN, SETN, CLK);
  always @(posedge CLK or negedge RESETN or negedge SETN)
    if (!SETN) QN <= 1'b0;
    else if (!RESETN) QN <= 1'b1;
    else QN <= ~D;
endmodule

// CLOCK GATES
module ICGx1_ASAP7_75t_R (output GCLK, input ENA, SE, CLK);
  reg latched;
  always @(CLK or ENA or SE) if (!CLK) latched = ENA | SE;
  assign GCLK = CLK & latched;
endmodule

module ICGx2_ASAP7_75t_R (output GCLK, input ENA, SE, CLK);
  reg latched;
  always @(CLK or ENA or SE) if (!CLK) latched = ENA | SE;
  assign GCLK = CLK & latched;
endmodule

module ICGx2p67DC_ASAP7_75t_R (output GCLK, input ENA, SE, CLK);
  reg latched;
  always @(CLK or ENA or SE) if (!CLK) latched = ENA | SE;
  assign GCLK = CLK & latched;
endmodule

module ICGx3_ASAP7_75t_R (output GCLK, input ENA, SE, CLK);
  reg latched;
  always @(CLK or ENA or SE) if (!CLK) latched = ENA | SE;
  assign GCLK = CLK & latched;
endmodule

module ICGx4DC_ASAP7_75t_R (output GCLK, input ENA, SE, CLK);
  reg latched;
  always @(CLK or ENA or SE) if (!CLK) latched = ENA | SE;
  assign GCLK = CLK & latched;
endmodule

module ICGx4_ASAP7_75t_R (output GCLK, input ENA, SE, CLK);
  reg latched;
  always @(CLK or ENA or SE) if (!CLK) latched = ENA | SE;
  assign GCLK = CLK & latched;
endmodule

module ICGx5_ASAP7_75t_R (output GCLK, input ENA, SE, CLK);
  reg latched;
  always @(CLK or ENA or SE) if (!CLK) latched = ENA | SE;
  assign GCLK = CLK & latched;
endmodule

module ICGx5p33DC_ASAP7_75t_R (output GCLK, input ENA, SE, CLK);
  reg latched;
  always @(CLK or ENA or SE) if (!CLK) latched = ENA | SE;
  assign GCLK = CLK & latched;
endmodule

module ICGx6p67DC_ASAP7_75t_R (output GCLK, input ENA, SE, CLK);
  reg latched;
  always @(CLK or ENA or SE) if (!CLK) latched = ENA | SE;
  assign GCLK = CLK & latched;
endmodule

module ICGx8DC_ASAP7_75t_R (output GCLK, input ENA, SE, CLK);
  reg latched;
  always @(CLK or ENA or SE) if (!CLK) latched = ENA | SE;
  assign GCLK = CLK & latched;
endmodule
