// ----------------------------------------------------------------------------
// ddm_map_stream.sv : finished map out on AXI4-Stream
// ----------------------------------------------------------------------------

module ddm_map_stream
  import ddm_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Hand-over from the detector
  input  logic         start,
  input  logic         start_select,
  output logic         busy,

  // Finished power SRAM
  output logic         sram_select,
  output logic         sram_read,
  output logic [7:0]   sram_addr,
  input  logic [63:0]  sram_read_data,

  // AXI4-Stream
  output logic [31:0]  map_tdata,
  output logic         map_tvalid,
  output logic         map_tlast,
  input  logic         map_tready
);

  localparam int DEPTH     = 3;
  localparam int LAST_WORD = MAP_WORDS - 1;
  localparam int LAST_BEAT = MAP_CELLS - 1;

  // --------------------------------------------------------------------------
  // Word reads
  // --------------------------------------------------------------------------

  // A read is issued only while the words in flight and in the buffer leave
  // room for it, so read data is never lost under backpressure. Three words
  // cover the two-cycle read latency at one beat a cycle.

  logic       reading;
  logic [7:0] word;
  logic [1:0] outstanding;
  logic [2:1] in_flight;
  logic       issue;
  logic       push;
  logic       pop;
  logic       load_beat;

  assign issue = reading && (outstanding < 2'(DEPTH));
  assign push  = in_flight[2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading     <= 1'b0;
      word        <= '0;
      sram_select <= 1'b0;
      in_flight   <= '0;
      outstanding <= '0;
    end else begin
      if (start) begin
        reading     <= 1'b1;
        word        <= '0;
        sram_select <= start_select;
      end else if (issue) begin
        word <= word + 8'd1;
        if (word == 8'(LAST_WORD)) begin
          reading <= 1'b0;
        end
      end
      in_flight[1] <= issue;
      in_flight[2] <= in_flight[1];
      if (issue && !pop) begin
        outstanding <= outstanding + 2'd1;
      end else if (!issue && pop) begin
        outstanding <= outstanding - 2'd1;
      end
    end
  end

  assign sram_read = issue;
  assign sram_addr = word;

  // --------------------------------------------------------------------------
  // Word buffer
  // --------------------------------------------------------------------------

  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic [1:0]  stored;
  logic        half;
  logic [63:0] entries [DEPTH];
  logic [63:0] head;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      stored        <= '0;
      half          <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == 2'(DEPTH - 1)) ? 2'd0 : write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == 2'(DEPTH - 1)) ? 2'd0 : read_pointer + 2'd1;
      end
      if (push && !pop) begin
        stored <= stored + 2'd1;
      end else if (!push && pop) begin
        stored <= stored - 2'd1;
      end
      if (load_beat) begin
        half <= ~half;
      end
    end
  end

  // Entries load once in six cycles at most, so each has its own clock gate
  for (genvar k = 0; k < DEPTH; k++) begin : gen_entry
    logic entry_enable;
    logic entry_clk;

    assign entry_enable = push && (write_pointer == 2'(k));

    ddm_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (entry_enable),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    logic [63:0] entry;

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry <= '0;
      end else begin
        entry <= sram_read_data;
      end
    end

    assign entries[k] = entry;
  end

  assign head = entries[read_pointer];

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------

  logic [8:0] beat;

  assign load_beat = (!map_tvalid || map_tready) && (stored != '0);
  assign pop       = load_beat && half;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      map_tdata  <= '0;
      map_tvalid <= 1'b0;
      map_tlast  <= 1'b0;
      beat       <= '0;
      busy       <= 1'b0;
    end else begin
      if (load_beat) begin
        map_tdata  <= half ? head[63:32] : head[31:0];
        map_tvalid <= 1'b1;
        map_tlast  <= (beat == 9'(LAST_BEAT));
        beat       <= (beat == 9'(LAST_BEAT)) ? 9'd0 : beat + 9'd1;
      end else if (map_tready) begin
        map_tvalid <= 1'b0;
      end
      if (start) begin
        busy <= 1'b1;
      end else if (map_tvalid && map_tready && map_tlast) begin
        busy <= 1'b0;
      end
    end
  end

endmodule
