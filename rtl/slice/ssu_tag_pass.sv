module ssu_tag_pass #(
  parameter int LANES = 4,
  localparam int TAPS = 4 * LANES,
  localparam int TAP_PAIRS = TAPS * (TAPS - 1) / 2,
  localparam int LANE_PAIRS = (LANES * (LANES - 1) / 2 > 0) ? LANES * (LANES - 1) / 2 : 1
) (
  input  logic [LANES-1:0][11:0] x0,
  input  logic [LANES-1:0][11:0] x1,
  input  logic [LANES-1:0][11:0] y0,
  input  logic [LANES-1:0][11:0] y1,
  input  logic [1:0]             pass,
  input  logic [LANES-1:0]       first_pass,
  input  logic [LANE_PAIRS-1:0]  held_same_line,
  output logic [LANES-1:0][17:0] next_line,
  output logic [LANE_PAIRS-1:0]  next_same_line,
  output logic [1:0]             last_pass,
  output logic [LANES-1:0]       lane_active,
  output logic [TAPS-1:0]        tap_mask,
  output logic [LANE_PAIRS-1:0]  same_line,
  output logic [TAP_PAIRS-1:0]   conflict
);

  // line crossings
  logic [LANES-1:0] cross_x;
  logic [LANES-1:0] cross_y;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      cross_x[l] = x0[l][11:3] != x1[l][11:3];
      cross_y[l] = y0[l][11:3] != y1[l][11:3];
    end
  end

  // one tag pass per line of the widest footprint
  always_comb begin
    if (|(cross_x & cross_y)) begin
      last_pass = 2'd3;
    end else if (|(cross_x | cross_y)) begin
      last_pass = 2'd1;
    end else begin
      last_pass = 2'd0;
    end
  end

  // taps of this pass
  logic [1:0] tap_pass;

  always_comb begin
    tap_mask = '0;
    lane_active = '0;
    for (int l = 0; l < LANES; l++) begin
      for (int t = 0; t < 4; t++) begin
        tap_pass[1] = cross_x[l] & cross_y[l] & t[1];
        tap_pass[0] = cross_x[l] ? t[0] : (cross_y[l] & t[1]);
        tap_mask[4*l+t] = tap_pass == pass;
      end
      lane_active[l] = |tap_mask[4*l +: 4];
    end
  end

  // line of the next pass, for the compare line registers
  logic [1:0] later_pass;
  logic       use_x1;
  logic       use_y1;

  assign later_pass = pass + 2'd1;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      use_x1 = (later_pass == 2'd3) | ((later_pass == 2'd1) & cross_x[l]);
      use_y1 = later_pass[1] | ((later_pass == 2'd1) & ~cross_x[l]);
      next_line[l][8:0] = use_x1 ? x1[l][11:3] : x0[l][11:3];
      next_line[l][17:9] = use_y1 ? y1[l][11:3] : y0[l][11:3];
    end
  end

  // lanes sharing a line; pass 0 compares the stage-4 coordinates directly and
  // later passes take the comparison registered with their held lines, which
  // keeps the line multiplexers out of the conflict path
  logic [LANES-1:0][17:0] first_line;

  always_comb begin
    same_line = '0;
    next_same_line = '0;
    for (int l = 0; l < LANES; l++) begin
      first_line[l] = {y0[l][11:3], x0[l][11:3]};
    end
    for (int b = 1; b < LANES; b++) begin
      for (int a = 0; a < b; a++) begin
        next_same_line[b*(b-1)/2 + a] = next_line[a] == next_line[b];
        if (first_pass[b]) begin
          same_line[b*(b-1)/2 + a] = first_line[a] == first_line[b];
        end else begin
          same_line[b*(b-1)/2 + a] = held_same_line[b*(b-1)/2 + a];
        end
      end
    end
  end

  // bank conflicts between taps
  logic [TAPS-1:0][3:0] tap_bank;
  logic [TAPS-1:0][1:0] tap_low;
  logic                 line_equal;

  always_comb begin
    for (int i = 0; i < TAPS; i++) begin
      tap_bank[i][1:0] = i[0] ? x1[i/4][1:0] : x0[i/4][1:0];
      tap_bank[i][3:2] = i[1] ? y1[i/4][1:0] : y0[i/4][1:0];
      tap_low[i][0] = i[0] ? x1[i/4][2] : x0[i/4][2];
      tap_low[i][1] = i[1] ? y1[i/4][2] : y0[i/4][2];
    end
  end

  // taps of one bank conflict unless they read the same texel, which is the
  // same line and the same {y[2], x[2]}
  always_comb begin
    conflict = '0;
    for (int i = 1; i < TAPS; i++) begin
      for (int j = 0; j < i; j++) begin
        if (i / 4 == j / 4) begin
          line_equal = 1'b1;
        end else begin
          line_equal = same_line[(i/4)*(i/4-1)/2 + j/4];
        end
        conflict[i*(i-1)/2 + j] = (tap_bank[i] == tap_bank[j]) & ~((tap_low[i] == tap_low[j]) & line_equal);
      end
    end
  end

endmodule
