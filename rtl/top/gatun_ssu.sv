module gatun_ssu (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          pclk,
  input  logic          presetn,
  input  logic          tck,
  input  logic          trst_n,

  // requests, west
  input  logic [3:0]    req_valid,
  output logic [3:0]    req_ready,
  input  logic [255:0]  req_u,
  input  logic [255:0]  req_v,
  input  logic [511:0]  req_depth,
  input  logic [95:0]   req_light,
  input  logic [31:0]   req_tag,

  // results, east
  output logic [3:0]    res_valid,
  input  logic [3:0]    res_ready,
  output logic [127:0]  res_vis,
  output logic [31:0]   res_tag,

  // l2 read port, north
  input  logic          m_axi_aclken,
  output logic          m_axi_arvalid,
  input  logic          m_axi_arready,
  output logic [2:0]    m_axi_arid,
  output logic [39:0]   m_axi_araddr,
  output logic [7:0]    m_axi_arlen,
  output logic [2:0]    m_axi_arsize,
  output logic [1:0]    m_axi_arburst,
  output logic [3:0]    m_axi_arcache,
  output logic [2:0]    m_axi_arprot,
  input  logic          m_axi_rvalid,
  output logic          m_axi_rready,
  input  logic [2:0]    m_axi_rid,
  input  logic [255:0]  m_axi_rdata,
  input  logic [1:0]    m_axi_rresp,
  input  logic          m_axi_rlast,

  // apb, south
  input  logic          apb_psel,
  input  logic          apb_penable,
  input  logic          apb_pwrite,
  input  logic [11:0]   apb_paddr,
  input  logic [31:0]   apb_pwdata,
  output logic [31:0]   apb_prdata,
  output logic          apb_pready,
  output logic          apb_pslverr,

  // jtag, south
  input  logic          jtag_tms,
  input  logic          jtag_tdi,
  output logic          jtag_tdo,

  // scan, south
  input  logic          scan_en,
  input  logic          scan_mode,
  input  logic [31:0]   scan_in,
  output logic [31:0]   scan_out
);

  // resets
  logic core_reset_n;
  logic apb_reset_n;

  ssu_reset_sync u_reset_core (
    .clk(clk),
    .rst_async_n(rst_n),
    .scan_mode(scan_mode),
    .rst_sync_n(core_reset_n)
  );

  ssu_reset_sync u_reset_apb (
    .clk(pclk),
    .rst_async_n(presetn),
    .scan_mode(scan_mode),
    .rst_sync_n(apb_reset_n)
  );

  // core reset tree of equal depth to every region, so every clk register of
  // the top and the slices leaves reset in the same cycle. Every load is three
  // registers behind the synchronizer, so the copies of one level always agree.
  // The chains load these flops in scan, so they have no bypass.
  // The copies of the last level are equal, and kept apart in synthesis, so that logic reads the copy
  // of its own region and not one across the die.
  logic                  reset_root_q;
  logic                  reset_north_q;
  logic                  reset_column_q;
  (* keep *) logic       reset_south_q;
  (* keep *) logic [3:0] reset_slice_q;
  (* keep *) logic [3:0] reset_west_q;
  (* keep *) logic [3:0] reset_test_q;
  (* keep *) logic       cache_reset_north;

  always_ff @(posedge clk) begin
    reset_root_q <= core_reset_n;
    reset_north_q <= reset_root_q;
    reset_column_q <= reset_root_q;
    reset_south_q <= reset_column_q;
    reset_slice_q <= {4{reset_column_q}};
    reset_west_q <= {4{reset_column_q}};
    reset_test_q <= {4{reset_column_q}};
  end

  // north band copy for the memory test registers and the cache controls;
  // u_scache takes its own copies from reset_north_q
  always_ff @(posedge clk) begin
    cache_reset_north <= reset_north_q;
  end

  // slice side of every crossing
  logic [3:0]        slice_req_valid;
  logic [3:0]        slice_req_ready;
  logic [255:0]      slice_req_u;
  logic [255:0]      slice_req_v;
  logic [511:0]      slice_req_depth;
  logic [95:0]       slice_req_light;
  logic [31:0]       slice_req_tag;
  logic [3:0]        slice_res_valid;
  logic [3:0]        slice_res_ready;
  logic [127:0]      slice_res_vis;
  logic [31:0]       slice_res_tag;
  logic [3:0]        miss_valid;
  logic [3:0]        miss_ready;
  logic [3:0][17:0]  miss_line;
  logic [3:0]        fill_valid;
  logic [3:0][17:0]  fill_line;
  logic [3:0][3:0]   fill_beat;
  logic [3:0][127:0] fill_data;
  logic [3:0]        cfg_valid;
  logic [3:0]        cfg_write;
  logic [3:0][5:0]   cfg_addr;
  logic [3:0][27:0]  cfg_wdata;
  logic [3:0]        cfg_rvalid;
  logic [3:0][27:0]  cfg_rdata;
  logic [3:0]        cfg_invalidate;
  logic [3:0]        cfg_busy;
  logic [3:0]        cfg_idle;
  logic [4:0]        bist_en;
  logic [4:0]        bist_ce;
  logic [4:0]        bist_we;
  logic [4:0][7:0]   bist_addr;
  logic [4:0]        bist_data;
  logic [4:0]        bist_cmp;
  logic [4:0]        bist_clear;
  logic [3:0][19:0]  slice_fail;
  logic [8:0]        cache_fail;

  // control between units
  logic              request_hold;
  logic              cache_hold;
  logic              cache_idle;
  logic              cache_invalidate;
  logic              cache_invalidate_busy;
  logic [39:8]       atlas_base;
  logic              axi_error;
  logic              slice_idle;
  logic              invalidate_busy;
  logic              mbist_running;
  logic              mbist_invalidate;
  logic              mbist_descriptors_lost;
  logic [4:0]        controller_start;
  logic [4:0]        controller_done;
  logic [4:0]        fail_clear;
  logic [4:0]        fail_capture;
  logic              start_request;
  logic [4:0]        start_mask;
  logic              start_ack;
  logic              status_request;
  logic              status_ack;
  logic [5:0]        sequence_status;
  logic [94:0]       status_word;

  // Every control or bus that runs between the south band, the slices and the
  // north band passes one register in each region on its way, so no path
  // crosses more than about two slice heights. Relays that serve the whole
  // column stand near slice 1, halfway between the bands.

  // configuration command, a chain up the east strip from slice 3 to slice 0
  logic [3:0]        link_valid;
  logic [3:0]        link_invalidate;
  logic [3:0]        link_write;
  logic [3:0][5:0]   link_addr;
  logic [3:0][27:0]  link_wdata;

  for (genvar k = 0; k < 3; k++) begin : g_link
    always_ff @(posedge clk) begin
      if (!reset_slice_q[k]) begin
        link_valid[k] <= 1'b0;
        link_invalidate[k] <= 1'b0;
      end else begin
        link_valid[k] <= link_valid[k + 1];
        link_invalidate[k] <= link_invalidate[k + 1];
      end
    end

    always_ff @(posedge clk) begin
      if (link_valid[k + 1]) begin
        link_write[k] <= link_write[k + 1];
        link_addr[k] <= link_addr[k + 1];
        link_wdata[k] <= link_wdata[k + 1];
      end
    end
  end

  // Slice k waits k more cycles, so every slice sees a command in the same
  // cycle. The data of a link is already held then, because commands are
  // always more than four cycles apart.
  logic [3:1][2:0]   lag_valid;
  logic [3:1][2:0]   lag_invalidate;

  for (genvar k = 1; k < 4; k++) begin : g_lag
    always_ff @(posedge clk) begin
      if (!reset_slice_q[k]) begin
        lag_valid[k][k-1:0] <= '0;
        lag_invalidate[k][k-1:0] <= '0;
      end else begin
        lag_valid[k][0] <= link_valid[k] & link_write[k];
        lag_invalidate[k][0] <= link_invalidate[k];
        for (int j = 1; j < k; j++) begin
          lag_valid[k][j] <= lag_valid[k][j - 1];
          lag_invalidate[k][j] <= lag_invalidate[k][j - 1];
        end
      end
    end
  end

  assign cfg_valid = {lag_valid[3][2], lag_valid[2][1], lag_valid[1][0], link_valid[0]};
  assign cfg_invalidate = {lag_invalidate[3][2], lag_invalidate[2][1], lag_invalidate[1][0], link_invalidate[0]};
  assign cfg_write = link_write;
  assign cfg_addr = link_addr;
  assign cfg_wdata = link_wdata;

  // configuration returns; busy and idle merge on the way down, and the read
  // data of slice 0 passes one relay near slice 1
  logic [3:0]        merge_busy;
  logic [3:0]        merge_idle;
  logic              read_relay_valid;
  logic [27:0]       read_relay_data;

  always_ff @(posedge clk) begin
    if (!reset_slice_q[0]) begin
      merge_busy[0] <= 1'b0;
      merge_idle[0] <= 1'b0;
    end else begin
      merge_busy[0] <= cfg_busy[0];
      merge_idle[0] <= cfg_idle[0];
    end
  end

  for (genvar k = 1; k < 4; k++) begin : g_merge
    always_ff @(posedge clk) begin
      if (!reset_slice_q[k]) begin
        merge_busy[k] <= 1'b0;
        merge_idle[k] <= 1'b0;
      end else begin
        merge_busy[k] <= cfg_busy[k] | merge_busy[k - 1];
        merge_idle[k] <= cfg_idle[k] & merge_idle[k - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_slice_q[1]) begin
      read_relay_valid <= 1'b0;
    end else begin
      read_relay_valid <= cfg_rvalid[0];
    end
  end

  // the data loads every cycle, u_apb takes it only with read_relay_valid
  always_ff @(posedge clk) begin
    read_relay_data <= cfg_rdata[0];
  end

  // request hold, south band to the west edge register of every port
  logic              hold_relay;
  logic [3:0]        hold_port;

  always_ff @(posedge clk) begin
    if (!reset_slice_q[1]) begin
      hold_relay <= 1'b0;
    end else begin
      hold_relay <= request_hold;
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_hold
    always_ff @(posedge clk) begin
      if (!reset_west_q[k]) begin
        hold_port[k] <= 1'b0;
      end else begin
        hold_port[k] <= hold_relay;
      end
    end
  end

  // controls between the south band and the shared cache, one relay near
  // slice 1 and one register in the north band
  logic              cache_hold_relay;
  logic              cache_hold_north;
  logic              cache_invalidate_relay;
  logic              cache_invalidate_north;
  logic              cache_busy_north;
  logic              cache_busy_relay;
  logic              cache_idle_north;
  logic              cache_idle_relay;
  logic              axi_error_north;
  logic              axi_error_relay;
  logic [39:8]       atlas_base_relay;
  logic [39:8]       atlas_base_north;

  always_ff @(posedge clk) begin
    if (!reset_slice_q[1]) begin
      cache_hold_relay <= 1'b0;
      cache_invalidate_relay <= 1'b0;
      cache_busy_relay <= 1'b0;
      cache_idle_relay <= 1'b0;
      axi_error_relay <= 1'b0;
    end else begin
      cache_hold_relay <= cache_hold;
      cache_invalidate_relay <= cache_invalidate;
      cache_busy_relay <= cache_busy_north;
      cache_idle_relay <= cache_idle_north;
      axi_error_relay <= axi_error_north;
    end
  end

  always_ff @(posedge clk) begin
    if (!cache_reset_north) begin
      cache_hold_north <= 1'b0;
      cache_invalidate_north <= 1'b0;
      cache_busy_north <= 1'b0;
      cache_idle_north <= 1'b0;
    end else begin
      cache_hold_north <= cache_hold_relay;
      cache_invalidate_north <= cache_invalidate_relay;
      cache_busy_north <= cache_invalidate_busy;
      cache_idle_north <= cache_idle;
    end
  end

  // the base is static while misses are outstanding, so it needs no reset here
  always_ff @(posedge clk) begin
    atlas_base_relay <= atlas_base;
    atlas_base_north <= atlas_base_relay;
  end

  // memory test commands out to the controllers and done flags back, a relay
  // and a register in the region of each controller
  logic [4:0]        start_relay;
  logic [4:0]        start_region;
  logic [4:0]        clear_relay;
  logic [4:0]        clear_region;
  logic [4:0]        capture_relay;
  logic [4:0]        capture_region;
  logic [4:0]        done_relay;
  logic [4:0]        done_south;
  logic [4:0]        region_reset_n;

  assign region_reset_n = {cache_reset_north, reset_test_q};

  always_ff @(posedge clk) begin
    if (!reset_slice_q[1]) begin
      start_relay <= 5'd0;
      clear_relay <= 5'd0;
      capture_relay <= 5'd0;
      done_relay <= 5'd0;
    end else begin
      start_relay <= controller_start;
      clear_relay <= fail_clear;
      capture_relay <= fail_capture;
      done_relay <= controller_done;
    end
  end

  for (genvar k = 0; k < 5; k++) begin : g_region
    always_ff @(posedge clk) begin
      if (!region_reset_n[k]) begin
        start_region[k] <= 1'b0;
        clear_region[k] <= 1'b0;
        capture_region[k] <= 1'b0;
      end else begin
        start_region[k] <= start_relay[k];
        clear_region[k] <= clear_relay[k];
        capture_region[k] <= capture_relay[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_south_q) begin
      done_south <= 5'd0;
    end else begin
      done_south <= done_relay;
    end
  end

  // fail flags, kept in the region of their memories; the test clock reads
  // them only after the status request, so they need not reach the south band
  // in one cycle
  logic [3:0][19:0]  slice_fail_flags;
  logic [8:0]        cache_fail_flags;

  for (genvar k = 0; k < 4; k++) begin : g_fail
    always_ff @(posedge clk) begin
      if (!reset_test_q[k]) begin
        slice_fail_flags[k] <= '0;
      end else if (clear_region[k]) begin
        slice_fail_flags[k] <= '0;
      end else if (capture_region[k]) begin
        slice_fail_flags[k] <= slice_fail[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!cache_reset_north) begin
      cache_fail_flags <= '0;
    end else if (clear_region[4]) begin
      cache_fail_flags <= '0;
    end else if (capture_region[4]) begin
      cache_fail_flags <= cache_fail;
    end
  end

  assign status_word = {cache_fail_flags, slice_fail_flags, sequence_status};

  ssu_reqdist u_reqdist (
    .clk(clk),
    .rst_n(reset_west_q),
    .hold(hold_port),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_u(req_u),
    .req_v(req_v),
    .req_depth(req_depth),
    .req_light(req_light),
    .req_tag(req_tag),
    .slice_valid(slice_req_valid),
    .slice_ready(slice_req_ready),
    .slice_u(slice_req_u),
    .slice_v(slice_req_v),
    .slice_depth(slice_req_depth),
    .slice_light(slice_req_light),
    .slice_tag(slice_req_tag)
  );

  ssu_rescol u_rescol (
    .clk(clk),
    .rst_n(reset_slice_q),
    .slice_valid(slice_res_valid),
    .slice_ready(slice_res_ready),
    .slice_vis(slice_res_vis),
    .slice_tag(slice_res_tag),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_vis(res_vis),
    .res_tag(res_tag)
  );

  ssu_scache u_scache (
    .clk(clk),
    .rst_n(reset_north_q),
    .slice_rst_n(reset_slice_q),
    .scan_mode(scan_mode),
    .hold(cache_hold_north),
    .invalidate(cache_invalidate_north),
    .invalidate_busy(cache_invalidate_busy),
    .idle(cache_idle),
    .atlas_base(atlas_base_north),
    .axi_error(axi_error_north),
    .miss_valid(miss_valid),
    .miss_ready(miss_ready),
    .miss_line(miss_line),
    .fill_valid(fill_valid),
    .fill_line(fill_line),
    .fill_beat(fill_beat),
    .fill_data(fill_data),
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
    .m_axi_rlast(m_axi_rlast),
    .bist_en(bist_en[4]),
    .bist_ce(bist_ce[4]),
    .bist_we(bist_we[4]),
    .bist_addr(bist_addr[4]),
    .bist_data(bist_data[4]),
    .bist_cmp(bist_cmp[4]),
    .bist_clear(bist_clear[4]),
    .bist_fail(cache_fail)
  );

  // fixed burst of one line, eight beats of 32 bytes
  assign m_axi_arlen = 8'd7;
  assign m_axi_arsize = 3'b101;
  assign m_axi_arburst = 2'b01;
  assign m_axi_arcache = 4'b0011;
  assign m_axi_arprot = 3'b000;

  ssu_apb u_apb (
    .pclk(pclk),
    .presetn(apb_reset_n),
    .clk(clk),
    .rst_n(reset_south_q),
    .psel(apb_psel),
    .penable(apb_penable),
    .pwrite(apb_pwrite),
    .paddr(apb_paddr),
    .pwdata(apb_pwdata),
    .prdata(apb_prdata),
    .pready(apb_pready),
    .pslverr(apb_pslverr),
    .cfg_valid(link_valid[3]),
    .cfg_write(link_write[3]),
    .cfg_addr(link_addr[3]),
    .cfg_wdata(link_wdata[3]),
    .cfg_rvalid(read_relay_valid),
    .cfg_rdata(read_relay_data),
    .cfg_invalidate(link_invalidate[3]),
    .cfg_busy(merge_busy[3]),
    .cfg_idle(merge_idle[3]),
    .slice_idle(slice_idle),
    .atlas_base(atlas_base),
    .cache_invalidate(cache_invalidate),
    .cache_invalidate_busy(cache_busy_relay),
    .axi_error(axi_error_relay),
    .mbist_active(request_hold),
    .mbist_running(mbist_running),
    .mbist_invalidate(mbist_invalidate),
    .mbist_descriptors_lost(mbist_descriptors_lost),
    .invalidate_busy(invalidate_busy)
  );

  ssu_tap u_tap (
    .tck(tck),
    .trst_n(trst_n),
    .tms(jtag_tms),
    .tdi(jtag_tdi),
    .tdo(jtag_tdo),
    .start_request(start_request),
    .start_mask(start_mask),
    .start_ack(start_ack),
    .status_request(status_request),
    .status_ack(status_ack),
    .status_word(status_word)
  );

  ssu_mbist_seq u_mbist_seq (
    .clk(clk),
    .rst_n(reset_south_q),
    .start_request(start_request),
    .start_mask(start_mask),
    .start_ack(start_ack),
    .status_request(status_request),
    .status_ack(status_ack),
    .status_word(sequence_status),
    .slice_idle(slice_idle),
    .cache_idle(cache_idle_relay),
    .invalidate_busy(invalidate_busy),
    .request_hold(request_hold),
    .cache_hold(cache_hold),
    .running(mbist_running),
    .invalidate(mbist_invalidate),
    .descriptors_lost(mbist_descriptors_lost),
    .controller_start(controller_start),
    .controller_done(done_south),
    .fail_clear(fail_clear),
    .fail_capture(fail_capture)
  );

  // memory test controllers, 0 to 3 beside their slices and 4 beside the cache memories
  ssu_mbist #(.DEPTH(256), .DRAIN(8)) u_mbist0 (
    .clk(clk),
    .rst_n(reset_test_q[0]),
    .start(start_region[0]),
    .done(controller_done[0]),
    .bist_en(bist_en[0]),
    .bist_ce(bist_ce[0]),
    .bist_we(bist_we[0]),
    .bist_addr(bist_addr[0]),
    .bist_data(bist_data[0]),
    .bist_cmp(bist_cmp[0]),
    .bist_clear(bist_clear[0])
  );

  ssu_mbist #(.DEPTH(256), .DRAIN(8)) u_mbist1 (
    .clk(clk),
    .rst_n(reset_test_q[1]),
    .start(start_region[1]),
    .done(controller_done[1]),
    .bist_en(bist_en[1]),
    .bist_ce(bist_ce[1]),
    .bist_we(bist_we[1]),
    .bist_addr(bist_addr[1]),
    .bist_data(bist_data[1]),
    .bist_cmp(bist_cmp[1]),
    .bist_clear(bist_clear[1])
  );

  ssu_mbist #(.DEPTH(256), .DRAIN(8)) u_mbist2 (
    .clk(clk),
    .rst_n(reset_test_q[2]),
    .start(start_region[2]),
    .done(controller_done[2]),
    .bist_en(bist_en[2]),
    .bist_ce(bist_ce[2]),
    .bist_we(bist_we[2]),
    .bist_addr(bist_addr[2]),
    .bist_data(bist_data[2]),
    .bist_cmp(bist_cmp[2]),
    .bist_clear(bist_clear[2])
  );

  ssu_mbist #(.DEPTH(256), .DRAIN(8)) u_mbist3 (
    .clk(clk),
    .rst_n(reset_test_q[3]),
    .start(start_region[3]),
    .done(controller_done[3]),
    .bist_en(bist_en[3]),
    .bist_ce(bist_ce[3]),
    .bist_we(bist_we[3]),
    .bist_addr(bist_addr[3]),
    .bist_data(bist_data[3]),
    .bist_cmp(bist_cmp[3]),
    .bist_clear(bist_clear[3])
  );

  ssu_mbist #(.DEPTH(256), .DRAIN(8)) u_mbist4 (
    .clk(clk),
    .rst_n(cache_reset_north),
    .start(start_region[4]),
    .done(controller_done[4]),
    .bist_en(bist_en[4]),
    .bist_ce(bist_ce[4]),
    .bist_we(bist_we[4]),
    .bist_addr(bist_addr[4]),
    .bist_data(bist_data[4]),
    .bist_cmp(bist_cmp[4]),
    .bist_clear(bist_clear[4])
  );

  // scan chains are stitched by placement, so the outputs stay tied low here
  assign scan_out = '0;

  // slices
  ssu_slice u_slice0 (
    .clk(clk),
    .rst_n(reset_slice_q[0]),
    .req_valid(slice_req_valid[0]),
    .req_ready(slice_req_ready[0]),
    .req_u(slice_req_u[63:0]),
    .req_v(slice_req_v[63:0]),
    .req_depth(slice_req_depth[127:0]),
    .req_light(slice_req_light[23:0]),
    .req_tag(slice_req_tag[7:0]),
    .res_valid(slice_res_valid[0]),
    .res_ready(slice_res_ready[0]),
    .res_vis(slice_res_vis[31:0]),
    .res_tag(slice_res_tag[7:0]),
    .miss_valid(miss_valid[0]),
    .miss_ready(miss_ready[0]),
    .miss_line(miss_line[0]),
    .fill_valid(fill_valid[0]),
    .fill_line(fill_line[0]),
    .fill_beat(fill_beat[0]),
    .fill_data(fill_data[0]),
    .cfg_valid(cfg_valid[0]),
    .cfg_write(cfg_write[0]),
    .cfg_addr(cfg_addr[0]),
    .cfg_wdata(cfg_wdata[0]),
    .cfg_rvalid(cfg_rvalid[0]),
    .cfg_rdata(cfg_rdata[0]),
    .cfg_invalidate(cfg_invalidate[0]),
    .cfg_busy(cfg_busy[0]),
    .cfg_idle(cfg_idle[0]),
    .bist_en(bist_en[0]),
    .bist_ce(bist_ce[0]),
    .bist_we(bist_we[0]),
    .bist_addr(bist_addr[0]),
    .bist_data(bist_data[0]),
    .bist_cmp(bist_cmp[0]),
    .bist_clear(bist_clear[0]),
    .bist_fail(slice_fail[0]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[7:0]),
    .scan_out()
  );

  ssu_slice u_slice1 (
    .clk(clk),
    .rst_n(reset_slice_q[1]),
    .req_valid(slice_req_valid[1]),
    .req_ready(slice_req_ready[1]),
    .req_u(slice_req_u[127:64]),
    .req_v(slice_req_v[127:64]),
    .req_depth(slice_req_depth[255:128]),
    .req_light(slice_req_light[47:24]),
    .req_tag(slice_req_tag[15:8]),
    .res_valid(slice_res_valid[1]),
    .res_ready(slice_res_ready[1]),
    .res_vis(slice_res_vis[63:32]),
    .res_tag(slice_res_tag[15:8]),
    .miss_valid(miss_valid[1]),
    .miss_ready(miss_ready[1]),
    .miss_line(miss_line[1]),
    .fill_valid(fill_valid[1]),
    .fill_line(fill_line[1]),
    .fill_beat(fill_beat[1]),
    .fill_data(fill_data[1]),
    .cfg_valid(cfg_valid[1]),
    .cfg_write(cfg_write[1]),
    .cfg_addr(cfg_addr[1]),
    .cfg_wdata(cfg_wdata[1]),
    .cfg_rvalid(cfg_rvalid[1]),
    .cfg_rdata(cfg_rdata[1]),
    .cfg_invalidate(cfg_invalidate[1]),
    .cfg_busy(cfg_busy[1]),
    .cfg_idle(cfg_idle[1]),
    .bist_en(bist_en[1]),
    .bist_ce(bist_ce[1]),
    .bist_we(bist_we[1]),
    .bist_addr(bist_addr[1]),
    .bist_data(bist_data[1]),
    .bist_cmp(bist_cmp[1]),
    .bist_clear(bist_clear[1]),
    .bist_fail(slice_fail[1]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[15:8]),
    .scan_out()
  );

  ssu_slice u_slice2 (
    .clk(clk),
    .rst_n(reset_slice_q[2]),
    .req_valid(slice_req_valid[2]),
    .req_ready(slice_req_ready[2]),
    .req_u(slice_req_u[191:128]),
    .req_v(slice_req_v[191:128]),
    .req_depth(slice_req_depth[383:256]),
    .req_light(slice_req_light[71:48]),
    .req_tag(slice_req_tag[23:16]),
    .res_valid(slice_res_valid[2]),
    .res_ready(slice_res_ready[2]),
    .res_vis(slice_res_vis[95:64]),
    .res_tag(slice_res_tag[23:16]),
    .miss_valid(miss_valid[2]),
    .miss_ready(miss_ready[2]),
    .miss_line(miss_line[2]),
    .fill_valid(fill_valid[2]),
    .fill_line(fill_line[2]),
    .fill_beat(fill_beat[2]),
    .fill_data(fill_data[2]),
    .cfg_valid(cfg_valid[2]),
    .cfg_write(cfg_write[2]),
    .cfg_addr(cfg_addr[2]),
    .cfg_wdata(cfg_wdata[2]),
    .cfg_rvalid(cfg_rvalid[2]),
    .cfg_rdata(cfg_rdata[2]),
    .cfg_invalidate(cfg_invalidate[2]),
    .cfg_busy(cfg_busy[2]),
    .cfg_idle(cfg_idle[2]),
    .bist_en(bist_en[2]),
    .bist_ce(bist_ce[2]),
    .bist_we(bist_we[2]),
    .bist_addr(bist_addr[2]),
    .bist_data(bist_data[2]),
    .bist_cmp(bist_cmp[2]),
    .bist_clear(bist_clear[2]),
    .bist_fail(slice_fail[2]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[23:16]),
    .scan_out()
  );

  ssu_slice u_slice3 (
    .clk(clk),
    .rst_n(reset_slice_q[3]),
    .req_valid(slice_req_valid[3]),
    .req_ready(slice_req_ready[3]),
    .req_u(slice_req_u[255:192]),
    .req_v(slice_req_v[255:192]),
    .req_depth(slice_req_depth[511:384]),
    .req_light(slice_req_light[95:72]),
    .req_tag(slice_req_tag[31:24]),
    .res_valid(slice_res_valid[3]),
    .res_ready(slice_res_ready[3]),
    .res_vis(slice_res_vis[127:96]),
    .res_tag(slice_res_tag[31:24]),
    .miss_valid(miss_valid[3]),
    .miss_ready(miss_ready[3]),
    .miss_line(miss_line[3]),
    .fill_valid(fill_valid[3]),
    .fill_line(fill_line[3]),
    .fill_beat(fill_beat[3]),
    .fill_data(fill_data[3]),
    .cfg_valid(cfg_valid[3]),
    .cfg_write(cfg_write[3]),
    .cfg_addr(cfg_addr[3]),
    .cfg_wdata(cfg_wdata[3]),
    .cfg_rvalid(cfg_rvalid[3]),
    .cfg_rdata(cfg_rdata[3]),
    .cfg_invalidate(cfg_invalidate[3]),
    .cfg_busy(cfg_busy[3]),
    .cfg_idle(cfg_idle[3]),
    .bist_en(bist_en[3]),
    .bist_ce(bist_ce[3]),
    .bist_we(bist_we[3]),
    .bist_addr(bist_addr[3]),
    .bist_data(bist_data[3]),
    .bist_cmp(bist_cmp[3]),
    .bist_clear(bist_clear[3]),
    .bist_fail(slice_fail[3]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[31:24]),
    .scan_out()
  );

endmodule
