// ----------------------------------------------------------------------------
// ddm_rotator.sv : carrier rotator, six Doppler bins a sample
// ----------------------------------------------------------------------------

module ddm_rotator
  import ddm_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // Sample timing
  input  logic [7:1]         sample_stage,
  input  logic               load,

  // Stored words
  input  logic [PHASE_W-1:0] word_phase,
  input  logic [PHASE_W-1:0] word_frequency,
  input  logic [PHASE_W-1:0] word_rate,
  input  logic [PHASE_W-1:0] word_spacing,

  // Held sample
  input  logic [1:0]         sample_i,
  input  logic [1:0]         sample_q,

  // Rotated sample
  output logic [ROT_W-1:0]   rotated_i,
  output logic [ROT_W-1:0]   rotated_q
);

  localparam int HALF_W    = PHASE_W / 2;
  localparam int PRODUCT_W = 11;

  // ==========================================================================
  // Carrier registers
  // ==========================================================================
  // A loading epoch takes the words at the end of tile cycle 1. Every 32-bit
  // step is then split into a low half and, one cycle later, a high half with
  // the registered carry, to keep a 32-bit carry chain out of any one cycle.
  // Phase steps in tile cycles 2 and 3 and frequency in 3 and 4, after the
  // phase has used it. Offset steps in tile cycles 6 and 7, after the last bin
  // phase has used it, and a load in the next sample's tile cycle 1 overrides
  // the high half.
  logic [5:0]         step_clk;
  logic [HALF_W-1:0]  phase_low;
  logic [HALF_W-1:0]  phase_high;
  logic               phase_carry;
  logic [HALF_W-1:0]  frequency_low;
  logic [HALF_W-1:0]  frequency_high;
  logic               frequency_carry;
  logic [HALF_W-1:0]  offset_low;
  logic [HALF_W-1:0]  offset_high;
  logic               offset_carry;
  logic [PHASE_W-1:0] rate;
  logic [PHASE_W-1:0] spacing;
  logic [5:0]         step_enable;

  // Tile cycle 5 steps nothing
  logic unused_stage;

  assign unused_stage = sample_stage[5];

  assign step_enable[0] = load;
  assign step_enable[1] = load | sample_stage[2];
  assign step_enable[2] = load | sample_stage[3];
  assign step_enable[3] = load | sample_stage[4];
  assign step_enable[4] = load | sample_stage[6];
  assign step_enable[5] = load | sample_stage[7];

  for (genvar g = 0; g < 6; g++) begin : g_step_gate
    ddm_clock_gate u_gate (
      .clk       (clk),
      .enable    (step_enable[g]),
      .scan_en   (scan_en),
      .gated_clk (step_clk[g])
    );
  end

  // Rate and spacing
  always_ff @(posedge step_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      rate    <= '0;
      spacing <= '0;
    end else begin
      rate    <= word_rate;
      spacing <= word_spacing;
    end
  end

  // Phase low, tile cycle 2
  always_ff @(posedge step_clk[1] or negedge rst_n) begin
    if (!rst_n) begin
      phase_carry <= 1'b0;
      phase_low   <= '0;
    end else if (load) begin
      phase_carry <= 1'b0;
      phase_low   <= word_phase[HALF_W-1:0];
    end else begin
      {phase_carry, phase_low} <= phase_low + frequency_low;
    end
  end

  // Phase high and frequency low, tile cycle 3
  always_ff @(posedge step_clk[2] or negedge rst_n) begin
    if (!rst_n) begin
      phase_high      <= '0;
      frequency_carry <= 1'b0;
      frequency_low   <= '0;
    end else if (load) begin
      phase_high      <= word_phase[PHASE_W-1:HALF_W];
      frequency_carry <= 1'b0;
      frequency_low   <= word_frequency[HALF_W-1:0];
    end else begin
      phase_high                       <= phase_high + frequency_high + HALF_W'(phase_carry);
      {frequency_carry, frequency_low}   <= frequency_low + rate[HALF_W-1:0];
    end
  end

  // Frequency high, tile cycle 4
  always_ff @(posedge step_clk[3] or negedge rst_n) begin
    if (!rst_n) begin
      frequency_high <= '0;
    end else if (load) begin
      frequency_high <= word_frequency[PHASE_W-1:HALF_W];
    end else begin
      frequency_high <= frequency_high + rate[PHASE_W-1:HALF_W] + HALF_W'(frequency_carry);
    end
  end

  // Offset low, tile cycle 6
  always_ff @(posedge step_clk[4] or negedge rst_n) begin
    if (!rst_n) begin
      offset_carry <= 1'b0;
      offset_low   <= '0;
    end else if (load) begin
      offset_carry <= 1'b0;
      offset_low   <= '0;
    end else begin
      {offset_carry, offset_low} <= offset_low + spacing[HALF_W-1:0];
    end
  end

  // Offset high, tile cycle 7
  always_ff @(posedge step_clk[5] or negedge rst_n) begin
    if (!rst_n) begin
      offset_high <= '0;
    end else if (load) begin
      offset_high <= '0;
    end else begin
      offset_high <= offset_high + spacing[PHASE_W-1:HALF_W] + HALF_W'(offset_carry);
    end
  end

  // ==========================================================================
  // Bin phase (tile cycles 2 to 7)
  // ==========================================================================
  // bin_phase_high holds the high half of the bin phase. The low half runs one
  // bin ahead, with the carry that the next high half takes.
  logic [HALF_W-1:0] start_low;
  logic [HALF_W-1:0] start_high;
  logic [HALF_W-1:0] start_offset;
  logic [HALF_W-1:0] bin_phase_high;
  logic [HALF_W-1:0] next_low;
  logic              next_carry;

  assign start_low    = load ? word_phase[HALF_W-1:0] : phase_low;
  assign start_high   = load ? word_phase[PHASE_W-1:HALF_W] : phase_high;
  assign start_offset = load ? '0 : offset_low;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_phase_high <= '0;
      next_carry     <= 1'b0;
      next_low       <= '0;
    end else if (sample_stage[1]) begin
      bin_phase_high         <= start_high;
      {next_carry, next_low} <= start_low + start_offset;
    end else begin
      bin_phase_high         <= bin_phase_high + offset_high + HALF_W'(next_carry);
      {next_carry, next_low} <= next_low + offset_low;
    end
  end

  // ==========================================================================
  // Sine and cosine (tile cycles 3 to 8)
  // ==========================================================================
  logic       table_sine_negative;
  logic [6:0] table_sine_magnitude;
  logic       table_cosine_negative;
  logic [6:0] table_cosine_magnitude;
  logic       sine_negative;
  logic [6:0] sine_magnitude;
  logic       cosine_negative;
  logic [6:0] cosine_magnitude;

  ddm_sincos u_table (
    .index            (bin_phase_high[HALF_W-1 -: TABLE_W]),
    .sine_negative    (table_sine_negative),
    .sine_magnitude   (table_sine_magnitude),
    .cosine_negative  (table_cosine_negative),
    .cosine_magnitude (table_cosine_magnitude)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sine_negative    <= 1'b0;
      sine_magnitude   <= '0;
      cosine_negative  <= 1'b0;
      cosine_magnitude <= '0;
    end else begin
      sine_negative    <= table_sine_negative;
      sine_magnitude   <= table_sine_magnitude;
      cosine_negative  <= table_cosine_negative;
      cosine_magnitude <= table_cosine_magnitude;
    end
  end

  // ==========================================================================
  // Complex product (tile cycles 4 to 9)
  // ==========================================================================
  // Each component is +-1 or +-3, so every term is a table magnitude or three
  // times it, with the sign of the term formed apart.
  logic [8:0]           sine_triple;
  logic [8:0]           cosine_triple;
  logic [8:0]           i_cosine;
  logic [8:0]           i_sine;
  logic [8:0]           q_cosine;
  logic [8:0]           q_sine;
  logic                 i_cosine_negative;
  logic                 q_sine_negative;
  logic                 q_cosine_negative;
  logic                 i_sine_negative;
  logic [PRODUCT_W-1:0] x_first;
  logic [PRODUCT_W-1:0] x_second;
  logic [PRODUCT_W-1:0] y_first;
  logic [PRODUCT_W-1:0] y_second;
  logic [PRODUCT_W-1:0] product_x;
  logic [PRODUCT_W-1:0] product_y;

  assign sine_triple   = {1'b0, sine_magnitude, 1'b0} + {2'b00, sine_magnitude};
  assign cosine_triple = {1'b0, cosine_magnitude, 1'b0} + {2'b00, cosine_magnitude};

  assign i_cosine = sample_i[0] ? cosine_triple : {2'b00, cosine_magnitude};
  assign i_sine   = sample_i[0] ? sine_triple : {2'b00, sine_magnitude};
  assign q_cosine = sample_q[0] ? cosine_triple : {2'b00, cosine_magnitude};
  assign q_sine   = sample_q[0] ? sine_triple : {2'b00, sine_magnitude};

  // x = I cos + Q sin, y = Q cos - I sin
  assign i_cosine_negative = sample_i[1] ^ cosine_negative;
  assign q_sine_negative   = sample_q[1] ^ sine_negative;
  assign q_cosine_negative = sample_q[1] ^ cosine_negative;
  assign i_sine_negative   = ~(sample_i[1] ^ sine_negative);

  // Ones' complement here, the carry-in of each negation in the sum below
  assign x_first  = {2'b00, i_cosine} ^ {PRODUCT_W{i_cosine_negative}};
  assign x_second = {2'b00, q_sine} ^ {PRODUCT_W{q_sine_negative}};
  assign y_first  = {2'b00, q_cosine} ^ {PRODUCT_W{q_cosine_negative}};
  assign y_second = {2'b00, i_sine} ^ {PRODUCT_W{i_sine_negative}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_x <= '0;
      product_y <= '0;
    end else begin
      product_x <= x_first + x_second + PRODUCT_W'(i_cosine_negative) + PRODUCT_W'(q_sine_negative);
      product_y <= y_first + y_second + PRODUCT_W'(q_cosine_negative) + PRODUCT_W'(i_sine_negative);
    end
  end

  // ==========================================================================
  // Round and saturate (tile cycles 5 to 10)
  // ==========================================================================
  function automatic logic [ROT_W-1:0] round_saturate(input logic [PRODUCT_W-1:0] value);
    logic [5:0] quotient;
    quotient = 6'((value + PRODUCT_W'(16)) >>> 5);
    if (!quotient[5] && quotient[4]) begin
      return 5'b01111;
    end else if (quotient[5] && !quotient[4]) begin
      return 5'b10000;
    end else begin
      return quotient[4:0];
    end
  endfunction

  // Single output register, cloned on the netlist for fan-out
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rotated_i <= '0;
      rotated_q <= '0;
    end else begin
      rotated_i <= round_saturate(product_x);
      rotated_q <= round_saturate(product_y);
    end
  end

endmodule
