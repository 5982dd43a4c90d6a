Run 06: core clock insertion
============================

Run 04 missed the ``clk_core`` insertion limit of 3.5 ns by about 1 ns (4.00 to 4.55 ns from ``clk_pll``). This run is a series of layouts from synthesis to GDS, each built by ``make final`` in a results folder of its own, and measured with the clock report on the routed database and the flow's extraction. Every figure below is derated, at ss, from the pin through the switch to the latest ``clk_core`` sink, unless it says otherwise.

Cause and fix
-------------

The path of run 04 split into the switch (pin buffer, leg gate, OR gate and root buffer, 1.6 ns) and the tree below the root (2.4 to 3.0 ns). Four causes were found in the timing paths, and each change was kept once a routed layout showed its effect.

The latest sinks of run 04 were registers on a leaf branch that also drove the leaves added for the SRAMs' clock pins. Those of port 1 stand on the far side of each macro, so 0.9 mm of leaf wire loaded that branch. Port 1 is never selected, and its clock is now held low in the RTL (9f33291).

The tree builder started the core tree with a buffer of its own, 0.8 mm from the switch, in series with the switch's root buffer (edd6c2c). The OR gate and the root buffer are each two stages inside and took 0.76 ns together. The same function as a NOR gate and a clock inverter put the root 0.28 ns earlier when the cells were swapped on the same database (1.34 against 1.62 ns), and the RTL now has that pair (a96f5a2).

With the new switch, the tree builder put the two search-unit clock gates at the third or fourth level of the tree and padded the ungated branches to match, so that the gated branches, which clock three quarters of the sinks, set the latency at 2.3 to 2.5 ns below the root. The placer had also left each gate beside its enable logic, up to 0.6 mm from its registers. In the tree stage each gate now moves to the middle of its registers, the core tree is built again without the gates, and the gates then hang on the root net (f5bc4d2). Taking out the tree builder's root buffer as well made the ungated tree 0.25 ns early, and the skew reached 0.54 ns, so that buffer stays and holds the ungated branches near the gated ones.

A trial of copying each search-unit gate to every leaf cluster (311 copies) came to the same latency within the tree builder's scatter between netlists, and it was dropped. The tree builder's result moved by up to 0.4 ns between netlists that differed only slightly, which is why each change was judged on a routed layout.

Results
-------

.. list-table::
   :header-rows: 1

   * - Layout
     - From ``clk_pll``
     - From ``clk_ref``
     - Skew
     - Crossing
   * - run 04, sign-off's extraction
     - 4.00 to 4.55
     - 4.07 to 4.63
     - 0.53
     - 0.39
   * - port 1 clock held low
     - 3.25 to 3.68
     - 3.27 to 3.70
     - 0.41
     - 0.25
   * - NOR gate and root inverter
     - 3.42 to 3.70
     - 3.48 to 3.76
     - 0.26
     - 0.59
   * - gates at the root, no tree root buffer
     - 2.74 to 3.31
     - 2.78 to 3.35
     - 0.54
     - 0.40
   * - gates at the root, tree root buffer kept (f5bc4d2)
     - 2.95 to 3.34
     - 3.00 to 3.39
     - 0.37
     - 0.40

Skew and crossing are without derates. On the last layout the switch takes 1.34 ns to the root inverter's output, the search-unit branches reach their sinks 2.81 to 3.10 ns after the pin without derates, and the ungated ones 2.88 to 3.18 ns.

Sign-off was run with ``--only slack,antenna,clocks,electrical`` on the last layout before the repair stage. The clocks check passed 30 of 30 (clock-pin slew and port skew included) and setup held by 1.267 ns at ss in acquisition. It failed removal in monitor at the core reset synchronizer (-0.808 ns at ss), which the repair stage of run 05 handles, 13 nets over the antenna ratio, and the port-buffer rule at ``core_rst_n``, whose buffer the tree stage's setup repair had taken out. The port nets are now held through the repairs (39fde77).
