Run 27: release 1.6 with the release bars
=========================================

``signoff run CONFIG --release -j J -D layout=build/flow/eco --out build/signoff_release/NAME`` ran for each of the three configurations in run 26's clone of c25af91, on run 26's repaired layout (DEF SHA-256 ``6bda2804f74d2383...``), each into a folder of its own, so that run 26's folders stayed as the hand-off and the power breakdowns read them. The 75 MHz configuration ran on seven threads beside the end of run 26's faster grade and its checks after the runs; the standby configuration on five threads and the faster grade's on seven then joined it. ``runs/signoff.csv`` at c25af91 holds run 25's recorded figures, which run 26 reproduced unchanged, and the record check compares with them.

Lines from the 75 MHz configuration::

   PASS  bench        16 of 16 items passed, 583 s
           note: the runs took 76 s in all; over 40 s makes gatesim and mutants slow
   PASS  gatesim      20 of 20 items passed, 2281 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       4 of 4 items passed, 224 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS panpipe_acq: 30 passed; not applicable: lock, frozen, rebuilt, levels

from the standby configuration::

   PASS  bench        16 of 16 items passed, 1043 s
           note: the runs took 79 s in all; over 40 s makes gatesim and mutants slow
   PASS  gatesim      20 of 20 items passed, 3416 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS panpipe_acq_standby: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

and from the faster grade's::

   PASS  bench        16 of 16 items passed, 1019 s
           note: the runs took 107 s in all; over 40 s makes gatesim and mutants slow
   PASS  slack        69 of 69 items passed, 1783 s
   PASS  gatesim      20 of 20 items passed, 2626 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS panpipe_acq_fast: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The three runs took 67, 70 and 64 minutes. Every recorded figure of each configuration lay within the record check's 2% of the committed ones. The bench's sign-off set took 76 s, 79 s and 107 s, each with one or two other configurations' runs beside it; the faster grade's 107 s came with the standby run and run 26's mode 3 power beside it.

Not checked
-----------

The lock check is not applicable in a clone, and passes in the working checkout at c25af91. The runs read run 26's layout and did not rebuild it. The bench's time was measured only with other runs beside it.
