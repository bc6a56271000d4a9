// ----------------------------------------------------------------------------
// ddm_code_gen.sv : GPS L1 C/A code generator and code NCO
// ----------------------------------------------------------------------------

module ddm_code_gen
  import ddm_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             sample_taken,
  input  logic             code_load,
  input  logic             jump_start,
  input  logic [31:0]      frozen_phase,
  input  logic [31:0]      frozen_rate,
  input  logic [PRN_W-1:0] frozen_prn,
  output logic             chip_now,
  output logic             chip_loaded
);

  localparam int G_W        = 10;
  localparam int JUMP_STEPS = 10;
  localparam int JUMP_SLOTS = 16;
  localparam int CHIP_LSB   = 22;

  typedef logic [G_W-1:0]          state_t;
  typedef logic [G_W-1:0][G_W-1:0] matrix_t;
  typedef matrix_t [JUMP_SLOTS-1:0] matrix_set_t;

  // Feedback taps of stages 3 and 10 (G1) and 2, 3, 6, 8, 9, 10 (G2)
  localparam state_t G1_FEEDBACK = 10'b10_0000_0100;
  localparam state_t G2_FEEDBACK = 10'b11_1010_0110;
  localparam state_t ALL_ONES    = '1;

  // ==========================================================================
  // Constant functions
  // ==========================================================================

  function automatic state_t lfsr_step(input state_t state, input state_t feedback);
    return {state[G_W-2:0], ^(state & feedback)};
  endfunction

  function automatic state_t apply_matrix(input matrix_t matrix, input state_t state);
    state_t result;
    result = '0;
    for (int j = 0; j < G_W; j++) begin
      if (state[j]) begin
        result = result ^ matrix[j];
      end
    end
    return result;
  endfunction

  // Column j of matrix k is the state reached from stage j alone after 2^k steps
  function automatic matrix_set_t jump_matrices(input state_t feedback);
    matrix_set_t set;
    matrix_t     previous;
    matrix_t     next;
    for (int j = 0; j < G_W; j++) begin
      set[0][j] = lfsr_step(state_t'(1) << j, feedback);
    end
    for (int k = 1; k < JUMP_SLOTS; k++) begin
      previous = set[k-1];
      for (int j = 0; j < G_W; j++) begin
        next[j] = apply_matrix(previous, previous[j]);
      end
      set[k] = next;
    end
    return set;
  endfunction

  // G2 phase selector, stage numbers 1 to 10, PRN 1 to 32
  function automatic state_t prn_taps(input logic [PRN_W-1:0] index);
    int first;
    int second;
    case (index)
      5'd0:    begin first = 2; second = 6;  end
      5'd1:    begin first = 3; second = 7;  end
      5'd2:    begin first = 4; second = 8;  end
      5'd3:    begin first = 5; second = 9;  end
      5'd4:    begin first = 1; second = 9;  end
      5'd5:    begin first = 2; second = 10; end
      5'd6:    begin first = 1; second = 8;  end
      5'd7:    begin first = 2; second = 9;  end
      5'd8:    begin first = 3; second = 10; end
      5'd9:    begin first = 2; second = 3;  end
      5'd10:   begin first = 3; second = 4;  end
      5'd11:   begin first = 5; second = 6;  end
      5'd12:   begin first = 6; second = 7;  end
      5'd13:   begin first = 7; second = 8;  end
      5'd14:   begin first = 8; second = 9;  end
      5'd15:   begin first = 9; second = 10; end
      5'd16:   begin first = 1; second = 4;  end
      5'd17:   begin first = 2; second = 5;  end
      5'd18:   begin first = 3; second = 6;  end
      5'd19:   begin first = 4; second = 7;  end
      5'd20:   begin first = 5; second = 8;  end
      5'd21:   begin first = 6; second = 9;  end
      5'd22:   begin first = 1; second = 3;  end
      5'd23:   begin first = 4; second = 6;  end
      5'd24:   begin first = 5; second = 7;  end
      5'd25:   begin first = 6; second = 8;  end
      5'd26:   begin first = 7; second = 9;  end
      5'd27:   begin first = 8; second = 10; end
      5'd28:   begin first = 1; second = 6;  end
      5'd29:   begin first = 2; second = 7;  end
      5'd30:   begin first = 3; second = 8;  end
      default: begin first = 4; second = 9;  end
    endcase
    return (state_t'(1) << (first - 1)) | (state_t'(1) << (second - 1));
  endfunction

  localparam matrix_set_t G1_JUMP = jump_matrices(G1_FEEDBACK);
  localparam matrix_set_t G2_JUMP = jump_matrices(G2_FEEDBACK);

  // ==========================================================================
  // Registers
  // ==========================================================================

  state_t                g1;
  state_t                g2;
  logic [31:0]           fraction;
  logic [31:0]           rate;
  logic [PRN_W-1:0]      prn;
  logic [32:0]           step_sum;

  state_t                jump_g1;
  state_t                jump_g2;
  logic [3:0]            jump_count;
  logic                  jump_busy;
  logic [32:0]           load_sum;

  state_t                tap_mask;
  state_t                loaded_tap_mask;
  state_t                jump_g1_next;
  state_t                jump_g2_next;
  logic                  jump_bit;
  logic [JUMP_SLOTS-1:0] chip_number;

  assign tap_mask        = prn_taps(prn);
  assign loaded_tap_mask = prn_taps(frozen_prn);
  assign jump_busy       = (jump_count != 4'(JUMP_STEPS));

  // ==========================================================================
  // Jump ahead
  // ==========================================================================

  // One chip number bit a cycle, least significant first, from chip 0. The
  // matrix set is padded to the counter's range so that the idle count of 10
  // still selects a defined entry.
  assign chip_number = JUMP_SLOTS'(frozen_phase[31:CHIP_LSB]);

  always_comb begin
    jump_bit     = chip_number[jump_count];
    jump_g1_next = apply_matrix(G1_JUMP[jump_count], jump_g1);
    jump_g2_next = apply_matrix(G2_JUMP[jump_count], jump_g2);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      jump_g1    <= ALL_ONES;
      jump_g2    <= ALL_ONES;
      jump_count <= 4'(JUMP_STEPS);
    end else if (jump_start) begin
      jump_g1    <= ALL_ONES;
      jump_g2    <= ALL_ONES;
      jump_count <= '0;
    end else if (jump_busy) begin
      if (jump_bit) begin
        jump_g1 <= jump_g1_next;
        jump_g2 <= jump_g2_next;
      end
      jump_count <= jump_count + 1'b1;
    end
  end

  // Loaded chip and first NCO step
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_sum    <= '0;
      chip_loaded <= 1'b1;
    end else begin
      load_sum    <= {1'b0, frozen_phase[CHIP_LSB-1:0], 10'b0} + {1'b0, frozen_rate};
      chip_loaded <= jump_g1[G_W-1] ^ (^(jump_g2 & loaded_tap_mask));
    end
  end

  // ==========================================================================
  // Generator and NCO
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      g1       <= ALL_ONES;
      g2       <= ALL_ONES;
      fraction <= '0;
      rate     <= '0;
      prn      <= '0;
    end else if (code_load) begin
      fraction <= load_sum[31:0];
      rate     <= frozen_rate;
      prn      <= frozen_prn;
      if (load_sum[32]) begin
        g1 <= lfsr_step(jump_g1, G1_FEEDBACK);
        g2 <= lfsr_step(jump_g2, G2_FEEDBACK);
      end else begin
        g1 <= jump_g1;
        g2 <= jump_g2;
      end
    end else if (sample_taken) begin
      fraction <= step_sum[31:0];
      if (step_sum[32]) begin
        g1 <= lfsr_step(g1, G1_FEEDBACK);
        g2 <= lfsr_step(g2, G2_FEEDBACK);
      end
    end
  end

  // The sum and the chip are formed a cycle after each change, well inside the
  // six cycles between strobes.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_sum <= '0;
      chip_now <= 1'b1;
    end else begin
      step_sum <= {1'b0, fraction} + {1'b0, rate};
      chip_now <= g1[G_W-1] ^ (^(g2 & tap_mask));
    end
  end

  // Jump finished before its epoch
  always_ff @(posedge clk) begin
    if (code_load) begin
      assert (!jump_busy)
        else $error("ddm_code_gen: code loaded while the jump is at step %0d", jump_count);
    end
  end

endmodule
