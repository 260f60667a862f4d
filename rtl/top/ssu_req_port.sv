module ssu_req_port #(
  parameter int WIDTH = 288
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             hold,
  input  logic             port_valid,
  output logic             port_ready,
  input  logic [WIDTH-1:0] port_data,
  output logic             slice_valid,
  input  logic             slice_ready,
  output logic [WIDTH-1:0] slice_data
);

  logic             permit;
  logic             accept;
  logic             load;
  logic             from_port;
  logic [1:0]       count;
  logic [1:0]       count_next;
  logic [WIDTH-1:0] entry [2];
  logic             read_pointer;
  logic             write_pointer;
  logic             push;
  logic             pop;

  assign accept = port_valid & port_ready;

  // the slice takes one transfer a cycle while its permit, seen here one cycle late, is up
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      permit <= 1'b0;
    end else begin
      permit <= slice_ready;
    end
  end

  assign load = permit & ~hold & ((count != 2'd0) | accept);
  assign from_port = count == 2'd0;
  assign pop = load & ~from_port;
  assign push = accept & ~(load & from_port);

  // west edge register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_valid <= 1'b0;
    end else begin
      slice_valid <= load;
    end
  end

  // the data registers load whenever they may, and only the valid bits look at
  // req_valid, which keeps the late input off the wide enables
  always_ff @(posedge clk) begin
    if (permit && !hold) begin
      slice_data <= from_port ? port_data : entry[read_pointer];
    end
  end

  // skid entries
  always_ff @(posedge clk) begin
    if (port_ready) begin
      entry[write_pointer] <= port_data;
    end
  end

  always_comb begin
    count_next = count;
    if (push && !pop) begin
      count_next = count + 2'd1;
    end else if (pop && !push) begin
      count_next = count - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 2'd0;
      read_pointer <= 1'b0;
      write_pointer <= 1'b0;
      port_ready <= 1'b0;
    end else begin
      count <= count_next;
      if (pop) begin
        read_pointer <= ~read_pointer;
      end
      if (push) begin
        write_pointer <= ~write_pointer;
      end
      port_ready <= (count + 2'(port_ready) - 2'(pop) < 2'd2) & ~hold;
    end
  end

endmodule
