Whole sign-off from a clean checkout at 0748d32
===============================================

``make signoff FLOW_CPUS=8-11 SIGNOFF_CPUS=6`` on a fresh clone of commit 0748d32, with an empty build folder. The
flow ran from synthesis to GDS in about 5.5 minutes and the sign-off command took 35 minutes, beside a CI run on the
other cores. The verdict lines are in ``release_0748d32.txt``::

  PASS  rtl          7 of 7 items passed, 1337 s
        note: not a full proof: 924 of 35503 compare points rest on 20000 random cycles
  PASS  mutants      2 of 2 items passed, 2115 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS fde_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Here ``record`` compared the run with the figures written at e31e7ac and found all 19 within 2%; every figure came
out equal, so the flow repeats exactly from committed files at four threads. All own checks passed: cells (SLVT
12.9%, utilization 56.0%), floorplan, scan shift, X check, clocks at SS and FF, lanes at SS and FF.

CI on a fresh clone of 86577c6 with an empty HOME gave 15 passed, 0 failed, in 1,336 s of steps. The same CI on
0748d32 had failed its netlist-checks step, because ``tools/sim.mk`` used on its own lacked the stamp rules; 86577c6
fixes that.
