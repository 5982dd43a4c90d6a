Run 12: release 1.1
===================

``make signoff SIGNOFF_ARGS=--record`` ran on a fresh clone of f9e547a with an empty ``build/``. The commit keeps the layout of release 1.0 and changes its hand-off: the keep-out is open in the abstract and the GDS, the hand-off check holds it so, and the routed test top and the top's budgets are part of ``make signoff``.

Test top before the run
-----------------------

The first complete runs of ``make test-top`` on the release 1.0 views, with the notch open in the abstract, routed the top clean and met setup and hold on both sides, but the comparison of the models with the flat top failed at the block's outputs:

.. code-block:: text

   FAIL model against flat at the block's pins, acquisition at ss_100C_1v60, within +25/-100 ps:
        model slack minus flat slack from -85.2 ps (dem_tmcc_info[101] setup) to +51.0 ps (dem_tmcc_info[101] hold)
   FAIL model against flat at the block's pins, monitor at ss_100C_1v60, within +25/-100 ps:
        model slack minus flat slack from -87.6 ps (dem_tmcc_info[101] setup) to +55.4 ps (dem_tmcc_info[101] hold)

The hand-off check's own comparison of the same models, with the block alone, stayed within -44.6 to +6.0 ps, so the difference lay in how the top read the block. The delay calculation of the output buffer of ``dem_tmcc_info[101]`` showed it: the block alone drives 0.063 pF (its port net of 0.058 pF, 0.023 of it coupling, and 0.004 pF outside), the flat top only 0.041 pF. With the block's SPEF read under the instance (``read_spef -path u_block``), OpenSTA drops the coupling capacitors of the nets that end in the block's ports, and keeps them on every other net (an internal net's reduced load was the same to the femtofarad in both). A trial with stronger drivers on the two north clock pins changed the differences by less than 1 ps, which ruled out the clock slew at the pin.

The flat side now reads a copy of the block's SPEF in which each coupling capacitor of a port net goes to ground at the port net's own node, as the block alone counts it (9,070 capacitors on 307 nets at ss). The comparison then came within -44.6 to +5.3 ps, the same as the hand-off check's.

The run
-------

The flow rebuilt the repaired layout of release 1.0 byte for byte (``eco.def`` digest 1f90f3d4, as in runs 10 and 11), and the whole sign-off run passed with the figures of run 10, which the record kept (``runs/signoff.csv`` came out unchanged). The GDS now lacks the DEF's blockages and has the L outline, and DRC and LVS pass on it. The whole make took 65 minutes, with run 13 beside it on the same machine. Lines from the report::

   PASS  lvs          10 of 10 items passed, 2057 s
   PASS  slack        69 of 69 items passed, 2186 s
   PASS  drc          3 of 3 items passed, 2284 s
   PASS  clocks       30 of 30 items passed, 2543 s
   PASS  mutants      2 of 2 items passed, 2970 s
   SIGNOFF PASS panpipe_acq: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The project's own checks passed as in run 10 (scan, unknown outputs and switchover on the RTL and the final netlist, equivalence of the final netlist, the clock report at three corners). The hand-off check passed with the new keep-out items::

   handoff check: PASS keep-out open in the abstract: no blockage or pin on any of 8 layers
   handoff check: PASS keep-out open in the layout: no shape on any of 51 layers
   handoff check: note: nwell of the row-end cells reaches 0.19 um into the keep-out's west edge (195 shapes), ...
   handoff check: PASS outline of the layout is the die less the keep-out: 1 shapes on 235/4, 5.4711 mm2

The budgets and the test top::

   clock budget: ss_100C_1v60: window -0.39 (crossing skew) to +0.64 ns (crossing skew)
   clock budget: ff_n40C_1v95: window -0.11 (hold clk_cfg to clk_core) to +0.24 ns (hold clk_core to clk_cfg)
   test top:   acquisition ss_100C_1v60  +7.725 / +0.666   +0.942 / +0.416   -42.6 to +3.5   +0.186
   test top:   acquisition ff_n40C_1v95  +9.122 / +0.183   +5.040 / +0.108   -44.6 to +1.8   +0.015
   test top:   monitor     ss_100C_1v60  +8.796 / +0.666   +6.201 / +0.480   -42.6 to +5.3
   test top:   monitor     ff_n40C_1v95  +9.514 / +0.183   +6.970 / +0.134   -44.6 to +2.6
   test top: PASS in 172 s

Against run 10
--------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 10
     - Run 12
   * - ``eco.def`` digest
     - 1f90f3d4
     - 1f90f3d4
   * - Sign-off
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 28 passed
   * - Setup at ss, acquisition; worst hold
     - +0.942 ns; +0.102 ns (shift, ff)
     - +0.942 ns; +0.102 ns (shift, ff)
   * - DRC, LVS
     - 0, clean
     - 0, clean, on the GDS with the L outline and without blockages
   * - Keep-out in the abstract and the GDS
     - closed on met1 to met5 (abstract), blockages and the die's rectangle (GDS)
     - open on every layer, but the row-end cells' nwell (0.19 um)
   * - Models against the flat block (hand-off check)
     - -44.6 to +6.0 ps
     - -44.6 to +6.0 ps
   * - Test top
     - placed, ideal clocks, timed with the models only
     - routed clean, timed with the models and flat; models within -44.6 to +5.3 ps of flat
   * - ``clk_cfg`` edge against ``clk_pll`` edge at the pins
     - not given
     - window -0.39/+0.64 ns (ss), -0.11/+0.24 ns (ff); test top +0.186 and +0.015 ns

Not run: DRC and LVS of the test top, and a merged GDS of it. The test top's ss and ff parasitics come from one set of extraction rules. After the run, a trial of the test top with the port registers' outer ends as 316 more top ports, each on the die edge facing its block pin, left 17 met2 spacing faults at the block's south pins, 98 nets over the antenna limit and a flat hold of -0.083 ns at ss (the ``clk_cfg`` tree's insertion rose from 3.4 to 5.5 ns), so the release keeps the ends tied or open.
