`timescale 1ns/1ps

package sr_model;

  localparam int MACS = 324;

  // HELPERS

  function automatic int clamp(int value, int low, int high);
    return value < low ? low : (value > high ? high : value);
  endfunction

  function automatic int sat8(int value);
    return clamp(value, -128, 127);
  endfunction

  function automatic int rnd(int value, int shift);
    if (shift == 0)
      return value;
    return (value + (1 << (shift - 1))) >>> shift;
  endfunction

  function automatic int prelu(int value, int slope);
    if (value >= 0)
      return value;
    return sat8((value * slope + 64) >>> 7);
  endfunction

  function automatic int quantize(int luma);
    return (luma >>> 2) - 128;
  endfunction

  function automatic int sext(int value, int bits);
    int sign;
    sign = 1 << (bits - 1);
    value = value & ((1 << bits) - 1);
    return (value ^ sign) - sign;
  endfunction

  // Own generator, so that every simulator draws the same stimulus
  function automatic int unsigned next_random(inout int unsigned state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  // OUTPUT CRC

  localparam bit [31:0] CRC_POLYNOMIAL = 32'h04C1_1DB7;

  // Feeds the low bits of value into the CRC, most significant bit first
  function automatic bit [31:0] crc_step(bit [31:0] crc, bit [31:0] value, int bits);
    bit feedback;
    for (int i = bits - 1; i >= 0; i--) begin
      feedback = crc[31] ^ value[i];
      crc = crc << 1;
      if (feedback)
        crc = crc ^ CRC_POLYNOMIAL;
    end
    return crc;
  endfunction

  function automatic bit [31:0] crc_pair(bit [31:0] crc, int pair);
    crc = crc_step(crc, pair & 1023, 10);
    return crc_step(crc, (pair >> 10) & 1023, 10);
  endfunction

  // MAC LIST

  function automatic int mac_index(int layer, int out_channel, int in_channel, int tap);
    if (layer == 1)
      return 9 * out_channel + tap;
    return (layer == 2 ? 36 : 180) + 36 * out_channel + 9 * in_channel + tap;
  endfunction

  // LANE SCHEDULE

  function automatic int cycles_per_pixel(int lanes);
    return (MACS + lanes - 1) / lanes;
  endfunction

  function automatic void mac_slot(int m, int lanes, output int sram, output int row, output int byte_index);
    int cycles;
    int long_lanes;
    int lane;
    cycles = cycles_per_pixel(lanes);
    long_lanes = MACS - lanes * (cycles - 1);
    if (m < long_lanes * cycles) begin
      lane = m / cycles;
      row = m % cycles;
    end else begin
      lane = long_lanes + (m - long_lanes * cycles) / (cycles - 1);
      row = (m - long_lanes * cycles) % (cycles - 1);
    end
    sram = lane / 32;
    byte_index = lane % 32;
  endfunction

  // PARAMETERS

  class sr_params;
    bit full;
    int width;
    int height;
    int shifts[3];
    int biases[3][4];
    int slopes[2][4];
    int weights[MACS];

    function new();
      full = 0;
      width = 1920;
      height = 1080;
      foreach (shifts[i]) shifts[i] = 0;
      foreach (biases[i, j]) biases[i][j] = 0;
      foreach (slopes[i, j]) slopes[i][j] = 0;
      foreach (weights[i]) weights[i] = 0;
    endfunction

    function sr_params copy();
      sr_params other;
      other = new();
      other.full = full;
      other.width = width;
      other.height = height;
      other.shifts = shifts;
      other.biases = biases;
      other.slopes = slopes;
      other.weights = weights;
      return other;
    endfunction
  endclass

  // FRAME

  class sr_frame;
    int width;
    int height;
    int luma[];
    int pairs[];
    bit ready;
    sr_params params;
    int saturated;                       // residuals at -128 or 127
    int changed;                         // pixels that the residual moved
    longint abandoned_at;                // abandoning edge, or -1
    int rows_dropped;                    // output rows held past the limit and never sent
    int late [int];                      // edges that each late output row's even line waits
    int hold_margin [int];               // G(r) + 11 - A(r) of each late row
    longint odd_first [int];             // edge of the first pair of each odd line sent
    bit partial;                         // cut before row 3, so never computed
    longint row_count [int];             // edge of the input row that places each output row
    int clipped[3];                      // values of each layer that sat8 clipped

    local int maps[];                    // a1, a2 and r, four channels each

    function new(int width, int height);
      this.width = width;
      this.height = height;
      luma = new[width * height];
      ready = 0;
      saturated = 0;
      changed = 0;
      abandoned_at = -1;
      rows_dropped = 0;
      partial = 0;
      foreach (clipped[i])
        clipped[i] = 0;
    endfunction

    function int feature(int layer, int channel, int y, int x);
      if (y < 0 || y >= height || x < 0 || x >= width)
        return 0;
      if (layer == 0)
        return channel == 0 ? quantize(luma[y * width + x]) : 0;
      return maps[((layer - 1) * 4 + channel) * height * width + y * width + x];
    endfunction

    function void conv(int layer);
      int inputs;
      int acc;
      int value;
      int index;
      inputs = layer == 1 ? 1 : 4;
      for (int o = 0; o < 4; o++)
        for (int y = 0; y < height; y++)
          for (int x = 0; x < width; x++) begin
            acc = params.biases[layer - 1][o];
            for (int n = 0; n < inputs; n++)
              for (int t = 0; t < 9; t++)
                acc += params.weights[mac_index(layer, o, n, t)] * feature(layer - 1, n, y + t / 3 - 1, x + t % 3 - 1);
            value = rnd(acc, params.shifts[layer - 1]);
            if (value != sat8(value))
              clipped[layer - 1]++;
            value = sat8(value);
            if (layer < 3)
              value = prelu(value, params.slopes[layer - 1][o]);
            index = ((layer - 1) * 4 + o) * height * width + y * width + x;
            maps[index] = value;
          end
    endfunction

    function int pixel(int y, int x);
      return luma[clamp(y, 0, height - 1) * width + clamp(x, 0, width - 1)];
    endfunction

    function int vertical(int y, int x, bit lower);
      if (lower)
        return -9 * pixel(y - 1, x) + 111 * pixel(y, x) + 29 * pixel(y + 1, x) - 3 * pixel(y + 2, x);
      return -3 * pixel(y - 2, x) + 29 * pixel(y - 1, x) + 111 * pixel(y, x) - 9 * pixel(y + 1, x);
    endfunction

    function int base(int y, int x, bit lower, bit right);
      int h;
      int v[4];
      for (int i = 0; i < 4; i++)
        v[i] = vertical(y, clamp(x + i - (right ? 1 : 2), 0, width - 1), lower);
      if (right)
        h = -9 * v[0] + 111 * v[1] + 29 * v[2] - 3 * v[3];
      else
        h = -3 * v[0] + 29 * v[1] + 111 * v[2] - 9 * v[3];
      return clamp((h + 8192) >>> 14, 0, 1023);
    endfunction

    function void compute(sr_params active);
      int value[2];
      int phase;
      int r;
      params = active.copy();
      params.width = width;
      params.height = height;
      foreach (clipped[i])
        clipped[i] = 0;
      if (params.full) begin
        maps = new[12 * width * height];
        for (int layer = 1; layer <= 3; layer++)
          conv(layer);
      end
      pairs = new[2 * height * width];
      saturated = 0;
      changed = 0;
      for (int y = 0; y < height; y++)
        for (int lower = 0; lower < 2; lower++)
          for (int x = 0; x < width; x++) begin
            for (int right = 0; right < 2; right++) begin
              phase = 2 * lower + right;
              value[right] = base(y, x, lower[0], right[0]);
              if (params.full) begin
                r = feature(3, phase, y, x);
                if (r == 127 || r == -128)
                  saturated++;
                if (r != 0)
                  changed++;
                value[right] = clamp(value[right] + 4 * r, 0, 1023);
              end
            end
            pairs[(2 * y + lower) * width + x] = value[0] | (value[1] << 10);
          end
      ready = 1;
    endfunction

    function int pair(int line, int x);
      return pairs[line * width + x];
    endfunction

    // A pair as sent, which the CRC then covers
    function void set_pair(int line, int x, int value);
      pairs[line * width + x] = value;
    endfunction

    function bit [31:0] signature();
      bit [31:0] crc;
      crc = 32'hFFFF_FFFF;
      foreach (pairs[i])
        crc = crc_pair(crc, pairs[i]);
      return crc;
    endfunction
  endclass

endpackage
