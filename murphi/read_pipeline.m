const
  ENTRIES: 4;
  HEAD_SLOTS: 8;
  POINTERS: 2 * ENTRIES;

  -- ghost block numbers, wider than anything the lane can hold at once
  TAGS: 16;

  READ_LATENCY: 4;

type
  entry_t: 0..ENTRIES - 1;
  pointer_t: 0..POINTERS - 1;
  bank_t: 0..1;
  address_t: 0..ENTRIES / 2 - 1;
  tag_t: 0..TAGS - 1;
  slots_t: 0..HEAD_SLOTS;
  position_t: 0..HEAD_SLOTS - 1;
  age_t: 0..READ_LATENCY;
  owner_t: enum { FREE, COMMITTED, READING };
  operation_t: enum { IDLE, READ, WRITE };

  macro_input_t: record
    operation: operation_t;
    address: address_t;
    entry: entry_t;
    tag: tag_t;
    age: age_t;
  end;

var
  -- write side
  write_valid: boolean;
  write_entry: entry_t;
  write_tag: tag_t;
  write_pointer: pointer_t;
  commit_pointer: pointer_t;
  front_end_busy: boolean;

  -- banks
  owner: array [entry_t] of owner_t;
  stored: array [entry_t] of tag_t;
  macro_input: array [bank_t] of macro_input_t;
  read_done: boolean;
  read_bank: bank_t;
  read_age: age_t;
  sram_output: array [bank_t] of tag_t;

  -- read side
  read_pointer: pointer_t;
  decision_valid: boolean;
  decision_entry: entry_t;
  decision_age: age_t;
  capture_valid: boolean;
  capture_tag: tag_t;
  capture_age: age_t;
  free_slots: slots_t;
  pop_return: boolean;

  -- head queue
  queue: array [position_t] of tag_t;
  queue_fill: slots_t;

  -- ghosts
  next_tag: tag_t;
  expect_tag: tag_t;
  draining: boolean;

function bank_of(entry: entry_t): bank_t;
begin
  return entry % 2;
end;

function address_of(entry: entry_t): address_t;
begin
  return entry / 2;
end;

function distance(a: pointer_t; b: pointer_t): pointer_t;
begin
  return (a + POINTERS - b) % POINTERS;
end;

function reads_in_flight(): 0..4;
var count: 0..4;
begin
  count := 0;
  if decision_valid then count := count + 1; end;
  for b: bank_t do
    if macro_input[b].operation = READ then count := count + 1; end;
  end;
  if read_done then count := count + 1; end;
  if capture_valid then count := count + 1; end;
  return count;
end;

function owned(state: owner_t): 0..ENTRIES;
var count: 0..ENTRIES;
begin
  count := 0;
  for e: entry_t do
    if owner[e] = state then count := count + 1; end;
  end;
  return count;
end;

function pipeline_empty(): boolean;
begin
  return !write_valid & write_pointer = read_pointer
    & reads_in_flight() = 0 & queue_fill = 0;
end;

procedure clear_macro_input(bank: bank_t);
begin
  macro_input[bank].operation := IDLE;
  undefine macro_input[bank].address;
  undefine macro_input[bank].entry;
  undefine macro_input[bank].tag;
  undefine macro_input[bank].age;
end;

procedure flush_all();
begin
  write_valid := false;
  undefine write_entry;
  undefine write_tag;
  write_pointer := 0;
  commit_pointer := 0;
  read_pointer := 0;

  for e: entry_t do
    owner[e] := FREE;
  end;
  undefine stored;
  for b: bank_t do
    clear_macro_input(b);
  end;
  read_done := false;
  undefine read_bank;
  undefine read_age;
  undefine sram_output;

  decision_valid := false;
  undefine decision_entry;
  undefine decision_age;
  capture_valid := false;
  undefine capture_tag;
  undefine capture_age;
  free_slots := HEAD_SLOTS;
  pop_return := false;

  undefine queue;
  queue_fill := 0;

  expect_tag := next_tag;
end;

startstate "reset"
begin
  next_tag := 0;
  front_end_busy := false;
  draining := false;
  flush_all();
end;

-- the consumer pops whenever it can and nothing new arrives until the lane
-- is empty, so a stuck pipeline shows as a drain that never ends
rule "drain starts"
  !draining
==>
begin
  draining := true;
end;

ruleset arrive: boolean; pop: boolean; flush: boolean do
  rule "clock cycle"
    (arrive -> !front_end_busy)
    & (pop -> queue_fill > 0 & !flush)
    & (draining -> !arrive & !flush & (pop = (queue_fill > 0)))
  ==>
  var
    decide: boolean;
    write_goes: boolean;
    accept: boolean;
  begin
    -- decisions on this cycle's state
    decide := commit_pointer != read_pointer & free_slots > 0;
    write_goes := write_valid
      & !(decision_valid & bank_of(decision_entry) = bank_of(write_entry));
    accept := arrive & distance(write_pointer, read_pointer) < ENTRIES;
    if decide & !flush & owner[read_pointer % ENTRIES] != COMMITTED then
      error "read decided on an entry that is not committed";
    end;

    if flush then
      flush_all();
    else

      -- head queue
      if pop then
        for p: position_t do
          if p + 1 < queue_fill then
            queue[p] := queue[p + 1];
          end;
        end;
        undefine queue[queue_fill - 1];
        queue_fill := queue_fill - 1;
      end;
      if capture_valid then
        if queue_fill = HEAD_SLOTS then
          error "head queue overflows";
        end;
        if capture_tag != expect_tag then
          error "block reaches the head queue out of write order";
        end;
        if capture_age + 1 != READ_LATENCY then
          error "read path is not four cycles";
        end;
        queue[queue_fill] := capture_tag;
        queue_fill := queue_fill + 1;
        expect_tag := (expect_tag + 1) % TAGS;
      end;

      -- capture register, loaded only after a read
      if read_done then
        capture_valid := true;
        capture_tag := sram_output[read_bank];
        capture_age := read_age + 1;
      else
        capture_valid := false;
        undefine capture_tag;
        undefine capture_age;
      end;

      -- macros
      read_done := false;
      undefine read_bank;
      undefine read_age;
      undefine sram_output;
      for b: bank_t do
        alias m: macro_input[b] do
          if m.operation = READ then
            if owner[m.entry] != READING then
              error "read of an entry it does not own";
            end;
            sram_output[b] := stored[m.entry];
            owner[m.entry] := FREE;
            undefine stored[m.entry];
            read_done := true;
            read_bank := b;
            read_age := m.age + 1;
          end;
        end;
        clear_macro_input(b);
      end;

      -- macro input registers, read before write
      if decision_valid then
        alias m: macro_input[bank_of(decision_entry)] do
          m.operation := READ;
          m.address := address_of(decision_entry);
          m.entry := decision_entry;
          m.age := decision_age + 1;
        end;
      end;
      if write_goes then
        if owner[write_entry] != FREE then
          error "write overwrites an unread entry";
        end;
        alias m: macro_input[bank_of(write_entry)] do
          if m.operation != IDLE then
            error "two accesses to one bank";
          end;
          m.operation := WRITE;
          m.address := address_of(write_entry);
          m.entry := write_entry;
          m.tag := write_tag;
        end;
        owner[write_entry] := COMMITTED;
        stored[write_entry] := write_tag;
        commit_pointer := (commit_pointer + 1) % POINTERS;
      end;

      -- decision register
      if decide then
        alias e: read_pointer % ENTRIES do
          owner[e] := READING;
          decision_valid := true;
          decision_entry := e;
          decision_age := 0;
        end;
        read_pointer := (read_pointer + 1) % POINTERS;
      else
        decision_valid := false;
        undefine decision_entry;
        undefine decision_age;
      end;

      -- free-slot count
      free_slots := free_slots - (decide ? 1 : 0) + (pop_return ? 1 : 0);
      pop_return := pop;

      -- write register
      if accept then
        if write_valid & !write_goes then
          error "holding register needs a second entry";
        end;
        write_valid := true;
        write_entry := write_pointer % ENTRIES;
        write_tag := next_tag;
        write_pointer := (write_pointer + 1) % POINTERS;
        next_tag := (next_tag + 1) % TAGS;
      elsif write_goes then
        write_valid := false;
        undefine write_entry;
        undefine write_tag;
      end;
    end;

    front_end_busy := arrive;
    if draining & pipeline_empty() then
      draining := false;
    end;
  end;
end;

invariant "free-slot count matches the slots in use"
  free_slots + reads_in_flight() + queue_fill + (pop_return ? 1 : 0)
  = HEAD_SLOTS;

invariant "committed entries match the pointers"
  distance(commit_pointer, read_pointer) = owned(COMMITTED);

invariant "reads in flight own their entries"
  owned(READING) = (decision_valid ? 1 : 0)
    + (macro_input[0].operation = READ ? 1 : 0)
    + (macro_input[1].operation = READ ? 1 : 0);

liveness "the lane drains" !draining;
