-- Seginus-dma failover messages

const
  SLOTS : 2;
  SEQS : 4;
  EPOCHS : 4;
  DEPTH : 2;
  LINK_EVENTS : 3;
  GENERATIONS : 2;
  RESETS : 1;

  -- deliberate breakages, all false in the intended design
  EDGE_FAILOVER : false;
  UNSIGNED_WATERMARK : false;
  BYPASS_READER : false;
  RECLAIM_PASSES_READER : false;
  NO_GENERATION : false;

type
  Seq : 0..SEQS-1;
  Offset : 0..SEQS-1;
  Epoch : 0..EPOCHS-1;
  Generation : 0..GENERATIONS-1;
  Count : 0..DEPTH;
  Path : enum { PRIMARY, ALTERNATE };
  State : enum { FREE, ISSUED, CONFIRMED };
  Kind : enum { CONFIRM, FLUSH };

  Slot : record
    state : State;
    data : Seq;
    delivered : boolean;
  end;

  Line : record
    seq : Seq;
    epoch : Epoch;
    generation : Generation;
    data : Seq;
  end;

  Ack : record
    kind : Kind;
    seq : Seq;
    pair : boolean;
    epoch : Epoch;
    generation : Generation;
  end;

  LineQueue : record
    count : Count;
    entry : array [0..DEPTH-1] of Line;
  end;

  AckQueue : record
    count : Count;
    entry : array [0..DEPTH-1] of Ack;
  end;

  Destination : record
    last : Seq;
    epoch : Epoch;
    generation : Generation;
  end;

var
  next : Seq;
  oldest : Seq;
  watermark : Seq;
  epoch : Epoch;
  path : Path;
  reader : Seq;
  returnPending : boolean;
  slot : array [0..SLOTS-1] of Slot;
  generation : Generation;
  resets : 0..RESETS;

  linkUp : boolean;
  linkFell : boolean;
  linkEvents : 0..LINK_EVENTS;

  primaryLines : LineQueue;
  alternateLines : LineQueue;
  primaryAcks : AckQueue;
  alternateAcks : AckQueue;
  primaryEnd : Destination;
  alternateEnd : Destination;

-- sequence arithmetic
function Distance(first : Seq; last : Seq) : Offset;
begin
  return (last + SEQS - first) % SEQS;
end;

function Outstanding() : Offset;
begin
  return Distance(oldest, next);
end;

function InRange(s : Seq) : boolean;
begin
  return Distance(oldest, s) < Outstanding();
end;

function Covered(s : Seq) : boolean;
begin
  if UNSIGNED_WATERMARK then
    return s < watermark;
  end;
  return Distance(oldest, s) < Distance(oldest, watermark);
end;

function Needed(s : Seq) : boolean;
begin
  return slot[s % SLOTS].state = ISSUED & !Covered(s);
end;

-- queue helpers
procedure PushLine(var q : LineQueue; s : Seq; e : Epoch; d : Seq);
begin
  assert q.count < DEPTH "line queue overflow";
  q.entry[q.count].seq := s;
  q.entry[q.count].epoch := e;
  q.entry[q.count].generation := generation;
  q.entry[q.count].data := d;
  q.count := q.count + 1;
end;

procedure PopLine(var q : LineQueue);
begin
  for i : 0..DEPTH-2 do
    q.entry[i] := q.entry[i+1];
  end;
  undefine q.entry[DEPTH-1];
  q.count := q.count - 1;
end;

procedure PushAck(var q : AckQueue; k : Kind; s : Seq; p : boolean; l : Line);
begin
  assert q.count < DEPTH "acknowledgment queue overflow";
  q.entry[q.count].kind := k;
  q.entry[q.count].seq := s;
  q.entry[q.count].pair := p;
  q.entry[q.count].epoch := l.epoch;
  q.entry[q.count].generation := l.generation;
  q.count := q.count + 1;
end;

procedure PopAck(var q : AckQueue);
begin
  for i : 0..DEPTH-2 do
    q.entry[i] := q.entry[i+1];
  end;
  undefine q.entry[DEPTH-1];
  q.count := q.count - 1;
end;

-- destination side
-- Mark the write delivered only while its slot still holds it, so a late
-- copy of a released write, or of a write from before a core reset, never
-- counts for its successor.
procedure Deliver(l : Line);
var index : 0..SLOTS-1;
begin
  assert l.data = l.seq "line carries the data of another sequence";
  index := l.seq % SLOTS;
  if l.generation = generation & slot[index].state != FREE & slot[index].data = l.seq then
    slot[index].delivered := true;
  end;
end;

procedure Receive(var d : Destination; l : Line);
begin
  if !isundefined(d.epoch) & d.epoch = l.epoch & d.generation = l.generation then
    assert Distance(d.last, l.seq) >= 1 & Distance(d.last, l.seq) <= SLOTS
      "line out of sequence order within its epoch";
  end;
  d.last := l.seq;
  d.epoch := l.epoch;
  d.generation := l.generation;
  Deliver(l);
end;

-- The destination flushes only what it holds.
function HeldUpTo(s : Seq) : boolean;
begin
  for i : 0..SLOTS-1 do
    if Distance(oldest, (oldest + i) % SEQS) < Distance(oldest, s)
       & Distance(oldest, (oldest + i) % SEQS) < Outstanding() then
      if !slot[(oldest + i) % SLOTS].delivered then
        return false;
      end;
    end;
  end;
  return true;
end;

-- A line from before a core reset may be flushed freely, because the writes
-- that it followed are gone from the engine.
procedure Answer(var q : AckQueue; l : Line; choice : 0..3; previous : boolean);
begin
  switch choice
  case 0:
    PushAck(q, CONFIRM, l.seq, false, l);
  case 1:
    if previous then
      PushAck(q, CONFIRM, (l.seq + SEQS - 1) % SEQS, true, l);
    end;
  case 2:
    if l.generation != generation | (InRange(l.seq) & HeldUpTo((l.seq + 1) % SEQS)) then
      PushAck(q, FLUSH, (l.seq + 1) % SEQS, false, l);
    end;
  case 3:
  end;
end;

-- engine side
procedure Confirm(s : Seq);
var index : 0..SLOTS-1;
begin
  index := s % SLOTS;
  if InRange(s) & slot[index].state = ISSUED then
    assert slot[index].delivered "confirm taken for a write never delivered";
    slot[index].state := CONFIRMED;
  end;
end;

procedure TakeAck(a : Ack; stream : Path);
var taken : boolean;
begin
  cover "acknowledgment from before the reset names a new write"
    a.generation != generation & stream = path & a.epoch = epoch & InRange(a.seq);
  if stream != path | a.epoch != epoch
     | (!NO_GENERATION & a.generation != generation) then
    return;
  end;

  if a.kind = CONFIRM then
    taken := InRange(a.seq) | (a.pair & InRange((a.seq + 1) % SEQS));
    if taken then
      Confirm(a.seq);
      if a.pair then
        Confirm((a.seq + 1) % SEQS);
      end;
    end;
  else
    if Distance(oldest, a.seq) <= Outstanding()
       & Distance(oldest, a.seq) > Distance(oldest, watermark) then
      watermark := a.seq;
    end;
  end;
end;

startstate
begin
  next := 0;
  oldest := 0;
  watermark := 0;
  epoch := 0;
  path := PRIMARY;
  undefine reader;
  returnPending := false;
  for i : 0..SLOTS-1 do
    slot[i].state := FREE;
    undefine slot[i].data;
    undefine slot[i].delivered;
  end;
  generation := 0;
  resets := 0;
  linkUp := true;
  linkFell := false;
  linkEvents := 0;
  primaryLines.count := 0;
  undefine primaryLines.entry;
  alternateLines.count := 0;
  undefine alternateLines.entry;
  primaryAcks.count := 0;
  undefine primaryAcks.entry;
  alternateAcks.count := 0;
  undefine alternateAcks.entry;
  undefine primaryEnd;
  undefine alternateEnd;
end;

-- ingress
rule "issue"
  Outstanding() < SLOTS
  & (path = ALTERNATE | primaryLines.count < DEPTH)
  & (path = PRIMARY | !BYPASS_READER | alternateLines.count < DEPTH)
==>
var index : 0..SLOTS-1;
begin
  index := next % SLOTS;
  assert slot[index].state = FREE "slot taken by two writes";
  slot[index].state := ISSUED;
  slot[index].data := next;
  slot[index].delivered := false;
  if path = PRIMARY then
    PushLine(primaryLines, next, epoch, next);
  elsif BYPASS_READER then
    PushLine(alternateLines, next, epoch, next);
  end;
  next := (next + 1) % SEQS;
end;

-- primary link
ruleset choice : 0..3 do
  rule "primary line arrives"
    linkUp & primaryLines.count > 0 & primaryAcks.count < DEPTH
  ==>
  var l : Line;
      previous : boolean;
  begin
    l := primaryLines.entry[0];
    PopLine(primaryLines);
    previous := !isundefined(primaryEnd.epoch) & primaryEnd.epoch = l.epoch
                & primaryEnd.generation = l.generation
                & Distance(primaryEnd.last, l.seq) = 1;
    Receive(primaryEnd, l);
    Answer(primaryAcks, l, choice, previous);
  end;
end;

rule "primary line lost"
  !linkUp & primaryLines.count > 0
==>
begin
  PopLine(primaryLines);
end;

rule "primary acknowledgment lost"
  !linkUp & primaryAcks.count > 0
==>
begin
  PopAck(primaryAcks);
end;

rule "primary acknowledgment arrives"
  primaryAcks.count > 0
==>
begin
  TakeAck(primaryAcks.entry[0], PRIMARY);
  PopAck(primaryAcks);
end;

-- A destination may acknowledge its last line again at any time, so that a
-- line left unanswered at arrival is answered eventually.
ruleset choice : 0..2 do
  rule "primary destination answers again"
    linkUp & !isundefined(primaryEnd.epoch) & primaryAcks.count = 0
  ==>
  var l : Line;
  begin
    l.seq := primaryEnd.last;
    l.epoch := primaryEnd.epoch;
    l.generation := primaryEnd.generation;
    l.data := primaryEnd.last;
    Answer(primaryAcks, l, choice, false);
  end;

  rule "alternate destination answers again"
    !isundefined(alternateEnd.epoch) & alternateAcks.count = 0
  ==>
  var l : Line;
  begin
    l.seq := alternateEnd.last;
    l.epoch := alternateEnd.epoch;
    l.generation := alternateEnd.generation;
    l.data := alternateEnd.last;
    Answer(alternateAcks, l, choice, false);
  end;
end;

-- alternate link, never fails
ruleset choice : 0..3 do
  rule "alternate line arrives"
    alternateLines.count > 0 & alternateAcks.count < DEPTH
  ==>
  var l : Line;
      previous : boolean;
  begin
    l := alternateLines.entry[0];
    PopLine(alternateLines);
    previous := !isundefined(alternateEnd.epoch) & alternateEnd.epoch = l.epoch
                & alternateEnd.generation = l.generation
                & Distance(alternateEnd.last, l.seq) = 1;
    Receive(alternateEnd, l);
    Answer(alternateAcks, l, choice, previous);
  end;
end;

rule "alternate acknowledgment arrives"
  alternateAcks.count > 0
==>
begin
  TakeAck(alternateAcks.entry[0], ALTERNATE);
  PopAck(alternateAcks);
end;

-- link state
-- The link may come back only once the engine has seen it low, because
-- link_up is sampled at every edge.
rule "link falls"
  linkUp & linkEvents < LINK_EVENTS
==>
begin
  linkUp := false;
  linkFell := true;
  linkEvents := linkEvents + 1;
end;

rule "link rises"
  !linkUp & linkEvents < LINK_EVENTS
  & (EDGE_FAILOVER ? !linkFell : path = ALTERNATE)
==>
begin
  linkUp := true;
  linkEvents := linkEvents + 1;
end;

-- failover
rule "failover"
  path = PRIMARY & (EDGE_FAILOVER ? linkFell : !linkUp)
==>
begin
  path := ALTERNATE;
  epoch := (epoch + 1) % EPOCHS;
  reader := oldest;
  linkFell := false;
end;

rule "falling edge while on alternate path"
  EDGE_FAILOVER & linkFell & path = ALTERNATE
==>
begin
  linkFell := false;
end;

-- return to primary
rule "return requested"
  path = ALTERNATE & !returnPending
==>
begin
  returnPending := true;
end;

rule "return takes effect"
  returnPending & path = ALTERNATE & (linkUp | EDGE_FAILOVER) & Outstanding() = 0
==>
begin
  path := PRIMARY;
  epoch := (epoch + 1) % EPOCHS;
  undefine reader;
  returnPending := false;
end;

-- alternate reader
rule "reader sends"
  path = ALTERNATE & reader != next & alternateLines.count < DEPTH & Needed(reader)
==>
begin
  PushLine(alternateLines, reader, epoch, slot[reader % SLOTS].data);
  reader := (reader + 1) % SEQS;
end;

rule "reader skips"
  path = ALTERNATE & reader != next & !Needed(reader)
==>
begin
  reader := (reader + 1) % SEQS;
end;

-- release from the oldest
rule "release"
  Outstanding() > 0
  & (slot[oldest % SLOTS].state = CONFIRMED | Covered(oldest))
  & (path = PRIMARY | RECLAIM_PASSES_READER | Distance(oldest, reader) > 0)
==>
var index : 0..SLOTS-1;
begin
  index := oldest % SLOTS;
  assert slot[index].delivered "write released without reaching a destination";
  slot[index].state := FREE;
  undefine slot[index].data;
  undefine slot[index].delivered;
  if !UNSIGNED_WATERMARK & watermark = oldest then
    watermark := (oldest + 1) % SEQS;
  end;
  oldest := (oldest + 1) % SEQS;
end;

-- core reset
-- Reset the engine alone. Lines not yet delivered are lost, and the
-- acknowledgments in flight and the last answers of both destinations remain.
-- The link keeps its state from here on, to bound the run time.
rule "core reset"
  resets < RESETS
==>
begin
  resets := resets + 1;
  linkEvents := LINK_EVENTS;
  primaryLines.count := 0;
  undefine primaryLines.entry;
  alternateLines.count := 0;
  undefine alternateLines.entry;
  generation := (generation + 1) % GENERATIONS;
  next := 0;
  oldest := 0;
  watermark := 0;
  epoch := 0;
  path := PRIMARY;
  undefine reader;
  returnPending := false;
  for i : 0..SLOTS-1 do
    slot[i].state := FREE;
    undefine slot[i].data;
    undefine slot[i].delivered;
  end;
  linkFell := false;
end;

-- properties
invariant "watermark inside the outstanding range"
  UNSIGNED_WATERMARK
  | Distance(oldest, watermark) <= Outstanding();

invariant "reader inside the outstanding range"
  path = PRIMARY | RECLAIM_PASSES_READER
  | Distance(oldest, reader) <= Outstanding();

invariant "nothing leaves on the primary egress after failover"
  forall i : 0..DEPTH-1 do
    i >= primaryLines.count | path = PRIMARY | primaryLines.entry[i].epoch != epoch
    | primaryLines.entry[i].generation != generation
  end;

liveness "every write is released"
  Outstanding() = 0;
