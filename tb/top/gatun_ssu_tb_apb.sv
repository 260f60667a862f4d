`timescale 1ns/1ps

module gatun_ssu_tb_apb
  import gatun_ssu_tb_pkg::*;
(
  input  logic        pclk,
  input  logic        presetn,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [11:0] paddr,
  output logic [31:0] pwdata,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);

  localparam int TIMEOUT = 400;

  int completions;

  initial begin
    psel = 0;
    penable = 0;
    pwrite = 0;
    paddr = 0;
    pwdata = 0;
    completions = 0;
  end

  // a transfer in progress is abandoned when presetn asserts, as any master in that reset would
  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                          output logic [31:0] rdata, output bit error, output apb_outcome_t outcome);
    int waited = 0;
    rdata = 'x;
    error = 0;
    @(posedge pclk);
    psel <= 1;
    penable <= 0;
    pwrite <= write;
    paddr <= address;
    pwdata <= wdata;
    @(posedge pclk);
    if (!presetn) begin
      outcome = APB_CUT;
    end else begin
      penable <= 1;
      forever begin
        @(posedge pclk);
        if (!presetn) begin
          outcome = APB_CUT;
          break;
        end
        if (pready) begin
          rdata = prdata;
          error = pslverr;
          outcome = APB_DONE;
          completions++;
          break;
        end
        waited++;
        if (waited > TIMEOUT) begin
          outcome = APB_TIMED_OUT;
          break;
        end
      end
    end
    psel <= 0;
    penable <= 0;
  endtask

endmodule
