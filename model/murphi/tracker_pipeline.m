-- DTU tracker and reorder pool of one line, one clock cycle per rule

const
  SIDS: 8;
  HALF: 4;
  SEQS: 16;
  WINDOW: 2;
  TAGS: 2;
  SLOTS: 2;
  WAIT: 0;
  PAGES: 1;
  WORDS: 1;
  PAGE_WORDS: 1;
  INDICES: (WORDS + PAGE_WORDS - 1) / PAGE_WORDS;
  CORRECTED_WORD: 0;
  CORRECTIONS: 1;
  GIVE_UP: 0;

  -- 1 leaves the start of each codeword in the lane, and each egress read,
  -- free; 0 takes them as soon as they can go
  LANE_FREE: 0;
  EGRESS_FREE: 0;

  -- Cycles from a DTU's end to its first payload write. The read-out takes
  -- at least 15, and the model allows any number from this one up.
  READOUT: 4;

  -- Cycles from a DTU's drop to the return of its pages, as for one line.
  -- Drops of other lines queued ahead can add up to 3.
  DISCARD_DELAY: 4;

  -- Generations of one tag told apart, and the progress check: 0 none, 1
  -- from every state with nothing in a pipeline, 2 from every state.
  AGES: 5;
  DRAIN_CHECK: 2;
  DRAIN_CYCLES: 60;

  -- 0 for the design; 1 lets a lane report a codeword before its payload
  -- write and correction have landed, 2 starts an early decision in the
  -- cycle its record freezes, 3 frees a tag whose acknowledgment is still
  -- stored in its record, 4 lets a DTU wait when WAIT DTUs already do, 5
  -- clears the hold on the give-up search a cycle after a change, 6 drops a
  -- write that finds no page without marking its DTU short, 7 gives a page
  -- back after each word the egress reads
  SEEDED_BUG: 0;

type
  sid_t: 0..SIDS-1;
  seq_t: 0..SEQS-1;
  tag_t: 0..TAGS-1;
  tag_ref_t: 0..TAGS;
  slot_t: 0..SLOTS-1;
  slot_ref_t: 0..SLOTS;
  page_t: 0..PAGES-1;
  page_ref_t: 0..PAGES;
  word_t: 0..WORDS-1;
  index_t: 0..INDICES-1;
  offset_t: 0..PAGE_WORDS-1;
  choice_t: 0..WINDOW;
  step_t: 0..WORDS+1;
  stage_t: 0..2;
  delay_t: 0..DISCARD_DELAY;
  age_t: 0..AGES-1;

  -- A DTU instance is its tag and its age in generations of that tag, 0 for
  -- the tag's current DTU. The age is a checking aid with no counterpart in
  -- the RTL.
  owner_t: record
    tag: tag_t;
    age: age_t;
  end;

  content_t: record
    seq: seq_t;
    corrected: boolean;
  end;

  record_t: record
    open: boolean;
    decided: boolean;
    owed: 0..2;
    seq: seq_t;
    has_slot: boolean;
    slot: slot_t;
    short: boolean;
    good: boolean;
    ident: seq_t;
  end;

  slot_state_t: enum { Free, Decode, Waiting, Queued };

  slot_entry_t: record
    state: slot_state_t;
    sid: sid_t;
    seq: seq_t;
    after_gap: boolean;
    owner: owner_t;
  end;

  -- a DTU between its end and its acknowledgment, as the far end sees it
  ghost_t: record
    valid: boolean;
    owner: owner_t;
    ident: seq_t;
    decided: boolean;
    good: boolean;
  end;

  verdict_t: record
    valid: boolean;
    tag: tag_t;
    early: boolean;
    complete: boolean;
    has_slot: boolean;
    short: boolean;
    slot: slot_t;
    duplicate: boolean;
    in_order: boolean;
    owner: owner_t;
    ident: seq_t;
  end;

  codeword_t: record
    owner: owner_t;
    seq: seq_t;
  end;

  lane_t: record
    count: 0..TAGS;
    ring: array [0..TAGS-1] of codeword_t;
    step: step_t;
  end;

  report_t: record
    valid: boolean;
    tag: tag_t;
    seq: seq_t;
  end;

  request_t: record
    held: boolean;
    placed: boolean;
    owner: owner_t;
    word: word_t;
    seq: seq_t;
    page: page_t;
  end;

  command_t: record
    valid: boolean;
    owner: owner_t;
    page: page_t;
    word: word_t;
    content: content_t;
  end;

  page_entry_t: record
    valid: boolean;
    slot: slot_t;
    index: index_t;
    owner: owner_t;
    words: array [offset_t] of content_t;
  end;

  discard_t: record
    valid: boolean;
    slot: slot_t;
    owner: owner_t;
  end;

  fetch_state_t: enum { Idle, Lookup, Read };

  fetch_t: record
    state: fetch_state_t;
    slot: slot_t;
    owner: owner_t;
    seq: seq_t;
    word: word_t;
    page: page_t;
    taken: boolean;
  end;

  slot_reg_t: record
    valid: boolean;
    slot: slot_t;
  end;

  page_reg_t: record
    valid: boolean;
    page: page_t;
    owner: owner_t;
  end;

  system_t: record
    -- line tracker
    expected: sid_t;
    next_tag: tag_t;
    since_end: 0..READOUT;
    records: array [tag_t] of record_t;
    slots: array [slot_t] of slot_entry_t;
    judge_next: tag_ref_t;
    judge_next_early: boolean;
    judge: tag_ref_t;
    judge_early: boolean;
    judge_seq: seq_t;
    verdict: verdict_t;
    stored: array [stage_t] of tag_ref_t;
    chain_pending: boolean;
    chain_slot: slot_t;
    probing: boolean;
    changed: boolean;
    offer_valid: boolean;
    queued: 0..SLOTS;
    offer_slot: slot_t;
    report: report_t;
    short: report_t;
    discard: array [delay_t] of discard_t;

    -- lane and pool
    lane: lane_t;
    write: request_t;
    correction: request_t;
    rmw: array [stage_t] of command_t;
    write_command: command_t;
    writeback: command_t;
    pages: array [page_t] of page_entry_t;
    page_free: page_reg_t;

    -- egress
    fetch: fetch_t;
    free: slot_reg_t;

    -- far end and delivery, for checking only
    timeline_count: 0..TAGS;
    timeline: array [0..TAGS-1] of ghost_t;
    freeze_next: ghost_t;
    freeze_now: ghost_t;
    acks: array [stage_t] of ghost_t;
    expected_seq: seq_t;
    delivered_seq: seq_t;
  end;

  -- one cycle's inputs; a choice that has no effect stays at its first value
  inputs_t: record
    choice: choice_t;
    announce: boolean;
    lane: boolean;
    correction_go: boolean;
    egress_go: boolean;
    give_up: boolean;
  end;

var
  st: system_t;


-- distances and small helpers

function seq_distance(origin: seq_t; target: seq_t): seq_t;
begin
  return (target + SEQS - origin) % SEQS;
end;

function sid_distance(origin: sid_t; target: sid_t): sid_t;
begin
  return (target + SIDS - origin) % SIDS;
end;

function same_owner(var a: owner_t; var b: owner_t): boolean;
begin
  return a.tag = b.tag & a.age = b.age;
end;

function index_of(w: word_t): index_t;
begin
  return w / PAGE_WORDS;
end;

function offset_of(w: word_t): offset_t;
begin
  return w % PAGE_WORDS;
end;

function bank_of(w: word_t): 0..1;
begin
  return (w % PAGE_WORDS) % 2;
end;


-- tables of the registered state

function tag_taken(var x: system_t; t: tag_t): boolean;
begin
  return (x.records[t].open & x.judge != t)
       | (x.records[t].decided & SEEDED_BUG != 3)
       | x.records[t].owed != 0;
end;

function slot_owned(var x: system_t; t: tag_t): boolean;
begin
  return x.records[t].open & x.records[t].has_slot & !x.records[t].short;
end;

function lowest_free_slot(var x: system_t): slot_ref_t;
begin
  for s: slot_t do
    if x.slots[s].state = Free then return s; endif;
  endfor;
  return SLOTS;
end;

function waiting_count(var x: system_t): 0..SLOTS;
var n: 0..SLOTS;
begin
  n := 0;
  for s: slot_t do
    if x.slots[s].state = Waiting then n := n + 1; endif;
  endfor;
  return n;
end;

function waiting_with(var x: system_t; sid: sid_t): slot_ref_t;
begin
  for s: slot_t do
    if x.slots[s].state = Waiting & x.slots[s].sid = sid then return s; endif;
  endfor;
  return SLOTS;
end;

-- the waiting SID that the give-up search finds, starting one past the
-- expected SID
function nearest_ahead(var x: system_t): slot_ref_t;
var best: slot_ref_t;
begin
  best := SLOTS;
  for s: slot_t do
    if x.slots[s].state = Waiting & x.slots[s].sid != x.expected then
      if best = SLOTS then
        best := s;
      elsif sid_distance(x.expected, x.slots[s].sid)
          < sid_distance(x.expected, x.slots[best].sid) then
        best := s;
      endif;
    endif;
  endfor;
  return best;
end;

function find_page(var x: system_t; s: slot_t; i: index_t): page_ref_t;
begin
  for p: page_t do
    if x.pages[p].valid & x.pages[p].slot = s & x.pages[p].index = i then
      return p;
    endif;
  endfor;
  return PAGES;
end;

function lowest_free_page(var x: system_t): page_ref_t;
begin
  for p: page_t do
    if !x.pages[p].valid then return p; endif;
  endfor;
  return PAGES;
end;

-- the record of a DTU that is due, if the record still belongs to it
function record_of(var x: system_t; var g: ghost_t): tag_ref_t;
begin
  if g.valid then
    if g.owner.age = 0
       & (x.records[g.owner.tag].open | x.records[g.owner.tag].decided) then
      return g.owner.tag;
    endif;
  endif;
  return TAGS;
end;

function undecided(var x: system_t; t: tag_ref_t): boolean;
begin
  if t = TAGS then return false; endif;
  return x.records[t].open & !x.records[t].decided;
end;

function oldest_open(var x: system_t): tag_ref_t;
var t: tag_t;
begin
  for i: 0..TAGS-1 do
    t := (x.next_tag + i) % TAGS;
    if undecided(x, t) then return t; endif;
  endfor;
  return TAGS;
end;

function early_start(var x: system_t): tag_ref_t;
var
  t: tag_ref_t;
  due_soon: boolean;
begin
  due_soon := (SEEDED_BUG != 2 & undecided(x, record_of(x, x.freeze_now)))
            | undecided(x, record_of(x, x.freeze_next));
  t := oldest_open(x);
  if t != TAGS & !due_soon & x.judge_next = TAGS & x.judge = TAGS
     & !x.verdict.valid then
    if x.records[t].owed = 0 then return t; endif;
  endif;
  return TAGS;
end;

function search_free(var x: system_t): boolean;
begin
  return x.judge = TAGS & !x.verdict.valid;
end;

function cr_idle(var x: system_t): boolean;
begin
  return !x.write.held & !x.correction.held
       & !(exists i: stage_t do x.rmw[i].valid endexists);
end;

-- The lane starts a codeword when the read-out and the syndromes have got
-- to it, which the model leaves free. The rest of the codeword follows as
-- soon as the pool takes each request.
function lane_can_start(var x: system_t): boolean;
begin
  if x.lane.count = 0 | x.lane.step != 0 | x.write.held then return false; endif;
  -- the newest DTU's codeword comes out of the read-out READOUT cycles late
  return !(x.lane.count = 1 & x.since_end < READOUT);
end;

-- Bank claims in priority order: correction write-back, payload write,
-- correction read, egress read. A placed request claims its bank whether it
-- is granted or not.
function write_can_go(var x: system_t): boolean;
begin
  if !(x.write.held & x.write.placed) then return false; endif;
  return !(x.rmw[2].valid & bank_of(x.rmw[2].word) = bank_of(x.write.word));
end;

function correction_can_go(var x: system_t): boolean;
var b: 0..1;
begin
  if !(x.correction.held & x.correction.placed & !x.write.held) then return false; endif;
  b := bank_of(x.correction.word);
  return !(x.rmw[2].valid & bank_of(x.rmw[2].word) = b);
end;

function egress_can_go(var x: system_t): boolean;
var b: 0..1;
begin
  if x.fetch.state != Read | x.fetch.taken then return false; endif;
  b := bank_of(x.fetch.word);
  if x.rmw[2].valid & bank_of(x.rmw[2].word) = b then return false; endif;
  if x.write.held & x.write.placed & bank_of(x.write.word) = b then return false; endif;
  if x.correction.held & x.correction.placed & !x.write.held
     & bank_of(x.correction.word) = b then return false; endif;
  return true;
end;

-- nothing on its way through a pipeline: no decision, acknowledgment,
-- pool request, page return or egress transfer
function quiet(var x: system_t): boolean;
begin
  return x.judge_next = TAGS & x.judge = TAGS & !x.verdict.valid
       & !(exists i: stage_t do x.rmw[i].valid | x.acks[i].valid | x.stored[i] != TAGS endexists)
       & !x.freeze_next.valid & !x.freeze_now.valid
       & !x.write.held & !x.correction.held
       & !x.write_command.valid & !x.writeback.valid
       & !(exists i: delay_t do x.discard[i].valid endexists)
       & !x.report.valid & !x.short.valid & !x.page_free.valid & !x.free.valid
       & x.fetch.state = Idle;
end;

function line_idle(var x: system_t): boolean;
begin
  return (forall t: tag_t do
            !x.records[t].open & !x.records[t].decided & x.records[t].owed = 0 endforall)
       & (forall s: slot_t do x.slots[s].state = Free endforall)
       & (forall p: page_t do !x.pages[p].valid endforall)
       & x.lane.count = 0 & !x.write.held & !x.correction.held
       & !(exists i: stage_t do x.rmw[i].valid | x.acks[i].valid | x.stored[i] != TAGS endexists)
       & !x.write_command.valid & !x.writeback.valid & !x.page_free.valid
       & x.fetch.state = Idle & !x.free.valid & !x.offer_valid & x.queued = 0
       & x.timeline_count = 0 & !x.freeze_next.valid & !x.freeze_now.valid
       & x.judge_next = TAGS & x.judge = TAGS & !x.verdict.valid
       & !(exists i: delay_t do x.discard[i].valid endexists)
       & !x.report.valid & !x.short.valid;
end;


-- A DTU ending on a tag makes every reference to that tag one generation
-- older. Afterwards the older generations still referenced are renumbered
-- 1, 2 and so on, keeping their order.

procedure map_owner(var o: owner_t; t: tag_t; var map: array [age_t] of age_t);
begin
  if !isundefined(o.tag) then
    if o.tag = t then o.age := map[o.age]; endif;
  endif;
end;

procedure mark_owner(var o: owner_t; t: tag_t; var used: array [age_t] of boolean);
begin
  if !isundefined(o.tag) then
    if o.tag = t then used[o.age] := true; endif;
  endif;
end;

procedure map_tag(var x: system_t; t: tag_t; var map: array [age_t] of age_t);
begin
  for s: slot_t do map_owner(x.slots[s].owner, t, map); endfor;
  for p: page_t do map_owner(x.pages[p].owner, t, map); endfor;
  for i: 0..TAGS-1 do
    if i < x.lane.count then map_owner(x.lane.ring[i].owner, t, map); endif;
    if i < x.timeline_count then map_owner(x.timeline[i].owner, t, map); endif;
  endfor;
  map_owner(x.write.owner, t, map);
  map_owner(x.correction.owner, t, map);
  for i: stage_t do
    map_owner(x.rmw[i].owner, t, map);
    map_owner(x.acks[i].owner, t, map);
  endfor;
  map_owner(x.write_command.owner, t, map);
  map_owner(x.writeback.owner, t, map);
  for i: delay_t do map_owner(x.discard[i].owner, t, map); endfor;
  map_owner(x.page_free.owner, t, map);
  map_owner(x.fetch.owner, t, map);
  map_owner(x.freeze_next.owner, t, map);
  map_owner(x.freeze_now.owner, t, map);
  map_owner(x.verdict.owner, t, map);
end;

procedure mark_tag(var x: system_t; t: tag_t; var used: array [age_t] of boolean);
begin
  for s: slot_t do mark_owner(x.slots[s].owner, t, used); endfor;
  for p: page_t do mark_owner(x.pages[p].owner, t, used); endfor;
  for i: 0..TAGS-1 do
    if i < x.lane.count then mark_owner(x.lane.ring[i].owner, t, used); endif;
    if i < x.timeline_count then mark_owner(x.timeline[i].owner, t, used); endif;
  endfor;
  mark_owner(x.write.owner, t, used);
  mark_owner(x.correction.owner, t, used);
  for i: stage_t do
    mark_owner(x.rmw[i].owner, t, used);
    mark_owner(x.acks[i].owner, t, used);
  endfor;
  mark_owner(x.write_command.owner, t, used);
  mark_owner(x.writeback.owner, t, used);
  for i: delay_t do mark_owner(x.discard[i].owner, t, used); endfor;
  mark_owner(x.page_free.owner, t, used);
  mark_owner(x.fetch.owner, t, used);
  mark_owner(x.freeze_next.owner, t, used);
  mark_owner(x.freeze_now.owner, t, used);
  mark_owner(x.verdict.owner, t, used);
end;

procedure age_tag(var x: system_t; t: tag_t);
var map: array [age_t] of age_t;
begin
  for a: age_t do
    if a = AGES - 1 then
      map[a] := a;
    else
      map[a] := a + 1;
    endif;
  endfor;
  map_tag(x, t, map);
end;

procedure renumber_ages(var x: system_t);
var
  used: array [age_t] of boolean;
  map: array [age_t] of age_t;
  n: age_t;
begin
  for t: tag_t do
    for a: age_t do used[a] := false; endfor;
    mark_tag(x, t, used);
    if used[AGES - 1] then
      error "model limit: more generations of one tag than AGES";
    endif;
    n := 1;
    map[0] := 0;
    for a: age_t do
      if a > 0 then
        map[a] := n;
        if used[a] & n < AGES - 1 then n := n + 1; endif;
      endif;
    endfor;
    map_tag(x, t, map);
  endfor;
end;


-- idle entries

procedure clear_record(var r: record_t);
begin
  undefine r.seq;
  undefine r.has_slot;
  undefine r.slot;
  undefine r.short;
  undefine r.good;
  undefine r.ident;
end;

procedure clear_slot(var e: slot_entry_t);
begin
  e.state := Free;
  undefine e.sid;
  undefine e.seq;
  undefine e.after_gap;
  undefine e.owner;
end;

procedure clear_ghost(var g: ghost_t);
begin
  g.valid := false;
  undefine g.owner;
  undefine g.ident;
  undefine g.decided;
  undefine g.good;
end;

procedure clear_request(var q: request_t);
begin
  q.held := false;
  q.placed := false;
  undefine q.owner;
  undefine q.word;
  undefine q.seq;
  undefine q.page;
end;

procedure clear_command(var c: command_t);
begin
  c.valid := false;
  undefine c.owner;
  undefine c.page;
  undefine c.word;
  undefine c.content;
end;

procedure clear_page(var e: page_entry_t);
begin
  e.valid := false;
  undefine e.slot;
  undefine e.index;
  undefine e.owner;
  undefine e.words;
end;

procedure clear_verdict(var v: verdict_t);
begin
  v.valid := false;
  undefine v.tag;
  undefine v.early;
  undefine v.complete;
  undefine v.has_slot;
  undefine v.short;
  undefine v.slot;
  undefine v.duplicate;
  undefine v.in_order;
  undefine v.owner;
  undefine v.ident;
end;

procedure clear_fetch(var f: fetch_t);
begin
  f.state := Idle;
  undefine f.slot;
  undefine f.owner;
  undefine f.seq;
  undefine f.word;
  undefine f.page;
  f.taken := false;
end;

procedure clear_discard(var d: discard_t);
begin
  d.valid := false;
  undefine d.slot;
  undefine d.owner;
end;

procedure clear_report(var r: report_t);
begin
  r.valid := false;
  undefine r.tag;
  undefine r.seq;
end;

procedure clear_slot_reg(var r: slot_reg_t);
begin
  r.valid := false;
  undefine r.slot;
end;

procedure clear_page_reg(var r: page_reg_t);
begin
  r.valid := false;
  undefine r.page;
  undefine r.owner;
end;


-- Give the decision to the DTU's entry on its way to the acknowledgment.
procedure decide_ghost(var g: ghost_t; var o: owner_t; good: boolean; var found: boolean);
begin
  if g.valid then
    if same_owner(g.owner, o) then
      g.decided := true;
      g.good := good;
      found := true;
    endif;
  endif;
end;


-- one clock cycle: every unit reads the registered state x and writes y

procedure cycle(var x: system_t; var in: inputs_t);
var
  y: system_t;
  t: tag_ref_t;
  s: slot_ref_t;
  p: page_ref_t;
  o: owner_t;
  v: verdict_t;
  seq: seq_t;
  owed_next: array [tag_t] of 0..2;
  seq_next: array [tag_t] of seq_t;
  judged: tag_ref_t;
  freeze_judge: tag_ref_t;
  freeze_ack: tag_ref_t;
  early: tag_ref_t;
  decode_good: boolean;
  duplicate: boolean;
  in_order_good: boolean;
  release_judged: boolean;
  ahead: boolean;
  room: boolean;
  park: boolean;
  decision_good: boolean;
  chain_step: boolean;
  advance: boolean;
  any_waiting: boolean;
  line_changed: boolean;
  probe_start: boolean;
  jump: boolean;
  jump_slot: slot_ref_t;
  take: boolean;
  queue_in_order: boolean;
  found: boolean;
  outcome: boolean;
  ack_valid: boolean;
  ack_good: boolean;
  ack_sid_valid: boolean;
  ack_seq: seq_t;
  c: content_t;
  e: command_t;
begin
  y := x;

  ---------------------------------------------------------------------------
  -- codeword report of the last cycle
  for r: tag_t do
    owed_next[r] := x.records[r].owed;
    if isundefined(x.records[r].seq) then
      undefine seq_next[r];
    else
      seq_next[r] := x.records[r].seq;
    endif;
  endfor;
  if x.report.valid then
    t := x.report.tag;
    if x.records[t].owed = 0 then
      error "codeword report for a DTU that owes none";
    endif;
    owed_next[t] := x.records[t].owed - 1;
    if x.records[t].open & x.judge != t & isundefined(x.records[t].seq) then
      seq_next[t] := x.report.seq;
    endif;
  endif;

  ---------------------------------------------------------------------------
  -- decision entries
  judged := record_of(x, x.freeze_now);
  freeze_judge := TAGS;
  freeze_ack := TAGS;
  if judged != TAGS then
    if x.records[judged].decided then
      freeze_ack := judged;
    else
      freeze_judge := judged;
    endif;
  endif;
  early := early_start(x);

  ---------------------------------------------------------------------------
  -- disposition, second cycle of a decision
  v := x.verdict;
  any_waiting := waiting_count(x) > 0;
  decode_good := v.valid;
  if v.valid then
    decode_good := v.complete & v.has_slot & !v.short;
  endif;
  duplicate := decode_good & v.duplicate;
  in_order_good := decode_good & !v.duplicate & v.in_order;
  release_judged := in_order_good & !x.offer_valid & x.queued = 0;
  queue_in_order := in_order_good & (x.offer_valid | x.queued != 0);
  ahead := decode_good & !v.duplicate & !v.in_order;

  -- DTUs queued in order behind a taken offer do not count as waiting room.
  if SEEDED_BUG = 4 then
    room := waiting_count(x) - x.queued <= WAIT;
  else
    room := waiting_count(x) - x.queued < WAIT;
  endif;
  park := (ahead & room) | queue_in_order;
  decision_good := duplicate | release_judged | park;

  if decode_good then
    if duplicate then
      if waiting_with(x, x.judge_seq % SIDS) != SLOTS then
        if x.slots[waiting_with(x, x.judge_seq % SIDS)].seq != v.ident then
          error "duplicate carries other data than the waiting DTU";
        endif;
      elsif !(seq_distance(v.ident, x.expected_seq) >= 1
              & seq_distance(v.ident, x.expected_seq) < HALF) then
        error "good DTU dropped as delivered but never delivered";
      endif;
    elsif in_order_good then
      if v.ident != (x.expected_seq + x.queued) % SEQS then
        error "DTU released out of SID order";
      endif;
    elsif park then
      if !(seq_distance(x.expected_seq, v.ident) >= 1
           & seq_distance(x.expected_seq, v.ident) < HALF) then
        error "DTU waits but is not ahead of the gap";
      endif;
    endif;
  endif;

  ---------------------------------------------------------------------------
  -- expected SID, release chain, give-up and offer
  chain_step := search_free(x) & !x.probing & x.chain_pending & !x.offer_valid;
  advance := release_judged | chain_step;
  line_changed := park | advance;
  probe_start := search_free(x) & !x.probing & !x.changed & !x.chain_pending
               & any_waiting & in.give_up;
  jump := search_free(x) & x.probing & in.give_up;
  jump_slot := SLOTS;
  take := x.fetch.state = Idle & x.offer_valid;

  if chain_step then
    s := x.chain_slot;
    if x.slots[s].state != Waiting | x.slots[s].sid != x.expected then
      error "release step sends a slot that no longer waits for the expected SID";
    endif;
    if x.slots[s].seq != x.expected_seq then
      error "release step sends another DTU than the next one";
    endif;
  endif;

  -- The end of the in-order queue is the expected SID plus the DTUs queued.
  -- A release step hands over the queue's head, or a DTU that waited behind
  -- a gap when none is queued.
  if advance then
    y.expected := (x.expected + 1) % SIDS;
    y.expected_seq := (x.expected_seq + 1) % SEQS;
    if chain_step & x.queued != 0 then y.queued := x.queued - 1; endif;
  elsif queue_in_order then
    y.queued := x.queued + 1;
  elsif jump then
    if waiting_with(x, x.expected) != SLOTS | x.queued != 0 then
      error "give-up passes over a waiting DTU with the expected SID";
    endif;
    jump_slot := nearest_ahead(x);
    y.expected := x.slots[jump_slot].sid;
    y.expected_seq := x.slots[jump_slot].seq;
    y.slots[jump_slot].after_gap := true;
  endif;

  -- A change holds the give-up search back until a free cycle has looked
  -- the new expected SID up, which may be several cycles later.
  if line_changed | jump then
    y.changed := true;
  elsif (search_free(x) & !x.probing) | SEEDED_BUG = 5 then
    y.changed := false;
  endif;
  if chain_step | !any_waiting then
    y.chain_pending := false;
    undefine y.chain_slot;
  elsif search_free(x) & !x.probing then
    s := waiting_with(x, x.expected);
    y.chain_pending := s != SLOTS;
    if s != SLOTS then y.chain_slot := s; else undefine y.chain_slot; endif;
  endif;
  if line_changed | jump | !any_waiting then
    y.probing := false;
  elsif probe_start then
    y.probing := true;
  endif;

  if advance then
    y.offer_valid := true;
    if release_judged then y.offer_slot := v.slot; else y.offer_slot := x.chain_slot; endif;
  elsif take then
    y.offer_valid := false;
    undefine y.offer_slot;
  endif;

  ---------------------------------------------------------------------------
  -- slot table
  for i: slot_t do
    if v.valid & v.has_slot & v.slot = i then
      if x.slots[i].state != Decode then
        error "decision for a slot that is not decoding";
      endif;
      if release_judged then
        y.slots[i].state := Queued;
        y.slots[i].after_gap := false;
      elsif park then
        y.slots[i].state := Waiting;
        y.slots[i].sid := x.judge_seq % SIDS;
        y.slots[i].after_gap := false;
      else
        clear_slot(y.slots[i]);
      endif;
    endif;
    if chain_step & x.chain_slot = i then
      y.slots[i].state := Queued;
    endif;
    if x.free.valid & x.free.slot = i then
      if x.slots[i].state != Queued then
        error "egress frees a slot that holds no released DTU";
      endif;
      clear_slot(y.slots[i]);
    endif;
  endfor;

  -- pages of a dropped DTU, returned DISCARD_DELAY cycles after the drop
  for i: delay_t do
    if i = 0 then
      clear_discard(y.discard[0]);
      if v.valid & v.has_slot & !release_judged & !park then
        y.discard[0].valid := true;
        y.discard[0].slot := v.slot;
        y.discard[0].owner := v.owner;
      endif;
    else
      y.discard[i] := x.discard[i - 1];
    endif;
  endfor;

  ---------------------------------------------------------------------------
  -- acknowledgment: from the stored decision or from the disposition
  ack_valid := false;
  ack_good := false;
  ack_sid_valid := false;
  undefine ack_seq;
  if x.stored[2] != TAGS then
    t := x.stored[2];
    ack_valid := true;
    ack_good := x.records[t].good;
    ack_sid_valid := !isundefined(x.records[t].seq);
    if ack_sid_valid then ack_seq := x.records[t].seq; endif;
  elsif v.valid & !v.early then
    ack_valid := true;
    ack_good := decision_good;
    ack_sid_valid := !isundefined(x.judge_seq);
    if ack_sid_valid then ack_seq := x.judge_seq; endif;
  endif;

  -- The DTU due in this cycle gets its acknowledgment from this cycle's
  -- disposition when it was frozen undecided, else from its stored decision.
  if x.acks[2].valid then
    if !ack_valid then
      error "acknowledgment missing at its fixed time";
    endif;
    if v.valid & !v.early then
      if !same_owner(x.acks[2].owner, v.owner) then
        error "decision at a freeze is for another DTU than the one due";
      endif;
      outcome := decision_good;
    else
      if !x.acks[2].decided then
        error "stored acknowledgment of a DTU never decided";
      endif;
      outcome := x.acks[2].good;
    endif;
    if ack_sid_valid then
      if ack_seq % SIDS != x.acks[2].ident % SIDS then
        error "acknowledgment names another DTU";
      endif;
    elsif ack_good then
      error "good acknowledgment without a SID";
    endif;
    if ack_good != outcome then
      error "acknowledgment carries another outcome than the decision";
    endif;
  elsif ack_valid then
    error "acknowledgment when no DTU is due";
  endif;

  -- ghost stages of the acknowledgment
  y.acks[2] := x.acks[1];
  y.acks[1] := x.acks[0];
  y.acks[0] := x.freeze_now;
  y.freeze_now := x.freeze_next;
  clear_ghost(y.freeze_next);
  if in.announce then
    y.freeze_next := x.timeline[0];
    for i: 0..TAGS-2 do
      if i + 1 < x.timeline_count then y.timeline[i] := x.timeline[i + 1]; endif;
    endfor;
    clear_ghost(y.timeline[x.timeline_count - 1]);
    y.timeline_count := x.timeline_count - 1;
  endif;

  -- an early decision is kept for the DTU's acknowledgment
  if v.valid & v.early then
    o := v.owner;
    found := false;
    for i: 0..TAGS-1 do
      if i < y.timeline_count then decide_ghost(y.timeline[i], o, decision_good, found); endif;
    endfor;
    decide_ghost(y.freeze_next, o, decision_good, found);
    decide_ghost(y.freeze_now, o, decision_good, found);
    for i: stage_t do decide_ghost(y.acks[i], o, decision_good, found); endfor;
    if !found then error "early decision comes after its acknowledgment"; endif;
  endif;

  -- stored acknowledgments, three cycles from the freeze
  y.stored[2] := x.stored[1];
  y.stored[1] := x.stored[0];
  y.stored[0] := freeze_ack;

  ---------------------------------------------------------------------------
  -- decision pipeline
  y.judge_next := TAGS;
  y.judge_next_early := false;
  if freeze_judge != TAGS then
    y.judge_next := freeze_judge;
  endif;
  if early != TAGS then
    y.judge_next := early;
    y.judge_next_early := true;
  endif;
  y.judge := x.judge_next;
  y.judge_early := x.judge_next_early;

  -- The judged SID is copied in the cycle before the lookup and holds
  -- until the next copy.
  if x.judge_next != TAGS then
    if isundefined(seq_next[x.judge_next]) then
      undefine y.judge_seq;
    else
      y.judge_seq := seq_next[x.judge_next];
    endif;
  elsif x.judge = TAGS then
    undefine y.judge_seq;
  endif;

  clear_verdict(y.verdict);
  if x.judge != TAGS then
    t := x.judge;
    y.verdict.valid := true;
    y.verdict.tag := t;
    y.verdict.early := x.judge_early;
    y.verdict.complete := x.records[t].owed = 0;
    y.verdict.has_slot := x.records[t].has_slot;
    y.verdict.short := x.records[t].short;
    if x.records[t].has_slot then y.verdict.slot := x.records[t].slot; endif;
    y.verdict.owner.tag := t;
    y.verdict.owner.age := 0;
    y.verdict.ident := x.records[t].ident;
    if isundefined(x.judge_seq) then
      y.verdict.duplicate := false;
      y.verdict.in_order := false;
    else
      y.verdict.duplicate := waiting_with(x, x.judge_seq % SIDS) != SLOTS
                           | sid_distance(x.expected, x.judge_seq % SIDS) >= HALF;
      y.verdict.in_order := x.judge_seq % SIDS = (x.expected + x.queued) % SIDS;
    endif;
  endif;

  ---------------------------------------------------------------------------
  -- records
  for r: tag_t do
    y.records[r].owed := owed_next[r];
    if x.records[r].open then
      if isundefined(seq_next[r]) then
        undefine y.records[r].seq;
      else
        y.records[r].seq := seq_next[r];
      endif;
      if x.short.valid & x.short.tag = r then y.records[r].short := true; endif;
    endif;
    if x.judge = r then y.records[r].open := false; endif;
    if early = r then y.records[r].decided := true; endif;
    if x.stored[2] = r then y.records[r].decided := false; endif;
    if v.valid & v.early & v.tag = r then y.records[r].good := decision_good; endif;
  endfor;

  ---------------------------------------------------------------------------
  -- lane: payload writes, the correction, then the report
  clear_report(y.report);
  if x.lane.count > 0 then
    if x.lane.step < WORDS then
      if (x.lane.step = 0 & (in.lane | (LANE_FREE = 0 & lane_can_start(x))))
         | (x.lane.step > 0 & !x.write.held) then
        y.write.held := true;
        y.write.placed := false;
        y.write.owner := x.lane.ring[0].owner;
        y.write.word := x.lane.step;
        y.write.seq := x.lane.ring[0].seq;
        undefine y.write.page;
        y.lane.step := x.lane.step + 1;
      endif;
    elsif x.lane.step = WORDS & CORRECTIONS = 1 then
      if !x.correction.held then
        y.correction.held := true;
        y.correction.placed := false;
        y.correction.owner := x.lane.ring[0].owner;
        y.correction.word := CORRECTED_WORD;
        undefine y.correction.seq;
        undefine y.correction.page;
        y.lane.step := x.lane.step + 1;
      endif;
    elsif cr_idle(x) | SEEDED_BUG = 1 then
      y.report.valid := true;
      y.report.tag := x.lane.ring[0].owner.tag;
      y.report.seq := x.lane.ring[0].seq;
      for i: 0..TAGS-2 do
        if i + 1 < x.lane.count then y.lane.ring[i] := x.lane.ring[i + 1]; endif;
      endfor;
      undefine y.lane.ring[x.lane.count - 1];
      y.lane.count := x.lane.count - 1;
      y.lane.step := 0;
    endif;
  endif;

  ---------------------------------------------------------------------------
  -- pool: landings of last cycle's commands and reads of this cycle
  if x.write_command.valid then
    e := x.write_command;
    if !x.pages[e.page].valid then
      error "payload write lands in a page given back";
    endif;
    if !same_owner(x.pages[e.page].owner, e.owner) then
      error "payload write lands in another DTU's page";
    endif;
    if !isundefined(x.pages[e.page].words[offset_of(e.word)].seq) then
      error "payload word written twice";
    endif;
    y.pages[e.page].words[offset_of(e.word)] := e.content;
  endif;
  clear_command(y.write_command);

  if x.writeback.valid then
    e := x.writeback;
    if !x.pages[e.page].valid then
      error "correction lands in a page given back";
    endif;
    if !same_owner(x.pages[e.page].owner, e.owner) then
      error "correction lands in another DTU's page";
    endif;
    y.pages[e.page].words[offset_of(e.word)] := e.content;
  endif;
  clear_command(y.writeback);

  -- correction read-modify-write: read at stage 0, write-back from stage 2
  if x.rmw[0].valid then
    e := x.rmw[0];
    if !x.pages[e.page].valid then
      error "correction reads a page given back";
    endif;
    if !same_owner(x.pages[e.page].owner, e.owner) then
      error "correction reads another DTU's page";
    endif;
    c := x.pages[e.page].words[offset_of(e.word)];
    if isundefined(c.seq) then
      error "correction reads a payload word never written";
    endif;
    if c.corrected then
      error "payload word corrected twice";
    endif;
    c.corrected := true;
    e.content := c;
    y.rmw[1] := e;
  else
    clear_command(y.rmw[1]);
  endif;
  y.rmw[2] := x.rmw[1];
  if x.rmw[2].valid then
    y.writeback := x.rmw[2];
  endif;
  clear_command(y.rmw[0]);

  -- payload write: look up its page, take one on a miss, else go to the bank
  clear_report(y.short);
  if x.write.held then
    o := x.write.owner;
    t := o.tag;
    p := PAGES;
    if slot_owned(x, t) then
      p := find_page(x, x.records[t].slot, index_of(x.write.word));
    endif;
    if x.write.placed then
      if write_can_go(x) then
        y.write_command.valid := true;
        y.write_command.owner := o;
        y.write_command.page := x.write.page;
        y.write_command.word := x.write.word;
        y.write_command.content.seq := x.write.seq;
        y.write_command.content.corrected := false;
        clear_request(y.write);
      else
        y.write.placed := p != PAGES;
        if p != PAGES then y.write.page := p; else undefine y.write.page; endif;
      endif;
    elsif !slot_owned(x, t) then
      clear_request(y.write);
    elsif p = PAGES then
      p := lowest_free_page(x);
      if p = PAGES then
        -- no page left: the DTU is short and the write is dropped
        if SEEDED_BUG != 6 then
          y.short.valid := true;
          y.short.tag := t;
        endif;
        clear_request(y.write);
      else
        y.pages[p].valid := true;
        y.pages[p].slot := x.records[t].slot;
        y.pages[p].index := index_of(x.write.word);
        y.pages[p].owner := o;
        undefine y.pages[p].words;
      endif;
    else
      y.write.placed := true;
      y.write.page := p;
    endif;
  endif;

  -- correction: waits behind the lane's held payload write
  if x.correction.held then
    o := x.correction.owner;
    t := o.tag;
    p := PAGES;
    if slot_owned(x, t) then
      p := find_page(x, x.records[t].slot, index_of(x.correction.word));
    endif;
    if !x.write.held & x.correction.placed & in.correction_go then
      y.rmw[0].valid := true;
      y.rmw[0].owner := o;
      y.rmw[0].page := x.correction.page;
      y.rmw[0].word := x.correction.word;
      undefine y.rmw[0].content;
      clear_request(y.correction);
    elsif !x.write.held & !x.correction.placed & p = PAGES then
      clear_request(y.correction);
    else
      y.correction.placed := p != PAGES;
      if p != PAGES then y.correction.page := p; else undefine y.correction.page; endif;
    endif;
  endif;

  -- pages the egress has read to the end
  if x.page_free.valid then
    p := x.page_free.page;
    if !x.pages[p].valid | !same_owner(x.pages[p].owner, x.page_free.owner) then
      error "egress gives back a page that is not its DTU's";
    endif;
    clear_page(y.pages[p]);
  endif;
  clear_page_reg(y.page_free);

  -- pages of a dropped DTU
  if x.discard[DISCARD_DELAY].valid then
    for q: page_t do
      if x.pages[q].valid & x.pages[q].slot = x.discard[DISCARD_DELAY].slot then
        if !same_owner(x.pages[q].owner, x.discard[DISCARD_DELAY].owner) then
          error "drop gives back another DTU's page";
        endif;
        clear_page(y.pages[q]);
      endif;
    endfor;
  endif;

  ---------------------------------------------------------------------------
  -- egress: page lookup, reads, page and slot returns
  if x.free.valid then clear_slot_reg(y.free); endif;

  switch x.fetch.state
  case Idle:
    if take then
      s := x.offer_slot;
      if !(x.slots[s].seq = x.delivered_seq
           | (x.slots[s].after_gap
              & seq_distance(x.delivered_seq, x.slots[s].seq) < HALF)) then
        error "DTU delivered out of order or twice";
      endif;
      y.delivered_seq := (x.slots[s].seq + 1) % SEQS;
      y.fetch.state := Lookup;
      y.fetch.slot := s;
      y.fetch.owner := x.slots[s].owner;
      y.fetch.seq := x.slots[s].seq;
      y.fetch.word := 0;
    endif;
  case Lookup:
    p := find_page(x, x.fetch.slot, index_of(x.fetch.word));
    if p = PAGES then
      error "egress finds no page of a released DTU";
    endif;
    y.fetch.page := p;
    y.fetch.state := Read;
  case Read:
    if x.fetch.taken then
      p := x.fetch.page;
      if !x.pages[p].valid then
        error "egress reads a page given back";
      endif;
      if !same_owner(x.pages[p].owner, x.fetch.owner) then
        error "egress reads another DTU's page";
      endif;
      c := x.pages[p].words[offset_of(x.fetch.word)];
      if isundefined(c.seq) then
        error "egress reads a payload word never written";
      endif;
      if c.seq != x.fetch.seq then
        error "delivered payload belongs to another DTU";
      endif;
      if c.corrected != (CORRECTIONS = 1 & x.fetch.word = CORRECTED_WORD) then
        error "delivered word misses its correction";
      endif;
      y.fetch.taken := false;
      if x.fetch.word = WORDS - 1 | offset_of(x.fetch.word) = PAGE_WORDS - 1
         | SEEDED_BUG = 7 then
        y.page_free.valid := true;
        y.page_free.page := p;
        y.page_free.owner := x.fetch.owner;
      endif;
      if x.fetch.word = WORDS - 1 then
        y.free.valid := true;
        y.free.slot := x.fetch.slot;
        clear_fetch(y.fetch);
      elsif offset_of(x.fetch.word) = PAGE_WORDS - 1 then
        y.fetch.word := x.fetch.word + 1;
        undefine y.fetch.page;
        y.fetch.state := Lookup;
      else
        y.fetch.word := x.fetch.word + 1;
      endif;
    elsif in.egress_go | (EGRESS_FREE = 0 & egress_can_go(x)) then
      y.fetch.taken := true;
    endif;
  endswitch;

  ---------------------------------------------------------------------------
  -- a DTU ends: its record by the line's next tag, the lowest free slot
  if in.choice != 0 then
    t := x.next_tag;
    if (x.records[t].open & x.judge != t)
       | (x.records[t].decided & SEEDED_BUG != 3) then
      error "DTU ends on a tag whose record is in use";
    endif;
    age_tag(y, t);
    seq := (x.expected_seq + in.choice - 1) % SEQS;
    s := lowest_free_slot(x);
    y.records[t].open := true;
    y.records[t].decided := false;
    y.records[t].owed := owed_next[t] + 1;
    undefine y.records[t].seq;
    y.records[t].has_slot := s != SLOTS;
    if s != SLOTS then y.records[t].slot := s; else undefine y.records[t].slot; endif;
    y.records[t].short := false;
    y.records[t].ident := seq;
    o.tag := t;
    o.age := 0;
    if s != SLOTS then
      y.slots[s].state := Decode;
      y.slots[s].seq := seq;
      y.slots[s].owner := o;
      undefine y.slots[s].sid;
      undefine y.slots[s].after_gap;
    endif;
    if y.timeline_count = TAGS | y.lane.count = TAGS then
      error "more DTUs in flight than tags";
    endif;
    y.lane.ring[y.lane.count].owner := o;
    y.lane.ring[y.lane.count].seq := seq;
    y.lane.count := y.lane.count + 1;
    y.timeline[y.timeline_count].valid := true;
    y.timeline[y.timeline_count].owner := o;
    y.timeline[y.timeline_count].ident := seq;
    y.timeline[y.timeline_count].decided := false;
    undefine y.timeline[y.timeline_count].good;
    y.timeline_count := y.timeline_count + 1;
    y.next_tag := (t + 1) % TAGS;
    y.since_end := 1;
  elsif x.since_end < READOUT then
    y.since_end := x.since_end + 1;
  endif;

  ---------------------------------------------------------------------------
  -- idle fields
  for r: tag_t do
    if !y.records[r].open & !y.records[r].decided then
      clear_record(y.records[r]);
    elsif !y.records[r].decided then
      undefine y.records[r].good;
    endif;
  endfor;
  if y.judge = TAGS then y.judge_early := false; endif;
  if waiting_count(y) = 0 then
    y.probing := false;
    y.changed := false;
  endif;
  for i: slot_t do
    if y.slots[i].state = Queued then undefine y.slots[i].sid; endif;
  endfor;

  x := y;
end;


-- Turn SIDs and data identities so that the expected SID has identity 0,
-- renumber the tag generations and sort the tables. Only distances and
-- equality matter.
procedure shift_seq(var q: seq_t; k: seq_t);
begin
  if !isundefined(q) then q := seq_distance(k, q); endif;
end;

procedure shift_content(var c: content_t; k: seq_t);
begin
  if !isundefined(c.seq) then c.seq := seq_distance(k, c.seq); endif;
end;

-- Free slots and free pages are alike, and the order of the rest is no
-- part of the design, so both tables are sorted: slots by their DTU, pages
-- by slot and page index, free entries last.
function slot_key(var x: system_t; s: slot_t): 0..TAGS*AGES;
begin
  if x.slots[s].state = Free then return TAGS*AGES; endif;
  return x.slots[s].owner.tag * AGES + x.slots[s].owner.age;
end;

procedure sort_slots(var x: system_t);
var
  place: array [slot_t] of slot_t;
  n: 0..SLOTS;
  moved: boolean;
  slots: array [slot_t] of slot_entry_t;
begin
  moved := false;
  for s: slot_t do
    n := 0;
    for u: slot_t do
      if slot_key(x, u) < slot_key(x, s) | (slot_key(x, u) = slot_key(x, s) & u < s) then
        n := n + 1;
      endif;
    endfor;
    place[s] := n;
    if n != s then moved := true; endif;
  endfor;
  if !moved then return; endif;
  for s: slot_t do slots[place[s]] := x.slots[s]; endfor;
  x.slots := slots;
  for t: tag_t do
    if !isundefined(x.records[t].slot) then x.records[t].slot := place[x.records[t].slot]; endif;
  endfor;
  if !isundefined(x.verdict.slot) then x.verdict.slot := place[x.verdict.slot]; endif;
  if !isundefined(x.offer_slot) then x.offer_slot := place[x.offer_slot]; endif;
  if !isundefined(x.chain_slot) then x.chain_slot := place[x.chain_slot]; endif;
  if !isundefined(x.fetch.slot) then x.fetch.slot := place[x.fetch.slot]; endif;
  if !isundefined(x.free.slot) then x.free.slot := place[x.free.slot]; endif;
  for p: page_t do
    if !isundefined(x.pages[p].slot) then x.pages[p].slot := place[x.pages[p].slot]; endif;
  endfor;
  for i: delay_t do
    if !isundefined(x.discard[i].slot) then x.discard[i].slot := place[x.discard[i].slot]; endif;
  endfor;
end;

function page_key(var x: system_t; p: page_t): 0..SLOTS*INDICES;
begin
  if !x.pages[p].valid then return SLOTS*INDICES; endif;
  return x.pages[p].slot * INDICES + x.pages[p].index;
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
  if !isundefined(x.write.page) then x.write.page := place[x.write.page]; endif;
  if !isundefined(x.correction.page) then x.correction.page := place[x.correction.page]; endif;
  for i: stage_t do
    if !isundefined(x.rmw[i].page) then x.rmw[i].page := place[x.rmw[i].page]; endif;
  endfor;
  if !isundefined(x.write_command.page) then x.write_command.page := place[x.write_command.page]; endif;
  if !isundefined(x.writeback.page) then x.writeback.page := place[x.writeback.page]; endif;
  if !isundefined(x.fetch.page) then x.fetch.page := place[x.fetch.page]; endif;
  if !isundefined(x.page_free.page) then x.page_free.page := place[x.page_free.page]; endif;
end;

procedure normalize(var x: system_t);
var
  k: seq_t;
  h: sid_t;
begin
  k := x.expected_seq;
  h := k % SIDS;
  x.expected := sid_distance(h, x.expected);
  x.expected_seq := 0;
  shift_seq(x.delivered_seq, k);
  shift_seq(x.judge_seq, k);
  shift_seq(x.verdict.ident, k);
  for t: tag_t do
    shift_seq(x.records[t].seq, k);
    shift_seq(x.records[t].ident, k);
  endfor;
  for s: slot_t do
    shift_seq(x.slots[s].seq, k);
    if !isundefined(x.slots[s].sid) then
      x.slots[s].sid := sid_distance(h, x.slots[s].sid);
    endif;
  endfor;
  for i: 0..TAGS-1 do
    shift_seq(x.lane.ring[i].seq, k);
    shift_seq(x.timeline[i].ident, k);
  endfor;
  shift_seq(x.write.seq, k);
  shift_seq(x.report.seq, k);
  for i: stage_t do
    shift_content(x.rmw[i].content, k);
    shift_seq(x.acks[i].ident, k);
  endfor;
  shift_content(x.write_command.content, k);
  shift_content(x.writeback.content, k);
  for p: page_t do
    for w: offset_t do
      shift_content(x.pages[p].words[w], k);
    endfor;
  endfor;
  shift_seq(x.fetch.seq, k);
  shift_seq(x.freeze_next.ident, k);
  shift_seq(x.freeze_now.ident, k);
  renumber_ages(x);
  sort_slots(x);
  sort_pages(x);

end;


-- which inputs a cycle may have

function inputs_valid(var x: system_t; var in: inputs_t): boolean;
begin
  if in.lane & !lane_can_start(x) then return false; endif;
  if in.egress_go & !egress_can_go(x) then return false; endif;
  if in.correction_go & !correction_can_go(x) then return false; endif;
  if in.give_up then
    if !search_free(x) then return false; endif;
    if x.probing then
      if nearest_ahead(x) = SLOTS then return false; endif;
    elsif x.changed | x.chain_pending | waiting_count(x) = 0 then
      return false;
    endif;
  endif;
  if in.announce & (x.timeline_count = 0 | x.freeze_next.valid) then return false; endif;
  if in.choice != 0 then
    if x.since_end < READOUT | tag_taken(x, x.next_tag) then return false; endif;
  endif;
  return true;
end;

procedure set_inputs(var in: inputs_t; choice: choice_t; announce: boolean;
                     lane: 0..LANE_FREE; correction_go: boolean;
                     egress_go: 0..EGRESS_FREE; give_up: 0..GIVE_UP);
begin
  in.choice := choice;
  in.announce := announce;
  in.lane := lane = 1;
  in.correction_go := correction_go;
  in.egress_go := egress_go = 1;
  in.give_up := give_up = 1;
end;

function cycle_valid(var x: system_t; choice: choice_t; announce: boolean;
                     lane: 0..LANE_FREE; correction_go: boolean;
                     egress_go: 0..EGRESS_FREE; give_up: 0..GIVE_UP): boolean;
var in: inputs_t;
begin
  set_inputs(in, choice, announce, lane, correction_go, egress_go, give_up);
  return inputs_valid(x, in);
end;


-- Progress. With no new DTUs but the retransmission of a missing SID, every
-- request granted as soon as it can go, and each freeze once its DTU owes no
-- report or nothing more can come, the line must drain to idle. Passing
-- shows that such a path exists from every reachable state.
function drains(var x0: system_t): boolean;
var
  x: system_t;
  in: inputs_t;
  n: 0..DRAIN_CYCLES;
  t: tag_t;
begin
  x := x0;
  n := 0;
  while !line_idle(x) do
    if n = DRAIN_CYCLES then return false; endif;
    n := n + 1;
    in.choice := 0;
    in.announce := false;
    in.lane := LANE_FREE = 1 & lane_can_start(x);
    in.correction_go := correction_can_go(x);
    in.egress_go := EGRESS_FREE = 1 & egress_can_go(x);
    in.give_up := false;
    if x.timeline_count > 0 & !x.freeze_next.valid then
      t := x.timeline[0].owner.tag;
      in.announce := x.lane.count = 0 | x.records[t].decided | x.records[t].owed = 0;
    endif;
    if waiting_count(x) > 0 & waiting_with(x, x.expected) = SLOTS
       & x.timeline_count = 0 & !x.freeze_next.valid & !x.freeze_now.valid
       & x.lane.count = 0 & x.since_end = READOUT & !tag_taken(x, x.next_tag) then
      in.choice := 1;
    endif;
    cycle(x, in);
    if in.choice != 0 then renumber_ages(x); endif;
  endwhile;
  return true;
end;

ruleset
  choice: choice_t; announce: boolean; lane: 0..LANE_FREE; correction_go: boolean;
  egress_go: 0..EGRESS_FREE; give_up: 0..GIVE_UP
do
  rule "cycle"
    cycle_valid(st, choice, announce, lane, correction_go, egress_go, give_up)
  ==>
  var in: inputs_t;
  begin
    set_inputs(in, choice, announce, lane, correction_go, egress_go, give_up);
    cycle(st, in);
    normalize(st);
  end;
endruleset;


startstate
begin
  st.expected := 0;
  st.next_tag := 0;
  st.since_end := READOUT;
  for t: tag_t do
    st.records[t].open := false;
    st.records[t].decided := false;
    st.records[t].owed := 0;
    clear_record(st.records[t]);
  endfor;
  for s: slot_t do clear_slot(st.slots[s]); endfor;
  st.judge_next := TAGS;
  st.judge_next_early := false;
  st.judge := TAGS;
  st.judge_early := false;
  undefine st.judge_seq;
  clear_verdict(st.verdict);
  for i: stage_t do
    st.stored[i] := TAGS;
    clear_command(st.rmw[i]);
    clear_ghost(st.acks[i]);
  endfor;
  st.chain_pending := false;
  undefine st.chain_slot;
  st.probing := false;
  st.changed := false;
  st.offer_valid := false;
  st.queued := 0;
  undefine st.offer_slot;
  clear_report(st.report);
  clear_report(st.short);
  for i: delay_t do clear_discard(st.discard[i]); endfor;
  st.lane.count := 0;
  undefine st.lane.ring;
  st.lane.step := 0;
  clear_request(st.write);
  clear_request(st.correction);
  clear_command(st.write_command);
  clear_command(st.writeback);
  for p: page_t do clear_page(st.pages[p]); endfor;
  clear_page_reg(st.page_free);
  clear_fetch(st.fetch);
  clear_slot_reg(st.free);
  st.timeline_count := 0;
  for i: 0..TAGS-1 do clear_ghost(st.timeline[i]); endfor;
  clear_ghost(st.freeze_next);
  clear_ghost(st.freeze_now);
  st.expected_seq := 0;
  st.delivered_seq := 0;
end;


-- slots and pages

invariant "slot held by exactly its owner"
  forall s: slot_t do
    (st.slots[s].state = Decode)
      = ((exists t: tag_t do
            st.records[t].open & st.records[t].has_slot & st.records[t].slot = s endexists)
         | (st.verdict.valid & st.verdict.has_slot & st.verdict.slot = s))
    & (st.slots[s].state = Queued)
      = ((st.offer_valid & st.offer_slot = s)
         | (st.fetch.state != Idle & st.fetch.slot = s)
         | (st.free.valid & st.free.slot = s))
  endforall;

invariant "no slot owned twice"
  forall t: tag_t do forall u: tag_t do
    (t < u & st.records[t].open & st.records[u].open
     & st.records[t].has_slot & st.records[u].has_slot)
      -> st.records[t].slot != st.records[u].slot
  endforall endforall;

invariant "no page taken twice"
  forall p: page_t do forall q: page_t do
    (p < q & st.pages[p].valid & st.pages[q].valid)
      -> !(st.pages[p].slot = st.pages[q].slot & st.pages[p].index = st.pages[q].index)
  endforall endforall;

-- DTUs queued in order wait too, outside the room
invariant "waiting room exceeded"
  waiting_count(st) <= WAIT + st.queued;

invariant "in-order queue without its DTUs"
  forall i: 0..SLOTS-1 do
    i < st.queued -> waiting_with(st, (st.expected + i) % SIDS) != SLOTS
  endforall;

invariant "line drains"
  DRAIN_CHECK = 0 | (DRAIN_CHECK = 1 & !quiet(st)) | drains(st);


-- scenarios the run must reach

cover "early decision"
  st.verdict.valid & st.verdict.early;

cover "decision at the freeze"
  st.verdict.valid & !st.verdict.early & st.verdict.complete;

cover "early decision while a stored acknowledgment is on its way"
  st.verdict.valid & st.verdict.early & exists i: stage_t do st.stored[i] != TAGS endexists;

cover "stored acknowledgment sent"
  st.stored[2] != TAGS;

cover "late DTU"
  st.verdict.valid & !st.verdict.complete;

cover "DTU short of a page"
  PAGES >= SLOTS * INDICES | st.short.valid;

cover "payload write finds its page taken by an earlier write"
  INDICES = WORDS | (st.write.held & st.write.placed & st.write.word % PAGE_WORDS != 0);

cover "DTU without a slot"
  exists t: tag_t do st.records[t].open & !st.records[t].has_slot endexists;

cover "DTU waits ahead of a gap"
  WAIT = 0 | exists s: slot_t do st.slots[s].state = Waiting & st.slots[s].sid != st.expected endexists;

cover "in-order DTU queued behind a taken offer"
  SLOTS < 3 | st.queued != 0;

cover "duplicate of a waiting DTU"
  WAIT = 0 | st.verdict.valid & st.verdict.duplicate & st.verdict.complete
  & exists s: slot_t do st.slots[s].state = Waiting & st.slots[s].seq = st.verdict.ident endexists;

cover "correction in flight while its DTU's pages wait for release"
  CORRECTIONS = 0 | exists i: stage_t do
    st.rmw[i].valid
    & exists j: delay_t do
        st.discard[j].valid & same_owner(st.discard[j].owner, st.rmw[i].owner) endexists
  endexists;

cover "slot taken again while the last DTU's pages wait for release"
  exists j: delay_t do
    st.discard[j].valid & st.slots[st.discard[j].slot].state = Decode endexists;

cover "give-up search"
  GIVE_UP = 0 | st.probing;
