r25 Four RTL repairs and scan_en in shift mode, both levels laid out again
==========================================================================

Four faults of the RTL were found against the interface note, and two
sign-off settings said more than they did. This run repairs them, lays out
both levels again from the repaired RTL and constraints, signs off both
levels and writes the hand-off views from the final databases. The outline,
floorplan scripts, pin bands and limits did not change.

The repairs
-----------

.. list-table::
   :header-rows: 1

   * - Fault
     - Cause
     - Repair
     - Test (fails before, passes after)
   * - a register write answered its own data
     - the ring node loaded the data flit only for reads, and the core side
       took its answer at the edge of the write
     - every access answers the register's value after it; the core side
       takes its answer one edge after the access
     - ``register_writes`` (``write of 1111 to register 00 answered 0c00
       1111, expected 0c00 4d52``)
   * - a REPLICA could complete before the REPLICA_GRANT that made its peer a
       sharer
     - the grant sets the sharer bit at its decision, and the two link ports'
       responses are independent
     - each peer has a hold count per link port for its grants, kept like
       the collapse hold; while one is outstanding, that peer's reads of pages
       it shares are answered READ_HOME
     - ``replica_order`` and the order check in every run (``REPLICA of page
       00abc123 to peer 3 while the REPLICA_GRANT ... had not completed``)
   * - each reset reached the other domain's handshake registers
       asynchronously
     - the synchronizers that steer the handshake's D inputs were cleared by
       the other domain's raw reset
     - ``reset_bridge``: the synchronizer is followed by one plain flop, so the
       handshake sees the other reset assert and release at its own clock's
       edges
     - none can fail in a two- or four-state simulation; the reset sweeps of
       ``resets`` pass, and the reset crossing's reason in the top's sign-off
       configuration names the bridges
   * - a ring reset just after a core reset left RESET_EPOCH at 0 while
       invalidations carried 2
     - the ring side zeroed its epoch while it still saw the core in reset,
       after the core had loaded its copy
     - the ring side also takes the core's copy when it sees the core run
       again, three ring edges after ``rst_n`` rises
     - ``epoch_ring_after_core`` (``RESET_EPOCH is 0, expected 2``)

Other pairs of responses to one peer on the two ports were checked by
reading the decision logic: a READ_HOME or ERROR gives the peer nothing to
read, a WRITE_DONE or REPLICA reaches a peer that already held its replica,
and an invalidation already waits for the responses its slice issued before
the collapse.

The bench has 15 tests in 12 runs, because the sign-off command takes at
most 12 runs (commit d51ffae). Each new test follows a test that passes on
the RTL before the repairs, and each combined run failed there on the new
test's lines.

Scan enable in shift mode
-------------------------

Both levels held ``scan_en`` at 1 by case analysis in shift mode, so no mode
timed its tree. The slice has one clock, and its shift mode now holds only
``scan_mode``: the sign-off command times ``scan_en`` there with its 6 ns
budget. At the top ``scan_en`` feeds scan enables on both clocks, and three
forms of a shift mode with ``scan_en`` free each failed the sign-off command:

.. list-table::
   :header-rows: 1

   * - Form (commit)
     - Sign-off command
   * - budgets on both clocks, the other clock's path bounded to 10 ns with
       ``-through`` (d7d457a)
     - ``fail paths: 2 of 12 exceptions match no path in any mode``,
       ``fail limits/shift: set_max_delay: 10 (at most 1)``
   * - budgets on both clocks, the other clock's path false (72b94d4)
     - ``fail crossings/shift: clk to ring_clk: no bound on the paths to
       u_ring_node/core_reset_done_previous$_DFF_P_/SE ... and 59 more;
       ring_clk to clk: no bound ... and 11998 more``, slack 42 of 42 passed
   * - budget on ``clk``, the ring side's 61 scan enables held at 1 (c7bc011)
     - ``fail qualified/u_ring_node.header*: in mode shift,
       u_ring_node.u_core_regs.access_data[0] takes u_ring_node.data with no
       select, enable or clock gate that follows from a listed synchroniser``

The command wants every path between the clocks bounded to 1 ns by
``set_max_delay``, and notes that a false path removes the bound. Any budget
for ``scan_en`` makes its path into the other clock domain such a path, and
a 4 ns budget cannot meet 1 ns. The top's shift mode therefore holds
``scan_en`` at 1 as before, and a mode of the project's own,
``shift_enable``, gives it a budget on each clock with the path from the
other clock's budget false. The project's flat timing check runs it at both
corners, and the hand-off carries its SDC. On the routed top, timed by the
slices' views, the worst ``scan_en`` paths are:

.. list-table::
   :header-rows: 1

   * - Scan enables
     - Setup at SS
     - Hold at FF
   * - core's, clock gates' and slices' (``clk``)
     - +3,647.3 ps
     - +111.4 ps (``u_slice_6/scan_en``)
   * - ring side's 61 (``ring_clk``)
     - +5,418.1 ps
     - +68.0 ps

The flow's exception on ``scan_en`` setup now says that func mode holds it at
0 and shift mode times it.

Given to the layout from placement on, the ``ring_clk`` budget led the clock
tree stage's repairs into a congested global route. Two trials of 8 threads
each (old RTL with the new constraints, new RTL with the old flow mode)
separated the two changes:

.. list-table::
   :header-rows: 1

   * - Build
     - Global route overflow (total)
     - Cells at global route
     - Routed top, budget view
   * - r24 layout (old RTL, old constraints)
     - 1
     - 45,333
     - +13.28 ps, 47,225 cells
   * - new RTL, budget from placement on
     - 3,687
     - 50,931
     - -0.05 ps, 52,813 cells
   * - old RTL, budget from placement on
     - 4,185
     - 46,265
     - +7.23 ps, 48,194 cells
   * - new RTL, budget only on routed wires (this run)
     - 1
     - 45,829
     - +34.03 ps, 46,022 cells

The flow now takes that budget only on routed wires, where the ECO stage's
hold repair sees it (routed hold slack 6.11 ps, so it repaired nothing). We
did not find why the budget from placement on moved the clock tree stage's
repairs so far; this is listed in the plan (section Known weaknesses).

Sign-off
--------

The layouts were built with ``make views-rre_slice final-methone_rre`` on
8 threads for the top, the project's checks ran with ``make verif-layout
flat-timing check-floorplan-methone_rre``, and the sign-off command ran at
each level with ``--record``, which renews ``runs/signoff.csv``::

   SIGNOFF PASS rre_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS methone_rre: 31 passed; not applicable: frozen, antenna, record

The slice's first run failed its design check on the bench's 15 runs
(``fail bench/runs: 15 runs (at most 12)``) and passed after the runs were
combined. The top's whole runs before the last failed on the shift-mode
forms above. The slice's whole run took 334 s at most 3.1 GB, the top's
3,061 s at most 17.4 GB.

.. list-table::
   :header-rows: 1

   * - Figure
     - r24
     - r25
   * - top setup at SS, hold at FF (slices' views)
     - +50.18 ps, +4.71 ps
     - +80.10 ps, +5.48 ps
   * - flat setup at SS, hold at FF (``make flat-timing``)
     - +35.36 ps, +6.77 ps
     - +62.73 ps, +6.23 ps
   * - top placed cells, SLVT share
     - 47,225, 6.46%
     - 46,022, 4.81%
   * - top power at TT, bench workload (estimate)
     - 174.39 mW
     - 175.82 mW
   * - least spare on the top's side of paths out of the slices
     - 100.69 ps
     - 78.0 ps (release paths 89.2 ps)
   * - slice setup, hold, power
     - +33.2 ps, +8.6 ps, 20.46 mW
     - +22.2 ps, +7.8 ps, 20.63 mW
   * - slice cells in synthesis
     - 8,225
     - 8,717
   * - lookups per cycle, first invalidation, droop stall
     - 1.961, 10 and 11, 3
     - 1.961, 10 and 11, 3

The top's hold, +5.48 ps, now meets the respin's target of +5 ps, and its
cells meet the target of 47,000. Its power, 175.82 mW, misses the target of
175.4 mW: the slices draw 0.17 mW more each (20.63 mW against 20.46 mW), 1.35
mW of the 1.43 mW rise. The repairs did not move the bench's figures. The slice's setup fell by
11 ps. Its worst path runs from ``lreq_valid`` through a hold buffer into the
input queues' arrival order, not through the grant hold counts. The slice's
pins kept their sides, bands and order, and 63 of the 312 moved by one or eight
tracks within their band, since the pin placer follows the new netlist.

The top's 200 worst routed paths at SS (``make measure-layout``): 148 are
longer than 1.5 times the distance of their ends plus 20 um (146 in r24),
led by ``u_ingress/issue_slice[5]`` to ``u_ingress/issue_page[20]``, 217.2 um
for 35.5 um at +62.7 ps.

Hand-off
--------

``make views``, ``make handoff-sdc`` and ``make handoff-readback`` ran on the
final databases. Every file was read back (abstracts, the top's DEF, the
timing views, each level's SDC by mode with the top's new
``methone_rre_shift_enable.sdc``, and the top GDS).

``make ir-split`` on both levels' reports: VDD 0.31% in the slice plus
0.67% in the top, 0.98% of the 3% allowed; VSS 1.00%; VDD_SENSOR 0.38%.

CI from a fresh clone of commit 16f7064 with an empty HOME and an
environment holding only ``PATH`` passed (10 passed, 0 failed, 550 s).

Not checked
-----------

- The reset bridges remove a hazard that no two- or four-state simulation can
  show. Their metastability was not analysed.
- The top's ``scan_en`` in shift mode is timed only by the project's flat
  check and the measurement above, not by the sign-off command.
- The combined bench runs were shown to fail on the RTL before the repairs
  by running them there; the tests were not run one by one on the repaired
  RTL outside the combined runs.
- We did not find why the budget on ``ring_clk`` given from placement on
  congested the global route.
- The release run of 1.1 was not made.
