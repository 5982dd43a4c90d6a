# Panpipe-ACQ

Panpipe-ACQ is the ISDB-T mode and TMCC acquisition engine of a terrestrial TV receiver chip. From the demodulator's time-domain samples and FFT bins it finds the transmission mode, guard ratio, symbol timing and fractional and integer frequency offsets, and then decodes the TMCC frame by frame and raises the emergency-alarm flag. It is one flat sky130hd block, `panpipe_acq`, of about 38,000 cells and seven 512 x 32 SRAMs. The core runs from the receiver PLL in acquisition, at 75 MHz or, in the faster speed grade, at 97.524 MHz, and from the 24 MHz crystal reference in standby, through a glitch-free clock switch inside the block. One layout serves both grades.

<img src="doc/layout.png" alt="Repaired layout of release 1.5" width="49%"> <img src="doc/units_placement.png" alt="Placement of the units" width="49%">

The repaired layout of release 1.5 (left) and the placement of its units (right), both from run 23.

This is **release 1.5**, commit 7aaf6cf, which signs off the block at a faster speed grade as well as at 75 MHz, on one layout. `make signoff` from a clean checkout of a7f9733 (run 23) built the layout and ended in SIGNOFF PASS with all three configurations, `panpipe_acq` (75 MHz), `panpipe_acq_standby` and `panpipe_acq_fast` (97.524 MHz), in every mode and corner, with the project's own checks at both periods, the hand-off check, the budgets and the routed test top at both grades, the unit testbenches, the gating check and the standby and acquisition power breakdowns passing. The faster grade has +0.448 ns of setup slack at ss, and the 75 MHz grade +3.437 ns. `make signoff SIGNOFF_ARGS=--release` from a clean checkout of 7aaf6cf, which adds run 23's recorded figures and the make targets of the faster grade's and the mode 3 power, rebuilt the same layout (the same DEF digest) and ended in SIGNOFF PASS with the release bars for all three configurations (run 24: 30, 29 and 29 passed, record 21 of 21 in each), with every check after the runs passing, the faster grade's power breakdown and the mode 3 power among them. Later commits change only the records and the documents.

Release 1.4 is built and signed off from its release commit, c0593b0, with `make signoff`.

### Changes since release 1.4

Release 1.5 signs off the same RTL on one layout at two speed grades. The faster grade runs `clk_pll` at 97.524 MHz (10.254 ns, twelve times the 512/63 MHz sample rate) and `clk_cfg` at half that, for a receiver whose PLL runs there. Nothing changes at the ports or in the register map, and the testbench, its cases and the RTL are those of release 1.4.

- The constraints take `clk_pll`'s period as a variable of one set of files, and every period, uncertainty and bound follows it. The faster grade's files set 10.254 ns, and in `monitor` they create `clk_cfg` at 20.508 ns, because the host starts it again before the core is back on `clk_pll` (design review U1). `dem_slow_ack` has a bound of its own, one `clk_pll` period after its input delay.
- A third sign-off configuration, `panpipe_acq_fast`, judges the same layout at the faster grade with its own limits. Its design description is written from `design.json` by `signoff/fast_design.py`, so that its bench, gate-level runs and power workload run `clk_pll` at 10.254 ns.
- Release 1.4's layout missed the faster grade by 1.726 ns at 734 endpoints, nearly all of them adds in the search units (run 21). Synthesis to the faster period at high effort met it, with 188 cells fewer, so no RTL change was made (run 22, design review U2). Synthesis also bars `and2_0`, as the layout already did.
- The clock trees are built without timing the data paths, and `core_rst_n` runs from its pin to the clock switch on a planned trunk of six buffers. The spare step adds a cluster for any register that legalization leaves out of reach.
- The hand-off holds each grade's constraints and timing models from the same layout, and its check, budgets and test top cover both grades. The power breakdowns cover the faster grade and the bench's mode 3 case.
- The unit testbenches run in CI and in `make signoff`, and `register_port_tb`, run at 40 candidates, expects the `SEARCH` reset value 0x000004C0, which the RTL gives at every `CANDIDATES`. The gating check's tie-high probe was run on H0 and on a FIFO word with recorded activity, and failed the check on each.

## Targets and results

The figures are from run 23 on commit a7f9733, with the 75 MHz grade's configuration unless the row names the faster grade's or the standby configuration. Run 19 (release 1.4) is given where the release changed a figure.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Cells | about 38,000 (limit 76,000) | 35,730 at synthesis (run 19: 35,918), 35,718 logic cells; 45,804 placed with the 520 spare cells and the repair's | run 23 |
| Die area | goal at most 5,770,000 um2 (outline at RTL freeze) | 5,759,306 um2, the freeze's outline | run 23 |
| Setup at ss, acquisition, faster grade | sign-off, 10.254 ns | +0.448 ns (candidate accumulator's high half, a loop-carried add; run 21 on release 1.4's layout: -1.726 ns) | run 23, faster grade |
| Setup at ss, acquisition, 75 MHz grade | sign-off, 13.333 ns, not worse than run 19 | +3.437 ns (run 19: +1.263 ns) | run 23 |
| Setup and hold in every mode and corner | sign-off, at both grades | pass: monitor setup +3.685 ns at ss at both grades (`dem_slow_ack` under its bound; run 19 +4.226 ns), shift +11.135 ns; hold +0.111 ns in acquisition, +0.118 ns in monitor and +0.100 ns in shift at ff | run 23, both grades |
| `clk_core` insertion from either pin | at most 3.5 ns, at most 3.47 ns in this release, aim 3.35 ns | 2.960 to 3.403 ns from `clk_pll`, 2.984 to 3.428 ns from `clk_ref` at ss; 1.920 and 1.304 ns at worst at tt and ff. The aim, met in run 19 (3.345 ns), is missed by 78 ps | clock report with sign-off's SPEF, run 23 |
| `clk_core` skew | at most 0.6 ns | 0.422 ns at ss, 0.260 at tt, 0.189 at ff (run 19: 0.229, 0.143, 0.110) | clock report, run 23 |
| `clk_cfg` against `clk_core` at the register crossing | within 0.6 ns | 0.136 ns at ss, 0.113 at tt, 0.097 at ff | clock report, run 23 |
| `clk_dem` port registers against the mean `clk_dem` arrival | within 0.5 ns | -0.073 to +0.008 ns at ss, -0.027 to +0.023 at tt, -0.015 to +0.018 at ff | clock report, run 23 |
| SRAM `clk0` driven by its own gate | every SRAM | 7 of 7, each within 0.06 ns of its address registers at ss | clock report and tree stage, run 23 |
| `core_rst_n` from its pin to the clock switch | a planned route, with its bound at both grades | a trunk of six `buf_6` over 1,068 um, 1.91 ns at ss (run 19: 3.61 ns through twelve repair buffers); the top's bound is 10.26 ns at 75 MHz and 7.18 ns at the faster grade | tree stage and `make handoff-budget`, run 23 |
| Clock-pin slew at typical | sign-off, 150 ps | 132.1 ps | run 23 |
| Starting utilization | 46% of the outline less the keep-out, within one point | 45.98% at the floorplan, 47.8% final | run 23 |
| Bins taken per waiting core cycle | at least 1.0 | 1.0 at both grades | bench `workload`, run 23 |
| Samples taken per waiting core cycle | at least 0.5 | 1.0 at both grades | bench `workload`, run 23 |
| TMCC fields after the frame's last bin | at most 290 core cycles | 207 at 75 MHz, 208 at the faster grade | bench `workload`, run 23 |
| Sign-off set of bench runs | under 40 s together | 37.6 s and 38.6 s in the 75 MHz and standby configurations' bench checks, 43.0 s at the faster grade (missed there) | run 23 |
| Switchover test | 20 switches each way in 40,000 cycles, no `clk_core` phase shorter than the faster `clk_pll`'s, nothing lost | 22 each way on the RTL and the final netlist at both periods, no short phase, nothing lost (965 of 965 in each) | `tests/switchover`, run 23 |
| No unknown control output after reset | all outputs, at both periods | 92 of 92 on the RTL and on the final netlist at each period | `tests/xcheck`, run 23 |
| Scan shift through every chain | all chains | 8 of 8; every flip-flop but the 58 unused spare flip-flops | `tests/scan`, run 23 |
| Coverage | 90% of lines and branches | 97.4% and 96.2% | run 23 |
| Mutants caught | 85% of all, 70% in control logic | 30 of 30, and 19 of 20 in control logic in each configuration; the survivor is proved equivalent at the ports | run 23; `make equivalence-notify` |
| Planted faults of the alarm-seen flag | each caught | 4 of 4 fail the workload run | 75 MHz configuration, run 23 |
| Final netlist against the RTL | sign-off | sign-off's rtl and equivalence checks pass; the equivalence job proves every output and macro pin with registers free | run 23 |
| Unit testbenches | each passes | 7 of 7 | `make unit`, run 23 |
| Clock gates open on the edges that their enables name | every SRAM and FIFO word gate | 82 of 82 items in both windows | `make gating`, run 23 |
| Static IR drop | at most 3% | 0.30% (5.40 mV) at 75 MHz and 0.39% (6.97 mV) at the faster grade in acquisition; 0.03% (0.48 mV) in standby | run 23, all three configurations |
| Power at tt, acquisition workload, 75 MHz | goal at most 114.0 mW | 104.4 mW (run 19: 104.2 mW), of which SRAMs 37.5 mW (35.0 mW of it the limits' fixed allowance) and clock network 17.3 mW | run 23, `make acquisition-power` |
| Power at tt, acquisition workload, faster grade | no goal; by class against run 19 | 133.1 mW, of which SRAMs 48.0 mW (45.5 mW of it the limits' fixed 6.5 mW each) and clock network 22.3 mW | run 23, `make fast-power` |
| Power at tt, standby | goal at most 7.5 mW, aim 6.5 mW | 6.48 mW over the `standby` window (run 19: 6.19 mW), of which SRAMs 0.27 mW, clock cells 2.46 mW, leakage 0.125 mW (0.492 mW at ss) | standby configuration and `make standby-power`, run 23 |
| DRC, LVS, antennas, routing | sign-off | 0 DRC violations, LVS clean, no antenna or routing fault | run 23 |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC of each grade | built from the layout; pins as the interface page gives, models of both grades within -59.3 to +4.5 ps of the flat block and their clock insertion within 5.5 ps | `make handoff-check`, run 23 |
| Keep-out at the northeast corner | holds no cell, wire or grid of the block | no blockage or pin of the abstract and no shape of the GDS inside | `make handoff-check`, run 23 |
| Routed test top | routed clean, setup and hold positive with the models and flat at both grades | no overflow, router violation, antenna net or open net; worst setup +0.448 ns flat and +4.766 ns with the models at the faster grade (+3.425 and +7.755 ns at 75 MHz), worst hold +0.108 ns flat and +0.184 ns with the models; models within -59.3 to +16.0 ps of flat at the block's pins | `make test-top`, run 23 |
| `clk_cfg` edge against `clk_pll` edge at the block's pins | inside the window of the integration notes (-0.46 to +0.51 ns at ss, -0.16 to +0.22 ns at ff, at both grades) | +0.011 ns at ss, -0.049 ns at ff in the test top | `make test-top`, run 23 |

## Status

The RTL, the testbench and the reference models are complete at full size, and CI holds them (lock, design, bench at both grades, coverage and mutants, the unit testbenches and the equivalence proof of the notify flag) together with the placed design (floorplan and scan targets, macros and supplies, equivalence with the RTL, constraints and taps).

**RTL freeze** is declared at commit 184d4eb, with a synthesized cell area of 0.5265 mm2 (35,878 cells) and the outline W = 2.684 mm by H = 2.146 mm, a die area of 5.760 mm2 with a keep-out of 0.537 mm. Revision B keeps that outline. Since the freeze, the RTL has changed by the SRAMs' unused port-1 clock held low (9f33291), the switch's NOR merge and clock inverter (a96f5a2), the alarm-seen flag (4ada9ab), and the SRAM and FIFO storage clock gates of release 1.4 (0ab5d24, 4366d14), which release 1.3's standby breakdown asked for. Release 1.5 changes no RTL.

`runs/` has the record of each run. Releases 1.0 (run 10), 1.1 (run 12), 1.2 (runs 15 and 16), 1.3 (runs 17 and 18) and 1.4 (runs 19 and 20) signed off the earlier layouts.

Closed in release 1.5:

- The faster grade signs off on the same layout as the 75 MHz grade and standby, with +0.448 ns of setup at ss in acquisition, and the 75 MHz grade's setup rose from +1.263 to +3.437 ns. Synthesis to the faster period at high effort did it without an RTL change (runs 21 to 23).
- The constraints of both grades come from one set of files, with `clk_cfg` at 20.508 ns in the faster grade's monitor mode (design review U1), and the hand-off, its check, the budgets and the test top cover both grades.
- `core_rst_n` reaches the clock switch through a planned trunk in 1.91 ns at ss, where twelve repair buffers took 3.61 ns.
- The unit testbenches pass and run in CI and in `make signoff`. The gating check's tie-high probe failed the check on H0 in acquisition and on a sample FIFO word in standby, with recorded activity.
- The 75 MHz acquisition power (104.4 mW) and standby power (6.48 mW) stay under their goals of 114.0 and 7.5 mW.

These points are known and open:

- The locked SRAM model makes its read data unknown after the next rising edge of `clk0`. With `clk0` gated, an idle SRAM has no next edge, so a capture made too late no longer shows as unknown data in the bench, and only static timing judges it (the specification, Verification notes).
- The sign-off set of runs took 43.0 s at the faster grade in run 23, over its 40 s, and 37.6 s and 38.6 s in the two 75 MHz configurations (74 s and 80 s in run 19, with other runs beside them). Three attempts were made in release 1.3 with every check kept, and the testbench is locked. The limit is the workload's six TMCC frame periods, 39 ms of simulated time (the testbench's notes, Time of the sign-off set).
- The `clk_core` insertion aim of 3.35 ns, met in release 1.4, is missed by 53 ps from `clk_pll` and 78 ps from `clk_ref` at ss (3.403 and 3.428 ns), inside this release's bound of 3.47 ns. Root to sink took 73 ps longer on this placement. The skew rose from 0.229 to 0.422 ns at ss, inside its 0.6 ns, and why the bin store's registers came earlier was not examined.
- Standby power rose from 6.19 to 6.48 mW. The `clk_dem` tree draws 0.585 mW against 0.377 mW with the same 52 cells, and the cells at `clk_ref`'s rate 1.810 against 1.724 mW. Why the `clk_dem` tree draws more was not examined. The aim of 6.5 mW is met by 0.02 mW.
- Monitor setup at ss fell from +4.226 to +3.685 ns. The worst is `dem_slow_ack` into its synchronizer under the one-`clk_dem`-period bound, through three repair buffers (1.77 ns from the pin).
- The standby window stays in the TMCC decoder's search for frame sync, because sync needs two sync words a frame apart, and a frame lasts 51 ms at the standby rate. Standby power therefore leaves out the symbol index of frame sync and the majority-logic decode, which runs once a frame.
- In standby the spare cells' clock branch still draws 0.31 mW, because a gate at the branch's root would put the spare flip-flops over the insertion bound (design review T2).
- The gating check's tie-high probe on H0 failed it on the SRAM's own rule, but the check cannot tell whether H0's gate takes the guard search's enable, and the bound message for H0 was seen only on hand-made figures.
- The power check's clock items in the standby configuration judge `clk_pll` and `clk_cfg` over the whole `standby` run, in which both run before and after the window.
- The stages of a metal-only change (`eco/change.mk`) have not been run since release 1.2's change left the sources, because no change is named.
- The SRAMs have a typical view only, so their timing and power, and every timing model of the hand-off, are estimates with a 10% derate, and DRC treats them as black boxes.
- The abstract can't describe the block's L outline, since the kit's technology LEF has no overlap layer. The layout tool's placement check then reports a macro in the keep-out as an overlap, which the integration notes show how to pass.
- The test top's extraction rules hold one corner, so its ss and ff parasitics are the same. The PLL stand-in has no timing arc, no DRC or LVS of the top was run, and its GDS was not merged. The port registers' outer ends are tied or left open, not brought to top ports.
- Read under the block's instance in OpenSTA, the block's SPEF loses the coupling capacitors of its port nets. The test top's flat side grounds them at the port net's node, as the block alone counts them.
- The proof of the notify flag starts from all registers at 0, and its core-reset rules rest on the specification's Resets section as well as the interface page.
- Sign-off's structure check finds nothing to list for the spare cells, since their inputs are tied and their outputs open. The project's scan check lists the unused spare flip-flops with their reason instead.
- Repeated code that is left as it is: the clock tree stage's loops that try delay cells (spare branch, history branch, each SRAM gate, the ungated tree and `clk_cfg`), the gating check's readers of a sign-off run beside those of the power breakdown, the testbenches and the proof's harness repeating the DUT's port declarations, the output checker's estimate and TMCC group checks, the test top's driver and the hand-off check's session runner, the power breakdown's table writer beside `tests/records/paths.py` and its unit attribution beside `flow/unit_picture.py`, the change's scripts reading the list of changed nets in four places, the reset trunk's walk through the old reset buffers beside the settings' walk to a clock's sinks, and the mode 3 power script's run of a recorded command beside the gating probe's.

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
