`timescale 1ns/1ps

module gatun_ssu_tb_jtag (
  input  bit   running,
  output logic tck,
  output logic tms,
  output logic tdi,
  input  logic tdo
);

  initial begin
    tck = 0;
    tms = 1;
    tdi = 0;
  end

  // tck stays low while stopped
  always begin
    wait (running);
    #20 tck = 1;
    #20 tck = 0;
  end

  // tms and tdi change on the falling edge, tdo is taken on the rising edge
  task automatic step(input bit tms_value, input bit tdi_value, output bit tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  // pins for the next rising edge, set while tck is stopped
  task automatic set_pins(input bit tms_value, input bit tdi_value);
    tms = tms_value;
    tdi = tdi_value;
  endtask

  task automatic reset_logic();
    bit ignored;
    repeat (5) step(1, 0, ignored);
    step(0, 0, ignored);
  endtask

  task automatic shift(input bit instruction, input logic [127:0] value, input int length,
                       output logic [127:0] captured);
    bit ignored;
    bit out;
    captured = '0;
    step(1, 0, ignored);
    if (instruction) step(1, 0, ignored);
    step(0, 0, ignored);
    step(0, 0, ignored);
    for (int i = 0; i < length; i++) begin
      step(i == length - 1, value[i], out);
      captured[i] = out;
    end
    step(1, 0, ignored);
    step(0, 0, ignored);
  endtask

  task automatic shift_ir(input logic [3:0] value, output logic [3:0] captured);
    logic [127:0] bits;
    shift(1, 128'(value), 4, bits);
    captured = bits[3:0];
  endtask

  task automatic shift_dr(input logic [127:0] value, input int length, output logic [127:0] captured);
    shift(0, value, length, captured);
  endtask

endmodule
