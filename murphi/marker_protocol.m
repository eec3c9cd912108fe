const
  LANE_COUNT: 2;
  HELD_BLOCKS: 4;
  PERIOD_ROWS: 2;
  SEQUENCE_COUNT: 8;
  SKEW_SLOTS: 3;

  -- a period is one marker slot followed by its data rows
  PERIOD_SLOTS: PERIOD_ROWS + 1;

  -- ghost positions wrap at twice the sequence range, so that a pairing of
  -- rows whose sequence numbers alias is still seen as a mismatch
  STREAM_SLOTS: 2 * SEQUENCE_COUNT * PERIOD_SLOTS;

type
  lane_t: 0..LANE_COUNT - 1;
  sequence_t: 0..SEQUENCE_COUNT - 1;
  slot_t: 0..STREAM_SLOTS - 1;
  offset_t: -STREAM_SLOTS..STREAM_SLOTS;
  fill_t: 0..HELD_BLOCKS;
  index_t: 0..HELD_BLOCKS - 1;
  count_t: 0..PERIOD_ROWS;
  phase_t: enum { SEARCH, ALIGNED };

  entry_t: record
    flag: boolean;
    sequence: sequence_t;
    stale: boolean;
    slot: slot_t;
  end;

  lane_state_t: record
    position: slot_t;
    locked: boolean;
    fault: boolean;
    flag: boolean;
    sequence: sequence_t;
    flag_stale: boolean;
    fill: fill_t;
    queue: array [index_t] of entry_t;
  end;

var
  lanes: array [lane_t] of lane_state_t;
  phase: phase_t;
  enable: boolean;
  request: boolean;
  taken: array [lane_t] of count_t;
  last_sequence: array [lane_t] of sequence_t;
  next_slot: slot_t;
  released: boolean;
  glitch: boolean;

-- stream positions

function is_marker(slot: slot_t): boolean;
begin
  return slot % PERIOD_SLOTS = 0;
end;

function sequence_of(slot: slot_t): sequence_t;
begin
  return (slot / PERIOD_SLOTS) % SEQUENCE_COUNT;
end;

function following(slot: slot_t): slot_t;
begin
  return (slot + 1) % STREAM_SLOTS;
end;

function next_data(slot: slot_t): slot_t;
var next: slot_t;
begin
  next := following(slot);
  if is_marker(next) then
    next := following(next);
  end;
  return next;
end;

function lead(a: slot_t; b: slot_t): offset_t;
var difference: offset_t;
begin
  difference := (a - b + STREAM_SLOTS) % STREAM_SLOTS;
  if difference >= STREAM_SLOTS / 2 then
    difference := difference - STREAM_SLOTS;
  end;
  return difference;
end;

function newer(a: sequence_t; b: sequence_t): boolean;
var difference: 0..SEQUENCE_COUNT - 1;
begin
  difference := (a - b + SEQUENCE_COUNT) % SEQUENCE_COUNT;
  return difference >= 1 & difference <= SEQUENCE_COUNT / 2 - 1;
end;

-- a pending flush holds every lane, because the flush comes within two
-- cycles and a lane's block in that window is dropped anyway
function may_send(lane: lane_t): boolean;
begin
  return !request
    & (forall other: lane_t do !lanes[other].fault end)
    & forall other: lane_t do
        other = lane
        | lead(lanes[lane].position, lanes[other].position) < SKEW_SLOTS
      end;
end;

function writing(lane: lane_t): boolean;
begin
  return lanes[lane].locked & !lanes[lane].fault;
end;

-- queue handling

procedure pop(lane: lane_t);
begin
  alias q: lanes[lane] do
    assert q.fill > 0 "pop of an empty queue";
    for i: index_t do
      if i + 1 < q.fill then
        q.queue[i] := q.queue[i + 1];
      end;
    end;
    undefine q.queue[q.fill - 1];
    q.fill := q.fill - 1;
  end;
end;

procedure push(lane: lane_t);
begin
  alias q: lanes[lane] do
    q.queue[q.fill].flag := q.flag;
    q.queue[q.fill].slot := q.position;
    if q.flag then
      q.queue[q.fill].sequence := q.sequence;
      q.queue[q.fill].stale := q.flag_stale;
    else
      q.queue[q.fill].stale := false;
    end;
    q.fill := q.fill + 1;
    q.flag := false;
    undefine q.sequence;
    undefine q.flag_stale;
  end;
end;

procedure flush();
begin
  for l: lane_t do
    alias q: lanes[l] do
      for i: index_t do
        if i < q.fill then
          q.queue[i].stale := true;
        end;
      end;
      if q.flag then
        q.flag_stale := true;
      end;

      q.fill := 0;
      undefine q.queue;
      q.flag := false;
      undefine q.sequence;
      undefine q.flag_stale;
      q.fault := false;
    end;
  end;
  phase := SEARCH;
  request := false;
  glitch := false;
  undefine taken;
  undefine last_sequence;
  undefine next_slot;
end;

function head_stale(lane: lane_t): boolean;
begin
  return lanes[lane].fill > 0 & lanes[lane].queue[0].stale;
end;

startstate "reset"
begin
  for l: lane_t do
    lanes[l].position := 0;
    lanes[l].locked := false;
    lanes[l].fill := 0;
    lanes[l].flag := false;
  end;
  flush();
  enable := true;
  released := false;
end;

-- lanes

ruleset lane: lane_t do

  rule "block arrives"
    may_send(lane)
  ==>
  begin
    released := false;
    alias q: lanes[lane] do
      if !writing(lane) then
        -- hunting, or waiting for the flush
      elsif is_marker(q.position) then
        -- a second marker replaces a pending one
        q.flag := true;
        q.sequence := sequence_of(q.position);
        q.flag_stale := false;
      elsif q.fill = HELD_BLOCKS then
        q.fault := true;
      else
        push(lane);
      end;
      q.position := following(q.position);
    end;
  end;

  rule "marker lost"
    may_send(lane) & is_marker(lanes[lane].position)
  ==>
  begin
    released := false;
    lanes[lane].position := following(lanes[lane].position);
  end;

  rule "marker with another lane's number"
    may_send(lane) & is_marker(lanes[lane].position) & writing(lane)
  ==>
  begin
    released := false;
    lanes[lane].fault := true;
    lanes[lane].position := following(lanes[lane].position);
  end;

  -- errors that no lane reports, at most one between flushes. the two that
  -- flag a block are kept out of the search, where a false marker with a
  -- plausible sequence number aligns rows apart.
  rule "marker corrupted into a data block"
    may_send(lane) & is_marker(lanes[lane].position) & writing(lane)
    & lanes[lane].fill < HELD_BLOCKS & !glitch
  ==>
  begin
    released := false;
    glitch := true;
    push(lane);
    lanes[lane].position := following(lanes[lane].position);
  end;

  rule "marker with a wrong sequence number"
    may_send(lane) & is_marker(lanes[lane].position) & writing(lane)
    & !lanes[lane].flag & phase = ALIGNED & !glitch
  ==>
  begin
    released := false;
    glitch := true;
    alias q: lanes[lane] do
      q.flag := true;
      q.sequence := (sequence_of(q.position) + 1) % SEQUENCE_COUNT;
      q.flag_stale := false;
      q.position := following(q.position);
    end;
  end;

  -- a false marker repeats the last number, since one that carried the
  -- expected number right after a lost marker could not be detected at all
  rule "data block taken for a marker"
    may_send(lane) & !is_marker(lanes[lane].position) & writing(lane)
    & !lanes[lane].flag & phase = ALIGNED & !glitch
  ==>
  begin
    released := false;
    glitch := true;
    alias q: lanes[lane] do
      q.flag := true;
      q.sequence := (sequence_of(q.position) + SEQUENCE_COUNT - 1)
                    % SEQUENCE_COUNT;
      q.flag_stale := false;
      q.position := following(q.position);
    end;
  end;

  -- the block whose header drops lock is not written
  rule "lock loss"
    may_send(lane) & lanes[lane].locked
  ==>
  begin
    released := false;
    lanes[lane].locked := false;
    lanes[lane].fault := true;
    lanes[lane].position := following(lanes[lane].position);
  end;

  rule "lock"
    !lanes[lane].locked & !lanes[lane].fault
  ==>
  begin
    released := false;
    lanes[lane].locked := true;
  end;

end;

-- register writes

rule "realign request"
  !request
==>
begin
  released := false;
  request := true;
end;

rule "enable changes"
  true
==>
begin
  released := false;
  enable := !enable;
end;

-- controller

rule "flush"
  request | exists l: lane_t do lanes[l].fault end
==>
begin
  released := false;
  flush();
end;

ruleset lane: lane_t do
  rule "search discards an unflagged head"
    phase = SEARCH & lanes[lane].fill > 0 & !lanes[lane].queue[0].flag
  ==>
  begin
    released := false;
    if head_stale(lane) then
      error "search sees a block from before the flush";
    end;
    pop(lane);
  end;
end;

ruleset lane: lane_t do
  rule "search discards an older marker"
    phase = SEARCH
    & (forall l: lane_t do lanes[l].fill > 0 & lanes[l].queue[0].flag end)
    & (exists l: lane_t do
         newer(lanes[l].queue[0].sequence, lanes[lane].queue[0].sequence)
       end)
  ==>
  begin
    released := false;
    pop(lane);
  end;
end;

rule "search aligns"
  phase = SEARCH
  & (forall l: lane_t do lanes[l].fill > 0 & lanes[l].queue[0].flag end)
  & (forall l: lane_t do
       lanes[l].queue[0].sequence = lanes[0].queue[0].sequence
     end)
==>
begin
  released := false;
  for l: lane_t do
    if lanes[l].queue[0].stale then
      error "a marker from before the flush aligns";
    end;
    if lanes[l].queue[0].slot != lanes[0].queue[0].slot then
      error "markers of different rows align";
    end;
  end;

  -- the aligned head must pass the take's marker check as a marker row
  phase := ALIGNED;
  for l: lane_t do
    taken[l] := PERIOD_ROWS;
    last_sequence[l] := (lanes[l].queue[0].sequence + SEQUENCE_COUNT - 1)
                        % SEQUENCE_COUNT;
  end;
  next_slot := lanes[0].queue[0].slot;
end;

rule "take"
  phase = ALIGNED & enable
  & (forall l: lane_t do lanes[l].fill > 0 end)
==>
var fault: boolean;
begin
  released := false;

  -- marker checks on the heads
  fault := false;
  for l: lane_t do
    alias head: lanes[l].queue[0] do
      if head.stale then
        error "take sees a block from before the flush";
      end;
      if taken[l] = PERIOD_ROWS then
        if !head.flag then
          fault := true;
        elsif head.sequence != (last_sequence[l] + 1) % SEQUENCE_COUNT then
          fault := true;
        end;
      elsif head.flag then
        fault := true;
      end;
    end;
  end;

  if fault then
    flush();
  else
    for l: lane_t do
      if lanes[l].queue[0].slot != next_slot then
        error "released row pairs blocks of different rows";
      end;
    end;

    for l: lane_t do
      if lanes[l].queue[0].flag then
        taken[l] := 1;
        last_sequence[l] := lanes[l].queue[0].sequence;
      else
        taken[l] := taken[l] + 1;
      end;
      pop(l);
    end;
    next_slot := next_data(next_slot);
    released := true;
  end;
end;

invariant "a newest marker exists among differing heads"
  (phase = SEARCH
   & forall l: lane_t do lanes[l].fill > 0 & lanes[l].queue[0].flag end)
  -> ((forall l: lane_t do
         lanes[l].queue[0].sequence = lanes[0].queue[0].sequence
       end)
      | exists a: lane_t do exists b: lane_t do
          newer(lanes[a].queue[0].sequence, lanes[b].queue[0].sequence)
        end end);

invariant "lanes take in step"
  phase = ALIGNED -> forall l: lane_t do taken[l] = taken[0] end;

liveness "rows are released" released;
