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
  output logic [SW-1:0]    victim_slot,
  output logic             victim_free
);

  // the candidate is chosen in the cycle before its use, so the round robin stays
  // off the path into the tags; a candidate pinned since then is not used and
  // moves on in the same cycle. The register holds the slots above the candidate
  // rather than the candidate, which the prefix of the choice yields for free.
  logic [SLOTS-1:0] above;

  always_comb begin
    for (int s = 0; s < SLOTS - 1; s++) begin
      victim[s] = ~above[s] & above[s+1];
    end
    victim[SLOTS-1] = ~above[SLOTS-1];
  end

  assign victim_free = ~|(victim & pinned);

  // first free slot above the candidate, else the first free slot from slot 0
  logic [SLOTS-1:0] free;
  logic [SLOTS-1:0] upper;
  logic [SLOTS-1:0] upper_prefix;
  logic [SLOTS-1:0] free_prefix;
  logic [SLOTS-1:0] next_above;

  always_comb begin
    free = ~pinned & ~victim;
    upper = free & above;
    upper_prefix = upper;
    free_prefix = free;
    for (int d = 1; d < SLOTS; d = d * 2) begin
      upper_prefix = upper_prefix | (upper_prefix << d);
      free_prefix = free_prefix | (free_prefix << d);
    end
    next_above = upper_prefix[SLOTS-1] ? upper_prefix << 1 : free_prefix << 1;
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
      above <= {{(SLOTS - 1){1'b1}}, 1'b0};
    end else if (restart) begin
      above <= {{(SLOTS - 1){1'b1}}, 1'b0};
    end else if ((advance || !victim_free) && free_prefix[SLOTS-1]) begin
      above <= next_above;
    end
  end

endmodule
