-- Reorder buffer messages

const
  TAG_COUNT: 2;
  ENTRY_COUNT: 2;
  SLOT_COUNT: 2;
  CREDITS: 2;
  FIFO_DEPTH: 2;
  RESETS: 3;

type
  Tag: 0..TAG_COUNT-1;
  Entry: 0..ENTRY_COUNT-1;
  Slot: 0..SLOT_COUNT-1;
  Stream: 0..1;
  Request: 0..1;
  Writeback: 0..1;
  Kind: enum { READ, ATOMIC };
  Progress: enum { PENDING, ACTIVE, FINISHED };

  -- Host side, kept by the checker
  HostRequest: record
    progress: Progress;
    kind: Kind;
    stream: Stream;
    tag: Tag;
    need: array [Writeback] of boolean;
  end;

  HostWriteback: record
    progress: Progress;
    written: boolean;
    older: boolean;
  end;

  AcceptOrder: record
    count: 0..2;
    item: array [0..1] of Request;
  end;

  -- Top
  TagState: record
    used: boolean;
    held: boolean;
    parked: boolean;
    wait: Entry;
    woken: boolean;
    issued: boolean;
    complete: boolean;
    failed: boolean;
    kind: Kind;
    stream: Stream;
    owner: Request;
  end;

  StreamList: record
    count: 0..TAG_COUNT;
    item: array [0..TAG_COUNT-1] of Tag;
  end;

  EntryPhase: enum { IDLE, BEATS, QUEUED };

  TrackerEntry: record
    phase: EntryPhase;
    owner: Writeback;
  end;

  -- Top to partition
  CommandKind: enum { LINE_READ, ATOMIC_OP, LINE_WRITE };

  Command: record
    kind: CommandKind;
    id: 0..1;
    owner: 0..1;
  end;

  CommandQueue: record
    count: 0..CREDITS;
    item: array [0..CREDITS-1] of Command;
  end;

  -- Partition to top
  LineReturn: record
    tag: Tag;
    owner: Request;
  end;

  ReturnFifo: record
    count: 0..FIFO_DEPTH;
    item: array [0..FIFO_DEPTH-1] of LineReturn;
  end;

  Acknowledge: record
    entry: Entry;
    owner: Writeback;
  end;

  AckFifo: record
    count: 0..FIFO_DEPTH;
    item: array [0..FIFO_DEPTH-1] of Acknowledge;
  end;

  -- Partition atomic unit
  SlotPhase: enum { EMPTY, READING, COMPUTED, WRITING, ACKED };

  AtomicSlot: record
    phase: SlotPhase;
    tag: Tag;
    owner: Request;
    returned: boolean;
  end;

  -- Controller
  Outstanding: record
    busy: boolean;
    owner: 0..1;
  end;

  TopSide: enum { RUNNING, RESETTING, FLUSHING };

var
  request: array [Request] of HostRequest;
  writeback: array [Writeback] of HostWriteback;
  accepted: array [Stream] of AcceptOrder;

  tags: array [Tag] of TagState;
  stage_busy: boolean;
  stage_tag: Tag;
  lists: array [Stream] of StreamList;
  tracker: array [Entry] of TrackerEntry;
  credits_ok: boolean;
  commands: CommandQueue;

  drain: boolean;
  slots: array [Slot] of AtomicSlot;
  reading: array [Slot] of boolean;
  returns: ReturnFifo;
  acks: AckFifo;

  line_read: array [Tag] of Outstanding;
  line_write: array [Entry] of Outstanding;
  atomic_read: array [Slot] of boolean;
  atomic_write: array [Slot] of boolean;

  pin_low: boolean;
  top_side: TopSide;
  partition_reset: boolean;
  resets_left: 0..RESETS;
  quiet: boolean;

-- Common functions

function controller_busy(): boolean;
begin
  return exists t: Tag do line_read[t].busy end
    | exists e: Entry do line_write[e].busy end
    | exists s: Slot do atomic_read[s] | atomic_write[s] end;
end;

function atomic_open(): boolean;
begin
  return exists s: Slot do slots[s].phase = READING | slots[s].phase = COMPUTED end;
end;

function tracker_match(): boolean;
begin
  return exists e: Entry do tracker[e].phase != IDLE end;
end;

function lowest_match(): Entry;
begin
  for e: Entry do
    if tracker[e].phase != IDLE then return e; endif;
  endfor;
  error "no tracker entry matches";
end;

function credit_free(): boolean;
begin
  return credits_ok & commands.count < CREDITS;
end;

function unwritten(w: Writeback): boolean;
begin
  return writeback[w].progress = ACTIVE & !writeback[w].written;
end;

function finished(): boolean;
begin
  return forall r: Request do request[r].progress != ACTIVE end
    & forall w: Writeback do writeback[w].progress != ACTIVE end
    & forall t: Tag do !tags[t].used & !tags[t].held end
    & forall e: Entry do tracker[e].phase = IDLE end;
end;

procedure clear_tag(t: Tag);
begin
  tags[t].used := false;
  tags[t].held := false;
  tags[t].parked := false;
  tags[t].woken := false;
  tags[t].issued := false;
  tags[t].complete := false;
  tags[t].failed := false;
  undefine tags[t].wait;
  undefine tags[t].kind;
  undefine tags[t].stream;
  undefine tags[t].owner;
end;

procedure clear_entry(e: Entry);
begin
  tracker[e].phase := IDLE;
  undefine tracker[e].owner;
end;

procedure clear_slot(s: Slot);
begin
  slots[s].phase := EMPTY;
  undefine slots[s].tag;
  undefine slots[s].owner;
  undefine slots[s].returned;
end;

procedure finish_request(r: Request);
begin
  request[r].progress := FINISHED;
  undefine request[r].kind;
  undefine request[r].stream;
  undefine request[r].tag;
  for w: Writeback do request[r].need[w] := false; endfor;
end;

procedure push_command(kind: CommandKind; id: 0..1; owner: 0..1);
begin
  assert commands.count < CREDITS "command sent without a credit";
  -- Drop the command while the partition is in reset, because its crossing FIFO is held clear.
  if !partition_reset then
    commands.item[commands.count].kind := kind;
    commands.item[commands.count].id := id;
    commands.item[commands.count].owner := owner;
    commands.count := commands.count + 1;
  endif;
end;

procedure pop_command();
begin
  for i := 0 to CREDITS - 2 do
    if i + 1 < commands.count then
      commands.item[i] := commands.item[i + 1];
    endif;
  endfor;
  commands.count := commands.count - 1;
  undefine commands.item[commands.count];
end;

procedure push_return(t: Tag; owner: Request);
begin
  assert returns.count < FIFO_DEPTH "return FIFO overflow";
  returns.item[returns.count].tag := t;
  returns.item[returns.count].owner := owner;
  returns.count := returns.count + 1;
end;

procedure pop_return();
begin
  for i := 0 to FIFO_DEPTH - 2 do
    if i + 1 < returns.count then
      returns.item[i] := returns.item[i + 1];
    endif;
  endfor;
  returns.count := returns.count - 1;
  undefine returns.item[returns.count];
end;

procedure push_ack(e: Entry; owner: Writeback);
begin
  assert acks.count < FIFO_DEPTH "acknowledge FIFO overflow";
  acks.item[acks.count].entry := e;
  acks.item[acks.count].owner := owner;
  acks.count := acks.count + 1;
end;

procedure pop_ack();
begin
  for i := 0 to FIFO_DEPTH - 2 do
    if i + 1 < acks.count then
      acks.item[i] := acks.item[i + 1];
    endif;
  endfor;
  acks.count := acks.count - 1;
  undefine acks.item[acks.count];
end;

-- Writeback w is written or dropped, so no request waits for it any longer.
procedure retire_writeback(w: Writeback);
begin
  writeback[w].written := true;
  undefine writeback[w].older;
  if unwritten(1 - w) then writeback[1 - w].older := false; endif;
  for r: Request do request[r].need[w] := false; endfor;
end;

procedure finish_writeback(w: Writeback);
begin
  if unwritten(w) then retire_writeback(w); endif;
  writeback[w].progress := FINISHED;
  undefine writeback[w].written;
  undefine writeback[w].older;
end;

procedure release_entry(e: Entry);
begin
  finish_writeback(tracker[e].owner);
  clear_entry(e);
  for t: Tag do
    if tags[t].parked & tags[t].wait = e then
      tags[t].parked := false;
      undefine tags[t].wait;
      tags[t].woken := true;
    endif;
  endfor;
end;

procedure clear_partition();
begin
  commands.count := 0;
  for i := 0 to CREDITS - 1 do undefine commands.item[i]; endfor;
  returns.count := 0;
  for i := 0 to FIFO_DEPTH - 1 do undefine returns.item[i]; endfor;
  acks.count := 0;
  for i := 0 to FIFO_DEPTH - 1 do undefine acks.item[i]; endfor;
  for s: Slot do clear_slot(s); reading[s] := false; endfor;
end;

procedure clear_controller();
begin
  for t: Tag do line_read[t].busy := false; undefine line_read[t].owner; endfor;
  for e: Entry do line_write[e].busy := false; undefine line_write[e].owner; endfor;
  for s: Slot do atomic_read[s] := false; atomic_write[s] := false; endfor;
end;

-- Check that a read or atomic reaching memory sees every writeback accepted no later than itself.
procedure check_fresh(owner: Request);
begin
  if request[owner].progress = ACTIVE then
    for w: Writeback do
      assert !request[owner].need[w] "read issued ahead of an earlier writeback to its line";
    endfor;
  endif;
end;

-- Check that a write reaching memory falls between no atomic's read and write.
procedure check_indivisible(own: 0..SLOT_COUNT);
begin
  for s: Slot do
    if s != own then
      assert !reading[s] "write between the read and the write of an atomic";
    endif;
  endfor;
end;

startstate "idle"
begin
  for r: Request do
    request[r].progress := PENDING;
    undefine request[r].kind;
    undefine request[r].stream;
    undefine request[r].tag;
    for w: Writeback do request[r].need[w] := false; endfor;
  endfor;
  for w: Writeback do
    writeback[w].progress := PENDING;
    undefine writeback[w].written;
    undefine writeback[w].older;
  endfor;
  for s: Stream do
    accepted[s].count := 0;
    for i := 0 to 1 do undefine accepted[s].item[i]; endfor;
    lists[s].count := 0;
    for i := 0 to TAG_COUNT - 1 do undefine lists[s].item[i]; endfor;
  endfor;
  for t: Tag do clear_tag(t); endfor;
  stage_busy := false;
  undefine stage_tag;
  for e: Entry do clear_entry(e); endfor;
  credits_ok := true;
  drain := false;
  clear_partition();
  clear_controller();
  pin_low := false;
  top_side := RUNNING;
  partition_reset := false;
  resets_left := RESETS;
  quiet := false;
end;

-- Accept host requests

ruleset r: Request; k: Kind; s: Stream do
  rule "accept request"
    !quiet & request[r].progress = PENDING & (r = 0 | request[0].progress != PENDING)
    & !stage_busy
    & exists t: Tag do !tags[t].used & !tags[t].held end
  ==>
  var t: Tag;
  begin
    for i := TAG_COUNT - 1 to 0 by -1 do
      if !tags[i].used & !tags[i].held then t := i; endif;
    endfor;
    for o: Request do
      assert !(request[o].progress = ACTIVE & request[o].tag = t) "tag given to two requests";
    endfor;

    request[r].progress := ACTIVE;
    request[r].kind := k;
    request[r].stream := s;
    request[r].tag := t;
    for w: Writeback do request[r].need[w] := unwritten(w); endfor;
    accepted[s].item[accepted[s].count] := r;
    accepted[s].count := accepted[s].count + 1;

    clear_tag(t);
    tags[t].used := true;
    tags[t].kind := k;
    tags[t].stream := s;
    tags[t].owner := r;
    lists[s].item[lists[s].count] := t;
    lists[s].count := lists[s].count + 1;
    stage_busy := true;
    stage_tag := t;
  end;
end;

-- Search and park in S2

rule "search"
  stage_busy
  & (top_side != RUNNING
     | (tracker_match() & tags[stage_tag].kind = READ)
     | (!tracker_match() & credit_free()))
==>
var t: Tag;
begin
  t := stage_tag;
  if top_side != RUNNING then
    tags[t].complete := true;
    tags[t].failed := true;
    tags[t].held := true;
  elsif tracker_match() then
    tags[t].parked := true;
    tags[t].wait := lowest_match();
  else
    assert tags[t].used & !tags[t].complete "completed or free tag dispatched";
    tags[t].issued := true;
    if tags[t].kind = READ then
      push_command(LINE_READ, t, tags[t].owner);
    else
      push_command(ATOMIC_OP, t, tags[t].owner);
    endif;
  endif;
  stage_busy := false;
  undefine stage_tag;
end;

ruleset t: Tag do
  rule "re-dispatch"
    tags[t].woken & !stage_busy
  ==>
  begin
    tags[t].woken := false;
    stage_busy := true;
    stage_tag := t;
  end;
end;

-- Accept writebacks

-- The beats of one writeback come before the next one's, so a second cannot start while one is in BEATS.
ruleset w: Writeback do
  rule "accept writeback"
    !quiet & writeback[w].progress = PENDING & (w = 0 | writeback[0].progress != PENDING)
    & top_side = RUNNING
    & exists e: Entry do tracker[e].phase = IDLE end
    & forall e: Entry do tracker[e].phase != BEATS end
  ==>
  var e: Entry;
  begin
    for i := ENTRY_COUNT - 1 to 0 by -1 do
      if tracker[i].phase = IDLE then e := i; endif;
    endfor;
    writeback[w].progress := ACTIVE;
    writeback[w].written := false;
    writeback[w].older := unwritten(1 - w);
    tracker[e].phase := BEATS;
    tracker[e].owner := w;
  end;
end;

ruleset e: Entry do
  rule "send write command"
    tracker[e].phase = BEATS & top_side = RUNNING & credit_free()
  ==>
  begin
    tracker[e].phase := QUEUED;
    push_command(LINE_WRITE, e, tracker[e].owner);
  end;
end;

-- Issue commands in the partition

rule "issue command"
  !partition_reset & !drain & commands.count > 0 & !atomic_open()
  & (commands.item[0].kind != ATOMIC_OP | exists s: Slot do slots[s].phase = EMPTY end)
==>
var head: Command;
    s: Slot;
begin
  head := commands.item[0];
  pop_command();
  switch head.kind
  case LINE_READ:
    assert !line_read[head.id].busy "read identifier still outstanding";
    check_fresh(head.owner);
    line_read[head.id].busy := true;
    line_read[head.id].owner := head.owner;
  case LINE_WRITE:
    assert !line_write[head.id].busy "write identifier still outstanding";
    check_indivisible(SLOT_COUNT);
    if unwritten(head.owner) then
      assert !writeback[head.owner].older "writebacks written out of acceptance order";
      retire_writeback(head.owner);
    endif;
    line_write[head.id].busy := true;
    line_write[head.id].owner := head.owner;
  case ATOMIC_OP:
    for i := SLOT_COUNT - 1 to 0 by -1 do
      if slots[i].phase = EMPTY then s := i; endif;
    endfor;
    assert !atomic_read[s] "atomic read identifier still outstanding";
    check_fresh(head.owner);
    slots[s].phase := READING;
    slots[s].tag := head.id;
    slots[s].owner := head.owner;
    slots[s].returned := false;
    atomic_read[s] := true;
    reading[s] := true;
  endswitch;
end;

ruleset s: Slot do
  rule "issue atomic write"
    !partition_reset & slots[s].phase = COMPUTED
  ==>
  begin
    assert !atomic_write[s] "atomic write identifier still outstanding";
    check_indivisible(s);
    reading[s] := false;
    atomic_write[s] := true;
    slots[s].phase := WRITING;
  end;

  rule "return atomic old value"
    !partition_reset
    & (slots[s].phase = COMPUTED | slots[s].phase = WRITING | slots[s].phase = ACKED)
    & !slots[s].returned
  ==>
  begin
    push_return(slots[s].tag, slots[s].owner);
    slots[s].returned := true;
    if slots[s].phase = ACKED then clear_slot(s); endif;
  end;
end;

-- Answer from the controller

ruleset t: Tag do
  rule "answer read"
    !partition_reset & line_read[t].busy
  ==>
  begin
    if !drain then push_return(t, line_read[t].owner); endif;
    line_read[t].busy := false;
    undefine line_read[t].owner;
    if !controller_busy() then drain := false; endif;
  end;
end;

ruleset e: Entry do
  rule "answer write"
    !partition_reset & line_write[e].busy
  ==>
  begin
    if !drain then push_ack(e, line_write[e].owner); endif;
    line_write[e].busy := false;
    undefine line_write[e].owner;
    if !controller_busy() then drain := false; endif;
  end;
end;

ruleset s: Slot do
  rule "answer atomic read"
    !partition_reset & atomic_read[s]
  ==>
  begin
    atomic_read[s] := false;
    if !drain then
      assert slots[s].phase = READING "atomic read answer for an idle slot";
      slots[s].phase := COMPUTED;
    endif;
    if !controller_busy() then drain := false; endif;
  end;

  rule "answer atomic write"
    !partition_reset & atomic_write[s]
  ==>
  begin
    atomic_write[s] := false;
    if !drain then
      assert slots[s].phase = WRITING "atomic write answer for an idle slot";
      if slots[s].returned then clear_slot(s); else slots[s].phase := ACKED; endif;
    endif;
    if !controller_busy() then drain := false; endif;
  end;
end;

-- Capture at the top

rule "take return"
  returns.count > 0
==>
var head: LineReturn;
begin
  head := returns.item[0];
  pop_return();
  if top_side != RESETTING then
    assert tags[head.tag].used & tags[head.tag].issued & !tags[head.tag].complete
      "return for a tag that expects none";
    assert tags[head.tag].owner = head.owner "return from an earlier use of the tag";
    tags[head.tag].complete := true;
  endif;
end;

rule "take acknowledge"
  acks.count > 0
==>
var head: Acknowledge;
begin
  head := acks.item[0];
  pop_ack();
  if top_side != RESETTING then
    assert tracker[head.entry].phase = QUEUED "acknowledge for an entry that expects none";
    assert tracker[head.entry].owner = head.owner "acknowledge from an earlier use of the entry";
    release_entry(head.entry);
  endif;
end;

-- Take completions

ruleset s: Stream do
  rule "take completion"
    lists[s].count > 0 & tags[lists[s].item[0]].complete
  ==>
  var t: Tag;
      r: Request;
  begin
    t := lists[s].item[0];
    r := tags[t].owner;
    assert request[r].progress = ACTIVE & request[r].tag = t "completion for a request that is gone";
    assert accepted[s].count > 0 & accepted[s].item[0] = r "completion out of acceptance order";

    if accepted[s].count > 1 then accepted[s].item[0] := accepted[s].item[1]; endif;
    undefine accepted[s].item[accepted[s].count - 1];
    accepted[s].count := accepted[s].count - 1;
    finish_request(r);

    if lists[s].count > 1 then lists[s].item[0] := lists[s].item[1]; endif;
    undefine lists[s].item[lists[s].count - 1];
    lists[s].count := lists[s].count - 1;
    if tags[t].held then
      tags[t].used := false;
    else
      clear_tag(t);
    endif;
  end;
end;

rule "return path idle"
  top_side = RUNNING & !partition_reset & returns.count = 0
  & exists t: Tag do tags[t].held end
==>
begin
  for t: Tag do
    if tags[t].held then
      tags[t].held := false;
      if !tags[t].used then clear_tag(t); endif;
    endif;
  endfor;
end;

rule "return credits"
  !credits_ok & !partition_reset & top_side != RESETTING
==>
begin
  credits_ok := true;
end;

-- Reset the channel

rule "channel reset pin falls"
  resets_left > 0 & !pin_low & top_side = RUNNING & !partition_reset
==>
begin
  resets_left := resets_left - 1;
  pin_low := true;
end;

rule "channel reset reaches the top"
  pin_low & top_side != RESETTING
==>
begin
  top_side := RESETTING;
  credits_ok := false;
  -- Clear parked and re-dispatch flags too, or the entries dropped below wake the failed tags.
  for t: Tag do
    if tags[t].used & !tags[t].complete then
      tags[t].complete := true;
      tags[t].failed := true;
      tags[t].held := true;
      tags[t].parked := false;
      undefine tags[t].wait;
      tags[t].woken := false;
    endif;
  endfor;
  for e: Entry do
    if tracker[e].phase != IDLE then release_entry(e); endif;
  endfor;
end;

rule "channel reset reaches the partition"
  pin_low & !partition_reset
==>
begin
  partition_reset := true;
  drain := false;
  clear_partition();
  clear_controller();
end;

rule "channel reset pin rises"
  pin_low & top_side = RESETTING & partition_reset
==>
begin
  pin_low := false;
end;

rule "channel reset leaves the top"
  !pin_low & top_side = RESETTING
==>
begin
  top_side := FLUSHING;
end;

rule "channel reset leaves the partition"
  !pin_low & partition_reset
==>
begin
  partition_reset := false;
end;

-- The flush lasts eight cycles, long enough for S2 to decide on the request it holds.
rule "channel flush ends"
  top_side = FLUSHING & !partition_reset
  & !(stage_busy & tags[stage_tag].complete)
==>
begin
  top_side := RUNNING;
end;

-- Reset the port

rule "port reset"
  resets_left > 0 & !pin_low & top_side = RUNNING & !partition_reset
==>
begin
  resets_left := resets_left - 1;
  for r: Request do
    if request[r].progress = ACTIVE then finish_request(r); endif;
  endfor;
  for w: Writeback do
    if writeback[w].progress = ACTIVE then finish_writeback(w); endif;
  endfor;
  for s: Stream do
    accepted[s].count := 0;
    for i := 0 to 1 do undefine accepted[s].item[i]; endfor;
    lists[s].count := 0;
    for i := 0 to TAG_COUNT - 1 do undefine lists[s].item[i]; endfor;
  endfor;
  for t: Tag do clear_tag(t); endfor;
  stage_busy := false;
  undefine stage_tag;
  for e: Entry do clear_entry(e); endfor;
  credits_ok := false;

  -- Drop every atomic that has not issued its write. The controller is not reset, so
  -- the partition counts what is outstanding and discards its answers.
  clear_partition();
  drain := controller_busy();
end;

-- Let the checker see runs in which no new request, writeback or reset comes.
rule "stop traffic"
  !quiet
==>
begin
  quiet := true;
  resets_left := 0;
end;

-- Keep a finished run from counting as a deadlock.
rule "rest"
  quiet & finished()
==>
begin
end;

-- Checks

invariant "a tag has one owner"
  forall a: Request do forall b: Request do
    (a != b & request[a].progress = ACTIVE & request[b].progress = ACTIVE)
      -> request[a].tag != request[b].tag
  end end
  & forall r: Request do
    request[r].progress = ACTIVE
      -> (tags[request[r].tag].used & tags[request[r].tag].owner = r)
  end;

invariant "a tracker entry has one owner"
  forall a: Entry do forall b: Entry do
    (a != b & tracker[a].phase != IDLE & tracker[b].phase != IDLE)
      -> tracker[a].owner != tracker[b].owner
  end end
  & forall e: Entry do
    tracker[e].phase != IDLE -> writeback[tracker[e].owner].progress = ACTIVE
  end;

invariant "nothing in flight for a free tag"
  forall t: Tag do
    (!tags[t].used & !tags[t].held) ->
      (!(line_read[t].busy & !drain)
       & forall i: 0..CREDITS-1 do
           i < commands.count -> !(commands.item[i].kind != LINE_WRITE & commands.item[i].id = t)
         end
       & forall i: 0..FIFO_DEPTH-1 do i < returns.count -> returns.item[i].tag != t end
       & forall s: Slot do (slots[s].phase != EMPTY & !slots[s].returned) -> slots[s].tag != t end)
  end;

invariant "nothing in flight for a free entry"
  top_side = RUNNING ->
  forall e: Entry do
    tracker[e].phase = IDLE ->
      (!(line_write[e].busy & !drain)
       & forall i: 0..CREDITS-1 do
           i < commands.count -> !(commands.item[i].kind = LINE_WRITE & commands.item[i].id = e)
         end
       & forall i: 0..FIFO_DEPTH-1 do i < acks.count -> acks.item[i].entry != e end)
  end;

liveness "every request completes and every entry is freed"
  finished();
