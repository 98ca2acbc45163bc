r23 Where the top's worst setup paths run, measured on release 1.0
==================================================================

The top of release 1.0 meets setup at SS by 7.8 ps by the slice's views and
by 3.81 ps flat (plan, section Known weaknesses). This run measures where its
200 worst func paths run, how long they are against the distance of their
ends, what the layout added to the synthesized netlist, and how much of the
top's share of the release paths is left. It changes no design file and
runs no layout stage.

The measured build is a clone of commit 5559ceb (tag ``v1.0``, the design of
the release commit 1fcac65) rebuilt from the RTL on this machine. Its final
stage reports exactly the figures of run r22 (49,464 cells, SLVT 14.10%,
setup +3.81 ps, hold +7.33 ps), and both levels' synthesized netlists, final
DEFs, the slice's abstract and its SS and FF views have the SHA-256 sums
listed in the run r20 record. The scripts are those of commit 540fe57:

.. code-block:: sh

   make measure-layout STAGE=final MEASURE_BUILD=<rebuild>/build OUT=build/r23/final
   make measure-layout STAGE=final MEASURE_VIEW=budget MEASURE_BUILD=<rebuild>/build OUT=build/r23/final_budget
   make measure-layout STAGE=place MEASURE_BUILD=<rebuild>/build OUT=build/r23/place
   make measure-picture OUT=build/r23/final IMAGE=doc/ingress_final_r23.png

Measurement
-----------

The router's timer opens the routed top as the flow's routed stages do: the
slow and fast corners, the final SPEF on both, and no setup from
``scan_en`` and ``scan_mode``. It times func mode at the slow corner with the
slice's own SS view (``rre_slice/views/rre_slice_ss.lib``, and the FF view at
the fast corner). The placed top is timed as placement saw it, with
placement parasitics, an ideal clock and the slice's budget view. The scan
ports (``scan_in*``, ``scan_out*``) are timed in shift mode only, so their
paths are listed apart and left out of every figure below. A session took
5 s for the routed top and 1 s for the placed one, on 4 threads.

The summary script stops on a missing file, a line it cannot read, a file
cut short or an empty section. With the endpoint file of the routed top cut
to its first 1,000 lines it stopped with exit 1::

   layout_measure: endpoints.tsv holds 999 endpoints, the session counted 24810

A file cut in the middle of a line, a clock line with a field missing and a
missing boundary file stopped it in the same way.

Setup by kind of path
---------------------

Worst slack in ps of each kind, each endpoint counted by its worst path:

.. list-table::
   :header-rows: 1

   * - Kind
     - Routed, slice's own views
     - Routed, budget view
     - Placed, budget view
   * - top's own
     - +3.808
     - +3.808
     - +7.797
   * - out of the slices
     - +330.948
     - +27.837
     - +91.681
   * - into the slices
     - +275.509
     - +38.064
     - +14.539
   * - ports
     - +51.969
     - +51.969
     - +147.939
   * - sensor
     - +991.183
     - +991.183
     - +985.192
   * - scan ports (left out)
     - +206.278
     - +27.528
     - -23.748

The routed top's worst path with the slice's own views is the flat check's,
``u_ingress/link_slot_slice[19]`` to ``u_ingress/lreq_page[228]`` at
+3.808 ps. All 24,810 endpoints meet. The own views time a boundary path by
the slice's own delays and the budget view by the slice's 40% share, so the
boundary kinds differ between the two columns while the top's own paths do
not.

Place stage
-----------

The place stage of 1.0, on the budget view as placement timed it:

.. list-table::
   :header-rows: 1

   * - Figure
     - Measured
     - Worst path
   * - top's own paths
     - +7.797 ps
     - ``u_ingress/link_slot_slice[10]`` to ``u_ingress/lreq_tag[23]``
   * - paths out of the slices
     - +91.681 ps
     - ``u_slice_7/rsp_port`` to
       ``u_rsp0_merge/g_queue[7].u_queue/count[2]``
   * - paths into the slices
     - +14.539 ps
     - ``slice_age_interval[13]`` to ``u_slice_7/cfg_age_interval[13]``
   * - placed cells
     - 38,106
     - the count in the place stage's log

The flow's own place-stage summary gives -140.00 ps, because it times the
scan ports and leaves ``scan_en`` free (flow mode); in func mode the scan
ports' worst is -23.748 ps, from ``u_slice_0/scan_out[0]`` to
``scan_out[0]``.

Worst 200 endpoints
-------------------

The 200 worst endpoints of the routed top, slice's own views, by the class
of their start and end registers:

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Paths
     - Worst slack
     - Long
   * - ingress slot registers
     - ingress request registers (lreq, hreq)
     - 175
     - +3.81 ps
     - 147
   * - ingress credit registers
     - ingress request registers
     - 18
     - +18.17 ps
     - 18
   * - reset synchronizers
     - port ``hub_release_valid``
     - 1
     - +51.97 ps
     - 0
   * - ports ``link_req1_*``
     - ingress slot registers
     - 6
     - +53.64 ps
     - 4

By register, 104 run from ``link_slot_slice`` to ``lreq_page``, 56 to
``lreq_tag``, 11 to ``lreq_peer`` and 4 to ``lreq_class``; the 18 from
``hub_credit_return`` end at ``hreq_page`` (13) and ``hreq_tag`` (5).
No merge queue, ring node or slice pin is among them. Each of the 175 slot
paths ends at a request register of a slice in the east column (slice 1:
50, slice 3: 47, slice 5: 37, slice 7: 41).

A path's length is the sum of the Manhattan hops between its successive pins
as the timer places them, and its distance the Manhattan distance between
its first and last pin. A path is long when its length exceeds 1.5 times its
distance plus 20 um. 169 of the 200 are long, and 169 leave the box of their
ends by more than 20 um (by 88 um in the median). On the placed top, 164 of
its 200 worst are long. The 20 worst of the routed top (outside: how far
the path leaves the box of its ends; added: cells that synthesis did not
write)::

   slack ps  length um  distance um  ratio  outside um  long  cells  added  path
       3.81      288.9        148.0   1.95        52.1  yes      31     10  u_ingress/link_slot_slice[19]$_DFFE_PP_/QN -> u_ingress/lreq_page[228]$_DFFE_PP_/D
       4.94      301.5        124.3   2.43        57.5  yes      31     10  u_ingress/link_slot_slice[19]$_DFFE_PP_/QN -> u_ingress/lreq_page[112]$_DFFE_PP_/D
       7.21      404.1        166.3   2.43        92.4  yes      32     12  u_ingress/link_slot_slice[19]$_DFFE_PP_/QN -> u_ingress/lreq_page[36]$_DFFE_PP_/D
       7.99      390.2        163.5   2.39        94.9  yes      33     12  u_ingress/link_slot_slice[19]$_DFFE_PP_/QN -> u_ingress/lreq_page[40]$_DFFE_PP_/D
      13.11      396.6        149.9   2.65        96.7  yes      33     13  u_ingress/link_slot_slice[19]$_DFFE_PP_/QN -> u_ingress/lreq_page[52]$_DFFE_PP_/D
      14.83      381.0        153.8   2.48        93.4  yes      33     12  u_ingress/link_slot_slice[19]$_DFFE_PP_/QN -> u_ingress/lreq_page[31]$_DFFE_PP_/D
      16.34      393.9        161.5   2.44        88.0  yes      35     15  u_ingress/link_slot_slice[19]$_DFFE_PP_/QN -> u_ingress/lreq_page[38]$_DFFE_PP_/D
      17.13      298.9        169.8   1.76        45.9  yes      32     11  u_ingress/link_slot_slice[19]$_DFFE_PP_/QN -> u_ingress/lreq_tag[24]$_DFFE_PP_/D
      17.35      324.6        155.7   2.09        56.8  yes      34     14  u_ingress/link_slot_slice[19]$_DFFE_PP_/QN -> u_ingress/lreq_page[45]$_DFFE_PP_/D
      18.17      632.8        269.2   2.35        44.3  yes      25     18  u_ingress/hub_credit_return[5]$_SDFF_PP0_/QN -> u_ingress/hreq_page[5]$_DFFE_PP_/D
      18.69      389.4        142.6   2.73        99.3  yes      33     13  u_ingress/link_slot_slice[19]$_DFFE_PP_/QN -> u_ingress/lreq_page[226]$_DFFE_PP_/D
      20.08      370.0        126.0   2.94       100.0  yes      32     12  u_ingress/link_slot_slice[19]$_DFFE_PP_/QN -> u_ingress/lreq_page[94]$_DFFE_PP_/D
      20.30      270.5        159.2   1.70        41.2  yes      32     11  u_ingress/link_slot_slice[19]$_DFFE_PP_/QN -> u_ingress/lreq_page[34]$_DFFE_PP_/D
      20.41      391.9        162.4   2.41        93.4  yes      32     12  u_ingress/link_slot_slice[19]$_DFFE_PP_/QN -> u_ingress/lreq_page[48]$_DFFE_PP_/D
      20.62      304.8        134.9   2.26        64.6  yes      34     14  u_ingress/link_slot_slice[19]$_DFFE_PP_/QN -> u_ingress/lreq_page[219]$_DFFE_PP_/D
      20.90      406.8        166.6   2.44        93.8  yes      31     11  u_ingress/link_slot_slice[19]$_DFFE_PP_/QN -> u_ingress/lreq_page[35]$_DFFE_PP_/D
      21.77      309.9        169.2   1.83        52.1  yes      30      9  u_ingress/link_slot_slice[19]$_DFFE_PP_/QN -> u_ingress/lreq_page[54]$_DFFE_PP_/D
      23.83      284.3        141.8   2.00        52.1  yes      30      9  u_ingress/link_slot_slice[19]$_DFFE_PP_/QN -> u_ingress/lreq_page[170]$_DFFE_PP_/D
      24.13      305.9        168.1   1.82        49.0  yes      30     10  u_ingress/link_slot_slice[19]$_DFFE_PP_/QN -> u_ingress/lreq_tag[18]$_DFFE_PP_/D
      24.24      375.4        128.5   2.92       112.0  yes      33     13  u_ingress/link_slot_slice[19]$_DFFE_PP_/QN -> u_ingress/lreq_page[168]$_DFFE_PP_/D

The path to ``lreq_page[52]``, the worst of the sign-off run, measures
396.6 um against 149.9 um here, where the plan gives 393.4 um and 150.8 um
through the cells' origins.

Cells added by the layout
-------------------------

Synthesis wrote 27,699 instances, 27,690 cells and 9 macros. A cell that
keeps its synthesized name is counted as kept, whatever its master now is.
The layout names each cell it adds by its purpose, and the names were read
from both databases:

.. list-table::
   :header-rows: 1

   * - Cells
     - Recognised by
     - Placed
     - Routed
   * - kept from synthesis
     - synthesis' names
     - 27,469
     - 27,165
   * - clock tree buffers
     - ``clkbuf_*`` driving a clock net
     - 0
     - 751
   * - hold buffers
     - ``holdN``
     - 0
     - 7,754
   * - setup repair buffers
     - ``rebufferN`` (no ``splitN`` was found)
     - 6,725
     - 9,995
   * - wire length and slew buffers
     - ``max_lengthN``, ``load_slewN``
     - 3,208
     - 2,501
   * - port buffers
     - ``inputN``, ``port_bufferN``
     - 225
     - 277
   * - gates remapped by repair
     - ``remapN``
     - 309
     - 851
   * - ties
     - ``TIEHI``, ``TIELO`` masters
     - 170
     - 170
   * - other
     - none of the above
     - 0
     - 0
   * - total
     -
     - 38,106
     - 49,464

Repair removed 221 synthesized cells by the place stage and 525 by the final
stage, among them the two synthesized ties. Of the kept cells, 11,537 flops
were swapped for scan flops, 4,188 gates were resized in drive or threshold
(3,688 at the place stage), and 5 inverters on signal nets became large
``CKINVDC`` inverters. The worst path has 31 cells, of which 10 were added by the
layout.

Release paths
-------------

The top's side of a path out of a slice is counted as the flat check counts
it: the period less the slack and less the time from the slice's register
clock to the slice pin. It thus holds the wire and cells from the slice pin
to the capture register, its setup time, the uncertainty less the
reconvergence credit, and the skew between the two registers' clocks. With
the slice's view in place of its netlist, the register clock is taken as the
clock pin's late arrival plus the view's late insertion (its
``max_clock_tree_path`` at the pin's slew, times the 1.05 derate). Of the
824 endpoints in ``u_release_merge`` that an ``hrel_*`` pin reaches, the
least spare is:

.. list-table::
   :header-rows: 1

   * - Path
     - Slack
     - Slice's side
     - Top's side
     - Spare within 667 ps
   * - ``u_slice_6/hrel_tag[9]`` to ``u_release_merge/g_queue[6]``
       ``.u_queue/g_entry[1].entry_q[13]``
     - +357.32 ps
     - 114.5 ps
     - 639.1 ps
     - 27.5 ps
   * - ``u_slice_6/hrel_tag[12]`` to ``.../g_entry[1].entry_q[16]``
     - +358.06 ps
     - 134.8 ps
     - 618.1 ps
     - 48.5 ps

No other slice output leaves less. The budget view, whose arcs are raised to
the slice's share, gives the same path +27.84 ps of slack, which is its
spare by construction. The project's flat check on the same build (``make
flat-timing-slow FLAT_MODES=func`` in the rebuild's clone) gives 41.32 ps on
the same path, as in run r17 (41.3 ps). The 13.8 ps between the two come
from the slice's register clock: in a timer session on the flat check's
inputs, the clock reaches the ``hrel_tag[9]`` register of slice 6 at
597.4 ps, while the slice's registers take it between 569.1 and 612.0 ps,
and the view puts every register at the latest (612.2 ps). The figure by the
view is the pessimistic one.

Cause
-----

.. image:: ../doc/ingress_final_r23.png
   :alt: ingress cells of the routed top between y 110 and 238 um, with the worst path

The picture (``make measure-picture``, run r23, from the routed top of the
rebuild of commit 5559ceb) shows the ingress cells, and the same command
writes where each group lies. The 232 slot page registers of the link ports
lie at the die's west edge, between x 2.7 and 67.0 um. The first gates of
the page multiplexers, the AND-OR that picks a port's issued slot, lie
among them: all 365 cells that those registers drive are between x 3.6 and
69.7 um. The 85 slot select and valid registers and the age matrix sit
further east, between x 92.2 and 108.6 um, with most of the select logic
around them. The request registers of each slice sit beside its column
(labels L0 to L7 and H0 to H7), so half of them lie in each half of the
die.

A path from a select register to a request register of an east slice
therefore goes west to the multiplexer and back east across the die. The
worst path runs through its 16 select gates between x 95 and 102 um, beside
its start, is carried 44 um west by two buffers to the multiplexer's gates
at x 50 um, and 180 um back east by four more to its last three gates
beside ``lreq_page[228]`` at x 230 um. For a west slice the multiplexer lies
on the way, and no path from a slot register to a west slice's request
register is among the 200.

The detour is already in the placed top, where 164 of the 200 worst paths
are long, so it comes from placement. A placer that shortens wires pulls a
gate with many data inputs and one select towards its data, and that is
where these gates are. Timing repair, the clock tree and the router then
add buffers along the route rather than shorten it. Keeping the page
multiplexer with the select logic, or giving each column a copy of it,
should shorten these paths. We have not tried either.

What was not measured
---------------------

- Run r16's layout was not rebuilt, so the buffers that repair added between
  runs r16 and r17 and the rise of the SLVT share were not split by kind
  here. The table above compares the place and final stages of 1.0 only.
- Hold, the fast corner and shift mode were not measured. The scan ports'
  paths were left out, since they are timed in shift mode only.
- Path lengths follow the pins in a straight line from one to the next, not
  the routed wires.
- The register classes and the groups of the picture go by instance names
  and by the cones between registers. Repair buffers on those cones count
  with the logic that they drive.
- The register clock inside the slice was read once from a timer session on
  the flat inputs, which no make target writes.
- ``make ci`` was not run. No file that it reads changed except the make
  file that holds the new targets.
