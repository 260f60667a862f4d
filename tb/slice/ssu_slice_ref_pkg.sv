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
  localparam int CONTENT_ATLAS = 0;
  localparam int CONTENT_FULL_RANGE = 1;

  // the fill model and the reference read the same content, and the slice must hold no line when it changes
  int atlas_content = CONTENT_ATLAS;

  function automatic logic [31:0] texel_hash(input int unsigned x, input int unsigned y);
    logic [31:0] h;
    h = x * 32'h9E3779B1 + y * 32'h85EBCA77 + 32'h165667B1;
    h = h ^ (h >> 15);
    h = h * 32'h2C1B3C6D;
    h = h ^ (h >> 12);
    return h;
  endfunction

  // every bit pattern, with zeros of both signs, infinities and NaNs among them
  function automatic logic [31:0] full_range_texel(input logic [31:0] h);
    logic [31:0] special[8];
    special = '{32'h00000000, 32'h80000000, 32'h7F800000, 32'hFF800000, 32'h7FC00000, 32'hFFC00000, 32'h7FFFFFFF,
                32'hFFFFFFFF};
    if (h[27:24] == 4'd0) begin
      return special[h[2:0]];
    end
    return h;
  endfunction

  function automatic logic [31:0] atlas_texel(input int unsigned x, input int unsigned y);
    logic [31:0] h;
    logic [31:0] texel;
    h = texel_hash(x, y);
    if (atlas_content == CONTENT_FULL_RANGE) begin
      return full_range_texel(h);
    end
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

  // bank reads of a quad
  // Each tag pass is scheduled in bank cycles, and a bank cycle enables each bank that its taps read once. A tap
  // that shares its texel with a granted tap can still wait behind a lower tap in conflict, and is then read again.
  function automatic int bank_reads(input quad_t quad, input logic [63:0][27:0] descriptors);
    footprint_t area;
    logic [15:0][11:0] x;
    logic [15:0][11:0] y;
    int pass[16];
    bit cross_x;
    bit cross_y;
    logic [15:0] waiting;
    logic [15:0] granted;
    logic [15:0] enabled;
    bit blocked;
    int reads;
    for (int lane = 0; lane < 4; lane++) begin
      area = footprint(quad.u[lane], quad.v[lane], descriptors[quad.light[lane]]);
      cross_x = area.x0[11:3] != area.x1[11:3];
      cross_y = area.y0[11:3] != area.y1[11:3];
      for (int tap = 0; tap < 4; tap++) begin
        x[4 * lane + tap] = tap_x(area, tap);
        y[4 * lane + tap] = tap_y(area, tap);
        if (cross_x && cross_y) begin
          pass[4 * lane + tap] = tap;
        end else if (cross_x) begin
          pass[4 * lane + tap] = tap % 2;
        end else if (cross_y) begin
          pass[4 * lane + tap] = tap / 2;
        end else begin
          pass[4 * lane + tap] = 0;
        end
      end
    end

    // with fewer lanes the request stage splits the quad, and each part has tag passes of its own
    reads = 0;
    for (int first = 0; first < 4; first += LANES) begin
      for (int tag_pass = 0; tag_pass < 4; tag_pass++) begin
        waiting = '0;
        for (int i = 4 * first; i < 4 * (first + LANES) && i < 16; i++) begin
          waiting[i] = pass[i] == tag_pass;
        end
        while (waiting != '0) begin
          granted = '0;
          enabled = '0;
          for (int i = 0; i < 16; i++) begin
            if (!waiting[i]) begin
              continue;
            end
            blocked = 1'b0;
            for (int j = 0; j < i; j++) begin
              if (waiting[j] && {y[j][1:0], x[j][1:0]} == {y[i][1:0], x[i][1:0]} && (x[j] != x[i] || y[j] != y[i])) begin
                blocked = 1'b1;
              end
            end
            if (!blocked) begin
              granted[i] = 1'b1;
              enabled[{y[i][1:0], x[i][1:0]}] = 1'b1;
            end
          end
          reads += $countones(enabled);
          waiting = waiting & ~granted;
        end
      end
    end
    return reads;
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
