// ----------------------------------------------------------------------------
// flat_power_cells.sv : clock gate models for the power simulation
// ----------------------------------------------------------------------------

// The Liberty gives these cells' latch no function, so Yosys writes no model

module sg13g2_slgcp_1 (
  input  GATE,
  input  SCE,
  input  CLK,
  output GCLK
);
  reg enable;

  always_latch begin
    if (!CLK) enable = GATE | SCE;
  end

  assign GCLK = CLK & enable;
endmodule

module sg13g2_lgcp_1 (
  input  GATE,
  input  CLK,
  output GCLK
);
  reg enable;

  always_latch begin
    if (!CLK) enable = GATE;
  end

  assign GCLK = CLK & enable;
endmodule
