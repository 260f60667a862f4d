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

  // the texel's ordered key is never formed: its low bits are compared with
  // the reference key's low bits and with their complement at once, and the
  // texel's sign (-0 counting as +0) picks the outcome
  function automatic logic compare(input logic [2:0] func, input logic [31:0] reference, input logic [31:0] texel);
    logic [30:0] low;
    logic        negative;
    logic        less;
    logic        equal;
    low = texel[30:0];
    negative = texel[31] && low != 31'd0;
    if (negative) begin
      less = !reference[31] && low < ~reference[30:0];
      equal = !reference[31] && low == ~reference[30:0];
    end else begin
      less = !reference[31] || reference[30:0] < low;
      equal = reference[31] && reference[30:0] == low;
    end
    if (less) begin
      return func[0];
    end else if (equal) begin
      return func[1];
    end else begin
      return func[2];
    end
  endfunction

  // cycle 10: compare bits, fractions and their product
  // With X = 256 fx, Y = 256 fy and C = fx fy, the passing weight sum is
  // p0 65536 + (p1 - p0) X + (p2 - p0) Y + (p0 - p1 - p2 + p3) C, so the
  // compare bits are registered as the selects of those three signed terms.
  logic [LANES-1:0]       x_on;
  logic [LANES-1:0]       y_on;
  logic [LANES-1:0]       flip;
  logic [LANES-1:0]       corner_on;
  logic [LANES-1:0]       corner_two;
  logic [LANES-1:0]       corner_flip;
  logic [LANES-1:0][1:0]  negated;
  logic [LANES-1:0][15:0] corner;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      logic [3:0]        pass;
      logic signed [2:0] corner_weight;
      for (int t = 0; t < 4; t++) begin
        pass[t] = compare(in_func[l], in_reference[l], in_texel[l][t]);
      end
      corner_weight = 3'(pass[0]) + 3'(pass[3]) - 3'(pass[1]) - 3'(pass[2]);
      x_on[l] = pass[1] != pass[0];
      y_on[l] = pass[2] != pass[0];
      flip[l] = pass[0];
      corner_on[l] = corner_weight != 3'sd0;
      corner_two[l] = corner_weight == 3'sd2 || corner_weight == -3'sd2;
      corner_flip[l] = corner_weight < 0;
      negated[l] = 2'(x_on[l] && pass[0]) + 2'(y_on[l] && pass[0]) + 2'(corner_flip[l]);
      corner[l] = in_x_frac[l] * in_y_frac[l];
    end
  end

  logic [LANES-1:0]       x_on_q;
  logic [LANES-1:0]       y_on_q;
  logic [LANES-1:0]       flip_q;
  logic [LANES-1:0]       corner_on_q;
  logic [LANES-1:0]       corner_two_q;
  logic [LANES-1:0]       corner_flip_q;
  logic [LANES-1:0][1:0]  negated_q;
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
      x_on_q <= x_on;
      y_on_q <= y_on;
      flip_q <= flip;
      corner_on_q <= corner_on;
      corner_two_q <= corner_two;
      corner_flip_q <= corner_flip;
      negated_q <= negated;
      x_frac_q <= in_x_frac;
      y_frac_q <= in_y_frac;
      corner_q <= corner;
      out_meta <= in_meta;
    end
  end

  // cycle 11: weight sum and rounding to 8 bits, modulo 2^17, where the true
  // sum plus 128 always fits
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      logic [16:0] x_part;
      logic [16:0] y_part;
      logic [16:0] corner_part;
      logic [16:0] x_term;
      logic [16:0] y_term;
      logic [16:0] corner_term;
      logic [16:0] rounded;
      logic [8:0]  high;
      logic [7:0]  low;
      logic        lower;

      x_part = {1'b0, x_frac_q[l], 8'd0};
      y_part = {1'b0, y_frac_q[l], 8'd0};
      corner_part = corner_two_q[l] ? {corner_q[l], 1'b0} : {1'b0, corner_q[l]};
      x_term = x_on_q[l] ? x_part ^ {17{flip_q[l]}} : 17'd0;
      y_term = y_on_q[l] ? y_part ^ {17{flip_q[l]}} : 17'd0;
      corner_term = corner_on_q[l] ? corner_part ^ {17{corner_flip_q[l]}} : 17'd0;

      // (W 255 + 32768) >> 16 is q or q - 1 for W + 128 = 256 q + s, which
      // avoids the product by 255
      rounded = x_term + y_term + corner_term + {flip_q[l], 16'd128} + 17'(negated_q[l]);
      high = rounded[16:8];
      low = rounded[7:0];
      lower = high > {1'b0, low} || (high == {1'b0, low} && low > 8'd128);
      out_visibility[l] = high[7:0] - 8'(lower);
    end
  end

endmodule
