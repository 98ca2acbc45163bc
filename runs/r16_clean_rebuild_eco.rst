r16 Clean rebuild on a new machine, with the epoch_reload ECO and its sign-off
==============================================================================

The build machine was replaced, so nothing of earlier builds was left. The
ECO epoch_reload and the assertions on the static epoch crossing had landed
since run r15, and ``make signoff`` now also applies the ECO and signs off
its edit of the routed top.

``make signoff`` ran in a fresh clone of commit b4dca84, placed beside the
locked limits so that the lock check applies, with an empty build folder and
the tool versions of the tools note. It took 116 minutes::

   PASS slice_layout (41 s)
   PASS top_layout (299 s)
   PASS own_checks (68 s)
   PASS flat_timing (28 s)
   PASS floorplan (6 s)
   PASS slice_signoff (339 s)
   SIGNOFF PASS rre_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, goals
   PASS top_signoff (3089 s)
   SIGNOFF PASS methone_rre: 32 passed; not applicable: frozen, antenna
   PASS ir_split (0 s)
   PASS eco_epoch_reload (157 s)
   PASS eco_epoch_reload_checks (138 s)
   FAIL eco_epoch_reload_signoff (2822 s)
   SIGNOFF FAIL methone_rre_epoch_reload (not signed off): 32 passed; failed: record; not applicable: antenna
   10 passed, 1 failed

The one failure is the record check of the ECO's configuration, which had
no figures in ``runs/signoff.csv`` to compare with (``runs/signoff.csv has
no row for methone_rre_epoch_reload``). Every other check of the ECO's edit
passed. Section ECO epoch_reload gives the two whole runs that followed.

The base layouts came out with the figures of runs r13 and r15. The record
check passed, and all 19 figures of the top and 14 of the slice in the two
reports equal those in ``runs/signoff.csv`` at the precision recorded there.
Flat timing, scan shift, placed equivalence, the SLVT share and the
floorplan check gave the same numbers as in run r15. The final DEFs have
these SHA-256 digests, for comparison with later builds::

   rre_slice   final.def  79a654a4df8df09d8932fed1e58e572d106fceb8214511371b57bf9e43af2dd7
   methone_rre final.def  08062ce6d5c1b34f6f2c9015faedcfcfd5e90f5b53935e3b8e92888df16d1570
   ECO         eco.def    9e736930adcc34951425b6493341b99fb8d018f751090926e7537e6fd2db393c

Base levels
-----------

Faults: 3 of 3 caught at the slice and 8 of 8 at the top. The new one plants
``tests/cases/epoch_late_advance.patch`` (the ring side advances the epoch as
the core leaves reset), and the bench failed on it at once::

   caught by bench:run/test=workload: %Error: ring_core_regs.sv:239: Assertion
   failed in methone_rre_tb.dut.u_ring_node.u_core_regs.epoch_moves_in_core_reset

Mutation samples left the same four survivors as in run r15 (plan, section
Known weaknesses): slice 29 of 30 and 18 of 20 control mutants caught, top
30 of 30 and 19 of 20.

ECO epoch_reload
----------------

The ECO stage reads the routed top and edits it in its own folder. It added
13 cells in free sites with every start cell locked (4 gates of the patched
epoch registers' cones, 2 buffers that carry the core's copy to them, and 7
slew buffers) and routed 19 nets again, with no router marker left. After
the stage, extracted timing gave setup +25.04 ps at SS and hold +8.93 ps at
FF, with no slew or capacitance violation.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - equivalence, edited top against the patched RTL
     - equivalent, 2,215 compare points
   * - equivalence, edited top against the frozen RTL
     - not equivalent, as expected (the check passes on that verdict)
   * - patched bench, 12 runs
     - pass in both simulators, the workload at 1.964 (the project's
       simulator) and 1.975 (Verilator) lookups per cycle
   * - flat timing of the edited top with the slices
     - setup +59.22 ps at SS, hold +7.43 ps at FF
   * - SLVT share
     - 10.19% (4,643 of 45,552 cells)
   * - four-state reset (patched RTL)
     - no control output unknown in 1,204 cycles
   * - floorplan and scan targets
     - every target met

The ECO's configuration holds the edit to the frozen top's routed DEF. Its
frozen check found no change to ports, pins, pin order, outline, clock tree
or placement of the start, and none on V7, M8, V8 or M9. Its crossings check
found the new static crossing from the core's copy of the epoch to the ring
side (2 crossings), listed with its reason and not verified by the command;
the assertion ``epoch_copy_static`` checks it in every bench run, and the
fault check caught ``tests/cases/epoch_copy_moves.patch`` by it (``the
command exited with 2 and printed 'epoch_copy_static'``). The equivalence
check proved all 11,555 registers and 386 outputs of the final netlist equal
to the ECO's synthesized netlist.

Three whole runs of the ECO's configuration::

   make signoff, commit b4dca84 (2822 s) SIGNOFF FAIL: 32 passed; failed: record; not applicable: antenna
   --record, commit b4dca84 (3315 s)     SIGNOFF PASS: 32 passed; not applicable: antenna, record
   (17 figures written to runs/signoff.csv and committed as c9c3062)
   whole run, commit c9c3062 (2836 s)   SIGNOFF PASS: 33 passed; not applicable: antenna

The third run used the same build, with the clone moved from b4dca84 to
c9c3062, which changes only ``runs/signoff.csv``. Its record check passed
(19 of 19 items).

The figures of the ECO's edit: setup +63.2 ps at SS and hold +8.6 ps at FF,
7,848.4 um2 of cell area (7,847.4 for the frozen top), 45,552 placed cells
(45,539) and 173.51 mW at TT. Its synth_cells figure, 27,651, counts the
netlist that synthesis gave for the patched sources, which the configuration
names as the synthesized netlist; the frozen RTL gave 27,730. The layout is
not built from that netlist; the sign-off command's equivalence check
compares the edited top with it.

CI
--

``.ci/run`` from a fresh clone of commit b4dca84 with an empty HOME passed
(12 passed, 0 failed, in 677 s, beside the ECO's second whole run), and
again from commit d7e0182, which adds this record (12 passed, 0 failed, in
494 s, on an idle machine). Its ECO step runs the function checks of the
ECO's configuration on the patched sources.

Release bars
------------

On the same build at commit 2c83f39, ``signoff run ... --release`` gave
SIGNOFF PASS for the slice (29 passed; not applicable: frozen, antenna,
rebuilt, levels, goals) and for the ECO's edit of the top (33 passed, not
applicable: antenna, 2630 s). The frozen top's configuration was not run with
``--release``.

Hand-off
--------

``make views`` then wrote the hand-off set from this build in 75 s. Its
``methone_rre.gds`` is byte for byte the ECO stage's GDS.
