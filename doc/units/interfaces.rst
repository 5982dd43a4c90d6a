Unit interfaces
===============

Every unit below runs on ``clk_core`` or on a gated copy of it, and takes ``reset``, an active-high synchronous reset that the top generates (see Resets in the specification). Signed values are two's complement. A strobe is high for exactly one cycle.

Top level and its modules
-------------------------

.. list-table::
   :header-rows: 1

   * - Module
     - File
     - Clock
   * - ``panpipe_acq``
     - ``rtl/panpipe_acq.sv``
     - all
   * - ``input_fifo`` (``u_sample_fifo``, ``u_bin_fifo``)
     - ``rtl/input_fifo.sv``
     - ``clk_dem`` write, ``clk_core`` read
   * - ``guard_search`` (``u_guard_search``)
     - ``rtl/guard_search.sv``
     - gated ``clk_core``
   * - ``cordic_vector``
     - ``rtl/cordic_vector.sv``
     - as its parent
   * - ``bin_store`` (``u_bin_store``)
     - ``rtl/bin_store.sv``
     - ``clk_core``
   * - ``class_table`` (``u_class_table``)
     - ``rtl/class_table.sv``
     - ``clk_core``
   * - ``frequency_search`` (``u_frequency_search``)
     - ``rtl/frequency_search.sv``
     - gated ``clk_core``
   * - ``tmcc_decoder`` (``u_tmcc_decoder``)
     - ``rtl/tmcc_decoder.sv``
     - ``clk_core``
   * - ``register_port`` (``u_register_port``)
     - ``rtl/register_port.sv``
     - ``clk_cfg`` and ``clk_core``
   * - ``clock_switch`` (``u_clock_switch``)
     - ``rtl/clock_switch.sv``
     - ``clk_pll`` and ``clk_ref``
   * - ``axi_slave``, ``register_file``, ``switch_controller`` (in ``register_port``)
     - ``rtl/NAME.sv``
     - ``clk_cfg``; ``clk_core``; ``clk_core``
   * - wrappers: ``clock_gate``, ``clock_mux``, ``synchronizer``, ``synchronizer_clear``, ``reset_sync``, ``reset_mux``, ``sram_512x32``
     - ``rtl/NAME.sv``
     -

SRAM wrapper
------------

``sram_512x32`` holds one ``sky130_sram_2kbyte_1rw1r_32x512_8`` and uses its port 0 only. Port 1 is tied off (``csb1`` high, ``addr1`` 0, ``clk1`` low). Its clock pins lie on the far side of each macro, and their long leaf wires slowed the latest branch of the core tree in the first whole sign-off run.

.. code-block:: systemverilog

   module sram_512x32 (
     input  logic        clk,
     input  logic        macro_clk,           // ungated clock for the macro's gate
     input  logic        macro_clock_enable,  // a gated unit's own clock enable, else 1
     input  logic        test_enable,         // scan_en
     input  logic        select,      // access in this cycle
     input  logic        write,       // 1 write, 0 read
     input  logic [3:0]  mask,        // byte enables of a write
     input  logic [8:0]  address,
     input  logic [31:0] write_data,
     output logic [31:0] read_data    // valid three cycles after the request
   );

The request is registered in the wrapper at the macro's control corner, the macro samples it on the next rising edge and gives its data after the falling edge, and a register in the wrapper captures it on the following rising edge. A read requested in cycle t is at ``read_data`` in cycle t + 3 and held until the next read's data arrives. A write requested in cycle t is seen by a read requested in cycle t + 1 or later.

The macro's ``clk0`` comes from a clock gate in the wrapper, enabled by the registered select and ``macro_clock_enable``, so the macro sees an edge only when it samples an access. In a gated unit, ``clk`` is that unit's gated clock and ``macro_clk`` the ungated one, so that the unit's enable folds into the same gate. ``test_enable`` opens the gate in shift.

Demodulator streams into the core
---------------------------------

The FIFO read sides deliver, in the ``clk_core`` domain:

.. code-block:: systemverilog

   // samples, at most one every second cycle
   logic        sample_valid;
   logic [9:0]  sample_i, sample_q;
   // bins, at most one a cycle, in order of index within a symbol
   logic        bin_valid;
   logic [11:0] bin_i, bin_q;
   logic [12:0] bin_index;

guard_search
------------

.. code-block:: systemverilog

   module guard_search (
     input  logic        clk,                  // gated clk_core
     input  logic        memory_clk,           // ungated clk_core for the SRAM gates
     input  logic        memory_clock_enable,  // the enable of clk's gate
     input  logic        test_enable,          // scan_en
     input  logic        reset,
     input  logic        enable,           // CONTROL.guard_enable
     input  logic        sample_valid,
     input  logic [9:0]  sample_i,
     input  logic [9:0]  sample_q,
     output logic        estimate_valid,   // level, set at the first decision
     output logic        estimate_strobe,  // new mode, guard, timing and ffo
     output logic [1:0]  mode,
     output logic [1:0]  guard,
     output logic [13:0] timing,
     output logic [11:0] ffo
   );

It instantiates ``sram_512x32`` twice (``u_history0``, ``u_history1``) and ``cordic_vector`` once. ``enable`` low stops the search and clears its sums; the last estimate is kept.

bin_store
---------

.. code-block:: systemverilog

   module bin_store (
     input  logic        clk,
     input  logic        reset,
     input  logic        test_enable,       // scan_en, for the SRAM gates
     input  logic [1:0]  fft_mode,          // CONTROL.fft_mode
     input  logic        bin_valid,
     input  logic [11:0] bin_i,
     input  logic [11:0] bin_q,
     input  logic [12:0] bin_index,
     output logic        product_valid,     // one differential product
     output logic [12:0] product_index,
     output logic signed [8:0] product_re,  // b(k) times conj(b'(k)) at 4-bit I and Q
     output logic signed [8:0] product_im,
     output logic [8:0]  product_magnitude,
     output logic        product_last,      // with the product of bin N-1
     output logic        product_ready      // the previous symbol was stored in full
   );

It instantiates ``sram_512x32`` four times (``u_previous0`` to ``u_previous3``).

class_table
-----------

.. code-block:: systemverilog

   module class_table (
     input  logic        clk,
     input  logic        reset,
     input  logic        test_enable,       // scan_en, for the SRAM gate
     // host port from the register file
     input  logic        host_write,        // one word
     input  logic [8:0]  host_address,
     input  logic [31:0] host_data,
     input  logic [3:0]  host_mask,
     // two read streams: the search window and the TMCC carriers
   );

It instantiates ``sram_512x32`` once (``u_classes``). Its read streams, their alignment to the product stream, and the per-bin TMCC carrier stream that it gives the TMCC decoder (``carrier_valid``, ``carrier_bit``, ``symbol_end`` below) are given with the bin path.

frequency_search
----------------

.. code-block:: systemverilog

   module frequency_search #(parameter int CANDIDATES = 32) (
     input  logic        clk,               // gated clk_core
     input  logic        reset,
     input  logic        start,             // strobe from SEARCH.start
     input  logic signed [7:0] first_offset,
     input  logic [3:0]  passes,
     // product stream from bin_store and class window from class_table
     output logic        busy,
     output logic        done,              // level, set when the last pass ends
     output logic        done_strobe,
     output logic signed [7:0] ifo,
     output logic [31:0] metric
   );

tmcc_decoder
------------

.. code-block:: systemverilog

   module tmcc_decoder (
     input  logic         clk,
     input  logic         reset,
     input  logic         enable,           // CONTROL.tmcc_enable
     input  logic         carrier_valid,    // one TMCC carrier of this symbol
     input  logic         carrier_bit,      // 1 when Re of its differential product < 0
     input  logic         symbol_end,       // strobe after the symbol's last carrier
     output logic         frame_strobe,     // info and error hold a new frame
     output logic [101:0] info,             // B20 to B121, B20 in bit 0
     output logic         error,
     output logic         sync,             // in frame sync
     output logic         alarm,            // B26 of the last frame without error
     output logic [7:0]   frames            // frames decoded, modulo 256
   );

register_port
-------------

Holds the AXI4-Lite slave on ``clk_cfg``, the register file, the performance counters and the clock-switch controller on ``clk_core``. Its ports are the AXI ports, the register fields of the interface page as outputs on ``clk_core``, the status and counter events as inputs, the class-table host port, and the switch controller's handshakes with ``clock_switch``, the clock gates and ``dem_slow_request`` and ``dem_slow_ack``.

clock_switch
------------

.. code-block:: systemverilog

   module clock_switch (
     input  logic clk_pll,
     input  logic clk_ref,
     input  logic core_rst_n,     // asynchronous
     input  logic test_mode,
     input  logic select_pll,     // from the select register on clk_ref
     output logic clk_core,       // the root inverter's output
     output logic pll_active,     // the clk_pll leg's enable, from its falling-edge flop
     output logic ref_active      // the clk_ref leg's enable, from its falling-edge flop
   );
