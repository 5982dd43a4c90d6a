Clock tree
==========

``clk_core`` is one tree for both functional modes. It starts at the clock switch's root inverter, which takes ``clk_pll`` in acquisition and ``clk_ref`` in monitor, and it reaches 12,836 clock pins, the seven SRAMs' ``clk0`` pins and the 62 spare flip-flops among them. The specification limits its insertion from either pin to 3.5 ns, its skew to 0.6 ns, and the skew between ``clk_cfg`` and ``clk_core`` at the registers of the register crossing to 0.6 ns.

Structure
---------

Each pin drives its leg gate in the switch through a trunk of two clock inverters, one at the pin and one halfway, over about 1.06 mm. The leg gates are four-drive clock gates, and their outputs meet in a NOR gate followed by the root inverter. The root net carries the two search units' clock gates, each placed at the middle of the registers that it clocks, the root of the spare flip-flops' branch, and a clock buffer halfway to the root inverter of the ungated tree. The tree builder builds the trees below these cells from clock inverters, with leaf clusters of up to 64 sinks.

The ungated tree and the spare branch grow from a clock inverter. Below a clock buffer the tree builder added an inverter of fanout one to keep the polarity, so the far west branch to the class table and the register file took three stages, 0.61 ns, before its first fork. From an inverter the ungated tree is about 0.44 ns faster than the gated trees, which hold three quarters of the sinks and set the insertion, so the flow delays it again until its latest sink is just ahead of the latest gated sink. The delay is a clock buffer halfway between the switch and the ungated tree's root, where it also drives half of the long wire. Each SRAM's ``clk0`` has a leaf of its own on the branch that clocks its address registers. The ``clk_cfg`` tree starts at its own pin and is delayed by clock buffers behind its test mux until it meets ``clk_core`` at the crossing registers.

Results
-------

The figures are of the layout of release 1.3 (run 17), timed by the clock report with the sign-off run's parasitics of each corner. Insertion is derated as the constraints derate it and is given to the latest sink. Skew and crossing skew are without derates.

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion from ``clk_pll`` (ns)
     - Insertion from ``clk_ref`` (ns)
     - Skew (ns)
     - Crossing skew (ns)
   * - ss_100C_1v60
     - 3.037 to 3.384
     - 3.073 to 3.420
     - 0.331
     - 0.171
   * - tt_025C_1v80
     - 1.709 to 1.893
     - 1.729 to 1.913
     - 0.175
     - 0.081
   * - ff_n40C_1v95
     - 1.164 to 1.288
     - 1.175 to 1.299
     - 0.118
     - 0.043
   * - Limit
     - 3.5
     - 3.5
     - 0.6
     - 0.6

The limits hold at the slow corner, where the block has 116 ps of insertion margin from ``clk_pll`` and 80 ps from ``clk_ref``. The aim of 3.35 ns is missed by 34 and 70 ps. The skew is the same in both modes because the tree below the root inverter is shared.

At ss the worst insertion splits as follows.

.. list-table::
   :header-rows: 1

   * - Pin
     - Pin to leg gate (ns)
     - Switch (ns)
     - Root to latest sink (ns)
   * - ``clk_pll``
     - 0.528
     - 0.696
     - 2.160
   * - ``clk_ref``
     - 0.494
     - 0.766
     - 2.160

The latest sinks are frequency search registers at the ends of their gated tree. From the root inverter the clock gate takes 0.50 ns and an inverter of fanout one, which the tree builder adds for the polarity, 0.16 ns, before five levels of clock inverters. The switch takes 70 ps longer on the ``clk_ref`` leg than on the ``clk_pll`` leg.

Reproducing the figures
-----------------------

``make signoff`` runs the clock report at each corner on the repaired layout with the sign-off run's parasitics, and writes ``build/owncheck/clock_report/``. The run records give the trials behind this structure (runs 06, 09 and 17).
