r06 Whole sign-off run of the slice
===================================

``signoff run signoff/rre_slice.toml --record`` on the slice of r04 (twelve
entries, die 105.408 x 90.72 um), at commit 61b86a4.

::

   PASS  bench        15 of 15 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   FAIL  gatesim      0 of 24 items passed
         fail synth/test=workload: fails from seed3, ones: %Error: merge_queue.sv:64:
         Assertion failed in methone_rre_tb.dut.u_release_merge.g_queue[4].u_queue.overflow_check
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF FAIL rre_slice (not signed off): 26 passed; failed: gatesim

An earlier run the same morning had also failed bench, coverage and mutants
(the slice's bench list named the sensor's port stub, so the droop alarm
floated and the sensor code read wrong), structure (the slice's unused
``scan_mode``, now listed with its reason), and drc and lvs (the GDS was
older than a rebuilt final database). Those were fixed before this run.

The gate-level failure came from the start state. From a random or all-ones
start, the reset synchronizers' asynchronous clears only act at the first
clock edge, because the reset was already low at time 0 and no falling edge
ever reached them. The top's RTL assertions (the rest of the design stays RTL
at the slice level) judged the random state at that edge. The bench now
drops both resets at 0.1 ns, before the first clock edge, and
``--only gatesim`` then passed 24 of 24 in 224 s.

The figures of this run are in ``runs/signoff.csv``. Mutant survivors (the
bars were met): a clock gate's clock inverted, bit 2 of the freeing mask in
the older-write match, and the writer-was-sharer bit. The next bench round
targets them.
