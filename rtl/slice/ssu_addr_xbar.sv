module ssu_addr_xbar #(
  parameter int TAPS = 16
) (
  input  logic [TAPS-1:0]      grant,
  input  logic [TAPS-1:0][3:0] tap_bank,
  input  logic [TAPS-1:0][7:0] tap_entry,
  output logic [15:0]          bank_ce,
  output logic [15:0][7:0]     bank_addr
);

  // granted taps of one bank all carry the same entry, so an OR of them selects it
  always_comb begin
    for (int b = 0; b < 16; b++) begin
      bank_ce[b] = 1'b0;
      bank_addr[b] = 8'd0;
      for (int i = 0; i < TAPS; i++) begin
        if (grant[i] && tap_bank[i] == 4'(b)) begin
          bank_ce[b] = 1'b1;
          bank_addr[b] = bank_addr[b] | tap_entry[i];
        end
      end
    end
  end

endmodule
