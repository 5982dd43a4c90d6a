Run 23: release 1.5, the faster speed grade
============================================

``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=6`` ran on a clone of a7f9733. It synthesized the RTL of release 1.4 for the faster grade's period at high effort, laid out the block on the outline of the RTL freeze, repaired it with the faster grade's constraints, and signed off the one layout with the 75 MHz configuration, the standby configuration and the faster grade's configuration, two runs at a time, followed by the project's own checks, the hand-off of both grades with its check, budgets and test top, the unit testbenches, the gating check and the power breakdowns. The layout's stages ran in the clone's own build folder from the synthesis on, with four threads a stage, and the repaired DEF has the SHA-256 ``dbe86531e4d6031a...``. RTL, testbench and cases are those of release 1.4, which the lock check holds.

How the layout came to be
-------------------------

Run 22 settled the synthesis, the clock tree stage, the reset trunk and the spare step at placement and on one routed trial. Three whole runs of the full flow followed, and each of the first two found one fault that the third does not have.

**Names of the reset trunk.** The first layout (765cb16) passed sign-off's slack and electrical checks at both grades (+0.258 ns at 10.254 ns and +3.247 ns at 13.333 ns), and its first whole runs passed every check that finished but ``parasitics``, at all three corners::

   FAIL  parasitics   0 of 3 items passed, 516 s
           fail ss_100C_1v60: 6 of 44554 loaded nets have no or partial parasitics (unrouted or open?): core_rst_n_trunk_0, core_rst_n_trunk_1, core_rst_n_trunk_2, core_rst_n_trunk_3, core_rst_n_trunk_4 and 1 more

The tree stage had given each of the six trunk buffers and the net that it drives one name. The nets were routed and their parasitics were in the SPEF, but a net and an instance of one name are read as one, so the timers dropped the nets' resistors and capacitors with a warning, and the power check's netlist reader stopped on the second definition. The hand-off's budget on that layout gave 1.26 ns inside the block for ``core_rst_n`` where the trunk takes 1.91 ns. The nets now have names of their own (f15c05b). The tree builder's own option that leaves out the data paths moved to ``tools/`` in the same step (9a85942), and the tree stage's report was the same before and after.

**npc.2 beside and2_0.** The second layout (f15c05b) passed ``parasitics`` and every other check that finished but ``drc``, in both configurations::

   FAIL  drc          3 of 4 items passed, 1306 s
           fail rule/npc.2: 18 of 'npc.2 : min. npc spacing, should be manually merged if less than : 0.27um' at (805.84, 855.64) in panpipe_acq, (844.48, 923.18) in panpipe_acq, (861.96, 893.78) in panpipe_acq and 15 more

Each of the 18 pairs of edges lay at the right or left edge of an ``and2_0`` cell, beside an ``o21ai_0`` or a decap cell. The layout's repairs already bar ``and2_0`` for this reason, but synthesis did not, and at high effort it chose 137 of them. Synthesis now bars the cell as well (a7f9733). The new netlist has 35,737 cells, against 35,770 with ``and2_0``, and the layout's DRC was clean in this run.

The configurations
------------------

The three configurations take the locked limits of their grade and the locked testbench of release 1.3. The faster grade's bench, gate-level runs and power workload ran ``clk_pll`` at 10.254 ns and ``clk_cfg`` at 20.508 ns. Lines from the three reports::

   PASS  bench        16 of 16 items passed, 1133 s
           note: the runs took 43 s in all; over 40 s makes gatesim and mutants slow
   PASS  slack        69 of 69 items passed, 1020 s
   PASS  clocks       30 of 30 items passed, 1159 s
   PASS  constrained  26 of 26 items passed, 1159 s
           note: timed by set_max_delay alone, with no port budget: core_rst_n
   PASS  drc          3 of 3 items passed, 1533 s
   PASS  mutants      2 of 2 items passed, 1663 s
           note: survivor 111 (control): rtl/axi_slave.sv:309: u_register_port.u_axi_slave.start_notify stuck at 1 in 'end else if (start_notify) begin', in the logic of u_register_port.u_axi_slave.request_write
   PASS  faults       4 of 4 items passed, 118 s
   SIGNOFF PASS panpipe_acq_standby: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS panpipe_acq: 29 passed; not applicable: lock, frozen, rebuilt, levels, record
   SIGNOFF PASS panpipe_acq_fast: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Worst slack by mode at each grade, in ns, setup at ss and hold at ff:

.. list-table::
   :header-rows: 1

   * - Mode
     - 75 MHz setup
     - Faster grade setup
     - Hold (both grades)
     - Worst setup path and its class
   * - acquisition
     - +3.437
     - +0.448
     - +0.111
     - candidate accumulator's high half (``u_frequency_search.g_candidate[26].u_candidate.u_pilot_im``), loop-carried add through 10 adder cells
   * - monitor
     - +3.685
     - +3.685
     - +0.118
     - ``dem_slow_ack`` to its synchronizer under the one-``clk_dem``-period bound, crossing from a port
   * - shift
     - +11.135
     - +11.135
     - +0.100
     - ``core_rst_n`` into the core reset synchronizer, reset
   * - Limit
     - 0
     - 0
     - 0
     -

``tests/records/grade_paths.py`` read the layout with its ss parasitics at each grade. No endpoint fails at either grade. At the faster grade the session's worst is +0.223 ns in acquisition, with 15 endpoints between 0 and 0.5 ns, and the majority-logic step's own path (``ring[154]`` to ``ring[0]``, 12 cells with 5 adder and 4 XOR cells) has +1.275 ns, where release 1.4's layout missed by 0.192 ns. The session's timing is not sign-off's, and the 0.225 ns by which its worst lies below sign-off's was not traced.

The own checks passed: scan (8 of 8 chains, the 58 unused spare flip-flops left out), unknown outputs (92 of 92) and switchover (965 of 965, 22 switches each way) on the RTL and the final netlist at 13.333 ns and at 10.254 ns, the equivalence job on the final netlist, and the clock report at three corners, which the clock tree page gives in full. At ss::

   acquisition: insertion from clk_pll to 12832 sinks (7 SRAM clk0 among them), 2.960 to 3.403 ns (latest u_frequency_search.g_candidate[7].u_candidate.shadow[47]$_DFFE_PP_/CLK), limit 3.5 ns: within
   acquisition: from clk_pll, pin to leg gate 0.533 ns, switch 0.740 ns, root to sink 2.130 ns, insertion 3.403 ns
   acquisition: without derates, insertion 2.819 to 3.241 ns and skew 0.422 ns, limit 0.6 ns: within
   acquisition: clk_cfg to clk_core at 237 crossing register pairs, worst 0.136 ns, limit 0.6 ns: within
   acquisition: clk_dem port registers 32, offsets -0.073 to 0.008 ns (worst u_bin_fifo.input_data[9]$_DFF_P_/CLK), limit 0.5 ns: within
   monitor: insertion from clk_ref to 12832 sinks (7 SRAM clk0 among them), 2.984 to 3.428 ns, limit 3.5 ns: within

The unit testbenches passed 36 of 36 runs in seven testbenches, ``register_port_tb`` among them. The gating check passed 82 of 82 items on the activity of the 75 MHz and standby runs.

Power
-----

The power goals of the limits passed: 104.355 mW against 114.0 mW in acquisition at 75 MHz and 6.484 mW against 7.5 mW in standby. The faster grade's limits carry no power goal, and its acquisition drew 133.123 mW. ``make acquisition-power``, ``make fast-power`` and ``make standby-power`` break each figure down by unit and by class against run 19 (``tests/records/run19_power.tsv``). They ran on this build after the make, from 7aaf6cf, where they gained the faster grade's configuration and run 19's baseline. By class at tt, in mW:

.. list-table::
   :header-rows: 1

   * - Class
     - 75 MHz
     - Faster grade
     - Run 19 (75 MHz)
     - Standby
     - Run 19 standby
   * - clock tree
     - 16.092
     - 20.705
     - 16.186
     - 2.049
     - 1.782
   * - spare cells' clock branch
     - 0.982
     - 1.277
     - 0.861
     - 0.314
     - 0.276
   * - switch, search unit gates and test clock muxes
     - 0.128
     - 0.164
     - 0.136
     - 0.036
     - 0.048
   * - SRAM and FIFO storage gates
     - 0.091
     - 0.096
     - 0.091
     - 0.064
     - 0.064
   * - registers
     - 45.672
     - 58.818
     - 45.655
     - 3.459
     - 3.464
   * - logic
     - 3.939
     - 4.110
     - 3.834
     - 0.294
     - 0.287
   * - SRAMs, with the limits' allowance
     - 37.451
     - 47.951
     - 37.453
     - 0.265
     - 0.265
   * - total
     - 104.355
     - 133.123
     - 104.216
     - 6.484
     - 6.189

The specification predicted the synthesis remedy within 0.5 mW at 75 MHz, since it adds no register. Acquisition at 75 MHz rose by 0.139 mW: logic by 0.105 mW and the spare branch by 0.121 mW, while the clock tree fell by 0.094 mW. Leakage is 0.125 mW at tt, 0.492 mW at ss and 0.126 mW at ff in every window.

At the faster grade ``clk_pll`` runs 1.300 times faster. The clock network, registers and logic draw 85.170 mW against 66.762 mW in run 19 (1.276 times), as the specification expected, while the SRAMs' Liberty power stays at 2.451 mW against 2.453 mW: the accesses are 83.0960 M/s against 83.0948 M/s, and the edges at ``clk0`` 83.0994 M/s against 83.0984 M/s, because the demodulator paces the accesses at either grade and each gate passes an edge only on an access. The limits add 6.5 mW for each SRAM at this grade, 45.5 mW for the seven, so the SRAMs' share is 47.951 mW. The specification's estimate was about 135 mW.

In standby the rise of 0.295 mW is in the clock cells: the ``clk_dem`` tree draws 0.585 mW against 0.377 mW with the same 52 cells, and the cells at ``clk_ref``'s rate 1.810 mW against 1.724 mW. Why the ``clk_dem`` tree draws more on this layout was not examined.

The workload is mode 1, in which the bin store's P1 to P3 are never selected. ``make mode3-power`` ran the bench's ``acquire_m3g3`` case on the final netlist at each grade with the sign-off runs' recorded commands and took its power from the runs' own power sessions on that activity (183,659 pins, none without activity):

.. list-table::
   :header-rows: 1

   * - Class (mW at tt)
     - Mode 3, 75 MHz
     - Workload, 75 MHz
     - Mode 3, faster grade
     - Workload, faster grade
   * - clock network (tree, spare branch, switch and gates)
     - 17.281
     - 17.293
     - 22.228
     - 22.242
   * - registers
     - 45.535
     - 45.672
     - 58.686
     - 58.818
   * - logic
     - 3.733
     - 3.939
     - 3.914
     - 4.110
   * - SRAMs by Liberty
     - 2.256
     - 2.328
     - 2.258
     - 2.328
   * - SRAM allowance
     - 35.000
     - 35.000
     - 45.500
     - 45.500
   * - total, with 0.125 mW of leakage
     - 103.930
     - 104.355
     - 132.712
     - 133.123

In mode 3 all four bin store SRAMs take accesses (0.225 to 0.228 mW each), where mode 1 gives P0 alone 0.906 mW. The case is 2.03 ms of acquisition only: it reaches ``clk_pll`` at 2.0 us and ends 5.5 us after its frequency search (5.2 us at the faster grade), with no TMCC update, so its figure leaves out TMCC frame sync and decoding at mode 3's carrier count, register traffic beyond its 516 writes and 174 reads, glitches, and any SRAM power beyond the typical Liberty and the fixed allowance.

Hand-off
--------

The hand-off stage wrote the constraints and timing models of both grades from the one layout and the 75 MHz run's parasitics, and the hand-off check passed every item at both grades, its new periods-and-bounds item included::

   handoff check:   acquisition      ss_100C_1v60: model against flat -52.1 to +4.5 ps over 562 port checks (+282.8 ps without the top's derate), insertion +3.6 ps at clk_cfg min
   handoff check:   acquisition_fast ss_100C_1v60: model against flat -52.1 to +4.5 ps over 562 port checks (+282.8 ps without the top's derate), insertion +3.6 ps at clk_cfg min
   handoff check:   monitor_fast     ff_n40C_1v95: model against flat -59.3 to +2.3 ps over 562 port checks (+101.2 ps without the top's derate), insertion +2.0 ps at clk_ref min
   handoff check: PASS panpipe_acq_acquisition_fast.sdc: register crossing timed in one clk_pll period each way: clk_cfg to clk_core 10.254 ns, clk_core to clk_cfg 10.254 ns
   handoff check: PASS for the 75 MHz grade and the faster grade

``make handoff-budget`` gave the same window for ``clk_cfg`` against ``clk_pll`` at the pins at both grades, -0.46 to +0.51 ns at ss (crossing skew) and -0.16 to +0.22 ns at ff (hold in each direction), since neither edge depends on the period. It bounds ``dem_slow_ack`` by 12.48 ns at both grades, set by monitor's one-``clk_dem``-period bound with 2.07 ns inside the block, and ``core_rst_n`` by 10.26 ns at 75 MHz and 7.18 ns at the faster grade, with 1.91 ns inside the block at ss through the planned trunk. The test top was laid out once and timed at both grades::

   test top:   grade mode        corner        model setup/hold (ns)  flat setup/hold (ns)  flat at the pins (ns)  model-flat (ps)  pin skew (ns)
   test top:   75    acquisition ss_100C_1v60  +7.755 / +0.667        +3.425 / +0.407       +7.757 / +0.915        -53.1 to +16.0    +0.011
   test top:   75    acquisition ff_n40C_1v95  +10.182 / +0.184       +5.090 / +0.108       +9.559 / +0.305        -59.3 to  +3.9    -0.049
   test top:   fast  acquisition ss_100C_1v60  +4.766 / +0.667        +0.448 / +0.407       +4.768 / +0.915        -53.0 to +16.0    +0.011
   test top:   fast  acquisition ff_n40C_1v95  +7.102 / +0.184        +3.640 / +0.108       +6.479 / +0.305        -59.3 to  +3.9    -0.049
   test top:   fast  monitor     ss_100C_1v60  +8.278 / +0.667        +5.201 / +0.488       +5.201 / +0.915        -53.0 to +16.0         -
   test top:   layout: {"straps_joined": 274, "overflow": [0], "router_violations": 0, "antenna_nets": 0, "open_nets": 0}
   test top: PASS in 135 s

Against run 19
--------------

Slack is in ns. Insertion, skew, crossing and the ``clk_dem`` offsets are the clock report's, at ss, tt and ff, and the same at both grades, since the layout is one.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 19, release 1.4 (4f543f1), 75 MHz
     - Run 23, 75 MHz grade
     - Run 23, faster grade
   * - Cells at synthesis
     - 35,918
     - 35,730
     - as 75 MHz
   * - Cells placed, fill, decap and tap aside
     - 46,212, of which 540 spare cells
     - 45,804, of which 520 spare cells
     - as 75 MHz
   * - Utilization, floorplan / final
     - 45.97% / 47.8%
     - 45.98% / 47.8%
     - as 75 MHz
   * - Setup, acquisition / monitor / shift at ss
     - +1.263 / +4.226 / +9.443
     - +3.437 / +3.685 / +11.135
     - +0.448 / +3.685 / +11.135
   * - Worst setup path in acquisition
     - frequency search, register to register
     - candidate accumulator's high half, a loop-carried add through 10 adder cells
     - the same path
   * - Hold at ff, acquisition / monitor / shift
     - +0.107 / +0.107 / +0.099
     - +0.111 / +0.118 / +0.100
     - +0.111 / +0.118 / +0.100
   * - ``clk_core`` insertion, latest from ``clk_pll`` at ss
     - 3.315 ns
     - 3.403 ns
     - as 75 MHz
   * - ``clk_core`` insertion, latest from ``clk_ref``
     - 3.345 / 1.867 / 1.274 ns
     - 3.428 / 1.920 / 1.304 ns
     - as 75 MHz
   * - ``clk_core`` skew
     - 0.229 / 0.143 / 0.110 ns
     - 0.422 / 0.260 / 0.189 ns
     - as 75 MHz
   * - ``clk_cfg`` against ``clk_core`` at the crossing
     - 0.065 / 0.084 / 0.071 ns
     - 0.136 / 0.113 / 0.097 ns
     - as 75 MHz
   * - ``clk_dem`` port registers from its mean arrival
     - -0.057 to -0.019 / -0.017 to +0.005 / -0.010 to +0.008 ns
     - -0.073 to +0.008 / -0.027 to +0.023 / -0.015 to +0.018 ns
     - as 75 MHz
   * - Clock-pin slew at tt
     - 132.0 ps
     - 132.1 ps
     - 132.1 ps
   * - ``core_rst_n`` from the pin to the switch at ss
     - 3.61 ns, twelve repair buffers
     - 1.91 ns, trunk of six buffers
     - as 75 MHz
   * - Static IR drop in acquisition / standby
     - 0.30% (5.35 mV) / 0.03% (0.49 mV)
     - 0.30% (5.40 mV) / 0.03% (0.48 mV)
     - 0.39% (6.97 mV)
   * - Power at tt, acquisition workload
     - 104.2 mW, clock network 17.3 mW
     - 104.4 mW, clock network 17.3 mW
     - 133.1 mW, clock network 22.3 mW
   * - Power at tt, standby
     - 6.19 mW
     - 6.48 mW
     - 
   * - Bench check, sign-off set
     - 74 s and 80 s
     - 37.6 s and 38.6 s (standby)
     - 43.0 s

The faster grade passes where release 1.4's layout missed by 1.726 ns (run 21), and the 75 MHz grade's setup in acquisition and shift, its hold and the reset's delay improved. These figures got worse, each for a cause that the reports name:

- Setup in monitor fell by 0.541 ns to +3.685 ns. The worst path is ``dem_slow_ack`` to its synchronizer under the one-``clk_dem``-period bound, 1.77 ns from the pin through three buffers of the repair, and it counts from a ``clk_dem`` register that arrives at 2.62 ns.
- The latest insertion rose by 88 ps from ``clk_pll`` and 83 ps from ``clk_ref``, and misses the aim of 3.35 ns by 53 and 78 ps inside the bound of 3.47 ns. Root to sink is 73 ps longer to the frequency search's gated tree on this placement. The skew rose to 0.422 ns at ss, and the crossing to 0.136 ns, both inside 0.6 ns, and the cause on the early side, the bin store's registers, was not examined.
- The ``clk_dem`` port registers' offsets spread to -0.073 to +0.008 ns at ss, inside 0.5 ns.
- The clock-pin slew at tt rose by 0.1 ps.
- Standby power rose by 0.295 mW in the ``clk_dem`` and ``clk_ref`` clock cells, and acquisition power at 75 MHz by 0.139 mW, as the power section gives.
- The static drop in acquisition rose by 0.05 mV.

The bench check took 37.6 s and 38.6 s at 75 MHz where run 19 gave 74 s and 80 s for the same set. The machine's load beside the runs differed, and the bench's own time was not profiled. At the faster grade the set took 43.0 s, over its 40 s.

Not checked
-----------

The lock check is not applicable in a clone, and passes in the working checkout (CI). No DRC or LVS of the test top was run. The standby window holds no TMCC frame sync and no decode (the testbench's notes, The standby window), and the mode 3 case holds neither either. The stages of a metal-only change were not run, because no change is named. The faster grade's power is compared with run 19's 75 MHz figures, so the comparison holds the grade and the layout's changes together. The session's own timing of the faster grade (``grade_paths.py``) lies 0.225 ns below sign-off's worst, which was not traced.
