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

  // --------------------------------------------------------------------------
  // Control: input register, timer, code, steering and ring
  // --------------------------------------------------------------------------

  logic               compute_rst_n;
  logic               chain_strobe;
  logic [1:0]         chain_i;
  logic [1:0]         chain_q;
  logic               chain_code;
  logic               chain_dump;
  logic               chain_epoch;
  logic               chain_steer_valid;
  logic [31:0]        chain_steer_data;
  logic [COUNT_W-1:0] map_count_setting;
  logic [SHIFT_W-1:0] map_shift_setting;
  logic [15:0]        overflow_count;
  logic [15:0]        map_count;

  ddm_control u_control (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_rst_n),
    .ring_si           (ring_si),
    .ring_shift        (ring_shift),
    .ring_capture      (ring_capture),
    .ring_update       (ring_update),
    .ring_so           (ring_so),
    .sample_in_strobe  (sample_in_strobe),
    .sample_in_i       (sample_in_i),
    .sample_in_q       (sample_in_q),
    .steer_valid       (steer_valid),
    .steer_data        (steer_data),
    .steer_ready       (steer_ready),
    .chain_strobe      (chain_strobe),
    .chain_i           (chain_i),
    .chain_q           (chain_q),
    .chain_code        (chain_code),
    .chain_dump        (chain_dump),
    .chain_epoch       (chain_epoch),
    .chain_steer_valid (chain_steer_valid),
    .chain_steer_data  (chain_steer_data),
    .compute_rst_n     (compute_rst_n),
    .map_count_setting (map_count_setting),
    .map_shift_setting (map_shift_setting),
    .overflow_count    (overflow_count),
    .map_count         (map_count)
  );

  // --------------------------------------------------------------------------
  // Tiles, west to east
  // --------------------------------------------------------------------------

  // Index 0 is the chain into tile 0, index t + 1 the chain out of tile t
  logic [TILES:0]                  link_strobe;
  logic [TILES:0][1:0]             link_i;
  logic [TILES:0][1:0]             link_q;
  logic [TILES:0]                  link_code;
  logic [TILES:0]                  link_dump;
  logic [TILES:0]                  link_epoch;
  logic [TILES:0]                  link_steer_valid;
  logic [TILES:0][31:0]            link_steer_data;
  logic [TILES:0][7:0]             link_scan;

  logic [TILES-1:0]                drain_valid;
  logic [TILES-1:0]                drain_epoch;
  logic [TILES-1:0][PARTIAL_W-1:0] drain_i;
  logic [TILES-1:0][PARTIAL_W-1:0] drain_q;

  assign link_strobe[0]      = chain_strobe;
  assign link_i[0]           = chain_i;
  assign link_q[0]           = chain_q;
  assign link_code[0]        = chain_code;
  assign link_dump[0]        = chain_dump;
  assign link_epoch[0]       = chain_epoch;
  assign link_steer_valid[0] = chain_steer_valid;
  assign link_steer_data[0]  = chain_steer_data;
  assign link_scan[0]        = scan_in[7:0];

  ddm_tile u_tile0 (
    .clk              (clk),
    .rst_n            (compute_rst_n),
    .west_strobe      (link_strobe[0]),
    .west_i           (link_i[0]),
    .west_q           (link_q[0]),
    .west_code        (link_code[0]),
    .west_dump        (link_dump[0]),
    .west_epoch       (link_epoch[0]),
    .west_steer_valid (link_steer_valid[0]),
    .west_steer_data  (link_steer_data[0]),
    .east_strobe      (link_strobe[1]),
    .east_i           (link_i[1]),
    .east_q           (link_q[1]),
    .east_code        (link_code[1]),
    .east_dump        (link_dump[1]),
    .east_epoch       (link_epoch[1]),
    .east_steer_valid (link_steer_valid[1]),
    .east_steer_data  (link_steer_data[1]),
    .drain_valid      (drain_valid[0]),
    .drain_epoch      (drain_epoch[0]),
    .drain_i          (drain_i[0]),
    .drain_q          (drain_q[0]),
    .scan_en          (scan_en),
    .scan_in          (link_scan[0]),
    .scan_out         (link_scan[1])
  );

  ddm_tile u_tile1 (
    .clk              (clk),
    .rst_n            (compute_rst_n),
    .west_strobe      (link_strobe[1]),
    .west_i           (link_i[1]),
    .west_q           (link_q[1]),
    .west_code        (link_code[1]),
    .west_dump        (link_dump[1]),
    .west_epoch       (link_epoch[1]),
    .west_steer_valid (link_steer_valid[1]),
    .west_steer_data  (link_steer_data[1]),
    .east_strobe      (link_strobe[2]),
    .east_i           (link_i[2]),
    .east_q           (link_q[2]),
    .east_code        (link_code[2]),
    .east_dump        (link_dump[2]),
    .east_epoch       (link_epoch[2]),
    .east_steer_valid (link_steer_valid[2]),
    .east_steer_data  (link_steer_data[2]),
    .drain_valid      (drain_valid[1]),
    .drain_epoch      (drain_epoch[1]),
    .drain_i          (drain_i[1]),
    .drain_q          (drain_q[1]),
    .scan_en          (scan_en),
    .scan_in          (link_scan[1]),
    .scan_out         (link_scan[2])
  );

  ddm_tile u_tile2 (
    .clk              (clk),
    .rst_n            (compute_rst_n),
    .west_strobe      (link_strobe[2]),
    .west_i           (link_i[2]),
    .west_q           (link_q[2]),
    .west_code        (link_code[2]),
    .west_dump        (link_dump[2]),
    .west_epoch       (link_epoch[2]),
    .west_steer_valid (link_steer_valid[2]),
    .west_steer_data  (link_steer_data[2]),
    .east_strobe      (link_strobe[3]),
    .east_i           (link_i[3]),
    .east_q           (link_q[3]),
    .east_code        (link_code[3]),
    .east_dump        (link_dump[3]),
    .east_epoch       (link_epoch[3]),
    .east_steer_valid (link_steer_valid[3]),
    .east_steer_data  (link_steer_data[3]),
    .drain_valid      (drain_valid[2]),
    .drain_epoch      (drain_epoch[2]),
    .drain_i          (drain_i[2]),
    .drain_q          (drain_q[2]),
    .scan_en          (scan_en),
    .scan_in          (link_scan[2]),
    .scan_out         (link_scan[3])
  );

  ddm_tile u_tile3 (
    .clk              (clk),
    .rst_n            (compute_rst_n),
    .west_strobe      (link_strobe[3]),
    .west_i           (link_i[3]),
    .west_q           (link_q[3]),
    .west_code        (link_code[3]),
    .west_dump        (link_dump[3]),
    .west_epoch       (link_epoch[3]),
    .west_steer_valid (link_steer_valid[3]),
    .west_steer_data  (link_steer_data[3]),
    .east_strobe      (link_strobe[4]),
    .east_i           (link_i[4]),
    .east_q           (link_q[4]),
    .east_code        (link_code[4]),
    .east_dump        (link_dump[4]),
    .east_epoch       (link_epoch[4]),
    .east_steer_valid (link_steer_valid[4]),
    .east_steer_data  (link_steer_data[4]),
    .drain_valid      (drain_valid[3]),
    .drain_epoch      (drain_epoch[3]),
    .drain_i          (drain_i[3]),
    .drain_q          (drain_q[3]),
    .scan_en          (scan_en),
    .scan_in          (link_scan[3]),
    .scan_out         (link_scan[4])
  );

  // Top segments of the scan chains are stitched in by the flow
  assign scan_out[7:0] = link_scan[TILES];
  assign scan_out[8]   = 1'b0;

  // Tile 3's code, markers and word chain end at the east edge, and scan
  // chain 8 exists only after stitching
  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_east;
  assign unused_east = &{1'b0, link_code[TILES], link_dump[TILES], link_epoch[TILES], link_steer_valid[TILES], link_steer_data[TILES], scan_in[8]};
  /* verilator lint_on UNUSEDSIGNAL */

  // --------------------------------------------------------------------------
  // Sample output register
  // --------------------------------------------------------------------------

  // No reset, so the pass-through keeps its ten cycles through a compute reset
  always_ff @(posedge clk) begin
    sample_out_strobe <= link_strobe[TILES];
    sample_out_i      <= link_i[TILES];
    sample_out_q      <= link_q[TILES];
  end

  // --------------------------------------------------------------------------
  // Coherent integrator slices and their SRAMs
  // --------------------------------------------------------------------------

  logic [TILES-1:0]                 slice_busy;
  logic [TILES-1:0]                 slice_opened;
  logic [TILES-1:0]                 slice_finished_valid;
  logic [TILES-1:0]                 slice_read;
  logic [6:0]                       slice_cell;
  logic [TILES-1:0]                 sram_write_en;
  logic [TILES-1:0][7:0]            sram_write_addr;
  logic [TILES-1:0][31:0]           sram_write_data_i;
  logic [TILES-1:0][31:0]           sram_write_data_q;
  logic [TILES-1:0]                 sram_read_en;
  logic [TILES-1:0][7:0]            sram_read_addr;
  logic [TILES-1:0][31:0]           sram_read_data_i;
  logic [TILES-1:0][31:0]           sram_read_data_q;
  logic [TILES-1:0][COHERENT_W-1:0] coherent_i;
  logic [TILES-1:0][COHERENT_W-1:0] coherent_q;

  // Bits 31:24 of a stored sum only repeat its sign
  for (genvar t = 0; t < TILES; t++) begin : gen_coherent
    assign coherent_i[t] = sram_read_data_i[t][COHERENT_W-1:0];
    assign coherent_q[t] = sram_read_data_q[t][COHERENT_W-1:0];
  end

  ddm_slice u_slice0 (
    .clk               (clk),
    .rst_n             (compute_rst_n),
    .drain_valid       (drain_valid[0]),
    .drain_epoch       (drain_epoch[0]),
    .drain_i           (drain_i[0]),
    .drain_q           (drain_q[0]),
    .detector_read     (slice_read[0]),
    .detector_cell     (slice_cell),
    .busy              (slice_busy[0]),
    .opened            (slice_opened[0]),
    .finished_valid    (slice_finished_valid[0]),
    .sram_write_en     (sram_write_en[0]),
    .sram_write_addr   (sram_write_addr[0]),
    .sram_write_data_i (sram_write_data_i[0]),
    .sram_write_data_q (sram_write_data_q[0]),
    .sram_read_en      (sram_read_en[0]),
    .sram_read_addr    (sram_read_addr[0]),
    .sram_read_data_i  (coherent_i[0]),
    .sram_read_data_q  (coherent_q[0])
  );

  ddm_sram_2p u_sram_i0 (
    .clk        (clk),
    .write_en   (sram_write_en[0]),
    .write_addr (sram_write_addr[0]),
    .write_data (sram_write_data_i[0]),
    .read_en    (sram_read_en[0]),
    .read_addr  (sram_read_addr[0]),
    .read_data  (sram_read_data_i[0])
  );

  ddm_sram_2p u_sram_q0 (
    .clk        (clk),
    .write_en   (sram_write_en[0]),
    .write_addr (sram_write_addr[0]),
    .write_data (sram_write_data_q[0]),
    .read_en    (sram_read_en[0]),
    .read_addr  (sram_read_addr[0]),
    .read_data  (sram_read_data_q[0])
  );

  ddm_slice u_slice1 (
    .clk               (clk),
    .rst_n             (compute_rst_n),
    .drain_valid       (drain_valid[1]),
    .drain_epoch       (drain_epoch[1]),
    .drain_i           (drain_i[1]),
    .drain_q           (drain_q[1]),
    .detector_read     (slice_read[1]),
    .detector_cell     (slice_cell),
    .busy              (slice_busy[1]),
    .opened            (slice_opened[1]),
    .finished_valid    (slice_finished_valid[1]),
    .sram_write_en     (sram_write_en[1]),
    .sram_write_addr   (sram_write_addr[1]),
    .sram_write_data_i (sram_write_data_i[1]),
    .sram_write_data_q (sram_write_data_q[1]),
    .sram_read_en      (sram_read_en[1]),
    .sram_read_addr    (sram_read_addr[1]),
    .sram_read_data_i  (coherent_i[1]),
    .sram_read_data_q  (coherent_q[1])
  );

  ddm_sram_2p u_sram_i1 (
    .clk        (clk),
    .write_en   (sram_write_en[1]),
    .write_addr (sram_write_addr[1]),
    .write_data (sram_write_data_i[1]),
    .read_en    (sram_read_en[1]),
    .read_addr  (sram_read_addr[1]),
    .read_data  (sram_read_data_i[1])
  );

  ddm_sram_2p u_sram_q1 (
    .clk        (clk),
    .write_en   (sram_write_en[1]),
    .write_addr (sram_write_addr[1]),
    .write_data (sram_write_data_q[1]),
    .read_en    (sram_read_en[1]),
    .read_addr  (sram_read_addr[1]),
    .read_data  (sram_read_data_q[1])
  );

  ddm_slice u_slice2 (
    .clk               (clk),
    .rst_n             (compute_rst_n),
    .drain_valid       (drain_valid[2]),
    .drain_epoch       (drain_epoch[2]),
    .drain_i           (drain_i[2]),
    .drain_q           (drain_q[2]),
    .detector_read     (slice_read[2]),
    .detector_cell     (slice_cell),
    .busy              (slice_busy[2]),
    .opened            (slice_opened[2]),
    .finished_valid    (slice_finished_valid[2]),
    .sram_write_en     (sram_write_en[2]),
    .sram_write_addr   (sram_write_addr[2]),
    .sram_write_data_i (sram_write_data_i[2]),
    .sram_write_data_q (sram_write_data_q[2]),
    .sram_read_en      (sram_read_en[2]),
    .sram_read_addr    (sram_read_addr[2]),
    .sram_read_data_i  (coherent_i[2]),
    .sram_read_data_q  (coherent_q[2])
  );

  ddm_sram_2p u_sram_i2 (
    .clk        (clk),
    .write_en   (sram_write_en[2]),
    .write_addr (sram_write_addr[2]),
    .write_data (sram_write_data_i[2]),
    .read_en    (sram_read_en[2]),
    .read_addr  (sram_read_addr[2]),
    .read_data  (sram_read_data_i[2])
  );

  ddm_sram_2p u_sram_q2 (
    .clk        (clk),
    .write_en   (sram_write_en[2]),
    .write_addr (sram_write_addr[2]),
    .write_data (sram_write_data_q[2]),
    .read_en    (sram_read_en[2]),
    .read_addr  (sram_read_addr[2]),
    .read_data  (sram_read_data_q[2])
  );

  ddm_slice u_slice3 (
    .clk               (clk),
    .rst_n             (compute_rst_n),
    .drain_valid       (drain_valid[3]),
    .drain_epoch       (drain_epoch[3]),
    .drain_i           (drain_i[3]),
    .drain_q           (drain_q[3]),
    .detector_read     (slice_read[3]),
    .detector_cell     (slice_cell),
    .busy              (slice_busy[3]),
    .opened            (slice_opened[3]),
    .finished_valid    (slice_finished_valid[3]),
    .sram_write_en     (sram_write_en[3]),
    .sram_write_addr   (sram_write_addr[3]),
    .sram_write_data_i (sram_write_data_i[3]),
    .sram_write_data_q (sram_write_data_q[3]),
    .sram_read_en      (sram_read_en[3]),
    .sram_read_addr    (sram_read_addr[3]),
    .sram_read_data_i  (coherent_i[3]),
    .sram_read_data_q  (coherent_q[3])
  );

  ddm_sram_2p u_sram_i3 (
    .clk        (clk),
    .write_en   (sram_write_en[3]),
    .write_addr (sram_write_addr[3]),
    .write_data (sram_write_data_i[3]),
    .read_en    (sram_read_en[3]),
    .read_addr  (sram_read_addr[3]),
    .read_data  (sram_read_data_i[3])
  );

  ddm_sram_2p u_sram_q3 (
    .clk        (clk),
    .write_en   (sram_write_en[3]),
    .write_addr (sram_write_addr[3]),
    .write_data (sram_write_data_q[3]),
    .read_en    (sram_read_en[3]),
    .read_addr  (sram_read_addr[3]),
    .read_data  (sram_read_data_q[3])
  );

  // --------------------------------------------------------------------------
  // Power detector
  // --------------------------------------------------------------------------

  logic        fill_select;
  logic        detector_enable;
  logic        detector_write_en;
  logic [7:0]  detector_addr;
  logic [63:0] detector_write_data;
  logic [63:0] detector_read_data;
  logic        stream_busy;
  logic        stream_start;

  ddm_detector u_detector (
    .clk                  (clk),
    .rst_n                (compute_rst_n),
    .scan_en              (scan_en),
    .map_count_setting    (map_count_setting),
    .map_shift_setting    (map_shift_setting),
    .slice_busy           (slice_busy),
    .slice_opened         (slice_opened),
    .slice_finished_valid (slice_finished_valid),
    .slice_read           (slice_read),
    .slice_cell           (slice_cell),
    .coherent_i           (coherent_i),
    .coherent_q           (coherent_q),
    .fill_select          (fill_select),
    .power_enable         (detector_enable),
    .power_write_en       (detector_write_en),
    .power_addr           (detector_addr),
    .power_write_data     (detector_write_data),
    .power_read_data      (detector_read_data),
    .stream_busy          (stream_busy),
    .stream_start         (stream_start),
    .overflow_count       (overflow_count),
    .map_count            (map_count)
  );

  // --------------------------------------------------------------------------
  // Map stream
  // --------------------------------------------------------------------------

  logic        stream_select;
  logic        stream_read;
  logic [7:0]  stream_addr;
  logic [63:0] stream_read_data;

  ddm_map_stream u_stream (
    .clk            (clk),
    .rst_n          (compute_rst_n),
    .scan_en        (scan_en),
    .start          (stream_start),
    .start_select   (~fill_select),
    .busy           (stream_busy),
    .sram_select    (stream_select),
    .sram_read      (stream_read),
    .sram_addr      (stream_addr),
    .sram_read_data (stream_read_data),
    .map_tdata      (map_tdata),
    .map_tvalid     (map_tvalid),
    .map_tlast      (map_tlast),
    .map_tready     (map_tready)
  );

  // --------------------------------------------------------------------------
  // Power SRAMs, ping-pong
  // --------------------------------------------------------------------------

  // The detector owns the SRAM that fill_select names, and the stream the one
  // it took at its start. The swap happens only while the stream is idle.
  logic [1:0]       power_enable;
  logic [1:0]       power_write_en;
  logic [1:0][7:0]  power_addr;
  logic [1:0][63:0] power_write_data;
  logic [1:0][63:0] power_read_data;

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      power_write_data[m] = detector_write_data;
      if (fill_select == 1'(m)) begin
        power_enable[m]   = detector_enable;
        power_write_en[m] = detector_write_en;
        power_addr[m]     = detector_addr;
      end else begin
        power_enable[m]   = stream_read && (stream_select == 1'(m));
        power_write_en[m] = 1'b0;
        power_addr[m]     = stream_addr;
      end
    end
  end

  assign detector_read_data = power_read_data[fill_select];
  assign stream_read_data   = power_read_data[stream_select];

  ddm_sram_1p u_sram_power0 (
    .clk        (clk),
    .enable     (power_enable[0]),
    .write_en   (power_write_en[0]),
    .addr       (power_addr[0]),
    .write_data (power_write_data[0]),
    .read_data  (power_read_data[0])
  );

  ddm_sram_1p u_sram_power1 (
    .clk        (clk),
    .enable     (power_enable[1]),
    .write_en   (power_write_en[1]),
    .addr       (power_addr[1]),
    .write_data (power_write_data[1]),
    .read_data  (power_read_data[1])
  );

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  // Checked only out of reset, so unknown power-up state is not reported
  /* verilator lint_off SYNCASYNCNET */
  always_ff @(posedge clk) begin
    if (compute_rst_n && detector_enable && stream_read) begin
      assert (fill_select != stream_select)
        else $error("ddm_top: detector and stream access power SRAM %0d in one cycle", stream_select);
    end
  end
  /* verilator lint_on SYNCASYNCNET */

endmodule
