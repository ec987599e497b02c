// Clock gate cell for RTL simulation

// The kit's model needs user primitives and specify delays, which the
// simulators do not all take, so the latch is written out here. Leave this
// file out at gate level, where the kit's cell models are read.
module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic CLK,
  input  logic GATE,
  input  logic SCE
);

  logic open;

  always_latch begin
    if (!CLK)
      open = GATE || SCE;
  end

  assign GCLK = CLK && open;

endmodule
