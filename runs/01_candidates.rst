Run 01: size of the frequency search
====================================

The planned size is about 38,000 cells, and ``CANDIDATES`` is the parameter that moves it most. The full RTL was synthesized at the slow corner with every register kept, at 13.333 ns, once for each allowed value.

.. list-table::
   :header-rows: 1

   * - ``CANDIDATES``
     - Cells
     - Passes for plus or minus 64 bins
   * - 16
     - 25,884
     - 9
   * - 24
     - 30,296
     - 6
   * - 32
     - 32,543
     - 5
   * - 40
     - 37,263
     - 4
   * - 48
     - 39,318
     - 3

40 comes nearest 38,000 and was chosen; ``SEARCH.passes`` resets to 4. A first trial at 48 was taken back when the whole set was measured on one RTL snapshot. The counts moved by up to about 1,300 cells between RTL snapshots of the same day, so the choice was made on one snapshot. The synthesis estimate met 13.333 ns with 0.01 ns to spare at 32 and 0.09 ns at 48; its ideal-clock report showed the 32-bit performance counters as the longest paths, which placement repairs.
