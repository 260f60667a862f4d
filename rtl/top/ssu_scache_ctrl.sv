module ssu_scache_ctrl #(
  parameter int MSHRS = 8
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              hold,
  input  logic              invalidate,
  output logic              invalidate_busy,
  output logic              idle,
  input  logic [39:8]       atlas_base,
  output logic              axi_error,

  // miss queues
  input  logic [3:0]        head_valid,
  input  logic [3:0]        head_new,
  input  logic [3:0][17:0]  head_line,
  output logic [3:0]        pop,

  // tag memory
  output logic              tag_ce,
  output logic              tag_we,
  output logic [7:0]        tag_addr,
  output logic [31:0]       tag_wdata,
  input  logic [31:0]       tag_rdata,

  // line writes from the read channel
  output logic              write_valid,
  output logic [2:0]        write_row,
  output logic [7:0]        write_set,
  output logic [255:0]      write_data,

  // readout
  input  logic              readout_accept,
  output logic              readout_start,
  output logic [17:0]       readout_line,
  output logic [3:0]        readout_mask,
  input  logic              readout_finish,

  // l2 read port
  input  logic              m_axi_aclken,
  output logic              m_axi_arvalid,
  input  logic              m_axi_arready,
  output logic [2:0]        m_axi_arid,
  output logic [39:0]       m_axi_araddr,
  input  logic              m_axi_rvalid,
  output logic              m_axi_rready,
  input  logic [2:0]        m_axi_rid,
  input  logic [255:0]      m_axi_rdata,
  input  logic [1:0]        m_axi_rresp,
  input  logic              m_axi_rlast
);

  localparam int IW = $clog2(MSHRS);

  typedef enum logic [2:0] {
    FREE,
    REQUEST,
    ISSUE,
    WAIT,
    VALIDATE,
    READY,
    READOUT
  } mshr_state_t;

  typedef enum logic [1:0] {
    LOOKUP_IDLE,
    LOOKUP_READ,
    LOOKUP_COMPARE,
    LOOKUP_CLEAR
  } lookup_state_t;

  mshr_state_t   state [MSHRS];
  logic [17:0]   line [MSHRS];
  logic [3:0]    mask [MSHRS];
  logic [2:0]    beats [MSHRS];

  lookup_state_t lookup_state;
  logic [17:0]   lookup_line;
  logic [3:0]    lookup_slice;
  logic [IW-1:0] lookup_mshr;

  logic          clear_pending;
  logic          clear_active;
  logic [7:0]    clear_addr;

  logic [1:0]    arbiter_pointer;
  logic [IW-1:0] readout_pointer;
  logic [IW-1:0] readout_index;

  logic          beat_valid;
  logic [2:0]    beat_id;
  logic [255:0]  beat_data;
  logic          beat_error;
  logic          beat_last;

  function automatic logic [IW-1:0] first_from(input logic [MSHRS-1:0] request, input logic [IW-1:0] start);
    logic [IW-1:0] index;
    logic [IW-1:0] candidate;
    logic          found;
    index = '0;
    found = 1'b0;
    for (int n = 0; n < MSHRS; n++) begin
      candidate = IW'(start + IW'(n));
      if (!found && request[candidate]) begin
        index = candidate;
        found = 1'b1;
      end
    end
    return index;
  endfunction

  // table views
  logic [MSHRS-1:0] is_free;
  logic [MSHRS-1:0] is_request;
  logic [MSHRS-1:0] is_validate;
  logic [MSHRS-1:0] is_ready;
  logic [MSHRS-1:0] is_mergeable;

  always_comb begin
    for (int i = 0; i < MSHRS; i++) begin
      is_free[i] = state[i] == FREE;
      is_request[i] = state[i] == REQUEST;
      is_validate[i] = state[i] == VALIDATE;
      is_ready[i] = state[i] == READY;
      is_mergeable[i] = (state[i] != FREE) && (state[i] != READOUT);
    end
  end

  // readout start
  logic [IW-1:0] readout_pick;

  assign readout_pick = first_from(is_ready, readout_pointer);
  assign readout_start = readout_accept & (|is_ready);
  assign readout_line = line[readout_pick];
  assign readout_mask = mask[readout_pick];

  // miss arbitration
  logic             arbitrate;
  logic             lookup_settled;
  logic [IW-1:0]    free_pick;
  logic [MSHRS-1:0] readout_taken;
  logic [3:0][MSHRS-1:0] line_match;
  logic [3:0]       merge_any;
  logic [3:0][IW-1:0] merge_index;
  logic [3:0]       set_busy;
  logic [3:0]       eligible;
  logic [1:0]       grant;
  logic             grant_valid;

  // head compares are registered a cycle ahead of the grant, so a head that
  // changed at the last edge, or any head after a lookup left COMPARE with a new
  // line in its entry, waits one cycle. The registered set check can hold a
  // head one cycle after its entry became FREE.
  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      set_busy[k] <= 1'b0;
      for (int i = 0; i < MSHRS; i++) begin
        line_match[k][i] <= line[i] == head_line[k];
        if (!is_free[i] && line[i][7:0] == head_line[k][7:0]) begin
          set_busy[k] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_settled <= 1'b0;
    end else begin
      lookup_settled <= lookup_state != LOOKUP_COMPARE;
    end
  end

  assign arbitrate = (lookup_state == LOOKUP_IDLE) & lookup_settled & ~hold & ~clear_pending & ~clear_active;
  assign free_pick = first_from(is_free, '0);

  // an entry whose readout starts in this cycle has already taken its mask
  always_comb begin
    readout_taken = '0;
    if (readout_start) begin
      readout_taken[readout_pick] = 1'b1;
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      merge_any[k] = 1'b0;
      merge_index[k] = '0;
      for (int i = 0; i < MSHRS; i++) begin
        if (line_match[k][i] && is_mergeable[i] && !readout_taken[i]) begin
          merge_any[k] = 1'b1;
          merge_index[k] = IW'(i);
        end
      end
      eligible[k] = arbitrate & head_valid[k] & ~head_new[k] & ~pop[k] & (merge_any[k] | (~set_busy[k] & (|is_free)));
    end
  end

  always_comb begin
    logic [1:0] candidate;
    grant = '0;
    grant_valid = 1'b0;
    for (int n = 0; n < 4; n++) begin
      candidate = 2'(arbiter_pointer + 2'(n));
      if (!grant_valid && eligible[candidate]) begin
        grant = candidate;
        grant_valid = 1'b1;
      end
    end
  end

  // the granted head leaves its queue one cycle later, which keeps the grant
  // off the shift enables of the queues, and it is not granted again meanwhile
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pop <= '0;
    end else begin
      pop <= '0;
      if (grant_valid) begin
        pop[grant] <= 1'b1;
      end
    end
  end

  // lookup
  logic lookup_hit;

  assign lookup_hit = tag_rdata[10] & (tag_rdata[9:0] == lookup_line[17:8]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_state <= LOOKUP_IDLE;
      arbiter_pointer <= 2'd0;
    end else begin
      case (lookup_state)
        LOOKUP_IDLE: begin
          if (grant_valid) begin
            arbiter_pointer <= grant + 2'd1;
            if (!merge_any[grant]) begin
              lookup_state <= LOOKUP_READ;
            end
          end
        end
        LOOKUP_READ: begin
          lookup_state <= LOOKUP_COMPARE;
        end
        LOOKUP_COMPARE: begin
          lookup_state <= lookup_hit ? LOOKUP_IDLE : LOOKUP_CLEAR;
        end
        default: begin
          lookup_state <= LOOKUP_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_state == LOOKUP_IDLE && grant_valid) begin
      lookup_line <= head_line[grant];
      lookup_slice <= 4'b0001 << grant;
      lookup_mshr <= free_pick;
    end
  end

  // tag port, one user a cycle
  logic          validate_any;
  logic [IW-1:0] validate_pick;
  logic          validate_grant;
  logic          clear_write;

  assign validate_any = |is_validate;
  assign validate_pick = first_from(is_validate, '0);
  assign validate_grant = validate_any & (lookup_state != LOOKUP_READ) & (lookup_state != LOOKUP_CLEAR);
  assign clear_write = clear_active & ~validate_grant & (lookup_state != LOOKUP_READ) & (lookup_state != LOOKUP_CLEAR);

  always_comb begin
    tag_ce = 1'b0;
    tag_we = 1'b0;
    tag_addr = lookup_line[7:0];
    tag_wdata = '0;
    if (lookup_state == LOOKUP_READ) begin
      tag_ce = 1'b1;
    end else if (lookup_state == LOOKUP_CLEAR) begin
      tag_ce = 1'b1;
      tag_we = 1'b1;
    end else if (validate_grant) begin
      tag_ce = 1'b1;
      tag_we = 1'b1;
      tag_addr = line[validate_pick][7:0];
      tag_wdata[10:0] = {1'b1, line[validate_pick][17:8]};
    end else if (clear_write) begin
      tag_ce = 1'b1;
      tag_we = 1'b1;
      tag_addr = clear_addr;
    end
  end

  // tag clear, after reset and on request, once no miss is in flight
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_pending <= 1'b1;
      clear_active <= 1'b0;
      clear_addr <= 8'd0;
    end else begin
      if (invalidate) begin
        clear_pending <= 1'b1;
      end else if (clear_pending && !clear_active && lookup_state == LOOKUP_IDLE && (&is_free)) begin
        clear_pending <= 1'b0;
        clear_active <= 1'b1;
        clear_addr <= 8'd0;
      end
      if (clear_write) begin
        clear_addr <= clear_addr + 8'd1;
        if (clear_addr == 8'd255) begin
          clear_active <= 1'b0;
        end
      end
    end
  end

  assign invalidate_busy = clear_pending | clear_active;

  // next line, picked a cycle ahead so that the enable only selects it, and the
  // base is added on the way into the port register
  logic          next_valid;
  logic [IW-1:0] next_id;
  logic [17:0]   next_line;
  logic          address_free;
  logic          address_load;
  logic [IW-1:0] issue_id;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
    end else begin
      next_valid <= (|is_request) & ~address_load;
    end
  end

  always_ff @(posedge clk) begin
    next_id <= first_from(is_request, '0);
    next_line <= line[first_from(is_request, '0)];
  end

  // address channel, changed only in enabled cycles
  assign address_free = ~m_axi_arvalid | m_axi_arready;
  assign address_load = m_axi_aclken & address_free & next_valid & (state[next_id] == REQUEST);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_axi_arvalid <= 1'b0;
    end else if (m_axi_aclken && address_free) begin
      m_axi_arvalid <= address_load;
    end
  end

  // the port register drives only the port, and a copy serves the handshake
  always_ff @(posedge clk) begin
    if (address_load) begin
      m_axi_arid <= 3'(next_id);
      issue_id <= next_id;
      m_axi_araddr <= {atlas_base + {14'd0, next_line}, 8'h00};
    end
  end

  // read channel, one register stage before the data memories
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_axi_rready <= 1'b0;
      beat_valid <= 1'b0;
    end else begin
      if (m_axi_aclken) begin
        m_axi_rready <= 1'b1;
      end
      beat_valid <= m_axi_aclken & m_axi_rvalid & m_axi_rready;
    end
  end

  // the beat register loads in every cycle and only its valid bit is qualified,
  // which keeps the enable input off 260 flops
  always_ff @(posedge clk) begin
    beat_id <= m_axi_rid;
    beat_data <= m_axi_rdata;
    beat_error <= m_axi_rresp != 2'b00;
    beat_last <= m_axi_rlast;
  end

  // a beat for an entry that is not waiting is dropped and reported, since only
  // an L2 that kept a burst across rst_n can send one
  logic beat_expected;
  logic beat_write;

  assign beat_expected = state[IW'(beat_id)] == WAIT;
  assign beat_write = beat_valid & beat_expected;

  // an error response, or a last flag that disagrees with the beat count, is
  // reported and the data is still used
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_error <= 1'b0;
    end else begin
      axi_error <= beat_valid & (beat_error | ~beat_expected | (beat_last != (write_row == 3'd7)));
    end
  end
  assign write_valid = beat_write;
  assign write_row = beats[IW'(beat_id)];
  assign write_set = line[IW'(beat_id)][7:0];
  assign write_data = beat_data;

  // entry table
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < MSHRS; i++) begin
        state[i] <= FREE;
      end
      readout_pointer <= '0;
      readout_index <= '0;
    end else begin
      for (int i = 0; i < MSHRS; i++) begin
        if (lookup_state == LOOKUP_COMPARE && lookup_mshr == IW'(i)) begin
          state[i] <= lookup_hit ? READY : REQUEST;
        end
        if (address_load && next_id == IW'(i)) begin
          state[i] <= ISSUE;
        end
        if (m_axi_aclken && m_axi_arvalid && m_axi_arready && issue_id == IW'(i)) begin
          state[i] <= WAIT;
        end
        if (beat_write && beat_id == 3'(i) && beats[i] == 3'd7) begin
          state[i] <= VALIDATE;
        end
        if (validate_grant && validate_pick == IW'(i)) begin
          state[i] <= READY;
        end
        if (readout_start && readout_pick == IW'(i)) begin
          state[i] <= READOUT;
        end
        if (readout_finish && readout_index == IW'(i)) begin
          state[i] <= FREE;
        end
      end
      if (readout_start) begin
        readout_pointer <= readout_pick + IW'(1);
        readout_index <= readout_pick;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < MSHRS; i++) begin
      if (lookup_state == LOOKUP_COMPARE && lookup_mshr == IW'(i)) begin
        line[i] <= lookup_line;
        mask[i] <= lookup_slice;
        beats[i] <= 3'd0;
      end else begin
        if (grant_valid && merge_any[grant] && merge_index[grant] == IW'(i)) begin
          mask[i] <= mask[i] | (4'b0001 << grant);
        end
        if (beat_write && beat_id == 3'(i)) begin
          beats[i] <= beats[i] + 3'd1;
        end
      end
    end
  end

  assign idle = (lookup_state == LOOKUP_IDLE) & (&is_free) & ~beat_valid & ~clear_pending & ~clear_active;

endmodule
