module ssu_bank_array (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                read_load,
  input  logic [15:0]         read_ce,
  input  logic [15:0][7:0]    read_addr,
  input  logic                read_issue,
  input  logic                write_valid,
  input  logic [1:0]          write_row,
  input  logic [7:0]          write_entry,
  input  logic [3:0][31:0]    write_data,
  output logic                write_pending,
  output logic [15:0][31:0]   bank_data,
  input  logic                scan_mode,
  input  logic                bist_en,
  input  logic                bist_ce,
  input  logic                bist_we,
  input  logic [7:0]          bist_addr,
  input  logic                bist_data,
  input  logic                bist_cmp,
  input  logic                bist_clear,
  output logic [15:0]         bist_fail
);

  // read request register, held until the read is issued
  logic [15:0]       read_ce_q;
  logic [15:0][7:0]  read_addr_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_ce_q <= '0;
    end else if (read_load) begin
      read_ce_q <= read_ce;
    end
  end

  always_ff @(posedge clk) begin
    if (read_load) begin
      read_addr_q <= read_addr;
    end
  end

  // write request register, loaded by every fill beat
  logic [15:0]       write_we_q;
  logic [7:0]        write_entry_q;
  logic [3:0][31:0]  write_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
      write_we_q <= '0;
    end else begin
      write_pending <= write_valid;
      for (int b = 0; b < 16; b++) begin
        write_we_q[b] <= write_valid & (write_row == b[3:2]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_valid) begin
      write_entry_q <= write_entry;
      write_data_q <= write_data;
    end
  end

  // banks; texel column x[1:0] of a half-row goes to every bank with the same bank[1:0]
  for (genvar b = 0; b < 16; b++) begin : g_bank
    logic       bank_ce;
    logic [7:0] bank_addr;

    assign bank_ce = write_we_q[b] | (read_ce_q[b] & read_issue);
    assign bank_addr = write_we_q[b] ? write_entry_q : read_addr_q[b];

    ssu_sram #(.DEPTH(256), .WIDTH(32)) u_sram (
      .clk(clk),
      .rst_n(rst_n),
      .ce(bank_ce),
      .we(write_we_q[b]),
      .addr(bank_addr),
      .wdata(write_data_q[b % 4]),
      .rdata(bank_data[b]),
      .scan_mode(scan_mode),
      .bist_en(bist_en),
      .bist_ce(bist_ce),
      .bist_we(bist_we),
      .bist_addr(bist_addr),
      .bist_data(bist_data),
      .bist_cmp(bist_cmp),
      .bist_clear(bist_clear),
      .bist_fail(bist_fail[b])
    );
  end

endmodule
