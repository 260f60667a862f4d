module ssu_tag_compare #(
  parameter int LANES = 4,
  parameter int SLOTS = 64,
  parameter int GROUPS = 4
) (
  input  logic [SLOTS-1:0][17:0]             tag,
  input  logic [SLOTS-1:0]                   allocated,
  input  logic [GROUPS-1:0][LANES-1:0][17:0] line,
  output logic [LANES-1:0][SLOTS-1:0]        match
);

  localparam int GROUP_SLOTS = SLOTS / GROUPS;

  // each group of slots takes its own copy of the lines, so no line register
  // drives more than one group; a pending line matches as well as a valid one,
  // so a line is never allocated twice
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      for (int s = 0; s < SLOTS; s++) begin
        match[l][s] = allocated[s] & (tag[s] == line[s / GROUP_SLOTS][l]);
      end
    end
  end

endmodule
