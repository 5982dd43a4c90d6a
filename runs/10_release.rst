Run 10: release 1.0
===================

``make signoff SIGNOFF_ARGS=--record`` ran on a fresh clone of 2300b05 with an empty ``build/``, with the leg trunks of run 09, the step-mutant check of the bench and the hand-off stage in place. It rebuilt the layout that run 09 had measured (the same clock figures to the picosecond), ran the whole sign-off on the repaired layout, the project's own checks, and the hand-off with its check. The whole sign-off run took 42 minutes on four threads. Lines from the report::

   PASS  slack        69 of 69 items passed, 1207 s
   PASS  clocks       30 of 30 items passed, 1632 s
   PASS  gatesim      18 of 18 items passed, 1804 s
   PASS  rtl          7 of 7 items passed, 1886 s
   PASS  mutants      2 of 2 items passed, 2506 s
   PASS  drc          3 of 3 items passed, 2528 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS panpipe_acq: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

``lock`` was not applicable in the clone, which has no copy of the locked limits beside it, and ``record`` wrote the run's figures to ``runs/signoff.csv`` in place of comparing them. The die-area goal of the locked limits (at most 5,770,000 um2) passed with 5,759,306 um2.

Against run 08
--------------

Slack is in ns.

.. list-table::
   :header-rows: 1

   * - Item
     - Run 08 (27c5761)
     - Run 10 (2300b05)
   * - setup, acquisition / monitor / shift at ss
     - +1.367 / +3.550 / +9.599
     - +0.942 / +3.449 / +9.506
   * - hold at ff, acquisition / monitor / shift
     - +0.108 / +0.113 / +0.100
     - +0.106 / +0.106 / +0.102
   * - ``clk_core`` insertion at ss from ``clk_pll`` / ``clk_ref`` (clock report, sign-off's SPEF)
     - 3.05-3.37 / 3.14-3.46
     - 3.03-3.34 / 3.05-3.36
   * - ``clk_core`` skew, crossing skew
     - 0.30, 0.30
     - 0.29, 0.20
   * - clock-pin slew at typical
     - 138.2 ps
     - 138.4 ps
   * - static IR drop
     - 0.39% (6.93 mV)
     - 0.38% (6.92 mV)
   * - power at tt, acquisition workload
     - 116.5 mW (SRAMs 49.6, clock 16.1)
     - 116.7 mW (SRAMs 49.7, clock 16.3)
   * - die area, utilization
     - 5,759,310 um2, 47.7%
     - 5,759,306 um2, 47.7%
   * - cells added by the repair stage
     - 121 (73 delay cells, 34 hold buffers, 14 antenna buffers)
     - 60 (21 delay cells, 23 hold buffers, 16 antenna buffers)
   * - mutants caught, all / control logic
     - 29 of 30 / 19 of 20
     - 30 of 30 / 19 of 20
   * - coverage, lines / branches; gate-level runs
     - 97.3% / 96.1%; 18 of 18
     - 97.3% / 96.1%; 18 of 18
   * - DRC, LVS, antennas, routing
     - 0, clean, pass, pass
     - 0, clean, pass, pass

Setup in acquisition lost 0.43 ns on the guard search's CORDIC, whose data path came out 0.3 ns longer after placement once the switch's leg gates were sized up (run 09). It is still positive at every corner and was not chased.

Own checks and hand-off
-----------------------

The project's own checks passed on the same layout: scan shift through all 8 chains (13,513 flops), the unknown-output check (92 of 92 on the RTL and on the final netlist), the switchover test (965 passed and 0 failed on both, 22 switches each way in 16,349 core cycles on the RTL and 16,357 on the netlist), the equivalence job on the final netlist (equivalent, with registers free), and the clock report at ss, tt and ff (the clock tree page gives its figures). The hand-off check passed: the pins of the abstract and the GDS as the interface page places them, each hand-off SDC read without a warning, the models within -44.6 to +6.0 ps of the flat block over 562 port checks in each mode and corner, and the test top met setup and hold in both modes at ss and ff (worst hold +0.288 ns at ff).

The sign-off command's mutant check still lists the notify flag stuck at 1 as the survivor of the control draw. The equivalence proof of ``make equivalence-notify`` shows that it changes nothing at the register port's ports under the interface page's start and reset rules, and the sign-off's note on the rtl check still names ``u_tmcc_decoder.u_majority_decoder.ring[0]`` as the one point left to random cycles, which the equivalence job covers.

Worst paths and repairs
-----------------------

The tables are printed by ``make records`` from the run's own reports.

.. list-table:: Setup at ss_100C_1v60, the five worst paths of each mode (run 10)
   :header-rows: 1
   :widths: 10 28 28 8 8 30

   * - Mode
     - Start point
     - End point
     - Levels
     - Slack (ns)
     - Limited by
   * - acquisition
     - ``u_guard_search.u_cordic_vector.iteration[1]``
     - ``u_guard_search.u_cordic_vector.z[15]``
     - 29 (4 buffers)
     - +0.942
     - register-to-register logic through 10 adder cells, 11.00 ns data path, largest steps sdfxtp_2 0.83 ns, fa_2 0.77 ns
   * - acquisition
     - ``u_guard_search.g_sum[11].u_moving_sum.sum_imag[0]``
     - ``u_guard_search.g_sum[11].u_moving_sum.sum_imag[12]``
     - 15
     - +1.071
     - register-to-register logic through 10 adder cells, 11.32 ns data path, largest steps fa_1 0.96 ns, fa_1 0.95 ns
   * - acquisition
     - ``u_guard_search.u_cordic_vector.iteration[3]``
     - ``u_guard_search.u_cordic_vector.y[15]``
     - 29 (4 buffers)
     - +1.075
     - register-to-register logic through 8 adder cells, 11.00 ns data path, largest steps fa_2 1.12 ns, sdfxtp_2 0.81 ns
   * - acquisition
     - ``u_guard_search.u_cordic_vector.iteration[3]``
     - ``u_guard_search.u_cordic_vector.y[16]``
     - 30 (4 buffers)
     - +1.103
     - register-to-register logic through 8 adder cells, 10.94 ns data path, largest steps sdfxtp_2 0.81 ns, fa_2 0.81 ns
   * - acquisition
     - ``u_bin_store.index5[0]``
     - ``u_bin_store.term_iq[6]``
     - 19 (7 buffers)
     - +1.209
     - register-to-register logic through 5 adder cells, 11.22 ns data path, largest steps fa_1 1.12 ns, fa_1 1.09 ns
   * - monitor
     - ``dem_slow_ack``
     - ``u_register_port.u_switch_controller.u_slow_ack_sync.first_stage``
     - 4 (3 buffers, 1 delay cell)
     - +3.449
     - crossing from port on clk_dem to clk_core under set_max_delay 15.38 ns, 2.31 ns data path, largest step dlygate4sd3_1 1.26 ns
   * - monitor
     - ``dem_sample_q[9]``
     - ``u_sample_fifo.input_data[9]``
     - 2 (1 buffer, 1 delay cell)
     - +5.585
     - input port budget, 7 ns input delay, 1.65 ns data path, largest step dlygate4sd3_1 1.29 ns
   * - monitor
     - ``u_bin_fifo.memory[2][28]``
     - ``scan_lockup_0``
     - 0
     - +6.327
     - scan lockup latch, 0.95 ns data path
   * - monitor
     - ``dem_bin_i[6]``
     - ``u_bin_fifo.input_data[18]``
     - 1 (1 buffer)
     - +6.587
     - input port budget, 7 ns input delay, 0.67 ns data path, largest step buf_1 0.64 ns
   * - monitor
     - ``dem_bin_q[9]``
     - ``u_bin_fifo.input_data[9]``
     - 1 (1 buffer)
     - +6.628
     - input port budget, 7 ns input delay, 0.65 ns data path, largest step buf_1 0.61 ns
   * - shift
     - ``core_rst_n``
     - ``u_clock_switch.u_pll_state_sync.first_stage/RESET_B``
     - 12 (11 buffers)
     - +9.506
     - asynchronous reset input to clk_ref under set_max_delay 13.333 ns, 4.13 ns data path, largest step mux2_1 0.60 ns
   * - shift
     - ``core_rst_n``
     - ``u_clock_switch.u_pll_state_sync.second_stage/RESET_B``
     - 12 (11 buffers)
     - +9.508
     - asynchronous reset input to clk_ref under set_max_delay 13.333 ns, 4.13 ns data path, largest step mux2_1 0.60 ns
   * - shift
     - ``core_rst_n``
     - ``u_clock_switch.u_ref_on/RESET_B``
     - 12 (11 buffers)
     - +9.624
     - asynchronous reset input to clk_ref under set_max_delay 13.333 ns, 4.13 ns data path, largest step mux2_1 0.60 ns
   * - shift
     - ``core_rst_n``
     - ``u_clock_switch.u_ref_state/RESET_B``
     - 12 (11 buffers)
     - +9.625
     - asynchronous reset input to clk_ref under set_max_delay 13.333 ns, 4.13 ns data path, largest step mux2_1 0.60 ns
   * - shift
     - ``core_rst_n``
     - ``u_clock_switch.u_ref_state_sync.first_stage/RESET_B``
     - 12 (11 buffers)
     - +9.628
     - asynchronous reset input to clk_ref under set_max_delay 13.333 ns, 4.05 ns data path, largest step mux2_1 0.52 ns

.. list-table:: Hold at ff_n40C_1v95, the five worst paths of each mode (run 10)
   :header-rows: 1
   :widths: 10 28 28 8 8 30

   * - Mode
     - Start point
     - End point
     - Levels
     - Slack (ns)
     - Limited by
   * - acquisition
     - ``dem_bin_index[9]``
     - ``u_bin_fifo.input_data[33]``
     - 2 (2 buffers)
     - +0.106
     - input port hold, 0 ns minimum input delay, 0.18 ns data path, end clock +0.06 ns from the port's reference
   * - acquisition
     - ``dem_sample_i[9]``
     - ``u_sample_fifo.input_data[19]``
     - 1 (1 buffer)
     - +0.107
     - input port hold, 0 ns minimum input delay, 0.11 ns data path, end clock +0.06 ns from the port's reference
   * - acquisition
     - ``dem_bin_index[11]``
     - ``u_bin_fifo.input_data[35]``
     - 1 (1 buffer)
     - +0.108
     - input port hold, 0 ns minimum input delay, 0.12 ns data path, end clock +0.06 ns from the port's reference
   * - acquisition
     - ``u_clock_switch.u_pll_reset_sync.second_stage``
     - ``u_clock_switch.u_ref_state_sync.second_stage/RESET_B``
     - 2 (1 buffer)
     - +0.108
     - reset removal at RESET_B, 0.38 ns data path, clock skew +0.06 ns
   * - acquisition
     - ``u_clock_switch.u_pll_reset_sync.second_stage``
     - ``u_clock_switch.u_ref_state_sync.first_stage/RESET_B``
     - 2 (1 buffer)
     - +0.108
     - reset removal at RESET_B, 0.38 ns data path, clock skew +0.06 ns
   * - monitor
     - ``dem_bin_index[9]``
     - ``u_bin_fifo.input_data[33]``
     - 2 (2 buffers)
     - +0.106
     - input port hold, 0 ns minimum input delay, 0.18 ns data path, end clock +0.06 ns from the port's reference
   * - monitor
     - ``dem_sample_i[9]``
     - ``u_sample_fifo.input_data[19]``
     - 1 (1 buffer)
     - +0.107
     - input port hold, 0 ns minimum input delay, 0.11 ns data path, end clock +0.06 ns from the port's reference
   * - monitor
     - ``dem_bin_index[11]``
     - ``u_bin_fifo.input_data[35]``
     - 1 (1 buffer)
     - +0.108
     - input port hold, 0 ns minimum input delay, 0.12 ns data path, end clock +0.06 ns from the port's reference
   * - monitor
     - ``dem_bin_index[12]``
     - ``u_bin_fifo.input_data[36]``
     - 1 (1 buffer)
     - +0.109
     - input port hold, 0 ns minimum input delay, 0.11 ns data path, end clock +0.06 ns from the port's reference
   * - monitor
     - ``dem_bin_index[7]``
     - ``u_bin_fifo.input_data[31]``
     - 1 (1 buffer)
     - +0.111
     - input port hold, 0 ns minimum input delay, 0.11 ns data path, end clock +0.06 ns from the port's reference
   * - shift
     - ``u_bin_fifo.memory[15][28]``
     - ``u_bin_fifo.read_data[28]``
     - 2 (1 buffer)
     - +0.102
     - hold against clock skew +0.31 ns from the clk_ref tree to the clk_core tree, 0.36 ns data path
   * - shift
     - ``u_bin_fifo.memory[15][6]``
     - ``u_bin_fifo.read_data[6]``
     - 2 (1 buffer)
     - +0.103
     - hold against clock skew +0.30 ns from the clk_ref tree to the clk_core tree, 0.35 ns data path
   * - shift
     - ``u_bin_fifo.memory[15][29]``
     - ``u_bin_fifo.read_data[29]``
     - 2 (1 buffer)
     - +0.103
     - hold against clock skew +0.32 ns from the clk_ref tree to the clk_core tree, 0.37 ns data path
   * - shift
     - ``u_bin_fifo.memory[15][31]``
     - ``u_bin_fifo.read_data[31]``
     - 2 (1 buffer)
     - +0.104
     - hold against clock skew +0.31 ns from the clk_ref tree to the clk_core tree, 0.37 ns data path
   * - shift
     - ``u_bin_fifo.memory[15][32]``
     - ``u_bin_fifo.read_data[32]``
     - 2 (1 buffer)
     - +0.107
     - hold against clock skew +0.32 ns from the clk_ref tree to the clk_core tree, 0.37 ns data path

.. list-table:: Cells of the repair stage (run 10), 45,656 before and 45,716 after, fill, decap and tap cells aside
   :header-rows: 1
   :widths: 14 24 8 8 46

   * - Kind
     - Cell
     - Added
     - Removed
     - Instance names
   * - buffers
     - ``buf_8``
     - 16
     - 0
     - ``antenna_guard*`` 16
   * - buffers
     - ``clkbuf_1``
     - 23
     - 0
     - ``hold*`` 23
   * - delay cells
     - ``dlygate4sd3_1``
     - 21
     - 0
     - ``shift_hold_delay*`` 20, ``removal_delay*`` 1
   * - fill, decap and tap
     - filler masters
     - 62
     - 96
     - 22 changed size, refilled around the new cells

The paths and slacks are those of the sign-off run's own timing reports, so they were timed as sign-off times each mode: the committed constraints with their derates (early 0.95 and late 1.05 on every cell and net, early 0.9 and late 1.1 on sky130_sram_2kbyte_1rw1r_32x512_8), every clock propagated and sign-off's extracted parasitics of the corner. Those reports give five paths of each path group, and each table lists the worst path of each end over all the groups of a mode. Where a group's listed paths could hide a worse end, the script stops with an error rather than print a shorter list. A level is one cell on the data path after the start point, buffers and delay cells included. Register names are given without the synthesis suffix (such as ``$_DFF_P_``), and the pin is given where it is not ``D`` or ``Q``. The limiting kind is the script's reading of the path (the kinds of its two ends, its path group, its clocks and its largest delay steps), not a figure of the timer. The cells are compared by instance name between the two DEF files, and each DEF holds the same cells as its netlist.
