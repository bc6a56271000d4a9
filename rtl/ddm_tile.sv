// ----------------------------------------------------------------------------
// ddm_tile.sv : hardened correlator tile, two rotators and their lags
// ----------------------------------------------------------------------------

module ddm_tile
  import ddm_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // Sample chain, west in
  input  logic                 west_strobe,
  input  logic [1:0]           west_i,
  input  logic [1:0]           west_q,
  input  logic                 west_code,
  input  logic                 west_dump,
  input  logic                 west_epoch,
  input  logic                 west_steer_valid,
  input  logic [31:0]          west_steer_data,

  // Sample chain, east out
  output logic                 east_strobe,
  output logic [1:0]           east_i,
  output logic [1:0]           east_q,
  output logic                 east_code,
  output logic                 east_dump,
  output logic                 east_epoch,
  output logic                 east_steer_valid,
  output logic [31:0]          east_steer_data,

  // Partial sums, north out
  output logic                 drain_valid,
  output logic                 drain_epoch,
  output logic [PARTIAL_W-1:0] drain_i,
  output logic [PARTIAL_W-1:0] drain_q,

  // Scan
  input  logic                 scan_en,
  input  logic [7:0]           scan_in,
  output logic [7:0]           scan_out
);

  localparam int HALF_LAGS   = LAGS_PER_TILE / 2;
  localparam int DRAIN_WORDS = CELLS_PER_TILE;

  // Holds 6L - 1 for every L from 12 to 20
  localparam int DRAIN_COUNT_W = 7;

  // ==========================================================================
  // West register
  // ==========================================================================
  // Strobe, I and Q pass through without reset
  logic       chain_strobe;
  logic [1:0] chain_i;
  logic [1:0] chain_q;
  logic       chain_code;
  logic       chain_dump;
  logic       chain_epoch;

  always_ff @(posedge clk) begin
    chain_strobe <= west_strobe;
    chain_i      <= west_i;
    chain_q      <= west_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chain_code  <= 1'b0;
      chain_dump  <= 1'b0;
      chain_epoch <= 1'b0;
    end else begin
      chain_code  <= west_code;
      chain_dump  <= west_dump;
      chain_epoch <= west_epoch;
    end
  end

  // ==========================================================================
  // Sample stages
  // ==========================================================================
  // Bit c is high while a sample is in tile cycle c. Stage 1 repeats the
  // west strobe register with a reset, so that a strobe registered during
  // reset is ignored. Strobes are at least six cycles apart, so two samples
  // never meet in one bin stage.
  logic [10:1] sample_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_stage <= '0;
    end else begin
      sample_stage <= {sample_stage[9:1], west_strobe};
    end
  end

  // ==========================================================================
  // Sample hold
  // ==========================================================================
  // The west register carries a sample only in tile cycle 1, so its fields
  // are held for tile cycles 2 to 7 and then passed on. I and Q follow one
  // cycle behind to meet the product stage in tile cycles 3 to 8, and the
  // dump is held for tile cycles 5 to 10, the bins of the sample.
  logic [1:0] held_i;
  logic [1:0] held_q;
  logic       held_code;
  logic       held_dump;
  logic [1:0] product_i;
  logic [1:0] product_q;
  logic       restart;
  logic       block_epoch;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_i    <= '0;
      held_q    <= '0;
      held_code <= 1'b0;
      held_dump <= 1'b0;
    end else if (sample_stage[1]) begin
      held_i    <= chain_i;
      held_q    <= chain_q;
      held_code <= chain_code;
      held_dump <= chain_dump;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_i <= '0;
      product_q <= '0;
    end else begin
      product_i <= held_i;
      product_q <= held_q;
    end
  end

  // Single restart register, cloned on the netlist for fan-out
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart <= 1'b0;
    end else if (sample_stage[4]) begin
      restart <= held_dump;
    end
  end

  // Epoch of the block being accumulated, passed to the drain at its dump
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_epoch <= 1'b0;
      drain_epoch <= 1'b0;
    end else if (sample_stage[1] && chain_dump) begin
      block_epoch <= chain_epoch;
      drain_epoch <= block_epoch;
    end
  end

  // ==========================================================================
  // Word store
  // ==========================================================================
  logic [WORDS_PER_TILE-1:0][PHASE_W-1:0] words;
  logic                                   words_fresh;
  logic                                   load;

  // Decided from the west pins, so that tile cycle 1 starts with a register
  // on the select of every carrier and bin phase mux
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load <= 1'b0;
    end else begin
      load <= west_strobe & west_epoch & words_fresh;
    end
  end

  ddm_word_store u_word_store (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .west_valid  (west_steer_valid),
    .west_data   (west_steer_data),
    .east_valid  (east_steer_valid),
    .east_data   (east_steer_data),
    .words       (words),
    .words_fresh (words_fresh),
    .words_taken (load)
  );

  // ==========================================================================
  // Rotators
  // ==========================================================================
  logic [ROT_W-1:0] rotated_a_i;
  logic [ROT_W-1:0] rotated_a_q;
  logic [ROT_W-1:0] rotated_b_i;
  logic [ROT_W-1:0] rotated_b_q;

  ddm_rotator u_rotator_a (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .sample_stage   (sample_stage[7:1]),
    .load           (load),
    .word_phase     (words[0]),
    .word_frequency (words[1]),
    .word_rate      (words[2]),
    .word_spacing   (words[3]),
    .sample_i       (product_i),
    .sample_q       (product_q),
    .rotated_i      (rotated_a_i),
    .rotated_q      (rotated_a_q)
  );

  ddm_rotator u_rotator_b (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .sample_stage   (sample_stage[7:1]),
    .load           (load),
    .word_phase     (words[4]),
    .word_frequency (words[5]),
    .word_rate      (words[6]),
    .word_spacing   (words[7]),
    .sample_i       (product_i),
    .sample_q       (product_q),
    .rotated_i      (rotated_b_i),
    .rotated_q      (rotated_b_q)
  );

  // ==========================================================================
  // Code delay segment
  // ==========================================================================
  logic [LAGS_PER_TILE-1:0] lag_chip;
  logic                     east_chip;

  ddm_code_segment u_code_segment (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .code            (held_code),
    .capture         (sample_stage[4]),
    .advance         (sample_stage[10]),
    .advance_pending (|sample_stage[10:7]),
    .lag_chip        (lag_chip),
    .east_chip       (east_chip)
  );

  // ==========================================================================
  // Drain control
  // ==========================================================================
  // The drain starts after bin 5 of the dump sample, in tile cycle 11
  logic                     drain_start;
  logic [DRAIN_COUNT_W-1:0] drain_count;
  logic [DRAIN_COUNT_W-1:0] drain_select;

  assign drain_start = restart & sample_stage[10];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_valid <= 1'b0;
      drain_count <= '0;
    end else if (drain_start) begin
      drain_valid <= 1'b1;
      drain_count <= DRAIN_COUNT_W'(DRAIN_WORDS - 1);
    end else if (drain_valid) begin
      drain_valid <= (drain_count != '0);
      drain_count <= drain_count - DRAIN_COUNT_W'(1);
    end
  end

  // Word that the output register takes on this edge, one ahead of the word
  // on drain_*, and 0 between drains
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_select <= '0;
    end else if (drain_start) begin
      drain_select <= DRAIN_COUNT_W'(1);
    end else if (drain_valid) begin
      drain_select <= (drain_count <= DRAIN_COUNT_W'(1)) ? '0 : drain_select + DRAIN_COUNT_W'(1);
    end
  end

  // ==========================================================================
  // Bin and drain clock gates
  // ==========================================================================
  // One gate per bin for each rotator half. Bin k loads in tile cycle 5 + k,
  // and its drain register on the same edge of a dump sample only.
  logic [BINS-1:0] bin_select;
  logic [BINS-1:0] drain_enable;
  logic [BINS-1:0] bin_clk_a;
  logic [BINS-1:0] bin_clk_b;
  logic [BINS-1:0] drain_clk_a;
  logic [BINS-1:0] drain_clk_b;

  assign bin_select   = sample_stage[10:5];
  assign drain_enable = {BINS{restart}} & bin_select;

  for (genvar k = 0; k < BINS; k++) begin : g_gate
    ddm_clock_gate u_bin_gate_a (
      .clk       (clk),
      .enable    (bin_select[k]),
      .scan_en   (scan_en),
      .gated_clk (bin_clk_a[k])
    );

    ddm_clock_gate u_bin_gate_b (
      .clk       (clk),
      .enable    (bin_select[k]),
      .scan_en   (scan_en),
      .gated_clk (bin_clk_b[k])
    );

    ddm_clock_gate u_drain_gate_a (
      .clk       (clk),
      .enable    (drain_enable[k]),
      .scan_en   (scan_en),
      .gated_clk (drain_clk_a[k])
    );

    ddm_clock_gate u_drain_gate_b (
      .clk       (clk),
      .enable    (drain_enable[k]),
      .scan_en   (scan_en),
      .gated_clk (drain_clk_b[k])
    );
  end

  // ==========================================================================
  // Lag accumulators
  // ==========================================================================
  // Lags 0 to L/2 - 1 take rotator A, the rest rotator B. Their drain
  // registers hold a drained block, which leaves through one multiplexer.
  logic [PARTIAL_W-1:0] word_i [DRAIN_WORDS];
  logic [PARTIAL_W-1:0] word_q [DRAIN_WORDS];

  for (genvar l = 0; l < LAGS_PER_TILE; l++) begin : g_lag
    logic [PARTIAL_W-1:0] lag_i [BINS];
    logic [PARTIAL_W-1:0] lag_q [BINS];

    for (genvar k = 0; k < BINS; k++) begin : g_word
      assign word_i[l*BINS + k] = lag_i[k];
      assign word_q[l*BINS + k] = lag_q[k];
    end

    if (l < HALF_LAGS) begin : g_half_a
      ddm_lag u_lag (
        .rst_n       (rst_n),
        .bin_clk     (bin_clk_a),
        .drain_clk   (drain_clk_a),
        .rotated_i   (rotated_a_i),
        .rotated_q   (rotated_a_q),
        .chip        (lag_chip[l]),
        .bin_select  (bin_select),
        .restart     (restart),
        .drain_i     (lag_i),
        .drain_q     (lag_q)
      );
    end else begin : g_half_b
      ddm_lag u_lag (
        .rst_n       (rst_n),
        .bin_clk     (bin_clk_b),
        .drain_clk   (drain_clk_b),
        .rotated_i   (rotated_b_i),
        .rotated_q   (rotated_b_q),
        .chip        (lag_chip[l]),
        .bin_select  (bin_select),
        .restart     (restart),
        .drain_i     (lag_i),
        .drain_q     (lag_q)
      );
    end
  end

  // Read-out in lag-major order, registered. A select past the last word,
  // which only a scan load can leave, reads zero.
  logic [PARTIAL_W-1:0] selected_i;
  logic [PARTIAL_W-1:0] selected_q;

  assign selected_i = (drain_select < DRAIN_COUNT_W'(DRAIN_WORDS)) ? word_i[drain_select] : '0;
  assign selected_q = (drain_select < DRAIN_COUNT_W'(DRAIN_WORDS)) ? word_q[drain_select] : '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_i <= '0;
      drain_q <= '0;
    end else if (drain_start || (drain_valid && drain_count != '0)) begin
      drain_i <= selected_i;
      drain_q <= selected_q;
    end
  end

  // ==========================================================================
  // East register
  // ==========================================================================
  always_ff @(posedge clk) begin
    east_strobe <= chain_strobe;
    east_i      <= chain_i;
    east_q      <= chain_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      east_code  <= 1'b0;
      east_dump  <= 1'b0;
      east_epoch <= 1'b0;
    end else begin
      east_code  <= east_chip;
      east_dump  <= chain_dump;
      east_epoch <= chain_epoch;
    end
  end

  // ==========================================================================
  // Scan
  // ==========================================================================
  // Chains are stitched after synthesis
  logic unused_scan_in;

  assign unused_scan_in = ^scan_in;
  assign scan_out       = '0;

endmodule
