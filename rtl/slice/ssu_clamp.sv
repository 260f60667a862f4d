module ssu_clamp #(
  parameter int LANES = 4,
  parameter int META_W = 16
) (
  input  logic                   clk,
  input  logic                   rst_n,
  output logic                   accept,
  input  logic                   in_valid,
  input  logic [LANES-1:0][11:0] in_x_int,
  input  logic [LANES-1:0][7:0]  in_x_frac,
  input  logic [LANES-1:0][11:0] in_y_int,
  input  logic [LANES-1:0][7:0]  in_y_frac,
  input  logic [LANES-1:0][2:0]  in_size_log,
  input  logic [LANES-1:0][7:0]  in_origin_x,
  input  logic [LANES-1:0][7:0]  in_origin_y,
  input  logic [LANES-1:0][2:0]  in_func,
  input  logic [LANES-1:0][31:0] in_reference,
  input  logic [META_W-1:0]      in_meta,
  output logic                   out_valid,
  input  logic                   out_ready,
  output logic [LANES-1:0][11:0] out_x0,
  output logic [LANES-1:0][11:0] out_x1,
  output logic [LANES-1:0][11:0] out_y0,
  output logic [LANES-1:0][11:0] out_y1,
  output logic [LANES-1:0][7:0]  out_x_frac,
  output logic [LANES-1:0][7:0]  out_y_frac,
  output logic [LANES-1:0][2:0]  out_func,
  output logic [LANES-1:0][31:0] out_reference,
  output logic [META_W-1:0]      out_meta
);

  // clamp a tap to the tile, then place it in the atlas
  function automatic logic [11:0] atlas_coord(input logic signed [12:0] tap, input logic [2:0] size_log,
                                              input logic [7:0] origin);
    logic [11:0] last;
    logic [10:0] clamped;
    logic [12:0] placed;
    last = (12'd16 << size_log) - 12'd1;
    if (tap < 0) begin
      clamped = 11'd0;
    end else if (tap > $signed({1'b0, last})) begin
      clamped = last[10:0];
    end else begin
      clamped = tap[10:0];
    end
    placed = {1'b0, origin, 4'd0} + {2'b00, clamped};
    return placed[12] ? 12'hFFF : placed[11:0];
  endfunction

  logic [LANES-1:0][11:0] x0;
  logic [LANES-1:0][11:0] x1;
  logic [LANES-1:0][11:0] y0;
  logic [LANES-1:0][11:0] y1;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      logic signed [12:0] x_first;
      logic signed [12:0] y_first;
      x_first = {in_x_int[l][11], in_x_int[l]};
      y_first = {in_y_int[l][11], in_y_int[l]};
      x0[l] = atlas_coord(x_first, in_size_log[l], in_origin_x[l]);
      x1[l] = atlas_coord(x_first + 13'sd1, in_size_log[l], in_origin_x[l]);
      y0[l] = atlas_coord(y_first, in_size_log[l], in_origin_y[l]);
      y1[l] = atlas_coord(y_first + 13'sd1, in_size_log[l], in_origin_y[l]);
    end
  end

  // the spare entry takes a footprint that arrives while the lookup holds the
  // output, so accept is a register and the lookup's ready reaches no further back
  localparam int ENTRY_W = LANES * (4 * 12 + 8 + 8 + 3 + 32) + META_W;

  logic [ENTRY_W-1:0] arriving;
  logic [ENTRY_W-1:0] spare;
  logic               spare_valid;
  logic               leave;

  assign arriving = {x0, x1, y0, y1, in_x_frac, in_y_frac, in_func, in_reference, in_meta};
  assign accept = !spare_valid;
  assign leave = !out_valid || out_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (leave) begin
      out_valid <= spare_valid || in_valid;
      spare_valid <= 1'b0;
    end else if (in_valid && accept) begin
      spare_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (leave && spare_valid) begin
      {out_x0, out_x1, out_y0, out_y1, out_x_frac, out_y_frac, out_func, out_reference, out_meta} <= spare;
    end else if (leave && in_valid) begin
      {out_x0, out_x1, out_y0, out_y1, out_x_frac, out_y_frac, out_func, out_reference, out_meta} <= arriving;
    end
    if (!leave && in_valid && accept) begin
      spare <= arriving;
    end
  end

endmodule
