module ssu_transform #(
  parameter int LANES = 4,
  parameter int META_W = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   advance,
  input  logic                   in_valid,
  input  logic [LANES-1:0][27:0] in_desc,
  input  logic [LANES-1:0][15:0] in_u,
  input  logic [LANES-1:0][15:0] in_v,
  input  logic [LANES-1:0][31:0] in_key,
  input  logic [META_W-1:0]      in_meta,
  output logic                   out_valid,
  output logic [LANES-1:0][11:0] out_x_int,
  output logic [LANES-1:0][7:0]  out_x_frac,
  output logic [LANES-1:0]       out_x_edge,
  output logic [LANES-1:0][11:0] out_y_int,
  output logic [LANES-1:0][7:0]  out_y_frac,
  output logic [LANES-1:0]       out_y_edge,
  output logic [LANES-1:0][7:0]  out_origin_x,
  output logic [LANES-1:0][7:0]  out_origin_y,
  output logic [LANES-1:0][2:0]  out_func,
  output logic [LANES-1:0][31:0] out_reference,
  output logic [META_W-1:0]      out_meta
);

  // position in 1/65536 texel, half a texel back from the sample point
  function automatic logic signed [27:0] position(input logic [15:0] coord, input logic [2:0] size_log);
    logic [26:0] scaled;
    scaled = {11'd0, coord} << (4 + size_log);
    return $signed({1'b0, scaled}) - 28'sd32768;
  endfunction

  // the first tap sits on the last texel of the tile exactly when the top
  // 5 + size_log bits of the coordinate are all ones, so the clamp needs no size
  function automatic logic at_edge(input logic [15:0] coord, input logic [2:0] size_log);
    logic [15:0] mask;
    mask = ~(16'hFFFF >> (5 + size_log));
    return (coord & mask) == mask;
  endfunction

  logic [LANES-1:0][11:0] x_int;
  logic [LANES-1:0][7:0]  x_frac;
  logic [LANES-1:0]       x_edge;
  logic [LANES-1:0][11:0] y_int;
  logic [LANES-1:0][7:0]  y_frac;
  logic [LANES-1:0]       y_edge;
  logic [LANES-1:0][31:0] reference;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      logic signed [27:0] x_pos;
      logic signed [27:0] y_pos;
      logic [2:0]         size_log;
      logic [5:0]         bias;
      logic [6:0]         middle;
      logic [17:0]        upper;
      logic [17:0]        upper_up;
      logic [17:0]        upper_down;
      logic [17:0]        upper_biased;
      logic               saturate_high;
      logic               saturate_low;

      size_log = in_desc[l][18:16];
      x_pos = position(in_u[l], size_log);
      y_pos = position(in_v[l], size_log);
      x_int[l] = x_pos[27:16];
      x_frac[l] = x_pos[15:8];
      x_edge[l] = at_edge(in_u[l], size_log);
      y_int[l] = y_pos[27:16];
      y_frac[l] = y_pos[15:8];
      y_edge[l] = at_edge(in_v[l], size_log);

      // bias in units of 256 key steps, saturating at both ends
      // The sign-extended bias only reaches bit 13, so the low bits are added
      // on their own and their carry picks the upper key bits, once more or
      // once less, which are formed beside the add.
      bias = in_desc[l][24:19];
      middle = {1'b0, in_key[l][13:8]} + {1'b0, bias};
      upper = in_key[l][31:14];
      upper_up = upper + 18'd1;
      upper_down = upper - 18'd1;
      if (!bias[5]) begin
        saturate_high = middle[6] && upper == '1;
        saturate_low = 1'b0;
        upper_biased = middle[6] ? upper_up : upper;
      end else begin
        saturate_high = 1'b0;
        saturate_low = !middle[6] && upper == '0;
        upper_biased = middle[6] ? upper : upper_down;
      end
      if (saturate_high) begin
        reference[l] = 32'hFFFF_FFFF;
      end else if (saturate_low) begin
        reference[l] = 32'h0000_0000;
      end else begin
        reference[l] = {upper_biased, middle[5:0], in_key[l][7:0]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (advance) begin
      out_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && in_valid) begin
      out_x_int <= x_int;
      out_x_frac <= x_frac;
      out_x_edge <= x_edge;
      out_y_int <= y_int;
      out_y_frac <= y_frac;
      out_y_edge <= y_edge;
      for (int l = 0; l < LANES; l++) begin
        out_origin_x[l] <= in_desc[l][7:0];
        out_origin_y[l] <= in_desc[l][15:8];
        out_func[l] <= in_desc[l][27:25];
      end
      out_reference <= reference;
      out_meta <= in_meta;
    end
  end

endmodule
