module ssu_pass_split #(
  parameter int LANES = 4,
  localparam int PASSES = (4 + LANES - 1) / LANES
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   quad_valid,
  input  logic [3:0][15:0]       quad_u,
  input  logic [3:0][15:0]       quad_v,
  input  logic [3:0][31:0]       quad_depth,
  input  logic [3:0][5:0]        quad_light,
  output logic                   quad_pop,
  output logic                   pass_valid,
  output logic                   pass_first,
  output logic                   pass_last,
  output logic [1:0]             pass_index,
  output logic [LANES-1:0][15:0] pass_u,
  output logic [LANES-1:0][15:0] pass_v,
  output logic [LANES-1:0][31:0] pass_depth,
  output logic [LANES-1:0][5:0]  pass_light,
  input  logic                   pass_take
);

  if (PASSES == 1) begin : g_whole

    assign pass_index = 2'd0;
    assign pass_first = 1'b1;
    assign pass_last = 1'b1;
    assign pass_u = quad_u;
    assign pass_v = quad_v;
    assign pass_depth = quad_depth;
    assign pass_light = quad_light;

  end else begin : g_split

    logic [1:0] index;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        index <= 2'd0;
      end else if (pass_take) begin
        index <= pass_last ? 2'd0 : index + 2'd1;
      end
    end

    assign pass_index = index;
    assign pass_first = index == 2'd0;
    assign pass_last = index == 2'(PASSES - 1);

    // lanes past the end of the quad repeat the pass's first lane, so they
    // touch no other line or bank; their results are dropped
    always_comb begin
      for (int l = 0; l < LANES; l++) begin
        int lane;
        int first;
        first = int'(index) * LANES;
        lane = first + l;
        if (lane >= 4) begin
          lane = first;
        end
        pass_u[l] = quad_u[lane];
        pass_v[l] = quad_v[lane];
        pass_depth[l] = quad_depth[lane];
        pass_light[l] = quad_light[lane];
      end
    end

  end

  assign pass_valid = quad_valid;
  assign quad_pop = pass_take && pass_last;

endmodule
