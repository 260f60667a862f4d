module ssu_data_xbar #(
  parameter int TAPS = 16
) (
  input  logic [15:0][31:0]     bank_data,
  input  logic [TAPS-1:0][3:0]  tap_bank,
  output logic [TAPS-1:0][31:0] texel
);

  always_comb begin
    for (int i = 0; i < TAPS; i++) begin
      texel[i] = bank_data[tap_bank[i]];
    end
  end

endmodule
