// ----------------------------------------------------------------------------
// nco.sv
// Slot-interleaved phase accumulators and cosine/sine table
// ----------------------------------------------------------------------------

module nco (
  input  logic        clk,

  // item in issue order, one slot per cycle
  input  logic        item_valid,
  input  logic        item_restart,
  input  logic [23:0] item_freq,

  // odd-valued 13-bit cosine and sine, two cycles later
  output logic [12:0] cosine,
  output logic [12:0] sine
);

  // --------------------------------------------------------------------------
  // First-octant tables
  // --------------------------------------------------------------------------

  // Entry j holds {sin, cos} as u with 2u + 1 the odd integer nearest to 4095
  // sin (cos) of 2 pi (j + 0.5) / 1024. With the half-step offset the octants
  // mirror exactly, and negating 2u + 1 is inverting u.
  function automatic logic [21:0] octant_entry(input logic [6:0] entry);
    case (entry)
      7'd0:   octant_entry = {11'd6,    11'd2047};
      7'd1:   octant_entry = {11'd18,   11'd2047};
      7'd2:   octant_entry = {11'd31,   11'd2047};
      7'd3:   octant_entry = {11'd43,   11'd2047};
      7'd4:   octant_entry = {11'd56,   11'd2046};
      7'd5:   octant_entry = {11'd69,   11'd2046};
      7'd6:   octant_entry = {11'd81,   11'd2045};
      7'd7:   octant_entry = {11'd94,   11'd2045};
      7'd8:   octant_entry = {11'd106,  11'd2044};
      7'd9:   octant_entry = {11'd119,  11'd2044};
      7'd10:  octant_entry = {11'd131,  11'd2043};
      7'd11:  octant_entry = {11'd144,  11'd2042};
      7'd12:  octant_entry = {11'd156,  11'd2041};
      7'd13:  octant_entry = {11'd169,  11'd2040};
      7'd14:  octant_entry = {11'd181,  11'd2039};
      7'd15:  octant_entry = {11'd194,  11'd2038};
      7'd16:  octant_entry = {11'd206,  11'd2037};
      7'd17:  octant_entry = {11'd219,  11'd2035};
      7'd18:  octant_entry = {11'd231,  11'd2034};
      7'd19:  octant_entry = {11'd244,  11'd2032};
      7'd20:  octant_entry = {11'd256,  11'd2031};
      7'd21:  octant_entry = {11'd269,  11'd2029};
      7'd22:  octant_entry = {11'd281,  11'd2028};
      7'd23:  octant_entry = {11'd294,  11'd2026};
      7'd24:  octant_entry = {11'd306,  11'd2024};
      7'd25:  octant_entry = {11'd319,  11'd2022};
      7'd26:  octant_entry = {11'd331,  11'd2020};
      7'd27:  octant_entry = {11'd343,  11'd2018};
      7'd28:  octant_entry = {11'd356,  11'd2016};
      7'd29:  octant_entry = {11'd368,  11'd2014};
      7'd30:  octant_entry = {11'd380,  11'd2011};
      7'd31:  octant_entry = {11'd393,  11'd2009};
      7'd32:  octant_entry = {11'd405,  11'd2006};
      7'd33:  octant_entry = {11'd417,  11'd2004};
      7'd34:  octant_entry = {11'd430,  11'd2001};
      7'd35:  octant_entry = {11'd442,  11'd1999};
      7'd36:  octant_entry = {11'd454,  11'd1996};
      7'd37:  octant_entry = {11'd466,  11'd1993};
      7'd38:  octant_entry = {11'd479,  11'd1990};
      7'd39:  octant_entry = {11'd491,  11'd1987};
      7'd40:  octant_entry = {11'd503,  11'd1984};
      7'd41:  octant_entry = {11'd515,  11'd1981};
      7'd42:  octant_entry = {11'd527,  11'd1978};
      7'd43:  octant_entry = {11'd540,  11'd1974};
      7'd44:  octant_entry = {11'd552,  11'd1971};
      7'd45:  octant_entry = {11'd564,  11'd1968};
      7'd46:  octant_entry = {11'd576,  11'd1964};
      7'd47:  octant_entry = {11'd588,  11'd1961};
      7'd48:  octant_entry = {11'd600,  11'd1957};
      7'd49:  octant_entry = {11'd612,  11'd1953};
      7'd50:  octant_entry = {11'd624,  11'd1949};
      7'd51:  octant_entry = {11'd636,  11'd1946};
      7'd52:  octant_entry = {11'd648,  11'd1942};
      7'd53:  octant_entry = {11'd660,  11'd1938};
      7'd54:  octant_entry = {11'd672,  11'd1934};
      7'd55:  octant_entry = {11'd683,  11'd1929};
      7'd56:  octant_entry = {11'd695,  11'd1925};
      7'd57:  octant_entry = {11'd707,  11'd1921};
      7'd58:  octant_entry = {11'd719,  11'd1917};
      7'd59:  octant_entry = {11'd731,  11'd1912};
      7'd60:  octant_entry = {11'd742,  11'd1908};
      7'd61:  octant_entry = {11'd754,  11'd1903};
      7'd62:  octant_entry = {11'd766,  11'd1898};
      7'd63:  octant_entry = {11'd777,  11'd1894};
      7'd64:  octant_entry = {11'd789,  11'd1889};
      7'd65:  octant_entry = {11'd800,  11'd1884};
      7'd66:  octant_entry = {11'd812,  11'd1879};
      7'd67:  octant_entry = {11'd823,  11'd1874};
      7'd68:  octant_entry = {11'd835,  11'd1869};
      7'd69:  octant_entry = {11'd846,  11'd1864};
      7'd70:  octant_entry = {11'd858,  11'd1858};
      7'd71:  octant_entry = {11'd869,  11'd1853};
      7'd72:  octant_entry = {11'd881,  11'd1848};
      7'd73:  octant_entry = {11'd892,  11'd1842};
      7'd74:  octant_entry = {11'd903,  11'd1837};
      7'd75:  octant_entry = {11'd914,  11'd1831};
      7'd76:  octant_entry = {11'd926,  11'd1826};
      7'd77:  octant_entry = {11'd937,  11'd1820};
      7'd78:  octant_entry = {11'd948,  11'd1814};
      7'd79:  octant_entry = {11'd959,  11'd1808};
      7'd80:  octant_entry = {11'd970,  11'd1802};
      7'd81:  octant_entry = {11'd981,  11'd1796};
      7'd82:  octant_entry = {11'd992,  11'd1790};
      7'd83:  octant_entry = {11'd1003, 11'd1784};
      7'd84:  octant_entry = {11'd1014, 11'd1778};
      7'd85:  octant_entry = {11'd1025, 11'd1772};
      7'd86:  octant_entry = {11'd1036, 11'd1765};
      7'd87:  octant_entry = {11'd1047, 11'd1759};
      7'd88:  octant_entry = {11'd1058, 11'd1752};
      7'd89:  octant_entry = {11'd1068, 11'd1746};
      7'd90:  octant_entry = {11'd1079, 11'd1739};
      7'd91:  octant_entry = {11'd1090, 11'd1733};
      7'd92:  octant_entry = {11'd1100, 11'd1726};
      7'd93:  octant_entry = {11'd1111, 11'd1719};
      7'd94:  octant_entry = {11'd1121, 11'd1712};
      7'd95:  octant_entry = {11'd1132, 11'd1705};
      7'd96:  octant_entry = {11'd1142, 11'd1698};
      7'd97:  octant_entry = {11'd1153, 11'd1691};
      7'd98:  octant_entry = {11'd1163, 11'd1684};
      7'd99:  octant_entry = {11'd1173, 11'd1677};
      7'd100: octant_entry = {11'd1184, 11'd1670};
      7'd101: octant_entry = {11'd1194, 11'd1663};
      7'd102: octant_entry = {11'd1204, 11'd1655};
      7'd103: octant_entry = {11'd1214, 11'd1648};
      7'd104: octant_entry = {11'd1224, 11'd1640};
      7'd105: octant_entry = {11'd1234, 11'd1633};
      7'd106: octant_entry = {11'd1244, 11'd1625};
      7'd107: octant_entry = {11'd1254, 11'd1617};
      7'd108: octant_entry = {11'd1264, 11'd1610};
      7'd109: octant_entry = {11'd1274, 11'd1602};
      7'd110: octant_entry = {11'd1284, 11'd1594};
      7'd111: octant_entry = {11'd1294, 11'd1586};
      7'd112: octant_entry = {11'd1303, 11'd1578};
      7'd113: octant_entry = {11'd1313, 11'd1570};
      7'd114: octant_entry = {11'd1323, 11'd1562};
      7'd115: octant_entry = {11'd1332, 11'd1554};
      7'd116: octant_entry = {11'd1342, 11'd1546};
      7'd117: octant_entry = {11'd1351, 11'd1538};
      7'd118: octant_entry = {11'd1360, 11'd1529};
      7'd119: octant_entry = {11'd1370, 11'd1521};
      7'd120: octant_entry = {11'd1379, 11'd1512};
      7'd121: octant_entry = {11'd1388, 11'd1504};
      7'd122: octant_entry = {11'd1398, 11'd1495};
      7'd123: octant_entry = {11'd1407, 11'd1487};
      7'd124: octant_entry = {11'd1416, 11'd1478};
      7'd125: octant_entry = {11'd1425, 11'd1469};
      7'd126: octant_entry = {11'd1434, 11'd1461};
      7'd127: octant_entry = {11'd1443, 11'd1452};
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Phase accumulators
  // --------------------------------------------------------------------------

  // One entry per slot; the entry read in a cycle belongs to that cycle's
  // slot. An idle item adds zero. The 24-bit sum is split at bit 12: the low
  // half is added when the item enters and the high half one cycle later with
  // the registered carry, so the high ring is one position shorter and both
  // halves are complete when the slot comes round again.
  logic [3:0][11:0] low_ring;
  logic [3:1][11:0] high_ring;
  logic [23:0]      phase_used;
  logic [23:0]      phase_step;
  logic [12:0]      low_sum;
  logic             low_carry;
  logic [11:0]      high_used;
  logic [11:0]      high_step;
  logic [9:0]       phase_index;

  assign phase_used = item_restart ? 24'd0 : {high_ring[3], low_ring[3]};
  assign phase_step = item_valid ? item_freq : 24'd0;
  assign low_sum    = {1'b0, phase_used[11:0]} + {1'b0, phase_step[11:0]};

  // table address
  assign phase_index = high_used[11:2];

  always_ff @(posedge clk) begin
    low_ring[0]     <= low_sum[11:0];
    low_ring[3:1]   <= low_ring[2:0];
    low_carry       <= low_sum[12];
    high_used       <= phase_used[23:12];
    high_step       <= phase_step[23:12];
    high_ring[1]    <= high_used + high_step + 12'(low_carry);
    high_ring[3:2]  <= high_ring[2:1];
  end

  // --------------------------------------------------------------------------
  // Octant folding
  // --------------------------------------------------------------------------

  logic [2:0]  octant;
  logic [6:0]  entry;
  logic [21:0] table_word;
  logic [10:0] sine_entry;
  logic [10:0] cosine_entry;
  logic        swap;
  logic [11:0] cosine_half;
  logic [11:0] sine_half;

  assign octant       = phase_index[9:7];
  assign entry        = phase_index[6:0] ^ {7{octant[0]}};
  assign table_word   = octant_entry(entry);
  assign sine_entry   = table_word[21:11];
  assign cosine_entry = table_word[10:0];
  assign swap         = octant[0] ^ octant[1];
  assign cosine_half  = {1'b0, swap ? sine_entry : cosine_entry} ^ {12{octant[1] ^ octant[2]}};
  assign sine_half    = {1'b0, swap ? cosine_entry : sine_entry} ^ {12{octant[2]}};

  always_ff @(posedge clk) begin
    cosine <= {cosine_half, 1'b1};
    sine   <= {sine_half, 1'b1};
  end

endmodule
