r21 Wider seeds, two bench fixes, mutant differences, clean rebuild
===================================================================

The bench's twelve runs use fixed seeds, and four mutants of the sign-off
command's samples survive them (plan, section Known weaknesses). This run
asks whether the bench holds with other seeds, and whether the survivors
change any output of a slice. RTL, constraints and layouts are those of run
r17.

Seeds
-----

A first sweep in Verilator, by a script outside the repository, ran the
random test with seeds 1 to 300. Seeds 4, 69, 174 and 254 failed, each on the
order check of invalidations::

   BENCH FAIL 10588000 edge 9522: link_inv: page 600b086d peer 7 offered while link_rsp1 still holds 000000007000e2ed68780004, offered before the write

A probe bound into each slice (not committed) logged every response and
collapse that the slice issued. In all four cases the held WRITE_DONE was
issued two edges after the collapse decision of the invalidation's write
(seed 4: collapse at edge 9516, WRITE_DONE at 9518), and the interface lets
an invalidation overtake a response issued after the decision. The check
judged a response that first showed at the invalidation's edge as visible
since the previous response's edge, because that edge is brought up to date
after the checks of the edge. The bench now takes such a response as visible
since that edge (commit 9702178). A slice whose collapse ignores its hold
still fails the corrected check (below).

The ten directed tests with seeds 2 to 40 then failed only in
``collapse_release``, at 10 seeds (7, 8, 9, 15, 16, 20, 21, 22, 31 and 33),
on the expected codes of two steps::

   BENCH FAIL 10061000 edge 9048: link_rsp0: page 800933a9 peer 7 got code 3, the test expects 1

The reference model agreed with the design in each. The filter-replacement
and full-directory-set steps expect the answers of a set that no earlier
step used, but drew a random set. They now take an unused set (commit
0aa4695).

``make sim-sweep`` runs each test with seeds 1 to 40 and the random test
with seeds 1 to 300 in the project's simulator (a run given ``+seed=1``
draws other stimulus than the twelve runs' directed tests, which are given
no seed). With the bench of commit 0aa4695 all 700 runs passed, in 286 s on
7 jobs. With the bench from before both fixes, 14 failed::

   FAIL collapse_release 1 BENCH FAIL 10081000 edge 9066: link_rsp0: page 80093128 peer 7 got code 3, the test expects 1
   ... (collapse_release 7, 8, 9, 15, 16, 20, 21, 22, 31 and 33 on the same two steps)
   FAIL ordering 22 BENCH FAIL 7201000 edge 6476: link_inv: page a803b33f peer 7 offered while link_rsp1 still holds 0000000080032db750760204, offered before the write
   FAIL ordering 28 BENCH FAIL 7234000 edge 6506: link_inv: page a803b33e peer 7 offered while link_rsp1 still holds 0000000080032ece50780204, offered before the write
   FAIL random 68 BENCH FAIL 15334000 edge 13790: link_inv: page 7002dd40 peer 2 offered while link_rsp1 still holds 00000000602b80486dee0704, offered before the write
   SWEEP FAIL 686 of 700 runs passed, 286 s

The simulators order events within an edge differently, so other random
seeds meet the order check's fault there. The probe showed the same cause in
the three: a WRITE_DONE issued two edges after the collapse decision
(collapses at edges 6470, 6500 and 13784, responses at 6472, 6502 and
13786).

The twelve runs pass in both simulators with the fixed bench, and the
figures did not move (lookups per cycle 1.975 in Verilator, first
invalidation 9 and 10 edges, droop stall 3 edges).

Mutant differences
------------------

``make mutant-diff`` rebuilds each survivor by a text change in all eight
slices, runs the twelve runs and 16 more random seeds in the project's
simulator, and compares every output of every slice at every edge with the
unchanged RTL. The RTL's own checks are left out, as from the sign-off
command's mutated netlists (60 s on 8 jobs)::

   unchanged: 28 runs pass, 8 slice port logs each, about 617498 edges in all
   PASS control_caught (slice sample, mutant 2, caught by the bench): differs, expected differs; ...
   PASS control_hold_ignored (slice sample, mutant 96 (caught), with the queued collapse's hold ignored too): differs, expected differs; bench fails collapse_release random:15 (first: BENCH FAIL 7202000 edge 6477: link_inv: page 80086c2a peer 6 offered while link_rsp0 still holds 0000000080086c2a11a30603, offered before the write); ...
   PASS control_no_op (a comment added, no logic changed): same, expected same; bench passes; every slice output equal at every edge of 28 runs
   PASS gate_clock_inverted (slice sample, mutant 10): same, expected same; bench passes; every slice output equal at every edge of 28 runs
   PASS freeing_stuck (slice sample, mutant 102): same, expected same; bench passes; every slice output equal at every edge of 28 runs
   PASS select_age_stuck (slice sample, mutant 103): same, expected same; bench passes; every slice output equal at every edge of 28 runs
   PASS writer_sharer_match_stuck (top sample, mutant 101): same, expected same; bench passes; every slice output equal at every edge of 28 runs
   mutant-diff: PASS 7 of 7 variants as expected, 60 s

A first version of the script ran in Verilator and gave the same seven
results over the same 28 runs. This shows the four survivors unobservable at
the slices' ports over these runs; it is not a proof. With the RTL's own
checks kept, the age-sweep mutant fails ``bypass_matches_write_back`` in all
twelve runs (184 times in the project's simulator, which goes on and still
finds every output equal; Verilator stops each run there, and that first try
reported the mutant as different, which failed the check). A list that
expects the caught control to be equal, and a change whose text is missing,
also fail it::

   FAIL control_caught (slice sample, mutant 2, caught by the bench): differs, expected same; ...
   FAIL text_missing: rtl/slice_decide.sv: the text to change occurs 0 times, not once: 'no such text'
   mutant-diff: FAIL 0 of 2 variants as expected, 9 s

Rebuild and sign-off
--------------------

``make signoff`` ran in a fresh clone of commit 0aa4695 with an empty build
folder, in 1 h 35 min and at most 20.1 GB. The synthesized netlists, the
final DEFs of the slice, the top and the ECO's edit, the slice's abstract and
its SS and FF views were byte for byte those of run r20 (SHA-256 in its
record)::

   PASS slice_layout (31 s)
   PASS top_layout (238 s)
   PASS own_checks (82 s)
   PASS flat_timing (29 s)
   PASS floorplan (6 s)
   PASS slice_signoff (344 s)
   SIGNOFF PASS rre_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, goals
   PASS top_signoff (2483 s)
   SIGNOFF PASS methone_rre: 32 passed; not applicable: frozen, antenna
   PASS ir_split (0 s)
   PASS eco_epoch_reload (133 s)
   PASS eco_epoch_reload_checks (137 s)
   PASS eco_epoch_reload_signoff (2191 s)
   SIGNOFF PASS methone_rre_epoch_reload: 33 passed; not applicable: antenna
   11 passed, 0 failed

The record check found every figure of run r17 again (18 of 18 at the slice,
19 of 19 at the top and at the ECO's edit), and the fault check caught every
planted fault (3 of 3, 9 of 9 and 1 of 1). Setup at SS and hold at FF were
+33.2 and +8.6 ps at the slice and +7.8 and +5.8 ps at the top; flat timing
gave +3.81 ps at SS and +7.33 ps at FF, and the IR split 0.923% on VDD,
0.934% on VSS and 0.376% on VDD_SENSOR. The mutation samples left the same
survivors, three in the slice's (all: 29 of 30 caught, 1 proved
equivalent; control: 18 of 20) and one in the top's (control: 19 of 20, 1
proved equivalent).

``.ci/run`` from a fresh clone with an empty HOME and an environment holding
only ``PATH`` passed at commit 1f7cb6b (12 passed, 0 failed, in 480 s) and at
commit 8092714 (12 passed, 0 failed, in 445 s).
