Whole sign-off at 4d556c4
=========================

The registers run gained two checks from the seed-1 mutant review (both FIFO overflow bits, and table writes straight
after a flush ends), so the whole sign-off ran again in the working checkout at 4d556c4 with ``make signoff
SIGNOFF_CPUS=8``. The RTL and the flow's inputs were those of e31e7ac, and every layout step was up to date by its
stamp, so the run judged the same layout. The verdict lines are in ``signoff_4d556c4.txt``::

  PASS  coverage     3 of 3 items passed, 916 s
  PASS  mutants      2 of 2 items passed, 1692 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS fde_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Branch coverage rose from 98.8% to 99.0%; lines stay at 99.5% and the default mutant draw at 86.7% and 70.0%. Every
recorded figure is within 2% of the e31e7ac record (all are equal), and every own check passed.

CI on a fresh clone of 4d556c4 with an empty HOME gave 15 passed, 0 failed, in 1,367 s of steps.
