Runs
====

Each row is one layout or synthesis run that decided something; its record is the page of the same number. Slack is in ns, setup at ss and hold at ff, in acquisition.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - 01 size of the frequency search
     - cdb7bf7
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 25,884 to 39,318 cells
   * - 02 first placement and trial clock tree
     - RTL before e26c053, flow d51ecb1
     - trial clock tree
     - +0.47
     - 0
     - not run
     - one edge by one track (estimate)
     - not run
     - 46.0% of the outline less the keep-out
   * - 03 first clock tree, routing and GDS
     - 184d4eb
     - GDS
     - +0.67
     - 0
     - +0.08
     - none
     - 0 (router)
     - 48%, 35,885 cells at synthesis
   * - 04 first whole sign-off run
     - 766f876
     - GDS and sign-off
     - +0.67
     - 0
     - +0.08 at ff in acquisition; monitor removal -1.556, shift hold -0.392 at ss
     - none
     - 0 (router); see the record for the deck
     - 47.3% after placement, 35,865 cells
   * - 05 repair of the routed layout
     - after 766f876
     - GDS
     - +0.734
     - 0
     - +0.107 at ff in acquisition, +0.071 in shift, monitor removal +0.534 at ss
     - none
     - 0 (router); deck not run
     - 49 cells added
   * - 06 core clock insertion
     - 9f33291 to f5bc4d2
     - GDS, each trial
     - +1.19 to +1.54 (flow's check)
     - 0
     - +0.10 (flow's check); monitor removal -0.808 at ss before repair
     - none
     - 93 npc.2 at and2_0 (deck, on the layout after 9f33291)
     - 35,840 cells at synthesis
   * - 07 make signoff from a clean checkout
     - e977e6f
     - GDS, repair and sign-off
     - +1.367
     - 0
     - +0.108 at ff; worst of all modes +0.100 (shift, ff)
     - none
     - 0
     - 47.7%, 35,840 cells at synthesis
   * - 08 sign-off pass
     - 27c5761
     - GDS, repair and sign-off (SIGNOFF PASS)
     - +1.367
     - 0
     - +0.108 at ff; worst of all modes +0.100 (shift, ff)
     - none
     - 0
     - 47.7%, 35,840 cells at synthesis
   * - 09 clock insertion margin
     - fd40408 to f73c92b
     - routing and repair, each trial
     - +0.84 (flow's check)
     - 0
     - +0.12 (flow's check)
     - none
     - not run
     - 35,840 cells at synthesis
   * - 10 release 1.0
     - 2300b05
     - GDS, repair, sign-off and hand-off (SIGNOFF PASS)
     - +0.942
     - 0
     - +0.106 at ff; worst of all modes +0.102 (shift, ff)
     - none
     - 0
     - 47.7%, 35,840 cells at synthesis
   * - 11 release bars
     - ee96e4c (release 1.0)
     - GDS, repair, sign-off with the release bars and hand-off (SIGNOFF PASS)
     - +0.942
     - 0
     - +0.106 at ff; worst of all modes +0.102 (shift, ff)
     - none
     - 0
     - 47.7%, 35,840 cells at synthesis
   * - 12 release 1.1
     - f9e547a
     - GDS, repair, sign-off, hand-off and routed test top (SIGNOFF PASS)
     - +0.942
     - 0
     - +0.106 at ff; worst of all modes +0.102 (shift, ff); test top +0.108 flat at ff
     - none; test top none
     - 0; test top 0 (router)
     - 47.7%, 35,840 cells at synthesis
   * - 13 release 1.1 bars
     - f9e547a
     - GDS, repair, sign-off with the release bars, hand-off and routed test top (SIGNOFF PASS)
     - +0.942
     - 0
     - +0.106 at ff; worst of all modes +0.102 (shift, ff)
     - none
     - 0
     - 47.7%, 35,840 cells at synthesis
   * - 14 release 1.2 candidate
     - 213345d (base frozen at 9c7658a)
     - both layouts signed off (SIGNOFF PASS) with the own checks; the change's hand-off check and test top failed in the base's hand-off folder
     - +1.279 (both)
     - 0
     - +0.110 at ff; worst of all modes +0.100 (shift, ff)
     - none
     - 0
     - 47.8%, 35,840 cells at synthesis, 506 spare cells
   * - 15 release 1.2: base with spare cells, and the alarm-seen change in metal
     - de42899 (base frozen at 9c7658a)
     - base: GDS, repair, sign-off, hand-off and routed test top (SIGNOFF PASS); change: metal-only patch and routing, sign-off with [frozen] and planted faults, hand-off and test top (SIGNOFF PASS)
     - +1.279 (both)
     - 0
     - +0.110 at ff; worst of all modes +0.100 (shift, ff); change +0.103 through its nets
     - none; test top none
     - 0; test top 0 (router)
     - 47.8%, 35,840 cells at synthesis, 506 spare cells; change: 0 cells added, 36 nets rerouted
   * - 16 release 1.2 bars, change
     - ba1ccf8 (de42899 with the change's recorded figures)
     - change's sign-off with the release bars
     - +1.279
     - 0
     - +0.103 at ff; worst of all modes +0.100 (shift, ff)
     - none
     - 0
     - as run 15
   * - 17 release 1.3: revision B with the alarm-seen flag in the sources, and the standby configuration
     - 2085d4b
     - GDS, repair, sign-off with both configurations (SIGNOFF PASS), own checks, hand-off, budgets, routed test top, standby power breakdown
     - +1.232
     - 0
     - +0.098 at ff; +0.101 in shift, +0.105 in monitor
     - none; test top none
     - 0; test top 0 (router)
     - 47.8%, 36,153 cells at synthesis, 552 spare cells
   * - 18 release 1.3 bars, both configurations
     - 734b372 (2085d4b with run 17's recorded figures)
     - sign-off of both configurations with the release bars (SIGNOFF PASS)
     - +1.232
     - 0
     - +0.098 at ff; +0.101 in shift, +0.105 in monitor
     - none
     - 0
     - as run 17
   * - 19 release 1.4: clock gates for the SRAMs and the FIFO storage
     - 4f543f1
     - GDS, repair, sign-off with both configurations (SIGNOFF PASS), own checks, gating check, hand-off (check rerun after a fix of its SDC reader), budgets, routed test top, power breakdowns
     - +1.263
     - 0
     - +0.107 at ff; +0.099 in shift, +0.107 in monitor
     - none; test top none
     - 0; test top 0 (router)
     - 47.8%, 35,918 cells at synthesis, 540 spare cells
   * - 20 release 1.4 bars, both configurations
     - c0593b0 (4f543f1 with run 19's recorded figures)
     - sign-off of both configurations with the release bars (SIGNOFF PASS)
     - +1.263
     - 0
     - +0.107 at ff; +0.099 in shift, +0.107 in monitor
     - none
     - 0
     - as run 19
   * - 21 release 1.4's layout at the faster grade's constraints
     - d6075ca (layout of run 19)
     - timing only: sign-off's constraints, slack, clocks and electrical checks with the faster configuration, and the failing endpoints by unit and class
     - -1.726 at 10.254 ns (+1.263 at 13.333 ns)
     - -584.8 (734 endpoints; 739 with the crossing from dem_slow_ack)
     - as run 19
     - as run 19
     - as run 19
     - as run 19
   * - 22 faster grade trials: synthesis effort, clock tree, reset trunk, spare cells
     - working tree between d6075ca and 4eb0582
     - placement, and one routed trial
     - +0.04 placed at 10.254 ns (ideal clocks); +0.042 routed before repair
     - 
     - 
     - 
     - 
     - 35,805 cells at synthesis (high effort) against 36,773 (medium)
   * - 23 release 1.5: the faster grade on the one layout
     - a7f9733
     - GDS, repair, sign-off with all three configurations (SIGNOFF PASS), own checks at both periods, hand-off of both grades, budgets, routed test top, gating check, power breakdowns
     - +0.448 at 10.254 ns; +3.437 at 13.333 ns
     - 0
     - +0.111 at ff; +0.100 in shift, +0.118 in monitor
     - no edge short of tracks (13 tracks over the adjusted capacity on 12 edges); test top none
     - 0; test top 0 (router)
     - 47.8%, 35,730 cells at synthesis, 520 spare cells
   * - 24 release 1.5 bars, all three configurations
     - 7aaf6cf (a7f9733 with run 23's recorded figures)
     - make signoff from a clean checkout with the release bars (SIGNOFF PASS in all three), own checks, hand-off, budgets, test top, power breakdowns and mode 3 power
     - +0.448 at 10.254 ns; +3.437 at 13.333 ns
     - 0
     - +0.111 at ff; +0.100 in shift, +0.118 in monitor
     - as run 23
     - 0
     - as run 23
   * - 25 release 1.6: the switch handshake, laid out again
     - layout of 8fa814e, sign-off at d06a10b (faster grade again at c49577d)
     - GDS, repair, sign-off with all three configurations (SIGNOFF OPEN in each, on the gate-level ``resets`` runs that stop at the testbench's negative delay), own checks at both periods, hand-off of both grades, budgets, routed test top, gating check, power breakdowns
     - +0.410 at 10.254 ns; +3.399 at 13.333 ns
     - 0
     - +0.106 at ff; +0.100 in shift, +0.123 in monitor
     - no edge short of tracks (14 tracks over the adjusted capacity on 12 edges); test top none
     - 0; test top 0 (router)
     - 47.8%, 35,894 cells at synthesis, 506 spare cells
   * - 26 release 1.6 signed off
     - c25af91 (the locked testbench with its wait for 0 ``clk_dem`` cycles mended)
     - make signoff from a clean checkout: the layout of run 25 rebuilt to the same DEF, SIGNOFF PASS in all three configurations, own checks at both periods, hand-off of both grades, budgets, routed test top, unit testbenches, gating check, power breakdowns and mode 3 power
     - +0.410 at 10.254 ns; +3.399 at 13.333 ns
     - 0
     - +0.106 at ff; +0.100 in shift, +0.123 in monitor
     - as run 25
     - 0
     - as run 25
   * - 27 release 1.6 bars, all three configurations
     - c25af91, run 26's layout
     - sign-off with the release bars in each configuration (SIGNOFF PASS in all three, record 21 of 21)
     - as run 26
     - 0
     - as run 26
     - as run 25
     - 0
     - as run 25
