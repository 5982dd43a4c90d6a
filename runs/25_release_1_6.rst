Run 25: release 1.6, the switch handshake
==========================================

``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=6`` ran in a clone of the repository. The clone synthesized the RTL of commit 8fa814e, whose switch controller completes the four-phase handshake with the demodulator (design review V1 and V2), laid out the block on the outline of the RTL freeze and repaired it with the faster grade's constraints. The make was then run at commit d06a10b, in the same clone, and signed off the one layout with the 75 MHz, standby and faster grade's configurations, two runs at a time, followed by the project's own checks, the hand-off of both grades with its check, budgets and test top, the unit testbenches, the gating check and the power breakdowns. The commits between them change tests, documents and ``tb/pending`` only, so no layout stage was redone. The repaired DEF has the SHA-256 ``6bda2804f74d2383...``.

How the layout came to be
-------------------------

The first repair of the controller (768f3d1) was laid out through the repair stage in a clone of its own. Its repaired layout met the faster grade at the layout's own timing (+0.45 ns), and it was not signed off, because the unit testbench then found a fault that the first repair leaves (V2). The hold after a core reset (8fa814e) adds a 7-bit counter to the controller. Synthesis gave 35,894 cells against 35,730 in run 23. The flow's own timing at the faster grade was -0.20 ns at placement with ideal clocks and +0.27 ns after routing, and the repair left sign-off's slack checks passing at every corner.

The first whole run at f79c755 ended with every check passing in the 75 MHz and standby configurations but ``gatesim``, which failed in both on one run::

   FAIL  gatesim      19 of 20 items passed, 2249 s
           fail synth/test=resets: fails from seed3: %Error: .../verilated_timing.cpp:76: %Error: Encountered process that should've been resumed at an earlier simulation time. Missed a time slot?

The run stops in the testbench's loop of one-cycle ``dem_rst_n`` pulses in monitor, which waits a random 0 to 7 ``clk_dem`` cycles before each pulse. For 0 cycles the testbench's ``delay_after_edges`` returns the time to 1 ns after the last ``clk_dem`` edge before now, a negative delay whenever more than 1 ns has passed since that edge, and the gate-level simulator stops on a negative delay. A copy of the testbench that printed each draw, built outside the repository, showed the third pulse drawing 0 at a delay of -13.378 ns from seed 3's start. The testbench is locked, so ``tb/pending`` lists the item (d06a10b), and ``tests/bench_delay`` runs the same test on the synthesized netlist with that one function repaired in a copy (``make bench-delay``). It passes from five seeds of the testbench, and the unrepaired copy hangs at the negative delay in the four-state simulator and fails there.

That run was stopped during the faster grade's run, and this make started again at d06a10b. Its faster grade's run then failed ``gatesim`` in six of its eight ``resets`` runs at the same place, on the synthesized netlist from seeds 1 and 3 and all ones, and on the final netlist from seeds 1 and 2 and all ones. Those items were added to ``tb/pending`` (c49577d), and the faster grade's configuration was run once more (``make fast-signoff-run`` with ``--record``, into a folder of its own) while the checks after the runs went on.

The configurations
------------------

The three configurations take the locked limits of their grade and the locked testbench. The faster grade's bench, gate-level runs and power workload ran ``clk_pll`` at 10.254 ns and ``clk_cfg`` at 20.508 ns. Each configuration passed every check but ``gatesim``, which is open on the ``resets`` runs that ``tb/pending`` lists, and failed no other item. The faster grade's second run failed the same six runs from the same starts, and every figure of its report equals that of its first but the bench's time, 111 s against 71 s with a CI rehearsal beside it::

   OPEN  gatesim      18 of 20 items passed, 2662 s
           fail synth/test=resets: fails from seed1, seed3, ones: ... Missed a time slot?
           fail final/test=resets: fails from seed1, seed2, ones: ... Missed a time slot?
   SIGNOFF OPEN panpipe_acq_fast (not signed off): 27 passed; open: gatesim; not applicable: lock, frozen, rebuilt, levels, faults, record

Lines from the three reports::

   PASS  bench        16 of 16 items passed, 1069 s
           note: the runs took 79 s in all; over 40 s makes gatesim and mutants slow
   PASS  slack        69 of 69 items passed, 1801 s
   PASS  clocks       30 of 30 items passed, 2492 s
   PASS  mutants      2 of 2 items passed, 3364 s
           note: survivor 111 (control): rtl/axi_slave.sv:309: u_register_port.u_axi_slave.start_notify stuck at 1 in 'end else if (start_notify) begin', in the logic of u_register_port.u_axi_slave.request_write
   OPEN  gatesim      19 of 20 items passed, 2422 s
           fail synth/test=resets: fails from seed3: ... Missed a time slot? ... [open: the resets test's one-cycle dem_rst_n loop calls wait_dem with 0 cycles, ...]
   SIGNOFF OPEN panpipe_acq (not signed off): 28 passed; open: gatesim; not applicable: lock, frozen, rebuilt, levels, record
   SIGNOFF OPEN panpipe_acq_standby (not signed off): 27 passed; open: gatesim; not applicable: lock, frozen, rebuilt, levels, faults, record

Worst slack by mode at each grade, in ns, setup at ss and hold at ff:

.. list-table::
   :header-rows: 1

   * - Mode
     - 75 MHz setup
     - Faster grade setup
     - Hold (both grades)
     - Worst setup path
   * - acquisition
     - +3.399
     - +0.410
     - +0.106
     - candidate accumulator's high half (``u_frequency_search.g_candidate[19].u_candidate.u_pilot_im``), the loop-carried add of run 23
   * - monitor
     - +3.845
     - +3.681
     - +0.123
     - ``dem_slow_ack`` to its synchronizer under the one-``clk_dem``-period bound
   * - shift
     - +11.138
     - +11.138
     - +0.100
     - ``core_rst_n`` into the core reset synchronizer
   * - Limit
     - 0
     - 0
     - 0
     -

The mutants check drew the same mutant of the new hold counter in all three configurations, and the bench did not kill it::

   note: survivor 8 (all): rtl/switch_controller.sv:95: u_register_port.u_switch_controller.reset_hold[6] inverted in 'reset_hold <= reset_hold + 7'd1;', in the logic of u_register_port.u_switch_controller.reset_hold (Yosys's $mux, pin A, bit 6 of 7)

Once the counter reaches 127 the mutant drops it to 63, so it reads 127 on one edge in 65 and a switch to ``clk_pll`` ends up to 64 cycles late. The locked bench does not time that edge. ``switch_controller_tb`` now times the end of every switch to ``clk_pll`` to the edge that the controller's rule gives, and fails a copy of the controller with the mutation on all five seeds (d6c86c6). The check passed in each configuration with 29 of 30 mutants caught, and 19 of 20 in control logic, whose survivor (``start_notify`` stuck at 1) is the one that ``make equivalence-notify`` proves equivalent at the ports.

The own checks passed: scan (8 of 8 chains, the 58 unused spare flip-flops left out), unknown outputs (92 of 92) and switchover (1,027 of 1,027, 29 switches each way with the six quick rounds) on the RTL and the final netlist at 13.333 ns and at 10.254 ns, the equivalence job on the final netlist, and the clock report at three corners. At ss::

   acquisition: insertion from clk_pll to 12839 sinks (7 SRAM clk0 among them), 3.107 to 3.350 ns (latest u_bin_store.term_qq[1]$_DFF_P_/CLK), limit 3.5 ns: within
   acquisition: from clk_pll, pin to leg gate 0.537 ns, switch 0.727 ns, root to sink 2.086 ns, insertion 3.350 ns
   acquisition: without derates, insertion 2.959 to 3.190 ns and skew 0.231 ns (u_bin_store.u_previous1.request_address[4]$_DFF_P_/CLK to u_bin_store.term_qq[1]$_DFF_P_/CLK), limit 0.6 ns: within
   acquisition: clk_cfg to clk_core at 301 crossing register pairs, worst -0.153 ns ..., limit 0.6 ns: within
   acquisition: clk_dem port registers 32, offsets -0.036 to -0.000 ns (worst u_bin_fifo.input_data[11]$_DFF_P_/CLK), limit 0.5 ns: within
   monitor: insertion from clk_ref to 12839 sinks (7 SRAM clk0 among them), 3.145 to 3.388 ns (latest u_bin_store.term_qq[1]$_DFF_P_/CLK), limit 3.5 ns: within

The unit testbenches passed 41 of 41 runs in eight testbenches, ``switch_controller_tb`` among them. The gating check passed 82 of 82 items on the activity of the 75 MHz and standby runs.

Power
-----

The power goals of the limits passed: 104.532 mW against 114.0 mW in acquisition at 75 MHz and 6.307 mW against 7.5 mW in standby. The faster grade's limits carry no power goal, and its acquisition drew 133.398 mW. ``make acquisition-power``, ``make fast-power`` and ``make standby-power`` break each figure down against run 19 (``tests/records/run19_power.tsv``). By class at tt, in mW, with run 23's figures from its record:

.. list-table::
   :header-rows: 1

   * - Class
     - 75 MHz
     - Run 23 (75 MHz)
     - Faster grade
     - Run 23 (faster)
     - Standby
     - Run 23 standby
   * - clock tree
     - 16.324
     - 16.092
     - 21.056
     - 20.705
     - 1.866
     - 2.049
   * - spare cells' clock branch
     - 0.934
     - 0.982
     - 1.215
     - 1.277
     - 0.299
     - 0.314
   * - switch, search unit gates and test clock muxes
     - 0.151
     - 0.128
     - 0.187
     - 0.164
     - 0.057
     - 0.036
   * - SRAM and FIFO storage gates
     - 0.091
     - 0.091
     - 0.096
     - 0.096
     - 0.064
     - 0.064
   * - registers
     - 45.689
     - 45.672
     - 58.844
     - 58.818
     - 3.466
     - 3.459
   * - logic
     - 3.899
     - 3.939
     - 4.056
     - 4.110
     - 0.289
     - 0.294
   * - SRAMs, with the limits' allowance
     - 37.443
     - 37.451
     - 47.943
     - 47.951
     - 0.265
     - 0.265
   * - total
     - 104.532
     - 104.355
     - 133.398
     - 133.123
     - 6.307
     - 6.484

The controller's 7-bit hold counter and its gates are too small to show at this resolution. In standby the clock cells fell by 0.18 mW, nearly all in the tree: the ``clk_dem`` tree draws 0.406 mW in 40 cells against 0.585 mW in 52 in run 23, and the cells at ``clk_ref``'s rate 1.811 mW against 1.810 mW. Leakage is 0.125 mW at tt in every window.

``make mode3-power`` ran the bench's ``acquire_m3g3`` case on the final netlist at each grade with the sign-off runs' recorded commands and took its power from the runs' own power sessions on that activity (185,585 pins). It gave 104.079 mW at 75 MHz and 132.961 mW at the faster grade, 0.453 and 0.437 mW below the workload, with the bin store's four SRAMs at 0.224 to 0.227 mW each where mode 1 gives P0 alone 0.902 mW (run 23: 103.930 and 132.712 mW).

Hand-off
--------

The hand-off stage wrote the constraints and timing models of both grades from the one layout and the 75 MHz run's parasitics, and the hand-off check passed every item at both grades. Its manifest marks the layout as not signed off, since the runs ended open::

   handoff check:   acquisition      ss_100C_1v60: model against flat -53.2 to +6.0 ps over 562 port checks (+277.5 ps without the top's derate), insertion +3.8 ps at clk_cfg min
   handoff check:   monitor_fast     ff_n40C_1v95: model against flat -60.7 to +1.9 ps over 562 port checks (+100.7 ps without the top's derate), insertion +2.1 ps at clk_ref min
   handoff check: PASS for the 75 MHz grade and the faster grade

``make handoff-budget`` gave the window for ``clk_cfg`` against ``clk_pll`` at the pins as -0.51 to +0.44 ns at ss (crossing skew) and -0.10 to +0.29 ns at ff (hold in each direction) at both grades, against -0.46 to +0.51 and -0.16 to +0.22 ns in run 23. It bounds ``dem_slow_ack`` by 12.61 ns at both grades, with 2.45 ns inside the block from the pin (run 23: 12.48 and 2.07 ns), and ``core_rst_n`` by 10.17 ns at 75 MHz and 7.09 ns at the faster grade, with 1.86 ns inside the block through the trunk. The test top was laid out once and timed at both grades::

   test top:   grade mode        corner        model setup/hold (ns)  flat setup/hold (ns)  flat at the pins (ns)  model-flat (ps)  pin skew (ns)
   test top:   75    acquisition ss_100C_1v60  +8.003 / +0.553        +3.399 / +0.419       +8.007 / +0.554        -53.6 to  +5.6    +0.011
   test top:   75    acquisition ff_n40C_1v95  +10.137 / +0.184       +5.066 / +0.050       +9.488 / +0.196        -62.7 to  +2.4    -0.049
   test top:   fast  acquisition ss_100C_1v60  +5.014 / +0.553        +0.410 / +0.419       +5.018 / +0.554        -53.6 to  +5.6    +0.011
   test top:   fast  monitor     ss_100C_1v60  +8.317 / +0.553        +5.160 / +0.490       +5.160 / +0.554        -53.6 to  +5.6         -
   test top:   layout: {"straps_joined": 274, "overflow": [0], "router_violations": 0, "antenna_nets": 0, "open_nets": 0}
   test top: PASS in 299 s

Against run 23
--------------

Slack is in ns. Insertion, skew, crossing and the ``clk_dem`` offsets are the clock report's at ss, tt and ff, and the same at both grades.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 23, release 1.5
     - Run 25, release 1.6
   * - Cells at synthesis
     - 35,730
     - 35,894
   * - Cells placed, fill, decap and tap aside
     - 45,804, of which 520 spare cells
     - 46,012, of which 506 spare cells
   * - Setup in acquisition at ss, 75 MHz / faster grade
     - +3.437 / +0.448
     - +3.399 / +0.410
   * - Setup in monitor / shift at ss, 75 MHz
     - +3.685 / +11.135
     - +3.845 / +11.138
   * - Hold at ff, acquisition / monitor / shift
     - +0.111 / +0.118 / +0.100
     - +0.106 / +0.123 / +0.100
   * - ``clk_core`` insertion, latest from ``clk_pll`` / ``clk_ref`` at ss
     - 3.403 / 3.428 ns
     - 3.350 / 3.388 ns
   * - ``clk_core`` skew
     - 0.422 / 0.260 / 0.189 ns
     - 0.231 / 0.150 / 0.126 ns
   * - ``clk_cfg`` against ``clk_core`` at the crossing
     - 0.136 / 0.113 / 0.097 ns
     - 0.153 / 0.088 / 0.071 ns
   * - ``clk_dem`` port registers from their mean arrival
     - -0.073 to +0.008 / -0.027 to +0.023 / -0.015 to +0.018 ns
     - -0.036 to 0.000 / -0.003 to +0.016 / 0.000 to +0.014 ns
   * - Clock-pin slew at tt
     - 132.1 ps
     - 143.3 ps
   * - ``core_rst_n`` from the pin to the switch at ss
     - 1.91 ns
     - 1.86 ns
   * - Static IR drop in acquisition, 75 MHz / faster grade / standby
     - 0.30% / 0.39% / 0.03%
     - 0.30% (5.45 mV) / 0.39% (7.04 mV) / 0.03% (0.48 mV)
   * - Power at tt, acquisition, 75 MHz / faster grade
     - 104.355 / 133.123 mW
     - 104.532 / 133.398 mW
   * - Power at tt, standby
     - 6.484 mW
     - 6.307 mW
   * - Bench check, sign-off set, 75 MHz / standby / faster grade
     - 37.6 / 38.6 / 43.0 s
     - 79 / 81 / 71 s

The skew, the insertion, the standby power and monitor setup improved on this placement. These figures got worse:

- Setup in acquisition fell by 38 ps at both grades, on the same loop-carried add of the candidate accumulator, now in candidate 19. The path was not compared cell by cell with run 23's.
- The clock-pin slew at tt rose by 11.2 ps to 143.3 ps, under 150 ps. The pin with the worst slew was not looked up.
- The crossing skew at ss rose by 17 ps, inside 0.6 ns, and the window for ``clk_cfg`` at the pins moved with it.
- Acquisition power rose by 0.18 mW at 75 MHz. The clock tree draws 16.324 mW against 16.092 mW in run 23, while the spare branch fell from 0.982 to 0.934 mW and the logic from 3.939 to 3.899 mW. Which part of the tree drew more was not examined.
- The bench check took about twice as long. The two first runs' bench checks ran side by side, with simulations of the project's own checks beside them, and the bench's own time was not profiled.

Not checked
-----------

The lock check is not applicable in a clone, and passes in the working checkout. No configuration is signed off: each is open on the gate-level ``resets`` runs that ``tb/pending`` lists, which stop in the testbench and not in the design, and ``--release`` was not run, since its bars admit nothing open. The make's ``unit`` target ran the unit testbenches of commit c49577d. The check that kills the hold counter's mutant came after it, and the whole unit suite with it passed on its own (8 testbenches, 41 runs). The stand-in ``tests/bench_delay`` ran in the four-state simulator on the synthesized netlist at 13.333 ns, and not at the faster grade, on the final netlist or in the gate-level simulator of sign-off. No DRC or LVS of the test top was run. The stages of a metal-only change were not run, because no change is named.
