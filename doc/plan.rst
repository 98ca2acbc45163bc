Methone-RRE plan
================

Methone-RRE is the read-replication and collapse engine of one fabric endpoint
of the GPU. It counts the reads that peers make to pages homed on this GPU,
grants the pages that peers mostly read as replicas in peer memory, and holds
a write to a replicated page until every other sharer has acknowledged an
invalidation. It is built in ASAP7 at 900 MHz as a top level with eight
instances of one hardened slice and one analog sensor macro.

The ports and registers are specified in the interface note (Methone-RRE
interface).

Units
-----

.. list-table::
   :header-rows: 1

   * - Level
     - Unit
     - Contents
   * - top ``methone_rre``
     - link ingress
     - port registers and skid buffers, opcode decode, a two-deep issue
       window per port, an age matrix over all buffered requests (link and
       hub), the 2-to-8 crossbar with per-slice credits, the droop stall
   * -
     - response merge
     - a queue per slice and link port, 8-to-1 arbitration per port, done
       pulses back to the slice
   * -
     - release and collapse merges
     - hub release queues 8-to-1, collapse requests 8-to-1
   * -
     - ordering unit
     - collapse queue, invalidation sequencer, pending-peer masks by slice
       and entry, acknowledgment check
   * -
     - ring node
     - 16-bit ring node on ``ring_clk``, ring registers, the toggle
       handshake to the core registers, the reset epoch
   * -
     - sensor interface
     - droop alarm synchronizer and ingress stall, ``droop_temp_sensor``
       (``u_sensor``)
   * - slice ``rre_slice``
     - input queues
     - link requests and hub notices, kept in arrival order
   * -
     - lookup pipeline
     - filter and directory read-modify-write, one-entry bypass, grant and
       collapse decisions, releases and replays, aging and reset sweeps
   * -
     - pending-write table
     - ``PW_ENTRIES`` entries, page match for ordering, writer-was-sharer
       bit, completion tracking
   * -
     - output queues
     - responses, hub releases and collapse requests, with the collapse
       hold

SRAMs are wrapped in ``sram_256x64`` and ``sram_256x128``, clock gates in
``clock_gate`` (with its test enable on ``scan_en``), and synchronizers in
``sync_2ff`` and ``reset_bridge``.

Slice ports
~~~~~~~~~~~

Every port of ``rre_slice`` is on ``clk``. Pages are ``page[31:3]``, since
the slice number is implied by the slice. Entries are pending-write entries,
0 to 11.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low, from one register of the top
   * - ``scan_en``
     - in
     - 1
     - scan shift enable and test enable of the clock gates
   * - ``scan_mode``
     - in
     - 1
     - test mode, read by no logic
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2, 2
     - scan chains 2k and 2k+1 of slice k, stitched in layout
   * - ``cfg_threshold``
     - in
     - 8
     - THRESHOLD
   * - ``cfg_age_interval``
     - in
     - 16
     - AGE_INTERVAL
   * - ``init_done``
     - out
     - 1
     - every set written invalid since the last reset
   * - ``lreq_valid``
     - in
     - 1
     - one link request per cycle that it is high
   * - ``lreq_page``
     - in
     - 29
     - page of the request
   * - ``lreq_class``
     - in
     - 2
     - request class
   * - ``lreq_peer``
     - in
     - 3
     - requesting peer
   * - ``lreq_tag``
     - in
     - 16
     - transaction tag
   * - ``lreq_port``
     - in
     - 1
     - link port that took the request, and that carries its response
   * - ``lreq_credit``
     - out
     - 1
     - returns one link request credit
   * - ``hreq_valid``
     - in
     - 1
     - one hub notice per cycle that it is high
   * - ``hreq_page``
     - in
     - 29
     - page of the notice
   * - ``hreq_tag``
     - in
     - 16
     - hub tag
   * - ``hreq_credit``
     - out
     - 1
     - returns one hub notice credit
   * - ``rsp_valid``
     - out
     - 1
     - one response per cycle that it is high
   * - ``rsp_port``
     - out
     - 1
     - link port of the response
   * - ``rsp_code``
     - out
     - 4
     - response code
   * - ``rsp_peer``
     - out
     - 3
     - peer of the request
   * - ``rsp_tag``
     - out
     - 16
     - tag of the request
   * - ``rsp_page``
     - out
     - 29
     - page of the request
   * - ``rsp_write``
     - out
     - 1
     - 1 for a WRITE_DONE
   * - ``rsp_entry``
     - out
     - 4
     - entry of a WRITE_DONE, meaningless for other codes
   * - ``rsp0_credit``, ``rsp1_credit``
     - in
     - 1, 1
     - return one response credit of link port 0 or 1
   * - ``rsp0_done``, ``rsp1_done``
     - in
     - 1, 1
     - a response of the slice completed its handshake at ``link_rsp0`` or
       ``link_rsp1``
   * - ``rsp0_done_write``, ``rsp1_done_write``
     - in
     - 1, 1
     - ``rsp_write`` of that response
   * - ``rsp0_done_entry``, ``rsp1_done_entry``
     - in
     - 4, 4
     - ``rsp_entry`` of that response
   * - ``hrel_valid``
     - out
     - 1
     - one hub release per cycle that it is high
   * - ``hrel_page``
     - out
     - 29
     - page of the notice
   * - ``hrel_tag``
     - out
     - 16
     - hub tag of the notice
   * - ``hrel_entry``
     - out
     - 4
     - entry of the notice
   * - ``hrel_credit``
     - in
     - 1
     - returns one hub release credit
   * - ``hrel_done``
     - in
     - 1
     - a hub release of the slice completed its handshake at
       ``hub_release``
   * - ``hrel_done_entry``
     - in
     - 4
     - ``hrel_entry`` of that release
   * - ``col_valid``
     - out
     - 1
     - one collapse request per cycle that it is high
   * - ``col_page``
     - out
     - 29
     - page of the write
   * - ``col_peers``
     - out
     - 8
     - sharers other than the writer, never 0
   * - ``col_entry``
     - out
     - 4
     - entry of the write
   * - ``col_credit``
     - in
     - 1
     - returns one collapse request credit
   * - ``rel_valid``
     - in
     - 1
     - one release of a collapse per cycle that it is high
   * - ``rel_entry``
     - in
     - 4
     - entry of the released collapse

The top holds four credits for the link requests of each slice and four for
its hub notices after a reset, one for each place in the slice's two input
queues. It spends one with each cycle of ``lreq_valid`` or ``hreq_valid``,
and the slice takes the request at that edge with no ready. ``lreq_credit``
or ``hreq_credit`` is high for the cycle after the edge at which the request
leaves its queue for a lookup. A link request and a hub notice taken at the
same edge are looked up in that order.

``lreq_class`` is 0 for READ, 1 for WRITE, WRITE_PARTIAL and ATOMIC, and 2
for an unknown opcode, which is answered ERROR. The top never sends 3, and
the slice treats it as 2.

The slice in turn holds the credits of its queues in the top. After a reset
it has four for the responses of each link port, two for hub releases and
two for collapse requests. Each cycle of ``rsp_valid`` spends one of the
port in ``rsp_port``, and each cycle of ``hrel_valid`` or ``col_valid`` one
of its own, and the slice sends nothing without a credit. The top returns
a credit as one cycle of ``rsp0_credit``, ``rsp1_credit``, ``hrel_credit`` or
``col_credit`` when it takes the item out of that queue, into the port
register for a response or release and into the ordering unit for a
collapse.

``rsp0_done`` is high for the cycle after the handshake of each response of
the slice at ``link_rsp0``, with ``rsp0_done_write`` and ``rsp0_done_entry``
holding that response's ``rsp_write`` and ``rsp_entry`` in the same cycle.
The pulses come in the order in which the slice sent those responses.
``rsp1_done`` does the same for ``link_rsp1``, and ``hrel_done`` with
``hrel_done_entry`` for ``hub_release``. The slice frees the entry of a
WRITE_DONE or hub release at its pulse, and holds a collapse request until
every REPLICA, REPLICA_GRANT and WRITE_DONE that it issued before the
collapse decision has had its pulse.

``rel_valid`` is high for one cycle for each collapse that the ordering unit
releases, and ``rel_entry`` names its entry. A release needs no credit and
names only an entry whose collapse is open. The slice then looks the write up
again as a release (interface note, section Collapse).

The slice registers ``rst_n`` once more. At the first edge that samples
``rst_n`` low the outputs still take their next values, and from the
following edge every output but ``scan_out`` is 0. The first edge that
samples ``rst_n`` high still holds the slice in reset and ignores its
inputs. The slice then writes every set invalid, and ``init_done`` rises at
the 513th edge after that one and stays high until the next reset. The
outputs stay 0 until then, and a request taken in the meantime waits in its
queue. The top takes no request before all eight slices show ``init_done``.

Tables
------

Each slice holds two 4-way structures over 256 sets.

- The read-count filter uses two ``fakeram_256x64``, with ways 0 and 1 in the
  first and ways 2 and 3 in the second. A way is 32 bits: valid, tag (21),
  saturating read count (8) and write age (2).
- The replica directory uses one ``fakeram_256x128``. A way is 32 bits:
  state (3), tag (21) and sharer vector (8).

Because the SRAMs have no write mask, a write rewrites all four ways of a set.
SRAM contents are not reset. After a core reset each slice writes all sets
invalid in 256 lookup slots, and the top holds its ports not ready until all
eight slices are done.

Lookup schedule
---------------

A slice takes one lookup every two cycles. Because the SRAMs are single-port,
reads use the even edges and writes the odd edges of a slice-wide phase.

.. list-table::
   :header-rows: 1

   * - Edge
     - Step
   * - n
     - both structures read (address registered at the SRAM)
   * - n to n+1
     - four tag compares and the sharer merge on the SRAM outputs, into the
       compare register. No other logic lies between the SRAM output and
       this register
   * - n+1 to n+2
     - decision: grant, collapse, completion, allocation, table update
   * - n+2
     - the next lookup reads. If its set matches, the compare stage takes the
       pending rows through the one-entry bypass
   * - n+3
     - both structures written with the new rows

Slot priority is releases, then replays, then the older input queue head
(only while the pending-write table has a free entry), then the reset and
aging sweeps.

The critical path in the slice runs from the SRAM output to the compare
register. It contains about 230 ps of SRAM clock-to-output with its 10%
derate, four 21-bit compares and a way select, against 1,076 ps (1,111 ps
less the 35 ps uncertainty).

Latency
-------

Edge 0 is the edge at which a write is accepted. The first invalidation must
complete its handshake by edge 12. The second figure in each row is for a
write that just missed a read slot. Link and hub writes follow the same path
from the top issue register onward.

.. list-table::
   :header-rows: 1

   * - Step
     - Edge
   * - port register (the write is accepted)
     - 0
   * - top issue register: decode, age, issue window, crossbar, credits
     - 1
   * - slice request register in the top
     - 2
   * - slice input register and queue
     - 3
   * - SRAM read edge
     - 4 or 5
   * - compare register
     - 5 or 6
   * - decision, table update, collapse request register
     - 6 or 7
   * - collapse receive slot in the top
     - 7 or 8
   * - invalidation output register
     - 8 or 9
   * - handshake at the port with ready high
     - 9 or 10

The slice request register was added in release 1.1. In release 1.0 the
issue logic loaded the slice's request register directly, and that path ran
from the slot registers at the die's west edge to request registers beside
every slice (section Known weaknesses). The issue register now holds one
request of each port and of the hub, and the slice request register only
picks between the two link ports. The latency run of the testbench is
expected to measure 10 edges (9 in run r22), which leaves two edges for
stages that layout may still need.

The link and hub paths have the same length from the top issue register to
the slice queue, so that arrival order in the slice follows acceptance order.
The figure is for an uncontended write. Waiting in a collapse for an earlier
REPLICA, REPLICA_GRANT or WRITE_DONE, queueing and grants in flight do not
count against it. An earlier READ_HOME or ERROR of the slice is not waited
for, and the latency run is expected to measure 11 edges behind one (10 in
run r22).

The droop alarm passes through a two-flop synchronizer and one register that
drives both ``link_req*_ready`` low. No request is therefore accepted later
than about four edges after the alarm rises, against six allowed.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``clk``
     - 1,111 ps
     - everything but the ring side of the ring node
   * - ``ring_clk``
     - 10 ns, asynchronous to ``clk``
     - ring side of the ring node, sensor configuration and code

The modes are ``func`` and ``shift``. In ``shift`` both clocks run at 10 ns,
with ``scan_en`` and ``scan_mode`` at 1. Registers use synchronous reset
because ASAP7 scan flops have no asynchronous reset. ``rst_n`` and
``ring_rst_n`` are asserted asynchronously and released through a reset
synchronizer in their own domain. The ring-to-core handshake takes the other
domain's reset through a reset bridge, a synchronizer followed by one plain
flop, so that its registers see that reset assert and release at their own
clock's edges. The core reset reaches the slices as a
registered synchronous reset, and all slices therefore leave reset in the
same cycle. Because that register has no clear, a slice can see its reset
high at the first edge after power-up, with its tables still random. The
slice assertions therefore start only after a first reset.

The crossings are the ring-to-core register handshake (held data qualified by
synchronized toggles), the status read-back, the reset epoch (static while the
core is out of reset) and the core's copy of it that a ring reset reloads
(static while the ring side sees the core out of reset), the droop alarm and
the two resets. Each crossing path is bounded by a maximum delay of 1.0 ns.
Because the droop alarm is asynchronous, the sensor view gives it no arc,
and its maximum delay starts the path at the sensor pin. Sign-off and flat
timing both time the path from that pin.

Timing budgets
--------------

Port budgets are measured from the mean clock arrival at the port registers.

.. list-table::
   :header-rows: 1

   * - Ports
     - Input
     - Output
   * - ``link_*``
     - 555 ps
     - 500 ps
   * - ``hub_*``
     - 445 ps
     - 445 ps
   * - ``ring_*`` (on ``ring_clk``)
     - 4.0 ns
     - 4.0 ns
   * - all ports in ``shift``
     - 4.0 ns
     - 4.0 ns

Every slice port is registered inside the slice and at the top end. A
boundary path gives 60% of the period to the top, which carries the long wire
from the sensor row to the slice, and 40% to the slice. The slice is therefore
constrained with 0.6 x 1,111 = 667 ps of input and output delay. Flat timing
across both levels with extracted parasitics confirms all paths and holds
each side of every boundary path to its share.

The top is placed and repaired against a budget view of the slice instead of
the slice's own view. A real slice input takes far less than 444 ps. With the
own view, a long wire on the top side can therefore pass while breaking the
split. The budget view is the slow view of the slice with each setup arc
raised to 444 ps less the early clock insertion inside the slice, and each
clock-to-output arc raised to the late insertion plus 444 ps before the late
derate. The setup arcs keep the 35 ps uncertainty inside the top share, which
covers the reconvergence pessimism that flat timing removes. Synthesis, the
hand-off views, flat timing and sign-off use the slice's own views.

The setup uncertainty is 35 ps and the hold uncertainty 8 ps. OCV is 5% on
cells and nets, and 10% on the SRAMs, which have a typical view only.

Floorplan
---------

Because ASAP7 is a FinFET process, the SRAMs keep the fin orientation of the
cells and are placed only R0, R180, MX or MY. Upright, the directory SRAM is
16.72 um wide and 84 um tall, which sets the slice height. The slices then no
longer fit as full-width strips, and the top places them in two columns of
four.

Slice
~~~~~

The core is 86.4 um tall (320 rows), enough for the 84 um SRAM columns. With a
2.16 um margin on each side, the die is 90.72 um tall. The width follows from
the 54% utilization target:

.. list-table::
   :header-rows: 1

   * - Item
     - Area
   * - synthesized cells, 12 entries
     - 1,314 um2
   * - scan flops, taps, tree, repair and hold buffers at FF (26% measured)
     - about 580 um2
   * - three SRAMs
     - 2,809 um2
   * - total over 0.54
     - about 8,700 um2

A core 86.4 um tall must then be about 100.7 um wide, which becomes 101.088 um
on the 0.432 um grid of sites and tracks. The die is 105.408 x 90.72 um, a
whole number of sites, rows and M1 to M5 tracks. A mirrored instance therefore
stays on all of these grids.

- The directory SRAM is placed in the inner column, and the two filter SRAMs
  are stacked in the outer column along the east edge. A 3.24 um channel
  between the columns carries the filter wires over the directory on M5 and
  M6.
- All 310 signal ports are on M4 on the west edge, in seven bands by function.
- Rows stop 2 um short of each SRAM. Each row has a tap every 50 um, offset
  by 25 um in the next row, which keeps all cells within 12.5 um of a tap
  (the PDK allows 30 um).
- The power grid consists of M1 and M2 rails and M5 and M6 straps at 5.4 um
  pitch. The M6 straps are the supply pins, which the top connects to from
  M7.

Top
~~~

.. list-table::
   :header-rows: 1

   * - Dimension
     - Value
     - Reason
   * - west bus column
     - 24 um
     - 1,043 wires pass the north edge of the sensor row. At 70% of the M3,
       M5 and M7 tracks (64.24 per um) they need 23.2 um. A trial global
       route overflowed there at 20 um
   * - east bus column
     - 20 um
     - 870 wires need 19.4 um
   * - channel between the columns
     - 4.05 um
     - the SRAM edges of the R0 and MY slices face each other
   * - channel between rows
     - 4.0 um
     -
   * - crossing band below the sensor
     - 63 um
     - 1,140 nets from the link side of the east slices and the hub side of
       the west slices pass the sensor on M4 and M6 (36.46 tracks per um at
       50%). A band sized at 70% (45 um) overflowed in global routing along
       the south edge of the halo (run r09), because the top-level logic adds
       about 600 nets across the sensor column
   * - sensor row
     - 106.3 um
     - the halo (40 um), 3 um to slice 3 in row 1, the crossing band, and the
       rounding of the core to whole rows
   * - space under row 0
     - 31.05 um
     - the remainder, which puts the sensor center at 40% of the height
   * - die
     - 258.82 x 512.19 um
     - 1.98 times as tall as wide

- The slices of the west column are placed R0, with their pins facing the
  west bus column. The slices of the east column are placed MY, which turns
  their pins toward the east bus column. The channel between the columns is
  4.05 um and the channel between rows 4.0 um, against the 12 um limit.
- The sensor center is at (155.288, 204.888) um, at 60% of the width and 40%
  of the height. Its halo clears row 0 by 63.16 um and row 1 by 3.16 um.
- The sensor row contains the top-level logic. Link ingress, the merges and
  the ordering unit lie west of the sensor beside the link pins, and the hub
  interface lies east of it beside the hub pins. The ring side of the ring
  node is fenced at the north end of the west bus column beside the ring pins.
- The link pins are on the west edge and the hub pins on the east edge, both
  beside the sensor row. Clock, reset, ring and scan pins are on the north
  edge.
- No cell is placed within 5 um of the sensor. Routing blockages on M1 to M7
  cover the sensor and its halo, except for a corridor on M3 to M5 to its
  west-edge pins. The requirements allow no signal below M8 over the sensor
  or its halo. The sensor pins, however, lie on M4 inside the halo, and the
  sensor nets must cross the halo in that corridor. The floorplan check
  confirms on the routed top that they are the only nets there.

Power
-----

The slice power grid ends on M6. The top adds M7 straps that land on the M6
straps of each slice, and an M8 and M9 mesh (1.6 um straps of each net every
8 um). Bumps are placed on a 32 um grid, 60 of each net, with VDD and VSS
alternating. Each bump is fed as a 16 um pad on the M9 straps under it. Two
extra sites beside the sensor carry ``VDD_SENSOR`` through dedicated M9 and
M8 straps down to the M7 pins of the sensor. VSS is a single mesh.

The static drop is split between the levels because the drops add. A share of
1% in the slice and 2% at the top keeps VDD and VSS within 3%.
``VDD_SENSOR`` is carried only by the top and keeps its 2% there. The power
figures are 3 mW per 256x64 SRAM, 5 mW per 256x128 and 0.5 mW for the sensor,
about 200 mW in total.

Scan
----

There are 20 chains. Slice k owns chains 2k and 2k+1, two chains of about
1,400 flops each. The top has three chains on ``clk`` (bits 16 to 18) and one
on ``ring_clk`` (bit 19). Flops are swapped to scan flops after floorplanning
and stitched by location after global placement. The ASAP7 scan flop has only
an inverted output. Each stage therefore inverts, and the chain files give
the order and overall parity of each chain. Synchronizer flops stay plain and
outside all chains, which keeps any chain from ending on the first stage of a
synchronizer.

Size
----

At its first synthesis (run r01) the slice had 8,135 cells with 12
pending-write entries, against the planned 24,000. The table costs about 210
cells per entry, and 12 is the largest accepted setting. The slice therefore
stays two thirds below the planned figure with nothing padded or cut. The
top-level logic came to 27,724 cells against 16,000, mostly in the response
queues and the open-collapse table. In run r17 the top netlist has 27,690
synthesized cells, of which 27,531 are logic (excluding buffers and ties, as
the sign-off command counts them), 72% over the planned figure. The
corresponding figures for the slice netlist, with the collapse hold's 12
flops, are 8,225 and 8,222. As placed, the engine has 143,368 cells (eight
slices of 11,738 and 49,464 in the top) against the estimate of about
208,000 in the requirements.

Known weaknesses
----------------

- The top's issue loop stays long. In the layout of run r25, 148 of the 200
  worst routed paths run longer than 1.5 times the distance of their ends
  plus 20 um, led by the loop from the issue register through a slice's
  credit check back to the issue register (``u_ingress/issue_slice[5]`` to
  ``u_ingress/issue_page[20]``, 217.2 um for 35.5 um at +62.7 ps by the
  slice's own views). The credit logic of a slice is placed by that slice's
  credit pin. A copy of the count's low bits with a next state of its own
  raised those paths to +66.0 ps in a trial but placed 51,718 cells (run
  r24). Counting returned credits from a register one edge later would place
  the count beside the select, but lowered the bench's rate to 1.926 lookups
  per cycle, under the 1.95 required. The top's placed cell count moved by
  up to 4,500 between layout trials with no RTL change behind it (run r24).
- A budget for ``scan_en`` on ``ring_clk`` given to the top's layout from
  placement on led the clock tree stage's repairs into a congested global
  route (3,687 overflow points against 1, run r25). The layout takes it only
  on routed wires. We did not find the mechanism.
- ``scan_en`` feeds scan enables in both clock domains, so any port budget
  makes its path into the other domain a crossing. The sign-off command wants
  each crossing bounded to 1 ns, which a 4 ns shift budget cannot meet, so
  its shift mode at the top holds ``scan_en`` at 1. Only the project's flat
  timing check times it, in mode ``shift_enable``.
- The reset bridges resolve a reset that falls inside a setup window in one
  flop stage, with a full period of the clock (1.11 ns or 10 ns) to settle.
  Their metastability was not analysed, and no simulation can show the
  hazard that they remove.
- The engine draws 175.82 mW at TT on the bench workload (estimate, run
  r25), over the respin's target of 175.4 mW. The slices' grant hold counts
  add 0.17 mW each.
- The slice's setup margin fell from +33.2 ps to +22.2 ps in run r25. The
  worst path runs from ``lreq_valid`` into the input queues' arrival order,
  not through the new grant hold counts.

- The link and hub queue banks of the slice capture directly from the slice
  pins and serve as the port registers for the request fields. The two valid
  bits, however, pass through about eight gates into the arrival-order
  register. The slice meets its 40% share with margin (run r10), and flat
  timing gives those paths about 197 ps.
- The RTL assertions check the state at the first clock edge. A testbench
  that holds the resets low from time 0 makes them fire on a random start,
  because the asynchronous clears of the reset synchronizers see no falling
  edge. The project testbench drives the resets low at 0.1 ns.
- The top-level layout depends on the thread count. The flow fixes it at 8
  threads, at which two builds from one netlist gave the same DEF at each
  stage (run r12). A build with a different count gives a different layout.
- Four mutants survive the testbench, three in the mutation sample of the
  slice and one in that of the top (run r15, whose record lists them, and
  again in run r17). A
  reading of the RTL found no way for any of them to change an output, and
  there is therefore no test that could catch them. None of the four was proved
  equivalent, and they remain survivors:

  - Inverted clock on the clock gate of one collapse-queue slot. The slot then
    loads half a cycle early. Because the lookup reserves room before it
    pushes, a slot is written only while it holds no request, and nothing
    reads the early value.
  - The freeing condition of the pending-write table stuck true. A completion
    names only an entry in its done state, which a table assertion checks in
    every testbench run, and in that state the condition is true anyway.
  - The age-sweep term of the lookup slot signal stuck true. The pipeline
    then carries empty slots at each edge. No decision or table write acts on
    a slot without a request class, and the bypass that an empty slot sets
    applies only to its own rows.
  - In the sample of the top, the condition that writes the writer-sharer bit
    of a pending-write table entry stuck true. That bit is written again
    whenever an entry enters collapse, and it is read only for a release. The
    equivalence attempt of the sign-off command did not decide it within its
    time limit.

  A differential simulation (``make mutant-diff``, run r21) rebuilt each of
  the four by a text change in all eight slices, ran the bench's twelve runs
  and 16 more random seeds, and compared every output of every slice at every
  edge with the unchanged RTL. All four left every output equal, in about
  617,000 edges for each mutant, while a mutant that the bench catches and one
  whose collapse ignores its hold both differed. This covers those runs only
  and proves nothing about other stimulus. The simulation leaves out the RTL's
  own checks, as the mutated netlists of the sign-off command's samples do.
  With them in place, the age-sweep mutant fails the RTL check
  ``bypass_matches_write_back`` in all twelve runs, so the RTL checks would
  catch it in a bench run of the RTL; the command's samples run the bench on
  a netlist without them.
- The top's setup margin at SS is 7.8 ps by its own views and 3.81 ps in
  flat timing (run r17), against 63.2 ps and 59.23 ps in run r16, with the
  same top RTL. Synthesis read the slice's new timing views and gave another
  netlist for the ingress's slot select, timing repair in the layout added
  about 4,500 buffers (27,690 cells synthesized, 49,464 placed), and the SLVT
  share rose from 10.2% to 14.1%. It passes, and stays a weakness of
  release 1.0. The worst path of the top's sign-off run (func, SS, +7.8 ps;
  runs r21 and r22, ``make worst-path-methone_rre`` on the same routed DEF):

  - It starts at the slot-select register
    ``u_ingress/link_slot_slice[19]`` at (100.7, 223.6) um and ends at the
    request register ``u_ingress/lreq_page[52]`` at (225.6, 197.6) um,
    150.8 um apart (124.9 um in x).
  - Its 32 cells are 19 from synthesis, 9 repair buffers and 4 gates that
    repair remapped; 23 of them are logic, the rest buffers. An inverter on
    it drives 51 loads in the synthesized netlist; repair split that net
    into a tree, and the path's branch of it has a fan-out of 11.
  - It runs 393.4 um through its cells' origins, 2.6 times the distance
    between its ends. The select logic lies within 17 um of the start
    register; the path then goes 89 um west to two gates at the die's west
    edge (x 5.2 um), beside the slot's page registers
    ``u_ingress/link_slot_page[23]``, ``[52]``, ``[81]`` and ``[110]`` that
    they select among, and back 220 um east to the request register. Five
    repair buffers carry it there and back, one of them at 154 ps.

  The page's multiplexer thus sits at the slot registers on the west edge,
  and the select and the request register do not. A change at either level
  can move the top's margin by tens of picoseconds. Of the routed top's 200
  worst func endpoints, 175 run from the slot registers to request registers
  of the east column's slices, and 169 are longer than 1.5 times the
  distance of their ends plus 20 um. The placed top already has 164 such
  paths among its 200 worst, so the detour comes from placement (run r23).
- The testbench's order check on invalidations sees only the response
  offered at each port that was visible by the write's acceptance edge.
  Until run r21 it took a response that first showed at the invalidation's
  own edge as visible since the previous response's edge, and it failed 4 of
  300 random seeds in Verilator, and 3 of the sweep's 700 runs in the
  project's simulator, on WRITE_DONE responses that the slice issued two
  edges after the collapse decision, which the interface allows. A
  response queued behind it, a grant behind a held READ_HOME or ERROR, and
  a response issued between the write's acceptance and the collapse
  decision are judged only by the reference model's narrower check on
  reads of the same page. The latency run takes each of the twelve unknown
  opcodes in 8 of its 96 ERROR cases, in every run and with every seed,
  and fails if one of them has none. Its check that the ERROR completes
  exactly once fails on the fault error_twice of the sign-off command's
  fault check, which sends every ERROR twice.
- The bench's twelve runs, which CI and the sign-off command run, use fixed
  seeds. A sweep over more seeds (``make sim-sweep``, run r21) found two
  faults of the bench, not of the design: the order check above, and two
  steps of ``collapse_release`` that expected the answers of an unused set
  but drew a random one, which failed 11 of its seeds 1 to 40 while the
  reference model agreed with the design. Both are fixed. The sweep runs
  outside CI and ``make signoff``.
- The protocol models were written after the first RTL of the slice
  pipeline and the ordering unit, not before it. Their findings went into
  the specification and the RTL ahead of the freeze (Protocol models).
- The SRAM views of the slice are the single-corner models of the PDK, and
  the sensor views are our own. Timing through the SRAMs and the sensor
  therefore rests on estimated delays with a derate, and power and IR drop
  rest on estimated macro power.
- ``RESET_EPOCH`` crosses from ``ring_clk`` to ``clk`` as a static value.
  The ring side advances it within three ``ring_clk`` periods of the falling
  edge of ``rst_n``, and ``rst_n`` must be held at least that long for the
  core to load a settled value. The sign-off command lists this crossing and
  the way back with their reasons and does not verify them. An RTL
  assertion, ``epoch_moves_in_core_reset``, checks it in every bench run:
  while the ring side runs, the core sees the value change only inside its
  own reset, with at least one more edge of that reset to follow. A second
  one, ``epoch_copy_static``, checks the way back: the core's copy, which the
  ring side takes back in its own reset and after a core reset, holds while
  ``rst_n`` is high and the ring side sees the core running. Each
  assertion fails on a planted fault in the sign-off command's fault check.
  They sample at clock edges, so they check the order of events in
  simulation, not metastability.
- The sensor views give the same delays at all corners. The sign-off command
  therefore marks the paths through the sensor as estimates, and the
  constraints give it the derate of a typical-only view.
