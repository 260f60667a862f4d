`timescale 1ns/1ps

module ssu_scan_observe_tb;

  localparam int LANES = 4;
  localparam int BANKS = 16;
  localparam int COLLARS = BANKS + LANES;

  // bank collar inputs in fold order (ce, we, addr, wdata)
  localparam int BANK_INPUTS = 42;
  localparam int FAULT_SITES = 12;

  int errors = 0;
  int faults_seen = 0;
  int faults_missed = 0;
  int collars_checked = 0;
  int macro_unknown = 0;

  function automatic void fail(input string text);
    errors++;
    $display("ERROR %s", text);
  endfunction

  // two copies of the slice, and only the second gets the stuck input
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_mode = 1'b1;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;

  logic [1:0] req_ready;
  logic [1:0] res_valid;
  logic [1:0][31:0] res_vis;
  logic [1:0][7:0] res_tag;
  logic [1:0] miss_valid;
  logic [1:0][17:0] miss_line;
  logic [1:0] cfg_rvalid;
  logic [1:0][27:0] cfg_rdata;
  logic [1:0] cfg_busy;
  logic [1:0] cfg_idle;
  logic [1:0][15+LANES:0] bist_fail;
  logic [1:0][7:0] scan_out;

  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    ssu_slice #(.LANES(LANES)) u_slice (
      .clk(clk),
      .rst_n(rst_n),
      .req_valid(1'b0),
      .req_ready(req_ready[copy]),
      .req_u(64'd0),
      .req_v(64'd0),
      .req_depth(128'd0),
      .req_light(24'd0),
      .req_tag(8'd0),
      .res_valid(res_valid[copy]),
      .res_ready(1'b0),
      .res_vis(res_vis[copy]),
      .res_tag(res_tag[copy]),
      .miss_valid(miss_valid[copy]),
      .miss_ready(1'b0),
      .miss_line(miss_line[copy]),
      .fill_valid(1'b0),
      .fill_line(18'd0),
      .fill_beat(4'd0),
      .fill_data(128'd0),
      .cfg_valid(1'b0),
      .cfg_write(1'b0),
      .cfg_addr(6'd0),
      .cfg_wdata(28'd0),
      .cfg_rvalid(cfg_rvalid[copy]),
      .cfg_rdata(cfg_rdata[copy]),
      .cfg_invalidate(1'b0),
      .cfg_busy(cfg_busy[copy]),
      .cfg_idle(cfg_idle[copy]),
      .bist_en(1'b0),
      .bist_ce(1'b0),
      .bist_we(1'b0),
      .bist_addr(8'd0),
      .bist_data(1'b0),
      .bist_cmp(1'b0),
      .bist_clear(1'b0),
      .bist_fail(bist_fail[copy]),
      .scan_en(scan_en),
      .scan_mode(scan_mode),
      .scan_in(scan_in),
      .scan_out(scan_out[copy])
    );
  end

  // collar taps, index 0 to 15 the banks and 16 onward the descriptor copies
  logic [1:0][COLLARS-1:0][7:0] observe;
  logic [1:0][COLLARS-1:0][31:0] read_data;
  logic [COLLARS-1:0][7:0] fold;
  logic [COLLARS-1:0] macro_read_unknown;

  function automatic logic [7:0] fold_inputs(input logic [63:0] inputs, input int count);
    logic [7:0] result = '0;
    for (int i = 0; i < count; i++) result[i % 8] ^= inputs[i];
    return result;
  endfunction

  for (genvar copy = 0; copy < 2; copy++) begin : g_tap
    for (genvar b = 0; b < BANKS; b++) begin : g_bank
      assign observe[copy][b] = g_copy[copy].u_slice.u_lookup.u_bank_array.g_bank[b].u_sram.observe;
      assign read_data[copy][b] = g_copy[copy].u_slice.u_lookup.u_bank_array.g_bank[b].u_sram.rdata;
    end
    for (genvar l = 0; l < LANES; l++) begin : g_lane
      assign observe[copy][BANKS + l] = g_copy[copy].u_slice.u_desc_stage.g_copy[l].u_copy.observe;
      assign read_data[copy][BANKS + l] = 32'(g_copy[copy].u_slice.u_desc_stage.g_copy[l].u_copy.rdata);
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_bank_fold
    `define BANK g_copy[0].u_slice.u_lookup.u_bank_array.g_bank[b].u_sram
    assign fold[b] = fold_inputs(64'({`BANK.macro_wdata, `BANK.macro_addr, `BANK.macro_we, `BANK.macro_ce}), BANK_INPUTS);
    assign macro_read_unknown[b] = $isunknown(`BANK.macro_rdata);
    `undef BANK
  end

  for (genvar l = 0; l < LANES; l++) begin : g_lane_fold
    `define COPY g_copy[0].u_slice.u_desc_stage.g_copy[l].u_copy
    assign fold[BANKS + l] = fold_inputs(64'({`COPY.macro_wdata, `COPY.macro_addr, `COPY.macro_we, `COPY.macro_ce}), 36);
    assign macro_read_unknown[BANKS + l] = $isunknown(`COPY.macro_rdata);
    `undef COPY
  end

  // stuck input of the faulty copy. Sites 0 and 1 are ce and we, 2 to 9 are addr[0] to
  // addr[7], and 10 and 11 are wdata[0] and wdata[31].
  bit fault_active = 1'b0;
  int fault_bank = 0;
  int fault_site = 0;
  logic fault_value = 1'b0;
  event fault_change;

  for (genvar b = 0; b < BANKS; b++) begin : g_fault
    `define FAULTY g_copy[1].u_slice.u_lookup.u_bank_array.g_bank[b].u_sram
    always @(fault_change) begin
      if (fault_active && fault_bank == b) begin
        case (fault_site)
          0: force `FAULTY.ce = fault_value;
          1: force `FAULTY.we = fault_value;
          2: force `FAULTY.addr[0] = fault_value;
          3: force `FAULTY.addr[1] = fault_value;
          4: force `FAULTY.addr[2] = fault_value;
          5: force `FAULTY.addr[3] = fault_value;
          6: force `FAULTY.addr[4] = fault_value;
          7: force `FAULTY.addr[5] = fault_value;
          8: force `FAULTY.addr[6] = fault_value;
          9: force `FAULTY.addr[7] = fault_value;
          10: force `FAULTY.wdata[0] = fault_value;
          default: force `FAULTY.wdata[31] = fault_value;
        endcase
      end else begin
        release `FAULTY.ce;
        release `FAULTY.we;
        release `FAULTY.addr;
        release `FAULTY.wdata;
      end
    end
    `undef FAULTY
  end

  // scan load of the bank request registers in both copies. A force that is released at
  // once leaves the value in the register, as a shift would.
  logic [BANKS-1:0] load_read_ce;
  logic [BANKS-1:0][7:0] load_read_addr;
  logic [BANKS-1:0] load_write_we;
  logic [7:0] load_write_entry;
  logic [3:0][31:0] load_write_data;

  for (genvar copy = 0; copy < 2; copy++) begin : g_load
    `define ARRAY g_copy[copy].u_slice.u_lookup.u_bank_array
    always @(fault_change) begin
      if (!fault_active) begin
        force `ARRAY.read_ce_q = load_read_ce;
        force `ARRAY.read_addr_q = load_read_addr;
        force `ARRAY.write_we_q = load_write_we;
        force `ARRAY.write_entry_q = load_write_entry;
        force `ARRAY.write_data_q = load_write_data;
        #0.001;
        release `ARRAY.read_ce_q;
        release `ARRAY.read_addr_q;
        release `ARRAY.write_we_q;
        release `ARRAY.write_entry_q;
        release `ARRAY.write_data_q;
      end
    end
    `undef ARRAY
  end

  // a pattern under which the fault-free value of the site is the opposite of the stuck value
  task automatic make_pattern(input int bank, input int site, input logic stuck);
    logic good = !stuck;
    for (int b = 0; b < BANKS; b++) begin
      load_read_ce[b] = 1'($urandom);
      load_read_addr[b] = 8'($urandom);
      load_write_we[b] = 1'($urandom);
    end
    load_write_entry = 8'($urandom);
    for (int r = 0; r < 4; r++) load_write_data[r] = $urandom;
    case (site)
      0, 1: begin
        load_write_we[bank] = good;
        load_read_ce[bank] = 1'b0;
      end
      10: load_write_data[bank % 4][0] = good;
      11: load_write_data[bank % 4][31] = good;
      default: begin
        load_read_addr[bank][site - 2] = good;
        load_write_entry[site - 2] = good;
      end
    endcase
  endtask

  task automatic pulse();
    #5 clk = 1'b1;
    #5 clk = 1'b0;
  endtask

  // reset in scan_mode reaches the registers directly, as the tester drives it
  task automatic load_state();
    rst_n = 1'b0;
    repeat (3) pulse();
    rst_n = 1'b1;
    #1;
    fault_active = 1'b0;
    -> fault_change;
    #1;
  endtask

  // one capture: every collar must load the fold of its own inputs and return it on rdata,
  // and the stuck input must change the faulty collar's observation and no other
  task automatic capture(input int bank, input int site, input logic stuck);
    logic [COLLARS-1:0][7:0] expected;
    fault_bank = bank;
    fault_site = site;
    fault_value = stuck;
    fault_active = 1'b1;
    -> fault_change;
    #1;
    expected = fold;
    pulse();
    #1;
    for (int c = 0; c < COLLARS; c++) begin
      collars_checked++;
      if (macro_read_unknown[c]) macro_unknown++;
      if ($isunknown(read_data[0][c]) || $isunknown(read_data[1][c])) begin
        fail($sformatf("collar %0d returns unknown read data in capture (%h)", c, read_data[0][c]));
      end
      if ($isunknown(expected[c])) begin
        fail($sformatf("collar %0d has unknown functional inputs at capture", c));
      end else if (observe[0][c] !== expected[c]) begin
        fail($sformatf("collar %0d observation %h, expected the fold %h", c, observe[0][c], expected[c]));
      end
      if (read_data[0][c] !== ({4{observe[0][c]}} & (c < BANKS ? 32'hFFFF_FFFF : 32'h0FFF_FFFF))) begin
        fail($sformatf("collar %0d read data %h in capture, expected its observation %h repeated", c, read_data[0][c], observe[0][c]));
      end
      if (c != bank && observe[1][c] !== observe[0][c]) begin
        fail($sformatf("stuck-at-%0d on bank %0d site %0d changed collar %0d", stuck, bank, site, c));
      end
    end
    if (observe[1][bank] === observe[0][bank]) begin
      faults_missed++;
      fail($sformatf("stuck-at-%0d on bank %0d input site %0d is not seen by the capture (observation %h in both)",
                     stuck, bank, site, observe[0][bank]));
    end else begin
      faults_seen++;
    end
    fault_active = 1'b0;
    -> fault_change;
    #1;
  endtask

  initial begin
    int seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    for (int bank = 0; bank < BANKS; bank++) begin
      for (int site = 0; site < FAULT_SITES; site++) begin
        for (int stuck = 0; stuck < 2; stuck++) begin
          make_pattern(bank, site, 1'(stuck));
          load_state();
          capture(bank, site, 1'(stuck));
        end
      end
    end

    $display("scan observation: %0d stuck-at faults on bank inputs seen, %0d missed, %0d collar captures checked, %0d of them with an unknown macro output",
             faults_seen, faults_missed, collars_checked, macro_unknown);
    if (faults_seen != BANKS * FAULT_SITES * 2) fail($sformatf("%0d faults applied, expected %0d", faults_seen + faults_missed, BANKS * FAULT_SITES * 2));
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
      $error("scan observation bench failed");
    end
    $finish;
  end

endmodule
