// ----------------------------------------------------------------------------
// ddm_control.sv : sample input register, timing and steering control
// ----------------------------------------------------------------------------

module ddm_control
  import ddm_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,
  input  logic               scan_en,
  input  logic               ring_clk,
  input  logic               ring_rst_n,
  input  logic               ring_si,
  input  logic               ring_shift,
  input  logic               ring_capture,
  input  logic               ring_update,
  output logic               ring_so,
  input  logic               sample_in_strobe,
  input  logic [1:0]         sample_in_i,
  input  logic [1:0]         sample_in_q,
  input  logic               steer_valid,
  input  logic [31:0]        steer_data,
  output logic               steer_ready,
  output logic               chain_strobe,
  output logic [1:0]         chain_i,
  output logic [1:0]         chain_q,
  output logic               chain_code,
  output logic               chain_dump,
  output logic               chain_epoch,
  output logic               chain_steer_valid,
  output logic [31:0]        chain_steer_data,
  output logic               compute_rst_n,
  output logic [COUNT_W-1:0] map_count_setting,
  output logic [SHIFT_W-1:0] map_shift_setting,
  input  logic [15:0]        overflow_count,
  input  logic [15:0]        map_count
);

  logic                   sample_taken;
  logic                   dump_point;
  logic                   boundary_point;
  logic                   freeze_point;
  logic                   chip_now;
  logic                   chip_loaded;

  logic [CONFIG_BITS-1:0] pending_set;
  logic                   pending_valid;
  logic                   pending_clear;
  logic                   capture_hold;

  logic                   freeze_now;
  logic                   load_now;
  logic                   frozen_valid;
  logic [31:0]            frozen_code_phase;
  logic [31:0]            frozen_code_rate;
  logic [PRN_W-1:0]       frozen_prn;
  logic [LENGTH_W-1:0]    frozen_length;
  logic [15:0]            missed_count;
  logic                   tracking;

  // ==========================================================================
  // Compute reset
  // ==========================================================================

  ddm_reset_sync u_compute_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (compute_rst_n)
  );

  // ==========================================================================
  // Input register
  // ==========================================================================

  // Pass-through, no reset
  always_ff @(posedge clk) begin
    chain_strobe <= sample_in_strobe;
    chain_i      <= sample_in_i;
    chain_q      <= sample_in_q;
  end

  // Fields of the sample on sample_in_*, from the state before its strobe
  always_ff @(posedge clk or negedge compute_rst_n) begin
    if (!compute_rst_n) begin
      sample_taken <= 1'b0;
      chain_code   <= 1'b0;
      chain_dump   <= 1'b0;
      chain_epoch  <= 1'b0;
    end else begin
      sample_taken <= sample_in_strobe;
      chain_code   <= (boundary_point && frozen_valid) ? chip_loaded : chip_now;
      chain_dump   <= sample_in_strobe & dump_point;
      chain_epoch  <= sample_in_strobe & boundary_point & (frozen_valid | tracking);
    end
  end

  // ==========================================================================
  // Units
  // ==========================================================================

  ddm_block_timer u_block_timer (
    .clk            (clk),
    .rst_n          (compute_rst_n),
    .sample_taken   (sample_taken),
    .length_load    (load_now),
    .length_value   (frozen_length),
    .dump_point     (dump_point),
    .boundary_point (boundary_point),
    .freeze_point   (freeze_point)
  );

  ddm_code_gen u_code_gen (
    .clk          (clk),
    .rst_n        (compute_rst_n),
    .sample_taken (sample_taken),
    .code_load    (load_now),
    .jump_start   (freeze_now),
    .frozen_phase (frozen_code_phase),
    .frozen_rate  (frozen_code_rate),
    .frozen_prn   (frozen_prn),
    .chip_now     (chip_now),
    .chip_loaded  (chip_loaded)
  );

  ddm_steering u_steering (
    .clk               (clk),
    .rst_n             (compute_rst_n),
    .scan_en           (scan_en),
    .steer_valid       (steer_valid),
    .steer_data        (steer_data),
    .steer_ready       (steer_ready),
    .sample_taken      (sample_taken),
    .freeze_point      (freeze_point),
    .boundary_point    (boundary_point),
    .pending_set       (pending_set),
    .pending_valid     (pending_valid),
    .pending_clear     (pending_clear),
    .capture_hold      (capture_hold),
    .freeze_now        (freeze_now),
    .load_now          (load_now),
    .frozen_valid      (frozen_valid),
    .frozen_code_phase (frozen_code_phase),
    .frozen_code_rate  (frozen_code_rate),
    .frozen_prn        (frozen_prn),
    .frozen_length     (frozen_length),
    .word_valid        (chain_steer_valid),
    .word_data         (chain_steer_data),
    .map_count_setting (map_count_setting),
    .map_shift_setting (map_shift_setting),
    .missed_count      (missed_count),
    .tracking          (tracking)
  );

  ddm_ring u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .ring_si        (ring_si),
    .ring_shift     (ring_shift),
    .ring_capture   (ring_capture),
    .ring_update    (ring_update),
    .ring_so        (ring_so),
    .clk            (clk),
    .rst_n          (compute_rst_n),
    .capture_hold   (capture_hold),
    .pending_clear  (pending_clear),
    .pending_set    (pending_set),
    .pending_valid  (pending_valid),
    .missed_count   (missed_count),
    .overflow_count (overflow_count),
    .map_count      (map_count),
    .tracking       (tracking)
  );

endmodule
