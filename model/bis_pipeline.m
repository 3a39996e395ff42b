-- ===========================================================================
-- bis_pipeline.m    Cycle model of issue, decide, tracker and replay
-- ===========================================================================

const
  SLICES          : 2;
  LINES_A         : 2;
  LINES_B         : 1;
  ENTRIES         : 3;
  REPLAY_DEPTH    : 2;
  RESPONSE_DEPTH  : 2;
  WRITE_DEPTH     : 2;
  INTERLOCK       : 6;
  CANDIDATE_SPARE : 2;
  DRAIN_CYCLES    : 64;

  -- Each variant target clears one of these and is expected to fail.
  FREE_ON_NEXT_STATE       : true;
  WAITERS_FALL_AT_DECISION : true;
  VICTIM_SEARCH            : true;
  HEAD_EXEMPT_FROM_SLOT    : true;

  LINES           : LINES_A + LINES_B;
  SETS            : 1 + LINES_B;
  REQUEST_CHOICES : 1 + LINES * (SLICES + 1);
  ACK_CHOICES     : 1 + ENTRIES * SLICES;

  P1_HOLD          : 0;
  P1_ISSUE_REPLAY  : 1;
  P1_ISSUE_INGRESS : 2;
  P1_PARK          : 3;

type
  Slice     : 0..SLICES-1;
  Line      : 0..LINES-1;
  Set       : 0..SETS-1;
  Entry     : 0..ENTRIES-1;
  SliceMask : array [Slice] of boolean;
  Opcode    : enum { GPU_READ, CPU_WRITE };

  Word : record
    valid   : boolean;
    tag     : Line;
    sharers : SliceMask;
  end;

  Request : record
    valid : boolean;
    op    : Opcode;
    line  : Line;
    slice : Slice;
  end;

  Lookup : record
    valid    : boolean;
    op       : Opcode;
    line     : Line;
    slice    : Slice;
    replayed : boolean;
    entry    : Entry;
    word     : Word;
  end;

  Decided : record
    valid       : boolean;
    set         : Set;
    write       : boolean;
    word        : Word;
    recall      : boolean;
    recall_line : Line;
    recall_mask : SliceMask;
    owner_cpu   : boolean;
    respond     : boolean;
  end;

  Allocation : record
    valid     : boolean;
    entry     : Entry;
    line      : Line;
    mask      : SliceMask;
    owner_cpu : boolean;
    rearm     : boolean;
  end;

  TrackerEntry : record
    busy      : boolean;
    line      : Line;
    pending   : SliceMask;
    waiters   : 0..REPLAY_DEPTH;
    owner_cpu : boolean;
  end;

  Parked : record
    entry : Entry;
    op    : Opcode;
    slice : Slice;
    line  : Line;
  end;

  Write : record
    set  : Set;
    word : Word;
    late : boolean;
  end;

  Issued : record
    valid : boolean;
    set   : Set;
  end;

  State : record
    ingress        : Request;
    replay         : array [0..REPLAY_DEPTH-1] of Parked;
    replay_count   : 0..REPLAY_DEPTH;
    tracker        : array [Entry] of TrackerEntry;
    allocation     : Allocation;
    p2             : Lookup;
    p3             : Lookup;
    p4             : Lookup;
    p5             : Decided;
    issued_5       : Issued;
    issued_6       : Issued;
    writes         : array [0..WRITE_DEPTH-1] of Write;
    write_count    : 0..WRITE_DEPTH;
    sram           : array [Set] of Word;
    directory      : array [Set] of Word;
    response_count : 0..RESPONSE_DEPTH;
    response_held  : 0..RESPONSE_DEPTH;
  end;

var
  st : State;

-- ===========================================================================
-- Helpers
-- ===========================================================================

-- Set 0 holds the colliding lines, and every other line has a set of its own.
function set_of(l : Line): Set;
begin
  if l < LINES_A then
    return 0;
  end;
  return 1 + l - LINES_A;
end;

function mask_empty(mask : SliceMask): boolean;
begin
  return forall s : Slice do !mask[s] end;
end;

function same_word(a : Word; b : Word): boolean;
begin
  if a.valid != b.valid then
    return false;
  end;
  return !a.valid | (a.tag = b.tag & forall s : Slice do a.sharers[s] = b.sharers[s] end);
end;

function draining(var m : State; e : Entry): boolean;
begin
  return m.tracker[e].busy & mask_empty(m.tracker[e].pending);
end;

function in_flight(var m : State): 0..4;
var count : 0..4;
begin
  count := 0;
  if m.p2.valid then count := count + 1; end;
  if m.p3.valid then count := count + 1; end;
  if m.p4.valid then count := count + 1; end;
  if m.p5.valid then count := count + 1; end;
  return count;
end;

-- The entry in the allocation register is not free, though the array says so.
function free_entries(var m : State): 0..ENTRIES;
var count : 0..ENTRIES;
begin
  count := 0;
  for e : Entry do
    if !m.tracker[e].busy & !(m.allocation.valid & m.allocation.entry = e) then
      count := count + 1;
    end;
  end;
  return count;
end;

function entries_with_waiters(var m : State): 0..ENTRIES;
var count : 0..ENTRIES;
begin
  count := 0;
  for e : Entry do
    if m.tracker[e].busy & m.tracker[e].waiters > 0 then
      count := count + 1;
    end;
  end;
  return count;
end;

function response_slot_free(var m : State): boolean;
begin
  return m.response_count + m.response_held + in_flight(m) < RESPONSE_DEPTH;
end;

-- Same-set interlock over the lookups issued in the previous INTERLOCK cycles
function interlocked(var m : State; s : Set): boolean;
begin
  return (INTERLOCK >= 1 & m.p2.valid & set_of(m.p2.line) = s) |
         (INTERLOCK >= 2 & m.p3.valid & set_of(m.p3.line) = s) |
         (INTERLOCK >= 3 & m.p4.valid & set_of(m.p4.line) = s) |
         (INTERLOCK >= 4 & m.p5.valid & m.p5.set = s) |
         (INTERLOCK >= 5 & m.issued_5.valid & m.issued_5.set = s) |
         (INTERLOCK >= 6 & m.issued_6.valid & m.issued_6.set = s);
end;

function write_past_due(var m : State): boolean;
begin
  return exists i : 0..WRITE_DEPTH-1 do i < m.write_count & m.writes[i].late end;
end;

function parked_for_line(var m : State; l : Line): boolean;
begin
  return exists i : 0..REPLAY_DEPTH-1 do i < m.replay_count & m.replay[i].line = l end;
end;

function line_matches(var m : State; l : Line): boolean;
begin
  return (exists e : Entry do m.tracker[e].busy & m.tracker[e].line = l end) |
         (m.allocation.valid & m.allocation.line = l);
end;

function match_entry(var m : State; l : Line): Entry;
var found : Entry;
begin
  for e : Entry do
    if m.tracker[e].busy & m.tracker[e].line = l then
      found := e;
    end;
  end;
  if m.allocation.valid & m.allocation.line = l then
    found := m.allocation.entry;
  end;
  return found;
end;

-- ===========================================================================
-- P1 arbitration and admission
-- ===========================================================================

function head_ready(var m : State): boolean;
begin
  return m.replay_count > 0 &
         (HEAD_EXEMPT_FROM_SLOT | m.replay_count < REPLAY_DEPTH) &
         draining(m, m.replay[0].entry) &
         response_slot_free(m) &
         free_entries(m) >= in_flight(m) + 1 &
         !interlocked(m, set_of(m.tracker[m.replay[0].entry].line)) &
         !write_past_due(m);
end;

function ingress_action(var m : State): 0..3;
begin
  if !m.ingress.valid then
    return P1_HOLD;
  end;
  if m.replay_count >= REPLAY_DEPTH | !response_slot_free(m) |
     free_entries(m) < in_flight(m) + CANDIDATE_SPARE |
     entries_with_waiters(m) >= ENTRIES - 1 |
     interlocked(m, set_of(m.ingress.line)) | write_past_due(m) then
    return P1_HOLD;
  end;
  if line_matches(m, m.ingress.line) then
    return P1_PARK;
  end;
  return P1_ISSUE_INGRESS;
end;

function p1_choice(var m : State): 0..3;
begin
  if head_ready(m) then
    return P1_ISSUE_REPLAY;
  end;
  return ingress_action(m);
end;

function ingress_ready(var m : State): boolean;
var choice : 0..3;
begin
  choice := p1_choice(m);
  return !m.ingress.valid | choice = P1_ISSUE_INGRESS | choice = P1_PARK;
end;

function ack_allowed(var m : State; ack : 0..ACK_CHOICES-1): boolean;
var e : Entry;
var s : Slice;
begin
  if ack = 0 then
    return true;
  end;
  e := (ack - 1) / SLICES;
  s := (ack - 1) % SLICES;
  return m.tracker[e].busy & m.tracker[e].pending[s];
end;

-- ===========================================================================
-- Start state
-- ===========================================================================

procedure clear_lookup(var lookup : Lookup);
begin
  undefine lookup;
  lookup.valid := false;
end;

startstate "reset"
begin
  undefine st.ingress;
  st.ingress.valid := false;
  undefine st.replay;
  st.replay_count := 0;
  for e : Entry do
    undefine st.tracker[e];
    st.tracker[e].busy := false;
  end;
  undefine st.allocation;
  st.allocation.valid := false;
  clear_lookup(st.p2);
  clear_lookup(st.p3);
  clear_lookup(st.p4);
  undefine st.p5;
  st.p5.valid := false;
  undefine st.issued_5;
  st.issued_5.valid := false;
  undefine st.issued_6;
  st.issued_6.valid := false;
  undefine st.writes;
  st.write_count := 0;
  for s : Set do
    undefine st.sram[s];
    st.sram[s].valid := false;
    undefine st.directory[s];
    st.directory[s].valid := false;
  end;
  st.response_count := 0;
  st.response_held := 0;
end;

-- ===========================================================================
-- One clock edge
-- ===========================================================================

procedure clock(var m : State; request : 0..REQUEST_CHOICES-1;
                ack : 0..ACK_CHOICES-1; take : boolean);
var choice        : 0..3;
var target        : Entry;
var head          : Parked;
var issued        : Lookup;
var decided       : Decided;
var next_alloc    : Allocation;
var next_tracker  : array [Entry] of TrackerEntry;
var decrement     : boolean;
var decrement_at  : Entry;
var word          : Word;
var hit           : boolean;
var found         : boolean;
var ack_entry     : Entry;
var ack_slice     : Slice;
var recall_done   : 0..ENTRIES;
var free_waiters  : 0..REPLAY_DEPTH;
var p5_write      : boolean;
begin
  choice := p1_choice(m);
  decrement := false;
  recall_done := 0;

  -- P1 issue or park
  clear_lookup(issued);
  if choice = P1_ISSUE_REPLAY then
    head := m.replay[0];
    for i : 0..REPLAY_DEPTH-2 do
      m.replay[i] := m.replay[i+1];
    end;
    undefine m.replay[REPLAY_DEPTH-1];
    m.replay_count := m.replay_count - 1;
    assert m.tracker[head.entry].line = head.line "parked request lost its line";
    issued.valid := true;
    issued.op := head.op;
    issued.line := m.tracker[head.entry].line;
    if head.op = GPU_READ then
      issued.slice := head.slice;
    end;
    issued.replayed := true;
    issued.entry := head.entry;
    issued.word := m.sram[set_of(issued.line)];
    if !WAITERS_FALL_AT_DECISION then
      decrement := true;
      decrement_at := head.entry;
    end;
  elsif choice = P1_ISSUE_INGRESS then
    issued.valid := true;
    issued.op := m.ingress.op;
    issued.line := m.ingress.line;
    if m.ingress.op = GPU_READ then
      issued.slice := m.ingress.slice;
    end;
    issued.replayed := false;
    issued.word := m.sram[set_of(issued.line)];
    undefine m.ingress;
    m.ingress.valid := false;
  elsif choice = P1_PARK then
    assert exists e : Entry do m.tracker[e].busy & m.tracker[e].line = m.ingress.line end
      "park matched only the allocation register";
    target := match_entry(m, m.ingress.line);
    m.replay[m.replay_count].entry := target;
    m.replay[m.replay_count].op := m.ingress.op;
    m.replay[m.replay_count].line := m.ingress.line;
    if m.ingress.op = GPU_READ then
      m.replay[m.replay_count].slice := m.ingress.slice;
    end;
    m.replay_count := m.replay_count + 1;
    undefine m.ingress;
    m.ingress.valid := false;
  end;

  -- P4 decision
  undefine decided;
  decided.valid := false;
  if m.p4.valid then
    assert same_word(m.p4.word, m.directory[set_of(m.p4.line)]) "stale directory read";
    if m.p4.replayed then
      assert m.tracker[m.p4.entry].busy & m.tracker[m.p4.entry].line = m.p4.line &
             mask_empty(m.tracker[m.p4.entry].pending)
        "replayed lookup decided while its line is under recall";
      if WAITERS_FALL_AT_DECISION then
        decrement := true;
        decrement_at := m.p4.entry;
      end;
    else
      assert !line_matches(m, m.p4.line) "lookup decided while its line is under recall";
      assert !parked_for_line(m, m.p4.line) "lookup overtakes a parked request to its line";
    end;

    decided.valid := true;
    decided.set := set_of(m.p4.line);
    decided.write := false;
    decided.recall := false;
    decided.owner_cpu := false;
    decided.respond := true;
    word := m.p4.word;
    hit := word.valid & word.tag = m.p4.line;

    if m.p4.op = GPU_READ then
      if hit then
        if !word.sharers[m.p4.slice] then
          word.sharers[m.p4.slice] := true;
          decided.write := true;
        end;
      else
        if word.valid then
          decided.recall := true;
          decided.recall_line := word.tag;
          decided.recall_mask := word.sharers;
        end;
        word.valid := true;
        word.tag := m.p4.line;
        for s : Slice do
          word.sharers[s] := (s = m.p4.slice);
        end;
        decided.write := true;
      end;
    else
      if hit then
        decided.recall := true;
        decided.recall_line := m.p4.line;
        decided.recall_mask := word.sharers;
        decided.owner_cpu := true;
        decided.respond := false;
        undefine word;
        word.valid := false;
        decided.write := true;
      end;
    end;

    if decided.write then
      decided.word := word;
      m.directory[decided.set] := word;
    end;
  end;

  -- P5 victim search, allocation or re-arm
  undefine next_alloc;
  next_alloc.valid := false;
  if m.p5.valid & m.p5.recall then
    assert !(m.allocation.valid & m.allocation.line = m.p5.recall_line)
      "recall of a line still in the allocation register";
    found := false;
    if VICTIM_SEARCH | m.p5.owner_cpu then
      for e : Entry do
        if m.tracker[e].busy & m.tracker[e].line = m.p5.recall_line then
          assert draining(m, e) "re-arm of an entry still waiting for acknowledgements";
          assert !m.tracker[e].owner_cpu "re-arm of an entry that has an owner";
          found := true;
          next_alloc.entry := e;
        end;
      end;
    end;
    next_alloc.rearm := found;
    if !found then
      for e : Entry do
        if !found & !m.tracker[e].busy & !(m.allocation.valid & m.allocation.entry = e) then
          found := true;
          next_alloc.entry := e;
        end;
      end;
    end;
    assert found "no tracker entry for a recall";
    next_alloc.valid := true;
    next_alloc.line := m.p5.recall_line;
    next_alloc.mask := m.p5.recall_mask;
    next_alloc.owner_cpu := m.p5.owner_cpu;
    if m.p5.owner_cpu then
      m.response_held := m.response_held + 1;
    end;
  end;

  -- acknowledgement
  if ack != 0 then
    ack_entry := (ack - 1) / SLICES;
    ack_slice := (ack - 1) % SLICES;
  end;

  -- tracker next state
  for e : Entry do
    next_tracker[e] := m.tracker[e];
    if m.allocation.valid & m.allocation.entry = e then
      if !next_tracker[e].busy then
        next_tracker[e].waiters := 0;
      end;
      next_tracker[e].busy := true;
      next_tracker[e].line := m.allocation.line;
      next_tracker[e].pending := m.allocation.mask;
      next_tracker[e].owner_cpu := m.allocation.owner_cpu;
    end;
    if ack != 0 & ack_entry = e then
      next_tracker[e].pending[ack_slice] := false;
      if mask_empty(next_tracker[e].pending) & next_tracker[e].owner_cpu then
        next_tracker[e].owner_cpu := false;
        recall_done := recall_done + 1;
      end;
    end;
    free_waiters := 0;
    if next_tracker[e].busy then
      free_waiters := next_tracker[e].waiters;
      if decrement & decrement_at = e then
        next_tracker[e].waiters := next_tracker[e].waiters - 1;
        free_waiters := next_tracker[e].waiters;
      end;
      if choice = P1_PARK & target = e then
        cover "park in the cycle of the last acknowledgement"
          mask_empty(next_tracker[e].pending) & next_tracker[e].waiters = 0;
        next_tracker[e].waiters := next_tracker[e].waiters + 1;
        if FREE_ON_NEXT_STATE then
          free_waiters := next_tracker[e].waiters;
        end;
      end;
    end;
    if next_tracker[e].busy & mask_empty(next_tracker[e].pending) & free_waiters = 0 then
      undefine next_tracker[e];
      next_tracker[e].busy := false;
    end;
  end;
  m.tracker := next_tracker;
  m.allocation := next_alloc;

  -- bank port: a read takes the bank, and a due write waits one edge
  if issued.valid then
    for i : 0..WRITE_DEPTH-1 do
      if i < m.write_count then
        assert !m.writes[i].late "write later than six edges after its read";
        m.writes[i].late := true;
      end;
    end;
  elsif m.write_count > 0 then
    m.sram[m.writes[0].set] := m.writes[0].word;
    for i : 0..WRITE_DEPTH-2 do
      m.writes[i] := m.writes[i+1];
    end;
    undefine m.writes[WRITE_DEPTH-1];
    m.write_count := m.write_count - 1;
    for i : 0..WRITE_DEPTH-1 do
      if i < m.write_count then
        assert !m.writes[i].late "write later than six edges after its read";
        m.writes[i].late := true;
      end;
    end;
  end;
  p5_write := m.p5.valid & m.p5.write;
  if p5_write then
    assert m.write_count < WRITE_DEPTH "bank write queue overflow";
    m.writes[m.write_count].set := m.p5.set;
    m.writes[m.write_count].word := m.p5.word;
    m.writes[m.write_count].late := false;
    m.write_count := m.write_count + 1;
  end;

  -- responses
  if take then
    m.response_count := m.response_count - 1;
  end;
  if m.p5.valid & m.p5.respond then
    assert m.response_count < RESPONSE_DEPTH "response buffer overflow";
    m.response_count := m.response_count + 1;
  end;
  for i : 1..ENTRIES do
    if i <= recall_done then
      assert m.response_count < RESPONSE_DEPTH & m.response_held > 0 "recall completion without a slot";
      m.response_count := m.response_count + 1;
      m.response_held := m.response_held - 1;
    end;
  end;

  -- stage registers
  m.issued_6 := m.issued_5;
  if m.p5.valid then
    m.issued_5.valid := true;
    m.issued_5.set := m.p5.set;
  else
    undefine m.issued_5;
    m.issued_5.valid := false;
  end;
  m.p5 := decided;
  m.p4 := m.p3;
  m.p3 := m.p2;
  m.p2 := issued;

  -- home agent offers the next request
  if request != 0 then
    m.ingress.valid := true;
    if request <= LINES * SLICES then
      m.ingress.op := GPU_READ;
      m.ingress.line := (request - 1) / SLICES;
      m.ingress.slice := (request - 1) % SLICES;
    else
      m.ingress.op := CPU_WRITE;
      m.ingress.line := request - 1 - LINES * SLICES;
      undefine m.ingress.slice;
    end;
  end;
end;

ruleset request : 0..REQUEST_CHOICES-1; ack : 0..ACK_CHOICES-1; take : boolean do
  rule "clock"
    (request = 0 | ingress_ready(st)) &
    ack_allowed(st, ack) &
    (!take | st.response_count > 0)
  ==>
  begin
    clock(st, request, ack, take);
  end;
end;

-- ===========================================================================
-- Properties
-- ===========================================================================

function pending_write(var m : State; s : Set): boolean;
begin
  return (m.p5.valid & m.p5.write & m.p5.set = s) |
         (exists i : 0..WRITE_DEPTH-1 do i < m.write_count & m.writes[i].set = s end);
end;

function replays_in_flight(var m : State; e : Entry): 0..3;
var count : 0..3;
begin
  count := 0;
  if m.p2.valid & m.p2.replayed & m.p2.entry = e then count := count + 1; end;
  if m.p3.valid & m.p3.replayed & m.p3.entry = e then count := count + 1; end;
  if m.p4.valid & m.p4.replayed & m.p4.entry = e then count := count + 1; end;
  return count;
end;

function parked_on(var m : State; e : Entry): 0..REPLAY_DEPTH;
var count : 0..REPLAY_DEPTH;
begin
  count := 0;
  for i : 0..REPLAY_DEPTH-1 do
    if i < m.replay_count then
      if m.replay[i].entry = e then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

invariant "no lost directory write"
  forall s : Set do !pending_write(st, s) -> same_word(st.sram[s], st.directory[s]) end;

invariant "one line is never in two tracker entries"
  (forall d : Entry do forall e : Entry do
     (d != e & st.tracker[d].busy & st.tracker[e].busy) -> st.tracker[d].line != st.tracker[e].line
   end end) &
  (st.allocation.valid ->
     forall e : Entry do
       (st.tracker[e].busy & st.tracker[e].line = st.allocation.line) -> e = st.allocation.entry
     end);

invariant "waiter counts match the replay queue and the replays in flight"
  forall e : Entry do
    st.tracker[e].busy -> st.tracker[e].waiters = parked_on(st, e) + replays_in_flight(st, e)
  end;

invariant "no waiter on a free entry"
  (forall i : 0..REPLAY_DEPTH-1 do
     i < st.replay_count ->
       (st.tracker[st.replay[i].entry].busy |
        (st.allocation.valid & st.allocation.entry = st.replay[i].entry))
   end) &
  (forall e : Entry do
     replays_in_flight(st, e) > 0 -> st.tracker[e].busy
   end);

invariant "a busy entry waits for acknowledgements or has waiters"
  forall e : Entry do
    st.tracker[e].busy -> (st.tracker[e].waiters > 0 | !mask_empty(st.tracker[e].pending))
  end;

-- The spare entries kept for admission make the waiter cap redundant.
invariant "no more entries have waiters than the spare entries allow"
  entries_with_waiters(st) <= ENTRIES - CANDIDATE_SPARE;

invariant "a valid directory word has a sharer"
  forall s : Set do st.directory[s].valid -> !mask_empty(st.directory[s].sharers) end;

-- scenarios the run must reach
cover "request parked behind a recall"
  st.replay_count > 0;

cover "replay queue full"
  st.replay_count = REPLAY_DEPTH;

cover "deferred write, or a single set that cannot reach it"
  LINES_B = 0 |
  (exists i : 0..WRITE_DEPTH-1 do i < st.write_count & st.writes[i].late end);

-- Re-arm needs two entries with waiters, so four entries and three waiters.
cover "victim re-arm, or a size that cannot reach it"
  ENTRIES < 4 | (st.allocation.valid & st.allocation.rearm & !st.allocation.owner_cpu);

cover "draining entry with a waiter still queued"
  exists e : Entry do draining(st, e) & parked_on(st, e) > 0 end;

-- Deadlock. With no new requests, acknowledgements returned in order and every
-- response taken, each state must empty its replay queue and tracker.
function drains(var m : State): boolean;
var copy : State;
var ack  : 0..ACK_CHOICES-1;
begin
  copy := m;
  for cycle : 0..DRAIN_CYCLES do
    if copy.replay_count = 0 & forall e : Entry do !copy.tracker[e].busy end then
      return true;
    end;
    ack := 0;
    for e : Entry do
      for s : Slice do
        if ack = 0 & copy.tracker[e].busy & copy.tracker[e].pending[s] then
          ack := 1 + e * SLICES + s;
        end;
      end;
    end;
    clock(copy, 0, ack, copy.response_count > 0);
  end;
  return false;
end;

invariant "every parked request and every recall completes once traffic stops"
  drains(st);
