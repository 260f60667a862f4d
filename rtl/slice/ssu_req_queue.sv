module ssu_req_queue #(
  parameter int WIDTH = 288,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             port_valid,
  output logic             port_ready,
  input  logic [WIDTH-1:0] port_data,
  input  logic             stop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  input  logic             head_pop,
  output logic             empty
);

  localparam int PW = $clog2(DEPTH);
  localparam int CW = $clog2(DEPTH + 1);

  // ready given for the next cycle lets transfers arrive up to two cycles after it,
  // and one transfer of this cycle may already be on the pins, so ready needs room
  // for four more entries after this cycle's push and pop
  localparam int WINDOW = 4;

  // boundary register
  logic             in_valid;
  logic [WIDTH-1:0] in_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= port_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= port_data;
  end

  // queue
  logic [WIDTH-1:0] entry [DEPTH];
  logic [PW-1:0]    write_ptr;
  logic [PW-1:0]    read_ptr;
  logic [CW-1:0]    count;
  logic             queue_pop;
  logic             push;
  logic [CW-1:0]    count_next;

  logic             occupied;

  // with the queue empty the input register feeds the pipeline directly; the
  // select is its own register because it steers the descriptor read address
  assign head_valid = occupied || in_valid;

  // the head select drives every payload bit, so each part of the payload gets
  // its own copy of the read pointer and of the occupied flag
  localparam int PARTS = 4;
  localparam int PART_W = (WIDTH + PARTS - 1) / PARTS;

  logic [PW-1:0] read_ptr_copy [PARTS];
  logic          occupied_copy [PARTS];

  always_comb begin
    for (int i = 0; i < WIDTH; i++) begin
      head_data[i] = occupied_copy[i / PART_W] ? entry[read_ptr_copy[i / PART_W]][i] : in_data[i];
    end
  end

  assign queue_pop = head_pop && occupied;
  assign push = in_valid && !(head_pop && !occupied);
  assign count_next = count + CW'(push) - CW'(queue_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
      occupied <= 1'b0;
    end else begin
      if (push) begin
        write_ptr <= (write_ptr == PW'(DEPTH - 1)) ? '0 : write_ptr + 1'b1;
      end
      if (queue_pop) begin
        read_ptr <= (read_ptr == PW'(DEPTH - 1)) ? '0 : read_ptr + 1'b1;
      end
      count <= count_next;
      occupied <= count_next != '0;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PARTS; p++) begin
      if (!rst_n) begin
        read_ptr_copy[p] <= '0;
        occupied_copy[p] <= 1'b0;
      end else begin
        if (queue_pop) begin
          read_ptr_copy[p] <= (read_ptr == PW'(DEPTH - 1)) ? '0 : read_ptr + 1'b1;
        end
        occupied_copy[p] <= count_next != '0;
      end
    end
  end

  // an arrival that bypasses the empty queue also writes the free entry under
  // the write pointer, which keeps the pop decision off the entry enables
  always_ff @(posedge clk) begin
    if (in_valid) begin
      entry[write_ptr] <= in_data;
    end
  end

  // registered permit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_ready <= 1'b0;
    end else begin
      port_ready <= !stop && (count_next <= CW'(DEPTH - WINDOW));
    end
  end

  assign empty = !occupied && !in_valid;

endmodule
