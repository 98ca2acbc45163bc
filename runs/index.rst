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
