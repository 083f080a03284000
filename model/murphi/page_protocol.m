const
  PAGE_WORDS: 2;       -- cut from 2,048
  RECORD_ENTRIES: 2;
  PAIR_ENTRIES: 2;
  RESETS: 2;           -- block resets in one trace
  MATCH_HEADER: true;  -- a load header must carry the opened page number

type
  Page: 0..1;
  Index: 0..PAGE_WORDS - 1;
  Kind: enum { CFG_BETA, CFG_GAMMA, CFG_BAD, OPEN, ACCESS, CLOSE, RESERVED };
  Outcome: enum { TAKEN, ORDER, FIELD, IDLE_FLAG, PAGE_FLAG, OPCODE };
  PageState: enum { IDLE, OPENED, CLOSING };
  Phase: enum { NONE, CONVERT, START, LOAD_HEADER, LOAD_WORDS, LOAD_END,
                DRAIN, SWEEP_HEADER, SWEEP_WORDS, CLOSE_END, PRODUCTS };
  Command: enum { NO_COMMAND, CMD_BETA, CMD_GAMMA, CMD_OPEN, CMD_LOAD_END, CMD_CLOSE_END };
  BeatKind: enum { HEADER, WORD, PRODUCTS_BEAT, STATUS };
  Entry: record kind: Kind; page: Page; end;
  Beat: record valid: boolean; kind: BeatKind; page: Page; index: Index; loaded: Page; end;

var
  -- RECORD BUFFER
  records: array [0..RECORD_ENTRIES - 1] of Entry;
  record_count: 0..RECORD_ENTRIES;

  -- PAGE CONTROL
  page_state: PageState;
  phase: Phase;
  page: Page;
  word: Index;
  beta_set: boolean;
  gamma_set: boolean;
  sram: array [Index] of Page;  -- page whose load wrote the word, none after reset

  -- SEQUENCER
  command: Command;
  pair_count: 0..PAIR_ENTRIES;

  -- STREAMS
  load_beat: Beat;              -- offered by the staging buffer, held until taken
  load_next: 0..PAGE_WORDS;     -- 0 for the header, i + 1 for word i
  sweep_beat: Beat;
  sweep_expect: 0..PAGE_WORDS;  -- staging buffer side
  sweep_page: Page;
  sweep_cut: boolean;           -- a reset may have cut the page in progress
  product_beat: Beat;
  product_expect: BeatKind;
  product_page: Page;
  product_cut: boolean;

  -- REFERENCE
  reference_open: boolean;      -- every command acting at once, in arrival order
  reference_page: Page;
  reference_beta: boolean;
  reference_gamma: boolean;
  resets_left: 0..RESETS;

function outcome(kind: Kind; state: PageState; open_page: Page; access_page: Page): Outcome;
begin
  if kind = RESERVED then return OPCODE; endif;
  if state = CLOSING then error "record decoded in closing"; endif;
  if state = IDLE then
    switch kind
    case CFG_BAD: return FIELD;
    case ACCESS, CLOSE: return IDLE_FLAG;
    else return TAKEN;
    endswitch;
  endif;
  switch kind
  case CFG_BETA, CFG_GAMMA, CFG_BAD, OPEN: return ORDER;
  case ACCESS: return (access_page = open_page) ? TAKEN : PAGE_FLAG;
  else return TAKEN;
  endswitch;
end;

procedure issue(next: Command);
begin
  if command != NO_COMMAND | pair_count > 0 then error "command sent to a busy sequencer"; endif;
  command := next;
end;

procedure push_pair();
begin
  if pair_count = PAIR_ENTRIES then error "pair queue overflow"; endif;
  pair_count := pair_count + 1;
end;

procedure send(var beat: Beat; kind: BeatKind);
begin
  if beat.valid then error "output buffer overwritten"; endif;
  beat.valid := true; beat.kind := kind; beat.page := page;
end;

procedure reset_core();
begin
  undefine records; record_count := 0;
  page_state := IDLE;
  phase := NONE;
  undefine page; undefine word;
  beta_set := false; gamma_set := false;
  undefine sram;
  command := NO_COMMAND; pair_count := 0;
  undefine sweep_beat; sweep_beat.valid := false;
  undefine product_beat; product_beat.valid := false;
  reference_open := false; undefine reference_page;
  reference_beta := false; reference_gamma := false;
end;

-- RESET

startstate "power on"
  reset_core();
  undefine load_beat; load_beat.valid := false;
  load_next := 0;
  sweep_expect := PAGE_WORDS; undefine sweep_page; sweep_cut := false;
  product_expect := HEADER; undefine product_page; product_cut := false;
  resets_left := RESETS;
endstartstate;

-- The partners keep their state, so the staging buffer may still be in the
-- middle of a load page and the sweep and product pages are left cut.
rule "block reset"
  resets_left > 0 ==>
begin
  reset_core();
  sweep_cut := true; product_cut := true;
  resets_left := resets_left - 1;
endrule;

-- Deadlock is judged once resets have stopped, because a reset always
-- returns the block to idle.
rule "no more resets"
  resets_left > 0 ==>
begin
  resets_left := 0;
endrule;

-- DECODER

ruleset kind: Kind; number: Page do
rule "record arrives"
  record_count < RECORD_ENTRIES & (kind = OPEN | kind = ACCESS | number = 0) ==>
begin
  records[record_count].kind := kind;
  if kind = OPEN | kind = ACCESS then records[record_count].page := number; endif;
  record_count := record_count + 1;
endrule;
endruleset;

-- A record is decoded only when the command before it has acted, which
-- holds the record after CFG, OPEN and CLOSE, and every record in closing.
rule "decode"
  record_count > 0 & phase = NONE & (records[0].kind != ACCESS | pair_count < PAIR_ENTRIES) ==>
var head: Entry; result: Outcome;
begin
  head := records[0];
  result := outcome(head.kind, page_state, page, head.page);
  if result != outcome(head.kind, reference_open ? OPENED : IDLE, reference_page, head.page) then
    error "record outcome differs from the arrival-order outcome";
  endif;
  if result = TAKEN then
    switch head.kind
    case CFG_BETA: issue(CMD_BETA); phase := CONVERT; reference_beta := true;
    case CFG_GAMMA: issue(CMD_GAMMA); phase := CONVERT; reference_gamma := true;
    case OPEN:
      if (beta_set & gamma_set) != (reference_beta & reference_gamma) then
        error "NO_CHALLENGE differs from the arrival-order outcome";
      endif;
      issue(CMD_OPEN);
      phase := START;
      page := head.page;
      reference_open := true;
      reference_page := head.page;
    case ACCESS:
      for i: Index do
        if isundefined(sram[i]) | sram[i] != page then error "access before its page was loaded"; endif;
      endfor;
      push_pair();
    case CLOSE:
      page_state := CLOSING; phase := DRAIN;
      reference_open := false; undefine reference_page;
    endswitch;
  endif;
  for i := 0 to RECORD_ENTRIES - 2 do records[i] := records[i + 1]; endfor;
  undefine records[RECORD_ENTRIES - 1];
  record_count := record_count - 1;
endrule;

-- SEQUENCER

rule "command done"
  command != NO_COMMAND ==>
var done: Command;
begin
  done := command;
  command := NO_COMMAND;
  switch done
  case CMD_BETA: beta_set := true; phase := NONE;
  case CMD_GAMMA: gamma_set := true; phase := NONE;
  case CMD_OPEN: phase := LOAD_HEADER; word := 0;
  case CMD_LOAD_END: page_state := OPENED; phase := NONE;
  case CMD_CLOSE_END: phase := PRODUCTS; send(product_beat, HEADER);
  endswitch;
endrule;

rule "pair folded"
  command = NO_COMMAND & pair_count > 0 ==>
begin
  pair_count := pair_count - 1;
endrule;

rule "sequencer drained"
  (phase = LOAD_END | phase = DRAIN | phase = CLOSE_END) & command = NO_COMMAND & pair_count = 0 ==>
begin
  switch phase
  case LOAD_END: issue(CMD_LOAD_END);
  case CLOSE_END: issue(CMD_CLOSE_END);
  else phase := SWEEP_HEADER;
  endswitch;
endrule;

-- LOAD STREAM

ruleset number: Page do
rule "staging buffer offers a load page"
  !load_beat.valid & load_next = 0 ==>
begin
  load_beat.valid := true; load_beat.kind := HEADER; load_beat.page := number;
endrule;
endruleset;

rule "load beat transferred"
  load_beat.valid & (phase = LOAD_HEADER | phase = LOAD_WORDS) ==>
begin
  if phase = LOAD_HEADER then
    if load_beat.kind = HEADER & (!MATCH_HEADER | load_beat.page = page) then phase := LOAD_WORDS; endif;
  else
    if load_beat.kind != WORD | load_beat.page != page | load_beat.index != word then
      error "load word taken under the wrong page number";
    endif;
    sram[word] := page;
    if word % 2 = 1 then push_pair(); endif;
    if word = PAGE_WORDS - 1 then phase := LOAD_END; undefine word; else word := word + 1; endif;
  endif;

  -- Staging buffer moves on to its next beat
  if load_next = PAGE_WORDS then
    undefine load_beat; load_beat.valid := false;
    load_next := 0;
  else
    load_beat.kind := WORD; load_beat.index := load_next;
    load_next := load_next + 1;
  endif;
endrule;

-- SWEEP STREAM

rule "sweep beat sent"
  !sweep_beat.valid
  & (phase = SWEEP_HEADER | (phase = SWEEP_WORDS & (word % 2 = 0 | pair_count < PAIR_ENTRIES)))
==>
begin
  if phase = SWEEP_HEADER then
    send(sweep_beat, HEADER);
    phase := SWEEP_WORDS; word := 0;
  else
    if isundefined(sram[word]) then error "sweep read a word not loaded since reset"; endif;
    send(sweep_beat, WORD);
    sweep_beat.index := word; sweep_beat.loaded := sram[word];
    if word % 2 = 1 then push_pair(); endif;
    if word = PAGE_WORDS - 1 then phase := CLOSE_END; undefine word; else word := word + 1; endif;
  endif;
endrule;

rule "staging buffer takes a sweep beat"
  sweep_beat.valid ==>
begin
  if sweep_beat.kind = HEADER then
    if sweep_expect != PAGE_WORDS & !sweep_cut then error "sweep page lost words"; endif;
    sweep_page := sweep_beat.page; sweep_expect := 0; sweep_cut := false;
  else
    if sweep_expect != sweep_beat.index then error "sweep word out of order"; endif;
    if sweep_beat.loaded != sweep_page then error "sweep word under the wrong page number"; endif;
    sweep_expect := sweep_expect + 1;
  endif;
  undefine sweep_beat; sweep_beat.valid := false;
endrule;

-- PRODUCT STREAM

rule "product beat taken"
  product_beat.valid ==>
var kind: BeatKind;
begin
  kind := product_beat.kind;
  if kind = HEADER then
    if product_expect != HEADER & !product_cut then error "product page lost beats"; endif;
    product_page := product_beat.page; product_expect := PRODUCTS_BEAT; product_cut := false;
  else
    if kind != product_expect | product_beat.page != product_page then error "product beat out of order"; endif;
    product_expect := (kind = PRODUCTS_BEAT) ? STATUS : HEADER;
    if kind = STATUS then undefine product_page; endif;
  endif;
  undefine product_beat; product_beat.valid := false;

  -- Block sends the next beat, or leaves closing after the status beat. The
  -- last sweep word may still be waiting, because the streams are independent.
  if kind = STATUS then
    page_state := IDLE; phase := NONE; undefine page;
  else
    send(product_beat, (kind = HEADER) ? PRODUCTS_BEAT : STATUS);
  endif;
endrule;

-- PROPERTIES

invariant "challenges cleared by reset"
  (beta_set -> reference_beta) & (gamma_set -> reference_gamma);

invariant "sweep words are read only in closing"
  phase = SWEEP_WORDS -> page_state = CLOSING;

liveness "every page can close"
  resets_left > 0
  | (record_count = 0 & page_state = IDLE & phase = NONE & !sweep_beat.valid & !product_beat.valid);
