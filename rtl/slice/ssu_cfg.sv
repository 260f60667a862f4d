module ssu_cfg (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [5:0]  cfg_addr,
  input  logic [27:0] cfg_wdata,
  output logic        cfg_rvalid,
  output logic [27:0] cfg_rdata,
  input  logic        cfg_invalidate,
  output logic        cfg_busy,
  output logic        cfg_idle,
  input  logic        bist_en,
  input  logic        split_open,
  input  logic        slice_idle,
  output logic        desc_access,
  output logic        desc_write,
  output logic [5:0]  desc_addr,
  output logic [27:0] desc_wdata,
  input  logic [27:0] desc_rdata,
  output logic        start_block,
  output logic        stop,
  output logic        invalidate
);

  // boundary registers
  logic        command_valid;
  logic        command_write;
  logic [5:0]  command_addr;
  logic [27:0] command_wdata;
  logic        invalidate_request;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_valid <= 1'b0;
      invalidate_request <= 1'b0;
    end else begin
      command_valid <= cfg_valid;
      invalidate_request <= cfg_invalidate;
    end
  end

  always_ff @(posedge clk) begin
    command_write <= cfg_write;
    command_addr <= cfg_addr;
    command_wdata <= cfg_wdata;
  end

  // a write waits while a quad is part-way through its passes, so that all
  // lanes of one quad see the same descriptors
  logic        pending;
  logic        pending_write;
  logic [5:0]  pending_addr;
  logic [27:0] pending_wdata;
  logic        current_valid;
  logic        current_write;
  logic        go;

  assign current_valid = pending || command_valid;
  assign current_write = pending ? pending_write : command_write;
  assign go = current_valid && !(current_write && split_open);

  assign desc_access = go;
  assign desc_write = current_write;
  assign desc_addr = pending ? pending_addr : command_addr;
  assign desc_wdata = pending ? pending_wdata : command_wdata;
  assign start_block = pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else begin
      pending <= current_valid && !go;
    end
  end

  always_ff @(posedge clk) begin
    if (current_valid && !go) begin
      pending_write <= desc_write;
      pending_addr <= desc_addr;
      pending_wdata <= desc_wdata;
    end
  end

  // read return, four cycles after the command at the pins
  logic        reading;
  logic        read_valid;
  logic [27:0] read_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      reading <= go && !current_write;
      read_valid <= reading;
    end
  end

  always_ff @(posedge clk) begin
    if (reading) begin
      read_data <= desc_rdata;
    end
  end

  // the answer passes a second register so that layout can place the output
  // stage at the north pins, far from the descriptor macros
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_rvalid <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      cfg_rvalid <= read_valid;
      if (read_valid) begin
        cfg_rdata <= read_data;
      end
    end
  end

  // invalidate sequence: stop requests, drain, clear the tags, resume
  typedef enum logic [1:0] {
    RUN,
    DRAIN,
    CLEAR
  } sequence_state_t;

  sequence_state_t state;
  sequence_state_t state_next;
  logic            bist_before;
  logic            trigger;
  logic [2:0]      wait_count;

  // requests allowed by the last ready can still land four cycles after stop,
  // and the idle flag is one cycle late, so it is trusted from the fifth cycle
  localparam logic [2:0] DRAIN_CYCLES = 3'd5;

  assign trigger = invalidate_request || (bist_before && !bist_en);

  always_comb begin
    state_next = state;
    case (state)
      RUN: begin
        if (trigger) begin
          state_next = DRAIN;
        end
      end
      DRAIN: begin
        if (wait_count >= DRAIN_CYCLES && cfg_idle) begin
          state_next = CLEAR;
        end
      end
      default: begin
        state_next = RUN;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= RUN;
      wait_count <= '0;
      bist_before <= 1'b0;
      cfg_busy <= 1'b0;
      cfg_idle <= 1'b0;
    end else begin
      state <= state_next;
      if (state != DRAIN) begin
        wait_count <= '0;
      end else if (wait_count != 3'd7) begin
        wait_count <= wait_count + 3'd1;
      end
      bist_before <= bist_en;
      cfg_busy <= state_next != RUN;
      cfg_idle <= slice_idle;
    end
  end

  assign stop = (state != RUN) || trigger || bist_en;
  assign invalidate = state == CLEAR;

endmodule
