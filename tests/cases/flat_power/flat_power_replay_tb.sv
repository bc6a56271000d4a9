// ----------------------------------------------------------------------------
// flat_power_replay_tb.sv : block stimulus replayed from a port record
// ----------------------------------------------------------------------------

`timescale 1ps/1ps

module flat_power_replay_tb;

  logic        clk               = 1'b0;
  logic        rst_n             = 1'b0;
  logic        sample_in_strobe  = 1'b0;
  logic [1:0]  sample_in_i       = '0;
  logic [1:0]  sample_in_q       = '0;
  logic        steer_valid       = 1'b0;
  logic [31:0] steer_data        = '0;
  logic        map_tready        = 1'b0;
  logic        ring_clk          = 1'b0;
  logic        ring_rst_n        = 1'b0;
  logic        ring_si           = 1'b0;
  logic        ring_shift        = 1'b0;
  logic        ring_capture      = 1'b0;
  logic        ring_update       = 1'b0;
  logic        scan_en           = 1'b0;
  logic        test_mode         = 1'b0;
  logic [8:0]  scan_in           = '0;

  ddm_top dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .sample_in_strobe  (sample_in_strobe),
    .sample_in_i       (sample_in_i),
    .sample_in_q       (sample_in_q),
    .sample_out_strobe (),
    .sample_out_i      (),
    .sample_out_q      (),
    .steer_valid       (steer_valid),
    .steer_data        (steer_data),
    .steer_ready       (),
    .map_tdata         (),
    .map_tvalid        (),
    .map_tlast         (),
    .map_tready        (map_tready),
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_rst_n),
    .ring_si           (ring_si),
    .ring_shift        (ring_shift),
    .ring_capture      (ring_capture),
    .ring_update       (ring_update),
    .ring_so           (),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in),
    .scan_out          ()
  );

  // Clocks change at their recorded time. Every other input changes 1 ps
  // later, as the recording bench's nonblocking updates came after the edge.
  initial begin
    string       path;
    int          handle;
    longint      time_ps;
    string       name;
    logic [31:0] value;
    int          changes;

    if (!$value$plusargs("record=%s", path)) path = "ports.txt";
    handle = $fopen(path, "r");
    if (handle == 0) $fatal(1, "no port record %s", path);
    changes = 0;
    while ($fscanf(handle, "%d %s %h\n", time_ps, name, value) == 3) begin
      if (name == "clk" || name == "ring_clk") begin
        if (time_ps > $time) #(time_ps - $time);
      end else begin
        if (time_ps + 1 > $time) #(time_ps + 1 - $time);
      end
      case (name)
        "clk":              clk              = value[0];
        "ring_clk":         ring_clk         = value[0];
        "rst_n":            rst_n            = value[0];
        "sample_in_strobe": sample_in_strobe = value[0];
        "sample_in_i":      sample_in_i      = value[1:0];
        "sample_in_q":      sample_in_q      = value[1:0];
        "steer_valid":      steer_valid      = value[0];
        "steer_data":       steer_data       = value;
        "map_tready":       map_tready       = value[0];
        "ring_rst_n":       ring_rst_n       = value[0];
        "ring_si":          ring_si          = value[0];
        "ring_shift":       ring_shift       = value[0];
        "ring_capture":     ring_capture     = value[0];
        "ring_update":      ring_update      = value[0];
        "scan_en":          scan_en          = value[0];
        "test_mode":        test_mode        = value[0];
        "scan_in":          scan_in          = value[8:0];
        default:            ;
      endcase
      changes++;
    end
    $fclose(handle);
    #10000;
    $display("replayed %0d port changes", changes);
    $finish;
  end

endmodule
