module ssu_bank_schedule #(
  parameter int TAPS = 16,
  localparam int TAP_PAIRS = TAPS * (TAPS - 1) / 2
) (
  input  logic [TAPS-1:0]      remaining,
  input  logic [TAP_PAIRS-1:0] conflict,
  output logic [TAPS-1:0]      grant,
  output logic                 complete
);

  // a tap waits for any lower tap still waiting on its bank at another entry
  logic [TAPS-1:0] blocked;

  always_comb begin
    for (int i = 0; i < TAPS; i++) begin
      blocked[i] = 1'b0;
      for (int j = 0; j < i; j++) begin
        blocked[i] = blocked[i] | (remaining[j] & conflict[i*(i-1)/2 + j]);
      end
    end
    grant = remaining & ~blocked;
    complete = ~|(remaining & blocked);
  end

endmodule
