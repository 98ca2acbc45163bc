r10 Slice sign-off passes
=========================

After the bench's grant-window test found that reads did not search the
pending-write table (commit 62cf918), the slice was resynthesized (8,132
cells), laid out again and signed off with ``signoff run
signoff/rre_slice.toml --record``.

::

   PASS  bench        15 of 15 items passed
   PASS  coverage     3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   SIGNOFF PASS rre_slice: 27 passed; not applicable: frozen, antenna,
   rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - r06
     - r10
   * - setup slack (SS)
     - +32.3 ps
     - +35.5 ps
   * - hold slack (FF)
     - +6.7 ps
     - +7.4 ps
   * - IR drop
     - 0.27%
     - 0.40%
   * - clock skew, port skew
     -
     - 15.9 ps, 8.0 ps
   * - utilization (floorplan core)
     - 54.1%
     - 54.1%
   * - verdict
     - FAIL (gatesim)
     - PASS

The figures are in ``runs/signoff.csv``. DRC ran on 36 of the die's
windows, as the command samples large dies. The SRAMs are black boxes in DRC
and LVS, and their power is the specification's figure, so power and IR drop
are estimates.
