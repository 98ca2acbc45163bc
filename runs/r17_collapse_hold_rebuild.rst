r17 Narrowed collapse hold, both levels rebuilt from the RTL
============================================================

A collapse waited for every response that its slice had issued before it,
READ_HOME and ERROR included. A READ of another page accepted one edge
before a write therefore held the first invalidation until edge 16 (design
review, T2). The slice now keeps a hold count per link port that follows
its last REPLICA, REPLICA_GRANT or WRITE_DONE (commit cd1871a), and a
collapse waits only for those. The change adds 12 flops to the slice, so
both levels were rebuilt from the RTL with the outline, ports and pins of
the freeze. The top's RTL did not change.

Function
--------

The latency run now bounds the first invalidation behind an earlier
READ_HOME or ERROR at 12 edges, with that response's port ready and with it
held not ready until after the invalidation. The collapse_release run holds a
grant or REPLICA of another page of the slice at either port and requires
the invalidation to follow its handshake. All 12 bench runs pass in both
simulators (commit 913b4d9).

.. list-table::
   :header-rows: 1

   * - Input
     - Run
     - Result
   * - slice RTL of run r16 (b990526)
     - latency
     - FAIL, 16 edges behind a READ_HOME taken at once, 51 behind a held
       one
   * - slice RTL without REPLICA_GRANT in the hold
     - collapse_release
     - FAIL, 18 errors, among them variant 5 (grant of another page held at
       ``link_rsp0``)
   * - slice RTL without REPLICA in the hold
     - collapse_release
     - FAIL, 10 errors, among them variants 7 and 8
   * - slice RTL that also holds for ERROR
     - latency
     - FAIL, ``first invalidation behind an ERROR after 51 edges, limit 12``
   * - commit cd1871a
     - all 12
     - PASS, first_inval_cycles 9, first_inval_after_read_cycles 10

The messages model takes the same rule: its hold counts the queued responses
up to the last REPLICA, REPLICA_GRANT or WRITE_DONE of each port. ``make
model`` passed both models on 4 threads (messages 12,014,384 states in 57 s,
pipeline 5,979,354 in 33 s). With the switch ``HOLD_REPLICAS_AND_WRITES``
off, the messages model fails with ``REPLICA to a peer without a copy``, as
before, and all 11 switches failed as expected.

Layout
------

Synthesis gave the slice 8,225 cells (8,129 before) and 2,858 registers
(2,846). The SRAMs stand at the places of run r16, and the floorplan check
passed.
The top was synthesized again from the same RTL against the slice's new
timing views, and gave 27,690 cells (27,730).

.. list-table::
   :header-rows: 1

   * - Figure
     - r16
     - r17
   * - slice setup at SS, hold at FF
     - +35.5 ps, +7.4 ps
     - +33.2 ps, +8.6 ps
   * - slice placed cells, utilization (flow)
     - 11,639, 54.1%
     - 11,738, 54.3%
   * - top setup at SS, hold at FF (slices by their views)
     - +63.2 ps, +8.6 ps
     - +7.8 ps, +5.8 ps
   * - flat timing, setup at SS and hold at FF
     - +59.23 ps, +7.43 ps
     - +3.81 ps, +7.33 ps
   * - top placed cells, SLVT share
     - 45,539, 10.19%
     - 49,464, 14.10%
   * - top clock skew, port skew
     - 46.9 ps, 30.7 ps
     - 28.8 ps, 15.8 ps
   * - top's side of boundary paths, least spare within 667 ps
     - 125.3 ps
     - 41.3 ps
   * - IR drop, both levels, VDD and VSS
     - 1.02%, 1.07%
     - 0.92%, 0.93%
   * - power at TT, bench workload
     - 173.5 mW
     - 173.7 mW
   * - scan chains of the slices
     - 16 of 1,423
     - 16 of 1,429

Timing
------

The top's margin fell by about 55 ps with its RTL unchanged. Its worst path
is internal, from a slot-select register of the ingress to a request
register for a slice::

   Startpoint: u_ingress/link_slot_slice[19]$_DFFE_PP_
   Endpoint: u_ingress/lreq_page[228]$_DFFE_PP_
   ...
    6    3.58   35.78   17.95  936.75 v remap20407/Y (AOI21x1_ASAP7_75t_SL)
   ...
    1   32.38  125.47   47.44 1375.32 ^ rebuffer7910/Y (BUFx3_ASAP7_75t_SL)
                                  3.81   slack (MET)

In run r16 the same kind of path had about 59 ps to spare. Synthesis, reading
the slice's new views, shaped the select logic differently, and timing
repair in the layout added about 4,500 buffers (9,995 rebuffers against
5,485). The slice's outputs also left later (``col_valid`` 313 ps
clock-to-output at SS against 293 ps, ``hrel_valid`` 279 against 263),
which left the top's side of the release paths with 41.3 ps to spare. We
made no change to the flow for this run, since every check passed. The plan
lists the margin under Known weaknesses.

Sign-off
--------

The figures moved, so ``runs/signoff.csv`` was written again by whole runs
with ``--record`` on the working build, one level at a time:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Time
     - Verdict
   * - ``rre_slice``
     - 374 s
     - SIGNOFF PASS, 28 passed; not applicable: frozen, antenna, rebuilt,
       levels, goals, record
   * - ``methone_rre``
     - 3,039 s
     - SIGNOFF PASS, 31 passed; not applicable: frozen, antenna, record
   * - ``methone_rre_epoch_reload``
     - 3,539 s
     - SIGNOFF PASS, 32 passed; not applicable: antenna, record

Mutation samples left the same four survivors as in runs r15 and r16 (plan,
section Known weaknesses).

The slice and top runs read the bench of commit 219df7b and the ECO's run
that of 913b4d9, which adds directed cases only; the layouts were built from
cd1871a. The ECO's edit added 14 cells and rerouted 22 nets, with nothing
moved, and gave setup +7.8 ps at SS and hold +5.8 ps at FF. The figures were
committed as 322d6a1.

``.ci/run`` from a fresh clone of commit 79fc145 with an empty HOME passed
(12 passed, 0 failed, in 745 s, beside the ECO's run).

Run r18, a clean-clone ``make signoff`` of commit 322d6a1 with an empty
build folder, had reached the ECO's sign-off when this record was written.
Its final DEFs of both levels are byte for byte those of run r17, flat
timing gave the same +3.81 ps and +7.33 ps, and the whole runs compared
against the new figures::

   PASS slice_signoff (448 s)
   SIGNOFF PASS rre_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, goals
   PASS top_signoff (3106 s)
   SIGNOFF PASS methone_rre: 32 passed; not applicable: frozen, antenna

The machine stopped during the ECO's whole run of r18. We ran that step
again alone in the same clone and build folder (3,310 s), and it passed with
the record check comparing its figures::

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS methone_rre_epoch_reload: 33 passed; not applicable: antenna

``make views`` and ``make handoff-sdc`` ran on the rebuilt layouts of r17,
and all four SDC files read back. Their comparison with the sign-off
command's constraints at SS matched line by line apart from the reference
registers, the driving cell's library and the repeated derates (integration
note, section Constraints).
