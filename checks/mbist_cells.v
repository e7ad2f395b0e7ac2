// Flop and clock-gate models of the ASAP7 cells for zero-delay netlist simulation

// The kit's own models build these cells from UDP tables, which Verilator does
// not read, and their outputs change in the active region, which races with the
// zero-delay clock tree. These models update on non-blocking assignments instead.

`define MBIST_DFFHQN(name) \
module name (QN, D, CLK); \
  output reg QN; \
  input D, CLK; \
  always @(posedge CLK) QN <= ~D; \
endmodule

`define MBIST_DFFHQ(name) \
module name (Q, D, CLK); \
  output reg Q; \
  input D, CLK; \
  always @(posedge CLK) Q <= D; \
endmodule

`define MBIST_SDFH(name) \
module name (QN, D, SE, SI, CLK); \
  output reg QN; \
  input D, SE, SI, CLK; \
  always @(posedge CLK) QN <= SE ? ~SI : ~D; \
endmodule

`define MBIST_ICG(name) \
module name (GCLK, ENA, SE, CLK); \
  output GCLK; \
  input ENA, SE, CLK; \
  reg enable_latched; \
  always @(*) if (!CLK) enable_latched = ENA | SE; \
  assign GCLK = CLK & enable_latched; \
endmodule

`define MBIST_FLAVOUR(suffix) \
`MBIST_DFFHQN(DFFHQNx1_ASAP7_75t_``suffix) \
`MBIST_DFFHQN(DFFHQNx2_ASAP7_75t_``suffix) \
`MBIST_DFFHQN(DFFHQNx3_ASAP7_75t_``suffix) \
`MBIST_DFFHQ(DFFHQx4_ASAP7_75t_``suffix) \
`MBIST_SDFH(SDFHx1_ASAP7_75t_``suffix) \
`MBIST_SDFH(SDFHx2_ASAP7_75t_``suffix) \
`MBIST_SDFH(SDFHx3_ASAP7_75t_``suffix) \
`MBIST_SDFH(SDFHx4_ASAP7_75t_``suffix) \
`MBIST_ICG(ICGx1_ASAP7_75t_``suffix) \
`MBIST_ICG(ICGx2_ASAP7_75t_``suffix) \
`MBIST_ICG(ICGx3_ASAP7_75t_``suffix) \
`MBIST_ICG(ICGx4_ASAP7_75t_``suffix) \
`MBIST_ICG(ICGx5_ASAP7_75t_``suffix) \
`MBIST_ICG(ICGx2p67DC_ASAP7_75t_``suffix) \
`MBIST_ICG(ICGx4DC_ASAP7_75t_``suffix) \
`MBIST_ICG(ICGx5p33DC_ASAP7_75t_``suffix) \
`MBIST_ICG(ICGx6p67DC_ASAP7_75t_``suffix) \
`MBIST_ICG(ICGx8DC_ASAP7_75t_``suffix)

`MBIST_FLAVOUR(L)
`MBIST_FLAVOUR(R)
`MBIST_FLAVOUR(SL)
