Run 13: release 1.1 with the release bars
=========================================

``make signoff SIGNOFF_ARGS=--release`` ran on a second fresh clone of f9e547a with an empty ``build/``, beside run 12 on the same machine. It rebuilt the same repaired layout (``eco.def`` digest 1f90f3d4), and the sign-off run applied the release bars, under which nothing may be open. The whole make took 65 minutes. Lines from the report::

   PASS  slack        69 of 69 items passed, 1838 s
   PASS  clocks       30 of 30 items passed, 2365 s
   PASS  mutants      2 of 2 items passed, 3004 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS panpipe_acq: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The report marks the run as a release, and the record check found its figures within 2% of ``runs/signoff.csv``. The project's own checks, the hand-off check, the budgets and the test top passed with the figures of run 12. The hand-off manifest names commit f9e547a with no local change, and the sign-off report as having passed this layout and these constraints.

``lock`` was not applicable in the clone, which has no copy of the locked limits beside it, as in runs 10 to 12.
