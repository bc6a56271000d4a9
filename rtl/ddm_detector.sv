// ----------------------------------------------------------------------------
// ddm_detector.sv : power detector and map accumulation
// ----------------------------------------------------------------------------

module ddm_detector
  import ddm_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  // Map settings in effect
  input  logic [COUNT_W-1:0]                map_count_setting,
  input  logic [SHIFT_W-1:0]                map_shift_setting,

  // Slices
  input  logic [TILES-1:0]                  slice_busy,
  input  logic [TILES-1:0]                  slice_opened,
  input  logic [TILES-1:0]                  slice_finished_valid,
  output logic [TILES-1:0]                  slice_read,
  output logic [6:0]                        slice_cell,
  input  logic [TILES-1:0][COHERENT_W-1:0]  coherent_i,
  input  logic [TILES-1:0][COHERENT_W-1:0]  coherent_q,

  // Accumulating power SRAM
  output logic                              fill_select,
  output logic                              power_enable,
  output logic                              power_write_en,
  output logic [7:0]                        power_addr,
  output logic [63:0]                       power_write_data,
  input  logic [63:0]                       power_read_data,

  // Map stream
  input  logic                              stream_busy,
  output logic                              stream_start,

  // Status
  output logic [15:0]                       overflow_count,
  output logic [15:0]                       map_count
);

  localparam int LAST_CELL  = CELLS_PER_TILE - 1;
  localparam int MAX_SHIFT  = 8;
  localparam int STAGES     = 8;

  // --------------------------------------------------------------------------
  // Map position, taken when slice 0 opens a bank
  // --------------------------------------------------------------------------

  // The bank that slice 0 opens holds the interval of the epoch that has just
  // passed, so the settings seen here are those in effect at that epoch.

  logic [COUNT_W-1:0] count_clamped;
  logic [SHIFT_W-1:0] shift_clamped;
  logic [COUNT_W-1:0] map_position;
  logic [COUNT_W-1:0] map_intervals;
  logic [SHIFT_W-1:0] map_shift;
  logic               new_map;
  logic [COUNT_W-1:0] open_intervals;
  logic [SHIFT_W-1:0] open_shift;
  logic               open_last;

  assign count_clamped  = (map_count_setting == '0) ? COUNT_W'(1) : map_count_setting;
  assign shift_clamped  = (map_shift_setting > SHIFT_W'(MAX_SHIFT)) ? SHIFT_W'(MAX_SHIFT) : map_shift_setting;
  assign new_map        = (map_position == '0);
  assign open_intervals = new_map ? count_clamped : map_intervals;
  assign open_shift     = new_map ? shift_clamped : map_shift;
  assign open_last      = ({1'b0, map_position} + 17'd1) >= {1'b0, open_intervals};

  // Tags of the interval in the filling bank and of the finished one
  logic               filling_valid;
  logic               filling_first;
  logic               filling_last;
  logic               finished_valid;
  logic               finished_first;
  logic               finished_last;
  logic [SHIFT_W-1:0] finished_shift;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      map_position   <= '0;
      map_intervals  <= COUNT_W'(1);
      map_shift      <= '0;
      filling_valid  <= 1'b0;
      filling_first  <= 1'b0;
      filling_last   <= 1'b0;
      finished_valid <= 1'b0;
      finished_first <= 1'b0;
      finished_last  <= 1'b0;
      finished_shift <= '0;
    end else if (slice_opened[0]) begin
      map_intervals  <= open_intervals;
      map_shift      <= open_shift;
      if (open_last) begin
        map_position <= '0;
      end else begin
        map_position <= map_position + COUNT_W'(1);
      end
      filling_valid  <= 1'b1;
      filling_first  <= new_map;
      filling_last   <= open_last;
      finished_valid <= filling_valid;
      finished_first <= filling_first;
      finished_last  <= filling_last;
      finished_shift <= map_shift;
    end
  end

  // --------------------------------------------------------------------------
  // Start and read order
  // --------------------------------------------------------------------------

  logic [TILES-1:0] opened_seen;
  logic             start;
  logic             active;
  logic [1:0]       slice_index;
  logic [6:0]       cell_index;
  logic [7:0]       word;
  logic             slot;
  logic             request;
  logic             issue;
  logic             issue_last;

  assign start      = &opened_seen;
  assign request    = active && (cell_index[0] == slot);
  assign issue      = request && !slice_busy[slice_index];
  assign issue_last = (slice_index == 2'(TILES - 1)) && (cell_index == 7'(LAST_CELL));

  always_comb begin
    for (int t = 0; t < TILES; t++) begin
      slice_read[t] = request && (slice_index == 2'(t));
    end
  end

  assign slice_cell = cell_index;

  // Even cells are read in even slots and odd cells in odd slots. This fixes
  // the parity of the power SRAM read and write cycles, so they never meet.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= 1'b0;
    end else begin
      slot <= ~slot;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      opened_seen <= '0;
      active      <= 1'b0;
      slice_index <= '0;
      cell_index  <= '0;
      word        <= '0;
    end else begin
      if (start) begin
        opened_seen <= '0;
      end else begin
        opened_seen <= opened_seen | slice_opened;
      end

      if (start) begin
        active      <= finished_valid && (&slice_finished_valid);
        slice_index <= '0;
        cell_index  <= '0;
        word        <= '0;
      end else if (issue) begin
        if (cell_index == 7'(LAST_CELL)) begin
          cell_index  <= '0;
          slice_index <= slice_index + 2'd1;
          if (slice_index == 2'(TILES - 1)) begin
            active <= 1'b0;
          end
        end else begin
          cell_index <= cell_index + 7'd1;
        end
        if (cell_index[0]) begin
          word <= word + 8'd1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Control pipeline
  // --------------------------------------------------------------------------

  logic [STAGES:1]      stage_valid;
  logic [STAGES:1]      stage_odd;
  logic [STAGES:1]      stage_last;
  logic [STAGES:1][7:0] stage_word;
  logic [2:1][1:0]      stage_slice;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_odd   <= '0;
      stage_last  <= '0;
      stage_word  <= '0;
      stage_slice <= '0;
    end else begin
      stage_valid[1] <= issue;
      stage_odd[1]   <= cell_index[0];
      stage_last[1]  <= issue_last;
      stage_word[1]  <= word;
      stage_slice[1] <= slice_index;
      stage_slice[2] <= stage_slice[1];
      for (int k = 2; k <= STAGES; k++) begin
        stage_valid[k] <= stage_valid[k-1];
        stage_odd[k]   <= stage_odd[k-1];
        stage_last[k]  <= stage_last[k-1];
        stage_word[k]  <= stage_word[k-1];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Arithmetic on a gated clock
  // --------------------------------------------------------------------------

  logic datapath_enable;
  logic datapath_clk;

  assign datapath_enable = active || (|stage_valid);

  ddm_clock_gate u_datapath_gate (
    .clk       (clk),
    .enable    (datapath_enable),
    .scan_en   (scan_en),
    .gated_clk (datapath_clk)
  );

  // Collect: the SRAMs sit far apart, so their data is registered here first
  logic [COHERENT_W-1:0] collected_i;
  logic [COHERENT_W-1:0] collected_q;

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      collected_i <= '0;
      collected_q <= '0;
    end else begin
      collected_i <= coherent_i[stage_slice[2]];
      collected_q <= coherent_q[stage_slice[2]];
    end
  end


  // Shift with rounding, saturate to 16 bits. The rounding increment runs on
  // the low 16 bits beside the range check, because an increment that leaves
  // the range is saturated anyway (and -32769 + 1 gives 0x8000 either way).
  function automatic logic [SHIFTED_W-1:0] scale(
    input logic [COHERENT_W-1:0] value,
    input logic [SHIFT_W-1:0]    shift
  );
    logic [COHERENT_W-1:0] shifted;
    logic                  round_up;
    logic                  in_range;
    logic [SHIFTED_W-1:0]  rounded;
    shifted  = COHERENT_W'($signed(value) >>> shift);
    round_up = (shift != '0) && value[5'(shift) - 5'd1];
    in_range = (shifted[COHERENT_W-1:SHIFTED_W-1] == '0) || (shifted[COHERENT_W-1:SHIFTED_W-1] == '1);
    rounded  = shifted[SHIFTED_W-1:0] + {{(SHIFTED_W-1){1'b0}}, round_up};
    if (shifted[COHERENT_W-1]) begin
      scale = in_range ? rounded : {1'b1, {(SHIFTED_W-1){1'b0}}};
    end else if (in_range && !(round_up && (&shifted[SHIFTED_W-2:0]))) begin
      scale = rounded;
    end else begin
      scale = {1'b0, {(SHIFTED_W-1){1'b1}}};
    end
  endfunction

  logic [SHIFTED_W-1:0] scaled_i;
  logic [SHIFTED_W-1:0] scaled_q;

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      scaled_i <= '0;
      scaled_q <= '0;
    end else begin
      scaled_i <= scale(collected_i, finished_shift);
      scaled_q <= scale(collected_q, finished_shift);
    end
  end

  // Squarer, first stage: partial products of the signed high byte and the
  // unsigned low byte
  logic signed [7:0]  high_i;
  logic signed [7:0]  high_q;
  logic signed [8:0]  low_i;
  logic signed [8:0]  low_q;
  logic [14:0]        high_product_i;
  logic [14:0]        high_product_q;
  logic signed [16:0] cross_product_i;
  logic signed [16:0] cross_product_q;
  logic [15:0]        low_product_i;
  logic [15:0]        low_product_q;

  assign high_i = scaled_i[15:8];
  assign high_q = scaled_q[15:8];
  assign low_i  = {1'b0, scaled_i[7:0]};
  assign low_q  = {1'b0, scaled_q[7:0]};

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      high_product_i  <= '0;
      high_product_q  <= '0;
      cross_product_i <= '0;
      cross_product_q <= '0;
      low_product_i   <= '0;
      low_product_q   <= '0;
    end else begin
      high_product_i  <= 15'(high_i) * 15'(high_i);
      high_product_q  <= 15'(high_q) * 15'(high_q);
      cross_product_i <= 17'(high_i) * 17'(low_i);
      cross_product_q <= 17'(high_q) * 17'(low_q);
      low_product_i   <= 16'(scaled_i[7:0]) * 16'(scaled_i[7:0]);
      low_product_q   <= 16'(scaled_q[7:0]) * 16'(scaled_q[7:0]);
    end
  end

  // Squarer, second stage: high * 2^16 + cross * 2^9 + low. The square is
  // below 2^31, so the sum is formed modulo 2^31 with the cross term's sign.
  logic [30:0] square_sum_i;
  logic [30:0] square_sum_q;
  logic [30:0] square_i;
  logic [30:0] square_q;

  assign square_sum_i = {high_product_i, 16'b0} + {{5{cross_product_i[16]}}, cross_product_i, 9'b0} + {15'b0, low_product_i};
  assign square_sum_q = {high_product_q, 16'b0} + {{5{cross_product_q[16]}}, cross_product_q, 9'b0} + {15'b0, low_product_q};

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      square_i <= '0;
      square_q <= '0;
    end else begin
      square_i <= square_sum_i;
      square_q <= square_sum_q;
    end
  end

  // Cell power, at most 2^31
  logic [POWER_W-1:0] power;

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      power <= '0;
    end else begin
      power <= {1'b0, square_i} + {1'b0, square_q};
    end
  end

  // --------------------------------------------------------------------------
  // Power SRAM read-modify-write
  // --------------------------------------------------------------------------

  // Stage 5 reads the word of an odd cell, its data arrives in stage 7, and
  // stage 8 writes it back. Odd cells occupy one slot parity, so reads and
  // writes fall in alternate cycles.

  logic power_read;
  logic power_write;

  assign power_read  = stage_valid[5] && stage_odd[5] && !finished_first;
  assign power_write = stage_valid[8] && stage_odd[8];

  assign power_enable   = power_read || power_write;
  assign power_write_en = power_write;
  assign power_addr     = power_write ? stage_word[8] : stage_word[5];

  function automatic logic [POWER_W-1:0] add_saturate(
    input logic [POWER_W-1:0] cell_power,
    input logic [POWER_W-1:0] added_power
  );
    logic [POWER_W:0] total;
    total        = {1'b0, cell_power} + {1'b0, added_power};
    add_saturate = total[POWER_W-1:0] | {POWER_W{total[POWER_W]}};
  endfunction

  // The even cell waits here for its odd neighbour
  logic [POWER_W-1:0] even_power;
  logic [63:0]        written_word;

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      even_power   <= '0;
      written_word <= '0;
    end else begin
      if (stage_valid[7] && !stage_odd[7]) begin
        even_power <= power;
      end
      if (finished_first) begin
        written_word <= {power, even_power};
      end else begin
        written_word <= {add_saturate(power_read_data[63:32], power), add_saturate(power_read_data[31:0], even_power)};
      end
    end
  end

  assign power_write_data = written_word;

  // --------------------------------------------------------------------------
  // Map end, swap and status
  // --------------------------------------------------------------------------

  logic map_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      map_done       <= 1'b0;
      fill_select    <= 1'b0;
      stream_start   <= 1'b0;
      overflow_count <= '0;
      map_count      <= '0;
    end else begin
      map_done     <= power_write && stage_last[8] && finished_last;
      stream_start <= 1'b0;
      if (map_done) begin
        if (stream_busy) begin
          overflow_count <= overflow_count + {15'd0, ~&overflow_count};
        end else begin
          fill_select  <= ~fill_select;
          stream_start <= 1'b1;
          map_count    <= map_count + 16'd1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  // Checked only out of reset, so unknown power-up state is not reported
  /* verilator lint_off SYNCASYNCNET */
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(power_read && power_write))
        else $error("ddm_detector: power SRAM read and write in one cycle");
      if (slice_opened[0]) begin
        assert (!active && (stage_valid == '0))
          else $error("ddm_detector: bank opened before the previous interval was detected");
      end
    end
  end
  /* verilator lint_on SYNCASYNCNET */

endmodule
