-- Ordering pipeline of rab, one rule firing per core_clk cycle

const
  SOURCES : 2;
  WINDOW : 2;
  SEQ_SPACE : 4;
  BANKS : 2;
  WQ_DEPTH : 2;
  WAIT_BOUND : 4;
  OCCUPANCY_MAX : 8;

  -- Hazard guards of the plan. Each is 1 in the design; the fault runs clear
  -- one at a time to show that the properties catch its loss.
  TIMER_HOLD : 1;
  LATE_CHECK : 1;
  SYNC_BYPASS : 1;
  STAGE2_COMPARE : 1;
  BANK_MASK : 1;
  READ_DELAY : 1;

  -- Settling after synchronization and resynchronization after window drops.
  -- The one-bank runs clear both to stay within their time limit.
  SETTLING : 1;
  RESYNC : 1;

  -- Guards of settling and resynchronization, also 1 in the design
  SETTLE_BOUND : 1;
  LOWER_BYPASS : 1;
  HIGHEST_BYPASS : 1;
  RESYNC_BYPASS : 1;
  SETTLE_RECHECK : 1;
  SETTLED_READY : 1;

type
  source_t : scalarset(SOURCES);
  seq_t : 0..SEQ_SPACE-1;
  slot_t : 0..WINDOW-1;
  bank_t : 0..BANKS-1;
  offset_t : 0..WINDOW + 1;
  count_t : 0..WQ_DEPTH;
  entry_t : 0..WQ_DEPTH-1;
  wait_t : 0..WAIT_BOUND;
  occupancy_t : 0..OCCUPANCY_MAX;
  drops_t : 0..WINDOW-1;

  cell_t : record
    valid : boolean;
    source : source_t;
    seq : seq_t;
  end;

  lookup_t : record
    valid : boolean;
    source : source_t;
    seq : seq_t;
    in_window : boolean;
    held : boolean;
    first : boolean;
    lower : boolean;
  end;

  queue_t : record
    count : count_t;
    entry : array [entry_t] of cell_t;
  end;

  grant_t : record
    valid : boolean;
    source : source_t;
    slot : slot_t;
    seq : seq_t;
  end;

  source_state_t : record
    expected : seq_t;
    synchronized : boolean;
    settling : boolean;
    highest : seq_t;
    drops : drops_t;
    valid : array [slot_t] of boolean;
    memory : array [slot_t] of seq_t;
    rdy_head : boolean;
    rdy_next : boolean;
    occupancy : occupancy_t;
    -- checker state
    waiting : wait_t;
    held : array [seq_t] of boolean;
  end;

  state_t : record
    ingress : cell_t;
    decide : lookup_t;
    queue : array [bank_t] of queue_t;
    grant : grant_t;
    delay : array [0..1] of grant_t;
    favoured : source_t;
    source : array [source_t] of source_state_t;
  end;

var
  st : state_t;

-- Helpers

function distance(q : seq_t; e : seq_t) : seq_t;
begin
  if q >= e then
    return q - e;
  else
    return q + SEQ_SPACE - e;
  end;
end;

function slot_of(q : seq_t) : slot_t;
begin
  return q % WINDOW;
end;

function bank_of(q : seq_t) : bank_t;
begin
  return (q % WINDOW) % BANKS;
end;

function queued(n : state_t; s : source_t; q : seq_t) : boolean;
begin
  for b : bank_t do
    for i : entry_t do
      if i < n.queue[b].count then
        if n.queue[b].entry[i].source = s & n.queue[b].entry[i].seq = q then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

function copies(n : state_t; s : source_t; q : seq_t) : 0..8;
var c : 0..8;
begin
  c := 0;
  for b : bank_t do
    for i : entry_t do
      if i < n.queue[b].count then
        if n.queue[b].entry[i].source = s & n.queue[b].entry[i].seq = q then
          c := c + 1;
        end;
      end;
    end;
  end;
  if n.source[s].valid[slot_of(q)] then
    if n.source[s].memory[slot_of(q)] = q then
      c := c + 1;
    end;
  end;
  return c;
end;

function held_count(n : state_t; s : source_t) : 0..OCCUPANCY_MAX;
var c : 0..OCCUPANCY_MAX;
begin
  c := 0;
  for i : slot_t do
    if n.source[s].valid[i] then
      c := c + 1;
    end;
  end;
  for b : bank_t do
    for i : entry_t do
      if i < n.queue[b].count then
        if n.queue[b].entry[i].source = s then
          c := c + 1;
        end;
      end;
    end;
  end;
  return c;
end;

-- Lowering in the decision stage, dropped if settling has ended since the lookup

function lowers(n : state_t) : boolean;
begin
  return n.decide.valid & n.decide.lower &
         (SETTLE_RECHECK = 0 | n.source[n.decide.source].settling);
end;

function accepts(n : state_t) : boolean;
begin
  return n.decide.valid &
         (n.decide.first | lowers(n) | (n.decide.in_window & !n.decide.held));
end;

-- Window drop that fills the drop count of an empty source

function unsynchronizes(n : state_t) : boolean;
var s : source_t;
begin
  if !n.decide.valid then
    return false;
  end;
  s := n.decide.source;
  return RESYNC = 1 & !accepts(n) & !n.decide.in_window & n.source[s].synchronized &
         n.source[s].occupancy = 0 & n.source[s].drops = WINDOW - 1;
end;

-- Clear every register and counter

procedure core_reset(first : source_t);
begin
  undefine st;
  st.ingress.valid := false;
  st.decide.valid := false;
  for b : bank_t do
    st.queue[b].count := 0;
  end;
  st.grant.valid := false;
  st.delay[0].valid := false;
  st.delay[1].valid := false;
  st.favoured := first;
  for s : source_t do
    st.source[s].expected := 0;
    st.source[s].synchronized := false;
    st.source[s].settling := false;
    st.source[s].drops := 0;
    for i : slot_t do
      st.source[s].valid[i] := false;
    end;
    st.source[s].rdy_head := false;
    st.source[s].rdy_next := false;
    st.source[s].occupancy := 0;
    st.source[s].waiting := 0;
    for q : seq_t do
      st.source[s].held[q] := false;
    end;
  end;
end;

-- Macro write with the late check

procedure macro_write(n : state_t; s : source_t; q : seq_t; synchronizing : boolean);
begin
  assert !n.source[s].valid[slot_of(q)] "write into a valid slot";
  -- A synchronizing or lowering cell is checked against its own sequence,
  -- because E[s] is set to it on the same edge as its direct write.
  if synchronizing | LATE_CHECK = 0 | distance(q, n.source[s].expected) < WINDOW then
    st.source[s].valid[slot_of(q)] := true;
    st.source[s].memory[slot_of(q)] := q;
  else
    st.source[s].occupancy := st.source[s].occupancy - 1;
    assert st.source[s].held[q] "late cell was never accepted";
    st.source[s].held[q] := false;
  end;
end;

ruleset first : source_t do
startstate "core reset"
  core_reset(first);
end;

rule "core reset"
  true
==>
  core_reset(first);
end;
end;

-- Settling ends on any edge, which covers every SETTLE_TIME and tick phase

ruleset s : source_t do
  rule "settling ends"
    st.source[s].settling
  ==>
    st.source[s].settling := false;
    undefine st.source[s].highest;
  end;
end;

procedure clock(present : 0..1; cell_source : source_t; offset : offset_t; credit : 0..1; tick : 0..1);
var
  n : state_t;
  issue : grant_t;
  read_bank : array [bank_t] of boolean;
  mask : array [bank_t] of boolean;
  pending : 0..WQ_DEPTH + 2;
  ready : array [source_t] of boolean;
  eligible : array [source_t] of boolean;
  granted : boolean;
  winner : source_t;
  head : seq_t;
  s : source_t;
  q : seq_t;
  b : bank_t;
  e : seq_t;
  synchronized : boolean;
  settling : boolean;
  highest : seq_t;
  hit : boolean;
  hold : boolean;
  later : boolean;
begin
  n := st;

  -- Cycle 5 read, selected by the grant register
  if READ_DELAY = 1 then
    issue := n.grant;
  else
    issue := n.delay[READ_DELAY - 2];
    st.delay[0] := n.grant;
    st.delay[1] := n.delay[0];
  end;
  for k : bank_t do
    read_bank[k] := false;
  end;
  if issue.valid then
    s := issue.source;
    read_bank[bank_of(issue.seq)] := true;
    assert !isundefined(n.source[s].memory[issue.slot]) "read of an empty slot";
    assert n.source[s].memory[issue.slot] = issue.seq "slot overwritten before its read";
    if !n.source[s].valid[issue.slot] then
      undefine st.source[s].memory[issue.slot];
    end;
  end;

  -- Queue drain in cycles without a read
  for k : bank_t do
    if !read_bank[k] & n.queue[k].count > 0 then
      macro_write(n, n.queue[k].entry[0].source, n.queue[k].entry[0].seq, false);
      for i : entry_t do
        if i + 1 < n.queue[k].count then
          st.queue[k].entry[i] := n.queue[k].entry[i + 1];
        else
          undefine st.queue[k].entry[i];
        end;
      end;
      st.queue[k].count := n.queue[k].count - 1;
    end;
  end;

  -- Cycle 2 decision and write issue
  if n.decide.valid then
    s := n.decide.source;
    q := n.decide.seq;
    if accepts(n) then
      assert !n.source[s].held[q] "second copy of a cell accepted";
      st.source[s].held[q] := true;
      st.source[s].occupancy := st.source[s].occupancy + 1;
      st.source[s].drops := 0;
      if n.decide.first then
        st.source[s].expected := q;
        st.source[s].synchronized := true;
        if SETTLING = 1 then
          st.source[s].settling := true;
          st.source[s].highest := q;
        end;
      elsif lowers(n) then
        st.source[s].expected := q;
      elsif n.source[s].settling then
        if distance(q, n.source[s].expected) > distance(n.source[s].highest, n.source[s].expected) then
          st.source[s].highest := q;
        end;
      end;
      b := bank_of(q);
      if n.queue[b].count = 0 & !read_bank[b] then
        macro_write(n, s, q, n.decide.first | lowers(n));
      else
        assert st.queue[b].count < WQ_DEPTH "write queue overflow";
        st.queue[b].entry[st.queue[b].count].valid := true;
        st.queue[b].entry[st.queue[b].count].source := s;
        st.queue[b].entry[st.queue[b].count].seq := q;
        st.queue[b].count := st.queue[b].count + 1;
      end;
    elsif unsynchronizes(n) then
      st.source[s].synchronized := false;
      st.source[s].drops := 0;
    elsif RESYNC = 1 & !n.decide.in_window & n.source[s].synchronized &
          n.source[s].occupancy = 0 then
      st.source[s].drops := n.source[s].drops + 1;
    end;
  end;

  -- Cycle 1 window lookup
  if n.ingress.valid then
    s := n.ingress.source;
    q := n.ingress.seq;
    e := n.source[s].expected;
    synchronized := n.source[s].synchronized;
    hit := n.source[s].valid[slot_of(q)] | queued(n, s, q);
    if STAGE2_COMPARE = 1 & n.decide.valid then
      if n.decide.source = s & n.decide.seq = q then
        hit := true;
      end;
    end;
    settling := n.source[s].settling;
    if settling then
      highest := n.source[s].highest;
    end;

    -- Bypass of the E[s] writes in the decision stage
    if n.decide.valid then
      if n.decide.source = s then
        if SYNC_BYPASS = 1 & n.decide.first then
          synchronized := true;
          e := n.decide.seq;
          if SETTLING = 1 then
            settling := true;
            highest := n.decide.seq;
          end;
        elsif LOWER_BYPASS = 1 & lowers(n) then
          e := n.decide.seq;
        elsif HIGHEST_BYPASS = 1 & settling & accepts(n) then
          if distance(n.decide.seq, e) > distance(highest, e) then
            highest := n.decide.seq;
          end;
        elsif RESYNC_BYPASS = 1 & unsynchronizes(n) then
          synchronized := false;
        end;
      end;
    end;

    st.decide.valid := true;
    st.decide.source := s;
    st.decide.seq := q;
    st.decide.in_window := distance(q, e) < WINDOW;
    st.decide.held := hit;
    st.decide.first := !synchronized;
    st.decide.lower := false;
    if synchronized & settling & distance(e, q) >= 1 & distance(e, q) <= WINDOW - 1 then
      st.decide.lower := SETTLE_BOUND = 0 | distance(e, q) + distance(highest, e) <= WINDOW - 1;
    end;
  else
    undefine st.decide;
    st.decide.valid := false;
  end;

  -- Cycle 0 capture
  if present = 1 then
    st.ingress.valid := true;
    st.ingress.source := cell_source;
    st.ingress.seq := (n.source[cell_source].expected + offset + SEQ_SPACE - 1) % SEQ_SPACE;
  else
    undefine st.ingress;
    st.ingress.valid := false;
  end;

  -- Cycle 3 ready bits
  for k : source_t do
    e := n.source[k].expected;
    -- A settling source reports no ready head, so the first grant after
    -- settling ends sees ready bits taken from the final E[s].
    st.source[k].rdy_head := n.source[k].valid[slot_of(e)] &
                             (SETTLED_READY = 0 | !n.source[k].settling);
    st.source[k].rdy_next := n.source[k].valid[slot_of((e + 1) % SEQ_SPACE)];
  end;

  -- Bank mask
  for k : bank_t do
    pending := n.queue[k].count;
    if !read_bank[k] & pending > 0 then
      pending := pending - 1;
    end;
    if n.decide.valid & (n.queue[k].count > 0 | read_bank[k]) then
      if bank_of(n.decide.seq) = k then
        pending := pending + 1;
      end;
    end;
    if n.ingress.valid then
      if bank_of(n.ingress.seq) = k then
        pending := pending + 1;
      end;
    end;
    mask[k] := BANK_MASK = 1 & pending > WQ_DEPTH;
  end;

  -- Cycle 4 arbitration
  granted := false;
  for k : source_t do
    if n.grant.valid & n.grant.source = k then
      ready[k] := n.source[k].rdy_next;
    else
      ready[k] := n.source[k].rdy_head;
    end;
    eligible[k] := ready[k] & credit = 1 & !n.source[k].settling &
                   !mask[bank_of(n.source[k].expected)];
  end;
  if eligible[n.favoured] then
    granted := true;
    winner := n.favoured;
  else
    for k : source_t do
      if eligible[k] then
        granted := true;
        winner := k;
      end;
    end;
  end;
  if granted then
    head := n.source[winner].expected;
    assert n.source[winner].valid[slot_of(head)] "grant of an empty head";
    assert n.source[winner].memory[slot_of(head)] = head "head slot holds another cell";
    assert st.source[winner].held[head] "cell released twice";
    st.source[winner].held[head] := false;
    st.source[winner].expected := (head + 1) % SEQ_SPACE;
    st.source[winner].valid[slot_of(head)] := false;
    st.source[winner].occupancy := st.source[winner].occupancy - 1;
    st.grant.valid := true;
    st.grant.source := winner;
    st.grant.slot := slot_of(head);
    st.grant.seq := head;
    for k : source_t do
      if k != winner then
        st.favoured := k;
      end;
    end;
  else
    undefine st.grant;
    st.grant.valid := false;
  end;

  -- Ready head with credit must be granted
  for k : source_t do
    if ready[k] & credit = 1 & !n.source[k].settling & !(granted & winner = k) then
      assert n.source[k].waiting < WAIT_BOUND "ready head not granted";
      st.source[k].waiting := n.source[k].waiting + 1;
    else
      st.source[k].waiting := 0;
    end;
  end;

  -- Head timer and skip
  for k : source_t do
    e := n.source[k].expected;
    later := false;
    for i : slot_t do
      if n.source[k].valid[i] then
        later := true;
      end;
    end;
    hold := TIMER_HOLD = 1 & queued(n, k, e);
    if TIMER_HOLD = 1 & n.ingress.valid then
      if n.ingress.source = k & n.ingress.seq = e then
        hold := true;
      end;
    end;
    if TIMER_HOLD = 1 & n.decide.valid then
      if n.decide.source = k & n.decide.seq = e then
        hold := true;
      end;
    end;
    if n.source[k].synchronized & later & !n.source[k].valid[slot_of(e)] & !hold & tick = 1 then
      assert !(granted & winner = k) "skip and grant together";
      st.source[k].expected := (e + 1) % SEQ_SPACE;
    end;
  end;
end;

ruleset credit : 0..1; tick : 0..1 do
  rule "idle cycle"
    true
  ==>
    clock(0, st.favoured, 0, credit, tick);
  end;

  ruleset cell_source : source_t; offset : offset_t do
    rule "cell cycle"
      true
    ==>
      clock(1, cell_source, offset, credit, tick);
    end;
  end;
end;

-- Properties on every state

invariant "accepted cell held exactly once"
  forall s : source_t do
    forall q : seq_t do
      st.source[s].held[q] ? copies(st, s, q) = 1 : copies(st, s, q) = 0
    end
  end;

invariant "valid slot inside the window"
  forall s : source_t do
    forall i : slot_t do
      st.source[s].valid[i] ->
        (distance(st.source[s].memory[i], st.source[s].expected) < WINDOW &
         slot_of(st.source[s].memory[i]) = i)
    end
  end;

invariant "occupancy counts held cells"
  forall s : source_t do
    st.source[s].occupancy = held_count(st, s)
  end;
