Clock tree
==========

``clk_core`` is one tree for both functional modes. It starts at the clock switch's root inverter, which takes ``clk_pll`` in acquisition and ``clk_ref`` in monitor, and it reaches 12,839 clock pins, the seven SRAMs' ``clk0`` pins behind their gates and the 58 spare flip-flops among them. The specification limits its insertion from either pin to 3.5 ns, its skew to 0.6 ns, and the skew between ``clk_cfg`` and ``clk_core`` at the registers of the register crossing to 0.6 ns.

Structure
---------

Each pin drives its leg gate in the switch through a trunk of two clock inverters, one at the pin and one halfway, over about 1.06 mm. The leg gates are four-drive clock gates, and their outputs meet in a NOR gate followed by the root inverter. The root net carries the two search units' clock gates, each placed at the middle of the registers that it clocks, the roots of the spare flip-flops' branch and of the history SRAMs' branch, and the root inverter of the ungated tree, or a delay buffer halfway to it where the flow adds one. The tree builder builds the trees below these cells from clock inverters, with leaf clusters of up to 64 sinks. It builds them for latency and skew alone, without timing the data paths, because at the faster grade's period it stopped while it timed them, and the stage's timing repair follows the tree.

The ungated tree and the spare branch grow from a clock inverter. Below a clock buffer the tree builder added an inverter of fanout one to keep the polarity, so the far west branch to the class table and the register file took three stages, 0.61 ns, before its first fork. From an inverter the ungated tree can come up to about 0.44 ns ahead of the gated trees, which hold three quarters of the sinks and set the insertion, so the flow delays it again until its latest sink is just ahead of the latest gated sink. The delay is a clock buffer halfway between the switch and the ungated tree's root, where it also drives half of the long wire, and goes in only while the ungated tree is more than 0.1 ns ahead and a buffer brings it at least 20 ps closer without making it late. In run 25 the tree stage found the ungated tree 0.106 ns ahead and added no buffer, so the root net drives the ungated tree's root inverter directly. Each SRAM's ``clk0`` is driven by its own clock gate, which stands at the pin and is the clock's leaf. The tree builder builds the ungated tree to the gates of P0 to P3 and C, and the flow then moves each gate up its branch to the net two inverters above its leaf, so that the gate's 0.3 ns takes the place of those two stages. Where ``clk0`` would still come more than 0.1 ns ahead of its address registers, a delay cell goes in front of the gate. The history SRAMs' address registers hang below the guard search's gate, so no ungated sink stands near H0 and H1. Their gates hang on a branch of their own from the root net, which is balanced to those registers by delay cells at its root, because in the ungated tree they drew it out to the east column and made it 0.39 ns later than the gated trees. ``clk_dem`` is built through the FIFOs' 32 word gates, each placed at the middle of its word's registers. The tree builder balances the gated storage against the ungated port registers, pointers and synchronizers, and the clock report checks that the port registers stay within 0.5 ns of the mean ``clk_dem`` arrival. The ``clk_cfg`` tree starts at its own pin and is delayed by clock buffers behind its test mux until it meets ``clk_core`` at the crossing registers.

Results
-------

The figures are of the layout of release 1.6 (run 25), timed by the clock report with the sign-off run's parasitics of each corner. Insertion is derated as the constraints derate it and is given to the latest sink. Skew and crossing skew are without derates.

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion from ``clk_pll`` (ns)
     - Insertion from ``clk_ref`` (ns)
     - Skew (ns)
     - Crossing skew (ns)
     - ``clk_dem`` port registers from its mean (ns)
   * - ss_100C_1v60
     - 3.107 to 3.350
     - 3.145 to 3.388
     - 0.231
     - 0.153
     - -0.036 to 0.000
   * - tt_025C_1v80
     - 1.727 to 1.885
     - 1.742 to 1.900
     - 0.150
     - 0.088
     - -0.003 to +0.016
   * - ff_n40C_1v95
     - 1.153 to 1.285
     - 1.161 to 1.293
     - 0.126
     - 0.071
     - 0.000 to +0.014
   * - Limit
     - 3.5
     - 3.5
     - 0.6
     - 0.6
     - 0.5

The limits hold at the slow corner, where the block has 150 ps of insertion margin from ``clk_pll`` and 112 ps from ``clk_ref``, inside the bound of 3.47 ns of this release. The aim of 3.35 ns is met from ``clk_pll`` and missed by 38 ps from ``clk_ref``. The skew is the same in both modes at ss because the tree below the root inverter is shared. Its earliest end is a request register of P1, 3.107 ns at ss and 2.959 ns without derates. At the tree stage every SRAM's ``clk0`` came within 0.040 ns of the mean of its address registers, with one delay cell in front of each gate of P0 to P3 and C. At ss the clock report puts each ``clk0`` between 49 ps after its earliest address register (P1) and 74 ps ahead of it (C), and the 58 spare flip-flops at 3.117 to 3.257 ns from ``clk_pll``.

At ss the worst insertion splits as follows.

.. list-table::
   :header-rows: 1

   * - Pin
     - Pin to leg gate (ns)
     - Switch (ns)
     - Root to latest sink (ns)
   * - ``clk_pll``
     - 0.537
     - 0.727
     - 2.086
   * - ``clk_ref``
     - 0.503
     - 0.799
     - 2.086

The latest sinks are bin store registers at the end of the ungated tree, 35 ps after the latest sink of the frequency search's gated tree, where releases 1.3 to 1.5 had frequency search registers. Root to sink is 44 ps shorter than release 1.5's 2.130 ns, the pins take 4 and 12 ps longer, and the switch takes 13 and 8 ps less. The skew fell from 0.422 to 0.231 ns at ss, between a request register of P1 and the bin store's latest register.

Reproducing the figures
-----------------------

``make signoff`` runs the clock report at each corner on the repaired layout with the sign-off run's parasitics, and writes ``build/owncheck/clock_report/``. The run records give the trials behind this structure (runs 06, 09, 17, 19 and 22).
