Run 26: release 1.6 signed off
==============================

``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=7 RECORD_RUN="run 26"`` ran on a fresh clone of c25af91 with an empty ``build/``. c25af91 holds release 1.6's RTL and flow unchanged, with the locked testbench whose wait for ``clk_dem`` edges returns no delay for a count below 1 (d42d7f8), the four gate-level ``resets`` rows taken out of ``tb/pending``, and the delay stand-in ``tests/bench_delay`` taken out (c25af91). The make synthesized the RTL and laid out the block again, and the repaired DEF came out with the SHA-256 ``6bda2804f74d2383...``, the same as in run 25. It then ran the 75 MHz and standby configurations side by side on seven threads each, the project's own checks after the first, the standby power breakdown after the second, the faster grade's configuration and its power breakdown, and then the hand-off of both grades with its check, budgets and test top, the unit testbenches, the gating check, the acquisition power breakdown and the mode 3 power. The make took 204 minutes and ended with no failure.

The configurations
------------------

Each configuration ended in SIGNOFF PASS, with every gate-level run of the testbench passing, the ``resets`` runs among them::

   PASS  gatesim      20 of 20 items passed, 2230 s
   SIGNOFF PASS panpipe_acq: 29 passed; not applicable: lock, frozen, rebuilt, levels, record
   SIGNOFF PASS panpipe_acq_standby: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   PASS  gatesim      20 of 20 items passed, 2029 s
   SIGNOFF PASS panpipe_acq_fast: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The lock check is not applicable in a clone, and ``signoff lock`` passes in the working checkout at c25af91 (41 locked files, no pending row off the locked list). The record check is not applicable without ``--release``. ``--record`` rewrote ``runs/signoff.csv`` with every figure equal to the committed one, so the file did not change: the slack of every mode and corner, the power, the cell counts, the areas, the wire length and the bench's figures of all three configurations are run 25's. The mutants check caught 29 of 30 in each configuration, and 19 of 20 in control logic, with the same two survivors as in run 25: the hold counter's bit 6 inverted, which ``switch_controller_tb`` kills, and ``start_notify`` stuck at 1, which ``make equivalence-notify`` proves equivalent at the ports.

The bench check's sign-off set of runs took 91 s in the 75 MHz configuration and 93 s in the standby one, whose bench checks ran at the same time, each beside the other configuration's checks on seven threads, with a load average of about 13 on the machine's 15 cores. The faster grade's took 79 s, with the 75 MHz configuration's own checks and the standby power breakdown beside it. All three miss the 40 s, as in run 25 (79, 81 and 71 s). No bench check ran on an unloaded machine.

Own checks, hand-off and power
------------------------------

The own checks passed with the figures of run 25: scan (8 of 8 chains, the 58 unused spare flip-flops left out), unknown outputs (92 of 92) and switchover (1,027 of 1,027) on the RTL and the final netlist at 13.333 ns and at 10.254 ns, the equivalence job on the final netlist, and the clock report at three corners (at ss, insertion 3.107 to 3.350 ns from ``clk_pll`` and 3.145 to 3.388 ns from ``clk_ref``, skew 0.231 ns, crossing 0.153 ns). Coverage was 97.4% of lines and 96.3% of branches. The hand-off manifest now marks the layout as signed off, and the hand-off check passed at both grades::

   handoff check: PASS files as the manifest lists them: 24 files, commit c25af91f7792, signed off True

``make handoff-budget`` gave run 25's windows and bounds: ``clk_cfg`` against ``clk_pll`` at the pins within -0.51 to +0.44 ns at ss and -0.10 to +0.29 ns at ff at both grades, ``dem_slow_ack`` within 12.61 ns and ``core_rst_n`` within 10.17 ns at 75 MHz. The test top was laid out and timed again with run 25's results::

   test top:   layout: {"straps_joined": 274, "overflow": [0], "router_violations": 0, "antenna_nets": 0, "open_nets": 0}
   test top: PASS in 261 s

The unit testbenches passed 41 of 41 runs in eight testbenches, and the gating check passed 82 of 82 items on the activity of the 75 MHz and standby runs. The power breakdowns gave 104.532 mW at 75 MHz, 133.398 mW at the faster grade and 6.307 mW in standby, as in run 25, and the mode 3 power 104.079 mW at 75 MHz and 132.961 mW at the faster grade, 0.453 and 0.437 mW below the workload, as in run 25.

Not checked
-----------

The lock check is not applicable in a clone. The stages of a metal-only change were not run, because no change is named. No DRC or LVS of the test top was run. The bench's time was measured only with other runs beside it.
