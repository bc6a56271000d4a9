// ----------------------------------------------------------------------------
// ddm_slice.sv : coherent integrator slice of one tile
// ----------------------------------------------------------------------------

module ddm_slice
  import ddm_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // Drain of the tile
  input  logic                  drain_valid,
  input  logic                  drain_epoch,
  input  logic [PARTIAL_W-1:0]  drain_i,
  input  logic [PARTIAL_W-1:0]  drain_q,

  // Detector side
  input  logic                  detector_read,
  input  logic [6:0]            detector_cell,
  output logic                  busy,
  output logic                  opened,
  output logic                  finished_valid,

  // I and Q SRAMs
  output logic                  sram_write_en,
  output logic [7:0]            sram_write_addr,
  output logic [31:0]           sram_write_data_i,
  output logic [31:0]           sram_write_data_q,
  output logic                  sram_read_en,
  output logic [7:0]            sram_read_addr,
  input  logic [COHERENT_W-1:0] sram_read_data_i,
  input  logic [COHERENT_W-1:0] sram_read_data_q
);

  // --------------------------------------------------------------------------
  // Drain register, the top side of the tile boundary
  // --------------------------------------------------------------------------

  logic                 word_valid;
  logic                 word_epoch;
  logic [PARTIAL_W-1:0] word_i;
  logic [PARTIAL_W-1:0] word_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_epoch <= 1'b0;
      word_i     <= '0;
      word_q     <= '0;
    end else begin
      word_valid <= drain_valid;
      word_epoch <= drain_epoch;
      word_i     <= drain_i;
      word_q     <= drain_q;
    end
  end

  // --------------------------------------------------------------------------
  // Cell counter and banks
  // --------------------------------------------------------------------------

  logic [6:0] cell_index;
  logic       bank;
  logic [1:0] bank_valid;
  logic       open_bank;
  logic       word_bank;
  logic       accept;
  logic       slice_read;

  assign open_bank  = word_valid && word_epoch && (cell_index == 7'd0);
  assign word_bank  = open_bank ? ~bank : bank;

  // Words before the first opened bank are dropped
  assign accept     = word_valid && (word_epoch || bank_valid[bank]);

  // An epoch block adds to zero, so it needs no read
  assign slice_read = accept && !word_epoch;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cell_index <= '0;
      bank       <= 1'b1;
      bank_valid <= '0;
      opened     <= 1'b0;
    end else begin
      if (word_valid) begin
        cell_index <= cell_index + 7'd1;
      end else begin
        cell_index <= '0;
      end
      opened <= open_bank;
      if (open_bank) begin
        bank              <= ~bank;
        bank_valid[~bank] <= 1'b1;
      end
    end
  end

  assign busy           = word_valid;
  assign finished_valid = bank_valid[~bank];

  // Port B: the slice while its tile drains, the detector otherwise
  assign sram_read_en   = word_valid ? slice_read : detector_read;
  assign sram_read_addr = word_valid ? {bank, cell_index} : {~bank, detector_cell};

  // --------------------------------------------------------------------------
  // Read latency
  // --------------------------------------------------------------------------

  logic [2:1]                 stage_valid;
  logic [2:1]                 stage_zero;
  logic [2:1][7:0]            stage_addr;
  logic [2:1][PARTIAL_W-1:0]  stage_i;
  logic [2:1][PARTIAL_W-1:0]  stage_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_zero  <= '0;
      stage_addr  <= '0;
      stage_i     <= '0;
      stage_q     <= '0;
    end else begin
      stage_valid[1] <= accept;
      stage_zero[1]  <= word_epoch;
      stage_addr[1]  <= {word_bank, cell_index};
      stage_i[1]     <= word_i;
      stage_q[1]     <= word_q;
      stage_valid[2] <= stage_valid[1];
      stage_zero[2]  <= stage_zero[1];
      stage_addr[2]  <= stage_addr[1];
      stage_i[2]     <= stage_i[1];
      stage_q[2]     <= stage_q[1];
    end
  end

  // --------------------------------------------------------------------------
  // Coherent add
  // --------------------------------------------------------------------------

  logic [COHERENT_W-1:0] previous_i;
  logic [COHERENT_W-1:0] previous_q;
  logic [COHERENT_W-1:0] partial_i;
  logic [COHERENT_W-1:0] partial_q;
  logic [COHERENT_W-1:0] sum_i;
  logic [COHERENT_W-1:0] sum_q;

  assign previous_i = stage_zero[2] ? '0 : sram_read_data_i;
  assign previous_q = stage_zero[2] ? '0 : sram_read_data_q;
  assign partial_i  = {{(COHERENT_W-PARTIAL_W){stage_i[2][PARTIAL_W-1]}}, stage_i[2]};
  assign partial_q  = {{(COHERENT_W-PARTIAL_W){stage_q[2][PARTIAL_W-1]}}, stage_q[2]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_write_en   <= 1'b0;
      sram_write_addr <= '0;
      sum_i           <= '0;
      sum_q           <= '0;
    end else begin
      sram_write_en   <= stage_valid[2];
      sram_write_addr <= stage_addr[2];
      sum_i           <= previous_i + partial_i;
      sum_q           <= previous_q + partial_q;
    end
  end

  // Stored sign-extended to the SRAM width
  assign sram_write_data_i = {{(32-COHERENT_W){sum_i[COHERENT_W-1]}}, sum_i};
  assign sram_write_data_q = {{(32-COHERENT_W){sum_q[COHERENT_W-1]}}, sum_q};

endmodule
