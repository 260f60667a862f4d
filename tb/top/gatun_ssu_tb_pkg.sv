`timescale 1ns/1ps

package gatun_ssu_tb_pkg;

  typedef struct packed {
    logic [15:0] u;
    logic [15:0] v;
    logic [31:0] depth;
    logic [5:0]  light;
  } lane_t;

  typedef struct packed {
    lane_t [3:0] lane;
    logic        hit;
  } quad_t;

  typedef struct packed {
    logic [3:0][11:0] x;
    logic [3:0][11:0] y;
    logic [3:0][16:0] weight;
  } footprint_t;

  typedef enum int {APB_DONE, APB_CUT, APB_TIMED_OUT} apb_outcome_t;

  class random_source;

    static longint unsigned state = 64'h2545F4914F6CDD1D;

    static function void seed_random(input int unsigned seed);
      state = 64'h2545F4914F6CDD1D ^ ({32'd0, seed} * 64'h9E3779B97F4A7C15);
      if (state == 0) state = 1;
    endfunction

    static function int unsigned random32();
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      return 32'((state * 64'h2545F4914F6CDD1D) >> 32);
    endfunction

    static function int unsigned random_below(input int unsigned limit);
      return limit == 0 ? 0 : random32() % limit;
    endfunction

    static function bit chance(input int percent);
      return random_below(100) < percent;
    endfunction

    static function int random_range(input int low, input int high);
      return low + int'(random_below(high - low + 1));
    endfunction

    // single-precision pattern of a double, truncated, for values in the normal range
    static function logic [31:0] float_bits(input real value);
      logic [63:0] double = $realtobits(value);
      logic [10:0] exponent = double[62:52];
      if (exponent == 0) return {double[63], 31'h0};
      return {double[63], 8'(int'(exponent) - 1023 + 127), double[51:29]};
    endfunction

    static function logic [31:0] random_float(input real low, input real high);
      return float_bits(low + (high - low) * real'(random_below(1 << 24)) / real'(1 << 24));
    endfunction

    static function logic [31:0] random_depth();
      int roll = random_below(100);
      if (roll < 85) return random_float(0.1, 0.55);
      if (roll < 95) return random_float(-0.55, -0.1);
      case (random_below(6))
        0: return 32'h0000_0000;
        1: return 32'h8000_0000;
        2: return 32'h7F80_0000;
        3: return 32'hFF80_0000;
        4: return 32'h7FC0_0000;
        default: return 32'h7FFF_FFFF;
      endcase
    endfunction

  endclass

  class arithmetic;

    static function logic [31:0] atlas_texel(input int x, input int y);
      logic [31:0] h;
      logic [31:0] texel;
      h = 32'(x) * 32'h9E3779B1 + 32'(y) * 32'h85EBCA77 + 32'h165667B1;
      h = h ^ (h >> 15);
      h = h * 32'h2C1B3C6D;
      h = h ^ (h >> 12);
      texel = 32'h3E000000 + (h & 32'h01FFFFFF);
      if ((h >> 28) == 0) texel = texel | 32'h80000000;
      return texel;
    endfunction

    static function logic [17:0] line_address(input int x, input int y);
      return {9'(y >> 3), 9'(x >> 3)};
    endfunction

    static function logic [255:0] line_row(input logic [17:0] line, input int row);
      logic [255:0] data;
      int x = int'(line[8:0]) * 8;
      int y = int'(line[17:9]) * 8 + row;
      for (int column = 0; column < 8; column++) data[32*column +: 32] = atlas_texel(x + column, y);
      return data;
    endfunction

    // depth compare

    static function logic [31:0] ordered_key(input logic [31:0] bits);
      if (bits == 32'h8000_0000) return 32'h8000_0000;
      if (bits[31]) return ~bits;
      return bits | 32'h8000_0000;
    endfunction

    static function logic [31:0] reference_key(input logic [31:0] depth, input logic [5:0] bias);
      longint sum = longint'(ordered_key(depth)) + longint'($signed(bias)) * 256;
      if (sum < 0) return 32'h0;
      if (sum > 64'hFFFF_FFFF) return 32'hFFFF_FFFF;
      return sum[31:0];
    endfunction

    static function bit passes(input logic [2:0] func, input logic [31:0] reference, input logic [31:0] texel);
      case (func)
        3'd0: return 0;
        3'd1: return reference < texel;
        3'd2: return reference == texel;
        3'd3: return reference <= texel;
        3'd4: return reference > texel;
        3'd5: return reference != texel;
        3'd6: return reference >= texel;
        default: return 1;
      endcase
    endfunction

    // transform and clamp

    static function void axis(input logic [15:0] coordinate, input int size_log, input int origin,
                                 output int first, output int second, output int fraction);
      longint position = (longint'(coordinate) << (4 + size_log)) - 32768;
      longint index = position >>> 16;
      int size = 16 << size_log;
      int low;
      int high;
      fraction = int'((position >> 8) & 255);
      low = int'(index < 0 ? 0 : (index > size - 1 ? size - 1 : index));
      high = int'(index + 1 < 0 ? 0 : (index + 1 > size - 1 ? size - 1 : index + 1));
      first = origin * 16 + low;
      second = origin * 16 + high;
      if (first > 4095) first = 4095;
      if (second > 4095) second = 4095;
    endfunction

    static function footprint_t footprint(input lane_t lane, input logic [27:0] descriptor);
      footprint_t result;
      int x0, x1, fx, y0, y1, fy;
      axis(lane.u, int'(descriptor[18:16]), int'(descriptor[7:0]), x0, x1, fx);
      axis(lane.v, int'(descriptor[18:16]), int'(descriptor[15:8]), y0, y1, fy);
      result.x = {12'(x1), 12'(x0), 12'(x1), 12'(x0)};
      result.y = {12'(y1), 12'(y1), 12'(y0), 12'(y0)};
      result.weight = {17'(fx * fy), 17'((256 - fx) * fy), 17'(fx * (256 - fy)), 17'((256 - fx) * (256 - fy))};
      return result;
    endfunction

    static function logic [7:0] lane_visibility(input lane_t lane, input logic [27:0] descriptor);
      footprint_t taps = footprint(lane, descriptor);
      logic [31:0] reference = reference_key(lane.depth, descriptor[24:19]);
      longint sum = 0;
      for (int t = 0; t < 4; t++) begin
        if (passes(descriptor[27:25], reference, ordered_key(atlas_texel(int'(taps.x[t]), int'(taps.y[t]))))) sum += longint'(taps.weight[t]);
      end
      return 8'((sum * 255 + 32768) >> 16);
    endfunction

    // every tap on one texel key, as a bank read taken by the cycle-8 register in scan_mode gives
    static function logic [7:0] key_visibility(input lane_t lane, input logic [27:0] descriptor, input logic [31:0] key);
      footprint_t taps = footprint(lane, descriptor);
      logic [31:0] reference = reference_key(lane.depth, descriptor[24:19]);
      longint sum = 0;
      for (int t = 0; t < 4; t++) begin
        if (passes(descriptor[27:25], reference, key)) sum += longint'(taps.weight[t]);
      end
      return 8'((sum * 255 + 32768) >> 16);
    endfunction

    static function logic [27:0] make_descriptor(input int origin_x, input int origin_y, input int size_log,
                                                    input int bias, input int func);
      return {3'(func), 6'(bias), 3'(size_log), 8'(origin_y), 8'(origin_x)};
    endfunction

  endclass

  class stimulus;

    // lane of a light at tile texel (column, row) with fractions (fx, fy) in units of 1/256 texel
    static function lane_t lane_at(input int light, input logic [27:0] descriptor, input int column, input int row,
                                   input int fx, input int fy, input logic [31:0] depth);
      lane_t lane;
      int size_log = int'(descriptor[18:16]);
      longint u = ((longint'(column) << 16) + longint'(fx << 8) + 32768) >> (4 + size_log);
      longint v = ((longint'(row) << 16) + longint'(fy << 8) + 32768) >> (4 + size_log);
      lane.u = u > 65535 ? 16'hFFFF : 16'(u);
      lane.v = v > 65535 ? 16'hFFFF : 16'(v);
      lane.depth = depth;
      lane.light = 6'(light);
      return lane;
    endfunction

    // footprint in one line on banks {y[1:0], x[1:0]} with x[1] = index[0] and y[1] = index[1],
    // so the four lanes of a quad never share a bank
    static function bit hit_lane(input int index, input int light, input logic [27:0] descriptor, output lane_t lane);
      int size = 16 << int'(descriptor[18:16]);
      for (int attempt = 0; attempt < 100; attempt++) begin
        int column = int'(random_source::random_below(size / 4)) * 4 + (index & 1) * 2;
        int row = int'(random_source::random_below(size / 4)) * 4 + ((index >> 1) & 1) * 2;
        footprint_t taps;
        bit good = 1;
        lane = lane_at(light, descriptor, column, row, int'(random_source::random_below(256)),
                       int'(random_source::random_below(256)), random_source::random_float(0.1, 0.55));
        taps = arithmetic::footprint(lane, descriptor);
        for (int t = 0; t < 4; t++) begin
          if (taps.x[t][1] != 1'(index & 1) || taps.y[t][1] != 1'((index >> 1) & 1)) good = 0;
          if (arithmetic::line_address(int'(taps.x[t]), int'(taps.y[t])) != arithmetic::line_address(int'(taps.x[0]), int'(taps.y[0]))) good = 0;
        end
        if (taps.x[1] != taps.x[0] + 1 || taps.y[2] != taps.y[0] + 1) good = 0;
        if (good) return 1;
      end
      return 0;
    endfunction

    static function lane_t random_lane(input int light_low, input int light_high);
      lane_t lane;
      lane.light = 6'(random_source::random_range(light_low, light_high));
      lane.u = random_source::chance(10) ? (random_source::chance(50) ? 16'h0000 : 16'hFFFF) : 16'(random_source::random32());
      lane.v = random_source::chance(10) ? (random_source::chance(50) ? 16'h0000 : 16'hFFFF) : 16'(random_source::random32());
      lane.depth = random_source::random_depth();
      return lane;
    endfunction

    static function quad_t random_quad(input int light_low, input int light_high);
      quad_t quad;
      quad.hit = 0;
      for (int l = 0; l < 4; l++) quad.lane[l] = random_lane(light_low, light_high);
      return quad;
    endfunction

    // one line of the reference vectors: lane l at [112l+111:112l] as
    // {descriptor, depth, u, v, light, visibility}
    static function quad_t case_quad(input logic [447:0] bits, output logic [31:0] visibility);
      quad_t quad;
      quad.hit = 0;
      for (int l = 0; l < 4; l++) begin
        logic [111:0] lane = bits[112*l +: 112];
        quad.lane[l].u = lane[47:32];
        quad.lane[l].v = lane[31:16];
        quad.lane[l].depth = lane[79:48];
        quad.lane[l].light = lane[13:8];
        visibility[8*l +: 8] = lane[7:0];
      end
      return quad;
    endfunction

  endclass

endpackage
