Panpipe-ACQ specification
=========================

Panpipe-ACQ finds the ISDB-T transmission mode, guard ratio, symbol timing and carrier frequency offset from the demodulator's time-domain samples and FFT bins, and then decodes the TMCC frame by frame. It is one flat sky130hd block, ``panpipe_acq``, with about 38,000 cells and seven 512 x 32 SRAMs (``sky130_sram_2kbyte_1rw1r_32x512_8``). While the set is on, the core runs at 75 MHz from the receiver PLL. In standby the PLL and the host are off, and the core runs from the 24 MHz crystal reference, so that the TMCC keeps being watched for the emergency-alarm flag. A sticky alarm-seen flag keeps every alarm for the host until it clears the flag, so an alarm that has ended before the host reads is still seen.

The ports and registers are given in the interface page. This page gives the clocking, the units, the memories, the floorplan and the power grid, and derives the main sizes and margins.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period (ns)
     - Relation
   * - ``clk_pll``
     - north edge, beside the keep-out
     - 13.333
     - stopped in standby
   * - ``clk_cfg``
     - north edge, beside ``clk_pll``
     - 26.666
     - ``clk_pll`` divided by two outside the block, rising edges aligned, stopped in standby
   * - ``clk_ref``
     - south edge
     - 41.666 (83.333 in scan shift)
     - asynchronous to all
   * - ``clk_dem``
     - west edge
     - 15.380
     - asynchronous to all
   * - ``clk_core``
     - output of the clock switch
     - that of the selected leg
     - a generated clock on the switch's root inverter in every mode

.. list-table::
   :header-rows: 1

   * - Mode
     - ``clk_core``
     - Running
     - Notes
   * - ``acquisition``
     - ``clk_pll``
     - all four clock inputs
     - ``clk_cfg`` and ``clk_core`` are timed as one synchronous pair
   * - ``monitor``
     - ``clk_ref``
     - ``clk_ref``, ``clk_dem``
     - ``clk_cfg`` stopped, register port quiescent, search units gated off
   * - ``shift``
     - ``clk_ref``
     - ``clk_ref`` at 12 MHz
     - ``test_mode`` = 1; every register is clocked from ``clk_ref``. ``scan_en`` is left free, so that both shift and capture paths are timed

The glitch-free switch follows the clock multiplexer with gating logic and one buffer described in the reference document on fine-grained DVFS (FPGA infrastructure for fine-grained DVFS analysis, section Frequency Scaling on FPGA). Each leg has a kit clock gate whose enable comes from a two-stage synchronizer on that leg's own clock. A leg is enabled only after the other leg's state reads off, and that state is sent from a falling-edge flop of the other leg, so that it changes only after that leg's last high phase has ended. The two gated clocks meet in one NOR gate, followed by one root inverter, which is the only source of the ``clk_core`` tree. The pair is the reference's OR gate and buffer in two inverting stages, which take 0.3 ns less at the slow corner. The clocking page gives the switch cycle by cycle.

The clock gates of the two search units take their enable from a register of the switch controller on ``clk_core``. A gate still passes the edge on which that register changes, and the guard search's gate also needs ``guard_enable``. The acknowledge and the leg states reach the controller through two-stage synchronizers on ``clk_core``. The table gives the edges, counted on ``clk_core``, on which the enable changes at a switch.

.. list-table::
   :header-rows: 1

   * - Switch
     - Enable changes on
     - Edges that reach the search units
   * - to ``clk_ref``
     - edge n + 2, where n is the first edge after ``dem_slow_request`` rose that samples ``dem_slow_ack`` high. The request rises only on an edge on which the synchronized acknowledge reads 0. The target turns to ``clk_ref`` on edge n + 4.
     - every edge up to and including the one on which the enable falls
   * - to ``clk_pll``
     - edge m + 18 if the synchronized acknowledge reads 1 there and 127 edges have passed since the core reset, otherwise the first later edge on which both hold, where m is the first edge from the ``clk_pll`` leg. Edge m is the first to sample the leg states as ``clk_pll`` on and ``clk_ref`` off, because the ``clk_pll`` leg's state rises at the falling edge before it. ``dem_slow_request`` falls on the same edge as the enable rises.
     - every edge after the one on which the enable rises

Outside the core reset the enable stays low while ``clk_core`` runs from ``clk_ref``, so the search units get no edge between these two. Each SRAM's ``clk0`` and each stored word of the two FIFOs has a clock gate of its own as well, enabled by its access, and the section Clock gating and power gives them.

In test mode the ``clk_ref`` leg is forced on and the ``clk_pll`` leg off, and three test clock muxes put ``clk_ref`` at the roots of the ``clk_dem`` tree, the ``clk_cfg`` tree and the few flops of the ``clk_pll`` leg.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Kind
     - Clears
   * - ``core_rst_n``
     - asynchronous at the pin
     - the clock switch (asynchronously), then the core, the register file, the FIFO read sides and the select register through a reset generated on ``clk_ref``
   * - ``dem_rst_n``
     - synchronous to ``clk_dem``
     - the FIFO write sides
   * - ``axi_aresetn``
     - synchronous to ``clk_cfg``
     - the AXI4-Lite channel logic only, so that a host reset never moves the core clock or loses configuration

``core_rst_n`` clears both legs of the switch at once, which stops ``clk_core``. The core's synchronous reset is therefore generated on ``clk_ref``, which always runs, and held for a fixed number of ``clk_ref`` cycles after the pin is released, so that ``clk_core`` has run several edges from the ``clk_ref`` leg while the reset is asserted. The clock gates of the search units are forced open during reset, so that their state is cleared too. The switch controller ignores the host's request while the ``clk_cfg`` side's reset synchronizer still reads in reset, so that a stale request flop on a stopped ``clk_cfg`` cannot move the core back to a stopped ``clk_pll``.

A port takes no transfer while the logic behind it is in reset. A reset of either side of an input FIFO is held, by a request and acknowledge through synchronizers, until the other side has seen it. The clocking page gives the words dropped after each reset.

Crossings
---------

.. list-table::
   :header-rows: 1

   * - From
     - To
     - What
     - Scheme
   * - ``clk_dem``
     - ``clk_core``
     - sample and bin FIFOs, 16 words each
     - Gray pointers through two-stage synchronizers; words qualified by them
   * - ``clk_cfg``
     - ``clk_core`` and back
     - register accesses, class-table writes
     - synchronous in acquisition, within one ``clk_pll`` period; blocked and static in monitor
   * - ``clk_cfg``
     - ``clk_core``
     - switch request, and the ``clk_cfg`` side's reset state
     - synchronizers
   * - ``clk_core``
     - ``clk_ref``
     - select
     - synchronizer
   * - ``clk_ref``, ``clk_core``
     - ``clk_cfg``
     - switch status, ready
     - synchronizers
   * - switch legs
     - each other
     - leg states
     - synchronizers on each leg's own clock
   * - ``clk_dem``
     - ``clk_core``
     - ``dem_slow_ack``
     - synchronizer
   * - ``core_rst_n``
     - each domain
     - reset
     - reset synchronizers

The register file lives on ``clk_core``. The register port on ``clk_cfg`` forwards accesses to it only while the synchronized switch status shows ``clk_pll``. It closes that gate before it requests ``clk_ref`` and opens it only after ``clk_pll`` runs again, so the crossing is synchronous whenever it is used.

Units and pipeline
------------------

The core takes one bin in every core cycle and one sample in every second core cycle.

.. list-table::
   :header-rows: 1

   * - Module
     - Job
     - SRAMs
   * - ``input_fifo`` (two)
     - asynchronous FIFOs for samples (20 bits) and bins (37 bits)
     -
   * - ``guard_search``
     - two-bit history, 27 tap positions, 12 moving sums, 12 peak trackers, mode, guard and timing decision; gated off in monitor
     - H0, H1
   * - ``cordic_vector``
     - iterative CORDIC, winning peak to fractional frequency offset
     -
   * - ``bin_store``
     - 4-bit quantizer, previous-symbol store, differential product and its magnitude
     - P0 to P3
   * - ``frequency_search``
     - class window and ``CANDIDATES`` accumulators, pass sequencer, maximum; gated off in monitor
     -
   * - ``class_table``
     - carrier-class SRAM, its host port and its two read streams
     - C
   * - ``tmcc_decoder``
     - DBPSK decisions, vote per symbol, sync word, 204-bit frame, one-step majority-logic decoder of the shortened (273,191) difference-set code, fields
     -
   * - ``register_port``
     - AXI4-Lite slave, register file, performance counters, clock-switch controller
     -
   * - ``clock_switch``, ``clock_gate``, ``clock_mux``, ``synchronizer``, ``reset_sync``, ``sram_512x32``
     - wrappers around kit cells and macros
     -

``CANDIDATES`` sets the size of the frequency search. It may be 16 to 48 in steps of eight, and is 40. At synthesis the block had 25,884, 30,296, 32,543, 37,263 and 39,318 cells with 16, 24, 32, 40 and 48 candidates, so 40 comes nearest 38,000. A search of plus or minus 64 bins (129 offsets) then takes four passes (five at 32, nine at 16), one per symbol after the first, and ``SEARCH.passes`` resets to 4.

Memories
--------

All seven SRAMs use port 0 only. Port 1 is tied off and its pins lie on the top, right and bottom edges, so every macro edge with pins keeps a routing channel. The macro gives read data after the falling edge, so its address and data are registered at its control corner and its output is captured there. A read requested in cycle t is available in cycle t + 3.

.. list-table::
   :header-rows: 1

   * - Name
     - Instance
     - Contents
     - Use of port 0
   * - H0, H1
     - ``u_guard_search/u_history0``, ``u_history1``
     - 16,384 samples as the sign of I and Q, 16 a word, even words in H0 and odd words in H1
     - every delay is a multiple of four words, so all 21 accesses of a 16-sample window (20 taps and a write) fall on one macro, alternating by window: 21 of 32 cycles
   * - P0 to P3
     - ``u_bin_store/u_previous0`` to ``u_previous3``
     - the previous symbol's 8,192 bins at 4-bit I and Q, four a word; bin k in P(k/2048)
     - one read and one write per four bins
   * - C
     - ``u_class_table/u_classes``
     - a two-bit class per bin for the found mode, 16 a word, loaded over the register port
     - two reads per 16 bins; a host write waits at most one cycle

Clock gating and power
----------------------

The core stops the clock of every part that has no work on a given edge. Release 1.3 gated only the two search units. Its standby breakdown (run 17, 11.10 mW at tt) showed that about half of the standby power went to parts that do no work there: the SRAMs' clock edges with no access (3.17 mW), the bin FIFO's storage, clocked at 65 MHz for a word on about one edge in eight (1.73 mW for the FIFO), and the sample FIFO (0.27 mW). Release 1.4 adds the gates below for that reason. They change nothing at the ports, and every new gate is the kit's clock gate with a test enable (``sdlclkp_4`` through the ``clock_gate`` module).

.. list-table::
   :header-rows: 1

   * - Gate
     - Placed at
     - Clock in
     - Enable
     - Sinks
   * - ``u_guard_clock_gate``, ``u_frequency_clock_gate``
     - the middle of each search unit's registers, on the ``clk_core`` root net
     - ``clk_core``
     - the switch controller's search enable, and ``guard_enable`` for the guard search, or the core reset
     - the search units' registers (release 1.0)
   * - SRAM gate of P0 to P3 and C (``u_clock_gate`` in each SRAM wrapper)
     - the macro's ``clk0`` pin, fed from the ungated tree two inverters above the leaf that the tree builder gave it, with a delay cell where ``clk0`` would come early
     - ``clk_core``
     - the wrapper's registered select, the signal that drives ``csb0``
     - the macro's ``clk0`` alone
   * - SRAM gate of H0 and H1
     - the macro's ``clk0`` pin, on a branch of their own from the ``clk_core`` root net, balanced to their address registers by delay cells at its root
     - ``clk_core``, ungated
     - the registered select and the guard search's clock enable
     - the macro's ``clk0`` alone
   * - FIFO word gates (``g_word[0]`` to ``g_word[15]`` in each FIFO)
     - the middle of the word's registers
     - ``clk_dem``
     - the write of that word (``store`` with the write pointer at the word)
     - one stored word: of its 37 and 20 bits, synthesis keeps the 27 and 2 that the core reads

The SRAM gate's enable is the select that the macro itself samples at the same edge, so the macro sees an edge exactly when it is selected, and the gate adds no state and no timing exception. Port 1's clock stays tied low. The history SRAMs' address registers run on the guard search's gated clock, so their gates take the guard search's clock enable into their own enable and take the ungated clock. No SRAM clock passes two gates in series. The gate is the macro's clock leaf. The tree is built to the gates at the ``clk0`` pins, and each gate of P0 to P3 and C is then moved up its branch to the net two inverters above its leaf, so that its delay takes the place of theirs and ``clk0`` arrives with its address and capture registers. In the ungated tree the two history gates, the only ungated sinks in the east column, drew the tree out and made it 0.39 ns later than the gated trees, so they hang on a branch of their own from the root net instead. The clock tree stage fails if a ``clk0`` is not driven by its own gate.

The FIFO word gates replace each stored word's write enable. The pointers, the Gray-coded crossing, the synchronizers and the port registers stay on the ungated ``clk_dem`` tree. The tree stage balances the gated storage against those port registers, so that they stay within the 0.5 ns of ``clk_dem``'s mean arrival that sign-off allows for registers on port paths.

.. list-table::
   :header-rows: 1

   * - Gate
     - Acquisition
     - Monitor
     - Shift
     - Core or demodulator reset
     - Switchover freeze
   * - SRAM gates
     - an edge on each access
     - an edge on each access, none for P1 to P3 and the history SRAMs
     - every edge, from ``scan_en``, as the macro had before the gate
     - an edge on each access that the reset leaves selected
     - no edge, since ``clk_core`` stops
   * - FIFO word gates
     - an edge on each write of the word
     - an edge on each write of the word
     - every edge, from ``scan_en``, so every stored word's scan registers shift
     - no edge, since a FIFO in reset stores nothing
     - unchanged, since ``clk_dem`` runs on

The SRAM and FIFO storage gates need no reset term, because their registers have no reset. A gate on registers with a reset must take ``reset | enable``, as the search units' gates do, so that a synchronous reset still reaches them. The spare cells' clock branch stays ungated. In release 1.3 its 62 flip-flops arrived at 3.16 to 3.40 ns at ss, and a gate at its root would have put them over the insertion bound, for 0.31 mW that the standby goal does not need. In release 1.4 its 64 flip-flops arrive at 3.09 to 3.19 ns and draw 0.28 mW in standby.

The expected savings come from run 17's per-instance figures at tt, which a power run of release 1.3's commit reproduces to every digit. The SRAM's Liberty charges the same energy on every clock edge, selected or not, about 27.6 pJ, so a gate removes the macro's power on every edge with no access. In acquisition the limits add a fixed 5 mW for each SRAM beside the Liberty's figure, which no gate changes. A word gate draws the clock pin of one cell on every ``clk_dem`` edge in place of those of its word's registers.

.. list-table::
   :header-rows: 1

   * - Gate
     - Standby (run 17, 11.10 mW)
     - Acquisition (run 17, 117.80 mW)
   * - SRAM gates
     - 3.17 mW, the macros' edges with no access: P1 to P3 0.663 mW each, P0 0.551 mW (selected on 16.9% of edges), C 0.635 mW (4.2%), and H0 and H1 already stopped with the guard search
     - 12.20 mW: P1 to P3 2.07 mW each, never selected by the mode 1 workload, H0 and H1 1.49 mW each (28.4%), C 1.86 mW (10.6%), P0 1.18 mW (43.3%)
   * - Bin FIFO word gates
     - about 1.2 mW of the 1.40 mW that its 432 stored registers draw, less the 16 gates' clock pins
     - about 1.3 mW of the 1.54 mW of its stored registers, less the gates
   * - Sample FIFO word gates
     - little or nothing: synthesis keeps 2 of the 20 bits of each word, since the guard search takes only the signs, and those 32 registers draw 0.10 mW, about what 16 gates draw
     - the same, 0.11 mW of stored registers

Together these predict about 6.7 mW in standby and about 104 mW in acquisition.

Standby power must be at most 7.5 mW at tt over the ``standby`` run's window, and release 1.4 aims at 6.5 mW. Acquisition power must be at most 114.0 mW at tt over the ``workload`` run up to ``acquisition_to_ns``. No class but the SRAMs may rise in acquisition without a stated cause.

Faster speed grade
------------------

The same RTL and layout also serve a faster speed grade, for a receiver whose PLL runs at twelve times the 512/63 MHz sample rate. Only ``clk_pll`` and ``clk_cfg`` change. The constraints take ``clk_pll``'s period as a variable of one set of files, and every figure derived from it follows the grade.

.. list-table::
   :header-rows: 1

   * - Figure
     - 75 MHz grade
     - Faster grade
   * - ``clk_pll``, and ``clk_core`` in ``acquisition``
     - 13.333 ns, setup uncertainty 0.40 ns
     - 10.254 ns (97.524 MHz), 0.31 ns
   * - ``clk_cfg``, in ``acquisition`` and ``monitor``
     - 26.666 ns, 0.80 ns
     - 20.508 ns, 0.62 ns
   * - register crossing, FIFO, switch and reset crossings, ``core_rst_n``
     - one ``clk_pll`` period, 13.333 ns
     - 10.254 ns
   * - ready flag
     - one ``clk_cfg`` period, 26.666 ns
     - 20.508 ns
   * - demodulator outputs (40% of the ``clk_core`` period)
     - 5.33 ns
     - 4.10 ns
   * - SRAM allowance in power and static drop
     - 5.0 mW each
     - 6.5 mW each, since an SRAM's charge is drawn per access edge

``clk_ref``, ``clk_dem``, scan shift, the ports' input budgets and the register map are the same at both grades. In ``monitor`` the faster grade creates ``clk_cfg`` at 20.508 ns, because the host starts ``clk_cfg`` again before the core is back on ``clk_pll``, and the register port must then be timed at the rate at which it runs. Synthesis and every repair of the layout take the faster grade's constraints, which are stricter than the 75 MHz grade's in every mode that differs, so the one layout meets both. The third sign-off configuration, ``panpipe_acq_fast``, runs the bench, the gate-level runs and the power workload with ``clk_pll`` at 10.254 ns.

The remedies below come from the timing report of release 1.4's layout at the faster constraints (run 21). Of its 739 failing endpoints at ss in ``acquisition``, 738 are adds in the search units and the register file, built by synthesis as ripple chains for 13.333 ns, and one is the crossing from ``dem_slow_ack``. No SRAM, clock-gate enable, reset or ``monitor`` path fails.

.. list-table::
   :header-rows: 1

   * - Remedy
     - Class that it removes
     - Expected gain at ss
     - Latency
     - Predicted cost (cells, acquisition power at 75 MHz)
   * - synthesis at the faster grade's period, with high effort, so that synthesis picks faster carry networks for the adds
     - loop-carried adds (509 endpoints, worst -1.727 ns in the candidate accumulators' high halves) and feed-forward arithmetic (215, worst -1.456 ns in the frequency search's metric)
     - the placed worst slack with ideal clocks goes from -2.07 ns (release 1.4's netlist) to +0.04 ns
     - none: no register is added or moved
     - 35,770 cells in run 23 (35,805 in the trial of run 22) against 35,918 in run 19, and about 0.001 mm2 more cell area. The 13,514 registers stay, and the logic drew 3.8 mW in run 19, so the change is expected within 0.5 mW
   * - a bound of its own for ``dem_slow_ack``: one ``clk_pll`` period after its input delay, in place of one period that includes the input delay
     - crossing from a port (-0.900 ns)
     - about +6 ns
     - none
     - none
   * - no RTL change
     - 
     - 
     - every unit keeps its latency, and ``CANDIDATES`` stays 40
     - 

The acknowledge's input delay of 7.0 ns counts from ``clk_dem``'s mean arrival at the registers, 2.96 ns at ss, so one ``clk_pll`` period from ``clk_dem``'s edge leaves 0.30 ns for the port buffer, the wire and the synchronizer's setup at 10.254 ns, which no placement meets. The acknowledge is a level that the demodulator holds until the request falls, so its delay only lengthens the handshake, and its bound keeps the path inside the block, from the pin to the synchronizer, within one ``clk_pll`` period less ``clk_dem``'s latency, as the FIFOs' paths from their ``clk_dem`` registers are.

The majority-logic step stays one cycle, since each decision feeds the next shift's checks. It missed by 0.192 ns on release 1.4's layout and is met by the synthesis remedy alone (+1.275 ns at ss in the failing-endpoint session of run 23), so its logic is not restructured. No RTL change is needed for the faster grade, so the loop-carried adds keep their one-cycle loops, the CORDIC its 14 iterations and the moving sums their registered step. The TMCC fields still reach the outputs within 290 core cycles at either grade (208 in the faster grade's workload on the RTL), and the block still takes one bin per core cycle and one sample every second.

Two changes of the layout serve both grades. The tree builder is run without looking at the data paths, since at the faster period it stopped on an error on the ``clk_core`` and ``clk_ref`` trees while it timed them. Timing repair follows the tree. ``core_rst_n`` runs from its south pin to the clock switch on a planned trunk of six buffers on the line between them, at most 250 um apart, with each reset load on the nearest, in place of the twelve mixed buffers that repair left in release 1.4 (3.61 ns at ss to the switch's reset muxes).

In acquisition at the faster grade the registers, the logic and the clock tree draw about 1.3 times their 75 MHz power, while the SRAMs' accesses are paced by the demodulator at both grades, so their Liberty power stays near 2.3 mW and the limits' allowance is 6.5 mW for each. That gives about 135 mW. The chip's figure for the grade comes from the measured run, 133.1 mW in run 23, in which those classes drew 1.28 times their 75 MHz power.

Floorplan
---------

The outline is a 1.25:1 rectangle less a square keep-out at its northeast corner, one fifth of the width on a side, for the receiver PLL and its loop filter. The keep-out holds no cell, wire or grid. With a width W the usable area is 0.8 W\ :sup:`2` less 0.04 W\ :sup:`2`, which is 0.76 W\ :sup:`2`. At the starting utilization of 46%, counting the seven macros at 0.2845 mm\ :sup:`2` each, the area is (cell area + 1.992 mm\ :sup:`2`) / 0.46. With 0.50 mm\ :sup:`2` of cells this gives W = 2.67 mm, H = 2.14 mm and a keep-out of 0.53 mm; the flow computes the outline from the synthesized cell area in the same way.

The clock sets the floorplan. ``clk_pll`` enters near (2.1, 2.14) mm and ``clk_ref`` on the south edge, and ``clk_core`` may take at most 3.5 ns from either pin through the switch to any sink. A buffered clock wire costs about 0.4 to 0.55 ns per mm at ss, the switch about 0.6 ns, and the unit clock gates and leaf levels about 1.2 ns. With the switch near (1.6, 1.1) mm the path from ``clk_pll`` has 1.5 mm of trunk (0.7 ns), the switch (0.6 ns), at most 1.4 mm of tree to the farthest sink (0.65 ns) and 1.2 ns of gates and leaves, 3.15 ns in all, which leaves 0.35 ns. From ``clk_ref``, 1.1 mm below the switch, the total is about 2.95 ns. Every ``clk_core`` sink (flops, clock gates and the SRAMs' ``clk0`` pins) therefore lies within about 1.4 mm of the switch, and the west strip holds only ``clk_dem`` logic.

The two search-unit clock gates clock three quarters of the ``clk_core`` sinks, so their branches set the insertion. In the layout each gate stands in the middle of its registers and hangs directly on the root net, and the ungated part of the tree grows from a clock inverter of its own behind a clock buffer halfway from the root, which brings its latest branch just ahead of the gated ones. Port 1 of each SRAM has its clock held low, so that only ``clk0`` joins the tree. Each pin reaches its leg gate through two clock inverters, one at the pin and one halfway, and the leg gates are four-drive cells, so that the gate sees a sharp edge. On the signed-off layout of release 1.4 the worst insertion from ``clk_ref`` at ss splits into 0.48 ns from the pin to the leg gate, 0.81 ns through the switch and 2.06 ns from the root inverter to the latest sink, 3.345 ns in all. The clock tree page gives the figures at each corner.

::

   x (mm)  0          0.65         1.4          2.05   2.14       2.67
   2.14    +-----------+-----------+-----------+------+----------+
           | dem pins  |  P2       |  P3       | clk  |          |
           | clk_dem   |           |           | pll  | keep-out |
   1.60    | FIFO      |                       | cfg  +----------+
           | write     |     logic cluster     |   H1            |
           | sides     |   frequency search    |                 |
           |  C        |   TMCC, clock switch  |   H0            |
           |           |   register port       |                 |
   0.46    |           |  P0          | clk_ref axi_* scan_* | P1 |
   0.00    +-----------+--------------+---------------------+----+

The picture shows the placed cells of the repaired layout coloured by unit. The samples and bins enter on the west edge through the FIFOs, the frequency search fills the middle between the bin store's north and south rows, and the guard search lies beside its history SRAMs in the east column. The TMCC decoder and the output registers sit beside the west pins, and the register port runs down to the AXI pins on the south edge.

.. image:: units_placement.png
   :alt: Placed cells coloured by unit beside the seven SRAMs

No SRAM is turned, because its met4 supply stripes must cross the horizontal met5 straps. Each macro is placed so that its port-0 control corner (``clk0``, ``csb0``, ``web0``, ``addr0``) faces the logic cluster, with its address, data and capture registers at that corner. The bin store's four macros hold the north and south rows, H0 and H1 stand in the east column under the keep-out with their data pins facing each other, and C stands in the west strip with its control corner toward the cluster. Channels between macros and die edges are at least 40 um and carry only the tie-off and pin wiring, and soft blockages keep logic out of their mouths. The south row leaves a gap below the switch for ``clk_ref``, the register port and scan.

Spare cells
-----------

The base layout carries spare cells, so that a fault found after the base layers are committed can be mended by a change in metal only. They stand in clusters, each with one tie cell whose low output holds every spare input, and with every spare output open. A change breaks an input off the tie net in metal and wires the spare in. Every spare instance is named ``spare_cNN_KIND`` (``spare_c07_nand1``, for example), so that the checks find them by the pattern ``spare_*``.

.. list-table::
   :header-rows: 1

   * - Cells of one cluster
     - Kit cell
     - Count
     - Use in a change
   * - Scan flip-flop, and scan flip-flop with enable
     - ``sdfxtp_1``, ``sedfxtp_1``
     - 1 each, in clusters near ``clk_core`` sinks only
     - a new register, of the two kinds that the design uses
   * - Two-input NAND and NOR
     - ``nand2_1``, ``nor2_1``
     - 2 each
     - decodes and enables
   * - Inverter
     - ``inv_1``
     - 2
     - polarity
   * - 2:1 multiplexer
     - ``mux2_1``
     - 1
     - a select, or an OR with the tie cell's high output
   * - AND-OR-invert and OR-AND-invert
     - ``a21oi_1``, ``o21ai_1``
     - 1 each
     - a set-or-hold term of a flag
   * - Buffer and delay cell
     - ``buf_2``, ``dlygate4sd3_1``
     - 1 each
     - a long wire, and hold on a short one
   * - Tie cell
     - ``conb_1``
     - 1
     - holds the spare inputs, and gives a constant to a change
   * - Antenna diode
     - ``diode_2``
     - 2
     - an antenna fault on a new net

A cluster holds 16 cells with its flip-flops and 14 without. The flow places a cluster at the register nearest the middle of each 300 um square of the core that holds registers, and then adds one at each register that still has no cluster within 300 um, measured along the axes. The 300 um follow from the slow corner. Setup allows far more: a new path from a register to its cluster and back, through three spare gates with the cluster's buffer driving the way back, arrives after 2.6 ns at 400 um each way and leaves about 10 ns of slack in acquisition, against the release's +0.94 ns. The specification's slew limit of 1 ns sets the reach instead. A one-drive register's output (``sdfxtp_1``) reaches 300 um with a 0.83 ns rising edge and 400 um with 1.09 ns, so 300 um leaves room for the loads that it drives already. Spare gates of one drive reach about 100 um (NOR) to 200 um (NAND) within the limit, so a change drives any longer wire from the cluster's buffer.

Spare flip-flops stand only in clusters placed at a ``clk_core`` sink within 1.35 mm of the switch, inside the ``clk_core`` region of the floorplan (a ``clk_core`` register near the region's edge takes its cluster at the nearest ``clk_core`` register inside, or, where none lies within 300 um, at the site just inside the region's edge nearest it), so that their clock pins are on the ungated ``clk_core`` tree from the start and a change adds no sink to the tree. Clusters at other registers (the west strip's ``clk_dem`` logic) hold gates only. Every ``clk_core`` register has a cluster with flip-flops within 300 um, and every other register a cluster of gates. On the layout of release 1.4 that gives 34 clusters, 32 of them with flip-flops, and 540 cells, which is 1.2% of the 46,200 placed cells. The clusters follow the registers' places, so another placement gives another count (35 clusters and 552 cells in release 1.3, 32 and 506 on the release 1.2 base). A change of a flag or a decode takes one cluster, and a larger one can draw on neighbouring clusters, since most registers reach two.

The spare flip-flops hang on a branch of their own from the root net. Built together with the other ungated sinks, spares spread over the core drew that tree out, and the tree builder balanced all of it to them, which raised the latest sink by 0.35 ns. On their own branch, whose root buffer stands beside the root inverter, they arrive within 0.1 ns of the mean of the other ``clk_core`` sinks, and the flow adds delay cells at that root if they come earlier. The spare gates and tie cells are kept through every repair (dont_touch), and the flip-flops, which the tree builder must be free to reach, are left to it. No spare flip-flop is on a scan chain until a change uses it. The change then stitches it into a chain of ``clk_core`` flip-flops beside it.

Power grid
----------

The grid is met1 rails, met4 vertical straps and met5 horizontal straps, with a macro grid joining each SRAM's vertical met4 supply stripes to met5. The block is fed over met5 pins at both ends of each met5 strap, on the west and east edges, and along the lowest strap of each net near the south edge. Signals use met1 to met4 only. The static drop must stay within 3% of the supply on each rail, taking 5 mW per SRAM at 75 MHz on top of what its Liberty gives. Seven SRAMs at 5 mW and about 30 mW of logic draw about 36 mA at 1.8 V.

Main sizes and margins
----------------------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
     - Derivation
   * - Bin rate
     - 75 M/s taken against at most 65.0 M/s offered
     - one bin each core cycle against one each ``clk_dem`` cycle
   * - Sample rate
     - 37.5 M/s taken against at most 32.5 M/s offered
     - one sample every second cycle on either side
   * - FIFO depth
     - 16 words
     - the round trip of a pointer through two synchronizers is about three cycles on each side, so at most about six words are in flight at the full rate; at the standby rate at most two words arrive during the two or three ``clk_ref`` cycles in which ``clk_core`` pauses at a switch
   * - ``clk_core`` insertion
     - 3.15 ns from ``clk_pll``, 2.95 ns from ``clk_ref``, against 3.5 ns
     - Floorplan section
   * - Register crossing
     - 13.333 ns
     - launched on one clock, captured by the other at the next ``clk_pll`` edge
   * - TMCC latency
     - 207 core cycles against 290
     - the FIFO and the bin path take the last bin to the end of its symbol in about 18 cycles, the decoder's vote and sync take 5, its 184 majority-logic steps one cycle each, and the fields reach the outputs 189 cycles after the symbol's end; the bench's workload measures 207 at the ports

Timing rules
------------

- Every SRAM is timed by its typical view with a 10% derate, so its figures are estimates.
- A path that crosses more than about 1 mm starts and ends at a register.
- ``clk_core`` insertion from either pin through the switch is at most 3.5 ns and its skew 0.6 ns, in both functional modes. In acquisition, ``clk_cfg`` and ``clk_core`` arrive within 0.6 ns of each other at the crossing registers.
- No multicycle path is planned. Any that is added needs a proof or a testbench assertion.

Verification notes
------------------

- The locked SRAM model makes its read data unknown after the next rising edge of ``clk0``. With ``clk0`` gated, an idle SRAM has no next edge, so its last read data stays valid in simulation. A capture made too late is then no longer caught by the testbench's unknowns, and only static timing judges it.
- The clock gates' enables are checked by the project's gating check, which reads the final netlist's activity in each power window.
