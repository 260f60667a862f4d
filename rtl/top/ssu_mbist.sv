module ssu_mbist #(
  parameter int DEPTH = 256,
  parameter int DRAIN = 8
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       start,
  output logic       done,
  output logic       bist_en,
  output logic       bist_ce,
  output logic       bist_we,
  output logic [7:0] bist_addr,
  output logic       bist_data,
  output logic       bist_cmp,
  output logic       bist_clear
);

  localparam logic [7:0] LAST = 8'(DEPTH - 1);

  typedef enum logic [1:0] {
    IDLE,
    CLEAR,
    RUN,
    FLUSH
  } phase_t;

  phase_t     phase;
  logic [2:0] element;
  logic       second;
  logic [7:0] address;
  logic [3:0] flush_count;

  // march c-: w0 up, r0 w1 up, r1 w0 up, r0 w1 down, r1 w0 down, r0 up
  logic       two_ops;
  logic       descending;
  logic       op_write;
  logic       op_value;
  logic       element_end;
  logic       last_op;

  assign two_ops = (element != 3'd0) & (element != 3'd5);
  assign descending = (element == 3'd3) | (element == 3'd4);
  assign op_write = second | (element == 3'd0);
  assign op_value = second ? ((element == 3'd1) | (element == 3'd3)) : ((element == 3'd2) | (element == 3'd4));
  assign element_end = (descending ? (address == 8'd0) : (address == LAST)) & (second | ~two_ops);
  assign last_op = element_end & (element == 3'd5);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= IDLE;
      element <= 3'd0;
      second <= 1'b0;
      address <= 8'd0;
      flush_count <= 4'd0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      case (phase)
        IDLE: begin
          if (start) begin
            phase <= CLEAR;
            element <= 3'd0;
            second <= 1'b0;
            address <= 8'd0;
          end
        end
        CLEAR: begin
          phase <= RUN;
        end
        RUN: begin
          if (two_ops && !second) begin
            second <= 1'b1;
          end else begin
            second <= 1'b0;
            if (last_op) begin
              phase <= FLUSH;
              flush_count <= 4'(DRAIN - 1);
            end else if (element_end) begin
              element <= element + 3'd1;
              address <= (element == 3'd2 || element == 3'd3) ? LAST : 8'd0;
            end else begin
              address <= descending ? address - 8'd1 : address + 8'd1;
            end
          end
        end
        default: begin
          flush_count <= flush_count - 4'd1;
          if (flush_count == 4'd0) begin
            phase <= IDLE;
            done <= 1'b1;
          end
        end
      endcase
    end
  end

  // bus register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_en <= 1'b0;
      bist_ce <= 1'b0;
      bist_we <= 1'b0;
      bist_addr <= 8'd0;
      bist_data <= 1'b0;
      bist_cmp <= 1'b0;
      bist_clear <= 1'b0;
    end else begin
      bist_en <= (phase != IDLE) ? ~(phase == FLUSH && flush_count == 4'd0) : start;
      bist_clear <= phase == IDLE && start;
      bist_ce <= phase == RUN;
      bist_we <= phase == RUN && op_write;
      bist_cmp <= phase == RUN && !op_write;
      bist_addr <= address;
      bist_data <= op_value;
    end
  end

endmodule
