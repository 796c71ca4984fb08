-- Retransmission on one line: far-end sender, line, DTU tracker, return channel

const
  SIDS: 8;
  HALF: 4;
  SEQS: 16;
  WINDOW: 2;
  SLOTS: 3;
  TAGS: 2;
  WAIT: 1;
  PAGES: 2;
  LINE_DEPTH: 1;
  TIMELINE_DEPTH: 3;
  RETURN_DEPTH: 1;
  DRAIN_STEPS: 60;

  -- 1 lets the line retrain and software disable and enable it
  CONTROL: 1;

  -- 0 for the design; 1 drops the check for a duplicate of a waiting DTU,
  -- 2 reports a failed header under the expected SID, 3 decides an early
  -- decided DTU again at its acknowledgment
  SEEDED_BUG: 0;

type
  sid_t: 0..SIDS-1;
  seq_t: 0..SEQS-1;
  slot_t: 0..SLOTS-1;
  slot_ref_t: 0..SLOTS;
  tag_t: 0..TAGS-1;
  tag_ref_t: 0..TAGS;
  offset_t: 0..WINDOW-1;

  outcome_t: enum { Good, CodewordFail, HeaderFail, Lost };
  tx_t: enum { InFlight, Retransmit, Acked };
  slot_state_t: enum { Free, Decoding, Waiting, Queued };

  sender_t: record
    up: boolean;
    base: seq_t;
    count: 0..WINDOW;
    status: array [offset_t] of tx_t;
  end;

  line_t: record
    count: 0..LINE_DEPTH;
    seq: array [0..LINE_DEPTH-1] of seq_t;
  end;

  -- A record stays busy from the DTU's end until its acknowledgment has
  -- been sent. Its payload takes one pool page when it is written.
  record_t: record
    busy: boolean;
    seq: seq_t;
    outcome: outcome_t;
    slot: slot_ref_t;
    decoded: boolean;
    short: boolean;
    decided: boolean;
    good: boolean;
  end;

  slot_entry_t: record
    state: slot_state_t;
    sid: sid_t;
    seq: seq_t;
    after_gap: boolean;
    page: boolean;
  end;

  tracker_t: record
    enabled: boolean;
    expected: sid_t;
    next_tag: tag_t;
    records: array [tag_t] of record_t;
    slots: array [slot_t] of slot_entry_t;
    queue_count: 0..SLOTS;
    queue: array [0..SLOTS-1] of slot_t;
  end;

  -- acknowledgment slots in line order; tag is TAGS where the tracker holds
  -- no record and the slot stays empty
  timeline_entry_t: record
    sent: seq_t;
    tag: tag_ref_t;
  end;

  ack_t: record
    present: boolean;
    good: boolean;
    sid_valid: boolean;
    sid: sid_t;
    sent: seq_t;
  end;

  system_t: record
    sender: sender_t;
    line: line_t;
    tracker: tracker_t;
    timeline_count: 0..TIMELINE_DEPTH;
    timeline: array [0..TIMELINE_DEPTH-1] of timeline_entry_t;
    return_count: 0..RETURN_DEPTH;
    returns: array [0..RETURN_DEPTH-1] of ack_t;
    -- data identity of the next DTU to release and to deliver
    released_seq: seq_t;
    delivered_seq: seq_t;
  end;

var
  st: system_t;


-- distances and counts

function sid_of(seq: seq_t): sid_t;
begin
  return seq % SIDS;
end;

function seq_distance(origin: seq_t; target: seq_t): seq_t;
begin
  return (target + SEQS - origin) % SEQS;
end;

function sid_distance(origin: sid_t; target: sid_t): sid_t;
begin
  return (target + SIDS - origin) % SIDS;
end;

function free_slots(var x: system_t): 0..SLOTS;
var n: 0..SLOTS;
begin
  n := 0;
  for s: slot_t do
    if x.tracker.slots[s].state = Free then n := n + 1; endif;
  endfor;
  return n;
end;

function pages_used(var x: system_t): 0..SLOTS;
var n: 0..SLOTS;
begin
  n := 0;
  for s: slot_t do
    if x.tracker.slots[s].page then n := n + 1; endif;
  endfor;
  return n;
end;

function waiting_count(var x: system_t): 0..SLOTS;
var n: 0..SLOTS;
begin
  n := 0;
  for s: slot_t do
    if x.tracker.slots[s].state = Waiting then n := n + 1; endif;
  endfor;
  return n;
end;

-- the undecided record of the oldest DTU that awaits its acknowledgment
function oldest_undecided(var x: system_t): tag_ref_t;
var t: tag_ref_t;
begin
  for i: 0..TIMELINE_DEPTH-1 do
    if i < x.timeline_count then
      t := x.timeline[i].tag;
      if t != TAGS then
        if !x.tracker.records[t].decided then return t; endif;
      endif;
    endif;
  endfor;
  return TAGS;
end;

function records_busy(var x: system_t): 0..TAGS;
var n: 0..TAGS;
begin
  n := 0;
  for t: tag_t do
    if x.tracker.records[t].busy then n := n + 1; endif;
  endfor;
  return n;
end;

function line_idle(var x: system_t): boolean;
begin
  return records_busy(x) = 0 & free_slots(x) = SLOTS & x.tracker.queue_count = 0;
end;

function waiting_with(var x: system_t; sid: sid_t): slot_ref_t;
begin
  for s: slot_t do
    if x.tracker.slots[s].state = Waiting & x.tracker.slots[s].sid = sid then
      return s;
    endif;
  endfor;
  return SLOTS;
end;

function nearest_waiting(var x: system_t): slot_ref_t;
var best: slot_ref_t;
begin
  best := SLOTS;
  for s: slot_t do
    if x.tracker.slots[s].state = Waiting then
      if best = SLOTS then
        best := s;
      elsif sid_distance(x.tracker.expected, x.tracker.slots[s].sid)
          < sid_distance(x.tracker.expected, x.tracker.slots[best].sid) then
        best := s;
      endif;
    endif;
  endfor;
  return best;
end;

function quiescent(var x: system_t): boolean;
begin
  return x.sender.up & x.tracker.enabled & x.sender.count = 0
       & x.line.count = 0 & x.timeline_count = 0 & x.return_count = 0
       & line_idle(x);
end;


-- tables

procedure clear_slot(var x: system_t; s: slot_t);
begin
  x.tracker.slots[s].state := Free;
  undefine x.tracker.slots[s].sid;
  undefine x.tracker.slots[s].seq;
  undefine x.tracker.slots[s].after_gap;
  x.tracker.slots[s].page := false;
end;

procedure free_record(var x: system_t; t: tag_t);
begin
  x.tracker.records[t].busy := false;
  undefine x.tracker.records[t].seq;
  undefine x.tracker.records[t].outcome;
  undefine x.tracker.records[t].slot;
  undefine x.tracker.records[t].decoded;
  undefine x.tracker.records[t].short;
  undefine x.tracker.records[t].decided;
  undefine x.tracker.records[t].good;
end;

procedure release(var x: system_t; s: slot_t);
begin
  assert x.tracker.slots[s].seq = x.released_seq | x.tracker.slots[s].after_gap
    "released DTU is not the next one";
  x.released_seq := (x.tracker.slots[s].seq + 1) % SEQS;
  x.tracker.expected := (x.tracker.slots[s].sid + 1) % SIDS;
  assert x.tracker.queue_count < SLOTS "release queue overflow";
  x.tracker.queue[x.tracker.queue_count] := s;
  x.tracker.queue_count := x.tracker.queue_count + 1;
  x.tracker.slots[s].state := Queued;
end;

procedure release_chain(var x: system_t);
var s: slot_ref_t;
begin
  s := waiting_with(x, x.tracker.expected);
  while s != SLOTS do
    release(x, s);
    s := waiting_with(x, x.tracker.expected);
  endwhile;
end;

procedure push_return(var x: system_t; present: boolean; good: boolean;
                      sid_valid: boolean; sid: sid_t; sent: seq_t);
var i: 0..RETURN_DEPTH-1;
begin
  -- a retraining line hears nothing
  if !x.sender.up then return; endif;
  i := x.return_count;
  x.returns[i].present := present;
  x.returns[i].sent := sent;
  if present then
    x.returns[i].good := good;
    x.returns[i].sid_valid := sid_valid;
    if sid_valid then x.returns[i].sid := sid; endif;
  endif;
  x.return_count := x.return_count + 1;
end;


-- Every rule ends by turning all SIDs and data identities so that the next
-- DTU to release has identity 0. The protocol compares only distances, so
-- this keeps one state for all SEQS rotations.
procedure normalize(var x: system_t);
var k: seq_t;
begin
  k := x.released_seq;
  if x.sender.up then x.sender.base := seq_distance(k, x.sender.base); endif;
  for i: 0..LINE_DEPTH-1 do
    if i < x.line.count then x.line.seq[i] := seq_distance(k, x.line.seq[i]); endif;
  endfor;
  for t: tag_t do
    if x.tracker.records[t].busy then
      x.tracker.records[t].seq := seq_distance(k, x.tracker.records[t].seq);
    endif;
  endfor;
  for s: slot_t do
    if !isundefined(x.tracker.slots[s].seq) then
      x.tracker.slots[s].seq := seq_distance(k, x.tracker.slots[s].seq);
      x.tracker.slots[s].sid := sid_distance(k % SIDS, x.tracker.slots[s].sid);
    endif;
  endfor;
  for i: 0..TIMELINE_DEPTH-1 do
    if i < x.timeline_count then
      x.timeline[i].sent := seq_distance(k, x.timeline[i].sent);
    endif;
  endfor;
  for i: 0..RETURN_DEPTH-1 do
    if i < x.return_count then
      x.returns[i].sent := seq_distance(k, x.returns[i].sent);
      if !isundefined(x.returns[i].sid) then
        x.returns[i].sid := sid_distance(k % SIDS, x.returns[i].sid);
      endif;
    endif;
  endfor;
  x.tracker.expected := sid_distance(k % SIDS, x.tracker.expected);
  x.delivered_seq := seq_distance(k, x.delivered_seq);
  x.released_seq := 0;
end;


-- far-end sender

procedure transmit(var x: system_t; seq: seq_t);
begin
  x.line.seq[x.line.count] := seq;
  x.line.count := x.line.count + 1;
end;

procedure send_new(var x: system_t);
begin
  transmit(x, (x.sender.base + x.sender.count) % SEQS);
  x.sender.status[x.sender.count] := InFlight;
  x.sender.count := x.sender.count + 1;
end;

procedure retransmit(var x: system_t; i: offset_t);
begin
  transmit(x, (x.sender.base + i) % SEQS);
  x.sender.status[i] := InFlight;
end;

-- The sender knows from the constant latency which transmission an
-- acknowledgment slot belongs to. An empty slot counts as a negative
-- acknowledgment.
procedure receive_ack(var x: system_t; lose: boolean);
var
  a: ack_t;
  i: seq_t;
begin
  a.present := x.returns[0].present & !lose;
  a.sent := x.returns[0].sent;
  if a.present then
    a.good := x.returns[0].good;
    a.sid_valid := x.returns[0].sid_valid;
    if a.sid_valid then a.sid := x.returns[0].sid; endif;
  endif;
  for j: 0..RETURN_DEPTH-1 do
    if j + 1 < x.return_count then x.returns[j] := x.returns[j + 1]; endif;
  endfor;
  undefine x.returns[x.return_count - 1];
  x.return_count := x.return_count - 1;

  i := seq_distance(x.sender.base, a.sent);
  if i >= x.sender.count then
    error "acknowledgment slot for a DTU not outstanding";
  endif;
  if x.sender.status[i] != InFlight then
    error "acknowledgment slot for a DTU not in flight";
  endif;
  if a.present & a.sid_valid then
    if a.sid != sid_of(a.sent) then
      error "acknowledgment names another DTU";
    endif;
  endif;

  if a.present & a.good then
    x.sender.status[i] := Acked;
  else
    x.sender.status[i] := Retransmit;
  endif;

  while x.sender.count > 0 & x.sender.status[0] = Acked do
    for j: 0..WINDOW-1 do
      if j + 1 < x.sender.count then x.sender.status[j] := x.sender.status[j + 1]; endif;
    endfor;
    undefine x.sender.status[x.sender.count - 1];
    x.sender.count := x.sender.count - 1;
    x.sender.base := (x.sender.base + 1) % SEQS;
  endwhile;
end;


-- tracker

-- A DTU's last byte: it gets the line's next tag and the lowest free slot.
-- Lost stands for a framing error that discards the DTU before its end.
procedure dtu_ends(var x: system_t; outcome: outcome_t);
var
  seq: seq_t;
  t: tag_t;
  s: slot_ref_t;
  n: 0..TIMELINE_DEPTH-1;
begin
  seq := x.line.seq[0];
  for j: 0..LINE_DEPTH-1 do
    if j + 1 < x.line.count then x.line.seq[j] := x.line.seq[j + 1]; endif;
  endfor;
  undefine x.line.seq[x.line.count - 1];
  x.line.count := x.line.count - 1;

  n := x.timeline_count;
  x.timeline[n].sent := seq;
  x.timeline[n].tag := TAGS;
  x.timeline_count := n + 1;

  if x.tracker.enabled & outcome != Lost then
    t := x.tracker.next_tag;
    if !x.tracker.records[t].busy then
      s := SLOTS;
      for k: slot_t do
        if s = SLOTS & x.tracker.slots[k].state = Free then s := k; endif;
      endfor;
      x.tracker.records[t].busy := true;
      x.tracker.records[t].seq := seq;
      x.tracker.records[t].outcome := outcome;
      x.tracker.records[t].slot := s;
      x.tracker.records[t].decoded := false;
      x.tracker.records[t].short := false;
      x.tracker.records[t].decided := false;
      if s != SLOTS then x.tracker.slots[s].state := Decoding; endif;
      x.tracker.next_tag := (t + 1) % TAGS;
      x.timeline[n].tag := t;
    endif;
  endif;
end;

-- The last codeword report of a DTU. A DTU with a slot has written its
-- payload, which took a page, or found none and is short.
procedure decode(var x: system_t; t: tag_t);
var s: slot_ref_t;
begin
  s := x.tracker.records[t].slot;
  if s != SLOTS then
    if pages_used(x) < PAGES then
      x.tracker.slots[s].page := true;
    else
      x.tracker.records[t].short := true;
    endif;
  endif;
  x.tracker.records[t].decoded := true;
end;

-- Disposition, early once the DTU is decoded or at its freeze. The record
-- keeps the outcome for the acknowledgment.
procedure decide(var x: system_t; t: tag_t);
var
  r: record_t;
  sid: sid_t;
  d: sid_t;
  good: boolean;
  other: slot_ref_t;
begin
  r := x.tracker.records[t];
  sid := sid_of(r.seq);
  good := false;

  if r.outcome = Good & r.decoded & r.slot != SLOTS & !r.short then
    d := sid_distance(x.tracker.expected, sid);
    other := waiting_with(x, sid);
    x.tracker.slots[r.slot].sid := sid;
    x.tracker.slots[r.slot].seq := r.seq;
    x.tracker.slots[r.slot].after_gap := false;
    if other != SLOTS & SEEDED_BUG != 1 then
      assert x.tracker.slots[other].seq = r.seq "duplicate carries other data";
      good := true;
      clear_slot(x, r.slot);
    elsif d = 0 then
      good := true;
      release(x, r.slot);
      release_chain(x);
    elsif d < HALF then
      if waiting_count(x) < WAIT then
        assert seq_distance(x.released_seq, r.seq) >= 1
             & seq_distance(x.released_seq, r.seq) < HALF
          "DTU waits but is not ahead of the gap";
        good := true;
        x.tracker.slots[r.slot].state := Waiting;
      else
        clear_slot(x, r.slot);
      endif;
    else
      assert seq_distance(r.seq, x.released_seq) >= 1
           & seq_distance(r.seq, x.released_seq) <= WINDOW
        "good DTU dropped as delivered but never released";
      good := true;
      clear_slot(x, r.slot);
    endif;
  elsif r.slot != SLOTS then
    clear_slot(x, r.slot);
  endif;

  x.tracker.records[t].decided := true;
  x.tracker.records[t].good := good;
  x.tracker.records[t].slot := SLOTS;
end;

-- acknowledgment at the fixed time, with the decision stored in the record
procedure acknowledge(var x: system_t; t: tag_t; sent: seq_t);
var
  sid_valid: boolean;
  ack_sid: sid_t;
begin
  if !x.tracker.records[t].decided | SEEDED_BUG = 3 then
    decide(x, t);
  endif;
  sid_valid := x.tracker.records[t].outcome != HeaderFail;
  if sid_valid then ack_sid := sid_of(x.tracker.records[t].seq); endif;
  if SEEDED_BUG = 2 & !sid_valid then
    ack_sid := x.tracker.expected;
    sid_valid := true;
  endif;
  push_return(x, true, x.tracker.records[t].good, sid_valid, ack_sid, sent);
  free_record(x, t);
end;

procedure acknowledgment_due(var x: system_t);
var e: timeline_entry_t;
begin
  e := x.timeline[0];
  for j: 0..TIMELINE_DEPTH-1 do
    if j + 1 < x.timeline_count then x.timeline[j] := x.timeline[j + 1]; endif;
  endfor;
  undefine x.timeline[x.timeline_count - 1];
  x.timeline_count := x.timeline_count - 1;
  if e.tag = TAGS then
    push_return(x, false, false, false, 0, e.sent);
  else
    acknowledge(x, e.tag, e.sent);
  endif;
end;

procedure give_up(var x: system_t);
var s: slot_ref_t;
begin
  s := nearest_waiting(x);
  x.tracker.expected := x.tracker.slots[s].sid;
  x.released_seq := x.tracker.slots[s].seq;
  x.tracker.slots[s].after_gap := true;
  release_chain(x);
end;

procedure send_released(var x: system_t);
var s: slot_t;
begin
  s := x.tracker.queue[0];
  for j: 0..SLOTS-1 do
    if j + 1 < x.tracker.queue_count then x.tracker.queue[j] := x.tracker.queue[j + 1]; endif;
  endfor;
  undefine x.tracker.queue[x.tracker.queue_count - 1];
  x.tracker.queue_count := x.tracker.queue_count - 1;

  assert x.tracker.slots[s].seq = x.delivered_seq
       | (x.tracker.slots[s].after_gap
          & seq_distance(x.delivered_seq, x.tracker.slots[s].seq) < HALF)
    "delivered DTU out of order or not the one sent";
  x.delivered_seq := (x.tracker.slots[s].seq + 1) % SEQS;
  clear_slot(x, s);
end;

-- A disabled line with no acknowledgment pending releases what waits, in
-- SID order. The expected SID moves past each, as after a give-up.
procedure drain_waiting(var x: system_t);
var s: slot_ref_t;
begin
  s := nearest_waiting(x);
  while s != SLOTS do
    x.tracker.slots[s].after_gap := true;
    x.released_seq := x.tracker.slots[s].seq;
    release(x, s);
    s := nearest_waiting(x);
  endwhile;
end;

procedure enable_after_training(var x: system_t; start: seq_t);
begin
  x.tracker.expected := sid_of(start);
  x.tracker.next_tag := 0;
  x.tracker.enabled := true;
  x.sender.up := true;
  x.sender.base := start;
  x.sender.count := 0;
  x.released_seq := start;
  x.delivered_seq := start;
end;


-- Progress. From every state, the line must drain when the far end stops
-- sending new DTUs, nothing more is lost and software re-enables the line.
-- This fair schedule is one path, so passing it shows that a path exists.
function drains(x0: system_t): boolean;
var
  x: system_t;
  n: 0..DRAIN_STEPS;
  busy: boolean;
  t: tag_ref_t;
begin
  x := x0;
  n := 0;
  busy := true;
  while busy & !quiescent(x) & n < DRAIN_STEPS do
    n := n + 1;
    t := oldest_undecided(x);
    if x.return_count > 0 then
      receive_ack(x, false);
    elsif exists u: tag_t do
            x.tracker.records[u].busy & !x.tracker.records[u].decoded endexists then
      for u: tag_t do
        if x.tracker.records[u].busy & !x.tracker.records[u].decoded then decode(x, u); endif;
      endfor;
    elsif t != TAGS then
      decide(x, t);
    elsif x.timeline_count > 0 then
      acknowledgment_due(x);
    elsif x.line.count > 0 then
      dtu_ends(x, Good);
    elsif x.tracker.queue_count > 0 then
      send_released(x);
    elsif !x.tracker.enabled & records_busy(x) = 0 & nearest_waiting(x) != SLOTS then
      drain_waiting(x);
    elsif !x.tracker.enabled & !x.sender.up & line_idle(x) then
      enable_after_training(x, x.released_seq);
    elsif !x.tracker.enabled & x.sender.up then
      x.tracker.enabled := true;
    elsif exists i: offset_t do
            i < x.sender.count & x.sender.status[i] = Retransmit endexists then
      for i: offset_t do
        if x.line.count = 0 & i < x.sender.count & x.sender.status[i] = Retransmit then
          retransmit(x, i);
        endif;
      endfor;
    else
      busy := false;
    endif;
  endwhile;
  return quiescent(x);
end;


-- rules

rule "send new DTU"
  st.sender.up & st.sender.count < WINDOW & st.line.count < LINE_DEPTH
==>
begin
  send_new(st);
  normalize(st);
end;

ruleset i: offset_t do
  rule "retransmit DTU"
    st.sender.up & i < st.sender.count & st.sender.status[i] = Retransmit
    & st.line.count < LINE_DEPTH
  ==>
  begin
    retransmit(st, i);
    normalize(st);
  end;
endruleset;

ruleset lose: boolean do
  rule "acknowledgment slot reaches the sender"
    st.return_count > 0 & (lose -> st.returns[0].present)
  ==>
  begin
    receive_ack(st, lose);
    normalize(st);
  end;
endruleset;

ruleset outcome: outcome_t do
  rule "DTU ends"
    st.line.count > 0 & st.timeline_count < TIMELINE_DEPTH
  ==>
  begin
    dtu_ends(st, outcome);
    normalize(st);
  end;
endruleset;

ruleset t: tag_t do
  rule "DTU decoded"
    st.tracker.records[t].busy & !st.tracker.records[t].decoded
  ==>
  begin
    decode(st, t);
    normalize(st);
  end;
endruleset;

-- Only the oldest undecided DTU may be decided early, once it is decoded.
rule "DTU decided early"
  oldest_undecided(st) != TAGS
  & st.tracker.records[oldest_undecided(st)].decoded
==>
begin
  decide(st, oldest_undecided(st));
  normalize(st);
end;

rule "acknowledgment due"
  st.timeline_count > 0 & (st.return_count < RETURN_DEPTH | !st.sender.up)
==>
begin
  acknowledgment_due(st);
  normalize(st);
end;

rule "gap given up"
  st.tracker.enabled & nearest_waiting(st) != SLOTS
==>
begin
  give_up(st);
  normalize(st);
end;

rule "released DTU sent"
  st.tracker.queue_count > 0
==>
begin
  send_released(st);
  normalize(st);
end;

rule "waiting DTUs drained"
  !st.tracker.enabled & records_busy(st) = 0 & nearest_waiting(st) != SLOTS
==>
begin
  drain_waiting(st);
  normalize(st);
end;

-- The link drops and the line is disabled; the far end forgets its window.
rule "line retrains"
  CONTROL = 1 & st.sender.up
==>
begin
  st.tracker.enabled := false;
  st.sender.up := false;
  undefine st.sender.base;
  st.sender.count := 0;
  undefine st.sender.status;
  st.line.count := 0;
  undefine st.line.seq;
  st.return_count := 0;
  undefine st.returns;
  normalize(st);
end;

-- Software disables the line while the far end keeps sending.
rule "line disabled"
  CONTROL = 1 & st.sender.up & st.tracker.enabled
==>
begin
  st.tracker.enabled := false;
  normalize(st);
end;

-- Software enables the line again. From idle it first copies EXP_SID into
-- START_SID, so the expected SID is the same either way.
rule "line enabled again"
  st.sender.up & !st.tracker.enabled
==>
begin
  st.tracker.enabled := true;
  normalize(st);
end;

-- After training the far end starts at START_SID, which software sets.
ruleset start: seq_t do
  rule "line enabled after training"
    !st.sender.up & !st.tracker.enabled & line_idle(st) & st.timeline_count = 0
  ==>
  begin
    enable_after_training(st, start);
    normalize(st);
  end;
endruleset;


startstate
begin
  st.sender.up := true;
  st.sender.base := 0;
  st.sender.count := 0;
  undefine st.sender.status;
  st.line.count := 0;
  undefine st.line.seq;
  st.tracker.enabled := true;
  st.tracker.expected := 0;
  st.tracker.next_tag := 0;
  for t: tag_t do
    free_record(st, t);
  endfor;
  for s: slot_t do
    clear_slot(st, s);
  endfor;
  st.tracker.queue_count := 0;
  undefine st.tracker.queue;
  st.timeline_count := 0;
  undefine st.timeline;
  st.return_count := 0;
  undefine st.returns;
  st.released_seq := 0;
  st.delivered_seq := 0;
end;


-- ownership of slots

invariant "slot held by exactly its owner"
  forall s: slot_t do
    (st.tracker.slots[s].state = Decoding)
      = (exists t: tag_t do
           st.tracker.records[t].busy & st.tracker.records[t].slot = s endexists)
    & (st.tracker.slots[s].page -> st.tracker.slots[s].state != Free)
    & (st.tracker.slots[s].state = Queued)
      = (exists i: 0..SLOTS-1 do
           i < st.tracker.queue_count & st.tracker.queue[i] = s endexists)
  endforall;

invariant "no slot owned twice"
  forall t: tag_t do forall u: tag_t do
    (t < u & st.tracker.records[t].busy & st.tracker.records[u].busy
     & st.tracker.records[t].slot != SLOTS)
      -> st.tracker.records[t].slot != st.tracker.records[u].slot
  endforall endforall
  & forall i: 0..SLOTS-1 do forall j: 0..SLOTS-1 do
    (i < j & j < st.tracker.queue_count) -> st.tracker.queue[i] != st.tracker.queue[j]
  endforall endforall;

invariant "pool overbooked"
  pages_used(st) <= PAGES;

invariant "waiting room exceeded"
  waiting_count(st) <= WAIT;

invariant "line drains"
  drains(st);
