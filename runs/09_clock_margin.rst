Run 09: clock insertion margin
==============================

Run 08 met the ``clk_core`` insertion limit of 3.5 ns with 134 ps to spare from ``clk_pll`` and 43 ps from ``clk_ref``, and run 06 had seen the tree builder move the result by 0.4 ns between nearly equal netlists. This run aims at 3.35 ns from either pin with the skew and the crossing skew within 0.6 ns. Each trial is a layout from synthesis to routing in a results folder of its own, measured by the clock report on the routed layout with parasitics extracted as the sign-off run extracts them (the kit's maximum rules and its cut resistances). Every insertion figure is derated, at ss, to the latest ``clk_core`` sink.

The flow's own extraction, which the earlier records used for trials, reads these trees 0.13 to 0.17 ns faster than sign-off's. On run 08's layout it gave 3.24 and 3.28 ns where sign-off gave 3.37 and 3.46 ns, so every trial below was measured again with sign-off's extraction.

Where the time goes
-------------------

The worst insertion from each pin splits into the trunk from the pin to the leg gate, the switch (leg gate, NOR gate and root inverter), and the tree from the root inverter's output to the latest sink.

.. list-table::
   :header-rows: 1

   * - Layout
     - Pin
     - Pin to switch
     - Switch
     - Root to leaf
     - Insertion
   * - run 08
     - ``clk_pll``
     - 0.501
     - 0.794
     - 2.069
     - 3.364
   * - run 08
     - ``clk_ref``
     - 0.500
     - 0.888
     - 2.069
     - 3.456
   * - inverter trunks (f73c92b), after repair
     - ``clk_pll``
     - 0.527
     - 0.691
     - 2.123
     - 3.341
   * - inverter trunks (f73c92b), after repair
     - ``clk_ref``
     - 0.480
     - 0.756
     - 2.123
     - 3.359

In run 08 the two-drive leg gate took 0.5 ns behind the long trunk, whose one clock buffer at the pin left a 0.33 ns edge at the gate. The tree below the root is the builder's, with the search units' gates at the middle of their registers and hung on the root net (run 06). Its latest sinks were in the frequency search in run 08 and are in the TMCC decoder and the class table, at the far west of the die, on the later layouts.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - From ``clk_pll``
     - From ``clk_ref``
     - Kept
   * - 1. four-drive leg gates (fd40408)
     - 3.419
     - 3.441
     - yes
   * - 2. trial 1 with the trunk and switch nets routed at twice the width and spacing
     - 3.474
     - 3.467
     - no
   * - 3. trial 1 with a second clock buffer halfway along each trunk
     - 3.627
     - 3.632
     - no
   * - 4. trial 1 with the trunk as two clock inverters, the second by the leg gate
     - 3.330
     - 3.392
     - 
   * - 5. as 4, with the second inverter halfway (f73c92b)
     - 3.341
     - 3.359
     - yes
   * - 6. as 5, with the sinks west of 0.7 or 0.9 mm on a buffer of their own at their middle
     - 3.467 or 3.416 (``clk_pll``)
     - 
     - no

Trial 1 saves 19 ps in the ``clk_pll`` leg's switch and 64 ps in the ``clk_ref`` leg's, but the tree builder's result below the root moved by 0.07 ns with the new netlist, so the gain at the latest sink is small. Wide wires in trial 2 added capacitance that the single trunk buffer then drove more slowly. In trial 3 the halfway buffer's own two stages cost more than the wire that it split. The inverter pair of trials 4 and 5 gives the leg gate a sharp edge and takes a stage less than a buffer, so the switch takes 0.06 to 0.1 ns less. With the second inverter at 0.3, 0.4, 0.5, 0.7 and 0.95 of the way to the gate, the ``clk_ref`` insertion was 3.364, 3.373, 3.359, 3.375 and 3.398 ns, so halfway was kept. A west branch of its own (trial 6) put the sinks there behind another buffer and the builder's root buffer, and made them later.

On the kept layout the clk_cfg delay loop of the tree stage now tries every delay cell at each step and keeps the one that brings clk_cfg closest to clk_core at the register crossing, passing over a cell that leaves a slow edge. Its fixed thresholds had chosen a cell 0.4 ns too long on the trial 1 tree (crossing -0.38 ns), and a two-drive buffer then broke the 1 ns clock-pin slew limit at sign-off (1.003 ns).

Result
------

The aim is met from ``clk_pll`` (3.341 ns) and missed by 9 ps from ``clk_ref`` (3.359 ns), which now has 141 ps to the limit against 44 ps in run 08. Skew without derates is 0.294 ns and the crossing skew 0.204 ns. The repair stage left the insertion as it was. What is left is the tree below the root (2.12 ns), whose far west branch is built by the tree builder to the TMCC decoder, 1.3 mm from the switch. The figures of the signed-off layout, with tt and ff, are in the run record of the release and the clock tree page.

The setup slack of the same layout before this change (fd40408) fell to +0.948 ns from run 08's +1.367 ns on a guard-search CORDIC path, whose data path came out 0.3 ns longer after placement. The slack is a figure of placement as much as of the tree and was not chased.
