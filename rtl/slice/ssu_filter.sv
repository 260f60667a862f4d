module ssu_filter #(
  parameter int LANES = 4,
  parameter int META_W = 16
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

  function automatic logic [31:0] order_key(input logic [31:0] value);
    if (value == 32'h8000_0000) begin
      return 32'h8000_0000;
    end else if (value[31]) begin
      return ~value;
    end else begin
      return value | 32'h8000_0000;
    end
  endfunction

  function automatic logic compare(input logic [2:0] func, input logic [31:0] reference, input logic [31:0] texel);
    logic [31:0] key;
    logic        less;
    logic        equal;
    key = order_key(texel);
    less = reference < key;
    equal = reference == key;
    case (func)
      3'd0: return 1'b0;
      3'd1: return less;
      3'd2: return equal;
      3'd3: return less || equal;
      3'd4: return !less && !equal;
      3'd5: return !equal;
      3'd6: return !less;
      default: return 1'b1;
    endcase
  endfunction

  // cycle 10: compare bits and bilinear weights
  logic [LANES-1:0][3:0]       passed;
  logic [LANES-1:0][3:0][16:0] weight;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      logic [15:0] corner;
      logic [16:0] x_part;
      logic [16:0] y_part;
      for (int t = 0; t < 4; t++) begin
        passed[l][t] = compare(in_func[l], in_reference[l], in_texel[l][t]);
      end
      corner = in_x_frac[l] * in_y_frac[l];
      x_part = {1'b0, in_x_frac[l], 8'd0};
      y_part = {1'b0, in_y_frac[l], 8'd0};
      weight[l][0] = 17'h1_0000 - x_part - y_part + {1'b0, corner};
      weight[l][1] = x_part - {1'b0, corner};
      weight[l][2] = y_part - {1'b0, corner};
      weight[l][3] = {1'b0, corner};
    end
  end

  logic [LANES-1:0][3:0]       passed_q;
  logic [LANES-1:0][3:0][16:0] weight_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (advance) begin
      out_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && in_valid) begin
      passed_q <= passed;
      weight_q <= weight;
      out_meta <= in_meta;
    end
  end

  // cycle 11 logic: masked sum and rounding to 8 bits
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      logic [3:0][16:0] masked;
      logic [24:0]      scaled;
      for (int t = 0; t < 4; t++) begin
        masked[t] = passed_q[l][t] ? weight_q[l][t] : 17'd0;
      end
      scaled = (25'(masked[0]) + 25'(masked[1]) + 25'(masked[2]) + 25'(masked[3])) * 25'd255 + 25'd32768;
      out_visibility[l] = scaled[23:16];
    end
  end

endmodule
