Run 21: release 1.4's layout at the faster grade's constraints
=============================================================

Release 1.4's routed and repaired layout (run 19, repaired DEF ``6151fbc1ce76f9f0...``) was timed with the faster grade's constraints, ``clk_pll`` at 10.254 ns and ``clk_cfg`` at 20.508 ns, on the parasitics that sign-off extracted from it. Two runs read it, on d6075ca:

* ``signoff run signoff/panpipe_acq_fast.toml --only sdc,slack,clocks,electrical`` with its own output folder, on six threads, and ``signoff run signoff/panpipe_acq.toml --only sdc,slack`` beside it, to see that the 75 MHz grade's constraints, now written with the period as a variable, time the layout as before.
* ``tests/records/grade_paths.py`` on the same DEF and the ss SPEF of run 19's sign-off folder, which gives every failing endpoint's worst path with its unit and class. It counts the path's cells, its adder and XOR cells and its largest fan-out, and takes an endpoint whose own word feeds its input within the cycle as a loop. Its worst slack (-1.727 ns) and count (739) agree with sign-off's (-1.726 ns, 734) within the five endpoints that sign-off's SRAM derates move. Port budgets count from the built tree's mean arrivals, as in sign-off; a first version of the script read the constraints before it marked the tree as built, timed the ports against ideal clocks and missed the crossing from ``dem_slow_ack``.

Lines from the faster configuration::

   PASS  electrical   28 of 28 items passed, 315 s
   FAIL  slack        68 of 69 items passed, 318 s
           fail setup/acquisition/ss_100C_1v60: -1.7262 ns (at least 0), u_frequency_search.g_candidate[0].u_candidate.u_pilot_re.down$_SDFF_PP0_/Q to u_frequency_search.g_candidate[0].u_candidate.u_pilot_re.high[10]$_DFF_P_/D; 734 of 34441 endpoints miss, by 584.8 ns in all

and from the 75 MHz configuration::

   PASS  slack        69 of 69 items passed, 461 s

Every other mode and corner passes at the faster grade: hold at ff, recovery and removal, and ``monitor`` with ``clk_cfg`` at 20.508 ns. Only setup in ``acquisition`` at ss fails.

Failing endpoints in acquisition at ss
--------------------------------------


739 of 34674 timed endpoints fail setup, the worst by -1.727 ns, -600.9 ns in all.

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints
     - Worst (ns)
     - Worst path
   * - crossing
     - 1
     - -0.900
     - ``dem_slow_ack`` to ``u_register_port.u_switch_controller.u_slow_ack_sync.first_stage$_DFF_P_/D``
   * - loop-carried add
     - 508
     - -1.727
     - ``u_frequency_search.g_candidate[0].u_candidate.u_pilot_re.down$_SDFF_PP0_/Q`` to ``u_frequency_search.g_candidate[0].u_candidate.u_pilot_re.high[10]$_DFF_P_/D``
   * - feed-forward arithmetic
     - 215
     - -1.456
     - ``u_frequency_search.half_smaller_m2[1]$_DFF_P_/Q`` to ``u_frequency_search.low_m3[12]$_DFF_P_/D``
   * - other logic
     - 15
     - -0.996
     - ``u_register_port.u_register_file.address_captured[5]$_DFF_P_/Q`` to ``u_register_port.u_register_file.writes_accepted_count[29]$_SDFF_PP0_/D``

.. list-table::
   :header-rows: 1

   * - Unit
     - Class
     - Endpoints
     - Worst (ns)
     - Cells
     - Adder cells
     - Fan-out
   * - ``u_frequency_search.g_candidate[*].u_candidate``
     - loop-carried add
     - 433
     - -1.727
     - 14
     - 10
     - 5
   * - ``u_guard_search.g_sum[*].u_moving_sum``
     - loop-carried add
     - 42
     - -1.588
     - 16
     - 10
     - 5
   * - ``u_guard_search.u_cordic_vector``
     - loop-carried add
     - 17
     - -1.478
     - 24
     - 8
     - 19
   * - ``u_frequency_search``
     - feed-forward arithmetic
     - 6
     - -1.456
     - 13
     - 10
     - 2
   * - ``u_bin_store``
     - feed-forward arithmetic
     - 14
     - -1.438
     - 21
     - 5
     - 9
   * - ``u_guard_search.g_sum[*].u_peak_tracker``
     - feed-forward arithmetic
     - 12
     - -1.377
     - 15
     - 10
     - 11
   * - ``u_frequency_search.g_candidate[*].u_candidate``
     - feed-forward arithmetic
     - 169
     - -1.173
     - 13
     - 9
     - 12
   * - ``u_register_port.u_register_file``
     - loop-carried add
     - 8
     - -1.137
     - 29
     - 2
     - 11
   * - ``u_guard_search.u_guard_decision``
     - feed-forward arithmetic
     - 14
     - -1.051
     - 18
     - 11
     - 13
   * - ``u_register_port.u_register_file``
     - other logic
     - 15
     - -0.996
     - 29
     - 2
     - 11
   * - ``u_guard_search.g_sum[*].u_peak_tracker``
     - loop-carried add
     - 7
     - -0.939
     - 15
     - 9
     - 5
   * - ``u_register_port.u_switch_controller.u_slow_ack_sync``
     - crossing
     - 1
     - -0.900
     - 3
     - 0
     - 2
   * - ``u_tmcc_decoder.u_majority_decoder``
     - loop-carried add
     - 1
     - -0.192
     - 14
     - 5
     - 5

Slack of every timed endpoint (34674):

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - Endpoints
   * - below -2.0
     - 0
   * - -2.0 to -1.5
     - 37
   * - -1.5 to -1.0
     - 183
   * - -1.0 to -0.5
     - 345
   * - -0.5 to +0.0
     - 174
   * - +0.0 to +0.5
     - 245
   * - +0.5 to +1.0
     - 167
   * - +1.0 to +2.0
     - 422
   * - +2.0 to +3.0
     - 960
   * - +3.0 to +5.0
     - 5748
   * - +5.0 and more
     - 26393

Majority-logic step: ``u_tmcc_decoder.u_majority_decoder.ring[133]$_DFFE_PP_/Q`` to ``u_tmcc_decoder.u_majority_decoder.ring[0]$_DFFE_PP_/D``, slack -0.192 ns, 14 cells of which 5 adder and 4 XOR cells, class loop-carried add.

No endpoint fails in ``monitor``:


0 of 34695 timed endpoints fail setup, the worst by 2.318 ns, 0.0 ns in all.

Slack of every timed endpoint (34695):

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - Endpoints
   * - below -2.0
     - 0
   * - -2.0 to -1.5
     - 0
   * - -1.5 to -1.0
     - 0
   * - -1.0 to -0.5
     - 0
   * - -0.5 to +0.0
     - 0
   * - +0.0 to +0.5
     - 0
   * - +0.5 to +1.0
     - 0
   * - +1.0 to +2.0
     - 0
   * - +2.0 to +3.0
     - 32
   * - +3.0 to +5.0
     - 122
   * - +5.0 and more
     - 34541

Majority-logic step: ``u_tmcc_decoder.u_majority_decoder.ring[133]$_DFFE_PP_/Q`` to ``u_tmcc_decoder.u_majority_decoder.ring[0]$_DFFE_PP_/D``, slack 30.280 ns, 14 cells of which 5 adder and 4 XOR cells, class loop-carried add.
What the report shows
---------------------

Nearly every failing path is arithmetic in a search unit, and none is an SRAM read or write, a clock-gate enable or a reset. Two thirds are loop-carried adds: the candidate accumulators' halves (the high half's add of its carry), the moving sums' running adds, the CORDIC's iteration and the register file's event counters. The rest are feed-forward adds of the frequency search's metric, the bin store's product terms, the peak trackers' compares and the guard decision's update. The adders that synthesis built for 13.333 ns are ripple chains of eight to ten adder cells, which take about 1 ns a bit at ss with derates and had room at 75 MHz. No path of the list is longer than 2.0 ns over the faster period.

One path is a crossing from a port: ``dem_slow_ack`` misses its bound of one clk_pll period by 0.900 ns. Its input delay of 7.0 ns counts from clk_dem's mean arrival at the registers (2.96 ns at ss), so at 10.254 ns only 0.30 ns are left for the port buffer, the wire and the synchronizer's setup, which no placement can meet.

The majority-logic step (``ring[133]`` to ``ring[0]`` of the TMCC decoder's majority decoder, 14 cells) misses by 0.192 ns. It stays one cycle, so it is judged after the synthesis remedy below and restructured only if it still fails.

What follows
------------

Since every failing register path is an adder built for the slower clock, the first remedy is synthesis at the faster grade's period, with which synthesis picks its adders' carry networks by the clock. The acknowledge's bound is a matter of the constraints, and the specification's section on the faster grade gives the remedy. Run 22 gives the effect of both at placement, before any change of the RTL.
