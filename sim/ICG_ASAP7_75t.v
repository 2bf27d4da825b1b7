// ============================================================================
// ICG_ASAP7_75t.v
// Behavioural clock gates of every size and Vt
// ============================================================================

// The layout sizes the macros' clock gates away from the wrapper's
// ICGx1_ASAP7_75t_R, whose model has a file of its own.
`define GCR_CLOCK_GATE(name) \
  module name (output GCLK, input ENA, input SE, input CLK); \
    reg enable_latch; \
    always @(CLK or ENA or SE) \
      if (!CLK) \
        enable_latch <= ENA | SE; \
    assign GCLK = CLK & enable_latch; \
  endmodule

`GCR_CLOCK_GATE(ICGx2_ASAP7_75t_R)
`GCR_CLOCK_GATE(ICGx2p67DC_ASAP7_75t_R)
`GCR_CLOCK_GATE(ICGx3_ASAP7_75t_R)
`GCR_CLOCK_GATE(ICGx4_ASAP7_75t_R)
`GCR_CLOCK_GATE(ICGx4DC_ASAP7_75t_R)
`GCR_CLOCK_GATE(ICGx5_ASAP7_75t_R)
`GCR_CLOCK_GATE(ICGx5p33DC_ASAP7_75t_R)
`GCR_CLOCK_GATE(ICGx6p67DC_ASAP7_75t_R)
`GCR_CLOCK_GATE(ICGx8DC_ASAP7_75t_R)
`GCR_CLOCK_GATE(ICGx1_ASAP7_75t_L)
`GCR_CLOCK_GATE(ICGx2_ASAP7_75t_L)
`GCR_CLOCK_GATE(ICGx2p67DC_ASAP7_75t_L)
`GCR_CLOCK_GATE(ICGx3_ASAP7_75t_L)
`GCR_CLOCK_GATE(ICGx4_ASAP7_75t_L)
`GCR_CLOCK_GATE(ICGx4DC_ASAP7_75t_L)
`GCR_CLOCK_GATE(ICGx5_ASAP7_75t_L)
`GCR_CLOCK_GATE(ICGx5p33DC_ASAP7_75t_L)
`GCR_CLOCK_GATE(ICGx6p67DC_ASAP7_75t_L)
`GCR_CLOCK_GATE(ICGx8DC_ASAP7_75t_L)
`GCR_CLOCK_GATE(ICGx1_ASAP7_75t_SL)
`GCR_CLOCK_GATE(ICGx2_ASAP7_75t_SL)
`GCR_CLOCK_GATE(ICGx2p67DC_ASAP7_75t_SL)
`GCR_CLOCK_GATE(ICGx3_ASAP7_75t_SL)
`GCR_CLOCK_GATE(ICGx4_ASAP7_75t_SL)
`GCR_CLOCK_GATE(ICGx4DC_ASAP7_75t_SL)
`GCR_CLOCK_GATE(ICGx5_ASAP7_75t_SL)
`GCR_CLOCK_GATE(ICGx5p33DC_ASAP7_75t_SL)
`GCR_CLOCK_GATE(ICGx6p67DC_ASAP7_75t_SL)
`GCR_CLOCK_GATE(ICGx8DC_ASAP7_75t_SL)

`undef GCR_CLOCK_GATE
