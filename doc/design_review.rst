Design review
=============

The plan was reviewed against the requirements before any design work, by reads that had no part in writing it. Each finding below came with a failing case, and the plan was fixed for each. A second read of the plan later gave the cases S1 to S6, and a read of the plan for spare cells and the metal-only change of release 1.2 gave E1 to E5. A read of the plan for revision B and standby power gave four more, which are listed in a table of their own below as B-S1 to B-S4, to keep them apart from the S1 to S6 above. A read of the plan for standby power recovery in release 1.4 gave T1 to T5, in the last table. The last column names the test or run that covers each finding. A run that has not been made yet says so.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - The guard search is the only reader of the sample FIFO and is gated off in monitor, so a stretch of 1,000 ``clk_ref`` cycles brings 339 samples and drops 323.
     - serious
     - The sample FIFO's read side runs on the ungated ``clk_core`` in every mode, takes a sample every second cycle, counts it, and discards it while the guard search is gated.
     - Bench run ``test=switchover``: samples offered equal ``SAMPLES_TAKEN`` after every monitor stretch, with ``SAMPLES_DROPPED`` = 0.
   * - R2
     - Intake limited by the port reads 65.0 M bins/s against 75, and an engine that took only 65 M/s would read the same.
     - serious
     - Counters of bins and samples taken and of core cycles in which one waited.
     - Bench run ``test=workload``: ``bins_per_core_cycle`` at least 1.0 and ``samples_per_core_cycle`` at least 0.5, as the sign-off goals.
   * - R3
     - Port-1 pins lie on the top, right and bottom macro edges, and macros flush with a die edge left their tie-offs unroutable.
     - serious
     - Every macro edge with pins keeps a channel of at least 40 um.
     - Floorplan check in CI (channels); routing and LVS of the sign-off run pass on the routed layout (run 04).
   * - R4
     - Every delay is a multiple of four words, so all 21 accesses of a 16-sample window fall on one history macro.
     - minor
     - Each macro's schedule fits 21 accesses in 32 cycles, alternating by window.
     - Guard search unit bench in mode 3 with a quarter guard at the full sample rate, and cases with sparse and irregular spacing, with assertions that no tap word is late and no write falls in a read burst, and a check of every tap code.
   * - R5
     - ``dem_ffo`` sampled on ``clk_dem`` while it changes can read a value that was never sent.
     - minor
     - Each output group is held stable and followed one cycle later by a toggle of its update signal.
     - Bench check of every group around its toggle, in every run.
   * - R6
     - With ``clk_pll`` and ``clk_cfg`` held low at power-up, the switch enables stay unknown and the core's reset never arrives.
     - serious
     - The switch's flops are cleared asynchronously by ``core_rst_n`` and released on their own leg clock; the select lives on ``clk_ref``.
     - Clocking unit bench with ``clk_pll`` stopped through reset, in four-state simulation.
   * - R7
     - A switch from ``clk_ref`` to ``clk_pll`` could give a ``clk_core`` low phase shorter than that of ``clk_pll``.
     - serious
     - Each leg's state is sent to the other from a falling-edge flop of its own clock.
     - Clocking unit bench: a directed switch with a ``clk_pll`` edge 0.1 ns after the ref enable falls, and every phase measured over 20 switches each way.
   * - R8
     - A ``core_rst_n`` dropped a held BVALID, and an ``axi_aresetn`` alone moved the core to 24 MHz.
     - serious
     - ``axi_aresetn`` clears only the AXI channel logic; the register file lives on ``clk_core``; the port answers SLVERR while the core is in reset.
     - Bench run ``test=resets``: each reset alone in mid-traffic, a write response held by BREADY low, and an access in the first cycle after each reset.
   * - R9
     - A one-cycle ``dem_rst_n`` in monitor is missed by the read side with probability 37%, which then repeats seven bins.
     - serious
     - Each FIFO reset is a request and acknowledge through synchronizers, held until the other side has seen it.
     - Bench run ``test=resets``: a one-cycle ``dem_rst_n`` in monitor at several phases.
   * - R10
     - Only ``clk_ref`` runs in shift, so the flops of the ``clk_pll`` leg would not shift.
     - serious
     - A third test clock mux gives ``clk_ref`` to those flops only.
     - Scan shift simulation through every chain: all eight chains shift on the final netlist of run 04.
   * - R11
     - A turned SRAM's met4 supply stripes run parallel to the met5 straps and cannot join them.
     - serious
     - No SRAM is turned.
     - Floorplan check in CI (orientation); the sign-off grid check passes (run 04).
   * - R12
     - With the switch at the sink centroid and sinks at the west edge, ``clk_core`` insertion from ``clk_pll`` reached about 4.9 ns.
     - serious
     - The switch near (1.6, 1.1) mm, ``clk_ref`` below it, every ``clk_core`` sink within about 1.4 mm of it, and no ``clk_core`` sink in the west strip. Then, after run 04, the legs merged in a NOR gate and an inverter, the search-unit clock gates in the middle of their registers on the root net, and the SRAMs' port-1 clocks held low. After run 08, four-drive leg gates, each driven by two clock inverters along its trunk.
     - Trial clock tree at ss after the first placement, and the clock report on the routed layout: missed in run 04 (4.00 to 4.55 ns from ``clk_pll``), met in run 07 (3.05 to 3.37 ns from ``clk_pll``, 3.14 to 3.46 ns from ``clk_ref``) after the changes of run 06, and in run 10 (3.34 ns from ``clk_pll``, 3.36 ns from ``clk_ref``) after the leg trunks of run 09.
   * - R13
     - A south-edge macro stood below the switch, so ``clk_ref`` moved east and added about 0.15 ns.
     - minor
     - The south row leaves a pin gap below the switch.
     - Floorplan check in CI (pin sides).
   * - R14
     - The requirements give no corner for the static drop; at ss the limit is 48 mV against 54 mV at typical.
     - minor
     - None: the sign-off command's typical corner is used, and the estimated drop is a few mV at either.
     - Sign-off ``ir`` passes (run 04).
   * - S1
     - ``core_rst_n`` clears both switch legs and stops ``clk_core``, so the synchronously reset core sees no edge, and the search units come out of reset on a gated clock with old state.
     - serious
     - The core reset is generated on ``clk_ref`` and held until ``clk_core`` has run several edges from the ``clk_ref`` leg, with the search units' clock gates forced open.
     - Bench run ``test=resets`` (results cleared after a ``core_rst_n`` in acquisition); clocking unit bench.
   * - S2
     - The host's request flop on ``clk_cfg`` keeps a stale request through ``core_rst_n`` while ``clk_cfg`` is stopped, so the switch returns to a dead ``clk_pll``.
     - serious
     - The switch controller ignores the request until the ``clk_cfg`` side's reset synchronizer reads out of reset, so a stale request is never taken.
     - Clocking unit bench: reset with ``clk_pll`` and ``clk_cfg`` stopped after a request for ``clk_pll``.
   * - S3
     - A core reset after an odd number of updates toggles ``dem_tmcc_update`` and presents all-zero fields.
     - serious
     - Each output group has a valid bit, cleared by reset and set with the first real result; a toggle with valid 0 is ignored.
     - Bench run ``test=resets``: valid bits and toggles across ``core_rst_n``.
   * - S4
     - Scan capture between the clock trees was never timed, since the only test mode timed had ``scan_en`` = 1.
     - serious
     - The ``shift`` mode is timed with ``test_mode`` = 1 and ``scan_en`` free, so hold is checked on capture paths between all trees.
     - Sign-off timing in ``shift``, with the constraints held by the early sign-off run in CI: one input hold path misses by 0.39 ns (run 04).
   * - S5
     - Clock-switch writes were accepted and lost while the switch was in reset.
     - serious
     - ``CLOCK_SELECT`` and ``CLOCK_STATUS`` answer SLVERR until the select register's release on ``clk_ref`` has been synchronized back to ``clk_cfg``.
     - Bench runs ``test=registers`` and ``test=resets``: a write to ``CLOCK_SELECT`` before ``ready``.
   * - S6
     - The demodulator had to slow down at a switch request that no port showed it.
     - serious
     - ``dem_slow_request`` and ``dem_slow_ack``: the switch starts only after the acknowledge, and the request falls only after ``clk_core`` has run on ``clk_pll`` again.
     - Bench run ``test=switchover``: the demodulator model holds the standby rate exactly while it acknowledges.
   * - E1
     - Written into ``rtl/register_file.sv``, the alarm-seen flag changes the base's RTL, so make no longer rebuilds the signed-off base database, and the base's equivalence and RTL checks compare it with an RTL that it does not implement.
     - serious
     - The change is a patch in ``eco/`` that make applies to a copy, with its own design file and sign-off configuration. The base's sources stay as they are, and the change's stage refuses a base whose DEF digest is not the recorded one.
     - ``make signoff`` (run 14): the base rebuilt to the recorded digest and signed off with its configuration, the change with its own.
   * - E2
     - A scan check that wants every flip-flop on a chain fails on the 40 unused spares, and one that skips flops by name alone passes a functional flop named ``spare_*`` and left off its chain.
     - serious
     - The scan check leaves out only the flops named ``spare_*`` whose D, SCD and SCE are tied and whose output is open, and counts the chained flops.
     - Scan check on both layouts in run 14 (the change's count is one higher), and the planted netlist of ``tests/scan/plant_spare_name.py``, on which it fails.
   * - E3
     - The mutant draw, about 30 mutants over the whole RTL, seldom lands on the few new lines of the flag, so a clear that wins over the set or a lost reset could pass sign-off.
     - serious
     - Four faults of the flag are planted by the change's configuration (clear wins, byte strobe ignored, reset lost, clear ignored), each of which must fail the bench.
     - Faults check of the change's sign-off in run 14.
   * - E4
     - A host that writes 1 to ``FLAGS[2]`` while ``dem_alarm`` rises may read the flag set or clear afterwards, and with no window given at the ports the testbench cannot judge either outcome.
     - moderate
     - The interface page gives, under Requests that meet, the ``clk_pll`` edges between which ``dem_alarm`` must be low for a clear to take, when a read samples the flag, and that the outcome is free where ``dem_alarm`` changes inside the window.
     - Bench run ``test=alarm_seen`` (release 1.2), from release 1.3 the workload's added frames: a clear timed to take effect on the last edge that samples ``dem_alarm`` high leaves the flag set.
   * - E5
     - Built into the ungated ``clk_core`` tree with the other sinks, the 40 spare flip-flops spread over the core drew that tree out, and its latest sink came 0.35 ns later, 3.69 ns at ss against the 3.5 ns limit (trial tree of the base layout).
     - serious
     - The spare flip-flops hang on a branch of their own from the root net, balanced to the mean of the other sinks by delay cells at its root where needed.
     - Clock report of run 14: the spares among the sinks at 3.22 to 3.33 ns, the latest sink at 3.36 ns.

Revision B and standby power
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - B-S1
     - Standby limits that added a fixed 1.6 mW to each of the seven SRAMs, whatever each one does, would make 11.2 mW of the standby figure constant, 3.2 mW of it on the gated history SRAMs, against a clock tree of 17.1 mW at 75 MHz with every unit running. No change to the SRAMs could then move it.
     - serious
     - The standby limits take SRAM power from the Liberty and the activity alone, and the 5 mW static-drop load stays in the acquisition limits. The standby power breakdown gives each SRAM's access rate in standby and the figure that the requirements' 5 mW at 75 MHz gives at that rate.
     - ``power`` of the standby configuration and ``tests/records/standby_power.py`` in run 17.
   * - B-S2
     - After the fold, fault patches that name the change's copy of ``register_file.sv`` do not apply, and a bench without the ``alarm_seen`` run catches none of them: 0 of 4.
     - serious
     - The fold brings the bench's list of runs in ``design.json`` along, and the patches are rewritten for the sources' paths.
     - ``faults`` of the block's configuration, 4 of 4, in run 17.
   * - B-S3
     - The sign-off set of runs took 55 to 57 s with ``alarm_seen`` against the bench check's 40 s, and the standby run adds more. Gate-level runs and every mutant repeat the set, and once the testbench is locked no run can be shortened.
     - serious
     - Before the lock, the sign-off set is brought under 40 s with every check of every run kept, or the best figure is given after three attempts with what limits it.
     - ``bench`` time in run 17, still over 40 s; the three attempts and the profile of the workload in the testbench's notes, Time of the sign-off set.
   * - B-S4
     - The insertion aim of 3.35 ns was below every tree of this floorplan: the best tree of the trials in run 09 gave 3.359 ns from ``clk_ref``, the far west branch takes about 2.1 ns and the trunk and switch 1.24 ns, and the tree builder's result moved by 0.07 to 0.4 ns between nearly equal netlists.
     - serious
     - The tree's structure at that branch is changed (wire layers and widths, the trunk's buffers, or the place of the far sinks), each attempt is reported, the best figure stands after three attempts, and no figure may be worse than 3.47 ns.
     - Clock report at three corners and ``clocks`` in run 17; the attempts in the run record.

Standby power recovery
----------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - T1
     - The clock tree stage took every ``clk0`` off the tree and gave it a leaf inverter copied from its address registers' leaf. Left so, it would clock all seven SRAMs on every edge again and keep the 3.17 mW, and the standby goal would be out of reach (8.08 mW at best). A gate hung below that leaf would add its 0.50 ns to sinks that already arrive at 3.07 ns or later from ``clk_ref``, past 3.47 and 3.5 ns, with a skew near 0.79 ns.
     - serious
     - Each gate is its SRAM's clock leaf. The tree stage builds the tree to the gates and moves each up two inverters, so that its delay replaces theirs, and fails when a ``clk0`` is not driven by its own gate. The history SRAMs' gates take the guard search's enable in, and hang on a branch of their own from the root net, balanced to their address registers. The clock report lists each ``clk0`` beside its address and capture registers.
     - Clock report at three corners, sign-off ``clocks`` and the standby ``power`` in run 19.
   * - T2
     - The spare branch's 62 flip-flops arrive at 3.16 to 3.40 ns at ss, and a gate at its root would add about 0.50 ns to each. A later metal-only change that uses them cannot touch the tree, and would put those sinks past the limit.
     - serious
     - The spare branch stays ungated, since the standby goal does not need its 0.31 mW.
     - Clock report (spare flip-flops among the sinks) in run 19.
   * - T3
     - The FIFO storage holds about 900 of the 1,040 ``clk_dem`` registers. Gated branches came out 0.36 to 0.44 ns later than ungated ones from the same root, so gating the storage moves ``clk_dem``'s mean arrival 0.32 to 0.39 ns away from the ungated port registers, which sign-off holds within 0.5 ns of it. No stage or report covered ``clk_dem``.
     - serious
     - The tree stage builds ``clk_dem`` through the word gates and balances the gated storage against the port registers, and the clock report gives the port registers' offset from the mean ``clk_dem`` arrival at each corner against 0.5 ns.
     - Clock report (``clk_dem`` port registers), sign-off ``clocks`` and ``slack`` in run 19.
   * - T4
     - The SRAMs' Liberty charges every clock edge, and the mode 1 workload never selects P1 to P3, so the SRAM gates alone take at least 9 mW off the 117.8 mW of acquisition. A bound of 118.0 mW would let some 9 mW move into acquisition unseen.
     - serious
     - Acquisition power is bounded at 114.0 mW, the SRAM gates' saving is predicted from run 17's per-instance figures first, and acquisition power by class and by unit is compared with run 17, with a cause for any class but the SRAMs that rises.
     - Sign-off ``power`` and goals of the block's configuration and the acquisition breakdown against run 17, in run 19.
   * - T5
     - The core's reset is synchronous. A register group gated from its own enable alone sees no edge while ``core_rst_n`` is low, so its valid bit stays set and its configuration keeps its old value.
     - serious
     - Every new gate whose registers have a reset takes ``reset | enable``, as the search units' gates do. The SRAM and FIFO storage gates have no reset and need none, and no other group is gated in release 1.4.
     - Bench ``resets`` and ``registers`` on the RTL and both netlists in run 19.

Faster speed grade
------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - U1
     - A set at the faster grade leaves standby with the PLL restarted and ``clk_cfg`` at 20.508 ns while ``clk_core`` still runs on ``clk_ref``. Monitor constraints that create ``clk_cfg`` at 26.666 ns and bound the ``clk_cfg`` to ``clk_core`` crossing, ``core_rst_n`` and the ready flag at the 75 MHz grade's periods time the register port 23% slower than it runs, and the faster grade's limits fail them.
     - serious
     - The ``clk_pll`` period is a variable of the one set of constraints, and every period, uncertainty and bound follows from it. The faster grade's monitor constraints create ``clk_cfg`` at 20.508 ns, bound the crossing and ``core_rst_n`` at 10.254 ns and the ready flag at 20.508 ns, and its hand-off views are written from them.
     - Sign-off ``sdc`` and ``slack`` of the faster configuration in ``monitor``, its bench runs ``switchover`` and ``standby`` at 10.254 ns, and the hand-off check's periods and bounds item, in run 23.
   * - U2
     - The RTL remedies first planned for the faster grade were already in the RTL (the moving sum's registered step, the product bus copies, the candidate accumulators' registered carry), and the adds that fail are loops, which a feed-forward stage does not shorten.
     - serious
     - The remedies come from the timing report of release 1.4's layout at the faster constraints. Synthesis to the faster period at high effort met the period at placement, so no RTL change was made and the registered-carry and CORDIC remedies of the specification stay unused.
     - Run 21 (failing endpoints by unit and class), run 22 (synthesis and placement trials) and sign-off ``slack`` of the faster configuration in run 23.

Switch handshake
----------------

Two faults of release 1.5's switch controller were found after its sign-off, each with a failing case in simulation.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - V1
     - A switch back to ``clk_ref`` right after a switch to ``clk_pll`` raises ``dem_slow_request`` while the demodulator still holds the last request's acknowledge. The controller takes it, closes the search-unit gates and moves ``clk_core`` to ``clk_ref`` while the demodulator, which then lowers that acknowledge, presents at the full rate. Nine such round trips at 75 MHz dropped 88 bins and 9 samples.
     - serious
     - The controller raises ``dem_slow_request`` again only once the synchronized acknowledge reads 0, and lowers it at the end of a switch to ``clk_pll`` only once it reads 1, so each acknowledge it takes was raised for the request in hand.
     - The switchover test's quick rounds (11 samples and 120 bins dropped with the old controller, none with the new) and ``switch_controller_tb``, on the RTL and on the final netlists of run 25.
   * - V2
     - A core reset that comes after ``dem_slow_request`` fell and before the demodulator lowered its acknowledge raises the request with that old acknowledge still high. A switch to ``clk_pll`` straight after the reset can take it as the reset request's acknowledge and lower the request, and the demodulator's late acknowledge of the reset's request is then taken at the next switch back.
     - serious
     - The interface bounds the acknowledge's fall to 64 ``clk_dem`` cycles after the demodulator sees the request fall, and the controller lowers the request no sooner than 127 core cycles (1.30 us at the faster grade) after a core reset.
     - ``switch_controller_tb``, whose demodulator model keeps the bound, with resets swept across the old acknowledge's hold.
