Clocking and resets
===================

The core clock ``clk_core`` comes from a glitch-free 2:1 switch between ``clk_pll`` and ``clk_ref``. It is built as the clock multiplexer with gating logic and one buffer described in "FPGA infrastructure for fine-grained DVFS analysis" (sections Configurable Fine-grained DVFS Controller and Frequency Scaling on FPGA), with one kit clock gate on each leg, synchronized leg enables, one NOR gate and one root inverter, which together form the reference's OR gate and buffer. The switch is ``clock_switch`` (``u_clock_switch``). Its controller, the select register and the register port's gate are in ``register_port``, and the reset generation, the search-unit clock gates and the test clock muxes are in ``panpipe_acq``.

Switch cells
------------

Every cell of the switch is instantiated by hand, so that synthesis keeps it and the layout scripts find it by name.

.. list-table::
   :header-rows: 1

   * - Instance in ``u_clock_switch``
     - Cell
     - Job
   * - ``u_ref_gate``, ``u_pll_gate``
     - ``sky130_fd_sc_hd__dlclkp_2``
     - leg clock gates
   * - ``u_merge``
     - ``sky130_fd_sc_hd__nor2_4``
     - joins the gated legs, inverted
   * - ``u_root``
     - ``sky130_fd_sc_hd__clkinv_16``
     - root inverter, the only driver of ``clk_core``
   * - ``u_pll_leg_clock_mux``
     - ``clock_mux`` (``sky130_fd_sc_hd__mux2_2``)
     - clocks the ``clk_pll`` leg's flops from ``clk_ref`` in test mode
   * - ``u_pll_state_sync``, ``u_ref_state_sync``
     - ``synchronizer_clear``
     - bring each leg's state to the other leg
   * - ``u_ref_state``, ``u_pll_state``, ``u_ref_on``
     - ``sky130_fd_sc_hd__dfrtn_1``
     - falling-edge state flops
   * - ``u_ref_reset_sync``, ``u_pll_reset_sync``
     - ``reset_sync``
     - release each leg on its own clock
   * - ``u_ref_leg_reset_mux``, ``u_pll_leg_reset_mux``
     - ``reset_mux`` (``sky130_fd_sc_hd__mux2_1``)
     - clear each leg's flops from ``core_rst_n`` in test mode
   * - ``u_want_pll``, ``u_ref_enable``, ``u_pll_grant_logic``, ``u_ref_gate_enable``, ``u_pll_gate_enable``
     - ``nor2b_1``, ``nor3b_1``, ``and2b_1``, ``or2_1``, ``and2b_1``
     - enable decoding and the test-mode force

The ``clk_ref`` leg is enabled when the select asks for ``clk_ref`` and the ``clk_pll`` leg's state, synchronized on ``clk_ref``, reads off. The ``clk_pll`` leg is enabled from a synchronizer on its own clock whose input is a falling-edge flop of ``clk_ref`` (``u_ref_state``). That flop rises only when the select asks for ``clk_pll`` and the ``clk_ref`` enable has fallen, so it changes at the end of the last ``clk_ref`` high phase. The ``clk_pll`` leg's state goes back to ``clk_ref`` from the falling-edge flop ``u_pll_state`` in the same way. Each gate latches its enable while its clock is low, so an enable that changes in a high phase never cuts a pulse.

The low phase of ``clk_core`` at a switch therefore lasts at least two periods of the new clock: 26.67 ns on the way to ``clk_pll`` and 83.3 ns on the way to ``clk_ref``. Every high phase is a full high phase of its own leg.

The switch's flops are cleared by ``core_rst_n`` asynchronously and released on their own leg clock through ``u_ref_reset_sync`` and ``u_pll_reset_sync``, so the switch settles while ``clk_pll`` is stopped. With ``clk_pll`` stopped, the ``clk_pll`` leg stays cleared and off, and the ``clk_ref`` leg gives its first pulse on the second or third ``clk_ref`` edge after ``core_rst_n`` rises, depending on the phase of the release.

Switching to clk_pll
--------------------

You start a switch by writing 1 to ``CLOCK_SELECT.select``. The steps below follow one another in this order. The cycle counts are those of the synchronizers, each of which takes two or three cycles of its destination clock.

.. list-table::
   :header-rows: 1

   * - Step
     - Clock
     - What happens
   * - 1
     - ``clk_cfg``
     - The write stores ``select`` and is answered OKAY. ``CLOCK_STATUS.busy`` reads 1 from the next cycle.
   * - 2
     - ``clk_cfg``
     - One cycle later the register port raises its request, because the controller reports ``clk_ref``.
   * - 3
     - ``clk_core`` (on ``clk_ref``)
     - The controller sees the request after 2 to 3 cycles and sets its target to ``clk_pll``.
   * - 4
     - ``clk_ref``
     - The select register follows the target after 3 to 4 cycles.
   * - 5
     - ``clk_ref``
     - At the edge where the select register rises, the ``clk_ref`` enable falls. The current high phase is the last one from ``clk_ref``, and ``u_ref_state`` rises at its end.
   * - 6
     - ``clk_pll``
     - The ``clk_pll`` enable rises 2 to 3 ``clk_pll`` cycles later, and ``clk_core`` gives its first ``clk_pll`` pulse one cycle after that.
   * - 7
     - ``clk_core`` (on ``clk_pll``)
     - The controller sees the legs change after 2 to 3 cycles and counts 16 cycles. It then reopens the search-unit gates, lowers ``dem_slow_request`` and reports ``clk_pll``, all on the first edge on which the synchronized ``dem_slow_ack`` reads 1 and at least 127 cycles have passed since the core reset. In normal operation both hold already, because the request has been high since the last switch to ``clk_ref``. Only after a core reset can the demodulator still be slowing down, and the switch then ends when the acknowledge arrives. The 127 cycles, 1.30 us at the faster grade's ``clk_pll`` and 5.3 us on ``clk_ref``, cover the 64 ``clk_dem`` cycles (0.98 us) in which the demodulator lowers an acknowledge after the request falls. A reset that comes after the request fell and before the acknowledge fell leaves that old acknowledge high, and without the hold the controller could take it for the reset's request.
   * - 8
     - ``clk_cfg``
     - After 2 to 3 cycles the register port opens its gate. ``CLOCK_STATUS`` reads ``on_pll`` = 1 and ``busy`` = 0.

``clk_core`` stops for 27 to 40 ns in step 6.

Switching to clk_ref
--------------------

You start the switch back by writing 0 to ``CLOCK_SELECT.select``.

.. list-table::
   :header-rows: 1

   * - Step
     - Clock
     - What happens
   * - 1
     - ``clk_cfg``
     - The write is answered OKAY and closes the register port's gate at once. From the next access that the port serves, every register except ``CLOCK_SELECT`` and ``CLOCK_STATUS`` answers SLVERR.
   * - 2
     - ``clk_cfg``
     - The register port waits until no access is in flight and the count of accepted ``CLOCK_SELECT`` writes has been passed to the register file, then drops its request.
   * - 3
     - ``clk_core``
     - The controller sees the request fall after 2 to 3 cycles. It raises ``dem_slow_request`` and reports the switch to ``clk_ref`` on the first edge on which the synchronized ``dem_slow_ack`` reads 0, that is once the demodulator has lowered the acknowledge of the last request. Until then it stays on ``clk_pll`` with the search units running.
   * - 4
     - ``clk_core``
     - The controller waits for ``dem_slow_ack`` to rise, synchronized in 2 to 3 cycles, so it never takes an acknowledge left over from the last request. Until then the search units run and the bins keep their full rate.
   * - 5
     - ``clk_core``
     - The controller closes both search-unit clock gates (the freeze), waits two cycles and sets its target to ``clk_ref``.
   * - 6
     - ``clk_ref``
     - The select register falls 3 to 4 cycles later, and ``u_ref_state`` falls at the next falling edge.
   * - 7
     - ``clk_pll``
     - The ``clk_pll`` enable falls 2 to 3 cycles later. The current high phase is the last one from ``clk_pll``, and ``u_pll_state`` falls at its end.
   * - 8
     - ``clk_ref``
     - The ``clk_ref`` enable rises 2 to 3 cycles later and ``clk_core`` gives its first ``clk_ref`` pulse one cycle after that.
   * - 9
     - ``clk_core`` (on ``clk_ref``)
     - The controller sees the legs change after 2 to 3 cycles and reports ``clk_ref``. ``CLOCK_STATUS.busy`` falls 2 to 3 ``clk_cfg`` cycles later, while ``clk_cfg`` still runs.

``clk_core`` stops for 83 to 125 ns in step 8. The search units stay frozen, and ``dem_slow_request`` stays high, for as long as ``clk_core`` runs from ``clk_ref``. You must switch to ``clk_ref`` and see ``busy`` fall before you stop ``clk_pll`` or ``clk_cfg``, because the block cannot leave a stopped ``clk_pll`` on its own.

A write to ``CLOCK_SELECT`` while a switch is in progress is stored. The request follows a four-phase handshake with the controller's reported state, so the switch in progress completes first, and a second switch follows when the stored value differs from the clock then running.

Search-unit clock gates
-----------------------

The guard search and the frequency search run on gated copies of ``clk_core`` from ``u_guard_clock_gate`` and ``u_frequency_clock_gate`` (``clock_gate``, ``sky130_fd_sc_hd__sdlclkp_4``). Both gates are open during the core reset, so that the units clear, and both are closed from step 5 of a switch to ``clk_ref`` until step 7 of the switch back to ``clk_pll``. When open, the guard gate also follows ``CONTROL.guard_enable`` and stays open three cycles after it falls, so that the guard search sees its clear. A strobe from a gated unit is taken only in the cycle after a gated edge, because it stays high while the gate is shut.

The sample FIFO is read on the ungated ``clk_core`` in every mode. One sample is taken and counted in every second cycle at most, and it reaches the guard search only in cycles in which that unit's clock runs, so samples are discarded while the unit is frozen. The top also remembers whether the guard search's last gated edge took a sample and holds back a sample at the next gated edge if it did, so that the unit sees an edge without a sample between two samples across a freeze too.

Test clocking
-------------

With ``test_mode`` = 1 every register is clocked from ``clk_ref``.

.. list-table::
   :header-rows: 1

   * - Instance
     - Cell
     - Clock in test mode
   * - ``u_dem_clock_mux``
     - ``clock_mux`` (``sky130_fd_sc_hd__mux2_2``)
     - ``clk_ref`` on the ``clk_dem`` tree
   * - ``u_cfg_clock_mux``
     - ``clock_mux`` (``sky130_fd_sc_hd__mux2_2``)
     - ``clk_ref`` on the ``clk_cfg`` tree
   * - ``u_clock_switch.u_pll_leg_clock_mux``
     - ``clock_mux`` (``sky130_fd_sc_hd__mux2_2``)
     - ``clk_ref`` on the ``clk_pll`` leg's flops only, behind the leg gate's input
   * - ``u_clock_switch.u_ref_gate_enable``, ``u_pll_gate_enable``
     -
     - force the ``clk_ref`` leg on and the ``clk_pll`` leg off at the gate enables

The ``clk_pll`` leg gate keeps ``clk_pll`` itself on its clock input, so the ``clk_core`` path has no mux. The search-unit gates take ``scan_en`` on their test enable, so that they pass the clock while the chains shift. ``scan_out`` is 0 in the RTL. The chains are stitched in the layout, where each ``scan_out`` bit is the AND of its chain's last flop and ``test_mode``. It reads 0 in operation, because the last flop of a chain may have no reset and would otherwise be unknown after reset.

Every synchronizer has both stages on one clock and one edge, and its first stage drives only its second stage. The chain stitching can therefore keep each pair together, with the second stage straight after the first, and must do so, because a chain that ends on a first stage loads it with the ``scan_out`` path and shortens its settling time.

Clears in test mode
~~~~~~~~~~~~~~~~~~~

The reset synchronizers and ``ref_reset`` are scan flops, so they take scan data while the chains shift. A clear that one of them drives would then act at random. In test mode every asynchronous clear therefore comes from the ``core_rst_n`` port, either directly or through a ``reset_mux`` (``sky130_fd_sc_hd__mux2_1``) that ``test_mode`` switches. You must hold ``core_rst_n`` high while the chains shift. In capture you can pulse it to clear these flops. Change ``test_mode`` only while ``core_rst_n`` is low, with at least one ``clk_ref`` edge before and after the change, because the change also moves the clocks of the ``clk_pll`` leg and of the core, and the clears must hold across it.

.. list-table::
   :header-rows: 1

   * - Flops cleared without a clock
     - Clock
     - Clear in operation
     - Clear in test mode
   * - ``u_ref_reset_sync``, ``u_clock_switch.u_ref_reset_sync``
     - ``clk_ref``
     - ``core_rst_n``
     - ``core_rst_n``
   * - ``u_register_port.u_cfg_reset_sync``
     - ``clk_cfg`` tree
     - ``core_rst_n``
     - ``core_rst_n``
   * - ``u_clock_switch.u_pll_reset_sync``
     - ``clk_pll`` leg
     - ``core_rst_n``
     - ``core_rst_n``
   * - ``u_clock_switch.u_pll_state_sync``, ``u_ref_state``, ``u_ref_on``
     - ``clk_ref``
     - ``u_clock_switch.u_ref_reset_sync``
     - ``core_rst_n`` through ``u_clock_switch.u_ref_leg_reset_mux``
   * - ``u_clock_switch.u_ref_state_sync``, ``u_pll_state``
     - ``clk_pll`` leg
     - ``u_clock_switch.u_pll_reset_sync``
     - ``core_rst_n`` through ``u_clock_switch.u_pll_leg_reset_mux``
   * - ``u_core_reset_sync``
     - ``clk_core``
     - ``ref_reset``
     - ``core_rst_n`` through ``u_core_reset_mux``

These are 17 flops, the two stages of five reset synchronizers and two state synchronizers and the three falling-edge flops of the switch. Every other register of the block is reset synchronously.

Resets
------

``core_rst_n`` is synchronized into ``clk_ref`` by ``u_ref_reset_sync``. The flop ``ref_reset`` then holds the reset for 8 more ``clk_ref`` cycles, and ``u_core_reset_sync`` brings it onto ``clk_core``, whose register ``reset`` drives every unit. Because the switch restarts the ``clk_ref`` leg two or three ``clk_ref`` edges after ``core_rst_n`` rises, ``clk_core`` gives 11 or 12 edges with ``reset`` asserted, and the core reset ends 13 or 14 ``clk_ref`` cycles after ``core_rst_n`` rises.

While ``core_rst_n`` is low, ``clk_core`` is stopped, so the outputs on ``clk_core`` (``dem_slow_request`` among them) hold their last values. They take their reset values at the second ``clk_core`` edge after the release.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - What it does
     - Words dropped
   * - ``core_rst_n``
     - Stops ``clk_core`` at once, after the current high phase, and restarts it from ``clk_ref``. Clears the core, the register file, the FIFO read sides, the select register and, through ``u_register_port.u_cfg_reset_sync``, the stored ``CLOCK_SELECT`` and the register port's request and gate. An access in flight to the register file is answered SLVERR. A held BVALID or RVALID stays until its handshake. ``CLOCK_SELECT`` and ``CLOCK_STATUS`` answer SLVERR until ``CLOCK_STATUS.ready``, which is the select register's release on ``clk_ref`` synchronized to ``clk_cfg``. The core comes up on ``clk_ref`` with ``dem_slow_request`` high and both valid bits 0.
     - Every word in the FIFOs, and every word presented from the fall of ``core_rst_n`` until at most one core cycle and 3 ``clk_dem`` cycles after the core reset ends. After that, the words presented at the acquisition rate before ``dem_slow_ack`` rises overflow the FIFOs and are dropped, counted and flagged.
   * - ``dem_rst_n``
     - Clears both FIFO write sides. Each write side holds a reset request until its read side has acknowledged it, so even a one-cycle pulse in monitor resets the read side too. The read side stays in reset one cycle longer than the request, so that the cleared write pointer has crossed.
     - At most every word in the FIFOs, and the words presented while ``dem_rst_n`` is low and in at most the 14 cycles after it (25 in monitor).
   * - ``axi_aresetn``
     - Clears the AXI channel logic only. An access already forwarded to the register file completes there and its answer is dropped. No address is taken until it has completed. Registers, the class table and the core clock are unchanged.
     - none

Only the 17 flops listed under Clears in test mode are cleared without a clock. The register port's request flop on ``clk_cfg`` is cleared synchronously, and the controller ignores the request while the ``clk_cfg`` side's reset synchronizer still reads in reset. A request left over from before a reset, with ``clk_cfg`` stopped, can therefore not move the core to a stopped ``clk_pll``.

A FIFO's drops at a full FIFO are counted in Gray code on the write side and passed across through ``u_drop_count_sync``. Only a read-side reset clears that count, because the read side is then already in reset and does not count the jump.

Synchronizers
-------------

.. list-table::
   :header-rows: 1

   * - Instance
     - Destination clock
     - Signal
   * - ``u_clock_switch.u_pll_state_sync``
     - ``clk_ref``
     - ``clk_pll`` leg state
   * - ``u_clock_switch.u_ref_state_sync``
     - ``clk_pll`` leg
     - ``clk_ref`` leg state
   * - ``u_sample_fifo``, ``u_bin_fifo``: ``u_write_pointer_sync``, ``u_drop_count_sync``, ``u_write_request_sync``, ``u_read_acknowledge_sync``
     - ``clk_core``
     - write pointer, drop count, write-side reset request and its acknowledge
   * - ``u_sample_fifo``, ``u_bin_fifo``: ``u_read_pointer_sync``, ``u_read_request_sync``, ``u_write_acknowledge_sync``
     - ``clk_dem``
     - read pointer, read-side reset request and its acknowledge
   * - ``u_register_port.u_switch_controller.u_request_sync``, ``u_cfg_reset_state_sync``, ``u_slow_ack_sync``, ``u_leg_state_sync``
     - ``clk_core``
     - switch request, ``clk_cfg`` side in reset, ``dem_slow_ack``, leg states
   * - ``u_register_port.u_switch_controller.u_select_sync``
     - ``clk_ref``
     - controller target
   * - ``u_register_port.u_axi_slave.u_switch_state_sync``, ``u_switch_ready_sync``
     - ``clk_cfg``
     - controller state, ``CLOCK_STATUS.ready``

.. list-table::
   :header-rows: 1

   * - Reset synchronizer
     - Clock
   * - ``u_ref_reset_sync``
     - ``clk_ref``
   * - ``u_core_reset_sync``
     - ``clk_core``, from ``ref_reset`` through ``u_core_reset_mux``
   * - ``u_register_port.u_cfg_reset_sync``
     - ``clk_cfg``
   * - ``u_clock_switch.u_ref_reset_sync``, ``u_clock_switch.u_pll_reset_sync``
     - ``clk_ref``, ``clk_pll`` leg

Verification
------------

The unit testbenches in ``tests/unit`` cover this page. ``clocking_tb`` runs the switch alone: a reset with ``clk_pll`` stopped, 20 switches each way at random ``clk_pll`` phases, a directed switch whose first ``clk_pll`` edge comes 0.1 ns after the ``clk_ref`` enable falls, a reset taken on ``clk_pll`` with ``clk_pll`` then stopped, and test mode. In test mode it drives the outputs of the leg reset synchronizers at random for 64 ``clk_ref`` cycles, as a shift does, and pulses ``core_rst_n``. Every clear in the switch must then equal ``core_rst_n``, and the ``clk_pll`` leg's flops must be clocked by ``clk_ref`` with ``clk_pll`` stopped. Last, it shows that the same outputs reach the clears with ``test_mode`` at 0. It fails on any unknown ``clk_core``, on any high or low phase shorter than that of ``clk_pll``, and on any of these test-mode checks. ``input_fifo_tb`` streams numbered words, overflows the FIFO, and resets each side at random phases with both read clocks, and it fails on a repeated, reordered or unknown word. It also checks each storage word's clock on every ``clk_dem`` edge. The clock must rise exactly on the writes to that word, and on each of 20 edges with ``test_enable`` at 1. ``register_port_tb`` runs the whole block with the cell and SRAM models and checks the register rules, both switches, each reset alone with a held write answer, and a reset with ``clk_pll`` and ``clk_cfg`` stopped. ``switch_controller_tb`` runs the switch controller alone against a demodulator model that lowers its acknowledge within the interface's 64 ``clk_dem`` cycles. It fails if the acknowledge is not high, and raised after the model saw the request's latest rise, for the whole time from the freeze to the request's fall, or if the request falls while the acknowledge is low, and it times the end of every switch to ``clk_pll`` to the edge of step 7. Its cases include a switch back during the switch to ``clk_pll`` and core resets swept across the old acknowledge's hold. The switchover test's quick rounds do the same at the block's ports and count the words.

.. list-table::
   :header-rows: 1

   * - Result (four-state simulation, seeds 1 to 5)
     - Figure
   * - Shortest ``clk_core`` high phase
     - 6.667 ns
   * - Shortest ``clk_core`` low phase at a switch
     - 26.669 ns
   * - Longest write-side drop after a one-cycle ``dem_rst_n``, acquisition
     - 9 ``clk_dem`` cycles
   * - Longest write-side drop after a one-cycle ``dem_rst_n``, monitor
     - 17 ``clk_dem`` cycles
   * - Longest write-side drop after the read-side reset ends, monitor
     - 5 ``clk_dem`` cycles

The simulations have no cell delays and no metastability, so the drop figures are below the bounds given in the reset table.
