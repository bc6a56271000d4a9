// ----------------------------------------------------------------------------
// ddm_code_segment.sv : code delay segment of 4L chips
// ----------------------------------------------------------------------------

module ddm_code_segment
  import ddm_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // Chip of the sample, held from tile cycle 2
  input  logic                     code,
  input  logic                     capture,
  input  logic                     advance,
  input  logic                     advance_pending,

  // Taps
  output logic [LAGS_PER_TILE-1:0] lag_chip,
  output logic                     east_chip
);

  localparam int DEPTH = 4 * LAGS_PER_TILE;

  // ==========================================================================
  // Chip hold
  // ==========================================================================
  // Loaded at the end of tile cycle 4, so it holds the sample's chip for its
  // bins in tile cycles 5 to 10, when the next sample may already be held.
  logic chip_hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chip_hold <= 1'b0;
    end else if (capture) begin
      chip_hold <= code;
    end
  end

  // ==========================================================================
  // Delay line
  // ==========================================================================
  // Advanced at the end of tile cycle 10, after bin 5 of the sample. Between
  // advances, entry j holds the chip of the sample j + 1 strobes back.
  logic             delay_clk;
  logic [DEPTH-1:0] delay;

  ddm_clock_gate u_delay_gate (
    .clk       (clk),
    .enable    (advance),
    .scan_en   (scan_en),
    .gated_clk (delay_clk)
  );

  always_ff @(posedge delay_clk or negedge rst_n) begin
    if (!rst_n) begin
      delay <= '0;
    end else begin
      delay <= {delay[DEPTH-2:0], chip_hold};
    end
  end

  // ==========================================================================
  // Taps
  // ==========================================================================
  // Lag l uses the chip 4l samples back
  assign lag_chip[0] = chip_hold;

  for (genvar l = 1; l < LAGS_PER_TILE; l++) begin : g_tap
    assign lag_chip[l] = delay[4*l-1];
  end

  // The east register loads in tile cycle 1, which can fall before or after
  // the previous sample's advance. The tap is chosen so that it always gives
  // the chip 4L strobes back.
  assign east_chip = advance_pending ? delay[DEPTH-2] : delay[DEPTH-1];

endmodule
