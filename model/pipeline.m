-- Seginus-dma tracker pipeline

const
  WINDOWS : 1;
  SLOTS : 2;
  SEQS : 4;
  EPOCHS : 4;
  LINES : 2;

  -- deliberate breakages, all false in the intended design
  NO_RECOMPARE : false;
  RECLAIM_PASSES_READER : false;
  RECLAIM_TWICE : false;
  NO_FREE_EXCLUDE : false;
  WRITE_IGNORES_READER : false;
  STALL_ON_EMPTY_PICK : false;
  KEEP_FAILOVER_CANDIDATE : false;
  LOOKAHEAD_FULL : false;
  CONFIRM_OVER_ISSUE : false;

type
  Window : 0..WINDOWS-1;
  SlotIndex : 0..SLOTS-1;
  Seq : 0..SEQS-1;
  Offset : 0..SEQS-1;
  Epoch : 0..EPOCHS-1;
  Bank : 0..1;
  LineIndex : 0..LINES-1;
  Path : enum { PRIMARY, ALTERNATE };
  State : enum { FREE, ISSUED, CONFIRMED, FLUSHED };
  Kind : enum { CONFIRM, FLUSH };

  Slot : record
    state : State;
    bank : Bank;
    line : LineIndex;
    snapshot : boolean;
    seq : Seq;
  end;

  Tracker : record
    next : Seq;
    oldest : Seq;
    watermark : Seq;
    epoch : Epoch;
    path : Path;
    linkQ : boolean;
    rp : Seq;
    rq : Seq;
    slot : array [SlotIndex] of Slot;
  end;

  AckSample : record
    valid : boolean;
    window : Window;
    kind : Kind;
    seq : Seq;
    epoch : Epoch;
  end;

  AckDecoded : record
    valid : boolean;
    window : Window;
    kind : Kind;
    mask : array [SlotIndex] of boolean;
    seq : Seq;
    epoch : Epoch;
  end;

  Candidate : record
    valid : boolean;
    seq : Seq;
    bank : Bank;
    line : LineIndex;
  end;

  FreeMap : record
    free : array [LineIndex] of boolean;
    first : LineIndex;
    second : LineIndex;
    prefetch : LineIndex;
    lastPick : LineIndex;
    returned : LineIndex;
  end;

  Need : array [0..SLOTS-1] of boolean;

  Pick : record
    valid : boolean;
    need : Need;
    base : Seq;
    limit : Seq;
  end;

  Read : record
    valid : boolean;
    bank : Bank;
    line : LineIndex;
    seq : Seq;
  end;

  Write : record
    valid : boolean;
    bank : Bank;
    line : LineIndex;
    window : Window;
    seq : Seq;
  end;

  Content : record
    window : Window;
    seq : Seq;
  end;

  Machine : record
    tracker : array [Window] of Tracker;
    sample : array [Path] of AckSample;
    decoded : array [Path] of AckDecoded;
    candidate : array [Window] of Candidate;
    turn : array [Bank] of Window;
    map : array [Bank] of FreeMap;
    snapshot : Pick;
    level : Pick;
    picked : Pick;
    read : Read;
    sramRead : Read;
    sramWrite : Write;
    sram : array [Bank] of array [LineIndex] of Content;
    lastRead : Seq;
    fallen : boolean;
  end;

var
  m : Machine;

-- sequence arithmetic
function Distance(first : Seq; last : Seq) : Offset;
begin
  return (last + SEQS - first) % SEQS;
end;

function Outstanding(t : Tracker) : Offset;
begin
  return Distance(t.oldest, t.next);
end;

function InRange(t : Tracker; s : Seq) : boolean;
begin
  return Distance(t.oldest, s) < Outstanding(t);
end;

function Covered(t : Tracker; s : Seq) : boolean;
begin
  return Distance(t.oldest, s) < Distance(t.oldest, t.watermark);
end;

function Reclaimable(t : Tracker; s : Seq) : boolean;
var state : State;
begin
  state := t.slot[s % SLOTS].state;
  return state = CONFIRMED | state = FLUSHED | (state = ISSUED & Covered(t, s));
end;

-- free map helpers
function FreeCount(f : FreeMap) : 0..LINES+1;
var n : 0..LINES+1;
begin
  n := 0;
  for l : LineIndex do
    if f.free[l] then
      n := n + 1;
    end;
  end;
  if !isundefined(f.prefetch) then
    n := n + 1;
  end;
  return n;
end;

-- Lines that a slot of any window holds
function Holders(p : Machine; b : Bank; l : LineIndex) : 0..WINDOWS*SLOTS;
var n : 0..WINDOWS*SLOTS;
begin
  n := 0;
  for w : Window do
    for i : SlotIndex do
      if p.tracker[w].slot[i].state != FREE
         & p.tracker[w].slot[i].bank = b & p.tracker[w].slot[i].line = l then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

startstate
begin
  undefine m;
  for w : Window do
    m.tracker[w].next := 0;
    m.tracker[w].oldest := 0;
    m.tracker[w].watermark := 0;
    m.tracker[w].epoch := 0;
    m.tracker[w].path := PRIMARY;
    m.tracker[w].linkQ := true;
    for i : SlotIndex do
      m.tracker[w].slot[i].state := FREE;
    end;
    m.candidate[w].valid := false;
  end;
  for s : Path do
    m.sample[s].valid := false;
    m.decoded[s].valid := false;
  end;
  for b : Bank do
    m.turn[b] := 0;
    for l : LineIndex do
      m.map[b].free[l] := true;
    end;
  end;
  m.snapshot.valid := false;
  m.level.valid := false;
  m.picked.valid := false;
  m.read.valid := false;
  m.sramRead.valid := false;
  m.sramWrite.valid := false;
  m.fallen := false;
end;

-- One rising edge of clk. Every register takes its next value from p, the
-- state before the edge, so the rule is one cycle of the RTL.
ruleset issueSel : 0..WINDOWS;
        primarySel : 0..WINDOWS*(SLOTS+1);
        alternateSel : 0..SLOTS+1;
        fall : boolean do
rule "clock"
  (!fall | !m.fallen)
  & (alternateSel = 0 | m.tracker[0].path = ALTERNATE)
  & (primarySel = 0 | primarySel > SLOTS + 1 | m.tracker[0].path = PRIMARY)
  & (primarySel <= SLOTS + 2)
==>
var
  p : Machine;
  t : Tracker;
  w : Window;
  u : Window;
  s : Seq;
  b : Bank;
  full : boolean;
  fire : boolean;
  handed : boolean;
  issueBank : Bank;
  grant : array [Window] of boolean;
  take : boolean;
  found : boolean;
  choice : 0..WINDOWS*(SLOTS+1);
begin
  p := m;

  -- SRAM edge: the read and write loaded one edge earlier
  if p.sramRead.valid & p.sramWrite.valid then
    assert p.sramRead.bank != p.sramWrite.bank "read and write meet in one bank";
  end;
  if p.sramRead.valid then
    assert !isundefined(p.sram[p.sramRead.bank][p.sramRead.line].seq)
           & p.sram[p.sramRead.bank][p.sramRead.line].window = 0
           & p.sram[p.sramRead.bank][p.sramRead.line].seq = p.sramRead.seq
      "replayed line holds another write";
  end;
  if p.sramWrite.valid then
    m.sram[p.sramWrite.bank][p.sramWrite.line].window := p.sramWrite.window;
    m.sram[p.sramWrite.bank][p.sramWrite.line].seq := p.sramWrite.seq;
  end;
  m.sramRead := p.read;
  if !p.read.valid then
    undefine m.sramRead;
    m.sramRead.valid := false;
  end;

  -- reclaim: per bank arbiter over the registered candidates
  for v : Window do
    grant[v] := false;
  end;
  for bank : Bank do
    found := false;
    for k : Window do
      u := (p.turn[bank] + k) % WINDOWS;
      if !found & p.candidate[u].valid & p.candidate[u].bank = bank then
        found := true;
        grant[u] := true;
        m.turn[bank] := (u + 1) % WINDOWS;
        m.map[bank].returned := p.candidate[u].line;
      end;
    end;
    if !found then
      undefine m.map[bank].returned;
    end;
  end;

  -- issue: bank binding from the registered reader bank
  fire := false;
  if issueSel < WINDOWS then
    w := issueSel;
    t := p.tracker[w];
    if p.read.valid & !WRITE_IGNORES_READER then
      issueBank := 1 - p.read.bank;
    elsif FreeCount(p.map[1]) > FreeCount(p.map[0]) then
      issueBank := 1;
    else
      issueBank := 0;
    end;
    full := Outstanding(t) = SLOTS & !(LOOKAHEAD_FULL & grant[w]);
    fire := !full & !isundefined(p.map[issueBank].prefetch);
  end;
  undefine m.sramWrite;
  m.sramWrite.valid := false;
  if fire then
    s := p.tracker[w].next;
    assert p.tracker[w].slot[s % SLOTS].state = FREE
           | (LOOKAHEAD_FULL & grant[w] & p.candidate[w].seq % SLOTS = s % SLOTS)
      "slot taken by two writes";
    assert Holders(p, issueBank, p.map[issueBank].prefetch) = 0 "line bound to two writes";
    m.tracker[w].slot[s % SLOTS].state := ISSUED;
    m.tracker[w].slot[s % SLOTS].bank := issueBank;
    m.tracker[w].slot[s % SLOTS].line := p.map[issueBank].prefetch;
    m.tracker[w].slot[s % SLOTS].snapshot := false;
    m.tracker[w].slot[s % SLOTS].seq := s;
    m.tracker[w].next := (s + 1) % SEQS;
    m.sramWrite.valid := true;
    m.sramWrite.bank := issueBank;
    m.sramWrite.line := p.map[issueBank].prefetch;
    m.sramWrite.window := w;
    m.sramWrite.seq := s;
  end;

  -- watermark cover from the registered watermark, ahead of the confirms
  for v : Window do
    t := p.tracker[v];
    for i : SlotIndex do
      s := (t.oldest + i) % SEQS;
      if i < Outstanding(t) & t.slot[s % SLOTS].state = ISSUED & Covered(t, s) then
        m.tracker[v].slot[s % SLOTS].state := FLUSHED;
      end;
    end;
  end;

  -- acknowledgment update cycle, epoch and path compared again
  for stream : Path do
    if p.decoded[stream].valid then
      w := p.decoded[stream].window;
      t := p.tracker[w];
      take := NO_RECOMPARE | (t.epoch = p.decoded[stream].epoch & t.path = stream);
      if take & p.decoded[stream].kind = CONFIRM then
        for i : SlotIndex do
          cover "duplicate confirm meets the reissue of its slot"
            p.decoded[stream].mask[i] & !InRange(t, p.decoded[stream].seq)
            & fire & issueSel = w & t.next % SLOTS = i;
          -- Confirm only a slot that was issued before this edge and is not
          -- covered at it, so that release, issue and cover all win.
          if p.decoded[stream].mask[i] & m.tracker[w].slot[i].state = ISSUED
             & (CONFIRM_OVER_ISSUE | t.slot[i].state = ISSUED) then
            assert m.tracker[w].slot[i].seq = p.decoded[stream].seq "confirm marks another write";
            m.tracker[w].slot[i].state := CONFIRMED;
            if stream = ALTERNATE then
              m.tracker[w].slot[i].snapshot := false;
            end;
          end;
        end;
      elsif take then
        s := p.decoded[stream].seq;
        if Distance(t.oldest, s) <= Outstanding(t)
           & Distance(t.oldest, s) > Distance(t.oldest, t.watermark) then
          m.tracker[w].watermark := s;
          if stream = ALTERNATE then
            for i : SlotIndex do
              if Distance(t.oldest, (t.oldest + i) % SEQS) < Distance(t.oldest, s) then
                m.tracker[w].slot[(t.oldest + i) % SLOTS].snapshot := false;
              end;
            end;
          end;
        end;
      end;
    end;
  end;

  -- release of the granted slots, which wins over issue and confirm
  for v : Window do
    if grant[v] then
      s := p.candidate[v].seq;
      assert p.tracker[v].slot[s % SLOTS].state != FREE "slot released twice";
      assert !p.tracker[v].slot[s % SLOTS].snapshot "snapshot write reclaimed before it was sent";
      -- keep a slot that this edge's issue took over
      handed := fire & issueSel = v & p.tracker[v].next % SLOTS = s % SLOTS;
      if !handed then
        m.tracker[v].slot[s % SLOTS].state := FREE;
        undefine m.tracker[v].slot[s % SLOTS].bank;
        undefine m.tracker[v].slot[s % SLOTS].line;
        undefine m.tracker[v].slot[s % SLOTS].snapshot;
        undefine m.tracker[v].slot[s % SLOTS].seq;
      end;
      m.tracker[v].oldest := (s + 1) % SEQS;
      if v = 0 & !isundefined(p.lastRead) & p.lastRead = s then
        undefine m.lastRead;
      end;
      if Distance(p.tracker[v].oldest, m.tracker[v].watermark) <= Distance(p.tracker[v].oldest, s) then
        m.tracker[v].watermark := (s + 1) % SEQS;
      end;
    end;
  end;

  -- reclaim candidates for the next cycle, the slot after oldest when granted
  -- Drop the candidate in the failover cycle. It was checked against the
  -- primary path, and granting it would move oldest past the reader pointers
  -- just set, after which their serial compare reads them as ahead.
  for v : Window do
    t := p.tracker[v];
    undefine m.candidate[v];
    if grant[v] & !RECLAIM_TWICE then
      s := (t.oldest + 1) % SEQS;
      m.candidate[v].valid := Outstanding(t) > 1 & Reclaimable(t, s)
        & (t.path = PRIMARY | RECLAIM_PASSES_READER | Distance(t.oldest, t.rq) > 1);
    else
      s := t.oldest;
      m.candidate[v].valid := Outstanding(t) > 0 & Reclaimable(t, s)
        & (t.path = PRIMARY | RECLAIM_PASSES_READER | Distance(t.oldest, t.rq) > 0);
    end;
    m.candidate[v].valid := m.candidate[v].valid
      & (KEEP_FAILOVER_CANDIDATE | t.path = ALTERNATE | t.linkQ);
    if m.candidate[v].valid then
      m.candidate[v].seq := s;
      m.candidate[v].bank := t.slot[s % SLOTS].bank;
      m.candidate[v].line := t.slot[s % SLOTS].line;
    end;
  end;

  -- free map: return, stage 1, prefetch with exclusion
  for bank : Bank do
    if !isundefined(p.map[bank].returned) then
      assert !p.map[bank].free[p.map[bank].returned] "line returned twice";
      m.map[bank].free[p.map[bank].returned] := true;
      -- Forget the data of a returned line, so that a read which reaches a
      -- line already back in the free vector fails.
      undefine m.sram[bank][p.map[bank].returned];
    end;
    undefine m.map[bank].first;
    undefine m.map[bank].second;
    for l : LineIndex do
      if p.map[bank].free[l] then
        if isundefined(m.map[bank].first) then
          m.map[bank].first := l;
        elsif isundefined(m.map[bank].second) then
          m.map[bank].second := l;
        end;
      end;
    end;
    undefine m.map[bank].lastPick;
    if isundefined(p.map[bank].prefetch) | (fire & issueBank = bank) then
      undefine m.map[bank].prefetch;
      if !isundefined(p.map[bank].first)
         & (NO_FREE_EXCLUDE | isundefined(p.map[bank].lastPick)
            | p.map[bank].first != p.map[bank].lastPick) then
        m.map[bank].prefetch := p.map[bank].first;
      elsif !isundefined(p.map[bank].second)
         & (NO_FREE_EXCLUDE | isundefined(p.map[bank].lastPick)
            | p.map[bank].second != p.map[bank].lastPick) then
        m.map[bank].prefetch := p.map[bank].second;
      end;
      if !isundefined(m.map[bank].prefetch) then
        m.map[bank].free[m.map[bank].prefetch] := false;
        m.map[bank].lastPick := m.map[bank].prefetch;
      end;
    end;
  end;

  -- reader edge 5: line pointer of the picked slot
  undefine m.read;
  m.read.valid := false;
  if p.picked.valid & !isundefined(p.picked.base) then
    t := p.tracker[0];
    s := p.picked.base;
    m.tracker[0].rq := (s + 1) % SEQS;
    if !isundefined(p.picked.limit) then
      m.tracker[0].rq := p.picked.limit;
    else
      assert t.slot[s % SLOTS].state != FREE "picked slot freed before its read";
      assert isundefined(p.lastRead) | !InRange(t, p.lastRead) | Distance(p.lastRead, s) > 0
        "replay out of sequence order";
      m.read.valid := true;
      m.read.bank := t.slot[s % SLOTS].bank;
      m.read.line := t.slot[s % SLOTS].line;
      m.read.seq := s;
      m.lastRead := s;
      m.tracker[0].slot[s % SLOTS].snapshot := false;
    end;
  end;

  -- reader edge 4: oldest-first pick, pointer updated
  undefine m.picked;
  m.picked.valid := false;
  if p.level.valid then
    found := false;
    for k : 0..SLOTS-1 do
      if !found & p.level.need[k] then
        found := true;
        m.picked.valid := true;
        m.picked.base := (p.level.base + k) % SEQS;
        m.tracker[0].rp := (p.level.base + k + 1) % SEQS;
      end;
    end;
    if !found & !STALL_ON_EMPTY_PICK then
      m.picked.valid := true;
      m.picked.base := p.level.base;
      m.picked.limit := p.level.limit;
      m.tracker[0].rp := p.level.limit;
    end;
  end;

  -- reader edge 3: group level
  m.level := p.snapshot;

  -- reader edge 2: snapshot, at most every third cycle
  undefine m.snapshot;
  m.snapshot.valid := false;
  t := p.tracker[0];
  if t.path = ALTERNATE & !p.snapshot.valid & !p.level.valid then
    m.snapshot.valid := true;
    m.snapshot.base := t.rp;
    m.snapshot.limit := t.next;
    for k : 0..SLOTS-1 do
      s := (t.rp + k) % SEQS;
      m.snapshot.need[k] := Distance(t.rp, s) < Distance(t.rp, t.next)
        & t.slot[s % SLOTS].state = ISSUED & !Covered(t, s);
    end;
  end;

  -- acknowledgment check and expansion (edge a+1)
  for stream : Path do
    undefine m.decoded[stream];
    m.decoded[stream].valid := false;
    if p.sample[stream].valid then
      w := p.sample[stream].window;
      t := p.tracker[w];
      s := p.sample[stream].seq;
      if t.path = stream & t.epoch = p.sample[stream].epoch then
        if p.sample[stream].kind = CONFIRM & InRange(t, s) then
          m.decoded[stream].valid := true;
          for i : SlotIndex do
            m.decoded[stream].mask[i] := i = s % SLOTS;
          end;
        elsif p.sample[stream].kind = FLUSH & Distance(t.oldest, s) <= Outstanding(t) then
          m.decoded[stream].valid := true;
        end;
      end;
      if m.decoded[stream].valid then
        m.decoded[stream].window := w;
        m.decoded[stream].kind := p.sample[stream].kind;
        m.decoded[stream].seq := s;
        m.decoded[stream].epoch := p.sample[stream].epoch;
      end;
    end;
  end;

  -- acknowledgment boundary flops (edge a)
  -- An acknowledgment confirms one outstanding sequence or flushes up to the
  -- next sequence, and carries the epoch that its stream last saw. Window 0
  -- gets primary acknowledgments only until the failover edge and alternate
  -- ones only after it, because later ones die in the check stage anyway.
  -- Window 1 only loads the banks and the arbiters, so it gets confirms of
  -- its oldest write and nothing else.
  for stream : Path do
    undefine m.sample[stream];
    m.sample[stream].valid := false;
    choice := stream = PRIMARY ? primarySel : alternateSel;
    if choice > 0 then
      choice := choice - 1;
      w := stream = PRIMARY ? choice / (SLOTS+1) : 0;
      choice := choice % (SLOTS+1);
      t := p.tracker[w];
      m.sample[stream].valid := true;
      m.sample[stream].window := w;
      m.sample[stream].epoch := stream = PRIMARY ? 0 : 1;
      if choice < SLOTS then
        m.sample[stream].kind := CONFIRM;
        m.sample[stream].seq := (t.oldest + choice) % SEQS;
      else
        m.sample[stream].kind := FLUSH;
        m.sample[stream].seq := t.next;
      end;
    end;
  end;

  -- failover from the registered link level, snapshot marks after the update
  t := p.tracker[0];
  if !t.linkQ & t.path = PRIMARY then
    m.tracker[0].path := ALTERNATE;
    m.tracker[0].epoch := (t.epoch + 1) % EPOCHS;
    m.tracker[0].rp := m.tracker[0].oldest;
    m.tracker[0].rq := m.tracker[0].oldest;
    undefine m.lastRead;
    for i : SlotIndex do
      s := (m.tracker[0].oldest + (i + SLOTS - m.tracker[0].oldest % SLOTS) % SLOTS) % SEQS;
      if m.tracker[0].slot[i].state != FREE then
        m.tracker[0].slot[i].snapshot := m.tracker[0].slot[i].state = ISSUED
          & !Covered(m.tracker[0], s);
      end;
    end;
  end;

  -- link boundary flop, window 0 falls once and stays down
  if fall then
    m.fallen := true;
  end;
  m.tracker[0].linkQ := !m.fallen;
end;
end;

-- properties
invariant "every line has exactly one owner"
  forall b : Bank do
    forall l : LineIndex do
      (m.map[b].free[l] ? 1 : 0)
      + (!isundefined(m.map[b].prefetch) & m.map[b].prefetch = l ? 1 : 0)
      + (!isundefined(m.map[b].returned) & m.map[b].returned = l ? 1 : 0)
      + Holders(m, b, l) = 1
    end
  end;

invariant "watermark inside the outstanding range"
  forall w : Window do
    Distance(m.tracker[w].oldest, m.tracker[w].watermark) <= Outstanding(m.tracker[w])
  end;

liveness "every write is released"
  forall w : Window do
    Outstanding(m.tracker[w]) = 0
  end;
