// ============================================================================
// asap7_missing_cells.sv
// Clock gate and physical-only cells of ASAP7
// ============================================================================
// The kit's Liberty gives the clock gates no function and the physical
// cells no pins, so Yosys writes no model for either.

// ============================================================================
// Clock gates
// ============================================================================
`define ASAP7_ICG(name)                                   \
  module name (                                           \
    input  logic CLK,                                     \
    input  logic ENA,                                     \
    input  logic SE,                                      \
    output logic GCLK                                     \
  );                                                      \
    logic enabled;                                        \
    always_latch                                          \
      if (!CLK)                                           \
        enabled = ENA | SE;                               \
    assign GCLK = CLK & enabled;                          \
  endmodule

`define ASAP7_ICG_ALL(vt)                                 \
  `ASAP7_ICG(ICGx1_ASAP7_75t_``vt)                        \
  `ASAP7_ICG(ICGx2_ASAP7_75t_``vt)                        \
  `ASAP7_ICG(ICGx2p67DC_ASAP7_75t_``vt)                   \
  `ASAP7_ICG(ICGx3_ASAP7_75t_``vt)                        \
  `ASAP7_ICG(ICGx4_ASAP7_75t_``vt)                        \
  `ASAP7_ICG(ICGx4DC_ASAP7_75t_``vt)                      \
  `ASAP7_ICG(ICGx5_ASAP7_75t_``vt)                        \
  `ASAP7_ICG(ICGx5p33DC_ASAP7_75t_``vt)                   \
  `ASAP7_ICG(ICGx6p67DC_ASAP7_75t_``vt)                   \
  `ASAP7_ICG(ICGx8DC_ASAP7_75t_``vt)

`ASAP7_ICG_ALL(R)
`ASAP7_ICG_ALL(L)
`ASAP7_ICG_ALL(SL)

// ============================================================================
// Taps, fillers and decaps
// ============================================================================
`define ASAP7_PHYSICAL(name)                              \
  module name;                                            \
  endmodule

`define ASAP7_PHYSICAL_ALL(vt)                            \
  `ASAP7_PHYSICAL(TAPCELL_ASAP7_75t_``vt)                 \
  `ASAP7_PHYSICAL(TAPCELL_WITH_FILLER_ASAP7_75t_``vt)     \
  `ASAP7_PHYSICAL(FILLER_ASAP7_75t_``vt)                  \
  `ASAP7_PHYSICAL(FILLERxp5_ASAP7_75t_``vt)               \
  `ASAP7_PHYSICAL(DECAPx1_ASAP7_75t_``vt)                 \
  `ASAP7_PHYSICAL(DECAPx2_ASAP7_75t_``vt)                 \
  `ASAP7_PHYSICAL(DECAPx2b_ASAP7_75t_``vt)                \
  `ASAP7_PHYSICAL(DECAPx4_ASAP7_75t_``vt)                 \
  `ASAP7_PHYSICAL(DECAPx6_ASAP7_75t_``vt)                 \
  `ASAP7_PHYSICAL(DECAPx10_ASAP7_75t_``vt)

`ASAP7_PHYSICAL_ALL(R)
`ASAP7_PHYSICAL_ALL(L)
`ASAP7_PHYSICAL_ALL(SL)
