Protocol models
===============

The collapse protocol and the slice lookup pipeline are model-checked by two
Murphi models in ``formal/``, with the explicit-state model checker rumur. The
models were written from the specification after the first RTL of the slice
pipeline and the ordering unit (commits d215d81 and edbdefa), not before it.
Their findings went into the specification and the RTL (commits 32bcd78 and
62cf918) ahead of the RTL freeze. The messages model covers the exchange
between peers, hub, slice and ordering unit, with the slice as one atomic
decision maker. The pipeline model runs one slice cycle by cycle, with its
SRAM row, bypass, pending-write table and slot priority. Both use the rules
of the Methone-RRE interface (sections Normal operation, Ordering and Resets)
and the Methone-RRE plan (section Lookup schedule).

Each design decision that a model depends on has a boolean constant in the
SWITCHES section of the model. With all switches on, both models pass. With
any one switch off, the model fails with a known error, and the trace of that
failure is the counterexample given below.

Messages model
--------------

``formal/messages.m`` holds:

- two peers and the memory hub as requesters, each with at most one request
  outstanding
- two link request ports, each buffering three requests with a two-deep
  issue window, and requests for other slices (at most two buffered) that
  another slice takes at any time
- one slice with one page: directory state, sharer vector, a read count that
  grants at 2, a recently-written bit that the aging sweep clears at any time,
  and a pending-write table of three entries
- two response ports, one invalidation port and the hub release port, each a
  FIFO whose handshake can happen at any time, which lets each port be held
  busy
- a link FIFO to each peer that carries responses and invalidations in
  handshake order, and an acknowledgment FIFO from each peer
- the ordering unit with a collapse queue, one invalidation per sharer in
  ascending peer order, and a pending-peer mask per entry
- a collapse hold per response port, set at the collapse decision to the
  number of queued responses up to and including the last REPLICA,
  REPLICA_GRANT or WRITE_DONE, and lowered at each handshake of that port.
  A READ_HOME behind the last of them is not waited for
- one optional core reset, which drops all replicas and all responses on the
  link and keeps invalidations and acknowledgments in flight
- home data as a version number that changes at each completion handshake,
  and a version per replica

The peer and the hub check every message they receive. A response with no
outstanding request, on the wrong port or of the wrong kind, a REPLICA to a
peer without a copy, a grant to a peer that holds one, and an invalidation in
the current epoch to a peer without a replica are errors. So is an
acknowledgment that the ordering unit drops in the current epoch.

.. list-table::
   :header-rows: 1

   * - Property
     - How it is checked
   * - a peer that holds a replica is recorded as a sharer, or its
       invalidation is still to be sent or acknowledged
     - invariant
   * - a replica holds the home version
     - invariant. A stale copy therefore fails in the state where it goes
       stale
   * - writes to the page complete in acceptance order
     - assertion at each WRITE_DONE and hub release handshake against the
       order of acceptance at the ports
   * - exactly one response per request, on its own port
     - assertions at the peer, plus the drain check below
   * - every request completes
     - drain check

Versions are counted modulo 2. That is enough because the replica is compared
in every state, and a copy therefore fails at the first write it misses.

In the drain check, a rule can stop new requests in any state. From then on,
every rule moves a request, entry, bit or message forward and none restores an
earlier value. The states after a stop therefore contain no cycle. A rule that
restarts requests is enabled only when nothing is outstanding, no entry is
busy and all queues are empty. The rumur deadlock detection then reports any
state in which new requests are stopped and work remains but no rule is
enabled. Together this shows that every request completes on every
path once new requests stop. Starvation under traffic that never stops is
not checked.

Pipeline model
--------------

``formal/pipeline.m`` runs one slice edge by edge. Each rule is one edge of
``clk``, and requests, releases and completion handshakes arrive between
edges.

.. list-table::
   :header-rows: 1

   * - Edge
     - Step in the model
   * - n (even)
     - slot chosen from the state before the edge, row read from the SRAM
   * - n+1 (odd)
     - compare register loaded, with the decision register through the
       bypass when it holds a row
   * - n+2 (even)
     - decision on the compare register and the table, new row into the
       decision register, next slot read
   * - n+3 (odd)
     - decision register written to the SRAM

It holds one set of two ways with a filter row (valid, tag, count, age) and a
directory row (state, tag, two sharer bits), two pages in that set, two
peers, the hub, and three pending-write entries. Page 0 is read and written,
and page 1 is only read, so that a grant to another way of the set can occur
next to any release. The input queues are modeled as one queue of depth 1 in
arrival order, which is equivalent to serving the older head of two queues.
Slot priority is releases, replays, the input head (while the table has a free
entry), the reset sweep and the aging sweep. The ordering unit and the output
ports are events at any time. The ordering unit releases an entry in
COLLAPSE, and an output port completes the handshake of an entry whose
response is out. A core reset clears
the pipeline and the table but not the SRAM. No request is taken until the
reset sweep has had its slot, and the lookup after it takes the cleared row
through the bypass.

A reference row takes every decided update in slot order. Every decision
asserts that its compare register equals the reference row, which is the
check that no update is lost. Two invariants tie every COLLAPSING way to an
open collapse of its page and forbid a COLLAPSING way once the slice is idle.
The drain check is the same as in the messages model. The clock runs only
while a stage holds an operation or a slot has work, which makes an idle slice
stop and a stuck table show up as a deadlock.

Running the models
------------------

``make model`` generates each verifier with rumur (4 threads, deadlock
detection on), compiles it with ``cc -O2 -mcx16`` and runs it with a limit of
300 seconds. A model passes only when its run ends within the limit, with the
whole state space explored and no error. Logs and verifiers are in
``build/model/``. ``make model-switches`` turns each switch off in a copy of
its model, runs it on one thread to obtain a shortest trace, and fails unless
the named error appears. Its traces are in
``build/model/switches/``. Neither target runs in CI.

Results of ``make model`` on 4 threads, with the collapse hold narrowed to
REPLICA, REPLICA_GRANT and WRITE_DONE (run r17):

.. list-table::
   :header-rows: 1

   * - Model
     - State
     - States
     - Rules fired
     - Time
     - Result
   * - messages
     - 373 bits
     - 12,014,384
     - 69,012,164
     - 57 s
     - no error
   * - pipeline
     - 372 bits
     - 5,979,354
     - 18,021,375
     - 33 s
     - no error

With the earlier hold on every response, the messages model had 12,083,184
states (73 s on 3 threads, run r14). Peak memory was 0.79 GB and 0.40 GB in
separate runs of the same verifiers under ``/usr/bin/time``.

Counterexamples
---------------

Each trace below is the shortest one from ``make model-switches``, with
irrelevant steps left out. Each one becomes a testbench sequence, which must
not end as the trace does when the decision is in place.

.. list-table::
   :header-rows: 1

   * - Switch off
     - Decision
     - Error
   * - messages ``WAIT_IN_ENTRY``
     - every write holds an entry until its completion handshake (design
       review S5)
     - writes complete out of acceptance order
   * - messages ``HOLD_REPLICAS_AND_WRITES``
     - a collapse waits for every earlier REPLICA, REPLICA_GRANT and
       WRITE_DONE, not only grants (S1)
     - REPLICA to a peer without a copy
   * - messages ``OLDER_WRITE_BLOCKS``
     - no write is issued to a slice while an older write for it is buffered
       (S4)
     - writes complete out of acceptance order
   * - messages ``ACK_EPOCH``
     - an acknowledgment of another epoch is stray (S6)
     - a replica is recorded or being invalidated
   * - messages ``RESTRICT_TO_WRITER``
     - the writer stays a sharer only if it held a replica (R1)
     - invalidation to a peer without a replica
   * - messages ``GRANT_WAITS_FOR_WRITES``
     - no grant while a write to the page holds an entry (new)
     - a replica holds the home version
   * - messages ``RESET_DROPS_RESPONSES``
     - responses on the link at a core reset are discarded (new, system)
     - unexpected READ_HOME
   * - pipeline ``BYPASS``
     - one-entry bypass
     - lookup decided on a row without every earlier update
   * - pipeline ``RELEASE_IN_PIPELINE``
     - a release is a read-modify-write in a slot (R3)
     - lookup decided on a row without every earlier update
   * - pipeline ``WAIT_IN_ENTRY``
     - a completion replays the oldest waiting write (S3)
     - deadlock
   * - pipeline ``RESERVE_IN_FLIGHT``
     - the full-table stop counts the write in the compare stage (new)
     - write decided with the table full

Messages, ``WAIT_IN_ENTRY`` (old rule: a write that needs no entry completes
at once, and entries free at the release):

#. Peer 0 sends a WRITE of page P on link port 0, then peer 1 a WRITE of P on
   port 1.
#. Both are looked up with no sharer and no entry pending, and both
   therefore complete at once. WRITE_DONE waits on port 0 and on port 1.
#. ``link_rsp0_ready`` is held low, and port 1 completes its handshake first.

With the rule, peer 1's write waits in its entry until the WRITE_DONE on port
0 completes its handshake. In a copy with the order and data checks removed,
the same switch ends in the deadlock of design review S3, which the pipeline
model shows with a separate switch.

Messages, ``HOLD_REPLICAS_AND_WRITES`` (old rule: hold only while a grant is
out):

#. Peers 0 and 1 read P on ports 0 and 1. Peer 0 gets READ_HOME, and peer 1
   gets REPLICA_GRANT, which completes its handshake.
#. Peer 1 reads P again on port 1, and the REPLICA waits because
   ``link_rsp1_ready`` is low. A hub notice for P arrives next.
#. The hub write collapses P. Because no grant is out, the invalidation to
   peer 1 completes its handshake before the REPLICA.
#. Peer 1 drops its copy and acknowledges, then receives REPLICA.

With the rule, no invalidation is offered until the REPLICA has completed its
handshake. The READ_HOME to peer 0 in step 1 is not waited for, so the
invalidation may overtake it.

Messages, ``OLDER_WRITE_BLOCKS``:

#. Port 0 buffers two requests for another slice, which is not taking them,
   and then a WRITE of P from peer 0, third in the buffer and outside the
   issue window.
#. Peer 1 sends a WRITE of P on port 1.
#. The slice takes peer 1's write, the only one in a window, and its
   WRITE_DONE completes before peer 0's write is issued.

With the rule, peer 1's write is not issued until peer 0's has been.

Messages, ``ACK_EPOCH``:

#. Peers 0 and 1 read P, and peer 1 is granted it. A hub write collapses P
   in entry 0, and the invalidation to peer 1 completes its handshake.
#. The core resets while that invalidation is on the link.
#. The same three requests run again. Peer 1 is granted P, the grant
   completes its handshake behind the old invalidation, and a hub write
   collapses P in entry 0 again.
#. Peer 1 acknowledges the old invalidation. The acknowledgment names entry
   0, page P and peer 1, which is pending, and the hub write is therefore
   released.
#. Peer 1 installs the new grant, which the directory no longer records, and
   the hub release is sent.

With the epoch, the old acknowledgment is dropped, counted and flagged.

Messages, ``RESTRICT_TO_WRITER`` (old rule: the writer becomes the only
sharer):

#. Peer 0 writes P, which no one shares. P becomes SHARED with peer 0 alone.
#. Peer 1 writes P. The collapse invalidates peer 0, which never held a copy
   (its next read would get REPLICA, as in design review R1).

Messages, ``GRANT_WAITS_FOR_WRITES``:

#. Peer 0 reads P and gets READ_HOME, which raises the count to 1. A hub
   notice for P arrives next.
#. The hub write finds no sharer and completes at once. Its hub release waits
   at the port, with ``hub_release_ready`` low.
#. The aging sweep brings the page's age to 0 while the release waits.
#. Peer 1 reads P and is granted it with the data from before the hub write.
#. The hub release completes its handshake and the hub writes P. Peer 1's
   copy is stale, and no invalidation will come.

This is a hazard under the present rules. The age blocks grants only for a
limited time, and a release or WRITE_DONE can wait at its port for longer.

Messages, ``RESET_DROPS_RESPONSES``:

#. Peer 0 reads P and the READ_HOME completes its handshake.
#. The core resets before the link delivers it, and the system retires the
   read.
#. Peer 0 receives a response to a request it no longer has. With a
   REPLICA_GRANT in that place, the peer would install a replica that the
   reset directory does not record.

Pipeline, ``BYPASS``:

#. Peer 1 reads page 0 at edge 0, and the read grants it (decided at edge 2,
   written at edge 3).
#. Peer 1 reads page 0 again at edge 2, from the SRAM row before the grant.
#. Without the bypass it decides at edge 4 on that row.

Pipeline, ``RELEASE_IN_PIPELINE`` (old scheme: the release writes the row
image kept at its collapse, in a free odd edge):

#. Peer 1 reads page 0 and is granted it. Peer 0 writes page 0, which
   collapses at edge 4 and is written COLLAPSING at edge 5.
#. Peer 0 reads page 0 at edge 6, and the release arrives.
#. The release writes INVALID at edge 7, a free write edge.
#. The read decides at edge 8 on the row read at edge 6, still COLLAPSING,
   and would write it back at edge 9. Page 0 would stay COLLAPSING with no
   collapse open.

Pipeline, ``WAIT_IN_ENTRY`` (old rule: a replay that completes at once frees
its entry and replays nothing):

#. Peer 1 reads page 0 and is granted it.
#. Peer 0 writes page 0 three times (W1 to W3). W1 collapses and W2 waits in
   an entry.
#. The release of W1 takes the next slot, ahead of W3. It frees W1's entry
   and replays W2, while W3 is looked up and waits behind W2.
#. W2 finds page 0 INVALID and completes at once. Nothing replays W3, which
   waits indefinitely.

Pipeline, ``RESERVE_IN_FLIGHT`` (plain rule: issue while any entry is free):

#. Peer 1 writes page 0 four times, one in each slot, and no completion
   handshake happens.
#. W1 completes at once and keeps its entry, and W2 and W3 wait.
#. W4 is issued at the edge at which W3 takes the last entry, because the
   issue sees the table before that decision.
#. W4 decides at the next even edge with no free entry.

Findings for the specification
-------------------------------

The models forced these rules, which the interface must state:

- A read is not granted while any write to its page holds a pending-write
  entry. It gets READ_HOME. Because every write holds its entry until its
  completion handshake, this closes the window between the decision of a
  write and its effect.
- The system must make a write visible to every read that the engine looks
  up after the write's WRITE_DONE or hub release has completed its handshake.
  The messages model changes the home data at that handshake.
- The older input queue head is issued only while the table has a free entry
  beyond the one that a write in the compare stage is about to take.
- Requests and hub notices accepted before a core reset get no response and
  no release. Besides dropping the replicas, the system must retire those
  requests and discard every response that was on the link at the reset.
- A peer acknowledges every invalidation, including one for a page it does
  not hold. Stale invalidations reach peers after a core reset.

The models also rest on these assumptions about the system, which the
interface should carry:

- The link layer delivers to each peer in handshake order across the
  response and invalidation ports, and loses nothing.
- The link layer takes responses and invalidations, and the hub takes
  releases, without waiting for the engine to take a request or notice.
- A peer acknowledges without waiting for its own requests.
- A peer that writes a page it holds applies the write to its copy.

What the models leave out
-------------------------

- Because the messages model has one slice and one page, acknowledgments are
  not checked against another page. The pipeline model has one set, and the
  bypass set compare therefore always matches.
- Each peer has one request outstanding. A peer with a read and a write to
  one page in flight together is not covered.
- With three peers the messages model was too large for the time limit
  (45.7 million states and 3.9 GB when the five-minute limit stopped it on 3
  threads, run r14). It therefore runs with two. Two peers and the hub still
  give a collapse with two invalidations.
- Three or more writes wait together only in the pipeline model. In the
  messages model the three requesters can fill the table but cannot queue a
  fourth write behind it.
- The pipeline model grants at a count of 1, keeps the age between 0 and 1,
  and writes only page 0. An earlier trial with writes to both pages did not
  finish within the five-minute limit, and its figures were not kept. Age 3
  alone passed in 79 s and a count threshold of 2 alone in 75 s (run r14).
  Either can therefore be restored if the time limit allows.
- The reset epoch has one bit and there is one core reset. Acknowledgments
  older than three resets are not covered.
- The crossbar to other slices, response and release merges, register ring,
  droop stall, unknown opcodes and timing are not modeled. A collapse that
  overtakes an earlier ERROR is therefore not covered, and the latency of
  the first invalidation is a testbench figure.
