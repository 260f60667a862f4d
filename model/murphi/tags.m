-- one rule firing is one clock cycle of stages 4 to 8
const
  SLOTS: 2;
  LINES: 3;
  PARTS: 2;
  ARRIVALS: 6;
  SPARE: 2;

type
  slot_t: 0..SLOTS-1;
  line_t: 0..LINES-1;
  part_t: 0..PARTS-1;
  way_t: 0..1;
  ways_t: 1..2;
  arrival_t: 0..ARRIVALS;
  fill_choice_t: 0..LINES+1;
  entries_t: 0..SPARE;
  missing_t: 0..2;

  slot_state_t: enum { SLOT_INVALID, SLOT_PENDING, SLOT_VALID };

  slot_rec: record
    state: slot_state_t;
    line: line_t;
    bank: array [part_t] of line_t;
  end;

  quad_rec: record
    valid: boolean;
    ways: ways_t;
    line: array [way_t] of line_t;
  end;

  tag_quad_rec: record
    valid: boolean;
    ways: ways_t;
    line: array [way_t] of line_t;
    found: array [way_t] of boolean;
    ready: array [way_t] of boolean;
    slot: array [way_t] of slot_t;
    checked: array [way_t] of boolean;
    turn: way_t;
  end;

  compare_rec: record
    found: boolean;
    ready: boolean;
    slot: slot_t;
  end;

  fill_rec: record
    active: boolean;
    line: line_t;
    part: part_t;
  end;

var
  slot: array [slot_t] of slot_rec;
  address_stage: quad_rec;
  tag_stage: tag_quad_rec;
  bank_stage: tag_quad_rec;
  sram_out: boolean;
  bank_data: entries_t;
  fill: fill_rec;

function compare(l: line_t): compare_rec;
var result: compare_rec;
begin
  result.found := false;
  result.ready := false;
  undefine result.slot;
  for k: slot_t do
    if slot[k].state != SLOT_INVALID & slot[k].line = l then
      result.found := true;
      result.ready := slot[k].state = SLOT_VALID;
      result.slot := k;
    endif;
  endfor;
  return result;
end;

function uses(quad: tag_quad_rec; k: slot_t): boolean;
begin
  return quad.valid & exists w: way_t do
    w < quad.ways & quad.found[w] & quad.slot[w] = k
  end;
end;

function victim_ok(k: slot_t): boolean;
begin
  return slot[k].state != SLOT_PENDING
    & !uses(tag_stage, k)
    & !uses(bank_stage, k);
end;

-- no victim is taken before every line of the held quad has been compared once,
-- because a victim chosen in the cycle of a line's first compare can be that line's slot
function first_missing(): missing_t;
begin
  if !tag_stage.valid | exists w: way_t do w < tag_stage.ways & !tag_stage.checked[w] end then
    return 2;
  endif;
  for w: way_t do
    if w < tag_stage.ways & tag_stage.checked[w] & !tag_stage.found[w] then
      return w;
    endif;
  endfor;
  return 2;
end;

-- take a victim whenever one is free, any free one
function victim_choice_ok(v: slot_t): boolean;
begin
  if first_missing() = 2 | !exists k: slot_t do victim_ok(k) end then
    return v = 0;
  endif;
  return victim_ok(v);
end;

function all_ready(quad: tag_quad_rec): boolean;
begin
  return forall w: way_t do w >= quad.ways | quad.ready[w] end;
end;

function pending_line(l: line_t): boolean;
begin
  return exists k: slot_t do slot[k].state = SLOT_PENDING & slot[k].line = l end;
end;

procedure clear_quad(var quad: tag_quad_rec);
begin
  quad.valid := false;
  undefine quad.ways;
  undefine quad.line;
  undefine quad.found;
  undefine quad.ready;
  undefine quad.slot;
  undefine quad.checked;
  undefine quad.turn;
end;

-- one compare port, so a crossing quad compares its second line a cycle later,
-- and a held quad compares again only the lines that are not yet ready
procedure compare_way(var quad: tag_quad_rec; w: way_t);
var hit: compare_rec;
begin
  hit := compare(quad.line[w]);
  quad.checked[w] := true;
  quad.found[w] := hit.found;
  quad.ready[w] := hit.ready;
  if hit.found then
    quad.slot[w] := hit.slot;
  else
    undefine quad.slot[w];
  endif;
end;

procedure load_quad(var quad: tag_quad_rec; source: quad_rec);
begin
  quad.valid := true;
  quad.ways := source.ways;
  quad.line := source.line;
  undefine quad.slot;
  for w: way_t do
    if w < source.ways then
      quad.checked[w] := false;
      quad.found[w] := false;
      quad.ready[w] := false;
    else
      undefine quad.checked[w];
      undefine quad.found[w];
      undefine quad.ready[w];
    endif;
  endfor;
  quad.turn := 0;
end;

procedure next_turn(var quad: tag_quad_rec);
begin
  if quad.ways = 2 then
    quad.turn := 1 - quad.turn;
  endif;
end;

startstate "reset"
begin
  for k: slot_t do
    slot[k].state := SLOT_INVALID;
    undefine slot[k].line;
    undefine slot[k].bank;
  endfor;
  address_stage.valid := false;
  undefine address_stage.ways;
  undefine address_stage.line;
  clear_quad(tag_stage);
  clear_quad(bank_stage);
  sram_out := false;
  bank_data := 0;
  fill.active := false;
  undefine fill.line;
  undefine fill.part;
end;

-- inputs of one cycle: a new quad, the victim, the fill bus, result ready and a bank conflict

ruleset arrival: arrival_t; victim: slot_t; fill_choice: fill_choice_t;
        out_ready: boolean; conflict: boolean do
  rule "cycle"
    (fill_choice != 1 | fill.active)
    & (fill_choice < 2 | (!fill.active & pending_line(fill_choice - 2)))
    & (!conflict | bank_stage.valid)
    & victim_choice_ok(victim)
  ==>
  var leave: boolean;
      room: boolean;
      read: boolean;
      bank_free: boolean;
      tag_advance: boolean;
      tag_free: boolean;
      allocate: boolean;
      missing: missing_t;
      write: boolean;
      write_line: line_t;
      write_part: part_t;
      write_slot: slot_t;
      written: boolean;
      ways: ways_t;
      next_tag: tag_quad_rec;
      next_address: quad_rec;
  begin
    -- result port and the stage-8 register with its spare entry
    leave := bank_data > 0 & out_ready;

    -- fill bus
    write := fill_choice != 0;
    if fill_choice = 1 then
      write_line := fill.line;
      write_part := fill.part + 1;
    elsif fill_choice >= 2 then
      write_line := fill_choice - 2;
      write_part := 0;
    endif;

    -- bank read is issued only when stage 8 can take the data, and a fill write wins the bank
    room := SPARE - bank_data + (leave ? 1 : 0) - (sram_out ? 1 : 0) >= 1;
    read := bank_stage.valid & !write & !conflict & room;
    if read then
      for w: way_t do
        if w < bank_stage.ways then
          assert slot[bank_stage.slot[w]].state = SLOT_VALID
            "bank read of a slot that is not filled";
          assert slot[bank_stage.slot[w]].line = bank_stage.line[w]
            "bank read of a slot that holds another line";
          assert forall p: part_t do slot[bank_stage.slot[w]].bank[p] = bank_stage.line[w] end
            "bank read returns another line's texels";
        endif;
      endfor;
    endif;
    bank_free := !bank_stage.valid | read;
    cover "crossing quad reads the banks" read & bank_stage.ways = 2;
    cover "fill write holds a bank read" bank_stage.valid & write & room;

    -- tag stage leaves or takes one victim
    tag_advance := tag_stage.valid & all_ready(tag_stage) & bank_free;
    missing := first_missing();
    allocate := !tag_advance & missing != 2;
    allocate := allocate & victim_ok(victim);
    tag_free := !tag_stage.valid | tag_advance;

    -- compares use the tags as they stand before this clock edge
    clear_quad(next_tag);
    if tag_stage.valid & !tag_advance then
      next_tag := tag_stage;
      if !tag_stage.ready[tag_stage.turn] then
        compare_way(next_tag, tag_stage.turn);
      endif;
      next_turn(next_tag);
    elsif tag_free & address_stage.valid then
      load_quad(next_tag, address_stage);
      compare_way(next_tag, 0);
      next_turn(next_tag);
    endif;

    -- new quad into stage 4
    next_address := address_stage;
    if tag_free & address_stage.valid then
      next_address.valid := false;
      undefine next_address.ways;
      undefine next_address.line;
    endif;
    if !next_address.valid & arrival != 0 then
      next_address.valid := true;
      undefine next_address.line;
      if arrival <= LINES then
        next_address.ways := 1;
        next_address.line[0] := arrival - 1;
      else
        next_address.ways := 2;
        next_address.line[0] := (arrival = 6) ? 1 : 0;
        next_address.line[1] := (arrival = 4) ? 1 : 2;
      endif;
    endif;

    -- pipeline registers
    if tag_advance then
      bank_stage := tag_stage;
    elsif read then
      clear_quad(bank_stage);
    endif;

    if sram_out then
      assert bank_data - (leave ? 1 : 0) < SPARE "stage 8 overflows, SRAM read data lost";
    endif;
    bank_data := bank_data - (leave ? 1 : 0) + (sram_out ? 1 : 0);
    sram_out := read;

    -- victim allocation, bypassed into the held quad's hit vector
    if allocate then
      assert !exists k: slot_t do slot[k].state != SLOT_INVALID & slot[k].line = tag_stage.line[missing] end
        "second miss for a line already in the tags";
      slot[victim].state := SLOT_PENDING;
      slot[victim].line := tag_stage.line[missing];
      next_tag.found[missing] := true;
      next_tag.ready[missing] := false;
      next_tag.slot[missing] := victim;
    endif;

    -- fill write, valid with the last part
    if write then
      written := false;
      for k: slot_t do
        if slot[k].state = SLOT_PENDING & slot[k].line = write_line then
          written := true;
          slot[k].bank[write_part] := write_line;
          if write_part = PARTS - 1 then
            slot[k].state := SLOT_VALID;
          endif;
        endif;
      endfor;
      assert written "fill for a line with no pending miss";
      if write_part = PARTS - 1 then
        fill.active := false;
        undefine fill.line;
        undefine fill.part;
      else
        fill.active := true;
        fill.line := write_line;
        fill.part := write_part;
      endif;
    endif;

    tag_stage := next_tag;
    address_stage := next_address;
  end;
end;

invariant "a line is in at most one slot"
  forall j: slot_t do
    forall k: slot_t do
      j = k | slot[j].state = SLOT_INVALID | slot[k].state = SLOT_INVALID
      | slot[j].line != slot[k].line
    end
  end;

invariant "bank stage holds only filled lines of its own"
  !bank_stage.valid
  | forall w: way_t do
      w >= bank_stage.ways
      | (slot[bank_stage.slot[w]].state = SLOT_VALID
         & slot[bank_stage.slot[w]].line = bank_stage.line[w])
    end;

cover "spare entry in use" bank_data = SPARE;
cover "held quad waits for a slot in use by the quad ahead"
  tag_stage.valid & first_missing() != 2 & !exists k: slot_t do victim_ok(k) end;

liveness "the held quad leaves the tag stage"
  !tag_stage.valid;
