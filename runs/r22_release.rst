r22 Release 1.0: clean-clone sign-off with the release bars
===========================================================

This run asks whether release 1.0 can be built and signed off from the
committed files alone. A fresh clone of commit 1fcac65, whose limits carry
the outline fixed at RTL freeze as a goal on ``die_area_um2`` at both
levels, ran with an empty build folder on 4 threads for the slice's layout
and 8 for the top's:

1. ``make signoff``: both levels rebuilt from the RTL, the project's checks,
   and the sign-off command at each level, the ECO's edit included;
2. the sign-off command with ``--release`` at ``rre_slice``,
   ``methone_rre`` and ``methone_rre_epoch_reload``, one after the other,
   on the same build;
3. ``make views`` and ``make handoff-sdc`` on the same build.

The read-back of the hand-off folder (``make handoff-readback AS_BUILT=1``)
and the worst-path report ran after them on the same build, from the commit
that adds this record, whose RTL, constraints, flow and sign-off
configuration are those of 1fcac65.

Sign-off
--------

``make signoff`` passed every step in 1 h 42 min, at most 19.6 GB::

   PASS slice_layout (35 s)
   PASS top_layout (243 s)
   PASS own_checks (70 s)
   PASS flat_timing (26 s)
   PASS floorplan (5 s)
   PASS slice_signoff (316 s)
   SIGNOFF PASS rre_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   PASS top_signoff (2765 s)
   SIGNOFF PASS methone_rre: 32 passed; not applicable: frozen, antenna
   PASS ir_split (1 s)
   PASS eco_epoch_reload (155 s)
   PASS eco_epoch_reload_checks (138 s)
   PASS eco_epoch_reload_signoff (2347 s)
   SIGNOFF PASS methone_rre_epoch_reload: 33 passed; not applicable: antenna
   11 passed, 0 failed

The slice's goals check, which had no bound to judge before, now passes on
the outline (9,562.6 um2 within 9,550 to 9,580); the top's and the ECO's
goals checks pass with the outline among their items (132,566 um2 within
132,500 to 132,600). The record check found every figure of run r17 again
(18 of 18 items at the slice, 19 of 19 at the top and at the ECO's edit),
and the fault check caught every planted fault (3 of 3, 9 of 9 and 1 of 1).

The release bars, on the same build::

   SIGNOFF PASS rre_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels (291 s, 3.1 GB)
   SIGNOFF PASS methone_rre: 32 passed; not applicable: frozen, antenna (2,695 s, 16.5 GB)
   SIGNOFF PASS methone_rre_epoch_reload: 33 passed; not applicable: antenna (2,581 s, 19.8 GB)

From the clone to the hand-off set the run took 3 h 16 min of wall time
(sign-off runs one at a time), and at most 19.8 GB.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r17
     - r22
   * - slice setup at SS, hold at FF
     - +33.2 ps, +8.6 ps
     - +33.2 ps, +8.6 ps
   * - top setup at SS, hold at FF (and with the ECO)
     - +7.8 ps, +5.8 ps
     - +7.8 ps, +5.8 ps
   * - flat timing, setup at SS and hold at FF
     - +3.81 ps, +7.33 ps
     - +3.81 ps, +7.33 ps
   * - IR drop of both levels, VDD, VSS, VDD_SENSOR
     - 0.92%, 0.93%, 0.38%
     - 0.923%, 0.934%, 0.376%
   * - SLVT share, slice and top
     - 0.04%, 14.10%
     - 0.04%, 14.10%
   * - die area, slice and top
     - 9,563 um2, 132,566 um2
     - 9,562.6 um2, 132,566 um2
   * - top power at TT, bench workload
     - 173.7 mW
     - 173.7 mW
   * - synthesis cells, slice and top
     - 8,225, 27,690
     - 8,225, 27,690
   * - lookups per cycle, first invalidation, behind a READ_HOME, droop stall
     - 1.975, 9, 10, 3 edges
     - 1.975, 9, 10, 3 edges

No figure moved. The synthesized netlists, final DEFs, the slice's abstract
and its SS and FF views have the SHA-256 sums listed in the run r20 record,
so they are byte for byte those of runs r20 and r21. The scan shift check
found the same chains as in run r17: sixteen of 1,429 flops in the slices,
3,825, 3,825 and 3,826 in the top's core and 61 on the ring side.

Worst path of the top
---------------------

``make worst-path-methone_rre`` read the top's sign-off report (func, SS)
and the routed DEF::

   group clk, slack 7.8 ps
   start u_ingress/link_slot_slice[19]$_DFFE_PP_ at (100.656, 223.560) um
   end   u_ingress/lreq_page[52]$_DFFE_PP_ at (225.558, 197.640) um
   placed distance 150.8 um (x 124.9, y 25.9)
   path through cell origins 393.4 um
   cells on the data path 32: 19 from synthesis, 9 repair buffers, 4 other cells added by the layout
   logic levels (cells other than buffers) 23
   largest fan-out on the path 11 as routed, 51 in synthesis

The path goes from the select logic beside its start register 89 um west to
two gates at the die's west edge, beside the slot page registers they
select among, and 220 um back east to the request register; the plan's entry
(section Known weaknesses) gives the cause. The same report from run r21's
build gave the same lines. The first call, with the build folder given as
an absolute path where ``make signoff`` had used the relative ``build``,
reran every layout stage of both levels, because the stages' content stamps
include the build path. It reproduced the same files (the SHA-256 sums
above, and the ECO's DEF that of run r20), and the target now builds
nothing.

Hand-off
--------

``make views`` (91 s) and ``make handoff-sdc`` (2 s, everything already
built) wrote the hand-off folder. Every file except the two GDS files is
byte for byte that of run r20's hand-off; the GDS files differ in their
write-time bytes only (run r20 record, section Repeatability).

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
     - Read back by
   * - ``methone_rre.gds``
     - 199,778,284
     - KLayout: one top cell, one ``rre_slice`` cell placed eight times and
       equal in bounding box and shape count to ``rre_slice.gds``, one
       sensor, within the abstract's outline
   * - ``rre_slice.gds``
     - 22,507,788
     - KLayout, as the reference for the slice inside the top
   * - ``methone_rre.lef``, ``rre_slice.lef``, ``droop_temp_sensor.lef``
     - 155,997; 51,422; 5,607
     - the router: 258.822 x 512.190 um with 829 pins, 105.408 x 90.720 um
       with 312 pins, 30 x 30 um with 24 pins; the slice's and the sensor's
       bound to the top's routed DEF (eight slices, one sensor, die 258.822 x
       512.190 um)
   * - ``methone_rre_ss.lib``, ``_tt``, ``_ff``
     - 1,477,148; 1,483,341; 1,469,389
     - the timer, on a probe instance: 826 pins, the LEF's pins less VDD,
       VSS and VDD_SENSOR; 150 of 406 outputs have no arc, and those are
       the 150 outputs that a tie cell drives in the netlist (reserved bits)
   * - ``rre_slice_ss.lib``, ``_tt``, ``_ff``
     - 836,010; 850,235; 873,085
     - the timer, on a probe instance: 310 pins, the LEF's pins less VDD and
       VSS, every output with an arc; also the top's macro view below
   * - ``droop_temp_sensor_ss.lib``, ``_tt``, ``_ff``
     - 4,085; 4,076; 4,077
     - the timer, as the top's macro view
   * - ``methone_rre.v``, ``rre_slice.v``
     - 6,117,240; 1,450,276
     - the timer: linked, 49,487 and 11,741 instances, 826 and 310 ports
   * - ``methone_rre.spef``, ``rre_slice.spef``
     - 130,091,190; 11,614,076
     - the timer: every driver with a load annotated (33 and 4 drivers
       without a load have no parasitics)
   * - ``methone_rre_func.sdc``, ``_shift``
     - 400,681; 401,466
     - the timer on the final netlist, every object found (2 clocks)
   * - ``rre_slice_func.sdc``, ``_shift``
     - 171,552; 171,862
     - the timer on the final netlist, every object found (1 clock)
   * - ``methone_rre.sdc``, ``rre_slice.sdc`` (the project's constraints,
       with the slice's port budgets)
     - 5,534; 2,253
     - not read back alone: they need the sign-off command's helper and a
       mode, and the mode SDCs above are written from them
   * - ``droop_temp_sensor.sv``
     - 554
     - not read back: it reads the testbench's stimulus package and does not
       compile alone

In the same sessions the plain timer gave, for information and not judged,
setup +3.81 ps and hold +21.01 ps for the top in func at SS with the slices
by their views, and +30.10 ps and +28.79 ps for the slice; the sign-off
command's figures are those above. The read-back took 16 s. Its checks were
seen to fail on bad inputs: a hand-off folder without ``rre_slice_tt.lib``
stopped the views session, and the GDS check expecting seven slices failed
on eight.

What was not checked
--------------------

- The top's own timing views and abstract are read back by the timer and the
  router, but no other tool times a top with them; the sign-off command's
  top run times the slices by their views, not the top by its own.
- The GDS read-back compares the slice cell inside the top with the slice's
  own GDS by its bounding box and shape count, not shape by shape.
- The slack that the read-back prints from the plain timer is for
  information only and is not judged; sign-off's slack is the sign-off
  command's.
- Metastability of the crossings, the SRAM and sensor views (estimates)
  and antenna rules (none in the PDK), as in every earlier run.

CI at the release commit
------------------------

``.ci/run`` from a fresh clone of commit 5559ceb, which tag ``v1.0`` marks,
started with an empty HOME and an environment holding only ``PATH``, passed
(12 passed, 0 failed, in 615 s).
