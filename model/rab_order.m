-- Ordering rules of rab with writes as messages that land in any order

const
  SOURCES : 2;
  WINDOW : 4;
  SEQ_SPACE : 8;
  IN_FLIGHT : 2;

  -- Guards against the head skip race. Both are 1 in the design; the fault
  -- runs clear them to show that the properties catch their loss.
  TIMER_HOLD : 1;
  LATE_CHECK : 1;

  -- A settling cell may lower E[s] only while every held cell stays inside
  -- the window seen from the new E[s]. The fault run clears this bound.
  SETTLE_BOUND : 1;

type
  source_t : scalarset(SOURCES);
  seq_t : 0..SEQ_SPACE-1;
  slot_t : 0..WINDOW-1;
  offset_t : 0..2 * WINDOW - 1;
  flight_t : 0..IN_FLIGHT-1;
  drops_t : 0..WINDOW-1;

  write_t : record
    valid : boolean;
    source : source_t;
    seq : seq_t;
  end;

  source_state_t : record
    expected : seq_t;
    synchronized : boolean;
    settling : boolean;
    drops : drops_t;
    valid : array [slot_t] of boolean;
    memory : array [slot_t] of seq_t;
    -- checker state
    held : array [seq_t] of boolean;
  end;

var
  source : array [source_t] of source_state_t;
  flight : array [flight_t] of write_t;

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

function occupied(s : source_t) : boolean;
begin
  return exists q : seq_t do source[s].held[q] end;
end;

-- Highest offset from E[s] of a held cell, 0 with none held
function highest(s : source_t) : seq_t;
var h : seq_t;
begin
  h := 0;
  for q : seq_t do
    if source[s].held[q] & distance(q, source[s].expected) > h then
      h := distance(q, source[s].expected);
    end;
  end;
  return h;
end;

function in_flight(s : source_t; q : seq_t) : boolean;
begin
  return exists f : flight_t do
    flight[f].valid & flight[f].source = s & flight[f].seq = q
  end;
end;

function copies(s : source_t; q : seq_t) : 0..IN_FLIGHT + 1;
var c : 0..IN_FLIGHT + 1;
begin
  c := 0;
  for f : flight_t do
    if flight[f].valid then
      if flight[f].source = s & flight[f].seq = q then
        c := c + 1;
      end;
    end;
  end;
  if source[s].valid[slot_of(q)] then
    if source[s].memory[slot_of(q)] = q then
      c := c + 1;
    end;
  end;
  return c;
end;

procedure core_reset();
begin
  undefine source;
  undefine flight;
  for s : source_t do
    source[s].expected := 0;
    source[s].synchronized := false;
    source[s].settling := false;
    source[s].drops := 0;
    for i : slot_t do
      source[s].valid[i] := false;
    end;
    for q : seq_t do
      source[s].held[q] := false;
    end;
  end;
  for f : flight_t do
    flight[f].valid := false;
  end;
end;

startstate "core reset"
  core_reset();
end;

rule "core reset"
  true
==>
  core_reset();
end;

-- Ingress decision

ruleset s : source_t; offset : offset_t do
  rule "cell arrives"
    exists f : flight_t do !flight[f].valid end
  ==>
  var
    q : seq_t;
    d : seq_t;
    accept : boolean;
    placed : boolean;
  begin
    q := (source[s].expected + offset + SEQ_SPACE - (WINDOW - 1)) % SEQ_SPACE;
    d := distance(source[s].expected, q);
    if !source[s].synchronized then
      accept := true;
      source[s].expected := q;
      source[s].synchronized := true;
      source[s].settling := true;
    elsif source[s].settling & d >= 1 & d <= WINDOW - 1 &
          (SETTLE_BOUND = 0 | d + highest(s) <= WINDOW - 1) then
      accept := true;
      source[s].expected := q;
    elsif distance(q, source[s].expected) >= WINDOW then
      accept := false;
      if !occupied(s) then
        -- The drop that fills the count unsynchronizes the source at once.
        if source[s].drops = WINDOW - 1 then
          source[s].drops := 0;
          source[s].synchronized := false;
        else
          source[s].drops := source[s].drops + 1;
        end;
      end;
    else
      accept := !source[s].valid[slot_of(q)] & !in_flight(s, q);
    end;
    if accept then
      source[s].drops := 0;
      assert !source[s].held[q] "second copy of a cell accepted";
      source[s].held[q] := true;
      placed := false;
      for f : flight_t do
        if !flight[f].valid & !placed then
          flight[f].valid := true;
          flight[f].source := s;
          flight[f].seq := q;
          placed := true;
        end;
      end;
    end;
  end;
end;

-- Memory write, in any order

ruleset f : flight_t do
  rule "write lands"
    flight[f].valid
  ==>
  var
    s : source_t;
    q : seq_t;
  begin
    s := flight[f].source;
    q := flight[f].seq;
    undefine flight[f];
    flight[f].valid := false;
    assert !source[s].valid[slot_of(q)] "write into a valid slot";
    if LATE_CHECK = 0 | distance(q, source[s].expected) < WINDOW then
      source[s].valid[slot_of(q)] := true;
      source[s].memory[slot_of(q)] := q;
    else
      source[s].held[q] := false;
    end;
  end;
end;

-- Settling, release and skip

ruleset s : source_t do
  rule "settling ends"
    source[s].settling
  ==>
    source[s].settling := false;
  end;

  rule "head leaves"
    source[s].synchronized & !source[s].settling &
    source[s].valid[slot_of(source[s].expected)]
  ==>
  var
    e : seq_t;
  begin
    e := source[s].expected;
    assert source[s].memory[slot_of(e)] = e "head slot holds another cell";
    assert source[s].held[e] "cell released twice";
    source[s].held[e] := false;
    source[s].valid[slot_of(e)] := false;
    undefine source[s].memory[slot_of(e)];
    source[s].expected := (e + 1) % SEQ_SPACE;
  end;

  rule "head skipped"
    source[s].synchronized &
    !source[s].valid[slot_of(source[s].expected)] &
    (exists i : slot_t do source[s].valid[i] end) &
    (TIMER_HOLD = 0 | !in_flight(s, source[s].expected))
  ==>
    source[s].expected := (source[s].expected + 1) % SEQ_SPACE;
  end;
end;

-- Properties

invariant "accepted cell held exactly once"
  forall s : source_t do
    forall q : seq_t do
      source[s].held[q] ? copies(s, q) = 1 : copies(s, q) = 0
    end
  end;

invariant "valid slot inside the window"
  forall s : source_t do
    forall i : slot_t do
      source[s].valid[i] ->
        (distance(source[s].memory[i], source[s].expected) < WINDOW &
         slot_of(source[s].memory[i]) = i)
    end
  end;

liveness "every held cell can leave"
  forall s : source_t do
    forall q : seq_t do
      !source[s].held[q]
    end
  end;
