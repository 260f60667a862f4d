package ssu_slice_ref_pkg;

  localparam int LANES = 4;

  typedef struct packed {
    logic [11:0] x0;
    logic [11:0] x1;
    logic [11:0] y0;
    logic [11:0] y1;
    logic [7:0]  fx;
    logic [7:0]  fy;
  } footprint_t;

  typedef struct packed {
    logic [3:0][15:0] u;
    logic [3:0][15:0] v;
    logic [3:0][31:0] depth;
    logic [3:0][5:0] light;
    logic timed;
  } quad_t;

  // descriptor fields
  function automatic logic [7:0] origin_x(input logic [27:0] descriptor);
    return descriptor[7:0];
  endfunction

  function automatic logic [7:0] origin_y(input logic [27:0] descriptor);
    return descriptor[15:8];
  endfunction

  function automatic logic [2:0] size_log(input logic [27:0] descriptor);
    return descriptor[18:16];
  endfunction

  function automatic int tile_size(input logic [27:0] descriptor);
    return 16 << descriptor[18:16];
  endfunction

  function automatic int bias(input logic [27:0] descriptor);
    return int'(signed'(descriptor[24:19]));
  endfunction

  function automatic logic [2:0] compare_function(input logic [27:0] descriptor);
    return descriptor[27:25];
  endfunction

  function automatic logic [27:0] make_descriptor(input int x, input int y, input int log_size, input int bias_steps,
                                                  input int func);
    logic [27:0] word;
    word[7:0] = 8'(x);
    word[15:8] = 8'(y);
    word[18:16] = 3'(log_size);
    word[24:19] = 6'(bias_steps);
    word[27:25] = 3'(func);
    return word;
  endfunction

  // atlas content
  function automatic logic [31:0] atlas_texel(input int unsigned x, input int unsigned y);
    logic [31:0] h;
    logic [31:0] texel;
    h = x * 32'h9E3779B1 + y * 32'h85EBCA77 + 32'h165667B1;
    h = h ^ (h >> 15);
    h = h * 32'h2C1B3C6D;
    h = h ^ (h >> 12);
    texel = 32'h3E000000 + (h & 32'h01FFFFFF);
    if (h[31:28] == 4'd0) begin
      texel[31] = 1'b1;
    end
    return texel;
  endfunction

  function automatic logic [17:0] line_of(input logic [11:0] x, input logic [11:0] y);
    return {y[11:3], x[11:3]};
  endfunction

  function automatic logic [127:0] fill_half_row(input logic [17:0] line, input logic [3:0] beat);
    logic [127:0] data;
    int unsigned x;
    int unsigned y;
    x = {line[8:0], 3'b000} + 4 * beat[0];
    y = {line[17:9], 3'b000} + beat[3:1];
    for (int i = 0; i < 4; i++) begin
      data[32 * i +: 32] = atlas_texel(x + i, y);
    end
    return data;
  endfunction

  // transform and clamp
  function automatic void axis(input logic [15:0] coordinate, input logic [27:0] descriptor, input bit vertical,
                               output logic [11:0] first, output logic [11:0] second, output logic [7:0] fraction);
    longint position;
    longint index;
    longint size;
    longint origin;
    longint clamped;
    longint atlas;
    size = 64'(tile_size(descriptor));
    origin = vertical ? 64'(origin_y(descriptor)) : 64'(origin_x(descriptor));
    position = (64'(coordinate) << (4 + size_log(descriptor))) - 64'sd32768;
    fraction = position[15:8];
    for (int tap = 0; tap < 2; tap++) begin
      index = (position >>> 16) + tap;
      clamped = index < 0 ? 0 : (index > size - 1 ? size - 1 : index);
      atlas = origin * 16 + clamped;
      if (atlas > 4095) begin
        atlas = 4095;
      end
      if (tap == 0) begin
        first = atlas[11:0];
      end else begin
        second = atlas[11:0];
      end
    end
  endfunction

  function automatic footprint_t footprint(input logic [15:0] u, input logic [15:0] v, input logic [27:0] descriptor);
    footprint_t result;
    axis(u, descriptor, 1'b0, result.x0, result.x1, result.fx);
    axis(v, descriptor, 1'b1, result.y0, result.y1, result.fy);
    return result;
  endfunction

  function automatic logic [11:0] tap_x(input footprint_t area, input int tap);
    return tap[0] ? area.x1 : area.x0;
  endfunction

  function automatic logic [11:0] tap_y(input footprint_t area, input int tap);
    return tap[1] ? area.y1 : area.y0;
  endfunction

  function automatic int unsigned tap_weight(input footprint_t area, input int tap);
    int unsigned wx;
    int unsigned wy;
    wx = tap[0] ? area.fx : 256 - area.fx;
    wy = tap[1] ? area.fy : 256 - area.fy;
    return wx * wy;
  endfunction

  function automatic bit crosses_line(input footprint_t area);
    return area.x0[11:3] != area.x1[11:3] || area.y0[11:3] != area.y1[11:3];
  endfunction

  // depth compare
  function automatic logic [31:0] ordered_key(input logic [31:0] bits);
    if (bits == 32'h80000000) begin
      return 32'h80000000;
    end
    if (bits[31]) begin
      return ~bits;
    end
    return bits | 32'h80000000;
  endfunction

  function automatic logic [31:0] reference_key(input logic [31:0] depth, input int bias_steps);
    longint key;
    key = 64'(ordered_key(depth)) + 64'(bias_steps) * 256;
    if (key < 0) begin
      key = 0;
    end
    if (key > 64'h0FFFFFFFF) begin
      key = 64'h0FFFFFFFF;
    end
    return key[31:0];
  endfunction

  function automatic bit passes(input logic [2:0] func, input logic [31:0] reference, input logic [31:0] texel);
    case (func)
      3'd0: return 1'b0;
      3'd1: return reference < texel;
      3'd2: return reference == texel;
      3'd3: return reference <= texel;
      3'd4: return reference > texel;
      3'd5: return reference != texel;
      3'd6: return reference >= texel;
      default: return 1'b1;
    endcase
  endfunction

  function automatic logic [7:0] lane_visibility(input logic [15:0] u, input logic [15:0] v, input logic [31:0] depth,
                                                 input logic [27:0] descriptor);
    footprint_t area;
    logic [31:0] reference;
    longint unsigned weight_sum;
    longint unsigned rounded;
    area = footprint(u, v, descriptor);
    reference = reference_key(depth, bias(descriptor));
    weight_sum = 0;
    for (int tap = 0; tap < 4; tap++) begin
      if (passes(compare_function(descriptor), reference, ordered_key(atlas_texel(tap_x(area, tap), tap_y(area, tap))))) begin
        weight_sum += tap_weight(area, tap);
      end
    end
    rounded = (weight_sum * 255 + 32768) >> 16;
    return rounded[7:0];
  endfunction

endpackage
