// ============================================================================
// sincos_table.sv
// Quarter-wave cosine and sine in 2 pi / 512 steps
// ============================================================================

module sincos_table (
  input  logic [8:0]  angle,
  output logic [7:0]  cosine,
  output logic [7:0]  sine
);

  // 127 sin(2 pi (index + 0.5) / 512), so mirrored indices are complements
  function automatic logic [6:0] quarter_sine(logic [6:0] index);
    logic [6:0] value;
    case (index)
      7'd0:   value = 7'd1;
      7'd1:   value = 7'd2;
      7'd2:   value = 7'd4;
      7'd3:   value = 7'd5;
      7'd4:   value = 7'd7;
      7'd5:   value = 7'd9;
      7'd6:   value = 7'd10;
      7'd7:   value = 7'd12;
      7'd8:   value = 7'd13;
      7'd9:   value = 7'd15;
      7'd10:  value = 7'd16;
      7'd11:  value = 7'd18;
      7'd12:  value = 7'd19;
      7'd13:  value = 7'd21;
      7'd14:  value = 7'd22;
      7'd15:  value = 7'd24;
      7'd16:  value = 7'd26;
      7'd17:  value = 7'd27;
      7'd18:  value = 7'd29;
      7'd19:  value = 7'd30;
      7'd20:  value = 7'd32;
      7'd21:  value = 7'd33;
      7'd22:  value = 7'd35;
      7'd23:  value = 7'd36;
      7'd24:  value = 7'd38;
      7'd25:  value = 7'd39;
      7'd26:  value = 7'd41;
      7'd27:  value = 7'd42;
      7'd28:  value = 7'd44;
      7'd29:  value = 7'd45;
      7'd30:  value = 7'd46;
      7'd31:  value = 7'd48;
      7'd32:  value = 7'd49;
      7'd33:  value = 7'd51;
      7'd34:  value = 7'd52;
      7'd35:  value = 7'd54;
      7'd36:  value = 7'd55;
      7'd37:  value = 7'd56;
      7'd38:  value = 7'd58;
      7'd39:  value = 7'd59;
      7'd40:  value = 7'd61;
      7'd41:  value = 7'd62;
      7'd42:  value = 7'd63;
      7'd43:  value = 7'd65;
      7'd44:  value = 7'd66;
      7'd45:  value = 7'd67;
      7'd46:  value = 7'd69;
      7'd47:  value = 7'd70;
      7'd48:  value = 7'd71;
      7'd49:  value = 7'd72;
      7'd50:  value = 7'd74;
      7'd51:  value = 7'd75;
      7'd52:  value = 7'd76;
      7'd53:  value = 7'd78;
      7'd54:  value = 7'd79;
      7'd55:  value = 7'd80;
      7'd56:  value = 7'd81;
      7'd57:  value = 7'd82;
      7'd58:  value = 7'd84;
      7'd59:  value = 7'd85;
      7'd60:  value = 7'd86;
      7'd61:  value = 7'd87;
      7'd62:  value = 7'd88;
      7'd63:  value = 7'd89;
      7'd64:  value = 7'd90;
      7'd65:  value = 7'd91;
      7'd66:  value = 7'd93;
      7'd67:  value = 7'd94;
      7'd68:  value = 7'd95;
      7'd69:  value = 7'd96;
      7'd70:  value = 7'd97;
      7'd71:  value = 7'd98;
      7'd72:  value = 7'd99;
      7'd73:  value = 7'd100;
      7'd74:  value = 7'd101;
      7'd75:  value = 7'd102;
      7'd76:  value = 7'd102;
      7'd77:  value = 7'd103;
      7'd78:  value = 7'd104;
      7'd79:  value = 7'd105;
      7'd80:  value = 7'd106;
      7'd81:  value = 7'd107;
      7'd82:  value = 7'd108;
      7'd83:  value = 7'd109;
      7'd84:  value = 7'd109;
      7'd85:  value = 7'd110;
      7'd86:  value = 7'd111;
      7'd87:  value = 7'd112;
      7'd88:  value = 7'd112;
      7'd89:  value = 7'd113;
      7'd90:  value = 7'd114;
      7'd91:  value = 7'd114;
      7'd92:  value = 7'd115;
      7'd93:  value = 7'd116;
      7'd94:  value = 7'd116;
      7'd95:  value = 7'd117;
      7'd96:  value = 7'd118;
      7'd97:  value = 7'd118;
      7'd98:  value = 7'd119;
      7'd99:  value = 7'd119;
      7'd100: value = 7'd120;
      7'd101: value = 7'd120;
      7'd102: value = 7'd121;
      7'd103: value = 7'd121;
      7'd104: value = 7'd122;
      7'd105: value = 7'd122;
      7'd106: value = 7'd123;
      7'd107: value = 7'd123;
      7'd108: value = 7'd123;
      7'd109: value = 7'd124;
      7'd110: value = 7'd124;
      7'd111: value = 7'd124;
      7'd112: value = 7'd125;
      7'd113: value = 7'd125;
      7'd114: value = 7'd125;
      7'd115: value = 7'd126;
      7'd116: value = 7'd126;
      7'd117: value = 7'd126;
      7'd118: value = 7'd126;
      7'd119: value = 7'd126;
      7'd120: value = 7'd126;
      7'd121: value = 7'd127;
      7'd122: value = 7'd127;
      7'd123: value = 7'd127;
      7'd124: value = 7'd127;
      7'd125: value = 7'd127;
      7'd126: value = 7'd127;
      7'd127: value = 7'd127;
      default: value = 7'd0;
    endcase
    return value;
  endfunction

  logic [1:0] quadrant;
  logic [6:0] offset;
  logic [6:0] sine_magnitude;
  logic [6:0] cosine_magnitude;
  logic       sine_negative;
  logic       cosine_negative;

  assign quadrant = angle[8:7];
  assign offset   = angle[6:0];

  assign sine_magnitude   = quarter_sine(quadrant[0] ? ~offset : offset);
  assign cosine_magnitude = quarter_sine(quadrant[0] ? offset : ~offset);
  assign sine_negative    = quadrant[1];
  assign cosine_negative  = quadrant[1] ^ quadrant[0];

  assign sine   = sine_negative ? -{1'b0, sine_magnitude} : {1'b0, sine_magnitude};
  assign cosine = cosine_negative ? -{1'b0, cosine_magnitude} : {1'b0, cosine_magnitude};

endmodule
