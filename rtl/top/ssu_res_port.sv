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
  // three more transfers, the most that a falling permit still lets through.
  // a drain in the same cycle is not counted, which keeps res_ready out of it
  localparam int SPARE = 4;

  logic             out_free;
  logic             out_load;
  logic             spares_empty;
  logic             available;
  logic [2:0]       count;
  logic [2:0]       read_pointer;
  logic [2:0]       write_pointer;
  logic [WIDTH-1:0] entry [SPARE];
  logic [3:0]       held_next;

  assign count = write_pointer - read_pointer;
  assign spares_empty = write_pointer == read_pointer;
  assign available = ~spares_empty | slice_valid;

  // res_ready only selects register loads, here and in the byte groups below
  assign out_free = ~port_valid | port_ready;
  assign out_load = out_free & available;

  // every arrival is written, also one that goes straight on to the output
  // register, so that the write side never waits for res_ready
  always_ff @(posedge clk) begin
    if (slice_valid) begin
      entry[write_pointer[1:0]] <= slice_data;
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else if (out_free) begin
      port_valid <= available;
    end
  end

  // Each byte group of the output register has its own copy of port_valid
  // for its load enable, so that res_ready drives five small enable nets
  // instead of one net over every data bit.
  localparam int GROUPS = (WIDTH + 7) / 8;

  logic [WIDTH-1:0]  next_data;
  logic [GROUPS-1:0] valid_copy;
  logic [GROUPS-1:0] group_free;

  assign next_data = spares_empty ? slice_data : entry[read_pointer[1:0]];

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    localparam int LOW = 8 * g;
    localparam int BITS = (WIDTH - LOW < 8) ? WIDTH - LOW : 8;

    assign group_free[g] = ~valid_copy[g] | port_ready;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_copy[g] <= 1'b0;
      end else if (group_free[g]) begin
        valid_copy[g] <= available;
      end
    end

    always_ff @(posedge clk) begin
      if (group_free[g]) begin
        port_data[LOW +: BITS] <= next_data[LOW +: BITS];
      end
    end
  end

  // pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= 3'd0;
      write_pointer <= 3'd0;
    end else begin
      if (out_load) begin
        read_pointer <= read_pointer + 3'd1;
      end
      if (slice_valid) begin
        write_pointer <= write_pointer + 3'd1;
      end
    end
  end

  // permit
  assign held_next = {1'b0, count} + {3'b000, port_valid} + {3'b000, slice_valid};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_ready <= 1'b0;
    end else begin
      slice_ready <= held_next <= 4'(SPARE + 1 - 3);
    end
  end

endmodule
