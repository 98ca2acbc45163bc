Runs
====

One row for each run that decided something. Setup figures are at SS and
hold at FF unless noted. Each run has a record beside this file.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - Setup WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area
   * - r01
     - edbdefa
     - both
     - synthesis
     - met (estimate)
     -
     -
     -
     -
     - 8,135 / 27,724 cells
   * - r02
     - edbdefa
     - rre_slice (8 entries)
     - detailed route
     - +54.6 ps (placed)
     - 0
     -
     - 0
     - 0
     - 99.8 x 90.7 um
   * - r03
     - f7328d1
     - methone_rre (stand-in slices)
     - placement
     - -24.9 ps
     - -79 ps
     - +1.8 ps (SS)
     - 9 (trial)
     -
     - 243.6 x 530.3 um
   * - r04
     - 309c31b
     - rre_slice
     - GDS, sign-off timing, layout, decks
     - +31.1 ps
     - 0
     - +9.0 ps
     - 0
     - 0
     - 105.4 x 90.7 um, 11,684 cells
   * - r05
     - 331dc30
     - methone_rre
     - placement, trial global route
     - +58.6 ps
     - 0
     - -2.2 ps (SS, before the tree)
     - 3,631 (trial)
     -
     - 258.8 x 512.2 um
   * - r06
     - 61b86a4
     - rre_slice
     - whole sign-off
     - +32.3 ps
     - 0
     - +6.7 ps
     - 0
     - 0
     - 26 of 27 checks passed
   * - r07
     - 5d051b2
     - CI
     - function checks, slice and top placement
     -
     -
     -
     -
     -
     - 10 passed, 0 failed
   * - r08
     - f71acdb
     - flat, both levels
     - routed top and slice
     - +54.3 ps
     - 0
     - +3.3 ps
     -
     -
     -
   * - r09
     - b946981 (flow committed after the run)
     - methone_rre
     - GDS, sign-off timing and layout
     - +50.7 ps
     - 0
     - +3.7 ps
     - 0
     - 0
     - 258.8 x 512.2 um, 45,528 cells
   * - r10
     - 0807f9b
     - rre_slice
     - whole sign-off, PASS
     - +35.5 ps
     - 0
     - +7.4 ps
     - 0
     - 0
     - 105.4 x 90.7 um, 11,639 cells
   * - r11
     - f5b39de
     - methone_rre, flat
     - GDS, flat timing
     - +1.2 ps (top and flat)
     - 0
     - +9.3 ps (top), +7.4 ps (flat)
     - 0
     - 0
     - 46,260 cells
   * - r12
     - 8cc08f8
     - both, flat
     - GDS, whole sign-off at both levels
     - +35.5 ps (slice), +9.5 ps (top), +4.32 ps (flat)
     - 0
     - +7.4 ps (slice), +7.9 ps (top), +7.27 ps (flat)
     - 0
     - 0
     - 51,420 cells (top), 11,639 (slice)
   * - r13
     - 2c2c3c0
     - methone_rre, flat
     - GDS, whole sign-off of the top, PASS
     - +63.2 ps (top), +59.23 ps (flat)
     - 0
     - +8.6 ps (top), +7.43 ps (flat)
     - 1 track on 1 edge (global route)
     - 0
     - 45,539 cells (top)
   * - r14
     - 000fc30
     - protocol models, bench
     - model check, size trials, twelve bench runs in both simulators
     -
     -
     -
     -
     -
     -
   * - r15
     - dc6a12d
     - both, flat, clean clone
     - GDS, whole sign-off at both levels with faults, PASS
     - +35.5 ps (slice), +63.2 ps (top), +59.23 ps (flat)
     - 0
     - +7.4 ps (slice), +8.6 ps (top), +7.43 ps (flat)
     - 1 track on 1 edge (global route, top)
     - 0
     - 45,539 cells (top), 11,639 (slice)
   * - r16
     - b4dca84
     - both, flat, ECO, clean clone
     - GDS, whole sign-off at both levels and of the ECO's edit, PASS
     - +35.5 ps (slice), +63.2 ps (top, and with the ECO), +59.22 ps (flat
       with the ECO)
     - 0
     - +7.4 ps (slice), +8.6 ps (top, and with the ECO), +7.43 ps (flat)
     - 1 track on 1 edge (global route, top)
     - 0
     - 45,552 cells (top with the ECO), 11,639 (slice)
   * - r17
     - cd1871a
     - both, flat, ECO
     - GDS, whole sign-off at both levels and of the ECO's edit with
       ``--record``, PASS
     - +33.2 ps (slice), +7.8 ps (top, and with the ECO), +3.81 ps (flat)
     - 0
     - +8.6 ps (slice), +5.8 ps (top, and with the ECO), +7.33 ps (flat)
     -
     - 0
     - 49,478 cells (top with the ECO), 11,738 (slice)
   * - r18
     - 322d6a1
     - both, flat, ECO, clean clone
     - GDS, whole sign-off at both levels and of the ECO's edit with the
       record compared, PASS (record in the r17 file)
     - as r17 (same DEFs)
     - 0
     - as r17
     -
     - 0
     - as r17
   * - r19
     - 7d38499
     - both, ECO (layouts of r17)
     - whole sign-off at both levels and of the ECO's edit after the
       bench's ERROR cases and the fault error_twice, PASS
     - +33.2 ps (slice), +7.8 ps (top, and with the ECO)
     - 0
     - +8.6 ps (slice), +5.8 ps (top, and with the ECO)
     -
     - 0
     - as r17
   * - r20
     - 47aaf49
     - both, ECO
     - clean-clone ``make signoff`` on a replaced machine, every level
       rebuilt from the RTL, whole sign-off of each, PASS
     - +33.2 ps (slice), +7.8 ps (top, and with the ECO)
     - 0
     - +8.6 ps (slice), +5.8 ps (top, and with the ECO)
     -
     - 0
     - as r17
   * - r21
     - 0aa4695
     - bench, both, ECO
     - seed sweep and mutant differences; clean-clone ``make signoff`` with
       the two bench fixes, whole sign-off of each level, PASS
     - +33.2 ps (slice), +7.8 ps (top, and with the ECO)
     - 0
     - +8.6 ps (slice), +5.8 ps (top, and with the ECO)
     -
     - 0
     - as r17
   * - r22
     - 1fcac65
     - both, ECO
     - release 1.0: clean-clone ``make signoff`` with the outline among the
       goals, the release bars at every level, hand-off views and their
       read-back, PASS
     - +33.2 ps (slice), +7.8 ps (top, and with the ECO)
     - 0
     - +8.6 ps (slice), +5.8 ps (top, and with the ECO)
     -
     - 0
     - as r17 (outline 9,562.6 and 132,566 um2)
   * - r23
     - 540fe57 (build of 5559ceb)
     - methone_rre, release 1.0 rebuilt
     - placed and routed top measured, no layout run
     - +3.81 ps (routed, slices by their own views); +7.797 ps own, +91.681
       ps out of and +14.539 ps into the slices (placed, budget view)
     - 0
     -
     -
     -
     - 49,464 cells (38,106 placed)
   * - r24
     - bc21279
     - methone_rre, working build of 1.1
     - eight layout trials of the rebuilt issue path; sign-off at both
       levels with ``--record``, PASS
     - +50.18 ps (top, slices by their views), +35.36 ps flat
     - 0
     - +4.71 ps (top), +6.77 ps flat
     -
     - 0
     - 47,225 cells (39,216 placed)
   * - r25
     - 16f7064
     - both levels, RTL repairs
     - final, sign-off at both levels with ``--record``: slice PASS, top
       PASS
     - +80.10 ps (top, slices by their views), +62.73 ps flat, +22.2 ps
       (slice)
     - 0
     - +5.48 ps (top), +6.23 ps flat, +7.8 ps (slice)
     - 1 (global route)
     - 0
     - 46,022 cells (39,230 placed)


Sign-off history
----------------

How the sign-off stood after run r21, before the release run r22 (its
record), and how it got there from run r17; the records beside this file give the details.

Both levels give SIGNOFF PASS, and the project's checks pass on the same
layouts, so the design is signed off and ``signoff/pending`` is empty. The
delivered top is the frozen top as the ECO epoch_reload edits it, and that
edit gives SIGNOFF PASS under its own configuration. After the slice's
collapse hold was narrowed, both levels and the ECO were rebuilt from the RTL
and each level passed a whole run that also wrote its figures to
``runs/signoff.csv`` (run r17). A clean-clone ``make signoff`` (run r18)
gave the same DEFs and SIGNOFF PASS at the slice, the top and the ECO's
edit, with the record check comparing each against those figures. With the
bench's ERROR cases over every unknown opcode, all three passed whole runs
again on the same layouts (run r19). On a replaced machine, a clean-clone
``make signoff`` rebuilt every level from the RTL and gave SIGNOFF PASS at
the slice, the top and the ECO's edit, with the record check finding every
figure of run r17 again (run r20, commit 47aaf49). The same build passed
the command's release bars (``--release``) at all three. A wider seed sweep
then found two faults of the testbench, none of the design, and with both
fixed a clean-clone ``make signoff`` again gave SIGNOFF PASS at the slice, the
top and the ECO's edit, with the same DEFs and every figure of run r17 (run
r21, commit 0aa4695). The figures that rest on the abstract SRAM and sensor
models (power, IR drop, and timing through those macros) are estimates.

- ``rre_slice`` gives SIGNOFF PASS (run r17). Every check passed or, with
  its reason, had nothing to judge (README, section Status).
- ``methone_rre`` gives SIGNOFF PASS (run r17) with eight instances of the
  slice and the sensor in place. Its levels check found the slice's passing
  run on the same GDS and RTL.
- ``methone_rre_epoch_reload``, the ECO's edit of the routed top, gives
  SIGNOFF PASS (run r17) with its frozen check: ports, pins, outline, clock
  tree and placement of the start kept, and V7 to M9 untouched.
- Flat timing across both levels meets at SS by 3.81 ps and at FF by
  7.33 ps, with or without the ECO's edit. The top's side of every boundary
  path keeps within its 60% of the period with 41.3 ps or more to spare.
  The top's margin fell from 59.23 ps in run r16 although its RTL did not
  change (run r17 record, section Timing).
- The third review round of the changed plan found six cases (design
  review, section Third round). An epoch reused after a ring reset alone is
  fixed by the ECO, and the latency behind an earlier READ_HOME (T2) by the
  slice's narrowed collapse hold. One was settled by a system rule in the
  interface note, and three in the documents.
- Outside CI, every bench test passes with seeds 1 to 40 and the random run
  with seeds 1 to 300 (``make sim-sweep``, 700 runs), and the four mutants
  that survive the sign-off command's samples left every output of every
  slice equal to the unchanged RTL's at every edge of 28 runs (``make
  mutant-diff``), which is evidence over those runs, not a proof (run r21).
- Weaknesses that no check fails on are listed in the plan (section Known
  weaknesses).

RTL freeze and the ECO
----------------------

The RTL was frozen at commit 62cf918. Until run r16 only assertions
changed in ``rtl/`` after it: the slice's start after a first reset (commit
5e5fa39), and the core registers check the static epoch crossing (commit
b4dca84). The synthesized netlists of both levels were byte for byte the
same with them.

One functional change to the slice followed, and the freeze now stands at
commit cd1871a. A collapse waits only for the REPLICA, REPLICA_GRANT and
WRITE_DONE responses issued before it, no longer for an earlier READ_HOME
or ERROR (design review, T2). The change adds 12 flops and about 100 cells
to the slice. An ECO of the routed slice would have had to place, clock
and stitch those flops into scan, so both levels were rebuilt from the RTL
instead (run r17). The top's RTL, the outline, the ports and the pins did
not change. The outline is 258.82 x 512.19 um for the top (132,566 um2) and
105.408 x 90.72 um for the slice (9,563 um2), as derived in the plan
(section Floorplan).

Functional changes of the top after the freeze are ECOs on the frozen top's
routed database, each with its RTL and testbench patch in ``eco/``, a
layout stage of its own and its own sign-off configuration with a frozen
table. ``make`` rebuilds the frozen design and then applies them. There is
one:

.. list-table::
   :header-rows: 1

   * - ECO
     - Change
     - Layout
   * - ``epoch_reload``
     - a ring reset alone reloads the ring side's epoch count from the
       core's copy (design review, T1)
     - 14 cells added in free sites, 22 nets rerouted, nothing moved (run
       r17)

The hand-off's top is the ECO's edit (``make views``).
