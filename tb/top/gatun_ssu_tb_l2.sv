`timescale 1ns/1ps

module gatun_ssu_tb_l2
  import gatun_ssu_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         aclken,
  input  logic         arvalid,
  output logic         arready,
  input  logic [2:0]   arid,
  input  logic [39:0]  araddr,
  output logic         rvalid,
  input  logic         rready,
  output logic [2:0]   rid,
  output logic [255:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast,
  input  logic [39:0]  base,
  input  int           latency_min,
  input  int           latency_max,
  input  int           arready_percent,
  input  int           rvalid_percent,
  input  logic         error_response,
  input  logic         hold,
  input  logic         interleave
);

  typedef struct {
    logic [2:0]  id;
    logic [17:0] line;
    int          beat;
    longint      due;
    logic [1:0]  response;
  } burst_t;

  burst_t bursts [$];
  int     current;
  longint l2_cycle;
  int     dropped;
  int     accepted;
  logic [2:0] last_id;

  initial begin
    arready = 0;
    rvalid = 0;
    rid = 0;
    rdata = 0;
    rresp = 0;
    rlast = 0;
    current = -1;
    l2_cycle = 0;
    dropped = 0;
    accepted = 0;
    last_id = 0;
  end

  // a burst that is still outstanding when rst_n asserts is never delivered
  always @(posedge clk) begin
    if (!rst_n) begin
      dropped += bursts.size();
      bursts.delete();
      current = -1;
      arready <= 0;
      rvalid <= 0;
      rlast <= 0;
    end else if (aclken) begin
      l2_cycle++;

      // address channel
      if (arvalid && arready) begin
        burst_t burst;
        burst.id = arid;
        burst.line = 18'((araddr - base) >> 8);
        burst.beat = 0;
        burst.due = l2_cycle + longint'(random_source::random_range(latency_min, latency_max));
        burst.response = error_response ? 2'b10 : 2'b00;
        bursts.push_back(burst);
        accepted++;
      end

      // data channel
      if (rvalid && rready) begin
        bursts[current].beat++;
        if (bursts[current].beat == 8) bursts.delete(current);
        current = -1;
      end

      arready <= random_source::chance(arready_percent);

      // any due burst may send the next beat, so bursts interleave; with interleave set, a burst
      // of another ID goes first whenever one is due
      if (!(rvalid && !rready)) begin
        automatic int candidates [$];
        automatic int others [$];
        foreach (bursts[index]) begin
          if (bursts[index].due <= l2_cycle) candidates.push_back(index);
          if (bursts[index].due <= l2_cycle && bursts[index].id != last_id) others.push_back(index);
        end
        if (interleave && others.size() > 0) candidates = others;
        if (!hold && candidates.size() > 0 && random_source::chance(rvalid_percent)) begin
          current = candidates[random_source::random_below(candidates.size())];
          last_id = bursts[current].id;
          rvalid <= 1;
          rid <= bursts[current].id;
          rdata <= arithmetic::line_row(bursts[current].line, bursts[current].beat);
          rresp <= bursts[current].response;
          rlast <= bursts[current].beat == 7;
        end else begin
          rvalid <= 0;
          rlast <= 0;
        end
      end
    end
  end

endmodule
