// ----------------------------------------------------------------------------
// ddm_top_stop_tb.sv : correlator block with long stops of the sample stream
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module ddm_top_stop_tb;
  import ddm_pkg::*;

  // ==========================================================================
  // Case data
  // ==========================================================================

  localparam int MAX_SAMPLES    = 1 << 16;
  localparam int MAX_RING_WORDS = 64;
  localparam int MAX_EVENTS     = 256;
  localparam int MAX_MAPS       = 128;
  localparam int MAX_STATUS     = 64;
  localparam int MAX_STOPS      = 64;
  localparam int PASS_DEPTH     = 16;
  localparam int PASS_LATENCY   = 10;

  // Event kinds
  localparam logic [7:0] EV_END      = 8'h00;
  localparam logic [7:0] EV_RESIDUAL = 8'h01;
  localparam logic [7:0] EV_RESET    = 8'h02;
  localparam logic [7:0] EV_TREADY   = 8'h03;
  localparam logic [7:0] EV_SCAN     = 8'h04;
  localparam logic [7:0] EV_SHIFT    = 8'h10;
  localparam logic [7:0] EV_UPDATE   = 8'h11;
  localparam logic [7:0] EV_RING_RST = 8'h12;
  localparam logic [7:0] EV_RING_END = 8'h1f;

  // Event flags
  localparam int FLAG_AFTER_UPDATE  = 0;
  localparam int FLAG_STEER_AFTER   = 1;
  localparam int FLAG_CAPTURE       = 2;
  localparam int FLAG_CAPTURE_SHIFT = 3;
  localparam int FLAG_RELATIVE      = 4;
  localparam int FLAG_STATUS_ONLY   = 5;
  localparam int FLAG_CLOCKED       = 6;

  // Map information flags
  localparam int MAP_REQUIRED = 0;
  localparam int MAP_HAS_ALT  = 1;
  localparam int MAP_LAST     = 15;

  // Stop flags
  localparam int STOP_QUIET    = 0;
  localparam int STOP_MAP_DONE = 1;
  localparam int STOP_LAST     = 15;

  // Event word: kind, flags, offset, length, param, value, sample
  typedef struct packed {
    logic [7:0]  kind;
    logic [7:0]  flags;
    logic [15:0] offset;
    logic [31:0] length;
    logic [31:0] param;
    logic [31:0] value;
    logic [31:0] sample;
  } event_t;

  // Map information: segment, group, first and last sample, flags
  typedef struct packed {
    logic [15:0] segment;
    logic [15:0] group;
    logic [31:0] first_sample;
    logic [31:0] last_sample;
    logic [15:0] flags;
  } map_info_t;

  // Stop: no strobe for cycles clk cycles beyond the gap before sample, and
  // with STOP_MAP_DONE the map of entry map streams completely in that time
  typedef struct packed {
    logic [15:0] flags;
    logic [15:0] map;
    logic [31:0] sample;
    logic [31:0] cycles;
  } stop_t;

  logic [7:0]           sample_mem   [MAX_SAMPLES];
  logic [RING_BITS-1:0] ring_mem     [MAX_RING_WORDS];
  logic [159:0]         clk_events   [MAX_EVENTS];
  logic [159:0]         ring_events  [MAX_EVENTS];
  logic [31:0]          map_mem      [MAX_MAPS * MAP_CELLS];
  logic [111:0]         map_info_mem [MAX_MAPS];
  map_info_t            map_info     [MAX_MAPS];
  logic [97:0]          status_mem   [MAX_STATUS];
  logic [95:0]          stop_mem     [MAX_STOPS];
  stop_t                stops        [MAX_STOPS];

  string test;
  string case_dir;
  real   period_ns;
  int    map_entries;
  bit    verbose;
  bit    scan_start;
  int    stop_entries;
  longint unsigned stop_total;

  initial begin
    if (!$value$plusargs("test=%s", test)) test = "workload";
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.1459;
    verbose = $test$plusargs("verbose");
    case_dir = {"tests/cases/stream_stop/", test};
    $readmemh({case_dir, "/samples.hex"}, sample_mem);
    $readmemh({case_dir, "/ring_words.hex"}, ring_mem);
    $readmemh({case_dir, "/clk_events.hex"}, clk_events);
    $readmemh({case_dir, "/ring_events.hex"}, ring_events);
    $readmemh({case_dir, "/maps.hex"}, map_mem);
    $readmemh({case_dir, "/map_info.hex"}, map_info_mem);
    for (int m = 0; m < MAX_MAPS; m++) map_info[m] = map_info_t'(map_info_mem[m]);
    $readmemh({case_dir, "/status.hex"}, status_mem);
    scan_start = clk_events[0][159:152] == EV_SCAN;
    map_entries = 0;
    while (map_entries < MAX_MAPS && !map_info[map_entries].flags[MAP_LAST]) map_entries++;
    if (map_entries == MAX_MAPS || $isunknown(map_info[map_entries].flags)) begin
      $display("ERROR case data %s missing or unterminated", case_dir);
      $display("BENCH FAIL");
      $finish;
    end

    // Stops
    $readmemh({case_dir, "/stops.hex"}, stop_mem);
    for (int s = 0; s < MAX_STOPS; s++) stops[s] = stop_t'(stop_mem[s]);
    stop_entries = 0;
    stop_total   = 0;
    while (stop_entries < MAX_STOPS && !stops[stop_entries].flags[STOP_LAST]) begin
      stop_total += stops[stop_entries].cycles;
      stop_entries++;
    end
    if (stop_entries == MAX_STOPS || $isunknown(stops[stop_entries].flags)) begin
      $display("ERROR stop table of %s missing or unterminated", case_dir);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // ==========================================================================
  // Clocks
  // ==========================================================================

  logic clk           = 1'b0;
  logic ring_clk_free = 1'b0;
  logic shifting      = 1'b0;
  wire  ring_clk;

  initial begin
    #1;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Ring clock starts at an odd phase and drifts against clk. A scan shift
  // clocks both domains with clk.
  initial begin
    #13.717;
    forever #20.0 ring_clk_free = ~ring_clk_free;
  end

  assign ring_clk = shifting ? clk : ring_clk_free;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic        rst_n        = 1'b0;
  logic        ring_rst_n   = 1'b0;
  logic        sample_in_strobe = 1'b0;
  logic [1:0]  sample_in_i  = 2'd0;
  logic [1:0]  sample_in_q  = 2'd0;
  logic        steer_valid  = 1'b0;
  logic [31:0] steer_data   = 32'd0;
  logic        map_tready   = 1'b1;
  logic        ring_si      = 1'b0;
  logic        ring_shift   = 1'b0;
  logic        ring_capture = 1'b0;
  logic        ring_update  = 1'b0;
  logic        scan_en      = 1'b0;
  logic        test_mode    = 1'b0;
  logic [8:0]  scan_in      = 9'd0;

  logic        sample_out_strobe;
  logic [1:0]  sample_out_i;
  logic [1:0]  sample_out_q;
  logic        steer_ready;
  logic [31:0] map_tdata;
  logic        map_tvalid;
  logic        map_tlast;
  logic        ring_so;
  logic [8:0]  scan_out;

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
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // ==========================================================================
  // Error reporting
  // ==========================================================================

  int errors = 0;
  int error_limit;
  longint unsigned cycle = 0;

  initial begin
    if (!$value$plusargs("error_limit=%d", error_limit)) error_limit = 30;
  end

  task automatic fail(input string message);
    errors++;
    if (errors <= error_limit) $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  // ==========================================================================
  // Run state shared by the clock and ring processes
  // ==========================================================================

  localparam int POWER_UP_RESET = 20;
  localparam int RELEASE_GAP    = 4;

  int unsigned     sample_index   = 0;     // file index of the next real strobe
  int unsigned     update_count   = 0;
  bit              ring_done      = 1'b0;
  bit              end_reached    = 1'b0;
  longint unsigned end_cycle      = 0;
  int unsigned     segment        = 0;
  bit              in_reset       = 1'b1;
  int unsigned     shift_cycles   = 0;
  bit              scan_reset     = 1'b0;
  longint unsigned release_cycle  = 0;
  longint unsigned strobe_cycle [MAX_SAMPLES];

  // ==========================================================================
  // Clock domain: strobes, residuals, resets and the sink
  // ==========================================================================

  int unsigned clk_event      = 0;
  bit          event_armed    = 1'b0;
  int unsigned event_countdown;
  int unsigned reset_left     = 0;
  int unsigned resume_index   = 0;
  bit          steer_after    = 1'b0;
  logic [31:0] steer_after_value;
  int unsigned strobe_wait    = 0;
  int unsigned tready_mode    = 0;
  int unsigned tready_percent = 256;
  bit          steer_offer    = 1'b0;

  // Stops
  int unsigned     stop_next      = 0;
  int              stop_current   = -1;
  longint unsigned stop_begin     = 0;
  longint unsigned stop_end       = 0;
  int unsigned     stops_done     = 0;

  function automatic bit event_due(input event_t ev);
    if (ev.flags[FLAG_AFTER_UPDATE]) return update_count >= ev.sample;
    return sample_index > ev.sample;
  endfunction

  // Pass-through history
  logic [4:0] pass_history [PASS_DEPTH];

  // Sink state
  int unsigned     map_slot       = 0;
  int unsigned     beat           = 0;
  int unsigned     map_segment    = 0;
  bit              match_main;
  bit              match_alt;
  int unsigned     maps_checked   = 0;
  int unsigned     maps_skipped   = 0;
  int              group_variant [MAX_MAPS];
  bit              held           = 1'b0;
  logic [32:0]     held_beat;
  bit              window_open    = 1'b0;
  longint unsigned window_cycles  = 0;
  longint unsigned window_samples = 0;
  longint unsigned window_first_cycle;
  int unsigned     window_first_sample;

  initial begin
    for (int g = 0; g < MAX_MAPS; g++) group_variant[g] = -1;
  end

  function automatic int unsigned next_slot(input int unsigned slot);
    return map_info[slot].flags[MAP_HAS_ALT] ? slot + 2 : slot + 1;
  endfunction

  // Pass-through: every cycle, in and out of reset
  task automatic check_pass_through();
    logic [4:0] expected;
    logic [4:0] observed;
    expected = pass_history[(cycle + PASS_DEPTH - PASS_LATENCY) % PASS_DEPTH];
    observed = {sample_out_strobe, sample_out_i, sample_out_q};
    if (cycle > shift_cycles + PASS_LATENCY && observed !== expected) begin
      fail($sformatf("pass-through: sample_out %b, sample_in %0d cycles earlier %b", observed, PASS_LATENCY, expected));
    end
    pass_history[cycle % PASS_DEPTH] = {sample_in_strobe, sample_in_i, sample_in_q};
    if (cycle > shift_cycles + PASS_LATENCY && $isunknown(sample_out_strobe)) fail("sample_out_strobe unknown");
  endtask

  // Outputs held by a reset, and known after it
  task automatic check_reset_outputs();
    if (in_reset && cycle > shift_cycles + 1) begin
      if (map_tvalid !== 1'b0) fail("map_tvalid not low during a compute reset");
      if (steer_ready !== 1'b0) fail("steer_ready not low during a compute reset");
    end else if (!in_reset && cycle > release_cycle + RELEASE_GAP) begin
      if ($isunknown({map_tdata, map_tvalid, map_tlast})) fail("map stream unknown after reset");
      if (steer_ready !== 1'b1) fail("steer_ready not high out of reset");
    end
  endtask

  // Map stream: AXI4-Stream rules and cells against the model
  task automatic check_map_stream();
    map_info_t info;
    int unsigned alt;
    logic [31:0] expected;

    // A reset drops a partial map and any map left in the old segment
    if (map_segment != segment) begin
      map_segment = segment;
      beat = 0;
      held = 1'b0;
      while (map_slot < map_entries && map_info[map_slot].segment < segment) begin
        if (map_info[map_slot].flags[MAP_REQUIRED]) fail($sformatf("map %0d lost at a reset", map_slot));
        maps_skipped++;
        map_slot = next_slot(map_slot);
      end
    end

    if (held) begin
      if (map_tvalid !== 1'b1) fail("map_tvalid fell before the beat was taken");
      else if ({map_tlast, map_tdata} !== held_beat) fail("map beat changed while not ready");
    end
    held      = map_tvalid === 1'b1 && map_tready === 1'b0 && !in_reset;
    held_beat = {map_tlast, map_tdata};

    // Nothing may be offered in a stop that ends before the map is drained
    if (stop_current >= 0 && stops[stop_current].flags[STOP_QUIET] && cycle > stop_begin + 1
        && !in_reset && map_tvalid !== 1'b0) begin
      fail($sformatf("map_tvalid %b in the stop before sample %0d", map_tvalid, stops[stop_current].sample));
    end

    if (map_tvalid !== 1'b1 || map_tready !== 1'b1 || in_reset) return;

    if (map_slot >= map_entries) begin
      if (beat == 0) fail($sformatf("unexpected map after %0d maps", maps_checked));
      beat = (beat + 1) % MAP_CELLS;
      return;
    end

    info     = map_info[map_slot];
    alt      = map_slot + 1;
    expected = map_mem[map_slot * MAP_CELLS + beat];
    if (beat == 0) begin
      match_main = 1'b1;
      match_alt  = info.flags[MAP_HAS_ALT];
      if (info.segment != segment) fail($sformatf("map %0d arrived after reset %0d, expected after %0d", map_slot, segment, info.segment));
    end
    if (map_tdata !== expected) begin
      if (match_main && !info.flags[MAP_HAS_ALT]) begin
        fail($sformatf("map %0d cell %0d (lag %0d bin %0d): got %0d, expected %0d",
                       map_slot, beat, beat / BINS, beat % BINS, map_tdata, expected));
      end
      match_main = 1'b0;
    end
    if (info.flags[MAP_HAS_ALT] && map_tdata !== map_mem[alt * MAP_CELLS + beat]) match_alt = 1'b0;
    if (map_tlast !== (beat == MAP_CELLS - 1)) fail($sformatf("map %0d beat %0d: map_tlast %b", map_slot, beat, map_tlast));
    beat++;
    if (beat < MAP_CELLS) return;

    // Map complete
    if (verbose) $display("cycle %0d sample %0d: map %0d complete, match %0b %0b", cycle, sample_index, map_slot, match_main, match_alt);
    if (info.flags[MAP_HAS_ALT]) begin
      if (!match_main && !match_alt) begin
        fail($sformatf("map %0d matches neither outcome of group %0d", map_slot, info.group));
      end else if (group_variant[info.group] >= 0 && group_variant[info.group] != (match_main ? 0 : 1)) begin
        fail($sformatf("map %0d changes outcome within group %0d", map_slot, info.group));
      end else begin
        group_variant[info.group] = match_main ? 0 : 1;
      end
    end
    if ((match_main || match_alt) && info.segment == 0) begin
      if (!window_open) begin
        window_open         = 1'b1;
        window_first_sample = info.first_sample;
        window_first_cycle  = strobe_cycle[info.first_sample];
      end
      window_samples = info.last_sample + 1 - window_first_sample;
      window_cycles  = strobe_cycle[info.last_sample + 1] - window_first_cycle;
    end
    maps_checked++;
    beat     = 0;
    map_slot = next_slot(map_slot);
  endtask

  // Stop before the next sample, and its end
  task automatic begin_stop();
    stop_t stop;
    while (stop_next < stop_entries && stops[stop_next].sample < sample_index) begin
      fail($sformatf("stop before sample %0d not made", stops[stop_next].sample));
      stop_next++;
    end
    if (stop_next >= stop_entries || stops[stop_next].sample != sample_index) return;
    stop         = stops[stop_next];
    stop_current = stop_next;
    stop_next++;
    strobe_wait  += stop.cycles;
    stop_begin   = cycle;
    stop_end     = cycle + strobe_wait;
    if (verbose) $display("cycle %0d sample %0d: stop of %0d cycles", cycle, sample_index, strobe_wait);
    if (stop.flags[STOP_MAP_DONE] && map_slot > stop.map) begin
      fail($sformatf("map %0d complete before the stop before sample %0d", stop.map, stop.sample));
    end
  endtask

  task automatic end_stop();
    stop_t stop;
    stop = stops[stop_current];
    if (stop.flags[STOP_MAP_DONE] && (map_slot <= stop.map || beat != 0)) begin
      fail($sformatf("map %0d not complete within the stop before sample %0d", stop.map, stop.sample));
    end
    if (verbose) $display("cycle %0d sample %0d: stop ends, %0d maps checked", cycle, sample_index, maps_checked);
    stops_done++;
    stop_current = -1;
  endtask

  // Strobes at least six cycles apart, with the extra gap that the sample file
  // gives. Strobes in reset carry random samples, and no strobe is sent within
  // four cycles of a release, so the first sample after a reset is never
  // ambiguous. A stop lengthens the gap after a sample, so that no strobe is
  // sent in it, in reset or not.
  task automatic drive_samples();
    bit         strobe_now;
    logic [3:0] code;
    logic [7:0] entry;
    if (strobe_wait > 0) strobe_wait--;
    if (stop_current >= 0 && cycle >= stop_end) end_stop();
    strobe_now = 1'b0;
    code       = 4'($urandom);
    if (strobe_wait == 0) begin
      strobe_wait = 6;
      if (in_reset) begin
        strobe_now = 1'b1;
      end else if (cycle >= release_cycle + RELEASE_GAP) begin
        entry = sample_mem[sample_index];
        if ($isunknown(entry)) begin
          fail($sformatf("sample file ends at %0d", sample_index));
          entry = 8'd0;
        end
        strobe_now  = 1'b1;
        code        = entry[3:0];
        strobe_wait = 6 + entry[6:4];
        strobe_cycle[sample_index] = cycle;
        sample_index++;
        begin_stop();
      end
    end
    sample_in_strobe <= strobe_now;
    sample_in_i      <= code[3:2];
    sample_in_q      <= code[1:0];
  endtask

  task automatic run_clk_events();
    event_t ev;
    if (end_reached || clk_event >= MAX_EVENTS) return;
    ev = event_t'(clk_events[clk_event]);
    if ($isunknown(ev.kind)) begin
      fail($sformatf("clock event %0d missing", clk_event));
      end_reached = 1'b1;
      return;
    end
    if (!event_armed && event_due(ev)) begin
      event_armed     = 1'b1;
      event_countdown = ev.offset;
    end
    if (!event_armed) return;
    if (event_countdown > 0) begin
      event_countdown--;
      return;
    end
    event_armed = 1'b0;
    clk_event++;
    if (verbose) $display("cycle %0d sample %0d: clock event %0d kind %0h", cycle, sample_index, clk_event - 1, ev.kind);
    case (ev.kind)
      EV_RESIDUAL: begin
        if (in_reset) fail($sformatf("residual event %0d during a reset", clk_event - 1));
        steer_valid <= 1'b1;
        steer_data  <= ev.value;
        steer_offer = 1'b1;
      end
      EV_RESET: begin
        rst_n             <= 1'b0;
        in_reset          = 1'b1;
        reset_left        = ev.length;
        resume_index      = ev.param;
        steer_after       = ev.flags[FLAG_STEER_AFTER];
        steer_after_value = ev.value;
        segment++;

        // A residual offered during the reset must not be taken
        steer_valid       <= 1'b1;
        steer_data        <= 32'h5A5A_0F0F;
        steer_offer       = 1'b1;
      end
      EV_TREADY: begin
        tready_mode    = ev.param;
        tready_percent = ev.value;
      end
      EV_END: begin
        end_reached = 1'b1;
        end_cycle   = cycle;
      end
      default: fail($sformatf("unknown clock event kind %0h", ev.kind));
    endcase
  endtask

  always @(posedge clk) begin
    cycle++;

    // Checks see the values of the cycle that ends here
    check_pass_through();
    check_reset_outputs();
    check_map_stream();

    // Steering link: a residual is offered until it is taken
    steer_offer = steer_valid;
    if (steer_valid && steer_ready) begin
      steer_valid <= 1'b0;
      steer_offer = 1'b0;
      steer_after = 1'b0;
    end else if (steer_valid && !steer_after && !in_reset) begin
      fail("residual not taken, steer_ready low");
      steer_valid <= 1'b0;
      steer_offer = 1'b0;
    end

    // Reset release, power-up included
    if (in_reset) begin
      if (reset_left > 0) reset_left--;
      if (reset_left == 0 && cycle >= POWER_UP_RESET) begin
        rst_n         <= 1'b1;
        in_reset      = 1'b0;
        release_cycle = cycle;
        sample_index  = resume_index;
        steer_valid   <= steer_after;
        steer_data    <= steer_after_value;
        steer_offer   = steer_after;
      end
    end

    drive_samples();
    run_clk_events();

    // Residual data means nothing without steer_valid
    if (!steer_offer) steer_data <= $urandom;

    case (tready_mode)
      0:       map_tready <= 1'b1;
      1:       map_tready <= ($urandom % 256) < tready_percent;
      default: map_tready <= 1'b0;
    endcase
  end

  // ==========================================================================
  // Ring driver
  // ==========================================================================

  localparam int UPDATE_QUIET = 16;

  logic [RING_BITS-1:0] chain_model;
  bit                   chain_known   = 1'b0;
  int unsigned          quiet_left    = 0;
  int unsigned          status_index  = 0;
  int unsigned          since_release = 0;

  task automatic ring_cycle();
    @(negedge ring_clk);
    if (quiet_left > 0) quiet_left--;
    since_release++;
    if (!ring_shift) ring_si = 1'($urandom);
  endtask

  // The ring domain leaves reset two cycles after the pin rises, so the first
  // control that counts is the one sampled on the third edge.
  task automatic check_released(input int unsigned ring_event);
    if (since_release < 2) fail($sformatf("ring event %0d inside the ring reset release", ring_event));
  endtask

  task automatic ring_shift_word(input event_t ev);
    logic [RING_BITS-1:0] word;
    logic [RING_BITS-1:0] read_back;
    logic [97:0]          expected;
    logic [48:0]          status_value;
    logic [48:0]          status_mask;
    bit                   captured;
    int                   length;

    word     = ring_mem[ev.param];
    captured = ev.flags[FLAG_CAPTURE] || ev.flags[FLAG_CAPTURE_SHIFT];
    length   = ev.flags[FLAG_STATUS_ONLY] ? STATUS_BITS : RING_BITS;
    if ($isunknown(word)) fail($sformatf("ring word %0d missing", ev.param));

    // Capture, alone or with a shift that must be ignored
    if (captured) begin
      ring_capture = 1'b1;
      ring_shift   = ev.flags[FLAG_CAPTURE_SHIFT];
      ring_si      = 1'b1;
      ring_cycle();
      ring_capture = 1'b0;
      ring_shift   = 1'b0;
    end

    // Shift the chain out while the new word goes in, bit 0 first
    for (int b = 0; b < length; b++) begin
      read_back[b] = ring_so;
      ring_si      = word[b];
      ring_shift   = 1'b1;
      ring_cycle();
    end
    ring_shift = 1'b0;

    // Status part
    if (captured && verbose) begin
      $display("cycle %0d sample %0d: status %0d read missed %0d overflow %0d maps %0d tracking %0d",
               cycle, sample_index, status_index, read_back[15:0], read_back[31:16], read_back[47:32], read_back[48]);
    end
    if (captured) begin
      expected     = status_mem[status_index];
      status_value = expected[48:0];
      status_mask  = expected[97:49];
      if ($isunknown(expected)) begin
        fail($sformatf("status entry %0d missing", status_index));
      end else if (((read_back[48:0] ^ status_value) & status_mask) != 0) begin
        fail($sformatf("status %0d: missed %0d overflow %0d maps %0d tracking %0d, expected %0d %0d %0d %0d (mask %h)",
                       status_index, read_back[15:0], read_back[31:16], read_back[47:32], read_back[48],
                       status_value[15:0], status_value[31:16], status_value[47:32], status_value[48],
                       status_mask));
      end
      status_index++;
    end else if (chain_known && read_back[48:0] !== chain_model[48:0]) begin
      fail($sformatf("ring status part read back %h, shifted in %h", read_back[48:0], chain_model[48:0]));
    end

    // A status read moves the configuration part down by the status width
    if (ev.flags[FLAG_STATUS_ONLY]) begin
      chain_model = {word[STATUS_BITS-1:0], chain_model[RING_BITS-1:STATUS_BITS]};
      return;
    end

    // Configuration part passes through unchanged
    if (chain_known && read_back[RING_BITS-1:49] !== chain_model[RING_BITS-1:49]) begin
      fail("ring configuration part read back differs from the bits shifted in");
    end
    chain_model = word;
    chain_known = 1'b1;
  endtask

  // Ring reset placed in clk cycles after a strobe, so that it can land in
  // one chosen cycle of a transfer. ring_update stays high through the reset
  // and the two release edges, which must ignore it.
  task automatic ring_reset_clocked(input int unsigned ring_event, input event_t ev);
    do begin
      @(posedge clk);
      #1;
    end while (sample_index <= ev.sample);
    if (cycle > strobe_cycle[ev.sample] + ev.offset) begin
      fail($sformatf("ring event %0d starts late at cycle %0d, scheduled for %0d",
                     ring_event, cycle, strobe_cycle[ev.sample] + ev.offset));
    end
    while (cycle < strobe_cycle[ev.sample] + ev.offset) begin
      @(posedge clk);
      #1;
    end
    ring_rst_n  = 1'b0;
    ring_shift  = 1'b1;
    ring_si     = 1'b1;
    ring_update = 1'b1;
    repeat (ev.length) ring_cycle();
    ring_rst_n    = 1'b1;
    ring_shift    = 1'b0;
    since_release = 0;
    chain_model   = '0;
    quiet_left    = 0;
    repeat (2) ring_cycle();
    ring_update = 1'b0;
  endtask

  initial begin
    event_t ev;
    int unsigned ring_event = 0;

    // Power-up ring reset, or after a scan start the given number of ring_clk
    // edges from the fall that the scan process makes
    #0.5;
    if (scan_start) begin
      ev = event_t'(clk_events[0]);
      wait (scan_reset);
      repeat (ev.param) @(posedge ring_clk);
      ring_cycle();
    end else begin
      repeat (6) ring_cycle();
    end
    ring_rst_n    = 1'b1;
    since_release = 0;
    chain_model   = '0;
    chain_known   = 1'b1;
    repeat (2) ring_cycle();

    forever begin
      ev = event_t'(ring_events[ring_event]);
      if ($isunknown(ev.kind)) begin
        fail($sformatf("ring event %0d missing", ring_event));
        break;
      end
      if (ev.kind == EV_RING_END) break;

      // Start condition
      if (ev.kind == EV_RING_RST && ev.flags[FLAG_CLOCKED]) begin
        ring_reset_clocked(ring_event, ev);
        ring_event++;
        continue;
      end
      if (!ev.flags[FLAG_RELATIVE]) begin
        if (sample_index > ev.sample + 2) begin
          fail($sformatf("ring event %0d starts late at sample %0d, scheduled for %0d", ring_event, sample_index, ev.sample));
        end
        while (sample_index <= ev.sample) ring_cycle();
      end
      repeat (ev.offset) ring_cycle();
      if (verbose) $display("cycle %0d sample %0d: ring event %0d kind %0h", cycle, sample_index, ring_event, ev.kind);

      case (ev.kind)
        EV_SHIFT: begin
          check_released(ring_event);
          if (quiet_left > 0) fail($sformatf("ring event %0d shifts within %0d cycles of an update", ring_event, UPDATE_QUIET));
          while (quiet_left > 0) ring_cycle();
          ring_shift_word(ev);
        end
        EV_UPDATE: begin
          check_released(ring_event);
          ring_update = 1'b1;
          ring_cycle();
          ring_update = 1'b0;
          update_count++;
          quiet_left = UPDATE_QUIET;
        end
        EV_RING_RST: begin
          // Controls stay active through the reset, which must ignore them
          ring_rst_n    = 1'b0;
          ring_shift    = 1'b1;
          ring_si       = 1'b1;
          ring_update   = 1'b1;
          repeat (ev.length) ring_cycle();
          ring_rst_n    = 1'b1;
          ring_shift    = 1'b0;
          ring_update   = 1'b0;
          since_release = 0;
          chain_model   = '0;
          quiet_left    = 0;
        end
        default: fail($sformatf("unknown ring event kind %0h", ev.kind));
      endcase
      ring_event++;
    end
    ring_done = 1'b1;
  end

  // ==========================================================================
  // Scan start
  // ==========================================================================

  // The flops and SRAMs hold what the shift left, which is random in a run
  // with +verilator+rand+reset+2. scan_en falls with both resets as the shift
  // ends, and test_mode one cycle later. rst_n is held for exactly the event's
  // length in clk cycles and released on a falling edge. +shift_cycles=N
  // first shifts N random bits through the chains of a netlist. An RTL run
  // keeps N at 0, because it has no chains and its assertions would judge
  // the random state while the shift clocks it.
  initial begin
    event_t ev;
    #0.5;
    if (scan_start) begin
      ev = event_t'(clk_events[0]);
      clk_event  = 1;
      reset_left = '1;
      void'($value$plusargs("shift_cycles=%d", shift_cycles));
      rst_n      = 1'b1;
      ring_rst_n = 1'b1;
      scan_en    = 1'b1;
      test_mode  = 1'b1;
      scan_in    = 9'($urandom);
      if (shift_cycles == 0) #0.5;
      shifting = shift_cycles > 0;
      repeat (shift_cycles) begin
        @(posedge clk);
        @(negedge clk);
        scan_in = 9'($urandom);
      end

      // Both resets fall as the shift ends
      scan_en    = 1'b0;
      rst_n      = 1'b0;
      ring_rst_n = 1'b0;
      shifting   = 1'b0;
      scan_reset = 1'b1;
      @(negedge clk);
      test_mode  = 1'b0;
      repeat (ev.length - 1) @(negedge clk);
      if (verbose) $display("cycle %0d: rst_n released after %0d cycles from a scan start", cycle, ev.length);
      rst_n         = 1'b1;
      in_reset      = 1'b0;
      reset_left    = 0;
      release_cycle = cycle;
      sample_index  = 0;
    end
  end

  // ==========================================================================
  // End of run and watchdog
  // ==========================================================================

  localparam longint unsigned DRAIN_LIMIT = 40000;

  initial begin
    longint unsigned limit;
    real despread;

    wait (end_reached);
    limit = cycle + DRAIN_LIMIT;
    while (cycle < limit && (map_slot < map_entries || !ring_done)) @(posedge clk);
    repeat (20) @(posedge clk);

    if (!ring_done) fail("ring schedule not finished");
    if (map_slot < map_entries) fail($sformatf("only %0d of the expected maps arrived", map_slot));
    if (beat != 0) fail($sformatf("partial map of %0d beats at the end", beat));
    if (stops_done != stop_entries) fail($sformatf("only %0d of %0d stops made", stops_done, stop_entries));

    $display("maps checked %0d, skipped at resets %0d, status captures %0d, stops %0d",
             maps_checked, maps_skipped, status_index, stops_done);
    $display("FIGURE cycles %0d", end_cycle);
    if (test == "workload") begin
      if (window_cycles == 0) begin
        fail("no throughput window");
      end else begin
        despread = real'(MAP_CELLS) * real'(window_samples) / real'(window_cycles);
        $display("FIGURE despread_per_cycle %0g", despread);
      end
      $display("FIGURE lags %0d", LAGS);
    end
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  initial begin
    longint unsigned watchdog;
    event_t ev;
    watchdog = 0;
    #0.5;
    for (int e = 0; e < MAX_EVENTS; e++) begin
      ev = event_t'(clk_events[e]);
      if (ev.kind == EV_END && !ev.flags[FLAG_AFTER_UPDATE]) begin
        watchdog = 8 * longint'(ev.sample) + stop_total + DRAIN_LIMIT + 20000;
        break;
      end
    end
    if (watchdog == 0) watchdog = 200000;
    void'($value$plusargs("watchdog=%d", watchdog));
    wait (cycle >= watchdog);
    $display("ERROR watchdog at cycle %0d, sample %0d, clock event %0d", cycle, sample_index, clk_event);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
