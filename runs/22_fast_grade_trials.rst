Run 22: trials of the faster grade's remedies
=============================================

Run 21 found 734 failing endpoints at 10.254 ns, all of them setup in ``acquisition`` at ss, nearly all in the search units' adds. The specification's section on the faster grade orders the remedies with synthesis first and RTL only where synthesis leaves a class failing. These trials judged each step at placement with the faster grade's constraints, and the last one was routed. They ran on the working tree between d6075ca and 4eb0582 with four threads a stage. Their databases and logs were not kept, so the figures below are the ones read from the stage logs at the time.

Synthesis
---------

The synthesis script was given the faster grade's acquisition constraints, so that its delay target is 10.254 ns less the setup uncertainty, and then its high effort level, which searches longer for a faster mapping of the logic and keeps the better of that result and the medium-effort one.

.. list-table::
   :header-rows: 1

   * - Synthesis
     - Cells
     - Area with macros (um2)
     - Placed WNS at 10.254 ns, ideal clocks (ns)
   * - release 1.4 (target 13.333 ns, medium effort)
     - 35,918
     - 2,515,075
     - not placed at 10.254 ns
   * - target 10.254 ns, medium effort
     - 36,773
     - not read
     - -0.44
   * - target 10.254 ns, high effort
     - 35,805
     - 2,515,739
     - +0.04

High effort met the faster period at placement with 968 cells fewer than medium effort and 664 um2 more than release 1.4, which is far inside the specification's 0.05 mm2 budget. No RTL change was needed, so the specification's RTL remedies stay unused and the testbench and sources are as in release 1.4.

Clock tree
----------

With the faster constraints the clock tree builder stopped on an error while it timed the data paths during its buffering. The stage now builds every tree without the data paths, with the tool's option for it (``tools/README.rst``), and leaves setup and hold to the stage's repair that follows, as before. On the trial layout the ``clk_pll`` insertion was 3.067 to 3.327 ns with derates at ss, and the skew 0.247 ns without derates.

In run 19, twelve repair buffers carried ``core_rst_n`` from the south pin to the switch's reset mux and gave 3.61 ns at ss. The stage now places a trunk of ``buf_6`` cells along the straight line from the pin to the mux, one every 250 um at most, and connects each load to the trunk buffer nearest to it. On a trial layout six buffers covered 1,068 um and the stage's estimate at ss was 2.04 ns, with the tree stage's WNS at +2.92 ns.

Spare cells
-----------

The spare-cell plan puts a cluster within reach of every register. At the faster grade's placement legalization moved four registers out of reach of every cluster, and the spare stage stopped. It now adds a cluster for each register left out of reach, legalizes the new cells and checks again until none is left. The trial placement ended with 39 clusters, 612 cells and 66 spare flip-flops.

Routed trial
------------

The high-effort netlist with the tree built without the data paths, before the reset trunk, was routed. Before the routed repair its worst setup slack at ss was +0.042 ns at 10.254 ns (in ``u_bin_store``, ``term_ii``), with no failing endpoint, and the majority-logic step's path kept +0.812 ns. At 13.333 ns the worst slack was +3.031 ns, and ``monitor`` at the faster grade kept +2.848 ns. This was the point at which the full flow was run again for the release, with the reset trunk and the spare plan above (run 23).

Not done
--------

The trials were judged at placement and on one routed layout. No sign-off run was made on them, and the figures come from the flow's own timing with its stage parasitics.
