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

  // The bypass is built as two kept AND terms and an OR. A mux may be mapped with the consensus
  // term (rst_async_n | stable), through which the raw reset would still reach the tree with
  // scan_mode held at 0; with the terms kept apart, case analysis on scan_mode cuts the bypass.
  (* keep *) logic bypass_term;
  (* keep *) logic synced_term;

  assign bypass_term = scan_mode & rst_async_n;
  assign synced_term = ~scan_mode & stable;
  assign rst_sync_n = bypass_term | synced_term;

endmodule
