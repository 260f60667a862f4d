module ssu_scache (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [3:0]            slice_rst_n,
  input  logic                  scan_mode,
  input  logic                  hold,
  input  logic                  invalidate,
  output logic                  invalidate_busy,
  output logic                  idle,
  input  logic [39:8]           atlas_base,
  output logic                  axi_error,

  // slices
  input  logic [3:0]            miss_valid,
  output logic [3:0]            miss_ready,
  input  logic [3:0][17:0]      miss_line,
  output logic [3:0]            fill_valid,
  output logic [3:0][17:0]      fill_line,
  output logic [3:0][3:0]       fill_beat,
  output logic [3:0][127:0]     fill_data,

  // l2 read port
  input  logic                  m_axi_aclken,
  output logic                  m_axi_arvalid,
  input  logic                  m_axi_arready,
  output logic [2:0]            m_axi_arid,
  output logic [39:0]           m_axi_araddr,
  input  logic                  m_axi_rvalid,
  output logic                  m_axi_rready,
  input  logic [2:0]            m_axi_rid,
  input  logic [255:0]          m_axi_rdata,
  input  logic [1:0]            m_axi_rresp,
  input  logic                  m_axi_rlast,

  // test
  input  logic                  bist_en,
  input  logic                  bist_ce,
  input  logic                  bist_we,
  input  logic [7:0]            bist_addr,
  input  logic                  bist_data,
  input  logic                  bist_cmp,
  input  logic                  bist_clear,
  output logic [8:0]            bist_fail
);

  logic [3:0]           head_valid;
  logic [3:0]           head_new;
  logic [3:0][17:0]     head_line;
  logic [3:0]           pop;
  logic [3:0]           queue_empty;
  logic                 control_idle;
  logic                 readout_idle;

  logic                 tag_ce;
  logic                 tag_we;
  logic [7:0]           tag_addr;
  logic [31:0]          tag_wdata;
  logic [31:0]          tag_rdata;

  logic                 write_valid;
  logic [2:0]           write_row;
  logic [7:0]           write_set;
  logic [255:0]         write_data;

  logic                 readout_accept;
  logic                 readout_start;
  logic [17:0]          readout_line;
  logic [3:0]           readout_mask;
  logic                 readout_finish;
  logic                 read_valid;
  logic [2:0]           read_row;
  logic [7:0]           read_set;
  logic [7:0][255:0]    read_data;

  // reset copies, one per unit of the band
  (* keep *) logic      reset_control_q;
  (* keep *) logic      reset_readout_q;
  (* keep *) logic      reset_tag_q;

  always_ff @(posedge clk) begin
    reset_control_q <= rst_n;
    reset_readout_q <= rst_n;
    reset_tag_q <= rst_n;
  end

  // miss queues; slices 2 and 3 are far enough south to need a relay pair
  for (genvar k = 0; k < 4; k++) begin : g_queue
    ssu_scache_missq #(.DEPTH(8), .LAG(k >= 2 ? 1 : 0)) u_missq (
      .clk(clk),
      .rst_n(slice_rst_n[k]),
      .hold(hold),
      .miss_valid(miss_valid[k]),
      .miss_ready(miss_ready[k]),
      .miss_line(miss_line[k]),
      .head_valid(head_valid[k]),
      .head_new(head_new[k]),
      .head_line(head_line[k]),
      .pop(pop[k]),
      .empty(queue_empty[k])
    );
  end

  ssu_scache_ctrl u_ctrl (
    .clk(clk),
    .rst_n(reset_control_q),
    .hold(hold),
    .invalidate(invalidate),
    .invalidate_busy(invalidate_busy),
    .idle(control_idle),
    .atlas_base(atlas_base),
    .axi_error(axi_error),
    .head_valid(head_valid),
    .head_new(head_new),
    .head_line(head_line),
    .pop(pop),
    .tag_ce(tag_ce),
    .tag_we(tag_we),
    .tag_addr(tag_addr),
    .tag_wdata(tag_wdata),
    .tag_rdata(tag_rdata),
    .write_valid(write_valid),
    .write_row(write_row),
    .write_set(write_set),
    .write_data(write_data),
    .readout_accept(readout_accept),
    .readout_start(readout_start),
    .readout_line(readout_line),
    .readout_mask(readout_mask),
    .readout_finish(readout_finish),
    .m_axi_aclken(m_axi_aclken),
    .m_axi_arvalid(m_axi_arvalid),
    .m_axi_arready(m_axi_arready),
    .m_axi_arid(m_axi_arid),
    .m_axi_araddr(m_axi_araddr),
    .m_axi_rvalid(m_axi_rvalid),
    .m_axi_rready(m_axi_rready),
    .m_axi_rid(m_axi_rid),
    .m_axi_rdata(m_axi_rdata),
    .m_axi_rresp(m_axi_rresp),
    .m_axi_rlast(m_axi_rlast)
  );

  ssu_scache_readout u_readout (
    .clk(clk),
    .rst_n(reset_readout_q),
    .fill_rst_n(slice_rst_n),
    .accept(readout_accept),
    .start(readout_start),
    .start_line(readout_line),
    .start_mask(readout_mask),
    .finish(readout_finish),
    .write_valid(write_valid),
    .write_row(write_row),
    .read_valid(read_valid),
    .read_row(read_row),
    .read_set(read_set),
    .read_data(read_data),
    .fill_valid(fill_valid),
    .fill_line(fill_line),
    .fill_beat(fill_beat),
    .fill_data(fill_data),
    .idle(readout_idle)
  );

  // data memories, row r of every line in memory r
  for (genvar r = 0; r < 8; r++) begin : g_data
    logic write_here;
    logic read_here;
    (* keep *) logic reset_data_q;

    always_ff @(posedge clk) begin
      reset_data_q <= rst_n;
    end

    assign write_here = write_valid & (write_row == 3'(r));
    assign read_here = read_valid & (read_row == 3'(r));

    ssu_sram #(.DEPTH(256), .WIDTH(256)) u_sram (
      .clk(clk),
      .rst_n(reset_data_q),
      .ce(write_here | read_here),
      .we(write_here),
      .addr(write_here ? write_set : read_set),
      .wdata(write_data),
      .rdata(read_data[r]),
      .scan_mode(scan_mode),
      .bist_en(bist_en),
      .bist_ce(bist_ce),
      .bist_we(bist_we),
      .bist_addr(bist_addr),
      .bist_data(bist_data),
      .bist_cmp(bist_cmp),
      .bist_clear(bist_clear),
      .bist_fail(bist_fail[r])
    );
  end

  // tags
  ssu_sram #(.DEPTH(256), .WIDTH(32)) u_tag (
    .clk(clk),
    .rst_n(reset_tag_q),
    .ce(tag_ce),
    .we(tag_we),
    .addr(tag_addr),
    .wdata(tag_wdata),
    .rdata(tag_rdata),
    .scan_mode(scan_mode),
    .bist_en(bist_en),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_cmp(bist_cmp),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail[8])
  );

  assign idle = control_idle & readout_idle & (&queue_empty);

endmodule
