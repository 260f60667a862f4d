module ssu_slice #(
  parameter int LANES = 4
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              req_valid,
  output logic              req_ready,
  input  logic [63:0]       req_u,
  input  logic [63:0]       req_v,
  input  logic [127:0]      req_depth,
  input  logic [23:0]       req_light,
  input  logic [7:0]        req_tag,
  output logic              res_valid,
  input  logic              res_ready,
  output logic [31:0]       res_vis,
  output logic [7:0]        res_tag,
  output logic              miss_valid,
  input  logic              miss_ready,
  output logic [17:0]       miss_line,
  input  logic              fill_valid,
  input  logic [17:0]       fill_line,
  input  logic [3:0]        fill_beat,
  input  logic [127:0]      fill_data,
  input  logic              cfg_valid,
  input  logic              cfg_write,
  input  logic [5:0]        cfg_addr,
  input  logic [27:0]       cfg_wdata,
  output logic              cfg_rvalid,
  output logic [27:0]       cfg_rdata,
  input  logic              cfg_invalidate,
  output logic              cfg_busy,
  output logic              cfg_idle,
  input  logic              bist_en,
  input  logic              bist_ce,
  input  logic              bist_we,
  input  logic [7:0]        bist_addr,
  input  logic              bist_data,
  input  logic              bist_cmp,
  input  logic              bist_clear,
  output logic [15+LANES:0] bist_fail,
  input  logic              scan_en,
  input  logic              scan_mode,
  input  logic [7:0]        scan_in,
  output logic [7:0]        scan_out
);

  // a quad's tag travels with each pass, and the pass index only where a quad
  // takes more than one pass
  localparam int PASSES = (4 + LANES - 1) / LANES;
  localparam int INDEX_W = $clog2(PASSES);
  localparam int META_W = 8 + INDEX_W;
  localparam int PAYLOAD_W = LANES * 32 + META_W;
  localparam int SIDE_W = LANES * 51 + META_W;

  // a split quad holds the queue head for several cycles, so the queue needs
  // more room behind it to keep ready high
  localparam int QUEUE_DEPTH = (LANES == 4) ? 4 : 6;

  // reset, registered once here; in scan mode the port drives it directly
  logic reset_q;
  logic rst_local_n;

  always_ff @(posedge clk) begin
    reset_q <= rst_n;
  end

  assign rst_local_n = scan_mode ? rst_n : reset_q;

  // test bus boundary registers
  logic       bist_en_q;
  logic       bist_ce_q;
  logic       bist_we_q;
  logic [7:0] bist_addr_q;
  logic       bist_data_q;
  logic       bist_cmp_q;
  logic       bist_clear_q;

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      bist_en_q <= 1'b0;
      bist_ce_q <= 1'b0;
      bist_we_q <= 1'b0;
      bist_addr_q <= '0;
      bist_data_q <= 1'b0;
      bist_cmp_q <= 1'b0;
      bist_clear_q <= 1'b0;
    end else begin
      bist_en_q <= bist_en;
      bist_ce_q <= bist_ce;
      bist_we_q <= bist_we;
      bist_addr_q <= bist_addr;
      bist_data_q <= bist_data;
      bist_cmp_q <= bist_cmp;
      bist_clear_q <= bist_clear;
    end
  end

  // scan chains are stitched in the layout
  assign scan_out = 8'd0;

  // request queue
  logic               stop;
  logic               queue_valid;
  logic [287:0]       queue_data;
  logic               queue_pop;
  logic               queue_empty;

  ssu_req_queue #(
    .WIDTH(288),
    .DEPTH(QUEUE_DEPTH)
  ) u_req_queue (
    .clk(clk),
    .rst_n(rst_local_n),
    .port_valid(req_valid),
    .port_ready(req_ready),
    .port_data({req_tag, req_light, req_depth, req_v, req_u}),
    .stop(stop),
    .head_valid(queue_valid),
    .head_data(queue_data),
    .head_pop(queue_pop),
    .empty(queue_empty)
  );

  // passes
  logic                   pass_valid;
  logic                   pass_first;
  logic                   pass_last;
  logic [1:0]             pass_index;
  logic [LANES-1:0][15:0] pass_u;
  logic [LANES-1:0][15:0] pass_v;
  logic [LANES-1:0][31:0] pass_depth;
  logic [LANES-1:0][5:0]  pass_light;
  logic                   pass_take;

  ssu_pass_split #(
    .LANES(LANES)
  ) u_pass_split (
    .clk(clk),
    .rst_n(rst_local_n),
    .quad_valid(queue_valid),
    .quad_u(queue_data[63:0]),
    .quad_v(queue_data[127:64]),
    .quad_depth(queue_data[255:128]),
    .quad_light(queue_data[279:256]),
    .quad_pop(queue_pop),
    .pass_valid(pass_valid),
    .pass_first(pass_first),
    .pass_last(pass_last),
    .pass_index(pass_index),
    .pass_u(pass_u),
    .pass_v(pass_v),
    .pass_depth(pass_depth),
    .pass_light(pass_light),
    .pass_take(pass_take)
  );

  // cycles 1 and 2: descriptor read
  logic                   desc_access;
  logic                   desc_write;
  logic [5:0]             desc_addr;
  logic [27:0]            desc_wdata;
  logic [27:0]            desc_rdata;
  logic                   start_block;
  logic                   desc_busy;
  logic                   desc_valid;
  logic [LANES-1:0][27:0] desc_word;
  logic [LANES-1:0][31:0] desc_key;
  logic [PAYLOAD_W-1:0]   desc_payload;
  logic                   front_advance;
  logic [LANES-1:0]       bist_fail_copy;

  logic [META_W-1:0] pass_meta;

  if (INDEX_W > 0) begin : g_index
    assign pass_meta = {queue_data[287:280], pass_index[INDEX_W-1:0]};
  end else begin : g_tag
    assign pass_meta = queue_data[287:280];
  end

  ssu_desc_stage #(
    .LANES(LANES),
    .PAYLOAD_W(PAYLOAD_W)
  ) u_desc_stage (
    .clk(clk),
    .rst_n(rst_local_n),
    .pass_valid(pass_valid),
    .pass_first(pass_first),
    .pass_light(pass_light),
    .pass_depth(pass_depth),
    .pass_payload({pass_meta, pass_v, pass_u}),
    .pass_take(pass_take),
    .start_block(start_block),
    .cfg_access(desc_access),
    .cfg_write(desc_write),
    .cfg_addr(desc_addr),
    .cfg_wdata(desc_wdata),
    .cfg_rdata(desc_rdata),
    .busy(desc_busy),
    .out_valid(desc_valid),
    .out_desc(desc_word),
    .out_key(desc_key),
    .out_payload(desc_payload),
    .out_take(front_advance),
    .scan_mode(scan_mode),
    .bist_en(bist_en_q),
    .bist_ce(bist_ce_q),
    .bist_we(bist_we_q),
    .bist_addr(bist_addr_q),
    .bist_data(bist_data_q),
    .bist_cmp(bist_cmp_q),
    .bist_clear(bist_clear_q),
    .bist_fail(bist_fail_copy)
  );

  // cycle 3: scaled coordinates and reference key
  logic                   scaled_valid;
  logic [LANES-1:0][11:0] scaled_x_int;
  logic [LANES-1:0][7:0]  scaled_x_frac;
  logic [LANES-1:0]       scaled_x_edge;
  logic [LANES-1:0][11:0] scaled_y_int;
  logic [LANES-1:0][7:0]  scaled_y_frac;
  logic [LANES-1:0]       scaled_y_edge;
  logic [LANES-1:0][7:0]  scaled_origin_x;
  logic [LANES-1:0][7:0]  scaled_origin_y;
  logic [LANES-1:0][2:0]  scaled_func;
  logic [LANES-1:0][31:0] scaled_reference;
  logic [META_W-1:0]      scaled_meta;

  ssu_transform #(
    .LANES(LANES),
    .META_W(META_W)
  ) u_transform (
    .clk(clk),
    .rst_n(rst_local_n),
    .advance(front_advance),
    .in_valid(desc_valid),
    .in_desc(desc_word),
    .in_u(desc_payload[LANES*16-1:0]),
    .in_v(desc_payload[LANES*32-1:LANES*16]),
    .in_key(desc_key),
    .in_meta(desc_payload[PAYLOAD_W-1:LANES*32]),
    .out_valid(scaled_valid),
    .out_x_int(scaled_x_int),
    .out_x_frac(scaled_x_frac),
    .out_x_edge(scaled_x_edge),
    .out_y_int(scaled_y_int),
    .out_y_frac(scaled_y_frac),
    .out_y_edge(scaled_y_edge),
    .out_origin_x(scaled_origin_x),
    .out_origin_y(scaled_origin_y),
    .out_func(scaled_func),
    .out_reference(scaled_reference),
    .out_meta(scaled_meta)
  );

  // cycle 4: texel addresses
  logic                   texel_valid;
  logic [LANES-1:0][11:0] texel_x0;
  logic [LANES-1:0][11:0] texel_x1;
  logic [LANES-1:0][11:0] texel_y0;
  logic [LANES-1:0][11:0] texel_y1;
  logic [LANES-1:0][17:0] texel_next_line;
  logic [LANES-1:0][7:0]  texel_x_frac;
  logic [LANES-1:0][7:0]  texel_y_frac;
  logic [LANES-1:0][2:0]  texel_func;
  logic [LANES-1:0][31:0] texel_reference;
  logic [META_W-1:0]      texel_meta;
  logic                   lookup_ready;

  ssu_clamp #(
    .LANES(LANES),
    .META_W(META_W)
  ) u_clamp (
    .clk(clk),
    .rst_n(rst_local_n),
    .accept(front_advance),
    .in_valid(scaled_valid),
    .in_x_int(scaled_x_int),
    .in_x_frac(scaled_x_frac),
    .in_x_edge(scaled_x_edge),
    .in_y_int(scaled_y_int),
    .in_y_frac(scaled_y_frac),
    .in_y_edge(scaled_y_edge),
    .in_origin_x(scaled_origin_x),
    .in_origin_y(scaled_origin_y),
    .in_func(scaled_func),
    .in_reference(scaled_reference),
    .in_meta(scaled_meta),
    .out_valid(texel_valid),
    .out_ready(lookup_ready),
    .out_x0(texel_x0),
    .out_x1(texel_x1),
    .out_y0(texel_y0),
    .out_y1(texel_y1),
    .out_next_line(texel_next_line),
    .out_x_frac(texel_x_frac),
    .out_y_frac(texel_y_frac),
    .out_func(texel_func),
    .out_reference(texel_reference),
    .out_meta(texel_meta)
  );

  // miss and fill boundary registers
  logic         miss_permit;
  logic         lookup_miss_valid;
  logic [17:0]  lookup_miss_line;
  logic         fill_valid_q;
  logic [17:0]  fill_line_q;
  logic [3:0]   fill_beat_q;
  logic [127:0] fill_data_q;

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      miss_permit <= 1'b0;
      miss_valid <= 1'b0;
      miss_line <= '0;
      fill_valid_q <= 1'b0;
    end else begin
      miss_permit <= miss_ready;
      miss_valid <= lookup_miss_valid;
      if (lookup_miss_valid) begin
        miss_line <= lookup_miss_line;
      end
      fill_valid_q <= fill_valid;
    end
  end

  always_ff @(posedge clk) begin
    fill_line_q <= fill_line;
    fill_beat_q <= fill_beat;
    fill_data_q <= fill_data;
  end

  // cycles 5 to 9: tags, banks and crossbars
  logic                        lookup_idle;
  logic                        invalidate;
  logic                        gather_valid;
  logic                        back_advance;
  logic [LANES-1:0][3:0][31:0] gather_texel;
  logic [SIDE_W-1:0]           gather_side;
  logic [15:0]                 bist_fail_bank;

  ssu_lookup #(
    .LANES(LANES),
    .SIDE_W(SIDE_W)
  ) u_lookup (
    .clk(clk),
    .rst_n(rst_local_n),
    .in_valid(texel_valid),
    .in_ready(lookup_ready),
    .in_x0(texel_x0),
    .in_x1(texel_x1),
    .in_y0(texel_y0),
    .in_y1(texel_y1),
    .in_next_line(texel_next_line),
    .in_side({texel_meta, texel_reference, texel_func, texel_y_frac, texel_x_frac}),
    .out_valid(gather_valid),
    .out_ready(back_advance),
    .out_texel(gather_texel),
    .out_side(gather_side),
    .miss_valid(lookup_miss_valid),
    .miss_ready(miss_permit),
    .miss_line(lookup_miss_line),
    .fill_valid(fill_valid_q),
    .fill_line(fill_line_q),
    .fill_beat(fill_beat_q),
    .fill_data(fill_data_q),
    .invalidate(invalidate),
    .idle(lookup_idle),
    .scan_mode(scan_mode),
    .bist_en(bist_en_q),
    .bist_ce(bist_ce_q),
    .bist_we(bist_we_q),
    .bist_addr(bist_addr_q),
    .bist_data(bist_data_q),
    .bist_cmp(bist_cmp_q),
    .bist_clear(bist_clear_q),
    .bist_fail(bist_fail_bank)
  );

  // cycles 10 and 11: compare, filter, result
  logic                   filter_valid;
  logic [LANES-1:0][7:0]  filter_visibility;
  logic [META_W-1:0]      filter_meta;
  logic                   result_partial;
  logic [1:0]             result_pass_index;
  logic                   result_pass_last;

  ssu_filter #(
    .LANES(LANES),
    .META_W(META_W)
  ) u_filter (
    .clk(clk),
    .rst_n(rst_local_n),
    .advance(back_advance),
    .in_valid(gather_valid),
    .in_texel(gather_texel),
    .in_x_frac(gather_side[LANES*8-1:0]),
    .in_y_frac(gather_side[LANES*16-1:LANES*8]),
    .in_func(gather_side[LANES*19-1:LANES*16]),
    .in_reference(gather_side[LANES*51-1:LANES*19]),
    .in_meta(gather_side[SIDE_W-1:LANES*51]),
    .out_valid(filter_valid),
    .out_visibility(filter_visibility),
    .out_meta(filter_meta)
  );

  if (INDEX_W > 0) begin : g_result_index
    assign result_pass_index = 2'(filter_meta[INDEX_W-1:0]);
  end else begin : g_result_whole
    assign result_pass_index = 2'd0;
  end

  assign result_pass_last = result_pass_index == 2'(PASSES - 1);

  ssu_result #(
    .LANES(LANES)
  ) u_result (
    .clk(clk),
    .rst_n(rst_local_n),
    .in_valid(filter_valid),
    .in_visibility(filter_visibility),
    .in_tag(filter_meta[META_W-1 -: 8]),
    .in_pass_index(result_pass_index),
    .in_pass_last(result_pass_last),
    .advance(back_advance),
    .partial(result_partial),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_vis(res_vis),
    .res_tag(res_tag)
  );

  // configuration and invalidate
  logic slice_idle;

  assign slice_idle = queue_empty && !desc_busy && !scaled_valid && !texel_valid && lookup_idle
                      && !filter_valid && !result_partial && !miss_valid;

  ssu_cfg u_cfg (
    .clk(clk),
    .rst_n(rst_local_n),
    .cfg_valid(cfg_valid),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rvalid(cfg_rvalid),
    .cfg_rdata(cfg_rdata),
    .cfg_invalidate(cfg_invalidate),
    .cfg_busy(cfg_busy),
    .cfg_idle(cfg_idle),
    .bist_en(bist_en_q),
    .split_open(pass_valid && !pass_first),
    .slice_idle(slice_idle),
    .desc_access(desc_access),
    .desc_write(desc_write),
    .desc_addr(desc_addr),
    .desc_wdata(desc_wdata),
    .desc_rdata(desc_rdata),
    .start_block(start_block),
    .stop(stop),
    .invalidate(invalidate)
  );

  // fail flags leave through their own register
  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      bist_fail <= '0;
    end else begin
      bist_fail <= {bist_fail_copy, bist_fail_bank};
    end
  end

endmodule
