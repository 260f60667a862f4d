module ssu_res_port #(
  parameter int WIDTH = 40
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             slice_valid,
  output logic             slice_ready,
  input  logic [WIDTH-1:0] slice_data,
  output logic             port_valid,
  input  logic             port_ready,
  output logic [WIDTH-1:0] port_data
);

  // the permit stays up while the output register and the spares could take
  // three more transfers, the most that a falling permit still lets through
  localparam int SPARE = 4;

  logic             out_free;
  logic             out_load;
  logic             out_from_slice;
  logic [2:0]       count;
  logic [2:0]       count_next;
  logic [1:0]       read_pointer;
  logic [1:0]       write_pointer;
  logic [WIDTH-1:0] entry [SPARE];
  logic             push;
  logic             pop;
  logic [3:0]       held_next;

  assign out_free = ~port_valid | port_ready;
  assign out_load = out_free & ((count != 3'd0) | slice_valid);
  assign out_from_slice = count == 3'd0;
  assign pop = out_load & ~out_from_slice;
  assign push = slice_valid & ~(out_load & out_from_slice);

  // output register, also the crossing register whenever the spares are empty
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else if (out_free) begin
      port_valid <= out_load;
    end
  end

  // the data loads whenever the register is free, so the late res_ready sees
  // one gate ahead of the enables
  always_ff @(posedge clk) begin
    if (out_free) begin
      port_data <= out_from_slice ? slice_data : entry[read_pointer];
    end
  end

  // spare entries
  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_pointer] <= slice_data;
    end
  end

  always_comb begin
    count_next = count;
    if (push && !pop) begin
      count_next = count + 3'd1;
    end else if (pop && !push) begin
      count_next = count - 3'd1;
    end
  end

  // a drain in this cycle is not credited, which keeps the outer ready out of the permit path
  assign held_next = {1'b0, count} + {3'b000, port_valid} + {3'b000, slice_valid};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 3'd0;
      read_pointer <= 2'd0;
      write_pointer <= 2'd0;
      slice_ready <= 1'b0;
    end else begin
      count <= count_next;
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      slice_ready <= held_next <= 4'(SPARE + 1 - 3);
    end
  end

endmodule
