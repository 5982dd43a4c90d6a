Run 07: make signoff from a clean checkout
==========================================

``make signoff SIGNOFF_ARGS=--record`` ran on a fresh clone of e977e6f with an empty ``build/``. It synthesized the block, ran the flow to GDS, ran sign-off's slack and antenna checks on the routed layout as the repair stage's input, repaired the layout, ran the whole sign-off on the repaired layout in acquisition, monitor and shift at ss, tt and ff, and then ran the project's own checks. It took 57 minutes on four threads, most of it in the whole run (DRC alone 48 minutes with the other checks beside it).

Repair stage
------------

Sign-off's run on the routed layout failed on 14 antenna pins (ratios up to 5605.71 against 4004.00 on met4), monitor removal at the core reset synchronizer and shift hold. The repair put a ``buf_8`` beside each of the 14 pins, two delay cells ahead of the synchronizer's clear pins (removal), and 71 delay cells ahead of shift-mode hold ends that missed the 0.10 ns margin at either corner. No clock leaf was over the slew aim, so the tree was left as it was.

Result
------

Every check passed except ``drc``, whose only failing item was the pending row for npc.2: the deck found no violation, and the row had to be removed. The row is gone since, and nothing else stands in the pending list. Lines from the report::

   PASS  slack        69 of 69 items passed, 796 s
   PASS  clocks       30 of 30 items passed, 1526 s
   PASS  lvs          10 of 10 items passed, 1500 s
   PASS  ir           2 of 2 items passed, 1636 s
   PASS  gatesim      18 of 18 items passed, 1673 s
   PASS  mutants      2 of 2 items passed, 2679 s
   FAIL  drc          3 of 4 items passed, 2896 s
           fail pending/rule/npc.2: nothing fails under the pending row panpipe_acq:drc:rule/npc.2: remove the row
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL panpipe_acq (not signed off): 27 passed; failed: drc; not applicable: lock, frozen, rebuilt, levels, faults, record

``lock`` was not applicable in the clone, which has no copy of the locked limits beside it. The figures below are from this run. Slack is in ns.

.. list-table::
   :header-rows: 1

   * - Item
     - Run 04 and 05
     - Run 07
   * - setup, acquisition / monitor / shift at ss
     - +0.734 / +3.073 / +9.866
     - +1.367 / +3.550 / +9.599
   * - hold at ff, acquisition / monitor / shift
     - +0.107 / +0.173 (removal) / +0.071
     - +0.108 / +0.113 / +0.100
   * - clock-pin slew at typical
     - 140.3 ps
     - 138.2 ps
   * - ``clk_core`` insertion from ``clk_pll`` / ``clk_ref`` (clock report, sign-off's SPEF)
     - 4.00-4.55 / 4.07-4.63
     - 3.05-3.37 / 3.14-3.46
   * - ``clk_core`` skew, crossing skew
     - 0.53, 0.39
     - 0.30, 0.30
   * - DRC
     - 77 npc.2
     - 0
   * - antenna, LVS, routing, electrical
     - pass after repair (LVS run 04 only)
     - pass
   * - static IR drop
     - 0.47%
     - 0.39% (6.93 mV)
   * - power at tt, acquisition workload
     - 133.9 mW
     - 116.5 mW (SRAMs 49.6, clock 16.1)
   * - cells at synthesis
     - 35,878
     - 35,840
   * - utilization
     - 47.3% after placement
     - 47.7% final

The project's own checks all passed on the repaired layout: scan shift through all 8 chains (13,513 flops), the unknown-output check (92 of 92 on the RTL and on the final netlist, ``scan_out`` now known), the switchover test (965 passed, 0 failed on the RTL and on the final netlist with flop delays), and the clock report above.

What the run left out or estimated: the SRAMs are timed and powered from their typical view with a 10% derate, DRC treats them as black boxes and did not check density, power comes from a zero-delay workload without glitches, and the RTL-to-netlist comparison rests on 20,000 random cycles at one of 41,144 compare points (``u_tmcc_decoder.u_majority_decoder.ring[0]``). Mutants: 27 of 30 and 19 of 20 in control logic; the survivors are named in the README.
