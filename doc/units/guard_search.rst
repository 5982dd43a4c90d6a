Guard search
============

The guard search finds the transmission mode, the guard ratio, the symbol timing and the fractional frequency offset from the time-domain samples. It correlates every sample with the sample N earlier, sums the product over a window of G samples for each of the twelve pairs of FFT size and guard ratio, and tracks the peak of each sum over one symbol period. The pair whose normalized peak stays highest wins, and the angle of its sum at the peak gives the frequency offset. The ports are those given for ``guard_search`` in Unit interfaces. The reference model (module ``guard_search`` in the model folder) gives the same estimate updates, bit for bit, from the same samples, so you can read it together with this page.

Samples and history
-------------------

Only the signs of a sample are used. The sign bits of I and Q (bit 9 of each) are stored, and each sample is turned into a quadrant code q, the phase of the point (±1, ±1) in quarter turns from 45 degrees.

.. list-table::
   :header-rows: 1

   * - Sign I
     - Sign Q
     - q
   * - 0
     - 0
     - 0
   * - 1
     - 0
     - 1
   * - 1
     - 1
     - 2
   * - 0
     - 1
     - 3

Samples are counted from the first one taken after ``enable`` rises. Sample n has the slot n mod 16 in its word, and the word index w = (n div 16) mod 1024. A word holds the sign of I of slot j in bit 2j and the sign of Q in bit 2j + 1. Even words are kept in H0 (``u_history0``) and odd words in H1 (``u_history1``), both at address w div 2, so the history holds the last 16,384 samples.

Correlation
-----------

The product of two quantized samples r(k) conj(r(k-N)) is twice a power of j, so it is kept as the code p = (q(k) - q(k-N)) mod 4, which stands for 1, j, -1 or -j. Sum i (i = 4 mode + guard, coded as ``mode`` and ``guard``) adds the product of each new sample and subtracts the product that leaves its window.

.. list-table::
   :header-rows: 1

   * - Term
     - Taps
     - Taken when
   * - added, p(n)
     - q(n) and q(n-N)
     - n >= N
   * - subtracted, p(n-G)
     - q(n-G) and q(n-N-G)
     - n >= N + G

The sum is therefore exactly the sum of p(k) over max(N, n-G+1) <= k <= n, and no tap is used before its sample has been written, so the unit never depends on the history's contents at power-up or after ``enable`` rises. The real and imaginary parts of a sum are held in 2 + log2 G bits, two's complement, and never saturate because each lies within ±G.

The twelve sums need 27 taps at 20 distinct delays, listed here in tap order.

.. list-table::
   :header-rows: 1

   * - Taps
     - Delays (samples)
     - Used as
   * - 0 to 5
     - 64, 128, 256, 512, 1024, 2048
     - G (2048 also as N of mode 1)
   * - 6, 7
     - 4096, 8192
     - N of modes 2 and 3
   * - 8 to 19
     - 2112, 2176, 2304, 2560, 4224, 4352, 4608, 5120, 8448, 8704, 9216, 10240
     - N + G of sums 0 to 11

Every delay is a multiple of 64 samples, so a tap reads slot j of one word for the whole window, and the 20 words of a window all lie on the macro of the window's own parity.

History access schedule
-----------------------

Each tap has a current word, from which the slot of the sample is selected, and a next word. When slot 0 of window v is taken, the current words are loaded from the next words, and the 20 words of window v + 1 are then read into the next words, in tap order, from the macro of window v + 1. When slot 15 of window v is taken, the finished word v is written. Both sequences are started by the sample itself, so the next words change only after the swap that has used them, however far apart the samples are.

.. list-table::
   :header-rows: 1

   * - Sample that enters the unit in cycle 0
     - Cycle
     - Access
   * - slot 15 of window v
     - 2
     - write word v at address v div 2 of macro v mod 2
   * - slot 0 of window v
     - 3 to 22
     - read word v + 1 - D/16 of tap 0 to 19, at address ((v + 1) div 2) - D/32 of macro (v + 1) mod 2
   * - slot 0 of window v
     - 6 to 25
     - read data loaded into the tap's next word

At the full sample rate, slot 15 of window v - 1 enters two cycles before slot 0 of window v. Its write falls in cycle 0 of the table and on the same macro as the reads, because v - 1 and v + 1 have the same parity, so the 21 accesses of a window take cycles 0 to 22 of its 32. The other macro serves the next window, and each macro is busy for 21 of every 64 cycles. Slot 0 of window v + 1 enters no earlier than cycle 32, so the next words are complete with 6 cycles of margin. Slot 15 of window v enters no earlier than cycle 30, and its write comes 10 cycles after the last read. The reads touch only words v - 3 and older, which were written at least two windows before. Wider spacing only moves these accesses further apart.

Two assertions in the unit check the schedule: all 20 next words must have been loaded since the last swap when the next swap comes, from window 1 on, and the write of a word must never fall while the reads of a window are under way.

Peak trackers
-------------

Tracker i follows sum i over periods of L = N + G samples, counted from the first sample, and keeps the peak of every period.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Definition
     - Bits
   * - magnitude
     - \|Re\| + \|Im\|, where \|x\| is x for x >= 0 and -x - 1 below
     - 1 + log2 G
   * - peak
     - magnitude, position n mod L and both parts of the sum, taken by the first sample of a period and by every later sample whose magnitude is strictly larger
     - magnitude, 14, 2 x (2 + log2 G)
   * - metric
     - peak magnitude times the weight of G, published when the period ends
     - 15

The weight is about 8 times the square root of 2048/G, so that a window longer or shorter than the true guard loses about a factor of 1.4 against it. The wrong FFT sizes give noise only.

.. list-table::
   :header-rows: 1

   * - G
     - 64
     - 128
     - 256
     - 512
     - 1024
     - 2048
   * - weight
     - 44
     - 32
     - 22
     - 16
     - 11
     - 8

Published metrics are 0 until the tracker's first period ends, and each stays until the next one.

Decision
--------

The decision runs once for every sample at which at least one tracker ends a period, after all of that sample's metrics are published. It takes the largest published metric, and the lowest index among equal ones, as the best tracker. The best tracker confirms when it has just ended a period and its metric is at least 2048.

.. list-table::
   :header-rows: 1

   * - Condition, in this order
     - Action
   * - the leader has just ended a period and has not confirmed
     - the leader is dropped and the count cleared
   * - a confirmation by the leader
     - the count goes up by one, up to 3
   * - a confirmation by any other tracker
     - it becomes the leader with a count of 1
   * - the count reaches 3 and the leader is not the winner
     - the leader becomes the winner (mode and guard change)

An estimate update is made whenever the winner has just ended a period, including the period in which it became the winner. So the first update comes after three consecutive periods in which the same tracker was the best and above the threshold. The first period of a tracker already counts, although its sum is complete only from sample N + G on, so the first update can come after three symbol periods of the found mode. It came after four in every test case. The update gives the winner's mode and guard, the timing (p + 1 + G) mod L, where p is the position of its peak, and the offset from the angle of its sum at the peak.

The peak of a sum comes at the last sample of a symbol, so the timing is the count, modulo L, of the first sample of a useful part. ``estimate_valid`` rises with the first update and stays high. ``mode``, ``guard``, ``timing`` and ``ffo`` change only with ``estimate_strobe``, in the cycle in which it is high.

Frequency offset
----------------

The angle of the sum at the peak is 2 pi times the offset in carrier spacings, so ``ffo`` is that angle in units of 2 pi / 4096, two's complement. A positive ``ffo`` means that the received carriers lie above their nominal frequencies, because then r(k) leads r(k-N). ``cordic_vector`` computes it from the two parts of the sum, one iteration per cycle.

.. list-table::
   :header-rows: 1

   * - Step
     - Operation
   * - load
     - x = Re x 8, y = Im x 8, z = 0, in 17-bit x and y and a 16-bit angle z (65,536 per turn). If x < 0, x and y are negated and z = 32,768.
   * - iteration i = 0 to 13
     - if y >= 0: x += y >> i, y -= x >> i, z += a(i); else x -= y >> i, y += x >> i, z -= a(i), with arithmetic shifts and both updates from the old x and y
   * - output
     - ffo = ((z + 8) >> 4) mod 4096, read as two's complement

.. list-table::
   :header-rows: 1

   * - i
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
   * - a(i)
     - 8192
     - 4836
     - 2555
     - 1297
     - 651
     - 326
     - 163
     - 81
     - 41
     - 20
     - 10
     - 5
     - 3
     - 1

The inputs lie within ±2048, so x and y stay within ±38,200 and never overflow. The angle has a resolution of about 0.1 of an ``ffo`` step. A sum of 0 gives a meaningless angle, but it can never win because of the threshold.

Timing and latency
------------------

Samples must come at most one every second cycle. Any wider spacing, idle gaps of any length included, gives exactly the same updates at the same sample counts, and only the cycle of each strobe moves with its sample. The pipeline from the sample to the published metric takes 7 cycles, the choice of the best tracker 4, the decision 1 and the CORDIC and output 17. ``estimate_strobe`` is high exactly 29 cycles after the cycle in which the sample that ended the winner's period was taken. The tap words and the products are registered before the twelve accumulators, and each peak tracker compares a registered magnitude with a sum that is still held, because a sum changes at most every second cycle.

Enable and reset
----------------

``enable`` low stops the unit within one cycle and clears the sample count, the history schedule, the sums, the trackers, the published metrics, the decision and the CORDIC, and drops any update in progress. The outputs, ``estimate_valid`` included, keep their last values. When ``enable`` rises again, the next sample is counted as sample 0 and the search starts afresh. An update whose sample was taken less than 29 cycles before ``enable`` fell is lost. ``reset`` also clears the outputs. The history contents are never cleared, and they need not be.

Limits
------

The threshold of 2048 lies above the published metrics that noise alone gave in the model, and three confirmations in a row are needed. In a run of the model on about a million samples of noise, no update was made. Mode 1 with a guard of 1/32 (G = 64) has the smallest margin over noise, and it may take a few more symbols to be found. The sign quantizer makes the unit independent of the input level, and the magnitude \|Re\| + \|Im\| depends on the angle of the sum by up to a factor of 1.41, which affects the threshold margin but not the choice between trackers of one FFT size.

Verification
------------

The unit testbench (``guard_search_tb``) feeds the samples of one case, written by the case generator in the model folder, and compares every ``estimate_strobe`` with the model's update. It checks the stretch, the sample count and the cycle (29 after the sample), ``estimate_valid``, ``mode``, ``guard``, ``timing`` and ``ffo``, and that no output changes without a strobe. It keeps its own copy of the quadrant code of every sample and checks every tap code that reaches back into the stretch against the sample D earlier, in every sample. It also checks, as the unit's own assertion does, that no tap word is late. You choose the case with ``+case=NAME`` and the folder with ``+cases=DIR``. A case file that cannot be read, or holds no samples, fails the run.

Each case gives the spacing of its samples in cycles. Gaps longer than 255 cycles are written as idle words in the stimulus file.

.. list-table::
   :header-rows: 1

   * - Case
     - Mode, guard
     - Spacing (cycles)
     - Offset (1/4096)
     - SNR (dB)
     - Samples
     - Updates
   * - ``mode1_guard4_reset``
     - 1, 1/4
     - 2 to 4 at random
     - +942
     - 12
     - 29,273 in two stretches
     - 5
   * - ``mode1_guard16_pause``
     - 1, 1/16
     - 2 to 4 at random
     - -1679
     - 15
     - 24,123 in two stretches
     - 4
   * - ``mode2_guard8``
     - 2, 1/8
     - 2 to 4 at random
     - +1516
     - 12
     - 26,472
     - 2
   * - ``mode2_guard32``
     - 2, 1/32
     - 2 to 4 at random
     - -492
     - 15
     - 23,755
     - 2
   * - ``mode3_guard4_full_rate``
     - 3, 1/4
     - 2
     - -1188
     - 12
     - 59,434
     - 2
   * - ``mode3_guard16``
     - 3, 1/16
     - 2 to 4 at random
     - +1843
     - 12
     - 39,796
     - 1
   * - ``mode1_guard8_every9``
     - 1, 1/8
     - 9, the standby rate on the 75 MHz clock
     - +1270
     - 12
     - 26,398
     - 8
   * - ``mode2_guard4_every3``
     - 2, 1/4
     - 3, the standby rate on the 24 MHz clock
     - -737
     - 12
     - 27,888
     - 2
   * - ``mode3_guard8_random_gaps``
     - 3, 1/8
     - 2 to 40 at random
     - +328
     - 12
     - 52,308
     - 2
   * - ``mode2_guard16_long_idle``
     - 2, 1/16
     - 2, with idle gaps of 2,000 to 8,000 cycles before slot 0, 15, 8 or 1 of every 190th window
     - -1434
     - 15
     - 28,700
     - 3
   * - ``mode1_guard4_switching``
     - 1, 1/4
     - runs of 300 to 3,000 samples at 9, 2, 3, or 2 to 4 at random, each after an idle gap of up to 6,000 cycles
     - +778
     - 12
     - 33,474 in two stretches
     - 6

In ``mode1_guard16_pause``, ``enable`` is low for 40 cycles after sample 9,000, so the estimate of the first stretch must be kept while the second stretch starts afresh. ``mode1_guard4_switching`` does the same after sample 14,000. In ``mode1_guard4_reset``, ``reset`` is high for 40 cycles after sample 11,000 and must clear the outputs. In every case the first update came four symbol periods after the start of its stretch, its timing lay within 12 samples of the true start of the useful part, and ``ffo`` within 95 steps of the applied offset.

Every case passes in four-state simulation and in Verilator, both with the kit's SRAM model and with a behavioral model of the macro. A corrupted update and samples in consecutive cycles were each seen to fail, and samples in consecutive cycles also set off both schedule assertions.

The sparse cases were also run against the earlier schedule, which read the words of window v + 2 after slot 15 of window v and so overwrote next words that the swap of window v + 1 had yet to use. It failed ``mode1_guard8_every9``, ``mode3_guard8_random_gaps``, ``mode2_guard16_long_idle`` and ``mode1_guard4_switching`` with wrong tap codes, and passed ``mode2_guard4_every3``, because it went wrong only when slot 0 came 7 or more cycles after slot 15. At an even spacing of 7 cycles only tap 0 was wrong, the updates still matched the model, and its own assertion stayed quiet, so the testbench's check of every tap code is the one that finds this fault.

A trial synthesis of the unit at the ss corner, with the project's synthesis script, gave 9,184 cells, 3,558 of them registers. Its estimate met the 13.333 ns clock with 0.20 ns to spare, and the longest paths are the CORDIC's iterations. No layout was made.
