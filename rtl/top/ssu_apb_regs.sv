module ssu_apb_regs (
  input  logic             clk,
  input  logic             rst_n,

  // from the bus side
  input  logic             apb_running,
  input  logic             request_toggle,
  input  logic             hold_write,
  input  logic [11:0]      hold_address,
  input  logic [31:0]      hold_data,
  output logic             core_running,
  output logic             ack_toggle,
  output logic [31:0]      response_data,
  output logic             response_error,

  // configuration ports of the slices
  output logic             cfg_valid,
  output logic             cfg_write,
  output logic [5:0]       cfg_addr,
  output logic [27:0]      cfg_wdata,
  input  logic             cfg_rvalid,
  input  logic [27:0]      cfg_rdata,
  output logic             cfg_invalidate,
  input  logic             cfg_busy,
  input  logic             cfg_idle,
  output logic             slice_idle,

  // shared cache and memory test
  output logic [39:8]      atlas_base,
  output logic             cache_invalidate,
  input  logic             cache_invalidate_busy,
  input  logic             axi_error,
  input  logic             mbist_active,
  input  logic             mbist_running,
  input  logic             mbist_invalidate,
  input  logic             mbist_descriptors_lost,
  output logic             invalidate_busy
);

  localparam logic [31:0] ID_VALUE = 32'h0A55_0001;

  // bus side state, synchronized
  logic apb_running_sync;
  logic request_sync;

  ssu_sync #(.WIDTH(2)) u_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d({apb_running, request_toggle}),
    .q({apb_running_sync, request_sync})
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_running <= 1'b0;
    end else begin
      core_running <= 1'b1;
    end
  end

  // transfer detection; after a reset of either side the toggle must first read
  // zero, and a change counts only if it is still there one cycle later with the
  // bus side out of reset
  logic link_reset;
  logic aligned;
  logic request_seen;
  logic change;
  logic candidate;
  logic accept;

  assign link_reset = ~rst_n | ~apb_running_sync;
  assign change = aligned & (request_sync != request_seen);

  // access
  typedef enum logic [1:0] {
    IDLE,
    EXECUTE,
    READ_WAIT,
    RESPOND
  } phase_t;

  phase_t      phase;
  logic        access_write;
  logic [11:0] access_address;
  logic [31:0] access_data;

  assign accept = candidate & change & (phase == IDLE);

  always_ff @(posedge clk) begin
    if (link_reset) begin
      aligned <= 1'b0;
      request_seen <= 1'b0;
      candidate <= 1'b0;
    end else begin
      if (!request_sync) begin
        aligned <= 1'b1;
      end
      candidate <= change & (phase == IDLE) & ~candidate;
      if (accept) begin
        request_seen <= request_sync;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      access_write <= hold_write;
      access_address <= hold_address;
      access_data <= hold_data;
    end
  end

  // register decode
  logic is_aligned;
  logic is_id;
  logic is_ctrl;
  logic is_status;
  logic is_base_low;
  logic is_base_high;
  logic is_descriptor;

  assign is_aligned = access_address[1:0] == 2'b00;
  assign is_id = is_aligned & (access_address[11:2] == 10'h000);
  assign is_ctrl = is_aligned & (access_address[11:2] == 10'h001);
  assign is_status = is_aligned & (access_address[11:2] == 10'h002);
  assign is_base_low = is_aligned & (access_address[11:2] == 10'h003);
  assign is_base_high = is_aligned & (access_address[11:2] == 10'h004);
  assign is_descriptor = is_aligned & (access_address[11:8] == 4'h1);

  logic        descriptors_lost;
  logic        axi_error_flag;
  logic        invalidate_request;
  logic [31:0] status_value;

  assign status_value = {28'd0, axi_error_flag, mbist_running, descriptors_lost, invalidate_busy};

  // returns from the slices, already merged over the column
  logic        read_valid_q;
  logic [27:0] read_data_q;
  logic        busy_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid_q <= 1'b0;
      busy_q <= 1'b0;
      slice_idle <= 1'b0;
    end else begin
      read_valid_q <= cfg_rvalid;
      busy_q <= cfg_busy;
      slice_idle <= cfg_idle;
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_rvalid) begin
      read_data_q <= cfg_rdata;
    end
  end

  logic       command_valid;
  logic       command_write;
  logic       command_read;
  logic       refused;

  // descriptor and control accesses are refused while a memory test holds the slices
  assign refused = mbist_active & (is_descriptor | is_ctrl);
  assign command_valid = (phase == EXECUTE) & is_descriptor & ~refused;
  assign command_write = access_write;
  assign command_read = command_valid & ~access_write;

  always_ff @(posedge clk) begin
    if (link_reset) begin
      phase <= IDLE;
      ack_toggle <= 1'b0;
    end else begin
      case (phase)
        IDLE: begin
          if (accept) begin
            phase <= EXECUTE;
          end
        end
        EXECUTE: begin
          phase <= command_read ? READ_WAIT : RESPOND;
        end
        READ_WAIT: begin
          if (read_valid_q) begin
            phase <= RESPOND;
          end
        end
        default: begin
          phase <= IDLE;
          ack_toggle <= ~ack_toggle;
        end
      endcase
    end
  end

  // response, held for the bus side until the next transfer
  always_ff @(posedge clk) begin
    if (phase == EXECUTE) begin
      response_error <= 1'b0;
      response_data <= 32'd0;
      if (refused) begin
        response_error <= 1'b1;
      end else if (access_write) begin
        response_error <= ~(is_ctrl | is_status | is_base_low | is_base_high | is_descriptor);
      end else begin
        if (is_id) begin
          response_data <= ID_VALUE;
        end else if (is_status) begin
          response_data <= status_value;
        end else if (is_base_low) begin
          response_data <= {atlas_base[31:8], 8'd0};
        end else if (is_base_high) begin
          response_data <= {24'd0, atlas_base[39:32]};
        end else if (!is_ctrl && !is_descriptor) begin
          response_error <= 1'b1;
        end
      end
    end else if (phase == READ_WAIT && read_valid_q) begin
      response_data <= {4'd0, read_data_q};
    end
  end

  // registers
  logic write_strobe;

  assign write_strobe = (phase == EXECUTE) & access_write & ~refused;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      atlas_base <= '0;
      descriptors_lost <= 1'b1;
      axi_error_flag <= 1'b0;
    end else begin
      if (write_strobe && is_base_low) begin
        atlas_base[31:8] <= access_data[31:8];
      end
      if (write_strobe && is_base_high) begin
        atlas_base[39:32] <= access_data[7:0];
      end
      if (mbist_descriptors_lost) begin
        descriptors_lost <= 1'b1;
      end else if (write_strobe && is_status && access_data[1]) begin
        descriptors_lost <= 1'b0;
      end
      if (axi_error) begin
        axi_error_flag <= 1'b1;
      end else if (write_strobe && is_status && access_data[3]) begin
        axi_error_flag <= 1'b0;
      end
    end
  end

  assign invalidate_request = (write_strobe & is_ctrl & access_data[0]) | mbist_invalidate;

  // configuration command, head of the chain along the slices
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_valid <= 1'b0;
    end else begin
      cfg_valid <= command_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (command_valid) begin
      cfg_write <= command_write;
      cfg_addr <= access_address[7:2];
      cfg_wdata <= access_data[27:0];
    end
  end

  // invalidate of both cache levels; a request during one is kept and issued
  // after it, because a slice takes a new invalidate only when idle. The settle
  // time covers the command chain to the slices and the busy chain back, so a
  // busy flag that has not yet arrived is never read as done.
  logic       invalidate_pending;
  logic       invalidate_active;
  logic [3:0] settle_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      invalidate_pending <= 1'b0;
      invalidate_active <= 1'b0;
      settle_count <= 4'd0;
      cfg_invalidate <= 1'b0;
      cache_invalidate <= 1'b0;
    end else begin
      cfg_invalidate <= 1'b0;
      cache_invalidate <= 1'b0;
      if (invalidate_request) begin
        invalidate_pending <= 1'b1;
      end
      if (!invalidate_active && (invalidate_pending || invalidate_request)) begin
        invalidate_pending <= 1'b0;
        invalidate_active <= 1'b1;
        settle_count <= 4'd11;
        cfg_invalidate <= 1'b1;
        cache_invalidate <= 1'b1;
      end else if (invalidate_active) begin
        if (settle_count != 4'd0) begin
          settle_count <= settle_count - 4'd1;
        end else if (!busy_q && !cache_invalidate_busy) begin
          invalidate_active <= 1'b0;
        end
      end
    end
  end

  assign invalidate_busy = invalidate_pending | invalidate_active;

endmodule
