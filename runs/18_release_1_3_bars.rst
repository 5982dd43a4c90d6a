Run 18: release 1.3 with the release bars
=========================================

``signoff run --release`` ran with both configurations side by side on a clone of 734b372, on the layout that ``make signoff`` had built in run 17, each on four threads: ``signoff/panpipe_acq.toml`` in 101 minutes and ``signoff/panpipe_acq_standby.toml`` in 88 minutes. 734b372 is 2085d4b with run 17's recorded figures in ``runs/signoff.csv``, which the release bars compare with, and the project's own pending row for the insertion aim, which the bars left alone.

Lines from the block's configuration::

   PASS  slack        69 of 69 items passed, 2052 s
   PASS  bench        16 of 16 items passed, 3587 s
           note: the runs took 65 s in all; over 40 s makes gatesim and mutants slow
   PASS  clocks       30 of 30 items passed, 3835 s
   PASS  drc          3 of 3 items passed, 4637 s
   PASS  power        6 of 6 items passed, 4834 s
   PASS  gatesim      20 of 20 items passed, 4865 s
   PASS  lvs          10 of 10 items passed, 4891 s
   PASS  mutants      2 of 2 items passed, 5640 s
   PASS  faults       4 of 4 items passed, 216 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS panpipe_acq: 30 passed; not applicable: lock, frozen, rebuilt, levels

Lines from the standby configuration::

   PASS  bench        16 of 16 items passed, 2050 s
           note: the runs took 65 s in all; over 40 s makes gatesim and mutants slow
   PASS  power        6 of 6 items passed, 3318 s
   PASS  ir           2 of 2 items passed, 3535 s
   PASS  mutants      2 of 2 items passed, 5063 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS panpipe_acq_standby: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

``record`` found every figure of both configurations within its tolerance of run 17's. ``lock`` is not applicable in a clone, which has no locked copy beside it; in the working checkout it passes 2 of 2 for each configuration. The bench check's set took 65 s in each run, over 40 s, as in run 17. The mutant draw left the notify survivor in control logic, which ``make equivalence-notify`` proves equivalent at the register port's ports.
