Run 05: repair of the routed layout
===================================

The routed layout of run 04 (``make final FLOW_RESULTS=build/flow_r2``) missed sign-off on removal in monitor, hold in shift, the met4 antenna ratio and the clock-pin slew. The repair stage ``make eco`` takes that ``final.odb`` with sign-off's parasitics of it at ss and ff (``ECO_PARASITICS``), changes 49 cells and routes only the nets that they touch. The repair and the GDS merge took under two minutes on four threads. Because the floorplan's inputs have changed since run 04, make was given ``-o build/flow_r2/final.odb``, so that the routed layout was taken as it stood and was not built again.

Cause and fix
-------------

Removal in monitor. The core reset is launched on ``clk_ref``, and in monitor ``clk_core`` is ``clk_ref`` through the switch and its tree, so at ss the release reached ``u_core_reset_sync`` 0.84 ns before the late ``clk_core`` edge, where the cell needs it 0.66 ns after the edge. The flow never repairs hold or removal in monitor. The repair times the monitor constraints and puts delay cells (``dlygate4sd3_1``) ahead of the two clear pins until removal holds by 0.1 ns at both corners, which took two cells. A hold repair in the same mode, with a margin of 0.05 ns and after the clock changes below, then added 34 buffers. A trial without the branch split and with no margin added one.

Hold in shift. ``dem_slow_ack`` is a tester input at a minimum delay of 0, and its synchronizer is clocked about 4 ns after the pin. The repair puts one delay cell in front of the first stage. In the functional modes the same path is a crossing with no hold check, bounded at 15.38 ns, and it now has 3.07 ns in hand at ss, which is the worst setup slack in monitor.

Antenna. The router's own check reads the met4 side-area ratio several times lower than sign-off does (575 against 5366 at ``u_clock_switch.u_pll_state/SCD``), so the flow's repair stopped short on five nets. Each of the four signal pins gets a ``buf_8`` beside it, whose gate is five times larger than the pin's. The clock pin ``u_clock_switch.u_ref_gate/CLK`` gets six more diodes, since a buffer there would move the ``clk_ref`` leg of the switch. The pins are named in the repair script, because the router's check cannot find them.

Clock-pin slew. The slowest leaves (ss slew over 0.23 ns) hang on two branch inverters that drive 10 and 13 leaves, and the edge into those leaves took 0.55 to 0.64 ns at ss. Each of the two branch inverters was split in two on its own input, and the two cells were placed in the middle of their halves. A first attempt split the leaves themselves, which loaded the branch further and left 164 pins over the limit at up to 159 ps.

Results
-------

Sign-off was run with ``--only slack,antenna,clocks,electrical,routing`` on ``build/flow_r2/eco``. Slack is in ns.

.. list-table::
   :header-rows: 1

   * - Item
     - Run 04
     - Run 05
   * - monitor removal, ss / ff
     - -1.556 / -0.57
     - +0.534 / +0.173
   * - shift hold at the synchronizer, ss / ff
     - -0.392 / -0.205
     - +0.719 / +0.145
   * - worst hold, acquisition ff
     - +0.069
     - +0.107
   * - worst setup, acquisition / monitor / shift at ss
     - +0.734 / +4.296 / +11.128
     - +0.734 / +3.073 / +9.866
   * - antenna
     - 5 nets over the met4 ratio
     - none
   * - clock-pin slew at typical
     - 150.56 ps on 36 pins
     - 140.3 ps at worst
   * - electrical, routing
     - pass
     - pass
   * - cells without fill, decap and taps
     - 45,695
     - 45,744

The sign-off run reports antenna, slack and clocks as failing only because the pending rows for these misses now match nothing. Electrical and routing pass.

Not run
-------

Drc, lvs, power, ir and the functional checks were not run on the repaired layout, nor were the scan, switchover and unknown-output tests on ``eco.v``. The repair times monitor alone, so the shift fix is one delay cell chosen by hand, and shift and acquisition were judged by sign-off afterwards.
