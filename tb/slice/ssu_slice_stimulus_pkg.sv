package ssu_slice_stimulus_pkg;

  import ssu_slice_ref_pkg::*;

  // a quad has four lanes whatever LANES is, and a slice with fewer lanes takes it in several passes
  localparam int QUAD_LANES = 4;

  class ssu_slice_stimulus;

    longint unsigned state;
    logic [63:0][27:0] descriptors;
    int hot_lights[$];
    int problems;

    function new(input int seed);
      state = 64'h2545F4914F6CDD1D ^ (64'(seed) * 64'h9E3779B97F4A7C15);
      descriptors = '0;
      problems = 0;
      void'(word());
    endfunction

    function void problem(input string message);
      problems++;
      $display("ERROR stimulus: %s", message);
    endfunction

    function int unsigned word();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[63:32];
    endfunction

    function int below(input int limit);
      if (limit <= 1) begin
        return 0;
      end
      return int'(word() % limit);
    endfunction

    function int range(input int low, input int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(input int percent);
      return below(100) < percent;
    endfunction

    function logic [15:0] coordinate_for(input int index, input int fraction, input logic [2:0] log_size);
      longint value;
      value = (64'(index) * 65536 + 32768 + 64'(fraction) * 256) >>> (4 + log_size);
      if (value < 0) begin
        value = 0;
      end
      if (value > 65535) begin
        value = 65535;
      end
      return value[15:0];
    endfunction

    function logic [31:0] random_depth();
      int roll;
      roll = below(100);
      if (roll < 85) begin
        // 0.1 to 0.55
        return 32'h3DCCCCCD + below(32'h3F0CCCCD - 32'h3DCCCCCD);
      end
      if (roll < 95) begin
        return word();
      end
      case (below(8))
        0: return 32'h00000000;
        1: return 32'h80000000;
        2: return 32'h7F800000;
        3: return 32'hFF800000;
        4: return 32'h7FC00000;
        5: return 32'h7FFFFFFF;
        6: return 32'hFFFFFFFF;
        default: return 32'hBE800000;
      endcase
    endfunction

    function void place_lane(inout quad_t quad, input int lane, input int light, input int x, input int y,
                                       input int fx, input int fy);
      logic [2:0] log_size;
      log_size = size_log(descriptors[light]);
      quad.light[lane] = 6'(light);
      quad.u[lane] = coordinate_for(x, fx, log_size);
      quad.v[lane] = coordinate_for(y, fy, log_size);
      quad.depth[lane] = random_depth();
    endfunction

    function void random_lane(inout quad_t quad, input int lane, input int light);
      quad.light[lane] = 6'(light);
      quad.u[lane] = 16'(word());
      quad.v[lane] = 16'(word());
      quad.depth[lane] = random_depth();
    endfunction

    function bit quad_is_clean(input quad_t quad);
      footprint_t area;
      logic [11:0] bank_x[16];
      logic [11:0] bank_y[16];
      bit used[16];
      int bank;
      for (int index = 0; index < 16; index++) begin
        used[index] = 1'b0;
        bank_x[index] = '0;
        bank_y[index] = '0;
      end
      for (int lane = 0; lane < QUAD_LANES; lane++) begin
        area = footprint(quad.u[lane], quad.v[lane], descriptors[quad.light[lane]]);
        if (crosses_line(area)) begin
          return 1'b0;
        end
        for (int tap = 0; tap < 4; tap++) begin
          bank = {tap_y(area, tap) & 12'd3, 2'b00} | (tap_x(area, tap) & 12'd3);
          if (used[bank] && (bank_x[bank] != tap_x(area, tap) || bank_y[bank] != tap_y(area, tap))) begin
            return 1'b0;
          end
          used[bank] = 1'b1;
          bank_x[bank] = tap_x(area, tap);
          bank_y[bank] = tap_y(area, tap);
        end
      end
      return 1'b1;
    endfunction

    // lights whose 16x16 corner holds the hitting working set
    function void choose_hot_lights(input int count);
      hot_lights.delete();
      for (int light = 0; light < 64 && hot_lights.size() < count; light++) begin
        if (compare_function(descriptors[light]) inside {3'd1, 3'd3, 3'd4, 3'd6}) begin
          hot_lights.push_back(light);
        end
      end
    endfunction

    // lane l stays in its own quarter of the banks, and no footprint leaves its line
    function quad_t clean_quad();
      quad_t quad;
      int light;
      quad = '0;
      for (int attempt = 0; attempt < 100; attempt++) begin
        for (int lane = 0; lane < QUAD_LANES; lane++) begin
          light = hot_lights[below(hot_lights.size())];
          place_lane(quad, lane, light, 8 * below(2) + 4 * below(2) + 2 * (lane & 1),
                     8 * below(2) + 4 * below(2) + 2 * (lane >> 1), range(16, 255),
                     range(16, 255));
        end
        if (quad_is_clean(quad)) begin
          return quad;
        end
      end
      problem("no clean quad found");
      return quad;
    endfunction

    // a clean quad whose lanes all read 255 or all read 0; a reference of minus or plus infinity passes every tap
    // or none under the compare functions of the hot lights
    function quad_t solid_quad(input bit visible);
      quad_t quad;
      logic [31:0] infinities[2];
      logic [7:0] target;
      bit found;
      infinities = '{32'hFF800000, 32'h7F800000};
      target = visible ? 8'hFF : 8'h00;
      quad = clean_quad();
      for (int lane = 0; lane < QUAD_LANES; lane++) begin
        found = 1'b0;
        for (int index = 0; index < 2 && !found; index++) begin
          quad.depth[lane] = infinities[index];
          found = lane_visibility(quad.u[lane], quad.v[lane], quad.depth[lane], descriptors[quad.light[lane]]) == target;
        end
        if (!found) begin
          problem($sformatf("no depth gives visibility %02h on light %0d", target, quad.light[lane]));
        end
      end
      return quad;
    endfunction

    function quad_t line_quad(input int light, input int column, input int row);
      quad_t quad;
      quad = '0;
      for (int lane = 0; lane < QUAD_LANES; lane++) begin
        place_lane(quad, lane, light, 8 * column + 2 * (lane & 1), 8 * row + 2 * (lane >> 1), range(16, 255),
                   range(16, 255));
      end
      return quad;
    endfunction

    function quad_t uniform_quad(input int first_light, input int light_count);
      quad_t quad;
      quad = '0;
      for (int lane = 0; lane < QUAD_LANES; lane++) begin
        random_lane(quad, lane, first_light + below(light_count));
      end
      return quad;
    endfunction

    function int lines_in_tile(input int light);
      return tile_size(descriptors[light]) / 8;
    endfunction

    function quad_t structure_quad(input int kind, input int light);
      quad_t quad;
      int size;
      int lines;
      int base_x;
      int base_y;
      int inner_x;
      int inner_y;
      quad = '0;
      size = tile_size(descriptors[light]);
      lines = lines_in_tile(light);
      base_x = 8 * below(lines);
      base_y = 8 * below(lines);
      inner_x = below(3);
      inner_y = below(3);
      for (int lane = 0; lane < QUAD_LANES; lane++) begin
        case (kind)
          // four lanes on one bank quarter at four entries of one line
          0: place_lane(quad, lane, light, base_x + inner_x + 4 * (lane & 1), base_y + inner_y + 4 * (lane >> 1),
                        below(256), below(256));
          // four lanes on one bank quarter in four lines
          1: place_lane(quad, lane, light, (base_x + 8 * lane) % size + inner_x, base_y + inner_y, below(256),
                        below(256));
          // lanes 0 and 1 conflict, lanes 2 and 3 anywhere
          2: begin
            if (lane < 2) begin
              place_lane(quad, lane, light, base_x + inner_x + 4 * lane, base_y + inner_y, below(256),
                         below(256));
            end else begin
              random_lane(quad, lane, light);
            end
          end
          // crossing in x
          3: place_lane(quad, lane, light, 8 * below(lines) + 7, 8 * below(lines) + below(7),
                        range(16, 255), range(16, 255));
          // crossing in y
          4: place_lane(quad, lane, light, 8 * below(lines) + below(7), 8 * below(lines) + 7,
                        range(16, 255), range(16, 255));
          // crossing in both, up to sixteen lines
          5: place_lane(quad, lane, light, 8 * below(lines) + 7, 8 * below(lines) + 7,
                        range(16, 255), range(16, 255));
          // low tile edge
          6: place_lane(quad, lane, light, below(2) == 0 ? -1 : below(size), lane < 2 ? -1 : below(size),
                        below(256), below(256));
          // high tile edge
          7: begin
            place_lane(quad, lane, light, size - 1, lane < 2 ? size - 1 : below(size), range(128, 255),
                       range(128, 255));
            if (lane == 0) begin
              quad.u[lane] = 16'hFFFF;
              quad.v[lane] = 16'hFFFF;
            end
          end
          // same texels in every lane
          default: begin
            if (lane == 0) begin
              random_lane(quad, lane, light);
            end else begin
              quad.light[lane] = quad.light[0];
              quad.u[lane] = quad.u[0];
              quad.v[lane] = quad.v[0];
              quad.depth[lane] = random_depth();
            end
          end
        endcase
      end
      return quad;
    endfunction

    // lights whose tile runs past texel 4095 in x or y
    function int edge_light();
      int candidates[$];
      logic [27:0] word;
      for (int light = 0; light < 64; light++) begin
        word = descriptors[light];
        if (int'(origin_x(word)) * 16 + tile_size(word) > 4096 || int'(origin_y(word)) * 16 + tile_size(word) > 4096) begin
          candidates.push_back(light);
        end
      end
      if (candidates.size() == 0) begin
        problem("no descriptor reaches the atlas edge");
        return 0;
      end
      return candidates[below(candidates.size())];
    endfunction

    function quad_t atlas_edge_quad();
      quad_t quad;
      quad = '0;
      for (int lane = 0; lane < QUAD_LANES; lane++) begin
        random_lane(quad, lane, edge_light());
        if (below(2) == 0) begin
          quad.u[lane] = 16'hFFFF - 16'(below(256));
        end
        if (below(2) == 0) begin
          quad.v[lane] = 16'hFFFF - 16'(below(256));
        end
      end
      return quad;
    endfunction

    // fx = 128 and fy = 0 give t0 and t1 half the weight each, and a reference equal to the lower of the two
    // texels passes only the other one under less, so the weight sum sits on the rounding boundary of 32768
    function quad_t half_weight_quad();
      quad_t quad;
      footprint_t area;
      int light;
      logic [31:0] left;
      logic [31:0] right;
      quad = '0;
      light = -1;
      for (int index = 63; index >= 0; index--) begin
        if (compare_function(descriptors[index]) == 3'd1 && bias(descriptors[index]) == 0) begin
          light = index;
        end
      end
      if (light < 0) begin
        problem("no descriptor with less and zero bias");
        return quad;
      end
      for (int lane = 0; lane < QUAD_LANES; lane++) begin
        for (int attempt = 0; attempt < 20; attempt++) begin
          place_lane(quad, lane, light, below(tile_size(descriptors[light]) - 1), below(tile_size(descriptors[light])),
                     128, 0);
          area = footprint(quad.u[lane], quad.v[lane], descriptors[light]);
          if (area.x0 != area.x1) begin
            break;
          end
        end
        left = atlas_texel(area.x0, area.y0);
        right = atlas_texel(area.x1, area.y0);
        quad.depth[lane] = ordered_key(left) < ordered_key(right) ? left : right;
      end
      return quad;
    endfunction

    // any of the above
    function quad_t mixed_quad();
      int roll;
      roll = below(10);
      if (roll < 2) begin
        return clean_quad();
      end
      if (roll < 4) begin
        return uniform_quad(0, 32);
      end
      if (roll < 5) begin
        return uniform_quad(32, 32);
      end
      if (roll < 6) begin
        return atlas_edge_quad();
      end
      return structure_quad(below(9), below(64));
    endfunction

    function quad_t vector_quad(input logic [447:0] vector);
      quad_t quad;
      logic [111:0] lane_bits;
      quad = '0;
      for (int lane = 0; lane < QUAD_LANES; lane++) begin
        lane_bits = vector[112 * lane +: 112];
        quad.depth[lane] = lane_bits[79:48];
        quad.u[lane] = lane_bits[47:32];
        quad.v[lane] = lane_bits[31:16];
        quad.light[lane] = lane_bits[13:8];
      end
      return quad;
    endfunction

  endclass

endpackage
