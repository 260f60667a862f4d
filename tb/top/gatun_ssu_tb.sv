`timescale 1ns/1ps

module gatun_ssu_tb;
  import gatun_ssu_tb_pkg::*;

  // clk edges from rst_n falling until every port must be closed: two synchronizer stages, the
  // reset tree of the top (its region registers take reset at the fifth edge) and one edge of
  // synchronizer uncertainty
  localparam int RESET_LAG = 6;
  localparam int PCLK_RESET_LAG = 3;
  localparam int LATENCY_LIMIT = 16;
  localparam int RESET_CLK_CYCLES = 64;
  localparam int STALL_LIMIT = 20000;

  // a line's readout sends 8 rows read one every other cycle, and its set is held until row 7 is
  // read, so another line of the set is never requested sooner than this after the last beat
  localparam int READOUT_CYCLES = 16;

  // a hitting quad's bank read is at the SRAM outputs in cycle 9 after its outer transfer (slice
  // cycle 7), so the cycle-8 register takes it at the ninth clk edge after the accepting one
  localparam int CAPTURE_EDGE = 9;
  localparam logic [31:0] ID_VALUE = 32'h0A55_0001;
  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CTRL = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS = 12'h008;
  localparam logic [11:0] ADDRESS_BASE_LOW = 12'h00C;
  localparam logic [11:0] ADDRESS_BASE_HIGH = 12'h010;
  localparam logic [11:0] ADDRESS_DESCRIPTOR = 12'h100;
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam longint NEVER_ENDED = 64'h7FFF_FFFF_FFFF_FFFF;

  logic         clk;
  logic         rst_n;
  logic         pclk;
  logic         presetn;
  logic         tck;
  logic         trst_n;
  logic [3:0]   req_valid;
  logic [3:0]   req_ready;
  logic [255:0] req_u;
  logic [255:0] req_v;
  logic [511:0] req_depth;
  logic [95:0]  req_light;
  logic [31:0]  req_tag;
  logic [3:0]   res_valid;
  logic [3:0]   res_ready;
  logic [127:0] res_vis;
  logic [31:0]  res_tag;
  logic         m_axi_aclken;
  logic         m_axi_arvalid;
  logic         m_axi_arready;
  logic [2:0]   m_axi_arid;
  logic [39:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic [2:0]   m_axi_arsize;
  logic [1:0]   m_axi_arburst;
  logic [3:0]   m_axi_arcache;
  logic [2:0]   m_axi_arprot;
  logic         m_axi_rvalid;
  logic         m_axi_rready;
  logic [2:0]   m_axi_rid;
  logic [255:0] m_axi_rdata;
  logic [1:0]   m_axi_rresp;
  logic         m_axi_rlast;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         jtag_tms;
  logic         jtag_tdi;
  logic         jtag_tdo;
  logic         scan_en;
  logic         scan_mode;
  logic [31:0]  scan_in;
  logic [31:0]  scan_out;

  gatun_ssu dut (.*);

  // run state

  string  test_name;
  int     seed;
  int     errors;
  longint cycle;
  real    period_ns;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 50) $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // clocks

  initial begin
    int high_ps;
    int low_ps;
    period_ns = 0.727;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ps = int'(period_ns * 500.0);
    low_ps = int'(period_ns * 1000.0) - high_ps;
    clk = 0;
    forever begin
      #(real'(low_ps) / 1000.0) clk = 1;
      #(real'(high_ps) / 1000.0) clk = 0;
    end
  end

  initial begin
    pclk = 0;
    #3.1;
    forever #5 pclk = ~pclk;
  end

  // l2, apb master and tap driver

  logic [39:0] atlas_base;
  int          l2_latency_min;
  int          l2_latency_max;
  int          l2_arready_percent;
  int          l2_rvalid_percent;
  logic        l2_error;
  logic        l2_hold;
  logic        l2_interleave;

  gatun_ssu_tb_l2 l2 (
    .clk(clk),
    .rst_n(rst_n),
    .aclken(m_axi_aclken),
    .arvalid(m_axi_arvalid),
    .arready(m_axi_arready),
    .arid(m_axi_arid),
    .araddr(m_axi_araddr),
    .rvalid(m_axi_rvalid),
    .rready(m_axi_rready),
    .rid(m_axi_rid),
    .rdata(m_axi_rdata),
    .rresp(m_axi_rresp),
    .rlast(m_axi_rlast),
    .base(atlas_base),
    .latency_min(l2_latency_min),
    .latency_max(l2_latency_max),
    .arready_percent(l2_arready_percent),
    .rvalid_percent(l2_rvalid_percent),
    .error_response(l2_error),
    .hold(l2_hold),
    .interleave(l2_interleave)
  );

  gatun_ssu_tb_apb apb (
    .pclk(pclk),
    .presetn(presetn),
    .psel(apb_psel),
    .penable(apb_penable),
    .pwrite(apb_pwrite),
    .paddr(apb_paddr),
    .pwdata(apb_pwdata),
    .prdata(apb_prdata),
    .pready(apb_pready),
    .pslverr(apb_pslverr)
  );

  bit tck_running;

  gatun_ssu_tb_jtag jtag (
    .running(tck_running),
    .tck(tck),
    .tms(jtag_tms),
    .tdi(jtag_tdi),
    .tdo(jtag_tdo)
  );

  // descriptor mirror and write log

  typedef struct {
    int          light;
    logic [27:0] value;
    longint      started;
    longint      ended;
  } write_t;

  logic [27:0] descriptor [64];
  bit          descriptor_known [64];
  write_t      writes [$];

  // scoreboard

  typedef struct {
    quad_t            quad;
    logic [7:0]       tag;
    longint           accepted;
    logic [3:0][27:0] descriptor;
    logic [3:0]       known;
    bit               captured;
  } entry_t;

  quad_t  pending [4][$];
  entry_t expected [4][$];
  logic [7:0] next_tag [4];
  int     valid_percent [4];
  int     ready_percent [4];
  int     stall_percent [4];
  int     stall_left [4];
  bit     lockstep;
  longint last_progress;
  int     retired;
  int     unchecked_lanes;

  int     hit_retired;
  longint hit_first;
  longint hit_last;
  int     worst_latency;

  // l2 read bookkeeping

  int     set_line [256];
  bit     needed_line [logic [17:0]];
  int     line_reads [logic [17:0]];
  int     read_count;
  int     redundant_reads;
  logic [7:0] outstanding_ids;
  logic [17:0] outstanding_line [8];
  longint set_end_cycle [256];
  logic [17:0] set_end_line [256];
  logic [2:0] previous_rid;
  bit     previous_rlast;
  int     beats_seen;
  int     interleaved_beats;
  bit     reads_unchecked;

  // reset control

  int     rst_request;
  int     rst_left;
  int     rst_low_run;
  longint rst_rise_cycle;
  longint rst_fall_cycle;
  bit     clk_side_reset;
  int     pclk_reset_edges;
  int     pready_lag;
  int     presetn_high_edges;
  int     presetn_low_edges = 0;
  bit     prdata_reset_seen = 0;
  logic [31:0] previous_prdata;

  // scan_mode pulse on the bank read of the quads accepted while armed
  bit     capture_armed;
  longint capture_accepted;
  longint capture_edge;
  int     captured_results;

  // external window in which no port may accept or return anything
  bit     running_window;
  bit     quiet_window;

  function automatic void forget_shared_cache();
    for (int set = 0; set < 256; set++) set_line[set] = -1;
  endfunction

  function automatic void forget_readouts();
    for (int set = 0; set < 256; set++) set_end_cycle[set] = -1000;
  endfunction

  function automatic void add_lines(input lane_t lane, input logic [27:0] value);
    footprint_t taps = arithmetic::footprint(lane, value);
    for (int t = 0; t < 4; t++) needed_line[arithmetic::line_address(int'(taps.x[t]), int'(taps.y[t]))] = 1;
  endfunction

  function automatic bit write_in_progress(input int light, output logic [27:0] value);
    foreach (writes[index]) begin
      if (writes[index].light == light && writes[index].ended == NEVER_ENDED) begin
        value = writes[index].value;
        return 1;
      end
    end
    return 0;
  endfunction

  // each quad sees the descriptor of its acceptance or one written while it was in flight,
  // the same version in every lane that uses that light
  function automatic bit visibility_matches(input entry_t entry, input logic [31:0] visibility, input longint now);
    int          lights [$];
    logic [27:0] options [4][$];
    int          slot [4];
    int          combinations = 1;
    for (int l = 0; l < 4; l++) begin
      int light = int'(entry.quad.lane[l].light);
      int found = -1;
      slot[l] = -1;
      if (!entry.known[l]) continue;
      foreach (lights[index]) if (lights[index] == light) found = index;
      if (found < 0) begin
        found = lights.size();
        lights.push_back(light);
        options[found].push_back(entry.descriptor[l]);
        foreach (writes[index]) begin
          if (writes[index].light == light && writes[index].started <= now && writes[index].ended >= entry.accepted) begin
            bit seen = 0;
            foreach (options[found][option]) if (options[found][option] == writes[index].value) seen = 1;
            if (!seen && options[found].size() < 4) options[found].push_back(writes[index].value);
          end
        end
        combinations *= options[found].size();
      end
      slot[l] = found;
    end
    for (int combination = 0; combination < combinations; combination++) begin
      int choice [4];
      int rest = combination;
      bit good = 1;
      foreach (lights[index]) begin
        choice[index] = rest % options[index].size();
        rest = rest / options[index].size();
      end
      for (int l = 0; l < 4; l++) begin
        if (slot[l] >= 0 && arithmetic::lane_visibility(entry.quad.lane[l], options[slot[l]][choice[slot[l]]]) != visibility[8*l +: 8]) good = 0;
      end
      if (good) return 1;
    end
    return 0;
  endfunction

  function automatic string describe(input entry_t entry);
    string text = "";
    for (int l = 0; l < 4; l++) begin
      text = {text, $sformatf("%0d: u %h v %h depth %h light %0d desc %h; ", l, entry.quad.lane[l].u, entry.quad.lane[l].v,
                              entry.quad.lane[l].depth, entry.quad.lane[l].light, entry.descriptor[l])};
    end
    return text;
  endfunction

  function automatic logic [31:0] snapshot_visibility(input entry_t entry);
    logic [31:0] visibility = '0;
    for (int l = 0; l < 4; l++) visibility[8*l +: 8] = arithmetic::lane_visibility(entry.quad.lane[l], entry.descriptor[l]);
    return visibility;
  endfunction

  // port, l2 and reset process on clk

  logic         previous_aclken;
  logic [64:0]  previous_axi;
  logic         previous_arvalid;
  logic         previous_arready;
  logic [3:0]   previous_res_valid;
  logic [3:0]   previous_res_ready;
  logic [127:0] previous_res_vis;
  logic [31:0]  previous_res_tag;
  bit           presented [4];
  quad_t        presenting [4];

  initial begin
    rst_n = 0;
    rst_request = 0;
    rst_left = RESET_CLK_CYCLES;
    rst_low_run = 0;
    m_axi_aclken = 0;
    req_valid = '0;
    req_u = '0;
    req_v = '0;
    req_depth = '0;
    req_light = '0;
    req_tag = '0;
    res_ready = '0;
    scan_en = 0;
    scan_mode = 0;
    scan_in = '0;
    capture_armed = 0;
    capture_accepted = -1;
    capture_edge = -1;
    captured_results = 0;
    cycle = 0;
    previous_aclken = 0;
    previous_axi = '0;
    previous_arvalid = 0;
    previous_arready = 0;
    previous_res_valid = '0;
    previous_res_ready = '0;
    outstanding_ids = '0;
    previous_rid = '0;
    previous_rlast = 1;
    beats_seen = 0;
    interleaved_beats = 0;
    forget_readouts();
    for (int k = 0; k < 4; k++) begin
      next_tag[k] = 8'(17 * k);
      valid_percent[k] = 100;
      ready_percent[k] = 100;
      stall_percent[k] = 0;
      stall_left[k] = 0;
      presented[k] = 0;
    end
    for (int light = 0; light < 64; light++) begin
      descriptor[light] = '0;
      descriptor_known[light] = 0;
    end
    forget_shared_cache();
  end

  wire [64:0] axi_outputs = {m_axi_arvalid, m_axi_arid, m_axi_araddr, m_axi_arlen, m_axi_arsize,
                             m_axi_arburst, m_axi_arcache, m_axi_arprot, m_axi_rready};
  wire axi_moved = axi_outputs[64] != previous_axi[64] || axi_outputs[0] != previous_axi[0]
                   || (axi_outputs[64] && previous_axi[64] && axi_outputs[63:1] != previous_axi[63:1]);

  always @(posedge clk) begin
    bit in_reset;
    bit reset_quiet;
    cycle++;

    if (!rst_n) begin
      rst_low_run++;
      if (rst_low_run == 1) rst_fall_cycle = cycle;
    end else begin
      if (rst_low_run > 0) rst_rise_cycle = cycle;
      rst_low_run = 0;
    end
    in_reset = !rst_n && rst_low_run > RESET_LAG;
    clk_side_reset = in_reset;
    reset_quiet = rst_n && (cycle - rst_rise_cycle > 2) && (cycle > RESET_LAG + 2);

    // l2 port: outputs move only after an aclken cycle, and the address channel holds until taken
    if (reset_quiet && !previous_aclken && axi_moved) begin
      fail($sformatf("AXI outputs changed after a cycle without aclken (%h to %h)", previous_axi, axi_outputs));
    end
    if (reset_quiet && previous_arvalid && !(previous_arready && previous_aclken) && axi_outputs[64:1] != previous_axi[64:1]) begin
      fail("AR request changed or withdrew before arready");
    end
    if (in_reset && m_axi_aclken && (m_axi_arvalid || m_axi_rready)) begin
      fail($sformatf("arvalid %0d rready %0d in an aclken cycle %0d cycles into reset", m_axi_arvalid, m_axi_rready, rst_low_run));
    end
    if (rst_n && m_axi_aclken && m_axi_rvalid && m_axi_rready) begin
      beats_seen++;
      if (!previous_rlast && m_axi_rid != previous_rid) interleaved_beats++;
      previous_rid = m_axi_rid;
      previous_rlast = m_axi_rlast;
      if (m_axi_rlast) begin
        outstanding_ids[m_axi_rid] = 0;
        set_end_cycle[outstanding_line[m_axi_rid][7:0]] = cycle;
        set_end_line[outstanding_line[m_axi_rid][7:0]] = outstanding_line[m_axi_rid];
      end
    end
    if (rst_n && m_axi_aclken && m_axi_arvalid && m_axi_arready) check_read_request();
    if (!rst_n) begin
      outstanding_ids = '0;
      previous_rlast = 1;
      forget_readouts();
    end
    previous_axi = axi_outputs;
    previous_aclken = m_axi_aclken;
    previous_arvalid = m_axi_arvalid;
    previous_arready = m_axi_arready;

    // result ports
    for (int k = 0; k < 4; k++) begin
      if (reset_quiet && previous_res_valid[k] && !previous_res_ready[k]) begin
        if (!res_valid[k] || res_vis[32*k +: 32] != previous_res_vis[32*k +: 32] || res_tag[8*k +: 8] != previous_res_tag[8*k +: 8]) begin
          fail($sformatf("result port %0d withdrew or changed a result before res_ready", k));
        end
      end
      if (res_valid[k] && res_ready[k]) begin
        if (in_reset) begin
          fail($sformatf("result port %0d returned a result %0d cycles into reset", k, rst_low_run));
        end else if (rst_n) begin
          retire(k, res_vis[32*k +: 32], res_tag[8*k +: 8]);
        end
        if (quiet_window) fail($sformatf("result port %0d returned a result while MBIST was running", k));
      end
    end
    previous_res_valid = res_valid;
    previous_res_ready = res_ready;
    previous_res_vis = res_vis;
    previous_res_tag = res_tag;

    // request ports
    for (int k = 0; k < 4; k++) begin
      if (req_valid[k] && req_ready[k]) begin
        if (in_reset) fail($sformatf("request port %0d accepted a quad %0d cycles into reset", k, rst_low_run));
        if (running_window) fail($sformatf("request port %0d accepted a quad while MBIST was running", k));
        accept(k);
        presented[k] = 0;
      end
    end
    if (in_reset && req_ready != 0) fail($sformatf("req_ready %b high %0d cycles into reset", req_ready, rst_low_run));
    if (in_reset && res_valid != 0) fail($sformatf("res_valid %b high %0d cycles into reset", res_valid, rst_low_run));
    if (running_window && !quiet_window && expected[0].size() + expected[1].size() + expected[2].size() + expected[3].size() == 0) begin
      quiet_window = 1;
    end
    if (quiet_window && m_axi_arvalid) fail("AR request while MBIST was running");

    // a reset drops every quad in flight
    if (!rst_n) begin
      for (int k = 0; k < 4; k++) expected[k].delete();
      for (int light = 0; light < 64; light++) descriptor_known[light] = 0;
      forget_shared_cache();
      atlas_base = '0;
    end

    if (idle()) begin
      reads_unchecked = 0;
      last_progress = cycle;
    end
    if (cycle - last_progress > STALL_LIMIT) begin
      fail($sformatf("no quad accepted or retired for %0d cycles: %s", STALL_LIMIT, traffic_state()));
      finish_run();
    end

    // next cycle's inputs
    if (rst_request > 0) begin
      rst_left = rst_request;
      rst_request = 0;
    end
    if (rst_left > 0) begin
      rst_n <= 0;
      rst_left--;
    end else begin
      rst_n <= 1;
    end
    m_axi_aclken <= !m_axi_aclken;
    scan_mode <= cycle + 1 == capture_edge;
    drive_requests();

    // res_ready stalls of 1 to 24 cycles; no random draw while stalls are off
    for (int k = 0; k < 4; k++) begin
      if (stall_left[k] > 0) begin
        res_ready[k] <= 0;
        stall_left[k]--;
      end else if (stall_percent[k] != 0 && random_source::chance(stall_percent[k])) begin
        res_ready[k] <= 0;
        stall_left[k] = random_source::random_range(1, 24);
      end else begin
        res_ready[k] <= random_source::chance(ready_percent[k]);
      end
    end
  end

  function automatic string traffic_state();
    string text = "";
    for (int k = 0; k < 4; k++) begin
      text = {text, $sformatf("port %0d waiting %0d offered %0d in flight %0d ready %0d; ", k, pending[k].size(),
                              presented[k], expected[k].size(), req_ready[k])};
    end
    text = {text, $sformatf("L2 bursts %0d, arvalid %0d, outstanding ids %b", l2.bursts.size(), m_axi_arvalid, outstanding_ids)};
    return text;
  endfunction

  function automatic bit idle();
    bit empty = (l2.bursts.size() == 0) && !m_axi_arvalid;
    for (int k = 0; k < 4; k++) if (pending[k].size() != 0 || expected[k].size() != 0 || presented[k]) empty = 0;
    return empty;
  endfunction

  task automatic drive_requests();
    bit start = 1;
    if (lockstep) begin
      for (int k = 0; k < 4; k++) if (presented[k] || pending[k].size() == 0) start = 0;
      if (start) start = random_source::chance(valid_percent[0]);
    end
    for (int k = 0; k < 4; k++) begin
      if (!presented[k] && pending[k].size() != 0 && (lockstep ? start : random_source::chance(valid_percent[k]))) begin
        quad_t quad = pending[k].pop_front();
        for (int l = 0; l < 4; l++) begin
          req_u[64*k + 16*l +: 16] <= quad.lane[l].u;
          req_v[64*k + 16*l +: 16] <= quad.lane[l].v;
          req_depth[128*k + 32*l +: 32] <= quad.lane[l].depth;
          req_light[24*k + 6*l +: 6] <= quad.lane[l].light;
        end
        req_tag[8*k +: 8] <= next_tag[k];
        presenting[k] = quad;
        presented[k] = 1;
      end
      req_valid[k] <= presented[k];
    end
  endtask

  function automatic void accept(input int k);
    entry_t entry;
    logic [27:0] value;
    entry.quad = presenting[k];
    entry.tag = req_tag[8*k +: 8];
    entry.accepted = cycle;
    entry.captured = capture_armed;
    if (capture_armed) begin
      if (capture_accepted >= 0 && capture_accepted != cycle) begin
        fail($sformatf("request port %0d accepted its capture quad in cycle %0d, the others in %0d", k, cycle, capture_accepted));
      end
      capture_accepted = cycle;
      capture_edge = cycle + CAPTURE_EDGE;
    end
    for (int l = 0; l < 4; l++) begin
      int light = int'(entry.quad.lane[l].light);
      entry.descriptor[l] = descriptor[light];
      entry.known[l] = descriptor_known[light];
      if (entry.known[l]) begin
        add_lines(entry.quad.lane[l], descriptor[light]);
        if (write_in_progress(light, value)) add_lines(entry.quad.lane[l], value);
      end else begin
        reads_unchecked = 1;
      end
    end
    expected[k].push_back(entry);
    next_tag[k] = next_tag[k] + 1;
    last_progress = cycle;
  endfunction

  function automatic void retire(input int k, input logic [31:0] visibility, input logic [7:0] tag);
    entry_t entry;
    int latency;
    if (expected[k].size() == 0) begin
      fail($sformatf("result port %0d returned tag %h with no quad outstanding", k, tag));
      return;
    end
    entry = expected[k].pop_front();
    latency = int'(cycle - entry.accepted);
    retired++;
    last_progress = cycle;
    if (tag != entry.tag) begin
      fail($sformatf("result port %0d returned tag %h, expected %h", k, tag, entry.tag));
    end else if (entry.captured) begin
      logic [31:0] expected_visibility;
      for (int l = 0; l < 4; l++) expected_visibility[8*l +: 8] = arithmetic::key_visibility(entry.quad.lane[l], entry.descriptor[l], 32'h0);
      if (entry.known != 4'hF) fail($sformatf("result port %0d tag %h: capture quad sent with a descriptor not written", k, tag));
      if (visibility != expected_visibility) begin
        fail($sformatf("result port %0d tag %h: visibility %h after a bank read in scan_mode, expected %h from texel key 0 (lanes %s)",
                       k, tag, visibility, expected_visibility, describe(entry)));
      end
      captured_results++;
    end else if (!visibility_matches(entry, visibility, cycle)) begin
      fail($sformatf("result port %0d tag %h: visibility %h, expected %h (lanes %s)", k, tag, visibility, snapshot_visibility(entry), describe(entry)));
    end
    for (int l = 0; l < 4; l++) if (!entry.known[l]) unchecked_lanes++;
    if (entry.quad.hit) begin
      if (latency > LATENCY_LIMIT) begin
        fail($sformatf("hitting quad tag %h on port %0d took %0d cycles from port to port", tag, k, latency));
      end
      if (latency > worst_latency) worst_latency = latency;
      if (hit_retired == 0) hit_first = cycle;
      hit_last = cycle;
      hit_retired++;
    end
  endfunction

  // every read must be for a line some quad needs, at most once while the line can still be in its set
  function automatic void check_read_request();
    logic [39:0] offset = m_axi_araddr - atlas_base;
    logic [17:0] line = 18'(offset >> 8);
    int set = int'(line[7:0]);
    if (m_axi_arlen != 8'd7 || m_axi_arsize != 3'b101 || m_axi_arburst != 2'b01 || m_axi_arcache != 4'b0011 || m_axi_arprot != 3'b000) begin
      fail($sformatf("AR attributes len %0d size %0d burst %0d cache %0d prot %0d", m_axi_arlen, m_axi_arsize, m_axi_arburst, m_axi_arcache, m_axi_arprot));
    end
    if (m_axi_araddr < atlas_base || offset >= 40'h400_0000 || offset[7:0] != 0) begin
      fail($sformatf("araddr %h is not a line of the atlas at %h", m_axi_araddr, atlas_base));
      return;
    end
    if (outstanding_ids[m_axi_arid]) fail($sformatf("ARID %0d reused while its burst is outstanding (line %h)", m_axi_arid, line));

    // a miss waits while its set is held for another line, up to the end of that line's readout
    for (int id = 0; id < 8; id++) begin
      if (outstanding_ids[id] && outstanding_line[id][7:0] == line[7:0] && outstanding_line[id] != line) begin
        fail($sformatf("L2 read of line %h while line %h of set %0d is outstanding as ID %0d", line, outstanding_line[id], set, id));
      end
    end
    if (cycle - set_end_cycle[set] < READOUT_CYCLES && set_end_line[set] != line) begin
      fail($sformatf("L2 read of line %h %0d cycles after the last beat of line %h of set %0d", line, cycle - set_end_cycle[set], set_end_line[set], set));
    end
    outstanding_ids[m_axi_arid] = 1;
    outstanding_line[m_axi_arid] = line;
    read_count++;
    if (line_reads.exists(line)) line_reads[line]++;
    else line_reads[line] = 1;
    if (!reads_unchecked && !needed_line.exists(line)) fail($sformatf("L2 read of line %h that no quad needs", line));
    if (set_line[set] == int'(line)) begin
      redundant_reads++;
      fail($sformatf("line %h read again from L2 although no other line used set %0d since", line, set));
    end
    set_line[set] = int'(line);
  endfunction

  // pclk side: pready must stay low from PCLK_RESET_LAG pclk edges after the clk side entered
  // reset; pready is sampled between edges, so the completing cycle is seen whichever way the
  // master's process and the design's registers are ordered at the edge

  always @(posedge pclk) begin
    if (clk_side_reset) pclk_reset_edges++;
    else pclk_reset_edges = 0;
    if (presetn) presetn_high_edges++;
    else presetn_high_edges = 0;
    if (!presetn) presetn_low_edges++;
    else presetn_low_edges = 0;
  end

  always @(negedge pclk) begin
    if (apb_pready && presetn_high_edges > 2) begin
      pready_lag = pclk_reset_edges;
      if (pclk_reset_edges > PCLK_RESET_LAG) fail($sformatf("pready high %0d pclk edges after the clk side entered reset", pclk_reset_edges));
    end
  end

  // presetn passes two synchronizer stages, so apb_prdata is 0 from the third pclk edge of the
  // reset until a transfer completes, and otherwise moves only with apb_pready
  always @(negedge pclk) begin
    if (presetn_low_edges >= 3) begin
      if (apb_prdata != '0) fail($sformatf("apb_prdata %h under presetn, expected 0", apb_prdata));
      prdata_reset_seen = 1;
    end else if (prdata_reset_seen && !apb_pready && apb_prdata != previous_prdata) begin
      fail($sformatf("apb_prdata moved from %h to %h without apb_pready", previous_prdata, apb_prdata));
    end
    previous_prdata = apb_prdata;
  end

  // sequence tasks

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_idle(input int limit);
    int waited = 0;
    @(posedge clk);
    while (!idle()) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("traffic did not drain: %s", traffic_state()));
        finish_run();
      end
    end
  endtask

  task automatic wait_accepted(input int limit);
    int waited = 0;
    bit empty = 0;
    while (!empty) begin
      @(posedge clk);
      empty = 1;
      for (int k = 0; k < 4; k++) if (pending[k].size() != 0 || presented[k]) empty = 0;
      waited++;
      if (waited > limit) begin
        fail($sformatf("quads were not accepted: %s", traffic_state()));
        finish_run();
      end
    end
  endtask

  task automatic reset_clk_domain(input int cycles);
    @(posedge clk);
    rst_request = cycles;
    @(posedge clk);
    while (rst_left > 0) @(posedge clk);
    @(posedge clk);
  endtask

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error);
    apb_outcome_t outcome;
    apb.transfer(write, address, wdata, rdata, error, outcome);
    if (outcome != APB_DONE) begin
      fail($sformatf("APB %s of %h did not complete (%s)", write ? "write" : "read", address, outcome.name()));
    end
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    bit error;
    apb_access(1, address, data, ignored, error);
    if (error) fail($sformatf("APB write of %h answered pslverr", address));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    apb_access(0, address, 32'h0, data, error);
    if (error) fail($sformatf("APB read of %h answered pslverr", address));
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value);
    logic [31:0] data;
    apb_read(address, data);
    if ((data & mask) != value) fail($sformatf("APB read of %h gave %h, expected %h under mask %h", address, data, value, mask));
  endtask

  // quads in flight from the start of a write may see its value
  function automatic int open_write(input int light, input logic [27:0] value);
    write_t record;
    record.light = light;
    record.value = value;
    record.started = cycle;
    record.ended = NEVER_ENDED;
    writes.push_back(record);
    for (int k = 0; k < 4; k++) begin
      foreach (expected[k][entry]) begin
        for (int l = 0; l < 4; l++) begin
          if (int'(expected[k][entry].quad.lane[l].light) == light) add_lines(expected[k][entry].quad.lane[l], value);
        end
      end
    end
    return writes.size() - 1;
  endfunction

  task automatic write_descriptor(input int light, input logic [27:0] value);
    int index;
    index = open_write(light, value);
    apb_write(ADDRESS_DESCRIPTOR + 12'(4 * light), {4'h0, value});
    writes[index].ended = cycle;
    descriptor[light] = value;
    descriptor_known[light] = 1;
  endtask

  task automatic set_atlas_base(input logic [39:0] base);
    apb_write(ADDRESS_BASE_LOW, {base[31:8], 8'h00});
    apb_write(ADDRESS_BASE_HIGH, {24'h0, base[39:32]});
    atlas_base = base;
  endtask

  task automatic wait_invalidate();
    logic [31:0] data;
    apb_read(ADDRESS_STATUS, data);
    for (int poll = 0; poll < 100 && data[0]; poll++) apb_read(ADDRESS_STATUS, data);
    if (data[0]) fail("STATUS.invalidate busy did not clear");
  endtask

  task automatic clear_lost();
    apb_write(ADDRESS_STATUS, 32'h2);
  endtask

  function automatic void send(input int k, input quad_t quad);
    pending[k].push_back(quad);
  endfunction

  function automatic void send_all(input quad_t quad);
    for (int k = 0; k < 4; k++) pending[k].push_back(quad);
  endfunction

  function automatic void set_ready(input int percent);
    for (int k = 0; k < 4; k++) ready_percent[k] = percent;
  endfunction

  function automatic void set_valid(input int percent);
    for (int k = 0; k < 4; k++) valid_percent[k] = percent;
  endfunction

  function automatic void set_l2(input int latency_min, input int latency_max, input int arready, input int rvalid);
    l2_latency_min = latency_min;
    l2_latency_max = latency_max;
    l2_arready_percent = arready;
    l2_rvalid_percent = rvalid;
  endfunction

  // test vectors from the reference model

  localparam int COMPARE_CASES = 3920;
  localparam int DEPTH_CASES = 34;
  localparam int QUAD_CASES = 320;

  logic [143:0] compare_cases [COMPARE_CASES];
  logic [447:0] depth_cases [DEPTH_CASES];
  logic [447:0] quad_cases [QUAD_CASES];
  logic [27:0]  case_descriptors [64];

  // the bench's arithmetic must agree with the reference model's vectors before any run
  task automatic check_vectors();
    int mismatches = 0;
    for (int index = 0; index < COMPARE_CASES; index++) compare_cases[index] = '1;
    for (int index = 0; index < DEPTH_CASES; index++) depth_cases[index] = '1;
    for (int index = 0; index < QUAD_CASES; index++) quad_cases[index] = '1;
    for (int index = 0; index < 64; index++) case_descriptors[index] = '1;
    $readmemh("tests/cases/compare_cases.hex", compare_cases);
    $readmemh("tests/cases/depth_cases.hex", depth_cases);
    $readmemh("tests/cases/quad_cases.hex", quad_cases);
    $readmemh("tests/cases/descriptors.hex", case_descriptors);
    foreach (compare_cases[index]) begin
      logic [143:0] line = compare_cases[index];
      logic [31:0] reference = arithmetic::reference_key(line[131:100], line[137:132]);
      logic [31:0] texel = arithmetic::ordered_key(line[99:68]);
      if (line == '1 || reference != line[67:36] || texel != line[35:4] || arithmetic::passes(line[142:140], reference, texel) != line[0]) begin
        if (mismatches < 5) fail($sformatf("compare case %0d disagrees with the bench arithmetic: %h", index, line));
        mismatches++;
      end
    end
    foreach (case_descriptors[index]) begin
      if (case_descriptors[index] == '1) begin
        fail($sformatf("descriptor case %0d missing", index));
        mismatches++;
      end
    end
    for (int index = 0; index < DEPTH_CASES + QUAD_CASES; index++) begin
      logic [447:0] bits = index < DEPTH_CASES ? depth_cases[index] : quad_cases[index - DEPTH_CASES];
      logic [31:0] visibility;
      quad_t quad = stimulus::case_quad(bits, visibility);
      for (int l = 0; l < 4; l++) begin
        logic [27:0] value = case_descriptors[quad.lane[l].light];
        if (bits == '1 || bits[112*l + 80 +: 32] != {4'h0, value} || arithmetic::lane_visibility(quad.lane[l], value) != visibility[8*l +: 8]) begin
          if (mismatches < 5) fail($sformatf("quad case %0d lane %0d disagrees with the bench arithmetic", index, l));
          mismatches++;
        end
      end
    end
    if (mismatches != 0) begin
      fail($sformatf("%0d reference vectors disagree with the bench arithmetic", mismatches));
      finish_run();
    end
  endtask

  // power-up and common set-up

  logic [39:0] default_base = 40'h12_3456_7800;

  // trst_n starts high for 1 ns: from a random start it may already be low at time 0, and the
  // simulator then sees no falling edge to clear the tap's asynchronous-reset flops
  task automatic power_up(input bit run_tck);
    trst_n = 1;
    presetn = 0;
    tck_running = 0;
    #1;
    trst_n = 0;
    #5;
    trst_n = 1;
    tck_running = run_tck;
    repeat (5) @(posedge pclk);
    presetn <= 1;
    while (rst_left > 0 || !rst_n) @(posedge clk);
    wait_cycles(8);
    $asserton(0, dut);
  endtask

  task automatic standard_start();
    set_l2(4, 40, 80, 85);
    l2_error = 0;
    atlas_base = default_base;
    power_up(1);
    set_atlas_base(default_base);
  endtask

  // atlas region sampled by all four ports: 32 by 32 texels at origin (40, 24), sixteen lines
  function automatic logic [27:0] region_descriptor(input int index);
    case (index)
      0: return arithmetic::make_descriptor(40, 24, 1, 0, 3);
      1: return arithmetic::make_descriptor(40, 24, 1, -3, 4);
      2: return arithmetic::make_descriptor(40, 24, 0, 2, 1);
      3: return arithmetic::make_descriptor(41, 24, 0, 0, 6);
      4: return arithmetic::make_descriptor(40, 25, 0, -1, 3);
      5: return arithmetic::make_descriptor(41, 25, 0, 5, 4);
      6: return arithmetic::make_descriptor(40, 24, 1, 0, 7);
      default: return arithmetic::make_descriptor(40, 24, 1, -32, 1);
    endcase
  endfunction

  task automatic region_descriptors();
    for (int index = 0; index < 8; index++) write_descriptor(0 + index, region_descriptor(index));
  endtask

  function automatic quad_t region_quad(input bit hit);
    quad_t quad;
    quad.hit = hit;
    for (int l = 0; l < 4; l++) begin
      int light = random_source::random_range(0, 7);
      if (!stimulus::hit_lane(l, light, descriptor[light], quad.lane[l])) fail($sformatf("no hitting footprint for light %0d", light));
    end
    return quad;
  endfunction

  task automatic warm_region();
    for (int row = 0; row < 4; row++) begin
      for (int column = 0; column < 4; column++) begin
        quad_t quad;
        quad.hit = 0;
        for (int l = 0; l < 4; l++) quad.lane[l] = stimulus::lane_at(0, descriptor[0], 8 * column + 2 * l, 8 * row + 3, 64, 64, random_source::random_float(0.1, 0.55));
        send_all(quad);
      end
    end
    wait_idle(20000);
  endtask

  // runs

  task automatic run_workload();
    int hit_quads = 600;
    int reads_before;
    standard_start();
    region_descriptors();
    clear_lost();
    warm_region();
    set_valid(100);
    set_ready(100);
    reads_before = read_count;
    hit_retired = 0;
    worst_latency = 0;
    for (int index = 0; index < hit_quads; index++) begin
      for (int k = 0; k < 4; k++) send(k, region_quad(1));
    end
    wait_idle(20000);
    if (read_count != reads_before) fail($sformatf("the hitting stream read %0d lines from L2", read_count - reads_before));
    if (hit_retired != 4 * hit_quads) fail($sformatf("%0d hitting quads retired, expected %0d", hit_retired, 4 * hit_quads));
    if (hit_last > hit_first) begin
      longint figure = 1000 * longint'(hit_retired - 1) / (hit_last - hit_first);
      $display("hitting stream: %0d quads in cycles %0d to %0d, worst latency %0d cycles", hit_retired, hit_first, hit_last, worst_latency);
      $display("FIGURE quads_per_kcycle %0d", figure);
      if (figure < 4000) fail($sformatf("throughput %0d quads per kcycle is below 4000", figure));
    end else begin
      fail("the hitting stream did not retire");
    end
  endtask

  // tiles of lights 8 to 11 are stacked vertically, so their lines share shared-cache sets 20 and 21
  function automatic logic [27:0] miss_descriptor(input int index);
    case (index)
      0: return arithmetic::make_descriptor(10, 0, 0, 0, 3);
      1: return arithmetic::make_descriptor(10, 16, 0, -2, 4);
      2: return arithmetic::make_descriptor(10, 32, 0, 1, 1);
      3: return arithmetic::make_descriptor(10, 48, 0, 0, 6);
      4: return arithmetic::make_descriptor(60, 60, 1, 0, 3);
      5: return arithmetic::make_descriptor(62, 60, 1, 3, 4);
      6: return arithmetic::make_descriptor(60, 62, 1, 0, 1);
      default: return arithmetic::make_descriptor(200, 30, 1, -4, 6);
    endcase
  endfunction

  task automatic miss_descriptors();
    for (int index = 0; index < 8; index++) write_descriptor(8 + index, miss_descriptor(index));
  endtask

  task automatic run_misses();
    int quads = 160;
    int lines;
    standard_start();
    miss_descriptors();
    clear_lost();
    set_l2(10, 60, 70, 90);
    lockstep = 1;
    set_valid(100);
    set_ready(100);
    for (int index = 0; index < quads; index++) send_all(stimulus::random_quad(8, 15));
    wait_idle(40000);
    lockstep = 0;
    lines = line_reads.num();
    $display("misses: %0d quads a port, %0d lines read from L2 in %0d bursts, %0d retired", quads, lines, read_count, retired);
    if (lines < 64) fail($sformatf("only %0d distinct lines were read, the run did not exercise evictions", lines));
  endtask

  task automatic run_backpressure();
    standard_start();
    miss_descriptors();
    region_descriptors();
    clear_lost();
    set_l2(2, 50, 50, 60);
    for (int k = 0; k < 4; k++) begin
      valid_percent[k] = random_source::random_range(40, 100);
      ready_percent[k] = random_source::random_range(20, 90);
    end
    for (int index = 0; index < 150; index++) begin
      for (int k = 0; k < 4; k++) send(k, random_source::chance(50) ? region_quad(0) : stimulus::random_quad(0, 15));
    end
    wait_idle(60000);

    // hitting quads at full rate against result stalls, so every result port fills up to its permit
    warm_region();
    set_valid(100);
    for (int k = 0; k < 4; k++) begin
      ready_percent[k] = random_source::random_range(60, 100);
      stall_percent[k] = 8;
    end
    for (int index = 0; index < 300; index++) begin
      for (int k = 0; k < 4; k++) send(k, region_quad(0));
    end
    wait_idle(60000);
    for (int k = 0; k < 4; k++) stall_percent[k] = 0;
    $display("backpressure: %0d quads retired, %0d L2 bursts, %0d lanes unchecked", retired, read_count, unchecked_lanes);
  endtask

  function automatic quad_t single_light_quad(input int light);
    quad_t quad;
    quad.hit = 0;
    for (int l = 0; l < 4; l++) begin
      quad.lane[l] = stimulus::random_lane(light, light);
      quad.lane[l].depth = random_source::random_float(0.1, 0.55);
    end
    return quad;
  endfunction

  function automatic logic [11:0] unmapped_address(input int index);
    case (index)
      0: return 12'h014;
      1: return 12'h018;
      2: return 12'h0F0;
      3: return 12'h0FC;
      4: return 12'h200;
      5: return 12'h400;
      6: return 12'h800;
      7: return 12'hFFC;
      8: return 12'h001;
      default: return 12'h102;
    endcase
  endfunction

  task automatic run_apb();
    logic [31:0] data;
    bit error;
    int reads_before;
    logic [17:0] probe_line;
    standard_start();

    // reset values and the register map
    wait_invalidate();
    apb_expect(ADDRESS_STATUS, 32'hFFFF_FFFF, 32'h2);
    apb_expect(ADDRESS_CTRL, 32'hFFFF_FFFF, 32'h0);
    apb_expect(ADDRESS_ID, 32'hFFFF_FFFF, ID_VALUE);
    apb_write(ADDRESS_BASE_LOW, 32'hFFFF_FFFF);
    apb_expect(ADDRESS_BASE_LOW, 32'hFFFF_FFFF, 32'hFFFF_FF00);
    apb_write(ADDRESS_BASE_HIGH, 32'h0000_00A5);
    apb_write(ADDRESS_BASE_HIGH, 32'hFFFF_FFA5);
    apb_expect(ADDRESS_BASE_HIGH, 32'hFFFF_FFFF, 32'h0000_00A5);
    apb_write(ADDRESS_DESCRIPTOR, 32'hFFFF_FFFF);
    apb_write(ADDRESS_DESCRIPTOR + 12'd4, 32'h0000_0000);
    apb_write(ADDRESS_DESCRIPTOR + 12'd252, 32'h0A5A_5A5A);
    apb_expect(ADDRESS_DESCRIPTOR, 32'hFFFF_FFFF, 32'h0FFF_FFFF);
    apb_expect(ADDRESS_DESCRIPTOR + 12'd4, 32'hFFFF_FFFF, 32'h0000_0000);
    apb_expect(ADDRESS_DESCRIPTOR + 12'd252, 32'hFFFF_FFFF, 32'h0A5A_5A5A);
    for (int index = 0; index < 10; index++) begin
      logic [11:0] address = unmapped_address(index);
      apb_access(1, address, 32'hFFFF_FFFF, data, error);
      if (!error) fail($sformatf("APB write of unmapped %h did not answer pslverr", address));
      apb_access(0, address, 32'h0, data, error);
      if (!error) fail($sformatf("APB read of unmapped %h did not answer pslverr", address));
    end
    apb_expect(ADDRESS_BASE_LOW, 32'hFFFF_FFFF, 32'hFFFF_FF00);
    apb_expect(ADDRESS_DESCRIPTOR + 12'd252, 32'hFFFF_FFFF, 32'h0A5A_5A5A);
    apb_expect(ADDRESS_ID, 32'hFFFF_FFFF, ID_VALUE);
    set_atlas_base(default_base);
    apb_expect(ADDRESS_BASE_LOW, 32'hFFFF_FFFF, {default_base[31:8], 8'h00});
    clear_lost();
    apb_expect(ADDRESS_STATUS, 32'hF, 32'h0);

    // broadcast: every lane copy of every slice answers with the written descriptor
    miss_descriptors();
    region_descriptors();
    for (int light = 8; light < 16; light++) begin
      apb_expect(ADDRESS_DESCRIPTOR + 12'(4 * light), 32'hFFFF_FFFF, {4'h0, descriptor[light]});
      send_all(single_light_quad(light));
    end
    wait_idle(20000);

    // descriptor writes while lookups use them
    set_l2(4, 30, 80, 80);
    for (int index = 0; index < 60; index++) for (int k = 0; k < 4; k++) send(k, stimulus::random_quad(8, 15));
    wait_cycles(20);
    write_descriptor(9, arithmetic::make_descriptor(12, 16, 1, 0, 6));
    write_descriptor(12, arithmetic::make_descriptor(61, 61, 0, -5, 3));
    write_descriptor(14, arithmetic::make_descriptor(60, 62, 2, 0, 7));
    wait_idle(30000);

    // invalidate during fills: the L2 holds its answers long enough for the write to land mid-fill
    set_l2(150, 200, 100, 100);
    probe_line = arithmetic::line_address(160, 3);
    if (!line_reads.exists(probe_line)) begin
      quad_t quad;
      quad.hit = 0;
      for (int l = 0; l < 4; l++) quad.lane[l] = stimulus::lane_at(8, descriptor[8], 2, 3, 0, 0, random_source::random_float(0.1, 0.55));
      send(0, quad);
      wait_idle(20000);
    end
    for (int index = 0; index < 30; index++) for (int k = 0; k < 4; k++) send(k, stimulus::random_quad(12, 15));
    wait_cycles(60);
    if (l2.bursts.size() == 0) fail("no fill was outstanding when the invalidate was written");
    forget_shared_cache();
    apb_write(ADDRESS_CTRL, 32'h1);
    apb_read(ADDRESS_STATUS, data);
    if (!data[0]) fail("STATUS shows no invalidate in progress while fills are outstanding");
    for (int poll = 0; poll < 100 && data[0]; poll++) apb_read(ADDRESS_STATUS, data);
    if (data[0]) fail("the invalidate did not finish");
    wait_idle(30000);

    // both levels were invalidated: a line held before must come from L2 again
    set_l2(4, 20, 90, 90);
    reads_before = line_reads[probe_line];
    begin
      quad_t quad;
      quad.hit = 0;
      for (int l = 0; l < 4; l++) quad.lane[l] = stimulus::lane_at(8, descriptor[8], 2, 3, 0, 0, random_source::random_float(0.1, 0.55));
      send_all(quad);
    end
    wait_idle(20000);
    if (line_reads[probe_line] != reads_before + 1) begin
      fail($sformatf("line %h was read %0d times after the invalidate, expected once", probe_line, line_reads[probe_line] - reads_before));
    end

    // an error response is flagged, and the data is used as returned
    l2_error = 1;
    for (int index = 0; index < 4; index++) for (int k = 0; k < 4; k++) send(k, stimulus::random_quad(8, 11));
    wait_idle(20000);
    l2_error = 0;
    apb_expect(ADDRESS_STATUS, 32'hF, 32'h8);
    apb_write(ADDRESS_STATUS, 32'h8);
    apb_expect(ADDRESS_STATUS, 32'hF, 32'h0);
    $display("apb: %0d APB transfers, %0d quads retired", apb.completions, retired);
  endtask

  task automatic run_reset_clk();
    int dropped_before;
    logic [27:0] old_value;
    logic [27:0] new_value;
    int write_cycles;
    int cut_count = 0;
    int error_count = 0;
    int new_count = 0;
    int late_error_count = 0;
    int early_cycles;
    standard_start();
    miss_descriptors();
    clear_lost();

    // rst_n alone with bursts outstanding, and an access on every port in the first cycle after it
    set_l2(60, 120, 100, 100);
    for (int index = 0; index < 40; index++) send_all(stimulus::random_quad(8, 15));
    wait_cycles(150);
    if (l2.bursts.size() == 0) fail("no burst was outstanding when rst_n asserted");
    dropped_before = l2.dropped;
    reset_clk_domain(RESET_CLK_CYCLES);
    if (l2.dropped == dropped_before) fail("the L2 dropped no burst at rst_n");
    set_l2(4, 40, 80, 85);
    wait_idle(40000);

    // the same lines after the reset
    miss_descriptors();
    for (int index = 0; index < 40; index++) send_all(stimulus::random_quad(8, 15));
    wait_idle(40000);

    // rst_n alone in each clk cycle of a descriptor write, from its setup phase to two pclk cycles
    // after its normal completion
    begin
      longint started;
      logic [31:0] data;
      bit error;
      apb_outcome_t outcome;
      old_value = arithmetic::make_descriptor(3, 3, 0, 0, 0);
      write_descriptor(20, old_value);
      started = cycle;
      write_descriptor(21, arithmetic::make_descriptor(4, 4, 0, 0, 0));
      write_cycles = int'(cycle - started) + int'(20.0 / period_ns);

      // rst_n that reaches the clk side before the second pclk edge of the write, where the
      // access phase is first sampled, leaves the clk side nothing that it could execute
      early_cycles = int'(20.0 / period_ns) - RESET_LAG - 1;
      for (int offset = 0; offset <= write_cycles; offset++) begin
        bit requested = 0;
        bit done = 0;
        bit cut;
        bit unseen = 0;
        longint completed = 0;
        int completions = apb.completions;
        new_value = arithmetic::make_descriptor(5 + offset, 9, 1, 3, 7);
        fork
          begin
            apb.transfer(1, ADDRESS_DESCRIPTOR + 12'(4 * 20), {4'h0, new_value}, data, error, outcome);
            completed = cycle;
            done = 1;

            // the pclk side needs up to PCLK_RESET_LAG cycles to see the clk side in reset, so a
            // completion within them is not yet a cut one
            @(negedge pclk);
            unseen = !rst_n && pready_lag <= PCLK_RESET_LAG;
          end
          begin
            @(posedge pclk);
            repeat (offset) @(posedge clk);
            if (!done) begin
              rst_request = RESET_CLK_CYCLES;
              requested = 1;
            end
          end
        join
        while (rst_request > 0 || rst_left > 0 || !rst_n) @(posedge clk);
        cut = requested && rst_fall_cycle <= completed && !unseen;
        if (outcome != APB_DONE) fail($sformatf("APB write with rst_n at clk cycle %0d did not complete", offset));
        if (apb.completions != completions + 1) fail($sformatf("APB write with rst_n at clk cycle %0d completed %0d times", offset, apb.completions - completions));
        if (cut && !error) begin
          fail($sformatf("APB write cut by rst_n at clk cycle %0d completed without pslverr at cycle %0d (rst_n low in cycles %0d to %0d)",
                         offset, completed, rst_fall_cycle, rst_rise_cycle));
        end
        if (cut && completed < rst_rise_cycle) fail($sformatf("APB write cut at clk cycle %0d completed before the clk side left reset", offset));
        if (cut) cut_count++;
        wait_cycles(4);
        apb_read(ADDRESS_DESCRIPTOR + 12'(4 * 20), data);
        if (data[27:0] != old_value && data[27:0] != new_value) begin
          fail($sformatf("descriptor 20 reads %h after a cut write, neither %h nor %h", data, old_value, new_value));
        end else if (!error && data[27:0] != new_value) begin
          fail($sformatf("write completed without error at clk cycle %0d but descriptor 20 reads %h", offset, data));
        end else if (offset < early_cycles && data[27:0] != old_value) begin
          fail($sformatf("a write cut by rst_n at clk cycle %0d, before its access phase, was executed", offset));
        end
        if (error) error_count++;
        if (error && data[27:0] == new_value) late_error_count++;
        if (data[27:0] == new_value) new_count++;
        write_descriptor(20, old_value);
      end
      $display("rst_n in clk cycles 0 to %0d of a write: %0d cut, %0d with pslverr, %0d executed, %0d of them with pslverr",
               write_cycles, cut_count, error_count, new_count, late_error_count);
    end

    // an access that starts while the clk side is in reset waits and is executed after it
    begin
      logic [31:0] data;
      bit error;
      apb_outcome_t outcome;
      new_value = arithmetic::make_descriptor(6, 6, 2, -1, 3);
      @(posedge clk);
      rst_request = 2 * RESET_CLK_CYCLES;
      @(posedge clk);
      while (rst_n) @(posedge clk);
      repeat (PCLK_RESET_LAG + 1) @(posedge pclk);
      apb.transfer(1, ADDRESS_DESCRIPTOR + 12'(4 * 20), {4'h0, new_value}, data, error, outcome);
      if (outcome != APB_DONE || error) fail($sformatf("APB write started in rst_n: outcome %s pslverr %0d", outcome.name(), error));
      if (cycle < rst_rise_cycle || !rst_n) fail("APB write started in rst_n completed while the clk side was in reset");
      apb_expect(ADDRESS_DESCRIPTOR + 12'(4 * 20), 32'hFFFF_FFFF, {4'h0, new_value});
    end

    // a write that starts in the first pclk cycle after rst_n ends, read back
    begin
      logic [31:0] data;
      bit error;
      apb_outcome_t outcome;
      new_value = arithmetic::make_descriptor(7, 5, 1, 2, 2);
      @(posedge clk);
      rst_request = RESET_CLK_CYCLES;
      @(posedge clk);
      while (rst_n) @(posedge clk);
      while (!rst_n) @(posedge clk);
      apb.transfer(1, ADDRESS_DESCRIPTOR + 12'(4 * 20), {4'h0, new_value}, data, error, outcome);
      if (outcome != APB_DONE || error) fail($sformatf("APB write in the first pclk cycle after rst_n: outcome %s pslverr %0d", outcome.name(), error));
      apb.transfer(0, ADDRESS_DESCRIPTOR + 12'(4 * 20), 32'h0, data, error, outcome);
      if (outcome != APB_DONE || error || data != {4'h0, new_value}) begin
        fail($sformatf("APB read after a write in the first pclk cycle after rst_n: outcome %s pslverr %0d data %h, expected %h",
                       outcome.name(), error, data, {4'h0, new_value}));
      end
    end

    // lookups after the last reset
    clear_lost();
    miss_descriptors();
    for (int index = 0; index < 20; index++) send_all(stimulus::random_quad(8, 15));
    wait_idle(40000);
  endtask

  task automatic run_reset_apb();
    logic [31:0] data;
    bit error;
    apb_outcome_t outcome;
    logic [27:0] old_value;
    logic [27:0] new_value;
    logic [27:0] after;
    int light = 22;
    standard_start();
    miss_descriptors();
    clear_lost();
    old_value = arithmetic::make_descriptor(2, 2, 0, 0, 0);
    write_descriptor(light, old_value);
    set_l2(4, 40, 80, 85);
    set_valid(60);

    // presetn alone in each pclk cycle of a descriptor write, clk side busy meanwhile
    for (int offset = 0; offset < 6; offset++) begin
      bit reached;
      int cut_write;
      new_value = arithmetic::make_descriptor(30 + offset, 7, 1, -3, 7);
      for (int index = 0; index < 6; index++) for (int k = 0; k < 4; k++) send(k, stimulus::random_quad(8, 15));

      // the clk side may still finish a write cut by presetn, so quads in flight may see it
      cut_write = open_write(light, new_value);
      fork
        apb.transfer(1, ADDRESS_DESCRIPTOR + 12'(4 * light), {4'h0, new_value}, data, error, outcome);
        begin
          @(posedge pclk);
          repeat (offset) @(posedge pclk);
          reached = apb_psel && apb_penable;
          presetn <= 0;
        end
      join
      descriptor_known[light] = 0;
      if (outcome == APB_TIMED_OUT) fail($sformatf("APB write with presetn at pclk cycle %0d hung", offset));

      // the first access starts in the first cycle after presetn ends
      repeat (4) @(posedge pclk);
      fork
        begin
          @(posedge pclk);
          presetn <= 1;
        end
        apb_read(ADDRESS_DESCRIPTOR + 12'(4 * light), data);
      join
      after = data[27:0];
      writes[cut_write].ended = cycle;
      if (after != old_value && after != new_value) begin
        fail($sformatf("descriptor %0d reads %h after presetn at pclk cycle %0d, neither %h nor %h", light, after, offset, old_value, new_value));
      end else if (!reached && after != old_value) begin
        fail($sformatf("a write cut by presetn before its access phase was executed (pclk cycle %0d)", offset));
      end
      $display("presetn at pclk cycle %0d of a write: descriptor %s", offset, after == new_value ? "new" : "old");

      // every copy must hold the value read back, and no late write may follow
      descriptor[light] = after;
      descriptor_known[light] = 1;
      send_all(single_light_quad(light));
      wait_cycles(300);
      apb_expect(ADDRESS_DESCRIPTOR + 12'(4 * light), 32'hFFFF_FFFF, {4'h0, after});
      write_descriptor(light, old_value);
      apb_expect(ADDRESS_DESCRIPTOR + 12'(4 * light), 32'hFFFF_FFFF, {4'h0, old_value});
      apb_expect(ADDRESS_ID, 32'hFFFF_FFFF, ID_VALUE);
    end
    wait_idle(40000);
  endtask

  task automatic tap_expect_idcode(input string when);
    logic [127:0] captured;
    bit ignored;
    jtag.step(0, 0, ignored);
    jtag.shift_dr(128'h0, 32, captured);
    if (captured[31:0] != ID_VALUE) fail($sformatf("IDCODE %h %s", captured[31:0], when));
  endtask

  // light 16, free in every run, compares for equality with reference key 0 (depth FFFFFFFF), which
  // no atlas texel's key matches, so only a bank read replaced by cleared observation registers
  // passes. The quad first misses its line, then is sent again alone on all ports in lockstep.
  localparam int SCAN_LIGHT = 16;

  task automatic scan_read(input string when);
    logic [27:0] value = arithmetic::make_descriptor(72, 40, 0, 0, 2);
    int results_before = captured_results;
    quad_t quad;
    write_descriptor(SCAN_LIGHT, value);
    quad.hit = 0;
    for (int l = 0; l < 4; l++) begin
      quad.lane[l] = stimulus::lane_at(SCAN_LIGHT, value, 2 * (l % 2), 2 * (l / 2), 128, 128, 32'hFFFF_FFFF);
    end
    send_all(quad);
    wait_idle(20000);

    quad.hit = 1;
    lockstep = 1;
    capture_accepted = -1;
    capture_armed = 1;
    send_all(quad);
    wait_accepted(100);
    capture_armed = 0;
    lockstep = 0;
    wait_idle(20000);
    if (captured_results != results_before + 4) begin
      fail($sformatf("%0d results of the scan_mode read %s, expected 4", captured_results - results_before, when));
    end
  endtask

  task automatic run_reset_all();
    logic [31:0] data;
    set_l2(4, 40, 80, 85);
    l2_error = 0;
    atlas_base = default_base;

    // all resets together from the power-up state, each at its minimum length
    for (int k = 0; k < 4; k++) send(k, stimulus::random_quad(8, 15));
    fork
      power_up(1);
      begin
        @(posedge pclk);
        repeat (4) @(posedge pclk);
        apb_read(ADDRESS_ID, data);
        if (data != ID_VALUE) fail($sformatf("ID reads %h after the power-up reset", data));
      end
      begin
        #5;
        tap_expect_idcode("after the power-up reset");
      end
    join
    wait_idle(20000);
    set_atlas_base(default_base);
    miss_descriptors();
    clear_lost();
    for (int index = 0; index < 8; index++) send_all(stimulus::random_quad(8, 15));
    wait_idle(20000);

    // rst_n alone, quads waiting on every port
    for (int index = 0; index < 30; index++) send_all(stimulus::random_quad(8, 15));
    wait_cycles(40);
    reset_clk_domain(RESET_CLK_CYCLES);
    wait_idle(40000);
    apb_expect(ADDRESS_STATUS, 32'h2, 32'h2);
    miss_descriptors();
    clear_lost();
    for (int index = 0; index < 8; index++) send_all(stimulus::random_quad(8, 15));
    wait_idle(20000);

    // presetn alone with lookups running: the clk side keeps its state
    for (int index = 0; index < 30; index++) send_all(stimulus::random_quad(8, 15));
    @(posedge pclk);
    presetn <= 0;
    repeat (4) @(posedge pclk);
    fork
      begin
        @(posedge pclk);
        presetn <= 1;
      end
      apb_read(ADDRESS_ID, data);
    join
    if (data != ID_VALUE) fail($sformatf("ID reads %h in the first access after presetn", data));
    wait_idle(40000);
    apb_expect(ADDRESS_DESCRIPTOR + 12'(4 * 8), 32'hFFFF_FFFF, {4'h0, descriptor[8]});

    // trst_n alone with tck running, in the middle of a shift
    begin
      logic [127:0] captured;
      logic [3:0] instruction;
      jtag.shift_ir(IR_BYPASS, instruction);
      fork
        jtag.shift_dr(128'hFFFF, 16, captured);
        begin
          repeat (6) @(posedge tck);
          #3 trst_n = 0;
          #5 trst_n = 1;
        end
      join
      jtag.reset_logic();
      tap_expect_idcode("after trst_n alone");
    end

    // all together again, with an access on each port in the first cycle after
    for (int index = 0; index < 20; index++) send_all(stimulus::random_quad(8, 15));
    wait_cycles(30);
    @(posedge pclk);
    fork
      begin
        @(posedge clk);
        rst_request = RESET_CLK_CYCLES;
      end
      begin
        presetn <= 0;
        repeat (4) @(posedge pclk);
        fork
          begin
            @(posedge pclk);
            presetn <= 1;
          end
          apb_read(ADDRESS_ID, data);
        join
        if (data != ID_VALUE) fail($sformatf("ID reads %h after all resets", data));
      end
      begin
        @(negedge tck);
        trst_n = 0;
        #5 trst_n = 1;
        tap_expect_idcode("after all resets");
      end
    join
    wait_idle(40000);
    set_atlas_base(default_base);
    miss_descriptors();
    clear_lost();
    for (int index = 0; index < 8; index++) send_all(stimulus::random_quad(8, 15));
    wait_idle(20000);

    // scan_mode for the cycle of one bank read, first from the random start, then after that
    // capture and rst_n alone
    scan_read("from the random start");
    reset_clk_domain(RESET_CLK_CYCLES);
    wait_idle(40000);
    set_atlas_base(default_base);
    clear_lost();
    scan_read("after a capture and rst_n");
    $display("reset_all: %0d quads retired, %0d lanes checked for tag and order only", retired, unchecked_lanes);
  endtask

  task automatic read_mbist_status(output logic [94:0] status);
    logic [3:0] instruction;
    logic [127:0] captured;
    jtag.shift_ir(IR_MBIST_STATUS, instruction);
    jtag.shift_dr(128'h0, 95, captured);
    status = captured[94:0];
  endtask

  // +fail_bits=7,27 names the fail flags that the faulty macros of +sram_fault must set
  function automatic logic [88:0] expected_fail_bits();
    logic [88:0] bits = '0;
    string fault;
    string text;
    int value = -1;
    if (!$value$plusargs("sram_fault=%s", fault)) return bits;
    if (!$value$plusargs("fail_bits=%s", text)) begin
      fail("+sram_fault needs +fail_bits");
      return bits;
    end
    for (int index = 0; index <= text.len(); index++) begin
      byte character = index < text.len() ? text[index] : ",";
      if (character >= "0" && character <= "9") begin
        value = (value < 0 ? 0 : 10 * value) + int'(character - "0");
      end else if (character == "," && value >= 0 && value < 89) begin
        bits[value] = 1;
        value = -1;
      end else begin
        fail($sformatf("+fail_bits=%s is not a list of flag numbers 0 to 88", text));
        return bits;
      end
    end
    return bits;
  endfunction

  task automatic start_mbist(input logic [4:0] mask);
    logic [3:0] instruction;
    logic [127:0] captured;
    jtag.shift_ir(IR_MBIST_CTRL, instruction);
    jtag.shift_dr(128'(mask), 5, captured);
    forget_shared_cache();
  endtask

  // STATUS shows the test from its start, and the quads accepted before it drain first; from
  // then on no port moves until the test ends
  task automatic watch_mbist();
    logic [31:0] data;
    bit seen_running = 0;
    for (int poll = 0; poll < 300; poll++) begin
      apb_read(ADDRESS_STATUS, data);
      if (data[2] && !seen_running) begin
        seen_running = 1;
        running_window = 1;
      end
      if (seen_running && !data[2]) break;
    end
    if (seen_running && !quiet_window) fail("MBIST ended while quads accepted before it were still in flight");
    running_window = 0;
    quiet_window = 0;
    if (!seen_running) fail("STATUS never showed MBIST running");
    if (data[2]) fail("MBIST did not finish");
    for (int light = 0; light < 64; light++) descriptor_known[light] = 0;
  endtask

  function automatic void check_mbist_status(input string when, input logic [94:0] status, input bit busy,
                                             input logic [4:0] done, input logic [88:0] flags);
    $display("MBIST status %s: busy %0d done %b fail %h", when, status[0], status[5:1], status[94:6]);
    if (status[0] != busy) fail($sformatf("MBIST_STATUS busy %0d %s", status[0], when));
    if (status[5:1] != done) fail($sformatf("MBIST_STATUS done %b %s, expected %b", status[5:1], when, done));
    if (status[94:6] != flags) fail($sformatf("MBIST fail bits %h %s, expected %h", status[94:6], when, flags));
  endfunction

  task automatic expect_mbist_status(input string when, input bit busy, input logic [4:0] done, input logic [88:0] flags);
    logic [94:0] status;
    read_mbist_status(status);
    check_mbist_status(when, status, busy, done, flags);
  endtask

  task automatic run_mbist();
    logic [88:0] expected_fail;
    int reads_before;
    standard_start();
    miss_descriptors();
    clear_lost();
    expected_fail = expected_fail_bits();

    // quads and fills in flight when the start arrives
    set_l2(60, 100, 100, 100);
    for (int index = 0; index < 24; index++) send_all(stimulus::random_quad(8, 15));
    wait_accepted(20000);

    // a slice sends the misses of its next quad only after the lines of the held one are filled,
    // so the L2 can be empty for a while right after the last acceptance
    for (int waited = 0; waited < 400 && l2.bursts.size() == 0 && !m_axi_arvalid; waited++) @(posedge clk);
    if (l2.bursts.size() == 0 && !m_axi_arvalid) fail("no fill was in flight when MBIST started");
    reads_before = read_count;

    // the tap is still in Test-Logic-Reset from power-up, and the shift starts from Run-Test/Idle
    begin
      bit ignored;
      jtag.step(0, 0, ignored);
    end
    start_mbist(5'h1F);
    watch_mbist();
    wait_idle(20000);
    expect_mbist_status("after the test of all controllers", 0, 5'b11111, expected_fail);
    apb_expect(ADDRESS_STATUS, 32'h2, 32'h2);
    clear_lost();
    apb_expect(ADDRESS_STATUS, 32'h6, 32'h0);

    // tags of both levels were cleared: the same lines come from L2 again
    miss_descriptors();
    for (int index = 0; index < 24; index++) send_all(stimulus::random_quad(8, 15));
    set_l2(4, 40, 80, 85);
    wait_idle(40000);
    if (read_count == reads_before) fail("no line was read from L2 after MBIST");

    // the shared cache's controller alone, started while the L2 holds a fill, so the drain lasts
    // until the status read has seen the state published at the start: the top's done bit and
    // flags cleared, the slices' kept
    miss_descriptors();
    clear_lost();
    l2_hold = 1;
    for (int index = 0; index < 8; index++) send_all(stimulus::random_quad(8, 15));
    wait_accepted(20000);
    for (int waited = 0; waited < 400 && l2.bursts.size() == 0; waited++) @(posedge clk);
    if (l2.bursts.size() == 0) fail("no fill was held when the second test started");
    start_mbist(5'h10);
    fork
      watch_mbist();
      begin
        expect_mbist_status("while the shared cache's test waits for the drain", 1, 5'b01111, {9'h0, expected_fail[79:0]});
        if (l2.bursts.size() == 0) fail("the held fill was gone before the status read");
        l2_hold = 0;
      end
    join
    wait_idle(20000);
    expect_mbist_status("after the shared cache's test", 0, 5'b11111, expected_fail);
    apb_expect(ADDRESS_STATUS, 32'h6, 32'h2);
    clear_lost();
    run_mbist_in_sweep(expected_fail);
    run_status_copy(expected_fail);
  endtask

  // req_ready of every port falls for a test and rises again at its end
  task automatic time_test(input string when, output longint fall, output longint rise);
    int waited = 0;
    fall = 0;
    rise = 0;
    while (req_ready != 4'hF || waited == 0) begin
      @(posedge clk);
      waited++;
      if (waited > 2000) begin
        fail($sformatf("req_ready %b before the test %s", req_ready, when));
        return;
      end
    end
    while (req_ready == 4'hF) begin
      @(posedge clk);
      waited++;
      if (waited > 4000) begin
        fail($sformatf("req_ready did not fall for the test %s", when));
        return;
      end
    end
    fall = cycle;
    while (req_ready != 4'hF) begin
      @(posedge clk);
      waited++;
      if (waited > 12000) begin
        fail($sformatf("req_ready did not return after the test %s", when));
        return;
      end
    end
    rise = cycle;
  endtask

  // The drain waits for the tag sweep that follows rst_n, and what follows the drain is the same
  // as in a test started idle, whose drain ends 13 cycles after req_ready falls. A test started
  // in the sweep therefore cannot end sooner than 256 cycles after rst_n rises plus that part.
  task automatic run_mbist_in_sweep(input logic [88:0] expected_fail);
    logic [3:0] instruction;
    longint idle_fall;
    longint idle_rise;
    longint sweep_fall;
    longint sweep_rise;
    longint earliest;
    bit ignored;

    // the shared cache's controller alone, started idle
    fork
      start_mbist(5'h10);
      time_test("started idle", idle_fall, idle_rise);
    join

    // the same mask shifted in, tck stopped in Update-DR, released a few cycles after rst_n
    jtag.shift_ir(IR_MBIST_CTRL, instruction);
    jtag.step(1, 0, ignored);
    jtag.step(0, 0, ignored);
    jtag.step(0, 0, ignored);
    for (int i = 0; i < 5; i++) jtag.step(i == 4, i == 4, ignored);
    jtag.step(1, 0, ignored);
    tck_running = 0;
    @(negedge tck);
    jtag.set_pins(0, 0);
    reset_clk_domain(RESET_CLK_CYCLES);
    wait_cycles(8);
    tck_running = 1;
    fork
      begin
        jtag.step(0, 0, ignored);
        jtag.step(0, 0, ignored);
      end
      time_test("started in the tag sweep", sweep_fall, sweep_rise);
    join
    forget_shared_cache();

    earliest = rst_rise_cycle + 256 + (idle_rise - idle_fall) - 16;
    $display("MBIST started idle: req_ready low for %0d cycles; started in the sweep: req_ready fell %0d and rose %0d cycles after rst_n, earliest %0d",
             idle_rise - idle_fall, sweep_fall - rst_rise_cycle, sweep_rise - rst_rise_cycle, earliest - rst_rise_cycle);
    if (sweep_fall - rst_rise_cycle > 150) fail($sformatf("the test meant for the tag sweep started %0d cycles after rst_n", sweep_fall - rst_rise_cycle));
    if (sweep_rise < earliest) fail($sformatf("a test started in the tag sweep ended %0d cycles after rst_n, before the sweep could have ended", sweep_rise - rst_rise_cycle));
    expect_mbist_status("after the test started in the tag sweep", 0, 5'b10000, {expected_fail[88:80], 80'h0});
  endtask

  // all four req_ready as one, which a test lowers 3 cycles after its start and raises at its end
  int      ready_falls = 0;
  int      ready_rises = 0;
  realtime ready_fall_time = 0;
  realtime ready_rise_time = 0;
  bit      ready_previous = 0;

  always @(posedge clk) begin
    if (ready_previous && req_ready != 4'hF) begin
      ready_falls++;
      ready_fall_time = $realtime;
    end
    if (!ready_previous && req_ready == 4'hF) begin
      ready_rises++;
      ready_rise_time = $realtime;
    end
    ready_previous = req_ready == 4'hF;
  end

  task automatic wait_ready(input bit rise, input int count, input int limit, input string when);
    int waited = 0;
    while ((rise ? ready_rises : ready_falls) <= count) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("req_ready did not %s %s", rise ? "rise" : "fall", when));
        return;
      end
    end
  endtask

  function automatic int cycles_of(input realtime interval);
    return int'(interval / period_ns);
  endfunction

  function automatic logic [88:0] controller_flags(input logic [4:0] controllers, input logic [88:0] flags);
    logic [88:0] kept = '0;
    for (int c = 0; c < 4; c++) if (controllers[c]) kept[20*c +: 20] = flags[20*c +: 20];
    if (controllers[4]) kept[88:80] = flags[88:80];
    return kept;
  endfunction

  // from Run-Test/Idle to Exit1-DR with the mask shifted in
  task automatic shift_mask(input logic [4:0] mask, input bit load_instruction);
    logic [3:0] instruction;
    bit ignored;
    if (load_instruction) jtag.shift_ir(IR_MBIST_CTRL, instruction);
    jtag.step(1, 0, ignored);
    jtag.step(0, 0, ignored);
    jtag.step(0, 0, ignored);
    for (int i = 0; i < 5; i++) jtag.step(i == 4, mask[i], ignored);
    forget_shared_cache();
  endtask

  task automatic pass_update(output realtime update_time);
    bit ignored;
    jtag.step(1, 0, ignored);
    update_time = $realtime;
  endtask

  // Each step leaves the tck side's copy of the status behind the clk side in its own way, and
  // the status read that follows must show the clk side's status. The copy starts from the read
  // after the test in the tag sweep (done 10000), and each step ends with the status that the
  // next one must replace.
  task automatic run_status_copy(input logic [88:0] expected_fail);
    realtime latency;
    realtime length;
    status_with_tck_stopped(expected_fail);
    status_after_trst(expected_fail, latency, length);
    status_after_two_publishes(expected_fail, latency, length);
    status_after_core_reset();
    status_after_logic_reset(expected_fail);
  endtask

  // all five controllers start and end while tck is stopped low in Run-Test/Idle
  task automatic status_with_tck_stopped(input logic [88:0] expected_fail);
    realtime update_time;
    int falls = ready_falls;
    int rises = ready_rises;
    bit ignored;
    clear_lost();
    shift_mask(5'b11111, 1);
    pass_update(update_time);
    jtag.step(0, 0, ignored);
    tck_running = 0;
    @(negedge tck);
    jtag.set_pins(0, 0);
    watch_mbist();
    apb_expect(ADDRESS_STATUS, 32'hFFFF_FFFF, 32'h2);
    if (ready_falls == falls || ready_rises == rises) fail("req_ready did not fall and rise for the test with tck stopped");
    $display("MBIST with tck stopped: req_ready low for %0d cycles", cycles_of(ready_rise_time - ready_fall_time));

    // restart with three edges in Run-Test/Idle, the first from the pins set while stopped
    wait_cycles(300);
    tck_running = 1;
    jtag.step(0, 0, ignored);
    jtag.step(0, 0, ignored);
    expect_mbist_status("after a test with tck stopped", 0, 5'b11111, expected_fail);
  endtask

  // Controller 4 alone after the test of all five, with a trst_n pulse early in it. The read is
  // taken 1,000 cycles into the test, at the third edge of the data register scan. The test
  // also times a start from Update-DR to the fall of req_ready, and how long req_ready stays low.
  task automatic status_after_trst(input logic [88:0] expected_fail, output realtime latency, output realtime length);
    realtime update_time;
    realtime start_time;
    logic [3:0] instruction;
    logic [127:0] captured;
    int falls = ready_falls;
    int rises = ready_rises;
    bit ignored;
    clear_lost();
    shift_mask(5'b10000, 1);
    pass_update(update_time);
    jtag.step(0, 0, ignored);
    jtag.step(0, 0, ignored);
    @(negedge tck);
    #2 trst_n = 0;
    #8 trst_n = 1;
    $display("MBIST of controller 4: trst_n pulse of 8 ns %0d cycles after Update-DR", cycles_of($realtime - update_time));
    jtag.step(0, 0, ignored);
    jtag.shift_ir(IR_MBIST_STATUS, instruction);
    wait_ready(0, falls, 200, "for the test of controller 4");
    latency = ready_fall_time - update_time;
    start_time = ready_fall_time - 3 * period_ns;
    while ($realtime + 120.0 < start_time + 1000 * period_ns) jtag.step(0, 0, ignored);
    $display("MBIST of controller 4: status captured %0d cycles into the test", cycles_of($realtime + 120.0 - start_time));
    jtag.shift_dr(128'h0, 95, captured);
    check_mbist_status("in a test of controller 4 after trst_n", captured[94:0], 1, 5'b01111, controller_flags(5'b01111, expected_fail));

    wait_ready(1, rises, 6000, "at the end of the test of controller 4");
    length = ready_rise_time - ready_fall_time;
    $display("MBIST of controller 4: req_ready fell %0d cycles after Update-DR and stayed low for %0d cycles",
             cycles_of(latency), cycles_of(length));
  endtask

  // Test B (controllers 0, 3 and 4) is shifted in while test A (0 to 3) runs, and waits in
  // Pause-DR. Its Update-DR is placed from the timing of the test of controller 4, so that
  // idle it would lower req_ready 3 cycles after A raises it. B therefore starts as A ends, and
  // A's end and B's start are published a few cycles apart. A request that reaches the clk side
  // while A still runs is not taken, so the edge cannot go earlier. The last low phase of tck in
  // Pause-DR is stretched by up to 40 ns to place it.
  task automatic status_after_two_publishes(input logic [88:0] expected_fail, input realtime latency, input realtime length);
    realtime update_time;
    realtime target;
    realtime start_time;
    realtime end_time;
    int falls = ready_falls;
    int rises;
    bit ignored;
    clear_lost();
    shift_mask(5'b01111, 1);
    pass_update(update_time);
    jtag.step(0, 0, ignored);
    wait_ready(0, falls, 200, "for test A");
    falls = ready_falls;
    rises = ready_rises;
    target = ready_fall_time + length + 3 * period_ns - latency;

    shift_mask(5'b11001, 0);
    jtag.step(0, 0, ignored);
    while (target - $realtime > 120.0) jtag.step(0, 0, ignored);
    tck_running = 0;
    @(negedge tck);
    #(target - 60.0 - $realtime);
    jtag.set_pins(1, 0);
    tck_running = 1;
    pass_update(update_time);
    jtag.step(0, 0, ignored);

    wait_ready(1, rises, 400, "at the end of test A");
    end_time = ready_rise_time;
    wait_ready(0, falls, 60, "for test B at the end of test A");
    start_time = ready_fall_time - 3 * period_ns;
    rises = ready_rises;
    $display("MBIST test B: Update-DR %0d cycles before test A raised req_ready, which fell again %0d cycles later",
             cycles_of(end_time - update_time), cycles_of(ready_fall_time - end_time));

    // status register capture at the 13th edge of the read
    while ($realtime + 520.0 < start_time + 1600 * period_ns) jtag.step(0, 0, ignored);
    $display("MBIST test B: status captured %0d cycles into the test", cycles_of($realtime + 520.0 - start_time));
    expect_mbist_status("in test B started as test A ended", 1, 5'b00110, controller_flags(5'b00110, expected_fail));
    wait_ready(1, rises, 6000, "at the end of test B");
  endtask

  // rst_n with tck stopped low in Run-Test/Idle clears every result
  task automatic status_after_core_reset();
    int rises;
    bit ignored;
    tck_running = 0;
    @(negedge tck);
    jtag.set_pins(0, 0);
    rises = ready_rises;
    reset_clk_domain(RESET_CLK_CYCLES);
    wait_ready(1, rises, 2000, "after rst_n");
    wait_cycles(500);
    tck_running = 1;
    jtag.step(0, 0, ignored);
    jtag.step(0, 0, ignored);
    expect_mbist_status("after rst_n with tck stopped", 0, 5'b00000, 89'h0);
  endtask

  // Controller 0 starts and ends while tck runs with the TAP held in Test-Logic-Reset. The TAP
  // stays there for four more edges after req_ready rises, so that the end is published well
  // before it leaves.
  task automatic status_after_logic_reset(input logic [88:0] expected_fail);
    realtime update_time;
    int rises = ready_rises;
    bit ignored;
    clear_lost();
    shift_mask(5'b00001, 1);
    pass_update(update_time);
    repeat (5) jtag.step(1, 0, ignored);
    wait_ready(1, rises, 6000, "for the test run in Test-Logic-Reset");
    repeat (4) jtag.step(1, 0, ignored);
    jtag.step(0, 0, ignored);
    expect_mbist_status("after a test run in Test-Logic-Reset", 0, 5'b00001, controller_flags(5'b00001, expected_fail));
  endtask

  task automatic run_tap_reset();
    logic [3:0] instruction;
    logic [127:0] captured;
    logic [94:0] status;
    logic [31:0] data;
    standard_start_stopped_tck();

    // tck still stopped: lookups run and no test starts
    miss_descriptors();
    clear_lost();
    for (int index = 0; index < 30; index++) send_all(stimulus::random_quad(8, 15));
    for (int poll = 0; poll < 6; poll++) apb_expect(ADDRESS_STATUS, 32'h4, 32'h0);
    wait_idle(40000);

    // tck starts with tms high, so the tap is still in Test-Logic-Reset
    tck_running = 1;
    begin
      bit ignored;
      jtag.step(1, 0, ignored);
      jtag.step(0, 0, ignored);
    end
    tap_expect_idcode("after trst_n with tck stopped");
    jtag.shift_ir(IR_BYPASS, instruction);
    if (instruction[1:0] != 2'b01) fail($sformatf("IR captured %b, expected xx01", instruction));
    jtag.shift_dr(128'hB5, 8, captured);
    if (captured[7:0] != 8'h6A) fail($sformatf("BYPASS returned %h for b5, expected 6a", captured[7:0]));
    jtag.shift_ir(4'b0101, instruction);
    jtag.shift_dr(128'h3C, 8, captured);
    if (captured[7:0] != 8'h78) fail($sformatf("unused instruction returned %h for 3c, expected 78", captured[7:0]));
    jtag.shift_ir(IR_IDCODE, instruction);
    tap_expect_idcode("after IR load");
    read_mbist_status(status);
    if (status != '0) fail($sformatf("MBIST_STATUS %h after reset, expected all low", status));

    // trst_n alone restores IDCODE
    jtag.shift_ir(IR_BYPASS, instruction);
    @(negedge tck);
    trst_n = 0;
    #5 trst_n = 1;
    jtag.reset_logic();
    tap_expect_idcode("after trst_n with tck running");
    apb_expect(ADDRESS_STATUS, 32'h4, 32'h0);
  endtask

  task automatic standard_start_stopped_tck();
    set_l2(4, 40, 80, 85);
    l2_error = 0;
    atlas_base = default_base;
    power_up(0);
    set_atlas_base(default_base);
  endtask

  // fx 128 and fy 0 give taps 0 and 1 a weight of 32768 each and taps 2 and 3 none; the depth is
  // one of the two texels, so exactly one of taps 0 and 1 passes and W is 32768, the one sum at
  // which a rounding constant of 32767 gives 127 instead of 128
  function automatic lane_t rounding_lane(input int light, input logic [27:0] value);
    lane_t lane;
    for (int attempt = 0; attempt < 100; attempt++) begin
      int column = random_source::random_range(0, 14);
      int row = random_source::random_range(0, 15);
      int x = 16 * int'(value[7:0]) + column;
      int y = 16 * int'(value[15:8]) + row;
      logic [31:0] left = arithmetic::atlas_texel(x, y);
      logic [31:0] right = arithmetic::atlas_texel(x + 1, y);
      logic [31:0] low = arithmetic::ordered_key(left) < arithmetic::ordered_key(right) ? left : right;
      logic [31:0] high = low == left ? right : left;
      logic [31:0] depth;
      if (arithmetic::ordered_key(left) == arithmetic::ordered_key(right)) continue;
      case (value[27:25])
        3'd1, 3'd6: depth = low;
        default: depth = high;
      endcase
      lane = stimulus::lane_at(light, value, column, row, 128, 0, depth);
      break;
    end
    if (arithmetic::lane_visibility(lane, value) != 8'd128) begin
      fail($sformatf("rounding lane u %h v %h depth %h: the bench gives %0d, expected 128", lane.u, lane.v, lane.depth,
                     arithmetic::lane_visibility(lane, value)));
    end
    return lane;
  endfunction

  // fx and fy 0 put the whole weight on tap 0, and with equal and no bias the lane passes only
  // if the reference is exactly the texel, so every depth bit that differs turns 255 into 0; the
  // texel is the one of the lane's quarter of the tile whose low bits are the longest run of
  // ones (or of zeros), so both values of each low bit reach every lane of every port
  function automatic lane_t exact_lane(input int light, input int lane_index, input bit ones);
    logic [27:0] value = descriptor[light];
    int size = 16 << int'(value[18:16]);
    int best_run = -1;
    int best_column = 0;
    int best_row = 0;
    lane_t lane;
    for (int row = lane_index * size / 4; row < (lane_index + 1) * size / 4; row++) begin
      for (int column = 0; column < size; column++) begin
        logic [31:0] texel = arithmetic::atlas_texel(16 * int'(value[7:0]) + column, 16 * int'(value[15:8]) + row);
        int run = 0;
        while (run < 32 && texel[run] == ones) run++;
        if (run > best_run) begin
          best_run = run;
          best_column = column;
          best_row = row;
        end
      end
    end
    lane = stimulus::lane_at(light, value, best_column, best_row, 0, 0,
                             arithmetic::atlas_texel(16 * int'(value[7:0]) + best_column, 16 * int'(value[15:8]) + best_row));
    if (arithmetic::lane_visibility(lane, value) != 8'd255) fail($sformatf("exact lane of light %0d does not pass", light));
    return lane;
  endfunction

  task automatic run_depth();
    standard_start();
    for (int light = 0; light < 32; light++) write_descriptor(light, case_descriptors[light]);
    write_descriptor(40, arithmetic::make_descriptor(7, 50, 0, 0, 1));
    write_descriptor(41, arithmetic::make_descriptor(90, 3, 0, 0, 3));
    write_descriptor(42, arithmetic::make_descriptor(130, 201, 0, 0, 4));
    write_descriptor(43, arithmetic::make_descriptor(255, 255, 0, 0, 6));
    write_descriptor(44, arithmetic::make_descriptor(70, 140, 1, 0, 2));
    clear_lost();
    for (int index = 0; index < DEPTH_CASES; index++) begin
      logic [31:0] visibility;
      send(index % 4, stimulus::case_quad(depth_cases[index], visibility));
    end
    for (int index = 0; index < 8; index++) begin
      quad_t quad;
      quad.hit = 0;
      for (int l = 0; l < 4; l++) quad.lane[l] = rounding_lane(40 + (index + l) % 4, descriptor[40 + (index + l) % 4]);
      send(index % 4, quad);
    end
    for (int index = 0; index < 8; index++) begin
      quad_t quad;
      quad.hit = 0;
      for (int l = 0; l < 4; l++) quad.lane[l] = exact_lane(44, l, index < 4);
      send(index % 4, quad);
    end
    wait_idle(20000);
    $display("depth: %0d directed quads retired", retired);
  endtask

  task automatic run_random();
    int quads = 0;
    standard_start();
    for (int light = 0; light < 64; light++) write_descriptor(light, case_descriptors[light]);
    clear_lost();
    set_l2(2, 60, 60, 70);
    for (int k = 0; k < 4; k++) begin
      valid_percent[k] = random_source::random_range(50, 100);
      ready_percent[k] = random_source::random_range(40, 100);
    end
    for (int index = 0; index < QUAD_CASES; index++) begin
      logic [31:0] visibility;
      send(index % 4, stimulus::case_quad(quad_cases[index], visibility));
    end
    for (int index = 0; index < 60; index++) for (int k = 0; k < 4; k++) send(k, stimulus::random_quad(0, 63));
    wait_cycles(200);
    for (int index = 0; index < 4; index++) begin
      int light = random_source::random_range(0, 63);
      write_descriptor(light, arithmetic::make_descriptor(random_source::random_range(0, 255), random_source::random_range(0, 255), random_source::random_range(0, 7),
                                              random_source::random_range(-32, 31), random_source::random_range(0, 7)));
    end
    wait_idle(60000);
    $display("random: %0d quads retired, %0d L2 bursts", retired, read_count);
  endtask

  // tiles of 16 texels: lights 32 to 34 are stacked over atlas columns 64 to 79, so their lines
  // share shared-cache sets 8 and 9; light 35 uses sets 12 and 13, and light 36 is a tile of 128
  // texels over sets 64 to 79; lights 37 and 38 are tiles of 64 texels, 256 texels apart in x
  function automatic logic [27:0] protocol_descriptor(input int index);
    case (index)
      0: return arithmetic::make_descriptor(4, 0, 0, 0, 3);
      1: return arithmetic::make_descriptor(4, 2, 0, 1, 6);
      2: return arithmetic::make_descriptor(4, 4, 0, -1, 1);
      3: return arithmetic::make_descriptor(6, 0, 0, 0, 4);
      4: return arithmetic::make_descriptor(32, 32, 3, 2, 3);
      5: return arithmetic::make_descriptor(16, 20, 2, 0, 3);
      default: return arithmetic::make_descriptor(0, 20, 2, 1, 6);
    endcase
  endfunction

  // every lane's footprint lies in the line of tile texels 8 x column to 8 x column + 7 and
  // 8 x row to 8 x row + 7
  function automatic quad_t line_quad(input int light, input int column, input int row);
    quad_t quad;
    quad.hit = 0;
    for (int l = 0; l < 4; l++) begin
      quad.lane[l] = stimulus::lane_at(light, descriptor[light], 8 * column + 2 + (l & 1) * 2, 8 * row + 2 + (l >> 1) * 2,
                                       int'(random_source::random_below(256)), int'(random_source::random_below(256)),
                                       random_source::random_float(0.1, 0.55));
    end
    return quad;
  endfunction

  function automatic logic [17:0] quad_line(input int light, input int column, input int row);
    logic [27:0] value = descriptor[light];
    return arithmetic::line_address(16 * int'(value[7:0]) + 8 * column, 16 * int'(value[15:8]) + 8 * row);
  endfunction

  int reads_before [logic [17:0]];

  function automatic int reads_of(input logic [17:0] line);
    int count = line_reads.exists(line) ? line_reads[line] : 0;
    return count - (reads_before.exists(line) ? reads_before[line] : 0);
  endfunction

  task automatic wait_read(input logic [17:0] line, input int count, input string what);
    for (int waited = 0; reads_of(line) < count; waited++) begin
      @(posedge clk);
      if (waited > 2000) begin
        fail($sformatf("%s: line %h was not requested from L2", what, line));
        finish_run();
      end
    end
  endtask

  // every scenario starts with both cache levels empty and counts its own reads
  task automatic invalidate_all();
    wait_idle(20000);
    forget_shared_cache();
    apb_write(ADDRESS_CTRL, 32'h1);
    wait_invalidate();
    reads_before = line_reads;
  endtask

  task automatic release_beats(input int count);
    int target = beats_seen + count;
    l2_hold = 0;
    while (beats_seen < target) @(posedge clk);
    l2_hold = 1;
  endtask

  task automatic run_protocol();
    logic [17:0] first;
    logic [17:0] second;
    logic [17:0] third;
    int late = 0;
    standard_start();
    for (int index = 0; index < 7; index++) write_descriptor(32 + index, protocol_descriptor(index));
    clear_lost();
    set_l2(0, 0, 100, 100);

    // T1: slice 1 misses a line of slice 0 at every cycle from the burst's release on, so some
    // misses meet the line's readout; each is served from the shared cache without a second read
    for (int delay = 0; delay <= 40; delay++) begin
      int column = delay % 16;
      int row = delay / 16;
      first = quad_line(36, column, row);
      l2_hold = 1;
      send(0, line_quad(36, column, row));
      wait_read(first, 1, "T1");
      l2_hold = 0;
      wait_cycles(delay);
      send(1, line_quad(36, column, row));
      wait_idle(5000);
      if (reads_of(first) != 1) begin
        fail($sformatf("T1 delay %0d: line %h read %0d times from L2, expected once", delay, first, reads_of(first)));
      end
    end

    // T2: slices 0 and 1 miss two lines of set 8 in the same cycle; one waits for the set while
    // the other's burst is held after its first beat
    invalidate_all();
    first = quad_line(32, 0, 0);
    second = quad_line(33, 0, 0);
    l2_hold = 1;
    send(0, line_quad(32, 0, 0));
    send(1, line_quad(33, 0, 0));
    wait_cycles(300);
    if (reads_of(first) + reads_of(second) != 1) begin
      fail($sformatf("T2: lines %h and %h of one set read %0d and %0d times with the first burst held", first, second, reads_of(first), reads_of(second)));
    end
    release_beats(1);
    wait_cycles(200);
    if (reads_of(first) + reads_of(second) != 1) fail("T2: the second line of the set was read while the first was incomplete");
    l2_hold = 0;
    wait_idle(5000);
    if (reads_of(first) != 1 || reads_of(second) != 1) begin
      fail($sformatf("T2: lines %h and %h read %0d and %0d times, expected once each", first, second, reads_of(first), reads_of(second)));
    end

    // T2 with a hit: slice 3 leaves line first in set 8; while line third's readout runs, slice 0
    // hits first in the shared cache and slice 1 misses another line of set 8
    invalidate_all();
    first = quad_line(34, 0, 0);
    second = quad_line(32, 0, 1);
    third = quad_line(35, 0, 0);
    send(3, line_quad(34, 0, 0));
    wait_idle(5000);
    l2_hold = 1;
    send(2, line_quad(35, 0, 0));
    wait_read(third, 1, "T2 hit");
    l2_hold = 0;
    while (l2.bursts.size() != 0) @(posedge clk);
    send(0, line_quad(34, 0, 0));
    send(1, line_quad(32, 0, 1));
    wait_idle(5000);
    if (reads_of(first) != 1 || reads_of(second) != 1) begin
      fail($sformatf("T2 hit: lines %h and %h read %0d and %0d times, expected once each", first, second, reads_of(first), reads_of(second)));
    end

    // T3: slice 0 holds line first of set 8 and misses line second of the same set; slice 1's
    // miss for first waits for the set and then reads first from L2 again
    invalidate_all();
    first = quad_line(32, 1, 0);
    second = quad_line(33, 1, 0);
    send(0, line_quad(32, 1, 0));
    wait_idle(5000);
    l2_hold = 1;
    send(0, line_quad(33, 1, 0));
    wait_read(second, 1, "T3");
    send(1, line_quad(32, 1, 0));
    wait_cycles(300);
    if (reads_of(first) != 1) fail("T3: a line was read while another line of its set was outstanding");
    l2_hold = 0;
    wait_idle(5000);
    if (reads_of(first) != 2 || reads_of(second) != 1) begin
      fail($sformatf("T3: lines %h and %h read %0d and %0d times, expected 2 and 1", first, second, reads_of(first), reads_of(second)));
    end

    // T5: four bursts on four IDs whose beats alternate between IDs
    invalidate_all();
    begin
      int interleaved_before = interleaved_beats;
      l2_hold = 1;
      l2_interleave = 1;
      send(0, line_quad(32, 0, 0));
      send(1, line_quad(35, 0, 0));
      send(2, line_quad(34, 1, 1));
      send(3, line_quad(35, 1, 1));
      wait_read(quad_line(35, 1, 1), 1, "T5");
      wait_read(quad_line(34, 1, 1), 1, "T5");
      wait_read(quad_line(35, 0, 0), 1, "T5");
      wait_read(quad_line(32, 0, 0), 1, "T5");
      l2_hold = 0;
      wait_idle(5000);
      l2_interleave = 0;
      if (interleaved_beats - interleaved_before < 16) fail($sformatf("T5: only %0d beats interleaved", interleaved_beats - interleaved_before));
      late = interleaved_beats - interleaved_before;
    end

    // T6: slices 0 and 1 miss two lines of set 8 and slice 2 a line of set 12; slice 2's miss is
    // served while the second line of set 8 waits
    invalidate_all();
    first = quad_line(32, 0, 0);
    second = quad_line(33, 0, 0);
    third = quad_line(35, 0, 0);
    l2_hold = 1;
    send(0, line_quad(32, 0, 0));
    send(1, line_quad(33, 0, 0));
    wait_cycles(40);
    send(2, line_quad(35, 0, 0));
    wait_cycles(300);
    if (reads_of(third) != 1) fail("T6: a miss to a free set was not served while another slice waited on a busy set");
    if (reads_of(first) + reads_of(second) != 1) fail("T6: both lines of one set were read with the first burst held");
    l2_hold = 0;
    wait_idle(5000);
    if (reads_of(first) != 1 || reads_of(second) != 1) fail("T6: a line of the busy set was not read exactly once");

    // slot tags: light 37 fills the 64 slots of every slice in victim order with lines whose bit 5
    // is 1, then light 38 asks for the same lines with bit 5 clear in the same order, and light 37
    // again. Each line is compared while the slot of its twin, which is the next victim, still
    // holds the twin, so every slot's tag meets a line that differs from it in bit 5 alone,
    // with the bit set and clear
    for (int index = 0; index < 64; index++) begin
      if (quad_line(37, index % 8, index / 8) != (quad_line(38, index % 8, index / 8) | 18'h20)) fail("slot tags: the two lights' lines differ in more than line bit 5");
    end
    invalidate_all();
    set_l2(4, 20, 100, 100);
    for (int pass = 0; pass < 3; pass++) begin
      for (int index = 0; index < 64; index++) send_all(line_quad(pass == 1 ? 38 : 37, index % 8, index / 8));
      wait_idle(20000);
    end

    // a quad whose lanes miss four lines at once, then each of those lines alone after an
    // invalidate, so the fills of the second misses meet the miss entries of the first
    invalidate_all();
    begin
      quad_t quad;
      quad.hit = 0;
      for (int l = 0; l < 4; l++) begin
        quad.lane[l] = stimulus::lane_at(37, descriptor[37], 8 * l + 3, 59, int'(random_source::random_below(256)),
                                         int'(random_source::random_below(256)), random_source::random_float(0.1, 0.55));
      end
      send_all(quad);
    end
    wait_idle(5000);
    invalidate_all();
    for (int l = 3; l > 0; l--) begin
      for (int index = 0; index < 4; index++) send_all(line_quad(37, l, 7));
      wait_idle(5000);
    end

    $display("protocol: %0d quads retired, %0d L2 bursts, %0d beats interleaved in T5", retired, read_count, late);
  endtask

  // run selection and watchdog

  // a run may start from a random state (+verilator+rand+reset+2), in which the design's own
  // assertions are meaningless until the power-up reset has acted
  initial $assertoff(0, dut);

  initial begin
    errors = 0;
    retired = 0;
    unchecked_lanes = 0;
    read_count = 0;
    redundant_reads = 0;
    hit_retired = 0;
    lockstep = 0;
    running_window = 0;
    quiet_window = 0;
    reads_unchecked = 0;
    last_progress = 0;
    rst_rise_cycle = 0;
    rst_fall_cycle = 0;
    set_end_line = '{default: '0};
    pclk_reset_edges = 0;
    pready_lag = 0;
    presetn_high_edges = 0;
    clk_side_reset = 0;
    trst_n = 0;
    presetn = 0;
    l2_error = 0;
    l2_hold = 0;
    l2_interleave = 0;
    atlas_base = default_base;
    set_l2(4, 40, 80, 85);
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_source::seed_random(seed);
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    check_vectors();
    case (test_name)
      "workload": run_workload();
      "misses": run_misses();
      "backpressure": run_backpressure();
      "apb": run_apb();
      "reset_clk": run_reset_clk();
      "reset_apb": run_reset_apb();
      "reset_all": run_reset_all();
      "mbist": run_mbist();
      "tap_reset": run_tap_reset();
      "depth": run_depth();
      "random": run_random();
      "protocol": run_protocol();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_cycles(20);
    for (int k = 0; k < 4; k++) begin
      if (expected[k].size() != 0 || pending[k].size() != 0) fail($sformatf("port %0d ended with quads outstanding", k));
    end
    $display("%s: %0d quads retired, %0d L2 bursts, %0d cycles", test_name, retired, read_count, cycle);
    finish_run();
  end

  initial begin
    #200us;
    fail("watchdog: the run did not finish");
    finish_run();
  end

endmodule
