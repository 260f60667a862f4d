`timescale 1ns/1ps
module gatun_ssu_mbist_gate_tb;

  localparam int FLAGS = 89;
  localparam int CONTROLLERS = 5;
  localparam int STATUS_BITS = 95;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [31:0] ID_VALUE = 32'h0A55_0001;
  localparam int RESET_CLK_CYCLES = 100;
  localparam int POLLS = 100;
  localparam realtime WATCHDOG = 200us;

  // clocks at their functional periods, offset so that edges of different domains rarely meet
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic tck = 1'b0;

  always begin
    #0.364 clk = 1'b1;
    #0.363 clk = 1'b0;
  end

  initial begin
    #1.1;
    forever #5 pclk = ~pclk;
  end

  initial begin
    #2.3;
    forever #20 tck = ~tck;
  end

  // an l2 clock edge ends every second clk cycle
  logic m_axi_aclken = 1'b0;

  always @(posedge clk) begin
    m_axi_aclken <= #0.1 ~m_axi_aclken;
  end

  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic trst_n = 1'b0;
  logic jtag_tms = 1'b1;
  logic jtag_tdi = 1'b0;

  wire        jtag_tdo;
  wire [3:0]  req_ready;
  wire [3:0]  res_valid;
  wire [127:0] res_vis;
  wire [31:0] res_tag;
  wire        m_axi_arvalid;
  wire [2:0]  m_axi_arid;
  wire [39:0] m_axi_araddr;
  wire [7:0]  m_axi_arlen;
  wire [2:0]  m_axi_arsize;
  wire [1:0]  m_axi_arburst;
  wire [3:0]  m_axi_arcache;
  wire [2:0]  m_axi_arprot;
  wire        m_axi_rready;
  wire [31:0] apb_prdata;
  wire        apb_pready;
  wire        apb_pslverr;
  wire [31:0] scan_out;

  // functional and scan inputs held quiet, test modes off
  gatun_ssu dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .tck(tck),
    .trst_n(trst_n),
    .req_valid(4'd0),
    .req_ready(req_ready),
    .req_u(256'd0),
    .req_v(256'd0),
    .req_depth(512'd0),
    .req_light(96'd0),
    .req_tag(32'd0),
    .res_valid(res_valid),
    .res_ready(4'hF),
    .res_vis(res_vis),
    .res_tag(res_tag),
    .m_axi_aclken(m_axi_aclken),
    .m_axi_arvalid(m_axi_arvalid),
    .m_axi_arready(1'b1),
    .m_axi_arid(m_axi_arid),
    .m_axi_araddr(m_axi_araddr),
    .m_axi_arlen(m_axi_arlen),
    .m_axi_arsize(m_axi_arsize),
    .m_axi_arburst(m_axi_arburst),
    .m_axi_arcache(m_axi_arcache),
    .m_axi_arprot(m_axi_arprot),
    .m_axi_rvalid(1'b0),
    .m_axi_rready(m_axi_rready),
    .m_axi_rid(3'd0),
    .m_axi_rdata(256'd0),
    .m_axi_rresp(2'd0),
    .m_axi_rlast(1'b0),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_paddr(12'd0),
    .apb_pwdata(32'd0),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .jtag_tms(jtag_tms),
    .jtag_tdi(jtag_tdi),
    .jtag_tdo(jtag_tdo),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(32'd0),
    .scan_out(scan_out)
  );

  int errors = 0;
  int unknown_tdo = 0;
  int clk_cycle = 0;

  always @(posedge clk) begin
    clk_cycle <= clk_cycle + 1;
  end

  function automatic void fail(input string message);
    errors++;
    $display("error: %s", message);
  endfunction

  function automatic string macro_name(input int index);
    if (index < 80) begin
      if (index % 20 < 16) begin
        return $sformatf("slice %0d bank %0d", index / 20, index % 20);
      end
      return $sformatf("slice %0d descriptor copy %0d", index / 20, index % 20 - 16);
    end
    if (index < 88) begin
      return $sformatf("shared cache data %0d", index - 80);
    end
    return "shared cache tag";
  endfunction

  // tms and tdi change on the falling edge of tck, tdo is taken on the rising edge
  task automatic tap_step(input bit tms_value, input bit tdi_value, output logic tdo_value);
    @(negedge tck);
    jtag_tms = tms_value;
    jtag_tdi = tdi_value;
    @(posedge tck);
    tdo_value = jtag_tdo;
  endtask

  // from Run-Test/Idle through one scan back to Run-Test/Idle
  task automatic tap_scan(input bit instruction, input logic [127:0] value, input int length,
                          output logic [127:0] captured);
    logic ignored;
    logic out;
    captured = '0;
    tap_step(1, 0, ignored);
    if (instruction) begin
      tap_step(1, 0, ignored);
    end
    tap_step(0, 0, ignored);
    tap_step(0, 0, ignored);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, value[i], out);
      if ($isunknown(out)) begin
        unknown_tdo++;
      end
      captured[i] = out;
    end
    tap_step(1, 0, ignored);
    tap_step(0, 0, ignored);
  endtask

  task automatic shift_ir(input logic [3:0] instruction);
    logic [127:0] captured;
    tap_scan(1, 128'(instruction), 4, captured);
    if (captured[3:0] !== 4'b0001) begin
      fail($sformatf("Capture-IR shifted out %b, expected 0001", captured[3:0]));
    end
  endtask

  task automatic read_status(output logic [STATUS_BITS-1:0] status);
    logic [127:0] captured;
    tap_scan(0, 128'd0, STATUS_BITS, captured);
    status = captured[STATUS_BITS-1:0];
  endtask

  task automatic check_status(input logic [STATUS_BITS-1:0] status, input logic busy,
                              input logic [CONTROLLERS-1:0] done, input logic [FLAGS-1:0] flags,
                              input string when);
    $display("MBIST_STATUS %s: busy %b done %b fail %h", when, status[0], status[5:1], status[94:6]);
    if ($isunknown(status)) begin
      fail($sformatf("MBIST_STATUS has unknown bits %s", when));
    end
    if (status[0] !== busy) begin
      fail($sformatf("busy reads %b %s, expected %b", status[0], when, busy));
    end
    if (status[5:1] !== done) begin
      fail($sformatf("done reads %b %s, expected %b", status[5:1], when, done));
    end
    for (int index = 0; index < FLAGS; index++) begin
      if (status[6 + index] !== flags[index]) begin
        fail($sformatf("fail flag %0d (%s) reads %b %s, expected %b", index, macro_name(index),
                       status[6 + index], when, flags[index]));
      end
    end
  endtask

  // +fail_bits=N[,N...] lists the flags that the faulty macros of +sram_fault must raise, all for every one
  function automatic logic [FLAGS-1:0] expected_flags();
    logic [FLAGS-1:0] flags;
    string fault;
    string text;
    int value;
    flags = '0;
    fault = "";
    text = "";
    void'($value$plusargs("sram_fault=%s", fault));
    void'($value$plusargs("fail_bits=%s", text));
    if (fault == "" && text == "") begin
      return flags;
    end
    if (fault == "" || text == "") begin
      fail("+sram_fault and +fail_bits go together");
      return flags;
    end
    if (text == "all") begin
      return '1;
    end
    value = -1;
    for (int i = 0; i <= text.len(); i++) begin
      byte character;
      character = i < text.len() ? text[i] : ",";
      if (character >= "0" && character <= "9") begin
        value = (value < 0 ? 0 : 10 * value) + int'(character - "0");
      end else if (character == "," && value >= 0 && value < FLAGS) begin
        flags[value] = 1'b1;
        value = -1;
      end else begin
        fail($sformatf("+fail_bits=%s is not a list of flags 0 to %0d", text, FLAGS - 1));
        return flags;
      end
    end
    return flags;
  endfunction

  initial begin
    #WATCHDOG;
    $error("BENCH FAIL: watchdog at %0t", $realtime);
    $finish;
  end

  initial begin
    logic [FLAGS-1:0] flags;
    logic [127:0] captured;
    logic [STATUS_BITS-1:0] status;
    logic ignored;
    string fault;
    int start_cycle;
    int poll;
    int poll_cycle;
    int busy_cycle;

    fault = "";
    void'($value$plusargs("sram_fault=%s", fault));
    flags = expected_flags();
    $display("fault \"%s\", expected fail flags %h", fault, flags);

    // resets together, each past its minimum length
    #10;
    trst_n = 1'b1;
    repeat (RESET_CLK_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    presetn = 1'b1;

    // five tck edges with tms high, then Run-Test/Idle
    repeat (5) tap_step(1, 0, ignored);
    tap_step(0, 0, ignored);
    repeat (4) tap_step(0, 0, ignored);

    // idcode is selected after Test-Logic-Reset
    tap_scan(0, 128'd0, 32, captured);
    if (captured[31:0] !== ID_VALUE) begin
      fail($sformatf("IDCODE reads %h, expected %h", captured[31:0], ID_VALUE));
    end

    // rst_n clears every done bit and fail flag
    shift_ir(IR_MBIST_STATUS);
    read_status(status);
    check_status(status, 1'b0, '0, '0, "after reset");

    if (req_ready !== 4'b1111) begin
      fail($sformatf("req_ready %b before the test", req_ready));
    end

    // start all five controllers
    shift_ir(IR_MBIST_CTRL);
    tap_scan(0, 128'(5'b11111), CONTROLLERS, captured);
    start_cycle = clk_cycle;
    $display("start mask 11111 at clk cycle %0d, MBIST_CTRL captured %b", start_cycle, captured[4:0]);

    // the controllers alone run 2,560 cycles, so the first poll must still see busy
    repeat (16) tap_step(0, 0, ignored);
    shift_ir(IR_MBIST_STATUS);
    if (req_ready !== 4'b0000) begin
      fail($sformatf("req_ready %b during the test", req_ready));
    end

    // short polls capture the whole register and shift out busy and done only
    poll = 0;
    busy_cycle = -1;
    do begin
      poll_cycle = clk_cycle - start_cycle;
      tap_scan(0, 128'd0, 6, captured);
      if ($isunknown(captured[5:0])) begin
        fail($sformatf("busy and done read %b at the poll of cycle %0d", captured[5:0], poll_cycle));
      end else if (poll == 0 && captured[5:0] !== 6'b000001) begin
        fail($sformatf("first poll reads busy %b done %b, expected busy 1 done 00000", captured[0], captured[5:1]));
      end else if (captured[0] === 1'b1 && captured[5:1] !== 5'b00000) begin
        fail($sformatf("done reads %b while busy at the poll of cycle %0d", captured[5:1], poll_cycle));
      end
      if (captured[0] === 1'b1) begin
        busy_cycle = poll_cycle;
      end
      poll++;
    end while (captured[0] === 1'b1 && poll < POLLS);
    if (captured[0] !== 1'b0) begin
      fail($sformatf("busy still reads %b after %0d polls", captured[0], poll));
    end
    $display("busy read at the poll of cycle %0d, clear at the poll of cycle %0d (%0d polls)", busy_cycle,
             poll_cycle, poll);

    read_status(status);
    check_status(status, 1'b0, '1, flags, "after the test");
    if ($countones(status[94:6]) > 2) begin
      $display("%0d fail flags set", $countones(status[94:6]));
    end else begin
      for (int index = 0; index < FLAGS; index++) begin
        if (status[6 + index] === 1'b1) begin
          $display("flag %0d (%s) set", index, macro_name(index));
        end
      end
    end

    // results stay until the next start, and traffic has resumed
    read_status(status);
    check_status(status, 1'b0, '1, flags, "read again");
    if (req_ready !== 4'b1111) begin
      fail($sformatf("req_ready %b after the test", req_ready));
    end

    if (unknown_tdo != 0) begin
      fail($sformatf("jtag_tdo unknown in %0d shift cycles", unknown_tdo));
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
