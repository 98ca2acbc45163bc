r19 ERROR cases over every unknown opcode, whole runs on the r17 layouts
========================================================================

The latency run drew the unknown opcode of each ERROR case at random, so a
single seed did not cover all twelve, and its check that an ERROR completes
exactly once had never failed on a bad input (plan, section Known
weaknesses). The bench now steps through the twelve unknown opcodes (0 and 5
to 15), eight cases each, and fails if one of them has none (commit
54b4b1e). The fault error_twice (commit 399fd2f) plants a response merge
that sends the ERROR at the head of a slice's queue once without popping it,
so that the same ERROR leaves a link response port twice. RTL, constraints
and layouts are those of run r17.

Function
--------

All 12 bench runs pass in both simulators, and the figures did not move.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (r17)
     - After (r19)
   * - ``first_inval_cycles``
     - 9
     - 9
   * - ``first_inval_after_read_cycles``
     - 10
     - 10
   * - ERROR cases of each unknown opcode
     - random, one seed
     - 8 of 96, every run

The latency run prints::

   latency: ERROR cases by unknown opcode 0:8 5:8 6:8 7:8 8:8 9:8 10:8 11:8 12:8 13:8 14:8 15:8

With error_twice applied, the reference model first reports a response with
no request, and the exactly-once check then fails on the same case::

   BENCH FAIL 7682000 edge 6908: latency: ERROR of page 800a9788 completed 2 times, expected once on link_rsp0

Sign-off
--------

A whole run of the top on the layouts of run r17, at commit 7d38499, took
3,916 s. The record check compared its figures with those of run r17, and
the fault check ran the new entry with the other eight::

   PASS  faults       9 of 9 items passed, 309 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS methone_rre: 32 passed; not applicable: frozen, antenna

   error_twice: the command exited with 2 and printed 'completed 2 times, expected once'

Setup at SS was +7.8 ps and hold at FF +5.8 ps, as in run r17. The mutation
sample of the top left the same survivor as before (plan, section Known
weaknesses).

``.ci/run`` from a fresh clone of commit 7d38499 with an empty HOME passed
(12 passed, 0 failed, in 721 s, beside the whole run).

The ECO's edit (2,890 s, commit 7d38499) and the slice, whose configuration
runs the same bench on ``u_slice_0`` (291 s, commit 3f053d3, which changes
only documents), then passed whole runs with the new bench, each with the
record check comparing its figures::

   SIGNOFF PASS methone_rre_epoch_reload: 33 passed; not applicable: antenna
   SIGNOFF PASS rre_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, goals

The slice's sample left the same three survivors as in run r17.
