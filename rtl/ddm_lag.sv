// ----------------------------------------------------------------------------
// ddm_lag.sv : lag accumulator, six bins and their drain registers
// ----------------------------------------------------------------------------

module ddm_lag
  import ddm_pkg::*;
(
  input  logic                 rst_n,
  input  logic [BINS-1:0]      bin_clk,
  input  logic [BINS-1:0]      drain_clk,

  // Rotated sample and chip
  input  logic [ROT_W-1:0]     rotated_i,
  input  logic [ROT_W-1:0]     rotated_q,
  input  logic                 chip,

  // Bin timing
  input  logic [BINS-1:0]      bin_select,
  input  logic                 restart,

  // Drained block, one word a bin
  output logic [PARTIAL_W-1:0] drain_i [BINS],
  output logic [PARTIAL_W-1:0] drain_q [BINS]
);

  logic [PARTIAL_W-1:0] bin_i   [BINS];
  logic [PARTIAL_W-1:0] bin_q   [BINS];

  // ==========================================================================
  // Despread and add
  // ==========================================================================
  logic [PARTIAL_W-1:0] selected_i;
  logic [PARTIAL_W-1:0] selected_q;
  logic [PARTIAL_W-1:0] base_i;
  logic [PARTIAL_W-1:0] base_q;
  logic [PARTIAL_W-1:0] addend_i;
  logic [PARTIAL_W-1:0] addend_q;
  logic [PARTIAL_W-1:0] sum_i;
  logic [PARTIAL_W-1:0] sum_q;

  // Current bin, one-hot select
  always_comb begin
    selected_i = '0;
    selected_q = '0;
    for (int k = 0; k < BINS; k++) begin
      selected_i = selected_i | (bin_i[k] & {PARTIAL_W{bin_select[k]}});
      selected_q = selected_q | (bin_q[k] & {PARTIAL_W{bin_select[k]}});
    end
  end

  // A dump sample restarts the bin from its own product
  assign base_i = restart ? '0 : selected_i;
  assign base_q = restart ? '0 : selected_q;

  // Chip 1 negates, as ones' complement plus carry-in
  assign addend_i = {{(PARTIAL_W-ROT_W){rotated_i[ROT_W-1]}}, rotated_i} ^ {PARTIAL_W{chip}};
  assign addend_q = {{(PARTIAL_W-ROT_W){rotated_q[ROT_W-1]}}, rotated_q} ^ {PARTIAL_W{chip}};

  assign sum_i = base_i + addend_i + PARTIAL_W'(chip);
  assign sum_q = base_q + addend_q + PARTIAL_W'(chip);

  // ==========================================================================
  // Bin and drain registers
  // ==========================================================================
  // Each bin has its own gated clock. A drain register takes its bin's old
  // value on the edge that restarts the bin and holds it for the tile's
  // read-out.
  for (genvar k = 0; k < BINS; k++) begin : g_bin
    logic [PARTIAL_W-1:0] bin_register_i;
    logic [PARTIAL_W-1:0] bin_register_q;
    logic [PARTIAL_W-1:0] drain_register_i;
    logic [PARTIAL_W-1:0] drain_register_q;

    always_ff @(posedge bin_clk[k] or negedge rst_n) begin
      if (!rst_n) begin
        bin_register_i <= '0;
        bin_register_q <= '0;
      end else begin
        bin_register_i <= sum_i;
        bin_register_q <= sum_q;
      end
    end

    always_ff @(posedge drain_clk[k] or negedge rst_n) begin
      if (!rst_n) begin
        drain_register_i <= '0;
        drain_register_q <= '0;
      end else begin
        drain_register_i <= bin_register_i;
        drain_register_q <= bin_register_q;
      end
    end

    assign bin_i[k]   = bin_register_i;
    assign bin_q[k]   = bin_register_q;
    assign drain_i[k] = drain_register_i;
    assign drain_q[k] = drain_register_q;
  end

endmodule
