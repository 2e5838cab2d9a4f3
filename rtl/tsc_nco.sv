// ============================================================================
// tsc_nco.sv : reference phase and quarter-wave sine and cosine
// ============================================================================

module tsc_nco (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] increment0,
  input  logic [15:0] increment1,
  input  logic        next_bit,
  input  logic [9:0]  sample_index,
  output logic [10:0] cosine_magnitude,
  output logic        cosine_negative,
  output logic [10:0] sine_magnitude,
  output logic        sine_negative
);

  // --------------------------------------------------------------------------
  // Quarter-wave table
  // --------------------------------------------------------------------------

  // Entry i is floor(2047 sin((2 i + 1) pi / 1024) + 0.5), printed by a Python
  // loop over i = 0 to 255.
  function automatic logic [10:0] quarter_wave(input logic [7:0] address);
    case (address)
      8'd0:   quarter_wave = 11'd6;
      8'd1:   quarter_wave = 11'd19;
      8'd2:   quarter_wave = 11'd31;
      8'd3:   quarter_wave = 11'd44;
      8'd4:   quarter_wave = 11'd57;
      8'd5:   quarter_wave = 11'd69;
      8'd6:   quarter_wave = 11'd82;
      8'd7:   quarter_wave = 11'd94;
      8'd8:   quarter_wave = 11'd107;
      8'd9:   quarter_wave = 11'd119;
      8'd10:  quarter_wave = 11'd132;
      8'd11:  quarter_wave = 11'd144;
      8'd12:  quarter_wave = 11'd157;
      8'd13:  quarter_wave = 11'd169;
      8'd14:  quarter_wave = 11'd182;
      8'd15:  quarter_wave = 11'd194;
      8'd16:  quarter_wave = 11'd207;
      8'd17:  quarter_wave = 11'd219;
      8'd18:  quarter_wave = 11'd232;
      8'd19:  quarter_wave = 11'd244;
      8'd20:  quarter_wave = 11'd257;
      8'd21:  quarter_wave = 11'd269;
      8'd22:  quarter_wave = 11'd282;
      8'd23:  quarter_wave = 11'd294;
      8'd24:  quarter_wave = 11'd307;
      8'd25:  quarter_wave = 11'd319;
      8'd26:  quarter_wave = 11'd331;
      8'd27:  quarter_wave = 11'd344;
      8'd28:  quarter_wave = 11'd356;
      8'd29:  quarter_wave = 11'd369;
      8'd30:  quarter_wave = 11'd381;
      8'd31:  quarter_wave = 11'd393;
      8'd32:  quarter_wave = 11'd406;
      8'd33:  quarter_wave = 11'd418;
      8'd34:  quarter_wave = 11'd430;
      8'd35:  quarter_wave = 11'd442;
      8'd36:  quarter_wave = 11'd455;
      8'd37:  quarter_wave = 11'd467;
      8'd38:  quarter_wave = 11'd479;
      8'd39:  quarter_wave = 11'd491;
      8'd40:  quarter_wave = 11'd503;
      8'd41:  quarter_wave = 11'd516;
      8'd42:  quarter_wave = 11'd528;
      8'd43:  quarter_wave = 11'd540;
      8'd44:  quarter_wave = 11'd552;
      8'd45:  quarter_wave = 11'd564;
      8'd46:  quarter_wave = 11'd576;
      8'd47:  quarter_wave = 11'd588;
      8'd48:  quarter_wave = 11'd600;
      8'd49:  quarter_wave = 11'd612;
      8'd50:  quarter_wave = 11'd624;
      8'd51:  quarter_wave = 11'd636;
      8'd52:  quarter_wave = 11'd648;
      8'd53:  quarter_wave = 11'd660;
      8'd54:  quarter_wave = 11'd672;
      8'd55:  quarter_wave = 11'd684;
      8'd56:  quarter_wave = 11'd696;
      8'd57:  quarter_wave = 11'd707;
      8'd58:  quarter_wave = 11'd719;
      8'd59:  quarter_wave = 11'd731;
      8'd60:  quarter_wave = 11'd743;
      8'd61:  quarter_wave = 11'd754;
      8'd62:  quarter_wave = 11'd766;
      8'd63:  quarter_wave = 11'd778;
      8'd64:  quarter_wave = 11'd789;
      8'd65:  quarter_wave = 11'd801;
      8'd66:  quarter_wave = 11'd812;
      8'd67:  quarter_wave = 11'd824;
      8'd68:  quarter_wave = 11'd835;
      8'd69:  quarter_wave = 11'd847;
      8'd70:  quarter_wave = 11'd858;
      8'd71:  quarter_wave = 11'd870;
      8'd72:  quarter_wave = 11'd881;
      8'd73:  quarter_wave = 11'd892;
      8'd74:  quarter_wave = 11'd903;
      8'd75:  quarter_wave = 11'd915;
      8'd76:  quarter_wave = 11'd926;
      8'd77:  quarter_wave = 11'd937;
      8'd78:  quarter_wave = 11'd948;
      8'd79:  quarter_wave = 11'd959;
      8'd80:  quarter_wave = 11'd970;
      8'd81:  quarter_wave = 11'd982;
      8'd82:  quarter_wave = 11'd993;
      8'd83:  quarter_wave = 11'd1003;
      8'd84:  quarter_wave = 11'd1014;
      8'd85:  quarter_wave = 11'd1025;
      8'd86:  quarter_wave = 11'd1036;
      8'd87:  quarter_wave = 11'd1047;
      8'd88:  quarter_wave = 11'd1058;
      8'd89:  quarter_wave = 11'd1068;
      8'd90:  quarter_wave = 11'd1079;
      8'd91:  quarter_wave = 11'd1090;
      8'd92:  quarter_wave = 11'd1100;
      8'd93:  quarter_wave = 11'd1111;
      8'd94:  quarter_wave = 11'd1122;
      8'd95:  quarter_wave = 11'd1132;
      8'd96:  quarter_wave = 11'd1142;
      8'd97:  quarter_wave = 11'd1153;
      8'd98:  quarter_wave = 11'd1163;
      8'd99:  quarter_wave = 11'd1174;
      8'd100: quarter_wave = 11'd1184;
      8'd101: quarter_wave = 11'd1194;
      8'd102: quarter_wave = 11'd1204;
      8'd103: quarter_wave = 11'd1214;
      8'd104: quarter_wave = 11'd1224;
      8'd105: quarter_wave = 11'd1234;
      8'd106: quarter_wave = 11'd1244;
      8'd107: quarter_wave = 11'd1254;
      8'd108: quarter_wave = 11'd1264;
      8'd109: quarter_wave = 11'd1274;
      8'd110: quarter_wave = 11'd1284;
      8'd111: quarter_wave = 11'd1294;
      8'd112: quarter_wave = 11'd1303;
      8'd113: quarter_wave = 11'd1313;
      8'd114: quarter_wave = 11'd1323;
      8'd115: quarter_wave = 11'd1332;
      8'd116: quarter_wave = 11'd1342;
      8'd117: quarter_wave = 11'd1351;
      8'd118: quarter_wave = 11'd1361;
      8'd119: quarter_wave = 11'd1370;
      8'd120: quarter_wave = 11'd1379;
      8'd121: quarter_wave = 11'd1389;
      8'd122: quarter_wave = 11'd1398;
      8'd123: quarter_wave = 11'd1407;
      8'd124: quarter_wave = 11'd1416;
      8'd125: quarter_wave = 11'd1425;
      8'd126: quarter_wave = 11'd1434;
      8'd127: quarter_wave = 11'd1443;
      8'd128: quarter_wave = 11'd1452;
      8'd129: quarter_wave = 11'd1461;
      8'd130: quarter_wave = 11'd1469;
      8'd131: quarter_wave = 11'd1478;
      8'd132: quarter_wave = 11'd1487;
      8'd133: quarter_wave = 11'd1495;
      8'd134: quarter_wave = 11'd1504;
      8'd135: quarter_wave = 11'd1513;
      8'd136: quarter_wave = 11'd1521;
      8'd137: quarter_wave = 11'd1529;
      8'd138: quarter_wave = 11'd1538;
      8'd139: quarter_wave = 11'd1546;
      8'd140: quarter_wave = 11'd1554;
      8'd141: quarter_wave = 11'd1562;
      8'd142: quarter_wave = 11'd1570;
      8'd143: quarter_wave = 11'd1578;
      8'd144: quarter_wave = 11'd1586;
      8'd145: quarter_wave = 11'd1594;
      8'd146: quarter_wave = 11'd1602;
      8'd147: quarter_wave = 11'd1610;
      8'd148: quarter_wave = 11'd1618;
      8'd149: quarter_wave = 11'd1625;
      8'd150: quarter_wave = 11'd1633;
      8'd151: quarter_wave = 11'd1640;
      8'd152: quarter_wave = 11'd1648;
      8'd153: quarter_wave = 11'd1655;
      8'd154: quarter_wave = 11'd1663;
      8'd155: quarter_wave = 11'd1670;
      8'd156: quarter_wave = 11'd1677;
      8'd157: quarter_wave = 11'd1684;
      8'd158: quarter_wave = 11'd1691;
      8'd159: quarter_wave = 11'd1699;
      8'd160: quarter_wave = 11'd1705;
      8'd161: quarter_wave = 11'd1712;
      8'd162: quarter_wave = 11'd1719;
      8'd163: quarter_wave = 11'd1726;
      8'd164: quarter_wave = 11'd1733;
      8'd165: quarter_wave = 11'd1739;
      8'd166: quarter_wave = 11'd1746;
      8'd167: quarter_wave = 11'd1753;
      8'd168: quarter_wave = 11'd1759;
      8'd169: quarter_wave = 11'd1765;
      8'd170: quarter_wave = 11'd1772;
      8'd171: quarter_wave = 11'd1778;
      8'd172: quarter_wave = 11'd1784;
      8'd173: quarter_wave = 11'd1790;
      8'd174: quarter_wave = 11'd1796;
      8'd175: quarter_wave = 11'd1802;
      8'd176: quarter_wave = 11'd1808;
      8'd177: quarter_wave = 11'd1814;
      8'd178: quarter_wave = 11'd1820;
      8'd179: quarter_wave = 11'd1826;
      8'd180: quarter_wave = 11'd1831;
      8'd181: quarter_wave = 11'd1837;
      8'd182: quarter_wave = 11'd1842;
      8'd183: quarter_wave = 11'd1848;
      8'd184: quarter_wave = 11'd1853;
      8'd185: quarter_wave = 11'd1858;
      8'd186: quarter_wave = 11'd1864;
      8'd187: quarter_wave = 11'd1869;
      8'd188: quarter_wave = 11'd1874;
      8'd189: quarter_wave = 11'd1879;
      8'd190: quarter_wave = 11'd1884;
      8'd191: quarter_wave = 11'd1889;
      8'd192: quarter_wave = 11'd1894;
      8'd193: quarter_wave = 11'd1898;
      8'd194: quarter_wave = 11'd1903;
      8'd195: quarter_wave = 11'd1908;
      8'd196: quarter_wave = 11'd1912;
      8'd197: quarter_wave = 11'd1917;
      8'd198: quarter_wave = 11'd1921;
      8'd199: quarter_wave = 11'd1925;
      8'd200: quarter_wave = 11'd1929;
      8'd201: quarter_wave = 11'd1934;
      8'd202: quarter_wave = 11'd1938;
      8'd203: quarter_wave = 11'd1942;
      8'd204: quarter_wave = 11'd1946;
      8'd205: quarter_wave = 11'd1950;
      8'd206: quarter_wave = 11'd1953;
      8'd207: quarter_wave = 11'd1957;
      8'd208: quarter_wave = 11'd1961;
      8'd209: quarter_wave = 11'd1964;
      8'd210: quarter_wave = 11'd1968;
      8'd211: quarter_wave = 11'd1971;
      8'd212: quarter_wave = 11'd1975;
      8'd213: quarter_wave = 11'd1978;
      8'd214: quarter_wave = 11'd1981;
      8'd215: quarter_wave = 11'd1984;
      8'd216: quarter_wave = 11'd1987;
      8'd217: quarter_wave = 11'd1990;
      8'd218: quarter_wave = 11'd1993;
      8'd219: quarter_wave = 11'd1996;
      8'd220: quarter_wave = 11'd1999;
      8'd221: quarter_wave = 11'd2001;
      8'd222: quarter_wave = 11'd2004;
      8'd223: quarter_wave = 11'd2006;
      8'd224: quarter_wave = 11'd2009;
      8'd225: quarter_wave = 11'd2011;
      8'd226: quarter_wave = 11'd2014;
      8'd227: quarter_wave = 11'd2016;
      8'd228: quarter_wave = 11'd2018;
      8'd229: quarter_wave = 11'd2020;
      8'd230: quarter_wave = 11'd2022;
      8'd231: quarter_wave = 11'd2024;
      8'd232: quarter_wave = 11'd2026;
      8'd233: quarter_wave = 11'd2028;
      8'd234: quarter_wave = 11'd2029;
      8'd235: quarter_wave = 11'd2031;
      8'd236: quarter_wave = 11'd2032;
      8'd237: quarter_wave = 11'd2034;
      8'd238: quarter_wave = 11'd2035;
      8'd239: quarter_wave = 11'd2037;
      8'd240: quarter_wave = 11'd2038;
      8'd241: quarter_wave = 11'd2039;
      8'd242: quarter_wave = 11'd2040;
      8'd243: quarter_wave = 11'd2041;
      8'd244: quarter_wave = 11'd2042;
      8'd245: quarter_wave = 11'd2043;
      8'd246: quarter_wave = 11'd2044;
      8'd247: quarter_wave = 11'd2044;
      8'd248: quarter_wave = 11'd2045;
      8'd249: quarter_wave = 11'd2045;
      8'd250: quarter_wave = 11'd2046;
      8'd251: quarter_wave = 11'd2046;
      8'd252: quarter_wave = 11'd2047;
      8'd253: quarter_wave = 11'd2047;
      8'd254: quarter_wave = 11'd2047;
      8'd255: quarter_wave = 11'd2047;
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Phase
  // --------------------------------------------------------------------------

  logic [15:0] increment_q;
  logic [15:6] phase;
  logic [15:6] phase_q;

  // The increment is chosen a cycle ahead, from the frequency bit of the next
  // operation, which keeps the select and the long route from the register
  // file out of the multiplier path.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      increment_q <= 16'd0;
    end else begin
      increment_q <= next_bit ? increment1 : increment0;
    end
  end

  assign phase = 10'((increment_q * {6'd0, sample_index}) >> 6);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_q <= 10'd0;
    end else begin
      phase_q <= phase;
    end
  end

  // --------------------------------------------------------------------------
  // Table lookup
  // --------------------------------------------------------------------------

  // Quadrants 1 and 3 read the table mirrored, and cosine always reads the
  // entry that sine does not.
  logic [7:0] sine_address;

  assign sine_address = phase_q[13:6] ^ {8{phase_q[14]}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sine_magnitude   <= 11'd0;
      sine_negative    <= 1'b0;
      cosine_magnitude <= 11'd0;
      cosine_negative  <= 1'b0;
    end else begin
      sine_magnitude   <= quarter_wave(sine_address);
      sine_negative    <= phase_q[15];
      cosine_magnitude <= quarter_wave(~sine_address);
      cosine_negative  <= phase_q[15] ^ phase_q[14];
    end
  end

endmodule
