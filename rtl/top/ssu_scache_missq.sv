module ssu_scache_missq #(
  parameter int DEPTH = 8,
  parameter int LAG = 0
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

  // relay registers for a slice far down the column, one in each direction
  logic        arrive_valid;
  logic [17:0] arrive_line;
  logic        permit;

  if (LAG == 0) begin : g_near
    assign arrive_valid = miss_valid;
    assign arrive_line = miss_line;
    assign miss_ready = permit;
  end else begin : g_far
    logic        relay_valid;
    logic [17:0] relay_line;
    logic        relay_ready;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        relay_valid <= 1'b0;
        relay_ready <= 1'b0;
      end else begin
        relay_valid <= miss_valid;
        relay_ready <= permit;
      end
    end

    always_ff @(posedge clk) begin
      if (miss_valid) begin
        relay_line <= miss_line;
      end
    end

    assign arrive_valid = relay_valid;
    assign arrive_line = relay_line;
    assign miss_ready = relay_ready;
  end

  // crossing register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      crossing_valid <= 1'b0;
    end else begin
      crossing_valid <= arrive_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (arrive_valid) begin
      crossing_line <= arrive_line;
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
  // beyond everything held, and for two more for each relay pair, which
  // lengthens the loop by one cycle each way; a pop in this cycle is not
  // credited, which keeps the arbiter out of the permit path
  localparam int ROOM = DEPTH - 3 - 2 * LAG;

  assign held = count + CW'(crossing_valid) + CW'(arrive_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      permit <= 1'b0;
      head_new <= 1'b0;
    end else begin
      count <= count_next;
      head_new <= pop | (crossing_valid & (count == CW'(pop)));
      permit <= ~hold & (held <= CW'(ROOM));
    end
  end

  assign head_valid = count != '0;
  assign head_line = entry[0];
  assign empty = (count == '0) & ~crossing_valid & ~((LAG != 0) & arrive_valid);

endmodule
