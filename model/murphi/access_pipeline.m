const
  QUEUE_DEPTH: 2;    -- staging queue of pairs, cut from the RTL depth
  TAG_COUNT: 8;      -- more than the accesses that can be in flight at once
  EARLY_READ: false; -- next read may start before the previous write

type
  Address: 0..1;
  Value: 0..1;
  Stamp: 0..1;
  Tag: 0..TAG_COUNT - 1;
  Count: 0..2;
  QueueCount: 0..QUEUE_DEPTH;

  Word: record
    value: Value;
    stamp: Stamp;
  end;

  Access: record
    address: Address;
    word: Word;
    tag: Tag;
  end;

  Slot: record
    valid: boolean;
    access: Access;
  end;

  Pair: record
    address: Address;
    old: Word;
    new: Word;
    tag: Tag;
  end;

var
  -- TRACE GENERATOR
  next_tag: Tag;      -- tag of the next record taken at the pins

  -- DECODER
  rec_ready: boolean;
  buffer: array [0..1] of Access;
  buffer_count: Count;

  -- ACCESS UNIT
  read_slot: Slot;    -- read in the bank address register
  wait_slot: Slot;    -- macro output valid
  compare_slot: Slot; -- read register valid
  write_slot: Slot;   -- write in the bank address register

  -- BANKS
  memory: array [Address] of Word;
  macro_out: Word;
  read_register: Word;

  -- STAGING QUEUE AND SEQUENCER
  queue: array [0..QUEUE_DEPTH - 1] of Pair;
  queue_count: QueueCount;

  -- REFERENCE
  reference: array [Address] of Word; -- last word written in arrival order

function busy_slots(): Count;
var count: 0..4;
begin
  count := 0;
  if read_slot.valid then count := count + 1; endif;
  if wait_slot.valid then count := count + 1; endif;
  if compare_slot.valid then count := count + 1; endif;
  if write_slot.valid then count := count + 1; endif;
  if count > 2 then error "more than two accesses in the access unit"; endif;
  return count;
end;

-- Tags count from the oldest access not yet at the sequencer, which is
-- always tag 0. They are renumbered at every pop to keep the state space
-- free of a rotating counter.
procedure renumber(var slot: Slot);
begin
  if slot.valid then
    slot.access.tag := slot.access.tag - 1;
  endif;
end;

procedure empty(var slot: Slot);
begin
  slot.valid := false;
  undefine slot.access;
end;

-- RESET STATE

ruleset value0: Value; stamp0: Stamp; value1: Value; stamp1: Stamp do
startstate "page loaded"
  memory[0].value := value0;
  memory[0].stamp := stamp0;
  memory[1].value := value1;
  memory[1].stamp := stamp1;
  reference := memory;
  next_tag := 0;
  rec_ready := false;
  undefine buffer;
  buffer_count := 0;
  empty(read_slot);
  empty(wait_slot);
  empty(compare_slot);
  empty(write_slot);
  undefine macro_out;
  undefine read_register;
  undefine queue;
  queue_count := 0;
endstartstate;
endruleset;

-- CLOCK EDGE

-- The trace generator's record is chosen at the transfer. That covers every
-- value it could hold while waiting, because only the transfer samples it.
ruleset valid: boolean; address: Address; value: Value; stamp: Stamp; pop: boolean do
rule "clock"
  true
==>
var
  transfer: boolean;
  take: boolean;
  popped: boolean;
  unpushed: Count;
  head: Access;
  pair: Pair;
begin
  -- Registers are updated from the output end backwards, so that every step
  -- reads the values of the cycle that ends at this edge.

  -- Handshakes on this edge
  transfer := valid & rec_ready;
  popped := pop & queue_count > 0;
  unpushed := (read_slot.valid ? 1 : 0) + (wait_slot.valid ? 1 : 0) + (compare_slot.valid ? 1 : 0);

  -- A record is taken only when its pair is sure of a queue entry, so the
  -- write never waits on the sequencer while it holds the bank port.
  take := buffer_count > 0
        & !read_slot.valid
        & !compare_slot.valid
        & (EARLY_READ | !wait_slot.valid)
        & queue_count + unpushed < QUEUE_DEPTH;

  -- Sequencer pops the head pair
  if popped then
    if queue[0].tag != 0 then
      error "pair reached the sequencer out of arrival order";
    endif;
    if QUEUE_DEPTH > 1 then
      for i := 0 to QUEUE_DEPTH - 2 do
        queue[i] := queue[i + 1];
      endfor;
    endif;
    undefine queue[QUEUE_DEPTH - 1];
    queue_count := queue_count - 1;
    for i := 0 to QUEUE_DEPTH - 1 do
      if i < queue_count then
        queue[i].tag := queue[i].tag - 1;
      endif;
    endfor;
    for i := 0 to 1 do
      if i < buffer_count then
        buffer[i].tag := buffer[i].tag - 1;
      endif;
    endfor;
    renumber(read_slot);
    renumber(wait_slot);
    renumber(compare_slot);
    next_tag := next_tag - 1;
  endif;

  -- Compare and push the pair. The read register is checked against the
  -- reference here, before the write, which is where a stale read shows.
  if compare_slot.valid then
    if isundefined(read_register.value) then
      error "read register not loaded at compare";
    endif;
    if read_register != reference[compare_slot.access.address] then
      error "access read a word other than the last one written";
    endif;
    pair.address := compare_slot.access.address;
    pair.old := read_register;
    pair.new := compare_slot.access.word;
    pair.tag := compare_slot.access.tag;
    if queue_count = QUEUE_DEPTH then
      error "staging queue overflow";
    endif;
    queue[queue_count] := pair;
    queue_count := queue_count + 1;
    reference[pair.address] := pair.new;
  endif;

  -- Bank port
  if read_slot.valid & write_slot.valid then
    error "read and write on the bank port in one cycle";
  endif;
  if !isundefined(macro_out.value) then
    read_register := macro_out;
  else
    undefine read_register;
  endif;
  if read_slot.valid then
    macro_out := memory[read_slot.access.address];
  else
    undefine macro_out;
  endif;
  if write_slot.valid then
    memory[write_slot.access.address] := write_slot.access.word;
  endif;

  -- Access unit stages
  write_slot := compare_slot;
  undefine write_slot.access.tag; -- its pair is already queued
  compare_slot := wait_slot;
  wait_slot := read_slot;
  if take then
    head := buffer[0];
    buffer[0] := buffer[1];
    undefine buffer[1];
    buffer_count := buffer_count - 1;
    read_slot.valid := true;
    read_slot.access := head;
  else
    empty(read_slot);
  endif;

  -- Record buffer at the pins
  if transfer then
    if buffer_count = 2 then
      error "record buffer overflow";
    endif;
    buffer[buffer_count].address := address;
    buffer[buffer_count].word.value := value;
    buffer[buffer_count].word.stamp := stamp;
    buffer[buffer_count].tag := next_tag;
    buffer_count := buffer_count + 1;
    if next_tag = TAG_COUNT - 1 then
      error "more accesses in flight than tags";
    endif;
    next_tag := next_tag + 1;
  endif;
  rec_ready := buffer_count < 2;
endrule;
endruleset;

-- PROPERTIES

invariant "one access owns the bank port"
  EARLY_READ | busy_slots() <= 1;

invariant "banks hold the last write when the access unit is idle"
  busy_slots() > 0 | memory = reference;

liveness "pipeline drains"
  buffer_count = 0 & busy_slots() = 0 & queue_count = 0;
