module ssu_victim #(
  parameter int SLOTS = 64,
  localparam int SW = $clog2(SLOTS)
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [SLOTS-1:0] pinned,
  input  logic             advance,
  input  logic             restart,
  output logic [SLOTS-1:0] victim,
  output logic [SW-1:0]    victim_slot
);

  logic [SLOTS-1:0] last_victim;

  // lowest set bit, with a log-depth prefix OR
  function automatic logic [SLOTS-1:0] first_one(input logic [SLOTS-1:0] vector);
    logic [SLOTS-1:0] below;
    below = vector;
    for (int d = 1; d < SLOTS; d = d * 2) begin
      below = below | (below << d);
    end
    return vector & ~(below << 1);
  endfunction

  // round robin over the slots that are not pinned, starting after the last
  // victim; the last victim is kept one-hot so that no encoder or adder sits
  // on the path from the pins back into this register
  logic [SLOTS-1:0] free;
  logic [SLOTS-1:0] after_last;
  logic [SLOTS-1:0] upper;

  always_comb begin
    free = ~pinned;
    after_last = last_victim;
    for (int d = 1; d < SLOTS; d = d * 2) begin
      after_last = after_last | (after_last << d);
    end
    after_last = after_last << 1;
    upper = free & after_last;
    if (|upper) begin
      victim = first_one(upper);
    end else begin
      victim = first_one(free);
    end
  end

  always_comb begin
    victim_slot = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (victim[s]) begin
        victim_slot = victim_slot | SW'(s);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_victim <= '0;
    end else if (restart) begin
      last_victim <= '0;
    end else if (advance) begin
      last_victim <= victim;
    end
  end

endmodule
