-- ============================================================================
-- rcs_messages.m  Message model of slot pinning, dispatch and reorder
-- ============================================================================

-- Smallest size at which reads collide: two host queues of two reorder
-- entries, three key tags in one bucket of two ways, three slots, one
-- channel with two dies of one credit each, and one cipher lane.

const
  QUEUES        : 2;
  SEQS          : 2;
  TAGS          : 3;
  SLOTS         : 3;
  WAYS          : 2;
  DIES          : 2;
  CREDITS       : 1;

type
  QueueId       : scalarset(QUEUES);
  SeqNum        : 0..SEQS-1;
  KeyTag        : scalarset(TAGS);
  SlotId        : scalarset(SLOTS);
  WayId         : scalarset(WAYS);
  DieId         : scalarset(DIES);
  CreditIndex   : 0..CREDITS-1;
  CreditCount   : 0..CREDITS;
  QueueCount    : 0..SEQS;
  PinCount      : 0..QUEUES*SEQS;

  Read : record
    queue       : QueueId;
    seq         : SeqNum;
    tag         : KeyTag;
    slot        : SlotId;
  end;

  Way : record
    valid       : boolean;
    slot        : SlotId;
  end;

  Dispatch : record
    valid       : boolean;
    read        : Read;
    die         : DieId;
    retire      : boolean;
  end;

  Pending : record
    valid       : boolean;
    read        : Read;
  end;

  -- fresh is false for work a channel kept across a reset
  ChannelRead : record
    valid       : boolean;
    read        : Read;
    fresh       : boolean;
  end;

  LaneRequest : record
    valid       : boolean;
    slot        : SlotId;
    tag         : KeyTag;
    retired     : boolean;
  end;

  -- tag is the key schedule the lane loaded, kept for the check only
  LaneSlot : record
    valid       : boolean;
    slot        : SlotId;
    tag         : KeyTag;
  end;

  -- Reorder bank word: which read's result it holds
  Result : record
    queue       : QueueId;
    seq         : SeqNum;
    fresh       : boolean;
  end;

var
  -- slot map
  bucket        : array [WayId] of Way;
  slot_valid    : array [SlotId] of boolean;
  slot_tag      : array [SlotId] of KeyTag;
  pin           : array [SlotId] of PinCount;

  -- queue numbering and dispatch
  next_seq      : array [QueueId] of SeqNum;
  head          : array [QueueId] of SeqNum;
  outstanding   : array [QueueId] of QueueCount;
  dispatch      : Dispatch;
  credit        : array [DieId] of CreditCount;

  -- partition
  region        : array [DieId] of array [CreditIndex] of Pending;
  die_busy      : array [DieId] of boolean;
  die_queue     : array [DieId] of QueueId;
  die_seq       : array [DieId] of SeqNum;
  lane_request  : LaneRequest;
  lane_slot     : LaneSlot;

  -- channel
  channel       : array [DieId] of ChannelRead;

  -- reorder buffer
  done_flag     : array [QueueId] of array [SeqNum] of boolean;
  reorder_data  : array [QueueId] of array [SeqNum] of Result;

  -- checker state
  submitted     : array [QueueId] of array [SeqNum] of boolean;


-- ============================================================================
-- Slot map functions
-- ============================================================================

function way_hits(w : WayId; tag : KeyTag) : boolean;
begin
  return bucket[w].valid
       & slot_valid[bucket[w].slot]
       & slot_tag[bucket[w].slot] = tag;
end;

function tag_hits(tag : KeyTag) : boolean;
begin
  return exists w : WayId do way_hits(w, tag) endexists;
end;

-- Every hitting way names one slot, so the first one found is taken
function hit_slot(tag : KeyTag) : SlotId;
var found : boolean;
    s : SlotId;
begin
  found := false;
  for w : WayId do
    if way_hits(w, tag) then
      if found then
        assert bucket[w].slot = s "two ways hit with different slots";
      else
        found := true;
        s := bucket[w].slot;
      endif;
    endif;
  endfor;
  assert found "hit_slot without a hit";
  return s;
end;


function way_live(w : WayId) : boolean;
begin
  return bucket[w].valid & pin[bucket[w].slot] != 0;
end;

-- An invalid or unpinned way if there is one, else any way
function victim_allowed(w : WayId) : boolean;
begin
  return !way_live(w) | forall v : WayId do way_live(v) endforall;
end;


-- ============================================================================
-- Partition procedures
-- ============================================================================

-- A retired slot clears the lane hint that names it and cancels the hint
-- of a lane request still waiting with that slot.
procedure retire_slot(s : SlotId);
begin
  if lane_slot.valid & lane_slot.slot = s then
    undefine lane_slot;
    lane_slot.valid := false;
  endif;
  if lane_request.valid & lane_request.slot = s then
    lane_request.retired := true;
  endif;
end;


-- ============================================================================
-- Initial state
-- ============================================================================

-- Reset keeps the bucket word while it clears the slot valid flops, which
-- covers any bucket word left over at power-up.
startstate "power-up"
begin
  undefine bucket;
  for w : WayId do
    bucket[w].valid := false;
  endfor;
  undefine slot_tag;
  for s : SlotId do
    slot_valid[s] := false;
    pin[s]        := 0;
  endfor;

  for q : QueueId do
    next_seq[q]    := 0;
    head[q]        := 0;
    outstanding[q] := 0;
    for n : SeqNum do
      done_flag[q][n] := false;
      submitted[q][n] := false;
    endfor;
  endfor;
  undefine reorder_data;

  undefine dispatch;
  dispatch.valid := false;

  undefine region;
  undefine die_queue;
  undefine die_seq;
  undefine channel;
  for d : DieId do
    credit[d]         := CREDITS;
    die_busy[d]       := false;
    channel[d].valid  := false;
    for i : CreditIndex do
      region[d][i].valid := false;
    endfor;
  endfor;

  undefine lane_request;
  lane_request.valid := false;
  undefine lane_slot;
  lane_slot.valid := false;
end;


-- ============================================================================
-- Intake and slot map
-- ============================================================================

-- A done event from before a reset reaches the partition within a few
-- cycles after reset, long before a read accepted after reset can reach a
-- die, so intake waits here until every such event has arrived.
function intake_allowed(q : QueueId) : boolean;
begin
  return !dispatch.valid
       & outstanding[q] < SEQS
       & forall e : DieId do !channel[e].valid | channel[e].fresh endforall;
end;

procedure accept(q : QueueId; t : KeyTag; d : DieId; s : SlotId; miss : boolean);
begin
  pin[s] := pin[s] + 1;

  dispatch.valid       := true;
  dispatch.read.queue  := q;
  dispatch.read.seq    := next_seq[q];
  dispatch.read.tag    := t;
  dispatch.read.slot   := s;
  dispatch.die         := d;
  dispatch.retire      := miss;

  assert !submitted[q][next_seq[q]] "reorder entry reused while outstanding";
  submitted[q][next_seq[q]] := true;
  next_seq[q]    := (next_seq[q] + 1) % SEQS;
  outstanding[q] := outstanding[q] + 1;
end;

ruleset q : QueueId; t : KeyTag; d : DieId do
rule "intake hit"
  intake_allowed(q) & tag_hits(t)
==>
begin
  accept(q, t, d, hit_slot(t), false);
end;
endruleset;

-- The design takes the first free slot from its round-robin pointer and
-- the first invalid or unpinned way, else the way of its replacement
-- pointer. Any free slot and any allowed way are taken here, which covers
-- every pointer value.
ruleset q : QueueId; t : KeyTag; d : DieId; s : SlotId; w : WayId do
rule "intake miss"
  intake_allowed(q) & !tag_hits(t) & pin[s] = 0 & victim_allowed(w)
==>
begin
  bucket[w].valid := true;
  bucket[w].slot  := s;
  slot_valid[s]   := true;
  slot_tag[s]     := t;
  accept(q, t, d, s, true);
end;
endruleset;


-- ============================================================================
-- Dispatch to the partition, with the retire broadcast
-- ============================================================================

rule "dispatch"
  dispatch.valid & credit[dispatch.die] > 0
==>
var placed : boolean;
begin
  placed := false;
  for i : CreditIndex do
    if !placed & !region[dispatch.die][i].valid then
      region[dispatch.die][i].valid := true;
      region[dispatch.die][i].read  := dispatch.read;
      placed := true;
    endif;
  endfor;
  assert placed "pending entry for a full die region";
  credit[dispatch.die] := credit[dispatch.die] - 1;

  if dispatch.retire then
    retire_slot(dispatch.read.slot);
  endif;

  undefine dispatch;
  dispatch.valid := false;
end;


-- ============================================================================
-- Issue, lane request and done event
-- ============================================================================

-- The selector may take any pending read of an idle die; aging and lane
-- matching only choose among them.
ruleset d : DieId; i : CreditIndex do
rule "issue"
  !die_busy[d]
  & region[d][i].valid
  & !lane_request.valid
==>
begin
  assert !channel[d].valid "descriptor for a die the channel still holds";
  die_busy[d]  := true;
  die_queue[d] := region[d][i].read.queue;
  die_seq[d]   := region[d][i].read.seq;

  channel[d].valid := true;
  channel[d].read  := region[d][i].read;
  channel[d].fresh := true;

  lane_request.valid   := true;
  lane_request.slot    := region[d][i].read.slot;
  lane_request.tag     := region[d][i].read.tag;
  lane_request.retired := false;

  undefine region[d][i];
  region[d][i].valid := false;
  assert credit[d] < CREDITS "credit return beyond the region size";
  credit[d] := credit[d] + 1;
end;
endruleset;

rule "lane request sent"
  lane_request.valid
==>
begin
  if lane_request.retired then
    undefine lane_slot;
    lane_slot.valid := false;
  else
    lane_slot.valid := true;
    lane_slot.slot  := lane_request.slot;
    lane_slot.tag   := lane_request.tag;
  endif;
  undefine lane_request;
  lane_request.valid := false;
end;

-- The partition's forwarding register and the crossbar only delay the
-- completion, so acceptance and the write at the top are one step here.
ruleset d : DieId do
rule "done event"
  channel[d].valid
==>
var q : QueueId;
    n : SeqNum;
    s : SlotId;
begin
  q := channel[d].read.queue;
  n := channel[d].read.seq;
  s := channel[d].read.slot;
  if die_busy[d] & die_queue[d] = q & die_seq[d] = n then
    assert channel[d].fresh "done event from before reset accepted";
    die_busy[d] := false;
    undefine die_queue[d];
    undefine die_seq[d];

    assert submitted[q][n] "completion for a reorder entry not outstanding";
    assert !done_flag[q][n] "second completion for one reorder entry";
    assert pin[s] > 0 "pin count underflow";
    pin[s] := pin[s] - 1;
    done_flag[q][n] := true;
    reorder_data[q][n].queue := q;
    reorder_data[q][n].seq   := n;
    reorder_data[q][n].fresh := channel[d].fresh;
  else
    assert !channel[d].fresh "done event of a current read dropped";
  endif;
  undefine channel[d];
  channel[d].valid := false;
end;
endruleset;


-- ============================================================================
-- Drain at the top
-- ============================================================================

ruleset q : QueueId do
rule "drain"
  outstanding[q] > 0 & done_flag[q][head[q]]
==>
var n : SeqNum;
begin
  n := head[q];
  assert !isundefined(reorder_data[q][n].fresh) "drain of an unwritten reorder word";
  assert reorder_data[q][n].fresh "drain of a result from before reset";
  assert reorder_data[q][n].queue = q & reorder_data[q][n].seq = n
         "drain returned another read's result";
  assert submitted[q][n] "drain of an entry not outstanding";
  done_flag[q][n] := false;
  submitted[q][n] := false;
  undefine reorder_data[q][n];
  head[q]        := (n + 1) % SEQS;
  outstanding[q] := outstanding[q] - 1;
end;
endruleset;


-- ============================================================================
-- Reset
-- ============================================================================

-- Every flop clears. The bucket word and reorder data are SRAM and stay.
-- A channel may keep its read in flight and report it after reset.
rule "reset"
  exists q : QueueId do outstanding[q] != 0 endexists
==>
begin
  undefine slot_tag;
  for s : SlotId do
    slot_valid[s] := false;
    pin[s]        := 0;
  endfor;

  for q : QueueId do
    next_seq[q]    := 0;
    head[q]        := 0;
    outstanding[q] := 0;
    for n : SeqNum do
      done_flag[q][n] := false;
      submitted[q][n] := false;
    endfor;
  endfor;

  undefine dispatch;
  dispatch.valid := false;
  undefine region;
  undefine die_queue;
  undefine die_seq;
  for d : DieId do
    credit[d]   := CREDITS;
    die_busy[d] := false;
    for i : CreditIndex do
      region[d][i].valid := false;
    endfor;
    if channel[d].valid then
      channel[d].fresh := false;
    endif;
  endfor;

  undefine lane_request;
  lane_request.valid := false;
  undefine lane_slot;
  lane_slot.valid := false;
end;


-- ============================================================================
-- Ownership
-- ============================================================================

function slot_holds(r : Read) : boolean;
begin
  return slot_valid[r.slot] & slot_tag[r.slot] = r.tag;
end;

function reads_on_slot(s : SlotId) : PinCount;
var n : PinCount;
begin
  n := 0;
  if dispatch.valid & dispatch.read.slot = s then
    n := n + 1;
  endif;
  for d : DieId do
    for i : CreditIndex do
      if region[d][i].valid & region[d][i].read.slot = s then
        n := n + 1;
      endif;
    endfor;
    if channel[d].valid & channel[d].fresh & channel[d].read.slot = s then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

invariant "pin count equals the reads holding the slot"
  forall s : SlotId do pin[s] = reads_on_slot(s) endforall;

invariant "every pinned read's slot holds its key tag"
  (dispatch.valid -> slot_holds(dispatch.read))
  & (forall d : DieId do
       (forall i : CreditIndex do
          region[d][i].valid -> slot_holds(region[d][i].read)
        endforall)
       & ((channel[d].valid & channel[d].fresh) -> slot_holds(channel[d].read))
     endforall);

invariant "lane hint never names a slot of another key tag"
  forall d : DieId do
    forall i : CreditIndex do
      (region[d][i].valid & lane_slot.valid & lane_slot.slot = region[d][i].read.slot)
      -> lane_slot.tag = region[d][i].read.tag
    endforall
  endforall;

function region_used(d : DieId) : CreditCount;
var n : CreditCount;
begin
  n := 0;
  for i : CreditIndex do
    if region[d][i].valid then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

invariant "credits match free region entries"
  forall d : DieId do credit[d] + region_used(d) = CREDITS endforall;


-- ============================================================================
-- Data and order
-- ============================================================================

invariant "done flag only on an outstanding entry"
  forall q : QueueId do
    forall n : SeqNum do
      done_flag[q][n] -> submitted[q][n]
    endforall
  endforall;

invariant "outstanding entries are the ones between head and next"
  forall q : QueueId do
    forall n : SeqNum do
      submitted[q][n] = (((n + SEQS - head[q]) % SEQS) < outstanding[q])
    endforall
  endforall;


-- ============================================================================
-- Deadlock freedom
-- ============================================================================

liveness "every read drains and intake is free again"
  !dispatch.valid
  & (forall q : QueueId do outstanding[q] = 0 endforall)
  & (forall d : DieId do !channel[d].valid endforall);


-- ============================================================================
-- Collisions reached
-- ============================================================================

cover "all slots pinned"
  forall s : SlotId do pin[s] != 0 endforall;

cover "both ways live"
  forall w : WayId do way_live(w) endforall;

cover "both queues full"
  forall q : QueueId do outstanding[q] = SEQS endforall;

cover "pinned slot whose way was replaced"
  exists s : SlotId do
    pin[s] != 0 & !(exists w : WayId do bucket[w].valid & bucket[w].slot = s endexists)
  endexists;

cover "done event from before reset in flight"
  exists d : DieId do channel[d].valid & !channel[d].fresh endexists;

cover "retire cancels a waiting lane hint"
  lane_request.valid & lane_request.retired;
