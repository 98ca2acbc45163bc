Design review
=============

Each finding below is a failing case worked through the plan. The first
round (R1 to R13) was found against the requirements and the plan alone,
before design work. A second round (S1 to S6) came from reading the plan and
the requirements again. A third round (T1 to T6) worked cases through the
specification as it stood after the changes of the second round (two columns
of slices, the age matrix, writes held until their handshake, the replay rule,
the response hold and the reset epoch). The last column names the testbench
run (``+test=NAME``), model or script that covers the finding, as it stands in
this repository.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Page P is SHARED with peer 4. Peer 2 writes P, peer 4 is invalidated,
       and the release made peer 2 the only sharer. A later read by peer 2
       got REPLICA for a copy it never filled.
     - high
     - The sharer vector after a write is the old one restricted to the
       writer. It is INVALID when that is empty. The pending entry keeps a
       writer-was-sharer bit.
     - bench ``collapse_release``, messages model
   * - R2
     - A grant to peer 6 waits in the response merge while a hub write to
       the same page collapses it. The invalidation reaches peer 6 first and
       is acknowledged, then the grant installs a replica that the directory
       no longer records.
     - high
     - The slice holds a collapse until every response it issued before the
       collapse decision has completed its link handshake (extended by S1).
       The link layer delivers to each peer in handshake order across the
       response and invalidation ports.
     - bench ``collapse_release``, messages model
   * - R3
     - Releases wrote the directory from a stale row image with no read slot.
       A grant to another way of the same set was undone, or the release was
       overwritten by a lookup in flight.
     - high
     - A release is a read-modify-write in the lookup pipeline, ahead of the
       input queues, covered by the one-entry bypass.
     - bench ``collapse_release``, pipeline model
   * - R4
     - Eight writes to one page fill the table. The release frees entry 0,
       a new write to the same page takes it, and the next waiting write can
       never run its lookup.
     - high
     - A full table stops only new lookups from the input queues. Releases
       and replays still take slots.
     - bench ``full_table``, pipeline model
   * - R5
     - With one issue candidate per port and one response register per
       slice, throughput was capped at 1.875 lookups per cycle.
     - high
     - Each port can issue either of its two oldest requests, the older
       request wins a slice, and responses queue per slice and port.
     - bench ``workload`` (FIGURE lookups_per_cycle, goal 1.95)
   * - R6
     - A hub write accepted one cycle before a link write to the same page
       reaches the slice queue at the same edge, and the link write could be
       served first.
     - medium
     - Arrival order is kept exactly at ingress and in the slice, and each
       slice serves the older queue head. Same-cycle order across ports is
       free.
     - bench ``ordering``
   * - R7
     - Acknowledgments carried no peer, and a replayed acknowledgment from
       peer 1 completed a count while peer 5 still held its replica.
     - high
     - An acknowledgment carries its peer. The ordering unit keeps a
       pending-peer mask per collapse and drops, counts and flags an
       acknowledgment whose bit is not pending.
     - bench ``ack_errors``, messages model
   * - R8
     - A ring reset alone returned the ring toggle to 0 and the core saw a
       phantom access. A core reset alone after an odd number of accesses
       replayed the last one.
     - high
     - The toggle and seen registers on both sides are reset by both resets
       through synchronizers. Seen loads the synchronized toggle on release.
       An outstanding access answers ERROR.
     - bench ``resets``
   * - R9
     - The PDK's SRAM models OR the write data into the array, so the reset
       sweep left X and a count from 1 to 2 stored 3.
     - medium
     - Our own SRAM models (a write replaces the row, a read returns the old
       row), named as the macro models in all simulations.
     - bench ``resets`` (first access after reset), four-state reset
       simulation
   * - R10
     - Full-width buses needed about 1,456 wires north of the sensor row
       against about 540 routable tracks in a 12 um column.
     - high
     - Buses carry only the fields a slice uses. The columns are sized from
       track counts (see the plan, section Floorplan).
     - trial global route overflow (run r05), routed top with no overflow
       (runs r09 and r13)
   * - R11
     - The locked cell counts are twice the plan's estimates.
     - medium
     - No change. The ceiling is twice the estimate of each level because
       synthesis settings alone move the count by half. Utilization and the
       outline hold the real size.
     - first synthesis cell counts (run r01), floorplan check
   * - R12
     - The 2% IR share of the top did not close on a 40 um bump grid.
     - medium
     - 32 um bump grid, pad-sized source areas, sensor bumps as extra sites,
       IR run at the floorplan stage.
     - floorplan-stage IR (run r05), sign-off ir at the top (run r13)
   * - R13
     - The sensor halo could touch slice 3.
     - low
     - At least 3 um from the halo to any slice, rechecked when the slice
       height changes.
     - floorplan check in CI (keep-outs)

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Peer 2 has a REPLICA response waiting at a busy port when a hub write
       collapses the page. Because no grant is outstanding, the invalidation
       leaves first, and the REPLICA then sends peer 2 to a dropped copy. A
       delayed WRITE_DONE has the same race.
     - high
     - A collapse waits for every response (REPLICA, REPLICA_GRANT,
       WRITE_DONE) that its slice issued before the collapse decision.
       Later responses are not waited for.
     - bench ``collapse_release``, the order check on invalidations in every
       bench run (corrected in run r21), messages model
   * - S2
     - The plan turned the SRAMs by 90 degrees, which a FinFET process
       forbids. Upright, the 84 um directory SRAM does not fit a 50 um strip.
     - high
     - SRAMs only in R0, R180, MX or MY. Slices are 90.72 um tall and are
       placed in two columns of four, with the sensor row above row 0.
     - floorplan check in CI (macro orientation)
   * - S3
     - Three hub writes wait on one page. The second completes at once
       during its replay and needs no release. Nothing then replays the
       third, and the table fills permanently.
     - high
     - Every completion of a pending write, by release or during its own
       replay, replays the oldest write still waiting on that page.
     - bench ``full_table``, pipeline model
   * - S4
     - Write A to page P waits on port 0 behind requests for a full slice.
       Port 1 takes write B to P later, and B reaches the idle slice first.
     - high
     - No write is issued to a slice while any port buffers an older write
       for that slice. Age among buffered requests is kept by an age matrix.
     - bench ``ordering``, messages model
   * - S5
     - Write A's WRITE_DONE waits at a busy port while a later hub write B to
       the same page completes and leaves first.
     - high
     - Every write holds a pending entry until its WRITE_DONE or hub release
       completes its handshake. Later writes to the page wait behind it.
     - bench ``ordering``, messages model
   * - S6
     - An acknowledgment delayed across a core reset matches a new collapse
       that reuses the same slice, entry and peer, and releases its write
       early.
     - medium
     - Invalidations and acknowledgments carry a 2-bit reset epoch, which
       the ring side advances at each core reset. An acknowledgment from
       another epoch is stray. The system must still discard
       acknowledgments older than three core resets.
     - bench ``ack_errors``, messages model

Third round
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - A ring reset alone restarts the epoch count of the ring side at 0
       while the core keeps its copy. With the core's copy at 1, the next
       core reset gives 1 again, and an acknowledgment still in flight from
       before that reset matches a new collapse of the same page in the same
       entry and releases it early.
     - high
     - Fixed in the ring node. A ring reset alone reloads the ring side's
       count from the core's copy, so the next core reset advances past it
       (interface, section Resets).
     - bench ``ack_errors`` (epoch across a ring reset alone), the assertion
       ``epoch_copy_static`` and its planted fault ``epoch_copy_moves``
   * - T2
     - A collapse waits for every earlier response of its slice, READ_HOME
       and ERROR included. A READ_HOME of another page accepted one edge
       before the write delays the first invalidation to edge 16 (run r14),
       with all ports ready.
     - medium
     - Fixed in the slice RTL after the freeze. A collapse waits only for
       the REPLICA, REPLICA_GRANT and WRITE_DONE responses issued before it,
       through a hold count per link port that follows the last such
       response. Both levels were rebuilt with the outline, ports and pins
       unchanged (section RTL freeze of the README). Behind a READ_HOME the
       first invalidation now leaves at edge 10, also with the READ_HOME's
       port not ready.
     - bench ``latency`` (bound of 12 edges behind a READ_HOME, figure
       first_inval_after_read_cycles), which fails at 16 edges on the RTL
       before the fix, and bench ``collapse_release`` for the responses that
       must still be waited for (run r17)
   * - T3
     - A duplicate acknowledgment delayed past its collapse (at least about
       1,030 cycles, for the aging to let the page be granted again) matches
       a later collapse of the same page in the same entry and releases it.
     - medium
     - Settled in the specification. The link delivers each acknowledgment
       once, and the Ordering table gives the outcome of a late duplicate.
       A duplicate while its collapse is open is still dropped.
     - bench ``ack_errors`` (duplicates within a collapse)
   * - T4
     - The floorplan table of the plan still gave the 45 um crossing band that
       overflowed, with the sensor row, south margin and halo clearance that
       follow from it.
     - medium
     - The plan gives the 63 um band of the layout and the figures that
       follow from it.
     - floorplan check, routed top (run r13)
   * - T5
     - The sensor nets cross its halo on M3 to M5 to reach its pins,
       where the requirements allow no signal below M8, and the plan did not
       say so.
     - low
     - Recorded in the plan (section Floorplan). Because the pins lie inside
       the halo, no other routing is possible. No other net routes there.
     - floorplan check (wires over the sensor and its halo)
   * - T6
     - The interface note said that requests for other slices continue while
       the table of one slice is full. A hub notice or link request that
       stands behind a request for the full slice in the order of its port
       waits too.
     - low
     - The interface note states the behavior of the design.
     - bench ``full_table`` (hub notice for another slice)

Found by the models
-------------------

The protocol models (Protocol models, section Counterexamples) found two
more hazards after the review rounds. Both are fixed in the design or the specification.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - A write that needs no collapse completes at once, but its hub release
       waits at a busy port. In the meantime the aging sweep clears its
       write age, and another peer is granted a copy from before the write.
     - high
     - No grant while any write to the page holds a pending-write entry.
     - messages model, bench ``collapse_release``
   * - M2
     - Four back-to-back writes to one page with no completion. The fourth
       is issued at the edge where the third takes the last entry, and
       decides with the table full.
     - medium
     - Because the RTL allocates the entry at the read edge, the next issue
       decision, two cycles later, already sees a full table. The issue
       rule of the model was corrected to match.
     - pipeline model, bench ``full_table``

Release 1.1 findings
--------------------

Two findings on release 1.0 came from measuring its layout and from its
hand-off, and six more from checking the working build against the
interface note and the sign-off settings. U1 and part of U7 stay open.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - U1
     - The top's worst path runs 393 um for 150.8 um between its ends, from
       a slot's slice through the page multiplexer at the west edge and back
       east to a request register (run r23: 169 of the 200 worst paths above
       1.5 times their end distance plus 20 um).
     - medium
     - Issue registers ahead of the request registers, and the credit and
       window logic rebuilt (run r24). Open: on the routed working top 146
       of the 200 worst paths are still above the line, led by the loop
       from the issue register through slice 3's credit logic (224.6 um for
       39.7 um).
     - ``make measure-layout`` (runs r23 and r24)
   * - U2
     - The hand-off of 1.0 is the ECO's edit of the routed database, not a
       database built from the RTL, so the ECO had to be carried by hand
       into any new layout.
     - medium
     - The epoch reload and its assertion ``epoch_copy_static`` are in the
       ring node's RTL, and the hand-off views come from the top's own final
       database.
     - bench ``resets``, ``ack_errors``; ``make handoff-readback`` on the
       layout of run r25
   * - U3
     - A register write answers with its own data instead of the register's
       value after the access (SENSOR_CFG written 0x20CB answers 0x20CB).
     - medium
     - Ring and core registers answer the value after the access. The core
       side takes its answer one edge after the access.
     - bench ``register_writes``, and the write check of every run
   * - U4
     - A peer's second read of a page on the other link port is answered
       REPLICA and completes before the REPLICA_GRANT that made the peer a
       sharer.
     - high
     - A read by a peer whose grant from that slice has not completed is
       answered READ_HOME (interface, section Ordering).
     - bench ``replica_order``, and the grant-before-replica order check of
       every run
   * - U5
     - Each reset reaches the other domain's handshake registers
       asynchronously through a synchronizer output that steers their D
       inputs, so a reset inside a setup window can leave a mix of states.
     - high
     - ``reset_bridge``, a synchronizer and one plain flop, on both sides of
       the handshake.
     - no simulation can show it. The reset sweeps of ``resets`` pass, and
       the reset crossing's reason names the bridges
   * - U6
     - A ring reset 0.7 ns after a core reset alone leaves RESET_EPOCH at 0
       while invalidations carry 2.
     - medium
     - The ring side takes the core's copy again when it sees the core run.
     - bench ``epoch_ring_after_core``
   * - U7
     - Both levels hold ``scan_en`` at 1 by case analysis in shift mode, so
       no mode times its tree.
     - medium
     - The slice's sign-off times ``scan_en`` in shift mode. At the top a
       mode of its own, ``shift_enable``, times it on ``clk`` for the core's
       scan enables and on ``ring_clk`` for the ring side's 61. Open: the
       sign-off command's shift mode still holds it at 1 at the top, because
       any budget makes a crossing that it wants bounded to 1 ns.
     - project's flat timing check in ``shift_enable`` (run r25)
   * - U8
     - The slice's allowance for its unread ``scan_mode`` gives a reason that
       is not true (that the top uses it).
     - low
     - The reason now says that no logic of the engine reads ``scan_mode``.
     - sign-off structure check
