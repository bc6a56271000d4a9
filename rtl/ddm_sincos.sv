// ----------------------------------------------------------------------------
// ddm_sincos.sv : 8-bit sine and cosine table, quarter wave
// ----------------------------------------------------------------------------

module ddm_sincos (
  input  logic [7:0] index,
  output logic       sine_negative,
  output logic [6:0] sine_magnitude,
  output logic       cosine_negative,
  output logic [6:0] cosine_magnitude
);

  logic [1:0] quadrant;
  logic [5:0] quarter_index;
  logic [6:0] sine_quarter;
  logic [6:0] cosine_quarter;

  assign quadrant      = index[7:6];
  assign quarter_index = index[5:0];

  // round(127 sin(2 pi j / 256)), j = 0 to 63
  always_comb begin
    case (quarter_index)
      6'd0  : sine_quarter = 7'd0;
      6'd1  : sine_quarter = 7'd3;
      6'd2  : sine_quarter = 7'd6;
      6'd3  : sine_quarter = 7'd9;
      6'd4  : sine_quarter = 7'd12;
      6'd5  : sine_quarter = 7'd16;
      6'd6  : sine_quarter = 7'd19;
      6'd7  : sine_quarter = 7'd22;
      6'd8  : sine_quarter = 7'd25;
      6'd9  : sine_quarter = 7'd28;
      6'd10 : sine_quarter = 7'd31;
      6'd11 : sine_quarter = 7'd34;
      6'd12 : sine_quarter = 7'd37;
      6'd13 : sine_quarter = 7'd40;
      6'd14 : sine_quarter = 7'd43;
      6'd15 : sine_quarter = 7'd46;
      6'd16 : sine_quarter = 7'd49;
      6'd17 : sine_quarter = 7'd51;
      6'd18 : sine_quarter = 7'd54;
      6'd19 : sine_quarter = 7'd57;
      6'd20 : sine_quarter = 7'd60;
      6'd21 : sine_quarter = 7'd63;
      6'd22 : sine_quarter = 7'd65;
      6'd23 : sine_quarter = 7'd68;
      6'd24 : sine_quarter = 7'd71;
      6'd25 : sine_quarter = 7'd73;
      6'd26 : sine_quarter = 7'd76;
      6'd27 : sine_quarter = 7'd78;
      6'd28 : sine_quarter = 7'd81;
      6'd29 : sine_quarter = 7'd83;
      6'd30 : sine_quarter = 7'd85;
      6'd31 : sine_quarter = 7'd88;
      6'd32 : sine_quarter = 7'd90;
      6'd33 : sine_quarter = 7'd92;
      6'd34 : sine_quarter = 7'd94;
      6'd35 : sine_quarter = 7'd96;
      6'd36 : sine_quarter = 7'd98;
      6'd37 : sine_quarter = 7'd100;
      6'd38 : sine_quarter = 7'd102;
      6'd39 : sine_quarter = 7'd104;
      6'd40 : sine_quarter = 7'd106;
      6'd41 : sine_quarter = 7'd107;
      6'd42 : sine_quarter = 7'd109;
      6'd43 : sine_quarter = 7'd111;
      6'd44 : sine_quarter = 7'd112;
      6'd45 : sine_quarter = 7'd113;
      6'd46 : sine_quarter = 7'd115;
      6'd47 : sine_quarter = 7'd116;
      6'd48 : sine_quarter = 7'd117;
      6'd49 : sine_quarter = 7'd118;
      6'd50 : sine_quarter = 7'd120;
      6'd51 : sine_quarter = 7'd121;
      6'd52 : sine_quarter = 7'd122;
      6'd53 : sine_quarter = 7'd122;
      6'd54 : sine_quarter = 7'd123;
      6'd55 : sine_quarter = 7'd124;
      6'd56 : sine_quarter = 7'd125;
      6'd57 : sine_quarter = 7'd125;
      6'd58 : sine_quarter = 7'd126;
      6'd59 : sine_quarter = 7'd126;
      6'd60 : sine_quarter = 7'd126;
      6'd61 : sine_quarter = 7'd127;
      6'd62 : sine_quarter = 7'd127;
      6'd63 : sine_quarter = 7'd127;
    endcase
  end

  // round(127 cos(2 pi j / 256)), j = 0 to 63
  always_comb begin
    case (quarter_index)
      6'd0  : cosine_quarter = 7'd127;
      6'd1  : cosine_quarter = 7'd127;
      6'd2  : cosine_quarter = 7'd127;
      6'd3  : cosine_quarter = 7'd127;
      6'd4  : cosine_quarter = 7'd126;
      6'd5  : cosine_quarter = 7'd126;
      6'd6  : cosine_quarter = 7'd126;
      6'd7  : cosine_quarter = 7'd125;
      6'd8  : cosine_quarter = 7'd125;
      6'd9  : cosine_quarter = 7'd124;
      6'd10 : cosine_quarter = 7'd123;
      6'd11 : cosine_quarter = 7'd122;
      6'd12 : cosine_quarter = 7'd122;
      6'd13 : cosine_quarter = 7'd121;
      6'd14 : cosine_quarter = 7'd120;
      6'd15 : cosine_quarter = 7'd118;
      6'd16 : cosine_quarter = 7'd117;
      6'd17 : cosine_quarter = 7'd116;
      6'd18 : cosine_quarter = 7'd115;
      6'd19 : cosine_quarter = 7'd113;
      6'd20 : cosine_quarter = 7'd112;
      6'd21 : cosine_quarter = 7'd111;
      6'd22 : cosine_quarter = 7'd109;
      6'd23 : cosine_quarter = 7'd107;
      6'd24 : cosine_quarter = 7'd106;
      6'd25 : cosine_quarter = 7'd104;
      6'd26 : cosine_quarter = 7'd102;
      6'd27 : cosine_quarter = 7'd100;
      6'd28 : cosine_quarter = 7'd98;
      6'd29 : cosine_quarter = 7'd96;
      6'd30 : cosine_quarter = 7'd94;
      6'd31 : cosine_quarter = 7'd92;
      6'd32 : cosine_quarter = 7'd90;
      6'd33 : cosine_quarter = 7'd88;
      6'd34 : cosine_quarter = 7'd85;
      6'd35 : cosine_quarter = 7'd83;
      6'd36 : cosine_quarter = 7'd81;
      6'd37 : cosine_quarter = 7'd78;
      6'd38 : cosine_quarter = 7'd76;
      6'd39 : cosine_quarter = 7'd73;
      6'd40 : cosine_quarter = 7'd71;
      6'd41 : cosine_quarter = 7'd68;
      6'd42 : cosine_quarter = 7'd65;
      6'd43 : cosine_quarter = 7'd63;
      6'd44 : cosine_quarter = 7'd60;
      6'd45 : cosine_quarter = 7'd57;
      6'd46 : cosine_quarter = 7'd54;
      6'd47 : cosine_quarter = 7'd51;
      6'd48 : cosine_quarter = 7'd49;
      6'd49 : cosine_quarter = 7'd46;
      6'd50 : cosine_quarter = 7'd43;
      6'd51 : cosine_quarter = 7'd40;
      6'd52 : cosine_quarter = 7'd37;
      6'd53 : cosine_quarter = 7'd34;
      6'd54 : cosine_quarter = 7'd31;
      6'd55 : cosine_quarter = 7'd28;
      6'd56 : cosine_quarter = 7'd25;
      6'd57 : cosine_quarter = 7'd22;
      6'd58 : cosine_quarter = 7'd19;
      6'd59 : cosine_quarter = 7'd16;
      6'd60 : cosine_quarter = 7'd12;
      6'd61 : cosine_quarter = 7'd9;
      6'd62 : cosine_quarter = 7'd6;
      6'd63 : cosine_quarter = 7'd3;
    endcase
  end

  // Quadrant symmetry
  // Odd quadrants swap sine and cosine. Entries are not ties, so rounding is
  // symmetric and the folded values equal the full 256-entry table exactly.
  assign sine_magnitude   = quadrant[0] ? cosine_quarter : sine_quarter;
  assign cosine_magnitude = quadrant[0] ? sine_quarter : cosine_quarter;
  assign sine_negative    = quadrant[1];
  assign cosine_negative  = quadrant[1] ^ quadrant[0];

endmodule
