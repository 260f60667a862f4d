-- lines 0 and 1 share shared-cache set 0, line 2 is alone in set 1
const
  SLICES: 2;
  SLOTS: 2;
  LINES: 3;
  SETS: 2;
  MSHRS: 2;
  BEATS: 2;
  QUEUE: 2;

type
  slice_t: scalarset(SLICES);
  slot_t: 0..SLOTS-1;
  line_t: 0..LINES-1;
  set_t: 0..SETS-1;
  mshr_t: scalarset(MSHRS);
  beat_t: 0..BEATS-1;
  count_t: 0..BEATS;
  depth_t: 0..QUEUE;
  version_t: 0..1;

  data_t: record
    line: line_t;
    version: version_t;
  end;

  slot_state_t: enum { SLOT_INVALID, SLOT_PENDING, SLOT_VALID };

  slot_t_rec: record
    state: slot_state_t;
    line: line_t;
    beat: beat_t;
  end;

  slice_rec: record
    slot: array [slot_t] of slot_t_rec;
    queue: array [0..QUEUE-1] of line_t;
    count: depth_t;
  end;

  mshr_state_t: enum { MSHR_FREE, MSHR_AR, MSHR_R, MSHR_READY, MSHR_READOUT };

  mshr_rec: record
    state: mshr_state_t;
    line: line_t;
    slices: array [slice_t] of boolean;
    beats: count_t;
  end;

  tag_rec: record
    valid: boolean;
    line: line_t;
  end;

  burst_rec: record
    active: boolean;
    line: line_t;
    beat: beat_t;
  end;

  action_t: enum { ACCEPT_MERGE, ACCEPT_HIT, ACCEPT_MISS, STALL_READOUT, STALL_SET, STALL_FULL };

var
  slice: array [slice_t] of slice_rec;
  mshr: array [mshr_t] of mshr_rec;
  tag: array [set_t] of tag_rec;
  cache_data: array [set_t] of array [beat_t] of data_t;
  readout_beat: beat_t;
  burst: array [mshr_t] of burst_rec;
  l2_version: array [line_t] of version_t;
  floor_version: array [line_t] of version_t;
  invalidate_pending: boolean;
  reset_left: 0..1;

function set_of(l: line_t): set_t;
begin
  if l = 2 then
    return 1;
  endif;
  return 0;
end;

function slice_has(s: slice_t; l: line_t): boolean;
begin
  return exists k: slot_t do
    slice[s].slot[k].state != SLOT_INVALID & slice[s].slot[k].line = l
  end;
end;

function readout_active(): boolean;
begin
  return exists m: mshr_t do mshr[m].state = MSHR_READOUT end;
end;

function classify(s: slice_t): action_t;
var l: line_t;
begin
  l := slice[s].queue[0];
  for m: mshr_t do
    if mshr[m].state != MSHR_FREE & mshr[m].line = l then
      if mshr[m].state = MSHR_READOUT then
        return STALL_READOUT;
      endif;
      return ACCEPT_MERGE;
    endif;
  endfor;
  for m: mshr_t do
    if mshr[m].state != MSHR_FREE & set_of(mshr[m].line) = set_of(l) then
      return STALL_SET;
    endif;
  endfor;
  if forall m: mshr_t do mshr[m].state != MSHR_FREE end then
    return STALL_FULL;
  endif;
  if tag[set_of(l)].valid & tag[set_of(l)].line = l then
    return ACCEPT_HIT;
  endif;
  return ACCEPT_MISS;
end;

procedure clear_slot(var slot: slot_t_rec);
begin
  slot.state := SLOT_INVALID;
  undefine slot.line;
  undefine slot.beat;
end;

procedure clear_mshr(var entry: mshr_rec);
begin
  entry.state := MSHR_FREE;
  undefine entry.line;
  undefine entry.beats;
  for s: slice_t do
    entry.slices[s] := false;
  endfor;
end;

procedure pop_queue(var entry: slice_rec);
begin
  for i: 0..QUEUE-2 do
    if i + 1 < entry.count then
      entry.queue[i] := entry.queue[i + 1];
    endif;
  endfor;
  entry.count := entry.count - 1;
  undefine entry.queue[entry.count];
end;

procedure clear_cache();
begin
  for t: set_t do
    tag[t].valid := false;
    undefine tag[t].line;
    undefine cache_data[t];
  endfor;
end;

procedure reset_logic();
begin
  for s: slice_t do
    for k: slot_t do
      clear_slot(slice[s].slot[k]);
    endfor;
    undefine slice[s].queue;
    slice[s].count := 0;
  endfor;
  for m: mshr_t do
    clear_mshr(mshr[m]);
  endfor;
  clear_cache();
  undefine readout_beat;
  invalidate_pending := false;
end;

procedure drop_bursts();
begin
  for m: mshr_t do
    burst[m].active := false;
    undefine burst[m].line;
    undefine burst[m].beat;
  endfor;
end;

startstate "reset"
begin
  reset_logic();
  drop_bursts();
  for l: line_t do
    l2_version[l] := 0;
    floor_version[l] := 0;
  endfor;
  reset_left := 1;
end;

-- slice miss request

ruleset s: slice_t; l: line_t; k: slot_t do
  rule "slice miss"
    !invalidate_pending
    & !slice_has(s, l)
    & slice[s].slot[k].state != SLOT_PENDING
    & slice[s].count < QUEUE
  ==>
  begin
    slice[s].slot[k].state := SLOT_PENDING;
    slice[s].slot[k].line := l;
    slice[s].slot[k].beat := 0;
    slice[s].queue[slice[s].count] := l;
    slice[s].count := slice[s].count + 1;
  end;
end;

-- shared cache takes the head of one slice queue

ruleset s: slice_t do
  rule "cache merge"
    slice[s].count > 0 & classify(s) = ACCEPT_MERGE
  ==>
  begin
    for m: mshr_t do
      if mshr[m].state != MSHR_FREE & mshr[m].line = slice[s].queue[0] then
        assert !mshr[m].slices[s] "merge of a slice already recorded";
        mshr[m].slices[s] := true;
      endif;
    endfor;
    pop_queue(slice[s]);
  end;
end;

ruleset s: slice_t; m: mshr_t do
  rule "cache allocate"
    slice[s].count > 0
    & (classify(s) = ACCEPT_HIT | classify(s) = ACCEPT_MISS)
    & mshr[m].state = MSHR_FREE
  ==>
  var l: line_t;
  begin
    l := slice[s].queue[0];
    mshr[m].line := l;
    mshr[m].slices[s] := true;
    if classify(s) = ACCEPT_HIT then
      mshr[m].state := MSHR_READY;
    else
      assert forall n: mshr_t do
        mshr[n].state = MSHR_FREE | set_of(mshr[n].line) != set_of(l)
      end "allocation in a busy set";
      mshr[m].state := MSHR_AR;
      mshr[m].beats := 0;
      tag[set_of(l)].valid := false;
      undefine tag[set_of(l)].line;
      undefine cache_data[set_of(l)];
    endif;
    pop_queue(slice[s]);
  end;
end;

-- AR handshake, ARID is the MSHR index

ruleset m: mshr_t do
  rule "axi ar"
    mshr[m].state = MSHR_AR
  ==>
  begin
    assert !burst[m].active "ARID reused while its burst is outstanding";
    burst[m].active := true;
    burst[m].line := mshr[m].line;
    burst[m].beat := 0;
    mshr[m].state := MSHR_R;
  end;
end;

-- R beats, any ID in any order

ruleset m: mshr_t do
  rule "axi r beat"
    burst[m].active
  ==>
  var beat: beat_t;
      data: data_t;
      last: boolean;
  begin
    beat := burst[m].beat;
    data.line := burst[m].line;
    data.version := l2_version[burst[m].line];
    last := beat = BEATS - 1;

    if last then
      burst[m].active := false;
      undefine burst[m].line;
      undefine burst[m].beat;
    else
      burst[m].beat := beat + 1;
    endif;

    assert mshr[m].state = MSHR_R "R beat for an MSHR that is not waiting";
    assert mshr[m].beats = beat "R beat out of order";
    cache_data[set_of(mshr[m].line)][beat] := data;
    mshr[m].beats := beat + 1;

    if last then
      tag[set_of(mshr[m].line)].valid := true;
      tag[set_of(mshr[m].line)].line := mshr[m].line;
      mshr[m].state := MSHR_READY;
      undefine mshr[m].beats;
    endif;
  end;
end;

-- fill sequencer, one line at a time on the fill bus

ruleset m: mshr_t do
  rule "readout start"
    mshr[m].state = MSHR_READY & !readout_active()
  ==>
  begin
    assert tag[set_of(mshr[m].line)].valid & tag[set_of(mshr[m].line)].line = mshr[m].line
      "readout of a line that is not in the shared cache";
    mshr[m].state := MSHR_READOUT;
    readout_beat := 0;
  end;
end;

ruleset m: mshr_t do
  rule "fill beat"
    mshr[m].state = MSHR_READOUT
  ==>
  var l: line_t;
      data: data_t;
      taken: boolean;
  begin
    l := mshr[m].line;
    assert !isundefined(cache_data[set_of(l)][readout_beat].line) "readout of unwritten data";
    data := cache_data[set_of(l)][readout_beat];
    assert data.line = l "fill bus carries another line's data";
    assert data.version >= floor_version[l] "fill bus carries data older than the last invalidate";

    for s: slice_t do
      if mshr[m].slices[s] then
        taken := false;
        for k: slot_t do
          if slice[s].slot[k].state = SLOT_PENDING & slice[s].slot[k].line = l then
            assert slice[s].slot[k].beat = readout_beat "fill beat out of order at the slice";
            taken := true;
            if readout_beat = BEATS - 1 then
              slice[s].slot[k].state := SLOT_VALID;
              undefine slice[s].slot[k].beat;
            else
              slice[s].slot[k].beat := readout_beat + 1;
            endif;
          endif;
        endfor;
        assert taken "fill valid for a slice that has no pending miss for the line";
      endif;
    endfor;

    if readout_beat = BEATS - 1 then
      clear_mshr(mshr[m]);
      undefine readout_beat;
    else
      readout_beat := readout_beat + 1;
    endif;
  end;
end;

-- atlas rewritten in L2, then invalidate through CTRL

-- only line 0 is rewritten, which keeps the state count down and still
-- exercises a stale copy in a set that another line shares
rule "l2 write"
  l2_version[0] < 1
==>
begin
  l2_version[0] := l2_version[0] + 1;
end;

rule "invalidate request"
  !invalidate_pending
==>
begin
  invalidate_pending := true;
end;

rule "invalidate done"
  invalidate_pending
  & forall m: mshr_t do mshr[m].state = MSHR_FREE end
  & forall s: slice_t do
      slice[s].count = 0
      & forall k: slot_t do slice[s].slot[k].state != SLOT_PENDING end
    end
==>
begin
  clear_cache();
  for s: slice_t do
    for k: slot_t do
      clear_slot(slice[s].slot[k]);
    endfor;
  endfor;
  for l: line_t do
    floor_version[l] := l2_version[l];
  endfor;
  invalidate_pending := false;
end;

-- rst_n resets both levels and the AXI link

rule "rst_n"
  reset_left > 0
==>
begin
  cover "reset with a burst outstanding" exists m: mshr_t do burst[m].active end;
  reset_logic();
  drop_bursts();
  reset_left := reset_left - 1;
end;

-- properties

invariant "one readout at a time"
  forall m: mshr_t do
    forall n: mshr_t do
      m = n | mshr[m].state != MSHR_READOUT | mshr[n].state != MSHR_READOUT
    end
  end;

invariant "one MSHR per line"
  forall m: mshr_t do
    forall n: mshr_t do
      m = n | mshr[m].state = MSHR_FREE | mshr[n].state = MSHR_FREE
      | mshr[m].line != mshr[n].line
    end
  end;

invariant "MSHR records only slices that wait for its line"
  forall m: mshr_t do
    mshr[m].state = MSHR_FREE
    | forall s: slice_t do
        !mshr[m].slices[s]
        | exists k: slot_t do
            slice[s].slot[k].state = SLOT_PENDING & slice[s].slot[k].line = mshr[m].line
          end
      end
  end;

invariant "valid shared-cache line holds its own current data"
  forall t: set_t do
    !tag[t].valid
    | forall b: beat_t do
        cache_data[t][b].line = tag[t].line
        & cache_data[t][b].version >= floor_version[tag[t].line]
      end
  end;

invariant "no slot holds a line twice"
  forall s: slice_t do
    forall j: slot_t do
      forall k: slot_t do
        j = k | slice[s].slot[j].state = SLOT_INVALID | slice[s].slot[k].state = SLOT_INVALID
        | slice[s].slot[j].line != slice[s].slot[k].line
      end
    end
  end;

cover "one readout serves both slices"
  exists m: mshr_t do
    mshr[m].state = MSHR_READOUT & forall s: slice_t do mshr[m].slices[s] end
  end;

cover "a miss waits for the readout of its own line"
  exists s: slice_t do slice[s].count > 0 & classify(s) = STALL_READOUT end;

cover "a miss waits for a busy set"
  exists s: slice_t do slice[s].count > 0 & classify(s) = STALL_SET end;

cover "R beats of two bursts interleave"
  forall m: mshr_t do burst[m].active & burst[m].beat > 0 end;

-- checked once the reset is spent, so a reset cannot stand in for a fill
liveness "every miss is filled"
  reset_left > 0
  | forall s: slice_t do
      forall k: slot_t do slice[s].slot[k].state != SLOT_PENDING end
    end;
