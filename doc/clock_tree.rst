Clock tree
==========

``clk_core`` is one tree for both functional modes. It starts at the clock switch's root inverter, which takes ``clk_pll`` in acquisition and ``clk_ref`` in monitor, and it reaches 12,842 clock pins, the seven SRAMs' ``clk0`` pins behind their gates and the 68 spare flip-flops among them. The specification limits its insertion from either pin to 3.5 ns, its skew to 0.6 ns, and the skew between ``clk_cfg`` and ``clk_core`` at the registers of the register crossing to 0.6 ns.

Structure
---------

Each pin drives its leg gate in the switch through a trunk of two clock inverters, one at the pin and one halfway, over about 1.06 mm. The leg gates are four-drive clock gates, and their outputs meet in a NOR gate followed by the root inverter. The root net carries the two search units' clock gates, each placed at the middle of the registers that it clocks, the roots of the spare flip-flops' branch and of the history SRAMs' branch, and a clock buffer halfway to the root inverter of the ungated tree. The tree builder builds the trees below these cells from clock inverters, with leaf clusters of up to 64 sinks.

The ungated tree and the spare branch grow from a clock inverter. Below a clock buffer the tree builder added an inverter of fanout one to keep the polarity, so the far west branch to the class table and the register file took three stages, 0.61 ns, before its first fork. From an inverter the ungated tree is about 0.44 ns faster than the gated trees, which hold three quarters of the sinks and set the insertion, so the flow delays it again until its latest sink is just ahead of the latest gated sink. The delay is a clock buffer halfway between the switch and the ungated tree's root, where it also drives half of the long wire. Each SRAM's ``clk0`` is driven by its own clock gate, which stands at the pin and is the clock's leaf. The tree builder builds the ungated tree to the gates of P0 to P3 and C, and the flow then moves each gate up its branch to the net two inverters above its leaf, so that the gate's 0.3 ns takes the place of those two stages. Where ``clk0`` would still come more than 0.1 ns ahead of its address registers, a delay cell goes in front of the gate. The history SRAMs' address registers hang below the guard search's gate, so no ungated sink stands near H0 and H1. Their gates hang on a branch of their own from the root net, which is balanced to those registers by delay cells at its root, because in the ungated tree they drew it out to the east column and made it 0.39 ns later than the gated trees. ``clk_dem`` is built through the FIFOs' 32 word gates, each placed at the middle of its word's registers. The tree builder balances the gated storage against the ungated port registers, pointers and synchronizers, and the clock report checks that the port registers stay within 0.5 ns of the mean ``clk_dem`` arrival. The ``clk_cfg`` tree starts at its own pin and is delayed by clock buffers behind its test mux until it meets ``clk_core`` at the crossing registers.

Results
-------

The figures are of the layout of release 1.4 (run 19), timed by the clock report with the sign-off run's parasitics of each corner. Insertion is derated as the constraints derate it and is given to the latest sink. Skew and crossing skew are without derates.

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion from ``clk_pll`` (ns)
     - Insertion from ``clk_ref`` (ns)
     - Skew (ns)
     - Crossing skew (ns)
     - ``clk_dem`` port registers from its mean (ns)
   * - ss_100C_1v60
     - 3.075 to 3.315
     - 3.104 to 3.345
     - 0.229
     - 0.065
     - -0.057 to -0.019
   * - tt_025C_1v80
     - 1.705 to 1.854
     - 1.717 to 1.867
     - 0.143
     - 0.084
     - -0.017 to +0.005
   * - ff_n40C_1v95
     - 1.150 to 1.266
     - 1.159 to 1.274
     - 0.110
     - 0.071
     - -0.010 to +0.008
   * - Limit
     - 3.5
     - 3.5
     - 0.6
     - 0.6
     - 0.5

The limits hold at the slow corner, where the block has 185 ps of insertion margin from ``clk_pll`` and 155 ps from ``clk_ref``, and the aim of 3.35 ns is met by 5 ps from ``clk_ref``. The skew is the same in both modes at ss because the tree below the root inverter is shared. Its earliest end is P1's ``clk0``, 3.075 ns at ss, 7 ps ahead of P1's earliest address register. Every SRAM's ``clk0`` arrives within 0.09 ns of its address registers at ss, and the 64 spare flip-flops at 3.090 to 3.187 ns from ``clk_pll``.

At ss the worst insertion splits as follows.

.. list-table::
   :header-rows: 1

   * - Pin
     - Pin to leg gate (ns)
     - Switch (ns)
     - Root to latest sink (ns)
   * - ``clk_pll``
     - 0.525
     - 0.733
     - 2.057
   * - ``clk_ref``
     - 0.482
     - 0.806
     - 2.057

The latest sinks are frequency search registers at the ends of their gated tree, as in release 1.3. Root to sink is 0.10 ns shorter than release 1.3's 2.160 ns on this placement, and the switch takes 37 and 40 ps longer on the two legs.

Reproducing the figures
-----------------------

``make signoff`` runs the clock report at each corner on the repaired layout with the sign-off run's parasitics, and writes ``build/owncheck/clock_report/``. The run records give the trials behind this structure (runs 06, 09, 17 and 19).
