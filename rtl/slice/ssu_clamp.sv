module ssu_clamp #(
  parameter int LANES = 4,
  parameter int META_W = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,
  output logic                   accept,
  input  logic                   in_valid,
  input  logic [LANES-1:0][11:0] in_x_int,
  input  logic [LANES-1:0][7:0]  in_x_frac,
  input  logic [LANES-1:0]       in_x_edge,
  input  logic [LANES-1:0][11:0] in_y_int,
  input  logic [LANES-1:0][7:0]  in_y_frac,
  input  logic [LANES-1:0]       in_y_edge,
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
  output logic [LANES-1:0][17:0] out_next_line,
  output logic [LANES-1:0][7:0]  out_x_frac,
  output logic [LANES-1:0][7:0]  out_y_frac,
  output logic [LANES-1:0][2:0]  out_func,
  output logic [LANES-1:0][31:0] out_reference,
  output logic [META_W-1:0]      out_meta
);

  // the first tap lies between -1 and the tile's last texel, so the tile
  // bound reduces to its sign and the edge flag, and the second tap is the
  // first plus one except at either bound
  function automatic logic [1:0][11:0] atlas_pair(input logic [11:0] first, input logic at_last,
                                                  input logic [7:0] origin);
    logic [12:0] base;
    logic [12:0] near;
    logic [12:0] next;
    logic [11:0] near_atlas;
    logic [11:0] next_atlas;
    base = {1'b0, origin, 4'd0};
    near = base + {2'b00, first[10:0]};
    next = base + {2'b00, first[10:0]} + 13'd1;
    near_atlas = near[12] ? 12'hFFF : near[11:0];
    next_atlas = next[12] ? 12'hFFF : next[11:0];
    if (first[11]) begin
      return {base[11:0], base[11:0]};
    end else if (at_last) begin
      return {near_atlas, near_atlas};
    end else begin
      return {next_atlas, near_atlas};
    end
  endfunction

  logic [LANES-1:0][11:0] x0;
  logic [LANES-1:0][11:0] x1;
  logic [LANES-1:0][11:0] y0;
  logic [LANES-1:0][11:0] y1;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      {x1[l], x0[l]} = atlas_pair(in_x_int[l], in_x_edge[l], in_origin_x[l]);
      {y1[l], y0[l]} = atlas_pair(in_y_int[l], in_y_edge[l], in_origin_y[l]);
    end
  end

  // the spare entry takes a footprint that arrives while the lookup holds the
  // output, so accept is a register and the lookup's ready reaches no further back
  localparam int ENTRY_W = LANES * (4 * 12 + 8 + 8 + 3 + 32) + META_W;

  logic [ENTRY_W-1:0] arriving;
  logic [ENTRY_W-1:0] next_entry;
  logic [ENTRY_W-1:0] spare;
  logic               spare_valid;
  logic               leave;

  assign arriving = {x0, x1, y0, y1, in_x_frac, in_y_frac, in_func, in_reference, in_meta};
  assign next_entry = spare_valid ? spare : arriving;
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

  // the lookup's ready only loads the output; the spare follows the arriving
  // footprint whenever it is empty, to keep that late signal off its enables
  always_ff @(posedge clk) begin
    if (leave) begin
      {out_x0, out_x1, out_y0, out_y1, out_x_frac, out_y_frac, out_func, out_reference, out_meta} <= next_entry;
    end
    if (accept) begin
      spare <= arriving;
    end
  end

  // first line of the footprint that the output register takes when it loads,
  // for the lookup's compare line registers
  logic [LANES-1:0][11:0] next_x0;
  logic [LANES-1:0][11:0] next_y0;

  assign next_x0 = next_entry[ENTRY_W-1 -: LANES*12];
  assign next_y0 = next_entry[ENTRY_W-1-2*LANES*12 -: LANES*12];

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      out_next_line[l] = {next_y0[l][11:3], next_x0[l][11:3]};
    end
  end

endmodule
