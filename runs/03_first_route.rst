Run 03: first clock tree, routing and GDS
=========================================

The netlist of commit 184d4eb (35,885 cells at synthesis, ``CANDIDATES`` = 40, 13,513 scan flops) went from placement through scan stitching, the clock tree, global and detailed routing, fill and the GDS merge. Setup was judged at ss and hold at ff, with parasitics estimated from the placement before routing and extracted after it.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS at ss (ns)
     - Hold WNS at ff (ns)
     - Other
   * - placement
     - +0.98 / 0, ideal clocks
     -
     - 47% utilization
   * - clock tree
     - +1.07 / 0
     - +0.10, shift +0.10
     - 152 hold buffers for shift
   * - global route
     - +0.62 / 0
     - +0.09
     - 57 gcell edges over the adjusted capacity, all with free tracks left
   * - detailed route
     -
     -
     - 0 router violations
   * - final, extracted
     - +0.67 / 0
     - +0.08
     - 48% utilization

Scan stitching made eight serpentine chains of 1,690 flops (one of 1,683), with four lockup latches where a chain changes clock tree, every synchronizer's second stage right after its first, and the falling-edge flops first. The project's scan shift simulation passed on all eight chains.

The clock tree missed its insertion target:

.. list-table::
   :header-rows: 1

   * - Figure
     - Trial (run 02)
     - This run
     - Target
   * - ``clk_core`` insertion from ``clk_pll``, derated
     - 3.25 to 3.90
     - 3.87 to 4.34
     - 3.5
   * - ``clk_core`` insertion from ``clk_ref``, derated
     - 3.12 to 3.76
     - 3.91 to 4.39
     - 3.5
   * - pin to root buffer output
     - 1.43 to 1.58
     - 1.52 to 1.56
     -
   * - skew, no derates
     - 0.30
     - 0.46
     - 0.6
   * - ``clk_cfg`` against ``clk_core`` at the crossing
     - 1.0 to 1.9
     - 0.28
     - 0.6

Causes found and fixed in this run: the tree builder put the first trunk buffer away from the pin and added inverters on the way to the switch (the root then arrived at 1.9 to 2.2 ns; one clkbuf_16 at each pin driving its leg gate brought it to 1.4 to 1.6 ns); it balanced the ``clk_pll`` leg's flops against the core tree with a chain of 13 to 21 cells (the leg gates are now detached while the tree is built); the SRAMs' port-1 clock pins on the macros' far edges were the latest sinks (each now has its own leaf); and the tree was built from the sinks' centre, 0.6 mm from the switch, reaching the search units' clock gates 1.2 ns after the root although they hold three quarters of the sinks (a second build now puts those gates at its top, about 0.7 ns earlier). ``clk_cfg`` gets delay cells ahead of its tree until it lies within about 0.25 ns of ``clk_core`` at the crossing.

What is left is the depth of the tree below the root, 2.3 to 2.8 ns, and the switch path itself: pin buffer 0.47 ns, leg gate 0.43, OR gate 0.22 and root buffer 0.40, 1.4 to 1.6 ns against the 1.3 ns that the specification's budget gives trunk and switch. Sinks lie up to 1.96 mm from the switch, against the 1.4 mm that the budget assumes. On the earlier 32,650-cell netlist the same stages met the budget (3.17 to 3.41 ns from ``clk_pll``, 3.25 to 3.49 from ``clk_ref``, skew 0.23 ns), so the 40-candidate search's extra sinks and area are what push it over. Two floorplan moves were tried and taken back: C between P0 and P2 blocked the centre and made the tree 0.4 ns later, and the switch at the sink centroid changed nothing measurable. The SRAMs' port-1 clock pins can be tied low, since port 1 is never selected, which removes seven far sinks.

A partial sign-off run on this layout (antenna, slack, clocks, electrical) gave:

- electrical: 28 of 28 items pass;
- antenna: 5 nets fail, down from 72 (the ``clk_ref`` leg trunk, three scan data nets and one buffer input); the router's own check reads the met4 side-area ratio about 4.5 times lower than the sign-off command on the same pin (1,108 against 4,931), so repair runs with an 80% margin;
- slack: setup passes in every mode and corner (worst +0.73 ns); removal in monitor fails by 1.27 ns on the release of the core reset into its synchronizer on ``clk_core``, and one shift hold path fails by 0.10 ns after routing (``dem_slow_ack`` into its synchronizer);
- clocks: the clock-pin slew at typical is 150.56 ps on 36 pins against 150 ps.

Not run on this layout: DRC, LVS, power and IR drop.
