Clock tree
==========

``clk_core`` is one tree for both functional modes. It starts at the clock switch's root inverter, which takes ``clk_pll`` in acquisition and ``clk_ref`` in monitor, and it reaches 12,832 clock pins, the seven SRAMs' ``clk0`` pins behind their gates and the 58 spare flip-flops among them. The specification limits its insertion from either pin to 3.5 ns, its skew to 0.6 ns, and the skew between ``clk_cfg`` and ``clk_core`` at the registers of the register crossing to 0.6 ns.

Structure
---------

Each pin drives its leg gate in the switch through a trunk of two clock inverters, one at the pin and one halfway, over about 1.06 mm. The leg gates are four-drive clock gates, and their outputs meet in a NOR gate followed by the root inverter. The root net carries the two search units' clock gates, each placed at the middle of the registers that it clocks, the roots of the spare flip-flops' branch and of the history SRAMs' branch, and a clock buffer halfway to the root inverter of the ungated tree. The tree builder builds the trees below these cells from clock inverters, with leaf clusters of up to 64 sinks. It builds them for latency and skew alone, without timing the data paths, because at the faster grade's period it stopped while it timed them, and the stage's timing repair follows the tree.

The ungated tree and the spare branch grow from a clock inverter. Below a clock buffer the tree builder added an inverter of fanout one to keep the polarity, so the far west branch to the class table and the register file took three stages, 0.61 ns, before its first fork. From an inverter the ungated tree is about 0.44 ns faster than the gated trees, which hold three quarters of the sinks and set the insertion, so the flow delays it again until its latest sink is just ahead of the latest gated sink. The delay is a clock buffer halfway between the switch and the ungated tree's root, where it also drives half of the long wire. Each SRAM's ``clk0`` is driven by its own clock gate, which stands at the pin and is the clock's leaf. The tree builder builds the ungated tree to the gates of P0 to P3 and C, and the flow then moves each gate up its branch to the net two inverters above its leaf, so that the gate's 0.3 ns takes the place of those two stages. Where ``clk0`` would still come more than 0.1 ns ahead of its address registers, a delay cell goes in front of the gate. The history SRAMs' address registers hang below the guard search's gate, so no ungated sink stands near H0 and H1. Their gates hang on a branch of their own from the root net, which is balanced to those registers by delay cells at its root, because in the ungated tree they drew it out to the east column and made it 0.39 ns later than the gated trees. ``clk_dem`` is built through the FIFOs' 32 word gates, each placed at the middle of its word's registers. The tree builder balances the gated storage against the ungated port registers, pointers and synchronizers, and the clock report checks that the port registers stay within 0.5 ns of the mean ``clk_dem`` arrival. The ``clk_cfg`` tree starts at its own pin and is delayed by clock buffers behind its test mux until it meets ``clk_core`` at the crossing registers.

Results
-------

The figures are of the layout of release 1.5 (run 23), timed by the clock report with the sign-off run's parasitics of each corner. Insertion is derated as the constraints derate it and is given to the latest sink. Skew and crossing skew are without derates.

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion from ``clk_pll`` (ns)
     - Insertion from ``clk_ref`` (ns)
     - Skew (ns)
     - Crossing skew (ns)
     - ``clk_dem`` port registers from its mean (ns)
   * - ss_100C_1v60
     - 2.960 to 3.403
     - 2.984 to 3.428
     - 0.422
     - 0.136
     - -0.073 to +0.008
   * - tt_025C_1v80
     - 1.634 to 1.907
     - 1.647 to 1.920
     - 0.260
     - 0.113
     - -0.027 to +0.023
   * - ff_n40C_1v95
     - 1.099 to 1.297
     - 1.106 to 1.304
     - 0.189
     - 0.097
     - -0.015 to +0.018
   * - Limit
     - 3.5
     - 3.5
     - 0.6
     - 0.6
     - 0.5

The limits hold at the slow corner, where the block has 97 ps of insertion margin from ``clk_pll`` and 72 ps from ``clk_ref``, inside the bound of 3.47 ns of this release. The aim of 3.35 ns, met in release 1.4, is missed by 53 and 78 ps. The skew is the same in both modes at ss because the tree below the root inverter is shared. Its earliest end is P0's ``clk0``, 2.980 ns at ss, 18 ps ahead of P0's earliest address register, and the earliest register is a request register of P1 at 2.819 ns without derates. Every SRAM's ``clk0`` arrives within 0.06 ns of its address registers at ss, and the 58 spare flip-flops at 3.196 to 3.266 ns from ``clk_pll``.

At ss the worst insertion splits as follows.

.. list-table::
   :header-rows: 1

   * - Pin
     - Pin to leg gate (ns)
     - Switch (ns)
     - Root to latest sink (ns)
   * - ``clk_pll``
     - 0.533
     - 0.740
     - 2.130
   * - ``clk_ref``
     - 0.491
     - 0.807
     - 2.130

The latest sinks are frequency search registers at the ends of their gated tree, as in releases 1.3 and 1.4. Root to sink is 73 ps longer than release 1.4's 2.057 ns on this placement, which accounts for most of the lost margin, and the pins and the switch take 8 to 15 ps longer. The skew grew from 0.229 to 0.422 ns at ss, between the bin store's request registers, now the earliest sinks, and the frequency search's latest. Whether building without the data paths changed how the builder balances the bin store's branch was not examined.

Reproducing the figures
-----------------------

``make signoff`` runs the clock report at each corner on the repaired layout with the sign-off run's parasitics, and writes ``build/owncheck/clock_report/``. The run records give the trials behind this structure (runs 06, 09, 17, 19 and 22).
