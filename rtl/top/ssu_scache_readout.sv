module ssu_scache_readout (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [3:0]            fill_rst_n,
  output logic                  accept,
  input  logic                  start,
  input  logic [17:0]           start_line,
  input  logic [3:0]            start_mask,
  output logic                  finish,
  input  logic                  write_valid,
  input  logic [2:0]            write_row,
  output logic                  read_valid,
  output logic [2:0]            read_row,
  output logic [7:0]            read_set,
  input  logic [7:0][255:0]     read_data,
  output logic [3:0]            fill_valid,
  output logic [3:0][17:0]      fill_line,
  output logic [3:0][3:0]       fill_beat,
  output logic [3:0][127:0]     fill_data,
  output logic                  idle
);

  logic        active;
  logic [17:0] line;
  logic [3:0]  mask;
  logic [2:0]  row;
  logic        sram_valid;
  logic [2:0]  sram_row;
  logic [7:0]  sram_select;
  logic [17:0] sram_line;
  logic [3:0]  sram_mask;

  // a row is read every other cycle and leaves as two half-rows, and a line
  // write into the same data memory takes the cycle first
  assign read_valid = active & ~sram_valid & ~(write_valid & (write_row == row));
  assign read_row = row;
  assign read_set = line[7:0];
  assign finish = read_valid & (row == 3'd7);
  assign accept = ~active | finish;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else if (accept) begin
      active <= start;
    end
  end

  always_ff @(posedge clk) begin
    if (accept && start) begin
      line <= start_line;
      mask <= start_mask;
      row <= 3'd0;
    end else if (read_valid) begin
      row <= row + 3'd1;
    end
  end

  // memory output stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sram_valid <= 1'b0;
    end else begin
      sram_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      sram_row <= row;
      sram_select <= 8'b1 << row;
      sram_line <= line;
      sram_mask <= mask;
    end
  end

  // upper half-row, sent one cycle after the lower
  // reads are at least two cycles apart, so the memory output stage still
  // holds the row, line and mask of the upper half
  logic         upper_valid;
  logic [127:0] upper_data;
  logic [255:0] row_data;

  // one-hot select, so each data memory gates its own outputs before the merge
  always_comb begin
    row_data = '0;
    for (int r = 0; r < 8; r++) begin
      row_data = row_data | (read_data[r] & {256{sram_select[r]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upper_valid <= 1'b0;
    end else begin
      upper_valid <= sram_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (sram_valid) begin
      upper_data <= row_data[255:128];
    end
  end

  // fill register in the cache
  logic         bus_valid;
  logic [3:0]   bus_mask;
  logic [17:0]  bus_line;
  logic [3:0]   bus_beat;
  logic [127:0] bus_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_valid <= 1'b0;
    end else begin
      bus_valid <= sram_valid | upper_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (sram_valid) begin
      bus_mask <= sram_mask;
      bus_line <= sram_line;
      bus_beat <= {sram_row, 1'b0};
      bus_data <= row_data[127:0];
    end else if (upper_valid) begin
      bus_mask <= sram_mask;
      bus_line <= sram_line;
      bus_beat <= {sram_row, 1'b1};
      bus_data <= upper_data;
    end
  end

  // chain down the east strip, one register at each slice's north edge. A
  // stage passes on every half-row for its own slice or one further south, so
  // slice k sees the fill bus k cycles after slice 0. Bit j of a stage marks a
  // half-row for slice j, and stage k keeps bits k to 3 only.
  logic [3:0][3:0] pass;

  for (genvar k = 0; k < 4; k++) begin : g_slice
    logic [3:k]   take;
    logic [17:0]  take_line;
    logic [3:0]   take_beat;
    logic [127:0] take_data;

    if (k == 0) begin : g_head
      assign take = bus_valid ? bus_mask : 4'd0;
      assign take_line = bus_line;
      assign take_beat = bus_beat;
      assign take_data = bus_data;
    end else begin : g_link
      assign take = pass[k - 1][3:k];
      assign take_line = fill_line[k - 1];
      assign take_beat = fill_beat[k - 1];
      assign take_data = fill_data[k - 1];
    end

    always_ff @(posedge clk) begin
      if (!fill_rst_n[k]) begin
        pass[k][3:k] <= '0;
      end else begin
        pass[k][3:k] <= take;
      end
    end

    always_ff @(posedge clk) begin
      if (take != '0) begin
        fill_line[k] <= take_line;
        fill_beat[k] <= take_beat;
        fill_data[k] <= take_data;
      end
    end

    assign fill_valid[k] = pass[k][k];
  end

  // the last stage empties four cycles after a half-row leaves the bus
  // register; a local copy of that keeps the far stages out of the idle flag
  logic [3:0] chain_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chain_busy <= 4'd0;
    end else begin
      chain_busy <= {chain_busy[2:0], bus_valid};
    end
  end

  assign idle = ~active & ~sram_valid & ~upper_valid & ~bus_valid & (chain_busy == 4'd0);

endmodule
