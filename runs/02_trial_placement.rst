Run 02: first placement and trial clock tree
============================================

The first full-size netlist (32,650 cells, ``CANDIDATES`` = 32) went through the floorplan, macro and pin placement, the power grid, the scan swap, global and detailed placement and a trial clock tree, all at the slow corner with 5% derates and a 10% derate on the SRAMs.

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - Die
     - 2656.5 x 2124.3 um, keep-out 531.3 um
   * - Starting utilization
     - 46.0% of the outline less the keep-out
   * - Setup after placement, ideal clocks
     - WNS +0.58 ns, TNS 0
   * - Global-route estimate
     - 12.1% of met1 to met4 used, one edge over by one track
   * - Setup after the trial tree
     - WNS +0.47 ns, TNS 0
   * - ``clk_core`` insertion from ``clk_pll``
     - 3.25 to 3.90 ns, against 3.5
   * - ``clk_core`` insertion from ``clk_ref``
     - 3.12 to 3.76 ns, against 3.5
   * - ``clk_core`` skew
     - 0.30 ns without derates
   * - ``clk_cfg`` against ``clk_core`` at the crossing registers
     - 1.0 to 1.9 ns apart, against 0.6

The worst setup path ran inside the guard search's decision, from ``advanced[0]`` to ``update_timing[12]``, 18 cells. Setup is within the 5% of the period that the first placement aims at.

The trial tree missed the insertion budget. The first try gave 4.48 ns from ``clk_pll``. Larger leaf clusters took about 0.3 ns off, moving the first buffer of each clock pin's trunk from beside the switch to the pin took another 0.3 ns (the pin's driver no longer pulls a millimetre of wire with a slow edge), and a placement density of 0.8 in place of 0.6 took 0.1 ns. The latest sinks were the SRAMs' port-1 clock pins on the macros' far edges, and the farthest flop lay 1.52 mm from the switch, against the plan's 1.4 mm. The trial did not balance ``clk_cfg`` against ``clk_core``, and the tree builder balanced the ``clk_pll`` leg's own flops with a chain of 13 small buffers. These went to the clock-tree stage.

Keeping ``clk_core`` sinks out of the west strip with a placement region was tried and taken back: the placer pushed every other cell east of it and global routing rose to 72%.

Not run here: hold, the monitor mode, the fast corner and routing.
