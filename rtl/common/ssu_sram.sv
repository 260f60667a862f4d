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

  // shallow macros ignore test addresses beyond their depth
  logic test_in_range;

  assign test_in_range = (bist_addr >> AW) == 8'd0;

  // collar mux
  logic             macro_ce;
  logic             macro_we;
  logic [AW-1:0]    macro_addr;
  logic [WIDTH-1:0] macro_wdata;
  logic [WIDTH-1:0] macro_rdata;

  // the test bus comes straight from a register of the level, so the collar
  // adds no cycle of its own between the controller and the macro
  assign macro_ce = bist_en ? (bist_ce & test_in_range) : ce;
  assign macro_we = bist_en ? bist_we : we;
  assign macro_addr = bist_en ? bist_addr[AW-1:0] : addr;
  assign macro_wdata = bist_en ? {WIDTH{bist_data}} : wdata;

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
      check_pending <= bist_en & bist_ce & test_in_range & ~bist_we & bist_cmp;
      check_expect <= bist_data;
    end
  end

  // the expected word is a solid background, so the expected bit selects
  // between two reductions of the read word instead of driving a per-bit compare
  logic read_all_ones;
  logic read_any_one;

  assign read_all_ones = &macro_rdata;
  assign read_any_one = |macro_rdata;
  assign check_mismatch = check_expect ? !read_all_ones : read_any_one;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_fail <= 1'b0;
    end else if (bist_clear) begin
      bist_fail <= 1'b0;
    end else if (check_pending && check_mismatch) begin
      bist_fail <= 1'b1;
    end
  end

  // scan observation of the macro inputs, folded into 8 bits so that a single
  // stuck input still flips one observed bit
  localparam int INPUTS = WIDTH + AW + 2;
  localparam int OBSERVED = 8;
  localparam int COPIES = (WIDTH + OBSERVED - 1) / OBSERVED;

  logic [INPUTS-1:0]   observe_inputs;
  logic [OBSERVED-1:0] observe_fold;
  logic [OBSERVED-1:0] observe;
  logic [COPIES*OBSERVED-1:0] observe_copies;

  assign observe_inputs = {macro_wdata, macro_addr, macro_we, macro_ce};

  always_comb begin
    observe_fold = '0;
    for (int i = 0; i < INPUTS; i++) begin
      observe_fold[i % OBSERVED] = observe_fold[i % OBSERVED] ^ observe_inputs[i];
    end
  end

  // scan_mode is tested ahead of the reset. The reset comes from a register, so a
  // reset term in front would keep the fold timed into observe while scan_mode is held at 0.
  always_ff @(posedge clk) begin
    if (scan_mode) begin
      observe <= observe_fold;
    end else if (!rst_n) begin
      observe <= '0;
    end
  end

  // in scan mode the macro output is replaced by the observation register, so
  // the register behind rdata loads a scan-controlled value instead of an unmodelled one
  assign observe_copies = {COPIES{observe}};
  assign rdata = scan_mode ? observe_copies[WIDTH-1:0] : macro_rdata;

endmodule
