module ssu_bank_array (
  input  logic                clk,
  input  logic                rst_n,
  input  logic [15:0]         request_ce,
  input  logic [15:0]         request_we,
  input  logic [15:0][7:0]    request_addr,
  input  logic                request_write,
  input  logic [3:0][31:0]    request_wdata,
  output logic [15:0][31:0]   bank_data,
  input  logic                scan_mode,
  input  logic                bist_en,
  input  logic                bist_ce,
  input  logic                bist_we,
  input  logic [7:0]          bist_addr,
  input  logic                bist_data,
  input  logic                bist_cmp,
  input  logic                bist_clear,
  output logic [15:0]         bist_fail
);

  // bank request register
  logic [15:0]       bank_ce;
  logic [15:0]       bank_we;
  logic [15:0][7:0]  bank_addr;
  logic [3:0][31:0]  bank_wdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_ce <= '0;
      bank_we <= '0;
    end else begin
      bank_ce <= request_ce;
      bank_we <= request_we;
    end
  end

  always_ff @(posedge clk) begin
    bank_addr <= request_addr;
    if (request_write) begin
      bank_wdata <= request_wdata;
    end
  end

  // banks, texel column x[1:0] of a half-row goes to every bank with the same bank[1:0]
  for (genvar b = 0; b < 16; b++) begin : g_bank
    ssu_sram #(.DEPTH(256), .WIDTH(32)) u_sram (
      .clk(clk),
      .rst_n(rst_n),
      .ce(bank_ce[b]),
      .we(bank_we[b]),
      .addr(bank_addr[b]),
      .wdata(bank_wdata[b % 4]),
      .rdata(bank_data[b]),
      .scan_mode(scan_mode),
      .bist_en(bist_en),
      .bist_ce(bist_ce),
      .bist_we(bist_we),
      .bist_addr(bist_addr),
      .bist_data(bist_data),
      .bist_cmp(bist_cmp),
      .bist_clear(bist_clear),
      .bist_fail(bist_fail[b])
    );
  end

endmodule
