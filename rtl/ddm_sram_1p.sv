// ----------------------------------------------------------------------------
// ddm_sram_1p.sv : 256x64 single-port SRAM
// ----------------------------------------------------------------------------

module ddm_sram_1p (
  input  logic        clk,
  input  logic        enable,
  input  logic        write_en,
  input  logic [7:0]  addr,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic [63:0] macro_dout;

  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (enable),
    .A_WEN       (write_en),
    .A_REN       (enable & ~write_en),
    .A_ADDR      (addr),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

  // Read data registered at the macro, no logic in front
  always_ff @(posedge clk) begin
    read_data <= macro_dout;
  end

endmodule
