// ============================================================
// tfoe_pkg.sv : sizes and number formats of the estimator
// ============================================================

package tfoe_pkg;

  // Array size
  parameter int LANES       = 7;
  parameter int HYPOTHESES  = 128;
  parameter int PASSES      = (HYPOTHESES + LANES - 1) / LANES;
  parameter int GROUP_LANES = 4;
  parameter int GROUPS      = (LANES + GROUP_LANES - 1) / GROUP_LANES;

  // Set geometry
  parameter int MAX_POINTS  = 4;
  parameter int MAX_PAIRS   = 3;
  parameter int OCCASIONS   = 4;
  parameter int CARRIERS    = 4;
  parameter int SUBCARRIERS = 768;
  parameter int BEATS       = 384;
  parameter int FREQUENCIES = 16;

  // Number formats
  parameter int SAMPLE_W    = 16;
  parameter int EXPONENT_W  = 4;
  parameter int SCALE_W     = 5;
  parameter int PHASE_W     = 10;
  parameter int TRIG_W      = 12;
  parameter int MAGNITUDE_W = TRIG_W - 1;
  parameter int TERM_W      = 14;
  parameter int ACC_W       = 24;
  parameter int ENTRY_W     = 17;

  // ------------------------------------------------------------
  // Carry-save multiply
  // ------------------------------------------------------------

  // A product is kept as two rows whose sum is exact modulo 2^ROW_W. The multiplier stage then
  // needs no carry chain, and the next stage adds the rows of several products with one.
  parameter int DIGITS    = 8;
  parameter int OPERAND_W = 18;
  parameter int ROW_W     = 33;

  // Radix-4 Booth digits of a 16-bit coefficient, three bits each as {negative, two, one}
  function automatic logic [3*DIGITS-1:0] booth_digits(input logic [2*DIGITS-1:0] coefficient);
    logic [2*DIGITS:0] bits;
    logic [2:0]        triplet;
    bits = {coefficient, 1'b0};
    for (int j = 0; j < DIGITS; j++) begin
      triplet             = bits[2*j +: 3];
      booth_digits[3*j]   = triplet[1] ^ triplet[0];
      booth_digits[3*j+1] = (triplet == 3'b011) | (triplet == 3'b100);
      booth_digits[3*j+2] = triplet[2] & ~(triplet[1] & triplet[0]);
    end
  endfunction

  // One row per digit, negated rows in ones' complement, and a last row of their +1 corrections
  function automatic logic [(DIGITS+1)*ROW_W-1:0] booth_rows(input logic signed [OPERAND_W-1:0] operand,
                                                             input logic [3*DIGITS-1:0]       digits);
    logic [ROW_W-1:0] single;
    logic [ROW_W-1:0] magnitude;
    logic [ROW_W-1:0] correction;
    single     = ROW_W'(operand);
    booth_rows = '0;
    correction = '0;
    for (int j = 0; j < DIGITS; j++) begin
      magnitude                    = digits[3*j] ? single : digits[3*j+1] ? single << 1 : '0;
      booth_rows[ROW_W*j +: ROW_W] = (digits[3*j+2] ? ~magnitude : magnitude) << (2 * j);
      correction[2*j]              = digits[3*j+2];
    end
    booth_rows[ROW_W*DIGITS +: ROW_W] = correction;
  endfunction

  // Full adders across the row, as {carry, sum} with the carries moved up one bit
  function automatic logic [2*ROW_W-1:0] compress(input logic [ROW_W-1:0] a,
                                                  input logic [ROW_W-1:0] b,
                                                  input logic [ROW_W-1:0] c);
    compress = {((a & b) | (a & c) | (b & c)) << 1, a ^ b ^ c};
  endfunction

  // Nine rows to two in four levels
  function automatic logic [2*ROW_W-1:0] carry_save_product(input logic signed [OPERAND_W-1:0] operand,
                                                            input logic [3*DIGITS-1:0]       digits);
    logic [(DIGITS+1)*ROW_W-1:0] rows;
    logic [2*ROW_W-1:0]          first;
    logic [2*ROW_W-1:0]          second;
    logic [2*ROW_W-1:0]          third;
    logic [2*ROW_W-1:0]          fourth;
    logic [2*ROW_W-1:0]          fifth;
    logic [2*ROW_W-1:0]          sixth;
    rows               = booth_rows(operand, digits);
    first              = compress(rows[0 +: ROW_W], rows[ROW_W +: ROW_W], rows[2*ROW_W +: ROW_W]);
    second             = compress(rows[3*ROW_W +: ROW_W], rows[4*ROW_W +: ROW_W], rows[5*ROW_W +: ROW_W]);
    third              = compress(rows[6*ROW_W +: ROW_W], rows[7*ROW_W +: ROW_W], rows[8*ROW_W +: ROW_W]);
    fourth             = compress(first[ROW_W-1:0], first[2*ROW_W-1:ROW_W], second[ROW_W-1:0]);
    fifth              = compress(second[2*ROW_W-1:ROW_W], third[ROW_W-1:0], third[2*ROW_W-1:ROW_W]);
    sixth              = compress(fourth[ROW_W-1:0], fourth[2*ROW_W-1:ROW_W], fifth[ROW_W-1:0]);
    carry_save_product = compress(sixth[ROW_W-1:0], sixth[2*ROW_W-1:ROW_W], fifth[2*ROW_W-1:ROW_W]);
  endfunction

  // first + second + round, or first - second + round, from two carry-save products
  function automatic logic [ROW_W-1:0] product_sum(input logic [2*ROW_W-1:0] first,
                                                   input logic [2*ROW_W-1:0] second,
                                                   input logic               subtract,
                                                   input logic [ROW_W-1:0]   round);
    logic [2*ROW_W-1:0] addend;
    logic [2*ROW_W-1:0] upper;
    logic [2*ROW_W-1:0] middle;
    logic [2*ROW_W-1:0] lower;
    addend      = subtract ? ~second : second;
    upper       = compress(first[ROW_W-1:0], first[2*ROW_W-1:ROW_W], addend[ROW_W-1:0]);
    middle      = compress(upper[ROW_W-1:0], upper[2*ROW_W-1:ROW_W], addend[2*ROW_W-1:ROW_W]);
    lower       = compress(middle[ROW_W-1:0], middle[2*ROW_W-1:ROW_W], subtract ? round + ROW_W'(2) : round);
    product_sum = lower[ROW_W-1:0] + lower[2*ROW_W-1:ROW_W];
  endfunction

  // Quarter-wave sine table, written by model/gen_tables.py
  // Each entry is {Q[256 - index], Q[index]}, so one lookup gives both rotation terms.
  function automatic logic [2*MAGNITUDE_W-1:0] quarter_wave(input logic [7:0] index);
    case (index)
      8'd0  : quarter_wave = {11'd2047, 11'd0};
      8'd1  : quarter_wave = {11'd2047, 11'd13};
      8'd2  : quarter_wave = {11'd2047, 11'd25};
      8'd3  : quarter_wave = {11'd2047, 11'd38};
      8'd4  : quarter_wave = {11'd2046, 11'd50};
      8'd5  : quarter_wave = {11'd2046, 11'd63};
      8'd6  : quarter_wave = {11'd2046, 11'd75};
      8'd7  : quarter_wave = {11'd2045, 11'd88};
      8'd8  : quarter_wave = {11'd2045, 11'd100};
      8'd9  : quarter_wave = {11'd2044, 11'd113};
      8'd10 : quarter_wave = {11'd2043, 11'd126};
      8'd11 : quarter_wave = {11'd2042, 11'd138};
      8'd12 : quarter_wave = {11'd2041, 11'd151};
      8'd13 : quarter_wave = {11'd2040, 11'd163};
      8'd14 : quarter_wave = {11'd2039, 11'd176};
      8'd15 : quarter_wave = {11'd2038, 11'd188};
      8'd16 : quarter_wave = {11'd2037, 11'd201};
      8'd17 : quarter_wave = {11'd2036, 11'd213};
      8'd18 : quarter_wave = {11'd2035, 11'd226};
      8'd19 : quarter_wave = {11'd2033, 11'd238};
      8'd20 : quarter_wave = {11'd2032, 11'd251};
      8'd21 : quarter_wave = {11'd2030, 11'd263};
      8'd22 : quarter_wave = {11'd2028, 11'd275};
      8'd23 : quarter_wave = {11'd2027, 11'd288};
      8'd24 : quarter_wave = {11'd2025, 11'd300};
      8'd25 : quarter_wave = {11'd2023, 11'd313};
      8'd26 : quarter_wave = {11'd2021, 11'd325};
      8'd27 : quarter_wave = {11'd2019, 11'd338};
      8'd28 : quarter_wave = {11'd2017, 11'd350};
      8'd29 : quarter_wave = {11'd2015, 11'd362};
      8'd30 : quarter_wave = {11'd2012, 11'd375};
      8'd31 : quarter_wave = {11'd2010, 11'd387};
      8'd32 : quarter_wave = {11'd2008, 11'd399};
      8'd33 : quarter_wave = {11'd2005, 11'd412};
      8'd34 : quarter_wave = {11'd2003, 11'd424};
      8'd35 : quarter_wave = {11'd2000, 11'd436};
      8'd36 : quarter_wave = {11'd1997, 11'd449};
      8'd37 : quarter_wave = {11'd1994, 11'd461};
      8'd38 : quarter_wave = {11'd1992, 11'd473};
      8'd39 : quarter_wave = {11'd1989, 11'd485};
      8'd40 : quarter_wave = {11'd1986, 11'd497};
      8'd41 : quarter_wave = {11'd1983, 11'd510};
      8'd42 : quarter_wave = {11'd1979, 11'd522};
      8'd43 : quarter_wave = {11'd1976, 11'd534};
      8'd44 : quarter_wave = {11'd1973, 11'd546};
      8'd45 : quarter_wave = {11'd1969, 11'd558};
      8'd46 : quarter_wave = {11'd1966, 11'd570};
      8'd47 : quarter_wave = {11'd1962, 11'd582};
      8'd48 : quarter_wave = {11'd1959, 11'd594};
      8'd49 : quarter_wave = {11'd1955, 11'd606};
      8'd50 : quarter_wave = {11'd1951, 11'd618};
      8'd51 : quarter_wave = {11'd1948, 11'd630};
      8'd52 : quarter_wave = {11'd1944, 11'd642};
      8'd53 : quarter_wave = {11'd1940, 11'd654};
      8'd54 : quarter_wave = {11'd1936, 11'd666};
      8'd55 : quarter_wave = {11'd1932, 11'd678};
      8'd56 : quarter_wave = {11'd1927, 11'd690};
      8'd57 : quarter_wave = {11'd1923, 11'd701};
      8'd58 : quarter_wave = {11'd1919, 11'd713};
      8'd59 : quarter_wave = {11'd1914, 11'd725};
      8'd60 : quarter_wave = {11'd1910, 11'd737};
      8'd61 : quarter_wave = {11'd1905, 11'd748};
      8'd62 : quarter_wave = {11'd1901, 11'd760};
      8'd63 : quarter_wave = {11'd1896, 11'd772};
      8'd64 : quarter_wave = {11'd1891, 11'd783};
      8'd65 : quarter_wave = {11'd1886, 11'd795};
      8'd66 : quarter_wave = {11'd1881, 11'd807};
      8'd67 : quarter_wave = {11'd1876, 11'd818};
      8'd68 : quarter_wave = {11'd1871, 11'd830};
      8'd69 : quarter_wave = {11'd1866, 11'd841};
      8'd70 : quarter_wave = {11'd1861, 11'd852};
      8'd71 : quarter_wave = {11'd1856, 11'd864};
      8'd72 : quarter_wave = {11'd1850, 11'd875};
      8'd73 : quarter_wave = {11'd1845, 11'd887};
      8'd74 : quarter_wave = {11'd1840, 11'd898};
      8'd75 : quarter_wave = {11'd1834, 11'd909};
      8'd76 : quarter_wave = {11'd1828, 11'd920};
      8'd77 : quarter_wave = {11'd1823, 11'd932};
      8'd78 : quarter_wave = {11'd1817, 11'd943};
      8'd79 : quarter_wave = {11'd1811, 11'd954};
      8'd80 : quarter_wave = {11'd1805, 11'd965};
      8'd81 : quarter_wave = {11'd1799, 11'd976};
      8'd82 : quarter_wave = {11'd1793, 11'd987};
      8'd83 : quarter_wave = {11'd1787, 11'd998};
      8'd84 : quarter_wave = {11'd1781, 11'd1009};
      8'd85 : quarter_wave = {11'd1775, 11'd1020};
      8'd86 : quarter_wave = {11'd1769, 11'd1031};
      8'd87 : quarter_wave = {11'd1762, 11'd1042};
      8'd88 : quarter_wave = {11'd1756, 11'd1052};
      8'd89 : quarter_wave = {11'd1749, 11'd1063};
      8'd90 : quarter_wave = {11'd1743, 11'd1074};
      8'd91 : quarter_wave = {11'd1736, 11'd1085};
      8'd92 : quarter_wave = {11'd1729, 11'd1095};
      8'd93 : quarter_wave = {11'd1723, 11'd1106};
      8'd94 : quarter_wave = {11'd1716, 11'd1116};
      8'd95 : quarter_wave = {11'd1709, 11'd1127};
      8'd96 : quarter_wave = {11'd1702, 11'd1137};
      8'd97 : quarter_wave = {11'd1695, 11'd1148};
      8'd98 : quarter_wave = {11'd1688, 11'd1158};
      8'd99 : quarter_wave = {11'd1681, 11'd1168};
      8'd100: quarter_wave = {11'd1674, 11'd1179};
      8'd101: quarter_wave = {11'd1666, 11'd1189};
      8'd102: quarter_wave = {11'd1659, 11'd1199};
      8'd103: quarter_wave = {11'd1652, 11'd1209};
      8'd104: quarter_wave = {11'd1644, 11'd1219};
      8'd105: quarter_wave = {11'd1637, 11'd1229};
      8'd106: quarter_wave = {11'd1629, 11'd1239};
      8'd107: quarter_wave = {11'd1621, 11'd1249};
      8'd108: quarter_wave = {11'd1614, 11'd1259};
      8'd109: quarter_wave = {11'd1606, 11'd1269};
      8'd110: quarter_wave = {11'd1598, 11'd1279};
      8'd111: quarter_wave = {11'd1590, 11'd1289};
      8'd112: quarter_wave = {11'd1582, 11'd1299};
      8'd113: quarter_wave = {11'd1574, 11'd1308};
      8'd114: quarter_wave = {11'd1566, 11'd1318};
      8'd115: quarter_wave = {11'd1558, 11'd1328};
      8'd116: quarter_wave = {11'd1550, 11'd1337};
      8'd117: quarter_wave = {11'd1542, 11'd1347};
      8'd118: quarter_wave = {11'd1533, 11'd1356};
      8'd119: quarter_wave = {11'd1525, 11'd1365};
      8'd120: quarter_wave = {11'd1517, 11'd1375};
      8'd121: quarter_wave = {11'd1508, 11'd1384};
      8'd122: quarter_wave = {11'd1500, 11'd1393};
      8'd123: quarter_wave = {11'd1491, 11'd1402};
      8'd124: quarter_wave = {11'd1483, 11'd1411};
      8'd125: quarter_wave = {11'd1474, 11'd1421};
      8'd126: quarter_wave = {11'd1465, 11'd1430};
      8'd127: quarter_wave = {11'd1456, 11'd1439};
      8'd128: quarter_wave = {11'd1447, 11'd1447};
      8'd129: quarter_wave = {11'd1439, 11'd1456};
      8'd130: quarter_wave = {11'd1430, 11'd1465};
      8'd131: quarter_wave = {11'd1421, 11'd1474};
      8'd132: quarter_wave = {11'd1411, 11'd1483};
      8'd133: quarter_wave = {11'd1402, 11'd1491};
      8'd134: quarter_wave = {11'd1393, 11'd1500};
      8'd135: quarter_wave = {11'd1384, 11'd1508};
      8'd136: quarter_wave = {11'd1375, 11'd1517};
      8'd137: quarter_wave = {11'd1365, 11'd1525};
      8'd138: quarter_wave = {11'd1356, 11'd1533};
      8'd139: quarter_wave = {11'd1347, 11'd1542};
      8'd140: quarter_wave = {11'd1337, 11'd1550};
      8'd141: quarter_wave = {11'd1328, 11'd1558};
      8'd142: quarter_wave = {11'd1318, 11'd1566};
      8'd143: quarter_wave = {11'd1308, 11'd1574};
      8'd144: quarter_wave = {11'd1299, 11'd1582};
      8'd145: quarter_wave = {11'd1289, 11'd1590};
      8'd146: quarter_wave = {11'd1279, 11'd1598};
      8'd147: quarter_wave = {11'd1269, 11'd1606};
      8'd148: quarter_wave = {11'd1259, 11'd1614};
      8'd149: quarter_wave = {11'd1249, 11'd1621};
      8'd150: quarter_wave = {11'd1239, 11'd1629};
      8'd151: quarter_wave = {11'd1229, 11'd1637};
      8'd152: quarter_wave = {11'd1219, 11'd1644};
      8'd153: quarter_wave = {11'd1209, 11'd1652};
      8'd154: quarter_wave = {11'd1199, 11'd1659};
      8'd155: quarter_wave = {11'd1189, 11'd1666};
      8'd156: quarter_wave = {11'd1179, 11'd1674};
      8'd157: quarter_wave = {11'd1168, 11'd1681};
      8'd158: quarter_wave = {11'd1158, 11'd1688};
      8'd159: quarter_wave = {11'd1148, 11'd1695};
      8'd160: quarter_wave = {11'd1137, 11'd1702};
      8'd161: quarter_wave = {11'd1127, 11'd1709};
      8'd162: quarter_wave = {11'd1116, 11'd1716};
      8'd163: quarter_wave = {11'd1106, 11'd1723};
      8'd164: quarter_wave = {11'd1095, 11'd1729};
      8'd165: quarter_wave = {11'd1085, 11'd1736};
      8'd166: quarter_wave = {11'd1074, 11'd1743};
      8'd167: quarter_wave = {11'd1063, 11'd1749};
      8'd168: quarter_wave = {11'd1052, 11'd1756};
      8'd169: quarter_wave = {11'd1042, 11'd1762};
      8'd170: quarter_wave = {11'd1031, 11'd1769};
      8'd171: quarter_wave = {11'd1020, 11'd1775};
      8'd172: quarter_wave = {11'd1009, 11'd1781};
      8'd173: quarter_wave = {11'd998, 11'd1787};
      8'd174: quarter_wave = {11'd987, 11'd1793};
      8'd175: quarter_wave = {11'd976, 11'd1799};
      8'd176: quarter_wave = {11'd965, 11'd1805};
      8'd177: quarter_wave = {11'd954, 11'd1811};
      8'd178: quarter_wave = {11'd943, 11'd1817};
      8'd179: quarter_wave = {11'd932, 11'd1823};
      8'd180: quarter_wave = {11'd920, 11'd1828};
      8'd181: quarter_wave = {11'd909, 11'd1834};
      8'd182: quarter_wave = {11'd898, 11'd1840};
      8'd183: quarter_wave = {11'd887, 11'd1845};
      8'd184: quarter_wave = {11'd875, 11'd1850};
      8'd185: quarter_wave = {11'd864, 11'd1856};
      8'd186: quarter_wave = {11'd852, 11'd1861};
      8'd187: quarter_wave = {11'd841, 11'd1866};
      8'd188: quarter_wave = {11'd830, 11'd1871};
      8'd189: quarter_wave = {11'd818, 11'd1876};
      8'd190: quarter_wave = {11'd807, 11'd1881};
      8'd191: quarter_wave = {11'd795, 11'd1886};
      8'd192: quarter_wave = {11'd783, 11'd1891};
      8'd193: quarter_wave = {11'd772, 11'd1896};
      8'd194: quarter_wave = {11'd760, 11'd1901};
      8'd195: quarter_wave = {11'd748, 11'd1905};
      8'd196: quarter_wave = {11'd737, 11'd1910};
      8'd197: quarter_wave = {11'd725, 11'd1914};
      8'd198: quarter_wave = {11'd713, 11'd1919};
      8'd199: quarter_wave = {11'd701, 11'd1923};
      8'd200: quarter_wave = {11'd690, 11'd1927};
      8'd201: quarter_wave = {11'd678, 11'd1932};
      8'd202: quarter_wave = {11'd666, 11'd1936};
      8'd203: quarter_wave = {11'd654, 11'd1940};
      8'd204: quarter_wave = {11'd642, 11'd1944};
      8'd205: quarter_wave = {11'd630, 11'd1948};
      8'd206: quarter_wave = {11'd618, 11'd1951};
      8'd207: quarter_wave = {11'd606, 11'd1955};
      8'd208: quarter_wave = {11'd594, 11'd1959};
      8'd209: quarter_wave = {11'd582, 11'd1962};
      8'd210: quarter_wave = {11'd570, 11'd1966};
      8'd211: quarter_wave = {11'd558, 11'd1969};
      8'd212: quarter_wave = {11'd546, 11'd1973};
      8'd213: quarter_wave = {11'd534, 11'd1976};
      8'd214: quarter_wave = {11'd522, 11'd1979};
      8'd215: quarter_wave = {11'd510, 11'd1983};
      8'd216: quarter_wave = {11'd497, 11'd1986};
      8'd217: quarter_wave = {11'd485, 11'd1989};
      8'd218: quarter_wave = {11'd473, 11'd1992};
      8'd219: quarter_wave = {11'd461, 11'd1994};
      8'd220: quarter_wave = {11'd449, 11'd1997};
      8'd221: quarter_wave = {11'd436, 11'd2000};
      8'd222: quarter_wave = {11'd424, 11'd2003};
      8'd223: quarter_wave = {11'd412, 11'd2005};
      8'd224: quarter_wave = {11'd399, 11'd2008};
      8'd225: quarter_wave = {11'd387, 11'd2010};
      8'd226: quarter_wave = {11'd375, 11'd2012};
      8'd227: quarter_wave = {11'd362, 11'd2015};
      8'd228: quarter_wave = {11'd350, 11'd2017};
      8'd229: quarter_wave = {11'd338, 11'd2019};
      8'd230: quarter_wave = {11'd325, 11'd2021};
      8'd231: quarter_wave = {11'd313, 11'd2023};
      8'd232: quarter_wave = {11'd300, 11'd2025};
      8'd233: quarter_wave = {11'd288, 11'd2027};
      8'd234: quarter_wave = {11'd275, 11'd2028};
      8'd235: quarter_wave = {11'd263, 11'd2030};
      8'd236: quarter_wave = {11'd251, 11'd2032};
      8'd237: quarter_wave = {11'd238, 11'd2033};
      8'd238: quarter_wave = {11'd226, 11'd2035};
      8'd239: quarter_wave = {11'd213, 11'd2036};
      8'd240: quarter_wave = {11'd201, 11'd2037};
      8'd241: quarter_wave = {11'd188, 11'd2038};
      8'd242: quarter_wave = {11'd176, 11'd2039};
      8'd243: quarter_wave = {11'd163, 11'd2040};
      8'd244: quarter_wave = {11'd151, 11'd2041};
      8'd245: quarter_wave = {11'd138, 11'd2042};
      8'd246: quarter_wave = {11'd126, 11'd2043};
      8'd247: quarter_wave = {11'd113, 11'd2044};
      8'd248: quarter_wave = {11'd100, 11'd2045};
      8'd249: quarter_wave = {11'd88, 11'd2045};
      8'd250: quarter_wave = {11'd75, 11'd2046};
      8'd251: quarter_wave = {11'd63, 11'd2046};
      8'd252: quarter_wave = {11'd50, 11'd2046};
      8'd253: quarter_wave = {11'd38, 11'd2047};
      8'd254: quarter_wave = {11'd25, 11'd2047};
      8'd255: quarter_wave = {11'd13, 11'd2047};
    endcase
  endfunction

endpackage
