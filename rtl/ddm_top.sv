// ----------------------------------------------------------------------------
// ddm_top.sv : delay-Doppler map correlator, four tiles and ten SRAMs
// ----------------------------------------------------------------------------

module ddm_top
  import ddm_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // Sample stream
  input  logic        sample_in_strobe,
  input  logic [1:0]  sample_in_i,
  input  logic [1:0]  sample_in_q,
  output logic        sample_out_strobe,
  output logic [1:0]  sample_out_i,
  output logic [1:0]  sample_out_q,

  // Phase residual link
  input  logic        steer_valid,
  input  logic [31:0] steer_data,
  output logic        steer_ready,

  // Map stream
  output logic [31:0] map_tdata,
  output logic        map_tvalid,
  output logic        map_tlast,
  input  logic        map_tready,

  // Configuration ring
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_si,
  input  logic        ring_shift,
  input  logic        ring_capture,
  input  logic        ring_update,
  output logic        ring_so,

  // Scan
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out
);

endmodule
