// Testbench arithmetic and frame helpers

package fpi_tb_pkg;

  localparam int LANES = 8;
  localparam int BUFFER_WORDS = 512;
  localparam int TARGET_MIN = 1;
  localparam int TARGET_MAX = 384;
  localparam int TARGET_RESET = 192;
  localparam logic [31:0] ID_VALUE = 32'h4650_4901;

  // Register word addresses
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h001;
  localparam logic [11:0] REG_BANK = 12'h002;
  localparam logic [11:0] REG_FILL_TARGET = 12'h003;
  localparam logic [11:0] REG_FILL_LEVEL = 12'h004;
  localparam logic [11:0] REG_SKEW_CTRL = 12'h005;
  localparam logic [11:0] REG_SKEW_ACC = 12'h006;
  localparam logic [11:0] REG_SKEW_ERR = 12'h007;
  localparam logic [11:0] REG_TRIM_A0 = 12'h008;
  localparam logic [11:0] REG_TRIM_B0 = 12'h00C;
  localparam logic [11:0] REG_CRC_ERRORS = 12'h010;
  localparam logic [11:0] REG_FRAME_ERRORS = 12'h011;
  localparam logic [11:0] REG_OVERFLOWS = 12'h012;
  localparam logic [11:0] REG_DROPPED_WORDS = 12'h013;
  localparam logic [11:0] REG_UNDERRUNS = 12'h014;
  localparam logic [11:0] REG_FRAMES = 12'h015;
  localparam logic [11:0] REG_COEF = 12'h100;

  // STATUS bits
  localparam int ST_UNDERRUN = 0;
  localparam int ST_OVERFLOW = 1;
  localparam int ST_CRC_ERROR = 2;
  localparam int ST_FRAME_ERROR = 3;
  localparam int ST_COEF_REFUSED = 4;

  // Counter slots, in register order from CRC_ERRORS
  localparam int CNT_CRC = 0;
  localparam int CNT_FRAME = 1;
  localparam int CNT_OVERFLOW = 2;
  localparam int CNT_DROPPED = 3;
  localparam int CNT_UNDERRUN = 4;
  localparam int CNT_FRAMES = 5;

  typedef logic [191:0] buffer_word_t;

  // Rounding and saturation of the sample processing
  function automatic longint round_shift(longint value, int shift);
    return (value + (longint'(1) << (shift - 1))) >>> shift;
  endfunction

  function automatic longint saturate(longint value, int bits);
    longint top;
    top = (longint'(1) << (bits - 1)) - 1;
    if (value > top) return top;
    if (value < -top - 1) return -top - 1;
    return value;
  endfunction

  // CRC-32 of IEEE 802.3, reflected, byte 0 in bits [7:0]
  function automatic logic [31:0] crc32_word(logic [31:0] crc, logic [255:0] data);
    for (int i = 0; i < 256; i++) begin
      crc = (crc[0] ^ data[i]) ? ((crc >> 1) ^ 32'hEDB8_8320) : (crc >> 1);
    end
    return crc;
  endfunction

  // Hold a written fill target to 1..384
  function automatic int clamp_target(logic [31:0] value);
    if (value < TARGET_MIN) return TARGET_MIN;
    if (value > TARGET_MAX) return TARGET_MAX;
    return int'(value);
  endfunction

  // Integrator step for one error word
  function automatic longint skew_step(int error, int gain);
    longint product;
    product = longint'(error) * longint'(gain);
    return product >>> 8;
  endfunction

  function automatic longint skew_clamp(longint value);
    if (value > (longint'(1) << 19) - 1) return (longint'(1) << 19) - 1;
    if (value < -(longint'(1) << 19)) return -(longint'(1) << 19);
    return value;
  endfunction

  // Cubic Lagrange taps for m = acc[19:8], packed d3..d0 of 14 bits
  function automatic logic [55:0] lagrange_taps(longint acc);
    longint m;
    longint q;
    longint a;
    longint d0;
    longint d1;
    longint d2;
    longint d3;
    m = acc >>> 8;
    q = (m * (m - 4096)) >>> 12;
    a = q - 8192;
    d1 = (a * (m - 4096)) >>> 13;
    d2 = -((a * m) >>> 13);
    d0 = -((((q * (m - 8192)) >>> 13) * 1365) >>> 12);
    d3 = (((q * (m + 4096)) >>> 13) * 1365) >>> 12;
    return {d3[13:0], d2[13:0], d1[13:0], d0[13:0]};
  endfunction

  function automatic int tap_of(logic [55:0] taps, int index);
    logic signed [13:0] tap;
    tap = taps[14*index +: 14];
    return int'(tap);
  endfunction

  function automatic logic [55:0] pack_taps(int d0, int d1, int d2, int d3);
    logic [13:0] t0;
    logic [13:0] t1;
    logic [13:0] t2;
    logic [13:0] t3;
    t0 = 14'(d0);
    t1 = 14'(d1);
    t2 = 14'(d2);
    t3 = 14'(d3);
    return {t3, t2, t1, t0};
  endfunction

  // Sample s of a buffer word, sample 0 oldest
  function automatic int sample_of(buffer_word_t word, int s);
    logic signed [11:0] sample;
    sample = word[12*s +: 12];
    return int'(sample);
  endfunction

  function automatic logic [31:0] sign_extend14(logic [13:0] value);
    return {{18{value[13]}}, value};
  endfunction

endpackage
