module ssu_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,

  // memory test, toward the core clock
  output logic        start_request,
  output logic [4:0]  start_mask,
  input  logic        start_ack,
  input  logic        status_request,
  output logic        status_ack,
  input  logic [94:0] status_word
);

  localparam logic [31:0] IDCODE_VALUE = 32'h0A55_0001;

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  tap_state_t  state;
  tap_state_t  state_next;
  logic [3:0]  instruction;
  logic [3:0]  instruction_shift;
  logic [94:0] data_shift;
  logic [94:0] status_shadow;
  logic        ack_sync;
  logic        status_sync;
  logic        status_load;

  // controller
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      default:          state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // instruction register
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction_shift <= 4'b0001;
      instruction <= IR_IDCODE;
    end else begin
      case (state)
        TEST_LOGIC_RESET: instruction <= IR_IDCODE;
        CAPTURE_IR:       instruction_shift <= 4'b0001;
        SHIFT_IR:         instruction_shift <= {tdi, instruction_shift[3:1]};
        UPDATE_IR:        instruction <= instruction_shift;
        default:          ;
      endcase
    end
  end

  // data registers share one shift path, entered at the selected length
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      data_shift <= '0;
    end else if (state == CAPTURE_DR) begin
      case (instruction)
        IR_IDCODE:       data_shift[31:0] <= IDCODE_VALUE;
        IR_MBIST_CTRL:   data_shift[4:0] <= start_mask;
        IR_MBIST_STATUS: data_shift <= status_shadow;
        default:         data_shift[0] <= 1'b0;
      endcase
    end else if (state == SHIFT_DR) begin
      case (instruction)
        IR_IDCODE:       data_shift[31:0] <= {tdi, data_shift[31:1]};
        IR_MBIST_CTRL:   data_shift[4:0] <= {tdi, data_shift[4:1]};
        IR_MBIST_STATUS: data_shift <= {tdi, data_shift[94:1]};
        default:         data_shift[0] <= tdi;
      endcase
    end
  end

  // test data out changes on the falling edge
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= instruction_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= data_shift[0];
    end else begin
      tdo <= 1'b0;
    end
  end

  // memory test start, a level held until the core clock side returns it
  ssu_sync #(.WIDTH(1)) u_ack_sync (
    .clk(tck),
    .rst_n(1'b1),
    .d(start_ack),
    .q(ack_sync)
  );

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      start_request <= 1'b0;
      start_mask <= 5'd0;
    end else if (state == UPDATE_DR && instruction == IR_MBIST_CTRL && data_shift[4:0] != 5'd0 && !start_request && !ack_sync) begin
      start_request <= 1'b1;
      start_mask <= data_shift[4:0];
    end else if (ack_sync) begin
      start_request <= 1'b0;
    end
  end

  // status copy, loaded once for each request from the core clock side and never in
  // Test-Logic-Reset. trst_n clears only the acknowledge, so the copy survives it and the request
  // still seen afterwards loads it again.
  ssu_sync #(.WIDTH(1)) u_status_sync (
    .clk(tck),
    .rst_n(1'b1),
    .d(status_request),
    .q(status_sync)
  );

  assign status_load = (state != TEST_LOGIC_RESET) & status_sync & ~status_ack;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      status_ack <= 1'b0;
    end else if (status_load) begin
      status_ack <= 1'b1;
    end else if (!status_sync) begin
      status_ack <= 1'b0;
    end
  end

  always_ff @(posedge tck) begin
    if (status_load) begin
      status_shadow <= status_word;
    end
  end

endmodule
