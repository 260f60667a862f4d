module ssu_filter #(
  parameter int LANES = 4,
  parameter int META_W = 8
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        advance,
  input  logic                        in_valid,
  input  logic [LANES-1:0][3:0][31:0] in_texel,
  input  logic [LANES-1:0][7:0]       in_x_frac,
  input  logic [LANES-1:0][7:0]       in_y_frac,
  input  logic [LANES-1:0][2:0]       in_func,
  input  logic [LANES-1:0][31:0]      in_reference,
  input  logic [META_W-1:0]           in_meta,
  output logic                        out_valid,
  output logic [LANES-1:0][7:0]       out_visibility,
  output logic [META_W-1:0]           out_meta
);

  // the banks hold texels as ordered keys, so the compare is unsigned; it is
  // written as a tree of 4-bit groups because synthesis otherwise chains the
  // bits, and the placed wires make that chain too slow
  function automatic logic [1:0] order_group(input logic [3:0] reference, input logic [3:0] texel);
    logic [3:0] less;
    logic [3:0] equal;
    less = ~reference & texel;
    equal = ~(reference ^ texel);
    return {less[3] | (equal[3] & less[2]) | (equal[3] & equal[2] & less[1]) | (equal[3] & equal[2] & equal[1] & less[0]),
            &equal};
  endfunction

  function automatic logic [1:0] order_half(input logic [15:0] reference, input logic [15:0] texel);
    logic [3:0] less;
    logic [3:0] equal;
    for (int g = 0; g < 4; g++) begin
      {less[g], equal[g]} = order_group(reference[4*g +: 4], texel[4*g +: 4]);
    end
    return {less[3] | (equal[3] & less[2]) | (equal[3] & equal[2] & less[1]) | (equal[3] & equal[2] & equal[1] & less[0]),
            &equal};
  endfunction

  function automatic logic compare(input logic [2:0] func, input logic [1:0] order);
    if (order[1]) begin
      return func[0];
    end else if (order[0]) begin
      return func[1];
    end else begin
      return func[2];
    end
  endfunction

  // cycle 10: compare bits of each half, fractions and their product
  // The halves are joined in cycle 11, so no cycle holds the whole 32-bit compare.
  logic [LANES-1:0][3:0]  pass_high;
  logic [LANES-1:0][3:0]  pass_low;
  logic [LANES-1:0][3:0]  high_equal;
  logic [LANES-1:0][15:0] corner;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      for (int t = 0; t < 4; t++) begin
        logic [1:0] high;
        logic [1:0] low;
        high = order_half(in_reference[l][31:16], in_texel[l][t][31:16]);
        low = order_half(in_reference[l][15:0], in_texel[l][t][15:0]);
        pass_high[l][t] = high[1] ? in_func[l][0] : in_func[l][2];
        pass_low[l][t] = compare(in_func[l], low);
        high_equal[l][t] = high[0];
      end
      corner[l] = in_x_frac[l] * in_y_frac[l];
    end
  end

  logic [LANES-1:0][3:0]  pass_high_q;
  logic [LANES-1:0][3:0]  pass_low_q;
  logic [LANES-1:0][3:0]  high_equal_q;
  logic [LANES-1:0][7:0]  x_frac_q;
  logic [LANES-1:0][7:0]  y_frac_q;
  logic [LANES-1:0][15:0] corner_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (advance) begin
      out_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && in_valid) begin
      pass_high_q <= pass_high;
      pass_low_q <= pass_low;
      high_equal_q <= high_equal;
      x_frac_q <= in_x_frac;
      y_frac_q <= in_y_frac;
      corner_q <= corner;
      out_meta <= in_meta;
    end
  end

  // cycle 11: weight sum and rounding to 8 bits
  // With X = 256 fx, Y = 256 fy, C = fx fy and p the compare bits, the passing
  // weight sum is W = p0 65536 + (p1 - p0) X + (p2 - p0) Y + (p0 - p1 - p2 + p3) C,
  // three signed terms added modulo 2^17, where W + 128 always fits.
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      logic [3:0]        p;
      logic              x_on;
      logic              y_on;
      logic              flip;
      logic signed [2:0] corner_weight;
      logic              corner_on;
      logic              corner_two;
      logic              corner_flip;
      logic [1:0]        negated;
      logic [16:0]       x_part;
      logic [16:0]       y_part;
      logic [16:0]       corner_part;
      logic [16:0]       x_term;
      logic [16:0]       y_term;
      logic [16:0]       corner_term;
      logic [16:0]       offset;
      logic [16:0]       rounded;
      logic [16:0]       rounded_down;
      logic [8:0]        high;
      logic [7:0]        low;
      logic              lower;

      for (int t = 0; t < 4; t++) begin
        p[t] = high_equal_q[l][t] ? pass_low_q[l][t] : pass_high_q[l][t];
      end
      x_on = p[1] != p[0];
      y_on = p[2] != p[0];
      flip = p[0];
      corner_weight = 3'(p[0]) + 3'(p[3]) - 3'(p[1]) - 3'(p[2]);
      corner_on = corner_weight != 3'sd0;
      corner_two = corner_weight == 3'sd2 || corner_weight == -3'sd2;
      corner_flip = corner_weight < 0;
      negated = 2'(x_on && flip) + 2'(y_on && flip) + 2'(corner_flip);

      x_part = {1'b0, x_frac_q[l], 8'd0};
      y_part = {1'b0, y_frac_q[l], 8'd0};
      corner_part = corner_two ? {corner_q[l], 1'b0} : {1'b0, corner_q[l]};
      x_term = x_on ? x_part ^ {17{flip}} : 17'd0;
      y_term = y_on ? y_part ^ {17{flip}} : 17'd0;
      corner_term = corner_on ? corner_part ^ {17{corner_flip}} : 17'd0;
      offset = {flip, 16'd128} + 17'(negated);

      // (W 255 + 32768) >> 16 is q or q - 1 for W + 128 = 256 q + s; both
      // candidates are summed side by side to keep a decrement off the end
      rounded = x_term + y_term + corner_term + offset;
      rounded_down = x_term + y_term + corner_term + offset - 17'd256;
      high = rounded[16:8];
      low = rounded[7:0];
      lower = high > {1'b0, low} || (high == {1'b0, low} && low > 8'd128);
      out_visibility[l] = lower ? rounded_down[15:8] : high[7:0];
    end
  end

endmodule
