-- DTU tracker pipeline, one clock cycle per rule

const
  LINES: 1;
  SIDS: 8;
  HALF: 4;
  SEQS: 16;
  WINDOW: 2;
  SLOTS: 3;
  TAGS: 2;
  CODEWORDS: 1;
  LANES: 1;
  LANE_CHOICES: 2;
  LANE_DEPTH: 2;
  DRAIN_CYCLES: 40;

  -- 0 for the design; 1 lets a lane report a codeword done before its
  -- payload write has been accepted
  SEEDED_BUG: 0;

type
  line_t: 0..LINES-1;
  lane_t: 0..LANES-1;
  sid_t: 0..SIDS-1;
  seq_t: 0..SEQS-1;
  slot_t: 0..SLOTS-1;
  slot_ref_t: 0..SLOTS;
  tag_t: 0..TAGS-1;
  cw_t: 0..CODEWORDS-1;
  done_t: 0..CODEWORDS;
  offset_t: 0..2*WINDOW-1;

  record_state_t: enum { Free, Pending, Draining };
  slot_state_t: enum { Empty, Decoding, Waiting, Queued, Sending };

  record_t: record
    state: record_state_t;
    seq: seq_t;
    done: done_t;
    slot: slot_ref_t;
  end;

  slot_entry_t: record
    state: slot_state_t;
    sid: sid_t;
    seq: seq_t;
    after_gap: boolean;
    payload: array [cw_t] of seq_t;
  end;

  codeword_t: record
    tag: tag_t;
    seq: seq_t;
    written: boolean;
  end;

  ring_t: record
    count: 0..LANE_DEPTH;
    entry: array [0..LANE_DEPTH-1] of codeword_t;
  end;

  line_state_t: record
    expected: sid_t;
    next_tag: tag_t;
    pending_count: 0..TAGS;
    pending: array [0..TAGS-1] of tag_t;
    records: array [tag_t] of record_t;
    slots: array [slot_t] of slot_entry_t;
    -- data identity of the expected SID, and of the next DTU to deliver
    expected_seq: seq_t;
    delivered_seq: seq_t;
  end;

  release_t: record
    line: line_t;
    slot: slot_t;
  end;

  egress_t: record
    busy: boolean;
    line: line_t;
    slot: slot_t;
    beat: cw_t;
  end;

  system_t: record
    lines: array [line_t] of line_state_t;
    rings: array [lane_t] of array [line_t] of ring_t;
    queue_count: 0..LINES*SLOTS;
    queue: array [0..LINES*SLOTS-1] of release_t;
    egress: egress_t;
  end;

  -- inputs of one cycle; offset 0 is no DTU end, offset k ends a DTU whose
  -- SID is k - WINDOW from the expected one
  line_inputs_t: record
    offset: offset_t;
    ack: boolean;
    give_up: boolean;
  end;

  inputs_t: record
    line: array [line_t] of line_inputs_t;
    lane_act: array [lane_t] of boolean;
    lane_line: array [lane_t] of line_t;
    ready: boolean;
  end;

var
  st: system_t;


function seq_distance(origin: seq_t; target: seq_t): seq_t;
begin
  return (target + SEQS - origin) % SEQS;
end;

function sid_distance(origin: sid_t; target: sid_t): sid_t;
begin
  return (target + SIDS - origin) % SIDS;
end;


-- table queries on the registered state

function free_slots(var x: system_t; l: line_t): 0..SLOTS;
var n: 0..SLOTS;
begin
  n := 0;
  for s: slot_t do
    if x.lines[l].slots[s].state = Empty then n := n + 1; endif;
  endfor;
  return n;
end;

function lowest_free_slot(var x: system_t; l: line_t): slot_ref_t;
begin
  for s: slot_t do
    if x.lines[l].slots[s].state = Empty then return s; endif;
  endfor;
  return SLOTS;
end;

function waiting_with(var x: system_t; l: line_t; sid: sid_t): slot_ref_t;
begin
  for s: slot_t do
    if x.lines[l].slots[s].state = Waiting & x.lines[l].slots[s].sid = sid then
      return s;
    endif;
  endfor;
  return SLOTS;
end;

function nearest_waiting(var x: system_t; l: line_t): slot_ref_t;
var best: slot_ref_t;
begin
  best := SLOTS;
  for s: slot_t do
    if x.lines[l].slots[s].state = Waiting then
      if best = SLOTS then
        best := s;
      elsif sid_distance(x.lines[l].expected, x.lines[l].slots[s].sid)
          < sid_distance(x.lines[l].expected, x.lines[l].slots[best].sid) then
        best := s;
      endif;
    endif;
  endfor;
  return best;
end;

function lanes_idle(var x: system_t): boolean;
begin
  for k: lane_t do
    for l: line_t do
      if x.rings[k][l].count > 0 then return false; endif;
    endfor;
  endfor;
  return true;
end;

function line_idle(var x: system_t; l: line_t): boolean;
begin
  for t: tag_t do
    if x.lines[l].records[t].state != Free then return false; endif;
  endfor;
  return free_slots(x, l) = SLOTS;
end;

function all_idle(var x: system_t): boolean;
begin
  for l: line_t do
    if !line_idle(x, l) then return false; endif;
  endfor;
  return lanes_idle(x) & x.queue_count = 0 & !x.egress.busy;
end;


-- table updates on the next state

procedure empty_slot(var y: system_t; l: line_t; s: slot_t);
begin
  y.lines[l].slots[s].state := Empty;
  undefine y.lines[l].slots[s].sid;
  undefine y.lines[l].slots[s].seq;
  undefine y.lines[l].slots[s].after_gap;
  undefine y.lines[l].slots[s].payload;
end;

procedure free_record(var y: system_t; l: line_t; t: tag_t);
begin
  y.lines[l].records[t].state := Free;
  undefine y.lines[l].records[t].seq;
  undefine y.lines[l].records[t].done;
  undefine y.lines[l].records[t].slot;
end;

procedure push_release(var y: system_t; l: line_t; s: slot_t);
begin
  assert y.queue_count < LINES*SLOTS "release queue overflow";
  y.queue[y.queue_count].line := l;
  y.queue[y.queue_count].slot := s;
  y.queue_count := y.queue_count + 1;
  y.lines[l].slots[s].state := Queued;
end;

procedure push_codeword(var y: system_t; k: lane_t; l: line_t; t: tag_t;
                        seq: seq_t);
var n: 0..LANE_DEPTH-1;
begin
  n := y.rings[k][l].count;
  y.rings[k][l].entry[n].tag := t;
  y.rings[k][l].entry[n].seq := seq;
  y.rings[k][l].entry[n].written := false;
  y.rings[k][l].count := n + 1;
end;

procedure pop_codeword(var y: system_t; k: lane_t; l: line_t);
begin
  for j: 0..LANE_DEPTH-1 do
    if j + 1 < y.rings[k][l].count then
      y.rings[k][l].entry[j] := y.rings[k][l].entry[j + 1];
    endif;
  endfor;
  undefine y.rings[k][l].entry[y.rings[k][l].count - 1];
  y.rings[k][l].count := y.rings[k][l].count - 1;
end;


-- one clock cycle: every unit reads the registered state x and writes y

procedure cycle(var x: system_t; var in: inputs_t);
var
  y: system_t;
  l: line_t;
  s: slot_ref_t;
  t: tag_t;
  r: record_t;
  sid: sid_t;
  seq: seq_t;
  d: sid_t;
  other: slot_ref_t;
  released: 0..2;
  disposed: boolean;
  chained: boolean;
  c: codeword_t;
begin
  y := x;

  -- egress
  if x.egress.busy then
    if in.ready then
      l := x.egress.line;
      s := x.egress.slot;
      if isundefined(x.lines[l].slots[s].payload[x.egress.beat]) then
        error "egress reads a payload word never written";
      endif;
      assert x.lines[l].slots[s].payload[x.egress.beat] = x.lines[l].slots[s].seq
        "delivered payload belongs to another DTU";
      if x.egress.beat = CODEWORDS - 1 then
        assert x.lines[l].slots[s].seq = x.lines[l].delivered_seq
             | (x.lines[l].slots[s].after_gap
                & seq_distance(x.lines[l].delivered_seq, x.lines[l].slots[s].seq) < HALF)
          "delivered DTU out of order or delivered twice";
        y.lines[l].delivered_seq := (x.lines[l].slots[s].seq + 1) % SEQS;
        empty_slot(y, l, s);
        y.egress.busy := false;
        undefine y.egress.line;
        undefine y.egress.slot;
        undefine y.egress.beat;
      else
        y.egress.beat := x.egress.beat + 1;
      endif;
    endif;
  elsif x.queue_count > 0 then
    y.egress.busy := true;
    y.egress.line := x.queue[0].line;
    y.egress.slot := x.queue[0].slot;
    y.egress.beat := 0;
    y.lines[x.queue[0].line].slots[x.queue[0].slot].state := Sending;
    for j: 0..LINES*SLOTS-1 do
      if j + 1 < y.queue_count then y.queue[j] := y.queue[j + 1]; endif;
    endfor;
    undefine y.queue[y.queue_count - 1];
    y.queue_count := y.queue_count - 1;
  endif;

  -- lanes: a codeword's payload write, then in a later cycle its done
  for k: lane_t do
    if in.lane_act[k] then
      l := in.lane_line[k];
      c := x.rings[k][l].entry[0];
      t := c.tag;
      if c.written = (SEEDED_BUG = 1) then
        if x.lines[l].records[t].state = Pending
           & x.lines[l].records[t].slot != SLOTS then
          y.lines[l].slots[x.lines[l].records[t].slot].payload[k] := c.seq;
        endif;
      endif;
      if c.written != (SEEDED_BUG = 1) then
        if x.lines[l].records[t].state != Free then
          if y.lines[l].records[t].done = CODEWORDS then
            error "codeword done for a DTU whose codewords are all done";
          endif;
          y.lines[l].records[t].done := y.lines[l].records[t].done + 1;
          if k = 0 then
            y.lines[l].records[t].seq := c.seq;
          endif;
          if x.lines[l].records[t].state = Draining
             & y.lines[l].records[t].done = CODEWORDS then
            free_record(y, l, t);
          endif;
        endif;
      endif;
      if c.written then
        pop_codeword(y, k, l);
      else
        y.rings[k][l].entry[0].written := true;
      endif;
    endif;
  endfor;

  for l0: line_t do
    l := l0;
    released := 0;
    disposed := false;

    -- acknowledgment and disposition of the oldest pending DTU
    if in.line[l].ack then
      t := x.lines[l].pending[0];
      r := x.lines[l].records[t];
      for j: 0..TAGS-1 do
        if j + 1 < y.lines[l].pending_count then
          y.lines[l].pending[j] := y.lines[l].pending[j + 1];
        endif;
      endfor;
      undefine y.lines[l].pending[y.lines[l].pending_count - 1];
      y.lines[l].pending_count := y.lines[l].pending_count - 1;

      if r.done = CODEWORDS & r.slot != SLOTS then
        seq := r.seq;
        sid := seq % SIDS;
        d := sid_distance(x.lines[l].expected, sid);
        other := waiting_with(x, l, sid);
        s := r.slot;
        y.lines[l].slots[s].sid := sid;
        y.lines[l].slots[s].seq := seq;
        y.lines[l].slots[s].after_gap := false;
        if d = 0 & other = SLOTS then
          push_release(y, l, s);
          released := released + 1;
          disposed := true;
        elsif d < HALF then
          if other != SLOTS then
            empty_slot(y, l, s);
          elsif free_slots(x, l) >= 1 then
            y.lines[l].slots[s].state := Waiting;
          else
            empty_slot(y, l, s);
          endif;
        else
          empty_slot(y, l, s);
        endif;
      elsif r.slot != SLOTS then
        empty_slot(y, l, r.slot);
      endif;

      -- A late DTU keeps its tag until its last codeword is done, which may
      -- be in this very cycle. Its slot goes now.
      if y.lines[l].records[t].done < CODEWORDS then
        y.lines[l].records[t].state := Draining;
        y.lines[l].records[t].slot := SLOTS;
      else
        free_record(y, l, t);
      endif;
    endif;

    -- release step of the waiting DTU with the expected SID; the expected
    -- SID has one writer a cycle, and the disposition goes first
    chained := false;
    s := waiting_with(x, l, x.lines[l].expected);
    if s != SLOTS & !disposed then
      push_release(y, l, s);
      released := released + 1;
      chained := true;
    endif;

    y.lines[l].expected := (x.lines[l].expected + released) % SIDS;
    y.lines[l].expected_seq := (x.lines[l].expected_seq + released) % SEQS;

    -- give-up: the expected SID jumps to the nearest waiting one
    if in.line[l].give_up & !in.line[l].ack & !chained then
      s := nearest_waiting(x, l);
      y.lines[l].expected := x.lines[l].slots[s].sid;
      y.lines[l].expected_seq := x.lines[l].slots[s].seq;
      y.lines[l].slots[s].after_gap := true;
    endif;

    -- A DTU ends: record by the line's next tag, lowest free slot. While
    -- that tag is still taken the DTU is discarded, its block is not read
    -- out and the tag does not move.
    if in.line[l].offset != 0 then
      seq := (x.lines[l].expected_seq + SEQS + in.line[l].offset - WINDOW) % SEQS;
      t := x.lines[l].next_tag;
      if x.lines[l].records[t].state = Free then
        s := lowest_free_slot(x, l);
        y.lines[l].records[t].state := Pending;
        y.lines[l].records[t].done := 0;
        y.lines[l].records[t].slot := s;
        if s != SLOTS then
          y.lines[l].slots[s].state := Decoding;
        endif;
        y.lines[l].pending[y.lines[l].pending_count] := t;
        y.lines[l].pending_count := y.lines[l].pending_count + 1;
        y.lines[l].next_tag := (t + 1) % TAGS;
        for k: lane_t do
          push_codeword(y, k, l, t, seq);
        endfor;
      endif;
    endif;
  endfor;

  x := y;
end;


-- Turn every line's SIDs and data identities so that its expected SID has
-- identity 0; only distances matter.
procedure normalize(var x: system_t);
var k: seq_t;
begin
  for l: line_t do
    k := x.lines[l].expected_seq;
    x.lines[l].expected := sid_distance(k % SIDS, x.lines[l].expected);
    x.lines[l].delivered_seq := seq_distance(k, x.lines[l].delivered_seq);
    x.lines[l].expected_seq := 0;
    for t: tag_t do
      if !isundefined(x.lines[l].records[t].seq) then
        x.lines[l].records[t].seq := seq_distance(k, x.lines[l].records[t].seq);
      endif;
    endfor;
    for s: slot_t do
      if !isundefined(x.lines[l].slots[s].seq) then
        x.lines[l].slots[s].seq := seq_distance(k, x.lines[l].slots[s].seq);
        x.lines[l].slots[s].sid := sid_distance(k % SIDS, x.lines[l].slots[s].sid);
      endif;
      for c: cw_t do
        if !isundefined(x.lines[l].slots[s].payload[c]) then
          x.lines[l].slots[s].payload[c] := seq_distance(k, x.lines[l].slots[s].payload[c]);
        endif;
      endfor;
    endfor;
    for k2: lane_t do
      for j: 0..LANE_DEPTH-1 do
        if j < x.rings[k2][l].count then
          x.rings[k2][l].entry[j].seq := seq_distance(k, x.rings[k2][l].entry[j].seq);
        endif;
      endfor;
    endfor;
  endfor;
end;


-- which inputs a cycle may have; choices that do not apply must be left at
-- their first value, so that each cycle is taken once
function inputs_valid(var x: system_t; var in: inputs_t): boolean;
var l: line_t;
begin
  for l0: line_t do
    l := l0;
    if in.line[l].offset != 0 then
      for k: lane_t do
        if x.rings[k][l].count >= LANE_DEPTH then return false; endif;
      endfor;
    endif;
    if in.line[l].ack & x.lines[l].pending_count = 0 then return false; endif;
    if in.line[l].give_up & nearest_waiting(x, l) = SLOTS then return false; endif;
  endfor;
  for k: lane_t do
    if in.lane_act[k] then
      if x.rings[k][in.lane_line[k]].count = 0 then return false; endif;
    else
      if in.lane_line[k] != 0 then return false; endif;
    endif;
  endfor;
  if in.ready & !x.egress.busy then return false; endif;
  return true;
end;


-- Progress. With no new traffic except the retransmission of a missing
-- SID, lanes that always run, acknowledgments when a DTU is done (or when
-- nothing more of it can come) and tready high, every line must drain.
function drains(x0: system_t): boolean;
var
  x: system_t;
  in: inputs_t;
  n: 0..DRAIN_CYCLES;
  l: line_t;
  h: tag_t;
begin
  x := x0;
  n := 0;
  while !all_idle(x) | (exists l1: line_t do nearest_waiting(x, l1) != SLOTS endexists) do
    if n = DRAIN_CYCLES then return false; endif;
    n := n + 1;
    for k: lane_t do
      in.lane_act[k] := false;
      in.lane_line[k] := 0;
      for l1: line_t do
        if !in.lane_act[k] & x.rings[k][l1].count > 0 then
          in.lane_act[k] := true;
          in.lane_line[k] := l1;
        endif;
      endfor;
    endfor;
    in.ready := x.egress.busy;
    for l1: line_t do
      l := l1;
      in.line[l].offset := 0;
      in.line[l].give_up := false;
      in.line[l].ack := false;
      if x.lines[l].pending_count > 0 then
        h := x.lines[l].pending[0];
        in.line[l].ack := x.lines[l].records[h].done = CODEWORDS | lanes_idle(x);
      elsif nearest_waiting(x, l) != SLOTS & lanes_idle(x)
            & waiting_with(x, l, x.lines[l].expected) = SLOTS then
        in.line[l].offset := WINDOW;
      endif;
    endfor;
    cycle(x, in);
  endwhile;
  return true;
end;


procedure set_inputs(var in: inputs_t; offset: offset_t; ack: boolean;
                     give_up: boolean; acts: 0..LANE_CHOICES-1; ready: boolean);
var rest: 0..LANE_CHOICES-1;
begin
  in.line[0].offset := offset;
  in.line[0].ack := ack;
  in.line[0].give_up := give_up;
  rest := acts;
  for k: lane_t do
    in.lane_act[k] := rest % 2 = 1;
    rest := rest / 2;
    in.lane_line[k] := 0;
  endfor;
  in.ready := ready;
end;

function cycle_valid(var x: system_t; offset: offset_t; ack: boolean;
                     give_up: boolean; acts: 0..LANE_CHOICES-1; ready: boolean): boolean;
var in: inputs_t;
begin
  set_inputs(in, offset, ack, give_up, acts, ready);
  return inputs_valid(x, in);
end;

-- The rule drives line 0, so LINES stays 1; acts has one bit per lane.
ruleset
  offset: offset_t; ack: boolean; give_up: boolean;
  acts: 0..LANE_CHOICES-1; ready: boolean
do
  rule "cycle"
    cycle_valid(st, offset, ack, give_up, acts, ready)
  ==>
  var in: inputs_t;
  begin
    set_inputs(in, offset, ack, give_up, acts, ready);
    cycle(st, in);
    normalize(st);
  end;
endruleset;


startstate
begin
  for l: line_t do
    st.lines[l].expected := 0;
    st.lines[l].next_tag := 0;
    st.lines[l].pending_count := 0;
    undefine st.lines[l].pending;
    for t: tag_t do
      free_record(st, l, t);
    endfor;
    for s: slot_t do
      empty_slot(st, l, s);
    endfor;
    st.lines[l].expected_seq := 0;
    st.lines[l].delivered_seq := 0;
    for k: lane_t do
      st.rings[k][l].count := 0;
      undefine st.rings[k][l].entry;
    endfor;
  endfor;
  st.queue_count := 0;
  undefine st.queue;
  st.egress.busy := false;
  undefine st.egress.line;
  undefine st.egress.slot;
  undefine st.egress.beat;
end;


-- ownership of slots

invariant "slot held by exactly its owner"
  forall l: line_t do forall s: slot_t do
    (st.lines[l].slots[s].state = Decoding)
      = (exists t: tag_t do
           st.lines[l].records[t].state = Pending & st.lines[l].records[t].slot = s endexists)
    & (st.lines[l].slots[s].state = Queued)
      = (exists i: 0..LINES*SLOTS-1 do
           i < st.queue_count & st.queue[i].line = l & st.queue[i].slot = s endexists)
    & (st.lines[l].slots[s].state = Sending)
      = (st.egress.busy & st.egress.line = l & st.egress.slot = s)
  endforall endforall;

invariant "no slot owned twice"
  forall l: line_t do
    forall t: tag_t do forall u: tag_t do
      (t < u & st.lines[l].records[t].state = Pending
       & st.lines[l].records[u].state = Pending
       & st.lines[l].records[t].slot != SLOTS)
        -> st.lines[l].records[t].slot != st.lines[l].records[u].slot
    endforall endforall
  endforall
  & forall i: 0..LINES*SLOTS-1 do forall j: 0..LINES*SLOTS-1 do
      (i < j & j < st.queue_count)
        -> !(st.queue[i].line = st.queue[j].line & st.queue[i].slot = st.queue[j].slot)
  endforall endforall;

invariant "line drains"
  drains(st);
