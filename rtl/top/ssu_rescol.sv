module ssu_rescol (
  input  logic          clk,
  input  logic [3:0]    rst_n,
  input  logic [3:0]    slice_valid,
  output logic [3:0]    slice_ready,
  input  logic [127:0]  slice_vis,
  input  logic [31:0]   slice_tag,
  output logic [3:0]    res_valid,
  input  logic [3:0]    res_ready,
  output logic [127:0]  res_vis,
  output logic [31:0]   res_tag
);

  for (genvar k = 0; k < 4; k++) begin : g_port
    logic [39:0] port_data;

    ssu_res_port #(.WIDTH(40)) u_port (
      .clk(clk),
      .rst_n(rst_n[k]),
      .slice_valid(slice_valid[k]),
      .slice_ready(slice_ready[k]),
      .slice_data({slice_tag[8*k +: 8], slice_vis[32*k +: 32]}),
      .port_valid(res_valid[k]),
      .port_ready(res_ready[k]),
      .port_data(port_data)
    );

    assign res_vis[32*k +: 32] = port_data[31:0];
    assign res_tag[8*k +: 8] = port_data[39:32];
  end

endmodule
