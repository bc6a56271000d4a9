// ----------------------------------------------------------------------------
// ddm_word_store.sv : last eight rotator words of the word chain
// ----------------------------------------------------------------------------

module ddm_word_store
  import ddm_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_en,

  // Word chain
  input  logic                                   west_valid,
  input  logic [PHASE_W-1:0]                     west_data,
  output logic                                   east_valid,
  output logic [PHASE_W-1:0]                     east_data,

  // Kept words, oldest first
  output logic [WORDS_PER_TILE-1:0][PHASE_W-1:0] words,
  output logic                                   words_fresh,
  input  logic                                   words_taken
);

  // ==========================================================================
  // West register
  // ==========================================================================
  logic               input_clk;
  logic               word_valid;
  logic [PHASE_W-1:0] word;

  ddm_clock_gate u_input_gate (
    .clk       (clk),
    .enable    (west_valid),
    .scan_en   (scan_en),
    .gated_clk (input_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= west_valid;
    end
  end

  always_ff @(posedge input_clk or negedge rst_n) begin
    if (!rst_n) begin
      word <= '0;
    end else begin
      word <= west_data;
    end
  end

  // ==========================================================================
  // Store and east register
  // ==========================================================================
  // Every word pushes the oldest one out east, including the reset words
  // before eight have arrived.
  logic store_clk;

  ddm_clock_gate u_store_gate (
    .clk       (clk),
    .enable    (word_valid),
    .scan_en   (scan_en),
    .gated_clk (store_clk)
  );

  always_ff @(posedge store_clk or negedge rst_n) begin
    if (!rst_n) begin
      words     <= '0;
      east_data <= '0;
    end else begin
      words     <= {word, words[WORDS_PER_TILE-1:1]};
      east_data <= words[0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      east_valid <= 1'b0;
    end else begin
      east_valid <= word_valid;
    end
  end

  // ==========================================================================
  // Fresh flag
  // ==========================================================================
  // Set by any arriving word and cleared when an epoch loads the rotators
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      words_fresh <= 1'b0;
    end else if (word_valid) begin
      words_fresh <= 1'b1;
    end else if (words_taken) begin
      words_fresh <= 1'b0;
    end
  end

endmodule
