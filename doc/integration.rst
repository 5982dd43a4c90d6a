Integration notes
=================

These notes are for the team that places Panpipe-ACQ beside the demodulator and the host. The ports and registers are given in the interface page, and the clocking in the specification.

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

Views
-----

The repaired layout is ``build/flow/eco.gds`` and ``eco.def``, which ``make signoff`` signs off. ``make views`` writes the hand-off views of that layout under ``build/flow/views``:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``panpipe_acq.lef``
     - the abstract, with signal pins on met2 and met3, supply pins on met5, and every layer closed beyond a band along the edge, the keep-out included
   * - ``panpipe_acq_MODE_CORNER.lib``
     - timing models of ``acquisition`` and ``monitor`` at ``ss_100C_1v60``, ``tt_025C_1v80`` and ``ff_n40C_1v95``, each written with only its corner loaded and with extracted parasitics
   * - ``panpipe_acq_MODE.sdc``
     - the constraints of each functional mode behind the clock tree

The models leave out the exceptions that name internal points (``-through`` or ``-to`` a pin inside the block), so they may be tighter than the block's own timing. The hand-off SDC names internal register clock pins in its port budgets, so it serves the flat netlist only. The views have not been used in a top yet.
