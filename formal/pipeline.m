-- SIZES
const
  PEERS: 2;
  PAGES: 2;                   -- both in the one set, writes to page 0 only
  WAYS: 2;
  ENTRIES: 3;                 -- PW_ENTRIES
  QUEUE_DEPTH: 1;             -- input queues, in arrival order
  THRESHOLD: 1;
  AGE_MAX: 1;

-- SWITCHES
  CORE_RESET: true;
  BYPASS: true;
  RELEASE_IN_PIPELINE: true;  -- a release is a read-modify-write in a slot
  WAIT_IN_ENTRY: true;        -- every write holds an entry until its completion handshake
  RESERVE_IN_FLIGHT: true;    -- the free-entry test counts the write about to allocate

type
  Peer: scalarset(PEERS);
  Page: 0 .. PAGES - 1;
  Entry: scalarset(ENTRIES);
  Way: 0 .. WAYS - 1;

  Writer: record
    hub: boolean;
    peer: Peer;
  end;

  DirState: enum { INVALID, SHARED, COLLAPSING };
  Kind: enum { READ, WRITE, REPLAY, RELEASE, AGING, RESET_SWEEP };
  EntryState: enum { FREE, WAITING, COLLAPSE, DONE };

  FilterWay: record
    valid: boolean;
    tag: Page;
    count: 0 .. THRESHOLD;
    age: 0 .. AGE_MAX;
  end;

  DirWay: record
    state: DirState;
    tag: Page;
    sharers: array [Peer] of boolean;
  end;

  Row: record
    filter: array [Way] of FilterWay;
    dir: array [Way] of DirWay;
  end;

  Operation: record
    kind: Kind;
    page: Page;
    who: Writer;              -- reader or writer
    entry: Entry;             -- replay or release
  end;

  Stage: record
    valid: boolean;
    op: Operation;
    row: Row;
  end;

  PendingWrite: record
    state: EntryState;
    page: Page;
    writer: Writer;
    order: 0 .. ENTRIES - 1;  -- acceptance order among busy entries
    replay: boolean;
    released: boolean;        -- release received from the ordering unit
    image: Row;               -- row kept for a release written outside the pipeline
  end;

  RequestQueue: record
    count: 0 .. QUEUE_DEPTH;
    item: array [0 .. QUEUE_DEPTH - 1] of Operation;
  end;

  ReleaseQueue: record
    count: 0 .. ENTRIES;
    item: array [0 .. ENTRIES - 1] of Entry;
  end;

var
  phase: 0 .. 1;              -- 0: the next edge reads, 1: the next edge writes
  sram: Row;
  read_stage: Stage;          -- operation read at the last even edge
  compare: Stage;             -- compare register
  decision: Stage;            -- decided rows, written at the next odd edge

  table: array [Entry] of PendingWrite;
  requests: RequestQueue;
  releases: ReleaseQueue;
  aging_due: boolean;
  sweep_due: boolean;         -- reset sweep not yet issued
  resets: 0 .. 1;
  draining: boolean;

  -- every decided update applied in slot order
  reference: Row;

-- ROWS
procedure clear_row(var row: Row);
begin
  undefine row;
  for w: Way do
    row.filter[w].valid := false;
    row.dir[w].state := INVALID;
  end;
end;

procedure clear_stage(var stage: Stage);
begin
  undefine stage;
  stage.valid := false;
end;

function filter_way(row: Row; page: Page): Way;
begin
  for w: Way do
    if row.filter[w].valid then
      if row.filter[w].tag = page then
        return w;
      end;
    end;
  end;
  error "page not in filter";
  return 0;
end;

function in_filter(row: Row; page: Page): boolean;
begin
  return exists w: Way do row.filter[w].valid & row.filter[w].tag = page end;
end;

-- Replace an invalid way first, then the lowest count, lowest way among equals.
function filter_victim(row: Row): Way;
var best: Way;
begin
  for w: Way do
    if !row.filter[WAYS - 1 - w].valid then
      best := WAYS - 1 - w;
    end;
  end;
  if exists w: Way do !row.filter[w].valid end then
    return best;
  end;
  best := 0;
  for w: Way do
    if row.filter[w].count < row.filter[best].count then
      best := w;
    end;
  end;
  return best;
end;

function in_dir(row: Row; page: Page): boolean;
begin
  return exists w: Way do row.dir[w].state != INVALID & row.dir[w].tag = page end;
end;

function dir_way(row: Row; page: Page): Way;
begin
  for w: Way do
    if row.dir[w].state != INVALID then
      if row.dir[w].tag = page then
        return w;
      end;
    end;
  end;
  error "page not in directory";
  return 0;
end;

function free_dir_way(row: Row): Way;
var best: Way;
begin
  for w: Way do
    if row.dir[WAYS - 1 - w].state = INVALID then
      best := WAYS - 1 - w;
    end;
  end;
  return best;
end;

function is_writer(writer: Writer; p: Peer): boolean;
begin
  if writer.hub then
    return false;
  end;
  return writer.peer = p;
end;

procedure restrict_sharers(var row: Row; page: Page; writer: Writer);
var w: Way;
begin
  if in_dir(row, page) then
    w := dir_way(row, page);
    for p: Peer do
      if !is_writer(writer, p) then
        row.dir[w].sharers[p] := false;
      end;
    end;
    if exists p: Peer do row.dir[w].sharers[p] end then
      row.dir[w].state := SHARED;
    else
      undefine row.dir[w];
      row.dir[w].state := INVALID;
    end;
  end;
end;

-- TABLE
function free_entries(): 0 .. ENTRIES;
var n: 0 .. ENTRIES;
begin
  n := 0;
  for e: Entry do
    if table[e].state = FREE then
      n := n + 1;
    end;
  end;
  return n;
end;

function write_pending(page: Page): boolean;
begin
  return exists e: Entry do table[e].state != FREE & table[e].page = page end;
end;

procedure free_entry(e: Entry);
begin
  for other: Entry do
    if table[other].state != FREE & other != e then
      if table[other].order > table[e].order then
        table[other].order := table[other].order - 1;
      end;
    end;
  end;
  undefine table[e];
  table[e].state := FREE;
  table[e].replay := false;
  table[e].released := false;
end;

procedure replay_oldest_waiting(page: Page);
var oldest: Entry;
var found: boolean;
begin
  found := false;
  for e: Entry do
    if table[e].state = WAITING & table[e].page = page & !table[e].replay then
      if !found then
        oldest := e;
        found := true;
      elsif table[e].order < table[oldest].order then
        oldest := e;
      end;
    end;
  end;
  if found then
    table[oldest].replay := true;
  end;
end;

-- DECISIONS
procedure mark_written(var row: Row; page: Page);
var w: Way;
begin
  if in_filter(row, page) then
    w := filter_way(row, page);
  else
    w := filter_victim(row);
    row.filter[w].valid := true;
    row.filter[w].tag := page;
    row.filter[w].count := 0;
  end;
  row.filter[w].age := AGE_MAX;
end;

procedure decide_write(var row: Row; e: Entry);
var page: Page;
var writer: Writer;
var w: Way;
begin
  page := table[e].page;
  writer := table[e].writer;
  mark_written(row, page);
  if in_dir(row, page) then
    w := dir_way(row, page);
    assert row.dir[w].state = SHARED "write decided on a collapsing page";
    if exists p: Peer do row.dir[w].sharers[p] & !is_writer(writer, p) end then
      row.dir[w].state := COLLAPSING;
      table[e].state := COLLAPSE;
      if !RELEASE_IN_PIPELINE then
        table[e].image := row;
      end;
      return;
    end;
  end;
  restrict_sharers(row, page, writer);
  if WAIT_IN_ENTRY then
    table[e].state := DONE;
  else
    free_entry(e);
  end;
end;

procedure lookup_write(var row: Row; page: Page; writer: Writer);
var e: Entry;
var older: boolean;
var others: boolean;
begin
  older := write_pending(page);
  others := false;
  if in_dir(row, page) then
    others := exists p: Peer do row.dir[dir_way(row, page)].sharers[p] & !is_writer(writer, p) end;
  end;

  if !WAIT_IN_ENTRY & !older & !others then
    mark_written(row, page);
    restrict_sharers(row, page, writer);
    return;
  end;

  assert free_entries() > 0 "write decided with the table full";
  for f: Entry do
    if table[f].state = FREE then
      e := f;
    end;
  end;
  table[e].page := page;
  table[e].writer := writer;
  table[e].order := ENTRIES - free_entries();
  table[e].state := WAITING;
  if older then
    mark_written(row, page);
  else
    decide_write(row, e);
  end;
end;

procedure lookup_read(var row: Row; page: Page; reader: Peer);
var f: Way;
var w: Way;
begin
  if in_dir(row, page) then
    w := dir_way(row, page);
    if row.dir[w].state = SHARED & row.dir[w].sharers[reader] then
      return;
    end;
  end;

  if in_filter(row, page) then
    f := filter_way(row, page);
    if row.filter[f].count < THRESHOLD then
      row.filter[f].count := row.filter[f].count + 1;
    end;
  else
    f := filter_victim(row);
    row.filter[f].valid := true;
    row.filter[f].tag := page;
    row.filter[f].count := 1;
    row.filter[f].age := 0;
  end;

  if row.filter[f].count = THRESHOLD & row.filter[f].age = 0 & !write_pending(page) then
    if in_dir(row, page) then
      w := dir_way(row, page);
      if row.dir[w].state = SHARED then
        row.dir[w].sharers[reader] := true;
      end;
    elsif exists v: Way do row.dir[v].state = INVALID end then
      w := free_dir_way(row);
      row.dir[w].state := SHARED;
      row.dir[w].tag := page;
      for p: Peer do
        row.dir[w].sharers[p] := p = reader;
      end;
    end;
  end;
end;

procedure release(var row: Row; e: Entry);
var page: Page;
begin
  page := table[e].page;
  assert row.dir[dir_way(row, page)].state = COLLAPSING "release of a way not collapsing";
  restrict_sharers(row, page, table[e].writer);
  undefine table[e].image;
  table[e].released := false;
  if WAIT_IN_ENTRY then
    table[e].state := DONE;
  else
    free_entry(e);
    replay_oldest_waiting(page);
  end;
end;

procedure apply(var row: Row; op: Operation);
begin
  switch op.kind
  case READ:
    lookup_read(row, op.page, op.who.peer);
  case WRITE:
    lookup_write(row, op.page, op.who);
  case REPLAY:
    decide_write(row, op.entry);
  case RELEASE:
    release(row, op.entry);
  case AGING:
    for w: Way do
      if row.filter[w].valid then
        if row.filter[w].age > 0 then
          row.filter[w].age := row.filter[w].age - 1;
        end;
      end;
    end;
  case RESET_SWEEP:
    clear_row(row);
  end;
end;

-- SLOT PRIORITY
function input_write_in_flight(): 0 .. 1;
begin
  if RESERVE_IN_FLIGHT & compare.valid then
    if compare.op.kind = WRITE then
      return 1;
    end;
  end;
  return 0;
end;

function takes_input(): boolean;
begin
  return requests.count > 0 & !sweep_due & free_entries() > input_write_in_flight();
end;

function replay_due(): boolean;
begin
  return exists e: Entry do table[e].replay end;
end;

function work_waiting(): boolean;
begin
  return (RELEASE_IN_PIPELINE & releases.count > 0) | replay_due() | takes_input()
       | sweep_due | aging_due;
end;

procedure choose(var op: Operation);
var found: boolean;
begin
  undefine op;
  if RELEASE_IN_PIPELINE & releases.count > 0 then
    op.kind := RELEASE;
    op.entry := releases.item[0];
    op.page := table[op.entry].page;
    for i := 0 to ENTRIES - 2 do
      if i + 1 < releases.count then
        releases.item[i] := releases.item[i + 1];
      end;
    end;
    releases.count := releases.count - 1;
    undefine releases.item[releases.count];
  elsif replay_due() then
    found := false;
    for e: Entry do
      if !found & table[e].replay then
        op.kind := REPLAY;
        op.entry := e;
        op.page := table[e].page;
        table[e].replay := false;
        found := true;
      end;
    end;
  elsif takes_input() then
    op := requests.item[0];
    for i := 0 to QUEUE_DEPTH - 1 do
      if i + 1 < requests.count then
        requests.item[i] := requests.item[i + 1];
      end;
    end;
    requests.count := requests.count - 1;
    undefine requests.item[requests.count];
  elsif sweep_due then
    op.kind := RESET_SWEEP;
    sweep_due := false;
  else
    op.kind := AGING;
    aging_due := false;
  end;
end;

-- START
procedure reset_core();
begin
  phase := 0;
  clear_stage(read_stage);
  clear_stage(compare);
  clear_stage(decision);
  for e: Entry do
    undefine table[e];
    table[e].state := FREE;
    table[e].replay := false;
    table[e].released := false;
  end;
  undefine requests;
  requests.count := 0;
  undefine releases;
  releases.count := 0;
  aging_due := false;
  clear_row(reference);
end;

startstate
begin
  reset_core();
  clear_row(sram);
  sweep_due := false;
  resets := 0;
  draining := false;
end;

-- CLOCK
-- One rule is one edge. Reads and decisions take even edges, compares and
-- SRAM writes odd edges, so a lookup is read at n, compared at n+1, decided
-- at n+2 and written at n+3.
function clock_runs(): boolean;
begin
  return read_stage.valid | compare.valid | decision.valid | work_waiting();
end;

rule "even edge"
  phase = 0 & clock_runs()
==>
var issue: boolean;
var op: Operation;
var row: Row;
begin
  issue := work_waiting();
  if issue then
    choose(op);
  end;

  if compare.valid then
    if compare.op.kind != RESET_SWEEP then
      assert compare.row = reference "lookup decided on a row without every earlier update";
    end;
    row := compare.row;
    apply(row, compare.op);
    decision.valid := true;
    decision.op := compare.op;
    decision.row := row;
    reference := row;
    clear_stage(compare);
  end;

  if issue then
    read_stage.valid := true;
    read_stage.op := op;
    read_stage.row := sram;
  end;
  phase := 1;
end;

rule "odd edge"
  phase = 1 & clock_runs()
==>
var row: Row;
var e: Entry;
begin
  if read_stage.valid then
    compare.valid := true;
    compare.op := read_stage.op;
    compare.row := read_stage.row;
    if BYPASS & decision.valid then
      compare.row := decision.row;
    end;
    clear_stage(read_stage);
  end;

  if decision.valid then
    sram := decision.row;
    clear_stage(decision);
  elsif !RELEASE_IN_PIPELINE & releases.count > 0 then
    -- old scheme: the release writes the image kept at its collapse
    e := releases.item[0];
    for i := 0 to ENTRIES - 2 do
      if i + 1 < releases.count then
        releases.item[i] := releases.item[i + 1];
      end;
    end;
    releases.count := releases.count - 1;
    undefine releases.item[releases.count];
    restrict_sharers(reference, table[e].page, table[e].writer);
    row := table[e].image;
    release(row, e);
    sram.dir := row.dir;
  end;
  phase := 0;
end;

-- REQUESTS
procedure add_request(kind: Kind; page: Page; who: Writer);
begin
  requests.item[requests.count].kind := kind;
  requests.item[requests.count].page := page;
  requests.item[requests.count].who := who;
  requests.count := requests.count + 1;
end;

ruleset page: Page; p: Peer do
  rule "peer read"
    !draining & requests.count < QUEUE_DEPTH & !sweep_due
  ==>
  var who: Writer;
  begin
    who.hub := false;
    who.peer := p;
    add_request(READ, page, who);
  end;
end;

ruleset p: Peer do
  rule "peer write"
    !draining & requests.count < QUEUE_DEPTH & !sweep_due
  ==>
  var who: Writer;
  begin
    who.hub := false;
    who.peer := p;
    add_request(WRITE, 0, who);
  end;
end;

rule "hub write"
  !draining & requests.count < QUEUE_DEPTH & !sweep_due
==>
var who: Writer;
begin
  undefine who;
  who.hub := true;
  add_request(WRITE, 0, who);
end;

-- ORDERING UNIT AND PORTS
ruleset e: Entry do
  rule "release arrives"
    table[e].state = COLLAPSE & !table[e].released
  ==>
  begin
    table[e].released := true;
    releases.item[releases.count] := e;
    releases.count := releases.count + 1;
  end;

  rule "completion handshake"
    WAIT_IN_ENTRY & table[e].state = DONE
  ==>
  var page: Page;
  begin
    page := table[e].page;
    free_entry(e);
    replay_oldest_waiting(page);
  end;
end;

rule "aging interval"
  !aging_due & exists w: Way do reference.filter[w].valid & reference.filter[w].age > 0 end
==>
begin
  aging_due := true;
end;

-- CORE RESET
-- The SRAM keeps its contents, so requests wait until the reset sweep has
-- taken its slot.
rule "core reset"
  CORE_RESET & !draining & resets = 0
==>
begin
  reset_core();
  sweep_due := true;
  resets := 1;
end;

-- DRAIN
function idle(): boolean;
begin
  return requests.count = 0 & releases.count = 0 & !aging_due & !sweep_due
       & !read_stage.valid & !compare.valid & !decision.valid
       & (forall e: Entry do table[e].state = FREE end);
end;

rule "stop new requests"
  !draining
==>
begin
  draining := true;
end;

rule "resume requests"
  draining & idle()
==>
begin
  draining := false;
end;

-- PROPERTIES
invariant "a collapsing way has its collapse open"
  forall w: Way do
    reference.dir[w].state = COLLAPSING ->
      exists e: Entry do table[e].state = COLLAPSE & table[e].page = reference.dir[w].tag end
  end;

invariant "an idle slice holds no collapsing way"
  idle() -> forall w: Way do reference.dir[w].state != COLLAPSING end;
