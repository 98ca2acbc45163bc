Methone-RRE integration
=======================

Methone-RRE reaches the chip as one hard block, ``methone_rre``, in ASAP7 at
900 MHz, built from its RTL. Inside it are eight instances of the hardened
slice ``rre_slice`` (three SRAMs each) and the droop and temperature sensor
``droop_temp_sensor``. Release 1.0 gave SIGNOFF PASS at both levels on the
layouts of run r17 (section Release 1.0). Since then, the ring node reloads
the epoch from the core's copy after a ring reset alone (section Resets), and
the ingress has an issue register ahead of the slices' request registers.
Register writes now answer the register's value after the access, a peer's
read of a page it shares is answered READ_HOME until its REPLICA_GRANT has
completed (interface, section Ordering), and each reset reaches the
ring-to-core handshake through a reset bridge. Both levels were laid out again
from that RTL in run r25 and gave SIGNOFF PASS, but the release run of 1.1 has
not been made. The layout figures in this note are those of run r25 unless
they name an earlier run (release 1.0's are r17 and r22). Ports, messages and
registers are specified in the interface (section Ports), and the budgets are
derived in the plan (section Timing budgets).

Hand-off set
------------

``make views`` copies every file below into ``build/handoff``, and ``make
handoff-sdc`` writes, checks and copies the five constraint files by mode
alone (``func`` and ``shift`` at each level, and ``shift_enable`` at the
top). The top's files are written from its own final database. The run
column names the run that wrote each file. Release 1.0's set, which tag
``v1.0`` keeps (section Release 1.0), was written by the release run r22.
Its netlists, DEFs and slice views are byte for byte those of runs r20 and
r21, and the record check found its figures equal to those of run r17. The
corners are SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C), and
one set of RC rules serves all three.

``make handoff-readback`` reads the folder back in fresh sessions, as an
integrator's tools would take it: the three abstracts and the top's routed
DEF in the router (eight slices and one sensor bound to the
hand-off abstracts), each level's netlist, SPEF and mode SDCs in the
timer at SS (every loaded driver annotated, every object of the SDC found),
the Liberty views of all three corners bound to a probe instance and
compared pin for pin with the abstracts, and the top GDS in KLayout (one
slice cell, placed eight times, equal to the slice's own GDS). 150 of the
top's 406 outputs have no timing arc in its views: they are the reserved
bits that the engine drives 0 (interface note, section Messages), tied in
the netlist.

==============================================  ======================================================  =========
File                                            Contents                                                Run
==============================================  ======================================================  =========
``methone_rre.gds``                             the routed top with the slice's GDS in place            r25
``methone_rre.lef``                             abstract, M1 to M9 blocked over the whole die           r25
``methone_rre_ss.lib`` (tt, ff)                 timing view of each corner, from the extracted layout   r25
``methone_rre.v``                               final netlist, slices and sensor as instances           r25
``methone_rre.spef``                            extracted parasitics of the top                         r25
``methone_rre_func.sdc`` (shift, shift_enable)  constraints of each mode for any timer                  r25
``methone_rre.sdc``                             the project's constraints (see Constraints)
``rre_slice.*``                                 the same set for the slice, abstract blocking M1 to M6  r25
``droop_temp_sensor.lef``                       the sensor's abstract                                   committed
``droop_temp_sensor_ss.lib`` (tt, ff)           the sensor's views, the same times at every corner      committed
``droop_temp_sensor.sv``                        behavioral model, which reads the testbench's           committed
                                                ``sensor_stim_pkg`` and does not compile alone
==============================================  ======================================================  =========

Layout
------

The top's GDS holds the ASAP7 standard cells from the PDK's layouts, the top's
own routing, and eight instances of ``rre_slice`` filled from the slice's GDS.
Neither the PDK nor the project has a layout of the SRAMs or the sensor, so
their three cells are in the GDS with no shapes at all. The GDS merge leaves
exactly these empty and stops on any other empty cell. Integration must merge
their layouts by cell name before DRC, LVS and tape-out. Their abstracts are
the ASAP7 platform's ``fakeram`` LEF and the sensor's LEF of the hand-off.

=====================  ==========  ========================================================
Empty cell             Size (um)   Placements (lower-left corner, R0)
=====================  ==========  ========================================================
``fakeram_256x64``     16.72 x 42  16, ``u_filter_low/u_ram`` at (86.508, 2.16) and
                                   ``u_filter_high/u_ram`` at (86.508, 45.36) in each slice
``fakeram_256x128``    16.72 x 84  8, ``u_directory/u_ram`` at (66.528, 2.16) in each slice
``droop_temp_sensor``  30 x 30     1, ``u_sensor`` at (140.288, 189.888) in the top
=====================  ==========  ========================================================

The west column of slices stands R0 and the east column MY (plan, section
Floorplan). M8 and M9 carry power only.

===========  ==============================================  =============================
Item         ``methone_rre``                                 ``rre_slice``
===========  ==============================================  =============================
outline      258.822 x 512.19 um                             105.408 x 90.72 um
signal pins  826, link ports west and hub ports east on M4   310, on M4 at the west
             and M6, clocks, resets, ring and scan north on  edge
             M5 and M7
layers       M1 to M7, signals on M2 to M7                   M1 to M6, signals on M2 to M6
supply pins  ``VDD``, ``VSS`` and ``VDD_SENSOR`` on M9       ``VDD``, ``VSS``, M6 straps
===========  ==============================================  =============================

Supplies
--------

``VDD`` and ``VSS`` come from 60 bumps each on a 32 um grid, alternating, each
fed as a 16 um pad on the M9 straps under it. The abstract has 120 pin shapes
of 1.6 x 16 um for each net. The top's M8 and M9 mesh carries both down to M7
straps that land on every slice's M6 straps. ``VSS`` is one mesh for the whole
block.

``VDD_SENSOR`` comes from two extra bump sites beside the sensor, whose M9 pin
shapes lie at x = 155.288 um, y = 184.888 to 192.888 um and 216.888 to
224.888 um. Its own M9 and M8 straps carry it to the sensor's M7 pins.

The static drop is shared between the levels, so that ``VDD`` and ``VSS`` stay
within 3% at the slice's cells. ``VDD_SENSOR`` is carried by the top alone.
The sign-off command measured these drops in run r25.

==============  ==========  =======================
Net             Slice (1%)  Top (2%)
==============  ==========  =======================
``VDD``         0.31%       0.67%, at ``u_slice_7``
``VSS``         0.33%       0.67%, at ``u_slice_7``
``VDD_SENSOR``              0.38%, at ``u_sensor``
==============  ==========  =======================

Clocks and modes
----------------

============  ==============================  =========  ===============================
Clock         ``func``                        ``shift``  Mean arrival SS / TT / FF (r25)
============  ==============================  =========  ===============================
``clk``       1,111 ps (900 MHz)              10 ns      608.3 / 461.2 / 376.8 ps
``ring_clk``  10 ns, asynchronous to ``clk``  10 ns      276.0 / 208.2 / 169.5 ps
============  ==============================  =========  ===============================

The constraints hold ``scan_en`` and ``scan_mode`` at 0 in ``func``. In
``shift`` the top holds both at 1, and the slice holds ``scan_mode`` at 1 and
times ``scan_en`` by its port budget. The top's third mode, ``shift_enable``,
is ``shift`` with ``scan_en`` free. It gives ``scan_en`` a 4 ns input delay on
each shift clock, times each scan enable against its own clock, and makes the
path from the other clock's budget false. The project's flat timing check runs
it, and the sign-off command does not, because it wants every crossing bounded
to 1 ns. Setup uncertainty is 35 ps and hold uncertainty 8 ps. The derates are
5% early and late, and 10% on the SRAMs, whose view is typical only, and on
the sensor, whose views give the same times at every corner. Every path
between the two clocks, from either reset, and from the sensor's droop alarm
to its synchronizer is bounded by a 1 ns maximum delay without clock latency,
and its hold check is left out. The droop alarm must stay high for at least
two ``clk`` periods (2.2 ns) to be seen. In run r25 the sign-off command
measured a clock skew of 52.3 ps at the top, and a port skew of 41.7 ps
against its limit of 55.6 ps.

Constraints
-----------

The project's SDC files source the sign-off command's helper and take their
mode from a variable, so another timer cannot read them. For each level and
mode, ``make handoff-sdc`` reads the final database with its extracted
parasitics at SS, TT and FF, sets the mode, sources the project's SDC in a
session of its own, and writes the constraints as the timer holds them (run
r25). Each port delay names one register's clock pin as its reference
(``-reference_pin``), the one nearest the mean arrival at all three corners.
The files therefore apply to the final netlists, with propagated clocks. The
sign-off command picks that register again at each corner.

- Times are in ps and capacitances in fF, the libraries' units. The files
  carry no ``set_units``.
- The driving cell is ``BUFx4_ASAP7_75t_L`` of the library
  ``asap7sc7p5t_INVBUF_LVT_SS_nldm_211120``.
- Each derate on the SRAMs or the sensor appears three times, once for the
  view of each corner that was read.
- The exceptions that start at ``u_sensor/droop_alarm`` give a warning that
  no path starts there, because the sensor's view has no arc on the alarm
  (plan, section Clocks, resets and modes).

We compared the files of run r17 with the constraints as the sign-off command
read them at SS (release 1.0's top, and the slice's whole run for the
slice), line by line after scaling its nanoseconds to picoseconds. In all four
files every line matched except for the reference registers, the library
named for the driving cell and the repeated derates (4 extra lines at the
top, 8 at the slice). Run r13 gave the same result. The files of run r25 were
not compared this way. Each file is then read back in a fresh session on its
level's final netlist, and the rule fails on a path under ``/opt``, on a
session that stops or on any object that the netlist lacks. All five files
of run r25 passed. Any SDC in a level's views folder can be checked the same
way, as in ``make build/methone_rre/views/NAME.checked``. A copy of the top's
``func`` file with one port misspelled failed there.

Resets
------

Both resets are active low, asserted asynchronously and released through a
reset synchronizer in each domain they reach (interface, section Resets). The
ring-to-core handshake takes the other domain's reset through a reset bridge,
whose last flop passes both edges of that reset at its own clock's edges.

- ``rst_n`` must be held for at least three ``ring_clk`` periods, so that the
  core loads a settled RESET_EPOCH (plan, section Known weaknesses). Alone, it
  returns every core register and table to reset, and then each slice writes
  every set invalid (about 512 cycles). Until every slice is done, the link,
  hub and acknowledgment ports stay not ready and the outputs not valid. Every
  replica record is lost, so the system must drop this GPU's replicas, and
  RESET_EPOCH advances by one. Requests and hub notices accepted before the
  reset get no response or release, and the system must retire them.
- ``ring_rst_n`` alone returns the ring side and SENSOR_CFG to reset. Core
  registers keep their values and core traffic goes on. The ring side then
  reloads its epoch from the core's copy, so RESET_EPOCH reads the core's
  copy and the next core reset advances past it. While it is held,
  ``ring_in_ready`` and ``ring_out_valid`` are low, and a packet held in the
  node is lost. The interface gives no minimum length for it.
- Leaving ``shift`` needs both resets.

Port budgets
------------

Each port budget counts from the mean clock arrival at the port registers.
The minimum delay of every port is 0, the driving cell ``BUFx4_ASAP7_75t_L``
and the load 10 fF.

================================================================  ==============  ======  ======
Ports                                                             Clock           Input   Output
================================================================  ==============  ======  ======
``link_*``                                                        ``clk``         555 ps  500 ps
``hub_*``                                                         ``clk``         445 ps  445 ps
``ring_in_*``, ``ring_out_*``, ``scan_in[19]``, ``scan_out[19]``  ``ring_clk``    4.0 ns  4.0 ns
other scan ports in ``func``                                      ``clk``         278 ps  278 ps
every port in ``shift``                                           as in ``func``  4.0 ns  4.0 ns
================================================================  ==============  ======  ======

Each slice port is registered inside the slice and at the top's end. The top
takes 60% of the period and the slice 40%, so the slice's SDC gives every port
667 ps outside the slice (6 ns in ``shift``) and bounds its output slew at
100 ps.

The top was placed and repaired against a budget view of the slice. It is the
slice's slow view with each setup arc raised to 444 ps less the early clock
insertion, and each clock-to-output arc raised to the late insertion plus
444 ps before the late derate. ``make
build/methone_rre/budget/rre_slice_ss_budget.lib`` writes it with a period of
1,111 ps, a top share of 0.6 and derates of 0.95 and 1.05. The budget view is
not in the hand-off, because the hand-off's views, flat timing and sign-off
all use the slice's own views. In run r25 flat timing left the top's side of
every boundary path at least 84.0 ps within its 667 ps, and the slice's side
at least 45.6 ps within its 444 ps.

Scan
----

With ``scan_mode`` and ``scan_en`` at 1, every chain shifts one bit per clock
from ``scan_in[k]`` to ``scan_out[k]``. ``scan_mode`` is read by no logic, and
the clock gates take their test enable from ``scan_en``. ASAP7's scan flop
has only an inverted output, so a chain of odd length inverts. Synchronizer
flops are outside every chain. Lengths and inversions are those that the
project's scan shift check found on the routed top (run r25).

==================================  =========  ============  ==========  =======
Chains                              Logic      Clock         Flops each  Inverts
==================================  =========  ============  ==========  =======
0 to 15 (slice k owns 2k and 2k+1)  slices     ``clk``       1,485       yes
16 to 18                            top core   ``clk``       3,932       no
19                                  ring side  ``ring_clk``  61          yes
==================================  =========  ============  ==========  =======

The chains are unbalanced, as they were in release 1.0. The chain of a
slice holds 1,485 flops and each of the top's three core chains 3,932, so
the top's chains set the shift length: loading one pattern takes 3,932 shift
clocks, 39.3 us at the ``shift`` mode's 10 ns, with the unload of the
previous pattern overlapped and one capture clock added. The 35,556 flops on
``clk`` spread evenly over the same 19 chains would need 1,872 shift clocks
(18.7 us) a pattern. The ring side's chain of 61 flops shifts on
``ring_clk`` in the same 10 ns period and finishes first. The chain
lengths come from the scan shift check on the routed top (run r25); the
shift time is derived from them and was not measured on a tester.

Sign-off
--------

The sign-off command (version 1.6d) passed 29 checks at the slice and 31 at
the top in run r25, without its release bars. That run wrote the figures, so
the record check had nothing to compare. Setup slack at SS was +22.2 ps at
the slice and +80.1 ps at the top, and hold slack at FF +7.8 ps and +5.5 ps.
The top's run times the slices and the sensor by their Liberty views. Flat
timing across both levels is the project's own check (setup +62.73 ps at SS
and hold +6.23 ps at FF, run r25). The reports note what the checks left
out. Release 1.0 passed 30 checks at the slice and 32 at the top in the
release run r22, with and without the release bars, on the figures of run
r17 (setup +33.2 ps and +7.8 ps, hold +8.6 ps and +5.8 ps, flat +3.81 ps
and +7.33 ps).

======================  ========================================================================
Check                   What the reports say
======================  ========================================================================
antenna                 not applicable at either level, because the PDK has no antenna rules
frozen                  not applicable at either level, because neither configuration
                        freezes the layout
faults                  passed, each of the project's checks caught its planted bad input
rebuilt, levels         not applicable at the slice, passed at the top
goals                   passed at both levels, the outline among them (run r25)
record                  not applicable in run r25, which wrote the figures. Release 1.0
                        passed at both levels (18 and 19 items in the release run r22)
DRC                     the SRAMs (slice) and the sensor (top) taken as their LEF pins. The
                        deck ran on 36 of 110 windows of the slice and 271 of 1,352 of the
                        top. Markers of rules that stock blocks also break (12,254 and
                        237,359) were not judged
LVS                     ASAP7 has no LVS deck, so metal and vias were traced to the cells'
                        pins and no device was extracted. The top's slices were traced to
                        their pins and not checked inside
equivalence             compared with ``scan_en`` at 0 only, scan outputs not compared
crossings               ``shift`` not searched. At the top the ring node's epoch, in both
                        directions, and ``rst_n`` in ``shift`` are listed with reasons and
                        not verified by the command; RTL assertions check the epoch's order
                        of events. Gray coding, pulse widths and data stability are left to
                        the testbench
timing                  paths through the SRAMs and the sensor are estimates (typical views
                        only). One set of RC rules serves all corners, and nothing limits fanout
power, IR               no glitch power (activity without cell delays), static IR drop
======================  ========================================================================

The project's own checks
~~~~~~~~~~~~~~~~~~~~~~~~

The project's checks on the layouts of run r25, which each later run of
``make signoff`` repeats on its own build:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - equivalence of the CI flow's placed, scan-stitched slice with its RTL
     - equivalent, 548 compare points
   * - scan shift through every chain of the routed top
     - 20 chains (16 of 1,485 flops, three of 3,932 and one of 61) shift a
       walking 1 and a walking 0 with their inversion
   * - four-state reset simulation of the RTL
     - no control output unknown in 1,204 cycles after reset
   * - SLVT share
     - slice 0.11%, top 4.81%
   * - floorplan and scan targets of the routed top
     - every target met
   * - flat timing across both levels
     - setup +62.73 ps at SS, hold +6.23 ps at FF
   * - budget split of every boundary path (flat, SS)
     - top's side at least 84.0 ps within its 667 ps, slice's side at least
       45.6 ps within its 444 ps
   * - IR drop of both levels together
     - VDD 0.98%, VSS 1.00% (at most 3%), VDD_SENSOR 0.38% (at most 2%),
       run r25
   * - assertions on the static epoch crossing, in every bench run
     - hold in all 12 runs

The sign-off command's fault check plants a bad input for each of these
checks in a copy of the build and passes only when the check prints the
expected failure (``[[fault]]`` in ``signoff/``, 3 of 3 at the slice and 10
of 10 at the top in run r25). The IR split reads both levels' reports,
so its two faults ran once outside the whole runs, and both were caught (run
r15). The top's ninth fault, error_twice, sends an ERROR twice, and the
latency bench's exactly-once check catches it. Its tenth, epoch_copy_moves,
changes the core's copy of the epoch while the core runs, and
``epoch_copy_static`` stops the bench on it.

Estimates
---------

Power and IR drop rest on abstract models of the SRAMs and the sensor, whose
power is only what their Liberty views and the specification's figures give
(3 mW per ``fakeram_256x64``, 5 mW per ``fakeram_256x128``, 0.5 mW for the
sensor). At TT on the bench workload the top draws 175.8 mW (run r25). Of
this, 165.5 mW are the eight slices, each counted at the 20.63 mW of its own
run, and the sensor. Each slice's 20.63 mW include 18.7 mW for its three
SRAMs.

Release 1.0
-----------

Release 1.0 delivered the top as an ECO of its routed database
(epoch_reload), which gave the ring node the epoch reload that the RTL now
holds. Tag ``v1.0`` keeps that ECO, its layouts and its hand-off, and they
rebuild from the tag. Run r22 stays the sign-off record of release 1.0. Its
sign-off can't be repeated under the current lock, because the locked
testbench is that of release 1.1.
