// ----------------------------------------------------------------------------
// flat_power_shift_tb.sv : scan shift activity of the block for power
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module flat_power_shift_tb;

  localparam int CHAINS = 9;

  // Both clocks at the 25 MHz shift rate
  logic clk = 1'b1;
  always #20 clk = ~clk;

  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  int                cycle = 0;

  ddm_top dut (
    .clk               (clk),
    .rst_n             (1'b1),
    .sample_in_strobe  (1'b0),
    .sample_in_i       (2'b00),
    .sample_in_q       (2'b00),
    .sample_out_strobe (),
    .sample_out_i      (),
    .sample_out_q      (),
    .steer_valid       (1'b0),
    .steer_data        (32'd0),
    .steer_ready       (),
    .map_tdata         (),
    .map_tvalid        (),
    .map_tlast         (),
    .map_tready        (1'b0),
    .ring_clk          (clk),
    .ring_rst_n        (1'b1),
    .ring_si           (1'b0),
    .ring_shift        (1'b0),
    .ring_capture      (1'b0),
    .ring_update       (1'b0),
    .ring_so           (),
    .scan_en           (1'b1),
    .test_mode         (1'b1),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // Random bits into every chain, one a cycle, changed at the falling edge
  always @(negedge clk) begin
    cycle   <= cycle + 1;
    scan_in <= CHAINS'($urandom);
  end

  // Stop once the window that the simulation driver records has passed
  int unsigned stop_cycle;

  initial begin
    if (!$value$plusargs("stop_cycle=%d", stop_cycle)) stop_cycle = 5000;
    wait (cycle >= stop_cycle);
    $display("shift cycles %0d", cycle);
    $finish;
  end

endmodule
