// ----------------------------------------------------------------------------
// four_state_status_tb.sv : first status read after power-up reads 0
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module four_state_status_tb;
  import ddm_pkg::*;

  localparam int  RESET_CYCLES   = 16;
  localparam int  RING_RESET     = 4;
  localparam real RING_PERIOD    = 40.0;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  logic clk      = 1'b0;
  logic ring_clk = 1'b0;

  initial begin
    #1;
    forever #4.07295 clk = ~clk;
  end

  initial begin
    #13.717;
    forever #20.0 ring_clk = ~ring_clk;
  end

  // ==========================================================================
  // Design, both resets asserted at power-up
  // ==========================================================================

  logic        rst_n            = 1'b0;
  logic        ring_rst_n       = 1'b0;
  logic        sample_in_strobe = 1'bx;
  logic [1:0]  sample_in_i      = 2'bxx;
  logic [1:0]  sample_in_q      = 2'bxx;
  logic        steer_valid      = 1'bx;
  logic [31:0] steer_data       = 'x;
  logic        map_tready       = 1'bx;
  logic        ring_si          = 1'b0;
  logic        ring_shift       = 1'b0;
  logic        ring_capture     = 1'b0;
  logic        ring_update      = 1'b0;

  wire         sample_out_strobe;
  wire  [1:0]  sample_out_i;
  wire  [1:0]  sample_out_q;
  wire         steer_ready;
  wire  [31:0] map_tdata;
  wire         map_tvalid;
  wire         map_tlast;
  wire         ring_so;
  wire  [8:0]  scan_out;

  ddm_top dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .sample_in_strobe  (sample_in_strobe),
    .sample_in_i       (sample_in_i),
    .sample_in_q       (sample_in_q),
    .sample_out_strobe (sample_out_strobe),
    .sample_out_i      (sample_out_i),
    .sample_out_q      (sample_out_q),
    .steer_valid       (steer_valid),
    .steer_data        (steer_data),
    .steer_ready       (steer_ready),
    .map_tdata         (map_tdata),
    .map_tvalid        (map_tvalid),
    .map_tlast         (map_tlast),
    .map_tready        (map_tready),
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_rst_n),
    .ring_si           (ring_si),
    .ring_shift        (ring_shift),
    .ring_capture      (ring_capture),
    .ring_update       (ring_update),
    .ring_so           (ring_so),
    .scan_en           (1'b0),
    .test_mode         (1'b0),
    .scan_in           (9'd0),
    .scan_out          (scan_out)
  );

  // ==========================================================================
  // Compute inputs
  // ==========================================================================

  // Samples are driven from the first cycle, so the reset sees driven
  // inputs. The steering link and the sink stay unknown through the reset.
  int unsigned strobe_wait = 0;

  always @(posedge clk) begin
    strobe_wait = (strobe_wait == 0) ? 5 : strobe_wait - 1;
    sample_in_strobe <= (strobe_wait == 0);
    sample_in_i      <= $urandom;
    sample_in_q      <= $urandom;
    if (rst_n === 1'b1) begin
      steer_valid <= ($urandom % 97) == 0;
      steer_data  <= $urandom;
      map_tready  <= ($urandom % 4) != 0;
    end
  end

  // ==========================================================================
  // Power-up sequence
  // ==========================================================================

  string order;
  real   gap_ns;
  real   capture_ns;
  real   compute_release;
  real   ring_release;
  real   capture_time;
  real   ring_edge = 0.0;

  always @(posedge ring_clk) ring_edge = $realtime;

  // The second reset rises at least gap_ns after the first, placed so that
  // the capture edge falls exactly capture_ns after it. The two clocks are
  // asynchronous, so any phase of either release is legal.
  task automatic capture_after(input real first_release);
    real capture_at;
    capture_at = ring_edge + RING_PERIOD * $ceil((first_release + gap_ns + capture_ns - ring_edge) / RING_PERIOD);
    #(capture_at - capture_ns - $realtime);
    if (order == "compute_first") begin
      ring_rst_n   = 1'b1;
      ring_release = $realtime;
    end else begin
      rst_n           = 1'b1;
      compute_release = $realtime;
    end

    #(capture_at - RING_PERIOD + 1.0 - $realtime);
    ring_capture = 1'b1;
    @(posedge ring_clk);
    capture_time = $realtime;
    #1;
    ring_capture = 1'b0;
  endtask

  // Compute released first, at the minimum length
  task automatic compute_first();
    repeat (RESET_CYCLES) @(posedge clk);
    rst_n <= 1'b1;
    compute_release = $realtime;
    capture_after(compute_release);
  endtask

  // Ring released first, at the minimum length
  task automatic ring_first();
    repeat (RING_RESET) @(posedge ring_clk);
    #1;
    ring_rst_n   = 1'b1;
    ring_release = $realtime;
    capture_after(ring_release);
  endtask

  // First load of the ring's status copy after the ring release. It is only
  // reported, so that the log shows whether the capture followed it.
  real handshake_time = -1.0;

  initial begin
    wait (ring_rst_n === 1'b1);
    @(posedge dut.u_control.u_ring.status_ack);
    handshake_time = $realtime;
  end

  // ==========================================================================
  // Status read and check
  // ==========================================================================

  logic [STATUS_BITS-1:0] status;

  // Bit b is on ring_so from the capture until shift b + 1
  task automatic read_status();
    ring_shift = 1'b1;
    for (int b = 0; b < STATUS_BITS; b++) begin
      @(negedge ring_clk);
      status[b] = ring_so;
      @(posedge ring_clk);
    end
    #1;
    ring_shift = 1'b0;
  endtask

  initial begin
    int unknown;
    int ones;
    if (!$value$plusargs("order=%s", order)) order = "compute_first";
    if (!$value$plusargs("gap_ns=%f", gap_ns)) gap_ns = 2000.0;
    if (!$value$plusargs("capture_ns=%f", capture_ns)) capture_ns = 200.0;

    if (order == "compute_first") begin
      compute_first();
    end else if (order == "ring_first") begin
      ring_first();
    end else begin
      $display("FAIL unknown order %s", order);
      $display("0 passed, 1 failed");
      $finish;
    end
    read_status();

    $display("rst_n rose at %0.3f us, ring_rst_n at %0.3f us", compute_release / 1000.0, ring_release / 1000.0);
    $display("capture sampled at %0.3f us: %0.3f us after ring_rst_n (ring_clk edge %0d), %0.3f us after rst_n",
             capture_time / 1000.0, (capture_time - ring_release) / 1000.0,
             $rtoi($ceil((capture_time - ring_release) / RING_PERIOD - 0.001)),
             (capture_time - compute_release) / 1000.0);
    if (handshake_time >= 0.0 && handshake_time < capture_time) begin
      $display("first status handshake at %0.3f us, before the capture", handshake_time / 1000.0);
    end else begin
      $display("no status handshake before the capture");
    end
    $display("status read: missed %h, overflow %h, maps %h, tracking %b",
             status[15:0], status[31:16], status[47:32], status[48]);

    unknown = 0;
    ones    = 0;
    for (int b = 0; b < STATUS_BITS; b++) begin
      if (status[b] === 1'b1) ones++;
      else if (status[b] !== 1'b0) unknown++;
    end
    if (unknown == 0 && ones == 0) begin
      $display("status bits 0 to %0d all 0", STATUS_BITS - 1);
      $display("1 passed, 0 failed");
    end else begin
      $display("FAIL status: %0d bits unknown, %0d bits 1, of %0d", unknown, ones, STATUS_BITS);
      $display("0 passed, 1 failed");
    end
    $finish;
  end

endmodule
