module ssu_reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  input  logic scan_mode,
  output logic rst_sync_n
);

  logic meta;
  logic stable;

  // no scan flop of the kit has an asynchronous reset, so the port is sampled
  // like data and assertion also takes two clock edges
  always_ff @(posedge clk) begin
    meta <= rst_async_n;
    stable <= meta;
  end

  assign rst_sync_n = scan_mode ? rst_async_n : stable;

endmodule
