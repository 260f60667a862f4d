module ssu_tag_compare #(
  parameter int LANES = 4,
  parameter int SLOTS = 64
) (
  input  logic [SLOTS-1:0][17:0]      tag,
  input  logic [SLOTS-1:0]            allocated,
  input  logic [LANES-1:0][17:0]      line,
  output logic [LANES-1:0][SLOTS-1:0] match
);

  // a pending line matches as well as a valid one, so a line is never allocated twice
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      for (int s = 0; s < SLOTS; s++) begin
        match[l][s] = allocated[s] & (tag[s] == line[l]);
      end
    end
  end

endmodule
