// Sequential cell models for scan shift

`timescale 1ns/1ps

// The kit's models switch in zero time, so a flop behind a deeper clock tree would take the value
// that its neighbour has just captured. Every output here changes 10 ps after the clock edge.

module SDFHx1_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;
  always @(posedge CLK) QN <= #0.01 ~(SE ? SI : D);
endmodule

module SDFHx2_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;
  always @(posedge CLK) QN <= #0.01 ~(SE ? SI : D);
endmodule

module SDFHx3_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;
  always @(posedge CLK) QN <= #0.01 ~(SE ? SI : D);
endmodule

module SDFHx4_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;
  always @(posedge CLK) QN <= #0.01 ~(SE ? SI : D);
endmodule

module DFFHQNx1_ASAP7_75t_R (QN, D, CLK);
  output reg QN;
  input D, CLK;
  always @(posedge CLK) QN <= #0.01 ~D;
endmodule

module DFFHQNx2_ASAP7_75t_R (QN, D, CLK);
  output reg QN;
  input D, CLK;
  always @(posedge CLK) QN <= #0.01 ~D;
endmodule

module DFFHQNx3_ASAP7_75t_R (QN, D, CLK);
  output reg QN;
  input D, CLK;
  always @(posedge CLK) QN <= #0.01 ~D;
endmodule

module DFFASRHQNx1_ASAP7_75t_R (QN, D, RESETN, SETN, CLK);
  output reg QN;
  input D, RESETN, SETN, CLK;
  always @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (!RESETN) QN <= #0.01 1'b1;
    else if (!SETN) QN <= #0.01 1'b0;
    else QN <= #0.01 ~D;
  end
endmodule

// Clock gates: a latch open while CLK is low, and an AND

module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enabled;
  always @(CLK or ENA or SE) if (!CLK) enabled = ENA | SE;
  assign GCLK = CLK & enabled;
endmodule

module ICGx2_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enabled;
  always @(CLK or ENA or SE) if (!CLK) enabled = ENA | SE;
  assign GCLK = CLK & enabled;
endmodule

module ICGx2p67DC_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enabled;
  always @(CLK or ENA or SE) if (!CLK) enabled = ENA | SE;
  assign GCLK = CLK & enabled;
endmodule

module ICGx3_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enabled;
  always @(CLK or ENA or SE) if (!CLK) enabled = ENA | SE;
  assign GCLK = CLK & enabled;
endmodule

module ICGx4DC_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enabled;
  always @(CLK or ENA or SE) if (!CLK) enabled = ENA | SE;
  assign GCLK = CLK & enabled;
endmodule

module ICGx4_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enabled;
  always @(CLK or ENA or SE) if (!CLK) enabled = ENA | SE;
  assign GCLK = CLK & enabled;
endmodule

module ICGx5_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enabled;
  always @(CLK or ENA or SE) if (!CLK) enabled = ENA | SE;
  assign GCLK = CLK & enabled;
endmodule

module ICGx5p33DC_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enabled;
  always @(CLK or ENA or SE) if (!CLK) enabled = ENA | SE;
  assign GCLK = CLK & enabled;
endmodule

module ICGx6p67DC_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enabled;
  always @(CLK or ENA or SE) if (!CLK) enabled = ENA | SE;
  assign GCLK = CLK & enabled;
endmodule

module ICGx8DC_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enabled;
  always @(CLK or ENA or SE) if (!CLK) enabled = ENA | SE;
  assign GCLK = CLK & enabled;
endmodule
