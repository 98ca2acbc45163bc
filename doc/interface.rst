Methone-RRE interface
=====================

Methone-RRE watches the request headers that peers send to memory homed on
this GPU, counts remote reads per page, and grants the pages that peers mostly
read as replicas in peer memory. A write to a replicated page is held in a
pending-write table until every other sharer has acknowledged an invalidation.
Everything visible at the ports and registers is specified here, and a
testbench can be written from this note alone.

Ports use a valid/ready handshake on ``clk`` unless noted. A transfer takes
place on a rising edge of its clock at which valid and ready are both high. A
source holds valid and data stable until the transfer. The engine never makes
valid depend on ready.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Use
   * - ``clk``
     - in
     - 1
     -
     - core clock, 900 MHz (1,111 ps)
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low, held at least three ``ring_clk`` periods
   * - ``ring_clk``
     - in
     - 1
     -
     - register ring clock, 100 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring reset, active low
   * - ``link_req0_valid``, ``_ready``, ``_data``
     - in
     - 128
     - clk
     - request headers from the link layer, port 0
   * - ``link_req1_valid``, ``_ready``, ``_data``
     - in
     - 128
     - clk
     - request headers, port 1
   * - ``link_rsp0_valid``, ``_ready``, ``_data``
     - out
     - 96
     - clk
     - responses to requests taken on port 0
   * - ``link_rsp1_valid``, ``_ready``, ``_data``
     - out
     - 96
     - clk
     - responses to requests taken on port 1
   * - ``link_inv_valid``, ``_ready``, ``_data``, ``_peer_mask``
     - out
     - 96, 8
     - clk
     - invalidations, one peer each (one-hot mask)
   * - ``link_ack_valid``, ``_ready``, ``_data``
     - in
     - 48
     - clk
     - acknowledgments of invalidations
   * - ``hub_notice_valid``, ``_ready``, ``_data``
     - in
     - 64
     - clk
     - local write notices from the memory hub
   * - ``hub_release_valid``, ``_ready``, ``_data``
     - out
     - 64
     - clk
     - write releases to the memory hub
   * - ``ring_in_valid``, ``_ready``, ``_data``
     - in
     - 16
     - ring_clk
     - register ring, upstream
   * - ``ring_out_valid``, ``_ready``, ``_data``
     - out
     - 16
     - ring_clk
     - register ring, downstream
   * - ``scan_en``, ``scan_mode``
     - in
     - 1, 1
     -
     - scan shift enable and test mode, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 20, 20
     -
     - scan chains

Addresses and pages
-------------------

With 48-bit addresses and 64 KiB pages, the page number is ``addr[47:16]``.
It is split as follows.

.. list-table::
   :header-rows: 1

   * - Field
     - Page bits
     - Use
   * - slice
     - [2:0]
     - one of eight slices
   * - set
     - [10:3]
     - 256 sets per slice
   * - tag
     - [31:11]
     - 21 bits, stored per way

Each slice holds 256 sets of 4 ways (1,024 pages) in a read-count filter and
in a replica directory. The filter replaces the way with the lowest
count, an invalid way first and the lowest way number among equals. A filter
way stays valid from its allocation until the next core reset. The directory
allocates the lowest invalid way.

Messages
--------

Reserved bits are driven 0 by the engine and ignored on input.

Request header (``link_req*_data``, 128 bits):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [3:0]
     - opcode
   * - [10:8]
     - requesting peer, 0 to 7
   * - [31:16]
     - transaction tag
   * - [79:32]
     - address[47:0]

The engine carries tags unchanged and never compares them, so they need not
be unique.

.. list-table::
   :header-rows: 1

   * - Opcode
     - Name
     - Class
   * - 1
     - READ
     - read
   * - 2
     - WRITE
     - write
   * - 3
     - WRITE_PARTIAL
     - write
   * - 4
     - ATOMIC
     - write
   * - any other
     -
     - unknown: answered ERROR, no state change

Response (``link_rsp*_data``, 96 bits):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [3:0]
     - code
   * - [10:8]
     - peer of the request
   * - [31:16]
     - tag of the request
   * - [63:32]
     - page of the request

.. list-table::
   :header-rows: 1

   * - Code
     - Name
     - Meaning
   * - 1
     - READ_HOME
     - read served from home memory, no replica
   * - 2
     - REPLICA
     - the peer already holds a replica and may read it
   * - 3
     - REPLICA_GRANT
     - the peer is granted a replica and is recorded as a sharer
   * - 4
     - WRITE_DONE
     - the write may proceed, every other sharer has been invalidated
   * - 15
     - ERROR
     - unknown opcode

Invalidation (``link_inv_data``, 96 bits) and acknowledgment
(``link_ack_data``, 48 bits) share one layout. The acknowledgment returns the
fields of its invalidation with the acknowledging peer.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [31:0]
     - page
   * - [34:32]
     - collapse number, slice
   * - [38:35]
     - collapse number, pending-write entry
   * - [41:39]
     - peer invalidated, or peer acknowledging
   * - [43:42]
     - reset epoch (register RESET_EPOCH)

``link_inv_peer_mask`` is one-hot and equals ``1 << data[41:39]``.

Hub notice (``hub_notice_data``) and hub release (``hub_release_data``):

.. list-table::
   :header-rows: 1

   * - Bits
     - Notice
     - Release
   * - [47:0]
     - address[47:0]
     - [31:0] page, [47:32] zero
   * - [63:48]
     - hub tag
     - hub tag of the notice

Normal operation
----------------

Peer read
~~~~~~~~~

The slice looks the page up in both structures.

- If the directory holds the page SHARED and the peer's sharer bit is set, the
  response is REPLICA and no state changes.
- Otherwise the filter count is raised by one, saturating at 255. An absent
  page is allocated with count 1, age 0.
- The response is REPLICA_GRANT if the new count is at least THRESHOLD, the
  age is 0, the page is not COLLAPSING, no write to the page holds a
  pending-write entry, and the directory holds the page SHARED or has a free
  way in the set. The sharer bit of the peer is set, and a new entry starts
  SHARED with that peer alone.
- Otherwise the response is READ_HOME.

A full directory set refuses grants until a collapse frees a way. Pages leave
the directory only through a write.

Write
~~~~~

Opcodes WRITE, WRITE_PARTIAL and ATOMIC from a peer are writes, and so are all
hub notices. The writer is the requesting peer or the hub. The hub is never a
sharer.

1. The filter age of the page is set to 3. An absent page is allocated with
   count 0, age 3.
2. Every write takes a pending-write entry. Each slice of ``methone_rre`` has
   12 pending-write entries, numbered 0 to 11. While an older write to the
   same page holds an entry, the new write waits in its entry. A waiting write
   changes neither the filter nor the directory until it is looked up again,
   when step 1 applies.
3. If the page is SHARED with any peer other than the writer, the directory
   entry becomes COLLAPSING and a collapse starts (below).
4. Otherwise the write completes at once. The new sharer vector is the old one
   restricted to the writer, and the entry becomes INVALID when that is empty.
   The response is WRITE_DONE, or a hub release.
5. The entry is freed when that WRITE_DONE or hub release completes its
   handshake at the engine port. The oldest write waiting on the same page is
   then looked up again, ahead of new requests.

Collapse
~~~~~~~~

The slice sends a collapse request (page, the sharers other than the writer,
slice and entry) to the ordering unit. It first waits until every REPLICA,
REPLICA_GRANT and WRITE_DONE that it issued before the collapse decision has
completed its handshake at a link port. This keeps an invalidation from
overtaking an earlier response that leaves a peer holding a copy or owning a
page. The collapse does not wait for a READ_HOME or ERROR, nor for any response
issued after the decision, so an invalidation can complete its handshake
before an earlier READ_HOME or ERROR of its slice.

The ordering unit takes collapses in arrival order. It sends one invalidation
per sharer in ascending peer order, and the invalidations of one collapse are
all sent before those of the next. The bit of a peer is pending from the edge
after its invalidation completes the handshake, and an acknowledgment taken at
the handshake's own edge is therefore stray. An acknowledgment clears the
pending bit of its peer. When no invalidation is left to send and no bit is
pending, the unit sends a release to the slice.

The release enters the lookup pipeline of the slice as a read-modify-write of
the directory, ahead of new requests. The new sharer vector is the old one
restricted to the writer. The entry is SHARED with the writer alone if the
writer held a replica, and INVALID otherwise. The response is WRITE_DONE, or a
hub release, and step 5 above follows.

An acknowledgment is dropped, counted in STRAY_ACKS and flagged in ERROR[0]
when no collapse is open under its slice and entry, when its page differs,
when its epoch differs from the epoch that the core's invalidations carry (the
value of RESET_EPOCH that the core loaded at its last reset), or when the bit
of its peer is not pending. A dropped acknowledgment changes nothing else.
``link_ack_ready`` is high whenever the core is out of reset and initialized.

Unknown opcode
~~~~~~~~~~~~~~

The request is answered ERROR on its port, sets ERROR[1], and changes no table.

Ordering
--------

These rules hold at the ports of the engine. Any order not listed is
unconstrained.

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - two writes to one page, accepted in different cycles, on any ports
       (link 0, link 1, hub)
     - they complete (WRITE_DONE or hub release handshake) in acceptance order
   * - two writes to one page accepted in the same cycle on different ports
     - either order
   * - writes to different pages
     - any order
   * - a read and a write to one page
     - the read is never held by the write. It sees the directory before or
       after the write's lookup, never a half-done state
   * - a read of a COLLAPSING page
     - READ_HOME, and no grant, even from a sharer
   * - a grant and a later collapse of its page
     - the grant completes its handshake before the first invalidation is
       offered. The link layer must deliver to each peer in handshake order
       across the response and invalidation ports
   * - a REPLICA or WRITE_DONE and a later collapse of its page
     - as for a grant
   * - a REPLICA_GRANT to a peer and a later read by that peer of a page it
       shares in the same slice
     - while the grant has not completed its handshake, the read is answered
       READ_HOME and changes nothing. A grant that completes between the
       read's acceptance and its response leaves either answer. A REPLICA
       never completes its handshake before the grant that made its peer a
       sharer
   * - a READ_HOME or ERROR of the same slice and a later collapse
     - either order at the ports. The collapse does not wait for them
   * - a release and a lookup of the same set
     - each sees the other's directory update, through the one-entry bypass
   * - a full pending-write table
     - the slice takes no new request. Releases and replays still run, and
       the table therefore always drains. Each slice buffers up to four hub
       notices and four link requests ahead of the table. A request for
       another slice waits too when it stands behind a request for the full
       slice that finds that buffer full, because hub notices issue in
       acceptance order and a link port issues only its two oldest requests.
       It then waits until the full slice frees an entry
   * - a request for a busy slice and later writes for other slices on the
       same port
     - each port may issue either of its two oldest requests. A write is never
       issued to a slice while any port buffers an older write for it
   * - a duplicate acknowledgment while its collapse is open, or a stray
       acknowledgment
     - dropped, counted and flagged. No release results from it
   * - a duplicate acknowledgment that arrives after its entry has been
       taken by a later collapse of the same page with the same peer pending
     - it cannot be distinguished from the acknowledgment of that collapse,
       and releases it. The link must not deliver it (see below)

Every link request gets exactly one response, on the port that carried it.
Every hub notice gets exactly one hub release.

The engine relies on the system for the following.

- The link layer delivers to each peer in handshake order across the
  response and invalidation ports, loses nothing, and delivers each
  acknowledgment once.
- The link layer and the hub take responses, invalidations and releases
  without waiting for the engine to take a request.
- A peer acknowledges every invalidation, even for a page it does not hold,
  and without waiting for its own requests.
- A write becomes visible to every read that is looked up after the write's
  WRITE_DONE or hub release handshake. A peer that writes a page it holds
  updates its copy.

Latency
-------

Edge 0 is the edge at which a write is accepted at its port. With all slices
idle, ``link_inv_ready`` high and no other traffic, the first invalidation of
the collapse completes its handshake by edge 12. The same bound holds when a
request to another page in the same slice that is answered READ_HOME or
ERROR was accepted one edge before the write, and when that response waits at
a link port that is not ready, because a collapse does not wait for either
(section Collapse). An earlier REPLICA, REPLICA_GRANT or WRITE_DONE of the slice is
other traffic, since the collapse waits for its handshake.

A request enters its slice's input queue at edge 3. The top takes two edges
after acceptance, one to issue the request from its slot and one to carry it to
the slice's request register, on the link and hub paths alike. The
invalidation therefore completes its handshake by edge 10 when nothing is in
its way, and by edge 11 behind an earlier READ_HOME or ERROR of the slice.

When the droop alarm of the sensor rises, no link request is accepted after
the sixth rising edge of ``clk`` that follows. The alarm must stay high for at
least two ``clk`` periods (2.2 ns) to be seen. Hub notices are not stalled.
The stall lasts while the synchronized alarm is high and for DROOP_HOLD cycles
after it falls. A core reset ends the stall, with the DROOP_HOLD cycles that
remain, so STATUS shows no stall after the reset while the alarm stays low.

Each slice takes one lookup every two cycles. Over uniformly interleaved
pages, with all outputs ready, the engine can therefore take up to two
requests per cycle. A random choice of pages sometimes puts two requests on
one slice, and the workload run of the testbench sustains 1.975 (run r17)
against the specification's 1.95.

Registers
---------

The ring addresses nodes by position. A packet consists of two flits, a
header and a data flit.

.. list-table::
   :header-rows: 1

   * - Header bits
     - Field
   * - [15:12]
     - hops: 0 addresses this node
   * - [11]
     - write (1) or read (0)
   * - [10]
     - response
   * - [9:8]
     - status in a response: 0 OK, 1 ERROR
   * - [7:0]
     - register address

A request with hops other than 0 is passed on with hops lowered by one. A
request with hops 0 is executed, and the node sends a response packet in its
place. The response packet consists of the same header with response set,
hops 0 and the status, and a data flit that holds the value of the register
after the access (unused bits 0), or 0 after an error. A write to a read-only
register answers OK and changes nothing. Responses pass through unchanged. The
node passes packets in order and keeps the two flits of a packet together.

.. list-table::
   :header-rows: 1

   * - Addr
     - Name
     - Domain
     - Access
     - Reset
     - Contents
   * - 0x00
     - ID
     - ring
     - RO
     - 0x4D52
     - block identity
   * - 0x01
     - SENSOR_CFG
     - ring
     - RW
     - 0x00
     - [7:0] sensor configuration
   * - 0x02
     - SENSOR_CODE
     - ring
     - RO
     -
     - [11:0] latest sensor code
   * - 0x03
     - RESET_EPOCH
     - ring
     - RO
     - 0
     - [1:0] core resets since both resets were last taken together, as at
       power-on, modulo 4
   * - 0x10
     - THRESHOLD
     - core
     - RW
     - 4
     - [7:0] read count that grants a replica
   * - 0x11
     - AGE_INTERVAL
     - core
     - RW
     - 64
     - [15:0] cycles between aging sweep visits, 0 stops aging
   * - 0x12
     - DROOP_HOLD
     - core
     - RW
     - 16
     - [7:0] stall cycles after the alarm falls
   * - 0x13
     - STATUS
     - core
     - RO
     - 0
     - [0] all slices initialized, [1] droop stall active
   * - 0x14
     - ERROR
     - core
     - W1C
     - 0
     - [0] stray acknowledgment, [1] unknown opcode
   * - 0x15
     - STRAY_ACKS
     - core
     - RO, write clears
     - 0
     - [15:0] dropped acknowledgments, saturating

Unused bits read 0. Any other address answers ERROR. A core register answers
ERROR while the core is in reset and until the third ``ring_clk`` edge after
``rst_n`` rises. An access that is outstanding when ``rst_n`` falls answers
ERROR unless the ring side has taken the core's answer by the first
``ring_clk`` edge after the fall, or by the second if the fall lies within the
setup window of the first. During the initialization after a core
reset, core registers answer normally. The ring keeps running during a core
reset. While ``ring_rst_n`` is low, ``ring_in_ready`` and ``ring_out_valid``
are low, and a packet held in the node is lost.

Aging
~~~~~

The write age is lowered by one in a sweep that visits one set every
AGE_INTERVAL cycles, using a lookup slot that no request needs. The sweep
visits at most one set per lookup slot, and AGE_INTERVAL 1 therefore acts
as 2. Under full load a visit waits for a free slot, which only delays
grants. A page is recently written while its age is not 0.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_n`` alone
     - all core registers and tables return to reset. Each slice then writes
       all sets invalid (256 lookup slots, about 512 cycles). Every ready and
       output valid of the core's ports falls with ``rst_n`` itself. The link,
       hub and acknowledgment ports stay not ready until all slices are done,
       and the output ports stay not valid. All replica records are lost,
       and the system must therefore drop the replicas of this GPU.
       RESET_EPOCH advances by one
   * - ``ring_rst_n`` alone
     - the ring side and SENSOR_CFG return to reset. Core registers keep their
       values. Core traffic continues
   * - both
     - as in both rows above

Requests and hub notices accepted before a core reset get no response or
release. The system retires them, and discards responses that were on the
link at the reset. Acknowledgments whose invalidations left before a core
reset carry the old epoch and are dropped as stray. Because RESET_EPOCH is
two bits wide, the system must still discard acknowledgments older than three
core resets, and those in flight across a ring reset taken together with a
core reset. The core loads the epoch only while it is in reset.

A ring reset alone reloads the ring side's epoch from the core's copy, so
RESET_EPOCH reads the core's copy and the next core reset advances past it.
Resets that overlap in time are taken together, and they start the epoch at 0,
as power-on does, except that a ring reset that begins within one ``ring_clk``
period before or after ``rst_n`` rises may be taken either way. A core reset
that begins within two ``ring_clk`` periods after ``ring_rst_n`` rises may also
be taken either way. From the fourth ``ring_clk`` edge after the later of the
two releases, RESET_EPOCH equals the core's copy.

The ring-to-core handshake survives either reset alone without a phantom or
repeated access. No port accepts a transfer while the logic behind it is in
reset. The first transfer accepted after a reset is served normally.

Test modes
----------

With ``scan_mode`` 1 and ``scan_en`` 1, each chain shifts one bit per clock
from ``scan_in[k]`` to ``scan_out[k]``. Chains 0 to 15 are in the slices (slice
k owns 2k and 2k+1), chains 16 to 18 in the top-level core logic, and chain 19
in the ring side. Leaving shift mode requires both resets.
