-- SIZES
const
  PEERS: 2;
  ENTRIES: 3;                 -- PW_ENTRIES
  PORT_DEPTH: 3;              -- link port buffer, issue window of two
  BACKGROUND: 2;              -- requests for other slices in the link buffers
  THRESHOLD: 2;
  RESPONSE_DEPTH: PEERS;
  CHANNEL_DEPTH: ENTRIES + 2;
  ACK_DEPTH: 2 * ENTRIES;

-- SWITCHES
  CORE_RESET: true;
  WAIT_IN_ENTRY: true;        -- every write holds an entry until its completion handshake
  HOLD_REPLICAS_AND_WRITES: true;  -- collapse waits for earlier REPLICA, REPLICA_GRANT and WRITE_DONE
  OLDER_WRITE_BLOCKS: true;   -- no write issued while an older write to the slice is buffered
  ACK_EPOCH: true;            -- acknowledgments of another epoch are stray
  RESET_DROPS_RESPONSES: true;
  GRANT_WAITS_FOR_WRITES: true;  -- no grant while a write to the page holds an entry
  RESTRICT_TO_WRITER: true;   -- a writer stays a sharer only if it held a replica

type
  Peer: 0 .. PEERS - 1;
  Writer: 0 .. PEERS;         -- PEERS is the hub
  Source: 0 .. PEERS + 1;     -- PEERS + 1 is a request for another slice
  Entry: 0 .. ENTRIES - 1;
  Port: 0 .. 1;
  Slot: 0 .. PORT_DEPTH - 1;
  Version: 0 .. 1;            -- enough, because a replica is checked in every state
  Epoch: 0 .. 1;

  Op: enum { READ, WRITE };
  DirState: enum { INVALID, SHARED, COLLAPSING };
  Code: enum { READ_HOME, REPLICA, REPLICA_GRANT, WRITE_DONE, INVALIDATE };
  EntryState: enum { FREE, WAITING, COLLAPSE, RELEASE, DONE };
  PeerBit: enum { IDLE, TO_SEND, PENDING };

  PortBuffer: record
    count: 0 .. PORT_DEPTH;
    item: array [Slot] of Source;
  end;

  WriterList: record
    count: 0 .. PEERS + 1;
    item: array [0 .. PEERS] of Writer;
  end;

  Response: record
    peer: Peer;
    code: Code;
    entry: Entry;             -- WRITE_DONE with an entry to free
    version: Version;         -- data read for a grant
  end;

  ResponseQueue: record
    count: 0 .. RESPONSE_DEPTH;
    item: array [0 .. RESPONSE_DEPTH - 1] of Response;
  end;

  HubQueue: record
    count: 0 .. ENTRIES;
    item: array [0 .. ENTRIES - 1] of Entry;
    owned: array [0 .. ENTRIES - 1] of boolean;
  end;

  Message: record
    code: Code;
    port: Port;
    entry: Entry;
    epoch: Epoch;
    version: Version;
  end;

  Channel: record
    count: 0 .. CHANNEL_DEPTH;
    item: array [0 .. CHANNEL_DEPTH - 1] of Message;
  end;

  Ack: record
    entry: Entry;
    epoch: Epoch;
  end;

  AckChannel: record
    count: 0 .. ACK_DEPTH;
    item: array [0 .. ACK_DEPTH - 1] of Ack;
  end;

  PendingWrite: record
    state: EntryState;
    writer: Writer;
    port: Port;
    order: 0 .. ENTRIES - 1;  -- acceptance order among busy entries
    replay: boolean;
    hold: array [Port] of 0 .. RESPONSE_DEPTH;
    peers: array [Peer] of PeerBit;
  end;

  CollapseQueue: record
    count: 0 .. ENTRIES;
    item: array [0 .. ENTRIES - 1] of Entry;
  end;

  PeerState: record
    outstanding: boolean;
    op: Op;
    port: Port;
    replica: boolean;
    version: Version;
  end;

var
  -- requesters and the link
  peer: array [Peer] of PeerState;
  to_peer: array [Peer] of Channel;
  from_peer: array [Peer] of AckChannel;
  hub_outstanding: boolean;
  hub_buffered: boolean;
  home: Version;

  -- ingress
  link_buffer: array [Port] of PortBuffer;
  arrivals: WriterList;       -- buffered requests for the slice, oldest first

  -- slice
  dir_state: DirState;
  sharers: array [Peer] of boolean;
  read_count: 0 .. THRESHOLD;
  recent: boolean;
  table: array [Entry] of PendingWrite;

  -- outputs and ordering unit
  responses: array [Port] of ResponseQueue;
  releases: HubQueue;
  collapses: CollapseQueue;
  epoch: Epoch;
  draining: boolean;          -- no new requests until the engine is idle

  -- acceptance order of writes, checked at completion
  write_order: WriterList;

-- QUEUES
procedure list_push(var list: WriterList; w: Writer);
begin
  assert list.count <= PEERS "writer list overflow";
  list.item[list.count] := w;
  list.count := list.count + 1;
end;

procedure list_remove(var list: WriterList; w: Writer);
var found: boolean;
begin
  found := false;
  for i := 0 to PEERS do
    if i < list.count then
      if list.item[i] = w then
        found := true;
      end;
      if found & i + 1 < list.count then
        list.item[i] := list.item[i + 1];
      end;
    end;
  end;
  assert found "writer not in list";
  list.count := list.count - 1;
  undefine list.item[list.count];
end;

function list_position(list: WriterList; w: Writer): 0 .. PEERS;
begin
  for i := 0 to PEERS do
    if i < list.count then
      if list.item[i] = w then
        return i;
      end;
    end;
  end;
  error "writer not in list";
  return 0;
end;

procedure buffer_remove(var buffer: PortBuffer; slot: Slot);
begin
  for i := 0 to PORT_DEPTH - 2 do
    if i >= slot & i + 1 < buffer.count then
      buffer.item[i] := buffer.item[i + 1];
    end;
  end;
  buffer.count := buffer.count - 1;
  undefine buffer.item[buffer.count];
end;

procedure response_push(var queue: ResponseQueue; p: Peer; code: Code);
begin
  assert queue.count < RESPONSE_DEPTH "response queue overflow";
  queue.item[queue.count].peer := p;
  queue.item[queue.count].code := code;
  undefine queue.item[queue.count].entry;
  undefine queue.item[queue.count].version;
  queue.count := queue.count + 1;
end;

procedure channel_push(var channel: Channel; code: Code; port: Port);
begin
  assert channel.count < CHANNEL_DEPTH "link channel overflow";
  undefine channel.item[channel.count];
  channel.item[channel.count].code := code;
  if code = INVALIDATE then
    channel.item[channel.count].epoch := epoch;
  else
    channel.item[channel.count].port := port;
  end;
  channel.count := channel.count + 1;
end;

procedure channel_pop(var channel: Channel);
begin
  for i := 0 to CHANNEL_DEPTH - 2 do
    if i + 1 < channel.count then
      channel.item[i] := channel.item[i + 1];
    end;
  end;
  channel.count := channel.count - 1;
  undefine channel.item[channel.count];
end;

-- PROCEDURES
function is_write(s: Source): boolean;
begin
  if s = PEERS then
    return true;
  elsif s < PEERS then
    return peer[s].op = WRITE;
  else
    return false;
  end;
end;

function background_count(): 0 .. 2 * PORT_DEPTH;
var n: 0 .. 2 * PORT_DEPTH;
begin
  n := 0;
  for port: Port do
    for s: Slot do
      if s < link_buffer[port].count then
        if link_buffer[port].item[s] = PEERS + 1 then
          n := n + 1;
        end;
      end;
    end;
  end;
  return n;
end;

function in_window(w: Writer): boolean;
begin
  if w = PEERS then
    return hub_buffered;
  end;
  for port: Port do
    for s: Slot do
      if s <= 1 & s < link_buffer[port].count then
        if link_buffer[port].item[s] = w then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

-- The slice takes the older of the requests that the ports can issue, and
-- the ingress holds a write while an older write for the slice is buffered.
function may_issue(w: Writer): boolean;
var position: 0 .. PEERS;
begin
  position := list_position(arrivals, w);
  for i := 0 to PEERS do
    if i < position then
      if in_window(arrivals.item[i]) then
        return false;
      end;
      if OLDER_WRITE_BLOCKS & is_write(w) & is_write(arrivals.item[i]) then
        return false;
      end;
    end;
  end;
  return true;
end;

function slice_takes_request(): boolean;
begin
  return !(exists e: Entry do table[e].state = RELEASE | table[e].replay end)
       & (exists e: Entry do table[e].state = FREE end);
end;

function busy_entries(): 0 .. ENTRIES;
var n: 0 .. ENTRIES;
begin
  n := 0;
  for e: Entry do
    if table[e].state != FREE then
      n := n + 1;
    end;
  end;
  return n;
end;

function grant_queued(): boolean;
begin
  for port: Port do
    for i := 0 to RESPONSE_DEPTH - 1 do
      if i < responses[port].count then
        if responses[port].item[i].code = REPLICA_GRANT then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

-- Responses from the head of a port's queue up to and including the last
-- REPLICA, REPLICA_GRANT or WRITE_DONE. A READ_HOME behind that one is not held.
function held_responses(port: Port): 0 .. RESPONSE_DEPTH;
var n: 0 .. RESPONSE_DEPTH;
begin
  n := 0;
  for i := 0 to RESPONSE_DEPTH - 1 do
    if i < responses[port].count then
      if responses[port].item[i].code = REPLICA | responses[port].item[i].code = REPLICA_GRANT
       | responses[port].item[i].code = WRITE_DONE then
        n := i + 1;
      end;
    end;
  end;
  return n;
end;

function collapse_may_start(e: Entry): boolean;
begin
  if HOLD_REPLICAS_AND_WRITES then
    return table[e].hold[0] = 0 & table[e].hold[1] = 0;
  else
    return !grant_queued();
  end;
end;

function invalidation_due(p: Peer): boolean;
begin
  return exists e: Entry do
    table[e].state = COLLAPSE & (table[e].peers[p] = TO_SEND | table[e].peers[p] = PENDING)
  end;
end;

-- SLICE DECISIONS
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
end;

procedure replay_oldest_waiting();
var oldest: Entry;
var found: boolean;
begin
  found := false;
  for e: Entry do
    if table[e].state = WAITING then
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

procedure restrict_sharers(w: Writer);
begin
  for p: Peer do
    if p != w then
      sharers[p] := false;
    elsif !RESTRICT_TO_WRITER then
      sharers[p] := true;
    end;
  end;
  if exists p: Peer do sharers[p] end then
    dir_state := SHARED;
  else
    dir_state := INVALID;
  end;
end;

-- A completion without an entry is the write that needed no entry under the
-- old rule. Its WRITE_DONE frees nothing.
procedure send_completion(w: Writer; port: Port; e: Entry; owned: boolean);
begin
  if w = PEERS then
    assert releases.count < ENTRIES "hub release queue overflow";
    releases.item[releases.count] := e;
    releases.owned[releases.count] := owned;
    if !owned then
      undefine releases.item[releases.count];
    end;
    releases.count := releases.count + 1;
  else
    response_push(responses[port], w, WRITE_DONE);
    if owned then
      responses[port].item[responses[port].count - 1].entry := e;
    end;
  end;
end;

procedure decide_write(e: Entry);
var others: boolean;
begin
  recent := true;
  assert dir_state != COLLAPSING "write decided on a collapsing page";
  others := exists p: Peer do sharers[p] & p != table[e].writer end;
  if others then
    dir_state := COLLAPSING;
    table[e].state := COLLAPSE;
    for p: Peer do
      if sharers[p] & p != table[e].writer then
        table[e].peers[p] := TO_SEND;
      else
        table[e].peers[p] := IDLE;
      end;
    end;
    if HOLD_REPLICAS_AND_WRITES then
      for port: Port do
        table[e].hold[port] := held_responses(port);
      end;
    end;
    assert collapses.count < ENTRIES "collapse queue overflow";
    collapses.item[collapses.count] := e;
    collapses.count := collapses.count + 1;
  else
    restrict_sharers(table[e].writer);
    send_completion(table[e].writer, table[e].port, e, WAIT_IN_ENTRY);
    if WAIT_IN_ENTRY then
      table[e].state := DONE;
    else
      free_entry(e);
    end;
  end;
end;

procedure lookup_write(w: Writer; port: Port);
var e: Entry;
var older: boolean;
var others: boolean;
begin
  recent := true;
  older := busy_entries() > 0;
  others := exists p: Peer do sharers[p] & p != w end;

  if !WAIT_IN_ENTRY & !older & !others then
    restrict_sharers(w);
    send_completion(w, port, 0, false);
    return;
  end;

  for f: Entry do
    if table[ENTRIES - 1 - f].state = FREE then
      e := ENTRIES - 1 - f;
    end;
  end;
  table[e].writer := w;
  if w < PEERS then
    table[e].port := port;
  end;
  table[e].order := busy_entries();
  table[e].state := WAITING;
  if !older then
    decide_write(e);
  end;
end;

procedure lookup_read(p: Peer; port: Port);
begin
  if dir_state = SHARED & sharers[p] then
    response_push(responses[port], p, REPLICA);
    return;
  end;
  if read_count < THRESHOLD then
    read_count := read_count + 1;
  end;
  if read_count = THRESHOLD & !recent & dir_state != COLLAPSING
   & (!GRANT_WAITS_FOR_WRITES | busy_entries() = 0) then
    sharers[p] := true;
    dir_state := SHARED;
    response_push(responses[port], p, REPLICA_GRANT);
    responses[port].item[responses[port].count - 1].version := home;
  else
    response_push(responses[port], p, READ_HOME);
  end;
end;

-- COMPLETION HANDSHAKE
procedure complete_write(w: Writer; e: Entry; owned: boolean);
begin
  assert write_order.count > 0 & write_order.item[0] = w "writes complete out of acceptance order";
  list_remove(write_order, w);
  home := 1 - home;
  if w < PEERS then
    if peer[w].replica then
      peer[w].version := home;
    end;
  end;
  if owned then
    assert table[e].state = DONE & table[e].writer = w "completion of an entry not done";
    free_entry(e);
    replay_oldest_waiting();
  end;
end;

-- START
startstate
begin
  for p: Peer do
    undefine peer[p];
    peer[p].outstanding := false;
    peer[p].replica := false;
    undefine to_peer[p];
    to_peer[p].count := 0;
    undefine from_peer[p];
    from_peer[p].count := 0;
    sharers[p] := false;
  end;
  hub_outstanding := false;
  hub_buffered := false;
  home := 0;
  for port: Port do
    undefine link_buffer[port];
    link_buffer[port].count := 0;
    undefine responses[port];
    responses[port].count := 0;
  end;
  undefine arrivals;
  arrivals.count := 0;
  undefine write_order;
  write_order.count := 0;
  dir_state := INVALID;
  read_count := 0;
  recent := false;
  for e: Entry do
    undefine table[e];
    table[e].state := FREE;
    table[e].replay := false;
  end;
  undefine releases;
  releases.count := 0;
  undefine collapses;
  collapses.count := 0;
  epoch := 0;
  draining := false;
end;

-- REQUESTS
ruleset p: Peer; port: Port; op: Op do
  rule "peer sends request"
    !draining & !peer[p].outstanding & link_buffer[port].count < PORT_DEPTH
  ==>
  begin
    peer[p].outstanding := true;
    peer[p].op := op;
    peer[p].port := port;
    link_buffer[port].item[link_buffer[port].count] := p;
    link_buffer[port].count := link_buffer[port].count + 1;
    list_push(arrivals, p);
    if op = WRITE then
      list_push(write_order, p);
    end;
  end;
end;

rule "hub sends notice"
  !draining & !hub_outstanding
==>
begin
  hub_outstanding := true;
  hub_buffered := true;
  list_push(arrivals, PEERS);
  list_push(write_order, PEERS);
end;

ruleset port: Port do
  rule "request for another slice"
    !draining & link_buffer[port].count < PORT_DEPTH & background_count() < BACKGROUND
  ==>
  begin
    link_buffer[port].item[link_buffer[port].count] := PEERS + 1;
    link_buffer[port].count := link_buffer[port].count + 1;
  end;
end;

-- INGRESS
ruleset port: Port; slot: 0 .. 1 do
  rule "another slice takes request"
    slot < link_buffer[port].count & link_buffer[port].item[slot] = PEERS + 1
  ==>
  begin
    buffer_remove(link_buffer[port], slot);
  end;

  rule "slice looks up link request"
    slot < link_buffer[port].count & link_buffer[port].item[slot] < PEERS
    & slice_takes_request() & may_issue(link_buffer[port].item[slot])
  ==>
  var p: Peer;
  begin
    p := link_buffer[port].item[slot];
    buffer_remove(link_buffer[port], slot);
    list_remove(arrivals, p);
    if peer[p].op = READ then
      lookup_read(p, port);
    else
      lookup_write(p, port);
    end;
  end;
end;

rule "slice looks up hub notice"
  hub_buffered & slice_takes_request() & may_issue(PEERS)
==>
begin
  hub_buffered := false;
  list_remove(arrivals, PEERS);
  lookup_write(PEERS, 0);
end;

-- SLICE
ruleset e: Entry do
  rule "slice replays waiting write"
    table[e].replay
  ==>
  begin
    table[e].replay := false;
    decide_write(e);
  end;

  rule "slice takes release"
    table[e].state = RELEASE
  ==>
  begin
    assert dir_state = COLLAPSING "release of a page not collapsing";
    restrict_sharers(table[e].writer);
    send_completion(table[e].writer, table[e].port, e, WAIT_IN_ENTRY);
    for p: Peer do
      undefine table[e].peers[p];
    end;
    undefine table[e].hold;
    if WAIT_IN_ENTRY then
      table[e].state := DONE;
    else
      free_entry(e);
      replay_oldest_waiting();
    end;
  end;
end;

rule "aging sweep"
  recent
==>
begin
  recent := false;
end;

-- ORDERING UNIT
rule "invalidation handshake"
  collapses.count > 0 & collapse_may_start(collapses.item[0])
==>
var e: Entry;
var target: Peer;
var found: boolean;
begin
  e := collapses.item[0];
  found := false;
  for p: Peer do
    if !found & table[e].peers[p] = TO_SEND then
      target := p;
      found := true;
    end;
  end;
  assert found "collapse with no invalidation left";
  table[e].peers[target] := PENDING;
  channel_push(to_peer[target], INVALIDATE, 0);
  to_peer[target].item[to_peer[target].count - 1].entry := e;
  if !(exists p: Peer do table[e].peers[p] = TO_SEND end) then
    for i := 0 to ENTRIES - 2 do
      if i + 1 < collapses.count then
        collapses.item[i] := collapses.item[i + 1];
      end;
    end;
    collapses.count := collapses.count - 1;
    undefine collapses.item[collapses.count];
  end;
end;

ruleset p: Peer do
  rule "acknowledgment handshake"
    from_peer[p].count > 0
  ==>
  var ack: Ack;
  begin
    ack := from_peer[p].item[0];
    for i := 0 to ACK_DEPTH - 2 do
      if i + 1 < from_peer[p].count then
        from_peer[p].item[i] := from_peer[p].item[i + 1];
      end;
    end;
    from_peer[p].count := from_peer[p].count - 1;
    undefine from_peer[p].item[from_peer[p].count];

    if table[ack.entry].state = COLLAPSE
     & (ack.epoch = epoch | !ACK_EPOCH)
     & table[ack.entry].peers[p] = PENDING then
      table[ack.entry].peers[p] := IDLE;
      if forall q: Peer do table[ack.entry].peers[q] = IDLE end then
        table[ack.entry].state := RELEASE;
      end;
    else
      assert ack.epoch != epoch "stray acknowledgment in the current epoch";
    end;
  end;
end;

-- OUTPUT PORTS
ruleset port: Port do
  rule "response handshake"
    responses[port].count > 0
  ==>
  var response: Response;
  begin
    response := responses[port].item[0];
    for i := 0 to RESPONSE_DEPTH - 2 do
      if i + 1 < responses[port].count then
        responses[port].item[i] := responses[port].item[i + 1];
      end;
    end;
    responses[port].count := responses[port].count - 1;
    undefine responses[port].item[responses[port].count];

    for e: Entry do
      if HOLD_REPLICAS_AND_WRITES & table[e].state = COLLAPSE then
        if table[e].hold[port] > 0 then
          table[e].hold[port] := table[e].hold[port] - 1;
        end;
      end;
    end;

    channel_push(to_peer[response.peer], response.code, port);
    if response.code = REPLICA_GRANT then
      to_peer[response.peer].item[to_peer[response.peer].count - 1].version := response.version;
    end;
    if response.code = WRITE_DONE then
      complete_write(response.peer, response.entry, !isundefined(response.entry));
    end;
  end;
end;

rule "hub release handshake"
  releases.count > 0
==>
var e: Entry;
var owned: boolean;
begin
  owned := releases.owned[0];
  if owned then
    e := releases.item[0];
  end;
  for i := 0 to ENTRIES - 2 do
    if i + 1 < releases.count then
      releases.item[i] := releases.item[i + 1];
      releases.owned[i] := releases.owned[i + 1];
    end;
  end;
  releases.count := releases.count - 1;
  undefine releases.item[releases.count];
  undefine releases.owned[releases.count];

  assert hub_outstanding "hub release with no notice";
  hub_outstanding := false;
  if owned then
    complete_write(PEERS, e, true);
  else
    complete_write(PEERS, 0, false);
  end;
end;

-- PEERS
ruleset p: Peer do
  rule "peer takes message"
    to_peer[p].count > 0
  ==>
  var message: Message;
  begin
    message := to_peer[p].item[0];
    channel_pop(to_peer[p]);
    switch message.code
    case INVALIDATE:
      assert peer[p].replica | message.epoch != epoch "invalidation to a peer without a replica";
      peer[p].replica := false;
      undefine peer[p].version;
      assert from_peer[p].count < ACK_DEPTH "acknowledgment channel overflow";
      from_peer[p].item[from_peer[p].count].entry := message.entry;
      from_peer[p].item[from_peer[p].count].epoch := message.epoch;
      from_peer[p].count := from_peer[p].count + 1;
    case READ_HOME:
      assert peer[p].outstanding & peer[p].op = READ & peer[p].port = message.port "unexpected READ_HOME";
      peer[p].outstanding := false;
    case REPLICA:
      assert peer[p].outstanding & peer[p].op = READ & peer[p].port = message.port "unexpected REPLICA";
      assert peer[p].replica "REPLICA to a peer without a copy";
      peer[p].outstanding := false;
    case REPLICA_GRANT:
      assert peer[p].outstanding & peer[p].op = READ & peer[p].port = message.port "unexpected REPLICA_GRANT";
      assert !peer[p].replica "REPLICA_GRANT to a peer that holds a copy";
      peer[p].replica := true;
      peer[p].version := message.version;
      peer[p].outstanding := false;
    case WRITE_DONE:
      assert peer[p].outstanding & peer[p].op = WRITE & peer[p].port = message.port "unexpected WRITE_DONE";
      peer[p].outstanding := false;
    end;
    if !peer[p].outstanding then
      undefine peer[p].op;
      undefine peer[p].port;
    end;
  end;
end;

-- DRAIN
-- With new requests stopped every remaining rule moves a request, entry or
-- message forward, so a state with no rule left that is not idle is a
-- deadlock, and the verifier reports it.
function idle(): boolean;
begin
  return !hub_outstanding
    & (forall p: Peer do !peer[p].outstanding & to_peer[p].count = 0 & from_peer[p].count = 0 end)
    & (forall e: Entry do table[e].state = FREE end)
    & releases.count = 0
    & collapses.count = 0;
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

-- CORE RESET
-- The system drops every replica of this GPU, retires every outstanding
-- request and discards the responses on the link. Invalidations and
-- acknowledgments on the link survive.
rule "core reset"
  CORE_RESET & !draining & epoch = 0
==>
var kept: Channel;
begin
  for p: Peer do
    peer[p].replica := false;
    undefine peer[p].version;
    peer[p].outstanding := false;
    undefine peer[p].op;
    undefine peer[p].port;
    if RESET_DROPS_RESPONSES then
      kept := to_peer[p];
      undefine to_peer[p];
      to_peer[p].count := 0;
      for i := 0 to CHANNEL_DEPTH - 1 do
        if i < kept.count then
          if kept.item[i].code = INVALIDATE then
            to_peer[p].item[to_peer[p].count] := kept.item[i];
            to_peer[p].count := to_peer[p].count + 1;
          end;
        end;
      end;
    end;
    sharers[p] := false;
  end;
  hub_outstanding := false;
  hub_buffered := false;
  for port: Port do
    undefine link_buffer[port];
    link_buffer[port].count := 0;
    undefine responses[port];
    responses[port].count := 0;
  end;
  undefine arrivals;
  arrivals.count := 0;
  undefine write_order;
  write_order.count := 0;
  dir_state := INVALID;
  read_count := 0;
  recent := false;
  for e: Entry do
    undefine table[e];
    table[e].state := FREE;
    table[e].replay := false;
  end;
  undefine releases;
  releases.count := 0;
  undefine collapses;
  collapses.count := 0;
  epoch := 1;
end;

-- PROPERTIES
ruleset p: Peer do
  invariant "a replica is recorded or being invalidated"
    peer[p].replica -> (dir_state != INVALID & sharers[p]) | invalidation_due(p);

  invariant "a replica holds the home version"
    peer[p].replica -> peer[p].version = home;
end;

invariant "a collapsing page has its collapse open"
  dir_state = COLLAPSING ->
    exists e: Entry do table[e].state = COLLAPSE | table[e].state = RELEASE end;

