-- Reorder pool and egress fetch: page table, lookup port, translations, page
-- returns and word queue, one clock cycle per step

const
  LINES: 2;
  QUEUE_LINES: 2;
  SLOTS: 2;
  LANES: 1;
  CODEWORDS: 1;
  CODEWORD_WORDS: 2;
  PAGE_WORDS: 1;
  PAGES: 2;
  CORRECTIONS: 1;

  -- A line decides at most once every DECISION_GAP cycles. Lines of the
  -- return queue ahead of the modelled ones only drop DTUs.
  DECISION_GAP: 4;

  -- Cycles from a DTU's end to its first payload word in the lane's
  -- payload register. The RTL's read-out puts the first lane byte at least
  -- 15 cycles after the end, so the word comes at 16 at the earliest.
  READOUT: 8;

  -- 0 lets a codeword's correction follow once its last payload word is in
  -- the lane's payload register, 1 only once the pool holds that word
  CORRECTION_LEAD: 1;

  -- stage of the return after the queue at which pages go back
  RETURN_STAGE: 2;

  -- 1 lets a lane hold back a payload word or a correction that could go,
  -- the egress hold back a take, and the stream sink hold tready low; 0
  -- sends each as soon as it can, with tready always high
  LANE_FREE: 0;
  EGRESS_FREE: 0;

  -- egress word queue, and the beats of a packet's last word (1 when the
  -- payload ends in the word's lower half)
  QUEUE_WORDS: 3;
  LAST_BEATS: 2;

  AGES: 4;

  -- progress check: 0 none, 1 from every state with nothing in flight, 2
  -- from every state
  DRAIN_CHECK: 1;
  DRAIN_CYCLES: 60;

  -- 0 for the design; 1 drops the bypass of the page taken by the third
  -- stage, 2 keeps translations of pages that a drop gives back, 3 keeps one
  -- return register for all lines, 4 compares a translation's page index
  -- and not its slot, 5 leaves next_known set when the egress moves to the
  -- page it found ahead, 6 leaves lookup_index on the first page when its
  -- lookup is done, 7 counts the egress queue's room from fill_pointer and
  -- not from drain_pointer
  SEEDED_BUG: 0;

  DTU_WORDS: CODEWORDS * CODEWORD_WORDS;
  INDICES: (DTU_WORDS + PAGE_WORDS - 1) / PAGE_WORDS;
  CLIENTS: 2 * LANES + 1;
  EGRESS: 2 * LANES;
  OTHER_LINES: QUEUE_LINES - LINES;

type
  line_t: 0..LINES-1;
  line_ref_t: 0..LINES;
  queue_t: 0..QUEUE_LINES-1;
  queue_ref_t: 0..QUEUE_LINES;
  slot_t: 0..SLOTS-1;
  slot_ref_t: 0..SLOTS;
  page_t: 0..PAGES-1;
  page_ref_t: 0..PAGES;
  index_t: 0..INDICES-1;
  word_t: 0..DTU_WORDS-1;
  offset_t: 0..PAGE_WORDS-1;
  codeword_t: 0..CODEWORDS-1;
  lane_t: 0..LANES-1;
  client_t: 0..CLIENTS-1;
  client_ref_t: 0..CLIENTS;
  age_t: 0..AGES-1;
  bank_t: 0..1;
  stage_t: 0..RETURN_STAGE;
  rmw_stage_t: 0..2;
  gap_t: 0..DECISION_GAP-1;
  entry_t: 0..QUEUE_WORDS-1;
  entry_count_t: 0..QUEUE_WORDS;
  lookup_index_t: 0..INDICES;
  read_stage_t: 0..2;

  slot_state_t: enum { SlotFree, SlotDecode, SlotKept, SlotFetch };
  word_state_t: enum { WordEmpty, WordWritten, WordCorrected };
  event_t: enum { NoEvent, DtuEnd, DtuKeep, DtuDrop };
  command_kind_t: enum { NoCommand, PayloadWrite, WriteBack, CorrectionRead, EgressRead };
  fetch_state_t: enum { FetchIdle, FetchStart, FetchLookup, FetchRead };

  -- A DTU is its line and its age, 0 for the line's newest DTU. The age is
  -- a checking aid with no counterpart in the RTL.

  record_t: record
    open: boolean;
    owed: 0..CODEWORDS;
    has_slot: boolean;
    slot: slot_t;
    short: boolean;
  end;

  slot_entry_t: record
    state: slot_state_t;
    age: age_t;
  end;

  verdict_t: record
    valid: boolean;
    drop: boolean;
    has_slot: boolean;
    slot: slot_t;
    age: age_t;
  end;

  -- discard_valid, discard_pending and the return stages, with the age for
  -- checking
  drop_t: record
    valid: boolean;
    line: queue_t;
    slot: slot_t;
    age: age_t;
  end;

  codeword_entry_t: record
    present: boolean;
    codeword: codeword_t;
    age: age_t;
    offered: 0..CODEWORD_WORDS;
    corrected: boolean;
  end;

  offer_t: record
    valid: boolean;
    line: line_t;
    word: word_t;
    age: age_t;
  end;

  lane_state_t: record
    codewords: array [line_t] of codeword_entry_t;
    word_offer: offer_t;
    correction_offer: offer_t;
  end;

  request_t: record
    held: boolean;
    placed: boolean;
    dropping: boolean;
    line: line_t;
    word: word_t;
    age: age_t;
    page: page_t;
  end;

  cache_t: record
    valid: boolean;
    found: boolean;
    slot: slot_t;
    index: index_t;
    page: page_t;
  end;

  lookup_t: record
    valid: boolean;
    client: client_t;
    line: line_t;
    slot: slot_t;
    index: index_t;
    found: boolean;
    page: page_t;
  end;

  page_entry_t: record
    valid: boolean;
    line: line_t;
    slot: slot_t;
    index: index_t;
    age: age_t;
    words: array [offset_t] of word_state_t;
  end;

  rmw_t: record
    valid: boolean;
    lane: lane_t;
    line: line_t;
    page: page_t;
    word: word_t;
    age: age_t;
  end;

  command_t: record
    kind: command_kind_t;
    line: line_t;
    page: page_t;
    word: word_t;
    age: age_t;
  end;

  -- word is the next word to read (words_left and read_address), and
  -- index the lookup_index of the lookup under way or last done
  fetch_t: record
    state: fetch_state_t;
    line: line_t;
    slot: slot_t;
    age: age_t;
    word: word_t;
    page: page_t;
    found: boolean;
    lookup: boolean;
    index: lookup_index_t;
    next_known: boolean;
    next_page: page_t;
    next_found: boolean;
  end;

  queue_entry_t: record
    line: line_t;
    slot: slot_t;
    last: boolean;
  end;

  -- m_axis_tvalid and tlast, with tuser and the slot kept for the last beat
  beat_t: record
    valid: boolean;
    last: boolean;
    line: line_t;
    slot: slot_t;
  end;

  slot_free_t: record
    valid: boolean;
    line: line_t;
    slot: slot_t;
  end;

  page_reg_t: record
    valid: boolean;
    page: page_t;
  end;

  short_t: record
    valid: boolean;
    line: line_t;
  end;

  system_t: record
    -- tracker side of each line
    records: array [line_t] of record_t;
    slots: array [line_t] of array [slot_t] of slot_entry_t;
    since_end: array [line_t] of 1..READOUT;
    lane_next: array [line_t] of lane_t;
    verdicts: array [line_t] of verdict_t;
    gap: array [queue_t] of gap_t;

    -- pages of dropped DTUs
    discards: array [queue_t] of drop_t;
    pending: array [queue_t] of drop_t;
    stages: array [stage_t] of drop_t;
    short: short_t;

    -- lanes, held requests and the lookup port
    lanes: array [lane_t] of lane_state_t;
    writes: array [lane_t] of request_t;
    corrections: array [lane_t] of request_t;
    caches: array [client_t] of array [line_t] of cache_t;
    port: lookup_t;
    match: lookup_t;
    pages: array [page_t] of page_entry_t;
    rmw: array [rmw_stage_t] of rmw_t;
    commands: array [bank_t] of command_t;

    -- egress: the fetch, egress_stage of the pool's read pipeline, the word
    -- queue and the beats
    fetch: fetch_t;
    reads: array [read_stage_t] of boolean;
    page_free: page_reg_t;

    -- The queue is kept from its head (drain_pointer), so that states which
    -- differ only in where the pointers stand are one state.
    queue: array [entry_t] of queue_entry_t;
    reserved: entry_count_t;
    filled: entry_count_t;
    half: boolean;
    beat: beat_t;
    free: slot_free_t;

    -- line events of the next cycle, chosen one step ahead of the rest
    choosing: boolean;
    events: array [line_t] of event_t;
    other_drops: array [queue_t] of boolean;
  end;

  inputs_t: record
    events: array [line_t] of event_t;
    other_drops: array [queue_t] of boolean;
    word: array [lane_t] of line_ref_t;
    correction: array [lane_t] of line_ref_t;
    take: line_ref_t;
    ready: boolean;
  end;

var
  st: system_t;


-- small helpers

function bank_of(w: word_t): bank_t;
begin
  return w % 2;
end;

function index_of(w: word_t): index_t;
begin
  return w / PAGE_WORDS;
end;

function offset_of(w: word_t): offset_t;
begin
  return w % PAGE_WORDS;
end;

function page_end(w: word_t): boolean;
begin
  return w % PAGE_WORDS = PAGE_WORDS - 1 | w = DTU_WORDS - 1;
end;

function corrected_word(w: word_t): boolean;
begin
  return CORRECTIONS = 1 & w % CODEWORD_WORDS = CODEWORD_WORDS - 1;
end;

function queue_of(l: line_t): queue_t;
begin
  return OTHER_LINES + l;
end;


-- tables of the registered state

function owned(var x: system_t; l: line_t): boolean;
begin
  return x.records[l].open & x.records[l].has_slot & !x.records[l].short;
end;

function lowest_free_slot(var x: system_t; l: line_t): slot_ref_t;
begin
  for s: slot_t do
    if x.slots[l][s].state = SlotFree then return s; endif;
  endfor;
  return SLOTS;
end;

function lowest_kept_slot(var x: system_t; l: line_t): slot_ref_t;
begin
  for s: slot_t do
    if x.slots[l][s].state = SlotKept then return s; endif;
  endfor;
  return SLOTS;
end;

function lowest_free_page(var x: system_t): page_ref_t;
begin
  for p: page_t do
    if !x.pages[p].valid then return p; endif;
  endfor;
  return PAGES;
end;

function find_page(var x: system_t; l: line_t; s: slot_t; i: index_t): page_ref_t;
var hit: page_ref_t;
begin
  hit := PAGES;
  for p: page_t do
    if x.pages[p].valid & x.pages[p].line = l & x.pages[p].slot = s & x.pages[p].index = i then
      if hit != PAGES then error "two pages answer one lookup"; endif;
      hit := p;
    endif;
  endfor;
  return hit;
end;

function discard_line(var x: system_t): queue_ref_t;
begin
  for q: queue_t do
    if x.pending[q].valid then return q; endif;
  endfor;
  return QUEUE_LINES;
end;

function discarded(var x: system_t; p: page_t): boolean;
begin
  if !x.stages[RETURN_STAGE].valid | !x.pages[p].valid then return false; endif;
  if x.stages[RETURN_STAGE].line < OTHER_LINES then return false; endif;
  return x.pages[p].line = x.stages[RETURN_STAGE].line - OTHER_LINES
       & x.pages[p].slot = x.stages[RETURN_STAGE].slot;
end;

function returned(var x: system_t; p: page_t): boolean;
begin
  return discarded(x, p) | (x.page_free.valid & x.page_free.page = p);
end;

function cr_idle(var x: system_t; k: lane_t): boolean;
begin
  return !x.writes[k].held & !x.corrections[k].held
       & !(exists i: rmw_stage_t do x.rmw[i].valid & x.rmw[i].lane = k endexists);
end;

-- A lane offers the next payload word of a codeword whose block has been
-- read out, and only when its payload register is empty.
function word_ready(var x: system_t; k: lane_t; l: line_t): boolean;
begin
  return !x.lanes[k].word_offer.valid & x.lanes[k].codewords[l].present
       & x.lanes[k].codewords[l].offered < CODEWORD_WORDS & x.since_end[l] = READOUT;
end;

function last_word_pending(var x: system_t; k: lane_t; l: line_t): boolean;
begin
  return x.lanes[k].word_offer.valid & x.lanes[k].word_offer.line = l;
end;

function correction_ready(var x: system_t; k: lane_t; l: line_t): boolean;
begin
  if CORRECTIONS = 0 | !x.lanes[k].codewords[l].present then return false; endif;
  if x.lanes[k].codewords[l].offered != CODEWORD_WORDS | x.lanes[k].codewords[l].corrected then
    return false;
  endif;
  if CORRECTION_LEAD = 1 & last_word_pending(x, k, l) then return false; endif;
  return !x.lanes[k].correction_offer.valid | !x.corrections[k].held;
end;

-- A codeword is reported once its words and correction are in the pool,
-- nothing of the lane is in flight, and its last word has left the lane.
function report_ready(var x: system_t; k: lane_t; l: line_t): boolean;
begin
  return x.lanes[k].codewords[l].present
       & x.lanes[k].codewords[l].offered = CODEWORD_WORDS
       & (CORRECTIONS = 0 | x.lanes[k].codewords[l].corrected)
       & !x.lanes[k].correction_offer.valid & cr_idle(x, k)
       & !last_word_pending(x, k, l);
end;

function can_end(var x: system_t; l: line_t): boolean;
begin
  return !x.records[l].open & x.records[l].owed = 0;
end;

function can_decide(var x: system_t; l: line_t): boolean;
begin
  return x.records[l].open & x.gap[queue_of(l)] = DECISION_GAP - 1;
end;

function can_keep(var x: system_t; l: line_t): boolean;
begin
  return can_decide(x, l) & x.records[l].owed = 0 & owned(x, l);
end;

-- nothing on its way through a pipeline
function quiet(var x: system_t): boolean;
begin
  return !x.port.valid & !x.match.valid & !x.short.valid & !x.page_free.valid
       & (forall k: lane_t do
            !x.writes[k].held & !x.corrections[k].held
            & !x.lanes[k].word_offer.valid & !x.lanes[k].correction_offer.valid endforall)
       & (forall i: rmw_stage_t do !x.rmw[i].valid endforall)
       & (forall b: bank_t do x.commands[b].kind = NoCommand endforall)
       & (forall i: stage_t do !x.stages[i].valid endforall)
       & (forall q: queue_t do !x.discards[q].valid & !x.pending[q].valid endforall)
       & (forall l: line_t do !x.verdicts[l].valid endforall)
       & x.fetch.state = FetchIdle & !x.fetch.lookup
       & (forall i: read_stage_t do !x.reads[i] endforall)
       & x.reserved = 0 & !x.beat.valid & !x.free.valid;
end;

function idle(var x: system_t): boolean;
begin
  return quiet(x)
       & (forall l: line_t do
            !x.records[l].open & x.records[l].owed = 0
            & forall s: slot_t do x.slots[l][s].state = SlotFree endforall endforall)
       & (forall p: page_t do !x.pages[p].valid endforall)
       & (forall k: lane_t do forall l: line_t do
            !x.lanes[k].codewords[l].present endforall endforall);
end;


-- idle entries

procedure clear_drop(var d: drop_t);
begin
  d.valid := false;
  undefine d.line;
  undefine d.slot;
  undefine d.age;
end;

procedure clear_offer(var o: offer_t);
begin
  o.valid := false;
  undefine o.line;
  undefine o.word;
  undefine o.age;
end;

procedure clear_request(var q: request_t);
begin
  q.held := false;
  q.placed := false;
  q.dropping := false;
  undefine q.line;
  undefine q.word;
  undefine q.age;
  undefine q.page;
end;

procedure clear_cache(var e: cache_t);
begin
  e.valid := false;
  undefine e.found;
  undefine e.slot;
  undefine e.index;
  undefine e.page;
end;

procedure clear_lookup(var e: lookup_t);
begin
  e.valid := false;
  undefine e.client;
  undefine e.line;
  undefine e.slot;
  undefine e.index;
  undefine e.found;
  undefine e.page;
end;

procedure clear_page(var e: page_entry_t);
begin
  e.valid := false;
  undefine e.line;
  undefine e.slot;
  undefine e.index;
  undefine e.age;
  undefine e.words;
end;

procedure clear_rmw(var e: rmw_t);
begin
  e.valid := false;
  undefine e.lane;
  undefine e.line;
  undefine e.page;
  undefine e.word;
  undefine e.age;
end;

procedure clear_command(var e: command_t);
begin
  e.kind := NoCommand;
  undefine e.line;
  undefine e.page;
  undefine e.word;
  undefine e.age;
end;

procedure clear_verdict(var v: verdict_t);
begin
  v.valid := false;
  undefine v.drop;
  undefine v.has_slot;
  undefine v.slot;
  undefine v.age;
end;

procedure clear_codeword(var c: codeword_entry_t);
begin
  c.present := false;
  undefine c.codeword;
  undefine c.age;
  undefine c.offered;
  undefine c.corrected;
end;

-- the DTU's fields only, as lookup_valid and next_known keep their value
procedure end_fetch(var f: fetch_t);
begin
  f.state := FetchIdle;
  undefine f.line;
  undefine f.slot;
  undefine f.age;
  undefine f.word;
  undefine f.page;
  undefine f.found;
  if !f.lookup then undefine f.index; endif;
end;

procedure forget_next(var f: fetch_t);
begin
  f.next_known := false;
  undefine f.next_page;
  undefine f.next_found;
end;

procedure clear_fetch(var f: fetch_t);
begin
  f.lookup := false;
  forget_next(f);
  end_fetch(f);
end;

procedure clear_entry(var e: queue_entry_t);
begin
  undefine e.line;
  undefine e.slot;
  undefine e.last;
end;

procedure clear_beat(var b: beat_t);
begin
  b.valid := false;
  undefine b.last;
  undefine b.line;
  undefine b.slot;
end;

procedure clear_slot_free(var r: slot_free_t);
begin
  r.valid := false;
  undefine r.line;
  undefine r.slot;
end;

procedure clear_page_reg(var r: page_reg_t);
begin
  r.valid := false;
  undefine r.page;
end;

procedure clear_short(var r: short_t);
begin
  r.valid := false;
  undefine r.line;
end;

procedure clear_record(var r: record_t);
begin
  undefine r.has_slot;
  undefine r.slot;
  undefine r.short;
end;


-- bank accesses of the last cycle land now

procedure land(var x: system_t; var y: system_t; b: bank_t);
var
  e: command_t;
  p: page_t;
  o: offset_t;
begin
  e := x.commands[b];
  if e.kind = NoCommand then return; endif;
  p := e.page;
  o := offset_of(e.word);
  switch e.kind
  case PayloadWrite:
    if !x.pages[p].valid then error "payload write lands in a page given back"; endif;
    if x.pages[p].line != e.line | x.pages[p].age != e.age
       | x.pages[p].index != index_of(e.word) then
      error "payload write lands in another DTU's page";
    endif;
    if x.pages[p].words[o] != WordEmpty then error "payload word written twice"; endif;
    if y.pages[p].valid then y.pages[p].words[o] := WordWritten; endif;
  case CorrectionRead:
    if !x.pages[p].valid then error "correction reads a page given back"; endif;
    if x.pages[p].line != e.line | x.pages[p].age != e.age then
      error "correction reads another DTU's page";
    endif;
    if x.pages[p].words[o] != WordWritten then error "correction reads a word never written"; endif;
  case WriteBack:
    if !x.pages[p].valid then error "correction lands in a page given back"; endif;
    if x.pages[p].line != e.line | x.pages[p].age != e.age then
      error "correction lands in another DTU's page";
    endif;
    if y.pages[p].valid then y.pages[p].words[o] := WordCorrected; endif;
  case EgressRead:
    if !x.pages[p].valid then error "egress reads a page given back"; endif;
    if x.pages[p].line != e.line | x.pages[p].age != e.age
       | x.pages[p].index != index_of(e.word) then
      error "egress reads another DTU's page";
    endif;
    if x.pages[p].words[o] = WordEmpty then error "egress reads a word never written"; endif;
    if corrected_word(e.word) & x.pages[p].words[o] != WordCorrected then
      error "delivered word misses its correction";
    endif;
  endswitch;
end;


-- A DTU ending on a line makes every reference to that line's DTUs one
-- generation older.

procedure age_one(var a: age_t);
begin
  if !isundefined(a) then
    if a = AGES - 1 then error "model limit: more DTUs of one line than AGES"; endif;
    a := a + 1;
  endif;
end;

procedure map_age(var a: age_t; var map: array [age_t] of age_t);
begin
  if !isundefined(a) then a := map[a]; endif;
end;

procedure mark_age(var a: age_t; var used: array [age_t] of boolean);
begin
  if !isundefined(a) then used[a] := true; endif;
end;

-- apply to every age of line l: 0 ages by one, 1 marks, 2 maps
procedure visit_line(var x: system_t; l: line_t; action: 0..2;
                     var used: array [age_t] of boolean; var map: array [age_t] of age_t);
begin
  for s: slot_t do
    if x.slots[l][s].state != SlotFree then
      switch action
      case 0: age_one(x.slots[l][s].age);
      case 1: mark_age(x.slots[l][s].age, used);
      case 2: map_age(x.slots[l][s].age, map);
      endswitch;
    endif;
  endfor;
  if x.verdicts[l].valid then
    switch action
    case 0: age_one(x.verdicts[l].age);
    case 1: mark_age(x.verdicts[l].age, used);
    case 2: map_age(x.verdicts[l].age, map);
    endswitch;
  endif;
  for q: queue_t do
    if q = queue_of(l) then
      switch action
      case 0: age_one(x.discards[q].age); age_one(x.pending[q].age);
      case 1: mark_age(x.discards[q].age, used); mark_age(x.pending[q].age, used);
      case 2: map_age(x.discards[q].age, map); map_age(x.pending[q].age, map);
      endswitch;
    endif;
  endfor;
  for i: stage_t do
    if x.stages[i].valid & x.stages[i].line = queue_of(l) then
      switch action
      case 0: age_one(x.stages[i].age);
      case 1: mark_age(x.stages[i].age, used);
      case 2: map_age(x.stages[i].age, map);
      endswitch;
    endif;
  endfor;
  for k: lane_t do
    if x.lanes[k].codewords[l].present then
      switch action
      case 0: age_one(x.lanes[k].codewords[l].age);
      case 1: mark_age(x.lanes[k].codewords[l].age, used);
      case 2: map_age(x.lanes[k].codewords[l].age, map);
      endswitch;
    endif;
    if x.lanes[k].word_offer.valid & x.lanes[k].word_offer.line = l then
      switch action
      case 0: age_one(x.lanes[k].word_offer.age);
      case 1: mark_age(x.lanes[k].word_offer.age, used);
      case 2: map_age(x.lanes[k].word_offer.age, map);
      endswitch;
    endif;
    if x.lanes[k].correction_offer.valid & x.lanes[k].correction_offer.line = l then
      switch action
      case 0: age_one(x.lanes[k].correction_offer.age);
      case 1: mark_age(x.lanes[k].correction_offer.age, used);
      case 2: map_age(x.lanes[k].correction_offer.age, map);
      endswitch;
    endif;
    if x.writes[k].held & x.writes[k].line = l then
      switch action
      case 0: age_one(x.writes[k].age);
      case 1: mark_age(x.writes[k].age, used);
      case 2: map_age(x.writes[k].age, map);
      endswitch;
    endif;
    if x.corrections[k].held & x.corrections[k].line = l then
      switch action
      case 0: age_one(x.corrections[k].age);
      case 1: mark_age(x.corrections[k].age, used);
      case 2: map_age(x.corrections[k].age, map);
      endswitch;
    endif;
  endfor;
  for p: page_t do
    if x.pages[p].valid & x.pages[p].line = l then
      switch action
      case 0: age_one(x.pages[p].age);
      case 1: mark_age(x.pages[p].age, used);
      case 2: map_age(x.pages[p].age, map);
      endswitch;
    endif;
  endfor;
  for i: rmw_stage_t do
    if x.rmw[i].valid & x.rmw[i].line = l then
      switch action
      case 0: age_one(x.rmw[i].age);
      case 1: mark_age(x.rmw[i].age, used);
      case 2: map_age(x.rmw[i].age, map);
      endswitch;
    endif;
  endfor;
  for b: bank_t do
    if x.commands[b].kind != NoCommand & x.commands[b].line = l then
      switch action
      case 0: age_one(x.commands[b].age);
      case 1: mark_age(x.commands[b].age, used);
      case 2: map_age(x.commands[b].age, map);
      endswitch;
    endif;
  endfor;
  if x.fetch.state != FetchIdle & x.fetch.line = l then
    switch action
    case 0: age_one(x.fetch.age);
    case 1: mark_age(x.fetch.age, used);
    case 2: map_age(x.fetch.age, map);
    endswitch;
  endif;
end;

procedure renumber_ages(var x: system_t);
var
  used: array [age_t] of boolean;
  map: array [age_t] of age_t;
  n: age_t;
begin
  for l: line_t do
    for a: age_t do used[a] := false; endfor;
    if x.records[l].open | x.records[l].owed != 0 then used[0] := true; endif;
    visit_line(x, l, 1, used, map);
    n := 0;
    for a: age_t do
      map[a] := n;
      if used[a] & n < AGES - 1 then n := n + 1; endif;
    endfor;
    visit_line(x, l, 2, used, map);
  endfor;
end;


-- one clock cycle: every unit reads the registered state x and writes y

procedure cycle(var x: system_t; var in: inputs_t);
var
  y: system_t;
  wanted: array [client_t] of boolean;
  key_line: array [client_t] of line_t;
  key_slot: array [client_t] of slot_t;
  key_index: array [client_t] of index_t;
  known: array [client_t] of boolean;
  found: array [client_t] of boolean;
  key_page: array [client_t] of page_t;
  chosen: client_ref_t;
  current: boolean;
  port_found: boolean;
  port_page: page_ref_t;
  free_page: page_ref_t;
  allocate: boolean;
  fill: boolean;
  short: array [lane_t] of boolean;
  missing: array [lane_t] of boolean;
  going_back: array [page_t] of boolean;
  serve: queue_ref_t;
  bank_wanted: array [bank_t] of boolean;
  claimed: boolean;
  write_grant: array [lane_t] of boolean;
  write_drop: array [lane_t] of boolean;
  correction_grant: array [lane_t] of boolean;
  correction_drop: array [lane_t] of boolean;
  egress_grant: boolean;
  lookup_done: boolean;
  queue_room: boolean;
  drained: boolean;
  final_half: boolean;
  reported: boolean;
  lane: lane_t;
  c: client_t;
  l: line_t;
  s: slot_ref_t;
  p: page_ref_t;
  b: bank_t;
  w: word_t;
  e: cache_t;
  used: array [age_t] of boolean;
  map: array [age_t] of age_t;
begin
  y := x;

  ---------------------------------------------------------------------------
  -- translation keys
  for i: client_t do
    wanted[i] := false;
    known[i] := false;
    found[i] := false;
  endfor;
  for k: lane_t do
    if x.writes[k].held then
      l := x.writes[k].line;
      if owned(x, l) then
        wanted[k] := true;
        key_line[k] := l;
        key_slot[k] := x.records[l].slot;
        key_index[k] := index_of(x.writes[k].word);
      endif;
    endif;
    if x.corrections[k].held then
      l := x.corrections[k].line;
      if owned(x, l) then
        wanted[LANES + k] := true;
        key_line[LANES + k] := l;
        key_slot[LANES + k] := x.records[l].slot;
        key_index[LANES + k] := index_of(x.corrections[k].word);
      endif;
    endif;
  endfor;
  if x.fetch.lookup then
    wanted[EGRESS] := true;
    key_line[EGRESS] := x.fetch.line;
    key_slot[EGRESS] := x.fetch.slot;
    key_index[EGRESS] := x.fetch.index;
  endif;
  for i: client_t do
    if wanted[i] then
      e := x.caches[i][key_line[i]];
      if e.valid then
        known[i] := (e.slot = key_slot[i] | SEEDED_BUG = 4) & e.index = key_index[i];
        found[i] := e.found;
        if e.found then key_page[i] := e.page; endif;
      endif;
    endif;
  endfor;
  lookup_done := wanted[EGRESS] & known[EGRESS];

  ---------------------------------------------------------------------------
  -- lookup port: choose, look up, act
  chosen := CLIENTS;
  for i: client_t do
    if chosen = CLIENTS & wanted[i] & !known[i]
       & !(x.port.valid & x.port.client = i) & !(x.match.valid & x.match.client = i) then
      chosen := i;
    endif;
  endfor;

  free_page := lowest_free_page(x);
  allocate := false;
  if x.match.valid then
    allocate := x.match.client < LANES & !x.match.found & free_page != PAGES;
  endif;

  -- The request may have been dropped or moved on since it was chosen.
  current := false;
  if x.port.valid then
    c := x.port.client;
    current := wanted[c] & key_line[c] = x.port.line & key_slot[c] = x.port.slot
             & key_index[c] = x.port.index;
  endif;
  port_found := false;
  port_page := PAGES;
  if current then
    port_page := find_page(x, x.port.line, x.port.slot, x.port.index);
    port_found := port_page != PAGES;
    if allocate & SEEDED_BUG != 1 & x.match.line = x.port.line
       & x.match.slot = x.port.slot & x.match.index = x.port.index then
      port_found := true;
      port_page := free_page;
    endif;
  endif;

  fill := false;
  for k: lane_t do
    short[k] := false;
    missing[k] := false;
  endfor;
  if x.match.valid then
    fill := x.match.found | allocate | x.match.client = EGRESS;
    for k: lane_t do
      short[k] := x.match.client = k & !x.match.found & free_page = PAGES;
      missing[k] := x.match.client = LANES + k & !x.match.found;
    endfor;
  endif;

  clear_lookup(y.port);
  if chosen != CLIENTS then
    y.port.valid := true;
    y.port.client := chosen;
    y.port.line := key_line[chosen];
    y.port.slot := key_slot[chosen];
    y.port.index := key_index[chosen];
  endif;
  clear_lookup(y.match);
  if current then
    y.match := x.port;
    y.match.found := port_found;
    if port_found then y.match.page := port_page; endif;
  endif;

  ---------------------------------------------------------------------------
  -- pages given back: by the egress, and by the return of a dropped DTU
  for i: page_t do
    going_back[i] := returned(x, i);
  endfor;
  if x.page_free.valid then
    if !x.pages[x.page_free.page].valid then
      error "egress gives back a page that is not taken";
    endif;
  endif;

  -- Translations. One that names a page going back is forgotten, unless a
  -- fill for the same client and line wins in that cycle.
  for i: client_t do
    for j: line_t do
      e := x.caches[i][j];
      if fill & x.match.client = i & x.match.line = j then
        y.caches[i][j].valid := true;
        y.caches[i][j].found := x.match.found | allocate;
        y.caches[i][j].slot := x.match.slot;
        y.caches[i][j].index := x.match.index;
        if x.match.found then
          y.caches[i][j].page := x.match.page;
        elsif allocate then
          y.caches[i][j].page := free_page;
        else
          undefine y.caches[i][j].page;
        endif;
      elsif e.valid & e.found
            & ((x.page_free.valid & x.page_free.page = e.page)
               | (SEEDED_BUG != 2 & discarded(x, e.page))) then
        clear_cache(y.caches[i][j]);
      elsif i = EGRESS & lookup_done & key_line[EGRESS] = j then
        clear_cache(y.caches[i][j]);
      endif;
    endfor;
  endfor;

  -- page table
  for i: page_t do
    if going_back[i] then clear_page(y.pages[i]); endif;
  endfor;
  if allocate then
    c := x.match.client;
    if !x.writes[c].held then error "page taken for a write no longer held"; endif;
    p := free_page;
    y.pages[p].valid := true;
    y.pages[p].line := x.match.line;
    y.pages[p].slot := x.match.slot;
    y.pages[p].index := x.match.index;
    y.pages[p].age := x.writes[c].age;
    for o: offset_t do y.pages[p].words[o] := WordEmpty; endfor;
  endif;

  -- a write that found no page marks its DTU short
  clear_short(y.short);
  if exists k: lane_t do short[k] endexists then
    y.short.valid := true;
    y.short.line := x.match.line;
  endif;
  if x.short.valid then
    if x.records[x.short.line].open then y.records[x.short.line].short := true; endif;
  endif;

  ---------------------------------------------------------------------------
  -- return queue: one line per cycle, lowest line first
  serve := discard_line(x);
  for q: queue_t do
    if x.discards[q].valid then
      if x.pending[q].valid & serve != q then
        error "second drop of a line while its first waits for its return";
      endif;
      y.pending[q] := x.discards[q];
      if SEEDED_BUG = 3 then
        for r: queue_t do
          if r != q & r != serve then clear_drop(y.pending[r]); endif;
        endfor;
      endif;
    elsif x.pending[q].valid & serve = q then
      clear_drop(y.pending[q]);
    endif;
  endfor;
  for i: stage_t do
    if i = 0 then
      clear_drop(y.stages[0]);
      if serve != QUEUE_LINES then
        y.stages[0] := x.pending[serve];
        y.stages[0].line := serve;
      endif;
    else
      y.stages[i] := x.stages[i - 1];
    endif;
  endfor;

  ---------------------------------------------------------------------------
  -- banks: correction write-back, payload writes, one correction read, egress
  for i: bank_t do
    bank_wanted[i] := false;
    clear_command(y.commands[i]);
  endfor;
  claimed := false;
  if x.rmw[2].valid then
    b := bank_of(x.rmw[2].word);
    bank_wanted[b] := true;
    y.commands[b].kind := WriteBack;
    y.commands[b].line := x.rmw[2].line;
    y.commands[b].page := x.rmw[2].page;
    y.commands[b].word := x.rmw[2].word;
    y.commands[b].age := x.rmw[2].age;
  endif;

  for k: lane_t do
    write_grant[k] := false;
    write_drop[k] := false;
    if x.writes[k].held then
      if x.writes[k].dropping then
        write_drop[k] := true;
      elsif x.writes[k].placed then
        b := bank_of(x.writes[k].word);
        if !bank_wanted[b] then
          write_grant[k] := true;
          y.commands[b].kind := PayloadWrite;
          y.commands[b].line := x.writes[k].line;
          y.commands[b].page := x.writes[k].page;
          y.commands[b].word := x.writes[k].word;
          y.commands[b].age := x.writes[k].age;
        endif;
      endif;
      if x.writes[k].placed then bank_wanted[bank_of(x.writes[k].word)] := true; endif;
    endif;
  endfor;

  clear_rmw(y.rmw[0]);
  for k: lane_t do
    correction_grant[k] := false;
    correction_drop[k] := false;
    if x.corrections[k].dropping then
      correction_drop[k] := true;
    elsif x.corrections[k].held & !x.writes[k].held & x.corrections[k].placed then
      b := bank_of(x.corrections[k].word);
      if !claimed & !bank_wanted[b] then
        claimed := true;
        correction_grant[k] := true;
        y.commands[b].kind := CorrectionRead;
        y.commands[b].line := x.corrections[k].line;
        y.commands[b].page := x.corrections[k].page;
        y.commands[b].word := x.corrections[k].word;
        y.commands[b].age := x.corrections[k].age;
        y.rmw[0].valid := true;
        y.rmw[0].lane := k;
        y.rmw[0].line := x.corrections[k].line;
        y.rmw[0].page := x.corrections[k].page;
        y.rmw[0].word := x.corrections[k].word;
        y.rmw[0].age := x.corrections[k].age;
      endif;
    endif;
  endfor;
  for k: lane_t do
    if x.corrections[k].held & !x.writes[k].held & x.corrections[k].placed then
      bank_wanted[bank_of(x.corrections[k].word)] := true;
    endif;
  endfor;
  y.rmw[1] := x.rmw[0];
  y.rmw[2] := x.rmw[1];

  -- the egress request still stands in the cycle after its grant
  egress_grant := false;
  if SEEDED_BUG = 7 then
    queue_room := x.reserved - x.filled < QUEUE_WORDS;
  else
    queue_room := x.reserved < QUEUE_WORDS;
  endif;
  if x.fetch.state = FetchRead & queue_room & !x.reads[0] then
    b := bank_of(x.fetch.word);
    if !bank_wanted[b] then
      egress_grant := true;
      y.commands[b].kind := EgressRead;
      y.commands[b].line := x.fetch.line;
      y.commands[b].page := x.fetch.page;
      y.commands[b].word := x.fetch.word;
      y.commands[b].age := x.fetch.age;
    endif;
  endif;

  for i: bank_t do land(x, y, i); endfor;

  ---------------------------------------------------------------------------
  -- held requests, dropped a cycle after they are found unowned, short or
  -- missing
  for k: lane_t do
    if x.lanes[k].word_offer.valid & !x.writes[k].held then
      y.writes[k].held := true;
      y.writes[k].placed := false;
      y.writes[k].dropping := false;
      y.writes[k].line := x.lanes[k].word_offer.line;
      y.writes[k].word := x.lanes[k].word_offer.word;
      y.writes[k].age := x.lanes[k].word_offer.age;
      undefine y.writes[k].page;
    elsif write_grant[k] | write_drop[k] then
      clear_request(y.writes[k]);
    elsif x.writes[k].held then
      y.writes[k].placed := wanted[k] & known[k] & found[k];
      if y.writes[k].placed then
        y.writes[k].page := key_page[k];
      else
        undefine y.writes[k].page;
      endif;
      y.writes[k].dropping := !x.writes[k].placed
                            & (!owned(x, x.writes[k].line) | short[k]);
    endif;

    if x.lanes[k].correction_offer.valid & !x.corrections[k].held then
      y.corrections[k].held := true;
      y.corrections[k].placed := false;
      y.corrections[k].dropping := false;
      y.corrections[k].line := x.lanes[k].correction_offer.line;
      y.corrections[k].word := x.lanes[k].correction_offer.word;
      y.corrections[k].age := x.lanes[k].correction_offer.age;
      undefine y.corrections[k].page;
    elsif correction_grant[k] | correction_drop[k] then
      clear_request(y.corrections[k]);
    elsif x.corrections[k].held then
      y.corrections[k].placed := wanted[LANES + k] & known[LANES + k] & found[LANES + k];
      if y.corrections[k].placed then
        y.corrections[k].page := key_page[LANES + k];
      else
        undefine y.corrections[k].page;
      endif;
      -- A correction that misses while its lane holds a payload write looks
      -- again, because that write may be the one that takes the page.
      y.corrections[k].dropping := !x.corrections[k].placed
        & (!owned(x, x.corrections[k].line) | (missing[k] & !x.writes[k].held));
    endif;
  endfor;

  ---------------------------------------------------------------------------
  -- lanes: payload words, corrections, codeword reports
  for k: lane_t do
    if x.lanes[k].word_offer.valid & !x.writes[k].held then
      clear_offer(y.lanes[k].word_offer);
    endif;
    if in.word[k] != LINES then
      l := in.word[k];
      w := x.lanes[k].codewords[l].codeword * CODEWORD_WORDS + x.lanes[k].codewords[l].offered;
      y.lanes[k].word_offer.valid := true;
      y.lanes[k].word_offer.line := l;
      y.lanes[k].word_offer.word := w;
      y.lanes[k].word_offer.age := x.lanes[k].codewords[l].age;
      y.lanes[k].codewords[l].offered := x.lanes[k].codewords[l].offered + 1;
    endif;

    if x.lanes[k].correction_offer.valid & !x.corrections[k].held then
      clear_offer(y.lanes[k].correction_offer);
    endif;
    if in.correction[k] != LINES then
      l := in.correction[k];
      y.lanes[k].correction_offer.valid := true;
      y.lanes[k].correction_offer.line := l;
      y.lanes[k].correction_offer.word := x.lanes[k].codewords[l].codeword * CODEWORD_WORDS
                                          + CODEWORD_WORDS - 1;
      y.lanes[k].correction_offer.age := x.lanes[k].codewords[l].age;
      y.lanes[k].codewords[l].corrected := true;
    endif;

    reported := false;
    for j: line_t do
      if !reported & report_ready(x, k, j) then
        reported := true;
        if x.lanes[k].codewords[j].age != 0 | y.records[j].owed = 0 then
          error "codeword report for a DTU that owes none";
        endif;
        y.records[j].owed := y.records[j].owed - 1;
        clear_codeword(y.lanes[k].codewords[j]);
      endif;
    endfor;
  endfor;

  ---------------------------------------------------------------------------
  -- egress fetch
  clear_page_reg(y.page_free);
  y.reads[0] := egress_grant;
  y.reads[1] := x.reads[0];
  y.reads[2] := x.reads[1];
  switch x.fetch.state
  case FetchIdle:
    if in.take != LINES then
      l := in.take;
      s := lowest_kept_slot(x, l);
      y.fetch.state := FetchStart;
      y.fetch.line := l;
      y.fetch.slot := s;
      y.fetch.age := x.slots[l][s].age;
      y.slots[l][s].state := SlotFetch;
    endif;
  case FetchStart:
    y.fetch.state := FetchLookup;
    y.fetch.word := 0;
    y.fetch.lookup := true;
    y.fetch.index := 0;
    forget_next(y.fetch);
  case FetchLookup:
    if lookup_done then
      if !found[EGRESS] then error "egress finds no page of a released DTU"; endif;
      y.fetch.page := key_page[EGRESS];
      y.fetch.found := true;
      y.fetch.state := FetchRead;
      y.fetch.lookup := x.fetch.index != INDICES - 1;
      if SEEDED_BUG != 6 then y.fetch.index := x.fetch.index + 1; endif;
    endif;
  case FetchRead:
    if lookup_done then
      if !found[EGRESS] then error "egress finds no page of a released DTU"; endif;
      y.fetch.next_known := true;
      y.fetch.next_page := key_page[EGRESS];
      y.fetch.next_found := true;
      y.fetch.lookup := false;
    endif;
    if x.reads[0] then
      w := x.fetch.word;
      if page_end(w) then
        y.page_free.valid := x.fetch.found;
        y.page_free.page := x.fetch.page;
        if w = DTU_WORDS - 1 then
          end_fetch(y.fetch);
        elsif x.fetch.next_known | lookup_done then
          -- the page found ahead, or the one whose lookup is done now
          if x.fetch.next_known then
            y.fetch.page := x.fetch.next_page;
            y.fetch.found := x.fetch.next_found;
          else
            y.fetch.page := key_page[EGRESS];
            y.fetch.found := true;
          endif;
          if SEEDED_BUG != 5 then forget_next(y.fetch); endif;
          y.fetch.lookup := x.fetch.index != INDICES - 1;
          y.fetch.index := x.fetch.index + 1;
          y.fetch.word := w + 1;
        else
          undefine y.fetch.page;
          undefine y.fetch.found;
          y.fetch.word := w + 1;
          y.fetch.state := FetchLookup;
        endif;
      else
        y.fetch.word := w + 1;
      endif;
    endif;
  endswitch;

  ---------------------------------------------------------------------------
  -- word queue and beats: a word leaves as two beats, the last word of a
  -- packet as LAST_BEATS, and gives its entry back with the last of them
  clear_slot_free(y.free);
  if x.beat.valid & in.ready & x.beat.last then
    y.free.valid := true;
    y.free.line := x.beat.line;
    y.free.slot := x.beat.slot;
  endif;
  drained := false;
  if x.filled > 0 & (!x.beat.valid | in.ready) then
    final_half := !(x.queue[0].last & LAST_BEATS = 1);
    y.beat.valid := true;
    y.beat.last := x.queue[0].last & x.half = final_half;
    if y.beat.last then
      y.beat.line := x.queue[0].line;
      y.beat.slot := x.queue[0].slot;
    else
      undefine y.beat.line;
      undefine y.beat.slot;
    endif;
    drained := x.half = final_half;
    y.half := !drained;
  elsif in.ready then
    clear_beat(y.beat);
  endif;

  if drained then
    for i: entry_t do
      if i < QUEUE_WORDS - 1 then
        y.queue[i] := x.queue[i + 1];
      else
        clear_entry(y.queue[i]);
      endif;
    endfor;
    y.reserved := x.reserved - 1;
    y.filled := x.filled - 1;
  endif;
  if x.reads[2] then
    if y.filled = y.reserved then error "egress read data for no reserved entry"; endif;
    y.filled := y.filled + 1;
  endif;
  if x.reads[0] then
    if y.reserved = QUEUE_WORDS then error "egress queue entry taken while its word is sent"; endif;
    y.queue[y.reserved].line := x.fetch.line;
    y.queue[y.reserved].slot := x.fetch.slot;
    y.queue[y.reserved].last := x.fetch.word = DTU_WORDS - 1;
    y.reserved := y.reserved + 1;
  endif;

  -- the tracker frees the slot on free_valid
  if x.free.valid then
    if x.slots[x.free.line][x.free.slot].state != SlotFetch then
      error "egress frees a slot it does not send";
    endif;
    y.slots[x.free.line][x.free.slot].state := SlotFree;
    undefine y.slots[x.free.line][x.free.slot].age;
  endif;

  ---------------------------------------------------------------------------
  -- tracker: dispositions, decisions and DTU ends of each line
  for j: line_t do
    clear_drop(y.discards[queue_of(j)]);
    if x.verdicts[j].valid then
      if x.verdicts[j].has_slot then
        s := x.verdicts[j].slot;
        if x.slots[j][s].state != SlotDecode then
          error "decision for a slot that is not decoding";
        endif;
        if x.verdicts[j].drop then
          y.slots[j][s].state := SlotFree;
          undefine y.slots[j][s].age;
          y.discards[queue_of(j)].valid := true;
          y.discards[queue_of(j)].slot := s;
          y.discards[queue_of(j)].age := x.verdicts[j].age;
        else
          y.slots[j][s].state := SlotKept;
        endif;
      endif;
    endif;
    clear_verdict(y.verdicts[j]);

    if in.events[j] = DtuKeep | in.events[j] = DtuDrop then
      y.records[j].open := false;
      y.verdicts[j].valid := true;
      y.verdicts[j].drop := in.events[j] = DtuDrop;
      y.verdicts[j].has_slot := x.records[j].has_slot;
      if x.records[j].has_slot then y.verdicts[j].slot := x.records[j].slot; endif;
      y.verdicts[j].age := 0;
      clear_record(y.records[j]);
    endif;
  endfor;

  for q: queue_t do
    if q < OTHER_LINES then
      clear_drop(y.discards[q]);
      y.discards[q].valid := in.other_drops[q];
    endif;
    if (q < OTHER_LINES & in.other_drops[q])
       | (q >= OTHER_LINES & (in.events[q - OTHER_LINES] = DtuKeep
                              | in.events[q - OTHER_LINES] = DtuDrop)) then
      y.gap[q] := 0;
    elsif x.gap[q] < DECISION_GAP - 1 then
      y.gap[q] := x.gap[q] + 1;
    endif;
  endfor;

  for j: line_t do
    if x.since_end[j] < READOUT then y.since_end[j] := x.since_end[j] + 1; endif;
    if in.events[j] = DtuEnd then
      visit_line(y, j, 0, used, map);
      s := lowest_free_slot(x, j);
      y.records[j].open := true;
      y.records[j].owed := CODEWORDS;
      y.records[j].has_slot := s != SLOTS;
      if s != SLOTS then
        y.records[j].slot := s;
        y.slots[j][s].state := SlotDecode;
        y.slots[j][s].age := 0;
      else
        undefine y.records[j].slot;
      endif;
      y.records[j].short := false;
      for cw: codeword_t do
        lane := (x.lane_next[j] + cw) % LANES;
        if y.lanes[lane].codewords[j].present then
          error "model limit: a lane holds two codewords of one line";
        endif;
        y.lanes[lane].codewords[j].present := true;
        y.lanes[lane].codewords[j].codeword := cw;
        y.lanes[lane].codewords[j].age := 0;
        y.lanes[lane].codewords[j].offered := 0;
        y.lanes[lane].codewords[j].corrected := false;
      endfor;
      y.lane_next[j] := (x.lane_next[j] + CODEWORDS) % LANES;
      y.since_end[j] := 2;
    endif;
  endfor;

  x := y;
end;


-- Free pages are alike, so the page table is sorted by key with free
-- pages last, and every page number is renamed to match.
function page_key(var x: system_t; p: page_t): 0..LINES*SLOTS*INDICES*AGES;
begin
  if !x.pages[p].valid then return LINES*SLOTS*INDICES*AGES; endif;
  return ((x.pages[p].line * SLOTS + x.pages[p].slot) * INDICES + x.pages[p].index) * AGES
         + x.pages[p].age;
end;

procedure rename_page(var p: page_t; var place: array [page_t] of page_t);
begin
  if !isundefined(p) then p := place[p]; endif;
end;

procedure sort_pages(var x: system_t);
var
  place: array [page_t] of page_t;
  n: 0..PAGES;
  moved: boolean;
  pages: array [page_t] of page_entry_t;
begin
  moved := false;
  for p: page_t do
    n := 0;
    for q: page_t do
      if page_key(x, q) < page_key(x, p) | (page_key(x, q) = page_key(x, p) & q < p) then
        n := n + 1;
      endif;
    endfor;
    place[p] := n;
    if n != p then moved := true; endif;
  endfor;
  if !moved then return; endif;
  for p: page_t do pages[place[p]] := x.pages[p]; endfor;
  x.pages := pages;
  for c: client_t do
    for l: line_t do rename_page(x.caches[c][l].page, place); endfor;
  endfor;
  rename_page(x.port.page, place);
  rename_page(x.match.page, place);
  for k: lane_t do
    rename_page(x.writes[k].page, place);
    rename_page(x.corrections[k].page, place);
  endfor;
  for i: rmw_stage_t do rename_page(x.rmw[i].page, place); endfor;
  for b: bank_t do rename_page(x.commands[b].page, place); endfor;
  rename_page(x.fetch.page, place);
  rename_page(x.fetch.next_page, place);
  rename_page(x.page_free.page, place);
end;

procedure normalize(var x: system_t);
begin
  renumber_ages(x);
  sort_pages(x);
end;


-- which inputs a cycle may have

function events_valid(var x: system_t; var events: array [line_t] of event_t;
                      var other_drops: array [queue_t] of boolean): boolean;
begin
  for l: line_t do
    switch events[l]
    case DtuEnd:
      if !can_end(x, l) then return false; endif;
    case DtuKeep:
      if !can_keep(x, l) then return false; endif;
    case DtuDrop:
      if !can_decide(x, l) then return false; endif;
    case NoEvent:
      -- a complete DTU is decided at once
      if can_keep(x, l) then return false; endif;
    endswitch;
  endfor;
  for q: queue_t do
    if other_drops[q] then
      if q >= OTHER_LINES | x.gap[q] != DECISION_GAP - 1 then return false; endif;
    endif;
  endfor;
  return true;
end;

-- The lanes and the egress send what can go, and a choice picks among
-- the lines that are ready. With LANE_FREE or EGRESS_FREE they may also hold
-- back.
function ready_line(var x: system_t; k: lane_t; kind: 0..2; pick: line_t): line_ref_t;
var n: 0..LINES;
begin
  n := 0;
  for l: line_t do
    if (kind = 0 & word_ready(x, k, l)) | (kind = 1 & correction_ready(x, k, l))
       | (kind = 2 & x.fetch.state = FetchIdle & lowest_kept_slot(x, l) != SLOTS) then
      if n = pick then return l; endif;
      n := n + 1;
    endif;
  endfor;
  return LINES;
end;

-- A pick must name a ready line, except the first pick when none is ready.
function pick_valid(var x: system_t; k: lane_t; kind: 0..2; pick: line_t): boolean;
begin
  return pick = 0 | ready_line(x, k, kind, pick) != LINES;
end;

function unit_inputs(var x: system_t; var in: inputs_t;
                     word_pick: array [lane_t] of line_t; correction_pick: array [lane_t] of line_t;
                     lane_hold: array [lane_t] of 0..3; take_pick: line_t;
                     egress_hold: 0..3): boolean;
begin
  for k: lane_t do
    if !pick_valid(x, k, 0, word_pick[k]) | !pick_valid(x, k, 1, correction_pick[k]) then
      return false;
    endif;
    in.word[k] := LINES;
    in.correction[k] := LINES;
    if lane_hold[k] % 2 = 0 then in.word[k] := ready_line(x, k, 0, word_pick[k]); endif;
    if lane_hold[k] / 2 = 0 then in.correction[k] := ready_line(x, k, 1, correction_pick[k]); endif;
    if lane_hold[k] % 2 = 1 & ready_line(x, k, 0, 0) = LINES then return false; endif;
    if lane_hold[k] / 2 = 1 & ready_line(x, k, 1, 0) = LINES then return false; endif;
  endfor;
  if !pick_valid(x, 0, 2, take_pick) then return false; endif;
  in.take := LINES;
  if egress_hold % 2 = 0 then in.take := ready_line(x, 0, 2, take_pick); endif;
  if egress_hold % 2 = 1 & ready_line(x, 0, 2, 0) = LINES then return false; endif;
  -- tready matters only while tvalid is high
  in.ready := egress_hold / 2 = 0;
  if !in.ready & !x.beat.valid then return false; endif;
  return true;
end;


-- Progress. With no new DTUs, every request taken as soon as it can go,
-- each DTU kept or dropped once it owes no report, and the egress never
-- held, the pool must drain: every page back, every slot free.
function drains(var x0: system_t): boolean;
var
  x: system_t;
  in: inputs_t;
  n: 0..DRAIN_CYCLES;
begin
  x := x0;
  n := 0;
  while !idle(x) do
    if n = DRAIN_CYCLES then return false; endif;
    n := n + 1;
    for l: line_t do
      in.events[l] := NoEvent;
      if can_keep(x, l) then
        in.events[l] := DtuKeep;
      elsif can_decide(x, l) & x.records[l].owed = 0 then
        in.events[l] := DtuDrop;
      endif;
    endfor;
    for q: queue_t do in.other_drops[q] := false; endfor;
    for k: lane_t do
      in.word[k] := ready_line(x, k, 0, 0);
      in.correction[k] := ready_line(x, k, 1, 0);
    endfor;
    in.take := ready_line(x, 0, 2, 0);
    in.ready := true;
    cycle(x, in);
  endwhile;
  return true;
end;


function events_of(event0: event_t; event1: event_t;
                   other0: boolean; other1: boolean; other2: boolean;
                   var events: array [line_t] of event_t;
                   var other_drops: array [queue_t] of boolean): boolean;
begin
  if LINES = 1 & event1 != NoEvent then return false; endif;
  if (OTHER_LINES < 1 & other0) | (OTHER_LINES < 2 & other1) | (OTHER_LINES < 3 & other2) then
    return false;
  endif;
  for l: line_t do
    if l = 0 then events[l] := event0; else events[l] := event1; endif;
  endfor;
  for q: queue_t do
    other_drops[q] := (q = 0 & other0) | (q = 1 & other1) | (q = 2 & other2);
  endfor;
  return true;
end;

function events_allowed(var x: system_t; event0: event_t; event1: event_t;
                        other0: boolean; other1: boolean; other2: boolean): boolean;
var
  events: array [line_t] of event_t;
  other_drops: array [queue_t] of boolean;
begin
  if !events_of(event0, event1, other0, other1, other2, events, other_drops) then
    return false;
  endif;
  return events_valid(x, events, other_drops);
end;

procedure set_picks(var word_pick: array [lane_t] of line_t;
                    var correction_pick: array [lane_t] of line_t;
                    var lane_hold: array [lane_t] of 0..3;
                    word0: line_t; correction0: line_t; hold0: 0..3;
                    word1: line_t; correction1: line_t; hold1: 0..3);
begin
  for k: lane_t do
    if k = 0 then
      word_pick[k] := word0;
      correction_pick[k] := correction0;
      lane_hold[k] := hold0;
    else
      word_pick[k] := word1;
      correction_pick[k] := correction1;
      lane_hold[k] := hold1;
    endif;
  endfor;
end;

function cycle_allowed(var x: system_t;
                       word0: line_t; correction0: line_t; hold0: 0..3;
                       word1: line_t; correction1: line_t; hold1: 0..3;
                       take: line_t; egress_hold: 0..3): boolean;
var
  in: inputs_t;
  word_pick: array [lane_t] of line_t;
  correction_pick: array [lane_t] of line_t;
  lane_hold: array [lane_t] of 0..3;
begin
  set_picks(word_pick, correction_pick, lane_hold, word0, correction0, hold0,
            word1, correction1, hold1);
  return unit_inputs(x, in, word_pick, correction_pick, lane_hold, take, egress_hold);
end;

-- A cycle is taken in two steps: the line events first, then the lanes and
-- the egress with the clock edge, which keeps each ruleset small.

ruleset
  event0: event_t; event1: event_t; other0: boolean; other1: boolean; other2: boolean
do
  rule "line events"
    st.choosing & events_allowed(st, event0, event1, other0, other1, other2)
  ==>
  begin
    if events_of(event0, event1, other0, other1, other2, st.events, st.other_drops) then
      st.choosing := false;
    endif;
  end;
endruleset;

ruleset
  word0: line_t; correction0: line_t; hold0: 0..3*LANE_FREE;
  word1: 0..(LANES-1)*(LINES-1); correction1: 0..(LANES-1)*(LINES-1);
  hold1: 0..3*LANE_FREE*(LANES-1);
  take: line_t; egress_hold: 0..3*EGRESS_FREE
do
  rule "cycle"
    !st.choosing
    & cycle_allowed(st, word0, correction0, hold0, word1, correction1, hold1, take, egress_hold)
  ==>
  var
    in: inputs_t;
    word_pick: array [lane_t] of line_t;
    correction_pick: array [lane_t] of line_t;
    lane_hold: array [lane_t] of 0..3;
  begin
    set_picks(word_pick, correction_pick, lane_hold, word0, correction0, hold0,
              word1, correction1, hold1);
    if unit_inputs(st, in, word_pick, correction_pick, lane_hold, take, egress_hold) then
      in.events := st.events;
      in.other_drops := st.other_drops;
      cycle(st, in);
      st.choosing := true;
      for l: line_t do st.events[l] := NoEvent; endfor;
      for q: queue_t do st.other_drops[q] := false; endfor;
      normalize(st);
    endif;
  end;
endruleset;


startstate
begin
  for l: line_t do
    st.records[l].open := false;
    st.records[l].owed := 0;
    clear_record(st.records[l]);
    for s: slot_t do
      st.slots[l][s].state := SlotFree;
      undefine st.slots[l][s].age;
    endfor;
    st.since_end[l] := READOUT;
    st.lane_next[l] := 0;
    clear_verdict(st.verdicts[l]);
    st.events[l] := NoEvent;
  endfor;
  for q: queue_t do
    st.gap[q] := DECISION_GAP - 1;
    clear_drop(st.discards[q]);
    clear_drop(st.pending[q]);
    st.other_drops[q] := false;
  endfor;
  for i: stage_t do clear_drop(st.stages[i]); endfor;
  clear_short(st.short);
  for k: lane_t do
    for l: line_t do clear_codeword(st.lanes[k].codewords[l]); endfor;
    clear_offer(st.lanes[k].word_offer);
    clear_offer(st.lanes[k].correction_offer);
    clear_request(st.writes[k]);
    clear_request(st.corrections[k]);
  endfor;
  for c: client_t do
    for l: line_t do clear_cache(st.caches[c][l]); endfor;
  endfor;
  clear_lookup(st.port);
  clear_lookup(st.match);
  for p: page_t do clear_page(st.pages[p]); endfor;
  for i: rmw_stage_t do clear_rmw(st.rmw[i]); endfor;
  for b: bank_t do clear_command(st.commands[b]); endfor;
  clear_fetch(st.fetch);
  for i: read_stage_t do st.reads[i] := false; endfor;
  clear_page_reg(st.page_free);
  for i: entry_t do clear_entry(st.queue[i]); endfor;
  st.reserved := 0;
  st.filled := 0;
  st.half := false;
  clear_beat(st.beat);
  clear_slot_free(st.free);
  st.choosing := true;
end;


-- ownership of pages

invariant "two pages for one key"
  forall p: page_t do forall q: page_t do
    (p < q & st.pages[p].valid & st.pages[q].valid)
      -> !(st.pages[p].line = st.pages[q].line & st.pages[p].slot = st.pages[q].slot
           & st.pages[p].index = st.pages[q].index)
  endforall endforall;

-- A taken page belongs to a DTU that still holds its slot, or to a dropped
-- DTU whose return is on its way.
function return_waits(var x: system_t; l: line_t; s: slot_t; a: age_t): boolean;
var q: queue_t;
begin
  q := queue_of(l);
  if x.verdicts[l].valid then
    if x.verdicts[l].has_slot & x.verdicts[l].slot = s & x.verdicts[l].age = a then
      return true;
    endif;
  endif;
  if x.discards[q].valid & x.discards[q].slot = s & x.discards[q].age = a then return true; endif;
  if x.pending[q].valid & x.pending[q].slot = s & x.pending[q].age = a then return true; endif;
  for i: stage_t do
    if x.stages[i].valid & x.stages[i].line = q & x.stages[i].slot = s & x.stages[i].age = a then
      return true;
    endif;
  endfor;
  return false;
end;

invariant "page lost"
  st.choosing ->
  forall p: page_t do
    st.pages[p].valid
      -> ((st.slots[st.pages[p].line][st.pages[p].slot].state != SlotFree
           & st.slots[st.pages[p].line][st.pages[p].slot].age = st.pages[p].age)
          | return_waits(st, st.pages[p].line, st.pages[p].slot, st.pages[p].age))
  endforall;

invariant "translation names a page given back or taken again"
  forall c: client_t do forall l: line_t do
    (st.caches[c][l].valid & st.caches[c][l].found)
      -> (st.pages[st.caches[c][l].page].valid
          & st.pages[st.caches[c][l].page].line = l
          & st.pages[st.caches[c][l].page].slot = st.caches[c][l].slot
          & st.pages[st.caches[c][l].page].index = st.caches[c][l].index)
  endforall endforall;

-- The egress looks up, holds and reads only pages of the DTU it sends,
-- which keeps its slot until the last beat: the page it reads, and one
-- lookup or one page found ahead for the page after it.
function sent_page(var x: system_t; p: page_t; i: lookup_index_t): boolean;
begin
  return i < INDICES & x.pages[p].valid
       & x.pages[p].line = x.fetch.line & x.pages[p].slot = x.fetch.slot
       & x.pages[p].age = x.fetch.age & x.pages[p].index = i
       & x.slots[x.fetch.line][x.fetch.slot].state = SlotFetch
       & x.slots[x.fetch.line][x.fetch.slot].age = x.fetch.age;
end;

invariant "egress reads a page that is not its DTU's"
  st.fetch.state = FetchRead
    -> st.fetch.found & sent_page(st, st.fetch.page, index_of(st.fetch.word));

invariant "egress looks up a page other than the next of its DTU"
  st.fetch.lookup
    -> (st.fetch.state = FetchLookup & st.fetch.index = index_of(st.fetch.word))
       | (st.fetch.state = FetchRead & !st.fetch.next_known
          & index_of(st.fetch.word) + 1 < INDICES
          & st.fetch.index = index_of(st.fetch.word) + 1);

invariant "egress page ahead is not the next page of its DTU"
  st.fetch.next_known
    -> st.fetch.state = FetchRead & st.fetch.next_found
       & sent_page(st, st.fetch.next_page, index_of(st.fetch.word) + 1);

invariant "pool drains"
  !st.choosing | DRAIN_CHECK = 0 | (DRAIN_CHECK = 1 & !quiet(st)) | drains(st);


-- scenarios the run must reach

function fill_next(var x: system_t): boolean;
begin
  if !x.match.valid then return false; endif;
  return x.match.found | x.match.client = EGRESS
       | (x.match.client < LANES & lowest_free_page(x) != PAGES);
end;

cover "translation filled as a page goes back"
  st.choosing & fill_next(st) & exists p: page_t do returned(st, p) endexists;

-- With one slot a line's next DTU comes only after the last one's pages
-- are back.
cover "fill replaces a translation whose page goes back"
  SLOTS = 1 | st.choosing & fill_next(st)
  & st.caches[st.match.client][st.match.line].valid
  & st.caches[st.match.client][st.match.line].found
  & returned(st, st.caches[st.match.client][st.match.line].page);

cover "old translation while a new DTU holds the slot"
  st.choosing & exists c: client_t do exists l: line_t do
    st.caches[c][l].valid & st.caches[c][l].found
    & st.slots[l][st.caches[c][l].slot].state = SlotDecode
    & st.slots[l][st.caches[c][l].slot].age = 0
    & st.pages[st.caches[c][l].page].age != 0
  endexists endexists;

cover "lookup given the page taken in the same cycle"
  LANES = 1 | (st.choosing & st.port.valid & st.match.valid & st.match.client < LANES
               & !st.match.found & st.port.client != st.match.client
               & st.port.line = st.match.line & st.port.slot = st.match.slot
               & st.port.index = st.match.index);

cover "drop waits behind another line's"
  QUEUE_LINES = 1 | st.choosing & exists q: queue_t do st.pending[q].valid & discard_line(st) < q endexists;

cover "drop of a line arrives as its last one leaves the queue"
  QUEUE_LINES < 4 | (st.choosing & exists q: queue_t do
    st.discards[q].valid & st.pending[q].valid & discard_line(st) = q endexists);

cover "correction written back while its DTU's pages wait to go back"
  CORRECTIONS = 0 | (st.choosing & exists i: rmw_stage_t do
    st.rmw[i].valid & st.pages[st.rmw[i].page].valid
    & return_waits(st, st.rmw[i].line, st.pages[st.rmw[i].page].slot, st.rmw[i].age)
  endexists);

cover "write placed before its DTU closed goes after"
  st.choosing & exists k: lane_t do
    st.writes[k].held & st.writes[k].placed & !owned(st, st.writes[k].line) endexists;

-- One line with a prompt egress has its pages back before its next DTU
-- needs them.
cover "DTU short of a page"
  PAGES >= LINES * SLOTS * INDICES | LINES = 1 | (st.choosing & st.short.valid);

cover "egress looks up while a drop's pages go back"
  st.choosing & st.fetch.lookup & st.stages[RETURN_STAGE].valid
  & st.stages[RETURN_STAGE].line >= OTHER_LINES;

function egress_done(var x: system_t): boolean;
var e: cache_t;
begin
  if !x.fetch.lookup then return false; endif;
  e := x.caches[EGRESS][x.fetch.line];
  return e.valid & e.slot = x.fetch.slot & e.index = x.fetch.index;
end;

function page_change(var x: system_t): boolean;
begin
  return x.choosing & x.fetch.state = FetchRead & x.reads[0] & page_end(x.fetch.word)
       & x.fetch.word != DTU_WORDS - 1;
end;

-- A page of one word ends two cycles after the egress gets it, and the
-- lookup ahead is done four cycles after at the earliest, so these two are
-- asked only of runs with longer pages.
cover "egress moves to a page found ahead"
  INDICES = 1 | PAGE_WORDS = 1 | (page_change(st) & st.fetch.next_known);

cover "egress moves to a page found in the same cycle"
  INDICES = 1 | PAGE_WORDS = 1 | (page_change(st) & !st.fetch.next_known & egress_done(st));

cover "egress reaches a page end before the page ahead is found"
  INDICES = 1 | (page_change(st) & !st.fetch.next_known & !egress_done(st));

-- With tready high the last DTU's beats are gone before the next DTU's
-- first lookup is done.
cover "egress reads a DTU while the last one's beats go out"
  EGRESS_FREE = 0 | (st.choosing & st.fetch.state = FetchRead
    & exists i: entry_t do
        i < st.reserved & (st.queue[i].line != st.fetch.line | st.queue[i].slot != st.fetch.slot)
      endexists);

cover "egress queue full"
  EGRESS_FREE = 0 | (st.choosing & st.reserved = QUEUE_WORDS);
