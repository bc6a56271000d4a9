// ----------------------------------------------------------------------------
// ddm_block_timer.sv : sample, block and interval counters
// ----------------------------------------------------------------------------

module ddm_block_timer
  import ddm_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                sample_taken,
  input  logic                length_load,
  input  logic [LENGTH_W-1:0] length_value,
  output logic                dump_point,
  output logic                boundary_point,
  output logic                freeze_point
);

  localparam int SAMPLE_W = $clog2(BLOCK_SAMPLES);

  localparam logic [SAMPLE_W-1:0] LAST_SAMPLE  = SAMPLE_W'(BLOCK_SAMPLES - 1);
  localparam logic [LENGTH_W-1:0] LENGTH_MIN   = LENGTH_W'(MIN_BLOCKS);
  localparam logic [LENGTH_W-1:0] LENGTH_MAX   = LENGTH_W'(MAX_BLOCKS);
  localparam logic [LENGTH_W-1:0] LENGTH_RESET = LENGTH_W'(MIN_BLOCKS);

  logic [SAMPLE_W-1:0] sample_count;
  logic [LENGTH_W-1:0] block_count;
  logic [LENGTH_W-1:0] length;
  logic [LENGTH_W-1:0] length_last;
  logic [LENGTH_W-1:0] length_clamped;
  logic                block_end;
  logic                last_block;

  // Length clamp
  always_comb begin
    if (length_value < LENGTH_MIN) begin
      length_clamped = LENGTH_MIN;
    end else if (length_value > LENGTH_MAX) begin
      length_clamped = LENGTH_MAX;
    end else begin
      length_clamped = length_value;
    end
  end

  // Active length
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      length      <= LENGTH_RESET;
      length_last <= LENGTH_RESET - 1'b1;
    end else begin
      if (length_load) begin
        length <= length_clamped;
      end
      length_last <= length - 1'b1;
    end
  end

  // Counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_count <= '0;
      block_count  <= '0;
    end else if (sample_taken) begin
      if (block_end) begin
        sample_count <= '0;
        if (last_block) begin
          block_count <= '0;
        end else begin
          block_count <= block_count + 1'b1;
        end
      end else begin
        sample_count <= sample_count + 1'b1;
      end
    end
  end

  // Position flags
  // The flags follow the counters one cycle late. Strobes are at least six
  // cycles apart and a load is followed by a strobe no sooner, so every strobe
  // sees settled flags.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_end      <= 1'b0;
      last_block     <= 1'b0;
      dump_point     <= 1'b1;
      boundary_point <= 1'b1;
      freeze_point   <= 1'b0;
    end else begin
      block_end      <= (sample_count == LAST_SAMPLE);
      last_block     <= (block_count == length_last);
      dump_point     <= (sample_count == '0);
      boundary_point <= (sample_count == '0) && (block_count == '0);
      freeze_point   <= (sample_count == '0) && (block_count == length_last);
    end
  end

  // Counter range
  always_ff @(posedge clk) begin
    if (sample_taken) begin
      assert (sample_count <= LAST_SAMPLE)
        else $error("ddm_block_timer: sample count %0d out of range", sample_count);
      assert (block_count <= length_last)
        else $error("ddm_block_timer: block %0d beyond length %0d", block_count, length);
    end
  end

endmodule
