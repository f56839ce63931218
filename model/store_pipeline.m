-- Partition store pipeline (C1 to C4, hot array, victim buffer, store, flush)

const
  -- the LRU and merge logic below is written for two hot entries
  HOT_ENTRIES: 2;
  VICTIM_ENTRIES: 2;
  QUEUE_ENTRIES: 2;
  WAYS: 2;

  -- The C3 compare replaces the read word with port B writes issued in the
  -- last HISTORY_CYCLES cycles (3 covers the C1, C2 and C3 cycles of the fail).
  -- The other two switches exist to replay the hazards they close.
  HISTORY_CYCLES: 3;
  SAME_CYCLE_BYPASS: true;
  C4_CHECKS_VALID: true;

  -- fails of other clusters may hit any record when set, else they always open
  OTHER_HITS: false;

type
  Way: 0..WAYS-1;
  HotIndex: 0..HOT_ENTRIES-1;
  VictimIndex: 0..VICTIM_ENTRIES-1;
  VictimCount: 0..VICTIM_ENTRIES;
  QueueIndex: 0..QUEUE_ENTRIES-1;
  QueueCount: 0..QUEUE_ENTRIES;

  -- One cluster (W) is watched: a record knows only whether its box covers W.
  -- A fail of another cluster opens a record, or with OTHER_HITS may hit any
  -- record. The tracked bit marks the one fail picked for counting, and the
  -- record that counts it.
  ClusterRecord: record
    covers: boolean;
    tracked: boolean;
  end;

  Fail: record
    valid: boolean;
    watched: boolean;
    tracked: boolean;
  end;

  HotChoice: 0..HOT_ENTRIES;
  VictimChoice: 0..VICTIM_ENTRIES;
  WayChoice: 0..WAYS;

  ReadStage: record
    fail: Fail;
    word: array[Way] of ClusterRecord;
  end;

  LoopStage: record
    fail: Fail;
    hit: boolean;
    hit_way: Way;
    hit_record: ClusterRecord;
  end;

  HotEntry: record
    valid: boolean;
    pending: boolean;
    rec: ClusterRecord;
  end;

  Victim: record
    evicting: boolean;
    way: Way;
    rec: ClusterRecord;
  end;

  Slot: record
    valid: boolean;
    word: ClusterRecord;
  end;

  ReadData: record
    valid: boolean;
    rec: ClusterRecord;
  end;

  FlushPhase: enum { IDLE, DRAIN, SEND_HOT, SEND_VICTIMS, WALK, FINISH };
  Tracking: enum { NOT_ISSUED, ISSUED, DONE };

  Partition: record
    c1: Fail;
    c2: ReadStage;
    c3: ReadStage;
    c4: LoopStage;
    hot: array[HotIndex] of HotEntry;
    newest: HotIndex;
    recent: HotIndex;
    victims: array[VictimIndex] of Victim;
    victim_count: VictimCount;
    store: array[Way] of Slot;
    read_data: array[Way] of ReadData;
    queue: array[QueueIndex] of ClusterRecord;
    queue_count: QueueCount;
    flush: FlushPhase;
    tracking: Tracking;
    can_touch: boolean;
    can_pick: boolean;
  end;

var
  p: Partition;

-- Helpers

procedure ClearFail(var f: Fail);
begin
  undefine f;
  f.valid := false;
end;

procedure ClearReadStage(var s: ReadStage);
begin
  undefine s;
  s.fail.valid := false;
end;

procedure ClearLoopStage(var s: LoopStage);
begin
  undefine s;
  s.fail.valid := false;
  s.hit := false;
end;

function NewRecord(f: Fail): ClusterRecord;
var r: ClusterRecord;
begin
  r.covers := f.watched;
  r.tracked := f.tracked;
  return r;
end;

function Extend(r: ClusterRecord; f: Fail): ClusterRecord;
var e: ClusterRecord;
begin
  e := r;
  e.covers := r.covers | f.watched;
  if f.tracked then
    assert !r.tracked "tracked fail counted twice";
    e.tracked := true;
  end;
  return e;
end;

function Merged(a: ClusterRecord; b: ClusterRecord): ClusterRecord;
var u: ClusterRecord;
begin
  assert !(a.covers & b.covers) "merge of two records covering the watched cluster";
  u.covers := a.covers | b.covers;
  assert !(a.tracked & b.tracked) "merge of two records holding the tracked fail";
  u.tracked := a.tracked | b.tracked;
  return u;
end;

function WordDefined(r: ClusterRecord): boolean;
begin
  return !isundefined(r.tracked);
end;

function HotCount(): 0..HOT_ENTRIES;
var n: 0..HOT_ENTRIES;
begin
  n := 0;
  for e: HotIndex do
    if p.hot[e].valid then n := n + 1; end;
  end;
  return n;
end;

function PipelineEmpty(): boolean;
begin
  return !p.c1.valid & !p.c2.fail.valid & !p.c3.fail.valid & !p.c4.fail.valid;
end;

function AnyPending(): boolean;
begin
  return exists e: HotIndex do p.hot[e].valid & p.hot[e].pending end;
end;

function ReadCount(): 0..WAYS;
var n: 0..WAYS;
begin
  n := 0;
  for w: Way do
    if p.read_data[w].valid then n := n + 1; end;
  end;
  return n;
end;

function QueueRoom(): 0..QUEUE_ENTRIES;
begin
  -- read data of the last cycle enters the queue this cycle
  return QUEUE_ENTRIES - p.queue_count - ReadCount();
end;

function VictimOpAllowed(): boolean;
begin
  return p.flush = IDLE | p.flush = DRAIN;
end;

-- First victim that has no store operation under way, or VICTIM_ENTRIES
function NextVictim(): 0..VICTIM_ENTRIES;
begin
  for i: VictimIndex do
    if i < p.victim_count & !p.victims[i].evicting then
      return i;
    end;
  end;
  return VICTIM_ENTRIES;
end;

function MergeCheck(): boolean;
var e: HotIndex;
begin
  if !AnyPending() then return false; end;
  e := p.newest;
  return p.hot[1 - e].valid;
end;

-- Number of ways that a new victim operation could choose from this cycle
function WayChoices(): 0..WAYS;
var i: 0..VICTIM_ENTRIES;
    n: 0..WAYS;
    busy: Way;
    any_busy: boolean;
begin
  if !VictimOpAllowed() then return 0; end;
  i := NextVictim();
  if i = VICTIM_ENTRIES then return 0; end;
  any_busy := false;
  for j: VictimIndex do
    if j < p.victim_count & p.victims[j].evicting then
      any_busy := true;
      busy := p.victims[j].way;
    end;
  end;
  n := 0;
  for w: Way do
    if !(any_busy & busy = w) then
      if !p.store[w].valid then
        n := n + 1;
      elsif p.store[0].valid & p.store[1].valid & QueueRoom() > 0 then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

-- One clk cycle
procedure Cycle(fail_in: Fail; ready: boolean; start_flush: boolean;
                touch: boolean; pick: Way; c3_choice: WayChoice;
                hot_choice: HotChoice; victim_choice: VictimChoice);
var n: Partition;
    write_valid: array[Way] of boolean;
    write_rec: array[Way] of ClusterRecord;
    write_victim: array[Way] of VictimIndex;
    write_clear: array[Way] of boolean;
    evict_read: array[Way] of boolean;
    evict_discard: array[Way] of boolean;
    walk_read: array[Way] of boolean;
    busy: array[Way] of boolean;
    new_victim: 0..VICTIM_ENTRIES;
    new_evict: boolean;
    new_way: Way;
    cancel_write: boolean;
    chosen: Way;
    free_ways: 0..WAYS;
    f: Fail;
    hot_hit: boolean;
    hot_index: HotIndex;
    victim_hit: boolean;
    victim_index: VictimIndex;
    store_hit: boolean;
    needs_entry: boolean;
    target: HotIndex;
    have_target: boolean;
    displace: boolean;
    displaced: ClusterRecord;
    promoted: ClusterRecord;
    written: array[HotIndex] of boolean;
    removed: array[VictimIndex] of boolean;
    send: boolean;
    send_rec: ClusterRecord;
    e: HotIndex;
    o: HotIndex;
    k: VictimCount;
    eff: ClusterRecord;
    qualified: boolean;
begin
  n := p;

  for w: Way do
    write_valid[w] := false;
    undefine write_rec[w];
    undefine write_victim[w];
    write_clear[w] := false;
    evict_read[w] := false;
    evict_discard[w] := false;
    walk_read[w] := false;
    busy[w] := false;
  end;
  for e2: HotIndex do
    written[e2] := false;
  end;
  for i: VictimIndex do
    removed[i] := false;
  end;

  -- Port B: eviction writes whose read issued last cycle
  for i: VictimIndex do
    if i < p.victim_count & p.victims[i].evicting then
      assert !busy[p.victims[i].way] "two eviction writes on one way";
      write_valid[p.victims[i].way] := true;
      write_rec[p.victims[i].way] := p.victims[i].rec;
      write_victim[p.victims[i].way] := i;
      busy[p.victims[i].way] := true;
    end;
  end;

  -- Port B: one new victim operation, oldest victim first
  new_victim := VICTIM_ENTRIES;
  new_evict := false;
  if VictimOpAllowed() then
    new_victim := NextVictim();
  end;
  if new_victim < VICTIM_ENTRIES then
    free_ways := 0;
    for w: Way do
      if !p.store[w].valid & !busy[w] then free_ways := free_ways + 1; end;
    end;
    if free_ways > 0 then
      -- free way: one write, the victim leaves now
      if free_ways = 2 then
        chosen := pick;
      elsif !p.store[0].valid & !busy[0] then
        chosen := 0;
      else
        chosen := 1;
      end;
      write_valid[chosen] := true;
      write_rec[chosen] := p.victims[new_victim].rec;
      write_victim[chosen] := new_victim;
      busy[chosen] := true;
    elsif p.store[0].valid & p.store[1].valid & QueueRoom() > 0 & !(busy[0] & busy[1]) then
      -- full set: eviction read now, victim write next cycle on the same way
      if !busy[0] & !busy[1] then
        chosen := pick;
      elsif busy[0] then
        chosen := 1;
      else
        chosen := 0;
      end;
      evict_read[chosen] := true;
      busy[chosen] := true;
      new_evict := true;
      new_way := chosen;
    else
      new_victim := VICTIM_ENTRIES;
    end;
  end;

  -- Port B: flush walk of the store
  if p.flush = WALK then
    k := 0;
    for w: Way do
      if p.store[w].valid then k := k + 1; end;
    end;
    if k <= QueueRoom() then
      for w: Way do
        assert !busy[w] "walk read collides with a victim operation";
        walk_read[w] := true;
        busy[w] := true;
      end;
      n.flush := FINISH;
    end;
  end;

  -- C4: hot compare, victim compare, store hit, open
  f := p.c4.fail;
  hot_hit := false;
  victim_hit := false;
  store_hit := false;
  needs_entry := false;
  displace := false;
  have_target := false;
  cancel_write := false;
  if f.valid then
    if f.watched then
      for e2: HotIndex do
        if !hot_hit & p.hot[e2].valid & p.hot[e2].rec.covers then
          hot_hit := true;
          hot_index := e2;
        end;
      end;
    elsif hot_choice < HOT_ENTRIES then
      hot_hit := true;
      hot_index := hot_choice;
    end;
    if !hot_hit then
      if f.watched then
        for i: VictimIndex do
          if !victim_hit & i < p.victim_count & p.victims[i].rec.covers then
            victim_hit := true;
            victim_index := i;
          end;
        end;
      elsif victim_choice < VICTIM_ENTRIES then
        victim_hit := true;
        victim_index := victim_choice;
      end;
    end;
    if !hot_hit & !victim_hit & p.c4.hit then
      if C4_CHECKS_VALID then
        store_hit := p.store[p.c4.hit_way].valid;
      else
        store_hit := true;
      end;
    end;

    if hot_hit then
      n.hot[hot_index].rec := Extend(p.hot[hot_index].rec, f);
      n.hot[hot_index].pending := true;
      n.newest := hot_index;
      n.recent := hot_index;
      written[hot_index] := true;
    else
      needs_entry := true;
      for e2: HotIndex do
        if !have_target & !p.hot[e2].valid then
          have_target := true;
          target := e2;
        end;
      end;
      if !have_target & p.victim_count < VICTIM_ENTRIES then
        have_target := true;
        target := 1 - p.recent;
        displace := true;
        displaced := p.hot[target].rec;
      end;

      if !have_target then
        -- no free entry and no room for a displacement: the fail is dropped
        if f.tracked then
          assert p.tracking = ISSUED "dropped tracked fail not in flight";
          n.tracking := DONE;
        end;
      else
        if victim_hit then
          promoted := Extend(p.victims[victim_index].rec, f);
          removed[victim_index] := true;
          for w: Way do
            if write_valid[w] & write_victim[w] = victim_index then
              -- the write issues this cycle: it still writes, but clears the valid bit
              write_clear[w] := true;
            end;
          end;
          if new_evict & new_victim = victim_index then
            -- its eviction read issues this cycle: the read goes on, the write is cancelled
            cancel_write := true;
          end;
        elsif store_hit then
          promoted := Extend(p.c4.hit_record, f);
          assert !write_valid[p.c4.hit_way] "store promotion on a slot being written";
          n.store[p.c4.hit_way].valid := false;
          undefine n.store[p.c4.hit_way].word;
          if evict_read[p.c4.hit_way] then
            -- promotion wins over the eviction read of the same slot
            evict_discard[p.c4.hit_way] := true;
          end;
        else
          promoted := NewRecord(f);
        end;
        n.hot[target].valid := true;
        n.hot[target].rec := promoted;
        n.hot[target].pending := true;
        n.newest := target;
        n.recent := target;
        written[target] := true;
      end;
    end;
  end;

  -- Merge unit
  if AnyPending() then
    e := p.newest;
    o := 1 - e;
    if p.hot[o].valid & touch then
      if !written[e] & !written[o] then
        n.hot[e].rec := Merged(p.hot[e].rec, p.hot[o].rec);
        n.hot[e].pending := true;
        n.newest := e;
        n.recent := e;
        n.hot[o].valid := false;
        n.hot[o].pending := false;
        undefine n.hot[o].rec;
      end;
    elsif !written[e] then
      n.hot[e].pending := false;
      if p.hot[o].valid & p.hot[o].pending & !written[o] then
        n.newest := o;
      end;
    end;
  end;

  -- Flush: drain, then hot entries, then victims, then the store walk
  send := false;
  if p.flush = IDLE & start_flush then
    n.flush := DRAIN;
  elsif p.flush = DRAIN then
    if PipelineEmpty() & !AnyPending() then
      n.flush := SEND_HOT;
    end;
  elsif p.flush = SEND_HOT then
    assert PipelineEmpty() "fail in the pipeline while sending hot entries";
    if HotCount() = 0 then
      n.flush := SEND_VICTIMS;
    elsif QueueRoom() > 0 then
      for e2: HotIndex do
        if !send & p.hot[e2].valid then
          send := true;
          send_rec := p.hot[e2].rec;
          n.hot[e2].valid := false;
          n.hot[e2].pending := false;
          undefine n.hot[e2].rec;
        end;
      end;
    end;
  elsif p.flush = SEND_VICTIMS then
    assert HotCount() = 0 "hot entry left when sending victims";
    if p.victim_count = 0 then
      n.flush := WALK;
    elsif QueueRoom() > 0 then
      assert !p.victims[0].evicting "victim sent while its eviction is under way";
      send := true;
      send_rec := p.victims[0].rec;
      removed[0] := true;
    end;
  elsif p.flush = FINISH then
    if p.queue_count = 0 & ReadCount() = 0 then
      assert HotCount() = 0 & p.victim_count = 0 & !p.store[0].valid & !p.store[1].valid
        "flush ended with a live record";
      n.flush := IDLE;
    end;
  end;

  -- Report queue: leaves at the head, read data and flush sends at the tail
  k := p.queue_count;
  for q: QueueIndex do
    n.queue[q] := p.queue[q];
  end;
  if ready & k > 0 then
    if p.queue[0].tracked then
      assert p.tracking = ISSUED "tracked record reported twice";
      n.tracking := DONE;
    end;
    for q: QueueIndex do
      if q + 1 < k then
        n.queue[q] := p.queue[q + 1];
      end;
    end;
    k := k - 1;
  end;
  for w: Way do
    if p.read_data[w].valid then
      assert k < QUEUE_ENTRIES "report queue overflow";
      n.queue[k] := p.read_data[w].rec;
      k := k + 1;
    end;
  end;
  if send then
    assert k < QUEUE_ENTRIES "report queue overflow";
    n.queue[k] := send_rec;
    k := k + 1;
  end;
  for q: QueueIndex do
    if q >= k then undefine n.queue[q]; end;
  end;
  n.queue_count := k;

  -- Store: port B reads clear the valid bit at issue, writes set it
  for w: Way do
    undefine n.read_data[w];
    n.read_data[w].valid := false;
    if evict_read[w] | walk_read[w] then
      if p.store[w].valid & !evict_discard[w] then
        n.read_data[w].valid := true;
        n.read_data[w].rec := p.store[w].word;
      end;
      n.store[w].valid := false;
      undefine n.store[w].word;
    end;
    if write_valid[w] then
      if write_clear[w] then
        n.store[w].valid := false;
        undefine n.store[w].word;
      else
        n.store[w].valid := true;
        n.store[w].word := write_rec[w];
      end;
    end;
  end;

  -- Victim buffer: written victims leave, the displaced entry joins at the tail
  for w: Way do
    if write_valid[w] then
      removed[write_victim[w]] := true;
    end;
  end;
  if new_evict & !cancel_write then
    n.victims[new_victim].evicting := true;
    n.victims[new_victim].way := new_way;
  end;
  k := 0;
  for i: VictimIndex do
    if i < p.victim_count & !removed[i] then
      n.victims[k] := n.victims[i];
      k := k + 1;
    end;
  end;
  if displace then
    assert k < VICTIM_ENTRIES "victim buffer overflow";
    n.victims[k].rec := displaced;
    n.victims[k].evicting := false;
    undefine n.victims[k].way;
    k := k + 1;
  end;
  for i: VictimIndex do
    if i >= k then
      undefine n.victims[i];
    end;
  end;
  n.victim_count := k;

  -- C3: compare both ways, newest port B write replacing the read word
  if p.c3.fail.valid then
    n.c4.fail := p.c3.fail;
    n.c4.hit := false;
    undefine n.c4.hit_way;
    undefine n.c4.hit_record;
    for w: Way do
      if SAME_CYCLE_BYPASS & write_valid[w] then
        eff := write_rec[w];
      else
        eff := p.c3.word[w];
      end;
      qualified := p.store[w].valid | write_valid[w];
      if qualified & !n.c4.hit then
        assert WordDefined(eff) "C3 compares an undefined word";
        if (p.c3.fail.watched & eff.covers) | (!p.c3.fail.watched & c3_choice = w) then
          n.c4.hit := true;
          n.c4.hit_way := w;
          n.c4.hit_record := eff;
        end;
      end;
    end;
  else
    ClearLoopStage(n.c4);
  end;

  -- C2 to C3, keeping port B writes of this cycle
  if p.c2.fail.valid then
    n.c3 := p.c2;
    for w: Way do
      if HISTORY_CYCLES >= 2 & write_valid[w] then
        n.c3.word[w] := write_rec[w];
      end;
    end;
  else
    ClearReadStage(n.c3);
  end;

  -- C1 to C2: port A read of the set; a port B write to the same word makes it undefined
  if p.c1.valid then
    n.c2.fail := p.c1;
    for w: Way do
      if write_valid[w] then
        if HISTORY_CYCLES >= 3 then
          n.c2.word[w] := write_rec[w];
        else
          undefine n.c2.word[w];
        end;
      elsif p.store[w].valid then
        n.c2.word[w] := p.store[w].word;
      else
        undefine n.c2.word[w];
      end;
    end;
  else
    ClearReadStage(n.c2);
  end;

  -- Fail into C1, dropped while a flush runs
  if fail_in.tracked then
    n.tracking := ISSUED;
  end;
  if fail_in.valid & (p.flush != IDLE | start_flush) then
    ClearFail(n.c1);
    if fail_in.tracked then
      n.tracking := DONE;
    end;
  else
    n.c1 := fail_in;
  end;

  -- Idle fields
  if !(n.hot[0].valid & n.hot[1].valid) then
    undefine n.recent;
  end;
  if !exists e3: HotIndex do n.hot[e3].valid & n.hot[e3].pending end then
    undefine n.newest;
  end;

  p := n;
  p.can_touch := MergeCheck();
  p.can_pick := WayChoices() = 2;
end;

-- Rules

-- One clk cycle. The fail on the pins (none, another cluster, the watched
-- cluster, or the tracked fail of the watched cluster), rpt_ready and the flush
-- pulse are inputs, and so are the compare outcomes left open for other clusters.
ruleset kind: 0..3; ready: boolean; start_flush: boolean;
        c3_choice: WayChoice; c4_choice: 0..HOT_ENTRIES + VICTIM_ENTRIES;
        pick: Way; touch: boolean do
  rule "clock"
    (kind != 3 | p.tracking = NOT_ISSUED)
    & (!start_flush | p.flush = IDLE)
    & (!touch | p.can_touch)
    & (pick = 0 | p.can_pick)
    & (c3_choice = WAYS | (OTHER_HITS & p.c3.fail.valid & !p.c3.fail.watched))
    & (c4_choice = 0 | (OTHER_HITS & p.c4.fail.valid & !p.c4.fail.watched))
    & (c4_choice = 0 | c4_choice > HOT_ENTRIES | p.hot[c4_choice - 1].valid)
    & (c4_choice <= HOT_ENTRIES | c4_choice - HOT_ENTRIES - 1 < p.victim_count)
  ==>
  var f: Fail;
      hot_choice: HotChoice;
      victim_choice: VictimChoice;
  begin
    ClearFail(f);
    f.tracked := false;
    if kind != 0 then
      f.valid := true;
      f.watched := kind >= 2;
      f.tracked := kind = 3;
    end;
    hot_choice := HOT_ENTRIES;
    victim_choice := VICTIM_ENTRIES;
    if c4_choice >= 1 & c4_choice <= HOT_ENTRIES then
      hot_choice := c4_choice - 1;
    elsif c4_choice > HOT_ENTRIES then
      victim_choice := c4_choice - HOT_ENTRIES - 1;
    end;
    Cycle(f, ready, start_flush, touch, pick, c3_choice, hot_choice, victim_choice);
  end;
end;

startstate "reset"
begin
  undefine p;
  ClearFail(p.c1);
  ClearReadStage(p.c2);
  ClearReadStage(p.c3);
  ClearLoopStage(p.c4);
  for e: HotIndex do
    p.hot[e].valid := false;
    p.hot[e].pending := false;
  end;
  p.victim_count := 0;
  for w: Way do
    p.store[w].valid := false;
    p.read_data[w].valid := false;
  end;
  p.queue_count := 0;
  p.flush := IDLE;
  p.tracking := NOT_ISSUED;
  p.can_touch := false;
  p.can_pick := false;
end;

-- Properties

function TrackedCopies(): 0..20;
var n: 0..20;
begin
  n := 0;
  if p.c1.valid & p.c1.tracked then n := n + 1; end;
  if p.c2.fail.valid & p.c2.fail.tracked then n := n + 1; end;
  if p.c3.fail.valid & p.c3.fail.tracked then n := n + 1; end;
  if p.c4.fail.valid & p.c4.fail.tracked then n := n + 1; end;
  for e: HotIndex do
    if p.hot[e].valid & p.hot[e].rec.tracked then n := n + 1; end;
  end;
  for i: VictimIndex do
    if i < p.victim_count & p.victims[i].rec.tracked then n := n + 1; end;
  end;
  for w: Way do
    if p.store[w].valid & p.store[w].word.tracked then n := n + 1; end;
    if p.read_data[w].valid & p.read_data[w].rec.tracked then n := n + 1; end;
  end;
  for q: QueueIndex do
    if q < p.queue_count & p.queue[q].tracked then n := n + 1; end;
  end;
  return n;
end;

function LiveCovering(): 0..10;
var n: 0..10;
begin
  n := 0;
  for e: HotIndex do
    if p.hot[e].valid & p.hot[e].rec.covers then n := n + 1; end;
  end;
  for i: VictimIndex do
    if i < p.victim_count & p.victims[i].rec.covers then n := n + 1; end;
  end;
  for w: Way do
    if p.store[w].valid & p.store[w].word.covers then n := n + 1; end;
  end;
  return n;
end;

invariant "tracked fail counted exactly once while in flight"
  p.tracking = ISSUED -> TrackedCopies() = 1;

invariant "tracked fail gone once reported or dropped"
  p.tracking != ISSUED -> TrackedCopies() = 0;

invariant "at most one live record covers the watched cluster"
  LiveCovering() <= 1;

invariant "flush sends hot entries, then victims, then the store"
  (p.flush = SEND_VICTIMS -> HotCount() = 0)
  & (p.flush = WALK | p.flush = FINISH -> HotCount() = 0 & p.victim_count = 0);

