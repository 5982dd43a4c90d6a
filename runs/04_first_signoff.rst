Run 04: first whole sign-off run
================================

The layout of run 03 was rebuilt from commit 766f876, in which the clock stage's trunk buffers and SRAM clock leaves no longer carry the names of the nets they drive (the sign-off command's netlist reader had refused the final netlist for that). The flow took 4 min 21 s from floorplan to GDS on four threads, and the whole sign-off run, in all three modes and at all three corners, took 69 minutes on four jobs.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, structure, equiv, rtl, crossings
     - pass (35,865 cells against 76,000; 19 crossings, each with its listed scheme)
   * - bench, coverage
     - pass; 97.1% of lines and 95.9% of branches
   * - placement, macros, grid, routing, parasitics, corners, electrical, sdc, exceptions
     - pass; the router's checker finds no violation
   * - power, ir
     - pass
   * - lvs
     - pass
   * - antenna
     - fail: 5 nets, worst 5366.74 against 3478.04 on met4 at ``u_clock_switch.u_pll_state/SCD``
   * - slack
     - fail: monitor removal -1.556 ns at ss, ``ref_reset`` into ``u_core_reset_sync``; shift hold -0.392 ns at ss, ``dem_slow_ack`` into its synchronizer; setup passes everywhere
   * - clocks
     - fail: clock-pin slew at typical 150.56 ps against 150 ps on 36 pins
   * - gatesim
     - fail: ``registers`` from seed 1 and all ones, and ``resets`` from seed 2, on both netlists
   * - drc
     - fail: 77 npc.2 markers, at tie cells (conb_1) beside other cells
   * - mutants, goals
     - pass (mutants 90% of the full draw and 95% of the control draw)
   * - record
     - no row in ``runs/signoff.csv`` yet; a later ``--record`` run wrote the cell count there

The gate-level failures came from the bench, not the design. Gate-level runs fill the bench's own uninitialised variables with random values or ones. The ``registers`` run read a case flag that no case had set and asked for a class table that does not exist, and the ``resets`` run compared the response of a write that ``axi_aresetn`` drops against an unknown, which had become 11. The bench now starts its expected words at zero and takes no response from that write (commit after 766f876); the gate-level check alone then passed 18 of 18 on the same layout.

The removal miss is a same-clock path in monitor: the core reset is generated on ``clk_ref`` and, in monitor, ``clk_core`` is ``clk_ref`` 4 ns later through the switch and its tree, so the release reaches the synchronizer's clear before the late clock edge. The flow repairs hold only in acquisition and shift. The shift hold miss is an input port timed against ``clk_ref`` with no minimum delay, into a flop whose clock arrives about 4 ns after the pin; the hold repair before routing left too little margin. Both are for a repair stage on the routed database. The antenna misses remain because the router's own check reads the met4 side area about 4.5 times lower than sign-off, so its repair stops short.

The project's own checks on the same layout:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Clock report, extracted, ss
     - fail: insertion 4.00 to 4.55 ns from ``clk_pll`` and 4.07 to 4.63 ns from ``clk_ref`` against 3.5; skew 0.53 ns and crossing 0.39 ns within 0.6
   * - Scan shift through every chain, final netlist
     - pass, 8 of 8 chains
   * - Switchover test, final netlist
     - pass, 967 checks, shortest ``clk_core`` low phase at a switch 27.9 ns
   * - No unknown control output after reset, final netlist
     - 87 of 92: ``scan_out`` is unknown, since each scan output shows the last flop of its chain, a data register without reset

Excerpt of the sign-off report (verdict lines, and the slow-corner line of each failing item, cut at 160 characters; OUT is the run's folder)::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 4 s
   PASS  size         2 of 2 items passed, 17 s
   PASS  structure    7 of 7 items passed, 48 s
   PASS  equiv        6 of 6 items passed, 141 s
   PASS  crossings    19 of 19 items passed, 230 s
   FAIL  antenna      0 of 1 items passed, 415 s
           fail nets: 5 nets break an antenna rule: clk_ref_leg_trunk on met4 at u_clock_switch.u_ref_gate/CLK (ratio 5189.79, at most 4567.84), net6401 on met4 at
   PASS  placement    4 of 4 items passed, 466 s
   PASS  parasitics   3 of 3 items passed, 1242 s
   PASS  electrical   28 of 28 items passed, 1243 s
   FAIL  slack        63 of 69 items passed, 1249 s
           fail removal/monitor/ss_100C_1v60: -1.556 ns (at least 0), ref_reset$_DFF_P_/Q to u_core_reset_sync.first_stage$_DFF_PN0_/RESET_B; 2 of 6 endpoints miss
           fail hold/shift/ss_100C_1v60: -0.39245 ns (at least 0), dem_slow_ack to u_register_port.u_switch_controller.u_slow_ack_sync.first_stage$_DFF_P_/D; 1 of 
   PASS  corners      15 of 15 items passed, 1255 s
   PASS  bench        15 of 15 items passed, 1794 s
   PASS  power        6 of 6 items passed, 1813 s
   PASS  lvs          10 of 10 items passed, 1815 s
   PASS  constrained  26 of 26 items passed, 2196 s
   FAIL  clocks       27 of 30 items passed, 2196 s
   PASS  exceptions   3 of 3 items passed, 2196 s
   PASS  sdc          32 of 32 items passed, 2196 s
   PASS  coverage     3 of 3 items passed, 2197 s
   PASS  grid         7 of 7 items passed, 2217 s
   PASS  macros       7 of 7 items passed, 2359 s
   PASS  routing      6 of 6 items passed, 2968 s
   PASS  rtl          7 of 7 items passed, 2980 s
   PASS  ir           2 of 2 items passed, 3034 s
   FAIL  gatesim      14 of 18 items passed, 3097 s
           fail synth/test=registers: fails from seed1, ones: BENCH FAIL cannot read tests/cases/bench/class_m3_tmcc_pilots.hex, after: 15022.360 ns ERROR cannot r
           fail synth/test=resets: fails from seed2: BENCH FAIL write 0x00000003 to 0x004 answered 10, expected 11, after: 286936.562 ns ERROR write 0x00000003 to 
           fail final/test=registers: fails from seed1, ones: BENCH FAIL cannot read tests/cases/bench/class_m3_tmcc_pilots.hex, after: 15022.360 ns ERROR cannot r
           fail final/test=resets: fails from seed2: BENCH FAIL write 0x00000003 to 0x004 answered 10, expected 11, after: 286936.562 ns ERROR write 0x00000003 to 
   FAIL  drc          3 of 4 items passed, 3654 s
           fail rule/npc.2: 77 of 'npc.2 : min. npc spacing, should be manually merged if less than : 0.27um' at (1603.64, 975.32) in panpipe_acq, (1588.00, 819.82
   PASS  mutants      2 of 2 items passed, 4131 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for panpipe_acq: run once with --record, and commit it
   SIGNOFF FAIL panpipe_acq (not signed off): 24 passed; failed: gatesim, antenna, drc, slack, clocks, record; not applicable: frozen, rebuilt, levels, faults
