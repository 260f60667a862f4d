`timescale 1ns/10ps
module ssu_slice_mbist_gate_tb;

  localparam int FLAGS = 20;
  localparam int RESET_CYCLES = 64;
  localparam int IDLE_TIMEOUT = 2000;
  localparam int RUN_TIMEOUT = 4000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = ~clk;

  // controller of the top, as placed in the channel south of the slice
  logic       start = 1'b0;
  logic       done;
  logic       controller_en;
  logic       controller_ce;
  logic       controller_we;
  logic [7:0] controller_addr;
  logic       controller_data;
  logic       controller_cmp;
  logic       controller_clear;

  ssu_mbist #(.DEPTH(256), .DRAIN(8)) u_mbist (
    .clk(clk),
    .rst_n(rst_n),
    .start(start),
    .done(done),
    .bist_en(controller_en),
    .bist_ce(controller_ce),
    .bist_we(controller_we),
    .bist_addr(controller_addr),
    .bist_data(controller_data),
    .bist_cmp(controller_cmp),
    .bist_clear(controller_clear)
  );

  // +flip_element=E inverts the expected bit of every read in element E on its way
  // to the slice, so that every collar must flag when it compares in that element
  int         flip_element = -1;
  logic [2:0] bus_element;

  always @(posedge clk) begin
    bus_element <= u_mbist.element;
  end

  // the bus reaches the slice pins a little after the edge, as an input delay, so the
  // sampling order of the controller's registers and the netlist's flops never matters
  wire       bist_en;
  wire       bist_ce;
  wire       bist_we;
  wire [7:0] bist_addr;
  wire       bist_data;
  wire       bist_cmp;
  wire       bist_clear;

  assign #0.1 bist_en = controller_en;
  assign #0.1 bist_ce = controller_ce;
  assign #0.1 bist_we = controller_we;
  assign #0.1 bist_addr = controller_addr;
  assign #0.1 bist_data = controller_data ^ (controller_cmp && bus_element == flip_element);
  assign #0.1 bist_cmp = controller_cmp;
  assign #0.1 bist_clear = controller_clear;

  // functional side parked as the top holds it during the test
  wire [FLAGS-1:0] bist_fail;
  wire             req_ready;
  wire             res_valid;
  wire [31:0]      res_vis;
  wire [7:0]       res_tag;
  wire             miss_valid;
  wire [17:0]      miss_line;
  wire             cfg_rvalid;
  wire [27:0]      cfg_rdata;
  wire             cfg_busy;
  wire             cfg_idle;
  wire [7:0]       scan_out;

  ssu_slice dut (
    .clk(clk),
    .rst_n(rst_n),
    .req_valid(1'b0),
    .req_ready(req_ready),
    .req_u(64'd0),
    .req_v(64'd0),
    .req_depth(128'd0),
    .req_light(24'd0),
    .req_tag(8'd0),
    .res_valid(res_valid),
    .res_ready(1'b1),
    .res_vis(res_vis),
    .res_tag(res_tag),
    .miss_valid(miss_valid),
    .miss_ready(1'b0),
    .miss_line(miss_line),
    .fill_valid(1'b0),
    .fill_line(18'd0),
    .fill_beat(4'd0),
    .fill_data(128'd0),
    .cfg_valid(1'b0),
    .cfg_write(1'b0),
    .cfg_addr(6'd0),
    .cfg_wdata(28'd0),
    .cfg_rvalid(cfg_rvalid),
    .cfg_rdata(cfg_rdata),
    .cfg_invalidate(1'b0),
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
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  // cycle count and first rise of every flag
  int cycle = 0;
  int first_rise [FLAGS];
  int unknown_cycles = 0;
  bit watching = 1'b0;

  initial begin
    for (int m = 0; m < FLAGS; m++) begin
      first_rise[m] = -1;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (watching) begin
      if ($isunknown(bist_fail)) begin
        unknown_cycles++;
      end
      for (int m = 0; m < FLAGS; m++) begin
        if (bist_fail[m] === 1'b1 && first_rise[m] < 0) begin
          first_rise[m] = cycle;
        end
      end
    end
  end

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("error: %s", message);
  endtask

  function automatic string macro_name(input int m);
    if (m < 16) begin
      return $sformatf("bank %0d", m);
    end
    return $sformatf("descriptor copy %0d", m - 16);
  endfunction

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic check_flags(input logic [FLAGS-1:0] expected, input string when);
    if ($isunknown(bist_fail)) begin
      fail($sformatf("bist_fail %05h is unknown %s", bist_fail, when));
    end else if (bist_fail !== expected) begin
      fail($sformatf("bist_fail %05h %s, expected %05h", bist_fail, when, expected));
    end
  endtask

  initial begin
    string fault;
    int fault_flag;
    logic [FLAGS-1:0] expected;
    int start_cycle;
    int done_cycle;
    int waited;
    int risen;
    int earliest;
    int latest;

    fault = "";
    void'($value$plusargs("sram_fault=%s", fault));
    fault_flag = -1;
    if ($value$plusargs("fault_flag=%d", fault_flag)) begin
      if (fault_flag < -1 || fault_flag >= FLAGS) begin
        fail($sformatf("+fault_flag=%0d is outside -1 to %0d", fault_flag, FLAGS - 1));
      end
    end else if (fault != "") begin
      fail("+sram_fault needs +fault_flag to name the flag that must rise");
    end
    expected = '0;
    if (fault_flag >= 0 && fault_flag < FLAGS) begin
      expected[fault_flag] = 1'b1;
    end
    if ($value$plusargs("flip_element=%d", flip_element)) begin
      if (flip_element < 1 || flip_element > 5) begin
        fail($sformatf("+flip_element=%0d is not a reading element (1 to 5)", flip_element));
      end
      if (fault != "" || fault_flag >= 0) begin
        fail("+flip_element runs without +sram_fault and +fault_flag");
      end
      expected = '1;
    end
    $display("fault \"%s\", flipped element %0d, expected bist_fail %05h", fault, flip_element, expected);

    // reset
    rst_n = 1'b0;
    wait_cycles(RESET_CYCLES);
    @(negedge clk);
    rst_n = 1'b1;

    // the top starts the controllers only once the slice is idle
    waited = 0;
    while (cfg_idle !== 1'b1 && waited < IDLE_TIMEOUT) begin
      @(posedge clk);
      waited++;
    end
    if (cfg_idle !== 1'b1) begin
      fail($sformatf("cfg_idle is %b %0d cycles after reset", cfg_idle, IDLE_TIMEOUT));
    end
    check_flags('0, "after reset");
    wait_cycles(2);

    // march c-
    @(negedge clk);
    start = 1'b1;
    start_cycle = cycle;
    watching = 1'b1;
    @(negedge clk);
    start = 1'b0;
    waited = 0;
    while (done !== 1'b1 && waited < RUN_TIMEOUT) begin
      @(posedge clk);
      waited++;
    end
    done_cycle = cycle;
    if (done !== 1'b1) begin
      fail($sformatf("controller not done %0d cycles after its start", RUN_TIMEOUT));
    end
    $display("march c- ran %0d cycles from start to done", done_cycle - start_cycle);

    // the sequencer captures the flags 3 cycles after done
    wait_cycles(3);
    check_flags(expected, "at capture");
    $display("bist_fail %05h at capture", bist_fail);

    // sticky after the collars return to the functional side
    wait_cycles(8);
    check_flags(expected, "after bist_en fell");

    // the slice clears its tags when bist_en falls and must come back idle
    waited = 0;
    while (cfg_idle !== 1'b1 && waited < IDLE_TIMEOUT) begin
      @(posedge clk);
      waited++;
    end
    if (cfg_idle !== 1'b1) begin
      fail($sformatf("cfg_idle is %b %0d cycles after the test", cfg_idle, IDLE_TIMEOUT));
    end
    watching = 1'b0;

    risen = 0;
    earliest = -1;
    latest = -1;
    for (int m = 0; m < FLAGS; m++) begin
      if (first_rise[m] >= 0) begin
        risen++;
        if (earliest < 0 || first_rise[m] < earliest) earliest = first_rise[m];
        if (first_rise[m] > latest) latest = first_rise[m];
      end
    end
    if (risen > 2) begin
      $display("%0d flags rose %0d to %0d cycles after start", risen, earliest - start_cycle, latest - start_cycle);
    end else begin
      for (int m = 0; m < FLAGS; m++) begin
        if (first_rise[m] >= 0) begin
          $display("flag %0d (%s) rose %0d cycles after start", m, macro_name(m), first_rise[m] - start_cycle);
        end
      end
    end
    if (unknown_cycles != 0) begin
      fail($sformatf("bist_fail unknown in %0d cycles of the test", unknown_cycles));
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
