-- Messages between the top and two banks, up to the L1 port

const
  BANKS: 2;
  KEYS: 4;
  QUEUE: 2;
  BUFFER: 1;
  PASSES: 3;

  -- one lane per beat, at most two beats per key
  LANES: 2;

  -- hold window in counter steps
  HOLD: 2;

  -- Outside a stall the counter runs at most SPREAD steps past the oldest live stamp. This stands
  -- for the bounded wait of a line while the L1 takes lines, which the model does not time.
  SPREAD: 2;

  -- 3 bits, so a stall of two passes would wrap without the window
  STAMPS: 8;

  -- in_ready is low while the oldest live line is this many steps old, a quarter of the range
  WINDOW: 2;

  -- keys 0 to 2 share bank 0's bucket, key 3 is in bank 1
  NONE: KEYS;

  -- one way and one victim entry per bank
  PLACES: 2;
  WAY: 0;
  VICTIM: 1;

type
  Bank: 0..BANKS-1;
  Key: 0..KEYS-1;
  KeyChoice: 0..KEYS;
  Lane: 0..LANES-1;
  LaneCount: 0..LANES;
  Slot: 0..QUEUE-1;
  SlotCount: 0..QUEUE;
  Place: 0..PLACES-1;
  PlaceCount: 0..PLACES;
  Stamp: 0..STAMPS-1;
  Steps: 0..STAMPS;
  Age: 0..PASSES-1;
  PassCount: 0..PASSES;

  -- age is the steering order of the pass, kept for the checks only
  Insert: record
    key: Key;
    lane: Lane;
    steps: Steps;
    age: Age;
  end;

  Line: record
    valid: boolean;
    key: Key;
    lanes: array[Lane] of boolean;
    steps: Steps;
    age: Age;
  end;

  PassMessage: record
    count: SlotCount;
    insert: array[Slot] of Insert;
  end;

  BankState: record
    queue: array[Slot] of Insert;
    queued: SlotCount;
    retry: boolean;
    place: array[Place] of Line;
    ticket: array[Place] of Place;
    tickets: PlaceCount;
    drain_credit: 0..BUFFER;
  end;

var
  bank: array[Bank] of BankState;

  -- messages in flight
  insert_message: array[Bank] of PassMessage;
  insert_credit_message: array[Bank] of 0..QUEUE;
  drain_message: array[Bank] of Line;
  drain_credit_message: array[Bank] of 0..BUFFER;

  -- top
  insert_credit: array[Bank] of 0..QUEUE;
  buffer: array[Bank] of Line;
  output: Line;
  output_refused: boolean;
  steered: boolean;
  in_ready: boolean;
  passes: PassCount;
  flush: boolean;

  -- oldest live line as the L1 stage registers it, in counter steps
  oldest_valid: boolean;
  oldest_steps: Steps;

  -- checks
  lanes_sent: array[Key] of LaneCount;
  delivered: array[Key] of array[Lane] of boolean;

function bank_of(key: Key): Bank;
begin
  if key = 3 then
    return 1;
  end;
  return 0;
end;

-- key 0 has two beats, to merge and to start a second line
function lanes_of(key: Key): LaneCount;
begin
  if key = 0 then
    return 2;
  end;
  return 1;
end;

-- an item keeps the counter steps since its stamp, and the counter reads 0
function stamp_of(steps: Steps): Stamp;
begin
  return (STAMPS - steps) % STAMPS;
end;

-- stamps compared by the sign of their difference
function older_stamp(stamp_a: Stamp; stamp_b: Stamp): boolean;
begin
  return (stamp_a + STAMPS - stamp_b) % STAMPS >= STAMPS / 2;
end;

-- (stamp, bank) order
function older(stamp_a: Stamp; bank_a: Bank; stamp_b: Stamp; bank_b: Bank): boolean;
begin
  return older_stamp(stamp_a, stamp_b) | (stamp_a = stamp_b & bank_a < bank_b);
end;

function eligible(steps: Steps): boolean;
begin
  return flush | steps >= HOLD;
end;

-- Oldest unsent line, held or eligible, and oldest insert not yet committed: the queue head,
-- else the pass in the boundary register. The L1 stage sees the report as the bank made it.
function line_report_valid(b: Bank): boolean;
begin
  return drain_message[b].valid | bank[b].tickets > 0;
end;

function line_report_stamp(b: Bank): Stamp;
begin
  if drain_message[b].valid then
    return stamp_of(drain_message[b].steps);
  end;
  return stamp_of(bank[b].place[bank[b].ticket[0]].steps);
end;

function insert_report_valid(b: Bank): boolean;
begin
  return bank[b].queued > 0 | insert_message[b].count > 0;
end;

function insert_report_stamp(b: Bank): Stamp;
begin
  if bank[b].queued > 0 then
    return stamp_of(bank[b].queue[0].steps);
  end;
  return stamp_of(insert_message[b].insert[0].steps);
end;

function report_valid(b: Bank): boolean;
begin
  return line_report_valid(b) | insert_report_valid(b);
end;

function report_stamp(b: Bank): Stamp;
begin
  if line_report_valid(b)
     & (!insert_report_valid(b) | older_stamp(line_report_stamp(b), insert_report_stamp(b))) then
    return line_report_stamp(b);
  end;
  return insert_report_stamp(b);
end;

procedure clear_line(var line: Line);
begin
  line.valid := false;
  undefine line.key;
  undefine line.lanes;
  undefine line.steps;
  undefine line.age;
end;

-- steps of the oldest live stamp
function spread(): Steps;
var
  oldest: Steps;
begin
  oldest := 0;
  for b: Bank do
    for s: Slot do
      if s < insert_message[b].count & insert_message[b].insert[s].steps > oldest then
        oldest := insert_message[b].insert[s].steps;
      end;
      if s < bank[b].queued & bank[b].queue[s].steps > oldest then
        oldest := bank[b].queue[s].steps;
      end;
    end;
    for p: Place do
      if bank[b].place[p].valid & bank[b].place[p].steps > oldest then
        oldest := bank[b].place[p].steps;
      end;
    end;
    if drain_message[b].valid & drain_message[b].steps > oldest then
      oldest := drain_message[b].steps;
    end;
    if buffer[b].valid & buffer[b].steps > oldest then
      oldest := buffer[b].steps;
    end;
  end;
  if output.valid & output.steps > oldest then
    oldest := output.steps;
  end;
  return oldest;
end;

-- L1 stage: the output register's line, else the oldest of the buffer heads and the reports
procedure register_oldest();
var
  stamp: Stamp;
begin
  oldest_valid := false;
  undefine oldest_steps;
  if output.valid then
    oldest_valid := true;
    oldest_steps := output.steps;
  else
    for c: Bank do
      if buffer[c].valid then
        stamp := stamp_of(buffer[c].steps);
        if !oldest_valid | older_stamp(stamp, stamp_of(oldest_steps)) then
          oldest_valid := true;
          oldest_steps := buffer[c].steps;
        end;
      end;
      if report_valid(c) then
        stamp := report_stamp(c);
        if !oldest_valid | older_stamp(stamp, stamp_of(oldest_steps)) then
          oldest_valid := true;
          oldest_steps := (STAMPS - stamp) % STAMPS;
        end;
      end;
    end;
  end;
end;

procedure step(var steps: Steps);
begin
  if steps < STAMPS then
    steps := steps + 1;
  end;
end;

procedure advance_counter();
begin
  for b: Bank do
    for s: Slot do
      if s < insert_message[b].count then
        step(insert_message[b].insert[s].steps);
      end;
      if s < bank[b].queued then
        step(bank[b].queue[s].steps);
      end;
    end;
    for p: Place do
      if bank[b].place[p].valid then
        step(bank[b].place[p].steps);
      end;
    end;
    if drain_message[b].valid then
      step(drain_message[b].steps);
    end;
    if buffer[b].valid then
      step(buffer[b].steps);
    end;
  end;
  if output.valid then
    step(output.steps);
  end;
  if oldest_valid then
    step(oldest_steps);
  end;
end;

procedure count_line(line: Line; var count: array[Key] of array[Lane] of 0..16);
begin
  if line.valid then
    for l: Lane do
      if line.lanes[l] then
        count[line.key][l] := count[line.key][l] + 1;
      end;
    end;
  end;
end;

-- every lane sent is in exactly one place, delivered lanes included
function lanes_held_once(): boolean;
var
  count: array[Key] of array[Lane] of 0..16;
  insert: Insert;
begin
  for k: Key do
    for l: Lane do
      count[k][l] := (delivered[k][l] ? 1 : 0);
    end;
  end;
  for b: Bank do
    for s: Slot do
      if s < insert_message[b].count then
        insert := insert_message[b].insert[s];
        count[insert.key][insert.lane] := count[insert.key][insert.lane] + 1;
      end;
      if s < bank[b].queued then
        insert := bank[b].queue[s];
        count[insert.key][insert.lane] := count[insert.key][insert.lane] + 1;
      end;
    end;
    for p: Place do
      count_line(bank[b].place[p], count);
    end;
    count_line(drain_message[b], count);
    count_line(buffer[b], count);
  end;
  count_line(output, count);
  return forall k: Key do
           forall l: Lane do
             count[k][l] = (l < lanes_sent[k] ? 1 : 0)
           end
         end;
end;

function table_empty(): boolean;
begin
  return forall b: Bank do
           insert_message[b].count = 0 & bank[b].queued = 0 & bank[b].tickets = 0
           & !drain_message[b].valid & !buffer[b].valid
         end
         & !output.valid;
end;

startstate "reset"
begin
  for b: Bank do
    for s: Slot do
      undefine bank[b].queue[s];
      undefine insert_message[b].insert[s];
    end;
    bank[b].queued := 0;
    bank[b].retry := false;
    for p: Place do
      clear_line(bank[b].place[p]);
      undefine bank[b].ticket[p];
    end;
    bank[b].tickets := 0;
    bank[b].drain_credit := BUFFER;
    insert_message[b].count := 0;
    insert_credit_message[b] := 0;
    clear_line(drain_message[b]);
    drain_credit_message[b] := 0;
    insert_credit[b] := QUEUE;
    clear_line(buffer[b]);
  end;
  clear_line(output);
  output_refused := false;
  steered := false;
  in_ready := true;
  oldest_valid := false;
  undefine oldest_steps;
  passes := 0;
  flush := false;
  for k: Key do
    lanes_sent[k] := 0;
    for l: Lane do
      delivered[k][l] := false;
    end;
  end;
end;

-- top: one pass per cycle, one or two lines, each with the next lane of its key
ruleset first: KeyChoice; second: KeyChoice do
  rule "steer pass"
    !steered & in_ready & passes < PASSES
    & first != NONE & (second = NONE | first < second)
    & lanes_sent[first] < lanes_of(first)
    & (second = NONE | lanes_sent[second] < lanes_of(second))
    & insert_message[0].count = 0 & insert_message[1].count = 0
    & (forall b: Bank do
         insert_credit[b] >= (bank_of(first) = b ? 1 : 0) + (second != NONE & bank_of(second) = b ? 1 : 0)
       end)
  ==>
  var
    key: Key;
    b: Bank;
    n: SlotCount;
  begin
    for choice: 0..1 do
      if choice = 0 | second != NONE then
        key := (choice = 0 ? first : second);
        b := bank_of(key);
        n := insert_message[b].count;
        insert_message[b].insert[n].key := key;
        insert_message[b].insert[n].lane := lanes_sent[key];
        insert_message[b].insert[n].steps := 0;
        insert_message[b].insert[n].age := passes;
        insert_message[b].count := n + 1;
        insert_credit[b] := insert_credit[b] - 1;
        lanes_sent[key] := lanes_sent[key] + 1;
      end;
    end;
    passes := passes + 1;
    steered := true;
  end;
end;

-- end of a cycle: the counter stops while the L1 refuses the output, except for a pass;
-- in_ready and the oldest live stamp are registered
rule "clock"
  (output.valid & output_refused) | spread() < SPREAD
==>
var
  stall: boolean;
begin
  stall := output.valid & output_refused;
  in_ready := !(oldest_valid & oldest_steps % STAMPS >= WINDOW);
  register_oldest();
  if !stall | steered then
    advance_counter();
  end;
  steered := false;
  output_refused := output.valid;
end;

rule "set flush"
  !flush
==>
begin
  flush := true;
end;

rule "clear flush"
  flush
==>
begin
  flush := false;
end;

ruleset b: Bank do

  rule "bank takes pass"
    insert_message[b].count > 0
  ==>
  begin
    for s: Slot do
      if s < insert_message[b].count then
        assert bank[b].queued < QUEUE "insert without queue credit";
        bank[b].queue[bank[b].queued] := insert_message[b].insert[s];
        bank[b].queued := bank[b].queued + 1;
      end;
    end;
    insert_message[b].count := 0;
    for s: Slot do
      undefine insert_message[b].insert[s];
    end;
  end;

  -- queue head: merge, allocate, or overflow and wait for a drain
  rule "bank commits insert"
    bank[b].queued > 0 & !bank[b].retry
  ==>
  var
    head: Insert;
    target: PlaceCount;
  begin
    head := bank[b].queue[0];
    target := PLACES;
    for p: Place do
      if bank[b].place[p].valid then
        if bank[b].place[p].key = head.key then
          target := p;
        end;
      end;
    end;

    if target != PLACES then
      assert !bank[b].place[target].lanes[head.lane] "lane merged twice";
      bank[b].place[target].lanes[head.lane] := true;
    elsif !bank[b].place[WAY].valid then
      target := WAY;
    elsif !bank[b].place[VICTIM].valid then
      target := VICTIM;
    end;

    if target = PLACES then
      bank[b].retry := true;
    else
      if !bank[b].place[target].valid then
        bank[b].place[target].valid := true;
        bank[b].place[target].key := head.key;
        for l: Lane do
          bank[b].place[target].lanes[l] := (l = head.lane);
        end;
        bank[b].place[target].steps := head.steps;
        bank[b].place[target].age := head.age;
        bank[b].ticket[bank[b].tickets] := target;
        bank[b].tickets := bank[b].tickets + 1;
      end;

      for s: Slot do
        if s + 1 < bank[b].queued then
          bank[b].queue[s] := bank[b].queue[s + 1];
        end;
      end;
      bank[b].queued := bank[b].queued - 1;
      undefine bank[b].queue[bank[b].queued];
      insert_credit_message[b] := insert_credit_message[b] + 1;
    end;
  end;

  rule "bank drains line"
    bank[b].tickets > 0 & bank[b].drain_credit > 0
    & eligible(bank[b].place[bank[b].ticket[0]].steps)
    & !drain_message[b].valid
  ==>
  var
    p: Place;
  begin
    p := bank[b].ticket[0];
    drain_message[b] := bank[b].place[p];
    clear_line(bank[b].place[p]);
    for t: Place do
      if t + 1 < bank[b].tickets then
        bank[b].ticket[t] := bank[b].ticket[t + 1];
      end;
    end;
    bank[b].tickets := bank[b].tickets - 1;
    undefine bank[b].ticket[bank[b].tickets];
    bank[b].drain_credit := bank[b].drain_credit - 1;
    bank[b].retry := false;
  end;

  rule "top takes drained line"
    drain_message[b].valid
  ==>
  begin
    assert !buffer[b].valid "drained line without drain credit";
    buffer[b] := drain_message[b];
    clear_line(drain_message[b]);
  end;

  rule "top takes insert credit"
    insert_credit_message[b] > 0
  ==>
  begin
    assert insert_credit[b] < QUEUE "insert credit beyond queue depth";
    insert_credit[b] := insert_credit[b] + 1;
    insert_credit_message[b] := insert_credit_message[b] - 1;
  end;

  rule "bank takes drain credit"
    drain_credit_message[b] > 0
  ==>
  begin
    assert bank[b].drain_credit < BUFFER "drain credit beyond buffer depth";
    bank[b].drain_credit := bank[b].drain_credit + 1;
    drain_credit_message[b] := drain_credit_message[b] - 1;
  end;

  -- L1 stage: oldest buffered line, and only when no bank reports an older one
  rule "L1 stage loads output"
    !output.valid & buffer[b].valid
    & (forall c: Bank do
         !(buffer[c].valid & older(stamp_of(buffer[c].steps), c, stamp_of(buffer[b].steps), b))
         & !(report_valid(c) & older(report_stamp(c), c, stamp_of(buffer[b].steps), b))
       end)
  ==>
  begin
    for c: Bank do
      for p: Place do
        if bank[c].place[p].valid then
          assert bank[c].place[p].age >= buffer[b].age "younger line overtakes a held line";
        end;
      end;
      if drain_message[c].valid then
        assert drain_message[c].age >= buffer[b].age "younger line overtakes a line on the drain path";
      end;
      if buffer[c].valid then
        assert buffer[c].age >= buffer[b].age "younger line overtakes a buffered line";
      end;
      for s: Slot do
        if s < bank[c].queued then
          assert bank[c].queue[s].age >= buffer[b].age "younger line overtakes a queued insert";
        end;
        if s < insert_message[c].count then
          assert insert_message[c].insert[s].age >= buffer[b].age "younger line overtakes a pass to a bank";
        end;
      end;
    end;
    output := buffer[b];
    output_refused := false;
    clear_line(buffer[b]);
    drain_credit_message[b] := drain_credit_message[b] + 1;
  end;

end;

rule "L1 takes request"
  output.valid
==>
begin
  for l: Lane do
    if output.lanes[l] then
      assert !delivered[output.key][l] "lane reaches the L1 twice";
      delivered[output.key][l] := true;
    end;
  end;
  clear_line(output);
  output_refused := false;
end;

invariant "one place per key"
  forall b: Bank do
    forall p: Place do
      forall q: Place do
        p < q & bank[b].place[p].valid & bank[b].place[q].valid
        -> bank[b].place[p].key != bank[b].place[q].key
      end
    end
  end;

invariant "every lane held once"
  lanes_held_once();

invariant "stamps compare without wrap"
  spread() < STAMPS / 2;

invariant "queue credits add up"
  forall b: Bank do
    insert_credit[b] + insert_credit_message[b] + insert_message[b].count + bank[b].queued = QUEUE
  end;

liveness "every lane reaches the L1"
  table_empty() & forall k: Key do forall l: Lane do l < lanes_sent[k] -> delivered[k][l] end end;

-- situations the run must reach
cover "insert waits for a drain"
  exists b: Bank do bank[b].retry end;

cover "victim entry in use"
  exists b: Bank do bank[b].place[VICTIM].valid end;

cover "second line of a key after the first left"
  exists p: Place do
    bank[0].place[p].valid & bank[0].place[p].key = 0 & !bank[0].place[p].lanes[0]
  end
  & delivered[0][0];

cover "pass steered during an L1 stall"
  output.valid & output_refused & steered;

cover "lines of one stamp in both banks"
  exists p: Place do
    bank[0].place[p].valid & bank[1].place[WAY].valid
    & bank[0].place[p].steps = bank[1].place[WAY].steps
  end;

cover "buffered line waits for an older held line"
  !flush & buffer[1].valid & bank[0].tickets > 0 & !drain_message[0].valid
  & !eligible(bank[0].place[bank[0].ticket[0]].steps)
  & bank[0].place[bank[0].ticket[0]].steps > buffer[1].steps;

cover "buffered line waits for an older queued insert"
  buffer[1].valid & bank[0].tickets = 0 & !drain_message[0].valid & bank[0].queued > 0
  & bank[0].queue[0].steps > buffer[1].steps;

cover "window stops intake in a stall"
  output.valid & output_refused & !in_ready;

cover "buffered line waits for an older line on the drain path"
  buffer[1].valid & drain_message[0].valid & drain_message[0].steps > buffer[1].steps;
