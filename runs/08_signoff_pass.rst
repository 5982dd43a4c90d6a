Run 08: sign-off pass
=====================

After run 07 the pending list was cleared, the top-level bench gained the checks that catch two more mutants, and ``make signoff`` ran again on a fresh clone of 27c5761 with an empty ``build/``. The flow rebuilt the same repaired layout as run 07 (its DEF is identical byte for byte), and the whole run took 59 minutes on four threads while CI ran beside it. Lines from the report::

   PASS  drc          3 of 3 items passed, 2156 s
   PASS  slack        69 of 69 items passed, 2032 s
   PASS  clocks       30 of 30 items passed, 2418 s
   PASS  gatesim      18 of 18 items passed, 2467 s
   PASS  mutants      2 of 2 items passed, 3019 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS panpipe_acq: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

``lock`` was not applicable because the clone has no copy of the locked limits beside it. The layout's figures are those of run 07, and the record check found them within 2% of ``runs/signoff.csv``. The bench's figures changed as follows.

.. list-table::
   :header-rows: 1

   * - Item
     - Run 07
     - Run 08
   * - mutants caught, all / control logic
     - 27 of 30 / 19 of 20
     - 29 of 30 / 19 of 20
   * - coverage, lines / branches
     - 97.1% / 95.9%
     - 97.3% / 96.1%
   * - gate-level runs
     - 18 of 18
     - 18 of 18

The project's own checks passed on the same layout: scan shift through all 8 chains, the unknown-output check (92 of 92 on the RTL and the final netlist), the switchover test (965 passed, 0 failed on both, 22 switches each way in 16,564 core cycles on the netlist) and the clock report (insertion 3.05 to 3.37 ns from ``clk_pll`` and 3.14 to 3.46 ns from ``clk_ref``, skew 0.30 ns, crossing 0.30 ns). The surviving mutants are the switch controller's step and the AXI notify flag, with their reasons in the bench notes.
