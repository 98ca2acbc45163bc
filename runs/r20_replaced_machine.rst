r20 Clean rebuild on a replaced machine
=======================================

The machine that built runs r17 to r19 was replaced, with its build and run
folders. The new machine reports the same tool versions (``tools/README.rst``).
This run asks whether ``make`` rebuilds every result from the committed files
alone, and whether the sign-off verdicts and figures of run r17 come back.

CI with an empty environment
----------------------------

``.ci/run`` from a fresh clone of commit 28e213c, started with an empty HOME
and an environment holding only ``PATH``, failed (8 of 12 steps). Synthesis
reads the flow's platform from ``FLOW_HOME``, which the machine's shell sets
and the empty environment did not::

   ERROR: [TCL-002] can't read "::env(FLOW_HOME)": no such element in array
   failed steps: slice_place slice_equivalence slice_placed slice_early slice_views top_place top_early floorplan
   4 passed, 8 failed

The Makefile now falls back to the machine's places for ``FLOW_HOME``,
``PDK_ROOT`` and ``PYTHON_EXE`` where the environment has none, and exports
them to the tools that it starts (commit 47aaf49). The same CI run from a
fresh clone of that commit passed (12 passed, 0 failed, in 482 s).

Rebuild and sign-off
--------------------

``make signoff`` ran in a fresh clone of commit 47aaf49 with an empty build
folder, on 4 threads for the layouts, in 1 h 37 min and at most 19.7 GB::

   PASS slice_layout (35 s)
   PASS top_layout (237 s)
   PASS own_checks (86 s)
   PASS flat_timing (31 s)
   PASS floorplan (6 s)
   PASS slice_signoff (309 s)
   SIGNOFF PASS rre_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, goals
   PASS top_signoff (2565 s)
   SIGNOFF PASS methone_rre: 32 passed; not applicable: frozen, antenna
   PASS ir_split (0 s)
   PASS eco_epoch_reload (125 s)
   PASS eco_epoch_reload_checks (132 s)
   PASS eco_epoch_reload_signoff (2281 s)
   SIGNOFF PASS methone_rre_epoch_reload: 33 passed; not applicable: antenna
   11 passed, 0 failed

The record check compared every figure of each level with those of run r17
(18 of 18 at the slice, 19 of 19 at the top and at the ECO's edit), and the
fault check caught every planted fault (3 of 3, 9 of 9 and 1 of 1).

.. list-table::
   :header-rows: 1

   * - Figure
     - r17
     - r20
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
   * - top power at TT, bench workload
     - 173.7 mW
     - 173.7 mW
   * - synthesis cells, slice and top
     - 8,225, 27,690
     - 8,225, 27,690

The mutation samples left the same survivors: three in the slice's and one
in the top's (plan, section Known weaknesses).

Repeatability
-------------

The slice was built a second time on the same machine, in another clone's
empty build folder. Its netlist, final DEF, abstract and timing views at SS
and FF were byte for byte those of the run above. The two GDS files differ in
690 bytes, and KLayout's layout comparison found their contents the same.
SHA-256 of the results of this run, for a later machine to compare::

   20ebdd6b7ce789bf6b9b8129ba31e23c5161705517776ee360140b4d613ff952  rre_slice/synth/synth.v
   e0d9d39e2020f33a12c859cfd3385950dcf6e984ebab4aa30f1c3da0f284affd  rre_slice/final/final.def
   1d95df34adc1e60e4b351a010ab880ca8767fc50c4318e1529e37964276b7009  rre_slice/views/rre_slice.lef
   1c85bf0db2ab2babdf5529c7e9bc0c09692a157c0d1cec6eb88e0c664d5c2ea5  rre_slice/views/rre_slice_ss.lib
   cb0703e8f3bfe2e4e1ed47a43d3ad7c3b3fa8ebe02453ccd5b8b439f9ff9dd85  rre_slice/views/rre_slice_ff.lib
   9d4aa4b1b0d082803dcbf91cc54431d118448e71712549b1127b55cde044e452  methone_rre/synth/synth.v
   a317a9bc1274d73f742e7662cb53b47f096439eec26a53bc289852c486aed3d3  methone_rre/final/final.def
   8b16238dc099cc016b7c201c0fd325d3e0fe95f8beba7b8ea758638b59f05281  eco/epoch_reload/layout/eco.def

The build folders of runs r17 and r18 were lost with the old machine, so
these files were not compared with theirs; the record check's figures are
the comparison across machines.

Hand-off
--------

``make views`` then wrote the hand-off set from this build in 65 s. Its
``methone_rre.gds`` is byte for byte the ECO stage's GDS.

Release bars
------------

On the same build and commit, ``signoff run ... --release`` then gave
SIGNOFF PASS at every level, the frozen top's configuration included, which
had not been run with ``--release`` before::

   SIGNOFF PASS methone_rre: 32 passed; not applicable: frozen, antenna (2,487 s)
   SIGNOFF PASS rre_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, goals (271 s)
   SIGNOFF PASS methone_rre_epoch_reload: 33 passed; not applicable: antenna (2,372 s)
