module ssu_result #(
  parameter int LANES = 4,
  localparam int PASSES = (4 + LANES - 1) / LANES
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   in_valid,
  input  logic [LANES-1:0][7:0]  in_visibility,
  input  logic [7:0]             in_tag,
  input  logic [1:0]             in_pass_index,
  input  logic                   in_pass_last,
  output logic                   advance,
  output logic                   partial,
  output logic                   res_valid,
  input  logic                   res_ready,
  output logic [31:0]            res_vis,
  output logic [7:0]             res_tag
);

  // boundary register of the permit
  logic permit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      permit <= 1'b0;
    end else begin
      permit <= res_ready;
    end
  end

  // quad assembly
  logic [3:0][7:0] quad;
  logic [3:0][7:0] base;
  logic load;
  logic send;

  always_comb begin
    quad = base;
    for (int l = 0; l < LANES; l++) begin
      if (int'(in_pass_index) * LANES + l < 4) begin
        quad[int'(in_pass_index) * LANES + l] = in_visibility[l];
      end
    end
  end

  if (PASSES == 1) begin : g_whole
    assign partial = 1'b0;
    assign base = res_vis;
    assign load = in_valid && advance;
  end else begin : g_split
    logic held;
    logic [3:0][7:0] assembly;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        held <= 1'b0;
      end else if (in_valid && advance) begin
        held <= !in_pass_last;
      end
    end

    // the earlier passes wait here, so that res_vis changes only when a result is sent
    always_ff @(posedge clk) begin
      if (in_valid && advance) begin
        assembly <= quad;
      end
    end

    assign partial = held;
    assign base = assembly;
    assign load = send;
  end

  // a result leaves only while the receiver's ready of two cycles before was high,
  // which is the registered permit of the cycle before the output register loads
  assign send = in_valid && in_pass_last && permit;
  assign advance = !(in_valid && in_pass_last && !permit);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      res_vis <= '0;
      res_tag <= '0;
    end else begin
      res_valid <= send;
      if (load) begin
        res_vis <= quad;
      end
      if (send) begin
        res_tag <= in_tag;
      end
    end
  end

endmodule
