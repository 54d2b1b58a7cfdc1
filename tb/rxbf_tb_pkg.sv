// Slice testbench constants and arithmetic

`timescale 1ns / 1ps

package rxbf_tb_pkg;

  localparam int LANES = 16;
  localparam int LINES = 8;
  localparam int GROUPS = 2;
  localparam int CHANNELS = 32;
  localparam int ZONES = 16;
  localparam int ENTRIES = 256;
  localparam int TABLES = 6;
  localparam int MIN_SPACING = 21;
  localparam int ENVELOPE_DEADLINE = 96;

  // register map
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CTRL = 16'h0004;
  localparam logic [15:0] ADDR_STATUS = 16'h0008;
  localparam logic [15:0] ADDR_DROPS = 16'h000C;
  localparam logic [15:0] ADDR_ENV_SHIFT = 16'h0010;
  localparam logic [15:0] ADDR_ENV_FRACTION = 16'h0014;
  localparam logic [15:0] ADDR_HILBERT = 16'h0018;
  localparam logic [15:0] ADDR_TABLE_ADDR = 16'h001C;
  localparam logic [15:0] ADDR_TABLE_COMMIT = 16'h0020;
  localparam logic [15:0] ADDR_ZONE_START = 16'h0040;
  localparam logic [15:0] ADDR_TABLE = 16'h0100;

  localparam logic [31:0] ID_VALUE = 32'h5258_4246;
  localparam logic [31:0] HILBERT_RESET = 32'h0C10_1B51;
  localparam logic [16:0] FRACTION_RESET = 17'h0_0080;

  localparam logic [2:0] CTRL_IMAGING = 3'b001;
  localparam logic [2:0] CTRL_FIRST_SLICE = 3'b010;
  localparam logic [2:0] CTRL_ENVELOPE = 3'b100;

  localparam logic [2:0] STATUS_WINDOW = 3'b001;
  localparam logic [2:0] STATUS_CASCADE = 3'b010;
  localparam logic [2:0] STATUS_SPACING = 3'b100;
  localparam logic [4:0] STATUS_CLIP_LOW = 5'b01000;
  localparam logic [4:0] STATUS_CLIP_HIGH = 5'b10000;

  // register-domain settings that a frame samples at its start
  // fraction holds ENV_FRACTION: 16 separate, 15..8 fraction_b, 7..0 fraction
  typedef struct packed {
    logic [2:0] ctrl;
    logic [3:0] shift;
    logic [16:0] fraction;
    logic [31:0] hilbert;
    logic [15:0][13:0] zone;
  } settings_t;

  function automatic settings_t settings_reset();
    settings_t value;
    value = '0;
    value.fraction = FRACTION_RESET;
    value.hilbert = HILBERT_RESET;
    return value;
  endfunction

  function automatic int entry_of(int line, int group, int zone);
    return line * 32 + group * 16 + zone;
  endfunction

  function automatic logic [15:0] table_word_addr(int table_index, int word);
    return ADDR_TABLE + 16'(16 * table_index + 4 * word);
  endfunction

  // lane delay in quarter samples from the 24-bit field and the zone step
  function automatic int lane_delay(logic [23:0] field, int step);
    int start;
    longint slope;
    start = int'(field[9:0]);
    slope = longint'($signed(field[23:10]));
    return start + int'((slope * longint'(step) + 64'sd2048) >>> 12);
  endfunction

  function automatic logic [23:0] delay_field(int start, int slope);
    logic [23:0] field;
    field[9:0] = start[9:0];
    field[23:10] = slope[13:0];
    return field;
  endfunction

  // phase p of the interpolated word between samples x0 and x1
  function automatic int interpolate(int x0, int x1, int phase);
    return 4 * x0 + phase * (x1 - x0);
  endfunction

  function automatic longint to_history(logic [31:0] sum, int shift);
    longint value;
    value = longint'($signed(sum)) >>> shift;
    if (value > 64'sd1048575) value = 64'sd1048575;
    if (value < -64'sd1048576) value = -64'sd1048576;
    return value;
  endfunction

  function automatic longint magnitude(longint in_phase, longint quadrature);
    longint larger;
    longint smaller;
    larger = in_phase < 0 ? -in_phase : in_phase;
    smaller = quadrature < 0 ? -quadrature : quadrature;
    if (larger < smaller) begin
      longint swap;
      swap = larger;
      larger = smaller;
      smaller = swap;
    end
    return larger + ((3 * smaller) >>> 3);
  endfunction

  // taps[j] holds x[n - 7 + j]
  function automatic longint hilbert_magnitude(longint taps[15], logic [31:0] coeff);
    longint c1;
    longint c3;
    longint c5;
    longint c7;
    longint quadrature;
    c1 = longint'($signed(coeff[7:0]));
    c3 = longint'($signed(coeff[15:8]));
    c5 = longint'($signed(coeff[23:16]));
    c7 = longint'($signed(coeff[31:24]));
    quadrature = c1 * (taps[6] - taps[8]) + c3 * (taps[4] - taps[10])
               + c5 * (taps[2] - taps[12]) + c7 * (taps[0] - taps[14]);
    quadrature = quadrature >>> 7;
    return magnitude(taps[7], quadrature);
  endfunction

  function automatic int envelope_value(longint ref_mag, longint a_mag, longint b_mag, int fraction);
    longint value;
    value = ref_mag - ((longint'(fraction) * (a_mag + b_mag)) >>> 8);
    if (value < 0) value = 0;
    if (value > 65535) value = 65535;
    return int'(value);
  endfunction

  // null A and null B weighted apart, before the clip
  function automatic longint separate_difference(longint ref_mag, longint a_mag, longint b_mag, int fraction_a,
                                                 int fraction_b);
    return ref_mag - ((longint'(fraction_a) * a_mag + longint'(fraction_b) * b_mag) >>> 8);
  endfunction

  // ENV_FRACTION with separate clear gives release 1.0's value from fraction alone
  function automatic int envelope_of(longint ref_mag, longint a_mag, longint b_mag, logic [16:0] fraction);
    longint value;
    if (!fraction[16]) return envelope_value(ref_mag, a_mag, b_mag, int'(fraction[7:0]));
    value = separate_difference(ref_mag, a_mag, b_mag, int'(fraction[7:0]), int'(fraction[15:8]));
    if (value < 0) value = 0;
    if (value > 65535) value = 65535;
    return int'(value);
  endfunction

  // E before the clip, with F_b as separate selects
  function automatic longint envelope_difference(longint ref_mag, longint a_mag, longint b_mag, logic [16:0] fraction);
    return separate_difference(ref_mag, a_mag, b_mag, int'(fraction[7:0]),
                               int'(fraction[16] ? fraction[15:8] : fraction[7:0]));
  endfunction

  // clip_high and clip_low of one result
  function automatic logic [1:0] clip_of(longint difference);
    return {difference > 64'sd65535, difference < 64'sd0};
  endfunction

endpackage
