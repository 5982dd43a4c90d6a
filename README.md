# Panpipe-ACQ

Panpipe-ACQ is the ISDB-T mode and TMCC acquisition engine of a terrestrial TV receiver chip. From the demodulator's time-domain samples and FFT bins it finds the transmission mode, guard ratio, symbol timing and fractional and integer frequency offsets, and then decodes the TMCC frame by frame and raises the emergency-alarm flag. It is one flat sky130hd block, `panpipe_acq`, of about 38,000 cells and seven 512 x 32 SRAMs. The core runs from the receiver PLL in acquisition, at 75 MHz or, in the faster speed grade, at 97.524 MHz, and from the 24 MHz crystal reference in standby, through a glitch-free clock switch inside the block. One layout serves both grades.

<img src="doc/layout.png" alt="Repaired layout of release 1.6" width="49%"> <img src="doc/units_placement.png" alt="Placement of the units" width="49%">

The repaired layout of release 1.6 (left) and the placement of its units (right), both from run 25.

This is **release 1.6**, commit c25af91, which repairs the clock switch controller's handshake with the demodulator. A switch back to `clk_ref` right after a switch to `clk_pll` could take the acknowledge of the last request and lose bins and samples, and a core reset between the request's fall and the acknowledge's could do the same. The block was synthesized and laid out again. `make signoff` on a clean clone of c25af91 (run 26) rebuilt the layout of run 25 to the same DEF and signed it off with all three configurations, `panpipe_acq` (75 MHz), `panpipe_acq_standby` and `panpipe_acq_fast` (97.524 MHz): each ended in SIGNOFF PASS, with the project's own checks at both periods, the hand-off check, the budgets and the routed test top at both grades, the unit testbenches, the gating check and the power breakdowns passing. The release bars (run 27) passed in each configuration as well. The faster grade has +0.410 ns of setup slack at ss, and the 75 MHz grade +3.399 ns. `runs/signoff.csv` holds the recorded figures, which run 26 reproduced unchanged.

Release 1.5 is built and signed off from its release commit, 7aaf6cf, with `make signoff`.

### Changes since release 1.5

- The switch controller raises `dem_slow_request` for a switch to `clk_ref` only once the synchronized `dem_slow_ack` reads 0, and lowers it at the end of a switch to `clk_pll` only once it reads 1, so it never takes an acknowledge left over from the last request (design review V1). It also lowers the request no sooner than 127 core cycles after a core reset, and the interface asks the demodulator to lower its acknowledge within 64 `clk_dem` cycles of seeing the request fall, so that an acknowledge caught by a reset has fallen before the controller trusts it (V2). The clocking page's steps, the specification's table, the interface and the integration notes give the new timing.
- `switch_controller_tb` tests the controller alone against a demodulator model that keeps the interface's bound, with resets swept across the old acknowledge's hold, and times the end of every switch to `clk_pll`. The switchover test has six quick rounds that switch back during or right after the switch to `clk_pll`. Release 1.5's controller drops 11 samples and 120 bins there, and this release's none. The unknown-output check answers `dem_slow_request` as a demodulator does, since the switch to `clk_pll` now waits for the acknowledge.
- The locked testbench's wait for `clk_dem` edges returns no delay for a count below 1, and every gate-level run of its tests passes.
- The documents state the register port's order of service (the count of `CLOCK_SELECT` writes, then a write, then a read, each judged on the edge that serves it), the `SEARCH` reset value at every `CANDIDATES`, what `WRITES_ACCEPTED` counts, the demodulator's rate after a core reset, `fft_mode` written inside a symbol, longer `dem_rst_n` pulses, `dem_alarm`'s timing and the update toggles.

## Targets and results

The figures are from run 26 on commit c25af91, with the 75 MHz grade's configuration unless the row names the faster grade's or the standby configuration. Run 26 rebuilt run 25's layout to the same DEF, and every figure below came out as in run 25. Run 23 (release 1.5) is given where the release changed a figure.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Cells | about 38,000 (limit 76,000) | 35,894 at synthesis (run 23: 35,730), 35,882 logic cells; 46,012 placed with the 506 spare cells in 32 clusters (run 23: 520 in 33) and the repair's | run 26 |
| Die area | goal at most 5,770,000 um2 (outline at RTL freeze) | 5,759,306 um2, the freeze's outline | run 26 |
| Setup at ss, acquisition, faster grade | sign-off, 10.254 ns | +0.410 ns (candidate accumulator's high half, a loop-carried add; run 23: +0.448 ns) | run 26, faster grade |
| Setup at ss, acquisition, 75 MHz grade | sign-off, 13.333 ns | +3.399 ns (run 23: +3.437 ns) | run 26 |
| Setup and hold in every mode and corner | sign-off, at both grades | pass: monitor setup +3.845 ns at 75 MHz and +3.681 ns at the faster grade at ss (`dem_slow_ack` under its bound), shift +11.138 ns; hold +0.106 ns in acquisition, +0.123 ns in monitor and +0.100 ns in shift at ff | run 26, both grades |
| `clk_core` insertion from either pin | at most 3.5 ns, aim 3.35 ns | 3.107 to 3.350 ns from `clk_pll`, 3.145 to 3.388 ns from `clk_ref` at ss (run 23: 3.403 and 3.428 ns); 1.900 and 1.293 ns at worst at tt and ff. The aim is met from `clk_pll` and missed by 38 ps from `clk_ref` | clock report with sign-off's SPEF, run 26 |
| `clk_core` skew | at most 0.6 ns | 0.231 ns at ss, 0.150 at tt, 0.126 at ff (run 23: 0.422, 0.260, 0.189) | clock report, run 26 |
| `clk_cfg` against `clk_core` at the register crossing | within 0.6 ns | 0.153 ns at ss, 0.088 at tt, 0.071 at ff | clock report, run 26 |
| `clk_dem` port registers against the mean `clk_dem` arrival | within 0.5 ns | -0.036 to 0.000 ns at ss, -0.003 to +0.016 at tt, 0.000 to +0.014 at ff | clock report, run 26 |
| SRAM `clk0` driven by its own gate | every SRAM | 7 of 7, the five gated SRAMs within 0.03 ns of their address registers and the history pair 0.040 ns ahead of theirs at the tree stage | tree stage, run 26 |
| `core_rst_n` from its pin to the clock switch | a planned route, with its bound at both grades | a trunk of six `buf_6` over 1,068 um, 1.86 ns at ss; the top's bound is 10.17 ns at 75 MHz and 7.09 ns at the faster grade | tree stage and `make handoff-budget`, run 26 |
| Clock-pin slew at typical | sign-off, 150 ps | 143.3 ps (run 23: 132.1 ps) | run 26 |
| Starting utilization | 46% of the outline less the keep-out, within one point | 46.00% at the floorplan, 47.8% final | run 26 |
| Bins taken per waiting core cycle | at least 1.0 | 1.0 at both grades | bench `workload`, run 26 |
| Samples taken per waiting core cycle | at least 0.5 | 1.0 at both grades | bench `workload`, run 26 |
| TMCC fields after the frame's last bin | at most 290 core cycles | 208 at both grades | bench `workload`, run 26 |
| Sign-off set of bench runs | under 40 s together | 91 s and 93 s in the 75 MHz and standby configurations' bench checks, which ran at the same time beside the other configuration's checks (load average about 13 on 15 cores), and 79 s at the faster grade beside the 75 MHz configuration's own checks (missed; run 25: 79, 81 and 71 s, run 23: 37.6, 38.6 and 43.0 s) | run 26 |
| Switchover test | 20 switches each way in 40,000 cycles, no `clk_core` phase shorter than the faster `clk_pll`'s, nothing lost | 29 each way (22 rounds and 6 quick ones) on the RTL and the final netlist at both periods, no short phase, nothing lost (1,027 of 1,027 in each) | `tests/switchover`, run 26 |
| No unknown control output after reset | all outputs, at both periods | 92 of 92 on the RTL and on the final netlist at each period | `tests/xcheck`, run 26 |
| Scan shift through every chain | all chains | 8 of 8; every flip-flop but the 58 unused spare flip-flops | `tests/scan`, run 26 |
| Coverage | 90% of lines and branches | 97.4% and 96.3% | run 26 |
| Mutants caught | 85% of all, 70% in control logic | 29 of 30, and 19 of 20 in control logic in each configuration. The survivor of all, the reset hold's bit 6 inverted when it does not count, is caught by `switch_controller_tb`. The control survivor is proved equivalent at the ports | run 26; `make unit` in run 26; `make equivalence-notify` |
| Planted faults of the alarm-seen flag | each caught | 4 of 4 fail the workload run | 75 MHz configuration, run 26 |
| Gate-level runs of every bench test | sign-off, on the synthesized and final netlists | 20 of 20 in each configuration, the `resets` runs among them | run 26, all three configurations |
| Final netlist against the RTL | sign-off | sign-off's rtl and equivalence checks pass; the equivalence job proves every output and macro pin with registers free | run 26 |
| Unit testbenches | each passes | 8 of 8 (41 runs) | `make unit`, run 26 |
| Clock gates open on the edges that their enables name | every SRAM and FIFO word gate | 82 of 82 items in both windows | `make gating`, run 26 |
| Static IR drop | at most 3% | 0.30% (5.45 mV) at 75 MHz and 0.39% (7.04 mV) at the faster grade in acquisition; 0.03% (0.48 mV) in standby | run 26, all three configurations |
| Power at tt, acquisition workload, 75 MHz | goal at most 114.0 mW | 104.5 mW (run 23: 104.4 mW), of which SRAMs 37.4 mW (35.0 mW of it the limits' fixed allowance) and clock network 17.5 mW | run 26, `make acquisition-power` |
| Power at tt, acquisition workload, faster grade | no goal | 133.4 mW (run 23: 133.1 mW), of which SRAMs 47.9 mW (45.5 mW of it the limits' fixed 6.5 mW each) and clock network 22.6 mW | run 26, `make fast-power` |
| Power at tt, standby | goal at most 7.5 mW, aim 6.5 mW | 6.31 mW over the `standby` window (run 23: 6.48 mW), of which SRAMs 0.27 mW, clock cells 2.29 mW, leakage 0.125 mW | standby configuration and `make standby-power`, run 26 |
| DRC, LVS, antennas, routing | sign-off | 0 DRC violations, LVS clean, no antenna or routing fault | run 26 |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC of each grade | built from the layout; pins as the interface page gives, models of both grades within -60.7 to +6.0 ps of the flat block and their clock insertion within 4.9 ps | `make handoff-check`, run 26 |
| Keep-out at the northeast corner | holds no cell, wire or grid of the block | no blockage or pin of the abstract and no shape of the GDS inside | `make handoff-check`, run 26 |
| Routed test top | routed clean, setup and hold positive with the models and flat at both grades | no overflow, router violation, antenna net or open net; worst setup +0.410 ns flat and +5.014 ns with the models at the faster grade (+3.399 and +8.003 ns at 75 MHz), worst hold +0.050 ns flat and +0.184 ns with the models; models within -62.7 to +5.6 ps of flat at the block's pins | `make test-top`, run 26 |
| `clk_cfg` edge against `clk_pll` edge at the block's pins | inside the window of the integration notes (-0.51 to +0.44 ns at ss, -0.10 to +0.29 ns at ff, at both grades) | +0.011 ns at ss, -0.049 ns at ff in the test top | `make test-top`, run 26 |

## Status

The RTL, the testbench and the reference models are complete at full size, and CI holds them (lock, design, bench at both grades, coverage and mutants, the unit testbenches and the equivalence proof of the notify flag) together with the placed design (floorplan and scan targets, macros and supplies, equivalence with the RTL, constraints and taps).

**RTL freeze** is declared at commit 184d4eb, with a synthesized cell area of 0.5265 mm2 (35,878 cells) and the outline W = 2.684 mm by H = 2.146 mm, a die area of 5.760 mm2 with a keep-out of 0.537 mm. Revision B keeps that outline. Since the freeze, the RTL has changed by the SRAMs' unused port-1 clock held low (9f33291), the switch's NOR merge and clock inverter (a96f5a2), the alarm-seen flag (4ada9ab), and the SRAM and FIFO storage clock gates of release 1.4 (0ab5d24, 4366d14), which release 1.3's standby breakdown asked for, and the switch controller's handshake with the demodulator of release 1.6 (768f3d1, 8fa814e).

`runs/` has the record of each run. Releases 1.0 (run 10), 1.1 (run 12), 1.2 (runs 15 and 16), 1.3 (runs 17 and 18), 1.4 (runs 19 and 20) and 1.5 (runs 23 and 24) signed off the earlier layouts. Run 25 laid out this release, and runs 26 and 27 signed it off.

Closed in release 1.6:

- Every configuration is signed off (SIGNOFF PASS in run 26, and with the release bars in run 27), with every gate-level run of the testbench passing.
- The switch controller completes the four-phase handshake with the demodulator, so a quick switch back to `clk_ref` loses no word, and neither does a core reset in mid-handshake with a demodulator that keeps the interface's 64-cycle bound (design review V1 and V2). The switchover test's quick rounds and `switch_controller_tb` fail release 1.5's controller and pass this one.
- The `clk_core` insertion from `clk_pll` meets the aim of 3.35 ns again (3.350 ns at ss), and the skew fell from 0.422 to 0.231 ns on this placement.
- Standby power fell from 6.48 to 6.31 mW, under the aim of 6.5 mW, with the `clk_dem` tree at 0.406 mW in 40 cells (run 23: 0.585 mW in 52). Monitor setup at ss rose from +3.685 to +3.845 ns at 75 MHz.
- The documents give the register port's order of service and close the gaps listed under Changes.

These points are known and open:

- The locked SRAM model makes its read data unknown after the next rising edge of `clk0`. With `clk0` gated, an idle SRAM has no next edge, so a capture made too late no longer shows as unknown data in the bench, and only static timing judges it (the specification, Verification notes).
- A demodulator must lower `dem_slow_ack` within 64 `clk_dem` cycles of seeing the request fall, a bound that release 1.5's interface did not ask for. A demodulator that holds it longer across a core reset can still have an old acknowledge taken, and `switch_controller_tb` checks only demodulators that keep the bound.
- The sign-off set of runs took 91 s and 93 s in the two 75 MHz configurations and 79 s at the faster grade in run 26, and 76, 79 and 107 s with the release bars in run 27, each with another configuration's runs beside it, over the 40 s (run 25: 79, 81 and 71 s; run 23: 37.6, 38.6 and 43.0 s). No bench check ran on an unloaded machine in release 1.6. Three attempts were made in release 1.3 with every check kept, and the testbench is locked. The limit is the workload's six TMCC frame periods, 39 ms of simulated time (the testbench's notes, Time of the sign-off set).
- The `clk_core` insertion from `clk_ref` misses the aim of 3.35 ns by 38 ps at ss (3.388 ns), inside the bound of 3.5 ns.
- The faster grade's setup at ss fell from +0.448 to +0.410 ns on the new synthesis and placement, and the clock-pin slew at tt rose from 132.1 to 143.3 ps, under its 150 ps. Neither was traced further.
- The standby window stays in the TMCC decoder's search for frame sync, because sync needs two sync words a frame apart, and a frame lasts 51 ms at the standby rate. Standby power therefore leaves out the symbol index of frame sync and the majority-logic decode, which runs once a frame.
- In standby the spare cells' clock branch still draws 0.30 mW, because a gate at the branch's root would put the spare flip-flops over the insertion bound (design review T2).
- The gating check's tie-high probe on H0 failed it on the SRAM's own rule, but the check cannot tell whether H0's gate takes the guard search's enable, and the bound message for H0 was seen only on hand-made figures.
- The power check's clock items in the standby configuration judge `clk_pll` and `clk_cfg` over the whole `standby` run, in which both run before and after the window.
- The stages of a metal-only change (`eco/change.mk`) have not been run since release 1.2's change left the sources, because no change is named.
- The SRAMs have a typical view only, so their timing and power, and every timing model of the hand-off, are estimates with a 10% derate, and DRC treats them as black boxes.
- The abstract can't describe the block's L outline, since the kit's technology LEF has no overlap layer. The layout tool's placement check then reports a macro in the keep-out as an overlap, which the integration notes show how to pass.
- The test top's extraction rules hold one corner, so its ss and ff parasitics are the same. The PLL stand-in has no timing arc, no DRC or LVS of the top was run, and its GDS was not merged. The port registers' outer ends are tied or left open, not brought to top ports.
- Read under the block's instance in OpenSTA, the block's SPEF loses the coupling capacitors of its port nets. The test top's flat side grounds them at the port net's node, as the block alone counts them.
- `register_port_tb` forms the expected `SEARCH` reset value from `CANDIDATES` (129 divided by it, rounded up), while the RTL resets `passes` to 4 at every size, so the testbench would fail at any size but 40. It runs only at 40.
- The notify proof's first step now takes about 140 time frames, since the controller's hold counts 127 cycles, and its time varies from run to run on the same input (192 s and 1,182 s in two CI rehearsals), so its time-out was raised to 5400 s a step.
- The proof of the notify flag starts from all registers at 0, and its core-reset rules rest on the specification's Resets section as well as the interface page.
- Sign-off's structure check finds nothing to list for the spare cells, since their inputs are tied and their outputs open. The project's scan check lists the unused spare flip-flops with their reason instead.
- Repeated code that is left as it is: the clock tree stage's loops that try delay cells (spare branch, history branch, each SRAM gate, the ungated tree and `clk_cfg`), the gating check's readers of a sign-off run beside those of the power breakdown, the testbenches (`switch_controller_tb` among them) and the proof's harness repeating the DUT's port declarations and clock generators, the output checker's estimate and TMCC group checks, the test top's driver and the hand-off check's session runner, the power breakdown's table writer beside `tests/records/paths.py` and its unit attribution beside `flow/unit_picture.py`, the change's scripts reading the list of changed nets in four places, the reset trunk's walk through the old reset buffers beside the settings' walk to a clock's sinks, and the mode 3 power script's run of a recorded command beside the gating probe's.

A rule of the specification that the sign-off limits do not state: the limits give no port budget in the `shift` mode, so `signoff/panpipe_acq.common.toml` adds the tester's budget of a fifth of the shift period, which `constraints/shift.sdc` sets.

## Using the repository

You need the machine's `signoff` command, which is the project's sign-off and is not part of this repository, and the synthesis, place-and-route, simulation and equivalence tools named in `tools/README.rst`, with the sky130A kit at `$PDK_ROOT` and OpenROAD-flow-scripts at `$FLOW_HOME`. Yosys with `sby` and KLayout's Python module serve the notify proof and the pictures. Every result is rebuilt from the committed files into `build/`.

The test command is:

```sh
make ci
```

It checks that the faster grade's design description is the one that `signoff/fast_design.py` writes, runs the unit testbenches, the sign-off command's lock, design, bench and coverage checks on the RTL, the bench again at the faster grade, the mutants check and the notify proof, synthesizes the block, lays it out through placement and scan stitching, checks the floorplan and scan targets, checks macros and supplies of the placed design, proves the placed netlist equal to the RTL, and runs the early sign-off (constraints and taps) on the placed layout. `.ci/run` installs what it needs and calls it.

| Target | What it builds |
|---|---|
| `make synth` | the synthesized netlist |
| `make place` | floorplan, macros, pins, power grid, scan swap and placement |
| `make check-floorplan` | the floorplan and scan check |
| `make equivalence` | the placed netlist against the RTL |
| `make equivalence-notify` | the proof that the notify flag stuck at 1 changes nothing at the register port's ports |
| `make bench`, `make mutants`, `make early` | sign-off checks on the RTL and the placed layout |
| `make bench-fast` | the bench on the RTL with the faster grade's configuration |
| `make fast-design`, `make check-fast-design` | the faster grade's design description from `design.json`, and the check that the committed one is it |
| `make unit` | every unit testbench (`tests/unit/run.py`) |
| `make final` | the flow to the routed layout and its GDS (`build/flow/final.*`) |
| `make eco` | sign-off's slack and antenna checks on the routed layout, then the repair stage that reads them (`build/flow/eco.*`) |
| `make signoff` | everything above from a clean checkout, then the whole sign-off runs of the one layout with the 75 MHz, standby and faster grade's configurations, two at a time: the first followed by the project's own checks (scan, unknown outputs and switchover at both periods, final equivalence, clock report at each corner), the second by the standby power breakdown and the third by the faster grade's. Then the hand-off of both grades with its check, the budgets and the test top, the unit testbenches, the gating check, the acquisition power breakdown and the mode 3 power. `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`, and `SIGNOFF_ARGS=--release` applies the release bars |
| `make standby-power`, `make acquisition-power`, `make fast-power` | power in each window by unit and by class against run 19, with the leakage at ss and ff (`build/standby_power/`, `build/acquisition_power/`, `build/fast_power/`) |
| `make mode3-power` | acquisition power of the bench's mode 3 case on the final netlist at both grades, beside the workload's (`build/mode3_power/`) |
| `make gating` | the gating check of every clock gate in both power windows (`build/gating/gating.rst`) |
| `make handoff` | the hand-off views of both grades from the signed-off layout in `build/handoff`, with their manifest |
| `make handoff-check` | the integrator's check of the hand-off views at both grades |
| `make handoff-budget` | at each grade, the window for `clk_cfg` against `clk_pll` at the pins and the bounds of `dem_slow_ack` and `core_rst_n` (`build/handoff_budget/budget.json`) |
| `make test-top`, `make test-top-picture` | the routed test top around the hand-off views with its timing, and `doc/test_top.png` |
| `make records` | the worst paths and the repair's cells of the sign-off run, as tables for a run record |
| `make layout-picture`, `make units-picture` | `doc/layout.png` and `doc/units_placement.png` from the repaired layout |

A metal-only change on a frozen layout is named with the make variables that `eco/README.rst` lists, and then has the targets `change-source`, `change-synth`, `change` and the rest.

## Where things are

| Folder | Contents |
|---|---|
| `doc/` | the specification (clocking, units, memories, floorplan, power, spare cells), the interface page, the integration notes, the clock tree page, the unit pages and the design review |
| `rtl/` | the SystemVerilog, one module per file |
| `model/` | the bit-exact reference models and the stimulus generators |
| `tb/` | the top-level testbench, which the sign-off command runs |
| `tests/` | unit benches, the switchover test, the unknown-output check, the scan shift simulation, the clock report, the gating check, the notify proof, the hand-off check, the budgets and the routed test top of the hand-off, the run record tables and the power breakdown, and the generated cases with the PLL stand-in and the planted faults |
| `constraints/` | the SDC of each mode with the reason for every exception, the period variables of the speed grades, and the faster grade's top files |
| `flow/` | the layout stages in OpenROAD's commands, the spare cells, the stages of a metal-only change, the hand-off stage, the pictures and the floorplan check |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | the sign-off configurations of the 75 MHz grade, of standby and of the faster grade, their shared settings, the faster grade's design description and its generator, the locked limits and, while anything is open, the pending list |
| `eco/` | the make rules of a metal-only change and their notes |
| `runs/` | the table of runs and a record of each run that decided something |
