module ssu_mbist_seq (
  input  logic             clk,
  input  logic             rst_n,

  // test access port, held in its own clock domain
  input  logic             start_request,
  input  logic [4:0]       start_mask,
  output logic             start_ack,
  output logic             status_request,
  input  logic             status_ack,
  output logic [5:0]       status_word,

  // drain
  input  logic             slice_idle,
  input  logic             cache_idle,
  input  logic             invalidate_busy,
  output logic             request_hold,
  output logic             cache_hold,
  output logic             running,
  output logic             invalidate,
  output logic             descriptors_lost,

  // controllers
  output logic [4:0]       controller_start,
  input  logic [4:0]       controller_done,
  output logic [4:0]       fail_clear,
  output logic [4:0]       fail_capture
);

  typedef enum logic [2:0] {
    IDLE,
    SETTLE,
    DRAIN,
    RUN,
    RESTORE,
    FINISH
  } phase_t;

  // start from the test clock; a request seen in the first cycles after reset
  // is a leftover from before it and only updates the edge detector
  logic       request_sync;
  logic       request_seen;
  logic [1:0] armed_count;
  logic       start_edge;

  ssu_sync #(.WIDTH(1)) u_start_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(start_request),
    .q(request_sync)
  );

  assign start_ack = request_sync;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_seen <= 1'b0;
      armed_count <= 2'd0;
    end else begin
      request_seen <= request_sync;
      if (armed_count != 2'd3) begin
        armed_count <= armed_count + 2'd1;
      end
    end
  end

  assign start_edge = (armed_count == 2'd3) & request_sync & ~request_seen;

  // the start is published once the clear has passed the two relay registers
  // to the fail flags of the farthest region
  localparam logic [3:0] PUBLISH_COUNT = 4'd12;

  // sequence
  phase_t     phase;
  logic [4:0] mask;
  logic [4:0] pending;
  logic [3:0] wait_count;
  logic       busy;
  logic [4:0] done_flags;
  logic       publish;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= IDLE;
      mask <= 5'd0;
      pending <= 5'd0;
      wait_count <= 4'd0;
      busy <= 1'b0;
      done_flags <= 5'd0;
      fail_clear <= 5'd0;
      fail_capture <= 5'd0;
      controller_start <= 5'd0;
      invalidate <= 1'b0;
      descriptors_lost <= 1'b0;
      publish <= 1'b1;
    end else begin
      controller_start <= 5'd0;
      fail_clear <= 5'd0;
      fail_capture <= 5'd0;
      invalidate <= 1'b0;
      descriptors_lost <= 1'b0;
      publish <= 1'b0;
      case (phase)
        IDLE: begin
          if (start_edge && start_mask != 5'd0) begin
            phase <= SETTLE;
            mask <= start_mask;
            wait_count <= 4'd15;
            busy <= 1'b1;
            done_flags <= done_flags & ~start_mask;
            fail_clear <= start_mask;
          end
        end
        SETTLE: begin
          wait_count <= wait_count - 4'd1;
          if (wait_count == PUBLISH_COUNT) begin
            publish <= 1'b1;
          end
          if (wait_count == 4'd0) begin
            phase <= DRAIN;
          end
        end
        DRAIN: begin
          if (slice_idle && cache_idle && !invalidate_busy) begin
            phase <= RUN;
            controller_start <= mask;
            pending <= mask;
          end
        end
        RUN: begin
          pending <= pending & ~controller_done;
          if ((pending & ~controller_done) == 5'd0) begin
            phase <= RESTORE;
            invalidate <= 1'b1;
            descriptors_lost <= 1'b1;
            wait_count <= 4'd7;
            fail_capture <= mask;
          end
        end
        RESTORE: begin
          if (wait_count != 4'd0) begin
            wait_count <= wait_count - 4'd1;
          end else if (!invalidate_busy) begin
            phase <= FINISH;
          end
        end
        default: begin
          phase <= IDLE;
          busy <= 1'b0;
          done_flags <= done_flags | mask;
          publish <= 1'b1;
        end
      endcase
    end
  end

  assign request_hold = phase != IDLE;
  assign cache_hold = phase == RUN;
  assign running = busy;

  // status handshake toward the test clock. The request is held until it is acknowledged and is
  // raised again for any publication that came meanwhile. The acknowledge synchronizer is not
  // reset, so that after rst_n no request is raised while the tck side still acknowledges the last.
  logic       status_ack_sync;
  logic       status_pending;
  logic [2:0] status_settle;
  logic       status_raise;

  ssu_sync #(.WIDTH(1)) u_status_ack_sync (
    .clk(clk),
    .rst_n(1'b1),
    .d(status_ack),
    .q(status_ack_sync)
  );

  // The request rises 9 cycles after the last change. With TMS low at the first tck edge after
  // trst_n, the tck side can load on a request that it still sees from before and acknowledge just
  // as a new one rises, so the status must already be stable at that load.
  assign status_raise = !status_request && !status_ack_sync && status_pending && status_settle == 3'd7 && !publish;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_request <= 1'b0;
      status_pending <= 1'b1;
      status_settle <= 3'd0;
    end else begin
      if (publish) begin
        status_settle <= 3'd0;
      end else if (status_settle != 3'd7) begin
        status_settle <= status_settle + 3'd1;
      end

      if (publish) begin
        status_pending <= 1'b1;
      end else if (status_raise) begin
        status_pending <= 1'b0;
      end

      if (status_request && status_ack_sync) begin
        status_request <= 1'b0;
      end else if (status_raise) begin
        status_request <= 1'b1;
      end
    end
  end

  assign status_word = {done_flags, busy};

endmodule
