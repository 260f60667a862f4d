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
  input  logic [LANES-1:0][17:0]      in_next_line,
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
  localparam int GROUPS = 4;
  localparam int META_W = TAPS + 8 * LANES + 1 + SIDE_W;

  // tag passes of the quad at stage 4
  logic [1:0]             pass;
  logic [LANES-1:0]       first_pass;
  logic [1:0]             last_pass;
  logic [LANES-1:0]       pass_active;
  logic [TAPS-1:0]        pass_mask;
  logic [LANE_PAIRS-1:0]  pass_same_line;
  logic [TAP_PAIRS-1:0]   pass_conflict;
  logic [LANES-1:0][17:0] next_line;
  logic [LANE_PAIRS-1:0]  held_same_line;
  logic [LANE_PAIRS-1:0]  next_same_line;

  ssu_tag_pass #(.LANES(LANES)) u_tag_pass (
    .x0(in_x0),
    .x1(in_x1),
    .y0(in_y0),
    .y1(in_y1),
    .pass(pass),
    .first_pass(first_pass),
    .held_same_line(held_same_line),
    .next_line(next_line),
    .next_same_line(next_same_line),
    .last_pass(last_pass),
    .lane_active(pass_active),
    .tap_mask(pass_mask),
    .same_line(pass_same_line),
    .conflict(pass_conflict)
  );

  // stage 5: tag hit vectors
  logic                        s5_valid;
  logic                        s5_last;
  logic [SIDE_W-1:0]           s5_side;
  logic [LANES-1:0]            s5_active;
  logic [LANES-1:0]            s5_unmatched;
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
  logic                        s5_lines_ready;

  assign s5_open = ~s5_valid | s5_leave;
  assign s5_load = in_valid & s5_open;
  assign in_ready = s5_open & (~in_valid | (pass == last_pass));

  // compare lines, one copy per group of 16 slots
  // A copy loads the first line of the footprint that stage 4 takes next, or the
  // line of the next pass, so the compare starts at a register of small fan-out.
  logic [GROUPS-1:0][LANES-1:0][17:0] compare_line;

  always_ff @(posedge clk) begin
    if (!in_valid || s5_open) begin
      for (int g = 0; g < GROUPS; g++) begin
        if (!in_valid || pass == last_pass) begin
          compare_line[g] <= in_next_line;
        end else begin
          compare_line[g] <= next_line;
        end
      end
    end
  end

  // tag compare
  logic [SLOTS-1:0][17:0]      tag;
  logic [SLOTS-1:0]            line_valid;
  logic [SLOTS-1:0]            line_pending;
  logic [LANES-1:0][SLOTS-1:0] compare_match;

  ssu_tag_compare #(.LANES(LANES), .SLOTS(SLOTS), .GROUPS(GROUPS)) u_tag_compare (
    .tag(tag),
    .allocated(line_valid | line_pending),
    .line(compare_line),
    .match(compare_match)
  );

  // pass 0 is also kept once per lane for the same-line selects
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass <= 2'd0;
      first_pass <= '1;
    end else if (s5_load) begin
      pass <= (pass == last_pass) ? 2'd0 : pass + 2'd1;
      first_pass <= {LANES{pass == last_pass}};
    end
  end

  always_ff @(posedge clk) begin
    if (s5_load) begin
      held_same_line <= next_same_line;
    end
  end

  // misses of the held pass
  logic [LANES-1:0]       lane_alloc;
  logic [LANES-1:0]       first_alloc;
  logic [LANES-1:0]       alloc_lanes;
  logic                   alloc_any;
  logic [17:0]            alloc_line;
  logic                   allocate;
  logic                   table_has_free;
  logic [SLOTS-1:0]       held_slots;
  logic [SLOTS-1:0]       read_slots;
  logic                   s6_valid;
  logic [SLOTS-1:0]       pinned;
  logic [SLOTS-1:0]       victim;
  logic [SW-1:0]          victim_slot;
  logic                   victim_free;

  always_comb begin
    lane_alloc = s5_unmatched;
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
    allocate = alloc_any & table_has_free & victim_free;
  end

  // the held pass and a read waiting in the read request register pin their
  // lines, and pending lines are never taken
  always_comb begin
    held_slots = '0;
    for (int l = 0; l < LANES; l++) begin
      held_slots = held_slots | s5_match[l];
    end
    pinned = line_pending;
    if (s5_valid) begin
      pinned = pinned | held_slots;
    end
    if (s6_valid) begin
      pinned = pinned | read_slots;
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
    .victim_slot(victim_slot),
    .victim_free(victim_free)
  );

  // fill stage
  logic          write_valid;
  logic [SW-1:0] write_slot;
  logic [3:0]    write_beat;
  logic [127:0]  write_data;
  logic          table_empty;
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
  logic                     gather;
  logic                     issue;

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

  // whether a bank cycle is the last of its pass is known one cycle ahead, so
  // in_ready does not wait for the schedule
  logic            first_complete;
  logic [TAPS-1:0] next_remaining;
  logic            next_complete;
  logic            s5_complete;

  ssu_bank_schedule #(.TAPS(TAPS)) u_first_schedule (
    .remaining(pass_mask),
    .conflict(pass_conflict),
    .grant(),
    .complete(first_complete)
  );

  assign next_remaining = remaining & ~grant_free;

  ssu_bank_schedule #(.TAPS(TAPS)) u_next_schedule (
    .remaining(next_remaining),
    .conflict(s5_conflict),
    .grant(),
    .complete(next_complete)
  );

  assign s5_ready = s5_valid & s5_lines_ready;
  assign gather = s5_ready & (~s6_valid | issue);
  assign grant = gather ? grant_free : '0;
  assign s5_leave = gather & s5_complete;

  always_ff @(posedge clk) begin
    if (s5_load) begin
      s5_complete <= first_complete;
    end else if (gather) begin
      s5_complete <= next_complete;
    end
  end

  // lines ready at stage 5, registered one cycle ahead from the next valid bits so
  // that in_ready sees no tag reduction. A loaded and a held value are both kept,
  // which keeps the load off the compare path.
  logic [SLOTS-1:0] next_valid;
  logic [LANES-1:0] next_loaded_ready;
  logic [LANES-1:0] next_held_ready;
  logic [LANES-1:0] loaded_lanes_ready;
  logic             held_lines_ready;
  logic             s5_loaded;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      next_valid[s] = (line_valid[s] | (fill_done & (write_slot == SW'(s)))) & ~clear_tags;
    end
    for (int l = 0; l < LANES; l++) begin
      next_loaded_ready[l] = ~pass_active[l] | |(compare_match[l] & next_valid);
      next_held_ready[l] = ~s5_active[l] | |(s5_match[l] & next_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s5_loaded <= 1'b0;
      loaded_lanes_ready <= '0;
      held_lines_ready <= 1'b0;
    end else begin
      s5_loaded <= s5_load;
      loaded_lanes_ready <= next_loaded_ready;
      held_lines_ready <= &next_held_ready;
    end
  end

  assign s5_lines_ready = s5_loaded ? &loaded_lanes_ready : held_lines_ready;

  // a pass leaves stage 5 only with every lane matched, so the unmatched bits are
  // clear whenever stage 5 is empty and need no valid of their own
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s5_unmatched <= '0;
    end else if (s5_load) begin
      for (int l = 0; l < LANES; l++) begin
        s5_unmatched[l] <= pass_active[l] & ~|compare_match[l];
      end
    end else if (allocate) begin
      s5_unmatched <= s5_unmatched & ~alloc_lanes;
    end
  end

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
      s5_line <= compare_line[0];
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
  logic [15:0]              request_ce;
  logic [15:0][7:0]         request_addr;
  logic [15:0][31:0]        bank_data;
  logic                     write_pending;
  logic [LANES-1:0][7:0]    lane_bank;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_bank[l] = {s5_y1[l][1:0], s5_y0[l][1:0], s5_x1[l][1:0], s5_x0[l][1:0]};
    end
  end

  ssu_addr_xbar #(.TAPS(TAPS)) u_addr_xbar (
    .grant(grant_free),
    .tap_bank(tap_bank),
    .tap_entry(tap_entry),
    .bank_ce(request_ce),
    .bank_addr(request_addr)
  );

  ssu_bank_array u_bank_array (
    .clk(clk),
    .rst_n(rst_n),
    .read_load(gather),
    .read_ce(request_ce),
    .read_addr(request_addr),
    .read_issue(issue),
    .write_valid(write_valid),
    .write_row(write_beat[2:1]),
    .write_entry(fill_entry),
    .write_data(write_data),
    .write_pending(write_pending),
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

  logic                   s6_last;
  logic [TAPS-1:0]        s6_mask;
  logic [LANES-1:0][7:0]  s6_bank;
  logic [SIDE_W-1:0]      s6_side;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s6_valid <= 1'b0;
    end else if (gather) begin
      s6_valid <= 1'b1;
    end else if (issue) begin
      s6_valid <= 1'b0;
    end
  end

  // the read can wait here after its pass has left stage 5, so its slots stay
  // pinned until it is issued; a fill into one of them would return the new line
  always_ff @(posedge clk) begin
    if (gather) begin
      read_slots <= held_slots;
      s6_last <= s5_last & s5_complete;
      s6_mask <= grant_free;
      s6_bank <= lane_bank;
      s6_side <= s5_side;
    end
  end

  // stage 8: bank data, with one spare entry
  logic [1:0]                meta_count;
  logic [1:0]                data_count;
  logic                      pop;
  logic                      s7_valid;
  logic                      s9_full;
  logic                      s9_partial;
  logic                      s9_accept;
  logic [META_W-1:0]         head_meta;
  logic [15:0][31:0]         head_data;
  logic [TAPS-1:0]           head_mask;
  logic [LANES-1:0][7:0]     head_bank;
  logic                      head_last;
  logic [SIDE_W-1:0]         head_side;

  // a read is issued only in a cycle in which stage 8 is sure to take its data
  // in the next one: the entry of the read already at the macro output counts,
  // and the entry popped now frees one
  assign issue = s6_valid & ~write_pending & (~meta_count[1] | pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s7_valid <= 1'b0;
    end else begin
      s7_valid <= issue;
    end
  end

  // the entry takes its side and masks when the read is issued and its data one
  // cycle later, so stage 7 holds no copy of them
  ssu_bank_data #(.WIDTH(META_W), .DEPTH(2)) u_bank_meta (
    .clk(clk),
    .rst_n(rst_n),
    .push(issue),
    .push_data({s6_mask, s6_bank, s6_last, s6_side}),
    .pop(pop),
    .head(head_meta),
    .count(meta_count)
  );

  ssu_bank_data #(.WIDTH(512), .DEPTH(2)) u_bank_data (
    .clk(clk),
    .rst_n(rst_n),
    .push(s7_valid),
    .push_data(bank_data),
    .pop(pop),
    .head(head_data),
    .count(data_count)
  );

  assign {head_mask, head_bank, head_last, head_side} = head_meta;
  assign s9_accept = ~s9_full | out_ready;
  assign pop = (data_count != 2'd0) & s9_accept;

  // stage 9: texel per tap
  logic [TAPS-1:0][3:0]  head_tap_bank;
  logic [TAPS-1:0][31:0] head_texel;

  always_comb begin
    for (int i = 0; i < TAPS; i++) begin
      head_tap_bank[i][1:0] = i[0] ? head_bank[i/4][3:2] : head_bank[i/4][1:0];
      head_tap_bank[i][3:2] = i[1] ? head_bank[i/4][7:6] : head_bank[i/4][5:4];
    end
  end

  ssu_data_xbar #(.TAPS(TAPS)) u_data_xbar (
    .bank_data(head_data),
    .tap_bank(head_tap_bank),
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

  assign idle = ~s5_valid & (pass == 2'd0) & ~s6_valid & ~s7_valid & (meta_count == 2'd0) & ~s9_full & ~s9_partial
                & table_empty & ~write_valid & ~write_pending;

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) first_pass == {LANES{pass == 2'd0}});

  for (genvar l = 0; l < LANES; l++) begin : g_check_line
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) in_valid && first_pass[l] |-> compare_line[0][l] == {in_y0[l][11:3], in_x0[l][11:3]});
  end

  // the copies hold no reset, so they are compared by identity, unknown bits included
  for (genvar g = 1; g < GROUPS; g++) begin : g_check_copy
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) compare_line[g] === compare_line[0]);
  end

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) s5_valid |-> s5_complete == complete);

  for (genvar l = 0; l < LANES; l++) begin : g_check_lane
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) s5_unmatched[l] == (s5_valid & s5_active[l] & ~|s5_match[l]));
  end

  // every bank read is captured in the cycle after its data appears
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) s7_valid |-> (data_count != 2'd2) || pop);

endmodule
