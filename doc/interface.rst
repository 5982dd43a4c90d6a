Interface
=========

Panpipe-ACQ has four clock inputs, one asynchronous reset, a demodulator port on the west edge, an AXI4-Lite register port on the south edge and a scan port. This page gives every port and register, with what you see at each of them, fully enough to build a testbench from. Times are given in cycles of the clock named for the port.

Ports
-----

Clocks and resets
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``clk_pll``
     - in
     - 1
     - 75 MHz from the receiver PLL. Stopped in standby.
   * - ``clk_cfg``
     - in
     - 1
     - 37.5 MHz, ``clk_pll`` divided by two outside the block, rising edges aligned with those of ``clk_pll``. Stopped in standby.
   * - ``clk_ref``
     - in
     - 1
     - 24 MHz crystal reference, asynchronous to the other clocks. Always running. 12 MHz in scan shift.
   * - ``clk_dem``
     - in
     - 1
     - 65.016 MHz from the demodulator, asynchronous to the other clocks.
   * - ``core_rst_n``
     - in
     - 1
     - Asynchronous, active low. Resets the core, the register file, the read sides of both input FIFOs and the clock switch. It must stay low for at least three ``clk_ref`` cycles.
   * - ``dem_rst_n``
     - in
     - 1
     - Synchronous to ``clk_dem``, active low. Resets the write sides of both input FIFOs. One ``clk_dem`` cycle is enough.
   * - ``axi_aresetn``
     - in
     - 1
     - Synchronous to ``clk_cfg``, active low. Resets the AXI4-Lite channel logic only.

Demodulator inputs (``clk_dem``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``dem_sample_valid``
     - in
     - 1
     - A time-domain sample is presented in this cycle.
   * - ``dem_sample_i``, ``dem_sample_q``
     - in
     - 10 each
     - Sample, two's complement.
   * - ``dem_bin_valid``
     - in
     - 1
     - An FFT bin is presented in this cycle.
   * - ``dem_bin_i``, ``dem_bin_q``
     - in
     - 12 each
     - Bin, two's complement.
   * - ``dem_bin_index``
     - in
     - 13
     - Bin index k, 0 to N-1 in order of increasing frequency, with the FFT's zero frequency at k = N/2. The bins of one symbol arrive in order of k, starting at 0.
   * - ``dem_slow_ack``
     - in
     - 1
     - The demodulator has slowed to the standby rate (below). Raised after ``dem_slow_request`` rises, held until the request falls, and then lowered within 64 ``clk_dem`` cycles of the edge on which the demodulator's synchronizer shows the fall.

There is no back-pressure. In acquisition the demodulator may present a bin in every ``clk_dem`` cycle and a sample in every second one. While ``dem_slow_ack`` is high it presents at most one sample and one bin in any eight ``clk_dem`` cycles. After a core reset the core runs on ``clk_ref`` at once, so words presented at the acquisition rate before ``dem_slow_ack`` rises overflow the FIFOs. A word that arrives at a full FIFO is dropped, counted, and sets a sticky flag.

Demodulator outputs (``clk_core``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every output is driven by a register on ``clk_core``. Each group is held stable for at least one ``clk_core`` cycle before its update signal toggles and until the next toggle. Take a group when the synchronized toggle changes and its valid bit is 1. A reset clears the valid bit together with the group, so the toggle change that a reset may cause carries valid = 0 and must be ignored.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Group
     - Description
   * - ``dem_mode``
     - 2
     - estimate
     - FFT size: 0 for mode 1 (N = 2048), 1 for mode 2 (4096), 2 for mode 3 (8192).
   * - ``dem_guard``
     - 2
     - estimate
     - Guard ratio: 0 for 1/32, 1 for 1/16, 2 for 1/8, 3 for 1/4.
   * - ``dem_timing``
     - 14
     - estimate
     - Symbol timing: the count, modulo N + G, of the sample that starts a symbol's useful part. Samples are counted from the first sample that the guard search takes after ``guard_enable`` rises, starting at 0.
   * - ``dem_ffo``
     - 12
     - estimate
     - Fractional frequency offset, two's complement, in units of 1/4096 of the carrier spacing.
   * - ``dem_ifo``
     - 8
     - estimate
     - Integer frequency offset in bins, two's complement. 0 until a frequency search has finished.
   * - ``dem_estimate_valid``
     - 1
     - estimate
     - 1 once the guard search has decided.
   * - ``dem_estimate_update``
     - 1
     - estimate
     - Toggles one cycle after each write of the estimate group, even when the write leaves every field as it was (the winner's next period, for example). The group is written for each update of the guard search and each finished frequency search, at most once in eight cycles, and updates closer together share one write.
   * - ``dem_tmcc_info``
     - 102
     - TMCC
     - Bits B20 to B121 of the last decoded frame, B20 in bit 0.
   * - ``dem_tmcc_error``
     - 1
     - TMCC
     - The last frame could not be corrected.
   * - ``dem_tmcc_valid``
     - 1
     - TMCC
     - 1 once a frame has been decoded.
   * - ``dem_tmcc_update``
     - 1
     - TMCC
     - Toggles one cycle after each decoded frame is written to the TMCC group, even when the frame carries the same information as the last.
   * - ``dem_lock``
     - 1
     -
     - The TMCC decoder is in frame sync.
   * - ``dem_alarm``
     - 1
     -
     - Emergency-alarm flag (B26) of the last frame decoded without error. It changes only on an edge on which the TMCC group changes.
   * - ``dem_slow_request``
     - 1
     -
     - Asks the demodulator for the standby rate. High from reset and throughout monitor operation. It rises for a switch to ``clk_ref`` only once the synchronized ``dem_slow_ack`` reads 0, and falls at the end of a switch to ``clk_pll`` only once it reads 1 and at least 127 core cycles after a core reset (the specification's section Clocks and modes gives the edges).

Register port (``clk_cfg``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

AXI4-Lite with a 12-bit byte address and 32-bit data, without PROT signals: ``axi_awvalid``, ``axi_awready``, ``axi_awaddr[11:0]``, ``axi_wvalid``, ``axi_wready``, ``axi_wdata[31:0]``, ``axi_wstrb[3:0]``, ``axi_bvalid``, ``axi_bready``, ``axi_bresp[1:0]``, ``axi_arvalid``, ``axi_arready``, ``axi_araddr[11:0]``, ``axi_rvalid``, ``axi_rready``, ``axi_rdata[31:0]``, ``axi_rresp[1:0]``. The address is word aligned and its two low bits are ignored.

The port holds one write and one read at a time. A write address and its data can arrive in either order or together. BVALID stays high until BREADY, and RVALID until RREADY, whatever else happens, a ``core_rst_n`` included.

Test
~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``test_mode``
     - in
     - 1
     - 0 in operation. 1 puts ``clk_ref`` on every clock tree and takes every asynchronous clear from ``core_rst_n``, which must then stay high while scan data shifts. Change ``test_mode`` only while ``core_rst_n`` is low.
   * - ``scan_en``
     - in
     - 1
     - Shift enable, used with ``test_mode`` = 1.
   * - ``scan_in``
     - in
     - 8
     - Chain inputs.
   * - ``scan_out``
     - out
     - 8
     - Chain outputs while ``test_mode`` is 1, and 0 while it is 0. The RTL ties them to 0, since the chains are stitched in the layout.

Pin placement
~~~~~~~~~~~~~

Every signal pin stands on the die edge of its interface, clear of the keep-out at the northeast corner. The supply pins are the ends of the horizontal met5 straps at the west and east edges. Each supply net also has one pin along its lowest met5 strap, near the south edge.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
   * - ``clk_pll``, ``clk_cfg``
     - north
     - met2
   * - ``clk_dem``, ``dem_*``
     - west
     - met3
   * - ``clk_ref``, ``core_rst_n``, ``axi_*``, ``test_mode``, ``scan_*``
     - south
     - met2
   * - ``VDD``, ``VSS``
     - west, east
     - met5

Registers
---------

Every register is 32 bits wide. Bits not listed read 0 and ignore writes. Byte lanes whose strobe is 0 are left unchanged.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x50414351
     - Block identifier.
   * - 0x004
     - ``CONTROL``
     - RW
     - 0
     - [0] ``guard_enable``: run the guard search. [1] ``tmcc_enable``: run the TMCC decoder. [3:2] ``fft_mode``: FFT size of the bin stream, coded as ``dem_mode`` (3 acts as 2). When it is written inside a symbol, that symbol is stored with the N in force at its last bin, and the next symbol is compared with it only if the N in force at the next symbol's bin 0 is the same.
   * - 0x008
     - ``SEARCH``
     - RW
     - 0x000004C0
     - [7:0] ``first_offset``: lowest candidate offset in bins, two's complement. [11:8] ``passes``: number of passes (0 acts as 1). [16] ``start``: writing 1 starts a frequency search; reads 0. The reset value is the same at every ``CANDIDATES`` and covers plus or minus 64 bins only at 40 and 48.
   * - 0x00C
     - ``STATUS``
     - RO
     - 0
     - [0] guard search decided. [1] frequency search busy. [2] frequency search done. [3] TMCC in frame sync. [4] a TMCC frame has been decoded. [5] ``dem_alarm``. [6] sample overflow flag. [7] bin overflow flag.
   * - 0x010
     - ``FLAGS``
     - W1C
     - 0
     - [0] sample overflow, [1] bin overflow, [2] alarm seen, set in every core cycle in which ``dem_alarm`` is 1, on ``clk_pll`` and on ``clk_ref``. Sticky; writing 1 clears.
   * - 0x014
     - ``CLOCK_SELECT``
     - RW, switch
     - 0
     - [0] ``select``: 1 requests ``clk_pll``, 0 requests ``clk_ref``.
   * - 0x018
     - ``CLOCK_STATUS``
     - RO, switch
     - 0
     - [0] ``on_pll``: ``clk_core`` runs from ``clk_pll`` and the register port forwards accesses. [1] ``busy``: a switch is in progress. [2] ``ready``: the clock switch is out of reset.
   * - 0x020
     - ``ESTIMATE``
     - RO
     - 0
     - [1:0] mode, [3:2] guard, [4] valid, [29:16] timing.
   * - 0x024
     - ``OFFSET``
     - RO
     - 0
     - [11:0] ``ffo``, [23:16] ``ifo``.
   * - 0x028
     - ``METRIC``
     - RO
     - 0
     - Winning metric of the last frequency search.
   * - 0x030 to 0x03C
     - ``TMCC_INFO0`` to ``TMCC_INFO3``
     - RO
     - 0
     - ``dem_tmcc_info`` bits [31:0], [63:32], [95:64] and [101:96].
   * - 0x040
     - ``TMCC_STATUS``
     - RO
     - 0
     - [0] error, [1] valid, [2] frame sync, [15:8] frames decoded, modulo 256.
   * - 0x050
     - ``CLASS_ADDR``
     - RW
     - 0
     - [8:0] word address of the next ``CLASS_DATA`` write.
   * - 0x054
     - ``CLASS_DATA``
     - WO
     - 
     - 16 carrier classes, the class of bin 16a + j in bits [2j+1:2j], where a is ``CLASS_ADDR``. A write stores the word and increments ``CLASS_ADDR`` (from 511 to 0). Classes: 0 data, 1 continual pilot, 2 TMCC, 3 AC.
   * - 0x060
     - ``COUNTER_CLEAR``
     - WO
     - 
     - [0] writing 1 clears every counter below.
   * - 0x064
     - ``BINS_TAKEN``
     - RO
     - 0
     - Bins taken from the bin FIFO.
   * - 0x068
     - ``BIN_WAIT_CYCLES``
     - RO
     - 0
     - Core cycles in which a bin waited at the bin FIFO's read side.
   * - 0x06C
     - ``SAMPLES_TAKEN``
     - RO
     - 0
     - Samples taken from the sample FIFO.
   * - 0x070
     - ``SAMPLE_WAIT_CYCLES``
     - RO
     - 0
     - Core cycles in which a sample waited at the sample FIFO's read side.
   * - 0x074
     - ``SAMPLES_DROPPED``
     - RO
     - 0
     - Samples dropped at a full FIFO.
   * - 0x078
     - ``BINS_DROPPED``
     - RO
     - 0
     - Bins dropped at a full FIFO.
   * - 0x07C
     - ``WRITES_ACCEPTED``
     - RO
     - 0
     - Host writes performed by the register file, a write whose answer ``axi_aresetn`` dropped included, and ``CLOCK_SELECT`` writes answered OKAY, of which at most 15 are counted while ``CLOCK_STATUS.on_pll`` is 0.
   * - 0x080
     - ``CORE_CYCLES``
     - RO
     - 0
     - Core cycles since the last clear.

Responses
~~~~~~~~~

An access is judged on the ``clk_cfg`` edge on which the port serves it, which can come some cycles after its handshake (the register port page gives the order of service). It is answered SLVERR, with read data 0 and no effect, in each of these cases:

- the address is not in the table, or a write goes to a read-only register;
- any register but ``CLOCK_SELECT`` and ``CLOCK_STATUS``, while ``core_rst_n`` holds the core in reset or ``CLOCK_STATUS.on_pll`` is 0;
- ``CLOCK_SELECT`` and ``CLOCK_STATUS``, while ``CLOCK_STATUS.ready`` is 0.

Every other access is answered OKAY. A read of a write-only register returns 0.

Requests that meet
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A read and a write of one register are accepted in one cycle
     - The write takes effect first, and the read returns the new value.
   * - A host write to ``CLASS_DATA`` against the search's reads of the class table
     - The write waits at most one core cycle. The search never waits.
   * - ``SEARCH.start`` while a search is busy
     - The search restarts from its first pass with the new settings.
   * - A write to ``CLOCK_SELECT`` while a switch is in progress
     - The value is stored. The switch in progress completes, and a second switch follows if the stored value differs from the clock then running.
   * - Any access while ``core_rst_n`` is low, or while ``clk_core`` is not on ``clk_pll``
     - See Responses. The handshake always completes, at the ``clk_cfg`` rate.
   * - A ``CLOCK_SELECT`` = 0 write is served while a read waits, for example behind the count that an earlier ``CLOCK_SELECT`` write passes to the register file
     - The read is served after the write, which has set ``CLOCK_STATUS.on_pll`` to 0, so it answers SLVERR with read data 0 unless it reads ``CLOCK_SELECT`` or ``CLOCK_STATUS``. AXI4-Lite orders nothing between the read and write channels.
   * - A ``CLOCK_SELECT`` or ``CLOCK_STATUS`` access accepted before ``core_rst_n`` falls and served after it, behind another access or a count
     - SLVERR, no effect.
   * - ``axi_aresetn`` low
     - Outstanding responses are dropped, and no address is accepted. Registers, the class table and the core clock are unchanged.
   * - A sample or bin that arrives at a full FIFO
     - It is dropped, its counter increments, and its flag in ``FLAGS`` is set.
   * - A write of 1 to ``FLAGS[2]`` while ``dem_alarm`` is 1
     - The flag stays set. The edges are given below.

The alarm-seen flag is written and read only while ``clk_core`` runs from ``clk_pll``, so its edges are counted on ``clk_pll``. Take as edge 0 the ``clk_cfg`` rising edge on which a write to ``FLAGS`` has completed both its address and its data handshake. When no other access is waiting, the write takes effect on edge 4 and BVALID rises on edge 6. A write of 1 to bit 2 clears the flag only if ``dem_alarm`` is 0 from edge 3 to edge 4. If ``dem_alarm`` is 1 over that span, the flag stays set. If ``dem_alarm`` changes within it, the flag may be set or clear after the write, and either outcome is correct. A 1 on ``dem_alarm`` at any later time sets the flag again.

A read of ``FLAGS`` takes the flag on edge 4 after its address handshake, when no other access is waiting, and RVALID rises on edge 6. The read therefore shows every alarm that ``dem_alarm`` presented up to the span from edge 2 to edge 3. An alarm that rises within that span may show in this read or only in the next one. Where an access waits for another, its edges move with its answer: a write takes effect, and a read takes the flag, two ``clk_pll`` edges before BVALID or RVALID rises.
