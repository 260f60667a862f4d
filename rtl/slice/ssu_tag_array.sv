module ssu_tag_array #(
  parameter int SLOTS = 64,
  localparam int SW = $clog2(SLOTS)
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   allocate,
  input  logic [SLOTS-1:0]       allocate_slot,
  input  logic [17:0]            allocate_line,
  input  logic                   fill_done,
  input  logic [SW-1:0]          fill_slot,
  input  logic                   invalidate,
  output logic [SLOTS-1:0][17:0] tag,
  output logic [SLOTS-1:0]       line_valid,
  output logic [SLOTS-1:0]       line_pending
);

  // line addresses
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (allocate && allocate_slot[s]) begin
        tag[s] <= allocate_line;
      end
    end
  end

  // valid and pending bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_valid <= '0;
      line_pending <= '0;
    end else if (invalidate) begin
      line_valid <= '0;
      line_pending <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (allocate && allocate_slot[s]) begin
          line_valid[s] <= 1'b0;
          line_pending[s] <= 1'b1;
        end else if (fill_done && fill_slot == SW'(s)) begin
          line_valid[s] <= 1'b1;
          line_pending[s] <= 1'b0;
        end
      end
    end
  end

endmodule
