// ============================================================================
// bist_netlist.v: race-free flop and clock gate models
// ============================================================================

// These replace the kit's sequential models in netlist simulation. The kit's
// flops are UDPs with zero delay, so a flop behind a deeper branch of the
// clock tree takes the new value of a flop that shares its edge. Here every
// flop updates with a nonblocking assignment, as in the kit's own dff.v.
// Pin names and order are the kit's. Copies for the L and SL flavours are
// made at run time.

`timescale 1ns/10ps

// ---------------------------------------------------------------- flops
module DFFHQNx1_ASAP7_75t_R (QN, D, CLK);
  output reg QN;
  input      D, CLK;
  always @(posedge CLK) QN <= ~D;
endmodule

module DFFHQNx2_ASAP7_75t_R (QN, D, CLK);
  output reg QN;
  input      D, CLK;
  always @(posedge CLK) QN <= ~D;
endmodule

module DFFHQNx3_ASAP7_75t_R (QN, D, CLK);
  output reg QN;
  input      D, CLK;
  always @(posedge CLK) QN <= ~D;
endmodule

// ---------------------------------------------------------------- scan flops
module SDFHx1_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input      D, SE, SI, CLK;
  always @(posedge CLK) QN <= SE ? ~SI : ~D;
endmodule

module SDFHx2_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input      D, SE, SI, CLK;
  always @(posedge CLK) QN <= SE ? ~SI : ~D;
endmodule

module SDFHx3_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input      D, SE, SI, CLK;
  always @(posedge CLK) QN <= SE ? ~SI : ~D;
endmodule

module SDFHx4_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input      D, SE, SI, CLK;
  always @(posedge CLK) QN <= SE ? ~SI : ~D;
endmodule

// ---------------------------------------------------------------- clock gates
// The latch is open while CLK is low, so it holds across the rising edge.
module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input  ENA, SE, CLK;
  reg    enable_latched;
  always @* if (!CLK) enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule

module ICGx2_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input  ENA, SE, CLK;
  reg    enable_latched;
  always @* if (!CLK) enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule

module ICGx3_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input  ENA, SE, CLK;
  reg    enable_latched;
  always @* if (!CLK) enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
