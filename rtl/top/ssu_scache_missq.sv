module ssu_scache_missq #(
  parameter int DEPTH = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hold,
  input  logic        miss_valid,
  output logic        miss_ready,
  input  logic [17:0] miss_line,
  output logic        head_valid,
  output logic        head_new,
  output logic [17:0] head_line,
  input  logic        pop,
  output logic        empty
);

  localparam int CW = $clog2(DEPTH + 1);

  logic          crossing_valid;
  logic [17:0]   crossing_line;
  logic [17:0]   entry [DEPTH];
  logic [CW-1:0] count;
  logic [CW-1:0] count_next;
  logic [CW-1:0] held;

  // crossing register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      crossing_valid <= 1'b0;
    end else begin
      crossing_valid <= miss_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (miss_valid) begin
      crossing_line <= miss_line;
    end
  end

  // shifting queue, so the head is a register ahead of the arbiter
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (crossing_valid && CW'(i) == count - CW'(pop)) begin
        entry[i] <= crossing_line;
      end else if (pop && i < DEPTH - 1) begin
        entry[i] <= entry[i + 1];
      end
    end
  end

  always_comb begin
    count_next = count;
    if (crossing_valid && !pop) begin
      count_next = count + CW'(1);
    end else if (pop && !crossing_valid) begin
      count_next = count - CW'(1);
    end
  end

  // the permit stays up only while the queue has room for three more transfers
  // beyond everything held; a pop in this cycle is not credited, which keeps
  // the arbiter out of the permit path
  assign held = count + CW'(crossing_valid) + CW'(miss_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      miss_ready <= 1'b0;
      head_new <= 1'b0;
    end else begin
      count <= count_next;
      head_new <= pop | (crossing_valid & (count == CW'(pop)));
      miss_ready <= ~hold & (held <= CW'(DEPTH - 3));
    end
  end

  assign head_valid = count != '0;
  assign head_line = entry[0];
  assign empty = (count == '0) & ~crossing_valid;

endmodule
