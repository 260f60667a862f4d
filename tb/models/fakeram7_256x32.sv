// enabled cycles of every instance, summed for testbenches that count macro accesses
package fakeram7_256x32_activity;
  longint unsigned reads = 0;
  longint unsigned writes = 0;
endpackage

module fakeram7_256x32 (
  output logic [31:0] rd_out,
  input logic [7:0] addr_in,
  input logic we_in,
  input logic [31:0] wd_in,
  input logic clk,
  input logic ce_in
);

  logic [31:0] memory [256];
  logic [31:0] fault_mask;

  // +sram_fault=TEXT inverts bit 0 of every read in instances whose path contains TEXT
  initial begin
    string pattern;
    string path;
    fault_mask = '0;
    path = $sformatf("%m");
    if ($value$plusargs("sram_fault=%s", pattern) && pattern.len() > 0) begin
      for (int i = 0; i + pattern.len() <= path.len(); i++) begin
        if (path.substr(i, i + pattern.len() - 1) == pattern) begin
          fault_mask = 32'd1;
        end
      end
    end
  end

  // a write returns the old word, and a cycle without ce_in leaves no valid data
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in] ^ fault_mask;
      if (we_in) begin
        memory[addr_in] <= wd_in;
        fakeram7_256x32_activity::writes++;
      end else begin
        fakeram7_256x32_activity::reads++;
      end
    end else begin
      rd_out <= 32'($urandom);
    end
  end

endmodule
