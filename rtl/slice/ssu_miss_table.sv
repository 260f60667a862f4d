module ssu_miss_table #(
  parameter int ENTRIES = 4,
  parameter int SLOTS = 64,
  localparam int SW = $clog2(SLOTS)
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          allocate,
  input  logic [17:0]   allocate_line,
  input  logic [SW-1:0] allocate_slot,
  output logic          has_free,
  output logic          empty,
  output logic          miss_valid,
  input  logic          miss_ready,
  output logic [17:0]   miss_line,
  input  logic          fill_valid,
  input  logic [17:0]   fill_line,
  input  logic [3:0]    fill_beat,
  input  logic [127:0]  fill_data,
  output logic          write_valid,
  output logic [SW-1:0] write_slot,
  output logic [3:0]    write_beat,
  output logic [127:0]  write_data
);

  logic [ENTRIES-1:0]          busy;
  logic [ENTRIES-1:0]          sent;
  logic [ENTRIES-1:0][17:0]    line;
  logic [ENTRIES-1:0][SW-1:0]  slot;
  logic [ENTRIES-1:0][3:0]     expect_beat;

  // entry to fill and entry to send, lowest first
  logic [ENTRIES-1:0] take;
  logic [ENTRIES-1:0] send;
  logic               found_free;
  logic               found_unsent;

  always_comb begin
    take = '0;
    send = '0;
    found_free = 1'b0;
    found_unsent = 1'b0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (!busy[e] && !found_free) begin
        take[e] = 1'b1;
        found_free = 1'b1;
      end
      if (busy[e] && !sent[e] && !found_unsent) begin
        send[e] = 1'b1;
        found_unsent = 1'b1;
      end
    end
  end

  assign has_free = found_free;
  assign empty = ~|busy;

  // the permit as seen here is already one cycle old, and miss_valid gains one
  // cycle in the boundary register, so a request may leave only while miss_ready is high
  assign miss_valid = found_unsent & miss_ready;

  always_comb begin
    miss_line = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (send[e]) begin
        miss_line = miss_line | line[e];
      end
    end
  end

  // fill beats are taken only in order from beat 0 and only after the request
  // left, so a line counts as filled only when all 16 half-rows were written
  logic [ENTRIES-1:0] fill_hit;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      fill_hit[e] = fill_valid & busy[e] & sent[e] & (line[e] == fill_line) & (expect_beat[e] == fill_beat);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= '0;
      sent <= '0;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (allocate && take[e]) begin
          busy[e] <= 1'b1;
          sent[e] <= 1'b0;
        end else if (fill_hit[e] && fill_beat == 4'd15) begin
          busy[e] <= 1'b0;
        end else if (miss_valid && send[e]) begin
          sent[e] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (allocate && take[e]) begin
        line[e] <= allocate_line;
        slot[e] <= allocate_slot;
        expect_beat[e] <= '0;
      end else if (fill_hit[e]) begin
        expect_beat[e] <= expect_beat[e] + 4'd1;
      end
    end
  end

  // fill write stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= |fill_hit;
    end
  end

  // the banks hold each texel as its ordered key, so the depth compare needs
  // no sign handling; beat and data load in every cycle and are used only
  // with write_valid
  function automatic logic [31:0] order_key(input logic [31:0] value);
    if (value == 32'h8000_0000) begin
      return 32'h8000_0000;
    end else if (value[31]) begin
      return ~value;
    end else begin
      return value | 32'h8000_0000;
    end
  endfunction

  always_ff @(posedge clk) begin
    write_beat <= fill_beat;
    for (int i = 0; i < 4; i++) begin
      write_data[32*i +: 32] <= order_key(fill_data[32*i +: 32]);
    end
    write_slot <= '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (fill_hit[e]) begin
        write_slot <= slot[e];
      end
    end
  end

endmodule
