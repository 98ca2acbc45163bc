r13 Top repaired against the slice's budget view
===============================================

Flat timing of run r12 met across both levels, but the split of each boundary
path between the levels did not hold. The slice's constraints leave the top
667 ps (60% of the period) on each slice port, and the top's side of some
paths took up to 840 ps. They passed only because the slice's side used far
less than its 444 ps. The top had been repaired against the slice's own
timing view, which showed those paths with 120 ps or more of slack, so repair
left their long wires alone.

Check
-----

The flat run judged the split for the ten worst paths by slack only, and
reported it without failing. It now judges every register endpoint behind a
slice input (3,648) and every endpoint that a slice output reaches (5,352) by
its worst path, and fails on a negative margin on either side. On the
layouts of run r12 it failed::

   the top's side of 122 paths into slices exceeds its share, worst by 172.6 ps
   the top's side of 702 paths out of slices exceeds its share, worst by 173.5 ps
   flat_timing_slow: FAIL slow, func at 1111.00 ps: WNS 4.32 ps, TNS 0.00 ps

The worst paths ran from the configuration registers west of the sensor to
``u_slice_7`` through 18 small repair buffers, from the collapse credit of
``u_collapse_merge`` to ``u_slice_5`` with one BUFx2 stage of 191 ps, and
from ``u_slice_6``'s hub releases to the release merge east of the sensor.

Fix
---

The top's layout stages now read a budget view of the slice in place of its
slow view. It is the slow view with each setup arc raised to 444 ps less the
early clock insertion inside the slice, and each clock-to-output arc raised
to the late insertion plus 444 ps before the late derate. The top then sees
its own share, less the 35 ps uncertainty on paths into the slices. Synthesis, the hand-off views, flat timing and sign-off
keep the slice's own views. The top's netlist and the slice are unchanged.

.. list-table::
   :header-rows: 1

   * - Figure
     - r12
     - r13
   * - top setup slack at global route (the flow's report)
     - -52.7 ps
     - -9.8 ps
   * - top setup and hold slack, final (the flow's report)
     - +14.5 ps, +8.5 ps
     - +25.1 ps, +8.9 ps
   * - placed cells, final
     - 51,420
     - 45,539
   * - top SLVT share
     - 9.81%
     - 10.19%
   * - flat setup WNS at SS
     - +4.32 ps
     - +59.23 ps
   * - flat hold at FF
     - +7.27 ps
     - +7.43 ps
   * - worst top margin into the slices (flat, SS)
     - -172.6 ps
     - +131.1 ps
   * - worst top margin out of the slices (flat, SS)
     - -173.5 ps
     - +125.3 ps
   * - worst slice margin into and out of the slices
     - +87.4 ps, +208.5 ps
     - +78.7 ps, +194.6 ps

With its long wires repaired early, the top needed fewer buffers elsewhere,
and the whole design met flat by 59 ps instead of 4 ps. Global route left one
track of overflow on one edge (three on two in run r12), and detailed routing
was clean.

The flat run also reports the droop alarm's path. Its maximum delay starts
the path at the sensor's pin, and the path meets the 1.0 ns bound with
990.3 ps to spare. Run r08 had taken the alarm's first stage, which
check_setup lists among the unconstrained endpoints because the path has no
clock, for an untimed path.

The project's own checks passed on the new top: scan shift through all 20
chains, the four-state reset run, the SLVT share and the routed floorplan
check. A 1,000 ps period still fails the flat run (WNS -51.8 ps).

Sign-off
--------

The first whole run of the top on this layout failed only in its levels
check::

   FAIL  levels       0 of 1 items passed, 0 s
         fail rre_slice: no run of its own has judged this GDS

The slice's GDS had been streamed again by the GDS merge that run r12
changed. Its layout is the one of run r12, but the file was new, and that
run's power and IR figures left the slices out (10.2 mW). The slice's whole
run was repeated on the new file and gave SIGNOFF PASS with the figures of
run r12. The top's second whole run, ``signoff run signoff/methone_rre.toml
--record``, took 52 minutes::

   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           3 of 3 items passed
   PASS  levels       1 of 1 items passed
   SIGNOFF PASS methone_rre: 30 passed; not applicable: frozen, antenna,
   faults, record

.. list-table::
   :header-rows: 1

   * - Figure (sign-off command)
     - r12
     - r13
   * - setup slack at SS
     - +9.5 ps
     - +63.2 ps
   * - hold slack at FF
     - +7.9 ps
     - +8.6 ps
   * - clock skew, port skew
     - 31.7 ps, 15.3 ps
     - 46.9 ps, 30.7 ps
   * - IR drop, worst net
     - 0.67%
     - 0.67%
   * - power at TT on the bench workload
     - 173.5 mW
     - 173.5 mW
   * - cell area
     - 8,118.9 um2
     - 7,847.4 um2
   * - DRC, router violations
     - 0, 0
     - 0, 0

The port skew rose to 30.7 ps against the command's limit of 55.6 ps, at the
ring node's response registers. The mutant draw of the top left the same
survivor as in run r12 (plan, section Known weaknesses). ``runs/signoff.csv``
holds this run's figures.

Clean rebuild
-------------

``make signoff`` then ran in a fresh clone of commit 239104a with an empty
build folder, and took 52 minutes::

   PASS slice_layout (34 s)
   PASS slice_signoff (277 s)
   SIGNOFF PASS rre_slice: 27 passed; not applicable: lock, frozen, antenna,
   rebuilt, levels, goals, faults
   PASS top_layout (290 s)
   PASS top_signoff (2448 s)
   SIGNOFF PASS methone_rre: 30 passed; not applicable: lock, frozen,
   antenna, faults
   PASS own_checks (65 s)
   PASS flat_timing (26 s)
   PASS floorplan (6 s)
   7 passed, 0 failed

Both levels' final DEFs were identical to those signed off above, and the
record check found every figure of the top equal to ``runs/signoff.csv``.
The clone's folder had no locked copy of the limits beside it, so the lock
check was not applicable there. It passed in the whole runs above.

