module ssu_bank_data #(
  parameter int WIDTH = 512,
  parameter int DEPTH = 2,
  localparam int CW = $clog2(DEPTH + 1)
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head,
  output logic [CW-1:0]    count
);

  // the head always sits in entry 0, so the data crossbar reads a register directly
  logic [DEPTH-1:0][WIDTH-1:0] entry;
  logic [CW-1:0]               write_index;

  assign head = entry[0];
  assign write_index = count - CW'(pop);

  always_ff @(posedge clk) begin
    for (int k = 0; k < DEPTH; k++) begin
      if (push && write_index == CW'(k)) begin
        entry[k] <= push_data;
      end else if (pop && k < DEPTH - 1) begin
        entry[k] <= entry[(k < DEPTH - 1) ? k + 1 : k];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= count + CW'(push) - CW'(pop);
    end
  end

endmodule
