#!/usr/bin/env python3
"""Four-state simulation of gatun_ssu from power-up: control outputs known and idle through and after reset."""

import argparse
import glob
import json
import os
import shlex
import subprocess
import sys

from shift_sim import cell_models

RESET_NS = 150
TRST_LOW_NS = 10
CYCLES_AFTER = 400

TESTBENCH = r"""`timescale 1ns/1ps
module gatun_ssu_reset_check;
  logic clk = 0;
  logic pclk = 0;
  logic tck = 0;
  logic rst_n = 0;
  logic presetn = 0;
  logic trst_n = 1;
  logic [3:0] req_valid = 0;
  logic [3:0] req_ready;
  logic [255:0] req_u = 0;
  logic [255:0] req_v = 0;
  logic [511:0] req_depth = 0;
  logic [95:0] req_light = 0;
  logic [31:0] req_tag = 0;
  logic [3:0] res_valid;
  logic [3:0] res_ready = 4'hf;
  logic [127:0] res_vis;
  logic [31:0] res_tag;
  logic m_axi_aclken = 0;
  logic m_axi_arvalid;
  logic m_axi_arready = 0;
  logic [2:0] m_axi_arid;
  logic [39:0] m_axi_araddr;
  logic [7:0] m_axi_arlen;
  logic [2:0] m_axi_arsize;
  logic [1:0] m_axi_arburst;
  logic [3:0] m_axi_arcache;
  logic [2:0] m_axi_arprot;
  logic m_axi_rvalid = 0;
  logic m_axi_rready;
  logic [2:0] m_axi_rid = 0;
  logic [255:0] m_axi_rdata = 0;
  logic [1:0] m_axi_rresp = 0;
  logic m_axi_rlast = 0;
  logic apb_psel = 0;
  logic apb_penable = 0;
  logic apb_pwrite = 0;
  logic [11:0] apb_paddr = 0;
  logic [31:0] apb_pwdata = 0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic jtag_tms = 1;
  logic jtag_tdi = 0;
  logic jtag_tdo;
  logic scan_en = 0;
  logic scan_mode = 0;
  logic [31:0] scan_in = 0;
  logic [31:0] scan_out;

  gatun_ssu dut (.*);

  // tck is never toggled
  always #0.3635 clk = ~clk;
  always #5 pclk = ~pclk;
  always @(posedge clk) m_axi_aclken <= ~m_axi_aclken;

  int errors = 0;
  int ready_cycle = -1;

  task automatic check_idle(input string phase, input bit in_reset);
    if ($isunknown({req_ready, res_valid, m_axi_arvalid, m_axi_rready, apb_pready, apb_pslverr, jtag_tdo})) begin
      errors++;
      if (errors <= 10) $display("%s: unknown control output at %0t ns: req_ready %b res_valid %b arvalid %b rready %b pready %b pslverr %b tdo %b",
                                 phase, $time, req_ready, res_valid, m_axi_arvalid, m_axi_rready, apb_pready, apb_pslverr, jtag_tdo);
    end else if (res_valid != 0 || m_axi_arvalid || apb_pready || apb_pslverr || (in_reset && (req_ready != 0 || m_axi_rready))) begin
      errors++;
      if (errors <= 10) $display("%s: active control output at %0t ns: req_ready %b res_valid %b arvalid %b rready %b pready %b pslverr %b",
                                 phase, $time, req_ready, res_valid, m_axi_arvalid, m_axi_rready, apb_pready, apb_pslverr);
    end
  endtask

  initial begin
    #2 trst_n = 0;
    #TRST_LOW trst_n = 1;

    // last third of the reset, once the synchronizers have filled
    #(RESET_LENGTH * 2 / 3 - TRST_LOW - 2);
    while ($time < RESET_LENGTH) begin
      @(negedge clk);
      check_idle("in reset", 1);
    end
    rst_n = 1;
    presetn = 1;

    // no traffic, so the request ports must open and stay open: a started MBIST controller would close them
    for (int cycle = 0; cycle < CYCLES_AFTER; cycle++) begin
      @(negedge clk);
      check_idle("after reset", 0);
      if (req_ready === 4'hf && ready_cycle < 0) ready_cycle = cycle;
      if (ready_cycle >= 0 && req_ready !== 4'hf) begin
        errors++;
        if (errors <= 10) $display("after reset: req_ready fell to %b in cycle %0d", req_ready, cycle);
      end
    end
    if (ready_cycle < 0) begin
      errors++;
      $display("after reset: req_ready never reached 1111 in %0d cycles", CYCLES_AFTER);
    end else $display("req_ready 1111 from cycle %0d after reset", ready_cycle);

    // status register: bit 2 is set while MBIST runs
    @(posedge pclk);
    apb_psel <= 1;
    apb_paddr <= 12'h008;
    @(posedge pclk);
    apb_penable <= 1;
    for (int wait_cycle = 0; wait_cycle < 200; wait_cycle++) begin
      @(posedge pclk);
      if (apb_pready === 1'b1) break;
    end
    if (apb_pready !== 1'b1) begin
      errors++;
      $display("status read: no pready in 200 pclk cycles");
    end else if ($isunknown({apb_prdata, apb_pslverr}) || apb_pslverr || apb_prdata[2]) begin
      errors++;
      $display("status read: prdata %h pslverr %b (MBIST running is bit 2)", apb_prdata, apb_pslverr);
    end else $display("status read: %h, MBIST not running", apb_prdata);
    apb_psel <= 0;
    apb_penable <= 0;

    if (errors == 0) $display("RESET CHECK PASS");
    else $error("RESET CHECK FAIL: %0d findings", errors);
    $finish;
  end

  initial begin
    #(RESET_LENGTH + CYCLES_AFTER * 2 + 4000);
    $error("RESET CHECK FAIL: watchdog");
    $finish;
  end
endmodule
"""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="designs/gatun_ssu.json", help="design description giving the RTL files")
    parser.add_argument("--netlist", nargs="+", help="netlists to simulate in place of the RTL (top and blocks)")
    parser.add_argument("--models", nargs="*", help="SRAM and clock gate models (default: tb/models/*.sv)")
    parser.add_argument("--out", required=True, help="work folder")
    parser.add_argument("--simulator", default=os.environ.get("RESET_SIMULATOR"),
                        help="command with {files} and {top} (default: $RESET_SIMULATOR)")
    args = parser.parse_args()

    if not args.simulator:
        print("RESET CHECK FAIL: no simulator command (RESET_SIMULATOR)")
        return 1
    os.makedirs(args.out, exist_ok=True)
    models = args.models if args.models is not None else sorted(glob.glob("tb/models/*.sv"))
    if args.netlist:
        cell_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "verilog", "stdcell")
        # the kit's own clock gate model stands in for the testbench one beside its other cells
        models = [path for path in models if "fakeram" in os.path.basename(path)]
        sources = cell_models(cell_dir, os.path.abspath(args.out)) + [os.path.abspath(path) for path in models + args.netlist]
    else:
        try:
            sources = [os.path.abspath(path) for path in models + json.load(open(args.design))["files"]]
        except (OSError, ValueError, KeyError) as error:
            print("RESET CHECK FAIL: cannot read the RTL file list of %s: %s" % (args.design, error))
            return 1
    missing = [path for path in sources if not os.path.isfile(path)]
    if missing:
        print("RESET CHECK FAIL: missing %s" % ", ".join(missing))
        return 1

    bench = os.path.join(os.path.abspath(args.out), "gatun_ssu_reset_check.sv")
    with open(bench, "w") as handle:
        handle.write(TESTBENCH.replace("RESET_LENGTH", str(RESET_NS)).replace("TRST_LOW", str(TRST_LOW_NS))
                     .replace("CYCLES_AFTER", str(CYCLES_AFTER)))
    file_list = os.path.join(os.path.abspath(args.out), "files.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join(sources + [bench]) + "\n")

    command = args.simulator.format(files=shlex.quote(file_list), top="gatun_ssu_reset_check")
    log = os.path.join(args.out, "reset_check.log")
    with open(log, "w") as handle:
        result = subprocess.run(command, shell=True, cwd=args.out, stdout=handle, stderr=subprocess.STDOUT)
    lines = open(log).read().splitlines()
    for line in lines:
        if line.startswith(("in reset", "after reset", "req_ready", "status read", "RESET CHECK")) or "RESET CHECK" in line:
            print(line)
    passed = result.returncode == 0 and any("RESET CHECK PASS" in line for line in lines) \
        and not any("RESET CHECK FAIL" in line for line in lines)
    if not passed:
        print("RESET CHECK FAIL: simulator exit %d (see %s)" % (result.returncode, log))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
