module ssu_slice_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import ssu_slice_ref_pkg::*;
  import ssu_slice_stimulus_pkg::*;

  localparam int FLAGS = 16 + LANES;
  localparam int PASSES = (QUAD_LANES + LANES - 1) / LANES;
  localparam int RESET_CYCLES = 64;
  // a hitting quad on the request pins in cycle p is in the request register in p + 1, and the result register,
  // which drives the result pins, may hold it 12 cycles later, so the bench asserts a result by cycle p + 13
  // with fewer lanes a quad holds the queue head for PASSES cycles and the next one waits behind it, so p is
  // the later of its own request cycle and the cycle in which the head was free for it
  localparam int LATENCY_LIMIT = 13;
  // 250 quads per thousand cycles for each lane
  localparam int THROUGHPUT_GOAL = 250 * LANES;
  localparam int HOLD_QUADS = 200;
  // a quad that reaches the request pins two or more cycles after a descriptor write must use the new word
  localparam int DESCRIPTOR_SETTLE = 2;
  // cfg_idle may lag a new request by the input register and its own output register
  localparam int IDLE_LAG = 3;
  localparam int READ_LATENCY = 4;
  localparam int READY_AFTER_RESET = 2;
  localparam int MAX_ERRORS = 10;
  localparam longint WATCHDOG_CYCLES = 120000;

  // clock
  real period_ns;
  logic clk = 1'b0;
  longint cycle = 0;

  initial begin
    real high_ns;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.727;
    end
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      #(period_ns - high_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // design under test
  logic rst_n = 1'b0;
  logic req_valid = 1'b0;
  logic req_ready;
  logic [63:0] req_u = '0;
  logic [63:0] req_v = '0;
  logic [127:0] req_depth = '0;
  logic [23:0] req_light = '0;
  logic [7:0] req_tag = '0;
  logic res_valid;
  logic res_ready = 1'b0;
  logic [31:0] res_vis;
  logic [7:0] res_tag;
  logic miss_valid;
  logic miss_ready = 1'b0;
  logic [17:0] miss_line;
  logic fill_valid = 1'b0;
  logic [17:0] fill_line = '0;
  logic [3:0] fill_beat = '0;
  logic [127:0] fill_data = '0;
  logic cfg_valid = 1'b0;
  logic cfg_write = 1'b0;
  logic [5:0] cfg_addr = '0;
  logic [27:0] cfg_wdata = '0;
  logic cfg_rvalid;
  logic [27:0] cfg_rdata;
  logic cfg_invalidate = 1'b0;
  logic cfg_busy;
  logic cfg_idle;
  logic bist_en = 1'b0;
  logic bist_ce = 1'b0;
  logic bist_we = 1'b0;
  logic [7:0] bist_addr = '0;
  logic bist_data = 1'b0;
  logic bist_cmp = 1'b0;
  logic bist_clear = 1'b0;
  logic [FLAGS-1:0] bist_fail;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  ssu_slice dut (
    .clk(clk),
    .rst_n(rst_n),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_u(req_u),
    .req_v(req_v),
    .req_depth(req_depth),
    .req_light(req_light),
    .req_tag(req_tag),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_vis(res_vis),
    .res_tag(res_tag),
    .miss_valid(miss_valid),
    .miss_ready(miss_ready),
    .miss_line(miss_line),
    .fill_valid(fill_valid),
    .fill_line(fill_line),
    .fill_beat(fill_beat),
    .fill_data(fill_data),
    .cfg_valid(cfg_valid),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rvalid(cfg_rvalid),
    .cfg_rdata(cfg_rdata),
    .cfg_invalidate(cfg_invalidate),
    .cfg_busy(cfg_busy),
    .cfg_idle(cfg_idle),
    .bist_en(bist_en),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_cmp(bist_cmp),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // stimulus source, reseeded by +seed
  ssu_slice_stimulus generator = new(1);

  // errors and the end of a run
  string test_name = "";
  int errors = 0;
  int results_checked = 0;
  int misses_seen = 0;
  int fills_done = 0;
  int reads_checked = 0;

  function automatic void fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  task automatic finish_run();
    errors += generator.problems;
    $display("%s: %0d results checked, %0d misses, %0d fills, %0d descriptor reads, %0d bank reads, %0d bank writes, %0d errors, %0d cycles",
             test_name, results_checked, misses_seen, fills_done, reads_checked, fakeram7_256x32_activity::reads,
             fakeram7_256x32_activity::writes, errors, cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // judged on the falling edge, so that no check of the same edge prints after the verdict
  always @(negedge clk) begin
    if (cycle >= WATCHDOG_CYCLES) begin
      fail("watchdog: the run did not end");
      finish_run();
    end
    if (errors + generator.problems >= MAX_ERRORS) begin
      finish_run();
    end
  end

  // scoreboard
  typedef struct packed {
    quad_t quad;
    logic [7:0] tag;
    int version;
    longint sent;
    longint start;
  } entry_t;

  typedef struct packed {
    logic [17:0] line;
    longint start;
  } fill_order_t;

  typedef struct packed {
    logic [1:0] kind;
    logic [5:0] address;
    logic [27:0] data;
  } command_t;

  localparam logic [1:0] COMMAND_WRITE = 2'd0;
  localparam logic [1:0] COMMAND_READ = 2'd1;
  localparam logic [1:0] COMMAND_INVALIDATE = 2'd2;

  typedef struct packed {
    longint issued;
    logic [27:0] data;
  } read_t;

  quad_t request_queue[$];
  entry_t outstanding[$];
  fill_order_t fill_orders[$];
  command_t commands[$];
  read_t reads[$];

  // descriptor versions as seen on the configuration pins
  logic [63:0][27:0] descriptor_history[$];
  longint descriptor_cycle[$];

  bit pending[logic [17:0]];
  int miss_count[logic [17:0]];

  // stimulus knobs
  int request_lag = 2;
  int request_gap = 0;
  int result_ready_percent = 100;
  int result_stall_percent = 0;
  int miss_ready_percent = 100;
  int fill_delay_min = 2;
  int fill_delay_max = 6;
  int fill_gap = 0;
  int command_gap = 0;

  // measurement
  logic request_timed = 1'b0;
  logic [7:0] next_tag = '0;
  bit measuring = 1'b0;
  bit checking = 1'b0;
  int reset_age = 0;
  int measured = 0;
  longint first_measured = 0;
  longint last_measured = 0;
  int latency_min = 1000;
  int latency_max = 0;
  longint head_free = 0;
  int misses_timed = 0;
  int busy_cycles = 0;
  longint release_cycle = 0;
  bit awaiting_ready = 1'b0;

  // functional bank reads since the slice was last empty, and what the retired quads account for
  longint unsigned functional_reads = 0;
  longint unsigned bank_reads_low = 0;
  longint unsigned bank_reads_high = 0;

  // ready histories, index 1 is the previous cycle
  logic request_ready_1 = 1'b0;
  logic request_ready_2 = 1'b0;
  logic result_ready_1 = 1'b0;
  logic result_ready_2 = 1'b0;
  logic miss_ready_1 = 1'b0;
  logic miss_ready_2 = 1'b0;

  // payload pins of the previous cycle
  bit payload_seen = 1'b0;
  logic [31:0] result_vis_1 = '0;
  logic [7:0] result_tag_1 = '0;
  logic [17:0] miss_line_1 = '0;
  logic [27:0] read_data_1 = '0;

  // reference
  function automatic logic [31:0] quad_visibility(input quad_t quad, input int version);
    logic [31:0] result;
    for (int lane = 0; lane < QUAD_LANES; lane++) begin
      result[8 * lane +: 8] = lane_visibility(quad.u[lane], quad.v[lane], quad.depth[lane],
                                              descriptor_history[version][quad.light[lane]]);
    end
    return result;
  endfunction

  // a lane whose taps in one line read another line's texels at the same places, as after a wrong victim
  function automatic logic [7:0] moved_visibility(input quad_t quad, input int lane, input logic [27:0] descriptor,
                                                  input logic [17:0] from_line, input logic [17:0] to_line);
    footprint_t area;
    logic [31:0] reference;
    logic [11:0] x;
    logic [11:0] y;
    longint unsigned weight_sum;
    longint unsigned rounded;
    area = footprint(quad.u[lane], quad.v[lane], descriptor);
    reference = reference_key(quad.depth[lane], bias(descriptor));
    weight_sum = 0;
    for (int tap = 0; tap < 4; tap++) begin
      x = tap_x(area, tap);
      y = tap_y(area, tap);
      if (line_of(x, y) == from_line) begin
        x = {to_line[8:0], x[2:0]};
        y = {to_line[17:9], y[2:0]};
      end
      if (passes(compare_function(descriptor), reference, ordered_key(atlas_texel(x, y)))) begin
        weight_sum += tap_weight(area, tap);
      end
    end
    rounded = (weight_sum * 255 + 32768) >> 16;
    return rounded[7:0];
  endfunction

  function automatic int version_for(input longint sent);
    for (int version = descriptor_history.size() - 1; version >= 0; version--) begin
      if (descriptor_cycle[version] + DESCRIPTOR_SETTLE <= sent) begin
        return version;
      end
    end
    return -1;
  endfunction

  function automatic int newest_version();
    return descriptor_history.size() - 1;
  endfunction

  function automatic bit line_needed(input logic [17:0] line);
    footprint_t area;
    foreach (outstanding[index]) begin
      for (int version = outstanding[index].version; version <= newest_version(); version++) begin
        if (version < 0 || version > outstanding[index].version + 64) begin
          continue;
        end
        for (int lane = 0; lane < QUAD_LANES; lane++) begin
          area = footprint(outstanding[index].quad.u[lane], outstanding[index].quad.v[lane],
                           descriptor_history[version][outstanding[index].quad.light[lane]]);
          for (int tap = 0; tap < 4; tap++) begin
            if (line_of(tap_x(area, tap), tap_y(area, tap)) == line) begin
              return 1'b1;
            end
          end
        end
      end
    end
    return 1'b0;
  endfunction

  function automatic void check_result(input longint now);
    entry_t entry;
    logic [31:0] expected;
    logic [31:0] candidate;
    bit matched;
    int latency;
    int reads;
    int reads_low;
    int reads_high;
    if (outstanding.size() == 0) begin
      fail($sformatf("result tag %0d with no quad outstanding", res_tag));
      return;
    end
    entry = outstanding.pop_front();
    results_checked++;
    if (res_tag != entry.tag) begin
      fail($sformatf("result tag %0d, expected %0d (results must leave in acceptance order)", res_tag, entry.tag));
      return;
    end
    if (entry.version < 0) begin
      fail($sformatf("quad tag %0d was sent before any descriptor write", entry.tag));
      return;
    end
    // a result that more than one descriptor version explains leaves the bank reads between their counts
    matched = 1'b0;
    reads_low = 0;
    reads_high = 0;
    expected = quad_visibility(entry.quad, entry.version);
    for (int version = entry.version; version <= newest_version() && version <= entry.version + 64; version++) begin
      candidate = quad_visibility(entry.quad, version);
      if (candidate == res_vis) begin
        reads = bank_reads(entry.quad, descriptor_history[version]);
        reads_low = matched && reads_low < reads ? reads_low : reads;
        reads_high = matched && reads_high > reads ? reads_high : reads;
        matched = 1'b1;
      end
    end
    if (!matched) begin
      reads_low = bank_reads(entry.quad, descriptor_history[entry.version]);
      reads_high = reads_low;
    end
    bank_reads_low += reads_low;
    bank_reads_high += reads_high;
    if (!matched) begin
      fail($sformatf("tag %0d visibility %08h, expected %08h (lights %0d %0d %0d %0d, u %04h %04h %04h %04h, v %04h %04h %04h %04h)",
                     entry.tag, res_vis, expected, entry.quad.light[0], entry.quad.light[1], entry.quad.light[2],
                     entry.quad.light[3], entry.quad.u[0], entry.quad.u[1], entry.quad.u[2], entry.quad.u[3],
                     entry.quad.v[0], entry.quad.v[1], entry.quad.v[2], entry.quad.v[3]));
    end
    if (entry.quad.timed) begin
      latency = int'(now - entry.start);
      if (latency > LATENCY_LIMIT) begin
        fail($sformatf("hitting quad tag %0d took %0d cycles to the result pins, limit %0d",
                       entry.tag, latency, LATENCY_LIMIT));
      end
      latency_min = latency < latency_min ? latency : latency_min;
      latency_max = latency > latency_max ? latency : latency_max;
      if (measured == 0) begin
        first_measured = now;
      end
      last_measured = now;
      measured++;
    end
  endfunction

  // pin monitor
  always @(posedge clk) begin
    entry_t entry;
    fill_order_t order;
    read_t read;
    logic [63:0][27:0] table_now;
    if (!rst_n) begin
      if (reset_age == 0) begin
        outstanding.delete();
        fill_orders.delete();
        pending.delete();
        reads.delete();
      end
      // the slice registers rst_n once more, so its outputs may still move in the first two cycles
      if (reset_age >= 2) begin
        checking = 1'b1;
        if (res_valid) begin
          fail("res_valid while rst_n is asserted");
        end
        if (miss_valid) begin
          fail("miss_valid while rst_n is asserted");
        end
        if (req_ready) begin
          fail("req_ready while rst_n is asserted");
        end
        if (cfg_rvalid) begin
          fail("cfg_rvalid while rst_n is asserted");
        end
      end
      reset_age++;
    end else begin
      if (reset_age > 0 && checking) begin
        release_cycle = cycle;
        awaiting_ready = 1'b1;
      end
      reset_age = 0;
    end

    if (rst_n && checking) begin
      // requests
      if (req_valid) begin
        entry.quad.u = req_u;
        entry.quad.v = req_v;
        entry.quad.depth = req_depth;
        entry.quad.light = req_light;
        entry.quad.timed = request_timed;
        entry.tag = req_tag;
        entry.sent = cycle;
        entry.start = cycle > head_free ? cycle : head_free;
        head_free = entry.start + PASSES;
        entry.version = version_for(cycle);
        outstanding.push_back(entry);
      end

      // results
      if (res_valid) begin
        if (!result_ready_2) begin
          fail("res_valid without res_ready two cycles before");
        end
        check_result(cycle);
      end

      // misses
      if (miss_valid) begin
        misses_seen++;
        if (!miss_ready_2) begin
          fail($sformatf("miss %05h without miss_ready two cycles before", miss_line));
        end
        if (pending.exists(miss_line)) begin
          fail($sformatf("second miss for line %05h while its fill is pending", miss_line));
        end
        if (!line_needed(miss_line)) begin
          fail($sformatf("miss for line %05h that no quad in flight needs", miss_line));
        end
        if (measuring) begin
          misses_timed++;
        end
        pending[miss_line] = 1'b1;
        if (miss_count.exists(miss_line)) begin
          miss_count[miss_line]++;
        end else begin
          miss_count[miss_line] = 1;
        end
        order.line = miss_line;
        order.start = cycle + generator.range(fill_delay_min, fill_delay_max);
        fill_orders.push_back(order);
      end

      // fills
      if (fill_valid && fill_beat == 4'd15) begin
        pending.delete(fill_line);
        fills_done++;
      end

      // configuration
      if (cfg_valid && cfg_write) begin
        table_now = descriptor_history.size() > 0 ? descriptor_history[newest_version()] : '0;
        table_now[cfg_addr] = cfg_wdata;
        descriptor_history.push_back(table_now);
        descriptor_cycle.push_back(cycle);
      end
      if (cfg_valid && !cfg_write) begin
        read.issued = cycle;
        read.data = descriptor_history.size() > 0 ? descriptor_history[newest_version()][cfg_addr] : '0;
        reads.push_back(read);
      end
      if (cfg_rvalid) begin
        if (reads.size() == 0) begin
          fail("cfg_rvalid without a descriptor read");
        end else begin
          read = reads.pop_front();
          reads_checked++;
          if (int'(cycle - read.issued) != READ_LATENCY) begin
            fail($sformatf("descriptor read answered after %0d cycles, expected %0d", cycle - read.issued, READ_LATENCY));
          end
          if (cfg_rdata != read.data) begin
            fail($sformatf("descriptor read %07h, expected %07h", cfg_rdata, read.data));
          end
        end
      end
      if (reads.size() > 0 && cycle - reads[0].issued > READ_LATENCY) begin
        fail("descriptor read never answered");
        void'(reads.pop_front());
      end
      if (cfg_busy) begin
        busy_cycles++;
      end

      // idle
      if (cfg_idle && outstanding.size() > 0 && outstanding[0].sent + IDLE_LAG <= cycle) begin
        fail($sformatf("cfg_idle with quad tag %0d in flight since cycle %0d", outstanding[0].tag, outstanding[0].sent));
      end

      // permit after reset
      if (awaiting_ready && req_ready) begin
        awaiting_ready = 1'b0;
        if (cycle - release_cycle != READY_AFTER_RESET) begin
          fail($sformatf("req_ready rose %0d cycles after rst_n, expected %0d", cycle - release_cycle, READY_AFTER_RESET));
        end
      end

      // payloads hold their last values while their valid is low
      if (payload_seen) begin
        if (!res_valid && (res_vis != result_vis_1 || res_tag != result_tag_1)) begin
          fail($sformatf("res_vis or res_tag changed while res_valid is low (%08h %02h, before %08h %02h)",
                         res_vis, res_tag, result_vis_1, result_tag_1));
        end
        if (!miss_valid && miss_line != miss_line_1) begin
          fail($sformatf("miss_line changed while miss_valid is low (%05h, before %05h)", miss_line, miss_line_1));
        end
        if (!cfg_rvalid && cfg_rdata != read_data_1) begin
          fail($sformatf("cfg_rdata changed while cfg_rvalid is low (%07h, before %07h)", cfg_rdata, read_data_1));
        end
      end
    end

    payload_seen = rst_n && checking;
    result_vis_1 = res_vis;
    result_tag_1 = res_tag;
    miss_line_1 = miss_line;
    read_data_1 = cfg_rdata;

    request_ready_2 = request_ready_1;
    request_ready_1 = req_ready;
    result_ready_2 = result_ready_1;
    result_ready_1 = res_ready;
    miss_ready_2 = miss_ready_1;
    miss_ready_1 = miss_ready;
  end

  // bank activity, from the enabled cycles that the bank models count
  // The test bus reaches the collars through one boundary register, so the pins of the cycle before an edge
  // decide which side drives the macros at it. The counters move on the rising edge and are read on the falling one.
  logic test_en_1 = 1'b0;
  logic test_ce_1 = 1'b0;
  logic test_we_1 = 1'b0;
  logic collar_test = 1'b0;
  logic collar_ce = 1'b0;
  logic collar_we = 1'b0;
  longint unsigned bank_reads_seen = 0;
  longint unsigned bank_writes_seen = 0;

  always @(posedge clk) begin
    collar_test = test_en_1;
    collar_ce = test_ce_1;
    collar_we = test_we_1;
    test_en_1 = bist_en;
    test_ce_1 = bist_ce;
    test_we_1 = bist_we;
  end

  always @(negedge clk) begin
    longint unsigned bank_reads;
    longint unsigned bank_writes;
    int expected;
    string operation;
    string needed;
    bank_reads = fakeram7_256x32_activity::reads - bank_reads_seen;
    bank_writes = fakeram7_256x32_activity::writes - bank_writes_seen;
    bank_reads_seen = fakeram7_256x32_activity::reads;
    bank_writes_seen = fakeram7_256x32_activity::writes;
    if (checking) begin
      if (collar_test) begin
        expected = collar_ce ? 16 : 0;
        operation = collar_we ? "writes" : "reads";
        if (bank_reads + bank_writes != 64'(expected) || bank_writes != (collar_we ? 64'(expected) : 0)) begin
          fail($sformatf("%0d bank reads and %0d bank writes under bist_en, the test bus asked for %0d %s",
                         bank_reads, bank_writes, expected, operation));
        end
      end else begin
        if (bank_writes != 0 && bank_writes != 4) begin
          fail($sformatf("a fill beat wrote %0d banks, expected 4", bank_writes));
        end
        if (bank_writes != 0 && bank_reads != 0) begin
          fail($sformatf("%0d bank reads in a cycle with a fill beat to write", bank_reads));
        end
      end
    end

    // a bank is enabled only in cycles in which it is read, so once every quad has left, the reads match those
    // of the bank cycles that the retired quads needed
    if (!checking || !rst_n) begin
      functional_reads = 0;
      bank_reads_low = 0;
      bank_reads_high = 0;
    end else if (!collar_test) begin
      functional_reads += bank_reads;
      if (outstanding.size() == 0) begin
        if (functional_reads < bank_reads_low || functional_reads > bank_reads_high) begin
          needed = bank_reads_low == bank_reads_high ? $sformatf("%0d", bank_reads_low)
                                                     : $sformatf("%0d to %0d", bank_reads_low, bank_reads_high);
          fail($sformatf("%0d bank reads since the slice was last empty, the retired quads needed %s",
                         functional_reads, needed));
        end
        functional_reads = 0;
        bank_reads_low = 0;
        bank_reads_high = 0;
      end
    end
  end

  // request driver
  always @(negedge clk) begin
    quad_t quad;
    logic permit;
    permit = request_lag == 0 ? req_ready : (request_lag == 1 ? request_ready_1 : request_ready_2);
    req_valid = 1'b0;
    request_timed = 1'b0;
    req_u = {generator.word(), generator.word()};
    req_v = {generator.word(), generator.word()};
    req_depth = {generator.word(), generator.word(), generator.word(), generator.word()};
    req_light = 24'(generator.word());
    req_tag = 8'(generator.word());
    if (rst_n && permit && request_queue.size() > 0 && !generator.chance(request_gap)) begin
      quad = request_queue.pop_front();
      req_valid = 1'b1;
      req_u = quad.u;
      req_v = quad.v;
      req_depth = quad.depth;
      req_light = quad.light;
      req_tag = next_tag;
      request_timed = quad.timed;
      next_tag++;
    end
  end

  // receivers of results and misses
  int stall_left = 0;

  always @(negedge clk) begin
    if (stall_left > 0) begin
      res_ready = 1'b0;
      stall_left--;
    end else if (generator.chance(result_stall_percent)) begin
      res_ready = 1'b0;
      stall_left = generator.range(1, 24);
    end else begin
      res_ready = generator.chance(result_ready_percent);
    end
    miss_ready = generator.chance(miss_ready_percent);
  end

  // fill responder, one line at a time and in the order of the misses
  bit filling = 1'b0;
  logic [17:0] filling_line = '0;
  int filling_beat = 0;

  always @(negedge clk) begin
    fill_valid = 1'b0;
    fill_line = 18'(generator.word());
    fill_beat = 4'(generator.word());
    fill_data = {generator.word(), generator.word(), generator.word(), generator.word()};
    if (!rst_n) begin
      filling = 1'b0;
    end else begin
      if (!filling && fill_orders.size() > 0 && fill_orders[0].start <= cycle) begin
        filling = 1'b1;
        filling_line = fill_orders[0].line;
        filling_beat = 0;
        void'(fill_orders.pop_front());
      end
      if (filling && !generator.chance(fill_gap)) begin
        fill_valid = 1'b1;
        fill_line = filling_line;
        fill_beat = 4'(filling_beat);
        fill_data = fill_half_row(filling_line, 4'(filling_beat));
        filling_beat++;
        if (filling_beat == 16) begin
          filling = 1'b0;
        end
      end
    end
  end

  // configuration driver, with at least one idle cycle between commands
  logic cfg_last = 1'b0;

  always @(negedge clk) begin
    command_t command;
    cfg_last = cfg_valid | cfg_invalidate;
    cfg_valid = 1'b0;
    cfg_write = 1'b0;
    cfg_invalidate = 1'b0;
    cfg_addr = 6'(generator.word());
    cfg_wdata = 28'(generator.word());
    if (rst_n && commands.size() > 0 && !cfg_last && !generator.chance(command_gap)) begin
      command = commands.pop_front();
      cfg_addr = command.address;
      cfg_wdata = command.data;
      case (command.kind)
        COMMAND_WRITE: begin
          cfg_valid = 1'b1;
          cfg_write = 1'b1;
        end
        COMMAND_READ: begin
          cfg_valid = 1'b1;
        end
        default: begin
          cfg_invalidate = 1'b1;
        end
      endcase
    end
  end

  // vectors from the reference model
  logic [27:0] vector_descriptors[64];
  logic [447:0] quad_vectors[512];
  logic [447:0] depth_vectors[128];
  logic [143:0] compare_vectors[4096];
  int quad_vector_count = 0;
  int depth_vector_count = 0;

  task automatic load_vectors();
    logic [111:0] lane_bits;
    logic [143:0] line;
    logic [31:0] reference;
    logic [31:0] texel;
    int compare_count;
    int mismatches;
    for (int index = 0; index < 64; index++) begin
      vector_descriptors[index] = '1;
    end
    for (int index = 0; index < 512; index++) begin
      quad_vectors[index] = '1;
    end
    for (int index = 0; index < 128; index++) begin
      depth_vectors[index] = '1;
    end
    for (int index = 0; index < 4096; index++) begin
      compare_vectors[index] = '1;
    end
    $readmemh("tests/cases/descriptors.hex", vector_descriptors);
    $readmemh("tests/cases/quad_cases.hex", quad_vectors);
    $readmemh("tests/cases/depth_cases.hex", depth_vectors);
    $readmemh("tests/cases/compare_cases.hex", compare_vectors);
    if (vector_descriptors[63] == '1) begin
      fail("tests/cases/descriptors.hex holds fewer than 64 descriptors");
    end
    quad_vector_count = 0;
    while (quad_vector_count < 512 && quad_vectors[quad_vector_count] != '1) begin
      quad_vector_count++;
    end
    depth_vector_count = 0;
    while (depth_vector_count < 128 && depth_vectors[depth_vector_count] != '1) begin
      depth_vector_count++;
    end
    compare_count = 0;
    while (compare_count < 4096 && compare_vectors[compare_count] != '1) begin
      compare_count++;
    end
    if (quad_vector_count == 0 || depth_vector_count == 0 || compare_count == 0) begin
      fail("test vectors missing from tests/cases");
    end

    // the bench arithmetic must agree with the reference model on every vector
    mismatches = 0;
    for (int index = 0; index < quad_vector_count + depth_vector_count; index++) begin
      for (int lane = 0; lane < QUAD_LANES; lane++) begin
        lane_bits = index < quad_vector_count ? quad_vectors[index][112 * lane +: 112]
                                              : depth_vectors[index - quad_vector_count][112 * lane +: 112];
        if (lane_bits[111:80] != {4'd0, vector_descriptors[lane_bits[13:8]]}
            || lane_visibility(lane_bits[47:32], lane_bits[31:16], lane_bits[79:48], lane_bits[107:80]) != lane_bits[7:0]) begin
          mismatches++;
        end
      end
    end
    for (int index = 0; index < compare_count; index++) begin
      line = compare_vectors[index];
      reference = reference_key(line[131:100], int'(signed'(line[139:132])));
      texel = ordered_key(line[99:68]);
      if (reference != line[67:36] || texel != line[35:4]
          || {3'd0, passes(line[142:140], reference, texel)} != line[3:0] || line[143]) begin
        mismatches++;
      end
    end
    if (mismatches != 0) begin
      fail($sformatf("bench arithmetic differs from the reference vectors in %0d cases", mismatches));
    end
    $display("reference vectors: %0d quads, %0d depth quads, %0d compares agree with the bench arithmetic",
             quad_vector_count, depth_vector_count, compare_count);
  endtask

  // sequencing
  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic apply_reset();
    @(negedge clk);
    rst_n = 1'b0;
    request_queue.delete();
    commands.delete();
    wait_cycles(RESET_CYCLES);
    $asserton;
    rst_n = 1'b1;
  endtask

  task automatic wait_ready(input int limit);
    int waited;
    waited = 0;
    while (!req_ready) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("req_ready did not rise within %0d cycles", limit));
        return;
      end
    end
  endtask

  task automatic send(input quad_t quad);
    request_queue.push_back(quad);
  endtask

  task automatic write_descriptor(input int light, input logic [27:0] word);
    command_t command;
    command.kind = COMMAND_WRITE;
    command.address = 6'(light);
    command.data = word;
    commands.push_back(command);
    generator.descriptors[light] = word;
  endtask

  task automatic read_descriptor(input int light);
    command_t command;
    command.kind = COMMAND_READ;
    command.address = 6'(light);
    command.data = '0;
    commands.push_back(command);
  endtask

  task automatic invalidate();
    command_t command;
    command.kind = COMMAND_INVALIDATE;
    command.address = '0;
    command.data = '0;
    commands.push_back(command);
  endtask

  task automatic wait_commands();
    while (commands.size() > 0) begin
      @(negedge clk);
    end
    wait_cycles(DESCRIPTOR_SETTLE + 1);
  endtask

  task automatic write_table();
    for (int light = 0; light < 64; light++) begin
      write_descriptor(light, vector_descriptors[light]);
    end
    wait_commands();
  endtask

  task automatic wait_drain(input int limit);
    int waited;
    waited = 0;
    while (request_queue.size() > 0 || req_valid || outstanding.size() > 0 || commands.size() > 0 || cfg_busy) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%0d quads still outstanding after %0d cycles", outstanding.size() + request_queue.size(), limit));
        return;
      end
    end
    waited = 0;
    while (!cfg_idle) begin
      @(negedge clk);
      waited++;
      if (waited > 64) begin
        fail("cfg_idle stays low with nothing in flight");
        return;
      end
    end
  endtask

  task automatic quiet_knobs();
    request_lag = 2;
    request_gap = 0;
    result_ready_percent = 100;
    result_stall_percent = 0;
    miss_ready_percent = 100;
    fill_delay_min = 2;
    fill_delay_max = 6;
    fill_gap = 0;
    command_gap = 0;
  endtask

  task automatic busy_knobs();
    request_gap = generator.range(0, 40);
    result_ready_percent = generator.range(30, 100);
    result_stall_percent = generator.range(0, 5);
    miss_ready_percent = generator.range(30, 100);
    fill_delay_min = generator.range(0, 10);
    fill_delay_max = fill_delay_min + generator.range(0, 40);
    fill_gap = generator.range(0, 50);
    command_gap = generator.range(0, 80);
  endtask

  task automatic start_slice();
    apply_reset();
    wait_ready(32);
    write_table();
    generator.choose_hot_lights(12);
  endtask

  task automatic wait_for_fill(input int limit);
    int waited;
    waited = 0;
    while (!filling) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail("no fill started");
        return;
      end
    end
  endtask

  task automatic wait_sent();
    while (request_queue.size() > 0 || req_valid) begin
      @(negedge clk);
    end
  endtask

  task automatic invalidate_and_wait();
    int waited;
    int busy_before;
    busy_before = busy_cycles;
    invalidate();
    while (commands.size() > 0) begin
      @(negedge clk);
    end
    waited = 0;
    while (busy_cycles == busy_before) begin
      @(negedge clk);
      waited++;
      if (waited > 12) begin
        fail("cfg_busy did not rise after cfg_invalidate");
        return;
      end
    end
    waited = 0;
    while (cfg_busy) begin
      @(negedge clk);
      waited++;
      if (waited > 20000) begin
        fail("cfg_busy stays high");
        return;
      end
    end
  endtask

  task automatic expect_new_misses(input logic [17:0] lines[$], input int counts[$], input string reason);
    int missing;
    missing = 0;
    foreach (lines[index]) begin
      if (!miss_count.exists(lines[index]) || miss_count[lines[index]] <= counts[index]) begin
        missing++;
      end
    end
    if (missing != 0) begin
      fail($sformatf("%0d of %0d lines hit after %s", missing, lines.size(), reason));
    end
  endtask

  task automatic lines_of_quad(input quad_t quad, inout logic [17:0] lines[$], inout int counts[$]);
    footprint_t area;
    logic [17:0] line;
    bit known;
    for (int lane = 0; lane < QUAD_LANES; lane++) begin
      area = footprint(quad.u[lane], quad.v[lane], generator.descriptors[quad.light[lane]]);
      for (int tap = 0; tap < 4; tap++) begin
        line = line_of(tap_x(area, tap), tap_y(area, tap));
        known = 1'b0;
        foreach (lines[index]) begin
          known |= lines[index] == line;
        end
        if (!known) begin
          lines.push_back(line);
          counts.push_back(miss_count.exists(line) ? miss_count[line] : 0);
        end
      end
    end
  endtask

  // after an invalidate or a memory test the same quads must miss again
  task automatic check_lines_dropped(input quad_t probes[$], input string reason);
    logic [17:0] lines[$];
    int counts[$];
    foreach (probes[index]) begin
      lines_of_quad(probes[index], lines, counts);
    end
    foreach (probes[index]) begin
      send(probes[index]);
    end
    wait_drain(20000);
    expect_new_misses(lines, counts, reason);
  endtask

  // memory test
  task automatic march_operation(input int address, input bit write, input bit data);
    @(negedge clk);
    bist_ce = 1'b1;
    bist_we = write;
    bist_addr = 8'(address);
    bist_data = data;
    bist_cmp = !write;
  endtask

  task automatic march_element(input bit down, input int count, input bit first_write, input bit first_data,
                               input bit second_write, input bit second_data);
    int address;
    for (int step = 0; step < 256; step++) begin
      address = down ? 255 - step : step;
      march_operation(address, first_write, first_data);
      if (count > 1) begin
        march_operation(address, second_write, second_data);
      end
    end
  endtask

  task automatic run_march(input int faulty_flag);
    logic [FLAGS-1:0] expected;
    expected = '0;
    if (faulty_flag >= 0) begin
      expected[faulty_flag] = 1'b1;
    end
    wait_drain(20000);
    @(negedge clk);
    bist_en = 1'b1;
    bist_clear = 1'b1;
    wait_cycles(2);
    bist_clear = 1'b0;
    wait_cycles(4);
    if (bist_fail != '0) begin
      fail($sformatf("bist_fail %05h after bist_clear", bist_fail));
    end

    // march c-
    march_element(1'b0, 1, 1'b1, 1'b0, 1'b0, 1'b0);
    march_element(1'b0, 2, 1'b0, 1'b0, 1'b1, 1'b1);
    march_element(1'b0, 2, 1'b0, 1'b1, 1'b1, 1'b0);
    march_element(1'b1, 2, 1'b0, 1'b0, 1'b1, 1'b1);
    march_element(1'b1, 2, 1'b0, 1'b1, 1'b1, 1'b0);
    march_element(1'b0, 1, 1'b0, 1'b0, 1'b0, 1'b0);
    @(negedge clk);
    bist_ce = 1'b0;
    bist_we = 1'b0;
    bist_cmp = 1'b0;
    wait_cycles(8);
    if (bist_fail != expected) begin
      fail($sformatf("bist_fail %05h after march c-, expected %05h", bist_fail, expected));
    end
    @(negedge clk);
    bist_en = 1'b0;
    wait_cycles(8);
    if (bist_fail != expected) begin
      fail($sformatf("bist_fail %05h after bist_en fell, expected %05h", bist_fail, expected));
    end
    if (faulty_flag >= 0) begin
      @(negedge clk);
      bist_clear = 1'b1;
      @(negedge clk);
      bist_clear = 1'b0;
      wait_cycles(6);
      if (bist_fail != '0) begin
        fail($sformatf("bist_fail %05h after bist_clear", bist_fail));
      end
    end
    $display("march c- over %0d macros: bist_fail %05h", FLAGS, expected);
  endtask

  // every line of the hitting working set once
  task automatic warm_working_set();
    generator.choose_hot_lights(12);
    if (generator.hot_lights.size() < 12) begin
      fail("fewer than 12 lights for the hitting working set");
    end
    foreach (generator.hot_lights[index]) begin
      for (int column = 0; column < 2; column++) begin
        for (int row = 0; row < 2; row++) begin
          send(generator.line_quad(generator.hot_lights[index], column, row));
        end
      end
    end
    wait_drain(20000);
  endtask

  // runs
  task automatic run_workload();
    quad_t quad;
    int throughput;
    quiet_knobs();
    start_slice();
    warm_working_set();

    // hitting stream
    misses_timed = 0;
    measuring = 1'b1;
    for (int index = 0; index < 2000; index++) begin
      quad = generator.clean_quad();
      quad.timed = 1'b1;
      send(quad);
    end
    wait_drain(20000);
    measuring = 1'b0;
    if (misses_timed != 0) begin
      fail($sformatf("%0d misses in the hitting stream", misses_timed));
    end
    if (measured < 2 || last_measured == first_measured) begin
      fail("no throughput measured");
    end else begin
      throughput = int'((64'(measured) - 1) * 1000 / (last_measured - first_measured));
      $display("hitting quads: %0d, latency %0d to %0d cycles to the result pins",
               measured, latency_min, latency_max);
      $display("FIGURE quads_per_kcycle %0d", throughput);
      if (throughput < THROUGHPUT_GOAL) begin
        fail($sformatf("%0d quads per thousand cycles in the hitting stream, at least %0d expected", throughput,
                       THROUGHPUT_GOAL));
      end
    end
  endtask

  // hitting quads of visibility ffffffff and 00000000 in turn change every byte of res_vis at each result, and
  // the pin monitor checks that it holds in between; after each request the pins stay idle for 1 to 6 cycles
  task automatic run_hold();
    quad_t quad;
    quiet_knobs();
    start_slice();
    warm_working_set();
    misses_timed = 0;
    measuring = 1'b1;
    for (int index = 0; index < HOLD_QUADS; index++) begin
      quad = generator.solid_quad(index % 2 == 0);
      quad.timed = 1'b1;
      send(quad);
      wait_sent();
      wait_cycles(generator.range(1, 4));
    end
    wait_drain(20000);
    measuring = 1'b0;
    if (misses_timed != 0) begin
      fail($sformatf("%0d misses among the hitting quads", misses_timed));
    end
    if (measured != HOLD_QUADS) begin
      fail($sformatf("%0d of %0d hitting quads timed", measured, HOLD_QUADS));
    end
    $display("alternating visibility: %0d results, latency %0d to %0d cycles to the result pins", measured,
             latency_min, latency_max);
  endtask

  task automatic run_misses();
    int repeated;
    int lines;
    quad_t quad;
    quad_t first_set[$];
    quiet_knobs();
    fill_delay_min = 4;
    fill_delay_max = 30;
    fill_gap = 20;
    start_slice();

    // three 32x32 tiles hold 48 lines, so each line must miss exactly once
    miss_count.delete();
    for (int index = 0; index < 60; index++) begin
      quad = generator.uniform_quad(1, 3);
      first_set.push_back(quad);
      for (int copy = 0; copy < 1 + generator.below(4); copy++) begin
        send(quad);
      end
    end
    wait_drain(40000);
    repeated = 0;
    lines = 0;
    foreach (miss_count[line]) begin
      lines++;
      if (miss_count[line] != 1) begin
        repeated++;
      end
    end
    if (repeated != 0 || lines == 0) begin
      fail($sformatf("%0d of %0d lines missed more than once with fewer than 64 lines in use", repeated, lines));
    end
    $display("first set: %0d lines, each missed once", lines);

    // more than 64 lines: victims must never be lines in use
    for (int index = 0; index < 120; index++) begin
      quad = generator.uniform_quad(35, 5);
      send(quad);
      if (generator.below(4) == 0) begin
        send(quad);
      end
    end
    wait_drain(60000);
    lines = 0;
    foreach (miss_count[line]) begin
      lines++;
    end
    $display("after the pressure set: %0d distinct lines missed", lines);
    if (lines <= 64) begin
      fail("the pressure set did not exceed 64 lines");
    end

    // back to the first set, which was partly replaced
    foreach (first_set[index]) begin
      send(first_set[index]);
    end
    wait_drain(40000);
  endtask

  task automatic run_conflicts();
    quad_t quad;
    quiet_knobs();
    fill_delay_max = 12;
    start_slice();
    for (int kind = 0; kind < 9; kind++) begin
      for (int index = 0; index < 16; index++) begin
        quad = generator.structure_quad(kind, generator.below(64));
        send(quad);
        send(quad);
        if (index % 4 == 0) begin
          wait_drain(20000);
          send(quad);
        end
      end
      wait_drain(20000);
    end
    for (int index = 0; index < 24; index++) begin
      quad = generator.atlas_edge_quad();
      send(quad);
      send(quad);
    end
    wait_drain(20000);

    // tile corners of every size from the reference vectors
    for (int index = 0; index < quad_vector_count && index < 32; index++) begin
      send(generator.vector_quad(quad_vectors[index]));
    end
    wait_drain(40000);
  endtask

  task automatic run_backpressure();
    for (int lag = 0; lag < 3; lag++) begin
      quiet_knobs();
      if (lag == 0) begin
        start_slice();
      end
      request_lag = lag;
      request_gap = 10;
      result_ready_percent = 50 + 20 * lag;
      result_stall_percent = 3;
      miss_ready_percent = 60;
      fill_delay_min = 1;
      fill_delay_max = 40;
      fill_gap = 35;
      for (int index = 0; index < 130; index++) begin
        send(generator.mixed_quad());
      end
      wait_drain(40000);
    end
  endtask

  task automatic run_config();
    quad_t probes[$];
    quiet_knobs();
    start_slice();

    // read back every copy, then a read right behind a write of the same light
    for (int light = 0; light < 64; light++) begin
      read_descriptor(light);
    end
    wait_commands();
    for (int index = 0; index < 8; index++) begin
      write_descriptor(index, make_descriptor(generator.below(256), generator.below(256), generator.below(8), generator.range(-32, 31),
                                              generator.below(8)));
      read_descriptor(index);
    end
    wait_commands();
    wait_cycles(READ_LATENCY + 2);
    write_table();

    // descriptor writes under traffic
    result_ready_percent = 70;
    fill_delay_max = 20;
    for (int index = 0; index < 240; index++) begin
      send(index % 3 == 0 ? generator.clean_quad() : generator.uniform_quad(0, 8));
      if (index % 6 == 0) begin
        write_descriptor(generator.below(8), make_descriptor(16 + generator.below(16), 16 + generator.below(16),
                                                          generator.below(3), generator.range(-32, 31), generator.below(8)));
        if (generator.below(3) == 0) begin
          read_descriptor(generator.below(8));
        end
      end
      if (index % 40 == 0) begin
        wait_cycles(generator.below(30));
      end
    end
    wait_drain(40000);
    write_table();

    // invalidate with the slice idle
    probes.delete();
    for (int index = 0; index < 8; index++) begin
      probes.push_back(generator.uniform_quad(1, 4));
      send(probes[index]);
    end
    wait_drain(20000);
    invalidate_and_wait();
    check_lines_dropped(probes, "an invalidate");

    // invalidate during traffic
    for (int index = 0; index < 100; index++) begin
      send(generator.mixed_quad());
      if (index == 50) begin
        invalidate();
      end
    end
    wait_drain(40000);

    // invalidate while a line is being filled
    fill_delay_min = 30;
    fill_delay_max = 60;
    fill_gap = 50;
    probes.delete();
    for (int index = 0; index < 6; index++) begin
      probes.push_back(generator.uniform_quad(9, 3));
      send(probes[index]);
    end
    wait_sent();
    wait_for_fill(500);
    invalidate_and_wait();
    wait_drain(20000);
    fill_delay_min = 2;
    fill_delay_max = 6;
    fill_gap = 0;
    check_lines_dropped(probes, "an invalidate during fills");
  endtask

  // equal and notequal see a key that moved either way, less and gequal one that rose, greater and lequal one that fell
  localparam logic [2:0] FULL_RANGE_FUNCTIONS[8] = '{3'd2, 3'd5, 3'd1, 3'd6, 3'd4, 3'd3, 3'd2, 3'd5};

  task automatic run_depth();
    quad_t quad;
    footprint_t area;
    logic [31:0] texel;
    bit found;
    int light;
    int tap;
    quiet_knobs();
    start_slice();
    for (int pass = 0; pass < 2; pass++) begin
      for (int index = 0; index < depth_vector_count; index++) begin
        send(generator.vector_quad(depth_vectors[index]));
      end
      wait_drain(40000);
    end

    // weight sum of exactly one half
    for (int index = 0; index < 8; index++) begin
      quad = generator.half_weight_quad();
      if (quad_visibility(quad, newest_version()) != 32'h80808080) begin
        fail("half-weight quad not formed");
      end
      send(quad);
    end
    wait_drain(20000);

    // negative texels against references next to them
    for (int index = 0; index < 16; index++) begin
      quad = '0;
      for (int lane = 0; lane < QUAD_LANES; lane++) begin
        found = 1'b0;
        for (int attempt = 0; attempt < 400 && !found; attempt++) begin
          generator.random_lane(quad, lane, generator.below(64));
          area = footprint(quad.u[lane], quad.v[lane], generator.descriptors[quad.light[lane]]);
          for (int tap = 0; tap < 4 && !found; tap++) begin
            texel = atlas_texel(tap_x(area, tap), tap_y(area, tap));
            if (texel[31]) begin
              found = 1'b1;
              quad.depth[lane] = texel + 32'(generator.below(3)) - 32'd1;
            end
          end
        end
        if (!found) begin
          fail("no footprint with a negative texel found");
        end
      end
      send(quad);
    end
    wait_drain(20000);

    // full-range texels through the fill path and the banks, each lane's reference on one of its own texels
    // (the other zero for a zero) under a compare that tells a key one bit off
    invalidate_and_wait();
    atlas_content = CONTENT_FULL_RANGE;
    for (int index = 0; index < 8; index++) begin
      write_descriptor(index, make_descriptor(2 * index, 40 + 2 * generator.below(8), 0, 0, FULL_RANGE_FUNCTIONS[index]));
    end
    wait_commands();
    for (int index = 0; index < 128; index++) begin
      quad = '0;
      for (int lane = 0; lane < QUAD_LANES; lane++) begin
        light = generator.below(8);
        generator.place_lane(quad, lane, light, generator.range(-1, 15), generator.range(-1, 15), generator.range(64, 192),
                             generator.range(64, 192));
        area = footprint(quad.u[lane], quad.v[lane], generator.descriptors[light]);
        tap = generator.below(4);
        texel = atlas_texel(tap_x(area, tap), tap_y(area, tap));
        quad.depth[lane] = texel[30:0] == '0 ? {~texel[31], 31'd0} : texel;
      end
      send(quad);
    end
    wait_drain(20000);
    invalidate_and_wait();
    atlas_content = CONTENT_ATLAS;
  endtask

  // directed victim cases, on one light whose tile holds every line they use
  localparam int VICTIM_LIGHT = 63;
  localparam int HAZARD_DEPTHS = 10;

  function automatic logic [17:0] quad_line(input quad_t quad, input int lane);
    footprint_t area;
    area = footprint(quad.u[lane], quad.v[lane], generator.descriptors[quad.light[lane]]);
    return line_of(tap_x(area, 0), tap_y(area, 0));
  endfunction

  function automatic logic [17:0] tile_line(input int column, input int row);
    return quad_line(generator.line_quad(VICTIM_LIGHT, column, row), 0);
  endfunction

  // depths chosen so that the lanes on from_line give another visibility if any of to_lines is read in its place
  function automatic void separate_lines(inout quad_t quad, input logic [17:0] from_line, input logic [17:0] to_lines[$]);
    footprint_t area;
    logic [27:0] descriptor;
    bit uses_line;
    bit separated;
    for (int lane = 0; lane < QUAD_LANES; lane++) begin
      descriptor = generator.descriptors[quad.light[lane]];
      area = footprint(quad.u[lane], quad.v[lane], descriptor);
      uses_line = 1'b0;
      for (int tap = 0; tap < 4; tap++) begin
        uses_line |= line_of(tap_x(area, tap), tap_y(area, tap)) == from_line;
      end
      if (!uses_line) begin
        continue;
      end
      separated = 1'b0;
      for (int attempt = 0; attempt < 200 && !separated; attempt++) begin
        quad.depth[lane] = attempt < 4 ? atlas_texel(tap_x(area, attempt), tap_y(area, attempt)) : generator.random_depth();
        separated = 1'b1;
        foreach (to_lines[index]) begin
          if (moved_visibility(quad, lane, descriptor, from_line, to_lines[index])
              == lane_visibility(quad.u[lane], quad.v[lane], quad.depth[lane], descriptor)) begin
            separated = 1'b0;
          end
        end
      end
      if (!separated) begin
        fail($sformatf("no depth tells line %05h from the lines that may replace it", from_line));
      end
    end
  endfunction

  // after a reset the victims go round the slots from slot 0, so line (column, row) lands in slot 8 x row + column
  // and the next victim candidate is slot 0 again
  task automatic fill_every_slot();
    apply_reset();
    wait_ready(32);
    quiet_knobs();
    fill_delay_min = 0;
    fill_delay_max = 0;
    for (int row = 0; row < 8; row++) begin
      for (int column = 0; column < 8; column++) begin
        send(generator.line_quad(VICTIM_LIGHT, column, row));
      end
    end
    wait_drain(20000);
  endtask

  task automatic wait_fills(input int count, input int limit);
    int target;
    int waited;
    target = fills_done + count;
    waited = 0;
    while (fills_done < target && waited < limit) begin
      @(negedge clk);
      waited++;
    end
  endtask

  // a read waiting for stage 8 while the next pass allocates two lines, the second into the waiting read's slot,
  // and both fills land before the result port frees the read; the depth of the result path sets how many quads
  // it takes to leave the last one waiting, so every count up to HAZARD_DEPTHS is tried
  task automatic hazard_waiting_read(input int count);
    quad_t waiting;
    quad_t allocating;
    quad_t second;
    logic [17:0] replacements[$];
    fill_every_slot();
    waiting = generator.line_quad(VICTIM_LIGHT, 1, 0);
    allocating = generator.line_quad(VICTIM_LIGHT, 20, 20);
    second = generator.line_quad(VICTIM_LIGHT, 21, 20);
    // the upper half of each pass goes to the second line
    for (int lane = 0; lane < QUAD_LANES; lane++) begin
      if (lane % LANES >= LANES / 2) begin
        allocating.light[lane] = second.light[lane];
        allocating.u[lane] = second.u[lane];
        allocating.v[lane] = second.v[lane];
      end
    end
    replacements = {quad_line(allocating, 0), quad_line(allocating, LANES / 2)};
    separate_lines(waiting, quad_line(waiting, 0), replacements);

    result_ready_percent = 0;
    wait_cycles(4);
    for (int index = 0; index < count; index++) begin
      send(waiting);
    end
    send(allocating);
    wait_sent();
    wait_fills(2, 200);
    wait_cycles(8);
    result_ready_percent = 100;
    wait_drain(20000);
  endtask

  // a pass with lanes on a line in the victim candidate slot and lanes on a missing line
  task automatic victim_in_pass(input bit missing_first);
    quad_t quad;
    quad_t missing;
    logic [17:0] replacements[$];
    fill_every_slot();
    quad = generator.line_quad(VICTIM_LIGHT, 0, 0);
    missing = generator.line_quad(VICTIM_LIGHT, 24, 24);
    for (int lane = 0; lane < QUAD_LANES; lane++) begin
      if ((lane % LANES < LANES / 2) == missing_first) begin
        quad.light[lane] = missing.light[lane];
        quad.u[lane] = missing.u[lane];
        quad.v[lane] = missing.v[lane];
      end
    end
    replacements = {quad_line(missing, 0)};
    separate_lines(quad, tile_line(0, 0), replacements);
    send(quad);
    wait_drain(20000);
  endtask

  // each lane's footprint starts at texel -1, 0, 1 or 2 of the tile on either axis, so all taps stay in the corner
  // line and a bank is only ever shared, never in conflict; texel -1 clamps both taps of the axis to texel 0
  function automatic quad_t corner_quad(input bit clamped);
    quad_t quad;
    quad = '0;
    for (int lane = 0; lane < QUAD_LANES; lane++) begin
      generator.place_lane(quad, lane, VICTIM_LIGHT, clamped ? -1 : generator.range(-1, 2),
                           clamped ? -1 : generator.range(-1, 2), generator.range(128, 255), generator.range(128, 255));
    end
    quad.timed = 1'b1;
    return quad;
  endfunction

  task automatic run_hazard();
    quad_t quad;
    int stall_at;
    int expected_misses;
    int timed_before;
    quiet_knobs();
    start_slice();
    write_descriptor(VICTIM_LIGHT, make_descriptor(32, 32, 4, 0, 1));
    wait_commands();

    for (int count = 1; count <= HAZARD_DEPTHS; count++) begin
      hazard_waiting_read(count);
    end
    victim_in_pass(1'b0);
    victim_in_pass(1'b1);

    // lanes that share every bank entry are no conflict, so these quads keep the latency of a hitting quad
    fill_every_slot();
    for (int index = 0; index < 100; index++) begin
      quad = generator.line_quad(VICTIM_LIGHT, generator.below(8), generator.below(8));
      for (int lane = 1; lane < QUAD_LANES; lane++) begin
        quad.u[lane] = quad.u[0];
        quad.v[lane] = quad.v[0];
      end
      quad.timed = 1'b1;
      send(quad);
    end
    wait_drain(20000);
    if (measured < 100) begin
      fail($sformatf("%0d of 100 quads with shared entries timed", measured));
    end

    // taps of one lane and of different lanes on one texel at the tile corner; in the clamped quads all 16 taps
    // read one entry, so every tap pair shares it and no quad may take a second bank cycle
    timed_before = measured;
    for (int index = 0; index < 120; index++) begin
      send(corner_quad(index % 2 == 0));
    end
    wait_drain(20000);
    if (measured - timed_before != 120) begin
      fail($sformatf("%0d of 120 corner quads timed", measured - timed_before));
    end

    // a hitting stream with the result port stalled for 20 cycles
    misses_timed = 0;
    measuring = 1'b1;
    for (int index = 0; index < 200; index++) begin
      send(generator.line_quad(VICTIM_LIGHT, generator.below(8), generator.below(8)));
    end
    stall_at = results_checked + 60;
    while (results_checked < stall_at && outstanding.size() + request_queue.size() > 0) begin
      @(negedge clk);
    end
    stall_left = 20;
    wait_drain(20000);
    measuring = 1'b0;
    if (misses_timed != 0) begin
      fail($sformatf("%0d misses in a hitting stream", misses_timed));
    end

    // sixteen new lines in one quad with every slot valid
    quad = '0;
    for (int lane = 0; lane < QUAD_LANES; lane++) begin
      generator.place_lane(quad, lane, VICTIM_LIGHT, 8 * (10 + 2 * lane) + 7, 87, generator.range(16, 255),
                           generator.range(16, 255));
    end
    send(quad);
    send(quad);
    wait_drain(20000);
    // every reset starts from empty tags, so each line is missed once after it
    expected_misses = 64 * (HAZARD_DEPTHS + 3) + 2 * HAZARD_DEPTHS + 2 + 16;
    if (misses_seen != expected_misses) begin
      fail($sformatf("%0d misses in the run, expected %0d", misses_seen, expected_misses));
    end
  endtask

  task automatic run_reset();
    quad_t first;
    for (int round = 0; round < 4; round++) begin
      quiet_knobs();
      if (round == 0) begin
        start_slice();
      end
      result_ready_percent = 40 + 20 * round;
      fill_delay_max = 30;
      fill_gap = 20;
      request_lag = round % 3;
      for (int index = 0; index < 60; index++) begin
        send(generator.mixed_quad());
      end
      wait_cycles(generator.range(5, 250));
      if (round == 3) begin
        wait_for_fill(1000);
      end
      while (commands.size() > 0) begin
        @(negedge clk);
      end
      wait_cycles(3);
      apply_reset();

      // the first request goes out in the first cycle that req_ready allows
      request_lag = 0;
      first = generator.uniform_quad(0, 8);
      send(first);
      send(generator.clean_quad());
      wait_ready(32);
      for (int index = 0; index < 40; index++) begin
        send(generator.mixed_quad());
      end
      wait_drain(40000);
    end
  endtask

  task automatic run_mbist();
    int faulty_flag;
    quiet_knobs();
    start_slice();
    faulty_flag = -1;
    if ($test$plusargs("sram_fault=")) begin
      if (!$value$plusargs("fault_flag=%d", faulty_flag)) begin
        fail("+sram_fault needs +fault_flag to name the flag that must rise");
      end
    end

    // a faulty macro corrupts lookups, so traffic runs only around a clean test
    if (faulty_flag < 0) begin
      for (int index = 0; index < 20; index++) begin
        send(generator.uniform_quad(0, 8));
      end
      wait_drain(20000);
    end
    run_march(faulty_flag);
    if (faulty_flag < 0) begin
      write_table();
      for (int index = 0; index < 20; index++) begin
        send(generator.uniform_quad(0, 8));
      end
      wait_drain(20000);
    end
  endtask

  task automatic run_random();
    int reset_phase;
    int march_phase;
    quad_t probes[$];
    quiet_knobs();
    start_slice();
    reset_phase = generator.range(1, 6);
    march_phase = generator.range(1, 6);
    for (int phase = 0; phase < 8; phase++) begin
      busy_knobs();
      request_lag = generator.below(3);
      for (int index = 0; index < 70; index++) begin
        case (generator.below(12))
          0: send(generator.vector_quad(quad_vectors[generator.below(quad_vector_count)]));
          1: send(generator.vector_quad(depth_vectors[generator.below(depth_vector_count)]));
          default: send(generator.mixed_quad());
        endcase
        if (generator.below(20) == 0) begin
          write_descriptor(generator.below(64), make_descriptor(generator.below(256), generator.below(256), generator.below(8),
                                                             generator.range(-32, 31), generator.below(8)));
        end
        if (generator.below(25) == 0) begin
          read_descriptor(generator.below(64));
        end
        if (generator.below(150) == 0) begin
          invalidate();
        end
        if (generator.below(30) == 0) begin
          wait_cycles(generator.below(40));
        end
      end
      if (phase == reset_phase) begin
        wait_cycles(generator.range(0, 100));
        while (commands.size() > 0) begin
          @(negedge clk);
        end
        wait_cycles(3);
        apply_reset();
        wait_ready(32);
      end
      wait_drain(40000);
      if (phase == march_phase) begin
        quiet_knobs();
        write_table();
        probes.delete();
        for (int index = 0; index < 4; index++) begin
          probes.push_back(generator.uniform_quad(0, 8));
          send(probes[index]);
        end
        run_march(-1);
        write_table();
        check_lines_dropped(probes, "the memory test");
      end
    end
  endtask

  // the design's assertions are held off until the first reset has acted, so a random start state does not trip them
  initial begin
    $assertoff;
  end

  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    generator = new(seed);
    load_vectors();
    generator.descriptors = '0;
    for (int light = 0; light < 64; light++) begin
      generator.descriptors[light] = vector_descriptors[light];
    end
    case (test_name)
      "workload": run_workload();
      "misses": run_misses();
      "conflicts": run_conflicts();
      "backpressure": run_backpressure();
      "config": run_config();
      "depth": run_depth();
      "reset": run_reset();
      "mbist": run_mbist();
      "random": run_random();
      "hazard": run_hazard();
      "hold": run_hold();
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase
    if (test_name != "mbist" && results_checked == 0) begin
      fail("no result was checked");
    end
    wait_cycles(4);
    finish_run();
  end

endmodule
