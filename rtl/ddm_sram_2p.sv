// ----------------------------------------------------------------------------
// ddm_sram_2p.sv : 256x32 two-port SRAM, write on A, read on B
// ----------------------------------------------------------------------------

module ddm_sram_2p (
  input  logic        clk,
  input  logic        write_en,
  input  logic [7:0]  write_addr,
  input  logic [31:0] write_data,
  input  logic        read_en,
  input  logic [7:0]  read_addr,
  output logic [31:0] read_data
);

  logic [31:0] macro_dout_a;
  logic [31:0] macro_dout_b;

  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (write_en),
    .A_WEN       (write_en),
    .A_REN       (1'b0),
    .A_ADDR      (write_addr),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout_a),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (clk),
    .B_MEN       (read_en),
    .B_WEN       (1'b0),
    .B_REN       (read_en),
    .B_ADDR      (read_addr),
    .B_DIN       (32'd0),
    .B_DLY       (1'b1),
    .B_DOUT      (macro_dout_b),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (8'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

  // Read data registered at the macro, no logic in front
  always_ff @(posedge clk) begin
    read_data <= macro_dout_b;
  end

  // Port rule: the two ports never meet on one address
  always_ff @(posedge clk) begin
    if (write_en && read_en) begin
      assert (write_addr != read_addr)
        else $error("ddm_sram_2p: write and read on address %0d in one cycle", write_addr);
    end
  end

endmodule
