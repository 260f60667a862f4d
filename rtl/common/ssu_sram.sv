module ssu_sram #(
  parameter int DEPTH = 256,
  parameter int WIDTH = 32,
  localparam int AW = $clog2(DEPTH)
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             ce,
  input  logic             we,
  input  logic [AW-1:0]    addr,
  input  logic [WIDTH-1:0] wdata,
  output logic [WIDTH-1:0] rdata,
  input  logic             scan_mode,
  input  logic             bist_en,
  input  logic             bist_ce,
  input  logic             bist_we,
  input  logic [7:0]       bist_addr,
  input  logic             bist_data,
  input  logic             bist_cmp,
  input  logic             bist_clear,
  output logic             bist_fail
);

  localparam int OBS_W = (WIDTH < 32) ? WIDTH : 32;
  localparam int FOLDS = WIDTH / OBS_W;

  // test bus register
  logic       test_select;
  logic       test_ce;
  logic       test_we;
  logic [7:0] test_addr;
  logic       test_data;
  logic       test_cmp;
  logic       test_clear;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      test_select <= 1'b0;
      test_ce <= 1'b0;
      test_we <= 1'b0;
      test_addr <= '0;
      test_data <= 1'b0;
      test_cmp <= 1'b0;
      test_clear <= 1'b0;
    end else begin
      test_select <= bist_en;
      test_ce <= bist_ce;
      test_we <= bist_we;
      test_addr <= bist_addr;
      test_data <= bist_data;
      test_cmp <= bist_cmp;
      test_clear <= bist_clear;
    end
  end

  // shallow macros ignore test addresses beyond their depth
  logic test_in_range;

  assign test_in_range = (test_addr >> AW) == 8'd0;

  // collar mux
  logic             macro_ce;
  logic             macro_we;
  logic [AW-1:0]    macro_addr;
  logic [WIDTH-1:0] macro_wdata;
  logic [WIDTH-1:0] macro_rdata;

  assign macro_ce = test_select ? (test_ce & test_in_range) : ce;
  assign macro_we = test_select ? test_we : we;
  assign macro_addr = test_select ? test_addr[AW-1:0] : addr;
  assign macro_wdata = test_select ? {WIDTH{test_data}} : wdata;

  // macro
  if (DEPTH == 64 && WIDTH == 28) begin : g_64x28
    fakeram7_64x28 u_macro (
      .clk(clk),
      .ce_in(macro_ce),
      .we_in(macro_we),
      .addr_in(macro_addr),
      .wd_in(macro_wdata),
      .rd_out(macro_rdata)
    );
  end else if (DEPTH == 256 && WIDTH == 32) begin : g_256x32
    fakeram7_256x32 u_macro (
      .clk(clk),
      .ce_in(macro_ce),
      .we_in(macro_we),
      .addr_in(macro_addr),
      .wd_in(macro_wdata),
      .rd_out(macro_rdata)
    );
  end else if (DEPTH == 256 && WIDTH == 256) begin : g_256x256
    fakeram7_256x256 u_macro (
      .clk(clk),
      .ce_in(macro_ce),
      .we_in(macro_we),
      .addr_in(macro_addr),
      .wd_in(macro_wdata),
      .rd_out(macro_rdata)
    );
  end

  // read compare
  logic check_pending;
  logic check_expect;
  logic check_mismatch;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_pending <= 1'b0;
      check_expect <= 1'b0;
    end else begin
      check_pending <= test_select & test_ce & test_in_range & ~test_we & test_cmp;
      check_expect <= test_data;
    end
  end

  assign check_mismatch = macro_rdata != {WIDTH{check_expect}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_fail <= 1'b0;
    end else if (test_clear) begin
      bist_fail <= 1'b0;
    end else if (check_pending && check_mismatch) begin
      bist_fail <= 1'b1;
    end
  end

  // scan observation of the macro inputs
  logic [OBS_W-1:0] observe_fold;
  logic [OBS_W-1:0] observe;

  always_comb begin
    observe_fold = '0;
    for (int k = 0; k < FOLDS; k++) begin
      observe_fold = observe_fold ^ macro_wdata[k*OBS_W +: OBS_W];
    end
    observe_fold[AW+1:0] = observe_fold[AW+1:0] ^ {macro_addr, macro_we, macro_ce};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      observe <= '0;
    end else if (scan_mode) begin
      observe <= observe_fold;
    end
  end

  // in scan mode the macro output is replaced by the observation word, so the
  // register behind rdata loads a scan-controlled value instead of an unmodelled one
  assign rdata = scan_mode ? {FOLDS{observe}} : macro_rdata;

endmodule
