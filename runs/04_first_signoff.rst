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
