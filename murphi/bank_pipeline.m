-- Bank read-merge-write pipeline, one rule per clock cycle

const
  BUCKETS: 2;
  WAYS: 2;
  VICTIMS: 1;
  KEYS: 5;
  QUEUE: 3;

  -- one lane per beat, at most two beats per key, seven inserts in all
  LANES: 2;
  INSERTS: 7;

  -- the design's wait is four refused cycles and its limit 511
  DRAIN_WAIT: 2;
  DRAIN_LIMIT: 3;

  LOCATIONS: BUCKETS * WAYS + VICTIMS;
  NO_KEY: KEYS;
  NO_WAY: WAYS;
  NO_VICTIM: VICTIMS;
  NO_LOCATION: LOCATIONS;

type
  Bucket: 0..BUCKETS-1;
  Way: 0..WAYS-1;
  WayChoice: 0..WAYS;
  Victim: 0..VICTIMS-1;
  VictimChoice: 0..VICTIMS;
  Key: 0..KEYS-1;
  KeyChoice: 0..KEYS;
  Signature: 0..1;
  Lane: 0..LANES-1;
  LaneCount: 0..LANES;
  LaneSet: array[Lane] of boolean;
  Stamp: 0..INSERTS-1;
  StampCount: 0..INSERTS;
  Slot: 0..QUEUE-1;
  SlotCount: 0..QUEUE;

  -- ways first (bucket * WAYS + way), then victim entries
  Location: 0..LOCATIONS-1;
  LocationChoice: 0..LOCATIONS;
  LocationCount: 0..LOCATIONS;

  -- stamps count inserts in queue order, which is also steering order
  Insert: record
    key: Key;
    lane: Lane;
    stamp: Stamp;
  end;

  -- SRAM A or B word of one way
  Word: record
    key: Key;
    stamp: Stamp;
  end;

  Line: record
    valid: boolean;
    key: Key;
    lanes: LaneSet;
    stamp: Stamp;
  end;

  InsertStage: record
    valid: boolean;
    match: array[Way] of boolean;
    victim: VictimChoice;
    word: array[Way] of Word;
    half: array[Way] of LaneSet;
  end;

  DrainStage: record
    valid: boolean;
    location: Location;
    line: Line;
  end;

  -- words written by the last P1, for the read that met the write on one edge
  Forward: record
    valid: boolean;
    bucket: Bucket;
    way: Way;
    word: Word;
    half: LaneSet;
  end;

var
  -- input queue, head first; the head is also the overflow retry
  queue: array[Slot] of Insert;
  queued: SlotCount;

  -- flops
  valid: array[Bucket] of array[Way] of boolean;
  signature: array[Bucket] of array[Way] of Signature;
  victim: array[Victim] of Line;

  -- SRAM A and B, and SRAM C by halves
  word: array[Bucket] of array[Way] of Word;
  half: array[Bucket] of array[Way] of LaneSet;

  -- drain queue
  ticket: array[Location] of Location;
  tickets: LocationCount;

  -- P0 to P1 registers
  p1_insert: InsertStage;
  p1_drain: DrainStage;
  forward: Forward;
  retry_wait: boolean;

  -- one above the limit, so that an overrun is reported by the invariant rather than the type
  drain_wait: 0..DRAIN_LIMIT + 1;

  -- checks
  lanes_pushed: array[Key] of LaneCount;
  stamps_pushed: StampCount;
  delivered: array[Key] of LaneSet;

-- key 4 is alone in bucket 1, keys 0 to 3 share bucket 0
function bucket_of(key: Key): Bucket;
begin
  if key = 4 then
    return 1;
  end;
  return 0;
end;

-- even keys share one signature, odd keys the other
function signature_of(key: Key): Signature;
begin
  return key % 2;
end;

-- keys 0 and 1 have two beats
function lanes_of(key: Key): LaneCount;
begin
  if key = 0 | key = 1 then
    return 2;
  end;
  return 1;
end;

function way_location(b: Bucket; w: Way): Location;
begin
  return b * WAYS + w;
end;

function victim_location(v: Victim): Location;
begin
  return BUCKETS * WAYS + v;
end;

function is_way(location: Location): boolean;
begin
  return location < BUCKETS * WAYS;
end;

function location_valid(location: Location): boolean;
begin
  if is_way(location) then
    return valid[location / WAYS][location % WAYS];
  end;
  return victim[location - BUCKETS * WAYS].valid;
end;

function location_key(location: Location): Key;
begin
  if is_way(location) then
    return word[location / WAYS][location % WAYS].key;
  end;
  return victim[location - BUCKETS * WAYS].key;
end;

function location_stamp(location: Location): Stamp;
begin
  if is_way(location) then
    return word[location / WAYS][location % WAYS].stamp;
  end;
  return victim[location - BUCKETS * WAYS].stamp;
end;

function location_lane(location: Location; lane: Lane): boolean;
begin
  if is_way(location) then
    return half[location / WAYS][location % WAYS][lane];
  end;
  return victim[location - BUCKETS * WAYS].lanes[lane];
end;

procedure clear_line(var line: Line);
begin
  line.valid := false;
  undefine line.key;
  undefine line.lanes;
  undefine line.stamp;
end;

procedure clear_insert_stage(var stage: InsertStage);
begin
  stage.valid := false;
  undefine stage.match;
  undefine stage.victim;
  undefine stage.word;
  undefine stage.half;
end;

procedure clear_drain_stage(var stage: DrainStage);
begin
  stage.valid := false;
  undefine stage.location;
  clear_line(stage.line);
end;

procedure clear_forward(var stage: Forward);
begin
  stage.valid := false;
  undefine stage.bucket;
  undefine stage.way;
  undefine stage.word;
  undefine stage.half;
end;

-- sent line checks: each lane once, and no older line left behind
procedure send(line: Line; location: Location);
begin
  for l: Lane do
    if line.lanes[l] then
      assert l < lanes_pushed[line.key] "lane sent that was never inserted";
      assert !delivered[line.key][l] "lane reaches the L1 twice";
      delivered[line.key][l] := true;
    end;
  end;
  for other: Location do
    if other != location & location_valid(other) then
      assert location_stamp(other) >= line.stamp "younger line leaves before an older one";
    end;
  end;
end;

-- P1 insert: read data, replaced by the words that the last P1 wrote to the same bucket
function read_word(w: Way): Word;
begin
  if forward.valid & forward.bucket = bucket_of(queue[0].key) & forward.way = w then
    return forward.word;
  end;
  return p1_insert.word[w];
end;

function read_half(w: Way): LaneSet;
begin
  if forward.valid & forward.bucket = bucket_of(queue[0].key) & forward.way = w then
    return forward.half;
  end;
  return p1_insert.half[w];
end;

function insert_hit(): WayChoice;
var
  hit: WayChoice;
  data: Word;
begin
  hit := NO_WAY;
  for w: Way do
    if p1_insert.match[w] then
      data := read_word(w);
      if data.key = queue[0].key then
        hit := w;
      end;
    end;
  end;
  return hit;
end;

function free_way(b: Bucket): WayChoice;
begin
  for w: Way do
    if !valid[b][w] then
      return w;
    end;
  end;
  return NO_WAY;
end;

function first_free_victim(): VictimChoice;
begin
  for v: Victim do
    if !victim[v].valid then
      return v;
    end;
  end;
  return NO_VICTIM;
end;

function insert_commits(): boolean;
begin
  return p1_insert.valid
         & (insert_hit() != NO_WAY | p1_insert.victim != NO_VICTIM
            | free_way(bucket_of(queue[0].key)) != NO_WAY | first_free_victim() != NO_VICTIM);
end;

-- queue writes fit in the entries left after this cycle's commit, as the top's credits ensure;
-- the two writes of a cycle come from one pass, so they carry two keys, each with a lane left
function pushes_allowed(first: KeyChoice; second: KeyChoice): boolean;
var
  room: SlotCount;
begin
  room := QUEUE - queued;
  if insert_commits() then
    room := room + 1;
  end;
  if first = NO_KEY then
    return second = NO_KEY;
  end;
  if room < 1 | (second != NO_KEY & room < 2) then
    return false;
  end;
  if lanes_pushed[first] >= lanes_of(first) then
    return false;
  end;
  if second = NO_KEY then
    return true;
  end;
  return first != second & lanes_pushed[second] < lanes_of(second);
end;

function lanes_held_once(): boolean;
var
  count: array[Key] of array[Lane] of 0..8;
begin
  for k: Key do
    for l: Lane do
      count[k][l] := (delivered[k][l] ? 1 : 0);
    end;
  end;
  for s: Slot do
    if s < queued then
      count[queue[s].key][queue[s].lane] := count[queue[s].key][queue[s].lane] + 1;
    end;
  end;
  for location: Location do
    if location_valid(location) then
      for l: Lane do
        if location_lane(location, l) then
          count[location_key(location)][l] := count[location_key(location)][l] + 1;
        end;
      end;
    end;
  end;
  return forall k: Key do
           forall l: Lane do
             count[k][l] = (l < lanes_pushed[k] ? 1 : 0)
           end
         end;
end;

startstate "reset"
begin
  for s: Slot do
    undefine queue[s];
  end;
  queued := 0;
  for b: Bucket do
    for w: Way do
      valid[b][w] := false;
      undefine signature[b][w];
      undefine word[b][w];
      undefine half[b][w];
    end;
  end;
  for v: Victim do
    clear_line(victim[v]);
  end;
  for t: Location do
    undefine ticket[t];
  end;
  tickets := 0;
  clear_insert_stage(p1_insert);
  clear_drain_stage(p1_drain);
  clear_forward(forward);
  retry_wait := false;
  drain_wait := 0;
  for k: Key do
    lanes_pushed[k] := 0;
    for l: Lane do
      delivered[k][l] := false;
    end;
  end;
  stamps_pushed := 0;
end;

-- first and second are the queue writes of the cycle, ready says that the drain queue head
-- is eligible and the bank holds a drain credit, and owed that the bank owes its drains a read.
-- The model leaves the count of aliases out and lets owed take either value in every cycle.
ruleset first: KeyChoice; second: KeyChoice; ready: boolean; owed: boolean do
  rule "cycle"
    pushes_allowed(first, second) & (ready -> tickets > 0)
  ==>
  var
    head: Insert;
    bucket: Bucket;
    hit: WayChoice;
    target: WayChoice;
    free_victim: VictimChoice;
    committed: boolean;
    overflow: boolean;

    -- writes of this cycle's P1
    write_way: boolean;
    write_bucket: Bucket;
    write_target: Way;
    write_word: Word;
    write_half: LaneSet;
    write_victim: VictimChoice;
    write_line: Line;
    new_location: LocationChoice;
    cleared: LocationChoice;
    sent: Line;

    -- P0
    candidate: Insert;
    has_candidate: boolean;
    candidate_bucket: Bucket;
    corrected_valid: boolean;
    corrected_signature: Signature;
    match: array[Way] of boolean;
    victim_hit: VictimChoice;
    insert_reads: boolean;
    drain_location: Location;
    drain_reads: boolean;
    conflict: boolean;
    compete: boolean;
    issue_insert: boolean;
    issue_drain: boolean;
    next_insert: InsertStage;
    next_drain: DrainStage;
    key: Key;
  begin
    committed := false;
    overflow := false;
    write_way := false;
    write_victim := NO_VICTIM;
    new_location := NO_LOCATION;
    cleared := NO_LOCATION;
    undefine write_bucket;
    undefine write_target;
    undefine write_word;
    undefine write_half;
    undefine write_line;

    -- P1 insert
    if p1_insert.valid then
      head := queue[0];
      bucket := bucket_of(head.key);
      hit := insert_hit();
      target := free_way(bucket);
      free_victim := first_free_victim();

      if hit != NO_WAY then
        write_way := true;
        write_bucket := bucket;
        write_target := hit;
        write_word := read_word(hit);
        write_half := read_half(hit);
        assert !write_half[head.lane] "lane merged twice";
        write_half[head.lane] := true;
      elsif p1_insert.victim != NO_VICTIM then
        assert victim[p1_insert.victim].valid & victim[p1_insert.victim].key = head.key "victim hit lost";
        write_victim := p1_insert.victim;
        write_line := victim[p1_insert.victim];
        write_line.lanes[head.lane] := true;
      elsif target != NO_WAY then
        write_way := true;
        write_bucket := bucket;
        write_target := target;
        write_word.key := head.key;
        write_word.stamp := head.stamp;
        for l: Lane do
          write_half[l] := (l = head.lane);
        end;
        new_location := way_location(bucket, target);
      elsif free_victim != NO_VICTIM then
        write_victim := free_victim;
        write_line.valid := true;
        write_line.key := head.key;
        for l: Lane do
          write_line.lanes[l] := (l = head.lane);
        end;
        write_line.stamp := head.stamp;
        new_location := victim_location(free_victim);
      else
        overflow := true;
      end;
      committed := !overflow;
    end;

    -- P1 drain
    clear_line(sent);
    if p1_drain.valid then
      sent := p1_drain.line;
      if is_way(p1_drain.location) then
        if forward.valid & way_location(forward.bucket, forward.way) = p1_drain.location then
          sent.key := forward.word.key;
          sent.stamp := forward.word.stamp;
          sent.lanes := forward.half;
        end;
      end;
      assert sent.key = location_key(p1_drain.location) "drain read another line";
      send(sent, p1_drain.location);
      cleared := p1_drain.location;
    end;

    -- P0 insert: the entry behind the one in P1, seen through this cycle's P1
    has_candidate := false;
    if !retry_wait then
      if p1_insert.valid then
        if queued > 1 then
          candidate := queue[1];
          has_candidate := true;
        end;
      elsif queued > 0 then
        candidate := queue[0];
        has_candidate := true;
      end;
    end;

    insert_reads := false;
    victim_hit := NO_VICTIM;
    for w: Way do
      match[w] := false;
    end;
    if has_candidate then
      candidate_bucket := bucket_of(candidate.key);
      for w: Way do
        corrected_valid := valid[candidate_bucket][w];
        if corrected_valid then
          corrected_signature := signature[candidate_bucket][w];
        end;
        if write_way then
          if write_bucket = candidate_bucket & write_target = w then
            corrected_valid := true;
            corrected_signature := signature_of(write_word.key);
          end;
        end;
        if cleared = way_location(candidate_bucket, w) then
          corrected_valid := false;
        end;
        if corrected_valid then
          match[w] := corrected_signature = signature_of(candidate.key);
        end;
        insert_reads := insert_reads | match[w];
      end;
      for v: Victim do
        if write_victim = v then
          if write_line.key = candidate.key then
            victim_hit := v;
          end;
        elsif victim[v].valid & cleared != victim_location(v) then
          if victim[v].key = candidate.key then
            victim_hit := v;
          end;
        end;
      end;
    end;

    -- P0 drain and the arbiter
    issue_insert := has_candidate;
    issue_drain := ready;
    undefine drain_location;
    drain_reads := false;
    conflict := false;
    compete := false;
    if ready then
      drain_location := ticket[0];
      drain_reads := is_way(drain_location);

      -- A way drain beside an insert that matches its way is kept apart by the read port, so only a
      -- victim hit on the drain's entry is a location conflict.
      if victim_hit != NO_VICTIM then
        conflict := drain_location = victim_location(victim_hit);
      end;
      compete := has_candidate & ((insert_reads & drain_reads) | conflict);

      if compete then
        if (drain_wait >= DRAIN_WAIT & (conflict | owed)) | drain_wait = DRAIN_LIMIT then
          issue_insert := false;
        else
          issue_drain := false;
        end;
      end;
    end;

    -- arbiter checks
    assert !ready | drain_wait < DRAIN_LIMIT | issue_drain "drain refused after its limit";
    cover "drain goes ahead of an insert that may merge into its location"
      issue_drain & has_candidate & !issue_insert
      & (conflict | (drain_reads & drain_location / WAYS = candidate_bucket & match[drain_location % WAYS]));
    cover "victim drain reaches its wait through hits on its entry"
      conflict & !issue_drain & drain_wait = DRAIN_WAIT - 1;
    cover "way drain takes the read from an insert"
      issue_drain & has_candidate & !issue_insert & insert_reads & drain_reads;

    -- an overflow in P1 squashes the insert issued beside it
    if overflow then
      issue_insert := false;
    end;

    -- P0 reads: the SRAM returns the words from before this edge's write
    clear_insert_stage(next_insert);
    if issue_insert then
      next_insert.valid := true;
      next_insert.match := match;
      next_insert.victim := victim_hit;
      if insert_reads then
        next_insert.word := word[candidate_bucket];
        next_insert.half := half[candidate_bucket];
      end;
    end;

    clear_drain_stage(next_drain);
    if issue_drain then
      next_drain.valid := true;
      next_drain.location := drain_location;
      if is_way(drain_location) then
        next_drain.line.valid := true;
        next_drain.line.key := word[drain_location / WAYS][drain_location % WAYS].key;
        next_drain.line.stamp := word[drain_location / WAYS][drain_location % WAYS].stamp;
        next_drain.line.lanes := half[drain_location / WAYS][drain_location % WAYS];
      elsif write_victim != NO_VICTIM & drain_location = victim_location(write_victim) then
        next_drain.line := write_line;
      else
        next_drain.line := victim[drain_location - BUCKETS * WAYS];
      end;
      for t: Location do
        if t + 1 < tickets then
          ticket[t] := ticket[t + 1];
        end;
      end;
      tickets := tickets - 1;
      undefine ticket[tickets];
    end;

    -- every refused cycle counts, whether lost to the read port or to a conflict
    if issue_drain then
      drain_wait := 0;
    elsif ready then
      drain_wait := drain_wait + 1;
    end;

    -- end of the cycle: P1 writes and clears
    assert cleared = NO_LOCATION | new_location != cleared "place taken while it drains";
    if write_way then
      word[write_bucket][write_target] := write_word;
      half[write_bucket][write_target] := write_half;
      valid[write_bucket][write_target] := true;
      signature[write_bucket][write_target] := signature_of(write_word.key);
      forward.valid := true;
      forward.bucket := write_bucket;
      forward.way := write_target;
      forward.word := write_word;
      forward.half := write_half;
    else
      clear_forward(forward);
    end;
    if write_victim != NO_VICTIM then
      victim[write_victim] := write_line;
    end;

    if cleared != NO_LOCATION then
      if is_way(cleared) then
        assert !(write_way & way_location(write_bucket, write_target) = cleared) "merge into a draining way";
        valid[cleared / WAYS][cleared % WAYS] := false;
        undefine signature[cleared / WAYS][cleared % WAYS];
        undefine word[cleared / WAYS][cleared % WAYS];
        undefine half[cleared / WAYS][cleared % WAYS];
      else
        assert write_victim = NO_VICTIM | victim_location(write_victim) != cleared "merge into a draining victim entry";
        clear_line(victim[cleared - BUCKETS * WAYS]);
      end;
    end;

    if new_location != NO_LOCATION then
      ticket[tickets] := new_location;
      tickets := tickets + 1;
    end;

    -- the queue head leaves only when P1 commits it
    if committed then
      for s: Slot do
        if s + 1 < queued then
          queue[s] := queue[s + 1];
        end;
      end;
      queued := queued - 1;
      undefine queue[queued];
    end;

    retry_wait := (retry_wait | overflow) & cleared = NO_LOCATION;

    p1_insert := next_insert;
    p1_drain := next_drain;

    -- queue writes
    for choice: 0..1 do
      if (choice = 0 ? first : second) != NO_KEY then
        assert queued < QUEUE "queue write without a credit";
        key := (choice = 0 ? first : second);
        queue[queued].key := key;
        queue[queued].lane := lanes_pushed[key];
        queue[queued].stamp := stamps_pushed;
        queued := queued + 1;
        lanes_pushed[key] := lanes_pushed[key] + 1;
        stamps_pushed := stamps_pushed + 1;
      end;
    end;
  end;
end;

invariant "one place per key"
  forall l: Location do
    forall m: Location do
      l < m & location_valid(l) & location_valid(m) -> location_key(l) != location_key(m)
    end
  end;

invariant "every lane held once"
  lanes_held_once();

invariant "drain queue in stamp order"
  forall t: Location do
    t + 1 < tickets -> location_stamp(ticket[t]) < location_stamp(ticket[t + 1])
  end;

invariant "drain wait within its limit"
  drain_wait <= DRAIN_LIMIT;

invariant "one ticket per line"
  forall l: Location do
    location_valid(l)
    -> (exists t: Location do t < tickets & ticket[t] = l end
        | (p1_drain.valid & p1_drain.location = l))
  end;

liveness "every lane reaches the L1"
  queued = 0 & !p1_insert.valid & !p1_drain.valid & tickets = 0
  & forall k: Key do forall l: Lane do l < lanes_pushed[k] -> delivered[k][l] end end;

-- situations the run must reach
cover "insert reads a way that the last P1 wrote"
  p1_insert.valid & forward.valid
  & forward.bucket = bucket_of(queue[0].key) & p1_insert.match[forward.way];

cover "drain reads a way that the last P1 wrote"
  p1_drain.valid & forward.valid & way_location(forward.bucket, forward.way) = p1_drain.location;

cover "last P1 wrote another bucket"
  p1_insert.valid & forward.valid & forward.bucket != bucket_of(queue[0].key)
  & exists w: Way do p1_insert.match[w] end;

cover "signature match on another key"
  p1_insert.valid
  & exists w: Way do
      p1_insert.match[w] & valid[bucket_of(queue[0].key)][w]
      & word[bucket_of(queue[0].key)][w].key != queue[0].key
    end;

cover "victim hit beside a free way"
  p1_insert.valid & p1_insert.victim != NO_VICTIM
  & exists w: Way do !valid[bucket_of(queue[0].key)][w] end;

cover "insert and drain in P1 together"
  p1_insert.valid & p1_drain.valid;

cover "insert waits for a drain"
  retry_wait & queued = QUEUE;

cover "drain refused past its wait"
  drain_wait = DRAIN_WAIT + 1;

cover "drain refused up to its limit"
  drain_wait = DRAIN_LIMIT;
