// Clock gates of the kit, latch open while CLK is low.
`define CLOCK_GATE(NAME) \
module NAME ( \
  input  logic CLK, \
  input  logic ENA, \
  input  logic SE, \
  output logic GCLK \
); \
  logic enabled; \
  always_latch begin \
    if (!CLK) begin \
      enabled = ENA | SE; \
    end \
  end \
  assign GCLK = CLK & enabled; \
endmodule

`CLOCK_GATE(ICGx1_ASAP7_75t_L)
`CLOCK_GATE(ICGx2_ASAP7_75t_SL)
`CLOCK_GATE(ICGx3_ASAP7_75t_SL)
`CLOCK_GATE(ICGx4_ASAP7_75t_SL)
`CLOCK_GATE(ICGx5_ASAP7_75t_SL)
`CLOCK_GATE(ICGx8DC_ASAP7_75t_SL)
