Integration notes
=================

Panpipe-ACQ is placed beside the demodulator and the host as a hard block. The ports and registers are given in the interface page, the clocking in the specification, and the figures of the clock tree in the clock tree page.

Clocks and resets
-----------------

The block serves two speed grades from one layout. In the 75 MHz grade ``clk_pll`` runs at 13.333 ns and in the faster grade at 10.254 ns (97.524 MHz, twelve times the 512/63 MHz sample rate), and ``clk_cfg`` runs at twice ``clk_pll``'s period in both, 26.666 or 20.508 ns. Take the hand-off constraints and timing models of the grade at which your PLL runs (the faster grade's files carry ``_fast`` in their names). ``clk_ref``, ``clk_dem``, scan shift and every port budget are the same at both grades.

``clk_pll`` and ``clk_cfg`` must come from the same PLL, with ``clk_cfg`` divided by two outside the block and its rising edges aligned with those of ``clk_pll`` within the window given below under the top's budgets, because the register crossing is timed as synchronous in acquisition. Both enter on the north edge beside the keep-out. ``clk_ref`` enters on the south edge below the clock switch and must run whenever the block is powered. ``clk_dem`` is asynchronous to all of them.

Hold ``core_rst_n`` low for at least three ``clk_ref`` cycles. ``clk_pll`` may be stopped during and after it: the switch comes up on ``clk_ref``. Before you stop ``clk_pll``, switch the core to ``clk_ref`` and wait for ``CLOCK_STATUS.busy`` to fall, because a switch toward a stopped ``clk_pll`` stops ``clk_core`` until ``clk_pll`` runs or a core reset.

Host sequence
-------------

1. After reset, wait for ``CLOCK_STATUS.ready``, write ``CLOCK_SELECT`` = 1 and wait for ``CLOCK_STATUS.on_pll``. It comes once the demodulator has acknowledged ``dem_slow_request``, and no sooner than 127 core cycles after the core reset (5.3 us on ``clk_ref``).
2. Write ``CONTROL`` with ``fft_mode`` and ``guard_enable`` and wait for ``STATUS[0]``. Read the mode and guard from ``ESTIMATE``.
3. Load the class table for the found mode: write ``CLASS_ADDR`` = 0 and then N/16 words to ``CLASS_DATA``.
4. Write ``CONTROL.fft_mode`` with the found mode, and ``SEARCH`` with ``start`` = 1, and wait for ``STATUS[2]``. The search takes ``passes`` + 1 symbols.
5. Set ``CONTROL.tmcc_enable``. Frames follow on the TMCC group of the demodulator port.
6. For standby, write ``CLOCK_SELECT`` = 0 and wait for ``on_pll`` to fall before the PLL is stopped. The TMCC decoder keeps running on ``clk_ref``, and ``dem_alarm`` reports the emergency-alarm flag.

Demodulator side
----------------

The demodulator has no back-pressure. Keep to one bin in each ``clk_dem`` cycle and one sample in every second one in acquisition, and to one of each in any eight ``clk_dem`` cycles while ``dem_slow_ack`` is high. Raise ``dem_slow_ack`` once the standby rate is in force after ``dem_slow_request`` rises, hold it until the request falls, and then lower it within 64 ``clk_dem`` cycles of the edge on which your synchronizer shows the fall. The block lowers the request only while it sees the acknowledge high, and never within 127 core cycles of a core reset, because a reset can come after the request fell and before you lowered the acknowledge. It raises the request again only after it has seen the acknowledge low, so a switch to ``clk_ref`` waits on ``clk_pll`` until you have lowered the last acknowledge. Take an output group when the synchronized update toggle changes and the group's valid bit is 1.

Placement and pins
------------------

The block is a 2,683.64 x 2,146.08 um rectangle less a keep-out square at its northeast corner, 536.82 um on a side, for the receiver PLL and its loop filter. The keep-out holds no blockage or pin of the abstract on any layer, and no shape of the GDS, whose outline on the boundary layer (235/4) is the L that remains. The kit's technology LEF defines no overlap layer, so the abstract can't describe the L, and the layout tool reads the block as its full rectangle. Global and detailed routing and the power grid follow the abstract's shapes, so they reach a macro in the keep-out. The placement check (``check_placement``) compares macros by their rectangles and reports the PLL as overlapping the block.

To place the PLL, put it in the keep-out with a FIRM status after the block, and run the placement check with the PLL's master taken as a cover macro for the length of the check (``$master setType COVER``, then ``BLOCK`` again). Check its place against the abstract's shapes instead, as the routed test top does. The block's rows end short of the keep-out, so no layer of the block, the nwell of the row-end cells included, reaches into it. The block leaves the following clearance inside its own outline at the notch's edges, measured on the GDS of the release 1.2 base layout. Keep every shape of the PLL at least 1.5 um inside the keep-out (more than the nwell spacing of 1.27 um), or more where its own rules ask.

.. list-table::
   :header-rows: 1

   * - Layers of the block
     - West edge of the keep-out
     - South edge of the keep-out
   * - nwell of the row-end cells
     - 0.27 um
     - 1.55 um
   * - other cell layers and the met1 rails
     - 0.46 um (the rows end one site short)
     - 1.5 um or more
   * - met2 to met4
     - 10.0 um
     - 1.5 um
   * - met5 straps
     - 10.0 um
     - 11.8 um

The PLL's own routing may use met1 to met5 inside the keep-out. Outside it, leave the block's area to the block, which uses met1 to met4 for signals and met5 for its straps, and take the PLL's wires out through the keep-out's north and east sides, which are die edges of the block. ``clk_pll`` and ``clk_cfg`` enter on the north edge just west of the keep-out, so their drivers can stand north of the block beside the PLL's output.

The pin placement table of the interface page gives the edge and layer of every pin. In short, ``clk_pll`` and ``clk_cfg`` enter on the north edge beside the keep-out, the demodulator port and ``clk_dem`` are on the west edge, and ``clk_ref``, ``core_rst_n``, the register port and the test port are on the south edge.

Power
-----

The block's grid is met1 rails, met4 straps at a pitch of 27.14 um and horizontal met5 straps 1.6 um wide at a pitch of 27.2 um for each net, ``VSS`` and ``VDD`` alternating 13.6 um apart, with the lowest ``VSS`` strap centred 19.04 um above the die's south edge. The supply pins are the ends of the met5 straps at the west and east edges, and each net also has a pin along its lowest met5 strap. Join the block from your own grid on met5 at both edges, or with vias from a layer above onto the straps. The static drop inside the block, fed at all its met5 pins, is 0.30% of the supply (5.45 mV) in acquisition at 75 MHz with 5 mW for each SRAM, 0.39% (7.04 mV) at the faster grade with 6.5 mW for each SRAM, and 0.03% (0.48 mV) in standby (run 25), about a tenth of the 3% that the specification allows, so your grid may use the rest up to its pins.

For the chip's power budget, take the figures below. Acquisition is the bench's workload at either grade up to its line ``FIGURE acquisition_to_ns``, 26.3 ms (run 25, the 75 MHz and the faster grade's configurations). Standby is the bench's ``standby`` run over its 1 ms window in monitor (run 25, the standby configuration): ``clk_core`` on ``clk_ref`` at 24 MHz, ``clk_pll`` and ``clk_cfg`` stopped, the search units gated, the demodulator presenting one bin and one sample in eight ``clk_dem`` cycles, and the TMCC decoder searching for frame sync. Both come from the Liberty of the typical corner with the extracted parasitics and the activity of a simulation of the final netlist without delays, so glitches are left out. The SRAMs' share is what their typical Liberty gives for their activity.

.. list-table::
   :header-rows: 1

   * - State
     - At tt (1.80 V, 25 C)
     - Of which leakage
     - Budget at 1.95 V
   * - Acquisition, 75 MHz grade
     - 104.5 mW
     - 0.125 mW at tt, 0.494 mW at ss (1.60 V, 100 C), 0.125 mW at ff
     - 123.0 mW
   * - Acquisition, faster grade
     - 133.4 mW
     - 0.125 mW at tt, 0.493 mW at ss, 0.125 mW at ff
     - 156.9 mW
   * - Standby
     - 6.31 mW
     - 0.125 mW at tt, 0.494 mW at ss, 0.125 mW at ff
     - 7.7 mW

The budget column scales the dynamic part with the square of the supply, since only the typical corner's power was computed, and adds the leakage at ss, the hot corner. The SRAMs have a typical view only, so their 0.124 mW of leakage is the same at every corner. Each SRAM's clock is gated, so it draws power only on the edges on which it is selected. In acquisition at 75 MHz the SRAMs draw 37.4 mW, of which 35.0 mW is the specification's fixed 5 mW for each SRAM that the sign-off limits add, and the clock network 17.5 mW. At the faster grade the registers, the logic and the clock network draw 1.27 times their 75 MHz power, as ``clk_pll``'s rate rises by 1.30 times, while the SRAMs' Liberty power stays at 2.44 mW, because the demodulator paces their accesses at either grade and each SRAM's gate passes an edge only on an access. The limits add 6.5 mW for each SRAM at the faster grade, 45.5 mW for the seven, so the SRAMs' share is 47.9 mW of the 133.4 mW. In standby the SRAMs draw 0.26 mW of the 6.31 mW, and the clock tree, the spare branch and the clock gates 2.29 mW. Release 1.4 gave 104.2 mW and 6.19 mW (run 19). The run record of run 25 breaks every figure down by unit and by class.

The workload is mode 1, in which the bin store's P1 to P3 are never selected. In mode 3 (the bench's ``acquire_m3g3`` case on the final netlist of release 1.5's layout, run 23) acquisition draws 103.9 mW at 75 MHz and 132.7 mW at the faster grade, against 104.4 and 133.1 mW for the workload on that layout, since all four bin store SRAMs then share the accesses that P0 takes alone in mode 1 and the search units draw slightly less. The case is 2 ms of acquisition without a TMCC frame, so its figure leaves out TMCC frame sync and decoding at mode 3's carrier count, register traffic beyond its 516 writes and 174 reads, and glitches, and its SRAM figure is the typical Liberty with the same fixed allowance for each SRAM.

Clocks at the pins
------------------

The clock tree page gives the insertion delay of ``clk_core`` from ``clk_pll`` and ``clk_ref`` to every sink at each corner. The timing models carry the delay from each clock pin to the registers at the ports, given in the table as the models carry them (run 25, from the hand-off check). They are the same at both grades. The early end of ``clk_pll`` is the switch's own synchronizers on that leg. Balance your tree to these delays, or time with propagated clocks, where the models' arcs include them.

.. list-table::
   :header-rows: 1

   * - Clock pin, mode
     - ss_100C_1v60 (ns)
     - ff_n40C_1v95 (ns)
   * - ``clk_pll``, acquisition
     - 1.407 to 3.032
     - 0.530 to 1.163
   * - ``clk_ref``, monitor
     - 2.814 to 3.045
     - 1.035 to 1.161
   * - ``clk_cfg``, both
     - 2.982 to 3.096
     - 1.114 to 1.172
   * - ``clk_dem``, both
     - 1.844 to 1.961
     - 0.707 to 0.745

Every port is timed against its clock's arrival at the register nearest the mean arrival of the block's tree, so a top tree that reaches the pin early by that insertion delay sees the budgets as the constraints give them. The demodulator's inputs hold by 0.105 ns at ff with a minimum input delay of 0 ns (``dem_bin_index[3]``, run 17), so their data may change up to 0.105 ns earlier than that budget assumes. Every output is driven by a register of the block.

Clock and port budgets of the top
---------------------------------

The register crossing between ``clk_cfg`` and ``clk_core`` is timed as synchronous, so your tree must bring the rising edge of ``clk_cfg`` to its pin close to that of ``clk_pll`` at its pin. The table gives the allowed arrival difference, ``clk_cfg`` less ``clk_pll``, at each corner. Inside it the clock skew at the crossing's register pairs stays within 0.6 ns, and the crossing's setup and hold are met in both directions with the block's derates and uncertainties. At ss both edges are set by the crossing skew, and at ff by hold in each direction. The window is the same at both grades, because the crossing skew and the hold checks do not depend on the period. The difference must fall inside the window at every corner that you sign off, so in practice keep it between -0.10 and +0.29 ns.

.. list-table::
   :header-rows: 1

   * - Corner
     - Minimum (ns)
     - Maximum (ns)
     - Set by
   * - ``ss_100C_1v60``
     - -0.51
     - +0.44
     - crossing skew at both edges
   * - ``ff_n40C_1v95``
     - -0.10
     - +0.29
     - hold from ``clk_cfg`` to ``clk_core``, and from ``clk_core`` to ``clk_cfg``

The models cannot carry the bounds on ``dem_slow_ack`` and ``core_rst_n``, so set them in your constraints. Drive ``dem_slow_ack`` straight from a register on ``clk_dem``, because it enters a synchronizer and must never glitch, and bound the path from that register's clock pin to the block's pin by 12.61 ns at either grade. The block bounds the acknowledge from a ``clk_dem`` edge to its synchronizer by one ``clk_dem`` period in monitor, its tighter mode, and uses 2.45 ns of it at ss from the pin, and the figure also allows for the model's setup arc at the pin, which the timer subtracts from the bound. Bound ``core_rst_n`` from your reset source to the pin by one ``clk_pll`` period less the block's part. The block's worst delay from the pin is 1.86 ns at ss, to the clock switch's reset mux of the ``clk_ref`` leg, through the planned trunk of six buffers from the south pin, so the bound is 10.17 ns in the 75 MHz grade and 7.09 ns in the faster grade. Deassertion is synchronized inside the block, so neither pin needs a hold or removal check. In the constraints of a top whose block instance is ``u_block``, at the faster grade::

   set_max_delay 12.61 -ignore_clock_latency -from [get_clocks clk_dem] -to [get_pins u_block/dem_slow_ack]
   set_false_path -hold -from [get_clocks clk_dem] -to [get_pins u_block/dem_slow_ack]
   set_max_delay 7.09 -ignore_clock_latency -from [get_ports core_rst_n] -to [get_pins u_block/core_rst_n]
   set_false_path -hold -from [get_ports core_rst_n] -to [get_pins u_block/core_rst_n]

Note that an asynchronous clock group between ``clk_dem`` and the block's clocks removes the first bound (OpenSTA then finds no path to the pin), so separate those clocks by false paths between them instead.

``make handoff-budget`` derived these figures in run 25 at both grades from the hand-off netlist, parasitics and each grade's constraints (``tests/handoff/clock_budget.py``). It times the flat block with a source latency on ``clk_cfg`` at each edge of the window and a little beyond it, where a check must fail, and times a small top around each model with the two bounds.

Hand-off views
--------------

``make handoff`` writes the views of the signed-off layout to ``build/handoff``, and ``make handoff-check`` reads them back as this page assumes. ``manifest.json`` lists every file with its size and SHA-256 digest, the commit, the run and the sign-off report that judged the layout.

.. list-table::
   :header-rows: 1

   * - File
     - Contents and use
   * - ``panpipe_acq.gds``
     - the layout, with the SRAMs' cells, and the outline drawn as the die less the keep-out
   * - ``panpipe_acq.lef``
     - the abstract: signal pins on met2 and met3, supply pins on met5, every layer closed beyond a band along the edge, and the keep-out open on every layer
   * - ``panpipe_acq_MODE_CORNER.lib``
     - timing models of ``acquisition`` and ``monitor`` (the 75 MHz grade) and of ``acquisition_fast`` and ``monitor_fast`` (the faster grade) at ``ss_100C_1v60``, ``tt_025C_1v80`` and ``ff_n40C_1v95``, each written with only its corner loaded and the sign-off run's parasitics. They rest on the SRAMs' typical Liberty, so the manifest marks them as estimates
   * - ``panpipe_acq.v``, ``panpipe_acq.pg.v``
     - the final netlist without tap, decap and fill cells for timing, and with every cell and its supply pins for layout comparison
   * - ``panpipe_acq_CORNER.spef``
     - the sign-off run's parasitics at the three corners
   * - ``panpipe_acq_MODE.sdc``
     - the constraints of ``acquisition``, ``monitor``, ``acquisition_fast``, ``monitor_fast`` and ``shift`` as plain commands, with every budget as a number and every exception under its written reason. Read them with ``panpipe_acq.v`` and the SPEF for flat timing of the block

Time the models with your own 5% cell derate on the block's instance, as on any cell, because their delay arcs carry no derate while their setup and hold arcs carry the block's. The models cannot carry the bounds on ``dem_slow_ack``, which crosses into ``clk_core``, and ``core_rst_n``, so bound those in your constraints. The kit's SRAM Liberty limits the address and mask pins to a 0.04 ns slew, which no cell drives at the slow corner, and the block was signed off against 1.0 ns there.

The hand-off check compares each model's port timing with the flat block on the same netlist and parasitics. A model may give a port up to 25 ps more slack than the flat block, half of the 50 ps hold uncertainty, and less by up to a quarter of the grade's ``clk_pll`` setup uncertainty, 100 ps at 75 MHz and 77.5 ps at the faster grade. In run 25 the models of both grades came within -60.7 to +6.0 ps of the flat block over 562 port checks in each mode and corner, and their clock insertion within 4.9 ps. The two grades' models differ only in their names and their minimum-period arcs.

Routed test top
---------------

``make test-top`` builds a small top that stands for the chip, from the hand-off folder alone (``tests/handoff/top``). It places the block from its abstract and a stand-in of the PLL in the keep-out, makes ``clk_cfg`` with a divide-by-two register beside the block's north pins, and gives every data port a register on its clock. Its grid joins the block's met5 straps at both edges and the stand-in's supply, the tree builder makes its clock trees, and the router leaves no violation and no open net. It is laid out once and timed with propagated clocks and its extracted parasitics at each grade, in both functional modes at ss and ff, once with the timing models and once flat, with the final netlist and the sign-off SPEF under the block's instance. Setup and hold are positive on both sides at both grades (worst setup +0.410 ns flat and +5.014 ns with the models at the faster grade, worst hold +0.050 ns flat), the models come within -62.7 to +5.6 ps of the flat timing at the block's pins, and the ``clk_cfg`` edge arrives 0.011 ns after the ``clk_pll`` edge at ss and 0.049 ns before it at ff, inside the windows above. These figures are from run 25.

.. image:: test_top.png
   :alt: Routed test top with the block, the PLL stand-in in the keep-out and the ring of port registers

If you time the block flat under its instance in OpenSTA, note that reading its SPEF with ``read_spef -path`` drops the coupling capacitors of the block's port nets (0.023 of the 0.058 pF of ``dem_tmcc_info[101]``). The test top reads a copy in which those capacitors go to ground at the port net's node, as the block alone counts them.

Metal-only changes
------------------

The layout carries 32 clusters of spare cells (the specification's Spare cells section), 506 cells, none of them in use, so that a fault found after the base layers are committed can be mended in metal. A change alters only the layers that it needs, from mcon up to met3. The spares are:

.. list-table::
   :header-rows: 1

   * - Spare
     - Count
   * - ``sdfxtp_1`` and ``sedfxtp_1`` flip-flops, on the ``clk_core`` spare branch
     - 29 and 29
   * - ``nand2_1`` and ``nor2_1``
     - 64 and 64
   * - ``inv_1``
     - 64
   * - ``mux2_1``, ``a21oi_1`` and ``o21ai_1``
     - 32 each
   * - ``buf_2`` and ``dlygate4sd3_1``
     - 32 each
   * - ``conb_1`` and ``diode_2``
     - 32 and 64

The steps of such a change, and the make variables that name it, are in the notes Metal-only changes, beside the change's make rules. Release 1.2 added the alarm-seen flag to its base layout in this way. The flag is in the sources from this release on, and this layout was built from them.
