Register port
=============

The register port joins the AXI4-Lite host on ``clk_cfg`` to the register file on ``clk_core``. ``register_port`` contains three parts: ``axi_slave`` (``u_axi_slave``) on ``clk_cfg``, ``register_file`` (``u_register_file``) on ``clk_core`` with the performance counters, and ``switch_controller`` (``u_switch_controller``), which steps the clock switch from ``clk_core`` and keeps the select register on ``clk_ref``. The registers and the response rules are those of the interface page. The clocking page gives the switch sequence.

AXI slave
---------

The slave holds one write and one read. It takes a write address and its data in either order or together, and it takes no new write address until the write's answer has been handshaken, and likewise for reads. It serves one access at a time, in this order among those that wait: the count of ``CLOCK_SELECT`` writes (see Crossing), then a write, then a read, whatever the order of their handshakes. An access waits while another access or the count is in flight to the register file, and it is judged on the ``clk_cfg`` edge that serves it, so the gate and ``core_rst_n`` at that edge decide its answer. A read accepted with a write to the same register therefore returns the new value. Every access is decoded on ``clk_cfg`` before anything crosses.

.. list-table::
   :header-rows: 1

   * - Access
     - Answered by
     - Outcome
   * - Address not in the table, or a write to a read-only register
     - ``axi_slave``, on the edge that serves it
     - SLVERR, read data 0
   * - ``CLOCK_SELECT``, ``CLOCK_STATUS`` while ``ready`` is 1
     - ``axi_slave``, on the edge that serves it
     - OKAY
   * - ``CLOCK_SELECT``, ``CLOCK_STATUS`` while ``ready`` is 0
     - ``axi_slave``, on the edge that serves it
     - SLVERR, no effect
   * - Any other register while the gate is open
     - ``register_file``, through the crossing
     - OKAY; a write-only register reads 0
   * - Any other register while the gate is closed
     - ``axi_slave``, on the edge that serves it
     - SLVERR, no effect

The gate is open when the stored ``CLOCK_SELECT.select`` is 1, the request to the controller is raised and the controller reports ``clk_pll``, which it does after 16 settling cycles, once it sees ``dem_slow_ack`` high and at least 127 cycles after a core reset. ``CLOCK_STATUS.on_pll`` shows the gate. It reads 0 during the core reset, on ``clk_ref`` and during every switch, so all those accesses answer SLVERR and complete at the ``clk_cfg`` rate.

``axi_aresetn`` clears only the channel state: the held address and data, BVALID and RVALID. AWREADY, WREADY and ARREADY are low from the first ``clk_cfg`` edge of the reset until the first edge after it, so no address or data is taken in reset. ``core_rst_n`` reaches the slave through ``u_cfg_reset_sync`` and clears the stored select, the request and the crossing state. An access that is in flight to the register file at that moment is answered SLVERR, and a BVALID or RVALID already raised stays until its handshake.

Crossing
--------

In acquisition ``clk_cfg`` is ``clk_pll`` divided by two with aligned rising edges, and ``clk_core`` runs from ``clk_pll``, so the crossing is synchronous. Every path across it starts and ends at a register and is timed in one ``clk_pll`` period (13.333 ns).

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - To
   * - ``request_toggle``, ``request_write``, ``request_address``, ``request_data``, ``request_strobe``
     - ``u_axi_slave`` (``clk_cfg``)
     - ``u_register_file`` capture registers (``clk_core``)
   * - ``response_toggle``, ``response_data``
     - ``u_register_file`` (``clk_core``)
     - ``u_axi_slave`` (``clk_cfg``)

The slave sets the request fields and flips ``request_toggle`` in one cycle, and holds the fields until ``response_toggle`` equals ``request_toggle``. The register file captures the fields and the toggle in every cycle and performs the access in the cycle after the captured toggle changes, then answers by copying the toggle. A request held for two ``clk_core`` cycles is therefore taken once. The register file performs accesses only while the controller reports ``clk_pll``, and the slave forwards them only while its gate is open, so the crossing carries no change while ``clk_core`` runs from ``clk_ref``. The only exception is a core reset, which clears the slave's request fields while the register file ignores them.

``CLOCK_SELECT`` writes are answered on ``clk_cfg``. The slave counts those answered OKAY, up to 15, and passes the count to the register file as an internal write to the ``CLOCK_SELECT`` address whenever its request is raised and the controller reports ``clk_pll``. A write that closes the gate is therefore counted before the request for ``clk_ref`` drops.

Switch controller
-----------------

The controller reports its state to ``clk_cfg`` in two bits that change in Gray order, so a synchronized value is always one of the states passed through.

.. list-table::
   :header-rows: 1

   * - State
     - Code
     - Controller steps
   * - on ``clk_ref``
     - 00
     - ``ON_REF``
   * - to ``clk_pll``
     - 01
     - ``PLL_SELECT``, ``PLL_SETTLE``
   * - on ``clk_pll``
     - 11
     - ``ON_PLL``
   * - to ``clk_ref``
     - 10
     - ``WAIT_ACK``, ``FREEZE``, ``REF_SELECT``

The slave raises its request only when the controller reports on ``clk_ref``, and drops it only when the controller reports on ``clk_pll``. ``CLOCK_STATUS.busy`` is 1 when the stored select differs from the request, or when the reported state is not the one that the request asks for.

Performance counters
--------------------

Every counter is 32 bits wide, counts on the ungated ``clk_core`` in every mode, wraps at 2\ :sup:`32` and is cleared by the core reset or by writing 1 to ``COUNTER_CLEAR`` bit 0. A clear wins over a count in the same cycle, and the clearing write itself is not counted.

.. list-table::
   :header-rows: 1

   * - Counter
     - Counts in each core cycle
   * - ``BINS_TAKEN``, ``BIN_WAIT_CYCLES``
     - 1 when a bin is at the bin FIFO's output. The bin path takes every bin in the cycle it appears, so the two counts are equal.
   * - ``SAMPLES_TAKEN``
     - 1 when a sample is taken from the sample FIFO (at most every second cycle)
   * - ``SAMPLE_WAIT_CYCLES``
     - 1 when a sample is at the sample FIFO's output, taken or not
   * - ``SAMPLES_DROPPED``, ``BINS_DROPPED``
     - the words dropped at a full FIFO, as passed from the write side (0 to 15 a cycle)
   * - ``WRITES_ACCEPTED``
     - 1 for each host write performed by the register file, a write whose answer ``axi_aresetn`` dropped included, plus the count of ``CLOCK_SELECT`` writes answered OKAY, of which at most 15 are counted while the gate is closed
   * - ``CORE_CYCLES``
     - 1

The overflow flags in ``FLAGS`` and ``STATUS`` are set in every cycle in which a drop count is not 0, and a write of 1 clears them. A drop in the same cycle as the clearing write keeps the flag set.

The alarm-seen flag in ``FLAGS[2]`` is set in the same way in every core cycle in which ``dem_alarm`` is 1. The register file runs on the ungated ``clk_core``, so the flag is also set in monitor, and an alarm that rose and fell on ``clk_ref`` is still shown when the host reads ``FLAGS`` after the switch back to ``clk_pll``. A write of 1 clears it, unless ``dem_alarm`` is 1 in the cycle in which the write takes effect. The core reset clears it.

Verification
------------

``tests/unit/register_port_tb.sv`` runs the whole block in four-state simulation and in Verilator. It powers up in standby with ``clk_pll`` and ``clk_cfg`` stopped and checks SLVERR before the first switch. It checks ``ID``, the ``SEARCH`` reset value, byte strobes, SLVERR for unknown addresses and read-only writes, ``CLASS_ADDR`` wrapping, and ``BINS_TAKEN`` and ``SAMPLES_TAKEN`` after 100 bins and 50 samples. It then switches to ``clk_ref`` and back three times while bins and samples flow at the demodulator's rates, with 40 register writes in each stretch on ``clk_pll`` and a one-cycle ``dem_rst_n`` once in monitor and once in acquisition. It compares ``WRITES_ACCEPTED`` with its own count of OKAY answers and the intake counters with the words offered, and it requires both drop counters to stay 0. Last, it resets the AXI channels alone and the core alone, each with a write answer held by BREADY low, and resets the core with ``clk_pll`` and ``clk_cfg`` stopped and a request for ``clk_pll`` left on ``clk_cfg``.

.. list-table::
   :header-rows: 1

   * - Result (four-state simulation)
     - Figure
   * - Bins offered, and lost to the two ``dem_rst_n`` pulses
     - 1,581 and 10
   * - Samples offered, and lost to the two ``dem_rst_n`` pulses
     - 910 and 6
   * - Words dropped at a full FIFO
     - 0
