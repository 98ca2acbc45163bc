r24 The ingress issue path rebuilt, judged at placement and route
=================================================================

Run r23 found the top's worst setup paths in the ingress: a slot's one-hot
slice selected its page beside the slot registers at the west edge, and the
result ran back east to the request register of an east-column slice. This
run rebuilds the issue path at that cause, one change a trial, and judges
each trial at placement against 1.0's place stage (run r23) and then on the
routed top. The slice's RTL, floorplan and flow did not change, and the slice
rebuilt with the figures of run r22.

The changes
-----------

We added one register stage and moved the rest of the work around it:

* an issue register per link port and for the hub (``issue_valid``,
  ``issue_slice``, ``issue_page``, ``issue_tag``, ``issue_class``,
  ``issue_peer``) ahead of the per-slice request registers, on the link and
  hub paths alike, so every slice still sees acceptance order; the first
  invalidation now comes by edge 10, and by edge 11 behind a READ_HOME
  (specification and plan, section Latency, changed first);
* the slice kept one-hot in each slot, and the window's two picks formed for
  each pairing of the ports beside the slots;
* credit and merge-queue counts as thermometer codes; a request leaves its
  slice's count one edge after issue, from the issue register; a returned
  credit enters the count straight from the slice's pin, and the issue
  select reads a copy of the count's two lowest bits;
* a one-hot write select at each merge-queue entry's clock gate;
* the output stages as two-entry queues whose ready input moves only the
  read side, and the acknowledgment and handshake records loaded without the
  port's valid or ready.

The design adds 318 registers (11,873 against 11,555 in synthesis). The bench
passes every run with 1.959 lookups per cycle (1.975 at 1.0), 10 and 11 edges
to the first invalidation, and 3 edges of droop stall. A trial that counted
returned credits from a register one edge later fell to 1.926 lookups per
cycle and was dropped.

The layout flow changed at one cause. On global-route estimates the clock
arrived 60 to 120 ps later than once routed, and twice as spread (mean
724.0 ps and range 701 to 805 ps at global route, 608.0 ps and 589 to 650 ps
routed, trial p11). Hold buffers placed against that skew landed on port
paths: ``hub_release_ready`` reached ``u_release_merge/u_out/entry_valid[0]``
through 10 hold buffers and still held 139.7 ps of hold slack routed. Hold is
now repaired at the clock tree and, on routed wires, only below the 5 ps
that the top is held to. The ECO stage also repairs the last routed setup
misses (commit 75db7b4).

Trials
------

The trials ran the top from synthesis to the final stage on 8 threads, each
in 4 to 6 minutes. Placement figures are the worst slack on the slice's budget
view with scan ports left out, and routed figures use the slice's own views.
Up to trial p14 the figures come from the measurement script's Tcl before it
was committed (same sessions, run by hand); p15 and p16 come from ``make
measure-layout``. The flow's final stage judges the budget view, so its
figure counts the boundary and scan paths at the slices' 40% share.

.. list-table::
   :header-rows: 1

   * - Trial (commit)
     - Placed own / out / into, ps
     - Placed cells
     - Routed own view, ps
     - Final stage, ps
     - Final cells
   * - 1.0 (r23)
     - +7.8 / +91.7 / +14.5
     - 38,106
     - +3.81
     - +3.81
     - 49,464
   * - p9 issue window (d8bc7a8)
     - +58.9 / +85.3 / +103.7
     - 38,793
     - +23.5 (ECO stage)
     - -2.34
     - 49,689
   * - p10 credits from the pin (4a6f89b)
     - +128.2 / +116.1 / -10.0
     - 38,563
     - +16.1
     - +0.95
     - 48,828
   * - p11 output queues (bbdde5d)
     - +108.4 / +114.0 / +48.9
     - 39,149
     - +13.4 (ECO stage)
     - -8.20
     - 51,105
   * - p12 hold only on routed wires, to 10 ps
     - as p11
     - 39,149
     - +48.1 (ECO stage)
     - -9.14
     - 53,624
   * - p13 routed hold only below 5 ps, epoch reload in the ring node
     - +85.3 / +110.4 / +72.1
     - 38,922
     - +16.5 (ECO stage)
     - -0.07
     - 51,807
   * - p14 copy of the count's low bits
     - +105.8 / +106.0 / +11.6
     - 39,273
     - +40.3 (ECO stage)
     - -27.70
     - 47,480
   * - p15 handshake record, routed setup repair (75db7b4)
     - +98.5 / +100.7 / +64.2
     - 39,216
     - +35.0
     - +13.25
     - 47,203
   * - p16 low-bit copy that shifts on its own bits (branch)
     - +73.2 / +92.8 / -2.8
     - 39,427
     - +66.0 own, +39.4 ports
     - +8.83
     - 51,718

Trial p15 is the design on main. Each change moved the top's own paths at
placement well past 1.0's +7.8 ps, and the place-to-route loss stayed large
(50 to 90 ps). The routed worst moved between the issue loop and the ports'
inputs from trial to trial, and the cell count moved by up to 4,500 with the
hold and setup repair, with no RTL change behind it in trial p12. Trials p10
and p14 had a path into a slice worse than 1.0's at placement, and p16 too;
we routed them anyway to see the issue loop, and kept p16 off main because
it placed 51,718 cells.

Why the issue loop stays long
-----------------------------

``make measure-layout`` on the routed top of trial p15 finds 146 of the 200
worst endpoints above 1.5 times the distance of their ends plus 20 um. The
worst, ``u_ingress/issue_valid[1]`` to ``u_ingress/issue_tag[5]`` at
+35.00 ps, runs 224.6 um for 39.7 um. It leaves the issue logic at x 123 um
for a gate at x 175.8 um and comes back, because the credit logic of slice 3
is placed by that slice's credit pin. The loop from the issue register
through the credit check back to the issue register is the design's own: the
issue that the register holds has not yet left the count. Trial p16 gave
the copy of the low bits a next state of its own and raised the top's own
paths to +66.0 ps, which shows where the loss is, but it is not on main.

Sign-off of the working build
-----------------------------

``make signoff`` ran on the working build at commit 75db7b4. The project's
checks passed. The slice failed only its record check (the bench's latency
moved by the planned edge), and the top failed its record check, the
electrical check (two pins at 0.3208 ns against the 0.32 ns slew limit) and
the fault check (the planted boundary detour of 300 ps no longer exceeded
the top's share, since the path into slice 6 now takes about 295 ps). The
ECO stage now repairs slew to 2% under the limit (commit 6b8f816), and the
planted detour is 450 ps (commit bc21279). On that build the sign-off
command ran at both levels with ``--record``, which renews
``runs/signoff.csv``::

   SIGNOFF PASS rre_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS methone_rre: 31 passed; not applicable: frozen, antenna, record

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 (r22)
     - r24
   * - top setup at SS, hold at FF (slice's views)
     - +7.8 ps, +5.8 ps
     - +50.18 ps, +4.71 ps
   * - flat setup at SS, hold at FF (``make flat-timing``)
     - +3.81 ps, +7.33 ps
     - +35.36 ps, +6.77 ps
   * - top placed cells, SLVT share
     - 49,464, 14.10%
     - 47,225, 6.46%
   * - power at TT, bench workload
     - 173.7 mW
     - 174.39 mW
   * - least spare on the top's side of paths out of the slices (flat)
     - 41.3 ps (release paths)
     - 100.69 ps (release paths 131.7 ps)
   * - lookups per cycle, first invalidation, droop stall
     - 1.975, 9 and 10, 3
     - 1.961, 10 and 11, 3
   * - slice setup, hold
     - +33.2 ps, +8.6 ps
     - +33.2 ps, +8.6 ps

The top's hold by the slice's views, +4.71 ps, misses the respin's target of
+5 ps. The slice's figures are those of run r22, as its layout rebuilt from
unchanged inputs. The top's whole sign-off took 2,277 s. The pictures of the routed top and
slice of this build are ``doc/top_final_r24.png`` and
``doc/slice_final_r24.png`` (``make doc-pictures RUN=r24``).

CI
--

``.ci/run`` from a fresh clone of commit 52cd9d5, with an empty HOME and an
environment holding only ``PATH``, passed in about 10 minutes::

   10 passed, 0 failed

What failed or was not checked
------------------------------

* The ingress picture of run r23 was not drawn for 1.1: its script finds the
  page multiplexers as the logic between the slot page and the request
  registers, and in 1.1 that logic ends at the issue register.
* The placed cell count (47,225 against at most 47,000) and the top's hold
  by the slice's views (+4.71 ps against +5 ps) miss the respin's targets.
* No clean-clone release run, no ``make views`` and no hand-off read-back of
  1.1 were run.
* Each layout trial ran once. The spread between trials p11 and p12, which
  share a placement, and between p13, p14 and p15 shows that a single run
  does not separate changes of less than about 30 ps.
