-- ============================================================================
-- rcs_slotmap_pipe.m  Cycle model of the slot map pipeline
-- ============================================================================

-- One rule firing is one core_clk edge. The descriptor's stage register
-- names the cycle it is in, counted from the cycle in which its bucket
-- address sits in the SRAM wrapper's input register.
--
--   cycle 0  c0            address in wrapper input register, macro samples
--   cycle 1  c1            macro output
--   cycle 2  c2            bucket word in wrapper read data register,
--                          bypass of the write in flight (write_launch) and
--                          of the write made at the last edge (write_done),
--                          compare of each way's slot tag flops, hit
--                          vector registered
--   cycle 3  c3            decision: the allocation made in cycle 2 of this
--                          descriptor (allocated) corrects hits and word,
--                          then hit, allocation or stall; pin count, slot
--                          tag flops and allocation pointer written
--   cycle 4  write_launch  miss only: bucket word in wrapper input
--                          register, macro writes at the end of the cycle
--
-- The SRAM has one port, so the cycle after a miss decision carries no
-- read. That is the one intake bubble of a miss. A miss with every slot
-- pinned holds its descriptor in c3 and sends the descriptors in c0 to c2
-- back to the head of the intake buffer, which replays them in order once
-- the slot is allocated. Completions decrement pin counts in any cycle.
--
-- Size: three key tags, tags 0 and 1 in bucket 0 and tag 2 in bucket 1,
-- two ways per bucket, two slots, at most four reads pinned or in flight,
-- one completion per cycle.

const
  TAGS          : 3;
  BUCKETS       : 2;
  WAYS          : 2;
  SLOTS         : 2;
  READS         : 4;

type
  KeyTag        : 0..TAGS-1;
  BucketId      : 0..BUCKETS-1;
  WayId         : 0..WAYS-1;
  SlotId        : 0..SLOTS-1;
  ReadCount     : 0..READS;
  IntakeIndex   : 0..READS-1;

  Way : record
    valid       : boolean;
    slot        : SlotId;
  end;

  Word          : array [WayId] of Way;
  HitVector     : array [WayId] of boolean;

  AddressStage : record
    valid       : boolean;
    tag         : KeyTag;
  end;

  ReadStage : record
    valid       : boolean;
    tag         : KeyTag;
    word        : Word;
  end;

  DecideStage : record
    valid       : boolean;
    tag         : KeyTag;
    word        : Word;
    hit         : HitVector;
  end;

  WriteStage : record
    valid       : boolean;
    bucket      : BucketId;
    word        : Word;
  end;

  Allocation : record
    valid       : boolean;
    bucket      : BucketId;
    way         : WayId;
    slot        : SlotId;
    tag         : KeyTag;
  end;

var
  -- bucket SRAM and flops
  bucket_word   : array [BucketId] of Word;
  slot_valid    : array [SlotId] of boolean;
  slot_tag      : array [SlotId] of KeyTag;
  pin           : array [SlotId] of ReadCount;
  alloc_pointer : SlotId;
  way_pointer   : WayId;

  -- intake buffer, head at index 0
  intake        : array [IntakeIndex] of KeyTag;
  intake_count  : ReadCount;

  -- pipeline
  c0            : AddressStage;
  c1            : ReadStage;
  c2            : ReadStage;
  c3            : DecideStage;
  write_launch  : WriteStage;
  write_done    : WriteStage;
  allocated     : Allocation;

  -- checker state
  owner         : array [SlotId] of KeyTag;


-- ============================================================================
-- Functions
-- ============================================================================

-- Tag bits 7:0 XOR tag bits 15:8 in the design
function hash(t : KeyTag) : BucketId;
begin
  if t < 2 then
    return 0;
  else
    return 1;
  endif;
end;

function stages_busy() : ReadCount;
var n : ReadCount;
begin
  n := 0;
  if c0.valid then n := n + 1; endif;
  if c1.valid then n := n + 1; endif;
  if c2.valid then n := n + 1; endif;
  if c3.valid then n := n + 1; endif;
  return n;
end;

function pins_total() : 0..READS*SLOTS;
var n : 0..READS*SLOTS;
begin
  n := 0;
  for s : SlotId do
    n := n + pin[s];
  endfor;
  return n;
end;

function free_slot_exists() : boolean;
begin
  return exists s : SlotId do pin[s] = 0 endexists;
end;

-- Round-robin from the allocation pointer
function free_slot() : SlotId;
var s : SlotId;
begin
  s := alloc_pointer;
  for i : SlotId do
    if pin[s] = 0 then
      return s;
    endif;
    s := (s + 1) % SLOTS;
  endfor;
  error "free_slot with every slot pinned";
end;

function way_live(word : Word; w : WayId) : boolean;
begin
  return word[w].valid & pin[word[w].slot] != 0;
end;

-- First invalid or unpinned way, else the replacement pointer
function victim_way(word : Word) : WayId;
begin
  for w : WayId do
    if !way_live(word, w) then
      return w;
    endif;
  endfor;
  return way_pointer;
end;

-- Bucket as if every decided write had been made at once
function bucket_now(b : BucketId) : Word;
begin
  if write_launch.valid & write_launch.bucket = b then
    return write_launch.word;
  endif;
  return bucket_word[b];
end;

function same_word(x : Word; y : Word) : boolean;
begin
  return forall w : WayId do
           x[w].valid = y[w].valid & (!x[w].valid | x[w].slot = y[w].slot)
         endforall;
end;

-- Cycle 2 compare against the slot tag flops of this cycle
function way_hits(word : Word; w : WayId; t : KeyTag) : boolean;
begin
  return word[w].valid
       & slot_valid[word[w].slot]
       & slot_tag[word[w].slot] = t;
end;


-- ============================================================================
-- Initial state
-- ============================================================================

-- Bucket 0 powers up with any word, bucket 1 with both ways invalid
ruleset garbage0 : 0..SLOTS; garbage1 : 0..SLOTS do
startstate "power-up"
begin
  undefine bucket_word;
  for b : BucketId do
    for w : WayId do
      bucket_word[b][w].valid := false;
    endfor;
  endfor;
  if garbage0 < SLOTS then
    bucket_word[0][0].valid := true;
    bucket_word[0][0].slot  := garbage0;
  endif;
  if garbage1 < SLOTS then
    bucket_word[0][1].valid := true;
    bucket_word[0][1].slot  := garbage1;
  endif;

  undefine slot_tag;
  for s : SlotId do
    slot_valid[s] := false;
    pin[s]        := 0;
  endfor;
  alloc_pointer := 0;
  way_pointer   := 0;

  undefine intake;
  intake_count := 0;

  undefine c0;
  undefine c1;
  undefine c2;
  undefine c3;
  undefine write_launch;
  undefine write_done;
  undefine allocated;
  c0.valid           := false;
  c1.valid           := false;
  c2.valid           := false;
  c3.valid           := false;
  write_launch.valid := false;
  write_done.valid   := false;
  allocated.valid    := false;

  undefine owner;
end;
endruleset;


-- ============================================================================
-- Clock edge
-- ============================================================================

-- host = TAGS offers no descriptor, done = SLOTS brings no completion
ruleset host : 0..TAGS; done : 0..SLOTS do
rule "core_clk"
  (host = TAGS | intake_count + stages_busy() + pins_total() < READS)
  & (done = SLOTS | pin[done] > 0)
==>
var
  -- cycle 3
  tag3          : KeyTag;
  bucket3       : BucketId;
  word3         : Word;
  hit3          : HitVector;
  hit_found     : boolean;
  decided       : boolean;
  miss          : boolean;
  stall         : boolean;
  slot3         : SlotId;
  way3          : WayId;

  -- cycle 2
  word2         : Word;
  hit2          : HitVector;

  -- cycle 0
  read_word     : Word;
  next_intake   : array [IntakeIndex] of KeyTag;
  next_count    : ReadCount;
begin
  -- Cycle 3 decision
  decided   := false;
  miss      := false;
  stall     := false;
  hit_found := false;
  if c3.valid then
    tag3    := c3.tag;
    bucket3 := hash(tag3);
    word3   := c3.word;
    hit3    := c3.hit;

    -- Allocation made in this descriptor's cycle 2
    if allocated.valid then
      for w : WayId do
        if word3[w].valid & word3[w].slot = allocated.slot then
          hit3[w] := allocated.tag = tag3;
        endif;
      endfor;
      if allocated.bucket = bucket3 then
        word3[allocated.way].valid := true;
        word3[allocated.way].slot  := allocated.slot;
        hit3[allocated.way]        := allocated.tag = tag3;
      endif;
    endif;

    -- Against the bucket and flops with every earlier decision made
    assert same_word(word3, bucket_now(bucket3)) "cycle 3 bucket word misses an earlier write";
    for w : WayId do
      assert hit3[w] = way_hits(word3, w, tag3) "cycle 3 hit differs from the slot tag flops";
    endfor;

    for w : WayId do
      if hit3[w] then
        if hit_found then
          assert word3[w].slot = slot3 "two ways hit with different slots";
        else
          hit_found := true;
          slot3     := word3[w].slot;
        endif;
      endif;
    endfor;

    if allocated.valid & allocated.tag = tag3 then
      assert hit_found & slot3 = allocated.slot "back-to-back descriptors of one key tag got two slots";
    endif;

    if hit_found then
      decided := true;
    elsif free_slot_exists() then
      decided := true;
      miss    := true;
      slot3   := free_slot();
      way3    := victim_way(word3);
    else
      stall := true;
    endif;
  endif;

  -- Cycle 2 bypass and compare
  if c2.valid then
    word2 := c2.word;
    if write_done.valid & write_done.bucket = hash(c2.tag) then
      word2 := write_done.word;
    endif;
    if write_launch.valid & write_launch.bucket = hash(c2.tag) then
      word2 := write_launch.word;
    endif;
    for w : WayId do
      hit2[w] := way_hits(word2, w, c2.tag);
    endfor;
  endif;

  -- SRAM port at the clock edge
  assert !(c0.valid & write_launch.valid) "read and write on the slot map port in one cycle";
  if c0.valid then
    read_word := bucket_word[hash(c0.tag)];
  endif;
  write_done := write_launch;
  if write_launch.valid then
    bucket_word[write_launch.bucket] := write_launch.word;
  endif;

  -- Decision results into the flops
  undefine write_launch;
  write_launch.valid := false;
  undefine allocated;
  allocated.valid := false;
  if decided then
    if miss then
      if way_live(word3, way3) then
        way_pointer := (way_pointer + 1) % WAYS;
      endif;
      word3[way3].valid := true;
      word3[way3].slot  := slot3;
      write_launch.valid  := true;
      write_launch.bucket := bucket3;
      write_launch.word   := word3;
      allocated.valid  := true;
      allocated.bucket := bucket3;
      allocated.way    := way3;
      allocated.slot   := slot3;
      allocated.tag    := tag3;
      slot_valid[slot3] := true;
      slot_tag[slot3]   := tag3;
      alloc_pointer     := (slot3 + 1) % SLOTS;
    endif;

    assert slot_valid[slot3] & slot_tag[slot3] = tag3 "hit on a slot holding another key tag";
    if pin[slot3] != 0 then
      assert owner[slot3] = tag3 "slot pinned by two key tags";
    endif;
    owner[slot3] := tag3;
    pin[slot3]   := pin[slot3] + 1;
  endif;

  -- Completion in the same cycle
  if done < SLOTS then
    pin[done] := pin[done] - 1;
    if pin[done] = 0 then
      undefine owner[done];
    endif;
  endif;

  -- Pipeline advance, or replay behind a stalled c3
  undefine next_intake;
  next_count := 0;
  if stall then
    c3.word := word3;
    c3.hit  := hit3;
    if c2.valid then
      next_intake[next_count] := c2.tag;
      next_count := next_count + 1;
    endif;
    if c1.valid then
      next_intake[next_count] := c1.tag;
      next_count := next_count + 1;
    endif;
    if c0.valid then
      next_intake[next_count] := c0.tag;
      next_count := next_count + 1;
    endif;
    for i : IntakeIndex do
      if i < intake_count then
        next_intake[next_count] := intake[i];
        next_count := next_count + 1;
      endif;
    endfor;
    undefine c0;
    undefine c1;
    undefine c2;
    c0.valid := false;
    c1.valid := false;
    c2.valid := false;
  else
    undefine c3;
    c3.valid := c2.valid;
    if c2.valid then
      c3.tag  := c2.tag;
      c3.word := word2;
      c3.hit  := hit2;
    endif;
    c2 := c1;
    undefine c1;
    c1.valid := c0.valid;
    if c0.valid then
      c1.tag  := c0.tag;
      c1.word := read_word;
    endif;
    undefine c0;
    c0.valid := false;
    for i : IntakeIndex do
      if i < intake_count then
        next_intake[next_count] := intake[i];
        next_count := next_count + 1;
      endif;
    endfor;
    if !miss & next_count > 0 then
      c0.valid := true;
      c0.tag   := next_intake[0];
      for i : IntakeIndex do
        if i + 1 < next_count then
          next_intake[i] := next_intake[i + 1];
        endif;
      endfor;
      undefine next_intake[next_count - 1];
      next_count := next_count - 1;
    endif;
  endif;

  -- Host offer
  if host < TAGS then
    next_intake[next_count] := host;
    next_count := next_count + 1;
  endif;
  intake       := next_intake;
  intake_count := next_count;
end;
endruleset;


-- ============================================================================
-- Ownership
-- ============================================================================

invariant "pinned slot keeps the key tag of its reads"
  forall s : SlotId do
    pin[s] != 0 -> (slot_valid[s] & slot_tag[s] = owner[s])
  endforall;

invariant "no read on the slot map port in a write cycle"
  !(c0.valid & write_launch.valid);


-- ============================================================================
-- Deadlock freedom
-- ============================================================================

liveness "pipeline and pins drain"
  intake_count = 0 & stages_busy() = 0 & pins_total() = 0;


-- ============================================================================
-- Collisions reached
-- ============================================================================

cover "cycle 2 bypasses a write in flight"
  c2.valid & write_launch.valid & write_launch.bucket = hash(c2.tag);

cover "cycle 2 bypasses the write of the last edge"
  c2.valid & write_done.valid & write_done.bucket = hash(c2.tag);

cover "cycle 3 sees the allocation of the previous cycle for its tag"
  c3.valid & allocated.valid & allocated.tag = c3.tag;

cover "cycle 3 sees its way's slot retagged in the previous cycle"
  c3.valid & allocated.valid & allocated.tag != c3.tag
  & exists w : WayId do
      c3.hit[w] & c3.word[w].slot = allocated.slot
    endexists;

cover "way names a slot now holding a tag of the other bucket"
  exists b : BucketId do
    exists w : WayId do
      bucket_word[b][w].valid
      & slot_valid[bucket_word[b][w].slot]
      & hash(slot_tag[bucket_word[b][w].slot]) != b
    endexists
  endexists;

cover "miss stalled with every slot pinned"
  c3.valid & !free_slot_exists()
  & !(exists w : WayId do c3.hit[w] endexists);

cover "both ways live at a miss"
  c3.valid
  & !(exists w : WayId do c3.hit[w] endexists)
  & forall w : WayId do way_live(c3.word, w) endforall;
