Run 17: release 1.3, revision B and standby power
=================================================

``make signoff SIGNOFF_ARGS=--record`` ran on a fresh clone of 2085d4b with an empty ``build/``. It synthesized the folded RTL, laid out the block on the outline of the RTL freeze with its spare cells, repaired it, and signed off the one layout with the block's configuration and with the standby configuration side by side, the first followed by the project's own checks, the hand-off views with their check and the test top, the second by the standby power breakdown. The whole make took 140 minutes, with four threads for each sign-off run. A first make of eb085b1 was stopped in its sign-off runs when the testbench changed, and nothing of it is recorded. The layout is the same in both, since the flow's inputs did not change: the repaired DEF has the SHA-256 ``4a1b425c9703b5e8...`` in both builds and in the trial of the held outline below.

How the layout came to be
-------------------------

The trials below were made in the working tree on the same scripts or their forerunners, each measured with sign-off's extraction of the repaired or routed layout.

**The first layout of the folded RTL.** With the flow of release 1.2 unchanged, the folded RTL laid out on an outline sized from its own area. A whole sign-off run passed every check but ``record``, whose setup slack, +0.984 ns, lay below release 1.2's +1.279 ns by more than the record's tolerance. The clock report put the latest ``clk_core`` sink at 3.537 ns from ``clk_pll`` and 3.549 ns from ``clk_ref`` at ss, over the 3.5 ns limit, with a skew of 0.614 ns. Its new trace of the latest branch showed where the time went:

.. list-table::
   :header-rows: 1

   * - Part of the latest branch, ss
     - From ``clk_pll`` (ns)
     - From ``clk_ref`` (ns)
   * - pin to leg gate
     - 0.532
     - 0.478
   * - switch (leg gate, NOR gate, root inverter)
     - 0.689
     - 0.755
   * - root inverter to the latest sink
     - 2.316
     - 2.316

Below the root inverter the path to the latest sinks, class table and register file registers at about (650 to 690, 780 to 810) um, ran through the ungated tree's root buffer (``clkbuf_16``, 0.37 ns), an inverter of fanout one (0.26 ns), and six levels of ``clkinv_16`` of 0.29 to 0.38 ns each. Wire delay was 5 to 30 ps a level, so the time was in the cells. The tree builder grows a tree below a clock buffer and then adds an inverter of fanout one to keep the polarity, which cost the far west branch three stages, 0.61 ns, before its first fork.

**Attempts on the tree's structure.** Each changed one thing at that cause.

.. list-table::
   :header-rows: 1

   * - Attempt
     - From ``clk_pll`` (ns)
     - From ``clk_ref`` (ns)
     - Skew (ns)
     - Kept
   * - first layout, repaired
     - 3.537
     - 3.549
     - 0.614
     -
   * - 1. wires: the 115 upper ``clk_core`` nets at twice the width and three times the spacing on met3 and met4, routed
     - 3.654
     - 3.690
     - 0.717
     - no
   * - 1b. as 1, three times the spacing alone, routed
     - 3.585
     - 3.601
     - 0.665
     - no
   * - 2. trunk: the ungated tree and the spare branch grown from a ``clkinv_16``, and a delay halfway from the switch until the ungated tree's latest sink is just ahead of the gated ones, repaired
     - 3.351
     - 3.366
     - 0.429
     - yes
   * - 3. place: the class table and TMCC registers held in a 500 um square region nearer the switch during global placement, routed
     - 3.490
     - 3.543
     - 0.413
     - no

The wider wires added capacitance to every level, and with only the spacing rule the router took some ruled nets over longer paths and onto met1, which doubled their wire delay. The placement region left the tree builder's result within its usual scatter, made the tree ten stages deep and the spare branch the latest from ``clk_pll``, and raised global-route overflow from 10 to 1302. Attempt 2 took the inverter of fanout one out of the far west branch. With it the latest sink moved to the frequency search's gated tree (gate 0.50 ns, an inverter of fanout one 0.16 ns, then five levels) and setup on the routed layout was +1.93 ns.

**The outline.** The floorplan sized the outline from the synthesized area, and the folded RTL made it two sites wider and one row taller than the outline of the RTL freeze, 2,684.56 x 2,148.80 um against 2,683.64 x 2,146.08 um. The chip's floorplan has taken the freeze's outline, so the settings now hold it. On the held outline the ungated tree of attempt 2 came 0.363 ns ahead of the gated trees, and no cell halfway made it later, because a buffer there also drives half of the long wire in place of the root inverter. The skew was 0.542 ns at the tree stage. The step now tries each cell beside the tree's root too, and took a ``clkbuf_8`` there. Sign-off's slack, clocks and electrical checks then passed on the repaired layout, and the clock report gave 3.384 ns from ``clk_pll`` and 3.420 ns from ``clk_ref`` at ss, with a skew of 0.331 ns. That is the layout of this run.

The aim of 3.35 ns is missed by 34 ps from ``clk_pll`` and 70 ps from ``clk_ref``. The latest sinks are frequency search registers at the end of their gated tree: from the root inverter, the clock gate takes 0.50 ns and a polarity inverter of fanout one 0.16 ns before five levels of ``clkinv_16``. Rebuilding that tree alone from an inverter gave the same depth, and its leaf slew at tt (0.140 ns against 0.150 ns) leaves no room for fewer, heavier levels. The 3.351 and 3.366 ns of attempt 2 were measured on the larger outline. The held outline gave another placement and another tree, as nearly equal netlists did in run 09.

The testbench
-------------

The bench has the ``standby`` run, and the ``alarm_seen`` run's checks now run on two frames added to the workload, so the sign-off set has ten runs. The testbench's notes give each run's checks, the three attempts on the set's time and the profile of the workload. In this run the bench check took 66 s for the set in the block's configuration and 70 s in the standby configuration, with the other run and the layout jobs beside it, against 40 s. Run 15 had given 55 s for the set with ``alarm_seen`` on a less loaded machine, and the same machine read 79 to 93 s for the set before the fold today. The limit is the workload's six TMCC frame periods.

The block's configuration
-------------------------

Lines from the report of ``signoff/panpipe_acq.toml``::

   PASS  bench        16 of 16 items passed, 5238 s
           note: the runs took 66 s in all; over 40 s makes gatesim and mutants slow
   PASS  slack        69 of 69 items passed, 2468 s
   PASS  clocks       30 of 30 items passed, 5018 s
   PASS  power        6 of 6 items passed, 5726 s
           note: activity is counted from 0 to 2.63058e+07 ns of the run's 3.92304e+07
   PASS  ir           2 of 2 items passed, 5884 s
   PASS  drc          3 of 3 items passed, 5449 s
   PASS  gatesim      20 of 20 items passed, 5621 s
   PASS  mutants      2 of 2 items passed, 6462 s
           note: survivor 111 (control): rtl/axi_slave.sv:309: u_register_port.u_axi_slave.start_notify stuck at 1 in 'end else if (start_notify) begin', in the logic of u_register_port.u_axi_slave.request_write
   PASS  faults       4 of 4 items passed, 279 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS panpipe_acq: 29 passed; not applicable: lock, frozen, rebuilt, levels, record

Coverage was 97.4% of lines and 96.2% of branches, the mutants 100% and 95% in control logic with the notify survivor that ``make equivalence-notify`` proves equivalent at the ports, and each planted fault of the alarm-seen flag failed the workload run. ``lock`` is not applicable in a clone, which has no locked copy beside it.

The flow's spare stage and clock tree printed::

   spares: 35 clusters cover every register within 300 um
   spares: 552 spare cells in 35 clusters, 31 with flip-flops, 62 flip-flops on the clk_core root net
   cts: ungated tree 0.363 ns ahead of the gated trees
   cts: sky130_fd_sc_hd__clkbuf_8 at (1138, 910) ahead of the ungated tree, 0.057 ns ahead of the gated trees
   cts: sky130_fd_sc_hd__clkdlybuf4s50_2 ahead of the clk_cfg tree, crossing clk_cfg 3.161 ns, clk_core 3.084 ns, gap -0.076 ns

The own checks passed: scan (8 of 8 chains, the 62 unused spare flip-flops left out), unknown outputs (92 of 92) and switchover (965 of 965) on the RTL and the final netlist, the equivalence job on the final netlist, and the clock report at three corners::

   acquisition: insertion from clk_pll to 12836 sinks, 3.037 to 3.384 ns (latest u_frequency_search.g_candidate[5].u_candidate.u_pilot_re.high[0]$_DFF_P_/CLK), limit 3.5 ns: within
   acquisition: from clk_pll, pin to leg gate 0.528 ns, switch 0.696 ns, root to sink 2.160 ns, insertion 3.384 ns
   acquisition: 62 spare flip-flops among the sinks, 3.162 to 3.362 ns
   monitor: insertion from clk_ref to 12836 sinks, 3.073 to 3.420 ns (latest u_frequency_search.g_candidate[5].u_candidate.u_pilot_re.high[0]$_DFF_P_/CLK), limit 3.5 ns: within
   monitor: from clk_ref, pin to leg gate 0.494 ns, switch 0.766 ns, root to sink 2.160 ns, insertion 3.420 ns

The hand-off views passed their check, with the keep-out empty on every layer and the models within the check's tolerance of the flat block, and the test top routed and timed clean. ``make handoff-budget`` gave the window for ``clk_cfg`` against ``clk_pll`` at the pins as -0.61 to +0.42 ns at ss (crossing skew) and -0.15 to +0.18 ns at ff (hold in each direction), and bounds of 10.35 ns on ``dem_slow_ack`` and 10.81 ns on ``core_rst_n``, which the integration notes now give. The manifest marks the commit as changed, because the record had just rewritten ``runs/signoff.csv`` in the clone::

   views: 686 blockages cleared from 889 pin shapes
   handoff check: PASS keep-out open in the abstract: no blockage or pin on any of 8 layers
   handoff check: PASS keep-out open in the layout: no shape on any of 51 layers
   handoff check:   acquisition ss_100C_1v60: model against flat -75.1 to +4.8 ps over 562 port checks (+278.3 ps without the top's derate), insertion +3.3 ps at clk_cfg min
   handoff check:   acquisition ff_n40C_1v95: model against flat -60.2 to +2.1 ps over 562 port checks (+99.6 ps without the top's derate), insertion -0.9 ps at clk_dem max
   test top:   mode        corner        model setup/hold (ns)  flat setup/hold (ns)  model-flat (ps)  pin skew (ns)
   test top:   acquisition ss_100C_1v60  +7.879 / +0.666        +1.271 / +0.377        -75.6 to  +8.1    +0.011
   test top:   acquisition ff_n40C_1v95  +10.274 / +0.183       +5.096 / +0.093        -61.5 to  +2.2    -0.053
   test top:   monitor     ss_100C_1v60  +9.578 / +0.666        +6.467 / +0.457        -75.6 to  +8.1         -
   test top:   monitor     ff_n40C_1v95  +10.274 / +0.183       +7.017 / +0.123        -61.5 to  +2.6         -
   test top:   layout: {"straps_joined": 274, "overflow": [0], "router_violations": 0, "antenna_nets": 0, "open_nets": 0}
   test top: PASS in 320 s

The window at ss moved from -0.39 to +0.64 ns (run 12) to -0.61 to +0.42 ns. In this layout the ``clk_cfg`` tree reaches the crossing 0.077 ns after ``clk_core`` at the tree stage, so a top that brings ``clk_cfg`` late runs into the crossing's skew limit sooner. The flat hold of the test top at ff, +0.093 ns, is the removal of the ``clk_pll`` leg's reset synchronizer into ``u_clock_switch.u_pll_state`` inside the block, 5 ps under the block's own worst hold, with the top's tree in front of ``clk_pll``.

The standby configuration
-------------------------

Lines from the report of ``signoff/panpipe_acq_standby.toml``, which judges the same layout with the standby limits::

   PASS  power        6 of 6 items passed, 5150 s
   PASS  ir           2 of 2 items passed, 5325 s
   SIGNOFF PASS panpipe_acq_standby: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The power check took the activity of the ``standby`` run between ``standby_from_ns`` (278,983 ns) and ``standby_to_ns`` (1,286,983 ns), 1.008 ms in ``monitor``, and gave 11.10 mW at tt: internal 8.637 mW, switching 2.338 mW, leakage 0.125 mW, of which the clock network 2.424 mW and the SRAMs 3.440 mW. The static drop was 0.043% (0.77 mV). Its clock items judge the clocks over the whole run, in which ``clk_pll`` and ``clk_cfg`` run before and after the window, so they pass although both are stopped inside it.

``make standby-power`` (``tests/records/standby_power.py``) broke the figure down from the run's instance table. By class, leakage apart:

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
     - Power at tt (mW)
     - Share
   * - clock tree
     - 743
     - 2.081
     - 18.7%
   * - spare cells' clock branch
     - 35
     - 0.313
     - 2.8%
   * - clock switch, clock gates and test clock muxes
     - 9
     - 0.030
     - 0.3%
   * - registers
     - 13,580
     - 4.950
     - 44.6%
   * - logic
     - 28,822
     - 0.285
     - 2.6%
   * - SRAMs P0, P1, P2, P3 and C
     - 5
     - 0.663 to 0.664 each, 3.316 in all
     - 29.9%
   * - SRAMs H0 and H1 (guard search, gated)
     - 2
     - 0.000
     - 0.0%
   * - leakage of every class
     - 328,916
     - 0.125
     - 1.1%
   * - total
     -
     - 11.099
     - 100%

By unit, the bin store draws 3.589 mW (32.3%, with its four SRAMs), the clock tree 2.081 mW, the bin FIFO 1.726 mW, the class table 1.557 mW (with its SRAM), the TMCC decoder 0.744 mW, the register port 0.440 mW, the spare branch 0.313 mW, the sample FIFO 0.269 mW, the top level 0.216 mW and the spare cells 0.066 mW. The gated guard and frequency searches draw 0.037 and 0.011 mW, nearly all of it leakage. Of the clock cells, 180 run at the rate of ``clk_ref`` and draw 1.713 mW, 32 at that of ``clk_dem`` and draw 0.710 mW, and 575 are stopped or gated off.

Leakage with the same activity is 0.125 mW at tt, 0.493 mW at ss and 0.125 mW at ff. The SRAMs have only a typical view, so their 0.124 mW is the same at every corner, and the standard cells' leakage is 0.001 mW at tt and 0.369 mW at ss.

Each SRAM's accesses in the window, and the figure that the requirements' 5 mW at 75 MHz gives at that rate, beside the Liberty's:

.. list-table::
   :header-rows: 1

   * - SRAM
     - Clock (MHz)
     - Select asserted
     - Accesses (M/s)
     - 5 mW at 75 MHz, scaled (mW)
     - Liberty (mW)
     - Liberty, edges with no access (mW)
   * - H0, H1
     - 0 (gated)
     - 0%
     - 0
     - 0
     - 0.018 each (leakage)
     - 0
   * - P0
     - 24
     - 16.9%
     - 4.06
     - 0.271
     - 0.681
     - 0.551
   * - P1, P2, P3
     - 24
     - 0%
     - 0
     - 0
     - 0.681 each
     - 0.663 each
   * - C
     - 24
     - 4.2%
     - 1.00
     - 0.066
     - 0.681
     - 0.635
   * - all
     -
     -
     - 5.06
     - 0.337
     - 3.440
     - 3.174

Parts that do no work in standby, which the next release aims at:

- The SRAMs' clock edges with no access, 3.174 mW in all. P1 to P3 are clocked at 24 MHz and never selected, and P0 and C are selected on 17% and 4% of edges. At the requirements' 5 mW at 75 MHz for each access, the same accesses would cost 0.337 mW.
- The sample FIFO, 0.269 mW, written at 8.1 M words/s on ``clk_dem`` for the guard search, which is gated off.
- The spare cells' clock branch, 0.313 mW for 62 spare flip-flops that hold nothing, and the spare cells themselves, 0.066 mW.
- The bin FIFO, 1.726 mW, does work: the bin store reads it for the TMCC decoder. The gated searches draw 0.048 mW, nearly all leakage.

Against run 15
--------------

Slack is in ns. Insertion, skew and crossing are the clock report's, at ss, tt and ff.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 15, base of release 1.2 (de42899)
     - Run 17, release 1.3 (2085d4b)
   * - Cells at synthesis
     - 35,840
     - 36,153
   * - Cells placed, fill, decap and tap aside
     - 45,848, of which 506 spare cells
     - 46,308, of which 552 spare cells
   * - Utilization, final
     - 47.8%
     - 47.8%
   * - Setup, acquisition / monitor / shift at ss
     - +1.279 / +3.599 / +9.884
     - +1.232 / +3.279 / +9.761
   * - Hold at ff, acquisition / shift (monitor)
     - +0.110 / +0.100 (not recorded)
     - +0.098 / +0.101 (+0.105)
   * - ``clk_core`` insertion, latest from ``clk_pll`` at ss
     - 3.44 ns
     - 3.384 ns
   * - ``clk_core`` insertion, latest from ``clk_ref``
     - 3.47 / 1.98 / 1.36 ns
     - 3.420 / 1.913 / 1.299 ns
   * - ``clk_core`` skew
     - 0.42 / 0.30 / 0.22 ns
     - 0.331 / 0.175 / 0.118 ns
   * - ``clk_cfg`` against ``clk_core`` at the crossing
     - 0.14 / 0.12 / 0.10 ns
     - 0.171 / 0.081 / 0.043 ns
   * - Clock-pin slew at tt
     - 138.9 ps
     - 131.5 ps
   * - Static IR drop, acquisition
     - 0.39% (6.95 mV)
     - 0.38% (6.90 mV)
   * - Power at tt, acquisition workload
     - 117.7 mW, clock 17.1 mW
     - 117.8 mW, clock 17.2 mW
   * - Power at tt, standby
     - not measured
     - 11.10 mW, leakage 0.125 mW (0.493 mW at ss)
   * - Bench check, sign-off set
     - 55 s (with ``alarm_seen``)
     - 66 s (block's configuration), 70 s (standby configuration)

Five figures got worse, each for a cause that the reports name.

- Setup in acquisition fell by 48 ps and in monitor by 320 ps, and in both the worst path is now ``dem_slow_ack`` into its synchronizer, under the 13.333 ns and 41.666 ns bounds of the crossing from ``clk_dem``. The register-to-register worst, ``u_bin_store.index5[0]`` to ``term_qi[6]``, has +1.271 ns, 8 ps under run 15's. The synchronizer stands at (1222, 495) um beside the clock switch's controller, 1.22 mm from its pin on the west edge, so the path carries two inverters of the setup repair (0.79 ns) and, ahead of the first stage, a hold buffer and the delay cell that the shift-mode repair puts there for the tester's minimum input delay of 0 (1.44 ns). The folded netlist moved that controller further east.
- Setup in shift fell by 123 ps, on ``core_rst_n`` into ``u_core_reset_sync``, a path of five buffers to the reset mux and the two removal delay cells of the monitor repair (2.31 ns). It has 9.76 ns in hand.
- Hold in acquisition fell by 12 ps to +0.098 ns at ff, the release of the ``clk_pll`` leg's reset synchronizer into the reference state synchronizer inside the clock switch (removal). The repair's hold margin is 0.10 ns, and this path stops 2 ps short of it with 50 ps of uncertainty on top.
- The bench check took longer, 66 s against 55 s, although the set simulates 48 ms against 61 ms: the machine was loaded by the two sign-off runs and, for part of the time, by CI's rehearsal, and the same set before the fold read 79 to 93 s today.
- Acquisition power rose by 0.1 mW, with 460 more placed cells (the flag and 46 more spare cells) and 0.1 mW more in the clock tree.

The insertion fell by 56 ps from ``clk_pll`` and 50 ps from ``clk_ref``, and the skew by 0.09 ns at ss, with the ungated tree grown from an inverter and its delay beside the root. The crossing of ``clk_cfg`` rose to 0.171 ns at ss, inside 0.6 ns.

Not checked
-----------

The lock check is not applicable in a clone, and passes in the working checkout (CI). No DRC or LVS of the test top was run. The standby window holds no TMCC frame sync and no decode (the testbench's notes, The standby window). The stages of a metal-only change were not run, because no change is named.
