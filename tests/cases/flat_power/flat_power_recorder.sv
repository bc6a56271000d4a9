// ----------------------------------------------------------------------------
// flat_power_recorder.sv : block port changes, for replay
// ----------------------------------------------------------------------------

`timescale 1ps/1ps

// Bound into ddm_top. Every change of a port is written with its time in ps,
// so that a second bench can apply the same stimulus and compare outputs.
module flat_power_recorder (
  // Inputs of the block
  input  logic         clk,
  input  logic         rst_n,
  input  logic         sample_in_strobe,
  input  logic [1:0]   sample_in_i,
  input  logic [1:0]   sample_in_q,
  input  logic         steer_valid,
  input  logic [31:0]  steer_data,
  input  logic         map_tready,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_si,
  input  logic         ring_shift,
  input  logic         ring_capture,
  input  logic         ring_update,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [8:0]   scan_in,

  // Outputs of the block
  input  logic         sample_out_strobe,
  input  logic [1:0]   sample_out_i,
  input  logic [1:0]   sample_out_q,
  input  logic         steer_ready,
  input  logic [31:0]  map_tdata,
  input  logic         map_tvalid,
  input  logic         map_tlast,
  input  logic         ring_so,
  input  logic [8:0]   scan_out
);

  int handle;

  initial begin
    string path;
    if (!$value$plusargs("port_log=%s", path)) path = "port_log.txt";
    handle = $fopen(path, "w");
    if (handle == 0) $fatal(1, "cannot write %s", path);
    #0;
    $fwrite(handle, "%0d clk %h\n", $time, clk);
    $fwrite(handle, "%0d rst_n %h\n", $time, rst_n);
    $fwrite(handle, "%0d sample_in_strobe %h\n", $time, sample_in_strobe);
    $fwrite(handle, "%0d sample_in_i %h\n", $time, sample_in_i);
    $fwrite(handle, "%0d sample_in_q %h\n", $time, sample_in_q);
    $fwrite(handle, "%0d steer_valid %h\n", $time, steer_valid);
    $fwrite(handle, "%0d steer_data %h\n", $time, steer_data);
    $fwrite(handle, "%0d map_tready %h\n", $time, map_tready);
    $fwrite(handle, "%0d ring_clk %h\n", $time, ring_clk);
    $fwrite(handle, "%0d ring_rst_n %h\n", $time, ring_rst_n);
    $fwrite(handle, "%0d ring_si %h\n", $time, ring_si);
    $fwrite(handle, "%0d ring_shift %h\n", $time, ring_shift);
    $fwrite(handle, "%0d ring_capture %h\n", $time, ring_capture);
    $fwrite(handle, "%0d ring_update %h\n", $time, ring_update);
    $fwrite(handle, "%0d scan_en %h\n", $time, scan_en);
    $fwrite(handle, "%0d test_mode %h\n", $time, test_mode);
    $fwrite(handle, "%0d scan_in %h\n", $time, scan_in);
    $fwrite(handle, "%0d sample_out_strobe %h\n", $time, sample_out_strobe);
    $fwrite(handle, "%0d sample_out_i %h\n", $time, sample_out_i);
    $fwrite(handle, "%0d sample_out_q %h\n", $time, sample_out_q);
    $fwrite(handle, "%0d steer_ready %h\n", $time, steer_ready);
    $fwrite(handle, "%0d map_tdata %h\n", $time, map_tdata);
    $fwrite(handle, "%0d map_tvalid %h\n", $time, map_tvalid);
    $fwrite(handle, "%0d map_tlast %h\n", $time, map_tlast);
    $fwrite(handle, "%0d ring_so %h\n", $time, ring_so);
    $fwrite(handle, "%0d scan_out %h\n", $time, scan_out);
  end

  // Inputs
  always @(clk) $fwrite(handle, "%0d clk %h\n", $time, clk);
  always @(rst_n) $fwrite(handle, "%0d rst_n %h\n", $time, rst_n);
  always @(sample_in_strobe) $fwrite(handle, "%0d sample_in_strobe %h\n", $time, sample_in_strobe);
  always @(sample_in_i) $fwrite(handle, "%0d sample_in_i %h\n", $time, sample_in_i);
  always @(sample_in_q) $fwrite(handle, "%0d sample_in_q %h\n", $time, sample_in_q);
  always @(steer_valid) $fwrite(handle, "%0d steer_valid %h\n", $time, steer_valid);
  always @(steer_data) $fwrite(handle, "%0d steer_data %h\n", $time, steer_data);
  always @(map_tready) $fwrite(handle, "%0d map_tready %h\n", $time, map_tready);
  always @(ring_clk) $fwrite(handle, "%0d ring_clk %h\n", $time, ring_clk);
  always @(ring_rst_n) $fwrite(handle, "%0d ring_rst_n %h\n", $time, ring_rst_n);
  always @(ring_si) $fwrite(handle, "%0d ring_si %h\n", $time, ring_si);
  always @(ring_shift) $fwrite(handle, "%0d ring_shift %h\n", $time, ring_shift);
  always @(ring_capture) $fwrite(handle, "%0d ring_capture %h\n", $time, ring_capture);
  always @(ring_update) $fwrite(handle, "%0d ring_update %h\n", $time, ring_update);
  always @(scan_en) $fwrite(handle, "%0d scan_en %h\n", $time, scan_en);
  always @(test_mode) $fwrite(handle, "%0d test_mode %h\n", $time, test_mode);
  always @(scan_in) $fwrite(handle, "%0d scan_in %h\n", $time, scan_in);

  // Outputs
  always @(sample_out_strobe) $fwrite(handle, "%0d sample_out_strobe %h\n", $time, sample_out_strobe);
  always @(sample_out_i) $fwrite(handle, "%0d sample_out_i %h\n", $time, sample_out_i);
  always @(sample_out_q) $fwrite(handle, "%0d sample_out_q %h\n", $time, sample_out_q);
  always @(steer_ready) $fwrite(handle, "%0d steer_ready %h\n", $time, steer_ready);
  always @(map_tdata) $fwrite(handle, "%0d map_tdata %h\n", $time, map_tdata);
  always @(map_tvalid) $fwrite(handle, "%0d map_tvalid %h\n", $time, map_tvalid);
  always @(map_tlast) $fwrite(handle, "%0d map_tlast %h\n", $time, map_tlast);
  always @(ring_so) $fwrite(handle, "%0d ring_so %h\n", $time, ring_so);
  always @(scan_out) $fwrite(handle, "%0d scan_out %h\n", $time, scan_out);

  final $fclose(handle);

endmodule

bind ddm_top flat_power_recorder recorder (.*);
