-- ===========================================================================
-- bis_messages.m    Message model of recalls, snoops and replay
-- ===========================================================================

const
  SLICES          : 2;
  LINES           : 2;
  WAYS            : 1;
  ENTRIES         : 3;
  REPLAY_DEPTH    : 2;
  INGRESS_DEPTH   : 2;
  RESPONSE_DEPTH  : 2;
  CHANNEL_DEPTH   : 2;
  ACK_DEPTH       : 2;
  CPU_OUTSTANDING : 1;

  -- Each variant target clears one of these and is expected to fail.
  SNOOP_AFTER_RESPONSES : true;
  HEAD_EXEMPT_FROM_SLOT : true;

type
  Slice     : scalarset(SLICES);
  Line      : scalarset(LINES);
  Entry     : scalarset(ENTRIES);
  Way       : 0..WAYS-1;
  SliceMask : array [Slice] of boolean;
  LineMask  : array [Line] of boolean;

  Opcode : enum { GPU_READ, GPU_EVICT, CPU_READ, CPU_WRITE, RELEASE };

  Request : record
    op    : Opcode;
    line  : Line;
    slice : Slice;
  end;

  Parked : record
    entry   : Entry;
    request : Request;
  end;

  DirectoryWay : record
    valid   : boolean;
    tag     : Line;
    sharers : SliceMask;
  end;

  Owner      : enum { OWNER_NONE, OWNER_CPU, OWNER_RELEASE };
  SnoopState : enum { SNOOP_QUEUED, SNOOP_SENT };

  TrackerEntry : record
    busy            : boolean;
    line            : Line;
    pending         : SliceMask;
    waiters         : 0..REPLAY_DEPTH;
    snoop           : SnoopState;
    responses_ahead : 0..RESPONSE_DEPTH;
    owner           : Owner;
  end;

  ResponseKind : enum { RSP_GRANT, RSP_CPU_READ, RSP_CPU_WRITE, RSP_EVICT, RSP_RELEASE };

  Response : record
    kind  : ResponseKind;
    slice : Slice;
    line  : Line;
  end;

  MessageKind : enum { MSG_FILL, MSG_SNOOP };

  Message : record
    kind  : MessageKind;
    line  : Line;
    entry : Entry;
  end;

  Ack : record
    entry : Entry;
    slice : Slice;
  end;

  CopyState : enum { COPY_INVALID, COPY_PENDING, COPY_VALID };

var
  -- home agent and GPU
  ingress         : array [0..INGRESS_DEPTH-1] of Request;
  ingress_count   : 0..INGRESS_DEPTH;
  copy            : array [Slice] of array [Line] of CopyState;
  channel         : array [Slice] of array [0..CHANNEL_DEPTH-1] of Message;
  channel_count   : array [Slice] of 0..CHANNEL_DEPTH;
  ack_queue       : array [0..ACK_DEPTH-1] of Ack;
  ack_count       : 0..ACK_DEPTH;
  cpu_outstanding : 0..CPU_OUTSTANDING;

  -- directory, one set
  directory : array [Way] of DirectoryWay;

  -- tracker and queues
  tracker       : array [Entry] of TrackerEntry;
  replay        : array [0..REPLAY_DEPTH-1] of Parked;
  replay_count  : 0..REPLAY_DEPTH;
  snoop_queue   : array [0..ENTRIES-1] of Entry;
  snoop_count   : 0..ENTRIES;

  -- response buffer, with slots held for recall and release completions
  response       : array [0..RESPONSE_DEPTH-1] of Response;
  response_count : 0..RESPONSE_DEPTH;
  response_held  : 0..RESPONSE_DEPTH;

  -- release walker
  release_active      : boolean;
  release_lines       : LineMask;
  release_outstanding : 0..ENTRIES;

-- ===========================================================================
-- Helpers
-- ===========================================================================

function free_entries(): 0..ENTRIES;
var count : 0..ENTRIES;
begin
  count := 0;
  for e : Entry do
    if !tracker[e].busy then
      count := count + 1;
    end;
  end;
  return count;
end;

function entries_with_waiters(): 0..ENTRIES;
var count : 0..ENTRIES;
begin
  count := 0;
  for e : Entry do
    if tracker[e].busy & tracker[e].waiters > 0 then
      count := count + 1;
    end;
  end;
  return count;
end;

function mask_empty(mask : SliceMask): boolean;
begin
  return forall s : Slice do !mask[s] end;
end;

function draining(e : Entry): boolean;
begin
  return tracker[e].busy & mask_empty(tracker[e].pending);
end;

function line_busy(l : Line): boolean;
begin
  return exists e : Entry do tracker[e].busy & tracker[e].line = l end;
end;

function response_slot_free(): boolean;
begin
  return response_count + response_held < RESPONSE_DEPTH;
end;

function grant_in_buffer(s : Slice; l : Line): boolean;
begin
  return exists i : 0..RESPONSE_DEPTH-1 do
    i < response_count & response[i].kind = RSP_GRANT &
    response[i].slice = s & response[i].line = l
  end;
end;

function fill_in_channel(s : Slice; l : Line): boolean;
begin
  return exists i : 0..CHANNEL_DEPTH-1 do
    i < channel_count[s] & channel[s][i].kind = MSG_FILL & channel[s][i].line = l
  end;
end;

function parked_for_line(l : Line): boolean;
begin
  return exists i : 0..REPLAY_DEPTH-1 do
    i < replay_count & replay[i].request.line = l
  end;
end;

procedure push_slot(kind : ResponseKind; use_held : boolean);
begin
  assert response_count < RESPONSE_DEPTH "response buffer overflow";
  if use_held then
    assert response_held > 0 "completion without a held slot";
    response_held := response_held - 1;
  end;
  undefine response[response_count];
  response[response_count].kind := kind;
  response_count := response_count + 1;
end;

procedure push_grant(s : Slice; l : Line);
begin
  push_slot(RSP_GRANT, false);
  response[response_count-1].slice := s;
  response[response_count-1].line := l;
end;

procedure push_cpu_write(l : Line; use_held : boolean);
begin
  push_slot(RSP_CPU_WRITE, use_held);
  response[response_count-1].line := l;
end;

function sharer_count(mask : SliceMask): 0..SLICES;
var count : 0..SLICES;
begin
  count := 0;
  for s : Slice do
    if mask[s] then
      count := count + 1;
    end;
  end;
  return count;
end;

function parked_on(e : Entry): 0..REPLAY_DEPTH;
var count : 0..REPLAY_DEPTH;
begin
  count := 0;
  for i : 0..REPLAY_DEPTH-1 do
    if i < replay_count then
      if replay[i].entry = e then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

procedure clear_entry(e : Entry);
begin
  undefine tracker[e];
  tracker[e].busy := false;
end;

-- Start or re-arm a recall. Every response already in the buffer is counted,
-- so the snoop leaves only after the home agent has taken each of them.
procedure recall(e : Entry; l : Line; sharers : SliceMask; owner : Owner);
begin
  if tracker[e].busy then
    assert tracker[e].line = l "re-arm of an entry that holds another line";
    assert draining(e) "re-arm of an entry still waiting for acknowledgements";
    assert tracker[e].owner = OWNER_NONE "re-arm of an entry that has an owner";
    cover "re-arm of a draining entry" true;
  else
    tracker[e].busy := true;
    tracker[e].line := l;
    tracker[e].waiters := 0;
  end;
  tracker[e].pending := sharers;
  tracker[e].owner := owner;
  tracker[e].snoop := SNOOP_QUEUED;
  tracker[e].responses_ahead := response_count;
  assert snoop_count < ENTRIES "snoop queue overflow";
  snoop_queue[snoop_count] := e;
  snoop_count := snoop_count + 1;
  if owner = OWNER_RELEASE then
    release_outstanding := release_outstanding + 1;
  end;
  if owner = OWNER_CPU then
    response_held := response_held + 1;
  end;
end;

-- Recall a line, reusing its entry when one exists.
procedure recall_line(l : Line; sharers : SliceMask; owner : Owner);
var found : boolean;
begin
  found := false;
  for e : Entry do
    if !found & tracker[e].busy & tracker[e].line = l then
      found := true;
      recall(e, l, sharers, owner);
    end;
  end;
  for e : Entry do
    if !found & !tracker[e].busy then
      found := true;
      recall(e, l, sharers, owner);
    end;
  end;
  assert found "no tracker entry for a recall";
end;

-- ===========================================================================
-- Decision
-- ===========================================================================

-- One lookup takes effect in the directory. The pipeline is atomic here.
procedure decide(request : Request; replayed : boolean);
var hit     : boolean;
var way     : Way;
var victim  : Way;
var found   : boolean;
var sharers : SliceMask;
begin
  -- order
  if !replayed then
    assert !line_busy(request.line) "request proceeds while its line is under recall";
    assert !parked_for_line(request.line) "request overtakes a parked request to its line";
  end;

  hit := false;
  for w : Way do
    if directory[w].valid & directory[w].tag = request.line then
      hit := true;
      way := w;
    end;
  end;

  switch request.op
  case GPU_READ:
    if hit then
      directory[way].sharers[request.slice] := true;
    else
      found := false;
      for w : Way do
        if !found & !directory[w].valid then
          found := true;
          victim := w;
        end;
      end;
      if !found then
        victim := 0;
        for w : Way do
          if sharer_count(directory[w].sharers) < sharer_count(directory[victim].sharers) then
            victim := w;
          end;
        end;
        recall_line(directory[victim].tag, directory[victim].sharers, OWNER_NONE);
      end;
      undefine directory[victim];
      directory[victim].valid := true;
      directory[victim].tag := request.line;
      for s : Slice do
        directory[victim].sharers[s] := (s = request.slice);
      end;
    end;
    push_grant(request.slice, request.line);

  case GPU_EVICT:
    if hit then
      directory[way].sharers[request.slice] := false;
      if mask_empty(directory[way].sharers) then
        undefine directory[way];
        directory[way].valid := false;
      end;
    end;
    push_slot(RSP_EVICT, false);

  case CPU_READ:
    push_slot(RSP_CPU_READ, false);

  case CPU_WRITE:
    if hit then
      sharers := directory[way].sharers;
      undefine directory[way];
      directory[way].valid := false;
      recall_line(request.line, sharers, OWNER_CPU);
    else
      push_cpu_write(request.line, false);
    end;

  case RELEASE:
    if hit then
      sharers := directory[way].sharers;
      undefine directory[way];
      directory[way].valid := false;
      recall_line(request.line, sharers, OWNER_RELEASE);
    end;
  end;
end;

-- A candidate either parks behind its line's entry or is decided.
procedure issue(request : Request);
var parked : boolean;
begin
  parked := false;
  for e : Entry do
    if tracker[e].busy & tracker[e].line = request.line then
      parked := true;
      replay[replay_count].entry := e;
      replay[replay_count].request := request;
      replay_count := replay_count + 1;
      tracker[e].waiters := tracker[e].waiters + 1;
    end;
  end;
  if !parked then
    decide(request, false);
  end;
end;

-- Admission of a new candidate
function may_issue(): boolean;
begin
  return replay_count < REPLAY_DEPTH & response_slot_free() & free_entries() >= 2 &
         entries_with_waiters() < ENTRIES - 1;
end;

function head_can_replay(): boolean;
begin
  return replay_count > 0 & draining(replay[0].entry) &
         (HEAD_EXEMPT_FROM_SLOT | replay_count < REPLAY_DEPTH) &
         response_slot_free() & free_entries() >= 1;
end;

-- ===========================================================================
-- Start state
-- ===========================================================================

startstate "reset"
begin
  undefine ingress;
  ingress_count := 0;
  for s : Slice do
    for l : Line do
      copy[s][l] := COPY_INVALID;
    end;
  end;
  undefine channel;
  for s : Slice do
    channel_count[s] := 0;
  end;
  undefine ack_queue;
  ack_count := 0;
  cpu_outstanding := 0;
  for w : Way do
    undefine directory[w];
    directory[w].valid := false;
  end;
  for e : Entry do
    clear_entry(e);
  end;
  undefine replay;
  replay_count := 0;
  undefine snoop_queue;
  snoop_count := 0;
  undefine response;
  response_count := 0;
  response_held := 0;
  release_active := false;
  undefine release_lines;
  release_outstanding := 0;
end;

-- ===========================================================================
-- Home agent and GPU slices
-- ===========================================================================

ruleset s : Slice; l : Line do
  rule "gpu read"
    ingress_count < INGRESS_DEPTH & copy[s][l] = COPY_INVALID
  ==>
  begin
    copy[s][l] := COPY_PENDING;
    ingress[ingress_count].op := GPU_READ;
    ingress[ingress_count].line := l;
    ingress[ingress_count].slice := s;
    ingress_count := ingress_count + 1;
  end;

  rule "gpu evict"
    ingress_count < INGRESS_DEPTH & copy[s][l] = COPY_VALID
  ==>
  begin
    copy[s][l] := COPY_INVALID;
    ingress[ingress_count].op := GPU_EVICT;
    ingress[ingress_count].line := l;
    ingress[ingress_count].slice := s;
    ingress_count := ingress_count + 1;
  end;
end;

ruleset l : Line do
  rule "cpu read"
    ingress_count < INGRESS_DEPTH & cpu_outstanding < CPU_OUTSTANDING
  ==>
  begin
    cpu_outstanding := cpu_outstanding + 1;
    ingress[ingress_count].op := CPU_READ;
    ingress[ingress_count].line := l;
    undefine ingress[ingress_count].slice;
    ingress_count := ingress_count + 1;
  end;

  rule "cpu write"
    ingress_count < INGRESS_DEPTH & cpu_outstanding < CPU_OUTSTANDING
  ==>
  begin
    cpu_outstanding := cpu_outstanding + 1;
    ingress[ingress_count].op := CPU_WRITE;
    ingress[ingress_count].line := l;
    undefine ingress[ingress_count].slice;
    ingress_count := ingress_count + 1;
  end;
end;

-- A release covers one line or both. The walker order is left free.
ruleset l : Line; both : boolean do
  rule "buffer release"
    !release_active & response_slot_free()
  ==>
  begin
    release_active := true;
    response_held := response_held + 1;
    for m : Line do
      release_lines[m] := both | m = l;
    end;
  end;
end;

-- The home agent takes a response and sends the fill that a grant carries.
rule "home agent takes response"
  response_count > 0 &
  (response[0].kind != RSP_GRANT | channel_count[response[0].slice] < CHANNEL_DEPTH)
==>
var head : Response;
begin
  head := response[0];
  for i : 0..RESPONSE_DEPTH-2 do
    response[i] := response[i+1];
  end;
  undefine response[RESPONSE_DEPTH-1];
  response_count := response_count - 1;
  for e : Entry do
    if tracker[e].busy & tracker[e].snoop = SNOOP_QUEUED & tracker[e].responses_ahead > 0 then
      tracker[e].responses_ahead := tracker[e].responses_ahead - 1;
    end;
  end;

  switch head.kind
  case RSP_GRANT:
    assert copy[head.slice][head.line] = COPY_PENDING "grant for a slice that did not ask";
    channel[head.slice][channel_count[head.slice]].kind := MSG_FILL;
    channel[head.slice][channel_count[head.slice]].line := head.line;
    undefine channel[head.slice][channel_count[head.slice]].entry;
    channel_count[head.slice] := channel_count[head.slice] + 1;
  case RSP_CPU_READ:
    assert cpu_outstanding > 0 "CPU response without a CPU request";
    cpu_outstanding := cpu_outstanding - 1;
  case RSP_CPU_WRITE:
    assert cpu_outstanding > 0 "CPU response without a CPU request";
    cpu_outstanding := cpu_outstanding - 1;
    for s : Slice do
      assert copy[s][head.line] != COPY_VALID & !fill_in_channel(s, head.line)
        "CPU write completes while a slice holds the line";
    end;
  case RSP_EVICT:
  case RSP_RELEASE:
  end;
end;

-- A slice takes the message at the head of its channel.
ruleset s : Slice do
  rule "slice takes fill"
    channel_count[s] > 0 & channel[s][0].kind = MSG_FILL
  ==>
  begin
    assert copy[s][channel[s][0].line] = COPY_PENDING "fill that the slice did not expect";
    copy[s][channel[s][0].line] := COPY_VALID;
    for i : 0..CHANNEL_DEPTH-2 do
      channel[s][i] := channel[s][i+1];
    end;
    undefine channel[s][CHANNEL_DEPTH-1];
    channel_count[s] := channel_count[s] - 1;
  end;

  rule "slice takes snoop"
    channel_count[s] > 0 & channel[s][0].kind = MSG_SNOOP & ack_count < ACK_DEPTH
  ==>
  begin
    if copy[s][channel[s][0].line] = COPY_VALID then
      copy[s][channel[s][0].line] := COPY_INVALID;
    end;
    ack_queue[ack_count].entry := channel[s][0].entry;
    ack_queue[ack_count].slice := s;
    ack_count := ack_count + 1;
    for i : 0..CHANNEL_DEPTH-2 do
      channel[s][i] := channel[s][i+1];
    end;
    undefine channel[s][CHANNEL_DEPTH-1];
    channel_count[s] := channel_count[s] - 1;
  end;
end;

-- ===========================================================================
-- Block
-- ===========================================================================

rule "issue from ingress"
  ingress_count > 0 & !head_can_replay() & may_issue()
==>
var head : Request;
begin
  head := ingress[0];
  for i : 0..INGRESS_DEPTH-2 do
    ingress[i] := ingress[i+1];
  end;
  undefine ingress[INGRESS_DEPTH-1];
  ingress_count := ingress_count - 1;
  issue(head);
end;

ruleset l : Line do
  rule "issue from walker"
    release_active & release_lines[l] & !head_can_replay() & may_issue()
  ==>
  var lookup : Request;
  begin
    release_lines[l] := false;
    lookup.op := RELEASE;
    lookup.line := l;
    undefine lookup.slice;
    issue(lookup);
  end;
end;

rule "replay head"
  head_can_replay()
==>
var head : Parked;
begin
  head := replay[0];
  assert tracker[head.entry].line = head.request.line "replayed entry lost its line";
  for i : 0..REPLAY_DEPTH-2 do
    replay[i] := replay[i+1];
  end;
  undefine replay[REPLAY_DEPTH-1];
  replay_count := replay_count - 1;

  -- The waiter count falls at the decision, and the free test follows it.
  tracker[head.entry].waiters := tracker[head.entry].waiters - 1;
  decide(head.request, true);
  if draining(head.entry) & tracker[head.entry].waiters = 0 then
    clear_entry(head.entry);
  end;
end;

rule "release completes"
  release_active &
  (forall l : Line do !release_lines[l] end) &
  release_outstanding = 0
==>
begin
  release_active := false;
  undefine release_lines;
  push_slot(RSP_RELEASE, true);
end;

rule "snoop leaves"
  snoop_count > 0 &
  (!SNOOP_AFTER_RESPONSES | tracker[snoop_queue[0]].responses_ahead = 0) &
  (forall s : Slice do
     !tracker[snoop_queue[0]].pending[s] | channel_count[s] < CHANNEL_DEPTH
   end)
==>
var e : Entry;
begin
  e := snoop_queue[0];
  for i : 0..ENTRIES-2 do
    if i + 1 < snoop_count then
      snoop_queue[i] := snoop_queue[i+1];
    else
      undefine snoop_queue[i];
    end;
  end;
  undefine snoop_queue[ENTRIES-1];
  snoop_count := snoop_count - 1;
  tracker[e].snoop := SNOOP_SENT;
  tracker[e].responses_ahead := 0;
  for s : Slice do
    if tracker[e].pending[s] then
      channel[s][channel_count[s]].kind := MSG_SNOOP;
      channel[s][channel_count[s]].line := tracker[e].line;
      channel[s][channel_count[s]].entry := e;
      channel_count[s] := channel_count[s] + 1;
    end;
  end;
end;

rule "acknowledgement"
  ack_count > 0
==>
var head : Ack;
begin
  head := ack_queue[0];
  for i : 0..ACK_DEPTH-2 do
    ack_queue[i] := ack_queue[i+1];
  end;
  undefine ack_queue[ACK_DEPTH-1];
  ack_count := ack_count - 1;

  assert tracker[head.entry].busy "acknowledgement for a free entry";
  assert tracker[head.entry].snoop = SNOOP_SENT "acknowledgement before the snoop left";
  assert tracker[head.entry].pending[head.slice] "acknowledgement from an unexpected slice";
  tracker[head.entry].pending[head.slice] := false;

  if mask_empty(tracker[head.entry].pending) then
    switch tracker[head.entry].owner
    case OWNER_CPU:
      push_cpu_write(tracker[head.entry].line, true);
    case OWNER_RELEASE:
      release_outstanding := release_outstanding - 1;
    case OWNER_NONE:
    end;
    tracker[head.entry].owner := OWNER_NONE;
    if tracker[head.entry].waiters = 0 then
      clear_entry(head.entry);
    end;
  end;
end;

-- ===========================================================================
-- Properties
-- ===========================================================================

-- ownership
invariant "every slice that may hold a line is a sharer or is being recalled"
  forall s : Slice do forall l : Line do
    (copy[s][l] = COPY_VALID | fill_in_channel(s, l) | grant_in_buffer(s, l))
    ->
    ((exists w : Way do
        directory[w].valid & directory[w].tag = l & directory[w].sharers[s]
      end) |
     (exists e : Entry do
        tracker[e].busy & tracker[e].line = l & tracker[e].pending[s]
      end))
  end end;

-- directory and tracker shape
invariant "one line is never in two directory ways"
  forall v : Way do forall w : Way do
    (v != w & directory[v].valid & directory[w].valid) -> directory[v].tag != directory[w].tag
  end end;

invariant "a valid directory entry has a sharer"
  forall w : Way do directory[w].valid -> !mask_empty(directory[w].sharers) end;

invariant "one line is never in two tracker entries"
  forall d : Entry do forall e : Entry do
    (d != e & tracker[d].busy & tracker[e].busy) -> tracker[d].line != tracker[e].line
  end end;

invariant "a line in the directory has no entry waiting for acknowledgements"
  forall w : Way do forall e : Entry do
    (directory[w].valid & tracker[e].busy & tracker[e].line = directory[w].tag)
    -> mask_empty(tracker[e].pending)
  end end;

invariant "waiter counts match the replay queue"
  forall e : Entry do
    tracker[e].busy ->
      tracker[e].waiters = parked_on(e)
  end;

invariant "no waiter on a free entry"
  forall i : 0..REPLAY_DEPTH-1 do
    i < replay_count -> tracker[replay[i].entry].busy
  end;

invariant "a busy entry waits for acknowledgements or has waiters"
  forall e : Entry do
    tracker[e].busy -> (tracker[e].waiters > 0 | !mask_empty(tracker[e].pending))
  end;

-- The two spare entries of admission make the waiter cap redundant.
invariant "at most ENTRIES - 2 entries have waiters"
  entries_with_waiters() <= ENTRIES - 2;

-- scenarios the run must reach
cover "request parked behind a recall"
  replay_count > 0;

cover "replay queue full"
  replay_count = REPLAY_DEPTH;

cover "snoop held behind a grant to its line"
  snoop_count > 0 & tracker[snoop_queue[0]].responses_ahead > 0 &
  (exists s : Slice do grant_in_buffer(s, tracker[snoop_queue[0]].line) end);

cover "fill and snoop of one line in one channel"
  exists s : Slice do
    channel_count[s] = 2 & channel[s][0].kind = MSG_FILL & channel[s][1].kind = MSG_SNOOP &
    channel[s][0].line = channel[s][1].line
  end;

cover "release waits for its recall"
  release_active & release_outstanding > 0;

-- deadlock beyond a stuck state
liveness "the block can always return to idle"
  ingress_count = 0 & replay_count = 0 & snoop_count = 0 & ack_count = 0 &
  response_count = 0 & !release_active &
  (forall e : Entry do !tracker[e].busy end) &
  (forall s : Slice do channel_count[s] = 0 end);
