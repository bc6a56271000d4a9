// ----------------------------------------------------------------------------
// ddm_steering.sv : set freeze, rotator words and load points
// ----------------------------------------------------------------------------

module ddm_steering
  import ddm_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // Phase residual link
  input  logic                   steer_valid,
  input  logic [31:0]            steer_data,
  output logic                   steer_ready,

  // Timer position of the registered sample
  input  logic                   sample_taken,
  input  logic                   freeze_point,
  input  logic                   boundary_point,

  // Pending set
  input  logic [CONFIG_BITS-1:0] pending_set,
  input  logic                   pending_valid,
  output logic                   pending_clear,
  output logic                   capture_hold,

  // Freeze and load
  output logic                   freeze_now,
  output logic                   load_now,
  output logic                   frozen_valid,
  output logic [31:0]            frozen_code_phase,
  output logic [31:0]            frozen_code_rate,
  output logic [PRN_W-1:0]       frozen_prn,
  output logic [LENGTH_W-1:0]    frozen_length,

  // Word chain
  output logic                   word_valid,
  output logic [31:0]            word_data,

  // Settings and status
  output logic [COUNT_W-1:0]     map_count_setting,
  output logic [SHIFT_W-1:0]     map_shift_setting,
  output logic [15:0]            missed_count,
  output logic                   tracking
);

  // Configuration fields
  localparam int ROTATOR_BITS   = ROTATORS * 4 * 32;
  localparam int CODE_PHASE_LSB = ROTATOR_BITS;
  localparam int CODE_RATE_LSB  = CODE_PHASE_LSB + 32;
  localparam int PRN_LSB        = CODE_RATE_LSB + 32;
  localparam int LENGTH_LSB     = PRN_LSB + PRN_W;
  localparam int COUNT_LSB      = LENGTH_LSB + LENGTH_W;
  localparam int SHIFT_LSB      = COUNT_LSB + COUNT_W;


  localparam logic [SHIFT_W-1:0] SHIFT_MAX = SHIFT_W'(8);

  logic                    steer_taken;
  logic [31:0]             steer_held;
  logic [31:0]             residual;
  logic                    residual_valid;

  logic                    freeze_sample;
  logic                    frozen_clk;
  logic [31:0]             frozen_residual;
  logic [COUNT_W-1:0]      frozen_count;
  logic [SHIFT_W-1:0]      frozen_shift;

  logic                    sending;
  logic [STEER_WORDS-1:0]  word_onehot;
  logic [31:0]             rotator_words [STEER_WORDS];
  logic [31:0]             word_mux;
  logic [31:0]             word_selected;
  logic                    word_selected_valid;
  logic                    word_selected_phase;

  // ==========================================================================
  // Residual
  // ==========================================================================

  // The link is registered at the port, so a transfer made while the freeze
  // sample is on sample_in_* reaches the residual register after the freeze.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      steer_ready <= 1'b0;
      steer_taken <= 1'b0;
    end else begin
      steer_ready <= 1'b1;
      steer_taken <= steer_valid & steer_ready;
    end
  end

  always_ff @(posedge clk) begin
    steer_held <= steer_data;
  end

  always_ff @(posedge clk) begin
    if (steer_taken) begin
      residual <= steer_held;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      residual_valid <= 1'b0;
    end else if (steer_taken) begin
      residual_valid <= 1'b1;
    end else if (freeze_now) begin
      residual_valid <= 1'b0;
    end
  end

  // ==========================================================================
  // Freeze and load points
  // ==========================================================================

  assign freeze_sample = sample_taken & freeze_point;
  assign freeze_now    = freeze_sample & pending_valid;
  assign load_now      = sample_taken & boundary_point & frozen_valid;
  assign pending_clear = freeze_now;
  assign capture_hold  = freeze_sample | sending;

  ddm_clock_gate u_frozen_gate (
    .clk       (clk),
    .enable    (freeze_now),
    .scan_en   (scan_en),
    .gated_clk (frozen_clk)
  );

  always_ff @(posedge frozen_clk) begin
    frozen_residual   <= residual_valid ? residual : '0;
    frozen_code_phase <= pending_set[CODE_PHASE_LSB +: 32];
    frozen_code_rate  <= pending_set[CODE_RATE_LSB +: 32];
    frozen_prn        <= pending_set[PRN_LSB +: PRN_W];
    frozen_length     <= pending_set[LENGTH_LSB +: LENGTH_W];
    frozen_count      <= pending_set[COUNT_LSB +: COUNT_W];
    frozen_shift      <= pending_set[SHIFT_LSB +: SHIFT_W];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frozen_valid <= 1'b0;
      tracking     <= 1'b0;
    end else begin
      if (freeze_now) begin
        frozen_valid <= 1'b1;
      end else if (load_now) begin
        frozen_valid <= 1'b0;
      end
      if (load_now) begin
        tracking <= 1'b1;
      end
    end
  end

  // Missed updates
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      missed_count <= '0;
    end else if (freeze_sample && !pending_valid && tracking && (missed_count != '1)) begin
      missed_count <= missed_count + 1'b1;
    end
  end

  // Map settings in effect
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      map_count_setting <= COUNT_W'(1);
      map_shift_setting <= '0;
    end else if (load_now) begin
      map_count_setting <= (frozen_count == '0) ? COUNT_W'(1) : frozen_count;
      map_shift_setting <= (frozen_shift > SHIFT_MAX) ? SHIFT_MAX : frozen_shift;
    end
  end

  // ==========================================================================
  // Word send
  // ==========================================================================

  // Send window
  // The word counter is one-hot, so each select bit drives one word of the
  // 1024-bit multiplexer and not all of it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sending     <= 1'b0;
      word_onehot <= '0;
    end else if (freeze_now) begin
      sending     <= 1'b1;
      word_onehot <= STEER_WORDS'(1);
    end else if (sending) begin
      sending     <= ~word_onehot[STEER_WORDS-1];
      word_onehot <= word_onehot << 1;
    end
  end

  // Word select
  // Tile 3's words go first, because each tile keeps the last eight words
  // that pass it.
  for (genvar w = 0; w < STEER_WORDS; w++) begin : g_rotator_word
    localparam int TILE = TILES - 1 - w / WORDS_PER_TILE;
    localparam int SLOT = w % WORDS_PER_TILE;
    assign rotator_words[w] = pending_set[32 * (TILE * WORDS_PER_TILE + SLOT) +: 32];
  end

  always_comb begin
    word_mux = '0;
    for (int w = 0; w < STEER_WORDS; w++) begin
      word_mux = word_mux | ({32{word_onehot[w]}} & rotator_words[w]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_selected_valid <= 1'b0;
      word_selected_phase <= 1'b0;
    end else begin
      word_selected_valid <= sending;
      word_selected_phase <= |(word_onehot & {(STEER_WORDS / 4){4'b0001}});
    end
  end

  always_ff @(posedge clk) begin
    word_selected <= word_mux;
  end

  // Residual added to phase words
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_data  <= '0;
    end else begin
      word_valid <= word_selected_valid;
      if (word_selected_valid) begin
        word_data <= word_selected + (word_selected_phase ? frozen_residual : 32'd0);
      end
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (freeze_now) begin
      assert (!sending)
        else $error("ddm_steering: freeze during a word send");
    end
    if (load_now) begin
      assert (!sending)
        else $error("ddm_steering: epoch load before the words were sent");
    end
  end

endmodule
