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

  // Chains are stitched after synthesis
  assign scan_out = '0;

endmodule
