// ----------------------------------------------------------------------------
// twiddle_rom.sv
// Pipelined twiddle factors of the 1024-point circle
// ----------------------------------------------------------------------------

module twiddle_rom (
  input  logic        clk,
  input  logic [9:0]  index,
  input  logic        conjugate,
  output logic [15:0] twiddle_real,
  output logic [15:0] twiddle_imag,
  output logic [15:0] twiddle_real_negated,
  output logic [15:0] twiddle_imag_negated,
  output logic [15:0] conjugate_real,
  output logic [15:0] conjugate_imag
);

  logic [31:0] table_word;
  logic [1:0]  quadrant_lookup;
  logic [15:0] cosine;
  logic [15:0] sine;
  logic [15:0] cosine_negated;
  logic [15:0] sine_negated;
  logic [1:0]  quadrant;
  logic [15:0] angle_real;
  logic [15:0] angle_imag;
  logic [15:0] angle_real_negated;
  logic [15:0] angle_imag_negated;

  // --------------------------------------------------------------------------
  // Quarter-wave lookup
  // --------------------------------------------------------------------------

  // cos and sin of 2 pi r / 1024 in Q15, floor(32768 x + 0.5) limited to 32767
  always_ff @(posedge clk) begin
    quadrant_lookup <= index[9:8];
    case (index[7:0])
      8'd0:   table_word <= 32'h7fff_0000;
      8'd1:   table_word <= 32'h7fff_00c9;
      8'd2:   table_word <= 32'h7ffe_0192;
      8'd3:   table_word <= 32'h7ffa_025b;
      8'd4:   table_word <= 32'h7ff6_0324;
      8'd5:   table_word <= 32'h7ff1_03ed;
      8'd6:   table_word <= 32'h7fea_04b6;
      8'd7:   table_word <= 32'h7fe2_057f;
      8'd8:   table_word <= 32'h7fd9_0648;
      8'd9:   table_word <= 32'h7fce_0711;
      8'd10:  table_word <= 32'h7fc2_07d9;
      8'd11:  table_word <= 32'h7fb5_08a2;
      8'd12:  table_word <= 32'h7fa7_096b;
      8'd13:  table_word <= 32'h7f98_0a33;
      8'd14:  table_word <= 32'h7f87_0afb;
      8'd15:  table_word <= 32'h7f75_0bc4;
      8'd16:  table_word <= 32'h7f62_0c8c;
      8'd17:  table_word <= 32'h7f4e_0d54;
      8'd18:  table_word <= 32'h7f38_0e1c;
      8'd19:  table_word <= 32'h7f22_0ee4;
      8'd20:  table_word <= 32'h7f0a_0fab;
      8'd21:  table_word <= 32'h7ef0_1073;
      8'd22:  table_word <= 32'h7ed6_113a;
      8'd23:  table_word <= 32'h7eba_1201;
      8'd24:  table_word <= 32'h7e9d_12c8;
      8'd25:  table_word <= 32'h7e7f_138f;
      8'd26:  table_word <= 32'h7e60_1455;
      8'd27:  table_word <= 32'h7e3f_151c;
      8'd28:  table_word <= 32'h7e1e_15e2;
      8'd29:  table_word <= 32'h7dfb_16a8;
      8'd30:  table_word <= 32'h7dd6_176e;
      8'd31:  table_word <= 32'h7db1_1833;
      8'd32:  table_word <= 32'h7d8a_18f9;
      8'd33:  table_word <= 32'h7d63_19be;
      8'd34:  table_word <= 32'h7d3a_1a83;
      8'd35:  table_word <= 32'h7d0f_1b47;
      8'd36:  table_word <= 32'h7ce4_1c0c;
      8'd37:  table_word <= 32'h7cb7_1cd0;
      8'd38:  table_word <= 32'h7c89_1d93;
      8'd39:  table_word <= 32'h7c5a_1e57;
      8'd40:  table_word <= 32'h7c2a_1f1a;
      8'd41:  table_word <= 32'h7bf9_1fdd;
      8'd42:  table_word <= 32'h7bc6_209f;
      8'd43:  table_word <= 32'h7b92_2162;
      8'd44:  table_word <= 32'h7b5d_2224;
      8'd45:  table_word <= 32'h7b27_22e5;
      8'd46:  table_word <= 32'h7aef_23a7;
      8'd47:  table_word <= 32'h7ab7_2467;
      8'd48:  table_word <= 32'h7a7d_2528;
      8'd49:  table_word <= 32'h7a42_25e8;
      8'd50:  table_word <= 32'h7a06_26a8;
      8'd51:  table_word <= 32'h79c9_2768;
      8'd52:  table_word <= 32'h798a_2827;
      8'd53:  table_word <= 32'h794a_28e5;
      8'd54:  table_word <= 32'h790a_29a4;
      8'd55:  table_word <= 32'h78c8_2a62;
      8'd56:  table_word <= 32'h7885_2b1f;
      8'd57:  table_word <= 32'h7840_2bdc;
      8'd58:  table_word <= 32'h77fb_2c99;
      8'd59:  table_word <= 32'h77b4_2d55;
      8'd60:  table_word <= 32'h776c_2e11;
      8'd61:  table_word <= 32'h7723_2ecc;
      8'd62:  table_word <= 32'h76d9_2f87;
      8'd63:  table_word <= 32'h768e_3042;
      8'd64:  table_word <= 32'h7642_30fc;
      8'd65:  table_word <= 32'h75f4_31b5;
      8'd66:  table_word <= 32'h75a6_326e;
      8'd67:  table_word <= 32'h7556_3327;
      8'd68:  table_word <= 32'h7505_33df;
      8'd69:  table_word <= 32'h74b3_3497;
      8'd70:  table_word <= 32'h7460_354e;
      8'd71:  table_word <= 32'h740b_3604;
      8'd72:  table_word <= 32'h73b6_36ba;
      8'd73:  table_word <= 32'h735f_3770;
      8'd74:  table_word <= 32'h7308_3825;
      8'd75:  table_word <= 32'h72af_38d9;
      8'd76:  table_word <= 32'h7255_398d;
      8'd77:  table_word <= 32'h71fa_3a40;
      8'd78:  table_word <= 32'h719e_3af3;
      8'd79:  table_word <= 32'h7141_3ba5;
      8'd80:  table_word <= 32'h70e3_3c57;
      8'd81:  table_word <= 32'h7083_3d08;
      8'd82:  table_word <= 32'h7023_3db8;
      8'd83:  table_word <= 32'h6fc2_3e68;
      8'd84:  table_word <= 32'h6f5f_3f17;
      8'd85:  table_word <= 32'h6efb_3fc6;
      8'd86:  table_word <= 32'h6e97_4074;
      8'd87:  table_word <= 32'h6e31_4121;
      8'd88:  table_word <= 32'h6dca_41ce;
      8'd89:  table_word <= 32'h6d62_427a;
      8'd90:  table_word <= 32'h6cf9_4326;
      8'd91:  table_word <= 32'h6c8f_43d1;
      8'd92:  table_word <= 32'h6c24_447b;
      8'd93:  table_word <= 32'h6bb8_4524;
      8'd94:  table_word <= 32'h6b4b_45cd;
      8'd95:  table_word <= 32'h6add_4675;
      8'd96:  table_word <= 32'h6a6e_471d;
      8'd97:  table_word <= 32'h69fd_47c4;
      8'd98:  table_word <= 32'h698c_486a;
      8'd99:  table_word <= 32'h691a_490f;
      8'd100: table_word <= 32'h68a7_49b4;
      8'd101: table_word <= 32'h6832_4a58;
      8'd102: table_word <= 32'h67bd_4afb;
      8'd103: table_word <= 32'h6747_4b9e;
      8'd104: table_word <= 32'h66d0_4c40;
      8'd105: table_word <= 32'h6657_4ce1;
      8'd106: table_word <= 32'h65de_4d81;
      8'd107: table_word <= 32'h6564_4e21;
      8'd108: table_word <= 32'h64e9_4ec0;
      8'd109: table_word <= 32'h646c_4f5e;
      8'd110: table_word <= 32'h63ef_4ffb;
      8'd111: table_word <= 32'h6371_5098;
      8'd112: table_word <= 32'h62f2_5134;
      8'd113: table_word <= 32'h6272_51cf;
      8'd114: table_word <= 32'h61f1_5269;
      8'd115: table_word <= 32'h616f_5303;
      8'd116: table_word <= 32'h60ec_539b;
      8'd117: table_word <= 32'h6068_5433;
      8'd118: table_word <= 32'h5fe4_54ca;
      8'd119: table_word <= 32'h5f5e_5560;
      8'd120: table_word <= 32'h5ed7_55f6;
      8'd121: table_word <= 32'h5e50_568a;
      8'd122: table_word <= 32'h5dc8_571e;
      8'd123: table_word <= 32'h5d3e_57b1;
      8'd124: table_word <= 32'h5cb4_5843;
      8'd125: table_word <= 32'h5c29_58d4;
      8'd126: table_word <= 32'h5b9d_5964;
      8'd127: table_word <= 32'h5b10_59f4;
      8'd128: table_word <= 32'h5a82_5a82;
      8'd129: table_word <= 32'h59f4_5b10;
      8'd130: table_word <= 32'h5964_5b9d;
      8'd131: table_word <= 32'h58d4_5c29;
      8'd132: table_word <= 32'h5843_5cb4;
      8'd133: table_word <= 32'h57b1_5d3e;
      8'd134: table_word <= 32'h571e_5dc8;
      8'd135: table_word <= 32'h568a_5e50;
      8'd136: table_word <= 32'h55f6_5ed7;
      8'd137: table_word <= 32'h5560_5f5e;
      8'd138: table_word <= 32'h54ca_5fe4;
      8'd139: table_word <= 32'h5433_6068;
      8'd140: table_word <= 32'h539b_60ec;
      8'd141: table_word <= 32'h5303_616f;
      8'd142: table_word <= 32'h5269_61f1;
      8'd143: table_word <= 32'h51cf_6272;
      8'd144: table_word <= 32'h5134_62f2;
      8'd145: table_word <= 32'h5098_6371;
      8'd146: table_word <= 32'h4ffb_63ef;
      8'd147: table_word <= 32'h4f5e_646c;
      8'd148: table_word <= 32'h4ec0_64e9;
      8'd149: table_word <= 32'h4e21_6564;
      8'd150: table_word <= 32'h4d81_65de;
      8'd151: table_word <= 32'h4ce1_6657;
      8'd152: table_word <= 32'h4c40_66d0;
      8'd153: table_word <= 32'h4b9e_6747;
      8'd154: table_word <= 32'h4afb_67bd;
      8'd155: table_word <= 32'h4a58_6832;
      8'd156: table_word <= 32'h49b4_68a7;
      8'd157: table_word <= 32'h490f_691a;
      8'd158: table_word <= 32'h486a_698c;
      8'd159: table_word <= 32'h47c4_69fd;
      8'd160: table_word <= 32'h471d_6a6e;
      8'd161: table_word <= 32'h4675_6add;
      8'd162: table_word <= 32'h45cd_6b4b;
      8'd163: table_word <= 32'h4524_6bb8;
      8'd164: table_word <= 32'h447b_6c24;
      8'd165: table_word <= 32'h43d1_6c8f;
      8'd166: table_word <= 32'h4326_6cf9;
      8'd167: table_word <= 32'h427a_6d62;
      8'd168: table_word <= 32'h41ce_6dca;
      8'd169: table_word <= 32'h4121_6e31;
      8'd170: table_word <= 32'h4074_6e97;
      8'd171: table_word <= 32'h3fc6_6efb;
      8'd172: table_word <= 32'h3f17_6f5f;
      8'd173: table_word <= 32'h3e68_6fc2;
      8'd174: table_word <= 32'h3db8_7023;
      8'd175: table_word <= 32'h3d08_7083;
      8'd176: table_word <= 32'h3c57_70e3;
      8'd177: table_word <= 32'h3ba5_7141;
      8'd178: table_word <= 32'h3af3_719e;
      8'd179: table_word <= 32'h3a40_71fa;
      8'd180: table_word <= 32'h398d_7255;
      8'd181: table_word <= 32'h38d9_72af;
      8'd182: table_word <= 32'h3825_7308;
      8'd183: table_word <= 32'h3770_735f;
      8'd184: table_word <= 32'h36ba_73b6;
      8'd185: table_word <= 32'h3604_740b;
      8'd186: table_word <= 32'h354e_7460;
      8'd187: table_word <= 32'h3497_74b3;
      8'd188: table_word <= 32'h33df_7505;
      8'd189: table_word <= 32'h3327_7556;
      8'd190: table_word <= 32'h326e_75a6;
      8'd191: table_word <= 32'h31b5_75f4;
      8'd192: table_word <= 32'h30fc_7642;
      8'd193: table_word <= 32'h3042_768e;
      8'd194: table_word <= 32'h2f87_76d9;
      8'd195: table_word <= 32'h2ecc_7723;
      8'd196: table_word <= 32'h2e11_776c;
      8'd197: table_word <= 32'h2d55_77b4;
      8'd198: table_word <= 32'h2c99_77fb;
      8'd199: table_word <= 32'h2bdc_7840;
      8'd200: table_word <= 32'h2b1f_7885;
      8'd201: table_word <= 32'h2a62_78c8;
      8'd202: table_word <= 32'h29a4_790a;
      8'd203: table_word <= 32'h28e5_794a;
      8'd204: table_word <= 32'h2827_798a;
      8'd205: table_word <= 32'h2768_79c9;
      8'd206: table_word <= 32'h26a8_7a06;
      8'd207: table_word <= 32'h25e8_7a42;
      8'd208: table_word <= 32'h2528_7a7d;
      8'd209: table_word <= 32'h2467_7ab7;
      8'd210: table_word <= 32'h23a7_7aef;
      8'd211: table_word <= 32'h22e5_7b27;
      8'd212: table_word <= 32'h2224_7b5d;
      8'd213: table_word <= 32'h2162_7b92;
      8'd214: table_word <= 32'h209f_7bc6;
      8'd215: table_word <= 32'h1fdd_7bf9;
      8'd216: table_word <= 32'h1f1a_7c2a;
      8'd217: table_word <= 32'h1e57_7c5a;
      8'd218: table_word <= 32'h1d93_7c89;
      8'd219: table_word <= 32'h1cd0_7cb7;
      8'd220: table_word <= 32'h1c0c_7ce4;
      8'd221: table_word <= 32'h1b47_7d0f;
      8'd222: table_word <= 32'h1a83_7d3a;
      8'd223: table_word <= 32'h19be_7d63;
      8'd224: table_word <= 32'h18f9_7d8a;
      8'd225: table_word <= 32'h1833_7db1;
      8'd226: table_word <= 32'h176e_7dd6;
      8'd227: table_word <= 32'h16a8_7dfb;
      8'd228: table_word <= 32'h15e2_7e1e;
      8'd229: table_word <= 32'h151c_7e3f;
      8'd230: table_word <= 32'h1455_7e60;
      8'd231: table_word <= 32'h138f_7e7f;
      8'd232: table_word <= 32'h12c8_7e9d;
      8'd233: table_word <= 32'h1201_7eba;
      8'd234: table_word <= 32'h113a_7ed6;
      8'd235: table_word <= 32'h1073_7ef0;
      8'd236: table_word <= 32'h0fab_7f0a;
      8'd237: table_word <= 32'h0ee4_7f22;
      8'd238: table_word <= 32'h0e1c_7f38;
      8'd239: table_word <= 32'h0d54_7f4e;
      8'd240: table_word <= 32'h0c8c_7f62;
      8'd241: table_word <= 32'h0bc4_7f75;
      8'd242: table_word <= 32'h0afb_7f87;
      8'd243: table_word <= 32'h0a33_7f98;
      8'd244: table_word <= 32'h096b_7fa7;
      8'd245: table_word <= 32'h08a2_7fb5;
      8'd246: table_word <= 32'h07d9_7fc2;
      8'd247: table_word <= 32'h0711_7fce;
      8'd248: table_word <= 32'h0648_7fd9;
      8'd249: table_word <= 32'h057f_7fe2;
      8'd250: table_word <= 32'h04b6_7fea;
      8'd251: table_word <= 32'h03ed_7ff1;
      8'd252: table_word <= 32'h0324_7ff6;
      8'd253: table_word <= 32'h025b_7ffa;
      8'd254: table_word <= 32'h0192_7ffe;
      8'd255: table_word <= 32'h00c9_7fff;
    endcase
  end

  // --------------------------------------------------------------------------
  // Negation
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    quadrant       <= quadrant_lookup;
    cosine         <= table_word[31:16];
    sine           <= table_word[15:0];
    cosine_negated <= -table_word[31:16];
    sine_negated   <= -table_word[15:0];
  end

  // --------------------------------------------------------------------------
  // Quadrant selection
  // --------------------------------------------------------------------------

  // W = exp(-j 2 pi index / 1024): real part cos, imaginary part -sin
  always_comb begin
    case (quadrant)
      2'd0: begin
        angle_real         = cosine;
        angle_imag         = sine_negated;
        angle_real_negated = cosine_negated;
        angle_imag_negated = sine;
      end
      2'd1: begin
        angle_real         = sine_negated;
        angle_imag         = cosine_negated;
        angle_real_negated = sine;
        angle_imag_negated = cosine;
      end
      2'd2: begin
        angle_real         = cosine_negated;
        angle_imag         = sine;
        angle_real_negated = cosine;
        angle_imag_negated = sine_negated;
      end
      default: begin
        angle_real         = sine;
        angle_imag         = cosine;
        angle_real_negated = sine_negated;
        angle_imag_negated = cosine_negated;
      end
    endcase
  end

  // The weights of the second operand's imaginary part change sign when it
  // is used conjugated, in the real split.
  always_ff @(posedge clk) begin
    twiddle_real         <= angle_real;
    twiddle_imag         <= angle_imag;
    twiddle_real_negated <= angle_real_negated;
    twiddle_imag_negated <= angle_imag_negated;
    conjugate_real       <= conjugate ? angle_real : angle_real_negated;
    conjugate_imag       <= conjugate ? angle_imag_negated : angle_imag;
  end

endmodule
