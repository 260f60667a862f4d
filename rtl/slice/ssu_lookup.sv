module ssu_lookup #(
  parameter int LANES = 4,
  parameter int SIDE_W = 64
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        in_valid,
  output logic                        in_ready,
  input  logic [LANES-1:0][11:0]      in_x0,
  input  logic [LANES-1:0][11:0]      in_x1,
  input  logic [LANES-1:0][11:0]      in_y0,
  input  logic [LANES-1:0][11:0]      in_y1,
  input  logic [SIDE_W-1:0]           in_side,
  output logic                        out_valid,
  input  logic                        out_ready,
  output logic [LANES-1:0][3:0][31:0] out_texel,
  output logic [SIDE_W-1:0]           out_side,
  output logic                        miss_valid,
  input  logic                        miss_ready,
  output logic [17:0]                 miss_line,
  input  logic                        fill_valid,
  input  logic [17:0]                 fill_line,
  input  logic [3:0]                  fill_beat,
  input  logic [127:0]                fill_data,
  input  logic                        invalidate,
  output logic                        idle,
  input  logic                        scan_mode,
  input  logic                        bist_en,
  input  logic                        bist_ce,
  input  logic                        bist_we,
  input  logic [7:0]                  bist_addr,
  input  logic                        bist_data,
  input  logic                        bist_cmp,
  input  logic                        bist_clear,
  output logic [15:0]                 bist_fail
);

  localparam int TAPS = 4 * LANES;
  localparam int TAP_PAIRS = TAPS * (TAPS - 1) / 2;
  localparam int LANE_PAIRS = (LANES * (LANES - 1) / 2 > 0) ? LANES * (LANES - 1) / 2 : 1;
  localparam int SLOTS = 64;
  localparam int SW = 6;
  localparam int ENTRY_W = 16 * 32 + TAPS + TAPS * 4 + 1 + SIDE_W;
  localparam int BUFFER_DEPTH = 3;

  // tag passes of the quad at stage 4
  logic [1:0]             pass;
  logic [1:0]             last_pass;
  logic [LANES-1:0]       pass_active;
  logic [LANES-1:0][17:0] pass_line;
  logic [TAPS-1:0]        pass_mask;
  logic [LANE_PAIRS-1:0]  pass_same_line;
  logic [TAP_PAIRS-1:0]   pass_conflict;
  logic [LANES-1:0][17:0] held_line;
  logic [LANES-1:0][17:0] next_line;

  ssu_tag_pass #(.LANES(LANES)) u_tag_pass (
    .x0(in_x0),
    .x1(in_x1),
    .y0(in_y0),
    .y1(in_y1),
    .pass(pass),
    .held_line(held_line),
    .next_line(next_line),
    .last_pass(last_pass),
    .lane_active(pass_active),
    .lane_line(pass_line),
    .tap_mask(pass_mask),
    .same_line(pass_same_line),
    .conflict(pass_conflict)
  );

  // tag compare
  logic [SLOTS-1:0][17:0]      tag;
  logic [SLOTS-1:0]            line_valid;
  logic [SLOTS-1:0]            line_pending;
  logic [LANES-1:0][SLOTS-1:0] compare_match;

  ssu_tag_compare #(.LANES(LANES), .SLOTS(SLOTS)) u_tag_compare (
    .tag(tag),
    .allocated(line_valid | line_pending),
    .line(pass_line),
    .match(compare_match)
  );

  // stage 5: tag hit vectors
  logic                        s5_valid;
  logic                        s5_last;
  logic [SIDE_W-1:0]           s5_side;
  logic [LANES-1:0]            s5_active;
  logic [LANES-1:0][17:0]      s5_line;
  logic [LANES-1:0][SLOTS-1:0] s5_match;
  logic [LANES-1:0][2:0]       s5_x0;
  logic [LANES-1:0][2:0]       s5_x1;
  logic [LANES-1:0][2:0]       s5_y0;
  logic [LANES-1:0][2:0]       s5_y1;
  logic [TAPS-1:0]             s5_mask;
  logic [TAPS-1:0]             s5_served;
  logic [LANE_PAIRS-1:0]       s5_same_line;
  logic [TAP_PAIRS-1:0]        s5_conflict;
  logic                        s5_leave;
  logic                        s5_open;
  logic                        s5_load;

  assign s5_open = ~s5_valid | s5_leave;
  assign s5_load = in_valid & s5_open;
  assign in_ready = s5_open & (~in_valid | (pass == last_pass));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass <= 2'd0;
    end else if (s5_load) begin
      pass <= (pass == last_pass) ? 2'd0 : pass + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (s5_load) begin
      held_line <= next_line;
    end
  end

  // misses of the held pass
  logic [LANES-1:0]       lane_alloc;
  logic [LANES-1:0]       lane_ready;
  logic [LANES-1:0]       first_alloc;
  logic [LANES-1:0]       alloc_lanes;
  logic                   alloc_any;
  logic [17:0]            alloc_line;
  logic                   allocate;
  logic                   table_has_free;
  logic [SLOTS-1:0]       pinned;
  logic [SLOTS-1:0]       victim;
  logic [SW-1:0]          victim_slot;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_alloc[l] = s5_valid & s5_active[l] & ~|s5_match[l];
      lane_ready[l] = ~s5_active[l] | |(s5_match[l] & line_valid);
    end
    alloc_any = |lane_alloc;
    first_alloc = lane_alloc & ~(lane_alloc - LANES'(1));
    alloc_line = '0;
    for (int l = 0; l < LANES; l++) begin
      if (first_alloc[l]) begin
        alloc_line = alloc_line | s5_line[l];
      end
    end
    for (int b = 0; b < LANES; b++) begin
      alloc_lanes[b] = first_alloc[b];
      for (int a = 0; a < b; a++) begin
        alloc_lanes[b] = alloc_lanes[b] | (first_alloc[a] & s5_same_line[b*(b-1)/2 + a]);
      end
      alloc_lanes[b] = alloc_lanes[b] & lane_alloc[b];
    end
    allocate = alloc_any & table_has_free;
  end

  // the held pass pins its lines, and pending lines are never taken
  always_comb begin
    pinned = line_pending;
    if (s5_valid) begin
      for (int l = 0; l < LANES; l++) begin
        pinned = pinned | s5_match[l];
      end
    end
  end

  // tags are cleared after a test, as by an invalidate
  logic bist_en_last;
  logic clear_tags;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_en_last <= 1'b0;
    end else begin
      bist_en_last <= bist_en;
    end
  end

  assign clear_tags = invalidate | (bist_en_last & ~bist_en);

  ssu_victim #(.SLOTS(SLOTS)) u_victim (
    .clk(clk),
    .rst_n(rst_n),
    .pinned(pinned),
    .advance(allocate),
    .restart(clear_tags),
    .victim(victim),
    .victim_slot(victim_slot)
  );

  // fill stage
  logic          write_valid;
  logic [SW-1:0] write_slot;
  logic [3:0]    write_beat;
  logic [127:0]  write_data;
  logic          table_empty;
  logic [15:0]   fill_banks;
  logic [7:0]    fill_entry;
  logic          fill_done;

  ssu_miss_table #(.ENTRIES(LANES), .SLOTS(SLOTS)) u_miss_table (
    .clk(clk),
    .rst_n(rst_n),
    .allocate(allocate),
    .allocate_line(alloc_line),
    .allocate_slot(victim_slot),
    .has_free(table_has_free),
    .empty(table_empty),
    .miss_valid(miss_valid),
    .miss_ready(miss_ready),
    .miss_line(miss_line),
    .fill_valid(fill_valid),
    .fill_line(fill_line),
    .fill_beat(fill_beat),
    .fill_data(fill_data),
    .write_valid(write_valid),
    .write_slot(write_slot),
    .write_beat(write_beat),
    .write_data(write_data)
  );

  // half-row {row, half} writes banks {row[1:0], 0..3} at entry {slot, row[2], half}
  always_comb begin
    for (int b = 0; b < 16; b++) begin
      fill_banks[b] = write_valid & (b[3:2] == write_beat[2:1]);
    end
  end

  assign fill_entry = {write_slot, write_beat[3], write_beat[0]};
  assign fill_done = write_valid & (write_beat == 4'd15);

  ssu_tag_array #(.SLOTS(SLOTS)) u_tag_array (
    .clk(clk),
    .rst_n(rst_n),
    .allocate(allocate),
    .allocate_slot(victim),
    .allocate_line(alloc_line),
    .fill_done(fill_done),
    .fill_slot(write_slot),
    .invalidate(clear_tags),
    .tag(tag),
    .line_valid(line_valid),
    .line_pending(line_pending)
  );

  // bank schedule of the held pass
  logic [LANES-1:0][SW-1:0] lane_slot;
  logic [TAPS-1:0][3:0]     tap_bank;
  logic [TAPS-1:0][7:0]     tap_entry;
  logic [TAPS-1:0]          remaining;
  logic [TAPS-1:0]          grant_free;
  logic [TAPS-1:0]          grant;
  logic                     complete;
  logic                     s5_ready;
  logic                     credit;
  logic                     gather;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_slot[l] = '0;
      for (int s = 0; s < SLOTS; s++) begin
        if (s5_match[l][s]) begin
          lane_slot[l] = lane_slot[l] | SW'(s);
        end
      end
    end
    for (int i = 0; i < TAPS; i++) begin
      tap_bank[i][1:0] = i[0] ? s5_x1[i/4][1:0] : s5_x0[i/4][1:0];
      tap_bank[i][3:2] = i[1] ? s5_y1[i/4][1:0] : s5_y0[i/4][1:0];
      tap_entry[i][7:2] = lane_slot[i/4];
      tap_entry[i][0] = i[0] ? s5_x1[i/4][2] : s5_x0[i/4][2];
      tap_entry[i][1] = i[1] ? s5_y1[i/4][2] : s5_y0[i/4][2];
    end
  end

  assign remaining = s5_mask & ~s5_served;

  ssu_bank_schedule #(.TAPS(TAPS)) u_bank_schedule (
    .remaining(remaining),
    .conflict(s5_conflict),
    .grant(grant_free),
    .complete(complete)
  );

  assign s5_ready = s5_valid & ~alloc_any & (&lane_ready);
  // a fill write takes the whole bank cycle, which is simpler than a per-bank
  // hold and costs nothing, since the held pass never waits on hits while fills run
  assign gather = s5_ready & credit & ~write_valid;
  assign grant = gather ? grant_free : '0;
  assign s5_leave = gather & complete;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s5_valid <= 1'b0;
    end else if (s5_load) begin
      s5_valid <= 1'b1;
    end else if (s5_leave) begin
      s5_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (s5_load) begin
      s5_last <= pass == last_pass;
      s5_side <= in_side;
      s5_active <= pass_active;
      s5_line <= pass_line;
      s5_match <= compare_match;
      s5_mask <= pass_mask;
      s5_served <= '0;
      s5_same_line <= pass_same_line;
      s5_conflict <= pass_conflict;
      for (int l = 0; l < LANES; l++) begin
        s5_x0[l] <= in_x0[l][2:0];
        s5_x1[l] <= in_x1[l][2:0];
        s5_y0[l] <= in_y0[l][2:0];
        s5_y1[l] <= in_y1[l][2:0];
      end
    end else begin
      s5_served <= s5_served | grant;
      for (int l = 0; l < LANES; l++) begin
        if (allocate && alloc_lanes[l]) begin
          s5_match[l] <= victim;
        end
      end
    end
  end

  // stage 6: bank requests
  logic [15:0]         request_ce;
  logic [15:0]         request_we;
  logic [15:0][7:0]    request_addr;
  logic [15:0][31:0]   bank_data;

  ssu_addr_xbar #(.TAPS(TAPS)) u_addr_xbar (
    .grant(grant),
    .tap_bank(tap_bank),
    .tap_entry(tap_entry),
    .fill_banks(fill_banks),
    .fill_entry(fill_entry),
    .bank_ce(request_ce),
    .bank_we(request_we),
    .bank_addr(request_addr)
  );

  ssu_bank_array u_bank_array (
    .clk(clk),
    .rst_n(rst_n),
    .request_ce(request_ce),
    .request_we(request_we),
    .request_addr(request_addr),
    .request_write(write_valid),
    .request_wdata(write_data),
    .bank_data(bank_data),
    .scan_mode(scan_mode),
    .bist_en(bist_en),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_cmp(bist_cmp),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail)
  );

  logic                   s6_valid;
  logic                   s6_last;
  logic [TAPS-1:0]        s6_mask;
  logic [TAPS-1:0][3:0]   s6_bank;
  logic [SIDE_W-1:0]      s6_side;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s6_valid <= 1'b0;
    end else begin
      s6_valid <= gather;
    end
  end

  always_ff @(posedge clk) begin
    if (gather) begin
      s6_last <= s5_last & complete;
      s6_mask <= grant;
      s6_bank <= tap_bank;
      s6_side <= s5_side;
    end
  end

  // stage 7: bank SRAM output
  logic                   s7_valid;
  logic                   s7_last;
  logic [TAPS-1:0]        s7_mask;
  logic [TAPS-1:0][3:0]   s7_bank;
  logic [SIDE_W-1:0]      s7_side;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s7_valid <= 1'b0;
    end else begin
      s7_valid <= s6_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s6_valid) begin
      s7_last <= s6_last;
      s7_mask <= s6_mask;
      s7_bank <= s6_bank;
      s7_side <= s6_side;
    end
  end

  // stage 8: bank data, with two spare entries
  logic [ENTRY_W-1:0]        head;
  logic [1:0]                buffered;
  logic                      pop;
  logic                      s9_full;
  logic                      s9_partial;
  logic                      s9_accept;
  logic [15:0][31:0]         head_data;
  logic [TAPS-1:0]           head_mask;
  logic [TAPS-1:0][3:0]      head_bank;
  logic                      head_last;
  logic [SIDE_W-1:0]         head_side;

  ssu_bank_data #(.WIDTH(ENTRY_W), .DEPTH(BUFFER_DEPTH)) u_bank_data (
    .clk(clk),
    .rst_n(rst_n),
    .push(s7_valid),
    .push_data({bank_data, s7_mask, s7_bank, s7_last, s7_side}),
    .pop(pop),
    .head(head),
    .count(buffered)
  );

  assign {head_data, head_mask, head_bank, head_last, head_side} = head;
  assign s9_accept = ~s9_full | out_ready;
  assign pop = (buffered != 2'd0) & s9_accept;

  // the bank request register loads one cycle before the read, so a pass is sent
  // only if the stage-8 register still has room when its data arrives two cycles
  // later, counting the passes already read and the one popped now
  logic [2:0] in_flight;

  assign in_flight = 3'(buffered) + 3'(s7_valid) + 3'(s6_valid);
  assign credit = in_flight <= (pop ? 3'd3 : 3'd2);

  // stage 9: texel per tap
  logic [TAPS-1:0][31:0] head_texel;

  ssu_data_xbar #(.TAPS(TAPS)) u_data_xbar (
    .bank_data(head_data),
    .tap_bank(head_bank),
    .texel(head_texel)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s9_full <= 1'b0;
      s9_partial <= 1'b0;
    end else if (pop) begin
      s9_full <= head_last;
      s9_partial <= ~head_last;
    end else if (out_ready) begin
      s9_full <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      out_side <= head_side;
      for (int i = 0; i < TAPS; i++) begin
        if (head_mask[i]) begin
          out_texel[i/4][i%4] <= head_texel[i];
        end
      end
    end
  end

  assign out_valid = s9_full;

  assign idle = ~s5_valid & (pass == 2'd0) & ~s6_valid & ~s7_valid & (buffered == 2'd0) & ~s9_full & ~s9_partial & table_empty & ~write_valid;

  // every bank read is captured in the cycle after its data appears
  assert property (@(posedge clk) disable iff (!rst_n) s7_valid |-> (buffered != 2'd3) || pop);

endmodule
