Bin path
========

The bin path turns the FFT bins into one differential product per bin, finds the integer frequency offset from the products, and picks out the TMCC carriers for the decoder. ``bin_store`` quantizes each bin to 4-bit I and Q, keeps the symbol in P0 to P3 and multiplies each bin by the conjugate of the same bin of the previous symbol. ``class_table`` holds the carrier class of every bin in C and streams it beside the products twice, once as a window for the search and once at the found offset for the TMCC carriers. ``frequency_search`` accumulates the products of one symbol for ``CANDIDATES`` offsets at a time and keeps the best. The ports are those of the unit interfaces, completed below for ``class_table`` and ``frequency_search``. The reference model (``model/bin_path.py``) runs cycle by cycle and is bit-exact at the products, the carrier stream and the search results, and you should read it together with this page.

Quantizer
---------

Bits 9 to 6 of each 12-bit component are kept, rounded half up and saturated:

   q = min(7, max(-8, floor((x + 32) / 64)))

A component above 479 or below -544 therefore saturates. Bits 4 to 0 of a bin are never used. The quantized bin b(k) = qi + j qq is stored and multiplied.

Previous-symbol store
---------------------

Bin k is stored in P(k / 2048) (``u_previous0`` to ``u_previous3``) at word address (k mod 2048) / 4, in byte lane k mod 4. A lane holds qi in its low nibble and qq in its high nibble.

The four bins of a word form a group. A read of the group's word is requested with the first bin of a group, which is a bin whose group differs from that of the bin before it, or whose position in the group is not higher. A write of the group's new word is requested with the bin in position 3, with the byte mask of the lanes that arrived in the group. Both requests come from the same pipeline stage, at most one bin a cycle, so a group takes one read and one write on its macro, and the read of a word always comes before its write. A bin that is both the first of its group and in position 3 (positions 0 to 2 lost) makes only the read, and its group is not written.

Bins with an index of N or more are dropped and give no product. A symbol is stored in full when its bins 0 to N-1 all arrived in order. N follows ``fft_mode`` bin by bin, so when ``fft_mode`` is written inside a symbol, the symbol is stored with the N in force at its last bin, and that N is compared with the one in force at the next symbol's bin 0. ``product_ready`` is 1 for a product when the previous symbol was stored in full with the same N and every bin of this symbol up to this one arrived in order from bin 0. The SRAMs are never cleared, so the values of a product with ``product_ready`` = 0 are meaningless.

Differential product
--------------------

With p(k) = pi + j pq the stored bin of the previous symbol, the product d(k) = b(k) conj(p(k)) is given as follows.

.. list-table::
   :header-rows: 1

   * - Output
     - Value
     - Range
   * - ``product_re``
     - qi pi + qq pq
     - -112 to 128
   * - ``product_im``
     - qq pi - qi pq
     - -120 to 120
   * - ``product_magnitude``
     - max(\|re\|, \|im\|) + floor(min(\|re\|, \|im\|) / 2)
     - 0 to 128, so bit 8 is always 0

``product_last`` is 1 with the product of bin N-1. The bin store is a fixed pipeline without stalls, so products leave in the order and with the gaps of the bins.

.. list-table::
   :header-rows: 1

   * - Cycle after ``bin_valid``
     - Work
   * - 1
     - bits 11 to 5 of the bin registered
   * - 2
     - quantized; SRAM read or write requested
   * - 5
     - read word at the wrapper output; lane selected and multiplied
   * - 6
     - real and imaginary parts added
   * - 7
     - absolute values
   * - 8
     - magnitude
   * - 9
     - product at the outputs

Class table
-----------

C (``u_classes``) holds the class of bin 16a + j in bits 2j+1 and 2j of word a, as the host writes it through ``CLASS_DATA``. Only words 0 to N/16 - 1 are used, and a bin outside 0 to N-1 reads as data.

.. list-table::
   :header-rows: 1

   * - Class
     - Carrier
   * - 0
     - data, or outside the symbol
   * - 1
     - continual pilot
   * - 2
     - TMCC
   * - 3
     - AC

The ports that complete ``class_table`` are listed below. ``CANDIDATES`` must be the value given to ``frequency_search``. W = floor((CANDIDATES + 14) / 16) + 1 is the number of words in the search window, which is 2 at 16, 3 at 24 and 32, and 4 at 40 and 48.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``fft_mode``
     - in
     - 2
     - ``CONTROL.fft_mode``
   * - ``product_valid``, ``product_index``, ``product_re``, ``product_last``, ``product_ready``
     - in
     - 1, 13, 9, 1, 1
     - the product stream of ``bin_store``
   * - ``search_offset``
     - in
     - 11
     - from ``frequency_search``, the offset wanted for the next symbol's window
   * - ``window_valid``, ``window_offset``, ``window_rotate``, ``window_classes``
     - out
     - 1, 11, 4, 32 W
     - the search window of the product one cycle earlier
   * - ``tmcc_offset``
     - in
     - 8
     - the offset of the TMCC stream, ``ifo`` of ``frequency_search``
   * - ``carrier_valid``, ``carrier_bit``, ``symbol_end``
     - out
     - 1 each
     - the TMCC carrier stream

Read streams
~~~~~~~~~~~~

Each stream follows the products of one symbol (a segment, from product 0) at an offset o that is fixed for the segment. For product k it holds the W words of C that end with word floor((k - o) / 16), and r = (k - o) mod 16. Word w of the window (w = 0 for the lowest) is at bits 32w + 31 to 32w of ``window_classes``, so the class of bin k - o lies at class position 16(W-1) + r. The search stream has W words and the TMCC stream one.

The offset of a segment is sampled from ``search_offset`` or ``tmcc_offset`` at the first product of the previous segment whose index is 1024 or more. The W words that start the segment and the word after them are then read into a start buffer, so that a segment may follow the one before it without an idle cycle. When product 0 arrives, the window and a next word are loaded from the start buffer. When r returns to 0 the window moves up by one word and takes the next word, and the word after it is read. A word outside 0 to N/16 - 1 is not read and holds zeros.

A host write reaches a stream's word if it comes before that word is read. The start words of a segment are read in the middle of the previous segment, and every other word at most 16 products before it is used, so a write between two symbols reaches every word of the second symbol but its start words.

The window of a segment is valid when its start buffer was complete at product 0, and it stays valid until a product arrives out of order. The first segment after a reset has no valid window, nor has a segment whose previous segment never reached bin 1024.

Port schedule
~~~~~~~~~~~~~

C has one port for both streams and the host. A host write that meets a read is held for one cycle and then goes before any read, so it waits at most one cycle. Reads take the other cycles, in turn between the streams when both wait. A stream needs a word at most once in 16 products and has the second half of a segment for its start buffer, so its reads are never late while host writes come at most one in two cycles, which the register port guarantees. Assertions check both rules in simulation.

TMCC carrier stream
~~~~~~~~~~~~~~~~~~~

For a product with ``product_ready`` = 1 and a valid TMCC window, ``carrier_valid`` is 1 when the class of bin k - ``tmcc_offset`` is TMCC, and ``carrier_bit`` is 1 when ``product_re`` is negative. ``symbol_end`` is a strobe in the cycle after the carrier slot of bin N-1, given when that product has ``product_ready`` = 1 and a valid TMCC window. A carrier in the same cycle as ``symbol_end`` is the first of the next symbol.

Because the offset is sampled in the previous segment, a new ``ifo`` reaches the carrier stream in the second symbol after the one that ended the search.

Frequency search
----------------

Candidate j of a pass has the offset c = base + j for j = 0 to ``CANDIDATES`` - 1, where base = ``first_offset`` + pass ``CANDIDATES``. For the product of bin k, candidate j takes the class of bin k - c from the search window at class position 16(W-1) + r - j. The window is rotated by r and registered once, and the product bus is registered once and then copied for each group of eight candidates.

The ports that complete ``frequency_search`` are the product stream of ``bin_store``, the search window of ``class_table`` (one cycle after the product) and ``search_offset`` (11 bits, two's complement).

Accumulators
~~~~~~~~~~~~

Each candidate has three accumulators, cleared by the first product of a pass.

.. list-table::
   :header-rows: 1

   * - Accumulator
     - Adds
     - Width
   * - P\ :sub:`re`, P\ :sub:`im`
     - ``product_re``, ``product_im`` where the class is 1
     - 22 bits, two's complement
   * - M
     - ``product_magnitude`` where the class is 2 or 3
     - 21 bits

A symbol has at most 8,192 products, and no product exceeds 128 in magnitude, so every sum stays within 2\ :sup:`20` and never overflows, and no saturation is needed. Each accumulator adds into its 10 low bits in one cycle and passes the carry, less one for a negative term, to the high bits in the next, because a full-width carry chain does not fit the cycle. The carry still on its way is resolved at the maximum.

The metric of a candidate is

   metric = max(\|P\ :sub:`re`\|, \|P\ :sub:`im`\|) + floor(min(\|P\ :sub:`re`\|, \|P\ :sub:`im`\|) / 2) + M

which is at most 2\ :sup:`20`, because max(\|re\|, \|im\|) + min(\|re\|, \|im\|) / 2 is at most 128 for every product. It is given on ``metric`` in 21 bits, zero-extended to 32. The continual pilots keep their phase from symbol to symbol, so their products add up only at the right offset, and the TMCC and AC carriers add their energy.

Pass sequence
~~~~~~~~~~~~~

``start`` (re)starts a search: pass 0, base = ``first_offset``, ``search_offset`` = ``first_offset``, ``busy`` = 1, ``done`` = 0, and the best candidate cleared. ``passes`` = 0 counts as 1.

A pass begins at product 0 of a symbol when the search is running, the search window is valid, ``window_offset`` equals the base of the pass, and ``product_ready`` is 1. ``search_offset`` then becomes base + ``CANDIDATES``, so that the next symbol's window is read for the next pass. The pass ends at the product of bin N-1 if every product of the symbol arrived in order with ``product_ready`` = 1 and a valid window at the pass's base. Otherwise the pass fails, ``search_offset`` returns to its base, and the pass runs again on a later symbol. A symbol that cannot start the pending pass is skipped.

A search started before the middle of symbol s\ :sub:`0` (before its product 1024) therefore runs pass p on symbol s\ :sub:`0` + 1 + p when the bins flow without loss, and a search of P passes takes P + 1 symbols.

Maximum
~~~~~~~

At the end of a pass the accumulators are copied into a shadow chain, so that the next pass can start with the next product. The shadow is shifted out one candidate a cycle, j from 0 up, through a five-stage pipeline that resolves the carries, takes the absolute values, orders them, and adds in two halves. A candidate takes the lead when its offset lies within -128 to 127 and its metric is greater than the best so far, so among equal metrics the lowest offset wins. The candidate at ``first_offset`` is always within range.

After the last candidate of the last pass, ``ifo`` takes the best offset and ``metric`` its metric, ``done`` is set, ``done_strobe`` is given and ``busy`` falls, ``CANDIDATES`` + 9 cycles after the pass's last product at the inputs of ``frequency_search``. ``ifo`` and ``metric`` are 0 after reset and keep their values until the next search is done. A ``start`` while busy abandons the search in progress.

Stopped clock
~~~~~~~~~~~~~

In monitor the search's clock is stopped and its outputs hold, while ``bin_store`` and ``class_table`` run on. A pass that misses products while the clock is stopped fails on its next product. The product that was registered when the clock stopped is taken when the clock runs again, with the window that ``class_table`` then shows. If that window belongs to a later product of the same symbol, the next product fails the pass. If it belongs to the next symbol, its offset is the next pass's base, so even the last product of a pass fails it rather than ending it with another product's window.

Latency
-------

.. list-table::
   :header-rows: 1

   * - From a bin at the input of ``bin_store`` (cycle 0)
     - Cycle
   * - its product at the outputs of ``bin_store``
     - 9
   * - its search window at the outputs of ``class_table``
     - 10
   * - its carrier at ``carrier_valid`` and ``carrier_bit``
     - 11
   * - ``symbol_end``, for bin N-1
     - 12
   * - ``done_strobe``, for bin N-1 of the last pass
     - ``CANDIDATES`` + 18

Verification
------------

The testbench (``tests/unit/bin_path_tb.sv``) connects the three units as the top does, with ``tmcc_offset`` taken from ``ifo``, and drives them from the cases in ``tests/cases/bin_path``, which ``model/bin_path_cases.py`` writes together with the model's products, carrier stream and search results. Each case names its ``CANDIDATES``, and the testbench is built with that value. It compares every product (all fields, the values only where ``product_ready`` is 1), every carrier and ``symbol_end`` in order, and ``ifo`` and ``metric`` at each ``done_strobe``. It also checks the latencies of the products, of ``symbol_end`` and of ``done_strobe``, and that no control output is unknown after reset.

.. list-table::
   :header-rows: 1

   * - Case
     - ``CANDIDATES``
     - Contents
   * - ``c32_plus64``
     - 32
     - offset +64 (last pass, first candidate), bins one a cycle, symbols back to back, host writes of C every second cycle during a pass
   * - ``c32_minus64_gaps``
     - 32
     - offset -64 (first candidate), idle cycles between bins at random, TMCC classes changed and restored between symbols in mid-search
   * - ``c16_plus64``
     - 16
     - offset +64 in nine passes
   * - ``c16_lower_edge``
     - 16
     - offset -128 from ``first_offset`` = -128
   * - ``c48_minus64``, ``c48_plus64``
     - 48
     - offsets -64 and +64 in three passes
   * - ``c48_upper_edge``
     - 48
     - offset +127, with candidates above 127 left out
   * - ``dropped_bin``
     - 32
     - a lost bin, a symbol that is not ready, a pass that runs again, and a bin beyond N
   * - ``mode3_store``
     - 32
     - N = 8192 over all four macros, with idle cycles
   * - ``restart``
     - 32
     - a search restarted while busy, the second with ``passes`` = 0
   * - ``full_scale``
     - 32
     - saturated bins on every carrier of N = 8192 (pilot sum 2\ :sup:`20`), the whole class table rewritten between two searches
   * - ``clock_stop``
     - 32
     - the search's clock stopped in mid-pass, and again with the last product of a pass registered while the next symbol flows
