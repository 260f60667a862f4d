module ssu_desc_stage #(
  parameter int LANES = 4,
  parameter int PAYLOAD_W = 64,
  localparam int PASSES = (4 + LANES - 1) / LANES
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   pass_valid,
  input  logic                   pass_first,
  input  logic [LANES-1:0][5:0]  pass_light,
  input  logic [LANES-1:0][31:0] pass_depth,
  input  logic [PAYLOAD_W-1:0]   pass_payload,
  output logic                   pass_take,
  input  logic                   start_block,
  input  logic                   cfg_access,
  input  logic                   cfg_write,
  input  logic [5:0]             cfg_addr,
  input  logic [27:0]            cfg_wdata,
  output logic [27:0]            cfg_rdata,
  output logic                   busy,
  output logic                   out_valid,
  output logic [LANES-1:0][27:0] out_desc,
  output logic [LANES-1:0][31:0] out_key,
  output logic [PAYLOAD_W-1:0]   out_payload,
  input  logic                   out_take,
  input  logic                   scan_mode,
  input  logic                   bist_en,
  input  logic                   bist_ce,
  input  logic                   bist_we,
  input  logic [7:0]             bist_addr,
  input  logic                   bist_data,
  input  logic                   bist_cmp,
  input  logic                   bist_clear,
  output logic [LANES-1:0]       bist_fail
);

  // a split quad reserves room for all its passes when its first pass reads
  localparam int SLOTS = (PASSES == 1) ? 2 : PASSES + 1;
  localparam int SW = $clog2(SLOTS + 2) + 1;
  localparam int ENTRY_W = LANES * 60 + PAYLOAD_W;

  // cycle-2 buffer
  logic [ENTRY_W-1:0] slot [SLOTS];
  logic [SW-1:0]      count;
  logic               arriving;
  logic [SW-1:0]      level;
  logic [SW-1:0]      need;

  assign out_valid = count != '0;
  assign out_desc = slot[0][ENTRY_W-1 -: LANES*28];
  assign out_key = slot[0][PAYLOAD_W + LANES*32 - 1 : PAYLOAD_W];
  assign out_payload = slot[0][PAYLOAD_W-1:0];

  // a read is issued only if its data has a slot in the next cycle
  assign level = count - SW'(out_take && out_valid) + SW'(arriving);
  assign need = pass_first ? SW'(PASSES) : SW'(1);
  assign pass_take = pass_valid && !cfg_access && !bist_en && !(pass_first && start_block)
                     && (level + need <= SW'(SLOTS));

  // the reference depth gets its ordered key on the way from the cycle-1
  // payload into the slot, the shortest path that it passes
  function automatic logic [31:0] order_key(input logic [31:0] value);
    if (value == 32'h8000_0000) begin
      return 32'h8000_0000;
    end else if (value[31]) begin
      return ~value;
    end else begin
      return value | 32'h8000_0000;
    end
  endfunction

  // cycle 1: payload beside the read
  logic [LANES-1:0][31:0] read_depth;
  logic [LANES-1:0][31:0] read_key;
  logic [PAYLOAD_W-1:0]   read_payload;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arriving <= 1'b0;
    end else begin
      arriving <= pass_take;
    end
  end

  // loaded every cycle to keep the issue decision off a wide enable
  always_ff @(posedge clk) begin
    read_depth <= pass_depth;
    read_payload <= pass_payload;
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      read_key[l] = order_key(read_depth[l]);
    end
  end

  // descriptor copies, one per lane
  logic [LANES-1:0][27:0] read_desc;

  for (genvar l = 0; l < LANES; l++) begin : g_copy
    logic       copy_ce;
    logic [5:0] copy_addr;

    assign copy_ce = pass_take || (cfg_access && (cfg_write || l == 0));
    assign copy_addr = cfg_access ? cfg_addr : pass_light[l];

    ssu_sram #(
      .DEPTH(64),
      .WIDTH(28)
    ) u_copy (
      .clk(clk),
      .rst_n(rst_n),
      .ce(copy_ce),
      .we(cfg_access && cfg_write),
      .addr(copy_addr),
      .wdata(cfg_wdata),
      .rdata(read_desc[l]),
      .scan_mode(scan_mode),
      .bist_en(bist_en),
      .bist_ce(bist_ce),
      .bist_we(bist_we),
      .bist_addr(bist_addr),
      .bist_data(bist_data),
      .bist_cmp(bist_cmp),
      .bist_clear(bist_clear),
      .bist_fail(bist_fail[l])
    );
  end

  assign cfg_rdata = read_desc[0];

  // slot update: shift on take, then append the arriving read behind the rest
  logic [SW-1:0] fill;

  assign fill = count - SW'(out_take && out_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= fill + SW'(arriving);
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (arriving && SW'(s) == fill) begin
        slot[s] <= {read_desc, read_key, read_payload};
      end else if (out_take && out_valid && s + 1 < SLOTS) begin
        slot[s] <= slot[s+1 < SLOTS ? s+1 : s];
      end
    end
  end

  assign busy = arriving || out_valid;

endmodule
