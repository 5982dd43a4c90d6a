Run 24: release 1.5 with the release bars
=========================================

``make signoff SIGNOFF_ARGS=--release SIGNOFF_JOBS=6`` ran on a fresh clone of 7aaf6cf with an empty ``build/``. 7aaf6cf is a7f9733 with run 23's recorded figures in ``runs/signoff.csv``, which the release bars compare with, and with the make targets of the faster grade's power breakdown and the mode 3 power. The make synthesized and laid out the block again, and the repaired DEF came out with the SHA-256 ``dbe86531e4d6031a...``, the same as in run 23. It then ran the three configurations with the release bars, two at a time on six threads each, and every check after them. The standby and 75 MHz runs ended 36 and 41 minutes after the make began, and the faster grade's 41 minutes after it started. A CI rehearsal ran beside the first two runs and part of the third.

Lines from the 75 MHz configuration::

   PASS  slack        69 of 69 items passed, 563 s
   PASS  clocks       30 of 30 items passed, 1208 s
   PASS  gatesim      20 of 20 items passed, 1546 s
   PASS  power        6 of 6 items passed, 1623 s
   PASS  drc          3 of 3 items passed, 1852 s
   PASS  mutants      2 of 2 items passed, 2021 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       4 of 4 items passed, 142 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS panpipe_acq: 30 passed; not applicable: lock, frozen, rebuilt, levels

from the standby configuration::

   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS panpipe_acq_standby: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

and from the faster grade's::

   PASS  bench        16 of 16 items passed, 408 s
           note: the runs took 61 s in all; over 40 s makes gatesim and mutants slow
   PASS  slack        69 of 69 items passed, 977 s
   PASS  clocks       30 of 30 items passed, 1511 s
   PASS  drc          3 of 3 items passed, 1785 s
   PASS  gatesim      20 of 20 items passed, 1897 s
   PASS  mutants      2 of 2 items passed, 2310 s
   PASS  power        6 of 6 items passed, 2352 s
   PASS  ir           2 of 2 items passed, 2422 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS panpipe_acq_fast: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Every recorded figure of each configuration lay within 2% of run 23's. The faster grade's bench took 61 s for the set, against 43 s in run 23, with the CI rehearsal's bench and mutants beside it.

Every check after the runs passed on the same build: the own checks at both periods (scan 8 of 8, unknown outputs 92 of 92 and switchover 965 of 965 on the RTL and the final netlist at each period, final equivalence, clock report at three corners), the standby, acquisition and faster grade's power breakdowns (6.484, 104.355 and 133.123 mW, as in run 23), the hand-off check and the budgets at both grades, the routed test top (139 s), the unit testbenches (36 runs), the gating check and the mode 3 power at both grades (103.930 and 132.712 mW, as in run 23).

The lock check is not applicable in a clone, and passes in the working checkout (CI). Nothing stands in ``signoff/pending``.
