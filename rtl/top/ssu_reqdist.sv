module ssu_reqdist (
  input  logic          clk,
  input  logic [3:0]    rst_n,
  input  logic [3:0]    hold,
  input  logic [3:0]    req_valid,
  output logic [3:0]    req_ready,
  input  logic [255:0]  req_u,
  input  logic [255:0]  req_v,
  input  logic [511:0]  req_depth,
  input  logic [95:0]   req_light,
  input  logic [31:0]   req_tag,
  output logic [3:0]    slice_valid,
  input  logic [3:0]    slice_ready,
  output logic [255:0]  slice_u,
  output logic [255:0]  slice_v,
  output logic [511:0]  slice_depth,
  output logic [95:0]   slice_light,
  output logic [31:0]   slice_tag
);

  for (genvar k = 0; k < 4; k++) begin : g_port
    logic [287:0] port_data;
    logic [287:0] slice_data;

    assign port_data = {req_tag[8*k +: 8], req_light[24*k +: 24], req_depth[128*k +: 128], req_v[64*k +: 64], req_u[64*k +: 64]};

    ssu_req_port #(.WIDTH(288)) u_port (
      .clk(clk),
      .rst_n(rst_n[k]),
      .hold(hold[k]),
      .port_valid(req_valid[k]),
      .port_ready(req_ready[k]),
      .port_data(port_data),
      .slice_valid(slice_valid[k]),
      .slice_ready(slice_ready[k]),
      .slice_data(slice_data)
    );

    assign slice_u[64*k +: 64] = slice_data[63:0];
    assign slice_v[64*k +: 64] = slice_data[127:64];
    assign slice_depth[128*k +: 128] = slice_data[255:128];
    assign slice_light[24*k +: 24] = slice_data[279:256];
    assign slice_tag[8*k +: 8] = slice_data[287:280];
  end

endmodule
