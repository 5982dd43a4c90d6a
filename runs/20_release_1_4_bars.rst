Run 20: release 1.4 with the release bars
=========================================

``signoff run --release`` ran with both configurations side by side on the clone of run 19, moved to c0593b0, on the layout that ``make signoff`` had built there, each on five threads, with its own output folder: ``signoff/panpipe_acq.toml`` in 67 minutes and ``signoff/panpipe_acq_standby.toml`` in 62 minutes. c0593b0 is 4f543f1 with run 19's recorded figures in ``runs/signoff.csv``, which the release bars compare with, and without ``signoff/pending``, since the insertion aim was met. The hand-off check and a CI rehearsal ran beside it for part of the time.

Lines from the block's configuration::

   PASS  slack        69 of 69 items passed, 926 s
   PASS  bench        16 of 16 items passed, 1584 s
           note: the runs took 72 s in all; over 40 s makes gatesim and mutants slow
   PASS  clocks       30 of 30 items passed, 2342 s
   PASS  lvs          10 of 10 items passed, 2509 s
   PASS  gatesim      20 of 20 items passed, 3190 s
   PASS  drc          3 of 3 items passed, 3211 s
   PASS  power        6 of 6 items passed, 3358 s
   PASS  mutants      2 of 2 items passed, 3827 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       4 of 4 items passed, 180 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS panpipe_acq: 30 passed; not applicable: lock, frozen, rebuilt, levels

Lines from the standby configuration::

   PASS  bench        16 of 16 items passed, 940 s
           note: the runs took 85 s in all; over 40 s makes gatesim and mutants slow
   PASS  power        6 of 6 items passed, 2616 s
   PASS  ir           2 of 2 items passed, 2797 s
   PASS  mutants      2 of 2 items passed, 3600 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS panpipe_acq_standby: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

``record`` found every figure of both configurations within its tolerance of run 19's, and ``goals`` held acquisition power under 114.0 mW and standby power under 7.5 mW. ``lock`` is not applicable in a clone, which has no locked copy beside it; in the working checkout it passes. The bench check's set took 72 s and 85 s, over 40 s, as in run 19. The mutant draw left the notify survivor in control logic, which ``make equivalence-notify`` proves equivalent at the register port's ports.
