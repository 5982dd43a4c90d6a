Run 11: release bars
====================

``make signoff SIGNOFF_ARGS=--release`` ran on a fresh clone of the release 1.0 commit ee96e4c with an empty ``build/``. The flow rebuilt the repaired layout of run 10 byte for byte (the same ``eco.def`` digest), and the sign-off run applied the release bars, under which nothing may be open. The whole make took 56 minutes, of which the sign-off run took 46. Lines from the report::

   PASS  slack        69 of 69 items passed, 1990 s
   PASS  clocks       30 of 30 items passed, 2356 s
   PASS  mutants      2 of 2 items passed, 2732 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS panpipe_acq: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The report marks the run as a release. Its figures are those of run 10, and the record check found them within 2% of ``runs/signoff.csv``. The project's own checks passed again on the same layout (scan 8 of 8 chains, unknown outputs 92 of 92 on the RTL and the final netlist, switchover 965 passed and 0 failed on both, equivalence of the final netlist, and the clock report at ss, tt and ff), and ``make handoff-check`` passed on the views built from it. The hand-off manifest names commit ee96e4c with no local change, and the sign-off report as having passed this layout and these constraints.

``lock`` was not applicable in the clone, which has no copy of the locked limits beside it. In the working checkout ``signoff lock`` compares the copies, and CI's lock check passes.
