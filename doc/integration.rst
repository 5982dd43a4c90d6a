Integration notes
=================

Panpipe-ACQ is placed beside the demodulator and the host as a hard block. The ports and registers are given in the interface page, the clocking in the specification, and the figures of the clock tree in the clock tree page.

Clocks and resets
-----------------

``clk_pll`` and ``clk_cfg`` must come from the same PLL, with ``clk_cfg`` divided by two outside the block and its rising edges aligned with those of ``clk_pll``, because the register crossing is timed as synchronous in acquisition. Both enter on the north edge beside the keep-out. ``clk_ref`` enters on the south edge below the clock switch and must run whenever the block is powered. ``clk_dem`` is asynchronous to all of them.

Hold ``core_rst_n`` low for at least three ``clk_ref`` cycles. ``clk_pll`` may be stopped during and after it: the switch comes up on ``clk_ref``. Before you stop ``clk_pll``, switch the core to ``clk_ref`` and wait for ``CLOCK_STATUS.busy`` to fall, because a switch toward a stopped ``clk_pll`` stops ``clk_core`` until ``clk_pll`` runs or a core reset.

Host sequence
-------------

1. After reset, wait for ``CLOCK_STATUS.ready``, write ``CLOCK_SELECT`` = 1 and wait for ``CLOCK_STATUS.on_pll``.
2. Write ``CONTROL`` with ``fft_mode`` and ``guard_enable`` and wait for ``STATUS[0]``. Read the mode and guard from ``ESTIMATE``.
3. Load the class table for the found mode: write ``CLASS_ADDR`` = 0 and then N/16 words to ``CLASS_DATA``.
4. Write ``CONTROL.fft_mode`` with the found mode, and ``SEARCH`` with ``start`` = 1, and wait for ``STATUS[2]``. The search takes ``passes`` + 1 symbols.
5. Set ``CONTROL.tmcc_enable``. Frames follow on the TMCC group of the demodulator port.
6. For standby, write ``CLOCK_SELECT`` = 0 and wait for ``on_pll`` to fall before the PLL is stopped. The TMCC decoder keeps running on ``clk_ref``, and ``dem_alarm`` reports the emergency-alarm flag.

Demodulator side
----------------

The demodulator has no back-pressure. Keep to one bin in each ``clk_dem`` cycle and one sample in every second one in acquisition, and to one of each in any eight ``clk_dem`` cycles while ``dem_slow_ack`` is high. Raise ``dem_slow_ack`` once the standby rate is in force after ``dem_slow_request`` rises, and hold it until the request falls. Take an output group when the synchronized update toggle changes and the group's valid bit is 1.

Placement and pins
------------------

The block is a 2,683.64 x 2,146.08 um rectangle whose northeast corner, 0.537 mm on a side, is a keep-out for the receiver PLL and its loop filter. The keep-out holds no cell, wire or grid of the block, but the abstract closes it with blockages on met1 to met5 because it lies inside the block's outline, so you must place the PLL there as an overlap that your flow allows, or leave the corner empty. The pin placement table of the interface page gives the edge and layer of every pin. In short, ``clk_pll`` and ``clk_cfg`` enter on the north edge beside the keep-out, the demodulator port and ``clk_dem`` are on the west edge, and ``clk_ref``, ``core_rst_n``, the register port and the test port are on the south edge. Signals use met1 to met4 inside the block, so met5 is free above it except for the block's own straps.

Power
-----

The block's grid is met1 rails, met4 straps at a pitch of 27.14 um and horizontal met5 straps 1.6 um wide at a pitch of 27.2 um for each net, ``VSS`` and ``VDD`` alternating 13.6 um apart, with the lowest ``VSS`` strap centred 19.04 um above the die's south edge. The supply pins are the ends of the met5 straps at the west and east edges, and each net also has a pin along its lowest met5 strap. Join the block from your own grid on met5 at both edges, or with vias from a layer above onto the straps. The static drop inside the block, fed at all its met5 pins, is 0.38% of the supply (6.92 mV, run 10), 13% of the 3% that the specification allows, so your grid may use the rest up to its pins.

Clocks at the pins
------------------

The clock tree page gives the insertion delay of ``clk_core`` from ``clk_pll`` and ``clk_ref`` to every sink at each corner. The timing models carry the delay from each clock pin to the registers at the ports, given in the table without derates (run 10). The early end of ``clk_pll`` is the switch's own synchronizers on that leg. Balance your tree to these delays, or time with propagated clocks, where the models' arcs include them.

.. list-table::
   :header-rows: 1

   * - Clock pin, mode
     - ss_100C_1v60 (ns)
     - ff_n40C_1v95 (ns)
   * - ``clk_pll``, acquisition
     - 1.342 to 3.024
     - 0.503 to 1.172
   * - ``clk_ref``, monitor
     - 2.340 to 3.018
     - 0.903 to 1.165
   * - ``clk_cfg``, both
     - 2.795 to 2.952
     - 1.045 to 1.099
   * - ``clk_dem``, both
     - 1.937 to 2.035
     - 0.744 to 0.802

Every port is timed against its clock's arrival at the register nearest the mean arrival of the block's tree, so a top tree that reaches the pin early by that insertion delay sees the budgets as the constraints give them. The demodulator's inputs hold by 0.106 ns at ff with a minimum input delay of 0 ns (``dem_bin_index[9]``, run 10), so their data may change up to 0.106 ns earlier than that budget assumes. Every output is driven by a register of the block.

Hand-off views
--------------

``make handoff`` writes the views of the signed-off layout to ``build/handoff``, and ``make handoff-check`` reads them back as this page assumes. ``manifest.json`` lists every file with its size and SHA-256 digest, the commit, the run and the sign-off report that judged the layout.

.. list-table::
   :header-rows: 1

   * - File
     - Contents and use
   * - ``panpipe_acq.gds``
     - the layout, with the SRAMs' cells
   * - ``panpipe_acq.lef``
     - the abstract: signal pins on met2 and met3, supply pins on met5, and every layer closed beyond a band along the edge, the keep-out included
   * - ``panpipe_acq_MODE_CORNER.lib``
     - timing models of ``acquisition`` and ``monitor`` at ``ss_100C_1v60``, ``tt_025C_1v80`` and ``ff_n40C_1v95``, each written with only its corner loaded and the sign-off run's parasitics. They rest on the SRAMs' typical Liberty, so the manifest marks them as estimates
   * - ``panpipe_acq.v``, ``panpipe_acq.pg.v``
     - the final netlist without tap, decap and fill cells for timing, and with every cell and its supply pins for layout comparison
   * - ``panpipe_acq_CORNER.spef``
     - the sign-off run's parasitics at the three corners
   * - ``panpipe_acq_MODE.sdc``
     - the constraints of ``acquisition``, ``monitor`` and ``shift`` as plain commands, with every budget as a number and every exception under its written reason. Read them with ``panpipe_acq.v`` and the SPEF for flat timing of the block

Time the models with your own 5% cell derate on the block's instance, as on any cell, because their delay arcs carry no derate while their setup and hold arcs carry the block's. The models cannot carry the bounds on ``dem_slow_ack``, which crosses into ``clk_core``, and ``core_rst_n``, so bound those in your constraints. The kit's SRAM Liberty limits the address and mask pins to a 0.04 ns slew, which no cell drives at the slow corner, and the block was signed off against 1.0 ns there.

The hand-off check compares each model's port timing with the flat block on the same netlist and parasitics. A model may give a port up to 25 ps more slack than the flat block, half of the 50 ps hold uncertainty, and up to 100 ps less, a quarter of the 0.40 ns setup uncertainty at 75 MHz. In run 10 the models came within -44.6 to +6.0 ps of the flat block over 562 port checks in each mode and corner, and a test top with a register at each port met setup and hold in both modes at ss and ff. The test top was placed but not routed, and its clocks were ideal.
