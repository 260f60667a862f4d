module ssu_apb_slave (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  // toward the core clock side
  output logic        apb_running,
  output logic        request_toggle,
  output logic        hold_write,
  output logic [11:0] hold_address,
  output logic [31:0] hold_data,
  input  logic        core_running,
  input  logic        ack_toggle,
  input  logic [31:0] response_data,
  input  logic        response_error
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    CONFIRM,
    CUT
  } phase_t;

  logic   core_running_sync;
  logic   ack_sync;
  logic   link_reset;
  logic   start;
  phase_t phase;

  ssu_sync #(.WIDTH(2)) u_sync (
    .clk(pclk),
    .rst_n(presetn),
    .d({core_running, ack_toggle}),
    .q({core_running_sync, ack_sync})
  );

  always_ff @(posedge pclk) begin
    if (!presetn) begin
      apb_running <= 1'b0;
    end else begin
      apb_running <= 1'b1;
    end
  end

  // the toggle pair restarts from zero whenever either side is in reset
  assign link_reset = ~presetn | ~core_running_sync;

  assign start = (phase == IDLE) & psel & penable & ~pready & core_running_sync & (request_toggle == ack_sync);

  always_ff @(posedge pclk) begin
    if (link_reset) begin
      request_toggle <= 1'b0;
    end else if (start) begin
      request_toggle <= ~request_toggle;
    end
  end

  // held transfer, loaded only when a transfer starts
  always_ff @(posedge pclk) begin
    if (start) begin
      hold_write <= pwrite;
      hold_address <= paddr;
      hold_data <= pwdata;
    end
  end

  // an acknowledge counts only if the core side is still out of reset one cycle
  // later, because its reset also clears the acknowledge toggle
  always_ff @(posedge pclk) begin
    if (!presetn) begin
      phase <= IDLE;
      pready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= 32'd0;
    end else begin
      pready <= 1'b0;
      case (phase)
        IDLE: begin
          if (start) begin
            phase <= WAIT;
          end
        end
        WAIT: begin
          if (!core_running_sync) begin
            phase <= CUT;
          end else if (ack_sync == request_toggle) begin
            phase <= CONFIRM;
          end
        end
        CONFIRM: begin
          if (!core_running_sync) begin
            phase <= CUT;
          end else begin
            phase <= IDLE;
            pready <= 1'b1;
            pslverr <= response_error;
            prdata <= response_data;
          end
        end
        default: begin
          if (core_running_sync) begin
            phase <= IDLE;
            pready <= 1'b1;
            pslverr <= 1'b1;
            prdata <= 32'd0;
          end
        end
      endcase
    end
  end

endmodule
