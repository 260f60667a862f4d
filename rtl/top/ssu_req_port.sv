module ssu_req_port #(
  parameter int WIDTH = 288
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             hold,
  input  logic             port_valid,
  output logic             port_ready,
  input  logic [WIDTH-1:0] port_data,
  output logic             slice_valid,
  input  logic             slice_ready,
  output logic [WIDTH-1:0] slice_data
);

  logic ready_copy;

  // outer ready is the slice permit one cycle late, so a transfer accepted in
  // cycle c reaches the slice pins in c+1 behind a permit seen there in c-1, and
  // a copy of the port register serves the west edge register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_ready <= 1'b0;
      ready_copy <= 1'b0;
    end else begin
      port_ready <= slice_ready & ~hold;
      ready_copy <= slice_ready & ~hold;
    end
  end

  // west edge register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_valid <= 1'b0;
    end else begin
      slice_valid <= port_valid & ready_copy;
    end
  end

  // the payload loads whenever the port is ready and only the valid bit looks
  // at req_valid, which keeps the late input off the wide enable
  always_ff @(posedge clk) begin
    if (ready_copy) begin
      slice_data <= port_data;
    end
  end

endmodule
