Run 19: release 1.4, standby power recovery
===========================================

``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=6`` ran on a fresh clone of 4f543f1 with an empty ``build/``. It synthesized the RTL with the SRAM and FIFO storage clock gates, laid out the block on the outline of the RTL freeze with its spare cells, repaired it, and signed off the one layout with the block's configuration and with the standby configuration side by side, each followed by the project's own checks and breakdowns. The whole make took 92 minutes, with six threads for each sign-off run. Three earlier makes on fresh clones were stopped: two in their layout stages, when the gating check and a fix of the power breakdown landed, and one of 426df41 in its sign-off runs, which is recorded below with what it found. The repaired DEF has the SHA-256 ``6151fbc1ce76f9f0...`` in this build and in the clone of 426df41 before it, since the flow's inputs did not change between them.

How the layout came to be
-------------------------

**The clock tree stage.** Each SRAM's ``clk0`` is now driven by its own gate, and the stage had taken every ``clk0`` off the tree and given it a leaf inverter copied from its address registers' leaf. Three arrangements of the gates were tried on the first netlist with gates, each read at the tree stage with parasitics estimated from the placement (derated insertion from ``clk_pll``, skew without derates):

.. list-table::
   :header-rows: 1

   * - Arrangement
     - Sinks (ns)
     - Skew (ns)
     - What limited it
   * - 1. the gates taken off the tree, then each hung on the nearest ungated tree net with the registers' polarity
     - 2.898 to 3.755
     - 0.816
     - P1's gate and both history gates hung on one net of the fourth level, with wires up to the east column, and P1's request registers below it came last
   * - 2. the tree built to the gates at their ``clk0`` pins, and each gate then moved up two inverters of its own branch
     - 3.098 to 3.485
     - 0.369
     - the two history gates, the only ungated sinks in the east column, drew the ungated tree out and made it 0.19 ns later than the gated trees; the moved gates of P0 to P3 and C came up to 0.25 ns early
   * - 3. as 2, with the history gates on a branch of their own from the root net balanced to their address registers, and a delay cell in front of any moved gate whose ``clk0`` came more than 0.1 ns early
     - 3.039 to 3.354
     - 0.299
     - as release 1.3, the frequency search's gated tree and the spare branch (kept)

Release 1.3's tree stage had given 3.106 to 3.351 ns with a skew of 0.233 ns. On the netlist of this run, with each FIFO word a register of its own, the stage gave 3.122 to 3.311 ns and a skew of 0.180 ns.

**The spare step.** The first netlist with gates placed TMCC decoder registers up to 60 um further west than release 1.3, where no ``clk_core`` register inside the spare region (1.35 mm around the switch) lies within the 300 um reach, and the step stopped. Such a register now takes its cluster at the site just inside the region's edge nearest it. This run has 34 clusters and 540 spare cells, 32 clusters with flip-flops and 64 spare flip-flops (release 1.3: 35, 552, 31 and 62).

**The first whole run.** A whole sign-off run of both configurations on the working tree's layout of 32b5c93 (the first netlist with gates) passed everything but three checks: ``drc`` and ``lvs``, since that build had no GDS (only the DEF had been made), and ``rtl``, whose RTL reader left the FIFO storage array as a memory cell, because the array was written on 16 gated clocks. Its power figures were 6.276 mW in standby and 104.52 mW in acquisition, and the gating check passed 82 of 82 items on its activity. Each FIFO word became a register of its own (4366d14), and the RTL reader then gave flip-flops only.

**The second make.** A make of 426df41 on a fresh clone stopped in ``crossings`` in both configurations: the FIFO words' qualified crossing still named the storage array, so 464 crossings from the new registers were unlisted. The entry now names ``g_word[*].stored`` (4f543f1), and ``crossings`` passed 19 of 19 on that clone's layout before this run began.

The configurations
------------------

Both configurations take the locked limits of this release, which name the power windows and carry the power goals, and the locked testbench of release 1.3. Lines from the two reports::

   PASS  bench        16 of 16 items passed, 635 s
           note: the runs took 74 s in all; over 40 s makes gatesim and mutants slow
   PASS  slack        69 of 69 items passed, 790 s
   PASS  clocks       30 of 30 items passed, 2228 s
   PASS  power        6 of 6 items passed, 2337 s
           note: activity is counted from 278983 to 1.28698e+06 ns of the run's 1.32226e+06
   PASS  power        6 of 6 items passed, 3076 s
           note: activity is counted from 0 to 2.63058e+07 ns of the run's 3.92304e+07
   PASS  gatesim      20 of 20 items passed, 2718 s
   PASS  mutants      2 of 2 items passed, 3369 s
           note: survivor 111 (control): rtl/axi_slave.sv:309: u_register_port.u_axi_slave.start_notify stuck at 1 in 'end else if (start_notify) begin', in the logic of u_register_port.u_axi_slave.request_write
   PASS  drc          3 of 3 items passed, 3948 s
   PASS  faults       4 of 4 items passed, 166 s
   SIGNOFF PASS panpipe_acq_standby: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS panpipe_acq: 29 passed; not applicable: lock, frozen, rebuilt, levels, record

The power goals of the two limits files passed: 104.216 mW against 114.0 mW in acquisition and 6.189 mW against 7.5 mW in standby. Coverage was 97.4% of lines and 96.2% of branches, the mutants 100% and 95% in control logic with the notify survivor that ``make equivalence-notify`` proves equivalent at the ports, and each planted fault of the alarm-seen flag failed the workload run. The bench check took 74 s and 80 s for the set in the two configurations, with the other run beside it, against 40 s.

The own checks passed: scan (8 of 8 chains, the 64 unused spare flip-flops left out), unknown outputs (92 of 92) and switchover (965 of 965) on the RTL and the final netlist, the equivalence job on the final netlist, and the clock report at three corners. At ss::

   acquisition: insertion from clk_pll to 12838 sinks (7 SRAM clk0 among them), 3.075 to 3.315 ns (latest u_frequency_search.g_candidate[10].u_candidate.u_pilot_im.low[4]$_DFFE_PP_/CLK), limit 3.5 ns: within
   acquisition: from clk_pll, pin to leg gate 0.525 ns, switch 0.733 ns, root to sink 2.057 ns, insertion 3.315 ns
   acquisition: 64 spare flip-flops among the sinks, 3.090 to 3.187 ns
   acquisition: without derates, insertion 2.928 to 3.157 ns and skew 0.229 ns (u_bin_store.u_previous1.u_macro/clk0 to u_frequency_search.g_candidate[10].u_candidate.u_pilot_im.low[4]$_DFFE_PP_/CLK), limit 0.6 ns: within
   acquisition: clk_dem mean arrival 2.414 ns over 564 flip-flops, without derates, ss_100C_1v60
   acquisition: clk_dem port registers 32, offsets -0.057 to -0.019 ns (worst u_sample_fifo.input_valid$_DFF_P_/CLK), limit 0.5 ns: within
   monitor: insertion from clk_ref to 12838 sinks (7 SRAM clk0 among them), 3.104 to 3.345 ns (latest u_frequency_search.g_candidate[10].u_candidate.u_pilot_im.low[4]$_DFFE_PP_/CLK), limit 3.5 ns: within

Each SRAM's ``clk0`` is driven by its own gate, at ss with derates:

.. list-table::
   :header-rows: 1

   * - SRAM
     - ``clk0`` (ns)
     - Address registers (ns)
     - Capture registers (ns)
   * - H0
     - 3.166
     - 3.097 to 3.141
     - 3.112 to 3.137
   * - H1
     - 3.167
     - 3.097 to 3.145
     - 3.108 to 3.136
   * - P0
     - 3.197
     - 3.109 to 3.112
     - 3.109 to 3.116
   * - P1
     - 3.075
     - 3.082 to 3.109
     - 3.103 to 3.112
   * - P2
     - 3.142
     - 3.127 to 3.142
     - 3.142 to 3.156
   * - P3
     - 3.141
     - 3.126 to 3.150
     - 3.129 to 3.143
   * - C
     - 3.171
     - 3.143 to 3.155
     - 3.157 to 3.171

The 16 bin FIFO word gates clock 27 registers each, at 2.52 to 2.57 ns at ss, and the 16 sample FIFO word gates 2 each, at 2.52 to 2.54 ns, since synthesis keeps only the bits that the core reads. The ungated ``clk_dem`` port registers arrive 0.02 to 0.06 ns ahead of the mean.

The gating check (``make gating``) read the activity of both power checks, 185,069 pins in each, and measured 43 clock gates. It passed 82 of 82 items::

   gating: pass acquisition SRAM H0: passes 0.28414 of edges, selected on 0.28412, guard search clocked on 0.99997
   gating: pass acquisition SRAM P0: passes 0.43339 of edges, selected on 0.43337
   gating: pass acquisition SRAM P1: passes 0.00000 of edges, selected on 0.00000
   gating: pass acquisition SRAM C: passes 0.10633 of edges, selected on 0.10633
   gating: pass acquisition u_bin_fifo words: words pass 0.99982 of edges together, the write pointer stores on 0.99982
   gating: pass standby SRAM P0: passes 0.16931 of edges, selected on 0.16933
   gating: pass standby SRAM C: passes 0.04154 of edges, selected on 0.04154
   gating: pass standby u_bin_fifo words: words pass 0.12500 of edges together, the write pointer stores on 0.12501
   82 passed, 0 failed
   gating: PASS

It failed, as it should, on release 1.3's runs, which lack the gates, and on a repeat of the standby activity with P1's gate enable tied high (``tests/gating/tie_gate.py``, made on the first layout with gates).

**The hand-off.** The views were built from the repaired layout and the test top routed and timed clean, but the hand-off check failed 16 items within the make: the sign-off helper chose a spare flip-flop's clock pin, ``spare_c18_flop1/CLK``, as the reference of the output budgets, the hand-off SDC writes that plain name without braces, and the check's reader of the SDC took a reference pin out of the models' constraints only when braced, so each model session stopped on a pin that the model does not have. The reader now takes both forms (f97dc89), and ``make handoff-check`` on the same build then passed. The manifest names c0593b0, since the clone had been moved to the record commit before the hand-off stage; the flow's inputs are those of 4f543f1::

   handoff check: PASS keep-out open in the abstract: no blockage or pin on any of 8 layers
   handoff check: PASS keep-out open in the layout: no shape on any of 51 layers
   handoff check:   acquisition ss_100C_1v60: model against flat -68.8 to +5.6 ps over 562 port checks (+276.2 ps without the top's derate), insertion +3.2 ps at clk_cfg min
   handoff check:   acquisition ff_n40C_1v95: model against flat -68.4 to +2.1 ps over 562 port checks (+99.6 ps without the top's derate), insertion +0.3 ps at clk_ref min
   handoff check: PASS
   test top:   mode        corner        model setup/hold (ns)  flat setup/hold (ns)  model-flat (ps)  pin skew (ns)
   test top:   acquisition ss_100C_1v60  +7.691 / +0.667        +1.263 / +0.403        -69.1 to +10.2    +0.114
   test top:   acquisition ff_n40C_1v95  +9.030 / +0.184        +4.949 / +0.110        -68.3 to  +1.9    -0.018
   test top:   monitor     ss_100C_1v60  +9.045 / +0.667        +6.043 / +0.490        -69.1 to +10.2         -
   test top:   monitor     ff_n40C_1v95  +9.543 / +0.184        +7.055 / +0.139        -68.3 to  +2.0         -
   test top:   layout: {"straps_joined": 274, "overflow": [0], "router_violations": 0, "antenna_nets": 0, "open_nets": 0}
   test top: PASS in 273 s

``make handoff-budget`` gave the window for ``clk_cfg`` against ``clk_pll`` at the pins as -0.53 to +0.55 ns at ss (crossing skew) and -0.15 to +0.30 ns at ff (hold in each direction), and bounds of 10.64 ns on ``dem_slow_ack`` and 9.72 ns on ``core_rst_n``, which the integration notes now give.

Power
-----

``make standby-power`` and ``make acquisition-power`` (``tests/records/standby_power.py``) broke each figure down from its run's instance table and compared every row with run 17's, which ``tests/records/run17_power.tsv`` holds from power runs of release 1.3's commit (the same repaired DEF as run 17, equal to run 17's figures to every digit).

**Standby**, 1.008 ms in ``monitor`` from ``standby_from_ns`` to ``standby_to_ns``, at tt, by class, leakage apart:

.. list-table::
   :header-rows: 1

   * - Class
     - Run 19 (mW)
     - Run 17 (mW)
     - Difference (mW)
   * - clock tree
     - 1.782
     - 2.081
     - -0.299
   * - spare cells' clock branch
     - 0.276
     - 0.313
     - -0.038
   * - clock switch, search unit gates and test clock muxes
     - 0.048
     - 0.030
     - +0.019
   * - SRAM clock gates
     - 0.005
     - 0
     - +0.005
   * - FIFO storage gates
     - 0.059
     - 0
     - +0.059
   * - registers
     - 3.464
     - 4.950
     - -1.486
   * - logic
     - 0.287
     - 0.285
     - +0.003
   * - SRAMs P0 and C (P1 to P3, H0 and H1 draw nothing)
     - 0.141
     - 3.316
     - -3.174
   * - leakage of every class
     - 0.125
     - 0.125
     - 0
   * - total
     - 6.189
     - 11.099
     - -4.910

By unit, the bin store fell from 3.589 to 1.062 mW, the bin FIFO from 1.726 to 0.355 mW, the class table from 1.557 to 0.932 mW, the clock tree from 2.081 to 1.782 mW and the sample FIFO from 0.269 to 0.193 mW. The TMCC decoder (0.744 mW) and the register port (0.440 mW) are unchanged. The clock cells at the rate of ``clk_dem`` fell from 0.710 to 0.377 mW, because the tree's cells below the word gates now stop between writes. The leakage with the same activity is 0.125 mW at tt, 0.494 mW at ss and 0.126 mW at ff (run 17: 0.125, 0.494 and 0.125 mW).

Each SRAM's accesses in the window beside the edges at its ``clk0``:

.. list-table::
   :header-rows: 1

   * - SRAM
     - Select asserted
     - Accesses (M/s)
     - Edges at ``clk0`` (M/s)
     - Liberty (mW)
     - Run 17 (mW)
   * - H0, H1
     - 0%
     - 0
     - 0
     - 0.018 each (leakage)
     - 0.018 each
   * - P0
     - 16.93%
     - 4.0638
     - 4.0635
     - 0.131
     - 0.681
   * - P1, P2, P3
     - 0%
     - 0
     - 0
     - 0.018 each (leakage)
     - 0.681 each
   * - C
     - 4.15%
     - 0.9970
     - 0.9970
     - 0.046
     - 0.681
   * - all
     -
     - 5.0608
     - 5.0605
     - 0.266
     - 3.440

**Acquisition**, the workload run from 0 to ``acquisition_to_ns`` (26.3 ms) at 75 MHz, at tt, by class, leakage apart. The limits add a fixed 5 mW for each SRAM, 35.0 mW in both runs, which the table leaves out:

.. list-table::
   :header-rows: 1

   * - Class
     - Run 19 (mW)
     - Run 17 (mW)
     - Difference (mW)
   * - clock tree
     - 16.186
     - 16.098
     - +0.088
   * - spare cells' clock branch
     - 0.861
     - 0.979
     - -0.118
   * - clock switch, search unit gates and test clock muxes
     - 0.136
     - 0.115
     - +0.021
   * - SRAM clock gates
     - 0.022
     - 0
     - +0.022
   * - FIFO storage gates
     - 0.069
     - 0
     - +0.069
   * - registers
     - 45.655
     - 47.159
     - -1.504
   * - logic
     - 3.834
     - 3.800
     - +0.033
   * - SRAMs by their Liberty
     - 2.330
     - 14.524
     - -12.194
   * - leakage of every class
     - 0.125
     - 0.125
     - 0
   * - total with the 35.0 mW allowance
     - 104.216
     - 117.801
     - -13.585

Each SRAM's accesses in the window beside the edges at its ``clk0``: H0 and H1 21.309 M/s each (28.41% of edges) against 21.310 M/s, P0 32.503 M/s (43.34%) against 32.504 M/s, C 7.974 M/s (10.63%) against 7.975 M/s, and P1 to P3 none against none. The Liberty's power of the seven fell from 14.649 to 2.453 mW, leakage included. By unit, the bin store fell by 7.341 mW, the guard search by 2.938 mW, the class table by 1.790 mW and the bin FIFO by 1.436 mW. The leakage with the same activity is 0.125 mW at tt, 0.495 mW at ss and 0.126 mW at ff.

Three classes besides the SRAMs rose. The clock tree rose by 0.088 mW with the history SRAMs' branch, its delay cell, and the five delay cells in front of the moved SRAM gates, all at 75 MHz, less the tree below the word gates, which stops between writes. The clock switch, search unit gates and test clock muxes rose by 0.021 mW, most of it the ``clk_dem`` test mux (+0.013 mW), which now drives a tree built through the word gates. Logic rose by 0.033 mW with the gates' enable terms and the new placement. The new gates themselves draw 0.091 mW.

**Each change's predicted saving beside its measured one**, from the specification's table:

.. list-table::
   :header-rows: 1

   * - Change
     - Standby, predicted
     - Standby, measured
     - Acquisition, predicted
     - Acquisition, measured
   * - SRAM gates
     - 3.17 mW
     - 3.17 mW (SRAMs -3.174, gates +0.005)
     - 12.20 mW
     - 12.17 mW (SRAMs -12.194, gates +0.022)
   * - Bin FIFO word gates
     - about 1.2 mW
     - 1.37 mW (unit, gates included)
     - about 1.3 mW
     - 1.44 mW (unit, gates included)
   * - Sample FIFO word gates
     - little or nothing
     - 0.08 mW
     - little or nothing
     - 0.08 mW
   * - ``clk_dem`` tree below the word gates
     - not predicted
     - 0.33 mW (clock cells at ``clk_dem``'s rate)
     - not predicted
     - 0.33 mW
   * - Total
     - about 6.7 mW left
     - 6.19 mW
     - about 104 mW
     - 104.2 mW

Against run 17
--------------

Slack is in ns. Insertion, skew, crossing and the ``clk_dem`` offsets are the clock report's, at ss, tt and ff.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 17, release 1.3 (2085d4b)
     - Run 19, release 1.4 (4f543f1)
   * - Cells at synthesis
     - 36,153
     - 35,918
   * - Cells placed, fill, decap and tap aside
     - 46,308, of which 552 spare cells
     - 46,212, of which 540 spare cells
   * - Utilization, final
     - 47.8%
     - 47.8%
   * - Setup, acquisition / monitor / shift at ss
     - +1.232 / +3.279 / +9.761
     - +1.263 / +4.226 / +9.443
   * - Hold at ff, acquisition / shift (monitor)
     - +0.098 / +0.101 (+0.105)
     - +0.107 / +0.099 (+0.107)
   * - ``clk_core`` insertion, latest from ``clk_pll`` at ss
     - 3.384 ns
     - 3.315 ns
   * - ``clk_core`` insertion, latest from ``clk_ref``
     - 3.420 / 1.913 / 1.299 ns
     - 3.345 / 1.867 / 1.274 ns
   * - ``clk_core`` skew
     - 0.331 / 0.175 / 0.118 ns
     - 0.229 / 0.143 / 0.110 ns
   * - ``clk_cfg`` against ``clk_core`` at the crossing
     - 0.171 / 0.081 / 0.043 ns
     - 0.065 / 0.084 / 0.071 ns
   * - ``clk_dem`` port registers from its mean arrival
     - not measured
     - -0.057 to -0.019 / -0.017 to +0.005 / -0.010 to +0.008 ns
   * - Clock-pin slew at tt
     - 131.5 ps
     - 132.0 ps
   * - Static IR drop, acquisition / standby
     - 0.38% (6.90 mV) / 0.04% (0.77 mV)
     - 0.30% (5.35 mV) / 0.03% (0.49 mV)
   * - Power at tt, acquisition workload
     - 117.8 mW, clock network 17.2 mW
     - 104.2 mW, clock network 17.3 mW
   * - Power at tt, standby
     - 11.10 mW, leakage 0.125 mW (0.494 mW at ss)
     - 6.19 mW, leakage 0.125 mW (0.494 mW at ss)
   * - Bench check, sign-off set
     - 66 s and 70 s
     - 74 s and 80 s

Setup in acquisition and monitor, hold in acquisition and monitor, the insertion, the skew, the crossing at ss and the static drop improved. The new placement moved ``dem_slow_ack``'s synchronizer, which set the worst setup in run 17, and the worst acquisition path is now inside the frequency search. These figures got worse, each for a cause that the reports name:

- Setup in shift fell by 318 ps, to +9.443 ns. The worst is the recovery of ``core_rst_n`` into the ``clk_pll`` leg's state synchronizer under its 13.333 ns bound: 4.20 ns through twelve buffers that the placement and slew repairs put on the way from the south pin to the clock switch's reset mux. The same path sets the hand-off's bound on ``core_rst_n``, now 9.72 ns (10.81 ns in run 17).
- Hold in shift fell by 2 ps, to +0.099 ns at ff, from ``axi_wdata[15]`` into the register port's write data register. The repair's hold margin is 0.10 ns.
- The crossing of ``clk_cfg`` rose by 3 ps at tt and 28 ps at ff, to 0.084 and 0.071 ns. The tree stage balances the crossing at ss with two delay cells ahead of the ``clk_cfg`` tree (one in run 17), whose delay scales less than the tree's at the faster corners. The window of the integration notes moved from -0.61 to +0.42 ns to -0.53 to +0.55 ns at ss and from -0.15 to +0.18 ns to -0.15 to +0.30 ns at ff.
- The clock-pin slew at tt rose by 0.5 ps, to 132.0 ps against 150 ps.
- The bench check took 8 and 10 s longer for the same set: the two sign-off runs had six threads each, and the first part of a CI rehearsal ran beside them.
- The clock network in acquisition rose by 0.1 mW, with the history branch and the SRAM gates' delay cells at 75 MHz (above).

Not checked
-----------

The lock check is not applicable in a clone, and passes in the working checkout (CI). No DRC or LVS of the test top was run. The standby window holds no TMCC frame sync and no decode (the testbench's notes, The standby window). The stages of a metal-only change were not run, because no change is named. The gating check's bounds for H0 and H1 and its rules for the FIFO words were seen to fail only on hand-made figures. The unit testbenches were run on the RTL by hand, and ``register_port_tb`` fails on a stale reset value of ``SEARCH``, as it did before this release.
